#!/usr/bin/env python3
"""Copy of a netlist with one scan fault, for checking that the scan flush fails on it."""

import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("fault", choices=["cut", "swap"])
parser.add_argument("netlist", type=pathlib.Path)
parser.add_argument("output", type=pathlib.Path)
parser.add_argument("--flop", type=int, default=1000, help="cut: the scan input of this scan flop, in file order")
parser.add_argument("--chains", type=int, nargs=2, default=[32, 33], help="swap: these two scan_in ports")
arguments = parser.parse_args()

text = arguments.netlist.read_text()

# Cut link
# The scan input is left open, so the flop shifts X from there on.
if arguments.fault == "cut":
    flops = list(re.finditer(r"^\s*SDFH\w+\s+(\S+)\s*\((.*?)\)\s*;", text, flags=re.S | re.M))
    if arguments.flop >= len(flops):
        sys.exit(f"only {len(flops)} scan flops")
    flop = flops[arguments.flop]
    body = re.sub(r"\.SI\(\s*[^)]*\)", ".SI()", flop.group(2), count=1)
    text = text[:flop.start(2)] + body + text[flop.end(2):]
    print(f"{arguments.output}: scan input of {flop.group(1)} left open")

# Swapped chains
else:
    first, second = arguments.chains
    ports = {f"scan_in[{first}]": f"scan_in[{second}]", f"scan_in[{second}]": f"scan_in[{first}]"}
    pattern = re.compile(rf"\(\s*(scan_in\[(?:{first}|{second})\])\s*\)")
    text, count = pattern.subn(lambda match: f"({ports[match.group(1)]})", text)
    if count == 0:
        sys.exit(f"no load of scan_in[{first}] or scan_in[{second}]")
    print(f"{arguments.output}: scan_in[{first}] and scan_in[{second}] swapped at {count} pins")

arguments.output.parent.mkdir(parents=True, exist_ok=True)
arguments.output.write_text(text)
