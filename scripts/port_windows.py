#!/usr/bin/env python3
# ==========================================================================
# port_windows.py: clock windows of the stream port register groups, from
# the stream port reports of both grades
# ==========================================================================
"""Clock window of each stream port register group against the mean
register arrival, from the reports of scripts/report_stream_ports.tcl at
both grades (Triglyph-VDEC Design Specification, section 21.5).

For an input group the lower bound is the setup path's clock offset less
its slack at SS, and the upper bound the hold path's clock offset plus its
slack at FF less the 6 ps hold goal. For an output group the upper bound
is the setup path's offset plus its slack at SS, and the lower bound the
hold path's offset less its slack at FF. Every bound is then held within
5% of the period. A report that is missing, incomplete, or holds a line
that does not parse stops the script with a FAIL line and exit status 1.
"""
import argparse
import re
import sys

GROUPS = ["res_ready", "ld_valid", "ld_data", "res_valid", "res_data", "ld_ready"]
INPUTS = {"res_ready", "ld_valid", "ld_data"}
HOLD_GOAL = 6.0
SHARE = 0.05


def fail(message):
    print(f"FAIL    port_windows: {message}")
    sys.exit(1)


def read_report(path):
    """Slack and clock offset of each (group, corner, check), and the period."""
    try:
        lines = open(path, encoding="utf-8").read().splitlines()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    if not lines:
        fail(f"{path}: empty")
    match = re.match(r"# Stream port groups, core_clk period ([0-9.]+) ps", lines[0])
    if not match:
        fail(f"{path}: no header of the stream port report")
    period = float(match.group(1))
    rows = {}
    ended = False
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if line.startswith("#") or not fields or fields[0] in ("mean", "clock"):
            continue
        if fields[0] == "end" and len(fields) == 1:
            ended = True
            continue
        if fields[0] != "slack" or len(fields) != 9 or fields[1] not in GROUPS \
                or fields[3] not in ("slow", "fast") or fields[4] not in ("setup", "hold"):
            fail(f"{path}:{number}: unread line: {line[:80]}")
        try:
            rows[(fields[1], fields[3], fields[4])] = (float(fields[5]), float(fields[6]))
        except ValueError:
            fail(f"{path}:{number}: unread figures: {line[:80]}")
    if not ended:
        fail(f"{path}: no end line")
    for group in GROUPS:
        for key in ((group, "slow", "setup"), (group, "fast", "hold")):
            if key not in rows:
                fail(f"{path}: no {key[2]} row of {group} at the {key[1]} corner")
    return period, rows


def window(group, period, rows):
    limit = SHARE * period
    setup_slack, setup_offset = rows[(group, "slow", "setup")]
    hold_slack, hold_offset = rows[(group, "fast", "hold")]
    if group in INPUTS:
        low = setup_offset - setup_slack
        high = hold_offset + hold_slack - HOLD_GOAL
    else:
        low = hold_offset - hold_slack
        high = setup_offset + setup_slack
    return max(low, -limit), min(high, limit)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", help="stream port reports, one for each grade")
    args = parser.parse_args()
    grades = [read_report(path) for path in args.reports]
    print(f"{'group':<12}" + "".join(f"{f'{p:.0f} ps':>20}" for p, _ in grades))
    empty = []
    for group in GROUPS:
        cells = []
        for period, rows in grades:
            low, high = window(group, period, rows)
            if low > high:
                empty.append(f"{group} at {period:.0f} ps")
            cells.append(f"{low:+.1f} to {high:+.1f}")
        print(f"{group:<12}" + "".join(f"{c:>20}" for c in cells))
    if empty:
        print(f"port_windows: no room for the clock of {', '.join(empty)}")
        sys.exit(1)
    print(f"port_windows: {len(GROUPS)} groups at {len(grades)} grades")


if __name__ == "__main__":
    main()
