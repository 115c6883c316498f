# Map-bank partition: one hard macro, placed eight times in the top.
# The specification's limits. Port budgets are the partition's own and live in signoff/map_bank.toml.
kind = "block"
kit = "asap7"

# Ceiling: twice the planned 32,000 cells
cells = 64000

# Share of the 2.5% static drop: 0.5% inside the partition, 2.0% at the top
[limits]
ir_drop_pct = 0.5

# Partition layers M1 to M6, supplies included
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Estimated power of each SRAM macro
[power.macro_mw]
fakeram_256x128 = 3.5

# Main clock, 1.1 GHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.025]

# Scan shift, 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]
