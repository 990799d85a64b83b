source $::env(FLOW_HOME_DIR)/backend.tcl
set_thread_count $::env(NUM_THREADS)

read_db $::env(HANDOFF_DB)

# asap7 has one set of extraction rules, so the slow and the fast
# parasitics are the same extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set views $::env(VIEWS_DIR)
write_spef $views/ubr_SS.spef
file copy -force $views/ubr_SS.spef $views/ubr_FF.spef
