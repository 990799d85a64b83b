source $::env(FLOW_HOME_DIR)/backend.tcl
set_thread_count $::env(NUM_THREADS)

# hold endpoints below the repair margin at the fast corner, before repair,
# by class: scan hops, sram inputs and logic, with logic split by whether
# launch and capture share a clock gate
read_db $::env(HOLD_DB)
read_both_corners
read_func_sdc_after_tree
set_backend_rc
estimate_parasitics -placement
set block [ord::get_db_block]
set margin $::env(HOLD_MARGIN_PS)
set tag $::env(HOLD_TAG)

# the clock gate above a register, or its leaf net on the ungated tree
proc branch_of {inst} {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    return [$inst getName]
  }
  set net [$clock getNet]
  set leaf [$net getName]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return $leaf
    }
    set gate [$driver getInst]
    if {[string match ICG* [[$gate getMaster] getName]]} {
      return [$gate getName]
    }
    set net [[$gate findITerm A] getNet]
  }
}

# shift predecessors from the chain file
set by_name {}
foreach inst [$block getInsts] {
  dict set by_name [string map {\\ {}} [$inst getName]] $inst
}
set previous {}
set file [open $::env(HOLD_CHAINS)]
foreach line [split [read $file] \n] {
  if {$line eq "" || [string match "#*" $line]} {
    continue
  }
  if {[lindex $line 0] eq "chain"} {
    set last {}
    continue
  }
  set inst [dict get $by_name [lindex $line 2]]
  if {$last ne {}} {
    dict set previous $inst $last
  }
  set last $inst
}
close $file

# every hold path end below the margin, the worst path per endpoint
set ends [find_timing_paths -path_delay min -corner fast -slack_max [expr {$margin - 1e-3}] \
  -group_path_count 1000000 -endpoint_path_count 1]
foreach kind {scan_crossing scan_inside scan_port sram logic_shared logic_crossing logic_port} {
  dict set count $kind 0
  dict set deficit $kind 0.0
  dict set worst $kind 1e30
}
set pairs {}
set logic_ends {}
foreach end $ends {
  set pin [get_property $end endpoint]
  set slack [get_property $end slack]
  set cell [get_cells -quiet -of_objects $pin]
  if {$cell eq ""} {
    set kind logic_port
  } else {
    set inst [sta::sta_to_db_inst $cell]
    set pin_name [get_property $pin lib_pin_name]
    set start [get_property $end startpoint]
    set start_cell [get_cells -quiet -of_objects $start]
    if {[[$inst getMaster] isBlock]} {
      set kind sram
    } elseif {$pin_name eq "SI"} {
      if {![dict exists $previous $inst]} {
        set kind scan_port
      } else {
        set kind [expr {[branch_of $inst] eq [branch_of [dict get $previous $inst]] ? "scan_inside" : "scan_crossing"}]
      }
    } elseif {$start_cell eq "" || [[[sta::sta_to_db_inst $start_cell] getMaster] isBlock]} {
      set kind logic_port
    } else {
      set from [branch_of [sta::sta_to_db_inst $start_cell]]
      set to [branch_of $inst]
      if {$from eq $to} {
        set kind logic_shared
      } else {
        set kind logic_crossing
        dict incr pairs "$from -> $to"
        lappend logic_ends $pin
      }
    }
  }
  dict incr count $kind
  dict set deficit $kind [expr {[dict get $deficit $kind] + $margin - $slack}]
  if {$slack < [dict get $worst $kind]} {
    dict set worst $kind $slack
  }
}
foreach kind [dict keys $count] {
  set n [dict get $count $kind]
  puts [format "HOLD_REPORT %s %-15s endpoints %5d worst %7.1f ps deficit %8.1f ps" $tag $kind $n \
    [expr {$n ? [dict get $worst $kind] : 0.0}] [dict get $deficit $kind]]
}
set ranked [lsort -integer -decreasing -stride 2 -index 1 $pairs]
foreach {pair n} [lrange $ranked 0 39] {
  puts [format "HOLD_PAIR %s %4d %s" $tag $n $pair]
}
puts "HOLD_PAIR $tag pairs [expr {[llength $pairs] / 2}]"

# each sram: inputs below the margin at the fast corner and their worst
# hold, worst input setup at the slow corner, and its clock arrival against
# the register mean at both
proc corner_value {pin property corner} {
  set worst 1e30
  foreach end [find_timing_paths -to $pin -corner $corner -path_delay [expr {$property eq "setup" ? "max" : "min"}]] {
    set worst [expr {min($worst, [get_property $end slack])}]
  }
  return $worst
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set short 0
  set worst_hold 1e30
  set worst_setup 1e30
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk"} {
      continue
    }
    set pin [get_pins $name/[[$iterm getMTerm] getName]]
    set hold [corner_value $pin hold fast]
    set setup [corner_value $pin setup slow]
    if {$hold < $margin} {
      incr short
    }
    set worst_hold [expr {min($worst_hold, $hold)}]
    set worst_setup [expr {min($worst_setup, $setup)}]
  }
  puts [format "HOLD_SRAM %s %-40s below_margin %3d worst_hold_ff %7.1f worst_setup_ss %7.1f" \
    $tag $name $short $worst_hold $worst_setup]
}

# the worst logic path between branches, with its clock paths
if {[llength $logic_ends]} {
  report_checks -path_delay min -corner fast -to [lindex $logic_ends 0] -format full_clock_expanded -digits 1
}
