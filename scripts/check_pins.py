#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout import Layout, LayoutError  # noqa: E402
from report import Report, fail  # noqa: E402

EDGE_TOLERANCE = 0.001
# The west and east edges are read from the south, the south and north edges from the west.
EDGES = ("west", "south", "east", "north")


def describe(placement):
    layer, box, x, y, orient = placement
    return f"{layer} at ({x:.3f} {y:.3f}) {orient}, {box[2] - box[0]:.3f} x {box[3] - box[1]:.3f} um"


def edge_of(layout, pin):
    die = layout.die
    box = (min(shape[1][0] for shape in pin["shapes"]), min(shape[1][1] for shape in pin["shapes"]),
           max(shape[1][2] for shape in pin["shapes"]), max(shape[1][3] for shape in pin["shapes"]))
    if abs(box[3] - die[3]) < EDGE_TOLERANCE:
        return "north", (box[0] + box[2]) / 2
    if abs(box[1] - die[1]) < EDGE_TOLERANCE:
        return "south", (box[0] + box[2]) / 2
    if abs(box[0] - die[0]) < EDGE_TOLERANCE:
        return "west", (box[1] + box[3]) / 2
    if abs(box[2] - die[2]) < EDGE_TOLERANCE:
        return "east", (box[1] + box[3]) / 2
    return "inside", 0.0


def edge_order(layout):
    """Signal pins of each edge in order, and the edge of each pin."""
    order = {edge: [] for edge in EDGES}
    edges = {}
    for name, pin in layout.pins.items():
        if pin["use"] in ("POWER", "GROUND") or not pin["shapes"]:
            continue
        edge, along = edge_of(layout, pin)
        edges[name] = edge
        if edge in order:
            order[edge].append((along, name))
    return {edge: [name for _, name in sorted(entries)] for edge, entries in order.items()}, edges


def main():
    parser = argparse.ArgumentParser(description="The top's pins against those of a reference layout")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--reference", required=True, help="the DEF whose pins the layout must keep")
    options = parser.parse_args()

    check = "check-pins"
    try:
        layout = Layout(options.def_file)
        reference = Layout(options.reference)
    except (LayoutError, OSError) as error:
        fail(check, str(error))
    report = Report(check, f"{options.def_file} against {options.reference}")

    def outline():
        report.judge(layout.design == reference.design, f"design {layout.design}, reference {reference.design}")
        report.judge(layout.die == reference.die, "die ({:.3f} {:.3f}) ({:.3f} {:.3f}), reference "
                     "({:.3f} {:.3f}) ({:.3f} {:.3f})".format(*layout.die, *reference.die))

    def pins():
        missing = sorted(set(reference.pins) - set(layout.pins))
        extra = sorted(set(layout.pins) - set(reference.pins))
        report.judge(not missing and not extra, f"{len(layout.pins)} pins, {len(reference.pins)} in the reference, "
                     f"{len(missing)} missing and {len(extra)} added")
        for name in missing:
            report.line(f"     {name} missing")
        for name in extra:
            report.line(f"     {name} added")

        moved = []
        for name in sorted(set(layout.pins) & set(reference.pins)):
            own = sorted(layout.pins[name]["placements"])
            wanted = sorted(reference.pins[name]["placements"])
            if not own:
                moved.append(f"{name}: not placed")
            elif own != wanted and len(own) == len(wanted) == 1:
                moved.append(f"{name}: {describe(own[0])}; reference {describe(wanted[0])}")
            elif own != wanted:
                changed = sum(1 for placement in own if placement not in wanted)
                moved.append(f"{name}: {changed} of {len(own)} shapes differ from the reference's {len(wanted)}")
        report.judge(not moved, f"{len(moved)} pins differ in layer, position, size or orientation")
        for text in moved:
            report.line(f"     {text}")

    def order():
        own, own_edges = edge_order(layout)
        wanted, wanted_edges = edge_order(reference)
        turned = sorted(name for name in own_edges if name in wanted_edges and own_edges[name] != wanted_edges[name])
        report.judge(not turned, f"{len(turned)} signal pins on another edge than in the reference")
        for name in turned:
            report.line(f"     {name} on the {own_edges[name]} edge, reference {wanted_edges[name]}")
        for edge in EDGES:
            common = set(own[edge]) & set(wanted[edge])
            sequence = [name for name in own[edge] if name in common]
            expected = [name for name in wanted[edge] if name in common]
            start = "south" if edge in ("west", "east") else "west"
            swapped = [(index, name, expected[index]) for index, name in enumerate(sequence) if name != expected[index]]
            report.judge(not swapped, f"{edge:5s} edge: {len(own[edge])} pins, {len(swapped)} out of the "
                         f"reference's order from the {start}")
            for index, name, other in swapped:
                report.line(f"     place {index + 1}: {name}, reference {other}")

    report.run("outline", outline)
    report.run("pins", pins)
    report.run("edge order", order)
    report.finish(["outline", "pins", "edge order"])


if __name__ == "__main__":
    main()
