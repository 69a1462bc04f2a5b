set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set corner_x [expr {[$die xMin] + 2 * [$die dx] / 3}]
set corner_y [expr {[$die yMin] + [$die dy] / 2}]

# NOTCH KEEP-OUT
# The neighbour's execution cluster owns the notch north-east of the inner corner, so nothing of ours may sit
# there: a hard blockage keeps cells out, and an obstruction on every routing layer keeps the router and the
# power grid out. Rows stop short of the notch by the core's margin, as they do at the die's edges, so that
# no rail of ours runs along the notch's edge.
set margin [expr {[[$block getCoreArea] xMin] - [$die xMin]}]
source [file join [file dirname [info script]] cut_rows.tcl]
cut_rows [expr {$corner_x - $margin}] [expr {$corner_y - $margin}] [$die xMax] [$die yMax]

odb::dbBlockage_create $block $corner_x $corner_y [$die xMax] [$die yMax]

# The notch-edge pins end on the notch's edge, so on their layers the obstruction keeps two track pitches off
# that edge, too narrow for any wire. The router counts the obstruction as wide metal, which needs 72 nm
# from a pin's end, so one pitch (48 nm) was too close.
foreach layer [$tech getLayers] {
  if {[$layer getType] != "ROUTING"} {
    continue
  }
  set clearance 0
  if {[$layer getName] in {M4 M5}} {
    set clearance [expr {2 * [$layer getPitch]}]
  }
  odb::dbObstruction_create $block $layer [expr {$corner_x + $clearance}] [expr {$corner_y + $clearance}] \
    [$die xMax] [$die yMax]
}

if {[info exists ::env(SHARED_TIE_MACRO)]} {
  source [file join [file dirname [info script]] share_ties.tcl]
}

# SCAN FLOPS
source [file join [file dirname [info script]] scan_insert.tcl]
