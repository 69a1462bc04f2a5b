set block [ord::get_db_block]
set chain_count 8
set fabric_chain 7

# CLOCK DOMAINS
# A flop's clock is traced back through the clock gates (clock pin only), buffers, inverters and the sensor's
# clock mux to a clock port or to the sensor's clock output.
proc clock_roots {net depth} {
  global clock_roots_seen
  if {$net == "NULL" || $depth > 12} {
    return {}
  }
  set key [$net getName]
  if {[info exists clock_roots_seen($key)]} {
    return $clock_roots_seen($key)
  }
  set roots {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] == "INPUT"} {
      lappend roots [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$master == "tsens_14x10"} {
      lappend roots sensor
    } elseif {[string match ICG* $master] || [string match SDF* $master]} {
      lappend roots {*}[clock_roots [[$inst findITerm CLK] getNet] [expr {$depth + 1}]]
    } else {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend roots {*}[clock_roots [$input getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  set clock_roots_seen($key) [lsort -unique $roots]
  return $clock_roots_seen($key)
}

# The spare flops are placed before global placement, and stay off the chains with their inputs on ties.
set core_flops {}
set fabric_flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]] || [string match $::env(SPARE_PREFIX)* [$inst getName]]} {
    continue
  }
  set roots [clock_roots [[$inst findITerm CLK] getNet] 0]
  lassign [$inst getLocation] x y
  set flop [list $inst $x $y]
  if {"fabric_clk" in $roots || "sensor" in $roots} {
    lappend fabric_flops $flop
  } elseif {"core_clk" in $roots} {
    lappend core_flops $flop
  } else {
    utl::error FLW 30 "[$inst getName] is clocked from neither core_clk nor fabric_clk ($roots)."
  }
}

# CHAIN ORDER
# Each chain takes one horizontal band of flops and runs east along its lower half and back west along its
# upper half, so that it starts and ends near the scan ports on the west edge.
proc band_order {flops} {
  set flops [lsort -integer -index 2 $flops]
  set half [expr {[llength $flops] / 2}]
  set outward [lsort -integer -index 1 [lrange $flops 0 [expr {$half - 1}]]]
  set back [lsort -integer -decreasing -index 1 [lrange $flops $half end]]
  return [concat $outward $back]
}

# A chain that ends on a synchronizer's first stage would time that flop's output to a port, so such a flop
# moves back from the end of its chain.
proc synchronizer_first_stage {inst} {
  return [regexp {(^|[./])meta(\[|\$|$)} [$inst getName]]
}

proc keep_end_clear {order} {
  set last [expr {[llength $order] - 1}]
  for {set position $last} {$position > 0} {incr position -1} {
    if {![synchronizer_first_stage [lindex $order $position 0]]} {
      break
    }
  }
  set end_flop [lindex $order $position]
  return [concat [lreplace $order $position $position] [list $end_flop]]
}

set core_flops [lsort -integer -index 2 $core_flops]
set core_chains [expr {$chain_count - 1}]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * [llength $core_flops] / $core_chains}]
  set last [expr {($chain + 1) * [llength $core_flops] / $core_chains - 1}]
  lappend chains [keep_end_clear [band_order [lrange $core_flops $first $last]]]
}
lappend chains [keep_end_clear [band_order $fabric_flops]]

# STITCH
proc output_net {iterm} {
  set net [$iterm getNet]
  if {$net == "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [$bterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The RTL ties each scan output low through a buffer. The cell that drives the port now takes the chain's
# end instead, and the tie and the buffers left without loads are removed.
proc drive_port {name net} {
  set source [driver [port_net $name]]
  if {$source == "NULL"} {
    utl::error FLW 31 "Nothing drives $name."
  }
  set inst [$source getInst]
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] == 1} {
    set input [lindex $inputs 0]
    set old [$input getNet]
    $input disconnect
    $input connect $net
  } else {
    set old [port_net $name]
    set bterm [[ord::get_db_block] findBTerm $name]
    $bterm disconnect
    $bterm connect $net
  }
  while {$old != "NULL" && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
    set dead [[lindex [$old getITerms] 0] getInst]
    set next NULL
    foreach iterm [$dead getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] != "NULL"} {
        set next [$iterm getNet]
      }
    }
    odb::dbInst_destroy $dead
    odb::dbNet_destroy $old
    set old $next
  }
}

set order_file [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $order_file "chain\tposition\tinstance\tclock\tx_um\ty_um"
set micron [$block getDbUnitsPerMicron]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set clock [expr {$chain == $fabric_chain ? "fabric_clk" : "core_clk"}]
  set previous [port_net "scan_in\[$chain\]"]
  set position 0
  foreach flop [lindex $chains $chain] {
    lassign $flop inst x y
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [output_net [$inst findITerm QN]]
    set name [string map {\\ {}} [$inst getName]]
    puts $order_file [format "%d\t%d\t%s\t%s\t%.3f\t%.3f" $chain $position $name $clock \
      [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
    incr position
  }
  drive_port "scan_out\[$chain\]" $previous
  utl::info FLW 32 "Scan chain $chain on $clock: $position flops."
}
close $order_file
