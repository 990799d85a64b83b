source $::env(FLOW_HOME_DIR)/backend.tcl
set_thread_count $::env(NUM_THREADS)

# one corner a session, as sign-off reads it
set corner $::env(CLOCK_CORNER)
read_db $::env(CLOCK_DB)
read_one_corner $corner
set_flow_dont_use
read_func_sdc_after_tree
set_backend_rc
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

# register clock pins and their latency, macros aside
lassign [::clock_arrival::measure clk] name pins means
set mean [dict get $means [lindex [dict keys $means] 0]]
set latency {}
dict for {pin corners} $pins {
  dict set latency [sta::get_full_name $pin] [dict get $corners [lindex [dict keys $corners] 0]]
}
set values [dict values $latency]
set early [tcl::mathfunc::min {*}$values]
set late [tcl::mathfunc::max {*}$values]
puts "CLOCK $corner registers [dict size $latency]"
puts "CLOCK $corner insertion_mean_ps [ps $mean] insertion_min_ps [ps $early] insertion_max_ps [ps $late]"
puts "CLOCK $corner register_spread_ps [ps [expr {$late - $early}]]"
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_clock_latency -digits 1

# arrival by gate: each clock gate's registers against the mean
set gates {}
set gate_clock_pins {}
dict for {pin_name time} $latency {
  set pin [get_pins $pin_name]
  set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output" -quiet] 0]
  set root free
  set seen 0
  while {$driver ne "" && $seen < 40} {
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} {
      set root [get_full_name $cell]
      dict set gate_clock_pins $root [get_pins -of_objects $cell -filter "lib_pin_name==CLK"]
      break
    }
    set input [lindex [get_pins -of_objects $cell -filter "direction==input" -quiet] 0]
    set driver [lindex [get_pins -of_objects [get_nets -of_objects $input] -filter "direction==output" -quiet] 0]
    incr seen
  }
  dict lappend gates $root $time
}
# the gate's lead over its registers is time that its enable path loses
set branch_means {}
set worst_lead 0.0
dict for {root times} $gates {
  set branch [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  lappend branch_means $branch
  set lead 0.0
  if {$root ne "free"} {
    set lead [expr {$branch * 1e12 - [get_property [dict get $gate_clock_pins $root] arrival_max_rise]}]
    set worst_lead [expr {max($worst_lead, $lead)}]
  }
  puts [format "CLOCK %s branch %-48s registers %5d mean_minus_all_ps %6.1f spread_ps %5.1f gate_lead_ps %5.1f" $corner $root [llength $times] \
    [ps [expr {$branch - $mean}]] [ps [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]] $lead]
}
puts [format "CLOCK %s gate_lead_max_ps %.1f" $corner $worst_lead]
puts "CLOCK $corner branch_spread_ps [ps [expr {[tcl::mathfunc::max {*}$branch_means] - [tcl::mathfunc::min {*}$branch_means]}]]"

# sram clock pins against the mean
set late_sum 0.0
dict for {pin corners} $pins {
  set late_sum [expr {$late_sum + [get_property $pin arrival_max_rise]}]
}
set late_mean [expr {$late_sum / [dict size $pins]}]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  # late arrivals on both sides: the early arrival at a macro's clock pin
  # can read infinite, and the tree's derates are the same throughout
  set pin [get_pins [$inst getName]/clk]
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
    puts "CLOCK $corner macro [$inst getName] unclocked"
    continue
  }
  puts [format "CLOCK %s macro %-40s arrival_minus_mean_ps %6.1f slew_ps %5.1f" $corner [$inst getName] \
    [expr {$arrival - $late_mean}] [get_property $pin slew_max]]
}

# registers on port paths; ports held by case analysis carry no path
set inputs {}
set outputs {}
foreach port [get_ports *] {
  set port_name [get_full_name $port]
  if {$port_name eq "clk" || [sta::pin_case_logic_value [sta::get_port_pin $port]] in {0 1}} {
    continue
  }
  if {[get_property $port direction] eq "input"} {
    lappend inputs $port
  } else {
    lappend outputs $port
  }
}
set port_cells {}
foreach path_end [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
  lappend port_cells [get_cells -of_objects [get_property $path_end endpoint]]
}
foreach path_end [find_timing_paths -to $outputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1000] {
  lappend port_cells [get_cells -of_objects [get_property $path_end startpoint]]
}
set port_registers {}
foreach cell $port_cells {
  foreach clock_pin [get_pins -of_objects $cell] {
    set clock_name [get_full_name $clock_pin]
    if {[dict exists $latency $clock_name]} {
      dict set port_registers $clock_name [dict get $latency $clock_name]
    }
  }
}
set limit [expr {0.05 * [get_property [get_clocks clk] period] * 1e-12}]
set worst 0.0
set outside 0
dict for {pin_name time} $port_registers {
  set offset [expr {$time - $mean}]
  if {abs($offset) > abs($worst)} {
    set worst $offset
  }
  if {abs($offset) > $limit} {
    incr outside
    puts [format "CLOCK %s port_register %s offset_ps %.1f" $corner $pin_name [ps $offset]]
  }
}
set ranked {}
dict for {pin_name time} $port_registers {
  lappend ranked [list [expr {abs($time - $mean)}] $pin_name [expr {$time - $mean}]]
}
foreach item [lrange [lsort -real -decreasing -index 0 $ranked] 0 4] {
  puts [format "CLOCK %s port_register_worst %s offset_ps %.1f" $corner [lindex $item 1] [ps [lindex $item 2]]]
}
puts "CLOCK $corner port_registers [dict size $port_registers] worst_offset_ps [ps $worst] outside_limit [expr {$outside}] limit_ps [ps $limit]"

# clock pin slew at registers, gates and macros
set worst_slew 0.0
set worst_pin ""
set clock_pins [all_registers -clock_pins]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    lappend clock_pins [get_pins [$inst getName]/CLK]
  } elseif {[[$inst getMaster] isBlock]} {
    lappend clock_pins [get_pins [$inst getName]/clk]
  }
}
foreach pin $clock_pins {
  set slew [get_property $pin slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
}
puts "CLOCK $corner clock_pin_slew_max_ps [format %.1f $worst_slew] at $worst_pin"
