#!/usr/bin/env python3
import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import statistics
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from worst_paths import table  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))
CORNERS = ("FF", "SS")
DATA_PORTS = [f"particle_data[{bit}]" for bit in range(104)]
PORTS = DATA_PORTS + ["particle_valid"]
HOLD = re.compile(r"^hold\d+$")
# Sign-off's facts give slacks in ns to six places, the reports here in ps to four.
AGREE_PS = 0.01

NUMBER = r"(-?\d+\.\d+)"
ROW = re.compile(rf"^\s*{NUMBER}\s+{NUMBER} ([\^v]) (\S+) \((\S+)\)$")
CLOCK_EDGE = re.compile(rf"^\s*{NUMBER}\s+{NUMBER}\s+clock (\S+) \((rise|fall) edge\)$")
CLOCK_LATENCY = re.compile(rf"^\s*{NUMBER}\s+{NUMBER}\s+clock (source latency|network delay \((propagated|ideal)\))$")
EXTERNAL = re.compile(rf"^\s*{NUMBER}\s+{NUMBER} ([\^v]) input external delay$")
MARGIN = re.compile(rf"^\s*{NUMBER}\s+{NUMBER}\s+(clock uncertainty|clock reconvergence pessimism|library hold time)$")
TOTAL = re.compile(rf"^\s*{NUMBER}\s+data (arrival|required) time$")
SLACK = re.compile(rf"^\s*{NUMBER}\s+slack \((MET|VIOLATED)\)$")
HEADER = re.compile(r"^(Startpoint: \S+( \(.*\))?|Endpoint: \S+( \(.*\))?|\s+\(.*\)|Path Group: \S+|Path Type: min"
                    r"|\s+Delay\s+Time\s+Description|-+|)$")


class Failure(Exception):
    pass


def need(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise Failure(f"missing input {path}")
    return path


def digest(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


# SESSIONS
def run_session(options, corner):
    prefix = os.path.join(options.out, corner)
    for ending in (".tsv", ".rpt"):
        if os.path.exists(prefix + ending):
            os.remove(prefix + ending)
    libraries = options.libs_fast if corner == "FF" else options.libs_slow
    environment = dict(os.environ, PARTICLE_CORNER=corner, PARTICLE_OUT=prefix,
                       PARTICLE_LEF_FILES=" ".join(options.lefs), PARTICLE_LIB_FILES=" ".join(libraries),
                       PARTICLE_DEF=options.layout, PARTICLE_SDC=options.sdc,
                       PARTICLE_SPEF=os.path.join(options.signoff, "parasitics", f"{corner}.spef"))
    with open(prefix + ".log", "w") as log:
        code = subprocess.run([options.timer, "-no_splash", "-no_init", "-threads", "1", "-exit",
                               os.path.join(HERE, "particle_hold.tcl")], env=environment,
                              stdout=log, stderr=subprocess.STDOUT, check=False).returncode
    if code != 0:
        return f"session {corner} stopped with exit {code}, see {prefix}.log"
    return None


def read_session(prefix):
    path = prefix + ".tsv"
    if not os.path.exists(path):
        raise Failure(f"no {path}")
    with open(path) as handle:
        lines = handle.read().rstrip("\n").split("\n")
    if lines[-1] != "end":
        raise Failure(f"{path} stops before its end line")
    session = {"references": [], "trees": {}, "ends": {}, "parasitics": []}
    for number, line in enumerate(lines[:-1], 1):
        fields = line.split("\t")
        if fields[0] == "session" and len(fields) == 4:
            session["corner"] = fields[1]
        elif fields[0] == "reference" and len(fields) == 2:
            session["references"].append(fields[1])
        elif fields[0] == "tree" and len(fields) >= 3 and fields[2].isdigit() and len(fields) == 3 + int(fields[2]):
            session["trees"][fields[1]] = fields[3:]
        elif fields[0] == "path" and len(fields) == 3:
            session["ends"][fields[1]] = fields[2]
        elif fields[0] == "parasitics" and len(fields) == 4:
            session["parasitics"].append(fields[1:])
        else:
            raise Failure(f"{path}:{number}: can't read '{line}'")
    if "corner" not in session:
        raise Failure(f"{path} has no session line")
    return session


def read_report(path):
    """Each port's worst hold path, point by point, in ps."""
    if not os.path.exists(path):
        raise Failure(f"no {path}")
    with open(path) as handle:
        text = handle.read()
    paths = {}
    for block in re.split(r"^port ", text, flags=re.M)[1:]:
        lines = block.rstrip("\n").split("\n")
        port = lines[0].strip()
        paths[port] = read_path(path, port, lines[1:])
    return paths


def read_path(path, port, lines):
    where = f"{path}, path from {port}"
    part = "launch clock"
    points = []
    figures = {}
    for line in lines:
        row = ROW.match(line)
        if part == "launch clock" and EXTERNAL.match(line):
            part = "data"
            figures["launch"] = float(EXTERNAL.match(line).group(2))
        elif row:
            if part == "data":
                points.append({"increment": float(row.group(1)), "time": float(row.group(2)), "pin": row.group(4),
                               "cell": row.group(5)})
        elif TOTAL.match(line):
            kind = TOTAL.match(line).group(2)
            if kind == "arrival" and part == "data":
                part = "capture clock"
                figures["arrival"] = float(TOTAL.match(line).group(1))
            elif kind == "required" and part == "capture clock":
                part = "slack"
                figures["required"] = float(TOTAL.match(line).group(1))
        elif SLACK.match(line) and part == "slack":
            figures["slack"] = float(SLACK.match(line).group(1))
            part = "done"
        elif MARGIN.match(line) and part == "capture clock":
            figures[MARGIN.match(line).group(3)] = float(MARGIN.match(line).group(1))
        elif CLOCK_EDGE.match(line) or CLOCK_LATENCY.match(line) or HEADER.match(line):
            continue
        else:
            raise Failure(f"{where}: unparsed line '{line}'")
    if part != "done" or not points:
        raise Failure(f"{where}: the report stops in its {part} part")
    if points[0]["pin"] != port or points[0]["cell"] != "in":
        raise Failure(f"{where}: the data path begins at {points[0]['pin']}")
    if abs(figures["arrival"] - figures["required"] - figures["slack"]) > 0.001:
        raise Failure(f"{where}: arrival less required is not the slack")

    # A hold buffer's share is its input wire and its cell, as the path lists them.
    holds = []
    hold_delay = 0.0
    for point in points:
        instance = point["pin"].rsplit("/", 1)[0] if "/" in point["pin"] else ""
        if HOLD.match(instance):
            hold_delay += point["increment"]
            if instance not in holds:
                holds.append(instance)
    return {"end": points[-1]["pin"], "holds": holds, "hold_delay": hold_delay, "slack": figures["slack"],
            "without": figures["slack"] - hold_delay}


# SIGN-OFF
def read_signoff_report(folder):
    path = need(os.path.join(folder, "report.json"))
    try:
        with open(path) as handle:
            report = json.load(handle)
    except json.JSONDecodeError as error:
        raise Failure(f"{path}: {error}")
    if report.get("name") != "kse_top":
        raise Failure(f"{path} is sign-off of {report.get('name')}, not kse_top")
    return path, report.get("inputs", {})


def signed_off(inputs, suffix, path, report_path):
    """Whether the file is the one that sign-off read under a name ending in suffix."""
    keys = [key for key in inputs if key == suffix or key.endswith("/" + suffix)]
    if len(keys) != 1:
        return f"{report_path} names {len(keys)} inputs {suffix}, not one"
    if inputs[keys[0]] != digest(path):
        return f"{path} is not the {keys[0]} that sign-off read"
    return None


def read_facts(path):
    """Sign-off's reference register and worst hold slack, by endpoint, of one corner."""
    references = []
    slacks = {}
    with open(need(path)) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "reference" and len(fields) == 4 and fields[1] == "core_clk":
                references.append(fields[2])
            elif fields[0] == "slack" and fields[1] == "min":
                if len(fields) != 7 or not re.match(r"^-?\d+\.\d+$", fields[4]):
                    raise Failure(f"{path}: unparsed slack row '{line.strip()}'")
                slacks[fields[5]] = (1000.0 * float(fields[4]), fields[6])
    if len(references) != 1 or not slacks:
        raise Failure(f"{path}: {len(references)} core_clk references and {len(slacks)} hold slacks")
    return references[0], slacks


# TABLES
def summary_rows(ports, trees):
    data = [ports[port] for port in DATA_PORTS]
    counts = [len(entry["FF"]["holds"]) for entry in data]
    rows = [["hold buffers on the worst paths at FF", f"{sum(counts)}", f"{min(counts)} to {max(counts)} a port"],
            ["hold buffers in the ports' buffer trees", f"{sum(len(trees[port]) for port in DATA_PORTS)}", ""]]
    for corner in CORNERS:
        delays = [entry[corner]["hold_delay"] for entry in data]
        rows.append([f"their delay at {corner} (ps)", f"{statistics.mean(delays):.1f}",
                     f"{min(delays):.1f} to {max(delays):.1f}"])
    for corner in CORNERS:
        slacks = [entry[corner]["slack"] for entry in data]
        rows.append([f"hold slack at {corner} (ps)", f"{statistics.mean(slacks):+.1f}", f"{min(slacks):+.1f}"])
    for corner in CORNERS:
        slacks = [entry[corner]["without"] for entry in data]
        rows.append([f"slack without hold buffers at {corner} (ps)", f"{statistics.mean(slacks):+.1f}",
                     f"{min(slacks):+.1f}"])
    return rows


def port_rows(ports, trees):
    rows = []
    for port in PORTS:
        entry = ports[port]
        rows.append([port, entry["FF"]["end"].replace("u_particle_in.", ""), str(len(entry["FF"]["holds"])),
                     str(len(trees[port])), f"{entry['FF']['hold_delay']:.1f}", f"{entry['SS']['hold_delay']:.1f}",
                     f"{entry['FF']['slack']:+.1f}", f"{entry['SS']['slack']:+.1f}",
                     f"{entry['FF']['without']:+.1f}", f"{entry['SS']['without']:+.1f}"])
    return rows


PORT_HEADER = ["Port", "Endpoint at FF", "Hold buffers", "In tree", "Delay FF (ps)", "Delay SS (ps)",
               "Slack FF (ps)", "Slack SS (ps)", "Without FF (ps)", "Without SS (ps)"]


def write_tables(options, ports, trees, references, problems):
    valid = port_rows(ports, trees)[-1]
    text = [f"Written by scripts/particle_hold.py (make particle-hold) from {options.layout} with the "
            f"extraction and constraints of {options.signoff}.\n\n",
            "Data ports\n----------\n\n",
            "The 104 data ports, with the mean and the worst port. A hold buffer's delay is that of its "
            "input wire and its cell on the worst path, and the slack without hold buffers is the slack less "
            "that delay, with the wire loads left as they are.\n\n",
            table(["Figure", "Mean or total", "Range or worst"], summary_rows(ports, trees)), "\n",
            "particle_valid\n--------------\n\n", table(PORT_HEADER, [valid]), "\n",
            "Reference register of the port budget: "
            + ", ".join(f"{corner} {references[corner]}" for corner in CORNERS) + ".\n\n"]
    if problems:
        text.append("Problems\n--------\n\n" + "".join(f"- {problem}\n" for problem in problems) + "\n")
    text += ["Ports\n-----\n\n", table(PORT_HEADER, port_rows(ports, trees))]
    with open(os.path.join(options.out, "particle_hold.rst"), "w") as handle:
        handle.write("".join(text))
    with open(os.path.join(options.out, "particle_hold.tsv"), "w") as handle:
        handle.write(f"# written by scripts/particle_hold.py (make particle-hold) from {options.layout}\n")
        handle.write("\t".join(["port", "endpoint", "hold_buffers", "in_tree", "hold_delay_ff_ps", "hold_delay_ss_ps",
                                "slack_ff_ps", "slack_ss_ps", "without_ff_ps", "without_ss_ps", "buffers"]) + "\n")
        for row, port in zip(port_rows(ports, trees), PORTS):
            handle.write("\t".join(row + [" ".join(ports[port]["FF"]["holds"])]) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Hold buffers and hold slack of the particle input port")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timer", default="openroad")
    parser.add_argument("--jobs", type=int, default=2, help="sessions at a time, one thread each")
    parser.add_argument("--layout", required=True, help="the top's final DEF")
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--libs-fast", nargs="+", required=True)
    parser.add_argument("--libs-slow", nargs="+", required=True)
    parser.add_argument("--tile-lib-fast", required=True)
    parser.add_argument("--tile-lib-slow", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--signoff", required=True, help="the top's sign-off folder")
    options = parser.parse_args()
    options.libs_fast = options.libs_fast + [options.tile_lib_fast]
    options.libs_slow = options.libs_slow + [options.tile_lib_slow]

    try:
        for path in [options.layout, options.sdc] + options.lefs + options.libs_fast + options.libs_slow:
            need(path)
        for corner in CORNERS:
            need(os.path.join(options.signoff, "parasitics", f"{corner}.spef"))
            need(os.path.join(options.signoff, "timing", "func", corner, "sta.tsv"))
        report_path, inputs = read_signoff_report(options.signoff)
    except Failure as error:
        print(f"particle-hold: {error}")
        print("particle-hold: FAIL")
        sys.exit(1)

    os.makedirs(options.out, exist_ok=True)
    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        errors = [error for error in pool.map(lambda corner: run_session(options, corner), CORNERS) if error]
    try:
        if errors:
            raise Failure("; ".join(errors))
        sessions = {corner: read_session(os.path.join(options.out, corner)) for corner in CORNERS}
        reports = {corner: read_report(os.path.join(options.out, f"{corner}.rpt")) for corner in CORNERS}
        facts = {corner: read_facts(os.path.join(options.signoff, "timing", "func", corner, "sta.tsv"))
                 for corner in CORNERS}
    except Failure as error:
        print(f"particle-hold: {error}")
        print("particle-hold: FAIL")
        sys.exit(1)

    # PORTS AND PATHS
    problems = []
    for corner in CORNERS:
        session = sessions[corner]
        found = set(session["trees"])
        if found != set(PORTS):
            missing = sorted(set(PORTS) - found)
            extra = sorted(found - set(PORTS))
            problems.append(f"{corner}: the layout has {len(found)} particle input ports, not {len(PORTS)}"
                            + (f"; missing {' '.join(missing)}" if missing else "")
                            + (f"; unexpected {' '.join(extra)}" if extra else ""))
        for port in PORTS:
            end = session["ends"].get(port)
            if end is None or end == "none":
                problems.append(f"{corner}: no hold path from {port}")
            elif port not in reports[corner]:
                problems.append(f"{corner}: the report has no path from {port}")
            elif reports[corner][port]["end"] != end:
                problems.append(f"{corner}: the path from {port} is reported to {reports[corner][port]['end']}, "
                                f"listed to {end}")
        unexpected = set(reports[corner]) - set(PORTS)
        if unexpected:
            problems.append(f"{corner}: the report has paths from {' '.join(sorted(unexpected))}")
        for port, pin, kind in session["parasitics"]:
            problems.append(f"{corner}: {pin} on the path from {port} drives a net that the extraction "
                            f"{'missed' if kind == 'unannotated' else 'covers in part'}")
        if len(session["references"]) != 1:
            problems.append(f"{corner}: the constraints chose {len(session['references'])} core_clk references")
    if sessions["FF"]["trees"] != sessions["SS"]["trees"]:
        problems.append("the FF and SS sessions see different hold buffers on the ports")
    complete = [port for port in PORTS if all(port in reports[corner] and port in sessions[corner]["trees"]
                                              and sessions[corner]["ends"].get(port, "none") != "none"
                                              for corner in CORNERS)]
    if len(complete) != len(PORTS):
        for problem in problems:
            print(f"particle-hold: {problem}")
        print("particle-hold: FAIL")
        sys.exit(1)

    # SIGN-OFF'S FIGURES
    # The layout, constraints and tile views must be those that sign-off read, and its
    # reference register and port slacks must be those found here.
    for suffix, path in (("kse_top/6_final.def", options.layout), ("constraints/kse_top.func.sdc", options.sdc),
                         ("kse_tile/kse_tile_ff.lib", options.tile_lib_fast),
                         ("kse_tile/kse_tile_ss.lib", options.tile_lib_slow)):
        problem = signed_off(inputs, suffix, path, report_path)
        if problem:
            problems.append(problem)
    references = {}
    gaps = []
    for corner in CORNERS:
        reference, slacks = facts[corner]
        references[corner] = sessions[corner]["references"][0] if sessions[corner]["references"] else "none"
        if references[corner] != reference:
            problems.append(f"{corner}: the reference register is {references[corner]}, sign-off's {reference}")
        for port in PORTS:
            path = reports[corner][port]
            if path["end"] not in slacks:
                problems.append(f"{corner}: sign-off gives no hold slack at {path['end']}")
                continue
            theirs, start = slacks[path["end"]]
            if start == port:
                gaps.append(abs(theirs - path["slack"]))
                if abs(theirs - path["slack"]) > AGREE_PS:
                    problems.append(f"{corner}: {port} to {path['end']} holds by {path['slack']:+.4f} ps here, "
                                    f"{theirs:+.4f} ps in sign-off")
            elif theirs > path["slack"] + AGREE_PS:
                problems.append(f"{corner}: sign-off's worst path to {path['end']} starts at {start} and holds by "
                                f"{theirs:+.4f} ps, more than {path['slack']:+.4f} ps from {port}")

    ports = {port: {corner: reports[corner][port] for corner in CORNERS} for port in PORTS}
    trees = sessions["FF"]["trees"]
    write_tables(options, ports, trees, references, problems)

    data = [ports[port] for port in DATA_PORTS]
    print(f"particle-hold: {sum(len(entry['FF']['holds']) for entry in data)} hold buffers on the data ports' "
          f"worst paths at FF ({sum(len(trees[port]) for port in DATA_PORTS)} in their buffer trees), "
          f"{len(ports['particle_valid']['FF']['holds'])} on particle_valid's")
    for corner in CORNERS:
        slacks = [entry[corner]["slack"] for entry in data]
        without = [entry[corner]["without"] for entry in data]
        print(f"particle-hold: data ports at {corner}: hold slack {statistics.mean(slacks):+.1f} "
              f"({min(slacks):+.1f}) ps, without the hold buffers {statistics.mean(without):+.1f} "
              f"({min(without):+.1f}) ps")
    if gaps:
        print(f"particle-hold: {len(gaps)} port slacks set beside sign-off's, largest gap {max(gaps):.4f} ps")
    print(f"particle-hold: tables in {os.path.join(options.out, 'particle_hold.rst')}")
    for problem in problems:
        print(f"particle-hold: {problem}")
    if problems:
        print("particle-hold: FAIL")
        sys.exit(1)


if __name__ == "__main__":
    main()
