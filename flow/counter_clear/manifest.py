#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "run_counters"))
from base_check import sha256, undated_sha256  # noqa: E402

HEADER = ("file", "bytes", "sha256", "made_by", "from")
UNDATED = "kse_top.gds undated"


def commit():
    try:
        head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
        changes = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True, check=True).stdout
    except (OSError, subprocess.CalledProcessError) as error:
        sys.exit(f"manifest: the checkout's commit could not be read ({error})")
    return head + (" with local changes" if changes.strip() else ", clean checkout")


def write(options):
    rows = []
    for entry in options.files:
        name, target, path = entry.split("=", 2)
        path = os.path.join(options.folder, path)
        if not os.path.isfile(path):
            sys.exit(f"manifest: {path} is missing")
        rows.append((name, str(os.path.getsize(path)), sha256(path), target, path))
        if name == "kse_top.gds":
            undated, records = undated_sha256(path)
            rows.append((UNDATED, str(records), undated, target, f"{path}, BGNLIB and BGNSTR dates zeroed"))
    with open(options.out + ".new", "w") as handle:
        handle.write(f"# make {options.target} from {options.folder} at {commit()}, written by "
                     f"flow/counter_clear/manifest.py\n")
        handle.write("\t".join(HEADER) + "\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")
    os.replace(options.out + ".new", options.out)
    print(f"manifest: {len(rows)} rows in {options.out}")


def check(options):
    expected = {}
    for line in open(options.manifest):
        fields = line.rstrip("\n").split("\t")
        if len(fields) >= 3 and not line.startswith("#"):
            expected[fields[0]] = fields[2]
    failures = []
    lines = []
    for entry in options.files:
        name, path = entry.split("=", 1)
        found = sha256(path) if os.path.isfile(path) else "missing"
        same = found == expected.get(name)
        lines.append(f"{name}\t{path}\t{found}\t{'match' if same else 'DIFFERS'}")
        if not same:
            failures.append(name)
    with open(options.report, "a") as handle:
        handle.write("\n".join(lines) + "\n")
        handle.write(f"tables {'FAIL: ' + ' '.join(failures) if failures else 'PASS'}\n")
    print("\n".join(lines))
    if failures:
        print(f"manifest: FAIL ({' '.join(failures)})")
        sys.exit(1)
    print("manifest: PASS")


def main():
    parser = argparse.ArgumentParser(description="Manifest of the grade top's final files, which the ECO starts from")
    parser.add_argument("step", choices=["write", "check"])
    parser.add_argument("--files", nargs="+", required=True, help="NAME=TARGET=FILE of the folder to write, NAME=PATH to check")
    parser.add_argument("--folder", help="the build folder that the rows come from")
    parser.add_argument("--target", default="clear-manifest")
    parser.add_argument("--out")
    parser.add_argument("--manifest")
    parser.add_argument("--report")
    options = parser.parse_args()
    if options.step == "write":
        write(options)
    else:
        check(options)


if __name__ == "__main__":
    main()
