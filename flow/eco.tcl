source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_thread_count $::env(NUM_CORES)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $reports

# PARASITICS
# Sign-off's extraction is read when it is newer than the database. Otherwise the layout is extracted here
# with the platform's rules.
set parasitics $::env(ECO_PARASITICS)
set spef_files [dict create slow $parasitics/SS.spef fast $parasitics/FF.spef]
set database_time [file mtime $results/6_final.odb]
set current 1
dict for {corner spef} $spef_files {
  if {![file exists $spef] || [file mtime $spef] < $database_time} {
    set current 0
  }
}
if {!$current} {
  utl::warn FLW 70 "Sign-off parasitics in $parasitics are missing or older than the database, so the\
    layout is extracted here."
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $reports/6_eco_before.spef
  set spef_files [dict create slow $reports/6_eco_before.spef fast $reports/6_eco_before.spef]
}
dict for {corner spef} $spef_files {
  read_spef -corner $corner $spef
}

# MODES
# Both modes are timed at once, so that a repair in one is checked against the other. The functional scenes
# take their parasitics before the first set_mode, because read after it they gave hold slacks about 4 ps
# away from sign-off's.
set ::clock_tree_built 1
set_mode func
source $::env(ECO_FUNC_SDC)
set_mode shift
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
source $::env(ECO_SHIFT_SDC)
read_spef -corner shift_slow [dict get $spef_files slow]
read_spef -corner shift_fast [dict get $spef_files fast]

proc report_scenes {stage} {
  foreach scene [sta::scenes] {
    set name [$scene name]
    set setup [lindex [find_timing_paths -path_delay max -scenes $name -sort_by_slack] 0]
    set hold [lindex [find_timing_paths -path_delay min -scenes $name -sort_by_slack] 0]
    set missed [llength [find_timing_paths -path_delay min -scenes $name -slack_max 0 \
      -group_path_count 100000 -endpoint_path_count 1]]
    utl::report [format "%-12s %-11s setup %8.1f ps  hold %7.1f ps  hold misses %d" $stage $name \
      [get_property $setup slack] [get_property $hold slack] $missed]
  }
  utl::report [format "%-12s slew misses %d, capacitance misses %d" $stage [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count]]
  report_check_types -max_slew -max_capacitance
}

proc instance_state {block} {
  set state [dict create]
  foreach inst [$block getInsts] {
    set nets [lmap iterm [$inst getITerms] {
      set net [$iterm getNet]
      expr {$net == "NULL" ? "" : [$net getName]}
    }]
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $nets]
  }
  return $state
}

report_scenes before

# REPAIR
remove_fillers
set before [instance_state $block]
global_route -start_incremental

repair_design
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -hold_missed_only -skip_cell_moves \
  -skip_placing_again

# Repair can leave a few endpoints short of the margin (RSZ-0064). Each gets a delay buffer in front of it,
# in up to four rounds, unless that would cost setup at the same pin.
set margin $::env(ECO_HOLD_MARGIN)
set delay_cell BUFx2_ASAP7_75t_R
set setup_reserve 50
for {set round 1} {$round <= 4} {incr round} {
  set pins [dict create]
  foreach scene [sta::scenes] {
    foreach path [find_timing_paths -path_delay min -scenes [$scene name] -slack_max $margin \
        -group_path_count 1000 -endpoint_path_count 1] {
      set pin [get_property $path endpoint]
      if {![get_property $pin is_port]} {
        dict set pins [get_full_name $pin] $pin
      }
    }
  }
  set delayed 0
  dict for {name pin} $pins {
    set setup [lindex [find_timing_paths -path_delay max -to $pin -sort_by_slack] 0]
    if {$setup != "" && [get_property $setup slack] < $setup_reserve} {
      utl::warn FLW 74 "$name misses the hold margin, but with under $setup_reserve ps of setup slack it is\
        left as it is."
      continue
    }
    insert_buffer -load_pins $pin -buffer_cell $delay_cell -buffer_name eco_hold -net_name eco_hold
    utl::info FLW 71 "Round $round: delayed $name by a $delay_cell."
    incr delayed
  }
  if {$delayed == 0} {
    break
  }
}
report_scenes repaired

# LEGALIZATION
# Only new and resized cells move, so that the routing of the rest stays as it is.
set after [instance_state $block]
set movable [dict create]
set touched {}
dict for {name state} $after {
  if {![dict exists $before $name]} {
    dict set movable $name 1
    lappend touched $name
    continue
  }
  set old [dict get $before $name]
  if {[lindex $old 0] ne [lindex $state 0]} {
    dict set movable $name 1
  }
  if {$old ne $state} {
    lappend touched $name
  }
}
set removed 0
dict for {name state} $before {
  if {![dict exists $after $name]} {
    incr removed
  }
}
utl::info FLW 72 "[dict size $movable] cells new or resized, [llength $touched] with changed pins,\
  $removed removed."

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $movable $name]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
if {[info exists ::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)]} {
  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# INCREMENTAL ROUTE
set nets {}
foreach name $touched {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire != "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 73 "Rerouting [dict size $nets] nets."
global_route -end_incremental

# The router can stop on a pin that it finds no way into, on a net that the ECO did not touch (DRT-1231).
# Every signal wire is then taken off, and the nets are routed again from their guides.
set route_args [list -output_drc $reports/6_eco_drc.rpt -verbose 1]
if {[catch {detailed_route {*}$route_args} message]} {
  utl::warn FLW 75 "Detailed routing stopped ($message), so every signal net is routed again."
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route {*}$route_args
}

# FILL AND CONNECTIONS
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# TIMING ON THE NEW ROUTES
# The platform's rules read setup at the slow corner about 16 ps below sign-off's extraction of run G.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $reports/6_eco.spef
foreach scene {slow fast shift_slow shift_fast} {
  read_spef -corner $scene $reports/6_eco.spef
}
report_scenes routed

# OUTPUTS
# As in the flow's final DEF, the routing obstructions stay in the database and are left out of the DEF.
write_db $results/6_eco.odb
write_verilog $results/6_eco.v -remove_cells [find_physical_only_masters]
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $results/6_eco.def
