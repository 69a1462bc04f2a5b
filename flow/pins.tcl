set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set corner_x [expr {[$die xMin] + 2 * [$die dx] / 3}]
set corner_y [expr {[$die yMin] + [$die dy] / 2}]
set micron [$block getDbUnitsPerMicron]

proc ports_matching {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# Pins along one notch edge go on every third track of the layer, from the corner outwards.
proc place_on_edge {names layer_name slots_name first_slot} {
  upvar $slots_name slots
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set length [expr {10 * [$layer getPitch]}]
  set width [$layer getWidth]
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set slot $first_slot
  foreach name $names {
    if {$slot >= [llength $slots]} {
      utl::error FLW 10 "The notch edge on $layer_name has no room left for $name."
    }
    lassign [lindex $slots $slot] x y
    if {[$layer getDirection] == "HORIZONTAL"} {
      set location [list [expr {($x - $length / 2.0) / $micron}] [expr {double($y) / $micron}]]
      set size [list [expr {double($length) / $micron}] [expr {double($width) / $micron}]]
    } else {
      set location [list [expr {double($x) / $micron}] [expr {($y - $length / 2.0) / $micron}]]
      set size [list [expr {double($width) / $micron}] [expr {double($length) / $micron}]]
    }
    place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size
    incr slot 3
  }
  return $slot
}

# EAST-FACING NOTCH EDGE
# Load pipe 0 starts 3 um above the inner corner, so its pins clear the sensor halo; store and context follow.
set east_edge {}
foreach y [[$block findTrackGrid [$tech findLayer M4]] getGridY] {
  if {$y >= $corner_y + 3 * $micron && $y < [$die yMax] - 2 * $micron} {
    lappend east_edge [list $corner_x $y]
  }
}
set slot [place_on_edge [ports_matching ld0_*] M4 east_edge 0]
set slot [place_on_edge [ports_matching st_*] M4 east_edge [expr {$slot + 15}]]
place_on_edge [ports_matching ctx_*] M4 east_edge [expr {$slot + 15}]

# NORTH-FACING NOTCH EDGE
set north_edge {}
foreach x [[$block findTrackGrid [$tech findLayer M5]] getGridX] {
  if {$x >= $corner_x + 3 * $micron && $x < [$die xMax] - 2 * $micron} {
    lappend north_edge [list $x $corner_y]
  }
}
set slot [place_on_edge [ports_matching ld1_*] M5 north_edge 0]
place_on_edge [ports_matching tlbf_*] M5 north_edge [expr {$slot + 15}]

# SOUTH AND WEST EDGES
# The die's north and east edges face the notch or other blocks and take no pins.
set notch_ports [concat [ports_matching ld0_*] [ports_matching ld1_*] [ports_matching st_*] \
  [ports_matching ctx_*] [ports_matching tlbf_*]]
set south_ports [ports_matching l2_*]
set west_ports {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || $name in $notch_ports || $name in $south_ports} {
    continue
  }
  lappend west_ports $name
}
set_io_pin_constraint -pin_names $south_ports -region bottom:*
set_io_pin_constraint -pin_names $west_ports -region left:*
