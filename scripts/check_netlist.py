#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_netlist.py : SLVT share and withdrawn SRAM in netlists
# ---------------------------------------------------------------------------
"""Holds gate-level netlists to two targets of the Luque-ARS Specification
(section 7): SLVT cells are at most 32% of all cells, and no netlist holds an
instance of the withdrawn 256x256 SRAM. Prints one line per netlist and a FAIL
line per miss; exits 1 on any miss and 2 on a netlist it cannot read."""

import argparse
import re
import sys

SLVT_LIMIT_PCT = 32.0
WITHDRAWN = re.compile(r"256x256")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(", re.M)


def cells_of(path):
    try:
        with open(path) as netlist:
            text = netlist.read()
    except OSError as error:
        sys.exit(f"check_netlist: cannot read {path}: {error}")
    if "endmodule" not in text:
        print(f"check_netlist: {path} holds no complete module", file=sys.stderr)
        sys.exit(2)
    return [master for master, _ in INSTANCE.findall(text) if master not in KEYWORDS]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    misses = 0
    for path in arguments.netlists:
        cells = cells_of(path)
        if not cells:
            print(f"check_netlist: {path} holds no instance", file=sys.stderr)
            sys.exit(2)
        slvt = sum(1 for master in cells if master.endswith("_ASAP7_75t_SL"))
        share = 100.0 * slvt / len(cells)
        withdrawn = sorted({master for master in cells if WITHDRAWN.search(master)})
        print(f"{path}: {len(cells)} instances, {slvt} SLVT ({share:.1f}%), 256x256 instances: {len(withdrawn)}")
        if share > SLVT_LIMIT_PCT:
            print(f"FAIL {path}: SLVT share {share:.1f}% exceeds {SLVT_LIMIT_PCT:.0f}%")
            misses += 1
        if withdrawn:
            print(f"FAIL {path}: withdrawn SRAM instantiated ({', '.join(withdrawn)})")
            misses += 1
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
