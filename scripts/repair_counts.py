#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_vt import FLAVOUR, count_masters  # noqa: E402
from worst_paths import CLASSES, table  # noqa: E402

LEVELS = ("kse_tile", "kse_top")

# Inserted cells by the names that the flow's steps give them, the first match winning.
# Fill, decap, tap and tie cells go by their master.
NAME_KINDS = (
    ("hold", re.compile(r"^hold\d+$")),
    ("electrical", re.compile(r"^(load_slew|max_length|max_cap|split|wire)\d+$")),
    ("setup", re.compile(r"^(rebuffer|remap|clone|gate_clone)\d+$")),
    # The clock stage's buffer between the clock divider's flop and its data loads
    # carries data, not clock: it takes those loads off the divided clock's net.
    ("electrical", re.compile(r"^clock_div_data\d*$")),
    ("clock", re.compile(r"^(clkbuf_|clkload|clock_|cts_)")),
    ("port", re.compile(r"^(input|output)\d+$")),
)
MASTER_KINDS = (
    ("fill", re.compile(r"^(FILLER|DECAP)")),
    ("tap", re.compile(r"^TAPCELL")),
    ("tie", re.compile(r"^TIE")),
)
KINDS = ("logic", "hold", "electrical", "setup", "clock", "port", "tie", "fill", "tap", "macro")
KIND_TEXT = {
    "logic": "synthesized logic", "hold": "hold buffers (hold*)",
    "electrical": "electrical repair (load_slew*, max_length*, clock_div_data)", "setup": "setup repair (rebuffer*, remap*)",
    "clock": "clock tree (clkbuf*, clock_*)", "port": "port buffers (input*, output*)", "tie": "tie cells",
    "fill": "fill and decap", "tap": "tap and end cells", "macro": "macros",
}
REPAIR_KINDS = ("hold", "electrical", "setup", "port")
STAGE_TEXT = {"2_floorplan": "floorplan", "3_gpl": "global placement", "3_place": "placement",
              "4_cts": "clock tree", "5_route": "routing", "5_shift": "shift stage", "6_fill": "fill",
              "6_final": "ECO"}
SLACK_BINS = ((0.0, "< 0"), (10.0, "0 to 10"), (25.0, "10 to 25"), (50.0, "25 to 50"), (100.0, "50 to 100"),
              (float("inf"), ">= 100"))


class InputError(Exception):
    pass


def kind_of(name, master):
    for kind, pattern in MASTER_KINDS:
        if pattern.match(master):
            return kind
    if not FLAVOUR.search(master):
        return "macro"
    for kind, pattern in NAME_KINDS:
        if pattern.match(name):
            return kind
    return "logic"


def plain(name):
    return name.replace("\\", "")


def bus_of(name):
    return re.sub(r"\[.*", "", name)


def read_lines(path, missing):
    """The lines of a session's list up to its end line, which must be there."""
    if not os.path.exists(path):
        raise InputError(f"no {missing} {path}")
    with open(path) as handle:
        lines = handle.read().split("\n")
    if "end" not in lines:
        raise InputError(f"{path} stops before its end line")
    return lines[:lines.index("end")]


def read_cells(path):
    cells = {}
    for number, line in enumerate(read_lines(path, "instance list"), 1):
        fields = line.split("\t")
        if len(fields) != 3:
            raise InputError(f"{path}:{number}: can't read '{line}'")
        cells[plain(fields[0])] = fields[1]
    return cells


def base_of(master):
    return FLAVOUR.sub("", master)


def stage_changes(before, after):
    """Added and removed cells by kind, and cells that kept their name and changed their master, by
    whether the size changed and where the Vt went."""
    added = collections.Counter(kind_of(name, master) for name, master in after.items() if name not in before)
    removed = collections.Counter(kind_of(name, master) for name, master in before.items() if name not in after)
    changed = collections.Counter()
    for name, master in after.items():
        old = before.get(name)
        if old is None or old == master:
            continue
        size = "resized" if base_of(old) != base_of(master) else "same size"
        if master.endswith("_SL") and not old.endswith("_SL"):
            changed[(size, "to SLVT")] += 1
        elif old.endswith("_SL") and not master.endswith("_SL"):
            changed[(size, "to LVT")] += 1
        else:
            changed[(size, "same Vt")] += 1
    return added, removed, changed


# HOLD BUFFERS
def load_class(load):
    fields = load.split(" ")
    if fields[0] == "port":
        return "output port"
    instance, pin, master = fields
    if master.startswith("fakeram"):
        return "SRAM pin"
    if master == "kse_tile":
        return f"tile pin ({bus_of(pin)})"
    if master.startswith("ICG"):
        return "clock gate enable"
    if master.startswith("SDF") and pin == "SI":
        return "scan input (SI)"
    if re.match(r"^(SDF|DFF)", master) and pin == "D":
        return "functional D"
    return f"other ({pin} of {base_of(master)})"


def unit_of(name):
    """The hierarchy of a name, with indices folded."""
    name = plain(name)
    if name.startswith("port "):
        return name
    if "/" in name:
        return re.sub(r"\d+", "*", name.split("/")[0]) + "/" + unit_of(name.split("/", 1)[1])
    parts = name.split(".")
    if len(parts) == 1:
        for kind, pattern in NAME_KINDS:
            if pattern.match(name):
                return f"{kind} buffers"
        return "top level"
    return re.sub(r"\[\d+\]", "[*]", re.sub(r"_\d+$", "_*", ".".join(parts[:-1]) if len(parts) > 2
                                            else parts[0]))


def branch(gate, tap):
    if gate == "none":
        return "none"
    text = plain(gate) if not gate.startswith("port") else gate
    if tap != "none":
        text += " / " + re.sub(r"_?\d+$", "", tap)
    return text


def scan_relation(launch, launch_clock, capture_clock):
    if launch == "none":
        return "undriven"
    fields = launch.split(" ")
    if fields[0] == "port":
        return f"from port {bus_of(fields[1])}"
    if fields[2] == "kse_tile":
        return "from a tile's scan_out"
    if fields[2].startswith("fakeram"):
        return "from an SRAM"
    if launch_clock[0] == "none":
        return f"from {base_of(fields[2])} (no register)"
    if launch_clock[0] == capture_clock[0]:
        return "same clock leaf"
    if launch_clock[1:] == capture_clock[1:]:
        return "other leaf, same branch"
    return "other branch"


def read_nets(path):
    holds = collections.defaultdict(list)
    scans = []
    for number, line in enumerate(read_lines(path, "net list"), 1):
        fields = line.split("\t")
        if fields[0] == "hold" and len(fields) == 11:
            holds[fields[1]].append(fields[2:])
        elif fields[0] == "scan" and len(fields) == 3:
            scans.append(fields[1:])
        else:
            raise InputError(f"{path}:{number}: can't read '{line}'")
    return holds, scans


def branch_kind(gate):
    if gate == "none":
        return "no register"
    if gate.startswith("port"):
        return "ungated"
    if "u_clock_mux" in gate:
        return "AXI (u_clock_mux)"
    if "u_clock_div" in gate:
        return "divider"
    return "gated"


def hold_tables(holds, first_stage):
    by_class = collections.Counter()
    by_route = collections.Counter()
    by_kind = collections.Counter()
    by_unit = collections.Counter()
    by_scan = collections.Counter()
    by_branch = collections.Counter()
    for name, loads in holds.items():
        classes = sorted({load_class(load[2]) for load in loads})
        klass = classes[0] if len(classes) == 1 else "several kinds of load"
        by_class[klass] += 1
        load_unit = "port" if loads[0][2].startswith("port") else unit_of(loads[0][2].split(" ")[0])
        launch_unit = "none" if loads[0][1] == "none" else (
            "port " + bus_of(loads[0][1].split(" ")[1]) if loads[0][1].startswith("port")
            else unit_of(loads[0][1].split(" ")[0]))
        by_unit[(klass, load_unit, first_stage.get(plain(name), "none"))] += 1
        by_route[(launch_unit, load_unit, klass)] += 1
        if klass == "scan input (SI)":
            relations = sorted({scan_relation(load[1], load[3:6], load[6:9]) for load in loads})
            relation = relations[0] if len(relations) == 1 else "mixed"
            by_scan[relation] += 1
            if relation == "other branch":
                load = loads[0]
                by_branch[(branch(load[5], load[4]), branch(load[8], load[7]))] += 1
                launch_kind, capture_kind = branch_kind(load[5]), branch_kind(load[8])
                same = "same kind" if launch_kind == capture_kind else "kinds differ"
                if launch_kind == capture_kind == "gated":
                    same = "same gate" if load[5] == load[8] else "two gates"
                elif launch_kind == capture_kind == "ungated":
                    same = "same tap" if load[4] == load[7] else "two taps"
                by_kind[(launch_kind, capture_kind, same)] += 1
    return by_class, by_unit, by_scan, by_branch, by_kind, by_route


# SLVT CELLS ON PATHS
def read_slvt(path):
    cells = []
    for number, line in enumerate(read_lines(path, "setup session (make worst-paths writes it)"), 1):
        if not line.startswith("slvt\t"):
            continue
        fields = line.split("\t")
        if len(fields) != 5 or not (fields[3] == "none" or re.match(r"^-?\d+(\.\d+)?$", fields[3])):
            raise InputError(f"{path}:{number}: can't read '{line}'")
        cells.append((fields[1], fields[2], None if fields[3] == "none" else float(fields[3]), fields[4]))
    if not cells:
        raise InputError(f"{path} lists no SLVT cell")
    return cells


def slack_bin(slack):
    if slack is None:
        return "unconstrained"
    for limit, text in SLACK_BINS:
        if slack < limit:
            return text
    return SLACK_BINS[-1][1]


# TABLES
def share(counts):
    cells = counts["SL"] + counts["L"] + counts["R"]
    return counts["SL"], cells, 100.0 * counts["SL"] / cells if cells else float("nan")


def level_report(level, folder, stages, slvt_path):
    text = []
    cells = [read_cells(os.path.join(folder, f"{level}.{stage}.cells.tsv")) for stage in stages]
    holds, scans = read_nets(os.path.join(folder, f"{level}.{stages[-1]}.nets.tsv"))
    slvt = read_slvt(slvt_path)

    text.append(f"Cells by kind, {level}\n" + "-" * (len(level) + 15) + "\n\n")
    rows = []
    for kind in KINDS:
        counts = [sum(1 for name, master in stage.items() if kind_of(name, master) == kind) for stage in cells]
        if any(counts):
            rows.append([KIND_TEXT[kind]] + [f"{count:,}" for count in counts])
    text.append(table(["Kind"] + list(stages), rows) + "\n")

    text.append(f"Changes by stage, {level}\n" + "-" * (len(level) + 18) + "\n\n")
    steps = [stage_changes(cells[index - 1], cells[index]) for index in range(1, len(stages))]
    rows = []
    for kind in KINDS:
        if any(added[kind] for added, *_ in steps):
            rows.append([f"added: {KIND_TEXT[kind]}"] + [f"{added[kind]:,}" for added, *_ in steps])
    for kind in KINDS:
        if any(removed[kind] for _, removed, *_ in steps):
            rows.append([f"removed: {KIND_TEXT[kind]}"] + [f"{removed[kind]:,}" for _, removed, *_ in steps])
    for size, vt in (("resized", "same Vt"), ("resized", "to SLVT"), ("resized", "to LVT"),
                     ("same size", "to SLVT"), ("same size", "to LVT")):
        rows.append([f"{size}, {vt}"] + [f"{changed[(size, vt)]:,}" for _, _, changed in steps])
    shares = [share(count_masters(collections.Counter(stage.values()))) for stage in cells[1:]]
    rows.append(["SLVT cells after the step"] + [f"{slvt:,} ({percent:.1f}%)" for slvt, _, percent in shares])
    header = ["Change"] + [f"{STAGE_TEXT.get(stage, stage)} ({stage})" for stage in stages[1:]]
    text.append(table(header, rows) + "\n")

    first_stage = {}
    for stage, stage_cells in zip(stages, cells):
        for name in stage_cells:
            first_stage.setdefault(name, stage)
    by_class, by_unit, by_scan, by_branch, by_kind, by_route = hold_tables(holds, first_stage)
    total = sum(by_class.values())
    text.append(f"Hold buffers by load, {level}\n" + "-" * (len(level) + 22) + "\n\n")
    rows = [[klass, f"{count:,}", f"{100.0 * count / total:.1f}%"] for klass, count in by_class.most_common()]
    text.append(table(["Load of the buffer", "Buffers", "Share"], rows) + "\n")
    totals = collections.Counter()
    for (klass, unit, stage), count in by_unit.items():
        totals[(klass, unit)] += count
    rows = [[klass, unit, f"{count:,}"] + [f"{by_unit[(klass, unit, stage)]:,}" for stage in stages[1:]]
            for (klass, unit), count in totals.most_common(14)]
    text.append(table(["Load", "Unit of the load", "Buffers"] + [f"new in {stage}" for stage in stages[1:]],
                      rows) + "\n")
    rows = [[launch, load, klass, f"{count:,}"] for (launch, load, klass), count in by_route.most_common(12)]
    text.append(table(["Launch unit", "Load unit", "Load", "Buffers"], rows) + "\n")
    if by_scan:
        rows = [[relation, f"{count:,}"] for relation, count in by_scan.most_common()]
        text.append(table(["Scan input: launch and capture", "Buffers"], rows) + "\n")
    if by_kind:
        rows = [[launch, capture, same, f"{count:,}"] for (launch, capture, same), count in by_kind.most_common()]
        text.append(table(["Launch clock", "Capture clock", "Branches", "Buffers"], rows) + "\n")
    if by_branch:
        rows = [[launch, capture, f"{count:,}"] for (launch, capture), count in by_branch.most_common(10)]
        text.append(table(["Launch branch (gate / tap)", "Capture branch", "Buffers"], rows) + "\n")

    sources = collections.Counter()
    for instance, driver in scans:
        if driver in ("unconnected", "undriven"):
            sources[driver] += 1
            continue
        fields = driver.split(" ")
        if fields[0] == "port":
            sources["a port"] += 1
        elif fields[2] == "kse_tile":
            sources["a tile's scan_out"] += 1
        elif re.match(r"^(SDF|DFF)", fields[2]):
            sources["a register"] += 1
        elif fields[2].startswith("TIE"):
            sources["a tie cell"] += 1
        else:
            sources[f"{base_of(fields[2])}"] += 1
    text.append(f"Scan inputs, {level}\n" + "-" * (len(level) + 13) + "\n\n")
    rows = [[source, f"{count:,}"] for source, count in sources.most_common()]
    text.append(table(["SI of a scan flop driven by", "Flops"], rows) + "\n")

    final = cells[-1]
    text.append(f"SLVT share, {level}\n" + "-" * (len(level) + 12) + "\n\n")
    rows = []
    for label, left_out in (("all cells (as the Vt check counts)", ()), ("without hold buffers", ("hold",)),
                            ("without all repair buffers", REPAIR_KINDS),
                            ("without repair and clock buffers", REPAIR_KINDS + ("clock",))):
        masters = collections.Counter(master for name, master in final.items()
                                      if kind_of(name, master) not in left_out)
        slvt_count, cell_count, percent = share(count_masters(masters))
        rows.append([label, f"{slvt_count:,}", f"{cell_count:,}", f"{percent:.1f}%"])
    for kind in REPAIR_KINDS + ("clock",):
        masters = collections.Counter(master for name, master in final.items() if kind_of(name, master) == kind)
        slvt_count, cell_count, percent = share(count_masters(masters))
        if cell_count:
            rows.append([f"{KIND_TEXT[kind]} alone", f"{slvt_count:,}", f"{cell_count:,}", f"{percent:.1f}%"])
    text.append(table(["Cells counted", "SLVT", "Cells", "Share"], rows) + "\n")

    by_unit = collections.Counter()
    by_bin = collections.Counter()
    unit_worst = {}
    for name, master, slack, _ in slvt:
        unit = unit_of(name)
        by_unit[unit] += 1
        by_bin[(slack_bin(slack), "/" in name)] += 1
        if slack is not None and (unit not in unit_worst or slack < unit_worst[unit]):
            unit_worst[unit] = slack
    text.append(f"SLVT cells by unit and setup slack at SS, {level}\n" + "-" * (len(level) + 42) + "\n\n")
    rows = [[unit, f"{count:,}", "none" if unit not in unit_worst else f"{unit_worst[unit]:.1f}"]
            for unit, count in by_unit.most_common(15)]
    text.append(table(["Unit", "SLVT cells", "Worst slack (ps)"], rows) + "\n")
    order = [text_bin for _, text_bin in SLACK_BINS] + ["unconstrained"]
    inner = any(inside for _, inside in by_bin)
    rows = [[text_bin, f"{by_bin[(text_bin, False)]:,}"] + ([f"{by_bin[(text_bin, True)]:,}"] if inner else [])
            for text_bin in order if by_bin[(text_bin, False)] or by_bin[(text_bin, True)]]
    text.append(table(["Worst slack through the cell (ps)", f"SLVT cells of {level}"]
                      + (["SLVT cells in the tiles"] if inner else []), rows) + "\n")

    text.append(f"SLVT cells by path class, {level}\n" + "-" * (len(level) + 26) + "\n\n")
    labels = dict(CLASSES[level])
    labels["none"] = "on no endpoint's worst path"
    unknown = {klass for *_, klass in slvt} - set(labels)
    if unknown:
        raise InputError(f"{slvt_path}: SLVT cells in classes without a row: {', '.join(sorted(unknown))}")
    by_class = collections.Counter()
    class_worst = {}
    for name, master, slack, klass in slvt:
        inside = "/" in name
        clock = kind_of(name.split("/")[-1], master) == "clock"
        by_class[(klass, inside, clock)] += 1
        if slack is not None and (klass not in class_worst or slack < class_worst[klass]):
            class_worst[klass] = slack
    rows = []
    for klass in list(dict(CLASSES[level])) + ["none"]:
        counts = [sum(count for (key, inside, _), count in by_class.items() if key == klass and inside == side)
                  for side in (False, True)]
        if not any(counts):
            continue
        clock = sum(count for (key, _, is_clock), count in by_class.items() if key == klass and is_clock)
        worst = "-" if klass == "none" or klass not in class_worst else f"{class_worst[klass]:.1f}"
        rows.append([labels[klass], f"{counts[0]:,}"] + ([f"{counts[1]:,}"] if inner else []) + [f"{clock:,}", worst])
    text.append(table(["Class of the worst path through the cell", f"SLVT cells of {level}"]
                      + (["SLVT cells in the tiles"] if inner else []) + ["Clock buffers among them", "Worst slack (ps)"],
                      rows) + "\n")
    return "".join(text)


def main():
    parser = argparse.ArgumentParser(description="Inserted cells by stage and reason, hold buffer loads, SLVT share")
    parser.add_argument("--dumps", required=True, help="folder of the stage sessions' lists")
    parser.add_argument("--out", required=True)
    for level in LEVELS:
        parser.add_argument(f"--{level.replace('_', '-')}-stages", nargs="+", required=True)
        parser.add_argument(f"--{level.replace('_', '-')}-slack", required=True,
                            help="the functional setup session at SS of the worst-path script")
    options = parser.parse_args()

    sections = []
    try:
        for level in LEVELS:
            sections.append(level_report(level, options.dumps, getattr(options, f"{level}_stages"),
                                         getattr(options, f"{level}_slack")))
    except InputError as error:
        print(f"repair-counts: {error}")
        print("repair-counts: FAIL (input not read)")
        sys.exit(1)
    with open(options.out, "w") as handle:
        handle.write("\n".join(sections))
    print(f"repair-counts: tables in {options.out}")


if __name__ == "__main__":
    main()
