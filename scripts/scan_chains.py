#!/usr/bin/env python3
"""Trace the scan chains of a flat netlist, with their lengths and polarity, for the shift testbench,
and hold their clock domains, lengths and end flops to the limits of the layout settings."""

import argparse
import pathlib
import re
import sys

from cell_mix import read_layers

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[^=]+?)\s*=\s*(\\\S+\s|[^;]+?)\s*;", re.M)
INPUT = re.compile(r"^\s*input\s+(?:\[\d+:\d+\]\s*)?([A-Za-z_][\w$]*)\s*;", re.M)

# repair may put buffers, hold buffers or inverter pairs between the links of a chain
PASSING = {"BUF": False, "HB": False, "INV": True, "CKINV": True}


def name(text):
    return text.strip().lstrip("\\")


def read_netlist(path):
    text = pathlib.Path(path).read_text()
    start = text.find("module ")
    if start < 0:
        raise ValueError(f"{path} holds no module")
    instances = {}
    for master, instance, body in INSTANCE.findall(text[start:]):
        if master in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        instances[name(instance)] = (master, {pin: name(net) for pin, net in CONNECTION.findall(body) if net.strip()})

    # a port joined to a net by assign is one net with it
    alias = {}

    def root(net):
        while net in alias:
            net = alias[net]
        return net

    for left, right in ASSIGN.findall(text):
        left, right = root(name(left)), root(name(right))
        if left != right:
            alias[left] = right
    for master, pins in instances.values():
        for pin in pins:
            pins[pin] = root(pins[pin])
    return instances, root, set(INPUT.findall(text[start:]))


def kind(master):
    for prefix, inverting in PASSING.items():
        if master.startswith(prefix):
            return inverting
    return None


def trace(instances, root, chains):
    loads = {}
    for instance, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin not in ("Y", "QN", "Q"):
                loads.setdefault(net, []).append((instance, pin))

    found, failures, seen = [], [], set()
    for index in range(chains):
        net, end = root(f"scan_in[{index}]"), root(f"scan_out[{index}]")
        members, inverters, known = [], 0, len(failures)
        while net != end:
            # follow buffers and inverters to the next scan input, or to the chain's port
            queue, flops, reached = [(net, 0)], [], []
            visited = set()
            while queue:
                current, inverted = queue.pop()
                if current in visited:
                    continue
                visited.add(current)
                if current == end:
                    reached.append(inverted)
                for instance, pin in loads.get(current, []):
                    master, pins = instances[instance]
                    if pin == "SI" and master.startswith("SDF"):
                        flops.append((instance, inverted))
                    elif pin == "A" and kind(master) is not None and "Y" in pins:
                        queue.append((pins["Y"], inverted + kind(master)))
            if reached and not flops:
                inverters += reached[0]
                break
            if len(flops) != 1 or reached:
                where = f"after {members[-1]}" if members else "at its input"
                failures.append(f"chain {index} {'ends' if not flops else 'forks'} {where}")
                break
            instance, inverted = flops[0]
            if instance in seen:
                failures.append(f"chain {index} meets {instance} a second time")
                break
            seen.add(instance)
            members.append(instance)
            inverters += inverted
            net = instances[instance][1].get("QN")
            if net is None:
                failures.append(f"chain {index} stops at {instance}, whose QN is open")
                break
        if not members and len(failures) == known:
            failures.append(f"chain {index} holds no flop")
        # every scan flop has only an inverted output
        found.append({"index": index, "members": members, "inverters": inverters,
                      "invert": (len(members) + inverters) % 2})
    flops = [instance for instance, (master, _) in instances.items() if master.startswith("SDF")]
    missing = len(flops) - len(seen)
    if missing:
        failures.append(f"{missing} of {len(flops)} scan flops are on no chain")
    return found, failures


def clocks(found, instances, root, inputs):
    """The input port behind the clock pin of every flop of each chain, through the clock tree's buffers,
    inverters and clock gates."""
    drivers = {}
    for instance, (master, pins) in instances.items():
        for pin in ("Y", "GCLK"):
            if pin in pins:
                drivers[pins[pin]] = instance
    ports = {root(port): port for port in inputs}
    known = {}

    def port_of(net):
        path = []
        while net not in known:
            path.append(net)
            if net in ports:
                known[net] = (ports[net], None)
                break
            instance = drivers.get(net)
            if instance is None:
                known[net] = (None, f"net {net}, which no buffer or clock gate drives")
                break
            master, pins = instances[instance]
            after = pins.get("CLK") if master.startswith("ICG") else pins.get("A") if kind(master) is not None else None
            if after is None or after in path:
                known[net] = (None, f"{instance} ({master})")
                break
            net = after
        for step in path:
            known[step] = known[net]
        return known[net]

    failures = []
    for chain in found:
        roots, lost = set(), []
        for flop in chain["members"]:
            port, stop = port_of(instances[flop][1].get("CLK"))
            if port:
                roots.add(port)
            else:
                lost.append((flop, stop))
        chain["clock"] = "/".join(sorted(roots)) if roots and not lost else "?"
        if lost:
            flop, stop = lost[0]
            failures.append(f"chain {chain['index']}: the clocks of {len(lost)} flops reach no input port, "
                            f"that of {flop} stops at {stop}")
        if len(roots) > 1:
            failures.append(f"chain {chain['index']} mixes the clocks {', '.join(sorted(roots))}")
    return failures


def read_places(path):
    """Placed origins of the components and pins of a DEF, in um."""
    text = pathlib.Path(path).read_text()
    head = text[:text.find("\nNETS ")] if "\nNETS " in text else text
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", head).group(1))
    place = re.compile(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    found = {}
    for section in ("COMPONENTS", "PINS"):
        body = re.search(rf"^{section}\s+\d+\s*;(.*?)^END {section}", head, re.S | re.M)
        if not body:
            raise ValueError(f"{path} has no {section} section")
        places = found[section] = {}
        for item, statement in re.findall(r"^\s*-\s+(\S+)([^;]*);", body.group(1), re.M):
            point = place.search(statement)
            if point:
                places[item.replace("\\", "")] = (int(point.group(1)) / units, int(point.group(2)) / units)
    return found["COMPONENTS"], found["PINS"]


def ends(found, layout):
    """Manhattan distance from each chain's scan_in pin to its first flop and from its last flop to its scan_out pin,
    pins at their placed point and flops at their placed origin."""
    components, pins = read_places(layout)
    failures = []
    for chain in found:
        members, index = chain["members"], chain["index"]
        chain["ends"] = [None, None]
        if not members:
            continue
        for side, (pin, flop) in enumerate(((f"scan_in[{index}]", members[0]), (f"scan_out[{index}]", members[-1]))):
            if pin not in pins or flop not in components:
                failures.append(f"chain {index}: {pin if pin not in pins else flop} is not placed in {layout}")
                continue
            (px, py), (fx, fy) = pins[pin], components[flop]
            chain["ends"][side] = (pin, flop, abs(px - fx) + abs(py - fy))
    return failures


def limits(found, files, layout):
    """Chain lengths, their spread within each clock and the distance of their ends, against the settings."""
    settings, origin = read_layers(files)
    failures, rows, unset = [], [], []

    def limit(key):
        if key not in settings:
            unset.append(key)
            return None
        try:
            return float(settings[key]), f"{key} in {origin[key]}"
        except ValueError:
            failures.append(f"{key} in {origin[key]} is not a number: {settings[key]}")
            return None

    longest = limit("scan_chain_limit")
    if longest:
        worst = max((len(chain["members"]) for chain in found), default=0)
        rows.append(("flops in a chain", f"{longest[0]:g} flops", f"{worst} flops", longest[1]))
        for chain in found:
            if len(chain["members"]) > longest[0]:
                failures.append(f"chain {chain['index']}: {len(chain['members'])} flops, "
                                f"over {longest[0]:g} ({longest[1]})")

    spread = limit("scan_chain_spread_pct")
    if spread:
        worst = max((domain["spread"] for domain in spreads(found)), default=0.0)
        rows.append(("length spread within a clock", f"{spread[0]:g}%", f"{worst:.2f}%", spread[1]))
        for domain in spreads(found):
            if domain["spread"] > spread[0]:
                failures.append(f"clock {domain['clock']}: chains of {domain['shortest']} to {domain['longest']} flops, "
                                f"{domain['spread']:.2f}% apart, over {spread[0]:g}% ({spread[1]})")

    reach = limit("scan_end_reach")
    if reach and not layout:
        failures.append(f"no DEF was given, so the chain ends cannot be held to {reach[1]}")
    elif reach:
        measured = [end for chain in found for end in chain.get("ends", []) if end]
        worst = max((end[2] for end in measured), default=0.0)
        rows.append(("distance of a chain end", f"{reach[0]:g} um", f"{worst:.1f} um", reach[1]))
        for chain in found:
            for side, end in zip(("first", "last"), chain.get("ends", [])):
                if end and end[2] > reach[0]:
                    failures.append(f"chain {chain['index']}: {side} flop {end[1]} is {end[2]:.1f} um "
                                    f"from {end[0]}, over {reach[0]:g} um ({reach[1]})")

    if rows:
        print(f"{'limit':<34} {'at most':>12} {'worst':>12}  set by")
        for row in rows:
            print(f"{row[0]:<34} {row[1]:>12} {row[2]:>12}  {row[3]}")
    if unset and files:
        print(f"not applied, set in none of {', '.join(files)}: {', '.join(unset)}")
    elif unset:
        print(f"not applied, no settings given: {', '.join(unset)}")
    return failures


def spreads(found):
    """Shortest and longest chain of each clock, and their difference as a share of the shortest."""
    lengths = {}
    for chain in found:
        if chain["members"] and chain["clock"] != "?" and "/" not in chain["clock"]:
            lengths.setdefault(chain["clock"], []).append(len(chain["members"]))
    return [{"clock": clock, "chains": len(sizes), "shortest": min(sizes), "longest": max(sizes),
             "spread": 100 * (max(sizes) - min(sizes)) / min(sizes)} for clock, sizes in lengths.items()]


def compare(found, record):
    """The chains against the flow's own record of stitching."""
    failures = []
    lines = [line.split() for line in pathlib.Path(record).read_text().splitlines() if line.strip()]
    if len(lines) != len(found):
        return [f"{record} lists {len(lines)} chains, the netlist has {len(found)}"]
    for words, chain in zip(lines, found):
        if len(words) != 5 or not words[0].isdigit() or not words[2].isdigit():
            failures.append(f"{record}: line not understood: {' '.join(words)}")
            continue
        index, clock, length = int(words[0]), words[1], int(words[2])
        first, last = (word.replace("\\", "") for word in words[3:5])
        members = chain["members"]
        if index != chain["index"] or length != len(members):
            failures.append(f"chain {index}: {length} flops stitched, {len(members)} in the netlist")
        elif members and (members[0] != first or members[-1] != last):
            failures.append(f"chain {index} runs from {members[0]} to {members[-1]}, stitched from {first} to {last}")
        elif chain["clock"] != clock:
            failures.append(f"chain {index} is clocked by {chain['clock']}, stitched on {clock}")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--record", help="chain list written at stitching")
    parser.add_argument("--out", required=True, help="table for the testbench: index, length, inversion")
    parser.add_argument("--settings", action="append", default=[],
                        help="layout settings with the chain limits, repeatable; a later file overrides an earlier one")
    parser.add_argument("--def", dest="layout", help="layout with the places of the chain ends")
    args = parser.parse_args()

    instances, root, inputs = read_netlist(args.netlist)
    found, failures = trace(instances, root, args.chains)
    failures += clocks(found, instances, root, inputs)
    if args.record:
        failures += compare(found, args.record)
    if args.layout:
        failures += ends(found, args.layout)

    def distance(chain, side):
        end = chain.get("ends", [None, None])[side]
        return f"{end[2]:.1f}" if end else "-"

    print(f"{'chain':>5} {'clock':>6} {'flops':>6} {'inverters':>9} {'output':>8} {'in_um':>7} {'out_um':>7}")
    for chain in found:
        print(f"{chain['index']:>5} {chain['clock']:>6} {len(chain['members']):>6} {chain['inverters']:>9} "
              f"{'inverted' if chain['invert'] else 'true':>8} {distance(chain, 0):>7} {distance(chain, 1):>7}")
    if args.layout:
        print("in_um and out_um: Manhattan distance from the scan_in pin to the first flop and from the last flop "
              "to the scan_out pin, pins at their placed point and flops at their placed origin")
    for domain in spreads(found):
        if domain["chains"] == 1:
            print(f"clock {domain['clock']}: 1 chain of {domain['longest']} flops")
        else:
            print(f"clock {domain['clock']}: {domain['chains']} chains of {domain['shortest']} to {domain['longest']} "
                  f"flops, {domain['spread']:.2f}% apart")
    out = pathlib.Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("".join(f"{chain['index']} {len(chain['members'])} {chain['invert']}\n" for chain in found))

    failures += limits(found, args.settings, args.layout)
    for failure in failures:
        print(f"FAIL {failure}")
    print("scan chains:", "FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
