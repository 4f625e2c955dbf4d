# ----------------------------------------------------------------------------
# scan_stitch.tcl
# Eight scan chains stitched by placement
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Walks back from a net through buffers, inverters and clock gates to the
# input port that drives it, and returns the port name or an empty string.
proc source_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst   [$driver getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

set flops       [dict create clk {} axil_clk {}]
set first_stage {}
set gates       0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match ICG* $master_name]} {
    if {[source_port [[$inst findITerm SE] getNet]] ne "scan_en"} {
      error "scan_stitch: clock gate [$inst getName] has SE off scan_en"
    }
    incr gates
    continue
  }
  if {![string match SDFH* $master_name]} {
    continue
  }

  set clock [source_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $flops $clock]} {
    error "scan_stitch: [$inst getName] is clocked from '$clock', not clk or axil_clk"
  }
  if {[source_port [[$inst findITerm SE] getNet]] ne "scan_en"} {
    error "scan_stitch: [$inst getName] has SE off scan_en"
  }
  if {[source_port [[$inst findITerm D] getNet]] in {rst_n axil_rst_n}} {
    lappend first_stage $inst
  }
  dict lappend flops $clock $inst
}

# ----------------------------------------------------------------------------
# Chain split
# ----------------------------------------------------------------------------

# Chains never mix clocks. The split between clk and axil_clk is the one with
# the shortest longest chain.
set chain_count [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] scan_in*]]
set clk_flops   [llength [dict get $flops clk]]
set axil_flops  [llength [dict get $flops axil_clk]]
set best        {}
for {set axil_chains 1} {$axil_chains < $chain_count} {incr axil_chains} {
  set clk_chains [expr {$chain_count - $axil_chains}]
  set longest    [expr {max(($clk_flops + $clk_chains - 1) / $clk_chains, ($axil_flops + $axil_chains - 1) / $axil_chains)}]
  if {$best eq "" || $longest < [lindex $best 1]} {
    set best [list $axil_chains $longest]
  }
}
set axil_chains [lindex $best 0]
set split       [dict create clk [expr {$chain_count - $axil_chains}] axil_clk $axil_chains]

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

# Rows of 2.16 um walked from the south, alternately east and west
proc serpentine {members} {
  set band  [expr {round(2.16 * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set keyed {}
  foreach member $members {
    lassign $member inst x y
    set row [expr {$y / $band}]
    lappend keyed [list $inst $row [expr {$row % 2 ? -$x : $x}]]
  }
  return [lmap item [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {lindex $item 0}]
}

# Each clock's flops are cut into as many vertical strips as it has chains,
# equal in count. A chain climbs the west half of its strip and comes back
# down the east half, so both of its ends lie near the scan pins.
set chains {}
foreach clock {clk axil_clk} {
  set placed {}
  foreach inst [dict get $flops $clock] {
    set box [$inst getBBox]
    lappend placed [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set placed [lsort -integer -index 1 $placed]
  set strips [dict get $split $clock]
  set total  [llength $placed]
  for {set strip 0} {$strip < $strips} {incr strip} {
    set members [lrange $placed [expr {$strip * $total / $strips}] [expr {($strip + 1) * $total / $strips - 1}]]
    set half    [expr {[llength $members] / 2}]
    set order   [concat [serpentine [lrange $members 0 [expr {$half - 1}]]] \
                        [lreverse [serpentine [lrange $members $half end]]]]

    # A chain must not end on a reset synchronizer's first stage, whose D is
    # asynchronous, so the last other flop moves to the end.
    set position [expr {[llength $order] - 1}]
    while {$position >= 0 && [lindex $order $position] in $first_stage} {
      incr position -1
    }
    if {$position < 0} {
      error "scan_stitch: a $clock chain holds only reset synchronizer first stages"
    }
    set order [concat [lreplace $order $position $position] [list [lindex $order $position]]]
    lappend chains [list $clock $order]
  }
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create [ord::get_db_block] "scan_[$inst getId]_$pin"]
  }
  return [$iterm getNet]
}

set index 0
foreach chain $chains {
  lassign $chain clock order

  # Scan input
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  if {[$scan_in getNet] eq "NULL"} {
    $scan_in connect [odb::dbNet_create $block "scan_in\[$index\]"]
  }
  set previous [$scan_in getNet]
  foreach inst $order {
    set scan_data [$inst findITerm SI]
    $scan_data disconnect
    $scan_data connect $previous
    set previous [output_net $inst QN]
  }

  # Scan output
  # The RTL ties scan_out low, from a tie cell on the port net or behind the
  # port buffer. The last QN takes the tie cell's place, and the cell goes.
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set tie_net  [$scan_out getNet]
  set driver   [driver_of $tie_net]
  if {$driver ne "" && ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        set buffer_input $iterm
      }
    }
    set tie_net [$buffer_input getNet]
    $buffer_input disconnect
    $buffer_input connect $previous
  } else {
    # No port buffer: one goes between the last flop and the port, at the
    # pin, so that the port is driven by a buffer, as the electrical rules
    # ask of every output. It is not made dont_touch, since repair_design
    # must still be free to buffer the flop's other loads in front of it.
    set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
    set buffer [odb::dbInst_create $block $master "scan_out_buffer_$index"]
    $scan_out disconnect
    set port_net [odb::dbNet_create $block "scan_out_port_$index"]
    $scan_out connect $port_net
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $port_net
    set pin_box [[lindex [$scan_out getBPins] 0] getBBox]
    set core    [$block getCoreArea]
    set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], [$pin_box xMin]))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], [$pin_box yMin]))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  set tie [driver_of $tie_net]
  if {$tie ne "" && ![string match TIE* [[[$tie getInst] getMaster] getName]]} {
    error "scan_stitch: scan_out\[$index\] is driven by [[$tie getInst] getName], not a tie cell"
  }
  if {$tie ne "" && [llength [$tie_net getITerms]] + [llength [$tie_net getBTerms]] == 1} {
    odb::dbInst_destroy [$tie getInst]
  }
  if {[llength [$tie_net getITerms]] + [llength [$tie_net getBTerms]] == 0} {
    odb::dbNet_destroy $tie_net
  }
  incr index
}

# ----------------------------------------------------------------------------
# Chain file
# ----------------------------------------------------------------------------

# Chains run from scan_in[i] to scan_out[i]. Each SI takes the QN of the flop
# before it, so flop k of a chain holds the shifted-in bit inverted k times,
# and the chain's output is inverted when its length is odd. Flop names are
# the netlist's escaped identifiers without odb's backslashes.
set chain_file [file join $::env(RESULTS_DIR) scan_chains.json]
set stream     [open $chain_file w]
puts $stream "\{\n  \"design\": \"$::env(DESIGN_NAME)\",\n  \"chains\": \["
set index 0
foreach chain $chains {
  lassign $chain clock order
  set names  [lmap inst $order {string cat "\"" [string map {\\ "" \" \\\"} [$inst getName]] "\""}]
  set length [llength $order]
  puts $stream [format "    \{\"index\": %d, \"clock\": \"%s\", \"scan_in\": \"scan_in\[%d\]\", \"scan_out\": \"scan_out\[%d\]\", \"length\": %d, \"output_inverted\": %s,\n     \"flops\": \[%s\]\}%s" \
    $index $clock $index $index $length [expr {$length % 2 ? "true" : "false"}] \
    [join $names ", "] [expr {$index < [llength $chains] - 1 ? "," : ""}]]
  puts "scan_stitch: chain $index on $clock, $length flops"
  incr index
}
puts $stream "  \]\n\}"
close $stream

puts "scan_stitch: $clk_flops clk and $axil_flops axil_clk flops in $chain_count chains, $gates clock gates on scan_en, chains in $chain_file"
