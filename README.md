# Luque-ARS

Luque-ARS is the abort and reset sequencer of a dual-port NVMe SSD controller. It
keeps the state of 2,048 command tags in eight 256x128 SRAM banks, takes abort,
controller-reset and reservation-preempt requests from both host ports, sweeps all
tags against a request's key in 512 cycles, fences the flash channels of every
aborted command through the 16 channel sequencers, and posts every completion to
its owner port from one 256-entry buffer held in a ninth SRAM. The block is one
flat level, `luque_ars`, on the ASAP7 kit, closed at 850 MHz at the SS corner
(0.63 V, 100 C).

![Layout n2 by unit](runs/layout_units.png)

*Layout n2 of release 1.5 without its wires (`make picture-units`): the SRAM row
along the south edge with the shelves of first read registers above it (dashed),
the lanes and the hub above the row, the service bits along the north edge, the
fence unit beside the keep-out in the north-east corner, the abort vector in the
east, the orderer along the west and south edges, and the pins as ticks outside
the die. Registers and clock gates take the colour of their unit; other logic takes
the unit of the named cells on its nets, and cells that the flow added are grey.
The routed layout is in `runs/layout.png` (`make picture`).*

**Status: release 1.5 (layout n2) is signed off by its whole run nrec1.** Release
1.5 mends one functional fault of release 1.4: an abort by tag waited at its lane's
queue head for the fence slot and held its bank, so during a large controller reset
the event rate fell below one per cycle (section "Release 1.5" below). Run nrec1
ran `make signoff SIGNOFF_FLAGS=--record` on n2 at commit 10477b3 and ended with
`SIGNOFF PASS luque_ars: 28 passed`, and every own check passed after it
(`runs/runs.rst`, section 7.5). The release run nrel1 in a clean clone of commit f33ca7e rebuilt n2 with the same final DEF and netlist and had passed 21 checks when it was stopped with this work, so it is still to be made (`runs/runs.rst`, section 7.7). Releases 1.0 to 1.4 stay signed off by
their release runs (table below). No row stands in `signoff/pending`, and the
weaknesses that remain are listed under "Open items" below.

## Releases

The table gives each release with the commit of its release run and the commands
that rebuild it from a clean clone of that commit and sign it off. Each release
run started from an empty build folder.

| Release | Content | Layout | Commit | Rebuild and sign-off | Hand-off views |
|---|---|---|---|---|---|
| 1.0 | third RTL freeze | r10 | 7095b8b (rel3) | `make signoff SIGNOFF_FLAGS=--release` | `make handoff HANDOFF_RUN=r10` at 620cc07 |
| 1.1 | 1.0 with the power-on epoch rule (LF-8), a functional ECO on r10 | eco2 | e86d0d0 (erel1) | `make signoff SIGNOFF_LEVELS=eco SIGNOFF_FLAGS=--release` | `make handoff HANDOFF_RELEASE=1.1 HANDOFF_RUN=eco2` at 156db17 |
| 1.2 | the RTL of 1.1 on a new layout with most hold buffers removed | h4 | 16bf1ca (hrel1) | `make signoff SIGNOFF_FLAGS=--release` | `make handoff HANDOFF_RUN=h4` at 16bf1ca |
| 1.3 | 1.2 with the divider rule (ER-3), a functional ECO on h4 | d6 | 8face4b (drel1, drel2) | `make signoff SIGNOFF_FLAGS=--release` (both levels; drel1 and drel2 ran them one at a time) | `make handoff HANDOFF_RELEASE=1.3 HANDOFF_LEVEL=eco HANDOFF_RUN=d6` at 8face4b |
| 1.4 | 1.3 with four functional faults mended and the `cfg_phase` budget, a new layout | k3 | 6834a89 (krel1) | `make signoff SIGNOFF_FLAGS=--release` | `make handoff HANDOFF_RUN=k3` at 0a5fcb9 |
| 1.5 | 1.4 with the abort by tag that no longer waits for the fence slot, a new layout | n2 | f33ca7e (nrec1; release run nrel1 not ended) | `make signoff SIGNOFF_FLAGS=--release` | `make handoff HANDOFF_RUN=n2` at 179e5af |

At commit 8face4b the patches of release 1.3 lay in `eco/`, where make applies
them to a copy. From release 1.4 on they stand in `rtl/` and `tb/`, and the patches
and the ECO's sign-off configuration are kept in `eco/release_1.3/`, outside the
build and CI; they run as they stand at that commit.

For release 1.0 the release run rel3 built the layout again from the RTL, with
the router's figures and pictures equal to those of r10 byte for byte, and the
sign-off command ended with `SIGNOFF PASS luque_ars: 29 passed` under the release
bars, with every own check passing after it (`runs/runs.rst`, section 2.18). For
release 1.1 the release run erel1 built r10 again byte for byte and then the ECO,
and the command ended with `SIGNOFF PASS luque_ars_eco: 29 passed`, with every own
check passing after it (`runs/runs.rst`, section 3.5).

## Release 1.5

Release 1.5 is a new layout of the main line that mends one fault of release 1.4
(`runs/runs.rst`, section 7; Luque-ARS Interface, sections 4.5, 5.2 and 5.5;
Luque-ARS Specification, sections 4.4, 4.6, 5.1 and 5.2). An abort by tag at a
lane's queue head went only while the lane's fence slot was empty. During a large
controller reset the slot holds a service's fence until the fence table frees an
entry, which waits for the last acknowledgment of a tag, so the abort and every
later update of its bank waited for a hundred cycles and more, the event links
stopped, and the event rate while the sweep ran fell below one per cycle. The abort
is now applied at once. Where the fence slot is full, the command is marked aborted
and its service bit set, and a service sends the first fence later, as it does for
a sweep's match that the match FIFO could not take. No queue update waits for the
fence slot any more, and the 6-edge abort in a quiet block is unchanged.

The testbench case `aborts_in_full_reset` (workload run) holds the table at 2,040
commands under saturated events, fills the fence table with a controller reset of
about 430 commands and sends four aborts by tag in four banks 199 to 379 cycles
later. It fails on release 1.4 (0.862 events per cycle with the sign-off seed,
run g1) and passes on release 1.5 (1.474 and 1.476, run g2). The reference model
now checks a first fence against the rule of the Luque-ARS Interface, section 4.3,
which an abort's later fence needs. The ECO stage keeps 6 ps of hold slack on the
router's extraction instead of 4 ps, since layout n1 had one scan input 5.3 ps
worse in sign-off than in the router (run sc2; Luque-ARS Specification, section
5.6). The table below compares release 1.4's whole run with release 1.5's.

| Figure | Release 1.4 (k3, krec1) | Release 1.5 (n2, nrec1) |
|---|---|---|
| Event rate with four aborts by tag in a controller reset (`aborts_in_full_reset`) | 0.862, fails (g1) | 1.474 and 1.476 (g2) |
| Setup at SS, func and shift | +36.5 ps, +1,119 ps | +39.6 ps, +701.0 ps |
| Hold at FF, at SS | +2.1 ps, +11.3 ps | +3.8 ps, +15.5 ps |
| `event_rate`, `sweep_cycles`, `abort_cycles` | 1.044, 512, 6 | 1.044, 512, 6 |
| Power at TT | 62.914 mW | 62.718 mW |
| Standard-cell area | 22,797 um2 | 22,792 um2 |
| Synthesized cells | 125,175 | 125,171 |
| Hold buffers | 1,288 | 1,334 |
| Wire length | 1,318,840 um | 1,304,512 um |
| Testbench simulation time | 12.1 s | 19.0 s |
| Mutants caught, all and control | 29 of 30, 18 of 20 | 28 of 30, 17 of 20; 29 of 30, 19 of 20 with the checks added after nrec1 (fn15) |

The power at TT is taken over the whole workload run, which now ends with the new
case, so the activity differs from release 1.4's.

![Layout n2](runs/layout.png)

*Layout n2 with its wires (`make picture`).*

## Release 1.4

Release 1.4 is a new layout of the main line with release 1.3's divider rule in
`rtl/` and four mends (`runs/runs.rst`, section 6; Luque-ARS Interface, sections
4.1, 5.2 and 5.5; Luque-ARS Specification, sections 4.4, 4.5 and 4.10):

- An abort by tag that waits behind a sweep request of its port takes its number
  only when the sweep queue takes the request, so it no longer holds its bank while
  the running sweep's tail waits for a fetch of that bank. In release 1.3 the three
  waited for one another and the block hung.
- A sweep waits until every update before its request in link order has been
  applied before it reads a row, so it judges each tag with those updates: a
  completion or abort by tag that came first ends or aborts the command first, and
  a fence carries the mask and stage that earlier events left. In release 1.3 a
  command whose completion came first could be aborted and the next command on its
  tag lost.
- A fetch that finds a command with A and D set waits at its lane's queue head
  until that command has finished, so a tag dropped by a controller reset can be
  reused on the edge after its last acknowledgment.
- An abort by tag at a lane's queue head takes the fence slot ahead of a waiting
  service, so the services of a large controller reset no longer hold its bank and
  the event links for thousands of cycles.

`cfg_phase` keeps the AXI4-Lite budget and is also timed against `clk_core` over
one period with 530 ps outside, in the block's SDC and in the delivered one
(Luque-ARS Specification, section 3). Each fault has a testbench case that fails
on release 1.3 (run f1) and passes now, and the two faults that a review of the
first form of the mends found have cases that fail on that form (run f3). The
protocol models check the three ordering rules (run m5). From commit 6834a89 the
synchronizer `u_seen_sync` is written without an asynchronous set
(`reset_follow`), which lets CI's equivalence check decide (`runs/runs.rst`,
section 6.6). Synthesis gives the same netlist byte for byte, so k3 stands. The
table below compares release 1.3's whole run with release 1.4's.

| Figure | Release 1.3 (d6, drec1) | Release 1.4 (k3, krec1) |
|---|---|---|
| Testbench cases of the four faults and of RV-1, RV-2 | 5 of 5 fail (f1) | 7 of 7 pass, inside the twelve runs |
| Setup at SS, func and shift | +63.0 ps, +610.8 ps | +36.5 ps, +1,119 ps |
| Hold at FF, at SS | +0.53 ps, +11.2 ps | +2.1 ps, +11.3 ps |
| `event_rate`, `sweep_cycles`, `abort_cycles` | 1.158, 512, 6 | 1.044, 512, 6 |
| Power at TT | 62.851 mW | 62.914 mW |
| Standard-cell area | 22,684 um2 | 22,797 um2 |
| Synthesized cells | 126,233 | 125,175 |
| Hold buffers | 957 | 1,288 |
| Wire length | 1,284,364 um | 1,318,840 um |
| Mutants caught, all and control | 29 of 30, 19 of 20 | 29 of 30, 18 of 20 |


## Release 1.3

Release 1.3 is a functional ECO on the signed-off layout of release 1.2 (h4), for
ER-3 of the design review. At a power-on with both reset inputs released together,
or with `rst_cfg_n` first, the configuration reset ended on a `clk_core` edge at
which the core was still in reset, so the divider's gate was still held open and
`clk_cfg` rose on two consecutive `clk_core` edges. The configuration registers then
left reset across one `clk_core` period, while sign-off times every `clk_cfg` path
over two, and 172 of those paths cannot make one period (worst -538.2 ps at SS on
h4). Releases 1.0 to 1.2 ask chip integration to avoid two input timings for it.
Release 1.3 holds the gate on the edges that find `power_on_seen` and `cfg_rst`
both high, where `power_on_seen` is `power_on` taken through a new two-register
synchronizer `u_seen_sync`, and keeps `cfg_rst` high while `power_on_seen` is high,
so the configuration reset always ends on a divided edge and no `clk_cfg` edge at
which a configuration register can load anything but its reset value comes less
than two `clk_core` periods after the one before (Luque-ARS Specification, section
2.4; Luque-ARS Interface, sections 2.1 and 2.2). At a power-on the configuration
domain leaves reset three `clk_core` cycles later than in release 1.2, and the input
timings no longer matter.

The rule was reviewed twice before its layout (Luque-ARS Design Review, section 8)
and its failing case written first: a testbench of the `clk_cfg` edges through 70
reset sequences, which fails on the released RTL in 30 of them (run cc1) and passes
on the patched RTL and on the ECO's synthesized and final netlists (runs cc2 and
own2; at commit 8face4b `make eco-check-cfg-clock` and `make
eco-check-cfg-clock-netlists`). The RTL and testbench changes were the patches now
kept in `eco/release_1.3/`, which make applied to a copy at that commit, where
`make` still rebuilds h4 byte for byte. `flow/functional_eco.tcl` added 8 cells
(the two registers of `u_seen_sync`, four gates and two repair buffers) on fillers
next to their logic, removed 2 gates, moved or resized no cell of the release,
joined both registers to scan chain 14 after `divide_enable`, and routed 16 nets
again, 20 as sign-off counts them (`runs/runs.rst`, section 5).

The table below compares release 1.2's whole run with release 1.3's.

| Figure | Release 1.2 (h4, hrec1) | Release 1.3 (d6, drec1) |
|---|---|---|
| `clk_cfg` testbench, 70 reset sequences | 30 cases fail (cc1, released RTL) | 70 of 70 pass on the RTL and both netlists (cc2, own2, drec1) |
| Configuration reset ends at a power-on (inputs together) | `clk_core` edge 2, on an undivided edge | edge 5, on a divided edge; outputs ready from edge 7 |
| `u_cfg_sync` stage path at one `clk_core` period (router, SS) | +1,046.0 ps | +1,011.2 ps |
| Setup at SS, func and shift | +63.0 ps, +610.8 ps | +63.0 ps, +610.8 ps |
| Hold at FF, at SS | +1.1 ps, +7.3 ps | +0.5 ps, +11.2 ps |
| Power at TT | 62.844 mW | 62.851 mW |
| Standard-cell area | 22,683 um2 | 22,684 um2 |
| Change against h4 | -- | 8 cells added, 2 removed, 0 moved or resized, 20 nets rerouted |
| Hold buffers | 957 | 957 |

![The ECO's cells and rerouted nets](runs/d6_change.png)

*Layout d6 (`make eco-picture`, run d6): the ECO's new cells and the nets that the
router laid again, highlighted over the cells of release 1.2 around them, in a view
of the die's middle and east (the keep-out at the top right, four SRAMs at the
bottom). The divider, the synchronizers and all new cells but one repair buffer
sit near the top of the view; the long nets are released nets that gained or lost
a pin.*

## Release 1.2

Release 1.2 is a new layout of the release 1.1 design that removes most of its
hold buffers at their causes (`runs/runs.rst`, section 4). Layout r10 carried
15,184 hold buffers, and 10,680 of their strings ended on scan inputs. Measured on
r10's tree before repair, no scan hop between two registers on one clock leaf
missed hold, while hops between leaves missed by up to 24 ps of skew. The chains
were stitched by location before the tree existed, so only 5,997 of 27,556 hops
stayed on one leaf, and the repair stages' margins (5, 5 and 10 ps, with ends that
met them padded as well) did the rest. Release 1.2 changes four things, each from a
measurement (Luque-ARS Specification, sections 5.6, 7.1 and 7.5):

- The chains are stitched again once the clock tree is built, leaf by leaf inside
  strips cut again by count, so 25,489 hops share a leaf. Ports, count and lengths of the
  chains stay, and the order is delivered for pattern generation as STIL.
- Hold is repaired only where it misses before the ECO stage, and 4 ps are kept
  there, from the measured difference between the router's and sign-off's slack;
  the ECO stage's setup margin of 30 ps falls to 0. No stage pads an end that meets
  its margin.
- Hold repair may take the kit's hold buffers (HB1xp67 to HB4xp67, low Vt), which
  give the most delay for their area.
- Each SRAM clock buffer hangs one level higher in the tree, since the macros were
  clocked about 25 ps after the registers that write them, on top of their 50 ps
  hold time.

The shift mode's SDC no longer holds `scan_en` and `test_mode` at 1, because a
clock gate whose test pin is held at 1 passes no rising edge in OpenSTA, which left
25,925 of the 27,572 scan registers untimed in an integrator's timer; `test_mode`
gets a port buffer for it. Nothing changes at the ports. The table below compares
the released layout with release 1.2's.

| Figure | Release 1.1 (eco2, erec2) | Release 1.2 (h4, hrec1) |
|---|---|---|
| Hold buffers (clock tree, global route, ECO) | 15,184 (8,468, 2,241, 4,475) in r10 | 957 (611, 210, 136) |
| Hold buffers on SI, D, SRAM and other inputs | 12,456, 1,041, 813, 874 in r10 | 192, 473, 164, 128 |
| Scan hops inside one clock leaf | 5,997 of 27,556 in r10 | 25,489 of 27,556 |
| Placed instances (sign-off) | 159,674 | 146,220 |
| Standard-cell area | 23,631 um2 | 22,683 um2 |
| Power at TT: total, clock, registers, hold buffers, other logic, SRAM with allowance | 63.30, 6.74, 3.22, 0.21, 3.99, 49.14 mW | 62.84, 6.38, 3.21, 0.02, 4.14, 49.09 mW |
| Setup at SS, WNS and TNS | +63.3 ps, 0 | +63.0 ps, 0 |
| Hold at FF | +9.1 ps | +1.1 ps |
| Wire length | 1,363,566 um | 1,283,971 um |
| Overflow, router violations | 0, 0 | 0, 0 |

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
took the patches of release 1.3 in `eco/` and its sign-off configuration
`signoff/luque_ars_eco.toml`.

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

The table gives each target against the figure of release 1.5's layout n2, from
its whole run nrec1 (`make signoff SIGNOFF_FLAGS=--record` at commit 10477b3) and
the own checks that ran after it, unless the row names another run. Figures of
earlier releases are in their sections above and in `runs/runs.rst`. The SRAM has
only a typical timing view, so every timing figure that involves an SRAM path is an
estimate.

| Target | Limit | Measured | Run | Commit | State |
|---|---|---|---|---|---|
| clk_core setup at SS, 35 ps uncertainty, 5% derates | slack >= 0 at 1.176 ns | +39.6 ps (a request slot of host port 0 to another); shift +701.0 ps | nrec1 | 10477b3 | closed |
| Hold at FF and SS, 8 ps uncertainty, both modes | slack >= 0 | +3.8 ps at FF (`flight_entry[70]` of lane 0 to its SRAM), +15.5 ps at SS; router +5.6 ps | nrec1, n2 | 10477b3 | closed |
| `cfg_phase` to the master in one `clk_core` period | 530 ps outside, slack >= 0 | met in the sdc and slack checks (20 of 20, 42 of 42) | nrec1 | 10477b3 | closed |
| Hold buffers in the final netlist | at most 5,000 | 1,334 (827 clock tree, 304 global route, 203 ECO) | nrec1 (`make check-hold-buffers`) | 10477b3 | closed |
| Standard-cell area (`cell_area_um2`) | at most 23,000 um2 | 22,792 um2 | nrec1 | 10477b3 | closed |
| Power at TT with the workload activity (`power_mw`) | at most 63.15 mW | 62.718 mW | nrec1 | 10477b3 | closed |
| Sweep of all tags (`sweep_cycles`) | at most 512 cycles | 512 in every sweep | nrec1 | 10477b3 | closed |
| Event rate during a sweep (`event_rate`, lowest of four sweeps) | at least 1.0 per cycle | 1.044 (bench check); with four aborts by tag in a controller reset (`aborts_in_full_reset`) 1.474 and 1.476, 0.862 on release 1.4 | nrec1, g1, g2 | 10477b3 | closed |
| Abort by tag to fence (`abort_cycles`, largest of nine quiet aborts) | at most 6 cycles | 6 | nrec1 | 10477b3 | closed |
| Completion to its host port in a quiet block | at most 16 edges | 13 (14 with the fence link stalled) | fn11 | 462c8d3 | closed |
| Testbench on the RTL | every run passes | 12 of 12 with `aborts_in_full_reset` (nrec1, 19.0 s of simulation), and with the checks added after it (fn15) | nrec1, fn15 | 10477b3, 6775aca | closed |
| Faults of release 1.4 and 1.3, RV-1, RV-2 | each case fails before its mend | `aborts_in_full_reset` fails on release 1.4 (g1); 5 of 5 fail on release 1.3, 2 of 2 on the first form (f1, f3) | g1, f1, f3 | 10477b3, d8316e4, 28ce4c5 | closed |
| Coverage of lines and branches | 90% | 99.5% lines, 98.9% branches | nrec1 | 10477b3 | closed |
| Mutants caught | 85% of 30, 70% of 20 in control | 93.3% (28 of 30), control 85% (17 of 20), survivors 9, 16, 90, 102 and 107 (nrec1); with the checks added after nrec1 96.7% (29 of 30), control 95% (19 of 20), survivors 9 and 102 (fn15) | nrec1, fn15 | 10477b3, 6775aca | closed |
| Gate-level simulation, synthesized and routed netlists | every run passes | 24 of 24 (nrec1, and fn15 with the added checks) | nrec1, fn15 | 10477b3, 6775aca | closed |
| Four-state reset check (`make check-reset`, `check-reset-netlist`) | no unknown control output | 4 of 4 cases, 1,735 checks, on the RTL and the synthesized netlist | nrec1 | 10477b3 | closed |
| `clk_cfg` edges (`make check-cfg-clock`, `check-cfg-clock-netlists`) | no `clk_cfg` edge at which a configuration register can load a non-reset value within two `clk_core` periods of the one before | 70 of 70 cases on the RTL (1,281 edges) and both netlists (1,281 and 1,282); 30 fail without the hold term | nrec1 | 10477b3 | closed |
| Scan shift of 16 chains (`make check-scan`) | every chain | 16 of 16 chains of 1,724 or 1,725 registers, final netlist | nrec1 | 10477b3 | closed |
| Read wire, bank pin to first register (`make check-read-wires`) | at most 120 um; shelf at most 52% | 117.6 um placed, 117.7 um final; eastern shelf 43.6% placed, 46.4% final | nrec1 | 10477b3 | closed |
| Outline | die of the first freeze | 294.462 x 197.100 um | nrec1 | 10477b3 | closed |
| Floorplan targets (`make check-floorplan`) | utilization, keep-out, pins, chains, layers | 0 of 7 targets missed | nrec1 | 10477b3 | closed |
| SLVT share, 256x256 instances, gated share (`make check-netlist`) | at most 32% of cells; none; at least 75% by unit | 7.4% synthesized, 4.5% final; none; 93.9% of registers, every unit above 75% | nrec1 | 10477b3 | closed |
| Cells | 100,000 planned, 150,000 by the size check | 125,171 synthesized | nrec1 | 10477b3 | closed |
| Router violations, overflow | none | 0, 0 | n2 | 99d0203 | closed |
| Electrical (slew 160 ps, fanout 32, capacitance, port buffers) | every item | 19 of 19; worst slew 140.5 ps | nrec1 | 10477b3 | closed |
| Static IR drop | at most 3% per rail | 1.21% | nrec1 | 10477b3 | closed |
| Port-register skew at every corner | 5% of the period | 13.2 ps clk_core, 2.6 ps clk_cfg in func; 19.7 ps the largest in either mode | nrec1 | 10477b3 | closed |
| DRC (the command's deck), LVS, equivalence of the final netlist, crossings | every item | pass | nrec1 | 10477b3 | closed |
| Whole sign-off with `--record` | SIGNOFF PASS | SIGNOFF PASS, 28 checks; figures written to `runs/signoff.csv` | nrec1 | 10477b3 | closed |
| Whole sign-off with `--release` in a clean clone | SIGNOFF PASS | not ended: 21 checks passed (mutants 29 of 30 and 19 of 20, slack, gate-level simulation, DRC, LVS) and n2 rebuilt with the same final DEF and netlist; sdc, clocks, constrained, exceptions, routing, goals and record not ended | nrel1 | f33ca7e | open |
| CI (`.ci/run` in a clean clone, empty HOME) | `ci: N passed, 0 failed` | `ci: 7 passed, 0 failed` in 967 s and in 983 s with `CI_JOBS=8` (equivalence 118 s and 112 s) | ci4, ci5 | a00c1cf, 84c867c | closed |
| Hand-off views of release 1.5 | built and checked | 17 views and manifest from n2; `make handoff-check` 0 faults (4 in its bad copy); port slack under the delivered SDC within 0.05 ps of the block's on 938 ports; delivered GDS equal to nrec1's | hc8 | 179e5af | closed |

## Open items

Every target is met except the release run of release 1.5 in a clean clone, which
had passed 21 checks and not ended when this work stopped, so release 1.5 stands
on its whole run nrec1. The weaknesses below are known and stay listed, each with
its record in the documents named.

- Release 1.5's case `aborts_in_full_reset` fails on release 1.4 in the workload
  run with both seeds tried (0.862 and 0.693 events per cycle, run g1), but run
  alone with the simulator's default seed it passes there (1.006 and 1.047), so
  its failure on release 1.4 depends on the state that the cases before it leave
  (`runs/runs.rst`, section 7.1).
- A fetch that reuses the tag of a command that a controller reset drops still
  waits at its lane's queue head until that command has finished, and holds the
  later updates of its bank meanwhile. Sent on an edge after the command's last
  acknowledgment, as the Luque-ARS Interface (section 5.5) asks, it waits only for
  the fence done, a few cycles. Sent earlier, it waits for the acknowledgments,
  which the block does not bound. TAIL_HOLDS_FETCH and the new finish probe of
  mutant_probe use that early fetch to hold a lane. This was not changed.
- The lane model's stall input had never been true before release 1.5, so no
  earlier lane scenario held an output register across an edge. Only the new
  scenario `lane_defer` lets any cycle stall (`models/README.rst`).
- The first-fence checks of the reference model let a fence also name channels
  started after the state that it is matched to. The earlier probes of
  mutant_probe that held a lane with a waiting abort by tag no longer hold it.
- Mutant 96 (the abort vector's `lane_on_row` of bank 2 inverted) survived
  krec1 and krel1. The case `lane_flags_in_sweep`, added after krel1, catches it,
  and run fn13 found control mutants caught at 95% (19 of 20) at commit 0a5fcb9.
  The case needs lane 2's writes to fall on the sweep's set cycles, which the
  bench does not count (`runs/runs.rst`, section 6.8).
- The block's bound from the resets to `cfg_phase` is held to 531 ps rather than
  the 1,176 ps that its SDC comment intends, because the timer takes the port's
  AXI4-Lite budget off it. It meets that by 401.6 ps at SS and errs on the safe
  side, so it was left (`runs/runs.rst`, section 6.9).
- Release 1.4's `event_rate` is 1.044 against the limit of 1.0 (1.158 in release
  1.3), since `STATUS.SWEEP_BUSY` now also covers the sweep's wait for earlier
  updates. Over seeds 1 to 6 the lowest rate was 1.112 to 1.212 (run f2).
- Release 1.4's setup slack at SS is +36.5 ps, on a new path from an event link's
  read pointer through dispatch's number ranks into a host port's request slot,
  and its hold buffers rose from 957 to 1,288. Neither was looked into further.
- The conflict outcome of a fetch on the same edge as the last acknowledgment of
  a dropped command has not been seen, and RV-3 rests on reasoning (Luque-ARS
  Design Review, section 10). The lane model has checked the fence-slot priority
  and the abort by tag that leaves its fence to a service since run mdl1.
- Two mutants survive every draw (the ingress's look-ahead, numbered 9 in krel1
  and fn13, and 102), and both are argued rather than proved harmless
  (`runs/runs.rst`, section 6.8). Four catches (mutants 19, 25, 96 and 109) rest on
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
- ER-3 stays in releases 1.0 to 1.2: where the configuration reset ends while the
  core is in reset, as at the end of a power-on with both inputs released
  together, `clk_cfg` rises on two consecutive `clk_core` edges, and 172 paths from
  the configuration synchronizer miss that one period by up to 538.2 ps at SS on
  h4. Their integration notes give the input timings that avoid it. Release 1.3
  fixes it (runs cc2, drec1; Luque-ARS Design Review, sections 6 and 8).
- Release 1.3's hold at FF is +0.53 ps, at the scan input of
  `u_fence.cnt_stale_ack`, whose clock leaf took a new register of the ECO. It
  passes, and it is the closest hold margin of any release.
- Release 1.3's testbench forces `por_n` dips on the synchronizers' set nets and
  runs the netlists without timing, so a metastable first stage of `u_seen_sync`
  (DV-5) is not simulated, and DV-7 (an early configuration reset after a dip in
  the single-register form) is taken as removed by reasoning only.
- Release 1.1's overlap cases cover whole-cycle offsets only. A `por_n` glitch
  from inputs that change almost together (ER-1) is not simulated, so a mutant
  that drops the power-on term of `core_reset_seen` would survive.
- The functional ECO's routing, supply and picture lines repeat those of the flow
  scripts (`flow/detail_route.tcl`, `flow/finish.tcl`, `flow/picture.tcl`),
  because those stood frozen while release 1.1 was an ECO.
- The ECO stage keeps 6 ps of hold on the router's extraction, the largest
  difference to sign-off over every hold end within 20 ps of layout n1 (5.54 ps,
  run sc2), where 4 ps had left one scan input at -1.24 ps in sign-off. Run sc1
  had found up to 7.6 ps over the ends within 50 ps of release 1.1, so the margin
  rests on one layout's figures and is not a bound.
- Most of the 957 hold buffers left are on D pins that ports feed (their budget
  counts a 0 ps hold against the registers' mean clock arrival) and on SRAM
  inputs, whose view asks for 50 ps of hold. Neither is changed by this release.
- The 32 scan pins stand between x = 166 and 175 um on the north edge, so the
  chains of strips far from them start and end 6 to 180 um from their pins (RR-1).
  The hops are timed in the shift mode, and the pins stay as released.
- CI checks the chains of the first stitch, since it stops at global placement.
  The final chains are checked by `make check-scan` in `make signoff` (RR-8).
- The shelf limit is measured over a 15 um band above the row while the fence is
  12 um deep (RR-9), as in the earlier releases.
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
shift of the placed netlist follow whichever sign-off run ends first; the own
checks include the `clk_cfg` testbench on the RTL and its failing case. While a
functional ECO is open (patches in `eco/`), a further step on a quarter of the jobs
applies them to a copy and runs the sign-off command's lock, design and bench checks
on it with the ECO's configuration. No ECO is open in release 1.4. It prints each step's time and ends
with `ci: N passed, M failed`.

Other targets:

| Target | What it does |
|---|---|
| `make place` | synthesis, floorplan, power grid, scan, placement |
| `make route`, `make eco`, `make final`, `make gds` | clock tree, scan order, repair, routing, the ECO stage, fill, final views, GDS |
| `make eco-layout`, `make eco-gds` | a functional ECO: the patches of `eco/` applied to a copy, its synthesis, the change list and the ECO step on the final layout of the main line, and its GDS (none is open; release 1.3's runs at commit 8face4b) |
| `make check-cfg-clock`, `make check-cfg-clock-netlists`, `make check-cfg-clock-fails` | the `clk_cfg` edge testbench on the RTL, on the synthesized and final netlists, and on a copy without the divider's hold term, where it must fail |
| `make eco-release-timing` | the divider's timing on the released layout: the configuration synchronizer's paths at one and two `clk_core` periods |
| `make signoff` | the layout to GDS and its whole sign-off run followed by the own checks, and the same for an open ECO; `SIGNOFF_FLAGS=--record` or `--release` is passed on |
| `make handoff`, `make handoff-check` | GDS, abstract LEF, Liberty and SPEF for SS, TT and FF, netlists, standalone SDC, scan chains, setup script and manifest; and their check; `HANDOFF_LEVEL=eco` takes an open ECO's layout |
| `make handoff-timing` | each port's worst slack under the block's SDC and under the delivered one, at SS and FF, and their largest difference |
| `make equivalence` | the netlist of global placement proved equal to the RTL |
| `make check-scan`, `make check-reset`, `make check-read-wires`, `make check-netlist`, `make check-hold-buffers` | own checks; each has a `-fails` twin that must see its check fail on a bad input |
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
