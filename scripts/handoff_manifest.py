#!/usr/bin/env python3
"""Write the manifest of the hand-off folder: each file with its commit, sign-off run and checksum."""

import argparse
import csv
import hashlib
import json
import os
import subprocess
import sys


def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as view:
        for block in iter(lambda: view.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def commit():
    head = subprocess.run(["git", "rev-parse", "--short=12", "HEAD"], capture_output=True, text=True, check=True)
    status = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True, text=True,
                            check=True)
    return head.stdout.strip() + ("-modified" if status.stdout.strip() else "")


def run_name(given, runs):
    if given:
        return given, "given"
    with open(runs, newline="") as table:
        rows = list(csv.DictReader(table))
    if not rows:
        raise ValueError(f"{runs} has no rows")
    last = rows[-1]
    return last.get("run") or last["name"], f"last row of {runs}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--files", nargs="+", required=True)
    parser.add_argument("--run", default="")
    parser.add_argument("--runs", default="runs/signoff.csv")
    parser.add_argument("--signoff", required=True, help="the sign-off run's output folder")
    parser.add_argument("--layout", required=True, help="the final DEF, which the sign-off run must have read")
    arguments = parser.parse_args()

    # a manifest left from an earlier build must not outlive a refusal
    stale = os.path.join(arguments.folder, "MANIFEST.txt")
    if os.path.exists(stale):
        os.remove(stale)

    run, source = run_name(arguments.run, arguments.runs)
    report = os.path.join(arguments.signoff, "report.json")
    with open(report) as file:
        verdict = json.load(file)
    revision = commit()

    # views of one layout only: the sign-off run lists the checksum of the DEF that it read
    read = {path: digest for path, digest in verdict.get("inputs", {}).items()
            if os.path.basename(path) == os.path.basename(arguments.layout)}
    if not read:
        raise ValueError(f"{report} names no input {os.path.basename(arguments.layout)}")
    layout = checksum(arguments.layout)
    if layout not in read.values():
        raise ValueError(f"the sign-off run in {arguments.signoff} read another layout than {arguments.layout} "
                         f"(sha256 {next(iter(read.values()))[:12]} against {layout[:12]})")

    lines = [f"top        {verdict.get('top', '')}",
             f"commit     {revision}",
             f"run        {run} ({source})",
             f"layout     {os.path.abspath(arguments.layout)}, sha256 {layout}",
             f"signoff    {os.path.abspath(arguments.signoff)}, {verdict.get('name', '')}, verdict {verdict.get('verdict')}"
             + (f", not run: {', '.join(verdict['not_run'])}" if verdict.get("not_run") else ""),
             "",
             f"{'file':44} {'commit':22} {'run':12} sha256"]
    for path in arguments.files:
        name = os.path.relpath(path, arguments.folder)
        lines.append(f"{name:44} {revision:22} {run:12} {checksum(path)}")
    with open(os.path.join(arguments.folder, "MANIFEST.txt"), "w") as manifest:
        manifest.write("\n".join(lines) + "\n")
    print(f"handoff_manifest: {len(arguments.files)} files, commit {revision}, run {run}, "
          f"sign-off verdict {verdict.get('verdict')}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, subprocess.CalledProcessError) as error:
        print(f"FAIL  {error}")
        sys.exit(1)
