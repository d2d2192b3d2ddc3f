#!/usr/bin/env python3
import argparse
import hashlib
import json
import math
import os
import re
import sys

MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
SLACK_BOUND_PS = 2.0
SHARE_BOUND_PCT = 2.0
GENERATOR = "scripts/correlation.py"

# figure: (unit, has pin, has limit)
FLOW_FIGURES = {
    "setup_wns": ("ps", False, False),
    "hold_wns": ("ps", False, False),
    "output_setup_wns": ("ps", False, False),
    "output_hold_wns": ("ps", False, False),
    "slew": ("ps", True, True),
    "clock_slew": ("ps", True, True),
    "capacitance": ("fF", True, True),
    "register_clock_slew": ("ps", True, False),
    "registers": ("-", False, False),
    "unclocked_registers": ("-", False, False),
    "endpoints": ("-", False, False),
}
LABELS = ("level", "mode", "corner")


class Unread(Exception):
    pass


def need(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise Unread(f"missing input {path}")
    return path


def number(text, what):
    try:
        value = float(text)
    except (TypeError, ValueError):
        raise Unread(f"unparsed {what}: {text!r}")
    if not math.isfinite(value):
        raise Unread(f"unparsed {what}: {text!r}")
    return value


def digest(path, skip=None):
    """The file's hash, without the lines that start with skip."""
    with open(need(path), "rb") as handle:
        if skip is None:
            return hashlib.sha256(handle.read()).hexdigest()
        return hashlib.sha256(b"".join(line for line in handle if not line.startswith(skip))).hexdigest()


# FLOW TABLES
def flow_table_path(reports, mode, corner):
    return os.path.join(reports, f"6_timing_{mode}_{corner.lower()}.tsv")


def read_flow(path, level, mode, corner):
    with open(need(path)) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[-1] != "end":
        raise Unread(f"{path} is cut short (no end line)")
    if lines[0].split("\t") != ["figure", "value", "unit", "pin", "limit"]:
        raise Unread(f"{path}: unknown header {lines[0]!r}")
    figures = {}
    for line in lines[1:-1]:
        fields = line.split("\t")
        if len(fields) != 5:
            raise Unread(f"{path}: unparsed line {line!r}")
        name, value, unit, pin, limit = fields
        if name in figures:
            raise Unread(f"{path}: {name} given twice")
        if name in LABELS:
            figures[name] = value
            continue
        if name not in FLOW_FIGURES:
            raise Unread(f"{path}: unknown figure {name}")
        expected_unit, has_pin, has_limit = FLOW_FIGURES[name]
        if unit != expected_unit or (pin == "-") == has_pin or (limit == "-") == has_limit:
            raise Unread(f"{path}: unparsed line {line!r}")
        figures[name] = {"value": number(value, f"{name} in {path}"), "pin": pin,
                         "limit": number(limit, f"{name} limit in {path}") if has_limit else None}
    missing = [name for name in (*LABELS, *FLOW_FIGURES) if name not in figures]
    if missing:
        raise Unread(f"{path}: no {', '.join(missing)}")
    found = tuple(figures[name] for name in LABELS)
    if found != (level, mode, corner):
        raise Unread(f"{path} holds {' '.join(found)}, not {level} {mode} {corner}")
    return figures


# SIGN-OFF FOLDERS
ELECTRICAL = re.compile(r"\d+ pins over; worst (\S+) (-?[\d.eE+-]+) (ns|fF) \(at most (-?[\d.eE+-]+)\)")


def signoff_item(report, check, name, path):
    items = [item for item in report.get("checks", {}).get(check, {}).get("items", []) if item.get("name") == name]
    if len(items) != 1:
        raise Unread(f"{path}: {len(items)} items {check} {name}, not one")
    return items[0]["text"]


def signoff_worst(report, kind, mode, corner, unit, path):
    text = signoff_item(report, "electrical", f"{kind}/{mode}/{corner}", path)
    match = ELECTRICAL.match(text)
    if not match or match[3] != unit:
        raise Unread(f"{path}: unparsed {kind}/{mode}/{corner}: {text!r}")
    scale = 1000.0 if unit == "ns" else 1.0
    return {"value": scale * number(match[2], f"{kind} in {path}"), "pin": match[1],
            "limit": scale * number(match[4], f"{kind} limit in {path}")}


def read_session(path):
    """Endpoints, port slacks and register clock slews of one timing session's facts."""
    ends = {"max": set(), "min": set()}
    ports = {"max": [], "min": []}
    clock_slew, clock_pin = None, None
    with open(need(path)) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack":
                if len(fields) != 7 or fields[1] not in ends or fields[3] not in ("0", "1"):
                    raise Unread(f"{path}: unparsed slack row {line.strip()!r}")
                ends[fields[1]].add(fields[5])
                if fields[3] == "1":
                    ports[fields[1]].append(1000.0 * number(fields[4], f"slack in {path}"))
            elif fields[0] == "register":
                if len(fields) != 8:
                    raise Unread(f"{path}: unparsed register row {line.strip()!r}")
                if fields[2] == "0" and fields[4] == "1":
                    slew = 1000.0 * max(number(fields[6], f"slew in {path}"), number(fields[7], f"slew in {path}"))
                    if clock_slew is None or slew > clock_slew:
                        clock_slew, clock_pin = slew, fields[1]
    for side in ends:
        if not ends[side] or not ports[side]:
            raise Unread(f"{path}: no {side} slack at an endpoint or a port")
    if clock_slew is None:
        raise Unread(f"{path}: no clocked register")
    return {"endpoints": len(ends["max"]), "output_setup_wns": min(ports["max"]), "output_hold_wns": min(ports["min"]),
            "register_clock_slew": clock_slew, "register_clock_pin": clock_pin}


def same_parasitics(folder, spef):
    """Whether the flow's parasitics are sign-off's extraction at every corner, the date aside."""
    ours = digest(spef, b"*DATE")
    return all(digest(os.path.join(folder, "parasitics", f"{corner}.spef"), b"*DATE") == ours for corner in CORNERS)


def read_signoff(folder, level, definition, constraints, constraint_name=None):
    path = need(os.path.join(folder, "report.json"))
    try:
        with open(path) as handle:
            report = json.load(handle)
    except json.JSONDecodeError as error:
        raise Unread(f"{path}: {error}")
    if report.get("name") != level:
        raise Unread(f"{path} is sign-off of {report.get('name')}, not {level}")
    # An ECO level is signed off under a name of its own and keeps its design's constraints.
    # A grade has constraints of its own, whose name is given.
    design = report.get("top")
    if not design:
        raise Unread(f"{path} names no top module")
    design = constraint_name or design

    # The sign-off must have timed the same layout and constraints.
    inputs = report.get("inputs", {})
    layouts = [key for key in inputs if key.endswith(f"{level}/6_final.def")]
    if len(layouts) != 1:
        raise Unread(f"{path} names {len(layouts)} final layouts of {level}, not one")
    if inputs[layouts[0]] != digest(definition):
        raise Unread(f"{definition} is not the layout that {folder} signed off ({layouts[0]})")
    for mode in MODES:
        sdc = os.path.join(constraints, f"{design}.{mode}.sdc")
        key = f"constraints/{design}.{mode}.sdc"
        if key not in inputs:
            raise Unread(f"{path} does not name {key}")
        if inputs[key] != digest(sdc):
            raise Unread(f"{sdc} differs from the one that {folder} signed off")

    sessions = {}
    figures = report.get("figures", {})
    for mode in MODES:
        for corner in CORNERS:
            row = {}
            for side in ("setup", "hold"):
                key = f"{side}_slack_{mode}_{corner}_ns"
                if key not in figures:
                    raise Unread(f"{path}: no figure {key}")
                row[f"{side}_wns"] = 1000.0 * number(figures[key], f"{key} in {path}")
            row["slew"] = signoff_worst(report, "slew", mode, corner, "ns", path)
            row["capacitance"] = signoff_worst(report, "capacitance", mode, corner, "fF", path)
            row.update(read_session(os.path.join(folder, "timing", mode, corner, "sta.tsv")))
            sessions[mode, corner] = row
    return report.get("verdict", "unknown"), sessions


# TABLE
def share(flow, signoff):
    if signoff == 0:
        raise Unread("a sign-off figure of 0 leaves no share")
    return 100.0 * (flow - signoff) / signoff


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def compare(levels):
    main, ports, notes = [], [], []
    flagged = 0
    for level, flows, signoffs in levels:
        for mode in MODES:
            for corner in CORNERS:
                flow, signoff = flows[mode, corner], signoffs[mode, corner]
                flags = []
                cells = [level, mode, corner]
                for name in ("setup_wns", "hold_wns"):
                    gap = flow[name]["value"] - signoff[name]
                    cells += [f"{flow[name]['value']:.1f}", f"{signoff[name]:.1f}", f"{gap:+.1f}"]
                    if abs(gap) > SLACK_BOUND_PS:
                        flags.append(name.split("_")[0] + (" low" if gap < 0 else " HIGH"))
                for name in ("slew", "capacitance"):
                    ours, theirs = flow[name], signoff[name]
                    gap = share(ours["value"], theirs["value"])
                    cells += [f"{ours['value']:.2f} ({ours['limit']:.4g})", f"{theirs['value']:.2f} ({theirs['limit']:.4g})",
                              f"{gap:+.2f}"]
                    if abs(gap) > SHARE_BOUND_PCT or not math.isclose(ours["limit"], theirs["limit"], rel_tol=1e-3):
                        flags.append(name + (" high" if gap > 0 else " LOW"))
                    if ours["pin"] != theirs["pin"]:
                        notes.append(f"{level} {mode} {corner}: the worst {name} is at {ours['pin']} in the flow "
                                     f"and at {theirs['pin']} in sign-off.")
                if flow["unclocked_registers"]["value"] != 0:
                    flags.append("unclocked")
                cells.append(", ".join(flags) or "ok")
                flagged += bool(flags)
                main.append(cells)

                flags = []
                cells = [level, mode, corner]
                for name in ("output_setup_wns", "output_hold_wns"):
                    gap = flow[name]["value"] - signoff[name]
                    cells += [f"{flow[name]['value']:.1f}", f"{signoff[name]:.1f}", f"{gap:+.1f}"]
                    if abs(gap) > SLACK_BOUND_PS:
                        flags.append(name.replace("_wns", "").replace("_", " ") + (" low" if gap < 0 else " HIGH"))
                endpoints = int(flow["endpoints"]["value"])
                cells += [str(endpoints), str(signoff["endpoints"])]
                if endpoints != signoff["endpoints"]:
                    flags.append("endpoints")
                gap = share(flow["register_clock_slew"]["value"], signoff["register_clock_slew"])
                cells += [f"{flow['register_clock_slew']['value']:.2f}", f"{signoff['register_clock_slew']:.2f}", f"{gap:+.2f}"]
                if abs(gap) > SHARE_BOUND_PCT:
                    flags.append("register clock slew")
                clock = flow["clock_slew"]
                cells.append(f"{clock['value']:.2f} ({clock['limit']:.4g})")
                if clock["value"] > clock["limit"]:
                    flags.append("clock slew over")
                cells.append(", ".join(flags) or "ok")
                flagged += bool(flags)
                ports.append(cells)
    return main, ports, notes, flagged


def write(out, levels, verdicts, commit, run):
    main, ports, notes, flagged = compare(levels)
    lines = [
        f".. Generated by {GENERATOR}; edits are lost when it runs again.",
        "",
        "Final timing against sign-off",
        "=============================",
        "",
        f"Generated by {GENERATOR} from commit {commit}, run {run}.",
        "The flow's figures come from the router's timer on each level's final layout and extracted",
        "parasitics, one session for every mode and corner. Sign-off's figures come from its folders "
        + ", ".join(f"{folder} ({level}, {verdict})" for level, folder, verdict, _ in verdicts) + ".",
        " ".join(f"The {level} parasitics {'equal' if same else 'differ from'} sign-off's extraction, the date line aside."
                 for level, _, _, same in verdicts),
        "Slack and slew are in ps and capacitance in fF, with the limit in parentheses.",
        "A difference is the flow's figure less sign-off's, in ps or in per cent of sign-off's.",
        f"A row is flagged where a slack differs by more than {SLACK_BOUND_PS:g} ps, a slew or capacitance by more",
        f"than {SHARE_BOUND_PCT:g}%, the limits or endpoint counts differ, or a clock pin is over its limit.",
        "A flag in lower case marks the flow as the pessimistic side (less slack, more slew or load than",
        "sign-off reads), one in capitals the optimistic side.",
        "",
        "Slack, slew and capacitance",
        "---------------------------",
        "",
    ]
    lines += rst_table(["Level", "Mode", "Corner", "Setup", "Sign-off", "Diff", "Hold", "Sign-off", "Diff",
                        "Slew", "Sign-off", "Diff %", "Cap", "Sign-off", "Diff %", "Flag"], main)
    lines += ["", "Ports, endpoints and clock pins", "-------------------------------", "",
              "Output slack is the worst at an output port. Register clock slew is the worst at a register's",
              "clock pin outside the macros. Clock-path slew is the flow's worst on the clock network against",
              "the constraints' clock-path limit, which sign-off's electrical check does not apply.",
              ""]
    lines += rst_table(["Level", "Mode", "Corner", "Out setup", "Sign-off", "Diff", "Out hold", "Sign-off", "Diff",
                        "Endpoints", "Sign-off", "Reg clock slew", "Sign-off", "Diff %", "Clock-path slew", "Flag"], ports)
    lines += ["", "Worst pins", "----------", ""]
    lines += [f"- {note}" for note in notes] or ["The worst slew and capacitance pins are the same in the flow and in sign-off."]
    lines += ["", f"{flagged} of {len(main) + len(ports)} rows are flagged.", ""]
    os.makedirs(os.path.dirname(os.path.abspath(out)), exist_ok=True)
    with open(out + ".new", "w") as handle:
        handle.write("\n".join(lines))
    os.replace(out + ".new", out)
    return flagged, len(main) + len(ports)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", nargs=5, action="append", required=True, metavar=("NAME", "REPORTS", "DEF", "SPEF", "SIGNOFF"),
                        help="a level's name in sign-off, the folder of its 6_timing_MODE_CORNER.tsv files, its final DEF "
                             "and parasitics, and its sign-off folder")
    parser.add_argument("--constraints", default="constraints")
    parser.add_argument("--constraint-name", nargs=2, action="append", default=[], metavar=("LEVEL", "NAME"),
                        help="a level whose constraint files are NAME.MODE.sdc rather than those of its top module")
    parser.add_argument("--commit", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        if not arguments.commit.strip() or not arguments.run.strip():
            raise Unread("name the commit and the run that the figures come from")
        constraint_names = dict(arguments.constraint_name)
        unknown = set(constraint_names) - {level[0] for level in arguments.level}
        if unknown:
            raise Unread(f"constraint names given for no level: {', '.join(sorted(unknown))}")
        levels, verdicts = [], []
        for level, reports, definition, spef, folder in arguments.level:
            flows = {(mode, corner): read_flow(flow_table_path(reports, mode, corner), level, mode, corner)
                     for mode in MODES for corner in CORNERS}
            verdict, sessions = read_signoff(folder, level, definition, arguments.constraints,
                                             constraint_names.get(level))
            levels.append((level, flows, sessions))
            verdicts.append((level, folder, verdict, same_parasitics(folder, spef)))
        flagged, rows = write(arguments.out, levels, verdicts, arguments.commit.strip(), arguments.run.strip())
    except (Unread, OSError) as error:
        print(f"correlation: {error}")
        print("correlation: FAIL (input not read)")
        sys.exit(1)
    print(f"correlation: {flagged} of {rows} rows flagged; table in {arguments.out}")


if __name__ == "__main__":
    main()
