#!/usr/bin/env python3
# ==========================================================================
# summarize_slvt.py: SLVT cells by unit and stage, from the rows of
# report_slvt.tcl
# ==========================================================================
"""Count the SLVT cells of report_slvt.tcl's row files by unit and stage,
and the cells of each stage that its what-if swap classed as needed.

A row file that is missing, has no header or holds a line that does not
parse stops the summary with a FAIL line and exit status 1.
"""
import argparse
import collections
import sys

STAGES = ["bank_address", "bank_read", "products", "tree", "accumulate", "outside"]
OTHER = ["clock", "untimed"]
CLASSES = {"needed", "free", "clock", "untimed"}


def fail(message):
    print(f"FAIL    slvt_summary: {message}")
    sys.exit(1)


def read_rows(paths):
    rows = []
    for path in paths:
        try:
            lines = open(path, encoding="utf-8").read().splitlines()
        except OSError as error:
            fail(f"{path}: {error.strerror}")
        if not lines or not lines[0].startswith("# SLVT cells of "):
            fail(f"{path}: no header of report_slvt.tcl")
        for number, line in enumerate(lines, 1):
            if line.startswith("#"):
                continue
            fields = line.split("\t")
            if len(fields) != 8 or fields[3] not in STAGES + OTHER or fields[7] not in CLASSES:
                fail(f"{path}:{number}: unread line: {line[:80]}")
            rows.append(fields)
    return rows


def unit_of(fields):
    if fields[3] == "clock":
        return "clock tree"
    unit = fields[2].replace(" (by end)", "")
    if unit in ("", "none"):
        return "(top level)"
    return unit[2:] if unit.startswith("u_") else unit


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("rows", nargs="+", help="row files of report_slvt.tcl")
    parser.add_argument("--total", type=int, help="SLVT cells that the layout holds")
    args = parser.parse_args()
    rows = read_rows(args.rows)
    if args.total is not None and args.total != len(rows):
        fail(f"{len(rows)} rows for {args.total} SLVT cells")

    counts = collections.Counter((unit_of(r), r[3]) for r in rows)
    units = sorted({unit_of(r) for r in rows}, key=lambda u: (-sum(v for (a, _), v in counts.items() if a == u), u))
    columns = STAGES + OTHER
    print(f"{'unit':<16}" + "".join(f"{c:>13}" for c in columns) + f"{'total':>8}")
    for unit in units:
        print(f"{unit:<16}" + "".join(f"{counts[(unit, c)]:>13}" for c in columns)
              + f"{sum(counts[(unit, c)] for c in columns):>8}")
    print(f"{'all':<16}" + "".join(f"{sum(counts[(u, c)] for u in units):>13}" for c in columns) + f"{len(rows):>8}")

    classes = collections.Counter((r[3], r[7]) for r in rows)
    print()
    print(f"{'stage':<14}{'needed':>8}{'free':>8}")
    for stage in STAGES:
        print(f"{stage:<14}{classes[(stage, 'needed')]:>8}{classes[(stage, 'free')]:>8}")
    needed = sum(classes[(s, "needed")] for s in STAGES)
    free = sum(classes[(s, "free")] for s in STAGES)
    print(f"slvt_summary: {len(rows)} SLVT cells, {needed} needed and {free} free at LVT, "
          f"{sum(counts[(u, 'clock')] for u in units)} on the clock tree, "
          f"{sum(counts[(u, 'untimed')] for u in units)} untimed")


if __name__ == "__main__":
    main()
