=========================
Luque-ARS Specification
=========================

1. Design
=========

Luque-ARS is the abort and reset sequencer of a dual-port NVMe SSD controller. It
keeps the state of 2,048 command tags, aborts the commands that a host request
names, fences the flash channels that those commands use, and posts every
completion to its owner port through one ordered buffer. What is seen at the ports
and registers is given in the Luque-ARS Interface. This document gives the
structure behind it.

The block is one flat level, ``luque_ars``, on ASAP7. It is closed at 850 MHz at the
SS corner (0.63 V, 100 C). Tag state is held in eight single-port 256x128 SRAM
banks at one tag per word, and the completion buffer in a ninth. The live, abort
and drop flags of all tags are kept apart from the SRAM in flip-flops, so a sweep
can mark eight tags per cycle without taking an SRAM slot, and a command can
retire without an SRAM write. Every port has a register
next to its pins.

2. Clocks, Resets and Modes
===========================

2.1 Clocks
----------

The block has one clock input and two clock domains, as the table below gives.

=============  ========================================  ===========  ==================================
Clock          Source                                    Period       Contents
=============  ========================================  ===========  ==================================
``clk_core``   input port                                1.176 ns     all other logic, counters included
``clk_cfg``    clock gate ``u_clock_reset/u_cfg_gate``   2.352 ns     AXI4-Lite slave, registers
=============  ========================================  ===========  ==================================

The enable of the divider gate (``divide_enable``) is a ``clk_core`` register that
toggles every cycle, so ``clk_cfg`` rises on every second rising edge of
``clk_core`` and has the same tree root. In the SDC ``clk_cfg`` is a generated clock
on the gate's output pin with ``-edges {1 2 5}``, so every ``clk_cfg`` path is timed
over two ``clk_core`` periods. The gate is held open, and ``clk_cfg`` runs at the
``clk_core`` rate, only at a power-on, so that the configuration registers see clock
edges during their synchronous reset. The rule that decides when it is held, and
the edges that it gives in each reset sequence, are in section 2.4.

Paths between the two domains are synchronous. They are timed as single-cycle
``clk_core`` paths, with registers on both sides, and no multicycle path is used.
The output ``cfg_phase`` toggles on every ``clk_cfg`` rising edge so that the
AXI4-Lite master can find the divided clock's edges (Luque-ARS Interface,
section 2.1). The master takes it into a ``clk_core`` register, so the path from
the phase register to the master is also a single-cycle ``clk_core`` path, with the
budget of section 3.

2.2 Resets
----------

Each domain has its own active-low reset input, ``rst_core_n`` and ``rst_cfg_n``.
Each goes to a two-register synchronizer of its own domain (``reset_sync``
instances ``u_core_sync`` on ``clk_core`` and ``u_cfg_sync`` on ``clk_cfg``). The
synchronizer's data input is the inverted reset, so a reset of one domain alone is
both asserted and released on that domain's clock edges. The power-on signal
``por_n`` is ``rst_core_n`` OR ``rst_cfg_n``. It is low only while both inputs are
low, and it sets both synchronizers asynchronously, together with a third one on
``clk_core`` (``u_power_sync``, release 1.1) whose data input is tied low. That
synchronizer's output ``power_on`` is high from the power-on until the second
``clk_core`` edge after ``por_n`` rises. This is the only asynchronous reset path in
the block. Every other register is reset synchronously from the
synchronizer outputs (``rst`` and ``cfg_rst``, active high), because the ASAP7
scan flip-flops have no reset pin. Three registers need no reset:
``divide_enable`` and, in release 1.3, the two registers of ``u_seen_sync``
(section 2.4), which load values derived from ``power_on`` on the first three
edges of a power-on.

Every ready and valid output is ANDed with ``por_n`` and with the inverse of its
domain's synchronized reset after its output register, so at power-on all of them
fall at once, before any clock edge, and a reset of one domain alone lowers its
links' ready and valid outputs from the second rising edge of the domain's clock,
the edge where ``rst`` or ``cfg_rst`` rises. It never changes a signal of the
other domain between clock edges.

The fence epoch is a 2-bit ``clk_core`` register. It is cleared on every
``clk_core`` edge that finds ``power_on`` high. Otherwise it advances by one on the
edge that finds ``rst`` high and ``core_reset_seen`` low, where
``core_reset_seen`` holds ``rst`` OR ``power_on`` of the edge before. A core reset
whose input falls at least one period after ``rst_cfg_n`` has risen therefore
advances the epoch even where ``rst`` and ``cfg_rst`` overlap, and only both inputs
low together, which is what a power-on is, return it to 0. Because a power-on
counts as a seen core reset, a glitch of ``por_n`` from inputs that change almost
together leaves the epoch at 0 or one step on, never at its old value. Release
1.0 cleared the epoch while ``rst`` and ``cfg_rst`` were both high. A configuration
reset ends on a ``clk_cfg`` edge, so a core reset whose input fell less than two
``clk_core`` cycles after ``rst_cfg_n`` rose was taken as a power-on there
(Luque-ARS Design Review, LF-8). In release 1.3 ``cfg_rst`` also stays high while
``power_on_seen``, which follows ``power_on`` two edges later, is high
(section 2.4). The effects of each reset are listed below, for
release 1.3.

=================  ======================  =====================  ==========================  =============  =======
Inputs low         ``rst``                 ``cfg_rst``            Ready and valid outputs     ``clk_cfg``    Epoch
=================  ======================  =====================  ==========================  =============  =======
``rst_core_n``     2nd ``clk_core`` edge   no                     core links, from that edge  divided        +1
``rst_cfg_n``      no                      2nd ``clk_cfg`` edge   ``cfg_`` links, from that   divided        kept
                                                                  edge, and ``cfg_phase``
both (power-on)    at once                 at once                all, at once (``por_n``)    ``clk_core``   0
                                                                                              rate, then
                                                                                              divided
=================  ======================  =====================  ==========================  =============  =======

A core reset clears the queues, the abort vector, the service bits, the fence
table and the completion buffer's flags, and the lanes then empty the tag table
(section 4.11). It leaves the registers and counters, which belong to the
configuration domain. A configuration reset returns them to their reset values
while the core keeps running. No port accepts a transfer while the logic behind it is in
reset or initializing.

2.3 Modes
---------

Two modes are signed off, with the case settings below.

========  ===========  =============  ==================================================
Mode      ``scan_en``  ``test_mode``  Clocks
========  ===========  =============  ==================================================
func      0            0              ``clk_core`` 1.176 ns, ``clk_cfg`` 2.352 ns
shift     1            1              ``clk_core`` 10 ns, divider gate held open by
                                      ``test_mode`` and every other clock gate by
                                      ``scan_en``, so every register shifts on
                                      ``clk_core``
========  ===========  =============  ==================================================

Setup uncertainty is 35 ps and hold uncertainty 8 ps in both modes. Hold is met at
SS and FF. Timing is signed off with 5% OCV on cells and nets, and with 10% on the
SRAM, whose only view is typical.

2.4 Divider Through Resets
--------------------------

The generated clock ``clk_cfg`` is timed over two ``clk_core`` periods. That timing
is true if no ``clk_cfg`` rising edge at which a configuration register can load
anything but its reset value follows the previous ``clk_cfg`` rising edge by less
than two ``clk_core`` periods. A configuration register can load a value other
than its reset value only on an edge that finds ``cfg_rst`` low. Edges that find
``cfg_rst`` high may come at the ``clk_core`` rate, since every configuration
register then loads its reset value.

Release 1.3 keeps that rule with three changes in ``u_clock_reset``:

* A new two-register synchronizer on ``clk_core``, ``u_seen_sync`` (module
  ``reset_follow``), takes ``power_on`` to ``power_on_seen``. It has no
  asynchronous set, so ``power_on_seen`` rises on the second edge after
  ``power_on`` rises and falls on the second edge after ``power_on`` falls.
* ``divide_enable`` is held at 1 on the ``clk_core`` edges that find
  ``power_on_seen`` and ``cfg_rst`` both high (``gate_hold``), and toggles on every
  other edge. Releases 1.0 to 1.2 held it on the edges that found ``rst`` and
  ``cfg_rst`` both high.
* The second register of ``u_cfg_sync`` loads its first stage OR ``power_on_seen``
  (the ``hold`` input of ``reset_sync``), so ``cfg_rst`` stays high while
  ``power_on_seen`` is high. Releases 1.0 to 1.2 loaded the first stage alone. The
  other two synchronizers have ``hold`` tied low.

The rule then follows from the RTL. ``cfg_rst`` can fall only on a ``clk_cfg`` edge
that finds ``power_on_seen`` low, and that edge therefore finds ``gate_hold`` low.
For the edge to pass the gate, ``divide_enable`` was 1, so on that edge it loads 0,
and the next ``clk_cfg`` edge comes two ``clk_core`` periods later. While
``cfg_rst`` is low, ``gate_hold`` is low and ``divide_enable`` alternates, so every
later edge comes two periods after the one before, until ``cfg_rst`` rises again.
``divide_enable`` and ``u_cfg_sync`` take ``power_on_seen`` from one register on the
same edge, so they cannot take it differently. ``power_on`` itself sets at once
through its synchronizer's asynchronous set, so it is not used for either term:
after a glitch of ``por_n`` that sets ``u_power_sync`` alone, its rise could fall
inside the setup window of the edge on which ``cfg_rst`` falls. A single register
sampling it could go metastable and be read differently by the two terms, so
``u_seen_sync`` takes it through two registers and both terms read the second.
Both registers of ``u_seen_sync`` are scan registers of the chain of
``divide_enable``.

The edges in each reset sequence follow. Edge 1 is the first ``clk_core`` rising
edge at which ``u_power_sync`` takes the end of the power-on, which is the first
rising edge after ``por_n`` rises (after the first of the two reset inputs rises),
or the edge after it where ``por_n`` rises inside the registers' recovery time.
In that case every edge number below is one higher.

==============================  ==============================================  ==============================================
Sequence                        Release 1.3                                     Releases 1.0 to 1.2
==============================  ==============================================  ==============================================
power-on, while both inputs     ``por_n`` sets ``power_on``, ``rst`` and        the first edge sets ``divide_enable``, and
are low                         ``cfg_rst`` at once; the second ``clk_core``    ``clk_cfg`` rises on every edge from the
                                edge sets ``power_on_seen`` and the third       second at the latest
                                sets ``divide_enable``, and ``clk_cfg`` rises
                                on every ``clk_core`` edge from the fourth at
                                the latest; every configuration register loads
                                its reset value on each edge
power-on end, ``rst_cfg_n``     ``power_on`` falls on edge 2 and                ``cfg_rst`` falls on edge 2, while ``rst``
rising with ``rst_core_n`` or   ``power_on_seen`` on edge 4; ``clk_cfg`` rises  falls on the second edge after ``rst_core_n``
before it                       on edges 1, 2, 3, 4, 5, 7, 9 and so on;         rises; ``clk_cfg`` rises on edges 1, 2, 3, 5
                                ``cfg_rst`` falls on edge 5, and the            and so on, so the configuration registers
                                configuration registers first load on edge 7    first load on edge 3, one period after
                                                                                ``cfg_rst`` fell (Luque-ARS Design Review,
                                                                                ER-3)
power-on end, ``rst_cfg_n``     ``clk_cfg`` as above; ``cfg_rst`` falls on the  ``rst`` falls first and the gate is no longer
rising at least one period      second ``clk_cfg`` edge after ``rst_cfg_n``     held, so ``cfg_rst`` falls on a divided edge
after ``rst_core_n``            rises, and no earlier than edge 5
core reset alone                divider runs on; ``clk_cfg`` keeps its phase    as in 1.3
configuration reset alone       divider runs on; ``cfg_rst`` rises and falls    as in 1.3
                                on divided edges
a core reset whose input falls  divider runs on, as ``power_on_seen`` stays     the gate is held while ``rst`` and ``cfg_rst``
about one ``clk_core`` cycle    low                                             overlap, and ``cfg_rst`` falls while it is
or less after ``rst_cfg_n``                                                     held (ER-3)
rises
overlaps of two resets whose    divider runs on                                 as in 1.3 where the synchronized resets do not
inputs are never low together                                                   overlap
==============================  ==============================================  ==============================================

In every sequence of release 1.3 the configuration reset therefore ends on a
divided edge, and ``clk_cfg`` rises on two consecutive ``clk_core`` edges only
where the first of them found ``power_on_seen`` and ``cfg_rst`` both high, so the
second finds ``cfg_rst`` still high. After a reset of one domain
alone ``clk_cfg`` keeps the phase against ``clk_core`` that it had before. After a
power-on its phase is set by edge 1, and it rises on the odd-numbered edges from
edge 5 on. At a power-on with ``rst_cfg_n`` rising with or before ``rst_core_n``
the configuration domain leaves reset three ``clk_core`` cycles later than in
release 1.2 (edge 5 for edge 2), and its ready outputs and ``cfg_phase`` first
rise on edge 7.

One path of the synchronizer itself keeps a single period at a power-on. Where
``rst_cfg_n`` rises between edges 3 and 4, the first register of ``u_cfg_sync``
loads 0 on edge 4 and the second on edge 5, the next ``clk_core`` edge, while
sign-off times that path over two periods. The second register then has one
``clk_core`` period to resolve the first, as at every power-on of releases 1.0 to
1.2; the path's setup slack at one period is given in the Luque-ARS Runs,
section 5.

A glitch of ``por_n`` that sets ``u_power_sync`` (Luque-ARS Design Review, ER-1)
acts on the divider as a power-on. While ``cfg_rst`` is high the gate is held on
the edges that find ``power_on_seen`` high, and the phase of ``clk_cfg`` can move by
one ``clk_core`` period. While ``cfg_rst`` is low the gate keeps dividing, and the
configuration domain goes through a synchronous reset that ends on the first
``clk_cfg`` edge that finds ``power_on_seen`` low. Since ``power_on_seen`` rises
two ``clk_core`` edges after the glitch, that reset takes effect no earlier than a
configuration reset requested at the same time would. A glitch that sets only ``u_core_sync``
or ``u_cfg_sync`` leaves the divider running. In the shift mode ``test_mode``
holds the gate open whatever ``divide_enable`` is, so the configuration registers
shift on ``clk_core`` as in every release.

3. Interfaces
=============

The links and their encodings are given in the Luque-ARS Interface, sections 3 and 4.
Their external delays in the func mode and the time left inside the block for the
path between a pin and its register are listed below. The time left is the period
of the budget's clock less 35 ps of setup uncertainty and the external delay.

========================================  =============================  ===========  ========  ==========
Link                                      Prefix                         Edge         External  Left
========================================  =============================  ===========  ========  ==========
host requests and completions             ``hp0_``, ``hp1_``             west         530 ps    611 ps
events                                    ``ev_fetch_``, ``ev_flash_``,  south        470 ps    671 ps
                                          ``ev_xfer_``
completions in                            ``cin_``                       south, west  470 ps    671 ps
                                                                         end
fences and acknowledgments                ``fn_req_``, ``fn_ack_``       east, below  645 ps    496 ps
                                                                         keep-out
AXI4-Lite, against ``clk_cfg``            ``cfg_``, ``cfg_phase``        north        1,175 ps  1,142 ps
``clk_cfg`` phase, against ``clk_core``   ``cfg_phase``                  north        530 ps    611 ps
scan and test ports                       ``scan_*``, ``test_mode``      north        530 ps    611 ps
========================================  =============================  ===========  ========  ==========

The fence link has the least time inside because the sequencers sit across the die.
The fence unit is therefore placed against the east edge, and its output register
drives the ``fn_req_`` pins directly. In the shift mode every port but the resets
has 3.0 ns of the 10 ns period outside.

The AXI4-Lite master takes ``cfg_phase`` into a ``clk_core`` register to find the
``clk_cfg`` edges (section 2.1), so a value launched on a ``clk_cfg`` edge must reach
that register by the next ``clk_core`` edge, 1,176 ps later. Its budget is therefore
counted against ``clk_core`` over one period. The port keeps the AXI4-Lite budget
against ``clk_cfg`` as well, as every ``cfg_`` port has it, but that one allows two
periods and never binds. Outside the block the path holds only a wire to
the master and the setup of that register, as a host port output does, so it is
given the host ports' 530 ps. The 611 ps left inside cover the clock-to-output
delay of the ``u_cfg_regs`` phase register, the ``por_n`` gate and the port buffer,
together with the offset of the ``clk_cfg`` tree, which starts behind the divider
gate, from the ``clk_core`` mean arrival that the budget counts from. The early
delay is 0 ps, as on every port, so the hold check falls on the ``clk_core`` edge
on which the value is launched.

The reset inputs ``rst_core_n`` and ``rst_cfg_n`` (north edge) have no budget,
because they are asynchronous. In both modes the SDC bounds the path from each
reset pin to its synchronizers by one ``clk_core`` period of the func mode
(1,176 ps) with no hold check. The ``por_n`` gating of section 2.2 also makes a
path from each reset pin to every ready and valid output and to ``cfg_phase``, and
each such path is bounded by 1,176 ps plus that output's external delay.

4. Units and Pipeline
=====================

4.1 Units
---------

The block is built from the modules below, one module per file. SRAMs, clock gates
and synchronizers are used only through the wrappers ``sram_256x128``,
``clock_gate``, ``reset_sync`` and ``reset_follow``.

===================  =====================================  =========================================
Module               Instances                              Contents
===================  =====================================  =========================================
``luque_ars``        top                                    wiring, ``por_n`` gating of ready and
                                                            valid outputs
``clock_reset``      ``u_clock_reset``                      divider gate ``u_cfg_gate``, four
                                                            synchronizers, epoch register
``host_port``        ``u_host_port0``, ``u_host_port1``     request pin register and decode,
                                                            completion output register
``event_ingress``    ``u_ev_fetch``, ``u_ev_flash``,        pin register, 4-entry FIFO, decode
                     ``u_ev_xfer``
``cpl_ingress``      ``u_cpl_ingress``                      pin register, 4-entry FIFO
``update_dispatch``  ``u_dispatch``                         sequence numbers, per-bank ordering,
                                                            two updates per cycle into lane queues
``bank_lane``        ``g_lane[0..7].u_lane``                SRAM bank ``u_bank``, 8-entry queue, two
                                                            side slots, in-flight register, merge,
                                                            sweep comparator
``abort_vector``     ``u_abort_vector``                     2,048 x {L, A, D} flags in flip-flops,
                                                            128 row-group clock gates
``service_scanner``  ``u_service``                          2,048 service bits, per-bank search
``sweep_engine``     ``u_sweep``                            two-entry request queue, row pointer,
                                                            32-entry match FIFO, tail
``fence_unit``       ``u_fence``                            64-entry outstanding-fence table,
                                                            ``fn_req_`` and ``fn_ack_`` registers
``cpl_orderer``      ``u_orderer``                          256-entry buffer SRAM ``u_buffer``,
                                                            entry flags, posting queue
``cfg_regs``         ``u_cfg_regs``                         AXI4-Lite slave, registers, counters
===================  =====================================  =========================================

The plan estimated about 57,600 cells. The sizes of the third RTL freeze, from a
synthesis that keeps every module apart (run r10), are given below with what sets
each one. A flat synthesis of the same run gives 124,289 cells. The
count is set by the flag arrays with their selects and by the tables of the fence
unit and the orderer, and nothing in it is padded or cut. The limits give 100,000
planned cells, and the sign-off's size check allows 1.5 times that, 150,000.

===================  ========  =========  ====================================================
Unit                 Cells     Registers  What sets the size
===================  ========  =========  ====================================================
abort_vector         36,226    6,144      L, A and D of 2,048 tags, each with its own next-
                                          state logic, and six 256 to 1 selects in each bank
                                          (L, A and D for the merge, L for the compare, A and
                                          D for the sweep)

bank_lane (8)        24,370    7,536      per lane an 8-entry update queue, the in-flight
                                          entry and its merge, the 38-bit compare with its
                                          bypass, the finish check over the queue and the
                                          flash link, and the fence, answer and made-
                                          completion registers

fence_unit           16,956    3,402      64 outstanding fences with tag, mask, prior channels
                                          and epoch, a tag match over all 64 for each request,
                                          and the 16 channels' acknowledgment match

cpl_orderer          14,281    3,718      flags of 256 buffer entries, the posting queue, the
                                          free-entry search and the arbitration of the
                                          buffer's single port

service_scanner      11,988    2,224      2,048 service bits and a search of 16 rows of each
                                          bank per cycle

update_dispatch      6,882     127        ranks of six source heads and of the waiting
                                          ``cin_`` updates for eight banks, two picks per
                                          cycle

sweep_engine         3,552     1,507      request queue, key, the 32-entry match FIFO as eight
                                          4-entry queues, tail counts

event_ingress (3)    3,431     1,149      pin register, 4-entry FIFO and decode of each event
                                          link

host_port (2)        2,640     766        request pin register and decode, completion output
                                          register

cpl_ingress          1,733     684        pin register and 4-entry FIFO of 128-bit completions

cfg_regs             1,127     311        AXI4-Lite slave and the 12 registers of the map,
                                          seven of them counters

rest                 285       8          top-level gating of ready and valid outputs, the
                                          293 clock gates placed in the RTL, the SRAM
                                          wrappers and the synchronizers

total                123,782   27,576
===================  ========  =========  ====================================================

The sweep comparators are sized by the parameter ``SWEEP_LANES``,
which is 8. The RTL also accepts 4 to 7, where some banks share a comparator, each
row is read twice and a sweep takes 1,024 cycles. That misses the 512-cycle sweep
of the Luque-ARS Interface, section 5.2, so only 8 is built and simulated.

4.2 Tag-State Table
-------------------

Tag ``t`` lives in bank ``t[2:0]`` at row ``t[10:3]``, one tag per 128-bit word.
The entry fills the word's low 89 bits and the rest is 0. Its fields are the
following.

==========  ====  ===================================================================
Field       Bits  Contents
==========  ====  ===================================================================
valid       1     written with the entry, never read (the live flag L decides)
owner       1     host port that submitted the command
sqid        10    submission queue ID
cid         16    command ID
nsid        10    namespace index
stage       2     FETCH 0, FLASH 1, TRANSFER 2
mask        16    flash channels in use
fenced      16    union of the channels already fenced and acknowledged
fence_seen  1     a fence round of the command has completed
started     16    channels gained by the aborted command since its last fence was sent
==========  ====  ===================================================================

Three flags per tag are held in ``abort_vector``: L (the tag holds a live
command), A (the command is aborted) and D (its block-made completion is dropped,
because a controller reset of its owner aborted it). The abort vector is the only
record of whether a tag is live and whether it is aborted. The SRAM word of a tag
whose L is clear may hold a retired command's fields, and every reader of the
word takes its valid bit from L instead. A fourth flag, the service bit, is held
in ``service_scanner`` (section 4.6). Each bank
has its own lane, so a bank's 128 read bits go only to its own merge logic and its
own sweep comparator.

4.3 Access Schedule
-------------------

Every SRAM is single-port. While a sweep runs, the even cycles are sweep slots, in
which every lane reads the same row for the sweep. All other cycles are lane slots.
An update takes a read slot and merges in the next cycle on the read data. It
writes in the next free lane slot only if it changes a stored field. The steps of
one update are listed below.

=============  ====================================  ====================================
Step           Outside a sweep                       During a sweep
=============  ====================================  ====================================
read           cycle k                               cycle k (odd)
merge          cycle k+1, registered at edge k+2     cycle k+1 (sweep slot)
write          cycle k+2                             cycle k+2 (odd)
next read      cycle k+3                             cycle k+4
=============  ====================================  ====================================

An update that writes therefore holds its bank for three cycles outside a sweep
and four during one. An update that writes nothing takes the read slot only, and
the next read follows at cycle k+2 both outside a sweep and during one. A read of a
tag is issued only after the bank's previous write has taken place, so a read
never returns stale data. The slots that each kind of update takes are listed
below.

=====================================  ===========  ================================
Update                                 Lane slots   Reason
=====================================  ===========  ================================
fetch on a tag whose L is clear        2            the new entry is written
channels started or finished,          2            stored fields change
transfer started, on a live tag
fence done on a live tag that does     2            the fenced set and ``fence_seen``
not finish                                          change
service that sends a fence while the   2            the started set is cleared
started set holds a channel
lookup, abort by tag, service, fence   1            L, A, the answer, the fence slot
done that finishes                                  or the made completion change,
                                                    and the stored fields do not
fetch on a live tag (a conflict), and  1            only a counter changes
any other update on a tag whose L is
clear
=====================================  ===========  ================================

A retired command's fields stay in the word until the tag's next fetch writes it.
An update merged into the in-flight state in the tag's own sweep compare cycle is
written even if it changes no stored field, so that the key check judges the state
(section 4.5).

4.4 Bank Lane and Merge
-----------------------

Each lane has an 8-entry update queue fed by dispatch, a fence-done side slot fed by
the fence unit, a service side slot fed by the service scanner, and an in-flight
register. The in-flight register holds the tag, its entry, its L, A and D flags
and a dirty flag from the read until the write, or until the next read if nothing
is to be written. At each lane slot the lane starts the
first candidate that can go, in this order:

1. the fence-done slot,
2. the service slot, if the lane's fence slot and made-completion register are both
   free and no abort by tag waits at the queue head, unless the service has the
   turn,
3. the queue head. A lookup goes only if the answer register is free, and a held
   fetch (below) not at all. Every other update goes, an abort by tag also with
   the fence slot full.

A candidate that cannot start waits, and a lower one may go. After a service that
has to wait for a channel start (section 4.6), the service slot yields to a queue
head that can go, until one queue update has been applied or the queue is empty.
Repeated services thus cannot hold back the start that they wait for. An abort by
tag at the queue head goes ahead of a waiting service, so it takes the fence slot
where the slot is free, and the service then has the turn until it has been
applied.

No queue update waits for the fence slot. During a large controller reset the slot
holds a service's fence for as long as the fence table has no free entry, which
can be a hundred cycles and more (section 5.2). An abort by tag that finds the slot
full sets A and T's service bit, and the service sends its first fence later
(section 4.6), so the abort holds no later update of its bank.

A fetch that finds a live command with A and D set is held at the queue head and
counts no conflict. It is tried again after each fence done or service that the
lane applies, since only these finish a command. The fence done of a command's last
acknowledgment takes longer through the fence unit than a fetch takes through
dispatch, so without the hold a fetch sent on the edge after that acknowledgment
would find the old command still live, and a command that a controller reset drops
gives the host no other sign of its end. While a fetch of T is at the queue head,
the starts of T that still wait are younger than it and belong to its new command,
so they do not count as waiting for the old command's finish (below). The hold ends
with the old command's own finish, which waits only for its acknowledgments and for
the lane's side slots.

Each cycle the lane compares the next candidate's tag with the in-flight tag. On a
match the update is merged into the in-flight state in the same cycle, with no new
read, so back-to-back updates on one tag are applied at one per cycle. An update
that changes a stored field marks the state dirty, also when it is merged in the
write cycle, and the tag stays in flight until a write holds every such update. An
update that changes no stored field leaves the dirty flag as it is, except in the
tag's own sweep compare cycle, where every merge marks the state dirty. The L, A and D
flags are read from the abort vector in the merge cycle. The lane clears L in the
merge of an update that empties S and sets it in the merge of a fetch that makes S
live. Neither needs a write for L itself. Anything set later for the in-flight tag reaches
the lane through its own comparator, its own aborts, or the set and clear ports that
it drives.

The merge rules are given below, for state S of tag T.

=====================  ==============================================================
Update                 Effect
=====================  ==============================================================
fetch                  If S is live, a tag conflict is counted and nothing changes.
                       Otherwise S becomes live with the event's owner, sqid, cid and
                       nsid, stage FETCH, an empty mask, empty fenced and started
                       sets and a clear ``fence_seen``, L is set, and A, D and the
                       service bit of T are cleared.
channels started       If S is empty, a dropped event is counted. Otherwise the
                       channels join the mask, and stage FETCH becomes FLASH. If A
                       is set, the channels that were not in the mask also leave
                       the fenced set and join the started set.
channels finished      If S is empty, a dropped event is counted. Otherwise the
                       channels leave the mask.
transfer started       If S is empty, a dropped event is counted. Otherwise the stage
                       becomes TRANSFER.
lookup                 If S is empty, the answer is a drop, and a dropped lookup is
                       counted unless A is set (the block has finished the tag's
                       aborted command). If A is set, the answer is a drop. Otherwise the
                       answer posts to S's owner and S becomes empty.
abort by tag           If S is live, its owner is the requesting port, sqid and cid
                       agree and A is clear, A is set and an aborted tag is counted.
                       The fence slot then takes T with its mask, stage and no prior
                       channels, or, where the slot is full, T's service bit is set.
                       Otherwise a dropped request is counted.
fence done             If S is live, the acknowledged union, without the channels
                       of the started set, joins S's fenced set, and the started
                       set is cleared. The command then finishes, or the service
                       bit of T is set, as given below.
service                Section 4.6. The lane clears T's service bit when it takes the
                       service into its slot.
=====================  ==============================================================

A fence request carries the command's mask as it is, and the fence unit sends an
empty mask as all 16 channels, because the command may still reach a channel. The
fenced union that returns to the lane holds only the channels that were in use,
and a ``fence_seen`` flag of the entry records that a fence round has completed,
so a channel started after the abort is fenced again even after an all-16 fence.

A channel can also start again on an aborted command after its sequencer has
acknowledged a fence for it, once it has reported the channel finished. Such a
restart takes the channel out of the fenced set, so the service fences it again.
The lane cannot tell whether a start merged during an open fence round came before
or after the acknowledgment of its channel, so the channels gained since the
round's fence was sent are kept in the started set, and the fence done that closes
the round leaves them out of the fenced set. The service then fences them again.
A service that sends a fence clears the started set, and it is the only service
that writes the entry. A start of a channel already in the mask changes neither
set, because the interface counts only gained channels.

A fence-done update of an aborted command that finds every channel of the mask
fenced finishes the command at once, if no channel start of T waits and the
made-completion register is free or, with D set, not needed. This saves one lane update for most aborted commands.
Otherwise the fence done sets the service bit of T. A channel start waits when it is
held in the flash link's pin register or queue, or in the lane's own queue, and no
fetch of T is at the queue head. It was
accepted before the finish, and its channel would never be fenced if the command
finished ahead of it. The lane looks for waiting starts only in the merge of a
fence done or a service, because no other update can add a channel.

4.5 Sweep
---------

A sweep serves an abort by ID, a controller reset or a preempt. Requests from both
host ports wait in a two-entry queue, taken from the ports in turn, and one sweep
runs at a time. Each request kind gives a key and the set of fields compared
(care), as below. The live flag L is always compared and must be 1.

================  ==============================  =======================================
Request           Fields compared                 Key
================  ==============================  =======================================
abort by ID       L, owner, sqid, cid             port N and the request's sqid and cid
controller reset  L, owner                        port N
preempt           L, owner, nsid                  the request's target port and nsid
================  ==============================  =======================================

A sweep starts when its request reaches the head of the queue. It loads the key,
raises ``sweep_busy`` and first waits until every update numbered before its start
has been applied. Dispatch keeps the rank of that boundary, which follows the
counter once the sweep runs, and raises ``early_pending`` while any number older
than it has not been dispatched (section 4.10). Once ``early_pending`` is low, the
engine takes a snapshot of every lane's count of queue pushes and waits until each
lane's count of retired queue updates reaches it, as in the tail below. Where every
lane has already retired all that it was given, the reads start at once. Every
update transferred before the request in link order was numbered before the start,
so the sweep judges the state that those updates leave, a completion posted or a
channel started among them. The wait takes one cycle in a quiet block and 20 to 49
cycles in the testbench's workload. The key check on write does nothing during the
wait, because no row has been passed and the tail flag is clear.

The sweep then reads row 0 to row 255, one row of all eight banks in each sweep
slot, so it takes 512 cycles. In the cycle after a sweep read, each lane compares its view
of the tag in that row with the key, a 38-bit masked equality. The view is the SRAM
word with the tag's L from the abort vector, in which a set or clear by the lane in
the same cycle is forwarded, or the in-flight state when that tag is in flight in
the lane (the sweep bypass). The lane registers the hit with the tag, its mask, its stage and a flag
``sw_hit_new``. The flag is set when A was clear as the lane knows it, including its
own aborts of the last cycles, and the tag neither merges an update nor is written
in the compare cycle. In the next cycle the sweep engine takes every bank whose hit
is new and whose A flag in the abort vector is clear. It sets A, counts an aborted
tag, and pushes the tag to the match FIFO (section 4.6). For a controller reset it
sets D on every hit, new or not.

Four hazards between the lane and the sweep are covered in the lane.

* A hit on the lane's own in-flight tag, in a compare cycle in which that tag
  neither merges nor is written, aborts the tag. The lane sets A (and D for a
  controller reset) in its in-flight register, so an abort by tag merged later
  finds A set and is dropped.
* A hit on an in-flight tag that merges an update or is written in the compare
  cycle is not new, and the lane sets only D (for a controller reset) in its
  in-flight register. The key check of that write, or of the write that follows the
  merge, aborts the command instead. A merge that empties the entry (a posted
  lookup or a finished command) hides the tag from the compare, so a command is
  never both completed and aborted.
* An abort by tag merged before the compare cycle makes the hit not new, so the
  sweep engine does not abort the tag a second time.
* A tag whose read is issued while the sweep compares it from the SRAM gets the
  lane's own registered hit forwarded into the A of its merge cycle.

While the key is active, the lane also checks every state that it writes. A state
that is live, not aborted and matches the key, in a row that the sweep has already
passed (or during the tail), is aborted by the lane. It sets A (and D for a
controller reset), sets T's service bit and counts an aborted tag. The fence is
sent later through the service path, so the lane never stops halfway through an
update. For a controller reset a matching state that is already aborted gets D
only. A command created or changed during a sweep is therefore never missed.

The check judges the state being written, ahead of any update merged in the same
cycle, and that merge sees the abort. A lookup merged there is answered with a
drop, and T's own service merged there serves the abort at once instead of setting
the service bit. A write whose cycle also merges is checked like any other. The
tail counts the queue updates held by a write as retired even when another update
merges in its cycle, so a skipped check could let the sweep end before the repeated
write is checked.

The sweep ends with a tail. At the last row read the engine takes a snapshot of the
fetch link's count of accepted events. It waits until the count of fetch events
moved into lane queues reaches that snapshot, then takes a snapshot of every lane's
count of queue pushes, and waits until each lane's count of retired queue updates
reaches it. A queue update that marks the state dirty retires with the write that holds it.
Any other queue update retires one edge after it is applied, because it creates
or changes no state that the key check must judge. The key stays active until then, so every fetch event accepted before
the last row read is checked against the key. ``STATUS.SWEEP_BUSY`` is high from the
start of the wait to the end of the tail. After it falls, the key stays active while
dispatch holds every fetch event numbered after the fall and the earlier ones
retire, so a fetch accepted before the fall is checked against the key and none
accepted after it is. ``SWEEP_CYCLES`` counts the cycles from the
first row read to the last, inclusive, and is 512.

4.6 Match Handling and Service Bits
-----------------------------------

The sweep never pauses. The 32-entry match FIFO is built as eight 4-entry queues,
one per bank, behind one registered output, so it takes up to eight pushes per
cycle without a write crossbar, and the fence unit drains one per cycle. A match for which the FIFO has no room sets
the tag's service bit instead. Its A flag is already set, so its fence is sent
later, when the lane serves the tag.

A service bit is set by a lane (after a fence done that does not finish the
command, after a service that has to wait for a channel start, after an abort by
the key check on write, or after an abort by tag that found the fence slot full) or
by the sweep engine (after a match that the FIFO could
not take). The service scanner examines 16 rows of each bank per cycle from a
rotating pointer and offers a tag with its bit set to that bank's lane. It never
offers a tag whose bit is clear, and never offers one again before the lane's clear
is visible. The lane serves tag T as follows.

* If S is empty or A is clear, nothing happens.
* If no fence round has completed (``fence_seen`` clear), the fence slot takes T
  with its mask.
* If the mask holds channels outside the fenced set, the fence slot takes those
  channels, with the fenced set as prior channels. This is the re-fence of a channel
  started after the abort.
* If a channel start of T waits (section 4.4), the lane sets T's service bit again.
  The service after the start has merged fences the new channel before the
  completion is made.
* Otherwise the command is finished. Unless D is set, the made-completion register
  takes the owner, sqid and cid, and S becomes empty in either case.

Where the service bit is set again while the clear of the same service's take is
still waiting, the lane sends the clear and the set together, and the scanner
applies the clear first. The bit therefore stays set.

4.7 Abort Path
--------------

An abort by tag needs no sweep. The limit is 6 ``clk_core`` rising edges from the
edge that transfers the request to the edge that transfers the fence, with no other
request, update, sweep or fence waiting and ``fn_req_ready`` high. The steps are
given below.

=====  =============================================================  ================
Edge   Step                                                           Unit
=====  =============================================================  ================
0      request captured in the pin register                           host port
1      decoded, sequence number given, pushed into the lane queue     host port,
                                                                      dispatch
2      SRAM read captured (read issued in cycle 1 from the queue,     bank lane
       which passes a push to an idle head at once)
3      merge and abort decision registered, fence slot loaded,        bank lane
       A set in the abort vector
4      fence request taken into the fence unit's intake register      fence unit
5      table entry allocated and ``fn_req_`` output register loaded,  fence unit
       ``fn_req_valid`` high
6      fence transferred                                              link
=====  =============================================================  ================

The path uses the whole limit, so no stage may be added to it. A request whose tag
the fence table does not hold skips the table's merge stage and takes a free entry
at edge 5, also while fences of other tags wait in the table for their
acknowledgments. Only a request for a tag that the table still holds, or one that
finds no free entry, passes through the merge stage, and its fence is transferred
at edge 7 at the earliest. The abort does not take a buffer entry on this path. Its
completion takes one only when it is made (section 4.9).

An abort of the tag that is in flight in its lane, which is the last tag that the
lane read, merges without a read (section 4.4). The fence slot is then loaded at
edge 2, and the fence is transferred at edge 5. The testbench's quiet aborts cover
three cases on three banks each: a tag still in flight, a tag that needs a read,
and a tag that needs a read while another command's fence waits in the table for
its acknowledgments. ``abort_cycles`` is the largest of the nine, and every one is
checked against the limit. They measure 5, 6 and 6 edges on the RTL of the third
freeze, and the fence unit of the second freeze took 7 in the third case.

4.8 Fence Unit
--------------

The fence unit takes one request per cycle. It alternates between the match FIFO
and the eight lane fence slots, and serves the lanes in turn. A lane's fence credit
is its fence slot being empty. The outstanding-fence table has 64 entries, one per tag,
each with the tag, an outstanding mask, a fenced union and a state (FREE, OUT,
DONE). A request for a tag that is in the table adds its channels to the outstanding
mask and its channels and prior channels to the union, and fences only the channels
that were not already outstanding. A request for another tag takes a FREE entry,
with the union set to its channels and prior channels. Where no entry is free, the
request waits. A fence carries the epoch, the stage, the tag and the channels in the
layout of the Luque-ARS Interface, section 4.3.

Acknowledgments arrive in the ``fn_ack_`` pin register, at most one per cycle, and
are never held back (``fn_ack_ready`` is high whenever the core is out of reset and
initialized). An acknowledgment of another epoch, or one that names no outstanding
channel of an OUT entry with its tag, is counted as stale. Otherwise its channel is
cleared, and an entry with nothing outstanding becomes DONE. A DONE entry sends a
fence done with its tag and union to the tag's lane, one per bank at a time, and is
then FREE. The lane adds the union to the entry's fenced set. The fence done itself
or the service that follows then makes the completion, or the service fences the
channels that the command gained since (sections 4.4 and 4.6).

4.9 Completion Orderer
----------------------

The orderer owns the buffer SRAM of 256 entries of 128 bits and a set of flags per
entry. A completion from ``cin_`` gets its sequence number when it is accepted on
the link and keeps it through ``cpl_ingress``. The orderer gives it a free entry,
writes the word to the SRAM, marks the entry waiting and offers the lookup to
dispatch as the source ``cin_``. A lookup answer that posts marks the entry resolved
for its port and appends it to the posting queue. An answer that drops frees the
entry. A made completion from a lane takes a free entry, is written in the layout of
the Luque-ARS Interface, section 4.5 (status 0x0007, dw0 0), and is appended.

Completions accepted from ``cin_`` are given entries before made completions.
``cin_ready`` is high only while the free entries exceed eight plus the completions
accepted and not yet given an entry. Every accepted completion thus finds an entry
at once. One that waited for an entry would hold back every later update of its
bank in dispatch (section 4.10). A made
completion waits in its lane's register until an entry is free. That register blocks
only the lane's service slot, never its queue.

The head of the posting queue is read from the SRAM and handed to the two-entry
output of its port. The head waits while that output is full, so both ports share
one order. The SRAM is single-port, so writes and posting reads share its
cycles.

A controller reset of port N opens a drop window for port N when the host port
decodes the request and the sweep engine takes it. At that moment every resolved
entry of port N in the posting queue is marked to be dropped. Between the edge that
accepts the request on ``hpN_req_`` and the opening of the window, the host port
itself discards every completion that the orderer hands it, so none is posted after
the request is accepted. A completion already presented at the port's output stays
there until it is transferred, and the port discards the entry behind it at the
edge that accepts the request. While the window is open, an answer that would post
to port N is treated as a drop, and a marked head is freed without posting. The
window closes at the end of that reset's sweep. A made completion of port N that
the orderer takes while the window is open is dropped without taking an entry.
The lane makes no completion for a command with D set, but a command aborted by
tag before the reset can finish before the sweep reaches its row, while its D is
still clear.

``STATUS.DROP_P0`` and ``STATUS.DROP_P1`` show the window together with a flag that
the host port raises while it holds an accepted controller reset. Each bit is
therefore set from the edge after the request is accepted on ``hpN_req_``, also
while the request waits in the port behind a full sweep queue, until the end of
the reset's sweep.

4.10 Dispatch Ordering
----------------------

Six sources feed the lanes. Their order within one edge is the order of the
Luque-ARS Interface, section 5.5.

=======  ==============  ======================================================
Source   Link            Updates
=======  ==============  ======================================================
0        ``ev_fetch_``   fetch
1        ``ev_flash_``   channels started, channels finished
2        ``ev_xfer_``    transfer started
3        ``cin_``        lookup, from the orderer
4        ``hp0_req_``    abort by tag
5        ``hp1_req_``    abort by tag
=======  ==============  ======================================================

An entry is given a 6-bit sequence number in the cycle after it is captured in its
pin register. The exception is an abort by tag in a host port's second slot behind
a sweep request. It takes its number only when it has moved to the first slot,
in the cycle after the sweep queue has taken the request, and until then it counts
as no waiting update. Otherwise it would hold every later update of its bank while
the request waits for the sweep queue, and the running sweep's tail can wait for
one of those updates, a fetch taken before its last row read. The counter advances by the number of new entries, and entries of one
edge are numbered in source order. Dispatch keeps a map of the numbers given and
not yet dispatched, and ranks every number by its distance from the oldest of
them, so a number is older than another when its rank is lower. Dispatch moves up
to two updates per cycle from the six source heads into the eight lane queues, at
most one per lane, and is one register stage.
A head goes when its lane queue has room and no other waiting update for the same
bank, at a head or behind one, is older. The completions in ``cpl_ingress`` that
have numbers but are not yet lookups count as waiting updates. Of the heads that
may go, the two oldest go. A head that waits on a full lane queue could fall a
whole lap of numbers behind while the other banks flow, so a head goes only while
it is fewer than 24 numbers younger than the oldest one. The updates further
behind stay in their sources. The sources hold at most 25 numbered updates (five
in each event link, six for ``cin_`` with the orderer's lookup register, two in
each host port), so the newest number stays within 23 + 24 = 47 of the oldest,
and ranks in 64 numbers are never ambiguous.
Updates for one bank thus enter its queue in acceptance order, and a lookup can never pass the fetch event of its command. Fence-done and
service updates come from inside the block and use the side slots of section 4.4.

4.11 Initialization
-------------------

After a core reset each lane writes an empty entry to its 256 rows, one per cycle,
and then raises its ``init_done``. The abort vector, the service bits, the fence
table and the orderer's flags are cleared by the reset itself, and the buffer SRAM
needs no initialization. ``STATUS.CORE_READY`` is every lane's ``init_done``,
registered. The core links stay not ready until then, which is 256 cycles plus a few
cycles of latency.

4.12 Counters
-------------

The counters of the Luque-ARS Interface, section 6, are summed in ``cfg_regs`` from
one-cycle pulses of the units listed below.

=====================  ============================================================
Counter                Sources
=====================  ============================================================
``STALE_ACKS``         fence unit
``DROPPED_EVENTS``     event ingress (bad codes), lanes
``DROPPED_LOOKUPS``    lanes
``TAG_CONFLICTS``      lanes
``ABORTED_TAGS``       lanes (one each), sweep engine (0 to 8 per cycle)
``SWEEPS``             sweep engine
``SWEEP_CYCLES``       sweep engine (a value, not a count)
``DROPPED_REQUESTS``   host ports (bad op codes), lanes
=====================  ============================================================

5. Budgets
==========

5.1 Update Throughput
---------------------

Throughput is counted in lane slots. During a sweep every second cycle of a bank is
a lane slot, so the eight banks offer 4.0 lane slots per cycle. An update that
writes takes two slots and one that writes nothing takes one (section 4.3), so a
bank completes one update every two to four cycles during a sweep. Outside a sweep
an update takes two or three cycles, and the eight banks complete 2.7 to 4.0
updates per cycle. Dispatch moves at most two queue updates per cycle, which bounds
events and lookups together to 2.0 per cycle. Sweep matches and acknowledgments
take no lane slot.

The throughput target is one event per cycle absorbed while a sweep runs. The load
offered during the workload's preempt sweep, which matches about 205 of 2,048 live
tags in 512 cycles, is estimated below with tags spread evenly over the banks.

===============================  =====================  ==========  ===========
Updates                          Basis                  Per cycle   Lane slots
===============================  =====================  ==========  ===========
events                           target                 1.00        2.00
completion lookups               one per three events   0.33        0.33
fence done                       205 / 512              0.40        0.40
service                          205 / 512              0.40        0.40
total                                                   2.13        3.13
capacity during a sweep                                             4.00
===============================  =====================  ==========  ===========

The load takes 78% of the lane slots, and the rest is the headroom that covers
tags that are not spread evenly over the banks. With the abort work as above,
events and their lookups fill the lane slots at (4.00 - 0.80) / 2.33 = 1.37 events
per cycle, and dispatch caps them at 2.00 / 1.33 = 1.50.

A controller reset that matches 400 tags of four channels each is bound by the
acknowledgment link. Its fences need about 1,600 acknowledgments, so during the
512-cycle sweep at most about 128 of them finish (0.25 fence done per cycle), and
the rest of the abort work falls after the sweep. Its made completions are
dropped, so no finish waits for the made-completion register. The load is given
below.

===============================  =====================  ==========  ===========
Updates                          Basis                  Per cycle   Lane slots
===============================  =====================  ==========  ===========
events                           target                 1.00        2.00
completion lookups               one per three events   0.33        0.33
fence done                       one per four cycles    0.25        0.25
service                          at most one per fence  0.25        0.25
                                 done
total                                                   1.83        2.83
capacity during a sweep                                             4.00
===============================  =====================  ==========  ===========

Events then fill the lane slots at (4.00 - 0.50) / 2.33 = 1.50 per cycle, which is
also the dispatch cap.

The budget counts lane slots only, so it holds while no queue head waits for a unit
outside its lane. A lookup waits for the answer register, which the orderer empties
at one per cycle, and a held fetch waits for the fence done of its old command
(section 4.4). No update waits for the lane's fence slot, which a large controller
reset can keep full for a hundred cycles and more (section 5.2). An abort by tag
that waited there would stop its bank, and once the event links' queues held only
updates of that bank, every event link. The workload run makes four sweeps from different states
under saturated event traffic, among them a controller reset of 393 to 449 tags
(run ev1, seeds 1 to 8), and its ``event_rate`` figure is the lowest rate of the
four.

5.2 Fences and Completions
--------------------------

The fence link carries one fence per cycle and the acknowledgment link one
acknowledgment per cycle. A fence of n channels needs n acknowledgments, and a
fence of an empty mask needs 16. A sweep with m matches of n channels each still
takes 512 cycles, but its fences need at least m x n cycles of the acknowledgment
link. A controller reset with 400 matches of four channels each ends its sweep after
512 cycles, and its fences take about 1,600 cycles.

The 64-entry fence table covers one fence per cycle with acknowledgments returning
within 64 cycles, as in the workload run. Beyond that, requests wait in the match
FIFO and the lane fence slots, and overflowing matches wait as service bits.

A table entry frees only when the last acknowledgment of its tag has arrived. While a
controller reset's fences fill the table, a service's fence in a lane's fence slot
therefore waits until the acknowledgment link has freed an entry, which takes 16
acknowledgments for a fence of an empty mask and can take over 100 cycles behind
the fences ahead of it. The slot holds one fence per lane, and only services and the
first fence of an abort by tag use it. An abort by tag that finds it full leaves
that fence to a service of its tag (section 4.4), so the fence follows the services
of its bank, and the limit of section 4.7 holds only in a quiet block.

Each completion needs one write and one posting read of the single-port buffer SRAM,
so the orderer moves at most 0.5 completions per cycle. During the workload's sweep
the transfer stage offers about 0.33 and the block makes about 0.40. The excess of
about 0.23 per cycle, about 120 entries over a 512-cycle sweep, is held in the
buffer, and ``cin_ready`` holds back the transfer stage beyond that.

5.3 Main Sizes
--------------

The main sizes follow from the figures below.

=========================  ======================================================  =============
Size                       Derivation                                              Margin
=========================  ======================================================  =============
sweep time                 256 rows x 2 cycles = 512 cycles, limit 512             none
abort path                 section 4.7, 6 edges with a read, limit 6; the          none
                           workload run measures 5 on tags in flight
sequence numbers, 6 bits   heads go only within 24 numbers of the oldest one       16 numbers
                           outstanding, at most 24 more wait in the sources, and
                           a 6-bit rank from the oldest orders 64
fence table, 64 entries    1 fence per cycle x 64 cycles of acknowledgment time    none
buffer reserve, 8 entries  kept free by ``cin_ready`` for accepted completions     8 entries
initialization             256 rows at one per cycle, limit 300 cycles             44 cycles,
                           (Luque-ARS Interface, section 2.2)                      less latency
=========================  ======================================================  =============

5.4 Timing
----------

The timing budgets below are estimates, because the SRAM has only a typical view.
Its clock-to-data time of 218 ps is taken as 240 ps with a 10% derate, and its
setup time of 50 ps as 55 ps. The clock period of 1,176 ps less 35 ps of setup
uncertainty leaves 1,141 ps.

===========  ==============================================  ===============  =======  =========  =======
Path         From and to                                     Planned          Total    Available  Margin
===========  ==============================================  ===============  =======  =========  =======
merge        SRAM data through about 100 um of wire and the  240 ps + 650 ps  890 ps   1,141 ps   251 ps
             merge logic to the in-flight register
compare      SRAM data through the bypass select and the     240 ps + 450 ps  690 ps   1,141 ps   451 ps
             38-bit masked equality to the hit register
SRAM inputs  register through the candidate select to the                              1,086 ps
             SRAM address and write data, 55 ps setup
===========  ==============================================  ===============  =======  =========  =======

The L, A and D flags are selected from the abort vector (256 to 1 in each bank) by
the registered row address in the merge cycle, in parallel with the SRAM's
clock-to-data time. They must arrive within about 240 ps to leave the merge path as
planned. The compare path takes L of the compared row by a second 256 to 1 select,
from the registered sweep row, also in parallel with the SRAM. The
one-cycle merge, from the queue head and the in-flight tag through the tag compare
and the merge to the in-flight register, has no SRAM in its path. No read wire from
a bank pin to its lane's first register is longer than 120 um (section 6.3).

5.5 Electrical Limits
---------------------

The SDC of both modes limits the transition and the fanout of every net, clock
nets included, and the transition at the output ports. Sign-off's electrical
check judges these limits together with the Liberty limits, and every repair step
of the flow reads them with the SDC. The capacitance limit is left to the
Liberty views, where it runs from 23 fF on the smallest cells to 1,475 fF.

The transition limit is the lower of two bounds. The standard cells allow 320 ps,
which is also the last point of their input-slew tables (5 to 320 ps, each point
twice the one before), and the SRAM allows 227 ps. Below 320 ps the next table
point is 160 ps, so a limit there keeps every delay lookup out of the tables'
widest interval. The clock bound is 15% of the ``clk_core`` period. The fanout
limit follows from the transition limit. A routed load of run r7 takes 1.0 fF on
average (0.60 fF of pin and 0.41 fF of wire, on one in ten of the nets with eight
loads or more), and a x3 buffer drives 32 such loads at SS in 129 ps from an 80 ps
input, within the transition limit, where a x2 buffer takes 189 ps. The values,
set alike in both modes, are listed below.

==========================  =================================================  ==========
Limit                       Derivation                                         Value
==========================  =================================================  ==========
maximum transition          lower of 160 ps (table point below the cells'      160 ps
                            320 ps) and 15% of 1,176 ps (176 ps)
maximum fanout              32 loads of 1.0 fF within 160 ps from a x3 buffer  32
                            at SS
maximum capacitance         Liberty views only                                 per cell
==========================  =================================================  ==========

In the shift mode the 10 ns period allows far more, so the table bound holds there
too.

5.6 Closure Margins
-------------------

Each repair stage of the flow times the layout on its own estimate of the wires,
and a hold delay that a stage adds is kept by every later stage. The margins of the
stages are set from the difference d between a stage's slack and sign-off's slack
on the same endpoints. Run sc1 measured d on the worst 2,000 hold endpoints at FF
and the worst 2,000 setup endpoints at SS of release 1.1's sign-off, with each
estimate of the flow, as the table below gives (ps, one corner loaded).

===================  ============  ==========================  ==========================
Estimate             Stage         Hold d: p5, p95, largest    Setup d: p5, p95, largest
===================  ============  ==========================  ==========================
placement            clock tree    -1.0, 1.0, 3.5              -20.7, -5.5, -2.5
global routes        global route  -1.1, 1.5, 9.5              -30.8, -8.3, 9.5
router's extraction  ECO           0.0, 0.9, 3.3               -13.0, -5.8, -4.2
===================  ============  ==========================  ==========================

The flow's timer reads sign-off's own parasitics to within 0.1 ps of hold, so d
comes from the extraction. The router's extraction has 8% more capacitance than
sign-off's and no via resistance, which makes it pessimistic for setup and slightly
optimistic for hold. The one setup endpoint at +9.5 ps on global routes has a
different driver in the final layout. The margins follow.

============  ======  =====  ==============================================================
Stage         Setup   Hold   Derivation
============  ======  =====  ==============================================================
clock tree    10 ps   0      setup: the global-route estimate reads 10 ps lower than the
                             placement estimate at the 5th percentile, so the next stage
                             starts near zero; hold: only ends that miss are repaired
global route  0       0      setup: the router's extraction reads higher than global
                             routes; hold: only ends that miss are repaired
ECO           0       6 ps   setup: every d is below -4.2 ps; hold: the largest d on the
                             extracted wires, 5.5 ps over every end within 20 ps on layout
                             n1 (run sc2), rounded up
============  ======  =====  ==============================================================

Run sc1's sample of 2,000 ends gave 3.3 ps, and the ECO stage kept 4 ps up to layout
k3. On layout n1 one scan input read +4.0 ps on the router's extraction and -1.2 ps in
sign-off, whose fast corner takes the extraction at minimum RC. Run sc2 read every
hold end of n1 under both extractions: over the 17,807 ends within 20 ps, d has a
median of 0.35 ps, a 95th percentile of 1.03 ps and a largest value of 5.54 ps.

Only the last stage keeps hold slack in hand, because padding added on an earlier
estimate stays even where the extracted wires show that it was not needed. No stage
pads an end that already meets its margin. The specification's uncertainties (35 ps
setup, 8 ps hold) are part of every check and are not counted in these margins.

Hold repair may use the kit's hold buffers ``HB1xp67`` to ``HB4xp67`` in low Vt,
which give the most delay for their area, besides the buffers that the other
repairs use. Their trial on a placed layout is recorded in the runs of release
1.2.

6. Floorplan
============

6.1 Outline
-----------

The outline is a 1.5:1 landscape rectangle derived from the standard-cell area A
and the macro and halo area M. The free area is A / 0.52 for the starting
utilization of 52%. The keep-out takes a quarter of the width by 30% of the height,
which is 7.5% of the core, so the core area is (A / 0.52 + M) / 0.925. The figures
below are plan figures. The first synthesis's A replaces them, and the outline is
fixed at RTL freeze.

====================  ======================================================  ================
Quantity              Derivation                                              Plan figure
====================  ======================================================  ================
A                     13,000 scan flip-flops x 0.36 um2 + 44,600 cells x      8,500 um2
                      0.085 um2
M                     9 x 16.72 x 84 um (macros) + 4 x 6 x 84 um (pin         15,000 um2
                      channels) + 2 x 2 x 84 um (end halos)
free area             A / 0.52                                                16,350 um2
core area             (16,350 + 15,000) / 0.925                               33,890 um2
height                square root of (33,890 / 1.5)                           150.3 um
width                 1.5 x height                                            225.5 um
keep-out              0.25 x 225.5 um by 0.30 x 150.3 um                      56.4 x 45.1 um
width check           20 (west strip) + 178.5 (row) + 25 (east strip)         223.5 um, 2.0 um
                                                                              margin
====================  ======================================================  ================

The outline was fixed at RTL freeze from the synthesis of run r3, as the table
below gives. The flow derives it from A and M by the same rule, and the figures
are the flow's floorplan report rounded to the placement grid.

====================  ======================================================  ================
Quantity              Source                                                  RTL freeze (r3)
====================  ======================================================  ================
A                     synthesized standard-cell area, scan flip-flops         19,597.1 um2
                      counted at their scan size
M                     macros, pin channels and end halos as above             14,992.3 um2
free area             A / 0.52                                                37,686.7 um2
core area             (A / 0.52 + M) / 0.925                                  56,950.3 um2
core                  width by height, rounded up to the placement grid       292.302 x
                                                                              194.940 um,
                                                                              56,981.4 um2
die                   core and a 1.08 um margin on every side                 294.462 x
                                                                              197.100 um,
                                                                              58,038.5 um2
====================  ======================================================  ================

The RTL was frozen a second time at run r8, after the live flag and the clock
gates, and a third time at run r10, after the restart and abort-path fixes of
LF-7 and LF-6 (Luque-ARS Design Review, section 4). The outline of the first freeze
stays, and the floorplan reports the starting utilization of each new netlist
within it, as the table below gives.

====================  ========================================  ==============  ==============
Quantity              Source                                    Second freeze   Third freeze
                                                                (r8)            (r10)
====================  ========================================  ==============  ==============
A                     synthesized standard-cell area, scan      20,130.5 um2    20,229.9 um2
                      flip-flops counted at their scan size
free area             core less macros, halos and the keep-out  37,705.2 um2    37,705.2 um2
starting utilization  A / free area, at most 60%                53.4%           53.7%
====================  ========================================  ==============  ==============

The 4,096 flip-flops of the D flags and service bits add about 1,500 um2 to A, so
the first synthesis was expected to give a larger outline. The row and strips fit
only while A is at least about 8,200 um2. A smaller A would need a wider outline
than the rule gives. The keep-out in the north-east corner reserves room for the
die's fuse bank and holds no cell, wire or strap on any layer.

6.2 Macro Row
-------------

The nine macros stand upright in one row along the south edge, above a 6 um
corridor for the event-link registers. From west to east the row holds the
completion buffer (R0, pins facing west toward the orderer) and then the eight banks
as four mirrored pairs (MY, then R0). The banks of each pair face a 6 um pin
channel that holds no logic. Neighboring macros without pins touch back to back,
and the two ends of the row have 2 um halos, so the row is 9 x 16.72 + 4 x 6 + 2 x 2
= 178.48 um long and 84 um high. The pins of each bank leave on M4 into the channel
and rise over the macros on M5 to M7, which the macros do not block.

6.3 Regions
-----------

The logic is placed in the regions below.

==============================  ===========================  ===============================
Region                          Place                        Contents
==============================  ===========================  ===============================
west strip                      about 20 um wide, west edge  host ports, completion orderer
hub                             above the row, west of the   bank lanes (each over its own
                                keep-out                     pair), dispatch, sweep engine,
                                                             abort vector, service scanner,
                                                             register file by the north edge
shelves                         a 12 um band above the row,  first read registers of each
                                over each pair of banks      pair
east strip                      about 25 um wide, below the  fence unit
                                keep-out
south corridor                  6 um under the row           event-link and completion-in
                                                             pin registers
==============================  ===========================  ===============================

In the plan's outline the eastern pair lies partly under the keep-out, so its
first read registers sit on the shelf and the rest of its lanes just west of the
keep-out. In the outline of RTL freeze the keep-out starts east of the row's end,
and the lowest read pin of a bank is 84 um under the row's top, so every pair
needs a shelf. Placement fences the first read registers of each pair (400 in
layout r10, 368 in r8, 396 in r3) in a band 12 um deep above the row and as wide as the pair,
and the rest of the lanes stay free. No read wire from a bank pin to its lane's
first register is longer than 120 um, and the eastern shelf (90 um to 105 um from
the south edge) holds its cells at no more than 52%. On the final layout of r10 the
longest read wire is 117.2 um (117.7 um placed) and the eastern shelf holds its
cells at 47.5%.

6.4 Pins
--------

Pins are placed one in six tracks, which is 0.288 um on M4 (west and east edges)
and on M5 (north and south edges). The lengths that they take at that pitch are
listed below with the length of edge that the plan's outline left for each group
and the region that the pin step gives it in the outline of RTL freeze. The
``cin_`` region is 1.3 times the group's length, and the event links take the
south edge from there to the east end of the macro row.

=======================  ==========================================  =====  ==========  ==========  ==========
Edge                     Links                                       Pins   Length      Plan        Fixed
=======================  ==========================================  =====  ==========  ==========  ==========
west                     ``hp0_``, ``hp1_``                          392    113 um      150 um      197.1 um
south, west end          ``cin_``                                    130    37 um       225 um      48.7 um
south, along the row     ``ev_fetch_``, ``ev_flash_``, ``ev_xfer_``  198    57 um       225 um      149.8 um
east, below keep-out     ``fn_req_``, ``fn_ack_``                    68     20 um       105 um      136.4 um
north, west of keep-out  ``cfg_``, ``cfg_phase``, clock, resets,      150    43 um       169 um      219.2 um
                         scan
=======================  ==========================================  =====  ==========  ==========  ==========

The south edge of the plan's outline left 225 um for both of its groups, which
take 94 um together.

6.5 Power Grid
--------------

Signals route on M1 to M7. The grid has M1 and M2 rails, M5 and M6 straps, and M8
and M9 straps that carry power only and are the block's supply pins. Each macro's M4
supply stripes are joined by M5 straps over it. No strap enters the keep-out. The
static drop limit is 3% per rail (19 mV at 0.63 V), with 3 mW assumed for each SRAM,
27 mW for the nine. Sign-off adds these 3 mW to each SRAM's own Liberty power, about
2.46 mW at TT, and in the release run rel3 the worst drop of layout r10 was 8.47 mV
on VSS, 1.21% of the 0.7 V at which it is analyzed.

7. Test Structures and Clock Gates
==================================

7.1 Scan
--------

Full scan uses 16 chains of about equal length through ``scan_in[15:0]`` and
``scan_out[15:0]``, whose pins stand on the north edge. The chains hold 1,723 or 1,724
registers each. The reset synchronizer registers (six) are the only non-scan
registers, since no scan flip-flop of the kit has an asynchronous set. In the shift
mode ``clk_cfg`` equals ``clk_core`` and every clock gate is held open by its test
enable, so every chain shifts on each edge, begins and ends at registers of one
clock root and needs no lockup latch. No chain ends on a synchronizer's first stage.

The chains are stitched twice. After the first global placement they are stitched by
location, so that placement sees their wires. The die is cut along x into 16 strips
of equal register count, each chain runs down the west half of its strip and back up
the east half, and the strips take the scan ports in their order along the north
edge. Once the clock tree is built, and before any timing repair, every chain is
stitched again by the rule below. The strips and halves are cut again by count, so
their edges move by up to one leaf, and each strip keeps its scan ports.

1. A register's leaf is the cell that drives its clock pin, the last buffer of the
   tree or a clock gate.
2. The registers are ordered by the centre of their leaf along x and cut by count
   into the strips and halves, so that a leaf is split only where a strip or half
   must end at its count.
3. A half is walked leaf by leaf along the centres' y, north to south in the west
   half and south to north in the east half.
4. Inside a leaf the nearest register comes next, starting from where the last leaf
   ended.

A hop between two registers of one leaf needs no hold delay. Before any repair of
layout r10, every such hop met hold at FF by at least 7.6 ps (median 20.7 ps), the
flip-flop's clock-to-output of about 34 ps covering its 5 ps hold time and the 8 ps
uncertainty, while hops between leaves missed by up to 24 ps with the skew after
reconvergence pessimism as the cause (run hs1). The location order of release 1.0
kept 5,997 of 27,556 hops inside a leaf. The order by leaf keeps all but about one
hop per leaf.

The chain order of the final layout is written with the layout and delivered to
test-pattern generation (Luque-ARS Integration Notes, section 8).

7.2 Clock Gates
---------------

Every register group of eight bits or more that holds its value under a
condition is clocked through an integrated clock gate, except the groups of
section 7.3. The test enable of every gate is ``scan_en``. The divider gate
``u_clock_reset/u_cfg_gate`` makes ``clk_cfg`` and gates no group, and its test
enable is ``test_mode``.

Registers whose contents a valid bit qualifies carry no reset. These are the
queue entries and pin fields of the links, the host request slots and
completion words, the sweep requests, key and match words, the fence and
fence-done words, the words and indexes of the orderer, and the AXI4-Lite
fields. In each lane they are the queue entries, the rows and fenced set of the
side slots, the read stage, the in-flight row and entry, the fence, answer and
made-completion payloads, the sweep hit payload, the compare and forwarded rows,
and the rows sent to the abort vector and the service bits. Each of these loads
only when its valid bit or request is set. The in-flight entry loads only when
an update is applied, and the initialization writes zeros into the bank through
a mask instead of that entry. Synthesis turns these enables into gates. It
leaves as a multiplexer every enable that depends on a synchronized reset,
because the reset inputs are asynchronous. Groups that keep a reset and are
idle in most cycles are therefore gated through ``clock_gate`` instances in the
RTL, with the reset in the gate's enable. Synthesis also takes the enables that
come from the AXI4-Lite pins as late, so the address and data registers of that
link are gated in the RTL as well. The gates of the RTL are listed below.

==================  ===============================  =====  ====  ===================================
Unit                Group under one gate             Gates  Bits  Enable
==================  ===============================  =====  ====  ===================================
``u_abort_vector``  L, A and D of 16 rows of a       128    48    reset, or a lane request or sweep
                    bank                                          set on a row of the group
``u_service``       service bits of 16 rows of a     128    16    reset, or a set or clear of a row
                    bank                                          of the group
``u_orderer``       four flags of 16 entries         16     64    reset, a controller reset pulse, or
                                                                  an entry of the group allocated,
                                                                  answered, dropped or read
``u_fence``         states of 8 table entries        8      16    reset, or an entry of the group
                                                                  allocated or not FREE
``u_cfg_regs``      one counter                      7      16    configuration reset, its clear, or
                                                                  a nonzero increment
``u_cfg_regs``      ``SWEEP_CYCLES``                 1      16    configuration reset or a sweep end
``u_cfg_regs``      ``SCRATCH``                      1      32    configuration reset or a write of
                                                                  ``SCRATCH``
``u_cfg_regs``      write address, write data and    3      10,   the AXI4-Lite handshakes
                    strobes, read address                   36,
                                                            10
==================  ===============================  =====  ====  ===================================

In the layout a gate drives at most 24 clock pins, about one leaf of the clock
tree. A larger group is cut by location among copies of its gate, and each gate
is placed at the centre of its clock pins before the tree is built. Every gate
thus stands as a leaf at the depth of the ungated leaves, and its enable is
timed against a clock that arrives only one gate delay ahead of its registers.
The divider gate stays whole, because ``clk_cfg`` is defined on its output pin.
The SRAM clock pins hang on buffers of their own in the ungated tree (section 7.5).

7.3 Ungated Groups
------------------

The register groups without a gate are listed below, with their count in the
synthesized netlist of run r10.

===========================  ==================================  =========  ================================
Groups                       Units                               Registers  Reason
===========================  ==================================  =========  ================================
registers loaded in every    ``u_dispatch`` (all), ``u_sweep``   588        no condition to gate on
cycle: number map and        (hit and row pipeline, pulses),
counts of dispatch, hit and  ``u_cfg_regs`` (increments,
row pipeline, status,        status, clear pulses), ``u_fence``
increments, free-entry       (free entry), ``g_lane[0..7]``
search, request and counter  (pulses, in-flight flags, queue
pulses, in-flight flags and  and retire counts, in-flight row)
counts
control state with a reset   every other unit                    646        a gate would need the reset in
under 16 bits: valid and                                                    its enable and costs more than
ready bits, pointers,                                                       it saves
counts, state machines,
lane initialization row
data with split enables:     ``g_lane[0..7]``, ``u_sweep``       371        synthesis splits their enable by
the in-flight fields that a  (3 request bits)                               field and bit into sets under
merge changes (valid,                                                       eight bits
stage, mask, fenced and
started sets,
``fence_seen``)
data under 8 bits: pin       ``u_ev_*``, ``u_cpl_ingress``,      38         below the eight bits that
sequence numbers, host slot  ``u_host_port0``,                              synthesis gates
numbers, ``bresp``           ``u_host_port1``, ``u_cfg_regs``
synchronizers, divider       ``u_clock_reset``                   8 (10 in   reset and clock structure
enable, epoch                                                    1.1)
===========================  ==================================  =========  ================================

The in-flight row of a lane loads in every cycle in the netlist, because its
next value is the row select of the merge, which synthesis shares.

7.4 Netlist Targets
-------------------

The netlist check counts a register as gated when its clock, traced back through
buffers, inverters and the divider gate, meets an enable gate. Every unit (the first
level of the instance name) has at least 75% of its registers gated, except
``u_clock_reset`` and ``u_dispatch``, which have no group to gate. The ungated rest
of a unit is its small control state and its registers loaded in every cycle, and in
a lane also the in-flight fields of section 7.3. In the netlists of run r10
``u_cfg_regs`` has 61 of 311 registers ungated, the largest share of any unit, so
the limit leaves about five points of margin. A lane has at most 136 of 942
registers ungated (85.6% gated), the abort vector has all 6,144 gated, and the block
has 25,925 of 27,576 gated (94.0%).

SLVT cells are at most 32% of all cells (7.0% of the synthesized and 3.2% of the
final netlist of run r10). No netlist holds a 256x256 SRAM, and the flow's setup
removes that macro from its run-time copy of the platform.

7.5 Clock Tree
--------------

The tree is built after placement from ``clk_core`` with a BUFx16f root and BUFx4
to BUFx16f buffers in super-low Vt, estimated on M5 and routed on M4 to M7. Clock
gates stand as leaves (section 7.2). The SRAM clock pins are taken off the tree
before it is built, because the tree builder would put them on a tree of their own
clocked well ahead of the registers. Each then gets its own buffer, of the size of
the nearest ungated leaf buffer, hung one level above that leaf's parent, so the
macro is clocked one buffer ahead of the registers around it.

The SRAM's view gives a hold time of 50 ps on every input. With the macro on its own
buffer at the registers' depth, as in release 1.0, its clock arrived about 25 ps after
that of the registers launching into it once reconvergence pessimism was removed,
and 285 of its inputs missed hold at FF before repair, 264 of them on ``wd_in``. Had
the skew been zero, 38 would have missed (run hs1). A clock one buffer earlier
leaves the read path, whose margin is 251 ps (section 5.4), that much more time and
takes it from the write and address paths, which have more than 1,000 ps.

8. Verification and Sign-off
============================

The top-level testbench is written from the Luque-ARS Interface and checks the
block against its own reference model. Its runs are workload, core_reset,
cfg_reset, both_resets, ctrl_reset, abort_id_and_races, backpressure,
slow_sequencer, axi_regs, host_stall, mutant_probe and model_cases, which drives
the protocol models' counterexamples at the ports. The workload run prints
three figures. It makes four sweeps under saturated event traffic (a preempt, an
abort by ID, a controller reset of about 430 tags and a second preempt), and
prints the largest ``SWEEP_CYCLES`` as ``sweep_cycles`` (at most 512) and the
lowest rate of the four as ``event_rate`` (at least 1.0). ``abort_cycles`` (at
most 6) comes from aborts by tag in the quiet block at its end, on tags still in
flight in their lanes (section 4.7). The abort, fence and completion rules are
model-checked by two protocol models, one of the messages between the units and
one of the bank-lane pipeline cycle by cycle. The Luque-ARS Design Review lists
which run or model covers each hazard.

The ordering rules of release 1.4 are design options of both models, with the
form of release 1.3 as the other value: the late number of an abort by tag behind
a sweep request, the sweep's wait for older updates, and the fetch that waits
while its tag holds an aborted command. With the old forms the message model
deadlocks with two sweeps, lets a sweep abort a command whose completion came
before its request, and loses a fetch that follows the last acknowledgment of a
dropped command. The lane model finds a sweep read ahead of an older update of
its tag. The models forced one decision: a finish waits only for the channel
starts that are older than a pending fetch of its tag, or the fetch and the finish
wait for each other (section 4.4). In both models an abort by tag that finds the
fence slot full leaves its first fence to a service, and the lane model has the
service turn. The testbench drives these cases at the ports in abort_behind_sweep,
sweep_order_commands, sweep_order_fences, reset_tag_reuse, abort_in_reset_sweep
and aborts_in_full_reset, which run inside model_cases, abort_id_and_races,
ctrl_reset and workload. The last measures the event rate with four aborts by tag
while a controller reset's fences fill the fence table (section 5.1).

The level ``luque_ars`` is signed off by the ``signoff`` command in the modes func
and shift at the kit's SS, TT and FF corners. The limits fix the clocks,
uncertainty, port budgets, drivers and loads, the 100,000 planned cells (the size
check allows 1.5 times as many), the drop limit, the signal and supply layers, the
SRAM power and the three figures above. The project's own scripts measure what the
command does not: utilization, the outline and keep-out, pin edges and spacing,
macro orientation, the scan chains by simulation, the SLVT share, the share of
registers behind a clock gate in each unit, the absence of 256x256 instances and a
four-state simulation in which no control output is unknown after reset. Clock skew
at the port registers is measured by the sign-off command's clocks check.

Release 1.1 is an ECO on the final layout of release 1.0, with the RTL and
testbench changes as patches to a copy. It is signed off by its own configuration
with the same limits, on the patched RTL, testbench and synthesis. A ``[frozen]``
table compares its layout with the released one, and the number of cells added,
removed and moved and of nets routed again are bounded as goals. The overlap
cases of the epoch rule run at the end of both_resets, which keeps the testbench
at twelve runs. Its own checks are those of release 1.0 on its netlists, except
the floorplan check, whose placed layout the ECO does not change.
