#!/usr/bin/env python3
"""Net capacitance of one SPEF file against another, by the first file's net size."""
import argparse
import math
import statistics
import sys


def net_capacitances(path):
    names = {}
    capacitances = {}
    unit = None
    in_map = False
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                words = line.split()
                scale = {"PF": 1e-12, "FF": 1e-15}.get(words[2].upper())
                if scale is None:
                    sys.exit(f"{path}: unknown capacitance unit in {line.strip()}")
                unit = float(words[1]) * scale
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line.startswith(("*PORTS", "*D_NET")):
                words = line.split()
                if len(words) == 2:
                    names[words[0]] = words[1]
            elif line.startswith("*D_NET"):
                in_map = False
                words = line.split()
                if len(words) != 3:
                    sys.exit(f"{path}: unreadable net line {line.strip()}")
                capacitances[names.get(words[1], words[1])] = float(words[2])
    if unit is None or not capacitances:
        sys.exit(f"{path}: no capacitance unit or no nets")
    return {name: value * unit * 1e15 for name, value in capacitances.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("flow")
    parser.add_argument("signoff")
    parser.add_argument("--least", type=float, default=2.0, help="smallest net of the first file, fF")
    args = parser.parse_args()

    flow = net_capacitances(args.flow)
    signoff = net_capacitances(args.signoff)
    sizes = {}
    for name, value in flow.items():
        if value >= args.least and name in signoff:
            sizes.setdefault(int(math.log2(value)), []).append(signoff[name] / value)
    if not sizes:
        sys.exit("no net in both files")
    print(f"{'flow net (fF)':>14} {'nets':>6} {'median':>7} {'10%':>6} {'90%':>6}   sign-off over flow")
    for size in sorted(sizes):
        ratios = sorted(sizes[size])
        print(f"{2 ** size:6d} to {2 ** (size + 1):<5d} {len(ratios):6d} {statistics.median(ratios):7.3f} "
              f"{ratios[len(ratios) // 10]:6.3f} {ratios[9 * len(ratios) // 10]:6.3f}")


if __name__ == "__main__":
    main()
