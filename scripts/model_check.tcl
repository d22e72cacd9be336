proc fail {message} {
  puts "model_check: FAIL $message"
  exit 1
}

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

proc need_file {path what} {
  if {![file isfile $path]} {
    fail "missing $what $path"
  }
  return $path
}

proc run {what command} {
  if {[catch {uplevel 1 $command} message]} {
    fail "$what: $message"
  }
  return $message
}

# The flat run times the routed netlist with its SPEF and writes its figures
# and a top that holds the block as one cell. The model run times that top
# with the Liberty view in place of the netlist, and compares.
set role [need MODEL_ROLE]
set corner [need MODEL_CORNER]
set work [need MODEL_WORK]
set tolerance [need MODEL_TOLERANCE_PS]
# With MODEL_PERIOD_BOUND=1 a minimum period over the clock's period fails
# too; release 1.0's views, which give one, are checked without it.
set period_bound [expr {[info exists ::env(MODEL_PERIOD_BOUND)] && $::env(MODEL_PERIOD_BOUND) eq "1"}]
set figures_file [file join $work flat_$corner.txt]
set top_file [file join $work top.v]
if {$role ni {flat model}} {
  fail "MODEL_ROLE is $role, not flat or model"
}

# PORT BUDGETS
# In ps after the mean clock arrival at the registers, with the drive and load
# of the functional constraints.
set core_period [expr {[info exists ::env(MODEL_CORE_PERIOD)] ? $::env(MODEL_CORE_PERIOD) : 673}]
set periods [list core_clk $core_period ring_clk 10000]
set budgets {
  {npu     core_clk input  {npu_valid npu_sof npu_eof npu_data[*]}                    270  0}
  {npu     core_clk output {npu_ready}                                                270  0}
  {det     core_clk input  {det_ready}                                                340  0}
  {det     core_clk output {det_valid det_last det_data[*]}                           340  0}
  {ring    ring_clk input  {ring_rst_n ring_in ring_shift ring_update ring_capture}   5000 0}
  {ring    ring_clk output {ring_out}                                                 5000 0}
}
set driver {BUFx4_ASAP7_75t_L Y}
set load 5

# LIBERTY
foreach lib [need MODEL_CELL_LIBS] {
  run "read_liberty [need_file $lib {Liberty file}]" {read_liberty $lib}
}

# DESIGN
if {$role eq "flat"} {
  run read_verilog {read_verilog [need_file [need MODEL_NETLIST] netlist]}
  run link_design {link_design detpost}
  run read_spef {read_spef [need_file [need MODEL_SPEF] SPEF]}
} else {
  set model_lib [need_file [need MODEL_LIB] {timing model}]
  run read_liberty {read_liberty $model_lib}
  if {[llength [get_lib_cells -quiet */detpost]] != 1} {
    fail "$model_lib does not hold exactly one cell detpost"
  }
  run read_verilog {read_verilog [need_file $top_file {top from the flat run}]}
  run link_design {link_design detpost_top}
  set bits [llength [get_ports *]]
  set pins [llength [get_pins u_block/*]]
  if {$pins != $bits} {
    fail "the model has $pins of the block's $bits port bits"
  }
}

# CONSTRAINTS
# The model's delay arcs carry no derate, while its setup and hold carry the
# block's own, so both runs set the derates as the top would.
foreach {clock period} $periods {
  create_clock -name $clock -period $period [get_ports $clock]
}
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_case_analysis 0 [get_ports scan_en]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set memories [get_lib_cells -quiet {*/fakeram7_256x256 */fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

# MEAN CLOCK ARRIVAL
# Midway between early and late, over the flip-flops of each clock. The model
# run takes the flat run's figure, so both see the same budgets.
if {$role eq "flat"} {
  set mean {}
  foreach {clock period} $periods {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
      if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} continue
      set late [get_property $pin arrival_max_rise]
      set early [get_property $pin arrival_min_rise]
      if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6} {
        fail "no clock arrival at [get_full_name $pin]"
      }
      set sum [expr {$sum + ($late + $early) / 2.0}]
      incr count
    }
    if {$count == 0} {
      fail "$clock reaches no flip-flop"
    }
    dict set mean $clock [expr {$sum / $count}]
  }
} else {
  set mean {}
  set flat {}
  set flat_period {}
  set file [open [need_file $figures_file {figures from the flat run}]]
  foreach line [split [string trim [read $file]] \n] {
    if {[regexp {^mean (\S+) (\S+)$} $line -> clock value] && [string is double -strict $value]} {
      dict set mean $clock $value
    } elseif {[regexp {^port (\S+) (\S+) (\S+)$} $line -> port kind value] && [string is double -strict $value]} {
      dict set flat $port $kind $value
    } elseif {[regexp {^period (\S+) (\S+) (\S+)$} $line -> clock kind value] && [string is double -strict $value]} {
      dict set flat_period $clock $kind $value
    } else {
      fail "unparsed line in $figures_file: $line"
    }
  }
  close $file
  foreach {clock period} $periods {
    if {![dict exists $mean $clock] || ![dict exists $flat_period $clock with] || ![dict exists $flat_period $clock without]} {
      fail "$figures_file lacks the mean arrival or the minimum periods of $clock"
    }
  }
}

foreach row $budgets {
  lassign $row group clock direction patterns max min
  set ports [get_ports $patterns]
  set arrival [dict get $mean $clock]
  if {$direction eq "input"} {
    set_driving_cell -lib_cell [lindex $driver 0] -pin [lindex $driver 1] $ports
    set_input_delay -clock $clock -max [expr {$max + $arrival}] $ports
    set_input_delay -clock $clock -min [expr {$min + $arrival}] $ports
  } else {
    set_load $load $ports
    set_output_delay -clock $clock -max [expr {$max - $arrival}] $ports
    set_output_delay -clock $clock -min [expr {$min - $arrival}] $ports
  }
}

# PORT FIGURES
# Inputs are held to their setup and hold slack, outputs to their clock to
# output time, each at its worst edge.
proc figures {ports direction} {
  set found {}
  foreach port $ports {
    set name [get_full_name $port]
    if {$direction eq "input"} {
      set kinds {setup slack_max hold slack_min}
    } else {
      set kinds {late arrival_max early arrival_min}
    }
    foreach {kind property} $kinds {
      set value [get_property $port $property]
      if {![string is double -strict $value] || abs($value) > 1e6} {
        fail "$name has no $kind figure ($value): is it timed?"
      }
      dict set found $name $kind $value
    }
  }
  return $found
}

if {$role eq "flat"} {
  set file [open $figures_file w]
  dict for {clock value} $mean {
    puts $file "mean $clock $value"
  }
  foreach row $budgets {
    lassign $row group clock direction patterns
    dict for {port values} [figures [get_ports $patterns] $direction] {
      dict for {kind value} $values {
        puts $file "port $port $kind $value"
      }
    }
  }

  # The model cannot credit the common clock path inside the block, so its
  # minimum period may lie anywhere between these two.
  foreach {kind crpr} {with 1 without 0} {
    set ::sta_crpr_enabled $crpr
    with_output_to_variable report {report_clock_min_period}
    foreach {clock period} $periods {
      if {![regexp "(?n)^$clock period_min = (\\S+)" $report -> value] || ![string is double -strict $value]} {
        fail "no minimum period of $clock in: $report"
      }
      puts $file "period $clock $kind $value"
    }
  }
  close $file

  # A top of one cell, with the block's ports.
  set widths {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[regexp {^(.+)\[(\d+)\]$} $name -> bus index]} {
      dict set widths $bus [expr {max($index + 1, [dict exists $widths $bus] ? [dict get $widths $bus] : 0)}]
      dict set directions $bus [get_property $port direction]
    } else {
      dict set widths $name 0
      dict set directions $name [get_property $port direction]
    }
  }
  set file [open $top_file w]
  puts $file "module detpost_top ([join [dict keys $widths] {, }]);"
  dict for {name width} $widths {
    set range [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]
    puts $file "  [dict get $directions $name] $range$name;"
  }
  puts $file "  detpost u_block ([join [lmap name [dict keys $widths] {string cat .$name ($name)}] {, }]);"
  puts $file "endmodule"
  close $file
  puts "model_check: flat figures of corner $corner in $figures_file"
  exit 0
}

# COMPARISON
puts "model_check: corner $corner, model $model_lib, tolerance $tolerance ps"
dict for {clock value} $mean {
  puts [format "model_check: %s mean arrival %.1f ps (flat)" $clock $value]
}
puts [format "%-5s %-6s %-6s %5s %11s %11s %9s  %s" group dir kind ports "flat ps" "model ps" "diff ps" "at"]
set failed 0
foreach row $budgets {
  lassign $row group clock direction patterns
  set model [figures [get_ports $patterns] $direction]
  set kinds [expr {$direction eq "input" ? {setup hold} : {late early}}]
  foreach kind $kinds {
    set worst_diff -1
    set flat_worst ""
    set model_worst ""
    foreach port [dict keys $model] {
      if {![dict exists $flat $port $kind]} {
        fail "the flat run gave no $kind figure for $port"
      }
      set flat_value [dict get $flat $port $kind]
      set model_value [dict get $model $port $kind]
      set diff [expr {abs($model_value - $flat_value)}]
      if {$diff > $worst_diff} {
        set worst_diff $diff
        set worst_port $port
      }
      # Worst is the smallest slack, the latest late and the earliest early.
      if {$kind eq "late"} {
        set pick max
      } else {
        set pick min
      }
      set flat_worst [expr {$flat_worst eq "" ? $flat_value : [tcl::mathfunc::$pick $flat_worst $flat_value]}]
      set model_worst [expr {$model_worst eq "" ? $model_value : [tcl::mathfunc::$pick $model_worst $model_value]}]
    }
    puts [format "%-5s %-6s %-6s %5d %11.1f %11.1f %9.1f  %s" $group $direction $kind [dict size $model] \
      $flat_worst $model_worst $worst_diff $worst_port]
    if {$worst_diff > $tolerance} {
      incr failed
    }
  }
}

# MINIMUM PERIOD
# Taken from the model's clock pins, against flat timing with and without
# the credit for the common clock path.
set file [open $model_lib]
set liberty [read $file]
close $file
foreach {clock period} $periods {
  set start [string first "pin(\"$clock\")" $liberty]
  set end [string length $liberty]
  if {[regexp -start [expr {$start + 1}] -indices {\n    (?:pin|bus)\(} $liberty next]} {
    set end [lindex $next 0]
  }
  set group [string range $liberty $start $end]
  if {$start < 0 || ![regexp {timing_type\s*:\s*minimum_period\s*;\s*rise_constraint\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)} $group -> value]} {
    fail "$model_lib gives no minimum period at $clock"
  }
  set low [dict get $flat_period $clock with]
  set high [dict get $flat_period $clock without]
  set within [expr {$value >= $low - $tolerance && $value <= $high + $tolerance}]
  puts [format "model_check: %s minimum period %.1f ps in the model, %.1f to %.1f ps flat%s%s" $clock $value $low $high \
    [expr {$within ? "" : ", outside"}] [expr {$value > $period ? ", over the $period ps period" : ""}]]
  if {!$within} {
    incr failed
  }
  if {$period_bound && $value > $period} {
    incr failed
  }
}

if {$failed} {
  fail "$failed figures of corner $corner lie more than $tolerance ps off flat timing[expr {$period_bound ? " or over a clock's period" : ""}]"
}
puts "model_check: PASS corner $corner"
