set_thread_count $::env(NUM_CORES)
set platform $::env(PLATFORM_DIR)
define_corners slow fast
foreach {corner suffix} {slow SS fast FF} {
  foreach flavour {LVT SLVT} {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavour}_${suffix}_nldm_2*.lib*] {
      read_liberty -corner $corner $lib
    }
  }
  foreach memory {fakeram7_256x256 fakeram_256x128 fakeram7_64x256} {
    read_liberty -corner $corner $platform/lib/NLDM/$memory.lib
  }
}
read_db $::env(DATABASE)
source $::env(SET_RC)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set setup_margin $::env(SETUP_MARGIN)
set hold_margin $::env(HOLD_MARGIN)

proc read_extraction {} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(SPEF)
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(SPEF)
  }
}
read_extraction
set ::clock_tree_built 1
set ::flow_scan_free 1
read_sdc $::env(SDC)

# One line of figures: worst setup with and without the common-path credit,
# worst hold, the least period of core_clk with and without the credit, and
# the SLVT logic cells.
proc least_period {} {
  with_output_to_variable report {report_clock_min_period -clocks core_clk}
  if {![regexp {core_clk period_min = (\S+)} $report -> value]} {
    utl::error FLW 981 "eco_timing: no least period of core_clk in: $report"
  }
  return $value
}
proc slvt_cells {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE" && [string match *_ASAP7_75t_SL [$master getName]]} { incr count }
  }
  return $count
}
proc figures {label} {
  set ::sta_crpr_enabled 1
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  set period_with [least_period]
  set ::sta_crpr_enabled 0
  set setup_without [worst_slack -max]
  set period_without [least_period]
  set ::sta_crpr_enabled 1
  utl::info FLW 982 [format "eco_timing: %s: setup %.1f ps (%.1f without the common-path credit), hold %.1f ps,\
    core_clk least period %.1f to %.1f ps, %d SLVT cells" $label $setup $setup_without $hold $period_with \
    $period_without [slvt_cells]]
}
figures "routed"
report_checks -path_delay max -group_path_count 20 -format end
report_checks -to $::env(ROOT_GATE)/ENA -path_delay max -group_path_count 20 -endpoint_path_count 20 \
  -unique_paths_to_endpoint -format end

# Cells and their places are noted first, so that only the nets whose pins
# were added, resized or moved lose their wires. A change of threshold
# flavour keeps the footprint and the pins.
proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    regsub {_ASAP7_75t_(SL|L)$} [[$inst getMaster] getName] {} footprint
    dict set places [$inst getName] [list $footprint {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

set fillers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER" && [$master getName] ni $fillers} {
    lappend fillers [$master getName]
  }
}
set before [cell_places]
remove_fillers

set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -clock M4-M7
set_routing_layers -signal M2-M7
global_route -start_incremental

# SLVT TWINS
proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 1 }
  }
  return 0
}
proc slvt_twin {master} {
  if {![regexp {^(.+)_ASAP7_75t_L$} [$master getName] -> base]} { return NULL }
  [ord::get_db] findMaster ${base}_ASAP7_75t_SL
}
proc to_slvt {inst} {
  set twin [slvt_twin [$inst getMaster]]
  if {$twin eq "NULL"} { return 0 }
  $inst swapMaster $twin
  utl::info FLW 988 "eco_timing: [$inst getName] to [$twin getName]"
  return 1
}

# ROOT CLOCK GATE ENABLE
# The block's timing view states the enable checks of the clock gate at the
# clock root as a minimum period of core_clk. It times them as if launched at
# about the latest clock arrival of any register in the block, not at the
# earlier arrival of the free-running registers that drive the enable
# (runs/eco1_timing.rst). Every path into the enable, from each of its
# startpoints, therefore gets its logic cells and its launching register
# moved to SLVT. The gate itself and the clock buffers stay, so the clock
# tree keeps its delays.
set root_gate [$block findInst $::env(ROOT_GATE)]
if {$root_gate eq "NULL"} {
  utl::error FLW 989 "eco_timing: no root clock gate $::env(ROOT_GATE)"
}
set enable [get_pins $::env(ROOT_GATE)/ENA]
set slvt_swapped 0
set enable_paths 0
foreach path [find_timing_paths -to $enable -path_delay max -group_path_count 1000 -endpoint_path_count 1000 \
    -unique_paths_to_endpoint] {
  incr enable_paths
  foreach point [get_property $path points] {
    set inst [$block findInst [get_full_name [get_cells -of_objects [get_property $point pin]]]]
    if {$inst eq "NULL" || $inst eq $root_gate} continue
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK" || [string match ICG* [$master getName]]} continue
    if {[drives_clock $inst]} continue
    incr slvt_swapped [to_slvt $inst]
  }
}
utl::info FLW 984 "eco_timing: $enable_paths paths into the root gate's enable, $slvt_swapped cells to SLVT"
figures "after the root gate's enable"

# The clock tree stays: flip-flops, clock gates, memories and the cells that
# drive clock nets are left untouched by every repair below.
proc clock_cell {inst} {
  set master [$inst getMaster]
  if {[$master isSequential] || [$master getType] eq "BLOCK"} { return 1 }
  drives_clock $inst
}
set kept 0
foreach inst [$block getInsts] {
  if {[clock_cell $inst]} {
    $inst setDoNotTouch 1
    incr kept
  }
}
utl::info FLW 983 "eco_timing: $kept flip-flops, clock gates, memories and clock buffers kept as they are"

# LATE PATHS
# Paths that are short of the setup margin with the common-path credit, as
# the sign-off and the view time them, are sized, without changes to the
# clock tree.
if {[worst_slack -max] < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin -sequence size,swap -skip_last_gasp -verbose
  figures "after sizing"
}

# HOLD
# SLVT cells shorten hold paths too. Hold is repaired with the common-path
# credit, at both corners, to the margin of the hold ECO; ends that the
# repair leaves get a buffer ahead of their pin.
set ::sta_crpr_enabled 1
if {[worst_slack -min] < $hold_margin} {
  repair_timing -hold -hold_margin $hold_margin -verbose
}
set index 0
foreach path [find_timing_paths -path_delay min -group_path_count 200 -slack_max $hold_margin] {
  set pin [get_property $path endpoint]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pin \
    -buffer_name eco_timing_hold_$index -net_name eco_timing_hold_net_$index
  incr index
}
if {$index} {
  utl::info FLW 985 "eco_timing: $index buffers ahead of the hold ends that repair left"
}
figures "after hold repair"

utl::info FLW 986 "eco_timing: $slvt_swapped cells to SLVT in all"

# PLACEMENT
# Cells that kept their place and size are locked while the detailed placer
# legalises the new and resized ones, and get their status back afterwards.
set current [cell_places]
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [dict get $current $name] \
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set touched {}
set after [cell_places]
set added 0
set resized 0
set moved 0
dict for {name place} $after {
  if {![dict exists $before $name]} {
    incr added
  } else {
    set old [dict get $before $name]
    if {[lindex $old 0] ne [lindex $place 0]} { incr resized }
    if {[lrange $old 1 end] ne [lrange $place 1 end]} { incr moved }
    if {$old eq $place} continue
  }
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {$net ni $touched} { lappend touched $net }
  }
}
utl::info FLW 987 "eco_timing: $added cells added, $resized resized, $moved moved, [llength $touched] nets routed again"
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental

# ROUTE
detailed_route -output_drc $::env(REPORTS)/5_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
filler_placement $fillers
global_connect
check_placement -verbose

foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} { $inst setDoNotTouch 0 }
}

read_extraction
figures "routed again"
report_checks -path_delay max -group_path_count 20 -format end
report_checks -to $::env(ROOT_GATE)/ENA -path_delay max -group_path_count 20 -endpoint_path_count 20 \
  -unique_paths_to_endpoint -format end
report_checks -path_delay min -group_path_count 10 -format end
write_db $::env(OUTPUT)
