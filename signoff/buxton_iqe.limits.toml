# buxton_iqe limits, from the specification
kind = "block"
kit = "asap7"
cells = 160000                     # ceiling: twice the planned 80,000 cells

[limits]
ir_drop_pct = 2.0                  # static drop on each rail
clock_slew_ps = 50                 # end-of-life grade on clock nets

[timing]
max_slew_ns = 0.080                # end-of-life grade on data nets

# clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.909                  # 1.1 GHz
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["clk_lite"]
modes = ["func"]
period_ns = 1.818                  # clk divided by 2
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.027]

# port budgets, from the mean clock arrival at the registers
[[timing.port]]
name = ["m_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]

[[timing.port]]
name = ["s_axil_*"]
modes = ["func"]
input_ns = [0.0, 0.910]            # against clk_lite
output_ns = [0.0, 0.910]

[[timing.port]]
name = ["lk_*"]
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]

[[timing.port]]
name = ["iotlb_*"]
modes = ["func"]
input_ns = [0.0, 0.365]
output_ns = [0.0, 0.365]

[[timing.port]]
name = ["rp_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[routing]
top_layer = "M7"                   # M1 to M7 for signals
top_supply_layer = "M9"            # M8 and M9 for power

[power]
macro_mw.fakeram_256x128 = 4.0     # per macro, for IR
macro_mw.fakeram7_256x34 = 2.5
macro_mw.fakeram_256x64 = 2.5
macro_mw.fakeram7_128x64 = 2.5
macro_mw.fakeram7_64x256 = 2.5

# throughput: 128 entries over a 2,048-cycle round trip at the root-port pins,
# with at most 32 cycles of the engine's own issue and retire latency
[[goal]]
figure = "bench_devtlb_cycles_per_inv"
max = 16.25

# request to response on the lookup port, the worst case over the bench
[[goal]]
figure = "bench_lookup_latency_cycles"
max = 5

# one descriptor decoded per cycle, over a run that does not stall
[[goal]]
figure = "bench_decode_cycles_per_desc"
max = 1.05

# outline: a 2:1 rectangle at 62% starting utilization of the frozen RTL,
# 331.02 x 165.51 um
[[goal]]
figure = "die_area_um2"
max = 54788
