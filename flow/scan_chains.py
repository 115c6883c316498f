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
parser.add_argument("--block", action="append", default=[], metavar="CELL=PLUSARGS",
                    help="a black-box cell whose chains are given by its own --plusargs file")
arguments = parser.parse_args()

# Black-box chains
blocks = {}
for entry in arguments.block:
    cell, path = entry.split("=", 1)
    values = dict(re.findall(r"^\+(\w+)=(\d+)$", pathlib.Path(path).read_text(), flags=re.M))
    count = int(values["scan_chains"])
    blocks[cell] = [(int(values[f"scan_length{chain}"]), int(values[f"scan_invert{chain}"])) for chain in range(count)]

text = arguments.netlist.read_text()
module = re.search(r"^module\s+(\w+)", text, flags=re.M).group(1)
width = re.search(r"^\s*(?:input|output)\s+\[(\d+):0\]\s+scan_in\s*;", text, flags=re.M)
chains = int(width.group(1)) + 1 if width else 1

# Connections
# Bus pins appear only on macros and blocks, written MSB first.
name = r"(?:\\\S+|[\w$]+(?:\[\d+\])?)"
instance = re.compile(rf"^\s*(\w+)\s+({name})\s*\((.*?)\)\s*;", flags=re.S | re.M)
pin = re.compile(rf"\.(\w+)\(\s*({name})\s*\)")
bus_pin = re.compile(r"\.(\w+)\(\s*\{([^}]*)\}\s*\)")
loads = collections.defaultdict(list)
connections = {}
cells = {}
for cell, inst, body in instance.findall(text):
    if cell in ("module", "input", "output", "wire") or cell.startswith(("FILLER", "DECAP", "TAPCELL")):
        continue
    pins = {pin_name: net.strip() for pin_name, net in pin.findall(body)}
    if cell in blocks:
        for pin_name, nets in bus_pin.findall(body):
            bits = [net.strip() for net in nets.split(",")]
            for index, net in enumerate(reversed(bits)):
                pins[f"{pin_name}[{index}]"] = net
    connections[inst] = pins
    cells[inst] = cell
    for pin_name, net in pins.items():
        loads[net].append((cell, inst, pin_name))


def stages(net):
    """Scan flop inputs, block chain inputs and scan_out ports that a net reaches through buffers and inverters."""
    found = []
    pending = [(net, 0)]
    while pending:
        net, inverted = pending.pop()
        if net == "scan_out" or net.startswith("scan_out["):
            found.append(("port", net, inverted))
        for cell, inst, pin_name in loads.get(net, []):
            if cell.startswith("SDFH") and pin_name == "SI":
                found.append(("flop", inst, inverted))
            elif cell in blocks and pin_name.startswith("scan_in["):
                found.append(("block", (inst, int(pin_name[8:-1])), inverted))
            elif re.match(r"(BUF|HB|INV|CKINV)", cell) and pin_name == "A":
                step = 1 if "INV" in cell else 0
                pending.append((connections[inst]["Y"], inverted ^ step))
    return found


def block_number(inst):
    """Instance number from the name's last digits (u_bank5 is 5)."""
    digits = re.search(r"(\d+)\D*$", inst)
    return int(digits.group(1)) if digits else None


# Trace
failed = False
results = []
for chain in range(chains):
    port = f"scan_in[{chain}]" if width else "scan_in"
    net, inverted, length, own = port, 0, 0, 0
    through = []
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
            results.append((chain, length, own, inverted, " ".join(through) or "-", target))
            break
        if target in visited:
            print(f"chain {chain}: loops back to {target}", file=sys.stderr)
            failed = True
            break
        visited.add(target)
        if kind == "flop":
            length += 1
            own += 1
            inverted ^= 1
            net = connections[target]["QN"]
            continue

        # A block's chain k must sit on port number * chains + k.
        inst, block_chain = target
        block_chains = blocks[cells[inst]]
        block_length, block_inverted = block_chains[block_chain]
        if block_number(inst) is None or block_number(inst) * len(block_chains) + block_chain != chain:
            print(f"chain {chain}: passes {inst} chain {block_chain}, which belongs on another port", file=sys.stderr)
            failed = True
        length += block_length
        inverted ^= block_inverted
        through.append(f"{inst}/{block_chain}")
        net = connections[inst].get(f"scan_out[{block_chain}]", "")

flops = sum(1 for cell in cells.values() if cell.startswith("SDFH"))
chained = sum(result[2] for result in results)
if chained != flops:
    print(f"{flops - chained} of {flops} scan flops are on no chain", file=sys.stderr)
    failed = True
block_total = sum(len(blocks[cell]) for cell in cells.values() if cell in blocks)
block_used = sum(len(result[4].split()) for result in results if result[4] != "-")
if block_used != block_total:
    print(f"{block_total - block_used} of {block_total} block chains are on no chain", file=sys.stderr)
    failed = True

summary = f"{module}: {len(results)} of {chains} chains traced, {chained} of {flops} scan flops"
if blocks:
    summary += f", {block_used} of {block_total} block chains"
print(summary)
print(f"{'chain':>5} {'flops':>6} {'own':>6} {'inverted':>8}  {'through':<12} output")
for chain, length, own, inverted, through, target in results:
    print(f"{chain:>5} {length:>6} {own:>6} {inverted:>8}  {through:<12} {target}")
if failed:
    sys.exit(1)

if arguments.plusargs:
    lines = [f"+scan_chains={chains}"]
    for chain, length, own, inverted, through, target in results:
        lines += [f"+scan_length{chain}={length}", f"+scan_invert{chain}={inverted}"]
    arguments.plusargs.write_text("\n".join(lines) + "\n")
