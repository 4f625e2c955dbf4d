# ----------------------------------------------------------------------------
# m7_reservation.tcl
# Every third M7 track blocked for the top's buses
# ----------------------------------------------------------------------------

set block  [ord::get_db_block]
set layer  [[[ord::get_db] getTech] findLayer M7]
set die    [$block getDieArea]
set tracks [[$block findTrackGrid $layer] getGridX]
set last   [expr {[llength $tracks] - 1}]

# Die width check
# The reservation is symmetric only if the last track is a reserved one and
# sits as far from the east edge as track 0 does from the west edge.
set west_offset [expr {[lindex $tracks 0] - [$die xMin]}]
set east_offset [expr {[$die xMax] - [lindex $tracks end]}]
if {$last % 3 != 0 || $west_offset != $east_offset} {
  error "m7_reservation: die width [$die dx] gives last M7 track $last at $east_offset from the east edge"
}

# Obstructions
# Track 0 is the first track east of the die's west edge. Each reserved
# track gets an obstruction of one wire width over the full die height. They
# are laid after pdngen, which drops any stripe next to an obstruction even
# at legal spacing.
set half_width [expr {[$layer getWidth] / 2}]
for {set index 0} {$index <= $last} {incr index 3} {
  set x [lindex $tracks $index]
  odb::dbObstruction_create $block $layer \
    [expr {$x - $half_width}] [$die yMin] [expr {$x + $half_width}] [$die yMax]
}

puts "m7_reservation: [expr {$last / 3 + 1}] of [llength $tracks] M7 tracks reserved"
