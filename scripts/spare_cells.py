#!/usr/bin/env python3
"""Hold the spare cells of a layout (DEF) to the level's settings: the groups and their mix, the tie of every unused
input, the spares' share of the cell area and the reach of every register to the nearest group."""

import argparse
import math
import os
import pathlib
import re
import sys

import numpy

from cell_mix import PHYSICAL, read_layers

SPARE = re.compile(r"^spare_(\d+)_(\d+|tie)$")
REGISTERS = ("SDFH", "DFFH", "ICG")
AXI_PREFIX = "u_update.u_axi_slave."
NEEDED = ("spare_mix", "spare_tie", "spare_reach", "spare_share_min", "spare_share_max", "memories")
CELL_LEFS = ("asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef")

# the reach is measured on a grid of this step (um), so distances carry about a step of rounding
GRID = 1.0
BINS = (10, 20, 30, 40)


class LayoutError(Exception):
    pass


def read_cells(folder, memories):
    """Size and signal pins of every cell and memory, by master."""
    cells = {}
    for name in list(CELL_LEFS) + [f"{memory}.lef" for memory in memories]:
        path = folder / name
        if not path.is_file():
            raise LayoutError(f"no LEF {path}")
        macro = pin = None
        for line in path.read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, pin = words[1], None
                cells[macro] = {"size": None, "inputs": [], "outputs": [], "pins": {}}
            elif words[0] == "SIZE" and macro:
                cells[macro]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
                cells[macro]["pins"][pin] = {"direction": None, "use": "SIGNAL"}
            elif words[0] in ("DIRECTION", "USE") and macro and pin:
                cells[macro]["pins"][pin][words[0].lower()] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    for macro, cell in cells.items():
        for pin, kind in cell["pins"].items():
            if kind["use"] in ("POWER", "GROUND"):
                continue
            (cell["outputs"] if kind["direction"] == "OUTPUT" else cell["inputs"]).append(pin)
    return cells


def section(text, name, path):
    match = re.search(rf"^{name}\s+(\d+)\s*;(.*?)^END {name}\b", text, re.S | re.M)
    if not match:
        raise LayoutError(f"{path} has no {name} section")
    parts = [part.strip() for part in re.split(r";\s*\n", match.group(2)) if part.strip()]
    if len(parts) != int(match.group(1)) or not all(part.startswith("-") for part in parts):
        raise LayoutError(f"{path} declares {match.group(1)} {name.lower()} and lists {len(parts)} statements")
    return parts


def read_layout(path, with_nets=True):
    path = pathlib.Path(path)
    if not path.is_file():
        raise LayoutError(f"no layout {path}")
    text = path.read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA(.*?);", text, re.M | re.S)
    if not units or not die:
        raise LayoutError(f"{path} has no UNITS or DIEAREA")
    layout = {"units": int(units.group(1))}
    points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    if len(points) == 2:
        (x1, y1), (x2, y2) = points
        points = [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]
    if len(points) < 4:
        raise LayoutError(f"{path}: cannot read DIEAREA {die.group(1).strip()}")
    layout["die"] = points

    layout["components"] = {}
    for statement in section(text, "COMPONENTS", path):
        words = statement.split()
        if len(words) < 3:
            raise LayoutError(f"{path}: cannot read component {statement[:80]}")
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
        layout["components"][words[1].replace("\\", "")] = {
            "master": words[2],
            "place": (int(place.group(1)), int(place.group(2)), place.group(3)) if place else None,
        }
    if not with_nets:
        return layout

    # input ports, nets by pin, and which nets carry wires
    layout["inputs"] = {statement.split()[1].replace("\\", "") for statement in section(text, "PINS", path)
                        if re.search(r"\+\s+DIRECTION\s+INPUT\b", statement)}
    layout["net_of"], layout["pins_of"], layout["routed"] = {}, {}, set()
    for statement in section(text, "NETS", path):
        head = statement.split("+", 1)[0]
        net = head.split()[1].replace("\\", "")
        pins = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        layout["pins_of"][net] = pins
        for pin in pins:
            layout["net_of"][pin] = net
        if re.search(r"\+\s+ROUTED\b", statement):
            layout["routed"].add(net)
    return layout


def setting(settings, origin, key, failures):
    try:
        return float(settings[key])
    except ValueError:
        failures.append(f"{key} in {origin[key]} is not a number: {settings[key]}")
        return None


def box(component, cells, units):
    """Outline of a placed instance in um."""
    width, height = cells[component["master"]]["size"]
    x, y, orient = component["place"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x / units, y / units, x / units + width, y / units + height


def census(layout, cells, settings, origin, failures):
    """Groups of spare cells, their mix and tie, and the state of every spare gate."""
    components, net_of, pins_of = layout["components"], layout["net_of"], layout["pins_of"]
    mix, tie_master = settings["spare_mix"].split(), settings["spare_tie"]
    groups = {}
    for name, component in components.items():
        match = SPARE.match(name)
        if match:
            groups.setdefault(int(match.group(1)), {})[match.group(2)] = name

    # a net that a spare input may take instead of its tie must have a driver, and wires once the layout is routed
    routed_layout = bool(layout["routed"])
    drivers = {}
    for net, pins in pins_of.items():
        for inst, pin in pins:
            if pin in layout["inputs"] if inst == "PIN" else pin in cells[components[inst]["master"]]["outputs"]:
                drivers.setdefault(net, []).append((inst, pin))
    tie_nets = {}
    for group, members in groups.items():
        tie = members.get("tie")
        if tie is None:
            failures.append(f"spare group {group} has no tie cell")
            continue
        if components[tie]["master"] != tie_master:
            failures.append(f"{tie} is a {components[tie]['master']}, not a {tie_master} "
                            f"(spare_tie in {origin['spare_tie']})")
            continue
        net = next((net_of[(tie, pin)] for pin in cells[tie_master]["outputs"] if (tie, pin) in net_of), None)
        if net is None:
            failures.append(f"{tie} drives no net")
        elif net in tie_nets:
            failures.append(f"{tie} and the tie cell of group {tie_nets[net]} drive the same net {net}")
        else:
            tie_nets[net] = group

    states = {"used": [], "tied": []}
    for group, members in sorted(groups.items()):
        indices = sorted(int(key) for key in members if key != "tie")
        if indices != list(range(len(mix))):
            failures.append(f"spare group {group} holds gates {indices}, not 0 to {len(mix) - 1} of spare_mix")
        tie_net = next((net for net, owner in tie_nets.items() if owner == group), None)
        for index in indices:
            name = members[str(index)]
            master = components[name]["master"]
            if index < len(mix) and master != mix[index]:
                failures.append(f"{name} is a {master}, not the {mix[index]} of spare_mix")
            if master not in cells:
                failures.append(f"{name}: no LEF for {master}")
                continue
            outputs = [net_of[(name, pin)] for pin in cells[master]["outputs"] if (name, pin) in net_of]
            inputs = {pin: net_of.get((name, pin)) for pin in cells[master]["inputs"]}
            used = bool(outputs)
            if not used and tie_net and all(net == tie_net for net in inputs.values()):
                states["tied"].append(name)
                continue
            for pin, net in sorted(inputs.items()):
                if net is not None and net == tie_net:
                    continue
                if net is None:
                    failures.append(f"{name}/{pin} is on no net")
                elif net in tie_nets:
                    failures.append(f"{name}/{pin} is tied by {net} of group {tie_nets[net]}")
                elif not [driver for driver in drivers.get(net, []) if driver[0] != name]:
                    failures.append(f"{name}/{pin} is on {net}, which has no driver")
                elif routed_layout and net not in layout["routed"]:
                    failures.append(f"{name}/{pin} is on {net}, which is not routed")
                elif not used:
                    failures.append(f"{name}/{pin} loads {net} while the output of {name} is open")
            for net in outputs:
                if net in tie_nets:
                    failures.append(f"{name} drives the tie net {net}")
                elif routed_layout and net not in layout["routed"]:
                    failures.append(f"{name} drives {net}, which is not routed")
            if used:
                states["used"].append(name)
    return groups, states


def inside(xs, ys, polygon):
    """Even-odd test of points against a polygon, vectorized."""
    result = numpy.zeros(xs.shape, dtype=bool)
    for (x1, y1), (x2, y2) in zip(polygon, polygon[1:] + polygon[:1]):
        if y1 == y2:
            continue
        crosses = (ys >= min(y1, y2)) & (ys < max(y1, y2))
        at = x1 + (ys - y1) * (x2 - x1) / (y2 - y1)
        result ^= crosses & (xs < at)
    return result


def reach(layout, cells, memories, spare_names, registers):
    """Manhattan length of the shortest path from every register to the nearest spare cell, around the memories
    and inside the die outline, in um."""
    units = layout["units"]
    die = [(x / units, y / units) for x, y in layout["die"]]
    width = max(x for x, _ in die)
    height = max(y for _, y in die)
    columns, rows = math.ceil(width / GRID), math.ceil(height / GRID)
    xs, ys = numpy.meshgrid((numpy.arange(columns) + 0.5) * GRID, (numpy.arange(rows) + 0.5) * GRID)
    free = inside(xs, ys, die)

    # memories block M1 to M4, so a rewire goes around them
    for name in memories:
        x1, y1, x2, y2 = box(layout["components"][name], cells, units)
        free &= ~((xs > x1) & (xs < x2) & (ys > y1) & (ys < y2))

    def cell_of(name):
        x1, y1, x2, y2 = box(layout["components"][name], cells, units)
        return (min(max(int((y1 + y2) / 2 / GRID), 0), rows - 1), min(max(int((x1 + x2) / 2 / GRID), 0), columns - 1))

    # breadth-first from every spare cell at once, one grid step per round
    distance = numpy.full((rows, columns), numpy.inf)
    front = numpy.zeros((rows, columns), dtype=bool)
    for name in spare_names:
        front[cell_of(name)] = True
    front &= free
    step = 0
    while front.any():
        distance[front] = step * GRID
        step += 1
        grown = numpy.zeros_like(front)
        grown[1:, :] |= front[:-1, :]
        grown[:-1, :] |= front[1:, :]
        grown[:, 1:] |= front[:, :-1]
        grown[:, :-1] |= front[:, 1:]
        front = grown & free & numpy.isinf(distance)

    # a register whose centre falls on a blocked grid cell takes its nearest free neighbour
    found = {}
    for name in registers:
        row, column = cell_of(name)
        if free[row, column]:
            found[name] = distance[row, column]
            continue
        window = distance[max(row - 1, 0):row + 2, max(column - 1, 0):column + 2]
        found[name] = window.min() + GRID
    return found, int(free.sum())


def summary(distances):
    values = numpy.array(list(distances.values()))
    return {"median": numpy.percentile(values, 50), "p90": numpy.percentile(values, 90),
            "p99": numpy.percentile(values, 99)}


def verdict(failures):
    for failure in failures[:50]:
        print(f"FAIL {failure}")
    if len(failures) > 50:
        print(f"... and {len(failures) - 50} more")
    print("spare cell check:", "FAIL" if failures else "PASS")
    return 1 if failures else 0


def report_kinds(spares, components, cells, states, groups):
    kinds = {}
    for name in spares:
        master = components[name]["master"]
        count, area = kinds.get(master, (0, 0.0))
        width, height = cells[master]["size"]
        kinds[master] = (count + 1, area + width * height)
    print(f"{'spare cell':<22} {'count':>6} {'area_um2':>9}")
    for master, (count, area) in sorted(kinds.items()):
        print(f"{master:<22} {count:>6} {area:>9.1f}")
    spare_area = sum(area for _, area in kinds.values())
    ties = sum(1 for name in spares if name.endswith("_tie"))
    print(f"{'all':<22} {len(spares):>6} {spare_area:>9.1f}")
    print(f"groups: {len(groups)}, tie cells: {ties}, spare gates: {len(spares) - ties} "
          f"({len(states['used'])} used, {len(states['tied'])} tied)")
    for name in states["used"][:20]:
        print(f"used: {name} ({components[name]['master']})")
    return spare_area


def report_reach(layout, distances, limit, origin, failures):
    components = layout["components"]
    values = numpy.array(list(distances.values()))
    edges = (0,) + BINS
    print(f"{'distance_um':<12} {'registers':>9}")
    for low, high in zip(edges, edges[1:]):
        count = int((((values > low) | (low == 0)) & (values <= high)).sum())
        print(f"{f'{low} to {high}':<12} {count:>9}")
    print(f"{f'over {BINS[-1]}':<12} {int((values > BINS[-1]).sum()):>9}")
    figures = summary(distances)
    worst = max(distances, key=distances.get)
    print(f"median {figures['median']:.1f} um, 90th percentile {figures['p90']:.1f} um, "
          f"99th percentile {figures['p99']:.1f} um")
    print(f"worst register: {worst} ({components[worst]['master']}) at {distances[worst]:.1f} um, allowed {limit:g} um")

    # the AXI slave's registers, split at the top of the west leg
    axi = {name: value for name, value in distances.items() if name.startswith(AXI_PREFIX)}
    if not axi:
        failures.append(f"the layout holds no register named {AXI_PREFIX}*")
    heights = sorted({y for _, y in layout["die"]})
    if len(heights) <= 2:
        # a rectangle has no leg, so the registers are reported together
        parts = (("of the rectangle", True),)
        leg_top = math.inf
    else:
        parts = (("in the west leg", True), ("in the north part", False))
        leg_top = heights[1] / layout["units"]
    for label, south in parts:
        part = {name: value for name, value in axi.items()
                if (components[name]["place"][1] / layout["units"] < leg_top) == south}
        if not part:
            print(f"AXI slave registers {label}: none")
            continue
        part_worst = max(part, key=part.get)
        print(f"AXI slave registers {label} ({AXI_PREFIX}*): {len(part)}, median {summary(part)['median']:.1f} um, "
              f"worst {part_worst} at {part[part_worst]:.1f} um")

    beyond = sorted((name for name, value in distances.items() if value > limit), key=lambda name: -distances[name])
    for name in beyond[:10]:
        print(f"beyond: {name} at {distances[name]:.1f} um")
    if beyond:
        failures.append(f"reach: {len(beyond)} registers lie beyond {limit:g} um of a spare group, the worst "
                        f"{beyond[0]} at {distances[beyond[0]]:.1f} um (spare_reach in {origin['spare_reach']})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--settings", action="append", required=True,
                        help="layout settings, repeatable; a later file overrides an earlier one")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                         "platforms/asap7/lef"))
    args = parser.parse_args()

    failures = []
    try:
        settings, origin = read_layers(args.settings)
    except OSError as error:
        return verdict([str(error)])
    if "spare_pitch" not in settings:
        return verdict([f"{' '.join(args.settings)} set no spare_pitch"])
    pitch = setting(settings, origin, "spare_pitch", failures)
    if pitch is None:
        return verdict(failures)

    # a level without spares only has its layout read
    if pitch <= 0:
        try:
            layout = read_layout(args.layout, with_nets=False)
        except (LayoutError, OSError) as error:
            return verdict([str(error)])
        found = sum(1 for name in layout["components"] if SPARE.match(name))
        print(f"spare cells: not applied, spare_pitch is {pitch:g} in {origin['spare_pitch']}; "
              f"{found} spare cells in {args.layout}")
        return verdict([])

    missing = [key for key in NEEDED if not settings.get(key, "").strip()]
    if missing:
        return verdict([f"{' '.join(args.settings)} set none of {', '.join(missing)}"])
    limits = {key: setting(settings, origin, key, failures)
              for key in ("spare_reach", "spare_share_min", "spare_share_max")}
    memory_masters = settings["memories"].split()
    try:
        cells = read_cells(pathlib.Path(args.lef_dir), memory_masters)
        layout = read_layout(args.layout)
    except (LayoutError, OSError) as error:
        failures.append(str(error))
    else:
        failures += [f"no LEF for {master} of the spare settings"
                     for master in settings["spare_mix"].split() + [settings["spare_tie"]] if master not in cells]
    if failures:
        return verdict(failures)
    components = layout["components"]
    unknown = sorted({component["master"] for component in components.values()
                      if not component["master"].startswith(PHYSICAL) and component["master"] not in cells})
    if unknown:
        return verdict([f"no LEF for {', '.join(unknown[:5])}"])

    # groups, kinds and states
    groups, states = census(layout, cells, settings, origin, failures)
    spares = [name for name in components if SPARE.match(name)]
    if not spares:
        failures.append(f"spare_pitch is {pitch:g} in {origin['spare_pitch']}, and {args.layout} holds no spare cell")
    spare_area = report_kinds(spares, components, cells, states, groups)

    # share of the cell area, spares included
    cell_area = sum(cells[component["master"]]["size"][0] * cells[component["master"]]["size"][1]
                    for component in components.values()
                    if not component["master"].startswith(PHYSICAL) and component["master"] not in memory_masters)
    share = 100 * spare_area / cell_area if cell_area else 0.0
    print(f"cell area: {cell_area:.1f} um2 with the spares, {cell_area - spare_area:.1f} um2 without")
    low, high = limits["spare_share_min"], limits["spare_share_max"]
    print(f"spare share: {share:.2f}% of the cell area, allowed {low:g} to {high:g}%")
    if not low <= share <= high:
        key = "spare_share_min" if share < low else "spare_share_max"
        failures.append(f"share: spare cells are {share:.2f}% of the cell area, {'under' if share < low else 'over'} "
                        f"{limits[key]:g}% ({key} in {origin[key]})")

    # reach of every register
    memories = [name for name, component in components.items() if component["master"] in memory_masters]
    registers = [name for name, component in components.items() if component["master"].startswith(REGISTERS)]
    unplaced = [name for name in spares + memories + registers if components[name]["place"] is None]
    if unplaced:
        failures.append(f"{len(unplaced)} spare cells, memories or registers are not placed, such as {unplaced[0]}")
    elif not registers:
        failures.append(f"{args.layout} holds no register")
    elif spares:
        distances, free = reach(layout, cells, memories, spares, registers)
        print(f"reach: {len(registers)} registers, grid of {GRID:g} um with {free} free points, "
              f"{len(memories)} memories blocked")
        report_reach(layout, distances, limits["spare_reach"], origin, failures)
    return verdict(failures)


if __name__ == "__main__":
    sys.exit(main())
