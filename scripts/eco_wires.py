#!/usr/bin/env python3
"""Wire and vias added and removed by a metal-only change, layer by layer, from the DEF of its base and its own.

Each net's routing is taken as a set of segments (layer, start, end) and vias (name, place); what only the
change has is added, what only the base has is removed. Nets are matched by name, and a net that only one DEF
has counts whole. With --windows, the sign-off DRC windows (a grid of near-square windows over the die) that
the added and removed shapes cross are listed as column,row, for the DRC draws that must read them."""

import argparse
import math
import pathlib
import re
import sys


def routing(path):
    text = pathlib.Path(path).read_text()
    section = re.search(r"^NETS\s+(\d+)\s*;\s*$(.*?)^END NETS", text, re.S | re.M)
    if not section:
        raise ValueError(f"{path} has no NETS section")
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    nets = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s(.*?);\s*$", section.group(2), re.S | re.M):
        shapes = set()
        for path_text in re.split(r"\+\s+ROUTED\s|\bNEW\s", match.group(2))[1:]:
            layer = path_text.split()[0]
            points, x, y = [], None, None
            tokens = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)|([A-Za-z_][\w\[\]]*)", path_text[len(layer):])
            for px, py, word in tokens:
                if word:
                    if word in ("RECT", "MASK", "VIRTUAL", "STYLE", "TAPER", "TAPERRULE"):
                        break
                    shapes.add(("via", word, x, y))
                    continue
                x = x if px == "*" else int(px)
                y = y if py == "*" else int(py)
                points.append((x, y))
            for start, end in zip(points, points[1:]):
                shapes.add(("wire", layer, min(start, end), max(start, end)))
        nets[match.group(1)] = shapes
    return nets, units


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True)
    parser.add_argument("--change", required=True)
    parser.add_argument("--windows", type=int, help="windows of the die, from the DRC check's note")
    parser.add_argument("--width", type=float, help="die width in um")
    parser.add_argument("--height", type=float, help="die height in um")
    parser.add_argument("--out", help="file for the windows crossed")
    args = parser.parse_args()

    base, units = routing(args.base)
    change, _ = routing(args.change)
    added, removed, nets, points = {}, {}, set(), []
    for name in set(base) | set(change):
        old, new = base.get(name, set()), change.get(name, set())
        if old == new:
            continue
        nets.add(name)
        for shapes, table in ((new - old, added), (old - new, removed)):
            for shape in shapes:
                if shape[0] == "wire":
                    (x0, y0), (x1, y1) = shape[2], shape[3]
                    table.setdefault(shape[1], [0.0, 0])[0] += (abs(x1 - x0) + abs(y1 - y0)) / units
                    steps = max(1, int(max(abs(x1 - x0), abs(y1 - y0)) / units))
                    points += [((x0 + (x1 - x0) * k / steps) / units, (y0 + (y1 - y0) * k / steps) / units)
                               for k in range(steps + 1)]
                else:
                    table.setdefault(shape[1], [0.0, 0])[1] += 1
                    points.append((shape[2] / units, shape[3] / units))
    print(f"nets whose wiring differs: {len(nets)}")
    print(f"{'layer or via':<14} {'added_um':>9} {'removed_um':>11} {'vias_added':>11} {'vias_removed':>13}")
    for key in sorted(set(added) | set(removed)):
        new_wire, new_vias = added.get(key, [0.0, 0])
        old_wire, old_vias = removed.get(key, [0.0, 0])
        print(f"{key:<14} {new_wire:>9.1f} {old_wire:>11.1f} {new_vias:>11} {old_vias:>13}")
    if args.windows:
        side = math.sqrt(args.width * args.height / args.windows)
        columns, rows = round(args.width / side), round(args.height / side)
        if columns * rows != args.windows:
            sys.exit(f"FAIL {args.windows} windows do not form a grid on {args.width} x {args.height} um")
        crossed = sorted({(min(columns - 1, int(x / (args.width / columns))), min(rows - 1, int(y / (args.height / rows))))
                          for x, y in points})
        print(f"DRC windows crossed ({columns} x {rows} grid): {len(crossed)}")
        print(" ".join(f"{column},{row}" for column, row in crossed))
        if args.out:
            pathlib.Path(args.out).write_text("".join(f"{column},{row}\n" for column, row in crossed))
    return 0


if __name__ == "__main__":
    sys.exit(main())
