# A way cluster is a row of two pairs, banks 0 and 1 west of banks 2 and 3, each pair around a bank-select
# channel. The pairs stand back to back, where neither macro has pins.
#
# The register file's signal pins are 24 nm squares on M4 at its pin edge, and its M4 supply stripes end
# 48 nm inside that edge. Where an M5 track crosses the pins, the detailed router takes them from above, and
# the via's M4 enclosure comes too close to the stripes' ends: the first layout, whose ways 1 and 3 stood so,
# kept 2,305 spacing violations at their pin edges, none at ways 0 and 2. Each row therefore moves west by
# less than a track until its first pin edge lies three quarters of an M5 pitch past a track, which with
# these widths keeps every pin edge of the row clear of the tracks, and the script checks each edge.
proc place_row_cluster {way x y channel} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
  set tracks [$grid getGridX]
  set first_track [lindex $tracks 0]
  set pitch [expr {[lindex $tracks 1] - $first_track}]

  set banks {}
  foreach bank {0 1 2 3} {
    lappend banks [find_macro "u_data\[./\]way${way}_bank${bank}\[./\]u_macro"]
  }
  lassign [macro_size [lindex $banks 0]] width height
  set edge [expr {round(($x + $width) * $micron)}]
  set shift [expr {($edge - $first_track - 3 * $pitch / 4) % $pitch}]
  set x [expr {$x - double($shift) / $micron}]
  place_pair [lindex $banks 0] [lindex $banks 1] $x $y $channel
  place_pair [lindex $banks 2] [lindex $banks 3] [expr {$x + 2 * $width + $channel}] $y $channel

  set pin_depth [expr {round(0.024 * $micron)}]
  foreach inst $banks {
    set box [$inst getBBox]
    if {[$inst getOrient] == "MY"} {
      set pin_edge [$box xMax]
      set low [expr {$pin_edge - $pin_depth}]
    } else {
      set pin_edge [$box xMin]
      set low $pin_edge
    }
    set offset [expr {($low - $first_track) % $pitch}]
    if {$offset == 0 || $offset >= $pitch - $pin_depth} {
      utl::error FLW 22 "An M5 track crosses the pins of [$inst getName]."
    }
  }
}

# SIZES
set data_channel 9.72
set tag_channel 10.8
lassign [macro_size [find_macro {u_tag[./]copy0_ways01[./]u_macro}]] tag_width tag_height
set row_width [expr {4 * $data_width + 2 * $data_channel}]
set pair_width [expr {2 * $tag_width + $tag_channel}]

# LEG SOUTH-EAST OF THE CORNER
# Way 3 in the leg, as a row beside tag copy 1, would take 73.9 um of the leg's 76.7 um of core and leave
# tag copy 1 against the leg's entrance: global routing of the first layout found 1,753 nets to cross the
# line x = 158.5 um against 1,682 tracks, with tag copy 1 closing M2 to M4 over 28 um of it. Way 3 moves
# into the body instead, and tag copy 1 stands alone in the leg, 18 um east of the corner, as tag copy 0
# stands west of it, with its top 10.8 um below the notch edge for the ld1 and TLB fill registers.
set leg_tag_channel $tag_channel
set tag1_x [expr {$corner_x + 18.0}]
set tag1_y [expr {$corner_y - 10.8 - $tag_height}]
place_pair [find_macro {u_tag[./]copy1_ways01[./]u_macro}] [find_macro {u_tag[./]copy1_ways23[./]u_macro}] \
  $tag1_x $tag1_y $leg_tag_channel

# NORTH-WEST OF THE CORNER
# As in the standard block: tag copy 0 leaves an 18 um column beside the ld0 pins, way 0 abuts it back to
# back, both one M4 track below the core's top edge.
set top_margin [expr {[[$tech findLayer M4] getPitch] / double($micron)}]
set tag0_x [expr {$corner_x - 18.0 - $pair_width}]
set tag0_y [expr {$core_top - $tag_height - $top_margin}]
place_pair [find_macro {u_tag[./]copy0_ways01[./]u_macro}] [find_macro {u_tag[./]copy0_ways23[./]u_macro}] \
  $tag0_x $tag0_y $tag_channel

set top_y [expr {$core_top - $data_height - $top_margin}]
place_row_cluster 0 [expr {$tag0_x - $row_width}] $top_y $data_channel

# Way 3 abuts way 0 back to back on the west. Its channels open south into the west part, so the middle of
# the body stays free between the west part and the corner.
set way0_x [expr {[[[find_macro {u_data[./]way0_bank0[./]u_macro}] getBBox] xMin] / double($micron)}]
place_row_cluster 3 [expr {$way0_x - $row_width}] $top_y $data_channel

# SOUTH-WEST OF THE CORNER
# Way 2 leaves 27 um west of the corner for both load muxes and the store buffer, the PPN macro stands back
# to back with it, and way 1 lies west of the PPN macro's channel. The rows are wider than the standard
# block's clusters, so the body's channels are 9.72 um and way 1 takes what is left at the west edge for
# the PPN macro's channel.
set way2_x [expr {$corner_x - 27.0 - $row_width}]
place_row_cluster 2 $way2_x $core_bottom $data_channel

set ppn [find_macro {u_tlb[./]u_ppn[./]u_macro}]
lassign [macro_size $ppn] ppn_width ppn_height
set ppn_x [expr {[[[find_macro {u_data[./]way2_bank0[./]u_macro}] getBBox] xMin] / double($micron) - $ppn_width}]
place_macro -macro_name [$ppn getName] -location [list $ppn_x $core_bottom] -orientation R0

set way1_x [expr {$core_left + 6.48}]
set ppn_channel [expr {$ppn_x - $way1_x - $row_width}]
if {$ppn_channel < 8.64} {
  utl::error FLW 21 [format "The PPN macro's channel is %.2f um, under 8.64 um." $ppn_channel]
}
reserve_hold_room $ppn [[$ppn getBBox] xMin] -1 $ppn_channel
place_row_cluster 1 $way1_x $core_bottom $data_channel
