#!/usr/bin/env python3
import argparse
import hashlib
import sys

BGNLIB = 0x01
BGNSTR = 0x05


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def undated_sha256(path):
    """The GDSII stream's hash with the dates of BGNLIB and BGNSTR set to zero."""
    data = bytearray(open(path, "rb").read())
    position = 0
    records = 0
    while position + 4 <= len(data):
        length = int.from_bytes(data[position:position + 2], "big")
        if length < 4:
            break
        if data[position + 2] in (BGNLIB, BGNSTR):
            data[position + 4:position + length] = bytes(length - 4)
            records += 1
        position += length
    return hashlib.sha256(data).hexdigest(), records


def main():
    parser = argparse.ArgumentParser(description="The ECO's start against the release's hand-off manifest")
    parser.add_argument("--manifest", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--gds-undated", required=True, help="sha256 of the release's GDS with its dates zeroed")
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    expected = {}
    for line in open(options.manifest):
        fields = line.rstrip("\n").split("\t")
        if len(fields) >= 3 and not line.startswith("#"):
            expected[fields[0]] = fields[2]

    lines, failures = [], []
    for entry, path in (("kse_top.def", options.def_file), ("kse_top.v", options.netlist)):
        found = sha256(path)
        same = found == expected.get(entry)
        lines.append(f"{entry}\t{path}\t{found}\t{'match' if same else 'DIFFERS'}")
        if not same:
            failures.append(entry)

    # The merge writes the date of the run into the GDS, so only the undated stream can match.
    found = sha256(options.gds)
    undated, records = undated_sha256(options.gds)
    lines.append(f"kse_top.gds\t{options.gds}\t{found}\t{'match' if found == expected.get('kse_top.gds') else 'differs'}")
    same = undated == options.gds_undated
    lines.append(f"kse_top.gds undated\t{records} date records zeroed\t{undated}\t{'match' if same else 'DIFFERS'}")
    if not same:
        failures.append("kse_top.gds undated")

    with open(options.report, "w") as handle:
        handle.write(f"manifest {options.manifest}\n")
        handle.write("\n".join(lines) + "\n")
        handle.write(f"base {'FAIL: ' + ' '.join(failures) if failures else 'PASS'}\n")
    print("\n".join(lines))
    if failures:
        print(f"base-check: FAIL ({' '.join(failures)})")
        sys.exit(1)
    print("base-check: PASS")


if __name__ == "__main__":
    main()
