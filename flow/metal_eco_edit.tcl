source $::env(FLOW_HOME_DIR)/backend.tcl
source $::env(FLOW_HOME_DIR)/clock_loads.tcl
set_thread_count $::env(NUM_THREADS)

# Metal-only change on the final database, first session: the clock
# network's cells whose output nets have no load lose their clock input,
# which is tied to the output net of the nearest tie-low cell, and their
# dead output nets go. No cell is added, removed, moved or resized. The
# changed nets, and the kept nets that the ECO stage's crossing rule names,
# lose their wires and get a global route; detailed routing follows in a
# session of its own (metal_eco_route.tcl).
read_db $::env(METAL_ECO_START)
if {![grt::have_routes]} {
  fail "the start database holds no global route"
}
set_layer_limits
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc inst_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
set before_insts [dict create]
foreach inst [$block getInsts] {
  dict set before_insts [$inst getName] [inst_state $inst]
}

# the cells to change are found by query and must be exactly those named
set unloaded {}
foreach {name entry} [clock_network] {
  lassign $entry kind role input outputs
  if {$role eq "unloaded"} {
    lappend unloaded $name
    puts "METAL_ECO found $name ([[[$block findInst $name] getMaster] getName]) on $input, output [join $outputs ,] without a load"
  }
}
if {[lsort $unloaded] ne [lsort $::env(METAL_ECO_CELLS)]} {
  fail "the clock network's cells without a load are {[lsort $unloaded]}, not the expected {[lsort $::env(METAL_ECO_CELLS)]}"
}

# nearest tie-low cell to a pin, by the distance between the pin's and the
# tie cell's centres
proc box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc nearest_tie {iterm} {
  lassign [box_centre [$iterm getBBox]] x y
  set best NULL
  set best_distance 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match TIELO* [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst findITerm L]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    lassign [box_centre [$inst getBBox]] tx ty
    set distance [expr {abs($tx - $x) + abs($ty - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    fail "no tie-low cell with an output net"
  }
  return [list $best $best_distance]
}

global_route -start_incremental
set changed [dict create]
foreach name [lsort $unloaded] {
  set inst [$block findInst $name]
  set input [$inst findITerm A]
  if {$input eq "NULL"} {
    fail "$name has no input A"
  }
  set clock_net [$input getNet]
  lassign [nearest_tie $input] tie distance
  set tie_net [[$tie findITerm L] getNet]
  $input disconnect
  $input connect $tie_net
  foreach output [signal_outputs $inst] {
    set net [$output getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[net_loads $net]} {
      fail "[$net getName] has a load"
    }
    set net_name [$net getName]
    $output disconnect
    odb::dbNet_destroy $net
    puts "METAL_ECO removed $net_name, the dead output net of $name"
  }
  dict set changed [$clock_net getName] "clock net that loses $name/A"
  dict set changed [$tie_net getName] "tie net that gains $name/A"
  puts [format "METAL_ECO %s/A moved from %s to %s, the output of %s, %.2f um away" \
    $name [$clock_net getName] [$tie_net getName] [$tie getName] [expr {double($distance) / $dbu}]]
}

# the ECO stage's crossing rule, as in flow/eco.tcl: kept wires that cross
# a gcell line on a pin of their own net above m1 are removed as well,
# because the router stops on such a pin (DRT-1231) when the worker beyond
# that line has a marker and none of the pin's access points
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

set crossing 0
foreach name [wires_across_pins] {
  if {![dict exists $changed $name]} {
    dict set changed $name "kept net that crosses a gcell line on its own pin above m1"
    incr crossing
  }
}
set unwired 0
set list [open $::env(METAL_ECO_NETS) w]
foreach name [lsort [dict keys $changed]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    fail "changed net $name is not in the database"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unwired
  }
  puts $list "$name\t[dict get $changed $name]"
}
close $list
puts "METAL_ECO [dict size $changed] nets to route: [expr {[dict size $changed] - $crossing}] changed, $crossing by the crossing rule; $unwired wires removed"
global_route -end_incremental -allow_congestion

# nothing placed may have changed
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_insts $name]} {
    fail "$name was added"
  }
  if {[dict get $before_insts $name] ne [inst_state $inst]} {
    fail "$name changed: [dict get $before_insts $name] -> [inst_state $inst]"
  }
  dict unset before_insts $name
}
if {[dict size $before_insts]} {
  fail "removed: [dict keys $before_insts]"
}
puts "METAL_ECO cells unchanged: [llength [$block getInsts]]"
write_db $::env(METAL_ECO_EDIT)
