# Luque-ARS

Luque-ARS is the abort and reset sequencer of a dual-port NVMe SSD controller. It
keeps the state of 2,048 command tags in eight 256x128 SRAM banks, takes abort,
controller-reset and reservation-preempt requests from both host ports, sweeps all
tags against a request's key in 512 cycles, fences the flash channels of every
aborted command through the 16 channel sequencers, and posts every completion to
its owner port from one 256-entry buffer held in a ninth SRAM. The block is one
flat level, `luque_ars`, on the ASAP7 kit, closed at 850 MHz at the SS corner
(0.63 V, 100 C).

![Layout r8 by unit](runs/layout_units.png)

*Layout r8 without its wires (`make picture-units`): the SRAM row along the south
edge, the shelves of first read registers above it (dashed), the hub with the
lanes, the abort vector and the service bits, the fence unit in the east strip,
the keep-out in the north-east corner, and the pins as ticks outside the die.
Registers and clock gates take the colour of their unit; other logic takes the
unit of the named cells on its nets, and cells that the flow added are grey. The
routed layout is in `runs/layout.png`.*

**Status: not signed off. RTL frozen at run r8, layout r8.** The whole sign-off
run s7 of layout r8, with `--record`, passed 28 checks, the port census, DRC, LVS,
slack, electrical and gate-level simulation among them, and failed only the record
check: the pending row kept for the first record was still listed when the run
wrote that record. The row is removed and `runs/signoff.csv` holds the figures of
s7, so the next whole run is judged against them. Release 1.0 has not been made.
Open items are listed in `signoff/pending` and in the table below.

## Second RTL freeze

The RTL was frozen again at run r8 (commit 85f312c), after the live-flag change
that lifts the event rate and the clock gates. The outline of the first freeze is
kept and bound as sign-off goals, and the new netlist's starting utilization is
reported within it (Luque-ARS Specification, section 6.1):

| Quantity | Figure |
|---|---|
| Die (outline of the first freeze) | 294.462 x 197.100 um (58,038.5 um2) |
| Standard-cell area A (synthesis, scan flip-flops at their scan size) | 20,130.5 um2 |
| Starting utilization of the free area | 53.4% (52.0% at the first freeze) |
| Synthesized cells, registers | 123,823 cells, 27,448 registers, 1,587 clock gates |

## Targets and results

The table gives each target of the specification against the figure measured,
with the run that measured it and the commit of that run. Runs are described in
`runs/runs.rst`. The SRAM has only a typical timing view, so every timing figure
that involves an SRAM path is an estimate.

| Target | Limit | Measured | Run | Commit | State |
|---|---|---|---|---|---|
| clk_core setup at SS, 35 ps uncertainty, 5% derates | slack >= 0 at 1.176 ns | +57.7 ps (sign-off); shift +684.7 ps | s7 | b10d46c | closed |
| Hold at FF, 8 ps uncertainty | slack >= 0 | +9.0 ps (sign-off), +9.8 ps after the ECO stage (router) | s7, r8 | b10d46c | closed |
| Sweep of all tags (`sweep_cycles`) | at most 512 cycles | 512 in every sweep | fn6, ev1 | b10d46c, 78fe07b | closed |
| Event rate during a sweep (`event_rate`, lowest of four sweeps) | at least 1.0 per cycle | 1.194 (bench check); lowest over seeds 1 to 8: 1.081 (seed 2) | fn6, ev1 | b10d46c, 78fe07b | closed |
| Abort by tag to fence (`abort_cycles`) | at most 6 cycles | 5 | fn6 | b10d46c | closed |
| Completion to its host port in a quiet block | at most 16 edges | 13 (14 with the fence link stalled) | fn6 | b10d46c | closed |
| Testbench on the RTL | every run passes | 12 of 12 | fn6, mp3 | b10d46c, 7cf67c2 | closed |
| Coverage of lines and branches | 90% | 99.4% lines, 98.9% branches | mp3 | 7cf67c2 | closed |
| Mutants caught | 85% of 30, 70% of 20 in control | 96.7% (29 of 30), control 90% (18 of 20); three survivors argued | mp3 | 7cf67c2 | closed |
| Gate-level simulation, synthesized and routed netlists | every run passes | 24 of 24 | s7 | b10d46c | closed |
| Clock gating of every enabled register group | share by unit at least 75% | 94.4% of registers; lanes 87.0 to 90.5%, register file 80.4% | r8 | 85f312c | closed |
| Four-state reset check (`make check-reset`) | no unknown control output | 4 of 4 cases, RTL and synthesized netlist | r8 | 85f312c | closed |
| Scan shift of 16 chains (`make check-scan`) | every chain | 16 of 16, final netlist | r8 | 85f312c | closed |
| Read wire, bank pin to first register (`make check-read-wires`) | at most 120 um; shelf at most 52% | 117.7 um; eastern shelf 49.7% | r8 | 85f312c | closed |
| Outline | die of the first freeze | 294.462 x 197.100 um | r8 | 85f312c | closed |
| Starting utilization | at most 60% of the free area | 53.4% | r8 | 85f312c | closed |
| SLVT share | at most 32% of cells | 7.0% synthesized, 3.8% final | r8 | 85f312c | closed |
| 256x256 instances | none in any netlist | none | r8 | 85f312c | closed |
| Cells | 100,000 planned, 150,000 by the size check | 123,823 synthesized | s7 | b10d46c | closed |
| Router violations, overflow | none | 0, 0 | r8 | 85f312c | closed |
| Electrical (slew 160 ps, fanout 32, capacitance, port buffers) | every item | 19 of 19 | s7 | b10d46c | closed |
| Static IR drop | at most 3% per rail | 1.21% (VSS), 1.02% (VDD) | s7 | b10d46c | closed |
| Power at TT (workload activity) | reported | 64.6 mW | s7 | b10d46c | -- |
| Port-register skew at every corner | 5% of the period | clocks check 16 of 16 at every corner | s7 | b10d46c | closed |
| DRC (the command's deck) | no marker in judged rules | pass, 120 of 600 windows | s7 | b10d46c | closed |
| LVS, equivalence of the final netlist, crossings | every item | pass | s7 | b10d46c | closed |
| Whole sign-off with `--record` | SIGNOFF PASS | 28 checks pass; record fails on a stale pending row, now removed | s7 | b10d46c | open |

## Building and testing

The test command is `make ci` (what `.ci/run` calls). It runs the flow through
global placement, then the sign-off command's early checks and its function
checks (lock, design, bench, coverage, mutants) side by side, each with half of
`CI_JOBS`. The equivalence check, detailed placement, the own checks (floorplan,
read wires, netlist with the gated share by unit, four-state reset) and the scan
shift of the placed netlist follow whichever sign-off run ends first. It prints
each step's time and ends with `ci: N passed, M failed`.

Other targets:

| Target | What it does |
|---|---|
| `make place` | synthesis, floorplan, power grid, scan, placement |
| `make route`, `make eco`, `make final`, `make gds` | clock tree, routing, the ECO stage, fill, final views, GDS |
| `make signoff` | the layout to GDS, the whole sign-off run, then every own check; `SIGNOFF_FLAGS=--record` or `--release` is passed on |
| `make handoff`, `make handoff-check` | GDS, abstract LEF, Liberty and SPEF for SS, TT and FF, netlists, standalone SDC, setup script and manifest; and their check |
| `make equivalence` | the synthesized netlist proved equal to the RTL |
| `make check-scan`, `make check-reset`, `make check-read-wires`, `make check-netlist` | own checks; each has a `-fails` twin that must see its check fail on a bad input |
| `make picture`, `make picture-units` | the routed picture, and the picture by unit without wires |
| `make unit-counts` | cells per unit from a synthesis that keeps the hierarchy |
| `make model` | the two protocol models (outside CI; needs Debian's `rumur`) |

`build/` is a link made by hand to a folder under `/var/cache`. Each step redoes
its work only when the content of its inputs changes.

## Tools

The project needs the installed `signoff` command, which is its sign-off, and
the synthesis, router, simulator and equivalence checker named in
`tools/README.rst`, where every line that names them stands. It also uses
OpenROAD (pictures, hand-off checks), KLayout (GDS), Verilator and, for
`make model`, rumur.

## Documents

- `doc/specification.rst`: the block, its pipeline, budgets, floorplan, clocking and clock gates
- `doc/interface.rst`: ports, link encodings, registers, ordering rules and completion delays
- `doc/design_review.rst`: the review findings and what covers them
- `doc/integration.rst`: notes for chip integration, the hand-off views and the measured figures
- `runs/runs.rst`: the runs and what each decided
- `models/README.rst`: the protocol models
