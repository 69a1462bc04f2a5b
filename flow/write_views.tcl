# LIBRARIES
# One corner alone is loaded. With the slow corner loaded as well, the fast model kept the slow least period
# of each clock.
foreach liberty $::env(VIEWS_LIBERTY_FILES) {
  read_liberty $liberty
}

# LAYOUT AND PARASITICS
read_db $::env(VIEWS_RESULTS)/$::env(VIEWS_STEM).odb
read_spef $::env(VIEWS_SPEF)
report_parasitic_annotation

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)

# TIMING MODEL
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name toliara_l1d_$::env(VIEWS_CORNER) -cell_name toliara_l1d $::env(VIEWS_TIMING_MODEL)
