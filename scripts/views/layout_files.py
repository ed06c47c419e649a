import re
import sys

POINT = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def fail(message):
    sys.exit(f"views: {message}")


# DEF
def def_statements(path, section):
    """Statements of one DEF section, each as a list of words without the closing ';'."""
    inside = False
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if not inside:
                inside = words[0] == section
                continue
            if words[:2] == ["END", section]:
                return
            for word in words:
                if word == ";":
                    yield statement
                    statement = []
                else:
                    statement.append(word)
    fail(f"{path} has no whole {section} section")


def points_of(words):
    return [(int(x), int(y)) for x, y in POINT.findall(" ".join(words))]


class Layout:
    """Outline and pins of the routed block, in database units."""

    def __init__(self, def_path):
        self.path = def_path
        self.units = None
        die = None
        with open(def_path) as handle:
            for line in handle:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    self.units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    die = points_of(line.split())
                elif line.startswith("COMPONENTS"):
                    break
        if self.units is None or not die:
            fail(f"{def_path} has no UNITS or DIEAREA line")

        # OUTLINE
        # A box die keeps the notch as the placement blockage on one of its corners.
        xs = [x for x, _ in die]
        ys = [y for _, y in die]
        self.box = (min(xs), min(ys), max(xs), max(ys))
        if len(die) == 2:
            notches = [box for box in self.placement_blockages() if self.on_corner(box)]
            if len(notches) != 1:
                fail(f"{def_path} has {len(notches)} placement blockages on a die corner, not one notch")
            self.notch = notches[0]
        else:
            self.notch = self.missing_corner(die)
        self.outline = self.l_polygon()
        self.sides = self.name_sides()
        self.pins = self.read_pins()

    def placement_blockages(self):
        boxes = []
        for words in def_statements(self.path, "BLOCKAGES"):
            points = points_of(words)
            if "PLACEMENT" in words and len(points) == 2:
                (x0, y0), (x1, y1) = points
                boxes.append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        return boxes

    def on_corner(self, box):
        x0, y0, x1, y1 = self.box
        inside = x0 <= box[0] and y0 <= box[1] and box[2] <= x1 and box[3] <= y1
        touches = (box[0] == x0 or box[2] == x1) and (box[1] == y0 or box[3] == y1)
        return inside and touches and box != self.box

    def missing_corner(self, points):
        x0, y0, x1, y1 = self.box
        absent = [c for c in [(x0, y0), (x1, y0), (x1, y1), (x0, y1)] if c not in points]
        inner = [p for p in points if p[0] not in (x0, x1) and p[1] not in (y0, y1)]
        if len(points) != 6 or len(absent) != 1 or len(inner) != 1:
            fail(f"{self.path} has a die polygon that is no L")
        (cx, cy), (ix, iy) = absent[0], inner[0]
        return (min(cx, ix), min(cy, iy), max(cx, ix), max(cy, iy))

    def l_polygon(self):
        """The outline, counterclockwise from the lower left corner of the box."""
        x0, y0, x1, y1 = self.box
        nx0, ny0, nx1, ny1 = self.notch
        polygon = []
        for corner in [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]:
            if not (nx0 <= corner[0] <= nx1 and ny0 <= corner[1] <= ny1):
                polygon.append(corner)
                continue
            # Walk round the notch: along the side that arrives, in, and out on the other.
            inner_x = nx0 if corner[0] == nx1 else nx1
            inner_y = ny0 if corner[1] == ny1 else ny1
            before = polygon[-1] if polygon else (x0, y1)
            if before[0] == corner[0]:
                polygon += [(corner[0], inner_y), (inner_x, inner_y), (inner_x, corner[1])]
            else:
                polygon += [(inner_x, corner[1]), (inner_x, inner_y), (corner[0], inner_y)]
        return polygon

    def name_sides(self):
        """The six sides of the L as (name, start, end)."""
        x0, y0, x1, y1 = self.box
        sides = []
        count = len(self.outline)
        for index in range(count):
            start = self.outline[index]
            end = self.outline[(index + 1) % count]
            if start[1] == end[1]:
                name = {y0: "bottom", y1: "top"}.get(start[1], "notch floor")
            else:
                name = {x0: "left", x1: "right"}.get(start[0], "notch side")
            sides.append((name, start, end))
        return sides

    def side_of(self, shape):
        """The side of the L nearest to a shape, with the distance to it."""
        sx0, sy0, sx1, sy1 = shape
        mid_x = (sx0 + sx1) / 2
        mid_y = (sy0 + sy1) / 2
        found = []
        for name, (ax, ay), (bx, by) in self.sides:
            if ay == by and min(ax, bx) <= mid_x <= max(ax, bx):
                found.append((min(abs(sy0 - ay), abs(sy1 - ay)), name, (ax, ay), (bx, by)))
            elif ax == bx and min(ay, by) <= mid_y <= max(ay, by):
                found.append((min(abs(sx0 - ax), abs(sx1 - ax)), name, (ax, ay), (bx, by)))
        if not found:
            fail(f"shape {shape} lies beside no side of the outline")
        return min(found)

    def read_pins(self):
        pins = {}
        for words in def_statements(self.path, "PINS"):
            if not words or words[0] != "-":
                continue
            name = words[1]
            pin = {"name": name, "direction": "INPUT", "use": "SIGNAL", "shapes": []}
            port = []
            for index, word in enumerate(words):
                if word == "DIRECTION":
                    pin["direction"] = words[index + 1]
                elif word == "USE":
                    pin["use"] = words[index + 1]
                elif word == "LAYER":
                    port.append((words[index + 1], points_of(words[index + 2:index + 10])[:2]))
                elif word in ("FIXED", "PLACED", "COVER"):
                    (x, y), = points_of(words[index + 1:index + 5])[:1]
                    if words[index + 5] != "N":
                        fail(f"pin {name} is placed {words[index + 5]}; only N is read")
                    for layer, ((ax, ay), (bx, by)) in port:
                        pin["shapes"].append((layer, (x + min(ax, bx), y + min(ay, by),
                                                      x + max(ax, bx), y + max(ay, by))))
                    port = []
            if not pin["shapes"]:
                fail(f"pin {name} has no placed shape in {self.path}")
            pins[name] = pin
        if not pins:
            fail(f"{self.path} has no pins")
        return pins

    def microns(self, value):
        return f"{value / self.units:.3f}"


# LEF
def lef_tokens(path):
    with open(path) as handle:
        for line in handle:
            for word in line.split("#", 1)[0].replace(";", " ; ").split():
                yield word


class Abstract:
    """Macro, pins and obstructions of an abstract LEF, in the database units given."""

    def __init__(self, path, units):
        self.path = path
        self.units = units
        self.macro = None
        self.size = None
        self.pins = {}
        self.obstructions = []     # (layer, kind, points), in the order of the file
        self.read()

    def dbu(self, text):
        return int(round(float(text) * self.units))

    def read(self):
        tokens = list(lef_tokens(self.path))
        pin = None
        block = None               # PORT or OBS
        layer = None
        index = 0

        def statement():
            nonlocal index
            words = []
            while index < len(tokens) and tokens[index] != ";":
                words.append(tokens[index])
                index += 1
            index += 1
            return words

        while index < len(tokens):
            word = tokens[index]
            if word == "MACRO":
                self.macro = tokens[index + 1]
                index += 2
            elif word == "PIN" and self.macro:
                pin = {"name": tokens[index + 1], "direction": None, "use": "SIGNAL", "shapes": []}
                self.pins[pin["name"]] = pin
                index += 2
            elif word in ("PORT", "OBS"):
                block = word
                index += 1
            elif word == "END":
                name = tokens[index + 1] if index + 1 < len(tokens) else ""
                if block:
                    block = None
                    index += 1
                elif pin and name == pin["name"]:
                    pin = None
                    index += 2
                else:
                    index += 2
            elif word == "SIZE" and self.macro:
                words = statement()
                self.size = (self.dbu(words[1]), self.dbu(words[3]))
            elif word in ("DIRECTION", "USE") and pin and not block:
                words = statement()
                pin[word.lower()] = words[1]
            elif word == "LAYER" and block:
                layer = statement()[1]
            elif word in ("RECT", "POLYGON") and block:
                words = statement()
                numbers = [self.dbu(w) for w in words[1:] if w != "MASK"]
                if words[1:2] == ["MASK"]:
                    numbers = numbers[1:]
                points = list(zip(numbers[0::2], numbers[1::2]))
                if block == "PORT" and pin:
                    if word != "RECT":
                        fail(f"{self.path}: pin {pin['name']} has a polygon")
                    (x0, y0), (x1, y1) = points
                    pin["shapes"].append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
                elif block == "OBS":
                    self.obstructions.append((layer, word, points))
                else:
                    fail(f"{self.path}: a {word} outside a pin's port")
            else:
                statement()
        if self.macro is None or self.size is None:
            fail(f"{self.path} has no macro with a SIZE")
