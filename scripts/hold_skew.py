#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# hold_skew.py : summary tables of the hold-slack-against-skew measurement
# -----------------------------------------------------------------------------
"""Usage: hold_skew.py FOLDER (the output folder of hold_skew.tcl)"""

import csv
import math
import os
import statistics
import sys
from collections import Counter, defaultdict

CLASSES = ("leaf", "unit", "none", "port", "NA")
SI_HOP_DISTANCE = 5.0


def number(text):
    return None if text in ("NA", "", None) else float(text)


def percentile(values, fraction):
    if not values:
        return None
    ordered = sorted(values)
    position = (len(ordered) - 1) * fraction
    low = math.floor(position)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


def pearson(xs, ys):
    if len(xs) < 3:
        return None
    mx, my = statistics.fmean(xs), statistics.fmean(ys)
    sxy = sum((x - mx) * (y - my) for x, y in zip(xs, ys))
    sxx = sum((x - mx) ** 2 for x in xs)
    syy = sum((y - my) ** 2 for y in ys)
    if sxx == 0 or syy == 0:
        return None
    return sxy / math.sqrt(sxx * syy)


def show(value, digits=1):
    return "NA" if value is None else f"{value:.{digits}f}"


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    lines = ["  ".join(str(cell).rjust(width) for cell, width in zip(header, widths))]
    lines.append("  ".join("-" * width for width in widths))
    for row in rows:
        lines.append("  ".join(str(cell).rjust(width) for cell, width in zip(row, widths)))
    return lines


def read_rows(path):
    with open(path, newline="") as channel:
        rows = list(csv.DictReader(channel, delimiter="\t"))
    for row in rows:
        for key in ("slack_ps", "launch_arr_ps", "capture_arr_ps", "skew_ps", "dist_um", "crpr_ps",
                    "hold_ps", "uncertainty_ps", "clk_to_out_ps", "data_ps", "launch_arr_ss_ps",
                    "capture_arr_ss_ps", "slack_ss_ps"):
            row[key] = number(row[key])
        skew, crpr = row["skew_ps"], row["crpr_ps"]
        row["skew_crpr_ps"] = None if skew is None or crpr is None else skew + crpr
    return rows


def class_table(rows, kind):
    header = ("class", "sinks", "checked", "slack<0", "slack<5", "median", "p5", "min",
              "med_skew", "med_skew_crpr", "r(skew,slack)", "r(skew_crpr,slack)")
    out = []
    groups = [c for c in CLASSES if any(r["class"] == c for r in rows if r["kind"] == kind)]
    for name in groups + ["all"]:
        group = [r for r in rows if r["kind"] == kind and (name == "all" or r["class"] == name)]
        checked = [r for r in group if r["slack_ps"] is not None]
        slack = [r["slack_ps"] for r in checked]
        paired = [r for r in checked if r["skew_ps"] is not None]
        paired_crpr = [r for r in paired if r["skew_crpr_ps"] is not None]
        out.append((name, len(group), len(checked), sum(s < 0 for s in slack), sum(s < 5 for s in slack),
                    show(statistics.median(slack) if slack else None), show(percentile(slack, 0.05)),
                    show(min(slack) if slack else None),
                    show(statistics.median([r["skew_ps"] for r in paired]) if paired else None),
                    show(statistics.median([r["skew_crpr_ps"] for r in paired_crpr]) if paired_crpr else None),
                    show(pearson([r["skew_ps"] for r in paired], [r["slack_ps"] for r in paired]), 2),
                    show(pearson([r["skew_crpr_ps"] for r in paired_crpr],
                                 [r["slack_ps"] for r in paired_crpr]), 2)))
    return table(header, out)


def histogram(rows, kind, width=5.0):
    checked = [r for r in rows if r["kind"] == kind and r["slack_ps"] is not None]
    classes = [c for c in CLASSES if any(r["class"] == c for r in checked)]
    counts = defaultdict(Counter)
    for row in checked:
        counts[math.floor(row["slack_ps"] / width)][row["class"]] += 1
    out = []
    for low in range(min(counts), max(counts) + 1):
        out.append((f"[{low * width:.0f},{(low + 1) * width:.0f})",) + tuple(counts[low][c] for c in classes))
    return table(("slack ps",) + tuple(classes), out)


def distribution(values):
    return ("n", len(values)), ("<0", sum(v < 0 for v in values)), ("min", show(min(values) if values else None)), \
        ("p5", show(percentile(values, 0.05))), ("p25", show(percentile(values, 0.25))), \
        ("median", show(percentile(values, 0.5))), ("p75", show(percentile(values, 0.75))), \
        ("max", show(max(values) if values else None))


def hop_section(rows):
    lines = []
    near = [r for r in rows if r["kind"] == "SI" and r["slack_ps"] is not None and r["dist_um"] is not None
            and r["dist_um"] < SI_HOP_DISTANCE]
    header = ("SI sinks, launch within 5 um", "n", "<0", "min", "p5", "p25", "median", "p75", "max")
    out = []
    for name in ("leaf", "unit", "none"):
        values = [r["slack_ps"] for r in near if r["class"] == name]
        out.append((f"class {name}",) + tuple(v for _, v in distribution(values)))
    lines += table(header, out)
    leaf = [r for r in near if r["class"] == "leaf"]
    lines.append("")
    lines.append("Parts of the check for the same-leaf SI sinks within 5 um (ps; derated as in the path):")
    lines.append("sum = clk_to_QN + data - hold - uncertainty; slack = sum - skew_after_CRPR")
    parts = (("clk_to_QN (FF min)", "clk_to_out_ps"), ("data (wire)", "data_ps"), ("hold (library)", "hold_ps"),
             ("uncertainty", "uncertainty_ps"), ("skew capture-launch", "skew_ps"), ("CRPR", "crpr_ps"),
             ("skew after CRPR", "skew_crpr_ps"), ("distance um", "dist_um"), ("slack", "slack_ps"))
    out = []
    sums = [r["clk_to_out_ps"] + r["data_ps"] - r["hold_ps"] - r["uncertainty_ps"] for r in leaf
            if None not in (r["clk_to_out_ps"], r["data_ps"], r["hold_ps"], r["uncertainty_ps"])]
    for label, key in parts:
        values = [r[key] for r in leaf if r[key] is not None]
        out.append((label,) + tuple(v for _, v in distribution(values))[2:])
    out.append(("sum",) + tuple(v for _, v in distribution(sums))[2:])
    lines += table(("part", "min", "p5", "p25", "median", "p75", "max"), out)
    failing = [r for r in rows if r["kind"] == "SI" and r["slack_ps"] is not None and r["slack_ps"] < 0
               and r["class"] in ("unit", "none")]
    lines.append("")
    lines.append(f"The same parts for the SI sinks of class unit or none with slack < 0 ({len(failing)}):")
    out = []
    for label, key in parts:
        values = [r[key] for r in failing if r[key] is not None]
        out.append((label,) + tuple(v for _, v in distribution(values))[2:])
    lines += table(("part", "min", "p5", "p25", "median", "p75", "max"), out)
    return lines


def sram_section(rows, clocks):
    lines = []
    header = ("sram", "clk FF e/l", "clk SS e/l", "inputs", "checked", "<0", "worst", "median",
              "launch regs", "launch FF early med [min,max]", "launch SS early med", "med skew",
              "med skew_crpr", "med data", "hold")
    out = []
    for sram, clock in clocks.items():
        group = [r for r in rows if r["kind"] == "SRAM" and r["pin"].rsplit("/", 1)[0] == sram]
        checked = [r for r in group if r["slack_ps"] is not None]
        slack = [r["slack_ps"] for r in checked]
        launch = {r["launch"]: r for r in checked if r["launch_arr_ps"] is not None}
        arrivals = [r["launch_arr_ps"] for r in launch.values()]
        arrivals_ss = [r["launch_arr_ss_ps"] for r in launch.values() if r["launch_arr_ss_ps"] is not None]
        holds = sorted({r["hold_ps"] for r in checked})
        out.append((sram.replace(".u_bank.u_macro", "").replace(".u_macro", ""),
                    f"{clock['ff_early_ps']:.1f}/{clock['ff_late_ps']:.1f}",
                    f"{clock['ss_early_ps']:.1f}/{clock['ss_late_ps']:.1f}",
                    len(group), len(checked), sum(s < 0 for s in slack),
                    show(min(slack) if slack else None), show(statistics.median(slack) if slack else None),
                    len(launch),
                    f"{show(statistics.median(arrivals) if arrivals else None)} "
                    f"[{show(min(arrivals) if arrivals else None)},{show(max(arrivals) if arrivals else None)}]",
                    show(statistics.median(arrivals_ss) if arrivals_ss else None),
                    show(statistics.median([r["skew_ps"] for r in checked if r["skew_ps"] is not None])
                         if checked else None),
                    show(statistics.median([r["skew_crpr_ps"] for r in checked if r["skew_crpr_ps"] is not None])
                         if checked else None),
                    show(statistics.median([r["data_ps"] for r in checked if r["data_ps"] is not None])
                         if checked else None),
                    "/".join(show(h) for h in holds)))
    lines += table(header, out)
    failing = [r for r in rows if r["kind"] == "SRAM" and r["slack_ps"] is not None and r["slack_ps"] < 0]
    lines.append("")
    lines.append(f"SRAM inputs with slack < 0: {len(failing)}; by pin group: "
                 + ", ".join(f"{k} {v}" for k, v in sorted(Counter(
                     r["pin"].rsplit("/", 1)[1].split("[")[0] for r in failing).items())))
    # Arithmetic on the measured parts: the slack with the effective skew
    # taken away, and with the macro's hold time taken away.
    if failing:
        no_skew = [r["slack_ps"] + r["skew_crpr_ps"] for r in failing if r["skew_crpr_ps"] is not None]
        no_hold = [r["slack_ps"] + r["hold_ps"] for r in failing if r["hold_ps"] is not None]
        lines.append(f"  of those, slack + skew_after_CRPR (skew taken away) still < 0: {sum(v < 0 for v in no_skew)}"
                     f" of {len(no_skew)}; median {show(statistics.median(no_skew))} ps")
        lines.append(f"  of those, slack + hold (macro hold taken away) still < 0: {sum(v < 0 for v in no_hold)}"
                     f" of {len(no_hold)}; median {show(statistics.median(no_hold))} ps")
        lines.append(f"  parts, median: clk_to_out {show(statistics.median([r['clk_to_out_ps'] for r in failing if r['clk_to_out_ps'] is not None]))}"
                     f", data {show(statistics.median([r['data_ps'] for r in failing]))}"
                     f", hold {show(statistics.median([r['hold_ps'] for r in failing]))}"
                     f", uncertainty {show(statistics.median([r['uncertainty_ps'] for r in failing]))}"
                     f", skew {show(statistics.median([r['skew_ps'] for r in failing if r['skew_ps'] is not None]))}"
                     f", CRPR {show(statistics.median([r['crpr_ps'] for r in failing]))}")
    unchecked = [r for r in rows if r["kind"] == "SRAM" and r["slack_ps"] is None]
    lines.append(f"SRAM inputs without a hold check: {len(unchecked)}; their net drivers' kinds: "
                 + ", ".join(f"{k} {v}" for k, v in Counter(
                     "tie cell" if r["net_driver"].startswith("rebuffer") else "other"
                     for r in unchecked).most_common()))
    return lines


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    folder = sys.argv[1]
    rows = read_rows(os.path.join(folder, "hold_skew.tsv"))
    with open(os.path.join(folder, "hold_skew_sram_clk.tsv"), newline="") as channel:
        clocks = {r["sram"]: {k: float(v) for k, v in r.items() if k.endswith("_ps")}
                  for r in csv.DictReader(channel, delimiter="\t")}

    lines = ["Hold slack at FF against clock skew, before hold repair",
             "skew = capture clock late arrival - launch clock early arrival (FF);"
             " skew_crpr = skew + CRPR (CRPR as a negative credit), the part that the check sees", ""]
    for kind in ("SI", "D"):
        lines.append(f"== {kind} pins of the scan registers ==")
        lines += class_table(rows, kind)
        lines.append("")
    si = [r for r in rows if r["kind"] == "SI"]
    mismatch_chain = sum(1 for r in si if r["launch"] != r["net_driver"])
    mismatch_path = sum(1 for r in si if r["slack_ps"] is not None and r["launch"] != r["path_start"]
                        and not r["launch"].startswith("port:"))
    lines.append(f"SI launch checks: chain predecessor differs from the SI net's driver (through buffers) "
                 f"for {mismatch_chain}; from the worst hold path's start for {mismatch_path}")
    d = [r for r in rows if r["kind"] == "D" and r["slack_ps"] is not None]
    self_loops = sum(1 for r in d if r["launch"] == r["pin"].rsplit("/", 1)[0])
    lines.append(f"D pins whose worst hold path starts at the same register: {self_loops}")
    need = sum(1 for r in si if r["slack_ps"] is not None and r["slack_ps"] < 0)
    lines.append(f"SI sinks that need a hold fix (slack < 0): {need}")
    lines.append("")
    lines.append("== SI hold slack, 5 ps bins, sinks per class ==")
    lines += histogram(rows, "SI")
    lines.append("")
    lines.append("== Q-to-SI hops ==")
    lines += hop_section(rows)
    lines.append("")
    lines.append("== SRAM inputs (wd_in, addr_in, ce_in, we_in) ==")
    lines.append("clk arrival e/l = early/late at the macro's clk pin; launch = start of the worst hold path")
    lines += sram_section(rows, clocks)
    text = "\n".join(lines) + "\n"
    with open(os.path.join(folder, "hold_skew_summary.txt"), "w") as channel:
        channel.write(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
