#!/usr/bin/env python3
"""Cell models for gate-level simulation of ASAP7 netlists, built from the kit's RVT Verilog."""

import argparse
import pathlib
import re

KIT_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
THRESHOLDS = ["R", "L", "SL"]

parser = argparse.ArgumentParser()
parser.add_argument("kit_dir", type=pathlib.Path)
parser.add_argument("output", type=pathlib.Path)
parser.add_argument("--clock-to-q", default="0.1", help="flop output delay in ns")
arguments = parser.parse_args()

text = "\n".join((arguments.kit_dir / name).read_text() for name in KIT_FILES)

# Timing checks off
# The timing section is dropped and the delayed copies of the pins, which its checks would drive, follow the
# pins, so the models need no simulator option to run without timing.
text = re.sub(r"// Timing\b.*?\bendspecify\b", "", text, flags=re.S)

def follow_pins(match):
    module = match.group(0)
    header = re.match(r"module\s+\w+\s*\(([^)]*)\)", module)
    pins = header.group(1).replace(",", " ").split() if header else []
    copies = "".join(f"\tassign delayed_{pin} = {pin};\n" for pin in pins if f"delayed_{pin}" in module)
    return re.sub(r"\n(\s*// Function)", "\n" + copies + r"\1", module, count=1)

text = re.sub(r"^module\b.*?^endmodule\b", follow_pins, text, flags=re.S | re.M)
text = re.sub(r"^`(timescale|celldefine|endcelldefine).*$", "", text, flags=re.M)

# Flop outputs
# Clock buffers have no delay here, so a flop further down the tree would capture its neighbour's new value.
# Flop outputs get a small clock-to-output delay to avoid that race.
def delay_outputs(match):
    body = match.group(0)
    if "altos_dff" in body:
        body = re.sub(r"\bbuf\s*\((Q\w*),", rf"buf #({arguments.clock_to_q}) (\1,", body)
    return body

text = re.sub(r"^module\b.*?^endmodule\b", delay_outputs, text, flags=re.S | re.M)

# One copy of each primitive
primitives = re.findall(r"^`ifdef _udp_def_.*?^`endif", text, flags=re.S | re.M)
seen = set()
unique_primitives = []
for block in primitives:
    name = re.search(r"primitive\s+(\w+)", block).group(1)
    if name not in seen:
        seen.add(name)
        unique_primitives.append(re.sub(r"^`(ifdef|else|define|endif).*$", "", block, flags=re.M))
modules = re.findall(r"^module\b.*?^endmodule\b", text, flags=re.S | re.M)

# Threshold variants
output = ["`timescale 1ns/1ps", ""] + unique_primitives
for threshold in THRESHOLDS:
    for module in modules:
        output.append(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{threshold}", module, count=1))
arguments.output.parent.mkdir(parents=True, exist_ok=True)
arguments.output.write_text("\n\n".join(output) + "\n")
print(f"{len(unique_primitives)} primitives, {len(modules)} cells in each of {', '.join(THRESHOLDS)}")
