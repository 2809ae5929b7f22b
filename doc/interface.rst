=========================
Luque-ARS Interface
=========================

1. Overview
===========

Luque-ARS keeps the state of 2,048 command tags, aborts the commands that a host
request names, fences the flash channels that those commands use, and posts every
completion to its owner host port. This document gives everything that is seen at
the ports and registers of the level ``luque_ars``. Internal structure is in the
Luque-ARS Specification.

Every link is a valid/ready link. A transfer takes place on a rising edge of its
clock where valid and ready are both high. A valid output stays high, with its data
unchanged, until it is transferred or a reset of its domain takes effect (section
2.3). Every link except ``cfg_`` is clocked by ``clk_core``.

2. Clocks and Resets
====================

2.1 Clocks
----------

The block has one clock input. The configuration clock is made inside the block, as
the table below gives.

=============  ============================  ===========  ===============================
Clock          Source                        Period       Used by
=============  ============================  ===========  ===============================
``clk_core``   input port                    1.176 ns     every link but ``cfg_``
``clk_cfg``    ``clk_core`` divided by two   2.352 ns     ``cfg_`` (AXI4-Lite), registers
=============  ============================  ===========  ===============================

``clk_cfg`` rises on every second rising edge of ``clk_core``. The output
``cfg_phase`` is a ``clk_cfg`` register that toggles on every ``clk_cfg`` rising
edge, so the master of the ``cfg_`` link finds the ``clk_cfg`` edges as the
``clk_core`` rising edges after which ``cfg_phase`` changes. The master must change
its ``cfg_`` outputs only just after such an edge.

In release 1.3, ``clk_cfg`` runs at the ``clk_core`` rate only at a power-on. It
rises on every ``clk_core`` edge from the fourth rising edge while both reset inputs
are low, at the latest, through edge 5, where edge 1 is the first ``clk_core`` rising
edge after the first of the two inputs rises. It then rises on every second edge
after edge 5. Where that input rises inside the synchronizers' recovery time, edge 1
is the rising edge after, and every edge number here is one higher. A reset of one
domain alone, and resets whose inputs are never low together, leave ``clk_cfg``
running divided with the phase that it had. The configuration domain always leaves
reset on an edge after which ``clk_cfg`` runs divided, so the first ``clk_cfg`` edge
on which its registers can take a new value comes two ``clk_core`` periods after the
edge where its reset ended (Luque-ARS Specification, section 2.4). A glitch of the
inputs that acts as a power-on in part (section 2.2) can move the phase of
``clk_cfg`` by one ``clk_core`` period, and the master then finds it again from
``cfg_phase``.

Releases 1.0 to 1.2 ran ``clk_cfg`` at the ``clk_core`` rate while both
synchronized resets were asserted. Where the configuration reset ended in such a
cycle, as at a power-on with ``rst_cfg_n`` rising no later than ``rst_core_n``, or
where a core reset began about one ``clk_core`` cycle or less after ``rst_cfg_n``
rose, ``clk_cfg`` rose on two consecutive ``clk_core`` edges once, as the
configuration registers left reset (Luque-ARS Design Review, ER-3).

2.2 Resets
----------

The two resets are active low and are taken as asynchronous inputs.

==============  =====================  ===============================================
Port            Domain                 Clears
==============  =====================  ===============================================
``rst_core_n``  ``clk_core`` logic     tag table, abort flags, queues, fences, buffer
``rst_cfg_n``   ``clk_cfg`` logic      registers and counters (section 6)
==============  =====================  ===============================================

A reset of one domain alone is synchronized in both directions by two registers of
that domain. It takes effect on the second rising edge of the domain's clock after
the reset input falls, and it ends on the second rising edge after the input rises.
From the edge where it takes effect, every ready and valid output of that domain's
links is low, and ``cfg_phase`` is held low while the configuration domain is in
reset.

When both reset inputs are low together (power-on), both domains enter reset at
once, without a clock edge, and every ready and valid output of the block is low
from that moment. The power-on state of the core domain ends as ``rst_core_n``
rises, as above. In release 1.3 the configuration domain's power-on state ends on
the second ``clk_cfg`` rising edge after ``rst_cfg_n`` rises and no earlier than
edge 5 of section 2.1, the fifth ``clk_core`` rising edge after the first input
rises. With ``rst_cfg_n`` rising with or before ``rst_core_n`` it ends on edge 5, and
its ready outputs and ``cfg_phase`` first rise on edge 7. Releases 1.0 to 1.2 ended
it on the second ``clk_cfg`` edge after ``rst_cfg_n`` rose, which at such a power-on
was edge 2, and the outputs first rose on edge 3.

Both inputs low at the same time are a power-on, whichever fell first, and the
fence epoch returns to 0 (section 5.3). For a power-on to be taken, both inputs
must stay low together over at least two rising edges of ``clk_core``. Resets whose
low times are at least one ``clk_core`` period apart are two resets of one domain
alone, even where their synchronized forms overlap, as they do when ``rst_core_n``
falls less than two ``clk_core`` cycles after ``rst_cfg_n`` rises. Low times that
overlap by less, or that are less than one period apart, can be taken either way,
and the epoch then returns to 0 or advances by one.

After the core reset ends, the block writes an empty entry to each of the 2,048
tags, which takes 256 cycles plus a few cycles of latency. Only then do the core
links become ready. ``STATUS.CORE_READY`` shows the end of this step. A testbench
must not rely on the exact count. A ``clk_core`` link is first ready at most 300
cycles after the core reset ends.

What each reset loses and keeps is given below.

===================  ==============================================  ====================================
Reset                Lost                                            Kept
===================  ==============================================  ====================================
core alone           every tag and abort flag, the requests, events  the registers, the counters and
                     and completions accepted but not finished, the  ``SWEEP_CYCLES``, and the ``cfg_``
                     completion buffer (emptied without posting),    link with its transaction in
                     the fences not yet acknowledged, a running or   progress
                     waiting sweep (not counted in ``SWEEPS``) and
                     the drop windows of section 5.4
configuration alone  the AXI4-Lite transaction in progress           every tag, abort flag, fence,
                     (abandoned with no response), the values of     completion, sweep and drop window,
                     ``CTRL``, ``SCRATCH``, the counters and         and the fence epoch
                     ``SWEEP_CYCLES``, which return to their reset
                     values, and every count of an event during the
                     reset
both together        all of the above                                nothing
===================  ==============================================  ====================================

A core reset alone advances the fence epoch by one (modulo 4), so acknowledgments
of fences sent before the reset are dropped and counted (section 5.3). A power-on
returns the epoch to 0.

2.3 Ports Through a Reset
-------------------------

The links of a domain keep working until its reset takes effect. Transfers on the
first two rising edges after the reset input falls, the second being the edge where
the reset takes effect, still take place. What the block takes on those edges is
lost with the rest of its state, and a completion or fence that it gives on them
has been delivered. From the edge where the reset takes effect, a valid output
falls without a transfer, so a completion, fence or AXI4-Lite response that was
presented and not taken is withdrawn. What each interface does while a reset of one
domain alone is asserted, and until its logic is ready again, is given below.

=====================================  ====================================  ====================================
Interface                              Core reset alone                      Configuration reset alone
=====================================  ====================================  ====================================
``hpN_req_``                           ready low, and after the reset until  unchanged, except that ``CTRL``
                                       the tag table is initialized          takes its reset value, so a port
                                                                             that software had disabled becomes
                                                                             ready again
``hpN_cpl_``                           valid low, and no completion of work  unchanged
                                       from before the reset is posted
                                       after it
event links, ``cin_`` and ``fn_ack_``  ready low, and after the reset until  unchanged
                                       the tag table is initialized
``fn_req_``                            valid low, and no fence of work from  unchanged
                                       before the reset is sent after it
``cfg_``                               unchanged, with                       ready and valid low
                                       ``STATUS.CORE_READY`` at 0 from the
                                       second edge after the reset takes
                                       effect until the tag table is
                                       initialized (section 6.1)
``cfg_phase``                          unchanged                             low
=====================================  ====================================  ====================================

An access presented in the first cycle after a reset ends is handled as follows.

* Core reset. Every ``clk_core`` link is still not ready while the tag table is
  initialized (section 2.2), so the access waits. It is transferred on the first
  edge where its link is ready, and it is handled as in a block that was never
  reset. A fetch event finds every tag empty and creates a command, also on a tag
  that was live before the reset. A completion on ``cin_`` for a command from before
  the reset finds its tag empty and is counted in ``DROPPED_LOOKUPS``, and an
  acknowledgment of a fence from before the reset is counted in ``STALE_ACKS``.
* Configuration reset. ``cfg_awready``, ``cfg_wready`` and ``cfg_arready`` rise on
  the first ``clk_cfg`` edge after the reset ends, which is also the edge where
  ``cfg_phase`` first rises. An access presented in the first cycle after the reset
  is therefore transferred on the second ``clk_cfg`` edge after the reset ends, and
  it finds the reset values of section 6.
* Both resets. Each domain behaves as above from the end of its own reset.
* Controller reset. Section 5.4.

3. Ports
========

The ports are listed below by interface. Directions are seen from the block.

=====================  =====  =====  ================================================
Port                   Dir    Width  Description
=====================  =====  =====  ================================================
``clk_core``           in     1      core clock
``rst_core_n``         in     1      core reset, active low
``rst_cfg_n``          in     1      configuration reset, active low
``hp0_req_valid``      in     1      host port 0 request
``hp0_req_ready``      out    1
``hp0_req_data``       in     64     request (section 4.1)
``hp0_cpl_valid``      out    1      host port 0 completion
``hp0_cpl_ready``      in     1
``hp0_cpl_data``       out    128    NVMe completion entry (section 4.5)
``hp1_req_*``                        as ``hp0_req_*``, for host port 1
``hp1_cpl_*``                        as ``hp0_cpl_*``, for host port 1
``ev_fetch_valid``     in     1      fetch-stage event
``ev_fetch_ready``     out    1
``ev_fetch_data``      in     64     event (section 4.2)
``ev_flash_*``                       as ``ev_fetch_*``, flash-stage event
``ev_xfer_*``                        as ``ev_fetch_*``, transfer-stage event
``cin_valid``          in     1      finished completion from the transfer stage
``cin_ready``          out    1
``cin_data``           in     128    completion with its tag (section 4.4)
``fn_req_valid``       out    1      fence to the channel sequencers
``fn_req_ready``       in     1
``fn_req_data``        out    32     fence (section 4.3)
``fn_ack_valid``       in     1      fence acknowledgment
``fn_ack_ready``       out    1
``fn_ack_data``        in     32     acknowledgment (section 4.3)
``cfg_awvalid``        in     1      AXI4-Lite write address
``cfg_awready``        out    1
``cfg_awaddr``         in     12
``cfg_awprot``         in     3      not used
``cfg_wvalid``         in     1      AXI4-Lite write data
``cfg_wready``         out    1
``cfg_wdata``          in     32
``cfg_wstrb``          in     4
``cfg_bvalid``         out    1      AXI4-Lite write response
``cfg_bready``         in     1
``cfg_bresp``          out    2
``cfg_arvalid``        in     1      AXI4-Lite read address
``cfg_arready``        out    1
``cfg_araddr``         in     12
``cfg_arprot``         in     3      not used
``cfg_rvalid``         out    1      AXI4-Lite read data
``cfg_rready``         in     1
``cfg_rdata``          out    32
``cfg_rresp``          out    2
``cfg_phase``          out    1      ``clk_cfg`` phase (section 2.1)
``scan_en``            in     1      scan shift enable, 0 in functional use
``test_mode``          in     1      test mode, 0 in functional use
``scan_in``            in     16     scan chain inputs
``scan_out``           out    16     scan chain outputs
=====================  =====  =====  ================================================

The clock of each interface, its outputs while its domain is in reset, and the rule
that its ready or valid follows are given below. The core is initialized once the
step of section 2.2 that ``STATUS.CORE_READY`` shows has ended.

==========================================  ============  ===================  ====================================
Interface                                   Clock         Outputs in reset     Ready or valid
==========================================  ============  ===================  ====================================
``hpN_req_``                                ``clk_core``  ready low            ready while the core is initialized,
                                                                               ``CTRL.HPn_EN`` is 1 and the port
                                                                               holds at most one request
``hpN_cpl_``                                ``clk_core``  valid low            valid while a completion for port N
                                                                               is presented
``ev_fetch_``, ``ev_flash_``, ``ev_xfer_``  ``clk_core``  ready low            ready while the core is initialized
                                                                               and the link's input queue has room
``cin_``                                    ``clk_core``  ready low            section 4.5
``fn_req_``                                 ``clk_core``  valid low            valid while a fence is presented
``fn_ack_``                                 ``clk_core``  ready low            section 4.3
``cfg_`` (AXI4-Lite)                        ``clk_cfg``   ready and valid low  one write and one read at a time
                                                                               (section 6)
``cfg_phase``                               ``clk_cfg``   low                  section 2.1
``rst_core_n``, ``rst_cfg_n``               none          none                 asynchronous inputs (section 2.2)
``scan_en``, ``test_mode``                  none          none                 held at 0 in functional use
``scan_in``                                 none          none                 ignored in functional use
``scan_out``                                none          none                 0 in the RTL, ignored in functional
                                                                               use
==========================================  ============  ===================  ====================================

The data outputs (``hpN_cpl_data``, ``fn_req_data``, ``cfg_bresp``, ``cfg_rdata``
and ``cfg_rresp``) have no reset, and their value is defined only while their valid
is high. A request waits in its port behind the earlier requests of that port, so
``hpN_req_ready`` can stay low while the port's head request waits (section 4.1).
The scan chains are added after synthesis. In a netlist ``scan_out`` carries the
last register of each chain, and its value in functional use has no meaning.

4. Link Encodings
=================

A tag is 11 bits (0 to 2,047). A field marked reserved is 0 on outputs and is
ignored on inputs.

4.1 Host Requests
-----------------

Each host port sends requests on ``hpN_req_data``. The fields are the following.

=========  =======  ==============================================================
Bits       Field    Use
=========  =======  ==============================================================
63:60      op       1 abort by tag, 2 abort by ID, 3 controller reset, 4 preempt
59:49      --       reserved
48         target   preempt: the host port whose commands are aborted
47:38      nsid     preempt: namespace index
37:22      cid      abort by tag, abort by ID: command ID
21:12      sqid     abort by tag, abort by ID: submission queue ID
11         --       reserved
10:0       tag      abort by tag: the command's tag
=========  =======  ==============================================================

A command matches a request when its tag entry is live (fetched and not yet
completed) and its fields agree, as the table below gives. Port N is the port that
sent the request.

===================  ============================================  =============
Request              A live command matches when                   Method
===================  ============================================  =============
abort by tag         its tag, owner N, sqid and cid agree          direct
abort by ID          owner N, sqid and cid agree                   sweep
controller reset     owner N                                       sweep
preempt              owner ``target`` and nsid agree               sweep
===================  ============================================  =============

A field that a request's op code does not use is ignored. Every matching command
that is not already aborted is aborted (section 5.2). An abort by tag that finds no
live command of port N with that tag, sqid and cid, or finds that command already
aborted, is dropped and counted in ``DROPPED_REQUESTS``, and so is any request with
another op code. A sweep visits every tag, and one sweep runs at a time. Later sweep
requests of either port wait, and while both ports have one waiting they are taken
in turn. A port's requests are taken in the order in which it sent them, so an
abort by tag behind a sweep request of its port waits until the sweep queue has
taken that request. Such an abort by tag holds back no other update while it waits,
and it takes its place in link order (section 5.5) as if its port's link had
transferred it on the edge where the sweep queue takes the request. A controller reset also starts dropping completions for port N
(section 5.4).

4.2 Events
----------

The fetch, flash and transfer stages report progress on ``ev_fetch_``,
``ev_flash_`` and ``ev_xfer_``. All three share the layout below.

=========  =======  ==============================================================
Bits       Field    Use
=========  =======  ==============================================================
63:60      code     event code, per link (table below)
59:48      --       reserved
47:38      nsid     fetch: namespace index
37:22      cid      fetch: command ID
21:12      sqid     fetch: submission queue ID
11         owner    fetch: the host port that submitted the command
10:0       tag      the command's tag
=========  =======  ==============================================================

On ``ev_flash_`` bits 27:12 are the channel mask instead of ``sqid`` and ``cid``
(bit 12 is channel 0). The codes are the following.

=============  ======  ======================  ====================================
Link           Code    Name                    Effect on the tag entry
=============  ======  ======================  ====================================
``ev_fetch_``  1       command fetched         creates a live entry in stage FETCH
``ev_flash_``  1       channels started        adds the mask, stage becomes FLASH
``ev_flash_``  2       channels finished       removes the mask
``ev_xfer_``   1       transfer started        stage becomes TRANSFER
=============  ======  ======================  ====================================

A fetch event for a tag whose entry is live is dropped and counted in
``TAG_CONFLICTS``. Any other event for a tag that is not live, and any event with
another code, is dropped and counted in ``DROPPED_EVENTS``. An aborted command stays
live until the block makes its completion, so its events still apply. The stage
codes are FETCH 0, FLASH 1 and TRANSFER 2. A channel start moves only stage FETCH
to FLASH, and a transfer event sets TRANSFER from either earlier stage, so the stage
only moves forward. A field that an event's link does not use is ignored.

4.3 Fences and Acknowledgments
------------------------------

The block sends one or more fences for each aborted command on ``fn_req_``. Each
channel sequencer named in a fence stops the command and then acknowledges once on
``fn_ack_``.

=========  =======  ==============================================================
Bits       Field    Use
=========  =======  ==============================================================
31:30      epoch    fence epoch (section 2.2); the acknowledgment returns it
29         --       reserved
28:27      stage    the command's stage when the fence was made (rules below)
26:16      tag      the command's tag
15:0       mask     fence: channels to stop (bit 0 is channel 0)
3:0        channel  acknowledgment: the channel that acknowledges
=========  =======  ==============================================================

Bits 15:4 of an acknowledgment and bits 28:27 are reserved there. The rules for
fences are these.

* A fence names every channel in the command's mask. Where the mask is empty, the
  fence names all 16 channels, because the command may still reach a channel.
* After the fences of a command are all acknowledged, the block sends a further
  fence for every channel that the command gained since (a channel started after the
  abort), unless its channel has reported finished first, and waits for it too. Only
  then is the command's completion made. A channel that reports finished and then
  starts again on the aborted command is gained in the same way, also when a fence
  for it was acknowledged before. A further fence names only channels gained since
  the abort, and a channel can be named in more than one further fence.
* A fence carries the command's mask and stage at one point between the abort and
  the fence's transfer, and a further fence at one point between the last
  acknowledgment of the round before and its transfer. A channel gained after that
  point is fenced in a later round.
* An acknowledgment whose epoch differs from the current one, or that names a tag
  and channel with no fence outstanding, is dropped and counted in ``STALE_ACKS``.
* ``fn_ack_ready`` is high whenever the core is out of reset and initialized. It
  never waits for ``fn_req_ready`` or for any other link.
* Within one epoch the block never sends a fence for a tag and channel whose
  earlier fence is not yet acknowledged. Such a channel is left out of a later
  fence of the tag.
* Fences are outstanding for at most 64 tags at a time. A fence for a further tag
  waits until every acknowledgment of an earlier tag has arrived, so a sequencer
  must never hold an acknowledgment back to wait for a fence.
* The order of the fences of different tags is free.

4.4 Completions from the Transfer Stage
---------------------------------------

``cin_data`` holds a 16-byte NVMe completion entry with the command's tag in the
reserved double word 1.

=========  =======  ==============================================================
Bits       Field    Use
=========  =======  ==============================================================
127:113    status   NVMe status field
112        --       phase (ignored; the host interface sets it)
111:96     cid      command ID
95:80      sqid     submission queue ID
79:64      --       SQ head (ignored; the host interface sets it)
63:43      --       reserved
42:32      tag      the command's tag
31:0       dw0      command-specific double word 0
=========  =======  ==============================================================

The block finds a completion's command by the tag alone, and the cid and sqid of
the completion are not compared with the command's. The completion of a live,
unaborted command is posted to the command's owner port, and the tag entry becomes
empty. The completion of an aborted command is dropped silently, since the block
makes that command's completion itself. A completion for a tag that is not live is
dropped silently as well when the tag's last command was aborted, whether or not
the block posted a completion for it, until the tag takes a new command. A
completion for any other tag that is not live, which includes a tag whose command a
core reset discarded, is dropped and counted in ``DROPPED_LOOKUPS``.

4.5 Completions to the Hosts
----------------------------

``hpN_cpl_data`` has the layout of section 4.4, with bits 79:32 and bit 112 set to 0.
A completion from the transfer stage keeps its status, cid, sqid and dw0. A
completion that the block makes for an aborted command has dw0 0, the command's
sqid and cid from its fetch event, and status ``0x0007`` (status code type 0,
status code 07h, Command Abort Requested), whatever the request that aborted it. It
is posted to the command's owner port, also where the other port's request aborted
it.

The block posts both ports' completions from one buffer of 256 entries. A
completion joins the posting order when the block has resolved it (for the transfer
stage's completions, when its tag has been looked up). The block hands completions
to the ports' outputs in one order. Each port's output holds up to two, the
presented one and one behind it, so a completion for a port whose output is full
holds every later completion of both ports. Completions from the transfer stage for tags of
one bank (equal tag bits 2:0) are posted in the order in which ``cin_`` accepted
them. The order between any other two completions is free.

``cin_ready`` is high only while the buffer keeps more than eight free entries after
every completion already accepted on ``cin_`` has been written to it. The last eight
entries are thus kept for the completions that the block makes. A completion leaves
the buffer when it is read for posting, so up to six wait outside it: two in the
posting queue and two in each port's output. With both hosts stopped, ``cin_`` thus
takes 254 completions where each port's output has taken two, and 252 where the
first four are all for one port. Entries that the block frees are counted a cycle late, so
``cin_ready`` can also be low with more entries free.

A completion reaches its host port within the limits below, counted in ``clk_core``
rising edges from the transfer named in the table to the completion's transfer on
``hpN_cpl_``. The limits hold in a quiet block, where no sweep runs,
``hpN_cpl_ready`` is high, the buffer holds no other completion, and nothing else is
taken on any link in between.

================================  ===========================================  =========
Completion                        Counted from the transfer of                 Limit
================================  ===========================================  =========
from the transfer stage           the completion on ``cin_``                   16 edges
made for an aborted command       its last acknowledgment on ``fn_ack_``       16 edges
================================  ===========================================  =========

The limit for a made completion also holds while ``fn_req_ready`` is low and fences
of other commands wait, because a command waits only for a channel start of its own
before it finishes. An abort by tag whose fence cannot be sent at once is still
applied when it reaches its bank, so it holds no later update of the bank. Its first
fence is sent when the fence path has room, and carries the command's mask and stage
of that point (section 4.3). It does not hold for a
command that started a channel after its abort, whose completion follows the further
fence of section 4.3.

5. Behaviour
============

5.1 Tag Life
------------

A tag entry is empty after reset. A fetch event makes it live, with owner, sqid, cid,
nsid, stage FETCH and an empty channel mask, and clears any abort of an earlier
command on that tag. Flash and transfer events change the mask and stage. The entry
becomes empty again when the command's completion is posted or dropped, or when the
block makes its completion after an abort.

5.2 Aborts
----------

An abort marks the command aborted and sends its fences (section 4.3). When all of
its fences are acknowledged, the block makes the command's completion (section 4.5)
and posts it, unless it is dropped by a controller reset (section 5.4). Each
command is aborted at most once, however many requests match it. The number of
aborted commands is counted in ``ABORTED_TAGS``.

An abort by tag, with no other request, event, sweep or fence waiting, transfers its
fence at most 6 ``clk_core`` rising edges after the edge that transferred the request
(``fn_req_ready`` held high). An update taken on the three edges before the request
counts as waiting. A sweep starts when its request reaches the head of the sweep
queue, and it first waits until every update before its request in link order
(sections 4.1 and 5.5) has been applied. The wait takes one cycle in a quiet block,
and it lasts while such an update waits inside the block behind other updates of its
bank. Updates after the request meet the sweep
as section 5.5 gives. The sweep then reads all
2,048 tags in 512 cycles. ``STATUS.SWEEP_BUSY`` is set from its start until its end. It does not pause for fences:
where the fence queue is full, a matched command's fence is sent later.

A sweep also aborts every matching command whose fetch event is accepted after the
request and before the sweep ends, and the sweep ends only after every fetch event
accepted before its last tag was read has been applied. The sweep ends on the
``clk_core`` edge where its busy flag falls, which ``STATUS.SWEEP_BUSY`` shows one
cycle later. A command whose fetch event is accepted on that edge or later is not
aborted by that sweep.

5.3 Fence Epoch
---------------

Every fence carries the current 2-bit epoch (``STATUS.EPOCH``). The epoch advances
by one at each core reset alone, while the reset is asserted. At a power-on it
returns to 0, and it is held there until the second ``clk_core`` edge after the
first of the two inputs rises (section 2.2). Acknowledgments of another epoch are
dropped and counted, so a late acknowledgment of a fence sent before a core reset
cannot clear a fence of a command that reuses the tag.

The epoch has four values, so an acknowledgment must arrive before the fourth core
reset after its fence, which would bring the epoch back to the fence's value. The
channel sequencers must be reset together with the block at every power-on,
because the epoch then returns to 0 and a fence of the old epoch 0 would again look
current. A core reset whose input falls at least one
``clk_core`` period after ``rst_cfg_n`` has risen is not a power-on and needs no
reset of the sequencers. Inputs that change closer together can be taken as a
power-on (section 2.2), so a system that cannot keep them one period apart must
reset the sequencers with them.

The rule changed between the two releases, as the table below gives.

===========================================  ===================  ===================
Resets                                       Release 1.0          Release 1.1
===========================================  ===================  ===================
both inputs low together (power-on)          0                    0
``rst_core_n`` alone                         +1                   +1
``rst_cfg_n`` alone                          kept                 kept
``rst_core_n`` falls one to two cycles       0 or +1 by the       +1
after ``rst_cfg_n`` rises                    ``clk_cfg`` phase,
                                             so the sequencers
                                             must be reset too
``rst_cfg_n`` falls one cycle or more after  +1 at the core       +1 at the core
``rst_core_n`` rises                         reset, then kept     reset, then kept
the inputs change less than one cycle apart  0 or +1              0 or +1, so the
                                                                  sequencers must be
                                                                  reset too
===========================================  ===================  ===================

In release 1.0 the block cleared the epoch whenever its two synchronized resets were
high in the same ``clk_core`` cycle. The configuration reset ends on a ``clk_cfg``
edge, up to two ``clk_core`` cycles after its input rises, so a core reset that
followed within that time was taken as a power-on.

5.4 Controller Reset
--------------------

A controller reset from port N aborts every live command of port N. From the moment
the request is accepted, no completion is posted to port N for a command that was
fetched before the reset's sweep ends. This includes the completions of port N
already in the buffer, and the completions that the block makes for commands of
port N aborted earlier by any request. The completion already presented on
``hpN_cpl_`` when the request is accepted stays presented until it is transferred.
The window closes on the edge where the reset's sweep ends (section 5.2), and a
command fetched on that edge or later completes normally. ``STATUS.DROP_P0`` and
``STATUS.DROP_P1`` are set from the edge after the one that accepts the request until
the end of its sweep.

Port N keeps taking requests while its controller reset waits or its sweep runs,
and they are carried out, but the commands that they abort were fetched before the
sweep ends and get no completion. A second controller reset of port N keeps the
window open until its own sweep ends. The commands and completions of the other
port are not affected, and its sweep requests wait for the reset's sweep like any
other (section 4.1).

5.5 Where Requests Meet
-----------------------

The tables below give the outcome wherever two requests can meet on one tag, on the
completion buffer, on one flash channel or on one register. An update is applied
when the block reads and changes the tag's state, which can be many cycles after
its transfer while the updates of its bank wait. Where the order is free, either
outcome can be seen, and a testbench must accept both.

The cases on one tag are the following. The finish of an aborted command is the
point, after its last acknowledgment, where the block empties its entry and makes
its completion.

==========================================  ==========  ====================================================
Requests                                    Order       Outcome
==========================================  ==========  ====================================================
updates for one tag on different links      link order  applied in the order in which the links accepted
                                                        them, and within one edge in the order
                                                        ``ev_fetch_``, ``ev_flash_``, ``ev_xfer_``,
                                                        ``cin_``, ``hp0_req_``, ``hp1_req_``. An abort by
                                                        tag behind a sweep request of its port takes its
                                                        place when the sweep queue takes that request
                                                        (section 4.1)
abort by tag and fetch on one edge          link order  the fetch is applied first, so the abort can match
abort by tag against the tag's completion   link order  the completion first posts the command and drops
                                                        the abort, and the abort first aborts it and drops
                                                        the transfer stage's completion
two ports abort one tag                     fixed       only a request of the owner port can match, and
                                                        the other is dropped and counted
one port aborts one tag twice               fixed       the command is aborted once, and the second
                                                        request is dropped and counted
abort by tag against a sweep that matches   link        an abort by tag before the sweep's request in link
                                            order,      order aborts the command, and the sweep does not
                                            then free   abort it again. For a later one the command is
                                                        aborted once and completed at most once, and where
                                                        the sweep reaches the tag first, the abort by tag
                                                        is dropped and counted in ``DROPPED_REQUESTS``.
                                                        One that waits behind a sweep request of its port
                                                        takes its place when the sweep queue takes that
                                                        request (section 4.1)
two sweeps that match one command           sweep       the first sweep that reaches the command aborts it,
                                            order       and ``ABORTED_TAGS`` counts it once. A controller
                                                        reset among them still drops its completion
                                                        (section 5.4)
event against a sweep                       fixed       events before the sweep's request in link order are
                                                        applied before the sweep reads a tag, so a fence
                                                        carries the mask and stage that they leave. A
                                                        command fetched while the sweep runs is aborted if
                                                        it matches (section 5.2)
completion against a matching sweep         link        a completion before the sweep's request in link
                                            order,      order ends the command, and the sweep does not
                                            then free   abort it. For a later one, up to the end of the
                                                        sweep, the command is either ended by its
                                                        completion or aborted, never both. It has at most
                                                        one completion, on its owner port, and none under
                                                        a controller reset of that port (section 5.4)
abort by tag against the finish             free        the abort is dropped and counted either way
channel start against the finish            fixed,      a start accepted no later than the edge of the
                                            then free   command's last acknowledgment is fenced before the
                                                        completion (section 4.3), unless its channel has
                                                        reported finished first. A later start is either
                                                        fenced first, or dropped and counted in
                                                        ``DROPPED_EVENTS`` after the finish
other event against the finish              free        the event is applied, or dropped and counted in
                                                        ``DROPPED_EVENTS`` once the entry is empty
completion against the finish               fixed       dropped silently either way (section 4.4)
new fetch against the finish                free, then  a fetch accepted before the block's completion of
                                            fixed       the old command is transferred on ``hpN_cpl_`` may
                                                        find the old command (a tag conflict) or create the
                                                        new one. From that edge on, it creates the new one.
                                                        For a command whose completion a controller reset
                                                        drops, once that reset's sweep has ended, a fetch
                                                        on an edge after the command's last
                                                        acknowledgment creates the new one
new fetch against the tag's completion      link order  for a completion on ``cin_`` of a command that is
                                                        not aborted, a fetch on a later edge creates the
                                                        new command, and a fetch on the same edge is a
                                                        tag conflict
acknowledgment against completion           fixed       the completion is made only after the last
                                                        acknowledgment
tag reused after its completion             fixed       the new command starts with no abort. An
                                                        acknowledgment for the old command can only come
                                                        from before a core reset, and it is counted as
                                                        stale (section 5.3)
controller reset against port N's work      fixed       section 5.4
any request against a reset                 fixed       section 2.3. Work not finished is discarded, and no
                                                        link is ready while its logic is in reset
==========================================  ==========  ====================================================

The cases on the completion buffer are the following.

==========================================  ==========  ====================================================
Requests                                    Order       Outcome
==========================================  ==========  ====================================================
completions of both ports                   fixed       handed to the ports' outputs in one order, so a
                                                        completion for a port whose two-entry output is
                                                        full holds every later one of both ports (4.5)
two completions                             free        the posting order is free, except that transfer-
                                                        stage completions of one bank keep the order of
                                                        ``cin_`` (section 4.5)
``cin_`` against made completions           fixed       the last eight entries are kept for made
                                                        completions, so ``cin_`` waits (section 4.5)
buffer full                                 fixed       ``cin_ready`` stays low. A completion that the
                                                        block makes waits inside it until an entry is
                                                        freed, and fences of other aborted commands of the
                                                        same bank may wait with it. Requests, events and
                                                        acknowledgments are still taken while their queues
                                                        have room
controller reset against the buffer         fixed       the completions of port N are dropped (section
                                                        5.4), and the other port keeps its completions and
                                                        their order
==========================================  ==========  ====================================================

The cases on one flash channel and on the fence link are the following.

==========================================  ==========  ====================================================
Requests                                    Order       Outcome
==========================================  ==========  ====================================================
fence against an acknowledgment             fixed       within one epoch a further fence for the same tag
                                                        and channel is sent only after the acknowledgment
                                                        (section 4.3)
fences of different tags on one channel     free        they can be outstanding together, and their
                                                        acknowledgments can come in any order. Each is
                                                        matched by its epoch, tag and channel
acknowledgment that matches no fence        fixed       an acknowledgment of another epoch, or for a tag
                                                        and channel with no fence outstanding, is dropped
                                                        and counted in ``STALE_ACKS``
channel started after the abort             fixed       fenced before the command's completion (4.3)
acknowledgments against a stalled link      fixed       acknowledgments are still taken while
                                                        ``fn_req_ready`` is low. Fences wait. An abort by
                                                        tag whose fence cannot be sent is applied all the
                                                        same and holds no later update of its bank, and
                                                        its fence follows (section 4.5)
==========================================  ==========  ====================================================

The cases on one register are the following. Section 6 gives the edges where a
write takes effect and a read takes its value.

==========================================  ==========  ====================================================
Requests                                    Order       Outcome
==========================================  ==========  ====================================================
write and read of one register              fixed       a read whose response rises on the same ``clk_cfg``
                                                        edge as the write's returns the old value, and a
                                                        later one the new value
clearing write against an increment         fixed       increments that reach the counter on the two
                                                        ``clk_core`` edges after the write takes effect
                                                        are lost (section 6.2)
counter read or clear against an update     free        the read or the clear may or may not include an
                                                        update still inside the block
``CTRL.HPn_EN`` cleared against a request   fixed       one more request can be transferred, on the
                                                        ``clk_core`` edge after the write takes effect.
                                                        Requests already taken are carried out
configuration reset against a transaction   fixed       the transaction is abandoned (section 2.2)
==========================================  ==========  ====================================================

6. Registers
============

The registers sit on the 32-bit AXI4-Lite slave ``cfg_``, clocked by ``clk_cfg``.
Addresses are byte addresses, and bits 1:0 of an address are ignored. The slave
takes one write and one read at a time. The write address and data may come in
either order or together, and the write response rises on the ``clk_cfg`` edge after
the one where the later of the two is taken. The read response rises on the
``clk_cfg`` edge after the one where the read address is taken. A write takes
effect on the edge where ``cfg_bvalid`` rises, and a read returns the value that
the register held just before the edge where ``cfg_rvalid`` rises. A read has no
side effect. An access to an address that is not listed gets ``SLVERR`` (2), its
read data is 0, and its write has no effect. A write to a read-only register is
ignored with ``OKAY`` (0). ``cfg_wstrb`` selects the bytes that a write changes, and
a write of any data to a counter clears it, whatever its strobes. The map is given
below.

=======  ====================  ======  ===========  ======================================
Offset   Name                  Access  Reset        Contents
=======  ====================  ======  ===========  ======================================
0x000    ``ID``                RO      0x4C415253   block identifier
0x004    ``CTRL``              RW      0x00000003   bit 0 ``HP0_EN``, bit 1 ``HP1_EN``
0x008    ``STATUS``            RO      --           bit 0 ``CORE_READY``, bit 1
                                                    ``SWEEP_BUSY``, bits 3:2 ``EPOCH``,
                                                    bit 4 ``DROP_P0``, bit 5 ``DROP_P1``
0x00C    ``SCRATCH``           RW      0x00000000   free for software
0x010    ``STALE_ACKS``        RC      0            acknowledgments dropped (4.3)
0x014    ``DROPPED_EVENTS``    RC      0            events dropped (4.2)
0x018    ``DROPPED_LOOKUPS``   RC      0            transfer completions for empty tags
0x01C    ``TAG_CONFLICTS``     RC      0            fetch events for live tags
0x020    ``ABORTED_TAGS``      RC      0            commands aborted
0x024    ``SWEEPS``            RC      0            sweeps finished
0x028    ``SWEEP_CYCLES``      RO      0            cycles of the last sweep's tag reads
0x02C    ``DROPPED_REQUESTS``  RC      0            requests dropped (4.1)
=======  ====================  ======  ===========  ======================================

RC marks a counter (section 6.2).

6.1 Fields
----------

The fields of ``CTRL`` and ``STATUS`` are given below. Bits not listed read 0 and
ignore writes.

==========  ====  ==============  ======  =====  ==================================================
Register    Bits  Field           Access  Reset  Meaning
==========  ====  ==============  ======  =====  ==================================================
``CTRL``    0     ``HP0_EN``      RW      1      1 lets ``hp0_req_`` take requests
``CTRL``    1     ``HP1_EN``      RW      1      1 lets ``hp1_req_`` take requests
``STATUS``  0     ``CORE_READY``  RO      --     1 while the core is out of reset and initialized
``STATUS``  1     ``SWEEP_BUSY``  RO      --     1 while a sweep runs (section 5.2)
``STATUS``  3:2   ``EPOCH``       RO      --     the current fence epoch (section 5.3)
``STATUS``  4     ``DROP_P0``     RO      --     1 while the drop window of port 0 is open
                                                 (section 5.4)
``STATUS``  5     ``DROP_P1``     RO      --     1 while the drop window of port 1 is open
==========  ====  ==============  ======  =====  ==================================================

A write changes ``CTRL`` only where ``cfg_wstrb`` bit 0 is set. While ``HPn_EN`` is
0, ``hpN_req_ready`` is low. It falls on the ``clk_core`` edge after the one where
the write takes effect, so one more request can be transferred on that edge, and
the requests that the port already holds are carried out. Completions are still
posted to that port. Software must not clear ``HPn_EN`` of a port whose host has
stopped taking completions, because only that port's controller reset frees the
buffer of its completions.

``STATUS`` has no value of its own. It is a copy of the block's state taken on every
``clk_core`` edge, so a read shows the state of one ``clk_core`` cycle before the
edge where ``cfg_rvalid`` rises. After a core reset takes effect, ``STATUS`` shows
the state from before it for two more ``clk_core`` edges.

6.2 Counters
------------

Each counter counts the events below.

======================  ==================================================================
Counter                 Counts
======================  ==================================================================
``STALE_ACKS``          acknowledgments dropped (section 4.3)
``DROPPED_EVENTS``      events with another code, and events other than a fetch for a
                        tag that is not live (section 4.2)
``DROPPED_LOOKUPS``     completions from ``cin_`` for a tag that is not live, other than
                        those dropped silently (section 4.4)
``TAG_CONFLICTS``       fetch events for a live tag (section 4.2)
``ABORTED_TAGS``        commands aborted, once for each command however many requests
                        match it (section 5.2)
``SWEEPS``              sweeps that have ended (section 5.2)
``DROPPED_REQUESTS``    requests with another op code, and aborts by tag that abort
                        nothing (section 4.1)
======================  ==================================================================

Counters are 16 bits wide in bits 15:0. Several events of one cycle are added
together, and a counter stops at 0xFFFF instead of wrapping. A clearing write sets
the counter to 0, and increments that reach it on the two ``clk_core`` edges after
the write takes effect are lost. An event reaches its counter a few ``clk_core``
cycles after the block applies the update, and the update itself can wait inside
the block after its transfer (section 5.5). A read or a clear therefore has no fixed
order with an update transferred shortly before it.

Counters and ``SWEEP_CYCLES`` belong to the configuration domain. A core reset
leaves them, and a configuration reset clears them and loses the events of its
duration. ``SWEEP_CYCLES`` counts ``clk_core`` cycles from the first tag read of a
sweep to its last one, inclusive, and is loaded when the sweep ends. A sweep never
pauses, so every sweep gives the sweep time of section 5.2. A sweep cut short by a
core reset changes neither ``SWEEPS`` nor ``SWEEP_CYCLES``.

7. Figures
==========

The testbench prints three figures, each on a line ``FIGURE NAME value``. The
workload run makes four sweeps under full event traffic (a preempt, an abort by ID,
a controller reset and a second preempt), and ``sweep_cycles`` and ``event_rate``
are taken over all four. The figures are given below.

================  ===========  ========================================================
Figure            Limit        Measured as
================  ===========  ========================================================
``sweep_cycles``  at most 512  the largest ``SWEEP_CYCLES`` read after each of the
                               four sweeps
``event_rate``    at least 1   the lowest rate of the four sweeps, each rate counted
                               as events accepted on the three event links per
                               ``clk_core`` cycle while that sweep runs
``abort_cycles``  at most 6    rising edges from the request's transfer to its fence's
                               transfer, for an abort by tag in a quiet block
================  ===========  ========================================================
