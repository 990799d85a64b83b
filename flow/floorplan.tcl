source $::env(FLOW_HOME_DIR)/common.tcl
set_thread_count $::env(NUM_THREADS)

read_db $::env(SCAN_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# fixed outline
# The outline was set at RTL freeze from the cells and macros at 54%
# utilization, so a later netlist is judged against it rather than resized.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_width $::env(CORE_WIDTH)
set core_height $::env(CORE_HEIGHT)
set margin $::env(CORE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]
puts [format "floorplan: core %.3f x %.3f um (%.1f um2), utilization %.2f%%, die %.3f x %.3f um (%.1f um2)" \
  $core_width $core_height [expr {$core_width * $core_height}] \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}] $die_width $die_height \
  [expr {$die_width * $die_height}]]

# the staging column with its gap must fit
set staging_master [[ord::get_db] findMaster fakeram_256x64]
set column_height [expr {4 * [$staging_master getHeight] / double($dbu) + $::env(STAGING_GAP) + 2 * $::env(STAGING_PAIR_GAP) + 0.2}]
if {$core_height < $column_height} {
  fail [format "the staging column needs %.3f um, the core is %.3f um tall" $column_height $core_height]
}

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# place_macro rounds to the nearest track, which can narrow the staging gap
# or push the table past the core edge, so the rounding is chosen here
proc place_on_tracks {inst x y orientation} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orientation
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  if {[$box xMin] != round($x * $dbu) || [$box yMin] != round($y * $dbu)} {
    fail "macro [$inst getName] did not land at $x $y"
  }
}

# staging column on the west edge, mirrored so the pins face east, two
# macros each side of the gap that holds the west pins
set staging [macros_of fakeram_256x64]
if {[llength $staging] != 4} {
  fail "expected 4 staging macros, found [llength $staging]"
}
set staging_height [expr {[[[lindex $staging 0] getMaster] getHeight] / double($dbu)}]
set gap $::env(STAGING_GAP)
set middle [expr {($core_bottom + $core_top) / 2}]
# macro pins sit on m4 tracks, so macro origins step by the m4 pitch
set pitch 0.048
set gap_bottom [expr {floor(($middle - $gap / 2.0) / $pitch) * $pitch}]
set gap_top [expr {ceil(($middle + $gap / 2.0) / $pitch) * $pitch}]
# the two macros of each pair stand a few M4 tracks apart: abutting, the
# read-data wires that reach the upper macro's lowest pins ran beside the
# lower macro's top edge and broke the M4 spacing rule there
set pair_gap [expr {ceil($::env(STAGING_PAIR_GAP) / $pitch) * $pitch}]
set rows [list \
  [expr {$gap_bottom - 2 * $staging_height - $pair_gap}] \
  [expr {$gap_bottom - $staging_height}] \
  $gap_top \
  [expr {$gap_top + $staging_height + $pair_gap}]]
foreach inst $staging y $rows {
  place_on_tracks $inst $core_left $y MY
}

# table group in the north-east corner: two pairs facing across a pin
# channel each, the pairs back to back
set table [macros_of fakeram7_2048x39]
if {[llength $table] != 4} {
  fail "expected 4 table macros, found [llength $table]"
}
set table_width [expr {[[[lindex $table 0] getMaster] getWidth] / double($dbu)}]
set table_height [expr {[[[lindex $table 0] getMaster] getHeight] / double($dbu)}]
set channel $::env(TABLE_CHANNEL)
set table_bottom [expr {floor(($core_top - $table_height) / $pitch) * $pitch}]
set group_left [expr {$core_right - 4 * $table_width - 2 * $channel}]
set columns [list \
  $group_left \
  [expr {$group_left + $table_width + $channel}] \
  [expr {$group_left + 2 * $table_width + $channel}] \
  [expr {$group_left + 3 * $table_width + 2 * $channel}]]
foreach inst $table x $columns orientation {MY R0 MY R0} {
  place_on_tracks $inst $x $table_bottom $orientation
}

# macro legality
set macros [concat $staging $table]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro [$inst getName] lies outside the core"
  }
  if {![$inst isFixed]} {
    fail "macro [$inst getName] is not fixed"
  }
  puts [format "macro %s %s at %.3f %.3f" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}

# halos, and soft blockages so only buffers enter the table channels
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
foreach inst $macros {
  odb::dbBox_create $inst $halo $halo $halo $halo
}
foreach left [list [lindex $columns 0] [lindex $columns 2]] {
  set x1 [expr {round(($left + $table_width) * $dbu)}]
  set x2 [expr {round(($left + $table_width + $channel) * $dbu)}]
  set blockage [odb::dbBlockage_create $block $x1 [expr {round($table_bottom * $dbu)}] $x2 [$core yMax]]
  $blockage setSoft
}

# taps, with rows cut round the macros
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_[string map {VT {}} [lindex $::env(FLOW_VT) 0]] \
  -endcap_master TAPCELL_ASAP7_75t_[string map {VT {}} [lindex $::env(FLOW_VT) 0]] \
  -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# pins
set_layer_limits
lassign [constrain_pins] gap_bottom gap_top east_bottom east_top
puts [format "pins: west %.2f to %.2f um, east %.2f to %.2f um" $gap_bottom $gap_top $east_bottom $east_top]
place_pins -hor_layers M4 -ver_layers M5

write_stage floorplan
