source $::env(FLOW_HOME_DIR)/backend.tcl
set_thread_count $::env(NUM_THREADS)

# Release 1.4's functional change on release 1.3's routed database, first
# session: w_ready, e_sym_valid and e_rpt_valid are each ANDed with the
# inverse of rst_early between their driver and their port buffer. The new
# cells take the place of fillers, every other cell stays where it is, and
# the changed nets get a global route; detailed routing follows in sessions
# of their own (eco/route.tcl).
read_db $::env(ECO_START)
if {![grt::have_routes]} {
  fail "the start database holds no global route"
}
set_layer_limits
set block [ord::get_db_block]

proc inst_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
set before_insts [dict create]
foreach inst [$block getInsts] {
  dict set before_insts [$inst getName] [inst_state $inst]
}

proc um {value} {
  return [format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

proc only_driver {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    }
  }
  if {[llength $drivers] != 1 || [llength [$net getBTerms]] > 1} {
    fail "net [$net getName] has [llength $drivers] cell drivers"
  }
  return [lindex $drivers 0]
}

proc signal_inputs_of {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc pin_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# each handshake's port buffer and the net into it
set die [$block getDieArea]
set die_middle [expr {([$die xMin] + [$die xMax]) / 2}]
set handshakes {}
foreach port {w_ready e_sym_valid e_rpt_valid} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getIoType] ne "OUTPUT"} {
    fail "$port is not an output port"
  }
  set buffer_output [only_driver [$bterm getNet]]
  set buffer [$buffer_output getInst]
  set buffer_input [signal_inputs_of $buffer]
  if {![string match BUF* [[$buffer getMaster] getName]] || [llength $buffer_input] != 1} {
    fail "$port is driven by [$buffer getName] ([[$buffer getMaster] getName]), not a port buffer"
  }
  set handshake_net [$buffer_input getNet]
  set driver [only_driver $handshake_net]
  set side [expr {[lindex [pin_point $buffer_input] 0] < $die_middle ? "west" : "east"}]
  dict set handshakes $port [dict create buffer $buffer input $buffer_input net $handshake_net side $side]
  puts [format "ECO_FUNCTION %s: driver %s/%s on %s, port buffer %s at %s %s (%s)" $port \
    [[$driver getInst] getName] [[$driver getMTerm] getName] [$handshake_net getName] [$buffer getName] \
    [um [lindex [pin_point $buffer_input] 0]] [um [lindex [pin_point $buffer_input] 1]] $side]
}

# rst_early and every net that carries it through buffers only. A net
# behind an inverter or any other gate does not count: the script stops
# rather than tap the internal reset or its combinations
set source [$block findNet rst_early]
if {$source eq "NULL"} {
  fail "no net rst_early in the database"
}
set carriers [list $source]
for {set index 0} {$index < [llength $carriers]} {incr index} {
  foreach iterm [[lindex $carriers $index] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend carriers [$output getNet]
        }
      }
    }
  }
}
puts "ECO_FUNCTION rst_early is carried by [llength $carriers] nets: [lmap net $carriers {$net getName}]"

# the pin of a carrier nearest a point, and its net
proc nearest_tap {carriers point} {
  set best {}
  foreach net $carriers {
    foreach iterm [$net getITerms] {
      set here [distance [pin_point $iterm] $point]
      if {![llength $best] || $here < [lindex $best 0]} {
        set best [list $here $net $iterm]
      }
    }
  }
  return $best
}

# filler runs: abutting fillers in one row, as x ranges
set fillers_by_row [dict create]
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    dict lappend fillers_by_row [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
}
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict set rows [$box yMin] $row
}

set removed_fillers {}

# a free place for a cell nearest a point: fillers under it are removed
# and the cell is placed in the row's orientation, on its site grid
proc place_in_fillers {inst point} {
  global fillers_by_row rows removed_fillers
  set width [[$inst getMaster] getWidth]
  set best {}
  dict for {y fillers} $fillers_by_row {
    if {![dict exists $rows $y]} {
      continue
    }
    set row [dict get $rows $y]
    set site [[$row getSite] getWidth]
    set origin [lindex [$row getOrigin] 0]
    set fillers [lsort -integer -index 0 $fillers]
    set start {}
    set end {}
    foreach filler [concat $fillers [list {}]] {
      if {[llength $filler] && [llength $start] && [lindex $filler 0] == $end} {
        set end [lindex $filler 1]
        continue
      }
      if {[llength $start] && $end - $start >= $width} {
        set x [expr {min(max([lindex $point 0] - $width / 2, $start), $end - $width)}]
        set x [expr {$origin + (($x - $origin + $site - 1) / $site) * $site}]
        if {$x + $width <= $end} {
          set cost [expr {abs($x + $width / 2 - [lindex $point 0]) + abs($y - [lindex $point 1])}]
          if {![llength $best] || $cost < [lindex $best 0]} {
            set best [list $cost $x $y]
          }
        }
      }
      if {[llength $filler]} {
        lassign $filler start end
      }
    }
  }
  if {![llength $best]} {
    fail "no filler space for [$inst getName]"
  }
  lassign $best cost x y
  set kept {}
  foreach filler [dict get $fillers_by_row $y] {
    lassign $filler low high cell
    if {$low < $x + $width && $high > $x} {
      lappend removed_fillers [$cell getName]
      odb::dbInst_destroy $cell
    } else {
      lappend kept $filler
    }
  }
  dict set fillers_by_row $y $kept
  $inst setOrient [[dict get $rows $y] getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  puts "ECO_FUNCTION [$inst getName] ([[$inst getMaster] getName]) placed at [um $x] [um $y], [um $cost] um from its point"
}

proc new_cell {master_name name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    fail "no master $master_name"
  }
  return [odb::dbInst_create [ord::get_db_block] $master $name]
}

proc new_net {name} {
  if {[[ord::get_db_block] findNet $name] ne "NULL"} {
    fail "net $name is in the database already"
  }
  return [odb::dbNet_create [ord::get_db_block] $name]
}

# a connection longer than this, in um, gets a buffer halfway along it,
# since the wire alone would break the slew limit at the far end
set repeater_span [expr {$::env(ECO_REPEATER_SPAN_UM) * [$block getDbUnitsPerMicron]}]

proc centre {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [pin_point $iterm] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

proc split_long {net driver loads name} {
  global repeater_span changed
  set from [pin_point $driver]
  set to [centre $loads]
  if {[distance $from $to] <= $repeater_span} {
    return
  }
  set repeater [new_cell BUFx4_ASAP7_75t_L $name]
  place_in_fillers $repeater [list [expr {([lindex $from 0] + [lindex $to 0]) / 2}] [expr {([lindex $from 1] + [lindex $to 1]) / 2}]]
  set far [new_net ${name}_out]
  foreach load $loads {
    $load disconnect
    $load connect $far
  }
  [$repeater findITerm A] connect $net
  [$repeater findITerm Y] connect $far
  dict set changed [$far getName] "new: [$net getName] beyond its repeater"
  puts "ECO_FUNCTION [$net getName]: [um [distance $from $to]] um from its driver to its far loads, repeated by $name"
}

global_route -start_incremental
set changed [dict create]

# one inverter of rst_early for each side, beside its tap, so that the
# long wire to the gates has a driver of its own and the tapped net only
# gains a short stub; a gate beside each port buffer
foreach side {west east} {
  set ports [dict keys [dict filter $handshakes script {port entry} {expr {[dict get $entry side] eq $side}}]]
  if {![llength $ports]} {
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach port $ports {
    lassign [pin_point [dict get $handshakes $port input]] x y
    incr sum_x $x
    incr sum_y $y
  }
  set middle [list [expr {$sum_x / [llength $ports]}] [expr {$sum_y / [llength $ports]}]]
  lassign [nearest_tap $carriers $middle] length tap_net tap_pin
  puts "ECO_FUNCTION $side: rst_early tapped from [$tap_net getName] at [[$tap_pin getInst] getName]/[[$tap_pin getMTerm] getName], [um $length] um from the port buffers"

  set side_gates {}
  set inverter [new_cell INVx3_ASAP7_75t_L eco_${side}_rst_early_inv]
  place_in_fillers $inverter [pin_point $tap_pin]
  [$inverter findITerm A] connect $tap_net
  set inverse [new_net eco_${side}_rst_early_n]
  [$inverter findITerm Y] connect $inverse
  dict set changed [$tap_net getName] "tapped for rst_early"
  dict set changed [$inverse getName] "new: inverse of rst_early"

  foreach port $ports {
    set entry [dict get $handshakes $port]
    set gate [new_cell AND2x2_ASAP7_75t_L eco_${port}_gate]
    place_in_fillers $gate [pin_point [dict get $entry input]]
    set input [dict get $entry input]
    set handshake_net [dict get $entry net]
    set gated [new_net eco_${port}_gated]
    $input disconnect
    $input connect $gated
    [$gate findITerm A] connect $handshake_net
    [$gate findITerm B] connect $inverse
    [$gate findITerm Y] connect $gated
    dict set changed [$handshake_net getName] "drives the gate of $port in place of its port buffer"
    dict set changed [$gated getName] "new: gated $port into its port buffer"
    split_long $handshake_net [only_driver $handshake_net] [list [$gate findITerm A]] eco_${port}_repeater
    lappend side_gates [$gate findITerm B]
  }
  split_long $inverse [$inverter findITerm Y] $side_gates eco_${side}_rst_early_n_repeater
}

# rows filled again where a filler gave more room than its cell took
set filler_masters {}
foreach vt $::env(FLOW_VT) {
  set tag [string map {VT {}} $vt]
  lappend filler_masters FILLERxp5_ASAP7_75t_$tag FILLER_ASAP7_75t_$tag
}
filler_placement -prefix ECO_FILLER_ $filler_masters
if {[catch {check_placement -verbose} result]} {
  fail "check_placement: $result"
}
connect_supplies

set unwired 0
set list [open $::env(ECO_NETS) w]
foreach name [lsort [dict keys $changed]] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unwired
  }
  puts $list "$name\t[dict get $changed $name]"
}
close $list
puts "ECO_FUNCTION [dict size $changed] nets to route, $unwired wires removed"
global_route -end_incremental -allow_congestion

# cells: the start's stay as they were, fillers aside; the new ones are
# the function's gates and the fillers that fill the rows again
set added {}
set added_fillers 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_insts $name]} {
    if {[string match ECO_FILLER_* $name]} {
      incr added_fillers
    } else {
      lappend added $name
    }
    continue
  }
  if {[dict get $before_insts $name] ne [inst_state $inst]} {
    fail "$name changed: [dict get $before_insts $name] -> [inst_state $inst]"
  }
  dict unset before_insts $name
}
set removed [lsort [dict keys $before_insts]]
if {$removed ne [lsort $removed_fillers]} {
  fail "removed cells other than the fillers taken out: $removed"
}
foreach name $added {
  if {[regexp {^(DFF|SDF|DHL|DLL|ICG)} [[[$block findInst $name] getMaster] getName]]} {
    fail "$name is a flip-flop"
  }
}
if {[llength $added] > $::env(ECO_CELL_LIMIT)} {
  fail "[llength $added] cells added for the function, over $::env(ECO_CELL_LIMIT)"
}
set list [open $::env(ECO_FILLERS) w]
puts $list [join $removed \n]
close $list
puts "ECO_FUNCTION cells added: [llength $added] ([join [lsort $added] {, }]) and $added_fillers fillers; fillers removed: [llength $removed] ([join $removed {, }])"
write_db $::env(ECO_EDIT)
