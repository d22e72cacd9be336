# gatesyn tools/synth.tcl OUT SDC SOURCES..
lassign $argv out sdc
set sources [lrange $argv 2 end]
file mkdir $out

# LIBRARIES
# Slow corner, LVT only. The memories come last because the first file sets the units.
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach group {SEQ_LVT_SS_nldm_220123.lib SIMPLE_LVT_SS_nldm_211120.lib.gz INVBUF_LVT_SS_nldm_220122.lib.gz
               AO_LVT_SS_nldm_211120.lib.gz OA_LVT_SS_nldm_211120.lib.gz} {
  read_liberty $lib_dir/asap7sc7p5t_$group
}
foreach memory {fakeram7_256x256 fakeram_256x128 fakeram7_64x256} {
  read_liberty $lib_dir/$memory.lib
}

# CELLS
# Every flip-flop must have a scan twin for the swap after the floorplan, so
# DFFHQx4, the latches and the flops with asynchronous pins stay out. The
# instantiated ICGx1 clock gates are kept as written.
set_dont_use {DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*}
set_thread_count 8

# REGISTERS
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Unit counts come from a second run that keeps the hierarchy. The netlist
# for layout stays flat so that its names match the constraints.
# Kept modules name their cells with a slash, so that run reads a copy of the
# constraints in which the crossing bounds use that separator too.
set by_unit [expr {[info exists ::env(SYNTH_BY_UNIT)] && $::env(SYNTH_BY_UNIT)}]
if {$by_unit} {
  set_keep_hierarchy -all -across
  set channel [open $sdc]
  set text [string map {u_clkrst.u_rst_sync. u_clkrst/u_rst_sync/ u_ring.u_req_sync. u_ring/u_req_sync/
                         u_ring.u_ack_sync. u_ring/u_ack_sync/ u_clkrst. u_clkrst/ u_ring. u_ring/} [read $channel]]
  close $channel
  set sdc $out/units.sdc
  set channel [open $sdc w]
  puts -nonewline $channel $text
  close $channel
}

# DESIGN
read_rtl -top detpost {*}$sources
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out/stages
report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_cell_usage > $out/cell_usage.txt
write_register_record -flat $out/registers.tsv
write_netlist -flat -paths $out/detpost.v
