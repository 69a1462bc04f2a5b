PROJECT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
KIT_VIEWS = $(FLOW_HOME)/platforms/asap7/lib/NLDM

# LAYOUT
# The router takes OpenROAD's command line, so the flow runs it as OPENROAD_EXE.
PLACE_ROUTE_EXE ?= $(shell command -v laypnr)

# SYNTHESIS
SYNTH_DIR = $(PROJECT)/build/synth
SYNTH_MACRO_LIBS = $(KIT_VIEWS)/fakeram7_128x64.lib $(KIT_VIEWS)/fakeregfile_64x64.lib \
  $(KIT_VIEWS)/fakeregfile_32x46.lib $(PROJECT)/macros/tsens_14x10_ss.lib
SYNTH_SOURCES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(PROJECT)/design.json"))["files"]))')

# Synthesis is redone when the content of its inputs changes: the stamp is rewritten only when a checksum
# differs.
SYNTH_INPUTS = $(PROJECT)/tools/synthesize.tcl $(PROJECT)/design.json $(PROJECT)/constraints/toliara_l1d_func.sdc \
  $(addprefix $(PROJECT)/,$(SYNTH_SOURCES)) $(SYNTH_MACRO_LIBS)

.PHONY: synth_inputs
$(SYNTH_DIR)/inputs.sum: synth_inputs
	@mkdir -p $(SYNTH_DIR)
	@sha1sum $(SYNTH_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "synthesis inputs changed"; fi

$(SYNTH_DIR)/toliara_l1d.v: $(SYNTH_DIR)/inputs.sum
	mkdir -p $(SYNTH_DIR)
	cd $(PROJECT) && FLOW_HOME=$(FLOW_HOME) gatesyn tools/synthesize.tcl design.json $@ $(SYNTH_DIR) $(SYNTH_MACRO_LIBS) \
	  > $(SYNTH_DIR)/synthesize.log 2>&1 || (tail -20 $(SYNTH_DIR)/synthesize.log; exit 1)
	grep -A9 '^cells ' $(SYNTH_DIR)/synthesize.log

# EQUIVALENCE
# The checker refuses paths through a link and inputs in its own folder, so it runs in the real build
# folder with its inputs one level down. The scan outputs are taken off both sides, since the chains
# exist only in the layout; scan_en is held at 0.
EQUIV_NETLIST ?= $(PROJECT)/build/flow/results/asap7/toliara_l1d/base/3_place.v
EQUIV_DIR = $(realpath $(PROJECT)/build)/equiv
EQUIV_SECONDS ?= 3600
EQUIV_LIBS = $(KIT_VIEWS)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
  $(KIT_VIEWS)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $(KIT_VIEWS)/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib \
  $(foreach vt,L R SL,$(KIT_VIEWS)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
    $(KIT_VIEWS)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz \
    $(KIT_VIEWS)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
    $(KIT_VIEWS)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz) \
  $(SYNTH_MACRO_LIBS)
comma = ,
quoted_list = [$(subst $(eval) ,$(comma) ,$(foreach item,$(1),'$(item)'))]

.PHONY: equiv
equiv:
	test -d $(SYNTH_DIR)/stages
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/inputs
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/inputs/stages
	cd $(PROJECT) && gatesyn ref --top toliara_l1d $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	  --findings $(EQUIV_DIR)/inputs/findings.txt -o $(EQUIV_DIR)/inputs/reference.v $(SYNTH_SOURCES)
	python3 $(PROJECT)/tools/remove_output.py scan_out $(EQUIV_NETLIST) $(EQUIV_DIR)/inputs/netlist.v
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['inputs/reference.v', 'inputs/reference.v.boxes']" \
	  "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']" \
	  "verilog_design1_top: 'toliara_l1d'" \
	  "verilog_design2_top: 'toliara_l1d'" \
	  "liberty_files: $(call quoted_list,$(EQUIV_LIBS))" \
	  "mode: replace" \
	  "golden_x: free" \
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
	cd $(EQUIV_DIR) && eqcheck --config job.yaml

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
