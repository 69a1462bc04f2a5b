PROJECT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
VIEWS_RESULTS ?= $(or $(RESULTS),$(PROJECT)/build/flow/results/asap7/toliara_l1d/base)
VIEWS_DIR ?= $(or $(LEVEL_BUILD),$(PROJECT)/build)/views
VIEWS_NAME ?= $(or $(LEVEL),toliara_l1d)
VIEWS_STEM ?= 6_final
VIEWS_WORK = $(VIEWS_DIR)/work
VIEWS_SDC = $(VIEWS_DIR)/$(VIEWS_NAME).sdc
# The 1.0 and 1.1 GHz grades are the standard block's alone.
VIEWS_SDC_1GHZ = $(if $(filter toliara_l1d,$(VIEWS_NAME)),$(VIEWS_DIR)/$(VIEWS_NAME)_1ghz.sdc)
VIEWS_SDC_1100MHZ = $(if $(filter toliara_l1d,$(VIEWS_NAME)),$(VIEWS_DIR)/$(VIEWS_NAME)_1100mhz.sdc)
VIEWS_THREADS ?= 2
VIEWS_CORNERS = ss tt ff
VIEWS_EXE = $(or $(PLACE_ROUTE_EXE),openroad) -no_init -threads $(VIEWS_THREADS) -exit
views_upper = $(shell echo $(1) | tr a-z A-Z)

.PHONY: views check_views check_views_bad_inputs

views: $(addprefix $(VIEWS_DIR)/$(VIEWS_NAME),.gds .lef .v .sdc $(foreach corner,$(VIEWS_CORNERS),_$(corner).lib _$(corner).spef)) \
  $(VIEWS_SDC_1GHZ) $(VIEWS_SDC_1100MHZ)

# LAYOUT
# The GDS is written last, and make knows how to rebuild it, so it stands for all the layout's results.
VIEWS_LAYOUT = $(VIEWS_RESULTS)/$(VIEWS_STEM).gds $(VIEWS_RESULTS)/$(VIEWS_STEM).odb

# PARASITICS
# Sign-off extracts every corner afresh. Its parasitics replace the flow's only where they are newer than the
# routed database, so that an older sign-off run never meets a newer layout. The recipes choose again when
# they run, since the flow may have rebuilt the layout meanwhile.
VIEWS_PARASITICS ?= $(PROJECT)/build/signoff/$(VIEWS_NAME)/parasitics
views_signoff_spef = $(shell test $(VIEWS_PARASITICS)/$(1).spef -nt $(VIEWS_RESULTS)/$(VIEWS_STEM).odb \
  && echo $(VIEWS_PARASITICS)/$(1).spef)
views_spef = $(or $(call views_signoff_spef,$(call views_upper,$(1))),$(VIEWS_RESULTS)/$(VIEWS_STEM).spef)

# LIBERTY
# Cells of the three Vts at the corner, the memories' only view, and the sensor's view of the corner.
KIT_LIBERTY = $(FLOW_HOME)/platforms/asap7/lib/NLDM
views_cells = $(foreach vt,LVT RVT SLVT,$(KIT_LIBERTY)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(KIT_LIBERTY)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(foreach group,SIMPLE AO OA,$(KIT_LIBERTY)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_211120.lib.gz))
views_liberty = $(call views_cells,$(call views_upper,$(1))) \
  $(foreach memory,$(or $(DATA_MACRO),fakeram7_128x64) fakeregfile_64x64 fakeregfile_32x46,$(KIT_LIBERTY)/$(memory).lib) \
  $(PROJECT)/macros/tsens_14x10_$(1).lib

# CORNERS
# Each corner's timing model is written in a session of its own, with that corner's Liberty alone.
define views_corner
$(VIEWS_DIR)/$(VIEWS_NAME)_$(1).spef: $(VIEWS_LAYOUT) $(call views_spef,$(1))
	mkdir -p $$(@D)
	cp $$(call views_spef,$(1)) $$@

$(VIEWS_DIR)/$(VIEWS_NAME)_$(1).lib: $(VIEWS_LAYOUT) $(call views_spef,$(1)) $(VIEWS_SDC) \
    $(PROJECT)/flow/write_views.tcl $(call views_liberty,$(1))
	mkdir -p $(VIEWS_WORK)
	VIEWS_LIBERTY_FILES='$(call views_liberty,$(1))' VIEWS_RESULTS=$(VIEWS_RESULTS) VIEWS_STEM=$(VIEWS_STEM) \
	  VIEWS_SPEF=$$(call views_spef,$(1)) VIEWS_SDC=$(VIEWS_SDC) VIEWS_CORNER=$(1) VIEWS_TIMING_MODEL=$$@.partial \
	  $(VIEWS_EXE) $(PROJECT)/flow/write_views.tcl > $(VIEWS_WORK)/liberty_$(1).log 2>&1 \
	  || (tail -20 $(VIEWS_WORK)/liberty_$(1).log; exit 1)
	mv $$@.partial $$@
endef
$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_corner,$(corner))))

# ABSTRACT
$(VIEWS_DIR)/$(VIEWS_NAME).lef: $(VIEWS_LAYOUT) $(PROJECT)/flow/views_abstract.tcl $(PROJECT)/flow/views_outline.py
	mkdir -p $(VIEWS_WORK)
	VIEWS_RESULTS=$(VIEWS_RESULTS) VIEWS_STEM=$(VIEWS_STEM) VIEWS_ABSTRACT=$(VIEWS_WORK)/abstract.lef VIEWS_GEOMETRY=$(VIEWS_WORK)/geometry.txt \
	  $(VIEWS_EXE) $(PROJECT)/flow/views_abstract.tcl > $(VIEWS_WORK)/abstract.log 2>&1 \
	  || (tail -20 $(VIEWS_WORK)/abstract.log; exit 1)
	python3 $(PROJECT)/flow/views_outline.py --abstract $(VIEWS_WORK)/abstract.lef \
	  --geometry $(VIEWS_WORK)/geometry.txt --out $@

# GDS, NETLIST AND CONSTRAINTS
$(VIEWS_DIR)/$(VIEWS_NAME).gds: $(VIEWS_RESULTS)/$(VIEWS_STEM).gds
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(VIEWS_NAME).v: $(VIEWS_RESULTS)/$(VIEWS_STEM).gds $(VIEWS_RESULTS)/$(VIEWS_STEM).v
	mkdir -p $(@D)
	cp $(VIEWS_RESULTS)/$(VIEWS_STEM).v $@

# MEAN CLOCK ARRIVAL
# The port budgets count from the mean clock arrival at the registers. It is measured on the routed block
# at the slow and at the fast corner, each in a session of its own, without the input driving cell, as the
# views' constraints have none.
VIEWS_FUNCTIONAL_SDC = $(PROJECT)/constraints/toliara_l1d_func.sdc
VIEWS_BUDGET_CLOCKS = $(shell sed -n 's/.*\[at_mean_arrival \([^]]*\)\].*/\1/p' $(VIEWS_FUNCTIONAL_SDC))

define views_arrival
$(VIEWS_WORK)/arrival_$(1).txt: $(VIEWS_LAYOUT) $(call views_spef,$(1)) $(VIEWS_FUNCTIONAL_SDC) \
    $(PROJECT)/flow/views_arrival.tcl $(call views_liberty,$(1))
	mkdir -p $(VIEWS_WORK)
	grep -v '^set_driving_cell' $(VIEWS_FUNCTIONAL_SDC) > $(VIEWS_WORK)/functional_undriven_$(1).sdc
	VIEWS_LIBERTY_FILES='$(call views_liberty,$(1))' VIEWS_RESULTS=$(VIEWS_RESULTS) VIEWS_STEM=$(VIEWS_STEM) \
	  VIEWS_SPEF=$$(call views_spef,$(1)) VIEWS_SDC=$(VIEWS_WORK)/functional_undriven_$(1).sdc VIEWS_CORNER=$(1) \
	  VIEWS_CLOCKS='$(VIEWS_BUDGET_CLOCKS)' VIEWS_ARRIVAL=$$@.partial \
	  $(VIEWS_EXE) $(PROJECT)/flow/views_arrival.tcl > $(VIEWS_WORK)/arrival_$(1).log 2>&1 \
	  || (tail -20 $(VIEWS_WORK)/arrival_$(1).log; exit 1)
	mv $$@.partial $$@
endef
$(foreach corner,ss ff,$(eval $(call views_arrival,$(corner))))

# The views' constraints are the functional ones with every port delay counted from the ideal clock edge at
# the port, so they source nothing. The input driving cell is left out, since the timing models would
# otherwise count it into every arc. Each speed grade gets its own, with its core_clk period; the port
# budgets and the timing models are the same for both.
views_grade_sdc = python3 $(PROJECT)/flow/views_sdc.py --functional-sdc $(VIEWS_FUNCTIONAL_SDC) \
  --slow $(VIEWS_WORK)/arrival_ss.txt --fast $(VIEWS_WORK)/arrival_ff.txt --core-period $(1) --out $(2).partial \
  && mv $(2).partial $(2)
VIEWS_SDC_INPUTS = $(VIEWS_FUNCTIONAL_SDC) $(VIEWS_WORK)/arrival_ss.txt $(VIEWS_WORK)/arrival_ff.txt \
  $(PROJECT)/flow/views_sdc.py

$(VIEWS_SDC): $(VIEWS_SDC_INPUTS)
	mkdir -p $(@D)
	$(call views_grade_sdc,1111,$@)

ifneq ($(VIEWS_SDC_1GHZ),)
$(VIEWS_SDC_1GHZ): $(VIEWS_SDC_INPUTS)
	mkdir -p $(@D)
	$(call views_grade_sdc,1000,$@)

$(VIEWS_SDC_1100MHZ): $(VIEWS_SDC_INPUTS)
	mkdir -p $(@D)
	$(call views_grade_sdc,909,$@)
endif

# CHECK
VIEWS_CHECK_GRADE = python3 $(PROJECT)/scripts/check_views.py $(or $(CHECK_CONFIGS),--config $(PROJECT)/flow/config.mk) \
  --functional-sdc $(PROJECT)/constraints/toliara_l1d_func.sdc --core-period
VIEWS_CHECK = $(VIEWS_CHECK_GRADE) 1111
VIEWS_INPUTS = --lef $(VIEWS_DIR)/$(VIEWS_NAME).lef --netlist $(VIEWS_DIR)/$(VIEWS_NAME).v --views-sdc $(VIEWS_SDC)
VIEWS_MODELS = $(foreach corner,$(VIEWS_CORNERS),--liberty $(corner)=$(VIEWS_DIR)/$(VIEWS_NAME)_$(corner).lib)

# Every check runs for each grade's constraints.
check_views: views
	$(VIEWS_CHECK) $(VIEWS_INPUTS) $(VIEWS_MODELS)
	$(if $(VIEWS_SDC_1GHZ),$(VIEWS_CHECK_GRADE) 1000 --lef $(VIEWS_DIR)/$(VIEWS_NAME).lef \
	  --netlist $(VIEWS_DIR)/$(VIEWS_NAME).v --views-sdc $(VIEWS_SDC_1GHZ) $(VIEWS_MODELS))
	$(if $(VIEWS_SDC_1100MHZ),$(VIEWS_CHECK_GRADE) 909 --lef $(VIEWS_DIR)/$(VIEWS_NAME).lef \
	  --netlist $(VIEWS_DIR)/$(VIEWS_NAME).v --views-sdc $(VIEWS_SDC_1100MHZ) $(VIEWS_MODELS))

# BAD INPUTS
# Each must fail on its own item: a LEF with the leg's M5 obstruction moved into the notch, the slow model
# handed in as the fast one, the functional SDC, with its driving cells, handed in as the views' SDC, the
# views' SDC sourcing a file of port budgets, and the 900 MHz views' SDC checked as the 1.0 GHz one.
VIEWS_BAD_DIR = $(VIEWS_WORK)/bad_inputs
views_expect_failure = $(VIEWS_CHECK) $(2) > $(VIEWS_BAD_DIR)/$(1).log; \
  if [ $$? -eq 0 ] || ! grep -q '^FAIL  $(3): ' $(VIEWS_BAD_DIR)/$(1).log; then passed="$$passed $(1)"; fi;

check_views_bad_inputs: views
	rm -rf $(VIEWS_BAD_DIR)
	mkdir -p $(VIEWS_BAD_DIR)
	patch -s -o $(VIEWS_BAD_DIR)/notch_obstruction.lef $(VIEWS_DIR)/$(VIEWS_NAME).lef \
	  $(PROJECT)/tests/cases/views_notch_obstruction.patch
	{ echo 'source ../constraints/port_budgets.tcl'; cat $(VIEWS_SDC); } > $(VIEWS_BAD_DIR)/sourcing.sdc
	@passed=""; \
	$(call views_expect_failure,notch_obstruction,--lef $(VIEWS_BAD_DIR)/notch_obstruction.lef \
	  --netlist $(VIEWS_DIR)/$(VIEWS_NAME).v --views-sdc $(VIEWS_SDC) $(VIEWS_MODELS),notch_obstructions) \
	$(call views_expect_failure,mixed_corners,$(VIEWS_INPUTS) --liberty ss=$(VIEWS_DIR)/$(VIEWS_NAME)_ss.lib \
	  --liberty tt=$(VIEWS_DIR)/$(VIEWS_NAME)_tt.lib --liberty ff=$(VIEWS_DIR)/$(VIEWS_NAME)_ss.lib,clock_to_output/ff_below_ss) \
	$(call views_expect_failure,driving_cell,--lef $(VIEWS_DIR)/$(VIEWS_NAME).lef --netlist $(VIEWS_DIR)/$(VIEWS_NAME).v \
	  --views-sdc $(PROJECT)/constraints/toliara_l1d_func.sdc $(VIEWS_MODELS),views_sdc) \
	$(call views_expect_failure,sourcing,--lef $(VIEWS_DIR)/$(VIEWS_NAME).lef --netlist $(VIEWS_DIR)/$(VIEWS_NAME).v \
	  --views-sdc $(VIEWS_BAD_DIR)/sourcing.sdc $(VIEWS_MODELS),views_sdc_standalone) \
	$(VIEWS_CHECK_GRADE) 1000 $(VIEWS_INPUTS) $(VIEWS_MODELS) > $(VIEWS_BAD_DIR)/other_grade.log; \
	if [ $$? -eq 0 ] || ! grep -q '^FAIL  views_sdc: ' $(VIEWS_BAD_DIR)/other_grade.log; then passed="$$passed other_grade"; fi; \
	if [ -n "$$passed" ]; then echo "check_views did not fail as expected on:$$passed"; exit 1; fi; \
	echo "check_views failed on every bad input, each on its own item"

# SENSOR ALARM
# A timing session that reads only the views (netlist, slow-corner parasitics and Liberty, and each grade's
# constraints) must time the sensor alarm's path from the pin to its synchronizer and meet the bound. The
# alarm has no arc, so the timer warns that the pin is no start point of its own and takes it as an inner
# one. It fails once on the views' SDC without the alarm's bound.
views_alarm = VIEWS_LIBERTY_FILES='$(1)' VIEWS_NETLIST=$(VIEWS_DIR)/$(VIEWS_NAME).v \
  VIEWS_SPEF=$(VIEWS_DIR)/$(VIEWS_NAME)_ss.spef VIEWS_SDC=$(2) sta -no_init -threads 2 -exit \
  $(PROJECT)/flow/views_alarm.tcl > $(3) 2>&1 \
  && ! grep -e 'VIOLATED' $(3) && grep -h 'slack (MET)' $(3)

.PHONY: check_views_alarm check_views_alarm_bad_input
check_views_alarm: views
	$(call views_alarm,$(call views_liberty,ss),$(VIEWS_SDC),$(VIEWS_WORK)/alarm_900.log)
	$(if $(VIEWS_SDC_1GHZ),$(call views_alarm,$(call views_liberty,ss),$(VIEWS_SDC_1GHZ),$(VIEWS_WORK)/alarm_1ghz.log))
	$(if $(VIEWS_SDC_1100MHZ),$(call views_alarm,$(call views_liberty,ss),$(VIEWS_SDC_1100MHZ),$(VIEWS_WORK)/alarm_1100mhz.log))

check_views_alarm_bad_input: views
	mkdir -p $(VIEWS_BAD_DIR)
	sed -f $(PROJECT)/tests/cases/sensor_alarm_no_bound.sed $(VIEWS_SDC) > $(VIEWS_BAD_DIR)/alarm_no_bound.sdc
	if $(call views_alarm,$(call views_liberty,ss),$(VIEWS_BAD_DIR)/alarm_no_bound.sdc,$(VIEWS_BAD_DIR)/alarm_no_bound.log); \
	then echo "check_views_alarm passed without the alarm's bound"; exit 1; fi
	grep -q 'no timed path from' $(VIEWS_BAD_DIR)/alarm_no_bound.log
	echo "check_views_alarm failed on the views' SDC without the alarm's bound"
