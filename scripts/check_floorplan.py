#!/usr/bin/env python3
"""Hold a placed layout and the flow's settings, which make exports, to the floorplan and scan targets."""

import argparse
import os
import re
import sys
from collections import defaultdict

# targets of the specification
UTILIZATION = 0.62
UTILIZATION_TOLERANCE = 0.01
# the outline that the RTL freeze fixed, which later netlists of the same block keep
FROZEN_CORE = (2404.32, 1602.72)
FROZEN_DIE = (2444.64, 1648.08)
ASPECT = 1.5
ASPECT_TOLERANCE = 0.01
CHAINS = 16
CHAIN_LIMIT = 1100
CHANNEL = 160
CHANNEL_TOLERANCE = 10
# the gap's edges lie on the global router's grid
GCELL = 7.2
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
CHIP_LAYER = "TopMetal2"
PIN_SIDES = [
    ("west", ["clk", "rst_n", "in_*", "sf_tick"]),
    ("east", ["out_*", "desc_*"]),
    ("north", ["s_axi_*", "irq"]),
    ("south", ["scan_*"]),
]
# memory rows: pattern, orientation in DEF terms, edge
MACRO_ROWS = [
    ("*u_plan_ram_*", "N", "north"),
    ("*u_capture_ram_*", "FS", "south"),
    ("*u_history_ram_*", "FS", "south"),
    ("*u_state_ram_*", "FS", None),
]
CLOCK_PORTS = {"clk": "core_clk", "s_axi_aclk": "axi_clk"}

failures = []


def check(condition, message):
    print(("ok    " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


def glob_match(name, pattern):
    return re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) is not None


def plain(name):
    return name.replace("\\", "")


def read_lefs(paths):
    """Size, class and pin directions of each macro and site."""
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" or (words[0] == "SITE" and words[-1] != ";"):
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "CLASS" and not masters[name]["class"]:
                    masters[name]["class"] = words[1]
                elif name and words[0] == "PIN":
                    pin = words[1]
                    masters[name]["pins"][pin] = "INOUT"
                elif name and pin and words[0] == "DIRECTION":
                    masters[name]["pins"][pin] = words[1]
                elif name and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return masters


def read_def(path):
    """Die, rows, components, pins and signal nets of a DEF."""
    design = {"units": 1000, "die": None, "rows": [], "components": {}, "pins": {}, "nets": {},
              "special_layers": set()}
    section = None
    statement = []
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    xs, ys = numbers[0::2], numbers[1::2]
                    design["die"] = (min(xs), min(ys), max(xs), max(ys))
                elif words[0] == "ROW":
                    design["rows"].append(words)
                elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement.extend(words)
            if statement[-1] != ";":
                continue
            if section == "COMPONENTS":
                add_component(design, statement)
            elif section == "PINS":
                add_pin(design, statement)
            elif section == "NETS":
                add_net(design, statement)
            elif section == "SPECIALNETS":
                for index, word in enumerate(statement[:-1]):
                    if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and index + 1 < len(statement):
                        design["special_layers"].add(statement[index + 1])
            statement = []
    return design


def add_component(design, words):
    name, master = words[1], words[2]
    location, orientation = None, "N"
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER"):
            location = (int(words[index + 2]), int(words[index + 3]))
            orientation = words[index + 5]
    design["components"][name] = {"master": master, "location": location, "orientation": orientation}


def add_pin(design, words):
    name = words[1]
    layer, location = None, None
    for index, word in enumerate(words):
        if word == "LAYER":
            layer = words[index + 1]
        elif word in ("PLACED", "FIXED", "COVER"):
            location = (int(words[index + 2]), int(words[index + 3]))
    net = words[words.index("NET") + 1] if "NET" in words else name
    direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else "INPUT"
    design["pins"][name] = {"layer": layer, "location": location, "net": net, "direction": direction}


def add_net(design, words):
    name = words[1]
    connections = []
    index = 2
    while index < len(words) and words[index] != "+" and words[index] != ";":
        if words[index] == "(":
            connections.append((words[index + 1], words[index + 2]))
            index += 4
        else:
            index += 1
    design["nets"][name] = connections


def box_of(design, masters, name):
    component = design["components"][name]
    width, height = masters[component["master"]]["size"]
    if component["orientation"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    units = design["units"]
    x, y = component["location"]
    return (x / units, y / units, x / units + width, y / units + height)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="placed DEF")
    parser.add_argument("--sizes", required=True, help="sizes written by the floorplan stage")
    parser.add_argument("--frozen-outline", action="store_true",
                        help="hold the frozen outline, in which a smaller netlist starts below the target utilization")
    parser.add_argument("--used", nargs="*", default=[], metavar="NAME",
                        help="spares that a fix has taken into the design, checked as its logic")
    parser.add_argument("--spares", metavar="PATTERN",
                        help="spare cells by name: held to their ties, and left out of the chains")
    arguments = parser.parse_args()

    settings = {}
    for name in ("TECH_LEF", "SC_LEF", "MACRO_LEFS", "CORE_UTILIZATION", "CORE_ASPECT", "MACRO_HALO",
                 "ROUTING_LAYERS", "PIN_LAYER_HORIZONTAL", "PIN_LAYER_VERTICAL", "SCAN_CHAINS",
                 "SCAN_CHAIN_LIMIT", "SCAN_TWINS", "CLOCK_GATE_CELL"):
        if name not in os.environ:
            sys.exit(f"{name} is not set; run this from make")
        settings[name] = os.environ[name]

    sizes = {}
    with open(arguments.sizes) as sizes_file:
        for line in sizes_file:
            found = re.match(r"\.\. \|(\w+)\| replace:: (\S+)", line)
            if found:
                sizes[found.group(1)] = float(found.group(2))

    masters = read_lefs([settings["TECH_LEF"], settings["SC_LEF"]] + settings["MACRO_LEFS"].split())
    design = read_def(arguments.def_path)
    units = design["units"]
    die = [value / units for value in design["die"]]

    # settings of the flow
    check(abs(float(settings["CORE_UTILIZATION"]) - UTILIZATION) < 1e-9,
          f"flow sets starting utilization {settings['CORE_UTILIZATION']} (target {UTILIZATION})")
    check(abs(float(settings["CORE_ASPECT"]) - ASPECT) < 1e-9,
          f"flow sets core aspect {settings['CORE_ASPECT']} (target {ASPECT})")
    low, high = settings["ROUTING_LAYERS"].split("-")
    check(low in SIGNAL_LAYERS and high in SIGNAL_LAYERS,
          f"flow routes signals on {settings['ROUTING_LAYERS']} (allowed {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[-1]})")
    check(int(settings["SCAN_CHAINS"]) == CHAINS and int(settings["SCAN_CHAIN_LIMIT"]) <= CHAIN_LIMIT,
          f"flow stitches {settings['SCAN_CHAINS']} chains of at most {settings['SCAN_CHAIN_LIMIT']}")

    # outline and starting utilization
    utilization = (sizes["scan_cell_area_um2"] + sizes["macro_area_um2"]) / (
        sizes["core_width_um"] * sizes["core_height_um"])
    if arguments.frozen_outline:
        check(utilization <= UTILIZATION + UTILIZATION_TOLERANCE,
              f"starting utilization {100 * utilization:.2f}% in the frozen outline "
              f"(at most {100 * UTILIZATION:.0f} + 1 points)")
        check(abs(sizes["core_width_um"] - FROZEN_CORE[0]) < 0.005 and
              abs(sizes["core_height_um"] - FROZEN_CORE[1]) < 0.005,
              f"core {sizes['core_width_um']:.2f} x {sizes['core_height_um']:.2f} um "
              f"(frozen {FROZEN_CORE[0]} x {FROZEN_CORE[1]})")
        check(abs((die[2] - die[0]) - FROZEN_DIE[0]) < 0.005 and abs((die[3] - die[1]) - FROZEN_DIE[1]) < 0.005,
              f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um (frozen {FROZEN_DIE[0]} x {FROZEN_DIE[1]})")
    else:
        check(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
              f"starting utilization {100 * utilization:.2f}% (target {100 * UTILIZATION:.0f} +- 1 point)")
    rows = design["rows"]
    check(len(rows) > 0, f"{len(rows)} placement rows")
    core = die
    if rows:
        row_x = [int(row[3]) / units for row in rows]
        row_y = [int(row[4]) / units for row in rows]
        row_right = [int(row[3]) / units + int(row[7]) * int(row[11]) / units for row in rows]
        row_height = masters[rows[0][2]]["size"][1]
        core = (min(row_x), min(row_y), max(row_right), max(row_y) + row_height)
        aspect = (core[2] - core[0]) / (core[3] - core[1])
        check(abs(aspect - ASPECT) <= ASPECT * ASPECT_TOLERANCE,
              f"core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, aspect {aspect:.4f} (target 3:2)")
        check(abs((core[2] - core[0]) - sizes["core_width_um"]) < 1 and
              abs((core[3] - core[1]) - sizes["core_height_um"]) < 1,
              "core in the layout matches the floorplan's sizes")
    die_aspect = (die[2] - die[0]) / (die[3] - die[1])
    check(abs(die_aspect - ASPECT) <= ASPECT * 2 * ASPECT_TOLERANCE,
          f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, aspect {die_aspect:.4f}")

    # macros: orientation, rows and keep-outs
    halo = float(settings["MACRO_HALO"])
    check(halo > 0, f"macro keep-out {halo} um")
    macros = sorted(name for name, component in design["components"].items()
                    if masters.get(component["master"], {}).get("class") == "BLOCK")
    check(len(macros) == 8, f"{len(macros)} macros (expected 8)")
    for pattern, orientation, edge in MACRO_ROWS:
        for name in [macro for macro in macros if glob_match(plain(macro), pattern)]:
            component = design["components"][name]
            box = box_of(design, masters, name)
            check(component["orientation"] == orientation,
                  f"{plain(name)} orientation {component['orientation']} (expected {orientation})")
            if edge == "north":
                check(abs(box[3] - core[3]) < 1, f"{plain(name)} on the north edge of the core")
            elif edge == "south":
                check(abs(box[1] - core[1]) < 1, f"{plain(name)} on the south edge of the core")
    south = [box_of(design, masters, name) for name in macros
             if glob_match(plain(name), "*u_capture_ram_*") or glob_match(plain(name), "*u_history_ram_*")]
    state = [box_of(design, masters, name) for name in macros if glob_match(plain(name), "*u_state_ram_*")]
    if south and state:
        channel = min(box[1] for box in state) - max(box[3] for box in south)
        check(abs(channel - CHANNEL) <= CHANNEL_TOLERANCE,
              f"channel between the south rows {channel:.1f} um (target about {CHANNEL})")
        middle = (min(box[0] for box in state) + max(box[2] for box in state)) / 2
        check(abs(middle - (core[0] + core[2]) / 2) <= GCELL / 2 + 0.005,
              f"beam state row centred within half a gcell, middle at {middle:.1f} um")
    boxes = [box_of(design, masters, name) for name in macros]
    intruders = defaultdict(int)
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None or master["class"] == "BLOCK" or component["location"] is None:
            continue
        x, y = component["location"][0] / units, component["location"][1] / units
        width, height = master["size"]
        for macro, box in zip(macros, boxes):
            if x < box[2] + halo and x + width > box[0] - halo and y < box[3] + halo and y + height > box[1] - halo:
                intruders[macro] += 1
    for macro in macros:
        check(intruders[macro] == 0, f"{plain(macro)} keep-out of {halo} um holds {intruders[macro]} cells")

    # pins: side and layer
    allowed_pin_layers = {settings["PIN_LAYER_HORIZONTAL"], settings["PIN_LAYER_VERTICAL"]}
    wrong_side = []
    wrong_layer = []
    for name, pin in design["pins"].items():
        if pin["location"] is None or name in ("VDD", "VSS"):
            continue
        x, y = pin["location"][0] / units, pin["location"][1] / units
        side = min((abs(x - die[0]), "west"), (abs(x - die[2]), "east"),
                   (abs(y - die[1]), "south"), (abs(y - die[3]), "north"))[1]
        expected = next((edge for edge, patterns in PIN_SIDES
                         if any(glob_match(plain(name), pattern) for pattern in patterns)), None)
        if side != expected:
            wrong_side.append(f"{plain(name)} ({side}, expected {expected})")
        if pin["layer"] not in allowed_pin_layers or pin["layer"] not in SIGNAL_LAYERS:
            wrong_layer.append(f"{plain(name)} ({pin['layer']})")
    check(not wrong_side, f"pins on their sides; wrong: {', '.join(wrong_side[:5]) or 'none'}")
    check(not wrong_layer, f"pins on {sorted(allowed_pin_layers)}; wrong: {', '.join(wrong_layer[:5]) or 'none'}")
    check(CHIP_LAYER not in design["special_layers"], f"nothing of the grid on {CHIP_LAYER}")

    spares = set()
    if arguments.spares:
        spares = {name for name in design["components"] if glob_match(plain(name), arguments.spares)}
        used = set(arguments.used)
        check(used <= spares, f"spares used by a fix are spare cells: {', '.join(sorted(used)) or 'none'}"
              f"{'; not found: ' + ', '.join(sorted(used - spares)) if used - spares else ''}")
        spares -= used
        check_spares(design, masters, spares, arguments.spares)
    check_chains(design, masters, settings, spares)

    print(f"{len(failures)} target(s) missed" if failures else "all targets met")
    return 1 if failures else 0


def check_spares(design, masters, spares, pattern):
    """Every input of a spare is on a net that a spare tie cell drives, and no output of one is used."""
    pin_net = {}
    drivers = {}
    users = defaultdict(int)
    for net, connections in design["nets"].items():
        for component, pin in connections:
            pin_net[(component, pin)] = net
            if component != "PIN" and masters[design["components"][component]["master"]]["pins"].get(pin) == "OUTPUT":
                drivers[net] = component
            else:
                users[net] += 1
    ties = {name for name in spares if re.match(r"sg13g2_tie", design["components"][name]["master"])}
    registers = {name for name in spares if design["components"][name]["master"] in
                 set(os.environ["SCAN_TWINS"].split()[1::2])}
    untied = []
    used = []
    for name in sorted(spares - ties):
        for pin, direction in masters[design["components"][name]["master"]]["pins"].items():
            net = pin_net.get((name, pin))
            if direction == "INPUT" and drivers.get(net) not in ties:
                untied.append(f"{plain(name)}/{pin}")
            if direction == "OUTPUT" and net is not None and users[net]:
                used.append(f"{plain(name)}/{pin}")
    check(len(spares) > 0 and registers,
          f"{len(spares)} spare cells named {pattern}, {len(registers)} spare registers, {len(ties)} tie cells")
    check(not untied, f"every spare input on a spare tie; not: {', '.join(untied[:5]) or 'none'}")
    check(not used, f"every spare output open; used: {', '.join(used[:5]) or 'none'}")


def check_chains(design, masters, settings, spares):
    """Trace every chain from scan_in through the scan flops to scan_out, through buffers only."""
    scan_masters = set(settings["SCAN_TWINS"].split()[1::2])
    loads = defaultdict(list)
    driver = {}
    for net, connections in design["nets"].items():
        for component, pin in connections:
            if component == "PIN":
                if design["pins"].get(pin, {}).get("direction") == "INPUT":
                    driver[net] = ("PIN", pin)
                else:
                    loads[net].append(("PIN", pin))
                continue
            master = masters[design["components"][component]["master"]]
            if master["pins"].get(pin) == "OUTPUT":
                driver[net] = (component, pin)
            else:
                loads[net].append((component, pin))
    pin_net = {}
    for net, connections in design["nets"].items():
        for component, pin in connections:
            pin_net[(component, pin)] = net

    def repeater(component):
        """0 for a buffer, 1 for an inverter, None for any other cell."""
        master = design["components"][component]["master"]
        if re.match(r"sg13g2_(buf|dlygate)", master):
            return 0
        if re.match(r"sg13g2_inv", master):
            return 1
        return None

    def output_net(component):
        for pin, direction in masters[design["components"][component]["master"]]["pins"].items():
            if direction == "OUTPUT" and (component, pin) in pin_net:
                return pin_net[(component, pin)]
        return None

    def next_in_chain(net):
        """Scan inputs and scan outputs reached from a net through buffers and inverters, with the
        number of inversions on the way."""
        found = []
        queue = [(net, 0)]
        seen = set()
        while queue:
            current, inversions = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for component, pin in loads[current]:
                if component == "PIN":
                    if plain(pin).startswith("scan_out"):
                        found.append(("PIN", pin, inversions))
                elif pin == "SCD":
                    found.append((component, pin, inversions))
                elif repeater(component) is not None and output_net(component):
                    queue.append((output_net(component), inversions + repeater(component)))
        return found

    gate_cell = settings["CLOCK_GATE_CELL"]
    domain_of_net = {}

    def clock_domain(net):
        path = []
        while net not in domain_of_net:
            path.append(net)
            source = driver.get(net)
            if source is None:
                domain_of_net[net] = None
                break
            component, pin = source
            if component == "PIN":
                domain_of_net[net] = CLOCK_PORTS.get(plain(pin))
                break
            master = design["components"][component]["master"]
            if master == gate_cell:
                net = pin_net.get((component, "CLK"))
            elif re.match(r"sg13g2_(buf|inv|dlygate)", master):
                net = pin_net.get((component, "A"))
            else:
                domain_of_net[net] = None
                break
            if net is None:
                break
        for visited in path:
            domain_of_net[visited] = domain_of_net.get(net)
        return domain_of_net.get(net)

    scan_flops = {name for name, component in design["components"].items()
                  if component["master"] in scan_masters and name not in spares}
    chained = set()
    chains = 0
    for name, pin in sorted(design["pins"].items()):
        if not plain(name).startswith("scan_in"):
            continue
        index = plain(name)[len("scan_in"):].strip("[]")
        flops = []
        net = pin["net"]
        end = None
        broken = None
        while True:
            reached = next_in_chain(net)
            if len(reached) != 1:
                broken = f"{len(reached)} scan inputs behind net {plain(net)}"
                break
            component, scan_pin, inversions = reached[0]
            if inversions % 2:
                broken = f"an inverted shift into {plain(component)}"
                break
            if component == "PIN":
                end = scan_pin
                break
            if component in chained or component in flops:
                broken = f"{plain(component)} reached twice"
                break
            flops.append(component)
            net = pin_net.get((component, "Q"))
            if net is None:
                broken = f"{plain(component)} has no Q net"
                break
        if not flops:
            continue
        chains += 1
        chained.update(flops)
        domains = {clock_domain(pin_net.get((flop, "CLK"))) for flop in flops}
        check(broken is None and end is not None and plain(end) == f"scan_out[{index}]",
              f"chain {index} runs from scan_in[{index}] to {plain(end) if end else broken}")
        check(len(flops) <= CHAIN_LIMIT, f"chain {index} holds {len(flops)} flops (at most {CHAIN_LIMIT})")
        check(len(domains) == 1 and None not in domains,
              f"chain {index} stays in one clock domain: {sorted(str(domain) for domain in domains)}")
        check("stage_1" not in plain(flops[-1]), f"chain {index} ends on {plain(flops[-1])}, no synchronizer's first stage")
    check(chains == CHAINS, f"{chains} scan chains (target {CHAINS})")
    unchained = scan_flops - chained
    check(not unchained, f"every scan flop on a chain; {len(unchained)} left out")
    if spares:
        check(not chained & spares, f"no spare on a chain; {len(chained & spares)} found")


if __name__ == "__main__":
    sys.exit(main())
