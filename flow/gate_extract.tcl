source $::env(FLOW_HOME_DIR)/backend.tcl
set_thread_count $::env(NUM_THREADS)

# extraction of one database for the metal-only change's gate, as the
# views extract: asap7 has one set of rules, which serve both corners
read_db $::env(GATE_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(GATE_SPEF)
