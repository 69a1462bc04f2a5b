# LIBRARIES
# One corner alone is loaded. With several corners loaded, the fast corner's figures take the slow delays.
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

# MEAN CLOCK ARRIVAL
# A clock that reaches no register, or a tree that was not propagated, gives 0, which would leave the port
# budgets counting from the ideal edge, so it stops the run.
set arrivals [open $::env(VIEWS_ARRIVAL) w]
foreach clock $::env(VIEWS_CLOCKS) {
  set arrival [mean_clock_arrival $clock]
  if {!($arrival > 0)} {
    error "$clock: mean clock arrival $arrival at corner $::env(VIEWS_CORNER)"
  }
  puts "$clock mean clock arrival [format %.3f $arrival] at $::env(VIEWS_CORNER)"
  puts $arrivals [format "%s %.4f" $clock $arrival]
}
close $arrivals
