#!/usr/bin/env python3
"""Flow against sign-off slack on the worst endpoints, from the table of flow/correlation.tcl."""
import argparse
import statistics
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table")
    parser.add_argument("--paths", type=int, default=300)
    args = parser.parse_args()

    slacks = {}
    with open(args.table) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                sys.exit(f"{args.table}:{number}: unreadable line")
            source, check, endpoint, slack = fields
            slacks.setdefault((source, check), {})[endpoint] = float(slack)

    failed = False
    print(f"{'check':6} {'paths':>5} {'sign-off worst':>14} {'flow worst':>10} "
          f"{'mean diff':>9} {'min diff':>8} {'max diff':>8}")
    for check in ("setup", "hold"):
        flow = slacks.get(("flow", check))
        signoff = slacks.get(("signoff", check))
        if not flow or not signoff:
            print(f"{check}: no slacks of one source")
            failed = True
            continue
        worst = sorted(signoff, key=signoff.get)[: args.paths]
        pairs = [(signoff[end], flow[end]) for end in worst if end in flow]
        if len(pairs) < len(worst) // 2:
            print(f"{check}: only {len(pairs)} of {len(worst)} endpoints found in the flow's list")
            failed = True
            continue
        differences = [f - s for s, f in pairs]
        print(f"{check:6} {len(pairs):5d} {min(signoff.values()):14.4f} {min(flow.values()):10.4f} "
              f"{statistics.mean(differences):+9.4f} {min(differences):+8.4f} {max(differences):+8.4f}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
