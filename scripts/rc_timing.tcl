source $::env(FLOW_HOME_DIR)/backend.tcl
set_thread_count $::env(NUM_THREADS)

read_db $::env(RC_DB)
read_both_corners
set_flow_dont_use
read_func_sdc_after_tree
set out $::env(RC_DIR)

# worst and total slack per corner, and every endpoint within 50 ps of a
# miss in a file of its own
proc report_gap {tag} {
  set file [open $::out/endpoints_$tag.txt w]
  foreach corner {slow fast} {
    foreach {check delay} {setup max hold min} {
      foreach path [find_timing_paths -path_delay $delay -scenes $corner -slack_max 50 \
          -group_path_count 1000000 -endpoint_path_count 1] {
        puts $file [format "%s %s %s %.3f" $corner $check \
          [get_full_name [get_property $path endpoint]] [get_property $path slack]]
      }
    }
    puts [format "GAP %s %s setup_wns %.1f setup_tns %.1f hold_wns %.1f" $tag $corner \
      [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min]]
  }
  close $file
}

if {[info exists ::env(RC_SPEF)]} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RC_SPEF)
  }
  report_gap extracted
  exit
}

# the flow's rc, the kit's with clock wires as m5, or the values
# correlated with the extraction
if {$::env(RC_SET) eq "platform"} {
  set_backend_rc
} else {
  source $::platform/setRC.tcl
  source $::env(FLOW_HOME_DIR)/rc_layers.tcl
  set_layer_limits
}
foreach mode {global_routing placement} {
  estimate_parasitics -$mode
  report_gap ${mode}_$::env(RC_SET)
}
