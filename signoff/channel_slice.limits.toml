# channel_slice: the specification's limits for one slice partition
kind = "block"
kit = "ihp-sg13g2"
cells = 34000                    # twice the planned 17,000 cells

[limits]
ir_drop_pct = 1.5                # the slice's share of 3% per rail

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.68                 # 115.2 MHz
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 50.0                 # 20 MHz
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0                 # scan shift at 25 MHz in both domains
uncertainty_ns = [0.05, 0.26]

[[goal]]
figure = "die_area_um2"                    # 1,779.84 x 650.16 um outline, from the 53% starting utilization at RTL freeze
max = 1157200
