# ----------------------------------------------------------------------------
# post_cts.tcl
# SRAM clocks, tree balance and repair after the tree
# ----------------------------------------------------------------------------

global sram_clock_pins
set block [ord::get_db_block]

# ---- SRAM clock pins onto the register tree --------------------------------

# A leaf of the clk tree is a buffer whose chain of buffers reaches the clk
# port without passing a clock gate, so the SRAMs never see a gated clock.
proc drives_register {inst} {
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[string match "*DFF*" [[[$iterm getInst] getMaster] getName]] || [string match "SDF*" [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc ungated_leaf_nets {block root} {
  set leaves {}
  foreach inst [$block getInsts] {
    if {![string match "clkbuf_leaf_*" [$inst getName]]} {
      continue
    }
    set current $inst
    set ungated 0
    while {1} {
      set input [$current findITerm A]
      if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        break
      }
      set net [$input getNet]
      if {[llength [$net getBTerms]] > 0} {
        set ungated [expr {[[lindex [$net getBTerms] 0] getName] eq $root}]
        break
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set current [$driver getInst]
      if {![string match "BUF*" [[$current getMaster] getName]] && ![string match "clkbuf*" [$current getName]]} {
        break
      }
    }
    if {$ungated && [drives_register $inst]} {
      lappend leaves $inst
    }
  }
  return $leaves
}

set leaves [ungated_leaf_nets $block clk]
puts "post_cts: [llength $leaves] ungated clk leaf buffers"
foreach entry $sram_clock_pins {
  lassign $entry inst_name pin_name old_net
  set inst  [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 1e30
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set net [[$best findITerm Y] getNet]
  $iterm connect $net
  puts "post_cts: $inst_name/$pin_name on [$net getName], [format %.1f [expr {$best_distance / 1000.0}]] um away"
}

# ---- Port budgets against the tree -----------------------------------------

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

# ---- axil_clk insertion matched to clk -------------------------------------

proc mean_arrival {clock_name} {
  set total 0.0
  set count 0
  foreach pin [get_pins -of_objects [all_registers -clock $clock_name] -filter "is_clock==1"] {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$total / $count}]
}

# The AXI4-Lite tree is much smaller than the core tree, so it arrives
# early. Delay buffers at its root bring it within 30 ps of clk, which keeps
# hold buffers off the paths between the two domains.
set port [$block findBTerm axil_clk]
set root_net [[$port getNet] getName]
set port_box [[lindex [$port getBPins] 0] getBBox]
set location [list [ord::dbu_to_microns [$port_box xMin]] [expr {[ord::dbu_to_microns [$port_box yMin]] - 2.0}]]
for {set step 0} {$step < 12} {incr step} {
  set core_arrival [mean_arrival clk]
  set axil_arrival [mean_arrival axil_clk]
  set difference [expr {$core_arrival - $axil_arrival}]
  puts "post_cts: mean arrival clk [format %.1f $core_arrival] ps, axil_clk [format %.1f $axil_arrival] ps"
  if {$difference < 15.0} {
    break
  }
  set cell [expr {$difference > 60.0 ? "BUFx4_ASAP7_75t_L" : "BUFx2_ASAP7_75t_L"}]
  insert_buffer -net $root_net -buffer_cell $cell -location $location \
    -buffer_name axil_clk_delay_$step -net_name axil_clk_delay_net
  set buffer [[lindex [[$block findNet $root_net] getITerms] 0] getInst]
  set root_net [[[$buffer findITerm Y] getNet] getName]
  estimate_parasitics -placement
}

# ---- Repair ----------------------------------------------------------------

repair_timing_helper

detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

report_clock_latency -clocks {clk axil_clk} -digits 1
report_worst_slack -max
report_worst_slack -min
