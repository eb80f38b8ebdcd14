#!/usr/bin/env python3
"""Fails on global-route overflow, negative slack or a router violation that tb/pending does not list."""

import argparse
import pathlib
import re
import sys


def pending_keys(path):
    keys = set()
    for line in pathlib.Path(path).read_text().splitlines():
        words = line.split()
        if words and not line.startswith("#"):
            keys.add(words[0])
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pending", required=True)
    parser.add_argument("--drc", required=True, help="the router's violation report")
    parser.add_argument("--congestion", required=True, help="the global route's congestion report")
    parser.add_argument("logs", nargs="+", help="timing logs with 'timing:' summary lines")
    arguments = parser.parse_args()

    keys = pending_keys(arguments.pending)
    misses = []
    listed = []
    checked = 0

    # timing: STAGE MODE CORNER setup X tns X hold X tns X ns
    pattern = re.compile(r"^timing:\s+(\S+)\s+(\S+)\s+(\S+)\s+setup\s+(\S+)\s+\S+\s+\S+\s+hold\s+(\S+)")
    for name in arguments.logs:
        path = pathlib.Path(name)
        if not path.is_file():
            misses.append(f"{name}: missing")
            continue
        found = False
        for line in path.read_text().splitlines():
            match = pattern.match(line)
            if not match:
                continue
            found = True
            stage, mode, corner, setup, hold = match.groups()
            for kind, value in (("setup", float(setup)), ("hold", float(hold))):
                checked += 1
                if value >= 0:
                    continue
                key = f"route-{kind}-{mode}-{corner}"
                text = f"{key}: {value:.3f} ns after {stage}"
                (listed if key in keys else misses).append(text)
        if not found:
            misses.append(f"{name}: no timing summary line")

    drc = pathlib.Path(arguments.drc)
    if not drc.is_file():
        misses.append(f"{arguments.drc}: missing")
    else:
        checked += 1
        violations = sum(1 for line in drc.read_text().splitlines() if line.startswith("violation type"))
        if violations:
            text = f"route-drc: {violations} router violations"
            (listed if "route-drc" in keys else misses).append(text)

    # each over-full gcell edge: "comment: capacity:C usage:U congestion:N"
    congestion = pathlib.Path(arguments.congestion)
    if not congestion.is_file():
        misses.append(f"{arguments.congestion}: missing")
    else:
        checked += 1
        edges = 0
        tracks = 0
        for line in congestion.read_text().splitlines():
            if "congestion:" not in line:
                continue
            match = re.search(r"capacity:(\d+) usage:(\d+) congestion:(\d+)", line)
            if not match:
                misses.append(f"{arguments.congestion}: unreadable line: {line.strip()}")
                continue
            edges += 1
            tracks += int(match.group(3))
        if edges:
            text = f"route-overflow: {tracks} tracks over on {edges} gcell edges after global route"
            (listed if "route-overflow" in keys else misses).append(text)

    for text in listed:
        print(f"listed in pending: {text}")
    for text in misses:
        print(f"FAIL {text}")
    print(f"route_gate: {max(checked - len(misses), 0)} passed, {len(misses)} failed")
    return 1 if misses or checked == 0 else 0


if __name__ == "__main__":
    sys.exit(main())
