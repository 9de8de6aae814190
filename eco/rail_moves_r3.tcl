# Rail moves of release 2.1's layout r3, built from the RTL before the mends.
# The flow ran them from flow/rail_moves.tcl at 8242c8f, where r3 still
# builds. The mended layout has a list of its own, so this one is not run.
set rail_moves {
  macro_clock_column2_launch 1924.02 1931.58
  macro_clock_column1_launch 1920.24 1912.68
  clkbuf_5_13__f_clk_core 98.28 105.84
  clkbuf_0__001432_ 102.06 109.62
  clkbuf_2_0__f__001433_ 98.28 90.72
  clkbuf_2_0__f__001432_ 98.28 90.72
  u_surface.u_gradient.last_quotient[1]$_DFF_P_ 98.28 90.72
  u_surface.u_gradient.last_quotient[0]$_DFF_P_ 98.28 90.72
  u_surface.u_gradient.lower_remainder[9]$_DFF_P_ 98.28 105.84
  u_surface.u_gradient.last_remainder[20]$_DFF_P_ 102.06 109.62
}
