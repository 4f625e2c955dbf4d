# ----------------------------------------------------------------------------
# stage_hold_count.tcl
# Hold cells and slack of one stage database
# ----------------------------------------------------------------------------
# usage, inside the flow's environment (make ... run RUN_SCRIPT=...):
#   STAGE_ODB=5_1_grt.odb STAGE_SDC=5_1_grt.sdc
# Counts the hold cells (instances named hold*) by master and by the pins
# they serve, in the order SRAM input, register data, scan input, other, as
# run 11 does, and reports setup and hold at both flow corners on
# placement parasitics, or on global-route parasitics for 5_1_grt.odb.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE_ODB) $::env(STAGE_SDC)

set block [ord::get_db_block]
set hold_cells {}
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    lappend hold_cells $inst
  }
}
if {![llength $hold_cells]} {
  puts stderr "stage_hold_count: $::env(STAGE_ODB) holds no instance named hold*"
  exit 1
}

# ---- By master -------------------------------------------------------------

set masters [dict create]
set area 0.0
foreach inst $hold_cells {
  set master [$inst getMaster]
  dict incr masters [$master getName]
  set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
}
dict for {name count} $masters {
  puts [format "stage_hold_count: %-24s %6d" $name $count]
}
puts [format "stage_hold_count: %d hold cells, %.1f um2" [llength $hold_cells] $area]

# ---- By sink ---------------------------------------------------------------

proc sink_class {inst} {
  set classes {}
  set frontier [list $inst]
  for {set depth 0} {$depth < 64 && [llength $frontier]} {incr depth} {
    set next {}
    foreach cell $frontier {
      set output [$cell findITerm Y]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
      }
      if {[llength [[$output getNet] getBTerms]]} {
        lappend classes port
      }
      foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set load   [$iterm getInst]
        set master [$load getMaster]
        set pin    [[$iterm getMTerm] getName]
        if {[$master isBlock]} {
          lappend classes sram
        } elseif {[regexp {^(BUF|HB|INV)} [$master getName]]} {
          lappend next $load
        } elseif {[string match SDFH* [$master getName]]} {
          lappend classes [expr {$pin eq "SI" ? "scan" : "data"}]
        } else {
          lappend classes other
        }
      }
    }
    set frontier $next
  }
  foreach class {sram data scan other port} {
    if {$class in $classes} {
      return $class
    }
  }
  return none
}

set by_class [dict create sram 0 data 0 scan 0 other 0 port 0 none 0]
foreach inst $hold_cells {
  dict incr by_class [sink_class $inst]
}
dict for {class count} $by_class {
  puts [format "stage_hold_count: sink %-6s %6d" $class $count]
}

# ---- Slack -----------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
if {[string match 5_* $::env(STAGE_ODB)] && ![catch {estimate_parasitics -global_routing}]} {
  set parasitics "global route"
} else {
  estimate_parasitics -placement
  set parasitics placement
}
proc worst {corner delay} {
  set path [find_timing_paths -corner $corner -path_delay $delay -sort_by_slack]
  return [expr {[llength $path] ? [get_property [lindex $path 0] slack] : "none"}]
}
foreach corner {slow fast} {
  puts [format "stage_hold_count: %s corner, %s parasitics, setup %.1f ps, hold %.1f ps" $corner $parasitics \
    [worst $corner max] [worst $corner min]]
}
