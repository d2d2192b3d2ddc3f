#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from report import Report, fail  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))
SECTIONS = (("inputs setup", "in", "max"), ("inputs hold", "in", "min"),
            ("outputs late", "out", "max"), ("outputs early", "out", "min"))
EDGES = ("rise", "fall")

# Commands of the mode's constraints that a model under a wrapper can take, where they name
# ports and clocks on ports alone.
MODEL_COMMANDS = ("create_clock", "set_clock_uncertainty", "set_timing_derate", "set_load", "set_case_analysis")
INNER_OBJECTS = re.compile(r"\$|get_pins|get_cells|get_lib_cells|get_nets")
# Commands among the port budgets: the delays, which both sessions replace, and the
# exceptions, of which the model keeps the false paths from ports alone.
BUDGET_DELAYS = ("set_input_delay", "set_output_delay")
BUDGET_EXCEPTIONS = ("set_false_path", "set_max_delay", "set_min_delay", "set_multicycle_path")
PORT_LIST = re.compile(r"^set (\w+) \[get_ports (\{[^{}]*\}|\S+)\]$", re.S)


def read(path):
    with open(path) as handle:
        return handle.read()


def commands(text, path):
    """The script's commands, with continued lines and braced words joined, comments left out."""
    found, current = [], ""
    for number, line in enumerate(text.splitlines(), 1):
        if not current and (not line.strip() or line.strip().startswith("#")):
            continue
        if line.endswith("\\"):
            current += line[:-1] + " "
            continue
        current += line
        depth = current.count("{") - current.count("}") + current.count("[") - current.count("]")
        if depth < 0:
            raise RuntimeError(f"{path} line {number}: a brace or bracket closes that was never opened")
        if depth == 0:
            if re.search(r";(?![^{]*\})", current):
                raise RuntimeError(f"{path} line {number}: more than one command on a line")
            found.append(" ".join(current.split()))
            current = ""
        else:
            current += "\n"
    if current:
        raise RuntimeError(f"{path} ends inside an unclosed brace or bracket")
    return found


def port_names(words):
    """Port patterns of a get_ports argument, braced or bare."""
    return words.strip("{}").split()


def split_constraints(sdc):
    """The mode's constraints ahead of the port budgets, which start where the budget helper
    is sourced, and the budgets' exceptions by what the model does with them. Every command
    among the budgets must be one that the check knows."""
    lines = commands(read(sdc), sdc)
    for number, line in enumerate(lines):
        if re.match(r"source\s+\S*sdc\.tcl$", line):
            break
    else:
        raise RuntimeError(f"{sdc} never sources the budget helper, so its port budgets can't be told apart")
    variables, kept, dropped, unknown = {}, [], [], []
    delays = 0
    for line in lines[number + 1:]:
        name = line.split()[0]
        port_list = PORT_LIST.match(line)
        if port_list:
            variables[port_list.group(1)] = port_names(port_list.group(2))
            kept.append(line)
        elif name == "set" and "at_mean_arrival" in line:
            continue
        elif name in BUDGET_DELAYS:
            delays += 1
        elif name == "set_false_path" and "-from" in line and not re.search(r"-to|-through", line):
            kept.append(line)
        elif name in BUDGET_EXCEPTIONS:
            dropped.append(line)
        else:
            unknown.append(line)
    if unknown:
        raise RuntimeError(f"{sdc}: commands among the port budgets that the check does not know: "
                           + "; ".join(line[:80] for line in unknown))
    if not delays:
        raise RuntimeError(f"{sdc} sets no port delay after the budget helper")
    return lines[:number], kept, dropped, variables


def model_constraints(environment):
    kept, dropped = [], []
    for line in environment:
        if line.split()[0] in MODEL_COMMANDS and not INNER_OBJECTS.search(line):
            kept.append(line)
        else:
            dropped.append(line)
    return kept, dropped


def untimed(environment, exceptions, variables, ports):
    """{(port, direction, side): reason} for what the constraints leave without a timed path: a
    port held by case analysis, and the side that a false path from a port takes away."""
    def matching(patterns):
        return {port for port in ports for pattern in patterns if fnmatch.fnmatchcase(port, pattern)}

    found = {}
    for line in environment:
        case = re.match(r"set_case_analysis \S+ \[get_ports (\{[^{}]*\}|\S+)\]$", line)
        if case:
            for port in matching(port_names(case.group(1))):
                for direction in ("in", "out"):
                    for side in ("max", "min"):
                        found[(port, direction, side)] = "case analysis"
    for line in exceptions:
        if not line.startswith("set_false_path"):
            continue
        origin = re.search(r"-from (\$\w+|\[get_ports (\{[^{}]*\}|\S+)\])", line)
        if not origin:
            raise RuntimeError(f"a false path from ports that the check can't read: {line}")
        if origin.group(1).startswith("$"):
            patterns = variables.get(origin.group(1)[1:])
            if patterns is None:
                raise RuntimeError(f"{origin.group(1)} is not set to a list of ports: {line}")
        else:
            patterns = port_names(origin.group(2))
        sides = ["min"] if "-hold" in line else ["max"] if "-setup" in line else ["max", "min"]
        for port in matching(patterns):
            for side in sides:
                found[(port, "in", side)] = "false path"
    return found


def module_ports(netlist, top):
    """Port declarations of one module of a netlist, in order."""
    text = read(netlist)
    start = re.search(r"^module\s+" + re.escape(top) + r"\b", text, re.M)
    if not start:
        raise RuntimeError(f"no module {top} in {netlist}")
    end = text.index("endmodule", start.end())
    ports = []
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[[^\]]+\]\s*)?([^;]+);",
                                              text[start.end():end], re.M):
        for name in names.split(","):
            ports.append((direction, width or "", name.strip()))
    if not ports:
        raise RuntimeError(f"module {top} in {netlist} declares no ports")
    return ports


def bits(ports):
    """{bit name: direction} of a module's ports."""
    found = {}
    for direction, width, name in ports:
        bounds = re.match(r"\[(\d+):(\d+)\]", width)
        if not bounds:
            found[name] = direction
            continue
        high, low = int(bounds.group(1)), int(bounds.group(2))
        for bit in range(min(high, low), max(high, low) + 1):
            found[f"{name}[{bit}]"] = direction
    return found


def model_pins(model, cell):
    """{pin: direction} of the model's one cell."""
    text = read(model)
    cells = re.findall(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', text, re.M)
    if cells != [cell]:
        raise RuntimeError(f"{model} holds the cells {cells}, not {cell} alone")
    found = {}
    for name, body in re.findall(r'\n    pin\("([^"]+)"\) \{(.*?)\n    \}', text, re.S):
        direction = re.search(r"direction : (\w+);", body)
        if not direction:
            raise RuntimeError(f"pin {name} of {model} has no direction")
        found[name] = direction.group(1)
    if not found:
        raise RuntimeError(f"no pins read from {model}")
    return found


def write_wrapper(path, top, ports):
    names = [name for _, _, name in ports]
    lines = [f"module {top}_model ({', '.join(names)});"]
    lines += [f"  {direction} {width}{name};" for direction, width, name in ports]
    lines.append(f"  {top} u_model ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def shift_arc(source, target, pin, timing_type, shift):
    """A copy of a model in which every table of one arc of one pin is moved by shift ps."""
    text = read(source)
    start = text.find(f'pin("{pin}")')
    if start < 0:
        raise RuntimeError(f"no pin {pin} in {source}")
    group = re.compile(r"timing\(\) \{(?:(?!timing\(\) \{).)*?timing_type : " + re.escape(timing_type) + r";.*?\n      \}",
                       re.S)
    found = group.search(text, start)
    if not found or text.find('pin("', start + 1, found.start()) >= 0:
        raise RuntimeError(f"pin {pin} has no {timing_type} arc in {source}")

    def move(table):
        return re.sub(r'"([^"]*)"', lambda row: '"' + ",".join(f"{float(value) + shift:g}" for value in
                                                               row.group(1).split(",")) + '"', table.group(0))

    arc = re.sub(r"values\((.*?)\);", move, found.group(0), flags=re.S)
    with open(target, "w") as handle:
        handle.write(text[:found.start()] + arc + text[found.end():])


def read_session(path):
    """{(port, direction, side, edge): None or (slack, pin)}, or an error text."""
    if not os.path.exists(path):
        return "no results written"
    lines = read(path).splitlines()
    if not lines or lines[-1] != "end":
        return "the results end early"
    results = {}
    for number, line in enumerate(lines[:-1], 1):
        fields = line.split("\t")
        if len(fields) < 5 or fields[1] not in ("in", "out", "insertion") or fields[2] not in ("max", "min") \
                or fields[3] not in EDGES:
            return f"line {number} not read: {line[:80]}"
        key = tuple(fields[:4])
        if key in results:
            return f"line {number} repeats {' '.join(key)}"
        if fields[4] == "none" and len(fields) == 5:
            results[key] = None
            continue
        try:
            results[key] = (float(fields[4]), fields[5] if len(fields) > 5 else "")
        except ValueError:
            return f"line {number} not read: {line[:80]}"
    return results


def log_errors(path):
    """Error lines of a session's log."""
    if not os.path.exists(path):
        return ["no log"]
    return [line.strip() for line in read(path).splitlines() if re.match(r"\s*(Error|\[ERROR)", line)]


def clock_tree_arcs(model):
    """The model's rising clock insertion at clk for a zero input slew: min and max clock tree path."""
    text = read(model)
    start = text.find('pin("clk")')
    if start < 0:
        raise RuntimeError(f"no pin clk in {model}")
    end = text.find('\n    pin("', start + 1)
    block = text[start:end if end > 0 else len(text)]
    found = {}
    for side in ("min", "max"):
        groups = re.findall(r"timing_type : " + side + r"_clock_tree_path;(.*?)\n      \}", block, re.S)
        if len(groups) != 1:
            raise RuntimeError(f"clk has {len(groups)} {side}_clock_tree_path arcs in {model}, not one")
        table = re.search(r'cell_rise\(\w+\) \{\s*values\("([^"]*)"', groups[0])
        if not table:
            raise RuntimeError(f"{side}_clock_tree_path of clk has no rising table in {model}")
        found[side] = float(table.group(1).split(",")[0])
    return found


def main():
    parser = argparse.ArgumentParser(description="A level's timing model against the flat timing of its layout")
    parser.add_argument("--level", required=True, choices=("kse_tile", "kse_top"))
    parser.add_argument("--label", required=True, help="corner and mode, for the report")
    parser.add_argument("--model", required=True)
    parser.add_argument("--sdc", required=True, help="the constraints that the model was written from")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--tile-netlist", default="")
    parser.add_argument("--tile-spef", default="")
    parser.add_argument("--libs", nargs="+", required=True, help="the cells' and macros' libraries of the corner")
    parser.add_argument("--tolerance", type=float, required=True, help="ps")
    parser.add_argument("--threads", type=int, default=1, help="of the flat session; the model session takes one")
    parser.add_argument("--out", required=True)
    parser.add_argument("--shift-arc", nargs=3, metavar=("PIN", "TIMING_TYPE", "PS"),
                        help="check a copy of the model with this arc moved instead")
    options = parser.parse_args()

    check = "check-model"
    os.makedirs(options.out, exist_ok=True)
    inputs = [options.model, options.sdc, options.netlist, options.spef] + options.libs
    if options.level == "kse_top":
        inputs += [options.tile_netlist, options.tile_spef]
    for path in inputs:
        if not path or not os.path.exists(path):
            fail(check, f"no input {path or '(none given)'}")

    model = options.model
    if options.shift_arc:
        pin, timing_type, shift = options.shift_arc
        model = os.path.join(options.out, "shifted.lib")
        shift_arc(options.model, model, pin, timing_type, float(shift))

    # CONSTRAINTS
    # The flat session reads the mode's constraints up to the port budgets. The model under
    # its wrapper takes what names ports and clocks on ports alone.
    try:
        environment, exceptions, ignored, variables = split_constraints(options.sdc)
        ports = module_ports(options.netlist, options.level)
    except (RuntimeError, OSError) as error:
        fail(check, str(error))
    kept, dropped = model_constraints(environment)
    for name, lines in (("flat.sdc", environment), ("model.sdc", kept), ("exceptions.sdc", exceptions)):
        with open(os.path.join(options.out, name), "w") as handle:
            handle.write("\n".join(lines) + "\n")
    wrapper = os.path.join(options.out, "wrapper.v")
    write_wrapper(wrapper, options.level, ports)

    # SESSIONS
    common = {"MODEL_EXCEPTIONS": os.path.join(options.out, "exceptions.sdc")}
    sessions = {
        "flat": dict(common, MODEL_SESSION="flat", MODEL_TOP=options.level,
                     MODEL_SDC=os.path.join(options.out, "flat.sdc"), FLAT_LIB_FILES=" ".join(options.libs)),
        "model": dict(common, MODEL_SESSION="model", MODEL_TOP=f"{options.level}_model",
                      MODEL_SDC=os.path.join(options.out, "model.sdc"), MODEL_LIB=model, MODEL_WRAPPER=wrapper),
    }
    if options.level == "kse_top":
        sessions["flat"].update(FLAT_TOP_NETLIST=options.netlist, FLAT_TOP_SPEF=options.spef,
                                FLAT_TILE_NETLIST=options.tile_netlist, FLAT_TILE_SPEF=options.tile_spef)
    else:
        sessions["flat"].update(FLAT_TILE_NETLIST=options.netlist, FLAT_TILE_SPEF=options.spef)
    # A mode that holds the clock gates' test enable at 1 has it freed in the flat session.
    held = [line for line in environment if re.match(r"set_case_analysis 1 \[get_ports \{?scan_en\}?\]$", line)]
    sessions["flat"]["FLAT_TEST_ENABLE"] = "scan_en" if held else ""
    threads = {"flat": options.threads, "model": 1}
    running = {}
    for name, variables_of_session in sessions.items():
        result = os.path.join(options.out, f"{name}.tsv")
        if os.path.exists(result):
            os.remove(result)
        variables_of_session["MODEL_OUT"] = result
        log = open(os.path.join(options.out, f"{name}.log"), "w")
        running[name] = (subprocess.Popen(["sta", "-no_splash", "-exit", "-threads", str(threads[name]),
                                           os.path.join(HERE, "check_model.tcl")],
                                          env=dict(os.environ, **variables_of_session), stdout=log,
                                          stderr=subprocess.STDOUT), log)
    results, problems = {}, {}
    for name, (process, log) in running.items():
        code = process.wait()
        log.close()
        results[name] = read_session(os.path.join(options.out, f"{name}.tsv"))
        errors = log_errors(os.path.join(options.out, f"{name}.log"))
        if isinstance(results[name], str):
            problems[name] = results[name]
        elif code:
            problems[name] = f"exit {code}"
        elif errors:
            problems[name] = errors[0]

    subject = f"{options.level} {options.label}: {model} against {options.netlist}"
    if options.shift_arc:
        subject += f" (a copy with {options.shift_arc[0]} {options.shift_arc[1]} moved by {options.shift_arc[2]} ps)"
    report = Report(check, subject)
    tolerance = options.tolerance
    port_bits = bits(ports)

    def listing(title, lines):
        report.line(f"{title}: {'none' if not lines else ''}".rstrip())
        for line in lines:
            report.line(f"  {line[:110]}")

    def constraints():
        report.line(f"flat: {len(environment)} commands of {options.sdc} ahead of the port budgets")
        listing(f"model: {len(kept)} of them; left out as naming objects inside the layout", dropped)
        report.line("every port: delay 0 from the clock edge at clk")
        if held:
            report.line("flat: scan_en held at 1 on the scan flops' SE pins, not at the port, so that the clock")
            report.line("gates' test enable is free")
        listing("kept from the budgets: the false paths from ports, and the port lists that they name", exceptions)
        listing("left out of both sessions, as the model leaves them out", ignored)
        for name in sessions:
            if name in problems:
                raise RuntimeError(f"the {name} session failed: {problems[name]} (see {options.out}/{name}.log)")

    def pins():
        found = model_pins(model, options.level)
        missing = sorted(set(port_bits) - set(found))
        extra = sorted(set(found) - set(port_bits))
        turned = sorted(port for port in set(found) & set(port_bits) if found[port] != port_bits[port])
        for port in missing:
            report.miss(f"{port} is a port of the netlist and no pin of the model")
        for port in extra:
            report.miss(f"{port} is a pin of the model and no port of the netlist")
        for port in turned:
            report.miss(f"{port} is an {port_bits[port]} of the netlist and an {found[port]} of the model")
        report.judge(not (missing or extra or turned),
                     f"{len(found)} pins of the model, {len(port_bits)} ports of the netlist")

    def compare(direction, side):
        flat, modeled = results["flat"], results["model"]
        for name in ("flat", "model"):
            if name in problems:
                raise RuntimeError(f"the {name} session failed")
        expected = untimed(environment, exceptions, variables, port_bits)
        names = sorted(port for port, kind in port_bits.items() if (kind == "input") == (direction == "in")
                       and port != "clk")
        if not names:
            raise RuntimeError(f"no {direction}put ports")
        compared, quiet, gaps = [], {}, []
        for port in names:
            for edge in EDGES:
                key = (port, direction, side, edge)
                layout_value, model_value = flat.get(key, "missing"), modeled.get(key, "missing")
                if layout_value == "missing" or model_value == "missing":
                    gaps.append(f"{port} {edge}: not reported by the "
                                f"{'flat' if layout_value == 'missing' else 'model'} session")
                elif layout_value is None and model_value is None:
                    reason = expected.get((port, direction, side))
                    if reason:
                        quiet.setdefault(reason, set()).add(port)
                    else:
                        gaps.append(f"{port} {edge}: no path in the layout or the model, and no constraint "
                                    "takes it out")
                elif layout_value is None or model_value is None:
                    gaps.append(f"{port} {edge}: a path in the {'model' if layout_value is None else 'layout'} alone")
                else:
                    compared.append((model_value[0] - layout_value[0], f"{port} {edge}", model_value[0],
                                     layout_value[0], layout_value[1]))
        extra = sorted({key[0] for results_of in (flat, modeled) for key in results_of
                        if key[1] == direction and key[2] == side and key[0] not in names})
        for port in extra:
            gaps.append(f"{port}: reported, and no {direction}put port of the netlist")
        for text in gaps:
            report.miss(text)
        for reason, quiet_ports in sorted(quiet.items()):
            report.line(f"no path, by {reason}: {' '.join(sorted(quiet_ports))}")
        if not compared:
            report.miss("no port was compared")
            return
        over = [entry for entry in compared if abs(entry[0]) > tolerance]
        worst = max(compared, key=lambda entry: abs(entry[0]))
        count = len({entry[1].split()[0] for entry in compared})
        report.judge(not over, f"{count} ports, {len(compared)} edges, model slack minus layout slack from "
                     f"{min(c[0] for c in compared):+.2f} to {max(c[0] for c in compared):+.2f} ps, "
                     f"{len(over)} over {tolerance:g} ps")
        for difference, port, model_value, layout_value, pin in sorted(over or [worst], key=lambda e: -abs(e[0]))[:8]:
            where = f" from {pin}" if pin else ""
            report.line(f"  {'MISS' if abs(difference) > tolerance else 'worst'} {port}: model {model_value:.2f}, "
                        f"layout {layout_value:.2f} ps ({difference:+.2f}){where}")

    def insertion():
        if "flat" in problems:
            raise RuntimeError("the flat session failed")
        modeled = clock_tree_arcs(model)
        for side in ("min", "max"):
            entry = results["flat"].get(("clk", "insertion", side, "rise"))
            if entry is None:
                raise RuntimeError(f"the flat session gave no {side} clock arrival")
            difference = modeled[side] - entry[0]
            report.judge(abs(difference) <= tolerance,
                         f"{side} clock tree path: model {modeled[side]:.2f}, layout {entry[0]:.2f} ps "
                         f"({difference:+.2f}) over {entry[1]}, no derates")

    report.run("constraints", constraints)
    report.run("pins", pins)
    for name, direction, side in SECTIONS:
        report.run(name, compare, direction, side)
    report.run("clock insertion", insertion)
    report.finish(["constraints", "pins"] + [name for name, _, _ in SECTIONS] + ["clock insertion"])


if __name__ == "__main__":
    main()
