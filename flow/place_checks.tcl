read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]
set failures 0

# CELL PLACEMENT
check_placement -verbose

# MACROS
set grid [[ord::get_db_tech] getManufacturingGrid]
set die [$block getDieArea]
set macros [lsearch -all -inline -exact -not [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? $inst : ""}
}] ""]
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
    puts "macro $name is not fixed ([$inst getPlacementStatus])"
    incr failures
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    puts "macro $name lies outside the die"
    incr failures
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    puts "macro $name is off the manufacturing grid"
    incr failures
  }
  foreach other $macros {
    if {$other eq $inst || [string compare $name [$other getName]] > 0} continue
    set box2 [$other getBBox]
    if {[$box xMin] < [$box2 xMax] && [$box2 xMin] < [$box xMax] && [$box yMin] < [$box2 yMax] && [$box2 yMin] < [$box yMax]} {
      puts "macro $name overlaps [$other getName]"
      incr failures
    }
  }
}
puts "macros checked: [llength $macros]"

# SUPPLY CONNECTIONS
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {$open_pins < 10} { puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net" }
      incr open_pins
    }
  }
}
puts "supply pins not on a supply net: $open_pins"
incr failures $open_pins
foreach net {VDD VSS} { check_power_grid -net $net }

if {$failures} {
  puts "placement checks: $failures failures"
  exit 1
}
puts "placement checks: clean"
