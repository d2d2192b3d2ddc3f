#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout import Layout, LayoutError, Library, is_physical, overlap  # noqa: E402
from report import Report, fail  # noqa: E402

# TARGETS
TILE_UTILIZATION = (55.0, 70.0)   # percent of the tile core, after placement
REGION_UTILIZATION_MAX = 70.0     # percent of each top region's rows
CHANNEL_MAX = 12.0                # um between tile columns
SRAM_KEEPOUT = 1.08               # um on every side of an SRAM
CENTRE_SPAN = 0.05                # clock and reset pins within this share of the die width of its middle
OUTPUT_DISTANCE = 2.0             # um, Manhattan, from each out_q bit's centre to its force_data pin
CHAIN_SPREAD = 0.05               # longest chain at most this much over the mean
TOP_LAYER = {"tile": 6, "top": 7}
SUPPLY_LAYERS = (8, 9)
TILE_COUNT = 16
TILE_CHAINS = 2
TOP_CHAINS = 32

# A top wire may reach a tile pin on any layer, and the pins stand at the tile's
# spine-facing edge, so a band this deep inside that edge is left out of the
# rule that the top crosses the tiles on M7 only.
PIN_BAND = 1.0

EDGE_TOLERANCE = 0.001
SYNC_FIRST_STAGE = re.compile(r"^(.*\bu_sync_[^.]*)\.stage1_q\b")


def layer_index(name):
    found = re.fullmatch(r"M(\d+)", name)
    return int(found.group(1)) if found else None


# SCAN CHAINS
def chain_walk(layout, start, tile_master=None):
    """Follows a chain from a net: the scan flops in order and where it ends."""
    if not hasattr(layout, "pin_net"):
        layout.pin_net = {}
        for net, entry in layout.nets.items():
            for instance, pin in entry["connections"]:
                layout.pin_net[(instance, pin)] = net
    pin_net = layout.pin_net

    def successors(net):
        found = []
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen or current not in layout.nets:
                continue
            seen.add(current)
            for instance, pin in layout.nets[current]["connections"]:
                if instance == "PIN":
                    if pin.startswith("scan_out") and layout.pins[pin]["direction"] == "OUTPUT":
                        found.append(("port", pin))
                    continue
                master = layout.components[instance].master
                if master.startswith("SDF") and pin == "SI":
                    found.append(("flop", instance))
                elif master == tile_master and pin.startswith("scan_in"):
                    found.append(("tile", instance, pin))
                elif re.match(r"(BUF|INV|HB|CKINV)", master) and pin == "A":
                    stack.append(pin_net.get((instance, "Y")))
        return found

    order = []
    entries = []
    net = start
    visited = set()
    while True:
        following = successors(net)
        if len(following) != 1:
            after = order[-1] if order else "the scan input"
            return order, entries, ("break" if not following else "fork") + f" after {after}"
        step = following[0]
        if step[0] == "port":
            return order, entries, step[1]
        if step[0] == "tile":
            entries.append((len(order), step[1], step[2]))
            net = pin_net.get((step[1], step[2].replace("scan_in", "scan_out")))
            continue
        if step[1] in visited:
            return order, entries, f"loop at {step[1]}"
        visited.add(step[1])
        order.append(step[1])
        net = pin_net.get((step[1], "QN"))


class Floorplan:
    def __init__(self, options):
        self.options = options
        self.level = options.level
        self.library = Library(options.lef)
        self.layout = Layout(options.def_file, wires=True)
        self.tile_layout = Layout(options.tile_def) if options.tile_def else None
        self.boxes = {}
        for name, component in self.layout.components.items():
            self.boxes[name] = self.layout.box(component, self.library)
        self.tiles = {}
        self.srams = {}
        for name, component in self.layout.components.items():
            master = self.library.master(component.master)
            if master["class"].startswith("BLOCK"):
                if component.master == "kse_tile":
                    self.tiles[name] = component
                else:
                    self.srams[name] = component

    # TILE ARRAY
    def tile_array(self):
        """Columns (x extents) west to east, and the spine band between the rows."""
        if len(self.tiles) != TILE_COUNT:
            raise LayoutError(f"{len(self.tiles)} tiles, not {TILE_COUNT}")
        edges = sorted({round(self.boxes[name][0], 3) for name in self.tiles})
        columns = []
        for edge in edges:
            members = [name for name in self.tiles if round(self.boxes[name][0], 3) == edge]
            columns.append((edge, max(self.boxes[name][2] for name in members), members))
        middle = (self.layout.die[1] + self.layout.die[3]) / 2
        south = [name for name in self.tiles if self.boxes[name][1] < middle]
        north = [name for name in self.tiles if self.boxes[name][1] >= middle]
        band = (max(self.boxes[name][3] for name in south) if south else middle,
                min(self.boxes[name][1] for name in north) if north else middle)
        return columns, band, south, north

    def regions(self):
        columns, band, south, north = self.tile_array()
        die = self.layout.die
        west_end = columns[0][0]
        east_start = columns[-1][1]
        return {"west_cap": (die[0], die[1], west_end, die[3]),
                "spine_band": (west_end, band[0], east_start, band[1]),
                "east_cap": (east_start, die[1], die[2], die[3])}

    # OUTLINE
    def outline(self, report):
        die = self.layout.die
        width = die[2] - die[0]
        height = die[3] - die[1]
        report.line(f"die {width:.3f} x {height:.3f} um, aspect {width / height:.2f}")
        columns, band, south, north = self.tile_array()
        report.judge(len(columns) == 8 and all(len(members) == 2 for _, _, members in columns),
                     f"{len(columns)} tile columns of two tiles, {len(south)} south and {len(north)} north")
        report.line(f"spine band {band[1] - band[0]:.3f} um high, y {band[0]:.3f} to {band[1]:.3f}")
        channels = [columns[index + 1][0] - columns[index][1] for index in range(len(columns) - 1)]
        report.judge(all(0 < channel <= CHANNEL_MAX for channel in channels),
                     "channels between tile columns {} um (at most {:g})".format(
                         " ".join(f"{channel:.3f}" for channel in channels), CHANNEL_MAX))
        report.line(f"west cap {columns[0][0] - die[0]:.3f} um, east cap {die[2] - columns[-1][1]:.3f} um")

    # UTILIZATION
    def cell_area(self, within=None):
        area = 0.0
        count = 0
        unplaced = 0
        for name, component in self.layout.components.items():
            master = self.library.master(component.master)
            if master["class"].startswith("BLOCK") or is_physical(component.master, master):
                continue
            if not component.placed:
                unplaced += 1
                if within is not None:
                    continue
            box = self.boxes[name]
            if within is not None:
                x = (box[0] + box[2]) / 2
                y = (box[1] + box[3]) / 2
                if not (within[0] <= x < within[2] and within[1] <= y < within[3]):
                    continue
            area += master["width"] * master["height"]
            count += 1
        return area, count, unplaced

    def row_area(self, within=None):
        rows = self.layout.row_boxes(self.library)
        area = 0.0
        for row in rows:
            area += overlap(row, within) if within else (row[2] - row[0]) * (row[3] - row[1])
        for blockage in self.layout.blockages:
            if blockage["kind"] == "PLACEMENT" and not blockage["soft"] and blockage["density"] is None:
                box = blockage["box"]
                if within:
                    box = (max(box[0], within[0]), max(box[1], within[1]),
                           min(box[2], within[2]), min(box[3], within[3]))
                area -= sum(overlap(row, box) for row in rows)
        return area

    def routed(self):
        return bool(self.layout.wires)

    def utilization(self, report):
        if self.level == "tile":
            cells, count, unplaced = self.cell_area()
            core = self.row_area()
            percent = 100.0 * cells / core
            text = (f"core {cells:.1f} of {core:.1f} um2 = {percent:.1f}% "
                    f"({count} cells with taps, no fill)")
            if self.routed():
                report.line(f"{text}; the window of {TILE_UTILIZATION[0]:g} to {TILE_UTILIZATION[1]:g}% "
                            "holds after placement and is not judged on a routed database")
            else:
                report.judge(TILE_UTILIZATION[0] <= percent <= TILE_UTILIZATION[1],
                             f"{text}, window {TILE_UTILIZATION[0]:g} to {TILE_UTILIZATION[1]:g}%")
            return

        cells, count, unplaced = self.cell_area()
        rows = self.row_area()
        report.line(f"all rows: {cells:.1f} of {rows:.1f} um2 = {100.0 * cells / rows:.1f}%")
        if self.routed():
            report.line(f"the ceiling of {REGION_UTILIZATION_MAX:g}% in each region holds after placement "
                        "and is not judged on a routed database")
        if unplaced > count / 2:
            report.judge(100.0 * cells / rows <= REGION_UTILIZATION_MAX,
                         f"{unplaced} of {count} cells are not placed yet, so only the whole top is judged "
                         f"(at most {REGION_UTILIZATION_MAX:g}%)")
            return
        for name, box in self.regions().items():
            cells, count, _ = self.cell_area(box)
            rows = self.row_area(box)
            percent = 100.0 * cells / rows if rows else 100.0
            text = f"{name:10s} {cells:8.1f} of {rows:8.1f} um2 = {percent:5.1f}% ({count} cells)"
            if self.routed():
                report.line(text)
            else:
                report.judge(percent <= REGION_UTILIZATION_MAX, f"{text}, at most {REGION_UTILIZATION_MAX:g}%")

    # KEEP-OUTS
    def keepouts(self, report):
        if not self.srams:
            raise LayoutError("no SRAM in the layout")
        cells = [name for name, component in self.layout.components.items()
                 if component.placed and not self.library.master(component.master)["class"].startswith("BLOCK")]
        for name, component in sorted(self.srams.items()):
            halo = component.halo
            if not report.judge(halo is not None and min(halo) >= SRAM_KEEPOUT - EDGE_TOLERANCE,
                                f"{name} halo {halo if halo else 'none'} um, at least {SRAM_KEEPOUT} on every side"):
                continue
            box = self.boxes[name]
            ring = (box[0] - halo[0], box[1] - halo[1], box[2] + halo[2], box[3] + halo[3])
            inside = [cell for cell in cells if overlap(self.boxes[cell], ring) > 1e-6]
            report.judge(not inside, f"{name}: {len(inside)} cells inside the keep-out"
                         + (f", such as {inside[0]}" if inside else ""))

        columns, band, _, _ = self.tile_array()
        die = self.layout.die
        strips = []
        for index in range(len(columns) - 1):
            left, right = columns[index][1], columns[index + 1][0]
            strips.append((left, die[1], right, band[0]))
            strips.append((left, band[1], right, die[3]))
        inside = [cell for cell in cells if any(overlap(self.boxes[cell], strip) > 1e-6 for strip in strips)]
        report.judge(not inside, f"{len(inside)} cells in the channels between tile columns"
                     + (f", such as {inside[0]}" if inside else ""))

    # PINS
    def pin_box(self, pin):
        shapes = pin["shapes"]
        if not shapes:
            raise LayoutError(f"pin {pin['name']} is not placed")
        return (min(shape[1][0] for shape in shapes), min(shape[1][1] for shape in shapes),
                max(shape[1][2] for shape in shapes), max(shape[1][3] for shape in shapes))

    def edge_of(self, box):
        die = self.layout.die
        if abs(box[3] - die[3]) < EDGE_TOLERANCE:
            return "north"
        if abs(box[1] - die[1]) < EDGE_TOLERANCE:
            return "south"
        if abs(box[0] - die[0]) < EDGE_TOLERANCE:
            return "west"
        if abs(box[2] - die[2]) < EDGE_TOLERANCE:
            return "east"
        return "inside"

    def signal_pins(self):
        return {name: pin for name, pin in self.layout.pins.items() if pin["use"] not in ("POWER", "GROUND")}

    def top_pin_rules(self):
        """Rules as (pattern, edge, low, high, description): the pin's centre along its edge lies in [low, high]."""
        columns, band, _, _ = self.tile_array()
        die = self.layout.die
        middle = (die[0] + die[2]) / 2
        span = CENTRE_SPAN * (die[2] - die[0])
        rules = [
            (r"particle_.*", "west", band[0], band[1], "west, in the spine band"),
            (r"force_valid|force_ready", "east", band[0], band[1], "east, in the spine band"),
            (r"force_data\[\d+\]", "east", die[1], die[3], "east, over the whole edge"),
            (r"s_axi_.*|axi_phase", "south", die[0], columns[0][0], "south, in the west cap"),
            (r"clk|core_rst_n|axi_rst_n", "south", middle - span, middle + span, "south, near the die centre"),
            (r"test_mode|scan_en", "north", die[0], die[2], "north"),
        ]
        for chain in range(TOP_CHAINS):
            left, right, _ = columns[chain // 4]
            for port in (f"scan_in[{chain}]", f"scan_out[{chain}]"):
                rules.append((re.escape(port), "north", left, right, f"north, over column {chain // 4}"))
        return rules

    def pins(self, report):
        pins = self.signal_pins()
        if not pins:
            raise LayoutError("no signal pins")
        wrong = []
        if self.level == "tile":
            for name, pin in sorted(pins.items()):
                edge = self.edge_of(self.pin_box(pin))
                if edge != "north":
                    wrong.append(f"{name} on the {edge} edge")
            report.judge(not wrong, f"{len(pins) - len(wrong)} of {len(pins)} signal pins on the north edge, "
                         "which faces the spine")
        else:
            counts = {}
            for name, pin in sorted(pins.items()):
                box = self.pin_box(pin)
                edge = self.edge_of(box)
                rule = next((rule for rule in self.top_pin_rules() if re.fullmatch(rule[0], name)), None)
                if rule is None:
                    wrong.append(f"{name} has no rule")
                    continue
                along = (box[0] + box[2]) / 2 if edge in ("north", "south") else (box[1] + box[3]) / 2
                counts[rule[4]] = counts.get(rule[4], 0) + 1
                if edge != rule[1] or not (rule[2] - EDGE_TOLERANCE <= along <= rule[3] + EDGE_TOLERANCE):
                    wrong.append(f"{name} on the {edge} edge at {along:.3f}, wanted {rule[4]}")
            for text, count in counts.items():
                report.line(f"{count:4d} pins {text}")
            report.judge(not wrong, f"{len(pins) - len(wrong)} of {len(pins)} signal pins on their edges")
            self.force_order(report, pins)
        for text in wrong[:8]:
            report.line(f"     {text}")
        if len(wrong) > 8:
            report.line(f"     and {len(wrong) - 8} more")

    def force_order(self, report, pins):
        """The force data pins stand in bit order from the south, each bit north of the one before."""
        heights = {}
        for name, pin in pins.items():
            found = re.fullmatch(r"force_data\[(\d+)\]", name)
            if found:
                box = self.pin_box(pin)
                heights[int(found.group(1))] = (box[1] + box[3]) / 2
        if not heights or sorted(heights) != list(range(len(heights))):
            report.judge(False, "force_data pins: not a complete bus")
            return
        out_of_order = [bit for bit in range(1, len(heights)) if heights[bit] <= heights[bit - 1]]
        report.judge(not out_of_order, f"{len(heights)} force_data pins in bit order from the south, "
                     f"y {heights[0]:.3f} to {heights[len(heights) - 1]:.3f}")
        for bit in out_of_order[:8]:
            report.line(f"     force_data[{bit}] at {heights[bit]:.3f}, not north of force_data[{bit - 1}] "
                        f"at {heights[bit - 1]:.3f}")
        _, band, _, _ = self.tile_array()
        in_band = [bit for bit, height in sorted(heights.items()) if band[0] < height < band[1]]
        report.judge(not in_band, f"no force_data pin in the spine band (y {band[0]:.3f} to {band[1]:.3f}), "
                     "whose rows in the east cap hold the charge multiply")
        for bit in in_band[:8]:
            report.line(f"     force_data[{bit}] at {heights[bit]:.3f}, inside the band")

    # FORCE OUTPUT REGISTER
    def force_output(self, report):
        """Each out_q bit stands beside its force_data pin, and the bits rise in bit order."""
        pins = {}
        for name, pin in self.signal_pins().items():
            found = re.fullmatch(r"force_data\[(\d+)\]", name)
            if found:
                box = self.pin_box(pin)
                pins[int(found.group(1))] = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        flops = {}
        for name, component in self.layout.components.items():
            found = re.match(r"u_force_out\.out_q\[(\d+)\]", name)
            if found and component.placed:
                flops.setdefault(int(found.group(1)), []).append(name)
        complete = bool(pins) and sorted(flops) == sorted(pins) and all(len(names) == 1 for names in flops.values())
        report.judge(complete, f"{len(flops)} placed out_q bits for {len(pins)} force_data pins, one flop each")
        if not complete:
            return
        centres = {}
        far = []
        for bit, (name,) in sorted(flops.items()):
            box = self.boxes[name]
            centres[bit] = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            distance = abs(centres[bit][0] - pins[bit][0]) + abs(centres[bit][1] - pins[bit][1])
            far.append((distance, bit))
        worst, worst_bit = max(far)
        mean = sum(distance for distance, _ in far) / len(far)
        over = sorted((entry for entry in far if entry[0] > OUTPUT_DISTANCE), reverse=True)
        report.judge(not over, f"out_q to its force_data pin: mean {mean:.2f} um, farthest {worst:.2f} um "
                     f"(bit {worst_bit}), {len(over)} over {OUTPUT_DISTANCE:g} um")
        for distance, bit in over[:8]:
            report.line(f"     out_q[{bit}] at ({centres[bit][0]:.3f} {centres[bit][1]:.3f}), "
                        f"{distance:.3f} um from force_data[{bit}] at ({pins[bit][0]:.3f} {pins[bit][1]:.3f})")
        bits = sorted(centres)
        wrong = [bit for previous, bit in zip(bits, bits[1:]) if centres[bit][1] <= centres[previous][1]]
        report.judge(not wrong, f"{len(bits)} out_q bits in bit order from the south")
        for bit in wrong[:8]:
            report.line(f"     out_q[{bit}] at y {centres[bit][1]:.3f}, not north of the bit before")

    # MACROS
    def macros(self, report):
        columns, band, south, north = self.tile_array()
        die = self.layout.die
        wrong = []
        for name, component in self.tiles.items():
            found = re.fullmatch(r"u_tile_(\d+)", name)
            if not found:
                wrong.append(f"{name}: not a tile name")
                continue
            index = int(found.group(1))
            column = next(number for number, entry in enumerate(columns) if name in entry[2])
            row = 0 if name in south else 1
            orient = "R0" if row == 0 else "MX"
            if column != index // 2 or row != index % 2:
                wrong.append(f"{name} in column {column}, row {row}; wanted column {index // 2}, row {index % 2}")
            if component.orient != orient:
                wrong.append(f"{name} ({'south' if row == 0 else 'north'}) is {component.orient}, wanted {orient}")
        report.judge(not wrong, f"16 tiles: even tiles south R0, odd tiles north MX, tile t in column t/2")
        for text in wrong[:8]:
            report.line(f"     {text}")

        sides = []
        for name, component in sorted(self.srams.items()):
            box = self.boxes[name]
            side = "north" if box[1] >= band[1] else "south" if box[3] <= band[0] else "in the band"
            sides.append(side)
            report.judge(component.orient == "MY" and abs(box[0] - die[0]) < EDGE_TOLERANCE,
                         f"{name} ({component.master}) {component.orient} at x {box[0]:.3f}, {side} of the band; "
                         "wanted MY, flush with the west edge")
        report.judge(sorted(sides) == ["north", "south"], "one SRAM north and one south of the spine band")

    # SCAN CHAINS
    def chains(self, report):
        layout = self.layout
        count = TILE_CHAINS if self.level == "tile" else TOP_CHAINS
        tile_lengths = {}
        if self.level == "top":
            if self.tile_layout is None:
                raise LayoutError("the top's chain lengths need the tile's DEF")
            for chain in range(TILE_CHAINS):
                start = self.tile_layout.pins[f"scan_in[{chain}]"]["net"]
                order, _, end = chain_walk(self.tile_layout, start)
                if end != f"scan_out[{chain}]":
                    raise LayoutError(f"tile chain {chain} ends at {end} in {self.tile_layout.path}")
                tile_lengths[chain] = len(order)
            report.line("tile chains from {}: {}".format(
                self.tile_layout.path, ", ".join(f"{chain}: {length}" for chain, length in tile_lengths.items())))

        flops = {name for name, component in layout.components.items() if component.master.startswith("SDF")}
        plain = [name for name, component in layout.components.items()
                 if re.match(r"(DFF|DHL|DLL)", component.master)]
        report.judge(not plain, f"{len(flops)} scan flops, {len(plain)} registers without scan")

        on_chain = {}
        following = {}
        lengths = []
        for chain in range(count):
            start_pin = f"scan_in[{chain}]"
            if start_pin not in layout.pins:
                report.miss(f"no port {start_pin}")
                continue
            order, entries, end = chain_walk(layout, layout.pins[start_pin]["net"], "kse_tile")
            problems = []
            if end != f"scan_out[{chain}]":
                problems.append(f"ends at {end}")
            if self.level == "top":
                wanted = (f"u_tile_{chain // 2}", f"scan_in[{chain % 2}]")
                if [entry[1:] for entry in entries] != [wanted]:
                    problems.append(f"passes tiles {[entry[1:] for entry in entries]}, wanted {wanted}")
            for position, name in enumerate(order):
                if name in on_chain:
                    problems.append(f"{name} also on chain {on_chain[name]}")
                on_chain[name] = chain
                following[name] = order[position + 1] if position + 1 < len(order) else end
            for position, _, _ in entries:
                if position:
                    following[order[position - 1]] = f"tile input {chain}"
            length = len(order) + (tile_lengths.get(chain % 2, 0) if self.level == "top" else 0)
            lengths.append(length)
            detail = f"{len(order)} top flops + tile chain {chain % 2}" if self.level == "top" else "flops"
            if problems:
                report.miss(f"chain {chain}: {length} ({detail}), " + "; ".join(problems))
            elif count <= 4:
                report.line(f"chain {chain}: {length} {detail}, scan_in[{chain}] to scan_out[{chain}]")

        if lengths:
            mean = sum(lengths) / len(lengths)
            report.judge(len(lengths) == count and max(lengths) <= mean * (1 + CHAIN_SPREAD),
                         f"{len(lengths)} chains of {min(lengths)} to {max(lengths)} flops, mean {mean:.1f}; "
                         f"longest at most {100 * CHAIN_SPREAD:g}% over the mean")
        missing = sorted(flops - set(on_chain))
        placed = sum(1 for name in flops if layout.components[name].placed)
        if missing and not on_chain and self.level == "top" and placed < len(flops) / 2:
            report.line(f"none of the {len(flops)} top scan flops is on a chain yet: the chains are "
                        "stitched after the first placement and judged on a placed DEF")
            return
        report.judge(not missing, f"{len(flops) - len(missing)} of {len(flops)} scan flops on a chain"
                     + (f"; off chain: {', '.join(missing[:4])}" if missing else ""))

        # A chain that ends on a first stage hangs a port or a tile input on it, a load that
        # scan_en does not cut off, so the synchronizer no longer has the scheme's structure.
        first_stages = sorted(name for name in flops if SYNC_FIRST_STAGE.match(name))
        wrong = []
        for name in first_stages:
            after = following.get(name, "no chain")
            if after not in flops:
                wrong.append(f"{name} ends a chain at {after}")
            else:
                report.line(f"     {name} is followed by {after}")
        report.judge(not wrong, f"{len(first_stages)} synchronizer first stages, none at the end of a chain "
                     "or ahead of a tile")
        for text in wrong:
            report.line(f"     {text}")

    # ROUTING LAYERS
    def flow_layers(self, report):
        top = TOP_LAYER[self.level]
        files = sorted(glob.glob(os.path.join(self.options.flow, "*.tcl")))
        if not files:
            raise LayoutError(f"no flow scripts in {self.options.flow}")
        texts = {}
        variables = {}
        for path in files:
            with open(path) as handle:
                texts[path] = handle.read()
            variables.update(re.findall(r"^\s*set\s+(\w+)\s+(M\d+-M\d+)\s*$", texts[path], re.M))
        settings = []
        for path, text in texts.items():
            for command in re.findall(r"^\s*set_routing_layers\s+(.*)$", text, re.M):
                for option, value in re.findall(r"-(signal|clock)\s+(\S+)", command):
                    value = re.sub(r"\$(\w+)", lambda found: variables.get(found.group(1), found.group(0)), value)
                    settings.append((os.path.basename(path), option, value))
        if not settings:
            raise LayoutError(f"no set_routing_layers in {self.options.flow}")
        for path, option, value in settings:
            found = re.fullmatch(r"M(\d+)-M(\d+)", value)
            report.judge(found is not None and 1 <= int(found.group(1)) and int(found.group(2)) <= top,
                         f"{path}: {option} layers {value} (M1 to M{top})")

        high = []
        for name, pin in self.signal_pins().items():
            for layer, _ in pin["shapes"]:
                index = layer_index(layer)
                if index is None or index > top:
                    high.append(f"{name} on {layer}")
        report.judge(not high, f"signal pins on M1 to M{top} only" + (f"; {', '.join(high[:4])}" if high else ""))

        if not self.routed():
            report.line("no routed wires in this DEF; the wires are judged on a routed one")
            return
        used = {}
        for net, segments in self.layout.wires.items():
            for segment in segments:
                used[segment[0]] = used.get(segment[0], 0) + 1
        report.line("signal wire pieces by layer: " + ", ".join(
            f"{layer} {used[layer]}" for layer in sorted(used, key=lambda name: layer_index(name) or 0)))
        if self.level != "top":
            return
        columns, band, south, north = self.tile_array()
        inner = []
        for name in self.tiles:
            box = self.boxes[name]
            if name in south:
                inner.append((name, (box[0], box[1], box[2], box[3] - PIN_BAND)))
            else:
                inner.append((name, (box[0], box[1] + PIN_BAND, box[2], box[3])))
        crossing = []
        for net, segments in self.layout.wires.items():
            for layer, x1, y1, x2, y2 in segments:
                if layer == f"M{top}":
                    continue
                low_x, high_x, low_y, high_y = min(x1, x2), max(x1, x2), min(y1, y2), max(y1, y2)
                for name, box in inner:
                    if low_x < box[2] and high_x > box[0] and low_y < box[3] and high_y > box[1]:
                        crossing.append(f"{net} on {layer} over {name}")
                        break
        report.judge(not crossing, f"top signal wires over the tiles on M{top} only, {len(crossing)} pieces below"
                     + (f"; {', '.join(crossing[:4])}" if crossing else ""))


def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan targets of one level")
    parser.add_argument("--level", choices=("tile", "top", "kse_tile", "kse_top"), required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tile-def", help="the tile's DEF, whose chains the top's chains run through")
    parser.add_argument("--flow", required=True, help="folder of the level's flow scripts")
    parser.add_argument("--lef", nargs="+", required=True)
    options = parser.parse_args()
    options.level = options.level.replace("kse_", "")

    check = f"check-floorplan {options.level}"
    try:
        floorplan = Floorplan(options)
    except (LayoutError, OSError) as error:
        fail(check, str(error))
    if floorplan.layout.design != f"kse_{options.level}":
        fail(check, f"{options.def_file} holds {floorplan.layout.design}, not kse_{options.level}")

    report = Report(check, options.def_file)
    if options.level == "tile":
        sections = [("utilization", floorplan.utilization), ("pins", floorplan.pins),
                    ("scan chains", floorplan.chains), ("routing layers", floorplan.flow_layers)]
    else:
        sections = [("outline", floorplan.outline), ("utilization", floorplan.utilization),
                    ("keep-outs", floorplan.keepouts), ("pins", floorplan.pins),
                    ("force output", floorplan.force_output), ("macros", floorplan.macros),
                    ("scan chains", floorplan.chains), ("routing layers", floorplan.flow_layers)]
    for name, function in sections:
        report.run(name, function, report)
    report.finish([name for name, _ in sections])


if __name__ == "__main__":
    main()
