source $::env(FLOW_HOME_DIR)/backend.tcl
set_thread_count $::env(NUM_THREADS)

# one corner a session, on extracted parasitics
set corner $::env(REPORT_CORNER)
set reports $::env(REPORT_DIR)
file mkdir $reports
read_db $::env(REPORT_DB)
read_one_corner $corner
set_flow_dont_use
read_func_sdc_after_tree
set_backend_rc
read_spef $::env(REPORT_SPEF)

# setup at the slow corner, setup and hold at the fast one
set checks [expr {$corner eq "FF" ? "max min" : "max"}]
set fields {slew cap input_pins fanout}

# summary lines go to the open report, and to the log once it is closed
set summaries {}
proc summary {text} {
  lappend ::summaries $text
  puts $text
}

proc close_report {} {
  sta::redirect_file_end
  foreach line $::summaries {
    puts $line
  }
  set ::summaries {}
}

proc unit_of {name} {
  return [lindex [split $name .] 0]
}

proc ps {value} {
  return [format %.1f $value]
}

# endpoint and slack of the worst path to each endpoint; a path end does
# not outlive the next timing query, so only these two are kept
proc endpoint_slacks {check args} {
  set found {}
  foreach path_end [find_timing_paths {*}$args -path_delay $check -group_path_count 1000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint] {
    lappend found [list [get_property $path_end endpoint] [get_property $path_end slack]]
  }
  return $found
}

# the registered ready: the one flip-flop that e_ready reaches through
# buffers and inverters alone
proc through_buffers {path_end} {
  foreach point [lrange [get_property $path_end points] 1 end-1] {
    set cell [get_cells -of_objects [get_property $point pin]]
    set lib_cell [get_lib_cells -of_objects $cell]
    if {![get_property $lib_cell is_buffer] && ![get_property $lib_cell is_inverter]} {
      return 0
    }
  }
  return 1
}

set ready {}
foreach path_end [find_timing_paths -from [get_ports e_ready] -path_delay max -group_path_count 1000000 \
  -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set endpoint [get_property $path_end endpoint]
  if {[get_property $endpoint lib_pin_name] eq "D" && [through_buffers $path_end]} {
    lappend ready [get_cells -of_objects $endpoint]
  }
}
if {[llength $ready] != 1} {
  fail "e_ready reaches [llength $ready] flip-flops through buffers alone, expected one"
}
set ready_name [get_full_name $ready]
set ready_clock [get_pins -of_objects $ready -filter "lib_pin_name==CLK"]

proc lower_left_um {box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [format "%.1f %.1f" [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
set ready_place [lower_left_um [[sta::sta_to_db_inst $ready] getBBox]]
set port_place [lower_left_um [[[ord::get_db_block] findBTerm e_ready] getBBox]]

set gates [get_cells -filter "ref_name=~ICG*" *]
set enables [get_pins -of_objects $gates -filter "lib_pin_name==ENA"]

# late or early clock arrival at the endpoint's cell, as the check captures
proc capture_clock {endpoint check} {
  if {[get_property $endpoint is_port]} {
    return ""
  }
  set clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $endpoint] -filter "lib_pin_name==CLK"]
  if {![llength $clock_pin]} {
    return ""
  }
  set capture [dict get {max min min max} $check]
  return " clock [ps [get_property $clock_pin arrival_${capture}_rise]]"
}

proc unit_summary {tag check ends} {
  set worst {}
  set counts {}
  foreach end $ends {
    lassign $end endpoint slack
    set unit [unit_of [get_full_name $endpoint]]
    dict incr counts $unit
    if {![dict exists $worst $unit] || $slack < [lindex [dict get $worst $unit] 1]} {
      dict set worst $unit $end
    }
  }
  foreach unit [lsort [dict keys $worst]] {
    lassign [dict get $worst $unit] endpoint slack
    summary [format "%s unit %-14s endpoints %5d worst_slack %7s at %s%s" $tag $unit [dict get $counts $unit] \
      [ps $slack] [get_full_name $endpoint] [capture_clock $endpoint $check]]
  }
}

# stall: registered ready to every gate enable, then to every other endpoint
sta::redirect_file_begin $reports/stall_$corner.rpt
summary "STALL $corner registered ready $ready_name at $ready_place um, e_ready pin at $port_place um, [llength $gates] clock gates"
foreach check $checks {
  set tag "STALL $corner $check"
  summary "$tag ready clock [ps [get_property $ready_clock arrival_${check}_rise]]"
  set input_end [lindex [endpoint_slacks $check -from [get_ports e_ready] \
    -to [get_pins -of_objects $ready -filter "lib_pin_name==D"]] 0]
  summary "$tag ready input slack [ps [lindex $input_end 1]]"
  set gate_ends [endpoint_slacks $check -from $ready -to $enables]
  set reached [lmap end $gate_ends {get_full_name [get_cells -of_objects [lindex $end 0]]}]
  summary "$tag gates reached [llength $gate_ends] of [llength $gates]"
  unit_summary "$tag gates" $check $gate_ends
  foreach gate $gates {
    if {[get_full_name $gate] ni $reached} {
      summary "$tag gate not reached [get_full_name $gate]"
    }
  }

  # every gate, in the report only
  foreach end [lsort -real -index 1 $gate_ends] {
    lassign $end endpoint slack
    puts [format "%s gate %-48s slack %7s%s" $tag [get_full_name [get_cells -of_objects $endpoint]] [ps $slack] \
      [capture_clock $endpoint $check]]
  }

  # data endpoints of the registered ready; its scan link is no stall path
  set other_ends {}
  foreach end [endpoint_slacks $check -from $ready] {
    if {[get_property [lindex $end 0] lib_pin_name] ni {ENA SI}} {
      lappend other_ends $end
    }
  }
  unit_summary "$tag others" $check $other_ends

  # e_ready itself reaches the gates of the east output queues, which keep running
  set port_ends [endpoint_slacks $check -from [get_ports e_ready] -to $enables]
  foreach end $port_ends {
    lassign $end endpoint slack
    summary [format "%s port gate %-40s slack %7s" $tag [get_full_name [get_cells -of_objects $endpoint]] [ps $slack]]
  }

  report_checks -from $ready -to $enables -path_delay $check -group_path_count 3 -endpoint_path_count 1 \
    -format full -fields $fields -digits 1
  foreach unit [lsort -unique [lmap gate $reached {unit_of $gate}]] {
    report_checks -from $ready -to [get_pins -of_objects [get_cells -filter "ref_name=~ICG*" $unit.*] \
      -filter "lib_pin_name==ENA"] -path_delay $check -format full -fields $fields -digits 1
  }
  report_checks -from [get_ports e_ready] -to $enables -path_delay $check -format full -fields $fields -digits 1
}
close_report

# carrier loop: one stage register group a cycle, from the derotator input
# of one symbol to that of the same context's next symbol
set stages {
  1 derotator_products {u_carrier.prod_*}
  2 derotator_sums {u_carrier.round_i_q* u_carrier.round_q_q*}
  3 slicer {u_carrier.det_z_* u_carrier.triple_* u_carrier.quint_* u_carrier.sept_* u_carrier.ref_i_q* u_carrier.ref_q_q*}
  4 phase_detector {u_carrier.phase_error_q* u_carrier.freq_step_q* u_carrier.freq_now_q*}
  5 loop_filter {u_carrier.g_ctx*.freq* u_carrier.theta_now_q* u_carrier.freq_round_q* u_carrier.prop_q*}
  6 phase_accumulator {u_carrier.g_ctx*.theta*}
  7 sine_index {u_carrier.index_q*}
  8 sine_table {u_carrier.cos_q* u_carrier.sin_q*}
}

sta::redirect_file_begin $reports/carrier_loop_$corner.rpt
foreach check $checks {
  foreach {cycle stage patterns} $stages {
    set pins [get_pins [lmap pattern $patterns {string cat $pattern /D}]]
    set path_end [lindex [find_timing_paths -to $pins -path_delay $check -group_path_count 1] 0]
    summary [format "LOOP %s %s cycle %d %-18s registers %4d worst_slack %7s from %s to %s" $corner $check $cycle \
      $stage [llength $pins] [ps [get_property $path_end slack]] [get_full_name [get_property $path_end startpoint]] \
      [get_full_name [get_property $path_end endpoint]]]
  }
  foreach {cycle stage patterns} $stages {
    set pins [get_pins [lmap pattern $patterns {string cat $pattern /D}]]
    report_checks -to $pins -path_delay $check -format full -fields $fields -digits 1
  }
}
close_report
