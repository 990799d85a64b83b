source $::env(FLOW_HOME_DIR)/common.tcl
set_thread_count $::env(NUM_THREADS)

read_db $::env(GLOBAL_PLACE_DB)
read_slow_libs
set_flow_dont_use
read_sdc_strict $::env(FUNC_SDC)
source $platform/setRC.tcl
set_layer_limits

# scan_en is freed for repair, so that its fan-out gets a buffer tree; the
# resizer never repairs a net that case analysis holds constant
unset_case_analysis [get_ports scan_en]

# electrical repair and legal placement; synthesis leaves one tie cell per
# level for the whole block, and the resizer never buffers a constant net
set vt_tag [string map {VT {}} [lindex $::env(FLOW_VT) 0]]
repair_tie_fanout -separation 0.5 [get_lib_pins TIELOx1_ASAP7_75t_$vt_tag/L]
repair_tie_fanout -separation 0.5 [get_lib_pins TIEHIx1_ASAP7_75t_$vt_tag/H]
estimate_parasitics -placement
repair_design
global_connect

# each port's own buffer stands at its pin. Global placement pulls it
# towards its loads (the e_ready buffer 125 um into the core in sign-off 7),
# which leaves the long wire to the driver outside the block and adds its
# delay to the port path; the clock port's net is the tree's
set clock_ports {}
foreach clk [all_clocks] {
  foreach source [get_property $clk sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set block [ord::get_db_block]
set core [$block getCoreArea]
set port_buffers 0
set port_distance 0.0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getName] in $clock_ports} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    continue
  }
  set inst [[lindex $iterms 0] getInst]
  set master [$inst getMaster]
  if {![string match BUF* [$master getName]]} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2 - [$master getWidth] / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2 - [$master getHeight] / 2}]
  set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
  lassign [$inst getLocation] x0 y0
  set port_distance [expr {max($port_distance, (abs($x - $x0) + abs($y - $y0)) / double([$block getDbUnitsPerMicron]))}]
  $inst setLocation $x $y
  incr port_buffers
}
puts [format "port buffers set at their pins: %d, the farthest %.1f um away" $port_buffers $port_distance]

# the legalizer ignores soft blockages, so hard copies keep logic out of the
# table channels while it runs; buffers of later repairs may still go there.
# a cell that the placer pulled up a channel towards the macro pins may
# have to move the channel's length to its mouth
set channel_blocks {}
set channel_length 0.0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend channel_blocks [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set channel_length [expr {max($channel_length, ([$box yMax] - [$box yMin]) / double([$block getDbUnitsPerMicron]))}]
  }
}
detailed_placement -max_displacement [list 27 [expr {int(ceil($channel_length)) + 10}]]
foreach blockage $channel_blocks {
  odb::dbBlockage_destroy $blockage
}
optimize_mirroring
if {[catch {check_placement -verbose} result]} {
  fail "check_placement: $result"
}
check_supplies place

# timing at the slow corner, ideal clock, functional mode
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 20 -format end -digits 1
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators

# cells and vt share, taps and macros aside
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
puts [format "placed cells %d, slvt %d (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]

write_stage place
write_def $out/place.def
