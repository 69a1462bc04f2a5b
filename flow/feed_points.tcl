set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set corner_x [expr {[$die xMin] + 2 * [$die dx] / 3}]
set corner_y [expr {[$die yMin] + [$die dy] / 2}]

# FEED POINTS
# The chip's bumps stand on a 50 um lattice per rail, placed by one bump of each rail at an offset from the
# inner corner (FEED_VDD_OFFSET, FEED_VSS_OFFSET). A bump's 8 um pad joins the M9 strap of its rail under it,
# so each bump feeds the strap at five points over 6 um, those beyond the core's edge left out. Every point
# inside the block must land on an M9 strap of its own net; the list is written in the form that sign-off
# takes as the block's power sources.
set pitch [expr {50 * $micron}]
set pad_points {-3.0 -1.5 0.0 1.5 3.0}
set pad_half [expr {4 * $micron}]
set lines {}
foreach {name offset_x offset_y} [list VDD {*}$::env(FEED_VDD_OFFSET) VSS {*}$::env(FEED_VSS_OFFSET)] {
  set net [$block findNet $name]
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] == "M9"} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }

  set first_x [expr {$corner_x + round($offset_x * $micron)}]
  set first_y [expr {$corner_y + round($offset_y * $micron)}]
  while {$first_x - $pitch > [$die xMin]} {
    incr first_x -$pitch
  }
  while {$first_y - $pitch > [$die yMin]} {
    incr first_y -$pitch
  }

  # A lattice row or column whose pads would reach onto the die, but whose bumps fall off it, leaves the
  # strip along that edge without a bump of this rail. The offsets must keep every row and column inside.
  set last_x [expr {$first_x + $pitch * (([$die xMax] - 1 - $first_x) / $pitch)}]
  set last_y [expr {$first_y + $pitch * (([$die yMax] - 1 - $first_y) / $pitch)}]
  if {$first_x - $pitch + $pad_half > [$die xMin] || $first_y - $pitch + $pad_half > [$die yMin] ||
      $last_x + $pitch - $pad_half < [$die xMax] || $last_y + $pitch - $pad_half < [$die yMax]} {
    utl::error FLW 42 "A row or column of the $name bumps lies partly off the die; choose other offsets."
  }
  set nearest 1e30
  for {set x $first_x} {$x < [$die xMax]} {incr x $pitch} {
    for {set y $first_y} {$y < [$die yMax]} {incr y $pitch} {
      set nearest [expr {min($nearest, hypot($x - $corner_x, $y - $corner_y) / $micron)}]
    }
  }
  if {$nearest > 10.0} {
    utl::error FLW 43 [format "The nearest %s bump lies %.1f um from the inner corner, more than 10 um." $name $nearest]
  }
  utl::info FLW 44 [format "The nearest %s bump lies %.1f um from the inner corner." $name $nearest]

  set points {}
  set bumps 0
  for {set x $first_x} {$x < [$die xMax]} {incr x $pitch} {
    for {set y $first_y} {$y < [$die yMax]} {incr y $pitch} {
      if {$x > $corner_x && $y > $corner_y} {
        continue
      }
      incr bumps
      foreach step $pad_points {
        set point_y [expr {$y + round($step * $micron)}]
        if {$point_y <= [$core yMin] || $point_y >= [$core yMax]} {
          continue
        }
        set on_strap 0
        foreach strap $straps {
          lassign $strap x_min y_min x_max y_max
          if {$x > $x_min && $x < $x_max && $point_y > $y_min && $point_y < $y_max} {
            set on_strap 1
          }
        }
        if {!$on_strap} {
          utl::error FLW 40 [format "The %s bump at (%.3f, %.3f) um misses the M9 straps of %s." $name \
            [expr {double($x) / $micron}] [expr {double($point_y) / $micron}] $name]
        }
        lappend points [format {["M9", %.3f, %.3f]} [expr {double($x) / $micron}] \
          [expr {double($point_y) / $micron}]]
      }
    }
  }
  lappend lines "sources.$name = \[[join $points {, }]\]"
  utl::info FLW 41 "$bumps $name bumps, [llength $points] feed points on the block's M9 straps."
}

set handle [open $::env(RESULTS_DIR)/power_sources.toml w]
puts $handle [join $lines "\n"]
close $handle

# GRID CONNECTIVITY
# Every macro, tap and rail must reach the straps of its net.
check_power_grid -net VDD
check_power_grid -net VSS
