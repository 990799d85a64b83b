source $::env(FLOW_HOME_DIR)/backend.tcl
set_thread_count $::env(NUM_THREADS)

# the database with its clock tree built, so that chains can follow the
# tree's leaves, timed at the fast corner, where shift hold binds
read_db $::env(STITCH_INPUT)
read_one_corner FF
read_func_sdc_after_tree
set_backend_rc
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# scan ports
set chains [llength [ports_matching scan_in*]]
if {$chains == 0 || $chains != [llength [ports_matching scan_out*]]} {
  fail "scan_in and scan_out do not pair up"
}
set scan_en_port [$block findBTerm scan_en]
if {$scan_en_port eq "NULL" || [$scan_en_port getNet] eq "NULL"} {
  fail "scan_en is missing or unconnected"
}

proc pin_center {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  fail "pin [$bterm getName] is not placed"
}

# nets that scan_en reaches through buffers, with their buffer depth; the
# repair can chain its buffers deep
proc port_tree {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set depth [dict create [$net getName] 0]
  set queue [list $net]
  for {set next 0} {$next < [llength $queue]} {incr next} {
    set net [lindex $queue $next]
    set level [dict get $depth [$net getName]]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && ![dict exists $depth [$output getName]]} {
        dict set depth [$output getName] [expr {$level + 1}]
        lappend queue $output
      }
    }
  }
  return $depth
}

proc driven_from {tree iterm} {
  set net [$iterm getNet]
  return [expr {$net ne "NULL" && [dict exists $tree [$net getName]]}]
}

set scan_en_tree [port_tree scan_en]
puts "scan_en reaches [dict size $scan_en_tree] nets through buffers, [tcl::mathfunc::max {*}[dict values $scan_en_tree]] buffers deep"

# flops and clock gates
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} {
    continue
  }
  set name [$master getName]
  if {[string match ICG* $name]} {
    if {![driven_from $scan_en_tree [$inst findITerm SE]]} {
      fail "clock gate [$inst getName] has SE off scan_en"
    }
    continue
  }
  if {![string match SDFH* $name]} {
    fail "flop [$inst getName] is a $name, not a scan flop"
  }
  if {![$inst isPlaced]} {
    fail "flop [$inst getName] is not placed"
  }
  if {![driven_from $scan_en_tree [$inst findITerm SE]]} {
    fail "flop [$inst getName] has SE off scan_en"
  }
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# late clock arrival at each flop
sta::worst_slack_cmd max
set arrival {}
foreach entry $flops {
  set inst [lindex $entry 0]
  set late [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
  if {![string is double -strict $late] || abs($late) > 1e20} {
    fail "flop [$inst getName] has no clock arrival"
  }
  dict set arrival $inst $late
}
set total [llength $flops]
if {$total < $chains} {
  fail "only $total scan flops for $chains chains"
}

# the clock gate above a leaf net, or the leaf net itself on the free tree
proc branch_gate {net} {
  set leaf [$net getName]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return $leaf
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return $leaf
    }
    set net [$input getNet]
  }
}

# one band of equal count per chain, bottom to top; the chain whose pins
# lie lowest takes the lowest band
set flops [lsort -integer -index 1 $flops]
set flops [lsort -integer -index 2 $flops]
set ranked {}
for {set chain 0} {$chain < $chains} {incr chain} {
  lassign [pin_center [$block findBTerm scan_in\[$chain\]]] in_x in_y
  lassign [pin_center [$block findBTerm scan_out\[$chain\]]] out_x out_y
  lappend ranked [list $chain [expr {$in_y + $out_y}]]
}
set ranked [lsort -integer -index 1 $ranked]

set first 0
set order {}
for {set band 0} {$band < $chains} {incr band} {
  set count [expr {$total / $chains + ($band < $total % $chains)}]
  set members [lrange $flops $first [expr {$first + $count - 1}]]
  incr first $count

  # west to east in columns, up and down alternately; a column width of
  # sqrt(3 * area / count) gives the shortest such path for scattered flops
  set xs [lmap member $members {lindex $member 1}]
  set ys [lmap member $members {lindex $member 2}]
  set x_min [tcl::mathfunc::min {*}$xs]
  set width [expr {max([tcl::mathfunc::max {*}$xs] - $x_min, $dbu)}]
  set height [expr {max([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys], $dbu)}]
  set column_width [expr {max(int(sqrt(3.0 * $width * $height / $count)), $dbu)}]
  set keyed {}
  foreach member $members {
    lassign $member inst x y
    set column [expr {($x - $x_min) / $column_width}]
    set rise [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $inst $column $rise $x]
  }
  set keyed [lsort -integer -index 3 $keyed]
  set keyed [lsort -integer -index 2 $keyed]
  set keyed [lsort -integer -index 1 $keyed]

  # flops on one leaf clock net follow each other, in the order in which
  # the path meets the leaf first: a shift path then crosses from one
  # leaf to another once a leaf, and between flops of one leaf the clock
  # skew that hold repair would pay for in buffers is small
  set leaves {}
  foreach member $keyed {
    set inst [lindex $member 0]
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL"} {
      fail "flop [$inst getName] has no clock"
    }
    dict lappend leaves [$clock getName] $inst
  }
  # Leaves of one gated branch follow each other too, from its earliest
  # leaf to its latest. A hop between branches meets their clock offset at
  # FF, where the flop's clock to output leaves little for hold, so it
  # leaves the latest flop of one branch and enters the earliest of the
  # next.
  set branches {}
  dict for {leaf insts} $leaves {
    set sum 0.0
    foreach inst $insts {
      set sum [expr {$sum + [dict get $arrival $inst]}]
    }
    dict lappend branches [branch_gate [$block findNet $leaf]] [list [expr {$sum / [llength $insts]}] $insts]
  }
  # The branches of a band go from the latest to the earliest, so that
  # each crossing also gains what its two branches are apart. Their gates
  # are aligned to a few ps, but the hop still pays the derates on both
  # unshared subtrees.
  set means {}
  dict for {gate branch_leaves} $branches {
    set sum 0.0
    set size 0
    foreach leaf $branch_leaves {
      lassign $leaf leaf_mean insts
      set sum [expr {$sum + $leaf_mean * [llength $insts]}]
      incr size [llength $insts]
    }
    lappend means [list $gate [expr {$sum / $size}]]
  }
  set ordered [lmap entry [lsort -real -decreasing -index 1 $means] {lindex $entry 0}]

  set members {}
  set crossings 0
  set inside 0
  foreach gate $ordered {
    set branch_leaves [dict get $branches $gate]
    set sequence {}
    foreach leaf [lsort -real -index 0 $branch_leaves] {
      lappend sequence {*}[lindex $leaf 1]
    }
    set earliest [lindex $sequence 0]
    set latest [lindex $sequence 0]
    foreach inst $sequence {
      if {[dict get $arrival $inst] < [dict get $arrival $earliest]} {
        set earliest $inst
      }
      if {[dict get $arrival $inst] > [dict get $arrival $latest]} {
        set latest $inst
      }
    }
    set middle {}
    foreach inst $sequence {
      if {$inst ne $earliest && $inst ne $latest} {
        lappend middle $inst
      }
    }
    set sequence [list $earliest {*}$middle]
    if {$latest ne $earliest} {
      lappend sequence $latest
    }
    if {[llength $members]} {
      incr crossings
    }
    incr inside [expr {[llength $sequence] - 1}]
    lappend members {*}$sequence
  }
  set chain [lindex $ranked $band 0]
  dict set order $chain $members
  dict set hop_kind $chain [list $crossings $inside]
  puts [format "scan band %2d: chain %2d, %d flops on %d leaf nets of %d branches, %d crossings, %d hops inside branches, columns %.2f um wide" \
    $band $chain $count [dict size $leaves] [dict size $branches] $crossings $inside [expr {$column_width / double($dbu)}]]
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_qn]
    $iterm connect $net
  }
  return $net
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc tie_cell {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# a tie cell goes once nothing else reads it
proc remove_tie {tie} {
  set net [[output_iterm $tie] getNet]
  if {$net eq "NULL"} {
    odb::dbInst_destroy $tie
    return 1
  }
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
    return 1
  }
  return 0
}

# stitch: SI from the previous flop's QN, so the state inverts at every flop
set added 0
set removed_ties 0
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_[string map {VT {}} [lindex $::env(FLOW_VT) 0]]]
set map [open $::env(SCAN_CHAINS) w]
puts $map "# generated by flow/scan_stitch.tcl from $::env(STITCH_INPUT)"
puts $map "# chain lines: index, scan_in, scan_out, flop count, scan_out inversion"
puts $map "# flop lines: position from scan_in, state inversion against scan_in, instance as in the netlist"
set total_length 0.0
for {set chain 0} {$chain < $chains} {incr chain} {
  set in_port [$block findBTerm scan_in\[$chain\]]
  set out_port [$block findBTerm scan_out\[$chain\]]
  set members [dict get $order $chain]
  set length [llength $members]

  set net [$in_port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block scan_in\[$chain\]]
    $in_port connect $net
  }
  lassign [pin_center $in_port] last_x last_y
  set wire 0
  foreach inst $members {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $net
    set net [output_net $inst]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr wire [expr {abs($x - $last_x) + abs($y - $last_y)}]
    set last_x $x
    set last_y $y
  }
  lassign [pin_center $out_port] out_x out_y
  incr wire [expr {abs($out_x - $last_x) + abs($out_y - $last_y)}]

  # scan_out: the rtl drives it from a tie cell through the port buffer
  set out_net [$out_port getNet]
  if {$out_net eq "NULL"} {
    set out_net [odb::dbNet_create $block scan_out\[$chain\]]
    $out_port connect $out_net
  }
  set driver NULL
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "NULL" && [string match BUF* [[$driver getMaster] getName]]} {
    set input [$driver findITerm A]
    set tie [tie_cell [$input getNet]]
    if {$tie eq "NULL"} {
      fail "scan_out\[$chain\] buffer [$driver getName] is not driven by a tie cell"
    }
    $input disconnect
    $input connect $net
    incr removed_ties [remove_tie $tie]
  } elseif {$driver eq "NULL" || [string match TIE* [[$driver getMaster] getName]]} {
    if {$driver ne "NULL"} {
      [output_iterm $driver] disconnect
      incr removed_ties [remove_tie $driver]
    }
    set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out_net
    $buffer setLocation [expr {min($last_x, $out_x - [$buffer_master getWidth])}] $last_y
    $buffer setPlacementStatus PLACED
    incr added
  } else {
    fail "scan_out\[$chain\] is driven by [$driver getName], not a tie cell"
  }

  set total_length [expr {$total_length + $wire / double($dbu)}]
  puts $map "chain $chain scan_in\[$chain\] scan_out\[$chain\] $length [expr {$length % 2}]"
  set position 0
  foreach inst $members {
    puts $map "$position [expr {$position % 2}] [string map {\\ {}} [$inst getName]]"
    incr position
  }
  puts [format "scan chain %2d: %d flops, %.0f um manhattan" $chain $length [expr {$wire / double($dbu)}]]
}
close $map

# every flop now shifts from another flop or a port
set own 0
foreach entry $flops {
  set inst [lindex $entry 0]
  if {[[$inst findITerm SI] getNet] eq [[$inst findITerm QN] getNet]} {
    incr own
  }
}
if {$own} {
  fail "$own flops still shift from their own QN"
}
puts [format "scan stitch: %d flops in %d chains, %.0f um manhattan, %d tie cells removed, %d buffers added" \
  $total $chains $total_length $removed_ties $added]

if {$added} {
  legalize
  if {[catch {check_placement -verbose} result]} {
    fail "check_placement: $result"
  }
}

# shift hold at the fast corner before any repair, crossings between
# branches and hops inside a branch apart
estimate_parasitics -placement
set margin $::env(HOLD_MARGIN_PS)
foreach kind {crossing inside} {
  dict set short $kind 0
  dict set hops $kind 0
  dict set worst $kind 1e30
  dict set deficit $kind 0.0
}
dict for {chain members} $order {
  set previous_gate {}
  foreach inst $members {
    set gate [branch_gate [[$inst findITerm CLK] getNet]]
    if {$previous_gate ne {}} {
      set kind [expr {$gate eq $previous_gate ? "inside" : "crossing"}]
      set slack [get_property [get_pins [$inst getName]/SI] slack_min]
      dict incr hops $kind
      if {$slack < $margin} {
        dict incr short $kind
        dict set deficit $kind [expr {[dict get $deficit $kind] + $margin - $slack}]
      }
      if {$slack < [dict get $worst $kind]} {
        dict set worst $kind $slack
      }
    }
    set previous_gate $gate
  }
}
foreach kind {crossing inside} {
  puts [format "SCAN_HOPS %s %d hops, %d below the %s ps hold margin at FF by %.0f ps in all, worst %.1f ps" \
    $kind [dict get $hops $kind] [dict get $short $kind] $margin [dict get $deficit $kind] [dict get $worst $kind]]
}

write_db $::env(STITCH_DB)
