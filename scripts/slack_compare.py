#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# slack_compare.py : flow slack against sign-off slack, same endpoints
# -----------------------------------------------------------------------------
import argparse
import math
from collections import Counter
from pathlib import Path

SRAM_MASTER = "fakeram_256x128"
KINDS = ("SI", "D", "SRAM", "ENA", "port", "other")
SIDES = (("min", "hold", "FF"), ("max", "setup", "SS"))
SAME_LIMIT_PS = 0.05


# =============================================================================
# Readers
# =============================================================================
# Worst slack a side and endpoint, and the SRAM instances
def read_signoff(path):
    slacks = {"min": {}, "max": {}}
    srams = set()
    with open(path) as lines:
        for line in lines:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "cell" and fields[1] == SRAM_MASTER:
                srams.update(fields[3:])
            elif fields[0] == "slack":
                side, value, pin = fields[1], float(fields[4]), fields[5]
                if pin not in slacks[side] or value < slacks[side][pin]:
                    slacks[side][pin] = value
    return slacks, srams


# Worst slack, capture clock, driving cell and startpoint a side and endpoint
def read_run(paths):
    run = {"min": {}, "max": {}}
    for path in paths:
        with open(path) as lines:
            for line in lines:
                fields = line.rstrip("\n").split("\t")
                if fields[0] != "slack":
                    continue
                side, value, pin = fields[1], float(fields[3]), fields[4]
                if pin not in run[side] or value < run[side][pin][0]:
                    run[side][pin] = (value, fields[7], fields[8], fields[5])
    return run


# =============================================================================
# Statistics
# =============================================================================
def percentile(ordered, share):
    position = share * (len(ordered) - 1)
    low = math.floor(position)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


def summary(values):
    ordered = sorted(values)
    if not ordered:
        return None
    return {
        "n": len(ordered),
        "mean": sum(ordered) / len(ordered),
        "median": percentile(ordered, 0.5),
        "p5": percentile(ordered, 0.05),
        "p95": percentile(ordered, 0.95),
        "min": ordered[0],
        "max": ordered[-1],
    }


def kind(pin, srams):
    if "/" not in pin:
        return "port"
    instance, port = pin.rsplit("/", 1)
    if instance in srams:
        return "SRAM"
    return port if port in ("SI", "D", "ENA") else "other"


def stats_row(label, stats):
    if stats is None:
        return f"{label:<22}{0:>6}" + f"{'-':>9}" * 6
    return f"{label:<22}{stats['n']:>6}" + "".join(
        f"{stats[key]:>9.1f}" for key in ("mean", "median", "p5", "p95", "min", "max"))


def margin(value):
    return math.ceil(round(value, 6))


# =============================================================================
# Command line
# =============================================================================
parser = argparse.ArgumentParser(description="Flow slack minus sign-off slack on the sign-off's worst endpoints.")
parser.add_argument("--hold-signoff", type=Path, required=True, help="sign-off sta.tsv at the hold corner (FF)")
parser.add_argument("--setup-signoff", type=Path, required=True, help="sign-off sta.tsv at the setup corner (SS)")
parser.add_argument("--count", type=int, default=2000, help="worst endpoints a side")
parser.add_argument("--run", nargs="+", action="append", metavar=("NAME", "FILE"), required=True,
                    help="a flow run: its name and the slack tables of slack_compare.tcl that make it up")
parser.add_argument("--same", nargs=2, action="append", default=[], metavar=("NAME", "OTHER"),
                    help="two runs whose slacks must agree, such as one corner alone and both corners")
parser.add_argument("--netlist", metavar="NAME",
                    help="run on the sign-off's own netlist; other runs also get the endpoints it drives alike")
parser.add_argument("--table", type=Path, help="per-endpoint table to write")
arguments = parser.parse_args()

hold_slacks, srams = read_signoff(arguments.hold_signoff)
setup_slacks, _ = read_signoff(arguments.setup_signoff)
signoff = {"min": hold_slacks["min"], "max": setup_slacks["max"]}
runs = {}
for name, *files in arguments.run:
    runs[name] = read_run(files)

selected = {}
for side, _, _ in SIDES:
    ranked = sorted(signoff[side].items(), key=lambda item: (item[1], item[0]))
    selected[side] = [pin for pin, _ in ranked[:arguments.count]]

# =============================================================================
# Endpoints
# =============================================================================
print("Endpoints chosen by the sign-off, by kind")
print(f"{'side':<14}{'worst':>9}{'last':>9}" + "".join(f"{name:>7}" for name in KINDS))
for side, check, corner in SIDES:
    counts = Counter(kind(pin, srams) for pin in selected[side])
    first, last = signoff[side][selected[side][0]], signoff[side][selected[side][-1]]
    print(f"{check + ' at ' + corner:<14}{first * 1000:>9.1f}{last * 1000:>9.1f}"
          + "".join(f"{counts[name]:>7}" for name in KINDS))
print("(slacks in ps)")

# =============================================================================
# Differences
# =============================================================================
margins = {}
for name, run in runs.items():
    print(f"\nRun {name}: flow slack minus sign-off slack, ps")
    for side, check, corner in SIDES:
        matched = [pin for pin in selected[side] if pin in run[side]]
        print(f"{check} at {corner}: {len(matched)} of {len(selected[side])} endpoints matched by name")
        if not matched:
            print("  no endpoint matched, so nothing is compared")
            continue
        print(f"  {'group':<22}{'n':>6}{'mean':>9}{'median':>9}{'p5':>9}{'p95':>9}{'min':>9}{'max':>9}")
        differences = {pin: (run[side][pin][0] - signoff[side][pin]) * 1000 for pin in matched}
        everything = summary(differences.values())
        print("  " + stats_row("all", everything))
        for group in KINDS:
            stats = summary([value for pin, value in differences.items() if kind(pin, srams) == group])
            print("  " + stats_row(group, stats))
        if arguments.netlist and name != arguments.netlist and arguments.netlist in runs:
            reference = runs[arguments.netlist][side]
            alike = [pin for pin in matched if pin in reference and reference[pin][2] == run[side][pin][2]]
            print("  " + stats_row("same driving cell", summary([differences[pin] for pin in alike])))
        margins[(name, side)] = (margin(everything["p95"]), margin(everything["max"]), len(matched))

# =============================================================================
# Margins
# =============================================================================
# A stage slack of at least the margin leaves sign-off slack of at least 0 on
# an endpoint whose difference is no more than the margin, so the margin for a
# share of the endpoints is that percentile of the differences.
print("\nMargin that each run needs so that its slack >= margin gives sign-off slack >= 0, ps")
print(f"{'run':<24}{'hold 95%':>10}{'hold 100%':>11}{'setup 95%':>11}{'setup 100%':>12}")
for name in runs:
    cells = []
    for side in ("min", "max"):
        if (name, side) in margins:
            low, high, _ = margins[(name, side)]
            cells.extend([low, high])
        else:
            cells.extend(["-", "-"])
    print(f"{name:<24}{cells[0]:>10}{cells[1]:>11}{cells[2]:>11}{cells[3]:>12}")

# =============================================================================
# Corners alone and together
# =============================================================================
for name, other in arguments.same:
    print(f"\n{name} against {other}")
    print(f"{'side':<7}{'endpoints':>10}{'largest |diff| ps':>19}{'over ' + str(SAME_LIMIT_PS) + ' ps':>14}"
          f"{'of them chosen':>16}{'at a port':>11}  capture clocks of those over")
    for side, check, _ in SIDES:
        common = [pin for pin in runs[name][side] if pin in runs[other][side]]
        if not common:
            print(f"{check:<7}{0:>10}  neither run holds this side")
            continue
        gaps = {pin: abs(runs[name][side][pin][0] - runs[other][side][pin][0]) * 1000 for pin in common}
        over = [pin for pin, gap in gaps.items() if gap > SAME_LIMIT_PS]
        chosen = set(selected[side])
        clocks = Counter(runs[name][side][pin][1] for pin in over)
        at_port = sum("/" not in pin or "/" not in runs[name][side][pin][3] for pin in over)
        print(f"{check:<7}{len(common):>10}{max(gaps.values()):>19.3f}{len(over):>14}"
              f"{sum(pin in chosen for pin in over):>16}{at_port:>11}  "
              + (", ".join(f"{clock} {count}" for clock, count in clocks.most_common()) or "-"))

# =============================================================================
# Per-endpoint table
# =============================================================================
if arguments.table:
    with open(arguments.table, "w") as table:
        table.write("\t".join(["side", "endpoint", "kind", "signoff_ns"] + list(runs)) + "\n")
        for side, _, _ in SIDES:
            for pin in selected[side]:
                values = [f"{runs[name][side][pin][0]:.6f}" if pin in runs[name][side] else "-" for name in runs]
                table.write("\t".join([side, pin, kind(pin, srams), f"{signoff[side][pin]:.6f}"] + values) + "\n")
