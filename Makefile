SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
BUILD := build
MEMORY_LIBS := $(foreach memory,fakeram7_256x256 fakeram_256x128 fakeram7_64x256,$(PLATFORM_DIR)/lib/NLDM/$(memory).lib)

include tools/tools.mk
include tools/grade.mk

# The project's own checks, beside those of the sign-off command.
-include scripts/checks.mk

# SOURCES
RTL := rtl/detpost_pkg.sv $(filter-out rtl/detpost_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FUNC_SDC := constraints/detpost_func.sdc
SHIFT_SDC := constraints/detpost_shift.sdc
SIGNOFF_CONFIG := signoff/detpost.toml

# CONTENT STAMPS
# A stamp holds the hash of a stage's inputs and is rewritten only when that
# hash changes, so a new date on an unchanged file redoes nothing.
STAMPS := $(BUILD)/stamps
define stamp
$(STAMPS)/$(1): FORCE
	@mkdir -p $$(@D)
	@new=$$@.$$$$$$$$.new; { sha256sum $(2); echo '$(3)'; } | sha256sum > $$$$new; \
	  if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi
endef
.PHONY: FORCE
FORCE:

$(eval $(call stamp,synth,$(RTL) $(FUNC_SDC) tools/synth.tcl tools/tools.mk,$(SYNTHESIS)))

# SYNTHESIS
SYNTH := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH)/detpost.v

.PHONY: synth units
synth: $(SYNTH_NETLIST)
$(SYNTH_NETLIST): $(STAMPS)/synth
	rm -rf $(SYNTH) && mkdir -p $(SYNTH)
	$(call synthesize,$(SYNTH),$(FUNC_SDC),$(RTL)) 2>&1 | tee $(SYNTH)/synth.log
	python3 flow/unit_cells.py $@ > $(SYNTH)/registers_by_unit.txt

units: $(SYNTH)/units/cells_by_unit.txt
$(SYNTH)/units/cells_by_unit.txt: $(STAMPS)/synth
	rm -rf $(SYNTH)/units && mkdir -p $(SYNTH)/units
	$(call synthesize_by_unit,$(SYNTH)/units,$(FUNC_SDC),$(RTL)) 2>&1 | tee $(SYNTH)/units/synth.log
	python3 flow/unit_cells.py $(SYNTH)/units/detpost.v > $@

# LAYOUT
# The layout flow runs from run-time copies of flow/ and constraints/, which
# change only with their content, so that its own date checks agree with ours.
# Each stage also depends on the copies of its own scripts, so a change starts
# the flow again from the stage that it touches.
LAYOUT := $(BUILD)/flow
SETUP := $(LAYOUT)/setup
RESULTS := $(LAYOUT)/results/asap7/detpost/base
REPORTS := $(LAYOUT)/reports/asap7/detpost/base
LOGS := $(LAYOUT)/logs/asap7/detpost/base
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(SETUP))/flow/config.mk \
  WORK_HOME=$(abspath $(LAYOUT)) OPENROAD_EXE=$(ROUTER) NUM_CORES=8 \
  SYNTH_NETLIST_FILES=$(abspath $(RESULTS))/1_2_yosys.v \
  -o $(abspath $(RESULTS))/1_2_yosys.v -o $(abspath $(RESULTS))/1_2_yosys.sdc

FLOORPLAN_FILES := flow/config.mk flow/set_rc.tcl flow/floorplan.tcl flow/scan_swap.tcl flow/pdn.tcl \
  flow/clock_gates.tcl $(FUNC_SDC)
PLACE_FILES := flow/scan_stitch.tcl flow/place_repair.tcl flow/merge_vt.tcl
CTS_FILES := flow/pre_cts.tcl flow/post_cts.tcl
ECO_FILES := flow/eco_hold.tcl flow/set_rc.tcl $(FUNC_SDC)

$(SETUP)/%: %
	@mkdir -p $(@D)
	@cmp -s $< $@ || cp $< $@

# The flow reads the functional constraints with scan_en left open.
LAYOUT_NETLIST ?= $(SYNTH_NETLIST)
$(RESULTS)/1_2_yosys.v: $(LAYOUT_NETLIST)
	mkdir -p $(@D)
	cp $< $@
	printf 'set ::flow_scan_free 1\nsource %s\n' $(abspath $(SETUP))/$(FUNC_SDC) > $(RESULTS)/1_2_yosys.sdc

.PHONY: floorplan place cts route final
floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_place.odb $(LAYOUT)/detpost_placed.def
cts: $(RESULTS)/4_cts.odb
route: $(RESULTS)/5_route.odb
final: $(RESULTS)/6_final.gds

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_2_yosys.v $(addprefix $(SETUP)/,$(FLOORPLAN_FILES))
	rm -f $(RESULTS)/1_synth.* $(RESULTS)/2_*
	$(ORFS) floorplan

$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb $(addprefix $(SETUP)/,$(PLACE_FILES))
	rm -f $(RESULTS)/3_*
	$(ORFS) place

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(addprefix $(SETUP)/,$(CTS_FILES))
	rm -f $(RESULTS)/4_*
	$(ORFS) cts

$(RESULTS)/5_3_fillcell.odb: $(RESULTS)/4_cts.odb
	rm -f $(RESULTS)/5_*
	$(ORFS) $(abspath $@)

# HOLD ECO
# Hold that the extracted routes still miss is repaired on the routed database,
# which then stands as the routed stage for the checks and the final stage.
# The margin is kept at both corners, ends that meet hold by less get a buffer,
# and the repair bars the cells that the flow bars. Paths short of the setup margin are sized in the same round, and
# the logic cells of those still short move to SLVT.
ECO_HOLD_MARGIN := 5
ECO_SETUP_MARGIN := 10
FLOW_DONT_USE := $(shell sed -n 's/^override export DONT_USE_CELLS = //p' flow/config.mk)
$(RESULTS)/5_route.odb: $(RESULTS)/5_3_fillcell.odb $(addprefix $(SETUP)/,$(ECO_FILES))
	mkdir -p $(LOGS)
	DATABASE=$(abspath $<) OUTPUT=$(abspath $@) SDC=$(abspath $(SETUP))/$(FUNC_SDC) \
	  SPEF=$(abspath $(RESULTS))/5_route.spef REPORTS=$(abspath $(REPORTS)) HOLD_MARGIN=$(ECO_HOLD_MARGIN) SETUP_MARGIN=$(ECO_SETUP_MARGIN) NUM_CORES=8 \
	  DONT_USE_CELLS='$(FLOW_DONT_USE)' SET_RC=$(abspath $(SETUP))/flow/set_rc.tcl PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(call router_script,$(SETUP)/flow/eco_hold.tcl) 2>&1 | tee $(LOGS)/5_4_eco_hold.log

$(RESULTS)/6_final.gds: $(RESULTS)/5_route.odb
	rm -f $(RESULTS)/6_*
	$(ORFS) finish

# TIMING ECO
# Release 1.1 speeds up the paths into the root clock gate's enable on the
# routed database of release 1.0, which stays as it is (runs/eco1_timing.rst).
# The ECO's layout is finished as a flow variant of its own.
ECO_VARIANT := eco1
ECO_RESULTS := $(LAYOUT)/results/asap7/detpost/$(ECO_VARIANT)
ECO_REPORTS := $(LAYOUT)/reports/asap7/detpost/$(ECO_VARIANT)
ECO_LOGS := $(LAYOUT)/logs/asap7/detpost/$(ECO_VARIANT)
ECO_ROOT_GATE := u_clkrst.u_gate_root.u_icg
ECO_TIMING_FILES := flow/eco_timing.tcl flow/set_rc.tcl $(FUNC_SDC)
ORFS_ECO := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(SETUP))/flow/config.mk \
  WORK_HOME=$(abspath $(LAYOUT)) FLOW_VARIANT=$(ECO_VARIANT) OPENROAD_EXE=$(ROUTER) NUM_CORES=8 \
  -o $(abspath $(ECO_RESULTS))/5_route.odb -o $(abspath $(ECO_RESULTS))/5_route.sdc

.PHONY: eco eco-final
eco: $(ECO_RESULTS)/5_route.odb
eco-final: $(ECO_RESULTS)/6_final.gds

$(ECO_RESULTS)/5_route.odb: $(RESULTS)/5_route.odb $(addprefix $(SETUP)/,$(ECO_TIMING_FILES))
	rm -rf $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	@# The flow writes 5_route.sdc only in its final stage, as a copy of this.
	cp $(RESULTS)/5_1_grt.sdc $(ECO_RESULTS)/5_route.sdc
	DATABASE=$(abspath $<) OUTPUT=$(abspath $@) SDC=$(abspath $(SETUP))/$(FUNC_SDC) \
	  SPEF=$(abspath $(ECO_RESULTS))/5_route.spef REPORTS=$(abspath $(ECO_REPORTS)) HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	  SETUP_MARGIN=$(ECO_SETUP_MARGIN) ROOT_GATE=$(ECO_ROOT_GATE) NUM_CORES=8 DONT_USE_CELLS='$(FLOW_DONT_USE)' \
	  SET_RC=$(abspath $(SETUP))/flow/set_rc.tcl PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(call router_script,$(SETUP)/flow/eco_timing.tcl) 2>&1 | tee $(ECO_LOGS)/5_5_eco_timing.log

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/5_route.odb
	rm -f $(ECO_RESULTS)/6_*
	$(ORFS_ECO) finish

# RELEASE 1.2 SOURCES
# Release 1.2 adds class-agnostic suppression by a functional ECO on the routed
# layout of release 1.1 (runs/eco2_any_class.rst). Its RTL, constraints, model
# and bench are the patches in eco/, applied to a copy of the checkout, so that
# the files of releases 1.0 and 1.1 stay as they are. A patch that does not
# apply exactly stops the build. The patched model writes the copy's cases
# afresh, and those of the earlier releases must come out unchanged.
ECO2 := $(BUILD)/eco2
ECO2_SOURCE := $(ECO2)/src
ECO2_PATCHES := eco/rtl.patch eco/constraints.patch eco/model.patch eco/bench.patch
ECO2_COPIED := rtl constraints model tb tests design.json
ECO2_RTL = $(ECO2_SOURCE)/rtl/detpost_pkg.sv $(filter-out %/detpost_pkg.sv,$(sort $(wildcard $(ECO2_SOURCE)/rtl/*.sv)))
ECO2_FUNC_SDC := $(ECO2_SOURCE)/$(FUNC_SDC)
ECO2_SOURCE_FILES := $(ECO2_PATCHES) scripts/copy_design.py design.json \
  $(sort $(wildcard rtl/*.sv constraints/*.sdc model/*.py tb/*.sv tb/*/*.sv tests/cases/*))
$(eval $(call stamp,eco2_source,$(ECO2_SOURCE_FILES),))

.PHONY: eco2-source eco2-synth
eco2-source: $(ECO2)/source.done
$(ECO2)/source.done: $(STAMPS)/eco2_source
	rm -rf $(ECO2_SOURCE) $@ && mkdir -p $(ECO2_SOURCE)
	cp -r $(ECO2_COPIED) $(ECO2_SOURCE)/
	for patch in $(ECO2_PATCHES); do \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- -d $(ECO2_SOURCE) -i $(abspath .)/$$patch \
	    || { echo "eco2: $$patch does not apply"; exit 1; }; \
	done
	rm -f $(ECO2_SOURCE)/tests/cases/*
	python3 $(ECO2_SOURCE)/model/make_cases.py --dir $(ECO2_SOURCE)/tests/cases
	for file in tests/cases/*.hex; do \
	  cmp $$file $(ECO2_SOURCE)/$$file || { echo "eco2: the patched model changes $$file"; exit 1; }; \
	done
	python3 scripts/copy_design.py $(ECO2_SOURCE)
	touch $@

$(ECO2_SOURCE)/constraints/%.sdc: $(ECO2)/source.done
	@test -f $@

# The reference netlist of release 1.2: the patched RTL synthesized flat by
# the script and constraints of release 1.0, with the new crossing's bound.
ECO2_SYNTH := $(ECO2)/synth
$(eval $(call stamp,eco2_synth,eco/rtl.patch eco/constraints.patch $(RTL) $(FUNC_SDC) tools/synth.tcl tools/tools.mk,$(SYNTHESIS)))
eco2-synth: $(ECO2_SYNTH)/detpost.v
$(ECO2_SYNTH)/detpost.v: $(STAMPS)/eco2_synth | $(ECO2)/source.done
	rm -rf $(ECO2_SYNTH) && mkdir -p $(ECO2_SYNTH)
	$(call synthesize,$(ECO2_SYNTH),$(ECO2_FUNC_SDC),$(ECO2_RTL)) 2>&1 | tee $(ECO2_SYNTH)/synth.log

# FUNCTIONAL ECO
# The new cells of release 1.2 are added to the routed database of release
# 1.1 by a script that finds its objects by query, and the layout is finished
# as a flow variant of its own. The stage writes its own scan chain report and
# listing, which the checks of its layout read.
ECO2_VARIANT := eco2
ECO2_RESULTS := $(LAYOUT)/results/asap7/detpost/$(ECO2_VARIANT)
ECO2_REPORTS := $(LAYOUT)/reports/asap7/detpost/$(ECO2_VARIANT)
ECO2_LOGS := $(LAYOUT)/logs/asap7/detpost/$(ECO2_VARIANT)
ECO2_FUNCTION_FILES := flow/eco_function.tcl flow/set_rc.tcl
ORFS_ECO2 := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(SETUP))/flow/config.mk \
  WORK_HOME=$(abspath $(LAYOUT)) FLOW_VARIANT=$(ECO2_VARIANT) OPENROAD_EXE=$(ROUTER) NUM_CORES=8 \
  -o $(abspath $(ECO2_RESULTS))/5_route.odb -o $(abspath $(ECO2_RESULTS))/5_route.sdc

.PHONY: eco2 eco2-final
eco2: $(ECO2_RESULTS)/5_route.odb
eco2-final: $(ECO2_RESULTS)/6_final.gds

$(ECO2_RESULTS)/5_route.odb: $(ECO_RESULTS)/5_route.odb $(ECO2_SYNTH)/detpost.v $(addprefix $(SETUP)/,$(ECO2_FUNCTION_FILES))
	rm -rf $(ECO2_RESULTS) $(ECO2_REPORTS) $(ECO2_LOGS)
	mkdir -p $(ECO2_RESULTS) $(ECO2_REPORTS) $(ECO2_LOGS)
	@# The flow's final stage reads the constraints of the routed stage.
	printf 'set ::flow_scan_free 1\nset ::clock_tree_built 1\nsource %s\n' $(abspath $(ECO2_FUNC_SDC)) > $(ECO2_RESULTS)/5_route.sdc
	DATABASE=$(abspath $<) OUTPUT=$(abspath $@) SDC=$(abspath $(ECO2_FUNC_SDC)) REFERENCE_REGISTERS=$(abspath $(ECO2_SYNTH))/registers.tsv \
	  SPEF=$(abspath $(ECO2_RESULTS))/5_route.spef REPORTS=$(abspath $(ECO2_REPORTS)) HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	  CHAIN_REPORT=$(abspath $(ECO2_REPORTS))/scan_chains.txt CHAIN_LISTING=$(abspath $(ECO2_RESULTS))/scan_chains.tsv \
	  CHANGES=$(abspath $(ECO2_REPORTS))/eco_changes.txt \
	  NUM_CORES=8 DONT_USE_CELLS='$(FLOW_DONT_USE)' SET_RC=$(abspath $(SETUP))/flow/set_rc.tcl PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(call router_script,$(SETUP)/flow/eco_function.tcl) 2>&1 | tee $(ECO2_LOGS)/5_6_eco_function.log

$(ECO2_RESULTS)/6_final.gds: $(ECO2_RESULTS)/5_route.odb
	rm -f $(ECO2_RESULTS)/6_*
	$(ORFS_ECO2) finish

# The sign-off command and the picture tools read DEF, not the router's database.
$(LAYOUT)/detpost_%.def: $(LAYOUT)/detpost_%.odb
	DATABASE=$(abspath $<) DEF=$(abspath $@) $(call router_script,flow/write_def.tcl)

$(LAYOUT)/detpost_placed.odb: $(RESULTS)/3_place.odb
	cp $< $@

$(LAYOUT)/detpost_routed.odb: $(RESULTS)/5_route.odb
	cp $< $@

$(LAYOUT)/detpost_eco1_routed.odb: $(ECO_RESULTS)/5_route.odb
	cp $< $@

$(LAYOUT)/detpost_eco2_routed.odb: $(ECO2_RESULTS)/5_route.odb
	cp $< $@

# CHECKS
.PHONY: check-floorplan check-route check-route-eco check-route-eco2 early equivalence equivalence-eco2 timing-placed
timing-placed: $(RESULTS)/3_place.odb
	DATABASE=$(abspath $<) SDC=$(FUNC_SDC) SET_RC=flow/set_rc.tcl PLATFORM_DIR=$(PLATFORM_DIR) \
	  REPORT=$(abspath $(LAYOUT))/placed_timing.rpt $(call router_script,flow/report_timing.tcl)

# The placed layout by default; the ECO's routed layout keeps its places.
FLOORPLAN_DEF ?= $(LAYOUT)/detpost_placed.def
FLOORPLAN_CHAINS ?= $(REPORTS)/scan_chains.txt
check-floorplan: $(FLOORPLAN_DEF)
	PLATFORM_DIR=$(PLATFORM_DIR) python3 flow/check_targets.py --def $< --config flow/config.mk \
	  --chains $(FLOORPLAN_CHAINS)

check-route: $(RESULTS)/5_route.odb
	DATABASE=$(abspath $<) PENDING=signoff/pending REPORTS=$(abspath $(REPORTS)) SDC=$(FUNC_SDC) PLATFORM_DIR=$(PLATFORM_DIR) \
	  SPEF=$(abspath $(LAYOUT))/check_route.spef $(call router_script,flow/check_route.tcl) | tee $(LAYOUT)/check_route.log

check-route-eco: $(ECO_RESULTS)/5_route.odb
	DATABASE=$(abspath $<) PENDING=signoff/pending REPORTS=$(abspath $(ECO_REPORTS)) SDC=$(FUNC_SDC) PLATFORM_DIR=$(PLATFORM_DIR) \
	  SPEF=$(abspath $(LAYOUT))/eco1_check_route.spef $(call router_script,flow/check_route.tcl) | tee $(LAYOUT)/eco1_check_route.log

check-route-eco2: $(ECO2_RESULTS)/5_route.odb
	DATABASE=$(abspath $<) PENDING=signoff/pending REPORTS=$(abspath $(ECO2_REPORTS)) SDC=$(ECO2_FUNC_SDC) PLATFORM_DIR=$(PLATFORM_DIR) \
	  SPEF=$(abspath $(LAYOUT))/eco2_check_route.spef $(call router_script,flow/check_route.tcl) | tee $(LAYOUT)/eco2_check_route.log

# Global routing of each finished layout with the flow's settings, to compare
# the overflow of release 1.2 with that of release 1.1 on the same placement.
.PHONY: global-route-eco2
global-route-eco2: $(LAYOUT)/eco1_global_route.log $(LAYOUT)/eco2_global_route.log
	grep -H 'GRT-9010\|GRT-0014' $^

$(LAYOUT)/%_global_route.log: $(LAYOUT)/detpost_%_routed.odb flow/global_route_check.tcl
	DATABASE=$(abspath $<) REPORT=$(abspath $(LAYOUT))/$*_global_route.rpt NUM_CORES=4 \
	  $(call router_script,flow/global_route_check.tcl) > $@ 2>&1

early: $(LAYOUT)/detpost_placed.def
	signoff run $(SIGNOFF_CONFIG) --early $<

EQUIVALENCE_DIR := $(BUILD)/equivalence
equivalence: $(RESULTS)/5_route.odb
	rm -rf $(EQUIVALENCE_DIR) && mkdir -p $(EQUIVALENCE_DIR)/inputs
	DATABASE=$(abspath $<) NETLIST=$(abspath $(EQUIVALENCE_DIR))/inputs/routed.v REMOVE_PORTS=scan_out \
	  $(call router_script,flow/write_netlist.tcl)
	$(call reference,$(EQUIVALENCE_DIR)/inputs/reference.v,$(RTL))
	$(call equivalence_job,$(EQUIVALENCE_DIR))
	cd "$$(realpath $(EQUIVALENCE_DIR))" && $(call prove,job.yaml)

# The routed netlist of release 1.2 against its patched RTL.
EQUIVALENCE_ECO2_DIR := $(BUILD)/equivalence_eco2
equivalence-eco2: $(ECO2_RESULTS)/5_route.odb $(ECO2_SYNTH)/detpost.v
	rm -rf $(EQUIVALENCE_ECO2_DIR) && mkdir -p $(EQUIVALENCE_ECO2_DIR)/inputs
	DATABASE=$(abspath $<) NETLIST=$(abspath $(EQUIVALENCE_ECO2_DIR))/inputs/routed.v REMOVE_PORTS=scan_out \
	  $(call router_script,flow/write_netlist.tcl)
	$(call reference,$(EQUIVALENCE_ECO2_DIR)/inputs/reference.v,$(ECO2_RTL))
	$(call equivalence_job,$(EQUIVALENCE_ECO2_DIR),$(ECO2_SYNTH)/stages)
	cd "$$(realpath $(EQUIVALENCE_ECO2_DIR))" && $(call prove,job.yaml)

# PICTURES
# The layout is drawn from the final DEF with the cells and without the wires;
# the congestion map shows the edges that global routing left over capacity.
# The routed picture adds the signal wires and names each macro by its store.
.PHONY: images
images: doc/images/detpost_placed.png doc/images/detpost_layout.png doc/images/detpost_congestion.png \
  doc/images/detpost_eco2.png doc/images/detpost_1634.png doc/images/detpost_1634_eco1.png \
  doc/images/detpost_eco3.png doc/images/detpost_1634_eco2.png

doc/images/detpost_placed.png: $(RESULTS)/6_final.gds flow/images.tcl
	mkdir -p $(@D)
	DEF=$(abspath $(RESULTS))/6_final.def PICTURE=$(abspath $(LAYOUT))/detpost_final_full.png PLATFORM_DIR=$(PLATFORM_DIR) \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/images.tcl
	convert $(LAYOUT)/detpost_final_full.png -resize 1000x $@

doc/images/detpost_layout.png: $(RESULTS)/6_final.gds flow/routed_image.tcl
	mkdir -p $(@D)
	rm -f $(LAYOUT)/detpost_routed_full.png
	DEF=$(abspath $(RESULTS))/6_final.def PICTURE=$(abspath $(LAYOUT))/detpost_routed_full.png PLATFORM_DIR=$(PLATFORM_DIR) \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init -threads 4 flow/routed_image.tcl
	convert $(LAYOUT)/detpost_routed_full.png -resize 1400x $@

# The functional ECO of release 1.2: its new cells and the nets that it
# routed again, over the layout of release 1.1.
doc/images/detpost_eco2.png: $(ECO2_RESULTS)/6_final.gds flow/eco_image.tcl
	mkdir -p $(@D)
	rm -f $(LAYOUT)/detpost_eco2_full.png
	DEF=$(abspath $(ECO2_RESULTS))/6_final.def CHANGES=$(abspath $(ECO2_REPORTS))/eco_changes.txt \
	  PICTURE=$(abspath $(LAYOUT))/detpost_eco2_full.png PLATFORM_DIR=$(PLATFORM_DIR) \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init -threads 4 flow/eco_image.tcl
	convert $(LAYOUT)/detpost_eco2_full.png -resize 1000x $@

doc/images/detpost_congestion.png: $(LAYOUT)/detpost_placed.def $(RESULTS)/5_route.odb flow/congestion_map.py
	mkdir -p $(@D)
	python3 flow/congestion_map.py $< $(REPORTS)/congestion.rpt $(LAYOUT)/congestion.mvg
	convert mvg:$(LAYOUT)/congestion.mvg -resize 1000x $@

# HAND-OFF VIEWS
# Each corner's timing view is written in a session of its own, from the
# functional constraints without the port driver, which some model writers
# count into every arc. The same session extracts that corner's SPEF. The
# mode constraints are written as the routed block resolves them. The views
# of release 1.2 are the hand-off of that release and those of the grade the
# hand-off of release 1.3; those of releases 1.0 and 1.1 are built beside them
# for their own checks.
VIEWS := $(BUILD)/views
BASE_VIEWS := $(BUILD)/views_1.0
ECO_VIEWS := $(BUILD)/views_1.1
VIEW_CORNERS := ss ff
VIEW_MODES := func shift
MEMORY_LEFS := $(patsubst $(PLATFORM_DIR)/lib/NLDM/%.lib,$(PLATFORM_DIR)/lef/%.lef,$(MEMORY_LIBS))
view_files = $(foreach corner,$(VIEW_CORNERS),$(1)/detpost_$(corner).lib $(1)/detpost_$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),$(1)/detpost_$(mode).sdc) $(1)/detpost.lef $(1)/detpost.v $(1)/detpost.gds

.PHONY: views views-1.0 views-1.1
views: $(call view_files,$(VIEWS))
views-1.0: $(call view_files,$(BASE_VIEWS))
views-1.1: $(call view_files,$(ECO_VIEWS))

# $(call view_rules,FOLDER,ROUTED DATABASE,FINAL GDS,CONSTRAINTS FOLDER)
define view_rules
$(1)/run/model.sdc: $(4)/detpost_func.sdc
	mkdir -p $$(@D)
	grep -v '^[[:space:]]*set_driving_cell' $$< > $$@

$(1)/detpost_%.lib $(1)/detpost_%.spef: $(2) $(1)/run/model.sdc flow/views.tcl flow/views_libs.tcl
	NUM_CORES=4 PLATFORM_DIR=$(PLATFORM_DIR) DATABASE=$(abspath $(2)) VIEWS=$(abspath $(1)) CORNER=$$* \
	  SDC=$(abspath $(1))/run/model.sdc $(call router_script,flow/views.tcl) 2>&1 | tee $(1)/run/views_$$*.log

$(1)/detpost_%.sdc: $(4)/detpost_%.sdc $(foreach corner,$(VIEW_CORNERS),$(1)/detpost_$(corner).spef) \
  flow/views_sdc.tcl flow/views_libs.tcl
	NUM_CORES=4 PLATFORM_DIR=$(PLATFORM_DIR) DATABASE=$(abspath $(2)) VIEWS=$(abspath $(1)) SDC=$$(abspath $$<) \
	  OUTPUT=$$(abspath $$@) $(call router_script,flow/views_sdc.tcl) 2>&1 | tee $(1)/run/sdc_$$*.log

$(1)/detpost.lef $(1)/detpost.v &: $(2) flow/views_abstract.tcl
	mkdir -p $(1)/run
	NUM_CORES=4 PLATFORM_DIR=$(PLATFORM_DIR) DATABASE=$(abspath $(2)) VIEWS=$(abspath $(1)) \
	  $(call router_script,flow/views_abstract.tcl) 2>&1 | tee $(1)/run/abstract.log

# The memories enter the GDS with the pins and outlines of their LEF views.
$(1)/detpost.gds: $(3) flow/views_gds.py
	mkdir -p $(1)/run
	klayout -zz -r flow/views_gds.py -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd gds=$$< -rd out=$$@ \
	  -rd lefs="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(MEMORY_LEFS)" 2>&1 | tee $(1)/run/gds.log
endef
$(eval $(call view_rules,$(VIEWS),$(ECO2_RESULTS)/5_route.odb,$(ECO2_RESULTS)/6_final.gds,$(ECO2_SOURCE)/constraints))
$(eval $(call view_rules,$(ECO_VIEWS),$(ECO_RESULTS)/5_route.odb,$(ECO_RESULTS)/6_final.gds,constraints))
$(eval $(call view_rules,$(BASE_VIEWS),$(RESULTS)/5_route.odb,$(RESULTS)/6_final.gds,constraints))

# SPEED GRADE 1.634 GHZ
# Release 1.3 closes the function of release 1.2 at 612 ps in a new layout
# with the outline, pins and pin order of release 1.2 (runs/grade_1634.rst).
# Its RTL is the 1.2 copy with the grade's own patch on top, in a copy of its
# own; a patch that does not apply exactly stops the build. The grade's
# constraints are read where they stand.
GRADE := $(BUILD)/grade_1634
GRADE_SOURCE := $(GRADE)/src
GRADE_PATCH := grade_1634/rtl.patch
GRADE_FUNC_SDC := grade_1634/constraints/detpost_func.sdc
GRADE_SHIFT_SDC := grade_1634/constraints/detpost_shift.sdc
GRADE_PERIOD_NS := 0.612
GRADE_RTL = $(GRADE_SOURCE)/rtl/detpost_pkg.sv $(filter-out %/detpost_pkg.sv,$(sort $(wildcard $(GRADE_SOURCE)/rtl/*.sv)))
$(eval $(call stamp,grade_source,$(ECO2_SOURCE_FILES) $(GRADE_PATCH) scripts/grade_design.py,$(GRADE_PERIOD_NS) $(GRADE_FUNC_SDC)))

.PHONY: grade-source grade-synth
grade-source: $(GRADE)/source.done
$(GRADE)/source.done: $(STAMPS)/grade_source $(ECO2)/source.done
	rm -rf $(GRADE_SOURCE) $@ && mkdir -p $(GRADE)
	cp -r $(ECO2_SOURCE) $(GRADE_SOURCE)
	patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- -d $(GRADE_SOURCE) -i $(abspath $(GRADE_PATCH)) \
	  || { echo "grade: $(GRADE_PATCH) does not apply"; exit 1; }
	rm -r $(GRADE_SOURCE)/constraints
	cp design.json $(GRADE_SOURCE)/design.json
	python3 scripts/copy_design.py $(GRADE_SOURCE)
	python3 scripts/grade_design.py $(GRADE_SOURCE) --period-ns $(GRADE_PERIOD_NS) --sdc $(GRADE_FUNC_SDC)
	touch $@

# SLVT is open to synthesis, which takes it where a path needs it.
GRADE_SYNTH := $(GRADE)/synth
$(eval $(call stamp,grade_synth,$(ECO2_PATCHES) $(GRADE_PATCH) $(RTL) $(GRADE_FUNC_SDC) tools/synth_grade.tcl tools/grade.mk,$(SYNTHESIS)))
grade-synth: $(GRADE_SYNTH)/detpost.v
$(GRADE_SYNTH)/detpost.v: $(STAMPS)/grade_synth | $(GRADE)/source.done
	rm -rf $(GRADE_SYNTH) && mkdir -p $(GRADE_SYNTH)
	$(call synthesize_grade,$(GRADE_SYNTH),$(GRADE_FUNC_SDC),$(GRADE_RTL)) 2>&1 | tee $(GRADE_SYNTH)/synth.log
	python3 flow/unit_cells.py $@ > $(GRADE_SYNTH)/registers_by_unit.txt

# The grade's layout is a flow variant of its own, from floorplan to the final
# stage, with the settings of flow/config_1634.mk.
GRADE_VARIANT := grade1634
GRADE_RESULTS := $(LAYOUT)/results/asap7/detpost/$(GRADE_VARIANT)
GRADE_REPORTS := $(LAYOUT)/reports/asap7/detpost/$(GRADE_VARIANT)
GRADE_LOGS := $(LAYOUT)/logs/asap7/detpost/$(GRADE_VARIANT)
GRADE_CORES ?= 8
ORFS_GRADE := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(SETUP))/flow/config_1634.mk \
  WORK_HOME=$(abspath $(LAYOUT)) FLOW_VARIANT=$(GRADE_VARIANT) OPENROAD_EXE=$(ROUTER) NUM_CORES=$(GRADE_CORES) \
  SYNTH_NETLIST_FILES=$(abspath $(GRADE_RESULTS))/1_2_yosys.v \
  -o $(abspath $(GRADE_RESULTS))/1_2_yosys.v -o $(abspath $(GRADE_RESULTS))/1_2_yosys.sdc

GRADE_FLOORPLAN_FILES := flow/config.mk flow/config_1634.mk flow/set_rc.tcl flow/floorplan.tcl flow/floorplan_1634.tcl \
  grade_1634/pins.tsv flow/scan_swap.tcl \
  flow/pdn.tcl flow/clock_gates.tcl flow/clock_gates_1634.tcl $(GRADE_FUNC_SDC)
GRADE_PLACE_FILES := flow/scan_stitch.tcl flow/place_repair.tcl flow/merge_vt.tcl
GRADE_CTS_FILES := flow/pre_cts.tcl flow/post_cts_1634.tcl
GRADE_ECO_FILES := flow/eco_hold.tcl flow/set_rc.tcl $(GRADE_FUNC_SDC)

GRADE_NETLIST ?= $(GRADE_SYNTH)/detpost.v
$(GRADE_RESULTS)/1_2_yosys.v: $(GRADE_NETLIST)
	mkdir -p $(@D)
	cp $< $@
	printf 'set ::flow_scan_free 1\nsource %s\n' $(abspath $(SETUP))/$(GRADE_FUNC_SDC) > $(GRADE_RESULTS)/1_2_yosys.sdc

.PHONY: grade-floorplan grade-place grade-cts grade-route grade-final
grade-floorplan: $(GRADE_RESULTS)/2_floorplan.odb
grade-place: $(GRADE_RESULTS)/3_place.odb $(LAYOUT)/detpost_grade_placed.def
grade-cts: $(GRADE_RESULTS)/4_cts.odb
grade-route: $(GRADE_RESULTS)/5_route.odb
grade-final: $(GRADE_RESULTS)/6_final.gds

$(GRADE_RESULTS)/2_floorplan.odb: $(GRADE_RESULTS)/1_2_yosys.v $(addprefix $(SETUP)/,$(GRADE_FLOORPLAN_FILES))
	rm -f $(GRADE_RESULTS)/1_synth.* $(GRADE_RESULTS)/2_*
	$(ORFS_GRADE) floorplan

$(GRADE_RESULTS)/3_place.odb: $(GRADE_RESULTS)/2_floorplan.odb $(addprefix $(SETUP)/,$(GRADE_PLACE_FILES))
	rm -f $(GRADE_RESULTS)/3_*
	$(ORFS_GRADE) place

$(GRADE_RESULTS)/4_cts.odb: $(GRADE_RESULTS)/3_place.odb $(addprefix $(SETUP)/,$(GRADE_CTS_FILES))
	rm -f $(GRADE_RESULTS)/4_*
	$(ORFS_GRADE) cts

$(GRADE_RESULTS)/5_3_fillcell.odb: $(GRADE_RESULTS)/4_cts.odb
	rm -f $(GRADE_RESULTS)/5_*
	$(ORFS_GRADE) $(abspath $@)

$(GRADE_RESULTS)/5_route.odb: $(GRADE_RESULTS)/5_3_fillcell.odb $(addprefix $(SETUP)/,$(GRADE_ECO_FILES))
	mkdir -p $(GRADE_LOGS)
	DATABASE=$(abspath $<) OUTPUT=$(abspath $@) SDC=$(abspath $(SETUP))/$(GRADE_FUNC_SDC) \
	  SPEF=$(abspath $(GRADE_RESULTS))/5_route.spef REPORTS=$(abspath $(GRADE_REPORTS)) HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	  SETUP_MARGIN=$(ECO_SETUP_MARGIN) NUM_CORES=$(GRADE_CORES) DONT_USE_CELLS='$(GRADE_DONT_USE)' \
	  SET_RC=$(abspath $(SETUP))/flow/set_rc.tcl PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(call router_script,$(SETUP)/flow/eco_hold.tcl) 2>&1 | tee $(GRADE_LOGS)/5_4_eco_hold.log

$(GRADE_RESULTS)/6_final.gds: $(GRADE_RESULTS)/5_route.odb
	rm -f $(GRADE_RESULTS)/6_*
	$(ORFS_GRADE) finish

# The pins of release 1.2, from its final layout. The table is committed, so
# that the grade's floorplan does not wait for the layouts of 1.0 to 1.2.
.PHONY: grade-pins
grade-pins: $(ECO2_RESULTS)/6_final.gds
	python3 scripts/pin_table.py $(ECO2_RESULTS)/6_final.def grade_1634/pins.tsv

GRADE_DONT_USE = $(shell sed -n 's/^override export DONT_USE_CELLS = //p' flow/config_1634.mk)

GRADE_PLACED_DEF := $(LAYOUT)/detpost_grade_placed.def
GRADE_ROUTED_DEF := $(LAYOUT)/detpost_grade_routed.def

$(LAYOUT)/detpost_grade_placed.odb: $(GRADE_RESULTS)/3_place.odb
	cp $< $@

$(LAYOUT)/detpost_grade_routed.odb: $(GRADE_RESULTS)/5_route.odb
	cp $< $@

# The grade's placement, with its SLVT cells marked.
doc/images/detpost_1634.png: $(GRADE_RESULTS)/6_final.gds flow/grade_image.tcl
	mkdir -p $(@D)
	rm -f $(LAYOUT)/detpost_1634_full.png
	DEF=$(abspath $(GRADE_RESULTS))/6_final.def PICTURE=$(abspath $(LAYOUT))/detpost_1634_full.png PLATFORM_DIR=$(PLATFORM_DIR) \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init -threads 4 flow/grade_image.tcl
	convert $(LAYOUT)/detpost_1634_full.png -resize 1000x $@

# The grade's hand-off views, beside those of the earlier releases.
GRADE_VIEWS := $(BUILD)/views_1.3
.PHONY: views-1.3
views-1.3: $(call view_files,$(GRADE_VIEWS))
$(eval $(call view_rules,$(GRADE_VIEWS),$(GRADE_RESULTS)/5_route.odb,$(GRADE_RESULTS)/6_final.gds,grade_1634/constraints))

# GRADE CHECKS
.PHONY: grade-timing-placed grade-view-period check-route-grade early-grade equivalence-grade
# The timing views' minimum period, judged on the tree with estimated wires
# before routing, one corner a session.
grade-view-period: $(GRADE_RESULTS)/4_cts.odb
	mkdir -p $(LAYOUT)/grade_view_period
	for corner in $(VIEW_CORNERS); do \
	  NUM_CORES=4 PLATFORM_DIR=$(PLATFORM_DIR) DATABASE=$(abspath $<) CORNER=$$corner SET_RC=$(abspath flow/set_rc.tcl) \
	    SDC=$(abspath $(GRADE_FUNC_SDC)) OUTPUT=$(abspath $(LAYOUT))/grade_view_period/detpost_$$corner.lib PERIOD=612 \
	    $(call router_script,flow/view_period.tcl) > $(LAYOUT)/grade_view_period/$$corner.log 2>&1 \
	    || { grep 'view_period\|Error' $(LAYOUT)/grade_view_period/$$corner.log; exit 1; }; \
	  grep 'FLW-098[13]' $(LAYOUT)/grade_view_period/$$corner.log; \
	done

grade-timing-placed: $(GRADE_RESULTS)/3_place.odb
	DATABASE=$(abspath $<) SDC=$(GRADE_FUNC_SDC) SET_RC=flow/set_rc.tcl PLATFORM_DIR=$(PLATFORM_DIR) \
	  REPORT=$(abspath $(LAYOUT))/grade_placed_timing.rpt $(call router_script,flow/report_timing.tcl)

check-route-grade: $(GRADE_RESULTS)/5_route.odb
	DATABASE=$(abspath $<) PENDING=signoff/pending REPORTS=$(abspath $(GRADE_REPORTS)) SDC=$(GRADE_FUNC_SDC) PLATFORM_DIR=$(PLATFORM_DIR) \
	  SPEF=$(abspath $(LAYOUT))/grade_check_route.spef $(call router_script,flow/check_route.tcl) | tee $(LAYOUT)/grade_check_route.log

GRADE_SIGNOFF_CONFIG := signoff/detpost_1634.toml
early-grade: $(LAYOUT)/detpost_grade_placed.def
	signoff run $(GRADE_SIGNOFF_CONFIG) --early $< --out $(BUILD)/signoff/early_1634

EQUIVALENCE_GRADE_DIR := $(BUILD)/equivalence_grade
equivalence-grade: $(GRADE_RESULTS)/5_route.odb $(GRADE_SYNTH)/detpost.v
	rm -rf $(EQUIVALENCE_GRADE_DIR) && mkdir -p $(EQUIVALENCE_GRADE_DIR)/inputs
	DATABASE=$(abspath $<) NETLIST=$(abspath $(EQUIVALENCE_GRADE_DIR))/inputs/routed.v REMOVE_PORTS=scan_out \
	  $(call router_script,flow/write_netlist.tcl)
	$(call reference,$(EQUIVALENCE_GRADE_DIR)/inputs/reference.v,$(GRADE_RTL))
	$(call equivalence_job,$(EQUIVALENCE_GRADE_DIR),$(GRADE_SYNTH)/stages)
	cd "$$(realpath $(EQUIVALENCE_GRADE_DIR))" && $(call prove,job.yaml)

# LEAKAGE ECO
# Release 1.4 gives back the grade's leakage by swapping cells to a slower
# flavour in place on its routed database, which stays as it is
# (runs/leakage_1634.rst). Only implants change, so the routes and the
# grade's extraction stand, and the finish writes the GDS anew.
LEAKAGE_VARIANT := grade1634_eco1
LEAKAGE_RESULTS := $(LAYOUT)/results/asap7/detpost/$(LEAKAGE_VARIANT)
LEAKAGE_REPORTS := $(LAYOUT)/reports/asap7/detpost/$(LEAKAGE_VARIANT)
LEAKAGE_LOGS := $(LAYOUT)/logs/asap7/detpost/$(LEAKAGE_VARIANT)
LEAKAGE_FILES := flow/eco_leakage.tcl flow/set_rc.tcl $(GRADE_FUNC_SDC)
# Margins of the sign-off plus the 5 ps by which the flow's extraction read
# the grade better, the estimated loss of one swap at SS, and the rounds.
LEAKAGE_SETTINGS := SETUP_MARGIN=15 HOLD_MARGIN=5 SLACK_TOLERANCE=0.02 SLVT_LOSS=8 RVT_LOSS=15 \
  ROUND_DEPTHS='12 6 3 2 1' BATCH_SIZE=4000
LEAKAGE_CORES ?= 8
ORFS_LEAKAGE := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(SETUP))/flow/config_1634_eco1.mk \
  WORK_HOME=$(abspath $(LAYOUT)) FLOW_VARIANT=$(LEAKAGE_VARIANT) OPENROAD_EXE=$(ROUTER) NUM_CORES=$(LEAKAGE_CORES) \
  SYNTH_NETLIST_FILES=$(abspath $(GRADE_RESULTS))/1_2_yosys.v \
  -o $(abspath $(LEAKAGE_RESULTS))/5_route.odb -o $(abspath $(LEAKAGE_RESULTS))/5_route.sdc
$(eval $(call stamp,leakage,$(LEAKAGE_FILES),$(LEAKAGE_SETTINGS)))

.PHONY: leakage-eco leakage-final leakage-report
leakage-eco: $(LEAKAGE_RESULTS)/5_route.odb
leakage-final: $(LEAKAGE_RESULTS)/6_final.gds

$(LEAKAGE_RESULTS)/5_route.odb: $(GRADE_RESULTS)/5_route.odb $(STAMPS)/leakage
	rm -rf $(LEAKAGE_RESULTS) $(LEAKAGE_REPORTS) $(LEAKAGE_LOGS)
	mkdir -p $(LEAKAGE_RESULTS) $(LEAKAGE_REPORTS) $(LEAKAGE_LOGS)
	@# The grade's 5_route.sdc is written by its final stage, as a copy of 5_1_grt.sdc,
	@# which CI does not run; the route stage's own file is taken.
	cp $(GRADE_RESULTS)/5_1_grt.sdc $(LEAKAGE_RESULTS)/5_route.sdc
	cp $(GRADE_RESULTS)/5_route.spef $(LEAKAGE_RESULTS)/
	cp $(GRADE_REPORTS)/5_route_drc.rpt $(GRADE_REPORTS)/scan_chains.txt $(LEAKAGE_REPORTS)/
	cp $(GRADE_RESULTS)/scan_chains.tsv $(LEAKAGE_RESULTS)/
	DATABASE=$(abspath $<) OUTPUT=$(abspath $@) SDC=$(abspath $(GRADE_FUNC_SDC)) SPEF=$(abspath $(GRADE_RESULTS))/5_route.spef \
	  REPORTS=$(abspath $(LEAKAGE_REPORTS)) NUM_CORES=$(LEAKAGE_CORES) PLATFORM_DIR=$(PLATFORM_DIR) SET_RC=$(abspath flow/set_rc.tcl) \
	  ROOT_GATE=$(ECO_ROOT_GATE) ROOT_ENABLE_FLOPS='u_clkrst.root_enable* u_egress.egress_busy*' $(LEAKAGE_SETTINGS) \
	  $(call router_script,flow/eco_leakage.tcl) 2>&1 | tee $(LEAKAGE_LOGS)/5_5_eco_leakage.log

$(LEAKAGE_RESULTS)/6_final.gds: $(LEAKAGE_RESULTS)/5_route.odb \
  $(addprefix $(SETUP)/,flow/config.mk flow/config_1634.mk flow/config_1634_eco1.mk flow/set_rc.tcl)
	rm -f $(LEAKAGE_RESULTS)/6_*
	$(ORFS_LEAKAGE) finish

LEAKAGE_ROUTED_DEF := $(LAYOUT)/detpost_leakage_routed.def
$(LAYOUT)/detpost_leakage_routed.odb: $(LEAKAGE_RESULTS)/5_route.odb
	cp $< $@

# The leakage ECO's layout, with its SLVT and LVT cells marked.
doc/images/detpost_1634_eco1.png: $(LEAKAGE_RESULTS)/6_final.gds flow/leakage_image.tcl
	mkdir -p $(@D)
	rm -f $(LAYOUT)/detpost_1634_eco1_full.png
	DEF=$(abspath $(LEAKAGE_RESULTS))/6_final.def PICTURE=$(abspath $(LAYOUT))/detpost_1634_eco1_full.png PLATFORM_DIR=$(PLATFORM_DIR) \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init -threads 4 flow/leakage_image.tcl
	convert $(LAYOUT)/detpost_1634_eco1_full.png -resize 1000x $@

# Standard-cell leakage of the grade and of the ECO, one corner a session.
# LEAKAGE_LAYOUT names the flow variant that is held to the grade.
LEAKAGE_FIGURES := $(BUILD)/leakage
LEAKAGE_LAYOUT ?= $(LEAKAGE_VARIANT)
leakage-report: $(GRADE_RESULTS)/6_final.gds $(LAYOUT)/results/asap7/detpost/$(LEAKAGE_LAYOUT)/6_final.gds
	mkdir -p $(LEAKAGE_FIGURES)
	for layout in grade1634 $(LEAKAGE_LAYOUT); do for corner in SS TT; do \
	  CORNER=$$corner DATABASE=$(abspath $(LAYOUT))/results/asap7/detpost/$$layout/6_final.odb SDC=$(abspath $(GRADE_FUNC_SDC)) \
	    OUTPUT=$(abspath $(LEAKAGE_FIGURES))/$${layout}_$$corner.tsv PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(call router_script,flow/report_leakage.tcl) > $(LEAKAGE_FIGURES)/$${layout}_$$corner.log 2>&1 \
	    || { tail -5 $(LEAKAGE_FIGURES)/$${layout}_$$corner.log; exit 1; }; \
	  grep 'FLW-1022' $(LEAKAGE_FIGURES)/$${layout}_$$corner.log; \
	done; done
	python3 scripts/leakage_ratio.py $(LEAKAGE_FIGURES)/grade1634_SS.tsv $(LEAKAGE_FIGURES)/$(LEAKAGE_LAYOUT)_SS.tsv \
	  $(LEAKAGE_FIGURES)/grade1634_TT.tsv $(LEAKAGE_FIGURES)/$(LEAKAGE_LAYOUT)_TT.tsv --limit 60

LEAKAGE_VIEWS := $(BUILD)/views_1.4
.PHONY: views-1.4 check-route-leakage equivalence-leakage
views-1.4: $(call view_files,$(LEAKAGE_VIEWS))
$(eval $(call view_rules,$(LEAKAGE_VIEWS),$(LEAKAGE_RESULTS)/5_route.odb,$(LEAKAGE_RESULTS)/6_final.gds,grade_1634/constraints))

LEAKAGE_SPEF := $(LAYOUT)/leakage_check_route.spef
check-route-leakage: $(LEAKAGE_RESULTS)/5_route.odb
	DATABASE=$(abspath $<) PENDING=signoff/pending REPORTS=$(abspath $(LEAKAGE_REPORTS)) SDC=$(GRADE_FUNC_SDC) PLATFORM_DIR=$(PLATFORM_DIR) \
	  SPEF=$(abspath $(LEAKAGE_SPEF)) $(call router_script,flow/check_route.tcl) | tee $(LAYOUT)/leakage_check_route.log

EQUIVALENCE_LEAKAGE_DIR := $(BUILD)/equivalence_leakage
equivalence-leakage: $(LEAKAGE_RESULTS)/5_route.odb $(GRADE_SYNTH)/detpost.v
	rm -rf $(EQUIVALENCE_LEAKAGE_DIR) && mkdir -p $(EQUIVALENCE_LEAKAGE_DIR)/inputs
	DATABASE=$(abspath $<) NETLIST=$(abspath $(EQUIVALENCE_LEAKAGE_DIR))/inputs/routed.v REMOVE_PORTS=scan_out \
	  $(call router_script,flow/write_netlist.tcl)
	$(call reference,$(EQUIVALENCE_LEAKAGE_DIR)/inputs/reference.v,$(GRADE_RTL))
	$(call equivalence_job,$(EQUIVALENCE_LEAKAGE_DIR),$(GRADE_SYNTH)/stages)
	cd "$$(realpath $(EQUIVALENCE_LEAKAGE_DIR))" && $(call prove,job.yaml)

# RELEASE 1.5 SOURCES
# Release 1.5 mends the loss of a pending configuration transfer at a core
# reset, in the 1.485 GHz layout of release 1.2 and in the grade's layout of
# release 1.4, by a functional ECO on each routed database. The RTL change is
# a patch on the copy of each release, and the bench's new run a patch on
# both; the copies of 1.2 and of the grade stay as they are.
ECO3 := $(BUILD)/eco3
ECO3_SOURCE := $(ECO3)/src
ECO3_PATCHES := eco/ring_reset.patch eco/ring_reset_bench.patch
ECO3_RTL = $(ECO3_SOURCE)/rtl/detpost_pkg.sv $(filter-out %/detpost_pkg.sv,$(sort $(wildcard $(ECO3_SOURCE)/rtl/*.sv)))
ECO3_FUNC_SDC := $(ECO3_SOURCE)/$(FUNC_SDC)
ECO3_BENCH_EXTEND := +test=resets +reset_update
$(eval $(call stamp,eco3_source,$(ECO2_SOURCE_FILES) $(ECO3_PATCHES) scripts/release_design.py,$(ECO3_BENCH_EXTEND)))

GRADE_ECO2 := $(BUILD)/grade_1634_eco2
GRADE_ECO2_SOURCE := $(GRADE_ECO2)/src
GRADE_ECO2_PATCHES := eco/ring_reset_1634.patch eco/ring_reset_bench.patch
GRADE_ECO2_RTL = $(GRADE_ECO2_SOURCE)/rtl/detpost_pkg.sv \
  $(filter-out %/detpost_pkg.sv,$(sort $(wildcard $(GRADE_ECO2_SOURCE)/rtl/*.sv)))
$(eval $(call stamp,grade_eco2_source,$(ECO2_SOURCE_FILES) $(GRADE_PATCH) scripts/grade_design.py \
  $(GRADE_ECO2_PATCHES) scripts/release_design.py,$(ECO3_BENCH_EXTEND)))

# $(call release_copy,FROM,TO,PATCHES): a copy of a release's sources with
# the patches applied, its design file pointed at the copy
define release_copy
rm -rf $(2) && mkdir -p $(dir $(2))
cp -r $(1) $(2)
for patch in $(3); do \
  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- -d $(2) -i $(abspath .)/$$patch \
    || { echo "release 1.5: $$patch does not apply to $(2)"; exit 1; }; \
done
python3 scripts/release_design.py $(2) --from $(1) --extend $(ECO3_BENCH_EXTEND)
endef

.PHONY: eco3-source eco3-synth grade-eco2-source grade-eco2-synth
eco3-source: $(ECO3)/source.done
$(ECO3)/source.done: $(STAMPS)/eco3_source $(ECO2)/source.done
	$(call release_copy,$(ECO2_SOURCE),$(ECO3_SOURCE),$(ECO3_PATCHES))
	touch $@

grade-eco2-source: $(GRADE_ECO2)/source.done
$(GRADE_ECO2)/source.done: $(STAMPS)/grade_eco2_source $(GRADE)/source.done
	$(call release_copy,$(GRADE_SOURCE),$(GRADE_ECO2_SOURCE),$(GRADE_ECO2_PATCHES))
	touch $@

# The reference netlists: each patched RTL synthesized flat by the script and
# constraints of its release.
ECO3_SYNTH := $(ECO3)/synth
$(eval $(call stamp,eco3_synth,eco/rtl.patch eco/constraints.patch eco/ring_reset.patch $(RTL) $(FUNC_SDC) \
  tools/synth.tcl tools/tools.mk,$(SYNTHESIS)))
eco3-synth: $(ECO3_SYNTH)/detpost.v
$(ECO3_SYNTH)/detpost.v: $(STAMPS)/eco3_synth | $(ECO3)/source.done
	rm -rf $(ECO3_SYNTH) && mkdir -p $(ECO3_SYNTH)
	$(call synthesize,$(ECO3_SYNTH),$(ECO3_FUNC_SDC),$(ECO3_RTL)) 2>&1 | tee $(ECO3_SYNTH)/synth.log

GRADE_ECO2_SYNTH := $(GRADE_ECO2)/synth
$(eval $(call stamp,grade_eco2_synth,$(ECO2_PATCHES) $(GRADE_PATCH) eco/ring_reset_1634.patch $(RTL) $(GRADE_FUNC_SDC) \
  tools/synth_grade.tcl tools/grade.mk,$(SYNTHESIS)))
grade-eco2-synth: $(GRADE_ECO2_SYNTH)/detpost.v
$(GRADE_ECO2_SYNTH)/detpost.v: $(STAMPS)/grade_eco2_synth | $(GRADE_ECO2)/source.done
	rm -rf $(GRADE_ECO2_SYNTH) && mkdir -p $(GRADE_ECO2_SYNTH)
	$(call synthesize_grade,$(GRADE_ECO2_SYNTH),$(GRADE_FUNC_SDC),$(GRADE_ECO2_RTL)) 2>&1 | tee $(GRADE_ECO2_SYNTH)/synth.log

# FUNCTIONAL ECO OF RELEASE 1.5
# The same script adds the new register and gates the staging copy's reset
# terms on the routed database of release 1.2 and on that of release 1.4, and
# each layout is finished as a flow variant of its own.
RING_RESET_FILES := flow/eco_ring_reset.tcl flow/set_rc.tcl
ECO3_VARIANT := eco3
ECO3_RESULTS := $(LAYOUT)/results/asap7/detpost/$(ECO3_VARIANT)
ECO3_REPORTS := $(LAYOUT)/reports/asap7/detpost/$(ECO3_VARIANT)
ECO3_LOGS := $(LAYOUT)/logs/asap7/detpost/$(ECO3_VARIANT)
ORFS_ECO3 := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(SETUP))/flow/config.mk \
  WORK_HOME=$(abspath $(LAYOUT)) FLOW_VARIANT=$(ECO3_VARIANT) OPENROAD_EXE=$(ROUTER) NUM_CORES=8 \
  -o $(abspath $(ECO3_RESULTS))/5_route.odb -o $(abspath $(ECO3_RESULTS))/5_route.sdc

# $(call ring_reset_eco,START,OUTPUT,SDC,REFERENCE,REPORTS,RESULTS,LOGS,PREFIX,CORES)
define ring_reset_eco
rm -rf $(6) $(5) $(7)
mkdir -p $(6) $(5) $(7)
@# The flow's final stage reads the constraints of the routed stage.
printf 'set ::flow_scan_free 1\nset ::clock_tree_built 1\nsource %s\n' $(abspath $(3)) > $(6)/5_route.sdc
DATABASE=$(abspath $(1)) OUTPUT=$(abspath $(2)) SDC=$(abspath $(3)) REFERENCE_REGISTERS=$(abspath $(4))/registers.tsv \
  SPEF=$(abspath $(6))/5_route.spef REPORTS=$(abspath $(5)) HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_PREFIX=$(8) \
  CHAIN_REPORT=$(abspath $(5))/scan_chains.txt CHAIN_LISTING=$(abspath $(6))/scan_chains.tsv \
  CHANGES=$(abspath $(5))/eco_changes.txt NUM_CORES=$(9) DONT_USE_CELLS='$(FLOW_DONT_USE)' \
  SET_RC=$(abspath $(SETUP))/flow/set_rc.tcl PLATFORM_DIR=$(PLATFORM_DIR) \
  $(call router_script,$(SETUP)/flow/eco_ring_reset.tcl) 2>&1 | tee $(7)/5_6_eco_ring_reset.log
endef

.PHONY: eco3 eco3-final grade-eco2 grade-eco2-final
eco3: $(ECO3_RESULTS)/5_route.odb
eco3-final: $(ECO3_RESULTS)/6_final.gds

$(ECO3_RESULTS)/5_route.odb: $(ECO2_RESULTS)/5_route.odb $(ECO3_SYNTH)/detpost.v $(addprefix $(SETUP)/,$(RING_RESET_FILES))
	$(call ring_reset_eco,$<,$@,$(ECO3_FUNC_SDC),$(ECO3_SYNTH),$(ECO3_REPORTS),$(ECO3_RESULTS),$(ECO3_LOGS),eco3,8)

$(ECO3_RESULTS)/6_final.gds: $(ECO3_RESULTS)/5_route.odb
	rm -f $(ECO3_RESULTS)/6_*
	$(ORFS_ECO3) finish

GRADE_ECO2_VARIANT := grade1634_eco2
GRADE_ECO2_RESULTS := $(LAYOUT)/results/asap7/detpost/$(GRADE_ECO2_VARIANT)
GRADE_ECO2_REPORTS := $(LAYOUT)/reports/asap7/detpost/$(GRADE_ECO2_VARIANT)
GRADE_ECO2_LOGS := $(LAYOUT)/logs/asap7/detpost/$(GRADE_ECO2_VARIANT)
GRADE_ECO2_CORES ?= 8
ORFS_GRADE_ECO2 := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(SETUP))/flow/config_1634_eco1.mk \
  WORK_HOME=$(abspath $(LAYOUT)) FLOW_VARIANT=$(GRADE_ECO2_VARIANT) OPENROAD_EXE=$(ROUTER) NUM_CORES=$(GRADE_ECO2_CORES) \
  SYNTH_NETLIST_FILES=$(abspath $(GRADE_RESULTS))/1_2_yosys.v \
  -o $(abspath $(GRADE_ECO2_RESULTS))/5_route.odb -o $(abspath $(GRADE_ECO2_RESULTS))/5_route.sdc

grade-eco2: $(GRADE_ECO2_RESULTS)/5_route.odb
grade-eco2-final: $(GRADE_ECO2_RESULTS)/6_final.gds

$(GRADE_ECO2_RESULTS)/5_route.odb: $(LEAKAGE_RESULTS)/5_route.odb $(GRADE_ECO2_SYNTH)/detpost.v \
  $(addprefix $(SETUP)/,$(RING_RESET_FILES))
	$(call ring_reset_eco,$<,$@,$(GRADE_FUNC_SDC),$(GRADE_ECO2_SYNTH),$(GRADE_ECO2_REPORTS),$(GRADE_ECO2_RESULTS),$(GRADE_ECO2_LOGS),grade_eco2,$(GRADE_ECO2_CORES))

$(GRADE_ECO2_RESULTS)/6_final.gds: $(GRADE_ECO2_RESULTS)/5_route.odb \
  $(addprefix $(SETUP)/,flow/config.mk flow/config_1634.mk flow/config_1634_eco1.mk flow/set_rc.tcl)
	rm -f $(GRADE_ECO2_RESULTS)/6_*
	$(ORFS_GRADE_ECO2) finish

ECO3_ROUTED_DEF := $(LAYOUT)/detpost_eco3_routed.def
ECO3_SPEF := $(LAYOUT)/eco3_check_route.spef
$(LAYOUT)/detpost_eco3_routed.odb: $(ECO3_RESULTS)/5_route.odb
	cp $< $@

GRADE_ECO2_ROUTED_DEF := $(LAYOUT)/detpost_grade_eco2_routed.def
GRADE_ECO2_SPEF := $(LAYOUT)/grade_eco2_check_route.spef
$(LAYOUT)/detpost_grade_eco2_routed.odb: $(GRADE_ECO2_RESULTS)/5_route.odb
	cp $< $@

.PHONY: check-route-eco3 check-route-grade-eco2 equivalence-eco3 equivalence-grade-eco2
check-route-eco3: $(ECO3_RESULTS)/5_route.odb
	DATABASE=$(abspath $<) PENDING=signoff/pending REPORTS=$(abspath $(ECO3_REPORTS)) SDC=$(ECO3_FUNC_SDC) PLATFORM_DIR=$(PLATFORM_DIR) \
	  SPEF=$(abspath $(ECO3_SPEF)) $(call router_script,flow/check_route.tcl) | tee $(LAYOUT)/eco3_check_route.log

check-route-grade-eco2: $(GRADE_ECO2_RESULTS)/5_route.odb
	DATABASE=$(abspath $<) PENDING=signoff/pending REPORTS=$(abspath $(GRADE_ECO2_REPORTS)) SDC=$(GRADE_FUNC_SDC) \
	  PLATFORM_DIR=$(PLATFORM_DIR) SPEF=$(abspath $(GRADE_ECO2_SPEF)) $(call router_script,flow/check_route.tcl) \
	  | tee $(LAYOUT)/grade_eco2_check_route.log

# Each routed netlist against its patched RTL.
# $(call prove_routed,DIR,DATABASE,RTL,STAGES)
define prove_routed
rm -rf $(1) && mkdir -p $(1)/inputs
DATABASE=$(abspath $(2)) NETLIST=$(abspath $(1))/inputs/routed.v REMOVE_PORTS=scan_out \
  $(call router_script,flow/write_netlist.tcl)
$(call reference,$(1)/inputs/reference.v,$(3))
$(call equivalence_job,$(1),$(4))
cd "$$(realpath $(1))" && $(call prove,job.yaml)
endef
equivalence-eco3: $(ECO3_RESULTS)/5_route.odb $(ECO3_SYNTH)/detpost.v
	$(call prove_routed,$(BUILD)/equivalence_eco3,$<,$(ECO3_RTL),$(ECO3_SYNTH)/stages)

equivalence-grade-eco2: $(GRADE_ECO2_RESULTS)/5_route.odb $(GRADE_ECO2_SYNTH)/detpost.v
	$(call prove_routed,$(BUILD)/equivalence_grade_eco2,$<,$(GRADE_ECO2_RTL),$(GRADE_ECO2_SYNTH)/stages)

# The views of release 1.5: the hand-off of each of its two layouts.
ECO3_VIEWS := $(BUILD)/views_1.5
GRADE_ECO2_VIEWS := $(BUILD)/views_1.5_grade
.PHONY: views-1.5 views-1.5-grade
views-1.5: $(call view_files,$(ECO3_VIEWS))
views-1.5-grade: $(call view_files,$(GRADE_ECO2_VIEWS))
$(eval $(call view_rules,$(ECO3_VIEWS),$(ECO3_RESULTS)/5_route.odb,$(ECO3_RESULTS)/6_final.gds,$(ECO3_SOURCE)/constraints))
$(eval $(call view_rules,$(GRADE_ECO2_VIEWS),$(GRADE_ECO2_RESULTS)/5_route.odb,$(GRADE_ECO2_RESULTS)/6_final.gds,grade_1634/constraints))

# The functional ECO of release 1.5 on each layout: its new cells and the
# nets that it routed again.
doc/images/detpost_eco3.png: $(ECO3_RESULTS)/6_final.gds flow/eco_image.tcl
	mkdir -p $(@D)
	rm -f $(LAYOUT)/detpost_eco3_full.png
	DEF=$(abspath $(ECO3_RESULTS))/6_final.def CHANGES=$(abspath $(ECO3_REPORTS))/eco_changes.txt \
	  PICTURE=$(abspath $(LAYOUT))/detpost_eco3_full.png PLATFORM_DIR=$(PLATFORM_DIR) \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init -threads 4 flow/eco_image.tcl
	convert $(LAYOUT)/detpost_eco3_full.png -resize 1000x $@

doc/images/detpost_1634_eco2.png: $(GRADE_ECO2_RESULTS)/6_final.gds flow/eco_image.tcl
	mkdir -p $(@D)
	rm -f $(LAYOUT)/detpost_1634_eco2_full.png
	DEF=$(abspath $(GRADE_ECO2_RESULTS))/6_final.def CHANGES=$(abspath $(GRADE_ECO2_REPORTS))/eco_changes.txt \
	  PICTURE=$(abspath $(LAYOUT))/detpost_1634_eco2_full.png PLATFORM_DIR=$(PLATFORM_DIR) \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init -threads 4 flow/eco_image.tcl
	convert $(LAYOUT)/detpost_1634_eco2_full.png -resize 1000x $@

# The sign-off's reference netlist of the grade's 1.5 is the grade's own
# synthesized netlist with the ECO's edits, made by the same script: the
# patched RTL synthesized afresh builds the decoder's area products another
# way, and the sign-off's proof against it left 62 of their registers
# undecided. make equivalence-grade-eco2 proves the routed netlist equal to
# the patched RTL itself.
GRADE_ECO2_REFERENCE := $(GRADE_ECO2)/reference/detpost.v
.PHONY: grade-eco2-reference
grade-eco2-reference: $(GRADE_ECO2_REFERENCE)
$(GRADE_ECO2_REFERENCE): $(GRADE_SYNTH)/detpost.v $(GRADE_ECO2_SYNTH)/detpost.v $(RING_RESET_FILES) $(GRADE_FUNC_SDC)
	rm -rf $(@D) && mkdir -p $(@D)
	NETLIST=$(abspath $<) OUTPUT=$(abspath $@) SDC=$(abspath $(GRADE_FUNC_SDC)) \
	  REFERENCE_REGISTERS=$(abspath $(GRADE_ECO2_SYNTH))/registers.tsv REPORTS=$(abspath $(@D)) ECO_PREFIX=grade_eco2 \
	  CHANGES=$(abspath $(@D))/eco_changes.txt NUM_CORES=4 DONT_USE_CELLS='$(FLOW_DONT_USE)' \
	  SET_RC=$(abspath flow/set_rc.tcl) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(call router_script,flow/eco_ring_reset.tcl) > $(@D)/eco_ring_reset.log 2>&1 \
	  || { tail -20 $(@D)/eco_ring_reset.log; exit 1; }
	grep 'FLW-1042\|FLW-1047' $(@D)/eco_ring_reset.log

# SIGN-OFF
.PHONY: ci signoff clean
# CI runs every check even after one fails, and fails at the end.
# The grade's part, with the leakage ECO on the grade's routed database,
# runs beside the rest, on its own cores, once the sources that both parts
# read are built.
ci:
	status=0; rm -f $(BUILD)/ci_grade.failed; \
	$(MAKE) eco2-source grade-source eco3-source grade-eco2-source || status=1; \
	{ $(MAKE) --keep-going grade-route check-route-grade early-grade equivalence-grade GRADE_CORES=6 \
	    || touch $(BUILD)/ci_grade.failed; \
	  $(MAKE) --keep-going check-floorplan FLOORPLAN_DEF=$(GRADE_PLACED_DEF) FLOORPLAN_CHAINS=$(GRADE_REPORTS)/scan_chains.txt \
	    || touch $(BUILD)/ci_grade.failed; \
	  signoff run $(GRADE_SIGNOFF_CONFIG) --only lock,design,bench,mutants -j 6 --out $(BUILD)/signoff/ci_1634 \
	    || touch $(BUILD)/ci_grade.failed; \
	  $(MAKE) --keep-going leakage-eco check-route-leakage equivalence-leakage LEAKAGE_CORES=6 \
	    || touch $(BUILD)/ci_grade.failed; \
	  signoff run $(LEAKAGE_SIGNOFF_CONFIG) --only lock,design -j 6 --out $(BUILD)/signoff/ci_1634_eco1 \
	    || touch $(BUILD)/ci_grade.failed; \
	  $(MAKE) --keep-going check-route-grade-eco2 equivalence-grade-eco2 GRADE_ECO2_CORES=6 \
	    || touch $(BUILD)/ci_grade.failed; \
	  signoff run $(GRADE_ECO2_SIGNOFF_CONFIG) --only lock,design,bench -j 6 --out $(BUILD)/signoff/ci_1634_eco2 \
	    || touch $(BUILD)/ci_grade.failed; } > $(BUILD)/ci_grade.log 2>&1 & \
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/ci || status=1; \
	$(MAKE) --keep-going route check-route equivalence early check-floorplan reset-check scan-shift \
	  $(LAYOUT)/detpost_routed.def slvt-share || status=1; \
	$(MAKE) --keep-going check-route-eco $(LAYOUT)/detpost_eco1_routed.def || status=1; \
	$(MAKE) --keep-going slvt-share CHECKS=$(ECO_CHECKS) SLVT_DESIGN=$(LAYOUT)/detpost_eco1_routed.def || status=1; \
	$(MAKE) --keep-going check-route-eco2 equivalence-eco2 $(ECO2_ROUTED_DEF) || status=1; \
	$(MAKE) --keep-going slvt-share check-floorplan CHECKS=$(ECO2_CHECKS) SLVT_DESIGN=$(ECO2_ROUTED_DEF) \
	  FLOORPLAN_DEF=$(ECO2_ROUTED_DEF) FLOORPLAN_CHAINS=$(ECO2_REPORTS)/scan_chains.txt || status=1; \
	signoff run $(ECO2_SIGNOFF_CONFIG) --only design,bench,mutants --out $(BUILD)/signoff/ci_eco2 || status=1; \
	$(MAKE) --keep-going check-route-eco3 equivalence-eco3 $(ECO3_ROUTED_DEF) || status=1; \
	$(MAKE) --keep-going slvt-share check-floorplan CHECKS=$(ECO3_CHECKS) SLVT_DESIGN=$(ECO3_ROUTED_DEF) \
	  FLOORPLAN_DEF=$(ECO3_ROUTED_DEF) FLOORPLAN_CHAINS=$(ECO3_REPORTS)/scan_chains.txt || status=1; \
	signoff run $(ECO3_SIGNOFF_CONFIG) --only lock,design,bench,mutants --out $(BUILD)/signoff/ci_eco3 || status=1; \
	$(MAKE) --keep-going survivor-probe || status=1; \
	wait; cat $(BUILD)/ci_grade.log; \
	if [ -e $(BUILD)/ci_grade.failed ]; then status=1; fi; \
	exit $$status

# The own checks of each layout run first, since the sign-off replays their
# faults on what they build; the four layouts' checks go side by side. All
# always run, and the target fails at the end. The sign-off runs without
# make's flags, which its fault replays would otherwise inherit. Each release
# is signed off with its own configuration, one run after another on every
# core: two runs side by side took more than the machine's 47 GB, and one was
# killed for lack of memory in each of two attempts.
ECO_SIGNOFF_CONFIG := signoff/detpost_eco1.toml
ECO_CHECKS := $(BUILD)/checks/$(ECO_VARIANT)
ECO_ROUTED_DEF := $(LAYOUT)/detpost_eco1_routed.def
ECO_SPEF := $(LAYOUT)/eco1_check_route.spef
ECO2_SIGNOFF_CONFIG := signoff/detpost_eco2.toml
ECO2_CHECKS := $(BUILD)/checks/$(ECO2_VARIANT)
ECO2_ROUTED_DEF := $(LAYOUT)/detpost_eco2_routed.def
ECO2_SPEF := $(LAYOUT)/eco2_check_route.spef
GRADE_CHECKS := $(BUILD)/checks/grade
GRADE_SPEF := $(LAYOUT)/grade_check_route.spef
LEAKAGE_CHECKS := $(BUILD)/checks/leakage
LEAKAGE_SIGNOFF_CONFIG := signoff/detpost_1634_eco1.toml
SIGNOFF_ARGS ?=
SIGNOFF_CORES ?= 14
# A failed run still prints its log under the shell's -e.
signoff_run = env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL signoff run $(1) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) \
  > $(BUILD)/signoff_$(notdir $(basename $(1))).log 2>&1 && run=0 || run=$$?; \
  cat $(BUILD)/signoff_$(notdir $(basename $(1))).log; (exit $$run)
signoff: final views-1.0 $(LAYOUT)/detpost_routed.def $(LAYOUT)/detpost_placed.def check-route \
  eco-final views-1.1 $(ECO_ROUTED_DEF) check-route-eco eco2-final views $(ECO2_ROUTED_DEF) check-route-eco2 \
  grade-final views-1.3 $(GRADE_ROUTED_DEF) $(GRADE_PLACED_DEF) check-route-grade \
  leakage-final views-1.4 $(LEAKAGE_ROUTED_DEF) check-route-leakage \
  eco3-final views-1.5 $(ECO3_ROUTED_DEF) check-route-eco3 \
  grade-eco2-final views-1.5-grade $(GRADE_ECO2_ROUTED_DEF) check-route-grade-eco2 $(GRADE_ECO2_REFERENCE)
	status=0; \
	{ $(MAKE) checks check-floorplan CLOCK_SLOW_SPEF=$(LAYOUT)/check_route.spef CLOCK_FAST_SPEF=$(LAYOUT)/check_route.spef \
	  POWER_SPEF=$(LAYOUT)/check_route.spef MODEL_VIEWS=$(BASE_VIEWS); } > $(BUILD)/checks_1.0.log 2>&1 & base=$$!; \
	{ $(MAKE) slvt-share scan-shift reset-check-netlist idle-power clock-report check-model check-floorplan \
	  CHECKS=$(ECO_CHECKS) SLVT_DESIGN=$(ECO_ROUTED_DEF) CLOCK_DESIGN=$(ECO_ROUTED_DEF) FLOORPLAN_DEF=$(ECO_ROUTED_DEF) \
	  SCAN_DATABASE=$(ECO_RESULTS)/5_route.odb RESET_NETLIST=$(ECO_CHECKS)/scan/detpost_stitched.v \
	  CLOCK_SLOW_SPEF=$(ECO_SPEF) CLOCK_FAST_SPEF=$(ECO_SPEF) POWER_SPEF=$(ECO_SPEF) MODEL_VIEWS=$(ECO_VIEWS) \
	  MODEL_PERIOD_BOUND=1; } > $(BUILD)/checks_1.1.log 2>&1 & eco1=$$!; \
	{ $(MAKE) reset-check slvt-share scan-shift reset-check-netlist idle-power clock-report check-model check-floorplan \
	  equivalence-eco2 CHECKS=$(ECO2_CHECKS) RESET_RTL=$(ECO2_SOURCE)/rtl SLVT_DESIGN=$(ECO2_ROUTED_DEF) \
	  CLOCK_DESIGN=$(ECO2_ROUTED_DEF) FLOORPLAN_DEF=$(ECO2_ROUTED_DEF) FLOORPLAN_CHAINS=$(ECO2_REPORTS)/scan_chains.txt \
	  SCAN_DATABASE=$(ECO2_RESULTS)/5_route.odb SCAN_REPORT=$(ECO2_REPORTS)/scan_chains.txt \
	  SCAN_LISTING=$(ECO2_RESULTS)/scan_chains.tsv RESET_NETLIST=$(ECO2_CHECKS)/scan/detpost_stitched.v \
	  CLOCK_SLOW_SPEF=$(ECO2_SPEF) CLOCK_FAST_SPEF=$(ECO2_SPEF) POWER_SPEF=$(ECO2_SPEF) POWER_CONSTRAINTS=$(ECO2_FUNC_SDC) \
	  MODEL_VIEWS=$(VIEWS) MODEL_PERIOD_BOUND=1; } > $(BUILD)/checks_1.2.log 2>&1 & eco2=$$!; \
	{ $(MAKE) reset-check slvt-share scan-shift reset-check-netlist idle-power clock-report check-model check-floorplan \
	  equivalence-grade CHECKS=$(GRADE_CHECKS) RESET_RTL=$(GRADE_SOURCE)/rtl SLVT_DESIGN=$(GRADE_ROUTED_DEF) \
	  CLOCK_DESIGN=$(GRADE_ROUTED_DEF) CLOCK_SDC=$(GRADE_FUNC_SDC) FLOORPLAN_DEF=$(GRADE_PLACED_DEF) \
	  FLOORPLAN_CHAINS=$(GRADE_REPORTS)/scan_chains.txt SCAN_DATABASE=$(GRADE_RESULTS)/5_route.odb \
	  SCAN_REPORT=$(GRADE_REPORTS)/scan_chains.txt SCAN_LISTING=$(GRADE_RESULTS)/scan_chains.tsv \
	  RESET_NETLIST=$(GRADE_CHECKS)/scan/detpost_stitched.v CLOCK_SLOW_SPEF=$(GRADE_SPEF) CLOCK_FAST_SPEF=$(GRADE_SPEF) \
	  POWER_SPEF=$(GRADE_SPEF) POWER_CONSTRAINTS=$(GRADE_FUNC_SDC) POWER_PERIOD_NS=$(GRADE_PERIOD_NS) \
	  MODEL_VIEWS=$(GRADE_VIEWS) MODEL_PERIOD_BOUND=1 MODEL_CORE_PERIOD=612; } > $(BUILD)/checks_1.3.log 2>&1 & grade=$$!; \
	{ $(MAKE) slvt-share scan-shift reset-check-netlist idle-power clock-report check-model check-floorplan \
	  equivalence-leakage leakage-report CHECKS=$(LEAKAGE_CHECKS) SLVT_DESIGN=$(LEAKAGE_ROUTED_DEF) \
	  CLOCK_DESIGN=$(LEAKAGE_ROUTED_DEF) CLOCK_SDC=$(GRADE_FUNC_SDC) FLOORPLAN_DEF=$(LEAKAGE_ROUTED_DEF) \
	  FLOORPLAN_CHAINS=$(LEAKAGE_REPORTS)/scan_chains.txt SCAN_DATABASE=$(LEAKAGE_RESULTS)/5_route.odb \
	  SCAN_REPORT=$(LEAKAGE_REPORTS)/scan_chains.txt SCAN_LISTING=$(LEAKAGE_RESULTS)/scan_chains.tsv \
	  RESET_NETLIST=$(LEAKAGE_CHECKS)/scan/detpost_stitched.v CLOCK_SLOW_SPEF=$(LEAKAGE_SPEF) CLOCK_FAST_SPEF=$(LEAKAGE_SPEF) \
	  POWER_SPEF=$(LEAKAGE_SPEF) POWER_CONSTRAINTS=$(GRADE_FUNC_SDC) POWER_PERIOD_NS=$(GRADE_PERIOD_NS) \
	  MODEL_VIEWS=$(LEAKAGE_VIEWS) MODEL_PERIOD_BOUND=1 MODEL_CORE_PERIOD=612; } > $(BUILD)/checks_1.4.log 2>&1 & leakage=$$!; \
	{ $(MAKE) checks-1.5; } > $(BUILD)/checks_1.5.log 2>&1 & eco3=$$!; \
	{ $(MAKE) checks-1.5-grade; } > $(BUILD)/checks_1.5_grade.log 2>&1 & grade_eco2=$$!; \
	for job in $$base $$eco1 $$eco2 $$grade $$leakage $$eco3 $$grade_eco2; do wait $$job || status=1; done; \
	cat $(BUILD)/checks_1.0.log $(BUILD)/checks_1.1.log $(BUILD)/checks_1.2.log $(BUILD)/checks_1.3.log $(BUILD)/checks_1.4.log \
	  $(BUILD)/checks_1.5.log $(BUILD)/checks_1.5_grade.log; \
	$(call signoff_run,$(SIGNOFF_CONFIG)) || status=1; \
	$(call signoff_run,$(ECO_SIGNOFF_CONFIG)) || status=1; \
	$(call signoff_run,$(ECO2_SIGNOFF_CONFIG)) || status=1; \
	$(call signoff_run,$(GRADE_SIGNOFF_CONFIG)) || status=1; \
	$(call signoff_run,$(LEAKAGE_SIGNOFF_CONFIG)) || status=1; \
	$(call signoff_run,$(ECO3_SIGNOFF_CONFIG)) || status=1; \
	$(call signoff_run,$(GRADE_ECO2_SIGNOFF_CONFIG)) || status=1; \
	exit $$status

# The own checks of each layout of release 1.5, all run, failing at the end.
ECO3_CHECKS := $(BUILD)/checks/eco3
GRADE_ECO2_CHECKS := $(BUILD)/checks/grade_eco2
ECO3_SIGNOFF_CONFIG := signoff/detpost_eco3.toml
GRADE_ECO2_SIGNOFF_CONFIG := signoff/detpost_1634_eco2.toml
.PHONY: checks-1.5 checks-1.5-grade
checks-1.5: eco3-final views-1.5 $(ECO3_ROUTED_DEF) check-route-eco3
	$(MAKE) --keep-going reset-check slvt-share scan-shift reset-check-netlist idle-power clock-report check-model \
	  check-floorplan equivalence-eco3 CHECKS=$(ECO3_CHECKS) RESET_RTL=$(ECO3_SOURCE)/rtl SLVT_DESIGN=$(ECO3_ROUTED_DEF) \
	  CLOCK_DESIGN=$(ECO3_ROUTED_DEF) FLOORPLAN_DEF=$(ECO3_ROUTED_DEF) FLOORPLAN_CHAINS=$(ECO3_REPORTS)/scan_chains.txt \
	  SCAN_DATABASE=$(ECO3_RESULTS)/5_route.odb SCAN_REPORT=$(ECO3_REPORTS)/scan_chains.txt \
	  SCAN_LISTING=$(ECO3_RESULTS)/scan_chains.tsv RESET_NETLIST=$(ECO3_CHECKS)/scan/detpost_stitched.v \
	  CLOCK_SLOW_SPEF=$(ECO3_SPEF) CLOCK_FAST_SPEF=$(ECO3_SPEF) POWER_SPEF=$(ECO3_SPEF) POWER_CONSTRAINTS=$(ECO3_FUNC_SDC) \
	  MODEL_VIEWS=$(ECO3_VIEWS) MODEL_PERIOD_BOUND=1

checks-1.5-grade: grade-eco2-final views-1.5-grade $(GRADE_ECO2_ROUTED_DEF) check-route-grade-eco2
	$(MAKE) --keep-going reset-check slvt-share scan-shift reset-check-netlist idle-power clock-report check-model \
	  check-floorplan equivalence-grade-eco2 leakage-report CHECKS=$(GRADE_ECO2_CHECKS) RESET_RTL=$(GRADE_ECO2_SOURCE)/rtl \
	  SLVT_DESIGN=$(GRADE_ECO2_ROUTED_DEF) CLOCK_DESIGN=$(GRADE_ECO2_ROUTED_DEF) CLOCK_SDC=$(GRADE_FUNC_SDC) \
	  FLOORPLAN_DEF=$(GRADE_ECO2_ROUTED_DEF) FLOORPLAN_CHAINS=$(GRADE_ECO2_REPORTS)/scan_chains.txt \
	  SCAN_DATABASE=$(GRADE_ECO2_RESULTS)/5_route.odb SCAN_REPORT=$(GRADE_ECO2_REPORTS)/scan_chains.txt \
	  SCAN_LISTING=$(GRADE_ECO2_RESULTS)/scan_chains.tsv RESET_NETLIST=$(GRADE_ECO2_CHECKS)/scan/detpost_stitched.v \
	  CLOCK_SLOW_SPEF=$(GRADE_ECO2_SPEF) CLOCK_FAST_SPEF=$(GRADE_ECO2_SPEF) POWER_SPEF=$(GRADE_ECO2_SPEF) \
	  POWER_CONSTRAINTS=$(GRADE_FUNC_SDC) POWER_PERIOD_NS=$(GRADE_PERIOD_NS) LEAKAGE_LAYOUT=$(GRADE_ECO2_VARIANT) \
	  MODEL_VIEWS=$(GRADE_ECO2_VIEWS) MODEL_PERIOD_BOUND=1 MODEL_CORE_PERIOD=612

clean:
	rm -rf $(BUILD)/synth $(BUILD)/flow $(BUILD)/stamps $(BUILD)/views $(BUILD)/views_1.0 $(BUILD)/views_1.1 \
	  $(BUILD)/equivalence $(BUILD)/equivalence_eco2 $(BUILD)/eco2
