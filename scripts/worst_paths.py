#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
KEEP = 10
MODES = ("func", "shift")
CHECKS = (("max", "slow", "setup at SS"), ("min", "fast", "hold at FF"))

CLASSES = {
    "kse_top": (
        ("inside_tile", "inside a tile"), ("tile_to_spine", "tile to spine"), ("spine_to_tile", "spine to tile"),
        ("tile_edge_other", "tile edge, other"), ("spine_to_spine", "spine to spine"),
        ("group_adder", "group adder and final reduction"), ("sram_in", "SRAM in"), ("sram_out", "SRAM out"),
        ("force_out", "force FIFO and force port"), ("particle_port", "particle port"), ("axi", "AXI"),
        ("control", "registers, sequencer, turnaround"), ("resets", "reset pins and distribution"), ("clock_gating", "clock gate enables"),
        ("scan_ports", "scan ports"), ("recovery_removal", "recovery and removal"), ("other", "other"),
    ),
    "kse_tile": (
        ("broadcast_input", "broadcast input"), ("phase", "phase"), ("sin_cos", "sine and cosine table"),
        ("products", "products"), ("accumulate_loop", "pass-one accumulate loop"),
        ("pass_two_sum", "pass-two difference, scaling and lane sum"), ("tile_sum_output", "tile sum output"),
        ("load_bus", "load bus"), ("word_pipeline", "word pipeline"), ("clock_gating", "clock gate enables"),
        ("scan_ports", "scan ports"), ("recovery_removal", "recovery and removal"),
    ),
}
REPORT_LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+[\^v]\s+(\S+)\s+\((\S+)\)\s*$")
CLOCK_LINE = re.compile(r"^\s*-?\d+\.\d+\s+-?\d+\.\d+\s+clock network delay")
BUDGET_LINE = re.compile(r"^\s*-?\d+\.\d+\s+-?\d+\.\d+\s+([\^v]\s+)?(input external delay|output external delay"
                         r"|clock uncertainty|clock reconvergence pessimism|library (setup|hold) time)")
SLACK_LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)\s*$")


class SessionError(Exception):
    pass


def session_name(level, mode, corner):
    return f"{level}_{mode}_{corner}"


# SESSIONS
def session_environment(options, level, mode, side, corner):
    prefix = os.path.join(options.out, session_name(level, mode, corner))
    environment = {"PATHS_LEVEL": level, "PATHS_MODE": mode, "PATHS_CORNER": corner, "PATHS_SIDE": side,
                   "PATHS_KEEP": str(KEEP), "PATHS_OUT": prefix,
                   "PATHS_SDC": getattr(options, f"{level.split('_')[1]}_sdc_{mode}")}
    libraries = getattr(options, f"libs_{corner}")
    tile_spef = getattr(options, f"tile_spef_{corner}")
    if level == "kse_tile":
        environment.update({"PATHS_LIB_FILES": " ".join(libraries), "PATHS_NETLIST": options.tile_netlist,
                            "PATHS_SPEF": tile_spef})
    else:
        environment.update({"FLAT_LIB_FILES": " ".join(libraries + options.sram_libs),
                            "FLAT_TILE_NETLIST": options.tile_netlist, "FLAT_TOP_NETLIST": options.top_netlist,
                            "FLAT_TOP_SPEF": options.top_spef, "FLAT_TILE_SPEF": tile_spef})
    return prefix, environment


def run_session(options, level, mode, side, corner):
    prefix, environment = session_environment(options, level, mode, side, corner)
    for ending in (".tsv", ".json", ".rpt"):
        if os.path.exists(prefix + ending):
            os.remove(prefix + ending)
    with open(prefix + ".log", "w") as log:
        code = subprocess.run(["sta", "-no_splash", "-exit", "-threads", str(options.threads),
                               os.path.join(HERE, "worst_paths.tcl")], env=dict(os.environ, **environment),
                              stdout=log, stderr=subprocess.STDOUT, check=False).returncode
    try:
        read_session(prefix)
    except SessionError as error:
        return f"{session_name(level, mode, corner)}: {error} (exit {code}, see {prefix}.log)"
    return None


# RESULTS
def read_session(prefix):
    path = prefix + ".tsv"
    if not os.path.exists(path):
        raise SessionError(f"no {path}")
    with open(path) as handle:
        lines = handle.read().rstrip("\n").split("\n")
    if lines[-1] != "end":
        raise SessionError(f"{path} stops before its end line")
    result = {"ends": [], "classes": {}, "slvt": [], "bins": {}}
    for number, line in enumerate(lines[:-1], 1):
        fields = line.split("\t")
        if fields[0] == "session" and len(fields) == 9:
            result["session"] = fields[1:5]
            (result["endpoints"], result["registers"], result["unclocked"],
             result["freed"]) = (int(field) for field in fields[5:9])
        elif fields[0] == "end" and len(fields) == 7:
            result["ends"].append({"class": fields[1], "rank": int(fields[2]), "slack": float(fields[3]),
                                   "role": fields[4], "start": fields[5], "end": fields[6]})
        elif fields[0] == "class" and len(fields) == 5:
            result["classes"][fields[1]] = (int(fields[2]), int(fields[3]), float(fields[4]))
        elif fields[0] == "bins" and len(fields) == 2 + len(BINS):
            result["bins"][fields[1]] = [int(field) for field in fields[2:]]
        elif fields[0] == "slvt" and len(fields) == 5 and re.match(r"^(none|-?\d+\.\d+)$", fields[3]):
            result["slvt"].append((fields[1], fields[2], None if fields[3] == "none" else float(fields[3]),
                                   fields[4]))
        else:
            raise SessionError(f"{path}:{number}: can't read '{line}'")
    if "session" not in result or not result["classes"]:
        raise SessionError(f"{path} has no session or class lines")
    try:
        with open(prefix + ".json") as handle:
            checks = json.load(handle)["checks"]
    except (OSError, ValueError, KeyError) as error:
        raise SessionError(f"{prefix}.json can't be read: {error}") from error
    if len(checks) != len(result["ends"]):
        raise SessionError(f"{prefix}.json holds {len(checks)} paths, the list {len(result['ends'])}")
    for entry, check in zip(result["ends"], checks):
        if not check.get("endpoint") == entry["end"]:
            raise SessionError(f"{prefix}.json: path to {check.get('endpoint')} where {entry['end']} is listed")
        entry.update(path_shares(check))
    result["excerpts"] = read_excerpts(prefix + ".rpt", [entry for entry in result["ends"] if entry["rank"] == 1])
    return result


def path_shares(check):
    """Cell and wire delay of the data path, and its cells by Vt."""
    points = check.get("source_path") or []
    if not points:
        raise SessionError(f"path to {check.get('endpoint')} has no data path")
    clock = check.get("source_clock_path") or []
    cell = net = hold = 0.0
    if clock and clock[-1]["instance"] and clock[-1]["instance"] == points[0]["instance"]:
        cell += points[0]["arrival"] - clock[-1]["arrival"]
    for before, after in zip(points, points[1:]):
        step = after["arrival"] - before["arrival"]
        if after["instance"] and after["instance"] == before["instance"]:
            cell += step
            if re.match(r"^(u_tile_\d+/)?hold\d+$", after["instance"]):
                hold += step
        else:
            net += step
    flavours = {"SL": 0, "L": 0, "R": 0}
    for instance, master in {point["instance"]: point["cell"] for point in points if point["instance"]}.items():
        found = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
        if found:
            flavours[found.group(1)] += 1
    # Depth counts the cells between the start and end points, so registers, macros and ports are left out.
    ends = {points[0]["instance"], points[-1]["instance"]}
    logic = {point["instance"]: point["cell"] for point in points
             if point["instance"] and point["instance"] not in ends}
    return {"cell": cell * 1e12, "net": net * 1e12, "hold": hold * 1e12, "flavours": flavours,
            "depth": len(logic), "depth_slvt": sum(1 for master in logic.values() if master.endswith("_ASAP7_75t_SL"))}


def read_excerpts(path, worst):
    if not os.path.exists(path):
        raise SessionError(f"no {path}")
    with open(path) as handle:
        blocks = handle.read().split("Startpoint: ")[1:]
    if len(blocks) != len(worst):
        raise SessionError(f"{path} holds {len(blocks)} paths, the list {len(worst)} classes")
    excerpts = {}
    for block, entry in zip(blocks, worst):
        lines = block.split("\n")
        ending = [line for line in lines if line.startswith("Endpoint: ")]
        target = ending[0].split()[1] if ending and len(ending[0].split()) > 1 else ""
        if not target or not (entry["end"] == target or entry["end"].startswith(target + "/")):
            raise SessionError(f"{path}: the worst {entry['class']} path is not to {entry['end']}")
        steps = []
        marks = []
        clocks = 0
        slack = None
        for index, line in enumerate(lines):
            found = REPORT_LINE.match(line)
            if found and not line.rstrip().endswith("/CLK (" + found.group(4) + ")"):
                steps.append((abs(float(found.group(1))), index))
            elif CLOCK_LINE.match(line):
                clocks += 1
                marks.append(index)
            elif BUDGET_LINE.match(line):
                marks.append(index)
            elif SLACK_LINE.match(line):
                slack = index
        if not steps or slack is None or clocks > 2:
            raise SessionError(f"{path}: the {entry['class']} path has no steps, no slack or odd clock lines")
        marks += [index for _, index in sorted(steps, reverse=True)[:3]] + [slack]
        excerpts[entry["class"]] = (["Startpoint: " + lines[0].strip(), ending[0].strip()]
                                    + [lines[index].rstrip() for index in sorted(marks)])
    return excerpts


# TABLES
def table(header, rows):
    columns = list(zip(*([header] + rows)))
    widths = [max(len(str(cell)) for cell in column) for column in columns]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines) + "\n"


def class_rows(level, result):
    rows = []
    for key, text in CLASSES[level]:
        ends = [entry for entry in result["ends"] if entry["class"] == key]
        if not ends:
            rows.append([text, "0", "none", "", "", "", "", "", "", ""])
            continue
        count, failing, total = result["classes"][key]
        worst = ends[0]
        delay = worst["cell"] + worst["net"]
        cell_share = 100.0 * worst["cell"] / delay if delay else 0.0
        slvt = sum(entry["flavours"]["SL"] for entry in ends)
        cells = sum(sum(entry["flavours"].values()) for entry in ends)
        rows.append([text, f"{count:,}", f"{worst['slack']:.1f}", f"{ends[-1]['slack']:.1f}", f"{failing}",
                     f"{delay:.0f}", f"{cell_share:.0f} / {100.0 - cell_share:.0f}", f"{worst['hold']:.0f}",
                     f"{worst['flavours']['SL']} / {worst['flavours']['L']}",
                     f"{100.0 * slvt / cells:.0f}%" if cells else "-"])
    unknown = set(result["classes"]) - {key for key, _ in CLASSES[level]}
    if unknown:
        raise SessionError(f"classes without a row: {', '.join(sorted(unknown))}")
    return rows


BINS = ("0-50", "50-100", "100-150", "over 150")


def depth_rows(level, result):
    rows = []
    for key, text in CLASSES[level]:
        ends = [entry for entry in result["ends"] if entry["class"] == key]
        if not ends:
            continue
        count, failing, total = result["classes"][key]
        worst = ends[0]
        share = f"{100.0 * worst['depth_slvt'] / worst['depth']:.0f}%" if worst["depth"] else "-"
        bins = result["bins"].get(key, [0] * len(BINS))
        rows.append([text, f"{worst['slack']:.1f}", f"{failing:,}", f"{total:.1f}", f"{worst['cell'] + worst['net']:.0f}",
                     f"{worst['depth']}", f"{worst['depth_slvt']}", share] + [f"{number:,}" for number in bins])
    return rows


DEPTH_HEADER = ["Class", "Worst (ps)", "Failing", "TNS (ps)", "Delay (ps)", "Depth", "SLVT", "SLVT share"] + [
    f"{name} ps" for name in BINS]


HEADER = ["Class", "Endpoints", "Worst (ps)", f"{KEEP}th (ps)", "Failing", "Delay (ps)", "Cell / wire %", "Hold bufs (ps)",
          "SLVT / LVT", f"SLVT, {KEEP} worst"]


def ten_worst(level, result):
    rows = []
    for key, text in CLASSES[level]:
        ends = [entry for entry in result["ends"] if entry["class"] == key]
        if ends:
            rows.append([text, " ".join(f"{entry['slack']:.1f}" for entry in ends), ends[0]["end"]])
    return rows


def summary(results, depth):
    rows = []
    for level in CLASSES:
        labels = dict(CLASSES[level])
        for mode in MODES:
            for side, corner, check in CHECKS:
                if session_name(level, mode, corner) not in results:
                    continue
                result = results[session_name(level, mode, corner)]
                worst = min(result["ends"], key=lambda entry: entry["slack"])
                failing = sum(count[1] for count in result["classes"].values())
                rows.append([level, mode, check, f"{result['endpoints']:,}", f"{worst['slack']:.1f}",
                             labels[worst["class"]], f"{failing:,}"])
                if depth:
                    rows[-1].append(f"{sum(count[2] for count in result['classes'].values()):.1f}")
    header = ["Level", "Mode", "Check", "Endpoints", "Worst (ps)", "Class of the worst", "Failing"]
    return table(header + (["TNS (ps)"] if depth else []), rows)


def write_tables(options, results):
    text = [f"Written by scripts/worst_paths.py (make worst-paths) from {options.tile_netlist} and "
            f"{options.top_netlist} with their extractions"]
    constraints = [getattr(options, f"{level.split('_')[1]}_sdc_{mode}") for level in CLASSES for mode in MODES]
    if constraints != [f"constraints/{level}.{mode}.sdc" for level in CLASSES for mode in MODES]:
        text.append(f", under {', '.join(constraints)}")
    text.append(".")
    missing = [session_name(level, mode, corner) for level in CLASSES for mode in MODES for _, corner, _ in CHECKS
               if session_name(level, mode, corner) not in results]
    if missing:
        text.append(f" Sessions not run: {', '.join(missing)}.")
    text += ["\n\n", "Summary\n-------\n\n", summary(results, options.depth), "\n"]
    for level in CLASSES:
        for mode in MODES:
            for side, corner, check in CHECKS:
                name = session_name(level, mode, corner)
                if name not in results:
                    continue
                result = results[name]
                title = f"{level}, {mode}, {check}"
                text.append(f"{title}\n{'-' * len(title)}\n\n")
                text.append(f"Session {name}: {result['endpoints']:,} endpoints and {result['registers']:,} "
                            f"registers, {result['unclocked']:,} of them without a rising clock edge under the "
                            f"constraints as read")
                if mode == "shift":
                    text.append(f" and {result['freed']:,} once the gates' test enable is freed")
                text.append(".\n\n" + table(HEADER, class_rows(level, result)) + "\n")
                if options.depth:
                    text.append(table(DEPTH_HEADER, depth_rows(level, result)) + "\n")
                text.append(table(["Class", f"The {KEEP} worst (ps)", "Worst endpoint"], ten_worst(level, result)) + "\n")
                for key, label in CLASSES[level]:
                    if key in result["excerpts"]:
                        text.append(f"{label}::\n\n")
                        text.append("".join(f"    {line}\n" for line in result["excerpts"][key]) + "\n")
    return "".join(text)


def write_endpoints(results):
    text = []
    for name, result in results.items():
        text.append(f"{name}\n{'-' * len(name)}\n\n")
        for key, label in CLASSES[result["session"][0]]:
            ends = [entry for entry in result["ends"] if entry["class"] == key]
            if ends:
                rows = [[f"{entry['slack']:.1f}", entry["start"], entry["end"]] for entry in ends]
                text.append(f"{label}\n\n" + table(["Slack (ps)", "Start", "End"], rows) + "\n")
    return "".join(text)


def main():
    parser = argparse.ArgumentParser(description="Worst endpoints of each path class, by level, mode and check")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--jobs", type=int, default=1, help="sessions at a time")
    parser.add_argument("--only", nargs="+", default=[], help="sessions to run, such as kse_top_func_slow")
    parser.add_argument("--tables-only", action="store_true", help="tables from the sessions of earlier calls")
    parser.add_argument("--depth", action="store_true",
                        help="also each class's TNS, worst path depth and SLVT share, and its failing ends by slack")
    for level in ("tile", "top"):
        parser.add_argument(f"--{level}-netlist", required=True)
        for mode in MODES:
            parser.add_argument(f"--{level}-sdc-{mode}", required=True)
    for corner in ("slow", "fast"):
        parser.add_argument(f"--tile-spef-{corner}", required=True)
        parser.add_argument(f"--libs-{corner}", nargs="+", required=True)
    parser.add_argument("--top-spef", required=True, help="the top's extraction, for every corner")
    parser.add_argument("--sram-libs", nargs="+", required=True)
    options = parser.parse_args()

    inputs = [options.tile_netlist, options.top_netlist, options.tile_spef_slow, options.tile_spef_fast,
              options.top_spef] + options.libs_slow + options.libs_fast + options.sram_libs
    inputs += [getattr(options, f"{level}_sdc_{mode}") for level in ("tile", "top") for mode in MODES]
    missing = [path for path in inputs if not os.path.exists(path)]
    if missing:
        print(f"worst-paths: missing input {' '.join(missing)}")
        sys.exit(1)

    os.makedirs(options.out, exist_ok=True)
    sessions = [(level, mode, side, corner) for level in CLASSES for mode in MODES for side, corner, _ in CHECKS]
    chosen = [session for session in sessions if not options.only or session_name(session[0], session[1],
                                                                                   session[3]) in options.only]
    unknown = set(options.only) - {session_name(level, mode, corner) for level, mode, _, corner in sessions}
    if unknown:
        print(f"worst-paths: no session {' '.join(sorted(unknown))}")
        sys.exit(1)
    if options.tables_only:
        chosen = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        errors = [error for error in pool.map(lambda session: run_session(options, *session), chosen) if error]
    for error in errors:
        print(f"worst-paths: {error}")
    if errors:
        print("worst-paths: FAIL")
        sys.exit(1)

    # Tables need every session, those of earlier calls included. With --only, sessions that were
    # never run in this folder are left out of them.
    names = [session_name(level, mode, corner) for level, mode, _, corner in sessions]
    if options.only:
        names = [name for name in names
                 if name in options.only or os.path.exists(os.path.join(options.out, name + ".tsv"))]
    try:
        results = {name: read_session(os.path.join(options.out, name)) for name in names}
        text = write_tables(options, results)
        endpoints = write_endpoints(results)
    except SessionError as error:
        print(f"worst-paths: {error}")
        print("worst-paths: FAIL")
        sys.exit(1)
    with open(os.path.join(options.out, "worst_paths.rst"), "w") as handle:
        handle.write(text)
    with open(os.path.join(options.out, "worst_endpoints.rst"), "w") as handle:
        handle.write(endpoints)
    print(f"worst-paths: tables in {os.path.join(options.out, 'worst_paths.rst')}")


if __name__ == "__main__":
    main()
