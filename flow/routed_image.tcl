# LAYOUT
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] { read_lef $lef }
foreach memory {fakeram7_256x256 fakeram_256x128 fakeram7_64x256} { read_lef $platform/lef/$memory.lef }
read_def $::env(DEF)

# PICTURE
# Labels and display colours exist only in the GUI, so the drawing runs
# inside it. Cells are drawn only at a fine resolution, so the picture is
# drawn large and scaled down afterwards, and the labels are sized for that.
proc label {x y text} {
  foreach {dx dy} {-0.3 -0.3 -0.3 0.3 0.3 -0.3 0.3 0.3} {
    gui::add_label [expr {$x + $dx}] [expr {$y + $dy}] $text center white 40
  }
  gui::add_label $x $y $text center black 40
}

proc draw_layout {} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Pin Names" visible false
  gui::set_display_controls "Misc/Detailed view" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Labels" visible true
  gui::set_display_controls "Rows/*" visible true
  gui::set_display_controls "Rows/*" color "#30303080"

  # The wires are drawn part transparent, so that the cells and the macros
  # still show beneath the upper layers.
  foreach {layer color} {M1 #4060ff70 M2 #ff404070 M3 #40ff4070 M4 #d0ff4070 M5 #ff308070 M6 #30d0ff70 M7 #ff90c070} {
    gui::set_display_controls Layers/$layer color $color
  }

  # Macros by store
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[regexp {^u_records\.g_bank\\?\[(\d)} $name -> index]} {
      set lines [list record "bank $index"]
    } elseif {[regexp {^u_kept\.g_half\\?\[(\d)} $name -> index]} {
      set lines [list kept "half $index"]
    } elseif {[regexp {^u_buf_([ab])\.g_col\\?\[(\d)} $name -> buffer index]} {
      set lines [list "run [string toupper $buffer]" "col $index"]
    } else {
      error "no label for macro $name"
    }
    set box [$inst getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    gui::highlight_inst $name 5
    label $x [expr {$y + 2.5}] [lindex $lines 0]
    label $x [expr {$y - 2.5}] [lindex $lines 1]
  }

  gui::fit
  save_image -resolution 0.1 $::env(PICTURE)
}

gui::show draw_layout false
