#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_chains  # noqa: E402

# Kit cells that hold state, by kind. Only the rising-edge scan flop can sit on a chain.
KINDS = [
    ("scan flop", re.compile(r"^SDFH")),
    ("falling-edge scan flop", re.compile(r"^SDFL")),
    ("flop", re.compile(r"^(DFF|ASYNC_DFF)")),
    ("latch", re.compile(r"^(DHL|DLL)")),
    ("clock gate", re.compile(r"^ICG")),
    ("memory", re.compile(r"^fakeram")),
]
REGISTER_KINDS = ("scan flop", "falling-edge scan flop", "flop", "latch")
OFF_CHAIN_REASON = {
    "scan flop": "scan flop on no chain",
    "falling-edge scan flop": "no chain runs on the falling edge",
    "flop": "left as a plain flop by the scan swap",
    "latch": "a latch has no scan twin in the kit",
}
NOT_REGISTER_REASON = {
    "clock gate": ("clock gates", "the latch follows its enable while the clock is low, and scan_en opens it in shift"),
    "memory": ("memory macros", "no chain runs through a macro, so its read data is unknown in capture"),
}


def kind_of(master):
    for kind, pattern in KINDS:
        if pattern.match(master):
            return kind
    return None


def cells_of(module, modules, prefix=""):
    for instance, (master, _) in module.cells.items():
        if master in modules:
            yield from cells_of(modules[master], modules, prefix + instance + "/")
        else:
            yield prefix + instance, master


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--show", help="registers, by regular expression, whose place on the chains is printed")
    parser.add_argument("netlists", nargs="+")
    options = parser.parse_args()

    try:
        modules = scan_chains.read_netlists(options.netlists)
    except (ValueError, IndexError) as error:
        print(f"netlist does not read: {error}")
        return 1
    if options.top not in modules:
        print(f"no module {options.top} in {' '.join(options.netlists)}")
        return 1
    for module in modules.values():
        scan_chains.index_loads(module, modules)
    top = modules[options.top]
    if top.ranges.get("scan_in", "none") == "none":
        print(f"{options.top} has no scan_in port")
        return 1

    msb, lsb = top.ranges["scan_in"] or (0, 0)
    on_chain = {}
    for chain in range(min(msb, lsb), max(msb, lsb) + 1):
        try:
            flops, _, end = scan_chains.trace(top, modules, f"scan_in[{chain}]")
        except ValueError as error:
            print(f"chain {chain} does not trace: {error}")
            return 1
        if end != f"scan_out[{chain}]":
            print(f"chain {chain} ends at {end}")
            return 1
        for position, flop in enumerate(flops):
            on_chain[flop] = (chain, position + 1, len(flops))

    # every state-holding cell, at this level and in the blocks below it
    counts = {}
    registers = []
    others = []
    for name, master in cells_of(top, modules):
        kind = kind_of(master)
        if kind is None:
            continue
        level = name.split("/")[0] if "/" in name else options.top
        counts.setdefault((level, kind), 0)
        counts[(level, kind)] += 1
        if kind in REGISTER_KINDS:
            registers.append((name, kind))
        else:
            others.append((name, kind))
    if not registers:
        print(f"no register found in {options.top}")
        return 1

    own = [name for name, _ in registers if "/" not in name]
    own_on = [name for name in own if name in on_chain]
    blocks = sorted({name.split("/")[0] for name, _ in registers if "/" in name})
    off = [(name, kind) for name, kind in registers if name not in on_chain]

    print(f"{options.top}: {len(on_chain)} of {len(registers)} registers on chains "
          f"({100.0 * len(on_chain) / len(registers):.2f} %)")
    if blocks:
        print(f"  own registers: {len(own_on)} of {len(own)} on chains")
        print(f"  in {len(blocks)} blocks: {len(registers) - len(own)} registers")
    for (level, kind), count in sorted(counts.items()):
        if level == options.top:
            print(f"  {kind}: {count}")
    # Spare flops are registers of their level and stand on its chains.
    spares = [name for name, _ in registers if re.search(r"(^|/)spare_", name)]
    if spares:
        spares_on = sum(1 for name in spares if name in on_chain)
        spares_own = sum(1 for name in spares if "/" not in name)
        print(f"  spare flops: {spares_on} of {len(spares)} on chains, {spares_own} of them the level's own")
    for kind, (plural, reason) in NOT_REGISTER_REASON.items():
        total = sum(1 for _, other in others if other == kind)
        if total:
            print(f"  not counted as registers: {total} {plural}; {reason}")
    if options.show:
        for name, _ in registers:
            if re.search(options.show, name) and name in on_chain:
                chain, position, length = on_chain[name]
                print(f"  {name}: chain {chain}, flop {position} of {length}")
    print(f"registers off chains: {len(off)}")
    for name, kind in off:
        print(f"  {name}: {OFF_CHAIN_REASON[kind]}")
    return 1 if off else 0


if __name__ == "__main__":
    sys.exit(main())
