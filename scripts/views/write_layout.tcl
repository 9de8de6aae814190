read_db $::env(VIEWS_DB)
source $::env(VIEWS_SESSION_TCL)

write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)

# fill and decap cells have no function, so only the netlist with supplies keeps them
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    foreach pattern $::env(VIEWS_PHYSICAL_CELLS) {
      if {[string match $pattern [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
}
write_verilog -remove_cells $physical $::env(VIEWS_NETLIST)
write_verilog -include_pwr_gnd $::env(VIEWS_PG_NETLIST)
