source $::env(FLOW_HOME_DIR)/backend.tcl
set_thread_count $::env(NUM_THREADS)

set tag $::env(POWER_TAG)
foreach input [list $::env(POWER_ACTIVITY) $::env(POWER_DB) $::env(POWER_SPEF) $::env(POWER_LIMITS)] {
  if {$input ne "" && ![file readable $input]} {
    fail "cannot read $input"
  }
}

# workload activity
# The file ends in a loop that applies every entry to the netlist it came
# from. Only the entries are taken here, because tree and repair cells are
# renamed from run to run and would pick up another net's figures.
set activity_file $::env(POWER_ACTIVITY)
set file [open $activity_file]
set number 0
set loop ""
while {[gets $file line] >= 0} {
  incr number
  if {$loop ne "" && ![info complete $loop]} {
    append loop \n $line
    continue
  }
  if {$loop ne "" && [string trim $line] ne ""} {
    fail "$activity_file line $number follows the closing loop"
  }
  if {[string trim $line] eq ""} {
    continue
  }
  if {[string match "foreach *" $line]} {
    set loop $line
    continue
  }
  if {[catch {llength $line} words] || $words != 3 || [lindex $line 0] ne "set"
      || ![regexp {^::so::activity\((.+)\)$} [lindex $line 1] -> name]
      || [llength [lindex $line 2]] != 2
      || ![string is double -strict [lindex $line 2 0]]
      || ![string is double -strict [lindex $line 2 1]]} {
    fail "$activity_file line $number is not an activity entry"
  }
  set recorded($name) [lindex $line 2]
}
close $file
if {![array size recorded] || ![info complete $loop]} {
  fail "$activity_file has no entries or an unfinished last command"
}

# typical corner, on an extraction or the stage's own estimate
read_db $::env(POWER_DB)
read_one_corner TT
read_func_sdc_after_tree
set_backend_rc
if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
  set parasitics spef
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
  set parasitics global_routing
} else {
  estimate_parasitics -placement
  set parasitics placement
}

proc recorded_name {object} {
  return [string map {\\ {} / .} [get_full_name $object]]
}

# cell kinds
foreach cell [all_registers -edge_triggered -cells] {
  set register([get_full_name $cell]) 1
}
set master_kind {}
set kinds {flop macro gate buffer logic}
foreach kind $kinds {
  set cells($kind) {}
}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[string match FILLER* $master] || [string match TAPCELL* $master] || [string match DECAP* $master]} {
    continue
  }
  if {![dict exists $master_kind $master]} {
    if {[get_property $cell is_memory] || [get_property $cell is_macro]} {
      dict set master_kind $master macro
    } elseif {[get_property $cell is_clock_gate]} {
      dict set master_kind $master gate
    } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      dict set master_kind $master buffer
    } else {
      dict set master_kind $master logic
    }
  }
  set kind [dict get $master_kind $master]
  if {$kind eq "logic" && [info exists register([get_full_name $cell])]} {
    set kind flop
  }
  lappend cells($kind) $cell
}

# activity where names hold from run to run
# Logic cells keep their synthesis names through the backend, which adds
# only buffers and inverters. A logic cell takes its recorded output only
# if every one of its pins is recorded, so that a file from another
# synthesis fails the coverage check rather than mislabel cells. Buffers
# and inverters outside the tree are left to propagation, which is exact
# for them.
proc set_activity {pin activity} {
  sta::set_power_pin_activity $pin {*}$activity
  dict set ::annotated [get_full_name $pin] $activity
}

proc annotate_outputs {cells check_inputs} {
  set found 0
  set total 0
  foreach cell $cells {
    set pins [get_pins -quiet -of_objects $cell -filter "direction==output"]
    incr total [llength $pins]
    if {$check_inputs} {
      set missing 0
      foreach pin [get_pins -quiet -of_objects $cell -filter "direction==input"] {
        if {![info exists ::recorded([recorded_name $pin])]} {
          set missing 1
          break
        }
      }
      if {$missing} {
        continue
      }
    }
    foreach pin $pins {
      set name [recorded_name $pin]
      if {[info exists ::recorded($name)]} {
        set_activity $pin $::recorded($name)
        incr found
      }
    }
  }
  return [list $found $total]
}

set annotated {}
lassign [annotate_outputs $cells(flop) 0] flops_found flops_total
lassign [annotate_outputs $cells(logic) 1] logic_found logic_total
lassign [annotate_outputs $cells(gate) 0] gates_found gates_total

set macro_found 0
set macro_total 0
foreach cell $cells(macro) {
  foreach pin [get_pins -of_objects $cell] {
    incr macro_total
    set name [recorded_name $pin]
    if {[info exists recorded($name)]} {
      set_activity $pin $recorded($name)
      incr macro_found
    }
  }
}

set ports_found 0
set ports [get_ports -filter "direction==input || direction==output"]
foreach port $ports {
  set name [recorded_name $port]
  if {[info exists recorded($name)]} {
    sta::set_power_input_port_activity $port {*}$recorded($name)
    incr ports_found
  }
}

set least $::env(POWER_MIN_PCT)
foreach {kind found total} [list flip-flop $flops_found $flops_total logic $logic_found $logic_total] {
  if {!$total || 100.0 * $found / $total < $least} {
    fail "$found of $total $kind outputs found in $activity_file, below $least%"
  }
}

# clock tree
# Every net below a clock gate takes the gate output's activity, carried
# through the tree's buffers and inverters down to the clock pins, and the
# free-running tree takes the clock port's.
proc tree_activity {net activity} {
  set count 0
  foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
    if {[dict exists $::annotated [get_full_name $load]]} {
      continue
    }
    set_activity $load $activity
    incr count
    set cell [get_cells -of_objects $load]
    if {[dict get $::master_kind [get_property $cell ref_name]] ne "buffer"} {
      continue
    }
    lassign $activity density duty
    if {[get_property $cell is_inverter]} {
      set duty [expr {1.0 - $duty}]
    }
    set output [get_pins -of_objects $cell -filter "direction==output"]
    set_activity $output [list $density $duty]
    lappend ::tree_cells [get_full_name $cell]
    incr count
    set next [get_nets -quiet -of_objects $output]
    if {$next ne "" && $next ne "NULL"} {
      incr count [tree_activity $next [list $density $duty]]
    }
  }
  return $count
}

set tree_cells {}
set gated_pins 0
foreach cell $cells(gate) {
  set output [get_pins -of_objects $cell -filter "direction==output"]
  set net [get_nets -quiet -of_objects $output]
  if {[dict exists $annotated [get_full_name $output]] && $net ne "" && $net ne "NULL"} {
    incr gated_pins [tree_activity $net [dict get $annotated [get_full_name $output]]]
  }
}

set clock [get_clocks clk]
set clock_port [lindex [get_property $clock sources] 0]
if {[info exists recorded([recorded_name $clock_port])]} {
  set clock_activity $recorded([recorded_name $clock_port])
} else {
  set clock_activity [list [expr {2.0 / [sta::time_ui_sta [get_property $clock period]]}] 0.5]
}
set clock_net [[[ord::get_db_block] findBTerm [get_full_name $clock_port]] getNet]
set free_pins [tree_activity [get_nets [$clock_net getName]] $clock_activity]

puts [format "ANNOTATE %s flop_outputs %d of %d logic_outputs %d of %d gate_outputs %d of %d macro_pins %d of %d ports %d of %d gated_tree_pins %d free_tree_pins %d" \
  $tag $flops_found $flops_total $logic_found $logic_total $gates_found $gates_total \
  $macro_found $macro_total $ports_found [llength $ports] $gated_pins $free_pins]

# groups as report_power forms them
set scene [sta::cmd_scene]
report_power -scene $scene
lassign [sta::design_power $scene] \
  - - - total - - - sequential - - - combinational - - - clock - - - macro - - - pad

# stated macro power, added to the macro group as sign-off does
set limits [open $::env(POWER_LIMITS)]
set stated {}
foreach line [split [read $limits] \n] {
  if {[regexp {^\s*macro_mw\.(\S+)\s*=\s*([0-9.]+)} $line -> master milliwatts]} {
    dict set stated $master $milliwatts
  }
}
close $limits
set stated_mw 0.0
foreach cell $cells(macro) {
  set master [get_property $cell ref_name]
  if {![dict exists $stated $master]} {
    fail "$::env(POWER_LIMITS) states no power for $master"
  }
  set stated_mw [expr {$stated_mw + [dict get $stated $master]}]
}

proc mw {watts} {
  return [format %.2f [expr {$watts * 1e3}]]
}
puts "POWER $tag total_mw [mw [expr {$total + $stated_mw * 1e-3}]] macro_mw [mw [expr {$macro + $stated_mw * 1e-3}]]\
  clock_mw [mw $clock] sequential_mw [mw $sequential] combinational_mw [mw $combinational]\
  non_macro_mw [mw [expr {$total - $macro}]] macro_stated_mw [format %.2f $stated_mw] parasitics $parasitics"

# power by cell class and threshold
foreach name $tree_cells {
  set in_tree($name) 1
}
proc add_power {table key power} {
  upvar #0 $table sums
  if {![info exists sums($key)]} {
    set sums($key) {0 0.0 0.0 0.0 0.0}
  }
  set sum [lassign $sums($key) cells]
  set sums($key) [list [incr cells] {*}[lmap a $sum b $power {expr {$a + $b}}]]
}
foreach kind $kinds {
  foreach cell $cells($kind) {
    set master [get_property $cell ref_name]
    set name [get_full_name $cell]
    set size [lindex [split $master _] 0]
    switch $kind {
      flop {set class flip_flop}
      macro {set class macro_library}
      gate {set class clock_gate}
      logic {set class logic}
      buffer {
        if {[info exists in_tree($name)]} {
          set net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
          set loads {}
          if {$net ne "" && $net ne "NULL"} {
            set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
          }
          set class [expr {$loads eq "" ? "clock_dummy_load" : "clock_buffer"}]:$size
        } elseif {[regexp {^hold[0-9]+$} $name]} {
          set class hold_buffer
        } else {
          set class buffer_inverter
        }
      }
    }
    set vt macro
    regexp {_ASAP7_75t_([A-Z]+)$} $master -> vt
    set power [sta::instance_power $cell $scene]
    add_power class_power $class $power
    add_power vt_power $vt $power
  }
}
foreach {table label} {class_power CLASS vt_power VT} {
  foreach key [lsort [array names $table]] {
    lassign [set ${table}($key)] count internal switching leakage total
    puts [format "%s %s %s cells %d mw %.3f internal_mw %.3f switching_mw %.3f leakage_mw %.3f" $label $tag $key $count \
      [expr {$total * 1e3}] [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}]]
  }
}
