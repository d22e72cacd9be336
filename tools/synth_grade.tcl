# gatesyn tools/synth_grade.tcl OUT SDC SOURCES..
lassign $argv out sdc
set sources [lrange $argv 2 end]
file mkdir $out

# LIBRARIES
# Slow corner in LVT and SLVT, so that mapping and sizing take SLVT where a
# path needs it. The leakage price keeps LVT wherever time allows. The
# memories come last because the first file sets the units.
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach flavour {LVT SLVT} {
  foreach group [list SEQ_${flavour}_SS_nldm_220123.lib SIMPLE_${flavour}_SS_nldm_211120.lib.gz \
                   INVBUF_${flavour}_SS_nldm_220122.lib.gz AO_${flavour}_SS_nldm_211120.lib.gz \
                   OA_${flavour}_SS_nldm_211120.lib.gz] {
    read_liberty $lib_dir/asap7sc7p5t_$group
  }
}
foreach memory {fakeram7_256x256 fakeram_256x128 fakeram7_64x256} {
  read_liberty $lib_dir/$memory.lib
}

# CELLS
# As for release 1.0: every flip-flop needs a scan twin, and the instantiated
# ICGx1 clock gates are kept as written.
set_dont_use {DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*}
set_thread_count 8

# REGISTERS
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# DESIGN
read_rtl -top detpost {*}$sources
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out/stages
report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_cell_usage > $out/cell_usage.txt
write_register_record -flat $out/registers.tsv
write_netlist -flat -paths $out/detpost.v
