FLOW_SETTINGS := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
PROJECT := $(abspath $(FLOW_SETTINGS)/..)

# DESIGN
export DESIGN_NAME = toliara_l1d
export DESIGN_NICKNAME = toliara_l1d
export PLATFORM = asap7

export SYNTH_NETLIST_FILES ?= $(PROJECT)/build/synth/toliara_l1d.v
export SDC_FILE ?= $(PROJECT)/build/flow/toliara_l1d_layout.sdc

# LIBRARIES
# The first Vt gives the flops and the clock buffers.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast

MEMORY_VIEWS = fakeram7_128x64 fakeregfile_64x64 fakeregfile_32x46
SENSOR_LEF ?= $(PROJECT)/macros/tsens_14x10.lef
SENSOR_SLOW_LIB ?= $(PROJECT)/macros/tsens_14x10_ss.lib
SENSOR_FAST_LIB ?= $(PROJECT)/macros/tsens_14x10_ff.lib

export ADDITIONAL_LEFS = $(foreach view,$(MEMORY_VIEWS),$(PLATFORM_DIR)/lef/$(view).lef) $(SENSOR_LEF)
export ADDITIONAL_LIBS = $(foreach view,$(MEMORY_VIEWS),$(PLATFORM_DIR)/lib/NLDM/$(view).lib) $(SENSOR_SLOW_LIB)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(foreach view,$(MEMORY_VIEWS),$(PLATFORM_DIR)/lib/NLDM/$(view).lib) $(SENSOR_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(foreach view,$(MEMORY_VIEWS),$(PLATFORM_DIR)/lib/NLDM/$(view).lib) $(SENSOR_FAST_LIB)

export LAYER_PARASITICS_FILE = $(FLOW_SETTINGS)/layer_rc.tcl

# Neither the memories nor the sensor have a layout of their own.
export GDS_ALLOW_EMPTY = fake.*|tsens_14x10

# FLOORPLAN
# Bounding box of the L, W = 2H; the notch north-east of (2W/3, H/2) belongs to the neighbour.
export DIE_AREA = 0 0 243.00 121.50
export CORE_AREA = 1.08 1.08 241.92 120.42

export POST_FLOORPLAN_TCL = $(FLOW_SETTINGS)/floorplan.tcl
export IO_CONSTRAINTS = $(FLOW_SETTINGS)/pins.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_SETTINGS)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SETTINGS)/macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
# The macros are placed by macros.tcl. The stock macro placer still runs after it and, once it judges the
# wiring dense, fences every fixed macro with a soft blockage of its halo, 10 um by default, which this
# floorplan does not plan for and which leaves the spare groups no room. It gets no halo.
export MACRO_PLACE_HALO = 0 0
# Farthest reach of a data-way cluster from the inner corner, from the wire that stage F affords at 0.909 ns
# (Toliara-L1D specification, section Cluster reach)
export CLUSTER_REACH_UM = 110
export PDN_TCL = $(FLOW_SETTINGS)/pdn.tcl
export POST_PDN_TCL = $(FLOW_SETTINGS)/feed_points.tcl
# Offsets from the inner corner, in um, of one bump of each rail on the chip's 50 um lattice
export FEED_VDD_OFFSET = 5.0 -8.5
export FEED_VSS_OFFSET = -7.5 5.0

# PLACE
# Everything between the west part and the leg passes the 60 um below the inner corner; a low target density
# spreads the logic there and keeps global routing within its tracks.
export PLACE_DENSITY = 0.50
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_SETTINGS)/scan_stitch.tcl

# SPARE CELLS
# Groups of spare cells for metal-only fixes are planned on the floorplan's rows and placed ahead of global
# placement, locked and kept from every later change, so that placement and repair work round them. The mix
# and reach are the specification's (section Spare cells). The core is cut into cells of at most 27 um a
# side with one group each, which puts every place in the rows within about 20 um of a group and the count
# near the middle of the plan's 1 to 2% of the standard cells. A row place still over 29 um from every
# group gets a group of its own; the 1 um to the plan's 30 um covers the half-micron steps of that search.
export PRE_GLOBAL_PLACE_TCL = $(FLOW_SETTINGS)/spares.tcl
export SPARE_PREFIX = spare_
export SPARE_VT = L
export SPARE_MIX = INVx1 INVx2 INVx4 BUFx2 BUFx4 NAND2x1 NAND2x1 NOR2x1 NOR2x1 AND2x2 AOI21x1 OAI21x1 \
  AOI22x1 OAI22x1 XOR2x2 AO22x1 SDFHx1 SDFHx1 ICGx2
export SPARE_TIE = TIELOx1_ASAP7_75t_L
export SPARE_TIES = 2
export SPARE_PITCH = 27
export SPARE_REACH = 30
export SPARE_PLACE_REACH = 29

# ROUTE
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# CLOCK TREE
# The scripts below build the trunk ahead of the tree, and repair timing after it, once the layout's SDC has
# been read again with propagated clocks.
export PRE_CTS_TCL = $(FLOW_SETTINGS)/cts.tcl
export POST_CTS_TCL = $(FLOW_SETTINGS)/post_cts.tcl
export LAYOUT_SDC = $(SDC_FILE)
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS = -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets $(CTS_TOOL_ARGS)
# Setup is repaired to 40 ps. Repaired to 0 at 1.000 ns, the layout read +20.3 ps in the flow's own timing
# and +13.3 ps in sign-off, and hold repair had put two buffers on the worst path meanwhile.
export SETUP_SLACK_MARGIN = 40
# Hold is repaired to 20 ps. With 10 ps, one path at the fast corner still read -2.9 ps in sign-off, whose
# extraction and single-corner sessions differ from the flow's estimates by up to 13 ps.
export HOLD_SLACK_MARGIN = 20

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SETTINGS)/global_route.tcl

# FINISH
export PRE_FINAL_REPORT_TCL = $(FLOW_SETTINGS)/layer_rc.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_SETTINGS)/corner_timing.tcl
