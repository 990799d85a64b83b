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

# markers are counted and the routed database is written either way: the
# sign-off command's routing check judges them. Routing again the nets
# with markers at two staging SRAM pins (a first full run) cost 20 minutes
# a round and left four markers where there had been two, so no such
# round is made.
set markers [drc_markers $drc_report]
puts "STAGE droute drc_markers $markers"
report_design_area
write_db $::env(BACKEND_DIR)/droute.odb
