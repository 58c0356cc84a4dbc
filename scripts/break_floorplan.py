#!/usr/bin/env python3
"""Bad cases for the floorplan check of the rectangle, each made from a good layout or abstract by one change."""

import argparse
import pathlib
import re
import sys

from check_floorplan import MEMORIES

COMPONENT = re.compile(r"^[ \t]*-\s+(\S+)\s+(\S+)[^;]*;[ \t]*\n", re.M)
PLACE = re.compile(r"(\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*)(-?\d+)(\s+)(-?\d+)")


def section(text, name):
    start = text.index(f"\n{name} ")
    return start, text.index(f"\nEND {name}", start)


def pin(args):
    """The layout with one pin moved along its own edge to a given coordinate."""
    text = pathlib.Path(args.layout).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    corners = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.search(r"DIEAREA(.*?);", text).group(1))
    width, height = max(int(x) for x, _ in corners), max(int(y) for _, y in corners)
    start, end = section(text, "PINS")
    statement = re.compile(rf"^[ \t]*-\s+{re.escape(args.pin)}\s[^;]*;", re.M).search(text, start, end)
    if not statement:
        raise SystemExit(f"{args.layout}: no pin {args.pin}")
    place = PLACE.search(statement.group(0))
    x, y = int(place.group(2)), int(place.group(4))
    edge = ("west" if x <= units else "east" if x >= width - units
            else "south" if y <= units else "north" if y >= height - units else None)
    if edge is None:
        raise SystemExit(f"pin {args.pin} at ({x / units:g}, {y / units:g}) um is on no edge")
    along = round(args.at * units)

    def move(match):
        x, y = (match.group(2), along) if edge in ("west", "east") else (along, match.group(4))
        return f"{match.group(1)}{x}{match.group(3)}{y}"

    print(f"pin {args.pin} moved along the {edge} edge to {'y' if edge in ('west', 'east') else 'x'} {args.at:g} um")
    return text[:statement.start()] + PLACE.sub(move, statement.group(0)) + text[statement.end():]


def utilization(args):
    """The layout with every other standard cell removed and taken off its nets. Memories, fillers and decaps
    are kept, the latter since the utilization leaves them out."""
    text = pathlib.Path(args.layout).read_text()
    start, end = section(text, "COMPONENTS")
    removed, cells = set(), 0
    for match in COMPONENT.finditer(text, start, end):
        name, master = match.groups()
        if master in MEMORIES or master.startswith(("FILLER", "DECAP")):
            continue
        cells += 1
        if cells % 2 == 0:
            removed.add(name)
    body = COMPONENT.sub(lambda match: "" if match.group(1) in removed else match.group(0), text[start:end])
    count = len(COMPONENT.findall(body))
    text = text[:start] + re.sub(r"\nCOMPONENTS \d+ ;", f"\nCOMPONENTS {count} ;", body, count=1) + text[end:]

    # connections of the removed cells
    start, end = section(text, "NETS")
    nets = re.sub(r"\(\s*(\S+)\s+(\S+)\s*\)", lambda match: "" if match.group(1) in removed else match.group(0),
                  text[start:end])
    print(f"{len(removed)} of {cells} standard cells removed")
    return text[:start] + nets + text[end:]


def subtract(box, cut):
    x1, y1, x2, y2 = box
    left, bottom, right, top = cut
    if left >= x2 or right <= x1 or bottom >= y2 or top <= y1:
        return [box]
    pieces = []
    if x1 < left:
        pieces.append((x1, y1, left, y2))
    if right < x2:
        pieces.append((right, y1, x2, y2))
    if y1 < bottom:
        pieces.append((max(x1, left), y1, min(x2, right), bottom))
    if top < y2:
        pieces.append((max(x1, left), top, min(x2, right), y2))
    return pieces


def abstract(args):
    """The abstract with the obstructions of one layer clipped away over the south-east quarter of its SIZE."""
    text = pathlib.Path(args.lef).read_text()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)", text, re.M)
    width, height = float(size.group(1)), float(size.group(2))
    quarter = (width / 2, 0.0, width, height / 2)
    lines, layer, obstructions, clipped = [], None, False, 0
    for line in text.splitlines(True):
        words = line.replace(";", " ; ").split()
        keyword = words[0] if words else ""
        if keyword == "OBS":
            obstructions = True
        elif obstructions and keyword == "END":
            obstructions = False
        elif obstructions and keyword == "LAYER":
            layer = words[1]
        elif obstructions and keyword == "RECT" and layer == args.layer:
            indent = line[:len(line) - len(line.lstrip())]
            for piece in subtract(tuple(float(word) for word in words[1:5]), quarter):
                lines.append(f"{indent}RECT  {' '.join(f'{value:.3f}' for value in piece)} ;\n")
            clipped += 1
            continue
        lines.append(line)
    if not clipped:
        raise SystemExit(f"{args.lef}: no obstruction on {args.layer}")
    print(f"{clipped} obstructions on {args.layer} clipped away over x > {width / 2:g}, y < {height / 2:g} um")
    return "".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    cases = parser.add_subparsers(dest="case", required=True)
    case = cases.add_parser("pin", help="one pin moved along its edge")
    case.add_argument("--def", dest="layout", required=True)
    case.add_argument("--pin", default="res_data[0]")
    case.add_argument("--at", type=float, required=True, help="coordinate along the pin's edge, um")
    case = cases.add_parser("utilization", help="every other standard cell removed")
    case.add_argument("--def", dest="layout", required=True)
    case = cases.add_parser("abstract", help="one layer's obstructions clipped away over the south-east quarter")
    case.add_argument("--lef", required=True)
    case.add_argument("--layer", default="M3")
    for case in cases.choices.values():
        case.add_argument("--out", required=True)
    args = parser.parse_args()

    text = {"pin": pin, "utilization": utilization, "abstract": abstract}[args.case](args)
    out = pathlib.Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
