# ----------------------------------------------------------------------------
# view_derate_share.tcl
# Port slack that the timing models leave out
# ----------------------------------------------------------------------------
# usage: DERATE_CORNER=FF openroad -no_splash -exit -threads 4 tools/view_derate_share.tcl
#   run from the repository root; DERATE_BUILD names a build folder other
#   than build/
#
# write_timing_model writes its arcs without the session's derates and
# clock uncertainty. This times every data port of the final database
# once without derates and once with the block's own, both without
# uncertainty, and prints the slack that each port loses to the derates.

proc fail {message} {
  puts stderr "view_derate_share: $message"
  exit 1
}

# Libraries of the corner
set corner [expr {[info exists ::env(DERATE_CORNER)] ? $::env(DERATE_CORNER) : ""}]
if {$corner ni {SS FF}} {
  fail "DERATE_CORNER must be SS or FF, not '$corner'"
}
set platform /opt/orfs/flow/platforms/asap7/lib/NLDM
set libraries {}
foreach flavor {L R SL} {
  lappend libraries {*}[glob -nocomplain $platform/asap7sc7p5t_*_${flavor}VT_${corner}_nldm_*.lib*]
}
lappend libraries $platform/fakeregfile_128x64.lib $platform/fakeram_256x128.lib
if {[llength $libraries] < 17} {
  fail "found [llength $libraries] Liberty files for $corner under $platform"
}
foreach library $libraries {
  read_liberty $library
}

# Final database
set build [expr {[info exists ::env(DERATE_BUILD)] ? $::env(DERATE_BUILD) : "build"}]
set results $build/flow/results/asap7/imdc/base
foreach file {6_final.odb 6_final.spef} {
  if {![file readable $results/$file]} {
    fail "missing $results/$file"
  }
}
read_db $results/6_final.odb
read_spef $results/6_final.spef

# Constraints of the views, without uncertainty and derates
create_clock -name clk      -period 1000 [get_ports clk]
create_clock -name axil_clk -period 2000 [get_ports axil_clk]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
set_load 5 [all_outputs]

set skipped {clk axil_clk rst_n axil_rst_n scan_en}
set ports {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $skipped || [string match scan_* $name]} {
    continue
  }
  set clock [expr {[string match s_axil_* $name] ? "axil_clk" : "clk"}]
  if {[get_property $port direction] eq "input"} {
    set_input_delay 0 -clock $clock $port
  } else {
    set_output_delay 0 -clock $clock $port
  }
  lappend ports $port
}

proc port_slacks {ports} {
  set slacks {}
  foreach port $ports {
    dict set slacks [get_full_name $port] [list [get_property $port slack_min] [get_property $port slack_max]]
  }
  return $slacks
}

set plain [port_slacks $ports]

set_timing_derate -early 0.95
set_timing_derate -late  1.05
set macro_cells [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x128}]
set_timing_derate -cell_delay -early 0.90 $macro_cells
set_timing_derate -cell_delay -late  1.10 $macro_cells
set derated [port_slacks $ports]

# Loss by port and direction
set worst {input {0 "" 0 ""} output {0 "" 0 ""}}
set timed 0
set constant 0
foreach port $ports {
  set name [get_full_name $port]
  lassign [dict get $plain $name] plain_hold plain_setup
  lassign [dict get $derated $name] derated_hold derated_setup
  if {"INF" in [list $plain_hold $plain_setup $derated_hold $derated_setup]} {
    incr constant
    continue
  }
  set hold  [expr {$plain_hold - $derated_hold}]
  set setup [expr {$plain_setup - $derated_setup}]
  set direction [get_property $port direction]
  lassign [dict get $worst $direction] worst_hold hold_port worst_setup setup_port
  if {$hold > $worst_hold} {
    set worst_hold $hold
    set hold_port $name
  }
  if {$setup > $worst_setup} {
    set worst_setup $setup
    set setup_port $name
  }
  dict set worst $direction [list $worst_hold $hold_port $worst_setup $setup_port]
  puts [format "port %-22s %-6s hold %6.2f  setup %6.2f" $name $direction $hold $setup]
  incr timed
}
if {$timed == 0} {
  fail "no port was timed"
}
puts "view_derate_share: $corner, $timed ports timed, $constant untimed (constant or unconnected)"
foreach direction {input output} {
  lassign [dict get $worst $direction] worst_hold hold_port worst_setup setup_port
  puts [format "view_derate_share: %s %-6s worst hold %.1f ps (%s), worst setup %.1f ps (%s)" \
    $corner $direction $worst_hold $hold_port $worst_setup $setup_port]
}
