# ALARM SEEN, METAL-ONLY ECO OF RELEASE 1.2
# Release 1.2's sources build its routed layout unchanged. The patches below are applied to copies under
# build/eco/src, whose design files name the patched copies, and the ECO stage changes only the wiring of
# release 1.2's routed database, with spare cells alone. The reference model holds no AHB-Lite register, so
# the change leaves it as it is.
ECO_DIR = $(PROJECT)/eco
ECO_SRC = $(PROJECT)/build/eco/src
ECO_PATCHES = $(addprefix $(ECO_DIR)/,rtl.patch tb.patch design.patch)
ECO_SYNTH_DIR = $(PROJECT)/build/eco/synth
ALARM_STEM = 6_alarm_seen
ALARM_LAYOUT = $(addprefix $(RESULTS)/$(ALARM_STEM),.odb .def .v)
ALARM_GDS = $(RESULTS)/$(ALARM_STEM).gds
ALARM_WORK = $(FLOW_DIR)/eco_alarm_seen

.PHONY: eco-sources eco-synth eco-start eco-alarm-seen

# PATCHED COPIES
eco-sources: $(ECO_SRC)/patched

$(ECO_SRC)/patched: $(ECO_PATCHES) $(wildcard $(PROJECT)/rtl/*.sv $(PROJECT)/tb/*.sv) \
    $(PROJECT)/design.json $(PROJECT)/design_1ghz.json
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(PROJECT)/rtl $(PROJECT)/tb $(PROJECT)/design.json $(PROJECT)/design_1ghz.json $(ECO_SRC)
	$(foreach patch,$(ECO_PATCHES),patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $(patch) &&) true
	touch $@

# SYNTHESIS OF THE PATCHED RTL
# Sign-off compares the ECO's netlist with it by equivalence.
eco-synth: $(ECO_SRC)/patched
	$(MAKE) --no-print-directory $(ECO_SYNTH_DIR)/toliara_l1d.v SYNTH_DIR=$(ECO_SYNTH_DIR) \
	  SYNTH_DESIGN=build/eco/src/design.json

# START DATABASE
# The ECO starts only from release 1.2's routed layout as run P signed it off: the rebuilt DEF must have the
# digest that run P's DEF had.
eco-start: $(RESULTS)/6_final.gds
	cd $(RESULTS) && sha256sum -c $(ECO_DIR)/release_1_2.sha256

# ECO STAGE
# The stage runs in the flow's make, which gives it the platform's settings, with the thread count pinned so
# that the routes repeat exactly.
ALARM_FLOW = $(ORFS) NUM_CORES=8 WORK_HOME=$(ALARM_WORK)

eco-alarm-seen: $(ALARM_GDS)

$(RESULTS)/$(ALARM_STEM).odb: $(RESULTS)/6_final.gds $(ECO_DIR)/alarm_seen.tcl $(ECO_DIR)/release_1_2.sha256
	$(MAKE) --no-print-directory eco-start
	rm -f $(RESULTS)/$(ALARM_STEM)*
	$(ALARM_FLOW) RESULTS_DIR=$(RESULTS) RUN_SCRIPT=$(ECO_DIR)/alarm_seen.tcl RUN_LOG_NAME_STEM=$(ALARM_STEM) \
	  ECO_STEM=$(ALARM_STEM) run

# The flow's merge reads 6_final.def in its results folder and finds the LEFs relative to it, so the ECO's
# DEF is merged from a copy in a folder of its own.
$(ALARM_GDS): $(RESULTS)/$(ALARM_STEM).odb
	mkdir -p $(ALARM_WORK)/merge
	cp $(RESULTS)/$(ALARM_STEM).def $(ALARM_WORK)/merge/6_final.def
	$(ALARM_FLOW) RESULTS_DIR=$(ALARM_WORK)/merge GDS_MERGED_FILE=$@ do-klayout_tech do-klayout do-gds-merged

# OWN CHECKS ON THE ECO'S LAYOUT
# The scan chains with the two new registers, the patched RTL for the reset check, and the spares that the
# ECO used, which the spare check takes apart from the rest.
ALARM_CHECKS = CHECK_NETLIST=$(RESULTS)/$(ALARM_STEM).v SCAN_CHAINS=$(RESULTS)/$(ALARM_STEM)_scan_chains.tsv \
  RESET_X_REPLACE=rtl/l1d_ahb_regs.sv=$(ECO_SRC)/rtl/l1d_ahb_regs.sv SPARE_DEF=$(RESULTS)/$(ALARM_STEM).def \
  SPARE_USED=$(RESULTS)/$(ALARM_STEM)_spares.tsv

.PHONY: eco-own-checks eco-own-checks-bad-inputs
eco-own-checks:
	$(MAKE) --no-print-directory own-checks $(ALARM_CHECKS) IR_RUN=$(PROJECT)/build/signoff/toliara_l1d_eco

eco-own-checks-bad-inputs:
	$(MAKE) --no-print-directory own-checks-bad-inputs $(ALARM_CHECKS)

# PICTURE
# The routed ECO layout with every spare group marked and the spares that the ECO used in a colour of
# their own
.PHONY: eco-picture
eco-picture: $(FLOW_DIR)/toliara_l1d_alarm_seen.png

$(FLOW_DIR)/toliara_l1d_alarm_seen.png: $(ALARM_GDS)
	PICTURE_LEFS='$(LEFS)' PICTURE_DEF=$(RESULTS)/$(ALARM_STEM).def PICTURE_PNG=$@ \
	  PICTURE_SPARES=$(RESULTS)/spare_cells.tsv PICTURE_SPARES_USED=$(RESULTS)/$(ALARM_STEM)_spares.tsv \
	  PICTURE_ROUTING=1 klayout -zz -r $(PROJECT)/flow/picture.py

# CONTINUOUS INTEGRATION
# The ECO's patched sources and bench, new test included, on every landing. It shares the function checks'
# cores, after them.
.PHONY: ci-eco
ci-eco: $(ECO_SRC)/patched | ci-function-1ghz
	cd $(PROJECT) && signoff run signoff/toliara_l1d_eco.toml --only design,bench --out $(CI_DIR)/function_eco \
	  -j $(CI_FUNCTION_CORES)

# THE NEW TEST ON RELEASE 1.2
# The patched bench against release 1.2's RTL must fail, in the run that holds the new test: the same
# design file with the release's AHB-Lite registers, under a configuration written here that differs from
# the 900 MHz grade's in its design file alone.
ECO_OLD_RTL = $(PROJECT)/build/eco/release_1_2

.PHONY: eco-test-fails-on-1.2
eco-test-fails-on-1.2: $(ECO_SRC)/patched
	rm -rf $(ECO_OLD_RTL)
	mkdir -p $(ECO_OLD_RTL)
	sed 's|"build/eco/src/rtl/l1d_ahb_regs.sv"|"rtl/l1d_ahb_regs.sv"|' $(ECO_SRC)/design.json > $(ECO_OLD_RTL)/design.json
	sed -e 's|^design = .*|design = "build/eco/release_1_2/design.json"|' -e 's|^name = .*|name = "toliara_l1d-eco-on-1-2"|' \
	  $(PROJECT)/signoff/toliara_l1d_eco.toml > $(ECO_OLD_RTL)/bench.toml
	cd $(PROJECT) && { signoff run build/eco/release_1_2/bench.toml --only bench --out build/eco/release_1_2/out -j 4 \
	  > $(ECO_OLD_RTL)/bench.log 2>&1 || true; }
	grep -e 'fail run/test=sensor+forwarding+alarm_seen' -e '^SIGNOFF' $(ECO_OLD_RTL)/bench.log
	grep -q 'fail run/test=sensor+forwarding+alarm_seen:.*bit 25' $(ECO_OLD_RTL)/bench.log
	echo "the new test fails on release 1.2's RTL"
