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

# Clock pin arrivals at FF, the corner that binds hold
set arrival [dict create]
foreach pin [get_pins -of_objects [all_registers] -filter "is_clock==1"] {
  dict set arrival [[sta::sta_to_db_pin $pin] getInst] [get_property $pin arrival_min_rise]
}

# Each chain keeps its flops and its first flop from the placement stitch,
# whose links are short, and is walked again from there. The next flop is
# the nearest among the first 64 not yet taken, in the placement order,
# whose clock arrives at most 8 ps after the current one's: such a link
# stays inside a leaf or runs from a later leaf into an earlier one, or
# into one at most 8 ps later. On the tree database of run 14 (trial B) a
# direct link had 22 to 28 ps of hold slack at FF plus its skew, so 8 ps
# leaves the 10 ps repair margin. Where no such flop is left in the
# window, the walk goes on at the nearest one and that link may need a
# hold cell. On the same database the placement stitch had 207 links over
# 8 ps and 12.3 mm of links; this walk has 7 such links and 11.5 mm; the
# order by leaf arrival in 4 ps windows of run 15 had none, but 41.4 mm,
# which slowed the detailed route (runs/15, runs/16).
set lookahead 64
set tolerance 8.0

proc flop_distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc local_walk {members arrival lookahead tolerance} {
  set left  [lrange $members 1 end]
  set order [list [lindex $members 0]]
  while {[llength $left]} {
    set here  [lindex $order end]
    set limit [expr {[dict get $arrival $here] + $tolerance}]
    set best -1
    set best_distance 1e30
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
      if {[dict get $arrival $candidate] <= $limit && $distance < $best_distance} {
        set best $position
        set best_distance $distance
      }
    }
    if {$best < 0} {
      set best $best_any
    }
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
  set members [local_walk $members $arrival $lookahead $tolerance]
  if {[lindex $members end] in $first_stage} {
    set members [concat [lrange $members 0 end-2] [list [lindex $members end] [lindex $members end-1]]]
  }
  foreach launch [lrange $members 0 end-1] capture [lrange $members 1 end] {
    if {[dict get $arrival $capture] > [dict get $arrival $launch] + $tolerance} {
      incr late_links
    }
  }
  lappend chains [list [dict get $chain index] [dict get $chain clock] $members]
}
set chains [lsort -integer -index 0 $chains]
puts "scan_restitch: $late_links links captured more than $tolerance ps after their launch"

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
