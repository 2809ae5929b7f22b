# -----------------------------------------------------------------------------
# layout_reader.py : streaming LEF and DEF readers for the checks
# -----------------------------------------------------------------------------

import glob
import os
import re

PLACED = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
POINT = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")
RECT = re.compile(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def text_lines(path):
    """The lines of a file with their white space stripped, blank ones left out."""
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text:
                yield text


# =============================================================================
# LEF
# =============================================================================
class Master:
    __slots__ = ("name", "kind", "width", "height", "pins")

    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}

    def outputs(self):
        return [name for name, pin in self.pins.items() if pin["direction"] == "OUTPUT"]


def read_lefs(paths):
    """Masters of the given LEF files or folders: size, class, and each pin's
    direction, use and first port rectangle (microns, unplaced)."""
    files = []
    for path in paths:
        files += sorted(glob.glob(os.path.join(path, "*.lef"))) if os.path.isdir(path) else [path]
    if not files:
        raise ValueError(f"no LEF in {' '.join(paths)}")
    masters = {}
    for path in files:
        master = None
        pin = None
        for text in text_lines(path):
            words = text.split()
            key = words[0]
            if key == "MACRO":
                master = masters[words[1]] = Master(words[1])
                pin = None
            elif master is None:
                continue
            elif key == "END" and len(words) > 1:
                if pin is not None and words[1] == pin[0]:
                    pin = None
                elif words[1] == master.name:
                    master = None
            elif pin is not None:
                if key == "DIRECTION":
                    pin[1]["direction"] = words[1]
                elif key == "USE":
                    pin[1]["use"] = words[1]
                elif key == "RECT" and pin[1]["rect"] is None:
                    pin[1]["rect"] = tuple(float(value) for value in words[1:5])
            elif key == "PIN":
                pin = (words[1], {"direction": "", "use": "SIGNAL", "rect": None})
                master.pins[words[1]] = pin[1]
            elif key == "SIZE":
                master.width, master.height = float(words[1]), float(words[3])
            elif key == "CLASS":
                master.kind = " ".join(words[1:]).rstrip(" ;")
    if not masters:
        raise ValueError(f"no MACRO in {' '.join(files)}")
    return masters


def place_point(x, y, width, height, origin, orient):
    """A point of a master (microns from its corner) placed at origin in a DEF
    orientation. The placed bounding box starts at origin in every case."""
    transforms = {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x),
    }
    dx, dy = transforms[orient]
    return origin[0] + dx, origin[1] + dy


# =============================================================================
# DEF
# =============================================================================
class Layout:
    def __init__(self):
        self.dbu = None
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.regions = {}
        self.nets = {}
        self.statements = {}


def read_def(path, keep=()):
    """Reads a DEF in one pass. Wires and special nets are skipped, so a routed
    DEF costs little more than a placed one. The whole statements of the
    sections named in keep are also held, for a caller that reads more."""
    layout = Layout()
    section = None
    statement = []
    kept = []
    net = None
    in_head = False
    declared = {}
    finished = False
    for line in text_lines(path):
        text = line
        if section is None:
            words = text.split()
            if words[0] == "UNITS":
                layout.dbu = float(words[3])
            elif words[0] == "DIEAREA":
                layout.die = [int(value) for value in re.findall(r"-?\d+", text)[:4]]
            elif words[0] == "ROW":
                layout.rows.append(words)
            elif words[0] in ("REGIONS", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS"):
                section = words[0]
            elif words[:2] == ["END", "DESIGN"]:
                finished = True
            if section in ("COMPONENTS", "NETS"):
                declared[section] = int(words[1])
            continue

        if text.startswith("END ") and text.split()[1] == section:
            section = None
            continue

        if section in keep:
            kept.append(text)
            if text.endswith(";"):
                layout.statements.setdefault(section, []).append(" ".join(kept))
                kept = []
        if section == "SPECIALNETS":
            continue

        if section == "NETS":
            if text[0] == "-":
                words = text.split(None, 2)
                net = layout.nets[words[1]] = []
                in_head = True
                text = words[2] if len(words) > 2 else ""
            if in_head:
                head, plus, tail = text.partition("+")
                net.extend(CONNECTION.findall(head))
                if CONNECTION.sub("", head).strip(" ;"):
                    raise ValueError(f"{path}: cannot read the net line '{line}'")
                if plus or text.endswith(";"):
                    in_head = False
            continue

        statement.append(text)
        if not text.endswith(";"):
            continue
        whole = " ".join(statement)
        statement = []
        if section == "COMPONENTS":
            words = whole.split(None, 3)
            match = PLACED.search(whole)
            if words[0] != "-" or len(words) < 3:
                raise ValueError(f"{path}: cannot read the component '{whole}'")
            if match:
                layout.components[words[1]] = (words[2], match.group(1), int(match.group(2)),
                                               int(match.group(3)), match.group(4))
            else:
                layout.components[words[1]] = (words[2], "UNPLACED", 0, 0, "N")
        elif section == "PINS":
            words = whole.split()
            match = re.search(r"\+\s+NET\s+(\S+)", whole)
            place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", whole)
            layout.pins[words[1]] = (match.group(1) if match else None,
                                     (int(place.group(1)), int(place.group(2))) if place else None)
        elif section == "BLOCKAGES":
            kind = "PLACEMENT" if "PLACEMENT" in whole.split()[1:2] else None
            if (match := re.search(r"LAYER\s+(\S+)", whole)):
                kind = match.group(1)
            for box in RECT.findall(whole):
                layout.blockages.append((kind, [int(value) for value in box]))
        elif section == "REGIONS":
            corners = [int(value) for point in POINT.findall(whole.split("+")[0]) for value in point]
            layout.regions[whole.split()[1]] = [corners[index:index + 4] for index in range(0, len(corners) - 3, 4)]

    if not finished:
        raise ValueError(f"{path} ends before END DESIGN")
    if layout.dbu is None or layout.die is None:
        raise ValueError(f"{path} has no UNITS or DIEAREA")
    found = {"COMPONENTS": len(layout.components), "NETS": len(layout.nets)}
    for key, count in declared.items():
        if count != found[key]:
            raise ValueError(f"{path} declares {count} {key.lower()} and holds {found[key]}")
    if not layout.components or not layout.nets:
        raise ValueError(f"{path} has no components or no nets")
    for net, connections in layout.nets.items():
        for inst, pin in connections:
            if inst != "PIN" and inst not in layout.components:
                raise ValueError(f"{path}: net {net} names the unknown instance {inst}")
    return layout
