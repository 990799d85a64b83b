source $::env(FLOW_HOME_DIR)/backend.tcl
set_thread_count $::env(NUM_THREADS)

# Only the nets whose pins change, or whose cells move or change, lose their
# wires and are routed again. The stage runs twice, the second time on the
# first round's result with its own extraction, since the first round's new
# wires change the timing that it repaired on estimates. This session
# repairs, gives the changed nets a global route and writes the edited
# database; detailed routing follows in sessions of their own
# (eco_route.tcl).
read_db $::env(ECO_INPUT)
read_both_corners
set_flow_dont_use
read_func_sdc_after_tree
set_backend_rc
set_layer_limits
# one extraction serves both corners: the kit has one set of rules
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}
report_stage_timing $::env(ECO_TAG)_before
set block [ord::get_db_block]

# what each instance and net looks like before the repair
proc inst_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
set before_insts {}
foreach inst [$block getInsts] {
  dict set before_insts [$inst getName] [inst_state $inst]
}
set before_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before_nets [$net getName] [net_pins $net]
  }
}

# input ports whose net reaches a cell other than a buffer: the scan inputs
# are stitched after the port buffers were placed, and only those that hold
# repair buffered have a buffer in front of their first flip-flop
proc unbuffered_inputs {} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        lappend found $bterm
        break
      }
    }
  }
  return $found
}

# a buffer at the port's pin takes over the port's loads
proc buffer_input {bterm index} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_[string map {VT {}} [lindex $::env(FLOW_VT) 0]]]
  set net [$bterm getNet]
  set buffer [odb::dbInst_create $block $master eco_port_buffer_$index]
  set load_net [odb::dbNet_create $block eco_port_net_$index]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $load_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $load_net
  set core [$block getCoreArea]
  set pin [$bterm getBBox]
  set x [expr {max([$core xMin], min(([$pin xMin] + [$pin xMax]) / 2, [$core xMax] - [$master getWidth]))}]
  set y [expr {max([$core yMin], min(([$pin yMin] + [$pin yMax]) / 2, [$core yMax] - [$master getHeight]))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "ECO: [$bterm getName] buffered by [$buffer getName]"
}

# nets whose wire crosses a gcell line on one of their own pin shapes above m1
proc wires_across_pins {} {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  set lines [dict create x [$grid getGridX] y [$grid getGridY]]
  set found {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set shapes {}
    foreach iterm [$net getITerms] {
      foreach pair [$iterm getGeometries] {
        lassign $pair layer rect
        if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > 1} {
          lappend shapes [list $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
      }
    }
    if {![llength $shapes]} {
      continue
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set layer NULL
    set last {}
    set crossed 0
    while {!$crossed} {
      set op [$decoder next]
      if {$op == $odb::dbWireDecoder_END_DECODE} {
        break
      }
      if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
        set layer [$decoder getLayer]
        set last {}
        continue
      }
      if {$op == $odb::dbWireDecoder_POINT} {
        set point [$decoder getPoint]
      } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
        set point [lrange [$decoder getPoint_ext] 0 1]
      } else {
        set last {}
        continue
      }
      if {[llength $last]} {
        lassign $last x1 y1
        lassign $point x2 y2
        foreach shape $shapes {
          lassign $shape pin_layer xl yl xh yh
          if {$pin_layer ne $layer} {
            continue
          }
          if {$y1 == $y2 && $y1 >= $yl && $y1 <= $yh} {
            set axis x
            set low [expr {max(min($x1, $x2), $xl)}]
            set high [expr {min(max($x1, $x2), $xh)}]
          } elseif {$x1 == $x2 && $x1 >= $xl && $x1 <= $xh} {
            set axis y
            set low [expr {max(min($y1, $y2), $yl)}]
            set high [expr {min(max($y1, $y2), $yh)}]
          } else {
            continue
          }
          foreach line [dict get $lines $axis] {
            if {$line >= $low && $line <= $high} {
              set crossed 1
            }
          }
        }
      }
      set last $point
    }
    if {$crossed} {
      lappend found [$net getName]
    }
  }
  return $found
}

# the worst slacks at either corner, slew misses at the liberty limits and
# unbuffered input ports decide whether anything is done
set slew_misses [sta::max_slew_violation_count]
set open_ports [unbuffered_inputs]
puts "ECO before: $slew_misses pins over their slew limit, [llength $open_ports] input ports without a buffer"
set setup [expr {min([sta::worst_slack -corner slow -max], [sta::worst_slack -corner fast -max])}]
set hold [expr {min([sta::worst_slack -corner slow -min], [sta::worst_slack -corner fast -min])}]
set_case_analysis 1 [get_ports scan_en]
set shift_hold [expr {min([sta::worst_slack -corner slow -min], [sta::worst_slack -corner fast -min])}]
set_case_analysis 0 [get_ports scan_en]
puts [format "ECO before: setup %.1f ps, hold %.1f ps (func), %.1f ps (shift)" $setup $hold $shift_hold]

# a round also repairs a func slack under the release margin, since the route of the round before can take a
# repaired endpoint back under it without making it negative
set floor $::env(ECO_REPAIR_BELOW_PS)
if {$setup < $floor || $hold < $floor || $shift_hold < 0 || $slew_misses || [llength $open_ports]} {
  global_route -start_incremental
  set index 0
  foreach bterm $open_ports {
    buffer_input $bterm $index
    incr index
  }
  # slew on the extracted wires, with a margin against the limits
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN_PCT)
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_PS) -repair_tns 100 \
    -max_iterations $::env(REPAIR_SETUP_ITERATIONS) -verbose
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS) -verbose
  set_case_analysis 1 [get_ports scan_en]
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS) -verbose
  set_case_analysis 0 [get_ports scan_en]

  # only new and resized cells move
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before_insts $name]
        && [dict get $before_insts $name] eq [inst_state $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  legalize
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  if {[catch {check_placement -verbose} result]} {
    fail "check_placement: $result"
  }
  connect_supplies

  # nets to route again
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before_insts $name] && [dict get $before_insts $name] eq [inst_state $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] 1
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]} {
      dict set touched $name 1
    }
  }

  # kept wires that cross a gcell line on a pin of their own net above m1 are
  # removed as well, because the router stops on such a pin (DRT-1231) when
  # the worker beyond that line has a marker and none of the pin's access points
  set crossing 0
  foreach name [wires_across_pins] {
    if {![dict exists $touched $name]} {
      dict set touched $name 1
      incr crossing
    }
  }
  puts "ECO: $crossing kept nets cross a gcell line on a pin above m1"
  set unwired 0
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr unwired
    }
  }
  puts "ECO: [dict size $touched] nets touched, $unwired wires removed"
  global_route -end_incremental -allow_congestion
  puts "ECO after: [sta::max_slew_violation_count] pins over their slew limit (new wires estimated), [llength [unbuffered_inputs]] input ports without a buffer"
  set written $::env(ECO_EDIT)
} else {
  puts "ECO: nothing to repair"
  file delete $::env(ECO_EDIT)
  set written $::env(ECO_OUTPUT)
}

# timing of the repaired database on placement-estimated parasitics for
# the new nets is only indicative: sign-off extracts afresh. Detailed
# routing leaves these figures as they are, so they are reported here.
report_stage_timing $::env(ECO_TAG)
write_db $written
