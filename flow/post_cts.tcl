set block [ord::get_db_block]

# SMALL CLOCKS
# A clock that drives registers straight from its source gets one buffer, so that every register is
# clocked through a tree.
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set net [get_nets -of_objects $source]
    if {$net == ""} {
      continue
    }
    set db_net [$block findNet [get_full_name $net]]
    set direct 0
    foreach iterm [$db_net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && ([$master isSequential] || [string match ICG* [$master getName]])} {
        incr direct
      }
    }
    if {$direct > 0} {
      set name [get_property $clock name]
      insert_buffer -net [$db_net getName] -buffer_cell BUFx4f_ASAP7_75t_L -buffer_name ${name}_root \
        -net_name ${name}_root
      utl::info FLW 53 "$name drove $direct registers from its source; buffered."
    }
  }
}

# PORT BUFFERS
# Scan stitching joins some scan ports straight to a flop, but every switching port needs a buffer of its
# own. An input gets one after the port; an output gets one in front of the port alone, so that the flop's
# other loads see no extra delay. Timing repair removes buffers that no check needs, so these are kept by
# dont-touch.
set port_buffer [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set buffered 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getSigType] in {POWER GROUND} || $net == "NULL"} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isSequential]} {
      set bare 1
    }
  }
  if {!$bare} {
    continue
  }
  set name [$bterm getName]
  if {[$bterm getIoType] == "INPUT"} {
    set buffer [insert_buffer -net [$net getName] -buffer_cell [$port_buffer getName] \
      -buffer_name port_buffer -net_name port_buffer]
    set buffer [sta::sta_to_db_inst $buffer]
  } else {
    # Bus brackets stay out of the new names, which the extracted parasitics would otherwise spell apart.
    set base [string map {[ _ ] {}} $name]
    set buffer [odb::dbInst_create $block $port_buffer "${base}_port_buffer"]
    set port_net [odb::dbNet_create $block "${base}_port"]
    $bterm disconnect
    $bterm connect $port_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    set box [$bterm getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
  }
  $buffer setDoNotTouch 1
  incr buffered
}
global_connect
utl::info FLW 55 "Buffered $buffered ports that met a flop directly."

# SHIFT-MODE HOLD
# In scan mode the sensor's clock mux gives the capture flops fabric_clk, one mux later than the fabric_clk
# registers that the port budgets count from, while the functional SDC cuts hold between the two clocks.
# Their inputs straight from ports therefore missed hold by up to 11 ps in shift mode, and each gets two
# BUFx2 in front of it, kept by dont-touch as well.
set capture_flops {}
foreach inst [$block getInsts] {
  if {![string match *capture_clock_mux* [$inst getName]]} {
    continue
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend nets [$iterm getNet]
    }
  }
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {![$iterm isInputSignal] || $load == $inst} {
        continue
      }
      if {[[$load getMaster] isSequential]} {
        lappend capture_flops $load
      } elseif {[string match BUF* [[$load getMaster] getName]]} {
        lappend nets [[$load findITerm Y] getNet]
      }
    }
  }
}
set delayed 0
foreach flop [lsort -unique $capture_flops] {
  foreach pin_name {D SI} {
    set input [$flop findITerm $pin_name]
    if {$input == "NULL" || [$input getNet] == "NULL"} {
      continue
    }
    set net [$input getNet]
    set driver [$net getFirstOutput]
    while {$driver != "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set net [[[$driver getInst] findITerm A] getNet]
      set driver [$net getFirstOutput]
    }
    if {$driver == "NULL" && [llength [$net getBTerms]] > 0} {
      set cell [get_cells [string map {[ \\[ ] \\]} [$flop getName]]]
      set pin [get_pins -of_objects $cell -filter "name == $pin_name"]
      foreach stage {1 2} {
        set buffer [insert_buffer -load_pins $pin -buffer_cell BUFx2_ASAP7_75t_L -buffer_name shift_hold \
          -net_name shift_hold]
        [sta::sta_to_db_inst $buffer] setDoNotTouch 1
      }
      incr delayed
    }
  }
}
utl::info FLW 56 "Delayed $delayed capture flop inputs that come straight from ports."

# TIMING REPAIR
# Port budgets count from the clock arrival at the registers, which the layout's SDC reads once the tree
# is built.
set ::clock_tree_built 1
source $::env(LAYOUT_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement
