#!/usr/bin/env python3
"""Compare two GDS files of a block layer by layer, flattened, and the instances of their top cells, so that
a metal-only revision is seen to change only the layers it may change."""

import argparse
import collections
import multiprocessing
import os
import pathlib
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

KLAYOUT_DIR = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/KLayout"
PURPOSES = ("pin", "label", "net", "blockage")


class GdsError(Exception):
    pass


def read_names(properties, technology):
    """Layer names by (layer, datatype): the kit's layer properties first, then the LEF/DEF layer map of its
    technology file for the numbers they leave out."""
    names = {}
    for entry in ElementTree.parse(properties).getroot().iter("properties"):
        source, label = entry.findtext("source"), entry.findtext("name")
        match = re.fullmatch(r"(\d+)/(\d+)@\d+", (source or "").strip())
        words = (label or "").split()
        if not match or len(words) < 5 or words[1] != "/":
            continue
        words = words[3:]
        if words[-1] == "drawing":
            name = " ".join(words[:-1])
        elif words[-1].lower() in PURPOSES:
            name = f"{' '.join(words[:-1])}.{words[-1].upper()}"
        else:
            name = " ".join(words)
        names[(int(match.group(1)), int(match.group(2)))] = name
    text = pathlib.Path(technology).read_text()
    for map_text in re.findall(r"<lefdef>.*?<layer-map>(.*?)</layer-map>", text, re.S):
        for name, layer, datatype in re.findall(r"'\s*([^':]+?)\s*:\s*(\d+)/(\d+)\s*'", map_text):
            names.setdefault((int(layer), int(datatype)), name)
    if not names:
        raise GdsError(f"no layer names in {properties} or {technology}")
    return names


def read_gds(path, top_name):
    path = pathlib.Path(path)
    if not path.is_file():
        raise GdsError(f"no file {path}")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise GdsError(f"cannot read {path}: {str(error).splitlines()[0]}")
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            raise GdsError(f"{path} has no cell {top_name}")
    else:
        tops = layout.top_cells()
        if not tops:
            raise GdsError(f"{path} has no top cell")
        if len(tops) > 1:
            raise GdsError(f"{path} has {len(tops)} top cells ({', '.join(cell.name for cell in tops[:5])}), "
                           "so --top must name one")
        top = tops[0]
    return layout, top


def layer_keys(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype): index for index in layout.layer_indexes()}


# the layouts are read once and handed to the workers by fork
SIDES = []


def compare_layer(key):
    """Flat shape counts, whether the layer differs and the area of the XOR in um2 (None for texts only)."""
    store = db.DeepShapeStore()
    store.threads = 1
    regions, texts = [], []
    for layout, top, keys in SIDES:
        index = keys.get(key)
        if index is None:
            regions.append(db.Region())
            texts.append([])
            continue
        regions.append(db.Region(top.begin_shapes_rec(index), store))
        texts.append(sorted((text.string, text.x, text.y) for text in db.Texts(top.begin_shapes_rec(index)).each()))
    counts = [region.count() + len(found) for region, found in zip(regions, texts)]
    area = None
    differs = texts[0] != texts[1]
    if counts[0] or counts[1]:
        if any(not region.is_empty() for region in regions):
            xor = regions[0] ^ regions[1]
            area = xor.area() * SIDES[0][0].dbu ** 2
            differs = differs or not xor.is_empty()
    return key, counts, differs, area


def cell_layers(layout, cell, keys):
    inverse = {index: key for key, index in keys.items()}
    return {inverse[index] for index in layout.layer_indexes() if not cell.bbox_per_layer(index).empty()}


def instances(layout, top, keys, free):
    """Named instances (the DEF's components) by name, and the others as a count of placements. Unnamed
    instances of cells that draw only on layers allowed to differ are left to the layer comparison."""
    names, others, left = {}, collections.Counter(), 0
    covered, properties = {}, {}
    for inst in top.each_inst():
        cell = inst.cell
        place = (cell.name, str(inst.cplx_trans))
        if inst.is_regular_array():
            place += (str(inst.a), str(inst.b), inst.na, inst.nb)
        if inst.prop_id:
            if inst.prop_id not in properties:
                properties[inst.prop_id] = dict(layout.properties(inst.prop_id)).get(1)
            name = properties[inst.prop_id]
            if name is not None:
                if name in names:
                    raise GdsError(f"instance name {name} is placed twice")
                names[name] = place
                continue
        if cell.cell_index() not in covered:
            drawn = cell_layers(layout, cell, keys)
            covered[cell.cell_index()] = bool(drawn) and drawn <= free
        if covered[cell.cell_index()]:
            left += 1
        else:
            others[place] += 1
    return names, others, left


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True)
    parser.add_argument("--revision", required=True)
    parser.add_argument("--allow", action="append", default=[], help="layer name that may differ, repeatable")
    parser.add_argument("--name", action="append", default=[], help="LAYER/DATATYPE=NAME for a number the kit "
                                                                     "leaves unnamed, repeatable")
    parser.add_argument("--top", help="top cell, else the single top cell of each file")
    parser.add_argument("--properties", default=str(KLAYOUT_DIR / "asap7.lyp"))
    parser.add_argument("--technology", default=str(KLAYOUT_DIR / "asap7.lyt"))
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    failures = []
    started = time.time()
    try:
        names = read_names(args.properties, args.technology)
        for given in args.name:
            match = re.fullmatch(r"(\d+)/(\d+)=(\S+)", given)
            if not match:
                raise GdsError(f"cannot read --name {given}")
            names[(int(match.group(1)), int(match.group(2)))] = match.group(3)
        unknown = sorted(set(args.allow) - set(names.values()))
        if unknown:
            raise GdsError(f"--allow names layers the map does not know: {', '.join(unknown)}")
        base, base_top = read_gds(args.base, args.top)
        revision, revision_top = read_gds(args.revision, args.top)
        if abs(base.dbu - revision.dbu) > 1e-12:
            raise GdsError(f"database units differ: {base.dbu:g} and {revision.dbu:g} um")
    except (GdsError, OSError, ElementTree.ParseError) as error:
        print(f"FAIL {error}")
        print("gds layer comparison: FAIL")
        return 1
    read_time = time.time() - started
    print(f"base {args.base}: top cell {base_top.name}, {base.cells()} cells")
    print(f"revision {args.revision}: top cell {revision_top.name}, {revision.cells()} cells")
    if base_top.name != revision_top.name:
        failures.append(f"top cells differ: {base_top.name} and {revision_top.name}")

    # every layer of either file, flattened, compared in deep mode, one layer to a worker
    started = time.time()
    base_keys, revision_keys = layer_keys(base), layer_keys(revision)
    SIDES.extend(((base, base_top, base_keys), (revision, revision_top, revision_keys)))
    allowed = set(args.allow)
    with multiprocessing.get_context("fork").Pool(args.threads) as pool:
        results = pool.map(compare_layer, sorted(set(base_keys) | set(revision_keys)), chunksize=1)
    print(f"{'layer':<14} {'gds':>7} {'base':>9} {'revision':>9} {'differs':>7} {'xor_um2':>10}")
    for key, counts, differs, area in results:
        name = names.get(key)
        print(f"{name or '(unnamed)':<14} {f'{key[0]}/{key[1]}':>7} {counts[0]:>9} {counts[1]:>9} "
              f"{'yes' if differs else 'no':>7} {'-' if area is None else f'{area:.4f}':>10}")
        if name is None:
            failures.append(f"layer {key[0]}/{key[1]} is named by neither {args.properties} nor {args.technology}")
        elif differs and name not in allowed:
            failures.append(f"{name} ({key[0]}/{key[1]}) differs, outside the allowed layers")
    layer_time = time.time() - started

    # instances of the top cells
    started = time.time()
    free = {key for key, name in names.items() if name in allowed}
    try:
        base_names, base_others, base_left = instances(base, base_top, base_keys, free)
        revision_names, revision_others, revision_left = instances(revision, revision_top, revision_keys, free)
    except GdsError as error:
        failures.append(str(error))
    else:
        print(f"instances: base {len(base_names)} named, {sum(base_others.values())} others and {base_left} on allowed "
              f"layers only; revision {len(revision_names)}, {sum(revision_others.values())} and {revision_left}")
        missing = sorted(set(base_names) - set(revision_names))
        added = sorted(set(revision_names) - set(base_names))
        moved = sorted(name for name in set(base_names) & set(revision_names)
                       if base_names[name] != revision_names[name])
        for label, found in (("missing from the revision", missing), ("added in the revision", added),
                             ("changed in cell or place", moved)):
            if found:
                failures.append(f"{len(found)} named instances {label}, such as {found[0]}")
        if base_others != revision_others:
            changed = (base_others - revision_others) + (revision_others - base_others)
            failures.append(f"{sum(changed.values())} unnamed instances differ, such as {next(iter(changed))[0]}")
    instance_time = time.time() - started
    print(f"time: reading {read_time:.1f} s, layers {layer_time:.1f} s, instances {instance_time:.1f} s")

    for failure in failures[:50]:
        print(f"FAIL {failure}")
    if len(failures) > 50:
        print(f"... and {len(failures) - 50} more")
    print("gds layer comparison:", "FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
