# Luque-ARS

Luque-ARS is the abort and reset sequencer of a dual-port NVMe SSD controller. It
keeps the state of 2,048 command tags in eight 256x128 SRAM banks, takes abort,
controller-reset and reservation-preempt requests from both host ports, sweeps all
tags against a request's key in 512 cycles, fences the flash channels of every
aborted command through the 16 channel sequencers, and posts every completion to
its owner port from one 256-entry buffer held in a ninth SRAM. The block is one
flat level, `luque_ars`, on the ASAP7 kit, closed at 850 MHz at the SS corner
(0.63 V, 100 C).

![Layout r10 by unit](runs/layout_units.png)

*Layout r10 without its wires (`make picture-units`, from the release build): the
SRAM row along the south edge, the shelves of first read registers above it
(dashed), the hub with the lanes, the abort vector and the service bits, the fence
unit in the east strip, the keep-out in the north-east corner, and the pins as
ticks outside the die. Registers and clock gates take the colour of their unit;
other logic takes the unit of the named cells on its nets, and cells that the flow
added are grey. The routed layout is in `runs/layout.png`.*

**Status: releases 1.0 and 1.1 are signed off. Release 1.2, a new layout of the
release 1.1 design that recovers hold buffers, area and power, is in work on the
main line and not yet signed off.**

## Releases

The table gives each release with the commit of its release run and the commands
that rebuild it from a clean clone of that commit and sign it off. Each release
run started from an empty build folder.

| Release | Content | Layout | Commit | Rebuild and sign-off | Hand-off views |
|---|---|---|---|---|---|
| 1.0 | third RTL freeze | r10 | 7095b8b (rel3) | `make signoff SIGNOFF_FLAGS=--release` | `make handoff HANDOFF_RUN=r10` at 620cc07 |
| 1.1 | 1.0 with the power-on epoch rule (LF-8), a functional ECO on r10 | eco2 | e86d0d0 (erel1) | `make signoff SIGNOFF_LEVELS=eco SIGNOFF_FLAGS=--release` | `make handoff HANDOFF_RELEASE=1.1 HANDOFF_RUN=eco2` at 156db17 |
| 1.2 | the RTL of 1.1 on a new layout | in work | main line | `make signoff SIGNOFF_FLAGS=--release` | `make handoff HANDOFF_RUN=NAME` |

For release 1.0 the release run rel3 built the layout again from the RTL, with
the router's figures and pictures equal to those of r10 byte for byte, and the
sign-off command ended with `SIGNOFF PASS luque_ars: 29 passed` under the release
bars, with every own check passing after it (`runs/runs.rst`, section 2.18). For
release 1.1 the release run erel1 built r10 again byte for byte and then the ECO,
and the command ended with `SIGNOFF PASS luque_ars_eco: 29 passed`, with every own
check passing after it (`runs/runs.rst`, section 3.5).

## Release 1.1

Release 1.1 is a functional ECO on the signed-off layout of release 1.0, for
the one functional fault that the design review had left open (LF-8). When
`rst_core_n` fell less than two `clk_core` cycles after `rst_cfg_n` rose, release
1.0 took the two resets as a power-on and returned the fence epoch to 0, so a late
acknowledgment of an old fence of epoch 0 could finish a new fence of the same tag
and channel unless the channel sequencers had been reset too. In release 1.1 only
both reset inputs low together return the epoch to 0: a third reset synchronizer,
set by the power-on signal like the other two, clears it, and a power-on counts as
a seen core reset (Luque-ARS Specification, section 2.2; Luque-ARS Interface,
section 5.3). At commit e86d0d0 the RTL and testbench changes were patches that
make applied to a copy, and `flow/functional_eco.tcl` added 12 cells for the
function and 8 buffers from repair of the changed nets on fillers next to their
logic, removed the 4 gates of the old next-state logic, moved no cell of the
release and routed 34 nets again (`runs/runs.rst`, section 3). On the main line
those patches now stand in `rtl/` and `tb/`, and the ECO machinery
(`flow/functional_eco.mk`, `flow/functional_eco.tcl`, `scripts/eco_cones.py`)
waits for the next ECO's patches in `eco/` and its own sign-off configuration.

![The ECO's cells and rerouted nets](runs/eco2_change.png)

*Layout eco2 (`make eco-picture` at e86d0d0): the ECO's new cells and the nets
that the router laid again, highlighted over the cells of release 1.0 around them,
in a view of the die's middle and east (the keep-out at the top right, four SRAMs
at the bottom). The synchronizer sits at the top left of the view and the epoch's
next-state gates in its middle. The long nets are released nets that gained or
lost a pin, the power-on net among them.*

## Third RTL freeze

The RTL was frozen a third time at run r10 (RTL of commit 11700f2), after two
faults found while the first release run was made: a channel that restarts on an
aborted command after its fence was acknowledged was not fenced again, and an
abort by tag took 7 edges while another command's fence was outstanding (Luque-ARS
Design Review, LF-7 and LF-6). The outline of the first freeze is kept and bound as
sign-off goals (Luque-ARS Specification, section 6.1):

| Quantity | Figure |
|---|---|
| Die (outline of the first freeze) | 294.462 x 197.100 um (58,038.5 um2) |
| Standard-cell area A (synthesis, scan flip-flops at their scan size) | 20,229.9 um2 |
| Starting utilization of the free area | 53.7% (52.0% at the first freeze) |
| Synthesized cells, registers | 124,289 cells, 27,576 registers, 1,587 clock gates |

## Targets and results

The table gives each target of the specification against the figure measured,
with the run that measured it and the commit of that run. Runs are described in
`runs/runs.rst`. Release 1.1's whole run erec2 measured the same figures as rel3
for every row that names rel3 alone; where a figure of release 1.1 differs, or
is its own, the row gives it with erec2 or the run named. The SRAM has only a typical timing view, so every timing figure
that involves an SRAM path is an estimate.

| Target | Limit | Measured | Run | Commit | State |
|---|---|---|---|---|---|
| clk_core setup at SS, 35 ps uncertainty, 5% derates | slack >= 0 at 1.176 ns | +63.3 ps (sign-off); shift +675.6 ps, +661.5 ps in release 1.1 | rel3, erec2 | 7095b8b, 4ab7e4d | closed |
| Hold at FF, 8 ps uncertainty | slack >= 0 | +9.1 ps (sign-off), +9.9 ps after the ECO stage (router) | rel3, r10 | 7095b8b | closed |
| Sweep of all tags (`sweep_cycles`) | at most 512 cycles | 512 in every sweep | rel3, ev2 | 7095b8b, 11700f2 | closed |
| Event rate during a sweep (`event_rate`, lowest of four sweeps) | at least 1.0 per cycle | 1.158 (bench check); lowest over seeds 1 to 8: 1.074 (seed 3) | rel3, ev2 | 7095b8b, 11700f2 | closed |
| Abort by tag to fence (`abort_cycles`, largest of nine quiet aborts) | at most 6 cycles | 6 | rel3 | 7095b8b | closed |
| Completion to its host port in a quiet block | at most 16 edges | 13 (14 with the fence link stalled) | fn11 | 462c8d3 | closed |
| Testbench on the RTL | every run passes | 12 of 12 | rel3 | 7095b8b | closed |
| Coverage of lines and branches | 90% | 99.4% lines, 98.9% branches | rel3 | 7095b8b | closed |
| Mutants caught | 85% of 30, 70% of 20 in control | 96.7% (29 of 30), control 95% (19 of 20); survivors 9 and 102 argued | rel3 | 7095b8b | closed |
| Gate-level simulation, synthesized and routed netlists | every run passes | 24 of 24 | rel3 | 7095b8b | closed |
| Clock gating of every enabled register group | share by unit at least 75% | 94.0% of registers; lanes 85.6 to 90.7%, register file 80.4% | rel3 | 7095b8b | closed |
| Four-state reset check (`make check-reset`) | no unknown control output | 4 of 4 cases, 1,735 checks, synthesized netlist; release 1.1: 4 of 4 on the patched RTL and on the final netlist | rel3, erec2 | 7095b8b, 4ab7e4d | closed |
| Scan shift of 16 chains (`make check-scan`) | every chain | 16 of 16 chains of 1,723 or 1,724 registers, final netlist; the same in release 1.1 | rel3, erec2 | 7095b8b, 4ab7e4d | closed |
| Read wire, bank pin to first register (`make check-read-wires`) | at most 120 um; shelf at most 52% | 117.7 um placed, 117.2 um final; eastern shelf 47.5% | rel3 | 7095b8b | closed |
| Outline | die of the first freeze | 294.462 x 197.100 um | rel3 | 7095b8b | closed |
| Starting utilization | at most 60% of the free area | 53.7% | rel3 | 7095b8b | closed |
| SLVT share | at most 32% of cells | 7.0% synthesized, 3.2% final | rel3 | 7095b8b | closed |
| 256x256 instances | none in any netlist | none | rel3 | 7095b8b | closed |
| Cells | 100,000 planned, 150,000 by the size check | 124,289 synthesized; 1.2197e+05 by the size check, buffers and ties aside; release 1.1: 124,628 from the patched RTL, 1.2229e+05 | rel3, erec2 | 7095b8b, 4ab7e4d | closed |
| Router violations, overflow | none | 0, 0 | r10 | 7095b8b | closed |
| Electrical (slew 160 ps, fanout 32, capacitance, port buffers) | every item | 19 of 19; worst slew 139.8 ps, fanout 32 | rel3 | 7095b8b | closed |
| Static IR drop | at most 3% per rail | 1.21% (VSS), 1.02% (VDD) | rel3 | 7095b8b | closed |
| Power at TT (workload activity) | reported | 63.3 mW | rel3 | 7095b8b | -- |
| Port-register skew at every corner | 5% of the period | 15.0 ps clk_core, 10.9 ps clk_cfg (at most 58.8 ps) | rel3 | 7095b8b | closed |
| DRC (the command's deck) | no marker in judged rules | pass on 120 of 600 windows; two further draws (`--seed` 2 and 3) pass | rel3, d2, d3 | 7095b8b, 0da5934 | closed |
| LVS, equivalence of the final netlist, crossings, port census | every item | pass | rel3 | 7095b8b | closed |
| Delivered SDC against the block's SDC | port slack alike | within 0.02 ps (setup, SS) and 0.04 ps (hold, FF) on 938 ports; release 1.1: 0.02 ps and 0.05 ps | hc2, hc3 | 620cc07, 156db17 | closed |
| Whole sign-off with `--release` | SIGNOFF PASS | SIGNOFF PASS, 29 checks | rel3 | 7095b8b | closed |
| Whole sign-off with `--record` | SIGNOFF PASS | SIGNOFF PASS, 28 checks; figures of rel3 written to `runs/signoff.csv` | rec2 | 620cc07 | closed |
| Release 1.1: late acknowledgment across overlapping resets (LF-8) | dropped and counted wherever the epoch advances | 28 of 28 overlap cases (order A, k = +1 fails on the released RTL) | erec2, ov1 | 4ab7e4d | closed |
| Release 1.1: released layout kept (`[frozen]`) | ports, clock tree, placement, pins, pin order, outline, M8 and M9 | 9 of 9 | erec2 | 4ab7e4d | closed |
| Release 1.1: size of the ECO (goals) | at most 24 cells added, 8 removed, 0 moved, 50 nets rerouted | 20, 4, 0, 42 | erec2 | 4ab7e4d | closed |
| Release 1.1: whole sign-off with `--record` | SIGNOFF PASS | SIGNOFF PASS, 29 checks; figures written to `runs/signoff.csv` | erec2 | 4ab7e4d | closed |
| Release 1.1: whole sign-off with `--release` | SIGNOFF PASS | SIGNOFF PASS, 29 checks; record check within 2% | erel1 | e86d0d0 | closed |

## Open items

Every target is met. The weaknesses below are known and stay listed, each with
its record in the documents named.

- Two mutants survive the sign-off draw (9 and 102), and both are argued rather
  than proved harmless. Four catches (mutants 19, 25, 96 and 109) rest on
  exact timing or buffer counts in their directed cases (`runs/runs.rst`,
  section 1).
- Two broken variants of the lane model (`bad_retire`, `bad_live_forward`) are
  not reported by the self-test, because no state of the model can show them.
  The models leave out a start of a channel still in the mask, whose rule is
  therefore not model-checked (`models/README.rst`).
- Release 1.0 keeps LF-8: when `rst_core_n` falls less than two `clk_core` cycles
  after `rst_cfg_n` rises, it returns the epoch to 0, so the sequencers must be
  reset with such a core reset too (Luque-ARS Integration Notes, section 7).
  Release 1.1 fixes it (run erec2).
- ER-3, found by the review of release 1.1 and present in release 1.0 too: where
  the configuration reset ends while the core is in reset, as at the end of a
  power-on with both inputs released together, `clk_cfg` rises on two consecutive
  `clk_core` edges, and 172 paths from the configuration synchronizer miss that
  one period by up to 566.2 ps at SS (layout eco2). The divider is unchanged, and
  the integration notes give the input timings that avoid it (Luque-ARS Design
  Review, section 6).
- Release 1.1's overlap cases cover whole-cycle offsets only. A `por_n` glitch
  from inputs that change almost together (ER-1) is not simulated, so a mutant
  that drops the power-on term of `core_reset_seen` would survive.
- The ECO's routing, supply and picture lines repeat those of the released flow
  scripts (`flow/detail_route.tcl`, `flow/finish.tcl`, `flow/picture.tcl`),
  because those stay as released.
- Hold keeps +9.1 ps at FF in sign-off, against an aim of 10 ps.
- The end-of-run flush finds no live command in the runs `mutant_probe` and
  `axi_regs` ("flush of 0 live commands" in rel3), so it checks nothing there.
- The message model's reset scenario has 3% more states with the started set,
  while the other scenarios with flash events have fewer, and the rise was not
  looked into (`models/README.rst`).

## Building and testing

The test command is `make ci` (what `.ci/run` calls). It runs the flow through
global placement, then the sign-off command's early checks and its function
checks (lock, design, bench, coverage, mutants) side by side, each with half of
`CI_JOBS`. The equivalence check, detailed placement, the own checks (floorplan,
read wires, netlist with the gated share by unit, four-state reset) and the scan
shift of the placed netlist follow whichever sign-off run ends first. It prints each step's time and ends with `ci: N passed, M failed`.

Other targets:

| Target | What it does |
|---|---|
| `make place` | synthesis, floorplan, power grid, scan, placement |
| `make route`, `make eco`, `make final`, `make gds` | clock tree, routing, the ECO stage, fill, final views, GDS |
| `make eco-layout`, `make eco-gds` | a functional ECO: the patches of `eco/` applied to a copy, its synthesis, the change list and the ECO step on the final layout of the main line, and its GDS (none is open) |
| `make signoff` | the layout to GDS and its whole sign-off run followed by the own checks, and the same for an open ECO; `SIGNOFF_FLAGS=--record` or `--release` is passed on |
| `make handoff`, `make handoff-check` | GDS, abstract LEF, Liberty and SPEF for SS, TT and FF, netlists, standalone SDC, scan chains, setup script and manifest; and their check; `HANDOFF_LEVEL=eco` takes an open ECO's layout |
| `make handoff-timing` | each port's worst slack under the block's SDC and under the delivered one, at SS and FF, and their largest difference |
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
OpenROAD (pictures, hand-off checks), OpenSTA (the delivered SDC's clock arrival
and its port timing), KLayout (GDS), Verilator and, for `make model`, rumur.

## Documents

- `doc/specification.rst`: the block, its pipeline, budgets, floorplan, clocking and clock gates
- `doc/interface.rst`: ports, link encodings, registers, ordering rules and completion delays
- `doc/design_review.rst`: the review findings and what covers them
- `doc/integration.rst`: notes for chip integration, the hand-off views and the measured figures
- `runs/runs.rst`: the runs and what each decided
- `models/README.rst`: the protocol models
