source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
source $::env(LAYER_PARASITICS_FILE)
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]
set db [ord::get_db]

# PARASITICS
# The routed layout is extracted with the platform's rules, as the final report does. Every scene reads the
# same file, since the kit has one set of rules. The functional scenes take it before the first set_mode.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(REPORTS_DIR)/5_4_vt_recovery.spef
write_spef $spef
foreach scene {slow fast} {
  read_spef -corner $scene $spef
}

# MODES
# Each speed grade of the layout is timed with the layout's constraints, which time scan_en like any
# functional input and so cover the functional mode's paths too. The standard block's layout is closed at
# 909 ps and also timed at 1111 ps; the derivative's is closed at 1111 ps alone. The 1.0 GHz grade lies
# between the two and needs no scene of its own. Shift mode runs at the tester's clock.
set ::clock_tree_built 1
set layout_period $::env(CORE_PERIOD)
set_mode grade_$layout_period
source $::env(VT_FUNC_SDC)
source $::env(VT_LAYOUT_SDC)

set scenes {}
if {$layout_period != 1111} {
  set_mode grade_1111
  define_scene slow_1111 -mode grade_1111 -liberty $::env(SLOW_LIB_FILES)
  define_scene fast_1111 -mode grade_1111 -liberty $::env(FAST_LIB_FILES)
  set ::env(CORE_PERIOD) 1111
  source $::env(VT_FUNC_SDC)
  source $::env(VT_LAYOUT_SDC)
  set scenes {slow_1111 fast_1111}
}

set_mode shift
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
source $::env(VT_SHIFT_SDC)

foreach scene [concat $scenes {shift_slow shift_fast}] {
  read_spef -corner $scene $spef
}

proc worst_slacks {} {
  set slacks [dict create]
  foreach scene [sta::scenes] {
    set name [$scene name]
    foreach delay {max min} {
      set path [lindex [find_timing_paths -path_delay $delay -scenes $name -sort_by_slack] 0]
      dict set slacks $name,$delay [expr {$path == "" ? 1e30 : [get_property $path slack]}]
    }
  }
  dict set slacks slew [sta::max_slew_violation_count]
  dict set slacks capacitance [sta::max_capacitance_violation_count]
  return $slacks
}

proc report_slacks {stage slacks} {
  foreach scene [sta::scenes] {
    set name [$scene name]
    utl::report [format "%-8s %-11s setup %8.1f ps  hold %7.1f ps" $stage $name \
      [dict get $slacks $name,max] [dict get $slacks $name,min]]
  }
  utl::report [format "%-8s slew misses %d, capacitance misses %d" $stage [dict get $slacks slew] \
    [dict get $slacks capacitance]]
}

proc slvt_count {block} {
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [string match TAPCELL* [$master getName]]} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  return [list $slvt $cells]
}

set before [worst_slacks]
report_slacks before $before
lassign [slvt_count $block] slvt cells
utl::report [format "before   SLVT %d of %d cells, %.2f%%" $slvt $cells [expr {100.0 * $slvt / $cells}]]

# LIMITS
# No scene may fall below a margin, or below its own slack before the stage where that was already lower.
set setup_margin $::env(VT_SETUP_MARGIN)
set hold_margin $::env(VT_HOLD_MARGIN)
set limits [dict create]
foreach scene [sta::scenes] {
  set name [$scene name]
  dict set limits $name,max [expr {min($setup_margin, [dict get $before $name,max])}]
  dict set limits $name,min [expr {min($hold_margin, [dict get $before $name,min])}]
}
dict set limits slew [dict get $before slew]
dict set limits capacitance [dict get $before capacitance]

proc broken_limit {limits} {
  set slacks [worst_slacks]
  dict for {key limit} $limits {
    set value [dict get $slacks $key]
    if {$key in {slew capacitance}} {
      set broken [expr {$value > $limit}]
    } else {
      set broken [expr {$value < $limit}]
    }
    if {$broken} {
      return [format "%s at %.1f against %.1f" $key $value $limit]
    }
  }
  return ""
}

# CANDIDATES
# Every SLVT logic cell with an LVT twin, outside the clock network and the cells kept by dont-touch. A cell
# on no timed path has no slack figure and comes first.
proc output_slack {cell} {
  set slack 1e30
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set pin_slack [get_property $pin slack_max]
    if {[string is double -strict $pin_slack] && $pin_slack < $slack} {
      set slack $pin_slack
    }
  }
  return $slack
}

set candidates {}
foreach cell [get_cells *] {
  set inst [sta::sta_to_db_inst $cell]
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master getType] ne "CORE" || ![string match *_ASAP7_75t_SL $name] || [$inst isDoNotTouch]} {
    continue
  }
  set twin [$db findMaster [regsub {_SL$} $name _L]]
  if {$twin == "NULL"} {
    continue
  }
  set clocked 0
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    if {[llength [get_property $pin clocks]] > 0} {
      set clocked 1
    }
  }
  if {!$clocked} {
    lappend candidates [list $inst $master $twin $cell]
  }
}
utl::info FLW 80 "[llength $candidates] SLVT cells outside the clock network have an LVT twin."

proc swap {entries index} {
  foreach entry $entries {
    [lindex $entry 0] swapMaster [lindex $entry $index]
  }
}

# SWAPS
# The cells left are ranked by their worst setup slack over all scenes, most first, and swapped in batches
# from the top. Each swap takes slack from its neighbours' paths, so the ranking is taken again after every
# batch that stands. A batch that breaks a limit is swapped back and tried again at half the size, and the
# size doubles again after each batch that stands, up to 256. The stage stops at the first cell whose swap
# would cost a margin, or when no cell is left with more setup slack than the margin.
set swapped 0
set batch 256
set stop ""
set ranked 0
while {[llength $candidates] > 0} {
  if {!$ranked} {
    set candidates [lsort -real -decreasing -index 4 [lmap entry $candidates {
      list {*}[lrange $entry 0 3] [output_slack [lindex $entry 3]]
    }]]
    set ranked 1
  }
  if {[lindex $candidates 0 4] < $setup_margin} {
    set stop "no cell is left with over $setup_margin ps of setup slack"
    break
  }
  set entries [lrange $candidates 0 [expr {$batch - 1}]]
  swap $entries 2
  set broken [broken_limit $limits]
  if {$broken eq ""} {
    set candidates [lrange $candidates [llength $entries] end]
    incr swapped [llength $entries]
    set ranked 0
    set batch [expr {min(256, 2 * $batch)}]
    continue
  }
  swap $entries 1
  if {$batch == 1} {
    lassign [lindex $entries 0] inst master twin cell slack
    set stop [format "%s (%s, %.1f ps) would leave %s" [$inst getName] [$master getName] $slack $broken]
    break
  }
  set batch [expr {$batch / 2}]
}
if {$stop eq ""} {
  utl::info FLW 81 "Swapped every candidate, $swapped cells, to LVT."
} else {
  utl::info FLW 81 "Swapped $swapped cells to LVT and stopped, since $stop."
}

set after [worst_slacks]
report_slacks after $after
lassign [slvt_count $block] slvt cells
utl::report [format "after    SLVT %d of %d cells, %.2f%%" $slvt $cells [expr {100.0 * $slvt / $cells}]]

# OUTPUTS
write_db $::env(RESULTS_DIR)/5_4_vt_recovery.odb
