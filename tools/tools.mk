PROJECT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
KIT_VIEWS = $(FLOW_HOME)/platforms/asap7/lib/NLDM

# LAYOUT
# The router takes OpenROAD's command line, so the flow runs it as OPENROAD_EXE.
PLACE_ROUTE_EXE ?= $(shell command -v laypnr)

# SYNTHESIS
# The top makefile names the level's build folder, design file and data macro.
LEVEL_BUILD ?= $(PROJECT)/build
DATA_MACRO ?= fakeram7_128x64
SYNTH_DIR ?= $(LEVEL_BUILD)/synth
SYNTH_DESIGN ?= design.json
SYNTH_MACRO_LIBS = $(KIT_VIEWS)/$(DATA_MACRO).lib $(KIT_VIEWS)/fakeregfile_64x64.lib \
  $(KIT_VIEWS)/fakeregfile_32x46.lib $(PROJECT)/macros/tsens_14x10_ss.lib
SYNTH_SOURCES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(PROJECT)/$(SYNTH_DESIGN)"))["files"]))')

# Synthesis is redone when the content of its inputs or the period changes: the stamp is rewritten only
# when a line differs.
SYNTH_INPUTS = $(PROJECT)/tools/synthesize.tcl $(PROJECT)/$(SYNTH_DESIGN) $(PROJECT)/constraints/toliara_l1d_func.sdc \
  $(addprefix $(PROJECT)/,$(SYNTH_SOURCES)) $(SYNTH_MACRO_LIBS)

.PHONY: synth_inputs
$(SYNTH_DIR)/inputs.sum: synth_inputs
	@mkdir -p $(SYNTH_DIR)
	@{ sha1sum $(SYNTH_INPUTS); echo "CORE_PERIOD $(CORE_PERIOD)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "synthesis inputs changed"; fi

$(SYNTH_DIR)/toliara_l1d.v: $(SYNTH_DIR)/inputs.sum
	mkdir -p $(SYNTH_DIR)
	cd $(PROJECT) && FLOW_HOME=$(FLOW_HOME) gatesyn tools/synthesize.tcl $(SYNTH_DESIGN) $@ $(SYNTH_DIR) $(SYNTH_MACRO_LIBS) \
	  > $(SYNTH_DIR)/synthesize.log 2>&1 || (tail -20 $(SYNTH_DIR)/synthesize.log; exit 1)
	grep -A9 '^cells ' $(SYNTH_DIR)/synthesize.log

# EQUIVALENCE
# The checker refuses paths through a link and inputs in its own folder, so it runs in the real build
# folder with its inputs one level down. The scan outputs are taken off both sides, since the chains
# exist only in the layout; scan_en is held at 0.
EQUIV_NETLIST ?= $(LEVEL_BUILD)/flow/results/asap7/toliara_l1d/base/3_place.v
EQUIV_DIR = $(realpath $(PROJECT)/build)$(patsubst $(PROJECT)/build%,%,$(LEVEL_BUILD))/equiv
EQUIV_SECONDS ?= 600
EQUIV_LIBS = $(KIT_VIEWS)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
  $(KIT_VIEWS)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $(KIT_VIEWS)/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib \
  $(foreach vt,L R SL,$(KIT_VIEWS)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
    $(KIT_VIEWS)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz \
    $(KIT_VIEWS)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
    $(KIT_VIEWS)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz) \
  $(SYNTH_MACRO_LIBS)
comma = ,
quoted_list = [$(subst $(eval) ,$(comma) ,$(foreach item,$(1),'$(item)'))]

# The store buffer's pointers have codes past its last entry, and the reads that they index are x in
# the reference. Such an x is taken as any value (golden_x: dont_care), because under free the checker
# has to find by itself that the pointers never pass the last entry, and it ends with no answer. The x
# sources of the reference must match equiv_x_sources.txt, so that a new one stops the check until it
# has been looked at.
.PHONY: equiv
equiv:
	test -d $(SYNTH_DIR)/stages
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/inputs
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/inputs/stages
	cd $(PROJECT) && gatesyn ref --top toliara_l1d $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	  --findings $(EQUIV_DIR)/inputs/findings.txt -o $(EQUIV_DIR)/inputs/reference.v $(SYNTH_SOURCES)
	grep '^x ' $(EQUIV_DIR)/inputs/findings.txt | LC_ALL=C sort | diff $(PROJECT)/tools/equiv_x_sources.txt -
	python3 $(PROJECT)/tools/remove_output.py scan_out $(EQUIV_NETLIST) $(EQUIV_DIR)/inputs/netlist.v
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['inputs/reference.v', 'inputs/reference.v.boxes']" \
	  "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']" \
	  "verilog_design1_top: 'toliara_l1d'" \
	  "verilog_design2_top: 'toliara_l1d'" \
	  "liberty_files: $(call quoted_list,$(EQUIV_LIBS))" \
	  "mode: replace" \
	  "golden_x: dont_care" \
	  "coarse_cells: true" \
	  "clock: ['core_clk', 'fabric_clk']" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "reset: {core_rst_n: 0, ahb_hresetn: 0}" \
	  "reset_cycles: 8" \
	  "ignored_cells: ['TAPCELL_ASAP7_75t_L', 'TAPCELL_ASAP7_75t_R', 'TAPCELL_ASAP7_75t_SL']" \
	  "hints: ['inputs/stages']" \
	  "threads: 4" \
	  "budget_wall_s: $(EQUIV_SECONDS)" \
	  "report_json: 'report.json'" \
	  "log_file: 'eqcheck.log'" \
	  > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && { eqcheck --config job.yaml; echo $$? > status; }
	exit $$(cat $(EQUIV_DIR)/status)

# FAULTS
# Copies of the netlist with one inverter removed must not pass. The one behind st_sb_empty shows at the
# port after reset, so the checker has to end with a difference (exit 1). Without the one behind the
# store buffer's head pointer the checker finds no relation between the registers and ends with no
# answer (exit 2) when its budget runs out, which takes about ten minutes.
EQUIV_FAULT_DIR = $(realpath $(PROJECT)/build)$(patsubst $(PROJECT)/build%,%,$(LEVEL_BUILD))/equiv_fault

# $(1) a folder for the case, $(2) an output port or the start of a register's name
equiv_with_fault = rm -rf $(EQUIV_FAULT_DIR)/$(1) && mkdir -p $(EQUIV_FAULT_DIR)/$(1) && \
  python3 $(PROJECT)/tests/cases/equiv_inverter_removed.py $(EQUIV_NETLIST) $(EQUIV_FAULT_DIR)/$(1)/netlist.v '$(2)' && \
  { $(MAKE) --no-print-directory -f $(PROJECT)/tools/tools.mk equiv PROJECT=$(PROJECT) LEVEL_BUILD=$(LEVEL_BUILD) \
    SYNTH_DESIGN=$(SYNTH_DESIGN) DATA_MACRO=$(DATA_MACRO) EQUIV_NETLIST=$(EQUIV_FAULT_DIR)/$(1)/netlist.v EQUIV_DIR=$(EQUIV_FAULT_DIR)/$(1)/run || true; }

.PHONY: equiv-fault equiv-fault-pointer
equiv-fault:
	$(call equiv_with_fault,port,st_sb_empty)
	test "$$(cat $(EQUIV_FAULT_DIR)/port/run/status)" = 1

equiv-fault-pointer:
	$(call equiv_with_fault,pointer,u_store_buffer.head[)
	status=$$(cat $(EQUIV_FAULT_DIR)/pointer/run/status) && test -n "$$status" && test "$$status" != 0

# OWN CHECKS
# A four-state run of one of the project's own benches, from X: $(1) is the folder with files.f, $(2) the
# bench's top. The cells' specify blocks are left out, so their timing checks and zero path delays play no
# part. The exit status goes to simulate.status for the check to judge.
SIMULATE_SECONDS ?= 600
simulate = cd $(1) && { timeout $(SIMULATE_SECONDS) poppy sim -f files.f --top $(2) --seed 1 -nospecify \
  --threads 4 --build-threads 4 > simulate.log 2>&1; echo $$? > simulate.status; }

# CLOCK TREE
# The router's tree builder trades skew for slack unless -max_skew bounds it; 30 ps keeps every port
# register within the sign-off window round the mean arrival.
export CTS_TOOL_ARGS = -max_skew 30
