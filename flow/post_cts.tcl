set block [ord::get_db_block]

proc sequential_sink {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[$master isSequential] || [string match ICG* [$master getName]]}]
}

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
      if {[$iterm isInputSignal] && [sequential_sink $iterm]} {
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

# TIMING REPAIR
# Port budgets count from the clock arrival at the registers, which the functional SDC reads once the tree
# is built.
set ::clock_tree_built 1
source $::env(FUNCTIONAL_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement
