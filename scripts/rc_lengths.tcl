source $::env(FLOW_HOME_DIR)/backend.tcl
set_thread_count $::env(NUM_THREADS)

# What the estimators measure on each net, written as parasitics. One
# layer a pass carries 1 fF/um and one cut layer 1 kohm a via, everything
# else nothing, so a net's capacitance in the SPEF is its length on that
# layer in um and its resistance its count of those vias.
read_db $::env(RC_DB)
read_one_corner SS
set_flow_dont_use
read_func_sdc_after_tree
set_layer_limits
set out $::env(RC_DIR)

proc clear_rc {} {
  foreach level {1 2 3 4 5 6 7} {
    set_layer_rc -layer M$level -resistance 0 -capacitance 0
    set_layer_rc -via V$level -resistance 0
  }
}

# global route, from the guides kept in the database
foreach level {1 2 3 4 5 6 7} {
  clear_rc
  set_layer_rc -layer M$level -capacitance 1
  set_layer_rc -via V$level -resistance 1
  estimate_parasitics -global_routing -spef_file $out/unit_groute_$level.spef
}

# placement: steiner length of signal and clock nets, and the pins, each
# of which the estimator joins by the mean resistance of v2 to v6
foreach level {1 2 3 4 5 6 7} {
  set_layer_rc -via V$level -resistance 1
}
set_wire_rc -signal -resistance 0 -capacitance 1
set_wire_rc -clock -resistance 0 -capacitance 1
estimate_parasitics -placement -spef_file $out/unit_place.spef
