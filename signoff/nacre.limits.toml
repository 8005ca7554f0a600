kind = "block"
kit = "ihp-sg13g2"
cells = 66000                  # ceiling: twice the planned 33,000

[limits]
ir_drop_pct = 1.6              # 2% at 1.25 times the peak-load power

[decks]
density = true

[timing]
max_delay_ns = 8.5             # crossings, rst_n and stat_irq

# CORE CLOCK
[[timing.clock]]
name = ["clk"]
modes = ["func", "bist"]
period_ns = 8.51
uncertainty_ns = [0.05, 0.256]

[[timing.clock]]
name = ["clk"]
modes = ["scan"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# PIXEL, SPI AND OUTPUT CLOCKS
[[timing.clock]]
name = ["vin_pclk"]
modes = ["func", "bist"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

[[timing.clock]]
name = ["spi_sclk"]
modes = ["func", "bist"]
period_ns = 100.0
uncertainty_ns = [0.05, 3.0]

[[timing.clock]]
name = ["vout_*"]
modes = ["func", "bist"]
period_ns = 34.04
uncertainty_ns = [0.05, 1.022]

# VIDEO IN
[[timing.port]]
name = ["vin_data*", "vin_lval", "vin_fval"]
modes = ["func", "bist"]
input_ns = [0.0, 20.0]
against = "pin"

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

# BOARD LOAD
[[timing.port]]
name = ["*"]
load_ff = 10000

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_mpixels_per_s"
min = 19.9

[[goal]]
figure = "bench_latency_cycles"
max = 80

# OUTLINE
# Square die whose core holds the signed-off cells and the ten SRAMs at 53%
# utilization: 1,456,407 um2 of cells and SRAMs give a core of about 1,658 um
# and, with the pad ring, a die of about 2,378 um. The bounds allow for the
# cell area moving with the layout and for the ring's rounding.
[[goal]]
figure = "die_area_um2"
min = 5600000
max = 5720000
