# Setup slack of each endpoint at the slow corner on a saved stage, with the
# start of its worst path, for the tables by path class.
set_thread_count $::env(NUM_CORES)
read_db $::env(DATABASE)
source [file join [file dirname [info script]] views_libs.tcl]
read_corner_liberty ss
source $::env(SET_RC)
# After global routing the estimate follows the routes' guides.
if {[info exists ::env(GLOBAL_ROUTED)] && $::env(GLOBAL_ROUTED)} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
set ::clock_tree_built [expr {[info exists ::env(TREE_BUILT)] && $::env(TREE_BUILT)}]
read_sdc $::env(SDC)

set channel [open $::env(REPORT) w]
puts $channel "slack_ps\tstart\tend"
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 200]
foreach path $paths {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts $channel [format "%.1f\t%s\t%s" [get_property $path slack] $start $end]
}
close $channel
utl::info FLW 992 "report_classes: [llength $paths] endpoints within 200 ps in $::env(REPORT)"
