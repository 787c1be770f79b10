// ============================================================================
// cta_tb_axi_master.sv
// AXI4-Lite master on the system AXI clock phase
// ============================================================================

module cta_tb_axi_master (
  input  logic        strobe,
  input  logic        axi_edge,
  input  logic        aresetn,
  output logic        awvalid,
  input  logic        awready,
  output logic [11:0] awaddr,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        bvalid,
  output logic        bready,
  input  logic [1:0]  bresp,
  output logic        arvalid,
  input  logic        arready,
  output logic [11:0] araddr,
  input  logic        rvalid,
  output logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp
);

  // -------------------------------------------------------------------------
  // Results
  // -------------------------------------------------------------------------

  localparam int ABORTED  = -1;
  localparam int TIMEOUT  = -2;
  localparam int MAX_WAIT = 400;

  int          errors;
  longint      axi_cycle;
  bit          busy;
  int          stall_percent;
  longint      seed_state;

  // slave outputs seen at the last clk_axi edge
  logic        seen_awready;
  logic        seen_wready;
  logic        seen_arready;
  logic        seen_bvalid;
  logic        seen_rvalid;
  logic [1:0]  seen_bresp;
  logic [1:0]  seen_rresp;
  logic [31:0] seen_rdata;
  logic        reset_seen;
  logic        check_stable;

  // response captured by a transaction
  logic [1:0]  got_bresp;
  logic [1:0]  got_rresp;
  logic [31:0] got_rdata;

  // handshakes that take place at the coming edge
  bit          aw_fires;
  bit          w_fires;
  bit          ar_fires;
  bit          b_fires;
  bit          r_fires;

  initial begin
    errors        = 0;
    axi_cycle     = 0;
    busy          = 0;
    stall_percent = 0;
    seed_state    = 64'h2545f4914f6cdd1d;
    awvalid       = 0;
    awaddr        = '0;
    wvalid        = 0;
    wdata         = '0;
    wstrb         = '0;
    bready        = 0;
    arvalid       = 0;
    araddr        = '0;
    rready        = 0;
    seen_awready  = 0;
    seen_wready   = 0;
    seen_arready  = 0;
    seen_bvalid   = 0;
    seen_rvalid   = 0;
    seen_bresp    = '0;
    seen_rresp    = '0;
    seen_rdata    = '0;
    reset_seen    = 0;
    check_stable  = 0;
    got_bresp     = '0;
    got_rresp     = '0;
    got_rdata     = '0;
    aw_fires      = 0;
    w_fires       = 0;
    ar_fires      = 0;
    b_fires       = 0;
    r_fires       = 0;
  end

  function automatic int next_random(input int range);
    seed_state = seed_state ^ (seed_state << 13);
    seed_state = seed_state ^ (seed_state >> 7);
    seed_state = seed_state ^ (seed_state << 17);
    return int'((seed_state >> 11) % longint'(range));
  endfunction

  function automatic bit ready_now();
    return next_random(100) >= stall_percent;
  endfunction

  // -------------------------------------------------------------------------
  // Slave output sampling and protocol checks
  // -------------------------------------------------------------------------

  // The slave runs on clk_axi, so its outputs must hold across the clk edge
  // between two clk_axi edges. A change there shows a divider in the wrong phase.
  // The first cycles after power-up are not judged, since clk_axi starts
  // only once the divider has registered axi_phase.
  always @(posedge strobe) begin
    if (axi_edge && axi_cycle < 4) begin
      axi_cycle <= axi_cycle + 1;
      reset_seen <= !aresetn;
    end else if (axi_edge) begin
      axi_cycle    <= axi_cycle + 1;
      seen_awready <= awready;
      seen_wready  <= wready;
      seen_arready <= arready;
      seen_bvalid  <= bvalid;
      seen_rvalid  <= rvalid;
      seen_bresp   <= bresp;
      seen_rresp   <= rresp;
      seen_rdata   <= rdata;
      check_stable <= 1;
      if (reset_seen && (bvalid || rvalid)) begin
        errors <= errors + 1;
        $display("BENCH ERROR axi: bvalid %0b rvalid %0b one clk_axi cycle into s_axi_aresetn", bvalid, rvalid);
      end else if (!busy && !reset_seen && aresetn && (bvalid || rvalid)) begin
        errors <= errors + 1;
        $display("BENCH ERROR axi: bvalid %0b rvalid %0b with no transaction open", bvalid, rvalid);
      end
      reset_seen <= !aresetn;
    end else if (check_stable && aresetn) begin
      if ({awready, wready, arready, bvalid, rvalid} !== {seen_awready, seen_wready, seen_arready, seen_bvalid, seen_rvalid}
          || (bvalid && bresp !== seen_bresp)
          || (rvalid && (rresp !== seen_rresp || rdata !== seen_rdata))) begin
        errors <= errors + 1;
        $display("BENCH ERROR axi: slave outputs changed between two clk_axi edges");
      end
    end
  end

  // -------------------------------------------------------------------------
  // Clock edge of the system AXI clock
  // -------------------------------------------------------------------------

  task automatic next_edge();
    do
      @(posedge strobe);
    while (!axi_edge);
  endtask

  task automatic drop_all();
    awvalid = 0;
    wvalid  = 0;
    arvalid = 0;
    bready  = 0;
    rready  = 0;
  endtask

  // -------------------------------------------------------------------------
  // Write: order 0 presents address and data together, 1 address first,
  // 2 data first, with the other channel a few cycles later
  // -------------------------------------------------------------------------

  task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes,
                       input int order, output int response);
    bit          aw_done;
    bit          w_done;
    int          waited;
    int          gap;
    logic [31:0] read_held;
    response = TIMEOUT;
    if (busy) begin
      errors++;
      $display("BENCH ERROR axi: two transactions started at once");
    end
    busy    = 1;
    aw_done = 0;
    w_done  = 0;
    waited  = 0;
    gap     = (order == 0) ? 0 : 1 + next_random(3);
    next_edge();
    read_held = rdata;
    while (waited < MAX_WAIT) begin
      if (!aresetn) begin
        drop_all();
        response = ABORTED;
        break;
      end

      // A write leaves the data of the last read in place
      if (rdata !== read_held) begin
        errors++;
        $display("BENCH ERROR axi: s_axi_rdata %08h changed from %08h during a write of 0x%03h", rdata, read_held, address);
        read_held = rdata;
      end
      if (aw_fires)
        aw_done = 1;
      if (w_fires)
        w_done = 1;
      if (b_fires) begin
        response = int'(got_bresp);
        b_fires  = 0;
        bready   = 0;
        break;
      end

      // address and data channels
      awvalid = !aw_done && (order != 2 || w_done || waited >= gap);
      awaddr  = address;
      wvalid  = !w_done && (order != 1 || aw_done || waited >= gap);
      wdata   = data;
      wstrb   = strobes;
      bready  = aw_done && w_done && ready_now();
      aw_fires = awvalid && awready;
      w_fires  = wvalid && wready;
      b_fires  = bready && bvalid;
      if (b_fires)
        got_bresp = bresp;
      next_edge();
      waited++;
    end
    awvalid  = 0;
    wvalid   = 0;
    bready   = 0;
    aw_fires = 0;
    w_fires  = 0;
    b_fires  = 0;
    busy     = 0;
    if (response == TIMEOUT) begin
      errors++;
      $display("BENCH ERROR axi: write of 0x%03h got no response", address);
    end
  endtask

  // -------------------------------------------------------------------------
  // Read
  // -------------------------------------------------------------------------

  task automatic read(input logic [11:0] address, output logic [31:0] data, output int response);
    bit ar_done;
    int waited;
    response = TIMEOUT;
    data     = '0;
    if (busy) begin
      errors++;
      $display("BENCH ERROR axi: two transactions started at once");
    end
    busy    = 1;
    ar_done = 0;
    waited  = 0;
    next_edge();
    while (waited < MAX_WAIT) begin
      if (!aresetn) begin
        drop_all();
        response = ABORTED;
        break;
      end
      if (ar_fires)
        ar_done = 1;
      if (r_fires) begin
        response = int'(got_rresp);
        data     = got_rdata;
        r_fires  = 0;
        rready   = 0;
        break;
      end
      arvalid  = !ar_done;
      araddr   = address;
      rready   = ar_done && ready_now();
      ar_fires = arvalid && arready;
      r_fires  = rready && rvalid;
      if (r_fires) begin
        got_rresp = rresp;
        got_rdata = rdata;
      end
      next_edge();
      waited++;
    end
    arvalid  = 0;
    rready   = 0;
    ar_fires = 0;
    r_fires  = 0;
    busy     = 0;
    if (response == TIMEOUT) begin
      errors++;
      $display("BENCH ERROR axi: read of 0x%03h got no response", address);
    end
  endtask

  // -------------------------------------------------------------------------
  // Write and read presented in the same cycle; first tells which response
  // came first (1 write, 2 read, 3 together)
  // -------------------------------------------------------------------------

  task automatic write_and_read(input logic [11:0] write_address, input logic [31:0] write_data,
                                input logic [11:0] read_address, output int write_response,
                                output int read_response, output logic [31:0] data, output int first);
    bit aw_done;
    bit w_done;
    bit ar_done;
    bit b_done;
    bit r_done;
    int waited;
    write_response = TIMEOUT;
    read_response  = TIMEOUT;
    data           = '0;
    first          = 0;
    busy           = 1;
    aw_done        = 0;
    w_done         = 0;
    ar_done        = 0;
    b_done         = 0;
    r_done         = 0;
    waited         = 0;
    next_edge();
    while (waited < MAX_WAIT && !(b_done && r_done)) begin
      if (!aresetn) begin
        drop_all();
        break;
      end
      if (aw_fires)
        aw_done = 1;
      if (w_fires)
        w_done = 1;
      if (ar_fires)
        ar_done = 1;
      if (b_fires) begin
        b_done         = 1;
        write_response = int'(got_bresp);
        if (first == 0)
          first = r_fires ? 3 : 1;
      end
      if (r_fires) begin
        r_done        = 1;
        read_response = int'(got_rresp);
        data          = got_rdata;
        if (first == 0)
          first = 2;
      end
      awvalid  = !aw_done;
      awaddr   = write_address;
      wvalid   = !w_done;
      wdata    = write_data;
      wstrb    = 4'hf;
      arvalid  = !ar_done;
      araddr   = read_address;
      bready   = !b_done;
      rready   = !r_done;
      aw_fires = awvalid && awready;
      w_fires  = wvalid && wready;
      ar_fires = arvalid && arready;
      b_fires  = bready && bvalid;
      r_fires  = rready && rvalid;
      if (b_fires)
        got_bresp = bresp;
      if (r_fires) begin
        got_rresp = rresp;
        got_rdata = rdata;
      end
      if (b_done && r_done)
        break;
      next_edge();
      waited++;
    end
    drop_all();
    aw_fires = 0;
    w_fires  = 0;
    ar_fires = 0;
    b_fires  = 0;
    r_fires  = 0;
    busy     = 0;
    if (!(b_done && r_done)) begin
      errors++;
      $display("BENCH ERROR axi: write and read pair did not complete");
    end
  endtask

endmodule
