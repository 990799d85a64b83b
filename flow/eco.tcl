source $::env(FLOW_HOME_DIR)/backend.tcl
set_thread_count $::env(NUM_THREADS)

# Timing repair on the routed database, with the parasitics extracted from
# its wires (one extraction serves both corners: the kit has one set of
# rules). Only the nets whose pins change, or whose cells move or change,
# lose their wires and are routed again; the rest keep theirs.
read_db $::env(BACKEND_DIR)/droute.odb
read_both_corners
set_flow_dont_use
read_func_sdc_after_tree
set_backend_rc
set_layer_limits
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}
report_stage_timing eco_before
set block [ord::get_db_block]

# what each instance and net looks like before the repair
proc inst_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
set before_insts {}
foreach inst [$block getInsts] {
  dict set before_insts [$inst getName] [inst_state $inst]
}
set before_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before_nets [$net getName] [net_pins $net]
  }
}

# the worst slacks at either corner decide whether anything is done
set setup [expr {min([sta::worst_slack -corner slow -max], [sta::worst_slack -corner fast -max])}]
set hold [expr {min([sta::worst_slack -corner slow -min], [sta::worst_slack -corner fast -min])}]
set_case_analysis 1 [get_ports scan_en]
set shift_hold [expr {min([sta::worst_slack -corner slow -min], [sta::worst_slack -corner fast -min])}]
set_case_analysis 0 [get_ports scan_en]
puts [format "ECO before: setup %.1f ps, hold %.1f ps (func), %.1f ps (shift)" $setup $hold $shift_hold]

if {$setup < 0 || $hold < 0 || $shift_hold < 0} {
  global_route -start_incremental
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_PS) -repair_tns 100 \
    -max_iterations $::env(REPAIR_SETUP_ITERATIONS) -verbose
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS) -verbose
  set_case_analysis 1 [get_ports scan_en]
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS) -verbose
  set_case_analysis 0 [get_ports scan_en]
  legalize
  if {[catch {check_placement -verbose} result]} {
    fail "check_placement: $result"
  }
  connect_supplies

  # nets to route again
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before_insts $name] && [dict get $before_insts $name] eq [inst_state $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] 1
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]} {
      dict set touched $name 1
    }
  }
  set unwired 0
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr unwired
    }
  }
  puts "ECO: [dict size $touched] nets touched, $unwired wires removed"
  global_route -end_incremental -allow_congestion

  set drc_report $::env(BACKEND_DIR)/eco_drc.rpt
  detailed_route -output_drc $drc_report -verbose 1
  # markers are judged by the sign-off command's routing check, as after
  # detailed routing
  puts "STAGE eco drc_markers [drc_markers $drc_report]"
} else {
  puts "ECO: nothing to repair"
}

# timing of the repaired database on placement-estimated parasitics for
# the new nets is only indicative: sign-off extracts afresh
report_stage_timing eco
write_db $::env(BACKEND_DIR)/eco.odb
