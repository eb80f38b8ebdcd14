#!/usr/bin/env python3
"""Fails when a register's clock pin is over the clock slew limit at the typical corner, or a pin of the clock
tree over the flow's slew limit at the slow corner."""

import argparse
import sys
import tomllib
from pathlib import Path

KINDS = ("buffer", "gate", "register", "memory", "other")

# sign-off's bar where the limits file leaves it: 150 ps, and 60 ps on asap7
DEFAULT_LIMIT_PS = 150
KIT_LIMIT_PS = {"asap7": 60}


def limit_ps(path):
    limits = tomllib.loads(Path(path).read_text())
    value = limits.get("limits", {}).get("clock_slew_ps")
    if value is None:
        return KIT_LIMIT_PS.get(limits.get("kit"), DEFAULT_LIMIT_PS)
    if isinstance(value, dict):
        return value.get(limits.get("kit"), value.get("*", DEFAULT_LIMIT_PS))
    return value


def read_report(path):
    pins = []
    unannotated = []
    unread = []
    layout = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if line.startswith("# clock tree pins"):
            layout = line.rsplit(" ", 1)[-1]
            continue
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) == 2 and fields[0] == "unannotated":
            unannotated.append(fields[1])
            continue
        try:
            pin, kind, cell, clock, slew = fields
            pins.append((pin, kind, cell, clock, float(slew) * 1000))
        except ValueError:
            unread.append(f"{path}:{number}: {line.strip()}")
            continue
        if kind not in KINDS + ("diode",):
            unread.append(f"{path}:{number}: unknown kind {kind}")
    return layout, pins, unannotated, unread


def judge(path, corner, limit, kinds, failures):
    """Prints the report's worst pins by kind and adds a failure for each judged pin over the limit."""
    if not Path(path).is_file():
        failures.append(f"report {path} is missing")
        return
    layout, pins, unannotated, unread = read_report(path)
    print(f"{corner} corner: {layout or 'no layout named'}, {', '.join(kinds)} judged against {limit:.0f} ps")
    failures += [f"unread {text}" for text in unread]
    failures += [f"unannotated clock net {net}: its slew would be read without wires" for net in unannotated]

    # diodes sit on the memories' clock nets but are no part of the tree
    tree = [pin for pin in pins if pin[1] != "diode"]
    print(f"  {'kind':10} {'pins':>6} {'worst ps':>9}  worst pin")
    for kind in KINDS:
        group = [pin for pin in tree if pin[1] == kind]
        if group:
            worst = max(group, key=lambda pin: pin[4])
            print(f"  {kind:10} {len(group):6} {worst[4]:9.1f}  {worst[0]} ({worst[2]}, {worst[3]})")
    for kind in ("register", "buffer"):
        if not any(pin[1] == kind for pin in tree):
            failures.append(f"{corner} corner: no {kind} pin in the report")

    judged = [pin for pin in tree if pin[1] in kinds]
    over = sorted((pin for pin in judged if pin[4] > limit), key=lambda pin: -pin[4])
    for pin, kind, cell, clock, slew in over:
        failures.append(f"slew {slew:.1f} ps over {limit:.0f} ps at {pin} ({kind}, {cell}, {clock}, {corner} corner)")
    print(f"  {len(over)} of {len(judged)} judged pins over the limit")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--typical", required=True, help="the router's report of the tree's pins, typical corner")
    parser.add_argument("--slow", required=True, help="the same at the slow corner")
    parser.add_argument("--limits", required=True, help="the specification's limits file")
    parser.add_argument("--max-slew-ns", type=float, required=True, help="the flow's slew limit")
    arguments = parser.parse_args()

    failures = []
    judge(arguments.typical, "typical", limit_ps(arguments.limits), ("register",), failures)
    judge(arguments.slow, "slow", arguments.max_slew_ns * 1000, KINDS, failures)

    for text in failures:
        print(f"FAIL {text}")
    if failures:
        print("clock_slew: 0 passed, 1 failed")
        return 1
    print("clock_slew: 1 passed, 0 failed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
