# LIBRARIES
# One corner a session, every flavour, one Liberty file a group.
set platform $::env(PLATFORM_DIR)
set suffix $::env(CORNER)
foreach flavour {LVT SLVT RVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
      SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $flavour $suffix]
  }
}
foreach memory {fakeram7_256x256 fakeram_256x128 fakeram7_64x256} {
  read_liberty $platform/lib/NLDM/$memory.lib
}
read_db $::env(DATABASE)
set ::clock_tree_built 1
set ::flow_scan_free 1
read_sdc $::env(SDC)

# LEAKAGE BY CELL
# Standard cells alone, split by flavour and by the unit at the top of the
# cell's name. A cell without a Liberty cell stops the report.
set corner [sta::cmd_corner]
set totals [dict create]
set cells 0
set memories 0.0
set skipped [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set cell [get_cells [$inst getName]]
  if {[get_lib_cells -quiet -of_objects $cell] eq ""} {
    if {[$master getType] eq "CORE"} {
      utl::error FLW 1021 "report_leakage: [$inst getName] has no Liberty cell [$master getName]"
    }
    dict incr skipped [$master getName]
    continue
  }
  set leakage [lindex [sta::instance_power $cell $corner] 2]
  if {[$master getType] eq "BLOCK"} {
    set memories [expr {$memories + $leakage}]
    continue
  }
  set flavour other
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> tag]} {
    set flavour [dict get {SL SLVT L LVT R RVT} $tag]
  }
  set unit [lindex [split [$inst getName] .] 0]
  if {![string match u_* $unit]} { set unit top }
  if {![dict exists $totals "$flavour\t$unit"]} { dict set totals "$flavour\t$unit" 0.0 }
  dict set totals "$flavour\t$unit" [expr {[dict get $totals "$flavour\t$unit"] + $leakage}]
  incr cells
}

set channel [open $::env(OUTPUT) w]
puts $channel "corner\tflavour\tunit\tleakage_mW"
set sum 0.0
dict for {key value} $totals {
  puts $channel [format "%s\t%s\t%.6f" $suffix $key [expr {$value * 1e3}]]
  set sum [expr {$sum + $value}]
}
close $channel
utl::info FLW 1022 [format "report_leakage: %s: standard cells %.4f mW in %d cells, memories %.4f mW" \
  $suffix [expr {$sum * 1e3}] $cells [expr {$memories * 1e3}]]
dict for {name count} $skipped {
  utl::info FLW 1023 "report_leakage: $count cells of $name have no Liberty cell and no leakage"
}
report_power
