source $::env(FLOW_HOME_DIR)/backend.tcl
set_thread_count $::env(NUM_THREADS)

# ECO round, routing session: the repair session's edited database is
# routed in detail in a fresh session. Should the router stop on a pin
# without an access point (DRT-1231), the pins go to ECO_RETRY and the
# session ends with status 3; make then starts a new session from the
# edited database, in which the nets on the named pins' instances lose
# their wires as well. No retry is made in place, because a second route in
# the stopped session starts from the router's stale state.
read_db $::env(ECO_EDIT)
if {![grt::have_routes]} {
  fail "the edited database holds no global route"
}
set_layer_limits
set block [ord::get_db_block]
set tag $::env(ECO_TAG)
set session $::env(ECO_ROUTE_SESSION)

proc pin_inst {pin} {
  return [[ord::get_db_block] findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
}

# a scripted stop: the first session of the round named by ECO_FORCE_STOP
# takes a DRT-1231 on ECO_FORCE_STOP_PIN without routing, so that the next
# session's path runs
set force_round [expr {[info exists ::env(ECO_FORCE_STOP)] ? $::env(ECO_FORCE_STOP) : ""}]
if {$force_round ni {"" 1 2}} {
  fail "ECO_FORCE_STOP is $force_round, not a round (1 or 2)"
}
if {$force_round eq $::env(ECO_ROUND) && $session == 1} {
  set pin $::env(ECO_FORCE_STOP_PIN)
  set inst [pin_inst $pin]
  if {$inst eq "NULL" || [$inst findITerm [file tail $pin]] eq "NULL"} {
    fail "ECO_FORCE_STOP_PIN $pin is not in the database"
  }
  set file [open $::env(ECO_RETRY) a]
  puts $file $pin
  close $file
  puts "ECO $tag session $session: DRT-1231 on $pin (forced by ECO_FORCE_STOP=$force_round, no route)"
  exit 3
}

set retry_pins {}
if {[file exists $::env(ECO_RETRY)]} {
  set file [open $::env(ECO_RETRY)]
  set retry_pins [lsort -unique [split [string trim [read $file]] \n]]
  close $file
}
if {[llength $retry_pins]} {
  global_route -start_incremental
  set unwired 0
  foreach pin $retry_pins {
    set inst [pin_inst $pin]
    if {$inst eq "NULL"} {
      fail "DRT-1231 named $pin, whose instance is not in the database"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr unwired
        puts "ECO $tag wires of [$net getName] removed after DRT-1231 on $pin"
      }
    }
  }
  global_route -end_incremental -allow_congestion
  puts "ECO $tag session $session: $unwired more wires removed for [llength $retry_pins] pins"
}

set drc_report $::env(BACKEND_DIR)/${tag}_drc.rpt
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
  puts "ECO $tag session $session: DRT-1231 on [join $pins {, }]"
  exit 3
}

# a marker left fails the round; the database is kept for a look
set markers [drc_markers $drc_report]
puts "STAGE $tag drc_markers $markers"
if {$markers} {
  write_db $::env(BACKEND_DIR)/${tag}_markers.odb
  fail "$markers router markers remain; the database is kept as ${tag}_markers.odb"
}
write_db $::env(ECO_OUTPUT)
