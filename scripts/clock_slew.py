#!/usr/bin/env python3
"""Fails when a pin of the clock tree is over the flow's slew limit at the slow or the fast corner, when a
spare cell's clock pin is on a clock net, or when a corner's report is missing or unread."""

import argparse
import re
import sys
from pathlib import Path

KINDS = ("buffer", "gate", "register", "memory", "other")
HEADER = re.compile(r"# clock tree pins at the (\w+) corner on the extracted wires of (\S+)$")


def read_report(path):
    report = {"corner": None, "layout": None, "pins": [], "spares": [], "unannotated": [], "unread": [],
              "end": None}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        header = HEADER.match(line)
        if header:
            report["corner"], report["layout"] = header.groups()
        elif fields[0] == "# end" and len(fields) == 3 and all(field.isdigit() for field in fields[1:]):
            report["end"] = (int(fields[1]), int(fields[2]))
        elif not line.strip() or line.startswith("#"):
            continue
        elif fields[0] == "unannotated" and len(fields) == 2:
            report["unannotated"].append(fields[1])
        elif fields[0] == "spare" and len(fields) == 6:
            report["spares"].append(dict(zip(("pin", "cell", "net", "driver", "clocks"), fields[1:])))
        elif len(fields) == 5 and fields[1] in KINDS + ("diode", "spare"):
            try:
                slew = float(fields[4]) * 1000
            except ValueError:
                report["unread"].append(f"{path}:{number}: {line.strip()}")
                continue
            report["pins"].append(dict(zip(("pin", "kind", "cell", "clock"), fields[:4]), slew=slew))
        else:
            report["unread"].append(f"{path}:{number}: {line.strip()}")
    return report


def judge(path, corner, limit, failures):
    """Prints the report's worst pins by kind and the spare cells' clock pins, and adds a failure for each pin
    over the limit and each fault of the report."""
    def fail(text):
        failures.append(f"{corner} corner: {text}")

    if not Path(path).is_file():
        fail(f"report {path} is missing")
        return
    report = read_report(path)
    if report["corner"] != corner:
        fail(f"report {path} names the {report['corner'] or 'no'} corner")
    if report["end"] is None:
        fail(f"report {path} has no end line, so it was cut short")
    elif not report["unread"] and report["end"] != (len(report["pins"]), len(report["spares"])):
        fail(f"report {path} ends with {report['end'][0]} pins and {report['end'][1]} spare clock pins, "
             f"but holds {len(report['pins'])} and {len(report['spares'])}")
    for text in report["unread"]:
        fail(f"unread line {text}")
    for net in report["unannotated"]:
        fail(f"unannotated clock net {net}: its slew would be read without wires")

    print(f"{corner} corner: {report['layout'] or 'no layout named'}, every tree pin against {limit:.0f} ps")

    # diodes sit on the memories' clock nets but are no part of the tree
    tree = [pin for pin in report["pins"] if pin["kind"] in KINDS]
    print(f"  {'kind':10} {'pins':>6} {'worst ps':>9}  worst pin")
    for kind in KINDS:
        group = [pin for pin in tree if pin["kind"] == kind]
        if group:
            worst = max(group, key=lambda pin: pin["slew"])
            print(f"  {kind:10} {len(group):6} {worst['slew']:9.1f}  {worst['pin']} ({worst['cell']}, {worst['clock']})")
    for kind in ("register", "buffer"):
        if not any(pin["kind"] == kind for pin in tree):
            fail(f"no {kind} pin in the report")

    over = sorted((pin for pin in tree if pin["slew"] > limit), key=lambda pin: -pin["slew"])
    for pin in over:
        fail(f"slew {pin['slew']:.1f} ps over {limit:.0f} ps at {pin['pin']} ({pin['kind']}, {pin['cell']}, "
             f"{pin['clock']})")
    print(f"  {len(over)} of {len(tree)} tree pins over the limit")

    # spare cells are left out of the tree, and their clock pins must stay off every clock net
    spares = report["spares"]
    print(f"  {len(spares)} clock pins of spare cells left out")
    for spare in spares:
        print(f"    {spare['pin']} ({spare['cell']}) on {spare['net']}, driven by {spare['driver']}, "
              f"clocks {spare['clocks']}")
        if spare["clocks"] != "-":
            fail(f"spare clock pin {spare['pin']} ({spare['cell']}) is on a clock net ({spare['net']}, "
                 f"{spare['clocks']})")
    listed = {spare["pin"] for spare in spares}
    for pin in report["pins"]:
        if pin["kind"] == "spare" and pin["pin"] not in listed:
            fail(f"spare cell pin {pin['pin']} ({pin['cell']}) is on a clock net of {pin['clock']}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slow", required=True, help="the router's report of the tree's pins, slow corner")
    parser.add_argument("--fast", required=True, help="the same at the fast corner")
    parser.add_argument("--max-slew-ns", type=float, required=True, help="the flow's slew limit")
    arguments = parser.parse_args()

    failures = []
    judge(arguments.slow, "slow", arguments.max_slew_ns * 1000, failures)
    judge(arguments.fast, "fast", arguments.max_slew_ns * 1000, failures)

    for text in failures:
        print(f"FAIL {text}")
    if failures:
        print("clock_slew: 0 passed, 1 failed")
        return 1
    print("clock_slew: 1 passed, 0 failed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
