import glob
import os
import re
from dataclasses import dataclass, field
from pathlib import Path

ROTATED = {"E", "W", "FE", "FW"}


@dataclass
class Master:
    name: str
    kind: str = "CORE"
    width: float = 0.0
    height: float = 0.0
    pins: dict = field(default_factory=dict)

    @property
    def area(self):
        return self.width * self.height


@dataclass
class Component:
    name: str
    master: str
    status: str
    x: float = 0.0
    y: float = 0.0
    orient: str = "N"


@dataclass
class Pin:
    name: str
    net: str
    direction: str
    layers: list
    use: str = "SIGNAL"
    x: float = 0.0
    y: float = 0.0
    placed: bool = False


@dataclass
class Layout:
    design: str = ""
    units: float = 1000.0
    die: tuple = (0.0, 0.0, 0.0, 0.0)
    rows: list = field(default_factory=list)
    components: dict = field(default_factory=dict)
    pins: dict = field(default_factory=dict)
    blockages: list = field(default_factory=list)
    nets: dict = field(default_factory=dict)
    wire_layers: set = field(default_factory=set)
    wires: list = field(default_factory=list)

    def core(self, masters):
        boxes = []
        for site_name, x, y, count, across, step in self.rows:
            site = masters.get(site_name)
            width = step or (site.width if site else 0.054)
            height = site.height if site else 0.27
            boxes.append((x, y, x + width * count, y + height * across))
        if not boxes:
            return self.die
        return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))

    def box(self, component, masters):
        master = masters[component.master]
        width, height = (master.height, master.width) if component.orient in ROTATED else (master.width, master.height)
        return (component.x, component.y, component.x + width, component.y + height)


def default_lefs():
    platform = Path(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "lef")
    return sorted(glob.glob(str(platform / "*.lef")))


def read_lefs(paths):
    masters, master, pin, site = {}, None, None, None
    for path in paths:
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                master = masters[words[1]] = Master(words[1])
            elif words[0] == "SITE" and len(words) > 1 and master is None:
                site = masters[words[1]] = Master(words[1], "SITE")
            elif words[0] == "END" and len(words) > 1:
                if master and words[1] == master.name:
                    master = None
                elif site and words[1] == site.name:
                    site = None
                elif pin and words[1] == pin:
                    pin = None
            elif master and words[0] == "CLASS" and pin is None:
                master.kind = " ".join(words[1:]).rstrip(" ;")
            elif (master or site) and words[0] == "SIZE" and len(words) >= 4:
                target = master or site
                target.width, target.height = float(words[1]), float(words[3])
            elif master and words[0] == "PIN" and len(words) > 1:
                pin = words[1]
                master.pins[pin] = "INPUT"
            elif master and pin and words[0] == "DIRECTION":
                master.pins[pin] = words[1]
            elif master and pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                master.pins.pop(pin, None)
    return masters


SECTIONS = {"COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES", "VIAS", "REGIONS", "GROUPS", "SCANCHAINS",
            "NONDEFAULTRULES", "FILLS", "STYLES", "PINPROPERTIES", "PROPERTYDEFINITIONS"}


TOKEN = re.compile(r'"[^"]*"|\(|\)|;|[^\s();]+')


def _statements(text):
    """Yields (section, tokens) for each statement. Section ends carry no semicolon, so they are cut off the next one."""
    section, statement = "", []
    for found in TOKEN.finditer(text):
        token = found[0]
        if token != ";":
            statement.append(token)
            continue
        while len(statement) >= 2 and statement[0] == "END":
            section, statement = "", statement[2:]
        if not statement:
            continue
        if statement[0] in SECTIONS and len(statement) <= 2:
            section, statement = statement[0], []
            continue
        yield section, statement
        statement = []


def _point(tokens, at, units):
    return float(tokens[at + 1]) / units, float(tokens[at + 2]) / units


def _segments(tokens, at, units):
    """Boxes spanned by one routed path: its layer, then points and vias."""
    layer = tokens[at]
    points = []
    at += 1
    while at < len(tokens) and tokens[at] not in ("NEW", "+", ";"):
        if tokens[at] == "(":
            x = points[-1][0] if tokens[at + 1] == "*" and points else float(tokens[at + 1]) / units
            y = points[-1][1] if tokens[at + 2] == "*" and points else float(tokens[at + 2]) / units
            points.append((x, y))
            at += 3
            while tokens[at] != ")":
                at += 1
        elif tokens[at] == "RECT":
            break
        at += 1
    if len(points) == 1:
        points.append(points[0])
    return [(layer, (min(a[0], b[0]), min(a[1], b[1]), max(a[0], b[0]), max(a[1], b[1]))) for a, b in zip(points, points[1:])]


def read_def(path):
    layout = Layout()
    text = Path(path).read_text(errors="replace")
    for section, tokens in _statements(text):
        head = tokens[0]
        if section == "" and head == "DESIGN":
            layout.design = tokens[1]
        elif section == "" and head == "UNITS":
            layout.units = float(tokens[-1])
        elif section == "" and head == "DIEAREA":
            points = [_point(tokens, at, layout.units) for at, token in enumerate(tokens) if token == "("]
            xs, ys = [p[0] for p in points], [p[1] for p in points]
            layout.die = (min(xs), min(ys), max(xs), max(ys))
        elif section == "" and head == "ROW":
            count, across = (int(tokens[7]), int(tokens[9])) if "DO" in tokens else (1, 1)
            step = float(tokens[11]) / layout.units if "STEP" in tokens and count > 1 else 0.0
            layout.rows.append((tokens[2], float(tokens[3]) / layout.units, float(tokens[4]) / layout.units, count, across, step))
        elif section == "COMPONENTS" and head == "-":
            component = Component(tokens[1], tokens[2], "UNPLACED")
            for at, token in enumerate(tokens):
                if token in ("PLACED", "FIXED", "COVER") and tokens[at + 1] == "(":
                    component.status = token
                    component.x, component.y = _point(tokens, at + 1, layout.units)
                    component.orient = tokens[at + 5]
            layout.components[component.name] = component
        elif section == "PINS" and head == "-":
            pin = Pin(tokens[1], "", "INPUT", [])
            for at, token in enumerate(tokens[:-1]):
                following = tokens[at + 1]
                if token == "NET":
                    pin.net = following
                elif token == "DIRECTION":
                    pin.direction = following
                elif token == "USE":
                    pin.use = following
                elif token == "LAYER":
                    pin.layers.append(following)
                elif token in ("PLACED", "FIXED", "COVER") and following == "(":
                    pin.x, pin.y = _point(tokens, at + 1, layout.units)
                    pin.placed = True
            layout.pins[pin.name] = pin
        elif section == "BLOCKAGES" and head == "-":
            layer = tokens[2] if tokens[1] == "LAYER" else ""
            kind = "ROUTING" if layer else "PLACEMENT"
            if {"SOFT", "PARTIAL", "COMPONENT"} & set(tokens):
                kind += " HALO"
            for at, token in enumerate(tokens):
                if token == "RECT":
                    (x0, y0), (x1, y1) = _point(tokens, at + 1, layout.units), _point(tokens, at + 5, layout.units)
                    layout.blockages.append((kind, layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
        elif section == "NETS" and head == "-":
            name, connections, at = tokens[1], [], 2
            while at + 3 < len(tokens) and tokens[at] == "(":
                connections.append((tokens[at + 1], tokens[at + 2]))
                at += 4
                while at < len(tokens) and tokens[at] not in ("(", "+"):
                    at += 1
            for at, token in enumerate(tokens[:-1]):
                if token in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW") and not tokens[at + 1].startswith("("):
                    layout.wire_layers.add(tokens[at + 1])
                    layout.wires.extend(_segments(tokens, at + 1, layout.units))
            layout.nets[name] = connections
    return layout


def read_settings(path, values=None):
    """Variables of a make-style settings file, with $(NAME) from earlier lines and the environment."""
    values = {} if values is None else values
    if not path:
        return values
    text = Path(path).read_text().replace("\\\n", " ")
    for line in text.splitlines():
        line = re.sub(r"\$[({](\w+)[)}]", lambda m: values.get(m[1], os.environ.get(m[1], "")), line)
        if found := re.match(r"\s*-?include\s+(\S+)", line):
            if Path(found[1]).is_file():
                read_settings(found[1], values)
            elif not line.lstrip().startswith("-"):
                raise SystemExit(f"FAIL settings: {path} includes {found[1]}, which does not exist")
            continue
        found = re.match(r"\s*(?:export\s+)?([A-Za-z_]\w*)\s*(\?=|:=|\+=|=)\s*(.*?)\s*(?:#.*)?$", line)
        if not found:
            continue
        name, operator, value = found.groups()
        if operator == "?=" and name in values:
            continue
        values[name] = (values.get(name, "") + " " + value).strip() if operator == "+=" else value
    return values


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def covers(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]
