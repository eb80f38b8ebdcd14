#!/usr/bin/env python3
import argparse
import fnmatch
import json
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

# typical corner
SUPPLY = 1.2

UNITS = ["u_correlator", "u_front_end", "u_beam_state", "u_peak_detector", "u_dwell_predictor", "u_core_registers",
         "u_axi_slave"]
RESET_SYNCS = ["u_core_reset_sync", "u_axi_reset_sync"]
RESET_UNIT = "reset syncs"
CLOCK_UNIT = "clock tree"
GLUE_UNIT = "top-level glue"
UNIT_ORDER = UNITS + [RESET_UNIT, CLOCK_UNIT, GLUE_UNIT]
GROUPS = ["registers", "clock network", "combinational", "memories"]
ENGINES = ["signoff", "own"]
ENGINE_TITLES = {"signoff": "sign-off", "own": "own check"}
ROOT_GATE = re.compile(r"(^|\.)u_gate_[a-z_]+\.")

# share of pins with simulated activity that the own engine must reach, as the idle power check asks
MIN_ANNOTATED = 0.95
# largest gap between the power that wire and pin capacitance give and the engine's own switching power
SWITCHING_TOLERANCE = 0.03
# largest gap between an instance table's sum and its engine's reported total, in watts
TOTAL_TOLERANCE = 1e-5
WINDOW_TOLERANCE_NS = 1.0
TOP_NETS = 20
# a gate's enable by its transitions and duty
DUTY_BINS = [("never enabled", lambda pin: pin[0] == 0 and pin[1] < 0.5),
             ("up to 1%", lambda pin: pin[1] <= 0.01), ("1% to 10%", lambda pin: pin[1] <= 0.1),
             ("10% to 50%", lambda pin: pin[1] <= 0.5), ("50% to 90%", lambda pin: pin[1] <= 0.9),
             ("90% to 100%", lambda pin: pin[0] > 0 or pin[1] < 0.5), ("always enabled", lambda pin: True)]
HOLD_BINS = [("below 50%", lambda share: share < 0.5), ("50% to 90%", lambda share: share < 0.9),
             ("90% to 99%", lambda share: share < 0.99), ("99% to 100%", lambda share: share < 1),
             ("every edge", lambda share: True)]
CAPACITANCE_UNITS = {"ff": 1e-15, "pf": 1e-12, "nf": 1e-9, "f": 1.0}


class CheckError(Exception):
    pass


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# Liberty: direction, capacitance and role of each cell's pins
LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def liberty_groups(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    text = text.replace("\\\n", " ")
    tokens = LIBERTY_TOKEN.findall(text)
    root = {"kind": "root", "args": [], "attributes": {}, "groups": []}
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        if token == ";":
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else None
        if following == ":":
            value = tokens[position + 2].strip('"')
            stack[-1]["attributes"][token] = value
            position += 3
        elif following == "(":
            end = tokens.index(")", position)
            args = [word.strip('"') for word in tokens[position + 2:end] if word != ","]
            position = end + 1
            if position < len(tokens) and tokens[position] == "{":
                group = {"kind": token, "args": args, "attributes": {}, "groups": []}
                stack[-1]["groups"].append(group)
                stack.append(group)
                position += 1
            else:
                stack[-1]["attributes"][token] = args
        else:
            position += 1
    return root


def bit_names(name, bus_types, bus_type):
    match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", name)
    if match:
        base, high, low = match.group(1), int(match.group(2)), int(match.group(3))
        return [f"{base}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
    if bus_type:
        first, last = bus_types[bus_type]
        return [f"{name}[{bit}]" for bit in range(min(first, last), max(first, last) + 1)]
    return [name]


def pin_capacitance(attributes):
    values = [float(attributes[key]) for key in ("rise_capacitance", "fall_capacitance") if key in attributes]
    if values:
        return max(values)
    return float(attributes["capacitance"]) if "capacitance" in attributes else None


def read_liberty(paths):
    cells = {}
    for path in paths:
        library = liberty_groups(Path(path).read_text(errors="replace"))
        for top in library["groups"]:
            number, unit = top["attributes"].get("capacitive_load_unit", ["1", "pf"])
            scale = float(number) * CAPACITANCE_UNITS[unit.lower()]
            bus_types = {}
            for group in top["groups"]:
                if group["kind"] == "type":
                    attributes = group["attributes"]
                    bus_types[group["args"][0]] = (int(attributes["bit_from"]), int(attributes["bit_to"]))
            for group in top["groups"]:
                if group["kind"] != "cell":
                    continue
                cell = {"pins": {}, "sequential": False, "gate": False, "memory": False, "function": {}}
                cell["gate"] = "clock_gating_integrated_cell" in group["attributes"]
                for member in group["groups"]:
                    if member["kind"] in ("ff", "latch", "ff_bank", "latch_bank"):
                        cell["sequential"] = True
                    if member["kind"] == "memory":
                        cell["memory"] = True
                    if member["kind"] == "pin":
                        add_pins(cell, member, {}, bus_types, None, scale)
                    elif member["kind"] == "bus":
                        attributes = member["attributes"]
                        bus_type = attributes.get("bus_type")
                        for bit in bit_names(member["args"][0], bus_types, bus_type):
                            cell["pins"][bit] = {"direction": attributes.get("direction", "input"),
                                                 "capacitance": (pin_capacitance(attributes) or 0.0) * scale,
                                                 "clock": attributes.get("clock") == "true"}
                        for pin in member["groups"]:
                            if pin["kind"] == "pin":
                                add_pins(cell, pin, attributes, bus_types, None, scale)
                cells[group["args"][0]] = cell
    return cells


def add_pins(cell, group, inherited, bus_types, bus_type, scale):
    attributes = group["attributes"]
    for name in group["args"]:
        for bit in bit_names(name, bus_types, bus_type):
            pin = cell["pins"].setdefault(bit, {"direction": inherited.get("direction", "input"),
                                                "capacitance": (pin_capacitance(inherited) or 0.0) * scale,
                                                "clock": inherited.get("clock") == "true"})
            if "direction" in attributes:
                pin["direction"] = attributes["direction"]
            capacitance = pin_capacitance(attributes)
            if capacitance is not None:
                pin["capacitance"] = capacitance * scale
            if "clock" in attributes:
                pin["clock"] = attributes["clock"] == "true"
            if "function" in attributes:
                cell["function"][bit] = attributes["function"].replace(" ", "")


def buffer_input(cell):
    inputs = [name for name, pin in cell["pins"].items() if pin["direction"] == "input"]
    outputs = [name for name, pin in cell["pins"].items() if pin["direction"] == "output"]
    if cell["sequential"] or cell["gate"] or len(inputs) != 1 or len(outputs) != 1:
        return None
    if cell["function"].get(outputs[0]) in (inputs[0], f"!{inputs[0]}", f"({inputs[0]})", f"!({inputs[0]})"):
        return inputs[0]
    return None


# flat netlist: ports, and each instance's cell and pin connections
def read_netlist(path):
    text = Path(path).read_text()
    ports = {}
    instances = {}
    connection = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
    for statement in text.split(";"):
        statement = statement.strip()
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
        if not statement:
            continue
        words = statement.split(None, 1)
        keyword = words[0]
        if keyword in ("module", "wire", "assign", "tri", "reg", "supply0", "supply1"):
            if keyword == "assign":
                raise CheckError(f"{path}: an assign statement, which a flat netlist of cells should not hold")
            continue
        if keyword in ("input", "output", "inout"):
            rest = words[1]
            match = re.match(r"\[(\d+):(\d+)\]\s*(.*)", rest, re.DOTALL)
            names = match.group(3) if match else rest
            for name in names.split(","):
                name = plain(name)
                if match:
                    high, low = int(match.group(1)), int(match.group(2))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = keyword
                else:
                    ports[name] = keyword
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.DOTALL)
        if not match:
            raise CheckError(f"{path}: cannot read the statement {statement[:80]!r}")
        cell, name, body = match.group(1), plain(match.group(2)), match.group(3)
        pins = []
        for found in connection.finditer(body):
            port, value = found.group(1), found.group(2).strip()
            if not value:
                continue
            if value.startswith("{"):
                nets = [plain(net) for net in value[1:-1].split(",")]
                for bit, net in enumerate(nets):
                    pins.append((f"{port}[{len(nets) - 1 - bit}]", net))
            else:
                pins.append((port, plain(value)))
        if name in instances:
            raise CheckError(f"{path}: instance {name} appears twice")
        instances[name] = (cell, pins)
    if not instances:
        raise CheckError(f"{path}: no instances")
    return ports, instances


class Design:
    def __init__(self, netlist, liberty):
        self.ports, self.instances = read_netlist(netlist)
        self.cells = read_liberty(liberty)
        missing = sorted({cell for cell, _ in self.instances.values()} - set(self.cells))
        if missing:
            raise CheckError(f"no Liberty view of the cells {', '.join(missing[:5])}")
        self.driver = {}
        self.loads = defaultdict(list)
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("", port)
            else:
                self.loads[port].append(("", port))
        for name, (cell, pins) in self.instances.items():
            view = self.cells[cell]["pins"]
            for pin, net in pins:
                if pin not in view:
                    raise CheckError(f"{name}: pin {pin} is not in the Liberty view of {cell}")
                if view[pin]["direction"] == "output":
                    if net in self.driver:
                        raise CheckError(f"net {net} has two drivers, {self.driver[net]} and {name}/{pin}")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.pin_net = {name: dict(pins) for name, (_, pins) in self.instances.items()}
        self.logic = {name for name, (cell, pins) in self.instances.items()
                      if any(self.cells[cell]["pins"][pin]["direction"] == "output" for pin, _ in pins)}
        self.classify()

    def cell(self, instance):
        return self.cells[self.instances[instance][0]]

    def prefix_unit(self, name):
        for unit in UNITS:
            if name.startswith(unit + "."):
                return unit
        for sync in RESET_SYNCS:
            if name.startswith(sync + "."):
                return RESET_UNIT
        return None

    # the clock network: buffers, inverters and clock gates found by walking back from every clock pin
    def classify(self):
        self.clock_cells = set()
        self.registers = []
        self.memories = []
        self.gates = []
        self.path = {}
        sinks = []
        for name, (cell_name, pins) in self.instances.items():
            cell = self.cells[cell_name]
            if cell["memory"]:
                self.memories.append(name)
            elif cell["gate"]:
                self.gates.append(name)
            elif cell["sequential"]:
                self.registers.append(name)
            for pin, net in pins:
                if cell["pins"][pin]["clock"] and cell["pins"][pin]["direction"] == "input":
                    sinks.append((name, pin, net))
        for name, pin, net in sinks:
            self.walk(net)
        self.clock_nets = set()
        for net, (name, pin) in self.driver.items():
            if name in self.clock_cells:
                self.clock_nets.add(net)
        self.group = {}
        for name in self.instances:
            if name in self.memories:
                self.group[name] = "memories"
            elif name in self.clock_cells:
                self.group[name] = "clock network"
            elif self.cell(name)["sequential"]:
                self.group[name] = "registers"
            else:
                self.group[name] = "combinational"
        self.clock_pins = sinks
        self.attribute_units()

    # nearest clock gate and root port behind a clock net
    def walk(self, net):
        trail = []
        while net not in self.path:
            driver = self.driver.get(net)
            if driver is None:
                self.path[net] = (None, None)
                break
            name, pin = driver
            if not name:
                self.path[net] = (None, pin)
                break
            cell = self.cell(name)
            if cell["gate"]:
                trail.append((net, name))
                self.clock_cells.add(name)
                net = self.pin_net[name]["CLK"]
                continue
            source = buffer_input(cell)
            if source is None or source not in self.pin_net[name]:
                self.path[net] = (None, None)
                break
            trail.append((net, None))
            self.clock_cells.add(name)
            net = self.pin_net[name][source]
        gate, root = self.path[net]
        for step, gate_name in reversed(trail):
            gate = gate_name or gate
            self.path[step] = (gate, root)

    def clock_sink_counts(self):
        counts = defaultdict(Counter)
        for name, pin, net in self.clock_pins:
            if name in self.clock_cells:
                continue
            unit = self.unit.get(name) or GLUE_UNIT
            while net in self.clock_nets:
                driver = self.driver[net][0]
                counts[driver][unit] += 1
                cell = self.cell(driver)
                net = self.pin_net[driver]["CLK"] if cell["gate"] else self.pin_net[driver][buffer_input(cell)]
        return counts

    # a cell outside every unit's prefix takes the unit of the nearest cell that its output reaches, and a
    # clock gate, for its enable, that of most of its registers
    def attribute_units(self):
        self.unit = {}
        for name in self.instances:
            if name in self.clock_cells:
                self.unit[name] = CLOCK_UNIT
            else:
                self.unit[name] = self.prefix_unit(name)
        sink_counts = self.clock_sink_counts()
        gate_unit = {gate: counts.most_common(1)[0][0] for gate, counts in sink_counts.items()
                     if self.cell(gate)["gate"] and counts}
        self.sink_counts = sink_counts

        def load_unit(name):
            if not name:
                return GLUE_UNIT
            if name in gate_unit:
                return gate_unit[name]
            if name in self.clock_cells:
                return None
            return self.unit.get(name)

        labels = {}
        frontier = []
        for net, loads in self.loads.items():
            votes = Counter(unit for unit in (load_unit(name) for name, _ in loads) if unit)
            if votes:
                labels[net] = max(sorted(votes), key=lambda unit: votes[unit])
                frontier.append(net)
        self.attributed = Counter()
        while frontier:
            votes = defaultdict(Counter)
            for net in frontier:
                driver = self.driver.get(net)
                if not driver or not driver[0]:
                    continue
                name = driver[0]
                if self.unit[name] is not None:
                    continue
                self.unit[name] = labels[net]
                self.attributed[labels[net]] += 1
                for pin, source in self.instances[name][1]:
                    if source not in labels and self.cell(name)["pins"][pin]["direction"] != "output":
                        votes[source][labels[net]] += 1
            frontier = []
            for net, count in votes.items():
                labels[net] = max(sorted(count), key=lambda unit: count[unit])
                frontier.append(net)
        for name, unit in self.unit.items():
            if unit is None:
                self.unit[name] = GLUE_UNIT
                if name in self.logic:
                    self.attributed[GLUE_UNIT] += 1


# per-instance power of one engine
def read_instances(path, design):
    table = {}
    with open(path) as lines:
        header = next(lines, "").rstrip("\n").split("\t")
        expected = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if header != expected:
            raise CheckError(f"{path}: the header is not {' '.join(expected)}")
        for number, line in enumerate(lines, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise CheckError(f"{path}:{number}: expected 6 fields")
            try:
                table[fields[0]] = (fields[1], *map(float, fields[2:]))
            except ValueError:
                raise CheckError(f"{path}:{number}: a figure that is not a number")
    missing = [name for name in design.instances if name not in table]
    extra = [name for name in table if name not in design.instances]
    other = [name for name, row in table.items() if name in design.instances and design.instances[name][0] != row[0]]
    if missing or extra or other:
        parts = []
        if missing:
            parts.append(f"{len(missing)} of the netlist's instances are missing (such as {missing[0]})")
        if extra:
            parts.append(f"{len(extra)} are not in the netlist (such as {extra[0]})")
        if other:
            name = other[0]
            parts.append(f"{len(other)} have another cell (such as {name}, {table[name][0]} against "
                         f"{design.instances[name][0]})")
        raise CheckError(f"{path} is not a table of this netlist: {', '.join(parts)}")
    return table


# activity: transitions per second and the share of time high, by pin (instance.pin) or port
def read_signoff_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    for line in Path(path).read_text().splitlines():
        match = pattern.match(line)
        if match:
            activity[unescape(match.group(1))] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        raise CheckError(f"{path}: no activity")
    return activity


def read_own_activity(path):
    activity = {}
    with open(path) as lines:
        if next(lines, "").split() != ["pin", "density", "duty", "source"]:
            raise CheckError(f"{path}: not a pin activity table")
        for line in lines:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                raise CheckError(f"{path}: cannot read {line.strip()!r}")
            name = unescape(fields[0])
            if "/" in name:
                instance, pin = name.rsplit("/", 1)
                name = f"{instance}.{pin}"
            activity[name] = (float(fields[1]), float(fields[2]))
    return activity


# wire capacitance of each net from the parasitics, in farads
def read_spef(path):
    data = Path(path).read_bytes()
    unit = re.search(rb"^\*C_UNIT\s+(\S+)\s+(\S+)", data, re.MULTILINE)
    if not unit:
        raise CheckError(f"{path}: no *C_UNIT")
    scale = float(unit.group(1)) * CAPACITANCE_UNITS[unit.group(2).decode().lower()]
    names = {}
    start = data.find(b"*NAME_MAP")
    if start >= 0:
        end = re.compile(rb"^\*(?!\d)", re.MULTILINE).search(data, start + 9)
        for match in re.finditer(rb"^(\*\d+)\s+(\S+)", data[start:end.start() if end else len(data)], re.MULTILINE):
            names[match.group(1)] = match.group(2)
    capacitance = {}
    for match in re.finditer(rb"^\*D_NET\s+(\S+)\s+(\S+)", data, re.MULTILINE):
        name = names.get(match.group(1), match.group(1)).decode()
        capacitance[unescape(name)] = float(match.group(2)) * scale
    if not capacitance:
        raise CheckError(f"{path}: no nets")
    return capacitance


def signoff_window(report):
    power = report.get("checks", {}).get("power")
    if not power:
        raise CheckError("the sign-off run has no power check")
    for note in power.get("notes", []):
        match = re.search(r"activity is counted from (\S+) to (\S+) ns", note)
        if match:
            return float(match.group(1)), float(match.group(2)), power
    raise CheckError("the sign-off run does not say which window its power check counted")


class Engine:
    def __init__(self, name, design, instances, activity, wires):
        self.name = name
        self.design = design
        self.instances = instances
        self.activity = activity
        self.wires = wires

    def pin(self, instance, pin):
        key = f"{instance}.{pin}" if instance else pin
        value = self.activity.get(key)
        if value is None:
            raise CheckError(f"{ENGINE_TITLES[self.name]}: no activity for {key}")
        return value

    # a net's transition rate, wire capacitance, and its load pins' capacitance by their group and role
    def net_loads(self, net):
        density = self.pin(*self.design.driver[net])[0]
        if net not in self.wires:
            raise CheckError(f"{ENGINE_TITLES[self.name]}: the parasitics have no net {net}")
        loads = defaultdict(float)
        for name, pin in self.design.loads[net]:
            if name:
                view = self.design.cell(name)["pins"][pin]
                loads[(self.design.group[name], view["clock"])] += view["capacitance"]
        return density, self.wires[net], loads


def switching(density, capacitance):
    return 0.5 * SUPPLY * SUPPLY * density * capacitance


def group_sums(design, table):
    sums = defaultdict(lambda: [0.0, 0.0, 0.0, 0.0])
    for name, row in table.items():
        for key in ((design.unit[name], design.group[name]), ("all", design.group[name]),
                    (design.unit[name], "all"), ("all", "all")):
            for index in range(4):
                sums[key][index] += row[1 + index]
    return sums


def milliwatts(value):
    return f"{value * 1e3:.3f}"


def rst_table(headers, rows, numeric_from=1):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        out = []
        for index, (cell, width) in enumerate(zip(cells, widths)):
            out.append(str(cell).rjust(width) if index >= numeric_from else str(cell).ljust(width))
        return "  ".join(out).rstrip()

    return "\n".join([rule, line(headers), rule, *(line(row) for row in rows), rule, ""])


def heading(text):
    return f"{text}\n{'-' * len(text)}\n"


class Report:
    def __init__(self):
        self.text = []
        self.rows = []

    def section(self, title, paragraph=None):
        self.text.append(heading(title))
        if paragraph:
            self.text.append(paragraph + "\n")

    def table(self, headers, rows, numeric_from=1):
        self.text.append(rst_table(headers, rows, numeric_from))

    def record(self, section, row, figure, signoff="", own=""):
        self.rows.append((section, row, figure, signoff, own))


def bin_index(value, bins):
    return next(index for index, (_, test) in enumerate(bins) if test(value))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--own", required=True)
    parser.add_argument("--own-spef", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--signoff-instances")
    parser.add_argument("--tsv", required=True)
    parser.add_argument("--spares", help="spare cells by name, whose registers have no clock and no load")
    arguments = parser.parse_args()
    report = Report()
    try:
        tables(arguments, report)
    except (CheckError, OSError, ValueError, KeyError) as error:
        print("\n".join(report.text))
        print(f"FAIL {error}")
        return 1
    print("\n".join(report.text))
    with open(arguments.tsv, "w") as output:
        output.write("section\trow\tfigure\tsignoff\town\n")
        for row in report.rows:
            output.write("\t".join(str(value) for value in row) + "\n")
    return 0


def tables(arguments, report):
    own_dir = Path(arguments.own)
    signoff_dir = Path(arguments.signoff)
    design = Design(arguments.netlist, arguments.liberty)

    # both engines measured the same dwell of the same layout
    signoff_report = json.loads((signoff_dir / "report.json").read_text())
    signoff_start, signoff_end, signoff_power = signoff_window(signoff_report)
    windows = (own_dir / "windows.txt").read_text().split()
    if windows[:1] != ["dwell"]:
        raise CheckError(f"{own_dir / 'windows.txt'}: the own run has no dwell window")
    own_start, own_end = float(windows[2]), float(windows[3])
    if abs(own_start - signoff_start) > WINDOW_TOLERANCE_NS or abs(own_end - signoff_end) > WINDOW_TOLERANCE_NS:
        raise CheckError(f"the own run's dwell runs from {own_start} to {own_end} ns, sign-off's from "
                         f"{signoff_start} to {signoff_end} ns")

    signoff_table = read_instances(arguments.signoff_instances or signoff_dir / "power/instances.tsv", design)
    own_table = read_instances(own_dir / "dwell.instances.tsv", design)
    signoff_total = sum(row[4] for row in signoff_table.values())
    reported = signoff_power["figures"]["power_mw"]["value"] * 1e-3
    if abs(signoff_total - reported) > TOTAL_TOLERANCE:
        raise CheckError(f"sign-off's instances add up to {milliwatts(signoff_total)} mW, its report says "
                         f"{milliwatts(reported)} mW")
    own_groups = json.loads((own_dir / "dwell.json").read_text())
    own_total = sum(row[4] for row in own_table.values())
    if abs(own_total - own_groups["Total"]["total"]) > TOTAL_TOLERANCE:
        raise CheckError(f"the own engine's instances add up to {milliwatts(own_total)} mW, its report says "
                         f"{milliwatts(own_groups['Total']['total'])} mW")
    counts = {}
    for line in (own_dir / "dwell.json.annotation").read_text().splitlines():
        words = line.split()
        if len(words) == 2 and words[1].isdigit():
            counts[words[0]] = int(words[1])
    annotated = 1.0 - counts.get("unannotated", 0) / max(1, sum(counts.values()))
    if annotated < MIN_ANNOTATED:
        raise CheckError(f"the own run gives activity to {annotated:.1%} of the pins, below {MIN_ANNOTATED:.0%}")

    engines = {
        "signoff": Engine("signoff", design, signoff_table,
                          read_signoff_activity(signoff_dir / "activity/activity.tcl"),
                          read_spef(signoff_dir / "parasitics/typ_1p20V_25C.spef")),
        "own": Engine("own", design, own_table, read_own_activity(own_dir / "dwell.pins.tsv"),
                      read_spef(arguments.own_spef)),
    }

    layout_section(report, design, signoff_start, signoff_end, annotated)
    units_section(report, design, engines, signoff_power)
    spares = {name for name in design.registers if arguments.spares and fnmatch.fnmatchcase(name, arguments.spares)}
    if arguments.spares:
        report.text.append(f"Spare registers named {arguments.spares}: {len(spares)}, left out of the registers' "
                           "table (clock tied low, no load); their cells stay in their units' totals.")
        report.text.append("")
    registers_section(report, design, engines, spares)
    gates_section(report, design, engines)
    clock_section(report, design, engines)
    nets_section(report, design, engines)


def layout_section(report, design, start, end, annotated):
    cells = Counter(design.group.values())
    report.section("Design and window", f"The netlist holds {len(design.instances):,} instances: "
                   f"{len(design.registers):,} registers, {len(design.gates):,} clock gates, "
                   f"{cells['clock network'] - len(design.gates):,} clock buffers and inverters and "
                   f"{len(design.memories)} memories. Both engines price the dwell from {start:.0f} to {end:.0f} ns. "
                   f"The own run gives {annotated:.1%} of the pins their activity from its dump.")
    for group in GROUPS:
        report.record("design", group, "cells", cells[group], cells[group])


def units_section(report, design, engines, signoff_power):
    sums = {engine: group_sums(design, engines[engine].instances) for engine in ENGINES}
    for unit in UNIT_ORDER:
        if sums["signoff"][(unit, "all")][3] <= 0 and not any(design.unit[name] == unit for name in design.instances):
            raise CheckError(f"no cell of the netlist belongs to {unit}")
    for group in GROUPS:
        if not any(design.group[name] == group for name in design.instances):
            raise CheckError(f"no cell of the netlist is in the group {group}")

    total = {engine: sums[engine][("all", "all")][3] for engine in ENGINES}
    report.section("Power by group", "Each group is formed from the instance tables, whose sums are the engines' "
                   f"totals ({milliwatts(total['signoff'])} mW by sign-off, {milliwatts(total['own'])} mW by the "
                   "own check). Clock network means the buffers, inverters and clock gates between a clock port "
                   "and the clock pins.")
    rows = []
    for group in GROUPS + ["all"]:
        row = [group if group != "all" else "total"]
        for engine in ENGINES:
            internal, switching, leakage, power = sums[engine][("all", group)]
            row += [milliwatts(internal), milliwatts(switching), milliwatts(power)]
        signoff_value = sums["signoff"][("all", group)][3]
        own_value = sums["own"][("all", group)][3]
        row += [milliwatts(signoff_value - own_value), f"{signoff_value / total['signoff']:.1%}"]
        rows.append(row)
        report.record("group", group, "internal_mw", milliwatts(sums["signoff"][("all", group)][0]),
                      milliwatts(sums["own"][("all", group)][0]))
        report.record("group", group, "switching_mw", milliwatts(sums["signoff"][("all", group)][1]),
                      milliwatts(sums["own"][("all", group)][1]))
        report.record("group", group, "total_mw", milliwatts(signoff_value), milliwatts(own_value))
    report.table(["Group", "Sign-off int.", "switch.", "total", "Own int.", "switch.", "total", "Difference",
                  "Share"], rows)
    figures = signoff_power["figures"]
    report.text.append("Sign-off's own groups: registers "
                       f"{figures['sequential_power_mw']['value']:.3f} mW, clock "
                       f"{figures['clock_power_mw']['value']:.3f} mW, combinational "
                       f"{figures['combinational_power_mw']['value']:.3f} mW, memories "
                       f"{figures['macro_power_mw']['value']:.3f} mW.\n")

    report.section("Power by unit", "A cell takes the unit of its name's prefix. Synthesis's numbered cells and "
                   "the router's buffers, which have no such prefix, take the unit of the nearest cell that their "
                   "output reaches (a clock gate's enable counts for the unit of most of its registers, and an "
                   "output port for the top-level glue). The clock tree is the clock network wherever it lies.")
    for engine in ENGINES:
        clock = clock_by_unit(design, engines[engine])
        rows = []
        for unit in UNIT_ORDER + ["all"]:
            row = [unit if unit != "all" else "total"]
            for group in GROUPS + ["all"]:
                row.append(milliwatts(sums[engine][(unit, group)][3]))
            row.append(f"{sums[engine][(unit, 'all')][3] / total[engine]:.1%}")
            if unit == CLOCK_UNIT:
                row += ["", "", ""]
            else:
                tree = sum(clock.values()) if unit == "all" else clock[unit]
                whole = sums[engine][(unit, "all")][3] + (0.0 if unit == "all" else tree)
                row += [milliwatts(tree), milliwatts(whole), f"{whole / total[engine]:.1%}"]
                report.record("unit with its clock tree", unit, "total_mw", *engine_values(engine, milliwatts(whole)))
            rows.append(row)
        report.text.append(f"{ENGINE_TITLES[engine].capitalize()}, mW. The last three columns give each unit the "
                           "share of the clock tree that its registers and memories take (see Clock tree):\n")
        report.table(["Unit", "Registers", "Clock network", "Combinational", "Memories", "Total", "Share",
                      "Its clock tree", "With it", "Share"], rows)
    rows = []
    for unit in UNIT_ORDER + ["all"]:
        cells = sum(1 for name in design.logic if unit in ("all", design.unit[name]))
        signoff_value = sums["signoff"][(unit, "all")][3]
        own_value = sums["own"][(unit, "all")][3]
        rows.append([unit if unit != "all" else "total", f"{cells:,}",
                     f"{design.attributed[unit]:,}" if unit != "all" else f"{sum(design.attributed.values()):,}",
                     milliwatts(signoff_value), milliwatts(own_value), milliwatts(signoff_value - own_value)])
        for group in GROUPS + ["all"]:
            report.record("unit", f"{unit}/{group}", "total_mw", milliwatts(sums["signoff"][(unit, group)][3]),
                          milliwatts(sums["own"][(unit, group)][3]))
    report.text.append("Both engines, mW, with the number of cells (fill and antenna cells aside) and of those "
                       "given to the unit by connection:\n")
    report.table(["Unit", "Cells", "By connection", "Sign-off", "Own check", "Difference"], rows)

    report.section("Combinational power by unit")
    rows = []
    for unit in UNIT_ORDER + ["all"]:
        row = [unit if unit != "all" else "total"]
        for engine in ENGINES:
            internal, switching, leakage, power = sums[engine][(unit, "combinational")]
            row += [milliwatts(internal), milliwatts(switching), milliwatts(power)]
        rows.append(row)
    report.table(["Unit", "Sign-off int.", "switch.", "total", "Own int.", "switch.", "total"], rows)


def engine_values(engine_name, value):
    return (value, "") if engine_name == "signoff" else ("", value)


def registers_section(report, design, engines, spares=frozenset()):
    rows = []
    hold_rows = []
    for engine_name in ENGINES:
        engine = engines[engine_name]
        units = defaultdict(Counter)
        edges = defaultdict(float)
        holds = defaultdict(float)
        power = defaultdict(float)
        histogram = defaultdict(Counter)
        bin_power = defaultdict(float)
        for name in design.registers:
            if name in spares:
                continue
            unit = design.unit[name]
            view = design.cell(name)["pins"]
            pins = design.pin_net[name]
            clock = [pin for pin in pins if view[pin]["clock"]]
            outputs = [pin for pin in pins if view[pin]["direction"] == "output"]
            if len(clock) != 1 or not outputs:
                raise CheckError(f"register {name} has no single clock pin and output")
            for key in (unit, "all"):
                units[key]["registers"] += 1
            clock_density = engine.pin(name, clock[0])[0]
            if clock_density <= 0:
                continue
            rising = clock_density / 2
            changes = min(rising, max(engine.pin(name, pin)[0] for pin in outputs))
            share = 1.0 - changes / rising
            gate = design.path[pins[clock[0]]][0]
            if gate is None:
                behind = "port"
            elif ROOT_GATE.search(gate):
                behind = "root gate"
            else:
                behind = "inferred gate"
            hold_bin = bin_index(share, HOLD_BINS)
            bin_power[hold_bin] += engine.instances[name][4]
            for key in (unit, "all"):
                units[key]["clocked"] += 1
                units[key][behind] += 1
                edges[key] += rising
                holds[key] += rising - changes
                power[key] += engine.instances[name][4]
                histogram[key][hold_bin] += 1
        if not units["all"]["clocked"]:
            raise CheckError(f"{ENGINE_TITLES[engine_name]}: no register is clocked in the dwell")
        for unit in UNITS + [RESET_UNIT, GLUE_UNIT, "all"]:
            if not units[unit]["registers"]:
                continue
            count = units[unit]
            share = holds[unit] / edges[unit] if edges[unit] else 0.0
            label = unit if unit != "all" else "total"
            rows.append([ENGINE_TITLES[engine_name], label, f"{count['registers']:,}", f"{count['clocked']:,}",
                         f"{share:.1%}", f"{count['inferred gate']:,}", f"{count['root gate']:,}",
                         f"{count['port']:,}", milliwatts(power[unit])])
            hold_rows.append([ENGINE_TITLES[engine_name], label,
                              *(f"{histogram[unit][index]:,}" for index in range(len(HOLD_BINS)))])
            for figure, value in (("registers", count["registers"]), ("clocked", count["clocked"]),
                                  ("edges_held", f"{share:.4f}"), ("behind_inferred_gate", count["inferred gate"]),
                                  ("behind_root_gate", count["root gate"]), ("from_port", count["port"]),
                                  ("clocked_power_mw", milliwatts(power[unit]))):
                report.record("registers", unit, figure, *engine_values(engine_name, value))
        hold_rows.append([ENGINE_TITLES[engine_name], "power mW",
                          *(milliwatts(bin_power[index]) for index in range(len(HOLD_BINS)))])
        for index, (label, _) in enumerate(HOLD_BINS):
            report.record("registers by edges held", label, "power_mw",
                          *engine_values(engine_name, milliwatts(bin_power[index])))
            report.record("registers by edges held", label, "registers",
                          *engine_values(engine_name, histogram["all"][index]))
    report.section("Registers clocked in the dwell", "A register is clocked when its clock pin toggles in the "
                   "dwell. It holds at a rising edge after which its output keeps its value, so the share of edges "
                   "held is one less its output's transitions over its clock's rising edges. The gate columns count "
                   "the registers by the nearest clock gate on the way back from the clock pin through the tree's "
                   "buffers: a gate inferred by synthesis, one of the instantiated u_gate_* cells, or none before "
                   "the port (clk or s_axi_aclk). The power is that of the clocked registers alone, without their "
                   "clock tree.")
    report.table(["Engine", "Unit", "Registers", "Clocked", "Edges held", "Inferred gate", "Root gate", "Port",
                  "Power mW"], rows, numeric_from=2)
    report.text.append("Clocked registers by the share of their edges held, and their power:\n")
    report.table(["Engine", "Unit", *(label for label, _ in HOLD_BINS)], hold_rows, numeric_from=2)


def gates_section(report, design, engines):
    sink_counts = design.sink_counts
    root_rows = []
    bins = {engine: defaultdict(lambda: [0, 0, 0.0, 0.0, 0.0]) for engine in ENGINES}
    roots = sorted(gate for gate in design.gates if ROOT_GATE.search(gate))
    inferred = [gate for gate in design.gates if not ROOT_GATE.search(gate)]
    if not roots:
        raise CheckError("no instantiated clock gate u_gate_* in the netlist")
    if not inferred:
        raise CheckError("no clock gate inferred by synthesis in the netlist")
    for engine_name in ENGINES:
        engine = engines[engine_name]
        for gate in sorted(design.gates):
            enable = engine.pin(gate, "GATE")
            clock = engine.pin(gate, "CLK")
            gated = engine.pin(gate, "GCLK")
            passed = gated[0] / clock[0] if clock[0] > 0 else 0.0
            registers = sum(sink_counts[gate].values())
            if gate in roots:
                root = design.path[design.pin_net[gate]["CLK"]][1]
                root_rows.append([ENGINE_TITLES[engine_name], gate.rsplit(".u_cell", 1)[0], root or "none",
                                  f"{enable[1]:.3f}", f"{enable[0] * 1e-6:.3f}", f"{gated[1]:.3f}",
                                  f"{gated[0] * 1e-6:.2f}", f"{passed:.1%}", f"{registers:,}",
                                  milliwatts(engine.instances[gate][4])])
                for figure, value in (("gate_duty", f"{enable[1]:.4f}"), ("gate_per_us", f"{enable[0] * 1e-6:.4f}"),
                                      ("gclk_duty", f"{gated[1]:.4f}"), ("gclk_per_us", f"{gated[0] * 1e-6:.3f}"),
                                      ("edges_passed", f"{passed:.4f}"), ("registers", registers)):
                    report.record("root gate", gate, figure, *engine_values(engine_name, value))
                continue
            entry = bins[engine_name][bin_index(enable, DUTY_BINS)]
            entry[0] += 1
            entry[1] += registers
            entry[2] += clock[0]
            entry[3] += gated[0]
            entry[4] += engine.instances[gate][4]
    report.section("Clock gates in the dwell", f"The netlist has {len(design.gates)} clock gates: {len(roots)} "
                   f"instantiated (u_gate_*, three of them for the correlator's lanes) and {len(inferred)} inferred "
                   "by synthesis. The duty is the share of the dwell in which GATE (or GCLK) is high, the rate is "
                   "in transitions per microsecond (clk gives 320), and the edges passed are GCLK's transitions "
                   "over CLK's. The registers are those behind the gate, also through a later gate, and the power "
                   "is the gate's own.")
    report.table(["Engine", "Root gate", "Clock", "GATE duty", "GATE /us", "GCLK duty", "GCLK /us", "Edges passed",
                  "Registers", "Power mW"], root_rows, numeric_from=3)
    rows = []
    for index, (label, _) in enumerate(DUTY_BINS):
        row = [label]
        for engine_name in ENGINES:
            gates, registers, clock, gated, power = bins[engine_name][index]
            row += [f"{gates:,}", f"{registers:,}", f"{gated / clock:.1%}" if clock else "n/a", milliwatts(power)]
            for figure, value in (("gates", gates), ("registers", registers), ("power_mw", milliwatts(power))):
                report.record("inferred gates by duty", label, figure, *engine_values(engine_name, value))
        rows.append(row)
    report.text.append("Inferred gates by the duty of their GATE input. A gate is never or always enabled when "
                       "GATE does not toggle in the dwell. The own engine gives duties to three decimals.\n")
    report.table(["GATE duty", "Sign-off gates", "registers", "edges passed", "power mW", "Own gates", "registers",
                  "edges passed", "power mW"], rows)


CLOCK_PARTS = [("buffers internal", "buffers' internal power"), ("gates internal", "clock gates' internal power"),
               ("wire", "switching on wire capacitance"), ("registers", "switching on registers' clock pins"),
               ("gates", "switching on clock gates' clock pins"), ("memories", "switching on memories' clock pins"),
               ("buffer inputs", "switching on buffer and inverter inputs"),
               ("other loads", "switching on other pins"), ("leakage", "leakage"), ("total", "clock network")]


# each clock network cell's power shared among the units of the registers and memories behind it
def clock_by_unit(design, engine):
    shares = defaultdict(float)
    for name in design.clock_cells:
        total = engine.instances[name][4]
        counts = design.sink_counts.get(name)
        sinks = sum(counts.values()) if counts else 0
        if not sinks:
            shares[GLUE_UNIT] += total
        for unit, count in (counts or {}).items():
            shares[unit] += total * count / sinks
    return shares


def clock_section(report, design, engines):
    parts = {}
    by_unit = {engine: clock_by_unit(design, engines[engine]) for engine in ENGINES}
    for engine_name in ENGINES:
        engine = engines[engine_name]
        split = defaultdict(float)
        table_switching = 0.0
        for name in design.clock_cells:
            _, internal, switched, leakage, _ = engine.instances[name]
            split["gates internal" if design.cell(name)["gate"] else "buffers internal"] += internal
            split["leakage"] += leakage
            table_switching += switched
        for net in design.clock_nets:
            density, wire, loads = engine.net_loads(net)
            split["wire"] += switching(density, wire)
            for (group, clock), capacitance in loads.items():
                if clock:
                    kind = {"registers": "registers", "clock network": "gates", "memories": "memories"}[group]
                else:
                    kind = "buffer inputs" if group == "clock network" else "other loads"
                split[kind] += switching(density, capacitance)
        computed = sum(split[kind] for kind in ("wire", "registers", "gates", "memories", "buffer inputs",
                                                "other loads"))
        if abs(computed / table_switching - 1) > SWITCHING_TOLERANCE:
            raise CheckError(f"{ENGINE_TITLES[engine_name]}: the clock nets' wire and pin capacitance give "
                             f"{milliwatts(computed)} mW, the engine's switching power of the clock network "
                             f"{milliwatts(table_switching)} mW")
        split["total"] = split["buffers internal"] + split["gates internal"] + computed + split["leakage"]
        split["table"] = sum(engine.instances[name][4] for name in design.clock_cells)
        parts[engine_name] = split
    rows = []
    for key, label in CLOCK_PARTS:
        rows.append([label, milliwatts(parts["signoff"][key]), milliwatts(parts["own"][key])])
        report.record("clock tree", key, "power_mw", milliwatts(parts["signoff"][key]), milliwatts(parts["own"][key]))
    rows.append(["clock network, instance tables", milliwatts(parts["signoff"]["table"]),
                 milliwatts(parts["own"]["table"])])
    report.section("Clock tree", "Switching power is half the square of the supply (1.2 V) times a net's "
                   "transition rate times a capacitance: the wire's from the parasitics (sign-off's extraction for "
                   "sign-off, the flow's for the own check) and each load pin's from Liberty. The buffers' and "
                   "gates' internal power and the leakage are the instance tables'. The switching so formed must "
                   f"come within {SWITCHING_TOLERANCE:.0%} of the engine's own for the same cells, whose total is "
                   "the last row. The nets from the ports clk and s_axi_aclk to the first buffers are in neither "
                   "engine's total.")
    report.table(["Part", "Sign-off mW", "Own check mW"], rows)
    rows = []
    for unit in UNIT_ORDER:
        if by_unit["signoff"][unit] or by_unit["own"][unit]:
            rows.append([unit, milliwatts(by_unit["signoff"][unit]), milliwatts(by_unit["own"][unit])])
            report.record("clock tree by unit", unit, "power_mw", milliwatts(by_unit["signoff"][unit]),
                          milliwatts(by_unit["own"][unit]))
    report.text.append("The clock network's power shared among the units of the registers and memories behind "
                       "each of its cells, in proportion to their number:\n")
    report.table(["Unit of the registers", "Sign-off mW", "Own check mW"], rows)


def nets_section(report, design, engines):
    ranked = {}
    checks = {}
    for engine_name in ENGINES:
        engine = engines[engine_name]
        power = {}
        for net, (name, _) in design.driver.items():
            if not name or net in design.clock_nets:
                continue
            density, wire, loads = engine.net_loads(net)
            pins = sum(loads.values())
            power[net] = (switching(density, wire + pins), density, wire, pins)
        ranked[engine_name] = power
        computed = defaultdict(float)
        for net, (value, _, _, _) in power.items():
            computed[design.group[design.driver[net][0]]] += value
        table = defaultdict(float)
        for name, row in engine.instances.items():
            table[design.group[name]] += row[2]
        checks[engine_name] = (computed, table)
        if abs(computed["combinational"] / table["combinational"] - 1) > SWITCHING_TOLERANCE:
            raise CheckError(f"{ENGINE_TITLES[engine_name]}: the combinational cells' nets give "
                             f"{milliwatts(computed['combinational'])} mW from their capacitance, the engine "
                             f"{milliwatts(table['combinational'])} mW")
    order = sorted(ranked["signoff"], key=lambda net: -ranked["signoff"][net][0])[:TOP_NETS]
    if len(order) < TOP_NETS:
        raise CheckError(f"only {len(order)} data nets have switching power")
    rows = []
    for rank, net in enumerate(order, 1):
        name = design.driver[net][0]
        signoff = ranked["signoff"][net]
        own = ranked["own"][net]
        rows.append([net, design.instances[name][0], design.unit[name], f"{len(design.loads[net])}",
                     f"{signoff[1] * 1e-6:.1f}", f"{signoff[2] * 1e15:.1f}", f"{signoff[3] * 1e15:.1f}",
                     f"{signoff[0] * 1e6:.2f}", f"{own[0] * 1e6:.2f}"])
        report.record("top nets", f"{rank} {net}", "switching_uw", f"{signoff[0] * 1e6:.3f}", f"{own[0] * 1e6:.3f}")
    report.section(f"The {TOP_NETS} data nets with the most switching power", "Nets outside the clock network, "
                   "ranked by sign-off's figure, with sign-off's rate (transitions per microsecond) and "
                   "capacitance (wire, and load pins) in fF. A net's unit is its driver's.")
    report.table(["Net", "Driver", "Unit", "Loads", "Rate /us", "Wire fF", "Pins fF", "Sign-off uW", "Own uW"],
                 rows, numeric_from=3)
    rows = []
    for group in ["registers", "combinational", "memories"]:
        row = [group]
        for engine_name in ENGINES:
            computed, table = checks[engine_name]
            row += [milliwatts(computed[group]), milliwatts(table[group])]
        rows.append(row)
    report.text.append("Switching power of the data nets by their driver's group, formed from capacitance and "
                       "activity, against the instance tables, which also count the loads of the output ports:\n")
    report.table(["Group", "Sign-off formed", "table", "Own formed", "table"], rows)


if __name__ == "__main__":
    sys.exit(main())
