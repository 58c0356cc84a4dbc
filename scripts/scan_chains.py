#!/usr/bin/env python3
"""Trace the scan chains of a flat netlist, with their lengths and polarity, for the shift testbench."""

import argparse
import pathlib
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[^=]+?)\s*=\s*(\\\S+\s|[^;]+?)\s*;", re.M)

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
    return instances, root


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
        index, length = int(words[0]), int(words[2])
        first, last = (word.replace("\\", "") for word in words[3:5])
        members = chain["members"]
        if index != chain["index"] or length != len(members):
            failures.append(f"chain {index}: {length} flops stitched, {len(members)} in the netlist")
        elif members and (members[0] != first or members[-1] != last):
            failures.append(f"chain {index} runs from {members[0]} to {members[-1]}, stitched from {first} to {last}")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--record", help="chain list written at stitching")
    parser.add_argument("--out", required=True, help="table for the testbench: index, length, inversion")
    args = parser.parse_args()

    instances, root = read_netlist(args.netlist)
    found, failures = trace(instances, root, args.chains)
    if args.record:
        failures += compare(found, args.record)

    print(f"{'chain':>5} {'flops':>6} {'inverters':>9} {'output':>8}")
    for chain in found:
        print(f"{chain['index']:>5} {len(chain['members']):>6} {chain['inverters']:>9} "
              f"{'inverted' if chain['invert'] else 'true':>8}")
    out = pathlib.Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("".join(f"{chain['index']} {len(chain['members'])} {chain['invert']}\n" for chain in found))
    for failure in failures:
        print(f"FAIL {failure}")
    print("scan chains:", "FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
