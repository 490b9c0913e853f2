# aggregator: the specification's limits for the top level
kind = "block"
kit = "ihp-sg13g2"
cells = 24000                    # twice the planned 12,000 cells of the top's own logic

[limits]
ir_drop_pct = 1.5                # the top's share of 3% per rail

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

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

[[timing.port]]
name = "in_*"                    # stream input from the carrier-ingest block, west edge
modes = ["func"]
input_ns = [0.0, 3.5]

[[timing.port]]
name = "out_*"                   # port outputs to the DAC-interface block, east edge
modes = ["func"]
output_ns = [0.0, 4.3]

[[timing.port]]
name = "ring_in_*"               # register ring input, south edge
modes = ["func"]
input_ns = [0.0, 22.0]

[[timing.port]]
name = "ring_out_*"              # register ring output, south edge
modes = ["func"]
output_ns = [0.0, 22.0]

[[goal]]
figure = "bench_output_interval_cycles"    # cycles between samples on each port, sustained workload
max = 8

[[goal]]
figure = "bench_latency_cycles"            # last input sample of a frame to port output, beyond the programmed delay
max = 28

[[goal]]
figure = "bench_latency_spread_cycles"     # largest minus smallest latency over the 32 stream-port pairs
max = 0

[[goal]]
figure = "die_area_um2"                    # 3,689.28 x 1,844.64 um 2:1 outline around the four slices at RTL freeze
max = 6805400
