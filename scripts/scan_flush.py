#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# scan_flush.py : scan shift simulation of every chain
# ---------------------------------------------------------------------------
"""Shifts a chain-specific pattern through every scan chain of a gate netlist
in the simulator and checks that each scan output returns it after exactly
the chain's length, inverted where the chain inverts. Exits 1 on a broken
chain and 2 on anything that cannot run."""

import argparse
import os
import re
import resource
import shlex
import shutil
import subprocess
import sys
import time

# Each pattern opens with alternating and walking-one heads and the chain
# number, and goes on as a PRBS seeded by the chain.
ALTERNATING = "0101010100110011"
WALKING_ONE = "".join("1" if bit == position else "0" for position in range(8) for bit in range(8))
PRBS_TAPS = (23, 18)
PATTERN_MARGIN = 64

CELL_SUFFIXES = {"_ASAP7_75t_L": "LVT", "_ASAP7_75t_SL": "SLVT"}
CONTROL_PORTS = ("clk_core", "rst_core_n", "rst_cfg_n", "test_mode", "scan_en")

PORT = re.compile(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", re.M)
MODULE = re.compile(r"^\s*module\s+(\w+)", re.M)


def fail(message):
    print(f"scan_flush: {message}")
    print("scan_flush: verdict CANNOT RUN")
    sys.exit(2)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


# =============================================================================
# Inputs
# =============================================================================
def read_chains(path):
    lines = read_text(path).splitlines()
    header = lines[0].split("\t") if lines else []
    needed = ["chain", "scan_in", "scan_out", "length", "inverting"]
    if any(name not in header for name in needed):
        fail(f"{path}: header lacks one of {', '.join(needed)}")
    chains = []
    for number, line in enumerate(lines[1:], start=2):
        if not line.strip():
            continue
        fields = dict(zip(header, line.split("\t")))
        try:
            chain = {
                "chain": int(fields["chain"]),
                "scan_in": fields["scan_in"],
                "scan_out": fields["scan_out"],
                "length": int(fields["length"]),
                "inverting": {"yes": True, "no": False}[fields["inverting"]],
            }
        except (KeyError, ValueError):
            fail(f"{path}:{number}: cannot parse '{line}'")
        if chain["length"] < 1:
            fail(f"{path}:{number}: length {chain['length']}")
        chains.append(chain)
    if not chains:
        fail(f"{path}: no chains")
    return chains


def read_ports(text, path):
    module = MODULE.search(text)
    if not module:
        fail(f"{path}: no module")
    body = text[module.end():]
    first_cell = re.search(r"^\s*[A-Za-z_]\w*\s+\\?\S+\s*\(", body, re.M)
    header = body[: first_cell.start()] if first_cell else body
    ports = {}
    for direction, msb, lsb, names in PORT.findall(header):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 0
        for name in names.split(","):
            ports[name.strip()] = (direction, msb, lsb, width)
    return module.group(1), ports


def check_port(reference, ports, path):
    match = re.fullmatch(r"(\w+)(?:\[(\d+)\])?", reference)
    if not match or match.group(1) not in ports:
        fail(f"{path}: no port {reference}")


# =============================================================================
# Bypassed register
# =============================================================================
def scan_input_of(text, register):
    name = re.escape(register) if re.fullmatch(r"[A-Za-z_]\w*", register) else re.escape("\\" + register) + r"\s"
    instance = re.search(r"^\s*SDFH\w+\s+" + name + r"\s*\((.*?)\);", text, re.M | re.S)
    if not instance:
        fail(f"no scan register {register} in the netlist")
    pin = re.search(r"\.SI\(([^()]*)\)", instance.group(1))
    if not pin:
        fail(f"register {register} has no SI connection")
    return instance, pin


def bypass(text, order_path, chain, position):
    registers = {}
    for line in read_text(order_path).splitlines()[1:]:
        fields = line.split("\t")
        if len(fields) == 3 and fields[0] == str(chain):
            registers[int(fields[1])] = fields[2]
    if position - 1 not in registers or position not in registers:
        fail(f"{order_path}: chain {chain} has no positions {position - 1} and {position}")

    # The register at POSITION takes the scan input of the one before it
    _, previous_pin = scan_input_of(text, registers[position - 1])
    instance, pin = scan_input_of(text, registers[position])
    start = instance.start(1) + pin.start(1)
    end = instance.start(1) + pin.end(1)
    print(f"scan_flush: chain {chain} bypasses {registers[position - 1]} "
          f"(SI of position {position} moved from {pin.group(1)} to {previous_pin.group(1)})")
    return text[:start] + previous_pin.group(1) + text[end:]


# =============================================================================
# Patterns
# =============================================================================
def prbs(seed, count):
    high, low = PRBS_TAPS
    state = seed & ((1 << high) - 1) or 1
    bits = []
    for _ in range(count):
        feedback = ((state >> (high - 1)) ^ (state >> (low - 1))) & 1
        state = ((state << 1) | feedback) & ((1 << high) - 1)
        bits.append(str(feedback))
    return "".join(bits)


def pattern_of(chain, cycles):
    head = ALTERNATING + WALKING_ONE + format(chain, "08b")
    return (head + prbs(0x5A5A5 + 7919 * chain, cycles))[:cycles]


# =============================================================================
# Bench files
# =============================================================================
def write_dut(path, top, ports, chains, cycles):
    lines = [f"// Generated by scripts/scan_flush.py for {top}", ""]
    lines.append(f"localparam int CHAINS = {len(chains)};")
    lines.append(f"localparam int CYCLES = {cycles};")
    lines.append("")
    lines.append("logic [CHAINS-1:0] chain_in;")
    lines.append("wire  [CHAINS-1:0] chain_out;")
    lines.append("")
    scan_driven = {chain["scan_in"].split("[")[0] for chain in chains}
    for name, (direction, msb, lsb, width) in sorted(ports.items()):
        vector = f"[{msb}:{lsb}] " if width else ""
        if direction == "input" and name not in CONTROL_PORTS and name not in scan_driven:
            lines.append(f"logic {vector}{name} = '0;")
        elif direction == "input" and name in scan_driven:
            lines.append(f"wire  {vector}{name};")
        elif direction == "input":
            lines.append(f"logic {vector}{name};")
        else:
            lines.append(f"wire  {vector}{name};")
    lines.append("")
    for index, chain in enumerate(chains):
        lines.append(f"assign {chain['scan_in']} = chain_in[{index}];")
        lines.append(f"assign chain_out[{index}] = {chain['scan_out']};")
    lines.append("")
    connections = ",\n".join(f"  .{name}({name})" for name in sorted(ports))
    lines.append(f"{top} dut (\n{connections}\n);")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_rows(path, columns, rows, what):
    with open(path, "w") as handle:
        handle.write(f"// Generated by scripts/scan_flush.py: {what}, chain 0 rightmost\n")
        for row in range(rows):
            handle.write("".join(column[row] for column in reversed(columns)) + "\n")


def write_cell_models(source_dir, work_dir):
    # The kit models are written for regular Vt only. The netlist uses the LVT
    # and SLVT cells, so each model file is copied once for each suffix.
    try:
        sources = sorted(name for name in os.listdir(source_dir) if re.fullmatch(r"asap7sc7p5t_\w+_RVT_\w+\.v", name))
    except OSError as error:
        fail(f"cannot list {source_dir}: {error}")
    if not sources:
        fail(f"{source_dir}: no cell models")
    cells_dir = os.path.join(work_dir, "cells")
    os.makedirs(cells_dir, exist_ok=True)
    copies = []
    for name in sources:
        text = read_text(os.path.join(source_dir, name))
        for suffix, flavour in CELL_SUFFIXES.items():
            copy = os.path.join(cells_dir, name.replace("_RVT_", f"_{flavour}_"))
            with open(copy, "w") as handle:
                handle.write(f"// Generated by scripts/scan_flush.py from the kit's {name}, cells renamed to {suffix}\n")
                handle.write(re.sub(r"_ASAP7_75t_R\b", suffix, text))
            copies.append(copy)
    return copies


# =============================================================================
# Simulation and check
# =============================================================================
def simulate(command, work, response, timeout):
    log_path = os.path.join(work, "simulation.log")
    start = time.monotonic()
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
    except FileNotFoundError:
        fail(f"no simulator {command[0]}")
    except subprocess.TimeoutExpired:
        fail(f"simulation stopped after {timeout} s")
    seconds = time.monotonic() - start
    peak = resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss / 1024 / 1024
    print(f"scan_flush: simulation took {seconds:.0f} s, peak memory {peak:.1f} GB")
    if result.returncode != 0:
        sys.stdout.write("".join(read_text(log_path).splitlines(keepends=True)[-20:]))
        fail(f"simulator exited {result.returncode}, log {log_path}")
    if not os.path.isfile(response):
        fail(f"the simulation wrote no {response}")
    rows = [line for line in read_text(response).split() if not line.startswith("//")]
    if any(set(row) - set("01xz") for row in rows):
        fail(f"{response}: a row holds other than 0, 1, x and z")
    return [row.replace("z", "x") for row in rows]


INVERT = str.maketrans("01", "10")


def expected_of(pattern, length, inverting, cycles):
    shifted = pattern[: cycles + 1 - length]
    return "x" * length + (shifted.translate(INVERT) if inverting else shifted)


def best_match(seen, pattern, cycles):
    # The shift count and polarity under which the output fits the pattern,
    # over at least PATTERN_MARGIN shifts
    inverted = pattern.translate(INVERT)
    for length in range(cycles + 2 - PATTERN_MARGIN):
        for inverting, source in ((False, pattern), (True, inverted)):
            if seen[length:] == source[: cycles + 1 - length]:
                return length, inverting
    return None


def check_chain(length, pattern, expected, seen, cycles):
    known = [index for index, bit in enumerate(seen) if bit in "01"]
    first_known = known[0] if known else None
    misses = sum(1 for have, want in zip(seen[length:], expected[length:]) if have != want)
    early = sum(1 for bit in seen[:length] if bit in "01")
    passed = misses == 0 and early == 0
    if passed:
        note = ""
    elif first_known is None:
        note = "output never left X"
    else:
        match = best_match(seen, pattern, cycles)
        if match:
            note = f"fits length {match[0]}, inverting {'yes' if match[1] else 'no'}"
        else:
            note = "fits no length or polarity"
    return passed, first_known, misses, early, note


# =============================================================================
# Main
# =============================================================================
def main():
    sys.stdout.reconfigure(line_buffering=True)
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="scan_chains.tsv of the layout")
    parser.add_argument("--order", help="scan_order.tsv of the layout, for --bypass")
    parser.add_argument("--bypass", metavar="CHAIN:POSITION", help="leave this register out of its chain first")
    parser.add_argument("--cell-models", required=True, help="folder of the kit's cell models")
    parser.add_argument("--models", nargs="*", default=[], help="further models (SRAM, clock gate)")
    parser.add_argument("--bench", default="tb/scan_flush_tb.sv")
    parser.add_argument("--work", required=True, help="run folder, made afresh")
    parser.add_argument("--simulator", required=True, help="simulator command, to which a file list is added")
    parser.add_argument("--timeout", type=int, default=600, help="seconds")
    arguments = parser.parse_args()

    chains = read_chains(arguments.chains)
    text = read_text(arguments.netlist)
    if "endmodule" not in text:
        fail(f"{arguments.netlist} holds no complete module")
    top, ports = read_ports(text, arguments.netlist)
    for name in CONTROL_PORTS:
        if name not in ports or ports[name][0] != "input":
            fail(f"{arguments.netlist}: no input {name}")
    for chain in chains:
        check_port(chain["scan_in"], ports, arguments.netlist)
        check_port(chain["scan_out"], ports, arguments.netlist)
    for path in [arguments.bench] + arguments.models:
        if not os.path.isfile(path):
            fail(f"no file {path}")

    shutil.rmtree(arguments.work, ignore_errors=True)
    os.makedirs(arguments.work)
    netlist = os.path.abspath(arguments.netlist)
    if arguments.bypass:
        if not arguments.order:
            fail("--bypass needs --order")
        try:
            chain_number, position = (int(field) for field in arguments.bypass.split(":"))
        except ValueError:
            fail(f"cannot parse --bypass {arguments.bypass}")
        netlist = os.path.join(os.path.abspath(arguments.work), "bypassed.v")
        with open(netlist, "w") as handle:
            handle.write(f"// Generated by scripts/scan_flush.py --bypass {arguments.bypass} "
                         f"from {arguments.netlist}\n")
            handle.write(bypass(text, arguments.order, chain_number, position))
    del text

    # Stimulus: every chain gets its own pattern, longer than the chain
    longest = max(chain["length"] for chain in chains)
    cycles = 2 * longest + PATTERN_MARGIN
    patterns = [pattern_of(chain["chain"], cycles) for chain in chains]

    work = os.path.abspath(arguments.work)
    stimulus = os.path.join(work, "stimulus.txt")
    response = os.path.join(work, "response.txt")
    write_dut(os.path.join(work, "scan_flush_dut.svh"), top, ports, chains, cycles)
    expected = [expected_of(pattern, chain["length"], chain["inverting"], cycles)
                for chain, pattern in zip(chains, patterns)]
    write_rows(stimulus, patterns, cycles, "scan inputs before each shift")
    write_rows(os.path.join(work, "expected.txt"), expected, cycles + 1, "scan outputs expected after each shift")
    sources = write_cell_models(arguments.cell_models, work)
    sources += [os.path.abspath(path) for path in arguments.models]
    sources += [netlist, os.path.abspath(arguments.bench)]
    file_list = os.path.join(work, "files.f")
    with open(file_list, "w") as handle:
        handle.write(f"+incdir+{work}\n")
        handle.write("\n".join(sources) + "\n")
        handle.write(f"+stimulus={stimulus}\n+response={response}\n")

    print(f"scan_flush: {len(chains)} chains, {cycles} shifts, run folder {work}")
    rows = simulate(shlex.split(arguments.simulator) + [file_list], work, response, arguments.timeout)
    if len(rows) != cycles + 1 or any(len(row) != len(chains) for row in rows):
        fail(f"{response}: {len(rows)} rows of {len(rows[0]) if rows else 0} bits, "
             f"{cycles + 1} rows of {len(chains)} expected")

    broken = []
    print(f"{'chain':>5}  {'length':>6}  {'inverting':>9}  {'first known':>11}  {'misses':>6}  result")
    for index, chain in enumerate(chains):
        seen = "".join(row[len(chains) - 1 - index] for row in rows)
        passed, first_known, misses, early, note = check_chain(chain["length"], patterns[index], expected[index],
                                                               seen, cycles)
        shown = "never" if first_known is None else str(first_known)
        result = "PASS" if passed else f"FAIL {note}".rstrip()
        print(f"{chain['chain']:>5}  {chain['length']:>6}  {'yes' if chain['inverting'] else 'no':>9}  "
              f"{shown:>11}  {misses + early:>6}  {result}")
        if not passed:
            broken.append(chain["chain"])

    if broken:
        print(f"scan_flush: verdict FAIL, broken chains: {' '.join(str(number) for number in broken)}")
        sys.exit(1)
    print(f"scan_flush: verdict PASS, {len(chains)} chains flushed")


if __name__ == "__main__":
    main()
