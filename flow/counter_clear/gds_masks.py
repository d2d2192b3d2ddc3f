import sys
from collections import Counter

import pya

# LAYERS
# The kit's metal and via layers by GDS number. The top cell holds the routing as shapes and
# the vias and cells as instances, so the shapes are compared layer by layer and each
# instance by its cell and place. Where a via was added or removed, the merged geometry of
# its layers is compared around it, since its metal may lie within a cell's pin.
METALS = {19: "M1", 21: "V1", 20: "M2", 25: "V2", 30: "M3", 35: "V3", 40: "M4", 45: "V4", 50: "M5", 55: "V5",
          60: "M6", 65: "V6", 70: "M7", 75: "V7", 80: "M8", 85: "V8", 90: "M9"}
ORDER = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
ALLOWED = {"M1", "V1", "M2", "V2", "M3", "V3", "M4"}
# More changed places than this is no patch, and is not compared one by one.
MAX_CHANGED_PLACES = 20000


def top_shapes(layout):
    top = layout.top_cell()
    shapes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer in METALS and info.datatype == 0:
            shapes[METALS[info.layer]] = pya.Region(top.shapes(index)).merged()
    return shapes


def instances(layout):
    found = Counter()
    for instance in layout.top_cell().each_inst():
        found[(instance.cell.name, str(instance.trans))] += 1
    return found


def cell_layers(layout, name):
    cell = layout.cell(name)
    layers = set()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if not cell.bbox_per_layer(index).empty():
            layers.add(METALS.get(info.layer, f"{info.layer}/{info.datatype}"))
    return layers


def main():
    start = pya.Layout()
    start.read(start_file)
    final = pya.Layout()
    final.read(final_file)
    counts = Counter()
    problems = []

    start_shapes = top_shapes(start)
    final_shapes = top_shapes(final)
    for name in ORDER:
        empty = pya.Region()
        counts[name] += (start_shapes.get(name, empty) ^ final_shapes.get(name, empty)).count()

    start_instances = instances(start)
    final_instances = instances(final)
    changed = (start_instances - final_instances) + (final_instances - start_instances)
    windows = {}
    if sum(changed.values()) > MAX_CHANGED_PLACES:
        problems.append(f"{sum(changed.values())} vias or cells placed differently or added or removed")
        changed = Counter()
    for (cell, trans), count in changed.items():
        layout = start if start.cell(cell) is not None else final
        layers = cell_layers(layout, cell)
        if not layers <= set(ORDER):
            problems.append(f"cell {cell} placed differently or added or removed, not a via")
            continue
        box = layout.cell(cell).bbox().transformed(pya.Trans.from_s(trans)).enlarged(100, 100)
        for name in layers:
            windows.setdefault(name, []).append(box)
    for name, boxes in windows.items():
        number = next(layer for layer, label in METALS.items() if label == name)
        for box in boxes:
            regions = []
            for layout in (start, final):
                index = layout.find_layer(number, 0)
                shapes = pya.Region(layout.top_cell().begin_shapes_rec_touching(index, box)) if index is not None \
                    else pya.Region()
                regions.append((shapes & pya.Region(box)).merged())
            if not (regions[0] ^ regions[1]).is_empty():
                counts[name] += 1

    for name in ORDER:
        if counts[name] and name not in ALLOWED:
            problems.append(f"{name} differs in {counts[name]} shapes or vias")
    masks = [name for name in ORDER if counts[name]]
    with open(report_file, "w") as handle:
        handle.write(f"start {start_file}\nfinal {final_file}\n\nlayer\twires and via places differing\n")
        for name in ORDER:
            handle.write(f"{name}\t{counts[name]}\n")
        handle.write(f"\nmasks changed: {' '.join(masks) or 'none'}\n")
        for problem in problems[:20]:
            handle.write(f"problem: {problem}\n")
        handle.write(f"gds masks {'FAIL' if problems else 'PASS'}\n")
    print(f"gds_masks: masks changed: {' '.join(masks) or 'none'}")
    if problems:
        print(f"gds_masks: FAIL ({'; '.join(problems[:3])})")
        sys.exit(1)
    print("gds_masks: PASS")


main()
