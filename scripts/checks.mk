# PROJECT CHECKS
# Included by the Makefile after tools/tools.mk. Each input is a variable, so
# that a check can be pointed at another netlist or layout from the command
# line. The checks read what the flow has built and never start it.
include tools/sim.mk

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD ?= build
SYNTH_NETLIST ?= $(BUILD)/synth/detpost.v
RESULTS ?= $(BUILD)/flow/results/asap7/detpost/base
REPORTS ?= $(BUILD)/flow/reports/asap7/detpost/base
FUNC_SDC ?= constraints/detpost_func.sdc
CHECKS := $(BUILD)/checks
export FLOW_HOME

.PHONY: checks reset-check reset-check-netlist reset-sync survivor-probe slvt-share idle-power clock-report scan-shift check-model
checks: reset-check slvt-share scan-shift idle-power clock-report check-model

# RESET
RESET_NETLIST ?= $(SYNTH_NETLIST)

RESET_RTL ?= rtl

reset-check:
	RTL_DIR=$(abspath $(RESET_RTL)) scripts/reset_check.sh $(CHECKS)/reset/rtl

reset-check-netlist:
	scripts/reset_check.sh $(CHECKS)/reset/netlist $(RESET_NETLIST)

# SYNCHRONIZER PAIRS OF THE 1.634 GHZ GRADE
# The grade's clock gates take the core reset and the ring request from
# synchronizers of their own (finding K1). Directed tests resolve each pair
# one edge apart around a reset of the least width that doc/interface.rst
# states, and around a ring transfer; one line a test. The grade's source is
# patched first, which takes seconds. RESET_SYNC_TESTS picks tests and
# RESET_SYNC_PLUSARGS passes bad inputs (+break=stuck, +break=expect, +width=N).
RESET_SYNC_SOURCE ?= $(BUILD)/grade_1634/src
RESET_SYNC_TESTS ?=
RESET_SYNC_PLUSARGS ?=

reset-sync: $(BUILD)/grade_1634/source.done
	RESET_SYNC_TESTS="$(RESET_SYNC_TESTS)" RESET_SYNC_PLUSARGS="$(RESET_SYNC_PLUSARGS)" \
	  scripts/reset_sync.sh $(RESET_SYNC_SOURCE) $(CHECKS)/reset_sync

# SURVIVING MUTANTS OF THE 1.634 GHZ GRADE
# Probes bound into the grade's RTL watch, during the main bench's runs, the
# conditions under which the three survivors of its mutant check could reach
# the ports (runs/mutants.rst). The runs go one after another on
# SIM_THREAD_OPTIONS. SURVIVOR_PROBE_SOURCE points the check at another copy
# of the grade's source, SURVIVOR_PROBE_TESTS picks tests by name and
# SURVIVOR_PROBE_PLUSARGS is passed to every run.
SURVIVOR_PROBE_SOURCE ?= $(BUILD)/grade_1634/src
SURVIVOR_PROBE_TESTS ?=
SURVIVOR_PROBE_PLUSARGS ?=

survivor-probe: $(BUILD)/grade_1634/source.done
	SURVIVOR_PROBE_TESTS="$(SURVIVOR_PROBE_TESTS)" SURVIVOR_PROBE_PLUSARGS="$(SURVIVOR_PROBE_PLUSARGS)" \
	  scripts/survivor_probe.sh $(SURVIVOR_PROBE_SOURCE) $(CHECKS)/survivor_probe

# THRESHOLD FLAVOURS
SLVT_DESIGN ?= $(BUILD)/flow/detpost_routed.def

slvt-share:
	python3 scripts/slvt_share.py $(SLVT_DESIGN)

# IDLE POWER
# The routed netlist that the scan check writes, without taps and fill, gives
# the figure that counts, with the wires that the route check extracted. The
# synthesized netlist gives a first figure, without wires.
ROUTED_NETLIST := $(CHECKS)/scan/detpost_stitched.v
POWER_NETLIST ?= $(ROUTED_NETLIST)
ifeq ($(POWER_NETLIST),$(ROUTED_NETLIST))
POWER_SPEF ?= $(BUILD)/flow/check_route.spef
endif

POWER_CONSTRAINTS ?= $(FUNC_SDC)

idle-power:
	POWER_SDC=$(POWER_CONSTRAINTS) POWER_SPEF=$(POWER_SPEF) scripts/idle_power.sh $(POWER_NETLIST) $(CHECKS)/power

# CLOCK TREE
CLOCK_DESIGN ?= $(BUILD)/flow/detpost_routed.def
CLOCK_SDC ?= $(FUNC_SDC)
CLOCK_SLOW_SPEF ?=
CLOCK_FAST_SPEF ?=
CLOCK_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
CLOCK_MEMORIES := fakeram7_256x256 fakeram_256x128 fakeram7_64x256
CLOCK_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavour,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(foreach memory,$(CLOCK_MEMORIES),$(PLATFORM_DIR)/lef/$(memory).lef)
# One file for each group and flavour, since the kit has two SIMPLE_RVT_FF.
clock_libs = $(foreach flavour,LVT SLVT RVT,$(foreach group,AO INVBUF OA SEQ SIMPLE, \
  $(firstword $(wildcard $(CLOCK_LIB_DIR)/asap7sc7p5t_$(group)_$(flavour)_$(1)_nldm_2*.lib*)))) \
  $(foreach memory,$(CLOCK_MEMORIES),$(CLOCK_LIB_DIR)/$(memory).lib)

# $(call clock_corner,CORNER,LIBERTY CORNER,SPEF)
define clock_corner
@CLOCK_DESIGN=$(CLOCK_DESIGN) CLOCK_LEFS="$(CLOCK_LEFS)" CLOCK_SDC=$(CLOCK_SDC) CLOCK_RC_TCL=flow/set_rc.tcl \
  PLATFORM_DIR=$(PLATFORM_DIR) CLOCK_CORNER=$(1) CLOCK_LIBS="$(call clock_libs,$(2))" CLOCK_SPEF=$(3) \
  openroad -no_init -no_splash -exit scripts/clock_report.tcl > $(CHECKS)/clock/$(1).log 2>&1 || \
  { grep -v 'WARNING\|^\[INFO' $(CHECKS)/clock/$(1).log; exit 1; }
@grep -v 'WARNING\|^\[INFO' $(CHECKS)/clock/$(1).log
endef

clock-report:
	mkdir -p $(CHECKS)/clock
	$(call clock_corner,slow,SS,$(CLOCK_SLOW_SPEF))
	$(call clock_corner,fast,FF,$(CLOCK_FAST_SPEF))

# SCAN SHIFT
# Unless SCAN_NETLIST names one, the stitched netlist is written afresh from
# the routed database, with its scan ports.
SCAN_DATABASE ?= $(RESULTS)/5_route.odb
SCAN_NETLIST ?=
SCAN_REPORT ?= $(REPORTS)/scan_chains.txt
SCAN_LISTING ?= $(RESULTS)/scan_chains.tsv

scan-shift:
	mkdir -p $(CHECKS)/scan
ifeq ($(SCAN_NETLIST),)
	@test -f $(SCAN_DATABASE) || { echo "scan_shift: FAIL missing routed database $(SCAN_DATABASE)"; exit 1; }
	DATABASE=$(abspath $(SCAN_DATABASE)) NETLIST=$(abspath $(CHECKS))/scan/detpost_stitched.v \
	  $(call router_script,flow/write_netlist.tcl)
	scripts/scan_shift.sh $(CHECKS)/scan/detpost_stitched.v $(SCAN_REPORT) $(CHECKS)/scan/run $(SCAN_LISTING)
else
	scripts/scan_shift.sh $(SCAN_NETLIST) $(SCAN_REPORT) $(CHECKS)/scan/run $(SCAN_LISTING)
endif

# TIMING MODELS
# Each corner's Liberty view, as the only cell of a small top with the port
# budgets, against flat timing of the routed netlist with that corner's SPEF.
# The flat run goes first and hands its figures and the top to the model run.
MODEL_VIEWS ?= $(BUILD)/views
MODEL_NETLIST ?= $(MODEL_VIEWS)/detpost.v
MODEL_SS_LIB ?= $(MODEL_VIEWS)/detpost_ss.lib
MODEL_FF_LIB ?= $(MODEL_VIEWS)/detpost_ff.lib
MODEL_TOLERANCE_PS ?= 5
MODEL_PERIOD_BOUND ?= 0
MODEL_CORE_PERIOD ?= 673
MODEL_TIMEOUT ?= 900

# $(call model_corner,CORNER,LIBERTY CORNER,MODEL)
define model_corner
@MODEL_ROLE=flat MODEL_CORNER=$(1) MODEL_CELL_LIBS="$(call clock_libs,$(2))" MODEL_NETLIST=$(MODEL_NETLIST) \
  MODEL_SPEF=$(MODEL_VIEWS)/detpost_$(1).spef MODEL_WORK=$(CHECKS)/model MODEL_TOLERANCE_PS=$(MODEL_TOLERANCE_PS) MODEL_CORE_PERIOD=$(MODEL_CORE_PERIOD) \
  timeout $(MODEL_TIMEOUT) $(call router_script,scripts/model_check.tcl) > $(CHECKS)/model/flat_$(1).log 2>&1 || \
  { grep 'model_check\|Error' $(CHECKS)/model/flat_$(1).log; echo "model_check: FAIL flat run of corner $(1)"; exit 1; }
@MODEL_ROLE=model MODEL_CORNER=$(1) MODEL_CELL_LIBS="$(call clock_libs,$(2))" MODEL_LIB=$(3) \
  MODEL_WORK=$(CHECKS)/model MODEL_TOLERANCE_PS=$(MODEL_TOLERANCE_PS) MODEL_PERIOD_BOUND=$(MODEL_PERIOD_BOUND) MODEL_CORE_PERIOD=$(MODEL_CORE_PERIOD) \
  timeout $(MODEL_TIMEOUT) $(call router_script,scripts/model_check.tcl) 2>&1 | grep -v '^read \|^Warning' | tee $(CHECKS)/model/model_$(1).log
endef

check-model:
	rm -rf $(CHECKS)/model && mkdir -p $(CHECKS)/model
	$(call model_corner,ss,SS,$(MODEL_SS_LIB))
	$(call model_corner,ff,FF,$(MODEL_FF_LIB))
