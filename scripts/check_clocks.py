#!/usr/bin/env python3
import argparse
import math
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from report import Report, fail  # noqa: E402

# TARGETS, in ps
INSERTION_CORE = 595.0
INSERTION_DIVIDED = 714.0
SKEW_MAX = 100.0

CORNERS = ("slow", "fast", "typ")
MODES = ("func", "shift")
SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "clock_latency.tcl")

# CLOCK NETWORK
# The pins that each level must show, by kind; at the top the SRAMs, the tiles, the clock
# mux and the divider.
KINDS = ("port", "buffer", "inverter", "gate", "mux", "divider", "register", "macro", "tile", "other")
REQUIRED = {"top": {"tile": 16, "macro": 2, "mux": 1, "divider": 1}, "tile": {"register": 1}}


def read_table(path):
    """The sinks, the clock network and the notes of one session; None if it did not finish."""
    if not os.path.exists(path):
        return None
    table = {"sinks": [], "unclocked": [], "dividers": [], "pins": [], "limits": {}, "unread_limits": [],
             "clocks": []}
    with open(path) as handle:
        lines = [line.rstrip("\n").split("\t") for line in handle]
    if not lines or lines[-1] != ["end"]:
        return None
    for fields in lines:
        kind = fields[0]
        if kind == "sink" and not all(math.isfinite(float(value)) for value in fields[4:7]):
            table["unclocked"].append(fields[2])
        elif kind == "sink":
            table["sinks"].append({"kind": fields[1], "pin": fields[2], "clocks": fields[3].split(","),
                                   "early": float(fields[4]), "late": float(fields[5]), "slew": float(fields[6])})
        elif kind == "unclocked":
            table["unclocked"].append(fields[2])
        elif kind == "divider":
            table["dividers"].append(fields[1])
        elif kind == "pin":
            slew = float(fields[5]) if fields[5] else None
            table["pins"].append({"kind": fields[1], "pin": fields[2], "found": fields[3].split(","),
                                  "clocks": [name for name in fields[4].split(",") if name], "slew": slew})
        elif kind == "slew_limit":
            value = float(fields[2])
            table["limits"][fields[1]] = min(value, table["limits"].get(fields[1], value))
        elif kind == "slew_limit_unread":
            table["unread_limits"].append(fields[1])
        elif kind == "clock":
            table["clocks"].append(fields[1])
        elif kind in ("parasitics", "network_pins", "registers", "divider_cells", "mux_outputs"):
            table[kind] = fields[1]
    for key in ("parasitics", "network_pins", "registers"):
        if key not in table:
            return None
    if int(table["network_pins"]) != len(table["pins"]):
        return None
    return table


def without_driver(source, target):
    """A copy of the constraints without the boundary driver, whose delay the top already counts."""
    with open(source) as handle:
        lines = [line for line in handle if not line.lstrip().startswith("set_driving_cell")]
    with open(target, "w") as handle:
        handle.writelines(lines)


def session(options, level, mode, corner, slew=""):
    table = os.path.join(options.out, f"{level}_{mode}_{corner}.tsv")
    log = os.path.join(options.out, f"{level}_{mode}_{corner}.log")
    if os.path.exists(table):
        os.remove(table)
    if level == "tile":
        sdc = os.path.join(options.out, f"tile_{mode}.sdc")
        without_driver(getattr(options, f"tile_sdc_{mode}"), sdc)
    else:
        sdc = getattr(options, f"top_sdc_{mode}")
    environment = dict(os.environ,
                       CLOCK_LEF_FILES=" ".join(getattr(options, f"{level}_lef")),
                       CLOCK_LIB_FILES=" ".join(getattr(options, f"{level}_libs_{corner}")),
                       CLOCK_DEF=getattr(options, f"{level}_def"),
                       CLOCK_SPEF=getattr(options, f"{level}_spef_{corner}") or "",
                       CLOCK_SDC=sdc,
                       CLOCK_INPUT_SLEW=str(slew),
                       CLOCK_RC_FILE=options.rc,
                       CLOCK_OUT=table)
    with open(log, "w") as handle:
        subprocess.run(["openroad", "-exit", "-no_splash", "-threads", str(options.threads), SCRIPT],
                       env=environment, stdout=handle, stderr=subprocess.STDOUT, check=False)
    return read_table(table)


def main():
    parser = argparse.ArgumentParser(description="Insertion delay, skew and clock-tree slew across the hierarchy")
    parser.add_argument("--out", required=True)
    parser.add_argument("--rc", required=True, help="the kit's wire values, for estimated parasitics")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--modes", nargs="+", default=list(MODES))
    parser.add_argument("--corners", nargs="+", choices=CORNERS, default=["slow", "fast"])
    for level in ("tile", "top"):
        parser.add_argument(f"--{level}-def", required=True)
        parser.add_argument(f"--{level}-lef", nargs="+", required=True)
        for corner in CORNERS:
            parser.add_argument(f"--{level}-spef-{corner}", default="")
            parser.add_argument(f"--{level}-libs-{corner}", nargs="+", default=[])
        for mode in MODES:
            parser.add_argument(f"--{level}-sdc-{mode}", required=True)
    options = parser.parse_args()

    check = "check-clocks"
    os.makedirs(options.out, exist_ok=True)
    for path in [options.tile_def, options.top_def, options.rc] + options.tile_lef + options.top_lef:
        if not os.path.exists(path):
            fail(check, f"no file {path}")

    for corner in options.corners:
        for level in ("tile", "top"):
            if not getattr(options, f"{level}_libs_{corner}"):
                fail(check, f"no libraries for the {level} at the {corner} corner")

    report = Report(check, f"top {options.top_def}, tile {options.tile_def}")
    rows = []
    estimates = set()
    axi_pins = set()
    divider_pins = set()

    def judge(mode, corner):
        top = session(options, "top", mode, corner)
        if top is None:
            raise RuntimeError(f"the top's session did not finish (see {options.out}/top_{mode}_{corner}.log)")
        tile_pins = {sink["pin"].split("/")[0]: sink for sink in top["sinks"] if sink["kind"] == "tile"}
        if len(tile_pins) != 16:
            raise RuntimeError(f"the clock reaches {len(tile_pins)} tile clock pins, not 16")
        slew = max(sink["slew"] for sink in tile_pins.values())
        tile = session(options, "tile", mode, corner, slew)
        if tile is None:
            raise RuntimeError(f"the tile's session did not finish (see {options.out}/tile_{mode}_{corner}.log)")
        for level, table in (("top", top), ("tile", tile)):
            if not table["parasitics"].startswith("extracted"):
                estimates.add(f"{level} parasitics {table['parasitics']}")
            if table["unclocked"]:
                report.miss(f"{level}: {len(table['unclocked'])} registers without a clock, "
                            f"such as {table['unclocked'][0]}")
        if not tile["sinks"]:
            raise RuntimeError("no tile registers")

        # DOMAINS
        # The AXI branch runs through the divider in function and through the clock mux
        # alone in shift; its registers are those that axi_clk reaches in function.
        # The divider register, clocked ahead of the rest at the root on purpose, is part
        # of the tree and no sink.
        if mode == "func":
            axi_pins.update(sink["pin"] for sink in top["sinks"] if "axi_clk" in sink["clocks"])
            divider_pins.update(top["dividers"])
        elif not axi_pins and "func" in options.modes:
            raise RuntimeError("the AXI branch is known from the functional mode, which did not finish")
        if divider_pins:
            report.line(f"{mode} {corner}: divider {', '.join(sorted(divider_pins))} counted with the tree")
        domains = {"core": [], "axi": []}
        for sink in top["sinks"]:
            if sink["kind"] == "tile" or sink["pin"] in divider_pins:
                continue
            domain = "axi" if sink["pin"] in axi_pins else "core"
            middle = (sink["early"] + sink["late"]) / 2
            domains[domain].append((sink["late"], middle, middle, sink["pin"]))

        # TILE REGISTERS
        # Each tile's registers: the top's latency to the tile's clock pin plus the tile's own,
        # from the tile's database with the slew of the top's tree at its clock pin.
        inner_late = max(tile["sinks"], key=lambda sink: sink["late"])
        inner_early = min(tile["sinks"], key=lambda sink: (sink["early"] + sink["late"]) / 2)
        inner_latest = max(tile["sinks"], key=lambda sink: (sink["early"] + sink["late"]) / 2)
        middle_low = (inner_early["early"] + inner_early["late"]) / 2
        middle_high = (inner_latest["early"] + inner_latest["late"]) / 2
        for name, sink in sorted(tile_pins.items()):
            middle = (sink["early"] + sink["late"]) / 2
            domains["core"].append((sink["late"] + inner_late["late"], middle + middle_low, middle + middle_high,
                                    f"{name}/{inner_late['pin']}"))
        report.line(f"{mode} {corner}: tile clock pins {min(s['late'] for s in tile_pins.values()):.1f} to "
                    f"{max(s['late'] for s in tile_pins.values()):.1f} ps late, slew up to {slew:.1f} ps; "
                    f"inside the tile {middle_low:.1f} to {middle_high:.1f} ps, {inner_late['late']:.1f} late")

        registers = {domain: len(entries) for domain, entries in domains.items()}
        registers["core"] += len(tile_pins) * (len(tile["sinks"]) - 1)
        for domain, entries in domains.items():
            if not entries:
                if domain == "core":
                    report.miss(f"{mode} {corner}: no registers in the core domain")
                continue
            # In shift the AXI branch takes clk through the mux and skips the divider.
            divided = domain == "axi" and any("axi_clk" in sink["clocks"] for sink in top["sinks"])
            limit = INSERTION_DIVIDED if divided else INSERTION_CORE
            late = max(entries)
            report.judge(late[0] <= limit, f"{mode} {corner} {domain:4s} insertion {late[0]:.1f} ps at {late[3]} "
                         f"(at most {limit:g}), {registers[domain]} registers")
            low = min(entries, key=lambda entry: entry[1])
            high = max(entries, key=lambda entry: entry[2])
            report.judge(high[2] - low[1] <= SKEW_MAX,
                         f"{mode} {corner} {domain:4s} skew {high[2] - low[1]:.1f} ps, {low[1]:.1f} to "
                         f"{high[2]:.1f} (at most {SKEW_MAX:g})")

        # SLEW
        for level, table in (("top", top), ("tile", tile)):
            judge_slew(level, mode, corner, table)

    def judge_slew(level, mode, corner, table):
        name = f"{mode} {corner} {level}"
        for line in table["unread_limits"]:
            report.miss(f"{name}: a slew limit in the constraints was not understood: {line}")
        limits = table["limits"]
        unlimited = [clock for clock in table["clocks"] if clock not in limits]
        if not limits or unlimited:
            report.miss(f"{name}: the constraints set no clock-path slew limit on {', '.join(unlimited) or 'any clock'}")

        pins = table["pins"]
        read = [pin for pin in pins if pin["slew"] is not None]
        unread = [pin for pin in pins if pin["slew"] is None]
        counts = {kind: sum(1 for pin in read if pin["kind"] == kind) for kind in KINDS}
        report.line(f"{name}: " + ", ".join(f"{counts[kind]} {kind}" for kind in KINDS if counts[kind])
                    + f" pins; {table['registers']} register clock pins")
        for kind, least in REQUIRED[level].items():
            if counts[kind] < least:
                report.miss(f"{name}: {counts[kind]} {kind} pins read in the clock network, at least {least} expected")
        timer_only = sum(1 for pin in pins if pin["found"] == ["timer"])
        walk_only = sum(1 for pin in pins if "walk" in pin["found"] and "timer" not in pin["found"]
                        and pin["kind"] != "port")
        if timer_only or walk_only:
            report.line(f"{name}: {timer_only} pins found by the timer alone, {walk_only} by the walk alone")
        report.judge(read and not unread, f"{name}: slew read at {len(read)} of {len(pins)} clock-network pins"
                     + (f", none at {unread[0]['pin']} ({unread[0]['kind']}) and {len(unread) - 1} more"
                        if unread else ""))

        def limit_of(pin):
            own = [limits[clock] for clock in pin["clocks"] if clock in limits]
            return min(own or limits.values())

        limit = min(limits.values()) if limits else None
        over = sorted((pin for pin in read if limits and pin["slew"] > limit_of(pin)),
                      key=lambda pin: -pin["slew"])
        worst = max(read, key=lambda pin: pin["slew"]) if read else None
        if worst:
            report.judge(limit is not None and not over,
                         f"{name}: worst clock slew {worst['slew']:.1f} ps at {worst['pin']} ({worst['kind']}), "
                         f"{len(over)} pins over " + (f"{limit:g} ps" if limit is not None else "no limit"))
        for pin in over[:4]:
            report.line(f"     {pin['pin']} ({pin['kind']}) {pin['slew']:.1f} ps")
        rows.append([level, mode, corner, f"{limit:g}" if limit is not None else "none", str(len(pins)),
                     str(len(read)), str(len(unread)), str(len(over)), f"{worst['slew']:.2f}" if worst else "",
                     worst["pin"] if worst else "", worst["kind"] if worst else "",
                     getattr(options, f"{level}_def"), table["parasitics"]])

    for mode in options.modes:
        for corner in options.corners:
            report.run(f"{mode} {corner}", judge, mode, corner)

    def notes():
        if any(not getattr(options, f"{level}_spef_{corner}") for level in ("tile", "top")
               for corner in options.corners):
            estimates.add("wires of the clock tree estimated on M5 from placement")
        for corner in options.corners:
            libraries = getattr(options, f"top_libs_{corner}")
            tile_view = next((path for path in libraries if re.search(r"kse_tile_\w+\.lib", path)), "")
            if corner == "fast" and tile_view.endswith("_ss.lib"):
                estimates.add("the tile's clock pin load at the fast corner from its slow view")
        estimates.add("SRAM clock pins timed with their typical view only (derated)")
        estimates.add("each tile's latency from one tile database, the same for all 16 copies")
        for text in sorted(estimates):
            report.line(f"estimate: {text}")

    report.run("estimates", notes)

    # SLEW TABLE
    with open(os.path.join(options.out, "slew.tsv"), "w") as handle:
        handle.write("\t".join(["level", "mode", "corner", "limit_ps", "pins", "read", "unread", "over",
                                "worst_ps", "worst_pin", "worst_kind", "database", "parasitics"]) + "\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")
    report.line(f"slew table {os.path.join(options.out, 'slew.tsv')}")
    report.finish([f"{mode} {corner}" for mode in options.modes for corner in options.corners] + ["estimates"])


if __name__ == "__main__":
    main()
