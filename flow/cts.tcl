source $::env(FLOW_HOME_DIR)/backend.tcl
set_thread_count $::env(NUM_THREADS)

# The tree is built with the slow corner alone: with two corners loaded the
# tree builder picks balancing loads from the fast library, which have no
# physical master (CTS-0118). Repair then loads both corners.
read_db $::env(BACKEND_INPUT)
read_one_corner SS
set_flow_dont_use
read_sdc_strict $::env(FUNC_SDC)
set_backend_rc
set block [ord::get_db_block]

# sram clock pins
# The tree builder gives macros a tree of their own, clocked well ahead of
# the registers, so their clock pins leave the clock net until the register
# tree stands and are then hung on it.
set clock_net [[$block findBTerm clk] getNet]
set macro_clocks {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend macro_clocks $iterm
  }
}
foreach iterm $macro_clocks {
  $iterm disconnect
}
puts "sram clock pins off the tree: [llength $macro_clocks]"

# register tree
# Clock nets keep the default rule, since the tree's double-spacing rule
# has stopped repair_timing after the tree (ODB-0445).
set vt_tag [string map {VT {}} [lindex $::env(FLOW_VT) 0]]
set cts_buffer BUFx12_ASAP7_75t_$vt_tag
repair_clock_inverters
clock_tree_synthesis \
  -buf_list $cts_buffer \
  -root_buf $cts_buffer \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -apply_ndr none \
  -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_cts

# gated branches
# The builder gives each gate's net a tree of its own, three or four
# levels deep with about seven registers a buffer, and those buffers take
# most of the clock power. Each gate's registers are grouped again into
# compact clusters, each under one buffer, and the clusters hang from one
# buffer below the gate, or from the gate itself when there is one.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tree_master [[ord::get_db] findMaster $cts_buffer]

# groups of at most size sinks whose box has at most the given half
# perimeter, split at the median of the longer side
proc sink_groups {sinks size span} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $size && $width + $height <= $span} {
    return [list $sinks]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [sink_groups [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
    [sink_groups [lrange $sorted $half end] $size $span]]
}

proc centre {points} {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 1]
    incr sum_y [lindex $point 2]
  }
  return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

proc tree_buffer {name source x y} {
  set buffer [odb::dbInst_create [ord::get_db_block] $::tree_master clk_gated_buffer_$name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create [ord::get_db_block] clk_gated_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  return $net
}

set leaf_size $::env(CTS_GATE_LEAF_SIZE)
set leaf_span [expr {round($::env(CTS_GATE_LEAF_SPAN) * $dbu)}]
set removed 0
set added 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set gate_net [[$gate findITerm GCLK] getNet]
  if {$gate_net eq "NULL"} {
    continue
  }

  # the builder's buffers and nets below the gate, and the sinks they reach
  set buffers {}
  set sinks {}
  set nets [list $gate_net]
  for {set next 0} {$next < [llength $nets]} {incr next} {
    foreach iterm [[lindex $nets $next] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match BUF* [$master getName]]} {
        lappend buffers $inst
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } elseif {[$master isSequential] || [$master isBlock]} {
        lassign [$iterm getAvgXY] ok x y
        lappend sinks [list $iterm $x $y]
      } else {
        # the builder's balancing loads go with its tree
        lappend buffers $inst
      }
    }
  }
  if {![llength $buffers] || ![llength $sinks]} {
    continue
  }

  foreach sink $sinks {
    [lindex $sink 0] disconnect
  }
  foreach buffer $buffers {
    odb::dbInst_destroy $buffer
  }
  foreach net [lrange $nets 1 end] {
    odb::dbNet_destroy $net
  }
  incr removed [llength $buffers]

  set groups [sink_groups $sinks $leaf_size $leaf_span]
  set source $gate_net
  if {[llength $groups] > 1} {
    set centres [lmap group $groups {list {} {*}[centre $group]}]
    set source [tree_buffer $added $gate_net {*}[centre $centres]]
    incr added
  }
  foreach group $groups {
    set leaf [tree_buffer $added $source {*}[centre $group]]
    incr added
    foreach sink $group {
      [lindex $sink 0] connect $leaf
    }
  }
}
puts "gated branches: $removed buffers and loads of the builder replaced by $added buffers"
legalize
estimate_parasitics -placement

# leaf clusters
# The builder sometimes leaves a leaf buffer far from part of its
# registers, whose clock slew then passes the limit. Those registers move
# to a copy of the buffer at their centre, fed from the same net, so that
# their depth in the tree stays the same.

# worst clock pin slew of a leaf net, 0 where the net feeds buffers
proc sink_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[string match BUF* [$master getName]]} {
      return 0.0
    }
    if {[$master isSequential] || [$master isBlock]} {
      set slew [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
      set worst [expr {max($worst, $slew)}]
    }
  }
  return $worst
}

proc split_leaf {net driver index} {
  set block [ord::get_db_block]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lassign [$iterm getAvgXY] ok x y
      lappend sinks [list $iterm $x $y]
    }
  }
  if {[llength $sinks] < 2} {
    return 0
  }

  # two groups around the two sinks farthest apart
  set seed_a [lindex $sinks 0]
  set seed_b $seed_a
  set spread -1
  foreach a $sinks {
    foreach b $sinks {
      set distance [expr {abs([lindex $a 1] - [lindex $b 1]) + abs([lindex $a 2] - [lindex $b 2])}]
      if {$distance > $spread} {
        set spread $distance
        set seed_a $a
        set seed_b $b
      }
    }
  }
  lassign [[$driver findITerm Y] getAvgXY] ok driver_x driver_y
  set distance_a [expr {abs([lindex $seed_a 1] - $driver_x) + abs([lindex $seed_a 2] - $driver_y)}]
  set distance_b [expr {abs([lindex $seed_b 1] - $driver_x) + abs([lindex $seed_b 2] - $driver_y)}]
  if {$distance_a > $distance_b} {
    lassign [list $seed_b $seed_a] seed_a seed_b
  }
  set far {}
  foreach sink $sinks {
    lassign $sink iterm x y
    set to_a [expr {abs($x - [lindex $seed_a 1]) + abs($y - [lindex $seed_a 2])}]
    set to_b [expr {abs($x - [lindex $seed_b 1]) + abs($y - [lindex $seed_b 2])}]
    if {$to_b < $to_a} {
      lappend far $sink
    }
  }

  set sum_x 0
  set sum_y 0
  foreach sink $far {
    incr sum_x [lindex $sink 1]
    incr sum_y [lindex $sink 2]
  }
  set clone [odb::dbInst_create $block [$driver getMaster] clk_leaf_buffer_$index]
  $clone setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
  $clone setPlacementStatus PLACED
  set clone_net [odb::dbNet_create $block clk_leaf_$index]
  $clone_net setSigType CLOCK
  [$clone findITerm A] connect [[$driver findITerm A] getNet]
  [$clone findITerm Y] connect $clone_net
  foreach sink $far {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $clone_net
  }
  return [llength $far]
}

set slew_limit $::env(CTS_SINK_SLEW_PS)
set split 0
for {set round 0} {$round < 3} {incr round} {
  set wide {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {} || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    if {[sink_slew $net] > $slew_limit} {
      lappend wide [list $net $driver]
    }
  }
  if {![llength $wide]} {
    break
  }
  foreach pair $wide {
    lassign $pair net driver
    set moved [split_leaf $net $driver $split]
    puts "leaf [$net getName]: $moved registers to clk_leaf_buffer_$split"
    incr split
  }
  legalize
  estimate_parasitics -placement
}
puts "leaf buffers added: $split"

# tree nets below a root (the clock port's net, or a clock gate's
# output), each with the arrival at its sinks
proc tree_nets {root} {
  set found {}
  set todo [list $root]
  while {[llength $todo]} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]] || [string match clk_hang_* [$inst getName]] || [string match clk_gate_delay_* [$inst getName]]} {
        continue
      }
      set output [$inst findITerm Y]
      if {[$output getNet] eq "NULL"} {
        continue
      }
      set arrival [late_arrival [get_pins [$inst getName]/A]]
      if {![finite $arrival]} {
        continue
      }
      lassign [$output getAvgXY] ok x y
      lappend found [list [$output getNet] $arrival $x $y]
      lappend todo [$output getNet]
    }
  }
  return $found
}

# late clock arrival, with a pin that no clock reaches reading infinite.
# Every part of the tree takes the same derates, so matching late arrivals
# also matches the arrivals midway between early and late that the port
# budgets count from; the early arrival at a macro's clock pin can read
# infinite.
proc late_arrival {pin} {
  sta::worst_slack_cmd max
  set late [get_property $pin arrival_max_rise]
  if {![finite $late]} {
    return 1e30
  }
  return $late
}

# mean late arrival at the register clock pins, gates and macros aside
proc register_mean {} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match ICG* [get_property $cell ref_name]] || [[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
      continue
    }
    set late [late_arrival $pin]
    if {[finite $late]} {
      set sum [expr {$sum + $late}]
      incr count
    }
  }
  return [expr {$sum / $count}]
}

proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

proc sink_arrival {pin} {
  estimate_parasitics -placement
  return [late_arrival [get_pins $pin]]
}

# gated branches
# The builder balances the gated branches by delay buffers on shared tree
# nets, from its own wire estimate, and leaves their register means spread
# over about 80 ps at the slow corner. Each gate whose registers sit off the
# mean moves to the free tree net whose arrival brings them to it. The
# gate's own subtree is left as built, and moved loads shift other nets a
# little, so the moves repeat over a few passes.
proc gate_branches {} {
  sta::worst_slack_cmd max
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    set cell [get_cells -of_objects $pin]
    if {[finite $arrival] && ![string match ICG* [get_property $cell ref_name]] && ![[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
      dict set arrivals [string map {\\ {}} [get_full_name $pin]] $arrival
    }
  }
  set branches {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set sum 0.0
    set count 0
    set todo [list [[$inst findITerm GCLK] getNet]]
    while {[llength $todo]} {
      set net [lindex $todo 0]
      set todo [lrange $todo 1 end]
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
          continue
        }
        set sink [$iterm getInst]
        set master [$sink getMaster]
        set pin_name [string map {\\ {}} [$sink getName]/[[$iterm getMTerm] getName]]
        if {[string match BUF* [$master getName]]} {
          lappend todo [[$sink findITerm Y] getNet]
        } elseif {[$master isSequential] && ![$master isBlock] && [dict exists $arrivals $pin_name]} {
          set sum [expr {$sum + [dict get $arrivals $pin_name]}]
          incr count
        }
      }
    }
    if {$count} {
      dict set branches [$inst getName] [list [$inst findITerm CLK] [expr {$sum / $count}] \
        [get_property [get_pins [$inst getName]/CLK] arrival_max_rise] $count]
    }
  }
  set all [dict values $arrivals]
  return [list $branches [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]]
}

# a delay buffer between a gate's clock pin and its net
proc delay_gate {clock_pin index} {
  set block [ord::get_db_block]
  lassign [$clock_pin getAvgXY] ok x y
  set source [$clock_pin getNet]
  set buffer [odb::dbInst_create $block $::gate_buffer clk_gate_delay_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clk_gate_delayed_$index]
  $net setSigType CLOCK
  $clock_pin disconnect
  $clock_pin connect $net
  [$buffer findITerm Y] connect $net
  [$buffer findITerm A] connect $source
}

# the driver of a gate's clock net, and the net ahead of it
proc gate_driver {clock_pin} {
  set output [[$clock_pin getNet] getFirstOutput]
  if {$output eq "NULL" || ![string match BUF* [[[$output getInst] getMaster] getName]]} {
    return {}
  }
  return [$output getInst]
}

# A gate moves up only to a net with a pin near it and few loads, since a
# long wire or a heavy net at its clock pin passes the clock slew limit.
proc earlier_gate {clock_pin} {
  set driver [gate_driver $clock_pin]
  if {$driver eq {}} {
    return 0
  }
  set source [[$driver findITerm A] getNet]
  lassign [$clock_pin getAvgXY] ok gate_x gate_y
  set nearest 1e30
  foreach iterm [$source getITerms] {
    lassign [$iterm getAvgXY] ok x y
    set nearest [expr {min($nearest, abs($x - $gate_x) + abs($y - $gate_y))}]
  }
  if {$nearest > $::env(CTS_GATE_MOVE_SPAN) * [[ord::get_db_block] getDbUnitsPerMicron]} {
    return 0
  }
  set loads 0
  foreach iterm [$source getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads >= $::env(CTS_GATE_MOVE_LOADS)} {
    return 0
  }
  $clock_pin disconnect
  $clock_pin connect $source
  # the old driver goes with its net once nothing reads it, whether the
  # builder or this step made it
  set net [[$driver findITerm Y] getNet]
  if {[net_loads $net] == 0} {
    puts "CTS_UNLOADED removed [$driver getName] ([[$driver getMaster] getName]) and [$net getName]: gate moved up"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr ::unloaded_removed
  }
  return 1
}

# Any repeater of the clock network whose output nets have no load, left so
# by an edit of this step, goes with those nets; its input net may then
# have no load either, so the walk repeats until none is left. A cell with
# no output net at all is a dummy load that the builder placed, and stays.
# An unloaded clock gate stops the step.
proc remove_unloaded_clock_cells {edit} {
  set block [ord::get_db_block]
  set removed 0
  while {1} {
    set found 0
    foreach {name entry} [clock_network] {
      lassign $entry kind role input outputs
      if {$role ne "unloaded"} {
        continue
      }
      if {$kind ne "repeater"} {
        fail "clock $kind $name drives no load after $edit"
      }
      set inst [$block findInst $name]
      puts "CTS_UNLOADED removed $name ([[$inst getMaster] getName]) and [join $outputs ,]: $edit"
      odb::dbInst_destroy $inst
      foreach net_name $outputs {
        set net [$block findNet $net_name]
        if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
          odb::dbNet_destroy $net
        }
      }
      incr found
    }
    if {!$found} {
      break
    }
    incr removed $found
  }
  incr ::unloaded_removed $removed
  return $removed
}

# The gates are aligned on a register mean near the late end of the
# branches, so that most branches take delay buffers beside their gate,
# whose effect is local, and only the few later ones move up the tree.
source $::env(FLOW_HOME_DIR)/clock_loads.tcl
set unloaded_removed 0
set gate_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_$vt_tag]
set gate_tolerance $::env(CTS_GATE_TOLERANCE)
set gate_step 15.0
set delays 0
set steps {}
for {set pass 0} {$pass < 8} {incr pass} {
  estimate_parasitics -placement
  lassign [gate_branches] branches mean
  if {$pass == 0} {
    set ranked {}
    dict for {gate branch} $branches {
      lappend ranked [lindex $branch 1]
    }
    set ranked [lsort -real $ranked]
    set gate_target [lindex $ranked [expr {min([llength $ranked] - 1, int($::env(CTS_GATE_QUANTILE) * [llength $ranked]))}]]
  }
  set added 0
  set raised 0
  set worst 0.0
  dict for {gate branch} $branches {
    lassign $branch clock_pin branch_mean
    set error [expr {$branch_mean - $gate_target}]
    set worst [expr {max($worst, abs($error))}]
    # a gate that would undo its last step stays where it is
    set last [expr {[dict exists $steps $gate] ? [dict get $steps $gate] : 0}]
    if {$error < -max($gate_tolerance, $gate_step / 2) && $last >= 0} {
      delay_gate $clock_pin $delays
      dict set steps $gate 1
      incr delays
      incr added
    } elseif {$error > max($gate_tolerance, $gate_step / 2) && $last <= 0 && [earlier_gate $clock_pin]} {
      dict set steps $gate -1
      incr raised
    }
  }
  puts [format "gate pass %d: target %.1f ps, register mean %.1f ps, worst branch %.1f ps off, %d delay buffers added, %d gates moved up" \
    $pass $gate_target $mean $worst $added $raised]
  if {!$added && !$raised} {
    break
  }
}
remove_unloaded_clock_cells "gated branches aligned"
legalize

# sinks hung at the mean
# Each sram gets a tree buffer beside its clock pin, fed from the free
# tree net whose arrival brings the pin nearest the registers' mean. Port
# registers far from the mean are hung the same way from their own
# branch; the builder delays the small free-running subtree to match the
# gated branches and overshoots. The buffers are legalized before any
# choice, so that the arrivals are measured from their final rows.
estimate_parasitics -placement
set target [register_mean]
puts [format "register mean late arrival %.1f ps" $target]
set tolerance $::env(CTS_MACRO_TOLERANCE)
set buffer_master [[ord::get_db] findMaster $cts_buffer]

# the net that a branch starts from: the clock port's, or a gate's output
proc branch_root {net} {
  while {1} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {} || ![string match BUF* [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}

# registers on paths from inputs or to outputs; ports under case analysis
# carry no path
proc port_register_clocks {} {
  set inputs {}
  set outputs {}
  foreach port [get_ports *] {
    if {[get_full_name $port] eq "clk" || [sta::pin_case_logic_value [sta::get_port_pin $port]] in {0 1}} {
      continue
    }
    if {[get_property $port direction] eq "input"} {
      lappend inputs $port
    } else {
      lappend outputs $port
    }
  }
  set cells {}
  foreach path_end [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    lappend cells [get_cells -of_objects [get_property $path_end endpoint]]
  }
  foreach path_end [find_timing_paths -to $outputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1000] {
    lappend cells [get_cells -of_objects [get_property $path_end startpoint]]
  }
  set clocks {}
  foreach cell $cells {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] isSequential] && ![string match ICG* [[$inst getMaster] getName]]} {
      dict set clocks [$inst getName] [$inst findITerm CLK]
    }
  }
  return [dict values $clocks]
}

# a buffer for a sink, fed from the given net from the start
proc hang_buffer {iterm source root index} {
  set block [ord::get_db_block]
  lassign [$iterm getAvgXY] ok pin_x pin_y
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  set net [odb::dbNet_create $block clk_hang_$index]
  $net setSigType CLOCK
  $iterm connect $net
  set buffer [odb::dbInst_create $block $::buffer_master clk_hang_buffer_$index]
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm Y] connect $net
  [$buffer findITerm A] connect $source
  return [list $iterm $buffer $root]
}

# The wire from a far tree net to a hung buffer has the same delay at FF as
# at SS, while the register tree is about 0.59 times as fast at FF, so a
# long wire leaves the advance reached at FF well short of 0.59 times the
# advance at SS. A hung buffer fed from farther than CTS_HANG_SEGMENT_UM
# takes repeaters spaced evenly from the source's driver to it, so that
# its path is mostly cell delay, as the registers' is.
proc hang_source {buffer} {
  set net [[$buffer findITerm A] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clk_hang_repeater_* [[$driver getInst] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

proc net_driver_xy {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return {}
  }
  lassign [$driver getAvgXY] ok x y
  return [list $x $y]
}

# a point outside every macro's box and halo, moved to the nearest edge
proc outside_macros {x y} {
  set block [ord::get_db_block]
  set halo [expr {round(($::env(MACRO_HALO) + 1.0) * [$block getDbUnitsPerMicron])}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
        [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
      lassign [lindex [lsort -real -index 0 $moves] 0] cost x y
    }
  }
  return [list $x $y]
}

# feed the hung buffer from source through as many repeaters as its
# distance needs; the repeaters of an earlier choice are removed first
proc set_chain {buffer source} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set input [$buffer findITerm A]
  set net [$input getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clk_hang_repeater_* [[$driver getInst] getName]]} {
      break
    }
    set repeater [$driver getInst]
    set upstream [[$repeater findITerm A] getNet]
    foreach iterm [$net getITerms] {
      $iterm disconnect
    }
    odb::dbNet_destroy $net
    [$repeater findITerm A] disconnect
    odb::dbInst_destroy $repeater
    set net $upstream
  }
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  lassign [$input getAvgXY] ok pin_x pin_y
  set start [net_driver_xy $source]
  set count 0
  if {$start ne {}} {
    lassign $start x0 y0
    set distance [expr {(abs($pin_x - $x0) + abs($pin_y - $y0)) / double($dbu)}]
    set count [expr {max(0, int(ceil($distance / $::env(CTS_HANG_SEGMENT_UM))) - 1)}]
  }
  set previous $source
  for {set k 1} {$k <= $count} {incr k} {
    set name "[$buffer getName]_[incr ::repeater_index]"
    set name [string map {clk_hang_buffer_ clk_hang_repeater_} $name]
    lassign [outside_macros [expr {round($x0 + ($pin_x - $x0) * $k / double($count + 1))}] \
      [expr {round($y0 + ($pin_y - $y0) * $k / double($count + 1))}]] x y
    set repeater [odb::dbInst_create $block $::buffer_master $name]
    $repeater setLocation $x $y
    $repeater setPlacementStatus PLACED
    set net [odb::dbNet_create $block [string map {clk_hang_repeater_ clk_hang_chain_} $name]]
    $net setSigType CLOCK
    [$repeater findITerm Y] connect $net
    [$repeater findITerm A] connect $previous
    set previous $net
  }
  $input connect $previous
  return $count
}
set repeater_index 0

# The port registers are found, and every net measured, before any buffer
# exists: a buffer left floating while timing is updated stays unsearched
# once connected.
set port_limit $::env(CTS_PORT_TOLERANCE)
set off_by_branch {}
foreach iterm [port_register_clocks] {
  set arrival [late_arrival [get_pins [[$iterm getInst] getName]/CLK]]
  if {abs($arrival - $target) <= $port_limit} {
    continue
  }
  puts [format "port register %s at %+.1f ps from the mean" [[$iterm getInst] getName] [expr {$arrival - $target}]]
  # a buffer hung inside a gated branch can only add delay: a late
  # register there stays where it is
  set root [branch_root [$iterm getNet]]
  if {$root ne $clock_net && $arrival > $target} {
    puts "  late inside the gated branch [$root getName]: left in place"
    continue
  }
  dict lappend off_by_branch $root $iterm
}
set free_nets [tree_nets $clock_net]

# Each sram is clocked ahead of the register mean by its own advance at
# the slow corner, which the specification derives from its input hold at
# the fast corner and its input setup at the slow one.
set advance {}
foreach {name value} $::env(CTS_SRAM_ADVANCE_PS) {
  dict set advance $name $value
}
set hung {}
set index 0
foreach iterm $macro_clocks {
  set macro [string map {\\ {}} [[$iterm getInst] getName]]
  if {![dict exists $advance $macro]} {
    fail "no clock advance given for $macro"
  }
  set macro_target [expr {$target - [dict get $advance $macro]}]
  lassign [$iterm getAvgXY] ok pin_x pin_y
  set start {}
  set start_cost 1e30
  foreach candidate $free_nets {
    lassign $candidate net arrival x y
    set cost [expr {abs($arrival + 40.0 - $macro_target) + 0.05 * (abs($x - $pin_x) + abs($y - $pin_y)) / double([$block getDbUnitsPerMicron])}]
    if {$cost < $start_cost} {
      set start_cost $cost
      set start $net
    }
  }
  lappend hung [list {*}[hang_buffer $iterm $start $clock_net $index] $macro_target]
  incr index
}
if {[dict size $advance] != [llength $macro_clocks]} {
  fail "clock advances given for [dict size $advance] srams, [llength $macro_clocks] found"
}

# a gated branch whose port registers are mostly off is left whole, since
# a buffer each would load its nets and move the rest
dict for {root iterms} $off_by_branch {
  if {$root ne $clock_net && [llength $iterms] > $::env(CTS_PORT_BRANCH_LIMIT)} {
    puts "branch [$root getName]: [llength $iterms] port registers off the mean, left in place"
    continue
  }
  foreach iterm $iterms {
    lappend hung [list {*}[hang_buffer $iterm [$iterm getNet] $root $index] $target]
    incr index
  }
}
legalize

# late arrival at the input of the first cell fed from the hung sink's
# source: the first repeater, or the hung buffer itself
proc chain_start_arrival {buffer} {
  set first $buffer
  set net [[$buffer findITerm A] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clk_hang_repeater_* [[$driver getInst] getName]]} {
      break
    }
    set first [$driver getInst]
    set net [[$first findITerm A] getNet]
  }
  return [late_arrival [get_pins [$first getName]/A]]
}

proc hang_sink {iterm buffer root target tolerance} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set sink_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set input [$buffer findITerm A]
  lassign [$input getAvgXY] ok pin_x pin_y
  set candidates [tree_nets $root]
  set current [hang_source $buffer]
  set_chain $buffer $current

  # one hung sink a net where the branch has nets to spare, so that no
  # choice shifts another one's arrival
  set taken {}
  foreach other [[ord::get_db_block] getInsts] {
    if {[string match clk_hang_buffer_* [$other getName]] && $other ne $buffer} {
      lappend taken [hang_source $other]
    }
  }
  set spare 0
  foreach candidate $candidates {
    if {[lindex $candidate 0] ni $taken} {
      incr spare
    }
  }
  set reached [sink_arrival $sink_pin]
  set best [list $current [expr {[finite $reached] ? $reached - $target : 1e30}]]
  set offset 40.0
  set source_arrival [chain_start_arrival $buffer]
  if {[finite $reached] && [finite $source_arrival]} {
    set offset [expr {$reached - $source_arrival}]
  }
  set tried [list $current]
  for {set trial 0} {$trial < 12 && abs([lindex $best 1]) > $tolerance} {incr trial} {
    set choice {}
    set choice_cost 1e30
    foreach candidate $candidates {
      lassign $candidate source arrival x y
      if {$source in $tried || ($source in $taken && $spare > 0)} {
        continue
      }
      set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
      set cost [expr {abs($arrival + $offset - $target) + 0.05 * $distance}]
      if {$cost < $choice_cost} {
        set choice_cost $cost
        set choice $candidate
      }
    }
    if {$choice eq {}} {
      break
    }
    lassign $choice source arrival
    lappend tried $source
    set_chain $buffer $source
    set reached [sink_arrival $sink_pin]
    if {![finite $reached]} {
      continue
    }
    set offset [expr {$reached - $arrival}]
    set error [expr {$reached - $target}]
    if {abs($error) < abs([lindex $best 1])} {
      set best [list $source $error]
    }
  }

  lassign $best source error
  set repeaters [set_chain $buffer $source]
  puts [format "%s on %s through %d repeaters: %+.1f ps from its target" $sink_pin [$source getName] $repeaters $error]
  return [expr {$source ne $current}]
}

# a buffer's load still shifts the nets above it, so passes repeat until
# no choice changes
for {set pass 0} {$pass < 3} {incr pass} {
  set changed 0
  foreach hang $hung {
    incr changed [hang_sink {*}$hang $tolerance]
  }
  if {!$changed} {
    break
  }
}

# legal places for the tree buffers
remove_unloaded_clock_cells "sinks hung"
puts "CTS_UNLOADED total $unloaded_removed clock repeaters removed with their nets"
legalize
if {[catch {check_placement -verbose} result]} {
  fail "check_placement: $result"
}
estimate_parasitics -placement
foreach hang $hung {
  lassign $hang iterm buffer root sink_target
  set sink_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  puts [format "%s arrival %.1f ps, target %.1f ps, register mean %.1f ps" $sink_pin \
    [late_arrival [get_pins $sink_pin]] $sink_target $target]
}

# port delays now follow the mean register arrival
read_func_sdc_after_tree
report_stage_timing tree
write_db $::env(BACKEND_DIR)/cts_tree.odb
