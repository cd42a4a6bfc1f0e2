# Douala-PEQ ECO 2 sign-off limits, the one-lane block's limits from the specification

kind = "block"
kit = "ihp-sg13g2"
cells = 66000                        # ceiling: twice the 33,000-instance estimate

[limits]
ir_drop_pct = 1.6                    # 2% per rail at 1.25 times peak power

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# Clocks

[[timing.clock]]
name = ["clk", "reg_clk"]
modes = ["shift"]
period_ns = 40.0                     # scan shift at 25 MHz
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["clk"]
modes = ["func", "bist"]
period_ns = 8.138                    # 122.88 MHz
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func", "bist"]
period_ns = 20.0                     # 50 MHz
uncertainty_ns = [0.05, 0.25]

# Ports

[[timing.port]]
name = ["sym_*"]
modes = ["func", "bist"]
input_ns = [0.0, 3.0]                # neighbor in the notch
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["coef_*"]
modes = ["func", "bist"]
input_ns = [0.0, 4.1]                # MAC across the die
output_ns = [0.0, 4.1]

[[timing.port]]
name = ["reg_*"]
modes = ["func", "bist"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func", "bist"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name = ["*"]
modes = ["func", "shift", "bist"]
driver = "sg13g2_buf_4"
load_ff = 10.0

# Throughput

[[goal]]
figure = "bench_cycles_per_symbol"   # workload run, back-to-back bursts on every lane
max = 24.25

[[goal]]
figure = "bench_post_cycles"         # post_rate run, post-processor saturated
max = 699

# Outline, frozen with the RTL

[[goal]]
figure = "die_area_um2"              # L bounding box 3,045.6 x 2,010.96 um, 52% utilization of the L at floorplan
max = 6125000

# Power, release 1.3

[[goal]]
figure = "power_mw"                  # sustained peak run at typical, 15% under run r28 (release 1.2, 43.06 mW)
max = 36.6
