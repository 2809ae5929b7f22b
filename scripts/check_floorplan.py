#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_floorplan.py : placed design against floorplan and scan targets
# -----------------------------------------------------------------------------
"""Usage: check_floorplan.py --def PLACED.def --plan floorplan.txt --chains scan_chains.tsv --lef-dir DIR

Reads the placed DEF, the cell views and the floorplan derivation that the
flow wrote, and prints one PASS or FAIL line for each target of the
Luque-ARS Specification, sections 6 and 7. Exits 1 if a target is missed and
2 if an input cannot be read.
"""

import argparse
import math
import re
import sys

from layout_reader import read_def, read_lefs

SIGNAL_LAYERS = {f"M{level}" for level in range(1, 8)}
SUPPLY_LAYERS = {"M8", "M9"}
TRACK_PITCH = {"M4": 0.048, "M5": 0.048}

# Outline of RTL freeze (Luque-ARS Specification, section 6.1). Taps, the clock
# tree and repair added 7 to 10 points of utilization in the routed layouts, so
# a start above 60% would end near 70%.
FREEZE_CORE = (292.302, 194.940)
MAX_UTILIZATION = 0.60
ORIENTATIONS = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}


# =============================================================================
# Readers
# =============================================================================
def read_plan(path):
    plan = {}
    with open(path) as handle:
        for line in handle:
            parts = line.split(None, 1)
            if len(parts) == 2 and not line.startswith("#"):
                plan[parts[0]] = parts[1].strip()
    for key in ("cell_area_um2", "macro_area_um2", "utilization", "keepout_x", "keepout_y", "keepout_um",
                "pin_channel_um", "pin_pitch_tracks", "scan_chains", "signal_layers", "supply_pin_layers",
                "bank_pattern"):
        if key not in plan:
            raise ValueError(f"{path} has no {key}")
    return plan


def read_design(path):
    """The DEF in microns, with the pin shapes, supply straps and routing
    layers that the layout reader passes over."""
    layout = read_def(path, keep=("PINS", "SPECIALNETS", "NETS"))
    scale = layout.dbu
    design = {"dbu": scale, "die": [value / scale for value in layout.die], "rows": layout.rows,
              "components": {}, "pins": {}, "blockages": [], "special": [], "nets": {}}

    for name, (master, status, x, y, orient) in layout.components.items():
        design["components"][name] = {"master": master, "status": status, "x": x / scale, "y": y / scale,
                                      "orient": orient}

    for text in layout.statements.get("PINS", []):
        name = text.split()[1]
        net, location = layout.pins[name]
        pin = {"net": net, "use": "SIGNAL", "layer": None, "box": None,
               "location": (location[0] / scale, location[1] / scale) if location else None}
        if (match := re.search(r"\+\s+USE\s+(\S+)", text)):
            pin["use"] = match.group(1)
        if (match := re.search(r"\+\s+LAYER\s+(\S+)\s+(?:MASK\s+\d+\s+)?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)):
            pin["layer"] = match.group(1)
            pin["box"] = [int(value) / scale for value in match.groups()[1:]]
        design["pins"][name] = pin

    for kind, box in layout.blockages:
        design["blockages"].append((kind, [value / scale for value in box]))

    for text in layout.statements.get("SPECIALNETS", []):
        net = text.split()[1]
        use = re.search(r"\+\s+USE\s+(\S+)", text)
        use = use.group(1) if use else "SIGNAL"
        for part in re.split(r"\s(?:\+\s+ROUTED|\+\s+FIXED|NEW)\s", text)[1:]:
            words = part.split()
            if len(words) < 2 or not words[1].isdigit():
                continue
            layer, width = words[0], int(words[1]) / scale
            points = []
            for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*(?:-?\d+\s*)?\)", part):
                last = points[-1] if points else (0, 0)
                points.append((last[0] if x == "*" else int(x) / scale, last[1] if y == "*" else int(y) / scale))
            half = width / 2
            for first, second in zip(points, points[1:]):
                # A wire of a grid ends where its path ends; it is wide across its run.
                if first[0] == second[0]:
                    box = [first[0] - half, min(first[1], second[1]), first[0] + half, max(first[1], second[1])]
                else:
                    box = [min(first[0], second[0]), first[1] - half, max(first[0], second[0]), first[1] + half]
                design["special"].append((net, use, layer, box))
            if len(points) == 1:
                design["special"].append((net, use, layer, [points[0][0], points[0][1], points[0][0], points[0][1]]))

    layers = {}
    for text in layout.statements.get("NETS", []):
        layers[text.split()[1]] = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", text))
    for name, connections in layout.nets.items():
        design["nets"][name] = {"connections": connections, "layers": layers.get(name, set())}
    return design


# =============================================================================
# Geometry
# =============================================================================
# Boxes that only touch do not overlap. Coordinates are in microns from a
# 1 nm grid, so sums of them carry rounding below a tenth of a nanometre.
EPSILON = 1e-4


def overlaps(first, second):
    return (first[0] < second[2] - EPSILON and first[2] > second[0] + EPSILON
            and first[1] < second[3] - EPSILON and first[3] > second[1] + EPSILON)


def component_box(component, masters):
    master = masters[component["master"]]
    width, height = master.width, master.height
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return [component["x"], component["y"], component["x"] + width, component["y"] + height]


def is_macro(component, masters):
    master = masters.get(component["master"])
    return master is not None and master.kind.startswith("BLOCK")


def core_box(design):
    boxes = []
    for words in design["rows"]:
        x, y, count, step = float(words[3]), float(words[4]), int(words[7]), float(words[11])
        boxes.append((x, y, x + count * step))
    scale = design["dbu"]
    return [min(box[0] for box in boxes) / scale, min(box[1] for box in boxes) / scale,
            max(box[2] for box in boxes) / scale, max(box[1] for box in boxes) / scale]


# =============================================================================
# Checks
# =============================================================================
class Report:
    def __init__(self):
        self.failed = 0

    def result(self, name, faults, passed):
        if faults:
            self.failed += 1
            print(f"FAIL {name}: {len(faults)} fault(s)")
            for fault in faults[:12]:
                print(f"     {fault}")
        else:
            print(f"PASS {name}: {passed}")


def check_settings(plan, design, report):
    faults = []
    if float(plan["utilization"]) > MAX_UTILIZATION:
        faults.append(f"starting utilization {plan['utilization']} of the free area, above {MAX_UTILIZATION}")
    if abs(float(plan["keepout_x"]) - 0.25) > 1e-6 or abs(float(plan["keepout_y"]) - 0.30) > 1e-6:
        faults.append(f"keep-out setting {plan['keepout_x']} x {plan['keepout_y']}, not 0.25 x 0.30")
    if int(float(plan["pin_pitch_tracks"])) != 6:
        faults.append(f"pins every {plan['pin_pitch_tracks']} tracks, not 6")
    if int(float(plan["scan_chains"])) != 16:
        faults.append(f"{plan['scan_chains']} scan chains planned, not 16")
    low, high = plan["signal_layers"].split("-")
    if low not in SIGNAL_LAYERS or high not in SIGNAL_LAYERS:
        faults.append(f"signal layers {plan['signal_layers']} leave M1 to M7")
    if set(plan["supply_pin_layers"].split()) != SUPPLY_LAYERS:
        faults.append(f"supply pins on {plan['supply_pin_layers']}, not M8 and M9")
    report.result("settings", faults, f"free-area use at most {MAX_UTILIZATION}, keep-out 0.25 x 0.30, pins every 6 tracks, 16 chains, "
                  f"signals on {plan['signal_layers']}")


def check_outline(plan, design, masters, report, keepout):
    """The core is the outline of RTL freeze, the keep-out covers its north-east
    corner, and the netlist's area fills at most 60% of what macros, halos and
    the keep-out leave."""
    faults = []
    die = design["die"]
    rows = core_box(design)
    width = float(plan["core_width_um"])
    height = float(plan["core_height_um"])
    if abs(rows[0] + width - rows[2]) > 0.1 or rows[3] > rows[1] + height:
        faults.append(f"rows {rows} do not fill a core of {width} x {height} um")
    if abs(width - FREEZE_CORE[0]) > 1e-3 or abs(height - FREEZE_CORE[1]) > 1e-3:
        faults.append(f"core {width} x {height} um is not the outline of RTL freeze, "
                      f"{FREEZE_CORE[0]} x {FREEZE_CORE[1]} um")
    if keepout[2] < die[2] - 1e-3 or keepout[3] < die[3] - 1e-3:
        faults.append(f"keep-out {keepout} does not reach the north-east corner of the die {die}")
    if keepout[0] > rows[0] + 0.75 * width + 0.1 or keepout[1] > rows[1] + 0.70 * height + 0.3:
        faults.append(f"keep-out {keepout} is smaller than a quarter of the width by 30% of the height")

    cell_area = float(plan["cell_area_um2"])
    macro_area = float(plan["macro_area_um2"])
    keepout_core = (rows[0] + width - keepout[0]) * (rows[1] + height - keepout[1])
    free = width * height - macro_area - keepout_core
    utilization = cell_area / free
    if utilization > MAX_UTILIZATION:
        faults.append(f"starting utilization {utilization:.3f} of the free area, above {MAX_UTILIZATION}")

    blocks = [component_box(component, masters) for component in design["components"].values()
              if is_macro(component, masters)]
    sram_area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in blocks)
    if sram_area > macro_area + 1e-3:
        faults.append(f"macro area {sram_area:.0f} um2 exceeds the derivation's {macro_area:.0f} um2")
    report.result("outline", faults, f"core {width:.1f} x {height:.1f} um, A {cell_area:.0f} um2, "
                  f"M {macro_area:.0f} um2, keep-out {keepout_core:.0f} um2 of the core, "
                  f"starting utilization {utilization:.3f} of the free area")


def check_keepout(design, masters, report, keepout):
    faults = []
    layers_blocked = {kind for kind, box in design["blockages"] if kind and box[0] <= keepout[0] + 1e-3
                      and box[1] <= keepout[1] + 1e-3 and box[2] >= keepout[2] - 1e-3 and box[3] >= keepout[3] - 1e-3}
    for needed in ["PLACEMENT"] + [f"M{level}" for level in range(1, 10)]:
        if needed not in layers_blocked:
            faults.append(f"keep-out has no {needed.lower() if needed == 'PLACEMENT' else needed} blockage")
    for name, component in design["components"].items():
        if component["master"] not in masters:
            faults.append(f"{name} has no LEF view ({component['master']})")
            continue
        if overlaps(component_box(component, masters), keepout):
            faults.append(f"cell {name} ({component['master']}) in the keep-out")
    for net, use, layer, box in design["special"]:
        if overlaps(box, keepout):
            faults.append(f"{net} strap on {layer} at {[round(value, 3) for value in box]} in the keep-out")
    for name, pin in design["pins"].items():
        if pin["location"] and keepout[0] < pin["location"][0] < keepout[2] and keepout[1] < pin["location"][1] < keepout[3]:
            faults.append(f"pin {name} in the keep-out")
    report.result("keep-out", faults, f"{keepout} holds no cell, strap or pin and is blocked on every layer")


def pin_edge(pin, die):
    x, y = pin["location"]
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def check_pins(plan, design, report, keepout):
    faults = []
    die = design["die"]
    rules = [("hp0_", "west"), ("hp1_", "west"), ("ev_", "south"), ("cin_", "south"), ("fn_", "east"),
             ("cfg_", "north"), ("clk_", "north"), ("rst_", "north"), ("scan_", "north"), ("test_", "north")]
    edges = {}
    signal = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    for name, pin in signal.items():
        if pin["location"] is None:
            faults.append(f"pin {name} is not placed")
            continue
        edge = pin_edge(pin, die)
        expected = next((side for prefix, side in rules if name.startswith(prefix)), None)
        if expected is None:
            faults.append(f"pin {name} has no edge in the plan")
        elif edge != expected:
            faults.append(f"pin {name} on the {edge} edge, not the {expected}")
        if pin["layer"] not in SIGNAL_LAYERS:
            faults.append(f"pin {name} on {pin['layer']}, outside M1 to M7")
        edges.setdefault(edge, []).append((name, pin))
    for name, pin in signal.items():
        if pin["location"] is None:
            continue
        x, y = pin["location"]
        if name.startswith("fn_") and y > keepout[1]:
            faults.append(f"fence pin {name} beside the keep-out")
        if pin_edge(pin, die) == "north" and x > keepout[0]:
            faults.append(f"north pin {name} above the keep-out")
    cin = [pin["location"][0] for name, pin in signal.items() if name.startswith("cin_") and pin["location"]]
    events = [pin["location"][0] for name, pin in signal.items() if name.startswith("ev_") and pin["location"]]
    if cin and events and max(cin) > min(events):
        faults.append("completion-in pins are not all west of the event pins on the south edge")

    least = {}
    for edge, pins in edges.items():
        along = 1 if edge in ("west", "east") else 0
        spots = sorted(pin["location"][along] for name, pin in pins)
        layer = pins[0][1]["layer"]
        pitch = TRACK_PITCH.get(layer, 0.048) * int(float(plan["pin_pitch_tracks"]))
        gaps = [second - first for first, second in zip(spots, spots[1:])]
        least[edge] = min(gaps) if gaps else math.inf
        if gaps and least[edge] < pitch - 1e-3:
            faults.append(f"pins on the {edge} edge stand {least[edge]:.3f} um apart, under {pitch:.3f} um")
    report.result("pins", faults, f"{len(signal)} pins on their edges, closest "
                  + ", ".join(f"{edge} {gap:.3f} um" for edge, gap in sorted(least.items())))


def check_macros(plan, design, masters, report):
    faults = []
    pattern = re.compile(plan["bank_pattern"])
    srams = [(name, component) for name, component in design["components"].items()
             if is_macro(component, masters)]
    if len(srams) != 9:
        faults.append(f"{len(srams)} macros, not nine")
    banks = [(int(match.group(1)), name, component) for name, component in srams if (match := pattern.search(name))]
    buffers = [(name, component) for name, component in srams if not pattern.search(name)]
    if len(banks) != 8 or len(buffers) != 1:
        faults.append(f"{len(banks)} banks and {len(buffers)} completion buffers, not eight and one")
    row = sorted(srams, key=lambda item: item[1]["x"])
    if buffers and row and row[0][0] != buffers[0][0]:
        faults.append(f"{row[0][0]} stands at the west end, not the completion buffer")
    if buffers and ORIENTATIONS.get(buffers[0][1]["orient"]) != "R0":
        faults.append(f"completion buffer in {ORIENTATIONS.get(buffers[0][1]['orient'])}, not R0 with its pins west")
    bank_row = [item for item in row if pattern.search(item[0])]
    order = [int(pattern.search(name).group(1)) for name, component in bank_row]
    if order != sorted(order):
        faults.append(f"banks stand in the order {order}")
    channel = float(plan["pin_channel_um"])
    for index, (name, component) in enumerate(bank_row):
        expected = "MY" if index % 2 == 0 else "R0"
        if ORIENTATIONS.get(component["orient"]) != expected:
            faults.append(f"bank {name} in {ORIENTATIONS.get(component['orient'])}, not {expected}")
    boxes = [component_box(component, masters) for name, component in row]
    for index in range(1, len(boxes)):
        gap = boxes[index][0] - boxes[index - 1][2]
        facing = index % 2 == 0
        expected = channel if facing else 0.0
        if abs(gap - expected) > 1e-3:
            faults.append(f"{row[index - 1][0]} and {row[index][0]} stand {gap:.3f} um apart, not {expected}")
    if len({round(box[1], 3) for box in boxes}) > 1:
        faults.append("macros do not stand in one row")
    if boxes and boxes[0][1] - core_box(design)[1] < 6.0 - 1e-3:
        faults.append("the macro row leaves no 6 um corridor along the south edge")
    for name, component in srams:
        if component["status"] not in ("FIXED", "COVER"):
            faults.append(f"macro {name} is {component['status']}, not fixed")
    report.result("macros", faults, "completion buffer R0 at the west end, banks in MY/R0 pairs on 6 um channels")


def check_chains(plan, design, masters, chains_file, report):
    """Sixteen chains of about equal length from scan_in[i] to scan_out[i], through every
    scan register once, on one clock root, as the chain table records them."""
    faults = []
    drivers = {}
    loads = {}
    net_of = {}
    for net, entry in design["nets"].items():
        for inst, pin in entry["connections"]:
            net_of[(inst, pin)] = net
            master = masters.get(design["components"].get(inst, {}).get("master"))
            if inst != "PIN" and master is not None and master.pins.get(pin, {}).get("direction") == "OUTPUT":
                drivers[net] = (inst, pin)
            else:
                loads.setdefault(net, []).append((inst, pin))

    scan = {name for name, component in design["components"].items() if component["master"].startswith("SDFH")}
    seen = set()
    lengths = {}
    count = int(float(plan["scan_chains"]))
    for index in range(count):
        net = net_of.get(("PIN", f"scan_in[{index}]"))
        members = []
        while net is not None:
            net = through_buffers(net, loads, net_of, design)
            following = [inst for inst, pin in loads.get(net, []) if pin == "SI" and inst != "PIN"]
            if len(following) > 1:
                faults.append(f"chain {index}: net {net} feeds {len(following)} scan inputs")
                break
            if not following:
                break
            member = following[0]
            if member in seen or member in members:
                faults.append(f"chain {index}: {member} is stitched twice")
                break
            members.append(member)
            net = net_of.get((member, "QN"))
        ends = ("PIN", f"scan_out[{index}]") in loads.get(through_buffers(net, loads, net_of, design, "PIN"), [])
        if not members:
            faults.append(f"chain {index}: scan_in[{index}] reaches no scan register")
        elif not ends:
            faults.append(f"chain {index}: the last register does not reach scan_out[{index}]")
        for member in members:
            if member not in scan:
                faults.append(f"chain {index}: {member} is no scan register")
        seen.update(members)
        lengths[index] = len(members)
    missing = scan - seen
    if missing:
        faults.append(f"{len(missing)} scan registers in no chain, such as {sorted(missing)[:3]}")
    if lengths and max(lengths.values()) - min(lengths.values()) > max(2, 0.01 * sum(lengths.values()) / len(lengths)):
        faults.append(f"chain lengths from {min(lengths.values())} to {max(lengths.values())}")

    ports = {pin["net"]: name for name, pin in design["pins"].items() if pin["net"]}
    roots = {}
    for name in scan:
        roots.setdefault(clock_root(net_of.get((name, "CLK")), drivers, net_of, design, ports), []).append(name)
    if len(roots) != 1:
        faults.append(f"scan registers on {len(roots)} clock roots: {sorted(str(root) for root in roots)}")

    table = {}
    with open(chains_file) as handle:
        lines = [line for line in handle.read().splitlines() if line and not line.startswith("#")]
    for line in lines[1:]:
        fields = line.split("\t")
        table[int(fields[0])] = (int(fields[3]), fields[4])
    for index, length in lengths.items():
        recorded = table.get(index)
        if recorded is None:
            faults.append(f"chain {index} missing from {chains_file}")
        elif recorded != (length, "yes" if length % 2 else "no"):
            faults.append(f"chain {index}: {chains_file} records {recorded}, the layout has {length} registers")
    report.result("scan chains", faults, f"{count} chains of {min(lengths.values(), default=0)} to "
                  f"{max(lengths.values(), default=0)} registers on clock root {next(iter(roots), None)}, "
                  "inversion recorded")


def through_buffers(net, loads, net_of, design, stop="SI"):
    """The first net, from this one through buffers alone, that feeds a scan input or a port."""
    frontier = [net]
    for step in range(6):
        following = []
        for current in frontier:
            if current is None:
                continue
            if any(pin == stop or inst == stop for inst, pin in loads.get(current, [])):
                return current
            following += [net_of.get((inst, "Y")) for inst, pin in loads.get(current, [])
                          if inst != "PIN" and pin == "A" and design["components"][inst]["master"].startswith("BUF")]
        frontier = following
    return net


def clock_root(net, drivers, net_of, design, ports):
    for step in range(64):
        if net is None:
            return None
        driver = drivers.get(net)
        if driver is None:
            return ports.get(net)
        inst = driver[0]
        master = design["components"][inst]["master"]
        if master.startswith("ICG"):
            net = net_of.get((inst, "CLK"))
        elif re.match(r"(BUF|INV|CKINV|HB)", master):
            net = net_of.get((inst, "A"))
        else:
            return inst
    return None


def check_layers(design, report):
    faults = []
    for net, use, layer, box in design["special"]:
        if layer in SUPPLY_LAYERS and use not in ("POWER", "GROUND"):
            faults.append(f"{net} ({use}) on {layer}, which carries power only")
    for name, entry in design["nets"].items():
        high = entry["layers"] - SIGNAL_LAYERS
        if high:
            faults.append(f"signal net {name} routed on {sorted(high)}")
    supply = {name: pin for name, pin in design["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    if not supply:
        faults.append("no supply pins")
    for name, pin in supply.items():
        if pin["layer"] not in SUPPLY_LAYERS:
            faults.append(f"supply pin {name} on {pin['layer']}, not M8 or M9")
    straps = {layer for net, use, layer, box in design["special"] if use in ("POWER", "GROUND")}
    if not SUPPLY_LAYERS <= straps:
        faults.append(f"no supply straps on {sorted(SUPPLY_LAYERS - straps)}")
    report.result("layers", faults, "signals on M1 to M7, M8 and M9 carry power only and hold the supply pins")


# =============================================================================
# Main
# =============================================================================
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--lef-dir", required=True)
    arguments = parser.parse_args()

    try:
        plan = read_plan(arguments.plan)
        masters = read_lefs([arguments.lef_dir])
        design = read_design(arguments.def_file)
        keepout = [float(value) for value in plan["keepout_um"].split()]
    except (OSError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL inputs: {error}")
        return 2

    report = Report()
    check_settings(plan, design, report)
    check_outline(plan, design, masters, report, keepout)
    check_keepout(design, masters, report, keepout)
    check_pins(plan, design, report, keepout)
    check_macros(plan, design, masters, report)
    try:
        check_chains(plan, design, masters, arguments.chains, report)
    except (OSError, ValueError, IndexError, KeyError) as error:
        report.result("scan chains", [f"cannot be traced: {error}"], "")
    check_layers(design, report)
    print(f"{report.failed} of 7 targets missed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
