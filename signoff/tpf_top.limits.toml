# Prefetcher top level, with the eight map-bank partitions as hard macros.
# The specification's limits.
kind = "block"
kit = "asap7"

# Ceiling: twice the planned 30,000 cells of the top's own logic
cells = 60000

# Share of the 2.5% static drop: 2.0% at the top, 0.5% inside each partition
[limits]
ir_drop_pct = 2.0

# Signals up to M7, supplies on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Estimated power of each SRAM macro
[power.macro_mw]
fakeregfile_128x64 = 3.5

# Crossings between clk and hclk, and the asynchronous resets
[timing]
max_delay_ns = 0.909

# Main clock, 1.1 GHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.025]

# AHB-Lite fabric clock, 400 MHz, asynchronous to clk
[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.025]

# Scan shift, 100 MHz on both clocks
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# Access events, south edge
[[timing.port]]
name = ["ev0_*", "ev1_*"]
modes = ["func"]
input_ns = [0.0, 0.32]
output_ns = [0.0, 0.32]

# Prefetch requests, south edge
[[timing.port]]
name = ["pf0_*", "pf1_*"]
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]

# Metadata port, south edge
[[timing.port]]
name = ["md_*"]
modes = ["func"]
input_ns = [0.0, 0.41]
output_ns = [0.0, 0.41]

# Mesh bus, in at the south edge and out at the north edge
[[timing.port]]
name = ["mesh_in*", "mesh_out*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# TLB notices, north edge
[[timing.port]]
name = ["tlb_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# AHB-Lite, north edge, against hclk
[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]

# Test ports while in functional mode
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Drivers and loads outside the block
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# One access event per cycle per four banks, on the sustained workload
[[goal]]
figure = "events_per_cycle_per_four_banks"
value = "bench_events_per_cycle * 4 / bench_banks"
min = 0.99

# Trigger to prefetch without contention, ports and both SRAM reads included
[[goal]]
figure = "bench_max_prefetch_latency_cycles"
max = 11

# Mesh bus crossing in exactly two cycles
[[goal]]
figure = "bench_min_mesh_latency_cycles"
min = 2

[[goal]]
figure = "bench_max_mesh_latency_cycles"
max = 2
