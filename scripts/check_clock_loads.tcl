# make check-clock-loads: every cell of the clock network, from the clk
# port through repeaters and clock gates, drives at least one load. A cell
# with no net on its output at all is a dummy load that the tree builder
# placed to balance a branch: it is a load of the network, listed by name
# and not judged as a driver. Every other cell of the database whose
# outputs drive nothing is listed too.
source $::env(FLOW_HOME_DIR)/common.tcl
source $::env(FLOW_HOME_DIR)/clock_loads.tcl

read_db $::env(CLOCK_LOADS_DB)
set network [clock_network]
set counts [dict create repeater 0 gate 0]
set unloaded {}
foreach {name entry} $network {
  lassign $entry kind role input outputs
  dict incr counts $kind
  set master [[[[ord::get_db_block] findInst $name] getMaster] getName]
  switch $role {
    unloaded {
      puts "CLOCK_LOADS unloaded $name $master input $input output [join $outputs ,]"
      lappend unloaded $name
    }
    dummy_load {
      puts "CLOCK_LOADS dummy_load $name $master on $input, output open"
    }
  }
}
puts [format "CLOCK_LOADS network: %d repeaters, %d clock gates, %d register and %d macro clock pins" \
  [dict get $counts repeater] [dict get $counts gate] \
  [dict get $::clock_sinks register] [dict get $::clock_sinks macro]]
if {[dict get $counts repeater] == 0 || [dict get $::clock_sinks register] == 0} {
  puts "check-clock-loads: FAIL, no clock tree in $::env(CLOCK_LOADS_DB)"
  exit 1
}
set others 0
foreach {name entry} [cells_driving_nothing] {
  if {[dict exists $network $name]} {
    continue
  }
  lassign $entry master nets
  puts "CLOCK_LOADS other $name $master output [expr {[llength $nets] ? [join $nets ,] : {open}}]"
  incr others
}
puts "CLOCK_LOADS $others cells outside the clock network drive nothing"
if {[llength $unloaded]} {
  puts "check-clock-loads: FAIL, [llength $unloaded] clock network cells drive no load: [join $unloaded {, }]"
  exit 1
}
puts "check-clock-loads: PASS"
