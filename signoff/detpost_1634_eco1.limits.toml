kind = "block"
kit = "asap7"
cells = 85000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# CLOCKS
# The speed grade at eleven times the 148.5 MHz pixel clock, 1.6335 GHz,
# closed at 612 ps. Its leakage recovery keeps every limit of the grade.
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.612
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.020]

# PORT BUDGETS
# The same delays outside the block as at 1.485 GHz: the NPU's output buffer
# and the wire to the result writer do not get shorter with the period.
[[timing.port]]
name = ["npu_*"]
modes = ["func"]
input_ns = [0.0, 0.270]
output_ns = [0.0, 0.270]

[[timing.port]]
name = ["det_*"]
modes = ["func"]
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.340]

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# THROUGHPUT
[[goal]]
figure = "bench_ingress_stall_cycles"
max = 0

[[goal]]
figure = "topk_cycles_times_width"
value = "bench_topk_cycles * bench_sort_width"
max = 40000

[[goal]]
figure = "bench_nms_excess_cycles"
max = 0

[[goal]]
figure = "bench_survivors"
min = 4096

# OUTLINE
# The frozen outline of release 1.0, so that the grade takes the same place
# in the SoC.
[[goal]]
figure = "die_area_um2"
max = 71440

# SRAM POWER FOR IR, ONE ACCESS A CYCLE
# The 1.485 GHz figures times 673/612, rounded up.
[power.macro_mw]
fakeram7_256x256 = 4.40
fakeram_256x128 = 2.75
fakeram7_64x256 = 3.30
