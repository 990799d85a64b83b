source $::env(FLOW_HOME_DIR)/backend.tcl
set_thread_count $::env(NUM_THREADS)

# the hand-off database on the signed-off constraints and its extracted
# parasitics, one corner a session
set corner $::env(TIMING_CORNER)
read_db $::env(HANDOFF_DB)
read_one_corner $corner
read_func_sdc_after_tree
read_spef $::env(VIEWS_DIR)/ubr_$corner.spef
report_stage_timing handoff_$corner
report_stage_paths handoff_$corner
report_clock_skew -digits 1
