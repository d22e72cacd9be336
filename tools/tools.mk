# SYNTHESIS
SYNTHESIS := gatesyn
SYNTHESIS_SCRIPT := tools/synth.tcl
# $(call synthesize,OUT,SDC,SOURCES)
synthesize = PLATFORM_DIR=$(PLATFORM_DIR) $(SYNTHESIS) $(SYNTHESIS_SCRIPT) $(1) $(2) $(3)
synthesize_by_unit = SYNTH_BY_UNIT=1 $(call synthesize,$(1),$(2),$(3))
# $(call reference,OUT,SOURCES): the RTL as the equivalence check's reference
reference = $(SYNTHESIS) ref --top detpost $(foreach lib,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib $(MEMORY_LIBS),--lib $(lib)) \
  --remove-port scan_out --findings $(1).findings -o $(1) $(2)

# LAYOUT
ROUTER := /usr/local/bin/laypnr
# $(call router_script,SCRIPT,ARGUMENTS..)
router_script = $(ROUTER) -exit $(1)

# SIMULATION
SIMULATOR := poppy
# $(call simulate,FILELIST,TOP,SEED)
simulate = $(SIMULATOR) sim -f $(1) --top $(2) --seed $(3)

# EQUIVALENCE
EQUIVALENCE := eqcheck
# $(call prove,JOB): run from the job's own folder
prove = $(EQUIVALENCE) --config $(1)
# $(call equivalence_job,DIR[,STAGES]): the job for the routed netlist in
# DIR/inputs, scan held off, both clocks listed, the synthesis stages as hints
# Every flavour, since the leakage ECO leaves RVT cells in the netlist.
EQUIVALENCE_LIBS = $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_2*.lib* \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib* \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_RVT_SS_nldm_2*.lib*)) $(MEMORY_LIBS)
define equivalence_job
cp -r $(or $(2),$(SYNTH)/stages) $(1)/inputs/stages
{ echo "input_paths:"; \
  echo "  - ['inputs/reference.v', 'inputs/reference.v.boxes']"; \
  echo "  - ['inputs/routed.v', 'inputs/reference.v.boxes']"; \
  echo "verilog_design1_top: 'detpost'"; \
  echo "verilog_design2_top: 'detpost'"; \
  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(EQUIVALENCE_LIBS),'$(lib)'))]"; \
  echo "mode: replace"; \
  echo "golden_x: free"; \
  echo "coarse_cells: true"; \
  echo "clock: ['core_clk', 'ring_clk']"; \
  echo "control_rule: off"; \
  echo "constants: {scan_en: 0}"; \
  echo "hints: ['inputs/stages']"; \
  echo "budget_wall_s: 1500"; \
  echo "report_json: 'report.json'"; \
  echo "log_file: 'eqcheck.log'"; } > $(1)/job.yaml
endef
comma := ,
