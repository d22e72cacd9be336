# DESIGN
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

# EXTRACTED WIRES
# Each corner reads the extraction of the routes, not the estimates of global
# routing on which the flow repaired hold. The constraints follow, since their
# port budgets count from the registers' mean clock arrival on these wires.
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

set hold [worst_slack -min]
set setup [worst_slack -max]
utl::info FLW 961 [format "eco_hold: routed hold %.1f ps, setup %.1f ps" $hold $setup]
report_checks -path_delay min -group_path_count 10 -format end
report_checks -path_delay max -group_path_count 10 -format end
set setup_margin $::env(SETUP_MARGIN)
if {$hold >= $::env(HOLD_MARGIN) && $setup >= $setup_margin} {
  utl::info FLW 962 "eco_hold: timing met on the routes, nothing to repair"
  write_db $::env(OUTPUT)
  exit
}

# REPAIR
# Cells and locations are noted first, so that only the nets whose pins were
# added, resized or moved lose their wires.
proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    # A change of threshold flavour keeps the footprint and the pins.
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
# Hold repair also pads ends that meet hold narrowly, so it runs only where
# hold is missed.
global_route -start_incremental
if {$hold < 0} {
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -verbose
}

# The hold cells can cost setup on the same paths, and a few ends may have
# missed setup by a little after routing. Those are mended by sizing alone,
# which moves no wire but the sized cells' own.
if {[worst_slack -max] < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin -sequence size,swap -skip_last_gasp -verbose
}

# SLVT ON THE LAST LATE PATHS
# The logic cells of paths still short of the margin move to their SLVT twins,
# which have the same footprint and pins. Flip-flops and clock cells keep
# their flavour, so the tree and the hold of other paths stay as they are.
proc slvt_twin {master} {
  if {![regexp {^(.+)_ASAP7_75t_L$} [$master getName] -> base]} { return NULL }
  [ord::get_db] findMaster ${base}_ASAP7_75t_SL
}

set slvt_swapped 0
for {set round 1} {$round <= 3 && [worst_slack -max] < $setup_margin} {incr round} {
  set swapped 0
  foreach path [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 \
      -slack_max $setup_margin -sort_by_slack] {
    foreach point [get_property $path points] {
      set inst [$block findInst [get_full_name [get_cells -of_objects [get_property $point pin]]]]
      if {$inst eq "NULL" || [[$inst getMaster] isSequential]} continue
      set output_clock 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
          set output_clock 1
        }
      }
      if {$output_clock} continue
      set twin [slvt_twin [$inst getMaster]]
      if {$twin eq "NULL"} continue
      $inst swapMaster $twin
      incr swapped
    }
  }
  incr slvt_swapped $swapped
  utl::info FLW 966 [format "eco_hold: round %d, %d cells to SLVT, setup %.1f ps, hold %.1f ps" \
    $round $swapped [worst_slack -max] [worst_slack -min]]
  if {!$swapped} break
}

# repair_timing can leave a few ends behind (RSZ-0064), and a scan input next
# to its source flop can meet hold by less than the margin. Each end short of
# the margin gets a buffer ahead of its pin.
set index 0
foreach path [find_timing_paths -path_delay min -group_path_count 200 -slack_max $::env(HOLD_MARGIN)] {
  set pin [get_property $path endpoint]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pin \
    -buffer_name eco_hold_$index -net_name eco_hold_net_$index
  incr index
}
if {$index} {
  utl::info FLW 963 "eco_hold: $index buffers ahead of the ends that repair left"
}

detailed_placement
check_placement -verbose

set touched {}
set after [cell_places]
dict for {name place} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $place} continue
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {$net ni $touched} { lappend touched $net }
  }
}
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
utl::info FLW 964 "eco_hold: [llength $touched] nets routed again"
global_route -end_incremental

# ROUTE
detailed_route -output_drc $::env(REPORTS)/5_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
filler_placement $fillers
global_connect
check_placement -verbose

read_extraction
utl::info FLW 965 [format "eco_hold: after the repair, hold %.1f ps, setup %.1f ps" [worst_slack -min] [worst_slack -max]]
report_checks -path_delay min -group_path_count 10 -format end
write_db $::env(OUTPUT)
