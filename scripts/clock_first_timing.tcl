# Endpoint slacks of one netlist on given parasitics, as the repair at
# global route would see them: every endpoint within 50 ps of a miss, for
# setup and hold at both corners, in RC_OUT.
#
# RC_DB         database
# RC_SPEF       parasitics for both corners; without it, the flow's global
#               route estimate, written to RC_EST_SPEF and not timed
# RC_OUT        endpoint file
source $::env(FLOW_HOME_DIR)/backend.tcl
set_thread_count $::env(NUM_THREADS)
read_db $::env(RC_DB)
read_both_corners
set_flow_dont_use
read_func_sdc_after_tree
if {![info exists ::env(RC_SPEF)]} {
  set_backend_rc
  estimate_parasitics -global_routing -spef_file $::env(RC_EST_SPEF)
  exit
}
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RC_SPEF)
}
set out [open $::env(RC_OUT) w]
foreach corner {slow fast} {
  foreach {check delay} {setup max hold min} {
    foreach path [find_timing_paths -path_delay $delay -scenes $corner -slack_max 50 \
        -group_path_count 1000000 -endpoint_path_count 1] {
      puts $out [format "%s %s %s %.3f" $corner $check \
        [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    }
  }
  puts [format "CLOCK_FIRST_TIMING %s setup_wns %.1f setup_tns %.1f hold_wns %.1f" $corner \
    [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
    [sta::worst_slack -corner $corner -min]]
}
close $out
