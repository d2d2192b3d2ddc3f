#!/usr/bin/env python3

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_chains  # noqa: E402

STATEMENT = re.compile(r"^(\s*)([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def instances(text):
    for match in STATEMENT.finditer(text):
        if match.group(2) in ("module", "input", "output", "wire", "assign"):
            continue
        name = match.group(3)
        name = name[1:] if name.startswith("\\") else name
        yield name, match, dict(PIN.findall(match.group(4)))


def spelled(net):
    """An escaped name ends at white space."""
    return net + " " if net.startswith("\\") else net


def module_span(text, module):
    header = re.search(rf"\bmodule\s+{re.escape(module)}\b[^;]*;", text)
    if header is None:
        raise SystemExit(f"no module {module}")
    return header.end(), text.index("endmodule", header.end())


def declare(text, module, names):
    """Declares new wires right after the module's header."""
    start, _ = module_span(text, module)
    lines = "".join(f"\n  wire {name};" for name in names)
    return text[:start] + lines + text[start:]


def reconnect(text, match, pin, net):
    body = match.group(0)
    changed, count = re.subn(rf"(\.{pin}\s*\()\s*[^()]*?\s*(\))", lambda m: m.group(1) + spelled(net) + m.group(2), body)
    if count != 1:
        raise SystemExit(f"pin {pin} of {match.group(3)} is not connected once")
    return text[:match.start()] + changed + text[match.end():]


def hold(text, module, register, inverter):
    """The register loses its reset and its load: every flop of it takes its own output back."""
    start, end = module_span(text, module)
    flops = [(name, match, pins) for name, match, pins in instances(text)
             if start <= match.start() < end and re.fullmatch(re.escape(register) + r"(\[\d+\])?\$\w+", name) and "QN" in pins and "D" in pins]
    if not flops:
        raise SystemExit(f"no flop of register {register}")
    added = []
    for number, (name, match, pins) in reversed(list(enumerate(flops))):
        net = f"fault_hold_{number}"
        text = reconnect(text, match, "D", net)
        added.append(net)
        cell = f"\n  {inverter} fault_hold_inverter_{number} (.A({spelled(pins['QN'])}), .Y({net}));"
        _, end = module_span(text, module)
        text = text[:end] + cell + "\n" + text[end:]
        print(f"{name}: D now from its own output through fault_hold_inverter_{number}")
    return declare(text, module, added)


def find_flop(modules, module, pattern):
    """The chain's scan input and the position on it of the first of the module's own flops that matches."""
    msb, lsb = modules[module].ranges["scan_in"]
    for chain in range(min(msb, lsb), max(msb, lsb) + 1):
        port = f"scan_in[{chain}]"
        flops, _, _ = scan_chains.trace(modules[module], modules, port)
        for position, name in enumerate(flops, 1):
            if "/" not in name and re.search(pattern, name):
                return port, position
    raise SystemExit(f"no scan flop of {module} matches {pattern}")


def bypass(paths, text, module, port, position, pattern=None):
    """Takes the flop at a position of a chain out of it, so the chain is one flop shorter."""
    modules = scan_chains.read_netlists(paths)
    for each in modules.values():
        scan_chains.index_loads(each, modules)
    if pattern:
        port, position = find_flop(modules, module, pattern)
    flops, _, _ = scan_chains.trace(modules[module], modules, port)
    if not 0 < position < len(flops):
        raise SystemExit(f"the chain from {port} holds {len(flops)} flops")
    left_out = flops[position - 1]
    following = flops[position]
    found = {name: (match, pins) for name, match, pins in instances(text) if name in (left_out, following)}
    for name in (left_out, following):
        if name not in found:
            raise SystemExit(f"{name}, at {position} or after it on the chain from {port}, is not a cell of {module}")
    scan_input = found[left_out][1]["SI"]
    print(f"{left_out} ({position} from {port}) left out: {following} now shifts from {scan_input}")
    return reconnect(text, found[following][0], "SI", scan_input)


def tie(text, module, instance, pin, level, fanin):
    """Ties a pin to a constant from a new tie cell; with fanin, the first input of the cell that drives it."""
    start, end = module_span(text, module)
    found = {name: (match, pins) for name, match, pins in instances(text) if start <= match.start() < end}
    if instance not in found or pin not in found[instance][1]:
        raise SystemExit(f"no pin {pin} on {instance}")
    if fanin:
        net = found[instance][1][pin]
        drivers = [(name, pins) for name, (_, pins) in found.items()
                   if any(pins.get(output) == net for output in ("Y", "SN", "CON"))]
        if len(drivers) != 1:
            raise SystemExit(f"{len(drivers)} cells drive {pin} of {instance}")
        instance, pins = drivers[0]
        pin = next(name for name in pins if name not in ("Y", "SN", "CON"))
        print(f"{instance} drives the net; its pin {pin} is tied")
    net = f"fault_tie_{level}"
    master, output = ("TIEHIx1_ASAP7_75t_L", "H") if level else ("TIELOx1_ASAP7_75t_L", "L")
    text = reconnect(text, found[instance][0], pin, net)
    _, end = module_span(text, module)
    text = text[:end] + f"\n  {master} fault_tie_cell (.{output}({net}));\n" + text[end:]
    print(f"{instance} pin {pin} tied to {level}")
    return declare(text, module, [net])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--module", required=True)
    parser.add_argument("--hold", help="register whose flops keep their value")
    parser.add_argument("--inverter", default="INVx1_ASAP7_75t_L")
    parser.add_argument("--bypass", help="scan input port of the chain to cut, such as scan_in[0]")
    parser.add_argument("--position", type=int, default=100, help="flop of the chain to leave out, from 1")
    parser.add_argument("--flop", help="leave out instead the first flop whose name matches, on whichever chain")
    parser.add_argument("--through", nargs="+", default=[], help="netlists of the blocks that the chains run through")
    parser.add_argument("--tie", nargs=3, metavar=("INSTANCE", "PIN", "LEVEL"), help="pin tied to 0 or 1")
    parser.add_argument("--fanin", action="store_true", help="tie the first input of the cell driving that pin instead")
    options = parser.parse_args()

    text = open(options.netlist).read()
    if options.hold:
        text = hold(text, options.module, options.hold, options.inverter)
    if options.tie:
        instance, pin, level = options.tie
        text = tie(text, options.module, instance, pin, int(level), options.fanin)
    if options.bypass or options.flop:
        text = bypass([options.netlist] + options.through, text, options.module, options.bypass, options.position, options.flop)
    open(options.output, "w").write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
