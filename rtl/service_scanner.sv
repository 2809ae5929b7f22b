// ---------------------------------------------------------------------------
// service_scanner.sv : service bits and service offers to the lanes
// ---------------------------------------------------------------------------

module service_scanner
  import luque_pkg::*;
(
  // clock_reset
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  // set and clear ports of bank_lane
  input  logic [BANKS-1:0] sv_set,
  input  logic [BANKS-1:0] sv_clr,
  input  row_t             sv_row [BANKS],

  // service side slots of bank_lane
  output logic [BANKS-1:0] sv_valid,
  input  logic [BANKS-1:0] sv_ready,
  output tag_t             sv_tag [BANKS],

  // sweep_engine, matches the match FIFO had no room for
  input  logic [BANKS-1:0] sw_sv_set,
  input  row_t             sw_sv_row
);

  localparam int GROUP_ROWS = 16;
  localparam int GROUPS     = ROWS / GROUP_ROWS;

  // As in the abort vector, a lane request is clear then set, and a sweep set
  // lands after a lane clear of the same tag.

  for (genvar b = 0; b < BANKS; b++) begin : g_bank

    logic [ROWS-1:0] service;
    logic [ROWS-1:0] service_next;
    logic [ROWS-1:0] lane_sel;
    logic [ROWS-1:0] sweep_sel;

    // ========================================================================
    // Service bits
    // ========================================================================
    assign lane_sel  = ROWS'(1) << sv_row[b];
    assign sweep_sel = ROWS'(1) << sw_sv_row;

    always_comb begin
      service_next = service;
      if (sv_clr[b]) begin
        service_next = service_next & ~lane_sel;
      end
      if (sv_set[b]) begin
        service_next = service_next | lane_sel;
      end
      if (sw_sv_set[b]) begin
        service_next = service_next | sweep_sel;
      end
    end

    // The bits stand in groups of sixteen rows, each under a gate of its
    // own that opens only when a set or clear names one of its rows.
    logic [GROUPS-1:0]     group_hit;
    logic [GROUP_ROWS-1:0] group_bits_held [GROUPS];

    always_comb begin
      group_hit = '0;
      if (sv_clr[b] || sv_set[b]) begin
        group_hit[sv_row[b][7:4]] = 1'b1;
      end
      if (sw_sv_set[b]) begin
        group_hit[sw_sv_row[7:4]] = 1'b1;
      end
    end

    for (genvar r = 0; r < GROUPS; r++) begin : g_rows
      logic                  group_clock;
      logic [GROUP_ROWS-1:0] bits;

      clock_gate u_gate (
        .clk  (clk),
        .en   (rst | group_hit[r]),
        .te   (scan_en),
        .gclk (group_clock)
      );

      always_ff @(posedge group_clock) begin
        if (rst) begin
          bits <= '0;
        end else begin
          bits <= service_next[r*GROUP_ROWS +: GROUP_ROWS];
        end
      end

      assign group_bits_held[r] = bits;
    end

    always_comb begin
      for (int r = 0; r < GROUPS; r++) begin
        service[r*GROUP_ROWS +: GROUP_ROWS] = group_bits_held[r];
      end
    end

    // ========================================================================
    // Group scan
    // ========================================================================
    // A row that the lane clears in this cycle is left out, so it is never
    // loaded into the offer as its bit falls.
    logic [3:0]            group;
    logic [GROUP_ROWS-1:0] group_bits;
    logic [GROUP_ROWS-1:0] clearing;
    logic [GROUP_ROWS-1:0] candidates;
    logic                  found;
    logic [3:0]            found_index;

    assign group_bits = service[group*GROUP_ROWS +: GROUP_ROWS];

    always_comb begin
      clearing = '0;
      if (sv_clr[b] && sv_row[b][7:4] == group) begin
        clearing[sv_row[b][3:0]] = 1'b1;
      end
      candidates = group_bits & ~clearing;
    end

    always_comb begin
      found       = 1'b0;
      found_index = '0;
      for (int i = GROUP_ROWS - 1; i >= 0; i--) begin
        if (candidates[i]) begin
          found       = 1'b1;
          found_index = 4'(i);
        end
      end
    end

    // ========================================================================
    // Offer and pending clear
    // ========================================================================
    // After a take, the row stays pending until the lane's clear of it is
    // seen, and no new offer is made meanwhile, so a tag is never offered
    // twice for one setting of its bit. A clear in the cycle of the take is
    // taken as that clear.
    logic offer_valid;
    row_t offer_row;
    logic pend_valid;
    row_t pend_row;
    logic taken;
    logic clear_on_offer;
    logic set_on_offer;
    logic pend_cleared;
    logic load;

    assign taken          = offer_valid & sv_ready[b];
    assign clear_on_offer = sv_clr[b] & (sv_row[b] == offer_row);
    assign set_on_offer   = (sv_set[b] & (sv_row[b] == offer_row)) | (sw_sv_set[b] & (sw_sv_row == offer_row));
    assign pend_cleared   = sv_clr[b] & (sv_row[b] == pend_row);
    assign load           = found & !offer_valid & (!pend_valid | pend_cleared);

    always_ff @(posedge clk) begin
      if (rst) begin
        offer_valid <= 1'b0;
        pend_valid  <= 1'b0;
        group       <= '0;
      end else begin
        if (load) begin
          offer_valid <= 1'b1;
        end else if (taken || (clear_on_offer && !set_on_offer)) begin
          offer_valid <= 1'b0;
        end

        if (taken) begin
          pend_valid <= !clear_on_offer;
        end else if (pend_cleared) begin
          pend_valid <= 1'b0;
        end

        if (!found) begin
          group <= group + 4'd1;
        end
      end
    end

    // rows, qualified by offer_valid and pend_valid
    always_ff @(posedge clk) begin
      if (load) begin
        offer_row <= {group, found_index};
      end
      if (taken) begin
        pend_row <= offer_row;
      end
    end

    assign sv_valid[b] = offer_valid;
    assign sv_tag[b]   = {offer_row, bank_t'(b)};

    // ========================================================================
    // Assertions
    // ========================================================================
    always_ff @(posedge clk) begin
      if (!rst) begin
        offer_is_set: assert (!offer_valid || service[offer_row]);
        no_offer_while_pending: assert (!(offer_valid && pend_valid));
      end
    end

  end

endmodule
