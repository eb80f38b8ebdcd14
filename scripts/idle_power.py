#!/usr/bin/env python3
import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

# standard-cell power in a dark interval against a sustained dwell, and the share of pins that must carry
# simulated activity (as sign-off asks of its own power figure)
LIMIT = 0.15
MIN_ANNOTATED = 0.95

BENCH_SCOPE = ["tb_godollo_bhs", "dut"]
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
DECLARATIONS = {"module", "input", "output", "inout", "wire", "tri", "supply0", "supply1", "assign", "reg"}


class CheckError(Exception):
    pass


def plain(name):
    return name[1:] if name.startswith("\\") else name


# bench log
def read_log(path):
    text = Path(path).read_text(errors="replace")
    verdicts = [line for line in text.splitlines() if line.startswith("BENCH ")]
    if not verdicts or verdicts[-1] != "BENCH PASS" or any(line.startswith("BENCH FAIL") for line in verdicts):
        raise CheckError(f"{path}: the workload run did not pass")
    figures = {}
    for match in re.finditer(r"^FIGURE (\S+) (\S+)$", text, re.MULTILINE):
        figures[match.group(1)] = match.group(2)
    return figures


def window_bounds(figures, bounds, log):
    names = bounds.split(":")
    if len(names) != 2:
        raise CheckError(f"window {bounds}: expected two FIGURE names joined by a colon")
    missing = [name for name in names if name not in figures]
    if missing:
        raise CheckError(f"{log}: no FIGURE line for {', '.join(missing)}")
    start, end = (float(figures[name]) for name in names)
    if end <= start:
        raise CheckError(f"window {bounds}: ends at {end} ns, before its start at {start} ns")
    return figures[names[0]], figures[names[1]]


def windows(arguments):
    figures = read_log(arguments.log)
    for name, bounds in (("dwell", arguments.dwell), ("dark", arguments.dark)):
        start, end = window_bounds(figures, bounds, arguments.log)
        print(name, bounds, start, end)


# cell pins of the netlist, by the net each one sits on
def netlist_pins(path):
    tokens = TOKEN.findall(Path(path).read_text())
    pins = {}
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise CheckError(f"{path}: ends inside a statement")
        token = tokens[position]
        position += 1
        if expected and token != expected:
            raise CheckError(f"{path}: expected {expected!r}, found {token!r}")
        return token

    def skip_statement():
        while take() != ";":
            pass

    while position < len(tokens):
        word = take()
        if word in DECLARATIONS:
            skip_statement()
            continue
        if word == "endmodule":
            continue
        instance = plain(take())
        take("(")
        while tokens[position] != ")":
            take(".")
            port = take()
            take("(")
            nets = []
            while tokens[position] != ")":
                token = take()
                if token not in {"{", "}", ","}:
                    nets.append(token)
            take(")")
            if tokens[position] == ",":
                take()
            if len(nets) == 1:
                pins.setdefault(plain(nets[0]), []).append(f"{instance}/{port}")
            else:
                for bit, net in enumerate(nets):
                    pins.setdefault(plain(net), []).append(f"{instance}/{port}[{len(nets) - 1 - bit}]")
        take(")")
        take(";")
    return pins


# the window's dump with a scope for each cell, whose pins share the ids of their nets
def activity(arguments):
    figures = read_log(arguments.log)
    start, end = window_bounds(figures, arguments.bounds, arguments.log)
    window_log = Path(arguments.window_log).read_text(errors="replace")
    if re.search(r"^(MISMATCH|BENCH FAIL)", window_log, re.MULTILINE):
        raise CheckError(f"{arguments.window_log}: the run failed inside its window")
    first_time = round(float(start) * 1000) - 1
    last_time = round(float(end) * 1000) - 1

    source = Path(arguments.vcd)
    with source.open("rb") as dump:
        header = []
        for line in dump:
            header.append(line)
            if line.startswith(b"$enddefinitions"):
                break
        else:
            raise CheckError(f"{source}: no end of definitions")
        body_start = dump.tell()
        opening = dump.read(256).split()
        dump.seek(0, 2)
        size = dump.tell()
        dump.seek(max(body_start, size - (64 << 20)))
        tail = dump.read()

    if not re.search(rb"\$timescale\s+1\s*ps\s+\$end", b"".join(header)):
        raise CheckError(f"{source}: time unit is not 1 ps")
    if opening[:2] != [b"#%d" % first_time, b"$dumpvars"]:
        raise CheckError(f"{source}: does not open with all values at {first_time} ps")
    stop = tail.rfind(b"\n$dumpoff")
    if stop < 0:
        raise CheckError(f"{source}: the run ended before the window did")
    stop_time = tail.rfind(b"\n#", 0, stop + 1)
    if tail[stop_time + 1:stop + 1] != b"#%d\n" % last_time:
        raise CheckError(f"{source}: the dump stops at {tail[stop_time + 1:stop].decode()}, not at #{last_time}")
    body_end = size - len(tail) + stop + 1

    nets = {}
    scope = []
    closing = None
    for index, line in enumerate(header):
        words = line.decode(errors="replace").split()
        if words[:1] == ["$scope"]:
            scope.append(words[2])
        elif words[:1] == ["$upscope"]:
            if scope == BENCH_SCOPE and closing is None:
                closing = index
            scope.pop()
        elif words[:1] == ["$var"] and scope == BENCH_SCOPE and words[2] == "1":
            nets[plain(words[4])] = words[3]
    if closing is None or not nets:
        raise CheckError(f"{source}: no nets under {'.'.join(BENCH_SCOPE)}")

    by_instance = {}
    unmatched = 0
    for net, pins in netlist_pins(arguments.netlist).items():
        identifier = nets.get(net)
        for pin in pins:
            instance, port = pin.rsplit("/", 1)
            if identifier is None:
                unmatched += 1
            else:
                by_instance.setdefault(instance, []).append((port, identifier))

    with open(arguments.output, "wb") as output:
        output.writelines(header[:closing])
        for instance, ports in by_instance.items():
            output.write(f"$scope module {instance} $end\n".encode())
            for port, identifier in ports:
                output.write(f"$var wire 1 {identifier} {port} $end\n".encode())
            output.write(b"$upscope $end\n")
        output.writelines(header[closing:])
        with source.open("rb") as dump:
            dump.seek(body_start)
            remaining = body_end - body_start
            while remaining > 0:
                chunk = dump.read(min(remaining, 16 << 20))
                if not chunk:
                    raise CheckError(f"{source}: shorter than it was")
                output.write(chunk)
                remaining -= len(chunk)

    pin_count = sum(len(ports) for ports in by_instance.values())
    print(f"{arguments.output}: {pin_count} cell pins on {len(nets)} nets, {unmatched} pins on nets not dumped,"
          f" {start} to {end} ns")


# standard-cell power of each window and their ratio
def annotated_share(path):
    counts = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) == 2 and words[1].isdigit():
            counts[words[0]] = int(words[1])
    total = sum(counts.values())
    if not total:
        raise CheckError(f"{path}: no annotation counts")
    return 1.0 - counts.get("unannotated", 0) / total


def cell_power(path):
    groups = json.loads(Path(path).read_text())
    parts = {}
    for part in ("internal", "switching", "leakage", "total"):
        parts[part] = groups["Total"][part] - groups["Macro"][part] - groups["Pad"][part]
    parts["sram"] = groups["Macro"]["total"]
    return parts


def judge(arguments):
    folder = Path(arguments.dir)
    rows = []
    for line in (folder / "windows.txt").read_text().splitlines():
        name, _, start, end = line.split()
        report = folder / f"{name}.json"
        rows.append((name, start, end, cell_power(report), annotated_share(f"{report}.annotation")))
    if [row[0] for row in rows] != ["dwell", "dark"]:
        raise CheckError(f"{folder / 'windows.txt'}: expected the dwell window, then the dark one")

    print(f"idle_power: {arguments.design}, typical corner, {arguments.wires}")
    print(f"{'window':<8}{'from ns':>12}{'to ns':>12}{'internal mW':>14}{'switching mW':>14}{'leakage mW':>12}"
          f"{'cells mW':>12}{'SRAMs mW':>11}{'annotated':>11}")
    for name, start, end, power, share in rows:
        print(f"{name:<8}{start:>12}{end:>12}{power['internal'] * 1e3:>14.3f}{power['switching'] * 1e3:>14.3f}"
              f"{power['leakage'] * 1e3:>12.4f}{power['total'] * 1e3:>12.3f}{power['sram'] * 1e3:>11.3f}"
              f"{share:>11.1%}")

    failures = []
    for name, _, _, _, share in rows:
        if share < MIN_ANNOTATED:
            failures.append(f"{name} window: {share:.1%} of the pins have activity, below {MIN_ANNOTATED:.0%}")
    dwell_power = rows[0][3]["total"]
    dark_power = rows[1][3]["total"]
    if dwell_power <= 0:
        raise CheckError("the dwell window shows no standard-cell power")
    ratio = dark_power / dwell_power
    verdict = "within" if ratio <= LIMIT else "above"
    print(f"idle_power: dark {dark_power * 1e3:.3f} mW is {ratio:.2%} of dwell {dwell_power * 1e3:.3f} mW, "
          f"{verdict} the limit of {LIMIT:.0%}")
    if ratio > LIMIT:
        failures.append(f"ratio {ratio:.2%} above {LIMIT:.0%}")
    for failure in failures:
        print(f"FAIL {failure}")
    return not failures


# sign-off's power check, run once over each window
WINDOW_MARKS = {"dwell": ("dwell_start_ns", "dwell_end_ns"), "dark": ("dark_start_ns", "dark_end_ns")}
COUNTED = re.compile(r"activity is counted from (\S+) to (\S+) ns")


def signoff_window(name, path, configs):
    report = json.loads(Path(path).read_text())
    power = report.get("checks", {}).get("power")
    if not power:
        raise CheckError(f"{path}: the run has no power check")
    if power.get("status") != "pass":
        raise CheckError(f"{path}: the power check ended in {power.get('status')}")

    # the run's configuration names the FIGURE marks of its window
    config = Path(configs) / f"{report['name']}.toml"
    config_text = tomllib.loads(config.read_text())
    settings = config_text.get("power", {})
    marks = (settings.get("from_ns"), settings.get("to_ns"))
    if marks != WINDOW_MARKS[name]:
        raise CheckError(f"{path}: the {name} window must run from {WINDOW_MARKS[name][0]} to "
                         f"{WINDOW_MARKS[name][1]}, but {config} measures {marks[0]} to {marks[1]}")

    counted = [match for match in map(COUNTED.search, power.get("notes", [])) if match]
    if len(counted) != 1:
        raise CheckError(f"{path}: the power check does not say which window it counted")
    start, end = (float(value) for value in counted[0].groups())
    figures = {figure: entry["value"] for figure, entry in power["figures"].items()}
    if abs(end - start - figures["workload_ns"]) > 0.5:
        raise CheckError(f"{path}: {figures['workload_ns']} ns of workload, but a window of {start} to {end} ns")

    # the layout that the configuration names; a whole run also reads an ECO's start layout
    layout = config_text.get("files", {}).get("def") or config_text.get("files", {}).get("odb")
    inputs = report.get("inputs", {})
    if layout not in inputs:
        raise CheckError(f"{path}: the layout {layout} of {config} is not among the run's inputs")
    layouts = {layout: inputs[layout]}
    cells = figures["power_mw"] - figures["macro_power_mw"] - figures["pad_power_mw"]
    return {"start": start, "end": end, "figures": figures, "cells": cells, "layouts": layouts}


def signoff(arguments):
    rows = {name: signoff_window(name, getattr(arguments, name), arguments.configs) for name in WINDOW_MARKS}
    if rows["dwell"]["layouts"] != rows["dark"]["layouts"]:
        raise CheckError(f"{arguments.dwell} and {arguments.dark} measured different layouts")

    print(f"idle_power_signoff: sign-off's power check, {arguments.dwell} and {arguments.dark}")
    print(f"{'window':<8}{'from ns':>12}{'to ns':>12}{'internal mW':>14}{'switching mW':>14}{'clock mW':>11}"
          f"{'total mW':>11}{'SRAMs mW':>11}{'cells mW':>11}")
    for name, row in rows.items():
        figures = row["figures"]
        print(f"{name:<8}{row['start']:>12.3f}{row['end']:>12.3f}{figures['internal_power_mw']:>14.3f}"
              f"{figures['switching_power_mw']:>14.3f}{figures['clock_power_mw']:>11.3f}{figures['power_mw']:>11.3f}"
              f"{figures['macro_power_mw']:>11.3f}{row['cells']:>11.3f}")

    dwell_power = rows["dwell"]["cells"]
    dark_power = rows["dark"]["cells"]
    if dwell_power <= 0:
        raise CheckError(f"{arguments.dwell}: the dwell window shows no standard-cell power")
    ratio = dark_power / dwell_power
    verdict = "within" if ratio <= LIMIT else "above"
    print(f"idle_power_signoff: dark {dark_power:.3f} mW is {ratio:.2%} of dwell {dwell_power:.3f} mW, "
          f"{verdict} the limit of {LIMIT:.0%}")
    if ratio > LIMIT:
        print(f"FAIL ratio {ratio:.2%} above {LIMIT:.0%}")
        return False
    return True


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("windows")
    command.add_argument("--log", required=True)
    command.add_argument("--dwell", default="dwell_start_ns:dwell_end_ns")
    command.add_argument("--dark", default="dark_start_ns:dark_end_ns")

    command = commands.add_parser("activity")
    command.add_argument("--log", required=True)
    command.add_argument("--window-log", required=True)
    command.add_argument("--bounds", required=True)
    command.add_argument("--vcd", required=True)
    command.add_argument("--netlist", required=True)
    command.add_argument("--output", required=True)

    command = commands.add_parser("judge")
    command.add_argument("--dir", required=True)
    command.add_argument("--design", required=True)
    command.add_argument("--wires", required=True)

    command = commands.add_parser("signoff")
    command.add_argument("--dwell", required=True)
    command.add_argument("--dark", required=True)
    command.add_argument("--configs", default="signoff")

    arguments = parser.parse_args()
    try:
        if arguments.command == "windows":
            windows(arguments)
        elif arguments.command == "activity":
            activity(arguments)
        elif arguments.command == "signoff":
            if not signoff(arguments):
                return 1
        elif not judge(arguments):
            return 1
    except (CheckError, OSError, ValueError, KeyError) as error:
        print(f"FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
