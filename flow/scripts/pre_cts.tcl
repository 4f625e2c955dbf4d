# ----------------------------------------------------------------------------
# pre_cts.tcl
# Clock wire model and SRAM clock pins before the tree
# ----------------------------------------------------------------------------

# Tree wires are routed on M5, whose resistance is far below the platform's
# default estimate for clock nets.
set_wire_rc -clock -layer M5

# The tree builder puts macros on a tree of their own that arrives far from
# the registers. The SRAM clock pins are taken off the clock net here and
# joined to the register tree after it is built.
global sram_clock_pins
set sram_clock_pins {}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "pre_cts: [llength $sram_clock_pins] SRAM clock pins held off the tree"

# ---- Clock gates at their registers ----------------------------------------

# The placer leaves a clock gate near the logic of its enable, up to 40 um
# from its registers, and the tree builder then grows the gated branch from
# there: leaf buffers stood 40 to 60 um from their flops, whose clock slew
# broke the 60 ps limit at TT (runs/06). Each gate goes to the centroid of
# the pins it clocks, so that its branch is built among them; the longer
# enable wire is a data net and is repaired with the rest after the tree.
set moved 0
set total_shift 0.0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$gated getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {$count == 0} {
    continue
  }
  lassign [$inst getLocation] old_x old_y
  set new_x [expr {int($sum_x / $count) - [[$inst getMaster] getWidth] / 2}]
  set new_y [expr {int($sum_y / $count) - [[$inst getMaster] getHeight] / 2}]
  $inst setLocation $new_x $new_y
  set total_shift [expr {$total_shift + abs($new_x - $old_x) + abs($new_y - $old_y)}]
  incr moved
}
detailed_placement
check_placement
puts "pre_cts: $moved clock gates moved to their registers, [format %.1f [expr {$moved ? $total_shift / $moved / 1000.0 : 0}]] um on average"
