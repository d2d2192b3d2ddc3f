#!/usr/bin/env python3
import argparse
import hashlib
import os
import subprocess
import sys

HEADER = ("file", "bytes", "sha256", "made_by", "from")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def checkout():
    """The commit of the checkout, and whether it is clean. New files count as changes, ignored ones do not."""
    try:
        commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
        changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=all"], capture_output=True,
                                 text=True, check=True).stdout.splitlines()
    except (OSError, subprocess.CalledProcessError) as error:
        sys.exit(f"manifest: the checkout's commit could not be read ({error})")
    if not changed:
        return f"{commit}, clean checkout"
    paths = [line[3:] for line in changed]
    listed = ", ".join(paths[:6]) + (f" and {len(paths) - 6} more" if len(paths) > 6 else "")
    return f"{commit} with local changes ({listed})"


def main():
    parser = argparse.ArgumentParser(description="Manifest of the hand-off folder")
    parser.add_argument("--folder", required=True)
    parser.add_argument("--expected", required=True, help="name, make target and source of each expected file")
    parser.add_argument("--out", required=True)
    parser.add_argument("--target", default="handoff", help="the make target that builds the folder")
    options = parser.parse_args()

    expected = {}
    with open(options.expected) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3 or not all(fields):
                sys.exit(f"manifest: {options.expected} line {number} is not name, target and source")
            expected[fields[0]] = fields[1:]
    if not expected:
        sys.exit(f"manifest: {options.expected} lists no files")

    name = os.path.basename(options.out)
    present = sorted(entry for entry in os.listdir(options.folder)
                     if entry != name and os.path.isfile(os.path.join(options.folder, entry)))
    missing = sorted(set(expected) - set(present))
    unknown = sorted(set(present) - set(expected))
    for entry in missing:
        print(f"manifest: MISS {entry} is expected and missing from {options.folder}")
    for entry in unknown:
        print(f"manifest: MISS {entry} in {options.folder} is made by no hand-off rule")
    if missing or unknown:
        sys.exit(f"manifest: FAIL ({len(missing)} missing, {len(unknown)} unknown)")

    rows = []
    for entry in present:
        path = os.path.join(options.folder, entry)
        rows.append((entry, str(os.path.getsize(path)), sha256(path), *expected[entry]))
    with open(options.out + ".new", "w") as handle:
        handle.write(f"# make {options.target} into {options.folder} at {checkout()}, written by scripts/manifest.py\n")
        handle.write("\t".join(HEADER) + "\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")
    os.replace(options.out + ".new", options.out)
    print(f"manifest: {len(rows)} files in {options.out}")


if __name__ == "__main__":
    main()
