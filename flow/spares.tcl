# The flow sources this script inside a procedure, so the variables that the procedures below share are
# global.
global block micron pitch rows row_ys obstacles free_cache row_cells group_width tie_count prefix group \
  placed_file spare_count
set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]

set prefix $::env(SPARE_PREFIX)
set pitch [expr {round($::env(SPARE_PITCH) * $micron)}]
set reach [expr {round($::env(SPARE_PLACE_REACH) * $micron)}]
set mix {}
foreach cell $::env(SPARE_MIX) {
  set master [$db findMaster ${cell}_ASAP7_75t_$::env(SPARE_VT)]
  if {$master == "NULL"} {
    utl::error FLW 60 "The spare cell $cell has no master in the $::env(SPARE_VT) library."
  }
  lappend mix $cell $master
}
set tie_master [$db findMaster $::env(SPARE_TIE)]
set tie_count $::env(SPARE_TIES)

# FREE SPACE
# No standard cell is placed yet, so the groups are planned on the floorplan's rows. Fixed cells (taps,
# macros, the sensor) and hard blockages bound the places where a register can end up. A group also stays
# out of the soft blockages, which hold room for the macros' hold buffers.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth] [$box yMax]]
}
set row_ys [lsort -integer [dict keys $rows]]
set obstacles {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    continue
  }
  set box [$inst getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] 0]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$blockage isSoft]]
}

proc free_intervals {y {soft 1}} {
  global rows obstacles free_cache
  if {[dict exists $free_cache $y,$soft]} {
    return [dict get $free_cache $y,$soft]
  }
  set free {}
  foreach segment [dict get $rows $y] {
    lassign $segment x0 x1 orient site top
    set cuts {}
    foreach box $obstacles {
      lassign $box bx0 by0 bx1 by1 is_soft
      if {$by0 < $top && $by1 > $y && $bx0 < $x1 && $bx1 > $x0 && ($soft || !$is_soft)} {
        lappend cuts [list $bx0 $bx1]
      }
    }
    set start $x0
    foreach cut [lsort -integer -index 0 $cuts] {
      lassign $cut c0 c1
      if {$c0 > $start} {
        lappend free [list $start $c0]
      }
      set start [expr {max($start, $c1)}]
    }
    if {$start < $x1} {
      lappend free [list $start $x1]
    }
  }
  dict set free_cache $y,$soft $free
  return $free
}
set free_cache {}

proc intersect {first second} {
  set result {}
  foreach a $first {
    foreach b $second {
      set low [expr {max([lindex $a 0], [lindex $b 0])}]
      set high [expr {min([lindex $a 1], [lindex $b 1])}]
      if {$low < $high} {
        lappend result [list $low $high]
      }
    }
  }
  return $result
}

proc nearest {centers x y} {
  set best inf
  foreach center $centers {
    lassign $center cx cy
    set best [expr {min($best, hypot($cx - $x, $cy - $y))}]
  }
  return $best
}

# GROUP CONTENT
# The cells are dealt to three rows, widest first, each to the row that is shortest so far, so that the
# group is about a third of its total width across. Ties sit at the end of the middle row.
set row_cells {{} {} {}}
set row_widths {0 0 0}
set sorted {}
set index 0
foreach {cell master} $mix {
  lappend sorted [list $index $cell $master [$master getWidth]]
  incr index
}
foreach entry [lsort -integer -decreasing -index 3 $sorted] {
  set row 0
  for {set candidate 1} {$candidate < 3} {incr candidate} {
    if {[lindex $row_widths $candidate] < [lindex $row_widths $row]} {
      set row $candidate
    }
  }
  lset row_cells $row [concat [lindex $row_cells $row] [list $entry]]
  lset row_widths $row [expr {[lindex $row_widths $row] + [lindex $entry 3]}]
}
for {set tie 0} {$tie < $tie_count} {incr tie} {
  lset row_cells 1 [concat [lindex $row_cells 1] [list [list tie$tie TIE $tie_master [$tie_master getWidth]]]]
  lset row_widths 1 [expr {[lindex $row_widths 1] + [$tie_master getWidth]}]
}
set group_width [tcl::mathfunc::max {*}$row_widths]

# PLACE
# A group goes where its three rows have room nearest its target, within a window of half a grid pitch up
# and down, and its cells are locked there and kept from sizing and removal. The placed group's centre, the
# mean of its cells' centres as the spare-cell check takes it, is returned.
set placed_file [open $::env(RESULTS_DIR)/spare_cells.tsv w]
puts $placed_file "group\tinstance\tmaster\tx_um\ty_um\torient"
set spare_count 0
set group 0

proc place_group {cx cy} {
  global block micron pitch rows row_ys obstacles free_cache row_cells group_width tie_count prefix group \
    placed_file spare_count
  set best {}
  for {set r 0} {$r + 2 < [llength $row_ys]} {incr r} {
    set y0 [lindex $row_ys $r]
    set y2 [lindex $row_ys [expr {$r + 2}]]
    set height [expr {[lindex [dict get $rows $y0] 0 4] - $y0}]
    if {abs($y0 - $cy) > $pitch / 2 || [lindex [dict get $rows $y2] 0 4] - $y0 > 3 * $height} {
      continue
    }
    set free [free_intervals $y0]
    foreach next [lrange $row_ys [expr {$r + 1}] [expr {$r + 2}]] {
      set free [intersect $free [free_intervals $next]]
    }
    set site [lindex [dict get $rows $y0] 0 3]
    set origin [lindex [dict get $rows $y0] 0 0]
    foreach interval $free {
      lassign $interval low high
      set x [expr {max($low, min($high - $group_width, $cx - $group_width / 2))}]
      set x [expr {$origin + (($x - $origin + $site - 1) / $site) * $site}]
      if {$x + $group_width > $high} {
        continue
      }
      set cost [expr {abs($x + $group_width / 2 - $cx) + abs($y0 + 3 * $height / 2 - $cy)}]
      if {$best == {} || $cost < [lindex $best 0]} {
        set best [list $cost $x $r]
      }
    }
  }
  if {$best == {}} {
    utl::error FLW 61 "No room for spare group $group near ([expr {$cx / $micron}], [expr {$cy / $micron}]) um."
  }
  lassign $best cost x r

  set ties {}
  for {set tie 0} {$tie < $tie_count} {incr tie} {
    lappend ties [odb::dbNet_create $block ${prefix}g${group}_tie${tie}_net]
  }
  set input 0
  set sum_x 0.0
  set sum_y 0.0
  set cells 0
  for {set row 0} {$row < 3} {incr row} {
    set y [lindex $row_ys [expr {$r + $row}]]
    set orient [lindex [dict get $rows $y] 0 2]
    set cursor $x
    foreach entry [lindex $row_cells $row] {
      lassign $entry index cell master width
      if {$cell == "TIE"} {
        set inst [odb::dbInst_create $block $master ${prefix}g${group}_$index]
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal]} {
            $iterm connect [lindex $ties [string range $index 3 end]]
          }
        }
      } else {
        set inst [odb::dbInst_create $block $master ${prefix}g${group}_${cell}_$index]
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect [lindex $ties [expr {$input % $tie_count}]]
            incr input
          }
        }
      }
      $inst setOrient $orient
      $inst setLocation $cursor $y
      $inst setPlacementStatus LOCKED
      $inst setDoNotTouch 1
      puts $placed_file [format "%d\t%s\t%s\t%.3f\t%.3f\t%s" $group [$inst getName] [$master getName] \
        [expr {double($cursor) / $micron}] [expr {double($y) / $micron}] $orient]
      set box [$inst getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr cells
      set cursor [expr {$cursor + $width}]
      incr spare_count
    }
    lappend obstacles [list $x $y $cursor [expr {$y + 1}] 0]
    foreach soft {0 1} {
      dict unset free_cache $y,$soft
    }
  }
  foreach net $ties {
    $net setDoNotTouch 1
  }
  incr group
  return [list [expr {$sum_x / $cells}] [expr {$sum_y / $cells}]]
}

# GRID
# The core is cut into equal cells of at most one pitch a side. Each cell that holds rows gets a group,
# aimed at the middle of the row length that it holds, so that a cell mostly covered by a macro still gets
# its group beside the logic rather than at the macro's edge.
set core [$block getCoreArea]
set columns [expr {int(ceil(double([$core dx]) / $pitch))}]
set lines [expr {int(ceil(double([$core dy]) / $pitch))}]
set cell_width [expr {double([$core dx]) / $columns}]
set cell_height [expr {double([$core dy]) / $lines}]
set targets [dict create]
foreach y $row_ys {
  set middle [expr {$y + ([lindex [dict get $rows $y] 0 4] - $y) / 2.0}]
  set line [expr {min($lines - 1, int(($middle - [$core yMin]) / $cell_height))}]
  foreach interval [free_intervals $y 0] {
    lassign $interval low high
    for {set column 0} {$column < $columns} {incr column} {
      set x0 [expr {max($low, [$core xMin] + $column * $cell_width)}]
      set x1 [expr {min($high, [$core xMin] + ($column + 1) * $cell_width)}]
      if {$x1 <= $x0} {
        continue
      }
      set length [expr {$x1 - $x0}]
      if {![dict exists $targets $column,$line]} {
        dict set targets $column,$line {0.0 0.0 0.0}
      }
      lassign [dict get $targets $column,$line] total sum_x sum_y
      dict set targets $column,$line [list [expr {$total + $length}] [expr {$sum_x + $length * ($x0 + $x1) / 2}] \
        [expr {$sum_y + $length * $middle}]]
    }
  }
}

set placed {}
foreach key [lsort -dictionary [dict keys $targets]] {
  lassign [dict get $targets $key] total sum_x sum_y
  lappend placed [place_group [expr {round($sum_x / $total)}] [expr {round($sum_y / $total)}]]
}
set grid_groups [llength $placed]

# REACH
# A register's centre can end up anywhere along the middle line of a row, outside fixed cells and hard
# blockages. Those lines are walked in steps of half a micron, and a place still out of reach of every
# placed group gets a group of its own.
set step [expr {$micron / 2}]
set worst 0.0
foreach y $row_ys {
  set middle [expr {$y + ([lindex [dict get $rows $y] 0 4] - $y) / 2}]
  foreach interval [free_intervals $y 0] {
    lassign $interval low high
    for {set x $low} {$x <= $high} {incr x $step} {
      set distance [nearest $placed $x $middle]
      if {$distance > $reach} {
        lappend placed [place_group $x $middle]
        set distance [nearest $placed $x $middle]
      }
      set worst [expr {max($worst, $distance)}]
    }
  }
}
set reach_groups [expr {[llength $placed] - $grid_groups}]
close $placed_file

# The new cells' supply pins join the rails here, since the flow's next global_connect comes after the tree.
global_connect

utl::info FLW 62 [format "Spare groups: %d on a %d x %d grid, %d for reach; %d cells; every row place within\
  %.1f um of a group." $grid_groups $columns $lines $reach_groups $spare_count [expr {$worst / $micron}]]
