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

# SIZES
set data_channel 12.96
set tag_channel 10.8
lassign [macro_size [find_macro {u_data[./]way0_bank0[./]u_macro}]] data_width data_height
lassign [macro_size [find_macro {u_tag[./]copy0_ways01[./]u_macro}]] tag_width tag_height
# The lowest pin of an upper bank lies 48 nm above its edge, and the router counts the lower bank's M4
# obstruction as wide metal, which needs 72 nm. Abutted banks broke that spacing at the first pin, so the
# pairs stand two M4 pitches apart.
set stack_gap [expr {2 * [[$tech findLayer M4] getPitch] / double($micron)}]
set cluster_width [expr {2 * $data_width + $data_channel}]
set cluster_height [expr {2 * $data_height + $stack_gap}]
set pair_width [expr {2 * $tag_width + $tag_channel}]

# LEG SOUTH-EAST OF THE CORNER
# Way 3 sits in the leg's far corner with tag copy 1 against its west side, its top 10.8 um below the notch
# edge so that the ld1 and TLB fill registers fit between it and their pins. Everything bound for the leg
# passes west of tag copy 1, so way 3 and tag copy 1 have narrower channels, and the rows west of tag copy 1
# widen by as much. Way 3's channel still holds its hold buffers; tag copy 1's spill over its mouths.
set leg_channel 8.64
set way3_x [expr {$core_right - 2 * $data_width - $leg_channel}]
place_cluster 3 $way3_x $core_bottom $leg_channel $stack_gap

set leg_tag_channel 6.48
set tag1_x [expr {$way3_x - 2 * $tag_width - $leg_tag_channel}]
set tag1_y [expr {$corner_y - 10.8 - $tag_height}]
place_pair [find_macro {u_tag[./]copy1_ways01[./]u_macro}] [find_macro {u_tag[./]copy1_ways23[./]u_macro}] \
  $tag1_x $tag1_y $leg_tag_channel

# NORTH-WEST OF THE CORNER
# Tag copy 0 leaves an 18 um column beside the ld0 pins for the CAM's search port and the response flops;
# way 0 abuts it back to back. Both stand one M4 track below the core's top edge, because placement
# snaps their pins onto the tracks and may move them up by up to a pitch.
set top_margin [expr {[[$tech findLayer M4] getPitch] / double($micron)}]
set tag0_x [expr {$corner_x - 18.0 - $pair_width}]
set tag0_y [expr {$core_top - $tag_height - $top_margin}]
place_pair [find_macro {u_tag[./]copy0_ways01[./]u_macro}] [find_macro {u_tag[./]copy0_ways23[./]u_macro}] \
  $tag0_x $tag0_y $tag_channel

place_cluster 0 [expr {$tag0_x - $cluster_width}] [expr {$core_top - $cluster_height - $top_margin}] $data_channel \
  $stack_gap

# SOUTH-WEST OF THE CORNER
# Way 2 leaves 27 um west of the corner for both load muxes and the store buffer. Everything between the
# west part and the leg squeezes through the 60 um below the corner, so no macro other than the sensor
# stands there: the PPN macro sits back to back with way 2 instead, its pins facing a channel that opens
# north towards the miss queue and the store buffer, and way 1 lies west of that channel.
set way2_x [expr {$corner_x - 27.0 - $cluster_width}]
place_cluster 2 $way2_x $core_bottom $data_channel $stack_gap

set ppn_channel 8.64
set ppn [find_macro {u_tlb[./]u_ppn[./]u_macro}]
lassign [macro_size $ppn] ppn_width ppn_height
set ppn_x [expr {$way2_x - $ppn_width}]
place_macro -macro_name [$ppn getName] -location [list $ppn_x $core_bottom] -orientation R0
reserve_hold_room $ppn [[$ppn getBBox] xMin] -1 $ppn_channel

place_cluster 1 [expr {$ppn_x - $ppn_channel - $cluster_width}] $core_bottom $data_channel $stack_gap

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
