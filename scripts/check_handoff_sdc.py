#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from handoff_sdc import (corner_options, corners, design_variables, finish_session, flat, log_errors,  # noqa: E402
                         pieces, read, start_session, unreadable)
from report import Report, fail  # noqa: E402

CHECK = "check-handoff-sdc"
SIDES = (("setup", "max"), ("hold", "min"))
EDGES = ("rise", "fall")
# Words that only a file reaching outside the hand-off or the budget helper would hold
OUTSIDE = re.compile(r"/opt/|sdc\.tcl|at_mean_arrival|mean_clock_arrival|clock_arrival|clock_tree_built")


def move_delay(source, target, ports, side, shift):
    """A copy of a hand-off SDC with the one set_input_delay of the ports and side moved by shift ps."""
    lines = read(source).splitlines()
    found = [number for number, line in enumerate(lines) if line.startswith("set_input_delay ")
             and f" -{side} " in line and line.endswith(f"[get_ports {ports}]")]
    if len(found) != 1:
        raise RuntimeError(f"{len(found)} set_input_delay -{side} lines of [get_ports {ports}] in {source}, not one")
    line = lines[found[0]]
    lines[found[0]] = re.sub(rf" -{side} (\S+)", lambda value: f" -{side} {float(value.group(1)) + shift:g}", line,
                             count=1)
    with open(target, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return lines[found[0]]


def compact(ports):
    """Port names with each run of bus bits as one range, such as scan_out[0:31]."""
    buses, single = {}, []
    for port in ports:
        bit = re.match(r"(.*)\[(\d+)\]$", port)
        if bit:
            buses.setdefault(bit.group(1), []).append(int(bit.group(2)))
        else:
            single.append(port)
    for bus, bits in buses.items():
        bits.sort()
        start = bits[0]
        for previous, bit in zip(bits, bits[1:] + [None]):
            if bit is None or bit != previous + 1:
                single.append(f"{bus}[{start}]" if start == previous else f"{bus}[{start}:{previous}]")
                start = bit
    return " ".join(sorted(single))


def port_pattern(pattern):
    """An SDC port pattern as a regular expression, brackets literal."""
    return re.compile("".join(".*" if character == "*" else "." if character == "?" else re.escape(character)
                              for character in pattern) + "$")


def false_paths(path, ports):
    """{(port, side)} that a false path from or to ports alone takes out of a hand-off SDC."""
    found = set()
    for _, piece, is_command in pieces(read(path), path):
        command = flat(piece)
        if not is_command or not command.startswith("set_false_path "):
            continue
        ends = re.findall(r"-(from|to) \[get_ports (\{[^{}]*\}|[^\s\]]+)\]", command)
        rest = re.sub(r"-(from|to) \[get_ports (\{[^{}]*\}|[^\s\]]+)\]|-setup|-hold|set_false_path", "", command)
        if len(ends) != 1 or rest.strip():
            continue
        sides = ["min"] if "-hold" in command.split() else ["max"] if "-setup" in command.split() else ["max", "min"]
        for pattern in ends[0][1].strip("{}").split():
            for port in ports:
                if port_pattern(pattern).match(port):
                    found.update((port, side) for side in sides)
    return found


def read_slacks(path):
    """{port: (direction, kind, {(side, edge): slack or None})}, or an error text."""
    if not os.path.exists(path):
        return "no slacks written"
    lines = read(path).splitlines()
    if not lines or lines[-1] != "end":
        return "the slacks end early"
    found = {}
    for number, line in enumerate(lines[:-1], 1):
        fields = line.split("\t")
        if len(fields) != 7 or fields[1] not in ("in", "out") or fields[2] not in ("data", "clock", "constant"):
            return f"line {number} not read: {line[:80]}"
        if fields[0] in found:
            return f"line {number} repeats {fields[0]}"
        slacks = {}
        for (side, edge), value in zip([(side, edge) for side in ("max", "min") for edge in EDGES], fields[3:]):
            try:
                slacks[(side, edge)] = None if value == "none" else float(value)
            except ValueError:
                return f"line {number} not read: {line[:80]}"
        found[fields[0]] = (fields[1], fields[2], slacks)
    if not found:
        return "no ports"
    return found


def sdc_warnings(path):
    """Warning and error lines that the session printed while it read the SDC, or None."""
    lines = read(path).splitlines() if os.path.exists(path) else []
    if "sdc: begin" not in lines or "sdc: end" not in lines:
        return None
    inside = lines[lines.index("sdc: begin") + 1:lines.index("sdc: end")]
    return [line.strip() for line in inside if re.search(r"\[(WARNING|ERROR)|^\s*(Warning|Error)", line)]


def main():
    parser = argparse.ArgumentParser(description="Each hand-off SDC of a level and mode against the project's SDC, "
                                                 "port by port, on the handed-off layout")
    corner_options(parser)
    parser.add_argument("--project-sdc", required=True)
    parser.add_argument("--handoff", required=True, help="the hand-off folder, which holds LEVEL.MODE.CORNER.sdc")
    parser.add_argument("--tolerance", type=float, required=True, help="ps")
    parser.add_argument("--out", required=True)
    parser.add_argument("--move-delay", nargs=3, metavar=("PORTS", "SIDE", "PS"),
                        help="check copies in which the set_input_delay of these ports and side (max or min) is moved")
    parser.add_argument("--sessions", type=int, default=0,
                        help="sessions that run at once; by default every session starts together")
    options = parser.parse_args()

    try:
        corner_files = corners(options)
    except RuntimeError as error:
        fail(CHECK, str(error))
    name = f"{options.level}.{options.mode}"
    handoff = {corner: os.path.join(options.handoff, f"{name}.{corner}.sdc") for corner in corner_files}
    inputs = [options.project_sdc, options.netlist] + options.lefs + list(handoff.values())
    inputs += [item for spef, libraries in corner_files.values() for item in [spef] + libraries]
    for path in inputs:
        if not os.path.exists(path):
            fail(CHECK, f"no input {path}")
    os.makedirs(options.out, exist_ok=True)

    moved = {}
    if options.move_delay:
        ports, side, shift = options.move_delay
        for corner, path in handoff.items():
            copy = os.path.join(options.out, os.path.basename(path))
            try:
                moved[corner] = move_delay(path, copy, ports, side, float(shift))
            except (RuntimeError, ValueError) as error:
                fail(CHECK, str(error))
            handoff[corner] = copy

    # SESSIONS
    # Both sessions of every corner run side by side, one thread each unless told otherwise.
    # With --sessions, the oldest running session is waited for before the next one starts.
    waiting = []
    for corner, (spef, libraries) in corner_files.items():
        for session, sdc in (("project", options.project_sdc), ("handoff", handoff[corner])):
            stem = os.path.join(options.out, f"{corner}.{session}")
            if os.path.exists(stem + ".tsv"):
                os.remove(stem + ".tsv")
            variables = dict(design_variables(options, spef, libraries), HANDOFF_SESSION=session,
                             HANDOFF_CHECKED_SDC=sdc, HANDOFF_SLACKS=stem + ".tsv")
            waiting.append(((corner, session), variables, stem + ".log"))
    limit = options.sessions if options.sessions > 0 else len(waiting)
    running, codes = {}, {}
    for key, variables, log in waiting:
        unfinished = [started for started in running if started not in codes]
        if len(unfinished) >= limit:
            codes[unfinished[0]] = finish_session(*running[unfinished[0]])
        running[key] = start_session("check_handoff_sdc.tcl", variables, log, options.threads)
    for key, session in running.items():
        if key not in codes:
            codes[key] = finish_session(*session)
    results, problems = {}, {}
    for key in running:
        code = codes[key]
        stem = os.path.join(options.out, f"{key[0]}.{key[1]}")
        results[key] = read_slacks(stem + ".tsv")
        errors = log_errors(stem + ".log")
        if isinstance(results[key], str):
            problems[key] = f"{results[key]}; {errors[0] if errors else f'exit {code}'}"
        elif code or errors:
            problems[key] = errors[0] if errors else f"exit {code}"

    subject = f"{options.level} {options.mode}, {', '.join(os.path.basename(path) for path in handoff.values())} " \
              f"against {options.project_sdc} on {options.netlist}"
    if moved:
        subject += f" (copies with the {options.move_delay[1]} input delay of {options.move_delay[0]} moved by " \
                   f"{options.move_delay[2]} ps)"
    report = Report(CHECK, subject)
    tolerance = options.tolerance

    def text(corner):
        path = handoff[corner]
        if corner in moved:
            report.line(f"moved: {moved[corner][:110]}")
        commands, bad = 0, []
        for number, piece, is_command in pieces(read(path), path):
            if OUTSIDE.search(piece):
                bad.append(f"line {number} names a file or command outside the hand-off: {flat(piece)[:80]}")
            if not is_command:
                continue
            commands += 1
            problem = unreadable(flat(piece))
            if problem:
                bad.append(f"line {number}: {problem}")
        for line in bad:
            report.miss(line)
        if not commands:
            report.miss(f"{path} holds no command")
        report.judge(not bad and commands > 0, f"{os.path.basename(path)}: {commands} commands, each a plain SDC "
                                               "command, and no file or helper named")

    def sessions(corner):
        for session in ("project", "handoff"):
            log = os.path.join(options.out, f"{corner}.{session}.log")
            if (corner, session) in problems:
                raise RuntimeError(f"the {session} session failed: {problems[(corner, session)]} (see {log})")
            warnings = sdc_warnings(log)
            if warnings is None:
                raise RuntimeError(f"the {session} session did not report its SDC read (see {log})")
            label = options.project_sdc if session == "project" else os.path.basename(handoff[corner])
            moved = [line for line in read(log).splitlines() if line.startswith("test enable: ")]
            if session == "project":
                report.line(f"project: {label} read with {len(warnings)} warnings")
                for line in moved:
                    report.line(f"both sessions: {line}")
                for line in warnings[:5]:
                    report.line(f"  {line[:100]}")
            else:
                for line in warnings:
                    report.miss(f"hand-off: {line[:100]}")
                report.judge(not warnings, f"hand-off: {label} read with {len(warnings)} warnings, every source "
                                           f"outside {os.path.dirname(handoff[corner]) or '.'} refused")

    def ports(corner):
        project, delivered = results[(corner, "project")], results[(corner, "handoff")]
        if (corner, "project") in problems or (corner, "handoff") in problems:
            raise RuntimeError("a session failed")
        missing = sorted(set(project) ^ set(delivered))
        for port in missing:
            report.miss(f"{port} is reported by the {'project' if port in project else 'hand-off'} session alone")
        differ = sorted(port for port in set(project) & set(delivered) if project[port][:2] != delivered[port][:2])
        for port in differ:
            report.miss(f"{port}: {' '.join(project[port][:2])} in the project session, "
                        f"{' '.join(delivered[port][:2])} in the hand-off session")
        kinds = {}
        for port, (direction, kind, _) in project.items():
            kinds.setdefault(kind, []).append(port)
        report.judge(not (missing or differ),
                     f"{len(project)} ports ({sum(1 for entry in project.values() if entry[0] == 'in')} in, "
                     f"{sum(1 for entry in project.values() if entry[0] == 'out')} out): "
                     + ", ".join(f"{len(names)} {kind}" for kind, names in sorted(kinds.items())))
        for kind in ("clock", "constant"):
            if kind in kinds:
                report.line(f"{kind}: {compact(kinds[kind])}")

    def compare(corner, title, side):
        project, delivered = results[(corner, "project")], results[(corner, "handoff")]
        if (corner, "project") in problems or (corner, "handoff") in problems:
            raise RuntimeError("a session failed")
        excepted = false_paths(handoff[corner], project)
        compared, unmatched, silent, unconstrained = [], [], [], []
        for port in sorted(set(project) & set(delivered)):
            direction, kind, slacks = project[port]
            other = delivered[port][2]
            numbers = 0
            for edge in EDGES:
                mine, theirs = slacks[(side, edge)], other[(side, edge)]
                if mine is None and theirs is None:
                    continue
                if mine is None or theirs is None:
                    unmatched.append(f"{port} {edge}: a slack in the {'project' if theirs is None else 'hand-off'} "
                                     "session alone")
                    continue
                numbers += 1
                compared.append((theirs - mine, f"{port} {edge}", theirs, mine))
            if not numbers and kind == "data":
                (silent if (port, side) in excepted else unconstrained).append(port)
        for line in unmatched:
            report.miss(line)
        for port in unconstrained:
            report.miss(f"{port}: no {title} slack in either session, and no false path takes it out")
        if silent:
            report.line(f"no {title} slack in either session, by a false path: {compact(silent)}")
        if not compared:
            report.miss("no port was compared")
            return
        over = [entry for entry in compared if abs(entry[0]) > tolerance]
        timed = {entry[1].split()[0] for entry in compared}
        data = sum(1 for port in timed if project[port][1] == "data")
        low, high = min(entry[0] for entry in compared), max(entry[0] for entry in compared)
        report.judge(not over, f"{len(timed)} ports ({data} data), {len(compared)} edges, hand-off minus project "
                               f"slack from {low:+.4f} to {high:+.4f} ps, {len(over)} over {tolerance:g} ps")
        worst = max(compared, key=lambda entry: abs(entry[0]))
        for difference, port, theirs, mine in sorted(over or [worst], key=lambda entry: -abs(entry[0]))[:8]:
            report.line(f"  {'MISS' if abs(difference) > tolerance else 'worst'} {port}: hand-off {theirs:.4f}, "
                        f"project {mine:.4f} ps ({difference:+.4f})")

    sections = []
    for corner in corner_files:
        for label, function, arguments in ((f"{corner} text", text, (corner,)),
                                           (f"{corner} sessions", sessions, (corner,)),
                                           (f"{corner} ports", ports, (corner,)),
                                           *((f"{corner} {title}", compare, (corner, title, side))
                                             for title, side in SIDES)):
            report.run(label, function, *arguments)
            sections.append(label)
    report.finish(sections)


if __name__ == "__main__":
    main()
