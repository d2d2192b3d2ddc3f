#!/usr/bin/env python3
import argparse
import re
import sys

SCAN_FLOP = re.compile(r"^SDFH")
PASS_CELL = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTING = re.compile(r"^(INV|CKINV)")


class Module:
    def __init__(self, name):
        self.name = name
        self.ranges = {}        # port name -> (msb, lsb), or None for a scalar
        self.outputs = set()
        self.cells = {}         # instance -> (master, {pin: nets, most significant first})
        self.loads = {}         # net -> [(instance, pin bit)]


# NETLIST READER

def tokens(text):
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    pattern = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")
    return pattern.findall(text)


def net_reference(words, position):
    """Reads one net, bit select or constant; returns (names, next position)."""
    word = words[position]
    if word == "{":
        names = []
        position += 1
        while words[position] != "}":
            more, position = net_reference(words, position)
            names.extend(more)
            if words[position] == ",":
                position += 1
        return names, position + 1
    if "'" in word:
        return ["const:" + word], position + 1
    name = word[1:] if word.startswith("\\") else word
    position += 1
    if position < len(words) and words[position] == "[":
        index = words[position + 1]
        if words[position + 2] == ":":
            raise ValueError(f"part select of {name} in a connection")
        name = f"{name}[{index}]"
        position += 3
    return [name], position


def read_netlists(paths):
    modules = {}
    for path in paths:
        words = tokens(open(path).read())
        position = 0
        while position < len(words):
            if words[position] != "module":
                position += 1
                continue
            module = Module(words[position + 1])
            modules[module.name] = module
            position += 2
            while words[position] != ";":
                position += 1
            position += 1
            while words[position] != "endmodule":
                start = position
                while words[position] != ";":
                    position += 1
                read_statement(module, words[start:position])
                position += 1
            position += 1
    return modules


def read_statement(module, words):
    if not words:
        return
    if words[0] in ("input", "output", "inout", "wire"):
        span = None
        rest = words[1:]
        if rest and rest[0] == "[":
            span = (int(rest[1]), int(rest[3]))
            rest = rest[5:]
        for word in rest:
            if word == ",":
                continue
            name = word[1:] if word.startswith("\\") else word
            if words[0] != "wire":
                module.ranges[name] = span
            if words[0] == "output":
                module.outputs.add(name)
        return
    if words[0] in ("assign", "supply0", "supply1", "tri", "reg"):
        raise ValueError(f"{module.name}: statement '{words[0]}' is not read")
    master = words[0]
    instance = words[1][1:] if words[1].startswith("\\") else words[1]
    pins = {}
    position = 3
    while position < len(words) - 1:
        if words[position] == ".":
            pin = words[position + 1]
            position += 3
            if words[position] == ")":
                position += 1
                continue
            names, position = net_reference(words, position)
            pins[pin] = names
            position += 1
        else:
            position += 1
    module.cells[instance] = (master, pins)


def index_loads(module, modules):
    for instance, (master, pins) in module.cells.items():
        for pin, names in pins.items():
            bits = pin_bits(modules, master, pin, len(names))
            for bit, name in zip(bits, names):
                module.loads.setdefault(name, []).append((instance, bit))


def pin_bits(modules, master, pin, count):
    """Names each bit of a connection, most significant first."""
    if count == 1:
        if master in modules and modules[master].ranges.get(pin):
            msb, lsb = modules[master].ranges[pin]
            if msb == lsb:
                return [f"{pin}[{msb}]"]
        return [pin]
    if master not in modules:
        return [f"{pin}[{index}]" for index in range(count - 1, -1, -1)]
    msb, lsb = modules[master].ranges[pin]
    step = -1 if msb >= lsb else 1
    return [f"{pin}[{index}]" for index in range(msb, lsb + step, step)]


def pin_net(module, modules, instance, bit):
    master, pins = module.cells[instance]
    for pin, names in pins.items():
        for name, candidate in zip(names, pin_bits(modules, master, pin, len(names))):
            if candidate == bit:
                return name
    return None


# TRACE

def next_links(module, modules, net):
    """Scan inputs, macro pins and output ports reached from a net through buffers and inverters."""
    found = []
    frontier = [(net, 0)]
    seen = set()
    while frontier:
        current, inversions = frontier.pop()
        if current in seen:
            continue
        seen.add(current)
        port = current.split("[")[0]
        if port in module.outputs and current.startswith("scan_out"):
            found.append(("port", current, inversions))
        for instance, bit in module.loads.get(current, []):
            master = module.cells[instance][0]
            if SCAN_FLOP.match(master) and bit == "SI":
                found.append(("flop", instance, inversions))
            elif master in modules and bit.startswith("scan_in"):
                found.append(("macro", (instance, bit), inversions))
            elif PASS_CELL.match(master) and bit == "A":
                output = pin_net(module, modules, instance, "Y")
                if output is not None:
                    frontier.append((output, inversions + bool(INVERTING.match(master))))
    return found


def trace(module, modules, start, prefix="", polarities=None, offset=0):
    """Follows one chain from the net start; returns (flops, inversions, end port).

    With a list as polarities, each flop's inversions from the chain's start to its scan input
    are appended to it."""
    flops = []
    visited = set()
    inversions = 0
    net = start
    while True:
        links = next_links(module, modules, net)
        if len(links) != 1:
            places = ", ".join(str(link[1]) for link in links) or "nothing"
            raise ValueError(f"{module.name}: after {flops[-1] if flops else start} the chain reaches {places}")
        kind, target, more = links[0]
        inversions += more
        if kind == "port":
            return flops, inversions, target
        if kind == "flop":
            if target in visited:
                raise ValueError(f"{module.name}: the chain comes back to {target}")
            visited.add(target)
            flops.append(prefix + target)
            if polarities is not None:
                polarities.append((offset + inversions) % 2)
            inversions += 1   # the scan flop has only QN
            net = pin_net(module, modules, target, "QN")
            if net is None:
                raise ValueError(f"{module.name}: {target} has no QN net")
            continue
        instance, bit = target
        inner = modules[module.cells[instance][0]]
        inner_flops, inner_inversions, inner_end = trace(inner, modules, bit, prefix + instance + "/", polarities,
                                                         offset + inversions)
        flops.extend(inner_flops)
        inversions += inner_inversions
        net = pin_net(module, modules, instance, inner_end)
        if net is None:
            raise ValueError(f"{module.name}: {instance} pin {inner_end} is not connected")


def count_flops(module, modules, prefix=""):
    names = []
    for instance, (master, _) in module.cells.items():
        if SCAN_FLOP.match(master):
            names.append(prefix + instance)
        elif master in modules:
            names.extend(count_flops(modules[master], modules, prefix + instance + "/"))
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--table", required=True, help="chain table for the shift bench")
    parser.add_argument("--report", required=True)
    parser.add_argument("netlists", nargs="+")
    options = parser.parse_args()

    modules = read_netlists(options.netlists)
    for module in modules.values():
        index_loads(module, modules)
    top = modules[options.top]
    msb, lsb = top.ranges["scan_in"]
    chains = range(min(msb, lsb), max(msb, lsb) + 1)

    faults = []
    rows = []
    on_chain = {}
    for chain in chains:
        try:
            flops, inversions, end = trace(top, modules, f"scan_in[{chain}]")
        except ValueError as error:
            faults.append(f"chain {chain}: {error}")
            rows.append((chain, 0, 0, "-", "-"))
            continue
        if end != f"scan_out[{chain}]":
            faults.append(f"chain {chain}: ends at {end}")
        if flops and re.search(r"u_sync_\w+\.stage1_q", flops[-1]):
            faults.append(f"chain {chain}: ends on a synchronizer's first stage {flops[-1]}")
        for flop in flops:
            if flop in on_chain:
                faults.append(f"{flop} is on chains {on_chain[flop]} and {chain}")
            on_chain[flop] = chain
        rows.append((chain, len(flops), inversions % 2, flops[0] if flops else "-", flops[-1] if flops else "-"))

    every_flop = count_flops(top, modules)
    missing = [flop for flop in every_flop if flop not in on_chain]
    for flop in missing[:10]:
        faults.append(f"{flop} is on no chain")
    if len(missing) > 10:
        faults.append(f"{len(missing) - 10} more scan flops are on no chain")

    with open(options.table, "w") as table:
        table.write(f"// written by sim/scan_chains.py from {' '.join(options.netlists)}\n")
        for chain, length, inverted, _, _ in rows:
            table.write(f"{inverted:01x}{length:05x}\n")
    with open(options.report, "w") as report:
        report.write(f"{options.top}: {len(rows)} chains, {len(on_chain)} of {len(every_flop)} scan flops on them\n")
        report.write("chain  flops  inverted  first flop  last flop\n")
        for chain, length, inverted, first, last in rows:
            report.write(f"{chain:5d}  {length:5d}  {inverted:8d}  {first}  {last}\n")
        for fault in faults:
            report.write(f"FAULT {fault}\n")
    print(open(options.report).read(), end="")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
