set failures {}
proc verdict {ok key message} {
  global failures
  puts [format "%-6s %s" [expr {$ok ? "ok" : "FAIL"}] $message]
  if {!$ok} { lappend failures $key }
}

# PENDING MISSES
# A router DRC or a negative slack passes while signoff/pending lists it under
# route_drc, route_setup_slack or route_hold_slack.
set pending {}
if {[file exists $::env(PENDING)]} {
  set file [open $::env(PENDING)]
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*([^\s#:]+)\s} $line -> key]} { lappend pending $key }
  }
  close $file
}

# DESIGN
set platform $::env(PLATFORM_DIR)
read_db $::env(DATABASE)
define_corners slow fast
# Every flavour, one Liberty file a group, so that a swapped cell never lacks
# its timing arcs.
foreach {corner suffix} {slow SS fast FF} {
  foreach flavour {LVT SLVT RVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
        SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_[format $group $flavour $suffix]
    }
  }
  foreach memory {fakeram7_256x256 fakeram_256x128 fakeram7_64x256} {
    read_liberty -corner $corner $platform/lib/NLDM/$memory.lib
  }
}

# PARASITICS
# The timer sees the extraction only once it is read back, one corner at a
# time. It is read ahead of the constraints, whose port budgets count from the
# registers' mean clock arrival with these wires.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF)
}

# CONSTRAINTS
# Every query of the constraints that finds nothing is counted.
set unmatched 0
foreach query {get_ports get_pins get_cells get_clocks get_nets} {
  rename $query original_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [uplevel 1 [list original_QUERY {*}$args]]
    if {![llength $found] && "-quiet" ni $args} {
      incr ::unmatched
      puts "unmatched: QUERY $args"
    }
    return $found
  }]
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
verdict [expr {$unmatched == 0}] constraints "every constraint matches ($unmatched queries found nothing)"

# LIBERTY
set block [ord::get_db_block]
set missing 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ni {CORE BLOCK}} continue
  if {[get_lib_cells -quiet -of_objects [get_cells -quiet [$inst getName]]] eq ""} {
    incr missing
    if {$missing <= 10} { puts "no Liberty cell: [$inst getName] [[$inst getMaster] getName]" }
  }
}
verdict [expr {$missing == 0}] liberty "every cell and macro has a Liberty cell ($missing without)"

# ENDPOINTS
set report [file join $::env(REPORTS) check_setup.txt]
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops > $report
set file [open $report]
set lines [split [string trim [read $file]] \n]
close $file
set problems [llength [lsearch -all -regexp $lines {^\s*Warning}]]
verdict [expr {$problems == 0}] unconstrained "every endpoint constrained and clocked ($problems warnings in check_setup.txt)"

# MACROS
set block [ord::get_db_block]
set core [$block getCoreArea]
set outside 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    incr outside
  }
  if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED}} { incr outside }
}
set legal [expr {![catch {check_placement -verbose} message]}]
verdict [expr {$legal && $outside == 0}] placement "placement legal and every macro fixed inside the core"

# SUPPLIES
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr floating }
  }
}
set grid_ok 1
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts $message
    set grid_ok 0
  }
}
verdict [expr {$floating == 0 && $grid_ok}] supply "every supply pin connected and both grids whole ($floating open pins)"

# ROUTING
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr unrouted
    if {$unrouted <= 10} { puts "unrouted: [$net getName]" }
  }
}
verdict [expr {$unrouted == 0}] unrouted "every net routed ($unrouted unrouted)"

set markers 0
set drc_report [file join $::env(REPORTS) 5_route_drc.rpt]
if {[file exists $drc_report]} {
  set file [open $drc_report]
  set markers [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
set key route_drc
verdict [expr {$markers == 0 || $key in $pending}] $key "router DRC: $markers violations[expr {$markers && $key in $pending ? ", listed as pending" : ""}]"

# SLACK
set setup [worst_slack -max]
set hold [worst_slack -min]
foreach {key value kind} [list route_setup_slack $setup setup route_hold_slack $hold hold] {
  set listed [expr {$value < 0 && $key in $pending}]
  verdict [expr {$value >= 0 || $listed}] $key [format "worst %s slack %.1f ps%s" $kind $value [expr {$listed ? ", listed as pending" : ""}]]
}
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

puts "\n[llength $failures] failed"
if {[llength $failures]} { exit 1 }
