import os
import re
import subprocess

HERE = os.path.dirname(os.path.abspath(__file__))
CORNERS = ("SS", "TT", "FF")
TIMER = "openroad"

# Commands that a hand-off SDC may hold, and the object queries that its brackets may hold
SDC_COMMANDS = {
    "set_units", "create_clock", "create_generated_clock", "set_clock_groups", "set_clock_latency",
    "set_clock_uncertainty", "set_clock_transition", "set_propagated_clock", "set_clock_sense",
    "set_max_transition", "set_max_capacitance", "set_max_fanout", "set_timing_derate", "set_case_analysis",
    "set_driving_cell", "set_input_transition", "set_load", "set_input_delay", "set_output_delay",
    "set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path", "set_disable_timing",
}
OBJECT_QUERIES = {
    "get_ports", "get_pins", "get_cells", "get_nets", "get_clocks", "get_lib_cells", "get_lib_pins",
    "all_inputs", "all_outputs", "all_clocks", "all_registers",
}
NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_]*")


def read(path):
    with open(path) as handle:
        return handle.read()


def depth(text):
    """Open braces and brackets at the end of the text, escaped ones left out."""
    plain = re.sub(r"\\.", "", text)
    return plain.count("{") - plain.count("}") + plain.count("[") - plain.count("]")


def pieces(text, path):
    """(line number, text, is command) for each blank line, comment and command of a script.
    A command keeps its continued lines and open braces."""
    current, start = [], 0
    for number, line in enumerate(text.splitlines(), 1):
        if not current:
            if not line.strip() or line.lstrip().startswith("#"):
                yield number, line, False
                continue
            start = number
        current.append(line)
        joined = "\n".join(current)
        if joined.endswith("\\") or depth(joined) > 0:
            continue
        if depth(joined) < 0:
            raise RuntimeError(f"{path} line {number}: a brace or bracket closes that was never opened")
        yield start, joined, True
        current = []
    if current:
        raise RuntimeError(f"{path} ends inside an open brace or bracket (line {start})")


def flat(command):
    """A command on one line, with single spaces."""
    return " ".join(command.replace("\\\n", " ").split())


def outside_braces(command):
    """(position, character) of every character that is not inside braces."""
    level, found, escaped = 0, [], False
    for position, character in enumerate(command):
        if escaped:
            escaped = False
            continue
        if character == "\\":
            escaped = True
        elif character == "{":
            level += 1
        elif character == "}":
            level -= 1
        elif level == 0:
            found.append((position, character))
    return found


def substitutions(command):
    """(start, end, name, expanded) of each variable that Tcl would substitute."""
    found = []
    for position, character in outside_braces(command):
        if character != "$":
            continue
        name = NAME.match(command, position + 1)
        if not name:
            raise RuntimeError(f"a '$' that names no variable: {flat(command)[:100]}")
        expanded = command[max(0, position - 3):position] == "{*}"
        found.append((position - 3 if expanded else position, name.end(), name.group(0), expanded))
    return found


def queries(command):
    """The command word of every bracket that Tcl would evaluate."""
    return [re.match(r"\s*([^\s\]]*)", command[position + 1:]).group(1)
            for position, character in outside_braces(command) if character == "["]


def unreadable(command):
    """Why a command of a hand-off SDC is not plain SDC, or None."""
    words = command.split()
    if words[0] not in SDC_COMMANDS:
        return f"{words[0]} is no SDC command that the hand-off may hold"
    if "{*}" in command:
        return "it expands a list with {*}"
    if substitutions(command):
        return "it reads a Tcl variable"
    others = [word for word in queries(command) if word not in OBJECT_QUERIES]
    if others:
        return f"it evaluates {' '.join(others)}, which is no object query"
    return None


def start_session(script, variables, log_path, threads):
    """One timer session in the background, its output in the log."""
    log = open(log_path, "w")
    process = subprocess.Popen([TIMER, "-no_splash", "-no_init", "-threads", str(threads), "-exit",
                                os.path.join(HERE, script)],
                               env=dict(os.environ, **variables), stdout=log, stderr=subprocess.STDOUT)
    return process, log


def finish_session(process, log):
    code = process.wait()
    log.close()
    return code


def log_errors(path):
    """Error lines of a session's log."""
    if not os.path.exists(path):
        return ["no log"]
    return [line.strip() for line in read(path).splitlines() if re.match(r"\s*(Error|\[ERROR)", line)]


def corner_options(parser):
    parser.add_argument("--level", required=True, choices=("kse_tile", "kse_top"))
    parser.add_argument("--mode", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--corner", nargs="+", action="append", required=True, metavar="NAME SPEF LIB",
                        help="a corner: its name, the level's SPEF and the libraries, the tile's model among them "
                             "at the top")
    parser.add_argument("--threads", type=int, default=1, help="of each session")


def corners(options):
    """{corner: (spef, libraries)} in the order given."""
    found = {}
    for entry in options.corner:
        if len(entry) < 3 or entry[0] not in CORNERS:
            raise RuntimeError(f"--corner {' '.join(entry[:2])}: give one of {', '.join(CORNERS)}, "
                               "a SPEF and the libraries")
        found[entry[0]] = (entry[1], entry[2:])
    return found


def design_variables(options, spef, libraries):
    return {"HANDOFF_LEVEL": options.level, "HANDOFF_NETLIST": options.netlist, "HANDOFF_SPEF": spef,
            "HANDOFF_LEF_FILES": " ".join(options.lefs), "HANDOFF_LIB_FILES": " ".join(libraries)}
