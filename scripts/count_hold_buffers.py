#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# count_hold_buffers.py : hold buffer census of the final netlist
# -----------------------------------------------------------------------------
import argparse
import os
import random
import re
import statistics
import subprocess
import sys
import tempfile
import time
from collections import Counter, defaultdict

from layout_reader import read_lefs

HOLD_NAME = re.compile(r"hold(\d+)$")
SRAM_MASTER = "fakeram_256x128"
STAGES = (("cts", "cts_repair.log"), ("global_route", "global_route.log"), ("eco", "eco.log"))
INSERTED = re.compile(r"RSZ-0032\] Inserted (\d+) hold buffers")
KINDS = ("SI", "D", "SRAM", "ENA", "port", "other")
SI_SAMPLE = 200
SAMPLE_SEED = 1


# =============================================================================
# Verilog netlist
# =============================================================================
INSTANCE = re.compile(r"\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
DECLARATION = re.compile(r"(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(.*)$", re.S)
BIT = re.compile(r"\\?(\S+?)\s*(\[\d+\])?$")


def net_name(text):
    """Escaped and plain spellings of a net bit come out the same."""
    text = text.strip()
    if not text or "'" in text:
        return None
    match = BIT.match(text)
    return match.group(1) + (match.group(2) or "")


class Netlist:
    def __init__(self, path):
        self.instances = {}
        self.ports = {}
        with open(path) as handle:
            text = re.sub(r"//[^\n]*", "", handle.read())
        for statement in text.split(";"):
            statement = statement.strip()
            head = statement.split(None, 1)[0] if statement else ""
            if head in ("", "module", "endmodule", "wire", "assign"):
                if head == "assign":
                    raise ValueError("assign statements are not handled")
                continue
            if head in ("input", "output", "inout"):
                self.declare(statement)
                continue
            match = INSTANCE.match(statement)
            if not match:
                raise ValueError(f"cannot read statement: {statement[:80]}")
            master, name, body = match.groups()
            connections = {}
            for pin, expression in CONNECTION.findall(body):
                if expression.startswith("{"):
                    connections[pin] = [net_name(bit) for bit in expression.strip("{}").split(",")]
                else:
                    connections[pin] = [net_name(expression)]
            self.instances[name.lstrip("\\")] = (master, connections)

    def declare(self, statement):
        direction, high, low, names = DECLARATION.match(statement).groups()
        for name in (part.strip().lstrip("\\") for part in names.split(",")):
            if high is None:
                self.ports[name] = direction
                continue
            step = 1 if int(low) >= int(high) else -1
            for index in range(int(high), int(low) + step, step):
                self.ports[f"{name}[{index}]"] = direction


# =============================================================================
# Connectivity
# =============================================================================
def pin_bits(pin, nets):
    """Pin names of a connection, MSB first for a bus as Verilog writes it."""
    if len(nets) == 1:
        return [(pin, nets[0])]
    return [(f"{pin}[{len(nets) - 1 - index}]", net) for index, net in enumerate(nets)]


class Graph:
    def __init__(self, netlist, masters):
        self.netlist = netlist
        self.masters = masters
        self.driver = {}
        self.loads = defaultdict(list)
        for port, direction in netlist.ports.items():
            if direction == "input":
                self.driver[port] = ("PORT", port)
            else:
                self.loads[port].append(("PORT", port))
        missing = {master for master, _ in netlist.instances.values()} - set(masters)
        if missing:
            raise ValueError(f"no LEF view of {len(missing)} master(s), such as {sorted(missing)[:3]}")
        for name, (master, connections) in netlist.instances.items():
            pins = masters[master].pins
            for pin, nets in connections.items():
                for bit, net in pin_bits(pin, nets):
                    if net is None:
                        continue
                    if pins[bit]["direction"] == "OUTPUT":
                        self.driver[net] = (name, bit)
                    else:
                        self.loads[net].append((name, bit))

    def master(self, instance):
        return self.netlist.instances[instance][0]

    def net_of(self, instance, pin):
        return self.netlist.instances[instance][1][pin][0]

    def is_scan_flop(self, instance):
        pins = self.masters[self.master(instance)].pins
        return "SI" in pins and "SE" in pins and "CLK" in pins

    def sink_kind(self, instance, pin):
        if instance == "PORT":
            return "port", pin
        master = self.master(instance)
        if self.is_scan_flop(instance) and pin in ("SI", "D"):
            return pin, pin
        if master == SRAM_MASTER:
            return "SRAM", pin.split("[")[0]
        if master.startswith("ICG") and pin == "ENA":
            return "ENA", pin
        return "other", f"{master}/{pin}"


def is_hold(instance):
    return HOLD_NAME.match(instance) is not None


def function(master):
    return re.sub(r"(x\d+\w*)?_ASAP7_75t_\w+$", "", master)


def unit(instance):
    return instance.split(".", 1)[0] if "." in instance else "(top)"


# =============================================================================
# Buffer strings
# =============================================================================
class String:
    __slots__ = ("first", "buffers", "sinks", "start")

    def __init__(self, first, start):
        self.first = first
        self.start = start
        self.buffers = []
        self.sinks = []


def follow_strings(graph, holds):
    strings = []
    for first in sorted(holds, key=lambda name: int(HOLD_NAME.match(name).group(1))):
        start = graph.driver.get(graph.net_of(first, "A"))
        if start is not None and is_hold(start[0]):
            continue
        string = String(first, start)
        stack = [(first, 1)]
        while stack:
            buffer, depth = stack.pop()
            string.buffers.append(buffer)
            for load in graph.loads[graph.net_of(buffer, "Y")]:
                if load[0] != "PORT" and is_hold(load[0]):
                    stack.append((load[0], depth + 1))
                else:
                    string.sinks.append((load, depth))
        strings.append(string)
    return strings


def string_kind(graph, string):
    kinds = {graph.sink_kind(*load)[0] for load, _ in string.sinks}
    if len(kinds) == 1:
        return kinds.pop()
    return "mixed" if kinds else "none"


# =============================================================================
# Stages
# =============================================================================
def stage_counts(logs):
    counts = []
    for stage, path in logs:
        with open(path) as handle:
            counts.append((stage, sum(int(found) for found in INSERTED.findall(handle.read()))))
    return counts


def split_by_stage(numbers, counts):
    """Cuts the sorted instance numbers after each stage's count from its log.
    This holds only while no hold buffer was removed after its stage, which the
    total against the logs' sum shows."""
    rows = []
    begin = 0
    for stage, count in counts:
        part = numbers[begin:begin + count]
        after = numbers[begin + count] if begin + count < len(numbers) else None
        rows.append((stage, count, len(part), part[0] if part else None, part[-1] if part else None, after))
        begin += count
    return rows, begin == len(numbers)


# =============================================================================
# Scan chains
# =============================================================================
def read_scan_order(path):
    predecessor = {}
    previous = {}
    with open(path) as handle:
        next(handle)
        for line in handle:
            chain, _, register = line.rstrip("\n").split("\t")[:3]
            if chain in previous:
                predecessor[register] = previous[chain]
            previous[chain] = register
    return predecessor


def chain_start(graph, string, predecessor):
    """How the string of an SI sink begins: the chain hop from a scan flop's QN
    (the table's predecessor or not), a scan_in port, or other logic."""
    sink = string.sinks[0][0][0]
    if string.start is None:
        return "undriven", None
    instance, pin = string.start
    through = ""
    while instance != "PORT" and function(graph.master(instance)) in ("BUF", "INV") and not is_hold(instance):
        through = " through BUF/INV"
        source = graph.driver.get(graph.net_of(instance, "A"))
        if source is None:
            break
        instance, pin = source
    if instance == "PORT":
        return f"port {pin.split('[')[0]}{through}", None
    if graph.is_scan_flop(instance) and pin == "QN":
        if predecessor.get(sink) == instance:
            return "QN of chain predecessor" + through, instance
        return "QN of other scan flop" + through, instance
    return f"{function(graph.master(instance))}/{pin}{through}", None


# =============================================================================
# Timing
# =============================================================================
MODE_REASONS = {
    "SI": "binds in shift. func.sdc holds scan_en at 0, so the mux passes D and the SI check "
          "carries no functional data, while shift.sdc sets scan_en to 1 and SI is captured. "
          "The SDFH library keeps an SI hold arc with no when condition, so a timer checks SI in func too",
    "D": "binds in func. shift.sdc holds scan_en at 1, so the mux passes SI and D is not "
         "captured, while func.sdc sets scan_en to 0 and D is captured",
    "SRAM": "binds in func. The SRAM inputs take functional data and are not in the scan chains",
    "ENA": "binds in func. In shift, test_mode at 1 holds the gates open through SE",
    "port": "binds in func against the port budget, and in shift against the tester's 0 ps hold",
    "other": "binds in func",
}


def run_sta(script_dir, build, lib_dir, constraints, pins, threads):
    results = {}
    work = tempfile.mkdtemp(prefix="hold_census_")
    pin_file = os.path.join(work, "pins.txt")
    with open(pin_file, "w") as handle:
        handle.write("".join(f"{pin}\n" for pin in pins))
    sessions = {}
    for mode in ("func", "shift"):
        out = os.path.join(work, f"{mode}.tsv")
        environment = dict(os.environ, HOLD_BUILD=build, HOLD_LIB_DIR=lib_dir,
                           HOLD_SDC=os.path.join(constraints, f"{mode}.sdc"), HOLD_PINS=pin_file, HOLD_OUT=out)
        log = open(os.path.join(work, f"{mode}.log"), "w")
        command = ["sta", "-no_init", "-no_splash", "-threads", str(threads), "-exit",
                   os.path.join(script_dir, "hold_census.tcl")]
        sessions[mode] = (subprocess.Popen(command, env=environment, stdout=log, stderr=subprocess.STDOUT), out, log)
    for mode, (process, out, log) in sessions.items():
        if process.wait() != 0:
            raise RuntimeError(f"sta under {mode}.sdc failed, see {log.name}")
        log.close()
        with open(out) as handle:
            results[mode] = dict(line.rstrip("\n").split("\t") for line in handle)
    return results, work


def slack_summary(values):
    timed = sorted(float(value) for value in values if value not in ("INF", "-INF", "missing"))
    unconstrained = sum(1 for value in values if value in ("INF", "-INF"))
    missing = sum(1 for value in values if value == "missing")
    if not timed:
        return f"{0:>6} {unconstrained:>8} {missing:>8} {'':>8} {'':>8} {'':>8} {'':>6}"
    below = sum(1 for value in timed if value < 10.0)
    return (f"{len(timed):>6} {unconstrained:>8} {missing:>8} {timed[0]:>8.1f} "
            f"{statistics.median(timed):>8.1f} {timed[-1]:>8.1f} {below:>6}")


# =============================================================================
# Report
# =============================================================================
def main():
    here = os.path.dirname(os.path.abspath(__file__))
    root = os.path.dirname(here)
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--build", default=os.path.join(root, "build", "luque_ars"))
    parser.add_argument("--lef-dir", default=os.path.join(root, "build", "platform", "asap7", "lef"))
    parser.add_argument("--lib-dir", default=os.path.join(root, "build", "platform", "asap7", "lib", "NLDM"))
    parser.add_argument("--constraints", default=os.path.join(root, "constraints"))
    parser.add_argument("--sta", action="store_true", help="read the hold slacks in OpenSTA too")
    parser.add_argument("--threads", type=int, default=1, help="threads of each of the two sta sessions")
    parser.add_argument("--max", type=int, help="fail above this many hold buffers")
    parser.add_argument("--eco", help="folder of a functional ECO on the build: its final netlist and stage log")
    args = parser.parse_args()
    try:
        report(args, here)
    finally:
        if args.max is not None and HOLD_TOTAL:
            total = HOLD_TOTAL[0]
            verdict = "PASS" if total <= args.max else "FAIL"
            print(f"\nhold buffers {total}, at most {args.max}: {verdict}")
            if verdict == "FAIL":
                sys.exit(1)


HOLD_TOTAL = []


def report(args, here):
    clock = time.time()
    try:
        masters = read_lefs([args.lef_dir])
        final = os.path.join(args.eco or args.build, "6_final.v")
        netlist = Netlist(final)
        graph = Graph(netlist, masters)
        predecessor = read_scan_order(os.path.join(args.build, "reports", "scan_order.tsv"))
        logs = [(stage, os.path.join(args.build, "logs", log)) for stage, log in STAGES]
        if args.eco:
            logs.append(("functional_eco", os.path.join(args.eco, "logs", "functional_eco.log")))
        counts = stage_counts(logs)
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"count_hold_buffers: {error}")
    holds = [name for name in netlist.instances if is_hold(name)]
    HOLD_TOTAL.append(len(holds))
    print(f"netlist {final}: {len(netlist.instances)} instances, "
          f"{len(holds)} hold buffers, read in {time.time() - clock:.1f} s")

    # Masters
    print("\n1. Hold buffers by master\n")
    by_master = Counter(graph.master(name) for name in holds)
    print(f"{'master':<22} {'buffers':>8}")
    for master, count in by_master.most_common():
        print(f"{master:<22} {count:>8}")
    print(f"{'total':<22} {len(holds):>8}")

    # Stages
    print("\n2. Hold buffers by inserting stage\n")
    numbers = sorted(int(HOLD_NAME.match(name).group(1)) for name in holds)
    rows, whole = split_by_stage(numbers, counts)
    print(f"{'stage':<14} {'log':>7} {'netlist':>8} {'first':>7} {'last':>7}")
    for stage, logged, found, first, last, _ in rows:
        print(f"{stage:<14} {logged:>7} {found:>8} {first or '':>7} {last or '':>7}")
    print(f"{'total':<14} {sum(row[1] for row in rows):>7} {len(numbers):>8}")
    print("Each stage takes the next count of sorted hold<N> numbers, as its log's RSZ-0032 lines give it.")
    print("The counts add up to the netlist's total, consistent with no buffer removed after its stage."
          if whole else "The counts do not add up to the netlist's total, so the cut is not valid.")

    # Strings
    strings = follow_strings(graph, holds)
    covered = sum(len(string.buffers) for string in strings)
    kinds = {id(string): string_kind(graph, string) for string in strings}
    print(f"\n3. Buffer strings by sink kind\n\n{len(strings)} strings hold {covered} of {len(holds)} buffers.\n")
    print(f"{'sink kind':<24} {'strings':>8} {'buffers':>8} {'sink pins':>9}")
    groups = defaultdict(lambda: [0, 0, 0])
    for string in strings:
        kind = kinds[id(string)]
        key = kind
        if kind == "SRAM":
            key = "SRAM " + "+".join(sorted({graph.sink_kind(*load)[1] for load, _ in string.sinks}))
        elif kind == "mixed":
            key = "SI and logic" if "SI" in {graph.sink_kind(*load)[0] for load, _ in string.sinks} else "mixed"
        groups[key][0] += 1
        groups[key][1] += len(string.buffers)
        groups[key][2] += len(string.sinks)
    order = {kind: index for index, kind in enumerate(KINDS + ("SI and logic", "mixed"))}
    for kind in ("ENA", "port"):
        groups.setdefault(kind, [0, 0, 0])
    for key in sorted(groups, key=lambda key: (order.get(key.split()[0], 99), key)):
        strings_count, buffers, sinks = groups[key]
        print(f"{key:<24} {strings_count:>8} {buffers:>8} {sinks:>9}")
    branched = sum(1 for string in strings if len(string.sinks) > 1)
    print(f"Strings that reach more than one pin: {branched}")
    functions = Counter()
    for string in strings:
        if kinds[id(string)] == "other":
            functions.update({function(graph.master(load[0])) for load, _ in string.sinks})
    print("Strings into other logic, by cell function: "
          + ", ".join(f"{name} {count}" for name, count in functions.most_common()))

    print("\n4. Buffers per string\n")
    lengths = defaultdict(Counter)
    for string in strings:
        lengths[kinds[id(string)]][len(string.buffers)] += 1
    columns = [kind for kind in KINDS + ("mixed",) if kind in lengths]
    print(f"{'buffers':>7} " + " ".join(f"{kind:>7}" for kind in columns) + f" {'all':>7}")
    for length in range(1, max(max(counter) for counter in lengths.values()) + 1):
        cells = [lengths[kind][length] for kind in columns]
        if sum(cells):
            print(f"{length:>7} " + " ".join(f"{cell:>7}" for cell in cells) + f" {sum(cells):>7}")
    for kind in columns:
        sizes = [length for length, count in lengths[kind].items() for _ in range(count)]
        print(f"{kind}: mean {statistics.mean(sizes):.2f}, median {statistics.median(sizes):g}, max {max(sizes)}")

    # Chain hops
    print("\n5. Where the strings of SI sinks start\n")
    starts = Counter()
    crossing = Counter()
    pairs = Counter()
    for string in strings:
        if kinds[id(string)] != "SI":
            continue
        label, source = chain_start(graph, string, predecessor)
        starts[label] += 1
        if source is not None:
            sink = string.sinks[0][0][0]
            inside = unit(source) == unit(sink)
            crossing[(label, "inside one unit" if inside else "across units")] += 1
            if not inside:
                pairs[f"{unit(source)} -> {unit(sink)}"] += 1
    print(f"{'start':<48} {'strings':>8}")
    for label, count in starts.most_common():
        print(f"{label:<48} {count:>8}")
    print(f"\n{'hop':<48} {'unit':<16} {'strings':>8}")
    for (label, where), count in sorted(crossing.items()):
        print(f"{label:<48} {where:<16} {count:>8}")
    if pairs:
        print("\nCommonest unit crossings: " + ", ".join(f"{pair} ({count})" for pair, count in pairs.most_common(8)))

    # Modes
    print("\n6. Binding mode of each sink kind, from the SDCs\n")
    for kind in KINDS:
        print(f"{kind:<6} {MODE_REASONS[kind]}")
    if not args.sta:
        print("\nHold slacks not read (run with --sta).")
        return

    si_pins = sorted(f"{load[0]}/{load[1]}" for string in strings if kinds[id(string)] == "SI"
                     for load, _ in string.sinks)
    d_pins = sorted(f"{load[0]}/{load[1]}" for string in strings if kinds[id(string)] == "D"
                    for load, _ in string.sinks)
    sample = sorted(random.Random(SAMPLE_SEED).sample(si_pins, min(SI_SAMPLE, len(si_pins))))
    clock = time.time()
    try:
        results, work = run_sta(here, args.build, args.lib_dir, args.constraints, sample + d_pins, args.threads)
    except (OSError, RuntimeError) as error:
        sys.exit(f"count_hold_buffers: {error}")
    print(f"\n7. Hold slack at FF in OpenSTA, ps ({time.time() - clock:.0f} s, two sessions, files in {work})\n")
    print(f"{'sinks':<16} {'mode':<6} {'timed':>6} {'unconst':>8} {'missing':>8} "
          f"{'worst':>8} {'median':>8} {'best':>8} {'<10':>6}")
    for label, pins in ((f"SI, {len(sample)} sampled", sample), (f"D, all {len(d_pins)}", d_pins)):
        for mode in ("func", "shift"):
            print(f"{label:<16} {mode:<6} " + slack_summary([results[mode].get(pin, "missing") for pin in pins]))


if __name__ == "__main__":
    main()
