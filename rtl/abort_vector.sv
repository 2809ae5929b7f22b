// ---------------------------------------------------------------------------
// abort_vector.sv : live, abort and drop flags of all 2048 tags
// ---------------------------------------------------------------------------

module abort_vector
  import luque_pkg::*;
(
  // clock_reset
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  // read ports of bank_lane
  input  row_t             av_rd_row [BANKS],
  output logic [BANKS-1:0] av_rd_l,
  output logic [BANKS-1:0] av_rd_a,
  output logic [BANKS-1:0] av_rd_d,

  // compare ports of bank_lane
  input  row_t             av_cmp_row [BANKS],
  output logic [BANKS-1:0] av_cmp_l,

  // set and clear ports of bank_lane
  input  logic [BANKS-1:0] av_set_l,
  input  logic [BANKS-1:0] av_clr_l,
  input  logic [BANKS-1:0] av_set_a,
  input  logic [BANKS-1:0] av_set_d,
  input  logic [BANKS-1:0] av_clr,
  input  row_t             av_row [BANKS],

  // sweep_engine, one row of all banks
  input  row_t             sw_row,
  output logic [BANKS-1:0] sw_a,
  output logic [BANKS-1:0] sw_d,
  input  logic [BANKS-1:0] sw_set_a,
  input  logic [BANKS-1:0] sw_set_d
);

  // A lane request is applied as clear first, then set, so one request can
  // write the final flags of a reused tag. The sweep only sets A and D, and
  // its set lands after a lane clear of the same tag in the same cycle,
  // because the sweep has matched the state that the lane has just created.
  // Only the lane changes L.

  localparam int GROUP_ROWS = 16;
  localparam int GROUPS     = ROWS / GROUP_ROWS;

  // one-hot group select from the high nibble
  function automatic logic [GROUPS-1:0] group_decode(logic [3:0] group);
    return GROUPS'(1) << group;
  endfunction

  // one-hot row select from two decoded nibbles
  function automatic logic [ROWS-1:0] row_decode(row_t row);
    logic [GROUPS-1:0]     high;
    logic [GROUP_ROWS-1:0] low;
    high = group_decode(row[7:4]);
    low  = GROUP_ROWS'(1) << row[3:0];
    for (int r = 0; r < ROWS; r++) begin
      row_decode[r] = high[r / GROUP_ROWS] & low[r % GROUP_ROWS];
    end
  endfunction

  for (genvar b = 0; b < BANKS; b++) begin : g_bank

    logic [ROWS-1:0] live_flag;
    logic [ROWS-1:0] abort_flag;
    logic [ROWS-1:0] drop_flag;
    logic [ROWS-1:0] lane_sel;
    logic [ROWS-1:0] sweep_sel;
    logic [ROWS-1:0] lane_clear;
    logic [ROWS-1:0] live_next;
    logic [ROWS-1:0] abort_next;
    logic [ROWS-1:0] drop_next;

    // ========================================================================
    // Update
    // ========================================================================
    assign lane_sel   = row_decode(av_row[b]);
    assign sweep_sel  = row_decode(sw_row);
    assign lane_clear = av_clr[b] ? lane_sel : '0;

    always_comb begin
      live_next = live_flag;
      if (av_clr_l[b]) begin
        live_next = live_next & ~lane_sel;
      end
      if (av_set_l[b]) begin
        live_next = live_next | lane_sel;
      end
    end

    always_comb begin
      abort_next = abort_flag & ~lane_clear;
      drop_next  = drop_flag & ~lane_clear;
      if (av_set_a[b]) begin
        abort_next = abort_next | lane_sel;
      end
      if (av_set_d[b]) begin
        drop_next = drop_next | lane_sel;
      end
      if (sw_set_a[b]) begin
        abort_next = abort_next | sweep_sel;
      end
      if (sw_set_d[b]) begin
        drop_next = drop_next | sweep_sel;
      end
    end

    // ========================================================================
    // Flag groups
    // ========================================================================
    // The flags of sixteen rows share a gate, which opens only when a lane
    // request or a sweep set names one of those rows. The test pin is tied
    // low here and joined to scan_en in the layout, as for inferred gates.
    logic              lane_request;
    logic              sweep_request;
    logic [GROUPS-1:0] group_hit;

    assign lane_request  = av_set_l[b] | av_clr_l[b] | av_set_a[b] | av_set_d[b] | av_clr[b];
    assign sweep_request = sw_set_a[b] | sw_set_d[b];
    assign group_hit     = (lane_request ? group_decode(av_row[b][7:4]) : '0)
                         | (sweep_request ? group_decode(sw_row[7:4]) : '0);

    for (genvar g = 0; g < GROUPS; g++) begin : g_rows
      logic                  group_clock;
      logic [GROUP_ROWS-1:0] live_bits;
      logic [GROUP_ROWS-1:0] abort_bits;
      logic [GROUP_ROWS-1:0] drop_bits;

      clock_gate u_gate (
        .clk  (clk),
        .en   (rst | group_hit[g]),
        .te   (scan_en),
        .gclk (group_clock)
      );

      always_ff @(posedge group_clock) begin
        if (rst) begin
          live_bits  <= '0;
          abort_bits <= '0;
          drop_bits  <= '0;
        end else begin
          live_bits  <= live_next[g*GROUP_ROWS +: GROUP_ROWS];
          abort_bits <= abort_next[g*GROUP_ROWS +: GROUP_ROWS];
          drop_bits  <= drop_next[g*GROUP_ROWS +: GROUP_ROWS];
        end
      end

      assign live_flag[g*GROUP_ROWS +: GROUP_ROWS]  = live_bits;
      assign abort_flag[g*GROUP_ROWS +: GROUP_ROWS] = abort_bits;
      assign drop_flag[g*GROUP_ROWS +: GROUP_ROWS]  = drop_bits;
    end

    // ========================================================================
    // Lane read
    // ========================================================================
    assign av_rd_l[b] = live_flag[av_rd_row[b]];
    assign av_rd_a[b] = abort_flag[av_rd_row[b]];
    assign av_rd_d[b] = drop_flag[av_rd_row[b]];

    // ========================================================================
    // Lane compare read
    // ========================================================================
    logic lane_on_compare;
    logic compare_live;

    assign lane_on_compare = av_row[b] == av_cmp_row[b];
    assign compare_live    = live_flag[av_cmp_row[b]];

    always_comb begin
      av_cmp_l[b] = compare_live;
      if (lane_on_compare) begin
        av_cmp_l[b] = (compare_live & !av_clr_l[b]) | av_set_l[b];
      end
    end

    // ========================================================================
    // Sweep read
    // ========================================================================
    // The lane's request of the same cycle is forwarded, so the sweep never
    // decides on flags that the lane is changing at this edge.
    logic lane_on_row;
    logic sweep_abort;
    logic sweep_drop;

    assign lane_on_row = av_row[b] == sw_row;
    assign sweep_abort = abort_flag[sw_row];
    assign sweep_drop  = drop_flag[sw_row];

    always_comb begin
      sw_a[b] = sweep_abort;
      sw_d[b] = sweep_drop;
      if (lane_on_row) begin
        sw_a[b] = (sweep_abort & !av_clr[b]) | av_set_a[b];
        sw_d[b] = (sweep_drop & !av_clr[b]) | av_set_d[b];
      end
    end

    // ========================================================================
    // Assertions
    // ========================================================================
    // A tag is aborted once, so neither unit sets A where it is already set,
    // unless a lane clears it in the same request for a new command. A fetch
    // makes only a dead tag live, only a live tag is emptied, and the sweep
    // hits only live tags.
    always_ff @(posedge clk) begin
      if (!rst) begin
        lane_aborts_once: assert (!(av_set_a[b] && !av_clr[b] && abort_flag[av_row[b]]));
        sweep_aborts_once: assert (!(sw_set_a[b] && sw_a[b]));
        live_set_dead: assert (!(av_set_l[b] && live_flag[av_row[b]]));
        live_clear_live: assert (!(av_clr_l[b] && !live_flag[av_row[b]]));
        live_one_op: assert (!(av_set_l[b] && av_clr_l[b]));
        sweep_hits_live: assert (!(sw_set_a[b] || sw_set_d[b]) || live_flag[sw_row]);
      end
    end

  end

endmodule
