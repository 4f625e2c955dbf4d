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

# ---- Common trunk ----------------------------------------------------------

# The tree builder gives the clock gates a tree of their own, which parts
# from the register tree at the clk port, so a path between a gated and an
# ungated register gets no reconvergence credit at all (run 11). The gate
# tree's root buffer goes, and its loads hang on the output of the register
# tree's first buffer, which both trees then share.
proc reaches_register_root {inst} {
  for {set depth 0} {$depth < 16} {incr depth} {
    if {[string match clkbuf_regs_* [$inst getName]]} {
      return 1
    }
    set loads {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] != 1 || ![string match BUF* [[[lindex $loads 0] getMaster] getName]]} {
      return 0
    }
    set inst [lindex $loads 0]
  }
  return 0
}

set port_net [[$block findBTerm clk] getNet]
set register_head ""
set gate_root ""
foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} {
    error "post_cts: the clk port drives [$inst getName], not a tree buffer"
  }
  if {[reaches_register_root $inst]} {
    set register_head $inst
  } else {
    set gate_root $inst
  }
}
if {$register_head eq "" || $gate_root eq "" || [llength [$port_net getITerms]] != 2} {
  error "post_cts: the clk port does not drive exactly one register tree and one gate tree"
}
set shared_net [[$register_head findITerm Y] getNet]
set gate_net   [[$gate_root findITerm Y] getNet]
foreach iterm [$gate_net getITerms] {
  if {![$iterm isOutputSignal]} {
    $iterm disconnect
    $iterm connect $shared_net
  }
}
puts "post_cts: gate tree root [$gate_root getName] removed, its loads on [$shared_net getName] after [$register_head getName]"
odb::dbInst_destroy $gate_root
odb::dbNet_destroy $gate_net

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
# early. Delay buffers at its root bring its mean arrival to 10 ps after
# clk's at the slow corner, within half a BUFx2. Paths from axil_clk into
# clk carry 28 ps of hold uncertainty and had 137 ps of setup slack at SS,
# while paths back into axil_clk kept 33 ps of hold slack at FF on all but
# three endpoints, so the later tree takes hold buffers off the first kind.
# The routes have moved axil_clk about 11 ps later against clk than this
# estimate, which puts the routed offset near 20 ps.
set axil_lag 10.0
set port [$block findBTerm axil_clk]
set root_net [[$port getNet] getName]
set port_box [[lindex [$port getBPins] 0] getBBox]
set location [list [ord::dbu_to_microns [$port_box xMin]] [expr {[ord::dbu_to_microns [$port_box yMin]] - 2.0}]]
for {set step 0} {$step < 12} {incr step} {
  set core_arrival [mean_arrival clk]
  set axil_arrival [mean_arrival axil_clk]
  set difference [expr {$core_arrival + $axil_lag - $axil_arrival}]
  puts "post_cts: mean arrival clk [format %.1f $core_arrival] ps, axil_clk [format %.1f $axil_arrival] ps"
  if {$difference < 12.0} {
    break
  }
  set cell [expr {$difference > 60.0 ? "BUFx4_ASAP7_75t_L" : "BUFx2_ASAP7_75t_L"}]
  insert_buffer -net $root_net -buffer_cell $cell -location $location \
    -buffer_name axil_clk_delay_$step -net_name axil_clk_delay_net
  set buffer [[lindex [[$block findNet $root_net] getITerms] 0] getInst]
  set root_net [[[$buffer findITerm Y] getNet] getName]
  estimate_parasitics -placement
}

# ---- SRAM clock pins with their registers ----------------------------------

# Hung at leaf level, each SRAM clock pin arrived after the registers that
# write it, by up to 54 ps at FF at u_avg_odd (run 11), and every input of
# the macro paid that lag in hold buffers. The feed of each pin's buffer
# moves up the register tree while the pin arrives more than 5 ps after the
# mean clock arrival of the registers that launch into its inputs, and a
# delay buffer goes in front of it while it is more than 10 ps early. Both
# are read at FF, where hold binds. The register file macros time write
# pins to wclk and read pins to rclk.
proc sram_launch_arrival {inst clock_pin} {
  set clock_pins {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      lappend clock_pins [[$iterm getMTerm] getName]
    }
  }
  set prefix [string index $clock_pin 0]
  set inputs {}
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction==input"] {
    set name [get_property $pin lib_pin_name]
    if {$name in $clock_pins} {
      continue
    }
    if {[llength $clock_pins] == 1 || [string index $name 0] eq $prefix} {
      lappend inputs $pin
    }
  }
  set total 0.0
  set count 0
  foreach start [get_fanin -flat -startpoints_only -to $inputs] {
    if {[get_property $start is_clock]} {
      set total [expr {$total + [get_property $start arrival_min_rise]}]
      incr count
    }
  }
  return [expr {$count ? $total / $count : ""}]
}

set sram_targets [dict create]
foreach entry $sram_clock_pins {
  lassign $entry inst_name pin_name
  set inst [$block findInst $inst_name]
  set target [sram_launch_arrival $inst $pin_name]
  if {$target ne ""} {
    dict set sram_targets "$inst_name/$pin_name" [list $inst $pin_name $target none]
  }
}
# Every arrival of a step is read before any of its edits, because a timing
# query after an odb connect without a new estimate stops with EST-0104.
for {set step 0} {$step < 8 && [dict size $sram_targets] > 0} {incr step} {
  set arrivals [dict create]
  dict for {key entry} $sram_targets {
    lassign $entry inst pin_name
    dict set arrivals $key [get_property [get_pins -of_objects [get_cells [$inst getName]] -filter "lib_pin_name == $pin_name"] arrival_min_rise]
  }
  dict for {key entry} $sram_targets {
    lassign $entry inst pin_name target last
    set iterm   [$inst findITerm $pin_name]
    set arrival [dict get $arrivals $key]
    set lag     [expr {$arrival - $target}]
    set buffer  [[[$iterm getNet] getFirstOutput] getInst]
    set feed    [[$buffer findITerm A] getNet]
    set parent  [[$feed getFirstOutput] getInst]
    set action  none
    if {$lag > 5.0 && $last ne "delay" && [string match BUF* [[$parent getMaster] getName]]} {
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect [[$parent findITerm A] getNet]
      set action up
    } elseif {$lag < -10.0} {
      lassign [$buffer getLocation] x y
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_L \
        -load_pins [get_pins -of_objects [get_cells [$buffer getName]] -filter "direction==input"] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name sram_clock_delay_$step -net_name sram_clock_delay_net
      set action delay
    }
    puts "post_cts: $key at [format %.1f $arrival] ps, launch registers at [format %.1f $target] ps, [expr {$action eq "none" ? "kept" : $action}]"
    if {$action eq "none"} {
      dict unset sram_targets $key
    } else {
      dict set sram_targets $key [list $inst $pin_name $target $action]
    }
  }
  detailed_placement
  estimate_parasitics -placement
}

# ---- Port registers --------------------------------------------------------

# Sign-off holds the clk registers on port paths within 5% of the period
# of their mean arrival at every corner. In run 17 the leaf of four of the
# coefficient port registers stood 115 um from the level-4 buffer that
# feeds it, whose net also carries leaf copies, and its registers arrived
# 52.8 ps after the mean at SS. A leaf of port registers that arrives more
# than 30 ps after the mean of all clk registers at SS, on this estimate,
# is fed from one level higher, which saves that buffer's delay.
proc port_register_insts {} {
  set insts [dict create]
  set inputs {}
  set outputs {}
  # Clocks, resets and scan ports are not port paths of the functional mode.
  foreach port [all_inputs] {
    if {![string match {*clk} [get_property $port name]] && ![string match {*rst_n} [get_property $port name]]
        && ![string match {scan_*} [get_property $port name]]} {
      lappend inputs $port
    }
  }
  foreach port [all_outputs] {
    if {![string match {scan_*} [get_property $port name]]} {
      lappend outputs $port
    }
  }
  foreach pin [get_pins -quiet [get_fanout -flat -endpoints_only -from $inputs]] {
    if {[get_property $pin name] eq "D"} {
      dict set insts [[sta::sta_to_db_pin $pin] getInst] 1
    }
  }
  foreach pin [get_pins -quiet [get_fanin -flat -startpoints_only -to $outputs]] {
    if {[get_property $pin name] eq "CLK"} {
      dict set insts [[sta::sta_to_db_pin $pin] getInst] 1
    }
  }
  return [dict keys $insts]
}

proc clk_mean_late {} {
  set total 0.0
  set count 0
  foreach pin [get_pins -of_objects [all_registers -clock clk] -filter "is_clock==1"] {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$total / $count}]
}

set port_insts [port_register_insts]
puts "post_cts: [llength $port_insts] port registers"
for {set step 0} {$step < 2} {incr step} {
  set mean  [clk_mean_late]
  set late  [dict create]
  foreach inst $port_insts {
    set clock_iterm [$inst findITerm CLK]
    if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} {
      continue
    }
    set leaf [[[$clock_iterm getNet] getFirstOutput] getInst]
    if {![string match BUF* [[$leaf getMaster] getName]]} {
      continue
    }
    set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock==1"]
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival > $mean + 30.0} {
      dict set late [$leaf getName] [format %.1f $arrival]
    }
  }
  if {![dict size $late]} {
    break
  }
  dict for {name arrival} $late {
    set leaf   [$block findInst $name]
    set feed   [[$leaf findITerm A] getNet]
    set parent [[$feed getFirstOutput] getInst]
    if {![string match BUF* [[$parent getMaster] getName]]} {
      puts "post_cts: port register leaf $name at $arrival ps (mean [format %.1f $mean]), parent [$parent getName] is no buffer, kept"
      continue
    }
    [$leaf findITerm A] disconnect
    [$leaf findITerm A] connect [[$parent findITerm A] getNet]
    puts "post_cts: port register leaf $name at $arrival ps (mean [format %.1f $mean] at SS), fed above [$parent getName]"
  }
  estimate_parasitics -placement
}

# ---- Scan chains in arrival order ------------------------------------------

source $::env(FLOW_SCRIPTS)/scan_restitch.tcl
estimate_parasitics -placement

# ---- Repair ----------------------------------------------------------------

# The clock gates moved to their sinks before the tree, which lengthens the
# nets to their enable pins; run 08's sign-off read data pin slew over the
# limit at all three corners. Slew and load are repaired again here, with
# the flow's slew margin, before timing.
repair_design_helper

# Hold is repaired after global routing, whose parasitics are closer to the
# routed ones than the placement estimate (post_global_route.tcl).
repair_timing_helper -setup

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
