#!/usr/bin/env python3
import argparse
import csv
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout import Layout, LayoutError  # noqa: E402
from report import Report, fail  # noqa: E402

SITE_DISTANCE = 2.0   # um from the scripted site


def read_sites(path):
    try:
        with open(path, newline="") as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        raise LayoutError(f"can't read {path}: {error.strerror}")
    wanted = {"register", "lane", "column", "bit", "x_um", "y_um"}
    if not rows or not wanted <= set(rows[0]):
        raise LayoutError(f"{path} has no rows with {', '.join(sorted(wanted))}")
    return [{"name": row["register"], "lane": int(row["lane"]), "register": row["column"],
             "bit": int(row["bit"]), "x": float(row["x_um"]), "y": float(row["y_um"])} for row in rows]


def main():
    parser = argparse.ArgumentParser(description="Slice registers against their scripted sites")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--sites", required=True, help="the slice script's table of sites")
    options = parser.parse_args()

    check = "check-slices"
    try:
        sites = read_sites(options.sites)
        layout = Layout(options.def_file)
    except LayoutError as error:
        fail(check, str(error))
    if layout.design != "kse_tile":
        fail(check, f"{options.def_file} holds {layout.design}, not kse_tile")

    report = Report(check, f"{options.def_file} against {options.sites}")
    groups = {}

    def distances():
        far = []
        missing = []
        worst = 0.0
        moved = 0
        for site in sites:
            component = layout.components.get(site["name"])
            if component is None or not component.placed:
                missing.append(site["name"])
                continue
            distance = math.hypot(component.x - site["x"], component.y - site["y"])
            worst = max(worst, distance)
            moved += distance > 0.0005
            if distance > SITE_DISTANCE:
                far.append((distance, site["name"], component.x, component.y, site["x"], site["y"]))
            groups.setdefault((site["lane"], site["register"]), []).append((site["bit"], component.y, site["name"]))
        report.judge(not missing, f"{len(sites) - len(missing)} of {len(sites)} slice registers placed in the DEF"
                     + (f"; missing: {', '.join(missing[:4])}" if missing else ""))
        report.line(f"{moved} registers off their sites, the farthest by {worst:.3f} um")
        report.judge(not far, f"{len(far)} registers more than {SITE_DISTANCE:g} um from their sites")
        for distance, name, x, y, site_x, site_y in sorted(far, reverse=True)[:8]:
            report.line(f"     {name} at ({x:.3f} {y:.3f}), site ({site_x:.3f} {site_y:.3f}), {distance:.3f} um")

    def order():
        wrong = []
        for (lane, register), bits in sorted(groups.items()):
            bits.sort()
            for (bit, y, name), (next_bit, next_y, next_name) in zip(bits, bits[1:]):
                if next_y <= y:
                    wrong.append(f"lane {lane} {register}: bit {next_bit} at y {next_y:.3f}, "
                                 f"not above bit {bit} at y {y:.3f}")
        report.judge(not wrong and bool(groups),
                     f"{len(groups)} registers in their columns, each bit above the one before")
        for text in wrong[:8]:
            report.line(f"     {text}")
        if len(wrong) > 8:
            report.line(f"     and {len(wrong) - 8} more")

    report.run("sites", distances)
    report.run("bit order", order)
    report.finish(["sites", "bit order"])


if __name__ == "__main__":
    main()
