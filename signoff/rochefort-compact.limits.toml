# Rochefort-CFR compact derivative: the specification's limits
# Release 1.1 function at the same targets on a smaller outline, which its own configuration sets as a goal
kind = "block"
kit = "ihp-sg13g2"
cells = 64000                         # ceiling: twice the planned 32,000 standard cells

[[corner]]
name = "slow_1p08V_125C"
[[corner]]
name = "typ_1p20V_25C"
[[corner]]
name = "fast_1p32V_m40C"

[limits]
ir_drop_pct = 2.5                     # static drop per rail at full-load activity

[routing]
top_layer = "Metal5"                  # signals on Metal1 to Metal5
top_supply_layer = "TopMetal2"        # grid on Metal5, TopMetal1 and TopMetal2

[decks]
density = true                        # the die carries fill

# Clocks: the first entry that matches binds
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 8.6806                    # 115.2 MHz
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["out_clk"]
modes = ["func"]
period_ns = 26.0417                   # forwarded at a third of the core clock
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["core_clk"]
modes = ["scan_shift", "scan_capture"]
period_ns = 40.0                      # scan at 25 MHz on the core clock pad
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["out_clk"]
modes = ["scan_shift", "scan_capture"]
period_ns = 120.0                     # the divider on the scan clock
uncertainty_ns = [0.05, 0.25]
optional = true

[[timing.clock]]
name = ["spi_clk"]
period_ns = 100.0                     # SPI up to 10 MHz
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["am_bclk", "drm_bclk"]
period_ns = 325.52                    # I2S bit clocks at 3.072 MHz
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.25]

# Ports, timed against the pad pin
[[timing.port]]
name = ["out_data*", "out_strobe", "out_sel"]
modes = ["func"]
output_ns = [-3.0, 15.0]              # valid 15 ns before and held 3 ns after the forwarded clock edge
load_ff = 10000

[[timing.port]]
name = ["spi_mosi", "spi_cs_n"]
modes = ["func"]
input_ns = [0.0, 40.0]

[[timing.port]]
name = ["spi_miso"]
modes = ["func"]
output_ns = [0.0, 45.0]
load_ff = 10000

[[timing.port]]
name = ["i2s_am_lrclk", "i2s_am_sdata", "i2s_drm_lrclk", "i2s_drm_sdata"]
modes = ["func"]
input_pct = [0.0, 40.0]               # 40% of the bit period

[[timing.port]]
name = "*"
modes = ["scan_shift", "scan_capture"]
input_pct = [0.0, 40.0]               # tester budget at 25 MHz
output_pct = [0.0, 40.0]
load_ff = 10000

[[timing.port]]
name = "*"
load_ff = 10000                       # every board load

# Throughput and bank latency from the workload's FIGURE lines
[[goal]]
figure = "bench_max_iteration_cycles"
max = 9000

[[goal]]
figure = "bench_min_iterations_per_hop"
min = 8

[[goal]]
figure = "bench_max_bank_read_cycles"
max = 5

[[goal]]
figure = "bench_max_bank_read_spread"
max = 0

[[goal]]
figure = "bench_max_bank_write_cycles"
max = 4

[[goal]]
figure = "bench_max_bank_write_spread"
max = 0

[[goal]]
figure = "bench_max_bank_conflicts"
max = 0
