# LIBRARIES
# Every flavour is read, since the leakage ECO of release 1.4 left RVT cells.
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
# With NETLIST set, the same edits are made to a synthesized netlist, which
# has no places, wires or scan chains, and the result is written as Verilog.
set netlist_only [info exists ::env(NETLIST)]
if {$netlist_only} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {L SL R} { read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef }
  foreach memory {fakeram7_256x256 fakeram_256x128 fakeram7_64x256} { read_lef $platform/lef/$memory.lef }
  read_verilog $::env(NETLIST)
  link_design detpost
} else {
  read_db $::env(DATABASE)
}
source $::env(SET_RC)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set prefix $::env(ECO_PREFIX)

proc read_extraction {} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(SPEF)
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(SPEF)
  }
}
# Scan enable is held off, as in the route check and at sign-off.
if {!$netlist_only} {
  read_extraction
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)

# NETLIST QUERIES
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc register_cell {inst} {
  set master [$inst getMaster]
  expr {[$master isSequential] || [$master getType] eq "BLOCK"}
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { utl::error FLW 1030 "eco_ring_reset: no instance $name" }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 1031 "eco_ring_reset: [$inst getName]/$pin is not connected"
  }
  $iterm getNet
}

proc input_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend pins $iterm }
  }
  return $pins
}

proc location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {first second} {
  expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}
}

proc centre {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [location $inst] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
  }
  list [expr {round(double($x) / [llength $insts])}] [expr {round(double($y) / [llength $insts])}]
}

# SCAN CHAINS
# Each chain is traced from its scan input port through the scan inputs of the
# flip-flops to the buffer ahead of its scan output port, through the buffers
# and inverters that repair put on the way.
proc scan_successors {net out_buffer} {
  set found {}
  set nets [list [list $net 0]]
  set visited {}
  while {[llength $nets]} {
    set nets [lassign $nets entry]
    lassign $entry net inversions
    if {$net in $visited || [llength $visited] > 64} continue
    lappend visited $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {$inst eq $out_buffer || [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list $inst $inversions]
      } elseif {[regexp {^(BUF|HB)} $master]} {
        lappend nets [list [pin_net $inst Y] $inversions]
      } elseif {[regexp {^INV} $master]} {
        lappend nets [list [pin_net $inst Y] [expr {$inversions + 1}]]
      }
    }
  }
  return $found
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { utl::error FLW 1032 "eco_ring_reset: no net at port $name" }
  $bterm getNet
}

# Repair may have put an inverter pair's last cell at the port.
proc chain_end {chain} {
  set driver [driver_of [port_net scan_out\[$chain\]]]
  if {$driver eq "NULL" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
    utl::error FLW 1033 "eco_ring_reset: scan_out\[$chain\] is not driven by a buffer or an inverter"
  }
  $driver getInst
}

proc trace_chain {chain} {
  set out_buffer [chain_end $chain]
  set net [port_net scan_in\[$chain\]]
  set flops {}
  set inversions 0
  while {1} {
    set next [scan_successors $net $out_buffer]
    if {[llength $next] != 1} {
      utl::error FLW 1034 "eco_ring_reset: chain $chain has [llength $next] successors at [$net getName]"
    }
    lassign [lindex $next 0] inst count
    incr inversions $count
    if {$inst eq $out_buffer} {
      if {[regexp {^INV} [[$inst getMaster] getName]]} { incr inversions }
      return [list $flops $inversions]
    }
    lappend flops $inst
    incr inversions
    set net [pin_net $inst QN]
  }
}

proc chain_lengths {} {
  set lengths {}
  for {set chain 0} {$chain < 16} {incr chain} {
    lappend lengths [llength [lindex [trace_chain $chain] 0]]
  }
  return $lengths
}

# TIMING FIGURES
set stage_pins [get_pins {u_ring.stage_*/D}]
# One path a group comes back, the hold register's bound among them, so the
# least slack is taken.
proc figures {label} {
  set path ""
  foreach candidate [find_timing_paths -to $::stage_pins -path_delay max -corner slow] {
    if {$path eq "" || [get_property $candidate slack] < [get_property $path slack]} { set path $candidate }
  }
  utl::info FLW 1035 [format "eco_ring_reset: %s: setup %.1f ps, hold %.1f ps, staging copy %.1f ps at SS from %s" \
    $label [worst_slack -max] [worst_slack -min] [get_property $path slack] \
    [get_full_name [get_property $path startpoint]]]
}
figures "start"
if {!$netlist_only} {
  set start_lengths [chain_lengths]
  utl::info FLW 1036 "eco_ring_reset: chain lengths at the start: $start_lengths"
}

# Cells and their places are noted first, so that only the nets whose pins
# were changed lose their wires.
proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}
if {!$netlist_only} {
set before [cell_places]
# RVT cells have an implant layer of their own, and the fill beside them
# must have it too, so where the database holds RVT cells the RVT twins of
# its fill cells are offered as well.
set fillers {}
set rvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER" && [$master getName] ni $fillers} {
    lappend fillers [$master getName]
  }
  if {[string match *_R [$master getName]]} { set rvt 1 }
}
if {$rvt} {
  foreach name $fillers {
    regsub {_[A-Z]+$} $name _R twin
    if {$twin ni $fillers && [[ord::get_db] findMaster $twin] ne "NULL"} { lappend fillers $twin }
  }
}
utl::info FLW 1052 "eco_ring_reset: fill cells [lsort $fillers]"

set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -clock M4-M7
set_routing_layers -signal M2-M7
global_route -start_incremental
}

# EDITS
set added {}
set touched {}
set cell_index 0
proc touch {net} {
  global touched
  if {$net ne "NULL" && $net ni $touched} { lappend touched $net }
}
proc new_net {} {
  global cell_index prefix
  odb::dbNet_create [ord::get_db_block] ${prefix}_net_[incr cell_index]
}
proc new_cell {master_name place {name ""}} {
  global added cell_index prefix
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { utl::error FLW 1037 "eco_ring_reset: no cell $master_name" }
  if {$name eq ""} { set name ${prefix}_cell_[incr cell_index] }
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation {*}$place
  $inst setPlacementStatus PLACED
  lappend added $inst
  return $inst
}
proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    touch [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}
proc gate {master place inputs} {
  set cell [new_cell $master $place]
  foreach {pin source} $inputs { connect $cell $pin $source }
  set output [new_net]
  connect $cell Y $output
  return $output
}

# THE NEW REGISTER
# The reference netlist names the one register that the patched RTL adds.
set reference_names {}
set channel [open $::env(REFERENCE_REGISTERS)]
foreach line [split [read $channel] \n] {
  if {[string match #* $line] || $line eq ""} continue
  set instance [lindex [split $line \t] 2]
  if {$instance ne "-" && [$block findInst $instance] eq "NULL"} { lappend reference_names $instance }
}
close $channel
if {[llength $reference_names] != 1 || ![string match {u_ring.keep*} [lindex $reference_names 0]]} {
  utl::error FLW 1038 "eco_ring_reset: the reference adds the registers {$reference_names}"
}
set keep_name [lindex $reference_names 0]

# keep is a flip-flop on the free core clock beside the request synchronizer,
# on the synchronizer's own clock leaf and a scan enable net beside it.
set reset_flop [find_inst {u_clkrst.u_rst_sync.q$_DFF_P_}]
set request_flop [find_inst {u_ring.u_req_sync.q$_DFF_P_}]
set request_place [location $request_flop]
set stage_flops {}
foreach inst [$block getInsts] {
  if {[string match {u_ring.stage_*} [$inst getName]] && [register_cell $inst]} { lappend stage_flops $inst }
}
set keep [new_cell [expr {$netlist_only ? "DFFHQNx1_ASAP7_75t_L" : "SDFHx1_ASAP7_75t_L"}] $request_place $keep_name]
connect $keep CLK [pin_net $request_flop CLK]
if {!$netlist_only} { connect $keep SE [pin_net $request_flop SE] }
set keep_n [new_net]
connect $keep QN $keep_n
utl::info FLW 1039 "eco_ring_reset: $keep_name on clock net [[pin_net $request_flop CLK] getName],\
  [llength $stage_flops] staging flip-flops"

# RESET TERMS
# The registers that reach a net through logic alone.
proc support {net} {
  global support_of
  if {[info exists support_of($net)]} { return $support_of($net) }
  set support_of($net) {}
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    set result [lmap bterm [$net getBTerms] { $bterm getName }]
  } elseif {[register_cell [$driver getInst]]} {
    set result [list [[$driver getInst] getName]]
  } else {
    set result {}
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend result {*}[support [$iterm getNet]]
      }
    }
    set result [lsort -unique $result]
  }
  set support_of($net) $result
  return $result
}

# The value of a net of rst and req_sync alone, from the QN pins of their
# flip-flops (rst and ~req_sync). A cell of another function stops the ECO.
proc term_value {net reset request} {
  global reset_flop request_flop
  set driver [driver_of $net]
  set inst [$driver getInst]
  if {$inst eq $reset_flop} { return $reset }
  if {$inst eq $request_flop} { return [expr {!$request}] }
  set master [[$inst getMaster] getName]
  if {![regexp {^([A-Z]+[0-9]*)x} $master -> function]} { set function $master }
  set in [dict create]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      dict set in [[$iterm getMTerm] getName] [term_value [$iterm getNet] $reset $request]
    }
  }
  set get [list apply {{in pin} { dict get $in $pin }} $in]
  switch -regexp -- $function {
    {^(INV|CKINV)} { return [expr {![{*}$get A]}] }
    {^(BUF|HB)} { return [{*}$get A] }
    {^AND2$} { return [expr {[{*}$get A] && [{*}$get B]}] }
    {^OR2$} { return [expr {[{*}$get A] || [{*}$get B]}] }
    {^NAND2$} { return [expr {!([{*}$get A] && [{*}$get B])}] }
    {^NOR2$} { return [expr {!([{*}$get A] || [{*}$get B])}] }
    {^AO21$} { return [expr {([{*}$get A1] && [{*}$get A2]) || [{*}$get B]}] }
    {^OA21$} { return [expr {([{*}$get A1] || [{*}$get A2]) && [{*}$get B]}] }
    {^AOI21$} { return [expr {!(([{*}$get A1] && [{*}$get A2]) || [{*}$get B])}] }
    {^OAI21$} { return [expr {!(([{*}$get A1] || [{*}$get A2]) && [{*}$get B])}] }
  }
  utl::error FLW 1050 "eco_ring_reset: no function for [$inst getName] ($master) in a reset term"
}

# A net of rst, or of rst and req_sync, alone.
proc reset_term {net} {
  set regs [support $net]
  set others [lmap name $regs {
    if {$name in [list [$::reset_flop getName] [$::request_flop getName]]} continue
    set name
  }]
  expr {[$::reset_flop getName] in $regs && ![llength $others]}
}

# The input pins of the cells that only one register's next state uses.
proc private_pins {net} {
  set driver [driver_of $net]
  if {$driver eq "NULL" || [register_cell [$driver getInst]]} { return {} }
  set pins {}
  foreach iterm [[$driver getInst] getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    lappend pins $iterm
    set source [$iterm getNet]
    if {[llength [input_pins $source]] == 1 && ![reset_term $source]} {
      lappend pins {*}[private_pins $source]
    }
  }
  return $pins
}

# Each staging bit's next state takes the shared enable and, in its own
# cells, one reset term of rst and req_sync alone: rst where the bit resets
# to 1, and ~rst or req_sync & ~rst where it resets to 0. With rst & pending
# ORed into the second kind and idle ANDed into the first, the bit takes hold
# in a reset with keep or req_sync high (pending) and its reset value in one
# with neither (idle).
set terms [dict create]
foreach flop $stage_flops {
  set found {}
  foreach iterm [private_pins [pin_net $flop D]] {
    if {![reset_term [$iterm getNet]]} continue
    set table {}
    foreach {reset request} {0 0 0 1 1 0 1 1} {
      lappend table [term_value [$iterm getNet] $reset $request]
    }
    switch -- $table {
      {0 0 1 1} { set kind set }
      {1 1 0 0} - {0 1 0 0} { set kind clear }
      default { utl::error FLW 1051 "eco_ring_reset: [$flop getName] has a reset term of table {$table}" }
    }
    lappend found [list $iterm $kind]
  }
  if {[llength $found] != 1} {
    utl::error FLW 1040 "eco_ring_reset: [$flop getName] has [llength $found] reset terms in its own cells"
  }
  lassign [lindex $found 0] iterm kind
  dict lappend terms [list [[$iterm getNet] getName] $kind] $iterm
}
dict for {key pins} $terms {
  lassign $key name kind
  utl::info FLW 1041 "eco_ring_reset: reset term $name ($kind) at [llength $pins] staging bits"
}

# Groups of at most a given size, split across the longer side of their box.
proc split_places {items size place_of} {
  if {[llength $items] <= $size} { return [list $items] }
  set xs [lmap item $items { lindex [{*}$place_of $item] 0 }]
  set ys [lmap item $items { lindex [{*}$place_of $item] 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set keyed [lmap item $items { list [lindex [{*}$place_of $item] $axis] $item }]
  set sorted [lmap entry [lsort -integer -index 0 $keyed] { lindex $entry 1 }]
  set half [expr {[llength $sorted] / 2}]
  concat [split_places [lrange $sorted 0 [expr {$half - 1}]] $size $place_of] \
    [split_places [lrange $sorted $half end] $size $place_of]
}
proc pin_place {iterm} { location [$iterm getInst] }
proc inst_place {inst} { location $inst }

# The pending term keep | req_sync, rst & pending and idle, from gates
# beside the request synchronizer. keep takes rst & pending. rst is taken
# through a buffer beside the reset flip-flop, since a load and a wire on the
# flip-flop itself slow the clock gates' enables, which set the views'
# minimum period; a leaf of the reset tree arrives too late for the grade.
set reset_source [gate BUFx2_ASAP7_75t_L [location $reset_flop] [list A [pin_net $reset_flop QN]]]
set request_n [pin_net $request_flop QN]
set pending [gate NAND2x2_ASAP7_75t_L $request_place [list A $keep_n B $request_n]]
set reset_pending [gate AND2x4_ASAP7_75t_L $request_place [list A $reset_source B $pending]]
set idle [gate AND2x4_ASAP7_75t_L $request_place [list A $keep_n B $request_n]]
connect $keep D $reset_pending

# One gate for each group of at most 12 staging bits of a reset term.
set term_gates {}
dict for {key pins} $terms {
  lassign $key name kind
  set source [[lindex $pins 0] getNet]
  foreach group [split_places $pins 12 pin_place] {
    set place [centre [lmap iterm $group { $iterm getInst }]]
    set cell [new_cell [expr {$kind eq "set" ? "AND2x2_ASAP7_75t_L" : "OR2x2_ASAP7_75t_L"}] $place]
    connect $cell A $source
    lappend term_gates [list $cell [expr {$kind eq "set" ? "idle" : "reset_pending"}]]
    set output [new_net]
    connect $cell Y $output
    foreach iterm $group {
      connect [$iterm getInst] [[$iterm getMTerm] getName] $output
    }
  }
}
utl::info FLW 1042 "eco_ring_reset: [llength $term_gates] gated reset terms"

# The two terms reach their gates through buffers, one for each group of at
# most 8 gates at the group's centre.
foreach {term net} [list reset_pending $reset_pending idle $idle] {
  set loads {}
  foreach entry $term_gates {
    lassign $entry cell which
    if {$which eq $term} { lappend loads $cell }
  }
  foreach group [split_places $loads 8 inst_place] {
    if {![llength $group]} continue
    set buffered [gate BUFx4_ASAP7_75t_L [centre $group] [list A $net]]
    foreach cell $group { connect $cell B $buffered }
  }
}

# LONG CONNECTIONS
# A new cell whose input comes from more than 40 um away gets repeaters along
# the straight line, the first beside the driver, so that the slew stays in
# its limit. Clock and scan enable pins are on nets of their own place.
proc repeat_to {iterm} {
  global dbu
  set net [$iterm getNet]
  set driver [driver_of $net]
  if {$driver eq "NULL"} return
  lassign [location [$driver getInst]] start_x start_y
  lassign [location [$iterm getInst]] end_x end_y
  set span [distance [list $start_x $start_y] [list $end_x $end_y]]
  if {$span <= 40 * $dbu} return
  set stages [expr {int(ceil(double($span) / (60 * $dbu)))}]
  set source $net
  for {set stage 0} {$stage < $stages} {incr stage} {
    set fraction [expr {double($stage) / $stages}]
    set repeater [new_cell BUFx4_ASAP7_75t_L [list [expr {round($start_x + $fraction * ($end_x - $start_x))}] \
      [expr {round($start_y + $fraction * ($end_y - $start_y))}]]]
    connect $repeater A $source
    set source [new_net]
    connect $repeater Y $source
  }
  connect [$iterm getInst] [[$iterm getMTerm] getName] $source
  utl::info FLW 1043 [format "eco_ring_reset: %s/%s reached over %.0f um through %d repeaters" \
    [[$iterm getInst] getName] [[$iterm getMTerm] getName] [expr {double($span) / $dbu}] $stages]
}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[[$iterm getMTerm] getName] in {CLK SE SI}} continue
    repeat_to $iterm
  }
}

if {!$netlist_only} {
# SCAN
# keep ends the core chain of the lower length whose end is nearest, so that
# the core chains stay within one flip-flop of each other.
set shortest [tcl::mathfunc::min {*}[lrange $start_lengths 0 14]]
set best ""
set best_distance inf
for {set chain 0} {$chain < 15} {incr chain} {
  if {[lindex $start_lengths $chain] != $shortest} continue
  set span [distance $request_place [location [chain_end $chain]]]
  if {$span < $best_distance} {
    set best $chain
    set best_distance $span
  }
}
set out_buffer [chain_end $best]
connect $keep SI [pin_net $out_buffer A]
connect $out_buffer A $keep_n
utl::info FLW 1044 "eco_ring_reset: $keep_name ends chain $best"

# The constraints are read again, so that they reach the new register.
read_sdc $::env(SDC)

# PLACEMENT
# Fill is taken out only around the new cells. Every cell of the start stays
# locked while the detailed placer puts the new ones into the free sites.
set window [expr {3 * $dbu}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set removed_fill 0
foreach inst $added {
  lassign [location $inst] x y
  foreach other [$block getInsts] {
    if {[[$other getMaster] getType] ne "CORE_SPACER"} continue
    set box [$other getBBox]
    if {[$box xMax] < $x - $window || [$box xMin] > $x + $window} continue
    if {[$box yMax] < $y - 2 * $row_height || [$box yMin] > $y + 2 * $row_height} continue
    odb::dbInst_destroy $other
    incr removed_fill
  }
}
set locked {}
foreach inst [$block getInsts] {
  if {$inst ni $added && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set after [cell_places]
set moved 0
set removed 0
dict for {name place} $before {
  if {![dict exists $after $name]} {
    incr removed
  } elseif {[dict get $after $name] ne $place} {
    incr moved
  }
}
if {$moved || $removed} {
  utl::error FLW 1045 "eco_ring_reset: $moved cells of the start moved and $removed were removed"
}
foreach inst $added {
  lassign [$inst getLocation] x y
  utl::info FLW 1046 [format "eco_ring_reset: added %s (%s) at %.3f %.3f" [$inst getName] \
    [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
utl::info FLW 1047 "eco_ring_reset: [llength $added] cells added, $removed_fill fill cells taken out around them"

# ROUTE
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
utl::info FLW 1048 "eco_ring_reset: [llength $touched] nets routed again"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS)/5_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
read_extraction
figures "routed"

# HOLD
# Hold is repaired only where it is short of the margin of the hold ECO.
if {[worst_slack -min] < $::env(HOLD_MARGIN)} {
  foreach inst [$block getInsts] {
    if {[register_cell $inst] || [string match ICG* [[$inst getMaster] getName]]} { $inst setDoNotTouch 1 }
  }
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -verbose
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} { $inst setDoNotTouch 0 }
  }
  detailed_route -output_drc $::env(REPORTS)/5_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
    -verbose 1
  read_extraction
  figures "after hold repair"
}

# FILL
filler_placement $fillers
global_connect
check_placement -verbose

# REPORTS
report_checks -to $stage_pins -path_delay max -corner slow -format full_clock_expanded
report_checks -to $stage_pins -path_delay min -corner fast -format full_clock_expanded
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
set report [open $::env(CHAIN_REPORT) w]
set listing [open $::env(CHAIN_LISTING) w]
puts $report [format "%-6s %-9s %7s %-10s %s" chain clock length inverted "first, last"]
for {set chain 0} {$chain < 16} {incr chain} {
  lassign [trace_chain $chain] flops inversions
  foreach flop $flops {
    puts $listing "$chain\t[$flop getName]"
  }
  set length [llength $flops]
  puts $report [format "%-6d %-9s %7d %-10s %s, %s" $chain [expr {$chain == 15 ? "ring_clk" : "core_clk"}] \
    $length [expr {$inversions % 2 ? "yes" : "no"}] [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
close $report
close $listing
utl::info FLW 1049 "eco_ring_reset: chain lengths at the end: [chain_lengths]"

}

set changes [open $::env(CHANGES) w]
foreach inst $added {
  lassign [$inst getLocation] x y
  puts $changes [format "cell %s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
foreach net $touched {
  puts $changes "net [$net getName] [llength [$net getITerms]]"
}
close $changes
if {$netlist_only} {
  write_verilog $::env(OUTPUT)
} else {
  write_db $::env(OUTPUT)
}
