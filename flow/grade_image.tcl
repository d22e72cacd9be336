# LAYOUT
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] { read_lef $lef }
foreach memory {fakeram7_256x256 fakeram_256x128 fakeram7_64x256} { read_lef $platform/lef/$memory.lef }
read_def $::env(DEF)

set slvt {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(FILLER|TAPCELL|DECAP)} $master]} continue
  if {[string match *_ASAP7_75t_SL $master]} { lappend slvt [$inst getName] }
}
if {![llength $slvt]} {
  error "no SLVT cell in $::env(DEF)"
}
utl::info FLW 991 "grade_image: [llength $slvt] SLVT cells marked"

# PICTURE
# The cells are drawn without wires, with the SLVT cells highlighted, so
# that the placement of the threshold flavours shows against the macros.
# The picture is drawn large and scaled down afterwards.
proc draw_flavours {} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Detailed view" visible true
  foreach name $::slvt {
    gui::highlight_inst $name 0
  }
  gui::fit
  save_image -resolution 0.1 $::env(PICTURE)
}

gui::show draw_flavours false
