kind = "block"
kit = "ihp-sg13g2"
cells = 64000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 7.5

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["clk", "hclk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

[[timing.port]]
name = ["imu_*", "mp_*"]
modes = ["func"]
input_ns = [0.0, 4.1]

[[timing.port]]
name = ["wt_*"]
modes = ["func"]
input_ns = [0.0, 2.7]
output_ns = [0.0, 2.7]

[[timing.port]]
name = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hburst*", "hprot*", "hmastlock", "hwdata*", "hready", "hreadyout", "hrdata*", "hresp", "irq"]
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 2.7]
output_ns = [0.0, 2.7]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[goal]]
figure = "bench_frame_cycles"
max = 512

[[goal]]
figure = "bench_max_track_latency_cycles"
max = 320

[[goal]]
figure = "die_area_um2"
min = 2268380
max = 2268382

[[goal]]
figure = "power_mw"
max = 29.3
