# Luque-ARS

Luque-ARS is the abort and reset sequencer of a dual-port NVMe SSD controller. It
keeps the state of 2,048 command tags in eight 256x128 SRAM banks, takes abort,
controller-reset and reservation-preempt requests from both host ports, sweeps all
tags against a request's key in 512 cycles, fences the flash channels of every
aborted command through the 16 channel sequencers, and posts every completion to
its owner port from one 256-entry buffer held in a ninth SRAM. The block is one
flat level, `luque_ars`, on the ASAP7 kit, closed at 850 MHz at the SS corner
(0.63 V, 100 C).

![Routed layout of run r2](runs/layout.png)

*Routed layout of run r2: the SRAM row along the south, the fuse-bank keep-out
in the north-east corner.*

**Status: not signed off.** The design is routed (run r2) but no whole sign-off
run has been made yet. The function checks pass (lock, design, bench, coverage
and mutants), and every known miss is listed in `signoff/pending`.

## Targets and results

The table gives each target of the specification against the figure measured, with
the run that measured it. Runs are described in `runs/runs.rst`. Flow figures come
from the router's own timing after routing, not from sign-off, and rest on the SRAM's
typical-only view, so they are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| clk_core setup at SS, 35 ps uncertainty, 5% OCV | slack >= 0 at 1.176 ns | +51.0 ps (routed, flow estimate) | r2 |
| Hold at FF, 8 ps uncertainty | slack >= 0 | +3.9 ps (routed, flow estimate) | r2 |
| Sweep of all tags (`sweep_cycles`) | at most 512 cycles | 512 | fn2, workload |
| Event rate during a sweep (`event_rate`) | at least 1.0 per cycle | 1.065 | fn2, workload |
| Abort by tag to fence (`abort_cycles`) | at most 6 cycles | 5 | fn2, quiet_abort |
| Testbench on the RTL | every run passes | 12 of 12 | fn2, mp2 |
| Coverage of lines and branches | 90% | passed | fn2 |
| Mutants caught | 85% of 30, 70% of 20 in control | 93.3% (28 of 30), control 90% (18 of 20) | mp2 |
| Starting utilization | 52% of the free area | 52.0% | r2, floorplan |
| Outline | 1.5:1, derived at 52% | core 291.2 x 194.1 um | r2, floorplan |
| SLVT share | at most 32% of cells | 7.9% synthesized, 2.3% routed (`make check-netlist`) | r2 |
| 256x256 instances | none in any netlist | none (`make check-netlist`) | r2 |
| Cells | about 50,000 planned, 100,000 ceiling | 122,555 synthesized (open) | r2 |
| Router violations, overflow | none | 0, 0 | r2 |
| Static IR drop | at most 3% per rail | not run | |
| Partial sign-off (placement, electrical, slack, routing, DRC, LVS) | pass | passed; clocks timed out; setup +69.6 ps, hold +4.5 ps | s1 (older layout b1) |
| Sign-off | SIGNOFF PASS | not run whole | |

## Building and testing

The test command is `make ci` (what `.ci/run` calls). It runs the sign-off
command's function checks (lock, design, bench, mutants), the flow through global
placement with its checks, the equivalence check of that netlist against the RTL,
the early sign-off on the placed design and the floorplan and scan targets, and
ends with a line `ci: N passed, M failed`.

Other targets:

| Target | What it does |
|---|---|
| `make place` | synthesis, floorplan, power grid, scan, placement |
| `make route`, `make final`, `make gds` | clock tree, routing, fill, final views, GDS |
| `make picture` | the layout picture |
| `make unit-counts` | cells per unit from a synthesis that keeps the hierarchy |
| `make model` | the two protocol models (outside CI; needs Debian's `rumur`) |

`build/` is a link made by hand to a folder under `/var/cache`. Each step redoes
its work only when the content of its inputs changes.

## Tools

The project needs the installed `signoff` command (its sign-off), synthesis, the
router, the simulator and the equivalence checker named in `tools/README.rst`,
OpenROAD (pictures), KLayout (GDS), Verilator and, for `make model`, rumur. All
that names the four project tools stands in `tools/`.

## Documents

- `doc/specification.rst`: the block, its pipeline, budgets, floorplan and clocking
- `doc/interface.rst`: ports, link encodings, registers and ordering rules
- `doc/design_review.rst`: the review findings and what covers them
- `doc/integration.rst`: notes for chip integration
- `runs/runs.rst`: the runs and what each decided
- `models/README.rst`: the protocol models
