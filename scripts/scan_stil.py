#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# scan_stil.py : scan chains of the layout as a STIL file
# -----------------------------------------------------------------------------
import argparse
import sys
from collections import defaultdict

SHIFT_PERIOD_NS = 10
RESETS = ("rst_core_n", "rst_cfg_n")


def read_table(path, columns):
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split("\t")[:len(columns)] != list(columns):
        raise ValueError(f"{path}: header is not {' '.join(columns)}")
    return [dict(zip(lines[0].split("\t"), line.split("\t"))) for line in lines[1:] if line]


def quoted(name):
    return '"' + name.replace('"', '\\"') + '"'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True, help="scan_chains.tsv of the layout")
    parser.add_argument("--order", required=True, help="scan_order.tsv of the layout")
    parser.add_argument("--title", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        chains = read_table(args.chains, ("chain", "scan_in", "scan_out", "length", "inverting"))
        order = read_table(args.order, ("chain", "position", "register"))
    except (OSError, ValueError) as error:
        sys.exit(f"scan_stil: {error}")

    cells = defaultdict(dict)
    for row in order:
        cells[row["chain"]][int(row["position"])] = row["register"]

    # Every chain must list each position once and match its length
    for chain in chains:
        positions = cells.get(chain["chain"], {})
        length = int(chain["length"])
        if sorted(positions) != list(range(1, length + 1)):
            sys.exit(f"scan_stil: chain {chain['chain']} lists {len(positions)} registers for length {length}")
        if (length % 2 == 1) != (chain["inverting"] == "yes"):
            sys.exit(f"scan_stil: chain {chain['chain']} of length {length} marked inverting {chain['inverting']}")

    chains.sort(key=lambda chain: int(chain["chain"]))
    scan_in = [chain["scan_in"] for chain in chains]
    scan_out = [chain["scan_out"] for chain in chains]
    text = [
        "STIL 1.0;",
        "",
        "Header {",
        f"   Title {quoted(args.title)};",
        "}",
        "",
        "Signals {",
        *[f"   {quoted(name)} In;" for name in ("clk_core", "scan_en", "test_mode", *RESETS, *scan_in)],
        *[f"   {quoted(name)} Out;" for name in scan_out],
        "}",
        "",
        "SignalGroups {",
        "   \"scan_inputs\" = '" + " + ".join(quoted(name) for name in scan_in) + "' { ScanIn; }",
        "   \"scan_outputs\" = '" + " + ".join(quoted(name) for name in scan_out) + "' { ScanOut; }",
        "}",
        "",
        # Inputs change 5 ns ahead of the rising edge and outputs are strobed
        # 9 ns after it, inside the tester budgets of 3 ns of the shift mode.
        "Timing {",
        "   WaveformTable \"shift\" {",
        f"      Period '{SHIFT_PERIOD_NS}ns';",
        "      Waveforms {",
        "         \"clk_core\" { 01P { '0ns' D/U/D; '5ns' D/U/U; } }",
        "         \"scan_en\" + \"test_mode\" + \"rst_core_n\" + \"rst_cfg_n\" { 01 { '0ns' D/U; } }",
        "         \"scan_inputs\" { 01 { '0ns' D/U; } }",
        "         \"scan_outputs\" { LHX { '4ns' L/H/X; } }",
        "      }",
        "   }",
        "}",
        "",
        # Every scan flip-flop passes its data on from QN, so the data inverts
        # ahead of every register but the first, and after the last one on the
        # way to the port.
        "ScanStructures {",
    ]
    for chain in chains:
        registers = [cells[chain["chain"]][position] for position in range(1, int(chain["length"]) + 1)]
        listed = [quoted(registers[0])] + [f"! {quoted(name)}" for name in registers[1:]]
        text += [
            f"   ScanChain \"chain{chain['chain']}\" {{",
            f"      ScanLength {chain['length']};",
            f"      ScanIn {quoted(chain['scan_in'])};",
            f"      ScanOut {quoted(chain['scan_out'])};",
            f"      ScanInversion {1 if chain['inverting'] == 'yes' else 0};",
            "      ScanMasterClock \"clk_core\";",
            "      ScanCells",
            *[f"         {entry}" for entry in listed],
            "      ;",
            "   }",
        ]
    text += [
        "}",
        "",
        "Procedures {",
        "   \"load_unload\" {",
        "      W \"shift\";",
        "      V { \"scan_en\" = 1; \"test_mode\" = 1; \"rst_core_n\" = 1; \"rst_cfg_n\" = 1; \"clk_core\" = 0; }",
        "      Shift { V { \"scan_inputs\" = #; \"scan_outputs\" = #; \"clk_core\" = P; } }",
        "   }",
        "}",
        "",
        "MacroDefs {",
        "   \"test_setup\" {",
        "      W \"shift\";",
        "      V { \"scan_en\" = 0; \"test_mode\" = 0; \"rst_core_n\" = 1; \"rst_cfg_n\" = 1; \"clk_core\" = 0; }",
        "   }",
        "}",
    ]
    with open(args.output, "w") as handle:
        handle.write("\n".join(text) + "\n")
    print(f"scan_stil: {len(chains)} chains, {len(order)} registers written to {args.output}")


if __name__ == "__main__":
    main()
