#!/usr/bin/env python3
import argparse
import re
import sys
from collections import OrderedDict


def read_macro(path):
    """Size, pins ({name: (direction, use, [(layer, rect)])}) and obstructed layers of the one macro of a LEF."""
    with open(path) as handle:
        text = handle.read()
    macro = re.search(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S)
    if not macro:
        sys.exit(f"lef_pins: no macro in {path}")
    body = macro.group(2)
    size = re.search(r"SIZE ([0-9.]+) BY ([0-9.]+) ;", body)
    if not size:
        sys.exit(f"lef_pins: {macro.group(1)} has no SIZE in {path}")
    pins = OrderedDict()
    for pin in re.finditer(r"^  PIN (\S+)(.*?)^  END \1", body, re.M | re.S):
        direction = re.search(r"DIRECTION (\w+)", pin.group(2))
        use = re.search(r"USE (\w+)", pin.group(2))
        shapes = []
        layer = None
        for line in pin.group(2).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, tuple(float(value) for value in words[1:5])))
        if not shapes:
            sys.exit(f"lef_pins: pin {pin.group(1)} has no shape in {path}")
        pins[pin.group(1)] = (direction.group(1) if direction else "", use.group(1) if use else "SIGNAL", shapes)
    obstruction = re.search(r"^  OBS(.*?)^  END", body, re.M | re.S)
    layers = re.findall(r"LAYER (\S+)", obstruction.group(1)) if obstruction else []
    return macro.group(1), float(size.group(1)), float(size.group(2)), pins, layers


def edge(rect, width, height):
    x0, y0, x1, y1 = rect
    touches = [name for name, hit in (("west", x0 <= 0.0), ("east", x1 >= width), ("south", y0 <= 0.0),
                                      ("north", y1 >= height)) if hit]
    return touches[0] if len(touches) == 1 else "inside"


def table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(rows[0], widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows[1:]]
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Pins of a LEF abstract by edge and layer, as reStructuredText tables")
    parser.add_argument("lef")
    parser.add_argument("--buses", action="store_true", help="also a row for each bus on each edge and layer")
    options = parser.parse_args()

    name, width, height, pins, obstructed = read_macro(options.lef)
    groups = OrderedDict()
    counts = OrderedDict()
    supplies = OrderedDict()
    for pin, (direction, use, shapes) in pins.items():
        if use in ("POWER", "GROUND"):
            supplies[pin] = (use, shapes)
            continue
        layer, rect = shapes[0]
        side = edge(rect, width, height)
        along = (rect[1] + rect[3]) / 2 if side in ("west", "east") else (rect[0] + rect[2]) / 2
        key = (re.sub(r"\[\d+\]$", "", pin), direction.lower(), side, layer)
        groups.setdefault(key, []).append(along)
        count = counts.setdefault((side, layer), {"input": 0, "output": 0, "inout": 0})
        count[direction.lower()] += 1

    signals = sum(sum(count.values()) for count in counts.values())
    print(f"{name}: {width:g} x {height:g} um, {signals} signal pins and {len(supplies)} supply pins")
    print()
    rows = [("Edge", "Layer", "Inputs", "Outputs", "Pins")]
    for (side, layer), count in sorted(counts.items()):
        rows.append((side, layer, str(count["input"]), str(count["output"]), str(sum(count.values()))))
    for pin, (use, shapes) in supplies.items():
        layers = sorted({layer for layer, _ in shapes})
        rows.append(("area", " ".join(layers), "", "", f"``{pin}`` ({use.lower()}, {len(shapes)} shapes)"))
    print(table(rows))
    if options.buses:
        print()
        rows = [("Pins", "Direction", "Bits", "Edge", "Layer", "From (um)", "To (um)")]
        for (base, direction, side, layer), places in sorted(groups.items(),
                                                             key=lambda item: (item[0][2], min(item[1]))):
            rows.append((f"``{base}``", direction, str(len(places)), side, layer, f"{min(places):.1f}",
                         f"{max(places):.1f}"))
        print(table(rows))
    print()
    print(f"Obstructed layers: {' '.join(obstructed)}")
    inside = [key for key in counts if key[0] == "inside"]
    if inside:
        sys.exit(f"lef_pins: {sum(sum(counts[key].values()) for key in inside)} pins lie on no edge of {name}")


if __name__ == "__main__":
    main()
