#!/usr/bin/env python3
"""Hold a placed layout (DEF) and the flow's settings to the floorplan and scan targets, and its abstract to the layout."""

import argparse
import os
import pathlib
import re
import sys

MEMORIES = ("fakeram7_2048x39", "fakeram_256x64", "fakeregfile_32x46", "fakeram7_256x256")
UPRIGHT = {"N", "FN", "S", "FS"}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

# where each group of ports belongs on the L: edge, and whether it lies in the north part or the west leg
PIN_SIDES = [
    ("request", r"^(req_|rst_n$)", "west", "north"),
    ("result", r"^res_", "east", "north"),
    ("axi", r"^(s_axi_|aclk$)", "south", "leg"),
    ("clock", r"^clk$", "north", "north"),
    ("scan", r"^scan_", "west", "leg"),
]
EDGES = ("west", "east", "south", "north")


def read_settings(path):
    settings = {}
    for line in pathlib.Path(path).read_text().splitlines():
        match = re.match(r"^set\s+(\w+)\s+(.*)$", line.strip())
        if match:
            settings[match.group(1)] = match.group(2).strip().strip("{}")
    return settings


def read_lefs(folder):
    """Size and pin directions of every cell and memory."""
    sizes, outputs, inputs = {}, {}, {}
    names = ["asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef"] + [f"{memory}.lef" for memory in MEMORIES]
    for name in names:
        macro = pin = None
        for line in (folder / name).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, pin = words[1], None
                outputs[macro], inputs[macro] = set(), set()
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                (outputs if words[1] == "OUTPUT" else inputs)[macro].add(pin)
    return sizes, outputs, inputs


def sections(text):
    found = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|NETS|SPECIALNETS|BLOCKAGES)\s+\d+\s*;(.*?)^END \1",
                             text, re.S | re.M):
        found[match.group(1)] = match.group(2)
    return found


def statements(body):
    return [part.strip() for part in re.split(r";\s*\n", body) if part.strip().startswith("-")]


def read_def(path):
    text = pathlib.Path(path).read_text()
    layout = {"units": int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))}
    die = re.search(r"DIEAREA(.*?);", text).group(1)
    layout["die"] = [tuple(map(int, point)) for point in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die)]
    parts = sections(text)

    layout["components"] = {}
    for statement in statements(parts.get("COMPONENTS", "")):
        words = statement.split()
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
        layout["components"][words[1]] = {
            "master": words[2],
            "placed": bool(place),
            "x": int(place.group(2)) if place else 0,
            "y": int(place.group(3)) if place else 0,
            "orient": place.group(4) if place else None,
        }

    layout["pins"] = {}
    for statement in statements(parts.get("PINS", "")):
        name = statement.split()[1]
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", statement)
        layout["pins"][name] = {
            "placed": bool(place),
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
            "layer": layer.group(1) if layer else None,
            "net": re.search(r"\+\s+NET\s+(\S+)", statement).group(1),
            "shapes": pin_shapes(statement),
        }

    layout["nets"] = {}
    layout["wires"] = []
    for statement in statements(parts.get("NETS", "")):
        name = statement.split()[1]
        head = statement.split("+", 1)[0]
        layout["nets"][name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        layout["wires"] += wires(name, statement)
    for statement in statements(parts.get("SPECIALNETS", "")):
        layout["wires"] += wires(statement.split()[1], statement)
    return layout


# DEF orientations as maps of a shape's offset from the pin's origin
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def pin_shapes(statement):
    """Boxes of every port of a pin, placed: (layer, x1, y1, x2, y2)."""
    shapes = []
    ports = re.split(r"\+\s+PORT\b", statement)
    for port in ports[1:] if len(ports) > 1 else ports:
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", port)
        if not place:
            continue
        x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
        for layer, *corners in re.findall(
                r"\+\s+LAYER\s+(\S+)\s+(?:MASK\s+\d+\s+)?(?:SPACING\s+\d+\s+)?"
                r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port):
            a, b, c, d = map(int, corners)
            (x1, y1), (x2, y2) = ORIENTATIONS[orient](a, b), ORIENTATIONS[orient](c, d)
            shapes.append((layer, x + min(x1, x2), y + min(y1, y2), x + max(x1, x2), y + max(y1, y2)))
    return shapes


def wires(net, statement):
    """Boxes of the routed shapes of a net, with their layers (widths left out)."""
    found = []
    for path in re.split(r"\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD)\s+|\bNEW\s+", statement)[1:]:
        words = path.split()
        if not words:
            continue
        layer = words[0]
        points, last = [], (None, None)
        for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", path):
            point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
            points.append(point)
            last = point
        rect = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", path)
        if rect:
            x1, y1, x2, y2 = map(int, rect.groups())
            found.append((net, layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        elif points:
            xs, ys = [p[0] for p in points], [p[1] for p in points]
            found.append((net, layer, min(xs), min(ys), max(xs), max(ys)))
    return found


def polygon_area(points):
    return abs(sum(x1 * y2 - x2 * y1 for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]))) / 2


def check(layout, settings, lefs):
    sizes, outputs, inputs = lefs
    failures, figures = [], {}
    units = layout["units"]
    width, height = float(settings["die_width"]), float(settings["die_height"])
    margin = float(settings["core_margin"])
    notch_x, notch_y = width / 4, height / 3
    outline = settings.get("outline", "L")
    if outline not in ("L", "rectangle"):
        return [f"outline {outline} is neither L nor rectangle"], figures
    rectangle = outline == "rectangle"

    # outline
    if rectangle:
        corners = {(0, 0), (round(width * units), round(height * units))}
        if set(layout["die"]) not in (corners, corners | {(round(width * units), 0), (0, round(height * units))}):
            failures.append(f"die outline {layout['die']} is not the rectangle of {width} x {height} um")
    else:
        expected = {(0, 0), (round(notch_x * units), 0), (round(notch_x * units), round(notch_y * units)),
                    (round(width * units), round(notch_y * units)), (round(width * units), round(height * units)),
                    (0, round(height * units))}
        if set(layout["die"]) != expected:
            failures.append(f"die outline {layout['die']} is not the L of {width} x {height} um")

    def in_notch(x1, y1, x2, y2):
        return x2 > notch_x * units and y1 < notch_y * units and x1 < width * units and y2 > 0

    def box(component):
        w, h = sizes[component["master"]]
        if component["orient"] in ("E", "W", "FE", "FW"):
            w, h = h, w
        return (component["x"], component["y"], component["x"] + round(w * units), component["y"] + round(h * units))

    # utilization of the core
    if rectangle:
        core = [(margin, margin), (width - margin, margin), (width - margin, height - margin),
                (margin, height - margin)]
    else:
        core = [(margin, margin), (notch_x - margin, margin), (notch_x - margin, notch_y + margin),
                (width - margin, notch_y + margin), (width - margin, height - margin), (margin, height - margin)]
    core_area = polygon_area(core)
    used = 0.0
    for name, component in layout["components"].items():
        if component["master"] not in sizes:
            failures.append(f"{name}: no LEF for {component['master']}")
            continue
        if not component["placed"]:
            failures.append(f"{name} is not placed")
            continue
        if component["master"].startswith(("FILLER", "DECAP")):
            continue
        w, h = sizes[component["master"]]
        used += w * h
    utilization = 100 * used / core_area
    figures["rectangle_utilization_pct" if rectangle else "utilization_pct"] = round(utilization, 2)
    low, high = float(settings["utilization_low"]), float(settings["utilization_high"])
    if not low <= utilization <= high:
        failures.append(f"utilization of the {outline} is {utilization:.1f}%, outside {low:g} to {high:g}%")

    # notch
    if not rectangle:
        for name, component in layout["components"].items():
            if component["placed"] and component["master"] in sizes and in_notch(*box(component)):
                failures.append(f"instance {name} lies in the notch")
        for name, pin in layout["pins"].items():
            if pin["placed"] and in_notch(pin["x"], pin["y"], pin["x"], pin["y"]):
                failures.append(f"pin {name} lies in the notch")
        for net, layer, x1, y1, x2, y2 in layout["wires"]:
            if in_notch(x1, y1, x2, y2):
                failures.append(f"a wire of {net} on {layer} lies in the notch")

    # pin sides
    if rectangle:
        failures += stretches(layout, settings, figures)
    else:
        tolerance = 1 * units
        for name, pin in sorted(layout["pins"].items()):
            if name in ("VDD", "VSS") or not pin["placed"]:
                if not pin["placed"] and name not in ("VDD", "VSS"):
                    failures.append(f"pin {name} is not placed")
                continue
            x, y = pin["x"], pin["y"]
            edge = ("west" if x <= tolerance else "east" if x >= width * units - tolerance
                    else "south" if y <= tolerance else "north" if y >= height * units - tolerance else "inner")
            part = "north" if y >= notch_y * units else "leg"
            if edge == "inner" or (edge == "south" and x > notch_x * units + tolerance):
                failures.append(f"pin {name} is on an edge of the notch")
                continue
            rule = next((rule for rule in PIN_SIDES if re.search(rule[1], name)), None)
            if rule is None:
                failures.append(f"pin {name} has no side")
            elif (edge, part) != rule[2:]:
                failures.append(f"pin {name} is on the {edge} edge of the {part}, "
                                f"not the {rule[2]} edge of the {rule[3]}")
    reset, ready = layout["pins"].get("rst_n"), layout["pins"].get("req_ready")
    if reset and ready and reset["placed"] and ready["placed"]:
        apart = abs(reset["y"] - ready["y"]) + abs(reset["x"] - ready["x"])
        between = [name for name, pin in layout["pins"].items() if pin["placed"] and pin["x"] == reset["x"]
                   and min(reset["y"], ready["y"]) < pin["y"] < max(reset["y"], ready["y"])]
        if apart > 2 * units or between:
            failures.append(f"rst_n and req_ready are {apart / units:.2f} um apart with {len(between)} pins between")

    # memories
    for name, component in layout["components"].items():
        if component["master"] in MEMORIES and component["orient"] not in UPRIGHT:
            failures.append(f"memory {name} is turned {component['orient']}")

    # routing layers
    top = settings.get("top_routing_layer", "")
    for key in ("signal_layers", "clock_layers"):
        low_layer, _, high_layer = settings.get(key, "").partition("-")
        if high_layer not in LAYER_ORDER or LAYER_ORDER.index(high_layer) > LAYER_ORDER.index("M7"):
            failures.append(f"{key} {settings.get(key)} reaches above M7")
    if top != "M7":
        failures.append(f"top_routing_layer is {top}, not M7")
    for net, layer, *_ in layout["wires"]:
        if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > LAYER_ORDER.index("M7"):
            failures.append(f"a wire of {net} lies on {layer}")
            break

    # scan chains
    failures += chains(layout, settings, outputs, inputs, figures)
    return failures, figures


def microns(value):
    return f"{value:.1f}" if round(value, 1) == value else f"{value:g}"


def stretches(layout, settings, figures):
    """Pins of the rectangle against the stretch of edge that pin_stretches gives their group."""
    failures, stretch = [], {}
    units = layout["units"]
    width, height = float(settings["die_width"]) * units, float(settings["die_height"]) * units
    groups = [rule[0] for rule in PIN_SIDES]

    # group, edge, from, to
    words = settings.get("pin_stretches", "").split()
    if not words:
        failures.append("pin_stretches is not set, so no pin can be held to its stretch")
    elif len(words) % 4:
        failures.append(f"pin_stretches has {len(words)} words, not a multiple of four (group, edge, from, to)")
    else:
        named = set()
        for group, edge, start, end in zip(*[iter(words)] * 4):
            named.add(group)
            try:
                low, high = float(start), float(end)
            except ValueError:
                low = high = None
            if group not in groups:
                failures.append(f"pin_stretches names {group}, which is none of the groups {', '.join(groups)}")
            elif group in stretch:
                failures.append(f"pin_stretches gives {group} twice")
            elif edge not in EDGES:
                failures.append(f"pin_stretches puts {group} on {edge}, which is no edge")
            elif low is None or low > high:
                failures.append(f"pin_stretches gives {group} the stretch {start} to {end}, which is no range in um")
            else:
                stretch[group] = (edge, low, high)
        for group in groups:
            if group not in named:
                failures.append(f"pin_stretches gives no stretch for {group}")

    # each pin on its edge, within its stretch
    tolerance = 1 * units
    along = {}
    for name, pin in sorted(layout["pins"].items()):
        if name in ("VDD", "VSS"):
            continue
        if not pin["placed"]:
            failures.append(f"pin {name} is not placed")
            continue
        x, y = pin["x"], pin["y"]
        edge = ("west" if x <= tolerance else "east" if x >= width - tolerance
                else "south" if y <= tolerance else "north" if y >= height - tolerance else None)
        group = next((rule[0] for rule in PIN_SIDES if re.search(rule[1], name)), None)
        if group is None:
            failures.append(f"pin {name} has no side")
            continue
        if edge is None:
            failures.append(f"pin {name} is on no edge of the rectangle")
            continue
        if group not in stretch:
            continue
        side, low, high = stretch[group]
        if edge != side:
            failures.append(f"pin {name} is on the {edge} edge, not the {side} edge of its stretch (pin_stretches)")
            continue
        axis, position = ("y", y / units) if side in ("west", "east") else ("x", x / units)
        along.setdefault(group, []).append(position)
        if not low <= position <= high:
            failures.append(f"pin {name} is at {axis} {microns(position)} um on the {side} edge, outside its stretch "
                            f"{microns(low)} to {microns(high)} um (pin_stretches)")

    for group, (side, low, high) in stretch.items():
        positions = along.get(group)
        figures[f"pin_stretch_{group}"] = (f"{side} {microns(min(positions))} to {microns(max(positions))} um"
                                           if positions else f"no pin on the {side} edge")
    return failures


def chains(layout, settings, outputs, inputs, figures):
    failures = []
    components, nets = layout["components"], layout["nets"]
    loads, driver = {}, {}
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst == "PIN":
                continue
            master = components[inst]["master"]
            if pin in outputs.get(master, ()):
                driver[net] = (inst, pin)
            else:
                loads.setdefault(net, []).append((inst, pin))
    net_of = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            net_of[(inst, pin)] = net
    port_net = {name: pin["net"] for name, pin in layout["pins"].items()}

    # repair may put buffers or inverter pairs between the links of a chain, clock inverters among them
    # (CKINVDC, which repair used on a chain link of the speed grade); the clock trace passes the same cells
    passing = ("BUF", "HB", "INV", "CKINV")

    def buffer(inst):
        return components[inst]["master"].startswith(passing)

    def reach(net):
        """Nets reached through buffers and inverters, with the scan inputs and ports among their loads."""
        seen, queue, scan, ports = set(), [net], [], []
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            ports += [pin for inst, pin in nets.get(current, []) if inst == "PIN"]
            for inst, pin in loads.get(current, []):
                if pin == "SI":
                    scan.append(inst)
                elif buffer(inst) and pin == "A":
                    queue.append(net_of.get((inst, "Y")))
        return scan, ports

    def clock_root(inst):
        net = net_of.get((inst, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            ports = [pin for source, pin in nets.get(net, []) if source == "PIN"]
            if ports:
                return ports[0]
            source = driver.get(net)
            if source is None:
                return None
            master = components[source[0]]["master"]
            follow = "CLK" if master.startswith("ICG") else "A" if master.startswith(passing) else None
            if follow is None:
                return None
            net = net_of.get((source[0], follow))
        return None

    count = int(settings["scan_chains"])
    flops = {name for name, component in components.items() if component["master"].startswith("SDFH")}
    plain = [name for name, component in components.items() if component["master"].startswith(("DFF", "DHL", "DLL"))]
    if plain:
        failures.append(f"{len(plain)} flops are not scan flops, such as {plain[0]}")
    stitched, lengths, domains = set(), [], []
    for index in range(count):
        start, end = f"scan_in[{index}]", f"scan_out[{index}]"
        if start not in port_net or end not in port_net:
            failures.append(f"chain {index} has no ports")
            continue
        net, members = port_net[start], []
        while True:
            scan, ports = reach(net)
            if end in ports and not scan:
                break
            if len(scan) != 1:
                failures.append(f"chain {index} {'ends' if not scan else 'forks'} after {len(members)} flops")
                break
            inst = scan[0]
            if inst in stitched or inst in members:
                failures.append(f"chain {index} meets {inst} twice")
                break
            members.append(inst)
            net = net_of.get((inst, "QN"))
            if net is None:
                failures.append(f"chain {index} stops at {inst}, whose QN drives nothing")
                break
        roots = {clock_root(inst) for inst in members}
        if len(roots) > 1:
            failures.append(f"chain {index} mixes the clocks {sorted(map(str, roots))}")
        stitched.update(members)
        lengths.append(len(members))
        domains.append("/".join(sorted(map(str, roots))))
    if flops - stitched:
        failures.append(f"{len(flops - stitched)} of {len(flops)} scan flops are on no chain")
    figures["scan_chains"] = sum(1 for length in lengths if length)
    figures["scan_lengths"] = lengths
    figures["scan_domains"] = domains
    return failures


def read_abstract(path, units):
    """SIZE, pins and obstructions of a block's LEF abstract, in DEF units."""
    abstract = {"size": None, "pins": {}, "obstructions": []}
    pin = shapes = layer = None
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        words = line.split("#", 1)[0].replace(";", " ; ").split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "SIZE":
            abstract["size"] = (round(float(words[1]) * units), round(float(words[3]) * units))
        elif keyword == "PIN":
            pin = words[1]
            abstract["pins"][pin] = []
        elif keyword == "PORT" and pin:
            shapes, layer = abstract["pins"][pin], None
        elif keyword == "OBS":
            shapes, layer = abstract["obstructions"], None
        elif keyword == "LAYER" and shapes is not None:
            layer = words[1]
        elif keyword == "RECT" and shapes is not None:
            values = [word for word in words[1:] if word != ";"]
            if layer is None or len(values) != 4:
                raise SystemExit(f"{path}:{number}: cannot read {line.strip()}")
            x1, y1, x2, y2 = (round(float(value) * units) for value in values)
            shapes.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        elif keyword == "END" and shapes is not None:
            shapes = layer = None
        elif keyword == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif shapes is not None:
            raise SystemExit(f"{path}:{number}: cannot read {line.strip()}")
    if abstract["size"] is None:
        raise SystemExit(f"{path}: no SIZE")
    return abstract


def union_area(boxes):
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered, top = 0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def check_abstract(layout, abstract, settings):
    failures, figures = [], {}
    units = layout["units"]
    width, height = round(float(settings["die_width"]) * units), round(float(settings["die_height"]) * units)
    rectangle = settings.get("outline", "L") == "rectangle"
    notch = (round(width / 4), 0, width, round(height / 3))
    leg = (0, 0, notch[0], notch[3])
    north = (0, notch[3], width, height)

    def overlap(a, b):
        return (max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3]))

    def area(box):
        return max(0, box[2] - box[0]) * max(0, box[3] - box[1])

    def edge(box):
        sides = [side for side, touches in (("west", box[0] == 0), ("east", box[2] == width), ("south", box[1] == 0),
                                            ("north", box[3] == height)) if touches]
        return "/".join(sides) or "inside"

    if abstract["size"] != (width, height):
        outline = "rectangle" if rectangle else "bounding rectangle"
        failures.append(f"abstract: SIZE {abstract['size'][0] / units:g} x {abstract['size'][1] / units:g} um "
                        f"is not the {outline} {width / units:g} x {height / units:g} um")

    # pins against the DEF
    for name, pin in sorted(layout["pins"].items()):
        shapes = abstract["pins"].get(name)
        if not shapes:
            failures.append(f"abstract: pin {name} of the DEF is missing")
            continue
        expected = sorted(pin["shapes"])
        if sorted({shape[0] for shape in shapes}) != sorted({shape[0] for shape in expected}):
            failures.append(f"abstract: pin {name} is on {sorted({shape[0] for shape in shapes})}, "
                            f"the DEF's on {sorted({shape[0] for shape in expected})}")
        elif sorted({edge(shape[1:]) for shape in shapes}) != sorted({edge(shape[1:]) for shape in expected}):
            failures.append(f"abstract: pin {name} is on the {'/'.join(sorted({edge(shape[1:]) for shape in shapes}))} "
                            f"edge, the DEF's on the {'/'.join(sorted({edge(shape[1:]) for shape in expected}))}")
        elif sorted(shapes) != expected:
            failures.append(f"abstract: pin {name} has other shapes than the DEF's")
    for name in sorted(set(abstract["pins"]) - set(layout["pins"])):
        failures.append(f"abstract: pin {name} is not in the DEF")

    # notch
    if not rectangle:
        for name, shapes in sorted(abstract["pins"].items()):
            if any(area(overlap(shape[1:], notch)) for shape in shapes):
                failures.append(f"abstract: pin {name} lies in the notch")
    parts = [(0, 0, width, height)] if rectangle else [leg, north]
    whole = sum(area(part) for part in parts)
    for layer in dict.fromkeys(shape[0] for shape in abstract["obstructions"]):
        boxes = [shape[1:] for shape in abstract["obstructions"] if shape[0] == layer]
        if not rectangle and any(area(overlap(box, notch)) for box in boxes):
            failures.append(f"abstract: an obstruction on {layer} lies in the notch")

        # the outline, covered whole
        covered = union_area([overlap(box, part) for box in boxes for part in parts if area(overlap(box, part))])
        if covered != whole:
            failures.append(f"abstract: the obstructions on {layer} cover {100 * covered / whole:.1f}%"
                            f" of the {'rectangle' if rectangle else 'L'}")
    blocked = {shape[0] for shape in abstract["obstructions"]}
    for layer in LAYER_ORDER[:LAYER_ORDER.index("M7") + 1]:
        if layer not in blocked:
            failures.append(f"abstract: no obstruction on {layer}")

    figures["abstract_pins"] = len(abstract["pins"])
    figures["abstract_obstruction_layers"] = len(blocked)
    return failures, figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--settings", action="append", required=True,
                        help="layout settings, repeatable; a later file overrides an earlier one")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                         "platforms/asap7/lef"))
    parser.add_argument("--lef", help="the block's abstract, held to the DEF's outline and pins")
    args = parser.parse_args()

    settings = {}
    for path in args.settings:
        settings.update(read_settings(path))
    layout = read_def(args.layout)
    failures, figures = check(layout, settings, read_lefs(pathlib.Path(args.lef_dir)))
    if args.lef:
        more, abstract_figures = check_abstract(layout, read_abstract(args.lef, layout["units"]), settings)
        failures += more
        figures.update(abstract_figures)
    for name, value in figures.items():
        print(f"{name}: {value}")
    for failure in failures[:50]:
        print(f"FAIL {failure}")
    if len(failures) > 50:
        print(f"... and {len(failures) - 50} more")
    print("floorplan check:", "FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
