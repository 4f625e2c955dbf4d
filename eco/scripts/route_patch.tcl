# ----------------------------------------------------------------------------
# route_patch.tcl
# Detailed route of the nets that the patch touched
# ----------------------------------------------------------------------------

package require json

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT).odb $::env(ECO_INPUT).sdc

set block [ord::get_db_block]
set handle [open [file join $::env(RESULTS_DIR) $::env(ECO_INPUT).json]]
set placed [json::json2dict [read $handle]]
close $handle
set touched [dict get $placed nets_touched]
set started [clock seconds]

proc unroute_net {net} {
  if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} {
    return 0
  }
  odb::dbWire_destroy [$net getWire]
  return 1
}

# The flow's own detailed route arguments (detail_route.tcl)
set route_args [list -output_drc $::env(REPORTS_DIR)/$::env(ECO_OUTPUT)_drc.rpt -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1

# A pin without an access point (DRT-1231) on a net that kept its wires
# stops the router. As in the block's own ECO stage, the nets of each cell
# that the message names lose their wires too, and the route runs again.
proc named_pins {log_file message} {
  set lines [split $message "\n"]
  if {[file exists $log_file]} {
    set log [open $log_file]
    lappend lines {*}[split [read $log] "\n"]
    close $log
  }
  set pins {}
  foreach line $lines {
    if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

set log_file [file join $::env(LOG_DIR) $::env(RUN_LOG_NAME_STEM).log]
for {set attempt 1} {1} {incr attempt} {
  if {![catch {log_cmd detailed_route {*}$route_args} message]} {
    break
  }
  set pins [named_pins $log_file $message]
  if {[llength $pins] == 0 || $attempt >= 5} {
    error "route_patch: detailed route stopped ($message), attempt $attempt"
  }
  foreach pin $pins {
    set slash [string last / $pin]
    set inst  [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {"\\" ""} [string range $pin 0 [expr {$slash - 1}]]]]
    }
    if {$inst eq "NULL"} {
      error "route_patch: no instance for pin $pin"
    }
    foreach iterm [$inst getITerms] {
      if {[unroute_net [$iterm getNet]]} {
        lappend touched [[$iterm getNet] getName]
      }
    }
  }
  puts "route_patch: detailed route attempt $attempt stopped on [llength $pins] pins without access"
}

set violations [detailed_route_num_drvs]
if {![design_is_routed]} {
  error "route_patch: the design has unrouted nets"
}
if {$violations > 0} {
  error "route_patch: $violations routing violations"
}
set routed_at [clock seconds]

# ---- Fill ------------------------------------------------------------------

filler_placement -prefix ECO1_FILL_ $::env(FILL_CELLS)
check_placement
global_connect

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
orfs_write_sdc $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).sdc

set rerouted [lsort -unique $touched]
set stream [open [file join $::env(RESULTS_DIR) $::env(ECO_OUTPUT).json] w]
puts $stream [format "\{\"nets_rerouted\": %d, \"nets_estimated\": %d, \"repair_cells\": %d, \"cells_resized\": %d, \"place_seconds\": %d, \"route_seconds\": %d\}" \
  [llength $rerouted] [dict get $placed nets_estimated] [dict get $placed repair_cells] \
  [dict get $placed cells_resized] [dict get $placed place_seconds] [expr {$routed_at - $started}]]
close $stream
puts "route_patch: [llength $rerouted] nets rerouted against [dict get $placed nets_estimated] estimated, $violations violations"
