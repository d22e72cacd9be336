# The timing view's minimum period of core_clk, written from a placed stage
# with the tree built and estimated wires, so that the view's bound can be
# judged before routing. One corner a session, as for the hand-off views.
set_thread_count $::env(NUM_CORES)
set corner $::env(CORNER)
read_db $::env(DATABASE)
source [file join [file dirname [info script]] views_libs.tcl]
read_corner_liberty $corner
source $::env(SET_RC)
estimate_parasitics -placement

# The constraints without driving cells, as for the hand-off views.
set ::clock_tree_built 1
set text [exec grep -v {^[[:space:]]*set_driving_cell} $::env(SDC)]
set sdc $::env(OUTPUT).sdc
set channel [open $sdc w]
puts $channel $text
close $channel
read_sdc $sdc
utl::info FLW 981 [format "view_period: %s flat setup %.1f ps, hold %.1f ps" $corner [worst_slack -max] [worst_slack -min]]

write_timing_model -library_name detpost_$corner $::env(OUTPUT)
set channel [open $::env(OUTPUT)]
set liberty [read $channel]
close $channel
set start [string first {pin("core_clk")} $liberty]
if {$start < 0 || ![regexp -start $start {timing_type\s*:\s*minimum_period\s*;\s*rise_constraint\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)} $liberty -> value]} {
  utl::error FLW 982 "view_period: $::env(OUTPUT) gives no minimum period at core_clk"
}
set bound $::env(PERIOD)
utl::info FLW 983 [format "view_period: %s view core_clk minimum period %.1f ps, bound %s ps, %s" $corner $value $bound \
  [expr {$value <= $bound ? "within" : "OVER"}]]
if {$value > $bound} {
  utl::error FLW 984 "view_period: the $corner view is over the $bound ps period"
}
