// ============================================================================
// cta_xbar.sv
// Record crossbar with order FIFOs and allocator
// ============================================================================

module cta_xbar
  import cta_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic [TILES-1:0]       evt_rsp_valid,
  input  logic [TILES-1:0]       evt_rsp_check,
  input  logic [3*TILES-1:0]     evt_rsp_home,
  input  logic [TILES-1:0]       evt_req_valid,
  input  logic [3*TILES-1:0]     evt_req_home,

  output logic [TILES-1:0]       grant_valid,
  output logic [3*TILES-1:0]     grant_home,

  input  logic [TILES-1:0]       rec_out_valid,
  input  logic [REC_W*TILES-1:0] rec_out_data,
  output logic [TILES-1:0]       rec_in_valid,
  output logic [REC_W*TILES-1:0] rec_in_data,
  input  logic [TILES-1:0]       rec_credit
);

  localparam int ENTRY_W  = 3 * TILES;
  localparam int CREDIT_W = 4;

  // ---------------------------------------------------------------------------
  // Event registers
  // ---------------------------------------------------------------------------

  logic [TILES-1:0]   rsp_event_valid;
  logic [TILES-1:0]   rsp_event_check;
  logic [3*TILES-1:0] rsp_event_home;
  logic [TILES-1:0]   req_event_valid;
  logic [3*TILES-1:0] req_event_home;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_event_valid <= '0;
      req_event_valid <= '0;
    end else begin
      rsp_event_valid <= evt_rsp_valid;
      req_event_valid <= evt_req_valid;
    end
  end

  always_ff @(posedge clk) begin
    rsp_event_check <= evt_rsp_check;
    rsp_event_home  <= evt_rsp_home;
    req_event_home  <= evt_req_home;
  end

  // ---------------------------------------------------------------------------
  // Arrival entries
  // ---------------------------------------------------------------------------

  // Bit order is commits, then checks, then issues, each by tile number.
  logic [ENTRY_W-1:0] arrival [TILES];

  always_comb begin
    for (int h = 0; h < TILES; h++) begin
      for (int t = 0; t < TILES; t++) begin
        arrival[h][t]           = rsp_event_valid[t] & ~rsp_event_check[t] & (rsp_event_home[3*t +: 3] == 3'(h));
        arrival[h][TILES + t]   = rsp_event_valid[t] &  rsp_event_check[t] & (rsp_event_home[3*t +: 3] == 3'(h));
        arrival[h][2*TILES + t] = req_event_valid[t] & (req_event_home[3*t +: 3] == 3'(h));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Order FIFOs
  // ---------------------------------------------------------------------------

  logic [TILES-1:0]   offer [TILES];
  logic [TILES-1:0]   take;

  for (genvar h = 0; h < TILES; h++) begin : g_home
    cta_xbar_fifo u_fifo (
      .clk        (clk),
      .rst_n      (rst_n),
      .push_entry (arrival[h]),
      .take       (take[h]),
      .offer      (offer[h])
    );
  end

  // ---------------------------------------------------------------------------
  // Home credits
  // ---------------------------------------------------------------------------

  logic [TILES-1:0]    credit_return;
  logic [CREDIT_W-1:0] credit_count [TILES];
  logic [TILES-1:0]    has_credit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= '0;
    end else begin
      credit_return <= rec_credit;
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < TILES; h++) begin
      if (!rst_n) begin
        credit_count[h] <= CREDIT_W'(HOME_QUEUE);
      end else if (take[h] && !credit_return[h]) begin
        credit_count[h] <= credit_count[h] - 1'b1;
      end else if (credit_return[h] && !take[h]) begin
        credit_count[h] <= credit_count[h] + 1'b1;
      end
    end
  end

  // The credit flag is a register of its own, which keeps the count compare
  // out of the allocator loop.
  always_ff @(posedge clk) begin
    for (int h = 0; h < TILES; h++) begin
      if (!rst_n) begin
        has_credit[h] <= 1'b1;
      end else if (credit_return[h]) begin
        has_credit[h] <= 1'b1;
      end else if (take[h]) begin
        has_credit[h] <= credit_count[h] != CREDIT_W'(1);
      end
    end
  end

  // The checks start four cycles after reset is released, because the
  // staged reset reaches the crossbar a few cycles after power-up, when its
  // registers still hold their power-up state.
  for (genvar h = 0; h < TILES; h++) begin : g_credit_check
    assert property (@(posedge clk)
      rst_n && $past(rst_n) && $past(rst_n, 2) && $past(rst_n, 3)
      |-> has_credit[h] == (credit_count[h] != '0));
    assert property (@(posedge clk)
      rst_n && $past(rst_n) && $past(rst_n, 2) && $past(rst_n, 3)
      |-> credit_count[h] <= CREDIT_W'(HOME_QUEUE));
  end

  // ---------------------------------------------------------------------------
  // Allocator
  // ---------------------------------------------------------------------------

  logic [TILES-1:0]   offered    [TILES];
  logic [TILES-1:0]   after_last [TILES];
  logic [2*TILES-1:0] candidates [TILES];
  logic [2*TILES-1:0] lower_set  [TILES];
  logic [2*TILES-1:0] first      [TILES];
  logic [TILES-1:0]   choice     [TILES];
  logic [TILES-1:0]   above      [TILES];

  // offers seen by each tile
  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      for (int h = 0; h < TILES; h++) begin
        offered[t][h] = has_credit[h] & offer[h][t];
      end
    end
  end

  // round-robin pick after the home taken last
  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      candidates[t] = {offered[t], offered[t] & after_last[t]};
      for (int i = 0; i < 2*TILES; i++) begin
        lower_set[t][i] = |(candidates[t] & (((2*TILES)'(1) << i) - 1'b1));
      end
      first[t]  = candidates[t] & ~lower_set[t];
      choice[t] = first[t][2*TILES-1:TILES] | first[t][TILES-1:0];
      for (int h = 0; h < TILES; h++) begin
        above[t][h]     = |(choice[t] & ((TILES'(1) << h) - 1'b1));
      end
    end
  end

  always_comb begin
    take = '0;
    for (int t = 0; t < TILES; t++) begin
      take = take | choice[t];
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < TILES; t++) begin
      if (!rst_n) begin
        after_last[t] <= '0;
      end else if (|choice[t]) begin
        after_last[t] <= above[t];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Grant registers
  // ---------------------------------------------------------------------------

  logic [2:0] choice_home [TILES];

  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      choice_home[t] = '0;
      for (int h = 0; h < TILES; h++) begin
        if (choice[t][h]) begin
          choice_home[t] = choice_home[t] | 3'(h);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_valid <= '0;
    end else begin
      for (int t = 0; t < TILES; t++) begin
        grant_valid[t] <= |choice[t];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < TILES; t++) begin
      grant_home[3*t +: 3] <= choice_home[t];
    end
  end

  // ---------------------------------------------------------------------------
  // Launch delay line
  // ---------------------------------------------------------------------------

  // The grant takes two cycles through the tile's grant and rec_out registers
  // and one more into stage A. The select of each stage B follows it here.
  logic [TILES-1:0]   launch_valid [2];
  logic [3*TILES-1:0] launch_home  [2];
  logic [TILES-1:0]   source       [TILES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      launch_valid[0] <= '0;
      launch_valid[1] <= '0;
      for (int h = 0; h < TILES; h++) begin
        source[h] <= '0;
      end
    end else begin
      launch_valid[0] <= grant_valid;
      launch_valid[1] <= launch_valid[0];
      for (int h = 0; h < TILES; h++) begin
        for (int t = 0; t < TILES; t++) begin
          source[h][t] <= launch_valid[1][t] & (launch_home[1][3*t +: 3] == 3'(h));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    launch_home[0] <= grant_home;
    launch_home[1] <= launch_home[0];
  end

  // ---------------------------------------------------------------------------
  // Stage A, by source tile
  // ---------------------------------------------------------------------------

  logic [TILES-1:0] stage_a_valid;
  logic [REC_W-1:0] stage_a_data [TILES];

  // The thread field's high bit is 0 with one or two threads, so it is not carried.
  localparam logic [REC_W-1:0] REC_CARRIED = (THREADS > 2) ? '1 : ~(REC_W'(1) << (REC_THREAD_LO + 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_a_valid <= '0;
    end else begin
      stage_a_valid <= rec_out_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < TILES; t++) begin
      stage_a_data[t] <= rec_out_data[REC_W*t +: REC_W] & REC_CARRIED;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage B, by home
  // ---------------------------------------------------------------------------

  logic [REC_W-1:0] selected [TILES];

  always_comb begin
    for (int h = 0; h < TILES; h++) begin
      selected[h] = '0;
      for (int t = 0; t < TILES; t++) begin
        selected[h] = selected[h] | ({REC_W{source[h][t]}} & stage_a_data[t]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_in_valid <= '0;
    end else begin
      for (int h = 0; h < TILES; h++) begin
        rec_in_valid[h] <= |(source[h] & stage_a_valid);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < TILES; h++) begin
      rec_in_data[REC_W*h +: REC_W] <= selected[h];
    end
  end

endmodule
