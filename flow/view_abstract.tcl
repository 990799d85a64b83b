source $::env(FLOW_HOME_DIR)/backend.tcl

read_db $::env(HANDOFF_DB)
set views $::env(VIEWS_DIR)
write_abstract_lef -bloat_occupied_layers $views/ubr.lef

# the netlist without fill and taps, which have no logic
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $views/ubr.v
