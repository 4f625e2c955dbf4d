# ----------------------------------------------------------------------------
# guides.tcl
# Guides for touched nets that the global route skipped
# ----------------------------------------------------------------------------

# The router needs a guide for every net, and the incremental global route
# leaves some nets made before its session without one. Each such net gets
# a box over its pins, out to the global route grid, on M1 to M3, the shape
# that the global route gives a short net. Returns the count of nets.
proc guide_bare_nets {block names} {
  set tech  [[ord::get_db] getTech]
  set grid  [[$block getGCellGrid] getGridX]
  set pitch [expr {[lindex $grid 1] - [lindex $grid 0]}]
  set guided 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getGuides]] > 0 || [llength [$net getITerms]] < 2} {
      continue
    }
    set x0 ""
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      if {$x0 eq ""} {
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
      }
      set x0 [expr {min($x0, [$box xMin])}]
      set y0 [expr {min($y0, [$box yMin])}]
      set x1 [expr {max($x1, [$box xMax])}]
      set y1 [expr {max($y1, [$box yMax])}]
    }
    set box [odb::new_Rect [expr {$x0 / $pitch * $pitch}] [expr {$y0 / $pitch * $pitch}] \
                           [expr {($x1 / $pitch + 1) * $pitch}] [expr {($y1 / $pitch + 1) * $pitch}]]
    foreach {layer via_layer} {M1 M2 M2 M3 M3 M2} {
      set guide [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via_layer] $box 0]
      if {$layer eq "M1"} {
        $guide setIsConnectedToTerm 1
      }
    }
    incr guided
  }
  return $guided
}
