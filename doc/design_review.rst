=======================
Luque-ARS Design Review
=======================

1. Review
=========

The plan of Luque-ARS was reviewed against its requirements by reading alone.
Nothing was simulated, synthesized or placed for the review. Concrete cases were
worked through step by step (area and pin counts against the floorplan, timing
budgets, the clock and power plans, and the design's own hazards), and only faults
that a failing case shows are listed. The plan was reviewed once as first written
(DR-1 to DR-11) and once more after those fixes (SR-1 to SR-6). The live-flag
change of the second freeze was reviewed before its RTL (LR-1 to LR-8), and the
epoch rule of release 1.1 before its ECO (ER-1 to ER-5), and the divider rule of
release 1.3 twice before its layout (DV-1 to DV-4, and DV-5 to DV-10 on the
form that fixed DV-1), and the ordering rules of release 1.4 after their first RTL
form (RV-1 to RV-8).

Each row gives the failing case, its severity, the fix or the reason for none, and
the testbench run, protocol model or flow run that covers it. Section numbers in
the fixes refer to the Luque-ARS Specification, which describes the block as fixed.
The status column names what has covered the row so far. A function run (``fn2``,
``fn5`` or ``fn6``) is named where every named testbench run passed in the sign-off
command's bench check of that run, and a layout run (``r3`` to ``r8``) where that
layout and the own checks named in the row passed on it. ``s7`` names the whole
sign-off run of layout r8, and ``rel3`` the release run of layout r10. ``part`` marks a row whose testbench runs passed but
another named check (a protocol model, the four-state simulation, the crossing check
or a floorplan run) has not been run on the design as it stands, ``open`` a row that
nothing has covered yet, and ``done`` a wording fix. Every testbench run named below
passed again on the RTL of the third freeze, in the bench check of the release run
rel3 (Luque-ARS Runs). Section 10 lists what each ``part`` and ``open`` row still
lacks.

2. Plan as First Written
========================

The findings on the plan as first written are listed below.

=====  ==========================================  ========  ============================================  ============================  =======
ID     Failing case                                Severity  Fix, or reason for none                       Covered by                    Status
=====  ==========================================  ========  ============================================  ============================  =======
DR-1   Every sweep match was a lane update. A      serious   The comparators set A in the abort vector,    workload (``sweep_cycles``,   fn2
       controller reset with 1,024 live tags of              held in flip-flops, and take no lane slot.    ``event_rate``), ctrl_reset
       one port needs about 218 updates per bank             Matches go to a 32-entry match FIFO that the
       against the 128 that a 512-cycle sweep                fence unit drains at one fence per cycle,
       leaves, so the sweep stretches to about               and acknowledgments are collected in the
       1,707 cycles or the events get no slot.               fence unit. A sweep takes 512 cycles for any
       The 1,024 fences also need 1,024 cycles of            number of matches (SR-6). One fence per row
       the fence link.                                       with an eight-tag mask is not used, because
                                                             the 32-bit fence would then have no room for
                                                             the epoch of DR-5.

DR-2   Two updates for one tag arrive two cycles   serious   A merge in or after the write cycle marks     abort_id_and_races (two to    part
       apart. The second merges at the write                 the in-flight state dirty, and the tag stays  four flash events on one tag
       edge, the state leaves flight, and the                in flight until a write holds every merged    1, 2 and 3 cycles apart, in
       second change is never written. A lost                update (section 4.4).                         and out of a sweep),
       update leaves the tag live, so a later                                                              models/lane_pipeline.m
       sweep aborts a finished command and a
       second completion is posted.

DR-3   The fence link stalls and a lane holds an   serious   An entry joins the posting order only when    backpressure (this sequence   part
       abort. A transfer completion for the same             its lane answers, so a waiting lookup never   with a no-progress
       bank becomes the buffer head and waits for            holds the head. A made completion takes an    watchdog), models/messages.m
       its lookup behind that lane, 255 other                entry only when it is made. Accepted
       completions fill the buffer, and the lane             transfer completions are given entries
       then needs an entry for the abort's                   first, and ``cin_ready`` is high only while
       completion. Nothing posts, with both host             more than eight entries beyond the accepted
       ports ready.                                          ones are free (section 4.9).

DR-4   The fence queue is full, a lane holds an    serious   Acknowledgments go to the fence unit's        slow_sequencer,               part
       abort that waits for it, the bank queue is            64-entry table and never through a lane, so   models/messages.m
       full, and dispatch holds an acknowledgment            ``fn_ack_ready`` depends only on reset and
       for that bank, so ``fn_ack_ready`` is low             initialization. An abort by tag starts only
       for every sequencer. A sequencer that                 with a fence credit. Fence-done and service
       keeps a fence until its acknowledgment is             updates use side slots that are served while
       taken holds ``fn_req_ready`` low, and                 the queue head waits (section 4.4).
       nothing drains.

DR-5   Tag 100 has a fence outstanding on          serious   Every fence and acknowledgment carries a      core_reset,                   part
       channels 2 and 3 when the core resets. The            2-bit epoch, which advances at each core      models/messages.m
       tag is reused and aborted on channels 3               reset and is cleared only when both resets
       and 5, the old channel 3 acknowledgment               are asserted. Acknowledgments of another
       arrives late and clears bit 3, and the                epoch, and lookups and events for empty
       aborted completion posts before channel 3             entries, are dropped and counted (section
       has fenced the new command. A transfer                4.8).
       completion from before the reset finds an
       empty entry whose reset owner is port 0
       and is posted to port 0.

DR-6   The abort of tag T reads the channel mask   serious   After the fences are acknowledged, the        abort_id_and_races (flash     part
       {3}, and the event that starts channel 7              lane's service compares the mask with the     event 1, 5 and 50 cycles
       merges one cycle later. The one fence                 fenced union and fences the channels gained   after the abort),
       covers channel 3 only. Once it is                     since, with the union as prior channels,      models/messages.m
       acknowledged the command looks finished               before it makes the completion (section
       while channel 7 still runs it.                        4.6).

DR-7   With the divider cleared under both         moderate  The divider holds its gate open while both    both_resets, check-reset      r8
       resets, the gate enable is constant and               resets are asserted, so ``clk_cfg`` runs at   (four-state, RTL and
       the configuration registers see no edge               the ``clk_core`` rate. Ready and valid        synthesized netlist)
       during their synchronous reset. The                   outputs are gated asynchronously only while
       AXI4-Lite ready and valid outputs are                 both reset inputs are low. A reset of one
       unknown or stale at power-up, so the port             domain alone lowers them synchronously
       can accept a write while in reset.                    (SR-5, section 2.2).

DR-8   Read literally, two lane slots apart gives  moderate  An update takes a read slot and the next      workload (``event_rate``)     fn2
       six cycles per update during a sweep, 1.33            free write slot, four cycles during a sweep
       updates per cycle, below the offered load.            and three outside one, so the banks complete
       Outside a sweep the same schedule gives               2.0 and 2.67 updates per cycle (sections 4.3
       2.67, not twice the sweep figure.                     and 5.1).

DR-9   With halos on every side the macro row is   moderate  Macros touch back to back where they have no  floorplan run at the first    part
       194.5 to 210.5 um long, against about 197             pins, so the row is 178.5 um long. The        synthesis's A with the
       um that the derived width leaves beside               outline derivation checks that the west       flow's illegal-macro check,
       the west strip.                                       strip, row and east strip fit the width,      and at 6,200 um2, where the
                                                             which holds while A is at least about 8,200   width check must fail (209
                                                             um2 (section 6.1).                            um)

DR-10  The shelf between the row and the keep-out  moderate  The fence unit is placed in the east strip    check-read-wires (111 to      r8
       could hold the fence unit only at about               next to the fence pins. Placement fences the  118 um, eastern shelf at
       73% density, and the eastern pair's read              first read registers of every bank pair in a  0.50 on the final layout)
       pins were up to 117 um from the nearest               12 um band above the row, and no read wire
       lane site west of the keep-out.                       is longer than 120 um (section 6.3).

DR-11  At one pin in eight M4 tracks the 392 host  moderate  Pins are placed one in six tracks (0.288      floorplan run (pin            r8
       pins need 150.5 um, more than the west                um), so the host pins take 113 um and the     placement), CI floorplan
       edge of about 150 um.                                 completion-in pins 37 um (section 6.4).       check of pin count, spacing
                                                                                                           and edge
=====  ==========================================  ========  ============================================  ============================  =======

3. Plan after the First Fixes
=============================

The findings on the plan after the fixes above are listed below. SR-2, SR-3, SR-5
and SR-6 change the fixes of DR-3, DR-4, DR-7 and DR-1, and those rows give the
block as it now stands.

=====  ==========================================  ========  ============================================  ============================  =======
ID     Failing case                                Severity  Fix, or reason for none                       Covered by                    Status
=====  ==========================================  ========  ============================================  ============================  =======
SR-1   Tag T is in flight in its lane when the     serious   Sweep bypass. In the compare cycle the lane   abort_id_and_races            part
       sweep reads T's row, so the sweep compares            shows the sweep its in-flight state instead   (completion and flash events
       an older SRAM word. If the lane has just              of the SRAM word. The hit carries a flag      on a matching tag during a
       completed T, the sweep matches the old                that is clear when the lane has already       sweep),
       live entry and T gets a second completion.            aborted the tag, and the lane forwards its    models/lane_pipeline.m
       If the lane has just added a channel, the             own hit into a read of the same tag (section
       fence misses it.                                      4.5).

SR-2   Host port 0 stops taking completions and    serious   An abort reserves nothing, and its            host_stall,                   part
       the buffer fills. Port 0 then sends nine              completion takes an entry only when it is     models/messages.m
       aborts by tag and a controller reset. Each            made. Accepted transfer completions are
       abort reserves an entry when it is                    given entries first, and ``cin_ready`` keeps
       decoded, the ninth waits for one, and the             eight entries beyond them free, so lookups
       controller reset behind it is never                   keep moving and the host port's requests
       decoded, so nothing frees the buffer.                 decode in order. The drop window opens when
                                                             the controller reset is decoded and marks
                                                             port 0's resolved entries to be dropped,
                                                             which frees the buffer (section 4.9).

SR-3   A completion's lookup is served from the    serious   Lookups are ordinary queue updates. A         host_stall,                   part
       lane's response slot while the queue head             completion gets its sequence number when      models/messages.m
       waits for a fence credit. It overtakes the            ``cin_`` accepts it, and dispatch moves the
       fetch event of its own command, finds the             updates of one bank in sequence order, so a
       entry empty and is dropped, and the later             lookup never passes an earlier event. Only
       fetch leaves a live entry for a finished              fence-done and service updates, which no
       command.                                              link orders, use side slots (section 4.10).

SR-4   The fetch event of a matching command is    serious   Sweep tail. The key stays active until every  host_stall,                   part
       still in the fetch FIFO or a lane queue               fetch event accepted before the last row      models/messages.m
       when the last row has been compared. Its              read has been dispatched and every lane
       row has been passed and the key check has             queue entry pushed up to then has been
       ended, so the command escapes the abort               written. ``STATUS.SWEEP_BUSY`` falls only
       although it was accepted in time.                     then (section 4.5).

SR-5   A reset of one domain, asserted             serious   A reset of one domain alone is synchronized   core_reset, cfg_reset,        s7
       asynchronously, changes register outputs              in both directions by two registers of its    both_resets, clock-domain
       and the ready and valid gating at any                 domain. Assertion is asynchronous only at     crossing check in sign-off
       time. Registers of the other domain and               power-on, when both inputs are low and both
       the link partners can see the change                  domains are reset together. The ready and
       inside their setup window, and the                    valid gating of DR-7 therefore acts
       configuration synchronizer's output can               asynchronously only while both resets are
       change at any point of a ``clk_core``                 low (section 2.2).
       cycle.

SR-6   A controller reset matches 400 commands of  moderate  The sweep never pauses. A match that finds    slow_sequencer (400 tags of   part
       four channels each. Acknowledgments return            the FIFO full sets the tag's service bit,     four channels), ctrl_reset,
       at one per cycle, so once the 64-entry                and the lane sends its fence later through    models/messages.m
       table is full the fence unit takes one                its fence slot. The sweep takes 512 cycles
       fence per four cycles, the 32-entry FIFO              for any number of matches, and the fences
       fills and the sweep pauses. The sweep                 follow at the acknowledgment link's rate,
       takes about (400 - 64 - 32) x 4 = 1,216               about 1,600 cycles in this case (sections
       cycles, well beyond 512, with far fewer               4.6 and 5.2).
       than the 540 matches at which the fence
       link was expected to limit it.
=====  ==========================================  ========  ============================================  ============================  =======

4. Later Findings
=================

The findings below came from reasoning about the decided design, from the
testbench and from the protocol models, after the review. LF-6 came from reading
the RTL of the second freeze against the abort path of the Luque-ARS
Specification, section 4.7, and LF-7 and LF-8 from reading it against the
Luque-ARS Interface. The models found LF-1
too, as ``ORDERED_FINISH``, and the testbench's directed cases found LF-5.

=====  ==========================================  ========  ============================================  ============================  =======
ID     Failing case                                Severity  Fix, or reason for none                       Covered by                    Status
=====  ==========================================  ========  ============================================  ============================  =======
LF-1   A channel-start event for an aborted        serious   In the merge of a fence done or a service,    models/messages.m             fn5
       command is accepted before the last                   the lane looks for a channel start of the     (``ORDERED_FINISH``),
       acknowledgment but waits in a queue. The              same tag in the flash link's pin register     model_cases
       fence-done update passes it, finds every              and queue and in its own queue. If one        (``ORDERED_FINISH``)
       channel fenced and makes the completion,              waits, the fence done sets the service bit
       and the channel is never fenced.                      instead of finishing, and the service sets
                                                             its bit again. The service after the start
                                                             has merged fences the new channel before the
                                                             completion is made. After such a retry the
                                                             next queue update goes ahead of the service
                                                             slot, so repeated services cannot hold back
                                                             the start. Starts accepted up to the cycle
                                                             of the finish are seen. Other updates cannot
                                                             add a channel and are not waited for.

LF-2   A transfer completion of an aborted         minor     A lookup that finds L clear and A set meets   abort_id_and_races (24        fn6
       command, accepted before its last                     a command that the block aborted and          cases, DROPPED_LOOKUPS must
       acknowledgment, reaches its tag after the             finished, and is dropped silently (Luque-ARS  not rise; a tag never
       fence-done update has made the block's                Specification, section 4.4; Luque-ARS         fetched and one completed
       completion and emptied the entry. It is               Interface, section 4.4).                      normally still count),
       counted in ``DROPPED_LOOKUPS`` instead of                                                           cfg_reset, both_resets,
       being dropped silently.                                                                             backpressure

LF-3   The protocol models found that a sweep      moderate  The lane follows rule 3. A tag that merges    models/lane_pipeline.m        open
       hit must not abort a command that a merge             or is written in its compare cycle gives no   (``HIT_RULE`` 3), cfg_reset,
       of the same compare cycle completes, and              new hit, and the key check of that write or   abort_id_and_races,
       that a key check must not judge a write               of the next one aborts it. The lane does not  slow_sequencer. The key
       whose cycle also merges an update.                    skip the key check on a write whose cycle     check ahead of the merge is
                                                             also merges. Its check judges the written     not modelled (section 5).
                                                             state ahead of that merge, and the merge
                                                             sees the abort, so a lookup merged there is
                                                             dropped instead of posted. A skip would let
                                                             the sweep tail end before the repeated
                                                             write, because the tail counts the queue
                                                             updates of a write as retired even when
                                                             another update merges in its cycle.

LF-4   The epoch repeats after four core resets,   minor     The interface now bounds an acknowledgment's  models/messages.m             open
       and returns to 0 at power-on while the                delay to three core resets and asks that the  (``SEQUENCERS_RESET``,
       sequencers may keep old fences, so a late             sequencers be reset with the block at         ``epoch_wrap``)
       acknowledgment can look current.                      power-on (Luque-ARS Interface, section 5.3).

LF-5   A controller reset waits in its host port   moderate  The host port reports a waiting controller    model_cases                   fn5
       behind a full sweep queue. Completions for            reset, and ``STATUS.DROP_Pn`` shows it with   (``WINDOW_AT_PORT``)
       its port are already dropped, but                     the sweep engine's window, from the edge
       ``STATUS.DROP_Pn`` stays clear until the              after the port accepts the request
       sweep queue takes the request (Luque-ARS              (Luque-ARS Interface, section 5.4).
       Interface, section 5.4).

LF-6   An abort by tag in a quiet block arrives    moderate  The fence unit's fast path takes a free       quiet aborts of the           r10
       while a fence of another command still                entry whenever the table does not hold the    workload run (tag in flight,
       waits in the fence table for its                      request's tag, not only when the table is     tag read from its bank, and
       acknowledgments. The fence unit then looks            empty, so the fence is transferred at edge 6  read with another fence
       the tag up in the table, and the fence is             (Luque-ARS Specification, section 4.7).       outstanding), each checked
       transferred 7 edges after the request,                Only a tag that the table still holds takes   against 6 edges
       against a limit of 6. The testbench's                 the merge stage.
       quiet aborts hit tags still in flight in
       their lanes, so ``abort_cycles`` (5)
       measures neither this case nor the 6-edge
       path with an SRAM read.

LF-7   A channel of an aborted command is fenced   serious   A channel start that adds a channel to the    mutant_probe (36 restarts     r10
       and acknowledged, reported finished, and              mask of an aborted command takes it out of    after an abort by tag, a
       started again on the same command. The                the fenced set and into a started set, the    preempt and an abort by ID,
       start is accepted after the acknowledgment            fence done leaves the started channels out    0 to 8 edges after the
       and merges before the command finishes.               of the acknowledged union, and the service    acknowledgment); the RTL of
       The channel stays in the lane's fenced                fences them again (Luque-ARS Specification,   r8 completes 28 of the 36
       set, so the command completes with the                section 4.4).                                 with the channel running
       channel running and no further fence
       (Luque-ARS Interface, section 4.3).

LF-8   ``rst_core_n`` falls less than two          minor     Release 1.1, an ECO on layout r10: a third    both_resets (28 overlap       erec2
       ``clk_core`` cycles after ``rst_cfg_n``               synchronizer set by ``por_n`` clears the      cases, failing on the
       rises. The block takes both resets as                 epoch, so only both inputs low together       released RTL at A k = +1),
       asserted together and returns the epoch to            return it to 0, and such a core reset         models/messages.m
       0, so a late acknowledgment of a fence of             advances it (Luque-ARS Specification,         (``msg_overlap``,
       the last epoch 0 can look current if the              section 2.2; Luque-ARS Interface, sections    ``old_overlap``)
       sequencers were not reset.                            2.2 and 5.3). Release 1.0 keeps the rule
                                                             that the sequencers be reset for it too.
=====  ==========================================  ========  ============================================  ============================  =======

5. Review of the Live Flag
==========================

The live-flag change of the Luque-ARS Specification, sections 4.2 to 4.5 and 5.1,
was reviewed before its RTL was written, from the requirements and the
specification alone, by working concrete cases cycle by cycle. The findings are
listed below. LR-1, LR-3 and LR-6 lie in parts of the design that the change did
not touch. Status ``fn6`` names the function run on the RTL of the second freeze.

=====  ==========================================  ========  ============================================  ============================  =======
ID     Failing case                                Severity  Fix, or reason for none                       Covered by                    Status
=====  ==========================================  ========  ============================================  ============================  =======
LR-1   A command of port N is aborted by tag and   major     A made completion of port N that the orderer  ctrl_reset (40 commands,      fn6
       fenced, and port N then sends a controller            takes while port N's window is open is        acknowledgments from -20 to
       reset. The acknowledgments return before              dropped without taking a buffer entry         +11 cycles around the row's
       the sweep reaches the tag's row, so the               (Luque-ARS Specification, section 4.9). The   read, hosts flowing and
       fence done finishes it with D clear, and              orderer of the first freeze already dropped   stalled), orderer assertion
       its made completion could be posted inside            it, but only at the posting head after
       the drop window (Luque-ARS Interface,                 writing it.
       section 5.4).

LR-2   The word of a retired command keeps         major     fence_seen is a stored field, and the fetch   abort_id_and_races (24 tags,  fn6
       fence_seen = 1. A new command on the tag              writes it clear with the new entry (Luque-    aborted by key check, by
       with an empty mask is aborted and served,             ARS Specification, sections 4.2 and 4.4).     compare and by tag), lane
       and the service finds the stale flag and                                                            assertion a_fresh_entry
       finishes it without a fence.

LR-3   A matching fetch accepted after the last    major     None needed in the RTL: after SWEEP_BUSY      host_stall (fetch queued at   fn6
       row read, while SWEEP_BUSY is still high,             falls the key stays active while dispatch     the sweep's end, SR-4)
       could be written after the key falls and              holds later fetches and the earlier ones
       never be aborted.                                     retire. The rule was missing from the
                                                             specification and is now in section 4.5.

LR-4   A merge that writes nothing, such as a      moderate  Every merge in the tag's own compare cycle    mutant_probe (25 commands,    fn6
       dropped abort by tag, lands in the compare            marks the state dirty, so its write is key-   wrong-cid aborts from -12 to
       cycle of a live matching tag. The hit is              checked (Luque-ARS Specification, section     +12 cycles around the row's
       not new, and no write follows to key-check            4.4).                                         read), lane assertions
       the state, so the sweep misses it.                                                                  a_owed_kept and
                                                                                                           a_owed_checked

LR-5   A lookup merges in the write cycle of a     moderate  A queue update that marks the state dirty     mutant_probe (four sweeps     fn6
       dirty state. It writes nothing, so no                 retires with its write, and any other one     with updates and completions
       later write retires it, and the tail waits            edge after it is applied (Luque-ARS           on rows 250 to 255, then a
       for ever.                                             Specification, section 4.5).                  fifth), lane assertion
                                                                                                           a_retire_count

LR-6   The pairwise rule of section 4.10 (older    moderate  Wording. Dispatch ranks from the oldest       the RTL's in_flight_32        fn6
       when the difference is 1 to 31) disagrees             outstanding number. The sources hold at most  assertion in every bench run
       with the ranking from the oldest number,              25 numbered updates, so the newest stays
       and the 7-number margin of section 5.3 did            within 47 of the oldest, and the margin is
       not follow.                                           16 numbers (sections 4.10 and 5.3).

LR-7   The 2,048 flip-flops of L are not in the    moderate  The outline of the first freeze stays, and    floorplan report, make        r8
       area of the outline, so the starting                  the starting utilization of the second        check-floorplan
       utilization in the fixed outline rises                freeze is reported by the floorplan (Luque-
       above 52%.                                            ARS Specification, section 6.1).

LR-8   Section 4.3 gave a fetch on a tag with L    minor     Wording corrected in sections 4.3, 4.5 and    reading                       done
       clear as writing nothing, 5.1 gave 8.0                5.1.
       lane slots outside a sweep, and 4.5
       compared the word's valid bit.
=====  ==========================================  ========  ============================================  ============================  =======

6. Review of the Epoch Rule
===========================

The epoch rule of release 1.1 (Luque-ARS Specification, section 2.2, and Luque-ARS
Interface, sections 2.2 and 5.3) was reviewed before its RTL was written, from the
requirements and those two documents alone. The reviewer worked power-on with and
without a running clock, each reset alone, the overlaps of the two resets at every
offset from -3 to +3 ``clk_core`` cycles in both orders and at both ``clk_cfg``
phases, a reset during an outstanding fence with a late acknowledgment, and the
four-state start, edge by edge. Every whole-cycle overlap gives the epoch that the
rule states. The findings are listed below. ER-2, ER-3 and ER-4 lie in parts that
release 1.0 already had. Status ``erec2`` names the ECO's whole sign-off run with
``--record`` and ``eco2`` its layout run (Luque-ARS Runs, section 3). ER-3 was
fixed by release 1.3, and ``drec1`` names that release's whole sign-off run with
``--record``, which its release run drel1 repeated (Luque-ARS Runs,
section 5).

=====  ==========================================  ========  ============================================  ============================  =======
ID     Failing case                                Severity  Fix, or reason for none                       Covered by                    Status
=====  ==========================================  ========  ============================================  ============================  =======
ER-1   ``rst_cfg_n`` rises and ``rst_core_n``      moderate  ``core_reset_seen`` loads ``rst`` OR          reset_overlap cases at k = 0  erec2
       falls 200 ps later. Unequal pin-to-gate               ``power_on``, so a power-on counts as a       in both_resets (either
       delays make ``por_n`` dip, which sets the             seen core reset and such a glitch leaves the  outcome, checked for
       power-on synchronizer, and the epoch                  epoch at 0 or one step on. The interface      consistency); skew of the
       returns to 0 with no sequencer reset. A               guarantees the outcome only for inputs at     two reset paths to the OR
       shorter dip that sets only that                       least one ``clk_core`` period apart, and      gate from the ECO's timing
       synchronizer could leave the epoch at its             asks for a sequencer reset otherwise          report
       old value.                                            (Luque-ARS Interface, sections 2.2 and 5.3).

ER-2   The specification lets ready and valid      moderate  None in the RTL, which ANDs every ready and   core_reset, cfg_reset         done
       outputs fall one edge after the reset                 valid output with ``por_n`` and with the
       takes effect, because they are ANDed with             inverse of its domain's synchronized reset.
       ``por_n`` only.                                       The specification, section 2.2, now says
                                                             so.

ER-3   At the end of a power-on, and wherever      moderate  Release 1.3 (Luque-ARS Specification,         cfg_clock testbench: fails    drec1
       ``cfg_rst`` falls in a cycle where ``rst``            section 2.4) holds the gate on                on the released RTL (run
       is also high, ``clk_cfg`` rises on two                ``power_on_seen`` AND ``cfg_rst`` and keeps   cc1), passes on the patched
       consecutive ``clk_core`` edges, but the               ``cfg_rst`` high while ``power_on_seen`` is   RTL and the ECO's netlists
       paths from ``u_cfg_sync`` are timed                   high, so the configuration reset ends on a    (runs cc2, own2, drec1)
       against 2.352 ns. In layout eco2, 172                 divided edge (section 8). Releases 1.0 to
       endpoints of ``u_cfg_regs`` (counters,                1.2 are unchanged, and their integration
       ``status[0]``, counter gate enables) miss             notes still ask that ``rst_cfg_n`` rise at
       one ``clk_core`` period at SS, the worst              least one ``clk_core`` period after
       by 566.2 ps, so they can leave reset one              ``rst_core_n`` at a power-on, which avoids
       ``clk_cfg`` edge apart.                               the two edges.

ER-4   Four-state start with no clock edge         minor     The interface asks that both inputs stay      check-reset (power-on with    done
       during power-on: ``divide_enable`` is                 low over at least two ``clk_core`` edges      the clock running)
       unknown, so ``clk_cfg`` and the                       for a power-on (section 2.2).
       configuration synchronizer can stay
       unknown.

ER-5   The specification still counts two          minor     Sections 4.1, 7.1 and 7.3 now count three     none needed                   done
       synchronizers, four non-scan registers                synchronizers, six non-scan registers and
       and eight registers in                                ten registers for release 1.1.
       ``u_clock_reset``.
=====  ==========================================  ========  ============================================  ============================  =======

The reviewer also found the wording unclear in places, which is corrected: the
epoch's advance in the specification, section 2.2, the end of the clearing at a
power-on, and the number of core resets that an acknowledgment may wait for
(Luque-ARS Interface, section 5.3).

7. Review of the Recovery Plan
==============================

The recovery plan of release 1.2 (Luque-ARS Specification, sections 5.6, 7.1 and
7.5) was reviewed before its layout runs were judged, from the requirements and the
specification's clocking, timing, floorplan, scan, clock-gate and clock-tree
sections alone. The reviewer worked the chains' ends at the north edge, chain
balance, shift hold in both modes at SS and FF, a register that moves between
leaves, the SRAM paths with typical-only views, the floorplan check, the
test-pattern hand-off and the margins' basis. No case was found fully sound, and the
findings are listed below. Run names are those of the Luque-ARS Runs, section 4.

=====  ==========================================  ========  ============================================  ============================  =======
ID     Failing case                                Severity  Fix, or reason for none                       Covered by                    Status
=====  ==========================================  ========  ============================================  ============================  =======
RR-1   Chains of strips far from the scan pins     moderate  None in release 1.2, whose pins stay as       port wires measured on h4;    open
       start and end far from them, and nothing              released. All 32 scan pins stand between      shift timing of the port
       bounds the port wire.                                 x = 166 and 175 um, and on layout h4 the      hops in sign-off
                                                             first and last registers lie 6 to 180 um
                                                             from their pins. The hops are timed in the
                                                             shift mode at 10 ns.

RR-2   The specification said the chains keep      minor     Section 7.1 now says the strips and halves    check-scan (16 chains of      done
       their strips and halves, but the cut by               are cut again by count, so their edges move   1,723 or 1,724 on h4)
       leaf order moves the edges.                           by up to one leaf.

RR-3   Hold is signed off at SS and FF, but every  high      The flow repairs hold at FF, where it binds.  sign-off slack at SS and FF   done
       hold figure of the plan was measured at               Sign-off times hold at every corner in both   in both modes (hs2: 42 of
       FF.                                                   modes.                                        42)

RR-4   The 4 ps margin of the ECO stage is a       moderate  The ECO stage's second round repairs any end  sign-off hold slack (hs2:     done
       sample maximum of 2,000 endpoints of                  still below zero on the extracted wires, and  +2.6 ps at FF, an SRAM
       another layout, and the plan says nothing             a miss at sign-off would stand in             input)
       of a miss at sign-off.                                ``signoff/pending`` or go to a scripted ECO
                                                             round. Over every endpoint within 50 ps of
                                                             the worst, d reached 7.6 ps (run sc1).

RR-5   A later step can move a register to         moderate  The flow re-parents no register after the     same-leaf hops on h4: 25,458  done
       another leaf, and nothing checks the order            stitch. The count of same-leaf hops is        at the stitch and in the
       afterwards.                                           measured on the final layout.                 final layout

RR-6   The write and address paths pay for the     moderate  Section 7.2 now points at section 7.5. The    sign-off setup at SS (hs2:    done
       earlier SRAM clock, and their margin is               paths are timed by sign-off like any other.   +78.7 ps worst of all
       not stated. Section 7.2 contradicted 7.5.                                                           paths)

RR-7   The SRAM's 10% derate may apply to its      minor     The SDC derates the macro's delays, not its   sign-off hold at the SRAM     done
       hold check too, and the counts are not                checks, so its hold stays 50 ps. The counts   inputs (hs2)
       marked as estimates.                                  are now marked as estimates.

RR-8   CI checks the chains of the first stitch    moderate  make signoff flushes every chain of the       check-scan on the final       open
       only.                                                 final netlist. CI stops at global placement   netlist
                                                             and keeps checking the first stitch.

RR-9   The shelf limit is measured over 90 to      minor     None: the read-wire check of release 1.0 is   check-read-wires              open
       105 um, the fence is 12 um deep.                      kept as it is.

RR-10  A test tool needs polarity, ports,          moderate  The hand-off adds ``luque_ars_scan.stil``     check-scan (shift through     done
       lengths, shift settings and procedures,               with every inversion, the shift timing and    every chain of the final
       not only the order.                                   the load procedure. The shift mode now        netlist from the tables)
                                                             times ``scan_en`` into every SE pin from the
                                                             tester (Luque-ARS Integration Notes,
                                                             section 8).

RR-11  The hold buffers are xp cells under a       moderate  Section 5.6 gives the reason (most delay      h4: 0 router violations;      done
       stock don't-use rule, tried only on a                 for their area). Layout h4 uses 737 of them,  DRC, LVS and antennas in the
       placed layout.                                        routed with no violation.                     whole sign-off

RR-12  Fewer buffers raise the SLVT share.         minor     None needed: the share of the final netlist   check-netlist on h4           done
                                                             is 3.2% in r10 and in h4 (3.5% in h2),
                                                             against the limit of 32%.

RR-13  The scan ports' delays are not stated.      minor     The shift mode's SDC gives the tester 3 ns    sign-off shift timing (hs2)   done
                                                             of the 10 ns period each way.
=====  ==========================================  ========  ============================================  ============================  =======

8. Review of the Divider Rule
=============================

The divider rule of release 1.3 (Luque-ARS Specification, section 2.4, and
Luque-ARS Interface, sections 2.1 and 2.2) was reviewed before its RTL was
written, from the requirements, those sections and the failing case: the
``clk_cfg`` edge testbench and its failures on the released RTL (run cc1). The
reviewed form held the divider's gate on the edges that found ``power_on`` and
``cfg_rst`` both high, and fed ``power_on`` into the request of ``u_cfg_sync``.
The reviewer worked, edge by edge, the power-on with both inputs released
together and in either order at -3 to +3 ``clk_core`` cycles, each reset alone,
the 28 overlap cases, a core reset within two cycles after ``rst_cfg_n`` rises,
dips of ``por_n``, the synchronizers' asynchronous set, the gate's latch,
``test_mode`` and the epoch logic that shares the synchronizers. Its findings are
DV-1 to DV-4. The form that fixed DV-1 with a single register ``power_on_seen``
was then reviewed a second time in the same way, by a second reviewer with the
requirements, the changed sections, the patch and the failing case, which gave
DV-5 to DV-10. The final form, with the synchronizer ``u_seen_sync``, is the fix
of DV-5. Run names are those of the Luque-ARS Runs, section 5.

=====  ==========================================  ========  ============================================  ============================  =======
ID     Failing case                                Severity  Fix, or reason for none                       Covered by                    Status
=====  ==========================================  ========  ============================================  ============================  =======
DV-1   In the reviewed form, a dip of ``por_n``    moderate  ``power_on_seen``, which follows              cfg_clock cases               cc2
       that sets ``u_power_sync`` alone after the            ``power_on`` two ``clk_core`` edges later,    dip_power_after_edge and
       first stage of ``u_cfg_sync`` has loaded 0            drives both terms and holds the second        dip_power_core at both
       raises ``power_on`` between two edges. On             register of ``u_cfg_sync`` (section 2.4).     phases, which the reviewed
       the next ``clk_cfg`` edge ``cfg_rst``                 Both terms see its rise on the same edge. A   form fails (run cv1)
       falls while the gate is held by                       form that held the second register with
       ``power_on``, so ``clk_cfg`` rises again              ``power_on`` itself passed the testbench but
       one ``clk_core`` period later on an edge              failed the sign-off crossing check, since a
       that finds ``cfg_rst`` low.                           signal with an asynchronous set then fed a
                                                             synchronizer's second register (ECO layout
                                                             run d2).

DV-2   The changed sections said that a            minor     Section 2.4 now says that such a glitch       cfg_clock dip cases           done
       ``por_n`` glitch leaves the divider                   acts on the divider as a power-on, that
       running, while one that sets                          ``clk_cfg`` can move by one ``clk_core``
       ``u_power_sync`` holds the gate and can               period, and that the configuration domain
       move the phase of ``clk_cfg``.                        goes through a synchronous reset.

DV-3   The changed sections did not bound          minor     Section 2.4 gives them edge by edge from      cfg_clock power_on cases      done
       exactly the edges on which ``clk_cfg``                edge 1, the first edge at which               at offsets -3 to +3
       runs at the ``clk_core`` rate at a                    ``u_power_sync`` takes the end of the
       power-on.                                             power-on.

DV-4   ``por_n`` rising inside the synchronizers'  minor     Section 2.4 says that every edge number is    cfg_clock cases               done
       recovery time moves every edge of the                 then one higher; the rule holds on either     together_before_edge and
       power-on one edge later, so the stated                edge.                                         together_after_edge
       numbers are not exact.

DV-5   In the single-register form,                moderate  ``power_on_seen`` is the output of a          sign-off crossing check       e2
       ``power_on_seen`` samples ``power_on``,               two-register synchronizer, ``u_seen_sync``    (run e2); cfg_clock cases
       which a glitch of ``por_n`` sets at once.             on ``clk_core`` behind the ``reset_sync``     (run cc2). A metastable
       Its rise can fall inside the register's               wrapper, and both terms read its second       first stage is not
       setup window, and a metastable output can             register (section 2.4).                       simulated.
       be read as 1 by the gate's hold term and
       as 0 by the second register of
       ``u_cfg_sync``. Forcing the two terms
       apart in the testbench then gives two
       ``clk_cfg`` edges one period apart with
       ``cfg_rst`` low at the second.

DV-6   At a power-on with ``rst_cfg_n`` rising     minor     None in the RTL. Section 2.4 states it, and   divider timing report of      done
       between edges 3 and 4, the path from the              the path has 1,011.2 ps of setup slack at     layout d6
       first register of ``u_cfg_sync`` to its               one period at SS on the ECO's layout, so
       second has one ``clk_core`` period, while             the SDC keeps its two-period timing.
       sign-off times it over two, as at every
       power-on of releases 1.0 to 1.2.

DV-7   In the single-register form, with           minor     In the final form ``power_on_seen`` rises     reasoning only; no case       open
       ``rst_cfg_n`` falling as ``rst_core_n``               two ``clk_core`` edges after the set and      drives it
       rises and a dip of ``por_n`` that sets                holds only the second register, so the
       ``u_power_sync`` alone, ``cfg_rst`` rose              reset takes effect no earlier than the
       one ``clk_cfg`` edge before a                         request would (section 2.4).
       configuration reset requested at the
       same time would, against section 2.4.

DV-8   Section 2.4 said that ``clk_cfg`` rises at  minor     Reworded: the first of the two edges finds    none needed                   done
       the ``clk_core`` rate only on edges that              ``power_on_seen`` and ``cfg_rst`` both high,
       find both terms high, one edge off.                   so the second finds ``cfg_rst`` still high.

DV-9   The column of releases 1.0 to 1.2 said      minor     Reworded: ``cfg_rst`` falls on edge 2, and    none needed                   done
       that ``rst`` and ``cfg_rst`` fall on edge             ``rst`` on the second edge after
       2, which is wrong where ``rst_cfg_n``                 ``rst_core_n`` rises.
       rises first.

DV-10  ``divide_enable`` and the registers of      minor     Section 2.2 lists the three registers         check-reset, 4 of 4 cases on  done
       ``u_seen_sync`` have no reset, so a                   without a reset, which load values derived    the patched RTL and on the
       four-state start leaves ``clk_cfg``                   from ``power_on`` on the first three edges    final netlist
       unknown for the first edges of a                      of a power-on; ER-4 already asks for two
       power-on.                                             ``clk_core`` edges with both inputs low.
=====  ==========================================  ========  ============================================  ============================  =======

The first reviewer also answered the two questions put with the review. The change
alters which ``por_n`` glitches disturb the divider: in releases 1.0 to 1.2 only
one that set ``u_core_sync`` and ``u_cfg_sync`` both could hold the gate, and in
release 1.3 only one that sets ``u_power_sync`` can. Its effect on the epoch is
unchanged. The testbench forces such dips on the synchronizers' set nets, not
through unequal delays at the pins, so ER-1 stays listed. The change lies in the
enable and reset cone of the divider's gate, and the clock path from ``clk_core``
through the gate to every ``clk_cfg`` sink can stay as released. The second
reviewer gave the same answers for the single-register form and found the
specification's edge table to match the RTL edge by edge.

9. Review of the Release 1.4 Rules
==================================

The ordering rules of release 1.4 (Luque-ARS Specification, sections 4.4, 4.5 and
4.10, and Luque-ARS Interface, sections 4.1, 4.3, 5.2 and 5.5) were reviewed after
their first RTL form, from the requirements and the changed plan alone. The
reviewer worked waits across the host ports' slots, dispatch, the lanes and their
side slots, the fence unit, the match FIFO and service bits, the sweep's wait and
tail, and the completion buffer, the stated figures, the link order of Interface
5.5, and resets in the middle of the new waits. Its findings are RV-1 to RV-8. The
first form held a fetch that found a dropped command live only while a fence done
of its bank was flagged by the fence unit. RV-1 to RV-3 changed that rule, and the
rest changed wording. Run names are those of the Luque-ARS Runs, section 6.

=====  ==========================================  ========  ============================================  ============================  =======
ID     Failing case                                Severity  Fix, or reason for none                       Covered by                    Status
=====  ==========================================  ========  ============================================  ============================  =======
RV-1   After a controller reset's sweep, T has     serious   A fetch that finds a live command with A      reuse_start_behind_fetch in   f3
       one fence outstanding. The last                       and D set waits at the queue head until a     ctrl_reset, eleven spacings
       acknowledgment comes on edge E, a new                 fence done or service has been applied, and   of fetch and start, which
       fetch of T on E+1 and a start of channel              starts of T behind a fetch of T at the head   the first form fails (run
       5 for the new command on E+2. The start               no longer hold the old command's finish       f3)
       waits behind the held fetch, so T's fence             (section 4.4).
       done finds a start waiting and T does not
       finish. Once no fence done is flagged the
       fetch is tried again, counts a tag
       conflict and is lost, and the start is
       fenced on the old command.

RV-2   A host holds the buffer full, so a lane's   serious   The fetch of RV-1's fix waits until the old   reuse_made_register_busy in   f3
       made-completion register is busy. T, of               command has finished, here until the host     host_stall, which the first
       port 0, is aborted by tag and its last                takes completions again, and then creates     form fails (run f3)
       acknowledgment comes before the reset's               the new command. The service still waits
       sweep reaches its row, so its fence done              for the made-completion register, because
       sets the service bit and the sweep then               a host that stops taking completions holds
       sets D. The service waits for the                     the block (Luque-ARS Integration Notes,
       made-completion register, and a fetch of              section 4).
       T after the sweep's end is lost as a
       conflict.

RV-3   A fetch was held while any fence done of    minor     The hold ends with the command's own finish   reasoning only; no case       open
       its bank was flagged, so 256                          (RV-1), not with the bank's                   drives a fetch early under
       acknowledgments of other bank-0 tags kept             acknowledgment traffic. A fetch sent before   heavy acknowledgment
       it, and its bank, waiting for about 256               the last acknowledgment still holds its       traffic
       cycles.                                               bank until then, which the Integration
                                                             Notes (section 7) state.

RV-4   At a controller reset the port's output     wording   Specification 4.9: the port discards the      not simulated on its own      done
       also holds a completion behind the                    entry behind the presented completion at
       presented one, which the plan did not                 the edge that accepts the request, as the
       place.                                                host port does.

RV-5   With both hosts stopped, ``cin_`` takes     wording   Interface 4.5 gives 254 where each port's     none                          done
       252 completions where the first four are              output has taken two, and 252 where the
       all for one port, not 254.                            first four are for one port.

RV-6   An abort by tag behind a sweep request      wording   Interface 4.1, 5.2 and 5.5 count it as        abort_behind_sweep in         done
       was ordered after every update of the                 transferred on its port's link on the edge    model_cases
       edge where the sweep queue takes the                  where the sweep queue takes the request,
       request in Interface 4.1, and in source               and the sweep's wait as covering the updates
       order there in the plan. Interface 5.2                before its request in link order.
       said that a sweep waits for updates
       transferred before its start.

RV-7   A sweep's wait before its first read        wording   Interface 5.2 says that the wait lasts        none                          done
       lasts while an abort by tag before its                while an update before the request waits
       request waits for its fence, while the                inside the block, as an abort by tag does
       Interface gave only one cycle in a quiet              for its fence while ``fn_req_ready`` is low.
       block.

RV-8   Interface 2.3 gave ``STATUS.CORE_READY``    wording   Interface 2.3 gives 0 from the second edge    none                          done
       at 0 during a core reset, and 6.1 shows               after the reset takes effect.
       the state from before the reset for two
       more edges.
=====  ==========================================  ========  ============================================  ============================  =======

The reviewer also worked cases that held: the original hang with the unnumbered
abort by tag, the sweep's wait against every unit that it waits for, the 25
numbered updates of dispatch, the 6-edge abort and 16-edge completion limits, the
512-cycle sweep, an abort by tag behind at most one service fence during a
controller reset of 400 tags, a core reset in the middle of each new wait, and
``STATUS.DROP_Pn`` from the edge after acceptance.

10. Open Coverage
=================

The rows marked ``part`` or ``open`` lack the checks listed below.

* Protocol models (DR-2 to DR-6, SR-1 to SR-4, SR-6): ``models/messages.m`` and
  ``models/lane_pipeline.m`` model the decided rules, and their results are in
  ``models/README.rst``. They model the contract of the units, not the RTL.
* Four-state simulation of the resets (DR-7): ``make check-reset`` starts the
  block from unknown values and checks 16 ready, valid and phase outputs through
  power-on, each reset alone and both together. It passes on the RTL and on the
  synthesized netlist of runs r3, r8 and rel3 (4 of 4 cases and 1,735 checks in r8
  and rel3), and on the patched RTL and the final netlist of the ECO eco2 (4 of 4
  cases). It keeps the clock running through each power-on, so the start without
  a clock edge of ER-4 is not simulated.
* Crossing check of the sign-off command (SR-5): passed in the whole sign-off run
  s2 on the layout of run r2, with the RTL before LF-1 and LF-5, and again in the
  whole run s7 on layout r8, with the RTL of the second freeze, and in the release
  run rel3 on layout r10, so SR-5 is now covered in full.
* Floorplan at 6,200 um2 (DR-9): not run. The floorplans at the synthesized area
  of runs r3 and r8 passed with the flow's macro check.
* Shelf density and read-wire length (DR-10): ``make check-read-wires`` measures
  both. Run r2, with no shelves, missed on eight banks (161 to 282 um), and runs
  r3, r4, r8 and r10, with the shelves, pass. In the release run rel3 the longest
  read wire is 117.7 um of 120 on the placed layout and 117.2 um on the final one,
  and the eastern shelf holds 0.475 of its free area against 0.52. The ECO eco2
  moves no cell and measures the same on its final layout. Only the eastern
  shelf's density is measured.
* Abort path (LF-6): since run r10 the quiet aborts of the workload run abort a
  tag in flight, a tag read from its bank and a tag read while another command's
  fence is outstanding in the table, and each is checked against 6 edges. The
  largest of the nine, ``abort_cycles``, was 6 in rel3 and in the ECO's run erec2.
  An abort of a tag whose own earlier fence is still in the table takes the fence
  unit's merge stage, which the limit of 6 cycles without contention does not
  cover, and is not measured.
* Epoch rule of release 1.1 (LF-8, ER-1 to ER-5): the 28 overlap cases of the run
  both_resets cover every whole-cycle offset from -3 to +3 in both orders and at
  both ``clk_cfg`` phases, and fail on the released RTL at order A, k = +1 (Luque-ARS
  Runs, section 3.1). Offsets inside a cycle and the ``por_n`` glitch of ER-1 from
  unequal pin delays are not simulated. The double ``clk_cfg`` edge of ER-3 is
  simulated by the testbench of release 1.3 (next item). The message model's
  overlap rule is in ``models/README.rst``.
* Divider rule of release 1.3 (ER-3, DV-1 to DV-10): the ``clk_cfg`` testbench
  drives whole-cycle offsets of -3 to +3 cycles, a core reset 0.5 and 1.5 cycles
  after ``rst_cfg_n``, ``por_n`` rising just before and just after an edge, and
  ``por_n`` dips forced on the synchronizers' set nets, and it runs on the ECO's
  netlists without timing. Other offsets inside a cycle, a metastable first
  stage of ``u_seen_sync`` (DV-5) and the sequence of DV-7 are not simulated, and
  DV-7 stays open on reasoning alone.
* Later findings (LF-1, LF-3, LF-4, LF-5): the protocol models' counterexamples
  are directed cases of the testbench run ``model_cases``, and all seven pass on
  the RTL of run fn5. HIT_RULE and CHECK_MERGED (LF-3) show at the ports that no
  command is both posted and aborted around the comparison or the key-checked
  write of its tag, but not which rule the lane follows. The lane model checks a
  key check that runs ahead of the merge of its cycle and lets the merge see its
  abort, as the lane does (``KEY_CHECK`` 3); the older rule that skipped such a
  write misses an abort under the live-flag write rule. SEQUENCERS_RESET (LF-4)
  passes for what the ports show, and an old acknowledgment that meets a reused
  tag's fence is not driven.
* Live flag (LR-1 to LR-5): the directed cases spread their requests over the
  cycles around a row's compare and the tail's end, but the ports cannot show
  that a merge landed exactly in the compare cycle (LR-4) or a lookup in a dirty
  write cycle (LR-5). The lane's assertions check both rules in every run. A
  fault that drops the compare-cycle rule passed every run before the LR-4 case
  was written. Applied again to a copy of the RTL of the second freeze, built
  without its assertions, it makes mutant_probe fail on seeds 1 to 6, because the
  sweep's tail never ends, and with its assertions ``a_queue_mark`` stops the run.
  The fault is therefore caught by the LR-5 probe, and no run shows the missed
  abort of LR-4 itself. A sweep match that finds the
  match FIFO full reaches the service path, and no case drives LR-2 through it. A
  completion for a command whose own completion a controller reset dropped is
  accepted either counted or not by the testbench. The lane model follows the
  live-flag rules and, since the third freeze, the started set of LF-7, and its
  fourteen scenarios pass (run m3). Its self-test reports 24 of 26 broken
  variants, among them the rule of r8 and the first form of the LF-7 fix. The two
  that are not reported, L not forwarded into the
  compare view and a clean update retired while the state is dirty, change no
  state of the model: the tag whose L changes is compared from the in-flight copy
  in that cycle, and no sweep slot is left after the tail's snapshot to delay a
  write. They stay listed as misses of ``models/run.sh --self-test``.
* Rules of release 1.4 (RV-1 to RV-8): the testbench drives each fault of release
  1.3 and RV-1 and RV-2 at the ports (runs f1 to f3). A fetch on the same edge as
  the last acknowledgment of a dropped command is accepted either way by the
  testbench, and the RTL created the command in every case run, so the conflict
  outcome has not been seen. The fetches of reuse_made_register_busy follow the
  sweep's end by about 40 edges, because the testbench sees that end by polling
  ``STATUS``. RV-3 rests on reasoning, since no case sends a fetch before the last
  acknowledgment under heavy acknowledgment traffic. The protocol models check the
  three ordering rules (run m5) but not the lane's fence-slot priority, which is a
  rate, nor the fetch hold inside the lane model.

11. Checked and Found to Hold
=============================

The abort path of 6 cycles, the outline arithmetic, the pin totals of each link,
the SRAM figures, the merge and compare budgets, the port budgets and the
``clk_cfg`` edges were recomputed without a fault. The abort path holds only with
the fence unit's output register driving the pins directly, and it uses all 6
edges (Luque-ARS Specification, section 4.7).
