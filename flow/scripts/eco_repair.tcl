# ----------------------------------------------------------------------------
# eco_repair.tcl
# Slew and hold repair on the routed database, with extracted parasitics
# ----------------------------------------------------------------------------
# usage: make eco   (runs inside the ORFS environment, after eco_extract.tcl
#                    has written 5_4_eco_before.spef)
#
# The flow repairs slew and hold against global-route parasitics. After
# detailed routing a few fast-corner hold paths and a few long nets lose
# what that estimate promised (runs/09: hold -4.8 ps on 22 SRAM data
# inputs at FF; 30 data pins over the 0.32 ns slew limit on one net). This
# session reads the extracted parasitics for each corner, repairs slew and
# then setup and hold, places the new and resized cells with every other
# cell held in place, and routes the block again along its global route
# (or, with ECO_FULL_ROUTE=0, only the nets of the cells that were added or
# changed). It writes 5_4_eco.odb; a database with nothing to
# repair is copied unchanged. The database is loaded fresh, never extracted
# in this session (runs/08).
#
# ECO_REPAIR=0 turns the repair off, so that the stage only reports.
# ECO_FULL_ROUTE=0 routes only the touched nets after the repair; the
# Makefile sets 1, the whole block.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PRE_FINAL_REPORT_TCL)
source $::env(FLOW_SCRIPTS)/eco_figures.tcl

set spef [file join $::env(RESULTS_DIR) 5_4_eco_before.spef]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

set block  [ord::get_db_block]
# The full route after this repair moved hold by 2.1 ps in run 10, and the
# block's hold target at FF is +5.9 ps, so hold is repaired to 10 ps.
set margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 10}]
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 5}]
set repair [expr {![info exists ::env(ECO_REPAIR)] || $::env(ECO_REPAIR) ne "0"}]
# The block's hold target at FF is +5.9 ps, and sign-off read hold 0.9 ps
# below the flow's figure after this stage in runs/17. A routed database
# whose hold is under 7 ps is therefore repaired, not only one with a
# violation.
set hold_pass [expr {[info exists ::env(ECO_HOLD_PASS)] ? $::env(ECO_HOLD_PASS) : 7}]
set full_route [expr {[info exists ::env(ECO_FULL_ROUTE)] && $::env(ECO_FULL_ROUTE) eq "1"}]

eco_figures before
# In the library's time unit (ps), as the margins above
set worst_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "eco: worst hold %.2f ps, pass figure %.2f ps" $worst_hold $hold_pass]

# ---- Clock leaves over the slew bound --------------------------------------

# The tree stage splits a leaf whose clock pins span more than 45 um at the
# median of its longer side (post_cts.tcl). Where a macro stands inside the
# leaf, the half beyond the median can still hold pins on both sides of it:
# in runs/25 leafsplit_net_16 ran 111 um of wire round u_avg_even to seven
# accumulator registers, two of which read 77.0 ps of clock slew at TT
# against the limit of 60 (85.9 ps at SS). Each leaf with a register clock
# pin over ECO_LEAF_SLEW ps at any corner (default 55, which allows for the
# 10% between SS and TT and a few ps of route) is split again at the widest
# gap between its pins along its longer side: a copy of its buffer, fed
# from the same net, takes the pins beyond the gap and stands at their
# centroid. The slews are read before any edit, since a timing query after
# an odb edit with no new estimate stops OpenSTA (EST-0104, runs/24).
set leaf_slew [expr {[info exists ::env(ECO_LEAF_SLEW)] ? $::env(ECO_LEAF_SLEW) : 55}]

# Load pins of a leaf net: driven by a buffer, loading only clock pins of
# registers and macros, less the tree builder's dummy loads; empty for any
# other net (as leaf_sinks in post_cts.tcl).
proc eco_leaf_sinks {net} {
  if {[$net getSigType] ne "CLOCK"} {
    return {}
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    return {}
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [string match clkload* [[$iterm getInst] getName]]} {
      continue
    }
    set load_master [[$iterm getInst] getMaster]
    if {![$load_master isBlock] && ![string match *DFF* [$load_master getName]] && ![string match SDF* [$load_master getName]]} {
      return {}
    }
    lappend sinks $iterm
  }
  return $sinks
}

set slow_leaves [dict create]
foreach pin [sta::all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew <= $leaf_slew} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  set net [$iterm getNet]
  set worst [expr {[dict exists $slow_leaves [$net getName]] ? [lindex [dict get $slow_leaves [$net getName]] 1] : 0}]
  dict set slow_leaves [$net getName] [list $net [expr {max($worst, $slew)}]]
}

proc pass_through {reason} {
  puts "eco: $reason; the routed database passes unchanged"
  # Copied, not written from this session.
  file copy -force $::env(RESULTS_DIR)/5_3_fillcell.odb $::env(RESULTS_DIR)/5_4_eco.odb
  file copy -force $::env(RESULTS_DIR)/5_1_grt.sdc $::env(RESULTS_DIR)/5_4_eco.sdc
  exit
}

if {$::eco_hold == 0 && $::eco_setup == 0 && $::eco_slew == 0 && $worst_hold >= $hold_pass && [dict size $slow_leaves] == 0} {
  pass_through "no hold, setup or slew violation after extraction, hold at or over $hold_pass ps, and no clock leaf over $leaf_slew ps"
}
if {!$repair} {
  pass_through "$::eco_hold hold, $::eco_setup setup and $::eco_slew slew violations left unrepaired (ECO_REPAIR is 0)"
}

# ---- Repair ----------------------------------------------------------------

# Cells as they stand, so that added, resized and moved ones are found after.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental

# ---- Clock leaves over the slew bound: the split (selected above) --------

set leaf_splits 0
dict for {name entry} $slow_leaves {
  lassign $entry net slew
  set sinks [eco_leaf_sinks $net]
  if {[llength $sinks] < 2} {
    puts "eco: leaf $name reads [format %.1f $slew] ps of clock slew but is no plain leaf; left as it is"
    continue
  }
  set xs {}
  set ys {}
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set order {}
  foreach iterm $sinks x $xs y $ys {
    lappend order [list [expr {$axis == 0 ? $x : $y}] $x $y $iterm]
  }
  set order [lsort -real -index 0 $order]
  set cut 1
  set widest -1
  for {set i 1} {$i < [llength $order]} {incr i} {
    set gap [expr {[lindex $order $i 0] - [lindex $order [expr {$i - 1}] 0]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $i
    }
  }
  set far [lrange $order $cut end]
  set driver [[$net getFirstOutput] getInst]
  set master [$driver getMaster]
  set copy [odb::dbInst_create $block $master "eco_leafsplit_$leaf_splits"]
  set copy_net [odb::dbNet_create $block "eco_leafsplit_net_$leaf_splits"]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect [[$driver findITerm A] getNet]
  [$copy findITerm Y] connect $copy_net
  set sum_x 0.0
  set sum_y 0.0
  foreach entry $far {
    lassign $entry key x y iterm
    $iterm disconnect
    $iterm connect $copy_net
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set copy_x [expr {int($sum_x / [llength $far]) - [$master getWidth] / 2}]
  set copy_y [expr {int($sum_y / [llength $far]) - [$master getHeight] / 2}]
  $copy setLocation $copy_x $copy_y
  $copy setPlacementStatus PLACED
  puts "eco: leaf $name ([format %.1f $slew] ps) split at a gap of [format %.1f [expr {$widest / 1000.0}]] um, [llength $far] of [llength $sinks] pins to eco_leafsplit_$leaf_splits"
  incr leaf_splits
}
puts "eco: $leaf_splits clock leaves over $leaf_slew ps split"
# Slew and load first, with the flow's margin, then setup with a margin of
# 5 ps (run 09 signed off +0.4 ps at SS), then hold with the delay cells as
# in the global route stage (post_global_route.tcl). None touches the clock
# nets. The session loads no dont-use list of its own, so the flow's is
# set here; without it run 10's ECO could take any cell of the platform.
set_dont_use $::env(DONT_USE_CELLS)
repair_design_helper
repair_timing -setup -setup_margin $setup_margin -verbose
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

# With ECO_FULL_ROUTE=1 (the Makefile's default) every signal wire, the
# clock nets' too, is removed and the whole block is routed again along the
# global route's guides, which the incremental global route has updated
# for the touched nets: a full detailed route, as in runs/17 (0 violations,
# 74 minutes at 12 threads). Otherwise only the touched nets lose their
# wires and the route keeps the rest; should that route stop with
# DRT-1231 (a pin without an access point, on a net that kept its wires),
# the session goes over to the full route at once. In runs/24 the route of
# the touched nets stopped so twice, and a third attempt, made in the
# aborted database after the named flops' nets (clock nets among them) had
# lost their wires, ended with 1,074 violations, almost all between gated
# clock nets and the rails on M1 and M2.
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
puts "eco: $added cells added, $changed resized or moved, [dict size $touched] nets touched; wires of $unrouted routed signal nets removed"
global_route -end_incremental

# The flow's own detailed route arguments (detail_route.tcl).
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
set log_file [file join $::env(LOG_DIR) $::env(RUN_LOG_NAME_STEM).log]
# The pins that DRT-1231 names, in the log and in the error's own text
proc eco_named_pins {log_file message} {
  set lines [split $message "\n"]
  if {[file exists $log_file]} {
    set handle [open $log_file]
    lappend lines {*}[split [read $handle] "\n"]
    close $handle
  }
  set pins {}
  foreach line $lines {
    if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}
for {set attempt 1} {1} {incr attempt} {
  set start [clock seconds]
  if {![catch {log_cmd detailed_route {*}$route_args} message]} {
    puts "eco: detailed route attempt $attempt ended after [expr {[clock seconds] - $start}] s"
    break
  }
  set pins [eco_named_pins $log_file $message]
  puts "eco: detailed route attempt $attempt stopped after [expr {[clock seconds] - $start}] s ($message); pins named: [llength $pins]"
  if {[llength $pins] == 0 || $full_route} {
    error "eco: detailed route stopped ($message), attempt $attempt, full route $full_route, pins named: [llength $pins]"
  }
  set removed 0
  foreach net [$block getNets] {
    incr removed [eco_unroute_net $net]
  }
  set full_route 1
  puts "eco: wires of all $removed remaining routed signal nets removed; the whole block is routed again"
}
set violations [detailed_route_num_drvs]
puts "eco: detailed route left $violations violations"
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}
if {$violations > 0} {
  error "eco: $violations routing violations after the ECO"
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
puts "eco: wrote 5_4_eco.odb"
