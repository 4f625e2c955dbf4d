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
  # Hung on the leaf net itself, an SRAM clock pin raised that leaf's slew to
  # 100 ps at SS (runs/07). Each pin gets a buffer of its own instead, at the
  # same level as the leaf and fed from the leaf's input net, placed beside
  # the pin.
  set parent [[$best findITerm A] getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx8_ASAP7_75t_L] "sram_clkbuf_[$inst getId]_$pin_name"]
  set net [odb::dbNet_create $block "sram_clknet_[$inst getId]_$pin_name"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  set macro_box [$inst getBBox]
  set bx [expr {$x < [$macro_box xMin] + 1000 ? [$macro_box xMin] - 3000 : ($x > [$macro_box xMax] - 1000 ? [$macro_box xMax] + 1000 : $x)}]
  set by [expr {$y < [$macro_box yMin] + 1000 ? [$macro_box yMin] - 3000 : ($y > [$macro_box yMax] - 1000 ? [$macro_box yMax] + 1000 : $y)}]
  set core [$block getCoreArea]
  set bx [expr {max([$core xMin], min([$core xMax] - 5000, $bx))}]
  set by [expr {max([$core yMin], min([$core yMax] - 5000, $by))}]
  $buffer setLocation $bx $by
  $buffer setPlacementStatus PLACED
  puts "post_cts: $inst_name/$pin_name on its own buffer from [$parent getName], leaf [format %.1f [expr {$best_distance / 1000.0}]] um away"
}

# ---- Wide leaves split in two ----------------------------------------------

# Returns the load pins of a leaf net, driven by a buffer and loading only
# clock pins of registers and macros, less the tree builder's dummy loads;
# an empty list for any other net.
proc leaf_sinks {net} {
  if {[$net getSigType] ne "CLOCK"} {
    return {}
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    return {}
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [string match clkload* [[$iterm getInst] getName]]} {
      continue
    }
    set load_master [[$iterm getInst] getMaster]
    if {![$load_master isBlock] && ![string match *DFF* [$load_master getName]] && ![string match SDF* [$load_master getName]]} {
      return {}
    }
    lappend sinks $iterm
  }
  return $sinks
}

# The tree builder clusters the registers of each term accumulate clock gate
# in bands up to 46 um wide. After routing, the far clock pins of such a leaf
# read up to 88.7 ps of slew at TT against the limit of 60 (runs/09), while
# the estimate here, with the tree's M5 wire RC, read at most 49.9 ps at SS;
# the router lays leaf nets mostly on M2 to M4. A leaf whose clock pins span
# more than 45 um (width plus height) is split along its longer side: a copy
# of its buffer, fed from the same net, takes the half of the pins beyond
# the median and stands at their centroid. Both halves keep the leaf's level
# and cell, so the insertion delay changes only by the lighter load.
set split_span [expr {45 * [$block getDbUnitsPerMicron]}]
set split 0
foreach net [$block getNets] {
  set sinks [leaf_sinks $net]
  if {[llength $sinks] < 4} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$width + $height <= $split_span} {
    continue
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set order {}
  foreach iterm $sinks x $xs y $ys {
    lappend order [list [expr {$axis == 0 ? $x : $y}] $x $y $iterm]
  }
  set order [lsort -real -index 0 $order]
  set far [lrange $order [expr {[llength $order] / 2}] end]
  set driver [[$net getFirstOutput] getInst]
  set master [$driver getMaster]
  set copy [odb::dbInst_create $block $master "leafsplit_$split"]
  set copy_net [odb::dbNet_create $block "leafsplit_net_$split"]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect [[$driver findITerm A] getNet]
  [$copy findITerm Y] connect $copy_net
  set sum_x 0.0
  set sum_y 0.0
  foreach entry $far {
    lassign $entry key x y iterm
    $iterm disconnect
    $iterm connect $copy_net
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set copy_x [expr {int($sum_x / [llength $far]) - [$master getWidth] / 2}]
  set copy_y [expr {int($sum_y / [llength $far]) - [$master getHeight] / 2}]
  $copy setLocation $copy_x $copy_y
  $copy setPlacementStatus PLACED
  puts "post_cts: leaf [$net getName] split, [format %.1f [expr {($width + $height) / 1000.0}]] um span, [llength $far] of [llength $sinks] pins to leafsplit_$split"
  incr split
}
puts "post_cts: $split wide leaves split"

# ---- Leaf buffers among their registers ------------------------------------

# The registers behind one term accumulate clock gate spread over 90 x 50 um,
# and the tree builder's H-tree left their leaf buffers 40 to 60 um from the
# registers they drive: those clock pins broke the 60 ps slew limit at TT
# (runs/06). Each buffer that drives only clock pins of registers and macros
# goes to the centroid of its pins, when it stands more than 10 um from it,
# and takes the tree builder's dummy loads on its net along.
set moved 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  set leaf 1
  set dummies {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    # The tree builder's dummy loads go with the buffer.
    if {[string match clkload* [[$iterm getInst] getName]]} {
      lappend dummies [$iterm getInst]
      continue
    }
    set load_master [[$iterm getInst] getMaster]
    if {![$load_master isBlock] && ![string match *DFF* [$load_master getName]] && ![string match SDF* [$load_master getName]]} {
      set leaf 0
      break
    }
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  if {!$leaf || $count == 0} {
    continue
  }
  lassign [$inst getLocation] old_x old_y
  set new_x [expr {int($sum_x / $count) - [[$inst getMaster] getWidth] / 2}]
  set new_y [expr {int($sum_y / $count) - [[$inst getMaster] getHeight] / 2}]
  if {abs($new_x - $old_x) + abs($new_y - $old_y) > 10 * [$block getDbUnitsPerMicron]} {
    $inst setLocation $new_x $new_y
    foreach dummy $dummies {
      $dummy setLocation $new_x $new_y
    }
    incr moved
  }
}
puts "post_cts: $moved leaf buffers moved to the centroid of their clock pins"

# Legal places for the moved and new clock buffers now, so that the balance
# and the repair below see the clock arrivals that the layout will have.
detailed_placement

# ---- Port budgets against the tree -----------------------------------------

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

# ---- Gated branches matched to the ungated registers -----------------------

# The tree builder hangs the clock gates on the tree it builds for macros and
# balances that tree coarsely against the register tree: after the gates
# were moved to their registers, flops behind a gate were clocked up to
# 100 ps before the ungated ones at FF, and hold repair stopped at -45 ps
# with 1,636 buffers (runs/07). Delay buffers in front of each gate's clock
# pin bring the mean arrival of its registers within 15 ps of that of the
# clock's ungated registers. A branch that arrives late is left as it is.

# The clock gate nearest a clock pin, through the tree's buffers, or an
# empty string for a pin that no gate drives.
proc gate_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 40} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    set name [$net getName]
    if {[dict exists $::gate_cache $name]} {
      return [dict get $::gate_cache $name]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      dict set ::gate_cache $name ""
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      dict set ::gate_cache $name [$inst getName]
      return [$inst getName]
    }
    if {![string match BUF* $master] && ![string match INV* $master]} {
      dict set ::gate_cache $name ""
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc balance_gates {block clock_name} {
  set gate_pins [dict create]
  foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    dict set gate_pins [[sta::sta_to_db_inst $cell] getName] [get_pins -of_objects $cell -filter "direction==input && is_clock==1"]
  }
  for {set step 0} {$step < 24} {incr step} {
    set ::gate_cache [dict create]
    set free_total 0.0
    set free_count 0
    set sums [dict create]
    foreach pin [get_pins -of_objects [all_registers -clock $clock_name] -filter "is_clock==1"] {
      set arrival [get_property $pin arrival_max_rise]
      set iterm [sta::sta_to_db_pin $pin]
      set gate [gate_of $iterm]
      if {$gate eq ""} {
        set free_total [expr {$free_total + $arrival}]
        incr free_count
      } else {
        dict lappend sums $gate $arrival
      }
    }
    set target [expr {$free_total / $free_count}]
    set inserted 0
    set worst 0.0
    dict for {gate arrivals} $sums {
      set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      set deficit [expr {$target - $mean}]
      set worst [expr {max($worst, $deficit)}]
      if {$deficit < 15.0} {
        continue
      }
      set inst [$block findInst $gate]
      lassign [$inst getLocation] x y
      set cell [expr {$deficit > 60.0 ? "BUFx4_ASAP7_75t_L" : "BUFx2_ASAP7_75t_L"}]
      insert_buffer -buffer_cell $cell -load_pins [dict get $gate_pins $gate] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name gate_delay_${clock_name}_$step -net_name gate_delay_${clock_name}_net
      incr inserted
    }
    puts "post_cts: $clock_name ungated mean [format %.1f $target] ps over $free_count pins,\
          [dict size $sums] gates, worst early branch [format %.1f $worst] ps, $inserted delay buffers added"
    if {$inserted == 0} {
      break
    }
    estimate_parasitics -placement
  }
}

balance_gates $block clk
balance_gates $block axil_clk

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

# The clock gates moved to their sinks before the tree, which lengthens the
# nets to their enable pins; run 08's sign-off read data pin slew over the
# limit at all three corners. Slew and load are repaired again here, with
# the flow's slew margin, before timing.
repair_design_helper
repair_timing_helper

detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

report_clock_latency -clocks {clk axil_clk} -digits 1
report_worst_slack -max
report_worst_slack -min

# Clock pin slew of the registers, at the slower corner of the flow
proc clock_slew_figures {} {
  set worst 0.0
  set over 0
  set pins [get_pins -of_objects [all_registers] -filter "is_clock==1"]
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    set worst [expr {max($worst, $slew)}]
    if {$slew > 60.0} {
      incr over
    }
  }
  puts "post_cts: register clock pin slew at most [format %.1f $worst] ps, $over of [llength $pins] pins over 60 ps"
}
clock_slew_figures
