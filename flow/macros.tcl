set block [ord::get_db_block]
set tech [ord::get_db_tech]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set corner_x [expr {([$die xMin] + 2 * [$die dx] / 3.0) / $micron}]
set corner_y [expr {([$die yMin] + [$die dy] / 2.0) / $micron}]
set core_left [expr {[$core xMin] / double($micron)}]
set core_right [expr {[$core xMax] / double($micron)}]
set core_bottom [expr {[$core yMin] / double($micron)}]
set core_top [expr {[$core yMax] / double($micron)}]

proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "^${pattern}\$" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 20 "Expected one instance named like $pattern, found [llength $found]."
  }
  return [lindex $found 0]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($micron)}] [expr {[$master getHeight] / double($micron)}]]
}

# The memories have every signal pin on the left edge, so the left macro of a pair is mirrored and both face
# the channel between them.
proc place_pair {left right x y channel} {
  lassign [macro_size $left] width height
  place_macro -macro_name [$left getName] -location [list $x $y] -orientation MY
  place_macro -macro_name [$right getName] -location [list [expr {$x + $width + $channel}] $y] -orientation R0
  reserve_hold_room $left [[$left getBBox] xMax] 1 [expr {$channel / 2}]
  reserve_hold_room $right [[$right getBBox] xMin] -1 [expr {$channel / 2}]
}

# Each macro input takes some five hold buffers after the clock tree. A soft blockage along the pin edge,
# past the rows' halo, keeps the global placer out of a strip that holds them at 60% density; the strip
# leaves at least 2 um of the macro's share of the channel to other logic.
proc reserve_hold_room {inst edge direction share} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set inputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
    }
  }
  set box [$inst getBBox]
  set needed [expr {5.0 * $inputs * [$buffer getWidth] * [$buffer getHeight] / ([$box dy] * 0.6)}]
  set halo [expr {round($::env(MACRO_ROWS_HALO_X) * $micron)}]
  set limit [expr {round($share * $micron) - $halo - 2 * $micron}]
  set strip [expr {min(round($needed), $limit)}]
  set start [expr {$edge + $direction * $halo}]
  set end [expr {$start + $direction * $strip}]
  set reserve [odb::dbBlockage_create $block [expr {min($start, $end)}] [$box yMin] [expr {max($start, $end)}] \
    [$box yMax]]
  $reserve setSoft
}

# A way cluster is two pairs, banks 0 and 1 below banks 2 and 3, around one bank-select channel.
proc place_cluster {way x y channel gap} {
  set banks {}
  foreach bank {0 1 2 3} {
    lappend banks [find_macro "u_data\[./\]way${way}_bank${bank}\[./\]u_macro"]
  }
  lassign [macro_size [lindex $banks 0]] width height
  place_pair [lindex $banks 0] [lindex $banks 1] $x $y $channel
  place_pair [lindex $banks 2] [lindex $banks 3] $x [expr {$y + $height + $gap}] $channel
}

# MEMORIES
# The standard block's data macros stack in 2 x 2 clusters. The derivative's register files stand 33.6 um
# high, so a 2 x 2 cluster of them would not fit the leg, and its clusters are rows of two pairs.
lassign [macro_size [find_macro {u_data[./]way0_bank0[./]u_macro}]] data_width data_height
if {$data_height > 1.5 * $data_width} {
  source [file join [file dirname [info script]] macros_row_clusters.tcl]
} else {
  source [file join [file dirname [info script]] macros_stacked_clusters.tcl]
}

# SENSOR
# The sensor's north-east corner is the notch's inner corner exactly, so it is placed without snapping.
set sensor [find_macro {u_tsens}]
lassign [macro_size $sensor] sensor_width sensor_height
set sensor_x [expr {round(($corner_x - $sensor_width) * $micron)}]
set sensor_y [expr {round(($corner_y - $sensor_height) * $micron)}]
$sensor setOrient R0
$sensor setLocation $sensor_x $sensor_y
$sensor setPlacementStatus FIRM

# The halo of 3 um on every side holds no row, so no cell, tap or endcap, and a hard blockage keeps the
# placer out of it as well.
set halo [expr {3 * $micron}]
set box [$sensor getBBox]
set keep_out [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
  [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
source [file join [file dirname [info script]] cut_rows.tcl]
cut_rows {*}$keep_out
odb::dbBlockage_create $block {*}$keep_out

# Signal routing below M5 stays off the sensor. On M4 the obstruction stops short of the edge that carries
# the sensor's output pins, as far as the pins reach plus one track.
set pin_reach 0
foreach mterm [[$sensor getMaster] getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[[$shape getTechLayer] getName] == "M4"} {
        set pin_reach [expr {max($pin_reach, [$shape xMax])}]
      }
    }
  }
}
foreach layer_name {M1 M2 M3 M4} {
  set layer [$tech findLayer $layer_name]
  set left [$box xMin]
  if {$layer_name == "M4"} {
    incr left [expr {$pin_reach + [$layer getPitch]}]
  }
  odb::dbObstruction_create $block $layer $left [$box yMin] [$box xMax] [$box yMax]
}

# FIX
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
