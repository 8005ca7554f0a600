# CORE CLOCK
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 1.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# TEST MODE
# test_mode stays high through scan test. It puts the pixel and SPI domains on clk and bypasses the reset
# synchronizers, so every register is timed against clk.
set_case_analysis 1 [get_ports test_mode]

# TESTER
set tester_inputs [all_inputs -no_clocks]
set_input_delay -clock clk -max 10.0 $tester_inputs
set_input_delay -clock clk -min 0.0 $tester_inputs
set_output_delay -clock clk -max 10.0 [all_outputs]
set_output_delay -clock clk -min 0.0 [all_outputs]

source [file join [file dirname [info script]] common.sdc]
