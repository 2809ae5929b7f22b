# Luque-ARS

Luque-ARS is the abort and reset sequencer of a dual-port NVMe SSD controller. It
keeps the state of 2,048 command tags in eight 256x128 SRAM banks, takes abort,
controller-reset and reservation-preempt requests from both host ports, sweeps all
tags against a request's key in 512 cycles, fences the flash channels of every
aborted command through the 16 channel sequencers, and posts every completion to
its owner port from one 256-entry buffer held in a ninth SRAM. The block is one
flat level, `luque_ars`, on the ASAP7 kit, closed at 850 MHz at the SS corner
(0.63 V, 100 C).

![Routed layout of run r7](runs/layout.png)

*Routed layout of run r7: the SRAM row along the south with the shelves of first
read registers above it (grey band), the fuse-bank keep-out in the north-east
corner.*

**Status: not signed off. RTL frozen at run r3, layout r7.** The whole sign-off of run r2 (s2, the RTL before
the last two fixes) passed 28 checks and failed only the record check, which needs
a first recorded run. The whole run s4 of layout r4, with the frozen RTL, found 51
scan-enable pins over the slew limit, which layout r7 mends (see `runs/runs.rst`,
sections 2.9 to 2.11). Every known miss is listed in `signoff/pending`.

## RTL freeze

The RTL is frozen at run r3. Its outline, derived at the starting utilization of
52% (Luque-ARS Specification, section 6.1), is bound as sign-off goals:

| Quantity | Figure |
|---|---|
| Standard-cell area A (synthesis, scan flip-flops at their scan size) | 19,597.1 um2 |
| Macros, pin channels and end halos M | 14,992.3 um2 |
| Core | 292.302 x 194.940 um (56,950.3 um2) |
| Die | 294.462 x 197.100 um (58,038.5 um2) |

A later RTL change needs a reason from a report, a review or a failing test.

## Targets and results

The table gives each target of the specification against the figure measured, with
the run that measured it. Runs are described in `runs/runs.rst`. The SRAM has only
a typical timing view, so every timing figure that involves an SRAM path is an
estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| clk_core setup at SS, 35 ps uncertainty, 5% derates | slack >= 0 at 1.176 ns | +57.3 ps (sign-off, layout r7); shift +658.5 ps | s5 |
| Hold at FF, 8 ps uncertainty | slack >= 0 | +6.3 ps (sign-off, layout r7) | s5 |
| Sweep of all tags (`sweep_cycles`) | at most 512 cycles | 512 | fn5, workload |
| Event rate during a sweep (`event_rate`) | at least 1.0 per cycle | 1.065 (0.89 to 1.02 on other seeds) | fn5, workload |
| Abort by tag to fence (`abort_cycles`) | at most 6 cycles | 5 | fn5, workload |
| Testbench on the RTL | every run passes | 12 of 12, with the seven model cases | fn5, mp2 |
| Coverage of lines and branches | 90% | passed (99.5% lines, 98.9% branches) | fn5 |
| Mutants caught | 85% of 30, 70% of 20 in control | 93.3% (28 of 30), control 90% (18 of 20) | mp2 |
| Gate-level simulation, synthesized and routed netlists | every run passes | 24 of 24 | s2, s3, s4 |
| Four-state reset check (`make check-reset`) | no unknown control output | 4 of 4 cases, RTL and synthesized netlist | r3 |
| Scan shift of 16 chains (`make check-scan`) | every chain | 16 of 16, routed netlist | r3, r7 |
| Read wire, bank pin to first register (`make check-read-wires`) | at most 120 um | 110.6 to 117.6 um | r7 |
| Starting utilization | 52% of the free area | 52.0% | r3, floorplan |
| Outline | 1.5:1, derived at 52% | die 294.462 x 197.100 um | r3 |
| SLVT share | at most 32% of cells | 8.1% synthesized, 2.2% routed | r7 |
| 256x256 instances | none in any netlist | none | r7 |
| Cells | about 50,000 planned, 100,000 ceiling | 124,326 synthesized (open) | r3 |
| Router violations, overflow | none | 0, 0 | r7 |
| Port-register skew at every corner | 5% of the period | 5.6 ps of 58.8 ps (clk_core) | s2 |
| Static IR drop | at most 3% per rail | 1.23% | s2, s3 |
| DRC (the command's deck) | no marker in judged rules | pass, 120 of 600 windows | s2 |
| Electrical (slew, capacitance, fanout, port buffers) | every item | 13 of 13 | s5 (layout r7) |
| Whole sign-off | SIGNOFF PASS | layout r2: 28 checks pass, record fails (no recorded run yet); layout r4: 21 checks pass, electrical fails (mended in r7), port census unfinished | s2, s4 |

## Building and testing

The test command is `make ci` (what `.ci/run` calls). It runs the sign-off
command's function checks (lock, design, bench, coverage, mutants), the flow
through global placement, the equivalence check of that netlist against the RTL,
the early sign-off on the placed design, detailed placement, the own checks
(floorplan, read wires, netlist, four-state reset) and the scan shift of the placed
netlist, and ends with a line `ci: N passed, M failed`.

Other targets:

| Target | What it does |
|---|---|
| `make place` | synthesis, floorplan, power grid, scan, placement |
| `make route`, `make final`, `make gds` | clock tree, routing, fill, final views, GDS |
| `make signoff` | the layout to GDS, the whole sign-off run, then every own check |
| `make handoff` | GDS, abstract LEF, netlists, and SPEF and Liberty for SS, TT and FF, SDC |
| `make check-scan`, `make check-reset`, `make check-read-wires` | own checks; each has a `-fails` twin that must see its check fail on a bad input |
| `make picture` | the layout picture |
| `make unit-counts` | cells per unit from a synthesis that keeps the hierarchy |
| `make model` | the two protocol models (outside CI; needs Debian's `rumur`) |

`build/` is a link made by hand to a folder under `/var/cache`. Each step redoes
its work only when the content of its inputs changes.

## Tools

The project needs the installed `signoff` command (its sign-off), synthesis, the
router, the simulator and the equivalence checker named in `tools/README.rst`,
OpenROAD (pictures, own timing checks), KLayout (GDS), Verilator and, for
`make model`, rumur. All that names the four project tools stands in `tools/`.

## Documents

- `doc/specification.rst`: the block, its pipeline, budgets, floorplan and clocking
- `doc/interface.rst`: ports, link encodings, registers and ordering rules
- `doc/design_review.rst`: the review findings and what covers them
- `doc/integration.rst`: notes for chip integration and the hand-off views
- `runs/runs.rst`: the runs and what each decided
- `models/README.rst`: the protocol models
