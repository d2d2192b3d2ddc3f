#!/usr/bin/env python3
import argparse
import os
import sys

MODES = ("func", "shift")
CORNERS = ("ss", "ff")


def read_table(path):
    if not os.path.isfile(path):
        sys.exit(f"slack: {path} is missing")
    figures = {}
    lines = open(path).read().splitlines()
    if not lines or lines[-1] != "end":
        sys.exit(f"slack: {path} is not complete")
    for line in lines[1:-1]:
        fields = line.split("\t")
        figures[fields[0]] = fields[1]
    for name in ("setup_wns", "hold_wns"):
        if name not in figures:
            sys.exit(f"slack: {path} has no {name}")
    return figures


def main():
    parser = argparse.ArgumentParser(description="Slack of the start and of the patched layout by mode and corner")
    parser.add_argument("--before", required=True, help="reports folder of the start's timing sessions")
    parser.add_argument("--after", required=True, help="reports folder of the patched layout's sessions")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    rows = []
    failures = []
    for mode in MODES:
        for corner in CORNERS:
            before = read_table(os.path.join(options.before, f"6_timing_{mode}_{corner}.tsv"))
            after = read_table(os.path.join(options.after, f"6_timing_{mode}_{corner}.tsv"))
            values = [float(table[name]) for name in ("setup_wns", "hold_wns") for table in (before, after)]
            rows.append((mode, corner.upper(), *values))
            # Setup is signed off at SS and hold at FF.
            if corner == "ss" and values[1] < 0:
                failures.append(f"setup {mode} SS {values[1]:.1f} ps")
            if corner == "ff" and values[3] < 0:
                failures.append(f"hold {mode} FF {values[3]:.1f} ps")
    with open(options.out, "w") as handle:
        handle.write("mode\tcorner\tsetup before\tsetup after\thold before\thold after\n")
        for row in rows:
            handle.write("%s\t%s\t%.1f\t%.1f\t%.1f\t%.1f\n" % row)
        handle.write(f"timing {'FAIL: ' + ', '.join(failures) if failures else 'PASS'}\n")
    print(open(options.out).read(), end="")
    if failures:
        sys.exit(1)


if __name__ == "__main__":
    main()
