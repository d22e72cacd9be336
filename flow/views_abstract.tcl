read_db $::env(DATABASE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

proc microns {value} {
  format %.3f [expr {double($value) / $::dbu}]
}

proc rect {box} {
  return "RECT [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] ;"
}

# NETLIST
# Taps, fill and decaps carry no logic.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(VIEWS)/detpost.v

# ABSTRACT
# Every routing layer up to the top signal layer is closed over the whole
# die. Above it the supply straps are obstructions, except on the layer of
# the supply pins, which the top level joins.
set die [$block getDieArea]
set top_signal [$block getMaxRoutingLayer]
set supply_layer ""
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set supply_layer [[$box getTechLayer] getName]
  }
}
if {$supply_layer eq ""} {
  utl::error FLW 973 "views: the block has no supply pins"
}

set lef [open $::env(VIEWS)/detpost.lef w]
puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;"
puts $lef "UNITS\n  DATABASE MICRONS $dbu ;\nEND UNITS\n"
puts $lef "MACRO [$block getName]"
puts $lef "  CLASS BLOCK ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  FOREIGN [$block getName] 0 0 ;"
puts $lef "  SIZE [microns [$die dx]] BY [microns [$die dy]] ;"
# Mirrored north to south the supply straps keep their places. Mirrored east
# to west, VDD and VSS change sides within each pair of straps.
puts $lef "  SYMMETRY X ;"

# PINS
foreach bterm [$block getBTerms] {
  set use [$bterm getSigType]
  if {$use ni {POWER GROUND CLOCK}} {
    set use SIGNAL
  }
  puts $lef "  PIN [$bterm getName]"
  puts $lef "    DIRECTION [$bterm getIoType] ;"
  puts $lef "    USE $use ;"
  foreach bpin [$bterm getBPins] {
    puts $lef "    PORT"
    foreach box [$bpin getBoxes] {
      puts $lef "      LAYER [[$box getTechLayer] getName] ;"
      puts $lef "        [rect $box]"
    }
    puts $lef "    END"
  }
  puts $lef "  END [$bterm getName]"
}

# OBSTRUCTIONS
puts $lef "  OBS"
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  if {[$layer getRoutingLevel] > $top_signal} break
  puts $lef "    LAYER [$layer getName] ;"
  puts $lef "      [rect $die]"
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] <= $top_signal || [$layer getName] eq $supply_layer} continue
      puts $lef "    LAYER [$layer getName] ;"
      puts $lef "      [rect $box]"
    }
  }
}
puts $lef "  END"
puts $lef "END [$block getName]\n\nEND LIBRARY"
close $lef
