source $::env(FLOW_HOME_DIR)/backend.tcl
set_thread_count $::env(NUM_THREADS)

# one corner a session: with several loaded, the fast view takes the slow
# clock to output
set corner $::env(VIEW_CORNER)
read_db $::env(HANDOFF_DB)
read_one_corner $corner
set ::clock_tree_built 1
read_sdc_strict $::env(VIEW_SDC)
read_spef $::env(VIEWS_DIR)/ubr_$corner.spef

# the model carries the tree's own latency, not a source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ubr_$corner -cell_name ubr $::env(VIEWS_DIR)/ubr_$corner.lib
