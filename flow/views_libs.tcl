# The Liberty files of the flavours and memories that the layout uses, at one
# corner, read after the database.
proc read_corner_liberty {corner args} {
  set platform $::env(PLATFORM_DIR)
  set suffix [string toupper $corner]
  set flavours {}
  set memories {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK"} {
      dict set memories [$master getName] 1
    } elseif {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> tag]} {
      dict set flavours [dict get {SL SLVT L LVT R RVT} $tag] 1
    }
  }
  # The kit has two files for some groups; the first by name is taken.
  foreach flavour [dict keys $flavours] {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      set found [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${suffix}_nldm_2*.lib*]]
      read_liberty {*}$args [lindex $found 0]
    }
  }
  foreach memory [dict keys $memories] {
    read_liberty {*}$args $platform/lib/NLDM/$memory.lib
  }
}
