// ---------------------------------------------------------------------------
// ref_model.sv : transaction-level reference model of Luque-ARS
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

package luque_ref_pkg;

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------

  localparam int     TAGS           = 2048;
  localparam longint NEVER          = 64'sh3fff_ffff_ffff_ffff;
  localparam longint LONG_AGO       = -64'sh3fff_ffff_ffff_ffff;
  localparam int     SWEEP_MIN      = 512;

  // A counter or a status bit is read through the clock crossing and the
  // update pipeline, so an event closer than this to a read or a clear is
  // taken as either counted or not.
  localparam int     LAG            = 32;

  // The order of an acknowledgment and an event or completion still inside
  // the block is not specified. An event for an aborted command may
  // therefore find the entry already emptied, and then counts as dropped.
  // A completion for it is dropped silently either way.

  localparam int     STAGE_FETCH    = 0;
  localparam int     STAGE_FLASH    = 1;
  localparam int     STAGE_TRANSFER = 2;

  // What a completion finds on a tag that holds no live command
  localparam int     LAST_PLAIN     = 0;
  localparam int     LAST_ABORTED   = 1;
  localparam int     LAST_UNSURE    = 2;

  localparam int     OP_ABORT_TAG   = 1;
  localparam int     OP_ABORT_ID    = 2;
  localparam int     OP_CTRL_RESET  = 3;
  localparam int     OP_PREEMPT     = 4;

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------

  localparam bit [11:0] ADDR_ID          = 12'h000;
  localparam bit [11:0] ADDR_CTRL        = 12'h004;
  localparam bit [11:0] ADDR_STATUS      = 12'h008;
  localparam bit [11:0] ADDR_SCRATCH     = 12'h00C;
  localparam bit [11:0] ADDR_SWEEP_CYC   = 12'h028;

  localparam bit [31:0] ID_VALUE         = 32'h4C41_5253;
  localparam bit [31:0] CTRL_RESET       = 32'h0000_0003;

  localparam int CNT_STALE_ACKS          = 0;
  localparam int CNT_DROPPED_EVENTS      = 1;
  localparam int CNT_DROPPED_LOOKUPS     = 2;
  localparam int CNT_TAG_CONFLICTS       = 3;
  localparam int CNT_ABORTED_TAGS        = 4;
  localparam int CNT_SWEEPS              = 5;
  localparam int CNT_DROPPED_REQUESTS    = 6;
  localparam int CNT_NUM                 = 7;

  function automatic bit [11:0] counter_addr(int idx);
    case (idx)
      CNT_STALE_ACKS:      return 12'h010;
      CNT_DROPPED_EVENTS:  return 12'h014;
      CNT_DROPPED_LOOKUPS: return 12'h018;
      CNT_TAG_CONFLICTS:   return 12'h01C;
      CNT_ABORTED_TAGS:    return 12'h020;
      CNT_SWEEPS:          return 12'h024;
      default:             return 12'h02C;
    endcase
  endfunction

  function automatic string counter_name(int idx);
    case (idx)
      CNT_STALE_ACKS:      return "STALE_ACKS";
      CNT_DROPPED_EVENTS:  return "DROPPED_EVENTS";
      CNT_DROPPED_LOOKUPS: return "DROPPED_LOOKUPS";
      CNT_TAG_CONFLICTS:   return "TAG_CONFLICTS";
      CNT_ABORTED_TAGS:    return "ABORTED_TAGS";
      CNT_SWEEPS:          return "SWEEPS";
      default:             return "DROPPED_REQUESTS";
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Failure report
  // ---------------------------------------------------------------------------

  // The rule that the running case checks, added to every failure
  string fail_rule = "";

  function automatic void bench_fail(string reason);
    if (fail_rule == "") $display("BENCH FAIL %s", reason);
    else                 $display("BENCH FAIL %s; broken rule: %s", reason, fail_rule);
    $fatal(1, "luque_ars_tb stopped on a failed check");
  endfunction

  // ---------------------------------------------------------------------------
  // Link words
  // ---------------------------------------------------------------------------

  function automatic bit [63:0] fetch_word(int tag, bit owner, int sqid, int cid, int nsid, int code = 1);
    bit [63:0] word;
    word        = '0;
    word[63:60] = code[3:0];
    word[47:38] = nsid[9:0];
    word[37:22] = cid[15:0];
    word[21:12] = sqid[9:0];
    word[11]    = owner;
    word[10:0]  = tag[10:0];
    return word;
  endfunction

  function automatic bit [63:0] flash_word(int tag, bit [15:0] mask, int code);
    bit [63:0] word;
    word        = '0;
    word[63:60] = code[3:0];
    word[27:12] = mask;
    word[10:0]  = tag[10:0];
    return word;
  endfunction

  function automatic bit [63:0] xfer_word(int tag, int code = 1);
    bit [63:0] word;
    word        = '0;
    word[63:60] = code[3:0];
    word[10:0]  = tag[10:0];
    return word;
  endfunction

  function automatic bit [127:0] cin_word(int tag, int sqid, int cid, int status, bit [31:0] dw0);
    bit [127:0] word;
    word          = '0;
    word[127:113] = status[14:0];
    word[111:96]  = cid[15:0];
    word[95:80]   = sqid[15:0];
    word[42:32]   = tag[10:0];
    word[31:0]    = dw0;
    return word;
  endfunction

  function automatic bit [63:0] request_word(int op, int tag = 0, int sqid = 0, int cid = 0, bit target = 0, int nsid = 0);
    bit [63:0] word;
    word        = '0;
    word[63:60] = op[3:0];
    word[48]    = target;
    word[47:38] = nsid[9:0];
    word[37:22] = cid[15:0];
    word[21:12] = sqid[9:0];
    word[10:0]  = tag[10:0];
    return word;
  endfunction

  function automatic bit [31:0] ack_word(int epoch, int tag, int channel);
    bit [31:0] word;
    word        = '0;
    word[31:30] = epoch[1:0];
    word[26:16] = tag[10:0];
    word[3:0]   = channel[3:0];
    return word;
  endfunction

  function automatic bit [127:0] host_word(bit [127:0] cin);
    bit [127:0] word;
    word          = '0;
    word[127:113] = cin[127:113];
    word[111:80]  = cin[111:80];
    word[31:0]    = cin[31:0];
    return word;
  endfunction

  // ---------------------------------------------------------------------------
  // Sweep request
  // ---------------------------------------------------------------------------

  typedef class command_c;

  class sweep_c;
    int        id;
    int        port;
    int        op;
    bit [9:0]  sqid;
    bit [15:0] cid;
    bit        target;
    bit [9:0]  nsid;
    longint    req_edge;
    longint    running_until;
    longint    end_edge;
    bit        discarded;

    function new();
      id            = 0;
      port          = 0;
      op            = 0;
      sqid          = '0;
      cid           = '0;
      target        = 1'b0;
      nsid          = '0;
      req_edge      = 0;
      running_until = 0;
      end_edge      = NEVER;
      discarded     = 1'b0;
    endfunction

    function void take_request(int port_number, bit [63:0] d);
      port   = port_number;
      op     = d[63:60];
      sqid   = d[21:12];
      cid    = d[37:22];
      target = d[48];
      nsid   = d[47:38];
    endfunction

    function bit covers(command_c c);
      case (op)
        OP_ABORT_ID:   return c.owner == port[0] && c.sqid == sqid && c.cid == cid;
        OP_CTRL_RESET: return c.owner == port[0];
        default:       return c.owner == target && c.nsid == nsid;
      endcase
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Command on one tag
  // ---------------------------------------------------------------------------

  class command_c;
    int         serial;
    int         tag;
    bit         owner;
    bit [9:0]   sqid;
    bit [15:0]  cid;
    bit [9:0]   nsid;
    int         stage;
    bit [15:0]  mask;
    longint     fetch_edge;
    longint     stage_edge[3];

    // mask history and channels started
    longint     mask_edge[$];
    bit [15:0]  mask_value[$];
    int         add_channel[$];
    longint     add_edge[$];
    longint     add_removed[$];
    bit [15:0]  late_adds;

    // abort
    bit         can_abort;
    bit         abort_certain;
    bit         direct;
    longint     direct_edge;
    bit [15:0]  direct_mask;
    int         direct_stage;
    longint     abort_lb;
    bit         fetch_swept;
    sweep_c     sweeps[$];
    bit         sweep_must[$];
    bit         confirmed;
    bit         not_aborted;
    longint     first_fence_edge;
    int         fences;
    bit [15:0]  outstanding;
    bit [15:0]  fenced;
    longint     last_fence[16];
    longint     last_ack[16];

    // completion
    bit         cin_sent;
    longint     cin_edge;
    bit [127:0] cin_data;
    bit         can_normal;
    int         drop;
    bit         done;
    longint     cpl_edge;
    bit         in_pending;
    bit         fetch_unsure;
    bit         fetch_behind;

    // Every field is set here, since a simulator that starts variables at
    // random values may do so for class members too.
    function new(int serial_number, int tag_number, longint edge_number);
      serial           = serial_number;
      tag              = tag_number;
      owner            = 1'b0;
      sqid             = '0;
      cid              = '0;
      nsid             = '0;
      stage            = STAGE_FETCH;
      mask             = '0;
      fetch_edge       = edge_number;
      can_abort        = 1'b0;
      abort_certain    = 1'b0;
      direct           = 1'b0;
      direct_edge      = NEVER;
      direct_mask      = '0;
      direct_stage     = 0;
      abort_lb         = NEVER;
      fetch_swept      = 1'b0;
      confirmed        = 1'b0;
      not_aborted      = 1'b0;
      first_fence_edge = NEVER;
      fences           = 0;
      outstanding      = '0;
      fenced           = '0;
      late_adds        = '0;
      cin_sent         = 1'b0;
      cin_edge         = NEVER;
      cin_data         = '0;
      can_normal       = 1'b0;
      drop             = 0;
      done             = 1'b0;
      cpl_edge         = NEVER;
      in_pending       = 1'b0;
      fetch_unsure     = 1'b0;
      fetch_behind     = 1'b0;
      foreach (last_fence[i]) last_fence[i] = LONG_AGO;
      foreach (last_ack[i]) last_ack[i] = LONG_AGO;
      stage_edge = '{edge_number, NEVER, NEVER};
      mask_edge.push_back(edge_number);
      mask_value.push_back('0);
    endfunction

    function string name();
      return $sformatf("tag %0d (owner %0d sqid %0d cid 0x%04h nsid %0d)", tag, owner, sqid, cid, nsid);
    endfunction

    function bit [15:0] mask_at(longint edge_number);
      bit [15:0] value;
      value = mask_value[0];
      foreach (mask_edge[i]) if (mask_edge[i] <= edge_number) value = mask_value[i];
      return value;
    endfunction

    function int stage_at(longint edge_number);
      if (stage_edge[STAGE_TRANSFER] <= edge_number) return STAGE_TRANSFER;
      if (stage_edge[STAGE_FLASH] <= edge_number) return STAGE_FLASH;
      return STAGE_FETCH;
    endfunction

    function void set_stage(int value, longint edge_number);
      if (stage >= value) return;
      stage = value;
      if (stage_edge[value] == NEVER) stage_edge[value] = edge_number;
    endfunction

    function bit [15:0] adds_since(longint edge_number);
      bit [15:0] value;
      value = '0;
      foreach (add_edge[i]) if (add_edge[i] >= edge_number) value[add_channel[i]] = 1'b1;
      return value;
    endfunction

    function bit [15:0] gained();
      return adds_since(abort_lb) | late_adds;
    endfunction

    function bit [127:0] abort_data();
      bit [127:0] word;
      word          = '0;
      word[127:113] = 15'h0007;
      word[111:96]  = cid;
      word[89:80]   = sqid;
      return word;
    endfunction
  endclass

  class command_list;
    command_c items[$];

    function void add(command_c c);
      foreach (items[i]) if (items[i] == c) return;
      items.push_back(c);
    endfunction

    function void remove(command_c c);
      for (int i = items.size() - 1; i >= 0; i--) begin
        if (items[i] == c) items.delete(i);
      end
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Model of the block
  // ---------------------------------------------------------------------------

  class luque_model;

    command_c    tag_cmd[TAGS];
    int          open_count[TAGS];
    int          newest[TAGS];
    int          last_kind[TAGS];
    command_list bucket[longint];
    command_c    pending[$];
    bit          fence_holders[int];
    command_c    abort_list[$];
    sweep_c      sweeps[$];
    sweep_c      open_sweeps[$];
    int          freed_tags[$];

    // a fetch held behind a dropped command until its last acknowledgment
    longint      held_fetch_edge[TAGS];
    bit [63:0]   held_fetch_word[TAGS];

    // counted events of the counters that are not derived from records
    int          count_idx[$];
    longint      count_edge[$];
    bit          count_maybe[$];
    longint      clear_lo[CNT_NUM];
    longint      clear_hi[CNT_NUM];

    int          epoch;
    longint      unsure_until;
    bit          exempt_valid[2];
    bit [127:0]  exempt_data[2];
    int          serial;
    int          sweep_serial;
    bit          verbose;

    // With reset_finish_at_ack, a command whose completion a controller
    // reset drops is finished on the edge of its last acknowledgment once
    // that reset's sweep has ended, or at the sweep's end when every
    // acknowledgment came during the sweep. A fetch of its tag between the
    // sweep's end and the last acknowledgment is held until that finish.
    bit          reset_finish_at_ack;

    // statistics
    int          posted_normal[2];
    int          fences_seen;
    int          acks_seen;
    int          stale_seen;

    function new();
      foreach (tag_cmd[i]) tag_cmd[i] = null;
      foreach (open_count[i]) open_count[i] = 0;
      foreach (newest[i]) newest[i] = 0;
      foreach (last_kind[i]) last_kind[i] = LAST_PLAIN;
      foreach (held_fetch_edge[i]) begin
        held_fetch_edge[i] = NEVER;
        held_fetch_word[i] = '0;
      end
      foreach (clear_lo[i]) begin
        clear_lo[i] = LONG_AGO;
        clear_hi[i] = LONG_AGO;
      end
      epoch         = 0;
      unsure_until  = LONG_AGO;
      exempt_valid  = '{0, 0};
      exempt_data   = '{'0, '0};
      serial        = 0;
      sweep_serial  = 0;
      verbose       = 0;
      reset_finish_at_ack = 1;
      posted_normal = '{0, 0};
      fences_seen   = 0;
      acks_seen     = 0;
      stale_seen    = 0;
    endfunction

    // ---------------------------------------------------------------------------
    // Bookkeeping
    // ---------------------------------------------------------------------------

    function void set_verbose();
      verbose = 1;
    endfunction

    function int freed_count();
      return freed_tags.size();
    endfunction

    function int pop_freed();
      return freed_tags.pop_front();
    endfunction

    // Counted events from edge 'from' on may be lost to a reset, and so may
    // every one up to edge 'upto'.
    function void mark_unsure(longint from, longint upto);
      foreach (count_edge[i]) if (count_edge[i] >= from) count_maybe[i] = 1;
      unsure_until = upto;
    endfunction

    function void count(int idx, longint edge_number, bit maybe = 0);
      count_idx.push_back(idx);
      count_edge.push_back(edge_number);
      count_maybe.push_back(maybe || edge_number <= unsure_until);
    endfunction

    function longint key_of(int port, bit [15:0] sqid, bit [15:0] cid);
      return {31'b0, port[0], sqid, cid};
    endfunction

    function void bucket_add(longint key, command_c c);
      command_list list;
      if (!bucket.exists(key)) bucket[key] = new();
      list = bucket[key];
      list.add(c);
    endfunction

    function void bucket_remove(longint key, command_c c);
      command_list list;
      if (!bucket.exists(key)) return;
      list = bucket[key];
      list.remove(c);
      if (list.items.size() == 0) bucket.delete(key);
    endfunction

    function void add_pending(command_c c);
      if (c.in_pending) return;
      c.in_pending = 1;
      pending.push_back(c);
    endfunction

    // A completion for the tag stays silent after a made completion is
    // posted, until the next fetch. After any other end of an aborted
    // command it may or may not be counted.
    function void finish(command_c c, longint edge_number, bit made = 0);
      if (c.done) return;
      c.done      = 1;
      if (c.serial == newest[c.tag]) begin
        if (made)                            last_kind[c.tag] = LAST_ABORTED;
        else if (c.can_abort || c.confirmed) last_kind[c.tag] = LAST_UNSURE;
        else                                 last_kind[c.tag] = LAST_PLAIN;
      end
      bucket_remove(key_of(c.owner, {6'b0, c.sqid}, c.cid), c);
      if (c.cin_sent) bucket_remove(key_of(c.owner, c.cin_data[95:80], c.cin_data[111:96]), c);
      if (tag_cmd[c.tag] == c) tag_cmd[c.tag] = null;
      open_count[c.tag]--;
      if (open_count[c.tag] == 0) freed_tags.push_back(c.tag);
    endfunction

    function void prune_pending();
      command_c keep[$];
      foreach (pending[i]) begin
        if (pending[i].done) pending[i].in_pending = 0;
        else keep.push_back(pending[i]);
      end
      pending = keep;
    endfunction

    // A tag whose entry the block may empty at any moment, or whose outcome
    // is still open, takes no stimulus.
    function bit uncertain(command_c c);
      if (c == null) return 0;
      if (c.fetch_unsure || c.fetch_behind) return 1;
      if (c.cin_sent && c.can_normal && c.can_abort) return 1;
      if (c.confirmed && c.outstanding == 0) return 1;
      return 0;
    endfunction

    // A live tag that the stimulus may still send events for
    function bit tag_live(int tag);
      if (tag_cmd[tag] == null) return 0;
      return !uncertain(tag_cmd[tag]);
    endfunction

    function void push_mask(command_c c, longint edge_number);
      c.mask_edge.push_back(edge_number);
      c.mask_value.push_back(c.mask);
    endfunction

    // A sweep decides the outcome only if it had to abort the command. One
    // that ended before it and only might have matched its fetch does not.
    function bit sweep_decided(command_c c, longint edge_number);
      foreach (c.sweeps[i]) begin
        if (!c.sweeps[i].discarded && c.sweep_must[i] && c.sweeps[i].end_edge <= edge_number) return 1;
      end
      return 0;
    endfunction

    function void mark_abort(command_c c, longint edge_number, bit certain);
      if (!c.can_abort) begin
        c.can_abort = 1;
        c.abort_lb  = edge_number;
        abort_list.push_back(c);
        bucket_add(key_of(c.owner, {6'b0, c.sqid}, c.cid), c);
        add_pending(c);
      end
      if (certain) c.abort_certain = 1;
    endfunction

    // ---------------------------------------------------------------------------
    // Events
    // ---------------------------------------------------------------------------

    function void on_fetch(longint e, bit [63:0] d);
      int       tag;
      command_c c;
      tag = d[10:0];
      if (d[63:60] != 4'd1) begin
        count(CNT_DROPPED_EVENTS, e);
        return;
      end
      if (uncertain(tag_cmd[tag]))
        bench_fail($sformatf("bench: fetch event for tag %0d while its entry is in doubt", tag));
      if (tag_cmd[tag] != null) begin
        c = tag_cmd[tag];

        // held behind a dropped command whose reset's sweep has ended
        // (Luque-ARS Integration Notes, section 7)
        if (reset_finish_at_ack && c.drop == 2 && c.confirmed && c.outstanding != 0 && reset_swept(c, e)) begin
          if (c.gained() != 0)
            bench_fail($sformatf("bench: fetch of tag %0d behind %s, which gained channels 0x%04h after its abort and may take a further fence",
                                 tag, c.name(), c.gained()));
          held_fetch_edge[tag] = e;
          held_fetch_word[tag] = d;
          c.fetch_behind       = 1;
          if (verbose) $display("model: edge %0d fetch of tag %0d held behind %s", e, tag, c.name());
          return;
        end
        count(CNT_TAG_CONFLICTS, e);
        return;
      end
      void'(create(e, d));
    endfunction

    function command_c create(longint e, bit [63:0] d);
      int       tag;
      command_c c;
      tag = d[10:0];
      serial++;
      c            = new(serial, tag, e);
      c.owner      = d[11];
      c.sqid       = d[21:12];
      c.cid        = d[37:22];
      c.nsid       = d[47:38];
      tag_cmd[tag]    = c;
      newest[tag]     = serial;
      last_kind[tag]  = LAST_PLAIN;
      open_count[tag]++;
      foreach (open_sweeps[i]) begin
        if (open_sweeps[i].covers(c)) begin
          bit must;
          must = e <= open_sweeps[i].running_until;
          c.sweeps.push_back(open_sweeps[i]);
          c.sweep_must.push_back(must);
          c.fetch_swept = 1;
          mark_abort(c, e, must);
          if (open_sweeps[i].op == OP_CTRL_RESET) c.drop = must ? 2 : (c.drop == 2 ? 2 : 1);
        end
      end
      return c;
    endfunction

    function void on_flash(longint e, bit [63:0] d);
      int        tag;
      command_c  c;
      bit [15:0] m;
      tag = d[10:0];
      m   = d[27:12];
      c   = tag_cmd[tag];
      if (uncertain(c))
        bench_fail($sformatf("bench: flash event for tag %0d while its entry is in doubt", tag));
      if (c == null) begin
        count(CNT_DROPPED_EVENTS, e);
        return;
      end
      if (!(d[63:60] inside {4'd1, 4'd2})) begin
        count(CNT_DROPPED_EVENTS, e);
        return;
      end
      if (c.can_abort) count(CNT_DROPPED_EVENTS, e, 1);
      if (d[63:60] == 4'd1) begin
        for (int ch = 0; ch < 16; ch++) begin
          if (m[ch] && !c.mask[ch]) begin
            c.add_channel.push_back(ch);
            c.add_edge.push_back(e);
            c.add_removed.push_back(NEVER);
          end
        end
        c.mask |= m;
        c.set_stage(STAGE_FLASH, e);
      end else begin
        foreach (c.add_channel[i]) begin
          if (m[c.add_channel[i]] && c.mask[c.add_channel[i]] && c.add_removed[i] == NEVER) c.add_removed[i] = e;
        end
        c.mask &= ~m;
      end
      push_mask(c, e);
    endfunction

    // A flash event that the stimulus sent after the last acknowledgment, while
    // the block may finish the command at any edge. The block may apply it or
    // drop it and count it (section 5.5). A start it applies is fenced again, so
    // its channel is kept as one that a further fence may name.
    function void on_late_flash(longint e, bit [63:0] d);
      command_c  c;
      c = tag_cmd[d[10:0]];
      count(CNT_DROPPED_EVENTS, e, 1);
      if (c != null && d[63:60] == 4'd1) c.late_adds |= d[27:12];
    endfunction

    function void on_xfer(longint e, bit [63:0] d);
      int       tag;
      command_c c;
      tag = d[10:0];
      c   = tag_cmd[tag];
      if (uncertain(c))
        bench_fail($sformatf("bench: transfer event for tag %0d while its entry is in doubt", tag));
      if (c == null) begin
        count(CNT_DROPPED_EVENTS, e);
        return;
      end
      if (d[63:60] != 4'd1) begin
        count(CNT_DROPPED_EVENTS, e);
        return;
      end
      if (c.can_abort) count(CNT_DROPPED_EVENTS, e, 1);
      c.set_stage(STAGE_TRANSFER, e);
    endfunction

    function void on_cin(longint e, bit [127:0] d);
      int       tag;
      command_c c;
      tag = d[42:32];
      c   = tag_cmd[tag];

      // The block may hold the tag empty after a fetch on the edge of the
      // last acknowledgment, so the completion is either posted or dropped
      // and counted. Nothing else is sent for such a command.
      if (c != null && c.fetch_unsure) begin
        count(CNT_DROPPED_LOOKUPS, e, 1);
        c.cin_sent   = 1;
        c.cin_edge   = e;
        c.cin_data   = d;
        c.can_normal = 1;
        tag_cmd[tag] = null;
        bucket_add(key_of(c.owner, d[95:80], d[111:96]), c);
        add_pending(c);
        return;
      end
      if (uncertain(c))
        bench_fail($sformatf("bench: completion for tag %0d while its entry is in doubt", tag));
      if (c == null) begin
        if (last_kind[tag] != LAST_ABORTED) count(CNT_DROPPED_LOOKUPS, e, last_kind[tag] == LAST_UNSURE);
        return;
      end
      if (c.cin_sent)
        bench_fail($sformatf("bench: second completion for the aborted command on tag %0d", tag));
      c.cin_sent = 1;
      c.cin_edge = e;
      c.cin_data = d;

      // The completion of an aborted command is dropped silently, also when
      // the block has finished the command first (section 4.4). Whether a
      // finish without a made completion, under a controller reset, counts
      // is not specified.
      if (c.can_abort && c.drop != 0) count(CNT_DROPPED_LOOKUPS, e, 1);
      if (verbose) $display("model: edge %0d transfer completion for %s, abort possible %0d, fenced %0d", e, c.name(), c.can_abort, c.confirmed);
      if (!c.can_abort) begin
        c.can_normal = 1;
        tag_cmd[tag] = null;
        bucket_add(key_of(c.owner, d[95:80], d[111:96]), c);
        add_pending(c);
      end else if (c.confirmed || c.direct || (c.abort_certain && sweep_decided(c, e))) begin
        c.can_normal = 0;
      end else begin
        c.can_normal    = 1;
        c.abort_certain = 0;
        bucket_add(key_of(c.owner, d[95:80], d[111:96]), c);
      end
    endfunction

    // ---------------------------------------------------------------------------
    // Host requests
    // ---------------------------------------------------------------------------

    function void on_request(longint e, int port, bit [63:0] d, bit presented, bit [127:0] presented_data);
      case (int'(d[63:60]))
        OP_ABORT_TAG:                           abort_by_tag(e, port, d);
        OP_ABORT_ID, OP_CTRL_RESET, OP_PREEMPT: start_sweep(e, port, d, presented, presented_data);
        default:                                count(CNT_DROPPED_REQUESTS, e);
      endcase
    endfunction

    function void abort_by_tag(longint e, int port, bit [63:0] d);
      int       tag;
      command_c c;
      tag = d[10:0];
      c   = tag_cmd[tag];
      if (verbose) $display("model: edge %0d abort request 0x%016h from port %0d, %s", e, d, port, c == null ? "tag empty" : c.name());
      if (c == null) begin
        count(CNT_DROPPED_REQUESTS, e);
        return;
      end
      if (c.owner != port[0] || c.sqid != d[21:12] || c.cid != d[37:22]) begin
        count(CNT_DROPPED_REQUESTS, e);
        return;
      end
      // A fenced command, one already aborted by tag, and one whose own
      // completion came first are dropped, also while the block may be
      // emptying the entry (section 5.5).
      if (c.confirmed || c.direct || c.cin_sent) begin
        count(CNT_DROPPED_REQUESTS, e);
        return;
      end
      if (c.can_abort) count(CNT_DROPPED_REQUESTS, e, 1);
      mark_abort(c, e, 1);
      c.direct       = 1;
      c.direct_edge  = e;
      c.direct_mask  = c.mask;
      c.direct_stage = c.stage;
      if (verbose) $display("model: edge %0d abort by tag of %s", e, c.name());
    endfunction

    function void start_sweep(longint e, int port, bit [63:0] d, bit presented, bit [127:0] presented_data);
      sweep_c   s;
      s = new();
      sweep_serial++;
      s.id            = sweep_serial;
      s.req_edge      = e;
      s.running_until = e + SWEEP_MIN - 1;
      s.end_edge      = NEVER;
      s.take_request(port, d);
      sweeps.push_back(s);
      open_sweeps.push_back(s);
      if (s.op == OP_CTRL_RESET) begin
        exempt_valid[port] = presented;
        exempt_data[port]  = presented_data;
        foreach (pending[i]) if (!pending[i].done && pending[i].owner == port[0]) pending[i].drop = 2;
        foreach (tag_cmd[t]) begin
          if (tag_cmd[t] != null) begin
            if (tag_cmd[t].owner == port[0]) tag_cmd[t].drop = 2;
          end
        end
      end
      for (int t = 0; t < TAGS; t++) begin
        command_c c;
        c = tag_cmd[t];
        if (c == null) continue;
        if (s.covers(c)) begin
          c.sweeps.push_back(s);
          c.sweep_must.push_back(!c.cin_sent);
          if (!(c.confirmed || c.direct)) begin
            mark_abort(c, e, !c.cin_sent);
          end
        end
      end
      if (verbose) $display("model: edge %0d sweep %0d op %0d from port %0d", e, s.id, s.op, port);
    endfunction

    // ---------------------------------------------------------------------------
    // Sweep observations through STATUS
    // ---------------------------------------------------------------------------

    // The one open sweep, when no earlier sweep can have held it back
    function sweep_c sole_sweep();
      if (open_sweeps.size() != 1) return null;
      foreach (sweeps[i]) begin
        if (sweeps[i] != open_sweeps[0] && !sweeps[i].discarded && sweeps[i].end_edge >= open_sweeps[0].req_edge) return null;
      end
      return open_sweeps[0];
    endfunction

    function void busy_seen(longint ar_edge);
      sweep_c s;
      s = sole_sweep();
      if (s == null) return;
      if (s.running_until < ar_edge - LAG) s.running_until = ar_edge - LAG;
    endfunction

    function void idle_seen(longint ar_edge, longint r_edge);
      sweep_c keep[$];
      foreach (open_sweeps[i]) begin
        if (open_sweeps[i].req_edge <= ar_edge - 64 - LAG) begin
          open_sweeps[i].end_edge = r_edge;
          if (reset_finish_at_ack && open_sweeps[i].op == OP_CTRL_RESET) finish_swept(open_sweeps[i], r_edge);
        end else begin
          keep.push_back(open_sweeps[i]);
        end
      end
      open_sweeps = keep;
    endfunction

    function int open_sweep_count();
      return open_sweeps.size();
    endfunction

    // The drop window of a port is surely open at this edge
    function bit drop_window_sure(int port, longint e);
      foreach (open_sweeps[i]) begin
        if (open_sweeps[i].op == OP_CTRL_RESET && open_sweeps[i].port == port &&
            open_sweeps[i].req_edge + LAG < e && e + LAG < open_sweeps[i].running_until) return 1;
      end
      return 0;
    endfunction

    // ---------------------------------------------------------------------------
    // Fences and acknowledgments
    // ---------------------------------------------------------------------------

    function void on_fence(longint e, bit [31:0] f);
      int        tag;
      int        stage;
      bit [15:0] m;
      command_c  c;
      tag   = f[26:16];
      stage = f[28:27];
      m     = f[15:0];
      c     = tag_cmd[tag];
      fences_seen++;
      if (f[29] !== 1'b0)
        bench_fail($sformatf("fence 0x%08h: reserved bit 29 set (Luque-ARS Interface, section 4.3)", f));
      if (f[31:30] != epoch[1:0])
        bench_fail($sformatf("fence 0x%08h for tag %0d carries epoch %0d, expected %0d (section 5.3)", f, tag, f[31:30], epoch));
      if (m == 0)
        bench_fail($sformatf("fence 0x%08h for tag %0d names no channel (section 4.3)", f, tag));
      if (c == null)
        bench_fail($sformatf("fence 0x%08h for tag %0d, which no request aborted (sections 4.1, 5.2)", f, tag));
      if (!c.can_abort)
        bench_fail($sformatf("fence 0x%08h for %s, which no request aborted (sections 4.1, 5.2)", f, c.name()));
      if ((m & c.outstanding) != 0)
        bench_fail($sformatf("fence 0x%08h for %s names channels 0x%04h whose fences are still outstanding", f, c.name(), m & c.outstanding));
      if (c.fences == 0) begin
        if (c.direct && c.direct_edge == c.abort_lb) begin
          if (!direct_fence_fits(c, e, m, stage))
            bench_fail($sformatf("first fence of %s names 0x%04h with stage %0d, which no state of the command matches from its abort by tag at edge %0d (mask 0x%04h, stage %0d) to the fence (section 4.3)",
                                 c.name(), m, stage, c.direct_edge, c.direct_mask, c.direct_stage));
        end else begin
          if (!sweep_fence_fits(c, e, m, stage))
            bench_fail($sformatf("first fence of %s names 0x%04h with stage %0d, which no state of the command matches from edge %0d (mask 0x%04h, stage %0d%s) to the fence (section 4.3)",
                                 c.name(), m, stage, c.abort_lb, c.mask_at(c.abort_lb), c.stage_at(c.abort_lb),
                                 c.fetch_swept ? ", or empty in stage 0 after its fetch" : ""));
        end
        c.confirmed        = 1;
        c.abort_certain    = 1;
        c.first_fence_edge = e;
        c.can_normal       = 0;
      end else begin
        if ((m & ~(c.adds_since(c.abort_lb) | c.late_adds)) != 0)
          bench_fail($sformatf("further fence of %s names 0x%04h, but only 0x%04h started after the abort (section 4.3)",
                               c.name(), m, c.adds_since(c.abort_lb) | c.late_adds));
        if (stage > c.stage)
          bench_fail($sformatf("further fence of %s carries stage %0d, beyond its stage %0d", c.name(), stage, c.stage));
      end
      c.fences++;
      c.outstanding |= m;
      fence_holders[tag] = 1'b1;
      c.fenced      |= m;
      for (int ch = 0; ch < 16; ch++) if (m[ch]) c.last_fence[ch] = e;
      if (verbose) $display("model: edge %0d fence 0x%08h for %s", e, f, c.name());
    endfunction

    function bit fence_fits(bit [15:0] snapshot, bit [15:0] m, bit [15:0] gained);
      if (snapshot == 0) return m == 16'hFFFF;
      return (m & snapshot) == snapshot && (m & ~(snapshot | gained)) == 0;
    endfunction

    // Stage after the flash events of an edge and before its transfer event
    function int stage_before_xfer(command_c c, longint edge_number);
      if (c.stage_edge[STAGE_TRANSFER] < edge_number) return STAGE_TRANSFER;
      if (c.stage_edge[STAGE_FLASH] <= edge_number) return STAGE_FLASH;
      return STAGE_FETCH;
    endfunction

    // The first fence of an abort by tag carries the mask and stage of one
    // state between the abort and the fence. The abort is applied after the
    // events of its own edge. Within a later edge the flash event is applied
    // ahead of the transfer event, so the state between the two counts too.
    function bit direct_fence_fits(command_c c, longint e, bit [15:0] m, int stage);
      bit [15:0] gained;
      gained = c.adds_since(c.direct_edge + 1);
      if (fence_fits(c.direct_mask, m, gained) && stage == c.direct_stage) return 1;
      return later_state_fits(c, c.direct_edge, e, m, stage, gained);
    endfunction

    // The first fence of a sweep carries the mask and stage of one state from
    // the one that the updates up to the sweep's request leave. A command
    // fetched while the sweep runs is aborted when its fetch is written, so
    // the state between the fetch and a channel start of the same edge
    // counts as well (empty mask, stage FETCH).
    function bit sweep_fence_fits(command_c c, longint e, bit [15:0] m, int stage);
      bit [15:0] gained;
      longint    from;
      from   = c.abort_lb;
      gained = c.adds_since(from);
      if (c.fetch_swept && from == c.fetch_edge && fence_fits('0, m, gained) && stage == STAGE_FETCH) return 1;
      if (fence_fits(c.mask_at(from), m, gained) && stage == c.stage_at(from)) return 1;
      return later_state_fits(c, from, e, m, stage, gained);
    endfunction

    // States of the edges after the given one and before the fence
    function bit later_state_fits(command_c c, longint after, longint e, bit [15:0] m, int stage, bit [15:0] gained);
      longint changes [$];
      foreach (c.mask_edge[i]) changes.push_back(c.mask_edge[i]);
      changes.push_back(c.stage_edge[STAGE_FLASH]);
      changes.push_back(c.stage_edge[STAGE_TRANSFER]);
      foreach (changes[i]) begin
        longint x;
        x = changes[i];
        if (x <= after || x >= e) continue;
        if (fence_fits(c.mask_at(x), m, gained) && (stage == c.stage_at(x) || stage == stage_before_xfer(c, x))) return 1;
      end
      return 0;
    endfunction

    function void on_ack(longint e, bit [31:0] a);
      int       tag;
      int       ch;
      command_c c;
      tag = a[26:16];
      ch  = a[3:0];
      c   = tag_cmd[tag];
      if (verbose) $display("model: edge %0d acknowledgment 0x%08h, epoch %0d", e, a, epoch);
      if (a[31:30] != epoch[1:0] || c == null) begin
        count(CNT_STALE_ACKS, e);
        stale_seen++;
        return;
      end
      if (!c.outstanding[ch]) begin
        count(CNT_STALE_ACKS, e);
        stale_seen++;
        return;
      end
      acks_seen++;
      c.outstanding[ch] = 1'b0;
      c.last_ack[ch]    = e;
      if (reset_finish_at_ack && c.outstanding == 0 && reset_swept(c, e) && finish_sure(c)) begin
        if (verbose) $display("model: edge %0d last acknowledgment of %s, dropped by a controller reset", e, c.name());
        finish(c, e);

        // A held fetch creates the new command. One taken on this edge may
        // instead be a tag conflict (Luque-ARS Interface, section 5.5).
        if (c.fetch_behind) begin
          command_c fresh;
          fresh = create(e, held_fetch_word[tag]);
          if (held_fetch_edge[tag] == e) begin
            count(CNT_TAG_CONFLICTS, e, 1);
            fresh.fetch_unsure = 1;
          end
        end
      end
    endfunction

    // Commands of the reset whose acknowledgments all came during its sweep
    // finish once the sweep is seen to end. A command acknowledged before
    // the request may have its completion presented, so it is left alone.
    function void finish_swept(sweep_c s, longint e);
      foreach (tag_cmd[t]) begin
        command_c c;
        longint   last;
        c = tag_cmd[t];
        if (c == null) continue;
        if (c.outstanding != 0 || !reset_swept(c, e) || !finish_sure(c)) continue;
        last = LONG_AGO;
        foreach (c.last_ack[ch]) if (c.last_ack[ch] > last) last = c.last_ack[ch];
        if (last < s.req_edge) continue;
        if (verbose) $display("model: edge %0d sweep %0d seen ended, %s finished", e, s.id, c.name());
        finish(c, e);
      end
    endfunction

    // The block finishes the command at its last acknowledgment only when no
    // channel was gained after the abort. A channel gained during a fence
    // round may be fenced again (Luque-ARS Specification, section 4.4).
    function bit finish_sure(command_c c);
      return coverage_fault(c) == "" && c.gained() == 0;
    endfunction

    // The command's completion is dropped by a controller reset whose sweep
    // was seen to end by this edge.
    function bit reset_swept(command_c c, longint e);
      if (c.drop != 2 || !c.confirmed) return 0;
      foreach (c.sweeps[i]) begin
        if (c.sweeps[i].op == OP_CTRL_RESET && !c.sweeps[i].discarded && c.sweeps[i].end_edge <= e) return 1;
      end
      return 0;
    endfunction

    // Every channel the command may have reached is fenced and acknowledged.
    // A channel started after the abort needs a fence made after it started,
    // unless a fence that named it was acknowledged only after it started
    // (an all-channel fence covers the channels a command reaches later).
    function string coverage_fault(command_c c);
      if (c.outstanding != 0)
        return $sformatf("channels 0x%04h are not acknowledged yet", c.outstanding);
      if ((c.mask & ~c.fenced) != 0)
        return $sformatf("channels 0x%04h of its mask were never fenced", c.mask & ~c.fenced);
      foreach (c.add_edge[i]) begin
        int ch;
        ch = c.add_channel[i];
        if (c.add_edge[i] < c.abort_lb) continue;
        if (c.add_removed[i] < c.first_fence_edge) continue;
        if (c.last_fence[ch] <= c.add_edge[i] && c.last_ack[ch] <= c.add_edge[i])
          return $sformatf("channel %0d started at edge %0d after the abort and got no fence after that (section 4.3)", ch, c.add_edge[i]);
      end
      return "";
    endfunction

    // ---------------------------------------------------------------------------
    // Completions to the hosts
    // ---------------------------------------------------------------------------

    function void on_host_cpl(longint e, int port, bit [127:0] d);
      longint   key;
      bit       exempt;
      command_c best;
      bit       best_normal;
      string    why;
      if (d[112] !== 1'b0 || d[79:32] !== '0)
        bench_fail($sformatf("completion on port %0d has reserved bits set: 0x%032h (section 4.5)", port, d));
      key    = key_of(port, d[95:80], d[111:96]);
      exempt = exempt_valid[port] && d == exempt_data[port];
      best   = null;
      why    = "";
      if (bucket.exists(key)) begin
        command_list list;
        list = bucket[key];
        foreach (list.items[i]) begin
          command_c c;
          bit       dropped;
          c = list.items[i];
          if (c.done || best != null) continue;
          dropped = c.drop == 2 && !exempt;
          if (c.can_normal && c.cin_sent && d == host_word(c.cin_data) && c.fences == 0) begin
            if (dropped) why = $sformatf("it belongs to %s, fetched before the controller reset of port %0d (section 5.4)", c.name(), port);
            else begin
              best        = c;
              best_normal = 1;
            end
          end else if (c.can_abort && c.confirmed && d == c.abort_data()) begin
            string fault;
            fault = coverage_fault(c);
            if (fault != "") why = $sformatf("it is the abort completion of %s, but %s", c.name(), fault);
            else if (dropped) why = $sformatf("it is the abort completion of %s, which the controller reset of port %0d drops (section 5.4)", c.name(), port);
            else begin
              best        = c;
              best_normal = 0;
            end
          end else if (c.can_abort && !c.confirmed && d == c.abort_data()) begin
            why = $sformatf("it is the abort completion of %s, which got no fence (section 5.2)", c.name());
          end else if (c.cin_sent && d == host_word(c.cin_data)) begin
            why = $sformatf("it is the transfer-stage completion of %s, which was aborted and must be dropped (sections 4.4, 5.5)", c.name());
          end
        end
      end
      if (best == null) begin
        if (why == "") why = "no command of that port, sqid and cid expects it";
        bench_fail($sformatf("unexpected completion on port %0d at edge %0d: 0x%032h; %s", port, e, d, why));
      end
      if (exempt) exempt_valid[port] = 0;
      if (best_normal) begin
        best.can_abort   = 0;
        best.not_aborted = 1;
        posted_normal[port]++;
      end
      if (verbose) $display("model: edge %0d completion on port %0d for %s (%s)", e, port, best.name(), best_normal ? "normal" : "aborted");
      best.cpl_edge = e;
      finish(best, e, !best_normal);
    endfunction

    // ---------------------------------------------------------------------------
    // Resets and counter clears
    // ---------------------------------------------------------------------------

    function void core_reset(longint e, bit both);
      foreach (tag_cmd[t]) if (tag_cmd[t] != null) finish(tag_cmd[t], e);
      foreach (pending[i]) if (!pending[i].done) finish(pending[i], e);
      foreach (last_kind[t]) if (last_kind[t] == LAST_ABORTED) last_kind[t] = LAST_UNSURE;
      prune_pending();
      foreach (open_sweeps[i]) begin
        open_sweeps[i].discarded = 1;
        open_sweeps[i].end_edge  = e;
      end
      open_sweeps.delete();
      exempt_valid = '{0, 0};
      epoch        = both ? 0 : (epoch + 1) % 4;
      if (unsure_until < e + LAG) unsure_until = e + LAG;
    endfunction

    // Where the interface lets the block take a reset either way (both
    // inputs changing in one time step, section 2.2), the bench gives the
    // model the epoch that STATUS.EPOCH shows. A run that counts a failed
    // epoch check and goes on does the same.
    function void take_epoch(int value);
      epoch = value % 4;
    endfunction

    function void cfg_reset(longint effect, longint finish_edge);
      for (int i = 0; i < CNT_NUM; i++) begin
        clear_lo[i] = effect;
        clear_hi[i] = finish_edge;
      end
    endfunction

    function void counter_clear(int idx, longint e);
      clear_lo[idx] = e;
      clear_hi[idx] = e;
    endfunction

    // ---------------------------------------------------------------------------
    // Counter expectation
    // ---------------------------------------------------------------------------

    function void tally(int idx, longint lb, longint ub, bit maybe, longint read_edge, inout longint lo, inout longint hi);
      if (ub < clear_lo[idx] - LAG) return;
      if (lb > read_edge + LAG) return;
      hi++;
      if (!maybe && lb > clear_hi[idx] + LAG && ub < read_edge - LAG) lo++;
    endfunction

    function void counter_range(int idx, longint read_edge, output longint lo, output longint hi);
      lo = 0;
      hi = 0;
      if (idx == CNT_ABORTED_TAGS) begin
        foreach (abort_list[i]) begin
          command_c c;
          c = abort_list[i];
          if (c.not_aborted) continue;
          if (c.confirmed) tally(idx, c.abort_lb, c.first_fence_edge, 0, read_edge, lo, hi);
          else             tally(idx, c.abort_lb, NEVER, 1, read_edge, lo, hi);
        end
      end else if (idx == CNT_SWEEPS) begin
        foreach (sweeps[i]) tally(idx, sweeps[i].req_edge, sweeps[i].end_edge, sweeps[i].discarded, read_edge, lo, hi);
      end else begin
        foreach (count_idx[i]) if (count_idx[i] == idx) tally(idx, count_edge[i], count_edge[i], count_maybe[i], read_edge, lo, hi);
      end
      if (lo > 16'hFFFF) lo = 16'hFFFF;
      if (hi > 16'hFFFF) hi = 16'hFFFF;
    endfunction

    function void check_counter(int idx, bit [31:0] value, longint read_edge, string where);
      longint lo;
      longint hi;
      counter_range(idx, read_edge, lo, hi);
      if (verbose) $display("model: %s reads %0d at edge %0d, expected %0d to %0d, clear %0d..%0d, %0d events kept",
                            counter_name(idx), value, read_edge, lo, hi, clear_lo[idx], clear_hi[idx], count_idx.size());
      if (value[31:16] != 0 || value < lo || value > hi)
        bench_fail($sformatf("%s: %s reads %0d, expected %0d to %0d (Luque-ARS Interface, section 6)", where, counter_name(idx), value, lo, hi));
    endfunction

    // ---------------------------------------------------------------------------
    // End of run
    // ---------------------------------------------------------------------------

    // Work that must still show at the ports
    // Finished commands are dropped from the pending list on the way, as
    // prune_pending does. Every other reader skips them, and the drain loop
    // calls this on every cycle.
    function int expected_open();
      int n;
      int kept;
      n    = 0;
      kept = 0;
      foreach (pending[i]) begin
        command_c c;
        c = pending[i];
        if (c.done) begin
          c.in_pending = 0;
          continue;
        end
        pending[kept] = c;
        kept++;
        if (c.drop != 0 || c.fetch_unsure) continue;
        if (c.cin_sent && c.can_normal) n++;
        else if (c.can_abort && (c.abort_certain || c.confirmed)) n++;
      end
      while (pending.size() > kept) void'(pending.pop_back());
      return n;
    endfunction

    // Only tags fenced since the last call are looked at. The drain and
    // refill loops call this on every cycle, and a scan of all 2,048 tags
    // there took a third of the workload run.
    function int outstanding_fences();
      int n;
      int settled [$];
      n = 0;
      foreach (fence_holders[t]) begin
        if (tag_cmd[t] != null && tag_cmd[t].outstanding != 0) n++;
        else settled.push_back(t);
      end
      foreach (settled[i]) fence_holders.delete(settled[i]);
      return n;
    endfunction

    // Settle every outcome after the block has gone quiet: a command that
    // might have been aborted and got no fence was not aborted, and every
    // completion that a controller reset dropped is gone.
    function void settle(longint e);
      foreach (tag_cmd[t]) begin
        command_c c;
        c = tag_cmd[t];
        if (c == null) continue;
        if (c.can_abort && !c.confirmed) begin
          if (c.abort_certain && c.drop != 1)
            bench_fail($sformatf("%s matched a request at edge %0d but was never fenced (section 5.2)", c.name(), c.abort_lb));
          c.can_abort     = 0;
          c.abort_certain = 0;
          c.not_aborted   = 1;
          if (c.cin_sent) begin
            if (c.drop == 0)
              bench_fail($sformatf("completion of %s was never posted (section 4.4)", c.name()));
            finish(c, e);
          end
        end else if (c.confirmed) begin
          string fault;
          fault = coverage_fault(c);
          if (fault != "") bench_fail($sformatf("aborted %s: %s", c.name(), fault));
          if (c.drop == 0)
            bench_fail($sformatf("abort completion of %s was never posted (section 5.2)", c.name()));
          finish(c, e);
        end
      end
      foreach (pending[i]) begin
        command_c c;
        c = pending[i];
        if (c.done) continue;
        if (c.cin_sent && c.can_normal && c.drop == 0 && !c.fetch_unsure)
          bench_fail($sformatf("completion of %s, sent at edge %0d, was never posted (section 4.4)", c.name(), c.cin_edge));
        if (c.fetch_unsure) finish(c, e);
        if (c.drop != 0 && tag_cmd[c.tag] != c) finish(c, e);
      end
      prune_pending();
      foreach (open_sweeps[i]) begin
        bench_fail($sformatf("sweep %0d requested at edge %0d was not seen to end", open_sweeps[i].id, open_sweeps[i].req_edge));
      end
      exempt_valid = '{0, 0};
    endfunction

  endclass

endpackage
