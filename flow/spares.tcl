# The flow sources this script inside a procedure, so the variables that the procedures below share are
# global.
global block micron pitch rows row_ys obstacles free_cache row_cells group_width tie_count prefix group \
  placed_file spare_count
set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]

set prefix $::env(SPARE_PREFIX)
set pitch [expr {round($::env(SPARE_PITCH) * $micron)}]
set dense_pitch [expr {$pitch / 2}]
set dense_radius [expr {round($::env(SPARE_DENSE_RADIUS) * $micron)}]
set dense_count $::env(SPARE_DENSE_COUNT)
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

# REGISTERS
# Every register of the design, with those of the control units that the plan names for denser groups.
set registers {}
set control_registers {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  lappend registers $point
  set name [string map {\\ {}} [$inst getName]]
  foreach unit $::env(SPARE_DENSE_UNITS) {
    if {[string match $unit.* $name]} {
      lappend control_registers $point
      break
    }
  }
}

proc count_within {points x y radius} {
  set count 0
  foreach point $points {
    lassign $point px py
    if {hypot($px - $x, $py - $y) <= $radius} {
      incr count
    }
  }
  return $count
}

proc nearest {centers x y} {
  set best inf
  foreach center $centers {
    lassign $center cx cy
    set best [expr {min($best, hypot($cx - $x, $cy - $y))}]
  }
  return $best
}

# GROUP CENTRES
# A regular grid over the core, where registers lie within reach, then a grid of half the pitch where the
# control registers are dense. Each grid point is the centre of its cell of the grid.
set core [$block getCoreArea]
set centers {}
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
  for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
    if {[count_within $registers $x $y $reach] > 0} {
      lappend centers [list $x $y]
    }
  }
}
set grid_groups [llength $centers]

for {set y [expr {[$core yMin] + $dense_pitch / 2}]} {$y < [$core yMax]} {incr y $dense_pitch} {
  for {set x [expr {[$core xMin] + $dense_pitch / 2}]} {$x < [$core xMax]} {incr x $dense_pitch} {
    if {[nearest $centers $x $y] < $dense_pitch / 2} {
      continue
    }
    if {[count_within $control_registers $x $y $dense_radius] >= $dense_count} {
      lappend centers [list $x $y]
    }
  }
}
set dense_groups [expr {[llength $centers] - $grid_groups}]


# FREE SPACE
# A group takes three adjacent rows. Rows, fixed cells (taps, macros, the sensor) and every placement
# blockage, soft ones too, bound the free intervals of each row; the placer's cells are not placed yet and
# move round the groups.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth] [$box yMax]]
}
set obstacles {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    continue
  }
  set box [$inst getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc free_intervals {y} {
  global rows obstacles free_cache
  if {[dict exists $free_cache $y]} {
    return [dict get $free_cache $y]
  }
  set free {}
  foreach segment [dict get $rows $y] {
    lassign $segment x0 x1 orient site top
    set cuts {}
    foreach box $obstacles {
      lassign $box bx0 by0 bx1 by1
      if {$by0 < $top && $by1 > $y && $bx0 < $x1 && $bx1 > $x0} {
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
  dict set free_cache $y $free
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
# A group goes where its three rows have room nearest its centre, within a window of half a grid pitch up and
# down, and its cells are locked there and kept from sizing and removal. The placed group's centre is
# returned.
set row_ys [lsort -integer [dict keys $rows]]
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
      set cursor [expr {$cursor + $width}]
      incr spare_count
    }
    lappend obstacles [list $x $y $cursor [expr {$y + 1}]]
    dict unset free_cache $y
  }
  foreach net $ties {
    $net setDoNotTouch 1
  }
  incr group
  set y0 [lindex $row_ys $r]
  return [list [expr {$x + $group_width / 2}] [expr {$y0 + 3 * ([lindex [dict get $rows $y0] 0 4] - $y0) / 2}]]
}

set placed {}
foreach center $centers {
  lappend placed [place_group {*}$center]
}

# REACH
# A register still out of reach of every placed group gets a group of its own.
set reach_groups 0
foreach point [lsort -integer -index 0 [lsort -integer -index 1 $registers]] {
  lassign $point x y
  if {[nearest $placed $x $y] > $reach} {
    lappend placed [place_group $x $y]
    incr reach_groups
  }
}
close $placed_file

# The new cells' supply pins join the rails here, since the flow's next global_connect comes after the tree.
global_connect

utl::info FLW 62 "Spare groups: $grid_groups on the grid, $dense_groups in control logic, $reach_groups for reach; $spare_count cells."
