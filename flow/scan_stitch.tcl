set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return $bterm }
  }
  return NULL
}

proc is_scan_flop {inst} { string match SDF* [[$inst getMaster] getName] }

proc single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { lappend inputs $iterm }
  }
  if {[llength $inputs] == 1} { return [lindex $inputs 0] }
  return NULL
}

# CLOCK OF EACH FLOP
# Walk from the clock pin through gates, buffers and inverters to the port.
proc clock_root {net} {
  global clock_roots
  if {[info exists clock_roots($net)]} { return $clock_roots($net) }
  set root ""
  set driver [driver_of $net]
  if {$driver ne "NULL"} {
    if {[string match *dbBTerm* $driver]} {
      set root [$driver getName]
    } else {
      set inst [$driver getInst]
      if {[string match ICG* [[$inst getMaster] getName]]} {
        set upstream [$inst findITerm CLK]
      } else {
        set upstream [single_input $inst]
      }
      if {$upstream ne "NULL" && [$upstream getNet] ne "NULL"} {
        set root [clock_root [$upstream getNet]]
      }
    }
  }
  set clock_roots($net) $root
  return $root
}

proc location {inst} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# SYNCHRONIZERS
# A first stage must be followed in its chain by its own second stage, so that
# it feeds that flip-flop and nothing else. Each pair is stitched as one unit.
proc second_stage {first} {
  set net [[$first findITerm QN] getNet]
  set found {}
  set visited {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net in $visited} continue
    lappend visited $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_scan_flop $inst]} {
        if {[[$iterm getMTerm] getName] eq "D"} { lappend found $inst }
      } elseif {[single_input $inst] ne "NULL"} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
        }
      }
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 921 "scan_stitch: [$first getName] feeds [llength $found] flip-flops, not one second stage"
  }
  lindex $found 0
}

set units {}
set paired {}
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst] || ![string match *first_stage* [$inst getName]]} continue
  set second [second_stage $inst]
  lappend paired $inst $second
  lappend units [list $inst $second]
}
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst] && $inst ni $paired} { lappend units [list $inst] }
}

# DOMAINS
set core_units {}
set ring_units {}
foreach unit $units {
  set head [lindex $unit 0]
  set root [clock_root [[$head findITerm CLK] getNet]]
  switch -- $root {
    core_clk { lappend core_units [list {*}[location $head] $unit] }
    ring_clk { lappend ring_units [list {*}[location $head] $unit] }
    default { utl::error FLW 922 "scan_stitch: [$head getName] is clocked from '$root'" }
  }
}

# ORDER BY PLACE
# The core flip-flops are cut into 15 stripes of equal length from west to
# east. A chain climbs the west half of its stripe and comes back down the east
# half, so that it starts and ends at the south edge beside its scan ports.
proc unit_length {units} {
  set length 0
  foreach entry $units { incr length [llength [lindex $entry 2]] }
  return $length
}

proc stripe_order {units} {
  set units [lsort -real -index 0 $units]
  set half [expr {[llength $units] / 2}]
  set west [lsort -real -index 1 [lrange $units 0 [expr {$half - 1}]]]
  set east [lsort -real -decreasing -index 1 [lrange $units $half end]]
  concat {*}[lmap entry [concat $west $east] { lindex $entry 2 }]
}

set core_units [lsort -real -index 0 $core_units]
set core_length [unit_length $core_units]
set chains {}
set start 0
set taken 0
for {set chain 0} {$chain < 15} {incr chain} {
  set target [expr {round(double($core_length) * ($chain + 1) / 15)}]
  set stripe {}
  while {$start < [llength $core_units] && ($taken < $target || $chain == 14)} {
    set entry [lindex $core_units $start]
    lappend stripe $entry
    incr taken [llength [lindex $entry 2]]
    incr start
  }
  lappend chains $chain [stripe_order $stripe]
}
lappend chains 15 [stripe_order $ring_units]

# STITCH
# scan_in reaches the first scan input through a buffer beside its pin, since
# every port that switches needs one. Each QN drives the next scan input. The
# last QN reaches scan_out through a buffer in place of the tie that the RTL
# left there.
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} { utl::error FLW 923 "scan_stitch: no port $name" }
  $bterm getNet
}

proc cut_driver {net} {
  set driver [driver_of $net]
  if {$driver eq "NULL" || [string match *dbBTerm* $driver]} return
  set inst [$driver getInst]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set tie_net [$iterm getNet]
      $iterm disconnect
      if {[llength [$tie_net getITerms]] == 1} {
        set tie [[lindex [$tie_net getITerms] 0] getInst]
        if {[string match TIE* [[$tie getMaster] getName]]} {
          odb::dbInst_destroy $tie
          odb::dbNet_destroy $tie_net
        }
      }
    }
  }
  odb::dbInst_destroy $inst
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set listing [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $report [format "%-6s %-9s %7s %-10s %s" chain clock length inverted "first, last"]
foreach {chain flops} $chains {
  if {![llength $flops]} {
    utl::error FLW 924 "scan_stitch: chain $chain is empty"
  }
  set in_pin [lindex [[$block findBTerm scan_in\[$chain\]] getBPins] 0]
  set in_buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$chain]
  set previous [odb::dbNet_create $block scan_in_buffered_$chain]
  [$in_buffer findITerm A] connect [port_net scan_in\[$chain\]]
  [$in_buffer findITerm Y] connect $previous
  $in_buffer setLocation [[$in_pin getBBox] xMin] [[$block getCoreArea] yMin]
  $in_buffer setPlacementStatus PLACED
  # Setup repair would remove the buffer from a path that is short of time.
  $in_buffer setDoNotTouch 1
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    puts $listing "$chain\t[$flop getName]"
  }
  set out_net [port_net scan_out\[$chain\]]
  cut_driver $out_net
  set last [lindex $flops end]
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  lassign [location $last] x y
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  set length [llength $flops]
  puts $report [format "%-6d %-9s %7d %-10s %s, %s" $chain [expr {$chain == 15 ? "ring_clk" : "core_clk"}] \
    $length [expr {$length % 2 ? "yes" : "no"}] [[lindex $flops 0] getName] [$last getName]]
}
close $listing

# SCAN ENABLE TREE
# Leaves of at most 32 flip-flops are formed by place, each with a buffer at its
# centre; a second level gathers the leaf buffers, and the port drives that
# level and the clock gates' test enables.
proc buffer_tree {sinks fanout master prefix} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set sinks [lsort -real -index 0 $sinks]
  set count [expr {int(ceil(double([llength $sinks]) / $fanout))}]
  set columns [expr {max(1, int(round(sqrt($count * 2.0))))}]
  set per_column [expr {int(ceil(double([llength $sinks]) / $columns))}]
  set drivers {}
  set index 0
  for {set column 0} {$column < $columns} {incr column} {
    set group [lsort -real -index 1 [lrange $sinks [expr {$column * $per_column}] [expr {($column + 1) * $per_column - 1}]]]
    for {set first 0} {$first < [llength $group]} {incr first $fanout} {
      set members [lrange $group $first [expr {$first + $fanout - 1}]]
      set net [odb::dbNet_create [ord::get_db_block] ${prefix}_$index]
      set buffer [odb::dbInst_create [ord::get_db_block] $master ${prefix}_buffer_$index]
      [$buffer findITerm Y] connect $net
      set sum_x 0.0
      set sum_y 0.0
      foreach member $members {
        lassign $member x y iterm
        $iterm disconnect
        $iterm connect $net
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set x [expr {$sum_x / [llength $members]}]
      set y [expr {$sum_y / [llength $members]}]
      $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      $buffer setPlacementStatus PLACED
      lappend drivers [list $x $y [$buffer findITerm A]]
      incr index
    }
  }
  return $drivers
}

# Placement has already buffered scan_en, with buffers and inverter pairs.
# Those are taken out, the
# clock gates' test enables go back on the port's net, and the flip-flops'
# scan enables are gathered for the tree.
set scan_enable [port_net scan_en]
set leaves {}
set old_buffers {}
set nets [list $scan_enable]
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[is_scan_flop $inst] || [string match ICG* $master]} {
      lappend leaves [list {*}[location $inst] $iterm]
    } elseif {[single_input $inst] ne "NULL"} {
      lappend old_buffers $inst
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
      }
    } else {
      utl::error FLW 926 "scan_stitch: scan_en reaches [$inst getName], a $master"
    }
  }
}
foreach inst $old_buffers {
  set out_nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend out_nets [$iterm getNet] }
  }
  odb::dbInst_destroy $inst
  foreach net $out_nets {
    if {$net ne $scan_enable} { odb::dbNet_destroy $net }
  }
}
set flop_leaves {}
foreach leaf $leaves {
  set iterm [lindex $leaf 2]
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $scan_enable
  } else {
    lappend flop_leaves $leaf
  }
}
set leaves $flop_leaves
set level_one [buffer_tree $leaves 32 [$db findMaster BUFx4_ASAP7_75t_L] scan_enable_leaf]
set level_two [buffer_tree $level_one 16 [$db findMaster BUFx8_ASAP7_75t_L] scan_enable_branch]
foreach driver $level_two {
  [lindex $driver 2] connect $scan_enable
}
puts $report ""
puts $report "scan_en tree: [llength $leaves] scan enables, [llength $level_one] leaf buffers, [llength $level_two] branch buffers"
close $report
utl::info FLW 925 "scan_stitch: 16 chains, [llength $leaves] flip-flops"

# The new buffers join the supply nets.
global_connect
