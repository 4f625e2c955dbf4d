# ----------------------------------------------------------------------------
# check_handoff_sdc.tcl
# Hand-off SDC read back in a fresh session
# ----------------------------------------------------------------------------

# The kit's Liberty files warn on their own content; the log is judged only
# after the marker below.
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
puts "handoff_sdc: libraries read"

read_verilog $::env(HANDOFF_NETLIST)
link_design imdc
read_spef $::env(HANDOFF_SPEF)
read_sdc $::env(HANDOFF_SDC)

foreach clock [all_clocks] {
  puts "handoff_sdc: clock [get_name $clock] period [get_property $clock period]"
}
puts "handoff_sdc: check_setup begin"
check_setup -verbose -unconstrained_endpoints -no_input_delay -no_clock \
  -multiple_clock -loops -generated_clocks
puts "handoff_sdc: check_setup end"
