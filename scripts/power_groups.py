#!/usr/bin/env python3
"""Sign-off power and cell area of a layout by group of cells and by kind of power."""

import argparse
import hashlib
import json
import os
import pathlib
import re
import sys
import tomllib

from check_floorplan import read_settings

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
KINDS = ["internal", "switching", "leakage", "total"]
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
MEMORY = re.compile(r"^fake(ram|regfile)")
FLOP = ("SDF", "DFF")
CLOCK_GATE = "ICG"
POWER_TOLERANCE_MW = 0.01
AREA_TOLERANCE_UM2 = 0.1

# groups in print order, sub-rows under their group
ROWS = [
    ("clock", "clock network", None),
    ("tree", "tree buffers (clkbuf*)", "clock"),
    ("memory_clock", "memory clock buffers (memory_clock*)", "clock"),
    ("gate", "clock gates (ICG*)", "clock"),
    ("flop", "flops (SDFH*)", None),
    ("logic", "combinational logic", None),
    ("repair", "repair buffers and inverters (rebuffer*, load*)", "logic"),
    ("remap", "remapped gates (remap*)", "logic"),
    ("hold", "hold buffers", None),
    ("spare", "spare cells and their tie cells (spare_*)", None),
    ("port", "port buffers (input*, output*, port_restore*)", None),
    ("memory", "memories", None),
    ("liberty", "Liberty models", "memory"),
    ("added", "added by the limits (macro_mw)", "memory"),
    ("physical", "physical cells (fill, decap, tap)", None),
]


def read_lefs(folder, problems):
    """Size, class and pin directions of every standard cell."""
    masters = {}
    for flavour in FLAVOURS:
        path = folder / f"asap7sc7p5t_28_{flavour}_1x_220121a.lef"
        if not path.is_file():
            problems.append(f"{path}: missing")
            continue
        master = pin = None
        for line in path.read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = masters[words[1]] = {"size": None, "class": "", "pins": {}}
                pin = None
            elif master is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                master["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                try:
                    master["size"] = float(words[1]) * float(words[3])
                except (IndexError, ValueError):
                    problems.append(f"{path}: size not read: {line.strip()}")
            elif words[0] == "PIN":
                pin = words[1]
                master["pins"][pin] = "INPUT"
            elif pin and words[0] == "DIRECTION":
                master["pins"][pin] = words[1]
            elif pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                master["pins"][pin] = words[1]
            elif pin and words[0] == "END" and words[1:] == [pin]:
                pin = None
    return masters


def statements(lines, start, problems, path):
    """The statements of one DEF section, each as its lines."""
    for number, line in enumerate(lines):
        if re.match(rf"^{start}\s+\d+\s*;", line):
            break
    else:
        problems.append(f"{path}: no {start} section")
        return []
    declared = int(line.split()[1])
    found, current = [], []
    for number in range(number + 1, len(lines)):
        text = lines[number].strip()
        if text.startswith("END "):
            break
        if not text:
            continue
        if text.startswith("- "):
            if current:
                problems.append(f"{path}:{number + 1}: the statement before this line has no ';'")
            current = [text]
        elif current:
            current.append(text)
        else:
            problems.append(f"{path}:{number + 1}: not part of a {start} statement: {text[:80]}")
        if current and text.endswith(";"):
            found.append(current)
            current = []
    if len(found) != declared:
        problems.append(f"{path}: {start} declares {declared} and lists {len(found)}")
    return found


def read_def(path, problems):
    lines = path.read_text().splitlines()
    components = {}
    for statement in statements(lines, "COMPONENTS", problems, path):
        match = re.match(r"^- (\S+) (\S+)(\s|;|$)", statement[0])
        if not match:
            problems.append(f"{path}: component not read: {statement[0][:80]}")
            continue
        components[match.group(1).replace("\\", "")] = match.group(2)

    ports = {}
    for statement in statements(lines, "PINS", problems, path):
        text = " ".join(statement)
        match = re.match(r"^- (\S+) \+ NET (\S+)", text)
        direction = re.search(r"\+ DIRECTION (\w+)", text)
        if not match or not direction:
            problems.append(f"{path}: pin not read: {statement[0][:80]}")
            continue
        ports[match.group(1)] = direction.group(1)

    # connections come before the first '+', routing after it
    nets = {}
    for statement in statements(lines, "NETS", problems, path):
        head = []
        for text in statement:
            if text.startswith(("+", "NEW")):
                break
            head.append(text)
        head = " ".join(head).split(" + ")[0].rstrip(" ;")
        use = next((match.group(1) for text in statement if (match := re.search(r"\+ USE (\w+)", text))), "SIGNAL")
        name = head.split()[1].replace("\\", "")
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        left = re.sub(r"\(\s*\S+\s+\S+\s*\)", "", " ".join(head.split()[2:])).strip()
        if left or any(instance == "*" for instance, _ in connections):
            problems.append(f"{path}: net {name} not read: {head[:80]}")
            continue
        nets[name] = ([(instance.replace("\\", ""), pin) for instance, pin in connections], use)
    return components, ports, nets


def read_instances(path, problems):
    rows = {}
    if not path.is_file():
        problems.append(f"{path}: missing")
        return rows
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != HEADER:
        problems.append(f"{path}: header is not {' '.join(HEADER)}")
        return rows
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != len(HEADER):
                raise ValueError
            milliwatts = [float(field) * 1e3 for field in fields[2:]]
        except ValueError:
            problems.append(f"{path}:{number}: not read: {line[:80]}")
            continue
        if fields[0] in rows:
            problems.append(f"{path}:{number}: {fields[0]} listed twice")
        rows[fields[0]] = (fields[1], milliwatts)
    return rows


def cell_kind(master):
    return re.sub(r"x(p?\d+)[a-z]*$", "", master.split("_ASAP7_75t_")[0])


def flavour_of(master):
    match = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
    return FLAVOURS[match.group(1)] if match else None


def clock_network(components, masters, nets, nets_of, sources, problems):
    """Cells reached from the clock sources through anything but flops and memories."""
    port_nets = {pin: name for name, (connections, _) in nets.items() for instance, pin in connections if instance == "PIN"}
    waiting = [port_nets[source] for source in sources if source in port_nets]
    if len(waiting) != len(sources):
        problems.append(f"clock sources not on a DEF net: {' '.join(sorted(set(sources) - port_nets.keys()))}")
    reached, cells = set(waiting), set()
    while waiting:
        for instance, pin in nets[waiting.pop()][0]:
            if instance == "PIN" or instance in cells:
                continue
            master = components[instance]
            if MEMORY.match(master) or master.startswith(FLOP) or master not in masters:
                continue
            cells.add(instance)
            for output, net in nets_of[instance].items():
                if masters[master]["pins"].get(output) == "OUTPUT" and net not in reached:
                    reached.add(net)
                    waiting.append(net)
    marked = {name for name, (_, use) in nets.items() if use == "CLOCK"}
    if reached != marked:
        extra, missing = sorted(reached - marked), sorted(marked - reached)
        problems.append(f"the trace from {' '.join(sources)} and the DEF's USE CLOCK nets differ: "
                      f"{len(extra)} traced only ({' '.join(extra[:5])}), {len(missing)} marked only ({' '.join(missing[:5])})")
    return cells, len(marked)


def on_port(instance, master, masters, ports, nets_of, nets):
    """Whether a buffer takes an input port or drives an output port."""
    for pin, net in nets_of.get(instance, {}).items():
        direction = masters[master]["pins"].get(pin)
        for other, port in nets[net][0]:
            if other != "PIN":
                continue
            if (direction, ports.get(port)) in (("INPUT", "INPUT"), ("OUTPUT", "OUTPUT")):
                return True
    return False


def table(title, heading, rows):
    print(title)
    print(heading)
    for row in rows:
        print(row)
    print()


def figures_line(label, cells, area, power):
    area_text = f"{area:>10.2f}" if area is not None else f"{'-':>10}"
    kinds = "".join(f"{power[kind]:>13.3f}" if power.get(kind) is not None else f"{'-':>13}" for kind in KINDS)
    return f"{label:<52}{cells:>8}{area_text}{kinds}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, type=pathlib.Path, help="sign-off run folder")
    parser.add_argument("--def", dest="layout", required=True, type=pathlib.Path, help="the layout's final DEF")
    parser.add_argument("--limits", required=True, type=pathlib.Path, help="the level's limits, for power.macro_mw")
    parser.add_argument("--settings", type=pathlib.Path,
                        default=pathlib.Path(__file__).resolve().parent.parent / "flow" / "settings.tcl")
    parser.add_argument("--lef-dir", type=pathlib.Path,
                        default=pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef")
    parser.add_argument("--top", type=int, default=10, help="cell kinds listed by power")
    args = parser.parse_args()
    problems = []

    # inputs
    for path in (args.run / "report.json", args.layout, args.limits, args.settings, args.run / "power" / "clocks.log"):
        if not path.is_file():
            problems.append(f"{path}: missing")
    if problems:
        return finish(problems)
    try:
        report = json.loads((args.run / "report.json").read_text())
    except json.JSONDecodeError as error:
        return finish([f"{args.run / 'report.json'}: {error}"])
    figures = report.get("figures", {})
    for figure in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "cell_area_um2", "placed_cells"):
        if not isinstance(figures.get(figure), (int, float)):
            problems.append(f"{args.run / 'report.json'}: no figure {figure}")
    try:
        limits = tomllib.loads(args.limits.read_text())
    except tomllib.TOMLDecodeError as error:
        problems.append(f"{args.limits}: {error}")
        limits = {}
    added_mw = limits.get("power", {}).get("macro_mw", {})
    settings = read_settings(args.settings)
    hold_prefix = settings.get("hold_prefix", "").strip('"')
    if not hold_prefix:
        problems.append(f"{args.settings} sets no hold_prefix")
    sources = re.findall(r"^CLOCK (\S+) \S+ \d+$", (args.run / "power" / "clocks.log").read_text(), re.M)
    if not sources:
        problems.append(f"{args.run / 'power' / 'clocks.log'}: no CLOCK line")

    # the DEF must be the layout that the run signed off
    digest = hashlib.sha256()
    with open(args.layout, "rb") as layout:
        for block in iter(lambda: layout.read(1 << 20), b""):
            digest.update(block)
    signed = {path: value for path, value in report.get("inputs", {}).items() if path.endswith(".def")}
    if digest.hexdigest() not in signed.values():
        problems.append(f"{args.layout} (SHA-256 {digest.hexdigest()[:8]}) is not the DEF that the run signed off "
                      f"({', '.join(f'{path} {value[:8]}' for path, value in signed.items()) or 'none listed'})")

    masters = read_lefs(args.lef_dir, problems)
    components, ports, nets = read_def(args.layout, problems)
    rows = read_instances(args.run / "power" / "instances.tsv", problems)
    if problems:
        return finish(problems)
    for name in sorted(components.keys() - rows.keys())[:20]:
        problems.append(f"{name}: in the DEF and not in instances.tsv")
    for name in sorted(rows.keys() - components.keys())[:20]:
        problems.append(f"{name}: in instances.tsv and not in the DEF")
    for name in sorted(name for name in rows.keys() & components.keys() if rows[name][0] != components[name])[:20]:
        problems.append(f"{name}: {rows[name][0]} in instances.tsv, {components[name]} in the DEF")
    for master in added_mw:
        if not any(MEMORY.match(used) and used == master for used in components.values()):
            problems.append(f"{args.limits}: power.macro_mw.{master} names no memory of the layout")

    nets_of = {}
    for name, (connections, _) in nets.items():
        for instance, pin in connections:
            nets_of.setdefault(instance, {})[pin] = name
    clock_cells, clock_nets = clock_network(components, masters, nets, nets_of, sources, problems)

    # groups
    group_of, misnamed = {}, []
    for name, master in components.items():
        cell = masters.get(master)
        if MEMORY.match(master):
            group_of[name] = "liberty"
        elif cell is None:
            problems.append(f"{name}: {master} is in no standard-cell LEF and is no memory")
        elif not cell["class"].startswith("CORE"):
            problems.append(f"{name}: {master} has LEF class {cell['class']}")
        elif not any(direction not in ("POWER", "GROUND") for direction in cell["pins"].values()):
            group_of[name] = "physical"
        elif name in clock_cells:
            if master.startswith(CLOCK_GATE):
                group_of[name] = "gate"
            elif name.startswith("memory_clock"):
                group_of[name] = "memory_clock"
            else:
                group_of[name] = "tree"
        elif master.startswith(FLOP):
            group_of[name] = "flop"
        elif name.startswith(hold_prefix):
            group_of[name] = "hold"
        elif re.match(r"^spare_\d+_(\d+|tie)$", name):
            group_of[name] = "spare"
        elif re.match(r"^(input|output|port_restore)\d+$", name) and on_port(name, master, masters, ports, nets_of, nets):
            group_of[name] = "port"
        elif re.match(r"^(rebuffer|load_slew)\d+$", name):
            group_of[name] = "repair"
        elif re.match(r"^remap\d+$", name):
            group_of[name] = "remap"
        else:
            group_of[name] = "logic"
        if group_of.get(name) in ("logic", "repair", "remap"):
            if re.match(r"^(clkbuf|memory_clock|clockgate)", name) or master.startswith(CLOCK_GATE):
                misnamed.append(f"{name} (clock name, off the clock network)")
            elif re.match(r"^(input|output|port_restore)\d+$", name):
                misnamed.append(f"{name} (port buffer name, off the ports)")
    for name in sorted(set(components) - set(group_of))[:20]:
        problems.append(f"{name}: in no group")
    for name, group in group_of.items():
        if group == "physical" and any(rows[name][1]):
            problems.append(f"{name}: a physical cell with power in instances.tsv")
        if group == "hold" and cell_kind(components[name]) not in ("BUF", "HB"):
            problems.append(f"{name}: a hold buffer that is a {components[name]}")
    if problems:
        return finish(problems)

    # sums
    parents = {key: parent for key, _, parent in ROWS}
    cells = {key: 0 for key, _, _ in ROWS}
    area = {key: 0.0 for key, _, _ in ROWS}
    power = {key: dict.fromkeys(KINDS, 0.0) for key, _, _ in ROWS}
    for name, group in group_of.items():
        milliwatts = rows[name][1]
        for key in (group, parents[group]):
            if key is None:
                continue
            cells[key] += 1
            if group not in ("liberty", "physical"):
                area[key] += masters[components[name]]["size"]
            for kind, value in zip(KINDS, milliwatts):
                power[key][kind] += value
    added = sum(added_mw.get(components[name], 0.0) for name, group in group_of.items() if group == "liberty")
    power["added"] = {"internal": None, "switching": None, "leakage": None, "total": added}
    power["memory"]["total"] += added
    tops = [key for key, _, parent in ROWS if parent is None]
    counted = [key for key in tops if key not in ("memory", "physical")]
    groups_mw = sum(power[key]["total"] for key in tops)
    groups_area = sum(area[key] for key in counted)
    groups_cells = sum(cells[key] for key in counted)
    standard_mw = figures["power_mw"] - power["memory"]["total"]
    standard_leakage = sum(power[key]["leakage"] for key in counted)

    heading = f"{'group':<52}{'cells':>8}{'area_um2':>10}" + "".join(f"{kind + '_mW':>13}" for kind in KINDS)
    lines = []
    for key, label, parent in ROWS:
        shown_area = None if key in ("memory", "liberty", "added", "physical") else area[key]
        if key == "hold":
            label = f"{label} ({hold_prefix}*)"
        lines.append(figures_line(("  " if parent else "") + label, cells[key] if key != "added" else "", shown_area, power[key]))
    lines.append(figures_line("all groups", sum(cells[key] for key in tops), groups_area,
                              {kind: sum(power[key][kind] for key in tops) for kind in KINDS}))
    table(f"{report.get('name', '?')}: power at sign-off (mW) and cell area by group, run {args.run}", heading, lines)
    print(f"standard cells: {standard_mw:.3f} mW (power_mw {figures['power_mw']:.3f} less the memories' "
          f"{power['memory']['total']:.3f}), leakage {standard_leakage:.3f} mW")
    print(f"power: groups {groups_mw:.4f} mW, power_mw {figures['power_mw']:.4f} mW; by kind, Liberty only: "
          + ", ".join(f"{kind} {sum(power[key][kind] for key in tops):.3f} "
                      f"against {figures[kind + '_power_mw']:.3f}" for kind in KINDS[:3]))
    print(f"cell area: groups {groups_area:.4f} um2 in {groups_cells} cells, cell_area_um2 {figures['cell_area_um2']:.4f} "
          f"in placed_cells {figures['placed_cells']}")
    print(f"clock network: {cells['clock']} cells, traced from {' '.join(sources)} to the same {clock_nets} nets that the DEF marks USE CLOCK")
    if "clock_power_mw" in figures:
        print(f"sign-off's own split: clock {figures['clock_power_mw']:.3f}, sequential {figures.get('sequential_power_mw', 0):.3f}, "
              f"combinational {figures.get('combinational_power_mw', 0):.3f}, macro {figures.get('macro_power_mw', 0):.3f} mW")
    if misnamed:
        print(f"named otherwise than the netlist shows, counted as logic: {', '.join(misnamed)}")
    print()

    # leakage by flavour
    by_flavour = {flavour: [0, 0.0, 0.0, 0.0] for flavour in FLAVOURS.values()}
    for name, group in group_of.items():
        if group in ("liberty", "physical"):
            continue
        entry = by_flavour[flavour_of(components[name])]
        entry[0] += 1
        entry[1] += masters[components[name]]["size"]
        entry[2] += rows[name][1][2]
        entry[3] += rows[name][1][3]
    table("standard cells by threshold flavour",
          f"{'flavour':<10}{'cells':>8}{'cells_%':>9}{'area_um2':>10}{'leakage_mW':>12}{'leakage_%':>11}{'total_mW':>10}",
          [f"{flavour:<10}{count:>8}{100 * count / groups_cells:>9.1f}{size:>10.2f}{leakage:>12.3f}"
           f"{100 * leakage / standard_leakage:>11.1f}{total:>10.3f}" for flavour, (count, size, leakage, total) in by_flavour.items()])

    # biggest cell kinds
    kinds = {}
    for name, group in group_of.items():
        if group in ("liberty", "physical"):
            continue
        entry = kinds.setdefault(cell_kind(components[name]), [0, 0.0, 0.0, 0.0])
        entry[0] += 1
        entry[1] += masters[components[name]]["size"]
        entry[2] += rows[name][1][2]
        entry[3] += rows[name][1][3]
    ranked = sorted(kinds.items(), key=lambda item: -item[1][3])[:args.top]
    table(f"the {args.top} standard-cell kinds with the most power (master without size and flavour)",
          f"{'kind':<10}{'cells':>8}{'area_um2':>10}{'leakage_mW':>12}{'total_mW':>10}{'share_%':>9}",
          [f"{kind:<10}{count:>8}{size:>10.2f}{leakage:>12.3f}{total:>10.3f}{100 * total / standard_mw:>9.1f}"
           for kind, (count, size, leakage, total) in ranked])

    # repair cells
    repair = {}
    for name, group in group_of.items():
        if group != "repair":
            continue
        function = "inverters" if "INV" in cell_kind(components[name]) else "buffers"
        entry = repair.setdefault(f"{re.match(r'^[a-z_]+', name).group(0)}* {function}", [0, 0.0] + [0.0] * len(KINDS))
        entry[0] += 1
        entry[1] += masters[components[name]]["size"]
        for index, value in enumerate(rows[name][1]):
            entry[2 + index] += value
    repair_rows = [f"{label:<22}{entry[0]:>8}{entry[1]:>10.2f}" + "".join(f"{value:>13.3f}" for value in entry[2:])
                   for label, entry in sorted(repair.items())]
    repair_rows.append(f"{'all':<22}{cells['repair']:>8}{area['repair']:>10.2f}"
                       + "".join(f"{power['repair'][kind]:>13.3f}" for kind in KINDS))
    table("repair cells", f"{'cells':<22}{'count':>8}{'area_um2':>10}" + "".join(f"{kind + '_mW':>13}" for kind in KINDS), repair_rows)

    # memories by master
    memories = {}
    for name, group in group_of.items():
        if group == "liberty":
            entry = memories.setdefault(components[name], [0, 0.0, 0.0])
            entry[0] += 1
            entry[1] += rows[name][1][0]
            entry[2] += rows[name][1][3]
    table("memories by master, mW for each instance",
          f"{'master':<20}{'count':>6}{'internal_mW':>13}{'liberty_mW':>12}{'added_mW':>10}{'total_mW':>10}",
          [f"{master:<20}{count:>6}{internal / count:>13.3f}{liberty / count:>12.3f}{added_mw.get(master, 0.0):>10.3f}"
           f"{liberty / count + added_mw.get(master, 0.0):>10.3f}" for master, (count, internal, liberty) in sorted(memories.items())])

    # recovery figures
    print("figures that the recovery aims at")
    print(f"standard-cell power {standard_mw:.3f} mW, hold buffers {cells['hold']} cells and {area['hold']:.2f} um2, "
          f"cell area {groups_area:.2f} um2, SLVT {100 * by_flavour['SLVT'][0] / groups_cells:.2f}% of the standard cells")
    print()

    # sign-off's totals
    if abs(groups_mw - figures["power_mw"]) > POWER_TOLERANCE_MW:
        problems.append(f"the groups give {groups_mw:.4f} mW, power_mw is {figures['power_mw']:.4f} mW")
    for kind in KINDS[:3]:
        liberty = sum(power[key][kind] for key in tops)
        if abs(liberty - figures[f"{kind}_power_mw"]) > POWER_TOLERANCE_MW:
            problems.append(f"the groups give {liberty:.4f} mW of {kind} power, {kind}_power_mw is {figures[f'{kind}_power_mw']:.4f} mW")
    if abs(groups_area - figures["cell_area_um2"]) > AREA_TOLERANCE_UM2:
        problems.append(f"the groups give {groups_area:.4f} um2, cell_area_um2 is {figures['cell_area_um2']:.4f} um2")
    if groups_cells != figures["placed_cells"]:
        problems.append(f"the groups count {groups_cells} cells, placed_cells is {figures['placed_cells']}")
    return finish(problems)


def finish(problems):
    for problem in problems[:50]:
        print(f"FAIL {problem}")
    if len(problems) > 50:
        print(f"FAIL and {len(problems) - 50} more")
    print("power groups:", f"FAIL, {len(problems)} problem{'' if len(problems) == 1 else 's'}" if problems else "PASS")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
