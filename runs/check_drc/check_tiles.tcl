# drt::check_drc over the die in NX x NY tiles (memory stays near 8 GB at 3 threads, against 18 GB and rising
# for one call over the die); route guides dropped, which the check does not read. STEP (dbu) lays the gcell grid
# anew, which moves the check's work tiles. Environment: ODB, TAG, NX, NY, OUT, optional STEP and ONLY ("i,j ...").
# openroad -exit -threads 3 runs/check_drc/check_tiles.tcl
set odb $::env(ODB)
set tag $::env(TAG)
set nx $::env(NX)
set ny $::env(NY)
set only [expr {[info exists ::env(ONLY)] ? $::env(ONLY) : ""}]
read_db $odb
set_thread_count 3
set block [ord::get_db_block]
set nguides 0
foreach net [$block getNets] {
  foreach guide [$net getGuides] { odb::dbGuide_destroy $guide; incr nguides }
}
puts "guides removed: $nguides"
if {[info exists ::env(STEP)]} {
  set step $::env(STEP)
  set d [$block getDieArea]
  set grid [$block getGCellGrid]
  $grid resetGrid
  $grid addGridPatternX [$d xMin] [expr {[$d dx] / $step}] $step
  $grid addGridPatternY [$d yMin] [expr {[$d dy] / $step}] $step
}
set die [$block getDieArea]
set w [$die dx]; set h [$die dy]
set total 0
for {set i 0} {$i < $nx} {incr i} {
  for {set j 0} {$j < $ny} {incr j} {
    if {$only ne "" && "$i,$j" ni $only} continue
    set x0 [expr {[$die xMin] + $i * $w / $nx}]
    set x1 [expr {[$die xMin] + ($i + 1) * $w / $nx}]
    set y0 [expr {[$die yMin] + $j * $h / $ny}]
    set y1 [expr {[$die yMin] + ($j + 1) * $h / $ny}]
    set rpt $::env(OUT)/${tag}_t${i}_${j}.rpt
    set t [clock seconds]
    drt::check_drc -box [list $x0 $y0 $x1 $y1] -output_file $rpt -marker_name ${tag}_t${i}_${j}
    set n [[$block findMarkerCategory ${tag}_t${i}_${j}] getMarkerCount]
    incr total $n
    puts "TILE $i $j box $x0 $y0 $x1 $y1 markers $n seconds [expr {[clock seconds] - $t}]"
  }
}
puts "TOTAL $total"
exit
