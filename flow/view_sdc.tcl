source $::env(FLOW_HOME_DIR)/backend.tcl
set_thread_count $::env(NUM_THREADS)

# One mode and corner a session. The parasitics are read before the
# constraints, as sign-off reads them, so that the register nearest the mean
# clock arrival is chosen on the extracted layout.
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set constraints $::env(VIEW_CONSTRAINTS)
set database $::env(HANDOFF_DB)
set parasitics $::env(VIEWS_DIR)/ubr_$corner.spef
set view $::env(VIEW_SDC_FILE)
read_db $database
suppress_message STA 1212
foreach lib [view_libs $corner] {
  read_liberty $lib
}
read_spef $parasitics
set ::clock_tree_built 1
read_sdc_strict $constraints

# reference pin of the port delays, as the timer holds them
set held $::env(BACKEND_DIR)/views_sdc/[file rootname [file tail $view]]_held.sdc
file mkdir [file dirname $held]
write_sdc -digits 6 $held
set references {}
set file [open $held]
foreach line [split [read $file] \n] {
  if {![regexp {^set_(input|output)_delay } $line] || ![string match {*-reference_pin*} $line]} {
    continue
  }
  if {[string match {*-clock_fall*} $line]
      || ![regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $line -> clock_name]
      || ![regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> pin_name]} {
    fail "unparsed port delay in $held: $line"
  }
  dict set references [list $clock_name $pin_name] 1
}
close $file
if {[dict size $references] != 1} {
  fail "expected one clock and reference pin in $held, found [llength [dict keys $references]]: [dict keys $references]"
}
lassign [lindex [dict keys $references] 0] clock_name pin_name
set pin [get_pins $pin_name]
if {[llength $pin] != 1} {
  fail "reference pin $pin_name matches [llength $pin] pins"
}

# an unclocked pin reads INF or -INF, which Tcl takes for a double
proc is_time {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

# OpenSTA counts a port delay with a reference pin from the propagated
# clock arrival at that pin, late for -max and early for -min, for outputs
# as for inputs, and gives it no reconvergence credit. An input delay
# therefore adds that arrival and an output delay subtracts it.
set arrival(max) [get_property $pin arrival_max_rise]
set arrival(min) [get_property $pin arrival_min_rise]
foreach side {max min} {
  if {![is_time $arrival($side)]} {
    fail "no $side clock arrival at $pin_name: $arrival($side)"
  }
}
puts [format "VIEW_SDC %s %s reference %s late %.4f early %.4f" $mode $corner $pin_name $arrival(max) $arrival(min)]

# register clock pins that the clock reaches, for the log
set clocked 0
set registers [all_registers -clock_pins]
foreach register $registers {
  if {[is_time [get_property $register arrival_max_rise]]} {
    incr clocked
  }
}
puts "VIEW_SDC $mode $corner clock reaches $clocked of [llength $registers] register clock pins"

# constraints with numeric port delays
set file [open $constraints]
set lines [split [string trimright [read $file] \n] \n]
close $file

set written {}
set outside ""
set resolved 0
set command ""
foreach line $lines {
  append command $line \n
  if {![info complete $command]} {
    continue
  }
  set text [string trimright $command \n]
  set command ""

  if {[regexp {^\s*source\s+(\S+)\s*$} $text -> sourced]} {
    if {[file tail $sourced] ne "sdc.tcl"} {
      fail "$constraints sources $sourced, which the view cannot carry"
    }
    continue
  }
  if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\S+)\]\s*$} $text -> outside clock]} {
    if {$clock ne $clock_name} {
      fail "$constraints measures $clock, but the port delays name $clock_name"
    }
    continue
  }
  if {[regexp {^\s*if\s+\{\[info exists ::clock_tree_built\]} $text]} {
    set body [lindex [string trim $text] 2]
    if {[llength [string trim $text]] != 3} {
      fail "unexpected clock tree condition in $constraints: $text"
    }
    foreach body_line [split [string trim $body] \n] {
      lappend written [string trim $body_line]
    }
    continue
  }
  set pattern {^(\s*)(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+-(max|min)\s+(\S+)\s+(\S.*)$}
  if {[regexp $pattern $text -> indent command_name variable side value objects]} {
    if {$variable ne $outside || ![string is double -strict $value]} {
      fail "unparsed port delay in $constraints: $text"
    }
    set sign [expr {$command_name eq "set_input_delay" ? 1 : -1}]
    set delay [format %.4f [expr {$value + $sign * $arrival($side)}]]
    lappend written "$indent$command_name -clock $clock_name -$side $delay $objects"
    incr resolved
    continue
  }
  if {[regexp {at_mean_arrival|mean_clock_arrival|clock_arrival|clock_tree_built|sdc\.tcl} $text]
      || ($outside ne "" && [string match "*\$$outside*" $text])} {
    fail "unparsed line in $constraints: $text"
  }
  lappend written $text
}
if {[string trim $command] ne ""} {
  fail "incomplete command at the end of $constraints"
}
if {!$resolved} {
  fail "no port delay against the mean clock arrival in $constraints"
}

# one blank line between groups
set lines {}
foreach line $written {
  if {$line eq "" && ([llength $lines] == 0 || [lindex $lines end] eq "")} {
    continue
  }
  lappend lines $line
}

set file [open $view w]
puts $file "# generated by flow/view_sdc.tcl from $constraints, $database and $parasitics"
puts $file "# port delays count from the $clock_name edge and hold the $corner clock arrival at the register nearest the mean,"
puts $file [format "# %s, added at inputs and subtracted at outputs: %.4f ps late (-max), %.4f ps early (-min)" \
  $pin_name $arrival(max) $arrival(min)]
puts $file "# arrivals timed with the sequential cells' liberty in $::env(VIEW_LIB_DIR)"
puts $file [join $lines \n]
close $file
puts "VIEW_SDC $mode $corner wrote $view with $resolved port delays resolved"
