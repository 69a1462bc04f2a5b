# CONTINUOUS INTEGRATION
# The test command of every landing: sources and testbench with mutants, the layout through placement with
# its own checks, equivalence of the placed netlist, and the early constraint check on the placed layout.
CI_DIR = $(PROJECT)/build/ci
CI_CORES ?= 8
SIGNOFF_CONFIG = signoff/toliara_l1d.toml

.PHONY: ci ci-model ci-function ci-layout ci-equiv ci-early place_checks

ci: ci-model ci-function check-trace ci-layout ci-early

ci-model:
	cd $(PROJECT) && python3 -m pytest -q model

ci-function:
	cd $(PROJECT) && signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out $(CI_DIR)/function -j $(CI_CORES)

ci-layout: place place_checks check_floorplan ci-equiv scan-shift slvt-share reset-x

# The placed netlist must prove equal to the RTL, and a copy with one inverter removed must not.
ci-equiv:
	$(MAKE) --no-print-directory equiv EQUIV_SECONDS=600
	$(MAKE) --no-print-directory equiv-fault EQUIV_SECONDS=600

place_checks: $(RESULTS)/3_place.odb
	LAYOUT_ODB=$< $(or $(PLACE_ROUTE_EXE),openroad) -no_init -exit $(PROJECT)/flow/place_checks.tcl

ci-early: $(RESULTS)/3_place.def
	cd $(PROJECT) && signoff run $(SIGNOFF_CONFIG) --early $< --out $(CI_DIR)/early -j $(CI_CORES)

# SIGN-OFF
# The whole block from synthesis to GDS, the sign-off command on it, then the project's own checks, which
# read the sign-off run's IR results. Outside CI: it takes about 40 minutes.
SIGNOFF_OUT = $(PROJECT)/build/signoff/toliara_l1d
SIGNOFF_CORES ?= 10
# make signoff SIGNOFF_FLAGS=--release applies the release bars, under which nothing may be open.
SIGNOFF_FLAGS ?=

.PHONY: signoff
signoff: gds sensor_views
	cd $(PROJECT) && signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) -j $(SIGNOFF_CORES) || true
	$(MAKE) --no-print-directory own-checks IR_RUN=$(SIGNOFF_OUT)
	cd $(PROJECT) && python3 -c 'import json, sys; verdict = json.load(open("$(SIGNOFF_OUT)/report.json"))["verdict"]; print("verdict", verdict); sys.exit(verdict not in ("PASS",) + (() if "--release" in "$(SIGNOFF_FLAGS)" else ("OPEN",)))'
