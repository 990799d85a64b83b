source $::env(FLOW_HOME_DIR)/backend.tcl
set_thread_count $::env(NUM_THREADS)

read_db $::env(BACKEND_DIR)/groute.odb
if {![grt::have_routes]} {
  fail "the database holds no global route"
}

# signal routing on m2 to m7, along the global route's guides
set_layer_limits
set drc_report $::env(BACKEND_DIR)/droute_drc.rpt
detailed_route \
  -output_drc $drc_report \
  -output_maze $::env(BACKEND_DIR)/droute_maze.log \
  -drc_report_iter_step 5 \
  -verbose 1

# asap7's technology lef has no antenna rules, so this finds nothing
# unless the kit changes
check_antennas -report_file $::env(BACKEND_DIR)/droute_antenna.rpt

# markers left at the macro pins
# The router can leave a spacing marker where a wire meets an sram pin.
# Those nets lose their wires and are routed again, with the rest kept.
set markers [drc_markers $drc_report]
for {set round 0} {$round < $::env(DROUTE_REPAIR_ROUNDS) && $markers > 0} {incr round} {
  set block [ord::get_db_block]
  set names {}
  set file [open $drc_report]
  foreach {match name} [regexp -all -inline {net:(\S+)} [read $file]] {
    lappend names $name
  }
  close $file
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      puts "routed again: $name"
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route \
    -output_drc $drc_report \
    -output_maze $::env(BACKEND_DIR)/droute_maze.log \
    -verbose 1
  set markers [drc_markers $drc_report]
}
puts "STAGE droute drc_markers $markers"
report_design_area

# make deletes the target of a failed stage, so a routing with markers is
# kept under its own name for a look
if {$markers > 0} {
  write_db $::env(BACKEND_DIR)/droute_markers.odb
  fail "detailed route left $markers markers; see $drc_report"
}
write_db $::env(BACKEND_DIR)/droute.odb
