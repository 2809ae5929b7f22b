-- ---------------------------------------------------------------------------
-- messages.m : abort, fence and completion messages of Luque-ARS
-- ---------------------------------------------------------------------------

-- ===========================================================================
-- Sizes
-- ===========================================================================
const
  TAG_COUNT      : 2;     -- tags 0 and 1 share bank 0, tag 2 sits in bank 1
  BANK_COUNT     : 2;
  ROW_COUNT      : 2;
  CHANNEL_COUNT  : 2;
  ID_COUNT       : 1;     -- sqid, cid and nsid folded into one field
  SOURCE_DEPTH   : 1;
  LANE_DEPTH     : 2;
  MATCH_DEPTH    : 1;
  FENCE_ENTRIES  : 2;
  ACK_DEPTH      : 2;
  BUFFER_SIZE    : 2;
  CIN_MARGIN     : 0;     -- stands for the 8 free entries of the design
  EPOCH_COUNT    : 4;

-- ===========================================================================
-- Stimulus budget
-- ===========================================================================
  FETCH_BUDGET   : 2;
  FLASH_BUDGET   : 2;
  XFER_BUDGET    : 0;
  CIN_BUDGET     : 2;
  ABORT_BUDGET   : 1;
  SWEEP_BUDGET   : 1;     -- abort by ID or preempt
  RESET_BUDGET   : 1;     -- controller resets
  CORE_BUDGET    : 0;     -- core reset alone
  CONFIG_BUDGET  : 0;     -- configuration reset alone
  BOTH_BUDGET    : 0;     -- both resets together
  OVERLAP_BUDGET : 0;     -- core reset at the end of a configuration reset
  CTRL_BUDGET    : 0;     -- CTRL writes that disable a host port
  STALL_BUDGET   : 0;     -- host ports that stop taking completions
  REQUEST_PORTS  : 1;     -- host ports that send requests
  BEHIND_BUDGET  : 0;     -- aborts by tag sent behind a waiting sweep request
  REUSE_BUDGET   : 0;     -- fetches that reuse a tag as early as the notes allow

-- ===========================================================================
-- Design options (true: proposed with the model, false: as the specification first read,
-- for OVERLAP_ADVANCES as release 1.0, and for the last three as release 1.3)
-- ===========================================================================
  WINDOW_AT_PORT      : true;    -- drop window opens when the port takes the reset
  MADE_IN_WINDOW      : true;    -- made completions obey the drop window too
  TAIL_HOLDS_FETCH    : true;    -- no fetch event taken after the last row read
  ORDERED_FINISH      : true;    -- finish waits for older updates of the tag
  SEQUENCERS_RESET    : true;    -- power-on also clears the channel sequencers
  OVERLAP_ADVANCES    : true;    -- a core reset at the end of a configuration reset advances
                                 -- the epoch (release 1.1), and does not return it to 0
  RESTART_FENCE       : 3;       -- restart rule, given below
  ABORT_NUMBERED_LATE : true;    -- an abort by tag behind a waiting sweep request is
                                 -- numbered once the request has left for the sweep
  SWEEP_WAITS_OLDER   : true;    -- a sweep reads no row before every older update
  FETCH_AFTER_FINISH  : true;    -- a fetch waits while its tag holds an aborted command

--   RESTART_FENCE 1  as first read: a start leaves the fenced set, and every fence done
--                    takes the union
--   RESTART_FENCE 2  a start on an aborted entry takes its channel out of the fenced set
--                    and marks the entry restarted, and the next fence done keeps the set
--   RESTART_FENCE 3  a start that gains a channel on an aborted entry moves it from the
--                    fenced set to the started set, which the next fence done leaves out
--                    of the union and a service that sends a fence clears

-- ===========================================================================
-- Checks
-- ===========================================================================
  READ_CHECK     : true;  -- a sweep read finds no older update of its tag pending

-- ===========================================================================
-- Deliberate faults for the self-test (0: none)
-- ===========================================================================
--   1  a lookup leaves dispatch without waiting for older updates
--   2  the fence unit takes acknowledgments of any epoch
--   3  a lane ignores the hit that its comparator has registered
--   4  the sweep ends without waiting for queued fetch events
--   5  an abort by tag that finds its lane's fence slot full does not set the
--      service bit of its tag
  FAULT          : 0;

  SEQ_LIMIT      : FETCH_BUDGET + FLASH_BUDGET + XFER_BUDGET + CIN_BUDGET + ABORT_BUDGET;
  INST_LIMIT     : FETCH_BUDGET;

-- ===========================================================================
-- Types
-- ===========================================================================
type
  tag_t     : 0..TAG_COUNT-1;
  bank_t    : 0..BANK_COUNT-1;
  row_t     : 0..ROW_COUNT-1;
  ptr_t     : 0..ROW_COUNT;
  chan_t    : 0..CHANNEL_COUNT-1;
  port_t    : 0..1;
  id_t      : 0..ID_COUNT-1;
  epoch_t   : 0..EPOCH_COUNT-1;
  seq_t     : 0..SEQ_LIMIT;
  inst_t    : 0..INST_LIMIT;
  cmd_t     : 1..INST_LIMIT;
  idx_t     : scalarset(BUFFER_SIZE);
  fence_t   : scalarset(FENCE_ENTRIES);
  mask_t    : array [chan_t] of boolean;
  stage_t   : enum { ST_FETCH, ST_FLASH, ST_XFER };

  src_t     : enum { SRC_FETCH, SRC_FLASH, SRC_XFER, SRC_CIN, SRC_HP0, SRC_HP1 };
  kind_t    : enum { UPD_FETCH, UPD_CH_START, UPD_CH_DONE, UPD_XFER, UPD_LOOKUP, UPD_ABORT };

  -- inst is the command the update belongs to, kept for the checks only
  update_t : record
    kind   : kind_t;
    tag    : tag_t;
    seq    : seq_t;
    owner  : port_t;
    id     : id_t;
    chan   : chan_t;
    idx    : idx_t;
    inst   : inst_t;
    tail   : boolean;
  end;

  fifo_t : record
    count  : 0..SOURCE_DEPTH;
    slot   : array [0..SOURCE_DEPTH-1] of update_t;
  end;

  queue_t : record
    count  : 0..LANE_DEPTH;
    slot   : array [0..LANE_DEPTH-1] of update_t;
  end;

  entry_t : record
    valid      : boolean;
    owner      : port_t;
    id         : id_t;
    stage      : stage_t;
    mask       : mask_t;
    fenced     : mask_t;
    fence_seen : boolean;
    started    : mask_t;
    inst       : inst_t;
  end;

  fence_req_t : record
    full   : boolean;
    tag    : tag_t;
    mask   : mask_t;
    prior  : mask_t;
    inst   : inst_t;
  end;

  lane_t : record
    queue       : queue_t;
    fence       : fence_req_t;    -- fence slot, the lane's fence credit
    made_full   : boolean;        -- made-completion register
    made_port   : port_t;
    made_inst   : inst_t;
    finish_full : boolean;        -- service held for older updates
    finish_tag  : tag_t;
  end;

  sweep_kind_t : enum { SW_KEY, SW_RESET };

  sweep_req_t : record
    kind   : sweep_kind_t;
    port   : port_t;
    owner  : port_t;
    use_id : boolean;
    id     : id_t;
  end;

  hit_t : record
    valid  : boolean;
    new    : boolean;
    tag    : tag_t;
    mask   : mask_t;
    inst   : inst_t;
  end;

  phase_t : enum { PH_IDLE, PH_READ, PH_HANDLE, PH_TAIL };

  -- updates numbered below mark were taken before the sweep started
  sweep_t : record
    phase  : phase_t;
    req    : sweep_req_t;
    ptr    : ptr_t;
    mark   : seq_t;
    hit    : array [bank_t] of hit_t;
  end;

  fentry_t : record
    busy   : boolean;
    tag    : tag_t;
    outst  : mask_t;
    fenced : mask_t;
    inst   : inst_t;
  end;

  ack_t : record
    full   : boolean;
    epoch  : epoch_t;
    tag    : tag_t;
    inst   : inst_t;
  end;

  bstate_t : enum { B_FREE, B_WAIT, B_RESOLVED };

  bentry_t : record
    state  : bstate_t;
    port   : port_t;
    drop   : boolean;
    made   : boolean;
    inst   : inst_t;
  end;

  cin_t : record
    full   : boolean;
    tag    : tag_t;
    seq    : seq_t;
    inst   : inst_t;
  end;

  out_t : record
    full   : boolean;
    inst   : inst_t;
  end;

  pin_t : record
    full   : boolean;
    req    : sweep_req_t;
  end;

  behind_t : record
    full   : boolean;
    upd    : update_t;
  end;

  -- reference record of one command
  cmd_rec_t : record
    tag       : tag_t;
    owner     : port_t;
    id        : id_t;
    cin       : boolean;     -- its completion was taken on cin_
    cin_first : boolean;     -- taken with no abort or matching sweep ahead of it
    looked    : boolean;     -- its lookup has merged
    doomed    : boolean;     -- the transfer stage's completion must not post
    silent    : boolean;     -- no completion may post (controller reset)
    discarded : boolean;     -- a core reset came first
    aborts    : 0..2;
    posted    : 0..2;
    running   : mask_t;      -- channels started and not finished
    stopped   : mask_t;      -- channels that acknowledged a fence for it
    late      : mask_t;      -- channels started since their last acknowledgment
    gained    : mask_t;      -- channels started after the abort and not fenced since
    deferred  : boolean;     -- aborted by tag with the fence slot full, no fence sent
  end;

-- ===========================================================================
-- State
-- ===========================================================================
var
  source     : array [src_t] of fifo_t;
  seq_next   : seq_t;
  lane       : array [bank_t] of lane_t;
  table      : array [tag_t] of entry_t;
  abort_a    : array [tag_t] of boolean;
  abort_d    : array [tag_t] of boolean;
  service    : array [tag_t] of boolean;

  pin        : array [port_t] of pin_t;
  behind     : array [port_t] of behind_t;
  sweep      : sweep_t;
  drop_win   : array [port_t] of boolean;
  match_q    : array [0..MATCH_DEPTH-1] of fence_req_t;

  fence_tab  : array [fence_t] of fentry_t;
  acks       : array [chan_t] of array [0..ACK_DEPTH-1] of ack_t;
  epoch      : epoch_t;

  cin_q      : cin_t;
  buffer     : array [idx_t] of bentry_t;
  order      : array [0..BUFFER_SIZE-1] of idx_t;
  order_n    : 0..BUFFER_SIZE;
  out        : array [port_t] of out_t;
  hp_en      : array [port_t] of boolean;
  stalled    : array [port_t] of boolean;

  -- reference model
  cmd        : array [cmd_t] of cmd_rec_t;
  inst_next  : 1..INST_LIMIT+1;
  last_inst  : array [tag_t] of inst_t;
  reset_win  : array [port_t] of boolean;

  -- budgets used
  used_flash : 0..FLASH_BUDGET;
  used_xfer  : 0..XFER_BUDGET;
  used_cin   : 0..CIN_BUDGET;
  used_abort : 0..ABORT_BUDGET;
  used_sweep : 0..SWEEP_BUDGET;
  used_reset : 0..RESET_BUDGET;
  used_core  : 0..CORE_BUDGET;
  used_cfg   : 0..CONFIG_BUDGET;
  used_both  : 0..BOTH_BUDGET;
  used_overlap : 0..OVERLAP_BUDGET;
  used_ctrl  : 0..CTRL_BUDGET;
  used_stall : 0..STALL_BUDGET;
  used_behind: 0..BEHIND_BUDGET;
  used_reuse : 0..REUSE_BUDGET;

-- ===========================================================================
-- Channel masks
-- ===========================================================================
function mask_none(): mask_t;
var m: mask_t;
begin
  for c: chan_t do m[c] := false; endfor;
  return m;
end;

function mask_all(): mask_t;
var m: mask_t;
begin
  for c: chan_t do m[c] := true; endfor;
  return m;
end;

function mask_empty(m: mask_t): boolean;
begin
  for c: chan_t do
    if m[c] then return false; endif;
  endfor;
  return true;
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
  for c: chan_t do
    if a[c] & !b[c] then return false; endif;
  endfor;
  return true;
end;

-- an empty mask is fenced as every channel
function mask_fence(m: mask_t): mask_t;
begin
  if mask_empty(m) then return mask_all(); endif;
  return m;
end;

-- ===========================================================================
-- Tag placement
-- ===========================================================================
function bank_of(t: tag_t): bank_t;
begin
  if t = 2 then return 1; endif;
  return 0;
end;

function row_of(t: tag_t): row_t;
begin
  if t = 1 then return 1; endif;
  return 0;
end;

function tag_exists(r: row_t; b: bank_t): boolean;
begin
  return b = 0 | (r = 0 & TAG_COUNT > 2);
end;

function tag_at(r: row_t; b: bank_t): tag_t;
begin
  if b = 1 then return 2; endif;
  if r = 1 then return 1; endif;
  return 0;
end;

-- ===========================================================================
-- Clearing
-- ===========================================================================
procedure clear_entry(var e: entry_t);
begin
  undefine e;
  e.valid := false;
end;

procedure clear_fifo(var f: fifo_t);
begin
  undefine f;
  f.count := 0;
end;

procedure clear_fence_req(var r: fence_req_t);
begin
  undefine r;
  r.full := false;
end;

procedure clear_made(var l: lane_t);
begin
  l.made_full := false;
  undefine l.made_port;
  undefine l.made_inst;
end;

procedure clear_lane(var l: lane_t);
begin
  undefine l;
  l.queue.count := 0;
  clear_fence_req(l.fence);
  l.made_full := false;
  l.finish_full := false;
end;

procedure clear_hits();
begin
  for b: bank_t do
    undefine sweep.hit[b];
    sweep.hit[b].valid := false;
  endfor;
end;

procedure clear_sweep();
begin
  undefine sweep;
  sweep.phase := PH_IDLE;
  clear_hits();
end;

procedure clear_fence_entry(var f: fentry_t);
begin
  undefine f;
  f.busy := false;
end;

procedure clear_ack(var a: ack_t);
begin
  undefine a;
  a.full := false;
end;

procedure clear_bentry(var e: bentry_t);
begin
  undefine e;
  e.state := B_FREE;
end;

-- ===========================================================================
-- Queues
-- ===========================================================================
procedure fifo_push(var f: fifo_t; u: update_t);
begin
  f.slot[f.count] := u;
  f.count := f.count + 1;
end;

procedure fifo_pop(var f: fifo_t);
begin
  for i: 0..SOURCE_DEPTH-1 do
    if i + 1 < f.count then f.slot[i] := f.slot[i+1]; endif;
  endfor;
  f.count := f.count - 1;
  undefine f.slot[f.count];
end;

procedure queue_push(var q: queue_t; u: update_t);
begin
  q.slot[q.count] := u;
  q.count := q.count + 1;
end;

procedure queue_pop(var q: queue_t);
begin
  for i: 0..LANE_DEPTH-1 do
    if i + 1 < q.count then q.slot[i] := q.slot[i+1]; endif;
  endfor;
  q.count := q.count - 1;
  undefine q.slot[q.count];
end;

function new_update(k: kind_t; t: tag_t): update_t;
var u: update_t;
begin
  undefine u;
  u.kind := k;
  u.tag := t;
  u.seq := seq_next;
  u.tail := false;
  return u;
end;

-- ===========================================================================
-- Ordering
-- ===========================================================================
-- an update for bank b older than seq s still waits ahead of the lanes
function older_waiting(b: bank_t; s: seq_t; except: src_t): boolean;
begin
  for src: src_t do
    if src != except then
      for i: 0..SOURCE_DEPTH-1 do
        if i < source[src].count then
          if bank_of(source[src].slot[i].tag) = b & source[src].slot[i].seq < s then
            return true;
          endif;
        endif;
      endfor;
    endif;
  endfor;
  if cin_q.full then
    if bank_of(cin_q.tag) = b & cin_q.seq < s then return true; endif;
  endif;
  return false;
end;

-- an update for tag t older than seq s is still pending anywhere
function older_pending(t: tag_t; s: seq_t): boolean;
var b: bank_t;
begin
  b := bank_of(t);
  for src: src_t do
    for i: 0..SOURCE_DEPTH-1 do
      if i < source[src].count then
        if source[src].slot[i].tag = t & source[src].slot[i].seq < s then
          return true;
        endif;
      endif;
    endfor;
  endfor;
  if cin_q.full then
    if cin_q.tag = t & cin_q.seq < s then return true; endif;
  endif;
  for i: 0..LANE_DEPTH-1 do
    if i < lane[b].queue.count then
      if lane[b].queue.slot[i].tag = t & lane[b].queue.slot[i].seq < s then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function any_pending(t: tag_t): boolean;
begin
  return older_pending(t, SEQ_LIMIT);
end;

-- number of the oldest pending fetch of tag t (SEQ_LIMIT: none)
function first_fetch(t: tag_t): seq_t;
var m: seq_t;
begin
  m := SEQ_LIMIT;
  for i: 0..SOURCE_DEPTH-1 do
    if i < source[SRC_FETCH].count then
      if source[SRC_FETCH].slot[i].tag = t & source[SRC_FETCH].slot[i].seq < m then
        m := source[SRC_FETCH].slot[i].seq;
      endif;
    endif;
  endfor;
  for i: 0..LANE_DEPTH-1 do
    if i < lane[bank_of(t)].queue.count then
      if lane[bank_of(t)].queue.slot[i].tag = t & lane[bank_of(t)].queue.slot[i].kind = UPD_FETCH
         & lane[bank_of(t)].queue.slot[i].seq < m then
        m := lane[bank_of(t)].queue.slot[i].seq;
      endif;
    endif;
  endfor;
  return m;
end;

-- updates of the command in the table, which come before any fetch of a new one
function command_pending(t: tag_t): boolean;
begin
  return older_pending(t, first_fetch(t));
end;

-- sequence numbers only order the pending updates, so they are renumbered
-- from 0 after every merge to keep equal states equal
function seq_min_from(k: seq_t): seq_t;
var m: seq_t;
begin
  m := SEQ_LIMIT;
  for src: src_t do
    for i: 0..SOURCE_DEPTH-1 do
      if i < source[src].count then
        if source[src].slot[i].seq >= k & source[src].slot[i].seq < m then
          m := source[src].slot[i].seq;
        endif;
      endif;
    endfor;
  endfor;
  if cin_q.full then
    if cin_q.seq >= k & cin_q.seq < m then m := cin_q.seq; endif;
  endif;
  for b: bank_t do
    for i: 0..LANE_DEPTH-1 do
      if i < lane[b].queue.count then
        if lane[b].queue.slot[i].seq >= k & lane[b].queue.slot[i].seq < m then
          m := lane[b].queue.slot[i].seq;
        endif;
      endif;
    endfor;
  endfor;
  return m;
end;

procedure seq_shift(m: seq_t; k: seq_t);
begin
  for src: src_t do
    for i: 0..SOURCE_DEPTH-1 do
      if i < source[src].count then
        if source[src].slot[i].seq >= m then
          source[src].slot[i].seq := source[src].slot[i].seq - (m - k);
        endif;
      endif;
    endfor;
  endfor;
  if cin_q.full then
    if cin_q.seq >= m then cin_q.seq := cin_q.seq - (m - k); endif;
  endif;
  for b: bank_t do
    for i: 0..LANE_DEPTH-1 do
      if i < lane[b].queue.count then
        if lane[b].queue.slot[i].seq >= m then
          lane[b].queue.slot[i].seq := lane[b].queue.slot[i].seq - (m - k);
        endif;
      endif;
    endfor;
  endfor;
end;

-- pending updates numbered below s
function count_below(s: seq_t): seq_t;
var n: seq_t;
begin
  n := 0;
  for src: src_t do
    for i: 0..SOURCE_DEPTH-1 do
      if i < source[src].count then
        if source[src].slot[i].seq < s then n := n + 1; endif;
      endif;
    endfor;
  endfor;
  if cin_q.full then
    if cin_q.seq < s then n := n + 1; endif;
  endif;
  for b: bank_t do
    for i: 0..LANE_DEPTH-1 do
      if i < lane[b].queue.count then
        if lane[b].queue.slot[i].seq < s then n := n + 1; endif;
      endif;
    endfor;
  endfor;
  return n;
end;

-- the numbers keep their order, so the sweep's mark becomes the count below it
procedure seq_renumber();
var m: seq_t;
begin
  if sweep.phase != PH_IDLE then sweep.mark := count_below(sweep.mark); endif;
  seq_next := 0;
  for k: 0..SEQ_LIMIT-1 do
    if seq_next = k then
      m := seq_min_from(k);
      if m < SEQ_LIMIT then
        if m > k then seq_shift(m, k); endif;
        seq_next := k + 1;
      endif;
    endif;
  endfor;
end;

function tail_fetch_pending(): boolean;
begin
  for i: 0..SOURCE_DEPTH-1 do
    if i < source[SRC_FETCH].count then
      if source[SRC_FETCH].slot[i].tail then return true; endif;
    endif;
  endfor;
  for b: bank_t do
    for i: 0..LANE_DEPTH-1 do
      if i < lane[b].queue.count then
        if lane[b].queue.slot[i].kind = UPD_FETCH & lane[b].queue.slot[i].tail then
          return true;
        endif;
      endif;
    endfor;
  endfor;
  return false;
end;

-- an update of this kind for tag t is pending ahead of its lane's merge
function kind_pending(t: tag_t; k: kind_t): boolean;
begin
  for src: src_t do
    for i: 0..SOURCE_DEPTH-1 do
      if i < source[src].count then
        if source[src].slot[i].tag = t & source[src].slot[i].kind = k then return true; endif;
      endif;
    endfor;
  endfor;
  if k = UPD_LOOKUP & cin_q.full then
    if cin_q.tag = t then return true; endif;
  endif;
  for i: 0..LANE_DEPTH-1 do
    if i < lane[bank_of(t)].queue.count then
      if lane[bank_of(t)].queue.slot[i].tag = t & lane[bank_of(t)].queue.slot[i].kind = k then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function requests_pending(): boolean;
begin
  for s: src_t do
    if source[s].count != 0 then return true; endif;
  endfor;
  return cin_q.full | pin[0].full | pin[1].full | behind[0].full | behind[1].full;
end;

-- ===========================================================================
-- Reference checks
-- ===========================================================================
procedure note_abort(i: inst_t);
begin
  assert i != 0 "abort of an entry without a command";
  assert cmd[i].aborts = 0 "command aborted twice";
  cmd[i].aborts := cmd[i].aborts + 1;
end;

function fence_live(i: inst_t): boolean;
begin
  for c: chan_t do
    for k: 0..ACK_DEPTH-1 do
      if acks[c][k].full then
        if acks[c][k].inst = i & acks[c][k].epoch = epoch then return true; endif;
      endif;
    endfor;
  endfor;
  for f: fence_t do
    if fence_tab[f].busy then
      if fence_tab[f].inst = i then return true; endif;
    endif;
  endfor;
  return false;
end;

function sweep_matches(r: sweep_req_t; owner: port_t; id: id_t): boolean;
begin
  return owner = r.owner & (!r.use_id | id = r.id);
end;

-- a sweep that matches command i runs or waits for the engine
function sweep_ahead(i: inst_t): boolean;
begin
  if sweep.phase != PH_IDLE then
    if sweep_matches(sweep.req, cmd[i].owner, cmd[i].id) then return true; endif;
  endif;
  for p: port_t do
    if pin[p].full then
      if sweep_matches(pin[p].req, cmd[i].owner, cmd[i].id) then return true; endif;
    endif;
  endfor;
  return false;
end;

-- ===========================================================================
-- Abort flags and the key check on write
-- ===========================================================================
-- a hit registered by the comparator already counts as an abort in its lane
function aborted(t: tag_t): boolean;
begin
  if abort_a[t] then return true; endif;
  if sweep.phase = PH_HANDLE & FAULT != 3 then
    for b: bank_t do
      if sweep.hit[b].valid then
        if sweep.hit[b].new & sweep.hit[b].tag = t then return true; endif;
      endif;
    endfor;
  endif;
  return false;
end;

function row_passed(r: row_t): boolean;
begin
  return sweep.phase = PH_TAIL | r < sweep.ptr;
end;

procedure key_check(t: tag_t);
begin
  if sweep.phase != PH_IDLE & table[t].valid then
    if row_passed(row_of(t)) & sweep_matches(sweep.req, table[t].owner, table[t].id) then
      if !aborted(t) then
        cover "key check aborts a command written behind the sweep" true;
        abort_a[t] := true;
        abort_d[t] := (sweep.req.kind = SW_RESET);
        service[t] := true;
        note_abort(table[t].inst);
      elsif sweep.req.kind = SW_RESET then
        abort_d[t] := true;
      endif;
    endif;
  endif;
end;

-- ===========================================================================
-- Buffer entries
-- ===========================================================================
function free_entries(): 0..BUFFER_SIZE;
var n: 0..BUFFER_SIZE;
begin
  n := 0;
  for i: idx_t do
    if buffer[i].state = B_FREE then n := n + 1; endif;
  endfor;
  return n;
end;

function free_index(): idx_t;
begin
  for i: idx_t do
    if buffer[i].state = B_FREE then return i; endif;
  endfor;
  error "no free buffer entry";
end;

procedure append(i: idx_t);
begin
  order[order_n] := i;
  order_n := order_n + 1;
end;

-- ===========================================================================
-- Controller reset pulse
-- ===========================================================================
procedure ctrl_reset(p: port_t);
begin
  cover "controller reset finds the completion buffer full" free_entries() = 0;
  drop_win[p] := true;
  for i: idx_t do
    if buffer[i].state = B_RESOLVED then
      if buffer[i].port = p then
        cover "buffered completion dropped by a controller reset" true;
        buffer[i].drop := true;
      endif;
    endif;
  endfor;
  if MADE_IN_WINDOW then
    for b: bank_t do
      if lane[b].made_full then
        if lane[b].made_port = p then clear_made(lane[b]); endif;
      endif;
    endfor;
  endif;
end;

-- ===========================================================================
-- Resets
-- ===========================================================================
procedure core_reset();
begin
  for s: src_t do clear_fifo(source[s]); endfor;
  seq_next := 0;
  for b: bank_t do clear_lane(lane[b]); endfor;
  for t: tag_t do
    clear_entry(table[t]);
    abort_a[t] := false;
    abort_d[t] := false;
    service[t] := false;
  endfor;
  for p: port_t do
    undefine pin[p];
    pin[p].full := false;
    undefine behind[p];
    behind[p].full := false;
    drop_win[p] := false;
    reset_win[p] := false;
    undefine out[p];
    out[p].full := false;
  endfor;
  clear_sweep();
  for i: 0..MATCH_DEPTH-1 do clear_fence_req(match_q[i]); endfor;
  for f: fence_t do clear_fence_entry(fence_tab[f]); endfor;
  undefine cin_q;
  cin_q.full := false;
  for i: idx_t do clear_bentry(buffer[i]); endfor;
  undefine order;
  order_n := 0;
  for i: cmd_t do
    if i < inst_next then cmd[i].discarded := true; endif;
  endfor;
end;

procedure config_reset();
begin
  for p: port_t do hp_en[p] := true; endfor;
end;

-- ===========================================================================
-- Quiescence
-- ===========================================================================
function quiet(): boolean;
begin
  for s: src_t do
    if source[s].count != 0 then return false; endif;
  endfor;
  for b: bank_t do
    if lane[b].queue.count != 0 | lane[b].fence.full | lane[b].made_full | lane[b].finish_full then
      return false;
    endif;
  endfor;
  for t: tag_t do
    if service[t] then return false; endif;
  endfor;
  for p: port_t do
    if pin[p].full | behind[p].full | out[p].full then return false; endif;
  endfor;
  if sweep.phase != PH_IDLE | cin_q.full then return false; endif;
  for i: 0..MATCH_DEPTH-1 do
    if match_q[i].full then return false; endif;
  endfor;
  for f: fence_t do
    if fence_tab[f].busy then return false; endif;
  endfor;
  for c: chan_t do
    for k: 0..ACK_DEPTH-1 do
      if acks[c][k].full then return false; endif;
    endfor;
  endfor;
  for i: idx_t do
    if buffer[i].state != B_FREE then return false; endif;
  endfor;
  return true;
end;

-- ===========================================================================
-- Start state
-- ===========================================================================
startstate "power on"
begin
  undefine cmd;
  inst_next := 1;
  for t: tag_t do last_inst[t] := 0; endfor;
  epoch := 0;
  core_reset();
  config_reset();
  for p: port_t do stalled[p] := false; endfor;
  for c: chan_t do
    for k: 0..ACK_DEPTH-1 do clear_ack(acks[c][k]); endfor;
  endfor;
  used_flash := 0;
  used_xfer := 0;
  used_cin := 0;
  used_abort := 0;
  used_sweep := 0;
  used_reset := 0;
  used_core := 0;
  used_cfg := 0;
  used_both := 0;
  used_overlap := 0;
  used_ctrl := 0;
  used_stall := 0;
  used_behind := 0;
  used_reuse := 0;
end;

-- ===========================================================================
-- Stimulus: events
-- ===========================================================================
-- a tag is fetched again only once its last command has left the table
function tag_free(t: tag_t): boolean;
var i: inst_t;
begin
  i := last_inst[t];
  if i = 0 then return true; endif;
  if any_pending(t) then return false; endif;
  if cmd[i].discarded then return true; endif;
  if table[t].valid then return false; endif;
  return !cmd[i].cin | cmd[i].looked;
end;

-- the Luque-ARS Integration Notes, section 7, allow a tag again once cin_ has
-- taken the completion, or for a command whose completion a controller reset
-- drops, once that reset's sweep has ended and every fence is acknowledged
function service_fence_owed(t: tag_t; i: inst_t): boolean;
begin
  if !table[t].valid then return false; endif;
  if table[t].inst != i then return false; endif;
  if !table[t].fence_seen then return true; endif;
  return !mask_empty(mask_andnot(table[t].mask, table[t].fenced));
end;

function fences_done(t: tag_t; i: inst_t): boolean;
begin
  if fence_live(i) | service_fence_owed(t, i) then return false; endif;
  for b: bank_t do
    if lane[b].fence.full then
      if lane[b].fence.inst = i then return false; endif;
    endif;
  endfor;
  for k: 0..MATCH_DEPTH-1 do
    if match_q[k].full then
      if match_q[k].inst = i then return false; endif;
    endif;
  endfor;
  return true;
end;

function tag_reusable(t: tag_t): boolean;
var i: inst_t;
begin
  i := last_inst[t];
  if used_reuse >= REUSE_BUDGET | i = 0 then return false; endif;
  if cmd[i].discarded then return false; endif;
  if cmd[i].cin then return cmd[i].cin_first; endif;
  return cmd[i].silent & cmd[i].aborts > 0 & !reset_win[cmd[i].owner]
         & !any_pending(t) & fences_done(t, i);
end;

function fetch_ready(): boolean;
begin
  if TAIL_HOLDS_FETCH & sweep.phase != PH_IDLE then
    if sweep.ptr = ROW_COUNT then return false; endif;
  endif;
  return source[SRC_FETCH].count < SOURCE_DEPTH;
end;

function cmd_open(t: tag_t): boolean;
var i: inst_t;
begin
  i := last_inst[t];
  if i = 0 then return false; endif;
  return !cmd[i].cin & !cmd[i].discarded;
end;

-- the transfer stage may still return a command that a core reset discarded
function cin_open(t: tag_t): boolean;
var i: inst_t;
begin
  i := last_inst[t];
  if i = 0 then return false; endif;
  return !cmd[i].cin;
end;

ruleset t: tag_t; p: port_t; d: id_t do
rule "fetch event"
  inst_next <= INST_LIMIT & fetch_ready() & (tag_free(t) | tag_reusable(t))
==>
var u: update_t;
var i: cmd_t;
begin
  if !tag_free(t) then
    cover "tag fetched again while the lookup of its last command waits"
      kind_pending(t, UPD_LOOKUP);
    cover "tag fetched again before its dropped command finishes"
      table[t].valid & table[t].inst = last_inst[t];
    used_reuse := used_reuse + 1;
  endif;
  i := inst_next;
  u := new_update(UPD_FETCH, t);
  u.owner := p;
  u.id := d;
  u.inst := i;
  fifo_push(source[SRC_FETCH], u);
  seq_next := seq_next + 1;

  undefine cmd[i];
  cmd[i].tag := t;
  cmd[i].owner := p;
  cmd[i].id := d;
  cmd[i].cin := false;
  cmd[i].cin_first := false;
  cmd[i].looked := false;
  cmd[i].doomed := false;
  cmd[i].silent := reset_win[p];
  cmd[i].discarded := false;
  cmd[i].aborts := 0;
  cmd[i].posted := 0;
  cmd[i].running := mask_none();
  cmd[i].stopped := mask_none();
  cmd[i].late := mask_none();
  cmd[i].gained := mask_none();
  cmd[i].deferred := false;
  last_inst[t] := i;
  inst_next := inst_next + 1;
end;
end;

-- a channel may start a command again after it has acknowledged a fence for it
ruleset t: tag_t; c: chan_t do
rule "channel started"
  used_flash < FLASH_BUDGET & cmd_open(t) & source[SRC_FLASH].count < SOURCE_DEPTH
  & !cmd[last_inst[t]].running[c]
==>
var u: update_t;
begin
  u := new_update(UPD_CH_START, t);
  u.chan := c;
  u.inst := last_inst[t];
  fifo_push(source[SRC_FLASH], u);
  seq_next := seq_next + 1;
  used_flash := used_flash + 1;
  cmd[last_inst[t]].running[c] := true;
  cmd[last_inst[t]].late[c] := cmd[last_inst[t]].stopped[c];
end;

rule "channel finished"
  used_flash < FLASH_BUDGET & cmd_open(t) & source[SRC_FLASH].count < SOURCE_DEPTH
  & cmd[last_inst[t]].running[c]
==>
var u: update_t;
begin
  u := new_update(UPD_CH_DONE, t);
  u.chan := c;
  u.inst := last_inst[t];
  fifo_push(source[SRC_FLASH], u);
  seq_next := seq_next + 1;
  used_flash := used_flash + 1;
  cmd[last_inst[t]].running[c] := false;
end;
end;

ruleset t: tag_t do
rule "transfer started"
  used_xfer < XFER_BUDGET & cmd_open(t) & source[SRC_XFER].count < SOURCE_DEPTH
==>
var u: update_t;
begin
  u := new_update(UPD_XFER, t);
  u.inst := last_inst[t];
  fifo_push(source[SRC_XFER], u);
  seq_next := seq_next + 1;
  used_xfer := used_xfer + 1;
end;

rule "completion in"
  used_cin < CIN_BUDGET & cin_open(t) & !cin_q.full & free_entries() > CIN_MARGIN
==>
begin
  cin_q.full := true;
  cin_q.tag := t;
  cin_q.seq := seq_next;
  cin_q.inst := last_inst[t];
  seq_next := seq_next + 1;
  used_cin := used_cin + 1;
  cmd[last_inst[t]].cin := true;
  cmd[last_inst[t]].cin_first := !cmd[last_inst[t]].doomed & cmd[last_inst[t]].aborts = 0
    & !cmd[last_inst[t]].discarded & !sweep_ahead(last_inst[t]);
end;
end;

-- ===========================================================================
-- Stimulus: host requests
-- ===========================================================================
-- the abort takes its place in link order when it is numbered
procedure number_abort(p: port_t; v: update_t);
var u: update_t;
var i: inst_t;
begin
  u := v;
  u.seq := seq_next;
  if p = 0 then fifo_push(source[SRC_HP0], u); else fifo_push(source[SRC_HP1], u); endif;
  seq_next := seq_next + 1;

  i := last_inst[u.tag];
  if i != 0 then
    if !cmd[i].cin & !cmd[i].discarded & cmd[i].owner = p & cmd[i].id = u.id then
      cmd[i].doomed := true;
    endif;
  endif;
end;

-- the port's requests keep their order, so an abort sent while the port's sweep
-- request waits in its pin register is held behind it
ruleset p: port_t; t: tag_t; d: id_t do
rule "abort by tag"
  used_abort < ABORT_BUDGET & p < REQUEST_PORTS & hp_en[p] & !behind[p].full
  & (!pin[p].full | used_behind < BEHIND_BUDGET)
  & source[(p = 0 ? SRC_HP0 : SRC_HP1)].count < SOURCE_DEPTH
==>
var u: update_t;
begin
  u := new_update(UPD_ABORT, t);
  u.owner := p;
  u.id := d;
  used_abort := used_abort + 1;
  if pin[p].full then used_behind := used_behind + 1; endif;
  if pin[p].full & ABORT_NUMBERED_LATE then
    undefine u.seq;
    behind[p].full := true;
    behind[p].upd := u;
  else
    number_abort(p, u);
  endif;
end;
end;

ruleset p: port_t do
rule "held abort by tag is numbered"
  behind[p].full & !pin[p].full & source[(p = 0 ? SRC_HP0 : SRC_HP1)].count < SOURCE_DEPTH
==>
begin
  cover "abort by tag numbered once its port's sweep request has left" true;
  number_abort(p, behind[p].upd);
  undefine behind[p];
  behind[p].full := false;
end;
end;

procedure take_sweep_request(p: port_t; r: sweep_req_t);
begin
  pin[p].full := true;
  pin[p].req := r;
  if r.kind = SW_RESET then
    used_reset := used_reset + 1;
    reset_win[p] := true;
    for i: cmd_t do
      if i < inst_next then
        if cmd[i].owner = p & cmd[i].posted = 0 & !cmd[i].discarded then
          cmd[i].silent := true;
        endif;
      endif;
    endfor;
    if WINDOW_AT_PORT then ctrl_reset(p); endif;
  endif;
end;

function port_ready(p: port_t): boolean;
begin
  return p < REQUEST_PORTS & hp_en[p] & !pin[p].full & !behind[p].full
         & source[(p = 0 ? SRC_HP0 : SRC_HP1)].count = 0;
end;

-- sweep requests still owed by stalled hosts
function resets_owed(): 0..2;
var n: 0..2;
begin
  n := 0;
  for p: port_t do
    if stalled[p] & !reset_win[p] then n := n + 1; endif;
  endfor;
  return n;
end;

ruleset p: port_t; o: port_t; d: id_t do
rule "abort by id or preempt"
  used_sweep < SWEEP_BUDGET & port_ready(p) & !stalled[p]
==>
var r: sweep_req_t;
begin
  used_sweep := used_sweep + 1;
  r.kind := SW_KEY;
  r.port := p;
  r.owner := o;
  r.use_id := true;
  r.id := d;
  take_sweep_request(p, r);
end;
end;

ruleset p: port_t do
rule "controller reset"
  port_ready(p)
  & (stalled[p] & !reset_win[p] | used_reset + resets_owed() < RESET_BUDGET)
==>
var r: sweep_req_t;
begin
  undefine r;
  r.kind := SW_RESET;
  r.port := p;
  r.owner := p;
  r.use_id := false;
  take_sweep_request(p, r);
end;

-- software never disables a port whose host still owes its controller reset
rule "disable host port"
  used_ctrl < CTRL_BUDGET & hp_en[p] & !stalled[p]
==>
begin
  hp_en[p] := false;
  used_ctrl := used_ctrl + 1;
end;

-- a stalled host takes the completion it was shown only after it has sent
-- its controller reset, and takes none after that until the reset is over
rule "host stalls"
  used_stall < STALL_BUDGET & !stalled[p] & p < REQUEST_PORTS & hp_en[p]
  & used_reset + resets_owed() < RESET_BUDGET
==>
begin
  stalled[p] := true;
  used_stall := used_stall + 1;
end;

rule "host takes completion"
  out[p].full & (!stalled[p] | reset_win[p])
==>
begin
  undefine out[p];
  out[p].full := false;
end;
end;

-- ===========================================================================
-- Stimulus: resets
-- ===========================================================================
rule "core reset alone"
  used_core < CORE_BUDGET
==>
begin
  cover "core reset with requests in flight" requests_pending();
  cover "core reset with a fence outstanding" exists f: fence_t do fence_tab[f].busy endexists;
  core_reset();
  epoch := (epoch + 1) % EPOCH_COUNT;
  used_core := used_core + 1;
end;

rule "configuration reset alone"
  used_cfg < CONFIG_BUDGET
==>
begin
  cover "configuration reset with a command live" exists t: tag_t do table[t].valid endexists;
  config_reset();
  used_cfg := used_cfg + 1;
end;

rule "both resets"
  used_both < BOTH_BUDGET
==>
begin
  core_reset();
  config_reset();
  epoch := 0;
  if SEQUENCERS_RESET then
    for c: chan_t do
      for k: 0..ACK_DEPTH-1 do clear_ack(acks[c][k]); endfor;
    endfor;
  endif;
  for p: port_t do stalled[p] := false; endfor;
  used_both := used_both + 1;
end;

-- rst_core_n falls less than two clk_core cycles after rst_cfg_n rises, so the
-- synchronized resets overlap while the inputs never are low together. It is a
-- configuration reset followed by a core reset alone, and the sequencers are not
-- reset. Release 1.0 took the overlap as both resets and returned the epoch to 0.
rule "core reset at the end of a configuration reset"
  used_overlap < OVERLAP_BUDGET
==>
begin
  cover "overlapping resets with a fence outstanding" exists f: fence_t do fence_tab[f].busy endexists;
  config_reset();
  core_reset();
  if OVERLAP_ADVANCES then
    epoch := (epoch + 1) % EPOCH_COUNT;
  else
    epoch := 0;
  endif;
  used_overlap := used_overlap + 1;
end;

-- ===========================================================================
-- Channel sequencers and acknowledgments
-- ===========================================================================
procedure finish_fence(f: fence_t);
var t: tag_t;
begin
  t := fence_tab[f].tag;
  if !table[t].valid then error "fence done for an empty tag"; endif;
  if !aborted(t) then error "fence done for a tag that is not aborted"; endif;
  -- a channel of the union may have started again after it acknowledged
  cover "fence done leaves a started channel out of the union"
    !mask_empty(mask_and(fence_tab[f].fenced, table[t].started));
  table[t].fenced := mask_or(table[t].fenced, mask_andnot(fence_tab[f].fenced, table[t].started));
  table[t].fence_seen := true;
  table[t].started := mask_none();
  service[t] := true;
  clear_fence_entry(fence_tab[f]);
end;

ruleset c: chan_t; k: 0..ACK_DEPTH-1 do
rule "channel acknowledges"
  acks[c][k].full
==>
var a: ack_t;
var found: boolean;
begin
  a := acks[c][k];
  for j: 0..ACK_DEPTH-1 do
    if j >= k & j + 1 < ACK_DEPTH then acks[c][j] := acks[c][j+1]; endif;
  endfor;
  clear_ack(acks[c][ACK_DEPTH-1]);
  if a.inst != 0 then
    cmd[a.inst].stopped[c] := true;
    cmd[a.inst].late[c] := false;
  endif;

  cover "stale acknowledgment dropped" a.epoch != epoch;
  cover "stale acknowledgment meets a fence of its tag on its channel" a.epoch != epoch
    & exists f: fence_t do
        fence_tab[f].busy & fence_tab[f].tag = a.tag & fence_tab[f].outst[c] endexists;
  if a.epoch = epoch | FAULT = 2 then
    found := false;
    for f: fence_t do
      if !found & fence_tab[f].busy then
        if fence_tab[f].tag = a.tag & fence_tab[f].outst[c] then
          found := true;
          assert fence_tab[f].inst = a.inst "acknowledgment cleared the fence of another command";
          fence_tab[f].outst[c] := false;
          if mask_empty(fence_tab[f].outst) then finish_fence(f); endif;
        endif;
      endif;
    endfor;
    if !found & a.epoch = epoch then error "acknowledgment of the current epoch without a fence"; endif;
  endif;
end;
end;

-- ===========================================================================
-- Dispatch
-- ===========================================================================
ruleset s: src_t do
rule "dispatch"
  source[s].count > 0
  & !(s = SRC_HP0 & pin[0].full) & !(s = SRC_HP1 & pin[1].full)
  & lane[bank_of(source[s].slot[0].tag)].queue.count < LANE_DEPTH
  & (!older_waiting(bank_of(source[s].slot[0].tag), source[s].slot[0].seq, s)
     | (FAULT = 1 & s = SRC_CIN))
==>
var u: update_t;
begin
  u := source[s].slot[0];
  fifo_pop(source[s]);
  queue_push(lane[bank_of(u.tag)].queue, u);
end;
end;

-- ===========================================================================
-- Completion orderer
-- ===========================================================================
rule "orderer takes completion"
  cin_q.full & source[SRC_CIN].count = 0 & free_entries() > CIN_MARGIN
==>
var i: idx_t;
var u: update_t;
begin
  i := free_index();
  buffer[i].state := B_WAIT;
  buffer[i].drop := false;
  buffer[i].made := false;
  buffer[i].inst := cin_q.inst;
  undefine u;
  u.kind := UPD_LOOKUP;
  u.tag := cin_q.tag;
  u.seq := cin_q.seq;
  u.idx := i;
  u.inst := cin_q.inst;
  u.tail := false;
  fifo_push(source[SRC_CIN], u);
  undefine cin_q;
  cin_q.full := false;
end;

ruleset b: bank_t do
rule "orderer takes made completion"
  lane[b].made_full & free_entries() > 0
==>
var i: idx_t;
begin
  i := free_index();
  buffer[i].state := B_RESOLVED;
  buffer[i].port := lane[b].made_port;
  buffer[i].drop := false;
  buffer[i].made := true;
  buffer[i].inst := lane[b].made_inst;
  append(i);
  clear_made(lane[b]);
end;
end;

rule "orderer posts head"
  order_n > 0
  & (buffer[order[0]].drop | !out[buffer[order[0]].port].full)
==>
var i: idx_t;
var p: port_t;
var c: inst_t;
begin
  i := order[0];
  if !buffer[i].drop then
    p := buffer[i].port;
    c := buffer[i].inst;
    assert c != 0 "posted completion has no command";
    assert p = cmd[c].owner "completion posted to a port that does not own the command";
    assert cmd[c].posted = 0 "second completion posted for one command";
    assert !cmd[c].silent "completion posted to a port in controller reset";
    assert buffer[i].made | !cmd[c].doomed "transfer completion posted for an aborted command";
    assert !cmd[c].discarded "completion posted across a core reset";
    cmd[c].posted := cmd[c].posted + 1;
    -- without stalls the host takes every completion at once
    if STALL_BUDGET > 0 then
      out[p].full := true;
      out[p].inst := c;
    endif;
  endif;
  clear_bentry(buffer[i]);
  for k: 0..BUFFER_SIZE-1 do
    if k + 1 < order_n then order[k] := order[k+1]; endif;
  endfor;
  order_n := order_n - 1;
  undefine order[order_n];
end;

-- ===========================================================================
-- Bank lanes
-- ===========================================================================
procedure fence_slot(b: bank_t; t: tag_t; m: mask_t; prior: mask_t);
begin
  lane[b].fence.full := true;
  lane[b].fence.tag := t;
  lane[b].fence.mask := m;
  lane[b].fence.prior := prior;
  lane[b].fence.inst := table[t].inst;
end;

-- fences sent by a service, the first round with the whole mask and a further
-- one only for channels gained since the abort (Luque-ARS Interface, section 4.3)
procedure service_fence(b: bank_t; t: tag_t; further: boolean);
var i: inst_t;
var m: mask_t;
begin
  i := table[t].inst;
  if further then
    m := mask_andnot(table[t].mask, table[t].fenced);
    assert mask_subset(m, cmd[i].gained) "further fence names a channel not gained since the abort";
    fence_slot(b, t, m, table[t].fenced);
  else
    cover "service sends the first fence of a deferred abort by tag" cmd[i].deferred;
    cmd[i].deferred := false;
    m := table[t].mask;
    fence_slot(b, t, m, mask_none());
  endif;
  cmd[i].gained := mask_andnot(cmd[i].gained, m);
  if RESTART_FENCE != 2 then
    cover "service fence clears the started set" !mask_empty(table[t].started);
    table[t].started := mask_none();
  endif;
end;

-- the aborted command is finished: make its completion and free the tag
procedure finish(b: bank_t; t: tag_t);
var i: inst_t;
begin
  i := table[t].inst;
  assert mask_subset(cmd[i].running, cmd[i].stopped) "completion made while a channel still runs the command";
  assert mask_empty(mask_and(cmd[i].running, cmd[i].late))
    "completion made while a channel runs that started after its acknowledgment";
  assert !fence_live(i) "completion made while a fence is outstanding";
  cover "aborted completion dropped in the drop window" !abort_d[t] & drop_win[table[t].owner];
  cover "finish with a fetch of its tag waiting" first_fetch(t) < SEQ_LIMIT;
  if !abort_d[t] & !(MADE_IN_WINDOW & drop_win[table[t].owner]) then
    lane[b].made_full := true;
    lane[b].made_port := table[t].owner;
    lane[b].made_inst := i;
  endif;
  clear_entry(table[t]);
end;

ruleset b: bank_t; t: tag_t do
rule "lane takes service"
  bank_of(t) = b & service[t]
  & !lane[b].fence.full & !lane[b].made_full & !lane[b].finish_full
==>
var extra: mask_t;
begin
  service[t] := false;
  if !table[t].valid then error "service for an empty tag"; endif;
  if !aborted(t) then error "service for a tag that is not aborted"; endif;
  extra := mask_andnot(table[t].mask, table[t].fenced);
  if !table[t].fence_seen then
    service_fence(b, t, false);
  elsif !mask_empty(extra) then
    cover "further fence for channels gained after the abort" true;
    service_fence(b, t, true);
  elsif ORDERED_FINISH & command_pending(t) then
    cover "finish held for an older update of its tag" true;
    lane[b].finish_full := true;
    lane[b].finish_tag := t;
  else
    finish(b, t);
  endif;
end;
end;

ruleset b: bank_t do
rule "lane finishes held service"
  lane[b].finish_full & !command_pending(lane[b].finish_tag)
  & !lane[b].fence.full & !lane[b].made_full
==>
var t: tag_t;
var extra: mask_t;
begin
  t := lane[b].finish_tag;
  lane[b].finish_full := false;
  undefine lane[b].finish_tag;
  extra := mask_andnot(table[t].mask, table[t].fenced);
  if !mask_empty(extra) then
    service_fence(b, t, true);
  else
    finish(b, t);
  endif;
end;

-- an abort by tag does not wait for the fence slot (bank_lane, abort_defer)
rule "lane applies queue head"
  lane[b].queue.count > 0
  & !(FETCH_AFTER_FINISH & lane[b].queue.slot[0].kind = UPD_FETCH
      & table[lane[b].queue.slot[0].tag].valid & aborted(lane[b].queue.slot[0].tag))
==>
var u: update_t;
var t: tag_t;
var i: idx_t;
begin
  u := lane[b].queue.slot[0];
  queue_pop(lane[b].queue);
  t := u.tag;
  assert !older_pending(t, u.seq) "update applied ahead of an older update of its tag";

  switch u.kind
  case UPD_FETCH:
    cover "lookup of a command waits behind its fetch event" kind_pending(t, UPD_LOOKUP);
    assert !table[t].valid "fetch finds its tag held by an earlier command";
    if !table[t].valid then
      cover "tag fetched again while an old acknowledgment is out"
        exists c: chan_t do exists k: 0..ACK_DEPTH-1 do
          acks[c][k].full & acks[c][k].tag = t endexists endexists;
      table[t].valid := true;
      table[t].owner := u.owner;
      table[t].id := u.id;
      table[t].stage := ST_FETCH;
      table[t].mask := mask_none();
      table[t].fenced := mask_none();
      table[t].fence_seen := false;
      table[t].started := mask_none();
      table[t].inst := u.inst;
      abort_a[t] := false;
      abort_d[t] := false;
      service[t] := false;
    endif;
  case UPD_CH_START:
    cover "channel started after the abort" table[t].valid & aborted(t);
    cover "channel restarts an aborted command after its fence done"
      table[t].valid & aborted(t) & table[t].fenced[u.chan];
    cover "event merges while the sweep holds a hit on its tag"
      sweep.phase = PH_HANDLE & sweep.hit[b].valid & sweep.hit[b].tag = t;
    if table[t].valid then
      if aborted(t) & !table[t].mask[u.chan] then
        cmd[table[t].inst].gained[u.chan] := true;
      endif;
      -- the restarted bit stands for a started set of every channel
      if aborted(t) & RESTART_FENCE = 2 then
        table[t].fenced[u.chan] := false;
        table[t].started := mask_all();
      elsif aborted(t) & RESTART_FENCE = 3 & !table[t].mask[u.chan] then
        table[t].fenced[u.chan] := false;
        table[t].started[u.chan] := true;
      endif;
      table[t].mask[u.chan] := true;
      if table[t].stage = ST_FETCH then table[t].stage := ST_FLASH; endif;
    endif;
  case UPD_CH_DONE:
    if table[t].valid then table[t].mask[u.chan] := false; endif;
  case UPD_XFER:
    if table[t].valid then table[t].stage := ST_XFER; endif;
  case UPD_LOOKUP:
    i := u.idx;
    if buffer[i].state != B_WAIT then error "answer for a buffer entry that is not waiting"; endif;
    cmd[u.inst].looked := true;
    if cmd[u.inst].cin_first & !cmd[u.inst].discarded then
      assert table[t].valid & table[t].inst = u.inst & !aborted(t)
        "completion taken ahead of the sweep finds its command aborted";
    endif;
    cover "completion looked up after the abort, fences still out" table[t].valid & aborted(t)
      & fence_live(table[t].inst);
    cover "completion posts ahead of an abort of its tag" table[t].valid & !aborted(t)
      & kind_pending(t, UPD_ABORT);
    if table[t].valid & !aborted(t) then
      assert table[t].inst = u.inst "lookup resolved against another command";
      if drop_win[table[t].owner] then
        cover "transfer completion dropped in the drop window" true;
        clear_bentry(buffer[i]);
      else
        buffer[i].state := B_RESOLVED;
        buffer[i].port := table[t].owner;
        append(i);
      endif;
      clear_entry(table[t]);
    else
      clear_bentry(buffer[i]);
    endif;
  case UPD_ABORT:
    if table[t].valid then
      cover "abort ahead of the completion of its tag" kind_pending(t, UPD_LOOKUP);
      cover "abort by tag of a command the sweep has hit" aborted(t) & !abort_a[t];
      if table[t].owner = u.owner & table[t].id = u.id & !aborted(t) then
        abort_a[t] := true;
        note_abort(table[t].inst);
        -- with the fence slot full the service bit is set, and a service sends
        -- the first fence with the mask it then finds
        if lane[b].fence.full then
          cover "abort by tag finds the fence slot full" true;
          cmd[table[t].inst].deferred := true;
          if FAULT != 5 then service[t] := true; endif;
        else
          fence_slot(b, t, table[t].mask, mask_none());
        endif;
      endif;
    endif;
  endswitch;

  key_check(t);
  seq_renumber();
end;
end;

-- ===========================================================================
-- Sweep engine
-- ===========================================================================
-- the request waits in the port's pin register while another sweep runs
ruleset p: port_t do
rule "sweep starts"
  sweep.phase = PH_IDLE & pin[p].full
==>
begin
  sweep.req := pin[p].req;
  if pin[p].req.kind = SW_RESET & !WINDOW_AT_PORT then ctrl_reset(p); endif;
  undefine pin[p];
  pin[p].full := false;
  cover "sweep starts with older updates pending" count_below(seq_next) > 0;
  sweep.ptr := 0;
  sweep.mark := seq_next;
  sweep.phase := PH_READ;
end;
end;

procedure read_row();
var t: tag_t;
var r: row_t;
begin
  r := sweep.ptr;
  for b: bank_t do
    if tag_exists(r, b) then
      t := tag_at(r, b);
      if READ_CHECK then
        assert !older_pending(t, sweep.mark) "sweep reads a tag ahead of an older update of it";
      endif;
      if table[t].valid then
        if sweep_matches(sweep.req, table[t].owner, table[t].id) then
          sweep.hit[b].valid := true;
          sweep.hit[b].new := !abort_a[t];
          sweep.hit[b].tag := t;
          sweep.hit[b].mask := table[t].mask;
          sweep.hit[b].inst := table[t].inst;
        endif;
      endif;
    endif;
  endfor;
  sweep.ptr := sweep.ptr + 1;
  sweep.phase := PH_HANDLE;

  if sweep.ptr = ROW_COUNT then
    cover "fetch event still queued at the last row read" kind_pending(0, UPD_FETCH)
      | kind_pending(1, UPD_FETCH);
    for i: 0..SOURCE_DEPTH-1 do
      if i < source[SRC_FETCH].count then source[SRC_FETCH].slot[i].tail := true; endif;
    endfor;
    for b: bank_t do
      for i: 0..LANE_DEPTH-1 do
        if i < lane[b].queue.count then
          if lane[b].queue.slot[i].kind = UPD_FETCH then lane[b].queue.slot[i].tail := true; endif;
        endif;
      endfor;
    endfor;
  endif;
end;

rule "sweep reads first row"
  sweep.phase = PH_READ & !(SWEEP_WAITS_OLDER & count_below(sweep.mark) > 0)
==>
begin
  read_row();
end;

function match_room(): boolean;
begin
  for k: 0..MATCH_DEPTH-1 do
    if !match_q[k].full then return true; endif;
  endfor;
  return false;
end;

procedure match_push(h: hit_t);
var placed: boolean;
begin
  placed := false;
  for k: 0..MATCH_DEPTH-1 do
    if !placed & !match_q[k].full then
      match_q[k].full := true;
      match_q[k].tag := h.tag;
      match_q[k].mask := h.mask;
      match_q[k].prior := mask_none();
      match_q[k].inst := h.inst;
      placed := true;
    endif;
  endfor;
end;

-- the hits of one row are handled in the cycle that reads the next row
rule "sweep handles hits"
  sweep.phase = PH_HANDLE
==>
var t: tag_t;
begin
  for b: bank_t do
    if sweep.hit[b].valid then
      t := sweep.hit[b].tag;
      if sweep.hit[b].new & !abort_a[t] then
        abort_a[t] := true;
        abort_d[t] := (sweep.req.kind = SW_RESET);
        note_abort(sweep.hit[b].inst);
        if match_room() then
          match_push(sweep.hit[b]);
        else
          cover "sweep match finds the match FIFO full" true;
          service[t] := true;
        endif;
      elsif sweep.req.kind = SW_RESET then
        abort_d[t] := true;
      endif;
    endif;
  endfor;
  clear_hits();
  if sweep.ptr = ROW_COUNT then
    sweep.phase := PH_TAIL;
  else
    read_row();
  endif;
end;

rule "sweep ends"
  sweep.phase = PH_TAIL & (!tail_fetch_pending() | FAULT = 4)
==>
begin
  for i: cmd_t do
    if i < inst_next then
      if sweep_matches(sweep.req, cmd[i].owner, cmd[i].id) & !cmd[i].cin & !cmd[i].discarded then
        cmd[i].doomed := true;
      endif;
    endif;
  endfor;
  if sweep.req.kind = SW_RESET then
    drop_win[sweep.req.port] := false;
    reset_win[sweep.req.port] := false;
    stalled[sweep.req.port] := false;
  endif;
  clear_sweep();
end;

-- ===========================================================================
-- Fence unit
-- ===========================================================================
function ack_room(c: chan_t): boolean;
begin
  for k: 0..ACK_DEPTH-1 do
    if !acks[c][k].full then return true; endif;
  endfor;
  return false;
end;

-- a fence is sent when the sequencers of its channels have room for it
function acks_room(m: mask_t): boolean;
begin
  for c: chan_t do
    if m[c] & !ack_room(c) then return false; endif;
  endfor;
  return true;
end;

procedure send_fence(t: tag_t; m: mask_t; i: inst_t);
var placed: boolean;
begin
  for c: chan_t do
    if m[c] then
      placed := false;
      for k: 0..ACK_DEPTH-1 do
        if !placed & !acks[c][k].full then
          acks[c][k].full := true;
          acks[c][k].epoch := epoch;
          acks[c][k].tag := t;
          acks[c][k].inst := i;
          placed := true;
        endif;
      endfor;
    endif;
  endfor;
end;

function fence_takes(r: fence_req_t): boolean;
var room: boolean;
begin
  room := false;
  for f: fence_t do
    if fence_tab[f].busy then
      if fence_tab[f].tag = r.tag then
        return acks_room(mask_andnot(mask_fence(r.mask), fence_tab[f].outst));
      endif;
    else
      room := true;
    endif;
  endfor;
  return room & acks_room(mask_fence(r.mask));
end;

-- the union keeps the mask as requested, so a channel that starts after a
-- fence of all channels is fenced on its own
procedure fence_take(r: fence_req_t);
var found: boolean;
var new: mask_t;
var link: mask_t;
begin
  link := mask_fence(r.mask);
  assert table[r.tag].valid & table[r.tag].inst = r.inst "fence request for a command that has left the table";
  found := false;
  for f: fence_t do
    if !found & fence_tab[f].busy then
      if fence_tab[f].tag = r.tag then
        found := true;
        assert fence_tab[f].inst = r.inst "fence entry shared by two commands";
        new := mask_andnot(link, fence_tab[f].outst);
        fence_tab[f].outst := mask_or(fence_tab[f].outst, link);
        fence_tab[f].fenced := mask_or(fence_tab[f].fenced, mask_or(r.mask, r.prior));
      endif;
    endif;
  endfor;
  if !found then
    for f: fence_t do
      if !found & !fence_tab[f].busy then
        found := true;
        new := link;
        fence_tab[f].busy := true;
        fence_tab[f].tag := r.tag;
        fence_tab[f].outst := link;
        fence_tab[f].fenced := mask_or(r.mask, r.prior);
        fence_tab[f].inst := r.inst;
      endif;
    endfor;
  endif;
  send_fence(r.tag, new, r.inst);
end;

ruleset b: bank_t do
rule "fence unit takes lane request"
  lane[b].fence.full & fence_takes(lane[b].fence)
==>
begin
  fence_take(lane[b].fence);
  clear_fence_req(lane[b].fence);
end;
end;

rule "fence unit takes sweep match"
  match_q[0].full & fence_takes(match_q[0])
==>
begin
  fence_take(match_q[0]);
  for k: 0..MATCH_DEPTH-1 do
    if k + 1 < MATCH_DEPTH then match_q[k] := match_q[k+1]; endif;
  endfor;
  clear_fence_req(match_q[MATCH_DEPTH-1]);
end;

-- ===========================================================================
-- Progress
-- ===========================================================================
-- every stimulus has a budget, so every run ends; a run that ends with work
-- left is reported as a deadlock
rule "idle"
  quiet()
==>
begin
end;

-- ===========================================================================
-- End of a run
-- ===========================================================================
invariant "a quiet block leaves every command with one completion"
  !quiet() |
  forall i: cmd_t do
    i >= inst_next | cmd[i].discarded
    | (table[cmd[i].tag].valid & table[cmd[i].tag].inst = i
       & !abort_a[cmd[i].tag] & !cmd[i].doomed & cmd[i].posted = 0)
    | (!(table[cmd[i].tag].valid & table[cmd[i].tag].inst = i)
       & (cmd[i].posted = 1 | cmd[i].silent))
  endforall;
