# ENDPOINTS LEFT OUT OF AT-SPEED TIMING
# Reads the routed netlist with the sign-off parasitics and the at-speed constraints, cuts every port path (the
# tester holds the inputs and strobes the outputs at its own rate), and lists what is then left without a check.
foreach library $::env(UNTIMED_LIBS) {
  read_liberty $library
}
read_verilog $::env(UNTIMED_NETLIST)
link_design nacre_top
read_spef $::env(UNTIMED_SPEF)
read_sdc $::env(UNTIMED_SDC)

set_false_path -from [all_inputs -no_clocks]
set_false_path -to [all_outputs]

puts "untimed: outputs begin"
foreach port [all_outputs] {
  puts "output [get_full_name $port]"
}
puts "untimed: outputs end"

puts "untimed: endpoints begin"
check_setup -verbose -unconstrained_endpoints
puts "untimed: endpoints end"
