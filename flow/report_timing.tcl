# Setup at the slow corner on a saved stage, with the functional constraints.
set platform $::env(PLATFORM_DIR)
foreach flavour {LVT SLVT} {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavour}_SS_nldm_2*.lib*] { read_liberty $lib }
}
foreach memory {fakeram7_256x256 fakeram_256x128 fakeram7_64x256} {
  read_liberty $platform/lib/NLDM/$memory.lib
}
read_db $::env(DATABASE)
set ::clock_tree_built [expr {[info exists ::env(TREE_BUILT)] && $::env(TREE_BUILT)}]
read_sdc $::env(SDC)
source $::env(SET_RC)
estimate_parasitics -placement

report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 20000 -endpoint_path_count 1 -slack_max 0 -format end > $::env(REPORT).ends
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} > $::env(REPORT)
