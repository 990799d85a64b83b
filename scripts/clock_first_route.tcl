# The clock nets of a global-routed database routed in detail alone, as a
# flow that routes the clock first would route them, and extracted. Every
# other signal net is destroyed in this session (the database on disk is
# not written back), so the router sees only the clock nets, the cells'
# pins and obstructions and the power grid.
#
# RC_DB     global-routed database (groute.odb)
# RC_DIR    output folder: clock_nets.txt, clock_first.spef
source $::env(FLOW_HOME_DIR)/backend.tcl
set_thread_count $::env(NUM_THREADS)
read_db $::env(RC_DB)
set block [ord::get_db_block]

# the clock network: nets reached from the clk port through buffers,
# inverters and clock gates
set clock_nets {}
set queue [list [[$block findBTerm clk] getNet]]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[dict exists $clock_nets [$net getName]]} continue
  dict set clock_nets [$net getName] 1
  foreach it [$net getITerms] {
    if {[$it isOutputSignal]} continue
    set inst [$it getInst]
    if {![regexp {^(BUF|INV|ICG|HB)} [[$inst getMaster] getName]]} continue
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
    }
  }
}
if {[dict size $clock_nets] < 100} {
  fail "only [dict size $clock_nets] clock nets found from the clk port"
}
# nets with a load only: a net left without one has no parasitics
set f [open $::env(RC_DIR)/clock_nets.txt w]
set unloaded 0
foreach name [dict keys $clock_nets] {
  set loads 0
  foreach it [[$block findNet $name] getITerms] {
    if {![$it isOutputSignal]} { incr loads }
  }
  if {$loads} { puts $f $name } else { incr unloaded }
}
close $f

set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $clock_nets [$net getName]]} continue
  odb::dbNet_destroy $net
  incr destroyed
}
puts "CLOCK_FIRST clock_nets [dict size $clock_nets] without a load $unloaded destroyed $destroyed"

set_layer_limits
set t0 [clock seconds]
set drc_report $::env(RC_DIR)/clock_first_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
set markers [drc_markers $drc_report]
puts "CLOCK_FIRST route [expr {[clock seconds] - $t0}] s markers $markers"
if {$markers != 0} {
  fail "the clock nets routed alone left $markers markers"
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(RC_DIR)/clock_first.spef
