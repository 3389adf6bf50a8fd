kind = "block"
kit = "ihp-sg13g2"
cells = 40000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["clk", "pclk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 4.2]

[[timing.port]]
name = ["eg_*"]
modes = ["func"]
input_ns = [0.0, 4.6]
output_ns = [0.0, 3.75]

[[timing.port]]
name = ["dis_*"]
modes = ["func"]
input_ns = [0.0, 3.75]
output_ns = [0.0, 3.75]

[[timing.port]]
name = ["paddr*", "psel", "penable", "pwrite", "pwdata*", "prdata*", "pready", "pslverr"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[goal]]
figure = "bench_ingress_cycles_per_segment"
max = 2.0

[[goal]]
figure = "bench_egress_cycles_per_segment"
max = 2.0

[[goal]]
figure = "bench_egress_one_carrier_cycles_per_segment"
max = 2.0

[[goal]]
figure = "die_area_um2"
max = 10720000

[[goal]]
figure = "bench_packet_rate_ingress_cycles_per_segment"
max = 2.0

[[goal]]
figure = "bench_packet_rate_egress_cycles_per_segment"
max = 2.0
