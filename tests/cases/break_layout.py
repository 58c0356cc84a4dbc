#!/usr/bin/env python3
"""Bad inputs for the cell mix and scan chain checks, made at test time from a real layout by one small change."""

import argparse
import os
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "scripts"))

from cell_mix import PHYSICAL, PREFIX_SETTINGS, read_components, read_layers, read_sizes
from scan_chains import INSTANCE, clocks, read_netlist, read_places, trace

LEF_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
COMPONENT = re.compile(r"^(\s*-\s+)(\S+)(\s+)(\S+)(.*)$", re.M)
PLACE = re.compile(r"(\+\s+(?:PLACED|FIXED)\s+\(\s*)-?\d+\s+-?\d+")
SCAN_INPUT = re.compile(r"(\.SI\(\s*)(\\\S+\s|[^()]*?)(\s*\))")


def components_section(text):
    start = text.index("\nCOMPONENTS ")
    return start, text.index("\nEND COMPONENTS", start)


def rewrite_components(text, change):
    """The DEF with change(name, master, rest) -> (prefix, master, rest) applied to every component line."""
    start, end = components_section(text)

    def replace(match):
        prefix, master, rest = change(match.group(2).replace("\\", ""), match.group(4), match.group(5))
        return f"{match.group(1)}{prefix}{match.group(2)}{match.group(3)}{master}{rest}"

    return text[:start] + COMPONENT.sub(replace, text[start:end]) + text[end:]


def logic_cells(layout, settings):
    memories = settings.get("memories", "").split()
    return [(name, master) for name, master in read_components(layout)
            if not master.startswith(PHYSICAL) and master not in memories]


def hold_prefix(settings):
    prefix = next((settings[key].strip('"') for key in PREFIX_SETTINGS if settings.get(key, "").strip('"')), "")
    if not prefix:
        raise SystemExit("the settings name no hold-buffer prefix")
    return prefix


def slvt(args, settings):
    """RVT and LVT cells moved to their SLVT masters, in DEF order, until SLVT cells make the given share."""
    sizes = read_sizes(pathlib.Path(args.lef_dir))
    cells = logic_cells(args.layout, settings)
    needed = int(len(cells) * args.share / 100) + 1 - sum(master.endswith("_SL") for _, master in cells)
    moved = {}
    for name, master in cells:
        if len(moved) >= needed:
            break
        twin = re.sub(r"_(R|L)$", "_SL", master)
        if twin != master and twin in sizes:
            moved[name] = twin
    if needed <= 0 or len(moved) < needed:
        raise SystemExit(f"cannot bring SLVT cells to {args.share:g}% by moving {needed} cells")
    print(f"{len(moved)} of {len(cells)} cells moved to SLVT masters")
    return rewrite_components(pathlib.Path(args.layout).read_text(),
                              lambda name, master, rest: ("", moved.get(name, master), rest))


def hold(args, settings):
    """The layout's hold buffers renamed out of the prefix, and other cells renamed into it: the smallest cells
    up to a count, or the largest up to an area."""
    prefix = hold_prefix(settings)
    sizes = read_sizes(pathlib.Path(args.lef_dir))
    cells = sorted(logic_cells(args.layout, settings), key=lambda cell: sizes.get(cell[1], 0.0),
                   reverse=args.area is not None)
    chosen, area = set(), 0.0
    for name, master in cells:
        if len(chosen) >= (args.count or len(cells)) or (args.area is not None and area > args.area):
            break
        chosen.add(name)
        area += sizes[master]
    print(f"hold buffers: {len(chosen)} cells of {area:.1f} um2 named {prefix}*, the layout's own renamed")

    def rename(name, master, rest):
        if name in chosen:
            return prefix, master, rest
        return ("was_" if name.startswith(prefix) else ""), master, rest

    return rewrite_components(pathlib.Path(args.layout).read_text(), rename)


def chains_of(args):
    instances, root, inputs = read_netlist(args.netlist)
    found, failures = trace(instances, root, args.chains)
    failures += clocks(found, instances, root, inputs)
    if failures:
        raise SystemExit(f"{args.netlist}: {failures[0]}")
    return found


def pair(found):
    """The longest chain of the clock with the most chains, and another chain of that clock."""
    by_clock = {}
    for chain in found:
        by_clock.setdefault(chain["clock"], []).append(chain)
    group = max(by_clock.values(), key=len)
    if len(group) < 2:
        raise SystemExit("no clock has two chains")
    group = sorted(group, key=lambda chain: -len(chain["members"]))
    return group[0], group[1]


def edit_netlist(path, scan_inputs, removed=()):
    """The netlist with new nets on some scan inputs, taken from the others' old ones, and some flops left out."""
    text = pathlib.Path(path).read_text()
    start = text.find("module ")
    old, spans = {}, {}
    for match in INSTANCE.finditer(text, start):
        instance = match.group(2).strip().lstrip("\\")
        if instance in scan_inputs or instance in removed:
            spans[instance] = match.span()
            old[instance] = SCAN_INPUT.search(match.group(3)).group(2)
    pieces, position = [], 0
    for instance, (first, last) in sorted(spans.items(), key=lambda item: item[1]):
        pieces.append(text[position:first])
        if instance in scan_inputs:
            net = old[scan_inputs[instance]]
            pieces.append(SCAN_INPUT.sub(lambda match: match.group(1) + net + match.group(3), text[first:last], 1))
        position = last
    pieces.append(text[position:])
    return "".join(pieces)


def chain_length(args, settings):
    """Flops of one chain taken into another of the same clock until it has the given length. Three scan inputs
    trade nets, so both chains keep their ends."""
    longer, shorter = pair(chains_of(args))
    a, b = longer["members"], shorter["members"]
    count = args.length - len(a)
    if count <= 0 or count > len(b) - 2:
        raise SystemExit(f"chain {longer['index']} has {len(a)} flops, so {args.length} cannot be made")
    i, j = len(a) // 2, (len(b) - count) // 2
    text = edit_netlist(args.netlist, {b[j]: a[i], a[i]: b[j + count], b[j + count]: b[j]})
    print(f"chain {longer['index']}: {len(a)} -> {len(a) + count} flops, "
          f"chain {shorter['index']}: {len(b)} -> {len(b) - count} flops")
    return text


def chain_spread(args, settings):
    """Flops taken out of the middle of the longest chain and out of the netlist."""
    longer, _ = pair(chains_of(args))
    a = longer["members"]
    if args.remove >= len(a) - 2:
        raise SystemExit(f"chain {longer['index']} has only {len(a)} flops")
    i = (len(a) - args.remove) // 2
    text = edit_netlist(args.netlist, {a[i + args.remove]: a[i]}, set(a[i:i + args.remove]))
    print(f"chain {longer['index']}: {len(a)} -> {len(a) - args.remove} flops")
    return text


def chain_ends(args, settings):
    """The first and last flop of a chain placed the given distance east of its scan_in and scan_out pin."""
    members = chains_of(args)[args.chain]["members"]
    _, pins = read_places(args.layout)
    text = pathlib.Path(args.layout).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    places = {}
    for flop, pin in ((members[0], f"scan_in[{args.chain}]"), (members[-1], f"scan_out[{args.chain}]")):
        x, y = pins[pin]
        places[flop] = f"{round((x + args.distance) * units)} {round(y * units)}"
        print(f"chain {args.chain}: {flop} placed {args.distance:g} um east of {pin}")
    moved = []

    def move(name, master, rest):
        if name in places:
            rest, count = PLACE.subn(lambda match: match.group(1) + places[name], rest, 1)
            moved.append(count)
        return "", master, rest

    text = rewrite_components(text, move)
    if moved != [1, 1]:
        raise SystemExit(f"the ends of chain {args.chain} are not placed in {args.layout}")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("case", choices=["slvt", "hold", "chain-length", "chain-spread", "chain-ends"])
    parser.add_argument("--def", dest="layout")
    parser.add_argument("--netlist")
    parser.add_argument("--settings", action="append", default=[])
    parser.add_argument("--lef-dir", default=LEF_DIR)
    parser.add_argument("--chains", type=int, default=12)
    parser.add_argument("--share", type=float, help="SLVT share of the cells, percent")
    parser.add_argument("--count", type=int, help="hold buffers, the smallest cells")
    parser.add_argument("--area", type=float, help="hold-buffer area in um2, the largest cells")
    parser.add_argument("--length", type=int, help="flops of the longest chain")
    parser.add_argument("--remove", type=int, help="flops taken out of the longest chain")
    parser.add_argument("--chain", type=int, default=0)
    parser.add_argument("--distance", type=float, help="of the chain's end flops east of their pins, um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    needs = {"slvt": ["layout", "share"], "hold": ["layout"], "chain-length": ["netlist", "length"],
             "chain-spread": ["netlist", "remove"], "chain-ends": ["netlist", "layout", "distance"]}
    missing = [option for option in needs[args.case] if getattr(args, option) is None]
    if missing or (args.case == "hold" and (args.count is None) == (args.area is None)):
        parser.error(f"{args.case} needs {', '.join(missing) or 'one of --count and --area'}")

    settings, _ = read_layers(args.settings)
    make = {"slvt": slvt, "hold": hold, "chain-length": chain_length, "chain-spread": chain_spread,
            "chain-ends": chain_ends}[args.case]
    text = make(args, settings)
    out = pathlib.Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
