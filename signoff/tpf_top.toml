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

# Bump feed points along the M9 straps, as the power grid stage writes them (build/tpf_top/power_sources.txt,
# held to this list by make power-sources)
[power]
sources.VDD = [["M9", 19.720, 17.000], ["M9", 19.720, 21.000], ["M9", 19.720, 25.000], ["M9", 19.720, 29.000], ["M9", 19.720, 33.000], ["M9", 25.000, 17.000], ["M9", 25.000, 21.000], ["M9", 25.000, 25.000], ["M9", 25.000, 29.000], ["M9", 25.000, 33.000], ["M9", 30.280, 17.000], ["M9", 30.280, 21.000], ["M9", 30.280, 25.000], ["M9", 30.280, 29.000], ["M9", 30.280, 33.000], ["M9", 19.720, 67.000], ["M9", 19.720, 71.000], ["M9", 19.720, 75.000], ["M9", 19.720, 79.000], ["M9", 19.720, 83.000], ["M9", 25.000, 67.000], ["M9", 25.000, 71.000], ["M9", 25.000, 75.000], ["M9", 25.000, 79.000], ["M9", 25.000, 83.000], ["M9", 30.280, 67.000], ["M9", 30.280, 71.000], ["M9", 30.280, 75.000], ["M9", 30.280, 79.000], ["M9", 30.280, 83.000], ["M9", 19.720, 117.000], ["M9", 19.720, 121.000], ["M9", 19.720, 125.000], ["M9", 19.720, 129.000], ["M9", 19.720, 133.000], ["M9", 25.000, 117.000], ["M9", 25.000, 121.000], ["M9", 25.000, 125.000], ["M9", 25.000, 129.000], ["M9", 25.000, 133.000], ["M9", 30.280, 117.000], ["M9", 30.280, 121.000], ["M9", 30.280, 125.000], ["M9", 30.280, 129.000], ["M9", 30.280, 133.000], ["M9", 19.720, 167.000], ["M9", 19.720, 171.000], ["M9", 19.720, 175.000], ["M9", 19.720, 179.000], ["M9", 19.720, 183.000], ["M9", 25.000, 167.000], ["M9", 25.000, 171.000], ["M9", 25.000, 175.000], ["M9", 25.000, 179.000], ["M9", 25.000, 183.000], ["M9", 30.280, 167.000], ["M9", 30.280, 171.000], ["M9", 30.280, 175.000], ["M9", 30.280, 179.000], ["M9", 30.280, 183.000], ["M9", 19.720, 217.000], ["M9", 19.720, 221.000], ["M9", 19.720, 225.000], ["M9", 19.720, 229.000], ["M9", 19.720, 233.000], ["M9", 25.000, 217.000], ["M9", 25.000, 221.000], ["M9", 25.000, 225.000], ["M9", 25.000, 229.000], ["M9", 25.000, 233.000], ["M9", 30.280, 217.000], ["M9", 30.280, 221.000], ["M9", 30.280, 225.000], ["M9", 30.280, 229.000], ["M9", 30.280, 233.000], ["M9", 19.720, 267.000], ["M9", 19.720, 271.000], ["M9", 19.720, 275.000], ["M9", 19.720, 279.000], ["M9", 19.720, 283.000], ["M9", 25.000, 267.000], ["M9", 25.000, 271.000], ["M9", 25.000, 275.000], ["M9", 25.000, 279.000], ["M9", 25.000, 283.000], ["M9", 30.280, 267.000], ["M9", 30.280, 271.000], ["M9", 30.280, 275.000], ["M9", 30.280, 279.000], ["M9", 30.280, 283.000], ["M9", 19.720, 317.000], ["M9", 19.720, 321.000], ["M9", 19.720, 325.000], ["M9", 19.720, 329.000], ["M9", 19.720, 333.000], ["M9", 25.000, 317.000], ["M9", 25.000, 321.000], ["M9", 25.000, 325.000], ["M9", 25.000, 329.000], ["M9", 25.000, 333.000], ["M9", 30.280, 317.000], ["M9", 30.280, 321.000], ["M9", 30.280, 325.000], ["M9", 30.280, 329.000], ["M9", 30.280, 333.000], ["M9", 19.720, 367.000], ["M9", 19.720, 371.000], ["M9", 19.720, 375.000], ["M9", 19.720, 379.000], ["M9", 19.720, 383.000], ["M9", 25.000, 367.000], ["M9", 25.000, 371.000], ["M9", 25.000, 375.000], ["M9", 25.000, 379.000], ["M9", 25.000, 383.000], ["M9", 30.280, 367.000], ["M9", 30.280, 371.000], ["M9", 30.280, 375.000], ["M9", 30.280, 379.000], ["M9", 30.280, 383.000], ["M9", 19.720, 417.000], ["M9", 19.720, 421.000], ["M9", 19.720, 425.000], ["M9", 19.720, 429.000], ["M9", 19.720, 433.000], ["M9", 25.000, 417.000], ["M9", 25.000, 421.000], ["M9", 25.000, 425.000], ["M9", 25.000, 429.000], ["M9", 25.000, 433.000], ["M9", 30.280, 417.000], ["M9", 30.280, 421.000], ["M9", 30.280, 425.000], ["M9", 30.280, 429.000], ["M9", 30.280, 433.000], ["M9", 19.720, 467.000], ["M9", 19.720, 471.000], ["M9", 19.720, 475.000], ["M9", 19.720, 479.000], ["M9", 19.720, 483.000], ["M9", 25.000, 467.000], ["M9", 25.000, 471.000], ["M9", 25.000, 475.000], ["M9", 25.000, 479.000], ["M9", 25.000, 483.000], ["M9", 30.280, 467.000], ["M9", 30.280, 471.000], ["M9", 30.280, 475.000], ["M9", 30.280, 479.000], ["M9", 30.280, 483.000], ["M9", 19.720, 517.000], ["M9", 19.720, 521.000], ["M9", 19.720, 525.000], ["M9", 19.720, 529.000], ["M9", 19.720, 533.000], ["M9", 25.000, 517.000], ["M9", 25.000, 521.000], ["M9", 25.000, 525.000], ["M9", 25.000, 529.000], ["M9", 25.000, 533.000], ["M9", 30.280, 517.000], ["M9", 30.280, 521.000], ["M9", 30.280, 525.000], ["M9", 30.280, 529.000], ["M9", 30.280, 533.000], ["M9", 19.720, 567.000], ["M9", 19.720, 571.000], ["M9", 19.720, 575.000], ["M9", 19.720, 579.000], ["M9", 19.720, 583.000], ["M9", 25.000, 567.000], ["M9", 25.000, 571.000], ["M9", 25.000, 575.000], ["M9", 25.000, 579.000], ["M9", 25.000, 583.000], ["M9", 30.280, 567.000], ["M9", 30.280, 571.000], ["M9", 30.280, 575.000], ["M9", 30.280, 579.000], ["M9", 30.280, 583.000], ["M9", 120.040, 17.000], ["M9", 120.040, 21.000], ["M9", 120.040, 25.000], ["M9", 120.040, 29.000], ["M9", 120.040, 33.000], ["M9", 125.320, 17.000], ["M9", 125.320, 21.000], ["M9", 125.320, 25.000], ["M9", 125.320, 29.000], ["M9", 125.320, 33.000], ["M9", 130.600, 17.000], ["M9", 130.600, 21.000], ["M9", 130.600, 25.000], ["M9", 130.600, 29.000], ["M9", 130.600, 33.000], ["M9", 120.040, 67.000], ["M9", 120.040, 71.000], ["M9", 120.040, 75.000], ["M9", 120.040, 79.000], ["M9", 120.040, 83.000], ["M9", 125.320, 67.000], ["M9", 125.320, 71.000], ["M9", 125.320, 75.000], ["M9", 125.320, 79.000], ["M9", 125.320, 83.000], ["M9", 130.600, 67.000], ["M9", 130.600, 71.000], ["M9", 130.600, 75.000], ["M9", 130.600, 79.000], ["M9", 130.600, 83.000], ["M9", 120.040, 117.000], ["M9", 120.040, 121.000], ["M9", 120.040, 125.000], ["M9", 120.040, 129.000], ["M9", 120.040, 133.000], ["M9", 125.320, 117.000], ["M9", 125.320, 121.000], ["M9", 125.320, 125.000], ["M9", 125.320, 129.000], ["M9", 125.320, 133.000], ["M9", 130.600, 117.000], ["M9", 130.600, 121.000], ["M9", 130.600, 125.000], ["M9", 130.600, 129.000], ["M9", 130.600, 133.000], ["M9", 120.040, 167.000], ["M9", 120.040, 171.000], ["M9", 120.040, 175.000], ["M9", 120.040, 179.000], ["M9", 120.040, 183.000], ["M9", 125.320, 167.000], ["M9", 125.320, 171.000], ["M9", 125.320, 175.000], ["M9", 125.320, 179.000], ["M9", 125.320, 183.000], ["M9", 130.600, 167.000], ["M9", 130.600, 171.000], ["M9", 130.600, 175.000], ["M9", 130.600, 179.000], ["M9", 130.600, 183.000], ["M9", 120.040, 217.000], ["M9", 120.040, 221.000], ["M9", 120.040, 225.000], ["M9", 120.040, 229.000], ["M9", 120.040, 233.000], ["M9", 125.320, 217.000], ["M9", 125.320, 221.000], ["M9", 125.320, 225.000], ["M9", 125.320, 229.000], ["M9", 125.320, 233.000], ["M9", 130.600, 217.000], ["M9", 130.600, 221.000], ["M9", 130.600, 225.000], ["M9", 130.600, 229.000], ["M9", 130.600, 233.000], ["M9", 120.040, 267.000], ["M9", 120.040, 271.000], ["M9", 120.040, 275.000], ["M9", 120.040, 279.000], ["M9", 120.040, 283.000], ["M9", 125.320, 267.000], ["M9", 125.320, 271.000], ["M9", 125.320, 275.000], ["M9", 125.320, 279.000], ["M9", 125.320, 283.000], ["M9", 130.600, 267.000], ["M9", 130.600, 271.000], ["M9", 130.600, 275.000], ["M9", 130.600, 279.000], ["M9", 130.600, 283.000], ["M9", 120.040, 317.000], ["M9", 120.040, 321.000], ["M9", 120.040, 325.000], ["M9", 120.040, 329.000], ["M9", 120.040, 333.000], ["M9", 125.320, 317.000], ["M9", 125.320, 321.000], ["M9", 125.320, 325.000], ["M9", 125.320, 329.000], ["M9", 125.320, 333.000], ["M9", 130.600, 317.000], ["M9", 130.600, 321.000], ["M9", 130.600, 325.000], ["M9", 130.600, 329.000], ["M9", 130.600, 333.000], ["M9", 120.040, 367.000], ["M9", 120.040, 371.000], ["M9", 120.040, 375.000], ["M9", 120.040, 379.000], ["M9", 120.040, 383.000], ["M9", 125.320, 367.000], ["M9", 125.320, 371.000], ["M9", 125.320, 375.000], ["M9", 125.320, 379.000], ["M9", 125.320, 383.000], ["M9", 130.600, 367.000], ["M9", 130.600, 371.000], ["M9", 130.600, 375.000], ["M9", 130.600, 379.000], ["M9", 130.600, 383.000], ["M9", 120.040, 417.000], ["M9", 120.040, 421.000], ["M9", 120.040, 425.000], ["M9", 120.040, 429.000], ["M9", 120.040, 433.000], ["M9", 125.320, 417.000], ["M9", 125.320, 421.000], ["M9", 125.320, 425.000], ["M9", 125.320, 429.000], ["M9", 125.320, 433.000], ["M9", 130.600, 417.000], ["M9", 130.600, 421.000], ["M9", 130.600, 425.000], ["M9", 130.600, 429.000], ["M9", 130.600, 433.000], ["M9", 120.040, 467.000], ["M9", 120.040, 471.000], ["M9", 120.040, 475.000], ["M9", 120.040, 479.000], ["M9", 120.040, 483.000], ["M9", 125.320, 467.000], ["M9", 125.320, 471.000], ["M9", 125.320, 475.000], ["M9", 125.320, 479.000], ["M9", 125.320, 483.000], ["M9", 130.600, 467.000], ["M9", 130.600, 471.000], ["M9", 130.600, 475.000], ["M9", 130.600, 479.000], ["M9", 130.600, 483.000], ["M9", 120.040, 517.000], ["M9", 120.040, 521.000], ["M9", 120.040, 525.000], ["M9", 120.040, 529.000], ["M9", 120.040, 533.000], ["M9", 125.320, 517.000], ["M9", 125.320, 521.000], ["M9", 125.320, 525.000], ["M9", 125.320, 529.000], ["M9", 125.320, 533.000], ["M9", 130.600, 517.000], ["M9", 130.600, 521.000], ["M9", 130.600, 525.000], ["M9", 130.600, 529.000], ["M9", 130.600, 533.000], ["M9", 120.040, 567.000], ["M9", 120.040, 571.000], ["M9", 120.040, 575.000], ["M9", 120.040, 579.000], ["M9", 120.040, 583.000], ["M9", 125.320, 567.000], ["M9", 125.320, 571.000], ["M9", 125.320, 575.000], ["M9", 125.320, 579.000], ["M9", 125.320, 583.000], ["M9", 130.600, 567.000], ["M9", 130.600, 571.000], ["M9", 130.600, 575.000], ["M9", 130.600, 579.000], ["M9", 130.600, 583.000], ["M9", 220.360, 17.000], ["M9", 220.360, 21.000], ["M9", 220.360, 25.000], ["M9", 220.360, 29.000], ["M9", 220.360, 33.000], ["M9", 225.640, 17.000], ["M9", 225.640, 21.000], ["M9", 225.640, 25.000], ["M9", 225.640, 29.000], ["M9", 225.640, 33.000], ["M9", 230.920, 17.000], ["M9", 230.920, 21.000], ["M9", 230.920, 25.000], ["M9", 230.920, 29.000], ["M9", 230.920, 33.000], ["M9", 220.360, 67.000], ["M9", 220.360, 71.000], ["M9", 220.360, 75.000], ["M9", 220.360, 79.000], ["M9", 220.360, 83.000], ["M9", 225.640, 67.000], ["M9", 225.640, 71.000], ["M9", 225.640, 75.000], ["M9", 225.640, 79.000], ["M9", 225.640, 83.000], ["M9", 230.920, 67.000], ["M9", 230.920, 71.000], ["M9", 230.920, 75.000], ["M9", 230.920, 79.000], ["M9", 230.920, 83.000], ["M9", 220.360, 117.000], ["M9", 220.360, 121.000], ["M9", 220.360, 125.000], ["M9", 220.360, 129.000], ["M9", 220.360, 133.000], ["M9", 225.640, 117.000], ["M9", 225.640, 121.000], ["M9", 225.640, 125.000], ["M9", 225.640, 129.000], ["M9", 225.640, 133.000], ["M9", 230.920, 117.000], ["M9", 230.920, 121.000], ["M9", 230.920, 125.000], ["M9", 230.920, 129.000], ["M9", 230.920, 133.000], ["M9", 220.360, 167.000], ["M9", 220.360, 171.000], ["M9", 220.360, 175.000], ["M9", 220.360, 179.000], ["M9", 220.360, 183.000], ["M9", 225.640, 167.000], ["M9", 225.640, 171.000], ["M9", 225.640, 175.000], ["M9", 225.640, 179.000], ["M9", 225.640, 183.000], ["M9", 230.920, 167.000], ["M9", 230.920, 171.000], ["M9", 230.920, 175.000], ["M9", 230.920, 179.000], ["M9", 230.920, 183.000], ["M9", 220.360, 217.000], ["M9", 220.360, 221.000], ["M9", 220.360, 225.000], ["M9", 220.360, 229.000], ["M9", 220.360, 233.000], ["M9", 225.640, 217.000], ["M9", 225.640, 221.000], ["M9", 225.640, 225.000], ["M9", 225.640, 229.000], ["M9", 225.640, 233.000], ["M9", 230.920, 217.000], ["M9", 230.920, 221.000], ["M9", 230.920, 225.000], ["M9", 230.920, 229.000], ["M9", 230.920, 233.000], ["M9", 220.360, 267.000], ["M9", 220.360, 271.000], ["M9", 220.360, 275.000], ["M9", 220.360, 279.000], ["M9", 220.360, 283.000], ["M9", 225.640, 267.000], ["M9", 225.640, 271.000], ["M9", 225.640, 275.000], ["M9", 225.640, 279.000], ["M9", 225.640, 283.000], ["M9", 230.920, 267.000], ["M9", 230.920, 271.000], ["M9", 230.920, 275.000], ["M9", 230.920, 279.000], ["M9", 230.920, 283.000], ["M9", 220.360, 317.000], ["M9", 220.360, 321.000], ["M9", 220.360, 325.000], ["M9", 220.360, 329.000], ["M9", 220.360, 333.000], ["M9", 225.640, 317.000], ["M9", 225.640, 321.000], ["M9", 225.640, 325.000], ["M9", 225.640, 329.000], ["M9", 225.640, 333.000], ["M9", 230.920, 317.000], ["M9", 230.920, 321.000], ["M9", 230.920, 325.000], ["M9", 230.920, 329.000], ["M9", 230.920, 333.000], ["M9", 220.360, 367.000], ["M9", 220.360, 371.000], ["M9", 220.360, 375.000], ["M9", 220.360, 379.000], ["M9", 220.360, 383.000], ["M9", 225.640, 367.000], ["M9", 225.640, 371.000], ["M9", 225.640, 375.000], ["M9", 225.640, 379.000], ["M9", 225.640, 383.000], ["M9", 230.920, 367.000], ["M9", 230.920, 371.000], ["M9", 230.920, 375.000], ["M9", 230.920, 379.000], ["M9", 230.920, 383.000], ["M9", 220.360, 417.000], ["M9", 220.360, 421.000], ["M9", 220.360, 425.000], ["M9", 220.360, 429.000], ["M9", 220.360, 433.000], ["M9", 225.640, 417.000], ["M9", 225.640, 421.000], ["M9", 225.640, 425.000], ["M9", 225.640, 429.000], ["M9", 225.640, 433.000], ["M9", 230.920, 417.000], ["M9", 230.920, 421.000], ["M9", 230.920, 425.000], ["M9", 230.920, 429.000], ["M9", 230.920, 433.000], ["M9", 220.360, 467.000], ["M9", 220.360, 471.000], ["M9", 220.360, 475.000], ["M9", 220.360, 479.000], ["M9", 220.360, 483.000], ["M9", 225.640, 467.000], ["M9", 225.640, 471.000], ["M9", 225.640, 475.000], ["M9", 225.640, 479.000], ["M9", 225.640, 483.000], ["M9", 230.920, 467.000], ["M9", 230.920, 471.000], ["M9", 230.920, 475.000], ["M9", 230.920, 479.000], ["M9", 230.920, 483.000], ["M9", 220.360, 517.000], ["M9", 220.360, 521.000], ["M9", 220.360, 525.000], ["M9", 220.360, 529.000], ["M9", 220.360, 533.000], ["M9", 225.640, 517.000], ["M9", 225.640, 521.000], ["M9", 225.640, 525.000], ["M9", 225.640, 529.000], ["M9", 225.640, 533.000], ["M9", 230.920, 517.000], ["M9", 230.920, 521.000], ["M9", 230.920, 525.000], ["M9", 230.920, 529.000], ["M9", 230.920, 533.000], ["M9", 220.360, 567.000], ["M9", 220.360, 571.000], ["M9", 220.360, 575.000], ["M9", 220.360, 579.000], ["M9", 220.360, 583.000], ["M9", 225.640, 567.000], ["M9", 225.640, 571.000], ["M9", 225.640, 575.000], ["M9", 225.640, 579.000], ["M9", 225.640, 583.000], ["M9", 230.920, 567.000], ["M9", 230.920, 571.000], ["M9", 230.920, 575.000], ["M9", 230.920, 579.000], ["M9", 230.920, 583.000], ["M9", 320.680, 17.000], ["M9", 320.680, 21.000], ["M9", 320.680, 25.000], ["M9", 320.680, 29.000], ["M9", 320.680, 33.000], ["M9", 325.960, 17.000], ["M9", 325.960, 21.000], ["M9", 325.960, 25.000], ["M9", 325.960, 29.000], ["M9", 325.960, 33.000], ["M9", 331.240, 17.000], ["M9", 331.240, 21.000], ["M9", 331.240, 25.000], ["M9", 331.240, 29.000], ["M9", 331.240, 33.000], ["M9", 320.680, 67.000], ["M9", 320.680, 71.000], ["M9", 320.680, 75.000], ["M9", 320.680, 79.000], ["M9", 320.680, 83.000], ["M9", 325.960, 67.000], ["M9", 325.960, 71.000], ["M9", 325.960, 75.000], ["M9", 325.960, 79.000], ["M9", 325.960, 83.000], ["M9", 331.240, 67.000], ["M9", 331.240, 71.000], ["M9", 331.240, 75.000], ["M9", 331.240, 79.000], ["M9", 331.240, 83.000], ["M9", 320.680, 117.000], ["M9", 320.680, 121.000], ["M9", 320.680, 125.000], ["M9", 320.680, 129.000], ["M9", 320.680, 133.000], ["M9", 325.960, 117.000], ["M9", 325.960, 121.000], ["M9", 325.960, 125.000], ["M9", 325.960, 129.000], ["M9", 325.960, 133.000], ["M9", 331.240, 117.000], ["M9", 331.240, 121.000], ["M9", 331.240, 125.000], ["M9", 331.240, 129.000], ["M9", 331.240, 133.000], ["M9", 320.680, 167.000], ["M9", 320.680, 171.000], ["M9", 320.680, 175.000], ["M9", 320.680, 179.000], ["M9", 320.680, 183.000], ["M9", 325.960, 167.000], ["M9", 325.960, 171.000], ["M9", 325.960, 175.000], ["M9", 325.960, 179.000], ["M9", 325.960, 183.000], ["M9", 331.240, 167.000], ["M9", 331.240, 171.000], ["M9", 331.240, 175.000], ["M9", 331.240, 179.000], ["M9", 331.240, 183.000], ["M9", 320.680, 217.000], ["M9", 320.680, 221.000], ["M9", 320.680, 225.000], ["M9", 320.680, 229.000], ["M9", 320.680, 233.000], ["M9", 325.960, 217.000], ["M9", 325.960, 221.000], ["M9", 325.960, 225.000], ["M9", 325.960, 229.000], ["M9", 325.960, 233.000], ["M9", 331.240, 217.000], ["M9", 331.240, 221.000], ["M9", 331.240, 225.000], ["M9", 331.240, 229.000], ["M9", 331.240, 233.000], ["M9", 320.680, 267.000], ["M9", 320.680, 271.000], ["M9", 320.680, 275.000], ["M9", 320.680, 279.000], ["M9", 320.680, 283.000], ["M9", 325.960, 267.000], ["M9", 325.960, 271.000], ["M9", 325.960, 275.000], ["M9", 325.960, 279.000], ["M9", 325.960, 283.000], ["M9", 331.240, 267.000], ["M9", 331.240, 271.000], ["M9", 331.240, 275.000], ["M9", 331.240, 279.000], ["M9", 331.240, 283.000], ["M9", 320.680, 317.000], ["M9", 320.680, 321.000], ["M9", 320.680, 325.000], ["M9", 320.680, 329.000], ["M9", 320.680, 333.000], ["M9", 325.960, 317.000], ["M9", 325.960, 321.000], ["M9", 325.960, 325.000], ["M9", 325.960, 329.000], ["M9", 325.960, 333.000], ["M9", 331.240, 317.000], ["M9", 331.240, 321.000], ["M9", 331.240, 325.000], ["M9", 331.240, 329.000], ["M9", 331.240, 333.000], ["M9", 320.680, 367.000], ["M9", 320.680, 371.000], ["M9", 320.680, 375.000], ["M9", 320.680, 379.000], ["M9", 320.680, 383.000], ["M9", 325.960, 367.000], ["M9", 325.960, 371.000], ["M9", 325.960, 375.000], ["M9", 325.960, 379.000], ["M9", 325.960, 383.000], ["M9", 331.240, 367.000], ["M9", 331.240, 371.000], ["M9", 331.240, 375.000], ["M9", 331.240, 379.000], ["M9", 331.240, 383.000], ["M9", 320.680, 417.000], ["M9", 320.680, 421.000], ["M9", 320.680, 425.000], ["M9", 320.680, 429.000], ["M9", 320.680, 433.000], ["M9", 325.960, 417.000], ["M9", 325.960, 421.000], ["M9", 325.960, 425.000], ["M9", 325.960, 429.000], ["M9", 325.960, 433.000], ["M9", 331.240, 417.000], ["M9", 331.240, 421.000], ["M9", 331.240, 425.000], ["M9", 331.240, 429.000], ["M9", 331.240, 433.000], ["M9", 320.680, 467.000], ["M9", 320.680, 471.000], ["M9", 320.680, 475.000], ["M9", 320.680, 479.000], ["M9", 320.680, 483.000], ["M9", 325.960, 467.000], ["M9", 325.960, 471.000], ["M9", 325.960, 475.000], ["M9", 325.960, 479.000], ["M9", 325.960, 483.000], ["M9", 331.240, 467.000], ["M9", 331.240, 471.000], ["M9", 331.240, 475.000], ["M9", 331.240, 479.000], ["M9", 331.240, 483.000], ["M9", 320.680, 517.000], ["M9", 320.680, 521.000], ["M9", 320.680, 525.000], ["M9", 320.680, 529.000], ["M9", 320.680, 533.000], ["M9", 325.960, 517.000], ["M9", 325.960, 521.000], ["M9", 325.960, 525.000], ["M9", 325.960, 529.000], ["M9", 325.960, 533.000], ["M9", 331.240, 517.000], ["M9", 331.240, 521.000], ["M9", 331.240, 525.000], ["M9", 331.240, 529.000], ["M9", 331.240, 533.000], ["M9", 320.680, 567.000], ["M9", 320.680, 571.000], ["M9", 320.680, 575.000], ["M9", 320.680, 579.000], ["M9", 320.680, 583.000], ["M9", 325.960, 567.000], ["M9", 325.960, 571.000], ["M9", 325.960, 575.000], ["M9", 325.960, 579.000], ["M9", 325.960, 583.000], ["M9", 331.240, 567.000], ["M9", 331.240, 571.000], ["M9", 331.240, 575.000], ["M9", 331.240, 579.000], ["M9", 331.240, 583.000]]
sources.VSS = [["M9", 69.880, 17.000], ["M9", 69.880, 21.000], ["M9", 69.880, 25.000], ["M9", 69.880, 29.000], ["M9", 69.880, 33.000], ["M9", 75.160, 17.000], ["M9", 75.160, 21.000], ["M9", 75.160, 25.000], ["M9", 75.160, 29.000], ["M9", 75.160, 33.000], ["M9", 80.440, 17.000], ["M9", 80.440, 21.000], ["M9", 80.440, 25.000], ["M9", 80.440, 29.000], ["M9", 80.440, 33.000], ["M9", 69.880, 67.000], ["M9", 69.880, 71.000], ["M9", 69.880, 75.000], ["M9", 69.880, 79.000], ["M9", 69.880, 83.000], ["M9", 75.160, 67.000], ["M9", 75.160, 71.000], ["M9", 75.160, 75.000], ["M9", 75.160, 79.000], ["M9", 75.160, 83.000], ["M9", 80.440, 67.000], ["M9", 80.440, 71.000], ["M9", 80.440, 75.000], ["M9", 80.440, 79.000], ["M9", 80.440, 83.000], ["M9", 69.880, 117.000], ["M9", 69.880, 121.000], ["M9", 69.880, 125.000], ["M9", 69.880, 129.000], ["M9", 69.880, 133.000], ["M9", 75.160, 117.000], ["M9", 75.160, 121.000], ["M9", 75.160, 125.000], ["M9", 75.160, 129.000], ["M9", 75.160, 133.000], ["M9", 80.440, 117.000], ["M9", 80.440, 121.000], ["M9", 80.440, 125.000], ["M9", 80.440, 129.000], ["M9", 80.440, 133.000], ["M9", 69.880, 167.000], ["M9", 69.880, 171.000], ["M9", 69.880, 175.000], ["M9", 69.880, 179.000], ["M9", 69.880, 183.000], ["M9", 75.160, 167.000], ["M9", 75.160, 171.000], ["M9", 75.160, 175.000], ["M9", 75.160, 179.000], ["M9", 75.160, 183.000], ["M9", 80.440, 167.000], ["M9", 80.440, 171.000], ["M9", 80.440, 175.000], ["M9", 80.440, 179.000], ["M9", 80.440, 183.000], ["M9", 69.880, 217.000], ["M9", 69.880, 221.000], ["M9", 69.880, 225.000], ["M9", 69.880, 229.000], ["M9", 69.880, 233.000], ["M9", 75.160, 217.000], ["M9", 75.160, 221.000], ["M9", 75.160, 225.000], ["M9", 75.160, 229.000], ["M9", 75.160, 233.000], ["M9", 80.440, 217.000], ["M9", 80.440, 221.000], ["M9", 80.440, 225.000], ["M9", 80.440, 229.000], ["M9", 80.440, 233.000], ["M9", 69.880, 267.000], ["M9", 69.880, 271.000], ["M9", 69.880, 275.000], ["M9", 69.880, 279.000], ["M9", 69.880, 283.000], ["M9", 75.160, 267.000], ["M9", 75.160, 271.000], ["M9", 75.160, 275.000], ["M9", 75.160, 279.000], ["M9", 75.160, 283.000], ["M9", 80.440, 267.000], ["M9", 80.440, 271.000], ["M9", 80.440, 275.000], ["M9", 80.440, 279.000], ["M9", 80.440, 283.000], ["M9", 69.880, 317.000], ["M9", 69.880, 321.000], ["M9", 69.880, 325.000], ["M9", 69.880, 329.000], ["M9", 69.880, 333.000], ["M9", 75.160, 317.000], ["M9", 75.160, 321.000], ["M9", 75.160, 325.000], ["M9", 75.160, 329.000], ["M9", 75.160, 333.000], ["M9", 80.440, 317.000], ["M9", 80.440, 321.000], ["M9", 80.440, 325.000], ["M9", 80.440, 329.000], ["M9", 80.440, 333.000], ["M9", 69.880, 367.000], ["M9", 69.880, 371.000], ["M9", 69.880, 375.000], ["M9", 69.880, 379.000], ["M9", 69.880, 383.000], ["M9", 75.160, 367.000], ["M9", 75.160, 371.000], ["M9", 75.160, 375.000], ["M9", 75.160, 379.000], ["M9", 75.160, 383.000], ["M9", 80.440, 367.000], ["M9", 80.440, 371.000], ["M9", 80.440, 375.000], ["M9", 80.440, 379.000], ["M9", 80.440, 383.000], ["M9", 69.880, 417.000], ["M9", 69.880, 421.000], ["M9", 69.880, 425.000], ["M9", 69.880, 429.000], ["M9", 69.880, 433.000], ["M9", 75.160, 417.000], ["M9", 75.160, 421.000], ["M9", 75.160, 425.000], ["M9", 75.160, 429.000], ["M9", 75.160, 433.000], ["M9", 80.440, 417.000], ["M9", 80.440, 421.000], ["M9", 80.440, 425.000], ["M9", 80.440, 429.000], ["M9", 80.440, 433.000], ["M9", 69.880, 467.000], ["M9", 69.880, 471.000], ["M9", 69.880, 475.000], ["M9", 69.880, 479.000], ["M9", 69.880, 483.000], ["M9", 75.160, 467.000], ["M9", 75.160, 471.000], ["M9", 75.160, 475.000], ["M9", 75.160, 479.000], ["M9", 75.160, 483.000], ["M9", 80.440, 467.000], ["M9", 80.440, 471.000], ["M9", 80.440, 475.000], ["M9", 80.440, 479.000], ["M9", 80.440, 483.000], ["M9", 69.880, 517.000], ["M9", 69.880, 521.000], ["M9", 69.880, 525.000], ["M9", 69.880, 529.000], ["M9", 69.880, 533.000], ["M9", 75.160, 517.000], ["M9", 75.160, 521.000], ["M9", 75.160, 525.000], ["M9", 75.160, 529.000], ["M9", 75.160, 533.000], ["M9", 80.440, 517.000], ["M9", 80.440, 521.000], ["M9", 80.440, 525.000], ["M9", 80.440, 529.000], ["M9", 80.440, 533.000], ["M9", 69.880, 567.000], ["M9", 69.880, 571.000], ["M9", 69.880, 575.000], ["M9", 69.880, 579.000], ["M9", 69.880, 583.000], ["M9", 75.160, 567.000], ["M9", 75.160, 571.000], ["M9", 75.160, 575.000], ["M9", 75.160, 579.000], ["M9", 75.160, 583.000], ["M9", 80.440, 567.000], ["M9", 80.440, 571.000], ["M9", 80.440, 575.000], ["M9", 80.440, 579.000], ["M9", 80.440, 583.000], ["M9", 170.200, 17.000], ["M9", 170.200, 21.000], ["M9", 170.200, 25.000], ["M9", 170.200, 29.000], ["M9", 170.200, 33.000], ["M9", 175.480, 17.000], ["M9", 175.480, 21.000], ["M9", 175.480, 25.000], ["M9", 175.480, 29.000], ["M9", 175.480, 33.000], ["M9", 180.760, 17.000], ["M9", 180.760, 21.000], ["M9", 180.760, 25.000], ["M9", 180.760, 29.000], ["M9", 180.760, 33.000], ["M9", 170.200, 67.000], ["M9", 170.200, 71.000], ["M9", 170.200, 75.000], ["M9", 170.200, 79.000], ["M9", 170.200, 83.000], ["M9", 175.480, 67.000], ["M9", 175.480, 71.000], ["M9", 175.480, 75.000], ["M9", 175.480, 79.000], ["M9", 175.480, 83.000], ["M9", 180.760, 67.000], ["M9", 180.760, 71.000], ["M9", 180.760, 75.000], ["M9", 180.760, 79.000], ["M9", 180.760, 83.000], ["M9", 170.200, 117.000], ["M9", 170.200, 121.000], ["M9", 170.200, 125.000], ["M9", 170.200, 129.000], ["M9", 170.200, 133.000], ["M9", 175.480, 117.000], ["M9", 175.480, 121.000], ["M9", 175.480, 125.000], ["M9", 175.480, 129.000], ["M9", 175.480, 133.000], ["M9", 180.760, 117.000], ["M9", 180.760, 121.000], ["M9", 180.760, 125.000], ["M9", 180.760, 129.000], ["M9", 180.760, 133.000], ["M9", 170.200, 167.000], ["M9", 170.200, 171.000], ["M9", 170.200, 175.000], ["M9", 170.200, 179.000], ["M9", 170.200, 183.000], ["M9", 175.480, 167.000], ["M9", 175.480, 171.000], ["M9", 175.480, 175.000], ["M9", 175.480, 179.000], ["M9", 175.480, 183.000], ["M9", 180.760, 167.000], ["M9", 180.760, 171.000], ["M9", 180.760, 175.000], ["M9", 180.760, 179.000], ["M9", 180.760, 183.000], ["M9", 170.200, 217.000], ["M9", 170.200, 221.000], ["M9", 170.200, 225.000], ["M9", 170.200, 229.000], ["M9", 170.200, 233.000], ["M9", 175.480, 217.000], ["M9", 175.480, 221.000], ["M9", 175.480, 225.000], ["M9", 175.480, 229.000], ["M9", 175.480, 233.000], ["M9", 180.760, 217.000], ["M9", 180.760, 221.000], ["M9", 180.760, 225.000], ["M9", 180.760, 229.000], ["M9", 180.760, 233.000], ["M9", 170.200, 267.000], ["M9", 170.200, 271.000], ["M9", 170.200, 275.000], ["M9", 170.200, 279.000], ["M9", 170.200, 283.000], ["M9", 175.480, 267.000], ["M9", 175.480, 271.000], ["M9", 175.480, 275.000], ["M9", 175.480, 279.000], ["M9", 175.480, 283.000], ["M9", 180.760, 267.000], ["M9", 180.760, 271.000], ["M9", 180.760, 275.000], ["M9", 180.760, 279.000], ["M9", 180.760, 283.000], ["M9", 170.200, 317.000], ["M9", 170.200, 321.000], ["M9", 170.200, 325.000], ["M9", 170.200, 329.000], ["M9", 170.200, 333.000], ["M9", 175.480, 317.000], ["M9", 175.480, 321.000], ["M9", 175.480, 325.000], ["M9", 175.480, 329.000], ["M9", 175.480, 333.000], ["M9", 180.760, 317.000], ["M9", 180.760, 321.000], ["M9", 180.760, 325.000], ["M9", 180.760, 329.000], ["M9", 180.760, 333.000], ["M9", 170.200, 367.000], ["M9", 170.200, 371.000], ["M9", 170.200, 375.000], ["M9", 170.200, 379.000], ["M9", 170.200, 383.000], ["M9", 175.480, 367.000], ["M9", 175.480, 371.000], ["M9", 175.480, 375.000], ["M9", 175.480, 379.000], ["M9", 175.480, 383.000], ["M9", 180.760, 367.000], ["M9", 180.760, 371.000], ["M9", 180.760, 375.000], ["M9", 180.760, 379.000], ["M9", 180.760, 383.000], ["M9", 170.200, 417.000], ["M9", 170.200, 421.000], ["M9", 170.200, 425.000], ["M9", 170.200, 429.000], ["M9", 170.200, 433.000], ["M9", 175.480, 417.000], ["M9", 175.480, 421.000], ["M9", 175.480, 425.000], ["M9", 175.480, 429.000], ["M9", 175.480, 433.000], ["M9", 180.760, 417.000], ["M9", 180.760, 421.000], ["M9", 180.760, 425.000], ["M9", 180.760, 429.000], ["M9", 180.760, 433.000], ["M9", 170.200, 467.000], ["M9", 170.200, 471.000], ["M9", 170.200, 475.000], ["M9", 170.200, 479.000], ["M9", 170.200, 483.000], ["M9", 175.480, 467.000], ["M9", 175.480, 471.000], ["M9", 175.480, 475.000], ["M9", 175.480, 479.000], ["M9", 175.480, 483.000], ["M9", 180.760, 467.000], ["M9", 180.760, 471.000], ["M9", 180.760, 475.000], ["M9", 180.760, 479.000], ["M9", 180.760, 483.000], ["M9", 170.200, 517.000], ["M9", 170.200, 521.000], ["M9", 170.200, 525.000], ["M9", 170.200, 529.000], ["M9", 170.200, 533.000], ["M9", 175.480, 517.000], ["M9", 175.480, 521.000], ["M9", 175.480, 525.000], ["M9", 175.480, 529.000], ["M9", 175.480, 533.000], ["M9", 180.760, 517.000], ["M9", 180.760, 521.000], ["M9", 180.760, 525.000], ["M9", 180.760, 529.000], ["M9", 180.760, 533.000], ["M9", 170.200, 567.000], ["M9", 170.200, 571.000], ["M9", 170.200, 575.000], ["M9", 170.200, 579.000], ["M9", 170.200, 583.000], ["M9", 175.480, 567.000], ["M9", 175.480, 571.000], ["M9", 175.480, 575.000], ["M9", 175.480, 579.000], ["M9", 175.480, 583.000], ["M9", 180.760, 567.000], ["M9", 180.760, 571.000], ["M9", 180.760, 575.000], ["M9", 180.760, 579.000], ["M9", 180.760, 583.000], ["M9", 270.520, 17.000], ["M9", 270.520, 21.000], ["M9", 270.520, 25.000], ["M9", 270.520, 29.000], ["M9", 270.520, 33.000], ["M9", 275.800, 17.000], ["M9", 275.800, 21.000], ["M9", 275.800, 25.000], ["M9", 275.800, 29.000], ["M9", 275.800, 33.000], ["M9", 281.080, 17.000], ["M9", 281.080, 21.000], ["M9", 281.080, 25.000], ["M9", 281.080, 29.000], ["M9", 281.080, 33.000], ["M9", 270.520, 67.000], ["M9", 270.520, 71.000], ["M9", 270.520, 75.000], ["M9", 270.520, 79.000], ["M9", 270.520, 83.000], ["M9", 275.800, 67.000], ["M9", 275.800, 71.000], ["M9", 275.800, 75.000], ["M9", 275.800, 79.000], ["M9", 275.800, 83.000], ["M9", 281.080, 67.000], ["M9", 281.080, 71.000], ["M9", 281.080, 75.000], ["M9", 281.080, 79.000], ["M9", 281.080, 83.000], ["M9", 270.520, 117.000], ["M9", 270.520, 121.000], ["M9", 270.520, 125.000], ["M9", 270.520, 129.000], ["M9", 270.520, 133.000], ["M9", 275.800, 117.000], ["M9", 275.800, 121.000], ["M9", 275.800, 125.000], ["M9", 275.800, 129.000], ["M9", 275.800, 133.000], ["M9", 281.080, 117.000], ["M9", 281.080, 121.000], ["M9", 281.080, 125.000], ["M9", 281.080, 129.000], ["M9", 281.080, 133.000], ["M9", 270.520, 167.000], ["M9", 270.520, 171.000], ["M9", 270.520, 175.000], ["M9", 270.520, 179.000], ["M9", 270.520, 183.000], ["M9", 275.800, 167.000], ["M9", 275.800, 171.000], ["M9", 275.800, 175.000], ["M9", 275.800, 179.000], ["M9", 275.800, 183.000], ["M9", 281.080, 167.000], ["M9", 281.080, 171.000], ["M9", 281.080, 175.000], ["M9", 281.080, 179.000], ["M9", 281.080, 183.000], ["M9", 270.520, 217.000], ["M9", 270.520, 221.000], ["M9", 270.520, 225.000], ["M9", 270.520, 229.000], ["M9", 270.520, 233.000], ["M9", 275.800, 217.000], ["M9", 275.800, 221.000], ["M9", 275.800, 225.000], ["M9", 275.800, 229.000], ["M9", 275.800, 233.000], ["M9", 281.080, 217.000], ["M9", 281.080, 221.000], ["M9", 281.080, 225.000], ["M9", 281.080, 229.000], ["M9", 281.080, 233.000], ["M9", 270.520, 267.000], ["M9", 270.520, 271.000], ["M9", 270.520, 275.000], ["M9", 270.520, 279.000], ["M9", 270.520, 283.000], ["M9", 275.800, 267.000], ["M9", 275.800, 271.000], ["M9", 275.800, 275.000], ["M9", 275.800, 279.000], ["M9", 275.800, 283.000], ["M9", 281.080, 267.000], ["M9", 281.080, 271.000], ["M9", 281.080, 275.000], ["M9", 281.080, 279.000], ["M9", 281.080, 283.000], ["M9", 270.520, 317.000], ["M9", 270.520, 321.000], ["M9", 270.520, 325.000], ["M9", 270.520, 329.000], ["M9", 270.520, 333.000], ["M9", 275.800, 317.000], ["M9", 275.800, 321.000], ["M9", 275.800, 325.000], ["M9", 275.800, 329.000], ["M9", 275.800, 333.000], ["M9", 281.080, 317.000], ["M9", 281.080, 321.000], ["M9", 281.080, 325.000], ["M9", 281.080, 329.000], ["M9", 281.080, 333.000], ["M9", 270.520, 367.000], ["M9", 270.520, 371.000], ["M9", 270.520, 375.000], ["M9", 270.520, 379.000], ["M9", 270.520, 383.000], ["M9", 275.800, 367.000], ["M9", 275.800, 371.000], ["M9", 275.800, 375.000], ["M9", 275.800, 379.000], ["M9", 275.800, 383.000], ["M9", 281.080, 367.000], ["M9", 281.080, 371.000], ["M9", 281.080, 375.000], ["M9", 281.080, 379.000], ["M9", 281.080, 383.000], ["M9", 270.520, 417.000], ["M9", 270.520, 421.000], ["M9", 270.520, 425.000], ["M9", 270.520, 429.000], ["M9", 270.520, 433.000], ["M9", 275.800, 417.000], ["M9", 275.800, 421.000], ["M9", 275.800, 425.000], ["M9", 275.800, 429.000], ["M9", 275.800, 433.000], ["M9", 281.080, 417.000], ["M9", 281.080, 421.000], ["M9", 281.080, 425.000], ["M9", 281.080, 429.000], ["M9", 281.080, 433.000], ["M9", 270.520, 467.000], ["M9", 270.520, 471.000], ["M9", 270.520, 475.000], ["M9", 270.520, 479.000], ["M9", 270.520, 483.000], ["M9", 275.800, 467.000], ["M9", 275.800, 471.000], ["M9", 275.800, 475.000], ["M9", 275.800, 479.000], ["M9", 275.800, 483.000], ["M9", 281.080, 467.000], ["M9", 281.080, 471.000], ["M9", 281.080, 475.000], ["M9", 281.080, 479.000], ["M9", 281.080, 483.000], ["M9", 270.520, 517.000], ["M9", 270.520, 521.000], ["M9", 270.520, 525.000], ["M9", 270.520, 529.000], ["M9", 270.520, 533.000], ["M9", 275.800, 517.000], ["M9", 275.800, 521.000], ["M9", 275.800, 525.000], ["M9", 275.800, 529.000], ["M9", 275.800, 533.000], ["M9", 281.080, 517.000], ["M9", 281.080, 521.000], ["M9", 281.080, 525.000], ["M9", 281.080, 529.000], ["M9", 281.080, 533.000], ["M9", 270.520, 567.000], ["M9", 270.520, 571.000], ["M9", 270.520, 575.000], ["M9", 270.520, 579.000], ["M9", 270.520, 583.000], ["M9", 275.800, 567.000], ["M9", 275.800, 571.000], ["M9", 275.800, 575.000], ["M9", 275.800, 579.000], ["M9", 275.800, 583.000], ["M9", 281.080, 567.000], ["M9", 281.080, 571.000], ["M9", 281.080, 575.000], ["M9", 281.080, 579.000], ["M9", 281.080, 583.000], ["M9", 370.840, 17.000], ["M9", 370.840, 21.000], ["M9", 370.840, 25.000], ["M9", 370.840, 29.000], ["M9", 370.840, 33.000], ["M9", 376.120, 17.000], ["M9", 376.120, 21.000], ["M9", 376.120, 25.000], ["M9", 376.120, 29.000], ["M9", 376.120, 33.000], ["M9", 381.400, 17.000], ["M9", 381.400, 21.000], ["M9", 381.400, 25.000], ["M9", 381.400, 29.000], ["M9", 381.400, 33.000], ["M9", 370.840, 67.000], ["M9", 370.840, 71.000], ["M9", 370.840, 75.000], ["M9", 370.840, 79.000], ["M9", 370.840, 83.000], ["M9", 376.120, 67.000], ["M9", 376.120, 71.000], ["M9", 376.120, 75.000], ["M9", 376.120, 79.000], ["M9", 376.120, 83.000], ["M9", 381.400, 67.000], ["M9", 381.400, 71.000], ["M9", 381.400, 75.000], ["M9", 381.400, 79.000], ["M9", 381.400, 83.000], ["M9", 370.840, 117.000], ["M9", 370.840, 121.000], ["M9", 370.840, 125.000], ["M9", 370.840, 129.000], ["M9", 370.840, 133.000], ["M9", 376.120, 117.000], ["M9", 376.120, 121.000], ["M9", 376.120, 125.000], ["M9", 376.120, 129.000], ["M9", 376.120, 133.000], ["M9", 381.400, 117.000], ["M9", 381.400, 121.000], ["M9", 381.400, 125.000], ["M9", 381.400, 129.000], ["M9", 381.400, 133.000], ["M9", 370.840, 167.000], ["M9", 370.840, 171.000], ["M9", 370.840, 175.000], ["M9", 370.840, 179.000], ["M9", 370.840, 183.000], ["M9", 376.120, 167.000], ["M9", 376.120, 171.000], ["M9", 376.120, 175.000], ["M9", 376.120, 179.000], ["M9", 376.120, 183.000], ["M9", 381.400, 167.000], ["M9", 381.400, 171.000], ["M9", 381.400, 175.000], ["M9", 381.400, 179.000], ["M9", 381.400, 183.000], ["M9", 370.840, 217.000], ["M9", 370.840, 221.000], ["M9", 370.840, 225.000], ["M9", 370.840, 229.000], ["M9", 370.840, 233.000], ["M9", 376.120, 217.000], ["M9", 376.120, 221.000], ["M9", 376.120, 225.000], ["M9", 376.120, 229.000], ["M9", 376.120, 233.000], ["M9", 381.400, 217.000], ["M9", 381.400, 221.000], ["M9", 381.400, 225.000], ["M9", 381.400, 229.000], ["M9", 381.400, 233.000], ["M9", 370.840, 267.000], ["M9", 370.840, 271.000], ["M9", 370.840, 275.000], ["M9", 370.840, 279.000], ["M9", 370.840, 283.000], ["M9", 376.120, 267.000], ["M9", 376.120, 271.000], ["M9", 376.120, 275.000], ["M9", 376.120, 279.000], ["M9", 376.120, 283.000], ["M9", 381.400, 267.000], ["M9", 381.400, 271.000], ["M9", 381.400, 275.000], ["M9", 381.400, 279.000], ["M9", 381.400, 283.000], ["M9", 370.840, 317.000], ["M9", 370.840, 321.000], ["M9", 370.840, 325.000], ["M9", 370.840, 329.000], ["M9", 370.840, 333.000], ["M9", 376.120, 317.000], ["M9", 376.120, 321.000], ["M9", 376.120, 325.000], ["M9", 376.120, 329.000], ["M9", 376.120, 333.000], ["M9", 381.400, 317.000], ["M9", 381.400, 321.000], ["M9", 381.400, 325.000], ["M9", 381.400, 329.000], ["M9", 381.400, 333.000], ["M9", 370.840, 367.000], ["M9", 370.840, 371.000], ["M9", 370.840, 375.000], ["M9", 370.840, 379.000], ["M9", 370.840, 383.000], ["M9", 376.120, 367.000], ["M9", 376.120, 371.000], ["M9", 376.120, 375.000], ["M9", 376.120, 379.000], ["M9", 376.120, 383.000], ["M9", 381.400, 367.000], ["M9", 381.400, 371.000], ["M9", 381.400, 375.000], ["M9", 381.400, 379.000], ["M9", 381.400, 383.000], ["M9", 370.840, 417.000], ["M9", 370.840, 421.000], ["M9", 370.840, 425.000], ["M9", 370.840, 429.000], ["M9", 370.840, 433.000], ["M9", 376.120, 417.000], ["M9", 376.120, 421.000], ["M9", 376.120, 425.000], ["M9", 376.120, 429.000], ["M9", 376.120, 433.000], ["M9", 381.400, 417.000], ["M9", 381.400, 421.000], ["M9", 381.400, 425.000], ["M9", 381.400, 429.000], ["M9", 381.400, 433.000], ["M9", 370.840, 467.000], ["M9", 370.840, 471.000], ["M9", 370.840, 475.000], ["M9", 370.840, 479.000], ["M9", 370.840, 483.000], ["M9", 376.120, 467.000], ["M9", 376.120, 471.000], ["M9", 376.120, 475.000], ["M9", 376.120, 479.000], ["M9", 376.120, 483.000], ["M9", 381.400, 467.000], ["M9", 381.400, 471.000], ["M9", 381.400, 475.000], ["M9", 381.400, 479.000], ["M9", 381.400, 483.000], ["M9", 370.840, 517.000], ["M9", 370.840, 521.000], ["M9", 370.840, 525.000], ["M9", 370.840, 529.000], ["M9", 370.840, 533.000], ["M9", 376.120, 517.000], ["M9", 376.120, 521.000], ["M9", 376.120, 525.000], ["M9", 376.120, 529.000], ["M9", 376.120, 533.000], ["M9", 381.400, 517.000], ["M9", 381.400, 521.000], ["M9", 381.400, 525.000], ["M9", 381.400, 529.000], ["M9", 381.400, 533.000], ["M9", 370.840, 567.000], ["M9", 370.840, 571.000], ["M9", 370.840, 575.000], ["M9", 370.840, 579.000], ["M9", 370.840, 583.000], ["M9", 376.120, 567.000], ["M9", 376.120, 571.000], ["M9", 376.120, 575.000], ["M9", 376.120, 579.000], ["M9", 376.120, 583.000], ["M9", 381.400, 567.000], ["M9", 381.400, 571.000], ["M9", 381.400, 575.000], ["M9", 381.400, 579.000], ["M9", 381.400, 583.000]]

# Coverage points that no sequence at the ports reaches
# Crossings between clk and hclk
# The main reset is asserted at once and released through two stages in clk.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_sync.stage1"]
modes = ["func"]
reason = "rst_n asserts at once and is released through the two-stage reset synchronizer in clk"

# The configuration access is a four-phase handshake: req rises with its payload held, ack answers once
# the registers have acted, and each side samples the other through two stages.
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_config.u_slave.req", "u_ahb_config.u_regs.ack"]
reason = "four-phase request and acknowledge of the configuration access, each through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_rst_sync.stage2"]
to = ["u_ahb_config.u_slave.u_reset_sync.stage1"]
reason = "the synchronized main reset, a static level to the AHB slave, which answers ERROR while it is low"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_config.u_slave.req_data", "u_ahb_config.u_slave.req_index", "u_ahb_config.u_slave.req_write"]
reason = "request payload, held by the slave from before req rises until ack has fallen; the registers act on the rising edge of their synchronized req"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_config.u_regs.ack_data"]
to = ["u_ahb_config.u_slave.ahb_hrdata"]
reason = "read data, held by the registers while ack is high; the slave loads it when its synchronized ack rises"

# AHB-Lite inputs that the slave does not decode
[[allow]]
what = "unread_input"
names = ["ahb_haddr[12]", "ahb_haddr[13]", "ahb_haddr[14]", "ahb_haddr[15]", "ahb_haddr[16]", "ahb_haddr[17]", "ahb_haddr[18]", "ahb_haddr[19]", "ahb_haddr[20]", "ahb_haddr[21]", "ahb_haddr[22]", "ahb_haddr[23]", "ahb_haddr[24]", "ahb_haddr[25]", "ahb_haddr[26]", "ahb_haddr[27]", "ahb_haddr[28]", "ahb_haddr[29]", "ahb_haddr[30]", "ahb_haddr[31]", "ahb_htrans[0]", "ahb_hburst", "ahb_hprot"]
reason = "The registers take haddr[11:0]; the fabric selects the slave by hsel. NONSEQ and SEQ both have htrans[1] set, so htrans[0] is not needed, and bursts and protection are not used (Keakiwood-TPF interface, section AHB-Lite transfers)."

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
