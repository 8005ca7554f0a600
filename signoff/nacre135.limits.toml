# Limits of the 135 MHz speed grade (doc/interface.rst, Speed grade 135; doc/plan.rst, Speed grade 135).
# The grade came late, so its limits are the project's own file beside the specification's locked
# signoff/nacre.limits.toml. The kit, cell ceiling, drop, decks, port budgets in nanoseconds and outline goals are
# the first grade's; the clocks, their uncertainties (3% of the period for clk and its divided clock, as at the first
# grade), the bound on crossings, rst_n and stat_irq, and the throughput goal are the grade's. Every clock and port
# entry names its modes, because the first entry that matches binds.
kind = "block"
kit = "ihp-sg13g2"
cells = 66000                  # ceiling: twice the planned 33,000

[limits]
ir_drop_pct = 1.6              # 2% at 1.25 times the peak-load power

[decks]
density = true

[timing]
max_delay_ns = 7.4             # crossings, rst_n and stat_irq: one core period

# CORE CLOCK
[[timing.clock]]
name = ["clk"]
modes = ["func", "bist", "atspeed"]
period_ns = 7.407
uncertainty_ns = [0.05, 0.222]

[[timing.clock]]
name = ["clk"]
modes = ["scan"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# PIXEL, SPI AND OUTPUT CLOCKS
[[timing.clock]]
name = ["vin_pclk"]
modes = ["func", "bist"]
period_ns = 41.667
uncertainty_ns = [0.05, 1.25]

[[timing.clock]]
name = ["spi_sclk"]
modes = ["func", "bist"]
period_ns = 100.0
uncertainty_ns = [0.05, 3.0]

[[timing.clock]]
name = ["vout_*"]
modes = ["func", "bist"]
period_ns = 29.628
uncertainty_ns = [0.05, 0.889]

# VIDEO IN
[[timing.port]]
name = ["vin_data*", "vin_lval", "vin_fval"]
modes = ["func", "bist"]
input_ns = [0.0, 20.0]
against = "pin"
load_ff = 10000

# VIDEO OUT
[[timing.port]]
name = ["vout_data*", "vout_de", "vout_lval", "vout_fval"]
modes = ["func", "bist"]
output_ns = [0.0, 15.0]
against = "pin"
load_ff = 10000

# SPI
[[timing.port]]
name = ["spi_cs_n", "spi_mosi"]
modes = ["func", "bist"]
input_ns = [0.0, 45.0]
against = "pin"
load_ff = 10000

[[timing.port]]
name = ["spi_miso"]
modes = ["func", "bist"]
output_ns = [0.0, 50.0]
against = "pin"
load_ff = 10000

# SCAN
[[timing.port]]
name = ["*"]
modes = ["scan"]
input_pct = [0, 25]
output_pct = [0, 25]
against = "pin"
load_ff = 10000

# AT-SPEED CAPTURE
# As in signoff/nacre.toml: the tester holds the inputs and reads the outputs at its own rate, so the ports get a
# quarter of the clock's period at each side.
[[timing.port]]
name = ["*"]
modes = ["atspeed"]
input_pct = [0, 25]
output_pct = [0, 25]
load_ff = 10000

# BOARD LOAD
# Every other port in the functional modes: rst_n, stat_irq, the clocks and the test pins.
[[timing.port]]
name = ["*"]
modes = ["func", "bist"]
load_ff = 10000

# THROUGHPUT AND LATENCY
# The workload at a 24 MHz readout; latency stays at 80 core cycles (593 ns).
[[goal]]
figure = "bench_mpixels_per_s"
min = 23.9

[[goal]]
figure = "bench_latency_cycles"
max = 80

# OUTLINE
# The same die as the first grade.
[[goal]]
figure = "die_area_um2"
min = 5600000
max = 5720000
