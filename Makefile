PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

-include $(PROJECT)/tools/tools.mk

FLOW_HOME ?= /opt/orfs/flow
NETLIST ?= $(PROJECT)/build/synth/toliara_l1d.v
SDC ?= $(PROJECT)/constraints/toliara_l1d_func.sdc
FLOW_DIR ?= $(PROJECT)/build/flow
RESULTS = $(FLOW_DIR)/results/asap7/toliara_l1d/base

# The platform sets its own list of cells to avoid after the design's settings, so ours goes on the command
# line. DFFHQx4 has no scan twin; the scan flops stay free for sizing.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT)/flow/config.mk \
  WORK_HOME=$(FLOW_DIR) \
  FLOW_HOME=$(FLOW_HOME) \
  SYNTH_NETLIST_FILES=$(NETLIST) \
  SDC_FILE=$(SDC) \
  NUM_CORES=8 \
  DONT_USE_CELLS='$(DONT_USE)' \
  $(if $(PLACE_ROUTE_EXE),OPENROAD_EXE=$(PLACE_ROUTE_EXE)) \
  $(ORFS_ARGS) \
  -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

.PHONY: synth floorplan place check_floorplan picture clean

synth: $(NETLIST)

# A new netlist or SDC restarts the layout from the floorplan: make -o stops the flow's own dependencies there.
$(RESULTS)/1_2_yosys.v: $(NETLIST)
	mkdir -p $(RESULTS)
	rm -f $(RESULTS)/1_synth.* $(RESULTS)/2_* $(RESULTS)/3_* $(RESULTS)/4_* $(RESULTS)/5_* $(RESULTS)/6_*
	cp $< $@

$(RESULTS)/1_2_yosys.sdc: $(SDC)
	mkdir -p $(RESULTS)
	rm -f $(RESULTS)/1_synth.* $(RESULTS)/2_* $(RESULTS)/3_* $(RESULTS)/4_* $(RESULTS)/5_* $(RESULTS)/6_*
	cp $< $@

floorplan: $(RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.sdc
	$(ORFS) floorplan

place: floorplan
	$(ORFS) place
	$(MAKE) --no-print-directory $(RESULTS)/3_place.v

$(RESULTS)/3_place.v: $(RESULTS)/3_place.odb
	LAYOUT_ODB=$< LAYOUT_NETLIST=$@ $(or $(PLACE_ROUTE_EXE),openroad) -no_init -exit $(PROJECT)/flow/write_netlist.tcl

# CHECKS AND PICTURE
KIT_LEF = $(FLOW_HOME)/platforms/asap7/lef
LEFS = $(KIT_LEF)/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach view,fakeram7_128x64 fakeregfile_64x64 fakeregfile_32x46,$(KIT_LEF)/$(view).lef) \
  $(PROJECT)/macros/tsens_14x10.lef

$(RESULTS)/%.def: $(RESULTS)/%.odb
	LAYOUT_ODB=$< LAYOUT_DEF=$@ $(or $(PLACE_ROUTE_EXE),openroad) -no_init -exit $(PROJECT)/flow/write_def.tcl

check_floorplan: $(RESULTS)/2_floorplan.def $(RESULTS)/3_place.def
	openroad -python -exit $(PROJECT)/scripts/check_floorplan.py --config $(PROJECT)/flow/config.mk \
	  --floorplan $(RESULTS)/2_floorplan.def --placed $(RESULTS)/3_place.def \
	  --chains $(RESULTS)/scan_chains.tsv $(foreach lef,$(LEFS),--lef $(lef))

picture: $(FLOW_DIR)/toliara_l1d_place.png

$(FLOW_DIR)/toliara_l1d_place.png: $(RESULTS)/3_place.def
	PICTURE_LEFS='$(LEFS)' PICTURE_DEF=$< PICTURE_PNG=$@ klayout -zz -r $(PROJECT)/flow/picture.py

clean:
	rm -rf $(FLOW_DIR)

# CLOCK TREE, ROUTING AND GDS
# The flow tracks only a few of its hook scripts, so each stage below is rerun, with all after it, when its
# input database or one of its own scripts is newer than its result.
.PHONY: cts grt route final gds routed_picture
CTS_SCRIPTS = $(PROJECT)/flow/cts.tcl $(PROJECT)/flow/post_cts.tcl
FINAL_SCRIPTS = $(PROJECT)/flow/corner_timing.tcl $(PROJECT)/flow/layer_rc.tcl

$(RESULTS)/3_place.odb: $(RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.sdc
	$(ORFS) place

cts: $(RESULTS)/4_cts.odb

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(CTS_SCRIPTS)
	rm -f $(RESULTS)/4_* $(RESULTS)/5_* $(RESULTS)/6_*
	$(ORFS) cts

grt: $(RESULTS)/5_1_grt.odb

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(PROJECT)/flow/global_route.tcl
	rm -f $(RESULTS)/5_* $(RESULTS)/6_*
	$(ORFS) grt

route: $(RESULTS)/5_route.odb

$(RESULTS)/5_route.odb: $(RESULTS)/5_1_grt.odb
	rm -f $(RESULTS)/5_2_* $(RESULTS)/5_3_* $(RESULTS)/5_route.* $(RESULTS)/6_*
	$(ORFS) route

final gds: $(RESULTS)/6_final.gds

$(RESULTS)/6_final.gds: $(RESULTS)/5_route.odb $(FINAL_SCRIPTS)
	rm -f $(RESULTS)/6_*
	$(ORFS) finish

routed_picture: $(FLOW_DIR)/toliara_l1d_routed.png

$(FLOW_DIR)/toliara_l1d_routed.png: $(RESULTS)/6_final.def
	PICTURE_LEFS='$(LEFS)' PICTURE_DEF=$< PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit $(PROJECT)/flow/picture_routed.tcl

# MODELS, OWN CHECKS AND CONTINUOUS INTEGRATION
include $(PROJECT)/model/model.mk
include $(PROJECT)/model/trace.mk
include $(PROJECT)/scripts/checks.mk
include $(PROJECT)/ci.mk
