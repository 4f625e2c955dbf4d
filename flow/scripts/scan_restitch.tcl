# ----------------------------------------------------------------------------
# scan_restitch.tcl
# Scan chains stitched again in clock arrival order
# ----------------------------------------------------------------------------

# The chains of the placement stitch follow location only, so a link often
# joins flops under different clock gates, and a QN-to-SI link has no delay
# to absorb their skew: run 11 found hold buffers on 2,018 of the 2,750
# links between gated branches and on none of the 2,939 links within one
# leaf. Here each clock's flops are ordered by the clock arrival of their
# leaf, latest first, so every link stays within a leaf or is launched
# from a later leaf than the one that captures it.

package require json

set block [ord::get_db_block]
set chain_file [file join $::env(RESULTS_DIR) scan_chains.json]
set handle [open $chain_file]
set described [dict get [json::json2dict [read $handle]] chains]
close $handle

# ---- Flops by chain and clock ----------------------------------------------

set by_name [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set by_name [string map {\\ ""} [$inst getName]] $inst
  }
}

set chain_clock [dict create]
set flops [dict create clk {} axil_clk {}]
foreach chain $described {
  dict set chain_clock [dict get $chain index] [dict get $chain clock]
  foreach name [dict get $chain flops] {
    dict lappend flops [dict get $chain clock] [dict get $by_name $name]
  }
}

# Reset synchronizer first stages, whose D comes from a reset port
set first_stage {}
foreach pin [get_pins -quiet [get_fanout -flat -endpoints_only -from [get_ports {rst_n axil_rst_n}]]] {
  if {[get_property $pin name] eq "D"} {
    lappend first_stage [[sta::sta_to_db_pin $pin] getInst]
  }
}

# ---- Order -----------------------------------------------------------------

# Rows of 2.16 um walked from the south, alternately east and west
proc serpentine_order {insts} {
  set band  [expr {round(2.16 * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set keyed {}
  foreach inst $insts {
    set box [$inst getBBox]
    set x   [expr {([$box xMin] + [$box xMax]) / 2}]
    set row [expr {([$box yMin] + [$box yMax]) / 2 / $band}]
    lappend keyed [list $inst $row [expr {$row % 2 ? -$x : $x}]]
  }
  return [lmap item [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {lindex $item 0}]
}

# Clock pin arrivals at FF, the corner that binds hold
set arrival [dict create]
foreach pin [get_pins -of_objects [all_registers] -filter "is_clock==1"] {
  dict set arrival [[sta::sta_to_db_pin $pin] getInst] [get_property $pin arrival_min_rise]
}

# Leaves are taken latest first in windows of 4 ps, and within a window in
# nearest-neighbour order, since an order by arrival alone sends links
# across the die: a trial put 566 repair buffers on the long links. A link
# inside a window can run from an earlier leaf into a later one by at most
# the window, which the 10 ps repair margin covers.
set window 4.0
set orders [dict create]
foreach clock {clk axil_clk} {
  set leaves [dict create]
  foreach inst [dict get $flops $clock] {
    set leaf [[[[$inst findITerm CLK] getNet] getFirstOutput] getInst]
    dict lappend leaves [$leaf getName] $inst
  }
  set ranked {}
  dict for {leaf members} $leaves {
    set total 0.0
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $members {
      set total [expr {$total + [dict get $arrival $inst]}]
      lassign [$inst getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $members]
    lappend ranked [list $leaf [expr {$total / $count}] $members [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  }
  set ranked [lsort -real -decreasing -index 1 $ranked]

  set order {}
  set here_x 0.0
  set here_y 0.0
  while {[llength $ranked]} {
    set limit [expr {[lindex $ranked 0 1] - $window}]
    set open  {}
    while {[llength $ranked] && [lindex $ranked 0 1] >= $limit} {
      lappend open [lindex $ranked 0]
      set ranked [lrange $ranked 1 end]
    }
    while {[llength $open]} {
      set best 0
      set best_distance 1e30
      for {set position 0} {$position < [llength $open]} {incr position} {
        set entry    [lindex $open $position]
        set distance [expr {abs([lindex $entry 3] - $here_x) + abs([lindex $entry 4] - $here_y)}]
        if {$distance < $best_distance} {
          set best $position
          set best_distance $distance
        }
      }
      set entry [lindex $open $best]
      set open  [lreplace $open $best $best]
      lappend order {*}[serpentine_order [lindex $entry 2]]
      set here_x [lindex $entry 3]
      set here_y [lindex $entry 4]
    }
  }
  dict set orders $clock $order
  puts "scan_restitch: $clock [llength $order] flops on [dict size $leaves] leaves"
}

# Each clock's order is cut into its chains in equal parts. A chain must not
# end on a reset synchronizer's first stage, whose D is asynchronous, so
# such a flop trades places with the one before it.
set chains {}
foreach clock {clk axil_clk} {
  set indices {}
  dict for {index owner} $chain_clock {
    if {$owner eq $clock} {
      lappend indices $index
    }
  }
  set indices [lsort -integer $indices]
  set order [dict get $orders $clock]
  set total [llength $order]
  set count [llength $indices]
  set part  -1
  foreach index $indices {
    incr part
    set members [lrange $order [expr {$part * $total / $count}] [expr {($part + 1) * $total / $count - 1}]]
    if {[lindex $members end] in $first_stage} {
      set members [concat [lrange $members 0 end-2] [list [lindex $members end] [lindex $members end-1]]]
    }
    lappend chains [list $index $clock $members]
  }
}
set chains [lsort -integer -index 0 $chains]

# ---- Stitch ----------------------------------------------------------------

# The net on the scan_in side of each chain, and the cell input on the
# scan_out side, are kept from the placement stitch with any port and
# repair buffers between them and the ports.
set heads [dict create]
set tails [dict create]
foreach chain $described {
  set index [dict get $chain index]
  set first [dict get $by_name [lindex [dict get $chain flops] 0]]
  dict set heads $index [[$first findITerm SI] getNet]

  set net [[$block findBTerm "scan_out\[$index\]"] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [[$net getFirstOutput] getInst]
    if {[string match SDFH* [[$driver getMaster] getName]]} {
      break
    }
    set tail [$driver findITerm A]
    set net  [$tail getNet]
  }
  dict set tails $index $tail
}

foreach inst [dict values $by_name] {
  [$inst findITerm SI] disconnect
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create [ord::get_db_block] "scan_[$inst getId]_QN"]
  }
  return [$iterm getNet]
}

foreach chain $chains {
  lassign $chain index clock members
  set previous [dict get $heads $index]
  foreach inst $members {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }
  set tail [dict get $tails $index]
  $tail disconnect
  $tail connect $previous
}

# Buffers that served only the old links drive nothing now. The tree
# builder's dummy loads also drive nothing, but sit on clock nets.
set removed 0
for {set pass 0} {$pass < 16} {incr pass} {
  set dead {}
  foreach inst [$block getInsts] {
    if {![string match {BUF*} [[$inst getMaster] getName]] || [string match clkload* [$inst getName]]} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    if {$input eq "NULL" || [$input getSigType] eq "CLOCK"} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
      lappend dead $inst
    }
  }
  if {![llength $dead]} {
    break
  }
  foreach inst $dead {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# ---- Chain file ------------------------------------------------------------

# Same layout as the placement stitch writes, which the scan shift
# simulation and the floorplan check read.
set stream [open $chain_file w]
puts $stream "\{\n  \"design\": \"$::env(DESIGN_NAME)\",\n  \"chains\": \["
foreach chain $chains {
  lassign $chain index clock members
  set names  [lmap inst $members {string cat "\"" [string map {\\ "" \" \\\"} [$inst getName]] "\""}]
  set length [llength $members]
  puts $stream [format "    \{\"index\": %d, \"clock\": \"%s\", \"scan_in\": \"scan_in\[%d\]\", \"scan_out\": \"scan_out\[%d\]\", \"length\": %d, \"output_inverted\": %s,\n     \"flops\": \[%s\]\}%s" \
    $index $clock $index $index $length [expr {$length % 2 ? "true" : "false"}] \
    [join $names ", "] [expr {$index < [llength $chains] - 1 ? "," : ""}]]
  puts "scan_restitch: chain $index on $clock, $length flops"
}
puts $stream "  \]\n\}"
close $stream
puts "scan_restitch: chains rewritten in $chain_file, $removed buffers of the old links removed"
