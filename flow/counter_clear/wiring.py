#!/usr/bin/env python3
import argparse
import os
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout  # noqa: E402

LOWER_MASKS = ["M1", "M2", "M3", "M4", "V1", "V2", "V3"]
UPPER_MASKS = ["M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8"]


def fail(message):
    print(f"wiring: FAIL, {message}")
    sys.exit(1)


def outside_nets(design):
    """Every line of the file but the entries of the NETS section and its count line."""
    start, end = design.sections["NETS"]
    lines = design.lines[:start] + design.lines[end:]
    return [line for line in lines if not line.startswith("#")]


def changed_nets(base, edit):
    """Nets whose pins differ between two files, and nets of one file alone."""
    changed = {}
    for name in sorted(set(base.nets) | set(edit.nets)):
        before = base.nets.get(name)
        after = edit.nets.get(name)
        if before is None:
            changed[name] = ("new", [], after.pins)
        elif after is None:
            changed[name] = ("gone", before.pins, [])
        elif sorted(before.pins) != sorted(after.pins):
            changed[name] = ("pins", [pin for pin in before.pins if pin not in after.pins],
                             [pin for pin in after.pins if pin not in before.pins])
    return changed


def header_of(net):
    """The entry's lines up to its wiring, closed where the wiring began."""
    lines = []
    for line in net.lines:
        if "+ ROUTED" in line or "+ FIXED" in line or "+ COVER" in line:
            break
        lines.append(line)
    text = lines[-1].rstrip("\n").rstrip()
    if text.endswith(";"):
        return lines
    return lines[:-1] + [text + " ;\n"]


def replace_nets(design, entries):
    """The file's lines with the given net entries replaced (name -> lines) or added at the end."""
    start, end = design.sections["NETS"]
    output = design.lines[:start + 1]
    for name in design.net_order:
        output.extend(entries.get(name, design.nets[name].lines))
    added = [name for name in entries if name not in design.nets]
    for name in sorted(added):
        output.extend(entries[name])
    output.extend(design.lines[end:])
    count = len(design.net_order) + len(added)
    output[start] = f"NETS {count} ;\n"
    return output


def prepare(options, technology):
    base = layout.Design(options.base)
    edit = layout.Design(options.edit)
    if outside_nets(base) != outside_nets(edit):
        fail(f"{options.edit} differs from {options.base} outside the nets")
    changed = changed_nets(base, edit)
    if not changed:
        fail("the edit changed no net")
    for name in set(base.nets) & set(edit.nets):
        if name not in changed and base.nets[name].lines != edit.nets[name].lines:
            fail(f"net {name} differs between the base and the edit, but its pins do not")

    entries = {}
    kept_entries = {}
    routed = []
    trimmed = []
    branches = []
    rows = []
    for name, (kind, lost, gained) in changed.items():
        if kind == "gone":
            fail(f"net {name} is gone from the edit")
        before = base.nets.get(name)
        upper = before is not None and bool(layout.net_layers(technology, base, before) & layout.UPPER_LAYERS)
        if not upper:
            entries[name] = header_of(edit.nets[name])
            routed.append(name)
            rows.append((name, "routed", len(lost), len(gained), 0))
            continue

        # Its shapes on M5 and above must stay. The wiring that served its lost pins alone
        # goes, and its gained pins get a branch of their own, routed to the middle of one of
        # its segments, which stands apart from the rest of the net while the branch is routed.
        kept = [pin for pin in before.pins if pin not in lost]
        removed, patches = [], []
        if lost:
            removed, problems, patches = layout.trim(technology, base, before, kept, lost)
            if problems:
                fail(f"net {name} can't be trimmed: {'; '.join(problems)}")
        order = [index for index, _, _ in before.statements()]
        numbers = {order.index(index) for index in removed}
        kept_entries[name] = drop_statements(edit.nets[name], numbers, patches)
        entries[name] = kept_entries[name]
        if gained:
            targets = []
            for inst, pin in gained:
                shapes = layout.pin_shapes(technology, edit, inst, pin)
                targets.append(((shapes[0][1] + shapes[0][3]) / 2, (shapes[0][2] + shapes[0][4]) / 2))
            anchor = layout.branch_anchor(technology, base, before, targets, skip=set(removed))
            if anchor is None:
                fail(f"net {name} has shapes on M5 or above and no segment on M2 to M4 to branch from")
            index, layer, middle, ends = anchor
            words = before.lines[index].split()
            x, y = int(words[words.index("(") + 1]), int(words[words.index("(") + 2])
            ends_text = [f"{layer} ( {x} {y} ) RECT ( {a1 - x} {b1 - y} {a2 - x} {b2 - y} )" for _, a1, b1, a2, b2 in ends]
            split = drop_statements(edit.nets[name], numbers | {order.index(index)}, patches + ends_text)
            entries[name] = split
            branch = f"{name}_branch"
            branches.append((name, branch, layer, middle[1:], gained))
            routed.append(branch)
        trimmed.append(name)
        rows.append((name, "held" + (", trimmed" if lost else "") + (", branched" if gained else ""),
                     len(lost), len(gained), len(removed)))

    with open(options.out, "w") as handle:
        handle.writelines(replace_nets(edit, entries))
    with open(options.kept, "w") as handle:
        handle.writelines(replace_nets(edit, {**{name: header_of(edit.nets[name]) for name in routed
                                                 if name in edit.nets}, **kept_entries}))
    with open(options.routed_list, "w") as handle:
        handle.write("\n".join(routed) + "\n")
    with open(options.branches, "w") as handle:
        for name, branch, layer, box, gained in branches:
            handle.write("\t".join([name, branch, layer, " ".join(str(value) for value in box),
                                    " ".join(f"{inst}/{pin}" for inst, pin in gained)]) + "\n")
    with open(options.report, "w") as handle:
        handle.write("net\tkind\tpins lost\tpins gained\tstatements removed\n")
        for row in rows:
            handle.write("\t".join(str(value) for value in row) + "\n")
    print(f"wiring: {len(routed) - len(branches)} nets to route within M1 to M4, {len(trimmed)} nets held, "
          f"{len(branches)} of them with a branch")


def drop_statements(net, numbers, patches):
    """The entry without its wiring statements of the given numbers, the rest kept as written, and
    the given patches added at its end."""
    statements = net.statements()
    dropped = {statements[number][0] for number in numbers}
    kept = [index for index, _, _ in statements if index not in dropped]
    if not kept:
        return header_of(net)
    # Written as the layout tool writes it: a patch ends in a space, and the entry's last
    # line takes " ;".
    lines = []
    for index, line in enumerate(net.lines):
        if index in dropped:
            continue
        if index == kept[0] and "+ ROUTED" not in line:
            line = line.replace("NEW ", "+ ROUTED ", 1)
        if line.endswith(" ;\n"):
            line = line[:-3] + "\n"
        lines.append(line)
    lines.extend(f"      NEW {patch} \n" for patch in patches)
    lines[-1] = lines[-1].rstrip("\n") + " ;\n"
    return lines


def merge(options, technology):
    kept = layout.Design(options.edit)
    routed = layout.Design(options.routed)
    names = [line.strip() for line in open(options.routed_list) if line.strip()]
    branches = {}
    for line in open(options.branches):
        fields = line.rstrip("\n").split("\t")
        if len(fields) == 5:
            box = tuple(int(value) for value in fields[3].split())
            branches[fields[1]] = (fields[0], fields[2], box)
    entries = {}
    for name in names:
        net = routed.nets.get(name)
        if net is None:
            fail(f"net {name} is not in the routed file")
        if not net.statements() and len(net.pins) > 1:
            fail(f"net {name} has no wiring in the routed file")
        if name in branches:
            parent, layer, (x1, y1, x2, y2) = branches[name]
            lines = list(entries.get(parent, kept.nets[parent].lines))
            lines[-1] = lines[-1][:-3] + "\n" if lines[-1].endswith(" ;\n") else lines[-1]
            # Wires and patches that the router laid on the branch's pin lie on the held
            # segment, which stays whole, so they are left out. Overlapping it they would make
            # joints of metal alone.
            for index, statement_layer, rest in net.statements():
                shapes = layout.statement_shapes(technology, routed, statement_layer, rest)
                if all(shape[0] == layer and x1 <= shape[1] and y1 <= shape[2] and shape[3] <= x2 and shape[4] <= y2
                       for shape in shapes):
                    continue
                lines.append(net.lines[index].replace("+ ROUTED ", "NEW ", 1).replace(" ;\n", "\n"))
            if not net.lines[net.statements()[-1][0]].rstrip().endswith(";"):
                fail(f"the routed branch {name} does not end its entry")
            lines[-1] = lines[-1].rstrip("\n").rstrip() + " ;\n"
            entries[parent] = lines
            continue
        if sorted(net.pins) != sorted(kept.nets[name].pins):
            fail(f"net {name} has other pins in the routed file")
        entries[name] = net.lines
    with open(options.out, "w") as handle:
        handle.writelines(replace_nets(kept, entries))
    print(f"wiring: {len(entries)} nets spliced into {options.out}")


def shapes_by_layer(technology, design, nets):
    found = defaultdict(Counter)
    for name in nets:
        net = design.nets[name]
        for _, layer, rest in net.statements():
            for shape in layout.statement_shapes(technology, design, layer, rest):
                found[name][shape] += 1
    return found


def check(options, technology):
    base = layout.Design(options.base)
    final = layout.Design(options.final)
    problems = []
    if outside_nets(base) != outside_nets(final):
        problems.append("the file differs from the start outside the nets (cells, pins, special nets or fill)")
    changed = changed_nets(base, final)
    same = 0
    for name in base.net_order:
        if name in changed or name not in final.nets:
            continue
        if base.nets[name].lines != final.nets[name].lines:
            problems.append(f"net {name}, which the patch does not touch, has other wiring")
        else:
            same += 1
    names = sorted(changed)
    before = shapes_by_layer(technology, base, [name for name in names if name in base.nets])
    after = shapes_by_layer(technology, final, [name for name in names if name in final.nets])
    masks = Counter()
    for name in names:
        difference = (before.get(name, Counter()) - after.get(name, Counter())) + \
            (after.get(name, Counter()) - before.get(name, Counter()))
        for shape in difference.elements():
            masks[shape[0]] += 1
            if shape[0] in UPPER_MASKS or shape[0] not in LOWER_MASKS:
                problems.append(f"net {name} changes a shape on {shape[0]}: {shape[1:]}")
    with open(options.report, "w") as handle:
        handle.write(f"start {options.base}\nfinal {options.final}\n")
        handle.write(f"nets unchanged, wiring byte-identical: {same}\n")
        handle.write(f"nets changed by the patch: {len(names)}\n\n")
        handle.write("mask\tshapes changed\n")
        for mask in LOWER_MASKS + UPPER_MASKS:
            handle.write(f"{mask}\t{masks[mask]}\n")
        handle.write(f"\nmasks changed: {' '.join(mask for mask in LOWER_MASKS + UPPER_MASKS if masks[mask]) or 'none'}\n")
        for problem in problems[:50]:
            handle.write(f"problem: {problem}\n")
        handle.write(f"wiring {'FAIL' if problems else 'PASS'}\n")
    print(f"wiring: {same} nets unchanged, {len(names)} changed; masks changed: "
          f"{' '.join(mask for mask in LOWER_MASKS + UPPER_MASKS if masks[mask]) or 'none'}")
    if problems:
        for problem in problems[:10]:
            print(f"wiring: {problem}")
        fail(f"{len(problems)} problems")
    print("wiring: PASS")


def main():
    parser = argparse.ArgumentParser(description="Metal-only wiring of the patch: prepare, splice and check")
    parser.add_argument("step", choices=["prepare", "merge", "check"])
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--base", help="the start's DEF")
    parser.add_argument("--edit", help="the edited DEF (prepare), or the kept one (merge)")
    parser.add_argument("--routed", help="the scratch session's DEF")
    parser.add_argument("--routed-list", help="the nets that the scratch session routes")
    parser.add_argument("--branches", help="the branches of held nets that the scratch session routes")
    parser.add_argument("--kept", help="the edited DEF with the held nets' final wiring, which the merge starts from")
    parser.add_argument("--final", help="the DEF to check")
    parser.add_argument("--out")
    parser.add_argument("--report")
    options = parser.parse_args()
    technology = layout.Technology(options.lefs)
    if options.step == "prepare":
        prepare(options, technology)
    elif options.step == "merge":
        merge(options, technology)
    else:
        check(options, technology)


if __name__ == "__main__":
    main()
