#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from report import Report, fail  # noqa: E402

CORNERS = ("slow", "fast")
MODES = ("func", "shift")
HERE = os.path.dirname(os.path.abspath(__file__))
GROUPS = (("tile_to_spine", "u_tile_* to u_spine_*"), ("spine_to_spine", "u_spine_* to u_spine_*"),
          ("spine_to_tile", "u_spine_* to u_tile_*"))


def run(command, environment, log):
    with open(log, "w") as handle:
        return subprocess.run(command, env=dict(os.environ, **environment), stdout=handle,
                              stderr=subprocess.STDOUT, check=False).returncode


def read_results(path):
    if not os.path.exists(path):
        return None
    with open(path) as handle:
        lines = [line.rstrip("\n").split("\t") for line in handle]
    if not lines or lines[-1] != ["end"]:
        return None
    results = {"groups": {}}
    for fields in lines:
        if fields[0] == "clocks":
            results["clocks"] = fields[1]
            results["fanout"] = (int(fields[2]), int(fields[3]))
        elif fields[0] == "all":
            results[fields[1]] = (float(fields[2]), float(fields[3]), int(fields[4]))
        elif fields[0] == "worst":
            results.setdefault("worst", []).append((fields[1], float(fields[2]), fields[3], fields[4]))
        elif fields[0] == "registers":
            results["registers"] = (int(fields[1]), int(fields[2]))
        elif fields[0] in dict(GROUPS):
            if fields[2] == "none":
                results["groups"][(fields[0], fields[1])] = None
            else:
                results["groups"][(fields[0], fields[1])] = (float(fields[2]), float(fields[3]), int(fields[4]),
                                                             int(fields[5]), fields[6], fields[7])
    for key in ("clocks", "setup", "hold", "registers"):
        if key not in results:
            return None
    return results


def main():
    parser = argparse.ArgumentParser(description="Flat timing of the whole chip, the tiles linked into the top")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--modes", nargs="+", default=list(MODES))
    parser.add_argument("--corners", nargs="+", default=list(CORNERS))
    parser.add_argument("--rc", required=True, help="the kit's wire values, for estimated parasitics")
    for level in ("tile", "top"):
        parser.add_argument(f"--{level}-netlist", required=True)
        parser.add_argument(f"--{level}-def", default="", help="the placed layout, where no SPEF is given")
        parser.add_argument(f"--{level}-lef", nargs="+", required=True)
        parser.add_argument(f"--{level}-sdc", required=True, help="constraints that mark the clock nets")
        for corner in CORNERS:
            parser.add_argument(f"--{level}-spef-{corner}", default="")
    for corner in CORNERS:
        parser.add_argument(f"--libs-{corner}", nargs="+", required=True)
    for mode in MODES:
        parser.add_argument(f"--sdc-{mode}", required=True, help="the top's constraints of the mode")
    options = parser.parse_args()

    check = "check-flat"
    os.makedirs(options.out, exist_ok=True)
    for level in ("tile", "top"):
        if not os.path.exists(getattr(options, f"{level}_netlist")):
            fail(check, f"no netlist {getattr(options, f'{level}_netlist')}")

    # PARASITICS
    # A level without extracted parasitics gets them estimated from its placement.
    parasitics = {}
    notes = []
    for level in ("tile", "top"):
        for corner in options.corners:
            spef = getattr(options, f"{level}_spef_{corner}")
            if spef:
                if not os.path.exists(spef):
                    fail(check, f"no SPEF {spef}")
                parasitics[(level, corner)] = spef
                continue
            layout = getattr(options, f"{level}_def")
            if not layout or not os.path.exists(layout):
                fail(check, f"the {level} has neither a SPEF nor a placed DEF ({layout or 'none given'})")
            estimate = os.path.join(options.out, f"{level}_estimated.spef")
            if not os.path.exists(estimate) or os.path.getmtime(estimate) < os.path.getmtime(layout):
                log = os.path.join(options.out, f"{level}_estimate.log")
                code = run(["openroad", "-exit", "-no_splash", "-threads", str(options.threads),
                            os.path.join(HERE, "estimate_spef.tcl")],
                           {"SPEF_LEF_FILES": " ".join(getattr(options, f"{level}_lef")),
                            "SPEF_LIB_FILES": " ".join(options.libs_slow), "SPEF_DEF": layout,
                            "SPEF_SDC": getattr(options, f"{level}_sdc"), "SPEF_RC_FILE": options.rc,
                            "SPEF_OUT": estimate}, log)
                if code or not os.path.exists(estimate):
                    fail(check, f"the {level}'s parasitics could not be estimated (see {log})")
            parasitics[(level, corner)] = estimate
            notes.append(f"{level} at {corner}: parasitics ESTIMATED from the placement in {layout}")

    report = Report(check, f"top {options.top_netlist} with tile {options.tile_netlist}")

    def judge(mode, corner):
        result = os.path.join(options.out, f"{mode}_{corner}.tsv")
        log = os.path.join(options.out, f"{mode}_{corner}.log")
        if os.path.exists(result):
            os.remove(result)
        run(["sta", "-no_splash", "-exit", "-threads", str(options.threads), os.path.join(HERE, "flat_timing.tcl")],
            {"FLAT_LIB_FILES": " ".join(getattr(options, f"libs_{corner}")),
             "FLAT_TOP_NETLIST": options.top_netlist, "FLAT_TILE_NETLIST": options.tile_netlist,
             "FLAT_TOP_SPEF": parasitics[("top", corner)], "FLAT_TILE_SPEF": parasitics[("tile", corner)],
             "FLAT_SDC": getattr(options, f"sdc_{mode}"), "FLAT_MODE": mode, "FLAT_OUT": result}, log)
        results = read_results(result)
        if results is None:
            raise RuntimeError(f"the timing session did not finish (see {log})")
        reason = ""
        if results["clocks"] == "ideal":
            reason = " (the clk port drives {} pins in the top and {} in a tile: no tree yet)".format(
                *results["fanout"])
        report.line(f"clocks {results['clocks']}{reason}; {results['registers'][0]} tile and "
                    f"{results['registers'][1]} spine registers")
        for name in ("setup", "hold"):
            worst, total, failing = results[name]
            report.judge(worst >= 0, f"{name:5s} WNS {worst:9.2f} ps  TNS {total:11.2f} ps  "
                         f"{failing} failing endpoints, whole chip")
            for side, slack, start, end in results.get("worst", []):
                if side == name and slack < 0:
                    report.line(f"      {slack:9.2f} ps from {start} to {end}")
        for group, text in GROUPS:
            for name in ("setup", "hold"):
                entry = results["groups"].get((group, name), "missing")
                if entry == "missing":
                    raise RuntimeError(f"no {name} result for {text}")
                # With the scan enable held, shift times the chains and not the tile results.
                if entry is None:
                    if mode == MODES[0]:
                        report.miss(f"{name:5s} no paths {text}")
                    else:
                        report.line(f"{name:5s} no paths {text} in this mode")
                    continue
                worst, total, failing, paths, start, end = entry
                report.judge(worst >= 0, f"{name:5s} WNS {worst:9.2f} ps  TNS {total:11.2f} ps  "
                             f"{failing} of {paths} endpoints failing, {text}")
                if worst < 0:
                    report.line(f"      worst from {start} to {end}")

    for mode in options.modes:
        for corner in options.corners:
            report.run(f"{mode} {corner}", judge, mode, corner)

    def parasitics_notes():
        for text in notes:
            report.line(text)
        if not notes:
            report.line("every level's parasitics are extracted")

    report.run("parasitics", parasitics_notes)
    report.finish([f"{mode} {corner}" for mode in options.modes for corner in options.corners] + ["parasitics"])


if __name__ == "__main__":
    main()
