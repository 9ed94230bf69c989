#!/usr/bin/env python3
"""Goals of release 1.2 that signoff has no figure for: hold delay cells in the
final netlist, and the room under every limit of the clock report."""
import argparse
import re
import sys
from pathlib import Path

# 7,584 hold delay cells in release 1.1 (run 28); the goal is half of that.
HOLD_CELLS_MAX = 3792
ROOM_MIN_NS = 0.15

LIMIT_HEADER = re.compile(r"^clock\s+insertion_ns\s+skew_ns\s+tree_ns\s*$")
FIGURE_HEADER = re.compile(r"^clock\s+flops\s+mux_ns\s+insert_ns\s+tree_ns\s+skew_ns\s+mean_ns\s+verdict\s*$")
NUMBER = r"(-|[0-9]+\.[0-9]+)"
LIMIT_ROW = re.compile(rf"^(\w+)\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s*$")
FIGURE_ROW = re.compile(rf"^(\w+)\s+[0-9]+\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+\w+\s*$")
SPREAD = re.compile(r"^tree insertion spread ([0-9.]+) ns \(limit ([0-9.]+)\)")


def hold_cells(netlist):
    text = netlist.read_text()
    if not re.search(r"^\s*module\s+karajo_acq\b", text, re.M):
        raise SystemExit(f"GOALS FAIL: {netlist} holds no module karajo_acq")
    return len(re.findall(r"^\s*sg13g2_dlygate\w*\s", text, re.M))


def clock_rooms(report):
    """Room in ns under each limit of the report, by name."""
    limits, figures, rooms = {}, {}, {}
    state = None
    for line in report.read_text().splitlines():
        if LIMIT_HEADER.match(line):
            state = "limits"
            continue
        if FIGURE_HEADER.match(line):
            state = "figures"
            continue
        spread = SPREAD.match(line)
        if spread:
            rooms["tree spread"] = float(spread.group(2)) - float(spread.group(1))
            continue
        if state == "limits":
            row = LIMIT_ROW.match(line)
            if row:
                limits[row.group(1)] = row.groups()[1:]
                continue
        if state == "figures":
            row = FIGURE_ROW.match(line)
            if row:
                figures[row.group(1)] = row.groups()[1:]
                continue
        state = None

    if not limits or set(limits) != set(figures):
        raise SystemExit(f"GOALS FAIL: {report} has limits for {sorted(limits)} and figures for {sorted(figures)}")
    for clock, (insertion, skew, tree) in limits.items():
        _, measured_insertion, measured_tree, measured_skew, _ = figures[clock]
        for name, limit, value in (("insertion", insertion, measured_insertion),
                                   ("skew", skew, measured_skew), ("tree", tree, measured_tree)):
            if limit == "-" and value == "-":
                continue
            if "-" in (limit, value):
                raise SystemExit(f"GOALS FAIL: {report} gives {clock} {name} as {value} against {limit}")
            rooms[f"{clock} {name}"] = float(limit) - float(value)
    if "tree spread" not in rooms:
        raise SystemExit(f"GOALS FAIL: {report} has no tree spread line")
    return rooms


def listed(pending):
    keys = {}
    if pending.exists():
        for line in pending.read_text().splitlines():
            if line.strip():
                key, _, reason = line.partition(" ")
                keys[key] = reason.strip()
    return keys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", type=Path, default=Path("build/flow/final.v"))
    parser.add_argument("--clock-report", type=Path, default=Path("build/flow/clock_report.rpt"))
    parser.add_argument("--pending", type=Path, default=Path("tb/pending"))
    args = parser.parse_args()
    for path in (args.netlist, args.clock_report):
        if not path.exists():
            raise SystemExit(f"GOALS FAIL: {path} is missing")

    open_rows = listed(args.pending)
    failed = False

    def judge(key, met, text):
        nonlocal failed
        if met and key in open_rows:
            print(f"FAIL  {key}: {text}, met, but still listed as open")
            failed = True
        elif met:
            print(f"PASS  {key}: {text}")
        elif key in open_rows:
            print(f"OPEN  {key}: {text} [{open_rows[key]}]")
        else:
            print(f"FAIL  {key}: {text}")
            failed = True

    count = hold_cells(args.netlist)
    judge("hold_cells", count <= HOLD_CELLS_MAX, f"{count} hold delay cells (at most {HOLD_CELLS_MAX})")

    rooms = clock_rooms(args.clock_report)
    short = {name: room for name, room in rooms.items() if room < ROOM_MIN_NS}
    least = min(rooms, key=rooms.get)
    text = f"least room {rooms[least]:.3f} ns under the {least} limit (at least {ROOM_MIN_NS})"
    if short:
        text += ", short: " + ", ".join(f"{name} {room:.3f}" for name, room in sorted(short.items()))
    judge("clock_room", not short, text)

    print("GOALS FAIL" if failed else "GOALS PASS")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
