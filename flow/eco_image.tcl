# LAYOUT
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] { read_lef $lef }
foreach memory {fakeram7_256x256 fakeram_256x128 fakeram7_64x256} { read_lef $platform/lef/$memory.lef }
read_def $::env(DEF)

# CHANGES
set cells {}
set nets {}
set channel [open $::env(CHANGES)]
foreach line [split [read $channel] \n] {
  switch -- [lindex $line 0] {
    cell { lappend cells [lrange $line 1 end] }
    net { lappend nets [lindex $line 1] }
  }
}
close $channel
if {![llength $cells] || ![llength $nets]} {
  error "no added cells or rerouted nets in $::env(CHANGES)"
}

# PICTURE
# The standard cells and the other wires are left out, so that the nets that
# were routed again and a ring at each added cell stand out against the
# macros. The picture is drawn large and scaled down afterwards.
proc draw_changes {} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Labels" visible true
  foreach name $::nets {
    if {[[ord::get_db_block] findNet $name] ne "NULL"} { gui::highlight_net $name 3 }
  }
  foreach cell $::cells {
    lassign $cell name master x y
    gui::add_label $x $y o center yellow 60
  }
  gui::fit
  save_image -resolution 0.1 $::env(PICTURE)
}

gui::show draw_changes false
