// ---------------------------------------------------------------------------
// host_port.sv : host request decode and completion egress
// ---------------------------------------------------------------------------

module host_port
  import luque_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 init_done,
  input  logic                 hp_en,

  input  logic                 req_valid,
  output logic                 req_ready,
  input  logic [63:0]          req_data,

  output logic                 cpl_valid,
  input  logic                 cpl_ready,
  output logic [127:0]         cpl_data,

  output logic                 src_valid,
  input  logic                 src_ready,
  output update_t              src_update,
  output seq_t                 src_seq,
  output logic                 seq_new,
  input  seq_t                 seq_given,
  output logic [BANKS-1:0]     wait_bank,
  output seq_t [BANKS-1:0]     wait_seq,

  output logic                 sq_valid,
  input  logic                 sq_ready,
  output sweep_req_t           sq_req,

  input  logic                 po_valid,
  output logic                 po_ready,
  input  logic [127:0]         po_data,
  input  logic                 drop_window,
  output logic                 reset_waiting,

  output logic                 cnt_drop_request
);

  // ==========================================================================
  // Request slots
  // ==========================================================================
  typedef struct packed {
    logic        valid;
    logic        fresh;
    seq_t        seq;
    logic [3:0]  op;
    logic        target;
    logic [9:0]  nsid;
    logic [15:0] cid;
    logic [9:0]  sqid;
    tag_t        tag;
  } request_t;

  request_t    slot      [2];
  request_t    slot_next [2];
  request_t    slot_held [2];
  logic [1:0]  slot_valid;
  logic [1:0]  slot_fresh;
  request_t    captured;
  logic        req_ready_q;
  logic        capture;
  logic        pop;
  logic [1:0]  count_next;
  seq_t        slot_seq  [2];
  logic [1:0]  slot_tag;
  logic [1:0]  number_now;
  logic [1:0]  slot_ordered;

  assign capture = req_valid & req_ready_q;

  always_comb begin
    captured        = '0;
    captured.valid  = 1'b1;
    captured.fresh  = 1'b1;
    captured.op     = req_data[63:60];
    captured.target = req_data[48];
    captured.nsid   = req_data[47:38];
    captured.cid    = req_data[37:22];
    captured.sqid   = req_data[21:12];
    captured.tag    = req_data[10:0];
  end

  // Sequence numbers
  // An abort by tag keeps fresh set until it is numbered. The second slot is
  // numbered only behind a numbered abort by tag, so an abort behind a sweep
  // request holds no bank in dispatch until the sweep queue has taken the
  // request. The running sweep's tail can wait for that bank.
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      slot_tag[i] = slot[i].valid & (slot[i].op == OP_ABORT_TAG);
    end
  end

  assign number_now[0] = slot[0].fresh & slot_tag[0];
  assign number_now[1] = slot[1].fresh & slot_tag[1] & slot_tag[0] & !slot[0].fresh;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      slot_seq[i]     = number_now[i] ? seq_given : slot[i].seq;
      slot_ordered[i] = slot_tag[i] & (number_now[i] | !slot[i].fresh);
    end
  end

  assign seq_new = number_now[0] | number_now[1];

  // ==========================================================================
  // Head decode
  // ==========================================================================
  logic head_tag;
  logic head_sweep;
  logic head_bad;
  logic head_reset;

  assign head_tag   = slot_tag[0];
  assign head_reset = slot[0].valid & (slot[0].op == OP_CTRL_RESET);
  assign head_sweep = slot[0].valid & ((slot[0].op == OP_ABORT_ID) | head_reset | (slot[0].op == OP_PREEMPT));
  assign head_bad   = slot[0].valid & !head_tag & !head_sweep;

  assign pop = (head_tag & src_ready) | (head_sweep & sq_ready) | head_bad;

  assign src_valid = head_tag;
  assign src_seq   = slot_seq[0];

  always_comb begin
    src_update       = '0;
    src_update.kind  = UPD_ABORT;
    src_update.tag   = slot[0].tag;
    src_update.owner = 1'(PORT);
    src_update.sqid  = slot[0].sqid;
    src_update.cid   = slot[0].cid;
  end

  // Sweep key and care per request kind
  assign sq_valid = head_sweep;

  always_comb begin
    sq_req            = '0;
    sq_req.port       = 1'(PORT);
    sq_req.key.valid  = 1'b1;
    sq_req.care.valid = 1'b1;
    sq_req.care.owner = 1'b1;
    case (slot[0].op)
      OP_CTRL_RESET: begin
        sq_req.kind      = SWEEP_RESET;
        sq_req.key.owner = 1'(PORT);
      end
      OP_PREEMPT: begin
        sq_req.kind      = SWEEP_PREEMPT;
        sq_req.key.owner = slot[0].target;
        sq_req.key.nsid  = slot[0].nsid;
        sq_req.care.nsid = '1;
      end
      default: begin
        sq_req.kind      = SWEEP_ID;
        sq_req.key.owner = 1'(PORT);
        sq_req.key.sqid  = slot[0].sqid;
        sq_req.key.cid   = slot[0].cid;
        sq_req.care.sqid = '1;
        sq_req.care.cid  = '1;
      end
    endcase
  end

  // ==========================================================================
  // Ordering information for dispatch
  // ==========================================================================
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      wait_bank[b] = 1'b0;
      wait_seq[b]  = slot_seq[1];
      if (slot_ordered[1] & (slot[1].tag[2:0] == 3'(b))) begin
        wait_bank[b] = 1'b1;
      end
      if (slot_ordered[0] & (slot[0].tag[2:0] == 3'(b))) begin
        wait_bank[b] = 1'b1;
        wait_seq[b]  = slot_seq[0];
      end
    end
  end

  // ==========================================================================
  // Slot update
  // ==========================================================================
  always_comb begin
    slot_next[0] = slot[0];
    slot_next[1] = slot[1];
    for (int i = 0; i < 2; i++) begin
      slot_next[i].seq   = slot_seq[i];
      slot_next[i].fresh = slot[i].fresh & slot_tag[i] & !number_now[i];
    end

    if (pop) begin
      slot_next[0] = slot_next[1];
      slot_next[1] = '0;
    end

    if (capture) begin
      if (!slot_next[0].valid) begin
        slot_next[0] = captured;
      end else begin
        slot_next[1] = captured;
      end
    end

    count_next = 2'(slot_next[0].valid) + 2'(slot_next[1].valid);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid       <= '0;
      slot_fresh       <= '0;
      req_ready_q      <= 1'b0;
      cnt_drop_request <= 1'b0;
    end else begin
      for (int i = 0; i < 2; i++) begin
        slot_valid[i] <= slot_next[i].valid;
        slot_fresh[i] <= slot_next[i].fresh;
      end
      req_ready_q      <= init_done & hp_en & (count_next < 2'd2);
      cnt_drop_request <= head_bad;
    end
  end

  // Request fields, qualified by the slot's valid bit. Outside a pop or a
  // capture they change only when a slot takes its number.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (pop | capture | number_now[i]) begin
        slot_held[i] <= slot_next[i];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      slot[i]       = slot_held[i];
      slot[i].valid = slot_valid[i];
      slot[i].fresh = slot_fresh[i];
    end
  end

  assign req_ready = req_ready_q;

  // ==========================================================================
  // Controller reset drop
  // ==========================================================================
  // From the edge that accepts a controller reset, nothing but the completion
  // already on the pins may be posted to this port. The orderer only learns of
  // the reset once the sweep queue takes it, so until drop_window rises the
  // port discards what the orderer hands over. The pins are looked at directly
  // to keep a completion from being presented at the accepting edge itself.
  logic reset_accept;
  logic reset_held;
  logic reset_handoff;
  logic drop_active;

  assign reset_accept = capture & (req_data[63:60] == OP_CTRL_RESET);
  assign reset_held   = head_reset | (slot[1].valid & (slot[1].op == OP_CTRL_RESET));
  assign drop_active  = reset_accept | reset_held | reset_handoff | drop_window;

  // STATUS shows the window from the accepting edge, while the request still
  // waits here for the sweep queue.
  always_ff @(posedge clk) begin
    if (rst) begin
      reset_waiting <= 1'b0;
    end else begin
      reset_waiting <= reset_accept | reset_held | reset_handoff;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_handoff <= 1'b0;
    end else begin
      reset_handoff <= (head_reset & sq_ready) | (reset_handoff & !drop_window);
    end
  end

  // ==========================================================================
  // Completion egress
  // ==========================================================================
  logic         out_valid;
  logic [127:0] out_data;
  logic         skid_valid;
  logic [127:0] skid_data;
  logic         po_ready_q;
  logic         po_take;
  logic         out_free;
  logic         skid_valid_next;

  assign po_take  = po_valid & po_ready_q;
  assign out_free = !out_valid | cpl_ready;

  always_comb begin
    if (drop_active) begin
      skid_valid_next = 1'b0;
    end else if (out_free) begin
      skid_valid_next = skid_valid & po_take;
    end else begin
      skid_valid_next = skid_valid | po_take;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
      po_ready_q <= 1'b0;
    end else begin
      if (out_free) begin
        out_valid <= !drop_active & (skid_valid | po_take);
      end
      skid_valid <= skid_valid_next;
      po_ready_q <= !skid_valid_next;
    end
  end

  // completion words, qualified by out_valid and skid_valid
  always_ff @(posedge clk) begin
    if (out_free & !drop_active) begin
      if (skid_valid) begin
        out_data <= skid_data;
      end else if (po_take) begin
        out_data <= po_data;
      end
    end
    if (po_take & (skid_valid | !out_free)) begin
      skid_data <= po_data;
    end
  end

  assign cpl_valid = out_valid;
  assign cpl_data  = out_data;
  assign po_ready  = po_ready_q;

  // ==========================================================================
  // Assertions
  // ==========================================================================
  logic head_waiting;
  logic cpl_waiting;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_waiting <= 1'b0;
      cpl_waiting  <= 1'b0;
    end else begin
      head_waiting <= (src_valid & !src_ready) | (sq_valid & !sq_ready);
      cpl_waiting  <= cpl_valid & !cpl_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      capture_has_room: assert (!capture || !slot[1].valid || pop);
      unnumbered_behind_sweep: assert (!head_sweep || !slot_ordered[1]);
      skid_no_overrun:  assert (!po_take || out_free || !skid_valid);
      head_kept:        assert (!head_waiting || src_valid || sq_valid);
      completion_kept:  assert (!cpl_waiting || cpl_valid);
    end
  end

endmodule
