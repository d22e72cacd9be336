source /opt/signoff/sdc.tcl

# CLOCKS
# Shift runs at 200 MHz. The crossing bounds keep the functional core period.
set core_period 612
create_clock -name core_clk -period 5000 [get_ports core_clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Every flip-flop shifts and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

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

# CORE CLOCK PORTS
# Chains 0 to 14 and the NPU and detection ports.
set core_outside [at_mean_arrival core_clk]
set core_inputs [get_ports {npu_valid npu_sof npu_eof npu_data[*] det_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_outputs [get_ports {npu_ready det_valid det_last det_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_outside -max 2000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 2000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# RING CLOCK PORTS
# Chain 15 and the register ring.
set ring_outside [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_rst_n ring_in ring_shift ring_update ring_capture scan_in[15]}]
set ring_outputs [get_ports {ring_out scan_out[15]}]
set_input_delay {*}$ring_outside -max 2000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 2000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# CORE RESET
# core_rst_n is asynchronous at the port and meets only the first stages of
# its two synchronizers. The bound keeps the wire short, and hold has no meaning there.
# The zero input delay only gives the timer a start for the bounded path.
set reset_first_stage [get_pins {u_clkrst.u_rst_sync.first_stage*/D u_clkrst.u_rst_sync_gates.first_stage*/D}]
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n] -to $reset_first_stage
set_false_path -hold -from [get_ports core_rst_n] -to $reset_first_stage

# CONFIGURATION HANDSHAKE
# The clocks stay asynchronous while shifting. The crossings keep the bounds
# of the functional mode, where req and ack feed two-stage synchronizers and
# the staging copy waits for the synchronized req.
set req_first_stage [get_pins {u_ring.u_req_sync.first_stage*/D u_ring.u_req_sync_gate.first_stage*/D}]
set_max_delay $core_period -ignore_clock_latency -from [get_pins {u_ring.req*/CLK}] -to $req_first_stage
set_false_path -hold -from [get_pins {u_ring.req*/CLK}] -to $req_first_stage

# ack into its ring-side synchronizer, with the same bound as req.
set ack_first_stage [get_pins {u_ring.u_ack_sync.first_stage*/D}]
set_max_delay $core_period -ignore_clock_latency -from [get_pins {u_ring.ack*/CLK}] -to $ack_first_stage
set_false_path -hold -from [get_pins {u_ring.ack*/CLK}] -to $ack_first_stage

# The staging copy waits for the synchronized req, so one core period bounds it.
set hold_bits [get_pins {u_ring.hold[*]*/CLK u_ring.hold_any_class*/CLK}]
set staging_bits [get_pins {u_ring.stage_cfg[*]*/D u_ring.stage_any_class*/D}]
set_max_delay $core_period -ignore_clock_latency -from $hold_bits -to $staging_bits
set_false_path -hold -from $hold_bits -to $staging_bits
