"""Differences between two DEFs of one design: cells, pins, special nets and the wiring of each net.

Lists the nets whose connections or wiring differ, and the routing and cut layers that their old or new
wiring uses, which are the masks that the change needs. Fails where a cell, a pin or a special net differs,
where a net differs that is not allowed, or where a layer changes that must be kept.
"""

import argparse
import re
import sys


def sections(path):
    """Text of each net, cells, pins and special nets, and the vias' layers."""
    found = {"COMPONENTS": [], "PINS": [], "SPECIALNETS": [], "BLOCKAGES": []}
    nets = {}
    vias = {}
    section = None
    net = None
    via = None
    with open(path) as file:
        for line in file:
            text = line.strip()
            match = re.match(r"(COMPONENTS|PINS|SPECIALNETS|BLOCKAGES|NETS|VIAS)\b.*;$", text)
            if match and section is None:
                section = match.group(1)
                continue
            if section and text == f"END {section}":
                section = None
                continue
            if section == "NETS":
                if text.startswith("- "):
                    net = text.split()[1]
                    nets[net] = []
                if net is None:
                    raise SystemExit(f"def_changes: {path}: net text before a net name: {text}")
                nets[net].append(text)
            elif section == "VIAS":
                if text.startswith("- "):
                    via = text.split()[1]
                    vias[via] = set()
                for layer in re.findall(r"\+ (?:RECT|POLYGON) (\S+)", text):
                    vias[via].add(layer)
                match = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", text)
                if match:
                    vias[via].update(match.groups())
            elif section:
                found[section].append(text)
    if section is not None:
        raise SystemExit(f"def_changes: {path}: section {section} has no end")
    if not nets:
        raise SystemExit(f"def_changes: {path}: no nets")
    return found, nets, vias


def lef_vias(paths):
    """Layers of each via that the technology LEF defines."""
    vias = {}
    via = None
    for path in paths:
        with open(path) as file:
            for line in file:
                text = line.strip()
                match = re.match(r"VIA\s+(\S+)", text, re.I)
                if match:
                    via = match.group(1)
                    vias[via] = set()
                    continue
                if via and re.match(rf"END\s+{re.escape(via)}$", text):
                    via = None
                    continue
                match = re.match(r"LAYER\s+(\S+)", text)
                if via and match:
                    vias[via].add(match.group(1))
    return vias


def shapes(lines, vias):
    """Each wire, patch and via of a net's wiring, keyed by the layer that it is drawn on."""
    text = " ".join(lines)
    routing = re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\s+|\bNEW\s+", text)[1:]
    found = set()
    for piece in routing:
        piece = re.split(r"\s+\+ |\s*;", piece)[0].strip()
        words = piece.split()
        layer = words[0]
        points = re.findall(r"\(\s*([^)]*?)\s*\)", piece)
        rest = re.sub(r"\(\s*[^)]*?\s*\)", " ", piece[len(layer):]).split()
        rest = [word for word in rest if word not in ("RECT", "VIRTUAL") and not re.match(r"MASK|\d", word)]
        if "RECT" in piece or len(points) > 1:
            found.add((layer, piece))
        for word in rest:
            if word not in vias:
                raise SystemExit(f"def_changes: unknown via or word {word} in: {piece}")
            for via_layer in vias[word]:
                found.add((via_layer, f"{word} {points[-1] if points else ''}"))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF, for its vias")
    parser.add_argument("--allow", nargs="*", default=[], help="nets that may differ")
    parser.add_argument("--keep", nargs="*", default=[], help="layers that must not change")
    args = parser.parse_args()

    before, before_nets, before_vias = sections(args.before)
    after, after_nets, after_vias = sections(args.after)
    vias = lef_vias(args.lef)
    vias.update(before_vias)
    vias.update(after_vias)
    failures = []

    for name in ("COMPONENTS", "PINS", "SPECIALNETS", "BLOCKAGES"):
        if before[name] != after[name]:
            failures.append(f"{name.lower()} differ")

    changed = sorted(name for name in set(before_nets) | set(after_nets)
                     if before_nets.get(name) != after_nets.get(name))
    touched = set()
    for name in changed:
        old = shapes(before_nets.get(name, []), vias)
        new = shapes(after_nets.get(name, []), vias)
        layers = sorted({layer for layer, _ in old ^ new})
        touched.update(layers)
        print(f"net {name}: {len(old - new)} shapes gone, {len(new - old)} new, on {' '.join(layers) or 'no layer'}")
        if name not in args.allow:
            failures.append(f"net {name} differs and is not allowed to")
    print(f"nets changed: {len(changed)}")
    print(f"layers changed: {' '.join(sorted(touched)) or 'none'}")
    for layer in args.keep:
        if layer in touched:
            failures.append(f"layer {layer} changed and must be kept")
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"def_changes: {0 if failures else 1} passed, {1 if failures else 0} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
