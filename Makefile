PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# LEVEL
# The standard block, or with LEVEL=toliara_l1d_rf the derivative with register-file data arrays. The
# derivative has its own design file, flow settings and build folder (build/rf), and is closed at 900 MHz.
# Each layout's thread count is pinned, so that a layout repeats exactly from a clean checkout.
LEVEL ?= toliara_l1d
ifeq ($(LEVEL),toliara_l1d_rf)
LEVEL_BUILD = $(PROJECT)/build/rf
DATA_MACRO = fakeregfile_128x64
SYNTH_DESIGN = design_rf.json
FLOW_CONFIG = $(PROJECT)/flow/config_rf.mk
FLOW_CORES = 8
# Set here, not defaulted, so that the standard block's period exported by a calling make cannot leak in:
# run X's derivative was built so, at 1000 ps.
export CORE_PERIOD = 1111
else ifeq ($(LEVEL),toliara_l1d)
LEVEL_BUILD = $(PROJECT)/build
DATA_MACRO = fakeram7_128x64
SYNTH_DESIGN = design.json
FLOW_CONFIG = $(PROJECT)/flow/config.mk
FLOW_CORES = 8
else
$(error LEVEL is toliara_l1d or toliara_l1d_rf, not $(LEVEL))
endif

# The project's own checks read the flow settings of the level, those of the derivative after the standard's.
CHECK_CONFIGS = --config $(PROJECT)/flow/config.mk $(if $(filter-out $(PROJECT)/flow/config.mk,$(FLOW_CONFIG)),--config $(FLOW_CONFIG))

-include $(PROJECT)/tools/tools.mk

FLOW_HOME ?= /opt/orfs/flow
NETLIST ?= $(LEVEL_BUILD)/synth/toliara_l1d.v
FLOW_DIR ?= $(LEVEL_BUILD)/flow
SDC ?= $(FLOW_DIR)/toliara_l1d_layout.sdc
RESULTS = $(FLOW_DIR)/results/asap7/toliara_l1d/base

# SPEED GRADE
# One layout of the standard block serves the three grades, so synthesis and the layout read the functional
# constraints at the fastest grade's period, in ps. Each sign-off configuration sets its own.
export CORE_PERIOD ?= 909

# The platform sets its own list of cells to avoid after the design's settings, so ours goes on the command
# line. DFFHQx4 has no scan twin; the scan flops stay free for sizing.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_CONFIG) \
  WORK_HOME=$(FLOW_DIR) \
  FLOW_HOME=$(FLOW_HOME) \
  SYNTH_NETLIST_FILES=$(NETLIST) \
  SDC_FILE=$(SDC) \
  NUM_CORES=$(FLOW_CORES) \
  DONT_USE_CELLS='$(DONT_USE)' \
  $(if $(PLACE_ROUTE_EXE),OPENROAD_EXE=$(PLACE_ROUTE_EXE)) \
  $(ORFS_ARGS) \
  -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

.PHONY: synth floorplan place check_floorplan picture clean

synth: $(NETLIST)

# STAGE INPUTS
# A stage is redone, with every stage after it, when the content of its own scripts and settings changes. Each
# stage's stamp holds their checksums and is rewritten only when one differs, so a new date alone redoes
# nothing. The flow's own dependencies stop at the netlist and SDC copies (make -o).
STAMPS = $(FLOW_DIR)/stamps
FLOORPLAN_INPUTS = $(sort $(FLOW_CONFIG) $(addprefix $(PROJECT)/flow/,config.mk floorplan.tcl cut_rows.tcl \
  share_ties.tcl scan_insert.tcl pins.tcl macros.tcl macros_stacked_clusters.tcl macros_row_clusters.tcl pdn.tcl \
  feed_points.tcl)) $(addprefix $(PROJECT)/macros/,tsens_14x10.lef tsens_14x10_ss.lib tsens_14x10_ff.lib)
PLACE_INPUTS = $(PROJECT)/flow/scan_stitch.tcl $(PROJECT)/flow/spares.tcl
CTS_INPUTS = $(PROJECT)/flow/cts.tcl $(PROJECT)/flow/post_cts.tcl $(PROJECT)/tools/tools.mk
GRT_INPUTS = $(PROJECT)/flow/global_route.tcl
VT_INPUTS = $(PROJECT)/flow/vt_recovery.tcl $(PROJECT)/flow/vt_recovery.mk
FINAL_INPUTS = $(PROJECT)/flow/corner_timing.tcl $(PROJECT)/flow/layer_rc.tcl

$(STAMPS)/floorplan.sum: STAGE_INPUTS = $(FLOORPLAN_INPUTS)
$(STAMPS)/place.sum: STAGE_INPUTS = $(PLACE_INPUTS)
$(STAMPS)/cts.sum: STAGE_INPUTS = $(CTS_INPUTS)
$(STAMPS)/grt.sum: STAGE_INPUTS = $(GRT_INPUTS)
$(STAMPS)/vt.sum: STAGE_INPUTS = $(VT_INPUTS)
$(STAMPS)/final.sum: STAGE_INPUTS = $(FINAL_INPUTS)

.PHONY: stage_inputs
$(STAMPS)/%.sum: stage_inputs
	@mkdir -p $(STAMPS)
	@sha1sum $(STAGE_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$* inputs changed"; fi

# A netlist or SDC of new content restarts the layout from the floorplan.
$(RESULTS)/1_2_yosys.v: $(NETLIST)
	mkdir -p $(RESULTS)
	if ! cmp -s $< $@; then \
	  rm -f $(RESULTS)/1_synth.* $(RESULTS)/2_* $(RESULTS)/3_* $(RESULTS)/4_* $(RESULTS)/5_* $(RESULTS)/6_*; \
	  cp $< $@; \
	fi

# The layout's constraints: the functional ones at the period that the layout is closed at, with scan_en
# left free. The file is rewritten only when its content changes.
.PHONY: layout_sdc_inputs
$(FLOW_DIR)/toliara_l1d_layout.sdc: layout_sdc_inputs
	mkdir -p $(FLOW_DIR)
	{ echo 'set ::env(CORE_PERIOD) $(CORE_PERIOD)'; \
	  cat $(PROJECT)/constraints/toliara_l1d_func.sdc $(PROJECT)/constraints/toliara_l1d_layout.sdc; } > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(RESULTS)/1_2_yosys.sdc: $(SDC)
	mkdir -p $(RESULTS)
	if ! cmp -s $< $@; then \
	  rm -f $(RESULTS)/1_synth.* $(RESULTS)/2_* $(RESULTS)/3_* $(RESULTS)/4_* $(RESULTS)/5_* $(RESULTS)/6_*; \
	  cp $< $@; \
	fi

floorplan: $(RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.sdc
	$(ORFS) floorplan

place: $(RESULTS)/3_place.odb
	$(MAKE) --no-print-directory $(RESULTS)/3_place.v

$(RESULTS)/3_place.v: $(RESULTS)/3_place.odb
	LAYOUT_ODB=$< LAYOUT_NETLIST=$@ $(or $(PLACE_ROUTE_EXE),openroad) -no_init -exit $(PROJECT)/flow/write_netlist.tcl

# CHECKS AND PICTURE
KIT_LEF = $(FLOW_HOME)/platforms/asap7/lef
LEFS = $(KIT_LEF)/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach view,$(DATA_MACRO) fakeregfile_64x64 fakeregfile_32x46,$(KIT_LEF)/$(view).lef) \
  $(PROJECT)/macros/tsens_14x10.lef

$(RESULTS)/%.def: $(RESULTS)/%.odb
	LAYOUT_ODB=$< LAYOUT_DEF=$@ $(or $(PLACE_ROUTE_EXE),openroad) -no_init -exit $(PROJECT)/flow/write_def.tcl

check_floorplan: $(RESULTS)/2_floorplan.def $(RESULTS)/3_place.def
	openroad -python -exit $(PROJECT)/scripts/check_floorplan.py $(CHECK_CONFIGS) \
	  --floorplan $(RESULTS)/2_floorplan.def --placed $(RESULTS)/3_place.def \
	  --chains $(RESULTS)/scan_chains.tsv $(foreach lef,$(LEFS),--lef $(lef))

picture: $(FLOW_DIR)/toliara_l1d_place.png

$(FLOW_DIR)/toliara_l1d_place.png: $(RESULTS)/3_place.def
	PICTURE_LEFS='$(LEFS)' PICTURE_DEF=$< PICTURE_PNG=$@ klayout -zz -r $(PROJECT)/flow/picture.py

# The spare groups marked on the placed and on the routed layout
.PHONY: spare_pictures
spare_pictures: $(FLOW_DIR)/toliara_l1d_spares_place.png $(FLOW_DIR)/toliara_l1d_spares_routed.png

$(FLOW_DIR)/toliara_l1d_spares_place.png: $(RESULTS)/3_place.def
	PICTURE_LEFS='$(LEFS)' PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_SPARES=$(RESULTS)/spare_cells.tsv \
	  klayout -zz -r $(PROJECT)/flow/picture.py

$(FLOW_DIR)/toliara_l1d_spares_routed.png: $(RESULTS)/6_final.gds
	PICTURE_LEFS='$(LEFS)' PICTURE_DEF=$(RESULTS)/6_final.def PICTURE_PNG=$@ PICTURE_SPARES=$(RESULTS)/spare_cells.tsv \
	  PICTURE_ROUTING=1 klayout -zz -r $(PROJECT)/flow/picture.py

clean:
	rm -rf $(FLOW_DIR)

# CLOCK TREE, ROUTING AND GDS
.PHONY: cts grt detail_route route final gds routed_picture

$(RESULTS)/3_place.odb: $(RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.sdc $(STAMPS)/floorplan.sum $(STAMPS)/place.sum
	rm -f $(RESULTS)/2_* $(RESULTS)/3_* $(RESULTS)/4_* $(RESULTS)/5_* $(RESULTS)/6_*
	$(ORFS) place

cts: $(RESULTS)/4_cts.odb

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(STAMPS)/cts.sum
	rm -f $(RESULTS)/4_* $(RESULTS)/5_* $(RESULTS)/6_*
	$(ORFS) cts

grt: $(RESULTS)/5_1_grt.odb

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(STAMPS)/grt.sum
	rm -f $(RESULTS)/5_* $(RESULTS)/6_*
	$(ORFS) grt

detail_route: $(RESULTS)/5_3_fillcell.odb

$(RESULTS)/5_3_fillcell.odb: $(RESULTS)/5_1_grt.odb
	rm -f $(RESULTS)/5_2_* $(RESULTS)/5_3_* $(RESULTS)/5_4_* $(RESULTS)/5_route.* $(RESULTS)/6_*
	$(ORFS) 5_3_fillcell

# The routed database that finishing reads is the one after the Vt recovery stage.
route: $(RESULTS)/5_route.odb

include $(PROJECT)/flow/vt_recovery.mk

final gds: $(RESULTS)/6_final.gds

$(RESULTS)/6_final.gds: $(RESULTS)/5_route.odb $(STAMPS)/final.sum
	rm -f $(RESULTS)/6_*
	$(ORFS) finish

# The last violations are mended on the routed database by this stage (make eco), which writes 6_eco.*.
include $(PROJECT)/flow/eco.mk

routed_picture: $(FLOW_DIR)/toliara_l1d_routed.png

$(FLOW_DIR)/toliara_l1d_routed.png: $(RESULTS)/6_final.def
	PICTURE_LEFS='$(LEFS)' PICTURE_DEF=$< PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit $(PROJECT)/flow/picture_routed.tcl

# SENSOR VIEWS
# The committed abstract and Liberty views of the sensor are written again here, and sign-off compares the two.
SENSOR_VIEWS_DIR = $(PROJECT)/build/macros
SENSOR_VIEWS = $(addprefix $(SENSOR_VIEWS_DIR)/tsens_14x10,.lef _ss.lib _tt.lib _ff.lib)

.PHONY: sensor_views
sensor_views: $(SENSOR_VIEWS)

$(SENSOR_VIEWS): $(addprefix $(PROJECT)/macros/,make_tsens_lef.py make_tsens_libs.sh tsens_14x10.lib.in)
	mkdir -p $(SENSOR_VIEWS_DIR)
	python3 $(PROJECT)/macros/make_tsens_lef.py > $(SENSOR_VIEWS_DIR)/tsens_14x10.lef
	bash $(PROJECT)/macros/make_tsens_libs.sh $(SENSOR_VIEWS_DIR)

# PATH REPORTS
# The worst paths of the last sign-off run, from its database and parasitics: setup at the slow corner and hold
# at the fast one, in the mode named (make path_report REPORT_MODE=shift), at the period of CORE_PERIOD (make
# path_report CORE_PERIOD=1111 for the 900 MHz grade). The router cannot read the sign-off
# database, so plain OpenROAD reads it.
REPORT_RUN ?= $(PROJECT)/build/signoff/$(LEVEL)
REPORT_DIR = $(LEVEL_BUILD)/reports
REPORT_MODE ?= func

.PHONY: path_report
path_report:
	mkdir -p $(REPORT_DIR)
	REPORT_LIBERTY_FILES='$(call views_liberty,ss)' REPORT_ODB=$(REPORT_RUN)/layout/final.odb \
	  REPORT_SPEF=$(REPORT_RUN)/parasitics/SS.spef REPORT_SDC=$(PROJECT)/constraints/toliara_l1d_$(REPORT_MODE).sdc \
	  REPORT_SIDE=max REPORT_DATA_MACRO=$(DATA_MACRO) openroad -no_init -threads 4 -exit $(PROJECT)/flow/path_report.tcl \
	  > $(REPORT_DIR)/$(REPORT_MODE)_setup_ss.rpt 2>&1
	REPORT_LIBERTY_FILES='$(call views_liberty,ff)' REPORT_ODB=$(REPORT_RUN)/layout/final.odb \
	  REPORT_SPEF=$(REPORT_RUN)/parasitics/FF.spef REPORT_SDC=$(PROJECT)/constraints/toliara_l1d_$(REPORT_MODE).sdc \
	  REPORT_SIDE=min REPORT_DATA_MACRO=$(DATA_MACRO) openroad -no_init -threads 4 -exit $(PROJECT)/flow/path_report.tcl \
	  > $(REPORT_DIR)/$(REPORT_MODE)_hold_ff.rpt 2>&1
	grep -h -A3 -e '^Startpoint' -e '^PORT GROUP' -e '^NAMED PATH' -e 'slack' $(REPORT_DIR)/$(REPORT_MODE)_*.rpt | grep -e PORT -e NAMED -e slack

# The sensor's interface at each corner: setup and hold of code and valid, and the alarm's path to its
# synchronizer against its bound.
.PHONY: sensor_report
sensor_report:
	mkdir -p $(REPORT_DIR)
	$(foreach corner,ss tt ff,REPORT_LIBERTY_FILES='$(call views_liberty,$(corner))' \
	  REPORT_ODB=$(REPORT_RUN)/layout/final.odb REPORT_SPEF=$(REPORT_RUN)/parasitics/$(call views_upper,$(corner)).spef \
	  REPORT_SDC=$(PROJECT)/constraints/toliara_l1d_func.sdc \
	  openroad -no_init -threads 4 -exit $(PROJECT)/flow/sensor_report.tcl > $(REPORT_DIR)/sensor_$(corner).rpt 2>&1 \
	  || { tail -20 $(REPORT_DIR)/sensor_$(corner).rpt; exit 1; };)
	@for corner in ss tt ff; do \
	  echo "$$corner: $$(grep -e '^SENSOR' -e 'slack (' $(REPORT_DIR)/sensor_$$corner.rpt | tr -s ' ' | tr '\n' ' ')"; \
	done

# HAND-OFF VIEWS
include $(PROJECT)/flow/views.mk

# MODELS, OWN CHECKS AND CONTINUOUS INTEGRATION
include $(PROJECT)/model/model.mk
include $(PROJECT)/model/trace.mk
include $(PROJECT)/scripts/checks.mk
include $(PROJECT)/ci.mk

# Leakage at the typical corner of a netlist (make leakage LEAKAGE_NETLIST=...), in all and of the spare
# cells, for the cost of the spares.
LEAKAGE_NETLIST ?= $(VIEWS_RESULTS)/$(VIEWS_STEM).v

.PHONY: leakage
leakage:
	mkdir -p $(REPORT_DIR)
	REPORT_LIBERTY_FILES='$(call views_liberty,tt)' REPORT_NETLIST=$(LEAKAGE_NETLIST) \
	  sta -no_init -exit $(PROJECT)/flow/leakage.tcl > $(REPORT_DIR)/leakage.rpt 2>&1 \
	  || { tail -20 $(REPORT_DIR)/leakage.rpt; exit 1; }
	grep -e '^LEAKAGE' -e '^Total' -e '^Macro' -e '^Sequential' -e '^Combinational' -e '^Clock' $(REPORT_DIR)/leakage.rpt

# SIGN-OFF
# Both layouts built from these sources side by side, then the sign-off command on the standard block under
# each speed grade's configuration and on the derivative, all four side by side, then the project's own
# checks on each layout, which read each run's IR results. Outside CI. Every configuration must pass.
SIGNOFF_GRADES ?= toliara_l1d_1100mhz toliara_l1d_1ghz toliara_l1d toliara_l1d_rf
SIGNOFF_CORES ?= 4
# make signoff SIGNOFF_FLAGS=--release applies the release bars, under which nothing may be open.
SIGNOFF_FLAGS ?=

.PHONY: signoff signoff-grades layouts
signoff: layouts sensor_views
	$(MAKE) --no-print-directory signoff-grades

# The two flows run side by side at eight threads each; the derivative's is the shorter.
layouts:
	@mkdir -p $(PROJECT)/build
	@$(MAKE) --no-print-directory LEVEL=toliara_l1d gds > $(PROJECT)/build/layout_toliara_l1d.log 2>&1 & standard=$$!; \
	$(MAKE) --no-print-directory LEVEL=toliara_l1d_rf gds > $(PROJECT)/build/layout_toliara_l1d_rf.log 2>&1; \
	derivative=$$?; wait $$standard; standard=$$?; \
	tail -n 3 $(PROJECT)/build/layout_toliara_l1d.log $(PROJECT)/build/layout_toliara_l1d_rf.log; \
	test $$standard -eq 0 -a $$derivative -eq 0

signoff-grades:
	@mkdir -p $(PROJECT)/build/signoff
	@for name in $(SIGNOFF_GRADES); do \
	  (cd $(PROJECT) && signoff run signoff/$$name.toml $(SIGNOFF_FLAGS) --out build/signoff/$$name \
	    -j $(SIGNOFF_CORES) > build/signoff/$$name.log 2>&1) & \
	done; \
	wait
	@failed=""; \
	for name in $(SIGNOFF_GRADES); do \
	  case $$name in *_rf) level=toliara_l1d_rf;; *) level=toliara_l1d;; esac; \
	  tail -1 $(PROJECT)/build/signoff/$$name.log; \
	  $(MAKE) --no-print-directory LEVEL=$$level sensor-ir IR_RUN=$(PROJECT)/build/signoff/$$name \
	    || failed="$$failed $$name:sensor-ir"; \
	  verdict=$$(python3 -c 'import json; print(json.load(open("$(PROJECT)/build/signoff/'$$name'/report.json"))["verdict"])') \
	    || verdict=missing; \
	  echo "verdict $$name $$verdict"; \
	  case "$$name $$verdict $(SIGNOFF_FLAGS)" in \
	    *" PASS "*) ;; \
	    *) failed="$$failed $$name:$$verdict";; \
	  esac; \
	done; \
	for level in toliara_l1d toliara_l1d_rf; do \
	  for check in scan-shift reset-x slvt-share spare-cells; do \
	    $(MAKE) --no-print-directory LEVEL=$$level $$check || failed="$$failed $$level:$$check"; \
	  done; \
	done; \
	if [ -n "$$failed" ]; then echo "sign-off failed:$$failed"; exit 1; fi; \
	echo "sign-off passed at every configuration, own checks passed on both layouts"
