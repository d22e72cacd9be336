set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# CONSTRAINTS AFTER THE TREE
# Port budgets now count from the registers' mean clock arrival.
set ::clock_tree_built 1
set ::flow_scan_free 1
source $::env(FLOW_SDC)

# MEMORY CLOCKS
# Each memory gets a clock buffer of its own, fed from the branch of its gated
# tree whose driver stands nearest the memory's clock pin. The buffer stands
# beside that driver, so the branch gains one input and no wire, and drives the
# long wire to the pin by itself. On the nearest leaf, a memory could hang
# 90 um from the leaf buffer, and that wire with the pin's 25 fF clocked it up
# to 60 ps after the flip-flops that feed it. Hold repair paid for that with
# chains of buffers that then missed setup at the slow corner.
proc branch_nets {root} {
  set branches {}
  set nets [list $root]
  set visited {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net in $visited} continue
    lappend visited $net
    set drives_buffers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set drives_buffers 1
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
        }
      }
    }
    if {$net ne $root && $drives_buffers} { lappend branches $net }
  }
  return $branches
}

proc net_driver_xy {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [lrange [$iterm getAvgXY] 1 2] }
  }
  return {}
}

set buffer_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) end]]
set index 0
foreach entry $::memory_clocks {
  lassign $entry inst_name net_name
  set inst [$block findInst $inst_name]
  set pin [$inst findITerm clk]
  lassign [lrange [$pin getAvgXY] 1 2] pin_x pin_y
  set best NULL
  set best_distance 1e30
  foreach branch [branch_nets [$block findNet $net_name]] {
    set xy [net_driver_xy $branch]
    if {![llength $xy]} continue
    lassign $xy x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $branch
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    utl::error FLW 942 "post_cts: no branch of $net_name for $inst_name"
  }

  set driver NULL
  foreach iterm [$best getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  set net [odb::dbNet_create $block clknet_memory_$index]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_memory_$index]
  $buffer setLocation {*}[$driver getLocation]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $net
  $pin connect $net
  utl::info FLW 943 "post_cts: $inst_name on [$best getName] through clkbuf_memory_$index, [format %.1f [expr {$best_distance / $dbu}]] um from the branch driver"
  incr index
}
global_connect

# Repair keeps more hold in hand at the memories' clock pins than elsewhere,
# because the extracted wires took up to 4 ps of what it kept there on
# estimates. Sign-off reads the constraints' own uncertainty.
set memory_clock_pins [get_pins -of_objects [get_cells -hier *u_macro] -filter "name==clk"]
set_clock_uncertainty -hold $::env(MEMORY_HOLD_UNCERTAINTY) $memory_clock_pins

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
