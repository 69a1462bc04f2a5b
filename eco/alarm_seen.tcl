source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set stem $::env(ECO_STEM)
file mkdir $reports

# NETLIST QUERIES
proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no output"
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return $net
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc expect_master {inst pattern what} {
  if {![string match $pattern [master_of $inst]]} {
    error "$what: [$inst getName] is a [master_of $inst], not $pattern"
  }
}

proc register {prefix} {
  set found {}
  foreach inst [$::block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[string first $prefix $name] == 0 && [[$inst getMaster] isSequential]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] registers named $prefix*"
  }
  return [lindex $found 0]
}

# The net past an input port's buffers, where the first gate reads it
proc past_buffers {net} {
  while {1} {
    set next [loads $net]
    if {[llength $next] != 1} {
      return $net
    }
    set inst [[lindex $next 0] getInst]
    if {![string match BUFx* [master_of $inst]]} {
      return $net
    }
    set net [[output_iterm $inst] getNet]
  }
}

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  return [$bterm getNet]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# A free spare buffer near a point. With prefer_used, groups that the change already uses come first, so
# that as many groups as possible stay whole.
proc spare_group {inst} {
  regexp {^spare_g(\d+)_} [$inst getName] -> group
  return $group
}

proc free_buffer {point prefer_used} {
  set used_groups [lsort -unique [lmap row $::used {lindex $row 0}]]
  set best ""
  set best_rank {}
  foreach candidate [$::block getInsts] {
    set name [$candidate getName]
    if {![regexp {^spare_g(\d+)_BUFx[24]_\d+$} $name -> group]} {
      continue
    }
    if {[lsearch -index 1 $::used $name] >= 0} {
      continue
    }
    set outside [expr {$prefer_used && [lsearch $used_groups $group] < 0}]
    set rank [list $outside [distance $point [centre $candidate]]]
    if {$best eq "" || [lindex $rank 0] < [lindex $best_rank 0] ||
        ([lindex $rank 0] == [lindex $best_rank 0] && [lindex $rank 1] < [lindex $best_rank 1])} {
      set best $candidate
      set best_rank $rank
    }
  }
  if {$best eq ""} {
    error "no spare buffer is left"
  }
  return $best
}

# READ DATA, BIT 25
# The next value of ahb_hrdata[25] is a NOR2 of the read-select complement and response[25]'s QN. Bit 24's
# AO32 holds the fabric read select, the SENSOR_STATUS offset decode and the synchronized alarm.
set bit25 [register {u_ahb_regs.ahb_hrdata[25]$}]
set bit24 [register {u_ahb_regs.ahb_hrdata[24]$}]
set alarm_sync [register {u_sensor_if.u_alarm_sync.q$}]

set bit25_next [pin_net $bit25 D]
set bit25_gate [driver $bit25_next]
expect_master $bit25_gate NOR2* "bit 25's next value"
set core_select_n [pin_net $bit25_gate A]
set response_n [pin_net $bit25_gate B]

set bit24_gate [driver [pin_net $bit24 D]]
expect_master $bit24_gate AO32* "bit 24's next value"
set sync_n [pin_net $alarm_sync QN]
set sync ""
set products {}
foreach pin {A1 A2 A3} {
  set net [pin_net $bit24_gate $pin]
  set source [driver $net]
  if {[string match INV* [master_of $source]] && [pin_net $source A] eq $sync_n} {
    set sync $net
  } else {
    lappend products $net
  }
}
if {$sync eq "" || [llength $products] != 2} {
  error "bit 24's AO32 does not read the synchronized alarm"
}

# Of the other two, the offset decode has an inverter load, and the read select and the decode meet in a
# NAND2 whose output is the complement of the SENSOR_STATUS read select.
set status_read_n ""
set status_offset_n ""
foreach iterm [loads [lindex $products 0]] {
  set inst [$iterm getInst]
  if {[string match NAND2* [master_of $inst]]} {
    set inputs [list [pin_net $inst A] [pin_net $inst B]]
    if {[lsearch $inputs [lindex $products 1]] >= 0} {
      set status_read_n [[output_iterm $inst] getNet]
    }
  }
}
set inverted 0
foreach net $products {
  foreach iterm [loads $net] {
    if {[string match INV* [master_of [$iterm getInst]]]} {
      set status_offset_n [[output_iterm [$iterm getInst]] getNet]
      incr inverted
    }
  }
}
if {$status_read_n eq "" || $inverted != 1} {
  error "the SENSOR_STATUS read select or offset decode was not found"
}

# TRANSFER, WRITE AND RESET
# The transfer term is the one gate that the buffered hsel, hready and htrans[1] all reach.
set gate [[lindex [loads [past_buffers [port_net ahb_hsel]]] 0] getInst]
set inputs [lmap iterm [$gate getITerms] {
  expr {[$iterm isInputSignal] ? [[$iterm getNet] getName] : [continue]}
}]
foreach port {ahb_hsel ahb_hready {ahb_htrans[1]}} {
  if {[lsearch $inputs [[past_buffers [port_net $port]] getName]] < 0} {
    error "[$gate getName] is not the transfer term"
  }
}
set transfer [[output_iterm $gate] getNet]
set write [past_buffers [port_net ahb_hwrite]]
set reset_n [past_buffers [port_net ahb_hresetn]]
set new_ports {{ahb_hsize[0]} {ahb_hsize[1]} {ahb_haddr[0]} {ahb_haddr[1]} {ahb_hwdata[25]}}
foreach port $new_ports {
  if {[llength [[port_net $port] getITerms]] != 0} {
    error "$port already has loads"
  }
}

# SPARE GROUP
# The nearest whole group to the registers and gates that the change reads
set anchors [list $bit25 $bit24 $alarm_sync $bit25_gate $bit24_gate [driver $transfer]]
set x 0
set y 0
foreach inst $anchors {
  lassign [centre $inst] ax ay
  incr x $ax
  incr y $ay
}
set anchor [list [expr {$x / [llength $anchors]}] [expr {$y / [llength $anchors]}]]

set needed {SDFHx1 2 INVx1 1 INVx2 1 NAND2x1 2 NOR2x1 2 AND2x2 1 AOI21x1 1 OAI21x1 1 OAI22x1 1 AO22x1 1}
set groups [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_g(\d+)_([A-Za-z0-9]+)_(\d+)$} [$inst getName] -> group cell index]} {
    dict lappend groups $group $inst
  }
}
set best ""
set best_distance 0
dict for {group insts} $groups {
  set free [dict create]
  set sx 0
  set sy 0
  foreach inst $insts {
    regexp {^spare_g\d+_([A-Za-z0-9]+)_\d+$} [$inst getName] -> cell
    dict lappend free $cell $inst
    lassign [centre $inst] cx cy
    incr sx $cx
    incr sy $cy
  }
  set whole 1
  dict for {cell count} $needed {
    if {![dict exists $free $cell] || [llength [dict get $free $cell]] < $count} {
      set whole 0
    }
  }
  set d [distance $anchor [list [expr {$sx / [llength $insts]}] [expr {$sy / [llength $insts]}]]]
  if {$whole && ($best eq "" || $d < $best_distance)} {
    set best $group
    set best_distance $d
    set spares $free
  }
}
if {$best eq ""} {
  error "no spare group holds the cells that the change needs"
}
set dbu [$block getDbUnitsPerMicron]
utl::info FLW 80 [format "Spare group %s, %.1f um from the logic that it joins." $best \
  [expr {double($best_distance) / $dbu}]]

set used {}
proc take {cell use} {
  set list [dict get $::spares $cell]
  set inst [lindex [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $list] 0]
  dict set ::spares $cell [lsearch -all -inline -not -exact $list $inst]
  lappend ::used [list $::best [$inst getName] [master_of $inst] $use]
  return $inst
}

# NEW NETS AND CONNECTIONS
# A spare's input leaves its tie and joins a design net, and its output drives a net of its own.
set touched [dict create]
proc touch {net} {
  dict set ::touched [$net getName] $net
}

# Spares, their ties and the tie nets are dont_touch from the placement stage on: each is freed for its
# edit and kept again after it.
proc attach {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  set held [list $inst $net]
  if {$old ne "NULL"} {
    lappend held $old
  }
  foreach object $held {
    $object setDoNotTouch 0
  }
  if {$old ne "NULL"} {
    touch $old
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
  foreach object $held {
    if {[string match spare_* [$object getName]]} {
      $object setDoNotTouch 1
    }
  }
}

proc drive {inst pin name} {
  set net [odb::dbNet_create $::block $name]
  attach $inst $pin $net
  return $net
}

global_route -start_incremental

set seen_register [take SDFHx1 "alarm seen register"]
set write_register [take SDFHx1 "SENSOR_STATUS write register"]
set seen [drive $seen_register QN eco_alarm_seen]
set status_write [drive $write_register QN eco_status_write]

# PORT BUFFERS
# Each input that the change reads gets a spare buffer, the one nearest its pin, as every other input of
# the block has one.
proc port_buffer {port} {
  set bterm [$::block findBTerm $port]
  set box [$bterm getBBox]
  set pin [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  set buffer [free_buffer $pin 0]
  lappend ::used [list [spare_group $buffer] [$buffer getName] [master_of $buffer] "input buffer of $port"]
  attach $buffer A [$bterm getNet]
  return [drive $buffer Y eco_[string map {[ _ ] {}} $port]]
}

set size0 [port_buffer {ahb_hsize[0]}]
set size1 [port_buffer {ahb_hsize[1]}]
set address0 [port_buffer {ahb_haddr[0]}]
set address1 [port_buffer {ahb_haddr[1]}]
set data25 [port_buffer {ahb_hwdata[25]}]

# Lane 3 of the transfer: hsize[1] or haddr[1] with hsize[0] or haddr[0]
set gate [take NOR2x1 "hsize\[0\] nor haddr\[0\]"]
attach $gate A $size0
attach $gate B $address0
set narrow [drive $gate Y eco_status_narrow]

set gate [take INVx2 "hsize\[0\] or haddr\[0\]"]
attach $gate A $narrow
set upper [drive $gate Y eco_status_upper]

set gate [take AOI21x1 "lane 3 complement"]
attach $gate A1 $address1
attach $gate A2 $upper
attach $gate B $size1
set lane3_n [drive $gate Y eco_status_lane3_n]

# SENSOR_STATUS write, stored inverted so that QN gives it
set gate [take NOR2x1 "offset and lane 3"]
attach $gate A $status_offset_n
attach $gate B $lane3_n
set offset_lane3 [drive $gate Y eco_status_offset_lane3]

# AO22's B inputs stay on their tie, so it is an AND2 of its A inputs.
set gate [take AO22x1 "transfer and write"]
attach $gate A1 $transfer
attach $gate A2 $write
set transfer_write [drive $gate Y eco_transfer_write]

set gate [take NAND2x1 "SENSOR_STATUS write, inverted"]
attach $gate A $transfer_write
attach $gate B $offset_lane3
set write_next_n [drive $gate Y eco_status_write_next_n]

# Alarm seen, held unless cleared: D is the NAND of the next value and ahb_hresetn, and QN gives the flag.
set gate [take NAND2x1 "clear, inverted"]
attach $gate A $status_write
attach $gate B $data25
set clear_n [drive $gate Y eco_alarm_clear_n]

set gate [take AND2x2 "flag kept"]
attach $gate A $seen
attach $gate B $clear_n
set kept [drive $gate Y eco_alarm_kept]

set gate [take OAI21x1 "alarm seen next, inverted, with reset"]
attach $gate A1 $sync
attach $gate A2 $kept
attach $gate B $reset_n
set seen_next_n [drive $gate Y eco_alarm_seen_next_n]

# READ DATA
set gate [take INVx1 "flag read, inverted"]
attach $gate A $kept
set kept_n [drive $gate Y eco_alarm_kept_n]

set gate [take OAI22x1 "ahb_hrdata\[25\] next"]
attach $gate A1 $core_select_n
attach $gate A2 $response_n
attach $gate B1 $status_read_n
attach $gate B2 $kept_n
attach $bit25 D [drive $gate Y eco_hrdata25_next]

attach $seen_register D $seen_next_n
attach $write_register D $write_next_n

# CLOCK
# The fabric_clk leaf nearest the group, which feeds ungated registers.
set group_centre [centre $seen_register]
set leaf ""
set leaf_distance 0
foreach net [$block getNets] {
  if {![string match clknet_leaf_*_fabric_clk [$net getName]]} {
    continue
  }
  set d [distance $group_centre [centre [driver $net]]]
  if {$leaf eq "" || $d < $leaf_distance} {
    set leaf $net
    set leaf_distance $d
  }
}
if {$leaf eq ""} {
  error "no fabric_clk leaf"
}
utl::info FLW 81 [format "Clock from %s, whose buffer is %.1f um away." [$leaf getName] \
  [expr {double($leaf_distance) / $dbu}]]
attach $seen_register CLK $leaf
attach $write_register CLK $leaf

# SCAN
# Both registers join chain 7, the fabric_clk chain, after the chain register nearest the group: that
# register's SI net feeds the write register, whose QN feeds the flag register, whose QN feeds the next SI.
set chains [open $results/scan_chains.tsv]
set header [gets $chains]
set rows {}
while {[gets $chains line] >= 0} {
  lappend rows [split $line \t]
}
close $chains

set position ""
set position_distance 0
foreach row $rows {
  lassign $row chain index name
  if {$chain != 7} {
    continue
  }
  set inst [$block findInst $name]
  set d [distance $group_centre [centre $inst]]
  if {$position eq "" || $d < $position_distance} {
    set position $index
    set position_distance $d
    set before $inst
  }
}
set after ""
foreach row $rows {
  lassign $row chain index name
  if {$chain == 7 && $index == $position + 1} {
    set after [$block findInst $name]
  }
}
if {$after eq ""} {
  error "chain 7 ends at [$before getName]"
}
utl::info FLW 82 "Chain 7 runs [$before getName], the two new registers, [$after getName]."

set shift_in [pin_net $after SI]
set scan_enable [pin_net $before SE]
attach $write_register SI $shift_in
attach $seen_register SI $status_write
attach $after SI $seen
attach $write_register SE $scan_enable
attach $seen_register SE $scan_enable

set chains [open $results/${stem}_scan_chains.tsv w]
puts $chains $header
foreach row $rows {
  lassign $row chain index name clock
  if {$chain == 7 && $index > $position} {
    lset row 1 [expr {$index + 2}]
  }
  puts $chains [join $row \t]
  if {$chain == 7 && $index == $position} {
    set rank $index
    foreach inst [list $write_register $seen_register] {
      lassign [centre $inst] cx cy
      puts $chains [join [list 7 [incr rank] [$inst getName] $clock [format %.3f [expr {double($cx) / $dbu}]] \
        [format %.3f [expr {double($cy) / $dbu}]]] \t]
    }
  }
}
close $chains

# The old next-value net of bit 25 keeps its NOR2 and loses its load.
touch $bit25_next

# INCREMENTAL ROUTE
# Every net whose pins changed loses its wires and is routed again, the rest stays as routed.
set rerouted [dict create]
proc route_touched {round} {
  dict for {name net} $::touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    dict set ::rerouted $name 1
  }
  utl::info FLW 83 "Round $round reroutes [dict size $::touched] nets: [lsort [dict keys $::touched]]"
  set ::touched [dict create]
  global_route -end_incremental
  detailed_route -output_drc $::reports/${::stem}_${round}_drc.rpt -verbose 1
}
route_touched 0

# HOLD
# New endpoints short of the flow's hold margin get a spare buffer in front of them, in up to three rounds.
# Setup at these endpoints has over half a period to spare.
define_process_corner -ext_model_index 0 X
set margin $::env(HOLD_SLACK_MARGIN)
set endpoints [list [$seen_register findITerm D] [$write_register findITerm D] [$bit25 findITerm D] \
  [$write_register findITerm SI] [$seen_register findITerm SI] [$after findITerm SI]]

proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc slack {iterm side} {
  set path [lindex [find_timing_paths -to [sta_pin $iterm] -path_delay $side -sort_by_slack] 0]
  if {$path eq ""} {
    error "[[$iterm getInst] getName] has no $side path"
  }
  return [get_property $path slack]
}

proc report_endpoints {stage} {
  foreach iterm $::endpoints {
    utl::report [format "%-10s %-45s setup %8.1f ps  hold %6.1f ps" $stage \
      "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [slack $iterm max] [slack $iterm min]]
  }
}

set extracted 0
for {set round 1} {$round <= 3} {incr round} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  report_endpoints "round $round"
  set short {}
  foreach iterm $endpoints {
    if {[slack $iterm min] < $margin} {
      lappend short $iterm
    }
  }
  if {[llength $short] == 0} {
    set extracted 1
    break
  }
  global_route -start_incremental
  foreach iterm $short {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set buffer [free_buffer [centre $inst] 1]
    lappend used [list [spare_group $buffer] [$buffer getName] [master_of $buffer] \
      "hold delay at [string map {\\ {}} [$inst getName]]/$pin"]
    attach $buffer A [$iterm getNet]
    attach $inst $pin [drive $buffer Y eco_hold_[$buffer getName]]
    utl::info FLW 84 "Round $round: [$inst getName]/$pin delayed by [$buffer getName]."
  }
  route_touched $round
}
if {!$extracted} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
}
report_endpoints routed
report_check_types -max_slew -max_capacitance -violators
utl::info FLW 85 "[dict size $rerouted] nets rerouted in all."

# TABLES
set table [open $results/${stem}_spares.tsv w]
puts $table [join {group instance master use} \t]
foreach row $used {
  puts $table [join $row \t]
}
close $table

# OUTPUTS
# As in the flow's final DEF, the routing obstructions stay in the database and are left out of the DEF.
write_db $results/$stem.odb
write_verilog $results/$stem.v -remove_cells [find_physical_only_masters]
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $results/$stem.def
