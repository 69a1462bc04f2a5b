# CONTINUOUS INTEGRATION
# The test command of every landing: sources and testbench with coverage and mutants, the layout through
# placement with its own checks, equivalence of the placed netlist, and the early constraint check on the
# placed layout.
CI_DIR = $(LEVEL_BUILD)/ci
CI_CORES ?= $(shell nproc)
SIGNOFF_CONFIG = signoff/$(LEVEL).toml

# CORES
# The function checks take half the cores and the layout the other half. The trace check, the equivalence
# checker and the simulator keep their own thread counts.
CI_FUNCTION_CORES = $(shell echo $$(( ($(CI_CORES) + 1) / 2 )))
CI_LAYOUT_CORES = $(shell echo $$(( $(CI_CORES) > 1 ? $(CI_CORES) / 2 : 1 )))

.PHONY: ci ci-steps ci-model ci-function ci-function-1100mhz ci-function-1ghz ci-function-rf ci-trace ci-layout \
  ci-layout-rf ci-placed ci-equiv ci-equiv-fault ci-early ci-reset-x-rf place_checks

# STEPS
# Every step runs beside the others, and a failing step stops only those that wait for it. A step of another
# configuration joins CI_STEPS.
CI_STEPS = ci-model ci-function ci-function-1100mhz ci-function-1ghz ci-function-rf ci-trace reset-x ci-reset-x-rf ci-layout ci-layout-rf

ci:
	$(MAKE) --no-print-directory -j $(CI_CORES) --output-sync=target --keep-going ci-steps

ci-steps: $(CI_STEPS)

ci-model:
	cd $(PROJECT) && python3 -m pytest -q model

# FUNCTION
# The 1.1 and 1.0 GHz grades run the same bench at 0.909 and 1.000 ns; their throughput goals are judged in
# the whole sign-off. Each waits for the run before it, so that they share the function cores.
ci-function:
	cd $(PROJECT) && signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(CI_DIR)/function \
	  -j $(CI_FUNCTION_CORES)

ci-function-1100mhz: | ci-function
	cd $(PROJECT) && signoff run signoff/toliara_l1d_1100mhz.toml --only design,bench --out $(CI_DIR)/function_1100mhz \
	  -j $(CI_FUNCTION_CORES)

ci-function-1ghz: | ci-function-1100mhz
	cd $(PROJECT) && signoff run signoff/toliara_l1d_1ghz.toml --only design,bench --out $(CI_DIR)/function_1ghz \
	  -j $(CI_FUNCTION_CORES)

# The derivative's sources differ in the data-macro wrapper alone, and run the same locked bench.
ci-function-rf: | ci-function-1ghz
	cd $(PROJECT) && signoff run signoff/toliara_l1d_rf.toml --only design,bench --out $(CI_DIR)/function_rf \
	  -j $(CI_FUNCTION_CORES)

ci-reset-x-rf:
	$(MAKE) --no-print-directory LEVEL=toliara_l1d_rf reset-x

# The bench's C++ is compiled at -O1, as sign-off compiles it, because at Verilator's default of -Os its
# largest file takes several minutes. Verilator's own make reads the two variables from MAKEFLAGS. The runs
# print the same lines either way.
ci-trace:
	$(MAKE) --no-print-directory check-trace OPT_FAST=-O1 OPT_GLOBAL=-O1

# LAYOUT
# Both layouts are built side by side, each on half of the layout cores. The flow runs with -j1, because
# its own makefile names some stage outputs as inputs of later stages with no rule that makes them. One make
# at a time builds and writes out each placed layout, because every make that checks the stage stamps
# writes the same temporary file beside them. The checks that follow name no layout file as a prerequisite.
CI_LEVEL_CORES = $(shell echo $$(( $(CI_LAYOUT_CORES) > 3 ? $(CI_LAYOUT_CORES) / 2 : 1 )))

ci-layout:
	$(MAKE) --no-print-directory -j1 place ORFS_ARGS='NUM_CORES=$(CI_LEVEL_CORES) $(ORFS_ARGS)'
	$(MAKE) --no-print-directory $(RESULTS)/2_floorplan.def $(RESULTS)/3_place.def
	$(MAKE) --no-print-directory ci-placed

# The derivative's layout takes the same steps, less the equivalence checker's own fault case.
ci-layout-rf:
	$(MAKE) --no-print-directory LEVEL=toliara_l1d_rf ci-layout CI_PLACED_EQUIV_FAULT= CI_LAYOUT_CORES=$(CI_LAYOUT_CORES)

# The longest checks are listed first, so that they start first when the job slots are few.
CI_PLACED_EQUIV_FAULT = ci-equiv-fault
ci-placed: ci-early $(CI_PLACED_EQUIV_FAULT) ci-equiv place_checks check_floorplan spare-cells scan-shift slvt-share

# The placed netlist must prove equal to the RTL, and a copy with one inverter removed must not.
ci-equiv:
	$(MAKE) --no-print-directory equiv EQUIV_SECONDS=600

ci-equiv-fault:
	$(MAKE) --no-print-directory equiv-fault EQUIV_SECONDS=600

place_checks: $(RESULTS)/3_place.odb
	LAYOUT_ODB=$< $(or $(PLACE_ROUTE_EXE),openroad) -no_init -exit $(PROJECT)/flow/place_checks.tcl

ci-early: $(RESULTS)/3_place.def
	cd $(PROJECT) && signoff run $(SIGNOFF_CONFIG) --early $< --out $(CI_DIR)/early -j $(CI_LAYOUT_CORES)
