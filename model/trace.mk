TRACE_MODEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
TRACE_ROOT := $(abspath $(TRACE_MODEL_DIR)/..)
TRACE_BUILD ?= $(TRACE_ROOT)/build/trace
TRACE_JOBS ?= 4
TRACE_CHECKER ?= $(TRACE_MODEL_DIR)/check_trace.py

# Sources, runs and clock period come from the design description, so the check follows its bench.
trace_design = $(shell python3 -c 'import json; design = json.load(open("$(TRACE_ROOT)/design.json")); print($(1))')
TRACE_TOP = $(call trace_design,design["bench"]["top"])
TRACE_PERIOD = $(call trace_design,design["clocks"][0]["period_ns"])
TRACE_SOURCES = tb/tsens_env_pkg.sv \
  $(patsubst $(TRACE_ROOT)/%,%,$(sort $(wildcard $(TRACE_ROOT)/macros/*.sv $(TRACE_ROOT)/tb/cells/*.sv))) \
  $(call trace_design," ".join(design["files"] + design["bench"]["files"]))

.PHONY: check-trace
check-trace:
	@mkdir -p $(TRACE_BUILD)
	@cd $(TRACE_ROOT) && verilator --binary --timing -Wno-fatal -j $(TRACE_JOBS) --top-module $(TRACE_TOP) \
	  --Mdir $(TRACE_BUILD)/obj -o bench $(TRACE_SOURCES) > $(TRACE_BUILD)/build.log 2>&1 \
	  || { tail -20 $(TRACE_BUILD)/build.log; echo "check-trace: FAIL bench build"; exit 1; }
	@cd $(TRACE_ROOT) && python3 -c 'import json; design = json.load(open("design.json")); \
	  print("\n".join(run.replace("+", "").replace(" ", ",") + "|" + run for run in design["bench"]["plusargs"]))' \
	  > $(TRACE_BUILD)/runs.txt
	@cd $(TRACE_ROOT) && status=0; runs=0; \
	while IFS='|' read -r name plusargs; do \
	  runs=$$((runs + 1)); \
	  log=$(TRACE_BUILD)/$$name.log; \
	  $(TRACE_BUILD)/obj/bench $$plusargs +period_ns=$(TRACE_PERIOD) > $$log 2>&1 < /dev/null; \
	  if [ "$$(grep -v '^- ' $$log | tail -1)" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $$log; then \
	    echo "check-trace: FAIL $$name: the run did not end with BENCH PASS"; status=1; \
	  fi; \
	  result=$$(python3 $(TRACE_CHECKER) $$log) || status=1; \
	  echo "$$name: $$(echo "$$result" | tail -1)"; \
	  echo "$$result" | head -n -1 | head -5; \
	done < $(TRACE_BUILD)/runs.txt; \
	[ $$runs -gt 0 ] || { echo "check-trace: FAIL no runs in design.json"; status=1; }; \
	exit $$status
