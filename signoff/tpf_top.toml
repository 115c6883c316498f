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
