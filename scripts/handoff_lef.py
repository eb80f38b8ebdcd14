#!/usr/bin/env python3
"""Finish the router's abstract for the chip: antenna figures on every signal pin, and no obstruction
over the supply pins' layer where the supply pins alone use it."""

import argparse
import sys

from handoff_readers import (ViewError, def_components, def_header, def_pins, def_sections, lef_antenna,
                             port_connections, special_wires)

TOLERANCE = 1e-3


def covered(box, pins):
    return any(pin[0] <= box[0] + TOLERANCE and pin[1] <= box[1] + TOLERANCE and pin[2] >= box[2] - TOLERANCE
               and pin[3] >= box[3] - TOLERANCE for pin in pins)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--abstract", required=True, help="the router's abstract LEF")
    parser.add_argument("--def", dest="layout", required=True, help="the final DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs of the cells and macros")
    parser.add_argument("--supply-layer", default="TopMetal1")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    antenna = lef_antenna(arguments.lef)
    sections = def_sections(arguments.layout, ["HEADER", "COMPONENTS", "PINS", "SPECIALNETS", "NETS"])
    units, _ = def_header(sections["HEADER"])
    masters = def_components(sections["COMPONENTS"])
    pins = def_pins(sections["PINS"], units)
    connections = port_connections(sections["NETS"])

    # gate and diffusion area on each pin's net inside the block
    figures = {}
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if name not in connections:
            raise ViewError(f"pin {name} has no net in the DEF")
        gate = diffusion = 0.0
        for instance, terminal in connections[name]:
            master = masters.get(instance)
            if master is None:
                raise ViewError(f"net of pin {name} names instance {instance}, which the DEF does not place")
            if (master, terminal) not in antenna:
                raise ViewError(f"no LEF gives pin {terminal} of {master}")
            gate += antenna[(master, terminal)][0]
            diffusion += antenna[(master, terminal)][1]
        figures[name] = (gate, diffusion)

    # supply-layer shapes that are no supply pin stay obstructions
    supply_pins = [shape[1:] for pin in pins.values() if pin["use"] in ("POWER", "GROUND")
                   for shape in pin["shapes"] if shape[0] == arguments.supply_layer]
    uncovered = [box for box in special_wires(sections["SPECIALNETS"], units, arguments.supply_layer)
                 if not covered(box, supply_pins)]

    with open(arguments.abstract) as raw:
        lines = raw.readlines()

    output = []
    pin = None
    written = {}
    added = 0
    agreed = 0
    obstruction = False
    skip_layer = False
    for line in lines:
        words = line.replace(";", " ").split()
        if words and words[0] == "PIN":
            pin = words[1]
            written[pin] = [0.0, 0.0, False, False]
        elif pin and words[:2] == ["END", pin]:
            if pin in figures:
                gate, diffusion = figures[pin]
                extra = []
                if not written[pin][2] and gate > 0:
                    extra.append(f"    ANTENNAGATEAREA {gate:.4f} ;\n")
                if not written[pin][3] and diffusion > 0:
                    extra.append(f"    ANTENNADIFFAREA {diffusion:.4f} ;\n")
                added += len(extra)
                # antenna statements go ahead of the pin's PORT
                port = max(index for index, text in enumerate(output) if text.split()[:1] == ["PORT"])
                output[port:port] = extra
            pin = None
        elif pin and words and words[0] in ("ANTENNAGATEAREA", "ANTENNADIFFAREA"):
            # an area given by layer counts what that layer reaches, so the pin's whole area is the largest
            slot = 0 if words[0] == "ANTENNAGATEAREA" else 1
            if "LAYER" in words:
                written[pin][slot] = max(written[pin][slot], float(words[1]))
            else:
                written[pin][slot] += float(words[1])
            written[pin][slot + 2] = True
        elif words[:1] == ["OBS"]:
            obstruction = True
        elif obstruction and words[:1] == ["LAYER"]:
            skip_layer = words[1] == arguments.supply_layer
            if skip_layer:
                if uncovered:
                    output.append(line)
                    output.extend(f"     RECT  {box[0]:.3f} {box[1]:.3f} {box[2]:.3f} {box[3]:.3f} ;\n"
                                  for box in uncovered)
                continue
        elif obstruction and words[:1] == ["END"]:
            obstruction = skip_layer = False
        if skip_layer:
            continue
        output.append(line)

    # figures that the router wrote must be the same as the cells' own
    failures = 0
    for name, (gate, diffusion) in sorted(figures.items()):
        if name not in written:
            print(f"FAIL  pin {name} of the DEF is missing from the abstract")
            failures += 1
            continue
        own_gate, own_diffusion, has_gate, has_diffusion = written[name]
        for label, present, theirs, ours in (("gate", has_gate, own_gate, gate),
                                             ("diffusion", has_diffusion, own_diffusion, diffusion)):
            if present and abs(theirs - ours) > max(TOLERANCE, 0.005 * ours):
                print(f"FAIL  pin {name}: the abstract gives {label} area {theirs:.4f} um2, its net has {ours:.4f}")
                failures += 1
            elif present:
                agreed += 1
    if failures:
        return 1

    with open(arguments.output, "w") as lef:
        lef.writelines(output)
    print(f"handoff_lef: {len(figures)} signal pins, {agreed} antenna figures of the router agree with the "
          f"cells' LEF, {added} added; {len(uncovered)} {arguments.supply_layer} shapes outside the supply pins")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ViewError, OSError) as error:
        print(f"handoff_lef: {error}")
        sys.exit(1)
