#!/usr/bin/env python3
import argparse
import colorsys
import csv
import json
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout import Layout, Library, LayoutError, is_physical  # noqa: E402

SUPPLY_V = 0.7
FILL = re.compile(r"^(FILLER|DECAP)")
TOP_REGIONS = {"west_cap": ("west_cap", "particle"),
               "spine_band": ("spine_band", "spine_0", "spine_1", "spine_2", "spine_3"),
               "east_cap": ("east_cap",)}


class AnalysisError(Exception):
    pass


def need(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise AnalysisError(f"missing input {path}")
    return path


def read_table(path):
    with open(need(path), newline="") as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def number(text, what):
    try:
        return float(text)
    except (TypeError, ValueError):
        raise AnalysisError(f"unparsed {what}: {text!r}")


# POWER
def power_by_region(out, signoff_top, signoff_tile, limits, instances):
    report = json.load(open(need(os.path.join(signoff_top, "report.json"))))
    tile_report = json.load(open(need(os.path.join(signoff_tile, "report.json"))))
    tile_mw = number(tile_report["figures"].get("power_mw"), "tile power_mw")
    total_mw = number(report["figures"].get("power_mw"), "top power_mw")
    allowance = tomllib.load(open(need(limits), "rb")).get("power", {}).get("macro_mw", {})
    if not allowance:
        raise AnalysisError(f"{limits} gives no power.macro_mw")

    sums = {}
    sram_liberty = 0.0
    for row in read_table(os.path.join(signoff_top, "power", "instances.tsv")):
        name = row["instance"]
        if name not in instances:
            raise AnalysisError(f"power row {name} is not in the layout")
        region = instances[name]["region"]
        watts = number(row["total_w"], f"power of {name}")
        if region == "sram":
            sram_liberty += watts
        for group, members in TOP_REGIONS.items():
            if region in members:
                region = group
        sums[region] = sums.get(region, 0.0) + watts * 1e3
    srams = [name for name, row in instances.items() if row["region"] == "sram"]
    tiles = [name for name, row in instances.items() if row["region"] == "tile"]
    extra_mw = sum(allowance.get(instances[name]["master"], 0.0) for name in srams)
    sums["sram"] = sums.get("sram", 0.0) + extra_mw
    sums["tile"] = len(tiles) * tile_mw
    if sums.pop("outside", 0.0):
        raise AnalysisError("cells with power lie outside every region")
    added = sum(sums.values())
    if abs(added - total_mw) > 0.01 * total_mw:
        raise AnalysisError(f"the regions add up to {added:.3f} mW, sign-off gives {total_mw:.3f} mW")

    lines = ["POWER, TOP (sign-off's workload run, TT, per-instance power of "
             f"{os.path.join(signoff_top, 'power', 'instances.tsv')})",
             f"  {'region':<12} {'mW':>8} {'share':>7}"]
    for region in ("tile", "sram", "west_cap", "spine_band", "east_cap"):
        lines.append(f"  {region:<12} {sums.get(region, 0.0):8.3f} {100 * sums.get(region, 0.0) / added:6.1f}%")
    lines.append(f"  {'total':<12} {added:8.3f}   (sign-off {total_mw:.3f} mW)")
    lines.append(f"  tiles: {len(tiles)} x {tile_mw:.3f} mW, the tile's own sign-off run (estimate)")
    lines.append(f"  SRAMs: {1e3 * sram_liberty:.3f} mW from their typical Liberty plus {extra_mw:.1f} mW "
                 "of power.macro_mw (estimate)")
    figures = {"top": sums, "total_mw": added, "tile_mw": tile_mw,
               "sram_liberty_mw": 1e3 * sram_liberty, "sram_extra_mw": extra_mw}
    return lines, figures


# Workload power of the FIFO's cells by role, wherever they stand.
def fifo_power(signoff_top, cells):
    roles = {row["instance"]: row["role"] for row in cells}
    sums = {}
    for row in read_table(os.path.join(signoff_top, "power", "instances.tsv")):
        role = roles.get(row["instance"])
        if role:
            sums[role] = sums.get(role, 0.0) + number(row["total_w"], f"power of {row['instance']}") * 1e3
    if not sums:
        raise AnalysisError("no FIFO cell has a power figure")
    lines = [f"FORCE FIFO POWER BY ROLE ({signoff_top}/power/instances.tsv, mW)"]
    lines.append("  " + ", ".join(f"{role} {value:.3f}" for role, value in sorted(sums.items(), key=lambda item: -item[1])))
    lines.append(f"  all roles {sum(sums.values()):.3f}")
    return lines


def tile_regions(tile_def, tile_lefs, signoff_tile):
    library = Library(tile_lefs)
    layout = Layout(tile_def)
    rows = layout.row_boxes(library)
    x_low = min(box[0] for box in rows)
    x_high = max(box[2] for box in rows)
    half = (x_high - x_low - 6.0) / 2
    bounds = {"lane_0": (x_low, x_low + half), "middle": (x_low + half, x_high - half),
              "lane_1": (x_high - half, x_high)}

    def region(x):
        for name, (low, high) in bounds.items():
            if low <= x < high:
                return name
        raise AnalysisError(f"x {x:.3f} lies outside the tile's rows")

    row_area = {name: 0.0 for name in bounds}
    for box in rows:
        for name, (low, high) in bounds.items():
            width = min(box[2], high) - max(box[0], low)
            if width > 0:
                row_area[name] += width * (box[3] - box[1])
    cell_area = {name: 0.0 for name in bounds}
    place = {}
    for component in layout.components.values():
        master = library.master(component.master)
        box = layout.box(component, library)
        name = region((box[0] + box[2]) / 2)
        place[component.name] = name
        if not is_physical(component.master, master):
            cell_area[name] += (box[2] - box[0]) * (box[3] - box[1])
    power = {name: 0.0 for name in bounds}
    for row in read_table(os.path.join(signoff_tile, "power", "instances.tsv")):
        if row["instance"] not in place:
            raise AnalysisError(f"tile power row {row['instance']} is not in {tile_def}")
        power[place[row["instance"]]] += number(row["total_w"], "tile power") * 1e3
    lines = [f"TILE BY REGION ({tile_def}; power from {signoff_tile}/power/instances.tsv)",
             f"  {'region':<8} {'x um':>15} {'rows um2':>9} {'cells um2':>9} {'util':>6} {'mW':>7}"]
    for name, (low, high) in bounds.items():
        lines.append(f"  {name:<8} {low:7.2f}-{high:7.2f} {row_area[name]:9.1f} {cell_area[name]:9.1f} "
                     f"{100 * cell_area[name] / row_area[name]:5.1f}% {power[name]:7.3f}")
    total_cells = sum(cell_area.values())
    total_rows = sum(row_area.values())
    lines.append(f"  {'core':<8} {'':>15} {total_rows:9.1f} {total_cells:9.1f} "
                 f"{100 * total_cells / total_rows:5.1f}% {sum(power.values()):7.3f}")
    return lines


# UTILIZATION
def utilization(out, instances):
    rows = {}
    with open(need(os.path.join(out, "region_utilization.txt"))) as handle:
        for line in handle.readlines()[1:]:
            fields = line.split()
            if len(fields) != 5:
                raise AnalysisError(f"unparsed utilization line {line!r}")
            rows[fields[0]] = (number(fields[1], "row area"), number(fields[2], "cell area"))
    if set(rows) != set(TOP_REGIONS):
        raise AnalysisError(f"utilization gives {sorted(rows)}")
    lines = ["UTILIZATION, TOP (cells over rows; fill and decaps left out, taps counted)",
             f"  {'region':<12} {'rows um2':>9} {'cells um2':>9} {'util':>6} {'with fill':>9}"]
    figures = {}
    for group, members in TOP_REGIONS.items():
        area = 0.0
        for row in instances.values():
            if row["region"] in members and not FILL.match(row["master"]):
                area += (row["x2"] - row["x1"]) * (row["y2"] - row["y1"])
        row_um2, filled = rows[group]
        figures[group] = 100 * area / row_um2
        lines.append(f"  {group:<12} {row_um2:9.1f} {area:9.1f} {figures[group]:5.1f}% {100 * filled / row_um2:8.1f}%")
    return lines, figures


# CLOCKS
CLOCK_LINE = re.compile(r"^\s*ok\s+(func|shift) (slow|fast|typ) (core|axi)\s+(insertion|skew) ([\d.]+) ps"
                        r"(?: at (\S+))?(?:, ([\d.]+) to ([\d.]+))?")
TILE_LINE = re.compile(r"^\s*(func|shift) (slow|fast|typ): tile clock pins ([\d.]+) to ([\d.]+) ps late, "
                       r"slew up to ([\d.]+) ps; inside the tile ([\d.]+) to ([\d.]+) ps, ([\d.]+) late")
CORNER_NAMES = {"slow": "SS", "fast": "FF", "typ": "TT"}


def clocks(out):
    path = need(os.path.join(out, "clocks.log"))
    text = open(path).read()
    if "check-clocks: PASS" not in text:
        raise AnalysisError(f"{path} has no passing clock check")
    found = {}
    tile = {}
    for line in text.splitlines():
        match = CLOCK_LINE.match(line)
        if match:
            mode, corner, domain, kind, value, where, low, high = match.groups()
            entry = found.setdefault((domain, mode, corner), {})
            entry[kind] = float(value)
            if kind == "insertion":
                entry["at"] = where
            else:
                entry["range"] = f"{low} to {high}"
        match = TILE_LINE.match(line)
        if match:
            mode, corner, *values = match.groups()
            tile[(mode, corner)] = [float(value) for value in values]
    corners = [corner for corner in CORNER_NAMES if any(key[2] == corner for key in found)]
    if "slow" not in corners or "fast" not in corners:
        raise AnalysisError(f"{path} gives no slow or no fast corner")
    keys = [(domain, mode, corner) for domain in ("core", "axi") for mode in ("func", "shift") for corner in corners]
    if any(len(found.get(key, {})) != 4 for key in keys) or any(key[1:] not in tile for key in keys):
        raise AnalysisError(f"{path} does not give insertion and skew for every domain, mode and corner")
    lines = [f"CLOCK TREES, TOP, ROOT TO EVERY REGISTER (project clock check, extracted wires; {path})",
             f"  {'clock':<9} {'mode':<6} {'corner':<6} {'insertion ps':>12} {'skew ps':>8}  arrivals ps, latest at"]
    names = {"core": "core_clk", "axi": "axi_clk"}
    for key in keys:
        domain, mode, corner = key
        entry = found[key]
        lines.append(f"  {names[domain]:<9} {mode:<6} {CORNER_NAMES[corner]:<6} "
                     f"{entry['insertion']:12.1f} {entry['skew']:8.1f}  {entry['range']}, {entry['at']}")
    lines.append("CLOCK TREE, TILE, CLOCK PIN TO ITS REGISTERS (core_clk; the top's latency to the 16 pins beside it)")
    lines.append(f"  {'mode':<6} {'corner':<6} {'pins ps':>15} {'pin slew':>8} {'inside ps':>15} {'spread':>6} "
                 f"{'latest':>6}")
    for mode in ("func", "shift"):
        for corner in corners:
            pin_low, pin_high, slew, low, high, late = tile[(mode, corner)]
            lines.append(f"  {mode:<6} {CORNER_NAMES[corner]:<6} {pin_low:6.1f} to {pin_high:5.1f} {slew:8.1f} "
                         f"{low:6.1f} to {high:5.1f} {high - low:6.1f} {late:6.1f}")
    return lines


def vt_mix(out):
    path = need(os.path.join(out, "vt.log"))
    lines = [f"VT MIX ({path})"]
    count = 0
    for line in open(path):
        match = re.search(r"(kse_\w+)\s+\S+: SLVT (\d+) of (\d+) cells = ([\d.]+)% \(LVT (\d+), RVT (\d+)\)", line)
        if match:
            level, slvt, cells, share, lvt, rvt = match.groups()
            lines.append(f"  {level:<9} cells {cells:>6}  SLVT {slvt:>6} ({share}%)  LVT {lvt:>6}  RVT {rvt}")
            count += 1
    if count != 2 or "check-vt: PASS" not in open(path).read():
        raise AnalysisError(f"{path} does not give both levels")
    return lines


# IR DROP
def rail_points(folder, rail):
    path = need(os.path.join(folder, "ir", f"{rail}.voltage.csv"))
    points = []
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            volts = number(row.get("Voltage"), f"{rail} voltage")
            drop = SUPPLY_V - volts if rail == "VDD" else volts
            name = row["Instance"].replace("\\", "")
            points.append((number(row["X location"], "x"), number(row["Y location"], "y"), drop * 1e3, name))
    if len(points) < 1000:
        raise AnalysisError(f"{path} holds only {len(points)} points")
    return points, max(points, key=lambda point: point[2])


def ir_drop(signoff_top, instances):
    maps = {}
    lines = [f"STATIC IR DROP, TOP ({signoff_top}/ir, sign-off's run at {SUPPLY_V} V)"]
    for rail in ("VDD", "VSS"):
        points, worst = rail_points(signoff_top, rail)
        by_region = {}
        for x, y, drop, name in points:
            region = instances.get(name, {}).get("region", "unknown")
            for group, members in TOP_REGIONS.items():
                if region in members:
                    region = group
            by_region[region] = max(by_region.get(region, 0.0), drop)
        maps[rail] = (points, worst, by_region)
        lines.append(f"  {rail}: worst {worst[2]:.2f} mV ({100 * worst[2] / 1e3 / SUPPLY_V:.2f}%) at {worst[3]} "
                     f"({worst[0]:.3f}, {worst[1]:.3f}); "
                     + ", ".join(f"{region} {value:.2f}" for region, value in sorted(by_region.items())) + " mV")
    return lines, maps


def tile_ir(signoff_tile):
    lines = [f"STATIC IR DROP, TILE ({signoff_tile}/ir, sign-off's run at {SUPPLY_V} V)"]
    worst = {}
    for rail in ("VDD", "VSS"):
        points, point = rail_points(signoff_tile, rail)
        worst[rail] = point[2]
        lines.append(f"  {rail}: worst {point[2]:.2f} mV ({100 * point[2] / 1e3 / SUPPLY_V:.3f}%) at {point[3]} "
                     f"({point[0]:.3f}, {point[1]:.3f}), mean {sum(p[2] for p in points) / len(points):.3f} mV")
    return lines, worst


# The specification's 2% per rail is shared out between the levels by their limits files,
# and the drops add because each tile hangs from the top's grid at its pins.
def ir_budget(limits_top, limits_tile, top_worst, tile_worst, tile_nodes):
    shares = {}
    for level, path in (("kse_top", limits_top), ("kse_tile", limits_tile)):
        share = tomllib.load(open(need(path), "rb")).get("limits", {}).get("ir_drop_pct")
        shares[level] = number(share, f"ir_drop_pct of {path}")
    lines = ["IR BUDGET PER RAIL (% of 0.7 V; shares from the limits files)",
             f"  {'rail':<4} {'level':<9} {'share':>6} {'used':>6} {'left':>6}"]
    for rail in ("VDD", "VSS"):
        used_total = 0.0
        for level, drop in (("kse_top", top_worst[rail]), ("kse_tile", tile_worst[rail])):
            used = 100 * drop / 1e3 / SUPPLY_V
            used_total += used
            lines.append(f"  {rail:<4} {level:<9} {shares[level]:6.2f} {used:6.3f} {shares[level] - used:6.3f}")
        total = sum(shares.values())
        lines.append(f"  {rail:<4} {'sum':<9} {total:6.2f} {used_total:6.3f} {total - used_total:6.3f}")
    lines.append("  through a tile, the top's worst drop at a tile node and the tile's own worst: "
                 + ", ".join(f"{rail} {tile_nodes[rail]:.2f} + {tile_worst[rail]:.2f} = "
                             f"{tile_nodes[rail] + tile_worst[rail]:.2f} mV "
                             f"({100 * (tile_nodes[rail] + tile_worst[rail]) / 1e3 / SUPPLY_V:.3f}%)"
                             for rail in ("VDD", "VSS")))
    return lines


# PICTURES
def colour(fraction):
    red, green, blue = colorsys.hsv_to_rgb((1 - fraction) * 0.66, 0.9, 0.95)
    return (int(red * 255) << 16) | (int(green * 255) << 8) | int(blue * 255)


class Picture:
    """Boxes and labels in layers of one colour each, drawn by KLayout's viewer."""

    def __init__(self):
        import klayout.db as db
        self.db = db
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.cell = self.layout.create_cell("PICTURE")
        self.layers = {}

    def layer(self, rgb, filled=True):
        key = (rgb, filled)
        if key not in self.layers:
            self.layers[key] = self.layout.layer(len(self.layers) + 1, 0)
        return self.layers[key]

    def box(self, x1, y1, x2, y2, rgb, filled=True):
        self.cell.shapes(self.layer(rgb, filled)).insert(
            self.db.Box(round(x1 * 1000), round(y1 * 1000), round(x2 * 1000), round(y2 * 1000)))

    def line(self, x1, y1, x2, y2, rgb, width=0.3):
        self.cell.shapes(self.layer(rgb)).insert(self.db.Path(
            [self.db.Point(round(x1 * 1000), round(y1 * 1000)), self.db.Point(round(x2 * 1000), round(y2 * 1000))],
            round(width * 1000)))

    def text(self, x, y, label, rgb=0x000000):
        self.cell.shapes(self.layer(rgb, False)).insert(self.db.Text(label, self.db.Trans(
            self.db.Vector(round(x * 1000), round(y * 1000)))))

    def save(self, path, width, height, window):
        import klayout.lay as lay
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.show_layout(self.layout, False)
        view.max_hier()
        colours = {index: key for key, index in self.layers.items()}
        layer = view.begin_layers()
        while not layer.at_end():
            properties = layer.current().dup()
            rgb, filled = colours[self.layout.find_layer(properties.source_layer, 0)]
            properties.fill_color = rgb
            properties.frame_color = rgb
            properties.text_color = rgb
            properties.dither_pattern = 0 if filled else 1
            properties.width = 1
            view.set_layer_properties(layer, properties)
            layer.next()
        view.zoom_box(self.db.DBox(*window))
        view.save_image(path, width, height)
        if os.path.getsize(path) > 300_000:
            raise AnalysisError(f"{path} is over 300 kB")


def ir_picture(path, rail, points, worst, areas, instances, label):
    picture = Picture()
    die = areas["die"]
    step = 2.0
    bins = {}
    for x, y, drop, name in points:
        if instances.get(name, {}).get("region") in ("tile", "sram"):
            continue
        key = (int(x // step), int(y // step))
        bins[key] = max(bins.get(key, 0.0), drop)
    top = worst[2]
    levels = 12
    for (column, row), drop in bins.items():
        picture.box(column * step, row * step, (column + 1) * step, (row + 1) * step,
                    colour(min(drop / top, 1.0)))
    for x, y, drop, name in points:
        row = instances.get(name)
        if row and row["region"] in ("tile", "sram"):
            picture.box(row["x1"] + 0.5, row["y1"] + 0.5, row["x2"] - 0.5, row["y2"] - 0.5,
                        colour(min(drop / top, 1.0)))
            if row["region"] == "sram":
                picture.text(row["x2"] + 1, row["y2"] - 6, f"{drop:.2f}")
            else:
                picture.text(row["x1"] + 2, row["y1"] + 3, f"{drop:.2f}")
    picture.box(*die[:2], *die[2:], 0x000000, filled=False)
    picture.box(worst[0] - 3, worst[1] - 3, worst[0] + 3, worst[1] + 3, 0x000000, filled=False)
    picture.text(worst[0] + 4, worst[1] + 4, f"worst {worst[2]:.2f} mV")
    for level in range(levels + 1):
        fraction = level / levels
        x = die[0] + 20 + level * 25
        picture.box(x, die[1] - 14, x + 25, die[1] - 6, colour(fraction))
        if level % 3 == 0:
            picture.text(x, die[1] - 22, f"{fraction * top:.1f}")
    picture.text(die[0] + 1, die[3] + 9, f"kse_top static IR drop, {rail}, mV (sign-off run, tiles and SRAMs "
                                     "at their one node)")
    picture.text(die[0] + 1, die[3] + 2, label)
    picture.save(path, 1100, 500, (die[0] - 5, die[1] - 32, die[2] + 5, die[3] + 20))


ROLE_COLOURS = {"spine": 0x404040, "multiply": 0xff8c00, "round": 0x8b4513, "write": 0xd62728,
                "read": 0x006000, "output": 0x00c000, "port": 0x9400d3, "control": 0xffd700,
                "scan": 0xc8c8c8, "clock": 0x87ceeb, "other": 0x909090}


def entry_colour(entry, entries):
    red, green, blue = colorsys.hsv_to_rgb(0.5 + 0.4 * entry / max(entries - 1, 1), 0.85, 0.85)
    return (int(red * 255) << 16) | (int(green * 255) << 8) | int(blue * 255)


def fifo_picture(path, cells, pins, areas, instances, label):
    picture = Picture()
    die = areas["die"]
    east = areas["east_cap"]
    window = (east[0] - 60, die[1] - 4, die[2] + 40, die[3] + 12)
    for row in instances.values():
        if row["region"] == "tile" and row["x2"] > window[0]:
            picture.box(max(row["x1"], window[0]), row["y1"], row["x2"], row["y2"], 0xa0a0a0, filled=False)
            picture.text(max(row["x1"], window[0]) + 2, row["y1"] + 40, row["name"], 0x808080)
    picture.box(*east, 0x000000, filled=False)
    band = areas["spine_band"]
    picture.box(window[0], band[1], east[0], band[3], 0x808080, filled=False)
    entries = 1 + max(int(row["entry"]) for row in cells)
    for row in cells:
        role = row["role"]
        if role == "physical":
            continue
        x1, y1, x2, y2 = (float(row[key]) for key in ("x1", "y1", "x2", "y2"))
        if x2 < window[0]:
            continue
        if role == "storage":
            rgb = entry_colour(int(row["entry"]), entries)
        else:
            rgb = ROLE_COLOURS[role]
        picture.box(x1, y1, x2, y2, rgb)
    for pin in pins:
        x, y = float(pin["x"]), float(pin["y"])
        picture.box(x - 1.5, y - 0.05, x + 1.5, y + 0.05, 0x000000)
    labels = [("spine sum (u_spine_3)", ROLE_COLOURS["spine"]), ("charge multiply", ROLE_COLOURS["multiply"]),
              ("readback rounding", ROLE_COLOURS["round"]), ("write side", ROLE_COLOURS["write"]),
              ("storage, entry 0", entry_colour(0, entries)),
              (f"storage, entry {entries // 2}", entry_colour(entries // 2, entries)),
              (f"storage, entry {entries - 1}", entry_colour(entries - 1, entries)),
              ("read mux", ROLE_COLOURS["read"]), ("output register", ROLE_COLOURS["output"]),
              ("port buffers", ROLE_COLOURS["port"]), ("FIFO control", ROLE_COLOURS["control"]),
              ("scan-path buffers", ROLE_COLOURS["scan"]), ("clock tree", ROLE_COLOURS["clock"]),
              ("other", ROLE_COLOURS["other"])]
    for index, (name, rgb) in enumerate(labels):
        y = die[3] - 8 - index * 7
        picture.box(die[2] + 4, y, die[2] + 9, y + 4, rgb)
        picture.text(die[2] + 11, y, name)
    pin_low = min(float(pin["y"]) for pin in pins)
    pin_high = max(float(pin["y"]) for pin in pins)
    picture.text(die[2] + 2, pin_low - 5, "force pins")
    picture.text(window[0], die[3] + 8, "kse_top east cap: force FIFO cells by role (final layout)")
    picture.text(window[0], die[3] + 2, label)
    picture.save(path, 700, 900, window)


def bit_colour(bit):
    red, green, blue = colorsys.hsv_to_rgb(0.8 * bit / 111, 0.9, 0.9)
    return (int(red * 255) << 16) | (int(green * 255) << 8) | int(blue * 255)


# Storage and output registers coloured by record bit, with a line from each out_q bit to
# its force_data pin. The cap is drawn three times its width, so that the lines can be told apart.
STRETCH = 3.0


def bits_picture(path, cells, pins, areas, label):
    picture = Picture()
    die = areas["die"]
    east = areas["east_cap"]

    def at(x):
        return east[0] + STRETCH * (x - east[0])

    right = at(die[2])
    window = (east[0] - 4, die[1] - 4, right + 46, die[3] + 12)
    band = areas["spine_band"]
    picture.box(east[0], east[1], right, east[3], 0x000000, filled=False)
    picture.box(window[0], band[1], east[0], band[3], 0x808080, filled=False)
    pin_by_bit = {}
    for pin in pins:
        match = re.match(r"force_data\[(\d+)\]", pin["pin"])
        if match:
            pin_by_bit[int(match.group(1))] = (at(float(pin["x"])), float(pin["y"]))
    outputs = {}
    for row in cells:
        bit = int(row["bit"])
        if row["role"] not in ("storage", "output") or bit < 0:
            continue
        x1, y1, x2, y2 = (float(row[key]) for key in ("x1", "y1", "x2", "y2"))
        if row["role"] == "output":
            outputs[bit] = (at((x1 + x2) / 2), (y1 + y2) / 2)
            continue
        picture.box(at(x1), y1, at(x2), y2, bit_colour(bit))
    for bit, (x, y) in outputs.items():
        if bit in pin_by_bit:
            picture.line(x, y, *pin_by_bit[bit], bit_colour(bit), 0.5)
    for bit, (x, y) in outputs.items():
        picture.box(x - 1.2, y - 0.6, x + 1.2, y + 0.6, 0x000000)
    for pin in pins:
        x, y = at(float(pin["x"])), float(pin["y"])
        picture.box(x, y - 0.05, x + 3, y + 0.05, 0x000000)
    for step in range(0, 112, 4):
        y = die[3] - 14 - step * 1.2
        picture.box(right + 6, y, right + 13, y + 4.8, bit_colour(step))
        if step % 16 == 0:
            picture.text(right + 15, y, f"bit {step}")
    picture.text(right + 6, die[3] - 6, "record bit")
    picture.text(right + 6, die[3] - 160, "black: out_q")
    picture.text(right + 6, die[3] - 167, "lines: out_q to pin")
    picture.text(right + 6, die[3] - 174, f"x drawn {STRETCH:g} times")
    picture.text(window[0], die[3] + 8, "kse_top east cap: FIFO storage and out_q by bit, final layout")
    picture.text(window[0], die[3] + 2, label)
    picture.save(path, 560, 900, window)


# FORCE FIFO
def fifo_analysis(out, cells, pins, nets):
    lines = [f"FORCE FIFO ({out}/fifo_cells.tsv, fifo_nets.tsv, fifo_paths.tsv)"]
    by_role = {}
    for row in cells:
        if row["role"] == "physical":
            continue
        x1, y1, x2, y2 = (float(row[key]) for key in ("x1", "y1", "x2", "y2"))
        entry = by_role.setdefault(row["role"], {"cells": 0, "area": 0.0, "ys": [], "xs": []})
        entry["cells"] += 1
        entry["area"] += (x2 - x1) * (y2 - y1)
        entry["ys"].append((y1 + y2) / 2)
        entry["xs"].append((x1 + x2) / 2)
    lines.append(f"  {'role':<10} {'cells':>6} {'area um2':>9} {'y low':>7} {'y mean':>7} {'y high':>7} {'x mean':>7}")
    for role, entry in sorted(by_role.items(), key=lambda item: -item[1]["area"]):
        ys = sorted(entry["ys"])
        low = ys[len(ys) // 20]
        high = ys[len(ys) - 1 - len(ys) // 20]
        lines.append(f"  {role:<10} {entry['cells']:6d} {entry['area']:9.1f} {low:7.1f} "
                     f"{sum(ys) / len(ys):7.1f} {high:7.1f} {sum(entry['xs']) / len(entry['xs']):7.1f}")
    lines.append("  (y low and y high leave out the lowest and highest 5% of each role)")

    def centre(row):
        return ((float(row["x1"]) + float(row["x2"])) / 2, (float(row["y1"]) + float(row["y2"])) / 2)

    storage = {}
    record = {}
    output = {}
    for row in cells:
        name = row["instance"]
        if row["role"] == "storage":
            storage.setdefault(int(row["entry"]), {})[int(row["bit"])] = centre(row)
        elif re.match(r"u_force_out\.rec_q\[", name):
            record[int(row["bit"])] = centre(row)
        elif re.match(r"u_force_out\.out_q\[", name):
            output[int(row["bit"])] = centre(row)
    if len(record) != 112 or len(output) != 112 or not storage:
        raise AnalysisError("the FIFO's record, output or storage registers are incomplete")
    lines.append("  ENTRIES (y of the entry's bits, and the distance of each bit from rec_q and to out_q)")
    lines.append(f"  {'entry':>5} {'y low':>7} {'y mean':>7} {'y high':>7} {'from rec_q':>10} {'to out_q':>9}")
    distances = []
    for entry in sorted(storage):
        bits = storage[entry]
        if len(bits) != 112:
            raise AnalysisError(f"entry {entry} has {len(bits)} bits")
        ys = [y for x, y in bits.values()]
        write = [abs(x - record[bit][0]) + abs(y - record[bit][1]) for bit, (x, y) in bits.items()]
        read = [abs(x - output[bit][0]) + abs(y - output[bit][1]) for bit, (x, y) in bits.items()]
        distances.append((entry, sum(ys) / len(ys), write, read))
        lines.append(f"  {entry:5d} {min(ys):7.1f} {sum(ys) / len(ys):7.1f} {max(ys):7.1f} "
                     f"{sum(write) / len(write):7.1f} mean {sum(read) / len(read):6.1f} mean")
    order = [entry for entry, *_ in sorted(distances, key=lambda item: item[1])]
    lines.append(f"  entries from south to north by mean y: {' '.join(str(entry) for entry in order)}")

    pin_by_bit = {}
    for pin in pins:
        match = re.match(r"force_data\[(\d+)\]", pin["pin"])
        if match:
            pin_by_bit[int(match.group(1))] = (float(pin["x"]), float(pin["y"]))
    if len(pin_by_bit) != 112:
        raise AnalysisError(f"{len(pin_by_bit)} force_data pins, not 112")
    to_pin = [abs(output[bit][0] - pin_by_bit[bit][0]) + abs(output[bit][1] - pin_by_bit[bit][1])
              for bit in range(112)]
    rank_pin = sorted(range(112), key=lambda bit: pin_by_bit[bit][1])
    rank_out = sorted(range(112), key=lambda bit: output[bit][1])
    pin_position = {bit: index for index, bit in enumerate(rank_pin)}
    displaced = sum(abs(pin_position[bit] - index) for index, bit in enumerate(rank_out)) / 112
    lines.append(f"  out_q to force_data pin, Manhattan: mean {sum(to_pin) / 112:.1f} um, "
                 f"max {max(to_pin):.1f} um (bit {to_pin.index(max(to_pin))})")
    lines.append(f"  force_data pins span y {min(y for x, y in pin_by_bit.values()):.2f} to "
                 f"{max(y for x, y in pin_by_bit.values()):.2f}; out_q spans y "
                 f"{min(y for x, y in output.values()):.2f} to {max(y for x, y in output.values()):.2f}")
    lines.append(f"  pin order against out_q order along y: a bit stands {displaced:.1f} places "
                 "from its register's rank on average")
    def rank_correlation(positions):
        ranks = {bit: index for index, bit in enumerate(sorted(range(112), key=lambda bit: positions[bit]))}
        return 1 - 6 * sum((ranks[bit] - bit) ** 2 for bit in range(112)) / (112 * (112 ** 2 - 1))

    lines.append(f"  rank correlation of bit index with y: out_q {rank_correlation({b: output[b][1] for b in output}):.2f}, "
                 f"force_data pins {rank_correlation({b: pin_by_bit[b][1] for b in pin_by_bit}):.2f}")
    fields = (("id", 0, 16), ("F_x", 16, 48), ("F_y", 48, 80), ("F_z", 80, 112))
    lines.append("  mean y by field: " + ", ".join(
        f"{name} out_q {sum(output[b][1] for b in range(low, high)) / (high - low):.1f} "
        f"pins {sum(pin_by_bit[b][1] for b in range(low, high)) / (high - low):.1f}" for name, low, high in fields))
    pin_bits = " ".join(str(bit) for bit in rank_pin[:24])
    lines.append(f"  force_data bits from south, first 24 pins: {pin_bits}")

    roles = {row["instance"]: row["role"] for row in cells}
    for row in cells:
        if re.search(r"(u_gate\.u_icg|^clkbuf_.*u_force_out)", row["instance"]):
            roles[row["instance"]] = "entry clocks"
        elif re.match(r"u_force_out\.g_entry\[", row["instance"]):
            roles[row["instance"]] = "storage"
    lines.append("  ROUTED NETS BY THE ROLE OF THEIR DRIVER")
    lines.append(f"  {'driver':<12} {'nets':>5} {'total um':>9} {'mean um':>8} {'max um':>7} {'loads':>6}")
    for label in ("spine", "multiply", "write", "storage", "read", "output", "port", "control", "scan",
                  "entry clocks"):
        lengths = [(float(row["length_um"]), int(row["loads"]), row["net"]) for row in nets
                   if roles.get(row["driver"]) == label]
        if not lengths:
            raise AnalysisError(f"no nets driven by {label}")
        total = sum(length for length, _, _ in lengths)
        lines.append(f"  {label:<12} {len(lengths):5d} {total:9.1f} {total / len(lengths):8.1f} "
                     f"{max(lengths)[0]:7.1f} {sum(load for _, load, _ in lengths):6d}")

    places = {row["instance"]: centre(row) for row in cells}
    links = {}
    for row in read_table(os.path.join(out, "fifo_scan.tsv")):
        mine = re.search(r"g_entry\[(\d+)\]", row["flop"])
        theirs = re.search(r"g_entry\[(\d+)\]", row["source"])
        if not mine:
            kind = "other FIFO flop"
        elif theirs and theirs.group(1) == mine.group(1):
            kind = "storage, same entry"
        elif theirs:
            kind = "storage, other entry"
        else:
            kind = "storage, from outside storage"
        count, buffers, measured, span = links.get(kind, (0, 0, 0, 0.0))
        if row["flop"] in places and row["source"] in places:
            (x1, y1), (x2, y2) = places[row["flop"]], places[row["source"]]
            measured += 1
            span += abs(x1 - x2) + abs(y1 - y2)
        links[kind] = (count + 1, buffers + int(row["buffers"]), measured, span)
    if not links:
        raise AnalysisError("no scan links in fifo_scan.tsv")
    lines.append("  SCAN LINKS INTO FIFO FLOPS (buffers between the driving register and SI; "
                 "distance between the two registers, Manhattan)")
    for kind, (count, buffers, measured, span) in sorted(links.items()):
        distance = f"{span / measured:6.1f} um mean, {span:8.1f} um in all" if measured else "no distance"
        lines.append(f"  {kind:<30} {count:5d} links {buffers:6d} buffers {buffers / count:5.2f} a link, {distance}")

    paths = read_table(os.path.join(out, "fifo_paths.tsv"))
    lines.append("  PATHS (setup at SS, hold at FF; slack in ps)")
    lines.append(f"  {'group':<13} {'check':<6} {'ends':>5} {'worst':>7} {'fail':>4}  worst path")
    for row in paths:
        lines.append(f"  {row['group']:<13} {row['check']:<6} {row['endpoints']:>5} {row['worst_ps']:>7} "
                     f"{row['failing']:>4}  {row['start']} -> {row['end']}")
    return lines


# LAYOUT PICTURES
# Pixels that differ between a picture drawn again and the one in the documents, below the
# caption's band of rows, which names another run.
def compare_pictures(fresh_folder, document_folder, caption_rows, names):
    import klayout.lay as lay
    status = 0
    for name in names:
        fresh = os.path.join(fresh_folder, f"{name}.png")
        document = os.path.join(document_folder, f"{name}.png")
        try:
            new = lay.PixelBuffer.read_png(need(fresh))
            old = lay.PixelBuffer.read_png(need(document))
        except AnalysisError as error:
            print(f"pictures: {error}")
            status = 1
            continue
        if (new.width(), new.height()) != (old.width(), old.height()):
            print(f"pictures: {name} differs, {new.width()} x {new.height()} against "
                  f"{old.width()} x {old.height()} in {document_folder}")
            continue
        differing = sum(1 for x in range(new.width()) for y in range(caption_rows, new.height())
                        if new.pixel(x, y) != old.pixel(x, y))
        compared = new.width() * (new.height() - caption_rows)
        share = 100 * differing / compared
        verdict = "same" if differing == 0 else "differs"
        print(f"pictures: {name} {verdict}, {differing} of {compared} pixels below the caption "
              f"({share:.2f}%) differ from {document}")
    return status


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--top-out", required=True)
    parser.add_argument("--tile-out", required=True)
    parser.add_argument("--commit", default="", help="the commit of the layouts")
    parser.add_argument("--caption", required=True, help="the make target and commit that draw the pictures")
    parser.add_argument("--signoff-top", help="without it, the top's power and IR drop are left out")
    parser.add_argument("--signoff-tile", required=True)
    parser.add_argument("--limits-top", required=True)
    parser.add_argument("--limits-tile", required=True)
    parser.add_argument("--tile-def", required=True)
    parser.add_argument("--tile-lef", nargs="+", required=True)
    options = parser.parse_args()

    commit = f", commit {options.commit}" if options.commit else ""
    parent = os.path.dirname(os.path.normpath(options.top_out))
    if parent == os.path.dirname(os.path.normpath(options.tile_out)):
        label = f"layouts in {parent}{commit}"
    else:
        label = f"top {options.top_out}, tile {options.tile_out}{commit}"
    caption = options.caption + (f", layouts of commit {options.commit}" if options.commit else "")
    try:
        instances = {}
        for row in read_table(os.path.join(options.out, "instances.tsv")):
            for key in ("x1", "y1", "x2", "y2"):
                row[key] = number(row[key], f"box of {row['instance']}")
            row["name"] = row["instance"]
            instances[row["instance"]] = row
        areas = {row["area"]: tuple(number(row[key], "area") for key in ("x1", "y1", "x2", "y2"))
                 for row in read_table(os.path.join(options.out, "areas.tsv"))}
        cells = read_table(os.path.join(options.out, "fifo_cells.tsv"))
        pins = read_table(os.path.join(options.out, "force_pins.tsv"))
        nets = read_table(os.path.join(options.out, "fifo_nets.tsv"))

        sections = [[f"LAYOUTS ({label}; sign-off reports: top {options.signoff_top or 'none'}, "
                     f"tile {options.signoff_tile})"]]
        maps = {}
        if options.signoff_top:
            lines, _ = power_by_region(options.out, options.signoff_top, options.signoff_tile,
                                       options.limits_top, instances)
            sections.append(lines)
        else:
            sections.append(["POWER, TOP: not run, no sign-off report of the top given"])
        sections.append(tile_regions(need(options.tile_def), [need(path) for path in options.tile_lef],
                                     options.signoff_tile))
        tile_lines, tile_worst = tile_ir(options.signoff_tile)
        if options.signoff_top:
            lines, maps = ir_drop(options.signoff_top, instances)
            sections.append(lines)
        else:
            sections.append(["STATIC IR DROP, TOP: not run, no sign-off report of the top given"])
        sections.append(tile_lines)
        if maps:
            sections.append(ir_budget(options.limits_top, options.limits_tile,
                                      {rail: worst[2] for rail, (_, worst, _) in maps.items()}, tile_worst,
                                      {rail: regions["tile"] for rail, (_, _, regions) in maps.items()}))
        sections.append(clocks(options.out))
        lines, _ = utilization(options.out, instances)
        sections.append(lines)
        sections.append(vt_mix(options.out))
        sections.append(fifo_analysis(options.out, cells, pins, nets))
        if options.signoff_top:
            sections.append(fifo_power(options.signoff_top, cells))

        for rail, (points, worst, _) in maps.items():
            ir_picture(os.path.join(options.out, f"kse_top_ir_{rail.lower()}.png"), rail, points, worst,
                       areas, instances, caption)
        fifo_picture(os.path.join(options.out, "kse_top_east_cap.png"), cells, pins, areas, instances, caption)
        bits_picture(os.path.join(options.out, "kse_top_force_bits.png"), cells, pins, areas, caption)
    except (AnalysisError, LayoutError, KeyError, OSError) as error:
        print(f"analyses: {error}")
        print("analyses: FAIL")
        sys.exit(1)

    text = "\n\n".join("\n".join(lines) for lines in sections)
    with open(os.path.join(options.out, "analyses.txt"), "w") as handle:
        handle.write(text + "\n")
    print(text)
    if options.signoff_top:
        print("\nanalyses: done")
    else:
        print("\nanalyses: done without the top's power and IR drop")


if __name__ == "__main__":
    if sys.argv[1:2] == ["--compare-pictures"]:
        sys.exit(compare_pictures(sys.argv[2], sys.argv[3], int(sys.argv[4]), sys.argv[5:]))
    main()
