PROJECT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
CHECKS_DIR = $(or $(LEVEL_BUILD),$(PROJECT)/build)/checks
CHECKS_RESULTS ?= $(or $(RESULTS),$(PROJECT)/build/flow/results/asap7/toliara_l1d/base)
CHECKS_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# The final netlist once the layout is routed, the placed one until then
CHECK_NETLIST ?= $(firstword $(wildcard $(CHECKS_RESULTS)/6_final.v) $(CHECKS_RESULTS)/3_place.v)

.PHONY: own-checks own-checks-bad-inputs scan-shift reset-x slvt-share sensor-ir spare-cells

# Every check runs even when one before it fails, and the target fails if any did.
own-checks:
	@failed=""; \
	for check in scan-shift reset-x slvt-share sensor-ir spare-cells; do \
	  $(CHECKS_MAKE) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed"

# SCAN SHIFT
SCAN_CHAINS ?= $(CHECKS_RESULTS)/scan_chains.tsv
SCAN_DIR ?= $(CHECKS_DIR)/scan_shift
MACRO_MODELS = tb/tsens_env_pkg.sv macros/$(DATA_MACRO).sv macros/fakeregfile_64x64.sv \
  macros/fakeregfile_32x46.sv macros/tsens_14x10.sv

scan-shift:
	rm -rf $(SCAN_DIR)
	cd $(PROJECT) && python3 scripts/check_scan_shift.py prepare --netlist $(CHECK_NETLIST) --chains $(SCAN_CHAINS) \
	  --kit-models $(FLOW_HOME)/platforms/asap7/verilog/stdcell $(addprefix --model ,$(MACRO_MODELS)) \
	  --bench tests/cases/scan_shift_tb.sv --out $(SCAN_DIR)
	$(call simulate,$(SCAN_DIR),scan_shift_tb)
	python3 $(PROJECT)/scripts/check_scan_shift.py judge --expected $(SCAN_DIR)/expected.json \
	  --log $(SCAN_DIR)/simulate.log --status $(SCAN_DIR)/simulate.status

# RESET X
RESET_X_DIR ?= $(CHECKS_DIR)/reset_x
RESET_X_REPLACE ?=
CELL_MODELS = $(patsubst $(PROJECT)/%,%,$(sort $(wildcard $(PROJECT)/tb/cells/*.sv)))

reset-x:
	rm -rf $(RESET_X_DIR)
	python3 $(PROJECT)/scripts/check_reset_x.py prepare --project $(PROJECT) --design $(SYNTH_DESIGN) \
	  $(addprefix --model ,$(MACRO_MODELS) $(CELL_MODELS)) --bench tests/cases/reset_x_tb.sv \
	  $(addprefix --replace ,$(RESET_X_REPLACE)) --out $(RESET_X_DIR)
	$(call simulate,$(RESET_X_DIR),reset_x_tb)
	python3 $(PROJECT)/scripts/check_reset_x.py judge --log $(RESET_X_DIR)/simulate.log \
	  --status $(RESET_X_DIR)/simulate.status

# SLVT SHARE
SLVT_LIMIT_PCT = 32

slvt-share:
	python3 $(PROJECT)/scripts/check_slvt_share.py $(CHECK_NETLIST) --design $(PROJECT)/$(SYNTH_DESIGN) \
	  --limit-pct $(SLVT_LIMIT_PCT)

# SENSOR IR
# Sign-off computes the drop at the typical corner unless its configuration names another, and takes the
# supply from that corner's Liberty.
IR_RUN ?= $(PROJECT)/build/signoff/$(LEVEL)
IR_LIBERTY ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
SENSOR_IR_LIMIT_PCT = 1

sensor-ir:
	python3 $(PROJECT)/scripts/check_sensor_ir.py --ir-dir $(IR_RUN)/ir --def $(IR_RUN)/layout/final.def \
	  --liberty $(IR_LIBERTY) --limit-pct $(SENSOR_IR_LIMIT_PCT)

# SPARE CELLS
# The spare groups of the routed layout, or of the placed one until then, against the plan's mix, count and
# reach and the table of places that the placement stage wrote. After a fix in metal, SPARE_DEF names the
# fixed layout and SPARE_USED the table of the spares that the fix used.
SPARE_DEF ?= $(firstword $(wildcard $(CHECKS_RESULTS)/6_final.def) $(CHECKS_RESULTS)/3_place.def)
SPARE_PLAN ?= $(CHECKS_RESULTS)/spare_cells.tsv
SPARE_USED ?=
SPARE_BASE_DEF ?= $(CHECKS_RESULTS)/6_final.def

spare-cells:
	openroad -python -exit $(PROJECT)/scripts/check_spares.py $(CHECK_CONFIGS) --def $(SPARE_DEF) \
	  --plan $(SPARE_PLAN) $(foreach lef,$(LEFS),--lef $(lef))$(if $(SPARE_USED), --used $(SPARE_USED))

# BAD INPUTS
# Each check must fail on an input known to be wrong: a netlist with one chain link tied low, the RTL with
# the reset taken off two AHB output flops, a netlist of half SLVT cells, a drop of 1.3% at the sensor, and
# layouts with one spare group removed and with one spare input on the VDD rail. With SPARE_USED, the used
# spares are also checked on the layout before the fix, where they are still on their ties, and on the fixed
# layout with an unlisted spare of a used group lifted off its tie.
BAD_DIR = $(CHECKS_DIR)/bad_inputs

own-checks-bad-inputs:
	rm -rf $(BAD_DIR)
	mkdir -p $(BAD_DIR)
	python3 $(PROJECT)/scripts/check_scan_shift.py cut --netlist $(CHECK_NETLIST) --chains $(SCAN_CHAINS) \
	  --chain 3 --position 400 --out $(BAD_DIR)/cut_link.v
	patch -s -o $(BAD_DIR)/l1d_ahb_regs.sv $(PROJECT)/rtl/l1d_ahb_regs.sv \
	  $(PROJECT)/tests/cases/reset_x_no_output_reset.patch
	@passed=""; \
	$(CHECKS_MAKE) scan-shift CHECK_NETLIST=$(BAD_DIR)/cut_link.v SCAN_DIR=$(BAD_DIR)/scan_shift \
	  && passed="$$passed scan-shift"; \
	$(CHECKS_MAKE) reset-x RESET_X_REPLACE=rtl/l1d_ahb_regs.sv=$(BAD_DIR)/l1d_ahb_regs.sv \
	  RESET_X_DIR=$(BAD_DIR)/reset_x && passed="$$passed reset-x"; \
	$(CHECKS_MAKE) slvt-share CHECK_NETLIST=$(PROJECT)/tests/cases/slvt_over_limit.v && passed="$$passed slvt-share"; \
	$(CHECKS_MAKE) sensor-ir IR_RUN=$(PROJECT)/tests/cases/sensor_ir_over_limit && passed="$$passed sensor-ir"; \
	python3 $(PROJECT)/tests/cases/spare_bad_def.py $(SPARE_DEF) $(BAD_DIR)/spare_group_removed.def --remove-group 5 \
	  && ! $(CHECKS_MAKE) spare-cells SPARE_DEF=$(BAD_DIR)/spare_group_removed.def || passed="$$passed spare-cells(group)"; \
	python3 $(PROJECT)/tests/cases/spare_bad_def.py $(SPARE_DEF) $(BAD_DIR)/spare_on_rail.def \
	  --rail spare_g3_NAND2x1_5/A:VDD \
	  && ! $(CHECKS_MAKE) spare-cells SPARE_DEF=$(BAD_DIR)/spare_on_rail.def || passed="$$passed spare-cells(rail)"; \
	if [ -n "$(SPARE_USED)" ]; then \
	  test -f $(SPARE_BASE_DEF) && ! $(CHECKS_MAKE) spare-cells SPARE_DEF=$(SPARE_BASE_DEF) \
	    || passed="$$passed spare-cells(used on ties)"; \
	  python3 $(PROJECT)/tests/cases/spare_bad_def.py $(SPARE_DEF) $(BAD_DIR)/spare_unlisted_lifted.def \
	    --lift-unlisted $(SPARE_USED) \
	    && ! $(CHECKS_MAKE) spare-cells SPARE_DEF=$(BAD_DIR)/spare_unlisted_lifted.def \
	    || passed="$$passed spare-cells(unlisted lifted)"; \
	fi; \
	if [ -n "$$passed" ]; then echo "passed on a bad input:$$passed"; exit 1; fi; \
	echo "every own check failed on its bad input"

# HIT-WAY BENCH ON A FAULTY DESIGN
# The hit-way bench must fail on faulty copies of the RTL. Its runs execute under sign-off's coverage check,
# where the locked testbench runs too, so the runs of this bench are judged from their own logs. The
# simulator writes its own report after the bench's last line, so a run passes when its log holds BENCH PASS
# and no error line. The same judge is applied to a run on the project's RTL first, which must pass every
# run, so that a judge that fails every run is caught.
#
# The first copy has its data writes land at the old edge, and some run must fail on it. Each further copy
# names the runs that must fail on it:
#   hitway_tag_first_beat.patch       tag written with beat 0             install, both seeds
#   hitway_drain_after_clear.patch    way record kept through a clear     clear_drain
#   hitway_reset_keeps_init.patch     tag-clear flag kept by a reset      reset_write
#   hitway_inv_ready_early.patch      l2_inv_ready from the held flag     inv_back_to_back
#   hitway_reset_counts_credit.patch  credit pulse counted in a reset     reset_credit
#   hitway_reset_takes_fill.patch     miss entry kept by a beat in reset  reset_fill
HITWAY_BAD_DIR = $(PROJECT)/build/hitway_bad
HITWAY_JOBS = -j $(or $(CI_CORES),4)
comma := ,

# Count the failed runs of the bench in a sign-off run folder
hitway_failed = logs=$(1)/coverage/line1; \
  test -f "$$logs/test=fill_collision,seed=1.log" || { echo "no run of the hit-way bench in $$logs"; exit 1; }; \
  failed=0; \
  for log in $$logs/test=*.log; do \
    { grep -q '^BENCH PASS' $$log && ! grep -q -e '^BENCH FAIL' -e '^ERROR' $$log; } || { failed=$$((failed + 1)); \
      echo "fails: $$(basename $$log): $$(grep -m1 -e ERROR -e 'BENCH FAIL' $$log)"; }; \
  done

# Every named run must have a log in the run folder, and none may pass
hitway_must_fail = logs=$(1)/run/coverage/line1; passed=""; \
  for run in $(2); do \
    test -f "$$logs/$$run.log" || { echo "no log of $$run in $$logs"; exit 1; }; \
    { grep -q '^BENCH PASS' $$logs/$$run.log && ! grep -q -e '^BENCH FAIL' -e '^ERROR' $$logs/$$run.log; } \
      && passed="$$passed $$run"; \
  done; \
  if [ -n "$$passed" ]; then echo "passed on $(notdir $(1)):$$passed"; exit 1; fi

# Patch one RTL file and run sign-off's coverage check on the copy: $(1) folder, $(2) RTL file, $(3) patch
define hitway_faulty_copy
mkdir -p $(HITWAY_BAD_DIR)/$(1)/rtl
patch -s -o $(HITWAY_BAD_DIR)/$(1)/rtl/$(notdir $(2)) $(PROJECT)/$(2) $(PROJECT)/tests/cases/$(3)
sed 's|"$(2)"|"build/hitway_bad/$(1)/rtl/$(notdir $(2))"|' $(PROJECT)/design.json > $(HITWAY_BAD_DIR)/$(1)/design.json
sed 's|^design = .*|design = "build/hitway_bad/$(1)/design.json"|' $(PROJECT)/signoff/toliara_l1d.toml \
  > $(HITWAY_BAD_DIR)/$(1)/config.toml
-cd $(PROJECT) && signoff run build/hitway_bad/$(1)/config.toml --only design,coverage \
  --out build/hitway_bad/$(1)/run $(HITWAY_JOBS) > $(HITWAY_BAD_DIR)/$(1)/run.log 2>&1
endef

.PHONY: hitway-bench-bad-input
hitway-bench-bad-input:
	rm -rf $(HITWAY_BAD_DIR)
	mkdir -p $(HITWAY_BAD_DIR)/rtl
	patch -s -o $(HITWAY_BAD_DIR)/rtl/l1d_data.sv $(PROJECT)/rtl/l1d_data.sv $(PROJECT)/tests/cases/hitway_bad_collision.patch
	sed 's|"rtl/l1d_data.sv"|"build/hitway_bad/rtl/l1d_data.sv"|' $(PROJECT)/design.json > $(HITWAY_BAD_DIR)/design.json
	sed 's|^design = .*|design = "build/hitway_bad/design.json"|' $(PROJECT)/signoff/toliara_l1d.toml > $(HITWAY_BAD_DIR)/config.toml
	cd $(PROJECT) && signoff run signoff/toliara_l1d.toml --only design,coverage --out build/hitway_bad/good \
	  $(HITWAY_JOBS) > $(HITWAY_BAD_DIR)/good.log 2>&1
	-cd $(PROJECT) && signoff run build/hitway_bad/config.toml --only design,coverage --out build/hitway_bad/run \
	  $(HITWAY_JOBS) > $(HITWAY_BAD_DIR)/run.log 2>&1
	$(call hitway_faulty_copy,tag_first_beat,rtl/l1d_miss_queue.sv,hitway_tag_first_beat.patch)
	$(call hitway_faulty_copy,drain_after_clear,rtl/l1d_store_buffer.sv,hitway_drain_after_clear.patch)
	$(call hitway_faulty_copy,reset_keeps_init,rtl/l1d_tag.sv,hitway_reset_keeps_init.patch)
	$(call hitway_faulty_copy,inv_ready_early,rtl/l1d_tag.sv,hitway_inv_ready_early.patch)
	$(call hitway_faulty_copy,reset_counts_credit,rtl/l1d_miss_queue.sv,hitway_reset_counts_credit.patch)
	$(call hitway_faulty_copy,reset_takes_fill,rtl/l1d_miss_queue.sv,hitway_reset_takes_fill.patch)
	@$(call hitway_failed,$(HITWAY_BAD_DIR)/good); \
	echo "hit-way bench on the project's RTL: $$failed runs failed"; \
	test $$failed -eq 0
	@$(call hitway_failed,$(HITWAY_BAD_DIR)/run); \
	echo "hit-way bench on the faulty design: $$failed runs failed"; \
	test $$failed -gt 0
	@$(call hitway_failed,$(HITWAY_BAD_DIR)/tag_first_beat/run); \
	echo "hit-way bench with the tag written with beat 0: $$failed runs failed"; \
	$(call hitway_must_fail,$(HITWAY_BAD_DIR)/tag_first_beat,test=install$(comma)seed=1 test=install$(comma)seed=2)
	@$(call hitway_failed,$(HITWAY_BAD_DIR)/drain_after_clear/run); \
	echo "hit-way bench with way records kept through a clear: $$failed runs failed"; \
	$(call hitway_must_fail,$(HITWAY_BAD_DIR)/drain_after_clear,test=clear_drain$(comma)seed=1)
	@$(call hitway_failed,$(HITWAY_BAD_DIR)/reset_keeps_init/run); \
	echo "hit-way bench with the tag-clear flag kept by a core reset: $$failed runs failed"; \
	$(call hitway_must_fail,$(HITWAY_BAD_DIR)/reset_keeps_init,test=reset_write$(comma)seed=1)
	@$(call hitway_failed,$(HITWAY_BAD_DIR)/inv_ready_early/run); \
	echo "hit-way bench with l2_inv_ready from the held invalidate flag: $$failed runs failed"; \
	$(call hitway_must_fail,$(HITWAY_BAD_DIR)/inv_ready_early,test=inv_back_to_back$(comma)seed=1)
	@$(call hitway_failed,$(HITWAY_BAD_DIR)/reset_counts_credit/run); \
	echo "hit-way bench with a credit counted in a core reset: $$failed runs failed"; \
	$(call hitway_must_fail,$(HITWAY_BAD_DIR)/reset_counts_credit,test=reset_credit$(comma)seed=1)
	@$(call hitway_failed,$(HITWAY_BAD_DIR)/reset_takes_fill/run); \
	echo "hit-way bench with a miss entry kept by a fill beat in a core reset: $$failed runs failed"; \
	$(call hitway_must_fail,$(HITWAY_BAD_DIR)/reset_takes_fill,test=reset_fill$(comma)seed=1)

# AHB-LITE BENCH ON A FAULTY DESIGN
# The AHB-Lite bench must fail on a copy of the slave whose core end serves a request again after a short core
# reset, so that a read cut by the reset can end OKAY with the counter's value after it. As for the hit-way
# bench, its runs are judged from their own logs in sign-off's coverage check: first on the project's RTL,
# where none may fail, then on the faulty copy, where every reset_read run must fail. Sign-off keeps each
# bench's logs in a folder of its own, numbered in the order of the configuration from the locked testbench
# at line0, so this bench's are in line2.
AHB_BAD_DIR = $(PROJECT)/build/ahb_bad
AHB_JOBS = -j $(or $(CI_CORES),4)

# Count the runs of the bench in a sign-off run folder, and the failed ones
ahb_failed = logs=$(1)/coverage/line2; \
  test -f "$$logs/test=reset_read,seed=1,period_ns=0.909.log" || { echo "no run of the AHB-Lite bench in $$logs"; exit 1; }; \
  runs=0; failed=0; \
  for log in $$logs/test=*.log; do \
    runs=$$((runs + 1)); \
    { grep -q '^BENCH PASS' $$log && ! grep -q -e '^BENCH FAIL' -e '^ERROR' $$log; } || { failed=$$((failed + 1)); \
      echo "fails: $$(basename $$log): $$(grep -m1 -e ERROR -e 'BENCH FAIL' $$log)"; }; \
  done

# Every reset_read run must have a log in the run folder, and none may pass
ahb_must_fail = logs=$(1)/coverage/line2; found=0; passed=""; \
  for log in $$logs/test=reset_read$(comma)*.log; do \
    test -f "$$log" || continue; \
    found=$$((found + 1)); \
    { grep -q '^BENCH PASS' $$log && ! grep -q -e '^BENCH FAIL' -e '^ERROR' $$log; } && passed="$$passed $$(basename $$log .log)"; \
  done; \
  test $$found -gt 0 || { echo "no reset_read run in $$logs"; exit 1; }; \
  if [ -n "$$passed" ]; then echo "passed on the faulty copy:$$passed"; exit 1; fi

.PHONY: ahb-bench-bad-input
ahb-bench-bad-input:
	rm -rf $(AHB_BAD_DIR)
	mkdir -p $(AHB_BAD_DIR)/rtl
	patch -s -o $(AHB_BAD_DIR)/rtl/l1d_ahb_regs.sv $(PROJECT)/rtl/l1d_ahb_regs.sv \
	  $(PROJECT)/tests/cases/ahb_serve_after_reset.patch
	sed 's|"rtl/l1d_ahb_regs.sv"|"build/ahb_bad/rtl/l1d_ahb_regs.sv"|' $(PROJECT)/design.json > $(AHB_BAD_DIR)/design.json
	sed 's|^design = .*|design = "build/ahb_bad/design.json"|' $(PROJECT)/signoff/toliara_l1d.toml > $(AHB_BAD_DIR)/config.toml
	cd $(PROJECT) && signoff run signoff/toliara_l1d.toml --only design,coverage --out build/ahb_bad/good \
	  $(AHB_JOBS) > $(AHB_BAD_DIR)/good.log 2>&1
	-cd $(PROJECT) && signoff run build/ahb_bad/config.toml --only design,coverage --out build/ahb_bad/run \
	  $(AHB_JOBS) > $(AHB_BAD_DIR)/run.log 2>&1
	@$(call ahb_failed,$(AHB_BAD_DIR)/good); \
	echo "AHB-Lite bench on the project's RTL: $$failed of $$runs runs failed"; \
	test $$failed -eq 0
	@$(call ahb_failed,$(AHB_BAD_DIR)/run); \
	echo "AHB-Lite bench on the faulty copy: $$failed of $$runs runs failed"; \
	$(call ahb_must_fail,$(AHB_BAD_DIR)/run)
