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
