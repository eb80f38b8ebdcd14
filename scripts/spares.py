#!/usr/bin/env python3
"""Spare cells of a final netlist, found by name: held to their ties, listed, or taken out for a proof."""

import argparse
import fnmatch
import re
import sys
from collections import defaultdict

TIE_MASTER = re.compile(r"sg13g2_tie(lo|hi)$")
REGISTER_MASTER = re.compile(r"sg13g2_s?dfr")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "L_LO", "L_HI"}
INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def read_netlist(path):
    """Instances as name -> (master, {pin: net}), and the text span of each."""
    text = open(path).read()
    instances = {}
    for found in INSTANCE.finditer(text):
        master, name, body = found.group(1), found.group(2).rstrip(), found.group(3)
        if name.startswith("\\"):
            name = name[1:]
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(body)}
        instances[name] = (master, pins, found.span())
    return text, instances


def read_lef_pins(paths):
    """Signal pins of each cell by direction, from the LEFs."""
    cells = {}
    for path in paths:
        master = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                cells[master] = {"INPUT": set(), "OUTPUT": set()}
            elif words[0] == "PIN" and master:
                pin = words[1]
                direction = use = None
            elif words[0] == "DIRECTION" and pin:
                direction = words[1]
            elif words[0] == "USE" and pin:
                use = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                if use not in ("POWER", "GROUND") and direction in ("INPUT", "OUTPUT"):
                    cells[master][direction].add(pin)
                pin = None
    return cells


def unit_of(name):
    found = re.match(r"spare_(.+)_\d+_", name)
    return found.group(1) if found else "?"


def check(text, instances, pattern, cells, used=()):
    """FAIL lines for spares that are not held to their ties, and the spares found. Spares that a fix has
    taken (used) are the design's logic: none of their inputs may be left on a tie, and each output must
    drive."""
    spares = {name for name in instances if fnmatch.fnmatchcase(name, pattern)}
    failures = []
    for name in used:
        if name not in spares:
            failures.append(f"used spare {name} is no cell named {pattern}")
    spares -= set(used)
    if not spares:
        failures.append(f"no instance named {pattern}")
        return failures, spares
    net_users = defaultdict(list)
    net_driver = {}
    for name, (master, pins, _) in instances.items():
        for pin, net in pins.items():
            if not net:
                continue
            if pin in OUTPUT_PINS:
                net_driver[net] = name
            else:
                net_users[net].append(name)
    ties = {name for name in spares if TIE_MASTER.match(instances[name][0])}
    for name in sorted(set(used) & set(instances)):
        master, pins, _ = instances[name]
        for pin in sorted(cells.get(master, {}).get("INPUT", set()) - set(pins)):
            failures.append(f"used spare {name}/{pin} is on no net")
        for pin, net in sorted(pins.items()):
            if pin in OUTPUT_PINS and not net_users.get(net):
                failures.append(f"used spare {name}/{pin} drives nothing")
            elif pin not in OUTPUT_PINS and net_driver.get(net) in ties:
                failures.append(f"used spare {name}/{pin} is still on tie net {net}")
    for name in sorted(spares):
        master, pins, _ = instances[name]
        if master not in cells:
            failures.append(f"{name}: cell {master} is in no LEF")
            continue
        for pin in sorted(cells[master]["INPUT"] - set(pins)):
            failures.append(f"{name}/{pin} is on no net, not on a spare tie")
        for pin, net in sorted(pins.items()):
            if pin in OUTPUT_PINS:
                outside = [user for user in net_users.get(net, []) if user not in spares]
                if name in ties and outside:
                    failures.append(f"{name}/{pin} ties {outside[0]}, which is no spare")
                elif name not in ties and net and net_users.get(net):
                    failures.append(f"{name}/{pin} drives {net_users[net][0]}")
            elif name not in ties and net_driver.get(net) not in ties:
                failures.append(f"{name}/{pin} is on {net or 'no net'}, not on a spare tie")
    # a net named like a cell stops some netlist readers
    for name in sorted(spares):
        for pin, net in sorted(instances[name][1].items()):
            if net in instances:
                failures.append(f"{name}/{pin} is on net {net}, which a cell's name repeats")
    # a spare whose output or tie net reaches a port counts as used too
    ports = set(re.findall(r"^\s*(?:output|inout)\s+(?:\[[^\]]*\]\s*)?(\w+)", text, re.M))
    for name in spares:
        for pin, net in instances[name][1].items():
            if pin in OUTPUT_PINS and net in ports:
                failures.append(f"{name}/{pin} drives port {net}")
    return failures, spares


def summary(instances, spares):
    units = defaultdict(lambda: defaultdict(int))
    for name in spares:
        units[unit_of(name)][instances[name][0]] += 1
    lines = []
    for unit in sorted(units):
        cells = units[unit]
        registers = sum(count for master, count in cells.items() if REGISTER_MASTER.match(master))
        ties = sum(count for master, count in cells.items() if TIE_MASTER.match(master))
        groups = len({re.match(r"(spare_.+_\d+)_", name).group(1) for name in spares if unit_of(name) == unit})
        lines.append(f"spares: {unit:<16} {groups} groups, {sum(cells.values())} cells, "
                     f"{registers} registers, {ties} ties")
    return lines


def read_places(path):
    """Component places from a DEF, in um."""
    units = 1000
    places = {}
    section = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = int(words[3])
        elif words[0] == "COMPONENTS":
            section = "components"
        elif words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
            section = None
        elif section == "components" and words[0] == "-":
            found = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if found:
                name = words[1].replace("\\", "")
                places[name] = (int(found.group(1)) / units, int(found.group(2)) / units, found.group(3))
    return places


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("command", choices=["check", "strip"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--pattern", default="spare_*")
    parser.add_argument("--lef", nargs="+", required=True, help="the cells' LEFs, for their input pins")
    parser.add_argument("--def", dest="def_path", help="final DEF, for the list's places")
    parser.add_argument("--list", help="write the spares, their cells, units and places here (tsv)")
    parser.add_argument("--output", help="strip: the netlist without the spares and their tie nets")
    parser.add_argument("--used", nargs="*", default=[], help="spares that a fix has taken into the design")
    arguments = parser.parse_args()

    text, instances = read_netlist(arguments.netlist)
    if not instances:
        print(f"FAIL no cell read from {arguments.netlist}")
        print("spares: 0 passed, 1 failed")
        return 1
    failures, spares = check(text, instances, arguments.pattern, read_lef_pins(arguments.lef), arguments.used)
    for line in summary(instances, spares):
        print(line)
    for name in sorted(arguments.used):
        if name in instances:
            print(f"spares: used by a fix: {name} ({instances[name][0]}, {unit_of(name)})")
    registers = sum(1 for name in spares if REGISTER_MASTER.match(instances[name][0]))
    print(f"spares: {len(spares)} cells named {arguments.pattern}, {registers} registers, "
          f"every input on a spare tie and every output open"
          f"{f'; {len(arguments.used)} used by a fix' if arguments.used else ''}" if not failures else
          f"spares: {len(spares)} cells named {arguments.pattern}")
    for failure in failures[:20]:
        print(f"FAIL {failure}")
    if failures:
        print("spares: 0 passed, 1 failed")
        return 1

    if arguments.list:
        places = read_places(arguments.def_path) if arguments.def_path else {}
        with open(arguments.list, "w") as listing:
            listing.write("instance\tcell\tunit\tx_um\ty_um\torientation\tstate\n")
            for name in sorted(spares | set(arguments.used)):
                x, y, orientation = places.get(name, ("", "", ""))
                if arguments.def_path and name not in places:
                    print(f"FAIL {name} has no place in {arguments.def_path}")
                    print("spares: 0 passed, 1 failed")
                    return 1
                state = "used" if name in arguments.used else "free"
                listing.write(f"{name}\t{instances[name][0]}\t{unit_of(name)}\t{x}\t{y}\t{orientation}\t{state}\n")
        print(f"spares: list of {len(spares) + len(arguments.used)} written to {arguments.list}")

    if arguments.command == "strip":
        tie_nets = {net for name in spares for pin, net in instances[name][1].items()
                    if pin in OUTPUT_PINS and net}
        spans = sorted(instances[name][2] for name in spares)
        pieces = []
        last = 0
        for start, end in spans:
            pieces.append(text[last:start])
            last = end
        pieces.append(text[last:])
        stripped = "".join(pieces)
        stripped = re.sub(r"^\s*wire\s+(\w+);\n", lambda m: "" if m.group(1) in tie_nets else m.group(0),
                          stripped, flags=re.M)
        left = [net for net in tie_nets if re.search(rf"\b{re.escape(net)}\b", stripped)]
        if left:
            print(f"FAIL tie net {left[0]} still used after the spares were taken out")
            print("spares: 0 passed, 1 failed")
            return 1
        open(arguments.output, "w").write(stripped)
        print(f"spares: {len(spares)} cells and {len(tie_nets)} tie nets taken out into {arguments.output}")
    print("spares: 1 passed, 0 failed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
