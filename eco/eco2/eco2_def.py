"""DEF and LEF reading for the eco2 routing step (OpenROAD's write_def style)."""

import re
from collections import namedtuple

# A via's layer is its name, its box a tuple of (layer, box) and its extra
# its location. A wire's extra is its length.
Shape = namedtuple("Shape", "kind layer box extra")
Pin = namedtuple("Pin", "inst pin")

UPPER_LAYERS = ("M5", "M6", "M7", "V4", "V5", "V6")
ROUTING_STATUS = ("ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD")
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


def lef_files(platform):
    """Tech, cell and macro LEFs of the block, in the order OpenROAD reads them."""
    names = ["asap7_tech_1x_201209.lef"]
    names += [f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]
    names += ["fakeregfile_128x64.lef", "fakeram_256x64.lef"]
    return [f"{platform}/lef/{name}" for name in names]


# LEF

class Lef:
    def __init__(self, paths, dbu=1000):
        self.dbu = dbu
        self.layers = {}          # name -> (type, default width in dbu)
        self.order = []
        self.vias = {}            # name -> [(layer, box)]
        self.macros = {}          # name -> (width, height, pins, obs)
        for path in paths:
            with open(path) as stream:
                self._read(stream.read())

    def _um(self, value):
        return int(round(float(value) * self.dbu))

    def _rects(self, body):
        shapes = []
        layer = None
        for statement in body.split(";"):
            words = statement.split()
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                numbers = [w for w in words[1:] if w != "MASK"][-4:]
                x1, y1, x2, y2 = (self._um(v) for v in numbers)
                shapes.append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
            elif words[0] == "POLYGON":
                # Bounding box only, so a short near a polygon pin is over-reported
                values = [self._um(v) for v in words[1:] if re.match(r"^-?[\d.]+$", v)]
                xs, ys = values[0::2], values[1::2]
                shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
        return shapes

    def _read(self, text):
        text = re.sub(r"#[^\n]*", "", text)
        for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            name, body = match.groups()
            kind = re.search(r"\bTYPE\s+(\S+)\s*;", body)
            width = re.search(r"^\s*WIDTH\s+(\S+)\s*;", body, re.M)
            if kind:
                self.layers[name] = (kind.group(1), self._um(width.group(1)) if width else 0)
                self.order.append(name)
        for match in re.finditer(r"^VIA\s+(\S+)[^\n]*\n(.*?)^END\s+\1\b", text, re.M | re.S):
            self.vias[match.group(1)] = self._rects(match.group(2))
        for match in re.finditer(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1\b", text, re.M | re.S):
            name, body = match.groups()
            size = re.search(r"\bSIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body)
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", body, re.M | re.S):
                ports = re.findall(r"\bPORT\b(.*?)\bEND\b", pin.group(2), re.S)
                pins[pin.group(1)] = [s for port in ports for s in self._rects(port)]
            obs = []
            for block in re.findall(r"^\s*OBS\b(.*?)^\s*END\b", body, re.M | re.S):
                obs += self._rects(block)
            self.macros[name] = (self._um(size.group(1)), self._um(size.group(2)), pins, obs)

    def index(self, layer):
        return self.order.index(layer)


def transform(box, orient, x, y, width, height):
    """Macro box to die coordinates for a DEF placement at (x, y)."""
    x1, y1, x2, y2 = box
    if orient == "N":
        points = [(x1, y1), (x2, y2)]
    elif orient == "S":
        points = [(width - x1, height - y1), (width - x2, height - y2)]
    elif orient == "FN":
        points = [(width - x1, y1), (width - x2, y2)]
    elif orient == "FS":
        points = [(x1, height - y1), (x2, height - y2)]
    elif orient == "W":
        points = [(height - y1, x1), (height - y2, x2)]
    elif orient == "E":
        points = [(y1, width - x1), (y2, width - x2)]
    elif orient == "FW":
        points = [(y1, x1), (y2, x2)]
    else:  # FE
        points = [(height - y1, width - x1), (height - y2, width - x2)]
    xs = [p[0] + x for p in points]
    ys = [p[1] + y for p in points]
    return (min(xs), min(ys), max(xs), max(ys))


# DEF

class Entry:
    """One '- name ... ;' statement of a DEF section, kept as its lines."""

    def __init__(self, lines):
        self.lines = lines
        self.text = "".join(lines)
        self.name = lines[0].split()[1]


class NetEntry(Entry):
    def __init__(self, lines):
        super().__init__(lines)
        head, wiring, tail = [], [], []
        part = head
        for line in lines:
            words = line.split()
            if words[:1] == ["+"] and len(words) > 1:
                if words[1] in ROUTING_STATUS:
                    part = wiring
                elif part is wiring:
                    part = tail
            part.append(line)
        self.head, self.wiring, self.tail = head, wiring, tail
        tokens = "".join(head).split()
        self.pins = []
        index = 2
        while index < len(tokens) and tokens[index] == "(":
            close = tokens.index(")", index)
            self.pins.append(Pin(tokens[index + 1], tokens[index + 2]))
            index = close + 1
        rule = re.search(r"\+ NONDEFAULTRULE (\S+)", self.text)
        self.rule = rule.group(1) if rule else None

    def wiring_text(self):
        """Wiring statements without the closing semicolon."""
        text = "".join(self.wiring)
        if not self.tail:
            text = re.sub(r"\s*;\s*$", "\n", text)
        return text


class Def:
    SECTIONS = ("VIAS", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS", "BLOCKAGES",
                "SPECIALNETS", "NETS", "GROUPS", "FILLS", "PROPERTYDEFINITIONS", "STYLES")

    def __init__(self, path):
        self.path = path
        with open(path) as stream:
            self.lines = stream.readlines()
        self.sections = {}        # name -> (first line, last line) of the section
        self.entries = {}         # name -> {entry name: Entry}
        self.order = []           # ("line", text) or ("section", name)
        index = 0
        while index < len(self.lines):
            words = self.lines[index].split()
            if words and words[0] in self.SECTIONS and len(words) >= 2 and words[-1] == ";":
                name = words[0]
                end = index + 1
                while self.lines[end].split()[:2] != ["END", name]:
                    end += 1
                self.sections[name] = (index, end)
                self.order.append(("section", name))
                self.entries[name] = self._entries(name, self.lines[index + 1:end])
                index = end + 1
            else:
                self.order.append(("line", self.lines[index]))
                index += 1
        units = re.search(r"UNITS DISTANCE MICRONS (\d+)", "".join(self.lines[:50]))
        self.dbu = int(units.group(1)) if units else 1000

    def _entries(self, section, lines):
        entries = {}
        current = []
        for line in lines:
            if not current and not line.strip():
                continue
            current.append(line)
            if line.rstrip().endswith(";"):
                entry = NetEntry(current) if section == "NETS" else Entry(current)
                entries[entry.name] = entry
                current = []
        return entries

    def section_text(self, name):
        first, last = self.sections[name]
        return "".join(self.lines[first:last + 1])

    def outside_text(self):
        """Every line that belongs to no section."""
        return "".join(item[1] for item in self.order if item[0] == "line")

    def nets(self):
        return self.entries.get("NETS", {})

    def components(self):
        result = {}
        for name, entry in self.entries.get("COMPONENTS", {}).items():
            words = entry.text.split()
            master = words[2]
            place = None
            for status in ("PLACED", "FIXED", "COVER", "UNPLACED"):
                if status in words:
                    at = words.index(status)
                    place = (status, words[at + 2:at + 4], words[at + 5]) if status != "UNPLACED" else (status,)
            result[name] = (master, place)
        return result

    def ndr_widths(self):
        rules = {}
        for name, entry in self.entries.get("NONDEFAULTRULES", {}).items():
            rules[name] = {m.group(1): int(m.group(2))
                           for m in re.finditer(r"\+ LAYER (\S+) WIDTH (\d+)", entry.text)}
        return rules

    def via_shapes(self, lef):
        """Via name -> [(layer, box)] from the tech LEF and this DEF's VIAS."""
        vias = dict(lef.vias)
        for name, entry in self.entries.get("VIAS", {}).items():
            vias[name] = def_via(entry.text, lef)
        return vias


def def_via(text, lef):
    if "+ VIARULE" not in text:
        return [(m.group(1), (int(m.group(2)), int(m.group(3)), int(m.group(4)), int(m.group(5))))
                for m in re.finditer(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)]

    def numbers(key, count):
        found = re.search(r"\+ " + key + r"\s+" + r"\s+".join([r"(-?\d+)"] * count), text)
        return [int(v) for v in found.groups()] if found else [0] * count

    bottom, cut, top = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", text).groups()
    cut_x, cut_y = numbers("CUTSIZE", 2)
    space_x, space_y = numbers("CUTSPACING", 2)
    bottom_x, bottom_y, top_x, top_y = numbers("ENCLOSURE", 4)
    rows, columns = numbers("ROWCOL", 2) if "ROWCOL" in text else (1, 1)
    origin_x, origin_y = numbers("ORIGIN", 2)
    offsets = numbers("OFFSET", 4)
    width = columns * cut_x + (columns - 1) * space_x
    height = rows * cut_y + (rows - 1) * space_y
    x0, y0 = origin_x - width // 2, origin_y - height // 2
    shapes = [(bottom, (x0 - bottom_x + offsets[0], y0 - bottom_y + offsets[1],
                        x0 + width + bottom_x + offsets[0], y0 + height + bottom_y + offsets[1])),
              (top, (x0 - top_x + offsets[2], y0 - top_y + offsets[3],
                     x0 + width + top_x + offsets[2], y0 + height + top_y + offsets[3]))]
    for row in range(rows):
        for column in range(columns):
            x = x0 + column * (cut_x + space_x)
            y = y0 + row * (cut_y + space_y)
            shapes.append((cut, (x, y, x + cut_x, y + cut_y)))
    return shapes


def wiring_shapes(text, lef, vias, rule_widths=None, special=False):
    """Shapes of one net's wiring text, as Shape tuples.

    Regular wires extend half their width past each end point unless an
    extension is given, special wires do not extend.
    """
    tokens = text.replace("(", " ( ").replace(")", " ) ").split()
    shapes = []
    layer = None
    width = 0
    previous = None
    virtual = False
    index = 0

    def default_width(name):
        if rule_widths and name in rule_widths:
            return rule_widths[name]
        return lef.layers[name][1]

    def point(at):
        close = tokens.index(")", at)
        values = tokens[at + 1:close]
        x = previous[0] if values[0] == "*" else int(values[0])
        y = previous[1] if values[1] == "*" else int(values[1])
        extension = int(values[2]) if len(values) > 2 else None
        return (x, y, extension), close + 1

    def segment(start, end):
        half = width // 2
        ends = []
        for p in (start, end):
            ends.append(p[2] if p[2] is not None else (0 if special else half))
        if start[1] == end[1]:
            (low, low_ext), (high, high_ext) = sorted([(start[0], ends[0]), (end[0], ends[1])])
            return (low - low_ext, start[1] - half, high + high_ext, start[1] + half)
        (low, low_ext), (high, high_ext) = sorted([(start[1], ends[0]), (end[1], ends[1])])
        return (start[0] - half, low - low_ext, start[0] + half, high + high_ext)

    while index < len(tokens):
        token = tokens[index]
        if token == "+" and tokens[index + 1] in ROUTING_STATUS or token == "NEW":
            index += 1 if token == "NEW" else 2
            if token == "+" and tokens[index - 1] == "SHIELD":
                index += 1
            layer = tokens[index]
            index += 1
            if special:
                width = int(tokens[index])
                index += 1
            else:
                width = default_width(layer)
            previous = None
            virtual = False
        elif token == "+" and tokens[index + 1] in ("SHAPE", "STYLE", "MASK"):
            index += 3
        elif token == "+" and tokens[index + 1] == "RECT":
            name = tokens[index + 2]
            a, after = point(index + 3 + (3 if tokens[index + 3] == "+" else 0))
            b, index = point(after)
            shapes.append(Shape("rect", name, (min(a[0], b[0]), min(a[1], b[1]), max(a[0], b[0]), max(a[1], b[1])), None))
        elif token == "+" and tokens[index + 1] == "POLYGON":
            name = tokens[index + 2]
            index += 3
            xs, ys = [], []
            while index < len(tokens) and tokens[index] in ("(", "MASK"):
                if tokens[index] == "MASK":
                    index += 2
                    continue
                p, index = point(index)
                previous = p
                xs.append(p[0])
                ys.append(p[1])
            shapes.append(Shape("rect", name, (min(xs), min(ys), max(xs), max(ys)), None))
        elif token == "+" and tokens[index + 1] == "VIA":
            name = tokens[index + 2]
            index += 3
            if tokens[index] in ORIENTS:
                index += 1
            while index < len(tokens) and tokens[index] == "(":
                p, index = point(index)
                previous = p
                shapes.append(via_shape(name, p, vias))
        elif token == "TAPER":
            width = lef.layers[layer][1]
            index += 1
        elif token in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
        elif token == "VIRTUAL":
            virtual = True
            index += 1
        elif token == "(":
            p, index = point(index)
            if previous is not None and not virtual:
                shapes.append(Shape("wire", layer, segment(previous, p),
                                    abs(p[0] - previous[0]) + abs(p[1] - previous[1])))
            virtual = False
            previous = p
        elif token == "RECT":
            close = tokens.index(")", index + 2)
            dx1, dy1, dx2, dy2 = (int(v) for v in tokens[index + 2:close])
            shapes.append(Shape("rect", layer, (previous[0] + dx1, previous[1] + dy1,
                                                previous[0] + dx2, previous[1] + dy2), None))
            index = close + 1
        elif token in vias:
            shapes.append(via_shape(token, previous, vias))
            metals = [l for l, _ in vias[token] if lef.layers.get(l, ("",))[0] == "ROUTING"]
            others = [l for l in metals if l != layer]
            if others:
                layer = others[0]
                width = default_width(layer)
            index += 1
            if index < len(tokens) and tokens[index] in ORIENTS:
                index += 1
        elif token == "DO":
            raise ValueError("via arrays (DO ... BY ... STEP) are not read")
        else:
            raise ValueError(f"unexpected wiring token {token!r} in {text[:200]!r}")
    return shapes


def via_shape(name, at, vias):
    boxes = tuple((layer, (box[0] + at[0], box[1] + at[1], box[2] + at[0], box[3] + at[1]))
                  for layer, box in vias[name])
    return Shape("via", name, boxes, (at[0], at[1]))


def flat(shapes):
    """(layer, box) pairs of a shape list, each via split into its rectangles."""
    result = []
    for shape in shapes:
        if shape.kind == "via":
            result.extend(shape.box)
        else:
            result.append((shape.layer, shape.box))
    return result


def key(shape):
    """Comparable form of a shape, for multiset differences."""
    if shape.kind == "via":
        return ("via", shape.layer, shape.extra)
    return (shape.kind, shape.layer, shape.box)


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def write_shapes(stream, name, shapes):
    """Shapes of a net in the held-shape list that eco2_route.tcl reads; returns their count."""
    for shape in shapes:
        if shape.kind == "via":
            stream.write(f"v {name} {shape.layer} {shape.extra[0]} {shape.extra[1]}\n")
        else:
            stream.write(f"w {name} {shape.layer} {' '.join(map(str, shape.box))}\n")
    return len(shapes)
