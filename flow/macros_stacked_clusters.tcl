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

