# ----------------------------------------------------------------------------
# eco_figures.tcl
# Slack, slew and their violation counts, shared by the ECO sessions
# ----------------------------------------------------------------------------

proc eco_slew_violations {} {
  # Pins over their slew limit at any corner, with the limits of Liberty
  # and the SDC (no margin).
  return [sta::max_slew_violation_count]
}

proc eco_figures {label} {
  puts "eco: $label"
  report_worst_slack -min -digits 1
  report_worst_slack -max -digits 1
  set ::eco_hold  [sta::endpoint_violation_count min]
  set ::eco_setup [sta::endpoint_violation_count max]
  set ::eco_slew  [eco_slew_violations]
  puts "eco: $label hold violations $::eco_hold, setup violations $::eco_setup, slew violations $::eco_slew"
  report_check_types -max_slew -violators
  report_checks -path_delay min -corner fast -group_path_count 10 -format end
  report_checks -path_delay min -corner slow -group_path_count 3 -format end
  report_checks -path_delay max -corner slow -group_path_count 3 -format end
}
