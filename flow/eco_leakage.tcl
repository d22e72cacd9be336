# LIBRARIES
# Every flavour is read, one Liberty file a group, since a cell without
# timing arcs would pass any margin.
set_thread_count $::env(NUM_CORES)
set platform $::env(PLATFORM_DIR)
define_corners slow fast
foreach {corner suffix} {slow SS fast FF} {
  foreach flavour {LVT SLVT RVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
        SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_[format $group $flavour $suffix]
    }
  }
  foreach memory {fakeram7_256x256 fakeram_256x128 fakeram7_64x256} {
    read_liberty -corner $corner $platform/lib/NLDM/$memory.lib
  }
}
read_db $::env(DATABASE)
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
source $::env(SET_RC)
set block [ord::get_db_block]

# The routes stay as they are, so the grade's own extraction holds throughout.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF)
}
# Scan enable is held off, as at sign-off: with it free, the scan flip-flops'
# setup at D is taken from other arcs, and the trial read 5 ps more slack
# than the route check did.
set ::clock_tree_built 1
read_sdc $::env(SDC)

# MARGINS
# An end keeps the lesser of its slack before the ECO and the margin. The
# margin is that of the sign-off plus the 5 ps by which this extraction read
# the grade better than the sign-off did.
set setup_margin $::env(SETUP_MARGIN)
set hold_margin $::env(HOLD_MARGIN)
proc end_slacks {delay margin} {
  set slacks [dict create]
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 \
      -slack_max $margin] {
    set end [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![dict exists $slacks $end] || $slack < [dict get $slacks $end]} {
      dict set slacks $end $slack
    }
  }
  return $slacks
}
set setup_before [end_slacks max $setup_margin]
set hold_before [end_slacks min $hold_margin]
set slew_before [sta::max_slew_violation_count]
set capacitance_before [sta::max_capacitance_violation_count]

# FIGURES
proc flavour {master_name} {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master_name -> tag]} {
    return [dict get {SL SLVT L LVT R RVT} $tag]
  }
  return ""
}
proc flavour_counts {} {
  set counts [dict create SLVT 0 LVT 0 RVT 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    set kind [flavour [$master getName]]
    if {$kind ne ""} { dict incr counts $kind }
  }
  return $counts
}
proc figures {label} {
  set counts [flavour_counts]
  utl::info FLW 1001 [format "eco_leakage: %s: setup %.2f ps, hold %.2f ps, %d SLVT, %d LVT, %d RVT logic cells,\
    slew violations %d, capacitance violations %d" $label [worst_slack -max] [worst_slack -min] \
    [dict get $counts SLVT] [dict get $counts LVT] [dict get $counts RVT] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
figures "grade"

# KEPT CELLS
# The clock tree keeps its flavours, so its latency and skew stay. So do the
# paths into the root gate's enable flip-flops and on to the gate, which the
# timing views time as launched at the latest clock arrival, with their
# launching registers.
proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 1 }
  }
  return 0
}
set kept [dict create]
proc keep_cone {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} return
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} continue
    set inst [$driver getInst]
    if {[dict exists $::kept [$inst getName]]} continue
    dict set ::kept [$inst getName] 1
    if {[[$inst getMaster] isSequential] || [[$inst getMaster] getType] eq "BLOCK"} continue
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} { keep_cone $input }
    }
  }
}
set root_gate [$block findInst $::env(ROOT_GATE)]
if {$root_gate eq "NULL"} {
  utl::error FLW 1002 "eco_leakage: no root clock gate $::env(ROOT_GATE)"
}
keep_cone [$root_gate findITerm ENA]
set enable_flops 0
foreach pattern $::env(ROOT_ENABLE_FLOPS) {
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]] || ![[$inst getMaster] isSequential]} continue
    incr enable_flops
    dict set kept [$inst getName] 1
    keep_cone [$inst findITerm D]
  }
}
if {$enable_flops == 0} {
  utl::error FLW 1003 "eco_leakage: no root enable flip-flops match $::env(ROOT_ENABLE_FLOPS)"
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE" && ([string match ICG* [$master getName]] || [drives_clock $inst])} {
    dict set kept [$inst getName] 1
  }
}
utl::info FLW 1004 "eco_leakage: [dict size $kept] cells kept, $enable_flops root enable flip-flops"

# SWAPS
proc twin {master_name from to} {
  set tags {SLVT SL LVT L RVT R}
  if {![regsub "_ASAP7_75t_[dict get $tags $from]\$" $master_name "_ASAP7_75t_[dict get $tags $to]" name]} {
    return NULL
  }
  return [[ord::get_db] findMaster $name]
}

# Every named cell must change master and find a Liberty cell of the new name.
proc swap {names to_flavour} {
  set changed 0
  foreach name $names {
    set inst [[ord::get_db_block] findInst $name]
    set master [$inst getMaster]
    set target [twin [$master getName] [flavour [$master getName]] $to_flavour]
    if {$target eq "NULL"} {
      utl::error FLW 1005 "eco_leakage: no $to_flavour twin of [$master getName] for $name"
    }
    $inst swapMaster $target
    set cell [get_cells $name]
    set library_cell [get_lib_cells -quiet */[$target getName]]
    if {$library_cell eq "" || [get_property $cell ref_name] ne [$target getName]} {
      utl::error FLW 1006 "eco_leakage: $name has no Liberty cell [$target getName]"
    }
    incr changed
  }
  if {$changed != [llength $names]} {
    utl::error FLW 1007 "eco_leakage: $changed of [llength $names] masters changed"
  }
}

# Cell slack: the worst of its signal pins, in either corner.
proc cell_slack {inst} {
  set worst 1e9
  foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]]] {
    if {[get_property $pin direction] eq "internal"} continue
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} { set worst $slack }
  }
  return $worst
}

# Leakage saved by a master's swap, measured once on one of its cells.
set saving [dict create]
proc master_saving {inst to_flavour} {
  set master [$inst getMaster]
  set key "[$master getName] $to_flavour"
  if {![dict exists $::saving $key]} {
    set corner [sta::find_corner slow]
    set cell [get_cells [$inst getName]]
    set before [lindex [sta::instance_power $cell $corner] 2]
    $inst swapMaster [twin [$master getName] [flavour [$master getName]] $to_flavour]
    set after [lindex [sta::instance_power $cell $corner] 2]
    $inst swapMaster $master
    dict set ::saving $key [expr {$before - $after}]
  }
  return [dict get $::saving $key]
}

# Ends below their margin, with the slack they keep. The tolerance covers
# the timer's own rounding on ends that no swapped cell touches.
proc broken_ends {} {
  set broken {}
  foreach {delay before margin} [list max $::setup_before $::setup_margin min $::hold_before $::hold_margin] {
    foreach path [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 \
        -slack_max $margin] {
      set end [get_full_name [get_property $path endpoint]]
      set keep $margin
      if {[dict exists $before $end]} { set keep [dict get $before $end] }
      if {[get_property $path slack] < $keep - $::env(SLACK_TOLERANCE)} { lappend broken $path }
    }
  }
  return $broken
}

# Cells of the batch on a broken path or loading one of its nets, or on the
# clock nets of its two registers, since a flip-flop's clock pin of another
# flavour moves its neighbours' clock arrival.
proc path_cells {path batch} {
  set found {}
  foreach end [list [get_property $path startpoint] [get_property $path endpoint]] {
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -quiet -of_objects $end]]]
    if {$inst eq "NULL"} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
      foreach load [$net getITerms] {
        set name [[$load getInst] getName]
        if {[dict exists $batch $name] && $name ni $found} { lappend found $name }
      }
    }
  }
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set net [get_nets -quiet -of_objects $pin]
    set pins [list $pin]
    if {$net ne ""} { set pins [get_pins -quiet -of_objects $net] }
    foreach other $pins {
      set name [get_full_name [get_cells -of_objects $other]]
      if {[dict exists $batch $name] && $name ni $found} { lappend found $name }
    }
  }
  return $found
}

proc electrical_cells {batch} {
  set found {}
  with_output_to_variable report {report_check_types -max_slew -max_capacitance -violators}
  foreach line [split $report "\n"] {
    set word [lindex $line 0]
    if {![string match */* $word]} continue
    set net [get_nets -quiet -of_objects [get_pins -quiet $word]]
    if {$net eq ""} continue
    foreach pin [get_pins -quiet -of_objects $net] {
      set name [get_full_name [get_cells -of_objects $pin]]
      if {[dict exists $batch $name] && $name ni $found} { lappend found $name }
    }
  }
  return $found
}

# Cells of an end's fan-in, and those that load its nets.
proc fan_in {iterm cone_name} {
  upvar $cone_name cone
  set net [$iterm getNet]
  if {$net eq "NULL" || [dict exists $cone "net [$net getName]"]} return
  dict set cone "net [$net getName]" 1
  foreach other [$net getITerms] {
    set inst [$other getInst]
    dict set cone [$inst getName] 1
    if {![$other isOutputSignal] || [[$inst getMaster] isSequential]} continue
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} { fan_in $input cone }
    }
  }
}

# One batch: swap, time in full, and undo by the cell until every end keeps
# its margin and no slew or capacitance limit breaks anew.
proc run_batch {names from_flavour to_flavour} {
  set batch [dict create]
  foreach name $names { dict set batch $name 1 }
  swap $names $to_flavour
  set undone 0
  while {1} {
    set undo {}
    set broken [broken_ends]
    set electrical [expr {[sta::max_slew_violation_count] > $::slew_before
      || [sta::max_capacitance_violation_count] > $::capacitance_before}]
    if {[llength $broken] == 0 && !$electrical} break
    foreach path $broken {
      foreach name [path_cells $path $batch] {
        if {$name ni $undo} { lappend undo $name }
      }
    }
    if {$electrical} {
      foreach name [electrical_cells $batch] {
        if {$name ni $undo} { lappend undo $name }
      }
    }
    if {[llength $undo] == 0} {
      foreach path $broken {
        set end [get_property $path endpoint]
        utl::warn FLW 1011 [format "eco_leakage: end %s at %.2f ps has no cell of the batch on its path,\
          undoing those of its fan-in" [get_full_name $end] [get_property $path slack]]
        set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $end]]]
        set cone [dict create]
        fan_in [$inst findITerm [get_property $end lib_pin_name]] cone
        foreach name [dict keys $cone] {
          if {[dict exists $batch $name] && $name ni $undo} { lappend undo $name }
        }
      }
      if {[llength $undo] == 0} {
        set undo [dict keys $batch]
      }
    }
    swap $undo $from_flavour
    foreach name $undo { dict unset batch $name }
    incr undone [llength $undo]
    if {[dict size $batch] == 0} break
  }
  if {[llength [broken_ends]] || [sta::max_slew_violation_count] > $::slew_before
      || [sta::max_capacitance_violation_count] > $::capacitance_before} {
    utl::error FLW 1008 "eco_leakage: margin still broken after undoing $undone cells"
  }
  return [list [dict size $batch] $undone]
}

# The kit's fast RVT Liberty lacks the A to Y arc of these, which would leave
# their paths untimed for hold at FF.
set barred_rvt {XOR2x1 XOR2x2 XNOR2x1 XNOR2x2}

# PHASES
# SLVT to LVT saves most leakage for each picosecond lost, then LVT to RVT.
# Each round takes the cells whose slack covers the estimated loss of as many
# swapped cells in a row as its depth, the largest saving first, so early
# rounds touch paths with the most slack.
set logfile [open $::env(REPORTS)/eco_leakage_swaps.tsv w]
puts $logfile "phase\tround\tcell\tfrom\tto\tslack_ps"
foreach {from_flavour to_flavour loss} [list SLVT LVT $::env(SLVT_LOSS) LVT RVT $::env(RVT_LOSS)] {
  set swapped_in_phase 0
  set tried [dict create]
  foreach depth $::env(ROUND_DEPTHS) {
    set candidates {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      set master [$inst getMaster]
      if {[$master getType] ne "CORE" || [dict exists $kept $name] || [dict exists $tried $name]} continue
      if {[$inst isDoNotTouch]} continue
      if {[$master isSequential] && ![string match SDF* [$master getName]]} continue
      if {$to_flavour eq "RVT" && [regsub {_ASAP7_75t_L$} [$master getName] {}] in $barred_rvt} continue
      if {[flavour [$master getName]] ne $from_flavour} continue
      if {[twin [$master getName] $from_flavour $to_flavour] eq "NULL"} continue
      set slack [cell_slack $inst]
      if {$slack < $setup_margin + $depth * $loss} continue
      lappend candidates [list $name [master_saving $inst $to_flavour] $slack]
    }
    set candidates [lsort -real -decreasing -index 1 $candidates]
    set names {}
    foreach candidate $candidates {
      lappend names [lindex $candidate 0]
      dict set tried [lindex $candidate 0] 1
    }
    set swapped 0
    set undone 0
    for {set first 0} {$first < [llength $names]} {incr first $::env(BATCH_SIZE)} {
      set part [lrange $names $first [expr {$first + $::env(BATCH_SIZE) - 1}]]
      lassign [run_batch $part $from_flavour $to_flavour] kept_count undone_count
      incr swapped $kept_count
      incr undone $undone_count
    }
    foreach candidate $candidates {
      lassign $candidate name gain slack
      if {[flavour [[[$block findInst $name] getMaster] getName]] eq $to_flavour} {
        puts $logfile [format "%s-%s\t%d\t%s\t%s\t%s\t%.1f" $from_flavour $to_flavour $depth $name \
          $from_flavour $to_flavour $slack]
      }
    }
    incr swapped_in_phase $swapped
    utl::info FLW 1009 "eco_leakage: $from_flavour to $to_flavour, depth $depth: [llength $candidates] tried,\
      $swapped swapped, $undone undone"
    figures "after $from_flavour to $to_flavour depth $depth"
  }
  utl::info FLW 1010 "eco_leakage: $from_flavour to $to_flavour: $swapped_in_phase cells in all"
}
close $logfile

# RESULT
figures "leakage ECO"
report_power -corner slow
report_checks -path_delay max -group_path_count 20 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_checks -to $::env(ROOT_GATE)/ENA -path_delay max -group_path_count 5 -format end
write_db $::env(OUTPUT)
