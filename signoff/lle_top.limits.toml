# Tulcana-LLE top level (lle_top) with four lle_port partitions.
# Limits from the Tulcana-LLE block implementation specification.
kind = "block"
kit = "asap7"
cells = 34000                      # twice the planned 17,000 cells of the top's own logic

[limits]
ir_drop_pct = 2.0                  # 3% per rail, shared as 2% here and 1% in each partition

[routing]
top_layer = "M7"                   # the top routes M1 to M7; M8 and M9 carry power

[power]
macro_mw = { fakeregfile_64x64 = 2.0, fakeregfile_128x64 = 2.0 }   # 2 mW per SRAM for IR analysis

[timing]

# scan shift: every clock is the tester's 200 MHz scan clock
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.15]

[[timing.clock]]
name = ["scan_clk*"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.15]

# core clock, 1.125 GHz
[[timing.clock]]
name = ["core_clk*"]
modes = ["full", "half"]
period_ns = 0.888889
uncertainty_ns = [0.008, 0.026667]

# port clocks at half rate
[[timing.clock]]
name = ["*rx_clk*", "*tx_clk*"]
modes = ["half"]
period_ns = 1.777778
uncertainty_ns = [0.008, 0.053333]

# port clocks at full rate
[[timing.clock]]
name = ["*rx_clk*", "*tx_clk*"]
modes = ["full"]
period_ns = 0.888889
uncertainty_ns = [0.008, 0.026667]

# PHY lanes: 35% of the port period (311 ps full, 622 ps half)
[[timing.port]]
name = ["p*_rx_lane*"]
modes = ["full", "half"]
input_pct = [0.0, 35.0]

[[timing.port]]
name = ["p*_tx_lane*"]
modes = ["full", "half"]
output_pct = [0.0, 35.0]

# engine interfaces: 45% of the core period (400 ps)
[[timing.port]]
name = ["eng*"]
modes = ["full", "half"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

# drive and load of every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# throughput of the workload run, full rate, keys of 7 segments
[[goal]]
figure = "bench_request_rate_pct"
min = 99.0

[[goal]]
figure = "bench_result_rate_pct"
min = 99.0

# outline at RTL freeze: four partitions in a row with 12 um channels under the top's band (647 x 173 um)
[[goal]]
figure = "die_area_um2"
max = 112000.0
