#!/usr/bin/env python3
"""Holds a flow stage's log to zero setup slack, zero hold slack and zero router violations,
unless signoff/pending lists the miss under LEVEL_flow_setup, LEVEL_flow_hold or LEVEL_flow_router."""
import re
import sys


def last_figure(text, pattern):
    found = re.findall(pattern, text)
    return float(found[-1]) if found else None


def listed(pending, key):
    try:
        rows = open(pending).read().splitlines()
    except OSError:
        return False
    return any(row.split()[0] == key for row in rows if row.strip() and not row.startswith("#"))


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: ci_gate.py LEVEL STAGE_LOG PENDING")
    level, log, pending = sys.argv[1:]
    try:
        text = open(log).read()
    except OSError as error:
        sys.exit(f"FAIL {level}: cannot read {log}: {error}")

    figures = {
        "setup": last_figure(text, r"(?m)^wns max (-?[0-9.]+)$"),
        "hold": last_figure(text, r"(?m)^worst slack min (-?[0-9.]+)$"),
        "router": last_figure(text, r"(?m)^Router violations: ([0-9]+)$"),
    }
    # A stage log always reports setup; hold is reported from the clock tree on, violations after routing.
    if figures["setup"] is None:
        sys.exit(f"FAIL {level}: no setup slack line in {log}")

    failed = False
    for name, value in figures.items():
        if value is None:
            print(f"{level} {name}: not reported by this stage")
            continue
        bad = value > 0 if name == "router" else value < 0
        key = f"{level}_flow_{name}"
        if not bad:
            print(f"PASS {level} {name}: {value:g}")
        elif listed(pending, key):
            print(f"OPEN {level} {name}: {value:g}, listed in {pending} as {key}")
        else:
            print(f"FAIL {level} {name}: {value:g}, not listed in {pending}")
            failed = True
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
