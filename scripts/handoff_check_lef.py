#!/usr/bin/env python3
"""Hold the hand-off abstract to the final DEF and the netlist's ports."""

import argparse
import fnmatch
import sys
import tomllib

from handoff_readers import Tally, ViewError, def_header, def_pins, def_sections, read_abstract, read_ports

TOLERANCE = 0.001
DIRECTIONS = {"input": "INPUT", "output": "OUTPUT", "inout": "INOUT"}

check = Tally()


def same_shapes(first, second):
    def key(shape):
        return (shape[0],) + tuple(round(value / TOLERANCE) for value in shape[1:])
    return sorted(map(key, first)) == sorted(map(key, second))


def listing(names, limit=6):
    names = sorted(names)
    return ", ".join(names[:limit]) + (f" and {len(names) - limit} more" if len(names) > limit else "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--signal-layers", nargs="+", default=["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"])
    parser.add_argument("--supply-layer", default="TopMetal1")
    parser.add_argument("--config", help="sign-off configuration, whose unread inputs may have no gate")
    arguments = parser.parse_args()

    unread = []
    if arguments.config:
        with open(arguments.config, "rb") as config:
            for entry in tomllib.load(config).get("allow", []):
                if entry.get("what") == "unread_input":
                    unread.extend(entry["names"])

    abstract = read_abstract(arguments.lef)
    sections = def_sections(arguments.layout, ["HEADER", "PINS"])
    units, die = def_header(sections["HEADER"])
    layout_pins = def_pins(sections["PINS"], units)
    ports = read_ports(arguments.netlist, arguments.top)

    check(abstract["name"] == arguments.top, f"macro is {abstract['name']}, top is {arguments.top}")

    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    size = abstract["size"]
    check(abs(size[0] - width) < TOLERANCE and abs(size[1] - height) < TOLERANCE,
          f"size {size[0]} x {size[1]} um against the die's {width} x {height} um")

    # signal pins: names, directions, layers and shapes
    lef_signals = {name for name, pin in abstract["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    def_signals = {name for name, pin in layout_pins.items() if pin["use"] not in ("POWER", "GROUND")}
    check(lef_signals == set(ports),
          f"{len(lef_signals)} signal pins against {len(ports)} netlist ports"
          + (f"; only in the abstract: {listing(lef_signals - set(ports))}" if lef_signals - set(ports) else "")
          + (f"; missing from the abstract: {listing(set(ports) - lef_signals)}" if set(ports) - lef_signals else ""))
    check(lef_signals == def_signals,
          f"{len(lef_signals)} signal pins against {len(def_signals)} in the DEF"
          + (f"; only in the abstract: {listing(lef_signals - def_signals)}" if lef_signals - def_signals else "")
          + (f"; missing from the abstract: {listing(def_signals - lef_signals)}" if def_signals - lef_signals else ""))

    common = lef_signals & def_signals & set(ports)
    wrong_direction = [name for name in common
                       if not (abstract["pins"][name]["direction"] == layout_pins[name]["direction"]
                               == DIRECTIONS[ports[name]])]
    check(not wrong_direction, f"directions of {len(common)} pins agree with the DEF and the netlist"
          + (f"; differ on {listing(wrong_direction)}" if wrong_direction else ""))

    wrong_shape = [name for name in common if not same_shapes(abstract["pins"][name]["shapes"],
                                                             layout_pins[name]["shapes"])]
    check(not wrong_shape, f"layers and shapes of {len(common)} pins agree with the DEF"
          + (f"; differ on {listing(wrong_shape)}" if wrong_shape else ""))

    off_layer = [name for name in common
                 if any(shape[0] not in arguments.signal_layers for shape in abstract["pins"][name]["shapes"])]
    check(not off_layer, f"signal pins lie on {arguments.signal_layers[0]} to {arguments.signal_layers[-1]}"
          + (f"; not so {listing(off_layer)}" if off_layer else ""))

    # antenna figures: gates behind every input, a driver behind every output
    no_gate = [name for name in common if abstract["pins"][name]["direction"] == "INPUT"
               and abstract["pins"][name]["gate"] <= 0
               and not any(fnmatch.fnmatchcase(name.split("[")[0], pattern) for pattern in unread)]
    no_driver = [name for name in common if abstract["pins"][name]["direction"] == "OUTPUT"
                 and abstract["pins"][name]["diffusion"] <= 0]
    check(not no_gate, "every input pin but the unread ones has a gate area" + (f"; none on {listing(no_gate)}" if no_gate else ""))
    check(not no_driver, "every output pin has a diffusion area"
          + (f"; none on {listing(no_driver)}" if no_driver else ""))

    # supply pins
    for use in ("POWER", "GROUND"):
        lef_names = sorted(name for name, pin in abstract["pins"].items() if pin["use"] == use)
        def_names = sorted(name for name, pin in layout_pins.items() if pin["use"] == use)
        check(lef_names == def_names and len(lef_names) == 1, f"{use.lower()} pins {lef_names} against {def_names}")
        for name in set(lef_names) & set(def_names):
            lef_shapes = abstract["pins"][name]["shapes"]
            check(bool(lef_shapes) and all(shape[0] == arguments.supply_layer for shape in lef_shapes)
                  and same_shapes(lef_shapes, layout_pins[name]["shapes"]),
                  f"{name}: {len(lef_shapes)} shapes on {arguments.supply_layer}, as in the DEF")

    # obstructions
    layers = sorted(abstract["obstructions"])
    check(set(arguments.signal_layers) <= set(layers),
          f"obstructions on {', '.join(layers) or 'no layer'}, covering {', '.join(arguments.signal_layers)}")
    supply_pins = [shape[1:] for name, pin in abstract["pins"].items() if pin["use"] in ("POWER", "GROUND")
                   for shape in pin["shapes"]]
    hidden = [box for box in abstract["obstructions"].get(arguments.supply_layer, [])
              if any(box[0] < pin[2] and pin[0] < box[2] and box[1] < pin[3] and pin[1] < box[3]
                     for pin in supply_pins)]
    check(not hidden, f"no obstruction on {arguments.supply_layer} overlaps a supply pin"
          + (f"; {len(hidden)} do" if hidden else ""))

    return check.summary("handoff_lef")


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ViewError, OSError, KeyError, ValueError) as error:
        print(f"FAIL  {error}")
        print("handoff_lef: 0 passed, 1 failed")
        sys.exit(1)
