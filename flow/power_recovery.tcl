source $::env(FLOW_HOME_DIR)/backend.tcl
set_thread_count $::env(NUM_THREADS)

read_db $::env(BACKEND_DIR)/cts.odb
read_both_corners
set_flow_dont_use
read_func_sdc_after_tree
set_backend_rc
estimate_parasitics -placement
report_stage_timing before_recovery

# smaller cells and lvt for slvt on paths with setup slack to spare; the
# setup margin keeps back what global route's estimates take
repair_timing -recover_power $::env(POWER_RECOVERY_PCT) \
  -setup_margin $::env(POWER_RECOVERY_MARGIN_PS) -verbose
report_stage_timing recovery

# a smaller driver can leave a slew just over the library's limit
repair_design

# hold at both corners and in both modes, as after the tree
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -verbose
set_case_analysis 1 [get_ports scan_en]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -verbose
set_case_analysis 0 [get_ports scan_en]

legalize
if {[catch {check_placement -verbose} result]} {
  fail "check_placement: $result"
}
connect_supplies
check_supplies recovered

estimate_parasitics -placement
report_stage_timing recovered
report_stage_paths recovered
write_db $::env(BACKEND_DIR)/recovered.odb
