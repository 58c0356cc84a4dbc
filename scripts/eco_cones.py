#!/usr/bin/env python3
"""Compare the next state of every register of two gate-level netlists, matched by instance name.

Each register's next state is its data input under the enables of the clock gates on its clock path, a function of
the ports, the registers' states and the memories' outputs. Both netlists are simulated on the same random values of
those (held ports at their constants), and every register whose next state differs on some vector is listed with its
fan-in cone in each netlist. Random simulation finds a difference; it proves no equivalence, which is left to the
equivalence checks."""

import argparse
import gzip
import pathlib
import re
import sys

import numpy

WORDS = 1024

# ports and pins of the ASAP7 clock gate: the gated clock follows CLK while ENA or SE was high
GATE_ENABLES = ("ENA", "SE")


def read_liberty(paths):
    """Output functions of combinational cells, and next state and outputs of flip-flops, by cell name."""
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [match for match in re.finditer(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", text, re.M)]
        for index, match in enumerate(starts):
            body = text[match.end():starts[index + 1].start() if index + 1 < len(starts) else len(text)]
            name = match.group(1)
            cell = {"outputs": {}, "inputs": [], "state": None, "gate": "clock_gating_integrated_cell" in body}
            flop = re.search(r"\bff\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)\s*\{(.*?)\}", body, re.S)
            if flop:
                next_state = re.search(r"next_state\s*:\s*\"([^\"]+)\"", flop.group(3))
                clocked = re.search(r"clocked_on\s*:\s*\"([^\"]+)\"", flop.group(3))
                if not next_state or not clocked:
                    raise ValueError(f"{path}: flip-flop {name} has no next_state or clocked_on")
                cell["state"] = (flop.group(1), flop.group(2), next_state.group(1), clocked.group(1))
            if re.search(r"\blatch\s*\(", body) and not cell["gate"]:
                cell["latch"] = True
            for pin in re.finditer(r"^\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body, re.M):
                end = body.find("pin (", pin.end())
                block = body[pin.end():end if end > 0 else len(body)]
                direction = re.search(r"direction\s*:\s*(\w+)", block)
                if not direction:
                    continue
                if direction.group(1) == "output":
                    function = re.search(r"^\s*function\s*:\s*\"([^\"]+)\"", block, re.M)
                    cell["outputs"][pin.group(1)] = function.group(1) if function else None
                elif direction.group(1) == "input":
                    cell["inputs"].append(pin.group(1))
            cells[name] = cell
    return cells


def python_expression(function):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b0\b", "ZERO", expression)
    return re.sub(r"\b1\b", "ONE", expression)


def read_netlist(path):
    """Ports, instances (cell, pin to net) and assignments of a flat netlist."""
    text = pathlib.Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    module = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        raise ValueError(f"{path} holds no module")
    body = module.group(3)
    ports = {}
    for direction, width, names in re.findall(r"\b(input|output|inout)\s*(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);", body):
        for name in (name.strip() for name in names.split(",")):
            if width:
                high, low = (int(value) for value in re.findall(r"\d+", width))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    assigns = [(left.strip(), right.strip()) for left, right in
               re.findall(r"\bassign\s+([^=]+?)\s*=\s*([^;]+);", body)]
    instances = {}
    for cell, name, pins in re.findall(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(\s*(\..*?)\)\s*;", body, re.S | re.M):
        if cell in ("input", "output", "wire", "inout", "assign"):
            continue
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", pins):
            if net.startswith("{"):
                bits = [bit.strip() for bit in net.strip("{} ").split(",")]
                for index, bit in enumerate(bits):
                    connections[f"{pin}[{len(bits) - 1 - index}]"] = bit
            elif net:
                connections[pin] = net
        instances[name.lstrip("\\").strip()] = (cell, connections)
    return ports, instances, assigns


def normal(net):
    net = net.strip()
    if net.startswith("\\"):
        net = net[1:].strip()
    return net


class Circuit:
    def __init__(self, path, cells, held):
        self.path = path
        ports, instances, assigns = read_netlist(path)
        self.ports = ports
        self.cells = cells
        self.instances = instances
        self.drivers = {}
        self.alias = {}
        for left, right in assigns:
            self.alias[normal(left)] = normal(right)
        self.registers = {}
        self.gates = {}
        self.boxes = set()
        # a memory has no model here: a net on one of its pins counts as its output unless a cell drives it
        for name, (cell, connections) in instances.items():
            if cell not in cells:
                self.boxes.add(name)
                for pin, net in connections.items():
                    self.drivers[normal(net)] = ("box", name, pin)
        for name, (cell, connections) in instances.items():
            if cell not in cells:
                continue
            model = cells[cell]
            if model["gate"]:
                self.gates[name] = (cell, connections)
                for pin, net in connections.items():
                    if pin not in model["inputs"]:
                        self.drivers[normal(net)] = ("clock", name, pin)
                continue
            if model.get("latch"):
                raise ValueError(f"{path}: latch {name} ({cell}) is not modelled")
            if model["state"]:
                self.registers[name] = (cell, connections)
            for pin, net in connections.items():
                if pin in model["outputs"]:
                    self.drivers[normal(net)] = ("cell", name, pin)
        self.held = held
        self.values = {}
        self.compiled = {}

    def resolve(self, net):
        net = normal(net)
        seen = 0
        while net in self.alias and seen < 100:
            net = self.alias[net]
            seen += 1
        return net

    def enables(self, register):
        """Clock gates on the clock path of a register, through buffers and inverters."""
        cell, connections = self.registers[register]
        clock_pin = self.cells[cell]["state"][3].strip("!")
        net = self.resolve(connections[clock_pin])
        gates = []
        for _ in range(200):
            driver = self.drivers.get(net)
            if driver is None:
                return gates, net
            kind, name, pin = driver
            if kind == "clock":
                gate_cell, gate_connections = self.gates[name]
                gates.append(name)
                net = self.resolve(gate_connections["CLK"])
                continue
            if kind != "cell":
                return gates, net
            cell, connections = self.instances[name]
            inputs = [pin for pin in self.cells[cell]["inputs"] if pin in connections]
            if len(inputs) != 1:
                raise ValueError(f"{self.path}: clock of {register} passes {name} ({cell}), which is not a buffer")
            net = self.resolve(connections[inputs[0]])
        raise ValueError(f"{self.path}: clock path of {register} does not end")

    def value(self, net, sources):
        """Simulated value of a net, by iterative evaluation of its cone."""
        net = self.resolve(net)
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in ("1'b0", "1'h0"):
                self.values[current] = numpy.zeros(WORDS, numpy.uint64)
                stack.pop()
                continue
            if current in ("1'b1", "1'h1"):
                self.values[current] = numpy.full(WORDS, numpy.uint64(0xFFFFFFFFFFFFFFFF))
                stack.pop()
                continue
            driver = self.drivers.get(current)
            if driver is None or driver[0] == "box":
                key = current if driver is None else f"{driver[1]}/{driver[2]}"
                if driver is None and current in self.held:
                    self.values[current] = self.held[current]
                elif driver is None and self.ports.get(current) != "input":
                    raise ValueError(f"{self.path}: net {current} has no driver")
                else:
                    self.values[current] = sources(key)
                stack.pop()
                continue
            kind, name, pin = driver
            cell, connections = self.instances[name]
            model = self.cells[cell]
            if model["state"]:
                # the state is the register's true value; a library's first state variable may be its complement
                state = sources(f"register:{name}")
                variable, inverse = model["state"][0], model["state"][1]
                if variable.upper().endswith("N"):
                    state = ~state
                function = model["outputs"][pin]
                self.values[current] = self.evaluate(function, {variable: state, inverse: ~state})
                stack.pop()
                continue
            missing = [self.resolve(connections[input_pin]) for input_pin in model["inputs"]
                       if input_pin in connections and self.resolve(connections[input_pin]) not in self.values]
            if missing:
                stack.extend(missing)
                continue
            arguments = {input_pin: self.values[self.resolve(connections[input_pin])]
                         for input_pin in model["inputs"] if input_pin in connections}
            function = model["outputs"][pin]
            if function is None:
                raise ValueError(f"{self.path}: {cell} pin {pin} has no function")
            self.values[current] = self.evaluate(function, arguments)
            stack.pop()
        return self.values[net]

    def evaluate(self, function, arguments):
        code = self.compiled.get(function)
        if code is None:
            code = compile(python_expression(function), function, "eval")
            self.compiled[function] = code
        arguments = dict(arguments)
        arguments["ZERO"] = numpy.zeros(WORDS, numpy.uint64)
        arguments["ONE"] = numpy.full(WORDS, numpy.uint64(0xFFFFFFFFFFFFFFFF))
        return eval(code, {}, arguments)

    def next_state(self, register, sources):
        cell, connections = self.registers[register]
        variable, inverse, next_state, _ = self.cells[cell]["state"]
        arguments = {pin: self.value(connections[pin], sources) for pin in self.cells[cell]["inputs"]
                     if pin in connections and pin in re.findall(r"\w+", next_state)}
        captured = self.evaluate(next_state, arguments)
        if variable.upper().endswith("N"):
            captured = ~captured
        state = sources(f"register:{register}")
        gates, _ = self.enables(register)
        enable = numpy.full(WORDS, numpy.uint64(0xFFFFFFFFFFFFFFFF))
        for gate in gates:
            gate_cell, gate_connections = self.gates[gate]
            for pin in GATE_ENABLES:
                if pin not in gate_connections:
                    raise ValueError(f"{self.path}: clock gate {gate} has no {pin}")
            enable = enable & (self.value(gate_connections["ENA"], sources) | self.value(gate_connections["SE"], sources))
        return (enable & captured) | (~enable & state)

    def cone(self, register):
        """Cells in the fan-in cone of a register's next state, up to registers, ports and memories."""
        cell, connections = self.registers[register]
        nets = [self.resolve(net) for pin, net in connections.items() if pin in self.cells[cell]["inputs"]]
        for gate in self.enables(register)[0]:
            nets.append(self.resolve(self.gates[gate][1]["ENA"]))
        seen_nets, cells = set(), set()
        while nets:
            net = nets.pop()
            if net in seen_nets:
                continue
            seen_nets.add(net)
            driver = self.drivers.get(net)
            if driver is None or driver[0] != "cell":
                continue
            name = driver[1]
            cell_name, cell_connections = self.instances[name]
            if self.cells[cell_name]["state"]:
                continue
            cells.add(name)
            nets.extend(self.resolve(cell_connections[pin]) for pin in self.cells[cell_name]["inputs"]
                        if pin in cell_connections)
        return cells


def plain(register):
    """A register's name without the suffix that synthesis gives its cell."""
    return re.sub(r"\$_\w+_$", "", register)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True)
    parser.add_argument("--revision", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE, a port held at a constant")
    parser.add_argument("--expect", action="append", default=[],
                        help="a register whose next state must differ; none other may")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells = read_liberty(args.lib)
    held = {}
    for item in args.hold:
        port, value = item.split("=")
        held[port] = numpy.full(WORDS, numpy.uint64(0xFFFFFFFFFFFFFFFF)) if value == "1" else numpy.zeros(WORDS, numpy.uint64)
    base = Circuit(args.base, cells, held)
    revision = Circuit(args.revision, cells, held)

    generator = numpy.random.default_rng(args.seed)
    drawn = {}

    def sources(key):
        if key not in drawn:
            drawn[key] = generator.integers(0, 2 ** 63, WORDS, dtype=numpy.uint64) * numpy.uint64(2) \
                + generator.integers(0, 2, WORDS, dtype=numpy.uint64)
        return drawn[key]

    failures = []
    only_base = sorted(set(base.registers) - set(revision.registers))
    only_revision = sorted(set(revision.registers) - set(base.registers))
    for name in only_base:
        failures.append(f"register {name} is only in the base")
    for name in only_revision:
        failures.append(f"register {name} is only in the revision")

    differing = []
    for name in sorted(set(base.registers) & set(revision.registers)):
        difference = base.next_state(name, sources) ^ revision.next_state(name, sources)
        vectors = int(sum(bin(int(word)).count("1") for word in difference))
        if vectors:
            differing.append((name, vectors, len(base.cone(name)), len(revision.cone(name))))

    lines = [f"base {args.base}", f"revision {args.revision}",
             f"registers compared: {len(set(base.registers) & set(revision.registers))}, "
             f"vectors: {WORDS * 64}, seed {args.seed}, held: {' '.join(args.hold) or 'none'}",
             f"registers whose next state differs: {len(differing)}",
             f"{'register':<60} {'vectors':>8} {'base cone':>10} {'revision cone':>14}"]
    for name, vectors, base_cone, revision_cone in differing:
        lines.append(f"{plain(name):<60} {vectors:>8} {base_cone:>10} {revision_cone:>14}")
    if args.expect or differing:
        expected = set(args.expect)
        found = {plain(name) for name, *_ in differing}
        for name in sorted(found - expected):
            failures.append(f"{name} differs and was not expected to")
        for name in sorted(expected - found):
            failures.append(f"{name} was expected to differ and does not")
    for failure in failures:
        lines.append(f"FAIL {failure}")
    lines.append("register cone comparison: " + ("FAIL" if failures else "PASS"))
    pathlib.Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
