#!/usr/bin/env python3
"""Holds a flow stage's log to zero setup slack, zero hold slack and zero router violations. A miss passes
only where signoff/pending lists it under LEVEL_flow_setup, LEVEL_flow_hold or LEVEL_flow_router, and only
while the stage's figure is no worse than the figure that the row gives first."""
import re
import sys

NUMBER = re.compile(r"^[-+]?[0-9][0-9,]*(\.[0-9]+)?$")


def last_figure(text, pattern):
    found = re.findall(pattern, text)
    return float(found[-1]) if found else None


def pending_row(pending, key):
    """The row's words after its key, or None when no row has the key."""
    try:
        rows = open(pending).read().splitlines()
    except OSError as error:
        sys.exit(f"FAIL: cannot read {pending}: {error}")
    for row in rows:
        words = row.split()
        if words and not row.startswith("#") and words[0] == key:
            return words[1:]
    return None


def row_figure(words):
    """The row's figure: its first word, a number."""
    if not words or not NUMBER.match(words[0]):
        return None
    return float(words[0].replace(",", ""))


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
        key = f"{level}_flow_{name}"
        words = pending_row(pending, key)
        if value is None:
            print(f"{level} {name}: not reported by this stage")
            if words is not None:
                print(f"FAIL {level} {name}: {pending} lists {key}, but the stage does not report it")
                failed = True
            continue
        worse = (lambda figure: value > figure) if name == "router" else (lambda figure: value < figure)
        bad = worse(0.0)
        if words is None:
            if bad:
                print(f"FAIL {level} {name}: {value:g}, not listed in {pending}")
                failed = True
            else:
                print(f"PASS {level} {name}: {value:g}")
            continue
        figure = row_figure(words)
        if figure is None:
            print(f"FAIL {level} {name}: the row {key} in {pending} gives no figure first")
            failed = True
        elif not bad:
            print(f"FAIL {level} {name}: {value:g} is met, so the row {key} in {pending} must be removed")
            failed = True
        elif worse(figure):
            print(f"FAIL {level} {name}: {value:g}, worse than {figure:g} in the row {key} of {pending}")
            failed = True
        else:
            print(f"OPEN {level} {name}: {value:g}, listed in {pending} as {key} at {figure:g}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
