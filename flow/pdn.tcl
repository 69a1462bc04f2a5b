set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set corner_x [expr {([$die xMin] + 2 * [$die dx] / 3.0) / $micron}]
set corner_y [expr {([$die yMin] + [$die dy] / 2.0) / $micron}]
set core_left [expr {[$core xMin] / double($micron)}]
set core_bottom [expr {[$core yMin] / double($micron)}]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The M9 straps carry the chip's bumps, one lattice of 50 um per rail. Each rail has a strap every 5 um, the
# VDD ones 5 um east and the VSS ones 7.5 um west of the inner corner, so that a bump of each rail can stand
# within 10 um of it. The M8 and M9 mesh is that dense, and as wide as the 1 um spacing of wide straps lets
# it be, because the leg's far end lies 25 um from the nearest column of bumps and the memories draw most of
# the current.
set top_pitch 5.0
set top_width 1.5
set vdd_x [expr {$corner_x + 5.0}]
set vss_x [expr {$corner_x - 7.5}]
# pdngen counts a strap's offset from half a pitch less half a width into the core, so the offset that
# puts the first VDD strap on the lattice nearest the core's edge can be negative.
set pattern_start [expr {($top_pitch - $top_width) / 2}]
set m9_offset [expr {fmod($vdd_x - $top_width / 2 - $core_left, $top_pitch) - $pattern_start}]
set m9_spacing [expr {fmod(fmod($vss_x - $vdd_x, $top_pitch) + $top_pitch, $top_pitch) - $top_width}]
set m8_offset [expr {fmod($corner_y - 5.0 - $top_width / 2 - $core_bottom, $top_pitch) - $pattern_start}]

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
# M6 and M7 carry the signals between the west part and the leg, so their straps stand 10.8 um apart.
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.352 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width $top_width -spacing [expr {$top_pitch / 2 - $top_width}] \
  -pitch $top_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $top_width -spacing $m9_spacing -pitch $top_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default cut arrays between M6 and M7 and between M8 and M9 break the kit's via spacing rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MEMORIES
set memories {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[$inst isBlock] && [string match fake* $master] && $master ni $memories} {
    lappend memories $master
  }
}
# The memories' supply pins are M4 stripes across the whole macro, and a memory draws up to 4 mA of the
# workload's current through a few square microns. Each macro gets its own straps up to the M8 mesh: M5
# every 2.16 um, M6 every 4.32 um and M7 every 5.4 um. The core's M7 straps, 10.8 um apart, miss the narrow
# register files altogether, and a tag macro fed only through them dropped 44 mV.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells $memories -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid memories -layer M5 -width 0.216 -spacing 0.864 -pitch 2.16 -offset 0.5
add_pdn_stripe -grid memories -layer M6 -width 0.288 -spacing 0.252 -pitch 4.32 -offset 1.0
add_pdn_stripe -grid memories -layer M7 -width 0.544 -spacing 0.352 -pitch 5.4 -offset 0.5
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
add_pdn_connect -grid memories -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid memories -layers {M7 M8}

# SENSOR
set sensor {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] == "tsens_14x10"} {
    lappend sensor [$inst getName]
  }
}
# The sensor's supply pins may drop 1% at most, against 2.5% for the rest of the block, so the sensor has
# straps of its own on M6 and M7 up to the M8 mesh, with a bump of each rail within 10 um.
define_pdn_grid -name sensor -voltage_domains CORE -macro -instances $sensor -halo {3 3 3 3}
add_pdn_stripe -grid sensor -layer M6 -width 0.288 -spacing 0.252 -pitch 2.16 -offset 0.3
add_pdn_stripe -grid sensor -layer M7 -width 0.544 -spacing 0.352 -pitch 3.6 -offset 0.5
add_pdn_connect -grid sensor -layers {M5 M6}
add_pdn_connect -grid sensor -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid sensor -layers {M7 M8}
