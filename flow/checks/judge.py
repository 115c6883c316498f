#!/usr/bin/env python3
"""Judges the raw figures of the flat timing, flat clock and design metric sessions against their targets."""
import argparse
import re
import sys


class Unreadable(Exception):
    pass


NUMBER = r"(-?[0-9.]+(?:e-?[0-9]+)?)"


def read_session(path, patterns):
    """Lines of a raw report as (name, match) pairs; every line must match one pattern and the file must end."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    found = []
    ended = False
    for number, line in enumerate(lines, 1):
        if ended:
            raise Unreadable(f"{path}:{number}: text after the end line")
        if line == "end":
            ended = True
            continue
        for name, pattern in patterns.items():
            match = re.fullmatch(pattern, line)
            if match:
                found.append((name, match))
                break
        else:
            raise Unreadable(f"{path}:{number}: unparsed line: {line}")
    if not ended:
        raise Unreadable(f"{path}: no end line, so the session stopped early")
    return found


def only(found, name, path):
    matches = [match for key, match in found if key == name]
    if len(matches) != 1:
        raise Unreadable(f"{path}: {len(matches)} '{name}' lines, expected one")
    return matches[0]


def every(found, name):
    return [match for key, match in found if key == name]


def finish(report, lines, misses, key):
    while lines and not lines[-1]:
        lines.pop()
    if misses:
        lines += ["", f"FAIL {key}: " + "; ".join(misses)]
    else:
        lines += ["", f"PASS {key}"]
    text = "\n".join(lines) + "\n"
    with open(report, "w") as output:
        output.write(text)
    print(text, end="")
    return 1 if misses else 0


# Flat timing

TIMING_LINES = {
    "session": r"session (\w+) (\w+)",
    "partitions": r"partitions ([0-9]+)",
    "unannotated": r"unannotated_drivers ([0-9]+)",
    "partial": r"partially_annotated_drivers ([0-9]+)",
    "slack": rf"(setup|hold) worst {NUMBER} total {NUMBER} failing ([0-9]+)",
    "crossing": rf"(setup|hold) crossing {NUMBER} (\S+) (\S+)",
}


def timing(arguments):
    rows = []
    crossings = []
    misses = []
    for path in arguments.sessions:
        found = read_session(path, TIMING_LINES)
        mode, corner = only(found, "session", path).groups()
        partitions = int(only(found, "partitions", path).group(1))
        unannotated = int(only(found, "unannotated", path).group(1))
        if partitions != arguments.partitions:
            misses.append(f"{mode} {corner}: {partitions} partition instances, expected {arguments.partitions}")
        if unannotated:
            misses.append(f"{mode} {corner}: {unannotated} driven nets without parasitics")
        partial = int(only(found, "partial", path).group(1))
        if partial:
            misses.append(f"{mode} {corner}: {partial} driven nets with parasitics on part of their length")
        checks = {match.group(1): match for match in every(found, "slack")}
        expected = ["setup", "hold"] if corner == "slow" else ["hold"]
        if sorted(checks) != sorted(expected):
            raise Unreadable(f"{path}: checks {sorted(checks)}, expected {expected}")
        for check in expected:
            worst, total, failing = float(checks[check].group(2)), float(checks[check].group(3)), int(checks[check].group(4))
            rows.append((mode, corner, check, worst, total, failing))
            if worst < 0:
                misses.append(f"{check} {mode} {corner} {worst:.1f} ps ({failing} endpoints)")
        for match in every(found, "crossing"):
            crossings.append((mode, corner) + match.groups())

    lines = ["Flat timing of both levels, slack in ps", "",
             f"{'mode':6} {'corner':6} {'check':5} {'worst':>9} {'total':>11} {'failing':>8}"]
    for mode, corner, check, worst, total, failing in rows:
        lines.append(f"{mode:6} {corner:6} {check:5} {worst:9.1f} {total:11.1f} {failing:8d}")
    lines += ["", "Worst paths across a partition boundary"]
    if not crossings:
        misses.append("no path across a partition boundary was found")
    for mode, corner, check, slack, start, end in crossings:
        lines.append(f"{mode:6} {corner:6} {check:5} {float(slack):9.1f}  {start} -> {end}")
    return finish(arguments.report, lines, misses, "flat_timing")


# Flat clock

CLOCK_LINES = {
    "session": r"session (\w+) (\w+)",
    "sinks": r"sinks registers ([0-9]+) srams ([0-9]+)",
    "unreached": r"unreached ([0-9]+)",
    "latency": rf"latency min {NUMBER} (\S+) max {NUMBER} (\S+)",
    "insertion": rf"insertion {NUMBER} (\S+)",
    "partition": rf"partition (\S+) pin {NUMBER} registers {NUMBER} {NUMBER}",
    "top": rf"top registers {NUMBER} {NUMBER}",
    "sram": rf"sram (\S+) {NUMBER}",
}


def clock(arguments):
    lines = ["Flat main-clock latency of both levels, in ps", ""]
    misses = []
    for path in arguments.sessions:
        found = read_session(path, CLOCK_LINES)
        mode, corner = only(found, "session", path).groups()
        registers, srams = (int(value) for value in only(found, "sinks", path).groups())
        unreached = int(only(found, "unreached", path).group(1))
        low, low_pin, high, high_pin = only(found, "latency", path).groups()
        insertion, insertion_pin = only(found, "insertion", path).groups()
        top_low, top_high = (float(value) for value in only(found, "top", path).groups())
        partitions = every(found, "partition")
        sram_pins = every(found, "sram")
        skew = float(high) - float(low)
        insertion = float(insertion)
        if srams != arguments.sram_pins or len(sram_pins) != srams:
            misses.append(f"{corner}: {len(sram_pins)} SRAM clock pins, expected {arguments.sram_pins}")
        if len(partitions) != arguments.partitions:
            misses.append(f"{corner}: {len(partitions)} partitions, expected {arguments.partitions}")
        if unreached:
            misses.append(f"{corner}: {unreached} sinks without a clock arrival")
        if skew > arguments.skew:
            misses.append(f"skew {corner} {skew:.1f} ps (at most {arguments.skew:g})")
        if insertion > arguments.insertion:
            misses.append(f"insertion {corner} {insertion:.1f} ps (at most {arguments.insertion:g})")

        lines += [f"Corner {corner}, {registers} registers and {srams} SRAM clock pins",
                  f"  skew {skew:.1f} (at most {arguments.skew:g}), from {float(low):.1f} at {low_pin}",
                  f"  to {float(high):.1f} at {high_pin}",
                  f"  insertion {insertion:.1f} with the late derate (at most {arguments.insertion:g}) at {insertion_pin}",
                  f"  top registers {top_low:.1f} to {top_high:.1f}",
                  f"  {'partition':10} {'clk pin':>8} {'first reg':>10} {'last reg':>9}"]
        for match in partitions:
            name, pin, first, last = match.groups()
            lines.append(f"  {name:10} {float(pin):8.1f} {float(first):10.1f} {float(last):9.1f}")
        lines.append("  SRAM clock pins")
        for match in sram_pins:
            lines.append(f"    {float(match.group(2)):6.1f}  {match.group(1)}")
        lines.append("")
    return finish(arguments.report, lines, misses, "flat_clock_skew")


# Design metrics

METRIC_LINES = {
    "level": r"level (\w+)",
    "database": r"database (\S+)",
    "area": rf"cell_area_um2 {NUMBER}",
    "cells": r"logic_cells ([0-9]+)",
    "hold": rf"hold_buffers ([0-9]+) area_um2 {NUMBER}",
    "vt": r"vt (R|L|SL) ([0-9]+)",
}
FLOORPLAN_ITEMS = {"map_bank": ["utilization"], "tpf_top": ["aspect", "channels"]}


def floorplan_items(path, level):
    """The floorplan check's verdicts on the items that the metrics take from it."""
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    if not re.search(rf"(?m)^(PASS|FAIL): {level}, [0-9]+ failed$", text):
        raise Unreadable(f"{path}: the floorplan check of {level} did not finish")
    items = {}
    for name in FLOORPLAN_ITEMS[level]:
        match = re.search(rf"(?m)^(PASS|FAIL) {name}: (.*)$", text)
        if not match:
            raise Unreadable(f"{path}: no {name} line")
        items[name] = match.groups()
    others = re.findall(r"(?m)^FAIL (\w+): (.*)$", text)
    return items, [f"{name}: {text}" for name, text in others if name not in items]


def metrics(arguments):
    lines = ["Design metrics of the final databases", ""]
    misses = []
    for entry in arguments.levels:
        level, floorplan_log, raw = entry.split(":")
        found = read_session(raw, METRIC_LINES)
        if only(found, "level", raw).group(1) != level:
            raise Unreadable(f"{raw}: the database holds another level")
        database = only(found, "database", raw).group(1)
        area = float(only(found, "area", raw).group(1))
        cells = int(only(found, "cells", raw).group(1))
        hold_count, hold_area = only(found, "hold", raw).groups()
        flavours = {match.group(1): int(match.group(2)) for match in every(found, "vt")}
        if sorted(flavours) != ["L", "R", "SL"] or sum(flavours.values()) != cells or not cells or not area:
            raise Unreadable(f"{raw}: cell counts do not add up")
        hold_share = 100.0 * float(hold_area) / area
        slvt_share = 100.0 * flavours["SL"] / cells

        lines += [f"{level} ({database})",
                  f"  cell area {area:.1f} um2, {cells} cells without fill, decap and taps",
                  f"  hold buffers {hold_count}, {float(hold_area):.1f} um2, {hold_share:.2f}% of the cell area"
                  f" (under {arguments.hold_share:g}%)",
                  f"  SLVT {flavours['SL']} cells, {slvt_share:.1f}% (at most {arguments.slvt_share:g}%),"
                  f" LVT {flavours['L']}, RVT {flavours['R']}"]
        if hold_share >= arguments.hold_share:
            misses.append(f"hold buffers {level} {hold_share:.2f}%")
        if slvt_share > arguments.slvt_share:
            misses.append(f"SLVT {level} {slvt_share:.1f}%")

        items, others = floorplan_items(floorplan_log, level)
        for name, (verdict, text) in items.items():
            lines.append(f"  {name} {text} ({verdict})")
            if verdict != "PASS":
                misses.append(f"{name} {level}: {text}")
        for other in others:
            lines.append(f"  not judged here, the floorplan check's own item: FAIL {other}")
        lines.append("")
    return finish(arguments.report, lines, misses, "design_metrics")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("timing")
    command.add_argument("--partitions", type=int, required=True)
    command.add_argument("report")
    command.add_argument("sessions", nargs="+")
    command = commands.add_parser("clock")
    command.add_argument("--partitions", type=int, required=True)
    command.add_argument("--sram-pins", type=int, required=True)
    command.add_argument("--skew", type=float, required=True)
    command.add_argument("--insertion", type=float, required=True)
    command.add_argument("report")
    command.add_argument("sessions", nargs="+")
    command = commands.add_parser("metrics")
    command.add_argument("--hold-share", type=float, required=True)
    command.add_argument("--slvt-share", type=float, required=True)
    command.add_argument("report")
    command.add_argument("levels", nargs="+", help="LEVEL:FLOORPLAN_LOG:METRICS_REPORT")
    arguments = parser.parse_args()
    try:
        sys.exit({"timing": timing, "clock": clock, "metrics": metrics}[arguments.command](arguments))
    except Unreadable as error:
        text = f"FAIL {arguments.command}: {error}\n"
        with open(arguments.report, "w") as output:
            output.write(text)
        print(text, end="")
        sys.exit(1)


if __name__ == "__main__":
    main()
