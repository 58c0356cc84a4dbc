#!/usr/bin/env python3
"""Find the nets of a netlist that carry a given address decode, or its complement, in the fan-in cone of
some registers, by simulation on addresses drawn from a list. A metal-only change can take such a net as
its tap where the ports' own decode lies too far away."""

import argparse
import pathlib
import sys

import numpy

import eco_cones


def pack(bits):
    grouped = numpy.packbits(bits.astype(numpy.uint8).reshape(-1, 8)[:, ::-1], axis=1).reshape(-1)
    return grouped.view(numpy.uint64)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--hold", action="append", default=[])
    parser.add_argument("--port", required=True, help="the address port, a bus")
    parser.add_argument("--width", type=int, required=True)
    parser.add_argument("--value", type=lambda text: int(text, 0), required=True, help="the address decoded")
    parser.add_argument("--draw", required=True, help="addresses to draw from, comma separated")
    parser.add_argument("--register", action="append", required=True, help="registers whose cones are searched")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells = eco_cones.read_liberty(args.lib)
    words = eco_cones.WORDS
    held = {}
    for item in args.hold:
        port, value = item.split("=")
        held[port] = numpy.full(words, numpy.uint64(0xFFFFFFFFFFFFFFFF)) if value == "1" else numpy.zeros(words, numpy.uint64)
    circuit = eco_cones.Circuit(args.netlist, cells, held)
    generator = numpy.random.default_rng(args.seed)
    addresses = generator.choice([int(text, 0) for text in args.draw.split(",")], size=words * 64)
    drawn = {f"{args.port}[{bit}]": pack((addresses >> bit) & 1) for bit in range(args.width)}

    def sources(key):
        if key not in drawn:
            drawn[key] = generator.integers(0, 2 ** 63, words, dtype=numpy.uint64) * numpy.uint64(2) \
                + generator.integers(0, 2, words, dtype=numpy.uint64)
        return drawn[key]

    target = pack(addresses == args.value)
    if not target.any() or target.all():
        raise SystemExit(f"the drawn addresses never or always hit {args.value:#x}")
    found = []
    for pattern in args.register:
        names = [name for name in circuit.registers if eco_cones.plain(name) == pattern]
        if len(names) != 1:
            raise SystemExit(f"register {pattern} matches {len(names)} registers")
        cell, connections = circuit.registers[names[0]]
        stack = [circuit.resolve(net) for pin, net in connections.items() if pin == "D"]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            value = circuit.value(net, sources)
            if numpy.array_equal(value, target):
                found.append((net, "true"))
            elif numpy.array_equal(value, ~target):
                found.append((net, "complement"))
            driver = circuit.drivers.get(net)
            if driver and driver[0] == "cell":
                driver_cell, driver_connections = circuit.instances[driver[1]]
                if not cells[driver_cell]["state"]:
                    stack.extend(circuit.resolve(driver_connections[pin]) for pin in cells[driver_cell]["inputs"]
                                 if pin in driver_connections)
    lines = [f"{net} {polarity}" for net, polarity in sorted(set(found))]
    pathlib.Path(args.out).write_text("".join(line + "\n" for line in lines))
    print(f"{args.port} == {args.value:#x}: {len(lines)} nets in the cones of {', '.join(args.register)}")
    print("\n".join(lines))
    return 0 if lines else 1


if __name__ == "__main__":
    sys.exit(main())
