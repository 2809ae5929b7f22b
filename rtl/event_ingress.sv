// ---------------------------------------------------------------------------
// event_ingress.sv : event link pin register, decode and queue
// ---------------------------------------------------------------------------

module event_ingress
  import luque_pkg::*;
#(
  parameter int SOURCE = SRC_FETCH
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 init_done,

  input  logic                 ev_valid,
  output logic                 ev_ready,
  input  logic [63:0]          ev_data,

  output logic                 src_valid,
  input  logic                 src_ready,
  output update_t              src_update,
  output seq_t                 src_seq,
  output logic                 seq_new,
  input  seq_t                 seq_given,
  output logic [BANKS-1:0]     wait_bank,
  output seq_t [BANKS-1:0]     wait_seq,

  output logic [EV_DEPTH:0]    start_valid,
  output tag_t [EV_DEPTH:0]    start_tag,

  output logic [7:0]           fetch_accepted,
  output logic [7:0]           fetch_dispatched,
  output logic                 cnt_drop_event
);

  localparam int DEPTH = EV_DEPTH;

  typedef struct packed {
    seq_t    seq;
    update_t update;
  } slot_t;

  // ==========================================================================
  // Pin register
  // ==========================================================================
  logic        pin_valid;
  logic        pin_fresh;
  seq_t        pin_seq;
  logic [3:0]  pin_code;
  logic [47:0] pin_fields;
  seq_t        pin_seq_now;
  logic        ev_ready_q;
  logic        capture;

  assign capture     = ev_valid & ev_ready_q;
  assign pin_seq_now = pin_fresh ? seq_given : pin_seq;

  // ==========================================================================
  // Decode
  // ==========================================================================
  logic    pin_good;
  update_t pin_update;

  always_comb begin
    pin_update      = '0;
    pin_update.tag  = pin_fields[10:0];
    pin_good        = 1'b0;
    case (SOURCE)
      SRC_FETCH: begin
        pin_good          = (pin_code == EV_FETCHED);
        pin_update.kind   = UPD_FETCH;
        pin_update.owner  = pin_fields[11];
        pin_update.sqid   = pin_fields[21:12];
        pin_update.cid    = pin_fields[37:22];
        pin_update.nsid   = pin_fields[47:38];
      end
      SRC_FLASH: begin
        pin_good          = (pin_code == EV_CH_START) | (pin_code == EV_CH_DONE);
        pin_update.kind   = (pin_code == EV_CH_DONE) ? UPD_CH_DONE : UPD_CH_START;
        pin_update.mask   = pin_fields[27:12];
      end
      default: begin
        pin_good          = (pin_code == EV_XFER_START);
        pin_update.kind   = UPD_XFER;
      end
    endcase
  end

  assign seq_new = pin_valid & pin_fresh & pin_good;

  // ==========================================================================
  // Queue
  // ==========================================================================
  slot_t            queue [DEPTH];
  slot_t            pin_entry;
  logic [DEPTH-1:0] queue_valid;
  logic [1:0]       read_ptr;
  logic [1:0]       write_ptr;
  logic [2:0]       queue_count;
  logic             pop;
  logic             pin_move;
  logic             pin_drop;
  logic             pin_valid_next;
  logic [2:0]       total_next;

  assign pop      = queue_valid[read_ptr] & src_ready;
  assign pin_drop = pin_valid & !pin_good;
  assign pin_move = pin_valid & pin_good & (queue_count != 3'(DEPTH));

  always_comb begin
    pin_entry        = '0;
    pin_entry.seq    = pin_seq_now;
    pin_entry.update = pin_update;
  end

  assign pin_valid_next = capture | (pin_valid & !pin_move & !pin_drop);
  assign total_next     = queue_count - 3'(pop) + 3'(pin_move) + 3'(pin_valid_next);

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_valid    <= '0;
      read_ptr       <= '0;
      write_ptr      <= '0;
      queue_count    <= '0;
      pin_valid      <= 1'b0;
      pin_fresh      <= 1'b0;
      ev_ready_q     <= 1'b0;
      cnt_drop_event <= 1'b0;
    end else begin
      if (pop) begin
        queue_valid[read_ptr] <= 1'b0;
        read_ptr              <= read_ptr + 2'd1;
      end
      if (pin_move) begin
        queue_valid[write_ptr] <= 1'b1;
        write_ptr              <= write_ptr + 2'd1;
      end
      queue_count    <= queue_count - 3'(pop) + 3'(pin_move);
      pin_valid      <= pin_valid_next;
      pin_fresh      <= capture;
      ev_ready_q     <= init_done & (total_next <= 3'(DEPTH));
      cnt_drop_event <= pin_drop;
    end
  end

  // pin and queue payload, qualified by the valid bits
  always_ff @(posedge clk) begin
    if (pin_fresh) begin
      pin_seq <= seq_given;
    end
    if (capture) begin
      pin_code   <= ev_data[63:60];
      pin_fields <= ev_data[47:0];
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (pin_move & (write_ptr == 2'(i))) begin
        queue[i] <= pin_entry;
      end
    end
  end

  assign ev_ready   = ev_ready_q;
  assign src_valid  = queue_valid[read_ptr];
  assign src_update = queue[read_ptr].update;
  assign src_seq    = queue[read_ptr].seq;

  // ==========================================================================
  // Ordering information for dispatch
  // ==========================================================================
  // The oldest entry of a bank is the first one found from the read pointer.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      wait_bank[b] = 1'b0;
      wait_seq[b]  = pin_seq_now;
      if (pin_valid & pin_good & (pin_update.tag[2:0] == 3'(b))) begin
        wait_bank[b] = 1'b1;
      end
      for (int k = DEPTH - 1; k >= 0; k--) begin
        if (queue_valid[read_ptr + 2'(k)] & (queue[read_ptr + 2'(k)].update.tag[2:0] == 3'(b))) begin
          wait_bank[b] = 1'b1;
          wait_seq[b]  = queue[read_ptr + 2'(k)].seq;
        end
      end
    end
  end

  // ==========================================================================
  // Channel starts held here, for the lanes' finish check
  // ==========================================================================
  always_comb begin
    start_valid[DEPTH] = (SOURCE == SRC_FLASH) & pin_valid & pin_good & (pin_update.kind == UPD_CH_START);
    start_tag[DEPTH]   = pin_update.tag;
    for (int i = 0; i < DEPTH; i++) begin
      start_valid[i] = (SOURCE == SRC_FLASH) & queue_valid[i] & (queue[i].update.kind == UPD_CH_START);
      start_tag[i]   = queue[i].update.tag;
    end
  end

  // ==========================================================================
  // Fetch counters for the sweep tail
  // ==========================================================================
  // Dropped events count as dispatched, since they will never reach a lane.
  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_accepted   <= '0;
      fetch_dispatched <= '0;
    end else begin
      fetch_accepted   <= fetch_accepted + 8'(capture);
      fetch_dispatched <= fetch_dispatched + 8'(pop) + 8'(pin_drop);
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst) begin
      capture_has_room: assert (!capture || !pin_valid || pin_move || pin_drop);
      count_matches:    assert (32'(queue_count) == $countones(queue_valid));
    end
  end

endmodule
