# ----------------------------------------------------------------------------
# eco_hold.tcl
# Hold repair on the routed result of the ECO's repair, with its extracted
# parasitics
# ----------------------------------------------------------------------------
# usage: make eco   (runs inside the ORFS environment, after eco_extract.tcl
#                    has written 5_4_eco_after.spef of 5_4_eco.odb)
#
# The repair session (eco_repair.tcl) splits slow clock leaves and then
# repairs hold on parasitics that are extracted for every net but the ones
# that the split changed, whose old parasitics stay loaded. In runs/25 the
# split leaves' registers were clocked up to 15 ps earlier once routed,
# and five scan links from them read hold misses of up to -11.9 ps at FF.
# This session reads the extracted parasitics of the routed result, repairs
# hold (to ECO_HOLD_MARGIN, 10 ps) with the kit's delay cells where hold is
# under ECO_HOLD_PASS (7 ps), places the new cells with every other cell
# held, and routes the whole block again along its global route (with
# ECO_FULL_ROUTE=0, only the nets of the added and changed cells; should
# that route stop with DRT-1231, the whole block). It writes 5_4_eco_hold.odb; a result
# with hold at or over the pass figure is copied unchanged.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco.odb 5_4_eco.sdc

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PRE_FINAL_REPORT_TCL)
source $::env(FLOW_SCRIPTS)/eco_figures.tcl

set spef [file join $::env(RESULTS_DIR) 5_4_eco_after.spef]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

set block  [ord::get_db_block]
set margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 10}]
set hold_pass [expr {[info exists ::env(ECO_HOLD_PASS)] ? $::env(ECO_HOLD_PASS) : 7}]

eco_figures hold_before
set worst_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "eco_hold: worst hold %.2f ps, pass figure %.2f ps" $worst_hold $hold_pass]

if {$worst_hold >= $hold_pass} {
  puts "eco_hold: hold at or over $hold_pass ps; the routed result passes unchanged"
  file copy -force $::env(RESULTS_DIR)/5_4_eco.odb $::env(RESULTS_DIR)/5_4_eco_hold.odb
  file copy -force $::env(RESULTS_DIR)/5_4_eco.sdc $::env(RESULTS_DIR)/5_4_eco_hold.sdc
  exit
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
unset_dont_use $delay_cells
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
check_placement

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

proc eco_unroute_net {net} {
  if {[$net isSpecial]} {
    return 0
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  odb::dbWire_destroy $wire
  return 1
}

# With ECO_FULL_ROUTE=1 (the Makefile's default) every signal wire is
# removed and the whole block is routed again along the global route, in
# this fresh session. In runs/25 the route of the touched nets alone kept
# 537 spacing violations between gated clock nets and the rails on M1 and
# M2 from its first iterations on, stopped with DRT-1231 on the same two
# scan pins as in runs/24, and a full route in the same session ended with
# the same 537 violations, while the full route of the repair session,
# the first route of its session, ended with none.
set full_route [expr {![info exists ::env(ECO_FULL_ROUTE)] || $::env(ECO_FULL_ROUTE) ne "0"}]
set unrouted 0
if {$full_route} {
  foreach net [$block getNets] {
    incr unrouted [eco_unroute_net $net]
  }
} else {
  dict for {name net} $touched {
    incr unrouted [eco_unroute_net $net]
  }
}
puts "eco_hold: $added cells added, $changed resized or moved, [dict size $touched] nets touched; wires of $unrouted routed signal nets removed"
global_route -end_incremental

# The flow's own detailed route arguments (detail_route.tcl).
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_hold_drc.rpt -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
for {set attempt 1} {1} {incr attempt} {
  set start [clock seconds]
  if {![catch {log_cmd detailed_route {*}$route_args} message]} {
    puts "eco_hold: detailed route attempt $attempt ended after [expr {[clock seconds] - $start}] s"
    break
  }
  puts "eco_hold: detailed route attempt $attempt stopped after [expr {[clock seconds] - $start}] s ($message)"
  if {$full_route || ![string match *DRT-1231* $message]} {
    error "eco_hold: detailed route stopped ($message), attempt $attempt, full route $full_route"
  }
  set removed 0
  foreach net [$block getNets] {
    incr removed [eco_unroute_net $net]
  }
  set full_route 1
  puts "eco_hold: wires of all $removed remaining routed signal nets removed; the whole block is routed again"
}
set violations [detailed_route_num_drvs]
puts "eco_hold: detailed route left $violations violations"
if {![design_is_routed]} {
  error "eco_hold: the design has unrouted nets"
}
if {$violations > 0} {
  error "eco_hold: $violations routing violations after the hold repair"
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

orfs_write_db $::env(RESULTS_DIR)/5_4_eco_hold.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco_hold.sdc
puts "eco_hold: wrote 5_4_eco_hold.odb"
