source $::env(FLOW_HOME_DIR)/backend.tcl
set_thread_count $::env(NUM_THREADS)

# Release 1.4's functional change, routing session: the edited database's
# unrouted nets are routed in detail in a fresh session. Should the router
# stop on a pin without an access point (DRT-1231), the pins go to
# ECO_RETRY and the session ends with status 3; make then starts a new
# session from the edited database, in which the nets on the named pins'
# instances lose their wires as well. No retry is made in place.
read_db $::env(ECO_EDIT)
if {![grt::have_routes]} {
  fail "the edited database holds no global route"
}
set_layer_limits
set block [ord::get_db_block]
set session $::env(ECO_SESSION)

set retry_pins {}
if {[file exists $::env(ECO_RETRY)]} {
  set file [open $::env(ECO_RETRY)]
  set retry_pins [lsort -unique [split [string trim [read $file]] \n]]
  close $file
}
if {[llength $retry_pins]} {
  global_route -start_incremental
  set unwired 0
  set list [open $::env(ECO_NETS) a]
  foreach pin $retry_pins {
    set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    if {$inst eq "NULL"} {
      fail "DRT-1231 named $pin, whose instance is not in the database"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr unwired
        puts $list "[$net getName]\tkept net on $pin, which DRT-1231 named in session [expr {$session - 1}]"
        puts "ECO_FUNCTION wires of [$net getName] removed after DRT-1231 on $pin"
      }
    }
  }
  close $list
  global_route -end_incremental -allow_congestion
  puts "ECO_FUNCTION session $session: $unwired more wires removed for [llength $retry_pins] pins"
}

set drc_report $::env(ECO_DIR)/route_drc.rpt
utl::teeStringBegin
set failed [catch {detailed_route -output_drc $drc_report -verbose 1} message]
set text [utl::teeStringEnd]
if {$failed} {
  set pins [lsort -unique [lmap {line pin} \
    [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {set pin}]]
  if {![llength $pins]} {
    fail "detailed_route: $message"
  }
  set file [open $::env(ECO_RETRY) a]
  puts $file [join $pins \n]
  close $file
  puts "ECO_FUNCTION session $session: DRT-1231 on [join $pins {, }]"
  exit 3
}
set markers [drc_markers $drc_report]
puts "STAGE eco_function drc_markers $markers"
if {$markers} {
  write_db $::env(ECO_DIR)/route_markers.odb
  fail "$markers router markers remain; the database is kept as route_markers.odb"
}
file mkdir $::env(ECO_FINAL)
write_db $::env(ECO_FINAL)/ubr.odb
write_def $::env(ECO_FINAL)/ubr.def
