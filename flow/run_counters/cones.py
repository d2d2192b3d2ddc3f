#!/usr/bin/env python3
import argparse
import gzip
import hashlib
import os
import random
import re
import subprocess
import sys
from collections import Counter

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "sim"))
from scan_chains import pin_bits, read_netlists  # noqa: E402

REGISTER = re.compile(r"^(DFFHQN|SDFH)")
CLOCK_GATE = re.compile(r"^ICG")
TIE = re.compile(r"^TIE(HI|LO)")
CLOCK_PINS = {"CLK", "clk"}


def lef_pins(paths):
    """{macro: ({pin: direction}, class)} from the LEF files."""
    macros = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                macro = words[1]
                macros[macro] = ({}, "CORE")
            elif macro and words[0] == "CLASS" and pin is None:
                macros[macro] = (macros[macro][0], words[1])
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION":
                macros[macro][0][pin] = words[1]
            elif macro and words[0] == "END" and len(words) == 2:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    return macros


def function_of(master):
    """A cell's logic function: the name without its drive and threshold flavour."""
    return re.sub(r"x[0-9pf]+_ASAP7_75t_[A-Z]+$", "", master)


def liberty_functions(paths):
    """{cell: {output pin: Python expression over bit vectors}} from the Liberty files."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                found = re.match(r"\s*cell\s*\(\s*\"?([^\s\")]+)", line)
                if found:
                    cell, pin = found.group(1), None
                    continue
                found = re.match(r"\s*pin\s*\(\s*\"?([^\s\")]+)", line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if found and cell and pin:
                    text = found.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    functions.setdefault(cell, {})[pin] = compile(text, cell, "eval")
    return functions


def register_key(instance):
    """A register's name without the cell tag that synthesis appends ($_DFF_P_ and the like)."""
    return instance.split("$")[0]


class Netlist:
    def __init__(self, path, top, macros):
        modules = read_netlists([path])
        self.module = modules[top]
        self.macros = macros
        self.driver = {}
        self.inputs = {}        # instance -> [(pin bit, net)]
        for name, span in self.module.ranges.items():
            if name in self.module.outputs:
                continue
            for bit in self.port_bits(name, span):
                self.driver[bit] = ("port", bit)
        for instance, (master, pins) in self.module.cells.items():
            if master not in macros:
                raise SystemExit(f"cones: no LEF for {master} ({instance})")
            directions = macros[master][0]
            for pin, names in pins.items():
                for bit, net in zip(pin_bits(modules, master, pin, len(names)), names):
                    direction = directions.get(bit, directions.get(pin))
                    if direction is None:
                        raise SystemExit(f"cones: {master} has no pin {bit}")
                    if direction == "OUTPUT":
                        if net in self.driver:
                            raise SystemExit(f"cones: net {net} has two drivers")
                        self.driver[net] = (instance, bit)
                    else:
                        self.inputs.setdefault(instance, []).append((bit, net))
        self.registers = {}
        for instance, (master, _) in self.module.cells.items():
            if REGISTER.match(master):
                key = register_key(instance)
                if key in self.registers:
                    raise SystemExit(f"cones: two registers named {key}")
                self.registers[key] = instance
        self.digests = {}
        self.values = {}

    @staticmethod
    def port_bits(name, span):
        if span is None:
            return [name]
        msb, lsb = span
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def kind(self, instance):
        master = self.module.cells[instance][0]
        if REGISTER.match(master):
            return "register"
        if CLOCK_GATE.match(master):
            return "clock_gate"
        if TIE.match(master):
            return "tie"
        if self.macros[master][1] == "BLOCK":
            return "macro"
        return "gate"

    def leaf(self, net):
        """The description of a cone leaf, or None where a gate drives the net."""
        if net.startswith("const:"):
            return net
        driver = self.driver.get(net)
        if driver is None:
            return "undriven"
        instance, pin = driver
        if instance == "port":
            return f"port:{pin}"
        kind = self.kind(instance)
        if kind == "register":
            return f"register:{register_key(instance)}:{pin}"
        if kind == "clock_gate":
            return f"clock_gate:{instance}:{pin}"
        if kind == "macro":
            return f"macro:{instance}:{pin}"
        return None

    # STRUCTURAL DIGEST
    # Cell types and their connections up to the leaves; gate and net names are left out.
    def digest(self, net):
        pending = [net]
        while pending:
            current = pending[-1]
            if current in self.digests:
                pending.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.digests[current] = leaf
                pending.pop()
                continue
            instance, pin = self.driver[current]
            master = self.module.cells[instance][0]
            if self.kind(instance) == "tie":
                self.digests[current] = f"tie:{master.split('x')[0]}"
                pending.pop()
                continue
            inputs = sorted(self.inputs.get(instance, []))
            missing = [net for _, net in inputs if net not in self.digests]
            if missing:
                pending.extend(missing)
                continue
            text = function_of(master) + "/" + pin + "(" + ",".join(f"{bit}={self.digests[net]}" for bit, net in inputs) + ")"
            self.digests[current] = hashlib.sha1(text.encode()).hexdigest()
            pending.pop()
        return self.digests[net]

    # ENDPOINTS
    # Register data pins, clock-gate enables, macro and tile inputs other than the clock, and
    # output ports, each with the net that reaches it.
    def endpoints(self, functional=False):
        """With functional set, the scan pins of the flops and tiles are left out."""
        found = {}
        for instance, pins in self.inputs.items():
            kind = self.kind(instance)
            for pin, net in pins:
                if pin in CLOCK_PINS or (functional and (pin in ("SI", "SE") or pin.startswith("scan_in"))):
                    continue
                if kind == "register":
                    found[f"register {register_key(instance)} {pin}"] = net
                elif kind in ("clock_gate", "macro"):
                    found[f"{kind} {instance} {pin}"] = net
        for name, span in self.module.ranges.items():
            if name in self.module.outputs:
                for bit in self.port_bits(name, span):
                    found[f"port {bit} -"] = bit
        return found

    # FUNCTIONAL VALUE
    # The net's value under random values of its leaves, one bit per pattern.
    def value(self, net, leaf_values, functions, mask):
        values = self.values
        pending = [net]
        while pending:
            current = pending[-1]
            if current in values:
                pending.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                if leaf not in leaf_values:
                    leaf_values[leaf] = random.getrandbits(mask.bit_length())
                values[current] = leaf_values[leaf]
                pending.pop()
                continue
            instance, pin = self.driver[current]
            master = self.module.cells[instance][0]
            inputs = self.inputs.get(instance, [])
            missing = [net for _, net in inputs if net not in values]
            if missing:
                pending.extend(missing)
                continue
            if self.kind(instance) == "tie":
                values[current] = mask if master.startswith("TIEHI") else 0
            else:
                if master not in functions or pin not in functions[master]:
                    raise SystemExit(f"cones: no function for {master} pin {pin}")
                result = eval(functions[master][pin], {}, {bit: values[net] for bit, net in inputs})
                values[current] = result & mask
            pending.pop()
        return values[net]

    # EQUIVALENCE INPUT
    # The cones of the given nets in BLIF, one output each; leaves are inputs named alike
    # in both netlists through the shared table of names.
    def blif(self, ends, functions, names):
        def name_of(leaf):
            return names.setdefault(leaf, f"i{len(names)}")
        lines, done, pending = [], {}, list(ends)
        while pending:
            current = pending[-1]
            if current in done:
                pending.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                done[current] = name_of(leaf)
                pending.pop()
                continue
            instance, pin = self.driver[current]
            master = self.module.cells[instance][0]
            inputs = sorted(self.inputs.get(instance, []))
            missing = [net for _, net in inputs if net not in done]
            if missing:
                pending.extend(missing)
                continue
            output = f"n{len(done)}"
            if self.kind(instance) == "tie":
                lines.append(f".names {output}" + ("\n1" if master.startswith("TIEHI") else ""))
            else:
                code = functions[master][pin]
                rows = []
                for row in range(1 << len(inputs)):
                    bits = [(row >> index) & 1 for index in range(len(inputs))]
                    if eval(code, {}, {bit: value for (bit, _), value in zip(inputs, bits)}) & 1:
                        rows.append("".join(str(value) for value in bits) + " 1")
                lines.append(f".names {' '.join(done[net] for _, net in inputs)} {output}")
                lines.extend(rows)
            done[current] = output
            pending.pop()
        outputs = [f"o{index}" for index in range(len(ends))]
        for output, net in zip(outputs, ends):
            lines.append(f".names {done[net]} {output}\n1 1")
        return f".outputs {' '.join(outputs)}\n" + "\n".join(lines) + "\n.end\n"

    def cone(self, net, gates, nets, leaves):
        pending = [net]
        while pending:
            current = pending.pop()
            if current in nets or current in leaves:
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                leaves[current] = leaf
                continue
            nets.add(current)
            instance = self.driver[current][0]
            if instance not in gates:
                gates.add(instance)
                pending.extend(net for _, net in self.inputs.get(instance, []))


def module_of(name):
    return name.split(".")[0] if "." in name else "(top)"


def quote(word):
    if re.search(r"[{}\s]", word):
        raise SystemExit(f"cones: a name that Tcl can't hold in braces: {word}")
    return "{" + word + "}"


def name_pattern(text):
    """A name pattern in which * stands for any text, the rest literal, as a regular expression."""
    return re.compile("^" + "(.*?)".join(re.escape(part) for part in text.split("*")) + "$")


def read_candidates(path):
    """The changed-register patterns and the planned new registers of the ECO's list."""
    changed, new = [], []
    for number, line in enumerate(open(path), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] == "changed" and len(words) == 2:
            changed.append(name_pattern(words[1]))
        elif words[0] == "new" and len(words) == 4 and words[2].isdigit():
            new.append((words[1], name_pattern(words[1]), int(words[2]), words[3]))
        else:
            raise SystemExit(f"cones: {path} line {number} not read: {line.strip()}")
    return changed, new


def main():
    parser = argparse.ArgumentParser(description="Changed endpoints of a new netlist and the cones that rebuild them")
    parser.add_argument("--top", required=True)
    parser.add_argument("--base", required=True, help="the release's synthesis")
    parser.add_argument("--reference", required=True, help="the patched RTL's synthesis")
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--libs", nargs="+", required=True, help="Liberty files with the cells' functions")
    parser.add_argument("--candidates", help="the registers that the patch may change and the planned new ones")
    parser.add_argument("--patterns", type=int, default=65536)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--proof-seconds", type=int, default=600)
    parser.add_argument("--check", action="store_true", help="compare the function of every endpoint only")
    parser.add_argument("--plan", required=True, help="the edits, as Tcl lists, or the work files of a check")
    parser.add_argument("--report", required=True)
    options = parser.parse_args()
    if not options.check and not options.candidates:
        parser.error("--candidates is needed unless --check is given")

    macros = lef_pins(options.lefs)
    base = Netlist(options.base, options.top, macros)
    reference = Netlist(options.reference, options.top, macros)
    base_ends = base.endpoints(options.check)
    reference_ends = reference.endpoints(options.check)

    # GUARDS
    # Every register of the release must stay, the new registers must be the planned
    # ones, and the reference must have no clock gate that the release lacks.
    new_registers = sorted(set(reference.registers) - set(base.registers))
    gone_registers = sorted(set(base.registers) - set(reference.registers))
    gates_added = sorted(instance for instance in reference.module.cells if reference.kind(instance) == "clock_gate"
                         and instance not in base.module.cells)
    problems = []
    if gone_registers:
        problems.append(f"{len(gone_registers)} registers of the release missing from the reference, "
                        f"such as {gone_registers[0]}")
    if gates_added:
        problems.append(f"clock gates that the release lacks: {' '.join(gates_added[:5])}")
    siblings = {}
    if not options.check:
        candidates, planned = read_candidates(options.candidates)
        unplanned = set(new_registers)
        for text, pattern, count, sibling in planned:
            found = [key for key in new_registers if pattern.match(key)]
            if len(found) != count:
                problems.append(f"{len(found)} new registers match {text}, not {count}")
            for key in found:
                groups = pattern.match(key).groups()
                siblings[key] = sibling.replace("{1}", groups[0] if groups else "")
            unplanned -= set(found)
        if unplanned:
            problems.append(f"new registers outside the plan: {' '.join(sorted(unplanned)[:5])}")
    if problems:
        for problem in problems:
            print(f"cones: {problem}")
        raise SystemExit("cones: FAIL, the reference is not the planned change")

    # COMPARISON
    # The candidate registers (every endpoint in a check) are compared by the structure
    # of their cones and, where that differs, by function on random values of the
    # leaves. The other endpoints stay as the database has them; the final netlist's
    # check against the reference covers them.
    functions = liberty_functions(options.libs)
    random.seed(options.seed)
    mask = (1 << options.patterns) - 1
    leaf_values = {}
    changed, new, to_prove, same = [], [], [], []
    for key, net in sorted(reference_ends.items()):
        if key not in base_ends:
            new.append(key)
            continue
        kind, name = key.split()[:2]
        if not options.check and not (kind == "register" and any(pattern.match(name) for pattern in candidates)):
            continue
        if reference.digest(net) == base.digest(base_ends[key]):
            same.append(key)
        elif reference.value(net, leaf_values, functions, mask) != base.value(base_ends[key], leaf_values, functions,
                                                                              mask):
            changed.append(key)
        else:
            to_prove.append(key)

    # PROOF
    # Equal on every pattern is no proof, so the pairs go to an equivalence check of the two
    # sets of cones. Each output that it finds different is rebuilt, and the rest is checked
    # again until the two sets are equal.
    while to_prove:
        names = {}
        texts = {"base": base.blif([base_ends[key] for key in to_prove], functions, names),
                 "reference": reference.blif([reference_ends[key] for key in to_prove], functions, names)}
        for label, text in texts.items():
            with open(f"{options.plan}.{label}.blif", "w") as handle:
                handle.write(f".model cones\n.inputs {' '.join(names.values())}\n" + text)
        found = subprocess.run(["yosys-abc", "-c", f"cec -T {options.proof_seconds} {options.plan}.base.blif "
                                f"{options.plan}.reference.blif"], capture_output=True, text=True).stdout
        if "Networks are equivalent" in found:
            break
        failing = re.search(r'Output\s+"?o(\d+)"?', found) or re.search(r"output\s+o(\d+)", found)
        if "NOT EQUIVALENT" not in found or not failing:
            raise SystemExit(f"cones: the equivalence check gave no answer:\n{found[-2000:]}")
        changed.append(to_prove.pop(int(failing.group(1))))
    restructured = list(to_prove)
    same = sorted(same + restructured)
    changed.sort()

    # A layout netlist checked against its reference must differ nowhere.
    if options.check:
        missing = sorted(set(base_ends) ^ set(reference_ends))
        with open(options.report, "w") as handle:
            handle.write(f"{options.base} against {options.reference}: {len(reference_ends)} endpoints, "
                         f"{len(restructured)} of them in another structure and proved the same\n")
            for key in changed + missing:
                handle.write(f"  differs: {key}\n")
            handle.write(f"cones: {'FAIL' if changed or missing else 'PASS'}\n")
        print(f"cones: {len(changed)} endpoints of another function, {len(missing)} in one netlist alone")
        if changed or missing:
            print(f"cones: FAIL ({' '.join((changed + missing)[:5])})")
            sys.exit(1)
        print("cones: PASS")
        return
    gone = sorted(set(base_ends) - set(reference_ends))
    unexplained = [key for key in new if key.split()[0] != "register" or key.split()[1] not in new_registers]
    if unexplained or gone:
        raise SystemExit(f"cones: endpoints added or lost outside the new registers: {' '.join((unexplained + gone)[:10])}")

    # CONES
    gates, nets, leaves = set(), set(), {}
    for key in changed + new:
        reference.cone(reference_ends[key], gates, nets, leaves)
    bad = sorted(leaf for leaf in leaves.values() if leaf == "undriven" or leaf.startswith("clock_gate:"))
    if bad:
        raise SystemExit(f"cones: cone leaves that the database can't give: {' '.join(bad[:10])}")

    def reference_of(net):
        if net in nets:
            return f"net eco_{net}"
        leaf = leaves.get(net) or reference.leaf(net)
        kind, *rest = leaf.split(":")
        if kind == "register":
            if rest[0] in new_registers:
                return f"net eco_{net}"
            return f"register {rest[0]} {rest[1]}"
        if kind == "port":
            return f"port {rest[0]}"
        if kind == "macro":
            return f"pin {rest[0]} {rest[1]}"
        raise SystemExit(f"cones: leaf {leaf} of net {net} has no place in the database")

    def plan_reference(net):
        return "{" + " ".join(quote(word) for word in reference_of(net).split()) + "}"

    lines = ["reference_registers {" + " ".join(quote(key) for key in sorted(reference.registers)) + "}"]
    for key in new_registers:
        instance = reference.registers[key]
        master, pins = reference.module.cells[instance]
        clock = pins["CLK"][0]
        driver = reference.driver.get(clock)
        if driver == ("port", clock):
            clock_source = f"{{port {quote(clock)}}}"
        elif driver and reference.kind(driver[0]) == "clock_gate":
            clock_source = f"{{clock_gate {quote(driver[0])}}}"
        else:
            raise SystemExit(f"cones: the clock of {instance} is neither a port nor a clock gate")
        lines.append(f"register {quote(instance)} {quote(master)} {plan_reference(pins['D'][0])} "
                     f"{{net {quote('eco_' + pins['QN'][0])}}} {clock_source} {quote(siblings[key])}")
    for instance in sorted(gates):
        master, pins = reference.module.cells[instance]
        connections = []
        for pin, names in sorted(pins.items()):
            if len(names) != 1:
                raise SystemExit(f"cones: gate {instance} has a bus pin {pin}")
            # An output that no rebuilt cone reads stays open.
            if reference.driver.get(names[0]) == (instance, pin) and names[0] not in nets:
                continue
            connections.append(f"{quote(pin)} {plan_reference(names[0])}")
        lines.append(f"gate {quote('eco_' + instance)} {quote(master)} {{{' '.join(connections)}}}")
    for key in changed:
        kind, name, pin = key.split()
        if kind == "register":
            name = base.registers[name].split("$")[0]
        lines.append(f"endpoint {kind} {quote(name)} {quote(pin)} {plan_reference(reference_ends[key])}")
    with open(options.plan, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # REPORT
    by_module = Counter(module_of(key.split()[1]) for key in changed + new)
    restructured_modules = Counter(module_of(key.split()[1]) for key in same)
    gate_modules = Counter(module_of(instance) for instance in gates)
    leaf_kinds = Counter(leaf.split(":")[0] for leaf in leaves.values())
    with open(options.report, "w") as handle:
        handle.write(f"base {options.base}: {len(base_ends)} endpoints, {len(base.registers)} registers\n")
        handle.write(f"reference {options.reference}: {len(reference_ends)} endpoints, "
                     f"{len(reference.registers)} registers\n")
        handle.write(f"candidates {len(changed) + len(same)}: {len(changed)} changed, {len(same)} with the release's "
                     f"function ({len(restructured)} of them in another structure)\n")
        handle.write(f"changed endpoints {len(changed)}\n")
        handle.write(f"new registers {len(new_registers)}\n")
        handle.write(f"cone gates {len(gates)}, cone nets {len(nets)}, cone leaves {len(leaves)}\n\n")
        handle.write("module\tchanged\tgates\tkept\n")
        for module in sorted(set(by_module) | set(gate_modules) | set(restructured_modules)):
            handle.write(f"{module}\t{by_module[module]}\t{gate_modules[module]}\t{restructured_modules[module]}\n")
        handle.write("\nleaf kind\tcount\n")
        for kind, count in sorted(leaf_kinds.items()):
            handle.write(f"{kind}\t{count}\n")
        handle.write("\nchanged endpoints\n")
        for key in changed:
            handle.write(f"  {key}\n")
        handle.write("\ncandidates with the release's function, kept\n")
        for key in same:
            handle.write(f"  {key}\n")
        handle.write("\nnew registers\n")
        for key in new_registers:
            handle.write(f"  {reference.registers[key]}\n")
    print(f"cones: {len(changed)} changed endpoints, {len(new_registers)} new registers, {len(gates)} gates "
          f"in their cones ({', '.join(f'{module} {count}' for module, count in sorted(by_module.items()))})")


if __name__ == "__main__":
    main()
