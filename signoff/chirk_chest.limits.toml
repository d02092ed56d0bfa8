kind = "block"
kit = "ihp-sg13g2"
cells = 210000                 # ceiling: 105,000 cells planned, 124,000 counted at one column a lane

[limits]
ir_drop_pct = 2                # the block's share of 3% a rail; the chip's TopMetal2 takes 1%

[routing]
top_layer = "Metal5"           # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1" # TopMetal2 belongs to the chip

[timing]
max_delay_ns = 6.25            # a crossing or asynchronous input is bounded by one core period

# CLOCKS
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 6.25
uncertainty_ns = [0.05, 0.19]

[[timing.clock]]
name = "fab_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.0, 0.30]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.19]

[[timing.clock]]
name = "fab_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.0, 0.30]

# PORT BUDGETS, functional mode
[[timing.port]]
name = ["rx0_valid", "rx0_first", "rx0_data", "rx1_valid", "rx1_first", "rx1_data"]
modes = ["func"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = ["rx0_ready", "rx1_ready"]
modes = ["func"]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["ref0_valid", "ref0_first", "ref0_data", "ref1_valid", "ref1_first", "ref1_data"]
modes = ["func"]
input_ns = [0.0, 2.8]

[[timing.port]]
name = ["ref0_ready", "ref1_ready"]
modes = ["func"]
output_ns = [0.0, 2.8]

[[timing.port]]
name = ["tap0_valid", "tap0_data", "tap1_valid", "tap1_data"]
modes = ["func"]
output_ns = [0.0, 3.1]

[[timing.port]]
name = ["tap0_ready", "tap1_ready"]
modes = ["func"]
input_ns = [0.0, 3.1]

[[timing.port]]
name = ["hsel", "haddr", "htrans", "hwrite", "hsize", "hwdata", "hready", "fab_rst_n"]
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["hreadyout", "hresp", "hrdata", "irq"]
modes = ["func"]
output_ns = [0.0, 5.0]

# DRIVERS AND LOADS, every mode
[[timing.port]]
name = ["core_clk", "fab_clk"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# THROUGHPUT, from the workload run of the testbench, at one column a lane
[[goal]]
figure = "bench_lane_updates_per_symbol"
min = 7

[[goal]]
figure = "bench_update_cycles"
max = 181

# OUTLINE, base revision: 59% utilization at 1.6:1 of the routed cell area (2.580 mm2) and the memories (1.154 mm2)
[[goal]]
figure = "die_area_um2"
max = 6495000
