"""Changed logic cones of a resynthesized netlist, written as Tcl lists for the layout's ECO stage.

A register input is changed when the new netlist reaches it from one of the given new input ports through
logic alone. Each such input gets its whole fan-in cone from the new netlist, back to register and macro
outputs and ports, which exist by name in the routed database. Structure alone also reaches registers whose function did not
change; with a reference netlist, those whose cone gives the same values as the reference's on random inputs
keep their old cone. The equivalence check of the final netlist is the proof of the whole result.
"""

import argparse
import random
import re
import sys


def liberty_cells(paths):
    """Output pins and sequential flag of every cell in the Liberty files."""
    cells = {}
    cell = None
    pin = None
    depth = 0
    cell_depth = None
    for path in paths:
        with open(path) as file:
            for line in file:
                text = line.strip()
                match = re.match(r'cell\s*\(\s*"?([\w$]+)"?\s*\)', text)
                if match:
                    cell = match.group(1)
                    cells[cell] = {"outputs": set(), "inputs": set(), "sequential": False, "functions": {}}
                    cell_depth = depth
                match = re.match(r'pin\s*\(\s*"?([\w\[\]$]+)"?\s*\)', text)
                if match and cell:
                    pin = match.group(1)
                match = re.match(r"direction\s*:\s*\"?(\w+)\"?", text)
                if match and cell and pin:
                    kind = "outputs" if match.group(1) == "output" else "inputs"
                    cells[cell][kind].add(pin)
                match = re.match(r'function\s*:\s*"([^"]*)"', text)
                if match and cell and pin:
                    cells[cell]["functions"][pin] = match.group(1)
                if cell and re.match(r"(ff|latch|ff_bank|latch_bank|statetable)\s*\(", text):
                    cells[cell]["sequential"] = True
                if cell and re.match(r"clock_gating_integrated_cell\s*:", text):
                    cells[cell]["sequential"] = True
                depth += text.count("{") - text.count("}")
                if cell is not None and depth <= cell_depth:
                    cell = None
                    pin = None
    return cells


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


def split_bits(text):
    """Nets of a connection, most significant first for a concatenation."""
    text = text.strip()
    if text.startswith("{"):
        inner = text[1:-1]
        parts = []
        for part in re.findall(r"\\\S+\s|[^,\s]+", inner + " "):
            part = part.strip().rstrip(",")
            if part:
                parts.append(net_name(part))
        return parts
    return [net_name(text)]


def read_netlist(path):
    with open(path) as file:
        text = file.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    inputs = set()
    outputs = set()
    instances = {}
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        match = re.match(r"(input|output)\s*(\[(\d+):(\d+)\])?\s*(.+)$", statement, re.S)
        if match:
            names = [name.strip() for name in match.group(5).split(",")]
            for name in names:
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    bits = [f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)]
                else:
                    bits = [name]
                (inputs if match.group(1) == "input" else outputs).update(bits)
            continue
        match = re.match(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*)\)$", statement, re.S)
        if not match or match.group(1) in ("module", "wire"):
            continue
        master = match.group(1)
        name = net_name(match.group(2))
        pins = {}
        for pin, connection in re.findall(r"\.(\w+)\s*\(((?:\{[^}]*\})|[^()]*)\)", match.group(3)):
            bits = split_bits(connection)
            if len(bits) == 1 and not connection.strip().startswith("{"):
                pins[pin] = bits[0]
            else:
                width = len(bits)
                for position, bit in enumerate(bits):
                    pins[f"{pin}[{width - 1 - position}]"] = bit
        instances[name] = (master, pins)
    return inputs, outputs, instances


def net_ends(instances, cells):
    """Driver of each net, and the cell pins that each net loads."""
    driver = {}
    loads = {}
    for name, (master, pins) in instances.items():
        info = cells.get(master)
        for pin, net in pins.items():
            if info is not None and pin.split("[")[0] in info["outputs"]:
                driver[net] = (name, pin)
            elif info is None and pin.startswith(("A_DOUT", "B_DOUT")):
                driver[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    return driver, loads


def cone_value(net, instances, driver, inputs, cells, leaf_values, mask, memo):
    """Bit-parallel value of a net, from random values of its cone's leaves."""
    if net in memo:
        return memo[net]
    source = driver.get(net)
    if net in inputs or source is None or cells.get(instances[source[0]][0], {}).get("sequential", True):
        key = ("port", net) if net in inputs or source is None else ("pin",) + source
        if key not in leaf_values:
            leaf_values[key] = random.getrandbits(mask.bit_length())
        memo[net] = leaf_values[key]
        return memo[net]
    name, pin = source
    master, pins = instances[name]
    function = cells[master]["functions"][pin]
    values = {}
    for input_pin, input_net in pins.items():
        if input_pin not in cells[master]["outputs"]:
            values[input_pin] = cone_value(input_net, instances, driver, inputs, cells, leaf_values, mask, memo)
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b0\b", "0", re.sub(r"\b1\b", "MASK", expression))
    memo[net] = eval(expression, {"MASK": mask}, values) & mask
    return memo[net]


def changed_roots(roots, instances, driver, inputs, cells, reference_path, vectors):
    """Register inputs whose cone differs from the reference netlist's on random leaf values."""
    reference_inputs, _, reference_instances = read_netlist(reference_path)
    reference_driver, _ = net_ends(reference_instances, cells)
    random.seed(1)
    mask = (1 << 64) - 1
    changed = set()
    for name, pin in sorted(roots):
        if name not in reference_instances or pin not in reference_instances[name][1]:
            changed.add((name, pin))
            continue
        for _ in range(max(1, vectors // 64)):
            leaf_values = {}
            new_value = cone_value(instances[name][1][pin], instances, driver, inputs, cells, leaf_values, mask, {})
            old_value = cone_value(reference_instances[name][1][pin], reference_instances, reference_driver,
                                   reference_inputs, cells, leaf_values, mask, {})
            if new_value != old_value:
                changed.add((name, pin))
                break
    for name, pin in sorted(roots - changed):
        print(f"eco_cones: {name}/{pin} keeps its cone: same values as the reference on {vectors} vectors")
    return changed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--new-input", nargs="+", required=True, help="input ports that the patch reads anew")
    parser.add_argument("--reference", help="synthesized netlist of the unpatched RTL")
    parser.add_argument("--vectors", type=int, default=4096, help="random vectors for the reference comparison")
    parser.add_argument("--prefix", required=True, help="name prefix of the new cells and nets")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    cells = liberty_cells(args.liberty)
    inputs, outputs, instances = read_netlist(args.netlist)

    driver, loads = net_ends(instances, cells)

    def combinational(name):
        info = cells.get(instances[name][0])
        return info is not None and not info["sequential"]

    missing = [port for port in args.new_input if port not in inputs]
    if missing:
        sys.exit(f"eco_cones: {' '.join(missing)} are no inputs of the netlist")

    # register and macro inputs that the new inputs reach through logic
    roots = set()
    seen_nets = set()
    reached_outputs = set()
    queue = list(args.new_input)
    while queue:
        net = queue.pop()
        if net in seen_nets:
            continue
        seen_nets.add(net)
        if net in outputs:
            reached_outputs.add(net)
        for name, pin in loads.get(net, []):
            if combinational(name):
                master, pins = instances[name]
                for output in cells[master]["outputs"]:
                    if output in pins:
                        queue.append(pins[output])
            else:
                roots.add((name, pin))
    if reached_outputs:
        sys.exit(f"eco_cones: the new inputs reach output ports {' '.join(sorted(reached_outputs))}, "
                 "which this stage does not rewire")
    if not roots:
        sys.exit("eco_cones: the new inputs reach no register")

    if args.reference:
        roots = changed_roots(roots, instances, driver, inputs, cells, args.reference, args.vectors)

    # fan-in cones of those inputs, back to registers, macros and ports
    cone_cells = set()
    leaves = {}
    cone_sizes = {}
    for name, pin in sorted(roots):
        members = set()
        visited = set()
        stack = [instances[name][1][pin]]
        while stack:
            net = stack.pop()
            if net in visited:
                continue
            visited.add(net)
            if net in inputs:
                leaves[net] = ("port", net)
                continue
            source = driver.get(net)
            if source is None:
                sys.exit(f"eco_cones: net {net} has no driver")
            cell, cell_pin = source
            if not combinational(cell):
                leaves[net] = ("pin", cell, cell_pin)
                continue
            members.add(cell)
            master, pins = instances[cell]
            for input_pin, input_net in pins.items():
                if input_pin not in cells[master]["outputs"]:
                    stack.append(input_net)
        cone_cells.update(members)
        cone_sizes[(name, pin)] = len(members)

    def tcl(text):
        return "{" + text + "}"

    with open(args.output, "w") as file:
        file.write("# generated by scripts/eco_cones.py from the patched RTL's netlist\n")
        file.write(f"set eco_prefix {tcl(args.prefix)}\n")
        file.write("set eco_roots [list \\\n")
        for name, pin in sorted(roots):
            file.write(f"  [list {tcl(name)} {pin} {tcl(instances[name][1][pin])}] \\\n")
        file.write("]\n")
        file.write("set eco_leaves [list \\\n")
        for net, leaf in sorted(leaves.items()):
            file.write(f"  [list {tcl(net)} {leaf[0]} {' '.join(tcl(part) for part in leaf[1:])}] \\\n")
        file.write("]\n")
        file.write("set eco_cells [list \\\n")
        for name in sorted(cone_cells):
            master, pins = instances[name]
            connections = " ".join(f"{pin} {tcl(net)}" for pin, net in sorted(pins.items()))
            file.write(f"  [list {tcl(name)} {master} [list {connections}]] \\\n")
        file.write("]\n")

    print(f"eco_cones: {len(roots)} register inputs reached from {' '.join(args.new_input)}")
    for (name, pin), size in sorted(cone_sizes.items()):
        print(f"eco_cones:   {name}/{pin} {size} cells")
    print(f"eco_cones: {len(cone_cells)} cells, {len(leaves)} leaves "
          f"({sum(1 for leaf in leaves.values() if leaf[0] == 'port')} ports)")


if __name__ == "__main__":
    main()
