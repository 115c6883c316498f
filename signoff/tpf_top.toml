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
sources.VDD = [["M9", 25.000, 17.000], ["M9", 25.000, 21.000], ["M9", 25.000, 25.000], ["M9", 25.000, 29.000], ["M9", 25.000, 33.000], ["M9", 25.000, 67.000], ["M9", 25.000, 71.000], ["M9", 25.000, 75.000], ["M9", 25.000, 79.000], ["M9", 25.000, 83.000], ["M9", 25.000, 117.000], ["M9", 25.000, 121.000], ["M9", 25.000, 125.000], ["M9", 25.000, 129.000], ["M9", 25.000, 133.000], ["M9", 25.000, 167.000], ["M9", 25.000, 171.000], ["M9", 25.000, 175.000], ["M9", 25.000, 179.000], ["M9", 25.000, 183.000], ["M9", 25.000, 217.000], ["M9", 25.000, 221.000], ["M9", 25.000, 225.000], ["M9", 25.000, 229.000], ["M9", 25.000, 233.000], ["M9", 25.000, 267.000], ["M9", 25.000, 271.000], ["M9", 25.000, 275.000], ["M9", 25.000, 279.000], ["M9", 25.000, 283.000], ["M9", 25.000, 317.000], ["M9", 25.000, 321.000], ["M9", 25.000, 325.000], ["M9", 25.000, 329.000], ["M9", 25.000, 333.000], ["M9", 25.000, 367.000], ["M9", 25.000, 371.000], ["M9", 25.000, 375.000], ["M9", 25.000, 379.000], ["M9", 25.000, 383.000], ["M9", 25.000, 417.000], ["M9", 25.000, 421.000], ["M9", 25.000, 425.000], ["M9", 25.000, 429.000], ["M9", 25.000, 433.000], ["M9", 25.000, 467.000], ["M9", 25.000, 471.000], ["M9", 25.000, 475.000], ["M9", 25.000, 479.000], ["M9", 25.000, 483.000], ["M9", 25.000, 517.000], ["M9", 25.000, 521.000], ["M9", 25.000, 525.000], ["M9", 25.000, 529.000], ["M9", 25.000, 533.000], ["M9", 25.000, 567.000], ["M9", 25.000, 571.000], ["M9", 25.000, 575.000], ["M9", 25.000, 579.000], ["M9", 25.000, 583.000], ["M9", 125.000, 17.000], ["M9", 125.000, 21.000], ["M9", 125.000, 25.000], ["M9", 125.000, 29.000], ["M9", 125.000, 33.000], ["M9", 125.000, 67.000], ["M9", 125.000, 71.000], ["M9", 125.000, 75.000], ["M9", 125.000, 79.000], ["M9", 125.000, 83.000], ["M9", 125.000, 117.000], ["M9", 125.000, 121.000], ["M9", 125.000, 125.000], ["M9", 125.000, 129.000], ["M9", 125.000, 133.000], ["M9", 125.000, 167.000], ["M9", 125.000, 171.000], ["M9", 125.000, 175.000], ["M9", 125.000, 179.000], ["M9", 125.000, 183.000], ["M9", 125.000, 217.000], ["M9", 125.000, 221.000], ["M9", 125.000, 225.000], ["M9", 125.000, 229.000], ["M9", 125.000, 233.000], ["M9", 125.000, 267.000], ["M9", 125.000, 271.000], ["M9", 125.000, 275.000], ["M9", 125.000, 279.000], ["M9", 125.000, 283.000], ["M9", 125.000, 317.000], ["M9", 125.000, 321.000], ["M9", 125.000, 325.000], ["M9", 125.000, 329.000], ["M9", 125.000, 333.000], ["M9", 125.000, 367.000], ["M9", 125.000, 371.000], ["M9", 125.000, 375.000], ["M9", 125.000, 379.000], ["M9", 125.000, 383.000], ["M9", 125.000, 417.000], ["M9", 125.000, 421.000], ["M9", 125.000, 425.000], ["M9", 125.000, 429.000], ["M9", 125.000, 433.000], ["M9", 125.000, 467.000], ["M9", 125.000, 471.000], ["M9", 125.000, 475.000], ["M9", 125.000, 479.000], ["M9", 125.000, 483.000], ["M9", 125.000, 517.000], ["M9", 125.000, 521.000], ["M9", 125.000, 525.000], ["M9", 125.000, 529.000], ["M9", 125.000, 533.000], ["M9", 125.000, 567.000], ["M9", 125.000, 571.000], ["M9", 125.000, 575.000], ["M9", 125.000, 579.000], ["M9", 125.000, 583.000], ["M9", 225.000, 17.000], ["M9", 225.000, 21.000], ["M9", 225.000, 25.000], ["M9", 225.000, 29.000], ["M9", 225.000, 33.000], ["M9", 225.000, 67.000], ["M9", 225.000, 71.000], ["M9", 225.000, 75.000], ["M9", 225.000, 79.000], ["M9", 225.000, 83.000], ["M9", 225.000, 117.000], ["M9", 225.000, 121.000], ["M9", 225.000, 125.000], ["M9", 225.000, 129.000], ["M9", 225.000, 133.000], ["M9", 225.000, 167.000], ["M9", 225.000, 171.000], ["M9", 225.000, 175.000], ["M9", 225.000, 179.000], ["M9", 225.000, 183.000], ["M9", 225.000, 217.000], ["M9", 225.000, 221.000], ["M9", 225.000, 225.000], ["M9", 225.000, 229.000], ["M9", 225.000, 233.000], ["M9", 225.000, 267.000], ["M9", 225.000, 271.000], ["M9", 225.000, 275.000], ["M9", 225.000, 279.000], ["M9", 225.000, 283.000], ["M9", 225.000, 317.000], ["M9", 225.000, 321.000], ["M9", 225.000, 325.000], ["M9", 225.000, 329.000], ["M9", 225.000, 333.000], ["M9", 225.000, 367.000], ["M9", 225.000, 371.000], ["M9", 225.000, 375.000], ["M9", 225.000, 379.000], ["M9", 225.000, 383.000], ["M9", 225.000, 417.000], ["M9", 225.000, 421.000], ["M9", 225.000, 425.000], ["M9", 225.000, 429.000], ["M9", 225.000, 433.000], ["M9", 225.000, 467.000], ["M9", 225.000, 471.000], ["M9", 225.000, 475.000], ["M9", 225.000, 479.000], ["M9", 225.000, 483.000], ["M9", 225.000, 517.000], ["M9", 225.000, 521.000], ["M9", 225.000, 525.000], ["M9", 225.000, 529.000], ["M9", 225.000, 533.000], ["M9", 225.000, 567.000], ["M9", 225.000, 571.000], ["M9", 225.000, 575.000], ["M9", 225.000, 579.000], ["M9", 225.000, 583.000], ["M9", 325.000, 17.000], ["M9", 325.000, 21.000], ["M9", 325.000, 25.000], ["M9", 325.000, 29.000], ["M9", 325.000, 33.000], ["M9", 325.000, 67.000], ["M9", 325.000, 71.000], ["M9", 325.000, 75.000], ["M9", 325.000, 79.000], ["M9", 325.000, 83.000], ["M9", 325.000, 117.000], ["M9", 325.000, 121.000], ["M9", 325.000, 125.000], ["M9", 325.000, 129.000], ["M9", 325.000, 133.000], ["M9", 325.000, 167.000], ["M9", 325.000, 171.000], ["M9", 325.000, 175.000], ["M9", 325.000, 179.000], ["M9", 325.000, 183.000], ["M9", 325.000, 217.000], ["M9", 325.000, 221.000], ["M9", 325.000, 225.000], ["M9", 325.000, 229.000], ["M9", 325.000, 233.000], ["M9", 325.000, 267.000], ["M9", 325.000, 271.000], ["M9", 325.000, 275.000], ["M9", 325.000, 279.000], ["M9", 325.000, 283.000], ["M9", 325.000, 317.000], ["M9", 325.000, 321.000], ["M9", 325.000, 325.000], ["M9", 325.000, 329.000], ["M9", 325.000, 333.000], ["M9", 325.000, 367.000], ["M9", 325.000, 371.000], ["M9", 325.000, 375.000], ["M9", 325.000, 379.000], ["M9", 325.000, 383.000], ["M9", 325.000, 417.000], ["M9", 325.000, 421.000], ["M9", 325.000, 425.000], ["M9", 325.000, 429.000], ["M9", 325.000, 433.000], ["M9", 325.000, 467.000], ["M9", 325.000, 471.000], ["M9", 325.000, 475.000], ["M9", 325.000, 479.000], ["M9", 325.000, 483.000], ["M9", 325.000, 517.000], ["M9", 325.000, 521.000], ["M9", 325.000, 525.000], ["M9", 325.000, 529.000], ["M9", 325.000, 533.000], ["M9", 325.000, 567.000], ["M9", 325.000, 571.000], ["M9", 325.000, 575.000], ["M9", 325.000, 579.000], ["M9", 325.000, 583.000]]
sources.VSS = [["M9", 75.000, 17.000], ["M9", 75.000, 21.000], ["M9", 75.000, 25.000], ["M9", 75.000, 29.000], ["M9", 75.000, 33.000], ["M9", 75.000, 67.000], ["M9", 75.000, 71.000], ["M9", 75.000, 75.000], ["M9", 75.000, 79.000], ["M9", 75.000, 83.000], ["M9", 75.000, 117.000], ["M9", 75.000, 121.000], ["M9", 75.000, 125.000], ["M9", 75.000, 129.000], ["M9", 75.000, 133.000], ["M9", 75.000, 167.000], ["M9", 75.000, 171.000], ["M9", 75.000, 175.000], ["M9", 75.000, 179.000], ["M9", 75.000, 183.000], ["M9", 75.000, 217.000], ["M9", 75.000, 221.000], ["M9", 75.000, 225.000], ["M9", 75.000, 229.000], ["M9", 75.000, 233.000], ["M9", 75.000, 267.000], ["M9", 75.000, 271.000], ["M9", 75.000, 275.000], ["M9", 75.000, 279.000], ["M9", 75.000, 283.000], ["M9", 75.000, 317.000], ["M9", 75.000, 321.000], ["M9", 75.000, 325.000], ["M9", 75.000, 329.000], ["M9", 75.000, 333.000], ["M9", 75.000, 367.000], ["M9", 75.000, 371.000], ["M9", 75.000, 375.000], ["M9", 75.000, 379.000], ["M9", 75.000, 383.000], ["M9", 75.000, 417.000], ["M9", 75.000, 421.000], ["M9", 75.000, 425.000], ["M9", 75.000, 429.000], ["M9", 75.000, 433.000], ["M9", 75.000, 467.000], ["M9", 75.000, 471.000], ["M9", 75.000, 475.000], ["M9", 75.000, 479.000], ["M9", 75.000, 483.000], ["M9", 75.000, 517.000], ["M9", 75.000, 521.000], ["M9", 75.000, 525.000], ["M9", 75.000, 529.000], ["M9", 75.000, 533.000], ["M9", 75.000, 567.000], ["M9", 75.000, 571.000], ["M9", 75.000, 575.000], ["M9", 75.000, 579.000], ["M9", 75.000, 583.000], ["M9", 175.000, 17.000], ["M9", 175.000, 21.000], ["M9", 175.000, 25.000], ["M9", 175.000, 29.000], ["M9", 175.000, 33.000], ["M9", 175.000, 67.000], ["M9", 175.000, 71.000], ["M9", 175.000, 75.000], ["M9", 175.000, 79.000], ["M9", 175.000, 83.000], ["M9", 175.000, 117.000], ["M9", 175.000, 121.000], ["M9", 175.000, 125.000], ["M9", 175.000, 129.000], ["M9", 175.000, 133.000], ["M9", 175.000, 167.000], ["M9", 175.000, 171.000], ["M9", 175.000, 175.000], ["M9", 175.000, 179.000], ["M9", 175.000, 183.000], ["M9", 175.000, 217.000], ["M9", 175.000, 221.000], ["M9", 175.000, 225.000], ["M9", 175.000, 229.000], ["M9", 175.000, 233.000], ["M9", 175.000, 267.000], ["M9", 175.000, 271.000], ["M9", 175.000, 275.000], ["M9", 175.000, 279.000], ["M9", 175.000, 283.000], ["M9", 175.000, 317.000], ["M9", 175.000, 321.000], ["M9", 175.000, 325.000], ["M9", 175.000, 329.000], ["M9", 175.000, 333.000], ["M9", 175.000, 367.000], ["M9", 175.000, 371.000], ["M9", 175.000, 375.000], ["M9", 175.000, 379.000], ["M9", 175.000, 383.000], ["M9", 175.000, 417.000], ["M9", 175.000, 421.000], ["M9", 175.000, 425.000], ["M9", 175.000, 429.000], ["M9", 175.000, 433.000], ["M9", 175.000, 467.000], ["M9", 175.000, 471.000], ["M9", 175.000, 475.000], ["M9", 175.000, 479.000], ["M9", 175.000, 483.000], ["M9", 175.000, 517.000], ["M9", 175.000, 521.000], ["M9", 175.000, 525.000], ["M9", 175.000, 529.000], ["M9", 175.000, 533.000], ["M9", 175.000, 567.000], ["M9", 175.000, 571.000], ["M9", 175.000, 575.000], ["M9", 175.000, 579.000], ["M9", 175.000, 583.000], ["M9", 275.000, 17.000], ["M9", 275.000, 21.000], ["M9", 275.000, 25.000], ["M9", 275.000, 29.000], ["M9", 275.000, 33.000], ["M9", 275.000, 67.000], ["M9", 275.000, 71.000], ["M9", 275.000, 75.000], ["M9", 275.000, 79.000], ["M9", 275.000, 83.000], ["M9", 275.000, 117.000], ["M9", 275.000, 121.000], ["M9", 275.000, 125.000], ["M9", 275.000, 129.000], ["M9", 275.000, 133.000], ["M9", 275.000, 167.000], ["M9", 275.000, 171.000], ["M9", 275.000, 175.000], ["M9", 275.000, 179.000], ["M9", 275.000, 183.000], ["M9", 275.000, 217.000], ["M9", 275.000, 221.000], ["M9", 275.000, 225.000], ["M9", 275.000, 229.000], ["M9", 275.000, 233.000], ["M9", 275.000, 267.000], ["M9", 275.000, 271.000], ["M9", 275.000, 275.000], ["M9", 275.000, 279.000], ["M9", 275.000, 283.000], ["M9", 275.000, 317.000], ["M9", 275.000, 321.000], ["M9", 275.000, 325.000], ["M9", 275.000, 329.000], ["M9", 275.000, 333.000], ["M9", 275.000, 367.000], ["M9", 275.000, 371.000], ["M9", 275.000, 375.000], ["M9", 275.000, 379.000], ["M9", 275.000, 383.000], ["M9", 275.000, 417.000], ["M9", 275.000, 421.000], ["M9", 275.000, 425.000], ["M9", 275.000, 429.000], ["M9", 275.000, 433.000], ["M9", 275.000, 467.000], ["M9", 275.000, 471.000], ["M9", 275.000, 475.000], ["M9", 275.000, 479.000], ["M9", 275.000, 483.000], ["M9", 275.000, 517.000], ["M9", 275.000, 521.000], ["M9", 275.000, 525.000], ["M9", 275.000, 529.000], ["M9", 275.000, 533.000], ["M9", 275.000, 567.000], ["M9", 275.000, 571.000], ["M9", 275.000, 575.000], ["M9", 275.000, 579.000], ["M9", 275.000, 583.000], ["M9", 375.000, 17.000], ["M9", 375.000, 21.000], ["M9", 375.000, 25.000], ["M9", 375.000, 29.000], ["M9", 375.000, 33.000], ["M9", 375.000, 67.000], ["M9", 375.000, 71.000], ["M9", 375.000, 75.000], ["M9", 375.000, 79.000], ["M9", 375.000, 83.000], ["M9", 375.000, 117.000], ["M9", 375.000, 121.000], ["M9", 375.000, 125.000], ["M9", 375.000, 129.000], ["M9", 375.000, 133.000], ["M9", 375.000, 167.000], ["M9", 375.000, 171.000], ["M9", 375.000, 175.000], ["M9", 375.000, 179.000], ["M9", 375.000, 183.000], ["M9", 375.000, 217.000], ["M9", 375.000, 221.000], ["M9", 375.000, 225.000], ["M9", 375.000, 229.000], ["M9", 375.000, 233.000], ["M9", 375.000, 267.000], ["M9", 375.000, 271.000], ["M9", 375.000, 275.000], ["M9", 375.000, 279.000], ["M9", 375.000, 283.000], ["M9", 375.000, 317.000], ["M9", 375.000, 321.000], ["M9", 375.000, 325.000], ["M9", 375.000, 329.000], ["M9", 375.000, 333.000], ["M9", 375.000, 367.000], ["M9", 375.000, 371.000], ["M9", 375.000, 375.000], ["M9", 375.000, 379.000], ["M9", 375.000, 383.000], ["M9", 375.000, 417.000], ["M9", 375.000, 421.000], ["M9", 375.000, 425.000], ["M9", 375.000, 429.000], ["M9", 375.000, 433.000], ["M9", 375.000, 467.000], ["M9", 375.000, 471.000], ["M9", 375.000, 475.000], ["M9", 375.000, 479.000], ["M9", 375.000, 483.000], ["M9", 375.000, 517.000], ["M9", 375.000, 521.000], ["M9", 375.000, 525.000], ["M9", 375.000, 529.000], ["M9", 375.000, 533.000], ["M9", 375.000, 567.000], ["M9", 375.000, 571.000], ["M9", 375.000, 575.000], ["M9", 375.000, 579.000], ["M9", 375.000, 583.000]]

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
