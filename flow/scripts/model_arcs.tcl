# ----------------------------------------------------------------------------
# model_arcs.tcl
# Port timing of the final database for the Liberty models
# ----------------------------------------------------------------------------
# usage: make views   (one session for each corner, CORNERS set to it alone)
#
# Every figure is the block's own timing with its derates, at ideal drive,
# on a grid of transitions at the clock pins and the data pins. The inputs
# give setup and hold constraints against the clock pin, the outputs their
# arrival after the clock pin, early and late, on a grid of clock
# transitions and loads.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  error "model_arcs: CORNERS must name one corner, not '$corner'"
}
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
read_sdc $::env(MODEL_SDC)
read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef

set model_transitions {2 5 10 15 20 30 50 80}
set model_loads       {1.44 2.88 5.76 11.52 23.04 46.08 92.16}

# Data ports and their clocks
set clock_ports {clk axil_clk}
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni [concat $clock_ports scan_en]} {
    lappend data_inputs $port
  }
}
set data_outputs [all_outputs]

# With MODEL_DRIVER set, the session times the inputs behind that driver
# only. OpenSTA has no command that removes a driving cell, and a port
# transition set after it does not replace it (seen: every column of the
# grid came out equal), so the grid below is timed in a session of its own.
set driver [expr {[info exists ::env(MODEL_DRIVER)] ? $::env(MODEL_DRIVER) : ""}]
if {$driver ne ""} {
  set_driving_cell -lib_cell $driver -pin Y $data_inputs
}

# OpenSTA crashes on a port transition set before the timing graph exists
sta::worst_slack_cmd max

# Each port's clock is that of the registers behind it. Chain 7 of the scan
# chains runs on axil_clk although its scan_in pin is budgeted against clk.
set port_clocks {}
foreach port $data_inputs {
  set ends [find_timing_paths -from $port -path_delay max]
  if {[llength $ends] > 0} {
    dict set port_clocks [get_full_name $port] [get_name [get_property [lindex $ends 0] endpoint_clock]]
  }
}
foreach port $data_outputs {
  set ends [find_timing_paths -to $port -path_delay max -unconstrained]
  if {[llength $ends] > 0} {
    dict set port_clocks [get_full_name $port] [get_name [get_property [lindex $ends 0] startpoint_clock]]
  }
}

# Each input arrives at the edge of its own registers' clock
foreach port $data_inputs {
  set name [get_full_name $port]
  if {[dict exists $port_clocks $name]} {
    foreach clock $clock_ports {
      unset_input_delay -clock $clock $port
    }
    set_input_delay 0 -clock [dict get $port_clocks $name] $port
  }
}

proc port_clock {name} {
  if {![dict exists $::port_clocks $name]} {
    return none
  }
  dict get $::port_clocks $name
}

proc picoseconds {seconds} {
  expr {$seconds * 1e12}
}

proc port_vertex {port} {
  lindex [[sta::get_port_pin $port] vertices] 0
}

proc arrival {port edge side} {
  set path [sta::vertex_worst_arrival_path_rf [port_vertex $port] $edge $side]
  if {$path eq "NULL"} {
    return INF
  }
  picoseconds [$path arrival]
}

proc transition {port edge side} {
  picoseconds [[port_vertex $port] slew $edge $side]
}

set periods {}
foreach clock [all_clocks] {
  dict set periods [get_name $clock] [get_property $clock period]
}

set arcs [open $::env(MODEL_ARCS) w]
puts $arcs "# ports: [llength $data_inputs] inputs, [llength $data_outputs] outputs; times in ps, loads in fF"

# Each input's lumped load, wire and pins, early and late
foreach port [all_inputs] {
  set name [get_full_name $port]
  set row [list cap $name]
  foreach side {min max} {
    lappend row [expr {[[get_nets $name] capacitance [sta::cmd_scene] $side] * 1e15}]
  }
  puts $arcs [join $row "\t"]
}

# Each input's constraints behind the sign-off driver, at the sharpest
# clock edge of the grid. A top sees the driver into the model's lumped pin
# capacitance, while the driver here sees the block's distributed net, and
# tools/model_tables.py moves each constraint by the difference.
if {$driver ne ""} {
  set_input_transition [lindex $model_transitions 0] [get_ports $clock_ports]
  sta::worst_slack_cmd max
  foreach port $data_inputs {
    set name [get_full_name $port]
    set clock [port_clock $name]
    set period [expr {$clock eq "none" ? 0 : [dict get $periods $clock]}]
    set row [list driven $name]
    foreach edge {rise fall} {
      set setup [get_property $port slack_max_$edge]
      lappend row [expr {$setup eq "INF" ? "INF" : $period - $setup}]
    }
    foreach edge {rise fall} {
      set hold [get_property $port slack_min_$edge]
      lappend row [expr {$hold eq "INF" ? "INF" : -$hold}]
    }
    puts $arcs [join $row "\t"]
  }
  close $arcs
  puts "model_arcs: $::env(MODEL_ARCS) written"
  exit
}

# Inputs
foreach clock_transition $model_transitions {
  set_input_transition $clock_transition [get_ports $clock_ports]
  foreach data_transition $model_transitions {
    set_input_transition $data_transition $data_inputs
    sta::worst_slack_cmd max
    foreach port $data_inputs {
      set name [get_full_name $port]
      set clock [port_clock $name]
      set period [expr {$clock eq "none" ? 0 : [dict get $periods $clock]}]
      set row [list in $name $clock $clock_transition $data_transition]
      foreach edge {rise fall} {
        foreach side {max min} {
          set at [arrival $port $edge $side]
          if {$at ne "INF" && abs($at) > 1e-3} {
            error "model_arcs: $name arrives at $at ps, not at the clock edge"
          }
        }
        set setup [get_property $port slack_max_$edge]
        lappend row [expr {$setup eq "INF" ? "INF" : $period - $setup}]
      }
      foreach edge {rise fall} {
        set hold [get_property $port slack_min_$edge]
        lappend row [expr {$hold eq "INF" ? "INF" : -$hold}]
      }
      puts $arcs [join $row "\t"]
    }
  }
}

# Outputs
#
# OpenSTA drops the parasitics of a port's net when the port's load changes
# after the delays are computed (seen on the final database: the load of
# s_axil_arready fell from 12.08 to 10.00 fF at a load of 10 fF), so the
# parasitics are read again after each load.
foreach load $model_loads {
  set_load -pin_load $load $data_outputs
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
  foreach clock_transition $model_transitions {
    set_input_transition $clock_transition [get_ports $clock_ports]
    sta::worst_slack_cmd max
    foreach port $data_outputs {
      set name [get_full_name $port]
      set row [list out $name [port_clock $name] $clock_transition $load]
      foreach side {max min} {
        foreach edge {rise fall} {
          lappend row [arrival $port $edge $side] [transition $port $edge $side]
        }
      }
      puts $arcs [join $row "\t"]
    }
  }
}
close $arcs
puts "model_arcs: $::env(MODEL_ARCS) written"
