#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout import Layout, LayoutError, open_text  # noqa: E402
from report import Report, fail  # noqa: E402

SLVT_MAX = 25.0   # percent of the cells of each tile and of the top
LEVELS = ("kse_tile", "kse_top")

# Kit cells carry their threshold in the suffix. Taps, fill and decaps hold no logic and
# are not counted, like macros.
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0",
            "supply1", "tri", "parameter", "localparam", "defparam", "specify", "endspecify"}
INSTANCE = re.compile(r"(?:^|;)\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.S)


def count_masters(masters):
    counts = {"SL": 0, "L": 0, "R": 0, "other": 0}
    for master, number in masters.items():
        if PHYSICAL.match(master):
            continue
        found = FLAVOUR.search(master)
        counts[found.group(1) if found else "other"] += number
    return counts


def read_def(path):
    layout = Layout(path)
    masters = {}
    for component in layout.components.values():
        masters[component.master] = masters.get(component.master, 0) + 1
    return {layout.design: masters}, layout.design


def read_verilog(path):
    with open_text(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = {}
    for name, body in re.findall(r"\bmodule\s+([\w$]+)(.*?)\bendmodule\b", text, re.S):
        masters = {}
        for master, instance in INSTANCE.findall(body):
            if master in KEYWORDS:
                continue
            masters[master] = masters.get(master, 0) + 1
        modules[name] = masters
    if not modules:
        raise LayoutError(f"{path} holds no module")
    used = {master for masters in modules.values() for master in masters}
    roots = [name for name in modules if name not in used]
    if len(roots) != 1:
        raise LayoutError(f"{path}: top module not clear among {', '.join(roots) or 'none'}")
    return modules, roots[0]


def flatten(modules, name, levels):
    """Cells of a module with its submodules, but not of those that are levels of their own."""
    total = {}
    for master, number in modules[name].items():
        if master in modules and master not in levels:
            for inner, inner_number in flatten(modules, master, levels).items():
                total[inner] = total.get(inner, 0) + number * inner_number
        else:
            total[master] = total.get(master, 0) + number
    return total


def main():
    parser = argparse.ArgumentParser(description="SLVT share of each level's cells")
    parser.add_argument("inputs", nargs="+", help="netlists (.v) or DEF files, one or more levels each")
    options = parser.parse_args()

    check = "check-vt"
    levels = {}
    for path in options.inputs:
        try:
            if re.search(r"\.def(\.gz)?$", path):
                modules, top = read_def(path)
            else:
                modules, top = read_verilog(path)
        except LayoutError as error:
            fail(check, str(error))
        for level in LEVELS:
            if level in modules:
                levels[(level, path)] = count_masters(flatten(modules, level, LEVELS))
        if top not in LEVELS:
            fail(check, f"{path}: top module {top} is neither {' nor '.join(LEVELS)}")

    report = Report(check, " ".join(options.inputs))

    def shares():
        for (level, path), counts in levels.items():
            cells = counts["SL"] + counts["L"] + counts["R"]
            percent = 100.0 * counts["SL"] / cells if cells else 100.0
            report.judge(cells > 0 and percent <= SLVT_MAX,
                         f"{level:8s} {path}: SLVT {counts['SL']} of {cells} cells = {percent:.1f}% "
                         f"(LVT {counts['L']}, RVT {counts['R']}), at most {SLVT_MAX:g}%")
            if counts["other"]:
                report.line(f"         {counts['other']} instances of macros and other cells left out")

    report.run("slvt share", shares)
    report.finish(["slvt share"])


if __name__ == "__main__":
    main()
