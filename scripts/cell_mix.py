#!/usr/bin/env python3
"""Hold a layout (DEF) to the specification's cell mix: SLVT share of the cells and hold-buffer share of the cell area."""

import argparse
import os
import pathlib
import re
import sys

from check_floorplan import read_settings

SLVT_LIMIT_PCT = 35.0
HOLD_AREA_LIMIT_PCT = 10.0

# taps, fill and decaps carry no logic, so they count in neither share
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}

# the layout settings name the prefix of the hold buffers that repair inserts
PREFIX_SETTINGS = ("hold_buffer_prefix", "hold_prefix")


def read_sizes(folder):
    sizes = {}
    for flavour in FLAVOURS:
        macro = None
        for line in (folder / f"asap7sc7p5t_28_{flavour}_1x_220121a.lef").read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif len(words) >= 4 and words[0] == "SIZE" and macro:
                sizes[macro] = float(words[1]) * float(words[3])
    return sizes


def read_components(path):
    text = pathlib.Path(path).read_text()
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise ValueError(f"{path} has no COMPONENTS section")
    components = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(2), re.M)
    if len(components) != int(section.group(1)):
        raise ValueError(f"{path} declares {section.group(1)} components and lists {len(components)}")
    return [(name.replace("\\", ""), master) for name, master in components]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                         "platforms/asap7/lef"))
    args = parser.parse_args()

    failures = []
    settings = read_settings(args.settings)
    setting = next((name for name in PREFIX_SETTINGS if settings.get(name, "").strip('"')), None)
    prefix = settings[setting].strip('"') if setting else ""
    if not prefix:
        failures.append(f"{args.settings} sets none of {', '.join(PREFIX_SETTINGS)}, so hold buffers cannot be counted")
    memories = settings.get("memories", "").split()
    sizes = read_sizes(pathlib.Path(args.lef_dir))
    components = read_components(args.layout)

    # cells by flavour, and the hold buffers among them
    cells = {flavour: 0 for flavour in FLAVOURS.values()}
    area = {flavour: 0.0 for flavour in FLAVOURS.values()}
    physical = macros = hold_cells = 0
    hold_area = 0.0
    for name, master in components:
        if master.startswith(PHYSICAL):
            physical += 1
            continue
        if master in memories:
            macros += 1
            continue
        match = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
        if not match or master not in sizes:
            failures.append(f"{name}: no LEF size for {master}")
            continue
        flavour = FLAVOURS[match.group(1)]
        cells[flavour] += 1
        area[flavour] += sizes[master]
        if prefix and name.startswith(prefix):
            hold_cells += 1
            hold_area += sizes[master]

    total_cells = sum(cells.values())
    total_area = sum(area.values())
    if not total_cells:
        failures.append(f"{args.layout} holds no standard cell")
        total_cells, total_area = 1, 1.0
    slvt_pct = 100 * cells["SLVT"] / total_cells
    hold_pct = 100 * hold_area / total_area

    print(f"{'flavour':<8} {'cells':>7} {'share':>7} {'area_um2':>10}")
    for flavour in FLAVOURS.values():
        print(f"{flavour:<8} {cells[flavour]:>7} {100 * cells[flavour] / total_cells:>6.1f}% {area[flavour]:>10.1f}")
    print(f"{'all':<8} {total_cells:>7} {'':>7} {total_area:>10.1f}")
    print(f"left out: {physical} tap, fill and decap cells, {macros} macros")
    print(f"hold buffers ({f'{prefix}*, from {setting}' if setting else 'no prefix'}): {hold_cells} cells, {hold_area:.1f} um2, {hold_pct:.2f}% of the cell area")

    if slvt_pct > SLVT_LIMIT_PCT:
        failures.append(f"SLVT cells are {slvt_pct:.2f}% of all cells, over {SLVT_LIMIT_PCT:g}%")
    if hold_pct > HOLD_AREA_LIMIT_PCT:
        failures.append(f"hold buffers are {hold_pct:.2f}% of the cell area, over {HOLD_AREA_LIMIT_PCT:g}%")
    for failure in failures[:50]:
        print(f"FAIL {failure}")
    print("cell mix check:", "FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
