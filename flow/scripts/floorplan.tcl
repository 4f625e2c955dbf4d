# ----------------------------------------------------------------------------
# floorplan.tcl
# Core outline, macros, halos and pins of imdc
# ----------------------------------------------------------------------------

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set site  [[lindex [$block getRows] 0] getSite]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Cell and macro area
# A flop that is still a DFFHQN counts at the area of its SDFH twin.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQN(x[0-9]+_ASAP7_75t_[A-Z]+)$} [$master getName] -> suffix]} {
    set master [$db findMaster SDFH$suffix]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set utilization 0.53
set aspect      1.6
set core_target [expr {($cell_area + $macro_area) / $utilization}]

# Core height
# The height is a multiple of 2.16 um (eight rows, and 45 M4 tracks), so that
# macros flush with the north edge have their pins on M4 tracks, as the south
# ones do.
set site_width  [$site getWidth]
set row_height  [$site getHeight]
set height_step [expr {8 * $row_height}]
set margin      [expr {8 * $row_height}]
set core_height [expr {max(1, round(sqrt($core_target / $aspect) * $dbu / $height_step)) * $height_step}]

# Die width
# The die is 0.032 + 0.192 n um wide, which makes the last M7 track a
# reserved one, so a copy mirrored east to west keeps the reservation.
set width_needed [expr {$core_target / ($core_height / double($dbu))}]
set die_step     [expr {round(0.192 * $dbu)}]
set die_base     [expr {round(0.032 * $dbu)}]
set steps        [expr {int(ceil(($width_needed * $dbu + 2 * $margin - $die_base) / $die_step))}]
while {1} {
  set die_width  [expr {$die_base + $steps * $die_step}]
  set core_width [expr {(($die_width - 2 * $margin) / $site_width) * $site_width}]
  if {$core_width >= $width_needed * $dbu} {
    break
  }
  incr steps
}
set die_height [expr {$core_height + 2 * $margin}]

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

set die_area  [list 0 0 [microns $die_width] [microns $die_height]]
set core_area [list [microns $margin] [microns $margin] \
                    [microns [expr {$margin + $core_width}]] [microns [expr {$margin + $core_height}]]]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, utilization %.2f%%, DIE_AREA {%s}, CORE_AREA {%s}" \
  $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / ([microns $core_width] * [microns $core_height])}] \
  $die_area $core_area]

# Frozen outline
# Once DIE_AREA and CORE_AREA are set, the flow has already drawn that
# outline and the sizing above is only reported.
if {![env_var_exists_and_non_empty DIE_AREA]} {
  initialize_floorplan -die_area $die_area -core_area $core_area -site $::env(PLACE_SITE)
  source $::env(MAKE_TRACKS)
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Regions
# Fractions of the core width, from a 180 um core: capture and FFT in x 0 to
# 72 with 36 um butterfly channels, averaging in x 110 to 165.
set core        [$block getCoreArea]
set core_width  [$core dx]
set core_height [$core dy]
set fft_east   [expr {[$core xMin] + 0.400 * $core_width}]
set channel    [expr {0.200 * $core_width}]
set avg_west   [expr {[$core xMin] + 0.611 * $core_width}]
set avg_east   [expr {[$core xMin] + 0.917 * $core_width}]

proc find_macro {key master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string first $key [$inst getName]] >= 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] instances of $master_name named *$key*"
  }
  return [lindex $found 0]
}

set regfile_width  [[$db findMaster fakeregfile_128x64] getWidth]
set regfile_height [[$db findMaster fakeregfile_128x64] getHeight]
set ram_width      [[$db findMaster fakeram_256x128] getWidth]
set pair_west     [expr {[$core xMin] + ($fft_east - [$core xMin] - 2 * $regfile_width - $channel) / 2}]
set pair_east     [expr {$pair_west + $regfile_width + $channel}]
set north         [expr {[$core yMax] - $regfile_height}]
set south         [$core yMin]

# Placement table
# R0 keeps the pins on the macro's west edge, MY turns them east, so each
# pair faces the channel between its banks.
set macros [list \
  u_ref_bank0  fakeregfile_128x64  $pair_west                       $north  MY \
  u_ref_bank1  fakeregfile_128x64  $pair_east                       $north  R0 \
  u_obs_bank0  fakeregfile_128x64  $pair_west                       $south  MY \
  u_obs_bank1  fakeregfile_128x64  $pair_east                       $south  R0 \
  u_avg_even   fakeram_256x128     $avg_west                        $south  MY \
  u_avg_odd    fakeram_256x128     [expr {$avg_east - $ram_width}]  $south  R0 \
]

set halo [expr {round(2.0 * $dbu)}]
foreach {key master_name x y orient} $macros {
  set inst [find_macro $key $master_name]
  set x    [expr {[$core xMin] + round(($x - [$core xMin]) / double($site_width)) * $site_width}]
  place_macro -macro_name [$inst getName] -location [list [microns $x] [microns $y]] -orientation $orient

  set box [$inst getBBox]
  if {[$box xMin] != $x || [$box yMin] != $y} {
    error "floorplan: $key moved off its edge to ([microns [$box xMin]], [microns [$box yMin]])"
  }

  # Halo
  # A hard blockage 2 um around the macro, clipped to the core, in place of
  # the platform's 10 um.
  create_blockage -inst [$inst getName] -region [list \
    [microns [expr {max([$core xMin], [$box xMin] - $halo)}]] \
    [microns [expr {max([$core yMin], [$box yMin] - $halo)}]] \
    [microns [expr {min([$core xMax], [$box xMax] + $halo)}]] \
    [microns [expr {min([$core yMax], [$box yMax] + $halo)}]]]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Pins are spread evenly over a stretch of one edge, in the order given, and
# snapped to the routing tracks of their layer: M4 on the west and east
# edges, M5 on the north and south edges.
proc place_edge_pins {names edge start end} {
  set block [ord::get_db_block]
  set die   [$block getDieArea]
  set tech  [[ord::get_db] getTech]
  if {$edge eq "west" || $edge eq "east"} {
    set layer  [$tech findLayer M4]
    set tracks [[$block findTrackGrid $layer] getGridY]
    set size   {0.084 0.024}
  } else {
    set layer  [$tech findLayer M5]
    set tracks [[$block findTrackGrid $layer] getGridX]
    set size   {0.024 0.084}
  }
  set count [llength $names]
  set step  [expr {double($end - $start) / $count}]
  set index 0
  foreach name $names {
    set target [expr {$start + ($index + 0.5) * $step}]
    set track  [lindex $tracks [expr {min([llength $tracks] - 1, max(0, \
                  round(($target - [lindex $tracks 0]) / double([lindex $tracks 1] - [lindex $tracks 0]))))}]]
    switch $edge {
      west  { set location [list 0 $track] }
      east  { set location [list [$die xMax] $track] }
      north { set location [list $track [$die yMax]] }
      south { set location [list $track 0] }
    }
    place_pin -pin_name $name -layer [$layer getName] -pin_size $size \
      -location [list [microns [lindex $location 0]] [microns [lindex $location 1]]] \
      -force_to_die_boundary
    incr index
  }
}

proc ports_matching {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]] && [$bterm getSigType] ni {POWER GROUND}} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# Streams and coefficients
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
set pin_margin  [expr {round(1.0 * $dbu)}]
place_edge_pins [ports_matching ref_*]  west [expr {$core_middle + $pin_margin}] [expr {[$core yMax] - $pin_margin}]
place_edge_pins [ports_matching obs_*]  west [expr {[$core yMin] + $pin_margin}] [expr {$core_middle - $pin_margin}]
place_edge_pins [ports_matching coef_*] east [expr {[$core yMin] + $core_height / 4}] [expr {[$core yMax] - $core_height / 4}]

# Control and scan
# The clocks and resets sit in the middle of the AXI4-Lite pins.
set axil_pins  [ports_matching s_axil_*]
set half       [expr {[llength $axil_pins] / 2}]
set north_pins [concat [lrange $axil_pins 0 [expr {$half - 1}]] {clk axil_clk rst_n axil_rst_n} [lrange $axil_pins $half end]]
set scan_pins  [concat {scan_en} [ports_matching scan_in*] [ports_matching scan_out*]]
place_edge_pins $north_pins north [expr {[$core xMin] + $core_width / 4}] [expr {[$core xMax] - $core_width / 4}]
place_edge_pins $scan_pins  south [expr {[$core xMin] + 0.42 * $core_width}] [expr {[$core xMin] + 0.58 * $core_width}]

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "floorplan: ports without a side: $unplaced"
}

