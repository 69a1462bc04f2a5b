# VT RECOVERY
# After routing, SLVT cells with setup slack to spare at both speed grades take their LVT twins, which have
# the same footprint and pins, so the routing stands. The stage reads 5_3_fillcell.odb and writes
# 5_4_vt_recovery.odb, which finishing then reads as 5_route.odb.

# Setup may not fall below 20 ps at the slow corner, in the flow's extraction. After routing, sign-off's
# setup has read between 7 ps below (run L1) and 10 ps above (run E) the flow's final report.
VT_SETUP_MARGIN ?= 20

# Hold may not fall below 5 ps, or below its slack before the stage where that was lower. Sign-off has read
# the functional hold at the fast corner up to 1.8 ps below the flow's final report (runs E and N).
VT_HOLD_MARGIN ?= 5

.PHONY: vt_recovery
vt_recovery: $(RESULTS)/5_route.odb

$(RESULTS)/5_route.odb: $(RESULTS)/5_3_fillcell.odb $(STAMPS)/vt.sum
	rm -f $(RESULTS)/5_4_* $(RESULTS)/5_route.* $(RESULTS)/6_*
	$(ORFS) VT_SETUP_MARGIN=$(VT_SETUP_MARGIN) VT_HOLD_MARGIN=$(VT_HOLD_MARGIN) \
	  VT_FUNC_SDC=$(PROJECT)/constraints/toliara_l1d_func.sdc \
	  VT_LAYOUT_SDC=$(PROJECT)/constraints/toliara_l1d_layout.sdc \
	  VT_SHIFT_SDC=$(PROJECT)/constraints/toliara_l1d_shift.sdc \
	  RUN_SCRIPT=$(PROJECT)/flow/vt_recovery.tcl RUN_LOG_NAME_STEM=5_4_vt_recovery run
	cp $(RESULTS)/5_4_vt_recovery.odb $@
	$(ORFS) do-5_route.sdc
