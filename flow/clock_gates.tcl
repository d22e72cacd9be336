# CLOCK GATES
# The root gate stands beside the clock pin at the south edge. The input
# register's gate, which taps the clock ahead of the root gate, stands at the
# middle of the west edge beside the 384 data flops that it clocks. The unit
# gates are left to placement. This runs after the taps, which the gates must
# not overlap, and fixes both before global placement.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc place_gate {pattern x y} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set gate NULL
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [string match $pattern [$inst getName]]} {
      set gate $inst
      break
    }
  }
  if {$gate eq "NULL"} {
    utl::error FLW 951 "clock_gates: no clock gate matches $pattern"
  }
  set want_x [expr {round($x * $dbu)}]
  set want_y [expr {round($y * $dbu)}]
  set width [[$gate getMaster] getWidth]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$want_y < [$box yMin] || $want_y >= [$box yMax]} continue
    if {$want_x < [$box xMin] || $want_x + $width > [$box xMax]} continue
    set site [[$row getSite] getWidth]
    set row_x [expr {[$box xMin] + (($want_x - [$box xMin]) / $site) * $site}]
    set taken {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} continue
      set other [$inst getBBox]
      if {[$other yMax] <= [$box yMin] || [$other yMin] >= [$box yMax]} continue
      lappend taken [list [$other xMin] [$other xMax]]
    }
    for {set step 0} {$step < 200} {incr step} {
      set free 1
      foreach span $taken {
        lassign $span low high
        if {$row_x < $high && $row_x + $width > $low} { set free 0; break }
      }
      if {$free} break
      incr row_x $site
    }
    $gate setOrient [$row getOrient]
    $gate setLocation $row_x [$box yMin]
    $gate setPlacementStatus FIRM
    utl::info FLW 952 "clock_gates: [$gate getName] at ([expr {double($row_x) / $dbu}], [expr {double([$box yMin]) / $dbu}])"
    return
  }
  utl::error FLW 953 "clock_gates: no row for $pattern at ($x, $y)"
}

set clock_pin [lindex [[$block findBTerm core_clk] getBPins] 0]
set clock_x [expr {double([[$clock_pin getBBox] xMin]) / $dbu}]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
place_gate *u_gate_root* [expr {$clock_x - 1.0}] [expr {$core_y0 + 1.2}]
place_gate *u_gate_in* [expr {$core_x0 + 12.0}] [expr {($core_y0 + $core_y1) / 2}]
