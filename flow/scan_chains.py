#!/usr/bin/env python3
"""Scan chains of a routed netlist, traced from each scan_in port to its scan_out port."""

import argparse
import collections
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist", type=pathlib.Path)
parser.add_argument("--plusargs", type=pathlib.Path, help="write +scan_length and +scan_invert for each chain")
arguments = parser.parse_args()

text = arguments.netlist.read_text()
module = re.search(r"^module\s+(\w+)", text, flags=re.M).group(1)
width = re.search(r"^\s*input\s+\[(\d+):0\]\s+scan_in\s*;", text, flags=re.M)
chains = int(width.group(1)) + 1 if width else 1

# Connections
name = r"(?:\\\S+|[\w$]+(?:\[\d+\])?)"
instance = re.compile(rf"^\s*(\w+)\s+({name})\s*\((.*?)\)\s*;", flags=re.S | re.M)
pin = re.compile(rf"\.(\w+)\(\s*({name})\s*\)")
loads = collections.defaultdict(list)
connections = {}
cells = {}
for cell, inst, body in instance.findall(text):
    if cell in ("module", "input", "output", "wire"):
        continue
    pins = dict(pin.findall(body))
    connections[inst] = pins
    cells[inst] = cell
    for pin_name, net in pins.items():
        loads[net.strip()].append((cell, inst, pin_name))


def stages(net):
    """Scan flop inputs and scan_out ports that a net reaches through buffers and inverters, with the inversion."""
    found = []
    pending = [(net, 0)]
    while pending:
        net, inverted = pending.pop()
        if net == "scan_out" or net.startswith("scan_out["):
            found.append(("port", net, inverted))
        for cell, inst, pin_name in loads.get(net, []):
            if cell.startswith("SDFH") and pin_name == "SI":
                found.append(("flop", inst, inverted))
            elif re.match(r"(BUF|HB|INV|CKINV)", cell) and pin_name == "A":
                step = 1 if "INV" in cell else 0
                pending.append((connections[inst]["Y"].strip(), inverted ^ step))
    return found


# Trace
failed = False
results = []
for chain in range(chains):
    port = f"scan_in[{chain}]" if width else "scan_in"
    net, inverted, length = port, 0, 0
    visited = set()
    while True:
        found = stages(net)
        if len(found) != 1:
            where = f"after {length} flops" if length else "at its input"
            print(f"chain {chain}: {len(found)} successors {where} (net {net})", file=sys.stderr)
            failed = True
            break
        kind, target, step = found[0]
        inverted ^= step
        if kind == "port":
            expected = f"scan_out[{chain}]" if width else "scan_out"
            if target != expected:
                print(f"chain {chain}: ends at {target}, not {expected}", file=sys.stderr)
                failed = True
            results.append((chain, length, inverted, target))
            break
        if target in visited:
            print(f"chain {chain}: loops back to {target}", file=sys.stderr)
            failed = True
            break
        visited.add(target)
        length += 1
        inverted ^= 1
        net = connections[target]["QN"].strip()

flops = sum(1 for cell in cells.values() if cell.startswith("SDFH"))
chained = sum(length for chain, length, inverted, target in results)
if chained != flops:
    print(f"{flops - chained} of {flops} scan flops are on no chain", file=sys.stderr)
    failed = True

print(f"{module}: {len(results)} of {chains} chains traced, {chained} of {flops} scan flops")
print(f"{'chain':>5} {'flops':>6} {'inverted':>8}  output")
for chain, length, inverted, target in results:
    print(f"{chain:>5} {length:>6} {inverted:>8}  {target}")
if failed:
    sys.exit(1)

if arguments.plusargs:
    lines = [f"+scan_chains={chains}"]
    for chain, length, inverted, target in results:
        lines += [f"+scan_length{chain}={length}", f"+scan_invert{chain}={inverted}"]
    arguments.plusargs.write_text("\n".join(lines) + "\n")
