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
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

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
  if {$inst eq "NULL"} { utl::error FLW 990 "eco_function: no instance $name" }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 991 "eco_function: [$inst getName]/$pin is not connected"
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

proc common {first second} {
  set result {}
  foreach item $first {
    if {$item in $second} { lappend result $item }
  }
  return $result
}

proc location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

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

# The clock gate, or the port, that a clock pin's net comes from.
proc clock_source {net} {
  set driver [driver_of $net]
  if {$driver eq "NULL"} { return [lindex [lmap bterm [$net getBTerms] { $bterm getName }] 0] }
  set inst [$driver getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} { return [$inst getName] }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { return [clock_source [$iterm getNet]] }
  }
  return ""
}

proc distance {first second} {
  expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}
}

# The scan flip-flop nearest to a place among those that pass a test.
proc nearest_flop {place test} {
  set best NULL
  set best_distance inf
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    if {![{*}$test $inst]} continue
    set span [distance $place [location $inst]]
    if {$span < $best_distance} {
      set best $inst
      set best_distance $span
    }
  }
  return $best
}

# SCAN CHAINS
# Each chain is traced from its scan input port through the scan inputs of the
# flip-flops to the buffer ahead of its scan output port. Buffers and pairs of
# inverters that repair put on the way are followed, and their inversions
# counted.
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

# The flip-flops of a chain in order, and the inversions between its ports.
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { utl::error FLW 1014 "eco_function: no net at port $name" }
  $bterm getNet
}

# The cell that drives a scan output port.
proc chain_end {chain} {
  set driver [driver_of [port_net scan_out\[$chain\]]]
  if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    utl::error FLW 1015 "eco_function: scan_out\[$chain\] is not driven by a buffer"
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
      utl::error FLW 993 "eco_function: chain $chain has [llength $next] successors at [$net getName]"
    }
    lassign [lindex $next 0] inst count
    incr inversions $count
    if {$inst eq $out_buffer} { return [list $flops $inversions] }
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
# The IoU units' compare stage ends at the match register of each unit.
set match_pins [get_pins -quiet {u_nms.g_main*.u_iou.match_q*/D u_nms.g_hazard*.u_iou.match_q*/D}]
if {[llength $match_pins] != 8} {
  utl::error FLW 994 "eco_function: [llength $match_pins] match registers of IoU units, not 8"
}
proc figures {label} {
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  set compare [lindex [find_timing_paths -to $::match_pins -path_delay max -corner slow] 0]
  utl::info FLW 995 [format "eco_function: %s: setup %.1f ps, hold %.1f ps, IoU compare stage %.1f ps at SS,\
    from %s to %s" $label $setup $hold [get_property $compare slack] \
    [get_full_name [get_property $compare startpoint]] [get_full_name [get_property $compare endpoint]]]
  set field [get_pins -quiet {u_ctrl.active_any_class*/CLK}]
  if {[llength $field]} {
    set path [lindex [find_timing_paths -from $field -to $::match_pins -path_delay max -corner slow] 0]
    utl::info FLW 1017 [format "eco_function: %s: from the active field to the IoU units %.1f ps at SS, to %s" \
      $label [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  }
}
figures "start"
report_checks -to $match_pins -path_delay max -corner slow -format full_clock_expanded
utl::info FLW 996 "eco_function: chain lengths at the start: [chain_lengths]"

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
set before [cell_places]
set fillers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER" && [$master getName] ni $fillers} {
    lappend fillers [$master getName]
  }
}

set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -clock M4-M7
set_routing_layers -signal M2-M7
global_route -start_incremental

# EDITS
set added {}
set touched {}
set cell_index 0
proc touch {net} {
  global touched
  if {$net ne "NULL" && $net ni $touched} { lappend touched $net }
}
proc new_net {} {
  global cell_index
  odb::dbNet_create [ord::get_db_block] eco2_net_[incr cell_index]
}
proc new_cell {master_name place {name ""}} {
  global added cell_index
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { utl::error FLW 997 "eco_function: no cell $master_name" }
  if {$name eq ""} { set name eco2_cell_[incr cell_index] }
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation {*}$place
  $inst setPlacementStatus PLACED
  lappend added $inst
  return $inst
}
# A copy takes the drive of its original, within the cells that the flow may
# choose.
proc allowed {master} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $master]} {
      regsub {x(p\d+|1p\d+)_} $master {x1_} master
      return $master
    }
  }
  return $master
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

# A copy of the logic of one register bit: the cells between its D pin and
# the nets in the map, which are replaced by their mapped nets. Cells that do
# not depend on those nets, such as the enable and reset terms, are shared.
# An inverter that already hangs on a mapped net is used, not copied.
proc copy_cone {net map place} {
  global copied
  if {[dict exists $map $net]} { return [dict get $map $net] }
  if {[info exists copied($net)]} { return $copied($net) }
  set driver [driver_of $net]
  if {$driver eq "NULL" || [register_cell [$driver getInst]]} { return $net }
  set inst [$driver getInst]
  set inputs {}
  set changed 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set source [copy_cone [$iterm getNet] $map $place]
    if {$source ne [$iterm getNet]} { set changed 1 }
    lappend inputs [[$iterm getMTerm] getName] $source
  }
  if {!$changed} { return $net }
  set master [[$inst getMaster] getName]
  if {[llength $inputs] == 2 && [regexp {^(INV|BUF)} $master -> kind]} {
    foreach iterm [[lindex $inputs 1] getITerms] {
      set other [$iterm getInst]
      if {[$iterm isInputSignal] && [string match $kind* [[$other getMaster] getName]]} {
        set copied($net) [pin_net $other Y]
        return $copied($net)
      }
    }
  }
  set copy [new_cell [allowed $master] $place]
  foreach {pin source} $inputs { connect $copy $pin $source }
  set output [new_net]
  connect $copy [[$driver getMTerm] getName] $output
  set copied($net) $output
  return $output
}

# NEW REGISTERS
# The reference netlist gives the names of the registers that the patched RTL
# adds. Each new flip-flop copies a bit of the register beside it in the RTL:
# master, clock gate, enable and reset terms, with its own output and its own
# source mapped in. Bit 421, the least significant bit of iou_thr, is taken
# in each configuration copy: it resets to 0 as the new field does, and its
# flip-flops sit on the side of the block nearest the IoU units.
set reference_names {}
set channel [open $::env(REFERENCE_REGISTERS)]
foreach line [split [read $channel] \n] {
  if {[string match #* $line] || $line eq ""} continue
  set instance [lindex [split $line \t] 2]
  if {$instance ne "-" && [$block findInst $instance] eq "NULL"} { lappend reference_names $instance }
}
close $channel
set templates {
  {u_ring.hold_any_class$_DFFE_PP_} {u_ring.hold\[421\]$_DFFE_PP_}
    {{u_ring.chain\[421\]$_SDFFE_PP0P_} {u_ring.chain\[431\]$_SDFFE_PP0P_}}
  {u_ring.stage_any_class$_DFFE_PP_} {u_ring.stage_cfg\[421\]$_DFFE_PP_}
    {{u_ring.hold\[421\]$_DFFE_PP_} {u_ring.hold_any_class$_DFFE_PP_}}
  {u_ctrl.active_any_class$_DFFE_PP_} {u_ctrl.active_cfg\[421\]$_DFFE_PP_}
    {{u_ring.stage_cfg\[421\]$_DFFE_PP_} {u_ring.stage_any_class$_DFFE_PP_}}
}
if {[lsort $reference_names] ne [lsort [lmap {name template sources} $templates { set name }]]} {
  utl::error FLW 998 "eco_function: the reference adds the registers {$reference_names}"
}

proc iou_units {} {
  set units {}
  foreach match $::match_pins {
    lappend units [[[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $match]]] getName]
  }
  return $units
}
set new_flops {}
foreach {name template_name sources} $templates {
  set template [find_inst $template_name]
  set place [location $template]
  set gate [clock_source [pin_net $template CLK]]
  set clock_net [pin_net [nearest_flop $place [list apply {{gate inst} {
    expr {[clock_source [[$inst findITerm CLK] getNet]] eq $gate}}} $gate]] CLK]
  set enable_net [pin_net [nearest_flop $place [list apply {{inst} { return 1 }}]] SE]
  set flop [new_cell [[$template getMaster] getName] $place $name]
  connect $flop CLK $clock_net
  connect $flop SE $enable_net
  set output [new_net]
  connect $flop QN $output
  dict set flop_places $name $place
  dict set flop_templates $name [list $template $sources]
  lappend new_flops $flop
  utl::info FLW 1000 "eco_function: $name on clock net [$clock_net getName] of gate $gate, like [$template getName]"
}
foreach flop $new_flops {
  lassign [dict get $flop_templates [$flop getName]] template sources
  set map [dict create [pin_net $template QN] [pin_net $flop QN]]
  foreach {from to} $sources {
    dict set map [pin_net [find_inst $from] QN] [pin_net [find_inst $to] QN]
  }
  array unset copied
  connect $flop D [copy_cone [pin_net $template D] $map [dict get $flop_places [$flop getName]]]
}

# CHAIN BIT 431
# A capture now loads the field into chain bit 431, where it loaded 0: the new
# term is ORed into the bit's next state.
proc buffered_port {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  set loads [input_pins $net]
  if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    utl::error FLW 1001 "eco_function: port $name does not drive one buffer"
  }
  pin_net [[lindex $loads 0] getInst] Y
}
# The true value of a flip-flop, from an inverter on its QN.
proc true_value {flop} {
  set output [pin_net $flop QN]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal] && [string match INV* [[[$iterm getInst] getMaster] getName]]} {
      return [pin_net [$iterm getInst] Y]
    }
  }
  set inverter [new_cell INVx1_ASAP7_75t_L [location $flop]]
  connect $inverter A $output
  set value [new_net]
  connect $inverter Y $value
  return $value
}
set hold_flop [find_inst {u_ring.hold_any_class$_DFFE_PP_}]
set hold_value [true_value $hold_flop]
set chain_top [find_inst {u_ring.chain\[431\]$_SDFFE_PP0P_}]
set old_next [pin_net $chain_top D]
set capture [new_cell AO31x2_ASAP7_75t_L [location $chain_top]]
connect $capture A1 [buffered_port ring_rst_n]
connect $capture A2 [buffered_port ring_capture]
connect $capture A3 $hold_value
connect $capture B $old_next
set next [new_net]
connect $capture Y $next
connect $chain_top D $next

# IOU UNITS
# In each unit one OR gate joins the class mismatch and the invalid terms. Its
# output is ANDed with (not any_class or invalid), so that with the field at 1
# only the invalid terms remain.
set any_class_n [pin_net [find_inst {u_ctrl.active_any_class$_DFFE_PP_}] QN]
set class_bits {64 65 66}
foreach unit [iou_units] {
  if {[regexp {g_main\\?\[(\d)\\?\]} $unit -> slot]} {
    set classes [concat [lmap bit $class_bits { format {u_nms.bank_cand\[%d\]$_DFF_P_} $bit }] \
      [lmap bit $class_bits { format {u_nms.bank_slot\[%d\]\[%d\]$_DFF_P_} $slot $bit }]]
  } elseif {[regexp {g_hazard\\?\[(\d)\\?\]} $unit -> slot]} {
    set classes [concat [lmap bit $class_bits { format {u_nms.cur\[%d\]$_DFFE_PP_} $bit }] \
      [lmap bit $class_bits { format {u_nms.tail\[%d\]\[%d\]$_DFF_P_} $slot $bit }]]
  } else {
    utl::error FLW 1003 "eco_function: unknown IoU unit $unit"
  }
  foreach name $classes { find_inst $name }
  set classes [lmap name $classes { [find_inst $name] getName }]

  # The net of least support in the match cone that sees every class bit.
  set best NULL
  set best_size inf
  set cone [list [pin_net [find_inst $unit] D]]
  set seen {}
  while {[llength $cone]} {
    set cone [lassign $cone net]
    if {$net in $seen} continue
    lappend seen $net
    set driver [driver_of $net]
    if {$driver eq "NULL" || [register_cell [$driver getInst]]} continue
    set regs [support $net]
    if {[llength [common $classes $regs]] != 6} continue
    if {[llength $regs] < $best_size} {
      set best $net
      set best_size [llength $regs]
    }
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend cone [$iterm getNet] }
    }
  }
  set gate [[driver_of $best] getInst]
  if {![regexp {^OR[2-5]x} [[$gate getMaster] getName]]} {
    utl::error FLW 1004 "eco_function: $unit joins its class bits in [$gate getName] ([[$gate getMaster] getName])"
  }
  set invalid {}
  foreach iterm [$gate getITerms] {
    if {![$iterm isInputSignal]} continue
    set regs [support [$iterm getNet]]
    if {![llength [common $classes $regs]]} {
      lappend invalid [$iterm getNet]
    }
  }
  switch [llength $invalid] {
    1 { set master OA21x2_ASAP7_75t_L; set pins {A1 A2 B} }
    2 { set master OA31x2_ASAP7_75t_L; set pins {A1 A2 A3 B1} }
    default { utl::error FLW 1005 "eco_function: $unit has [llength $invalid] invalid terms beside its class bits" }
  }
  set loads [input_pins $best]
  set term [new_cell $master [location $gate]]
  set output [new_net]
  foreach iterm $loads {
    set load [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    connect $load $pin $output
  }
  foreach pin $pins source [list {*}$invalid $any_class_n $best] { connect $term $pin $source }
  connect $term Y $output
  utl::info FLW 1006 "eco_function: $unit: [$gate getName] ([[$gate getMaster] getName]) gated by [$term getName]\
    ([llength $invalid] invalid terms, [llength $loads] loads)"
}

# The active copy sits beside the configuration that it copies, about 100 um
# from the IoU units. A repeater beside it takes the IoU units, and the scan
# chain, off its output, and more repeaters follow every 60 um along the
# straight line.
set step [expr {60 * $dbu}]
set active_flop [find_inst {u_ctrl.active_any_class$_DFFE_PP_}]
set far_loads {}
foreach iterm [input_pins $any_class_n] {
  if {[string match eco2_cell_* [[$iterm getInst] getName]] && [regexp {^OA} [[[$iterm getInst] getMaster] getName]]} {
    lappend far_loads $iterm
  }
}
set centre_x [expr {round([::tcl::mathop::+ 0 {*}[lmap iterm $far_loads { lindex [location [$iterm getInst]] 0 }]] / double([llength $far_loads]))}]
set centre_y [expr {round([::tcl::mathop::+ 0 {*}[lmap iterm $far_loads { lindex [location [$iterm getInst]] 1 }]] / double([llength $far_loads]))}]
lassign [location $active_flop] start_x start_y
set span [distance [list $start_x $start_y] [list $centre_x $centre_y]]
set stages [expr {int(ceil(double($span) / $step))}]
set source $any_class_n
set active_buffered ""
for {set stage 0} {$stage <= $stages} {incr stage} {
  set fraction [expr {$stages ? double($stage) / $stages : 1.0}]
  set place [list [expr {round($start_x + $fraction * ($centre_x - $start_x))}] \
    [expr {round($start_y + $fraction * ($centre_y - $start_y))}]]
  set repeater [new_cell BUFx4_ASAP7_75t_L $place]
  connect $repeater A $source
  set source [new_net]
  connect $repeater Y $source
  if {$active_buffered eq ""} { set active_buffered $source }
}
foreach iterm $far_loads {
  connect [$iterm getInst] [[$iterm getMTerm] getName] $source
}
utl::info FLW 1016 [format "eco_function: any_class reaches %d IoU gates over %.0f um through %d repeaters" \
  [llength $far_loads] [expr {double($span) / $dbu}] [expr {$stages + 1}]]

# SCAN
# The hold copy ends chain 15 (ring_clk). Each core copy ends a different core
# chain of the lower length, the one whose end is nearest, so that the core
# chains stay within one flip-flop of each other.
proc append_to_chain {chain flop {output ""}} {
  set out_buffer [chain_end $chain]
  set last [pin_net $out_buffer A]
  connect $flop SI $last
  connect $out_buffer A [expr {$output eq "" ? [pin_net $flop QN] : $output}]
  utl::info FLW 1007 "eco_function: [$flop getName] ends chain $chain"
}
set lengths [chain_lengths]
append_to_chain 15 $hold_flop
set shortest [::tcl::mathfunc::min {*}[lrange $lengths 0 14]]
set free_chains {}
for {set chain 0} {$chain < 15} {incr chain} {
  if {[lindex $lengths $chain] == $shortest} { lappend free_chains $chain }
}
foreach name {{u_ring.stage_any_class$_DFFE_PP_} {u_ctrl.active_any_class$_DFFE_PP_}} {
  set flop [find_inst $name]
  set best ""
  set best_distance inf
  foreach chain $free_chains {
    set span [distance [location $flop] [location [chain_end $chain]]]
    if {$span < $best_distance} {
      set best $chain
      set best_distance $span
    }
  }
  if {$best eq ""} { utl::error FLW 1008 "eco_function: no core chain of $shortest flip-flops left" }
  append_to_chain $best $flop [expr {$flop eq $active_flop ? $active_buffered : ""}]
  set free_chains [lsearch -all -inline -not -exact $free_chains $best]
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
  utl::info FLW 1018 [format "eco_function: %s/%s reached over %.0f um through %d repeaters" \
    [[$iterm getInst] getName] [[$iterm getMTerm] getName] [expr {double($span) / $dbu}] $stages]
}
foreach inst $added {
  if {[regexp {^BUF} [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[[$iterm getMTerm] getName] in {CLK SE}} continue
    repeat_to $iterm
  }
}

# The constraints are read again, so that they reach the new registers.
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
  utl::error FLW 1009 "eco_function: $moved cells of the start moved and $removed were removed"
}
foreach inst $added {
  lassign [$inst getLocation] x y
  utl::info FLW 1010 [format "eco_function: added %s (%s) at %.3f %.3f" [$inst getName] \
    [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
utl::info FLW 1011 "eco_function: [llength $added] cells added, $removed_fill fill cells taken out around them"

# ROUTE
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
utl::info FLW 1012 "eco_function: [llength $touched] nets routed again: [lsort [lmap net $touched { $net getName }]]"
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
report_checks -to $match_pins -path_delay max -corner slow -format full_clock_expanded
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
utl::info FLW 1013 "eco_function: chain lengths at the end: [chain_lengths]"

# The added cells and the nets routed again, for the record and its picture.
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
write_db $::env(OUTPUT)
