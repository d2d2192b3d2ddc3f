import re
from collections import defaultdict

UPPER_LAYERS = {f"M{index}" for index in range(5, 10)} | {f"V{index}" for index in range(4, 9)}
ROUTE_KEYWORDS = ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD")
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)")


# LEF
class Technology:
    def __init__(self, paths):
        self.units = 1000
        self.width = {}          # metal layer -> default width, dbu
        self.kind = {}           # layer -> ROUTING or CUT
        self.order = []          # layers bottom up
        self.vias = {}           # via -> [(layer, x1, y1, x2, y2)]
        self.macros = {}         # macro -> (width, height, {pin: [(layer, box)]})
        for path in paths:
            self.read(path)

    def dbu(self, text):
        return int(round(float(text) * self.units))

    def read(self, path):
        layer = via = macro = pin = None
        in_port = False
        current_layer = None
        for line in open(path):
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            head = words[0]
            if head == "LAYER" and macro is None and via is None and len(words) == 2:
                layer = words[1]
                if layer not in self.order:
                    self.order.append(layer)
                continue
            if layer is not None:
                if head == "TYPE":
                    self.kind[layer] = words[1]
                elif head == "WIDTH" and layer not in self.width:
                    self.width[layer] = self.dbu(words[1])
                elif head == "END" and len(words) > 1 and words[1] == layer:
                    layer = None
                continue
            if head == "VIA" and macro is None:
                via = words[1]
                self.vias[via] = []
                continue
            if via is not None:
                if head == "LAYER":
                    current_layer = words[1]
                elif head == "RECT":
                    x1, y1, x2, y2 = (self.dbu(value) for value in words[1:5])
                    self.vias[via].append((current_layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
                elif head == "END" and len(words) > 1 and words[1] == via:
                    via = None
                continue
            if head == "MACRO":
                macro = words[1]
                self.macros[macro] = [0, 0, defaultdict(list)]
                continue
            if macro is None:
                continue
            if head == "SIZE":
                self.macros[macro][0] = self.dbu(words[1])
                self.macros[macro][1] = self.dbu(words[3])
            elif head == "PIN":
                pin = words[1]
            elif head == "PORT":
                in_port = True
            elif head == "LAYER" and in_port and pin is not None:
                current_layer = words[1]
            elif head == "RECT" and in_port and pin is not None:
                numbers = [word for word in words[1:] if re.match(r"^-?[\d.]+$", word)][-4:]
                x1, y1, x2, y2 = (self.dbu(value) for value in numbers)
                self.macros[macro][2][pin].append((current_layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            elif head == "END":
                if len(words) == 1:
                    in_port = False
                elif words[1] == pin:
                    pin = None
                    in_port = False
                elif words[1] == macro:
                    macro = None

    def is_cut(self, layer):
        return self.kind.get(layer) == "CUT"


# DEF
def plain(name):
    """A DEF name as the netlist writes it: brackets inside an escaped name lose their backslash."""
    return name.replace("\\[", "[").replace("\\]", "]")


class Net:
    def __init__(self, name, lines, start):
        self.name = name
        self.lines = lines          # the entry's lines, newline included
        self.start = start          # index of its first line in the file
        header = []
        for line in lines:
            header.append(line)
            if "+" in line or line.rstrip().endswith(";"):
                break
        text = " ".join(header).split("+")[0]
        self.pins = [(plain(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text)]

    def statements(self):
        """The wiring lines: (index into lines, layer, rest of the statement)."""
        found = []
        for index, line in enumerate(self.lines):
            words = line.split()
            for position, word in enumerate(words):
                if word in ROUTE_KEYWORDS and position + 1 < len(words) and words[position] != "+":
                    found.append((index, words[position + 1], " ".join(words[position + 2:])))
                    break
        return found

    def attributes(self):
        return set(re.findall(r"\+\s*(\w+)", "".join(self.lines)))


class Design:
    def __init__(self, path):
        self.path = path
        self.lines = open(path).readlines()
        self.sections = {}
        self.nets = {}
        self.net_order = []
        self.components = {}
        self.vias = {}
        self.read()

    def read(self):
        section = None
        start = 0
        index = 0
        lines = self.lines
        while index < len(lines):
            line = lines[index]
            words = line.split()
            if words and words[0] in ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS", "BLOCKAGES", "FILLS",
                                      "NONDEFAULTRULES", "REGIONS", "GROUPS") and (len(words) > 2 and words[-1] == ";"):
                section = words[0]
                start = index
            elif words[:1] == ["END"] and section and words[1:2] == [section]:
                self.sections[section] = (start, index)
                section = None
            elif section == "NETS" and words[:1] == ["-"]:
                first = index
                while not lines[index].rstrip().endswith(";"):
                    index += 1
                net = Net(plain(words[1]), lines[first:index + 1], first)
                self.nets[net.name] = net
                self.net_order.append(net.name)
            elif section == "COMPONENTS" and words[:1] == ["-"]:
                found = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", line)
                if found:
                    self.components[plain(words[1])] = (words[2], int(found.group(2)), int(found.group(3)),
                                                        found.group(4))
                else:
                    self.components[plain(words[1])] = (words[2], None, None, None)
            elif section == "VIAS" and words[:1] == ["-"]:
                self.vias[words[1]] = line
            index += 1

    def section_text(self, name):
        start, end = self.sections[name]
        return self.lines[start:end + 1]


# GEOMETRY
def transform(box, orient, x, y, width, height):
    x1, y1, x2, y2 = box
    if orient == "N":
        return (x + x1, y + y1, x + x2, y + y2)
    if orient == "FS":
        return (x + x1, y + height - y2, x + x2, y + height - y1)
    if orient == "S":
        return (x + width - x2, y + height - y2, x + width - x1, y + height - y1)
    if orient == "FN":
        return (x + width - x2, y + y1, x + width - x1, y + y2)
    raise ValueError(f"orientation {orient} is not handled")


def via_shapes(technology, design, name):
    """The layer rectangles of a via, relative to its origin."""
    if name in technology.vias:
        return technology.vias[name]
    line = design.vias.get(name)
    if line is None:
        raise ValueError(f"via {name} is neither in the LEF nor in the DEF")
    rects = re.findall(r"\+\s*RECT\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
    if rects:
        return [(layer, min(int(a), int(c)), min(int(b), int(d)), max(int(a), int(c)), max(int(b), int(d)))
                for layer, a, b, c, d in rects]
    rule = re.search(r"CUTSIZE\s+(\d+)\s+(\d+).*LAYERS\s+(\S+)\s+(\S+)\s+(\S+).*CUTSPACING\s+(\d+)\s+(\d+)"
                     r".*ENCLOSURE\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+).*ROWCOL\s+(\d+)\s+(\d+)", line)
    if not rule:
        raise ValueError(f"via {name} of the DEF is not read")
    cut_x, cut_y, bottom, cut, top, space_x, space_y, bottom_x, bottom_y, top_x, top_y, rows, columns = rule.groups()
    cut_x, cut_y, space_x, space_y = int(cut_x), int(cut_y), int(space_x), int(space_y)
    width = int(columns) * cut_x + (int(columns) - 1) * space_x
    height = int(rows) * cut_y + (int(rows) - 1) * space_y
    half_x, half_y = width // 2, height // 2
    return [(bottom, -half_x - int(bottom_x), -half_y - int(bottom_y), half_x + int(bottom_x), half_y + int(bottom_y)),
            (cut, -half_x, -half_y, half_x, half_y),
            (top, -half_x - int(top_x), -half_y - int(top_y), half_x + int(top_x), half_y + int(top_y))]


def statement_shapes(technology, design, layer, rest):
    """Rectangles of one wiring statement as [(layer, x1, y1, x2, y2)]."""
    return statement_geometry(technology, design, layer, rest)[0]


def statement_geometry(technology, design, layer, rest):
    """Rectangles of one wiring statement, the points (layer, x, y) at which it joins others,
    and the rectangles of its wires alone."""
    shapes = []
    joints = []
    wires = []
    tokens = re.findall(r"\([^)]*\)|RECT|[A-Za-z_][\w\[\]./]*", rest)
    points = []
    current = layer
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token.startswith("("):
            values = token.strip("()").split()
            x = points[-1][0] if values[0] == "*" else int(values[0])
            y = points[-1][1] if values[1] == "*" else int(values[1])
            extension = int(values[2]) if len(values) > 2 else None
            if points:
                shapes.append(segment(technology, current, points[-1], (x, y, extension)))
                wires.append(shapes[-1])
            points.append((x, y, extension))
            joints.append((current, x, y))
        elif token == "RECT":
            x1, y1, x2, y2 = (int(value) for value in tokens[position + 1].strip("()").split())
            x, y = points[-1][:2]
            shapes.append((current, x + x1, y + y1, x + x2, y + y2))
            position += 1
        elif token in ("MASK", "VIRTUAL", "TAPER", "TAPERRULE", "STYLE"):
            raise ValueError(f"wiring keyword {token} is not handled")
        else:
            x, y = points[-1][:2]
            for via_layer, x1, y1, x2, y2 in via_shapes(technology, design, token):
                shapes.append((via_layer, x + x1, y + y1, x + x2, y + y2))
            current = next(via_layer for via_layer, *_ in via_shapes(technology, design, token)[::-1]
                           if via_layer != current and not technology.is_cut(via_layer))
            joints.append((current, x, y))
        position += 1
    if "RECT" in tokens:
        joints = []
    return shapes, joints, wires


def segment(technology, layer, start, end):
    half = technology.width[layer] // 2
    (x1, y1, extension1), (x2, y2, extension2) = start, end
    extension1 = half if extension1 is None else extension1
    extension2 = half if extension2 is None else extension2
    if y1 == y2:
        low, high = (x1 - extension1, x2 + extension2) if x1 <= x2 else (x2 - extension2, x1 + extension1)
        return (layer, low, y1 - half, high, y1 + half)
    low, high = (y1 - extension1, y2 + extension2) if y1 <= y2 else (y2 - extension2, y1 + extension1)
    return (layer, x1 - half, low, x1 + half, high)


def layers_of(shapes):
    return {shape[0] for shape in shapes}


def touch(a, b):
    return a[0] == b[0] and a[1] <= b[3] and b[1] <= a[3] and a[2] <= b[4] and b[2] <= a[4]


def pin_shapes(technology, design, inst, pin):
    master, x, y, orient = design.components[inst]
    width, height, pins = technology.macros[master]
    return [(layer, *transform(box, orient, x, y, width, height)) for layer, *box in pins[pin]]


# TRIMMING
def trim(technology, design, net, kept_pins, moved_pins):
    """The wiring statements of a net that no kept pin needs, as line indices of the entry.

    Statements on M1 to M4 and V1 to V3 go, nearest to the moved pins first, while the kept
    pins stay joined; shapes on M5 and above stay. An upper via left without a way down keeps
    its M4 landing. The net must then touch no moved pin."""
    statements = net.statements()
    geometry = [statement_geometry(technology, design, layer, rest) for _, layer, rest in statements]
    shapes = [shapes for shapes, _, _ in geometry]
    joints = [joints for _, joints, _ in geometry]
    wires = [wires for _, _, wires in geometry]
    kept = [pin_shapes(technology, design, *pin) for pin in kept_pins if pin[0] != "PIN"]
    moved = {pin: pin_shapes(technology, design, *pin) for pin in moved_pins}

    def joined(first, second):
        return any(touch(a, b) for a in first for b in second if not technology.is_cut(a[0]))

    # Wiring joins where a wire ends on another wire or a via stands on a wire or on the
    # same point as another via, as the router's own check reads it. Metal that merely
    # overlaps is no joint, so a wire between two such vias must stay. A patch has no ends
    # and joins by overlap.
    def within(points, rects):
        return any(layer == rect[0] and rect[1] <= x <= rect[3] and rect[2] <= y <= rect[4]
                   for layer, x, y in points for rect in rects)

    def wired(one, other):
        if not joints[one] or not joints[other]:
            return joined(shapes[one], shapes[other])
        return within(joints[one], wires[other]) or within(joints[other], wires[one]) \
            or bool(set(joints[one]) & set(joints[other]))

    def on_pin(index, rects):
        return within(joints[index], rects) if joints[index] else joined(shapes[index], rects)

    count = len(statements)
    neighbours = [set() for _ in range(count)]
    for one in range(count):
        for other in range(one + 1, count):
            if wired(one, other):
                neighbours[one].add(other)
                neighbours[other].add(one)
    at_pins = [{number for number, pin in enumerate(kept) if on_pin(index, pin)} for index in range(count)]
    upper = [bool(layers_of(shapes[index]) & UPPER_LAYERS) for index in range(count)]
    alive = set(range(count))

    def all_joined():
        if len(kept) < 2:
            return True
        start = [index for index in alive if 0 in at_pins[index]]
        reached_pins = {0}
        reached = set(start)
        pending = list(start)
        while pending:
            current = pending.pop()
            reached_pins |= at_pins[current]
            for other in neighbours[current] & alive:
                if other not in reached:
                    reached.add(other)
                    pending.append(other)
            for other in alive:
                if other not in reached and at_pins[other] & reached_pins:
                    reached.add(other)
                    pending.append(other)
        return len(reached_pins) == len(kept)

    def distance(index):
        best = None
        for rects in moved.values():
            for _, x1, y1, x2, y2 in rects:
                for _, a1, b1, a2, b2 in shapes[index]:
                    gap = max(0, a1 - x2, x1 - a2) + max(0, b1 - y2, y1 - b2)
                    best = gap if best is None else min(best, gap)
        return best if best is not None else 0

    problems = []
    if not all_joined():
        problems.append("the kept pins are not joined by the wiring to begin with")
    # The removed region grows from the moved pins outwards.
    removed = set()
    grown = True
    while grown:
        grown = False
        frontier = [index for index in alive if not upper[index] and not at_pins[index]
                    and (any(joined(shapes[index], rects) for rects in moved.values()) or neighbours[index] & removed)]
        for index in sorted(frontier, key=distance):
            alive.discard(index)
            if all_joined():
                removed.add(index)
                grown = True
            else:
                alive.add(index)

    # Upper vias keep their M4 landing.
    restored_set = set()
    restored = True
    while restored:
        restored = False
        for index in sorted(removed):
            if layers_of(shapes[index]) == {"M4"} and any(upper[other] or (other in alive and other not in removed
                                                                              and layers_of(shapes[other]) == {"M4"}
                                                                              and other in restored_set)
                                                            for other in neighbours[index] & alive) \
                    and not any(joined(shapes[index], rects) for rects in moved.values()):
                removed.discard(index)
                alive.add(index)
                restored_set.add(index)
                restored = True

    for pin, rects in moved.items():
        if any(joined(shapes[index], rects) for index in alive):
            problems.append(f"the wiring left still touches the moved pin {pin[0]}/{pin[1]}")

    # A removed via keeps its metal on the layer where the wiring left goes on, so that
    # the metal there keeps the area and ends it had.
    patches = []
    for index in sorted(removed):
        layer, rest = statements[index][1:]
        words = rest.split()
        if len(words) != 5 or words[0] != "(" or words[3] != ")":
            continue
        x, y = int(words[1]), int(words[2])
        for shape in shapes[index]:
            if technology.is_cut(shape[0]):
                continue
            if any(touch(shape, other) for neighbour in neighbours[index] & alive for other in shapes[neighbour]) \
                    and not any(touch(shape, rect) for rects in moved.values() for rect in rects):
                patches.append(f"{shape[0]} ( {x} {y} ) RECT ( {shape[1] - x} {shape[2] - y} {shape[3] - x} {shape[4] - y} )")
    return [statements[index][0] for index in sorted(removed)], problems, patches


def net_layers(technology, design, net):
    found = set()
    for _, layer, rest in net.statements():
        found |= layers_of(statement_shapes(technology, design, layer, rest))
    return found


# BRANCHES
def branch_anchor(technology, design, net, targets, skip=()):
    """A place on a net's own wiring where a new branch can end: the middle of a straight
    segment on M2 to M4 that no other shape of the net touches there, nearest the targets and
    highest.

    Returns the statement's index in the entry, the layer, the middle box, and the segment's
    two ends as patches, which stand in for the segment while the branch is routed."""
    statements = net.statements()
    shapes = [statement_shapes(technology, design, layer, rest) for _, layer, rest in statements]
    best = None
    for number, (index, layer, rest) in enumerate(statements):
        if index in skip or layer not in ("M2", "M3", "M4") or "RECT" in rest or len(shapes[number]) != 1:
            continue
        words = rest.split()
        if len(words) != 8:
            continue
        _, x1, y1, x2, y2 = shapes[number][0]
        margin = 2 * technology.width[layer] + 40
        horizontal = x2 - x1 > y2 - y1
        length = (x2 - x1) if horizontal else (y2 - y1)
        if length < 2 * margin + 60:
            continue
        middle = (layer, x1 + margin, y1, x2 - margin, y2) if horizontal else (layer, x1, y1 + margin, x2, y2 - margin)
        wide = (layer, middle[1] - 30, middle[2] - 30, middle[3] + 30, middle[4] + 30)
        if any(touch(wide, shape) for other in range(len(shapes)) if other != number for shape in shapes[other]):
            continue
        # Higher segments stand clear of the cells' pins, so they count as 2 um nearer a layer.
        distance = sum(abs((middle[1] + middle[3]) / 2 - x) + abs((middle[2] + middle[4]) / 2 - y) for x, y in targets) \
            + 2000 * {"M2": 2, "M3": 1, "M4": 0}[layer] * len(targets)
        if best is None or distance < best[0]:
            ends = [(layer, x1, y1, middle[1], y2), (layer, middle[3], y1, x2, y2)] if horizontal else \
                [(layer, x1, y1, x2, middle[2]), (layer, x1, middle[4], x2, y2)]
            best = (distance, index, layer, middle, ends)
    if best is None:
        return None
    _, index, layer, middle, ends = best
    # The ends stay a gap short of the middle, so that the branch's pin and the held ends
    # keep their spacing while the branch is routed.
    gap = technology.width[layer] + 6
    trimmed = []
    for number, (_, a1, b1, a2, b2) in enumerate(ends):
        if middle[3] - middle[1] > middle[4] - middle[2]:
            a2, a1 = (a2 - gap, a1) if number == 0 else (a2, a1 + gap)
        else:
            b2, b1 = (b2 - gap, b1) if number == 0 else (b2, b1 + gap)
        trimmed.append((layer, a1, b1, a2, b2))
    return index, layer, middle, trimmed
