"""Readers for the views of the hand-off: DEF, LEF, Verilog ports and Liberty."""

import re


class ViewError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def expand(name, msb, lsb):
    if msb is None:
        return [name]
    step = -1 if msb > lsb else 1
    return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


# verilog

def read_ports(path, top):
    """{port bit: direction} of the top module, from its declarations."""
    with open(path) as netlist:
        text = netlist.read()
    start = re.search(rf"\bmodule\s+{re.escape(top)}\b", text)
    if not start:
        raise ViewError(f"{path}: no module {top}")
    end = text.find("endmodule", start.end())
    body = text[start.end():end]
    ports = {}
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", re.M)
    for match in declaration.finditer(body):
        direction, msb, lsb, names = match.groups()
        for name in names.split(","):
            name = name.strip()
            bits = expand(name, int(msb), int(lsb)) if msb is not None else [name]
            for bit in bits:
                ports[bit] = direction
    if not ports:
        raise ViewError(f"{path}: module {top} declares no ports")
    return ports


# def

def def_sections(path, wanted):
    """Lines of the named sections, streamed; the header lines (DIEAREA, UNITS) under 'HEADER'."""
    found = {name: [] for name in wanted}
    section = "HEADER"
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if not words:
                continue
            if section == "HEADER" and words[0] in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS", "VIAS",
                                                    "NONDEFAULTRULES", "BLOCKAGES", "ROW", "TRACKS", "GCELLGRID"):
                if words[0] not in ("ROW", "TRACKS", "GCELLGRID"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = "BODY"
                continue
            if section == "BODY":
                if words[0] in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS", "VIAS", "NONDEFAULTRULES", "BLOCKAGES"):
                    section = words[0]
                continue
            if section in found:
                found[section].append(line)
    return found


def def_header(lines):
    units = die = None
    for line in lines:
        words = line.split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = int(words[3])
        elif words and words[0] == "DIEAREA":
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            die = tuple(numbers[:4])
    if units is None or die is None:
        raise ViewError("DEF has no UNITS or DIEAREA")
    return units, die


def statements(lines):
    """The statements of a section, each '- NAME ...' joined up to its ';'."""
    current = []
    for line in lines:
        text = line.strip()
        if text.startswith("- "):
            current = [text]
        elif current:
            current.append(text)
        if current and text.endswith(";"):
            yield " ".join(current)
            current = []


def def_pins(lines, units):
    """{pin: {'net', 'direction', 'use', 'shapes': [(layer, x1, y1, x2, y2) in um]}}."""
    pins = {}
    for statement in statements(lines):
        name = plain(statement.split()[1])
        direction = re.search(r"\+ DIRECTION (\w+)", statement)
        use = re.search(r"\+ USE (\w+)", statement)
        net = re.search(r"\+ NET (\S+)", statement)
        pin = {"net": plain(net.group(1)) if net else name,
               "direction": direction.group(1) if direction else "",
               "use": use.group(1) if use else "SIGNAL", "shapes": []}
        for port in statement.split("+ PORT")[1:] if "+ PORT" in statement else [statement]:
            layers = re.findall(r"\+ LAYER (\S+) (?:\+ \w+ \S+ )?\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if not place:
                raise ViewError(f"DEF pin {name} is not placed")
            x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
            if orient != "N":
                raise ViewError(f"DEF pin {name} has orientation {orient}, which this reader does not turn")
            for layer, x1, y1, x2, y2 in layers:
                pin["shapes"].append((layer, (x + int(x1)) / units, (y + int(y1)) / units,
                                      (x + int(x2)) / units, (y + int(y2)) / units))
        pins[name] = pin
    return pins


def special_wires(lines, units, layer):
    """Rectangles (um) of the special wires on one layer; ends are flush, as the grid writes them."""
    rectangles = []
    pattern = re.compile(rf"(?:ROUTED|NEW) {re.escape(layer)} (\d+)(?: \+ SHAPE \w+)? \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)")
    for line in lines:
        for width, x1, y1, x2, y2 in pattern.findall(line):
            half = int(width) / 2
            x1, y1 = int(x1), int(y1)
            x2 = x1 if x2 == "*" else int(x2)
            y2 = y1 if y2 == "*" else int(y2)
            if x1 == x2:
                box = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
            else:
                box = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
            rectangles.append(tuple(value / units for value in box))
    return rectangles


def def_components(lines):
    masters = {}
    for line in lines:
        words = line.split()
        if len(words) >= 3 and words[0] == "-":
            masters[words[1]] = words[2]
    return masters


def port_connections(lines):
    """{port: [(instance, pin)]} for the nets that reach a top pin."""
    connections = {}
    current = None
    for line in lines:
        text = line.strip()
        if text.startswith("- "):
            current = [text]
        elif current is not None:
            if text.startswith("+") or text.startswith("NEW"):
                current = finish_net(current, connections)
                continue
            current.append(text)
        if current is not None and ("+" in text or text.endswith(";")):
            current = finish_net(current, connections)
    return connections


def finish_net(parts, connections):
    text = " ".join(parts).split(" + ")[0].rstrip(";")
    pairs = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text)
    ports = [plain(pin) for instance, pin in pairs if instance == "PIN"]
    for port in ports:
        connections[port] = [(instance, pin) for instance, pin in pairs if instance != "PIN"]
    return None


# lef

def lef_antenna(paths):
    """{(macro, pin): (gate area, diffusion area)}, the largest figure that each pin lists on any layer."""
    figures = {}
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                    figures.setdefault((macro, pin), [0.0, 0.0])
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif pin and words[0] == "ANTENNAGATEAREA":
                    entry = figures[(macro, pin)]
                    entry[0] = max(entry[0], float(words[1]))
                elif pin and words[0] == "ANTENNADIFFAREA":
                    entry = figures[(macro, pin)]
                    entry[1] = max(entry[1], float(words[1]))
    return {key: tuple(value) for key, value in figures.items()}


def read_abstract(path):
    """The one macro of an abstract: name, size, pins with direction, use, shapes and antenna lines, obstructions."""
    macro = {"name": None, "size": None, "pins": {}, "obstructions": {}}
    pin = None
    layer = None
    in_obstruction = False
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro["name"] = words[1]
            elif words[0] == "SIZE" and macro["name"] and pin is None:
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"direction": "", "use": "SIGNAL", "shapes": [], "gate": 0.0, "diffusion": 0.0}
                macro["pins"][words[1]] = pin
                pin_name = words[1]
            elif words[0] == "OBS":
                in_obstruction = True
            elif words[0] == "END":
                if pin is not None and len(words) > 1 and words[1] == pin_name:
                    pin = None
                elif in_obstruction and len(words) == 1:
                    in_obstruction = False
                layer = None if len(words) == 1 and not in_obstruction else layer
            elif words[0] == "LAYER":
                layer = words[1]
                if in_obstruction:
                    macro["obstructions"].setdefault(layer, [])
            elif words[0] == "RECT" and layer:
                box = tuple(float(value) for value in words[1:5])
                if in_obstruction:
                    macro["obstructions"][layer].append(box)
                elif pin is not None:
                    pin["shapes"].append((layer, *box))
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif pin is not None and words[0] == "ANTENNAGATEAREA":
                pin["gate"] += float(words[1])
            elif pin is not None and words[0] == "ANTENNADIFFAREA":
                pin["diffusion"] += float(words[1])
    if macro["name"] is None or macro["size"] is None:
        raise ViewError(f"{path}: no macro with a size")
    return macro


# liberty

def tokens(text):
    pattern = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    return pattern.findall(text)


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(text):
    """A small parser of Liberty's groups and attributes; complex attributes keep their argument lists."""
    words = tokens(text)
    position = 0

    def unquote(word):
        return word[1:-1] if word.startswith('"') else word

    def arguments():
        nonlocal position
        values = []
        position += 1
        while words[position] != ")":
            if words[position] != ",":
                values.append(unquote(words[position]))
            position += 1
        position += 1
        return values

    def group_body(group, outermost=False):
        nonlocal position
        while position < len(words):
            word = words[position]
            if word == "}":
                position += 1
                return group
            name = word
            position += 1
            if words[position] == ":":
                position += 1
                value = []
                while words[position] != ";":
                    value.append(unquote(words[position]))
                    position += 1
                position += 1
                group.attributes[name] = " ".join(value)
            elif words[position] == "(":
                values = arguments()
                if position < len(words) and words[position] == "{":
                    position += 1
                    group.groups.append(group_body(Group(name, values)))
                else:
                    if position < len(words) and words[position] == ";":
                        position += 1
                    group.attributes.setdefault(name, []).append(values)
            else:
                raise ViewError(f"Liberty: unexpected '{words[position]}' after '{name}'")
        if not outermost:
            raise ViewError("Liberty: a group is not closed")
        return group

    root = Group("root", [])
    try:
        group_body(root, outermost=True)
    except IndexError:
        raise ViewError("Liberty: the file ends inside a statement")
    libraries = root.find("library")
    if len(libraries) != 1:
        raise ViewError("Liberty: expected one library group")
    return libraries[0]


def read_liberty_cell(path, cell_name=None):
    with open(path) as liberty:
        library = parse_liberty(liberty.read())
    cells = library.find("cell")
    if cell_name is not None:
        cells = [cell for cell in cells if cell.names and cell.names[0] == cell_name]
    if len(cells) != 1:
        raise ViewError(f"{path}: expected one cell{' ' + cell_name if cell_name else ''}, found {len(cells)}")
    return library, cells[0]


def cell_pins(cell):
    """{pin bit: group} with the pins of buses expanded by their own pin groups."""
    pins = {}
    for pin in cell.find("pin"):
        pins[pin.names[0]] = pin
    for bus in cell.find("bus"):
        for pin in bus.find("pin"):
            pins[pin.names[0]] = pin
    return pins


def table(group, templates):
    """(index_1, index_2, rows) of a table group; a scalar table is one value."""
    values = [[float(value) for value in row.split(",")] for row in group.attributes["values"][0]]
    template = templates.get(group.names[0] if group.names else "scalar")
    index_1 = index_2 = None
    if "index_1" in group.attributes:
        index_1 = [float(value) for value in group.attributes["index_1"][0][0].split(",")]
    elif template is not None and "index_1" in template.attributes:
        index_1 = [float(value) for value in template.attributes["index_1"][0][0].split(",")]
    if "index_2" in group.attributes:
        index_2 = [float(value) for value in group.attributes["index_2"][0][0].split(",")]
    elif template is not None and "index_2" in template.attributes:
        index_2 = [float(value) for value in template.attributes["index_2"][0][0].split(",")]
    variables = []
    if template is not None:
        variables = [template.attributes.get("variable_1"), template.attributes.get("variable_2")]
    return index_1, index_2, values, variables


def interpolate(axis, value):
    """The two indices around value and the weight of the second; clamped to the table's range."""
    if axis is None or len(axis) == 1:
        return 0, 0, 0.0
    if value <= axis[0]:
        return 0, 1, 0.0
    if value >= axis[-1]:
        return len(axis) - 2, len(axis) - 1, 1.0
    for upper in range(1, len(axis)):
        if value <= axis[upper]:
            lower = upper - 1
            return lower, upper, (value - axis[lower]) / (axis[upper] - axis[lower])
    raise ViewError("unreachable")


def lookup(index_1, index_2, rows, first, second):
    low_1, high_1, weight_1 = interpolate(index_1, first)
    if len(rows) == 1 and index_2 is None and len(rows[0]) > 1:
        row = rows[0]
        return row[low_1] + (row[high_1] - row[low_1]) * weight_1
    low_2, high_2, weight_2 = interpolate(index_2, second)

    def at(row, column):
        return rows[row][column] if len(rows[row]) > column else rows[row][0]

    top = at(low_1, low_2) + (at(low_1, high_2) - at(low_1, low_2)) * weight_2
    bottom = at(high_1, low_2) + (at(high_1, high_2) - at(high_1, low_2)) * weight_2
    return top + (bottom - top) * weight_1


def templates_of(library):
    return {group.names[0]: group for group in library.find("lu_table_template")}


class Tally:
    """Prints each check as ok or FAIL and counts them."""

    def __init__(self):
        self.passes = 0
        self.failures = []

    def __call__(self, condition, message):
        print(("ok    " if condition else "FAIL  ") + message)
        if condition:
            self.passes += 1
        else:
            self.failures.append(message)

    def summary(self, name):
        print(f"{name}: {self.passes} passed, {len(self.failures)} failed")
        return 1 if self.failures else 0
