# ----------------------------------------------------------------------------
# write_views.tcl
# Timing view of one corner, and the abstract LEF, from the final database
# ----------------------------------------------------------------------------
# usage: make views   (one session for each corner, CORNERS set to it alone)
#
# With both corners loaded in one session, the fast view takes the slow
# clock-to-output and hides hold misses at the top, so each corner's view is
# written in a session that has only that corner's Liberty loaded.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  error "write_views: CORNERS must name one corner, not '$corner'"
}
set names {slow SS fast FF}
set label [dict get $names $corner]

read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef

# The view carries the block's own insertion delay, not a source latency.
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner -library_name imdc_$label -cell_name imdc \
  $::env(VIEWS_DIR)/imdc_$label.lib
puts "write_views: imdc_$label.lib written"

# Exact obstruction shapes, so that the reserved M7 tracks stay free in the
# abstract; the stock writer's bloated obstructions cover the whole of M7.
#
# The reservation itself is a set of M7 obstructions over the reserved
# tracks (flow/scripts/m7_reservation.tcl), which keep the block's router
# off them. The abstract would pass them on and block those tracks for the
# top (tried on the database of runs/09: 977 of 1,208 M7 rectangles on
# reserved tracks), so they are removed in this session, which writes no
# database, before the abstract is written.
if {$corner eq "slow"} {
  set block  [ord::get_db_block]
  set die    [$block getDieArea]
  set m7     [[[ord::get_db] getTech] findLayer M7]
  set cleared 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m7 && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
      odb::dbObstruction_destroy $obstruction
      incr cleared
    }
  }
  puts "write_views: $cleared M7 reservation obstructions left out of the abstract"
  write_abstract_lef -bloat_factor 0 $::env(VIEWS_DIR)/imdc.lef
  puts "write_views: imdc.lef written"
}
