# LAYOUT
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] { read_lef $lef }
foreach memory {fakeram7_256x256 fakeram_256x128 fakeram7_64x256} { read_lef $platform/lef/$memory.lef }
read_def $::env(DEF)

# FLAVOURS
set slvt {}
set lvt {}
set rvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(FILLER|TAPCELL|DECAP)} $master]} continue
  if {[string match *_ASAP7_75t_SL $master]} {
    lappend slvt [$inst getName]
  } elseif {[string match *_ASAP7_75t_L $master]} {
    lappend lvt [$inst getName]
  } elseif {[string match *_ASAP7_75t_R $master]} {
    incr rvt
  }
}
if {![llength $slvt] || ![llength $lvt] || !$rvt} {
  error "a flavour is missing in $::env(DEF): [llength $slvt] SLVT, [llength $lvt] LVT, $rvt RVT"
}
utl::info FLW 1023 "leakage_image: [llength $slvt] SLVT and [llength $lvt] LVT cells marked, $rvt RVT cells drawn plain"

# PICTURE
# SLVT cells go in the first highlight group and LVT cells in the second, so
# the RVT cells that the ECO left everywhere else show as the plain ones.
proc draw_flavours {} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Detailed view" visible true
  foreach name $::slvt {
    gui::highlight_inst $name 0
  }
  foreach name $::lvt {
    gui::highlight_inst $name 1
  }
  gui::fit
  save_image -resolution 0.1 $::env(PICTURE)
}

gui::show draw_flavours false
