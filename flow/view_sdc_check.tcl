source $::env(FLOW_HOME_DIR)/backend.tcl

set side $::env(CHECK_SIDE)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set parasitics $::env(VIEWS_DIR)/ubr_$corner.spef
set reference $::env(CHECK_SLACKS)
set tolerance_ps 0.01

# worst setup and hold slack in ps of the paths from each input and to
# each output, and the value at which case analysis holds the port
proc port_slacks {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set rows {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
      continue
    }
    set direction [get_property $port direction]
    switch $direction {
      input {set through -from}
      output {set through -to}
      power - ground {continue}
      default {fail "port $name is $direction"}
    }
    set row [list $name $direction [sta::pin_case_logic_value [sta::get_port_pin $port]]]
    foreach check {max min} {
      set worst none
      foreach path_end [find_timing_paths $through $port -path_delay $check] {
        set slack [sta::time_sta_ui [$path_end slack]]
        if {$worst eq "none" || $slack < $worst} {
          set worst $slack
        }
      }
      lappend row [expr {$worst eq "none" ? "none" : [format %.6f $worst]}]
    }
    lappend rows $row
  }
  if {![llength $rows]} {
    fail "no ports to compare"
  }
  return [lsort -dictionary -index 0 $rows]
}

# constraints side: openroad, the signed-off constraints on the hand-off database
if {$side eq "constraints"} {
  set_thread_count $::env(NUM_THREADS)
  read_db $::env(HANDOFF_DB)
  suppress_message STA 1212
  foreach lib [view_libs $corner] {
    read_liberty $lib
  }
  read_spef $parasitics
  set ::clock_tree_built 1
  read_sdc_strict $::env(CHECK_CONSTRAINTS)
  set rows [port_slacks]
  file mkdir [file dirname $reference]
  set file [open $reference.new w]
  foreach row $rows {
    puts $file [join $row " "]
  }
  close $file
  file rename -force $reference.new $reference
  puts "VIEW_SDC_CHECK $mode $corner [llength $rows] port slacks of the constraints in $reference"
  exit 0
}
if {$side ne "view"} {
  fail "CHECK_SIDE is constraints or view, not $side"
}

# view side: the constraints' slacks first, then plain sta with the same
# liberty, the netlist, the spef and the view alone
if {![file exists $reference]} {
  fail "no port slacks of the constraints in $reference"
}
set expected {}
set file [open $reference]
foreach line [split [string trim [read $file]] \n] {
  if {[llength $line] != 5} {
    fail "unparsed line in $reference: $line"
  }
  lassign $line name direction held setup hold
  foreach value [list $setup $hold] {
    if {$value ne "none" && ![string is double -strict $value]} {
      fail "unparsed slack in $reference: $line"
    }
  }
  dict set expected $name [list $direction $held $setup $hold]
}
close $file
if {![dict size $expected]} {
  fail "no port slacks in $reference"
}

set view $::env(CHECK_VIEW)
suppress_msg 1212
foreach lib [view_libs $corner] {
  read_liberty $lib
}
read_verilog $::env(VIEWS_DIR)/ubr.v
link_design ubr
if {[catch {read_sdc_strict $view} message]} {
  fail "$view does not read: $message"
}
read_spef $parasitics

set found {}
foreach row [port_slacks] {
  dict set found [lindex $row 0] [lrange $row 1 end]
}

# every port on both sides, each slack within the tolerance, and no port
# without a timed path unless case analysis holds it
set errors 0
set compared 0
set untimed 0
set held_ports 0
set worst -1.0
set worst_at ""
foreach name [lsort -dictionary [dict keys $expected]] {
  if {![dict exists $found $name]} {
    puts "VIEW_SDC_CHECK $mode $corner: $name is missing from the view's netlist"
    incr errors
  }
}
foreach name [lsort -dictionary [dict keys $found]] {
  if {![dict exists $expected $name]} {
    puts "VIEW_SDC_CHECK $mode $corner: $name is missing from the constraints' slacks"
    incr errors
    continue
  }
  lassign [dict get $expected $name] direction held setup hold
  lassign [dict get $found $name] view_direction view_held view_setup view_hold
  if {$direction ne $view_direction} {
    puts "VIEW_SDC_CHECK $mode $corner: $name is an $direction, but an $view_direction in the view"
    incr errors
    continue
  }
  incr compared
  if {$held ne $view_held} {
    puts "VIEW_SDC_CHECK $mode $corner: $name case analysis differs: constraints $held, view $view_held"
    incr errors
  }
  if {$setup eq "none" && $hold eq "none" && $view_setup eq "none" && $view_hold eq "none"} {
    if {$held in {0 1} && $view_held eq $held} {
      puts "VIEW_SDC_UNTIMED $mode $corner: $name is held at $held by case analysis and has no timed path, as expected"
      incr held_ports
    } else {
      puts "VIEW_SDC_CHECK $mode $corner: $name has no timed path on either side and no case analysis holds it"
      incr errors
    }
    incr untimed
  }
  foreach check {setup hold} value [list $setup $hold] view_value [list $view_setup $view_hold] {
    if {$value eq "none" && $view_value eq "none"} {
      continue
    }
    if {$value eq "none" || $view_value eq "none"} {
      puts "VIEW_SDC_CHECK $mode $corner: $name $check path missing: constraints $value, view $view_value"
      incr errors
      continue
    }
    set difference [expr {abs($view_value - $value)}]
    if {$difference > $worst} {
      set worst $difference
      set worst_at "$name $check"
    }
    if {$difference > $tolerance_ps} {
      puts [format "VIEW_SDC_CHECK %s %s: %s %s slack differs: constraints %.4f ps, view %.4f ps, difference %.4f ps" \
        $mode $corner $name $check $value $view_value $difference]
      incr errors
    }
  }
}

if {$worst < 0} {
  set worst_text "no slack compared"
} else {
  set worst_text [format "worst difference %.4f ps at %s" $worst $worst_at]
}
set verdict [expr {$errors ? "FAIL" : "PASS"}]
puts "VIEW_SDC_CHECK $mode $corner: $compared ports compared, [expr {$compared - $untimed}] with timed paths,\
  $untimed without ($held_ports held by case analysis), $worst_text, $errors errors: $verdict"
exit [expr {$errors ? 1 : 0}]
