-- ---------------------------------------------------------------------------
-- lane_pipeline.m : one bank lane of Luque-ARS, cycle by cycle
-- ---------------------------------------------------------------------------

-- ===========================================================================
-- Sizes
-- ===========================================================================
const
  ROW_COUNT      : 2;     -- two tags of one bank, one per row
  CHANNEL_COUNT  : 2;
  QUEUE_DEPTH    : 2;

-- ===========================================================================
-- Stimulus budget
-- ===========================================================================
  FETCH_BUDGET   : 2;
  FLASH_BUDGET   : 2;
  LOOKUP_BUDGET  : 1;
  ABORT_BUDGET   : 1;
  SWEEP_BUDGET   : 1;

-- ===========================================================================
-- Design options
-- ===========================================================================
--   HIT_RULE 1  a merge in the compare cycle treats the lane's own hit as A
--   HIT_RULE 2  sw_hit_new only leaves out the lane's own aborts of that cycle
--   HIT_RULE 3  no new hit for a tag that merges or is written in the compare
--               cycle, whose next write is then aborted by the key check
  HIT_RULE       : 1;

--   KEY_CHECK 1  the key check skips a write whose cycle also merges an update
--   KEY_CHECK 2  the key check judges every write, and that merge misses its abort
--   KEY_CHECK 3  the key check judges every write ahead of the merge of its cycle,
--                which sees the abort
  KEY_CHECK      : 3;

--   RESTART_FENCE 1  a start leaves the fenced set, and every fence done takes
--                    the acknowledged union
--   RESTART_FENCE 2  a channel start merged into an aborted entry takes its
--                    channel out of the fenced set and marks the entry restarted,
--                    and the next fence done keeps the fenced set
--   RESTART_FENCE 3  a start that gains a channel on an aborted entry moves it
--                    from the fenced set to the started set, which the next fence
--                    done leaves out of the union and a service that sends a
--                    fence clears
  RESTART_FENCE  : 3;

-- true: the fence unit and the orderer may stall in any cycle, so an output
-- loaded in a cycle can be held at its edge. false: only in a cycle that starts
-- with an output held, which never comes, since an output loaded in a cycle is
-- then always taken in it (section 5.2 of the README)
  STALL_ANY      : false;

-- true: a sweep reads no row before the queue updates pushed ahead of its start
-- have merged, false: it reads at once (release 1.3)
  SWEEP_WAITS_OLDER : true;

-- ===========================================================================
-- Deliberate faults for the self-test (0: none)
-- ===========================================================================
--   1  an update merged in the write cycle does not mark the state dirty
--   2  the sweep compares the SRAM word even when the tag is in flight
--   3  the data cycle does not forward the lane's registered hit into A
--   4  a read takes the lane slot ahead of the write of the in-flight state
--   5  a merge in the compare cycle of its tag is written only if it changes
--      a stored field
--   6  the sweep's view takes the SRAM valid bit instead of L
--   7  a clean queue update merged into a dirty in-flight state retires at once
--   8  the sweep's view takes L from the abort vector without the lane's
--      registered set and clear
--   9  a clean queue update merged in the write cycle waits for a later write
--  10  an abort by tag that finds the fence slot full does not set the service
--      bit of its tag
  FAULT          : 0;

  TAG_LIMIT      : ROW_COUNT - 1;
  HELD_LIMIT     : QUEUE_DEPTH + 1;

-- ===========================================================================
-- Types
-- ===========================================================================
type
  tag_t     : 0..TAG_LIMIT;
  ptr_t     : 0..ROW_COUNT;
  chan_t    : 0..CHANNEL_COUNT-1;
  port_t    : 0..1;
  mask_t    : array [chan_t] of boolean;
  inst_t    : 0..FETCH_BUDGET;

  kind_t    : enum { UPD_FETCH, UPD_CH_START, UPD_CH_DONE, UPD_LOOKUP, UPD_ABORT,
                     UPD_FENCE_DONE, UPD_SERVICE };

  update_t : record
    kind   : kind_t;
    tag    : tag_t;
    owner  : port_t;
    chan   : chan_t;
    mask   : mask_t;       -- fenced channels of a fence done
    age    : 0..3;         -- cycles since an abort entered a quiet lane
    timed  : boolean;
  end;

  -- valid is L in the in-flight state and in the reference, and is written with
  -- the entry but never read in the SRAM
  entry_t : record
    valid      : boolean;
    owner      : port_t;
    mask       : mask_t;
    fenced     : mask_t;
    fence_seen : boolean;
    started    : mask_t;
  end;

  fly_state_t : enum { FLY_NONE, FLY_READ, FLY_HOLD };

  fly_t : record
    state  : fly_state_t;
    tag    : tag_t;
    upd    : update_t;     -- update whose read is outstanding
    entry  : entry_t;
    a      : boolean;
    d      : boolean;
    dirty  : boolean;
    held   : 0..HELD_LIMIT;  -- queue updates that retire with the next write
  end;

  fence_req_t : record
    full   : boolean;
    tag    : tag_t;
    mask   : mask_t;
    prior  : mask_t;
  end;

  answer_t : record
    full   : boolean;
    post   : boolean;
    tag    : tag_t;
  end;

  made_t : record
    full   : boolean;
    tag    : tag_t;
  end;

  -- registered set and clear outputs of the lane, applied at the next edge
  vector_op_t : record
    set_l  : array [tag_t] of boolean;
    clr_l  : array [tag_t] of boolean;
    set_a  : array [tag_t] of boolean;
    set_d  : array [tag_t] of boolean;
    clr    : array [tag_t] of boolean;
    sv_set : array [tag_t] of boolean;
    sv_clr : array [tag_t] of boolean;
  end;

  hit_t : record
    valid  : boolean;
    new    : boolean;
    tag    : tag_t;
    mask   : mask_t;
    inst   : inst_t;
  end;

  compare_t : record
    valid  : boolean;
    tag    : tag_t;
    word   : entry_t;
  end;

  phase_t : enum { SW_IDLE, SW_RUN, SW_TAIL };

  sweep_t : record
    phase  : phase_t;
    reset  : boolean;      -- controller reset: D is set with A
    owner  : port_t;
    ptr    : ptr_t;        -- rows whose sweep read has been issued
    owed   : 0..HELD_LIMIT + QUEUE_DEPTH;  -- queue updates the tail still waits for
    before : 0..QUEUE_DEPTH + 1;           -- updates pushed ahead of the start, unmerged
  end;

  -- sent holds the channels that the fences name, with all channels for an
  -- empty mask. fenced is the union that the fence done reports, which holds
  -- the masks as requested and the prior channels.
  outstanding_t : record
    busy   : boolean;
    fenced : mask_t;
    sent   : mask_t;
  end;

-- ===========================================================================
-- State
-- ===========================================================================
var
  even       : boolean;
  sram       : array [tag_t] of entry_t;
  av_l       : array [tag_t] of boolean;
  av_a       : array [tag_t] of boolean;
  av_d       : array [tag_t] of boolean;
  service    : array [tag_t] of boolean;

  queue      : array [0..QUEUE_DEPTH-1] of update_t;
  queue_n    : 0..QUEUE_DEPTH;
  done_slot  : update_t;
  done_full  : boolean;
  serv_slot  : update_t;
  serv_full  : boolean;
  queue_turn : boolean;
  serv_turn  : boolean;   -- service_turn: the service slot has yielded to an abort

  fly        : fly_t;
  fence      : fence_req_t;
  answer     : answer_t;
  made       : made_t;
  op         : vector_op_t;
  hit        : hit_t;
  compare    : compare_t;

  sweep      : sweep_t;
  outstanding: array [tag_t] of outstanding_t;

  -- reference model
  logical    : array [tag_t] of entry_t;
  aborted    : array [tag_t] of boolean;
  inst       : array [tag_t] of inst_t;
  late       : array [tag_t] of mask_t;  -- started since a fence done named them
  running    : array [tag_t] of mask_t;  -- last event of the channel was a start
  gained     : array [tag_t] of mask_t;  -- started after the abort, not fenced since
  deferred   : array [tag_t] of boolean; -- aborted by tag with the fence slot full,
                                         -- no fence sent since
  rest       : boolean;

  used_fetch : 0..FETCH_BUDGET;
  used_flash : 0..FLASH_BUDGET;
  used_look  : 0..LOOKUP_BUDGET;
  used_abort : 0..ABORT_BUDGET;
  used_sweep : 0..SWEEP_BUDGET;

-- ===========================================================================
-- Channel masks
-- ===========================================================================
function mask_none(): mask_t;
var m: mask_t;
begin
  for c: chan_t do m[c] := false; endfor;
  return m;
end;

function mask_empty(m: mask_t): boolean;
begin
  for c: chan_t do
    if m[c] then return false; endif;
  endfor;
  return true;
end;

function mask_all(): mask_t;
var m: mask_t;
begin
  for c: chan_t do m[c] := true; endfor;
  return m;
end;

function mask_or(a: mask_t; b: mask_t): mask_t;
var m: mask_t;
begin
  for c: chan_t do m[c] := a[c] | b[c]; endfor;
  return m;
end;

function mask_and(a: mask_t; b: mask_t): mask_t;
var m: mask_t;
begin
  for c: chan_t do m[c] := a[c] & b[c]; endfor;
  return m;
end;

function mask_andnot(a: mask_t; b: mask_t): mask_t;
var m: mask_t;
begin
  for c: chan_t do m[c] := a[c] & !b[c]; endfor;
  return m;
end;

function mask_subset(a: mask_t; b: mask_t): boolean;
begin
  return mask_empty(mask_andnot(a, b));
end;

function mask_fence(m: mask_t): mask_t;
begin
  if mask_empty(m) then return mask_all(); endif;
  return m;
end;

-- a row never written has no fields, so a live view of it is stale
function same_entry(x: entry_t; y: entry_t): boolean;
begin
  if x.valid != y.valid then return false; endif;
  if !x.valid then return true; endif;
  if isundefined(x.owner) | isundefined(y.owner) then return false; endif;
  return x.owner = y.owner & x.mask = y.mask & x.fenced = y.fenced
         & x.fence_seen = y.fence_seen & x.started = y.started;
end;

function invalid_entry(): entry_t;
var e: entry_t;
begin
  undefine e;
  e.valid := false;
  return e;
end;

-- the SRAM word of tag t as its readers see it, with L in place of the valid bit
function row_word(t: tag_t; live: boolean): entry_t;
var e: entry_t;
begin
  e := sram[t];
  e.valid := live;
  return e;
end;

function row_holds(t: tag_t; live: boolean; x: entry_t): boolean;
var w: entry_t;
begin
  w := row_word(t, live);
  return same_entry(x, w);
end;

function queue_kind(k: kind_t): boolean;
begin
  return k != UPD_FENCE_DONE & k != UPD_SERVICE;
end;

-- a channel start of tag t still waits in the lane queue
function start_waits(t: tag_t): boolean;
begin
  return exists i: 0..QUEUE_DEPTH-1 do
    i < queue_n & queue[i].kind = UPD_CH_START & queue[i].tag = t
  endexists;
end;

-- channels whose start of tag t still waits in the lane queue
function queued_starts(t: tag_t): mask_t;
var m: mask_t;
begin
  m := mask_none();
  for i: 0..QUEUE_DEPTH-1 do
    if i < queue_n then
      if queue[i].kind = UPD_CH_START & queue[i].tag = t then m[queue[i].chan] := true; endif;
    endif;
  endfor;
  return m;
end;

-- an update of tag t pushed ahead of the sweep's start has not merged. Those
-- updates are the oldest, first the one whose read is out, then the queue head.
function early_waits(t: tag_t): boolean;
var n: 0..QUEUE_DEPTH + 1;
begin
  n := sweep.before;
  if n > 0 & fly.state = FLY_READ then
    if queue_kind(fly.upd.kind) then
      if fly.upd.tag = t then return true; endif;
      n := n - 1;
    endif;
  endif;
  return exists i: 0..QUEUE_DEPTH-1 do i < n & i < queue_n & queue[i].tag = t endexists;
end;

-- ===========================================================================
-- Start state
-- ===========================================================================
startstate "initialized lane"
begin
  even := false;
  for t: tag_t do
    sram[t] := invalid_entry();
    logical[t] := invalid_entry();
    av_l[t] := false;
    av_a[t] := false;
    av_d[t] := false;
    service[t] := false;
    aborted[t] := false;
    inst[t] := 0;
    late[t] := mask_none();
    running[t] := mask_none();
    gained[t] := mask_none();
    deferred[t] := false;
    undefine outstanding[t];
    outstanding[t].busy := false;
    op.set_l[t] := false;
    op.clr_l[t] := false;
    op.set_a[t] := false;
    op.set_d[t] := false;
    op.clr[t] := false;
    op.sv_set[t] := false;
    op.sv_clr[t] := false;
  endfor;
  undefine queue;
  queue_n := 0;
  undefine done_slot;
  done_full := false;
  undefine serv_slot;
  serv_full := false;
  queue_turn := false;
  serv_turn := false;
  undefine fly;
  fly.state := FLY_NONE;
  fly.held := 0;
  undefine fence;
  fence.full := false;
  undefine answer;
  answer.full := false;
  undefine made;
  made.full := false;
  undefine hit;
  hit.valid := false;
  undefine compare;
  compare.valid := false;
  undefine sweep;
  sweep.phase := SW_IDLE;
  rest := false;
  used_fetch := 0;
  used_flash := 0;
  used_look := 0;
  used_abort := 0;
  used_sweep := 0;
end;

-- ===========================================================================
-- Reference checks
-- ===========================================================================
procedure note_abort(t: tag_t);
begin
  assert logical[t].valid "abort of an empty tag";
  assert !aborted[t] "command aborted twice";
  aborted[t] := true;
end;

-- e is the state of the aborted command that the lane finishes
procedure check_finish(t: tag_t; e: entry_t);
begin
  assert !outstanding[t].busy "completion made while a fence is outstanding";
  assert forall c: chan_t do !(e.mask[c] & late[t][c]) endforall
    "completion made while a channel runs that started after its acknowledgment";
end;

function key_match(e: entry_t): boolean;
begin
  return e.valid & e.owner = sweep.owner;
end;

function row_passed(t: tag_t): boolean;
begin
  return sweep.phase = SW_TAIL | t < sweep.ptr;
end;

-- ===========================================================================
-- Merge
-- ===========================================================================
-- a service that sends a fence clears the started set, and only then writes
procedure clear_started(var e: entry_t; var stored: boolean);
begin
  if RESTART_FENCE != 2 & !mask_empty(e.started) then
    cover "service fence clears the started set" true;
    e.started := mask_none();
    stored := true;
  endif;
end;

-- merges u into (e, a, d), registers the side effects for the next edge and
-- tells whether a stored field changed, which is what makes a write, and
-- whether a service has to wait for a channel start
procedure merge(var e: entry_t; var a: boolean; var d: boolean; u: update_t;
                var stored: boolean; var again: boolean);
var t: tag_t;
var extra: mask_t;
var fenced: mask_t;
var fresh: entry_t;
begin
  t := u.tag;
  stored := false;
  again := false;
  if u.kind = UPD_LOOKUP & e.valid & !a then
    assert logical[t].valid "lookup answered from a retired entry";
  endif;
  assert same_entry(e, logical[t]) "merge starts from a stale state";

  switch u.kind
  case UPD_FETCH:
    if !e.valid then
      cover "fetch on a tag whose word holds a retired command" !isundefined(e.owner);
      undefine fresh;
      fresh.valid := true;
      fresh.owner := u.owner;
      fresh.mask := mask_none();
      fresh.fenced := mask_none();
      fresh.fence_seen := false;
      fresh.started := mask_none();
      e.valid := true;
      e.owner := u.owner;
      e.mask := mask_none();
      e.fenced := mask_none();
      e.fence_seen := false;
      e.started := mask_none();
      a := false;
      d := false;
      op.set_l[t] := true;
      op.clr[t] := true;
      op.sv_clr[t] := true;
      aborted[t] := false;
      inst[t] := inst[t] + 1;
      late[t] := queued_starts(t);
      gained[t] := mask_none();
      deferred[t] := false;
      stored := true;
      assert same_entry(e, fresh) & !a & !d "fetch on a retired tag does not start clean";
    endif;
  case UPD_CH_START:
    if e.valid then
      cover "channel restarts an aborted command after its fence done" a & e.fenced[u.chan];
      if a & !e.mask[u.chan] then gained[t][u.chan] := true; endif;
      -- the restarted bit stands for a started set of every channel
      if a & RESTART_FENCE = 2 then
        e.fenced[u.chan] := false;
        e.started := mask_all();
      elsif a & RESTART_FENCE = 3 & !e.mask[u.chan] then
        e.fenced[u.chan] := false;
        e.started[u.chan] := true;
      endif;
      e.mask[u.chan] := true;
      stored := true;
    endif;
  case UPD_CH_DONE:
    if e.valid then
      e.mask[u.chan] := false;
      stored := true;
    endif;
  case UPD_LOOKUP:
    answer.full := true;
    answer.tag := t;
    answer.post := e.valid & !a;
    if e.valid & !a then
      assert !aborted[t] "transfer completion posted for an aborted command";
      e.valid := false;
      op.clr_l[t] := true;
    endif;
  -- an abort by tag never waits for the fence slot. Where the slot is full
  -- the service bit is set, and a service sends the first fence (bank_lane,
  -- abort_defer)
  case UPD_ABORT:
    cover "abort by tag finds the command already aborted" e.valid & e.owner = u.owner & a;
    if e.valid & e.owner = u.owner & !a then
      a := true;
      op.set_a[t] := true;
      note_abort(t);
      if fence.full then
        assert !u.timed "abort in a quiet lane finds the fence slot full";
        cover "abort by tag finds the fence slot full" true;
        deferred[t] := true;
        if FAULT != 10 then op.sv_set[t] := true; endif;
      else
        fence.full := true;
        fence.tag := t;
        fence.mask := e.mask;
        fence.prior := mask_none();
      endif;
    endif;
  case UPD_FENCE_DONE:
    cover "fence done merged" e.valid;
    if e.valid then
      assert a "fence done for a tag that is not aborted";
      -- the union may hold a channel that started again after it acknowledged
      cover "fence done leaves a started channel out of the union"
        !mask_empty(mask_and(u.mask, e.started));
      fenced := mask_or(e.fenced, mask_andnot(u.mask, e.started));
      if mask_empty(mask_andnot(e.mask, fenced)) & !made.full & !start_waits(t) then
        check_finish(t, e);
        cover "fence done finishes the command" true;
        if !d then
          made.full := true;
          made.tag := t;
        endif;
        e.valid := false;
        op.clr_l[t] := true;
      else
        e.fenced := fenced;
        e.fence_seen := true;
        e.started := mask_none();
        op.sv_set[t] := true;
        stored := true;
      endif;
    endif;
  case UPD_SERVICE:
    if e.valid & a then
      extra := mask_andnot(e.mask, e.fenced);
      if !e.fence_seen then
        cover "service sends the first fence of a deferred abort by tag" deferred[t];
        deferred[t] := false;
        fence.full := true;
        fence.tag := t;
        fence.mask := e.mask;
        fence.prior := mask_none();
        gained[t] := mask_andnot(gained[t], e.mask);
        clear_started(e, stored);
      elsif !mask_empty(extra) then
        assert mask_subset(extra, gained[t]) "further fence names a channel not gained since the abort";
        fence.full := true;
        fence.tag := t;
        fence.mask := extra;
        fence.prior := e.fenced;
        gained[t] := mask_andnot(gained[t], extra);
        clear_started(e, stored);
      elsif start_waits(t) then
        cover "service waits for a channel start of its tag" true;
        op.sv_set[t] := true;
        again := true;
      else
        check_finish(t, e);
        cover "service finishes an aborted command" true;
        if !d then
          made.full := true;
          made.tag := t;
        endif;
        e.valid := false;
        op.clr_l[t] := true;
      endif;
    else
      error "service for a tag that is not aborted";
    endif;
  endswitch;

  -- the reference drops the fields of a retired command
  if e.valid then
    logical[t] := e;
  else
    logical[t] := invalid_entry();
  endif;
end;

-- ===========================================================================
-- Key check on write
-- ===========================================================================
procedure key_check_result(t: tag_t; abort: boolean; drop: boolean);
begin
  if abort then
    fly.a := true;
    op.set_a[t] := true;
    op.sv_set[t] := true;
    note_abort(t);
  endif;
  if abort | drop then
    fly.d := fly.d | sweep.reset;
    op.set_d[t] := op.set_d[t] | sweep.reset;
  endif;
end;

-- ===========================================================================
-- Candidates
-- ===========================================================================
function can_start(u: update_t): boolean;
begin
  switch u.kind
  case UPD_LOOKUP:  return !answer.full;
  case UPD_SERVICE: return !fence.full & !made.full;
  else              return true;
  endswitch;
end;

-- ===========================================================================
-- Quiescence
-- ===========================================================================
function quiet(): boolean;
begin
  if queue_n != 0 | done_full | serv_full | fence.full | answer.full | made.full then
    return false;
  endif;
  if fly.state = FLY_READ then return false; endif;
  if fly.state = FLY_HOLD then
    if fly.dirty then return false; endif;
  endif;
  if sweep.phase != SW_IDLE | hit.valid | compare.valid then return false; endif;
  for t: tag_t do
    if service[t] | outstanding[t].busy then return false; endif;
    if op.set_l[t] | op.clr_l[t] | op.set_a[t] | op.set_d[t] | op.clr[t]
       | op.sv_set[t] | op.sv_clr[t] then
      return false;
    endif;
  endfor;
  return true;
end;

-- ===========================================================================
-- One clock cycle
-- ===========================================================================
-- push       update offered to the queue (0: none)
-- stall      the fence unit and the orderer take nothing this cycle
-- done_tag   the fence unit reports the fence of this tag done (ROW_COUNT: none)
-- start      a sweep request for port 0 (0: none, 1: abort by ID, 2: reset)
procedure cycle(push: update_t; pushing: boolean; stall: boolean; done_tag: ptr_t; start: 0..2);
var
  sweep_slot  : boolean;
  write_now   : boolean;
  data_cycle  : boolean;
  cand        : 0..3;     -- 0 none, 1 fence done, 2 service, 3 queue head
  act_merge   : boolean;
  act_read    : boolean;
  u           : update_t;
  t           : tag_t;
  e           : entry_t;
  a           : boolean;
  d           : boolean;
  stored      : boolean;
  marks       : boolean;  -- the merge makes the state dirty
  retired     : 0..HELD_LIMIT + 1;
  check_a     : boolean;
  check_d     : boolean;
  merged_tag  : ptr_t;
  abort_now   : ptr_t;
  old_fly     : fly_t;
  old_hit     : hit_t;
  old_compare : compare_t;
  old_av_l    : array [tag_t] of boolean;
  old_av_a    : array [tag_t] of boolean;
  old_op      : vector_op_t;
  view        : entry_t;
  view_a      : boolean;
  hit_now     : boolean;
  hit_tag     : tag_t;
  hit_new     : boolean;
  was_aborted : boolean;
  engine_set  : array [tag_t] of boolean;
  engine_d    : array [tag_t] of boolean;
  engine_sv   : array [tag_t] of boolean;
  offer       : ptr_t;
  enter_tail  : boolean;
  again       : boolean;  -- a service waits for a channel start
  queue_merged: boolean;
  queue_count : 0..QUEUE_DEPTH;
  applied     : kind_t;   -- kind of the update merged this cycle
  applied_any : boolean;
begin
  enter_tail := false;
  old_fly := fly;
  old_hit := hit;
  old_compare := compare;
  old_av_l := av_l;
  old_av_a := av_a;
  old_op := op;
  again := false;
  queue_merged := false;
  queue_count := queue_n;
  applied_any := false;
  undefine applied;
  for x: tag_t do
    op.set_l[x] := false;
    op.clr_l[x] := false;
    op.set_a[x] := false;
    op.set_d[x] := false;
    op.clr[x] := false;
    op.sv_set[x] := false;
    op.sv_clr[x] := false;
    engine_set[x] := false;
    engine_d[x] := false;
    engine_sv[x] := false;
  endfor;
  merged_tag := ROW_COUNT;
  abort_now := ROW_COUNT;
  retired := 0;
  marks := false;

  -- slot of this cycle
  sweep_slot := sweep.phase = SW_RUN & even & sweep.ptr < ROW_COUNT
                & !(SWEEP_WAITS_OLDER & sweep.before > 0);
  data_cycle := old_fly.state = FLY_READ;
  write_now := !sweep_slot & old_fly.state = FLY_HOLD & old_fly.dirty;

  -- candidate
  cand := 0;
  act_merge := false;
  act_read := false;
  if !data_cycle then
    for k: 1..3 do
      if cand = 0 then
        undefine u;
        if k = 1 & done_full then u := done_slot; endif;
        -- the service slot yields to an abort by tag at the queue head unless
        -- it has the turn (bank_lane, service_go)
        if k = 2 & serv_full & !(queue_turn & queue_n > 0 & can_start(queue[0]))
           & !(queue_n > 0 & queue[0].kind = UPD_ABORT & !serv_turn) then
          u := serv_slot;
        endif;
        if k = 3 & queue_n > 0 then u := queue[0]; endif;
        if !isundefined(u.kind) then
          if can_start(u) then
            if old_fly.state = FLY_HOLD & old_fly.tag = u.tag then
              cand := k;
              act_merge := true;
            elsif !sweep_slot & (FAULT = 4 | !write_now)
                  & (old_fly.state = FLY_NONE | !old_fly.dirty | FAULT = 4) then
              cand := k;
              act_read := true;
            endif;
          endif;
        endif;
      endif;
    endfor;
  endif;
  if act_read then write_now := false; endif;
  if cand = 1 then u := done_slot; undefine done_slot; done_full := false; endif;
  if cand = 2 then u := serv_slot; undefine serv_slot; serv_full := false; endif;
  if cand = 3 then
    u := queue[0];
    for i: 0..QUEUE_DEPTH-1 do
      if i + 1 < queue_n then queue[i] := queue[i+1]; endif;
    endfor;
    queue_n := queue_n - 1;
    undefine queue[queue_n];
  endif;

  -- write slot, which retires the queue updates it holds
  if write_now then
    t := old_fly.tag;
    sram[t] := old_fly.entry;
    fly.dirty := false;
    retired := old_fly.held;
    fly.held := 0;
  endif;

  -- key check on the written state
  check_a := false;
  check_d := false;
  if write_now & sweep.phase != SW_IDLE then
    t := old_fly.tag;
    if row_passed(t) & key_match(old_fly.entry) & (KEY_CHECK != 1 | !act_merge) then
      a := old_fly.a;
      if HIT_RULE = 1 & old_compare.valid & old_compare.tag = t then a := true; endif;
      if !a then
        cover "key check aborts a command written behind the sweep" true;
        cover "key check aborts a state whose cycle also merges" act_merge;
        check_a := true;
      elsif sweep.reset & !old_fly.d then
        check_d := true;
      endif;
    endif;
  endif;
  if check_a then abort_now := old_fly.tag; endif;
  if (check_a | check_d) & KEY_CHECK = 3 then
    key_check_result(old_fly.tag, check_a, check_d);
  endif;

  -- merge of this cycle
  if data_cycle then
    t := old_fly.tag;
    u := old_fly.upd;
    e := row_word(t, av_l[t]);
    a := av_a[t];
    d := av_d[t];
    if FAULT != 3 & old_hit.valid & old_hit.new & old_hit.tag = t then
      cover "data cycle takes A from the registered hit" true;
      a := true;
      d := d | sweep.reset;
    endif;
    was_aborted := a;
    merge(e, a, d, u, stored, again);
    applied_any := true;
    applied := u.kind;
    if queue_kind(u.kind) then queue_merged := true; endif;
    marks := stored | (old_compare.valid & old_compare.tag = t & FAULT != 5);
    cover "update applied without a write" !marks;
    fly.state := FLY_HOLD;
    fly.entry := e;
    fly.a := a;
    fly.d := d;
    fly.dirty := marks;
    fly.held := 0;
    undefine fly.upd;
    if queue_kind(u.kind) then
      if marks then fly.held := 1; else retired := retired + 1; endif;
    endif;
    merged_tag := t;
    if a & !was_aborted then abort_now := t; endif;
    if u.timed then
      assert u.age <= 1 "abort path longer than the limit";
      cover "abort in a quiet lane reaches its fence slot" true;
    endif;
  elsif act_merge then
    cover "update merged in the write cycle" write_now;
    cover "update merged into the in-flight state in a sweep slot" sweep_slot;
    cover "update merged in the compare cycle of its tag" old_compare.valid & old_compare.tag = old_fly.tag;
    t := old_fly.tag;
    e := fly.entry;
    a := fly.a;
    d := fly.d;
    -- own hit of this cycle, seen by the merge
    if HIT_RULE = 1 & old_compare.valid & old_compare.tag = t then
      if key_match(old_fly.entry) & !old_fly.a then
        a := true;
        d := d | sweep.reset;
      endif;
    endif;
    was_aborted := a;
    merge(e, a, d, u, stored, again);
    applied_any := true;
    applied := u.kind;
    if queue_kind(u.kind) then queue_merged := true; endif;
    -- a merge in the compare cycle is written even when it stores nothing, so
    -- that the key check judges the state that gave no new hit
    marks := stored | (old_compare.valid & old_compare.tag = t & FAULT != 5);
    cover "update merged in the compare cycle that stores nothing"
      !stored & old_compare.valid & old_compare.tag = t;
    cover "clean update merged while the state waits for its write"
      !marks & fly.dirty;
    fly.entry := e;
    fly.a := a;
    fly.d := d;
    if marks & (!write_now | FAULT != 1) then fly.dirty := true; endif;
    -- a clean update merged in the write cycle retires with that write, since
    -- the state it leaves behind is clean and no later write would come
    if queue_kind(u.kind) then
      if (fly.dirty & (marks | FAULT != 7)) | (FAULT = 9 & write_now & !marks) then
        fly.held := fly.held + 1;
      else
        retired := retired + 1;
      endif;
    endif;
    merged_tag := t;
    if a & !was_aborted then abort_now := t; endif;
    if u.timed then assert u.age <= 1 "abort path longer than the limit"; endif;
  elsif act_read then
    cover "read issued in the compare cycle of its tag" old_compare.valid & old_compare.tag = u.tag;
    fly.state := FLY_READ;
    fly.tag := u.tag;
    fly.upd := u;
    undefine fly.entry;
    fly.a := false;
    fly.d := false;
    fly.dirty := false;
    fly.held := 0;
  endif;
  if (check_a | check_d) & KEY_CHECK != 3 then
    key_check_result(old_fly.tag, check_a, check_d);
  endif;

  -- comparison in the cycle after a sweep read
  if old_compare.valid then
    hit_tag := old_compare.tag;
    if old_fly.state = FLY_HOLD & old_fly.tag = hit_tag & FAULT != 2 then
      cover "sweep compares the in-flight copy" old_fly.dirty;
      cover "sweep compares a clean in-flight copy that has retired" !old_fly.dirty & !old_fly.entry.valid;
      view := old_fly.entry;
      view_a := old_fly.a;
    else
      view := old_compare.word;
      if FAULT = 8 then
        view.valid := old_av_l[hit_tag];
      elsif FAULT != 6 then
        view.valid := (old_av_l[hit_tag] | old_op.set_l[hit_tag]) & !old_op.clr_l[hit_tag];
      endif;
      cover "sweep view finds a retired command in the word"
        !view.valid & !isundefined(view.owner);
      view_a := old_av_a[hit_tag] | old_op.set_a[hit_tag];
    endif;
    assert same_entry(view, logical[hit_tag]) | merged_tag = hit_tag "sweep compares a stale state";
    hit_now := key_match(view);
    hit_new := hit_now & !view_a;
    if HIT_RULE = 2 & abort_now = hit_tag then hit_new := false; endif;
    if HIT_RULE = 3 & (merged_tag = hit_tag | (write_now & old_fly.tag = hit_tag)) then
      hit_new := false;
    endif;
    undefine hit;
    hit.valid := hit_now;
    if hit_now then
      hit.new := hit_new;
      hit.tag := hit_tag;
      hit.mask := view.mask;
      hit.inst := inst[hit_tag];
    endif;

    -- the lane's own hit aborts its in-flight copy at once
    if hit_new & fly.state = FLY_HOLD & fly.tag = hit_tag then
      fly.a := true;
      fly.d := fly.d | sweep.reset;
    endif;
  else
    undefine hit;
    hit.valid := false;
  endif;

  -- sweep engine acts on the hit registered at the last edge
  if old_hit.valid then
    t := old_hit.tag;
    if old_hit.new & !old_av_a[t] then
      assert inst[t] = old_hit.inst & logical[t].valid "sweep aborts a command that has completed";
      note_abort(t);
      engine_set[t] := true;
      engine_d[t] := sweep.reset;
      assert !outstanding[t].busy "second fence for one abort";
      outstanding[t].busy := true;
      outstanding[t].fenced := old_hit.mask;
      outstanding[t].sent := mask_fence(old_hit.mask);
    elsif sweep.reset then
      engine_d[t] := true;
    endif;
  endif;

  -- sweep engine: rows, tail and end
  undefine compare;
  compare.valid := false;
  if sweep.phase = SW_RUN then
    if sweep_slot then
      compare.valid := true;
      assert !early_waits(sweep.ptr) "sweep reads a tag ahead of an older update of it";
      compare.tag := sweep.ptr;
      compare.word := sram[sweep.ptr];
      sweep.ptr := sweep.ptr + 1;
    elsif sweep.ptr = ROW_COUNT & !old_compare.valid & !old_hit.valid then
      sweep.phase := SW_TAIL;
      enter_tail := true;
    endif;
  elsif sweep.phase = SW_TAIL then
    if retired >= sweep.owed then
      sweep.owed := 0;
    else
      sweep.owed := sweep.owed - retired;
    endif;
    if sweep.owed = 0 then
      for x: tag_t do
        assert !(logical[x].valid & logical[x].owner = sweep.owner) | aborted[x]
          "sweep ends with a matching command not aborted";
      endfor;
      undefine sweep;
      sweep.phase := SW_IDLE;
    endif;
  endif;

  -- the service slot takes the turn after it has yielded to an abort by tag,
  -- and gives it back when a service merges (bank_lane, service_turn)
  if applied_any then
    if applied = UPD_SERVICE then
      serv_turn := false;
    elsif applied = UPD_ABORT & serv_full then
      cover "service slot yields to an abort by tag" true;
      serv_turn := true;
    endif;
  endif;

  -- service scanner offers a set bit whose clear is not on its way
  offer := ROW_COUNT;
  if !serv_full & cand != 2 then
    for x: tag_t do
      if offer = ROW_COUNT & service[x] & !old_op.sv_clr[x] & !op.sv_clr[x] then offer := x; endif;
    endfor;
  endif;
  if offer < ROW_COUNT & !serv_full then
    undefine serv_slot;
    serv_slot.kind := UPD_SERVICE;
    serv_slot.tag := offer;
    serv_slot.timed := false;
    serv_full := true;
    op.sv_clr[offer] := true;
  endif;

  -- abort vector and service bits take the registered outputs
  for x: tag_t do
    if old_op.clr_l[x] then av_l[x] := false; endif;
    if old_op.set_l[x] then av_l[x] := true; endif;
    if old_op.clr[x] then
      av_a[x] := false;
      av_d[x] := false;
    endif;
    if old_op.set_a[x] | engine_set[x] then av_a[x] := true; endif;
    if old_op.set_d[x] | engine_d[x] then av_d[x] := true; endif;
    if old_op.sv_clr[x] then service[x] := false; endif;
    if old_op.sv_set[x] | engine_sv[x] then service[x] := true; endif;
  endfor;

  -- fence unit and orderer
  if !stall then
    if fence.full then
      t := fence.tag;
      if outstanding[t].busy then
        outstanding[t].fenced := mask_or(outstanding[t].fenced, mask_or(fence.mask, fence.prior));
        outstanding[t].sent := mask_or(outstanding[t].sent, mask_fence(fence.mask));
      else
        outstanding[t].busy := true;
        outstanding[t].fenced := mask_or(fence.mask, fence.prior);
        outstanding[t].sent := mask_fence(fence.mask);
      endif;
      undefine fence;
      fence.full := false;
    endif;
    undefine answer;
    answer.full := false;
    undefine made;
    made.full := false;
  endif;
  if done_tag < ROW_COUNT & !done_full & cand != 1 then
    t := done_tag;
    undefine done_slot;
    done_slot.kind := UPD_FENCE_DONE;
    done_slot.tag := t;
    done_slot.mask := outstanding[t].fenced;
    done_slot.timed := false;
    done_full := true;
    late[t] := mask_andnot(late[t], outstanding[t].sent);
    undefine outstanding[t];
    outstanding[t].busy := false;
  endif;

  -- queue push
  if pushing then
    queue[queue_n] := push;
    queue_n := queue_n + 1;
    if push.kind = UPD_CH_START then late[push.tag][push.chan] := true; endif;
  endif;
  for i: 0..QUEUE_DEPTH-1 do
    if i < queue_n then
      if queue[i].timed & queue[i].age < 3 then queue[i].age := queue[i].age + 1; endif;
    endif;
  endfor;

  -- snapshot of the lane's pushes less its retired queue updates
  if enter_tail then
    sweep.owed := queue_n + fly.held;
    if fly.state = FLY_READ then
      if queue_kind(fly.upd.kind) then sweep.owed := sweep.owed + 1; endif;
    endif;
  endif;

  -- updates pushed ahead of the sweep's start merge in queue order
  if sweep.phase = SW_RUN & queue_merged then
    if sweep.before > 0 then sweep.before := sweep.before - 1; endif;
  endif;

  -- sweep request
  if start > 0 then
    cover "sweep starts behind queued updates" queue_n > 0;
    sweep.before := queue_n;
    if fly.state = FLY_READ then
      if queue_kind(fly.upd.kind) then sweep.before := sweep.before + 1; endif;
    endif;
    sweep.phase := SW_RUN;
    sweep.reset := start = 2;
    sweep.owner := 0;
    sweep.ptr := 0;
    used_sweep := used_sweep + 1;
  endif;

  -- a service that waited lets the next queue update go first
  if again then
    queue_turn := true;
  elsif queue_merged | queue_count = 0 then
    queue_turn := false;
  endif;

  if sweep.phase = SW_RUN then even := !even; else even := false; endif;
end;

-- ===========================================================================
-- Stimulus
-- ===========================================================================
const
  PUSH_CHOICES : 16;

-- 0 none, 1-4 fetch, 5-8 channel started, 9-10 channel 0 finished,
-- 11-12 lookup, 13-16 abort by tag
function push_update(i: 0..PUSH_CHOICES): update_t;
var u: update_t;
var j: 0..3;
begin
  undefine u;
  u.timed := false;
  u.age := 0;
  if i >= 1 & i <= 4 then
    j := i - 1;
    u.kind := UPD_FETCH;
    u.tag := j / 2;
    u.owner := j % 2;
  elsif i >= 5 & i <= 8 then
    j := i - 5;
    u.kind := UPD_CH_START;
    u.tag := j / 2;
    u.chan := j % 2;
  elsif i >= 9 & i <= 10 then
    u.kind := UPD_CH_DONE;
    u.tag := i - 9;
    u.chan := 0;
  elsif i >= 11 & i <= 12 then
    u.kind := UPD_LOOKUP;
    u.tag := i - 11;
  elsif i >= 13 then
    j := i - 13;
    u.kind := UPD_ABORT;
    u.tag := j / 2;
    u.owner := j % 2;
  endif;
  return u;
end;

-- no fetch event reaches the lane during the tail, since the fetch link is
-- held from the last row read and the tail waits for those already taken.
-- A channel that runs a command reports it finished before it starts it again.
function push_allowed(i: 0..PUSH_CHOICES): boolean;
var u: update_t;
begin
  if i = 0 then return true; endif;
  if queue_n = QUEUE_DEPTH then return false; endif;
  if i <= 4 then return used_fetch < FETCH_BUDGET & sweep.phase != SW_TAIL; endif;
  if i <= 8 then
    u := push_update(i);
    if running[u.tag][u.chan] then return false; endif;
  endif;
  if i <= 10 then return used_flash < FLASH_BUDGET; endif;
  if i <= 12 then return used_look < LOOKUP_BUDGET; endif;
  return used_abort < ABORT_BUDGET;
end;

procedure count_push(i: 0..PUSH_CHOICES);
var u: update_t;
begin
  if i = 0 then return; endif;
  u := push_update(i);
  if u.kind = UPD_CH_START then running[u.tag][u.chan] := true; endif;
  if u.kind = UPD_CH_DONE then running[u.tag][u.chan] := false; endif;
  if i <= 4 then used_fetch := used_fetch + 1;
  elsif i <= 10 then used_flash := used_flash + 1;
  elsif i <= 12 then used_look := used_look + 1;
  else used_abort := used_abort + 1;
  endif;
end;

-- an abort that reaches a quiet lane must have its fence slot at edge 3
function lane_idle(): boolean;
begin
  return queue_n = 0 & !done_full & !serv_full & !fence.full & sweep.phase = SW_IDLE
         & fly.state != FLY_READ & !(fly.state = FLY_HOLD & fly.dirty)
         & forall t: tag_t do !service[t] & !op.sv_set[t] & !outstanding[t].busy endforall;
end;

-- the terms that rule out most of the 306 instances come first, because the
-- verifier spends much of its time in this guard
ruleset pk: 0..PUSH_CHOICES; stall: boolean; done_tag: ptr_t; start: 0..2 do
rule "clock"
  (start = 0 | (sweep.phase = SW_IDLE & used_sweep < SWEEP_BUDGET))
  & (done_tag = ROW_COUNT | (outstanding[done_tag].busy & !done_full))
  & (!stall | STALL_ANY | fence.full | answer.full | made.full)
  & push_allowed(pk)
==>
var u: update_t;
begin
  u := push_update(pk);
  if pk != 0 & u.kind = UPD_ABORT & lane_idle() & start = 0 then u.timed := true; endif;
  count_push(pk);
  cycle(u, pk != 0, stall, done_tag, start);
end;
end;

-- a quiet lane has somewhere to go, so that a stuck lane stands out
rule "rest"
  quiet()
==>
begin
  rest := !rest;
end;

-- ===========================================================================
-- Properties
-- ===========================================================================
invariant "a written in-flight state matches its row"
  fly.state != FLY_HOLD | fly.dirty | row_holds(fly.tag, fly.entry.valid, fly.entry);

invariant "a quiet lane has written every merged update"
  !quiet() | forall t: tag_t do row_holds(t, av_l[t], logical[t]) endforall;

invariant "queue updates wait only for a write"
  fly.held = 0 | (fly.state = FLY_HOLD & fly.dirty);

invariant "the in-flight copy holds every merged update"
  fly.state != FLY_HOLD | same_entry(fly.entry, logical[fly.tag]);

-- an aborted command keeps a fence, a fence done or a service bit on its way
-- until it finishes, so that no abort is left without its fences
invariant "a quiet lane holds no aborted command"
  !quiet() | forall t: tag_t do !(logical[t].valid & aborted[t]) endforall;
