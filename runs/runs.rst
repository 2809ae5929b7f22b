=================
Luque-ARS Runs
=================

1. Runs
=======

The runs that decided something are listed below. Timing is the flow's own
report at SS (setup) and FF (hold) from the router's parasitics estimate, not
sign-off. The SRAM has only a typical view, so every timing figure is an
estimate. Area is the standard-cell and macro area with the core utilization.

======  ============================  =================  ==========  ======  ========  ========  =====  ================
Run     RTL                           Stage reached      WNS (ps)    TNS     Hold      Overflow  DRC    Area (um2, %)
======  ============================  =================  ==========  ======  ========  ========  =====  ================
p1      first full RTL                global placement   -1,409      --      --        --        --     --
p2      orderer timing restructured   global placement   -918        --      --        --        --     --
p3      fence and orderer split       detailed place     +45.5       0       +3.7      --        --     31,383 (59%)
b1      as p3                         routed, final      +62.4       0       +4.4      0         0      31,948 (60%)
r2      committed RTL                 routed, final      +51.0       0       +3.9      0         0      32,989 (58%)
r3      RTL freeze, shelves           routed, final      +54.3       0       +7.4      0         0      33,709 (59%)
r4      as r3, port buffers kept      routed, final      +57.5       0       +4.7      0         0      33,759 (59%)
r7      as r4, scan-enable trunk      routed, final      +47.4       0       +4.5      0         0      33,757 (59%)
r7e     r7 through the ECO stage      ECO, final         +32.7       0       +9.9      0         0      34,043 (60%)
r8      second freeze: live flag,     ECO, final         +47.8       0       +9.8      0         0      36,503 (64%)
        clock gates
r9      restart fix, first form       final (stopped     +59.0       0       +9.6      0         0      --
        (``restarted`` bit)           for the second)
r10     third freeze: started set,    ECO, final         +56.8       0       +9.9      0         0      36,403 (64%)
        fence fast path
======  ============================  =================  ==========  ======  ========  ========  =====  ================

DRC in this table is the router's violation count. The sign-off command's own
DRC ran in runs s1 and s2 (section 2.10). The function runs of the sign-off
command are listed below.

======  =========================================  =============================================
Run     Checks                                     Result
======  =========================================  =============================================
fn1     lock, design, bench                        bench failed on ``cfg_reset`` (testbench
                                                   counted the reset delay in ``clk_core`` edges)
fn2     lock, design, bench, coverage, mutants     lock, design, bench (11 of 11), coverage
                                                   pass; mutants 23 of 30 (76.7%, bar 85%),
                                                   control mutants pass
mp1     mutants, with the ``mutant_probe`` run     28 of 30 (93.3%), control 19 of 20 (95%)
fn3     design, bench, after the ordered-finish    bench 11 of 12: ``model_cases`` fails on
        fix and the directed model cases           WINDOW_AT_PORT (LF-5)
fn4     design, bench, after the status-window     bench 12 of 12
        fix
fn5     lock, design, bench, coverage, mutants     all pass; mutants 28 of 30 (93.3%), control
                                                   17 of 20 (85%)
mp2     design, bench, coverage, mutants, with     28 of 30 (93.3%), control 18 of 20 (90%)
        ``mutant_probe`` extended
ev0     workload seeds 1 to 8, four sweeps, RTL    lowest rate 0.754 to 0.993 (section 2.12)
        of the first freeze
ev1     as ev0, live-flag RTL                      lowest rate 1.081 to 1.228 (section 2.12)
fn6     lock, design, bench, coverage, mutants,    all pass; ``event_rate`` 1.194, mutants 26 of
        RTL of the second freeze (r8)              30 (86.7%), control 17 of 20 (85%)
mp3     as fn6, with ``mutant_probe`` extended     all pass; mutants 29 of 30 (96.7%), control
        for the survivors of fn6                   18 of 20 (90%)
fn7     design, bench, restart fix with the        bench 8 of 12: four runs fail on a further
        ``restarted`` bit (21f222e)                fence that names channels not gained
fn8     design, bench, started set                 bench 11 of 12: backpressure fails on a start
                                                   of a channel already in the mask
fn9     design, bench, started set of gained       bench 12 of 12; ``event_rate`` 1.158
        channels, fence fast path (11700f2)
ev2     as ev1, RTL of fn9                         lowest rate 1.074 to 1.264 (section 2.17)
fn10    design, bench, with the restart case       mutant_probe fails: the model did not see a
                                                   restart sent after the acknowledgment
fn11    lock, design, bench, coverage, mutants,    all pass; ``abort_cycles`` 6, ``event_rate``
        RTL of the third freeze with the new       1.158, coverage 99.4% lines and 98.9%
        cases (462c8d3)                            branches, mutants 28 of 30 (93.3%), control
                                                   18 of 20 (90%)
mp4     design, bench, coverage, mutants, with     all pass; mutants 29 of 30 (96.7%), control
        two ``mutant_probe`` cases for the         19 of 20 (95%)
        survivors of fn11 (fdfd39f)
rec1    bench and power with ``--record`` on       ``abort_cycles`` 6, ``event_rate`` 1.158,
        layout r10                                 power 63.3 mW written to ``runs/signoff.csv``
m2      ``models/run.sh`` and ``--self-test``      10 of 10 scenarios pass with the live-flag
        with the lane model on the live-flag       rules; 20 of 22 broken variants reported,
        rules                                      two listed as misses (Luque-ARS Design
                                                   Review, section 6)
m3      ``models/run.sh`` and ``--self-test``      14 of 14 scenarios pass with the started set
        with restarts in both models and the       of the third freeze; 24 of 26 broken
        started set (77a7c6a)                      variants reported, among them the rule of
                                                   r8 and the ``restarted`` bit; the same two
                                                   misses as m2
======  =========================================  =============================================

Run mp1 added the twelfth testbench run, ``mutant_probe``, for the survivors of
fn2. It aborts tags beside a live row of one bank, fills the buffer so that made
completions land in busy entries, orders requests of both ports in one bank, and
sends a controller reset while port 0's completions wait behind a stalled port 1.
Three survivors remain. Two (the ingress's look-ahead at its fourth entry, and the
fence table's merge of a second request for a tag still in the table) change no
order or value that the ports show, and no second request for a tag still in the
table was seen in the six heaviest runs. The
third (the buffer port's arbitration between a write and a read) only delays a
made completion by a few cycles, which the interface does not bound.

Run mp2 answered the survivors of the current draw. ``mutant_probe`` now stalls
the fence link so that an abort waits at the head of a lane's queue, lets a
channel start of an aborted command enter that queue, and then sends the command's
last acknowledgment, once in each lane. It also holds lane 3 full, so that
completions queue on ``cin_`` behind a held lookup, and fetches a new command on a
tag just behind that tag's queued completion. The check's own lines are these::

    PASS  mutants      2 of 2 items passed, 761 s
    93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent)
    90 % (at least 70), 18 of 20 caught (2 others proved equivalent)

The figures before and after the change are compared below. The wall times were
taken on a shared machine and vary with its load.

============================  ==========  ==========
Figure                        Before      After
============================  ==========  ==========
mutants caught                28 of 30    28 of 30
control mutants caught        17 of 20    18 of 20
``mutant_probe`` cycles       6,347       9,471
twelve runs, wall time        6.2 s       7.4 s
============================  ==========  ==========

Mutant 90 is now caught. It clears the push into ``queue_valid`` of lane 2 only,
while the queue's data, pointers and count still move, so the lane keeps working.
``queue_valid`` is read only by the finish check that looks for a waiting channel
start. Case ORDERED_FINISH holds its start in the flash link's queue, because lane
0's queue is full, and in its idle rounds the start leaves the lane's queue before
the fence done arrives. No run therefore had a start in a lane's own queue when
the command finished. Four survivors remain, and none of them changes what the
interface specifies, as the table below gives.

=======  =================================  ==============================================
Mutant   Change                             Why the ports show no difference
=======  =================================  ==============================================
7        the ingress look-ahead at its      That term counts only when the queue is full
         fourth entry reads the sequence    and its last entry is the oldest of its bank.
         number of the entry below it       The entry below it is older, so a younger
                                            update of that bank is held longer, never
                                            released early. Only latency changes.
31       one outstanding bit of fence       A table hit needs a second fence request for
         table entry 32 inverted where a    a tag whose entry is still in the table. A
         request merges                     lane sends one only with the abort that sets
                                            A, from a service after an abort that sent no
                                            fence, or for channels gained after a fence
                                            done, by which time the entry is free. A hit
                                            therefore needs a double abort.
101      made writes always lose the        A made write still takes each cycle in which
         buffer port to reads               no read or ``cin_`` write is wanted, and reads
                                            leave such cycles because at most two posts
                                            are in flight. Only the made completion's
                                            latency changes.
106      any channel start in one slot of   The finish waits until that start merges,
         lane 2's queue holds the finish    which needs only the fence slot or answer
                                            register to drain. Only latency changes.
=======  =================================  ==============================================

The interface bounds no latency of a made completion. A scratch copy with a probe
in the fence unit saw no table hit in the twelve runs, nor in 24 further runs of
six of them on seeds 2 to 5.

Each fault was also applied by hand to a scratch copy of the RTL, built without
its assertions as the mutation check builds it, and run in Verilator. The results
are given below.

==============================================  ==================================
Fault applied                                   Result
==============================================  ==================================
lane 2 sets no ``queue_valid`` bit (90)         ``mutant_probe`` fails: tag 642
                                                completes with channel 1 unfenced
look-ahead at the fourth entry (7)              every run passes
look-ahead at the first entry, which reads a    ``mutant_probe`` fails, both in
younger number                                  the older completion burst and, with
                                                that burst removed, at the new fetch
                                                behind a queued completion
look-ahead at all four entries                  ``mutant_probe`` fails
entry 32, channel 2 inverted at merge (31)      every run passes
made writes always lose to reads (101)          every run passes
any queued start holds the finish, all lanes    every run passes
and slots (106, widened)
==============================================  ==================================

Faults 7, 101 and 106 were also run with the RTL's own assertions, which include
the dispatch check that each lane takes its updates in order, on six of the runs,
and all passed. The survivors were judged from the RTL and these runs. None
of them was proved equivalent by a formal tool.

Run mp3 answered the survivors of fn6, the first draw on the RTL of the second
freeze. Each fault was applied by hand to a copy of the RTL without its
assertions and run in the sign-off simulator, and ``mutant_probe`` gained five
directed cases. Four survivors are now caught, and three remain, as the table
below gives.

=======  =================================  ==============================================
Mutant   Change                             Result
=======  =================================  ==============================================
6        bit 38 of a host port's waiting    caught: preempts of namespaces 2, 6 and 10
         request slot stuck at 0            wait behind a full sweep queue, and the one
                                            in the second slot aborts namespace 4
19       a dropped answer leaves its entry  caught: the buffer's last entry is taken by a
         resolved                           held completion, and a controller reset must
                                            drop it
21       one row group of bank 7's sweep    caught: bank 7 churns rows 32 to 46 during a
         select always on                   preempt, and a live tag of row 47 is aborted
96       bank 2's forward of a lane         caught: aborts by tag on the edge of a channel
         request into the sweep's read      start beside a preempt's rows; the case hits
         inverted                           the needed cycle once in each run
9        the ingress look-ahead of          survives: an update of another link for that
         ``cin_`` reads an older entry's    bank waits a few cycles longer, and none can
         number                             pass an older completion; only latency under
                                            load changes
103      made completions lose every tie    survives: a made completion waits a few cycles
         with a buffer read                 under load; the 16-edge limit of the Luque-ARS
                                            Interface, section 4.5, holds only in a quiet
                                            block, where no read competes
110      the service offer carries the      survives: the lane serves a row that has
         last cycle's search result         nothing to do, or repeats a fence that merges
                                            with the outstanding one; a second fence
                                            needs an acknowledgment within a few cycles of
                                            the fence done, which no case reached
=======  =================================  ==============================================

The catch of 96 rests on one cycle in each run and that of 19 on exact buffer
counts, so a change of lane or posting timing can lose them. None of the three
survivors was proved equivalent by a tool.

Run mp4 answered the survivors of fn11, the draw on the RTL of the third freeze,
in the same way. Two are caught by new ``mutant_probe`` cases and two remain, as
the table below gives.

=======  =================================  ==============================================
Mutant   Change                             Result
=======  =================================  ==============================================
25       buffer entry 130 keeps the port    caught: with both hosts stalled, 146
         of the last answer of its group    completions fill the buffer, numbers 120 to
         of 16 entries                      140 of port 0 among port 1 ones, and the
                                            completion in entry 130 went out on port 1
109      bank 4's service offer carries     caught: in every bank a row of an aborted
         the last cycle's search result     command waits for one acknowledgment while
                                            the scan enters the group above it; the fault
                                            serves that row and repeats an acknowledged
                                            channel's fence
9        as mutant 9 of mp3                 survives: only latency under load changes
102      made writes lose every tie with    survives: as 101 and 103 above, a made
         a buffer read (control draw)       completion waits a few cycles under load
=======  =================================  ==============================================

The catch of 25 rests on the order in which the buffer hands out its entries, and
that of 109 on bank 4 having no other service bit set when the case runs. Neither
survivor was proved equivalent by a tool.

2. Records
==========

2.1 First synthesis and cell count (p1, r2)
-------------------------------------------

The first synthesis of the full RTL gave 120,460 cells, and run r2 gives 122,555,
of which 25,302 are registers. The plan estimated about 57,600 cells and set a
goal of about 50,000. A synthesis that keeps the hierarchy (``make unit-counts``)
gives the count per unit.

==================  ==========  ========  ==============
Unit                Modules     Cells     Planned cells
==================  ==========  ========  ==============
bank_lane           8           29,521    20,000
abort_vector        1           24,052    6,000
fence_unit          1           18,377    6,000
cpl_orderer         1           17,920    8,000
service_scanner     1           13,363    --
update_dispatch     1           7,689     4,000
sweep_engine        1           5,489     3,000
event_ingress       3           4,745     4,000 (with cpl_ingress)
host_port           2           2,778     3,000
cpl_ingress         1           2,755     --
cfg_regs            1           1,266     3,500
others                          180       100
total                           128,141   57,600
==================  ==========  ========  ==============

``SWEEP_LANES`` stays at 8. At 4 lanes a sweep takes 1,024 cycles and misses the
512-cycle target, and the comparators are about 2,900 cells of the total, so no
value within the range comes near 50,000. The excess sits in register arrays that
the architecture needs: the 2,048 abort and drop flags and 2,048 service bits,
the 64-entry fence table and the 256-entry posting order. Each register with a
synchronous reset and an enable costs a multiplexer and a gate beside its scan
flip-flop, because synthesis gates no enable of a register that it keeps. The
count is reported as it stands, with nothing padded or cut.

2.2 Timing of the fence unit and orderer (p1, p2, p3)
-----------------------------------------------------

Runs p1 and p2 missed the clock by 1,409 ps and 918 ps on paths into
``u_orderer.free_index``, where the search for a free buffer entry fed the grant
of the same cycle, and into ``u_fence.fd_fenced_q``, where the fence-done
selection over 64 table entries and its payload multiplexer shared one cycle. Because one path missed by
far, synthesis relaxed the whole clock. The free-entry search was moved a cycle
ahead of the grants, the fence-done selection was split into a pick and a take
stage with log-depth encoders, the epoch compare moved to the acknowledgment pin
register, and the posting read was split into two stages. Run p3 then met the
clock at placement with 45.5 ps to spare, and its worst paths ran from the
transfer-event queue into lane 7's queue.

2.3 Event rate (workload run)
-----------------------------

The first integrated workload accepted 0.746 events per cycle during the sweep
against a target of 1.0. Dispatch waited on full lane queues, and every aborted
command cost two lane updates (fence done, then service). The lane queues were
deepened from 4 to 8 entries, and a fence-done update that finds every channel
fenced now makes the command's completion at once. The workload then accepted
1.056 events per cycle, and 1.065 in run fn2. The testbench's workload changed
between these measurements, and the figure ranges from 0.89 to 1.02 over other
seeds of the same run, so the margin is thin.

2.4 Routing (b1, r2)
--------------------

The clock tree hangs the SRAM clock pins on the register tree and estimates clock
wires on M5. In run r2 hold at FF was -25.8 ps before repair after the tree and
+5.9 ps after repair at global route, with no overflow and no antenna violation.
Detailed routing finished with no violation, setup +51.0 ps and hold +3.9 ps. The
worst setup path after routing runs inside dispatch, from ``outstanding`` to
``spread_floor``. These are the router's figures. Sign-off has not been run on
this layout, so extraction, the 5% derates at every corner, IR drop, DRC and LVS
are still unchecked.

2.5 Ordered finish and status window (fn3 to fn5, r3)
-----------------------------------------------------

The testbench run ``model_cases`` drives the seven counterexamples of the
protocol models at the ports. On the RTL of run r2, ORDERED_FINISH (LF-1)
failed::

    BENCH FAIL unexpected completion on port 0 at edge 10829: ...; it is the abort
    completion of tag 576 (owner 0 sqid 80 cid 0x8000 nsid 0), but channels 0x0002
    of its mask were never fenced

The lane now looks for a channel start of the same tag in the flash link's
ingress and in its own queue before a fence done finishes a command, and falls
back to the service path when one waits. Run fn3 then showed a new miss, LF-5::

    BENCH FAIL [model_cases WINDOW_AT_PORT edge 13425] STATUS.DROP_P0 clear while
    the controller reset of port 0 runs (section 5.4)

``STATUS.DROP_Pn`` followed only the sweep engine's window, which opens when the
sweep queue takes the request. The host port now reports a waiting controller
reset, and run fn4 passed all 12 runs. The lane also follows the models' hit rule
3 (LF-3). The changes cost 1,771 cells (122,555 to 124,326) and left the
workload's figures as they were (sweep_cycles 512, event_rate 1.065,
abort_cycles 5).

2.6 Partial sign-off of the routed layout (s1, on b1)
-----------------------------------------------------

The sign-off command ran some of its checks on the final views of run b1, whose
RTL is the snapshot before the lane-queue and fence changes of section 2.3, so the
result does not stand for the committed RTL. Its lines are these::

    PASS  placement    4 of 4 items passed, 106 s
    PASS  electrical   13 of 13 items passed, 1773 s
    PASS  slack        42 of 42 items passed, 1778 s
            note: paths that touch fakeram_256x128 are estimates: the timing views are typical only
    PASS  routing      6 of 6 items passed, 1934 s
    ERROR clocks       0 of 1 items passed, 5378 s
            error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out)
    figures: setup_slack_ns=0.069627 hold_slack_ns=0.004524
    PASS  lvs          7 of 7 items passed, 501 s
    PASS  drc          3 of 3 items passed, 2477 s
            note: the deck ran on 116 of the die's 580 windows; --seed draws others

Setup +69.6 ps and hold +4.5 ps with sign-off's own extraction agree with the
router's figures. The clocks check did not finish: its pass over the port
registers covered about 230 of 752 ports an hour, so a whole run needs a larger
``patience`` or the clocks check run apart. Hold at FF keeps only 4.5 ps, against
a repair margin of 5 ps. These checks have not been run on r2.

2.7 Shelves and read wires (r2, r3)
-----------------------------------

``make check-read-wires`` follows each SRAM's read pins through combinational
cells to the first registers and measures the longest pin-to-register distance.
On run r2 eight of the nine SRAMs missed the 120 um limit, because nothing held a
lane's registers near its bank::

    FAIL bank g_lane[1].u_lane.u_bank.u_macro: longest read wire 281.7 um (limit 120)

A first trial fenced each pair of lanes over its banks. Flat synthesis names only
about a quarter of a lane's cells after the lane, so the fence kept the lane's
own logic out, and setup fell to -441 ps at detailed placement. The lowest read
pin of a bank lies 84 um under the row's top, so the first registers must sit in
a narrow band above the row. Placement now fences only the first read registers
of each pair (about 396) in a band 12 um deep over the pair, and leaves every
other cell free.

====================================  =============  =============  =============
Figure                                r2             trial fence    r3
====================================  =============  =============  =============
longest read wire, banks (um)         161 to 282     125 to 136     111 to 118
eastern shelf density                 0.618          0.589          0.414
setup WNS at detailed placement (ps)  +40.2          -441.1         +76.8
setup WNS after routing (ps)          +51.0          --             +54.3
hold WNS after routing (ps)           +3.9           --             +7.4
====================================  =============  =============  =============

The longest read wire keeps only 2.4 um of margin, and the check measures the
shelf density of the eastern pair alone.

2.8 RTL freeze (r3)
-------------------

The RTL is frozen at run r3. Its synthesis gives 124,326 cells, of which 25,376
are registers, and a standard-cell area of 19,597 um2 counted at the scan
flip-flops' size. With 14,992 um2 of macros, pin channels and halos, the outline
at 52% starting utilization is a core of 292.302 x 194.940 um and a die of
294.462 x 197.100 um (58,038.5 um2), as the Luque-ARS Specification, section 6.1,
derives. The die's width, height and area are goals of the sign-off
configuration from here on, and a later RTL change needs a reason from a report,
a review or a failing test.

The own checks passed on r3: the scan shift of all 16 chains of the routed
netlist (1,585 to 1,586 registers each), the four-state reset check on the RTL
and on the synthesized netlist, the read wires and shelf on the placed and routed
layout, the floorplan check (starting utilization 0.520), and the netlist check
(SLVT 8.1% synthesized and 2.3% routed, no 256x256 instance). The router ends with
no violation and no overflow.

2.9 Port buffers and scan-enable slew (s3, s4, r4 to r7)
--------------------------------------------------------

The partial sign-off s3 of run r3 failed one electrical item::

    FAIL  electrical   12 of 13 items passed, 2901 s
            fail port_buffers: 2 ports meet logic with no buffer or pad between:
            ev_fetch_valid, ev_flash_valid

Detailed placement had buffered all 392 inputs and 356 outputs, but timing repair
after the tree bypassed the buffers of these two inputs and drove an AND gate
from each port. Run r4 held every buffer on a port net from detailed placement
on, and the whole run s4 of that layout then failed the slew of the scan
enable::

    FAIL  electrical   7 of 13 items passed, 3370 s
            fail slew/func/SS: 51 pins over; worst scan_enable_branch_50/A 2.043 ns
            (at most 0.32)

The scan enable is held constant in the functional constraints, so no repair
step buffers its port net, and the 50 branch buffers of its tree hung on the port
across the die. In r2 and r3 timing repair had restructured that net by chance,
and in r4 it did not. Runs r5 and r6 held only port nets with a single buffer,
and the slew stayed, so the cause of the difference was not found and an
explicit fix was made instead. Run r7 gives the tree a trunk level of seven buffers, holds the port nets
with a single buffer rather than the buffers, and ends with no slew, capacitance
or fanout violation in the router's report. The rerun of r4 from detailed
placement gave a DEF identical byte for byte, so the flow repeats exactly at a
pinned thread count.

2.10 Whole sign-off of run r2 (s2)
----------------------------------

The whole sign-off ran on the routed layout of run r2, with the RTL before LF-1
and LF-5, in 168 minutes at four jobs. 28 checks passed, and the only failure is
the record check, which needs a first run with ``--record``. The log's lines are
in ``runs/signoff_s2.txt``, and its main figures are these:

==================================  ===================  ==========================
Figure                              Value                Limit
==================================  ===================  ==========================
setup slack, func, SS               +61.1 ps             >= 0
hold slack, func and shift, FF      +4.1 ps              >= 0
setup slack, shift, SS              +604.2 ps            >= 0
port-register skew, clk_core        5.6 ps, 0 of 1,119   58.8 ps
port-register skew, clk_cfg         1.2 ps, 0 of 102     117.6 ps
clock skew, latency                 15.0 ps, 221.6 ps    --
power, func workload at TT          91.5 mW              --
static IR drop                      1.23%                3%
utilization                         59.4%                --
gate-level runs                     24 of 24             every run
DRC                                 pass, 120 of 600     no marker in judged rules
                                    windows
==================================  ===================  ==========================

The clocks check, whose pass over the port registers timed out in s1, finished
in about 110 minutes with a patience of 12. The deck ran on 120 of the die's 600
windows, and 60,298 markers in 15 rules that stock blocks also break were not
judged. LVS traces the GDS's metal to the cells' pins, because the kit has no LVS
deck. Hold keeps only 4.1 ps at FF.

2.11 Sign-off of the frozen RTL (s3, s4)
----------------------------------------

Run s3 checked the layout of run r3 in part, leaving out the checks of the port
pass, DRC, LVS and the function checks. Apart from the port buffers of section
2.9 every check passed, with setup +66.1 ps at SS, hold +7.5 ps at FF, 91.2 mW
and an IR drop of 1.23%. Its goals check found the outline within the goals of
RTL freeze and could not judge the testbench's figures, which a partial run does
not measure.

Run s4 is a whole run of layout r4, started with ``--record``. By the end of the
session it had passed 21 checks, among them DRC, LVS, slack, gate-level
simulation of 24 runs and mutants, and failed electrical on the scan enable's
slew (section 2.9). Its port census, which feeds the clocks, sdc, constrained
and exceptions checks, had not finished, so the run left no verdict and no
record. Its lines are in ``runs/signoff_s4.txt``.

Run s5 checked layout r7 in part, with the checks that its changes touch. Every
one passed, as ``runs/signoff_s5.txt`` gives::

    PASS  electrical   13 of 13 items passed, 2491 s
    PASS  slack        42 of 42 items passed, 2520 s
    figures: ... setup_slack_ns=0.057303 hold_slack_ns=0.006277

=============================  =============  =============  =============  =============
Figure                         s2 (r2)        s3 (r3)        s4 (r4)        s5 (r7)
=============================  =============  =============  =============  =============
setup slack, func, SS          +61.1 ps       +66.1 ps       passed         +57.3 ps
hold slack, FF                 +4.1 ps        +7.5 ps        passed         +6.3 ps
electrical                     pass           2 ports        51 slew pins   pass
port census (clocks, sdc)      pass           not run        unfinished     not run
DRC, LVS                       pass           not run        pass           not run
=============================  =============  =============  =============  =============

No whole run of layout r7 has been made. DRC, LVS, the routing check, gate-level
simulation and the port census were last run on r4 (all but the census passed)
and on r2, and a whole run with ``--record`` is the next step.


2.12 Event rate at its cause (ev0, ev1)
---------------------------------------

The workload run was extended to four sweeps under saturated event traffic, each
from another state: a preempt, an abort by ID, a controller reset that matches
about 430 tags, and a second preempt. Its ``event_rate`` figure is now the lowest
rate of the four. Run ev0 is that workload on the RTL of the first freeze, and
run ev1 the same workload after the live-flag change of the Luque-ARS
Specification, sections 4.2 to 4.5. Both ran in the sign-off simulator with
``+seed=N``.

A lane monitor bound into each ``bank_lane`` of the old RTL (seed 1, single
preempt sweep) counted 74% of the lane slots in use while the sweep ran, but
the lane whose queue filled first stalled the shared source heads, and 26% of the
lane updates were fence-done and service updates that each took a read and a
write. With the live flag L held in flip-flops, an update that changes no
stored field is read and not written. Over the eight lanes of seed 1, writes
fell from 985 to 729 and the cycles with a full lane queue from 300 to 138.

The lowest and mean rates of the four sweeps are given below for each seed.

======  ==================  ==================  ==================  ==================
Seed    ev0 lowest          ev0 mean            ev1 lowest          ev1 mean
======  ==================  ==================  ==================  ==================
1       0.892               1.082               1.135               1.224
2       0.875               1.094               1.081               1.235
3       0.889               1.062               1.089               1.248
4       0.993               1.085               1.134               1.242
5       0.793               1.074               1.126               1.248
6       0.754               1.024               1.228               1.291
7       0.893               1.053               1.159               1.266
8       0.935               1.099               1.121               1.232
======  ==================  ==================  ==================  ==================

In ev0 the controller reset was the slowest sweep on seven of the eight seeds.
In ev1 every sweep of every seed absorbs at least 1.081 events per cycle.
``sweep_cycles`` stays at 512 and ``abort_cycles`` at 5. The change adds 2,048
registers for L and took the synthesized count from 124,326 to 133,830 cells.

2.13 Clock gates (g1, g2, r8)
-----------------------------

Only the divider was gated at the first freeze. An earlier trial with inferred
gates had gated 4,890 bits. The cause was not the synchronous resets alone: the
reset inputs carry exceptions in the SDC, so synthesis takes ``rst`` and
``cfg_rst`` as late signals and keeps every enable that includes them as a
multiplexer. The data registers that a valid bit qualifies therefore lost their
resets, so that synthesis infers their gates, and the control groups keep their
resets behind ``clock_gate`` instances placed in the RTL (Luque-ARS
Specification, section 7.2). The floorplan step joins the test pin of every
inferred gate to ``scan_en``, and the clock tree step cuts a gate with more than
24 clock pins into copies by location and places each gate at the centre of its
pins. Run g1 gated every unit but the lanes and the abort vector, and run g2 the
rest. The bench is cycle-identical at the ports in both.

==================================  ==============  ==============  ==============
Figure                              r7              g1              r8
==================================  ==============  ==============  ==============
synthesized cells                   124,326         117,710         123,823
clock gates                         1               989             1,587
registers behind a gate             0               13,288 (52%)    25,925 (94.4%)
register clock spread at global     26.9 ps         43.0 ps         --
route (SS, own measurement)
hold buffers (tree and global       4,172           7,741           --
route)
routed setup / hold (router)        +47.4 / +4.5    +44.3 / +2.5    +47.8 / +4.7
==================================  ==============  ==============  ==============

The r8 column holds the live flag as well, which adds 2,048 registers. The gates
doubled the hold buffers, partly because the gates placed in the RTL are regular
Vt while the tree is SLVT, so their registers are clocked about 8 ps early at
FF. The slack check of a partial sign-off on the routed layout of g1 passed 42
of 42 items, with 1,023 clock-gating checks met (worst +78.0 ps setup at SS,
+26.7 ps hold at FF). The netlist check gives the share by unit on the final
netlist of r8: 87.0% to 90.5% in the lanes, 100% in the abort vector, 80.4% in
the register file (the lowest), and the dispatch and the clock and reset unit
are exempt with their reasons.

2.14 Electrical limits and the ECO stage (r7e, e1, e2)
------------------------------------------------------

The SDC of both modes now limits transition to 160 ps and fanout to 32
(Luque-ARS Specification, section 5.5). On layout r7, which was built without
them, OpenROAD found 1,511 pins over 160 ps at SS (285 of them scan-enable
inputs, whose nets the router's timer leaves out while ``scan_en`` is held by
case analysis) and 951 drivers over a fanout of 32. The ECO stage reads the
routed database, frees the test inputs for design repair, repairs slew,
capacitance and fanout with 12% of the slew limit in hand, then hold at FF to
10 ps and setup at SS to 30 ps, with unchanged cells locked, and routes the
changed nets incrementally. Its first run, on a copy of r7, is compared below.

=======================================  ==================  ==================
Figure (router's extraction)             r7 routed           r7e after ECO
=======================================  ==================  ==================
setup WNS / TNS at SS                    +47.4 / 0 ps        +32.7 / 0 ps
hold at FF                               +4.5 ps             +9.9 ps
slew / capacitance / fanout misses, SS   1,497 / 0 / 951     0 / 0 / 0
cells added / resized / moved            --                  4,810 / 1,767 / 31
nets rerouted, router violations         --                  11,544, 0
area                                     33,757 um2          34,043 um2
=======================================  ==================  ==================

Run e1 (sign-off's electrical check on r7e with a 10% margin) failed one pin by
0.5 ps, because sign-off's extraction read that net, about 100 um long over the
SRAM row, 12% slower than the router's::

    FAIL  electrical   17 of 19 items passed, 3487 s
            fail slew/func/SS: 1 pins over; worst hold18012/A 0.1605 ns (at most 0.16)

The margin was raised to 12%, and run e2 passed 19 of 19 items, with the worst
slew 152.2 ps at SS, the worst fanout exactly 32, and the worst load 9.64 of
23.04 fF. On layout r8 the ECO stage took 172 s in one round: 4,609 cells
added, 404 resized, 9,857 nets rerouted, setup unchanged at +47.8 ps and hold
from +4.7 to +9.8 ps at FF, with 1,261 slew misses at SS before it and none
after.

2.15 Second freeze (r8)
-----------------------

The RTL was frozen again at run r8, after the live flag (section 2.12), the
review of section 5 of the Luque-ARS Design Review and the clock gates. The
outline of the first freeze was kept. The synthesized cell area at scan size is
20,130.5 um2, a starting utilization of 53.4% of the free area, against 52.0%
at the first freeze. Synthesis gives 123,823 cells and 27,448 registers, and the
final netlist holds 160,346 instances with fill and taps. The units' sizes are
given in the Luque-ARS Specification, section 4.1.

Run fn6 ran the sign-off command's function checks on this RTL. Every check
passed, with ``event_rate`` 1.194 in the bench check's own run. Seven mutants
survived, four of the main draw and three of the control draw::

    PASS  mutants      2 of 2 items passed, 1340 s
    figures: bench_sweep_cycles=512 bench_event_rate=1.194 bench_abort_cycles=5

The own checks on r8 all pass: floorplan (starting utilization 0.534), read
wires (longest 117.7 um of 120 on the final layout, eastern shelf 0.436 placed
and 0.497 final of 0.52), netlist (SLVT 7.0% synthesized and 3.8% final, no
256x256, gated share by unit as in section 2.13), four-state reset on the RTL
and the synthesized netlist (4 of 4 cases, 1,735 checks, no fault) and scan
shift of the final netlist (16 of 16 chains of 1,715 or 1,716 registers). Each
``-fails`` twin found its bad case.

2.16 Whole sign-off runs (s6, s7)
---------------------------------

Run s6 was a whole run of layout r7 with ``--record``, started with the RTL of
the first freeze. Every check that ended passed, 22 of them with DRC, LVS, slack,
electrical, gate-level simulation and mutants among them, but it was stopped
after 3 h 16 min, while its routing check and its port census still ran, because
the machine's memory ran short with run s7 beside it. It left no record. Its
lines are in ``runs/signoff_s6.txt``.

Run s7 is the whole run of layout r8, the second freeze, with ``--record``, on
commit b10d46c, at four jobs, in 3 h 2 min. It passed 28 checks, the port census
(clocks, sdc, constrained, exceptions), DRC on 120 of 600 windows, LVS, routing,
slack, electrical and gate-level simulation among them, and wrote the first row
of ``runs/signoff.csv``. Its record check failed, because the pending row kept
for the first record was still listed once a record had been written. That row is
removed, so the next whole run is judged against the figures of s7. Its lines are
in ``runs/signoff_s7.txt``, and its figures are compared below with the earlier
whole and partial runs.

=============================  =============  =============  =============
Figure                         s2 (r2)        s5 (r7)        s7 (r8)
=============================  =============  =============  =============
setup slack, func, SS          +61.1 ps       +57.3 ps       +57.7 ps
hold slack, FF                 +4.1 ps        +6.3 ps        +9.0 ps
setup slack, shift, SS         +604 ps        +658.5 ps      +684.7 ps
electrical items               13 of 13       13 of 13       19 of 19
IR drop, worst rail            1.23%          --             1.21%
power at TT                    91.5 mW        --             64.6 mW
port census                    pass           not run        pass
DRC, LVS, routing              pass           not run        pass
=============================  =============  =============  =============

2.17 Third freeze: restarted channels and the abort path (rel1, fn7 to fn11, ev2, r9, r10)
------------------------------------------------------------------------------------------

Run rel1 was the first release run, ``make signoff SIGNOFF_FLAGS=--release`` in a
clean clone of commit cfaf75a with an empty build folder. Its layout came out equal
to r8 byte for byte in the DEF and netlists (the GDS differs in 1,242 bytes, all in
the time stamps of its library and cell records), and the eight checks that ended
passed (lock, design, size,
structure, bench, grid, coverage and equivalence). It was stopped 18 minutes into
the sign-off command, because a check of the Luque-ARS Interface against the RTL,
made while it ran, found two faults that the release could not carry.

LF-7. A channel of an aborted command that had been fenced and acknowledged, then
reported finished and started again on the same command, stayed in the lane's
fenced set. If the start was accepted after the acknowledgment and merged before
the command finished, the block completed the command with the channel running and
no further fence (Luque-ARS Interface, section 4.3). The reference model would have
reported it, but no run made such a restart. The first fix (run r9's RTL, commit
21f222e) marked the entry ``restarted`` after any start of the aborted command and
then skipped the acknowledged union, which fenced every channel again. Run fn7
failed four testbench runs on it, because a further fence then named channels that
were not gained::

    fail run/test=abort_id_and_races: BENCH FAIL further fence of tag 1151 (owner 0
    sqid 10 cid 0x0341 nsid 12) names 0x0084, but only 0x0080 started after the abort
    (section 4.3)

The entry now keeps a 16-bit started set of the channels gained since the last
fence was sent (Luque-ARS Specification, section 4.4). Run fn8 still failed
backpressure on a start of a channel already in the mask, which the interface does
not count as gained, so only channels new to the mask join the set. Run fn9 passed
12 of 12 with ``event_rate`` 1.158 (1.194 before).

LF-6. The fence unit skipped its merge stage only while its table was empty, so an
abort by tag that met another command's outstanding fence was transferred at edge 7
against the limit of 6 (Luque-ARS Specification, section 4.7). The fast path now
takes a free entry whenever the table does not hold the tag. The testbench's quiet
aborts had measured only tags still in flight in their lanes (5 edges). They now
measure three cases on three banks each, with a check of every one against 6 edges,
and ``FIGURE abort_cycles`` is the largest.

============================================  =========  ==========================
Quiet abort by tag                            r8 RTL     r10 RTL
============================================  =========  ==========================
tag in flight in its lane                     5          5
tag read from its bank                        6          6
read, another command's fence outstanding     7          6
============================================  =========  ==========================

The testbench gained three things with these fixes: 36 restarts in
``mutant_probe`` (after an abort by tag with one and with two channels, after a
preempt and after an abort by ID, 0 to 8 edges around the acknowledgment), on which
the RTL of r8 completes 28 commands with the channel running; the quiet aborts
above; and a flush at the end of every run, which completes every live command and
requires its completion on its owner port. The flush found a scratch lane that
loses one live entry in five runs that had passed without it, and it adds 12,416
cycles over the twelve runs. The seven fillers of one ``mutant_probe`` case that
had been left live, which had kept tag 1027 busy for a later case, are now
completed. Run fn10 failed ``mutant_probe`` on the reference model's further-fence
rule, because the model was not given a restart sent after the acknowledgment.
It now records such a start as gained, and the case's own check keeps the
obligation to fence it.

Run ev2 repeats the workload of ev1 on the RTL of fn9.

======  ==================  ==================
Seed    ev2 lowest          ev2 mean
======  ==================  ==================
1       1.114               1.246
2       1.264               1.319
3       1.074               1.201
4       1.202               1.271
5       1.091               1.237
6       1.116               1.230
7       1.216               1.311
8       1.078               1.236
======  ==================  ==================

Every sweep of every seed absorbs at least 1.074 events per cycle, against 1.081
in ev1.

The RTL was frozen a third time at run r10 (commit 11700f2 for the RTL). Synthesis
gives 124,289 cells and 27,576 registers (+466 and +128 against r8, the 16 bits of
the started set in each lane's registers), a starting utilization of 53.7% in the
outline of the first freeze. The router's figures after the ECO stage are setup
+56.8 ps at SS and hold +9.9 ps at FF (+5.0 ps before it), with no overflow and no
router violation, in 36,403 um2 (64%). Run r9, the layout of the first form of the
fix, reached +59.0 ps and +9.6 ps before it was superseded.
