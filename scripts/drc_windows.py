#!/usr/bin/env python3
"""Count the distinct DRC windows that sign-off draws read on one layout.

Each ``--only drc --seed N`` run writes one report database (``windowK.lyrdb``) for each window that the
deck read. A window's place is taken from the markers in its report: the median of their polygon points,
on the grid of the die's windows (``--windows`` of them, as the run's note counts, in columns and rows of
near-square windows). A window whose report has no marker cannot be placed and is counted apart, never
dropped. With --needed, the windows of a list (those that a metal-only change crosses) are sorted into read
and not read by the draws. The figures go into the run records; the sign-off command's own DRC verdict is
not touched.
"""
import argparse
import math
import pathlib
import re
import statistics
import sys

POINT = re.compile(r"(-?\d+(?:\.\d+)?),(-?\d+(?:\.\d+)?)")


def place(report, columns, rows, width, height):
    xs, ys = [], []
    for value in re.findall(r"<value>polygon: \(([^)]*)\)</value>", report.read_text()):
        for x, y in POINT.findall(value):
            xs.append(float(x))
            ys.append(float(y))
    if not xs:
        return None
    column = min(columns - 1, max(0, int(statistics.median(xs) / (width / columns))))
    row = min(rows - 1, max(0, int(statistics.median(ys) / (height / rows))))
    return column, row


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--width", type=float, required=True, help="die width in um")
    parser.add_argument("--height", type=float, required=True, help="die height in um")
    parser.add_argument("--windows", type=int, required=True, help="windows of the die, from the run's note")
    parser.add_argument("--needed", type=pathlib.Path,
                        help="windows (column,row a line) that the draws must read, such as those a change crosses")
    parser.add_argument("draws", nargs="+", type=pathlib.Path, help="drc folders of the runs")
    args = parser.parse_args()

    side = math.sqrt(args.width * args.height / args.windows)
    columns, rows = round(args.width / side), round(args.height / side)
    if columns * rows != args.windows:
        sys.exit(f"FAIL {args.windows} windows do not form a grid of near-square windows on {args.width} x {args.height} um")
    union, failed = set(), False
    for folder in args.draws:
        reports = sorted(folder.glob("window*.lyrdb"))
        if not reports:
            print(f"FAIL {folder}: no window reports")
            failed = True
            continue
        located, unplaced = set(), 0
        for report in reports:
            cell = place(report, columns, rows, args.width, args.height)
            if cell is None:
                unplaced += 1
            else:
                located.add(cell)
        union |= located
        print(f"{folder}: {len(reports)} windows read, {len(located)} distinct places, {unplaced} with no marker to place them")
    print(f"all draws: {len(union)} distinct windows of {args.windows} ({100.0 * len(union) / args.windows:.1f}%)")
    if args.needed:
        needed = [tuple(int(value) for value in line.split(",")) for line in args.needed.read_text().split()]
        read = [cell for cell in needed if cell in union]
        unread = [cell for cell in needed if cell not in union]
        print(f"needed windows read: {len(read)} of {len(needed)}")
        print("not read: " + (" ".join(f"{column},{row}" for column, row in unread) or "none"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
