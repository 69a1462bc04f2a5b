# LIBRARIES, LAYOUT AND PARASITICS
foreach liberty $::env(REPORT_LIBERTY_FILES) {
  read_liberty $liberty
}
read_db $::env(REPORT_ODB)
read_spef $::env(REPORT_SPEF)

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
