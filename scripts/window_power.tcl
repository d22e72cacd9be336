proc fail {message} {
  puts "window_power: FAIL $message"
  exit 1
}

foreach name {POWER_NETLIST POWER_TOP POWER_SDC POWER_LIBS POWER_SCOPE POWER_WINDOWS POWER_MIN_ANNOTATED_PCT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}

# DESIGN
foreach lib $::env(POWER_LIBS) {
  if {![file exists $lib]} {
    fail "missing Liberty file $lib"
  }
  read_liberty $lib
}
if {![file exists $::env(POWER_NETLIST)]} {
  fail "missing netlist $::env(POWER_NETLIST)"
}
read_verilog $::env(POWER_NETLIST)
if {[catch {link_design $::env(POWER_TOP)} message]} {
  fail "link_design: $message"
}

# PARASITICS
# Outputs left open (unused adder outputs, unread memory words) have no net to
# extract and are listed as unannotated, so the share counts only the drivers
# whose net reaches a load.
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  if {![info exists ::env(POWER_MIN_SPEF_PCT)]} {
    fail "POWER_MIN_SPEF_PCT is not set"
  }
  if {![file exists $::env(POWER_SPEF)]} {
    fail "missing SPEF $::env(POWER_SPEF)"
  }
  if {[catch {read_spef $::env(POWER_SPEF)} message]} {
    fail "read_spef: $message"
  }
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set lines [split $annotation \n]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
    fail "parasitic annotation report not understood"
  }
  set start [lsearch -regexp $lines {unannotated drivers}]
  set end [lsearch -regexp $lines {partially unannotated drivers}]
  set names [lrange $lines [expr {$start + 1}] [expr {$end - 1}]]
  if {[llength $names] != $listed} {
    fail "parasitic annotation report lists [llength $names] of $listed unannotated drivers"
  }

  set missing 0
  foreach name $names {
    set name [string trim $name]
    # A port's net carries the port's name in a flat netlist.
    if {[string first / $name] >= 0} {
      set driver [get_pins -quiet $name]
      set net [get_nets -quiet -of_objects $driver]
    } else {
      set driver [get_ports -quiet $name]
      set net [get_nets -quiet $name]
    }
    if {[llength $driver] == 0} {
      fail "unannotated driver $name not found in the netlist"
    }
    if {$net ne "NULL" && [llength $net] && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      incr missing
    }
  }
  set driven [expr {[llength [get_pins -quiet -hierarchical -filter "direction == output" *]] \
    + [llength [all_inputs]] - ($listed - $missing)}]
  set spef_pct [expr {100.0 * ($driven - $missing) / max(1, $driven)}]
  puts [format "window_power: parasitics annotate %d of %d driven nets (%.2f%%) from %s" \
    [expr {$driven - $missing}] $driven $spef_pct $::env(POWER_SPEF)]
  if {$spef_pct < $::env(POWER_MIN_SPEF_PCT)} {
    fail [format "parasitics annotate only %.2f%% of the driven nets" $spef_pct]
  }
} else {
  puts "window_power: no parasitics, pin loads only"
}

# The constraints take the clock tree as built, which a synthesized netlist
# does not have, so the clocks stay ideal there.
if {[catch {read_sdc $::env(POWER_SDC)} message]} {
  fail "read_sdc: $message"
}
set core_clock [get_clocks -quiet core_clk]
if {[llength $core_clock] == 0} {
  fail "the constraints define no core_clk"
}
set period [get_property $core_clock period]
puts "window_power: core_clk period $period"

# OpenSTA takes the activity of a pin in a clock network from its clock,
# whatever the VCD says, so a gated branch would count as running. The
# clocks are replaced by a virtual one, which read_vcd needs, and every pin
# then takes its activity from the simulation at the sign-off period.
delete_clock [all_clocks]
create_clock -name activity_reference -period $period

# WINDOWS
# Standard-cell power is the total less the macro group.
set groups {total sequential combinational clock macro pad}
foreach {window vcd} $::env(POWER_WINDOWS) {
  if {![file exists $vcd]} {
    fail "missing VCD $vcd"
  }
  if {[catch {read_vcd -scope $::env(POWER_SCOPE) $vcd} message]} {
    fail "read_vcd $vcd: $message"
  }
  # Pins without a value from the VCD would take a default activity.
  sta::redirect_string_begin
  report_activity_annotation
  set annotation [sta::redirect_string_end]
  puts -nonewline $annotation
  if {![regexp {vcd\s+(\d+)} $annotation -> annotated] || ![regexp {unannotated\s+(\d+)} $annotation -> missing]} {
    fail "activity annotation report not understood"
  }
  set annotated_pct [expr {100.0 * $annotated / max(1, $annotated + $missing)}]
  puts [format "window_power: %s annotates %d of %d pins (%.1f%%)" $window $annotated [expr {$annotated + $missing}] $annotated_pct]
  if {$annotated_pct < $::env(POWER_MIN_ANNOTATED_PCT)} {
    fail [format "%s annotates only %.1f%% of the pins" $window $annotated_pct]
  }
  report_power
  set figures [sta::design_power [sta::cmd_scene]]
  if {[llength $figures] != 24} {
    fail "power figures not understood: $figures"
  }
  foreach group $groups index {0 1 2 3 4 5} {
    set total($group) [lindex $figures [expr {$index * 4 + 3}]]
  }
  set cells [expr {$total(total) - $total(macro)}]
  puts [format "window_power: %s total %.4f mW, macros %.4f mW, standard cells %.4f mW (sequential %.4f, combinational %.4f, clock %.4f)" \
    $window [expr {$total(total) * 1e3}] [expr {$total(macro) * 1e3}] [expr {$cells * 1e3}] \
    [expr {$total(sequential) * 1e3}] [expr {$total(combinational) * 1e3}] [expr {$total(clock) * 1e3}]]
  puts [format "WINDOW %s %.6e" $window $cells]
}
