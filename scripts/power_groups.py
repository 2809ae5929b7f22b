#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# power_groups.py : sign-off power by cell group and scan string activity
# -----------------------------------------------------------------------------
import argparse
import math
import re
from collections import Counter, defaultdict

from count_hold_buffers import Graph, Netlist, function, is_hold
from layout_reader import read_lefs

SRAM_MASTER = "fakeram_256x128"
REGISTER_FUNCTIONS = ("DFF", "SDF", "DHL", "DLL")
BUFFER_FUNCTIONS = ("BUF", "INV", "CKINV", "HB")
GROUPS = ("SRAM macros", "clock network", "registers", "hold buffers", "other logic")
ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
PER_CYCLE_BINS = (0.0, 0.01, 0.05, 0.1, 0.2, 0.5)


# =============================================================================
# Inputs
# =============================================================================
def read_power(path):
    rows = {}
    with open(path) as lines:
        header = next(lines).rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise SystemExit(f"{path}: not a per-instance power table")
        for line in lines:
            name, cell, *watts = line.rstrip("\n").split("\t")
            rows[name] = (cell, [float(value) for value in watts])
    return rows


# Transitions per second and duty of each pin, keyed instance/pin as the netlist
# names them. The file writes instance.pin with Tcl escapes.
def read_activity(path):
    activity = {}
    with open(path) as lines:
        for line in lines:
            match = ACTIVITY.match(line.rstrip("\n"))
            if not match:
                continue
            name = re.sub(r"\\(.)", r"\1", match.group(1))
            activity[name] = float(match.group(2))
    return activity


def pin_activity(activity, instance, pin):
    if instance == "PORT":
        return activity.get(pin)
    return activity.get(f"{instance}.{pin}")


# =============================================================================
# Clock network
# =============================================================================
# Every buffer, inverter and clock gate reached from the clock port through
# buffer inputs and clock gate CLK pins. The walk stops at any other pin.
def clock_network(graph, clock_port):
    found = set()
    sinks = Counter()
    waiting = [clock_port]
    seen = set()
    while waiting:
        net = waiting.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in graph.loads[net]:
            if instance == "PORT":
                sinks["port"] += 1
                continue
            kind = function(graph.master(instance))
            if kind.startswith(BUFFER_FUNCTIONS) and pin == "A":
                found.add(instance)
                waiting.append(graph.net_of(instance, "Y"))
            elif kind.startswith("ICG") and pin == "CLK":
                found.add(instance)
                waiting.append(graph.net_of(instance, "GCLK"))
            elif graph.master(instance) == SRAM_MASTER:
                sinks["SRAM " + pin] += 1
            else:
                sinks[f"{kind} {pin}"] += 1
    return found, sinks


def read_clock_groups(path):
    names = set()
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if len(words) == 3 and words[:2] == ["GROUP", "clock"]:
                names.add(words[2])
    return names


# =============================================================================
# Scan strings
# =============================================================================
# A hold buffer lies on a scan string when its output reaches an SI pin,
# directly or through further hold buffers.
def on_scan_string(graph, holds):
    result = {}

    def reaches(buffer, trail):
        if buffer in result:
            return result[buffer]
        trail.add(buffer)
        answer = False
        for instance, pin in graph.loads[graph.net_of(buffer, "Y")]:
            if instance == "PORT":
                continue
            if pin == "SI" and graph.is_scan_flop(instance):
                answer = True
            elif is_hold(instance) and instance not in trail and reaches(instance, trail):
                answer = True
        result[buffer] = answer
        return answer

    for buffer in holds:
        reaches(buffer, set())
    return result


# =============================================================================
# Statistics
# =============================================================================
def percentile(ordered, share):
    position = share * (len(ordered) - 1)
    low = math.floor(position)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


def activity_table(title, values, period):
    per_cycle = sorted(value * period for value in values)
    print(f"\n{title}: {len(per_cycle)} nets, transitions per clk_core cycle of {period * 1e9:g} ns "
          f"(the clock itself makes 2)")
    if not per_cycle:
        print("  none found")
        return
    print(f"  {'mean':>8}{'median':>8}{'p5':>8}{'p95':>8}{'max':>8}{'zero':>9}")
    zero = sum(value == 0 for value in per_cycle) / len(per_cycle)
    print(f"  {sum(per_cycle) / len(per_cycle):>8.4f}{percentile(per_cycle, 0.5):>8.4f}"
          f"{percentile(per_cycle, 0.05):>8.4f}{percentile(per_cycle, 0.95):>8.4f}{per_cycle[-1]:>8.4f}"
          f"{100 * zero:>8.1f}%")
    print(f"  {'range per cycle':<18}{'nets':>7}{'share':>9}")
    edges = PER_CYCLE_BINS + (math.inf,)
    counts = Counter()
    for value in per_cycle:
        if value == 0:
            counts["0"] += 1
            continue
        for low, high in zip(edges, edges[1:]):
            if low < value <= high:
                counts[f"({low:g}, {high:g}]"] += 1
                break
    labels = ["0"] + [f"({low:g}, {high:g}]" for low, high in zip(edges, edges[1:])]
    for label in labels:
        print(f"  {label:<18}{counts[label]:>7}{100 * counts[label] / len(per_cycle):>8.1f}%")


# =============================================================================
# Command line
# =============================================================================
parser = argparse.ArgumentParser(description="Power by cell group and scan string activity from a sign-off run.")
parser.add_argument("--instances", required=True, help="sign-off per-instance power table (instances.tsv)")
parser.add_argument("--activity", required=True, help="sign-off pin activity script (activity.tcl)")
parser.add_argument("--netlist", required=True, help="flat Verilog netlist of the signed-off layout")
parser.add_argument("--lef-dir", required=True, help="folder of the platform's LEF files, for pin directions")
parser.add_argument("--clock-groups", help="sign-off clocks.log, to check the clock network against")
parser.add_argument("--clock-port", default="clk_core")
parser.add_argument("--period", type=float, required=True, help="clk_core period in ns")
parser.add_argument("--sram-budget", type=float, default=0.0,
                    help="mW that the sign-off total adds to each SRAM above its Liberty power")
parser.add_argument("--holds", help="per hold buffer table to write")
arguments = parser.parse_args()

power = read_power(arguments.instances)
activity = read_activity(arguments.activity)
graph = Graph(Netlist(arguments.netlist), read_lefs([arguments.lef_dir]))
period = arguments.period * 1e-9

# =============================================================================
# Groups
# =============================================================================
clock_cells, clock_sinks = clock_network(graph, arguments.clock_port)


def group_of(name, cell):
    kind = function(cell)
    if cell == SRAM_MASTER:
        return "SRAM macros"
    if name in clock_cells or kind.startswith("ICG"):
        return "clock network"
    if is_hold(name):
        return "hold buffers"
    if kind.startswith(REGISTER_FUNCTIONS):
        return "registers"
    return "other logic"


sums = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
for name, (cell, watts) in power.items():
    entry = sums[group_of(name, cell)]
    entry[0] += 1
    for index, value in enumerate(watts):
        entry[index + 1] += value * 1000

srams = sums["SRAM macros"][0]
budget = srams * arguments.sram_budget
total = sum(entry[4] for entry in sums.values()) + budget

print(f"Power at TT by group, mW, against a total of {total:.2f} mW")
print(f"{'group':<26}{'cells':>8}{'internal':>10}{'switching':>11}{'leakage':>9}{'total':>9}{'share':>8}")
for group in GROUPS:
    count, internal, switching, leakage, whole = sums[group]
    print(f"{group:<26}{count:>8}{internal:>10.3f}{switching:>11.3f}{leakage:>9.3f}{whole:>9.3f}"
          f"{100 * whole / total:>7.1f}%")
if budget:
    print(f"{'SRAM budget above Liberty':<26}{srams:>8}{'':>10}{'':>11}{'':>9}{budget:>9.3f}{100 * budget / total:>7.1f}%")
columns = [sum(entry[index] for entry in sums.values()) for index in range(5)]
print(f"{'sum':<26}{columns[0]:>8}{columns[1]:>10.3f}{columns[2]:>11.3f}{columns[3]:>9.3f}"
      f"{columns[4] + budget:>9.3f}{100.0:>7.1f}%")

# =============================================================================
# Clock network check
# =============================================================================
traced = Counter(function(graph.master(name)) for name in clock_cells)
named = {name for name in power if name.startswith("clkbuf_")}
gates = {name for name, (cell, _) in power.items() if function(cell).startswith("ICG")}
print(f"\nClock network traced from {arguments.clock_port}: "
      + ", ".join(f"{count} {kind}" for kind, count in sorted(traced.items())))
print("  clock pins reached: " + ", ".join(f"{count} {kind}" for kind, count in clock_sinks.most_common()))
buffers = {name for name in clock_cells if not function(graph.master(name)).startswith("ICG")}
print(f"  traced buffers named clkbuf_*: {len(buffers & named)} of {len(buffers)}; "
      f"clkbuf_* cells off the traced tree: {len(named - clock_cells)}")
print(f"  clock gates off the traced tree: {len(gates - clock_cells)}")
if arguments.clock_groups:
    signoff = read_clock_groups(arguments.clock_groups)
    grouped = clock_cells | gates
    print(f"  sign-off's own clock group: {len(signoff)} cells, {len(signoff & grouped)} of them in this group, "
          f"{len(grouped - signoff)} in this group only")

# =============================================================================
# Scan strings in functional mode
# =============================================================================
si_drivers = Counter()
si_nets = []
for name, (master, _) in graph.netlist.instances.items():
    if not graph.is_scan_flop(name):
        continue
    net = graph.net_of(name, "SI")
    driver = graph.driver.get(net)
    if driver is None:
        si_drivers["undriven"] += 1
        continue
    if driver[0] == "PORT":
        si_drivers["port"] += 1
    elif is_hold(driver[0]):
        si_drivers["hold buffer"] += 1
    elif function(graph.master(driver[0])).startswith(REGISTER_FUNCTIONS):
        si_drivers[f"register {driver[1]}"] += 1
    else:
        si_drivers[f"{function(graph.master(driver[0]))} {driver[1]}"] += 1
    value = pin_activity(activity, *driver)
    if value is None:
        value = pin_activity(activity, name, "SI")
    if value is None:
        si_drivers["no activity"] += 1
        continue
    si_nets.append(value)

print("\nDrivers of the SI pins: " + ", ".join(f"{count} {kind}" for kind, count in si_drivers.most_common()))
activity_table("Nets at the SI pins", si_nets, period)

holds = [name for name in graph.netlist.instances if is_hold(name)]
on_string = on_scan_string(graph, holds)
register_outputs = []
for name in holds:
    if not on_string[name]:
        continue
    start = graph.driver.get(graph.net_of(name, "A"))
    if start is not None and start[0] != "PORT" and not is_hold(start[0]):
        value = pin_activity(activity, *start)
        if value is not None:
            register_outputs.append(value)
activity_table("Nets that start a hold buffer string to an SI pin", register_outputs, period)
activity_table("Hold buffer outputs on SI strings",
               [value for name in holds if on_string[name]
                for value in [pin_activity(activity, name, "Y")] if value is not None], period)

# =============================================================================
# Hold buffers on and off the SI strings
# =============================================================================
print(f"\nHold buffers, mW ({len(holds)} in the netlist, "
      f"{sum(is_hold(name) for name in power)} in the power table)")
print(f"{'where':<16}{'cells':>7}{'internal':>10}{'switching':>11}{'leakage':>9}{'total':>9}"
      f"{'uW each':>9}{'per cycle':>11}{'share':>8}")
for label, wanted in (("on SI strings", True), ("elsewhere", False)):
    chosen = [name for name in holds if on_string[name] == wanted and name in power]
    watts = [sum(power[name][1][index] for name in chosen) * 1000 for index in range(4)]
    outputs = [pin_activity(activity, name, "Y") for name in chosen]
    outputs = [value * period for value in outputs if value is not None]
    mean_activity = sum(outputs) / len(outputs) if outputs else float("nan")
    each = 1000 * watts[3] / len(chosen) if chosen else float("nan")
    print(f"{label:<16}{len(chosen):>7}{watts[0]:>10.3f}{watts[1]:>11.3f}{watts[2]:>9.3f}{watts[3]:>9.3f}"
          f"{each:>9.3f}{mean_activity:>11.4f}{100 * watts[3] / total:>7.2f}%")

if arguments.holds:
    with open(arguments.holds, "w") as table:
        table.write("instance\tcell\ton_si_string\ttransitions_per_cycle\ttotal_w\n")
        for name in sorted(holds, key=lambda text: int(text[4:])):
            value = pin_activity(activity, name, "Y")
            cell, watts = power.get(name, (graph.master(name), [0.0] * 4))
            table.write(f"{name}\t{cell}\t{int(on_string[name])}\t"
                        f"{'-' if value is None else f'{value * period:.5f}'}\t{watts[3]:.6g}\n")
