foreach library $::env(SDF_LIBS) {
  read_liberty $library
}
read_verilog $::env(SDF_NETLIST)
link_design nacre_top
read_spef $::env(SDF_SPEF)

# The delays do not depend on the period. The clock is propagated so that the tree's own delays are written.
create_clock -name clk -period 8.51 [get_ports clk]
set_propagated_clock [all_clocks]
write_sdf -divider . -digits 4 $::env(SDF_FILE)
