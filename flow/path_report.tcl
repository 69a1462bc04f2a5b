source [file join [file dirname [info script]] read_timing.tcl]

# WORST PATHS
report_checks -path_delay $::env(REPORT_SIDE) -group_path_count 5 -format end -digits 1
report_checks -path_delay $::env(REPORT_SIDE) -format full_clock_expanded -fields {slew cap fanout} -digits 1

# REGISTER TO REGISTER
# Port paths fill the worst five above, so the inner paths are listed apart, and so are the paths that start at
# the tag and data macros.
set registers [all_registers -edge_triggered]
set inner_ends [all_registers -edge_triggered -data_pins]
puts "INNER PATHS"
report_checks -path_delay $::env(REPORT_SIDE) -from $registers -to $inner_ends -group_path_count 5 -format end -digits 1
report_checks -path_delay $::env(REPORT_SIDE) -from $registers -to $inner_ends -format full_clock_expanded -digits 1
set data_macro $::env(REPORT_DATA_MACRO)
foreach macro [list fakeregfile_64x64 $data_macro fakeregfile_32x46] {
  puts "FROM MACRO $macro"
  report_checks -path_delay $::env(REPORT_SIDE) -from [get_cells -filter "ref_name == $macro" *] -format full_clock_expanded -digits 1
}

# PORT GROUPS
# The worst path from the inputs and to the outputs of each interface, against its budget.
set groups {
  load      {ld0_* ld1_*}
  store     {st_* ctx_*}
  tlb_fill  {tlbf_*}
  l2        {l2_*}
  ahb       {ahb_*}
}
foreach {group pattern} $groups {
  foreach direction {input output} {
    set ports [get_ports -quiet -filter "direction == $direction" $pattern]
    if {![llength $ports]} continue
    puts "PORT GROUP $group $direction"
    if {$direction eq "input"} {
      report_checks -path_delay $::env(REPORT_SIDE) -from $ports -format full_clock_expanded -digits 1
    } else {
      report_checks -path_delay $::env(REPORT_SIDE) -to $ports -format full_clock_expanded -digits 1
    }
  }
}

# NAMED PATHS
# The paths that the run records follow from one layout to the next, each by its worst slack.
proc report_named_path {label args} {
  set paths [find_timing_paths -path_delay $::env(REPORT_SIDE) {*}$args -sort_by_slack]
  if {![llength $paths]} {
    error "no timed path for $label"
  }
  set path [lindex $paths 0]
  puts [format "NAMED PATH %-12s %8.1f %s to %s" $label [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
report_named_path block
report_named_path inner -from $registers -to $inner_ends
report_named_path l2_fill_id -from [get_ports l2_fill_id*]
report_named_path l2_fill_valid -from [get_ports l2_fill_valid]
report_named_path l2_credit -from [get_ports l2_req_credit]
report_named_path l2_inv -from [get_ports {l2_inv_valid l2_inv_set* l2_inv_way*}]
report_named_path store_hold -to [get_pins -hierarchical u_store_buffer.send_hold*/D]
report_named_path tag -from [get_cells -filter "ref_name == fakeregfile_64x64" *]
report_named_path ppn -from [get_cells -filter "ref_name == fakeregfile_32x46" *]
set data_macros [get_cells -filter "ref_name == $data_macro" *]
report_named_path data -from $data_macros

# The write path ends at the data macros' write pins: the single-port macro's address, enable and data, or
# the register file's write port.
set write_pins {}
foreach pattern {addr_in* we_in ce_in wd_in* waddr_in* wen_in wdata_in*} {
  foreach cell $data_macros {
    lappend write_pins {*}[get_pins -quiet [get_full_name $cell]/$pattern]
  }
}
report_named_path write -to $write_pins

# The fill's second beat and the drain word into the data macros' write data, from their registers.
set write_data_pins {}
foreach pin $write_pins {
  if {[string match *wd_in* [get_full_name $pin]] || [string match *wdata_in* [get_full_name $pin]]} {
    lappend write_data_pins $pin
  }
}
report_named_path write_data -to $write_data_pins
