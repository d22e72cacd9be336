# MERGE LOOP IN SLVT
# SLVT is planned only in the merge network's feedback loop. Cells on late paths
# that start and end at u_merge registers move to their SLVT twins, worst paths
# first, while SLVT stays under 25% of the cells, which leaves room below the
# 28% limit for what repair adds later. The flow's own repair may not choose
# SLVT, so the share changes only here.
set block [ord::get_db_block]
set db [ord::get_db]
set slvt_budget 0.25

proc slvt_twin {master} {
  if {![regexp {^(.+)_ASAP7_75t_L$} [$master getName] -> base]} { return NULL }
  [ord::get_db] findMaster ${base}_ASAP7_75t_SL
}

proc cell_counts {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
  }
  list $cells $slvt
}

estimate_parasitics -placement
set merge_starts [get_pins -quiet {u_merge.*/CLK}]
set merge_ends [get_pins -quiet {u_merge.*/D}]
if {![llength $merge_starts] || ![llength $merge_ends]} {
  utl::warn FLW 931 "merge_vt: no u_merge registers, nothing to swap"
  return
}

lassign [cell_counts] cells slvt
for {set round 1} {$round <= 4} {incr round} {
  set paths [find_timing_paths -from $merge_starts -to $merge_ends -path_delay max \
    -group_path_count 2000 -endpoint_path_count 1 -slack_max 0 -sort_by_slack]
  if {![llength $paths]} break
  set swapped 0
  foreach path $paths {
    foreach point [get_property $path points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {![llength $cell]} continue
      set inst [$block findInst [get_full_name $cell]]
      if {$inst eq "NULL"} continue
      set twin [slvt_twin [$inst getMaster]]
      if {$twin eq "NULL"} continue
      if {$slvt + 1 > $slvt_budget * $cells} break
      $inst swapMaster $twin
      incr slvt
      incr swapped
    }
  }
  estimate_parasitics -placement
  utl::info FLW 932 "merge_vt: round $round, [llength $paths] late merge paths, $swapped cells to SLVT, SLVT share [format %.1f [expr {100.0 * $slvt / $cells}]]%"
  if {!$swapped} break
}
