# Prefetcher top level: what follows the implementation
include = "signoff/tpf_top.limits.toml"
design = "designs/tpf_top.json"
patience = 3

[files]
synth = "build/tpf_top/synth.v"
def = "build/tpf_top/final.def"
gds = "build/tpf_top/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/tpf_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tpf_top.sdc"]

# Hardened partition and memories
[[macro]]
name = "map_bank"
lef = "build/map_bank/views/map_bank.lef"
gds = "build/map_bank/final.gds"
lib = { slow = "build/map_bank/views/map_bank_slow.lib", fast = "build/map_bank/views/map_bank_fast.lib", typical = "build/map_bank/views/map_bank_typical.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
reason = "scan chains are stitched after placement"

# Fabric reset, released in step with hclk, with the AHB-Lite budget
[[timing.port]]
name = ["hresetn"]
modes = ["func"]
input_ns = [0.0, 1.1]

# Coverage points that no sequence at the ports reaches
[[coverage.exclude]]
module = "tpf_cfg_regs"
text = ["default: ack_data"]
reason = "the AHB-Lite slave answers reads of MD_COMMIT itself and refuses offsets above PAGES, so every read that reaches the clk side names a listed register"

[[coverage.exclude]]
module = "tpf_md_engine"
text = ["end else if (slot_free) begin"]
reason = "a fill is decided only after the 64 installs of the fill before it have been dispatched, and the order buffer releases its 32 entries in order, so the older slot's last install has been released and that slot is free"

[[coverage.exclude]]
module = "tpf_md_engine"
text = ["end else if (victim_none) begin"]
reason = "when a notice finds the table full, only the last fill can still be in INSTALL and every other entry is RESIDENT, so a victim is always found"

[[coverage.exclude]]
module = "tpf_md_engine"
text = ["default: begin"]
reason = "the sequencer state is loaded only from its own case arms, which use 13 of the 16 codes, so the default arm is never taken"

[[coverage.exclude]]
module = "tpf_md_page_table"
text = ["end else if (6'(scan_position) + 6'd1 >= order_count) begin"]
reason = "a full table holds at most one page in INSTALL, the one allocated last, so the oldest page in allocation order is RESIDENT and the victim scan ends at its first position"
