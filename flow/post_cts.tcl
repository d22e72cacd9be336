set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# CONSTRAINTS AFTER THE TREE
# Port budgets now count from the registers' mean clock arrival.
set ::clock_tree_built 1
set ::flow_scan_free 1
source $::env(FLOW_SDC)

# MEMORY CLOCKS
# Each memory goes on the leaf net of its own gated clock whose buffer stands
# nearest its clock pin, reached from the original net through buffers alone.
proc leaf_nets {root} {
  set leaves {}
  set nets [list $root]
  set visited {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net in $visited} continue
    lappend visited $net
    set feeds_flops 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]]} {
        foreach out [[$iterm getInst] getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
        }
      } elseif {[string match SDF* [$master getName]]} {
        set feeds_flops 1
      }
    }
    if {$feeds_flops} { lappend leaves $net }
  }
  return $leaves
}

proc net_driver_xy {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [lrange [$iterm getAvgXY] 1 2] }
  }
  return {}
}

foreach entry $::memory_clocks {
  lassign $entry inst_name net_name
  set inst [$block findInst $inst_name]
  set pin [$inst findITerm clk]
  lassign [lrange [$pin getAvgXY] 1 2] pin_x pin_y
  set best NULL
  set best_distance 1e30
  foreach leaf [leaf_nets [$block findNet $net_name]] {
    set xy [net_driver_xy $leaf]
    if {![llength $xy]} continue
    lassign $xy x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    utl::error FLW 942 "post_cts: no leaf of $net_name for $inst_name"
  }
  $pin connect $best
  utl::info FLW 943 "post_cts: $inst_name on [$best getName], [format %.1f [expr {$best_distance / $dbu}]] um from its leaf buffer"
}

# REPAIR
# The memories' inputs need about 50 ps of hold at both corners, more than
# one pass fixes beside the setup repair, so hold is repaired once more.
estimate_parasitics -placement
repair_timing_helper
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
