# The 135 MHz grade's mission constraints (doc/plan.rst, Speed grade 135): constraints/mission.sdc with the grade's
# clocks (clk 7.407 ns, vin_pclk 41.667 ns, vout_clk clk/4) and uncertainties, and 7.4 ns in place of 8.5 ns for
# the bounded paths. Every exception and its reason are those of the first grade's file.

# CORE CLOCK
create_clock -name clk -period 7.407 [get_ports clk]
set_clock_uncertainty -setup 0.222 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# PIXEL CLOCK
create_clock -name vin_pclk -period 41.667 [get_ports vin_pclk]
set_clock_uncertainty -setup 1.25 [get_clocks vin_pclk]
set_clock_uncertainty -hold 0.05 [get_clocks vin_pclk]

# SPI CLOCK
create_clock -name spi_sclk -period 100.0 [get_ports spi_sclk]
set_clock_uncertainty -setup 3.0 [get_clocks spi_sclk]
set_clock_uncertainty -hold 0.05 [get_clocks spi_sclk]

# OUTPUT CLOCK
# The divided clock is defined on its pad's output, so the encoder's timing counts from the vout_clk pin.
create_generated_clock -name vout_clk -source [get_ports clk] -divide_by 4 [get_ports vout_clk]
set_clock_uncertainty -setup 0.889 [get_clocks vout_clk]
set_clock_uncertainty -hold 0.05 [get_clocks vout_clk]

# TEST PINS
# test_mode and scan_en are tied low on the board outside scan test.
set_case_analysis 0 [get_ports {test_mode scan_en}]
# With test_mode low the test clock muxes pass vin_pclk and spi_sclk. The timer would still carry clk through their
# unselected input, so that arc is cut.
set_disable_timing -from A1 -to X [get_cells {u_core.u_clkrst.u_*_clock_mux.u_cell}]

# VIDEO INPUT
set video_inputs [get_ports {vin_data[*] vin_lval vin_fval}]
set_input_delay -clock vin_pclk -max 20.0 $video_inputs
set_input_delay -clock vin_pclk -min 0.0 $video_inputs

# VIDEO OUTPUT
set video_outputs [get_ports {vout_data[*] vout_de vout_lval vout_fval}]
set_output_delay -clock vout_clk -max 15.0 $video_outputs
set_output_delay -clock vout_clk -min 0.0 $video_outputs

# The output registers load only in the core cycle after the one that raises vout_clk, which the assertion
# outputs_in_load_cycle in nacre_vout checks. Data is therefore launched three core cycles before the capturing
# edge of vout_clk and one after the edge before it.
set_multicycle_path -setup -start 3 -from [get_clocks clk] -to $video_outputs
# Hold is checked against the previous vout_clk edge, one core cycle before the load.
set_multicycle_path -hold -start 3 -from [get_clocks clk] -to $video_outputs

# SPI
# spi_cs_n also clears the frame logic and sets the arming flag asynchronously. Both are timed against spi_sclk
# by the same input delay, as recovery and as data through the flag.
set spi_inputs [get_ports {spi_cs_n spi_mosi}]
set_input_delay -clock spi_sclk -max 45.0 $spi_inputs
set_input_delay -clock spi_sclk -min 0.0 $spi_inputs
set_output_delay -clock spi_sclk -max 50.0 [get_ports spi_miso]
set_output_delay -clock spi_sclk -min 0.0 [get_ports spi_miso]

# RESET
# rst_n has no clock. The zero delay against clk only gives its paths a start, and the bound below replaces the
# recovery check.
set_input_delay -clock clk 0.0 [get_ports rst_n]
# rst_n is asserted asynchronously and released through the synchronizer in clk, or directly at the SPI registers
# while spi_sclk is stopped, so only its delay is bounded.
set_max_delay -ignore_clock_latency 7.4 -from [get_ports rst_n]
# Removal against a clock that is unrelated or stopped means nothing.
set_false_path -hold -from [get_ports rst_n]

# INTERRUPT
# The host reads stat_irq asynchronously. The zero delay against clk only gives its path an end.
set_output_delay -clock clk 0.0 [get_ports stat_irq]
# The bound covers the register, the 16 mA pad and the board's load, and replaces the clocked check.
set_max_delay -ignore_clock_latency 7.4 -to [get_ports stat_irq]
# The host samples the level with no hold requirement.
set_false_path -hold -to [get_ports stat_irq]

# CROSSINGS
# Signals into the core clock pass two-flop synchronizers (FIFO write pointer in Gray code, SPI request toggle) or
# are held until a synchronized flag qualifies them (FIFO words, SPI address and write data), so only their delay
# is bounded, to one core period.
set_max_delay -ignore_clock_latency 7.4 -from [get_clocks {vin_pclk spi_sclk}] -to [get_clocks clk]
# These clocks have no phase relation, so a hold check between them means nothing.
set_false_path -hold -from [get_clocks {vin_pclk spi_sclk}] -to [get_clocks clk]
# Signals out of the core clock (FIFO read pointer, SPI acknowledge and read data, the input reset's
# assertion) are synchronized or qualified the same way.
set_max_delay -ignore_clock_latency 7.4 -from [get_clocks clk] -to [get_clocks {vin_pclk spi_sclk}]
# These clocks have no phase relation, so a hold check between them means nothing.
set_false_path -hold -from [get_clocks clk] -to [get_clocks {vin_pclk spi_sclk}]

# The scan chain passes from a pixel-domain register into the SPI domain through a lockup latch, and nothing else
# goes between the two clocks. At these periods they have no common period, so the timer would check the link
# against an arbitrary pair of edges. It is bounded like the other crossings.
set_max_delay -ignore_clock_latency 7.4 -from [get_clocks vin_pclk] -to [get_clocks spi_sclk]
# These clocks have no phase relation, so a hold check between them means nothing.
set_false_path -hold -from [get_clocks vin_pclk] -to [get_clocks spi_sclk]
