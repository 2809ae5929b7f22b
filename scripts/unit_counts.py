#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# unit_counts.py : cells per unit from a hierarchy-keeping synthesis
# ---------------------------------------------------------------------------
"""Reads the cell-usage report of a synthesis that kept every module apart
and prints one row per unit (module name without its parameter suffix), with
the number of instances, cells and area. Fails when the report holds no
module or no total."""

import re
import sys
from collections import OrderedDict


def main(path):
    units = OrderedDict()
    module = None
    total = None
    with open(path) as report:
        for line in report:
            heading = re.match(r"=== (.+) ===", line)
            if heading:
                module = heading.group(1)
                continue
            cells = re.match(r"\s*(\d+)\s+([\d.]+)\s+cells\s*$", line)
            if cells and module:
                count, area = int(cells.group(1)), float(cells.group(2))
                if module == "design hierarchy":
                    total = (count, area)
                else:
                    name = re.sub(r"(__[0-9a-f]+|\$\d+)$", "", module)
                    instances, cell_sum, area_sum = units.get(name, (0, 0, 0.0))
                    units[name] = (instances + 1, cell_sum + count, area_sum + area)
                module = None
    if not units or total is None:
        sys.exit(f"unit_counts: no module or no total in {path}")

    print(f"{'unit':<18} {'modules':>7} {'cells':>8} {'area_um2':>10}")
    for name, (instances, cells, area) in sorted(units.items(), key=lambda item: -item[1][1]):
        print(f"{name:<18} {instances:>7} {cells:>8} {area:>10.1f}")
    print(f"{'total':<18} {'':>7} {total[0]:>8} {total[1]:>10.1f}")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: unit_counts.py SYNTH_CELLS_REPORT")
    main(sys.argv[1])
