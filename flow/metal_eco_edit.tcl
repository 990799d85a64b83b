source $::env(FLOW_HOME_DIR)/backend.tcl
source $::env(FLOW_HOME_DIR)/clock_loads.tcl
set_thread_count $::env(NUM_THREADS)

# Metal-only change on the final database, first session: each row of the
# change list moves one input pin to another existing net. An output net
# left without a load goes. No cell is added, removed, moved or resized. The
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

# change list: cell or cell/pin, new input net, reason, tab-separated
set changes {}
set file [open $::env(METAL_ECO_CHANGES)]
set line_number 0
while {[gets $file line] >= 0} {
  incr line_number
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  set fields [split $line \t]
  if {[llength $fields] != 3 || [lindex $fields 0] eq "" || [lindex $fields 1] eq "" || [string trim [lindex $fields 2]] eq ""} {
    fail "$::env(METAL_ECO_CHANGES) line $line_number: not cell, net and reason separated by tabs"
  }
  lappend changes $fields
}
close $file
if {![llength $changes]} {
  fail "$::env(METAL_ECO_CHANGES) lists no change"
}

# the named input pin, or the cell's only signal input
proc change_pin {name} {
  set block [ord::get_db_block]
  set pin_name {}
  set inst [$block findInst $name]
  if {$inst eq "NULL" && [regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name]} {
    set inst [$block findInst $inst_name]
  }
  if {$inst eq "NULL"} {
    fail "$name is not in the database"
  }
  if {$pin_name ne ""} {
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getIoType] ne "INPUT"} {
      fail "$name is not an input pin"
    }
    return $iterm
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "INPUT" && ![$iterm isSpecial] && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] != 1} {
    fail "$name has [llength $inputs] signal inputs: name the pin as cell/pin"
  }
  return [lindex $inputs 0]
}

global_route -start_incremental
set changed [dict create]
foreach change $changes {
  lassign $change name net_name reason
  set input [change_pin $name]
  set inst [$input getInst]
  set new_net [$block findNet $net_name]
  if {$new_net eq "NULL"} {
    fail "net $net_name is not in the database"
  }
  set old_net [$input getNet]
  set pin "[$inst getName]/[[$input getMTerm] getName]"
  if {$old_net ne "NULL" && [$old_net getName] eq $net_name} {
    fail "$pin is on $net_name already"
  }
  $input disconnect
  $input connect $new_net
  if {$old_net ne "NULL"} {
    dict set changed [$old_net getName] "net that loses $pin"
  }
  dict set changed $net_name "net that gains $pin"
  puts [format "METAL_ECO %s moved from %s to %s: %s" $pin \
    [expr {$old_net eq "NULL" ? "no net" : [$old_net getName]}] $net_name $reason]
  foreach output [signal_outputs $inst] {
    set net [$output getNet]
    if {$net eq "NULL" || [net_loads $net]} {
      continue
    }
    set dead [$net getName]
    $output disconnect
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
      dict unset changed $dead
      puts "METAL_ECO removed $dead, the dead output net of [$inst getName]"
    }
  }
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
