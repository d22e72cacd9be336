# One corner a session, so that the timing view holds only that corner's delays.
set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set suffix [dict get {ss SS ff FF} $corner]
foreach flavour {LVT SLVT} {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavour}_${suffix}_nldm_2*.lib*] {
    read_liberty $lib
  }
}
foreach memory {fakeram7_256x256 fakeram_256x128 fakeram7_64x256} {
  read_liberty $platform/lib/NLDM/$memory.lib
}
read_db $::env(RESULTS)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
read_spef $::env(RESULTS)/6_final.spef

# The model counts the latency of the tree into its arcs, not a source latency.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name detpost_$corner $::env(VIEWS)/detpost_$corner.lib

if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS)/detpost.lef
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(VIEWS)/detpost.v
  file copy -force $::env(RESULTS)/6_final.spef $::env(VIEWS)/detpost.spef
}
