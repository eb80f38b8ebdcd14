#!/usr/bin/env python3
"""Write a copy of a stitched netlist in which one scan chain skips a flop."""

import argparse
import re
import sys

OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO"}
BUFFER_CELLS = re.compile(r"sg13g2_(buf|dlygate)\w*$")
STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")


def plain(name):
    """Instance or net name without Verilog or database escapes."""
    return name.strip().lstrip("\\").replace("\\", "")


def read_instances(text):
    """Map each instance to its cell, pins and the span of its statement."""
    instances = {}
    start = 0
    for end in (match.end() for match in re.finditer(";", text)):
        statement = text[start:end - 1]
        span = (start, end)
        start = end
        match = STATEMENT.match(statement)
        if not match or match.group(1) in ("module", "input", "output", "wire", "assign"):
            continue
        cell, name, body = match.groups()
        connections = dict(CONNECTION.findall(body))
        pins = {pin: plain(net) for pin, net in connections.items()}
        instances[plain(name)] = {"cell": cell, "pins": pins, "text": connections, "span": span}
    return instances


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="the stitching step's chain report")
    parser.add_argument("--chain", type=int, required=True,
                        help="its last flop shifts from the scan input of the flop before it")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    last_flop = None
    with open(args.chains) as report:
        for line in report:
            fields = line.split()
            if len(fields) >= 5 and fields[0] == str(args.chain):
                last_flop = plain(fields[4])
    if last_flop is None:
        sys.exit(f"chain {args.chain} is not in {args.chains}")

    with open(args.netlist) as netlist:
        text = netlist.read()
    instances = read_instances(text)
    if last_flop not in instances:
        sys.exit(f"{last_flop} is not in {args.netlist}")

    drivers = {}
    for name, instance in instances.items():
        for pin, net in instance["pins"].items():
            if pin in OUTPUT_PINS:
                drivers[net] = name

    # walk back from the last flop's scan input, through buffers, to the flop before it
    net = instances[last_flop]["pins"]["SCD"]
    previous = drivers.get(net)
    while previous is not None and BUFFER_CELLS.match(instances[previous]["cell"]):
        net = instances[previous]["pins"]["A"]
        previous = drivers.get(net)
    if previous is None or "SCD" not in instances[previous]["pins"]:
        sys.exit(f"no flop found before {last_flop}")

    # reconnect inside the statement's own text, so the rest of the netlist stays byte for byte
    skip_net = instances[previous]["text"]["SCD"]
    start, end = instances[last_flop]["span"]
    statement = text[start:end]
    broken, count = re.subn(r"\.SCD\s*\((\\\S+\s|[^()]*?)\s*\)", lambda _: f".SCD({skip_net})", statement)
    if count != 1:
        sys.exit(f"{last_flop} has {count} scan inputs")

    with open(args.output, "w") as output:
        output.write(text[:start] + broken + text[end:])
    print(f"chain {args.chain}: {last_flop} now shifts from {plain(skip_net)}, so {previous} drops out")


if __name__ == "__main__":
    main()
