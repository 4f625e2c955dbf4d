# ----------------------------------------------------------------------------
# pdn.tcl
# Power grid from M1 rails to the M9 supply pins
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# M7 stripe offset
# M6 and M8 both run east-west, so minimum-width M7 stripes join them. The
# VSS and VDD stripes of a pair sit on tracks 3k+1 and 3k+2, between two
# reserved tracks, and their pitch is a multiple of three tracks (0.192 um).
# pdngen counts the offset from the core edge to the first stripe's centre.
set block     [ord::get_db_block]
set dbu       [$block getDbUnitsPerMicron]
set core      [$block getCoreArea]
set m7_tracks [[$block findTrackGrid [[[ord::get_db] getTech] findLayer M7]] getGridX]
set m7_index  1
while {[lindex $m7_tracks $m7_index] < [$core xMin] + $dbu} {
  incr m7_index 3
}
set m7_offset [expr {([lindex $m7_tracks $m7_index] - [$core xMin]) / double($dbu)}]

# Straps
# Each M8 pair lies over an M6 pair, centre on centre, so the M7 stripes
# only carry current through their via stacks. Pitches of 10.8 um on M5 or
# M6 took the static drop to 1.4 to 1.8% with 40 mW of cells.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.540  -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.540  -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -pitch 5.376  -offset 2.000 -spacing 0.072
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 5.400  -offset 2.000 -spacing 0.756
add_pdn_stripe -grid core -layer M7 -width 0.032 -pitch 5.376  -offset $m7_offset -spacing 0.032
add_pdn_stripe -grid core -layer M8 -width 0.544 -pitch 5.400  -offset 2.000 -spacing 0.500
add_pdn_stripe -grid core -layer M9 -width 1.600 -pitch 21.504 -offset 4.000 -spacing 0.400

# Vias
# pdngen packs V6 cuts closer than the 45 nm the deck wants, and its V8
# arrays fail the GDS check, so both connections get a cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.080 0.080}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------

# Each macro gets its own M5 straps, 2.112 um apart, down to its M4 supply
# rails, so that an 8.36 um register file meets several of each net.
define_pdn_grid -name macros -voltage_domains CORE -macro \
  -cells {fakeregfile_128x64 fakeram_256x128} -orient {R0 MY} -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid macros -layer M5 -width 0.120 -pitch 2.112 -offset 0.600 -spacing 0.072
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
