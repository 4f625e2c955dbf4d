# ----------------------------------------------------------------------------
# patch_timing.tcl
# Worst paths through the changed logic at SS and FF
# ----------------------------------------------------------------------------

package require json

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PRE_FINAL_REPORT_TCL)

set spef [file join $::env(RESULTS_DIR) 6_final.spef]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

set handle [open [file join $::env(RESULTS_DIR) 6_0_patch.json]]
set patch [json::json2dict [read $handle]]
close $handle

# Endpoints: the rewired register pins and every pin of the new flops;
# start points: the new flops' clock pins.
set ends {}
foreach pin [dict get $patch registers_rewired] {
  lappend ends [get_pins [string map {"[" "\\[" "]" "\\]"} $pin]]
}
set starts {}
foreach choice [dict get $patch clock_leaves] {
  set flop [dict get $choice register]
  set cell [get_cells -quiet "${flop}*"]
  lappend ends [get_pins -of_objects $cell -filter "direction==input"]
  lappend starts [get_pins -of_objects $cell -filter "is_clock==1"]
}

# Worst slack over every path group, in ps (the library's time unit)
proc worst {type corner args} {
  set worst ""
  foreach path [find_timing_paths -path_delay $type -corner $corner -group_path_count 1 {*}$args] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    return "null"
  }
  return [format %.1f $worst]
}

set figures [dict create]
foreach {label type corner} {setup_ss_ps max slow hold_ff_ps min fast hold_ss_ps min slow} {
  dict set figures ${label}_to_changed   [worst $type $corner -to $ends]
  dict set figures ${label}_from_new     [worst $type $corner -from $starts]
  dict set figures ${label}_block        [worst $type $corner]
  report_checks -path_delay $type -corner $corner -to $ends -format full_clock_expanded -fields {slew cap fanout}
  report_checks -path_delay $type -corner $corner -from $starts -format full_clock_expanded -fields {slew cap fanout}
}

set stream [open [file join $::env(RESULTS_DIR) 6_final_timing.json] w]
set lines {}
dict for {key value} $figures {
  lappend lines "  \"$key\": $value"
  puts [format "patch_timing: %-28s %s ps" $key $value]
}
puts $stream "\{\n[join $lines ",\n"]\n\}"
close $stream
