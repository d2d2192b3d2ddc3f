#!/usr/bin/env python3
import argparse
import os
import random
import re
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "run_counters"))
from cones import Netlist, lef_pins, liberty_functions  # noqa: E402

SPARE = re.compile(r"^spare_")


def functional_ends(netlist):
    """Every endpoint but the scan pins and the spare cells, which the reference lacks."""
    return {key: net for key, net in netlist.endpoints(True).items() if not SPARE.match(key.split()[1])}


def main():
    parser = argparse.ArgumentParser(description="Every endpoint of a layout netlist against the reference synthesis")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--patterns", type=int, default=65536)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--proof-seconds", type=int, default=600)
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    macros = lef_pins(options.lefs)
    netlist = Netlist(options.netlist, "kse_top", macros)
    reference = Netlist(options.reference, "kse_top", macros)
    functions = liberty_functions(options.libs)
    ends = functional_ends(netlist)
    reference_ends = functional_ends(reference)
    missing = sorted(set(ends) ^ set(reference_ends))

    # Equal structure passes at once, other function fails on random values, and the rest
    # goes to a proof of the two sets of cones.
    random.seed(options.seed)
    mask = (1 << options.patterns) - 1
    leaves = {}
    same = []
    differ = []
    to_prove = []
    for key in sorted(set(ends) & set(reference_ends)):
        if netlist.digest(ends[key]) == reference.digest(reference_ends[key]):
            same.append(key)
        elif netlist.value(ends[key], leaves, functions, mask) != reference.value(reference_ends[key], leaves,
                                                                                  functions, mask):
            differ.append(key)
        else:
            to_prove.append(key)
    proved = 0
    os.makedirs(options.work, exist_ok=True)
    while to_prove:
        names = {}
        texts = {"netlist": netlist.blif([ends[key] for key in to_prove], functions, names),
                 "reference": reference.blif([reference_ends[key] for key in to_prove], functions, names)}
        paths = {}
        for label, text in texts.items():
            paths[label] = os.path.join(options.work, f"{label}.blif")
            with open(paths[label], "w") as handle:
                handle.write(f".model cones\n.inputs {' '.join(names.values())}\n" + text)
        found = subprocess.run(["yosys-abc", "-c", f"cec -T {options.proof_seconds} {paths['netlist']} "
                                f"{paths['reference']}"], capture_output=True, text=True).stdout
        if "Networks are equivalent" in found:
            proved = len(to_prove)
            break
        failing = re.search(r'Output\s+"?o(\d+)"?', found) or re.search(r"output\s+o(\d+)", found)
        if "NOT EQUIVALENT" not in found or not failing:
            sys.exit(f"compare: the equivalence check gave no answer:\n{found[-2000:]}")
        differ.append(to_prove.pop(int(failing.group(1))))

    with open(options.report, "w") as handle:
        handle.write(f"{options.netlist} against {options.reference}\n")
        handle.write(f"endpoints {len(reference_ends)}: {len(same)} of the same structure, {proved} proved equal "
                     f"in another structure, {len(differ)} of another function, {len(missing)} in one netlist alone\n")
        for key in sorted(differ) + missing:
            handle.write(f"  differs: {key}\n")
        handle.write(f"compare {'FAIL' if differ or missing else 'PASS'}\n")
    print(f"compare: {len(same)} endpoints of the same structure, {proved} proved equal, {len(differ)} of another "
          f"function, {len(missing)} in one netlist alone")
    if differ or missing:
        print(f"compare: FAIL ({' '.join((sorted(differ) + missing)[:5])})")
        sys.exit(1)
    print("compare: PASS")


if __name__ == "__main__":
    main()
