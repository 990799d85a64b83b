source $::env(FLOW_HOME_DIR)/common.tcl

# liberty of one corner: SS, TT or FF; the macros have only a typical view
proc corner_libs {corner} {
  set libs {}
  foreach vt $::env(FLOW_VT) {
    foreach group {AO INVBUF OA SIMPLE} {
      lappend libs {*}[glob $::platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]
    }
    lappend libs {*}[glob $::platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib]
  }
  lappend libs {*}[glob $::platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_*.lib.gz]
  lappend libs $::platform/lib/NLDM/fakeram_256x64.lib $::platform/lib/NLDM/fakeram7_2048x39.lib
  return $libs
}

# the corner's liberty with the sequential files taken from VIEW_LIB_DIR,
# where make writes copies whose clock gate arcs hold in shift mode
proc view_libs {corner} {
  set libs {}
  foreach lib [corner_libs $corner] {
    if {[string match asap7sc7p5t_SEQ_* [file tail $lib]]} {
      set lib $::env(VIEW_LIB_DIR)/[file tail $lib]
      if {![file exists $lib]} {
        fail "no liberty $lib"
      }
    }
    lappend libs $lib
  }
  return $libs
}

# repair and stage reports see the slow and the fast corner together
proc read_both_corners {} {
  suppress_message STA 1212
  define_corners slow fast
  foreach {corner tag} {slow SS fast FF} {
    foreach lib [corner_libs $tag] {
      read_liberty -corner $corner $lib
    }
  }
}

proc read_one_corner {tag} {
  suppress_message STA 1212
  foreach lib [corner_libs $tag] {
    read_liberty $lib
  }
}

# the platform's rc, with clock wires as m5 rather than the platform's
# 51 ohm/um average
proc set_backend_rc {} {
  source $::platform/setRC.tcl
  set_wire_rc -clock -layer M5
  set_layer_limits
}

proc read_func_sdc_after_tree {} {
  set ::clock_tree_built 1
  read_sdc_strict $::env(FUNC_SDC)
}

# cells apart from taps, fill and macros, and the slvt share
proc cell_figures {} {
  set cells 0
  set slvt 0
  set area 0.0
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
      continue
    }
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[string match *_ASAP7_75t_SL $name]} {
      incr slvt
    }
  }
  return [list $cells $slvt $area]
}

# one line per corner, in ps, for the run records
proc report_stage_timing {stage} {
  foreach corner [sta::scenes] {
    set setup [sta::worst_slack -corner $corner -max]
    set setup_tns [sta::total_negative_slack -corner $corner -max]
    set hold [sta::worst_slack -corner $corner -min]
    set hold_tns [sta::total_negative_slack -corner $corner -min]
    puts [format "STAGE %s %s setup_wns %.1f setup_tns %.1f hold_wns %.1f hold_tns %.1f" \
      $stage $corner [expr {min(0.0, $setup)}] $setup_tns [expr {min(0.0, $hold)}] $hold_tns]
    puts [format "STAGE %s %s worst_setup %.1f worst_hold %.1f" $stage $corner $setup $hold]
  }
  lassign [cell_figures] cells slvt area
  set core [[ord::get_db_block] getCoreArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  puts [format "STAGE %s cells %d slvt_pct %.1f cell_area_um2 %.0f" $stage $cells [expr {100.0 * $slvt / $cells}] $area]
  report_design_area
}

proc report_stage_paths {stage} {
  report_checks -path_delay max -group_path_count 10 -format end -digits 1
  report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1
  report_checks -path_delay min -group_path_count 10 -format end -digits 1
  report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 20
}

# new cells' supply pins; the rules are not kept in the database
proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
}

# markers in the router's report, one "violation type" entry each; a
# missing report counts as a failure, since the router always writes one
proc drc_markers {report} {
  if {![file exists $report]} {
    fail "no router report $report"
  }
  set markers 0
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr markers
    }
  }
  close $file
  return $markers
}
