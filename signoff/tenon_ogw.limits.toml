# Tenon-OGW overlay gateway: limits from the specification
kind = "block"
kit = "asap7"

# about 50,000 cells with test logic, an estimate
cells = 50000

[limits]
# 3% per rail at 1.25 times the workload's power; static drop scales with current, so 3 / 1.25
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power assumed by the IR analysis
[power.macro_mw]
fakeram_256x128 = 5.0
fakeram_256x64 = 3.0
fakeregfile_64x64 = 2.0

# core clock: 1.06 GHz in every mode but scan shift, which runs at 125 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 8.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["func", "capture", "bist", "jtag"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.030]

# JTAG test clock, asynchronous to clk
[[timing.clock]]
name = "tck"
modes = ["func", "shift", "capture", "bist", "jtag"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.030]

# TAP pins, against tck
[[timing.port]]
name = ["tms", "tdi", "tdo", "trst_n"]
modes = ["func", "shift", "capture", "bist", "jtag"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# scan pins, against the shift clock
[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

# every other pin that the shift mode times is held to the tester's budget
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

# header in, west edge
[[timing.port]]
name = ["hin_*"]
modes = ["func", "capture", "bist", "jtag"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

# header out, east edge
[[timing.port]]
name = ["hout_*"]
modes = ["func", "capture", "bist", "jtag"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

# punt port to a distant consumer, south edge
[[timing.port]]
name = ["punt_*"]
modes = ["func", "capture", "bist", "jtag"]
input_ns = [0.0, 0.520]
output_ns = [0.0, 0.520]
load_ff = 10.0

# drivers and loads of every pin
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# throughput: back-to-back headers of four beats and four options
[[goal]]
figure = "bench_packet_cycles"
max = 4.0

# throughput: longer headers, cycles per max(4, beats in, beats out, options)
[[goal]]
figure = "bench_slot_ratio"
max = 1.0

# latency from first beat in to first beat out, without contention
[[goal]]
figure = "bench_latency_cycles"
max = 24

# March C- on every macro, clean and with injected faults
[[goal]]
figure = "bench_max_bist_cycles"
max = 50000

# outline frozen with the RTL: a 272.16 x 181.44 um core (1.5:1, 53% of the core less the keep-out) in a
# 276.48 x 185.76 um die
[[goal]]
figure = "die_area_um2"
max = 51360
