#!/usr/bin/env python3
# ==========================================================================
# compare_gds_layers.py: GDS shapes added and removed on each layer
# ==========================================================================

import argparse
import collections
import os
import re
import resource
import sys
import time

LAYER_MAP  = "platforms/asap7/KLayout/asap7.lyt"
MAY_CHANGE = "M1,M2,M3,M4,V1,V2,V3"
ROUTING    = re.compile(r"[MV][1-9]$")

# Tiles of 15 um keep the flat boolean of the block under 1 GB. More than
# eight threads gained nothing on this block.
TILE    = 15.0
THREADS = min(os.cpu_count() or 1, 8)


class CheckError(Exception):
    pass


# --------------------------------------------------------------------------
# Layer names and classes
# --------------------------------------------------------------------------

class Layers:
    def __init__(self, map_path, may_change):
        if not os.path.isfile(map_path):
            raise CheckError(f"no layer map: {map_path}")
        with open(map_path, encoding="utf-8") as handle:
            text = handle.read()
        self.names = {}
        for entries in re.findall(r"layer_map\((.*?)\)", text):
            for entry in re.findall(r"'([^']*)'", entries):
                name, _, spec = entry.partition(":")
                found = re.fullmatch(r"\s*(\d+)/(\d+)\s*", spec)
                if not found:
                    raise CheckError(f"layer map entry '{entry}' not read")
                self.names[(int(found.group(1)), int(found.group(2)))] = name.strip()

        self.routing = {name: key[0] for key, name in self.names.items() if ROUTING.match(name)}
        if not self.routing:
            raise CheckError(f"no M1-M9 or V1-V9 layers in {map_path}")
        self.routing_names = {layer: name for name, layer in self.routing.items()}

        self.may_change = set()
        for name in re.split(r"[\s,]+", may_change.strip().upper()):
            if name not in self.routing:
                known = ", ".join(sorted(self.routing, key=lambda word: (word[0], int(word[1:]))))
                raise CheckError(f"--may-change '{name}' is none of {known}")
            self.may_change.add(self.routing[name])

    def kind(self, key):
        if key[0] not in self.routing_names:
            return "base"
        return "may change" if key[0] in self.may_change else "held"

    def name(self, key):
        if key in self.names:
            return self.names[key]
        if key[0] in self.routing_names:
            return f"{self.routing_names[key[0]]}.{key[1]}"
        return "-"

    def label(self, key):
        name = self.name(key)
        number = f"{key[0]}/{key[1]}"
        return number if name == "-" else f"{name} {number}"


# --------------------------------------------------------------------------
# GDS files
# --------------------------------------------------------------------------

class Side:
    def __init__(self, role, path, top_name):
        import klayout.db as db
        self.role = role
        self.path = path
        if not os.path.isfile(path):
            raise CheckError(f"{role} GDS missing: {path}")
        self.layout = db.Layout()
        try:
            self.layout.read(path)
        except RuntimeError as error:
            raise CheckError(f"{role} GDS unreadable: {error}") from None
        if self.layout.cells() == 0:
            raise CheckError(f"{role} GDS holds no cell: {path}")

        tops = sorted(cell.name for cell in self.layout.top_cells())
        if len(tops) > 1:
            raise CheckError(f"top cell differs: {role} GDS has top cells {', '.join(tops)}, not {top_name} alone")
        if tops != [top_name]:
            raise CheckError(f"top cell differs: {role} GDS has top cell {', '.join(tops)}, not {top_name}")
        self.top = self.layout.cell(top_name)
        self.layers = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            self.layers[(info.layer, info.datatype)] = index

    def count_placements(self, routing):
        """Flat shape and label counts per layer, and top-level cells by name."""
        import klayout.db as db
        layout = self.layout
        # Flat instance count of each cell
        weight = collections.Counter({self.top.cell_index(): 1})
        for index in layout.each_cell_top_down():
            if weight[index]:
                for instance in layout.cell(index).each_inst():
                    weight[instance.cell_index] += weight[index] * instance.size()

        # Via cells hold routing layers only. A metal ECO adds and removes
        # them, so their shapes are compared and their count is not.
        wiring = {cell.cell_index() for cell in layout.each_cell() if self.is_wiring(cell, routing)}
        self.placed = collections.Counter()
        self.wiring = collections.Counter()
        for instance in self.top.each_inst():
            table = self.wiring if instance.cell_index in wiring else self.placed
            table[layout.cell(instance.cell_index).name] += instance.size()

        self.shapes = collections.Counter()
        self.labels = collections.Counter()
        for index, times in weight.items():
            if not times:
                continue
            cell = layout.cell(index)
            for key, layer in self.layers.items():
                shapes = cell.shapes(layer)
                if shapes.is_empty():
                    continue
                self.shapes[key] += times * shapes.size()
                self.labels[key] += times * sum(1 for _ in shapes.each(db.Shapes.STexts))

    def is_wiring(self, cell, routing):
        if cell.child_cells():
            return False
        used = [key[0] for key, layer in self.layers.items() if not cell.shapes(layer).is_empty()]
        return bool(used) and all(layer in routing for layer in used)

    def region_source(self, key):
        import klayout.db as db
        if key not in self.layers:
            return db.Region()
        return self.top.begin_shapes_rec(self.layers[key])

    def label_set(self, key):
        import klayout.db as db
        if key not in self.layers:
            return collections.Counter()
        texts = db.Texts(self.top.begin_shapes_rec(self.layers[key]))
        return collections.Counter((text.string, text.x, text.y) for text in texts.each())


# --------------------------------------------------------------------------
# Comparison
# --------------------------------------------------------------------------

def polygon_changes(before, after, keys):
    """Merged after-minus-before and before-minus-after polygons per layer."""
    import klayout.db as db
    processor = db.TilingProcessor()
    processor.dbu = before.layout.dbu
    processor.tile_size(TILE, TILE)
    processor.threads = THREADS

    outputs = {}
    script = []
    for n, key in enumerate(keys):
        processor.input(f"before{n}", before.region_source(key))
        processor.input(f"after{n}", after.region_source(key))
        outputs[key] = (db.Region(), db.Region())
        processor.output(f"added{n}", outputs[key][0])
        processor.output(f"removed{n}", outputs[key][1])
        script.append(f"_output(added{n}, after{n} - before{n}, true)")
        script.append(f"_output(removed{n}, before{n} - after{n}, true)")
    processor.queue(";\n".join(script))
    processor.execute("GDS layer comparison")

    # Pieces cut at tile edges join again here.
    return {key: (added.merged(), removed.merged()) for key, (added, removed) in outputs.items()}


class Row:
    def __init__(self, key, kind, shapes):
        self.key = key
        self.kind = kind
        self.shapes = shapes
        self.added = 0
        self.removed = 0
        self.area_added = 0.0
        self.area_removed = 0.0

    def changed(self):
        return self.added > 0 or self.removed > 0


def compare(before, after, layers):
    keys = sorted(set(before.layers) | set(after.layers))
    rows = {key: Row(key, layers.kind(key), before.shapes[key]) for key in keys}

    # Polygons
    area_unit = before.layout.dbu ** 2
    for key, (added, removed) in polygon_changes(before, after, keys).items():
        row = rows[key]
        row.added = added.count()
        row.removed = removed.count()
        row.area_added = added.area() * area_unit
        row.area_removed = removed.area() * area_unit

    # Labels by string and position
    for key in keys:
        if before.labels[key] or after.labels[key]:
            old = before.label_set(key)
            new = after.label_set(key)
            rows[key].added += sum((new - old).values())
            rows[key].removed += sum((old - new).values())
    return [rows[key] for key in keys]


def placement_changes(before, after):
    names = sorted(set(before.placed) | set(after.placed))
    return [(name, before.placed[name], after.placed[name])
            for name in names if before.placed[name] != after.placed[name]]


# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------

class Output:
    def __init__(self):
        self.lines = []

    def __call__(self, line=""):
        print(line, flush=True)
        self.lines.append(line)

    def write(self, path):
        os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
        with open(path, "w", encoding="utf-8") as handle:
            handle.write("\n".join(self.lines) + "\n")


def table(out, rows, layers):
    out(f"{'Layer':<12} {'L/D':>7}  {'Class':<10} {'Before':>10} {'Added':>8} {'Removed':>8}"
        f" {'Added um2':>12} {'Removed um2':>12}")
    for row in rows:
        number = f"{row.key[0]}/{row.key[1]}"
        out(f"{layers.name(row.key):<12} {number:>7}  {row.kind:<10} {row.shapes:>10} {row.added:>8}"
            f" {row.removed:>8} {row.area_added:>12.6f} {row.area_removed:>12.6f}")
    out("Added and removed count merged polygons, and labels by string and position.")


def changed_names(rows, kind, layers):
    return [layers.label(row.key) for row in rows if row.kind == kind and row.changed()]


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------

class Arguments(argparse.ArgumentParser):
    def error(self, message):
        print(f"FAIL    gds_layers: {message}")
        sys.exit(1)


def main():
    parser = Arguments(description="Compare the flattened layers of two GDS files of one top cell.")
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--top", default="vdec")
    parser.add_argument("--may-change", default=MAY_CHANGE, help=f"routing layers free to change ({MAY_CHANGE})")
    parser.add_argument("--report", help="write the output to this file too")
    arguments = parser.parse_args()
    started = time.time()
    out = Output()

    try:
        flow_home = os.environ.get("FLOW_HOME")
        if not flow_home:
            raise CheckError("FLOW_HOME is not set")
        layers = Layers(os.path.join(flow_home, LAYER_MAP), arguments.may_change)
        before = Side("before", arguments.before, arguments.top)
        after = Side("after", arguments.after, arguments.top)
        if before.layout.dbu != after.layout.dbu:
            raise CheckError(f"database units differ: {before.layout.dbu} um before, {after.layout.dbu} um after")

        for side in (before, after):
            side.count_placements(set(layers.routing_names))
            out(f"{side.role.capitalize():<8} {side.path}: top {arguments.top}, {side.layout.cells()} cells, "
                f"{sum(side.placed.values())} placed and {sum(side.wiring.values())} via instances at top level")
        moved = placement_changes(before, after)
        rows = compare(before, after, layers)
    except Exception as error:
        reason = str(error) if isinstance(error, CheckError) else f"cannot compare: {type(error).__name__}: {error}"
        out(f"FAIL    gds_layers: {reason}")
        if arguments.report:
            out.write(arguments.report)
        return 1

    if moved:
        out("Placed   top-level instance count differs for these cells (before -> after):")
        for name, old, new in moved:
            out(f"         {name:<32} {old:>8} -> {new}")
    else:
        out(f"Placed   same top-level instance count for all {len(before.placed)} placed cells")
    out()

    table(out, rows, layers)
    changed = {kind: changed_names(rows, kind, layers) for kind in ("base", "held", "may change")}
    out("Changed  " + "; ".join(f"{kind} {', '.join(names) or 'none'}" for kind, names in changed.items()))
    peak = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024 ** 2
    out(f"Run      {time.time() - started:.1f} s, peak memory {peak:.2f} GB, {THREADS} threads")

    # Verdict
    reasons = []
    if changed["base"]:
        reasons.append(f"base layers changed: {', '.join(changed['base'])}")
    if changed["held"]:
        reasons.append(f"held layers changed: {', '.join(changed['held'])}")
    if moved:
        listed = ", ".join(f"{name} {old} -> {new}" for name, old, new in moved[:4])
        reasons.append(f"top-level instance count differs: {listed}" + (" ..." if len(moved) > 4 else ""))
    if reasons:
        out("FAIL    gds_layers: " + "; ".join(reasons))
    else:
        free = changed["may change"]
        out(f"PASS    gds_layers: no base or held layer changed, {len(free)} of {len(rows)} layers changed"
            + (f" ({', '.join(free)})" if free else ""))
    if arguments.report:
        out.write(arguments.report)
    return 1 if reasons else 0


if __name__ == "__main__":
    sys.exit(main())
