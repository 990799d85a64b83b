source $::env(FLOW_HOME_DIR)/backend.tcl
set_thread_count $::env(NUM_THREADS)

# Gate of the metal-only change: one database, mode and corner a session,
# on its own extraction. Every timed endpoint's worst setup and hold slack
# goes to GATE_OUT, and the clock arrival and slew at every sink of the
# nets in GATE_SINK_NETS to the log. Liberty as the views read it, with the
# clock gates' arcs unconditional, so that shift mode is timed through them.
set corner $::env(GATE_CORNER)
set mode $::env(GATE_MODE)
read_db $::env(GATE_DB)
suppress_message STA 1212
foreach lib [view_libs $corner] {
  read_liberty $lib
}
read_spef $::env(GATE_SPEF)
set ::clock_tree_built 1
if {$mode eq "func"} {
  read_sdc_strict $::env(FUNC_SDC)
} elseif {$mode eq "shift"} {
  read_sdc_strict $::env(SHIFT_SDC)
} else {
  fail "unknown mode $mode"
}

set file [open $::env(GATE_OUT) w]
foreach {check delay} {setup max hold min} {
  set count 0
  foreach path [find_timing_paths -path_delay $delay -group_path_count 10000000 \
      -endpoint_path_count 1 -slack_max 1e9] {
    puts $file [format "%s %s %.3f" $check [get_full_name [get_property $path endpoint]] \
      [get_property $path slack]]
    incr count
  }
  if {!$count} {
    fail "no $check path in mode $mode at $corner"
  }
  puts [format "GATE %s %s %s worst %.2f endpoints %d" $mode $corner $check \
    [sta::worst_slack -$delay] $count]
}
close $file
puts [format "GATE %s %s setup_worst %.2f hold_worst %.2f" $mode $corner \
  [sta::worst_slack -max] [sta::worst_slack -min]]

# clock arrival and slew at the sinks of the named nets
set block [ord::get_db_block]
foreach name $::env(GATE_SINK_NETS) {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    fail "no net $name"
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    puts [format "GATE_SINK %s %s %s %s arrival %.2f slew %.2f" $mode $corner $name [get_full_name $pin] \
      [get_property $pin arrival_max_rise] [get_property $pin slew_max]]
  }
}
