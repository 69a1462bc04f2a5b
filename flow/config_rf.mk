include $(dir $(abspath $(lastword $(MAKEFILE_LIST))))config.mk

# DATA MACROS
# The derivative's data arrays are two-port register files of the same organization.
MEMORY_VIEWS = fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46

# FLOORPLAN
# The outline that 52% utilization of the L gives with the smaller data macros, on the same 1.62 um steps of H.
export DIE_AREA = 0 0 233.28 116.64
export CORE_AREA = 1.08 1.08 232.20 115.56

# Moved with the inner corner, the standard lattice of bumps puts its southmost VDD row and its westmost VSS
# column off this die. These offsets keep every row and column inside the L and a bump of each rail within
# 10 um of the corner.
export FEED_VDD_OFFSET = 5.0 -6.0
export FEED_VSS_OFFSET = -2.5 5.0

# The write masks of the data macros are tied high. Tie repair gives each pin a tie cell of its own, so the
# floorplan joins each macro's mask pins onto shared ties instead.
export SHARED_TIE_MACRO = fakeregfile_128x64
export SHARED_TIE_FANOUT = 16

# The derivative closes at 1.111 ns, where stage F affords a longer wire (Toliara-L1D specification, section
# Cluster reach). No data way stands in the leg.
export CLUSTER_REACH_UM = 281
export LEG_DATA_WAYS =
