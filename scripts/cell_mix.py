#!/usr/bin/env python3
"""Hold a layout (DEF) to the specification's cell mix, SLVT share of the cells and hold-buffer share of the cell area,
and to the tighter SLVT and hold-buffer targets that a level's settings may add."""

import argparse
import os
import pathlib
import re
import sys

from check_floorplan import read_settings

SLVT_LIMIT_PCT = 35.0
HOLD_AREA_LIMIT_PCT = 10.0

# targets that a level's settings may add to the specification's
SLVT_SETTING = "slvt_limit_pct"
HOLD_COUNT_SETTING = "hold_buffer_limit"
HOLD_AREA_SETTING = "hold_buffer_area_limit"

# taps, fill and decaps carry no logic, so they count in neither share
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}

# the layout settings name the prefix of the hold buffers that repair inserts
PREFIX_SETTINGS = ("hold_buffer_prefix", "hold_prefix")


def read_layers(paths):
    """Settings of several files, a later file overriding an earlier one, with the file that set each key."""
    settings, origin = {}, {}
    for path in paths:
        for key, value in read_settings(path).items():
            settings[key], origin[key] = value, path
    return settings, origin


def amount(value, unit, measured=False):
    if unit == "%":
        return f"{value:.2f}%" if measured else f"{value:g}%"
    if unit == "um2":
        return f"{value:.1f} um2" if measured else f"{value:g} um2"
    return f"{value:g} {unit}"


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
    parser.add_argument("--settings", action="append", required=True,
                        help="layout settings, repeatable; a later file overrides an earlier one")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                         "platforms/asap7/lef"))
    args = parser.parse_args()

    failures = []
    settings, origin = read_layers(args.settings)
    setting = next((name for name in PREFIX_SETTINGS if settings.get(name, "").strip('"')), None)
    prefix = settings[setting].strip('"') if setting else ""
    if not prefix:
        failures.append(f"{' '.join(args.settings)} set none of {', '.join(PREFIX_SETTINGS)}, "
                        "so hold buffers cannot be counted")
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
    print(f"hold buffers ({f'{prefix}*, {setting} in {origin[setting]}' if setting else 'no prefix'}): "
          f"{hold_cells} cells, {hold_area:.1f} um2, {hold_pct:.2f}% of the cell area")

    # the specification's limits, then those of the level's settings
    limits = [("SLVT share of the cells", slvt_pct, "%", SLVT_LIMIT_PCT, "scripts/cell_mix.py"),
              ("hold-buffer share of the cell area", hold_pct, "%", HOLD_AREA_LIMIT_PCT, "scripts/cell_mix.py")]
    unset = []
    for label, measured, unit, key in (("SLVT share of the cells", slvt_pct, "%", SLVT_SETTING),
                                       ("hold buffers", hold_cells, "cells", HOLD_COUNT_SETTING),
                                       ("hold-buffer area", hold_area, "um2", HOLD_AREA_SETTING)):
        if key not in settings:
            unset.append(key)
            continue
        try:
            limits.append((label, measured, unit, float(settings[key]), f"{key} in {origin[key]}"))
        except ValueError:
            failures.append(f"{key} in {origin[key]} is not a number: {settings[key]}")

    print(f"{'limit':<34} {'at most':>12} {'measured':>12}  set by")
    for label, measured, unit, limit, source in limits:
        print(f"{label:<34} {amount(limit, unit):>12} {amount(measured, unit, True):>12}  {source}")
        if measured > limit:
            failures.append(f"{label}: {amount(measured, unit, True)}, over {amount(limit, unit)} ({source})")
    if unset:
        print(f"not applied, set in none of {', '.join(args.settings)}: {', '.join(unset)}")

    for failure in failures[:50]:
        print(f"FAIL {failure}")
    print("cell mix check:", "FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
