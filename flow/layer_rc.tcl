source $::env(PLATFORM_DIR)/setRC.tcl

# The platform gives each cut a tenth of the resistance that the technology
# LEF states. Sign-off extracts with the LEF's values, and at the platform's
# the flow read the SRAM clock branch 0.15 ns early at the fast corner, which
# left hold into the sample banks at +0.6 ps there.
set_layer_rc -via Cont -resistance 22.0E-3
foreach via {Via1 Via2 Via3 Via4} {
  set_layer_rc -via $via -resistance 20.0E-3
}
set_layer_rc -via TopVia1 -resistance 4.0E-3
set_layer_rc -via TopVia2 -resistance 2.2E-3
