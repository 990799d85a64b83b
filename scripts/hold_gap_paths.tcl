# FF hold paths on the extraction (RC_SPEF: every path under the 10 ps
# margin) or on the global route estimate (RC_PAIRS: the same startpoint
# and endpoint pairs): startpoint, endpoint, arrival at the first point, data
# arrival, required time and slack, in RC_OUT; the clock arrival at FF of
# every register clock pin in RC_OUT.clk
source $::env(FLOW_HOME_DIR)/backend.tcl
set_thread_count $::env(NUM_THREADS)
read_db $::env(RC_DB)
read_both_corners
set_flow_dont_use
read_func_sdc_after_tree
if {[info exists ::env(RC_SPEF)]} {
  foreach corner {slow fast} { read_spef -corner $corner $::env(RC_SPEF) }
} else {
  set_backend_rc
  estimate_parasitics -global_routing
}
set out [open $::env(RC_OUT) w]
proc dump {path} {
  set pts [get_property $path points]
  set first [lindex $pts 0]
  set sp [get_full_name [get_property $first pin]]
  set ep [get_full_name [get_property $path endpoint]]
  set arr [get_property [lindex $pts end] arrival]
  set slack [get_property $path slack]
  puts $::out [format "%s %s %.3f %.3f %.3f %.3f" $sp $ep [get_property $first arrival] \
    $arr [expr {$arr - $slack}] $slack]
}
if {[info exists ::env(RC_PAIRS)]} {
  set want {}
  set f [open $::env(RC_PAIRS)]
  while {[gets $f line] >= 0} { foreach n $line { dict set want $n 1 } }
  close $f
  set obj {}
  foreach pin [get_pins -hierarchical *] {
    set n [get_full_name $pin]
    if {[dict exists $want $n]} { dict set obj $n $pin }
  }
  foreach port [get_ports *] {
    set n [get_full_name $port]
    if {[dict exists $want $n]} { dict set obj $n $port }
  }
  set f [open $::env(RC_PAIRS)]
  while {[gets $f line] >= 0} {
    lassign $line sp ep
    set paths [find_timing_paths -from [dict get $obj $sp] -to [dict get $obj $ep] -path_delay min -scenes fast]
    if {[llength $paths] != 1} { fail "no single path from $sp to $ep" }
    dump [lindex $paths 0]
  }
  close $f
} else {
  foreach path [find_timing_paths -path_delay min -scenes fast -slack_max $::env(HOLD_MARGIN_PS) \
      -group_path_count 1000000 -endpoint_path_count 1] {
    dump $path
  }
}
close $out
# clock arrival at every register and macro clock pin at FF
set cf [open $::env(RC_OUT).clk w]
foreach pin [get_pins -hierarchical */CLK] {
  set v [lindex [$pin vertices] 0]
  set arrival [::clock_arrival::at_vertex $v rise]
  if {![dict exists $arrival clk fast]} continue
  puts $cf [format "%s %.3f" [get_full_name $pin] [expr {[dict get $arrival clk fast]*1e12}]]
}
foreach pin [get_pins -hierarchical */clk] {
  set v [lindex [$pin vertices] 0]
  set arrival [::clock_arrival::at_vertex $v rise]
  if {![dict exists $arrival clk fast]} continue
  puts $cf [format "%s %.3f" [get_full_name $pin] [expr {[dict get $arrival clk fast]*1e12}]]
}
close $cf
