#!/usr/bin/env python3
"""Bad inputs for the cell mix and scan chain checks, made at test time from a real layout by one small change."""

import argparse
import math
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
STATEMENT = re.compile(r"^\s*-\s+(\S+)\s[^;]*;[ \t]*\n", re.M)
SPARE = re.compile(r"^spare_(\d+)_(\d+|tie)$")
REGISTERS = ("SDFH", "DFFH", "ICG")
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


def spare_groups(text):
    """Spare cells by group, with their places in DEF units."""
    start, end = components_section(text)
    groups = {}
    for match in COMPONENT.finditer(text, start, end):
        spare = SPARE.match(match.group(2))
        place = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(5))
        if spare and place:
            member = (match.group(2), int(place.group(1)), int(place.group(2)))
            groups.setdefault(int(spare.group(1)), []).append(member)
    if not groups:
        raise SystemExit("the layout holds no placed spare cell")
    return groups


def remove_groups(text, removed):
    """The DEF without the spare cells of some groups and without the nets that join only those cells, their tie
    nets. A spare gate that a change has wired into the logic cannot go, so such a group stops the case."""
    cells = {name for members in removed.values() for name, _, _ in members}
    for name in ("COMPONENTS", "NETS"):
        match = re.search(rf"^{name}\s+(\d+)\s*;\n(.*?)^END {name}\b", text, re.S | re.M)
        if not match:
            raise SystemExit(f"the layout has no {name} section")
        dropped = []

        def drop(statement):
            item = statement.group(1).replace("\\", "")
            if name == "COMPONENTS" and item in cells:
                dropped.append(item)
                return ""
            if name == "NETS":
                head = statement.group(0).split("+", 1)[0]
                joined = {inst.replace("\\", "") for inst, _ in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)}
                if joined and joined <= cells:
                    dropped.append(item)
                    return ""
                if joined & cells:
                    wired = sorted(joined & cells)[0]
                    raise SystemExit(f"{wired} is wired into {item}, so its group cannot be removed")
            return statement.group(0)

        body = STATEMENT.sub(drop, match.group(2))
        count = int(match.group(1)) - len(dropped)
        text = text[:match.start()] + f"{name} {count} ;\n" + body + text[match.end(2):]
    return text


def spare_reach(args, settings):
    """Every spare group with a cell within the given radius of a register of the named block, below a height,
    taken out."""
    text = pathlib.Path(args.layout).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    groups = spare_groups(text)
    start, end = components_section(text)
    registers = []
    for match in COMPONENT.finditer(text, start, end):
        place = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(5))
        name = match.group(2).replace("\\", "")
        if name.startswith(args.near) and match.group(4).startswith(REGISTERS) and place \
                and int(place.group(2)) / units < args.below:
            registers.append((int(place.group(1)) / units, int(place.group(2)) / units))
    if not registers:
        raise SystemExit(f"the layout holds no register named {args.near}* below {args.below:g} um")
    removed = {group: members for group, members in groups.items()
               if any(math.hypot(x / units - rx, y / units - ry) <= args.radius
                      for _, x, y in members for rx, ry in registers)}
    print(f"{len(removed)} of {len(groups)} spare groups within {args.radius:g} um of {len(registers)} registers "
          f"{args.near}* below {args.below:g} um removed")
    return remove_groups(text, removed)


def spare_share(args, settings):
    """A fraction of the spare groups taken out, spread evenly over the group numbers."""
    text = pathlib.Path(args.layout).read_text()
    groups = spare_groups(text)
    order = sorted(groups)
    removed = {group: groups[group] for index, group in enumerate(order)
               if int((index + 1) * args.fraction) > int(index * args.fraction)}
    print(f"{len(removed)} of {len(groups)} spare groups removed")
    return remove_groups(text, removed)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("case", choices=["slvt", "hold", "chain-length", "chain-spread", "chain-ends", "spare-reach",
                                         "spare-share"])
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
    parser.add_argument("--near", help="name prefix of the registers whose spare groups are removed")
    parser.add_argument("--radius", type=float, help="of the removed spare groups around those registers, um")
    parser.add_argument("--below", type=float, default=math.inf, help="height of those registers, um")
    parser.add_argument("--fraction", type=float, help="of the spare groups removed")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    needs = {"slvt": ["layout", "share"], "hold": ["layout"], "chain-length": ["netlist", "length"],
             "chain-spread": ["netlist", "remove"], "chain-ends": ["netlist", "layout", "distance"],
             "spare-reach": ["layout", "near", "radius"], "spare-share": ["layout", "fraction"]}
    missing = [option for option in needs[args.case] if getattr(args, option) is None]
    if missing or (args.case == "hold" and (args.count is None) == (args.area is None)):
        parser.error(f"{args.case} needs {', '.join(missing) or 'one of --count and --area'}")

    settings, _ = read_layers(args.settings)
    make = {"slvt": slvt, "hold": hold, "chain-length": chain_length, "chain-spread": chain_spread,
            "chain-ends": chain_ends, "spare-reach": spare_reach, "spare-share": spare_share}[args.case]
    text = make(args, settings)
    out = pathlib.Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
