#!/usr/bin/env python3
# ==========================================================================
# check_views.py: hand-off views checked against each other
# ==========================================================================

import argparse
import bisect
import os
import re
import struct
import sys

# Model against routed port slack (ps)
TOLERANCE = 10.0

# Hold at FF keeps this much beyond the uncertainty at the block's own
# registers (ps)
HOLD_MARGIN = 6.0


# Outline in um of one block, from the derivation that the floorplan uses:
# the common settings, then those of the block's branch
def outline_size(design):
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "outline.tcl")
    text = open(path).read()
    values = dict(re.findall(r"^set ::outline_(\w+)\s+(\S+)", text, re.M))
    branch = re.search(r"^\s+" + re.escape(design) + r" \{\n(.*?)^\s+\}", text, re.M | re.S)
    if branch:
        values.update(re.findall(r"^\s*set ::outline_(\w+)\s+(\S+)", branch.group(1), re.M))
    for key in ("rows", "sites", "row_height", "site_width"):
        if key not in values:
            sys.exit(f"FAIL    views: {path} sets no outline_{key} for {design}")
    return (round(int(values["sites"]) * float(values["site_width"]), 3),
            round(int(values["rows"]) * float(values["row_height"]), 3))


DIE = outline_size(os.environ.get("BLOCK", "vdec"))

# Period and uncertainty per clock, in ps. The core_clk period is that of
# the grade under check.
def grade_clocks(core_period):
    return {
        "core_clk": {"period": core_period, "uncertainty": 30.0, "hold_uncertainty": 8.0},
        "fab_clk":  {"period": 2000.0,      "uncertainty": 60.0, "hold_uncertainty": 8.0},
    }


# Port budgets: pattern, clock, input delay, output delay (ps), each with a
# minimum of 0. The stream delays are fixed at both grades, and the scan
# budgets are shares of the period of the chain's clock.
def grade_budgets(core_period):
    return [
        (r"ld_valid|ld_data\[\d+\]|res_ready",                 "core_clk", 500.0, None),
        (r"ld_ready|res_valid|res_data\[\d+\]",                "core_clk", None,  450.0),
        (r"ahb_h(sel|addr|trans|write|size|wdata|ready)\b.*",  "fab_clk",  800.0, None),
        (r"ahb_h(readyout|resp|rdata)\b.*",                    "fab_clk",  None,  800.0),
        (r"irq",                                               "fab_clk",  None,  400.0),
        (r"scan_en|scan_in\[[0-7]\]",                          "core_clk", 0.40 * core_period, None),
        (r"scan_out\[[0-7]\]",                                 "core_clk", None, 0.40 * core_period),
        (r"scan_in\[8\]",                                      "fab_clk",  800.0, None),
        (r"scan_out\[8\]",                                     "fab_clk",  None,  800.0),
    ]


CLOCKS  = grade_clocks(1000.0)
BUDGETS = grade_budgets(1000.0)

# scan_en switches only with the clocks stopped or at the shift rate, so its
# setup is read at the shift period with its 40% budget: period, share
SHIFT_RATE_ONLY = {"scan_en": (10000.0, 0.40)}

# Port groups of the reading table: label, direction, pattern
READING_GROUPS = [
    ("ld_valid",    "input",  r"ld_valid"),
    ("ld_data",     "input",  r"ld_data\[\d+\]"),
    ("res_ready",   "input",  r"res_ready"),
    ("ahb inputs",  "input",  r"ahb_h\w+(\[\d+\])?"),
    ("scan_en",     "input",  r"scan_en"),
    ("scan_in",     "input",  r"scan_in\[\d+\]"),
    ("ld_ready",    "output", r"ld_ready"),
    ("res_valid",   "output", r"res_valid"),
    ("res_data",    "output", r"res_data\[\d+\]"),
    ("ahb outputs", "output", r"ahb_h\w+(\[\d+\])?"),
    ("irq",         "output", r"irq"),
    ("scan_out",    "output", r"scan_out\[\d+\]"),
]

# Edges, layers and pin counts of the pin plan
EDGES = [
    (r"ld_.*|res_.*|core_clk|core_rst_n",                 "west",  {"M4"}, 198),
    (r"ahb_.*|irq|fab_clk|fab_rst_n|scan_(in|out)\[8\]",  "north", {"M5"}, 91),
    (r"scan_en|scan_(in|out)\[[0-7]\]",                   "south", {"M5"}, 17),
]
PIN_TABLE_COLUMNS = ("Port", "Edge", "Layer", "Position (um)", "Direction")

RESETS       = {"core_rst_n": "core_clk", "fab_rst_n": "fab_clk"}
BLOCKED      = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_LAYER = "M9"
STRAP_LAYER  = "M8"
OUTPUT_LOAD  = 4.0


class ViewError(Exception):
    pass


# --------------------------------------------------------------------------
# Verdicts
# --------------------------------------------------------------------------

failures = 0


def verdict(passed, key, text):
    global failures
    if not passed:
        failures += 1
    print(f"{'PASS' if passed else 'FAIL'}    {key}: {text}")


def listed(names, limit=8):
    names = sorted(names, key=natural)
    more = f" and {len(names) - limit} more" if len(names) > limit else ""
    return ", ".join(names[:limit]) + more


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def read_text(path):
    if not os.path.isfile(path):
        raise ViewError(f"no such file: {path}")
    with open(path, encoding="utf-8", errors="replace") as handle:
        return handle.read()


# --------------------------------------------------------------------------
# LEF
# --------------------------------------------------------------------------

def parse_lef(path, macro_name):
    tokens = re.sub(r"#[^\n]*", " ", read_text(path)).split()
    macro = None
    position = 0
    while position < len(tokens):
        if tokens[position] == "MACRO" and tokens[position + 1] == macro_name:
            macro = {"size": None, "pins": {}, "obs": {}, "class": None}
            position += 2
            break
        position += 1
    if macro is None:
        raise ViewError(f"{path}: no MACRO {macro_name}")

    def statement():
        nonlocal position
        end = tokens.index(";", position)
        words = tokens[position:end]
        position = end + 1
        return words

    def shapes(stop):
        nonlocal position
        found = []
        layer = None
        while tokens[position] != stop:
            word = tokens[position]
            if word == "LAYER":
                layer = statement()[1]
            elif word == "RECT":
                values = statement()[1:]
                if values and values[0] == "MASK":
                    values = values[2:]
                if len(values) != 4 or layer is None:
                    raise ViewError(f"{path}: bad RECT near token {position}")
                found.append((layer, tuple(float(value) for value in values)))
            elif word in ("POLYGON", "VIA"):
                raise ViewError(f"{path}: {word} shapes are not read")
            else:
                statement()
        position += 1
        return found

    while True:
        word = tokens[position]
        if word == "END" and tokens[position + 1] == macro_name:
            break
        if word == "SIZE":
            words = statement()
            macro["size"] = (float(words[1]), float(words[3]))
        elif word == "CLASS":
            macro["class"] = " ".join(statement()[1:])
        elif word == "PIN":
            name = tokens[position + 1]
            position += 2
            pin = {"direction": None, "use": "SIGNAL", "shapes": []}
            while not (tokens[position] == "END" and tokens[position + 1] == name):
                if tokens[position] == "PORT":
                    position += 1
                    pin["shapes"].extend(shapes("END"))
                elif tokens[position] == "DIRECTION":
                    pin["direction"] = statement()[1].lower()
                elif tokens[position] == "USE":
                    pin["use"] = statement()[1]
                else:
                    statement()
            position += 2
            macro["pins"][name] = pin
        elif word == "OBS":
            position += 1
            for layer, rect in shapes("END"):
                macro["obs"].setdefault(layer, []).append(rect)
        else:
            statement()
    return macro


# --------------------------------------------------------------------------
# DEF pins
# --------------------------------------------------------------------------

ORIENTATIONS = {
    "N":  lambda x, y: (x, y),    "S":  lambda x, y: (-x, -y),
    "W":  lambda x, y: (-y, x),   "E":  lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),   "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),    "FE": lambda x, y: (-y, -x),
}


def parse_def_pins(path):
    if not os.path.isfile(path):
        raise ViewError(f"no such file: {path}")
    units = None
    die = None
    section = []
    with open(path, encoding="utf-8", errors="replace") as handle:
        inside = False
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = numbers
            elif line.startswith("PINS"):
                inside = True
            elif line.startswith("END PINS"):
                break
            elif inside:
                section.append(line)
    if units is None or die is None or not section:
        raise ViewError(f"{path}: no UNITS, DIEAREA or PINS section")

    pins = {}
    for text in " ".join(section).split(";"):
        words = text.split()
        if not words:
            continue
        if words[0] != "-":
            raise ViewError(f"{path}: unparsable pin entry: {' '.join(words[:6])}")
        name = words[1]
        pin = {"direction": None, "use": "SIGNAL", "shapes": []}
        layers = []
        position = 2
        while position < len(words):
            word = words[position]
            if word == "DIRECTION":
                pin["direction"] = words[position + 1].lower()
            elif word == "USE":
                pin["use"] = words[position + 1]
            elif word == "PORT":
                layers.append(None)
            elif word == "LAYER":
                numbers = [float(value) for value in words[position + 2:position + 10] if value not in ("(", ")")]
                if not layers or layers[-1] is not None:
                    layers.append(None)
                layers[-1] = (words[position + 1], numbers[:4])
            elif word in ("FIXED", "PLACED", "COVER"):
                x, y, orientation = float(words[position + 2]), float(words[position + 3]), words[position + 5]
                layer, (x1, y1, x2, y2) = layers[-1]
                corners = [ORIENTATIONS[orientation](px, py) for px, py in ((x1, y1), (x2, y2))]
                xs = [x + cx for cx, _ in corners]
                ys = [y + cy for _, cy in corners]
                pin["shapes"].append((layer, (min(xs) / units, min(ys) / units, max(xs) / units, max(ys) / units)))
            position += 1
        pins[name] = pin
    size = ((die[2] - die[0]) / units, (die[3] - die[1]) / units)
    return size, pins


# --------------------------------------------------------------------------
# Pin table
# --------------------------------------------------------------------------

# Rows of the simple table between the second and third rules
def parse_pin_table(path):
    lines = read_text(path).splitlines()
    rules = [number for number, line in enumerate(lines) if re.fullmatch(r"=+( +=+)*", line)]
    if len(rules) != 3 or tuple(re.split(r"\s{2,}", lines[rules[0] + 1].strip())) != PIN_TABLE_COLUMNS:
        raise ViewError(f"{path}: no table of {', '.join(PIN_TABLE_COLUMNS)}")
    rows = {}
    for number in range(rules[1] + 1, rules[2]):
        cells = lines[number].split()
        if len(cells) != len(PIN_TABLE_COLUMNS):
            raise ViewError(f"{path}:{number + 1}: {len(cells)} cells, not {len(PIN_TABLE_COLUMNS)}")
        port, edge, layer, position, direction = cells
        if port in rows:
            raise ViewError(f"{path}:{number + 1}: {port} listed twice")
        rows[port] = {"edge": edge, "layer": layer, "position": float(position), "direction": direction}
    return rows


# --------------------------------------------------------------------------
# Verilog ports
# --------------------------------------------------------------------------

def parse_verilog_ports(path, module):
    text = read_text(path)
    start = re.search(r"\bmodule\s+" + re.escape(module) + r"\s*\(([^;]*)\)\s*;", text)
    if not start:
        raise ViewError(f"{path}: no module {module}")
    header = [name.strip() for name in start.group(1).split(",") if name.strip()]
    body = text[start.end():text.index("endmodule", start.end())]
    ports = {}
    ranges = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);",
                             body, re.M):
        direction, bus, high, low, names = match.groups()
        for name in (word.strip() for word in names.split(",")):
            if bus:
                ranges[name] = (int(high), int(low))
                step = 1 if int(low) >= int(high) else -1
                for bit in range(int(high), int(low) + step, step):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    declared = {re.sub(r"\[\d+\]$", "", name) for name in ports}
    if declared != set(header):
        raise ViewError(f"{path}: header and declarations differ: {listed(declared ^ set(header))}")
    return ports, ranges


# --------------------------------------------------------------------------
# Liberty
# --------------------------------------------------------------------------

LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    text = read_text(path)
    tokens = []
    position = 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            raise ViewError(f"{path}: unreadable text at offset {position}")
        token = match.group(0)
        position = match.end()
        if token.isspace() or token.startswith("/*") or token == "\\\n":
            continue
        tokens.append(token)

    index = 0

    def expect(token):
        nonlocal index
        if index >= len(tokens) or tokens[index] != token:
            found = tokens[index] if index < len(tokens) else "end of file"
            raise ViewError(f"{path}: expected '{token}', found '{found}' (token {index})")
        index += 1

    def arguments():
        nonlocal index
        expect("(")
        values = []
        while tokens[index] != ")":
            if tokens[index] != ",":
                values.append(tokens[index].strip('"'))
            index += 1
        index += 1
        return values

    def group_body(group):
        nonlocal index
        expect("{")
        while tokens[index] != "}":
            name = tokens[index]
            index += 1
            if tokens[index] == ":":
                index += 1
                words = []
                while tokens[index] != ";":
                    if tokens[index] in ("{", "}"):
                        raise ViewError(f"{path}: attribute {name} has no ';' (token {index})")
                    words.append(tokens[index].strip('"'))
                    index += 1
                index += 1
                group.attributes[name] = " ".join(words)
            elif tokens[index] == "(":
                args = arguments()
                if tokens[index] == "{":
                    child = Group(name, args)
                    group_body(child)
                    group.groups.append(child)
                else:
                    expect(";")
                    group.complex[name] = args
            else:
                raise ViewError(f"{path}: unexpected '{tokens[index]}' after {name} (token {index})")
        index += 1

    try:
        name = tokens[0]
        index = 1
        library = Group(name, arguments())
        group_body(library)
    except IndexError:
        raise ViewError(f"{path}: ends inside a group")
    if library.kind != "library":
        raise ViewError(f"{path}: no library group")
    return library


def liberty_cell(library, name, path):
    cells = [cell for cell in library.find("cell") if cell.args == [name]]
    if len(cells) != 1:
        raise ViewError(f"{path}: no single cell {name}")
    return cells[0]


def liberty_pins(cell, path):
    pins = {}
    ranges = {}
    for pin in cell.find("pin"):
        pins[pin.args[0]] = pin
    for bus in cell.find("bus"):
        name = bus.args[0]
        ranges[name] = None
        for pin in bus.find("pin"):
            if not re.fullmatch(re.escape(name) + r"\[\d+\]", pin.args[0]):
                raise ViewError(f"{path}: bus {name} holds pin {pin.args[0]}")
            pin.attributes.setdefault("direction", bus.attributes.get("direction"))
            pins[pin.args[0]] = pin
        ranges[name] = bus.attributes.get("bus_type")
    return pins, ranges


def bus_ranges(library, type_names):
    ranges = {}
    types = {group.args[0]: group for group in library.find("type")}
    for bus, type_name in type_names.items():
        group = types.get(type_name)
        if group is None:
            ranges[bus] = None
            continue
        ranges[bus] = (int(group.attributes["bit_from"]), int(group.attributes["bit_to"]))
    return ranges


class Table:
    def __init__(self, group, templates, path):
        self.variables = []
        self.indexes = []
        template = templates.get(group.args[0]) if group.args else None
        for number in (1, 2):
            variable = template.attributes.get(f"variable_{number}") if template else None
            index = group.complex.get(f"index_{number}") or (template.complex.get(f"index_{number}") if template else None)
            if variable and index:
                self.variables.append(variable)
                self.indexes.append([float(value) for value in index[0].split(",")])
        rows = group.complex.get("values")
        if not rows:
            raise ViewError(f"{path}: table {group.kind} has no values")
        self.values = [[float(value) for value in row.split(",")] for row in rows]
        if len(self.indexes) == 1 and len(self.values) == 1:
            self.values = [[value] for value in self.values[0]]

    def lookup(self, **points):
        def locate(axis, point):
            if len(axis) == 1:
                return 0, 0, 0.0
            upper = min(max(bisect.bisect_left(axis, point), 1), len(axis) - 1)
            lower = upper - 1
            return lower, upper, (point - axis[lower]) / (axis[upper] - axis[lower])

        if not self.indexes:
            return self.values[0][0]
        spots = [locate(axis, points[variable]) for axis, variable in zip(self.indexes, self.variables)]
        if len(spots) == 1:
            lower, upper, share = spots[0]
            return self.values[lower][0] + share * (self.values[upper][0] - self.values[lower][0])
        (row_low, row_high, row_share), (col_low, col_high, col_share) = spots
        low = self.values[row_low][col_low] + col_share * (self.values[row_low][col_high] - self.values[row_low][col_low])
        high = self.values[row_high][col_low] + col_share * (self.values[row_high][col_high] - self.values[row_high][col_low])
        return low + row_share * (high - low)


def arcs_of(pin):
    arcs = []
    for timing in pin.find("timing"):
        arcs.append({
            "clock": timing.attributes.get("related_pin"),
            "type": timing.attributes.get("timing_type", "combinational"),
            "early": "sdf_cond" in timing.attributes,
            "group": timing,
        })
    return arcs


def worst_arc(arc, kinds, templates, path, pick=max, **points):
    tables = [Table(table, templates, path) for table in arc["group"].groups if table.kind in kinds]
    if not tables:
        raise ViewError(f"{path}: {arc['type']} arc has no {' or '.join(kinds)} table")
    return pick(table.lookup(**points) for table in tables)


# --------------------------------------------------------------------------
# Hand-off constraints and port slack
# --------------------------------------------------------------------------

def parse_sdc(path):
    delays = {}
    limits = {}
    clocks = {}
    derates = {}
    load = None
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if line.startswith("create_clock"):
            match = re.search(r"-name (\S+) -period ([\d.]+)", line)
            clocks.setdefault(match.group(1), {})["period"] = float(match.group(2))
        elif line.startswith("set_clock_uncertainty"):
            words = line.split()
            key = {"-setup": "uncertainty", "-hold": "hold_uncertainty"}.get(words[1])
            if key is None:
                raise ViewError(f"{path}:{number}: uncertainty for neither setup nor hold")
            clocks.setdefault(words[3], {})[key] = float(words[2])
        elif line.startswith(("set_input_delay", "set_output_delay")):
            match = re.match(r"set_(input|output)_delay ([\d.]+) -clock \[get_clocks \{(\S+)\}\] (-max|-min) .*"
                             r"\[get_ports \{(\S+)\}\]$", line)
            if not match:
                raise ViewError(f"{path}:{number}: unparsable port delay")
            direction, value, clock, side, port = match.groups()
            limits.setdefault(port, {})[side[1:]] = (direction, clock, float(value))
        elif line.startswith("set_load") and load is None:
            load = float(line.split()[2])
        elif re.fullmatch(r"set_timing_derate -(early|late) [\d.]+", line.strip()):
            derates[line.split()[1][1:]] = float(line.split()[2])
    if set(derates) != {"early", "late"}:
        raise ViewError(f"{path}: no early or no late derate")
    for port, sides in limits.items():
        if "max" not in sides or "min" not in sides or sides["max"][:2] != sides["min"][:2]:
            raise ViewError(f"{path}: {port} lacks a -max or -min delay of the same clock")
        delays[port] = sides["max"] + (sides["min"][2],)
    return clocks, delays, load, derates


# The report of one corner: clock ports with their mean register arrival,
# and the worst setup and hold path of every port and clock
def parse_port_slack(path, corner):
    clocks = {}
    ports = {}
    found = None
    complete = False
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        try:
            if words == ["end"]:
                complete = True
            elif words[0] == "corner" and len(words) == 2:
                found = words[1]
            elif words[0] == "clock" and len(words) == 6:
                clocks.setdefault(words[1], {}).update(
                    {"early": float(words[3]), "late": float(words[4]), "slew": float(words[5])})
            elif words[0] == "mean" and len(words) == 3:
                clocks.setdefault(words[1], {})["mean"] = float(words[2])
            elif words[0] in ("input", "output") and words[2:] == ["-", "none"]:
                ports.setdefault(words[1], {})
            elif words[0] == "input" and len(words) == 8 and words[3] in ("setup", "hold"):
                ports.setdefault(words[1], {}).setdefault(words[2], {})[words[3]] = {
                    "slack": float(words[4]), "arrival": float(words[5]), "slew": float(words[6]),
                    "crpr": float(words[7])}
            elif words[0] == "output" and len(words) == 7 and words[3] in ("setup", "hold"):
                ports.setdefault(words[1], {}).setdefault(words[2], {})[words[3]] = {
                    "slack": float(words[4]), "latency": float(words[5]), "crpr": float(words[6])}
            else:
                raise ValueError
        except ValueError:
            raise ViewError(f"{path}:{number}: unparsable line: {line.strip()}")
    if not clocks or not ports or not complete:
        raise ViewError(f"{path}: no clock or port lines, or no end line")
    if found != corner:
        raise ViewError(f"{path}: a report of the {found} corner, not the {corner} one")
    for clock, values in clocks.items():
        if set(values) != {"early", "late", "slew", "mean"}:
            raise ViewError(f"{path}: {clock} lacks its port arrival or its mean register arrival")
        # Insertion from the clock pin, as the model counts it
        values["insertion"] = values["mean"] - (values["early"] + values["late"]) / 2
    return clocks, ports


def gds_structures(path):
    if not os.path.isfile(path):
        raise ViewError(f"no such file: {path}")
    names = set()
    referenced = set()
    with open(path, "rb") as handle:
        data = handle.read()
    position = 0
    while position + 4 <= len(data):
        length, record = struct.unpack(">HH", data[position:position + 4])
        if length < 4:
            break
        if record in (0x0606, 0x1206):
            name = data[position + 4:position + length].rstrip(b"\0").decode("ascii", "replace")
            (names if record == 0x0606 else referenced).add(name)
        elif record == 0x0400:
            return names - referenced
        position += length
    raise ViewError(f"{path}: no ENDLIB record")


# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------

def rect_text(rect):
    return "(" + " ".join(f"{value:g}" for value in rect) + ")"


def same_rect(first, second):
    return all(abs(a - b) < 0.0006 for a, b in zip(first, second))


def covers(rect, area):
    return rect[0] <= area[0] + 1e-6 and rect[1] <= area[1] + 1e-6 and rect[2] >= area[2] - 1e-6 and rect[3] >= area[3] - 1e-6


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def edge_of(rect, size):
    touching = []
    if rect[0] <= 1e-6:
        touching.append("west")
    if rect[2] >= size[0] - 1e-6:
        touching.append("east")
    if rect[1] <= 1e-6:
        touching.append("south")
    if rect[3] >= size[1] - 1e-6:
        touching.append("north")
    return touching[0] if len(touching) == 1 else "none"


def check_files(views, design):
    names = [f"{design}{suffix}" for suffix in
             (".gds", ".lef", ".v", "_slow.lib", "_fast.lib", "_slow.spef", "_fast.spef", "_func.sdc", "_shift.sdc")]
    missing = [name for name in names if not os.path.isfile(os.path.join(views, name))
               or os.path.getsize(os.path.join(views, name)) == 0]
    verdict(not missing, "files", f"missing or empty: {listed(missing)}" if missing else f"{len(names)} views in {views}")


def check_lef(lef, def_size, def_pins):
    size = lef["size"]
    verdict(size is not None and same_rect(size, DIE) and same_rect(size, def_size) and lef["class"] == "BLOCK",
            "lef_outline", f"CLASS {lef['class']}, SIZE {size}, die of the DEF {def_size}")

    signals = {name for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    supplies = {name for name in lef["pins"] if name not in signals}

    faults = []
    for name in sorted(signals & set(def_pins), key=natural):
        lef_shapes = lef["pins"][name]["shapes"]
        def_shapes = def_pins[name]["shapes"]
        if len(lef_shapes) != 1 or len(def_shapes) != 1:
            faults.append(f"{name} has {len(lef_shapes)} LEF and {len(def_shapes)} DEF shapes")
            continue
        (lef_layer, lef_rect), (def_layer, def_rect) = lef_shapes[0], def_shapes[0]
        if lef_layer != def_layer or not same_rect(lef_rect, def_rect):
            faults.append(f"{name} {lef_layer} {rect_text(lef_rect)} against {def_layer} {rect_text(def_rect)}")
    extra = signals ^ {name for name, pin in def_pins.items() if pin["use"] not in ("POWER", "GROUND")}
    if extra:
        faults.append(f"in one of LEF and DEF only: {listed(extra)}")
    verdict(not faults, "lef_pin_boxes",
            "; ".join(faults[:6]) if faults else f"{len(signals)} signal pins on the layer and box of the DEF")

    faults = []
    counts = {}
    for name in sorted(signals, key=natural):
        rule = next((rule for rule in EDGES if re.fullmatch(rule[0], name)), None)
        if rule is None:
            faults.append(f"{name} is in no edge group")
            continue
        layer, rect = lef["pins"][name]["shapes"][0]
        counts[rule[1]] = counts.get(rule[1], 0) + 1
        edge = edge_of(rect, size)
        if edge != rule[1] or layer not in rule[2]:
            faults.append(f"{name} on {edge} {layer}, planned {rule[1]} {'/'.join(sorted(rule[2]))}")
    for _, edge, _, count in EDGES:
        if counts.get(edge, 0) != count:
            faults.append(f"{counts.get(edge, 0)} pins on the {edge} edge, planned {count}")
    verdict(not faults, "lef_pin_edges", "; ".join(faults[:6]) if faults else
            ", ".join(f"{edge} {counts.get(edge, 0)}" for _, edge, _, _ in EDGES))

    faults = []
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = lef["pins"].get(name)
        if pin is None or pin["use"] != use:
            faults.append(f"{name} is no {use} pin")
            continue
        layers = {layer for layer, _ in pin["shapes"]}
        if layers != {SUPPLY_LAYER}:
            faults.append(f"{name} on {', '.join(sorted(layers))}")
        lef_shapes = sorted(pin["shapes"])
        def_shapes = sorted(def_pins.get(name, {}).get("shapes", []))
        if len(lef_shapes) != len(def_shapes) or not all(
                first[0] == second[0] and same_rect(first[1], second[1])
                for first, second in zip(lef_shapes, def_shapes)):
            faults.append(f"{name} has {len(lef_shapes)} shapes unlike the {len(def_shapes)} of the DEF")
    if supplies - {"VDD", "VSS"}:
        faults.append(f"other supply pins: {listed(supplies - {'VDD', 'VSS'})}")
    straps = sum(len(lef["pins"].get(name, {"shapes": []})["shapes"]) for name in ("VDD", "VSS"))
    verdict(not faults, "lef_supply", "; ".join(faults) if faults else
            f"VDD and VSS on {straps} {SUPPLY_LAYER} straps, as in the DEF")

    faults = []
    die = (0.0, 0.0) + tuple(size)
    for layer in BLOCKED:
        if not any(covers(rect, die) for rect in lef["obs"].get(layer, [])):
            faults.append(f"{layer} not blocked over the die")
    if not lef["obs"].get(STRAP_LAYER):
        faults.append(f"no {STRAP_LAYER} straps")
    elif any(covers(rect, die) for rect in lef["obs"][STRAP_LAYER]):
        faults.append(f"{STRAP_LAYER} blocked over the whole die")
    supply_shapes = [rect for name in ("VDD", "VSS") for layer, rect in lef["pins"].get(name, {"shapes": []})["shapes"]]
    if any(overlaps(rect, pin) for rect in lef["obs"].get(SUPPLY_LAYER, []) for pin in supply_shapes):
        faults.append(f"{SUPPLY_LAYER} obstruction over the supply pins")
    verdict(not faults, "lef_obstructions", "; ".join(faults) if faults else
            f"{BLOCKED[0]} to {BLOCKED[-1]} over the die, {len(lef['obs'][STRAP_LAYER])} {STRAP_LAYER} straps, "
            f"{SUPPLY_LAYER} left to the pins")

    lef_directions = {name: lef["pins"][name]["direction"] for name in signals}
    return lef_directions


# Centre along the edge: from the south corner on the west and east
# edges, from the west corner on the north and south edges
def edge_position(rect, edge):
    if edge in ("west", "east"):
        return (rect[1] + rect[3]) / 2
    return (rect[0] + rect[2]) / 2


def check_pin_table(lef, path):
    try:
        table = parse_pin_table(path)
    except (ViewError, ValueError) as error:
        verdict(False, "lef_pin_table", f"cannot read the pin table: {error}")
        return

    faults = []
    signals = {name: pin for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(set(signals) | set(table), key=natural):
        if name not in table:
            faults.append(f"{name} is not in the table")
            continue
        if name not in signals:
            faults.append(f"{name} is not a LEF pin")
            continue
        row = table[name]
        shapes = signals[name]["shapes"]
        if len(shapes) != 1:
            faults.append(f"{name} has {len(shapes)} LEF shapes")
            continue
        layer, rect = shapes[0]
        edge = edge_of(rect, lef["size"])
        position = edge_position(rect, edge)
        if (layer, edge, signals[name]["direction"]) != (row["layer"], row["edge"], row["direction"]) or \
                abs(position - row["position"]) > 0.0006:
            faults.append(f"{name} {edge} {layer} at {position:.4f} {signals[name]['direction']}, "
                          f"table {row['edge']} {row['layer']} at {row['position']:.3f} {row['direction']}")
    verdict(not faults, "lef_pin_table", "; ".join(faults[:6]) + (f" ({len(faults)} pins)" if len(faults) > 6 else "")
            if faults else f"{len(table)} rows of {path} on the layer, edge and position of the LEF pins")


def check_ports(lef_directions, netlist, netlist_ranges, liberty_views):
    views = {"LEF": lef_directions, "netlist": netlist}
    for corner, (pins, _) in liberty_views.items():
        views[f"Liberty {corner}"] = {name: pin.attributes.get("direction") for name, pin in pins.items()}
    faults = []
    reference = views["netlist"]
    for view, directions in views.items():
        if view == "netlist":
            continue
        extra = set(directions) - set(reference)
        absent = set(reference) - set(directions)
        flipped = [name for name in set(directions) & set(reference) if directions[name] != reference[name]]
        if extra:
            faults.append(f"{view} only: {listed(extra)}")
        if absent:
            faults.append(f"not in {view}: {listed(absent)}")
        if flipped:
            faults.append(f"{view} direction differs: {listed(flipped)}")
    for corner, (_, ranges) in liberty_views.items():
        bad = [bus for bus in set(ranges) | set(netlist_ranges) if ranges.get(bus) != netlist_ranges.get(bus)]
        if bad:
            faults.append(f"Liberty {corner} bus ranges differ: {listed(bad)}")
    verdict(not faults, "port_names", "; ".join(faults[:6]) if faults else
            f"{len(reference)} ports alike in LEF, netlist and {len(liberty_views)} Liberty views, "
            f"{len(netlist_ranges)} buses of equal range")


def check_liberty(corner, cell, pins, netlist, delays, clock_ports, timed):
    faults = []
    area = float(cell.attributes.get("area", "0"))
    if abs(area - DIE[0] * DIE[1]) > 0.5:
        faults.append(f"area {area:g} um2 is not the die's {DIE[0] * DIE[1]:.1f}")
    leakage = cell.attributes.get("cell_leakage_power")
    if leakage is None or float(leakage) <= 0:
        faults.append("no cell leakage")
    for clock in clock_ports:
        pin = pins.get(clock)
        if pin is None or pin.attributes.get("clock") != "true" or float(pin.attributes.get("capacitance", "0")) <= 0:
            faults.append(f"{clock} is no clock pin with capacitance")
    verdict(not faults, f"liberty_cell_{corner}", "; ".join(faults) if faults else
            f"area {area:g} um2, leakage {float(leakage) * 1e-9:.3f} mW, "
            + ", ".join(f"{clock} {float(pins[clock].attributes['capacitance']):.2f} fF" for clock in clock_ports))

    faults = []
    counted = {"setup": 0, "hold": 0, "output": 0, "untimed": []}
    for name, direction in sorted(netlist.items(), key=lambda item: natural(item[0])):
        if name in clock_ports:
            continue
        if name not in pins:
            faults.append(f"{name} is not in the Liberty view")
            continue
        arcs = arcs_of(pins[name])
        clock = RESETS.get(name) or (delays[name][1] if name in delays else None)
        if name not in timed:
            if arcs:
                faults.append(f"{name} has arcs but no timed path")
            else:
                counted["untimed"].append(name)
            continue
        if clock is None:
            faults.append(f"{name} has no clock in the constraints")
            continue
        types = {arc["type"] for arc in arcs if arc["clock"] == clock}
        if direction == "input":
            need = {"setup_rising"} | (set() if name in RESETS else {"hold_rising"})
            counted["setup"] += "setup_rising" in types
            counted["hold"] += "hold_rising" in types
        else:
            need = {"rising_edge"}
            counted["output"] += "rising_edge" in types
            late = [arc for arc in arcs if arc["type"] == "rising_edge" and not arc["early"]]
            early = [arc for arc in arcs if arc["type"] == "rising_edge" and arc["early"]]
            if not late or not early:
                faults.append(f"{name} lacks its late or early clock-to-output arc")
        if need - types:
            faults.append(f"{name} lacks {', '.join(sorted(need - types))} to {clock}")
    verdict(not faults, f"liberty_arcs_{corner}", "; ".join(faults[:6]) + (f" ({len(faults)} faults)" if len(faults) > 6 else "")
            if faults else
            f"{counted['setup']} setup and {counted['hold']} hold arcs, {counted['output']} outputs with "
            f"clock-to-output, no arc and no timed path at {len(counted['untimed'])} unread inputs "
            f"({listed(counted['untimed'], 4)})")


def check_corners(liberty, netlist):
    faults = []
    names = {corner: entry[0].args[0] for corner, entry in liberty.items()}
    voltages = {corner: float(entry[0].attributes.get("nom_voltage", "0")) for corner, entry in liberty.items()}
    if not voltages["fast"] > voltages["slow"] > 0:
        faults.append(f"nominal voltages {voltages}")
    slower = 0
    outputs = [name for name, direction in netlist.items() if direction == "output"]
    for name in outputs:
        delays = {}
        for corner, (library, _, pins, _) in liberty.items():
            templates = {group.args[0]: group for group in library.find("lu_table_template")}
            late = [arc for arc in arcs_of(pins[name]) if arc["type"] == "rising_edge" and not arc["early"]]
            if late:
                delays[corner] = worst_arc(late[0], ("cell_rise", "cell_fall"), templates, name,
                                           input_net_transition=20.0, total_output_net_capacitance=OUTPUT_LOAD)
        if len(delays) == 2 and delays["fast"] >= delays["slow"]:
            slower += 1
    if slower:
        faults.append(f"{slower} outputs as slow or slower in the fast view")
    verdict(not faults, "liberty_corners", "; ".join(faults) if faults else
            f"{names['slow']} at {voltages['slow']:g} V and {names['fast']} at {voltages['fast']:g} V, "
            f"every clock-to-output faster in the fast view")


# Equal structures of names and numbers, the numbers to 0.01 ps, since the
# budgets are shares of the period
def same_numbers(first, second):
    if isinstance(first, (int, float)) and isinstance(second, (int, float)):
        return abs(first - second) < 0.01
    if isinstance(first, dict) and isinstance(second, dict):
        return first.keys() == second.keys() and all(same_numbers(first[key], second[key]) for key in first)
    if isinstance(first, (tuple, list)) and isinstance(second, (tuple, list)):
        return len(first) == len(second) and all(same_numbers(a, b) for a, b in zip(first, second))
    return first == second


def check_budgets(netlist, sdc_clocks, delays, load):
    faults = []
    for clock, spec in CLOCKS.items():
        if not same_numbers(sdc_clocks.get(clock), spec):
            faults.append(f"{clock} {sdc_clocks.get(clock)} against {spec}")
    for name in sorted(netlist, key=natural):
        if name in CLOCKS or name in RESETS:
            continue
        rule = next((rule for rule in BUDGETS if re.fullmatch(rule[0], name)), None)
        if rule is None:
            faults.append(f"{name} has no budget")
            continue
        kind = "input" if rule[2] is not None else "output"
        expected = (kind, rule[1], rule[2] if kind == "input" else rule[3], 0.0)
        if not same_numbers(delays.get(name), expected) or netlist[name] != kind:
            faults.append(f"{name} {delays.get(name)} against {expected}")
    if load != OUTPUT_LOAD:
        faults.append(f"output load {load} fF against {OUTPUT_LOAD}")
    verdict(not faults, "sdc_budgets", "; ".join(faults[:6]) if faults else
            f"{len(delays)} port delays, each with a minimum of 0, and both clocks of the hand-off "
            f"constraints as specified")


# --------------------------------------------------------------------------
# Port readings on the mean-arrival basis
# --------------------------------------------------------------------------

# The top balances the instance's insertion I like the clock of its own
# registers, so the budgets count from I, while the model arcs count from
# the clock pin. Setup is read on the SS view and hold on the FF view.
def input_readings(clock, spec, budget, arcs, timed, reports, tables):
    slow_clock, fast_clock = reports["slow"][0][clock], reports["fast"][0][clock]
    setup_path, hold_path = timed["slow"]["setup"], timed["fast"]["hold"]
    setup_arc = worst_arc(arcs["slow"]["setup_rising"], ("rise_constraint", "fall_constraint"), *tables["slow"],
                          related_pin_transition=slow_clock["slew"], constrained_pin_transition=setup_path["slew"])
    hold_arc = worst_arc(arcs["fast"]["hold_rising"], ("rise_constraint", "fall_constraint"), *tables["fast"],
                         related_pin_transition=fast_clock["slew"], constrained_pin_transition=hold_path["slew"])
    setup = spec["period"] - spec["uncertainty"] - (slow_clock["insertion"] + budget[0]) - setup_arc
    hold = fast_clock["insertion"] + budget[1] - hold_arc - spec["hold_uncertainty"] - HOLD_MARGIN

    # The routed paths launch at the reference register, late for setup and
    # early for hold, plus the delay and the port driver, and capture
    # through the clock port's driver, which the model leaves out. The
    # timer gives the pessimism removed on a hold path as a negative time.
    setup_launch = setup_path["arrival"] - budget[0]
    hold_launch = hold_path["arrival"] - budget[1]
    setup_expected = setup + slow_clock["insertion"] - setup_launch + slow_clock["early"] + setup_path["crpr"]
    hold_expected = hold + HOLD_MARGIN - fast_clock["insertion"] + hold_launch - fast_clock["late"] - hold_path["crpr"]
    return {"setup": (setup, setup_path["slack"], setup_expected - setup_path["slack"]),
            "hold": (hold, hold_path["slack"], hold_expected - hold_path["slack"]), "release_1_3": None}


def output_readings(clock, spec, budget, arcs, timed, reports, tables, load, derates):
    slow_clock, fast_clock = reports["slow"][0][clock], reports["fast"][0][clock]
    setup_path, hold_path = timed["slow"]["setup"], timed["fast"]["hold"]
    late = worst_arc(arcs["slow"]["late"], ("cell_rise", "cell_fall"), *tables["slow"],
                     input_net_transition=slow_clock["slew"], total_output_net_capacitance=load)
    early = worst_arc(arcs["fast"]["early"], ("cell_rise", "cell_fall"), *tables["fast"], pick=min,
                      input_net_transition=fast_clock["slew"], total_output_net_capacitance=load)

    # Clock-to-output arcs are written without derates, which the instance
    # takes from the derates of the top, so both are read derated.
    setup = spec["period"] + slow_clock["insertion"] - spec["uncertainty"] - budget[0] - late * derates["late"]
    hold = early * derates["early"] - fast_clock["insertion"] - budget[1] - spec["hold_uncertainty"]

    # The routed paths capture at the reference register, with the
    # pessimism of the common clock path removed (negative on a hold path),
    # and launch through the clock port's driver.
    setup_expected = setup - slow_clock["insertion"] + setup_path["latency"] + setup_path["crpr"] - slow_clock["late"]
    hold_expected = hold + fast_clock["insertion"] - hold_path["latency"] - hold_path["crpr"] + fast_clock["early"]
    return {"setup": (setup, setup_path["slack"], setup_expected - setup_path["slack"]),
            "hold": (hold, hold_path["slack"], hold_expected - hold_path["slack"]),
            "release_1_3": spec["period"] - budget[0] - late * derates["late"]}


def check_readings(liberty, lib_paths, netlist, delays, load, derates, reports):
    tables = {corner: ({group.args[0]: group for group in entry[0].find("lu_table_template")}, lib_paths[corner])
              for corner, entry in liberty.items()}
    rows = []
    missing = []
    for name in sorted(netlist, key=natural):
        if name in CLOCKS or name in RESETS or name not in delays:
            continue
        direction, clock, maximum, minimum = delays[name]
        timed = {corner: reports[corner][1].get(name, {}).get(clock, {}) for corner in reports}
        arcs = {}
        for corner, (_, _, pins, _) in liberty.items():
            found = [arc for arc in arcs_of(pins[name]) if arc["clock"] == clock] if name in pins else []
            arcs[corner] = {arc["type"]: arc for arc in found if arc["type"] != "rising_edge"}
            for arc in found:
                if arc["type"] == "rising_edge":
                    arcs[corner]["early" if arc["early"] else "late"] = arc
        if not any(timed.values()) and not any(arcs.values()):
            continue
        need = ("setup_rising", "hold_rising") if direction == "input" else ("late", "early")
        gaps = [f"no {kind} arc at {corner}" for corner, kind in zip(("slow", "fast"), need) if kind not in arcs[corner]]
        gaps += [f"no routed {check} path at {corner}" for corner, check in (("slow", "setup"), ("fast", "hold"))
                 if check not in timed[corner]]
        if gaps:
            missing.append(f"{name} ({', '.join(gaps)})")
            continue
        spec = CLOCKS[clock]
        if direction == "input":
            readings = input_readings(clock, spec, (maximum, minimum), arcs, timed, reports, tables)
        else:
            readings = output_readings(clock, spec, (maximum, minimum), arcs, timed, reports, tables, load, derates)
        if name in SHIFT_RATE_ONLY:
            # Read at the shift rate, with the routed slack and its residual
            # still taken at the grade's period, since both move alike
            setup, routed, residual = readings["setup"]
            shift_period, shift_share = SHIFT_RATE_ONLY[name]
            setup += (shift_period - shift_share * shift_period) - (spec["period"] - maximum)
            readings["setup"] = (setup, routed, residual)
        rows.append(dict(readings, name=name, direction=direction, clock=clock))

    for clock in sorted(CLOCKS):
        print(f"insertion {clock:<9} SS {reports['slow'][0][clock]['insertion']:7.1f} ps   "
              f"FF {reports['fast'][0][clock]['insertion']:7.1f} ps   (mean register arrival from the clock pin)")

    verdict(not missing, "port_coverage", f"arc or path missing: {listed(missing)}" if missing else
            f"{len(rows)} timed ports with arcs in both Liberty views and routed paths at both corners")

    short = [f"{row['name']} {check} {row[check][0]:.1f} ps" for row in rows for check in ("setup", "hold")
             if row[check][0] < 0]
    worst = {check: min(rows, key=lambda row: row[check][0]) for check in ("setup", "hold")} if rows else {}
    verdict(bool(rows) and not short, "port_readings",
            f"{len(short)} readings below 0: " + "; ".join(short[:8]) + (" and more" if len(short) > 8 else "")
            if short else
            f"worst setup at SS {worst['setup']['setup'][0]:.1f} ps at {worst['setup']['name']}, worst hold at FF "
            f"{worst['hold']['hold'][0]:.1f} ps at {worst['hold']['name']}" if rows else "no port timed")

    apart = [(row, check) for row in rows for check in ("setup", "hold") if abs(row[check][2]) > TOLERANCE]
    spread = max(((row, check) for row in rows for check in ("setup", "hold")), key=lambda item: abs(item[0][item[1]][2]),
                 default=None)
    verdict(bool(rows) and not apart, "slack_match",
            "; ".join(f"{row['name']} {check} model {row[check][0]:.1f}, routed {row[check][1]:.1f}, "
                      f"off by {row[check][2]:+.1f} ps" for row, check in apart[:6])
            + (f" ({len(apart)} readings)" if len(apart) > 6 else "") if apart else
            f"every reading within {TOLERANCE:g} ps of the routed slack after the known offsets, largest "
            f"{spread[0][spread[1]][2]:+.1f} ps at {spread[0]['name']} {spread[1]}" if spread else "no port timed")

    print()
    print(f"{'group':<12} {'clock':<9} {'setup SS':<16} {'model':>7} {'routed':>7} {'resid':>6}   "
          f"{'hold FF':<16} {'model':>7} {'routed':>7} {'resid':>6}   {'rel. 1.3':>8}")
    for label, direction, pattern in READING_GROUPS:
        members = [row for row in rows if row["direction"] == direction and re.fullmatch(pattern, row["name"])]
        if not members:
            continue
        setup = min(members, key=lambda row: row["setup"][0])
        hold = min(members, key=lambda row: row["hold"][0])
        old = min((row["release_1_3"] for row in members), default=None) if direction == "output" else None
        print(f"{label:<12} {setup['clock']:<9} {setup['name']:<16} {setup['setup'][0]:7.1f} {setup['setup'][1]:7.1f} "
              f"{setup['setup'][2]:+6.1f}   {hold['name']:<16} {hold['hold'][0]:7.1f} {hold['hold'][1]:7.1f} "
              f"{hold['hold'][2]:+6.1f}   {'-' if old is None else f'{old:.1f}':>8}")
    print()
    print("Model readings in ps, worst member of each group, counted from the mean insertion I. The release 1.3")
    print("column (period - delay - derated arc, no uncertainty) is for information only.")
    print()


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off views against each other.")
    parser.add_argument("--views", default="build/views")
    parser.add_argument("--design", default="vdec")
    parser.add_argument("--def", dest="def_file", default="build/pnr/final.def")
    parser.add_argument("--slack", default="build/pnr/port_slack_slow.rpt", help="routed port slack at the slow corner")
    parser.add_argument("--slack-fast", default="build/pnr/port_slack_fast.rpt", help="routed port slack at the fast corner")
    parser.add_argument("--pin-table", default="doc/pin_table.rst")
    parser.add_argument("--lef", help="LEF in place of the one in --views")
    parser.add_argument("--slow-lib", help="SS Liberty in place of the one in --views")
    parser.add_argument("--core-period", type=float, default=1000.0, help="core_clk period of the grade, ps")
    parser.add_argument("--sdc", help="functional constraints of the grade in place of the one in --views")
    parser.add_argument("--key", default="views", help="name of the verdict line")
    arguments = parser.parse_args()

    global CLOCKS, BUDGETS
    CLOCKS = grade_clocks(arguments.core_period)
    BUDGETS = grade_budgets(arguments.core_period)

    views = arguments.views
    design = arguments.design
    lef_path = arguments.lef or os.path.join(views, f"{design}.lef")
    lib_paths = {"slow": arguments.slow_lib or os.path.join(views, f"{design}_slow.lib"),
                 "fast": os.path.join(views, f"{design}_fast.lib")}

    check_files(views, design)
    try:
        def_size, def_pins = parse_def_pins(arguments.def_file)
        lef = parse_lef(lef_path, design)
        netlist, netlist_ranges = parse_verilog_ports(os.path.join(views, f"{design}.v"), design)
        liberty = {}
        for corner, path in lib_paths.items():
            library = parse_liberty(path)
            cell = liberty_cell(library, design, path)
            pins, types = liberty_pins(cell, path)
            liberty[corner] = (library, cell, pins, bus_ranges(library, types))
        sdc_clocks, delays, load, derates = parse_sdc(arguments.sdc or os.path.join(views, f"{design}_func.sdc"))
        reports = {"slow": parse_port_slack(arguments.slack, "slow"),
                   "fast": parse_port_slack(arguments.slack_fast, "fast")}
        tops = gds_structures(os.path.join(views, f"{design}.gds"))
    except (ViewError, ValueError, KeyError, IndexError) as error:
        verdict(False, "views", f"cannot read the views: {error}")
        print(f"check_views: {failures} failed")
        return 1

    verdict(tops == {design}, "gds_top", f"top cells {listed(tops)}")
    lef_directions = check_lef(lef, def_size, def_pins)
    check_pin_table(lef, arguments.pin_table)
    check_ports(lef_directions, netlist, netlist_ranges,
                {corner: (entry[2], entry[3]) for corner, entry in liberty.items()})

    clock_ports = sorted(CLOCKS)
    timed = {name for _, ports in reports.values() for name, clocks in ports.items() if clocks}
    try:
        for corner, (_, cell, pins, _) in liberty.items():
            check_liberty(corner, cell, pins, netlist, delays, clock_ports, timed)
        check_corners(liberty, netlist)
        check_budgets(netlist, sdc_clocks, delays, load)
        check_readings(liberty, lib_paths, netlist, delays, load, derates, reports)
    except (ViewError, ValueError, KeyError, IndexError) as error:
        verdict(False, "views", f"cannot check the views: {error}")

    print(f"check_views: {failures} failed" if failures else "check_views: every check passed")
    print(f"{'FAIL' if failures else 'PASS'}    {arguments.key}: {failures} of the view checks failed "
          f"at a core_clk period of {arguments.core_period:g} ps")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
