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

# The 1.0 GHz grade runs the same bench at 1.000 ns; its throughput goal is judged in the whole sign-off.
ci-function:
	cd $(PROJECT) && signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out $(CI_DIR)/function -j $(CI_CORES)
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

# SIGN-OFF
# The whole block from synthesis to GDS, the sign-off command on it under each speed grade's configuration,
# one after the other, then the project's own checks, which read each run's IR results. Outside CI: it
# takes about 110 minutes. The 900 MHz grade must pass. The 1.0 GHz grade may stay open on the items that
# tb/pending lists, except under the release bars.
SIGNOFF_GRADES = toliara_l1d toliara_l1d_1ghz
SIGNOFF_OUT = $(PROJECT)/build/signoff/toliara_l1d
SIGNOFF_CORES ?= 10
# make signoff SIGNOFF_FLAGS=--release applies the release bars, under which nothing may be open.
SIGNOFF_FLAGS ?=

.PHONY: signoff signoff-grades
signoff: gds sensor_views
	$(MAKE) --no-print-directory signoff-grades

signoff-grades:
	@failed=""; \
	for name in $(SIGNOFF_GRADES); do \
	  (cd $(PROJECT) && signoff run signoff/$$name.toml $(SIGNOFF_FLAGS) --out build/signoff/$$name \
	    -j $(SIGNOFF_CORES)); \
	  $(MAKE) --no-print-directory sensor-ir IR_RUN=$(PROJECT)/build/signoff/$$name || failed="$$failed $$name:sensor-ir"; \
	  verdict=$$(python3 -c 'import json; print(json.load(open("$(PROJECT)/build/signoff/'$$name'/report.json"))["verdict"])') \
	    || verdict=missing; \
	  echo "verdict $$name $$verdict"; \
	  case "$$name $$verdict $(SIGNOFF_FLAGS)" in \
	    *" PASS "*) ;; \
	    "toliara_l1d_1ghz OPEN ") ;; \
	    *) failed="$$failed $$name:$$verdict";; \
	  esac; \
	done; \
	$(MAKE) --no-print-directory scan-shift || failed="$$failed scan-shift"; \
	$(MAKE) --no-print-directory reset-x || failed="$$failed reset-x"; \
	$(MAKE) --no-print-directory slvt-share || failed="$$failed slvt-share"; \
	$(MAKE) --no-print-directory spare-cells || failed="$$failed spare-cells"; \
	if [ -n "$$failed" ]; then echo "sign-off failed:$$failed"; exit 1; fi; \
	echo "sign-off passed at both grades, own checks passed"
