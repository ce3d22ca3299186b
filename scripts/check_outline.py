#!/usr/bin/env python3
# ==========================================================================
# check_outline.py: final GDS and DEF shapes inside the die
# ==========================================================================

import argparse
import os
import re
import sys

# Kit views for cell sizes, layer widths and vias
LEF_DIR   = "platforms/asap7/lef"
LEF_FILES = (["asap7_tech_1x_201209.lef"]
             + [f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]
             + [f"{master}.lef" for master in ("fakeram_256x64", "fakeram7_128x64", "fakeram_256x128", "fakeram7_64x256")])

EXAMPLES = 12
FAULT_STEP = 0.1

# Corner maps of the eight orientations
ORIENTS = {
    "N":  lambda x, y: (x, y),
    "S":  lambda x, y: (-x, -y),
    "W":  lambda x, y: (-y, x),
    "E":  lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (-y, -x),
    "FW": lambda x, y: (y, x),
}
TURNED = {"E", "W", "FE", "FW"}


class ReadError(Exception):
    pass


def number(word):
    try:
        return int(word)
    except ValueError:
        try:
            return float(word)
        except ValueError:
            raise ReadError(f"number expected, found '{word}'") from None


def oriented(box, orient):
    if orient not in ORIENTS:
        raise ReadError(f"unknown orientation '{orient}'")
    turn = ORIENTS[orient]
    x1, y1 = turn(box[0], box[1])
    x2, y2 = turn(box[2], box[3])
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def moved(box, x, y):
    return (box[0] + x, box[1] + y, box[2] + x, box[3] + y)


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def union(first, second):
    if first is None:
        return second
    return (min(first[0], second[0]), min(first[1], second[1]),
            max(first[2], second[2]), max(first[3], second[3]))


# --------------------------------------------------------------------------
# Tally of shapes outside
# --------------------------------------------------------------------------

class Tally:
    def __init__(self, die, scale):
        self.die = die
        self.scale = scale
        self.count = 0
        self.groups = {}
        self.worst = 0.0
        self.extent = None
        self.examples = {}
        self.cells = {}

    def add(self, group, name, box, cell=None):
        over = max(self.die[0] - box[0], self.die[1] - box[1], box[2] - self.die[2], box[3] - self.die[3])
        if over <= 0:
            return
        self.count += 1
        self.groups[group] = self.groups.get(group, 0) + 1
        self.worst = max(self.worst, over / self.scale)
        self.extent = union(self.extent, box)
        if cell is not None:
            self.cells[cell] = self.cells.get(cell, 0) + 1
        if group not in self.examples:
            self.examples[group] = (name, box)

    def microns(self, box):
        return "(" + " ".join(f"{value / self.scale:.3f}" for value in box) + ")"

    def report(self, title, unit):
        print(f"{title:<4} {self.count:>8} {unit} outside, worst {self.worst:.3f} um")
        if not self.count:
            return
        print(f"     extent   {self.microns(self.extent)}")
        groups = sorted(self.groups, key=natural)
        for group in groups:
            print(f"     {group:<24} {self.groups[group]:>8}")
        if self.cells:
            ranked = sorted(self.cells.items(), key=lambda item: -item[1])
            print(f"     in {len(ranked)} cells, most in " + ", ".join(f"{cell} {count}" for cell, count in ranked[:4]))
        for group in groups[:EXAMPLES]:
            name, box = self.examples[group]
            print(f"     example  {group:<24} {name} {self.microns(box)}")


# --------------------------------------------------------------------------
# LEF
# --------------------------------------------------------------------------

def read_text(path):
    if not os.path.isfile(path):
        raise ReadError(f"no such file: {path}")
    with open(path, encoding="utf-8", errors="replace") as handle:
        return handle.read()


def block(keyword, text):
    pattern = rf"^[ \t]*{keyword}[ \t]+(\S+)[^;\n]*\n(.*?)^[ \t]*END[ \t]+\1[ \t]*$"
    return re.finditer(pattern, text, re.M | re.S)


def read_lef(paths):
    lef = {"layers": {}, "vias": {}, "sites": {}, "macros": {}}
    size = re.compile(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;")
    for path in paths:
        text = re.sub(r'#[^\n]*|"[^"]*"', " ", read_text(path))
        for match in block("LAYER", text):
            body = match.group(2)
            kind = re.search(r"^\s*TYPE\s+(\S+)\s*;", body, re.M)
            width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
            lef["layers"][match.group(1)] = (kind.group(1) if kind else None,
                                             float(width.group(1)) if width else None)
        for match in block("VIA", text):
            shapes = []
            layer = None
            for word, values in re.findall(r"^\s*(LAYER|RECT|POLYGON)\s+([^;]*);", match.group(2), re.M):
                values = values.split()
                if word == "LAYER":
                    layer = values[0]
                    continue
                if values[:1] == ["MASK"]:
                    values = values[2:]
                points = [float(value) for value in values]
                xs, ys = points[0::2], points[1::2]
                shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
            lef["vias"][match.group(1)] = shapes
        for keyword, table in (("SITE", "sites"), ("MACRO", "macros")):
            for match in block(keyword, text):
                found = size.search(match.group(2))
                if found:
                    lef[table][match.group(1)] = (float(found.group(1)), float(found.group(2)))
    return lef


# --------------------------------------------------------------------------
# DEF reader
# --------------------------------------------------------------------------

WORDS = re.compile(r'"(?:[^"\\]|\\.)*"|#.*|\S+')


def def_tokens(path):
    if not os.path.isfile(path):
        raise ReadError(f"no such file: {path}")
    with open(path, encoding="utf-8", errors="replace") as handle:
        for line in handle:
            if '"' in line or "#" in line:
                for word in WORDS.findall(line):
                    if word.startswith("#"):
                        break
                    if word.startswith('"') and (len(word) < 2 or not word.endswith('"')):
                        raise ReadError(f"string across lines: {line.strip()}")
                    yield word
            else:
                yield from line.split()


class Tokens:
    def __init__(self, path):
        self.words = def_tokens(path)

    def next(self):
        word = next(self.words, None)
        if word is None:
            raise ReadError("the DEF ends before END DESIGN")
        return word

    def statement(self):
        words = []
        for word in self.words:
            if word == ";":
                return words
            words.append(word)
        raise ReadError("the DEF ends inside a statement")


def points(words, k, last=None):
    """Points from k on, '*' repeating the coordinate before."""
    found = []
    while k < len(words) and words[k] == "(":
        if words[k + 3] != ")":
            raise ReadError(f"point expected at '{' '.join(words[k:k + 5])}'")
        x = last[0] if words[k + 1] == "*" else number(words[k + 1])
        y = last[1] if words[k + 2] == "*" else number(words[k + 2])
        last = (x, y)
        found.append(last)
        k += 4
    return found, k


def bounds(found):
    xs = [point[0] for point in found]
    ys = [point[1] for point in found]
    return (min(xs), min(ys), max(xs), max(ys))


class DefReader:
    def __init__(self, path, lef):
        self.path = path
        self.lef = lef
        self.scale = None
        self.die = None
        self.tally = None
        self.vias = {}
        self.rules = {}
        self.objects = 0

    # Header and sections

    def read(self):
        tokens = Tokens(self.path)
        readers = {
            "VIAS": self.via, "NONDEFAULTRULES": self.rule, "REGIONS": self.region,
            "COMPONENTS": self.component, "PINS": self.pin, "BLOCKAGES": self.blockage,
            "SPECIALNETS": self.special_net, "NETS": self.net, "FILLS": self.fill, "SLOTS": self.fill,
        }
        skipped = {"GROUPS", "SCANCHAINS", "PROPERTYDEFINITIONS", "PINPROPERTIES", "STYLES"}
        ignored = {"VERSION", "NAMESCASESENSITIVE", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY",
                   "HISTORY", "TRACKS", "GCELLGRID", "COMPONENTMASKSHIFT"}
        while True:
            word = tokens.next()
            if word == "END":
                closing = tokens.next()
                if closing != "DESIGN":
                    raise ReadError(f"END {closing} outside its section")
                break
            if word in readers:
                if self.tally is None:
                    raise ReadError(f"{word} before UNITS and DIEAREA")
                declared = tokens.statement()
                self.section(tokens, word, readers[word], declared)
            elif word in skipped:
                while not (tokens.next() == "END" and tokens.next() == word):
                    pass
            elif word in ignored:
                tokens.statement()
            elif word == "UNITS":
                words = tokens.statement()
                if words[:2] != ["DISTANCE", "MICRONS"] or len(words) != 3:
                    raise ReadError(f"UNITS {' '.join(words)}")
                self.scale = number(words[2])
            elif word == "DIEAREA":
                self.die_area(tokens.statement())
            elif word == "ROW":
                if self.tally is None:
                    raise ReadError("ROW before UNITS and DIEAREA")
                self.row(tokens.statement())
            elif word == "BEGINEXT":
                while tokens.next() != "ENDEXT":
                    pass
            else:
                raise ReadError(f"statement {word} is not read")
        if self.tally is None:
            raise ReadError("no UNITS or DIEAREA")
        return self.tally

    def section(self, tokens, name, reader, declared):
        if len(declared) != 1:
            raise ReadError(f"{name} {' '.join(declared)}")
        found = 0
        while True:
            word = tokens.next()
            if word == "END":
                closing = tokens.next()
                if closing != name:
                    raise ReadError(f"{name} closed by END {closing}")
                if found != number(declared[0]):
                    raise ReadError(f"{name} holds {found} statements, not {declared[0]}")
                return
            if word != "-":
                raise ReadError(f"{name}: statement starts with '{word}'")
            words = tokens.statement()
            try:
                reader(words)
            except (IndexError, ValueError, TypeError):
                raise ReadError(f"{name}: cannot read '{' '.join(words[:12])} ...'") from None
            self.objects += 1
            found += 1

    def die_area(self, words):
        if self.scale is None:
            raise ReadError("DIEAREA before UNITS")
        corners, end = points(words, 0)
        if end != len(words):
            raise ReadError(f"DIEAREA {' '.join(words)}")
        box = bounds(corners)
        rectangle = len(corners) == 2 or (len(corners) == 4 and all(
            x in (box[0], box[2]) and y in (box[1], box[3]) for x, y in corners)
            and len(set(corners)) == 4)
        if not rectangle:
            raise ReadError("DIEAREA is not a rectangle")
        self.die = box
        self.tally = Tally(box, self.scale)
        self.scaled()

    def scaled(self):
        scale = self.scale
        self.widths = {name: round(width * scale) for name, (kind, width) in self.lef["layers"].items()
                       if width is not None}
        self.routing = {name for name, (kind, width) in self.lef["layers"].items() if kind == "ROUTING"}
        self.sites = {name: (round(width * scale), round(height * scale))
                      for name, (width, height) in self.lef["sites"].items()}
        self.macros = {name: (round(width * scale), round(height * scale))
                       for name, (width, height) in self.lef["macros"].items()}
        for name, shapes in self.lef["vias"].items():
            box = None
            layers = []
            for layer, rect in shapes:
                box = union(box, tuple(round(value * scale) for value in rect))
                if layer in self.routing and layer not in layers:
                    layers.append(layer)
            if box is not None:
                self.vias[name] = (box, layers)

    def expect(self, words, k, text):
        if words[k] != text:
            raise ReadError(f"'{text}' expected at '{' '.join(words[max(0, k - 4):k + 4])}'")

    # Rows, regions, blockages, fills

    def row(self, words):
        name, site, x, y, orient = words[0], words[1], number(words[2]), number(words[3]), words[4]
        if site not in self.sites:
            raise ReadError(f"ROW {name}: site {site} not in the LEF")
        width, height = self.sites[site]
        if orient in TURNED:
            width, height = height, width
        columns, lines, step_x, step_y = 1, 1, 0, 0
        k = 5
        if k < len(words) and words[k] == "DO":
            self.expect(words, k + 2, "BY")
            columns, lines = number(words[k + 1]), number(words[k + 3])
            k += 4
            if k < len(words) and words[k] == "STEP":
                step_x, step_y = number(words[k + 1]), number(words[k + 2])
                k += 3
        if k < len(words) and words[k] == "+" and words[k + 1] == "PROPERTY":
            k = len(words)
        if k != len(words):
            raise ReadError(f"ROW {name}: '{' '.join(words[k:])}' not read")
        box = (x, y, x + (columns - 1) * step_x + width, y + (lines - 1) * step_y + height)
        self.tally.add("row", name, box)

    def region(self, words):
        corners, k = points(words, 1)
        while k < len(words):
            self.expect(words, k, "+")
            if words[k + 1] == "TYPE":
                k += 3
            elif words[k + 1] == "PROPERTY":
                k = len(words)
            else:
                raise ReadError(f"REGION {words[0]}: + {words[k + 1]} not read")
        if not corners or len(corners) % 2:
            raise ReadError(f"REGION {words[0]}: odd corners")
        for index in range(0, len(corners), 2):
            self.tally.add("region", words[0], bounds(corners[index:index + 2]))

    def shapes(self, words, k, group, name, arguments):
        """RECT and POLYGON shapes with + options, as in blockages and fills."""
        found = 0
        while k < len(words):
            word = words[k]
            if word == "+":
                option = words[k + 1]
                if option not in arguments:
                    raise ReadError(f"{group} {name}: + {option} not read")
                k += 2 + arguments[option]
            elif word in ("RECT", "POLYGON"):
                corners, k = points(words, k + 1)
                if len(corners) < 2:
                    raise ReadError(f"{group} {name}: {word} without corners")
                self.tally.add(group, name, bounds(corners))
                found += 1
            else:
                raise ReadError(f"{group} {name}: '{word}' not read")
        if not found:
            raise ReadError(f"{group} {name}: no shapes")

    def blockage(self, words):
        if words[0] == "LAYER":
            layer_options = {"SLOTS": 0, "FILLS": 0, "PUSHDOWN": 0, "EXCEPTPGNET": 0, "COMPONENT": 1,
                             "SPACING": 1, "DESIGNRULEWIDTH": 1, "MASK": 1}
            self.shapes(words, 2, "blockage", words[1], layer_options)
        elif words[0] == "PLACEMENT":
            placement_options = {"SOFT": 0, "PARTIAL": 1, "COMPONENT": 1, "PUSHDOWN": 0}
            self.shapes(words, 1, "blockage", "placement", placement_options)
        else:
            raise ReadError(f"blockage of kind {words[0]}")

    def fill(self, words):
        if words[0] == "LAYER":
            self.shapes(words, 2, "fill", words[1], {"MASK": 1, "OPC": 0})
        elif words[0] == "VIA":
            k = 2
            while words[k] == "+" and words[k + 1] in ("MASK", "OPC"):
                k += 3 if words[k + 1] == "MASK" else 2
            corners, k = points(words, k)
            if k != len(words) or not corners:
                raise ReadError(f"fill via {words[1]} not read")
            for x, y in corners:
                self.place_via("fill via", words[1], words[1], x, y)
        else:
            raise ReadError(f"fill of kind {words[0]}")

    # Vias and rules

    def via(self, words):
        name = words[0]
        options = {}
        box = None
        layers = []
        k = 1
        while k < len(words):
            self.expect(words, k, "+")
            option = words[k + 1]
            k += 2
            if option in ("RECT", "POLYGON"):
                layer = words[k]
                k += 1
                if words[k] == "+" and words[k + 1] == "MASK":
                    k += 3
                corners, k = points(words, k)
                box = union(box, bounds(corners))
                if layer in self.routing and layer not in layers:
                    layers.append(layer)
            elif option in ("VIARULE", "PATTERN"):
                k += 1
            elif option in ("CUTSIZE", "CUTSPACING", "ROWCOL", "ORIGIN"):
                options[option] = [number(value) for value in words[k:k + 2]]
                k += 2
            elif option == "LAYERS":
                options[option] = words[k:k + 3]
                k += 3
            elif option in ("ENCLOSURE", "OFFSET"):
                options[option] = [number(value) for value in words[k:k + 4]]
                k += 4
            else:
                raise ReadError(f"via {name}: + {option} not read")
        if "CUTSIZE" in options:
            rows, columns = options.get("ROWCOL", [1, 1])
            cut_x, cut_y = options["CUTSIZE"]
            space_x, space_y = options["CUTSPACING"]
            half_x = (columns * cut_x + (columns - 1) * space_x) / 2
            half_y = (rows * cut_y + (rows - 1) * space_y) / 2
            origin_x, origin_y = options.get("ORIGIN", [0, 0])
            enclosure = options["ENCLOSURE"]
            offset = options.get("OFFSET", [0, 0, 0, 0])
            box = (-half_x, -half_y, half_x, half_y)
            for side in (0, 2):
                metal = (-half_x - enclosure[side] + offset[side], -half_y - enclosure[side + 1] + offset[side + 1],
                         half_x + enclosure[side] + offset[side], half_y + enclosure[side + 1] + offset[side + 1])
                box = union(box, metal)
            box = moved(box, origin_x, origin_y)
            bottom, _, top = options["LAYERS"]
            layers = [bottom, top]
        if box is None:
            raise ReadError(f"via {name} has no shapes")
        self.vias[name] = (box, layers)

    def rule(self, words):
        name = words[0]
        layers = {}
        k = 1
        while k < len(words):
            self.expect(words, k, "+")
            option = words[k + 1]
            k += 2
            if option == "HARDSPACING":
                continue
            if option == "LAYER":
                layer = words[k]
                self.expect(words, k + 1, "WIDTH")
                width = number(words[k + 2])
                k += 3
                extension = None
                while k < len(words) and words[k] in ("DIAGWIDTH", "SPACING", "WIREEXT"):
                    if words[k] == "WIREEXT":
                        extension = number(words[k + 1])
                    k += 2
                layers[layer] = (width, extension)
            elif option in ("VIA", "VIARULE"):
                k += 1
            elif option == "MINCUTS":
                k += 2
            elif option == "PROPERTY":
                k = len(words)
            else:
                raise ReadError(f"rule {name}: + {option} not read")
        self.rules[name] = layers

    def place_via(self, group, name, via, x, y, orient="N"):
        if via not in self.vias:
            raise ReadError(f"{group} {name}: via {via} in neither the DEF nor the LEF")
        box, _ = self.vias[via]
        if orient != "N":
            box = oriented(box, orient)
        self.tally.add(group, f"{name} {via}", moved(box, x, y))

    # Components and pins

    def component(self, words):
        name, master = words[0], words[1]
        k = 2
        while k < len(words):
            self.expect(words, k, "+")
            option = words[k + 1]
            k += 2
            if option in ("PLACED", "FIXED", "COVER"):
                corners, k = points(words, k)
                if len(corners) != 1:
                    raise ReadError(f"component {name}: one point expected after {option}")
                corner = corners[0]
                orient = words[k]
                k += 1
                if master not in self.macros:
                    raise ReadError(f"component {name}: master {master} not in the LEF")
                width, height = self.macros[master]
                if orient not in ORIENTS:
                    raise ReadError(f"component {name}: orientation {orient}")
                if orient in TURNED:
                    width, height = height, width
                self.tally.add("component", f"{name} {master}", (corner[0], corner[1],
                                                                 corner[0] + width, corner[1] + height))
            elif option == "UNPLACED":
                pass
            elif option in ("SOURCE", "WEIGHT", "REGION", "EEQMASTER", "MASKSHIFT"):
                k += 1
            elif option == "HALO":
                k += 5 if words[k] == "SOFT" else 4
            elif option == "ROUTEHALO":
                k += 3
            elif option == "PROPERTY":
                while k < len(words) and words[k] != "+":
                    k += 1
            else:
                raise ReadError(f"component {name}: + {option} not read")

    def pin(self, words):
        name = words[0]
        ports = [{"shapes": [], "place": None}]
        k = 1
        while k < len(words):
            self.expect(words, k, "+")
            option = words[k + 1]
            k += 2
            port = ports[-1]
            if option == "PORT":
                if port["shapes"] or port["place"]:
                    ports.append({"shapes": [], "place": None})
            elif option in ("LAYER", "POLYGON"):
                layer = words[k]
                k += 1
                while words[k] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    k += 2
                corners, k = points(words, k)
                if len(corners) < 2:
                    raise ReadError(f"pin {name}: {option} without corners")
                port["shapes"].append((layer, bounds(corners)))
            elif option == "VIA":
                via = words[k]
                k += 1
                if words[k] == "MASK":
                    k += 2
                (corner,), k = points(words, k)
                if via not in self.vias:
                    raise ReadError(f"pin {name}: via {via} in neither the DEF nor the LEF")
                port["shapes"].append((via, moved(self.vias[via][0], *corner)))
            elif option in ("PLACED", "FIXED", "COVER"):
                (corner,), k = points(words, k)
                port["place"] = (corner, words[k])
                k += 1
            elif option in ("NET", "DIRECTION", "USE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY"):
                k += 1
            elif option == "SPECIAL":
                pass
            elif option.startswith("ANTENNA"):
                while k < len(words) and words[k] != "+":
                    k += 1
            else:
                raise ReadError(f"pin {name}: + {option} not read")
        for port in ports:
            if not port["shapes"]:
                continue
            if port["place"] is None:
                raise ReadError(f"pin {name} has shapes and no placement")
            (x, y), orient = port["place"]
            for layer, box in port["shapes"]:
                self.tally.add(f"pin {layer}", name, moved(oriented(box, orient), x, y))

    # Wiring

    def segment(self, group, name, start, end, half, extensions):
        """Wire between two points, ends extended as DEF defines."""
        (x1, y1), (x2, y2) = start, end
        first, second = extensions
        if y1 == y2 and x1 != x2:
            if x1 > x2:
                x1, x2, first, second = x2, x1, second, first
            box = (x1 - first, y1 - half, x2 + second, y1 + half)
        elif x1 == x2 and y1 != y2:
            if y1 > y2:
                y1, y2, first, second = y2, y1, second, first
            box = (x1 - half, y1 - first, x1 + half, y2 + second)
        else:
            reach = max(half, first, second)
            box = (min(x1, x2) - reach, min(y1, y2) - reach, max(x1, x2) + reach, max(y1, y2) + reach)
        self.tally.add(group, name, box)

    def point(self, words, k, last):
        """One routing point with an optional extension."""
        x = last[0] if words[k + 1] == "*" else number(words[k + 1])
        y = last[1] if words[k + 2] == "*" else number(words[k + 2])
        if words[k + 3] == ")":
            return (x, y), None, k + 4
        self.expect(words, k + 4, ")")
        return (x, y), number(words[k + 3]), k + 5

    def net(self, words):
        name = words[0]
        k = 1
        while k < len(words) and words[k] == "(":
            k = words.index(")", k) + 1
        rule = None
        wirings = []
        while k < len(words):
            self.expect(words, k, "+")
            option = words[k + 1]
            k += 2
            if option in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                start = k
                while k < len(words) and words[k] != "+":
                    k += 1
                wirings.append((start, k))
            elif option == "NONDEFAULTRULE":
                rule = words[k]
                k += 1
            elif option in ("USE", "SOURCE", "WEIGHT", "PATTERN", "ESTCAP", "ORIGINAL", "SHIELDNET", "XTALK",
                            "FREQUENCY"):
                k += 1
            elif option == "FIXEDBUMP":
                pass
            elif option == "PROPERTY":
                while k < len(words) and words[k] != "+":
                    k += 1
            else:
                raise ReadError(f"net {name}: + {option} not read")
        if rule is not None and rule not in self.rules:
            raise ReadError(f"net {name}: rule {rule} not in the DEF")
        for start, end in wirings:
            self.regular_wiring(words, start, end, name, self.rules.get(rule, {}))

    def regular_width(self, layer, rule):
        if layer in rule:
            return rule[layer]
        if layer not in self.widths:
            raise ReadError(f"layer {layer} has no width in the LEF")
        return self.widths[layer], None

    def regular_wiring(self, words, k, end, name, rule):
        layer = None
        while k < end:
            if layer is None or words[k] == "NEW":
                if words[k] == "NEW":
                    k += 1
                layer = words[k]
                k += 1
                width, extension = self.regular_width(layer, rule)
                if words[k] == "TAPER":
                    width, extension = self.regular_width(layer, {})
                    k += 1
                elif words[k] == "TAPERRULE":
                    if words[k + 1] not in self.rules:
                        raise ReadError(f"net {name}: rule {words[k + 1]} not in the DEF")
                    width, extension = self.regular_width(layer, self.rules[words[k + 1]])
                    k += 2
                if words[k] == "STYLE":
                    raise ReadError(f"net {name}: STYLE not read")
                half = width / 2
                default = half if extension is None else extension
                last = None
                last_extension = default
                continue
            word = words[k]
            if word == "(":
                here, given, k = self.point(words, k, last)
                given = default if given is None else given
                if last is not None:
                    self.segment(f"wire {layer}", name, last, here, half, (last_extension, given))
                last, last_extension = here, given
            elif word == "MASK":
                k += 2
            elif word == "RECT":
                self.expect(words, k + 1, "(")
                self.expect(words, k + 6, ")")
                delta = [number(value) for value in words[k + 2:k + 6]]
                box = (min(delta[0], delta[2]), min(delta[1], delta[3]),
                       max(delta[0], delta[2]), max(delta[1], delta[3]))
                self.tally.add(f"wire {layer}", name, moved(box, *last))
                k += 7
            elif word == "VIRTUAL":
                here, _, k = self.point(words, k + 1, last)
                last, last_extension = here, default
            else:
                k += 1
                orient = "N"
                if k < end and words[k] in ORIENTS:
                    orient = words[k]
                    k += 1
                if last is None:
                    raise ReadError(f"net {name}: via {word} without a point")
                self.place_via("net via", name, word, last[0], last[1], orient)
                layers = self.vias[word][1]
                if layer in layers and len(layers) == 2:
                    layer = layers[1 - layers.index(layer)]
                    width, extension = self.regular_width(layer, rule)
                    half = width / 2
                    default = half if extension is None else extension
                    last_extension = default

    def special_net(self, words):
        name = words[0]
        k = 1
        while k < len(words) and words[k] == "(":
            k = words.index(")", k) + 1
        while k < len(words):
            self.expect(words, k, "+")
            option = words[k + 1]
            k += 2
            if option in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                if option == "SHIELD":
                    k += 1
                if words[k] != "+":
                    k = self.special_wiring(words, k, name)
            elif option in ("RECT", "POLYGON"):
                layer = words[k]
                k += 1
                if words[k] == "+" and words[k + 1] == "MASK":
                    k += 3
                corners, k = points(words, k)
                if len(corners) < 2:
                    raise ReadError(f"special net {name}: {option} without corners")
                self.tally.add(f"special {layer}", name, bounds(corners))
            elif option == "VIA":
                via = words[k]
                k += 1
                if words[k] == "+" and words[k + 1] == "MASK":
                    k += 3
                orient = "N"
                if words[k] in ORIENTS:
                    orient = words[k]
                    k += 1
                corners, k = points(words, k)
                for x, y in corners:
                    self.place_via("special via", name, via, x, y, orient)
            elif option in ("USE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP", "VOLTAGE"):
                k += 1
            elif option == "FIXEDBUMP":
                pass
            elif option == "WIDTH":
                k += 2
            elif option == "SPACING":
                k += 2
                if k < len(words) and words[k] == "RANGE":
                    k += 3
            elif option == "PROPERTY":
                while k < len(words) and words[k] != "+":
                    k += 1
            else:
                raise ReadError(f"special net {name}: + {option} not read")

    def special_wiring(self, words, k, name):
        """Special wires end flush with their points unless an extension is given."""
        count = len(words)
        while True:
            layer = words[k]
            half = number(words[k + 1]) / 2
            k += 2
            while k < count and words[k] == "+" and words[k + 1] in ("SHAPE", "MASK", "STYLE"):
                if words[k + 1] == "STYLE":
                    raise ReadError(f"special net {name}: STYLE not read")
                k += 3
            last = None
            last_extension = 0
            while k < count and words[k] not in ("NEW", "+"):
                word = words[k]
                if word == "(":
                    here, given, k = self.point(words, k, last)
                    given = given or 0
                    if last is not None:
                        self.segment(f"special {layer}", name, last, here, half, (last_extension, given))
                    last, last_extension = here, given
                elif word == "MASK":
                    k += 2
                else:
                    k += 1
                    if last is None:
                        raise ReadError(f"special net {name}: via {word} without a point")
                    if k < count and words[k] == "DO":
                        self.expect(words, k + 2, "BY")
                        self.expect(words, k + 4, "STEP")
                        columns, rows = number(words[k + 1]), number(words[k + 3])
                        step_x, step_y = number(words[k + 5]), number(words[k + 6])
                        k += 7
                        for column in (0, columns - 1):
                            for row in (0, rows - 1):
                                self.place_via("special via", name, word,
                                               last[0] + column * step_x, last[1] + row * step_y)
                    else:
                        self.place_via("special via", name, word, last[0], last[1])
            if k < count and words[k] == "NEW":
                k += 1
                continue
            return k


# --------------------------------------------------------------------------
# GDS
# --------------------------------------------------------------------------

def gds_outline(layout, die_microns):
    import klayout.db as db
    return db.Box(*[round(value / layout.dbu) for value in die_microns])


def check_gds(path, die_microns):
    import klayout.db as db
    if not os.path.isfile(path):
        raise ReadError(f"no such file: {path}")
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    if top is None:
        raise ReadError(f"{path} has no single top cell")
    outline = gds_outline(layout, die_microns)
    tally = Tally((outline.left, outline.bottom, outline.right, outline.top), 1 / layout.dbu)

    # Only the strips around the outline are searched, one unit off its
    # edges, so that shapes which only touch an edge are not visited.
    world = (top.bbox() + outline).enlarged(1, 1)
    strips = db.Region()
    strips.insert(db.Box(world.left, world.bottom, outline.left - 1, world.top))
    strips.insert(db.Box(outline.right + 1, world.bottom, world.right, world.top))
    strips.insert(db.Box(world.left, world.bottom, world.right, outline.bottom - 1))
    strips.insert(db.Box(world.left, outline.top + 1, world.right, world.top))

    for index in layout.layer_indexes():
        info = layout.get_info(index)
        group = f"{info.layer}/{info.datatype}"
        shapes = db.RecursiveShapeIterator(layout, top, index, strips, False)
        while not shapes.at_end():
            box = shapes.shape().bbox().transformed(shapes.trans())
            if not box.empty():
                cell = shapes.cell().name
                tally.add(group, cell, (box.left, box.bottom, box.right, box.top), cell)
            shapes.next()
    return tally, top.name


def make_fault(path, die_microns, output):
    import klayout.db as db
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    outline = gds_outline(layout, die_microns)
    target = None
    for index in layout.layer_indexes():
        for shape in top.shapes(index).each():
            box = shape.bbox()
            if shape.is_box() and box.inside(outline) and box.top < outline.top:
                target = (index, shape)
                break
        if target:
            break
    if target is None:
        raise ReadError(f"no box inside the outline in {top.name}")

    index, shape = target
    before = shape.bbox()
    shape.transform(db.Trans(db.Vector(0, outline.top + round(FAULT_STEP / layout.dbu) - before.top)))
    info = layout.get_info(index)
    print(f"moved a {info.layer}/{info.datatype} box of {top.name} from {before.to_dtype(layout.dbu)} "
          f"to {shape.bbox().to_dtype(layout.dbu)} um")
    layout.write(output)


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------

class Arguments(argparse.ArgumentParser):
    def error(self, message):
        print(f"FAIL    outline: {message}")
        sys.exit(1)


def main():
    parser = Arguments(description="Check that every GDS and DEF shape lies inside the DEF die area.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--make-fault", metavar="GDS", help="write a GDS copy with one shape moved past the north edge")
    arguments = parser.parse_args()

    try:
        flow_home = os.environ.get("FLOW_HOME")
        if not flow_home:
            raise ReadError("FLOW_HOME is not set")
        lef = read_lef([os.path.join(flow_home, LEF_DIR, name) for name in LEF_FILES])
        reader = DefReader(arguments.def_file, lef)
        def_tally = reader.read()
        die_microns = [value / reader.scale for value in reader.die]
        if arguments.make_fault:
            make_fault(arguments.gds, die_microns, arguments.make_fault)
            return 0
        gds_tally, top_name = check_gds(arguments.gds, die_microns)
    except Exception as error:
        print(f"FAIL    outline: cannot check the outline: {type(error).__name__}: {error}")
        return 1

    print(f"Die  {def_tally.microns(reader.die)} um from the DEF, top cell {top_name}")
    gds_tally.report("GDS", "shapes")
    def_tally.report("DEF", "objects")
    print(f"DEF  {reader.objects:>8} statements read")

    width = (reader.die[2] - reader.die[0]) / reader.scale
    height = (reader.die[3] - reader.die[1]) / reader.scale
    figure = f"GDS {gds_tally.count} shapes, DEF {def_tally.count} objects outside {width:.3f} x {height:.3f} um"
    passed = gds_tally.count == 0 and def_tally.count == 0
    print(f"{'PASS' if passed else 'FAIL'}    outline: {figure}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
