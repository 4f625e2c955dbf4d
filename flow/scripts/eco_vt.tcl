# ----------------------------------------------------------------------------
# eco_vt.tcl
# Last setup repair on the routed block by threshold-voltage swaps only
# ----------------------------------------------------------------------------
# usage: make eco   (runs inside the ORFS environment, after the repaired
#                    database has been extracted to 5_4_eco_hold_after.spef;
#                    flow/scripts/eco_vt_apply.py then makes the swaps)
#
# The repair of eco_repair.tcl is judged on estimated parasitics for the new
# nets, and the route of the touched nets that follows can cost a few ps of
# setup: in runs/19 the repair reached +5.8 ps at SS and the routed result
# read -0.6 ps on one term accumulate endpoint. This session reads the
# extracted parasitics of that result and chooses setup repairs that swap a
# cell to a faster flavor of the same cell only. Flavors of an ASAP7 cell
# share their outline and pin shapes, so every wire stays valid and no
# route is needed. In this session a swap takes the wires off the cell's
# nets (5 nets in runs/19, with or without an open incremental global
# route, which it needs to run at all), so the session writes no database:
# it writes the chosen swaps to 5_4_eco_vt.swaps, one line per cell (name,
# old cell, new cell), and eco_vt_apply.py makes them on the routed
# database with every wire kept. An empty file means no setup violation.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_hold.odb 5_4_eco_hold.sdc

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PRE_FINAL_REPORT_TCL)
source $::env(FLOW_SCRIPTS)/eco_figures.tcl

set spef [file join $::env(RESULTS_DIR) 5_4_eco_hold_after.spef]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

# Sign-off read the same setup slack as the flow after this stage in
# runs/17 (+14.2 ps); 3 ps allows for small differences.
set margin [expr {[info exists ::env(ECO_VT_SETUP_MARGIN)] ? $::env(ECO_VT_SETUP_MARGIN) : 3}]

set swaps_file [file join $::env(RESULTS_DIR) 5_4_eco_vt.swaps]
eco_figures vt_before
if {$::eco_setup == 0} {
  puts "eco_vt: no setup violation; no swap"
  close [open $swaps_file w]
  exit
}

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getMaster]
}

set_dont_use $::env(DONT_USE_CELLS)
# Without an open incremental global route the swap stops with a
# segmentation fault in the global router's callback (runs/19).
global_route -start_incremental
repair_timing -setup -sequence vt_swap -setup_margin $margin -verbose

# Every cell is still there, and each changed one is the same cell in
# another flavor with the same outline.
proc cell_stem {name} {
  if {![regexp {^(.*)_ASAP7_75t_(L|R|SL)$} $name -> stem]} {
    error "eco_vt: $name is not a cell of the kit's three flavors"
  }
  return $stem
}
set lines {}
set count 0
foreach inst [$block getInsts] {
  incr count
  set name [$inst getName]
  if {![dict exists $before $name]} {
    error "eco_vt: $name was added by the repair"
  }
  set old [dict get $before $name]
  set new [$inst getMaster]
  if {[$old getName] eq [$new getName]} {
    continue
  }
  if {[cell_stem [$old getName]] ne [cell_stem [$new getName]] ||
      [$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
    error "eco_vt: $name changed from [$old getName] to [$new getName]"
  }
  lappend lines "$name [$old getName] [$new getName]"
}
if {$count != [dict size $before]} {
  error "eco_vt: [expr {[dict size $before] - $count}] cells were removed by the repair"
}
eco_figures vt_chosen
set handle [open $swaps_file w]
foreach line $lines {
  puts $handle $line
  puts "eco_vt: swap $line"
}
close $handle
puts "eco_vt: [llength $lines] swaps written to 5_4_eco_vt.swaps"
