# At-speed capture at the 135 MHz grade: constraints/atspeed.sdc with the grade's core clock; the ports keep a quarter
# of the clock's period at each side.
# At-speed capture mode: launch on capture for transition-delay patterns (doc/plan.rst, Test, At-speed mode).
# The tester loads the chains at 25 MHz, lowers scan_en one tester cycle before the first pulse, and gives clk two
# pulses 7.407 ns apart: the first launches, the second captures. It unloads the chains at 25 MHz after that.

# CORE CLOCK
# Held to the functional clock's period and uncertainty, so a path that passes here passes in mission mode.
create_clock -name clk -period 7.407 [get_ports clk]
set_clock_uncertainty -setup 0.222 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# TEST MODE
# test_mode stays high through the whole pattern. It puts the pixel and SPI domains on clk through the test clock
# multiplexers and takes each reset straight from rst_n, bypassing the synchronizers.
set_case_analysis 1 [get_ports test_mode]
# scan_en is low for the launch and the capture, so every scan flop takes its functional input and every clock gate
# follows its functional enable. Shift is timed in the scan mode at 40 ns.
set_case_analysis 0 [get_ports scan_en]
# rst_n is held high by the test set-up through launch and capture; reset patterns are applied at the tester's rate
# in the scan mode. With rst_n high every asynchronous reset in test mode is inactive.
set_case_analysis 1 [get_ports rst_n]

# TESTER
# The tester holds every input from one of its 40 ns cycles before the launch pulse until after the capture pulse,
# and strobes the outputs only while unloading, at its own rate, no sooner than 40 ns after the capture pulse. A
# port path therefore never starts or ends at speed. The pattern bench asserts both (tests/atpg, nacre_pattern_tb,
# at-speed timing): no input changes within 40 ns before a launch pulse or between launch and capture, and no output
# is compared within 40 ns after a capture pulse.
set tester_inputs [all_inputs -no_clocks]
set_input_delay -clock clk -max 1.852 $tester_inputs
set_input_delay -clock clk -min 0.0 $tester_inputs
set_output_delay -clock clk -max 1.852 [all_outputs]
set_output_delay -clock clk -min 0.0 [all_outputs]
# An input held 40 ns before launch reaches the capture register within four core periods (29.63 ns), which the
# assertion above proves; hold stays at the launch edge.
set_multicycle_path -setup 4 -from $tester_inputs
set_multicycle_path -hold 3 -from $tester_inputs
# An output is read no sooner than 40 ns after the capture pulse, which the same assertion proves; hold stays at the
# launch edge.
set_multicycle_path -setup 4 -to [all_outputs]
set_multicycle_path -hold 3 -to [all_outputs]

source [file join [file dirname [info script]] .. common.sdc]
