proc fail {message} {
  puts "clock_report: FAIL $message"
  exit 1
}

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

proc optional {name} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return ""
}

# A session holds one corner, because a second one loaded beside it mixes
# their generated-clock latencies.
set corner [need CLOCK_CORNER]

# DESIGN
set design [need CLOCK_DESIGN]
if {![file exists $design]} {
  fail "missing design $design"
}
foreach lib [need CLOCK_LIBS] {
  if {![file exists $lib]} {
    fail "missing Liberty file $lib"
  }
  read_liberty $lib
}
if {[file extension $design] eq ".odb"} {
  read_db $design
} else {
  foreach lef [need CLOCK_LEFS] {
    if {![file exists $lef]} {
      fail "missing LEF $lef"
    }
    read_lef $lef
  }
  read_def $design
}

# CONSTRAINTS
set ::clock_tree_built 1
set sdc [need CLOCK_SDC]
if {![file exists $sdc]} {
  fail "missing constraints $sdc"
}
if {[catch {read_sdc $sdc} message]} {
  fail "read_sdc: $message"
}
set_propagated_clock [all_clocks]

# PARASITICS
set spef [optional CLOCK_SPEF]
if {$spef ne ""} {
  if {![file exists $spef]} {
    fail "missing SPEF $spef"
  }
  read_spef $spef
  set parasitics "extracted ($spef)"
} else {
  set rc_tcl [optional CLOCK_RC_TCL]
  if {$rc_tcl ne ""} {
    if {![file exists $rc_tcl]} {
      fail "missing RC settings $rc_tcl"
    }
    source $rc_tcl
  }
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# LATENCY
# Latency is the late arrival at each register clock pin. Macro clock pins
# are listed apart, and the spread is the largest late arrival less the
# smallest over the flip-flops of one clock.
set clocks [all_clocks]
if {[llength $clocks] == 0} {
  fail "the constraints define no clock"
}
puts "clock_report: corner $corner, parasitics $parasitics"
puts [format "%-10s %-6s %7s %9s %9s %9s %9s" clock sinks count "min ps" "mean ps" "max ps" "spread ps"]

set failed 0
foreach clock $clocks {
  set name [get_name $clock]
  set pins [all_registers -clock $clock -clock_pins -edge_triggered]
  if {[llength $pins] == 0} {
    puts "clock_report: clock $name reaches no register clock pin"
    incr failed
    continue
  }
  set latency(flops) {}
  set latency(macros) {}
  set missing 0
  foreach pin $pins {
    set clocked([get_full_name $pin]) 1
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || ![string is double -strict $arrival] || abs($arrival) > 1e6} {
      incr missing
      continue
    }
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match fakeram* $cell]} {
      set kind macros
    } else {
      set kind flops
    }
    lappend latency($kind) $arrival
  }
  if {$missing} {
    puts "clock_report: clock $name has $missing register clock pins without an arrival"
    incr failed
  }
  if {[llength $latency(flops)] == 0} {
    puts "clock_report: clock $name reaches no flip-flop clock pin"
    incr failed
  }
  foreach kind {flops macros} {
    set values [lsort -real $latency($kind)]
    if {[llength $values] == 0} continue
    set sum 0.0
    foreach value $values {
      set sum [expr {$sum + $value}]
    }
    set low [lindex $values 0]
    set high [lindex $values end]
    puts [format "%-10s %-6s %7d %9.1f %9.1f %9.1f %9.1f" $name $kind [llength $values] \
      $low [expr {$sum / [llength $values]}] $high [expr {$high - $low}]]
  }
}

# UNCLOCKED REGISTERS
# Every clock pin of a flip-flop or memory in the netlist must be reached by
# some clock. A register cut off from the tree is otherwise missing from the
# table above and nothing else.
set registers(flops) 0
set registers(macros) 0
set unclocked {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  set name [get_full_name $pin]
  if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
    incr registers(macros)
  } else {
    incr registers(flops)
  }
  if {[info exists clocked($name)]} {
    unset clocked($name)
  } else {
    lappend unclocked $name
  }
}
puts "clock_report: design has $registers(flops) flip-flop and $registers(macros) memory clock pins,\
  [llength $unclocked] reached by no clock"
foreach name [lrange $unclocked 0 9] {
  puts "clock_report: no clock at $name"
}
if {[llength $unclocked]} {
  incr failed
}
if {[array size clocked]} {
  puts "clock_report: [array size clocked] clocked pins are not register clock pins of the design"
  incr failed
}

# SKEW
# The tool's own skew looks only at launch and capture pairs.
report_clock_skew -setup
report_clock_skew -hold

if {$failed} {
  fail "$failed clock problems at corner $corner"
}
puts "clock_report: PASS corner $corner"
