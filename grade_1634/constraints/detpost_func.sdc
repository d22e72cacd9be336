source /opt/signoff/sdc.tcl

# CLOCKS
# The grade runs core_clk at eleven times the 148.5 MHz pixel clock. The
# bounds below that follow the core period take it from here.
set core_period 612
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Scan shift is off in functional mode, so every clock gate follows its enable.
# The layout flow sets flow_scan_free to leave scan_en open, so that the shift
# paths into the scan inputs of the flip-flops get hold repair as well.
if {![info exists ::flow_scan_free] || !$::flow_scan_free} {
  set_case_analysis 0 [get_ports scan_en]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memories have typical-only views, so they get twice the cells' derate.
set memories [get_lib_cells -quiet {*/fakeram7_256x256 */fakeram_256x128 */fakeram7_64x256}]
if {[llength $memories]} {
  set_timing_derate -early 0.90 -cell_delay $memories
  set_timing_derate -late 1.10 -cell_delay $memories
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# NPU INGRESS
set core_outside [at_mean_arrival core_clk]
set npu_inputs [get_ports {npu_valid npu_sof npu_eof npu_data[*]}]
set_input_delay {*}$core_outside -max 270 $npu_inputs
set_input_delay {*}$core_outside -min 0 $npu_inputs
set_output_delay {*}$core_outside -max 270 [get_ports npu_ready]
set_output_delay {*}$core_outside -min 0 [get_ports npu_ready]

# DETECTION OUTPUT
set det_outputs [get_ports {det_valid det_last det_data[*]}]
set_input_delay {*}$core_outside -max 340 [get_ports det_ready]
set_input_delay {*}$core_outside -min 0 [get_ports det_ready]
set_output_delay {*}$core_outside -max 340 $det_outputs
set_output_delay {*}$core_outside -min 0 $det_outputs

# REGISTER RING
set ring_outside [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_rst_n ring_in ring_shift ring_update ring_capture}]
set_input_delay {*}$ring_outside -max 5000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 5000 [get_ports ring_out]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_out]

# SCAN PORTS
# The chains carry no data while scan_en is low, and the ports have no budget
# in this mode. The zero delay on scan_in only gives the timer a start for the
# bounded paths.
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

# Shift mode checks hold from the scan inputs against the mean clock arrival.
# The layout flow keeps that check for every chain, so that hold repair pads
# the first flip-flop of each.
if {[info exists ::flow_scan_free] && $::flow_scan_free} {
  set_input_delay {*}$core_outside 0 [get_ports -regexp {scan_in\[([0-9]|1[0-4])\]}]
  # scan_in[15] starts the ring_clk chain, and counts from that clock.
  set_input_delay {*}$ring_outside 0 [get_ports {scan_in[15]}]
} else {
  set_input_delay 0 -clock core_clk $scan_inputs
  # Hold from the scan inputs is checked in shift mode alone.
  set_false_path -hold -from $scan_inputs
}

# Each scan input is bounded to one core period so that its wire stays short.
set_max_delay $core_period -ignore_clock_latency -from $scan_inputs
# Each scan output is bounded likewise.
set_max_delay $core_period -ignore_clock_latency -to $scan_outputs
# Hold at the scan outputs is checked in shift mode alone.
set_false_path -hold -to $scan_outputs

# CORE RESET
# core_rst_n is asynchronous at the port and meets only the first stages of
# its two synchronizers. The zero input delay only gives the timer a start
# for the bounded path.
set reset_first_stage [get_pins {u_clkrst.u_rst_sync.first_stage*/D u_clkrst.u_rst_sync_gates.first_stage*/D}]
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
# The bound keeps the reset wire short.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n] -to $reset_first_stage
# Hold has no meaning at an asynchronous input.
set_false_path -hold -from [get_ports core_rst_n] -to $reset_first_stage

# CONFIGURATION HANDSHAKE
# req leaves the ring domain into two two-stage synchronizers on core_clk. One
# core period bounds the wire so that each keeps its settling time.
set req_first_stage [get_pins {u_ring.u_req_sync.first_stage*/D u_ring.u_req_sync_gate.first_stage*/D}]
set_max_delay $core_period -ignore_clock_latency -from [get_pins {u_ring.req*/CLK}] -to $req_first_stage
set_false_path -hold -from [get_pins {u_ring.req*/CLK}] -to $req_first_stage

# ack returns from the core into a two-stage synchronizer on ring_clk, with the
# same bound as req.
set ack_first_stage [get_pins {u_ring.u_ack_sync.first_stage*/D}]
set_max_delay $core_period -ignore_clock_latency -from [get_pins {u_ring.ack*/CLK}] -to $ack_first_stage
set_false_path -hold -from [get_pins {u_ring.ack*/CLK}] -to $ack_first_stage

# The staging copy loads the hold register only once the synchronized req is
# high, at least two core cycles after hold last changed, and hold stays still
# until ack has come back. One core period bounds the copy well inside that.
set hold_bits [get_pins {u_ring.hold[*]*/CLK u_ring.hold_any_class*/CLK}]
set staging_bits [get_pins {u_ring.stage_cfg[*]*/D u_ring.stage_any_class*/D}]
set_max_delay $core_period -ignore_clock_latency -from $hold_bits -to $staging_bits
set_false_path -hold -from $hold_bits -to $staging_bits
