// ============================================================================
// cta_xbar_fifo.sv
// Order FIFO of arrival entries for one home
// ============================================================================

module cta_xbar_fifo
  import cta_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic [3*TILES-1:0] push_entry,
  input  logic               take,
  output logic [TILES-1:0]   offer
);

  localparam int ENTRY_W    = 3 * TILES;
  localparam int BODY_DEPTH = FIFO_DEPTH - 1;
  localparam int COUNT_W    = 5;

  // Tile of the first record of an entry, one-hot
  function automatic logic [TILES-1:0] first_tile(input logic [ENTRY_W-1:0] entry);
    logic [TILES-1:0] commits;
    logic [TILES-1:0] checks;
    logic [TILES-1:0] issues;
    logic [TILES-1:0] kind;
    logic [TILES-1:0] lower;
    commits = entry[TILES-1:0];
    checks  = entry[2*TILES-1:TILES];
    issues  = entry[3*TILES-1:2*TILES];
    kind    = (|commits) ? commits : ((|checks) ? checks : issues);
    for (int t = 0; t < TILES; t++) begin
      lower[t] = |(kind & ((TILES'(1) << t) - 1'b1));
    end
    return kind & ~lower;
  endfunction

  // ---------------------------------------------------------------------------
  // Head entry
  // ---------------------------------------------------------------------------

  logic [ENTRY_W-1:0] head;
  logic [ENTRY_W-1:0] lower_set;
  logic [ENTRY_W-1:0] head_rest;
  logic               head_multiple;
  logic               head_free;
  logic               push;

  always_comb begin
    for (int i = 0; i < ENTRY_W; i++) begin
      lower_set[i] = |(head & ((ENTRY_W'(1) << i) - 1'b1));
    end
  end

  assign head_rest     = head & lower_set;
  assign head_multiple = |head_rest;
  assign head_free     = ~|offer | (take & ~head_multiple);
  assign push          = |push_entry;

  // ---------------------------------------------------------------------------
  // Body
  // ---------------------------------------------------------------------------

  // The body shifts toward the head and needs no read multiplexer. An
  // arrival is written at the tail even when it goes straight to the head,
  // which keeps the grant out of the write select. That slot stays free
  // because the count only grows with push_body.
  logic [ENTRY_W-1:0]    body   [BODY_DEPTH];
  logic [ENTRY_W-1:0]    behind [BODY_DEPTH];
  logic [COUNT_W-1:0]    body_count;
  logic [BODY_DEPTH:0]   at_tail;
  logic                  body_empty;
  logic                  load_body;
  logic                  push_body;
  logic [BODY_DEPTH-1:0] select_new;
  logic [BODY_DEPTH-1:0] select_next;
  logic [BODY_DEPTH-1:0] select_hold;

  assign body_empty = body_count == '0;
  assign load_body  = head_free & ~body_empty;
  assign push_body  = push & ~(head_free & body_empty);

  always_comb begin
    for (int i = 0; i <= BODY_DEPTH; i++) begin
      at_tail[i] = push & (body_count == COUNT_W'(i));
    end
  end

  // one-hot selects per entry, shared by its bits
  always_comb begin
    for (int i = 0; i < BODY_DEPTH; i++) begin
      select_new[i]  = load_body ? at_tail[i+1] : at_tail[i];
      select_next[i] = load_body & ~at_tail[i+1];
      select_hold[i] = ~load_body & ~at_tail[i];
    end
  end

  // the last entry has nothing behind it and keeps its value
  always_comb begin
    for (int i = 0; i < BODY_DEPTH - 1; i++) begin
      behind[i] = body[i+1];
    end
    behind[BODY_DEPTH-1] = body[BODY_DEPTH-1];
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < BODY_DEPTH; i++) begin
      body[i] <= ({ENTRY_W{select_new[i]}} & push_entry)
               | ({ENTRY_W{select_next[i]}} & behind[i])
               | ({ENTRY_W{select_hold[i]}} & body[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      body_count <= '0;
    end else if (push_body && !load_body) begin
      body_count <= body_count + 1'b1;
    end else if (load_body && !push_body) begin
      body_count <= body_count - 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Head update
  // ---------------------------------------------------------------------------

  // The offered tile of every candidate head is found before the grant, and
  // only the final select remains in the allocator loop.
  logic [TILES-1:0] offer_rest;
  logic [TILES-1:0] offer_body;
  logic [TILES-1:0] offer_push;

  assign offer_rest = first_tile(head_rest);
  assign offer_body = first_tile(body[0]);
  assign offer_push = first_tile(push_entry);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head  <= '0;
      offer <= '0;
    end else if (head_free) begin
      head  <= body_empty ? push_entry : body[0];
      offer <= body_empty ? offer_push : offer_body;
    end else if (take) begin
      head  <= head_rest;
      offer <= offer_rest;
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  // The pending limit per tile and home keeps the body from overflowing. The
  // checks wait four cycles after reset, as in the crossbar.
  assert property (@(posedge clk)
    rst_n && $past(rst_n) && $past(rst_n, 2) && $past(rst_n, 3)
    |-> !(push_body && !load_body && body_count == COUNT_W'(BODY_DEPTH)));
  assert property (@(posedge clk)
    rst_n && $past(rst_n) && $past(rst_n, 2) && $past(rst_n, 3)
    |-> !(take && !(|head)));
  assert property (@(posedge clk)
    rst_n && $past(rst_n) && $past(rst_n, 2) && $past(rst_n, 3)
    |-> offer == first_tile(head));

endmodule
