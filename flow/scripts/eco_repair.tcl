# ----------------------------------------------------------------------------
# eco_hold.tcl
# Hold repair on the routed database, with extracted parasitics
# ----------------------------------------------------------------------------
# usage: make eco   (runs inside the ORFS environment, after make route)
#
# The flow repairs hold against global-route parasitics. After detailed
# routing a few fast-corner paths lose some picoseconds (runs/06: -2.8 ps on
# 8 endpoints). This stage extracts the routed database with the platform's
# rules, reads the result for each corner, repairs hold, places the new
# buffers with every other cell held in place, and routes only the nets whose
# pins were added or moved. It writes 5_4_eco.odb, which the Makefile copies
# to 5_route.odb for the final stage. A database with no violation after
# extraction is written back unchanged.
#
# The repair runs only with ECO_REPAIR=1. Known weakness: it was run once,
# on the routed database of runs/06 (63 hold buffers). Its detailed route
# rerouted the whole block rather than the touched nets, and was stopped
# after its first pass with over a million violations open (runs/07). By
# default the stage reports the extracted slack and passes the database on.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PRE_FINAL_REPORT_TCL)

set block [ord::get_db_block]
set margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 8}]

# ---- Extraction ------------------------------------------------------------

proc extract_and_read {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef [file join $::env(RESULTS_DIR) $name.spef]
  write_spef $spef
  # Read for each corner: read once, the fast corner's hold was found off.
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc hold_figures {label} {
  puts "eco_hold: $label"
  report_worst_slack -min -digits 1
  report_worst_slack -max -digits 1
  puts "eco_hold: $label hold violations [sta::endpoint_violation_count min], setup violations [sta::endpoint_violation_count max]"
  report_checks -path_delay min -corner fast -group_path_count 10 -format end
  report_checks -path_delay min -corner slow -group_path_count 3 -format end
}

extract_and_read 5_4_eco_before
hold_figures before

# A database without a violation passes through unchanged.
set hold_violations  [sta::endpoint_violation_count min]
set setup_violations [sta::endpoint_violation_count max]
set repair [expr {[info exists ::env(ECO_REPAIR)] && $::env(ECO_REPAIR) eq "1"}]
if {!$repair || ($hold_violations == 0 && $setup_violations == 0)} {
  if {$hold_violations > 0 || $setup_violations > 0} {
    puts "eco_hold: $hold_violations hold and $setup_violations setup violations left unrepaired (ECO_REPAIR is not 1); the routed database passes unchanged"
  } else {
    puts "eco_hold: no hold or setup violation after extraction; the routed database passes unchanged"
  }
  # The routed database is copied, not written from this session: written
  # after extraction, it grew by 30 MB, and the final database then failed
  # the router's rules and lost nine M2 shapes in the GDS, which run 06,
  # routed without this stage, did not (runs/08; the link is suspected,
  # not yet shown).
  file copy -force $::env(RESULTS_DIR)/5_3_fillcell.odb $::env(RESULTS_DIR)/5_4_eco.odb
  file copy -force $::env(RESULTS_DIR)/5_1_grt.sdc $::env(RESULTS_DIR)/5_4_eco.sdc
  exit
}

# ---- Repair ----------------------------------------------------------------

# Cells as they stand, so that added, resized and moved ones are found after.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin $margin -setup_margin 0 -verbose

# Only the new and resized cells may move.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    lassign [dict get $before [$inst getName]] master location
    if {$master eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Nets of every added, resized or moved cell lose their wires and are routed
# again; the rest keep theirs.
set touched [dict create]
set added 0
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master location
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
      continue
    }
    incr changed
  } else {
    incr added
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco_hold: $added cells added, $changed resized or moved, [dict size $touched] nets to route again"
global_route -end_incremental

set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)]} {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$route_args
set violations [detailed_route_num_drvs]
puts "eco_hold: detailed route left $violations violations"

if {[check_antennas]} {
  repair_antennas
  detailed_route {*}$route_args
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# ---- Result ----------------------------------------------------------------

extract_and_read 5_4_eco_after
hold_figures after

if {$violations > 0} {
  error "eco_hold: $violations routing violations after the ECO"
}
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
puts "eco_hold: wrote 5_4_eco.odb"
