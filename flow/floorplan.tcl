set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set core_width [expr {$core_x1 - $core_x0}]

# GRID
# Macros sit on the site grid in x. In y they keep to 2.16 um, which is both
# a whole number of rows and of M4 tracks, so their M4 pins land on track.
set site_width 0.054
set macro_pitch_y 2.16

proc snap {value pitch origin} {
  expr {$origin + round(($value - $origin) / $pitch) * $pitch}
}

proc snap_up {value pitch origin} {
  expr {$origin + ceil(($value - $origin) / $pitch - 1e-6) * $pitch}
}

proc snap_down {value pitch origin} {
  expr {$origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch}
}

# MACROS BY UNIT
proc memories {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    if {![regexp $pattern [$inst getName] -> index]} continue
    lappend found [list $index $inst]
  }
  lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }
}

# Names keep the netlist's escapes, as in u_records.g_bank\[2\].u_sram.u_macro.
set record_store [memories fakeram7_256x256 {^u_records\..*g_bank\\?\[(\d+)\\?\]}]
set kept_store [memories fakeram7_64x256 {^u_kept\..*g_half\\?\[(\d+)\\?\]}]
set buffer_a [memories fakeram_256x128 {^u_buf_a\..*g_col\\?\[(\d+)\\?\]}]
set buffer_b [memories fakeram_256x128 {^u_buf_b\..*g_col\\?\[(\d+)\\?\]}]
foreach {name list count} [list record_store $record_store 4 kept_store $kept_store 2 \
                             buffer_a $buffer_a 4 buffer_b $buffer_b 4] {
  if {[llength $list] != $count} {
    utl::error FLW 901 "floorplan: found [llength $list] macros of $name, expected $count"
  }
}

# CHANNELS
# A channel gives one micron of width to every 35 signal pins that face it.
# That is 15 um for one 256x256 or 64x256 edge and 8 um for one 256x128 edge.
set pins_per_micron 35.0

proc signal_pins {inst} {
  set count 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    incr count
  }
  return $count
}

proc macro_width {inst} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  expr {double([[$inst getMaster] getWidth]) / $dbu}
}

proc macro_height {inst} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  expr {double([[$inst getMaster] getHeight]) / $dbu}
}

proc channel {args} {
  upvar pins_per_micron pins_per_micron site_width site_width
  set pins 0
  foreach inst $args { incr pins [signal_pins $inst] }
  expr {ceil($pins / $pins_per_micron / $site_width) * $site_width}
}

# NORTH ROW
# West to east: the four record store banks with their pins towards the
# channel between banks 1 and 2, above the decoder that reads them, then the
# kept store halves back to back with their pins outward (R0 west, MY east).
# The row is flush with the core's north-east corner, and the ingress column
# takes what is left in the west.
lassign $record_store bank0 bank1 bank2 bank3
lassign $kept_store half0 half1
set north_row [list \
  [list $bank0 MY] [list channel [channel $bank0]] [list $bank1 MY] \
  [list channel [channel $bank1 $bank2]] [list $bank2 R0] [list channel [channel $bank3]] [list $bank3 R0] \
  [list channel [channel $half0]] [list $half0 R0] [list $half1 MY] \
  [list channel [channel $half1]]]

# SOUTH ROW
# The merge logic reads and writes every run buffer, and stands in a channel
# between two groups of four. Every run buffer faces that channel with its
# pins across one channel of its own, so that no net crosses its own macro.
# Buffers A and B alternate. The read data pins fill the lowest quarter of a
# macro's pin edge, so the A buffers stand upside down (R180 in the west
# group, MX in the east), which sends half of the read data out at the top.
set merge_channel 70.0
set south_row {}
foreach a_column $buffer_a b_column $buffer_b index {0 1 2 3} {
  if {$index < 2} {
    lappend south_row [list $a_column R180] [list channel [channel $a_column]] \
      [list $b_column MY]
    lappend south_row [list channel [expr {$index == 1 ? $merge_channel : [channel $b_column]}]]
  } else {
    if {$index == 3} {
      lappend south_row [list channel [channel $a_column]]
    }
    lappend south_row [list $a_column MX] [list channel [channel $b_column]] [list $b_column R0]
  }
}

proc row_width {row} {
  set width 0.0
  foreach item $row {
    lassign $item what value
    if {$what eq "channel"} {
      set width [expr {$width + $value}]
    } else {
      set width [expr {$width + [macro_width $what]}]
    }
  }
  return $width
}

set report [open $::env(REPORTS_DIR)/floorplan_channels.txt w]
puts $report [format "%-6s %-36s %-6s %8s %8s" row item orient x_um width_um]

# A macro mirrored in y keeps its pins on the M4 tracks only if it is raised
# by a fraction of the track pitch.
proc flip_shift {inst y} {
  set offset 0.012
  set pitch 0.048
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set master [$inst getMaster]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set centre [expr {([$master getHeight] - ([$box yMin] + [$box yMax]) / 2.0) / $dbu}]
    break
  }
  set steps [expr {($y + $centre - $offset) / $pitch}]
  expr {(ceil($steps - 1e-6) - $steps) * $pitch}
}

# Macros of a pair abut exactly, since a gap narrower than a site would leave
# their obstructions closer than the metal spacing. Each pair starts on the
# site grid.
proc place_row {row x y_top_or_bottom align report row_name} {
  upvar site_width site_width core_x0 core_x0 core_y0 core_y0 macro_pitch_y pitch_y
  set previous channel
  foreach item $row {
    lassign $item what value
    if {$what eq "channel"} {
      puts $report [format "%-6s %-36s %-6s %8.3f %8.3f" $row_name channel - $x $value]
      set x [expr {$x + $value}]
      set previous channel
      continue
    }
    if {$previous eq "channel"} {
      set x [snap_up $x $site_width $core_x0]
    }
    if {$align eq "top"} {
      set y [snap_down [expr {$y_top_or_bottom - [macro_height $what]}] $pitch_y $core_y0]
    } else {
      set y $y_top_or_bottom
    }
    if {$value in {R180 MX}} {
      set y [expr {$y + [flip_shift $what $y]}]
    }
    place_macro -macro_name [$what getName] -location [list $x $y] -orientation $value -exact
    $what setPlacementStatus FIRM
    puts $report [format "%-6s %-36s %-6s %8.3f %8.3f" $row_name [[$what getMaster] getName] $value $x [macro_width $what]]
    set x [expr {$x + [macro_width $what]}]
    set previous macro
  }
  return $x
}

set north_width [row_width $north_row]
set south_width [row_width $south_row]
set north_start [expr {$core_x1 - $north_width}]
place_row $north_row $north_start $core_y1 top $report north

# The merge channel stands below the channel in which the record store's
# pins meet, so that the logic of both shares one open column from the south
# edge to the north edge.
set spine_x [expr {(double([[$bank1 getBBox] xMax]) + double([[$bank2 getBBox] xMin])) / 2 / $dbu}]
set west_width [row_width [lrange $south_row 0 [expr {[lsearch -exact $south_row [list channel $merge_channel]] - 1}]]]
set south_start [snap [expr {$spine_x - $merge_channel / 2 - $west_width}] $site_width $core_x0]
set south_end [place_row $south_row $south_start $core_y0 bottom $report south]

puts $report ""
puts $report [format "core width %.3f um" $core_width]
puts $report [format "north row %.3f um of macros and channels, ingress column %.3f um" \
  $north_width [expr {$north_start - $core_x0}]]
puts $report [format "south row %.3f um from %.3f, east column %.3f um" \
  $south_width $south_start [expr {$core_x1 - $south_end}]]
close $report
if {$north_width > $core_width || $south_end > $core_x1 + 1e-6} {
  utl::error FLW 902 "floorplan: the macro rows do not fit the core width of $core_width um"
}

# SLIVERS
# A macro on the track grid can end a row or two short of the north edge.
# Those rows are too thin to be of use, so the placer is kept out of them.
foreach inst [concat $record_store $kept_store] {
  set box [$inst getBBox]
  if {[$core yMax] - [$box yMax] > 0 && [$core yMax] - [$box yMax] < round(3.0 * $dbu)} {
    set blockage [odb::dbBlockage_create $block [$box xMin] [$box yMax] [$box xMax] [$core yMax]]
    $blockage setSoft
  }
}

# CHANNEL MOUTHS
# The placer fills the channels up to their mouths on the band between the
# rows, where the pins' wires turn. Soft blockages keep global placement out
# of the last 12 um, and leave them to buffers and legalization.
set mouth_depth 12.0
proc soft_blockage {x0 y0 x1 y1} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set blockage [odb::dbBlockage_create [ord::get_db_block] \
    [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  $blockage setSoft
}

set north_bottom [tcl::mathfunc::min {*}[lmap inst $record_store { expr {double([[$inst getBBox] yMin]) / $dbu} }]]
set south_top [tcl::mathfunc::max {*}[lmap inst [concat $buffer_a $buffer_b] { expr {double([[$inst getBBox] yMax]) / $dbu} }]]
foreach {row_macros mouth_y0 mouth_y1} [list $record_store $north_bottom [expr {$north_bottom + $mouth_depth}] \
                                           [concat $buffer_a $buffer_b] [expr {$south_top - $mouth_depth}] $south_top] {
  set edges [lsort -real [concat {*}[lmap inst $row_macros {
    list [expr {double([[$inst getBBox] xMin]) / $dbu}] [expr {double([[$inst getBBox] xMax]) / $dbu}]
  }]]]
  for {set index 1} {$index < [llength $edges] - 1} {incr index 2} {
    set gap_x0 [lindex $edges $index]
    set gap_x1 [lindex $edges [expr {$index + 1}]]
    if {$gap_x1 - $gap_x0 > 4.0} {
      soft_blockage $gap_x0 $mouth_y0 $gap_x1 $mouth_y1
    }
  }
}

# EGRESS
# The detection outputs leave straight from flip-flops with 340 ps of the
# period outside the block, and det_ready reaches every output register. The
# egress registers are kept in an inclusive region at the east edge between
# the run buffers and the kept store, beside the detection pins.
set kept_bottom [tcl::mathfunc::min {*}[lmap inst $kept_store { expr {double([[$inst getBBox] yMin]) / $dbu} }]]
set egress_width 48.0
set egress_box [list [expr {$core_x1 - $egress_width}] $south_top $core_x1 $kept_bottom]
set region [odb::dbRegion_create $block egress]
$region setRegionType INCLUSIVE
odb::dbBox_create $region {*}[lmap value $egress_box { expr {round($value * $dbu)} }]
set group [odb::dbGroup_create $region egress]
foreach inst [$block getInsts] {
  if {[string match u_egress.* [$inst getName]]} { $group addInst $inst }
}

# PINS
# The clock enters at the south edge in the middle of the merge channel, near
# the core's centre, beside the root gate. Scan ports are spread along the
# south edge west of the run buffers, chain 15 (ring) first.
set die [$block getDieArea]
set die_y0 [expr {double([$die yMin]) / $dbu}]
set clock_x0 [expr {double([[[lindex $buffer_b 1] getBBox] xMax]) / $dbu}]
set clock_x1 [expr {double([[[lindex $buffer_a 2] getBBox] xMin]) / $dbu}]
set clock_x [expr {($clock_x0 + $clock_x1) / 2}]
place_pin -pin_name core_clk -layer M5 -location [list [snap $clock_x 0.048 0.012] $die_y0] -force_to_die_boundary
place_pin -pin_name core_rst_n -layer M5 -location [list [snap [expr {$clock_x - 2.0}] 0.048 0.012] $die_y0] -force_to_die_boundary

set scan_order [list scan_in\[15\] scan_out\[15\]]
for {set chain 0} {$chain < 15} {incr chain} {
  lappend scan_order scan_in\[$chain\] scan_out\[$chain\]
}
lappend scan_order scan_en
set scan_x0 [expr {$core_x0 + 4.0}]
set scan_step [expr {($south_start - 4.0 - $scan_x0) / ([llength $scan_order] - 1)}]
foreach port $scan_order {
  place_pin -pin_name $port -layer M5 -location [list [snap $scan_x0 0.048 0.012] $die_y0] -force_to_die_boundary
  set scan_x0 [expr {$scan_x0 + $scan_step}]
}

set ingress_column [expr {$north_start - $core_x0}]
set_io_pin_constraint -pin_names [get_ports {npu_*}] -region left:*
set_io_pin_constraint -pin_names [get_ports {det_*}] -region \
  right:[format %.3f [expr {$south_top + 2.0}]]-[format %.3f [expr {$kept_bottom - 2.0}]]
set_io_pin_constraint -pin_names [get_ports {ring_*}] -region \
  top:[format %.3f [expr {$core_x0 + 5.0}]]-[format %.3f [expr {$core_x0 + $ingress_column - 5.0}]]
place_pins -hor_layers M4 -ver_layers M5

foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus FIRM
  }
}
