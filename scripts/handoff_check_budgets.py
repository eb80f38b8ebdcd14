#!/usr/bin/env python3
"""Hold the setup, hold and clock-to-output arcs of a hand-off timing model to the port budgets.

A budget is the share of its clock's period that the chip may use outside the block, counted from the
mean arrival of that clock at the block's registers (L). With the clock's edge at the block's pin at 0
and its period T, an input with budget [min, max] and an output with budget [min, max] must meet

    input setup       S <= T - max - L
    input hold        H <= L + min
    output, late      D <= T + L - max
    output, early     D >= L - min

The tables are read where a port is driven by the budget's driver cell and an output drives the budget's
load. Clock uncertainty is left to the chip, which adds its own."""

import argparse
import fnmatch
import re
import sys
import tomllib

from handoff_readers import Tally, ViewError, cell_pins, lookup, read_liberty_cell, table, templates_of

check = Tally()


def matches(names, port):
    names = [names] if isinstance(names, str) else names
    base = port.split("[")[0]
    return any(port == name or base == name or fnmatch.fnmatchcase(port, name.replace("[", "[[]"))
               or fnmatch.fnmatchcase(base, name) for name in names)


def label(names):
    return " ".join([names] if isinstance(names, str) else names)


def in_mode(entry, mode):
    return "modes" not in entry or mode in entry["modes"]


def budget(limits, port, direction, period, mode):
    """The first entry of the mode that gives this direction a budget, in ns, and the entry's names."""
    for entry in limits.get("timing", {}).get("port", []):
        if not in_mode(entry, mode) or not matches(entry["name"], port):
            continue
        if f"{direction}_ns" in entry:
            return tuple(entry[f"{direction}_ns"]), label(entry["name"])
        if f"{direction}_pct" in entry:
            return tuple(value * period / 100 for value in entry[f"{direction}_pct"]), label(entry["name"])
    return None, None


def period_of(limits, clock, mode):
    for entry in limits.get("timing", {}).get("clock", []):
        if in_mode(entry, mode) and matches(entry["name"], clock) and "period_ns" in entry:
            return entry["period_ns"]
    raise ViewError(f"the limits give no period for {clock} in mode {mode}")


def environment(limits, mode):
    driver = load = None
    for entry in limits.get("timing", {}).get("port", []):
        if in_mode(entry, mode) and matches(entry["name"], "*"):
            driver = driver or entry.get("driver")
            load = load if load is not None else entry.get("load_ff")
    if driver is None or load is None:
        raise ViewError("the limits give no port driver or load")
    return driver, load / 1000


def read_sdc(path):
    with open(path) as constraints:
        text = constraints.read().replace("\\\n", " ")
    clocks = {}
    for name, period, port in re.findall(r"create_clock -name (\S+) -period (\S+).*?\[get_ports \{?([^}\]]+)\}?\]",
                                         text):
        clocks[port.strip()] = (name, float(period))
    constant = set(re.findall(r"set_case_analysis \S+ \[get_ports \{?([^}\]]+)\}?\]", text))
    no_hold = set()
    for line in text.splitlines():
        if line.startswith("set_false_path") and "-hold" in line and "-from" in line:
            no_hold.update(name.strip() for name in re.findall(r"get_ports \{?([^}\]]+)\}?\]", line))
    if not clocks:
        raise ViewError(f"{path}: no clock on a port")
    return clocks, constant, no_hold


def read_latency(path):
    means = {}
    corner = None
    with open(path) as clocks:
        for line in clocks:
            words = line.split()
            if words[:1] == ["corner"]:
                corner = words[1]
            elif words[:1] == ["mean"]:
                means[words[1]] = float(words[2])
    if not means:
        raise ViewError(f"{path}: no mean clock arrival")
    return corner, means


drivers = {}


def driver_slew(path, driver, load):
    """The driver's slower output transition into a load, from its sharpest input."""
    if (path, driver) not in drivers:
        drivers[(path, driver)] = read_liberty_cell(path, driver)
    library, cell = drivers[(path, driver)]
    templates = templates_of(library)
    slews = []
    for pin in cell_pins(cell).values():
        for timing in pin.find("timing"):
            for kind in ("rise_transition", "fall_transition"):
                for group in timing.find(kind):
                    index_1, index_2, rows, variables = table(group, templates)
                    first = index_1[0] if index_1 else 0.0
                    if variables and variables[0] == "total_output_net_capacitance":
                        slews.append(lookup(index_1, index_2, rows, load, first))
                    else:
                        slews.append(lookup(index_1, index_2, rows, first, load))
    if not slews:
        raise ViewError(f"{path}: {driver} has no transition table")
    return max(slews)


def evaluate(group, templates, values):
    index_1, index_2, rows, variables = table(group, templates)
    first = values.get(variables[0], 0.0) if variables and variables[0] else 0.0
    second = values.get(variables[1], 0.0) if len(variables) > 1 and variables[1] else 0.0
    return lookup(index_1, index_2, rows, first, second)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--clocks", required=True, help="mean clock arrivals of the model's corner")
    parser.add_argument("--sdc", required=True, help="the mode's constraints, as handed off")
    parser.add_argument("--limits", required=True)
    parser.add_argument("--config", required=True, help="sign-off configuration, for ports that may stay untimed")
    parser.add_argument("--driver-liberty", required=True, help="cell Liberty of the model's corner")
    parser.add_argument("--mode", default="func")
    arguments = parser.parse_args()

    with open(arguments.limits, "rb") as file:
        limits = tomllib.load(file)
    with open(arguments.config, "rb") as file:
        config = tomllib.load(file)
    allowed = [name for entry in config.get("allow", []) if entry.get("what") in ("unread_input", "constant_output")
               for name in entry["names"]]

    library, cell = read_liberty_cell(arguments.liberty)
    templates = templates_of(library)
    pins = cell_pins(cell)
    clock_ports, constant, no_hold = read_sdc(arguments.sdc)
    corner, means = read_latency(arguments.clocks)
    driver, load = environment(limits, arguments.mode)
    view = arguments.liberty.split("/")[-1]
    print(f"{view}: corner {corner}, driver {driver}, load {load * 1000:.0f} fF, "
          + ", ".join(f"{clock} mean arrival {mean:.3f} ns" for clock, mean in sorted(means.items())))

    for port in clock_ports:
        check(port in pins and pins[port].attributes.get("clock") == "true", f"{view}: {port} is a clock pin")

    margins = {}
    untimed = []
    for port, pin in sorted(pins.items()):
        if port in clock_ports:
            continue
        direction = pin.attributes.get("direction")
        timings = [timing for timing in pin.find("timing") if timing.attributes.get("related_pin") in clock_ports]
        if not timings:
            untimed.append(port)
            continue
        for timing in timings:
            clock_port = timing.attributes["related_pin"]
            clock, _ = clock_ports[clock_port]
            if clock not in means:
                raise ViewError(f"no mean arrival of {clock}")
            mean = means[clock]
            period = period_of(limits, clock, arguments.mode)
            clock_slew = driver_slew(arguments.driver_liberty, driver, float(pins[clock_port].attributes["capacitance"]))
            kind = timing.attributes.get("timing_type", "combinational")
            if direction == "input":
                window, names = budget(limits, port, "input", period, arguments.mode)
                data_slew = driver_slew(arguments.driver_liberty, driver, float(pin.attributes["capacitance"]))
                values = {"related_pin_transition": clock_slew, "constrained_pin_transition": data_slew}
                worst = max(evaluate(group, templates, values) for key in ("rise_constraint", "fall_constraint")
                            for group in timing.find(key))
                if kind == "setup_rising":
                    margins.setdefault(("input setup", clock, names), []).append(
                        (period - window[1] - mean - worst, port, worst, period - window[1] - mean))
                elif kind == "hold_rising":
                    if port in no_hold:
                        continue
                    margins.setdefault(("input hold", clock, names), []).append(
                        (mean + window[0] - worst, port, worst, mean + window[0]))
                else:
                    check(False, f"{view}: {port} has an arc of type {kind}, which the budgets do not cover")
            elif direction == "output" and kind == "rising_edge":
                window, names = budget(limits, port, "output", period, arguments.mode)
                values = {"input_net_transition": clock_slew, "total_output_net_capacitance": load}
                delays = [evaluate(group, templates, values) for key in ("cell_rise", "cell_fall")
                          for group in timing.find(key)]
                # the model puts its early delays in the group with an sdf_cond
                if "sdf_cond" in timing.attributes:
                    margins.setdefault(("output early", clock, names), []).append(
                        (min(delays) - (mean - window[0]), port, min(delays), mean - window[0]))
                else:
                    margins.setdefault(("output late", clock, names), []).append(
                        (period + mean - window[1] - max(delays), port, max(delays), period + mean - window[1]))
            else:
                check(False, f"{view}: {direction} {port} has an arc of type {kind}, which the budgets do not cover")

    for (check_name, clock, names), entries in sorted(margins.items()):
        margin, port, value, bound = min(entries)
        relation = ">=" if check_name == "output early" else "<="
        check(margin >= 0, f"{view}: {check_name:13} {clock:8} {names:16} {len(entries):3} ports, worst {port} "
              f"{value:.3f} {relation} {bound:.3f} ns, margin {margin:+.3f}")

    exempt = [port for port in untimed if port in constant or matches(allowed, port)]
    unexplained = sorted(set(untimed) - set(exempt))
    check(not unexplained, f"{view}: {len(untimed)} ports have no arc, all held constant or listed as unread or "
          f"constant" + (f"; not so {', '.join(unexplained)}" if unexplained else ""))
    if no_hold:
        print(f"note  {view}: no hold budget for {', '.join(sorted(no_hold))}, which the constraints exempt from hold")

    return check.summary("handoff_budgets")


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ViewError, OSError, KeyError, ValueError, IndexError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL  {error}")
        print("handoff_budgets: 0 passed, 1 failed")
        sys.exit(1)
