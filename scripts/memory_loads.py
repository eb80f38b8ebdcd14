#!/usr/bin/env python3
"""Load on every memory read data output of an extracted layout, wire and pins, against the views' limit, with
the pins nearest it."""

import argparse
import os
import re
import sys

UNITS = {"ff": 1e-3, "pf": 1.0}
FF_PER_PF = 1000


def pin_capacitances(paths):
    """Rise and fall capacitance of every pin and bus of each cell, in pF."""
    token = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*"?([^;"]*)"?\s*;'
                       r'|capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)')
    cells = {}
    for path in paths:
        with open(path) as file:
            text = re.sub(r"/\*.*?\*/", "", file.read(), flags=re.S)
        unit = None
        stack = []
        for match in token.finditer(text):
            if match.group(5):
                unit = float(match.group(5)) * UNITS[match.group(6).lower()]
            elif match.group(1):
                stack.append((match.group(1), match.group(2).strip().strip('"')))
            elif match.group(0) == "}":
                if not stack:
                    sys.exit(f"memory_loads: {path}: unbalanced braces")
                stack.pop()
            elif match.group(3) in ("capacitance", "rise_capacitance", "fall_capacitance"):
                kinds = [kind for kind, _ in stack]
                # the pins of a scan flop's test_cell repeat the cell's own without values
                if "cell" not in kinds or "test_cell" in kinds or kinds[-1] not in ("pin", "bus"):
                    continue
                if unit is None:
                    sys.exit(f"memory_loads: {path}: capacitance ahead of the load unit")
                cell = stack[kinds.index("cell")][1]
                pin = re.sub(r"\[.*\]$", "", stack[-1][1])
                values = cells.setdefault(cell, {}).setdefault(pin, {})
                values[match.group(3)] = float(match.group(4)) * unit
    return {cell: {pin: (values.get("rise_capacitance", values.get("capacitance", 0.0)),
                         values.get("fall_capacitance", values.get("capacitance", 0.0)))
                   for pin, values in pins.items()} for cell, pins in cells.items()}


def lookup(cells, master, pin):
    pins = cells.get(master)
    if pins is None:
        return None
    if pin in pins:
        return pins[pin]
    return pins.get(re.sub(r"\[\d+\]$", "", pin))


def memory_nets(path, pattern, cells, scale):
    """Nets that a pin matching the pattern drives, with their wire and pin load in pF."""
    names = {}
    unit = None
    section = None
    nets = []
    net = None
    number = 0
    line = ""

    def refuse(reason):
        sys.exit(f"memory_loads: {path}:{number}: {reason}: {line.strip()}")

    with open(path) as spef:
        for number, line in enumerate(spef, 1):
            words = line.split()
            if not words:
                continue
            head = words[0]
            if head == "*C_UNIT":
                if len(words) != 3 or words[2].lower() not in UNITS:
                    refuse("unknown capacitance unit")
                unit = float(words[1]) * UNITS[words[2].lower()]
            elif head in ("*NAME_MAP", "*PORTS", "*CONN", "*CAP", "*RES"):
                section = head
                if head in ("*CONN", "*CAP", "*RES") and net is None:
                    refuse("net section outside a net")
            elif head == "*D_NET":
                if len(words) != 3 or net is not None:
                    refuse("unreadable net")
                if unit is None:
                    refuse("net ahead of the capacitance unit")
                net = {"name": names.get(words[1], words[1]), "total": float(words[2]), "caps": 0.0,
                       "drivers": [], "loads": []}
                section = None
            elif head == "*END":
                if net is None:
                    refuse("end outside a net")
                if net["drivers"]:
                    if abs(net["caps"] - net["total"]) > 1e-3 * net["total"] + 1e-9:
                        refuse(f"net {net['name']} totals {net['total']:g}, its capacitances {net['caps']:g}")
                    net["wire"] = net["total"] * unit * scale
                    for master, pin in net["loads"]:
                        if lookup(cells, master, pin) is None:
                            refuse(f"no Liberty capacitance for {master}/{pin} on net {net['name']}")
                    # the timer sums the pins of each edge and takes the larger sum
                    rise = sum(lookup(cells, master, pin)[0] for master, pin in net["loads"])
                    fall = sum(lookup(cells, master, pin)[1] for master, pin in net["loads"])
                    net["pins"] = max(rise, fall)
                    nets.append(net)
                net = None
                section = None
            elif section == "*NAME_MAP":
                if len(words) != 2 or not head.startswith("*"):
                    refuse("unreadable name map entry")
                names[head] = words[1]
            elif section == "*PORTS":
                if len(words) < 2:
                    refuse("unreadable port")
            elif section == "*CONN":
                if head == "*I" and "*D" in words[3:-1]:
                    instance, _, pin = words[1].rpartition(":")
                    instance = names.get(instance, instance)
                    master = words[words.index("*D") + 1]
                    if words[2] == "O" and pattern.fullmatch(pin):
                        net["drivers"].append(f"{instance}/{pin}")
                    elif words[2] == "I":
                        net["loads"].append((master, pin))
                elif head == "*P" and len(words) >= 3:
                    # ports carry no load of their own here
                    continue
                else:
                    refuse("unreadable connection")
            elif section in ("*CAP", "*RES"):
                if not head.isdigit() or len(words) not in ((3, 4) if section == "*CAP" else (4,)):
                    refuse("unreadable parasitic")
                try:
                    value = float(words[-1])
                except ValueError:
                    refuse("unreadable parasitic")
                if section == "*CAP":
                    net["caps"] += value
            elif net is not None:
                refuse("unexpected line in a net")
    if net is not None:
        sys.exit(f"memory_loads: {path}: the last net has no end")
    return nets


def plain(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spef", required=True, help="extracted parasitics of the layout at the corner")
    parser.add_argument("--liberty", nargs="+", required=True, help="views of the cells and memories at the corner")
    parser.add_argument("--scale", type=float, default=1.0, help="factor on the file's capacitance unit")
    parser.add_argument("--pin", default="A_DOUT", help="memory output pin, without its bit index")
    parser.add_argument("--limit", type=float, required=True, help="largest load allowed, in pF")
    parser.add_argument("--show", type=int, default=5, help="pins listed, nearest the limit first")
    args = parser.parse_args()

    for path in [args.spef] + args.liberty:
        if not os.path.isfile(path):
            sys.exit(f"memory_loads: {path} is missing")
    cells = pin_capacitances(args.liberty)
    pattern = re.compile(re.escape(args.pin) + r"(\[\d+\])?")
    nets = memory_nets(args.spef, pattern, cells, args.scale)
    if not nets:
        sys.exit(f"memory_loads: {args.spef}: no net is driven by a {args.pin} pin")
    for net in nets:
        net["load"] = net["wire"] + net["pins"]
        net["margin"] = args.limit - net["load"]
        net["driver"] = plain(" ".join(net["drivers"]))
    nets.sort(key=lambda net: net["margin"])

    print(f"memory_loads: {args.spef}")
    print(f"memory_loads: {len(nets)} nets driven by {args.pin}, capacitance unit scaled by {args.scale:g}, "
          f"limit {args.limit * FF_PER_PF:.2f} fF")
    print(f"{'memory':<40} {'pin':<12} {'net':<12} {'wire fF':>8} {'pins fF':>8} {'load fF':>8} {'margin fF':>10}")
    for net in nets[:args.show]:
        memory, _, pin = net["driver"].rpartition("/")
        print(f"{memory:<40} {pin:<12} {plain(net['name']):<12} {net['wire'] * FF_PER_PF:8.2f} {net['pins'] * FF_PER_PF:8.2f} "
              f"{net['load'] * FF_PER_PF:8.2f} {net['margin'] * FF_PER_PF:10.2f}")
    over = [net for net in nets if net["margin"] < 0]
    worst = nets[0]
    verdict = "FAIL" if over else "PASS"
    print(f"{verdict} worst {worst['driver']} {worst['load'] * FF_PER_PF:.2f} fF against {args.limit * FF_PER_PF:.2f} fF "
          f"({worst['load'] / args.limit:.0%} of the limit), {len(over)} of {len(nets)} nets over the limit")
    print(f"memory_loads: {0 if over else 1} passed, {1 if over else 0} failed")
    return 1 if over else 0


if __name__ == "__main__":
    sys.exit(main())
