source $::env(FLOW_HOME_DIR)/backend.tcl
set_thread_count $::env(NUM_THREADS)

read_db $::env(BACKEND_DIR)/eco.odb

# fill every row, in both vt flavours as the cells beside them
set fillers {}
foreach vt $::env(FLOW_VT) {
  set tag [string map {VT {}} $vt]
  lappend fillers FILLERxp5_ASAP7_75t_$tag FILLER_ASAP7_75t_$tag
}
filler_placement $fillers
if {[catch {check_placement -verbose} result]} {
  fail "check_placement: $result"
}
connect_supplies
check_supplies final

# database and def come before any extraction, which drops the router's
# patches
set final $::env(BACKEND_DIR)/final
file mkdir $final
write_db $final/ubr.odb
write_def $final/ubr.def
report_design_area
