# Tulcana-LLE port partition (lle_port), placed four times in lle_top.
# Limits from the Tulcana-LLE block implementation specification.
kind = "block"
kit = "asap7"
cells = 52000                      # twice the planned 26,000 cells

[limits]
ir_drop_pct = 1.0                  # 3% per rail, shared as 1% here and 2% at the top

[routing]
top_layer = "M6"                   # partitions route M1 to M6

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

# outline at RTL freeze: 54% utilization of the synthesized cells, 2:1 (152.28 x 76.14 um)
[[goal]]
figure = "die_area_um2"
max = 11600.0
