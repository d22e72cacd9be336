source $::env(LAYOUT_DIR)/clock_gates.tcl

# ROOT ENABLE FLIP-FLOPS
# The root gate's enable comes from its own flip-flop, the egress flag and
# the gate's copies of the request and reset synchronizers' last stages,
# through one gate. They stand in the row of the root gate, just east of it,
# so that the enable's wire stays short.
proc place_beside {name x y} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 955 "clock_gates: no instance $name"
  }
  # The egress flag leaves the egress region at the east edge.
  set group [$inst getGroup]
  if {$group ne "NULL"} { $group removeInst $inst }
  set want_x [expr {round($x * $dbu)}]
  set want_y [expr {round($y * $dbu)}]
  set width [[$inst getMaster] getWidth]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$want_y < [$box yMin] || $want_y >= [$box yMax]} continue
    set site [[$row getSite] getWidth]
    set row_x [expr {[$box xMin] + (($want_x - [$box xMin]) / $site) * $site}]
    set taken {}
    foreach other [$block getInsts] {
      if {[$other getPlacementStatus] in {NONE UNPLACED}} continue
      set bbox [$other getBBox]
      if {[$bbox yMax] <= [$box yMin] || [$bbox yMin] >= [$box yMax]} continue
      lappend taken [list [$bbox xMin] [$bbox xMax]]
    }
    for {set step 0} {$step < 400} {incr step} {
      set free 1
      foreach span $taken {
        lassign $span low high
        if {$row_x < $high && $row_x + $width > $low} { set free 0; break }
      }
      if {$free} break
      incr row_x $site
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $row_x [$box yMin]
    $inst setPlacementStatus FIRM
    utl::info FLW 956 "clock_gates: $name at ([expr {double($row_x) / $dbu}], [expr {double([$box yMin]) / $dbu}])"
    return
  }
  utl::error FLW 957 "clock_gates: no row for $name at ($x, $y)"
}

set root [$block findInst u_clkrst.u_gate_root.u_icg]
set root_x [expr {double([[$root getBBox] xMax]) / $dbu}]
set root_y [expr {double([[$root getBBox] yMin]) / $dbu + 0.1}]
foreach name {{u_clkrst.root_enable$_DFF_P_} {u_egress.egress_busy$_DFF_P_} {u_ring.u_req_sync_gate.q$_DFF_P_}
              {u_clkrst.u_rst_sync_gates.q$_DFF_P_}} {
  place_beside $name [expr {$root_x + 0.5}] $root_y
}
