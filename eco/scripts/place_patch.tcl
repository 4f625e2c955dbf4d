# ----------------------------------------------------------------------------
# place_patch.tcl
# Hold repair, placement of new cells, touched nets unrouted
# ----------------------------------------------------------------------------

package require json

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT).odb $::env(ECO_INPUT).sdc

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]

# The patched netlist, as the functional patch left it
write_verilog [file join $::env(RESULTS_DIR) $::env(ECO_INPUT).v]

set block [ord::get_db_block]
set handle [open [file join $::env(RESULTS_DIR) $::env(ECO_INPUT).json]]
set patch [json::json2dict [read $handle]]
close $handle
set started [clock seconds]

# ---- Hold ------------------------------------------------------------------

# The start's extracted parasitics hold for every net that kept its pins;
# the patch's nets have none yet, which makes their data paths faster than
# routed ones, so hold repaired on them errs toward safety. A margin of
# 9 ps, under the start's worst hold of 9.7 ps, reaches only the paths
# that the patch made. The repair on the extracted route follows.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_START_SPEF)
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental

set_dont_use $::env(DONT_USE_CELLS)
repair_timing -setup -setup_margin 0 -match_cell_footprint -skip_buffer_removal -verbose
set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 9 -setup_margin 0 -skip_buffer_removal -verbose

# ---- Placement -------------------------------------------------------------

# Only the cells that the patch and the hold repair added move; every
# other cell is locked around the legalizer and placed again after it.
set new_cells [dict create]
foreach name [dict get $patch cells_added] {
  dict set new_cells $name 1
}
set repair_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    dict set new_cells [$inst getName] 1
    lappend repair_cells $inst
  }
}

# Fill beside each repair cell goes, as the patch cleared it beside its own.
set clearance [expr {round(2.0 * [$block getDbUnitsPerMicron])}]
set windows {}
foreach inst $repair_cells {
  set box [$inst getBBox]
  lappend windows [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
                        [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
}
set fill_removed 0
foreach inst [$block getInsts] {
  if {[llength $windows] == 0} {
    break
  }
  if {![[$inst getMaster] isFiller]} {
    continue
  }
  set box [$inst getBBox]
  foreach window $windows {
    lassign $window x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      odb::dbInst_destroy $inst
      incr fill_removed
      break
    }
  }
}

set resized 0
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $new_cells $name]} {
    continue
  }
  if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    incr resized
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "place_patch: [llength $repair_cells] repair cells added, $resized cells resized, $fill_removed more fill cells cleared"

detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

set moved 0
foreach inst $locked {
  if {[$inst getLocation] ne [lindex [dict get $before [$inst getName]] 1]} {
    incr moved
  }
}
if {$moved > 0} {
  error "place_patch: $moved start cells moved in legalization"
}

# ---- Unroute ---------------------------------------------------------------

# The nets that the patch touched lose their wires; all others keep theirs.
# The incremental global route gives them guides, which the database keeps
# for the route session.
proc unroute_net {net} {
  if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} {
    return 0
  }
  odb::dbWire_destroy [$net getWire]
  return 1
}

set touched [dict get $patch nets_touched]
foreach inst $repair_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend touched [$net getName]
    }
  }
}
set touched [lsort -unique $touched]
set unrouted 0
foreach name $touched {
  incr unrouted [unroute_net [$block findNet $name]]
}
puts "place_patch: [llength $touched] nets touched ([llength [dict get $patch nets_touched]] by the patch), wires of $unrouted removed"
global_route -end_incremental

# The incremental global route leaves 18 of the patch's new nets without
# guides (eco/scripts/guides.tcl).
source [file join [file dirname [info script]] guides.tcl]
puts "place_patch: guides made for [guide_bare_nets $block $touched] nets that the global route left without"

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
orfs_write_sdc $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).sdc
set stream [open [file join $::env(RESULTS_DIR) $::env(ECO_OUTPUT).json] w]
puts $stream [format "\{\"nets_touched\": \[%s\], \"nets_estimated\": %d, \"repair_cells\": %d, \"cells_resized\": %d, \"place_seconds\": %d\}" \
  [join [lmap name $touched {string cat "\"" [string map {\\ \\\\ \" \\\"} $name] "\""}] ", "] [llength $touched] [llength $repair_cells] $resized \
  [expr {[clock seconds] - $started}]]
close $stream
