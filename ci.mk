# CONTINUOUS INTEGRATION
# The test command of every landing: sources and testbench with coverage and mutants, the layout through
# placement with its own checks, equivalence of the placed netlist, and the early constraint check on the
# placed layout.
CI_DIR = $(PROJECT)/build/ci
CI_CORES ?= 8
SIGNOFF_CONFIG = signoff/toliara_l1d.toml

.PHONY: ci ci-model ci-function ci-layout ci-equiv ci-early place_checks

ci: ci-model ci-function check-trace ci-layout ci-early

ci-model:
	cd $(PROJECT) && python3 -m pytest -q model

# The 1.0 GHz grade runs the same bench at 1.000 ns; its throughput goal is judged in the whole sign-off.
ci-function:
	cd $(PROJECT) && signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(CI_DIR)/function \
	  -j $(CI_CORES)
	cd $(PROJECT) && signoff run signoff/toliara_l1d_1ghz.toml --only design,bench --out $(CI_DIR)/function_1ghz \
	  -j $(CI_CORES)

ci-layout: place place_checks check_floorplan spare-cells ci-equiv scan-shift slvt-share reset-x

# The placed netlist must prove equal to the RTL, and a copy with one inverter removed must not.
ci-equiv:
	$(MAKE) --no-print-directory equiv EQUIV_SECONDS=600
	$(MAKE) --no-print-directory equiv-fault EQUIV_SECONDS=600

place_checks: $(RESULTS)/3_place.odb
	LAYOUT_ODB=$< $(or $(PLACE_ROUTE_EXE),openroad) -no_init -exit $(PROJECT)/flow/place_checks.tcl

ci-early: $(RESULTS)/3_place.def
	cd $(PROJECT) && signoff run $(SIGNOFF_CONFIG) --early $< --out $(CI_DIR)/early -j $(CI_CORES)
