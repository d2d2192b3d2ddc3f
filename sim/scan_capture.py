#!/usr/bin/env python3
import argparse
import gzip
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_chains  # noqa: E402

SCAN_FLOP = re.compile(r"^SDFH")
CLOCK_GATE = re.compile(r"^ICG")
MACRO = re.compile(r"^fakeram")
NO_LOGIC = re.compile(r"^(DECAP|FILLER|TAPCELL)")
PASS_CELL = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
TEST_PORTS = ("clk", "scan_en", "scan_in", "test_mode")


# LIBERTY FUNCTIONS

def read_functions(paths):
    """Output pins and their Boolean functions for every combinational cell."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        pin_depth = 0
        direction = None
        function = None
        depth = 0
        with opener(path, "rt") as text:
            for line in text:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match and depth == 1:
                    cell = match.group(1)
                    functions.setdefault(cell, {})
                match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match and cell is not None and depth == 2:
                    pin = match.group(1)
                    pin_depth = depth + 1
                    direction = None
                    function = None
                if pin is not None and depth == pin_depth:
                    match = re.match(r"\s*direction\s*:\s*(\w+)", line)
                    if match:
                        direction = match.group(1)
                    match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                    if match:
                        function = match.group(1)
                depth += line.count("{") - line.count("}")
                if pin is not None and depth < pin_depth:
                    if direction == "output" and function is not None:
                        functions[cell][pin] = function
                    pin = None
                if depth <= 1:
                    cell = None
    return functions


# Each value is a pair of masks over the patterns: bits known to be 1, bits known to be 0.
def compile_function(expression, inputs):
    """Python source of a three-valued, pattern-parallel evaluation of a Liberty function."""
    words = re.findall(r"[A-Za-z_]\w*|[01]|[()!*&+|^']", expression)
    position = 0
    lines = []

    def temporary(one, zero):
        name = f"t{len(lines)}"
        lines.append(f"    {name} = ({one}, {zero})")
        return name

    def primary():
        nonlocal position
        word = words[position]
        position += 1
        if word == "(":
            value = sum_of_terms()
            if words[position] != ")":
                raise ValueError(f"unbalanced function {expression}")
            position += 1
        elif word == "!":
            inner = primary()
            value = temporary(f"{inner}[1]", f"{inner}[0]")
        elif word == "0":
            value = temporary("0", "full")
        elif word == "1":
            value = temporary("full", "0")
        elif word in inputs:
            value = f"v[{inputs.index(word)}]"
        else:
            raise ValueError(f"pin {word} of function {expression} is no input")
        while position < len(words) and words[position] == "'":
            position += 1
            value = temporary(f"{value}[1]", f"{value}[0]")
        return value

    def exclusive():
        nonlocal position
        value = primary()
        while position < len(words) and words[position] == "^":
            position += 1
            other = primary()
            value = temporary(f"({value}[0] & {other}[1]) | ({value}[1] & {other}[0])",
                              f"({value}[0] & {other}[0]) | ({value}[1] & {other}[1])")
        return value

    def product():
        nonlocal position
        value = exclusive()
        while position < len(words) and (words[position] in "*&" or words[position] not in ")+|^'"):
            if words[position] in "*&":
                position += 1
            other = exclusive()
            value = temporary(f"{value}[0] & {other}[0]", f"{value}[1] | {other}[1]")
        return value

    def sum_of_terms():
        nonlocal position
        value = product()
        while position < len(words) and words[position] in "+|":
            position += 1
            other = product()
            value = temporary(f"{value}[0] | {other}[0]", f"{value}[1] & {other}[1]")
        return value

    result = sum_of_terms()
    if position != len(words):
        raise ValueError(f"function {expression} is not read to its end")
    return lines, result


class Library:
    def __init__(self, paths):
        self.functions = read_functions(paths)
        self.compiled = {}

    def cell(self, master):
        """(input pins, output pins, evaluator) of a combinational cell."""
        if master in self.compiled:
            return self.compiled[master]
        outputs = self.functions.get(master)
        if not outputs:
            raise ValueError(f"no Liberty function for cell {master}")
        inputs = sorted({word for function in outputs.values() for word in re.findall(r"[A-Za-z_]\w*", function)})
        body = []
        results = []
        for pin, function in sorted(outputs.items()):
            lines, result = compile_function(function, inputs)
            renamed = [re.sub(r"\bt(\d+)\b", rf"{pin}_t\1", line) for line in lines]
            body.extend(renamed)
            results.append(re.sub(r"\bt(\d+)\b", rf"{pin}_t\1", result))
        source = "def evaluate(v, full):\n" + "\n".join(body) + ("\n" if body else "") + \
                 f"    return ({', '.join(results)},)\n"
        scope = {}
        exec(source, scope)
        entry = (inputs, sorted(outputs), scope["evaluate"])
        self.compiled[master] = entry
        return entry


# FLAT NETLIST

class Flat:
    def __init__(self):
        self.net_ids = {}
        self.names = []
        self.cells = []         # (instance, master, {pin: net id})
        self.ports = {}         # top port bit -> net id

    def net(self, name):
        if name not in self.net_ids:
            self.net_ids[name] = len(self.names)
            self.names.append(name)
        return self.net_ids[name]


def flatten(modules, top_name):
    flat = Flat()
    top = modules[top_name]
    for port, span in top.ranges.items():
        bits = [port] if span is None else [f"{port}[{index}]" for index in range(min(span), max(span) + 1)]
        for bit in bits:
            flat.ports[bit] = flat.net(bit)

    def place(module, prefix, port_map):
        for instance, (master, pins) in module.cells.items():
            connections = {}
            for pin, names in pins.items():
                bits = scan_chains.pin_bits(modules, master, pin, len(names))
                for bit, name in zip(bits, names):
                    if name.startswith("const:"):
                        connections[bit] = flat.net(name)
                    elif name in port_map:
                        connections[bit] = port_map[name]
                    else:
                        connections[bit] = flat.net(prefix + name)
            if master in modules:
                place(modules[master], prefix + instance + "/", connections)
            else:
                flat.cells.append((prefix + instance, master, connections))

    place(top, "", {bit: net for bit, net in flat.ports.items()})
    return flat


# CAPTURE EVALUATION

def constant_value(name, full):
    match = re.fullmatch(r"const:(\d+)'([bBhHdD])([0-9a-fA-FxXzZ_]+)", name)
    if match is None or int(match.group(1)) != 1 or match.group(3) not in "01":
        raise ValueError(f"constant {name[6:]} is not a single known bit")
    return (full, 0) if match.group(3) == "1" else (0, full)


class Capture:
    def __init__(self, flat, library, patterns):
        self.flat = flat
        self.library = library
        self.full = (1 << patterns) - 1
        self.drivers = {}
        self.flops = {}
        self.gates = {}
        self.logic = []
        for index, (instance, master, pins) in enumerate(flat.cells):
            if NO_LOGIC.match(master):
                continue
            if SCAN_FLOP.match(master):
                self.flops[instance] = pins
                self.drive(pins["QN"], ("flop", instance))
            elif CLOCK_GATE.match(master):
                # A spare clock gate drives nothing.
                if "GCLK" not in pins:
                    continue
                self.gates[instance] = pins
                self.drive(pins["GCLK"], ("gate", instance))
            elif MACRO.match(master):
                for pin, net in pins.items():
                    if pin.startswith("rd_out"):
                        self.drive(net, ("macro", instance))
            else:
                inputs, outputs, _ = library.cell(master)
                for pin in outputs:
                    if pin in pins:
                        self.drive(pins[pin], ("cell", index))
                self.logic.append(index)

    def drive(self, net, driver):
        if net in self.drivers:
            raise ValueError(f"net {self.flat.names[net]} has two drivers")
        self.drivers[net] = driver

    def order(self):
        """Combinational cells, each after the cells that drive its inputs."""
        placed = set()
        ordered = []
        for start in self.logic:
            if start in placed:
                continue
            stack = [(start, False)]
            while stack:
                index, expanded = stack.pop()
                if index in placed:
                    continue
                if expanded:
                    placed.add(index)
                    ordered.append(index)
                    continue
                stack.append((index, True))
                _, master, pins = self.flat.cells[index]
                inputs, _, _ = self.library.cell(master)
                for pin in inputs:
                    driver = self.drivers.get(pins.get(pin))
                    if driver and driver[0] == "cell" and driver[1] not in placed:
                        stack.append((driver[1], False))
        return ordered

    def evaluate(self, states, inputs):
        """Net values of the capture cycle from the loaded states and the primary inputs."""
        full = self.full
        unknown = (0, 0)
        values = [unknown] * len(self.flat.names)
        for name, net in self.flat.net_ids.items():
            if name.startswith("const:"):
                values[net] = constant_value(name, full)
        for bit, value in inputs.items():
            values[self.flat.ports[bit]] = value
        for instance, pins in self.flops.items():
            one, zero = states[instance]
            values[pins["QN"]] = (zero, one)
        # A clock gate's output and the clock itself are low in the half cycle before the edge.
        for instance, pins in self.gates.items():
            values[pins["GCLK"]] = (0, full)
        cells = self.flat.cells
        for index in self.ordered:
            _, master, pins = cells[index]
            inputs_of, outputs, evaluator = self.library.cell(master)
            result = evaluator([values[pins[pin]] if pin in pins else unknown for pin in inputs_of], full)
            for pin, value in zip(outputs, result):
                if pin in pins:
                    values[pins[pin]] = value
        return values

    def clock_enable(self, net, values):
        """The condition under which a clock net rises at the capture edge, traced back to clk."""
        full = self.full
        driver = self.drivers.get(net)
        name = self.flat.names[net]
        if driver is None:
            if name == "clk":
                return (full, 0)
            raise ValueError(f"clock net {name} is driven by nothing but the clock port")
        kind, key = driver
        if kind == "gate":
            pins = self.gates[key]
            enable, test = values[pins["ENA"]], values[pins["SE"]]
            latched = (enable[0] | test[0], enable[1] & test[1])
            upstream = self.clock_enable(pins["CLK"], values)
            return (latched[0] & upstream[0], latched[1] | upstream[1])
        if kind != "cell":
            raise ValueError(f"clock net {name} comes from {kind} {key}")
        instance, master, pins = self.flat.cells[key]
        if INVERTER.match(master):
            raise ValueError(f"clock net {name} is inverted by {instance}")
        if PASS_CELL.match(master):
            return self.clock_enable(pins["A"], values)
        # A clock select: follow the input that the output repeats with the other inputs as evaluated.
        inputs, outputs, evaluator = self.library.cell(master)
        for pin in inputs:
            follows = True
            for level in ((full, 0), (0, full)):
                trial = [level if other == pin else values[pins[other]] for other in inputs]
                if evaluator(trial, full)[0] != level:
                    follows = False
            if follows:
                return self.clock_enable(pins[pin], values)
        raise ValueError(f"clock net {name}: {instance} ({master}) repeats none of its inputs")

    def capture(self, states, inputs):
        if not hasattr(self, "ordered"):
            self.ordered = self.order()
        values = self.evaluate(states, inputs)
        enables = {}
        captured = {}
        for instance, pins in self.flops.items():
            clock = pins["CLK"]
            if clock not in enables:
                enables[clock] = self.clock_enable(clock, values)
            enable = enables[clock]
            select, data, scan = values[pins["SE"]], values[pins["D"]], values[pins["SI"]]
            chosen = mux(select, scan, data)
            captured[instance] = mux(enable, chosen, states[instance])
        return captured, enables


def mux(select, high, low):
    """Three-valued select: where select is unknown, the result is known only where both inputs agree."""
    one = (select[0] & high[0]) | (select[1] & low[0]) | (high[0] & low[0])
    zero = (select[0] & high[1]) | (select[1] & low[1]) | (high[1] & low[1])
    return one, zero


# PATTERNS

def make_patterns(randoms):
    names = ["zeros", "ones", "alternating 01", "alternating 10"]
    names += [f"random {number + 1}" for number in range(randoms)]
    return names


def pattern_bit(name, position, generator):
    if name == "zeros":
        return 0
    if name == "ones":
        return 1
    if name == "alternating 01":
        return position % 2
    if name == "alternating 10":
        return 1 - position % 2
    return generator.getrandbits(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--inputs", required=True, help="primary inputs held during capture, in the bench's order")
    parser.add_argument("--random", type=int, default=4, help="number of random patterns")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    parser.add_argument("netlists", nargs="+")
    options = parser.parse_args()

    modules = scan_chains.read_netlists(options.netlists)
    for module in modules.values():
        scan_chains.index_loads(module, modules)
    top = modules[options.top]

    # chains with the polarity of each scan input
    msb, lsb = top.ranges["scan_in"]
    chain_numbers = list(range(min(msb, lsb), max(msb, lsb) + 1))
    chains = []
    for chain in chain_numbers:
        polarities = []
        flops, inversions, end = scan_chains.trace(top, modules, f"scan_in[{chain}]", polarities=polarities)
        if end != f"scan_out[{chain}]":
            raise SystemExit(f"chain {chain} ends at {end}")
        chains.append((flops, polarities, inversions % 2))
    on_chain = {flop: (chain, position) for chain, (flops, _, _) in enumerate(chains)
                for position, flop in enumerate(flops)}

    flat = flatten(modules, options.top)
    library = Library(options.liberty)
    names = make_patterns(options.random)
    count = len(names)
    capture = Capture(flat, library, count)
    full = capture.full
    missing = [flop for flop in capture.flops if flop not in on_chain]
    if missing:
        raise SystemExit(f"{len(missing)} scan flops on no chain, such as {missing[0]}")

    # primary inputs: fixed seeded values, with the test inputs at their capture levels
    input_bits = []
    for port in options.inputs.split():
        span = top.ranges.get(port, "missing")
        if span == "missing" or port in top.outputs:
            raise SystemExit(f"{options.top} has no input {port}")
        bits = [port] if span is None else [f"{port}[{index}]" for index in range(max(span), min(span) - 1, -1)]
        input_bits.extend(bits)
    unlisted = [port for port in top.ranges if port not in top.outputs and port not in TEST_PORTS
                and port not in options.inputs.split()]
    if unlisted:
        raise SystemExit(f"inputs {', '.join(unlisted)} are not listed")
    generator = random.Random(options.seed * 7919)
    input_words = []
    inputs = {}
    for bit in input_bits:
        inputs[bit] = (0, 0)
    for number in range(count):
        word = 0
        for bit in input_bits:
            level = generator.getrandbits(1)
            word = (word << 1) | level
            one, zero = inputs[bit]
            inputs[bit] = (one | (level << number), zero | ((1 - level) << number))
        input_words.append(word)
    inputs["scan_en"] = (0, full)
    if "test_mode" in top.ranges:
        inputs["test_mode"] = (full, 0)
    for chain in chain_numbers:
        inputs[f"scan_in[{chain}]"] = (0, full)
    inputs["clk"] = (0, full)

    # loaded states, one pattern a bit
    states = {flop: [0, 0] for flop in on_chain}
    for number, name in enumerate(names):
        generator = random.Random(options.seed * 1000 + number)
        for flops, _, _ in chains:
            for position, flop in enumerate(flops):
                level = pattern_bit(name, position, generator)
                states[flop][1 - level] |= 1 << number
    states = {flop: tuple(value) for flop, value in states.items()}

    captured, enables = capture.capture(states, inputs)

    # shift streams: bit t of a chain's load enters at shift edge t; sample u of the unload is
    # read before unload edge u
    length = max(len(flops) for flops, _, _ in chains)
    width = len(chains)
    load = [[0] * length for _ in range(count)]
    expect = [[0] * length for _ in range(count)]
    care = [[0] * length for _ in range(count)]
    masked = [0] * width
    for chain, (flops, polarities, total) in enumerate(chains):
        size = len(flops)
        for position, flop in enumerate(flops):
            k = position + 1
            one, zero = states[flop]
            got_one, got_zero = captured[flop]
            for number in range(count):
                level = (one >> number) & 1
                load[number][length - k] |= (level ^ polarities[position]) << chain
                sample = size - k
                if (got_one >> number) & 1 or (got_zero >> number) & 1:
                    seen = ((got_one >> number) & 1) ^ polarities[position] ^ total
                    expect[number][sample] |= seen << chain
                    care[number][sample] |= 1 << chain
                else:
                    masked[chain] += 1

    os.makedirs(options.out, exist_ok=True)
    header = f"// written by sim/scan_capture.py from {' '.join(options.netlists)}\n"
    digits = (width + 3) // 4

    def table(name, rows):
        with open(os.path.join(options.out, name), "w") as out:
            out.write(header)
            for row in rows:
                out.write(f"{row:0{digits}x}\n")

    table("load.hex", [word for rows in load for word in rows])
    table("expect.hex", [word for rows in expect for word in rows])
    table("care.hex", [word for rows in care for word in rows])
    with open(os.path.join(options.out, "inputs.hex"), "w") as out:
        out.write(header)
        for word in input_words:
            out.write(f"{word:0{max(1, (len(input_bits) + 3) // 4)}x}\n")
    with open(os.path.join(options.out, "meta.hex"), "w") as out:
        out.write(header)
        for value in (width, length, count, len(input_bits)):
            out.write(f"{value:x}\n")
    with open(os.path.join(options.out, "flops.txt"), "w") as out:
        for chain, (flops, _, _) in enumerate(chains):
            for position, flop in enumerate(flops):
                out.write(f"{chain} {position + 1} {flop}\n")

    # report
    gated = sum(1 for clock, enable in enables.items() if enable != (full, 0))
    changed = sum(1 for flop in on_chain if captured[flop] != states[flop])
    lines = [f"{options.top}: {len(on_chain)} scan flops on {width} chains of up to {length}, "
             f"{count} patterns, {len(input_bits)} primary input bits",
             f"{len(capture.logic)} cells evaluated, {len(capture.gates)} clock gates, "
             f"{gated} of {len(enables)} flop clock nets held in some pattern",
             f"{changed} flops change in at least one pattern; "
             f"{sum(masked)} of {len(on_chain) * count} expected bits unknown and masked",
             "pattern         ones loaded  ones expected  unknown"]
    for number, name in enumerate(names):
        loaded = sum((states[flop][0] >> number) & 1 for flop in on_chain)
        ones = sum((captured[flop][0] >> number) & 1 for flop in on_chain)
        unknown = sum(1 for flop in on_chain if not ((captured[flop][0] | captured[flop][1]) >> number) & 1)
        lines.append(f"{name:16s}{loaded:11d}{ones:15d}{unknown:9d}")
    report = "\n".join(lines) + "\n"
    with open(os.path.join(options.out, "expected.txt"), "w") as out:
        out.write(report)
    print(report, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
