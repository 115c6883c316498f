# Map-bank partition: what follows the implementation
include = "signoff/map_bank.limits.toml"
design = "designs/map_bank.json"

[files]
synth = "build/map_bank/synth.v"
def = "build/map_bank/final.def"
gds = "build/map_bank/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/map_bank.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/map_bank.sdc"]

# Memories
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# The training unit's register file, whose model serves benches that link the top
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
reason = "scan chains are stitched after placement"

# Port budgets of the partition, derived in the specification
# Channels from the spine: an input reaches its first register within 15% of the period,
# so 85% (772.65 ps of 909) lies outside the partition. At least 2.2% (20.0 ps) lies outside too, the
# fastest top scan flop's clock-to-output at FF less the early derate, over the shortest spine wire.
[[timing.port]]
name = ["dsp_*", "rel_*", "fill_*", "bank_id*", "rst_n"]
modes = ["func"]
input_pct = [2.2, 85.0]

# Channels to the spine: an output leaves its last register within 15% of the period, and must hold
# 1.1% (10.0 ps) past the edge for the hold time of the top's capturing scan flop at FF
[[timing.port]]
name = ["res_*", "pfr_*", "crd_*"]
modes = ["func"]
output_pct = [-1.1, 85.0]

# Scan ports: the top's scan pins keep 50% of the period outside, and the other 50% is shared by the
# top's wire to the partition and the partition. The partition keeps 15% inside, like its channels, so
# 85% (772.65 ps) lies outside it and the top has 35% (318 ps) for its wire and repeaters. A scan input
# arrives at least 2.2% (20.0 ps) late, since the top's path to it passes a port buffer and 100 um of wire.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [2.2, 85.0]
output_pct = [0.0, 85.0]

# Test pins while in functional mode, as at the top
[[timing.port]]
name = ["scan_en", "test_mode"]
modes = ["func"]
input_pct = [0.0, 50.0]

# Channels from the spine in scan shift: the same top registers drive them, so the minimum of 20.0 ps
# (0.2% of the shift period) holds here too
[[timing.port]]
name = ["dsp_*", "rel_*", "fill_*", "bank_id*", "rst_n"]
modes = ["shift"]
input_pct = [0.2, 40.0]

# Scan ports in scan shift: the top keeps 40% outside, and the partition again keeps 15% inside, which
# leaves the top 45% (4.5 ns). The minimum of 20.0 ps (0.2%) is the one of func.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_pct = [0.2, 85.0]
output_pct = [0.0, 85.0]

# Every other port in scan shift, as at the top
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Drivers and loads at the spine, as at the top's ports
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
