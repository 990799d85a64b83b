source $::env(FLOW_HOME_DIR)/backend.tcl
set_thread_count $::env(NUM_THREADS)

read_db $::env(BACKEND_DIR)/recovered.odb
read_both_corners
set_flow_dont_use
read_func_sdc_after_tree
set_backend_rc
set_global_routing_layer_adjustment M2-M7 $::env(GROUTE_ADJUSTMENT)

# routing
set congestion_report $::env(BACKEND_DIR)/groute_congestion.rpt
pin_access
global_route -congestion_report_file $congestion_report -congestion_iterations 30 \
  -allow_congestion -verbose
estimate_parasitics -global_routing
report_stage_timing groute_initial

# repair on routed parasitics, the changed nets routed again
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100 \
  -max_iterations $::env(REPAIR_SETUP_ITERATIONS) -verbose
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -verbose
set_case_analysis 1 [get_ports scan_en]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -verbose
set_case_analysis 0 [get_ports scan_en]
legalize
global_route -end_incremental -congestion_report_file $congestion_report -allow_congestion
if {[catch {check_placement -verbose} result]} {
  fail "check_placement: $result"
}
connect_supplies

# a fresh route of the repaired netlist, whose congestion report is the
# stage's figure
global_route -congestion_report_file $congestion_report -congestion_iterations 30 \
  -allow_congestion -verbose

# asap7's technology lef has no antenna rules, so this finds nothing
# unless the kit changes
check_antennas -report_file $::env(BACKEND_DIR)/groute_antenna.rpt

estimate_parasitics -global_routing
report_stage_timing groute
report_stage_paths groute

# congestion map and placement, drawn offscreen
proc pictures {} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  save_image -width 1400 $::env(BACKEND_DIR)/groute_congestion.png
  gui::set_display_controls "Heat Maps/Routing Congestion" visible false
  gui::set_display_controls "Layers/*" visible true
  save_image -width 1400 $::env(BACKEND_DIR)/groute_placement.png
}
gui::show pictures false

# make judges overflow and slack from this log before detailed routing
write_db $::env(BACKEND_DIR)/groute.odb
