#!/usr/bin/env python3
import argparse
import csv
import math
import os
import re
import sys

# TARGETS
CLUSTER_RADIUS = 6.0     # um, from each spare or tie cell to its cluster's centre
TIE_LOADS = 8            # spare inputs on one tie net
TIE_REACH = 10.0         # um, from a tie cell to each of its loads
SPARE_REACH = 30.0       # um, from every standard cell to the nearest spare of each kind
PLACE_TOLERANCE = 0.01   # um, between a cell's centre in the DEF and in spares.tsv

KIND_MASTERS = {
    "INV": "INVx2", "BUF": "BUFx2", "BUF4": "BUFx4", "HB": "HB1xp67",
    "NAND2": "NAND2x1", "NOR2": "NOR2x1", "AOI21": "AOI21x1", "OAI21": "OAI21x1", "XOR2": "XOR2x1",
    "SDFH": "SDFHx1", "ICG": "ICGx1", "TIEHI": "TIEHIx1", "TIELO": "TIELOx1", "TIE": "TIELOx1",
}
MASTER_SUFFIX = "_ASAP7_75t_L"
SPARES_COLUMNS = ["instance", "master", "kind", "role", "cluster", "x_um", "y_um"]
CLUSTERS_COLUMNS = ["cluster", "region", "x_um", "y_um"]

PHYSICAL = re.compile(r"^(TAPCELL|DECAP|FILLER)")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
SHOWN = 12


class CheckError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def escape(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise CheckError(f"can't read {path}: {error.strerror}")


# LEF
class Cells:
    """Size, class and pin directions of every macro in the LEF files."""

    def __init__(self, paths):
        self.masters = {}
        for path in paths:
            text = read_text(path)
            for name, body in re.findall(r"^\s*MACRO\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
                size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
                if not size:
                    raise CheckError(f"{path}: {name} has no SIZE")
                found = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
                pins = {}
                for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                    direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
                    use = re.search(r"USE\s+(\w+)", pin_body)
                    pins[pin] = (direction.group(1) if direction else "INPUT",
                                 use.group(1) if use else "SIGNAL")
                self.masters[name] = {"width": float(size.group(1)), "height": float(size.group(2)),
                                      "class": " ".join(found.group(1).split()) if found else "",
                                      "pins": pins}

    def master(self, name):
        if name not in self.masters:
            raise CheckError(f"no LEF gives the cell {name}")
        return self.masters[name]

    def pins(self, name, direction):
        return [pin for pin, (pin_direction, use) in self.master(name)["pins"].items()
                if pin_direction == direction and use not in ("POWER", "GROUND")]


# DEF
class Component:
    __slots__ = ("name", "master", "status", "x", "y", "orient")

    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.status = "UNPLACED"
        self.x = self.y = 0
        self.orient = "N"


COMPONENT_ARGUMENTS = {"SOURCE": 1, "WEIGHT": 1, "REGION": 1, "EEQMASTER": 1, "ROUTEHALO": 3,
                       "MASKSHIFT": 1, "GENERATE": 2, "FOREIGN": 5}
NET_KEYWORDS = {"USE", "ROUTED", "FIXED", "COVER", "NOSHIELD", "SOURCE", "WEIGHT", "PROPERTY", "ORIGINAL",
                "PATTERN", "NONDEFAULTRULE", "SHIELDNET", "VPIN", "SUBNET", "XTALK", "ESTCAP", "FREQUENCY",
                "FIXEDBUMP"}


class Design:
    """The components, pins and nets of one DEF, every statement of those sections read."""

    def __init__(self, path):
        self.path = path
        text = read_text(path)
        found = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
        units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
        if not (found and units):
            raise CheckError(f"{path}: no DESIGN or UNITS")
        self.design = found.group(1)
        self.dbu = int(units.group(1))
        self.components = {}
        self.ports = {}
        self.nets = {}
        self.parse_components(self.section(text, "COMPONENTS"))
        self.parse_pins(self.section(text, "PINS"))
        self.parse_nets(self.section(text, "NETS"))

    def section(self, text, name):
        found = re.search(rf"^\s*{name}\s+(\d+)\s*;(.*?)^\s*END\s+{name}\b", text, re.M | re.S)
        if not found:
            raise CheckError(f"{self.path}: no complete {name} section")
        statements = found.group(2).split(";")
        if statements[-1].strip():
            raise CheckError(f"{self.path}: {name} ends without a semicolon: {statements[-1].strip()[:80]}")
        statements = statements[:-1]
        if len(statements) != int(found.group(1)):
            raise CheckError(f"{self.path}: {name} announces {found.group(1)} statements and holds {len(statements)}")
        return statements

    def unparsed(self, section, statement):
        text = " ".join(statement.split())
        raise CheckError(f"{self.path}: unparsed line in {section}: {text[:120]}")

    def parse_components(self, statements):
        for statement in statements:
            tokens = statement.split()
            if len(tokens) < 3 or tokens[0] != "-":
                self.unparsed("COMPONENTS", statement)
            component = Component(unescape(tokens[1]), tokens[2])
            index = 3
            try:
                while index < len(tokens):
                    if tokens[index] != "+":
                        self.unparsed("COMPONENTS", statement)
                    keyword = tokens[index + 1]
                    index += 2
                    if keyword in ("PLACED", "FIXED", "FIRM", "COVER"):
                        if tokens[index] != "(" or tokens[index + 3] != ")":
                            self.unparsed("COMPONENTS", statement)
                        component.status = keyword
                        component.x = int(tokens[index + 1])
                        component.y = int(tokens[index + 2])
                        component.orient = tokens[index + 4]
                        index += 5
                    elif keyword == "UNPLACED":
                        component.status = keyword
                    elif keyword == "HALO":
                        index += 5 if tokens[index] == "SOFT" else 4
                    elif keyword == "PROPERTY":
                        index += 2
                    elif keyword in COMPONENT_ARGUMENTS:
                        index += COMPONENT_ARGUMENTS[keyword]
                    else:
                        self.unparsed("COMPONENTS", statement)
            except (IndexError, ValueError):
                self.unparsed("COMPONENTS", statement)
            if index != len(tokens):
                self.unparsed("COMPONENTS", statement)
            self.components[component.name] = component

    def parse_pins(self, statements):
        for statement in statements:
            tokens = statement.split()
            if len(tokens) < 2 or tokens[0] != "-":
                self.unparsed("PINS", statement)
            direction = tokens[tokens.index("DIRECTION") + 1] if "DIRECTION" in tokens else "INPUT"
            self.ports[unescape(tokens[1])] = direction

    def parse_nets(self, statements):
        for statement in statements:
            head, _, tail = statement.partition(" + ")
            tokens = head.split()
            if len(tokens) < 2 or tokens[0] != "-" or (len(tokens) - 2) % 4:
                self.unparsed("NETS", statement)
            connections = []
            for index in range(2, len(tokens), 4):
                if tokens[index] != "(" or tokens[index + 3] != ")":
                    self.unparsed("NETS", statement)
                connections.append((unescape(tokens[index + 1]), tokens[index + 2]))
            keywords = re.findall(r"(?:^|\s)\+\s+(\S+)", "+ " + tail) if tail else []
            if any(keyword not in NET_KEYWORDS for keyword in keywords):
                self.unparsed("NETS", statement)
            use = "SIGNAL"
            found = re.search(r"(?:^|\s)\+\s+USE\s+(\S+)", "+ " + tail) if tail else None
            if found:
                use = found.group(1)
            self.nets[unescape(tokens[1])] = {"connections": connections, "use": use}

    def um(self, value):
        return value / self.dbu


# TABLES
def read_table(path, columns):
    text = read_text(path)
    rows = list(csv.reader(text.splitlines(), delimiter="\t"))
    if not rows or rows[0] != columns:
        raise CheckError(f"{path}: the header is not {' '.join(columns)}")
    table = []
    for number, row in enumerate(rows[1:], start=2):
        if not row:
            continue
        if len(row) != len(columns):
            raise CheckError(f"{path} line {number}: {len(row)} columns, not {len(columns)}")
        entry = dict(zip(columns, row))
        try:
            entry["x_um"] = float(entry["x_um"])
            entry["y_um"] = float(entry["y_um"])
        except ValueError:
            raise CheckError(f"{path} line {number}: the centre is not a number")
        table.append(entry)
    if not table:
        raise CheckError(f"{path}: no rows")
    return table


class Output:
    def __init__(self):
        self.lines = []
        self.misses = 0

    def line(self, text=""):
        print(text)
        self.lines.append(text)

    def judge(self, passed, text):
        self.line(f"  {'ok  ' if passed else 'MISS'} {text}")
        if not passed:
            self.misses += 1
        return passed

    def misses_of(self, header, found):
        """One verdict for a group of faults, with the first few of them."""
        self.judge(not found, f"{header}: {len(found)} fault{'s' if len(found) > 1 else ''}" if found else header)
        for text in found[:SHOWN]:
            self.line(f"       {text}")
        if len(found) > SHOWN:
            self.line(f"       and {len(found) - SHOWN} more")


class Spares:
    def __init__(self, options, output):
        self.options = options
        self.output = output
        self.cells = Cells(options.lef)
        self.design = Design(options.def_file)
        self.clusters = {}
        for row in read_table(options.clusters, CLUSTERS_COLUMNS):
            if row["cluster"] in self.clusters:
                raise CheckError(f"{options.clusters}: cluster {row['cluster']} is listed twice")
            self.clusters[row["cluster"]] = row
        self.rows = {}
        for row in read_table(options.spares, SPARES_COLUMNS):
            if row["instance"] in self.rows:
                raise CheckError(f"{options.spares}: {row['instance']} is listed twice")
            self.rows[row["instance"]] = row
        self.spares = {name: row for name, row in self.rows.items() if row["role"] == "spare"}
        self.ties = {name: row for name, row in self.rows.items() if row["role"] == "tie"}
        self.kinds = sorted({row["kind"] for row in self.spares.values()})
        self.roots = {}
        self.pin_net = {}
        for net, entry in self.design.nets.items():
            for instance, pin in entry["connections"]:
                self.pin_net[(instance, pin)] = net

    # GEOMETRY
    def centre(self, component):
        master = self.cells.master(component.master)
        width, height = master["width"], master["height"]
        if component.orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        return (self.design.um(component.x) + width / 2, self.design.um(component.y) + height / 2)

    def drivers(self, net):
        found = []
        for instance, pin in self.design.nets[net]["connections"]:
            if instance == "PIN":
                if self.design.ports.get(pin) == "INPUT":
                    found.append((instance, pin))
            elif instance in self.design.components:
                master = self.design.components[instance].master
                if self.cells.master(master)["pins"].get(pin, ("",))[0] == "OUTPUT":
                    found.append((instance, pin))
        return found

    # SUMMARY
    def summary(self):
        out = self.output
        out.line(f"{self.design.design}: {len(self.spares)} spares and {len(self.ties)} tie cells "
                 f"in {len(self.clusters)} clusters ({self.options.spares})")
        out.line()
        out.line("SPARES BY KIND")
        for kind in self.kinds:
            count = sum(1 for row in self.spares.values() if row["kind"] == kind)
            out.line(f"  {kind:6s} {count:4d}  {KIND_MASTERS.get(kind, '?')}{MASTER_SUFFIX}")
        out.line()
        out.line("SPARES BY CLUSTER")
        for name, cluster in sorted(self.clusters.items()):
            members = [row for row in self.rows.values() if row["cluster"] == name]
            spares = sum(1 for row in members if row["role"] == "spare")
            out.line(f"  {name:6s} {cluster['region']:12s} ({cluster['x_um']:8.3f} {cluster['y_um']:8.3f})  "
                     f"{spares:3d} spares, {len(members) - spares} tie cells")

    # TABLE AGAINST THE DEF
    def placement(self):
        out = self.output
        out.line()
        out.line("PLACEMENT")
        wanted = set(self.options.kinds or [])
        out.judge(wanted <= set(self.kinds), f"kinds listed: {' '.join(self.kinds)}"
                  + (f"; missing {' '.join(sorted(wanted - set(self.kinds)))}" if wanted - set(self.kinds) else ""))
        names = []
        missing = []
        wrong = []
        far = []
        for name, row in sorted(self.rows.items()):
            kind = row["kind"]
            if row["role"] not in ("spare", "tie") or (row["role"] == "tie") != (kind == "TIE"):
                names.append(f"{name}: role {row['role']} with kind {kind}")
                continue
            if kind not in KIND_MASTERS:
                names.append(f"{name}: unknown kind {kind}")
                continue
            if row["cluster"] not in self.clusters:
                names.append(f"{name}: cluster {row['cluster']} is not in {self.options.clusters}")
                continue
            pattern = rf"spare_{re.escape(row['cluster'])}_" + (r"tie\d+" if kind == "TIE" else rf"{kind}_\d+")
            if not re.fullmatch(pattern, name):
                names.append(f"{name}: not a name of kind {kind} in cluster {row['cluster']}")
            if row["master"] != KIND_MASTERS[kind] + MASTER_SUFFIX:
                names.append(f"{name}: master {row['master']} in the table, not {KIND_MASTERS[kind]}{MASTER_SUFFIX}")

            component = self.design.components.get(name)
            if component is None:
                missing.append(f"{name}: not in the DEF")
                continue
            if component.master != row["master"]:
                wrong.append(f"{name}: {component.master} in the DEF, {row['master']} in the table")
                continue
            if component.status != "FIXED":
                wrong.append(f"{name}: {component.status}, not FIXED")
            x, y = self.centre(component)
            if math.hypot(x - row["x_um"], y - row["y_um"]) > PLACE_TOLERANCE:
                wrong.append(f"{name}: centre ({x:.3f} {y:.3f}) in the DEF, ({row['x_um']:.3f} {row['y_um']:.3f}) "
                             "in the table")
            cluster = self.clusters[row["cluster"]]
            distance = math.hypot(x - cluster["x_um"], y - cluster["y_um"])
            if distance > CLUSTER_RADIUS:
                far.append(f"{name}: {distance:.2f} um from the centre of {row['cluster']}")
        out.misses_of("names, kinds, masters and clusters agree in the table", names)
        out.misses_of(f"all {len(self.rows)} spares and tie cells are components of the DEF", missing)
        out.misses_of(f"masters, FIXED, centres within {PLACE_TOLERANCE:g} um of the table", wrong)
        out.misses_of(f"each within {CLUSTER_RADIUS:g} um of its cluster's centre", far)

    # CONNECTIONS
    def tie_of(self, net, cluster):
        """The tie cell of the cluster that alone drives the net, or None."""
        drivers = self.drivers(net)
        if len(drivers) != 1:
            return None
        instance = drivers[0][0]
        row = self.ties.get(instance)
        return instance if row and row["cluster"] == cluster else None

    def trace_back(self, net):
        """Follows a net up through buffers and inverters: the driver where that ends, and the inversions."""
        inversions = 0
        seen = set()
        while net not in seen:
            seen.add(net)
            drivers = self.drivers(net)
            if len(drivers) != 1:
                return None, inversions
            instance, pin = drivers[0]
            if instance == "PIN":
                return ("PIN", pin), inversions
            master = self.design.components[instance].master
            if not (BUFFER.match(master) or INVERTER.match(master)) or (instance, "A") not in self.pin_net:
                return (instance, master), inversions
            if INVERTER.match(master):
                inversions += 1
            net = self.pin_net[(instance, "A")]
        return None, inversions

    def connections(self):
        out = self.output
        out.line()
        out.line("CONNECTIONS")
        present = {name for name in self.rows if name in self.design.components}
        inputs = []
        outputs = []
        flops = []
        tie_faults = []
        tie_nets = {}

        for name, row in sorted(self.ties.items()):
            if name not in present:
                continue
            master = self.design.components[name].master
            pins = self.cells.pins(master, "OUTPUT")
            net = self.pin_net.get((name, pins[0])) if pins else None
            if net is None:
                tie_faults.append(f"{name}: its output drives no net")
                continue
            tie_nets[net] = name
            if net != f"{name}_net":
                tie_faults.append(f"{name}: drives {net}, not {name}_net")
            others = [connection for connection in self.design.nets[net]["connections"]
                      if connection != (name, pins[0])]
            drivers = [connection for connection in self.drivers(net) if connection != (name, pins[0])]
            for instance, pin in drivers:
                tie_faults.append(f"{name}: {instance} {pin} drives its net as well")
            loads = [connection for connection in others if connection not in drivers]
            if len(loads) > TIE_LOADS:
                tie_faults.append(f"{name}: {len(loads)} loads, more than {TIE_LOADS}")
            here = self.centre(self.design.components[name])
            for instance, pin in loads:
                spare = self.spares.get(instance)
                if spare is None or spare["cluster"] != row["cluster"] or instance not in present:
                    tie_faults.append(f"{name}: drives {instance} {pin}, not a spare of {row['cluster']}")
                    continue
                there = self.centre(self.design.components[instance])
                distance = math.hypot(here[0] - there[0], here[1] - there[1])
                if distance > TIE_REACH:
                    tie_faults.append(f"{name}: load {instance} {pin} is {distance:.2f} um away")

        flop_count = 0
        for name, row in sorted(self.spares.items()):
            if name not in present:
                continue
            master = self.design.components[name].master
            cluster = row["cluster"]
            if row["kind"] == "SDFH":
                flops.extend(self.flop(name, cluster))
                flop_count += 1
                continue
            for pin in self.cells.pins(master, "INPUT"):
                net = self.pin_net.get((name, pin))
                if net is None:
                    inputs.append(f"{name} {pin}: on no net")
                elif self.tie_of(net, cluster) is None:
                    inputs.append(f"{name} {pin}: on {net}, which no tie cell of {cluster} drives alone")
            for pin in self.cells.pins(master, "OUTPUT"):
                net = self.pin_net.get((name, pin))
                if net is not None and len(self.design.nets[net]["connections"]) > 1:
                    others = [f"{instance} {other}" for instance, other in self.design.nets[net]["connections"]
                              if instance != name]
                    outputs.append(f"{name} {pin}: on {net} with {', '.join(others[:3])}")

        out.misses_of(f"{len(tie_nets)} tie nets of at most {TIE_LOADS} loads, each a spare of the cluster "
                      f"within {TIE_REACH:g} um", tie_faults)
        out.misses_of("every spare gate input on a tie net of its cluster", inputs)
        out.misses_of("every spare gate output open", outputs)
        out.misses_of(f"{flop_count} spare flops: D tied, SE on {self.options.scan_enable}, CLK on the "
                      f"ungated {self.options.clock}, SI and QN on the chains", flops)
        for pin, roots in sorted(self.roots.items()):
            out.line(f"       {pin} traced back through buffers to: "
                     + ", ".join(f"{root} ({count})" for root, count in sorted(roots.items())))

    def count_root(self, pin, root):
        text = " ".join(root) if root else "no single driver"
        self.roots.setdefault(pin, {}).setdefault(text, 0)
        self.roots[pin][text] += 1

    def flop(self, name, cluster):
        faults = []
        net = self.pin_net.get((name, "D"))
        if net is None or self.tie_of(net, cluster) is None:
            faults.append(f"{name} D: on {net or 'no net'}, not a tie net of {cluster}")

        net = self.pin_net.get((name, "SE"))
        if net is None:
            faults.append(f"{name} SE: on no net")
        else:
            root, inversions = self.trace_back(net)
            self.count_root("SE", root)
            if root != ("PIN", self.options.scan_enable) or inversions % 2:
                faults.append(f"{name} SE: on {net}, not {self.options.scan_enable} or a buffer of it "
                              f"(traced back to {root[0] if root else 'no single driver'})")

        net = self.pin_net.get((name, "CLK"))
        if net is None:
            faults.append(f"{name} CLK: on no net")
        elif any(instance in self.ties for instance, _ in self.drivers(net)):
            faults.append(f"{name} CLK: on the tie net {net}")
        elif self.design.nets[net]["use"] != "CLOCK":
            faults.append(f"{name} CLK: on {net}, which is not a clock net")
        else:
            root, inversions = self.trace_back(net)
            self.count_root("CLK", root)
            if root and CLOCK_GATE.match(root[1]):
                faults.append(f"{name} CLK: on {net}, gated by {root[0]}")
            elif root != ("PIN", self.options.clock) or inversions % 2:
                faults.append(f"{name} CLK: on {net}, traced back to {' '.join(root) if root else 'no single driver'}"
                              f"{' inverted' if inversions % 2 else ''}, not the port {self.options.clock}")

        net = self.pin_net.get((name, "SI"))
        if net is None or not self.drivers(net):
            faults.append(f"{name} SI: on {net or 'no net'}, with no driver")
        net = self.pin_net.get((name, "QN"))
        if net is None or len(self.design.nets[net]["connections"]) < 2:
            faults.append(f"{name} QN: on {net or 'no net'}, with no load")
        return faults

    # REACH OF EVERY CELL
    def reach(self):
        out = self.output
        out.line()
        out.line(f"REACH ({SPARE_REACH:g} um from every standard cell to a spare of each kind)")
        cells = []
        unplaced = []
        for name, component in self.design.components.items():
            master = self.cells.master(component.master)
            if not master["class"].startswith("CORE") or PHYSICAL.match(component.master):
                continue
            if component.status == "UNPLACED":
                unplaced.append(name)
                continue
            cells.append((name, self.centre(component)))
        out.judge(not unplaced, f"{len(cells)} standard cells measured, {len(unplaced)} not placed"
                  + (f", such as {unplaced[0]}" if unplaced else ""))
        if not cells:
            out.judge(False, "no standard cell to measure")
            return
        out.line(f"  {'kind':6s} {'spares':>6s} {'worst_um':>9s} {'over':>6s}  cell")
        for kind in self.kinds:
            points = [self.centre(self.design.components[name]) for name, row in self.spares.items()
                      if row["kind"] == kind and name in self.design.components
                      and self.design.components[name].master == row["master"]]
            if not points:
                out.judge(False, f"{kind}: no spare of this kind in the DEF")
                continue
            worst, worst_cell, over = self.nearest(cells, points)
            out.judge(worst <= SPARE_REACH, f"{kind:6s} {len(points):6d} {worst:9.2f} {over:6d}  {worst_cell}")

    @staticmethod
    def nearest(cells, points):
        """The largest distance from a cell to its nearest point, that cell, and the count over the reach."""
        grid = {}
        for x, y in points:
            grid.setdefault((int(x // SPARE_REACH), int(y // SPARE_REACH)), []).append((x, y))
        worst = -1.0
        worst_cell = None
        over = 0
        for name, (x, y) in cells:
            column, row = int(x // SPARE_REACH), int(y // SPARE_REACH)
            best = math.inf
            for step_x in (-1, 0, 1):
                for step_y in (-1, 0, 1):
                    for point_x, point_y in grid.get((column + step_x, row + step_y), ()):
                        best = min(best, math.hypot(x - point_x, y - point_y))
            # A point outside the nine squares lies at least one square away, so only a
            # cell without a near point needs every point.
            if best > SPARE_REACH:
                best = min(math.hypot(x - point_x, y - point_y) for point_x, point_y in points)
                over += 1
            if best > worst:
                worst, worst_cell = best, name
        return worst, worst_cell, over


# PLANTED FAULTS
def plant(options):
    """Writes a copy of the DEF with one fault and, beside it, the line that the check must print."""
    cells = Cells(options.lef)
    rows = {row["instance"]: row for row in read_table(options.spares, SPARES_COLUMNS)}
    text = read_text(options.def_file)
    kind = "NAND2" if options.plant == "remove" else "NOR2"
    victims = [name for name, row in rows.items() if row["role"] == "spare" and row["kind"] == kind]
    victim = options.victim or (victims[0] if victims else None)
    if victim not in rows:
        raise CheckError(f"no spare {victim or 'of kind ' + kind} in {options.spares}")
    found = re.search(r"^\s*NETS\s+\d+\s*;.*?^\s*END\s+NETS\b", text, re.M | re.S)
    if not found:
        raise CheckError(f"{options.def_file}: no complete NETS section")
    nets = found.group(0)

    if options.plant == "remove":
        line = re.compile(r"^\s*- " + re.escape(escape(victim)) + r" \S+ [^;]*;[ \t]*\n", re.M)
        head = text[:found.start()]
        head, removed = line.subn("", head)
        if removed != 1:
            raise CheckError(f"{victim} is not a component of {options.def_file}")
        head = re.sub(r"^(\s*COMPONENTS\s+)(\d+)", lambda match: f"{match.group(1)}{int(match.group(2)) - 1}",
                      head, count=1, flags=re.M)
        nets, _ = re.subn(r" \( " + re.escape(escape(victim)) + r" \S+ \)", "", nets)
        expected = f"{victim}: not in the DEF"
        text = head + nets + text[found.end():]
    else:
        pin = cells.pins(rows[victim]["master"], "INPUT")[0]
        nets, removed = re.subn(r" \( " + re.escape(escape(victim)) + " " + pin + r" \)", "", nets)
        if removed != 1:
            raise CheckError(f"{victim} {pin} is on no net of {options.def_file}")
        expected = f"{victim} {pin}: on no net"
        text = text[:found.start()] + nets + text[found.end():]

    with open(options.out, "w") as handle:
        handle.write(text)
    with open(options.out + ".expect", "w") as handle:
        handle.write(expected + "\n")
    print(f"{options.out}: {expected}")


def main():
    parser = argparse.ArgumentParser(description="Spare cells of one level against its DEF")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--spares", required=True, help="spares.tsv of the level")
    parser.add_argument("--clusters", required=True, help="spare_clusters.tsv of the level")
    parser.add_argument("--kinds", nargs="*", help="kinds that the level must have")
    parser.add_argument("--scan-enable", default="scan_en", help="port of the scan enable")
    parser.add_argument("--clock", default="clk", help="port of the core clock")
    parser.add_argument("--report")
    parser.add_argument("--plant", choices=("remove", "float"), help="write a copy of the DEF with this fault")
    parser.add_argument("--victim", help="the spare that the planted fault takes")
    parser.add_argument("--out", help="the planted copy")
    options = parser.parse_args()

    if options.plant:
        if not options.out:
            parser.error("--plant needs --out")
        try:
            plant(options)
        except CheckError as error:
            print(f"check-spares: can't plant the fault: {error}")
            return 1
        return 0

    output = Output()
    output.line(f"check-spares: {options.def_file}")
    try:
        spares = Spares(options, output)
        spares.summary()
        spares.placement()
        spares.connections()
        spares.reach()
    except CheckError as error:
        output.line(f"check-spares: {error}")
        output.misses += 1
    except Exception as error:
        output.line(f"check-spares: stopped on {type(error).__name__}: {error}")
        output.misses += 1
    output.line()
    output.line("SPARES FAIL" if output.misses else "SPARES PASS")
    if options.report:
        os.makedirs(os.path.dirname(os.path.abspath(options.report)), exist_ok=True)
        with open(options.report, "w") as handle:
            handle.write("\n".join(output.lines) + "\n")
    return 1 if output.misses else 0


if __name__ == "__main__":
    sys.exit(main())
