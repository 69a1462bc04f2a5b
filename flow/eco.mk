# ECO
# A stage after the flow's last one, which repairs hold and slew on the routed database in both modes,
# routes the changes and makes a GDS of its own. It reads 6_final.* in a results folder and writes 6_eco.*
# beside them, with its logs, reports and merge files in ECO_WORK.
ECO_RESULTS ?= $(RESULTS)
ECO_WORK ?= $(ECO_RESULTS)/eco
ECO_PARASITICS ?= $(PROJECT)/build/signoff/toliara_l1d/parasitics

# Hold is repaired to 5 ps on sign-off's parasitics, in ps like the SDC. On run G, sign-off read the worst
# hold after the ECO's routes within 1 ps of the repair's own figure.
ECO_HOLD_MARGIN ?= 5

# Both steps run in the flow's make, which gives them the platform's settings.
ECO_FLOW = $(ORFS) \
  NUM_CORES=4 \
  WORK_HOME=$(ECO_WORK) \
  ECO_PARASITICS=$(ECO_PARASITICS) \
  ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
  ECO_FUNC_SDC=$(PROJECT)/constraints/toliara_l1d_func.sdc \
  ECO_SHIFT_SDC=$(PROJECT)/constraints/toliara_l1d_shift.sdc

.PHONY: eco
eco: $(ECO_RESULTS)/6_eco.gds

$(ECO_RESULTS)/6_eco.odb: $(ECO_RESULTS)/6_final.gds $(PROJECT)/flow/eco.tcl \
    $(PROJECT)/constraints/toliara_l1d_func.sdc $(PROJECT)/constraints/toliara_l1d_shift.sdc
	rm -f $(ECO_RESULTS)/6_eco.*
	$(ECO_FLOW) RESULTS_DIR=$(ECO_RESULTS) RUN_SCRIPT=$(PROJECT)/flow/eco.tcl RUN_LOG_NAME_STEM=6_eco run

# The flow's merge reads 6_final.def in its results folder, and its layer file names the LEFs relative to
# that folder, so the ECO's DEF is merged from a copy in a folder of its own.
$(ECO_RESULTS)/6_eco.gds: $(ECO_RESULTS)/6_eco.odb
	mkdir -p $(ECO_WORK)/merge
	cp $(ECO_RESULTS)/6_eco.def $(ECO_WORK)/merge/6_final.def
	$(ECO_FLOW) RESULTS_DIR=$(ECO_WORK)/merge GDS_MERGED_FILE=$@ do-klayout_tech do-klayout do-gds-merged
