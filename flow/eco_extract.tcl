source $::env(FLOW_HOME_DIR)/backend.tcl
set_thread_count $::env(NUM_THREADS)

# parasitics of the routed database for the ECO, in a session of their
# own: extraction drops the router's patches from the database it runs on
read_db $::env(ECO_INPUT)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(ECO_SPEF)
