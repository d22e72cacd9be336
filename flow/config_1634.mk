# The settings of release 1.0, with the changes of the 1.634 GHz grade.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export FLOW_SDC = $(LAYOUT_DIR)/../grade_1634/constraints/detpost_func.sdc

# LIBRARIES
# Synthesis and repair may both take SLVT, since the in-place swap of release
# 1.1 reached only 639 ps. The project's check holds the share to 28%.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL* ICG*

# FLOORPLAN
export FOOTPRINT_TCL = $(LAYOUT_DIR)/floorplan_1634.tcl
export GRADE_PINS = $(LAYOUT_DIR)/../grade_1634/pins.tsv
export POST_PDN_TCL = $(LAYOUT_DIR)/clock_gates_1634.tcl

# CLOCK TREE
export POST_CTS_TCL = $(LAYOUT_DIR)/post_cts_1634.tcl
# Setup margin that repair keeps at the root gate's enable, for the timing
# views' later launch there.
export ROOT_GATE_VIEW_MARGIN = 100
# Bound that repair keeps on the paths from the ring's ack synchronizer.
export RING_SYNC_PATH_BOUND = 650
# The flip-flops beside the root gate, and how far after the flip-flops' mean
# their clock arrives at least. Both are port registers, which must stay
# within 30 ps of the ports' mean clock arrival.
export ROOT_ENABLE_FLOPS = u_clkrst.root_enable* u_egress.egress_busy*
export ROOT_ENABLE_LAG = 0
# SLVT clock buffers take about 13% off the insertion delay, which the timing
# views add to every path into the root gate's enable.
export CTS_BUF_LIST = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL
