#!/usr/bin/env python3
"""Compare a stepping's hand-off views with the layout and the sign-off timing they were written from."""

import argparse
import bisect
import gzip
import pathlib
import re
import sys

MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")


class Unreadable(Exception):
    pass


# liberty

def liberty_groups(text):
    """The file as nested groups: (kind, argument, attributes, children)."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    statement = re.compile(r'\s*([A-Za-z_][\w.]*)\s*(?:(:)\s*("[^"]*"|[^;\n]*?)\s*;|\(((?:"[^"]*"|[^()"])*)\)\s*([{;]?))'
                           r'|\s*(\})|\s*$', re.S)
    root = ("root", "", {}, [])
    stack, position = [root], 0
    while position < len(text):
        match = statement.match(text, position)
        if not match or match.end() == position:
            raise Unreadable(f"liberty: cannot read at {text[position:position + 60]!r}")
        position = match.end()
        name, colon, value, argument, opening, closing = match.groups()
        if closing:
            stack.pop()
            if not stack:
                raise Unreadable("liberty: unbalanced braces")
        elif colon:
            stack[-1][2][name] = value.strip().strip('"')
        elif name and opening == "{":
            group = (name, argument.strip().strip('"'), {}, [])
            stack[-1][3].append(group)
            stack.append(group)
        elif name:
            stack[-1][2].setdefault(name, []).append(argument)
    if len(stack) != 1:
        raise Unreadable("liberty: unbalanced braces")
    return root


def numbers(argument):
    return [float(value) for value in re.findall(r"-?[\d.]+(?:e-?\d+)?", argument)]


class Liberty:
    def __init__(self, path):
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as stream:
            root = liberty_groups(stream.read())
        library = next(group for group in root[3] if group[0] == "library")
        self.templates = {}
        for group in library[3]:
            if group[0] == "lu_table_template":
                self.templates[group[1]] = group[2]
        cell = next(group for group in library[3] if group[0] == "cell")
        self.pins = {}
        for group in cell[3]:
            for pin in ([group] if group[0] == "pin" else [child for child in group[3] if child[0] == "pin"]):
                self.pins[pin[1]] = pin

    def arcs(self, pin, related, kinds):
        """Timing groups of a pin: [(early, attributes, tables)]."""
        if pin not in self.pins:
            raise Unreadable(f"liberty: no pin {pin}")
        found = []
        for group in self.pins[pin][3]:
            if group[0] != "timing":
                continue
            attributes = group[2]
            if attributes.get("timing_type") in kinds and attributes.get("related_pin", "") == related:
                tables = {child[0]: child for child in group[3]}
                found.append(("sdf_cond" in attributes, attributes, tables))
        return found

    def lookup(self, table, values):
        """A table at the given variables (by name), interpolated and extrapolated linearly."""
        _, template, attributes, _ = table
        shape = self.templates.get(template, {})
        axes = []
        for index in (1, 2):
            variable = shape.get(f"variable_{index}")
            if variable is None:
                break
            points = numbers((attributes.get(f"index_{index}") or shape[f"index_{index}"])[0])
            if variable not in values:
                raise Unreadable(f"liberty: no value given for {variable}")
            axes.append((points, values[variable]))
        rows = [numbers(row) for row in re.findall(r'"([^"]*)"', attributes["values"][0])]
        if template == "scalar" or not axes:
            return rows[0][0]
        grid = rows if len(axes) == 2 else [rows[0]] if len(rows) == 1 else [[row[0] for row in rows]]
        if len(axes) == 1:
            return interpolate(axes[0][0], grid[0], axes[0][1])
        across = [interpolate(axes[1][0], row, axes[1][1]) for row in grid]
        return interpolate(axes[0][0], across, axes[0][1])


def interpolate(points, values, at):
    if len(points) == 1:
        return values[0]
    index = min(max(bisect.bisect_right(points, at) - 1, 0), len(points) - 2)
    low, high = points[index], points[index + 1]
    return values[index] + (values[index + 1] - values[index]) * (at - low) / (high - low)


# path reports

POINT = re.compile(r"^\s*((?:-?\d+\.\d+\s+)+)([\^v])\s+(\S+)\s+\(([^)]*)\)\s*$")
LINE = re.compile(r"^\s*((?:-?\d+\.\d+\s+)+)(.*?)\s*$")


def read_path(path):
    text = pathlib.Path(path).read_text()
    if "No paths found" in text:
        return None
    if "Startpoint:" not in text or "slack" not in text:
        raise Unreadable(f"{path}: no path")
    launch, _, capture = text.partition("data arrival time")
    path_record = {"startpoint": re.search(r"Startpoint:\s+(\S+)", text).group(1),
                   "endpoint": re.search(r"Endpoint:\s+(\S+)", text).group(1),
                   "launch": [], "capture": [], "lines": {}}
    for part, body in (("launch", launch), ("capture", capture)):
        for line in body.splitlines():
            point = POINT.match(line)
            if point:
                values = [float(value) for value in point.group(1).split()]
                path_record[part].append({"slew": values[-3] if len(values) >= 3 else None, "time": values[-1],
                                          "edge": point.group(2), "name": point.group(3), "cell": point.group(4)})
                continue
            other = LINE.match(line)
            if other and other.group(2):
                values = [float(value) for value in other.group(1).split()]
                if part == "launch" and "edge" not in path_record and other.group(2).endswith("edge)"):
                    path_record["edge"] = values[-1]
                key = other.group(2).split(" (")[0]
                path_record["lines"].setdefault(key, []).append(values)
    if "edge" not in path_record:
        raise Unreadable(f"{path}: no launch edge")
    for key in ("data required time", "slack"):
        if key not in path_record["lines"]:
            raise Unreadable(f"{path}: no {key}")
    return path_record


def port_point(points, name, kind):
    for point in points:
        if point["name"] == name and point["cell"] == kind:
            return point
    raise Unreadable(f"no {kind} point for {name}")


def increment(path, names):
    for name in names:
        if name in path["lines"]:
            return path["lines"][name][0][0]
    return 0.0


def input_arc(path, port, check):
    """The port's setup or hold time against the capture clock at its port, as the model holds it."""
    data = port_point(path["launch"], port, "in")
    clock = next(point for point in path["capture"] if point["cell"] == "in")
    ending = path["launch"][-1]["time"]
    required = path["lines"]["data required time"][0][-1]
    allowance = increment(path, ("clock uncertainty", "inter-clock uncertainty")) + \
        increment(path, ("clock reconvergence pessimism",))
    bare = required - allowance
    if check == "setup":
        value = clock["time"] - (bare - (ending - data["time"]))
    else:
        value = (bare - (ending - data["time"])) - clock["time"]
    return {"value": value, "clock_slew": clock["slew"], "data_slew": data["slew"], "edge": data["edge"],
            "clock": clock["name"], "slack": path["lines"]["slack"][0][-1], "endpoint": path["endpoint"]}


def output_arc(path, port):
    clock = next(point for point in path["launch"] if point["cell"] == "in")
    data = port_point(path["launch"], port, "out")
    return {"value": data["time"] - clock["time"], "clock_slew": clock["slew"], "edge": data["edge"],
            "clock": clock["name"], "clock_time": clock["time"] - path["edge"], "slack": path["lines"]["slack"][0][-1]}


def through_arc(path, source, port):
    start = port_point(path["launch"], source, "in")
    data = port_point(path["launch"], port, "out")
    return {"value": data["time"] - start["time"], "data_slew": start["slew"], "edge": data["edge"],
            "slack": path["lines"]["slack"][0][-1]}


def flat_arcs(folder, args):
    """The chosen port arcs of one set of reports, with the model arc that each stands for."""
    found, clocks = {}, {}
    words = args.inputs.split()
    for port, clock in zip(words[::2], words[1::2]):
        for check in ("setup", "hold"):
            path = read_path(folder / f"{check}_{port}_{clock}.rpt".replace("[", "_").replace("]", ""))
            label = f"{check} {port} / {clock}"
            found[label] = None
            if path:
                found[label] = dict(input_arc(path, port, check), where=f"to {path['endpoint']}",
                                    arc=(f"{check}_rising", port, clock, None))
    for port in args.outputs.split():
        for when in ("late", "early"):
            path = read_path(folder / f"{when}_{port}.rpt".replace("[", "_").replace("]", ""))
            label = f"clock to {port} {when}"
            found[label] = None
            if path:
                arc = output_arc(path, port)
                found[label] = dict(arc, where=f"from {path['startpoint']}",
                                    arc=("rising_edge", port, arc["clock"], when == "early"))
                clocks.setdefault(arc["clock"], (arc["clock_time"], arc["clock_slew"]))
    words = args.through.split()
    for source, port in zip(words[::2], words[1::2]):
        for when in ("late", "early"):
            path = read_path(folder / f"{when}_{source}_{port}.rpt")
            label = f"{source} to {port} {when}"
            found[label] = None
            if path:
                found[label] = dict(through_arc(path, source, port), where="port to port",
                                    arc=("combinational", port, source, when == "early"))
    return found, clocks


def read_arrivals(path):
    """{pin: (early, late)} of the rising clock edge at each reference pin."""
    found, pin = {}, None
    for line in pathlib.Path(path).read_text().splitlines():
        if line.startswith("pin "):
            pin = line[4:].strip()
            continue
        match = re.search(r"\(\S+ \^\)\s+r\s+(-?[\d.]+):(-?[\d.]+)", line)
        if match and pin and pin not in found:
            found[pin] = (float(match.group(1)), float(match.group(2)))
    return found


def read_latency(path):
    """{clock: (min, max)} of the rising edge at the registers."""
    found, clock, edge = {}, None, None
    for line in pathlib.Path(path).read_text().splitlines():
        words = line.split()
        if words[:1] == ["Clock"]:
            clock = words[1]
        elif "->" in words:
            edge = words[0]
        elif words[-1:] == ["latency"] and len(words) == 3 and edge == "rise" and clock:
            found[clock] = (float(words[0]), float(words[1]))
    if not found:
        raise Unreadable(f"{path}: no clock latency")
    return found


# constraints

def tcl_words(line):
    words, word, depth = [], "", 0
    for character in line:
        if character in "[{":
            depth += 1
        elif character in "]}":
            depth -= 1
        if character.isspace() and depth == 0:
            if word:
                words.append(word)
            word = ""
        else:
            word += character
    if depth:
        raise Unreadable(f"constraints: unbalanced line {line!r}")
    return words + ([word] if word else [])


def objects(word):
    match = re.fullmatch(r"\[get_(\w+)\s+(.*)\]", word)
    if word.startswith("{"):
        return tcl_words(word[1:-1])
    if not match:
        return [word]
    inner = match.group(2).strip()
    names = tcl_words(inner[1:-1]) if inner.startswith("{") else [inner]
    return [f"{match.group(1)}:{name}" for name in names]


VALUED = {"-clock", "-reference_pin", "-name", "-period", "-waveform", "-lib_cell", "-pin", "-from_pin", "-rise_from",
          "-rise_to", "-fall_from", "-fall_to", "-from", "-to", "-input_transition_rise", "-input_transition_fall",
          "-library"}
CATEGORIES = {"create_clock": "clocks", "set_propagated_clock": "clocks", "set_clock_uncertainty": "uncertainties",
              "set_input_delay": "port delays", "set_output_delay": "port delays", "set_case_analysis": "case analysis",
              "set_timing_derate": "derates", "set_load": "loads", "set_driving_cell": "drivers",
              "set_max_transition": "transition limits"}


def read_constraints(path):
    """Each constraint as (command, options, object) -> (value, reference pin), times in ps."""
    found, scale = {}, None
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#") or line.startswith("current_design"):
            continue
        words = tcl_words(line)
        command = words[0]
        if command not in CATEGORIES:
            raise Unreadable(f"{path}:{number}: unknown command {command}")
        options, positional, reference, at = [], [], "", 1
        while at < len(words):
            word = words[at]
            if word.startswith("-") and not re.fullmatch(r"-?[\d.]+", word):
                if word in VALUED:
                    value = words[at + 1]
                    if word == "-reference_pin":
                        reference = objects(value)[0]
                    elif word == "-period":
                        positional.insert(0, value)
                    else:
                        options.append((word, tuple(objects(value))))
                    at += 2
                    continue
                options.append((word, ()))
            else:
                positional.append(word)
            at += 1
        value = None
        if positional and re.fullmatch(r"-?[\d.]+", positional[0]):
            value = float(positional.pop(0))
        if command == "create_clock" and scale is None:
            scale = 1000.0 if value < 100 else 1.0
        targets = [name for word in positional for name in objects(word)] or [""]
        for target in targets:
            found[(command, tuple(options), target)] = (value, reference)
    scale = scale or 1.0
    timed = {"create_clock", "set_clock_uncertainty", "set_input_delay", "set_output_delay", "set_max_transition"}

    def option_text(options):
        words = []
        for flag, values in options:
            if flag in ("-waveform", "-input_transition_rise", "-input_transition_fall"):
                values = [f"{float(value) * scale:g}" for value in values]
            words.append(" ".join([flag, *values]))
        return " ".join(sorted(words))

    return {(command, option_text(options), target):
            ((value * scale if command in timed and value is not None else value), reference)
            for (command, options, target), (value, reference) in found.items()}


def compare_constraints(view, project):
    rows = []
    for category in dict.fromkeys(CATEGORIES.values()):
        keys = {key for key in set(view) | set(project) if CATEGORIES[key[0]] == category}
        missing = sorted(key for key in keys if key not in view)
        extra = sorted(key for key in keys if key not in project)
        valued = sorted(key for key in keys if key in view and key in project
                        and not close(view[key][0], project[key][0]))
        referenced = sorted(key for key in keys if key in view and key in project and view[key][1] != project[key][1])
        rows.append((category, sum(1 for key in keys if key in view), sum(1 for key in keys if key in project),
                     missing, extra, valued, referenced))
    return rows


def close(a, b):
    return (a is None and b is None) or (a is not None and b is not None and abs(a - b) < 1e-3)


# parasitics, netlist

def read_spef(path):
    """Total capacitance of each net (pF as written) and the instances that the nets reach."""
    nets, instances, names = {}, set(), {}
    with open(path) as stream:
        for line in stream:
            if line.startswith("*D_NET"):
                _, name, total = line.split()[:3]
                nets[names.get(name, name)] = float(total)
            elif line.startswith("*I "):
                instances.add(line.split()[1].rsplit(":", 1)[0])
            elif line.startswith("*") and line[1:2].isdigit() and not nets:
                key, name = line.split(None, 1)
                names[key] = name.strip()
    if not nets:
        raise Unreadable(f"{path}: no *D_NET")
    return nets, {names.get(instance, instance) for instance in instances}


def netlist_counts(path):
    instances = wires = 0
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}
    for line in pathlib.Path(path).read_text().splitlines():
        match = re.match(r"\s*([A-Za-z_]\w*)\s+(?:\\\S+|\S+)\s*\(", line)
        if line.lstrip().startswith("wire "):
            wires += 1
        elif match and match.group(1) not in keywords:
            instances += 1
    return instances, wires


# sign-off figures

def signoff_slacks(path):
    macros, worst, ends = set(), {}, []
    for line in pathlib.Path(path).read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "macro_pin":
            macros.add(fields[1].rsplit("/", 1)[0])
        elif fields[0] == "worst":
            worst[fields[1]] = float(fields[2]) * 1000
        elif fields[0] == "slack":
            ends.append((fields[1], float(fields[4]) * 1000, fields[5], fields[6] if len(fields) > 6 else ""))
    if not worst:
        raise Unreadable(f"{path}: no worst slack")
    found = {}
    for side, slack, end, start in ends:
        memory = end.rsplit("/", 1)[0] in macros or start.rsplit("/", 1)[0] in macros or start in macros
        key = (side, "memory" if memory else "other")
        if key not in found or slack < found[key][0]:
            found[key] = (slack, end, start)
    return worst, found


# report

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", required=True)
    parser.add_argument("--views", required=True, type=pathlib.Path)
    parser.add_argument("--netlist", required=True, type=pathlib.Path)
    parser.add_argument("--signoff", required=True, type=pathlib.Path, help="the stepping's sign-off run")
    parser.add_argument("--sessions", required=True, type=pathlib.Path, help="folder of the timing sessions, one a mode")
    parser.add_argument("--inputs", required=True, help="port and clock, in pairs")
    parser.add_argument("--outputs", required=True)
    parser.add_argument("--through", required=True, help="input and output port, in pairs")
    parser.add_argument("--load", type=float, default=5.0, help="load on the outputs in the constraints, fF")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    lines, unread = [f"Views of {args.name} ({args.views}) against their layout and sign-off", ""], []
    try:
        sessions = {}
        for mode in MODES:
            table = {}
            for line in (args.sessions / mode / "session.tsv").read_text().splitlines():
                fields = line.split("\t")
                table.setdefault(fields[0], {})[fields[1]] = fields[2:]
            sessions[mode] = table

        # the sessions against the sign-off
        lines += ["Own timing sessions against the sign-off's, SS (ps)", "",
                  f"{'mode':6} {'check':6} {'sign-off':>9} {'session':>9}"]
        for mode in MODES:
            worst, _ = signoff_slacks(args.signoff / "timing" / mode / "SS" / "sta.tsv")
            for side in ("max", "min"):
                lines.append(f"{mode:6} {'setup' if side == 'max' else 'hold':6} {worst[side]:9.1f} "
                             f"{float(sessions[mode]['worst'][side][0]):9.1f}")
        lines.append("")

        # liberty at SS
        liberty = Liberty(args.views / "resolver_SS.lib")
        folder = args.sessions / "func" / "arcs"
        derated, clocks = flat_arcs(folder, args)
        nominal, _ = flat_arcs(folder / "nominal", args)
        extracted, _ = flat_arcs(folder / "view_spef", args)
        lines += ["Liberty at SS against the flat timing of the layout (ps): with the constraints' derates and the",
                  "sign-off's extraction, without the derates, and without them on the views' own extraction", "",
                  f"{'arc':36} {'edge':4} {'derated':>8} {'nominal':>8} {'own SPEF':>8} {'view':>8} {'view-own':>8}"
                  f"  flat path"]
        spread = {}
        for label, flat in derated.items():
            if flat is None or nominal.get(label) is None or extracted.get(label) is None:
                lines.append(f"{label:36} no path in the layout")
                continue
            bare = extracted[label]
            kind, pin, related, early = flat["arc"]
            groups = [group for group in liberty.arcs(pin, related, {kind}) if early is None or group[0] == early]
            if not groups:
                raise Unreadable(f"liberty: no {kind} arc of {pin} to {related}")
            rise = bare["edge"] == "^"
            if kind in ("setup_rising", "hold_rising"):
                table = groups[0][2]["rise_constraint" if rise else "fall_constraint"]
                view = liberty.lookup(table, {"related_pin_transition": bare["clock_slew"],
                                              "constrained_pin_transition": bare["data_slew"]})
            else:
                table = groups[0][2]["cell_rise" if rise else "cell_fall"]
                view = liberty.lookup(table, {"input_net_transition": bare.get("clock_slew") or bare["data_slew"],
                                              "total_output_net_capacitance": args.load})
            lines.append(f"{label:36} {'rise' if rise else 'fall':4} {flat['value']:8.1f} {nominal[label]['value']:8.1f} "
                         f"{bare['value']:8.1f} {view:8.1f} {view - bare['value']:8.1f}  {flat['where']}")
            group = label.split()[0] if kind in ("setup_rising", "hold_rising") else \
                f"clock to output {label.split()[-1]}" if kind == "rising_edge" else f"port to port {label.split()[-1]}"
            spread.setdefault(group, []).append((view - bare["value"], view - flat["value"],
                                                 bare["value"] - nominal[label]["value"]))

        # clock insertion, from the clock port's pin
        latency = read_latency(folder / "clock_latency.rpt")
        nominal_latency = read_latency(folder / "nominal" / "clock_latency.rpt")
        extracted_latency = read_latency(folder / "view_spef" / "clock_latency.rpt")
        for clock, (driver, slew) in sorted(clocks.items()):
            for kind, column in (("min_clock_tree_path", 0), ("max_clock_tree_path", 1)):
                groups = liberty.arcs(clock, "", {kind})
                if not groups:
                    raise Unreadable(f"liberty: no {kind} of {clock}")
                view = liberty.lookup(groups[0][2]["cell_rise"], {"input_net_transition": slew})
                flat, middle, bare = (found[clock][column] - driver
                                      for found in (latency, nominal_latency, extracted_latency))
                lines.append(f"{kind.replace('_', ' ') + ' ' + clock:36} rise {flat:8.1f} {middle:8.1f} {bare:8.1f} "
                             f"{view:8.1f} {view - bare:8.1f}  from the {clock} pin")
                spread.setdefault(kind.replace("_", " "), []).append((view - bare, view - flat, bare - middle))
        lines += ["", f"{'by kind of arc':30} {'arcs':>4}  {'view - own SPEF':>18}  {'view - derated':>18}  "
                  f"{'own SPEF - nominal':>18}"]
        for group, triples in spread.items():
            columns = list(zip(*triples))
            lines.append(f"{group:30} {len(triples):4d}" + "".join(
                f"  {min(column):+8.1f} to {max(column):+6.1f}" for column in columns))
        lines.append("")

        # parasitics and netlist against the database
        database = {key: int(value[0]) for key, value in sessions["func"]["database"].items()}
        view_nets, view_instances = read_spef(args.views / "resolver.spef")
        signoff_nets, _ = read_spef(args.signoff / "parasitics" / "SS.spef")
        netlist_instances, netlist_wires = netlist_counts(args.netlist)
        lines += ["Parasitics and netlist against the database", "",
                  f"{'figure':52} {'count':>8}"]
        for label, value in (
                ("database instances", database["instances"]),
                ("  of which without signal pins (fill, decap, taps)", database["physical_only"]),
                ("  of which memories", database["macros"]),
                ("netlist instances", netlist_instances),
                ("view SPEF instances", len(view_instances)),
                ("database nets", database["nets"]),
                ("  of which supply", database["supply_nets"]),
                ("  signal nets with two pins or more", database["signal_nets_two_pins"]),
                ("  signal nets with wires", database["routed_signal_nets"]),
                ("database ports", database["ports"]),
                ("netlist wire declarations", netlist_wires),
                ("view SPEF nets (*D_NET)", len(view_nets)),
                ("sign-off SPEF nets (*D_NET)", len(signoff_nets)),
                ("nets in one SPEF only", len(set(view_nets) ^ set(signoff_nets)))):
            lines.append(f"{label:52} {value:8d}")
        common = sorted(set(view_nets) & set(signoff_nets))
        ratios = sorted(view_nets[net] / signoff_nets[net] for net in common if signoff_nets[net] > 0)
        within = sum(1 for ratio in ratios if abs(ratio - 1) <= 0.05)
        lines += ["", f"Net capacitance, view SPEF against the sign-off's: total {sum(view_nets.values()) * 1000:.0f} "
                  f"against {sum(signoff_nets.values()) * 1000:.0f} fF, median ratio {ratios[len(ratios) // 2]:.3f}, "
                  f"{100 * within / len(ratios):.1f}% of nets within 5%, "
                  f"ratios from {ratios[0]:.2f} to {ratios[-1]:.2f}", ""]

        # constraints of each mode
        for mode in MODES:
            arrivals = read_arrivals(args.sessions / mode / "reference.rpt")
            view = read_constraints(args.views / f"resolver_{mode}.sdc")
            project = read_constraints(args.sessions / mode / f"constraints_{mode}.sdc")
            signoff = read_constraints(args.signoff / "timing" / mode / "SS" / "effective.sdc")
            for label, reference in (("the project's constraints as read now", project),
                                     ("the sign-off's effective constraints", signoff)):
                lines += [f"Constraints view {mode} against {label}", "",
                          f"{'category':18} {'view':>5} {'other':>5} {'only there':>10} {'only view':>9} "
                          f"{'values':>6} {'ref. pin':>8}"]
                details = []
                for category, in_view, in_other, missing, extra, valued, referenced in \
                        compare_constraints(view, reference):
                    lines.append(f"{category:18} {in_view:5d} {in_other:5d} {len(missing):10d} {len(extra):9d} "
                                 f"{len(valued):6d} {len(referenced):8d}")
                    for key in missing[:3]:
                        details.append(f"  only there: {' '.join(part for part in key if part)} = {reference[key][0]}")
                    for key in extra[:3]:
                        details.append(f"  only in the view: {' '.join(part for part in key if part)} = {view[key][0]}")
                    for key in valued[:3]:
                        details.append(f"  value: {' '.join(part for part in key if part)}: view {view[key][0]}, "
                                       f"there {reference[key][0]}")
                    for pair in sorted({(view[key][1], reference[key][1]) for key in referenced}):
                        count = sum(1 for key in referenced if (view[key][1], reference[key][1]) == pair)
                        (mine, mine_at), (theirs, theirs_at) = ((pin, arrivals.get(pin.split(":", 1)[1]))
                                                                for pin in pair)
                        if mine_at is None or theirs_at is None:
                            raise Unreadable(f"no clock arrival at {mine} or {theirs}")
                        details.append(f"  {count} delays: reference pin {mine} in the view, {theirs} there; "
                                       f"clock arrives {mine_at[0]:.1f}:{mine_at[1]:.1f} against "
                                       f"{theirs_at[0]:.1f}:{theirs_at[1]:.1f} ps (early:late)")
                lines += details + [""]

        # what rests on the memories' typical timing
        ports = sessions["func"]["port"]
        memory_ports = sorted(name for name, fields in ports.items() if fields[1] == "1")
        traced = sum(int(fields[2]) for fields in ports.values())
        if not traced:
            raise Unreadable("no path traced from or to a port")
        lines += ["Ports whose paths start or end at a memory: "
                  f"{len(memory_ports)} of {len(ports)}, {traced} path ends traced"
                  + (f" ({', '.join(memory_ports[:8])})" if memory_ports else ""),
                  "", "Sign-off slack by corner and kind of path, memory paths against the rest (ps)", ""]
        for mode in MODES:
            for corner in CORNERS:
                _, found = signoff_slacks(args.signoff / "timing" / mode / corner / "sta.tsv")
                for side in ("max", "min"):
                    for kind in ("memory", "other"):
                        if (side, kind) in found:
                            slack, end, start = found[(side, kind)]
                            lines.append(f"{mode:6} {corner:3} {'setup' if side == 'max' else 'hold':6} {kind:7} "
                                         f"{slack:8.1f}  {start} to {end}")
    except (Unreadable, OSError, KeyError, StopIteration, ValueError, IndexError) as error:
        unread.append(f"{type(error).__name__}: {error}")

    args.out.parent.mkdir(parents=True, exist_ok=True)
    lines += [f"ERROR {message}" for message in unread]
    lines.append(f"comparison of {args.name}: {'ERROR' if unread else 'written'}")
    args.out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if unread else 0


if __name__ == "__main__":
    sys.exit(main())
