# One corner a session. With both corners loaded, the fast view took the slow
# corner's minimum periods.
set_thread_count $::env(NUM_CORES)
set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
read_db $::env(DATABASE)

source [file join [file dirname [info script]] views_libs.tcl]
read_corner_liberty $corner

# PARASITICS
# The timer sees the extraction only once it is read back, and it must be
# read ahead of the constraints, whose port budgets count from the mean clock
# arrival on these wires.
set spef $::env(VIEWS)/detpost_$corner.spef
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
read_spef $spef

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(SDC)
utl::info FLW 971 [format "views: %s setup %.1f ps, hold %.1f ps" $corner [worst_slack -max] [worst_slack -min]]

# The constraints come without driving cells, which some model writers count
# into every arc. Each input must then switch in no time.
foreach port [all_inputs] {
  if {[get_property $port slew_max] > 0} {
    utl::error FLW 972 "views: [get_full_name $port] has a driven transition"
  }
}

# TIMING MODEL
write_timing_model -library_name detpost_$corner $::env(VIEWS)/detpost_$corner.lib
