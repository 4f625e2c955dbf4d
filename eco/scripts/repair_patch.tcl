# ----------------------------------------------------------------------------
# repair_patch.tcl
# Slew, setup and hold repair of the routed patch
# ----------------------------------------------------------------------------

package require json

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT).odb $::env(ECO_INPUT).sdc

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PRE_FINAL_REPORT_TCL)
source $::env(FLOW_SCRIPTS)/eco_figures.tcl

# Read for each corner, as in the block's ECO stage
set spef [file join $::env(RESULTS_DIR) $::env(ECO_INPUT).spef]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

set block   [ord::get_db_block]
set started [clock seconds]

# The start database holds hold at 9.7 ps and setup at 5.5 ps in the flow's
# figures, so these margins reach only the paths that the patch made.
# Hold is repaired to 8 ps because the route that follows moves it by up
# to 2.1 ps (the block's ECO stage), and the target at FF is +5.9 ps.
set hold_margin  8
set setup_margin 0
set hold_pass    7

eco_figures before
set worst_hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
set worst_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
puts [format "repair_patch: worst hold %.2f ps, worst setup %.2f ps" $worst_hold $worst_setup]

set output [file join $::env(RESULTS_DIR) $::env(ECO_OUTPUT)]
proc write_figures {path figures} {
  set stream [open $path.json w]
  puts $stream "\{"
  set lines {}
  dict for {key value} $figures {
    lappend lines "  \"$key\": $value"
  }
  puts $stream [join $lines ",\n"]
  puts $stream "\}"
  close $stream
}

if {$::eco_hold == 0 && $::eco_setup == 0 && $::eco_slew == 0 && $worst_hold >= $hold_pass} {
  puts "repair_patch: nothing to repair; the routed patch passes unchanged"
  # Copied, not written from this session, which read parasitics.
  file copy -force [file join $::env(RESULTS_DIR) $::env(ECO_INPUT).odb] $output.odb
  file copy -force [file join $::env(RESULTS_DIR) $::env(ECO_INPUT).sdc] $output.sdc
  write_figures $output [dict create cells_added 0 cells_resized 0 nets_rerouted 0 \
    repair_seconds [expr {[clock seconds] - $started}] route_seconds 0]
  exit
}

# ---- Repair ----------------------------------------------------------------

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental
# Sizing keeps each cell's footprint, so that no start cell has to move.
set_dont_use $::env(DONT_USE_CELLS)
repair_design_helper
repair_timing -setup -setup_margin $setup_margin -match_cell_footprint -skip_buffer_removal -verbose
set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -skip_buffer_removal -verbose
set repaired_at [clock seconds]

# ---- Placement -------------------------------------------------------------

set added {}
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend added $inst
  } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    incr resized
  }
}

# Fill cells beside each added cell go, so that the legalizer finds room
# there with every other cell locked.
set clearance [expr {round(2.0 * [$block getDbUnitsPerMicron])}]
set windows {}
foreach inst $added {
  set box [$inst getBBox]
  lappend windows [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
                        [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
}
set fill_removed 0
foreach inst [$block getInsts] {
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

set added_names [dict create]
foreach inst $added {
  dict set added_names [$inst getName] 1
}
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $added_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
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
  error "repair_patch: $moved start cells moved in legalization"
}

# ---- Route -----------------------------------------------------------------

set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
set unrouted 0
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unrouted
  }
}
puts "repair_patch: [llength $added] cells added, $resized resized, $fill_removed fill cells cleared, [dict size $touched] nets touched"
global_route -end_incremental
source [file join [file dirname [info script]] guides.tcl]
puts "repair_patch: guides made for [guide_bare_nets $block [dict keys $touched]] nets that the global route left without"

set route_args [list -output_drc $::env(REPORTS_DIR)/$::env(ECO_OUTPUT)_drc.rpt -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
log_cmd detailed_route {*}$route_args

set violations [detailed_route_num_drvs]
if {![design_is_routed]} {
  error "repair_patch: the design has unrouted nets"
}
if {$violations > 0} {
  error "repair_patch: $violations routing violations"
}
set routed_at [clock seconds]

filler_placement -prefix ECO1_REPAIR_FILL_ $::env(FILL_CELLS)
check_placement
global_connect

orfs_write_db $output.odb
orfs_write_sdc $output.sdc
write_figures $output [dict create cells_added [llength $added] cells_resized $resized \
  nets_rerouted [dict size $touched] repair_seconds [expr {$repaired_at - $started}] \
  route_seconds [expr {$routed_at - $repaired_at}]]
puts "repair_patch: wrote $output.odb"
