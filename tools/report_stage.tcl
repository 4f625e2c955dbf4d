# ----------------------------------------------------------------------------
# report_stage.tcl
# Timing, size and Vt figures of one flow stage
# ----------------------------------------------------------------------------
# usage: make report STAGE=3_place   (runs inside the ORFS environment)

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REPORT_STAGE)
load_design $stage.odb $stage.sdc

# The stage's own SDC copy lost the tree flag, so read the project's again.
# Clock wires are estimated on M5, as when the tree was built.
if {[string match "4_*" $stage] || [string match "5_*" $stage] || [string match "6_*" $stage]} {
  set ::clock_tree_built 1
  set_wire_rc -clock -layer M5
}
read_sdc $::env(FLOW_SDC_FILE)
if {[string match "5_*" $stage] || [string match "6_*" $stage]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# ---- Timing ----------------------------------------------------------------

puts "REPORT setup"
report_worst_slack -max -digits 1
puts "REPORT hold"
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 10 -format end -corner slow
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 -corner slow
report_checks -path_delay min -group_path_count 5 -format end -corner fast

# ---- Size ------------------------------------------------------------------

set block [ord::get_db_block]
set cells 0
set slvt 0
set area 0.0
set fill 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set name [$master getName]
  if {[string match "TAPCELL*" $name] || [string match "FILLER*" $name] || [string match "DECAP*" $name]} {
    incr fill
    continue
  }
  incr cells
  if {[string match "*_SL" $name]} {
    incr slvt
  }
  set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
}
puts "REPORT cells $cells"
puts "REPORT slvt_pct [format %.1f [expr {100.0 * $slvt / $cells}]]"
puts "REPORT cell_area_um2 [format %.0f $area]"
puts "REPORT taps_and_fill $fill"
