#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_read_wires.py : SRAM read-wire length and shelf density
# -----------------------------------------------------------------------------
"""Usage: check_read_wires.py --def PLACED.def --lef-dir DIR [--def ROUTED.def ...]

Holds a placed or routed layout to the read-wire and shelf targets of the
Luque-ARS Specification, section 6.3. Prints one PASS or FAIL line for each
SRAM and for the shelf, then a verdict. Exits 1 if a target is missed and 2
if an input cannot be read.
"""

import argparse
import sys
import time

from layout_reader import place_point, read_def, read_lefs

SRAM_MASTER = "fakeram_256x128"
SRAM_COUNT = 9
READ_PINS = "rd_out["
READ_WIRE_LIMIT = 120.0

# Luque-ARS Specification, section 6.3 gives the shelf's band above the core's
# south edge but no density of its own, so the 52% starting utilization of
# section 6.1 is the limit. The shelf spans the eastern pair's width whether or
# not the keep-out reaches over it.
SHELF_BAND = (90.0, 105.0)
SHELF_DENSITY_LIMIT = 0.52


def plain(name):
    return name.replace("\\", "")


# =============================================================================
# Netlist graph
# =============================================================================
class Graph:
    """Drivers and loads of every net, and which masters end a timing path."""

    def __init__(self, layout, masters):
        self.layout = layout
        self.masters = masters
        self.loads = {}
        self.output_net = {}
        missing = {component[0] for component in layout.components.values()} - set(masters)
        if missing:
            raise ValueError(f"no LEF view of {len(missing)} master(s), such as {sorted(missing)[:3]}")
        for net, connections in layout.nets.items():
            for inst, pin in connections:
                if inst != "PIN":
                    master = masters[layout.components[inst][0]]
                    if pin not in master.pins:
                        raise ValueError(f"net {net}: {master.name} has no pin {pin}")
                    if master.pins[pin]["direction"] == "OUTPUT":
                        self.output_net[(inst, pin)] = net
                        continue
                self.loads.setdefault(net, []).append((inst, pin))
        self.sequential = {name for name, master in masters.items()
                           if master.kind.startswith("BLOCK")
                           or any(pin["use"] == "CLOCK" for pin in master.pins.values())}

    def first_registers(self, net):
        """Every register, latch, clock gate, macro or port that the net reaches
        through combinational cells alone, the first on each path. The read
        data pass through the merge logic before any register, so the trace
        goes through every gate and not through buffers alone."""
        ends = set()
        seen = {net}
        pending = [net]
        while pending:
            current = pending.pop()
            for inst, pin in self.loads.get(current, ()):
                if inst == "PIN":
                    ends.add((inst, pin))
                    continue
                if self.layout.components[inst][0] in self.sequential:
                    ends.add((inst, None))
                    continue
                for output in self.masters[self.layout.components[inst][0]].outputs():
                    following = self.output_net.get((inst, output))
                    if following is not None and following not in seen:
                        seen.add(following)
                        pending.append(following)
        return ends


# =============================================================================
# Geometry
# =============================================================================
def component_box(layout, masters, name):
    master_name, status, x, y, orient = layout.components[name]
    master = masters[master_name]
    width, height = master.width, master.height
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    scale = layout.dbu
    return (x / scale, y / scale, x / scale + width, y / scale + height)


def end_point(layout, masters, end):
    inst, pin = end
    if inst == "PIN":
        net, location = layout.pins.get(pin, (None, None))
        if location is None:
            raise ValueError(f"port {pin} is not placed")
        return location[0] / layout.dbu, location[1] / layout.dbu
    box = component_box(layout, masters, inst)
    return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


def pin_point(layout, masters, inst, pin):
    master_name, status, x, y, orient = layout.components[inst]
    master = masters[master_name]
    rect = master.pins[pin]["rect"]
    if rect is None:
        raise ValueError(f"{master.name} pin {pin} has no shape")
    return place_point((rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2, master.width, master.height,
                       (x / layout.dbu, y / layout.dbu), orient)


def overlap(first, second):
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return width * height if width > 0 and height > 0 else 0.0


def covered_length(spans):
    total = 0.0
    end = None
    for low, high in sorted(spans):
        if end is None or low > end:
            total += high - low
            end = high
        elif high > end:
            total += high - end
            end = high
    return total


def row_boxes(layout, masters):
    """Site rows as boxes, one row height tall, from the DEF's ROW lines."""
    site_height = None
    for master in masters.values():
        if master.kind == "CORE" and master.height > 0:
            site_height = master.height if site_height is None else min(site_height, master.height)
    if site_height is None:
        raise ValueError("no core cell to give the row height")
    boxes = []
    for words in layout.rows:
        x, y = float(words[3]) / layout.dbu, float(words[4]) / layout.dbu
        count_x, count_y = int(words[7]), int(words[9])
        step_x, step_y = float(words[11]) / layout.dbu, float(words[12]) / layout.dbu
        if count_y != 1:
            raise ValueError(f"row {words[1]} is {count_y} sites tall")
        boxes.append((x, y, x + count_x * step_x, y + site_height))
    if not boxes:
        raise ValueError("the layout has no rows")
    return boxes


# =============================================================================
# Checks
# =============================================================================
class Report:
    def __init__(self):
        self.failed = 0
        self.targets = 0

    def result(self, name, fault, text):
        self.targets += 1
        if fault:
            self.failed += 1
        print(f"{'FAIL' if fault else 'PASS'} {name}: {text}")


def find_srams(layout):
    srams = [name for name, component in layout.components.items() if component[0] == SRAM_MASTER]
    if len(srams) != SRAM_COUNT:
        raise ValueError(f"found {len(srams)} instances of {SRAM_MASTER}, not {SRAM_COUNT}")
    for name in srams:
        if layout.components[name][1] == "UNPLACED":
            raise ValueError(f"{plain(name)} is not placed")
    return sorted(srams, key=lambda name: layout.components[name][2])


def check_read_wires(layout, masters, graph, srams, report):
    """The longest wire of each SRAM from a read pin to a first register."""
    first = {}
    for sram in srams:
        master = masters[SRAM_MASTER]
        pins = sorted((pin for pin in master.pins if pin.startswith(READ_PINS)),
                      key=lambda pin: int(pin[len(READ_PINS):-1]))
        used = 0
        longest = (0.0, None, None)
        nearest = 0.0
        ends = set()
        for pin in pins:
            net = graph.output_net.get((sram, pin))
            if net is None or not graph.loads.get(net):
                continue
            used += 1
            reached = graph.first_registers(net)
            if not reached:
                raise ValueError(f"{plain(sram)} {pin} reaches no register")
            x, y = pin_point(layout, masters, sram, pin)
            lengths = []
            for end in reached:
                end_x, end_y = end_point(layout, masters, end)
                length = abs(end_x - x) + abs(end_y - y)
                lengths.append(length)
                if length > longest[0]:
                    longest = (length, pin, end)
            nearest = max(nearest, min(lengths))
            ends |= reached
        first[sram] = ends
        if not used:
            report.result(f"bank {plain(sram)}", True, "no read pin drives a load")
            continue
        length, pin, end = longest
        target = plain(end[1]) if end[0] == "PIN" else plain(end[0])
        report.result(f"bank {plain(sram)}", length > READ_WIRE_LIMIT + 1e-6,
                      f"longest read wire {length:.1f} um (limit {READ_WIRE_LIMIT:.0f}), {pin} to {target}; "
                      f"{used} read pins in use, {len(ends)} first registers, nearest at most {nearest:.1f} um")
    return first


def check_shelf(layout, masters, srams, first, report):
    """Cell area over free row area in the band over the eastern pair."""
    rows = row_boxes(layout, masters)
    core_south = min(box[1] for box in rows)
    pair = [component_box(layout, masters, name) for name in srams[-2:]]
    shelf = (min(box[0] for box in pair), core_south + SHELF_BAND[0],
             max(box[2] for box in pair), core_south + SHELF_BAND[1])

    obstacles = [[value / layout.dbu for value in box] for kind, box in layout.blockages if kind == "PLACEMENT"]
    obstacles += [component_box(layout, masters, name) for name in srams]
    free = 0.0
    for row in rows:
        top = min(row[3], shelf[3])
        bottom = max(row[1], shelf[1])
        west = max(row[0], shelf[0])
        east = min(row[2], shelf[2])
        if top <= bottom or east <= west:
            continue
        spans = [(max(west, box[0]), min(east, box[2])) for box in obstacles
                 if box[1] < top and box[3] > bottom and box[0] < east and box[2] > west]
        free += (east - west - covered_length(spans)) * (top - bottom)
    if free <= 0:
        report.result("shelf", True, f"no free row area in ({shelf[0]:.1f} {shelf[1]:.1f}) "
                      f"({shelf[2]:.1f} {shelf[3]:.1f})")
        return

    cells = 0.0
    for name, component in layout.components.items():
        master = masters[component[0]]
        if not master.kind.startswith("CORE") or master.kind == "CORE SPACER" or component[1] == "UNPLACED":
            continue
        box = component_box(layout, masters, name)
        if box[0] < shelf[2] and box[2] > shelf[0] and box[1] < shelf[3] and box[3] > shelf[1]:
            cells += overlap(box, shelf)

    eastern = set().union(*(first[name] for name in srams[-2:]))
    on_shelf = 0
    for end in eastern:
        x, y = end_point(layout, masters, end)
        on_shelf += shelf[0] <= x <= shelf[2] and shelf[1] <= y <= shelf[3]
    density = cells / free
    report.result("shelf", density > SHELF_DENSITY_LIMIT + 1e-9,
                  f"density {density:.3f} (limit {SHELF_DENSITY_LIMIT:.2f}), {cells:.1f} um2 of cells in "
                  f"{free:.1f} um2 free, ({shelf[0]:.3f} {shelf[1]:.3f}) ({shelf[2]:.3f} {shelf[3]:.3f}); "
                  f"{on_shelf} of the eastern pair's {len(eastern)} first registers on it")


# =============================================================================
# Main
# =============================================================================
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_files", action="append", required=True)
    parser.add_argument("--lef-dir", required=True)
    arguments = parser.parse_args()

    try:
        masters = read_lefs([arguments.lef_dir])
        if SRAM_MASTER not in masters:
            raise ValueError(f"no LEF view of {SRAM_MASTER} in {arguments.lef_dir}")
    except (OSError, ValueError, IndexError) as error:
        print(f"FAIL inputs: {error}")
        return 2

    missed = 0
    for path in arguments.def_files:
        print(f"== {path}")
        start = time.monotonic()
        report = Report()
        try:
            layout = read_def(path)
            graph = Graph(layout, masters)
            srams = find_srams(layout)
            first = check_read_wires(layout, masters, graph, srams, report)
            check_shelf(layout, masters, srams, first, report)
        except (OSError, ValueError, IndexError, KeyError) as error:
            print(f"FAIL inputs: {error}")
            return 2
        print(f"{report.failed} of {report.targets} targets missed in {time.monotonic() - start:.1f} s")
        missed += report.failed
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
