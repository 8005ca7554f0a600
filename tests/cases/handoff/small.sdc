create_clock -name clk -period 10.0 [get_ports clk]
set_input_delay -clock clk 2.0 [get_ports d]
set_output_delay -clock clk 3.0 [get_ports q]
set_load 0.05 [get_ports q]
