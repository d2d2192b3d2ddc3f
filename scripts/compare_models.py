#!/usr/bin/env python3
import argparse
import re
import sys


def tables(path):
    """{(pin, arc, table): values} of every timing table of a Liberty model. An arc is named by
    its type, related pin and condition, and counted where a pin has several of one name."""
    with open(path) as handle:
        text = handle.read()
    templates = {}
    for name, body in re.findall(r"lu_table_template\((\w+)\) \{(.*?)\}", text, re.S):
        templates[name] = [float(value) for row in re.findall(r'index_\d\("([^"]*)"\)', body)
                           for value in row.split(",")]
    found = {}
    pins = re.split(r'\n    pin\("', text)
    if len(pins) < 2:
        raise RuntimeError(f"no pins in {path}")
    for block in pins[1:]:
        pin = block.split('"')[0]
        seen = {}
        for group in re.split(r"timing\(\) \{", block)[1:]:
            kind = re.search(r"timing_type : (\w+);", group)
            related = re.search(r'related_pin : "([^"]*)";', group)
            condition = re.search(r'sdf_cond : "([^"]*)";', group)
            label = "/".join((kind.group(1) if kind else "combinational", related.group(1) if related else "",
                              f"early:{condition.group(1)}" if condition else "late"))
            seen[label] = seen.get(label, 0) + 1
            label += f"#{seen[label]}"
            for table in re.finditer(r"(\w+)\((\w+)\) \{([^{}]*?)values\((.*?)\);", group, re.S):
                numbers = [float(value) for row in re.findall(r'"([^"]*)"', table.group(4)) for value in row.split(",")]
                if not numbers:
                    raise RuntimeError(f"{path}: an empty {table.group(1)} table on {pin} {label}")
                if table.group(2) != "scalar" and table.group(2) not in templates:
                    raise RuntimeError(f"{path}: {pin} {label} names the unknown template {table.group(2)}")
                # The template's indices lead the values, so a table on other indices differs.
                found[(pin, label, table.group(1))] = templates.get(table.group(2), []) + numbers
    return found


def main():
    parser = argparse.ArgumentParser(description="Two Liberty models of one cell, table by table")
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--tolerance", type=float, default=0.5, help="in the models' units (ps, and fF for load indices)")
    options = parser.parse_args()

    first, second = tables(options.first), tables(options.second)
    print(f"compare-models: {options.first} against {options.second}")
    missing = sorted(set(first) ^ set(second))
    for key in missing[:10]:
        print(f"  MISS {' '.join(key)} only in {options.first if key in first else options.second}")
    differences, resized = [], []
    for key in sorted(set(first) & set(second)):
        if len(first[key]) != len(second[key]):
            resized.append(key)
            continue
        differences.append((max(abs(a - b) for a, b in zip(first[key], second[key])), key))
    for key in resized[:10]:
        print(f"  MISS {' '.join(key)} has tables of different sizes")
    differences.sort(reverse=True)
    over = [entry for entry in differences if entry[0] > options.tolerance]
    for difference, key in over[:10]:
        print(f"  MISS {' '.join(key)} differs by {difference:.2f}")
    largest = differences[0][0] if differences else 0.0
    print(f"  {len(differences)} tables of one size in both, largest difference {largest:.2f}, "
          f"{len(over)} over {options.tolerance:g}, {len(resized)} of different sizes, {len(missing)} in one model alone")
    failed = bool(over or missing or resized or not differences)
    print(f"compare-models: {'FAIL' if failed else 'PASS'}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
