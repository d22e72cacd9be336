# CONSTRAINTS AFTER THE TREE
# Port budgets now count from the registers' mean clock arrival.
set ::clock_tree_built 1
set ::flow_scan_free 1
source $::env(FLOW_SDC)

# MEMORY CLOCKS
# At 612 ps a memory read has no time to lose to a late memory clock, so each
# memory is clocked no later than the flip-flops. Each memory gets two clock
# buffers of its own: one beside the driver of the net that feeds it, and one
# at its clock pin, so that the long wire between them is driven hard at both
# ends. The feed starts one level above the leaf net nearest the pin. A memory
# whose clock still arrives after the flip-flops' mean moves one level further
# up, at most three times. Hold at the memories' inputs gains from the earlier
# clock.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc tree_nets {root} {
  set found {}
  set nets [list $root]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $found [$net getName]]} continue
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* $master]} {
        set leaf 1
      }
    }
    dict set found [$net getName] [list $net $leaf]
  }
  return $found
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc parent_net {net} {
  set driver [net_driver $net]
  if {$driver eq "NULL"} { return NULL }
  set inst [$driver getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} { return NULL }
  [$inst findITerm A] getNet
}

proc late_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
  if {[regexp {\(core_clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} { return $late }
  return ""
}

proc place_at {inst x y} {
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
}

set buffer_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) end]]
set memories {}
set index 0
foreach entry $::memory_clocks {
  lassign $entry inst_name net_name
  set inst [$block findInst $inst_name]
  set pin [$inst findITerm clk]
  lassign [lrange [$pin getAvgXY] 1 2] pin_x pin_y
  set leaf NULL
  set best_distance 1e30
  dict for {name entry} [tree_nets [$block findNet $net_name]] {
    lassign $entry net is_leaf
    if {!$is_leaf} continue
    set driver [net_driver $net]
    if {$driver eq "NULL"} continue
    lassign [lrange [$driver getAvgXY] 1 2] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set leaf $net
      set best_distance $distance
    }
  }
  if {$leaf eq "NULL"} {
    utl::error FLW 945 "post_cts: no leaf net of $net_name for $inst_name"
  }
  set feed [parent_net $leaf]
  if {$feed eq "NULL"} {
    utl::error FLW 946 "post_cts: the leaf net [$leaf getName] of $inst_name has no buffer driving it"
  }
  set feed_driver [[net_driver $feed] getInst]
  set wire [odb::dbNet_create $block clknet_memory_wire_$index]
  $wire setSigType CLOCK
  set net [odb::dbNet_create $block clknet_memory_$index]
  $net setSigType CLOCK
  set head [odb::dbInst_create $block $buffer_master clkbuf_memory_$index]
  place_at $head {*}[$feed_driver getLocation]
  set tail [odb::dbInst_create $block $buffer_master clkbuf_memory_pin_$index]
  # The pins sit on the memory's west edge, so the buffer goes just west of it.
  place_at $tail [expr {$pin_x - 3.0 * $dbu}] $pin_y
  [$head findITerm A] connect $feed
  [$head findITerm Y] connect $wire
  [$tail findITerm A] connect $wire
  [$tail findITerm Y] connect $net
  $pin connect $net
  utl::info FLW 943 "post_cts: $inst_name fed from [$feed getName], [format %.1f [expr {$best_distance / $dbu}]] um from the nearest leaf driver"
  lappend memories [list $inst_name $head]
  incr index
}
detailed_placement
global_connect

# Flip-flops' mean late arrival at the slow corner, against each memory's.
proc flop_mean {} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] is_macro]} continue
    if {[string match ICG* [get_property [$pin instance] ref_name]]} continue
    set late [late_arrival $pin]
    if {$late eq ""} continue
    set sum [expr {$sum + $late}]
    incr count
  }
  expr {$sum / $count}
}

for {set round 0} {$round <= 3} {incr round} {
  estimate_parasitics -placement
  set mean [flop_mean]
  set moved 0
  foreach entry $memories {
    lassign $entry inst_name buffer
    set late [late_arrival [get_pins $inst_name/clk]]
    set feed [[$buffer findITerm A] getNet]
    set state [expr {$late <= $mean ? "no later" : "later"}]
    utl::info FLW 947 [format "post_cts: %s clock %.1f ps, flip-flops %.1f ps, %s, from %s" $inst_name $late $mean $state [$feed getName]]
    if {$round < 3 && $late > $mean} {
      set higher [parent_net $feed]
      if {$higher ne "NULL"} {
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $higher
        place_at $buffer {*}[[[net_driver $higher] getInst] getLocation]
        incr moved
      }
    }
  }
  if {!$moved} break
  detailed_placement
}

# Repair keeps more hold in hand at the memories' clock pins than elsewhere,
# because the extracted wires took up to 4 ps of what it kept there on
# estimates. Sign-off reads the constraints' own uncertainty.
set memory_clock_pins [get_pins -of_objects [get_cells -hier *u_macro] -filter "name==clk"]
set_clock_uncertainty -hold $::env(MEMORY_HOLD_UNCERTAINTY) $memory_clock_pins

# LATE CLOCK OF THE ROOT ENABLE FLIP-FLOPS
# The flip-flops that drive the root gate's enable stand beside the gate at
# the clock entry, where the tree's leaves arrive early, while their inputs
# come from across the die (det_ready, the frame control). Each gets clock
# buffers of its own until its clock arrives no earlier than the given lag
# after the flip-flops' mean. The timing views time the enable as launched at about the
# latest arrival in the block whatever the flip-flop's own clock, so this
# costs them nothing.
set lag_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
set index 0
foreach name $::env(ROOT_ENABLE_FLOPS) {
  set flop NULL
  foreach inst [$block getInsts] {
    if {[string match $name [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} { set flop $inst }
  }
  if {$flop eq "NULL"} {
    utl::error FLW 948 "post_cts: no flip-flop matches $name"
  }
  for {set step 0} {$step < 4} {incr step} {
    estimate_parasitics -placement
    set mean [flop_mean]
    set clock_pin [$flop findITerm CLK]
    set late [late_arrival [get_pins -of_objects [get_cells [$flop getName]] -filter "name==CLK"]]
    utl::info FLW 949 [format "post_cts: %s clock %.1f ps, flip-flops %.1f ps, %d delay buffers" [$flop getName] $late $mean $step]
    if {$late >= $mean + $::env(ROOT_ENABLE_LAG)} break
    set feed [$clock_pin getNet]
    set net [odb::dbNet_create $block clknet_root_enable_$index]
    $net setSigType CLOCK
    set buffer [odb::dbInst_create $block $lag_master clkbuf_root_enable_$index]
    place_at $buffer {*}[$flop getLocation]
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $clock_pin disconnect
    $clock_pin connect $net
    incr index
    detailed_placement
  }
}

# The timing views time each path into the root gate's enable as launched
# about 70 to 100 ps after its flip-flop's own clock (runs/grade_1634.rst), so
# repair keeps that much more setup in hand at the gate.
set root_gate_clock [get_pins u_clkrst.u_gate_root.u_icg/CLK]
set_clock_uncertainty -setup [expr {20 + $::env(ROOT_GATE_VIEW_MARGIN)}] $root_gate_clock

# The views also time the ring's paths from the ack synchronizer, on the free
# ring clock, as launched after their own clock (runs/grade_1634.rst), and
# those paths into the 432 gated ring flip-flops are the ring's longest. Repair
# keeps them inside the given bound, so that the ring's other paths set its
# minimum period in the views as in flat timing. The sign-off reads the
# constraints without this bound.
set_max_delay $::env(RING_SYNC_PATH_BOUND) -ignore_clock_latency -from [get_pins {u_ring.u_ack_sync.q*/CLK}]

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
