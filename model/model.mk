MODEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= $(abspath $(MODEL_DIR)/../build/model)
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300

# Each run is model:switch:expected result. A switch names the fix that the run turns off.
MODEL_RUNS := \
  l1_l2_messages:none:pass \
  l1_l2_messages:FIX_STORE_HOLD:fail \
  l1_l2_messages:FIX_FORWARD_DRAINING:fail \
  l1_l2_messages:FIX_VICTIM_PENDING:fail \
  l1_l2_messages:FIX_WAY_STATUS_AT_VICTIM:fail \
  l1_l2_messages:FIX_FENCE_ACK:fail \
  l1_l2_messages:FIX_RESET_BOTH_ENDS:fail \
  l1_l2_messages:FIX_L2_LINE_ORDER:fail \
  l1_l2_messages:FIX_INV_NO_ALLOCATE:fail \
  l1_pipeline:none:pass \
  l1_pipeline:FIX_EVICT_DRAIN:fail \
  l1_pipeline:FIX_SLOT_PRIORITY:fail \
  l1_pipeline:FIX_BOTH_SEARCHES:fail \
  l1_pipeline:FIX_LOOKUP_KILL:fail \
  l1_pipeline:FIX_WRITE_AT_T_EDGE:fail \
  l1_pipeline:FIX_LOOKUP_AT_T_EDGE:fail \
  l1_pipeline:FIX_SECOND_BEAT_REGISTER:fail \
  l1_pipeline:FIX_FORWARD_DRAINING:fail

.PHONY: model model-test
model:
	@command -v rumur > /dev/null || { echo "model: rumur not found (apt-get install rumur)"; exit 1; }
	@status=0; \
	for run in $(MODEL_RUNS); do \
	  set -- $$(echo $$run | tr ':' ' '); \
	  MODEL_BUILD=$(MODEL_BUILD) MODEL_THREADS=$(MODEL_THREADS) MODEL_TIMEOUT=$(MODEL_TIMEOUT) \
	    bash $(MODEL_DIR)/murphi/check_model.sh $$1 $$2 $$3 || status=1; \
	done; \
	exit $$status

model-test:
	python3 -m pytest -q $(MODEL_DIR)/test_l1d_model.py
