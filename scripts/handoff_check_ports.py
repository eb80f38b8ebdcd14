#!/usr/bin/env python3
"""Hold a hand-off timing model to the netlist's ports and the block's clocks."""

import argparse
import sys

from handoff_readers import Tally, ViewError, cell_pins, read_liberty_cell, read_ports

check = Tally()


def listing(names, limit=6):
    names = sorted(names)
    return ", ".join(names[:limit]) + (f" and {len(names) - limit} more" if len(names) > limit else "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--clocks", nargs="+", required=True, help="clock ports")
    arguments = parser.parse_args()

    library, cell = read_liberty_cell(arguments.liberty)
    ports = read_ports(arguments.netlist, arguments.top)
    pins = cell_pins(cell)
    name = arguments.liberty.split("/")[-1]

    check(cell.names[0] == arguments.top, f"{name}: cell {cell.names[0]}, top {arguments.top}")
    missing = set(ports) - set(pins)
    extra = set(pins) - set(ports)
    check(not missing and not extra, f"{name}: {len(pins)} pins against {len(ports)} netlist ports"
          + (f"; missing {listing(missing)}" if missing else "") + (f"; not ports {listing(extra)}" if extra else ""))
    wrong = [port for port in set(ports) & set(pins) if pins[port].attributes.get("direction") != ports[port]]
    check(not wrong, f"{name}: directions agree" + (f"; differ on {listing(wrong)}" if wrong else ""))

    related = {}
    for pin, group in pins.items():
        for timing in group.find("timing"):
            clock = timing.attributes.get("related_pin")
            if clock is not None and clock != pin:
                related.setdefault(clock, set()).add(pin)
    for clock in arguments.clocks:
        group = pins.get(clock)
        check(group is not None and group.attributes.get("clock") == "true",
              f"{name}: {clock} is a clock pin")
        check(bool(related.get(clock)), f"{name}: {len(related.get(clock, ()))} ports are timed against {clock}")
    others = set(related) - set(arguments.clocks)
    check(not others, f"{name}: no arc is related to another pin" + (f"; {listing(others)}" if others else ""))

    return check.summary("handoff_ports")


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ViewError, OSError, KeyError, ValueError, IndexError) as error:
        print(f"FAIL  {error}")
        print("handoff_ports: 0 passed, 1 failed")
        sys.exit(1)
