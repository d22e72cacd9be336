# DESIGN
export DESIGN_NAME = detpost
export DESIGN_NICKNAME = detpost
export PLATFORM = asap7
export LAYOUT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export FLOW_SDC = $(LAYOUT_DIR)/../constraints/detpost_func.sdc
export SKIP_REPORT_METRICS = 1

# LIBRARIES
# LVT is the main flavour. SLVT is loaded for the merge loop alone; the flow's
# own repair may not choose it (see DONT_USE_CELLS).
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export MEMORIES = fakeram7_256x256 fakeram_256x128 fakeram7_64x256
export ADDITIONAL_LEFS = $(foreach memory,$(MEMORIES),$(PLATFORM_DIR)/lef/$(memory).lef)
export ADDITIONAL_LIBS = $(foreach memory,$(MEMORIES),$(PLATFORM_DIR)/lib/NLDM/$(memory).lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Flops without a scan twin, the weakest cells and SLVT stay out of repair.
# The platform appends SDF* to the list, which would freeze the scan flops.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL* ICG* *_ASAP7_75t_SL
export LAYER_PARASITICS_FILE = $(LAYOUT_DIR)/set_rc.tcl
export WRITE_ODB_AND_SDC_EACH_STAGE = 1

# FLOORPLAN
# A 2:1 core of 371.52 x 185.76 um (6880 sites by 688 rows), 56% full with the
# macros and the synthesized cells after their swap for scan flip-flops. Core
# height and die margin are multiples of 2.16 um, on both the row and the M4
# track grid.
export DIE_AREA = 0 0 375.84 190.08
export CORE_AREA = 2.16 2.16 373.68 187.92
export FOOTPRINT_TCL = $(LAYOUT_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(LAYOUT_DIR)/scan_swap.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 0.54
export MACRO_ROWS_HALO_Y = 0.27
export PDN_TCL = $(LAYOUT_DIR)/pdn.tcl
export POST_PDN_TCL = $(LAYOUT_DIR)/clock_gates.tcl

# PLACEMENT
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(LAYOUT_DIR)/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(LAYOUT_DIR)/place_repair.tcl

# CLOCK TREE
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export PRE_CTS_TCL = $(LAYOUT_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(LAYOUT_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 10
# Setup is repaired with 10 ps in hand, since the routes took up to 30 ps from
# what repair had left on estimates (runs/first_route.rst).
export SETUP_SLACK_MARGIN = 10
# Hold uncertainty at the memories' clock pins in place of the constraints'
# 8 ps, so that repair keeps 17 ps more in hand there.
export MEMORY_HOLD_UNCERTAINTY = 25

# ROUTING
export SKIP_INCREMENTAL_REPAIR = 0
