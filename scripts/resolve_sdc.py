#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from handoff_sdc import (OBJECT_QUERIES, corner_options, corners, design_variables, finish_session, flat,  # noqa: E402
                         log_errors, pieces, queries, read, start_session, substitutions, unreadable)

PROGRAM = "resolve-sdc"
BUDGET = re.compile(r"set (\w+) \[at_mean_arrival (\w+)\]$")
OBJECTS = re.compile(r"set (\w+) (\[(\w+) .*\])$", re.S)
RESOLVED = re.compile(r"-clock (\S+) -reference_pin \[get_pins \{[^{}]+\}\]$")


def stop(*problems):
    for problem in problems:
        print(f"{PROGRAM}: {problem}")
    print(f"{PROGRAM}: FAIL")
    sys.exit(1)


def read_resolved(path):
    """[(clock, pin, mean ps, pin arrival ps, words)] in the order of the calls."""
    if not os.path.exists(path):
        raise RuntimeError("no references written")
    lines = read(path).splitlines()
    if not lines or lines[-1] != "end":
        raise RuntimeError("the references end early")
    found = []
    for number, line in enumerate(lines[:-1], 1):
        fields = line.split("\t")
        if len(fields) != 5 or not RESOLVED.match(fields[4]) or RESOLVED.match(fields[4]).group(1) != fields[0]:
            raise RuntimeError(f"reference {number} not read: {line[:100]}")
        found.append((fields[0], fields[1], float(fields[2]), float(fields[3]), fields[4]))
    if not found:
        raise RuntimeError("the SDC asked for no reference")
    return found


def resolve(sdc, helper, calls, header):
    """The SDC's text with every budget named: the helper is not sourced, each budget's words
    stand in its place, and each object variable is replaced by its query."""
    budgets, objects, lines, pending = {}, {}, list(header), list(calls)
    for number, text, is_command in pieces(read(sdc), sdc):
        if not is_command:
            if text.strip() or (lines and lines[-1].strip()):
                lines.append(text)
            continue
        command = flat(text)
        word = command.split()[0]
        where = f"{sdc} line {number}"
        if word == "source":
            if command.split()[-1] != helper:
                raise RuntimeError(f"{where}: sources {command.split()[-1]}, which the hand-off can't carry")
            continue
        budget = BUDGET.match(command)
        if budget:
            if not pending or pending[0][0] != budget.group(2):
                raise RuntimeError(f"{where}: at_mean_arrival {budget.group(2)} has no logged reference")
            clock, pin, mean, arrival, words = pending.pop(0)
            budgets[budget.group(1)] = words
            lines.append(f"# {clock} budgets count from {pin}, whose clock arrives at")
            lines.append(f"# {arrival:.2f} ps against a mean of {mean:.2f} ps over the clock's registers")
            continue
        objects_of = OBJECTS.match(command)
        query = objects_of and objects_of.group(3)
        if query in OBJECT_QUERIES and queries(objects_of.group(2)) == [query]:
            objects[objects_of.group(1)] = re.sub(r"\s+\}", "}", re.sub(r"\{\s+", "{", objects_of.group(2)))
            continue
        if word == "set":
            raise RuntimeError(f"{where}: a variable that is neither a budget nor a list of objects: {command[:100]}")
        pieces_of = []
        last = 0
        for start, end, name, expanded in substitutions(command):
            if expanded and name in budgets:
                value = budgets[name]
            elif not expanded and name in objects:
                value = objects[name]
            else:
                raise RuntimeError(f"{where}: ${name} is no budget or object list set above it")
            pieces_of += [command[last:start], value]
            last = end
        resolved = "".join(pieces_of) + command[last:]
        problem = unreadable(resolved)
        if problem:
            raise RuntimeError(f"{where}: {problem}: {resolved[:100]}")
        lines.append(resolved)
    if pending:
        raise RuntimeError(f"{sdc}: {len(pending)} references logged and never used")
    while lines and not lines[-1].strip():
        lines.pop()
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="A level's SDC with its port budgets resolved, one file a corner")
    corner_options(parser)
    parser.add_argument("--sdc", required=True, help="the project's SDC of the mode")
    parser.add_argument("--helper", required=True, help="the budget helper that the SDC sources")
    parser.add_argument("--out", required=True, help="the hand-off folder")
    parser.add_argument("--work", required=True)
    options = parser.parse_args()

    try:
        corner_files = corners(options)
    except RuntimeError as error:
        stop(error)
    for path in [options.sdc, options.netlist] + options.lefs + [item for spef, libraries in corner_files.values()
                                                                   for item in [spef] + libraries]:
        if not os.path.exists(path):
            stop(f"no input {path}")
    os.makedirs(options.work, exist_ok=True)
    name = f"{options.level}.{options.mode}"

    # SESSIONS
    running = {}
    for corner, (spef, libraries) in corner_files.items():
        resolved = os.path.join(options.work, f"{name}.{corner}.tsv")
        if os.path.exists(resolved):
            os.remove(resolved)
        variables = dict(design_variables(options, spef, libraries), HANDOFF_PROJECT_SDC=options.sdc,
                         HANDOFF_RESOLVED=resolved)
        log = os.path.join(options.work, f"{name}.{corner}.log")
        running[corner] = (start_session("resolve_sdc.tcl", variables, log, options.threads), resolved, log)
    calls, problems = {}, []
    for corner, (session, resolved, log) in running.items():
        code = finish_session(*session)
        errors = log_errors(log)
        try:
            calls[corner] = read_resolved(resolved)
        except RuntimeError as error:
            problems.append(f"{corner}: {error} (see {log})")
            continue
        if code or errors:
            problems.append(f"{corner}: {errors[0] if errors else f'exit {code}'} (see {log})")
    if problems:
        stop(*(f"{name} {problem}" for problem in problems))

    # REFERENCES BY CORNER
    print(f"{PROGRAM}: {name} from {options.sdc} on {options.netlist}")
    for corner, corner_calls in calls.items():
        for clock, pin, mean, arrival, _ in corner_calls:
            print(f"  {corner}  {clock:<9} {pin}  pin {arrival:.2f} ps, mean {mean:.2f} ps")
    pins = {corner: [call[1] for call in corner_calls] for corner, corner_calls in calls.items()}
    if len({tuple(value) for value in pins.values()}) > 1:
        print("  the reference pins differ between corners, so each corner has an SDC of its own")
    else:
        print("  every corner has the same reference pins; each corner's SDC names them")

    # SDC FILES
    # Every corner's text is made before any file is written, so that a failure leaves none.
    digest = hashlib.sha256(read(options.sdc).encode()).hexdigest()[:16]
    texts = {}
    for corner, corner_calls in calls.items():
        spef = corner_files[corner][0]
        header = [f"# Written by scripts/resolve_sdc.py from {options.sdc} (sha256 {digest}...),",
                  f"# for the {corner} corner, on {os.path.basename(options.netlist)} and {os.path.basename(spef)}. "
                  "The port budgets",
                  "# count from the clock arrival at named register clock pins, each the register nearest",
                  f"# the mean clock arrival at {corner}. Time the layout with propagated clocks.",
                  "",
                  "set_units -time ps -capacitance fF",
                  ""]
        try:
            texts[corner] = resolve(options.sdc, options.helper, corner_calls, header)
        except RuntimeError as error:
            stop(error)
    for corner, text in texts.items():
        target = os.path.join(options.out, f"{name}.{corner}.sdc")
        with open(target + ".new", "w") as handle:
            handle.write(text)
        os.replace(target + ".new", target)
        print(f"  wrote {target}")

if __name__ == "__main__":
    main()
