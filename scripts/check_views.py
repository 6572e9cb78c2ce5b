#!/usr/bin/env python3
import csv
import re
import sys
from pathlib import Path

DESIGN = "fde"
CORNERS = ("ss", "tt", "ff")
MODES = ("func", "shift")
SIGNAL_LAYERS = ("met1", "met2", "met3", "met4")
INTERFACES = {"pixel stream", "detections", "register port", "scan", "clock", "reset", "test", "supply"}
COLUMNS = ["pin", "direction", "side", "layer", "x_um", "y_um", "interface"]
TOLERANCE = 0.0005  # um, half the database unit


class Failure(Exception):
    pass


def view(name):
    path = views / name
    if not path.is_file() or path.stat().st_size == 0:
        raise Failure(f"{path} is missing or empty")
    return path


def expand(name, msb, lsb):
    if msb is None:
        return [name]
    low, high = sorted((int(msb), int(lsb)))
    return [f"{name}[{bit}]" for bit in range(low, high + 1)]


def compare(label, found, expected):
    """Names and directions of two views, as dicts"""
    missing = sorted(set(expected) - set(found))
    extra = sorted(set(found) - set(expected))
    turned = sorted(name for name in set(found) & set(expected) if found[name] != expected[name])
    problems = []
    if missing:
        problems.append(f"{len(missing)} LEF pins missing, such as {', '.join(missing[:3])}")
    if extra:
        problems.append(f"{len(extra)} pins not in the LEF, such as {', '.join(extra[:3])}")
    if turned:
        name = turned[0]
        problems.append(f"{len(turned)} directions differ, such as {name} ({found[name]} against {expected[name]})")
    if problems:
        raise Failure(f"{label}: " + "; ".join(problems))
    return f"{len(found)} pins agree"


# LEF
def read_lef():
    path = view(f"{DESIGN}.lef")
    size = None
    pins = {}
    pin = None
    layer = None
    in_macro = in_obs = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.replace(";", " ; ").split()
        if not words or words[0].startswith("#"):
            continue
        keyword = words[0]
        if keyword == "MACRO":
            in_macro = words[1] == DESIGN
        elif not in_macro:
            continue
        elif keyword == "SIZE":
            if len(words) < 4 or words[2] != "BY":
                raise Failure(f"{path}:{number}: unreadable SIZE")
            size = (float(words[1]), float(words[3]))
        elif keyword == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "rects": []}
            pins[words[1]] = pin
        elif keyword == "OBS":
            in_obs = True
        elif keyword == "END" and len(words) > 1 and pin is not None and words[1] in pins:
            pin = None
        elif keyword == "END" and len(words) == 1 and in_obs:
            in_obs = False
        elif keyword == "END" and len(words) > 1 and words[1] == DESIGN:
            in_macro = False
        elif in_obs:
            continue
        elif pin is not None and keyword == "DIRECTION":
            pin["direction"] = words[1].lower()
        elif pin is not None and keyword == "USE":
            pin["use"] = words[1]
        elif pin is not None and keyword == "LAYER":
            layer = words[1]
        elif pin is not None and keyword == "RECT":
            try:
                x0, y0, x1, y1 = (float(word) for word in words[1:5])
            except ValueError:
                raise Failure(f"{path}:{number}: unreadable RECT")
            pin["rects"].append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
    if size is None or not pins:
        raise Failure(f"{path} has no macro {DESIGN} with a SIZE and pins")
    signals = {name: pin["direction"] for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    supplies = {name: pin["direction"] for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
    return {"size": size, "pins": pins, "signals": signals, "supplies": supplies}


# NETLIST
def read_netlist(name):
    path = view(name)
    header = None
    ports = {}
    text = []
    with open(path) as netlist:
        for line in netlist:
            line = re.sub(r"//.*", "", line)
            if "endmodule" in line or re.match(r"\s*(wire|assign)\b", line):
                break
            text.append(line)
    body = "".join(text)
    found = re.search(rf"\bmodule\s+{DESIGN}\s*\(([^)]*)\)\s*;", body)
    if not found:
        raise Failure(f"{path} has no module {DESIGN}")
    header = {word.strip() for word in found.group(1).split(",") if word.strip()}
    for direction, msb, lsb, names in re.findall(r"\b(input|output|inout)\b\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);",
                                                 body[found.end():]):
        for port in names.split(","):
            port = port.strip()
            if port not in header:
                raise Failure(f"{path}: {port} is declared but not in the port list")
            for bit in expand(port, msb or None, lsb or None):
                ports[bit] = direction
    declared = {re.sub(r"\[\d+\]$", "", bit) for bit in ports}
    if declared != header:
        raise Failure(f"{path}: {len(header - declared)} ports of the list have no direction")
    return ports


# LIBERTY
TOKEN = re.compile(r'/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def liberty_groups(path):
    tokens = [token for token in TOKEN.findall(path.read_text())
              if not token.startswith("/*") and token != "\\\n"]
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise Failure(f"{path} ends early")
        token = tokens[position]
        if expected and token != expected:
            raise Failure(f"{path}: '{expected}' expected near token {position} ('{token}')")
        position += 1
        return token

    def peek():
        if position >= len(tokens):
            raise Failure(f"{path} ends early")
        return tokens[position]

    def body():
        statements = []
        while peek() != "}":
            name = take()
            if peek() == ":":
                take(":")
                value = []
                while peek() != ";":
                    if peek() in (":", "{", "}"):
                        raise Failure(f"{path}: no ';' after the attribute {name}")
                    value.append(take())
                take(";")
                statements.append(("attribute", name, " ".join(value).strip('"'), None))
            else:
                take("(")
                arguments = []
                while peek() != ")":
                    token = take()
                    if token != ",":
                        arguments.append(token.strip('"'))
                take(")")
                if peek() == "{":
                    take("{")
                    statements.append(("group", name, arguments, body()))
                    take("}")
                else:
                    take(";")
                    statements.append(("complex", name, arguments, None))
        return statements

    take("library")
    take("(")
    while peek() != ")":
        take()
    take(")")
    take("{")
    library = body()
    take("}")
    if position != len(tokens):
        raise Failure(f"{path}: text after the library group")
    return library


def read_liberty(corner):
    path = view(f"{DESIGN}.{corner}.lib")
    cells = [statement for statement in liberty_groups(path)
             if statement[0] == "group" and statement[1] == "cell" and statement[2] == [DESIGN]]
    if len(cells) != 1:
        raise Failure(f"{path} has {len(cells)} cells named {DESIGN}")
    pins = {}
    supplies = {}

    def direction(statements, inherited=None):
        for kind, name, value, _ in statements:
            if kind == "attribute" and name == "direction":
                return value
        return inherited

    for kind, name, arguments, statements in cells[0][3]:
        if kind != "group":
            continue
        if name == "pin":
            pins[arguments[0]] = direction(statements)
        elif name == "bus":
            bus = direction(statements)
            for inner, inner_name, inner_arguments, inner_statements in statements:
                if inner == "group" and inner_name == "pin":
                    pins[inner_arguments[0]] = direction(inner_statements, bus)
        elif name == "pg_pin":
            supplies[arguments[0]] = direction(statements, "inout")
    return pins, supplies


# SPEF
def read_spef_ports(corner):
    path = view(f"{DESIGN}.{corner}.spef")
    design = None
    ports = {}
    directions = {"I": "input", "O": "output", "B": "inout"}
    with open(path) as spef:
        section = None
        for line in spef:
            if line.split()[:1] == ["*DESIGN"]:
                design = line.split()[1].strip('"')
            elif line.startswith("*PORTS"):
                section = "ports"
            elif section == "ports":
                words = line.split()
                if not words:
                    continue
                if words[0].startswith("*") and words[0] not in ("*P",) and not words[0][1:].isdigit():
                    break
                if words[0] == "*P":
                    words = words[1:]
                if len(words) < 2 or words[1] not in directions:
                    raise Failure(f"{path}: unreadable port line '{line.strip()}'")
                ports[words[0]] = directions[words[1]]
            elif line.startswith("*D_NET"):
                break
    if design != DESIGN or not ports:
        raise Failure(f"{path}: design {design}, {len(ports)} ports")
    return ports


# PIN ORDER
def read_pin_order():
    path = view(f"{DESIGN}.pins.csv")
    with open(path, newline="") as table:
        reader = csv.DictReader(table)
        if reader.fieldnames != COLUMNS:
            raise Failure(f"{path}: columns {reader.fieldnames}, not {COLUMNS}")
        rows = list(reader)
    for number, row in enumerate(rows, 2):
        try:
            row["x"] = float(row["x_um"])
            row["y"] = float(row["y_um"])
        except (TypeError, ValueError):
            raise Failure(f"{path}:{number}: unreadable position")
        if row["interface"] not in INTERFACES:
            raise Failure(f"{path}:{number}: unknown interface '{row['interface']}'")
    return rows


def edge_of(rect, size):
    layer, x0, y0, x1, y1 = rect
    width, height = size
    sides = [side for side, touches in (
        ("north", abs(y1 - height) < TOLERANCE), ("south", abs(y0) < TOLERANCE),
        ("west", abs(x0) < TOLERANCE), ("east", abs(x1 - width) < TOLERANCE)) if touches]
    return sides[0] if len(sides) == 1 else None


# CHECKS
def check_lef():
    lef = parsed("lef")
    width, height = lef["size"]
    off_layers = sorted(name for name in lef["signals"]
                        if not lef["pins"][name]["rects"]
                        or any(rect[0] not in SIGNAL_LAYERS for rect in lef["pins"][name]["rects"]))
    if off_layers:
        raise Failure(f"{len(off_layers)} signal pins off met1 to met4 or without shapes, such as {off_layers[0]}")
    if not lef["supplies"]:
        raise Failure("no supply pins")
    return (f"{width:g} x {height:g} um, {len(lef['signals'])} signal pins on met1 to met4, "
            f"supplies {', '.join(sorted(lef['supplies']))}")


def check_netlist():
    return compare("fde.v", parsed("netlist"), parsed("lef")["signals"])


def check_powered_netlist():
    ports = parsed("powered netlist")
    lef = parsed("lef")
    return compare("fde.pg.v", ports, {**lef["signals"], **lef["supplies"]})


def check_liberty(corner):
    pins, supplies = parsed(f"liberty {corner}")
    lef = parsed("lef")
    compare(f"fde.{corner}.lib", pins, lef["signals"])
    if set(supplies) != set(lef["supplies"]):
        raise Failure(f"fde.{corner}.lib: pg_pins {sorted(supplies)} against LEF supplies {sorted(lef['supplies'])}")
    return f"{len(pins)} pins and {len(supplies)} pg_pins agree"


def check_spef(corner):
    ports = parsed(f"spef {corner}")
    lef = parsed("lef")
    return compare(f"fde.{corner}.spef", {name: ports[name] for name in ports if name not in lef["supplies"]},
                   lef["signals"])


def check_pin_names():
    rows = parsed("pin order")
    lef = parsed("lef")
    signals = {}
    for row in rows:
        if row["interface"] == "supply":
            continue
        if row["pin"] in signals:
            raise Failure(f"{row['pin']} is listed twice")
        signals[row["pin"]] = row["direction"]
    compare("fde.pins.csv", signals, lef["signals"])
    supplies = {row["pin"] for row in rows if row["interface"] == "supply"}
    if supplies != set(lef["supplies"]):
        raise Failure(f"supply rows for {sorted(supplies)} against LEF supplies {sorted(lef['supplies'])}")
    turned = [row["pin"] for row in rows if row["interface"] == "supply" and row["direction"] != lef["supplies"][row["pin"]]]
    if turned:
        raise Failure(f"{len(turned)} supply rows with another direction than the LEF's")
    return f"{len(signals)} signal pins and {len(rows) - len(signals)} supply points agree"


def check_pin_places():
    rows = parsed("pin order")
    lef = parsed("lef")
    wrong = []
    for row in rows:
        pin = lef["pins"].get(row["pin"])
        rects = [rect for rect in (pin["rects"] if pin else [])
                 if rect[0] == row["layer"]
                 and abs((rect[1] + rect[3]) / 2 - row["x"]) < TOLERANCE
                 and abs((rect[2] + rect[4]) / 2 - row["y"]) < TOLERANCE]
        if not rects:
            wrong.append(f"{row['pin']} has no LEF shape on {row['layer']} centred at ({row['x_um']}, {row['y_um']})")
        elif edge_of(rects[0], lef["size"]) != row["side"]:
            edge = edge_of(rects[0], lef["size"])
            place = f"on the {edge} edge" if edge else "on no single edge"
            wrong.append(f"{row['pin']} is {place} in the LEF, not {row['side']}")
    if wrong:
        raise Failure(f"{len(wrong)} rows disagree, such as: {wrong[0]}")
    counts = {}
    for row in rows:
        counts[row["side"]] = counts.get(row["side"], 0) + 1
    return ", ".join(f"{count} {side}" for side, count in sorted(counts.items()))


def check_sdc(mode):
    path = view(f"{DESIGN}.{mode}.sdc")
    text = path.read_text()
    if re.search(r"^\s*(source|package\s+require)\b", text, re.M):
        raise Failure(f"{path.name} sources another file")
    lef = parsed("lef")
    names = set()
    for group in re.findall(r"get_ports\s+\{([^}]*)\}", text):
        names.update(group.split())
    unknown = sorted(names - set(lef["signals"]))
    if not names or unknown:
        raise Failure(f"{path.name}: {len(names)} ports named, {len(unknown)} not in the LEF {unknown[:3]}")
    return f"sources nothing, names {len(names)} LEF pins"


def check_gds_top():
    top, box = parsed("gds")
    if top != DESIGN:
        raise Failure(f"top cell is {top}")
    return f"top cell {top}"


def check_gds_box():
    top, box = parsed("gds")
    width, height = parsed("lef")["size"]
    if any(abs(a - b) > TOLERANCE for a, b in zip(box, (0.0, 0.0, width, height))):
        raise Failure(f"GDS box {box} against LEF SIZE {width:g} x {height:g}")
    return f"({box[0]:g}, {box[1]:g}) to ({box[2]:g}, {box[3]:g}) um"


def check_die_area():
    width, height = parsed("lef")["size"]
    die = parsed("def")
    if any(abs(a - b) > TOLERANCE for a, b in zip(die, (0.0, 0.0, width, height))):
        raise Failure(f"DEF die area {die} against LEF SIZE {width:g} x {height:g}")
    return f"{width:g} x {height:g} um"


def read_gds():
    path = view(f"{DESIGN}.gds")
    try:
        import klayout.db as db
    except ImportError as error:
        raise Failure(f"no KLayout Python module: {error}")
    layout = db.Layout()
    layout.read(str(path))
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Failure(f"{path} has {len(tops)} top cells")
    box = tops[0].dbbox()
    return tops[0].name, (box.left, box.bottom, box.right, box.top)


def read_def():
    if not def_path.is_file():
        raise Failure(f"{def_path} is missing")
    units = area = None
    with open(def_path) as design:
        for line in design:
            found = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
            if found:
                units = int(found.group(1))
            found = re.match(r"\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if found:
                area = [int(value) for value in found.groups()]
                break
    if units is None or area is None:
        raise Failure(f"{def_path} has no units or no rectangular die area")
    return tuple(value / units for value in area)


# RUN
views = Path(sys.argv[1]) if len(sys.argv) == 3 else None
def_path = Path(sys.argv[2]) if len(sys.argv) == 3 else None
if views is None:
    sys.exit("usage: check_views.py VIEWS_FOLDER DEF")

readers = {
    "lef": read_lef,
    "netlist": lambda: read_netlist(f"{DESIGN}.v"),
    "powered netlist": lambda: read_netlist(f"{DESIGN}.pg.v"),
    "pin order": read_pin_order,
    "gds": read_gds,
    "def": read_def,
    **{f"liberty {corner}": (lambda corner=corner: read_liberty(corner)) for corner in CORNERS},
    **{f"spef {corner}": (lambda corner=corner: read_spef_ports(corner)) for corner in CORNERS},
}
cache = {}


def parsed(name):
    if name not in cache:
        try:
            cache[name] = (True, readers[name]())
        except Failure as error:
            cache[name] = (False, str(error))
        except Exception as error:
            cache[name] = (False, f"{name} could not be read: {type(error).__name__}: {error}")
    good, value = cache[name]
    if not good:
        raise Failure(value)
    return value


checks = [
    ("LEF: abstract of fde", check_lef),
    ("netlist: ports of fde.v equal the LEF signal pins", check_netlist),
    ("netlist: ports of fde.pg.v equal the LEF pins with supplies", check_powered_netlist),
    *[(f"Liberty {corner}: pins equal the LEF pins", lambda corner=corner: check_liberty(corner)) for corner in CORNERS],
    *[(f"SPEF {corner}: ports equal the LEF signal pins", lambda corner=corner: check_spef(corner)) for corner in CORNERS],
    ("pin order: pins and directions agree with the LEF", check_pin_names),
    ("pin order: sides, layers and positions agree with the LEF", check_pin_places),
    *[(f"SDC {mode}: stands alone on the LEF pins", lambda mode=mode: check_sdc(mode)) for mode in MODES],
    ("GDS: top cell is fde", check_gds_top),
    ("GDS: bounding box equals the LEF SIZE", check_gds_box),
    ("LEF SIZE equals the DEF die area", check_die_area),
]

failed = 0
for label, function in checks:
    try:
        detail = function()
        print(f"PASS {label}: {detail}")
    except Failure as error:
        failed += 1
        print(f"FAIL {label}: {error}")
    except Exception as error:
        failed += 1
        print(f"FAIL {label}: {type(error).__name__}: {error}")
print(f"views {views}: {len(checks) - failed} of {len(checks)} checks passed")
sys.exit(1 if failed else 0)
