#!/usr/bin/env python3
import argparse
import csv
import glob
import os
import re
import shlex
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import chain_walk  # noqa: E402
from layout import Layout  # noqa: E402


def escaped(name):
    """A component name as DEF writes it."""
    return name.replace("[", "\\[").replace("]", "\\]")


def read(path):
    with open(path) as handle:
        return handle.read()


def write(path, text):
    with open(path, "w") as handle:
        handle.write(text)
    return path


def place_component(text, name, change):
    """Rewrites the placement of one component: change(x, y, orient) gives the new values."""
    pattern = re.compile(r"^(\s*- " + re.escape(escaped(name)) + r" \S+ \+ (?:PLACED|FIXED|FIRM) \( )(-?\d+) (-?\d+)( \) )(\S+)",
                         re.M)
    found = pattern.search(text)
    if not found:
        raise RuntimeError(f"no placed component {name}")
    x, y, orient = change(int(found.group(2)), int(found.group(3)), found.group(5))
    return text[:found.start()] + f"{found.group(1)}{x} {y}{found.group(4)}{orient}" + text[found.end():]


def place_pin(text, name, change):
    pattern = re.compile(r"^(\s*- " + re.escape(name) + r" \+ NET .*?\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \))",
                         re.M | re.S)
    found = pattern.search(text)
    if not found:
        raise RuntimeError(f"no placed pin {name}")
    x, y = change(int(found.group(2)), int(found.group(3)))
    return text[:found.start()] + f"{found.group(1)}{x} {y}{found.group(4)}" + text[found.end():]


class Faults:
    def __init__(self, options):
        self.options = options
        self.out = options.out
        self.results = []

    def path(self, name):
        return os.path.join(self.out, name)

    def expect(self, name, target, variables, wanted):
        """Runs a check target on a planted fault; it must fail, and say why in a line that matches wanted."""
        command = shlex.split(self.options.make) + [target] + [f"{key}={value}" for key, value in variables.items()]
        log = self.path(f"{name}.log")
        with open(log, "w") as handle:
            code = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, check=False).returncode
        lines = read(log).splitlines()
        reasons = [line.strip() for line in lines if re.search(wanted, line) and not line.strip().startswith("ok")]
        if code == 0:
            verdict = "PASSED THE FAULT"
        elif not reasons:
            verdict = "failed, but not on the planted fault"
        else:
            verdict = "fails as it must"
        self.results.append((name, target, verdict))
        print(f"{name:24s} {target:16s} {verdict}")
        for line in reasons[:2]:
            print(f"{'':41s}{line[:150]}")
        if verdict != "fails as it must":
            print(f"{'':41s}see {log}")

    # FLOORPLAN
    def floorplan(self):
        tile = read(self.options.tile_def)
        top = read(self.options.top_def)
        tile_level = {"LEVEL": "tile"}
        top_level = {"LEVEL": "top", "TILE_DEF": self.options.tile_def}

        tile_layout = Layout(self.options.tile_def)
        top_layout = Layout(self.options.top_def)

        # A pin is moved by the distance from its shape to the wrong edge.
        def to_edge(layout, name, edge):
            box = [min(shape[1][0] for shape in layout.pins[name]["shapes"]),
                   min(shape[1][1] for shape in layout.pins[name]["shapes"]),
                   max(shape[1][2] for shape in layout.pins[name]["shapes"]),
                   max(shape[1][3] for shape in layout.pins[name]["shapes"])]
            if edge == "south":
                step = (0, layout.die[1] - box[1])
            else:
                step = (layout.die[2] - box[2], 0)
            return lambda x, y: (x + round(step[0] * layout.dbu), y + round(step[1] * layout.dbu))

        planted = write(self.path("tile_pin_south.def"),
                        place_pin(tile, "bcast_valid", to_edge(tile_layout, "bcast_valid", "south")))
        self.expect("tile_pin_south", "check-floorplan", dict(tile_level, DEF=planted), r"bcast_valid on the south")

        rows = tile.split("\n")
        kept = [line for index, line in enumerate(rows) if not (line.startswith("ROW ") and index % 4 == 0)]
        planted = write(self.path("tile_rows_cut.def"), "\n".join(kept))
        self.expect("tile_utilization", "check-floorplan", dict(tile_level, DEF=planted), r"core .* window")

        order, _, _ = chain_walk(tile_layout, tile_layout.pins["scan_in[0]"]["net"])
        victim = escaped(order[len(order) // 2])
        planted = write(self.path("tile_chain_break.def"), tile.replace(f"( {victim} SI )", "", 1))
        self.expect("tile_chain_break", "check-floorplan", dict(tile_level, DEF=planted), r"break after")

        planted = write(self.path("tile_truncated.def"), tile[:len(tile) * 6 // 10])
        self.expect("tile_truncated", "check-floorplan", dict(tile_level, DEF=planted), r"no complete")

        planted = write(self.path("top_tile_turned.def"),
                        place_component(top, "u_tile_1", lambda x, y, orient: (x, y, "N")))
        self.expect("top_macro_turned", "check-floorplan", dict(top_level, DEF=planted), r"u_tile_1 \(north\) is R0")

        planted = write(self.path("top_pin_east.def"),
                        place_pin(top, "particle_valid", to_edge(top_layout, "particle_valid", "east")))
        self.expect("top_pin_east", "check-floorplan", dict(top_level, DEF=planted), r"particle_valid on the east")

        # A force data pin is moved south past its neighbour, out of bit order.
        step = round(2 * (top_layout.die[3] - top_layout.die[1]) / 112 * top_layout.dbu)
        planted = write(self.path("top_force_order.def"),
                        place_pin(top, "force_data[41]", lambda x, y: (x, y - step)))
        self.expect("top_force_order", "check-floorplan", dict(top_level, DEF=planted),
                    r"force_data\[41\] at .* not north")

        # The last data pin south of the band is moved 5 um north, into the band.
        planted = write(self.path("top_force_in_band.def"),
                        place_pin(top, "force_data[55]", lambda x, y: (x, y + round(5 * top_layout.dbu))))
        self.expect("top_force_in_band", "check-floorplan", dict(top_level, DEF=planted),
                    r"force_data\[55\] at .* inside the band")

        # One bit of the force output register is moved 3 um west of its site beside the pin.
        def output_flop(bit):
            return next(name for name in top_layout.components if name.startswith(f"u_force_out.out_q[{bit}]"))

        step = round(3 * top_layout.dbu)
        planted = write(self.path("top_force_output_moved.def"),
                        place_component(top, output_flop(60), lambda x, y, orient: (x - step, y, orient)))
        self.expect("top_force_output_far", "check-floorplan", dict(top_level, DEF=planted),
                    r"out_q\[60\] at .* from force_data\[60\]")

        # Two neighbouring bits of the force output register trade rows.
        low = top_layout.components[output_flop(40)]
        high = top_layout.components[output_flop(41)]
        swapped = place_component(top, output_flop(40),
                                  lambda x, y, orient: (x, round(high.y * top_layout.dbu), orient))
        swapped = place_component(swapped, output_flop(41),
                                  lambda x, y, orient: (x, round(low.y * top_layout.dbu), orient))
        planted = write(self.path("top_force_output_order.def"), swapped)
        self.expect("top_force_output_order", "check-floorplan", dict(top_level, DEF=planted),
                    r"out_q\[41\] at y .* not north")

        planted = write(self.path("top_sram_off_edge.def"),
                        place_component(top, "u_sram_sf.u_ram", lambda x, y, orient: (x + 2160, y, orient)))
        self.expect("top_sram_off_edge", "check-floorplan", dict(top_level, DEF=planted), r"u_sram_sf.*flush")

        shifted = top
        for index in range(8, 16):
            shifted = place_component(shifted, f"u_tile_{index}", lambda x, y, orient: (x + 8000, y, orient))
        planted = write(self.path("top_wide_channel.def"), shifted)
        self.expect("top_wide_channel", "check-floorplan", dict(top_level, DEF=planted), r"channels between")

        layout = top_layout
        sram = layout.components["u_sram_coef.u_ram"]
        cell = next(name for name, component in layout.components.items()
                    if component.master.startswith("INVx1_") and component.placed)
        dbu = layout.dbu
        planted = write(self.path("top_cell_in_keepout.def"), place_component(
            top, cell, lambda x, y, orient: (int(round((sram.x - 0.5) * dbu)), int(round(sram.y * dbu)), orient)))
        self.expect("top_cell_in_keepout", "check-floorplan", dict(top_level, DEF=planted), r"inside the keep-out")

        # The first stage of a synchronizer is made to end its chain's top segment: its
        # successor and the tile input swap places.
        stage = next(name for name in layout.components if re.search(r"u_sync_\w+\.stage1_q", name))
        swapped = None
        for chain in range(32):
            order, entries, _ = chain_walk(layout, layout.pins[f"scan_in[{chain}]"]["net"], "kse_tile")
            if stage in order:
                successor = order[order.index(stage) + 1]
                _, tile_name, tile_pin = entries[0]
                first = f"( {escaped(successor)} SI )"
                second = f"( {tile_name} {tile_pin} )"
                swapped = top.replace(first, "@@", 1).replace(second, first, 1).replace("@@", second, 1)
                break
        if swapped is None:
            raise RuntimeError(f"{stage} is on no chain")
        planted = write(self.path("top_sync_end.def"), swapped)
        self.expect("top_sync_at_chain_end", "check-floorplan", dict(top_level, DEF=planted), r"ends a chain")

        flow = self.path("flow_top")
        shutil.rmtree(flow, ignore_errors=True)
        os.makedirs(flow)
        for script in glob.glob("flow/kse_top/*.tcl"):
            script = shutil.copy(script, flow)
            text = read(script)
            text = re.sub(r"-signal M2-M7", "-signal M2-M8", text)
            write(script, re.sub(r"^(\s*set route_layers) M2-M7", r"\1 M2-M8", text, flags=re.M))
        self.expect("top_flow_layers", "check-floorplan", dict(top_level, DEF=self.options.top_def, FLOORPLAN_FLOW=flow),
                    r"signal layers M2-M8")

        tile_box = layout.components["u_tile_0"]
        y = int(round((tile_box.y + 40) * dbu))
        x1 = int(round((tile_box.x + 10) * dbu))
        net = next(name for name, entry in layout.nets.items()
                   if entry["use"] == "SIGNAL" and re.fullmatch(r"_\d+_", name))
        wire = f"M4 ( {x1} {y} ) ( {x1 + 30000} * )"
        routed = re.sub(r"^(\s*- " + re.escape(net) + r" .*?)(\+ USE SIGNAL ;)",
                        lambda found: f"{found.group(1)}+ ROUTED {wire} {found.group(2)}",
                        top, count=1, flags=re.M)
        # A routed DEF, such as a final one, gets the piece ahead of the net's own wires.
        if routed == top:
            routed = re.sub(r"^(\s*- " + re.escape(net) + r" [^;]*?\+ USE SIGNAL\s*\+ ROUTED )",
                            lambda found: f"{found.group(1)}{wire}\n      NEW ", top, count=1, flags=re.M)
        if routed == top:
            raise RuntimeError(f"no wire could be added to net {net}")
        planted = write(self.path("top_wire_over_tile.def"), routed)
        self.expect("top_wire_over_tile", "check-floorplan", dict(top_level, DEF=planted), r"over the tiles")

    # SLICES
    def slices(self):
        text = read(self.options.slice_def)
        with open(self.options.tile_sites, newline="") as handle:
            sites = list(csv.DictReader(handle, delimiter="\t"))
        moved = sites[len(sites) // 3]["register"]
        planted = write(self.path("slice_moved.def"),
                        place_component(text, moved, lambda x, y, orient: (x + 3000, y, orient)))
        self.expect("slice_moved_3um", "check-slices", {"DEF": planted}, r"more than 2 um")

        first, second = [row for row in sites if row["lane"] == "1" and row["column"] == "re_acc_q"
                         and row["bit"] in ("20", "21")]
        spots = {}
        for row in (first, second):
            found = re.search(r"^\s*- " + re.escape(escaped(row["register"])) + r" \S+ \+ \w+ \( (-?\d+) (-?\d+) \)",
                              text, re.M)
            spots[row["register"]] = (int(found.group(1)), int(found.group(2)))
        swapped = place_component(text, first["register"], lambda x, y, orient: (x, spots[second["register"]][1], orient))
        swapped = place_component(swapped, second["register"], lambda x, y, orient: (x, spots[first["register"]][1], orient))
        planted = write(self.path("slice_bits_swapped.def"), swapped)
        self.expect("slice_bit_order", "check-slices", {"DEF": planted}, r"not above bit")

    # VT
    def vt(self):
        netlist = read(self.options.tile_netlist)
        count = [0]

        def heavier(found):
            count[0] += 1
            return found.group(0).replace("_ASAP7_75t_L", "_ASAP7_75t_SL") if count[0] % 3 == 0 else found.group(0)

        planted = write(self.path("tile_slvt_heavy.v"),
                        re.sub(r"^\s*[A-Za-z0-9]+_ASAP7_75t_L\s", heavier, netlist, flags=re.M))
        self.expect("tile_slvt_heavy", "check-vt", {"VT_INPUTS": planted}, r"SLVT .* at most 25%")

        top = read(self.options.top_def)
        count[0] = 0
        planted = write(self.path("top_slvt_heavy.def"),
                        re.sub(r"^(\s*- \S+ )([A-Za-z0-9]+_ASAP7_75t_L) ", heavier, top, flags=re.M))
        self.expect("top_slvt_heavy", "check-vt", {"VT_INPUTS": planted}, r"SLVT .* at most 25%")

    # CLOCKS
    def clocks(self):
        tile = read(self.options.clock_tile_def)
        weak = re.sub(r"^(\s*- clkbuf\S* )BUF\S+", r"\1HB1xp67_ASAP7_75t_L", tile, flags=re.M)
        planted = write(self.path("tile_weak_clock_tree.def"), weak)
        quick = {"CLOCK_MODES": "func", "CLOCK_CORNERS": "slow"}
        self.expect("clock_tree_weak", "check-clocks", dict(quick, CLOCK_TILE_DEF=planted), r"insertion|skew")

        limited = read("constraints/kse_top.func.sdc") + "\nset_max_transition 10 -clock_path [all_clocks]\n"
        planted = write(self.path("top_clock_slew_limit.sdc"), limited)
        self.expect("clock_slew_limit", "check-clocks", dict(quick, CLOCK_TOP_SDC_func=planted), r"over 10 ps")

        unlimited = re.sub(r"^\s*set_max_transition\s.*-clock_path.*$", "", read("constraints/kse_tile.func.sdc"),
                           flags=re.M)
        planted = write(self.path("tile_no_clock_slew_limit.sdc"), unlimited)
        self.expect("clock_slew_unlimited", "check-clocks", dict(quick, CLOCK_TILE_SDC_func=planted),
                    r"tile: the constraints set no clock-path slew limit")

        # The clock buffer with the most loads is cut down to the smallest buffer of the kit.
        nets = []
        for net in tile[tile.index("\nNETS "):].split("\n    - ")[1:]:
            connections = net.split(" + ")[0]
            driver = re.search(r"\( (\S+) Y \)", connections)
            if "+ USE CLOCK" in net and driver:
                nets.append((connections.count("( ") - 1, driver.group(1)))
        if not nets:
            raise RuntimeError("no clock net of the tile is driven by a buffer")
        loads, driver = max(nets)
        buffer = re.search(r"^\s*- " + re.escape(driver) + r" (BUF\S+) ", tile, flags=re.M)
        if not buffer:
            raise RuntimeError(f"the clock net driver {driver} is no buffer")
        weak = tile.replace(buffer.group(0), buffer.group(0).replace(buffer.group(1), "HB1xp67_ASAP7_75t_L"), 1)
        planted = write(self.path("tile_weak_clock_buffer.def"), weak)
        self.expect("clock_buffer_slew", "check-clocks", dict(quick, CLOCK_TILE_DEF=planted),
                    r"tile: worst clock slew .* [1-9]\d* pins over")

        # One register's clock pin is taken off its net, so no slew reaches it.
        register = re.search(r"\( (\S+) CLK \)", tile[tile.index("\nNETS "):])
        if not register:
            raise RuntimeError("no register clock pin on a net of the tile")
        opened = tile[:tile.index("\nNETS ")] + tile[tile.index("\nNETS "):].replace(register.group(0), "", 1)
        planted = write(self.path("tile_clock_pin_open.def"), opened)
        self.expect("clock_pin_unread", "check-clocks", dict(quick, CLOCK_TILE_DEF=planted), r"tile: slew read at .*none at")

    # FLAT TIMING
    def flat(self):
        text = read("constraints/kse_top.func.sdc")
        planted = write(self.path("top_fast_clock.sdc"),
                        re.sub(r"(create_clock -name core_clk -period) 833", r"\1 400", text))
        self.expect("flat_short_period", "check-flat",
                    {"FLAT_MODES": "func", "FLAT_CORNERS": "slow", "FLAT_SDC_func": planted}, r"setup WNS")


def main():
    parser = argparse.ArgumentParser(description="Plants one fault at a time and runs the check that must catch it")
    parser.add_argument("--out", required=True)
    parser.add_argument("--make", required=True)
    parser.add_argument("--tile-def", required=True, help="a placed or final tile DEF")
    parser.add_argument("--top-def", required=True, help="the top's placed DEF")
    parser.add_argument("--slice-def", required=True)
    parser.add_argument("--tile-sites", required=True)
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--clock-tile-def", required=True, help="a tile DEF with its clock tree")
    parser.add_argument("--only", nargs="+", default=["floorplan", "slices", "vt", "clocks", "flat"])
    options = parser.parse_args()

    os.makedirs(options.out, exist_ok=True)
    faults = Faults(options)
    for group in options.only:
        try:
            getattr(faults, group)()
        except Exception as error:
            faults.results.append((group, "", f"could not be planted: {error}"))
            print(f"{group:24s} {'':16s} could not be planted: {error}")

    missed = [entry for entry in faults.results if entry[2] != "fails as it must"]
    print()
    if missed:
        print(f"check-faults: FAIL ({len(missed)} of {len(faults.results)} faults not caught)")
        sys.exit(1)
    print(f"check-faults: PASS (every check failed on each of its {len(faults.results)} planted faults)")


if __name__ == "__main__":
    main()
