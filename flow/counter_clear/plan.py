#!/usr/bin/env python3
import argparse
import itertools
import os
import random
import re
import sys
from collections import Counter, defaultdict
from functools import reduce

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "run_counters"))
sys.path.insert(0, HERE)
from cones import Netlist, lef_pins, liberty_functions  # noqa: E402
import layout  # noqa: E402

COUNTERS = ("u_regs.run_cycles_q", "u_regs.force_stalls_q")
INDEX = {"u_regs.run_cycles_q": 5, "u_regs.force_stalls_q": 6}
RESPONSE = "u_regs.wr_resp_q[1]"
START = "u_regs.start_q"
SPARE_PINS = {"INV": ("A",), "BUF": ("A",), "BUF4": ("A",), "HB": ("A",), "NAND2": ("A", "B"), "NOR2": ("A", "B"),
              "XOR2": ("A", "B"), "AOI21": ("A1", "A2", "B"), "OAI21": ("A1", "A2", "B")}
# Spare kinds that copy a gate with its output inverted.
COPIES = [(r"^AO21x", "AOI21", True), (r"^OA21x", "OAI21", True), (r"^AND2x", "NAND2", True),
          (r"^OR2x", "NOR2", True), (r"^AOI21x", "AOI21", False), (r"^OAI21x", "OAI21", False),
          (r"^NAND2x", "NAND2", False), (r"^NOR2x", "NOR2", False)]
# Estimates for the taps: about 12 ps per fF at a size-1 driver at SS, 0.25 fF per um of
# wire, 5 ps for a branch off a net on M5 or above, and the least slack a tapped net keeps.
TAP_PS_PER_FF = 12.0
TAP_FF_PER_UM = 0.25
BRANCH_PS = 5.0
TAP_MARGIN = 5.0
UNKNOWN_SLACK_PS = 150.0
UNKNOWN_ARRIVAL_PS = 500.0
GATE_WEIGHT_PS = 10.0
WIRE_PS_PER_UM = 1.0
SPARE_PS = {"INV": 15.0, "BUF": 25.0, "BUF4": 30.0, "HB": 40.0, "NAND2": 25.0, "NOR2": 30.0, "XOR2": 40.0,
            "AOI21": 35.0, "OAI21": 35.0}
# A net tapped by several spares feeds them through a spare buffer below this score.
BUFFER_TAP_SCORE = 60.0
# A clear's load with less start slack than this skips the clear's buffer.
BYPASS_SLACK_PS = 35.0
# A new net with more loads than this is driven through a spare buffer.
DRIVE_LOADS = 4
OUTPUT_PIN = {"INV": "Y", "BUF": "Y", "BUF4": "Y", "HB": "Y", "NAND2": "Y", "NOR2": "Y", "XOR2": "Y", "AOI21": "Y",
              "OAI21": "Y"}
# Register units whose flops may bias the patterns: writes into the register map are rare
# under uniform values, so half the patterns make a write to the map likely.
BIAS = {"u_regs.rst_q": 0.05, "u_regs.axi_rst_q": 0.05, "u_regs.engine_q[0]": 0.1, "u_regs.engine_q[1]": 0.1,
        "u_regs.engine_q[2]": 0.1, "u_regs.wr_armed_q": 0.95, "u_axi_slave.wr_req_q": 0.95, "u_regs.wr_ack_q": 0.05,
        "u_axi_slave.wr_strb_ok_q": 0.8, "u_regs.start_q": 0.2}
for bit in range(13):
    for side in ("wr", "rd"):
        BIAS[f"u_axi_slave.{side}_addr_q[{bit}]"] = 0.04 if bit >= 5 else 0.15 if bit < 2 else 0.5


# SIMULATION
class Simulation:
    """Bit-parallel values of a netlist's nets, one bit per pattern, from shared leaf values."""

    def __init__(self, netlist, functions, leaves, mask):
        self.netlist = netlist
        self.functions = functions
        self.leaves = leaves
        self.mask = mask

    def value(self, net):
        return self.netlist.value(net, self.leaves, self.functions, self.mask)


def leaf_patterns(width, seed):
    random.seed(seed)
    leaves = {}
    half = width // 2
    for register, probability in BIAS.items():
        value = random.getrandbits(width - half) << half
        for bit in range(half):
            if random.random() < probability:
                value |= 1 << bit
        leaves[f"register:{register}:QN"] = ~value & ((1 << width) - 1)
    return leaves


class Graph:
    """A copy of a netlist's connections that the plan can change and simulate."""

    def __init__(self, netlist, simulation):
        self.netlist = netlist
        self.simulation = simulation
        self.cells = {instance: (master, {pin: list(nets) for pin, nets in pins.items()})
                      for instance, (master, pins) in netlist.module.cells.items()}
        self.driver = dict(netlist.driver)
        self.loads = defaultdict(list)
        for instance, pins in netlist.inputs.items():
            for pin, net in pins:
                self.loads[net].append((instance, pin))

    def input_pins(self, instance):
        master, pins = self.cells[instance]
        return [(pin, nets[0]) for pin, nets in pins.items() if self.driver.get(nets[0]) != (instance, pin)]

    def fanout_gates(self, instances):
        found = set()
        pending = list(instances)
        while pending:
            instance = pending.pop()
            if instance in found or self.netlist.kind(instance) != "gate" and not instance.startswith("spare_"):
                continue
            found.add(instance)
            master, pins = self.cells[instance]
            for pin, nets in pins.items():
                if self.driver.get(nets[0]) == (instance, pin):
                    pending.extend(load for load, _ in self.loads.get(nets[0], []))
        return found

    def evaluate(self, nets, changed, overrides=None, repoints=None):
        """Values of the nets after a change: gates in `changed` are evaluated anew, pins in
        `overrides` read the given values, pins in `repoints` read another net, and every other
        net keeps its simulated value."""
        overrides = overrides or {}
        repoints = repoints or {}
        values = {}
        functions = self.simulation.functions
        mask = self.simulation.mask

        def pin_value(instance, pin, net):
            if (instance, pin) in overrides:
                return overrides[(instance, pin)]
            if (instance, pin) in repoints:
                return net_value(repoints[(instance, pin)])
            return net_value(net)

        def net_value(net):
            if net in values:
                return values[net]
            driver = self.driver.get(net)
            if driver is None or driver[0] == "port" or driver[0] not in changed:
                values[net] = self.simulation.value(net)
                return values[net]
            instance, pin = driver
            master = self.cells[instance][0]
            inputs = {name: pin_value(instance, name, input_net) for name, input_net in self.input_pins(instance)}
            values[net] = eval(functions[master][pin], {}, inputs) & mask
            return values[net]

        sys.setrecursionlimit(100000)
        return [net_value(net) for net in nets]

    def endpoints_after(self, instances):
        """Register data pins and other ends that the given gates reach."""
        ends = set()
        for instance in self.fanout_gates(instances):
            master, pins = self.cells[instance]
            for pin, nets in pins.items():
                if self.driver.get(nets[0]) == (instance, pin):
                    for load, load_pin in self.loads.get(nets[0], []):
                        if load not in instances and self.netlist.kind(load) != "gate":
                            ends.add((load, load_pin, nets[0]))
        return ends


# REGISTER-LEVEL FUNCTIONS
def register_functions(simulation, netlist):
    mask = simulation.mask

    def q(name):
        if name not in netlist.registers:
            raise SystemExit(f"plan: no register {name} in the netlist")
        return ~simulation.leaves.setdefault(f"register:{name}:QN", random.getrandbits(mask.bit_length())) & mask

    reset = q("u_regs.rst_q") | q("u_regs.axi_rst_q")
    engine = [q(f"u_regs.engine_q[{bit}]") for bit in range(3)]
    idle = ~(engine[0] | engine[1] | engine[2]) & mask
    take_write = idle & ~reset & q("u_regs.wr_armed_q") & q("u_axi_slave.wr_req_q") & ~q("u_regs.wr_ack_q") & mask
    address = [(take_write & q(f"u_axi_slave.wr_addr_q[{bit}]")) | (~take_write & q(f"u_axi_slave.rd_addr_q[{bit}]"))
               & mask for bit in range(13)]
    high_zero = mask
    for bit in range(5, 13):
        high_zero &= ~address[bit]
    index = [address[2], address[3], address[4]]
    literals = {
        "take_write": take_write,
        "in_regs": high_zero & ~(index[0] & index[1] & index[2]) & mask,
        "address1": address[1],
        "address0": address[0],
        "strobes": q("u_axi_slave.wr_strb_ok_q"),
        "index2": index[2],
        "index1": index[1],
        "index0": index[0],
        "index_odd": (index[1] ^ index[0]) & mask,
    }
    return literals, q("u_regs.rst_q")


def clear_sets(index):
    """Literal sets of a write to the counter at a register index, with and without take_write."""
    bits = [("index0", index & 1), ("index1", index >> 1 & 1), ("index2", index >> 2 & 1)]
    return frozenset(["take_write", "in_regs", "~address1", "~address0", "strobes"]), bits


# BUILDER
class Pool:
    """Existing nets and gates built so far, by value and by value where take_write is 1."""

    def __init__(self, nets, excluded, write, mask):
        self.write = write
        self.mask = mask
        self.exact = {}
        self.written = {}
        for value, net in nets:
            if net in excluded:
                continue
            self.exact.setdefault(value, ("net", net))
            self.written.setdefault(value & write, ("net", net))

    def add(self, value, node):
        self.exact.setdefault(value, node)
        self.written.setdefault(value & self.write, node)

    def find(self, value, under_write):
        if under_write:
            return self.written.get(value & self.write)
        return self.exact.get(value)


class Builder:
    """Trees of spare gates for products of literals and for a net ORed with one, each of the
    least estimated arrival, with 10 ps counted for every spare, so that a late literal
    enters near the output.

    Where a product holds take_write, its other factors need only be right while take_write is 1."""

    def __init__(self, literals, pool, mask, products, arrival, write_names=("take_write",), roots=()):
        self.literals = literals     # name -> value, positive
        self.pool = pool
        self.mask = mask
        self.memo = {}
        self.products = products
        self.arrival = arrival       # node -> estimated arrival of an existing net, ps
        self.write_names = set(write_names)
        self.roots = roots           # (value, kind, {pin: net}, pin, pin value, mode, inverted) of shared clears

    def writes(self, names):
        return bool(self.write_names & names)

    def value_of(self, names):
        value = self.products.get(names)
        if value is None:
            value = self.mask
            for name in names:
                value &= ~self.literals[name[1:]] & self.mask if name.startswith("~") else self.literals[name]
            self.products[names] = value
        return value

    # An option is (cost, node, arrival, spares).
    def leaf(self, node):
        arrival = self.arrival(node)
        return (arrival, node, arrival, 0)

    @staticmethod
    def gate(kind, children):
        arrival = max(child[2] for child in children) + SPARE_PS[kind]
        spares = 1 + sum(child[3] for child in children)
        return (arrival + GATE_WEIGHT_PS * spares, (kind, *[child[1] for child in children]), arrival, spares)

    def existing(self, value, under_write=False):
        node = self.pool.find(value, under_write)
        if not node:
            return None
        return self.leaf(node) if node[0] == "net" else self.built[node]

    def product(self, names, positive, under_write=False, invert=True):
        key = ("product", names, positive, under_write, invert)
        if key in self.memo:
            return self.memo[key]
        value = self.value_of(names)
        target = value if positive else ~value & self.mask
        options = [self.existing(target, under_write)]
        if len(names) == 1:
            name = next(iter(names))
            if name == "index_odd":
                for a, b in (("index1", "index0"), ("~index1", "~index0"), ("index1", "~index0"), ("~index1", "index0")):
                    if (a.startswith("~") != b.startswith("~")) == positive:
                        continue
                    first = self.product(frozenset([a]), True, under_write)
                    second = self.product(frozenset([b]), True, under_write)
                    if first and second:
                        options.append(self.gate("XOR2", [first, second]))
        else:
            members = sorted(names)
            for size in range(1, len(members) // 2 + 1):
                for part in itertools.combinations(members, size):
                    left = frozenset(part)
                    right = frozenset(members) - left
                    if size * 2 == len(members) and min(left) > min(right):
                        continue
                    first = self.product(left, not positive, under_write or self.writes(right))
                    second = self.product(right, not positive, under_write or self.writes(left))
                    if first and second:
                        options.append(self.gate("NOR2" if positive else "NAND2", [first, second]))
        if invert:
            other = self.product(names, not positive, under_write, invert=False)
            if other:
                options.append(self.gate("INV", [other]))
        options = [option for option in options if option]
        result = min(options, key=lambda option: option[0]) if options else None
        self.memo[key] = result
        return result

    def signal(self, value):
        """An existing net of a value, or the inverter of its complement."""
        found = self.existing(value)
        if found:
            return found
        other = self.existing(~value & self.mask)
        return self.gate("INV", [other]) if other else None

    def site(self, base, names, positive, invert=True):
        """base | product(names), or its complement."""
        key = ("site", base, names, positive, invert)
        if key in self.memo:
            return self.memo[key]
        options = []
        members = sorted(names)
        base_node = self.signal(~base & self.mask if positive else base)
        whole = self.product(names, not positive)
        if base_node and whole:
            options.append(self.gate("NAND2" if positive else "NOR2", [base_node, whole]))
        for size in range(1, len(members)):
            for part in itertools.combinations(members, size):
                left = frozenset(part)
                right = frozenset(members) - left
                first = self.product(left, not positive, self.writes(right))
                second = self.product(right, not positive, self.writes(left))
                if base_node and first and second:
                    options.append(self.gate("OAI21" if positive else "AOI21", [first, second, base_node]))
        # A copy of the gate that makes a shared clear, of the inverse kind, with the extra term
        # on its early input.
        for value, kind, inputs, pin, pin_value, mode, inverted in self.roots:
            if (value == base and positive != inverted) or (value == ~base & self.mask and positive == inverted):
                term = self.site(pin_value if mode == "or" else ~pin_value & self.mask, names, mode == "or")
                if term:
                    options.append(self.gate(kind, [term if name == pin else self.leaf(("net", inputs[name]))
                                                    for name in SPARE_PINS[kind]]))
        if invert:
            other = self.site(base, names, not positive, invert=False)
            if other:
                options.append(self.gate("INV", [other]))
        result = min(options, key=lambda option: option[0]) if options else None
        self.memo[key] = result
        return result


def gates_of(node, found):
    if node[0] in ("net", "tag"):
        return found
    if node not in found:
        for child in node[1:]:
            gates_of(child, found)
        found.append(node)
    return found


def node_value(node, graph_values, mask):
    kind = node[0]
    if kind == "net":
        return graph_values(node[1])
    inputs = [node_value(child, graph_values, mask) for child in node[1:] if child[0] != "tag"]
    if kind == "INV":
        return ~inputs[0] & mask
    if kind in ("BUF", "BUF4", "HB"):
        return inputs[0]
    if kind == "NAND2":
        return ~(inputs[0] & inputs[1]) & mask
    if kind == "NOR2":
        return ~(inputs[0] | inputs[1]) & mask
    if kind == "XOR2":
        return inputs[0] ^ inputs[1]
    if kind == "AOI21":
        return ~((inputs[0] & inputs[1]) | inputs[2]) & mask
    if kind == "OAI21":
        return ~((inputs[0] | inputs[1]) & inputs[2]) & mask
    raise ValueError(kind)


# SPARES
def read_table(path):
    rows = []
    with open(path) as handle:
        header = handle.readline().split()
        for line in handle:
            if line.strip() and not line.startswith("#"):
                rows.append(dict(zip(header, line.split())))
    return header, rows


def main():
    parser = argparse.ArgumentParser(description="The counter-clear patch on spare cells, found by function")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spares", required=True)
    parser.add_argument("--clusters", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--slack", help="setup slack and arrival at the start's pins, as pin_slack.tcl writes them")
    parser.add_argument("--require", help="keep the combinations with a site whose label holds this text")
    parser.add_argument("--patterns", type=int, default=16384)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    technology = layout.Technology(options.lefs)
    design = layout.Design(options.def_file)
    netlist = Netlist(options.netlist, "kse_top", lef_pins(options.lefs))
    functions = liberty_functions(options.libs)
    mask = (1 << options.patterns) - 1
    simulation = Simulation(netlist, functions, leaf_patterns(options.patterns, options.seed), mask)
    graph = Graph(netlist, simulation)
    literals, reset = register_functions(simulation, netlist)
    plan = Planner(options, technology, design, netlist, graph, simulation, literals, reset)
    plan.run()


class Planner:
    def __init__(self, options, technology, design, netlist, graph, simulation, literals, reset):
        self.options = options
        self.technology = technology
        self.design = design
        self.netlist = netlist
        self.graph = graph
        self.simulation = simulation
        self.literals = literals
        self.reset = reset
        self.mask = simulation.mask
        self.lines = []
        self.upper = {}
        self.scores = {}
        self.pin_slack = {}
        if options.slack:
            with open(options.slack) as handle:
                header = handle.readline().split()
                if header[:5] != ["instance", "pin", "direction", "slack_ps", "arrival_ps"]:
                    raise SystemExit(f"plan: {options.slack} is not a table of pin slack")
                for line in handle:
                    inst, pin, _, slack, arrival = line.rstrip("\n").split("\t")
                    self.pin_slack[(inst, pin)] = (float(slack), float(arrival))
            if not self.pin_slack:
                raise SystemExit(f"plan: {options.slack} holds no pin")

    def log(self, text):
        print(f"plan: {text}")
        self.lines.append(text)

    def value(self, net):
        return self.simulation.value(net)

    def has_upper(self, net):
        if net not in self.upper:
            entry = self.design.nets.get(net)
            self.upper[net] = bool(entry) and bool(layout.net_layers(self.technology, self.design, entry)
                                                   & layout.UPPER_LAYERS)
        return self.upper[net]

    def data_net(self, register, pin="D"):
        instance = self.netlist.registers.get(register)
        if instance is None:
            raise SystemExit(f"plan: no register {register} in the netlist")
        return instance, dict(self.netlist.inputs[instance])[pin]

    def location(self, instance):
        master, x, y, orient = self.design.components[instance]
        width, height, _ = self.technology.macros[master]
        return (x + width / 2, y + height / 2)

    def cone(self, nets, depth):
        found = set()
        pending = [(net, 0) for net in nets]
        while pending:
            net, level = pending.pop()
            if net in found:
                continue
            found.add(net)
            driver = self.graph.driver.get(net)
            if level >= depth or driver is None or driver[0] == "port" or self.netlist.kind(driver[0]) != "gate":
                continue
            for _, input_net in self.graph.input_pins(driver[0]):
                pending.append((input_net, level + 1))
        return found

    # ANCHORS
    def anchors(self):
        self.start_instance, self.write_start = self.data_net(START)
        self.response_instance, self.response_net = self.data_net(RESPONSE)
        self.counter_ends = {}
        for counter in COUNTERS:
            ends = []
            for bit in range(32):
                instance, net = self.data_net(f"{counter}[{bit}]")
                ends.append((instance, "D", net))
            self.counter_ends[counter] = ends
        mask = self.mask
        start = self.value(self.write_start)
        decode = self.literals["take_write"] & self.literals["in_regs"] & self.literals["strobes"] \
            & ~self.literals["address1"] & ~self.literals["address0"] & mask
        index_one = self.literals["index0"] & ~self.literals["index1"] & ~self.literals["index2"] & mask
        if start & ~(decode & index_one) & mask or not start:
            raise SystemExit("plan: the net at start_q/D is not a write to START under the decode of the AXI "
                             "registers; the register-level functions do not fit this netlist")
        self.log(f"write_start is net {self.write_start} (start_q/D), a write to START in {bin(start).count('1')} "
                 f"of {mask.bit_length()} patterns")
        clear = self.reset | start
        self.clear = clear
        self.clear_values = {}
        for counter in COUNTERS:
            fixed, bits = clear_sets(INDEX[counter])
            names = set(fixed) | {name if bit else "~" + name for name, bit in bits}
            self.clear_values[counter] = (frozenset(names), Builder(self.literals, None, mask, {}, None).value_of(
                frozenset(names)))
            self.log(f"clear of {counter}: {' & '.join(sorted(names))}, "
                     f"true in {bin(self.clear_values[counter][1]).count('1')} patterns")

    # POOL OF EXISTING NETS
    def make_pool(self, excluded):
        """Nets of the register unit and the AXI slave by value, without M5+ shapes, nearest first."""
        if not hasattr(self, "candidates"):
            ends = [self.write_start, self.response_net] + [net for ends in self.counter_ends.values()
                                                             for _, _, net in ends]
            # The cones of the changed registers and every net that the register unit and the AXI
            # slave drive, such as the read decode's products.
            found = self.cone(ends, 10)
            for net, driver in self.graph.driver.items():
                if driver[0] != "port" and driver[0].startswith(("u_regs.", "u_axi_slave.")):
                    found.add(net)
            self.candidates = sorted(found)
            centre = self.regs_centre
            self.net_distance = {}
            for net in self.candidates:
                driver = self.graph.driver.get(net)
                if driver and driver[0] != "port" and driver[0] in self.design.components:
                    x, y = self.location(driver[0])
                    self.net_distance[net] = abs(x - centre[0]) + abs(y - centre[1])
                else:
                    self.net_distance[net] = float("inf")
        if not hasattr(self, "ordered"):
            # Of the nets of one value, the one whose tap arrives first at the cluster serves.
            scored = []
            for net in self.candidates:
                if net.startswith("spare_") or self.tap_score(net) < TAP_MARGIN:
                    continue
                if self.has_upper(net) and not self.branchable(net):
                    continue
                scored.append((self.arrival(("net", net)), self.net_distance[net], net))
            self.ordered = [(self.value(net), net) for _, _, net in sorted(scored)]
        return Pool(self.ordered, excluded, self.literals["take_write"], self.mask)

    # TIMING
    # A new spare input loads the net that it taps with its wire to the cluster. The slack
    # that the net keeps is estimated from the start's slack at its driver, the driver's
    # strength and the distance; a net on M5 or above costs a branch and counts as less.
    def tap_score(self, net):
        if net in self.scores:
            return self.scores[net]
        driver = self.graph.driver.get(net)
        if driver is None or driver[0] == "port":
            self.scores[net] = -1000.0
            return self.scores[net]
        master = self.graph.cells[driver[0]][0]
        found = re.search(r"x(p?)(\d+)", master.split("_")[0])
        strength = 1.0
        if found:
            strength = float("0." + found.group(2)) if found.group(1) else float(found.group(2))
        weakness = 1.8 if re.match(r"^(AO|OA)\d{3}", master) else 1.0
        delay = TAP_PS_PER_FF * weakness / max(strength, 0.2) * (TAP_FF_PER_UM * self.net_distance[net] / 1000.0 + 0.7)
        slack = self.pin_slack.get(driver, (UNKNOWN_SLACK_PS, 0.0))[0]
        self.scores[net] = slack - delay - (BRANCH_PS if self.has_upper(net) else 0.0)
        return self.scores[net]

    def branchable(self, net):
        entry = self.design.nets.get(net)
        return entry is not None and layout.branch_anchor(self.technology, self.design, entry,
                                                          [self.regs_centre]) is not None

    # SPARES
    def read_spares(self):
        _, clusters = read_table(self.options.clusters)
        _, spares = read_table(self.options.spares)
        self.clusters = {row["cluster"]: (float(row["x_um"]) * 1000, float(row["y_um"]) * 1000) for row in clusters}
        if "regs" not in self.clusters:
            raise SystemExit("plan: the spare tables have no cluster regs")
        self.regs_centre = self.clusters["regs"]
        self.spares = [row for row in spares if row["role"] == "spare" and row["kind"] in SPARE_PINS]
        self.ties = {row["instance"]: row for row in spares if row["role"] == "tie"}
        for row in self.spares:
            if row["instance"] not in self.design.components:
                raise SystemExit(f"plan: spare {row['instance']} is not in the DEF")
        self.log(f"{len(self.spares)} spare gates in {len(self.clusters)} clusters, "
                 f"{sum(1 for row in self.spares if row['cluster'] == 'regs')} of them in regs")

    # COUNTER SITES
    def family(self):
        """Nets in the counters' cones that carry the shared clear (reset or START) or its complement,
        and those that carry reset or START alone."""
        mask = self.mask
        start = self.value(self.write_start)
        kinds = {self.clear: "clear", ~self.clear & mask: "clear", start: "part", ~start & mask: "part",
                 self.reset: "part", ~self.reset & mask: "part"}
        nets = set()
        for ends in self.counter_ends.values():
            nets |= self.cone([net for _, _, net in ends], 8)
        found = []
        for net in sorted(nets):
            value = self.value(net)
            if value in kinds:
                found.append((net, value in (self.clear, start, self.reset), kinds[value]))
        return found

    def classify_loads(self, net):
        groups = defaultdict(list)
        for instance, pin in self.graph.loads.get(net, []):
            reached = set()
            for end_instance, _, _ in self.graph.endpoints_after({instance}) if self.netlist.kind(instance) == "gate" \
                    else {(instance, pin, net)}:
                name = re.sub(r"\[\d+\]\$.*$|\$.*$", "", end_instance)
                reached.add(name if name in COUNTERS else "other")
            key = next(iter(reached)) if len(reached) == 1 else "shared"
            groups[key].append((instance, pin))
        return groups

    def driver_pins(self, net):
        """Input pins of the gates that make a net, through buffers and inverters of one load."""
        pins = []
        current = net
        while True:
            driver = self.graph.driver.get(current)
            if driver is None or driver[0] == "port" or self.netlist.kind(driver[0]) != "gate":
                return pins
            instance = driver[0]
            inputs = self.graph.input_pins(instance)
            pins.extend((instance, pin, input_net) for pin, input_net in inputs)
            master = self.graph.cells[instance][0]
            if len(inputs) == 1 and re.match(r"^(BUF|INV|HB)", master) and len(self.graph.loads[inputs[0][1]]) == 1:
                current = inputs[0][1]
                continue
            return pins

    def check_pin_change(self, instance, pin, new_value, targets):
        """Whether one pin reading a new value gives the target at every end that its gate reaches."""
        ends = self.graph.endpoints_after({instance})
        changed = self.graph.fanout_gates({instance})
        values = self.graph.evaluate([net for _, _, net in ends], changed, {(instance, pin): new_value})
        for (end, end_pin, net), value in zip(ends, values):
            if value != targets.get((end, end_pin), self.value(net)):
                return False
        return True

    def counter_targets(self):
        targets = {}
        for counter, ends in self.counter_ends.items():
            clear = self.clear_values[counter][1]
            for instance, pin, net in ends:
                targets[(instance, pin)] = self.value(net) & ~clear & self.mask
        return targets

    def counter_options(self):
        """For each net of the shared clear, the ways to give each counter its own clear."""
        mask = self.mask
        targets = self.counter_targets()
        found = []
        shared = []
        for net, positive, kind in self.family():
            groups = self.classify_loads(net)
            if kind == "clear" and "shared" in groups:
                shared.append((net, positive))
                continue
            counters = [counter for counter in COUNTERS if groups.get(counter)]
            if not counters:
                continue
            if kind == "part":
                choices = [("split", frozenset(), None), ("split", frozenset(counters), None)]
                found.append((net, positive, groups, choices))
                self.log(f"reset or START net {net}: " + ", ".join(f"{len(groups[key])} loads of {key}"
                                                                   for key in sorted(groups)))
                continue
            if "shared" in groups:
                continue
            choices = [("split", frozenset(counters), None)]
            if "other" not in groups:
                for owner in counters:
                    clear = self.clear_values[owner][1]
                    wanted = (self.value(net) | clear) if positive else (self.value(net) & ~clear & mask)
                    for instance, pin, input_net in self.driver_pins(net):
                        base = self.value(input_net)
                        for mode, new_value in (("or", base | clear), ("and_not", base & ~clear & mask)):
                            changed = self.graph.fanout_gates({instance})
                            value = self.graph.evaluate([net], changed, {(instance, pin): new_value})[0]
                            if value == wanted:
                                choices.append(("owner", owner, (instance, pin, input_net, mode)))
            found.append((net, positive, groups, choices))
            self.log(f"clear net {net} ({'clear' if positive else 'not clear'}): "
                     + ", ".join(f"{len(groups[key])} loads of {key}" for key in sorted(groups))
                     + f"; {len(choices) - 1} driver pins can carry one counter's clear")
        self.roots = self.root_options(shared, found)
        self.leaf_nets = [entry[0] for entry in found]
        return found, targets

    def chain_root(self, net):
        """The net that a clear net is buffered from, through gates of one input."""
        current = net
        while True:
            driver = self.graph.driver.get(current)
            if driver is None or driver[0] == "port" or self.netlist.kind(driver[0]) != "gate":
                return current
            inputs = self.graph.input_pins(driver[0])
            if len(inputs) != 1:
                return current
            current = inputs[0][1]

    def root_options(self, shared, found):
        """Shared clears whose gate has an input that can carry one counter's clear, such as the
        reset input of the gate that ORs reset and START: the other counter's loads then move
        to a copy of that gate."""
        mask = self.mask
        options = []
        for net, positive in shared:
            driver = self.graph.driver.get(net)
            if driver is None or driver[0] == "port" or self.netlist.kind(driver[0]) != "gate":
                continue
            gate = driver[0]
            master = self.graph.cells[gate][0]
            copy = next(((spare, inverted) for pattern, spare, inverted in COPIES if re.match(pattern, master)), None)
            if copy is None:
                continue
            kind, inverted = copy
            inputs = dict(self.graph.input_pins(gate))
            if sorted(inputs) != sorted(SPARE_PINS[kind]):
                continue
            leaves = [entry for entry in found if self.chain_root(entry[0]) == net]
            if not leaves:
                continue
            for owner in COUNTERS:
                clear = self.clear_values[owner][1]
                wanted = (self.value(net) | clear) if positive else (self.value(net) & ~clear & mask)
                for pin, input_net in sorted(inputs.items()):
                    base = self.value(input_net)
                    for mode, new_value in (("or", base | clear), ("and_not", base & ~clear & mask)):
                        changed = self.graph.fanout_gates({gate})
                        if self.graph.evaluate([net], changed, {(gate, pin): new_value})[0] != wanted:
                            continue
                        slack = self.pin_slack.get((gate, pin), (UNKNOWN_SLACK_PS, 0.0))[0]
                        options.append({"net": net, "positive": positive, "owner": owner, "gate": gate,
                                        "kind": kind, "inverted": inverted, "inputs": inputs, "pin": pin,
                                        "input_net": input_net, "mode": mode, "slack": slack, "leaves": leaves})
            self.log(f"shared clear {net} ({master}) with {len(leaves)} buffered clear nets: "
                     f"{sum(1 for option in options if option['net'] == net)} inputs can carry one counter's clear")
        return options

    # RESPONSE SITE
    def response_options(self):
        mask = self.mask
        fixed = ["in_regs", "~address1", "~address0", "strobes", "index2", "index_odd"]
        sets = [frozenset(fixed + ["take_write"]), frozenset(fixed)]
        anyclear = self.clear_values[COUNTERS[0]][1] | self.clear_values[COUNTERS[1]][1]
        target = self.value(self.response_net) & ~anyclear & mask
        pins = [(self.response_instance, "D", self.response_net)]
        for net in self.cone([self.response_net], 3):
            driver = self.graph.driver.get(net)
            if driver and driver[0] != "port" and self.netlist.kind(driver[0]) == "gate":
                pins.extend((driver[0], pin, input_net) for pin, input_net in self.graph.input_pins(driver[0]))
        found = []
        for instance, pin, net in sorted(set(pins)):
            base = self.value(net)
            for names in sets:
                clear = Builder(self.literals, None, mask, {}, None).value_of(names)
                for mode, new_value in (("or", base | clear), ("and_not", base & ~clear & mask)):
                    if instance == self.response_instance:
                        ok = new_value == target
                    else:
                        ok = self.check_pin_change(instance, pin, new_value, {(self.response_instance, "D"): target})
                    if ok:
                        found.append((instance, pin, net, mode, names))
        self.log(f"response: {len(found)} pins in the cone of {RESPONSE}/D can take the gate")
        return found

    # CHOICE
    def site_requests(self, counter_choice, response_choice, counter_options, root=None):
        """Pin moves and the values of their new nets, for one combination of choices."""
        mask = self.mask
        requests = []    # (label, [(instance, pin, old net)], base value, literal names, positive)
        modified = set()
        for (net, positive, groups, _), (kind, owner, detail) in zip(counter_options, counter_choice):
            for counter in COUNTERS:
                if not groups.get(counter):
                    continue
                if kind == "owner" and counter == owner or kind == "split" and counter not in owner:
                    continue
                names = self.clear_values[counter][0]
                requests.append((f"{counter.split('.')[1]} loads of {net}",
                                 [(instance, pin, net) for instance, pin in groups[counter]],
                                 self.value(net) if positive else ~self.value(net) & mask, names, positive))
            if kind == "owner":
                instance, pin, input_net, mode = detail
                names = self.clear_values[owner][0]
                base = self.value(input_net)
                requests.append((f"driver of {net} for {owner.split('.')[1]}", [(instance, pin, input_net)],
                                 base if mode == "or" else ~base & mask, names, mode == "or"))
                modified |= {net} | {n for gate in self.graph.fanout_gates({instance})
                                     for n in [self.output_net(gate)] if n}
        if root:
            names = self.clear_values[root["owner"]][0]
            base = self.value(root["input_net"])
            requests.append((f"input {root['pin']} of {root['gate']} for {root['owner'].split('.')[1]}",
                             [(root["gate"], root["pin"], root["input_net"])],
                             base if root["mode"] == "or" else ~base & mask, names, root["mode"] == "or"))
            modified |= {root["net"]} | {n for gate in self.graph.fanout_gates({root["gate"]})
                                         for n in [self.output_net(gate)] if n}
        instance, pin, net, mode, names = response_choice
        base = self.value(net)
        requests.append(("response", [(instance, pin, net)], base if mode == "or" else ~base & mask, names,
                         mode == "or"))
        if instance != self.response_instance:
            modified |= {n for gate in self.graph.fanout_gates({instance}) for n in [self.output_net(gate)] if n}
        return requests, modified

    def output_net(self, instance):
        master, pins = self.graph.cells[instance]
        for pin, nets in pins.items():
            if self.graph.driver.get(nets[0]) == (instance, pin):
                return nets[0]
        return None

    def solve(self, requests, modified, root=None):
        """Gate trees for the requests. One builder serves every combination with the same
        excluded nets and root, so that requests alike share their trees. A new net with many
        loads is driven through a spare buffer, or by the inverter that it ends in."""
        mask = self.mask
        if not hasattr(self, "builders"):
            self.products = {}
            self.builders = {}
        roots = ()
        if root:
            roots = ((self.value(root["net"]), root["kind"], root["inputs"], root["pin"],
                      self.value(root["input_net"]), root["mode"], root["inverted"]),)
        key = (frozenset(modified), root["gate"] + root["pin"] if root else "")
        if key not in self.builders:
            self.builders[key] = Builder(self.literals, self.make_pool(modified), mask, self.products, self.arrival,
                                         roots=roots)
        builder = self.builders[key]
        trees = []
        for label, pins, base, names, positive in requests:
            result = builder.site(base, names, positive)
            if result is None:
                return None
            node = result[1]
            if len(pins) > DRIVE_LOADS and node[0] != "INV":
                node = ("BUF4", node, ("tag", label))
            trees.append((label, pins, node))
        return self.buffer_taps(trees, requests)

    def buffer_taps(self, trees, requests):
        """A net with little slack that several spares tap feeds the spares of the requests
        whose pins have little slack directly, and the others through one spare buffer."""
        critical = []
        for label, pins, node in trees:
            slacks = [self.pin_slack.get((instance, pin), (UNKNOWN_SLACK_PS, 0.0))[0] for instance, pin, _ in pins]
            critical.append(label.startswith("input ") or min(slacks) < BUFFER_TAP_SCORE)
        first = {}
        for index in sorted(range(len(trees)), key=lambda index: not critical[index]):
            for gate in gates_of(trees[index][2], []):
                for child in gate[1:]:
                    if child[0] == "net" and self.tap_score(child[1]) < BUFFER_TAP_SCORE:
                        first.setdefault(child[1], set())
                        if critical[index]:
                            first[child[1]].add(gate)
        if not first:
            return trees

        def rewrite(node, keep):
            if node[0] == "net":
                return node
            children = []
            for child in node[1:]:
                if child[0] == "tag":
                    children.append(child)
                elif child[0] == "net" and child[1] in keep and node not in keep[child[1]]:
                    children.append(("BUF", child))
                else:
                    children.append(rewrite(child, keep))
            return (node[0], *children)

        counts = Counter(child[1] for _, _, node in trees for gate in gates_of(node, [])
                         for child in gate[1:] if child[0] == "net" and child[1] in first)
        shared = {net for net, count in counts.items() if count > 1}
        if not shared:
            return trees
        keep = {net: gates for net, gates in first.items() if net in shared}
        return [(label, pins, rewrite(node, keep)) for label, pins, node in trees]

    def tree_gates(self, trees):
        gates = []
        for _, _, node in trees:
            for gate in gates_of(node, []):
                if gate not in gates:
                    gates.append(gate)
        return gates

    def choose(self):
        """Every buildable combination of sites, cheapest first: four points a spare, one a moved
        pin, and the estimated slack that the changed paths lose below a margin."""
        counter_options, counter_targets = self.counter_options()
        response = self.response_options()
        if not response:
            raise SystemExit(f"plan: no pin in the cone of {RESPONSE}/D takes the response gate")
        available = Counter(row["kind"] for row in self.spares)
        combinations = [(None, choice) for choice in itertools.product(*[entry[3] for entry in counter_options])]
        for root in self.roots:
            other = frozenset(counter for counter in COUNTERS if counter != root["owner"])
            forced = [[("split", other, None)] if entry in root["leaves"] else entry[3] for entry in counter_options]
            combinations.extend((root, choice) for choice in itertools.product(*forced))
        reasons = Counter()
        found = []
        for root, counter_choice in combinations:
            for response_choice in response:
                requests, modified = self.site_requests(counter_choice, response_choice, counter_options, root)
                moved = [pin for _, pins, _, _, _ in requests for pin in pins]
                problems = self.trim_problems(moved)
                if problems:
                    reasons[problems[0]] += 1
                    continue
                trees = self.solve(requests, modified, root)
                if trees is None:
                    reasons["no gate tree"] += 1
                    continue
                gates = self.tree_gates(trees)
                kinds = Counter(gate[0] for gate in gates)
                if any(kinds[kind] > available[kind] for kind in kinds):
                    reasons["too few spares of a kind"] += 1
                    continue
                penalty = self.timing_penalty(trees, gates, requests, root)
                found.append(((4 * len(gates) + len(moved) + penalty, len(gates), len(moved), len(found)), trees))
        if not found:
            for reason, count in reasons.most_common(5):
                self.log(f"  {count} combinations: {reason}")
            raise SystemExit("plan: no combination of sites could be built from the spares")
        self.log(f"{len(found)} buildable combinations of sites")
        if self.options.require:
            found = [entry for entry in found if any(self.options.require in label for label, _, _ in entry[1])]
            if not found:
                raise SystemExit(f"plan: no combination has a site like {self.options.require}")
        ranked = sorted(found, key=lambda entry: entry[0])
        shown = ranked[:5] + [entry for entry in ranked if any(label.startswith("input ") for label, _, _ in entry[1])][:3]
        for cost, trees in shown:
            self.log(f"  cost {cost[0]:.0f}: {cost[1]} spares, {cost[2]} pins moved, sites "
                     + ", ".join(label for label, _, _ in trees))
        return ranked, counter_targets

    def timing_penalty(self, trees, gates, requests, root):
        """Estimated slack below 20 ps at the tapped nets and at the moved pins, a point a ps."""
        penalty = 0.0
        taps = {child[1] for gate in gates for child in gate[1:] if child[0] == "net"}
        for net in taps:
            penalty += max(0.0, 20.0 - self.tap_score(net))
        for label, pins, node in trees:
            arrival = self.arrival(node)
            for instance, pin, _ in pins:
                slack, before = self.pin_slack.get((instance, pin), (UNKNOWN_SLACK_PS, 0.0))
                if not before:
                    continue
                distance = self.distance_um(instance)
                after = arrival + WIRE_PS_PER_UM * distance
                penalty += max(0.0, 20.0 - (slack + before - after))
        return penalty

    def arrival(self, node):
        """Estimated arrival at a node's output: the start's arrival at each tapped net, the
        wire to the cluster and a fixed delay for each spare."""
        if node[0] == "net":
            driver = self.graph.driver.get(node[1])
            if driver is None or driver[0] == "port":
                return UNKNOWN_ARRIVAL_PS
            before = self.pin_slack.get(driver, (0.0, UNKNOWN_ARRIVAL_PS))[1]
            score = self.tap_score(node[1])
            slack = self.pin_slack.get(driver, (UNKNOWN_SLACK_PS, 0.0))[0]
            return before + max(0.0, slack - score) + WIRE_PS_PER_UM * self.net_distance.get(node[1], 0.0) / 1000.0
        return max(self.arrival(child) for child in node[1:] if child[0] != "tag") + SPARE_PS[node[0]]

    def distance_um(self, instance):
        if instance not in self.design.components:
            return 0.0
        x, y = self.location(instance)
        return (abs(x - self.regs_centre[0]) + abs(y - self.regs_centre[1])) / 1000.0

    def trim_problems(self, moved):
        """Moved pins whose old net has shapes on M5 or above must leave it by trimming alone."""
        by_net = defaultdict(list)
        for instance, pin, net in moved:
            by_net[net].append((instance, pin))
        problems = []
        for net, pins in by_net.items():
            if not self.has_upper(net):
                continue
            key = (net, tuple(sorted(pins)))
            if not hasattr(self, "trims"):
                self.trims = {}
            if key not in self.trims:
                entry = self.design.nets[net]
                kept = [pin for pin in entry.pins if pin not in pins]
                try:
                    self.trims[key] = layout.trim(self.technology, self.design, entry, kept, pins)[1]
                except ValueError as error:
                    self.trims[key] = [str(error)]
            problems.extend(self.trims[key])
        return problems

    # BUFFER BYPASS
    # A load of a buffered clear whose start slack is below the bypass slack moves to the
    # buffer's input, which carries the same value after the patch, so that its path leaves
    # out the buffer's delay that the patch's own delay has used up. The input must have no
    # shape on M5 or above, and the load's leaving must trim its old net cleanly.
    def bypasses(self, trees):
        moved = {(instance, pin) for _, pins, _ in trees for instance, pin, _ in pins}
        found = []
        for net in self.leaf_nets:
            driver = self.graph.driver.get(net)
            if driver is None or driver[0] == "port" or not re.match(r"^BUF", self.graph.cells[driver[0]][0]):
                continue
            inputs = self.graph.input_pins(driver[0])
            if len(inputs) != 1 or self.has_upper(inputs[0][1]):
                continue
            source = inputs[0][1]
            for instance, pin in self.graph.loads.get(net, []):
                slack = self.pin_slack.get((instance, pin), (UNKNOWN_SLACK_PS, 0.0))[0]
                if (instance, pin) in moved or slack >= BYPASS_SLACK_PS:
                    continue
                if self.trim_problems([(instance, pin, net)]):
                    continue
                found.append((f"bypass of {driver[0]}", [(instance, pin, net)], ("net", source)))
        return found

    # ASSIGNMENT
    def assign(self, trees):
        gates = self.tree_gates(trees)
        free = defaultdict(list)
        for row in self.spares:
            free[row["kind"]].append(row)
        cluster_distance = {name: abs(x - self.regs_centre[0]) + abs(y - self.regs_centre[1])
                            for name, (x, y) in self.clusters.items()}
        net_names = {}
        taken = set()
        for label, pins, node in trees:
            if node in net_names:
                continue
            stem = "counter_clear_" + re.sub(r"[^A-Za-z0-9]+", "_", " ".join(label.split(" ")[:2])).strip("_")
            name = stem
            number = 1
            while name in taken:
                number += 1
                name = f"{stem}_{number}"
            taken.add(name)
            net_names[node] = name
        counter = Counter()
        for gate in gates:
            if gate not in net_names:
                counter[gate[0]] += 1
                net_names[gate] = f"counter_clear_{gate[0].lower()}_{counter[gate[0]]}"
        assignment = {}
        for gate in gates:
            points = []
            for child in gate[1:]:
                if child[0] == "net":
                    driver = self.graph.driver.get(child[1])
                    if driver and driver[0] in self.design.components:
                        points.append(self.location(driver[0]))
            for label, pins, node in trees:
                if node == gate:
                    points.extend(self.location(instance) for instance, _, _ in pins if instance in self.design.components)
            if not points:
                points = [self.regs_centre]
            x = sum(point[0] for point in points) / len(points)
            y = sum(point[1] for point in points) / len(points)
            choices = free[gate[0]]
            if not choices:
                raise SystemExit(f"plan: no spare {gate[0]} left")
            row = min(choices, key=lambda row: (cluster_distance[row["cluster"]],
                                                abs(float(row["x_um"]) * 1000 - x) + abs(float(row["y_um"]) * 1000 - y)))
            choices.remove(row)
            assignment[gate] = row
        return gates, assignment, net_names

    # VERIFICATION
    def verify(self, trees, gates, assignment, net_names, counter_targets):
        """Simulates the patched connections: the counters, the response and every end their gates reach."""
        graph = self.graph
        mask = self.mask
        def value_of(node):
            return node_value(node, self.value, mask)

        overrides = {}
        repoints = {}
        for label, pins, node in trees:
            if label.startswith("bypass "):
                for instance, pin, _ in pins:
                    repoints[(instance, pin)] = node[1]
                continue
            value = value_of(node)
            for instance, pin, _ in pins:
                overrides[(instance, pin)] = value
        touched = set(overrides) | set(repoints)
        changed = graph.fanout_gates({instance for instance, _ in touched})
        ends = graph.endpoints_after({instance for instance, _ in touched if graph.netlist.kind(instance) == "gate"})
        ends |= {(instance, pin, dict(graph.input_pins(instance))[pin]) for instance, pin in touched
                 if graph.netlist.kind(instance) != "gate"}
        anyclear = self.clear_values[COUNTERS[0]][1] | self.clear_values[COUNTERS[1]][1]
        targets = dict(counter_targets)
        targets[(self.response_instance, "D")] = self.value(self.response_net) & ~anyclear & mask
        failures = []
        ends = sorted(ends)
        values = graph.evaluate([net for _, _, net in ends], changed, overrides, repoints)
        after = {}
        for (instance, pin, net), value in zip(ends, values):
            value = overrides.get((instance, pin), value)
            after[(instance, pin)] = value
            if value != targets.get((instance, pin), self.value(net)):
                failures.append(f"{instance}/{pin}")
        for key in targets:
            if key not in after:
                failures.append(f"{key[0]}/{key[1]} is not reached by the patch")
        # The clear of each counter forces every bit of it to 0.
        for counter, counter_ends in self.counter_ends.items():
            clear = self.clear_values[counter][1]
            for instance, pin, net in counter_ends:
                value = after.get((instance, pin), self.value(net))
                if value & clear:
                    failures.append(f"{instance}/{pin} is not cleared by the clear of {counter}")
        return ends, failures

    def run(self):
        self.read_spares()
        self.anchors()
        candidates, counter_targets = self.choose()
        tried = 0
        for cost, trees in candidates:
            tried += 1
            trees = trees + self.bypasses(trees)
            gates, assignment, net_names = self.assign(trees)
            ends, failures = self.verify(trees, gates, assignment, net_names, counter_targets)
            if not failures:
                break
            if tried == 1:
                self.log(f"cheapest combination fails in simulation at {len(failures)} ends, such as {failures[0]}")
            if tried >= 200:
                break
        if failures:
            for failure in failures[:20]:
                self.log(f"  wrong: {failure}")
            raise SystemExit(f"plan: FAIL, none of the {tried} cheapest combinations gives the new function")
        moved = sum(len(pins) for _, pins, _ in trees)
        self.log(f"combination {tried} of {len(candidates)}: {len(gates)} spares and {moved} pins moved; "
                 f"simulation of the patch: {len(ends)} ends reached, all right")
        self.write(trees, gates, assignment, net_names)

    # OUTPUT
    def write(self, trees, gates, assignment, net_names):
        def net_of(node):
            return node[1] if node[0] == "net" else net_names[node]

        def name_of(net):
            value = self.value(net)
            for name, literal in self.literals.items():
                if value == literal:
                    return name
            return net

        known = {}
        clears = {counter.split(".")[-1].removesuffix("_q"): self.clear_values[counter][1] for counter in COUNTERS}
        for short, clear in clears.items():
            known[f"clear_{short}"] = clear
        olds = [self.response_net] + [old for _, pins, _ in trees for _, _, old in pins]
        for old in olds:
            for short, clear in clears.items():
                known.setdefault(f"{name_of(old)} | clear_{short}", self.value(old) | clear)
                known.setdefault(f"{name_of(old)} & ~clear_{short}", self.value(old) & ~clear & self.mask)
            anyclear = reduce(lambda left, right: left | right, clears.values())
            known.setdefault(f"{name_of(old)} & ~clear", self.value(old) & ~anyclear & self.mask)

        lines = []
        used = []
        rows = []
        for gate in gates:
            row = assignment[gate]
            spare = row["instance"]
            used.append(spare)
            lines.append(f"spare {{{spare}}} {row['kind']} {{{row['master']}}}")
            output = net_names[gate]
            lines.append(f"net {{{output}}}")
            inputs = []
            children = [child for child in gate[1:] if child[0] != "tag"]
            # Of two inputs that may swap, the later one takes the faster pin, B.
            if gate[0] in ("NAND2", "NOR2", "XOR2") and self.arrival(children[0]) > self.arrival(children[1]):
                children = [children[1], children[0]]
            for pin, child in zip(SPARE_PINS[gate[0]], children):
                net = net_of(child)
                lines.append(f"connect {{{spare}}} {pin} {{{net}}}")
                inputs.append(f"{pin}={net}")
            lines.append(f"connect {{{spare}}} {OUTPUT_PIN[gate[0]]} {{{output}}}")
            rows.append((spare, gate[0], self.describe(gate, known), " ".join(inputs), output))
        moved_count = 0
        moves = []
        for label, pins, node in trees:
            net = net_of(node)
            for instance, pin, old in pins:
                lines.append(f"move {{{instance}}} {pin} {{{old}}} {{{net}}}")
                moves.append((label, instance, pin, old, net))
                moved_count += 1
        with open(self.options.plan, "w") as handle:
            handle.write("\n".join(lines) + "\n")

        kinds = Counter(row[1] for row in rows)
        old_nets = sorted({old for *_, old, _ in moves} | {net_of(child) for gate in gates for child in gate[1:]
                                                           if child[0] == "net"})
        with open(self.options.report, "w") as handle:
            handle.write("\n".join(self.lines) + "\n\n")
            handle.write("spare\tkind\tfunction\tinputs\toutput\n")
            for row in rows:
                handle.write("\t".join(row) + "\n")
            handle.write("\nsite\tpin\told net\tnew net\n")
            for label, instance, pin, old, net in moves:
                handle.write(f"{label}\t{instance}/{pin}\t{old}\t{net}\n")
            handle.write("\nfigure\tvalue\n")
            for kind in sorted(kinds):
                handle.write(f"spares_{kind}\t{kinds[kind]}\n")
            handle.write(f"spares_used\t{len(rows)}\n")
            handle.write(f"pins_moved\t{moved_count}\n")
            handle.write(f"nets_new\t{len(gates)}\n")
            handle.write(f"nets_existing_changed\t{len(old_nets)}\n")
        self.log(f"{len(rows)} spares ({', '.join(f'{kinds[kind]} {kind}' for kind in sorted(kinds))}), "
                 f"{moved_count} pins moved")

    def describe(self, gate, known):
        value = node_value(gate, self.value, self.mask)
        for inverted in (False, True):
            target = ~value & self.mask if inverted else value
            if not target:
                continue
            terms = {}
            for name, literal in self.literals.items():
                if not target & ~literal:
                    terms[name] = literal
                elif not target & literal:
                    terms["~" + name] = ~literal & self.mask
            # Derived literals such as index_odd go first, so the product keeps the register bits.
            for name in sorted(terms, key=lambda name: "_" not in name):
                rest = [literal for other, literal in terms.items() if other != name]
                if rest and reduce(lambda left, right: left & right, rest) == target:
                    del terms[name]
            if terms and reduce(lambda left, right: left & right, terms.values()) == target:
                product = " & ".join(sorted(terms, key=lambda name: name.lstrip("~")))
                if not inverted:
                    return product
                return f"~({product})" if len(terms) > 1 else product.removeprefix("~")
        for name, named in known.items():
            if value == named:
                return name
            if value == ~named & self.mask:
                return f"~({name})" if "&" in name or "|" in name else f"~{name}"
        return gate[0]

if __name__ == "__main__":
    main()
