#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_netlist.py : SLVT share, withdrawn SRAM and gated registers
# ---------------------------------------------------------------------------
"""Holds gate-level netlists to three targets of the Luque-ARS Specification
(section 7): SLVT cells are at most 32% of all cells, no netlist holds an
instance of the withdrawn 256x256 SRAM, and in every unit not listed as exempt
at least 75% of the registers are clocked through an enable gate. Prints one
line per netlist, the gated share of each unit and a FAIL line per miss; exits
1 on any miss and 2 on a netlist it cannot read."""

import argparse
import re
import sys
from collections import Counter

SLVT_LIMIT_PCT = 32.0
GATED_LIMIT_PCT = 75.0
WITHDRAWN = re.compile(r"256x256")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\((.*?)\);",
                      re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")

REGISTER = re.compile(r"^(DFF|SDF)")
CLOCK_GATE = re.compile(r"^ICG")
REPEATER = re.compile(r"^(BUF|INV|HB)")

# The divider gate makes clk_cfg and gates no enable; its test pin is on this
# port, where every other gate has scan_en.
DIVIDER_TEST_PORT = "test_mode"

# Units with no group to gate, and why
EXEMPT = {
    "u_clock_reset": "reset synchronizers, divider enable and epoch",
    "u_dispatch": "every register loads in every cycle",
}


def read_netlist(path):
    try:
        with open(path) as netlist:
            text = netlist.read()
    except OSError as error:
        print(f"check_netlist: cannot read {path}: {error}", file=sys.stderr)
        sys.exit(2)
    if "endmodule" not in text:
        print(f"check_netlist: {path} holds no complete module", file=sys.stderr)
        sys.exit(2)
    return [(master, name.lstrip("\\"), dict(PIN.findall(body)))
            for master, name, body in INSTANCE.findall(text) if master not in KEYWORDS]


def unit_of(name):
    return re.split(r"[./]", name, maxsplit=1)[0]


def exempt_reason(unit):
    return EXEMPT.get(unit) or EXEMPT.get(re.sub(r"\[\d+\]$", "", unit))


# =============================================================================
# Gated registers
# =============================================================================
def gated_by_unit(cells):
    # Each clock net is traced up through repeaters and the divider gate. A
    # register is gated if the trace meets an enable gate.
    drivers = {}
    for master, name, pins in cells:
        if CLOCK_GATE.match(master) and "GCLK" in pins:
            drivers[pins["GCLK"]] = ("gate", name, pins)
        elif REPEATER.match(master) and "Y" in pins and "A" in pins:
            drivers[pins["Y"]] = ("repeater", name, pins)

    def source(net):
        for _ in range(len(drivers) + 1):
            driver = drivers.get(net)
            if driver is None or driver[0] != "repeater":
                return net, driver
            net = driver[2]["A"]
        return net, None

    def gated(net):
        for _ in range(len(drivers) + 1):
            net, driver = source(net)
            if driver is None:
                return False
            pins = driver[2]
            if source(pins.get("SE", ""))[0] != DIVIDER_TEST_PORT:
                return True
            net = pins.get("CLK", "")
        return False

    registers = Counter()
    behind_gate = Counter()
    for master, name, pins in cells:
        if not REGISTER.match(master):
            continue
        unit = unit_of(name)
        registers[unit] += 1
        behind_gate[unit] += gated(pins.get("CLK", ""))
    return registers, behind_gate


# =============================================================================
# Main
# =============================================================================
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    misses = 0
    for path in arguments.netlists:
        cells = read_netlist(path)
        if not cells:
            print(f"check_netlist: {path} holds no instance", file=sys.stderr)
            sys.exit(2)
        masters = [master for master, _, _ in cells]
        slvt = sum(1 for master in masters if master.endswith("_ASAP7_75t_SL"))
        share = 100.0 * slvt / len(masters)
        withdrawn = sorted({master for master in masters if WITHDRAWN.search(master)})
        print(f"{path}: {len(masters)} instances, {slvt} SLVT ({share:.1f}%), 256x256 instances: {len(withdrawn)}")
        if share > SLVT_LIMIT_PCT:
            print(f"FAIL {path}: SLVT share {share:.1f}% exceeds {SLVT_LIMIT_PCT:.0f}%")
            misses += 1
        if withdrawn:
            print(f"FAIL {path}: withdrawn SRAM instantiated ({', '.join(withdrawn)})")
            misses += 1

        registers, behind_gate = gated_by_unit(cells)
        if not registers:
            print(f"FAIL {path}: no register found")
            misses += 1
            continue
        print(f"{'unit':<16}  {'registers':>9}  {'gated':>7}  {'share':>6}  limit {GATED_LIMIT_PCT:.0f}%")
        for unit in sorted(registers):
            unit_share = 100.0 * behind_gate[unit] / registers[unit]
            reason = exempt_reason(unit)
            note = f"exempt: {reason}" if reason else ("" if unit_share >= GATED_LIMIT_PCT else "FAIL")
            print(f"{unit:<16}  {registers[unit]:>9}  {behind_gate[unit]:>7}  {unit_share:>5.1f}%  {note}".rstrip())
            if not reason and unit_share < GATED_LIMIT_PCT:
                print(f"FAIL {path}: unit {unit} has {unit_share:.1f}% of its registers behind a clock gate, "
                      f"under {GATED_LIMIT_PCT:.0f}%")
                misses += 1
        total = sum(registers.values())
        total_gated = sum(behind_gate.values())
        print(f"{'all units':<16}  {total:>9}  {total_gated:>7}  {100.0 * total_gated / total:>5.1f}%")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
