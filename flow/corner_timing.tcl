# CORNER TIMING
# The report above reads the extracted parasitics once, for the first corner; here each corner reads its
# own, as sign-off does.
set spef $::env(RESULTS_DIR)/6_final.spef
set report $::env(REPORTS_DIR)/6_corner_timing.rpt
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded > $report
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded >> $report
foreach corner {slow fast} {
  foreach delay {max min} {
    set path [lindex [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack] 0]
    puts "$corner corner, $delay paths: worst slack [get_property $path slack] ps"
  }
}
