source $::env(FLOW_HOME_DIR)/backend.tcl
set_thread_count $::env(NUM_THREADS)

# the tree with the scan chains stitched along its leaves
read_db $::env(STITCH_DB)
read_both_corners
set_flow_dont_use
read_func_sdc_after_tree
set_backend_rc
estimate_parasitics -placement
report_stage_timing tree

# slew and capacitance, then setup, then hold at both corners
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100 \
  -max_iterations $::env(REPAIR_SETUP_ITERATIONS) -verbose
report_stage_timing setup_repair

# hold in both modes: scan_en held high puts the shift paths (flop to
# flop through SI) under repair too, and scan_en itself stays constant as
# in sign-off, so that its own fan-out takes no hold buffers
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -verbose
set_case_analysis 1 [get_ports scan_en]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -verbose
report_stage_timing hold_repair_shift
set_case_analysis 0 [get_ports scan_en]

legalize
optimize_mirroring
if {[catch {check_placement -verbose} result]} {
  fail "check_placement: $result"
}
connect_supplies
check_supplies cts

estimate_parasitics -placement
report_stage_timing cts
report_stage_paths cts
write_db $::env(BACKEND_DIR)/cts.odb
