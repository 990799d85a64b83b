source $::env(FLOW_HOME_DIR)/backend.tcl
set_thread_count $::env(NUM_THREADS)

# the handshake port paths of release 1.4 in func mode at one corner, on
# the hand-off database's extraction: the worst path through each new gate
# from the handshake's driver (pin A) and from rst_early (pin B), setup at
# SS and hold at FF
set corner $::env(PORT_CORNER)
read_db $::env(PORT_DB)
suppress_message STA 1212
foreach lib [view_libs $corner] {
  read_liberty $lib
}
read_spef $::env(PORT_SPEF)
set ::clock_tree_built 1
read_sdc_strict $::env(FUNC_SDC)

set delay [dict get {SS max FF min} $corner]
set check [dict get {SS setup FF hold} $corner]
foreach port {w_ready e_sym_valid e_rpt_valid} {
  foreach {pin source} {A driver B rst_early} {
    set paths [find_timing_paths -through [get_pins eco_${port}_gate/$pin] -path_delay $delay -group_path_count 1]
    if {![llength $paths]} {
      fail "no timed path through eco_${port}_gate/$pin"
    }
    set path [lindex $paths 0]
    puts [format "ECO_PORT_PATH %s from_%s %s %s slack_ps %.2f startpoint %s endpoint %s" $port $source $corner $check \
      [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
