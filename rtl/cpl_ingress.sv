// ---------------------------------------------------------------------------
// cpl_ingress.sv : completion link pin register and queue
// ---------------------------------------------------------------------------

module cpl_ingress
  import luque_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 init_done,

  input  logic                 cin_valid,
  output logic                 cin_ready,
  input  logic [127:0]         cin_data,

  output logic                 ci_valid,
  input  logic                 ci_ready,
  output logic [127:0]         ci_data,
  output seq_t                 ci_seq,
  output logic                 seq_new,
  input  seq_t                 seq_given,
  output logic [BANKS-1:0]     wait_bank,
  output seq_t [BANKS-1:0]     wait_seq,

  input  logic [8:0]           free_count
);

  localparam int DEPTH   = 4;
  localparam int RESERVE = 8;

  // The phase bit and the SQ head never reach a host, and of the reserved
  // double word only the tag is used, so those bits are not kept.
  localparam logic [127:0] KEPT_BITS = ~((128'h1 << 112) | (128'({37{1'b1}}) << 43));

  typedef struct packed {
    seq_t         seq;
    logic [127:0] data;
  } slot_t;

  // ==========================================================================
  // Pin register
  // ==========================================================================
  logic         pin_valid;
  logic         pin_fresh;
  seq_t         pin_seq;
  logic [127:0] pin_data;
  seq_t         pin_seq_now;
  logic         cin_ready_q;
  logic         capture;

  assign capture     = cin_valid & cin_ready_q;
  assign pin_seq_now = pin_fresh ? seq_given : pin_seq;
  assign seq_new     = pin_valid & pin_fresh;

  // ==========================================================================
  // Queue
  // ==========================================================================
  slot_t            queue [DEPTH];
  slot_t            pin_slot;
  logic [DEPTH-1:0] queue_valid;
  logic [1:0]       read_ptr;
  logic [1:0]       write_ptr;
  logic [2:0]       queue_count;
  logic             pop;
  logic             pin_move;
  logic             pin_valid_next;
  logic [2:0]       total_next;

  assign pop      = queue_valid[read_ptr] & ci_ready;
  assign pin_move = pin_valid & (queue_count != 3'(DEPTH));

  always_comb begin
    pin_slot      = '0;
    pin_slot.seq  = pin_seq_now;
    pin_slot.data = pin_data;
  end

  assign pin_valid_next = capture | (pin_valid & !pin_move);
  assign total_next     = queue_count - 3'(pop) + 3'(pin_move) + 3'(pin_valid_next);

  // Ready needs room here and a buffer that keeps more than eight entries
  // free once every completion held here is allocated. The orderer can
  // allocate one entry in the cycle this ready is registered in, so one more
  // entry is counted.
  logic cin_room;

  assign cin_room = (total_next <= 3'(DEPTH)) & (free_count > 9'(RESERVE + 1) + 9'(total_next));

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_valid <= '0;
      read_ptr    <= '0;
      write_ptr   <= '0;
      queue_count <= '0;
      pin_valid   <= 1'b0;
      pin_fresh   <= 1'b0;
      cin_ready_q <= 1'b0;
    end else begin
      if (pop) begin
        queue_valid[read_ptr] <= 1'b0;
        read_ptr              <= read_ptr + 2'd1;
      end
      if (pin_move) begin
        queue_valid[write_ptr] <= 1'b1;
        write_ptr              <= write_ptr + 2'd1;
      end
      queue_count <= queue_count - 3'(pop) + 3'(pin_move);
      pin_valid   <= pin_valid_next;
      pin_fresh   <= capture;
      cin_ready_q <= init_done & cin_room;
    end
  end

  // pin and queue payload, qualified by the valid bits
  always_ff @(posedge clk) begin
    if (pin_fresh) begin
      pin_seq <= seq_given;
    end
    if (capture) begin
      pin_data <= cin_data & KEPT_BITS;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (pin_move & (write_ptr == 2'(i))) begin
        queue[i] <= pin_slot;
      end
    end
  end

  assign cin_ready = cin_ready_q;
  assign ci_valid  = queue_valid[read_ptr];
  assign ci_data   = queue[read_ptr].data;
  assign ci_seq    = queue[read_ptr].seq;

  // ==========================================================================
  // Ordering information for dispatch
  // ==========================================================================
  // The oldest entry of a bank is the first one found from the read pointer.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      wait_bank[b] = 1'b0;
      wait_seq[b]  = pin_seq_now;
      if (pin_valid & (pin_data[34:32] == 3'(b))) begin
        wait_bank[b] = 1'b1;
      end
      for (int k = DEPTH - 1; k >= 0; k--) begin
        if (queue_valid[read_ptr + 2'(k)] & (queue[read_ptr + 2'(k)].data[34:32] == 3'(b))) begin
          wait_bank[b] = 1'b1;
          wait_seq[b]  = queue[read_ptr + 2'(k)].seq;
        end
      end
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst) begin
      capture_has_room: assert (!capture || !pin_valid || pin_move);
      count_matches:    assert (32'(queue_count) == $countones(queue_valid));
    end
  end

endmodule
