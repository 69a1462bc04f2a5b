read_db $::env(VIEWS_RESULTS)/$::env(VIEWS_STEM).odb

# ABSTRACT
# Every layer in use is closed over the whole die here, and the outline step then opens the notch.
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_ABSTRACT)

# OUTLINE AND KEEP-OUTS
# The notch lies north-east of the inner corner at (2W/3, H/2), and the sensor sits with its north-east
# corner on it. Both are written out in microns for the outline step.
set block [ord::get_db_block]
set die [$block getDieArea]
set corner_x [expr {[$die xMin] + 2 * [$die dx] / 3}]
set corner_y [expr {[$die yMin] + [$die dy] / 2}]

proc microns {values} {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  lmap value $values {format %.3f [expr {double($value) / $micron}]}
}

set handle [open $::env(VIEWS_GEOMETRY) w]
puts $handle "die [microns [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]"
puts $handle "notch [microns [list $corner_x $corner_y [$die xMax] [$die yMax]]]"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] == "tsens_14x10"} {
    set box [$inst getBBox]
    puts $handle "sensor [microns [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]"
  }
}
close $handle
