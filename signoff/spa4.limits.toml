kind = "block"
kit = "ihp-sg13g2"
cells = 64000                      # planned 32,000 with four lanes; ceiling at twice the estimate

[limits]
ir_drop_pct = 3                    # static drop per rail

[routing]
top_layer = "TopMetal1"            # TopMetal2 carries the SoC's grid
top_supply_layer = "TopMetal1"

[timing]

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.52
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name = "aclk"
modes = ["func"]
period_ns = 15.04
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name = "aclk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.23]

# PORTS
[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 6.8]
output_ns = [0.0, 6.8]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "bist_*"
modes = ["func"]
input_ns = [0.0, 4.1]
output_ns = [0.0, 4.1]
driver = "sg13g2_buf_4"
load_ff = 20

# THROUGHPUT
# Four butterfly lanes at the front end's full 80 MS/s: one pair every 720 cycles or fewer.
[[goal]]
figure = "bench_pair_cycles"
max = 720

# OUTLINE
# Frozen with the four-lane RTL: 1.3:1 at 46% starting utilization, die 3,355,308 um2.
[[goal]]
figure = "die_area_um2"
max = 3355400
