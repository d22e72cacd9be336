# Setup slack of every timed end at SS, binned, on a routed database with its
# extraction and scan enable held off as at sign-off.
set_thread_count $::env(NUM_CORES)
set platform $::env(PLATFORM_DIR)
foreach flavour {LVT SLVT RVT} {
  foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
      SIMPLE_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $flavour]
  }
}
foreach memory {fakeram7_256x256 fakeram_256x128 fakeram7_64x256} {
  read_liberty $platform/lib/NLDM/$memory.lib
}
read_db $::env(DATABASE)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)

set bounds {10 15 20 30 50 100 200}
set counts [lrepeat [expr {[llength $bounds] + 1}] 0]
set ends 0
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1e6] {
  set slack [get_property $path slack]
  set bin 0
  while {$bin < [llength $bounds] && $slack >= [lindex $bounds $bin]} { incr bin }
  lset counts $bin [expr {[lindex $counts $bin] + 1}]
  incr ends
}
if {$ends == 0} {
  utl::error FLW 1031 "report_slack_histogram: no timed ends"
}
set channel [open $::env(OUTPUT) w]
puts $channel "slack_ps\tends"
set low -inf
foreach bound [concat $bounds inf] count $counts {
  puts $channel "$low to $bound\t$count"
  set low $bound
}
close $channel
utl::info FLW 1032 "report_slack_histogram: $ends ends, worst [format %.2f [worst_slack -max]] ps"
