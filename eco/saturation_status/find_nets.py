#!/usr/bin/env python3
# Net finder for the saturation status ECO
#
# The ECO joins new gates to nets of the release 1.0 netlist whose names synthesis gave
# at random (a bank's overflow, the core reset, the STATUS address decode). This script
# finds each net by its function: it simulates the whole netlist from random register
# states, computes each wanted signal from the registers as the RTL defines it, and
# keeps the nets that equal it, or its inverse, on every vector. The result is a Tcl
# file of net names for the ECO script.

import argparse
import gzip
import re
import sys

import numpy

WORDS = 16
BITS = 64 * WORDS


def log(message):
    print(message, flush=True)


# Read cell functions from Liberty
def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", text):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            start = match.end()
            end = text.find("\n  cell (", start)
            body = text[start:end if end > 0 else len(text)]
            pins = {}
            for pin in re.finditer(r"pin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
                pin_body = body[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"function\s*:\s*\"([^\"]+)\"", pin_body.split("timing")[0])
                pins[pin.group(1)] = (direction.group(1) if direction else None,
                                      function.group(1) if function else None)
            cells[name] = pins
    return cells


# Turn a Liberty function into a Python expression on numpy words
def python_expression(function):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Za-z_][A-Za-z0-9_]*)\b", r"pins['\1']", expression)
    return compile(expression, function, "eval")


# Parse the flat netlist
def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    body = text[text.find(";", text.find("module ")) + 1:]
    instances = []
    assigns = []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("input", "output", "wire", "endmodule", "inout")):
            continue
        if statement.startswith("assign"):
            left, right = statement[len("assign"):].split("=")
            assigns.append((left.strip(), right.strip()))
            continue
        head = re.match(r"([A-Za-z0-9_]+)\s+(\\\S+|\S+)\s*\(", statement)
        if not head:
            continue
        connections = {}
        for pin in re.finditer(r"\.([A-Za-z0-9_]+)\s*\(\s*([^()]*?)\s*\)\s*(?=[,)]|$)", statement[head.end():], re.S):
            value = pin.group(2).strip()
            if value.startswith("{"):
                connections[pin.group(1)] = [item.strip() for item in value.strip("{}").split(",")]
            else:
                connections[pin.group(1)] = value
        instances.append((head.group(1), head.group(2).lstrip("\\"), connections))
    return instances, assigns


def clean(net):
    return net.lstrip("\\").strip()


class Simulator:
    def __init__(self, instances, assigns, cells, seed):
        self.random = numpy.random.default_rng(seed)
        self.values = {}
        self.drivers = {}
        self.state = {}
        self.flops = {}
        self.loads = {}
        self.outputs = {}
        self.gates = []
        for master, name, connections in instances:
            pins = cells.get(master)
            for pin, net in connections.items():
                if isinstance(net, str):
                    self.loads.setdefault(clean(net), []).append((name, pin, master))
            if master.startswith(("SDFH", "DFFHQN")):
                self.flops[name] = (master, connections)
                continue
            if pins is None or master.startswith(("ICG", "TIE")):
                continue
            outputs = [(pin, function) for pin, (direction, function) in pins.items()
                       if direction == "output" and function and isinstance(connections.get(pin), str)]
            inputs = [pin for pin, (direction, _) in pins.items() if direction == "input"]
            for pin, function in outputs:
                net = clean(connections[pin])
                self.drivers[net] = (name, master)
                self.outputs[name] = net
                self.gates.append((net, python_expression(function),
                                   {p: clean(connections[p]) for p in inputs if isinstance(connections.get(p), str)}))
        self.assigns = [(clean(left), clean(right)) for left, right in assigns]
        self.order_gates()

    # Sort the gates so that each comes after its drivers
    def order_gates(self):
        produced = {net for net, _, _ in self.gates}
        by_net = {net: (net, code, inputs) for net, code, inputs in self.gates}
        ordered = []
        done = set()
        for net, _, _ in self.gates:
            stack = [(net, False)]
            while stack:
                current, expanded = stack.pop()
                if current in done:
                    continue
                if expanded:
                    done.add(current)
                    ordered.append(by_net[current])
                    continue
                stack.append((current, True))
                for source in by_net[current][2].values():
                    if source in produced and source not in done:
                        stack.append((source, False))
        self.gates = ordered

    # Draw random register states; named registers can be set by the caller
    def draw(self, forced):
        self.values = {"1'b0": numpy.zeros(WORDS, numpy.uint64),
                       "1'b1": numpy.full(WORDS, numpy.uint64(0xFFFFFFFFFFFFFFFF))}
        self.state = {}
        for name, (master, connections) in self.flops.items():
            value = forced.get(name)
            if value is None:
                value = self.random.integers(0, 2**63, WORDS, dtype=numpy.uint64) * numpy.uint64(2) \
                    + self.random.integers(0, 2, WORDS, dtype=numpy.uint64)
            self.state[name] = value
            if isinstance(connections.get("QN"), str):
                self.values[clean(connections["QN"])] = ~value
            if isinstance(connections.get("Q"), str):
                self.values[clean(connections["Q"])] = value

    def run(self):
        for left, right in self.assigns:
            if right in self.values:
                self.values[left] = self.values[right]
        random_words = lambda: self.random.integers(0, 2**63, WORDS, dtype=numpy.uint64) * numpy.uint64(2)
        for net, code, inputs in self.gates:
            pins = {}
            for pin, source in inputs.items():
                if source not in self.values:
                    self.values[source] = random_words()
                pins[pin] = self.values[source]
            self.values[net] = eval(code, {"pins": pins})


# Bits of a register as integer arrays, one entry a vector
def register_bits(state, name, width):
    bits = []
    for index in range(width):
        bits.append(state[f"{name}[{index}]_reg"] if width > 1 else state[f"{name}_reg"])
    return bits


def unpack(words):
    return numpy.unpackbits(words.view(numpy.uint8), bitorder="little").astype(bool)


def signed_value(bits):
    planes = [unpack(bit) for bit in bits]
    value = numpy.zeros(BITS, dtype=object)
    for index, plane in enumerate(planes[:-1]):
        value = value + plane.astype(object) * (1 << index)
    value = value - planes[-1].astype(object) * (1 << (len(planes) - 1))
    return value


def near_limit(simulator, names, top):
    # Set the top bits of each word to all ones or all zeros after the sign, so that adds clip often
    forced = {}
    choice = simulator.random.integers(0, 2**63, WORDS, dtype=numpy.uint64) * numpy.uint64(2)
    for name in names:
        for bit in range(top - 9, top):
            forced[f"{name}[{bit}]_reg"] = ~choice if bit == top - 1 else choice
    return forced


def find(simulator, reference, candidates_from, note):
    matches = None
    for trial in range(len(reference)):
        forced, compute = reference[trial]
        simulator.draw(forced)
        simulator.run()
        expected = compute(simulator.state)
        packed = numpy.packbits(expected.astype(numpy.uint8), bitorder="little").view(numpy.uint64)
        if matches is None:
            matches = {net: None for net in candidates_from(simulator)}
        for net in list(matches):
            value = simulator.values.get(net)
            if value is None:
                del matches[net]
                continue
            if numpy.array_equal(value, packed):
                polarity = 1
            elif numpy.array_equal(~value, packed):
                polarity = 0
            else:
                del matches[net]
                continue
            if matches[net] not in (None, polarity):
                del matches[net]
                continue
            matches[net] = polarity
        ones = int(expected.sum())
        log(f"{note}: trial {trial}, {ones} of {BITS} vectors true, {len(matches)} nets match")
        if ones == 0 or ones == BITS:
            sys.exit(f"FAIL find_nets: {note} is constant in trial {trial}, so no net can be told apart")
    return matches


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--banks", type=int, default=8)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    log(f"Reading {arguments.netlist}")
    instances, assigns = read_netlist(arguments.netlist)
    wanted = {master for master, _, _ in instances}
    cells = read_liberty(arguments.liberty, wanted)
    missing = sorted(m for m in wanted if m not in cells and not m.startswith("fakeregfile"))
    if missing:
        sys.exit(f"FAIL find_nets: no Liberty function for {' '.join(missing)}")
    simulator = Simulator(instances, assigns, cells, arguments.seed)
    log(f"{len(instances)} instances, {len(simulator.gates)} gate outputs, {len(simulator.flops)} flops")
    every_net = lambda sim: list(sim.values)
    found = {}

    # Choose the copy of a net nearest its use: the one with the fewest loads is listed first
    def record(key, matches):
        if not matches:
            sys.exit(f"FAIL find_nets: no net equals {key}")
        ranked = sorted(matches.items(), key=lambda item: (len(simulator.loads.get(item[0], [])), item[0]))
        found[key] = ranked
        for net, polarity in ranked[:6]:
            driver = simulator.drivers.get(net, ("register", ""))
            log(f"  {key}: {net} {'true' if polarity else 'inverted'}, driven by {driver[0]}, "
                f"{len(simulator.loads.get(net, []))} loads")

    # Find each add's two overflow nets
    # Synthesis splits the overflow into its positive and negative halves, each of which drives
    # its own side of the saturation select, so the ECO ORs the two.
    def overflow_halves(total):
        positive = numpy.array([t >= (1 << 31) for t in total])
        negative = numpy.array([t < -(1 << 31) for t in total])
        return positive, negative

    for bank in range(arguments.banks):
        prefix = f"datapath.bank_slice[{bank}].accumulation."
        lane = f"datapath.bank_slice[{bank}].lane."

        def bank_total(state, prefix=prefix, lane=lane):
            accumulator = register_bits(state, prefix + "accumulator", 64)
            write_data = register_bits(state, prefix + "memory_write_data", 64)
            forward = unpack(state[prefix + "forward_previous_reg"])
            half = unpack(state[prefix + "accumulator_half_reg"])
            low = numpy.where(forward, signed_value(write_data[:32]), signed_value(accumulator[:32]))
            high = numpy.where(forward, signed_value(write_data[32:]), signed_value(accumulator[32:]))
            source = numpy.where(half, high, low)
            return source + signed_value(register_bits(state, lane + "product", 24))

        names = [prefix + "accumulator", prefix + "memory_write_data"]
        for side, index in (("positive", 0), ("negative", 1)):
            trials = []
            for trial in range(12):
                forced = near_limit(simulator, names, 32)
                forced.update(near_limit(simulator, names, 64))
                trials.append((forced, lambda state, index=index: overflow_halves(bank_total(state))[index]))
            record(f"{side}_overflow_{bank}", find(simulator, trials, every_net, f"bank {bank} {side} overflow"))

    # Find the running-sum add's two overflow nets
    def sum_total(state):
        running = signed_value(register_bits(state, "datapath.sum.delay_stage[8].held", 33)[:32])
        return running + signed_value(register_bits(state, "datapath.sum.total", 27))

    for side, index in (("positive", 0), ("negative", 1)):
        trials = []
        for trial in range(12):
            forced = near_limit(simulator, ["datapath.sum.delay_stage[8].held"], 32)
            trials.append((forced, lambda state, index=index: overflow_halves(sum_total(state))[index]))
        record(f"{side}_overflow_sum", find(simulator, trials, every_net, f"running sum {side} overflow"))

    # Follow each reset's buffer tree from its register
    # Random states rarely make a clock gate's enable differ from the reset that it ORs in, so
    # the reset nets are taken from the tree's structure, not from simulation.
    def reset_tree(register, key):
        master, connections = simulator.flops[register]
        start = clean(connections["QN"])
        matches = {start: 0}
        queue = [start]
        while queue:
            net = queue.pop()
            for name, pin, load_master in simulator.loads.get(net, []):
                if not re.match(r"(BUF|INV|HB|CKINV)", load_master) or pin != "A":
                    continue
                output = simulator.outputs.get(name)
                if output is None or output in matches:
                    continue
                inverting = load_master.startswith(("INV", "CKINV"))
                matches[output] = matches[net] ^ 1 if inverting else matches[net]
                queue.append(output)
        record(key, matches)

    reset_tree("core_reset_synchronizer.reset_reg", "core_reset")
    reset_tree("cfg_reset_synchronizer.reset_reg", "cfg_reset")

    def status_address(state):
        bits = [unpack(b) for b in register_bits(state, "registers.s_axil_araddr_pin", 10)]
        result = bits[0].copy()
        for bit in bits[1:]:
            result &= ~bit
        return result

    trials = []
    for trial in range(16):
        forced = {}
        choice = simulator.random.integers(0, 2**63, WORDS, dtype=numpy.uint64) * numpy.uint64(2)
        for bit in range(1, 10):
            # Clear the upper address bits on half the vectors, so that the decode is often true
            forced[f"registers.s_axil_araddr_pin[{bit}]_reg"] = choice & (
                simulator.random.integers(0, 2**63, WORDS, dtype=numpy.uint64) * numpy.uint64(2))
        forced["registers.s_axil_araddr_pin[0]_reg"] = ~numpy.zeros(WORDS, numpy.uint64) if trial % 2 else \
            simulator.random.integers(0, 2**63, WORDS, dtype=numpy.uint64) * numpy.uint64(2)
        trials.append((forced, status_address))
    record("status_address", find(simulator, trials, every_net, "STATUS address"))

    # Write the nets for the ECO script
    with open(arguments.output, "w") as handle:
        handle.write("# Nets of the release 1.0 netlist for the saturation status ECO\n")
        handle.write(f"# Generated by eco/saturation_status/find_nets.py from {arguments.netlist}\n")
        handle.write("# Each entry lists net and polarity (1 true, 0 inverted), fewest loads first.\n")
        for key, ranked in found.items():
            entries = " ".join("{%s %d}" % (net, polarity) for net, polarity in ranked)
            handle.write(f"set found_nets({key}) {{{entries}}}\n")
    log(f"Wrote {arguments.output}")


if __name__ == "__main__":
    main()
