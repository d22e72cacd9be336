# Each mode's constraints as the routed block resolves them, with the port
# budgets tied to the register nearest the mean clock arrival at both corners,
# so that the file stands without the helper that the project's SDC sources.
set_thread_count $::env(NUM_CORES)
read_db $::env(DATABASE)

source [file join [file dirname [info script]] views_libs.tcl]
define_corners ss ff
foreach corner {ss ff} {
  read_corner_liberty $corner -corner $corner
  read_spef -corner $corner $::env(VIEWS)/detpost_$corner.spef
}

set ::clock_tree_built 1
read_sdc $::env(SDC)
write_sdc $::env(OUTPUT)

# write_sdc names the first corner's library in every driving cell, and no
# library of that name exists at the fast corner. The name is dropped so
# that the cell resolves at whichever corner reads the file.
set file [open $::env(OUTPUT)]
set text [read $file]
close $file
set count [regsub -all -line {^(set_driving_cell) -library \S+ } $text {\1 } text]
set file [open $::env(OUTPUT) w]
puts -nonewline $file $text
close $file
utl::info FLW 974 "views: [file tail $::env(OUTPUT)] with $count driving cells"
