# ----------------------------------------------------------------------------
# scan_restitch.tcl
# Scan chains walked again by clock arrival, after the tree
# ----------------------------------------------------------------------------

# The chains of the placement stitch follow location only, so a link often
# joins flops under different clock gates, and a QN-to-SI link has no delay
# to absorb their skew: run 11 found hold buffers on 2,018 of the 2,750
# links between gated branches and on none of the 2,939 links within one
# leaf. Here each chain is walked again through its own flops, keeping
# links inside a leaf or from a later leaf into an earlier one wherever a
# near flop allows it.

package require json

set block [ord::get_db_block]
set chain_file [file join $::env(RESULTS_DIR) scan_chains.json]
set handle [open $chain_file]
set described [dict get [json::json2dict [read $handle]] chains]
close $handle

# ---- Flops -----------------------------------------------------------------

set by_name [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set by_name [string map {\\ ""} [$inst getName]] $inst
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

# Clock pin arrivals at FF, the corner that binds hold, and for each flop
# the clock cells above it, leaf first
set arrival [dict create]
foreach pin [get_pins -of_objects [all_registers] -filter "is_clock==1"] {
  dict set arrival [[sta::sta_to_db_pin $pin] getInst] [get_property $pin arrival_min_rise]
}
set node_arrival [dict create]
set ancestors [dict create]
foreach inst [dict values $by_name] {
  set path {}
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL" && ![llength [$net getBTerms]]} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    set name [$cell getName]
    lappend path $name
    if {![dict exists $node_arrival $name]} {
      set output [get_pins -of_objects [get_cells $name] -filter "direction==output"]
      dict set node_arrival $name [get_property [lindex $output 0] arrival_min_rise]
    }
    set input [$cell findITerm A]
    if {$input eq "NULL"} {
      set input [$cell findITerm CLK]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  dict set ancestors $inst $path
}

# Hold on a QN-to-SI link at FF, less a constant: the launch clock's early
# arrival after the last clock cell that both flops share, against the
# capture clock's late arrival after it. The 5% derates make the late
# arrival 1.05/0.95 of the early one, and the shared part is credited
# back. On the tree database of run 16 (trial 1) the hold slack at FF was
# this figure plus 14 to 23 ps for half the links, and plus 12 ps or more for
# nine in ten links between leaves (runs/16).
proc link_hold {launch capture} {
  upvar 1 arrival arrival node_arrival node_arrival ancestors ancestors shared shared
  set key "[lindex [dict get $ancestors $launch] 0] [lindex [dict get $ancestors $capture] 0]"
  if {![dict exists $shared $key]} {
    set common_arrival 0.0
    set capture_path [dict get $ancestors $capture]
    foreach name [dict get $ancestors $launch] {
      if {$name in $capture_path} {
        set common_arrival [dict get $node_arrival $name]
        break
      }
    }
    dict set shared $key $common_arrival
  }
  set common [dict get $shared $key]
  return [expr {([dict get $arrival $launch] - $common) - 1.05 / 0.95 * ([dict get $arrival $capture] - $common)}]
}

proc flop_distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Each chain keeps its flops and its first flop from the placement stitch,
# whose links are short, and is walked again from there, among the first
# 256 flops not yet taken in the placement order:
#   1. the nearest flop of the same clock leaf within 10 um, since a link
#      inside a leaf needs no hold cell, however long;
#   2. else the nearest flop within 10 um whose link figure above is at
#      least -2 ps, which leaves 10 ps of hold slack for nine links in ten;
#   3. else the nearest flop, whose link may need a hold cell.
# Orders of the same placed tree, by link length and by links under
# -2 ps (runs/16): placement stitch 12.3 mm and 3,323; this walk 17.0 mm
# and 1,061; every leaf whole, latest first in 4 ps windows (run 15)
# 41.4 mm and 653, which slowed the detailed route.
set lookahead 256
set radius    [expr {round(10.0 * [$block getDbUnitsPerMicron])}]
set least     -2.0
set shared    [dict create]

proc local_walk {members} {
  upvar 1 arrival arrival node_arrival node_arrival ancestors ancestors shared shared
  upvar 1 lookahead lookahead radius radius least least
  set left  [lrange $members 1 end]
  set order [list [lindex $members 0]]
  while {[llength $left]} {
    set here [lindex $order end]
    set leaf [lindex [dict get $ancestors $here] 0]
    set best_leaf -1
    set best_leaf_distance 1e30
    set best_easy -1
    set best_easy_distance 1e30
    set best_any -1
    set best_any_distance 1e30
    set end [expr {min($lookahead, [llength $left]) - 1}]
    for {set position 0} {$position <= $end} {incr position} {
      set candidate [lindex $left $position]
      set distance  [flop_distance $here $candidate]
      if {$distance < $best_any_distance} {
        set best_any $position
        set best_any_distance $distance
      }
      if {$distance > $radius} {
        continue
      }
      if {[lindex [dict get $ancestors $candidate] 0] eq $leaf} {
        if {$distance < $best_leaf_distance} {
          set best_leaf $position
          set best_leaf_distance $distance
        }
      } elseif {$distance < $best_easy_distance && [link_hold $here $candidate] >= $least} {
        set best_easy $position
        set best_easy_distance $distance
      }
    }
    set best [expr {$best_leaf >= 0 ? $best_leaf : ($best_easy >= 0 ? $best_easy : $best_any)}]
    lappend order [lindex $left $best]
    set left [lreplace $left $best $best]
  }
  return $order
}

# A chain must not end on a reset synchronizer's first stage, whose D is
# asynchronous, so such a flop trades places with the one before it.
set chains {}
set late_links 0
foreach chain $described {
  set members [lmap name [dict get $chain flops] {dict get $by_name $name}]
  set members [local_walk $members]
  if {[lindex $members end] in $first_stage} {
    set members [concat [lrange $members 0 end-2] [list [lindex $members end] [lindex $members end-1]]]
  }
  foreach launch [lrange $members 0 end-1] capture [lrange $members 1 end] {
    if {[lindex [dict get $ancestors $launch] 0] ne [lindex [dict get $ancestors $capture] 0]
        && [link_hold $launch $capture] < $least} {
      incr late_links
    }
  }
  lappend chains [list [dict get $chain index] [dict get $chain clock] $members]
}
set chains [lsort -integer -index 0 $chains]
puts "scan_restitch: $late_links links between leaves under $least ps"

# ---- Stitch ----------------------------------------------------------------

# The net on the scan_in side of each chain, and the cell input on the
# scan_out side, are kept from the placement stitch with any port and
# repair buffers between them and the ports. The walk back from the port
# stops at a net that has loads besides the scan-out path: a repair buffer
# on the last flop's output can also drive that flop's logic, and moving
# its input to the new last flop changed a register's next state in run 17
# (u_regfile.g_init[7].real_part[13], found by sign-off's equivalence).
set heads [dict create]
set tails [dict create]
foreach chain $described {
  set index [dict get $chain index]
  set first [dict get $by_name [lindex [dict get $chain flops] 0]]
  dict set heads $index [[$first findITerm SI] getNet]

  set net  [[$block findBTerm "scan_out\[$index\]"] getNet]
  set tail ""
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$tail ne "" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 2} {
      break
    }
    set driver [[$net getFirstOutput] getInst]
    if {[string match SDFH* [[$driver getMaster] getName]]} {
      break
    }
    set tail [$driver findITerm A]
    set net  [$tail getNet]
  }
  if {$tail eq ""} {
    error "scan_restitch: scan_out\[$index\] has no buffer between it and its last flop"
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
