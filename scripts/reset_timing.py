#!/usr/bin/env python3
"""Judge the core reset's assertion timing, one report per corner, from scripts/reset_timing.tcl."""

import argparse
import sys

GROUPS = ("memory", "clock_gate", "output")


def read_report(path, corner, failures):
    rows = {group: [] for group in GROUPS}
    ends = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        failures.append(f"FAIL {corner}: no report ({error})")
        return rows, ends
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if line.startswith("# end"):
            if len(fields) != 4 or fields[1] not in GROUPS:
                failures.append(f"FAIL {corner}: unparsed line {number}: {line}")
                continue
            ends[fields[1]] = (int(fields[2]), int(fields[3]))
            continue
        if line.startswith("#"):
            continue
        try:
            group, endpoint, slack, arrival, clear = fields
            rows[group].append((float(slack), endpoint, float(arrival), clear))
        except (ValueError, KeyError):
            failures.append(f"FAIL {corner}: unparsed line {number}: {line}")
    return rows, ends


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slow", required=True, help="setup report at the slow corner")
    parser.add_argument("--fast", required=True, help="hold report at the fast corner")
    args = parser.parse_args()

    failures = []
    for corner, check, path in (("slow", "setup", args.slow), ("fast", "hold", args.fast)):
        rows, ends = read_report(path, corner, failures)
        for group in GROUPS:
            if group not in ends:
                failures.append(f"FAIL {corner} {group}: the report does not end the group")
                continue
            pins, paths = ends[group]
            if paths != len(rows[group]):
                failures.append(f"FAIL {corner} {group}: {len(rows[group])} rows for {paths} paths")
            if not rows[group]:
                failures.append(f"FAIL {corner} {group}: no timed path from the reset register to {pins} pins")
                continue
            through = sum(1 for row in rows[group] if row[3] != "-")
            if through == 0:
                failures.append(f"FAIL {corner} {group}: no timed path passes a clear pin")
            slack, endpoint, arrival, clear = min(rows[group])
            negative = [row for row in rows[group] if row[0] < 0]
            print(f"{corner:4}  {check:5}  {group:10}  {len(rows[group]):4} endpoints  {through:4} through a clear pin  "
                  f"worst {slack:+.3f} ns at {endpoint}")
            for row in sorted(negative)[:5]:
                failures.append(f"FAIL {corner} {check} {group} {row[1]}: slack {row[0]:+.3f} ns through {row[3]}")
            if len(negative) > 5:
                failures.append(f"FAIL {corner} {check} {group}: {len(negative) - 5} more endpoints below zero")

    for failure in failures:
        print(failure)
    if failures:
        print("reset_timing: 0 passed, 1 failed")
        return 1
    print("reset_timing: 1 passed, 0 failed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
