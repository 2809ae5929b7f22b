=============================
Luque-ARS Integration Notes
=============================

1. Block
========

Luque-ARS (level ``luque_ars``) is the abort and reset sequencer of the dual-port
NVMe SSD controller, with one instance on the die. It is a hard block on ASAP7 with
a 1.5:1 landscape outline, fixed at RTL freeze as a die of 294.462 x 197.100 um
(Luque-ARS Specification, section 6.1). A keep-out of a quarter of the width by
30% of the height in the north-east corner is left empty on every layer for the
die's fuse bank. Signals use M1 to M7, where the router takes M2 to M7 above the
cells' own M1, and M8 and M9 carry only the supply and its pins. The ports, link
encodings and registers are given in the Luque-ARS Interface. The layout figures
in these notes are those of layout r10, the third RTL freeze, and of its release
run rel3 (Luque-ARS Runs). Where a figure comes from another run, that run is
named.

Release 1.1 is an ECO on that layout. It changes the fence epoch's rule at
overlapping resets (section 3) and adds 20 cells next to the logic that they
serve, and it leaves the ports, pins, outline, floorplan, clock tree and every
other cell of release 1.0 where they were. Its layout is eco2 (Luque-ARS Runs,
section 3).

Release 1.2 is a new layout of the release 1.1 design, which removes most of the
hold buffers of the earlier layouts (Luque-ARS Runs, section 4). Nothing changes at
the ports: the function, pins, outline, floorplan, SRAM placement, power grid and
every port budget are those of release 1.1. For test, the chains keep their ports,
count and lengths, but their order changes (section 8), so test patterns must be
generated again from the delivered chain tables. ``test_mode`` now has a port
buffer like every other input, and the shift mode's SDC no longer holds
``scan_en`` and ``test_mode`` constant (section 8).

Release 1.3 is an ECO on layout h4. It changes the divider's gate and the
configuration synchronizer at a power-on (section 3, and Luque-ARS Specification,
section 2.4), adds 8 cells next to the logic that they serve and removes 2, and
leaves the ports, pins, outline, floorplan, clock tree and every other cell of
release 1.2 where they were. Its layout is d6 (Luque-ARS Runs, section 5). Its two
new registers join scan chain 14, whose order and length change (section 8), so
test patterns must be generated again from the delivered chain tables.

2. Clocks
=========

The block has one clock input, ``clk_core``, with a period of 1.176 ns. It makes
``clk_cfg`` inside from ``clk_core`` through a clock gate, so both share one tree
root, and it balances its own tree. ``clk_cfg`` rises on every second rising edge
of ``clk_core`` and clocks the AXI4-Lite link ``cfg_``.

The block's tree delays the clock from the ``clk_core`` pin to its registers by
243.7 ps at SS, 184.8 ps at TT and 154.0 ps at FF on average, and the port
registers lie within 15.0 ps of that mean for ``clk_core`` and 10.9 ps for
``clk_cfg`` (run rel3, clocks check). The block was closed with a clock uncertainty
of 35 ps for setup and 8 ps for hold, and the jitter and skew of the chip's clock
at the pin must fit within those figures.

The AXI4-Lite master runs on ``clk_core`` and finds the ``clk_cfg`` edges from
``cfg_phase``, which toggles at every ``clk_cfg`` rising edge (Luque-ARS Interface,
section 2.1). It must change its ``cfg_`` outputs only just after such an edge, so
that they are stable for the two ``clk_core`` cycles up to the next one. The master
takes ``cfg_phase`` into a ``clk_core`` register, so the path from the block's
phase register to it is a one-period ``clk_core`` path, from a ``clk_cfg`` edge to
the next ``clk_core`` edge, with 530 ps outside the block (section 4). A master
that sees the toggle one edge late finds the wrong edges and starts every AXI4-Lite
transfer one ``clk_core`` cycle early. ``cfg_phase`` is held low while the
configuration domain is in reset, so the master finds the phase again from the
first toggle after the reset ends.

The chip's constraints must time the AXI4-Lite ports of the ``cfg_`` link against
``clk_cfg`` as the block's SDC defines it, a clock generated at the gate's output
with edges 1, 2 and 5 of ``clk_core``. Timed against ``clk_core`` alone, these paths
would get one cycle instead of two. ``cfg_phase`` is also timed against ``clk_core``
over one cycle, in the block's SDC and in the delivered one, and that budget binds. In the shift mode
``test_mode`` holds the divider gate open, and ``clk_cfg`` equals ``clk_core``.
While both resets are low, ``clk_cfg`` also runs at the ``clk_core`` rate. In
release 1.3 it keeps that rate up to the fifth ``clk_core`` edge after the first
reset input rises (edge 5 of the Luque-ARS Specification, section 2.4), while the
configuration domain is still in reset, and then divides (section 3).

3. Resets
=========

The two reset inputs, ``rst_core_n`` and ``rst_cfg_n``, are active low and may
change at any time. Each is synchronized inside by two registers of its own
domain. Their use is summarized below.

* Power-on. Both inputs are low together. Every ready and valid output falls at
  once, without a clock edge. ``clk_core`` must run before the inputs rise, because
  every register other than the synchronizers is reset on a clock edge, and one
  rising edge is enough.
* Release. The inputs may rise in either order. Each domain leaves reset on the
  second rising edge of its own clock after its input rises. After the core reset
  ends, the block empties its tag table, and the core links are first ready at
  most 300 ``clk_core`` cycles later (``STATUS.CORE_READY``).
* One domain alone. The input must stay low for at least two cycles of its domain's
  clock, which is four ``clk_core`` cycles for ``rst_cfg_n``, so that the
  synchronizer is sure to see it. The reset takes effect on the second rising edge
  of the domain's clock, and the other domain keeps running.

From release 1.1 on, only both inputs low together, over at least two ``clk_core``
edges, are a power-on. Resets whose low times are at least one ``clk_core`` period
apart are two resets of one domain alone, however close they are otherwise. Inputs
that change closer together can be taken either way. In releases 1.0 to 1.2 two
timings are to be avoided,
because the configuration domain then leaves its reset on two ``clk_core`` edges in
a row, which 172 of its register paths do not meet (Luque-ARS Design Review, ER-3):
at a power-on, ``rst_cfg_n`` should rise at least one ``clk_core`` period after
``rst_core_n``, and a core reset should not begin within two ``clk_core`` cycles
after ``rst_cfg_n`` rises. The epoch is right in either case, but a counter or
register of the configuration domain can leave reset one ``clk_cfg`` edge late.

Release 1.3 lifts both timings: the reset inputs may rise in any order and a core
reset may begin at any time. At a power-on the configuration domain now leaves
reset on the fifth ``clk_core`` edge after the first input rises, or on the second
``clk_cfg`` edge after ``rst_cfg_n`` rises where that is later, and always on a
divided ``clk_cfg`` edge, so its registers never leave reset on two edges in a
row. Where ``rst_cfg_n`` rises with or before ``rst_core_n``, the ``cfg_`` ready
outputs and ``cfg_phase`` first rise on the seventh ``clk_core`` edge, three cycles
later than in release 1.2, and the AXI4-Lite master finds the phase from
``cfg_phase`` as before (Luque-ARS Interface, sections 2.1 and 2.2). A reset of
either domain alone is unchanged.

A core reset alone discards every command, fence and completion that the block
holds (Luque-ARS Interface, section 2.2). It makes no completion for those
commands, so the chip must treat them as lost. Acknowledgments of fences sent
before the reset are dropped and counted as stale, and the sequencers need no reset
of their own for a core reset alone. At power-on the fence epoch returns to 0, so
the sequencers must then be reset with the block (section 7). A configuration reset
alone abandons an AXI4-Lite transaction in progress without a response, so the
AXI4-Lite master must be reset with it.

4. Links and Timing Budgets
===========================

Every link is a valid/ready link that transfers on a rising edge of its clock where
both are high. The block keeps a valid output high, with its data unchanged, until
it is transferred, and its link partners must do the same. Every port has a
register next to its pins, so no path of a link runs through the block from an
input to an output. A partner may make its ready depend on the block's valid, or
its valid on the block's ready, without forming a loop. The only paths from an
input to an output start at the reset inputs, which clear every ready and valid
output at power-on through the ``por_n`` gating (section 3).

The chip may use the external delays below in the func mode. Each is the late
delay outside the block, counted from the clock at the block's registers. The
early delay is 0 ps on every port, so an input may change at the clock edge
itself, and an output changes no earlier than that edge. The figures are those of
the functional SDC and of the sign-off limits, and the time that each leaves
inside the block is derived in the Luque-ARS Specification, section 3.
``cfg_phase`` has both budgets of its rows, and the ``clk_core`` one binds. The
sign-off limits give it the first.

============================================  ============  ======  ==========
Ports                                         Clock         Edge    External
============================================  ============  ======  ==========
``hp0_``, ``hp1_``                            ``clk_core``  west    530 ps
``ev_fetch_``, ``ev_flash_``, ``ev_xfer_``    ``clk_core``  south   470 ps
``cin_``                                      ``clk_core``  south   470 ps
``fn_req_``, ``fn_ack_``                      ``clk_core``  east    645 ps
``cfg_`` (with ``cfg_phase``)                 ``clk_cfg``   north   1,175 ps
``cfg_phase``                                 ``clk_core``  north   530 ps
``scan_en``, ``test_mode``, ``scan_in``,      ``clk_core``  north   530 ps
``scan_out``
============================================  ============  ======  ==========

``cfg_phase`` is a one-period ``clk_core`` path from the block's phase register to
the master's register (section 2). Its 530 ps hold the wire to the master and the
setup of that register, and the other 611 ps of the period are left inside the
block.

In the shift mode every one of these ports has 3,000 ps of the 10 ns period. The SDC
of both modes drives every input from a ``BUFx4_ASAP7_75t_R`` and loads every output
with 5 fF. The reset inputs have no budget because they are asynchronous. The path
from each reset pin to its synchronizer is bounded by one ``clk_core`` period
(1,176 ps) with no hold check, and each path from a reset pin through the ``por_n``
gating to a ready, valid or phase output by 1,176 ps plus that output's external
delay. The chip may therefore deliver the resets without a relation to the clock,
and need not time the paths from them.

No link is ready while the logic behind it is in reset or initializing.
``fn_ack_ready`` is high whenever the core is out of reset and initialized, and
never waits for ``fn_req_ready`` or any other link. ``hpN_req_ready`` is low while
``CTRL.HPn_EN`` is 0. ``cin_ready`` falls while the completion buffer has eight
free entries or fewer. A host port that stops taking completions holds the buffer,
so the host interfaces must keep taking them or send a controller reset, which
drops that port's completions.

5. Pins by Edge
===============

The 938 signal pins are placed on the edges below, at least six tracks (0.288 um)
apart. The fence link is on the east edge because the sequencers sit across the
die, and its external delay of 645 ps assumes that. Each span is measured along its
edge from the die's south-west corner, in the abstracts of layouts r8 and r10,
whose pins are placed alike. The pins of
``hp0_`` and ``hp1_`` alternate along the whole west edge.

=======================  ==========================================  =====  =====  =================
Edge                     Links                                       Pins   Layer  Span (r8)
=======================  ==========================================  =====  =====  =================
west                     ``hp0_``, ``hp1_``                          392    M4     0.7 to 196.3 um
south, west end          ``cin_``                                    130    M5     1.3 to 49.7 um
south, along the row     ``ev_fetch_``, ``ev_flash_``, ``ev_xfer_``  198    M5     50.0 to 199.5 um
east, below keep-out     ``fn_req_``, ``fn_ack_``                    68     M4     1.3 to 137.2 um
north, west of keep-out  ``cfg_``, ``cfg_phase``, ``clk_core``,      150    M5     1.3 to 219.9 um
                         resets, scan and test inputs
=======================  ==========================================  =====  =====  =================

On the north edge ``clk_core`` is at 123.4 um, the scan inputs and outputs stand in
pairs between 166.9 and 196.9 um, and the two resets are at 219.6 and 219.9 um,
next to the keep-out. No pin lies on the keep-out's part of the north and east
edges.

6. Power
========

The block's grid ends in M8 and M9 straps, which carry power only and are its
supply pins (VDD and VSS). Each strap is 1.6 um wide, at a pitch of 21.6 um for
each net, with 14 vertical M9 straps and 9 horizontal M8 straps per net in layouts
r8 and r10, whose grids are built alike. The chip's grid must connect to those straps. No strap enters the keep-out.

The block's own static drop limit is 3% per rail from its supply pins to its cells,
which is 19 mV at 0.63 V. The chip's drop up to the block's pins adds to the
block's own, so the chip must budget its part of the supply from its total limit
less these 3%. Sign-off analyzes the drop at the typical supply of 0.7 V, where 3%
is 21 mV, with the power of the testbench's workload run at TT. Each SRAM is given
its own Liberty power of about 2.46 mW and the 3 mW that the limits assume for it,
so the nine take 49.1 mW of the block's 63.3 mW. The results of run rel3 are
listed below.

=========  ===========  ========  =======================================
Rail       Worst drop   Share     Place
=========  ===========  ========  =======================================
VSS        8.47 mV      1.21%     bank 6 (``g_lane[6].u_lane.u_bank``)
VDD        7.16 mV      1.02%     bank 6
=========  ===========  ========  =======================================

The power and the drop are estimates, because the SRAM has no power view of its
own beyond the typical Liberty model, and the activity comes from a simulation
without cell delays.

7. What the Chip Provides
=========================

The block relies on the chip for the following.

* Fence network. ``fn_req_`` is one link to the 16 channel sequencers. The chip
  delivers each fence to the sequencer of every channel named in its mask, and
  merges their acknowledgments onto ``fn_ack_`` at up to one per cycle.
* Acknowledgments. Each sequencer named in a fence acknowledges it exactly once,
  after its channel has stopped the command, with the fence's tag and epoch and its
  own channel number (Luque-ARS Interface, section 4.3). A channel acknowledges even
  when it holds no work of the command, because a fence of an empty mask names all
  16 channels. A sequencer may keep a fence until its acknowledgment is taken.
* Epoch. An acknowledgment must arrive before the fourth core reset after its
  fence. The sequencers must be reset together with the block at every power-on,
  because the epoch then returns to 0 (Luque-ARS Interface, section 5.3). Release
  1.0 also returned the epoch to 0 when ``rst_core_n`` fell less than two
  ``clk_core`` cycles after ``rst_cfg_n`` rose, so with 1.0 the sequencers must be
  reset for such a core reset too. That rule no longer binds for release 1.1,
  which advances the epoch there. A system that cannot keep the two inputs one
  period apart must still reset the sequencers with them.
* Channel events. A channel that has acknowledged a fence of a command reports
  nothing more for that command on ``ev_flash_``.
* Event order. The block applies the updates of one tag in the order in which its
  links accepted them (Luque-ARS Interface, section 5.5). A command's fetch event
  must therefore be accepted before any other event or completion of that command.
* Tag reuse. A tag is given to a new command (a new fetch event) only after the
  block has finished the previous one. That is after ``cin_`` has accepted the
  command's completion, or, for an aborted command, after the block's completion of
  it has been posted on ``hpN_cpl_``. A command whose completion a controller reset
  drops is finished by the edge of its last acknowledgment, once that reset's sweep
  has ended, so its tag can be reused from the next edge (Luque-ARS Interface,
  section 5.5). A fetch that comes after the sweep has ended but before the last
  acknowledgment waits in the block until the command has finished, and holds the
  later updates of its bank meanwhile. A fetch event that still finds the entry live is dropped and counted
  in ``TAG_CONFLICTS``.
* Configuration. The AXI4-Lite master is reset with ``rst_cfg_n`` and keeps to
  the ``clk_cfg`` edges of section 2.
* Test. ``scan_en`` and ``test_mode`` are tied to 0 in functional use (section 8).
* Floorplan. The fuse bank is placed in the keep-out, and the chip's other routes
  reach each link on its own edge.

8. Scan
=======

Every register except the six of the reset synchronizers is a scan flip-flop on
one of 16 chains. Chain N runs from ``scan_in[N]`` to ``scan_out[N]``. From release
1.2 on, the chains are stitched again once the clock tree is built, register by
register along the cells that drive their clocks, so that neighbours in a chain
share a clock buffer and need no hold delay (Luque-ARS Specification, section
7.1). ASAP7's scan flip-flop has only an inverted output, so the data inverts at
every register. In the layout of release 1.2 chains 0, 5, 10 and 12 hold 1,724
registers each and do not invert from end to end, and the other twelve hold 1,723
each and invert. In the layout of release 1.3 chain 14 holds 1,725 registers and
still inverts, since the two registers of ``u_seen_sync`` follow
``divide_enable`` in it. The chain table of the layout (``luque_ars_scan_chains.tsv``, one
of the hand-off views of section 9) gives, for each chain, its ports, its length,
whether it inverts, and its first and last register, and
``luque_ars_scan_order.tsv`` lists every register in shift order. The same chains
stand in ``luque_ars_scan.stil`` as a test-pattern tool reads them: the signals,
the shift timing at 10 ns, each chain's scan cells with the inversion ahead of
every register but the first, and the load and setup procedures.

The modes are set by two inputs, as the table below gives.

========  ===========  =============  ===============================================
Mode      ``scan_en``  ``test_mode``  Use
========  ===========  =============  ===============================================
func      0            0              functional use, and the capture cycle of a
                                      scan pattern
shift     1            1              the chains shift on ``clk_core`` at up to
                                      100 MHz, with the divider gate held open by
                                      ``test_mode`` and every other clock gate by
                                      ``scan_en``
========  ===========  =============  ===============================================

In shift mode ``clk_cfg`` equals ``clk_core``, so every chain begins and ends at
registers of one clock root and needs no lockup latch. The resets must be held
inactive while the chains shift. The tester's input and output budgets are 3 ns
of the 10 ns period (the sign-off limits), and the shift mode's SDC holds them.
The functional SDC holds ``scan_en`` and ``test_mode`` at 0. The shift mode's SDC
holds neither and times them from the tester like the other inputs. Held at 1, they
would hold the test pin of every clock gate at 1, and the gate's Liberty view then
passes no rising clock edge in OpenSTA, so such a timer would leave the gated
registers, 94% of all, untimed in the shift mode (Luque-ARS Runs, section 4.1). With
both inputs free the shift mode times the functional and the scan paths of every
register at 10 ns. The change of ``scan_en`` between shift and capture is timed
only as a path of the shift mode, and the tester must allow for the delay of its
buffer tree before the next clock edge.

9. Hand-off Views
=================

The views below are handed to chip integration. ``make handoff HANDOFF_RUN=NAME``
writes them into the results folder's ``handoff`` folder from the final database,
which the ECO stage feeds, and ``make handoff-check`` reads them back.
``HANDOFF_LEVEL=eco`` takes the final database of an open functional ECO instead.
Each view names its release, run and commit in a comment near its top where its
format allows, and ``manifest.tsv`` in the same folder lists every file with its
view, release, run, commit and SHA-256 checksum. The views of release 1.5 are
built from layout n2 with ``make handoff HANDOFF_RUN=n2`` and name run n2. They
differ from those of release 1.4 in every file that the layout shapes and in the
netlists and chain tables, and the pins, blockages, outline and SDC are unchanged.
The views of release 1.4 were built
from layout k3 at commit ba32dcb and name run k3, with ``make handoff
HANDOFF_RUN=k3``. They differ from those of release 1.3 in every file that the
layout shapes, in the netlists and chain tables, and in the functional SDC, which
times ``cfg_phase`` against ``clk_core`` as well (section 2). The pins, blockages
and outline are unchanged. The views of release 1.3 were built
from layout d6 at commit 8face4b and name run d6, with ``make handoff
HANDOFF_RELEASE=1.3 HANDOFF_LEVEL=eco HANDOFF_RUN=d6``. They differ from those of
release 1.2 in every file that the layout shapes and in the netlists, and the chain
tables and STIL give chain 14 two more registers (section 8). The pins, blockages,
outline and port budgets are unchanged. The views of release 1.2 were built
from layout h4 at commit 16bf1ca and name run h4. They differ from those of release
1.1 in every file that the layout shapes, and in the shift mode's SDC, which no
longer holds the test inputs (section 8), and they add the chains as STIL. The pins,
blockages, outline and port budgets are unchanged. The views of release 1.1 were
built from layout eco2 at commit 156db17, and those of release 1.0 from layout r10
at commit 620cc07. The files
are listed below.

=============================  ============  ===========================================================
File                           View          Contents
=============================  ============  ===========================================================
``luque_ars.gds``              GDS           the stream that sign-off judges, with the cell layouts
                                             merged and every row gap filled with filler cells
``luque_ars.lef``              LEF           abstract of the die, with pins and blockages
``luque_ars_ss.lib``           Liberty       timing model at SS
``luque_ars_tt.lib``           Liberty       timing model at TT
``luque_ars_ff.lib``           Liberty       timing model at FF
``luque_ars.v``                netlist       routed netlist with every cell, fill and tap cells included
``luque_ars_logic.v``          netlist       routed netlist without fill and tap cells
``luque_ars_pg.v``             netlist       as ``luque_ars_logic.v``, with supply connections
``luque_ars_ss.spef``          SPEF          extracted parasitics for SS
``luque_ars_tt.spef``          SPEF          extracted parasitics for TT
``luque_ars_ff.spef``          SPEF          extracted parasitics for FF
``luque_ars_func.sdc``         SDC           standalone constraints of the mode func
``luque_ars_shift.sdc``        SDC           standalone constraints of the mode shift
``platform_setup.tcl``         setup script  run-time copy of the ASAP7 platform
``luque_ars_scan_chains.tsv``  scan chains   each chain's ports, length, inversion, first and last
                               register
``luque_ars_scan_order.tsv``   scan chains   every scan register with its chain and position in
                               shift order
``luque_ars_scan.stil``        scan chains   the chains for test-pattern generation, with their
                                             inversions, shift timing and procedures
``manifest.tsv``               manifest      view, file, run, commit and checksum of each file
=============================  ============  ===========================================================

The kit has no layout of the 256x128 SRAM, so its nine instances stay empty cells
of the name ``fakeram_256x128`` in the GDS, and the chip's stream merge must put the
memory's own layout in their place. The platform has no metal fill, and none is
added.

The abstract has the die's outline, 294.462 x 197.100 um. Its signal pins lie on
the die's edges as section 5 gives, and its supply pins VDD and VSS are the M8 and
M9 straps as the floorplan places them. Every layer is blocked over the die except
in the keep-out (x from 220.266 to 294.462 um, y from 137.430 to 197.100 um), which
is left open on every layer for the fuse bank, so the top connects to the block
only at its pins.

Each Liberty view is written in a session that holds its corner alone, from the
functional SDC without its driving cells. Liberty cannot describe ``clk_cfg``, so
the arcs of the ``cfg_`` pins refer to ``clk_core`` at the block's pin and include
the divider gate's delay. To time the AXI4-Lite paths at 425 MHz through these
views, the top must give every path to or from a ``cfg_`` pin other than
``cfg_phase`` two ``clk_core`` periods for setup (``set_multicycle_path 2 -setup``) and check its hold at the
launching edge (``set_multicycle_path 1 -hold``). ``cfg_phase`` keeps one
``clk_core`` period (section 2). The model assumes that the master
launches only on the ``clk_core`` edges at which ``clk_cfg`` rises, as section 2
requires. The views also hold arcs from ``rst_core_n`` and ``rst_cfg_n`` to the 16
ready, valid and phase outputs, which the ``por_n`` gating makes, and the top may
treat them as the paths from the resets of section 4. The SRAM has only a typical
view, so every figure in these views that involves an SRAM path rests on a derated
typical model and is an estimate.

The kit has one set of extraction rules, so the three SPEF files carry the same
resistance and capacitance, and only the cell delays differ by corner. Each file
names the rules and their checksum in its header.

The delivered SDC files are standalone, and source nothing. The block's own SDC
counts the port budgets from the clock arrival at a register near the mean of its
tree, which a procedure of the sign-off environment finds on the layout. In the
delivered files the budgets are numbers against the clock's source, the
``clk_core`` port (or the divider gate for ``clk_cfg``, whose latency from the port
the timer adds), with that register's arrival added at inputs and taken off at
outputs. A table at the top of each file lists the early and late arrival at SS,
TT and FF, which OpenSTA measures on the delivered netlist and SPEF under the
block's SDC, at the register that the block's SDC picks there, as the sign-off
timer does. By default late delays (``-max``) take the SS figures and early delays
(``-min``) the FF figures. The bounds from the resets to the ready, valid and
phase outputs ignore clock latency, so each has the late arrival of its outputs'
clock taken off as well. ``make handoff-timing`` times every port on the delivered
netlist and SPEF under both SDCs. In run hc2 the worst slack of each of the 938
ports agreed within 0.02 ps for setup at SS and within 0.04 ps for hold at FF, and
the same ports had no timed path under either (the clock, the two test inputs and
181 input bits that reach no register in the functional mode). At another corner
these defaults are pessimistic for inputs and optimistic for outputs, so a timing
run of another corner must set ``late_corner`` and ``early_corner`` to that
corner. The clocks are propagated, and the files also carry the relation of
``clk_cfg`` to ``clk_core`` that the Liberty views assume.

``platform_setup.tcl`` is run as ``tclsh platform_setup.tcl SOURCE TARGET`` on the
ASAP7 platform of OpenROAD-flow-scripts. It copies the platform and deletes the
views of the withdrawn 256x256 single-port macro ``fakeram7_256x256``, which are
its LEF, its Liberty view and its two Verilog models, and it fails if any other
file of the copy still names that macro. Every other file is left as the platform
has it, among them the cells' LEF, Liberty and GDS files, the technology LEF, the
extraction rules and the other memories' views.

10. Measured Figures
====================

The testbench measures the throughput and latency that the chip may rely on. Its
workload run offers about three events per cycle on the three event links with
completions flowing on ``cin_``, and makes four sweeps from different states: a
preempt, an abort by ID, a controller reset of about 430 tags and a second
preempt. The figures are given below with the run that measured them (Luque-ARS
Runs), the seed and the limit. Runs fn11 and ev2 hold the RTL of the third freeze
(run r10). Run ev2 was made before the testbench gained its end-of-run flush and
its quiet aborts with a read, which come after the four sweeps and change none of
them.

==============================  ==========  ======  ==========  ===============================  ===========
Figure                          Measured    Run     Seed        Workload                         Limit
==============================  ==========  ======  ==========  ===============================  ===========
sweep time (``sweep_cycles``)   512         fn11    none        largest of the four sweeps       at most 512
sweep time                      512         ev2     1 to 8      every sweep                      at most 512
event rate (``event_rate``)     1.158       fn11    none        lowest of the four sweeps        at least 1.0
event rate, lowest over seeds   1.074       ev2     3           lowest of the four sweeps        at least 1.0
event rate, release 1.4         1.044       krec1   none        lowest of the four sweeps        at least 1.0
event rate, release 1.4, over   1.112 to    f2      1 to 6      lowest of the four sweeps        at least 1.0
seeds                           1.212
event rate, release 1.5, with   1.474,      g2      1           two controller resets of about   at least 1.0
four aborts by tag              1.476                           430 tags, four aborts by tag
                                                                each (``aborts_in_full_reset``)
event rate, controller reset    1.116 to    ev2     1 to 8      the controller reset of 415 to   at least 1.0
of about 430 tags               1.264                           458 tags
abort by tag to its fence       6 edges     fn11    none        quiet block, nine aborts: a tag  at most 6
(``abort_cycles``)                                              in flight (5 edges), a tag read
                                                                from its bank (6), and a read
                                                                with another command's fence
                                                                outstanding (6)
completion from ``cin_`` to     13 edges    fn11    none        quiet block, every bank and      16 edges
its host port                                                   port
made completion from the last   13 edges,   fn11    none        quiet block; fence link stalled  16 edges
acknowledgment                  14 stalled                      with updates waiting
==============================  ==========  ======  ==========  ===============================  ===========

The whole runs nrec1 of layout n2 (release 1.5), krec1 of layout k3 (release 1.4), drec1 of layout d6 (release 1.3)
and hrec1 of layout h4 (release 1.2) measured the timing below, with the sign-off command's own extraction, 5% OCV
and a 10% derate on the SRAM. The release run rel3 of layout r10 (release 1.0) is
given beside them.

==============================  ==========  ==========  ==========  ==========  ==========  ==========
Figure                          n2 (1.5)    k3 (1.4)    d6 (1.3)    h4 (1.2)    r10 (1.0)   Limit
==============================  ==========  ==========  ==========  ==========  ==========  ==========
setup slack, func, SS           +39.6 ps    +36.5 ps    +63.0 ps    +63.0 ps    +63.3 ps    at least 0
hold slack, func, FF            +3.8 ps     +2.1 ps     +0.5 ps     +1.1 ps     +9.1 ps     at least 0
hold slack, func, SS            +15.5 ps    +11.3 ps    +11.2 ps    +7.3 ps     +22.6 ps    at least 0
setup slack, shift, SS          +701.0 ps   +1,119 ps   +610.8 ps   +610.8 ps   +675.6 ps   at least 0
port-register skew, clk_core    13.2 ps     16.4 ps     18.3 ps     18.3 ps     15.0 ps     58.8 ps
port-register skew, clk_cfg     2.6 ps      6.8 ps      4.7 ps      4.6 ps      10.9 ps     117.6 ps
power at TT, workload           62.72 mW    62.91 mW    62.85 mW    62.84 mW    63.29 mW    reported
==============================  ==========  ==========  ==========  ==========  ==========  ==========
