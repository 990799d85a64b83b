set platform $::env(PLATFORM_DIR)
set out $::env(OUT_DIR)

# libraries
set lef_files [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt $::env(FLOW_VT) {
  lappend lef_files $platform/lef/asap7sc7p5t_28_[string map {VT {}} $vt]_1x_220121a.lef
}
lappend lef_files $platform/lef/fakeram_256x64.lef $platform/lef/fakeram7_2048x39.lef

proc slow_libs {} {
  set libs {}
  foreach vt $::env(FLOW_VT) {
    foreach group {AO INVBUF OA SIMPLE} {
      lappend libs {*}[glob $::platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
    lappend libs {*}[glob $::platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
  }
  # the port driver of the constraints is an rvt buffer
  lappend libs {*}[glob $::platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_*.lib.gz]
  lappend libs $::platform/lib/NLDM/fakeram_256x64.lib $::platform/lib/NLDM/fakeram7_2048x39.lib
  return $libs
}

# the kit's liberty has timing groups from outputs, which sta reports and ignores
proc read_slow_libs {} {
  suppress_message STA 1212
  foreach lib [slow_libs] {
    read_liberty $lib
  }
}

proc set_flow_dont_use {} {
  set_dont_use [concat $::env(DONT_USE_CELLS) DFFHQx4_ASAP7_75t_* *_ASAP7_75t_R]
}

proc fail {message} {
  puts "FLOW-ERROR: $message"
  exit 1
}

# an sdc that names something absent must stop the flow, not warn
proc read_sdc_strict {file} {
  foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    if {[info commands ::loose_$command] eq ""} {
      rename ::$command ::loose_$command
      proc ::$command {args} [string map [list COMMAND $command] {
        set found [::loose_COMMAND {*}$args]
        if {![llength $found] && "-quiet" ni $args} {
          fail "COMMAND $args matches nothing"
        }
        return $found
      }]
    }
  }
  source $file
}

proc check_constraints {{checks {}}} {
  if {![check_setup -verbose {*}$checks]} {
    fail "check_setup found unconstrained or unclocked timing"
  }
}

proc set_layer_limits {} {
  set_routing_layers -signal M2-M7 -clock M4-M7
}

proc write_stage {name} {
  write_db $::out/$name.odb
}

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# pin sides follow the macros: west pins in the staging gap, east pins
# below the table group, clock and scan enable mid-south
proc constrain_pins {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set staging [macros_of fakeram_256x64]
  set table [macros_of fakeram7_2048x39]

  set lower {}
  set upper {}
  set middle [expr {([$core yMin] + [$core yMax]) / 2}]
  foreach inst $staging {
    set box [$inst getBBox]
    if {[$box yMax] <= $middle} {
      lappend lower [$box yMax]
    } else {
      lappend upper [$box yMin]
    }
  }
  set gap_bottom [expr {[tcl::mathfunc::max {*}$lower] / double($dbu) + 1.0}]
  set gap_top [expr {[tcl::mathfunc::min {*}$upper] / double($dbu) - 1.0}]

  set table_bottom [tcl::mathfunc::min {*}[lmap inst $table {[$inst getBBox] yMin}]]
  set east_top [expr {$table_bottom / double($dbu) - 4.0}]
  set east_bottom [expr {[$core yMin] / double($dbu) + 4.0}]

  set south_middle [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]

  set_io_pin_constraint -pin_names [ports_matching {w_* rst_n scan_in*}] \
    -region left:$gap_bottom-$gap_top
  set_io_pin_constraint -pin_names [ports_matching {e_* scan_out*}] \
    -region right:$east_bottom-$east_top
  set_io_pin_constraint -pin_names {clk scan_en} \
    -region bottom:[expr {$south_middle - 5}]-[expr {$south_middle + 5}]
  return [list $gap_bottom $gap_top $east_bottom $east_top]
}

# every supply pin on its net, and each net one grid that reaches its pins;
# before legal placement only fixed cells can be judged on the rails
proc check_supplies {tag args} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ne [dict get {POWER VDD GROUND VSS} $type]} {
        puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
        incr open
      }
    }
  }
  if {$open} {
    fail "$open supply pins are off VDD and VSS"
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$args -error_file $::out/${tag}_$net.rpt} result] || !$result} {
      fail "power grid check failed on $net: $result"
    }
  }
}

# The table channels carry soft blockages, which the legalizer ignores, so a
# cell that it shifts can land in a channel. Only buffers and inverters may
# stand there. legalize runs the legalizer, then moves any other cell in a
# channel to the channel's mouth and legalizes again with hard copies of
# the blockages, the buffers and inverters already in the channels held
# where they are; it fails if a cell is left in a channel.
proc channel_boxes {} {
  set boxes {}
  foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

proc cells_in_channels {boxes} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}
        || [string match TAPCELL* [$master getName]]} {
      continue
    }
    set box [$inst getBBox]
    foreach channel $boxes {
      lassign $channel x1 y1 x2 y2
      if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
        lappend found [list $inst $channel]
        break
      }
    }
  }
  return $found
}

proc is_buffer_or_inverter {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match BUF* $name] || [string match INV* $name]}]
}

proc legalize {args} {
  detailed_placement {*}$args
  set block [ord::get_db_block]
  set boxes [channel_boxes]
  set moved 0
  set held {}
  foreach pair [cells_in_channels $boxes] {
    lassign $pair inst channel
    if {[is_buffer_or_inverter $inst]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend held $inst
      }
      continue
    }
    lassign $channel x1 y1 x2 y2
    set height [[$inst getMaster] getHeight]
    set halo [expr {round($::env(MACRO_HALO) * [$block getDbUnitsPerMicron])}]
    $inst setLocation [[$inst getBBox] xMin] [expr {$y1 - $halo - 2 * $height}]
    puts "legalize: [$inst getName] ([[$inst getMaster] getName]) moved out of a table channel"
    incr moved
  }
  if {!$moved} {
    return
  }
  foreach inst $held {
    $inst setPlacementStatus FIRM
  }
  set hard {}
  foreach channel $boxes {
    lappend hard [odb::dbBlockage_create $block {*}$channel]
  }
  detailed_placement {*}$args
  foreach blockage $hard {
    odb::dbBlockage_destroy $blockage
  }
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  foreach pair [cells_in_channels $boxes] {
    lassign $pair inst
    if {![is_buffer_or_inverter $inst]} {
      fail "[$inst getName] ([[$inst getMaster] getName]) is still in a table channel after legalizing"
    }
  }
}
