import gzip
import re

ORIENTS = {"N": "R0", "S": "R180", "W": "R90", "E": "R270",
           "FN": "MY", "FS": "MX", "FW": "MXR90", "FE": "MYR90"}


class LayoutError(Exception):
    pass


def open_text(path):
    try:
        if path.endswith(".gz"):
            return gzip.open(path, "rt")
        return open(path)
    except OSError as error:
        raise LayoutError(f"can't read {path}: {error.strerror}")


def unescape(name):
    return name.replace("\\", "")


class Library:
    """Sizes and classes of the cells and sites that the LEF files define."""

    def __init__(self, paths):
        self.masters = {}
        self.sites = {}
        for path in paths:
            self.read(path)

    def read(self, path):
        with open_text(path) as handle:
            text = handle.read()
        for kind, name, body in re.findall(r"^\s*(MACRO|SITE)\s+(\S+)\s*\n(.*?)^\s*END\s+\2\s*$",
                                           text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            if not size:
                raise LayoutError(f"{path}: {name} has no size")
            width, height = float(size.group(1)), float(size.group(2))
            if kind == "SITE":
                self.sites[name] = (width, height)
                continue
            found = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
            self.masters[name] = {"width": width, "height": height,
                                  "class": " ".join(found.group(1).split()) if found else ""}

    def master(self, name):
        if name not in self.masters:
            raise LayoutError(f"no LEF gives the cell {name}")
        return self.masters[name]


class Component:
    __slots__ = ("name", "master", "status", "x", "y", "orient", "halo")

    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.status = "UNPLACED"
        self.x = self.y = 0.0
        self.orient = "R0"
        self.halo = None

    @property
    def placed(self):
        return self.status in ("PLACED", "FIXED", "FIRM", "COVER")


class Layout:
    """One DEF: outline, rows, components, pins, blockages and nets."""

    def __init__(self, path, wires=False):
        self.path = path
        self.design = None
        self.dbu = None
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.nets = {}
        self.wires = {}
        self.sections = set()
        with open_text(path) as handle:
            text = handle.read()
        self.parse(text, wires)

    def um(self, value):
        return float(value) / self.dbu

    def parse(self, text, wires):
        found = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
        units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
        die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
        if not (found and units and die):
            raise LayoutError(f"{self.path}: no DESIGN, UNITS or DIEAREA")
        self.design = found.group(1)
        self.dbu = int(units.group(1))
        self.die = tuple(self.um(value) for value in die.groups())

        for row in re.finditer(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)"
                               r"(?:\s+STEP\s+(\d+)\s+(\d+))?", text, re.M):
            site, x, y, orient, columns, lines, step_x, step_y = row.groups()
            self.rows.append((site, self.um(x), self.um(y), int(columns), int(lines),
                              self.um(step_x or 0), self.um(step_y or 0)))

        for name in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS"):
            section = re.search(rf"^\s*{name}\s+\d+\s*;(.*?)^\s*END\s+{name}\b", text, re.M | re.S)
            if section is None:
                continue
            self.sections.add(name)
            body = section.group(1)
            if name == "COMPONENTS":
                self.parse_components(body)
            elif name == "PINS":
                self.parse_pins(body)
            elif name == "BLOCKAGES":
                self.parse_blockages(body)
            else:
                self.parse_nets(body, wires)
        for name in ("COMPONENTS", "PINS", "NETS"):
            if name not in self.sections:
                raise LayoutError(f"{self.path}: no complete {name} section")

    @staticmethod
    def statements(body):
        for statement in body.split(";"):
            tokens = statement.split()
            if tokens and tokens[0] == "-":
                yield tokens

    def parse_components(self, body):
        for tokens in self.statements(body):
            component = Component(unescape(tokens[1]), tokens[2])
            index = 3
            while index < len(tokens):
                token = tokens[index]
                if token in ("PLACED", "FIXED", "FIRM", "COVER"):
                    component.status = token
                    component.x = self.um(tokens[index + 2])
                    component.y = self.um(tokens[index + 3])
                    component.orient = ORIENTS[tokens[index + 5]]
                    index += 6
                elif token == "UNPLACED":
                    component.status = token
                    index += 1
                elif token == "HALO":
                    index += 1
                    if tokens[index] == "SOFT":
                        index += 1
                    component.halo = tuple(self.um(value) for value in tokens[index:index + 4])
                    index += 4
                else:
                    index += 1
            self.components[component.name] = component

    def parse_pins(self, body):
        for tokens in self.statements(body):
            pin = {"name": unescape(tokens[1]), "net": None, "direction": None, "use": "SIGNAL",
                   "shapes": [], "placements": []}
            ports = []
            shapes = []
            index = 2
            while index < len(tokens):
                token = tokens[index]
                if token == "NET":
                    pin["net"] = unescape(tokens[index + 1])
                    index += 2
                elif token == "DIRECTION":
                    pin["direction"] = tokens[index + 1]
                    index += 2
                elif token == "USE":
                    pin["use"] = tokens[index + 1]
                    index += 2
                elif token == "PORT":
                    if shapes:
                        ports.append((shapes, None))
                    shapes = []
                    index += 1
                elif token == "LAYER":
                    layer = tokens[index + 1]
                    index += 2
                    while tokens[index] != "(":
                        index += 2 if tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH") else 1
                    numbers = [int(tokens[index + 1]), int(tokens[index + 2]),
                               int(tokens[index + 5]), int(tokens[index + 6])]
                    shapes.append((layer, numbers))
                    index += 8
                elif token in ("PLACED", "FIXED", "COVER"):
                    ports.append((shapes, (int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5])))
                    shapes = []
                    index += 6
                else:
                    index += 1
            for port_shapes, place in ports:
                if place is None:
                    continue
                x, y, orient = place
                for layer, (x1, y1, x2, y2) in port_shapes:
                    corners = [self.turn(x1, y1, orient), self.turn(x2, y2, orient)]
                    xs = [x + corner[0] for corner in corners]
                    ys = [y + corner[1] for corner in corners]
                    pin["shapes"].append((layer, (self.um(min(xs)), self.um(min(ys)),
                                                  self.um(max(xs)), self.um(max(ys)))))
                    pin["placements"].append((layer, tuple(self.um(value) for value in (x1, y1, x2, y2)),
                                              self.um(x), self.um(y), orient))
            self.pins[pin["name"]] = pin

    @staticmethod
    def turn(x, y, orient):
        return {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
                "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}[orient]

    def parse_blockages(self, body):
        for tokens in self.statements(body):
            kind = tokens[1]
            text = " ".join(tokens)
            partial = re.search(r"\+\s*PARTIAL\s+([\d.]+)", text)
            soft = "SOFT" in tokens
            for rect in re.finditer(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text):
                box = tuple(self.um(value) for value in rect.groups())
                self.blockages.append({"kind": kind, "box": box, "soft": soft,
                                       "density": float(partial.group(1)) if partial else None})

    def parse_nets(self, body, wires):
        for tokens in self.statements(body):
            name = unescape(tokens[1])
            connections = []
            index = 2
            while index + 3 < len(tokens) and tokens[index] == "(":
                connections.append((unescape(tokens[index + 1]), tokens[index + 2]))
                index += 4
                while index < len(tokens) and tokens[index] not in ("(", "+"):
                    index += 1
            use = "SIGNAL"
            if "USE" in tokens:
                use = tokens[tokens.index("USE") + 1]
            self.nets[name] = {"connections": connections, "use": use}
            if wires and use not in ("POWER", "GROUND"):
                segments = self.routing(tokens[index:])
                if segments:
                    self.wires[name] = segments

    def routing(self, tokens):
        """Centre lines of a net's wires, in um, by layer; a path of one point (a via) is a point."""
        segments = []
        layer = None
        last = None
        lone = False

        def close():
            if lone and last is not None:
                segments.append((layer, last[0], last[1], last[0], last[1]))

        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token in ("ROUTED", "FIXED", "COVER", "NEW", "NOSHIELD") and index + 1 < len(tokens):
                close()
                layer = tokens[index + 1]
                last = None
                lone = False
                index += 2
                continue
            if token == "+":
                close()
                layer = None
                last = None
                lone = False
            elif layer and token == "(":
                x = tokens[index + 1]
                y = tokens[index + 2]
                index += 3
                while tokens[index] != ")":
                    index += 1
                x = last[0] if x == "*" else self.um(x)
                y = last[1] if y == "*" else self.um(y)
                if last is not None:
                    segments.append((layer, last[0], last[1], x, y))
                    lone = False
                else:
                    lone = True
                last = (x, y)
            elif layer and token == "RECT" and last is not None:
                numbers = [self.um(value) for value in tokens[index + 2:index + 6]]
                segments.append((layer, last[0] + numbers[0], last[1] + numbers[1],
                                 last[0] + numbers[2], last[1] + numbers[3]))
                index += 7
                continue
            elif layer and token == "VIRTUAL":
                lone = False
                last = None
            index += 1
        close()
        return segments

    # GEOMETRY
    def box(self, component, library):
        master = library.master(component.master)
        width, height = master["width"], master["height"]
        if component.orient in ("R90", "R270", "MXR90", "MYR90"):
            width, height = height, width
        return (component.x, component.y, component.x + width, component.y + height)

    def row_boxes(self, library):
        boxes = []
        for site, x, y, columns, lines, step_x, step_y in self.rows:
            if site not in library.sites:
                raise LayoutError(f"no LEF gives the site {site}")
            site_width, site_height = library.sites[site]
            if lines == 1:
                boxes.append((x, y, x + columns * max(step_x, site_width), y + site_height))
            else:
                boxes.append((x, y, x + site_width, y + lines * max(step_y, site_height)))
        return boxes


def overlap(first, second):
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return width * height if width > 0 and height > 0 else 0.0


def is_physical(master_name, master):
    """Fill and decap cells, which take up room but hold no logic."""
    return master["class"].startswith("CORE SPACER") or re.match(r"(FILLER|DECAP)", master_name) is not None


def is_tap(master_name, master):
    return master["class"] in ("CORE WELLTAP", "ENDCAP PRE", "ENDCAP POST") or master_name.startswith("TAPCELL")
