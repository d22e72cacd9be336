source $::env(LAYOUT_DIR)/floorplan.tcl

# PINS OF RELEASE 1.2
# The grade takes the place of release 1.2, so every signal pin goes where it
# is in the final layout of 1.2 (grade_1634/pins.tsv, from make grade-pins).
# The placement of pins above depends on the netlist and would order the NPU,
# detection and ring pins differently.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set channel [open $::env(GRADE_PINS)]
set placed 0
while {[gets $channel line] >= 0} {
  if {[string match "#*" $line]} continue
  lassign [split $line "\t"] name layer_name x0 y0 x1 y1
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 958 "floorplan: the design has no pin $name"
  }
  set layer [$tech findLayer $layer_name]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer {*}[lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }]
  $bpin setPlacementStatus FIRM
  incr placed
}
close $channel
set signal_pins [llength [lsearch -all -not -regexp [lmap bterm [$block getBTerms] { $bterm getSigType }] {POWER|GROUND}]]
if {$placed != $signal_pins} {
  utl::error FLW 959 "floorplan: $placed pins in $::env(GRADE_PINS) against $signal_pins signal pins in the design"
}
utl::info FLW 960 "floorplan: $placed pins placed as in release 1.2"
