// ============================================================================
// cta_cluster_tb.sv
// Self-checking testbench of the cluster
// ============================================================================

module cta_cluster_tb;

  import cta_pkg::*;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam int OKAY    = 0;
  localparam int SLVERR  = 2;
  localparam int ABORTED = -1;
  localparam int ANY     = -9;

  localparam logic [11:0] ADDR_ID         = 12'h000;
  localparam logic [11:0] ADDR_STATUS     = 12'h004;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h008;

  localparam logic [31:0] CTRL_START = 32'h1;
  localparam logic [31:0] CTRL_STOP  = 32'h2;
  localparam logic [31:0] CTRL_CLEAR = 32'h4;

  function automatic logic [11:0] tile_address(input int tile, input logic [3:0] register);
    return 12'h100 + 12'(tile) * 12'h040 + 12'(register) * 12'h4;
  endfunction

  function automatic logic [11:0] broadcast_address(input logic [3:0] register);
    return 12'h040 + 12'(register) * 12'h4;
  endfunction

  // ==========================================================================
  // Clock, strobes and AXI phase
  // ==========================================================================

  real     period_ns;
  logic    clk;
  logic    control_strobe;
  logic    fabric_strobe;
  longint  clock_count;
  int      align;
  logic    axi_edge;
  logic    axi_phase;

  // The bench drives inputs a quarter period after the clk edge and the
  // fabric works at 0.6 of the period, so neither races the design.
  initial begin
    longint period_ps;
    longint times [5];
    period_ns      = 1.111;
    clk            = 0;
    control_strobe = 0;
    fabric_strobe  = 0;
    clock_count    = 0;
    axi_edge       = 0;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = longint'(period_ns * 1000.0 + 0.5);
    times[0]  = (period_ps * 25 + 50) / 100;
    times[1]  = (period_ps * 50 + 50) / 100;
    times[2]  = (period_ps * 60 + 50) / 100;
    times[3]  = (period_ps * 85 + 50) / 100;
    times[4]  = period_ps;
    #1;
    forever begin
      clk         = 1;
      clock_count = clock_count + 1;
      axi_edge    = ((clock_count + longint'(align)) % 2) == 0;
      #(real'(times[0]) / 1000.0);
      control_strobe = 1;
      #(real'(times[1] - times[0]) / 1000.0);
      clk            = 0;
      control_strobe = 0;
      #(real'(times[2] - times[1]) / 1000.0);
      fabric_strobe = 1;
      #(real'(times[3] - times[2]) / 1000.0);
      fabric_strobe = 0;
      #(real'(times[4] - times[3]) / 1000.0);
    end
  end

  always @(posedge control_strobe)
    axi_phase <= axi_edge;

  // ==========================================================================
  // Design and bench units
  // ==========================================================================

  logic                        rst_n;
  logic                        s_axi_aresetn;
  logic                        scan_en;
  logic [15:0]                 scan_in;
  wire  [15:0]                 scan_out;
  wire  [7:0]                  status;
  wire                         irq;

  wire                         s_axi_awvalid;
  wire                         s_axi_awready;
  wire  [11:0]                 s_axi_awaddr;
  wire                         s_axi_wvalid;
  wire                         s_axi_wready;
  wire  [31:0]                 s_axi_wdata;
  wire  [3:0]                  s_axi_wstrb;
  wire                         s_axi_bvalid;
  wire                         s_axi_bready;
  wire  [1:0]                  s_axi_bresp;
  wire                         s_axi_arvalid;
  wire                         s_axi_arready;
  wire  [11:0]                 s_axi_araddr;
  wire                         s_axi_rvalid;
  wire                         s_axi_rready;
  wire  [31:0]                 s_axi_rdata;
  wire  [1:0]                  s_axi_rresp;

  wire  [TILES-1:0]            req_valid;
  wire  [TILES-1:0][REQ_W-1:0] req_data;
  wire  [TILES-1:0]            req_credit;
  wire  [TILES-1:0]            rsp_valid;
  wire  [TILES-1:0][RSP_W-1:0] rsp_data;
  wire  [TILES-1:0]            rsp_credit;

  cta_cluster dut (
    .clk            (clk),
    .axi_phase      (axi_phase),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .status         (status),
    .irq            (irq),
    .s_axi_aresetn  (s_axi_aresetn),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .ms0_req_valid  (req_valid[0]),
    .ms0_req_data   (req_data[0]),
    .ms0_req_credit (req_credit[0]),
    .ms0_rsp_valid  (rsp_valid[0]),
    .ms0_rsp_data   (rsp_data[0]),
    .ms0_rsp_credit (rsp_credit[0]),
    .ms1_req_valid  (req_valid[1]),
    .ms1_req_data   (req_data[1]),
    .ms1_req_credit (req_credit[1]),
    .ms1_rsp_valid  (rsp_valid[1]),
    .ms1_rsp_data   (rsp_data[1]),
    .ms1_rsp_credit (rsp_credit[1]),
    .ms2_req_valid  (req_valid[2]),
    .ms2_req_data   (req_data[2]),
    .ms2_req_credit (req_credit[2]),
    .ms2_rsp_valid  (rsp_valid[2]),
    .ms2_rsp_data   (rsp_data[2]),
    .ms2_rsp_credit (rsp_credit[2]),
    .ms3_req_valid  (req_valid[3]),
    .ms3_req_data   (req_data[3]),
    .ms3_req_credit (req_credit[3]),
    .ms3_rsp_valid  (rsp_valid[3]),
    .ms3_rsp_data   (rsp_data[3]),
    .ms3_rsp_credit (rsp_credit[3]),
    .ms4_req_valid  (req_valid[4]),
    .ms4_req_data   (req_data[4]),
    .ms4_req_credit (req_credit[4]),
    .ms4_rsp_valid  (rsp_valid[4]),
    .ms4_rsp_data   (rsp_data[4]),
    .ms4_rsp_credit (rsp_credit[4]),
    .ms5_req_valid  (req_valid[5]),
    .ms5_req_data   (req_data[5]),
    .ms5_req_credit (req_credit[5]),
    .ms5_rsp_valid  (rsp_valid[5]),
    .ms5_rsp_data   (rsp_data[5]),
    .ms5_rsp_credit (rsp_credit[5]),
    .ms6_req_valid  (req_valid[6]),
    .ms6_req_data   (req_data[6]),
    .ms6_req_credit (req_credit[6]),
    .ms6_rsp_valid  (rsp_valid[6]),
    .ms6_rsp_data   (rsp_data[6]),
    .ms6_rsp_credit (rsp_credit[6]),
    .ms7_req_valid  (req_valid[7]),
    .ms7_req_data   (req_data[7]),
    .ms7_req_credit (req_credit[7]),
    .ms7_rsp_valid  (rsp_valid[7]),
    .ms7_rsp_data   (rsp_data[7]),
    .ms7_rsp_credit (rsp_credit[7])
  );

  cta_tb_fabric u_fabric (
    .strobe     (fabric_strobe),
    .rst_n      (rst_n),
    .req_valid  (req_valid),
    .req_data   (req_data),
    .req_credit (req_credit),
    .rsp_valid  (rsp_valid),
    .rsp_data   (rsp_data),
    .rsp_credit (rsp_credit),
    .status     (status),
    .irq        (irq)
  );

  cta_tb_axi_master u_axi (
    .strobe   (control_strobe),
    .axi_edge (axi_edge),
    .aresetn  (s_axi_aresetn),
    .awvalid  (s_axi_awvalid),
    .awready  (s_axi_awready),
    .awaddr   (s_axi_awaddr),
    .wvalid   (s_axi_wvalid),
    .wready   (s_axi_wready),
    .wdata    (s_axi_wdata),
    .wstrb    (s_axi_wstrb),
    .bvalid   (s_axi_bvalid),
    .bready   (s_axi_bready),
    .bresp    (s_axi_bresp),
    .arvalid  (s_axi_arvalid),
    .arready  (s_axi_arready),
    .araddr   (s_axi_araddr),
    .rvalid   (s_axi_rvalid),
    .rready   (s_axi_rready),
    .rdata    (s_axi_rdata),
    .rresp    (s_axi_rresp)
  );

  // Scan stays off. Its inputs toggle to show that they change nothing.
  logic [15:0] scan_state;

  always @(posedge control_strobe) begin
    scan_state <= {scan_state[14:0], scan_state[15] ^ scan_state[13] ^ scan_state[12] ^ scan_state[10]};
    scan_in    <= scan_state;
  end

  // ==========================================================================
  // Verdict
  // ==========================================================================

  string   test_name;
  string   tests [$];
  string   current_test;
  longint  seed;
  int      errors;
  int      error_limit;
  longint  watchdog;
  int      forwarding;

  function automatic int total_errors();
    return errors + u_fabric.errors + u_axi.errors;
  endfunction

  function automatic void fail(input string text);
    errors++;
    if (errors <= 20)
      $display("BENCH ERROR cycle %0d: %s", u_fabric.cycle, text);
  endfunction

  task automatic conclude();
    $display("BENCH LFSR readings that match the requests:%s", u_fabric.lfsr_readings());
    $display("BENCH %s: %0d cycles, %0d errors", test_name, u_fabric.cycle, total_errors());
    if (total_errors() == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s with %0d errors", test_name, total_errors());
    $finish;
  endtask

  always @(posedge control_strobe) begin
    if (total_errors() >= error_limit) begin
      $display("BENCH FAIL %s stopped after %0d errors", test_name, total_errors());
      $finish;
    end
    if (u_fabric.cycle > watchdog) begin
      $display("BENCH FAIL %s: watchdog after %0d cycles", test_name, u_fabric.cycle);
      $finish;
    end
  end

  // ==========================================================================
  // Register access
  // ==========================================================================

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge control_strobe);
  endtask

  task automatic wait_axi_edge();
    do
      @(posedge control_strobe);
    while (!axi_edge);
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data, input int expected = OKAY,
                           input logic [3:0] strobes = 4'hf, input int order = 0);
    int response;
    u_axi.write(address, data, strobes, order, response);
    if (expected != ANY && response != expected)
      fail($sformatf("write 0x%03h <= %08h: response %0d, expected %0d", address, data, response, expected));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data, input int expected = OKAY);
    int response;
    u_axi.read(address, data, response);
    if (expected != ANY && response != expected)
      fail($sformatf("read 0x%03h: response %0d, expected %0d", address, response, expected));
    if (response == SLVERR && data != 0)
      fail($sformatf("read 0x%03h: SLVERR with data %08h", address, data));
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
                             input string what);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) != (value & mask))
      fail($sformatf("%s (0x%03h) reads %08h, expected %08h under mask %08h", what, address, data, value, mask));
  endtask

  task automatic set_irq_enable(input bit enable);
    reg_write(ADDR_IRQ_ENABLE, {31'h0, enable});
    u_fabric.irq_enable = enable;
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic core_reset(input int length);
    rst_n = 0;
    wait_cycles(length);
    rst_n = 1;
  endtask

  // aresetn changes only on clk_axi edges, so it is held for whole clk_axi cycles.
  task automatic axi_reset(input int length);
    wait_axi_edge();
    s_axi_aresetn       = 0;
    u_fabric.irq_enable = 0;
    repeat (length)
      wait_axi_edge();
    s_axi_aresetn = 1;
  endtask

  task automatic power_up(input int core_length, input int axi_length);
    fork
      begin
        wait_cycles(core_length);
        rst_n = 1;
      end
      begin
        wait_cycles(2);
        repeat (axi_length)
          wait_axi_edge();
        s_axi_aresetn = 1;
      end
    join
    wait_axi_edge();
  endtask

  task automatic check_id();
    logic [31:0] data;
    reg_read(ADDR_ID, data);
    if (data[31:8] != 24'h435441)
      fail($sformatf("ID reads %08h", data));
    if (data[7:0] < 1 || data[7:0] > 3)
      fail($sformatf("ID gives %0d threads per tile", data[7:0]));
    else
      u_fabric.threads = int'(data[7:0]);
  endtask

  // A tile access just after a core reset may still find the tile in reset.
  // It is then answered SLVERR with no effect, and a retry must succeed.
  task automatic read_after_core_reset(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    int          response;
    int          tries;
    tries = 0;
    do begin
      u_axi.read(address, data, response);
      tries++;
    end while (response == SLVERR && tries < 12);
    if (response != OKAY)
      fail($sformatf("%s: response %0d after %0d tries", what, response, tries));
    else if (data != expected)
      fail($sformatf("%s reads %08h, expected %08h", what, data, expected));
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  int          pattern;
  logic [31:0] run_seed;
  logic [25:0] run_base;
  logic [10:0] run_hot [TILES];

  function automatic logic [25:0] random_base();
    return 26'(1 + u_fabric.random(32'h3ff_fffe));
  endfunction

  task automatic program_run(input int run_pattern);
    pattern  = run_pattern;
    reg_write(broadcast_address(REG_SEED), run_seed);
    reg_write(broadcast_address(REG_BASE), {6'h0, run_base});
    for (int t = 0; t < TILES; t++)
      reg_write(tile_address(t, REG_HOT), {21'h0, run_hot[t]});
    u_fabric.clear_counts();
    reg_write(broadcast_address(REG_CTRL), CTRL_CLEAR | (32'(pattern) << 4));
    u_fabric.seed    = run_seed;
    u_fabric.base    = run_base;
    u_fabric.pattern = pattern;
    for (int t = 0; t < TILES; t++)
      u_fabric.hot[t] = run_hot[t];
    u_fabric.begin_run();
    reg_write(broadcast_address(REG_CTRL), CTRL_START | (32'(pattern) << 4));
  endtask

  task automatic wait_image(input int limit);
    longint start;
    start = u_fabric.cycle;
    while (u_fabric.image_done_cycle < 0 && u_fabric.cycle < start + limit)
      wait_cycles(4);
    if (u_fabric.image_done_cycle < 0)
      fail($sformatf("image pass not acknowledged within %0d cycles", limit));
  endtask

  // Responses are held for a while across the STOP, so that every tile with a
  // request still unperformed must read as draining and not idle.
  localparam int DRAIN_HOLD = 320;

  task automatic stop_run();
    logic [31:0] data;
    logic [31:0] drained_mask [TILES];
    int          polls;
    int          draining;
    longint      start;

    // A tile whose image pass was acknowledged before the STOP must read
    // done low once drained. Any other tile may still see its last image
    // acknowledge after the STOP, so its done is left unchecked.
    for (int t = 0; t < TILES; t++)
      drained_mask[t] = (u_fabric.image_acks[t] >= u_fabric.IMAGE_STORES) ? 32'h0000_0d00 : 32'h0000_0900;

    u_fabric.hold_all_until = u_fabric.cycle + DRAIN_HOLD;
    reg_write(broadcast_address(REG_CTRL), CTRL_STOP | (32'(pattern) << 4));
    u_fabric.note_stop();
    start = u_fabric.cycle;

    // tiles with requests held
    draining = 0;
    for (int t = 0; t < TILES; t++) begin
      reg_read(tile_address(t, REG_CTRL), data);
      if (u_fabric.cycle < u_fabric.hold_all_until && u_fabric.waiting[t].size() != 0) begin
        draining++;
        if (data[11] || !data[8])
          fail($sformatf("tile %0d CTRL %08h with %0d requests held after STOP", t, data, u_fabric.waiting[t].size()));
      end
    end
    u_fabric.hold_all_until = 0;
    $display("BENCH STOP: %0d tiles seen draining", draining);

    while (!u_fabric.quiet() && u_fabric.cycle < start + 4000)
      wait_cycles(8);
    if (!u_fabric.quiet())
      fail("fabric still holds requests 4000 cycles after STOP");
    polls = 0;
    do begin
      wait_cycles(8);
      reg_read(ADDR_STATUS, data);
      polls++;
    end while (!data[2] && polls < 60);
    if (!data[2]) begin
      fail($sformatf("STATUS %08h: tiles not idle after STOP", data));
      u_fabric.show_state();
    end

    // every tile idle once drained
    for (int t = 0; t < TILES; t++)
      expect_read(tile_address(t, REG_CTRL), drained_mask[t], 32'h0000_0800, "CTRL of a drained tile");
  endtask

  // A STOP that waits only for the fabric to drain and the tiles to idle,
  // for runs that follow each other without a CLEAR
  task automatic stop_and_idle();
    logic [31:0] data;
    int          polls;
    longint      start;
    reg_write(broadcast_address(REG_CTRL), CTRL_STOP | (32'(pattern) << 4));
    u_fabric.note_stop();
    start = u_fabric.cycle;
    while (!u_fabric.quiet() && u_fabric.cycle < start + 2000)
      wait_cycles(8);
    polls = 0;
    do begin
      wait_cycles(4);
      reg_read(ADDR_STATUS, data);
      polls++;
    end while (!data[2] && polls < 60);
    if (!data[2])
      fail($sformatf("STATUS %08h: tiles not idle after STOP", data));
  endtask

  // ==========================================================================
  // Counter cross-checks
  // ==========================================================================

  // done of every tile: image pass acknowledged, with no STOP written since
  function automatic bit every_tile_done();
    if (u_fabric.image_done_cycle < 0 || u_fabric.stop_at >= 0)
      return 0;
    for (int t = 0; t < TILES; t++)
      if (u_fabric.tile_stop_at[t] >= 0)
        return 0;
    return 1;
  endfunction

  localparam int STALLS_SMALL   = 1;
  localparam int STALLS_NONZERO = 2;

  task automatic check_counters(input int stall_rule);
    logic [31:0] value [TILES][16];
    logic [31:0] data;
    logic [31:0] err0;
    logic [31:0] err1;
    int          byte_index;
    int          sum_long;
    int          sum_unverif;
    int          sum_stalls;
    int          sum_records;
    int          forced;
    logic [7:0]  flags;
    logic [7:0]  gap;

    for (int t = 0; t < TILES; t++)
      for (int r = 4; r < 16; r++)
        reg_read(tile_address(t, 4'(r)), value[t][r]);

    sum_long    = 0;
    sum_unverif = 0;
    sum_stalls  = 0;
    sum_records = 0;
    forced      = 0;
    flags       = '0;
    for (int t = 0; t < TILES; t++) begin
      if (value[t][REG_REQUESTS] != 32'(u_fabric.expect_requests[t]))
        fail($sformatf("tile %0d REQUESTS %0d, fabric took %0d", t, value[t][REG_REQUESTS], u_fabric.expect_requests[t]));
      if (value[t][REG_COMMITS] != 32'(u_fabric.expect_commits[t]))
        fail($sformatf("home %0d COMMITS %0d, fabric acknowledged %0d stores to its lines", t, value[t][REG_COMMITS],
                       u_fabric.expect_commits[t]));
      if (value[t][REG_CHECKS] != 32'(u_fabric.expect_checks[t]))
        fail($sformatf("home %0d CHECKS %0d, fabric answered %0d loads of its lines", t, value[t][REG_CHECKS],
                       u_fabric.expect_checks[t]));
      if (value[t][REG_ERRORS] != 32'(u_fabric.expect_errors[t]))
        fail($sformatf("home %0d ERRORS %0d, %0d faults made there", t, value[t][REG_ERRORS], u_fabric.expect_errors[t]));
      if (value[t][REG_DROPPED] != 32'(u_fabric.expect_dropped[t]))
        fail($sformatf("tile %0d DROPPED %0d, %0d stray responses sent", t, value[t][REG_DROPPED], u_fabric.expect_dropped[t]));
      if (value[t][REG_FABRIC] != 32'(u_fabric.expect_fabric[t]))
        fail($sformatf("tile %0d FABRIC %0d, %0d responses with status sent", t, value[t][REG_FABRIC], u_fabric.expect_fabric[t]));
      if (value[t][REG_LINK] != 0)
        fail($sformatf("home %0d LINK %0d", t, value[t][REG_LINK]));
      if (value[t][REG_LONG] < 32'(u_fabric.expect_long[t]))
        fail($sformatf("tile %0d LONG %0d, fabric held %0d loads past the limit", t, value[t][REG_LONG], u_fabric.expect_long[t]));
      if (u_fabric.long_exact && value[t][REG_LONG] > 32'(u_fabric.expect_long[t] + u_fabric.possible_long))
        fail($sformatf("tile %0d LONG %0d, fabric held %0d loads and answered %0d late", t, value[t][REG_LONG],
                       u_fabric.expect_long[t], u_fabric.possible_long));
      if (64'(value[t][REG_UNVERIF]) + 64'(value[t][REG_ERRORS]) > 64'(value[t][REG_CHECKS]))
        fail($sformatf("home %0d UNVERIF %0d and ERRORS %0d above CHECKS %0d", t, value[t][REG_UNVERIF],
                       value[t][REG_ERRORS], value[t][REG_CHECKS]));
      sum_long    += int'(value[t][REG_LONG]);
      sum_unverif += int'(value[t][REG_UNVERIF]);
      sum_stalls  += int'(value[t][REG_STALLS]);
      sum_records += int'(value[t][REG_CHECKS]) + int'(value[t][REG_COMMITS]);
      forced      += u_fabric.expect_long[t];
      flags[t]     = u_fabric.expect_errors[t] != 0;

      // first error
      err0 = value[t][REG_ERR0];
      err1 = value[t][REG_ERR1];
      if (u_fabric.expect_errors[t] == 0) begin
        if (err0[31])
          fail($sformatf("home %0d ERR0 %08h ERR1 %08h valid with no error made", t, err0, err1));
      end else begin
        byte_index = int'(err0[11:8]);
        if ({err0[31], err0[26:12]} != {1'b1, u_fabric.first_fixed[t][26:12]} || !u_fabric.first_bytes[t][byte_index])
          fail($sformatf("home %0d ERR0 %08h, expected %08h with a byte of %04h", t, err0, u_fabric.first_fixed[t],
                         u_fabric.first_bytes[t]));
        else begin
          if (err0[7:0] != u_fabric.first_loaded[t][byte_index])
            fail($sformatf("home %0d ERR0 loaded value %02h, expected %02h", t, err0[7:0], u_fabric.first_loaded[t][byte_index]));
          if (err1[31:24] != u_fabric.first_last[t][byte_index])
            fail($sformatf("home %0d ERR1 last value %02h, expected %02h", t, err1[31:24], u_fabric.first_last[t][byte_index]));
          if (u_fabric.first_prev_known[t][byte_index] && err1[15:8] != u_fabric.first_prev[t][byte_index])
            fail($sformatf("home %0d ERR1 previous value %02h, expected %02h", t, err1[15:8], u_fabric.first_prev[t][byte_index]));
          gap = err1[7:0] - err1[23:16];
          if (u_fabric.first_version_gap[t][byte_index] >= 0 && gap != 8'(u_fabric.first_version_gap[t][byte_index]))
            fail($sformatf("home %0d ERR1 issue version %02h last version %02h, expected %0d commits apart", t, err1[7:0],
                           err1[23:16], u_fabric.first_version_gap[t][byte_index]));
        end
        $display("BENCH home %0d: ERRORS %0d ERR0 %08h ERR1 %08h", t, value[t][REG_ERRORS], err0, err1);
      end
    end

    // long and unverifiable checks
    if (sum_unverif < sum_long)
      fail($sformatf("UNVERIF %0d in all, below the %0d long checks", sum_unverif, sum_long));
    if (u_fabric.long_exact) begin
      if (sum_long > forced + u_fabric.possible_long)
        fail($sformatf("LONG %0d in all, fabric held %0d loads and answered %0d late", sum_long, forced, u_fabric.possible_long));
      if (sum_unverif > sum_long + u_fabric.possible_unverif)
        fail($sformatf("UNVERIF %0d in all, above %0d long and %0d possibly unverifiable checks", sum_unverif, sum_long,
                       u_fabric.possible_unverif));
    end

    // stalls
    if (stall_rule == STALLS_SMALL && sum_stalls * 50 > sum_records)
      fail($sformatf("STALLS %0d in all over %0d records at the uniform spread", sum_stalls, sum_records));
    if (stall_rule == STALLS_NONZERO && sum_stalls == 0)
      fail("STALLS zero in hot traffic");

    reg_read(ADDR_STATUS, data);
    if (data[0] || data[1] != every_tile_done() || !data[2] || data[3] != (flags != 0) || data[15:8] != flags)
      fail($sformatf("STATUS %08h after the run, error flags expected %02h", data, flags));
    if (status != flags)
      fail($sformatf("status pins %02h, error flags expected %02h", status, flags));

    $display("BENCH counters: LONG %0d (%0d held) UNVERIF %0d (%0d possible) STALLS %0d over %0d records",
             sum_long, forced, sum_unverif, u_fabric.possible_unverif, sum_stalls, sum_records);
  endtask

  // ==========================================================================
  // Fabric set-ups
  // ==========================================================================

  // Late acknowledges reach past D, so loads can be answered exactly D earlier
  localparam int ACK_LATE = CHECK_DELAY + 3;

  task automatic fabric_fast();
    u_fabric.defaults();
    u_fabric.threads = THREADS;
  endtask

  task automatic fabric_slow();
    u_fabric.perform_min = 10;
    u_fabric.perform_max = 60;
    u_fabric.ack_min     = 20;
    u_fabric.ack_max     = 90;
    u_fabric.load_min    = 20;
    u_fabric.load_max    = 90;
  endtask

  task automatic same_hot(input logic [10:0] hot);
    for (int t = 0; t < TILES; t++)
      run_hot[t] = hot;
  endtask

  // ==========================================================================
  // Test: workload
  // Uniform traffic, half loads, with throughput measured after the image pass.
  // Then late acknowledges, so that stores hold every entry of a thread, and
  // a stale byte returned at each home in turn over all byte positions.
  // Covers: R6 (few stalls at the uniform spread); tag reuse after load data,
  // with fast responses, checked on every request of every run.
  // ==========================================================================

  localparam int LATE_ACK_CYCLES    = 3000;
  localparam int VALUE_FAULT_CYCLES = 6000;

  task automatic test_workload();
    longint start;
    longint finish_cycle;
    int     count_start;
    int     count_end;
    int     rate;
    logic [31:0] data;

    fabric_fast();
    set_irq_enable(1);
    run_base = random_base();
    same_hot(11'h0);
    program_run(0);
    wait_image(3000);
    wait_cycles(64);

    // measurement window
    count_start = 0;
    for (int t = 0; t < TILES; t++)
      count_start += u_fabric.expect_requests[t];
    start = u_fabric.cycle;
    $display("FIGURE window_start_ns %0d", longint'($realtime));
    wait_cycles(4000);
    count_end = 0;
    for (int t = 0; t < TILES; t++)
      count_end += u_fabric.expect_requests[t];
    finish_cycle = u_fabric.cycle;
    $display("FIGURE window_end_ns %0d", longint'($realtime));
    rate = int'((longint'(count_end - count_start) * 1000) / (finish_cycle - start));
    $display("FIGURE requests_per_kcycle %0d", rate);
    if (rate < 1990) begin
      fail($sformatf("%0d requests per 1000 cycles, below 1990", rate));
      u_fabric.show_state();
    end

    // a START in a run is ignored, and CTRL shows the run
    reg_write(broadcast_address(REG_CTRL), CTRL_START | (32'(pattern) << 4));
    expect_read(tile_address(3, REG_CTRL), 32'h0000_0137, 32'h0000_0100, "CTRL of a running tile");
    wait_cycles(200);

    // late acknowledges, so that every entry of a thread is taken by stores
    u_fabric.ack_min = 60;
    u_fabric.ack_max = 160;
    wait_cycles(LATE_ACK_CYCLES);

    // one stale byte at a time at each home, over every byte position
    u_fabric.ack_min      = 1;
    u_fabric.ack_max      = 2;
    u_fabric.value_faults = 1;
    wait_cycles(VALUE_FAULT_CYCLES);
    u_fabric.value_faults = 0;
    wait_cycles(200);
    $display("BENCH workload: %0d stale bytes returned", u_fabric.faults_done);
    for (int h = 0; h < TILES; h++)
      if (u_fabric.home_faults[h] < 16)
        fail($sformatf("home %0d saw only %0d stale bytes", h, u_fabric.home_faults[h]));

    stop_run();
    check_counters(STALLS_SMALL);
    expect_read(tile_address(5, REG_CTRL), 32'h0000_0d37, 32'h0000_0800 | (32'(pattern) << 4), "CTRL after STOP");
    $display("BENCH workload: a load tag came back %0d cycles after its data at the closest", u_fabric.reuse_closest);
  endtask

  // ==========================================================================
  // Same-chunk trials
  // Each trial answers a fresh load of tile t and acknowledges a store to
  // the load's chunk so that the commit reaches a home with nothing else to
  // do one cycle ahead of the check. Where the home forwards its write
  // buffer (+forwarding=1), it must count no stall cycle and evaluate the
  // check in the cycle of a check with nothing ahead of it. Otherwise it
  // must hold the check two cycles (spec Section 5.3). A wrong byte must be
  // counted as an error either way, and the first-error capture must show
  // the store's byte as the last value.
  // ==========================================================================

  localparam int TRIAL_REFERENCE = 0;
  localparam int TRIAL_WRONG     = 1;
  localparam int TRIAL_CORRECT   = 2;
  localparam int TRIAL_SKEW      = 3;
  localparam int TRIAL_GAP       = 4;
  localparam int TRIAL_TRAILING  = 5;

  // A load fresher than this keeps its check within the long limit.
  localparam int FRESH_CYCLES  = 36;
  localparam int STALE_CYCLES  = 100;
  localparam int RELEASE_GAP   = 24;
  localparam int QUIET_CYCLES  = CHECK_DELAY + 48;
  localparam int SEARCH_CYCLES = 4000;
  localparam int TRIAL_TRIES   = 4;

  int     same_chunk_stalls;
  int     same_chunk_trials;
  int     disturbed_trials;
  int     reference_latency;
  int     timed_trials [6];

  function automatic string trial_name(input int kind);
    case (kind)
      TRIAL_REFERENCE: return "reference";
      TRIAL_WRONG:     return "wrong byte";
      TRIAL_CORRECT:   return "correct";
      TRIAL_SKEW:      return "skew D";
      TRIAL_GAP:       return "two cycles behind";
      default:         return "trailing check";
    endcase
  endfunction

  // stall cycles that rule 1 of the frozen home adds to a trial
  function automatic int trial_stalls(input int kind);
    if (forwarding != 0 || kind == TRIAL_REFERENCE)
      return 0;
    return (kind == TRIAL_GAP) ? 1 : 2;
  endfunction

  // Cycles by which the acknowledge leads the load data plus D. The commit
  // is generated in the cycle after the acknowledge and the check D + 1
  // cycles after the data, so a lead of 1 puts the check right behind the
  // commit. With a lead of 0 they fall in one cycle, the check waits one
  // cycle at the tile and is still right behind.
  function automatic int trial_lead(input int kind);
    case (kind)
      TRIAL_SKEW: return 0;
      TRIAL_GAP:  return 2;
      default:    return 1;
    endcase
  endfunction

  // CHECKS to STALLS, ERR0 and ERR1 of one home
  task automatic read_home(input int home, output logic [31:0] value [16]);
    for (int r = int'(REG_CHECKS); r <= int'(REG_ERR1); r++)
      if (r <= int'(REG_STALLS) || r >= int'(REG_ERR0))
        reg_read(tile_address(home, 4'(r)), value[r]);
  endtask

  task automatic wait_quiet(input int tile);
    longint start;
    start = u_fabric.cycle;
    while ((u_fabric.scheduled[tile] != 0 || u_fabric.cycle < u_fabric.last_delivery[tile] + QUIET_CYCLES)
           && u_fabric.cycle < start + 2000)
      wait_cycles(1);
  endtask

  // The tile gets no request credit back while a trial is prepared, so that
  // it falls silent and no record of its own comes between the commit and
  // the check. Credits are handed back a few at a time for new
  // requests, and a trial starts once the tile is silent with a fresh load
  // and a held store of its chunk, as find_pair gives them. At most two
  // stores are held, so that the tile's queue for the home keeps a place for
  // the commit and for each check. Extra stores and loads too old for a
  // trial are answered one at a time, far enough apart that their records
  // can not stall the home, and each such load is counted unverifiable there
  // because of its long flag.
  task automatic find_trial(input int tile, input int kind, output int store_tag, output int load_tag,
                            output int second_tag, output int wrong_byte, output int second_byte, output bit found,
                            inout int old_loads);
    longint      start;
    longint      released;
    int          answer;
    bit          silent;
    logic [15:0] shared;
    logic [15:0] second_bytes;

    start    = u_fabric.cycle;
    released = u_fabric.cycle;
    found    = 0;
    while (!found && u_fabric.cycle < start + SEARCH_CYCLES) begin
      wait_cycles(1);
      silent = u_fabric.credits_tile[tile] == 0 && u_fabric.cycle >= u_fabric.last_arrival[tile] + 8
               && u_fabric.cycle >= released + RELEASE_GAP && u_fabric.released_tag < 0;
      if (silent)
        found = u_fabric.find_pair(tile, u_fabric.cycle - FRESH_CYCLES, kind != TRIAL_REFERENCE,
                                   kind == TRIAL_TRAILING, load_tag, store_tag, second_tag, shared, second_bytes)
                && u_fabric.extra_store(tile) < 0;
      if (found) begin
        wrong_byte            = u_fabric.pick_byte(shared);
        second_byte           = u_fabric.pick_byte(second_bytes);
        u_fabric.credit_grant = 0;
      end else if (u_fabric.cycle >= released + RELEASE_GAP && u_fabric.rsp_free[tile] == 2) begin
        answer = u_fabric.extra_store(tile);
        if (answer < 0 && silent && u_fabric.credit_due[tile].size() > 0) begin
          if (u_fabric.credit_grant == 0)
            u_fabric.credit_grant = 3;
        end else if (answer < 0 && u_fabric.cycle >= u_fabric.last_arrival[tile] + 16) begin
          answer = u_fabric.stale_load(tile, u_fabric.cycle - STALE_CYCLES);
          if (answer >= 0)
            old_loads++;
        end
        if (answer >= 0) begin
          u_fabric.released_tag = answer;
          released              = u_fabric.cycle;
        end
      end
    end
  endtask

  task automatic same_chunk_trial(input int tile, input int kind, input bit spared);
    int          home;
    int          store_tag;
    int          load_tag;
    int          second_tag;
    int          wrong_byte;
    int          second_byte;
    int          lead;
    int          expected;
    int          old_loads;
    bit          found;
    bit          placed;
    bit          disturbed;
    bit          timed;
    bit          error_trial;
    longint      data_cycle;
    longint      ack_cycle;
    longint      edge_cycle;
    longint      finish;
    logic [31:0] opening [16];
    logic [31:0] closing [16];
    int          stalls;
    int          unverif;
    int          byte_index;
    int          answer_tag [$];
    longint      answer_cycle [$];
    int          answer_byte [$];

    home        = int'(run_hot[tile][2:0]);
    error_trial = kind == TRIAL_REFERENCE || kind == TRIAL_WRONG || kind == TRIAL_TRAILING;
    lead        = trial_lead(kind);
    found       = 0;

    // old requests answered as usual, then new ones held at a quiet home
    u_fabric.directed_tile = -1;
    u_fabric.released_tag  = -1;
    wait_cycles(60);
    u_fabric.directed_tile = tile;
    u_fabric.credit_grant  = 0;
    wait_quiet(tile);
    read_home(home, opening);

    for (int tries = 0; tries < TRIAL_TRIES && !found; tries++) begin
      old_loads = 0;
      find_trial(tile, kind, store_tag, load_tag, second_tag, wrong_byte, second_byte, found, old_loads);
      if (!found)
        break;
      data_cycle = u_fabric.cycle + 2;
      ack_cycle  = data_cycle + CHECK_DELAY - lead;
      timed      = error_trial && !status[home];

      // Answers in order. The store goes first so that the load reads its
      // bytes, except in the trailing trial, whose loads take both response
      // credits and read the bytes before it.
      case (kind)
        TRIAL_REFERENCE: begin
          answer_tag   = '{load_tag};
          answer_cycle = '{data_cycle};
          answer_byte  = '{wrong_byte};
        end
        TRIAL_TRAILING: begin
          answer_tag   = '{load_tag, second_tag, store_tag};
          answer_cycle = '{data_cycle, data_cycle + 1, ack_cycle};
          answer_byte  = '{-1, second_byte, -1};
        end
        default: begin
          answer_tag   = '{store_tag, load_tag};
          answer_cycle = '{ack_cycle, data_cycle};
          answer_byte  = '{-1, (kind == TRIAL_WRONG) ? wrong_byte : -1};
        end
      endcase
      placed = 1;
      foreach (answer_tag[a]) begin
        while (placed && u_fabric.rsp_free[tile] == 0 && u_fabric.cycle < answer_cycle[a] - 2)
          wait_cycles(1);
        placed = placed && u_fabric.perform_tagged(tile, answer_tag[a], answer_cycle[a], answer_byte[a]);
      end
      if (!placed) begin
        fail($sformatf("%s trial at home %0d: answers could not be placed at cycle %0d", trial_name(kind), home,
                       data_cycle));
        break;
      end

      // The tile stays silent unless a credit went back to it.
      disturbed  = 0;
      edge_cycle = -1;
      finish     = ack_cycle + QUIET_CYCLES + 40;
      while (u_fabric.cycle < finish && (edge_cycle < 0 || u_fabric.cycle < ack_cycle + 8)) begin
        wait_cycles(1);
        if (u_fabric.cycle <= ack_cycle + 4 && u_fabric.last_arrival[tile] >= data_cycle)
          disturbed = 1;
        if (timed && edge_cycle < 0 && status[home])
          edge_cycle = u_fabric.cycle;
      end
      wait_quiet(tile);
      read_home(home, closing);
      stalls  = int'(closing[REG_STALLS] - opening[REG_STALLS]);
      unverif = int'(closing[REG_UNVERIF] - opening[REG_UNVERIF]);
      opening = closing;
      $display("BENCH %s trial at home %0d: data at cycle %0d, acknowledge at %0d, %0d stall cycles%s%s", trial_name(kind),
               home, data_cycle, ack_cycle, stalls, (edge_cycle >= 0) ? $sformatf(", error flag at %0d", edge_cycle) : "",
               disturbed ? ", disturbed by a request of the tile" : "");

      // outcome
      if (unverif != old_loads)
        fail($sformatf("%s trial at home %0d: %0d checks counted unverifiable, %0d old loads answered", trial_name(kind),
                       home, unverif, old_loads));
      if (closing[REG_CHECKS] != 32'(u_fabric.expect_checks[home])
          || closing[REG_ERRORS] != 32'(u_fabric.expect_errors[home])
          || closing[REG_COMMITS] != 32'(u_fabric.expect_commits[home]))
        fail($sformatf("%s trial at home %0d: CHECKS %0d ERRORS %0d COMMITS %0d, expected %0d, %0d and %0d",
                       trial_name(kind), home, closing[REG_CHECKS], closing[REG_ERRORS], closing[REG_COMMITS],
                       u_fabric.expect_checks[home], u_fabric.expect_errors[home], u_fabric.expect_commits[home]));

      // The first error of the home shows the row that the check compared.
      byte_index = int'(closing[REG_ERR0][11:8]);
      if (timed && ({closing[REG_ERR0][31], closing[REG_ERR0][26:12]} != {1'b1, u_fabric.first_fixed[home][26:12]}
                    || closing[REG_ERR0][7:0] != u_fabric.first_loaded[home][byte_index]
                    || closing[REG_ERR1][31:24] != u_fabric.first_last[home][byte_index]
                    || (u_fabric.first_prev_known[home][byte_index]
                        && closing[REG_ERR1][15:8] != u_fabric.first_prev[home][byte_index])))
        fail($sformatf("%s trial at home %0d: ERR0 %08h ERR1 %08h, expected %08h with last value %02h", trial_name(kind),
                       home, closing[REG_ERR0], closing[REG_ERR1], u_fabric.first_fixed[home],
                       u_fabric.first_last[home][byte_index]));
      if (timed && edge_cycle < 0)
        fail($sformatf("%s trial at home %0d: no error flag", trial_name(kind), home));
      if (kind != TRIAL_REFERENCE) begin
        same_chunk_stalls += stalls;
        same_chunk_trials++;
      end

      // stall cycles and the cycle of the check
      if (forwarding != 0 && stalls != 0)
        fail($sformatf("%s trial at home %0d: %0d stall cycles with forwarding", trial_name(kind), home, stalls));
      if (disturbed) begin
        disturbed_trials++;
        found = timed;
        continue;
      end
      if (stalls != trial_stalls(kind))
        fail($sformatf("%s trial at home %0d: %0d stall cycles, expected %0d", trial_name(kind), home, stalls,
                       trial_stalls(kind)));
      if (edge_cycle >= 0) begin
        if (kind == TRIAL_REFERENCE) begin
          reference_latency = int'(edge_cycle - data_cycle);
          if (reference_latency <= CHECK_DELAY || reference_latency > 100)
            fail($sformatf("error flag %0d cycles after the load data", reference_latency));
        end else begin
          expected = reference_latency + trial_stalls(kind) + ((kind == TRIAL_TRAILING) ? 1 : 0);
          if (reference_latency < 0)
            fail("no reference for the cycle of a check");
          else if (edge_cycle - data_cycle != longint'(expected))
            fail($sformatf("%s trial at home %0d: error flag %0d cycles after the load data, expected %0d",
                           trial_name(kind), home, edge_cycle - data_cycle, expected));
        end
        timed_trials[kind]++;
      end
    end
    if (!found && !spared)
      fail($sformatf("%s trial at home %0d: no fitting requests", trial_name(kind), home));
    u_fabric.directed_tile = -1;
    u_fabric.released_tag  = -1;
  endtask

  // ==========================================================================
  // Test: same chunk
  // Tile t on a hot line homed at tile t + 1. A reference check with one
  // wrong byte, then trials at home 0: a wrong byte right behind the commit,
  // a correct check right behind it, the same at the largest skew D, a
  // second wrong byte and a correct check two cycles behind. Then at home 2
  // a correct check right behind the commit followed by a wrong check of the
  // other bank, whose error flag shows when the correct one left stage 0.
  // A timed trial that was disturbed or found no fitting requests moves to a
  // spare tile and home.
  // Covers: spec Section 9 (forwarding change); R6 (a check right behind a
  // commit to its row).
  // ==========================================================================

  task automatic test_same_chunk();
    int plan_tile [$];
    int plan_kind [$];
    bit plan_spare [$];

    fabric_fast();
    set_irq_enable(1);
    run_base = random_base();
    for (int t = 0; t < TILES; t++)
      run_hot[t] = 11'(8 * u_fabric.random(32) + (t + 1) % TILES);
    program_run(2);
    wait_image(3000);
    wait_cycles(100);

    same_chunk_stalls = 0;
    same_chunk_trials = 0;
    disturbed_trials  = 0;
    reference_latency = -1;
    timed_trials      = '{0, 0, 0, 0, 0, 0};

    // Spare steps run only while their kind has no timed trial. Each home
    // takes the timed trial of one kind at most.
    plan_tile  = '{0, 6, 7, 2, 7, 7, 7, 7, 1, 3, 4, 5};
    plan_kind  = '{TRIAL_REFERENCE, TRIAL_REFERENCE, TRIAL_WRONG, TRIAL_WRONG, TRIAL_CORRECT, TRIAL_SKEW,
                   TRIAL_WRONG, TRIAL_GAP, TRIAL_TRAILING, TRIAL_TRAILING, TRIAL_TRAILING, TRIAL_TRAILING};
    plan_spare = '{0, 1, 0, 1, 0, 0, 0, 0, 0, 1, 1, 1};
    for (int step = 0; step < plan_tile.size(); step++)
      if (!plan_spare[step] || timed_trials[plan_kind[step]] == 0)
        same_chunk_trial(plan_tile[step], plan_kind[step], step + 1 < plan_tile.size() && plan_spare[step + 1]);
    if (timed_trials[TRIAL_REFERENCE] == 0 || timed_trials[TRIAL_WRONG] == 0 || timed_trials[TRIAL_TRAILING] == 0)
      fail("no reference, wrong-byte or trailing trial was timed");

    stop_and_idle();
    $display("BENCH same chunk: %0d trials (%0d disturbed by a request of the tile), %0d stall cycles, error flag %0d cycles after the load data",
             same_chunk_trials, disturbed_trials, same_chunk_stalls, reference_latency);
  endtask

  // ==========================================================================
  // Test: hot line
  // The same-chunk trials first. Then every tile on one line. Acknowledges
  // come late and loads are answered exactly D cycles before the acknowledge
  // that they read, so a commit and a load issue of the line meet in one
  // cycle at a tile. Then one chunk's stores are held until its row goes
  // stale, one byte's until its versions are some 200 commits old, and loads
  // are held past 64 commits.
  // The figure same_chunk_stalls counts the stall cycles of the trials. Each
  // trial has one commit at a home with nothing else to do, so only rule 1
  // can hold a record there. In the hot traffic that follows, STALLS also
  // counts rule 2, which the ports can not tell apart.
  // Covers: R1, R2 (stale row, aged bytes), R3, R6 (stalls non-zero).
  // ==========================================================================

  task automatic test_hot_line();
    test_same_chunk();
    $display("FIGURE same_chunk_stalls %0d", same_chunk_stalls);
    if (current_test == "same_chunk")
      return;

    watchdog = u_fabric.cycle + 30000;
    fabric_fast();
    u_fabric.ack_long_percent = 50;
    u_fabric.ack_long_min     = ACK_LATE;
    u_fabric.ack_long_max     = 20;
    u_fabric.skew_percent     = 80;
    u_fabric.load_max         = 3;
    u_fabric.long_budget      = 3;
    u_fabric.long_percent     = 2;
    u_fabric.long_min         = 330;
    u_fabric.long_max         = 360;
    u_fabric.long_exact       = 0;
    set_irq_enable(1);
    run_base = random_base();
    same_hot(11'(u_fabric.random(256)));
    u_fabric.long_budget = 0;
    program_run(2);
    wait_image(3000);
    wait_cycles(1500);

    // a row of the hot line left stale, two bytes left to age past the
    // version window, then loads held past 64 commits
    u_fabric.fault_plan = '{6, 7, 8};
    while (u_fabric.faults_pending() && u_fabric.cycle < watchdog - 8000)
      wait_cycles(50);
    u_fabric.long_budget = 3;
    while (u_fabric.long_budget > 0 && u_fabric.cycle < watchdog - 6000)
      wait_cycles(50);
    wait_cycles(400);
    stop_run();
    check_counters(STALLS_NONZERO);
    $display("BENCH hot line: %0d loads at exactly D, %0d same-cycle commit and issue (%0d with a commit of another tile next), most commits in a held load %0d, %0d loads of a stale row",
             u_fabric.exact_skew, u_fabric.same_cycle, u_fabric.same_cycle_next, u_fabric.long_commits_most,
             u_fabric.stale_row_loads);
    if (u_fabric.exact_skew == 0)
      fail("no load was answered exactly D cycles before its acknowledge");
    if (u_fabric.same_cycle_next == 0)
      fail("no commit and load issue of one line met in one cycle");
    if (u_fabric.long_commits_most <= 64)
      fail($sformatf("held loads saw at most %0d commits of their line", u_fabric.long_commits_most));
  endtask

  // ==========================================================================
  // Test: hot home
  // Every tile on the lines of one home, with responses in bursts, so commits
  // reach one bank back to back before reads of it, and the home's order
  // FIFO fills. Each home in turn, with the counters read once at the end.
  // Covers: back-to-back commits to one bank followed by a read of it.
  // ==========================================================================

  localparam int HOT_HOME_CYCLES = 900;

  task automatic test_hot_home();
    int first_home;
    fabric_fast();
    u_fabric.burst_period = 32;
    u_fabric.burst_width  = 10;
    u_fabric.load_max     = 4;
    u_fabric.long_exact   = 0;
    set_irq_enable(1);
    run_base   = random_base();
    first_home = u_fabric.random(TILES);
    pattern    = 1;
    reg_write(broadcast_address(REG_BASE), {6'h0, run_base});
    u_fabric.clear_counts();
    reg_write(broadcast_address(REG_CTRL), CTRL_CLEAR | (32'(pattern) << 4));
    u_fabric.base    = run_base;
    u_fabric.pattern = pattern;
    for (int k = 0; k < TILES; k++) begin
      run_seed = run_seed + 32'h0003_0001;
      same_hot(11'((first_home + k) % TILES) << 8);
      reg_write(broadcast_address(REG_SEED), run_seed);
      reg_write(broadcast_address(REG_HOT), {21'h0, run_hot[0]});
      for (int t = 0; t < TILES; t++)
        u_fabric.hot[t] = run_hot[t];
      u_fabric.seed = run_seed;
      u_fabric.begin_run();
      reg_write(broadcast_address(REG_CTRL), CTRL_START | (32'(pattern) << 4));
      wait_image(3000);
      wait_cycles(HOT_HOME_CYCLES);
      if (k < TILES - 1)
        stop_and_idle();
    end
    stop_run();
    check_counters(0);
  endtask

  // ==========================================================================
  // Test: faults
  // First uniform traffic, where the fabric returns stale and corrupted bytes.
  // Then each tile on a private hot line homed at the next tile, where the
  // fabric acknowledges a store that it does not perform, acknowledges two
  // stores of a chunk out of order and returns a byte untouched for over 64
  // commits stale. Loads are held past 64 cycles while commits flow, in the
  // second run on every entry of every thread, and stray responses and
  // responses with a fabric status are sent. Among the stray responses are
  // answers to outstanding requests with the right type and another
  // generation, each followed by the request's own response.
  // Covers: R2 (byte untouched past the window), R3 (long loads unverifiable).
  // ==========================================================================

  // The entry sweep is given a fixed window, since a thread reaches its
  // higher entries only while its lower ones are held.
  localparam int SWEEP_WINDOW = 6000;

  task automatic run_faults(input int run_pattern);
    longint sweep_end;
    program_run(run_pattern);
    wait_image(3000);
    sweep_end = u_fabric.cycle + SWEEP_WINDOW;
    while ((u_fabric.faults_pending() || u_fabric.spurious_budget > 0 || u_fabric.status_budget > 0
            || u_fabric.long_budget > 0 || (u_fabric.long_each && u_fabric.long_each_left() > 0 && u_fabric.cycle < sweep_end))
           && u_fabric.cycle < watchdog - 8000)
      wait_cycles(50);
    if (u_fabric.faults_pending())
      fail($sformatf("faults still pending, %0d made", u_fabric.faults_done));
    if (u_fabric.long_each)
      $display("BENCH faults: %0d of %0d thread entries had a load held past the limit",
               u_fabric.threads * ENTRIES * TILES - u_fabric.long_each_left(), u_fabric.threads * ENTRIES * TILES);
    u_fabric.long_each = 0;
    wait_cycles(100);
    stop_run();
    check_counters(0);
  endtask

  task automatic test_faults();
    fabric_fast();
    u_fabric.perform_max     = 12;
    u_fabric.ack_max         = 3;
    u_fabric.load_max        = 3;
    u_fabric.long_budget     = 2;
    u_fabric.long_percent    = 3;
    u_fabric.long_min        = 90;
    u_fabric.long_max        = 110;
    u_fabric.long_exact      = 0;
    u_fabric.spurious_budget = 8;
    u_fabric.status_budget   = 5;
    u_fabric.event_percent   = 2;
    u_fabric.fault_plan      = '{1, 2, 1, 2};
    set_irq_enable(1);
    run_base = random_base();
    same_hot(11'h0);
    run_faults(0);

    u_fabric.long_budget     = 1;
    u_fabric.long_each       = 1;
    u_fabric.long_min        = 200;
    u_fabric.long_max        = 240;
    u_fabric.spurious_budget = 6;
    u_fabric.status_budget   = 5;
    u_fabric.fault_plan      = '{3, 4, 5, 3, 4, 5};
    for (int t = 0; t < TILES; t++)
      run_hot[t] = 11'(((t + 1) % TILES) + 8 * u_fabric.random(32));
    run_faults(2);

    // interrupt enable, then CLEAR
    set_irq_enable(0);
    wait_cycles(20);
    if (irq)
      fail("irq high with IRQ_ENABLE clear");
    set_irq_enable(1);
    wait_cycles(20);
    if (!irq)
      fail("irq low with errors counted and IRQ_ENABLE set");
    u_fabric.clear_counts();
    reg_write(broadcast_address(REG_CTRL), CTRL_CLEAR | (32'(pattern) << 4));
    wait_cycles(30);
    if (irq || status != 0)
      fail($sformatf("irq %0b status %02h after CLEAR", irq, status));
    for (int t = 0; t < TILES; t++) begin
      expect_read(tile_address(t, REG_ERRORS), 32'hffff_ffff, 32'h0, "ERRORS after CLEAR");
      expect_read(tile_address(t, REG_ERR0), 32'h8000_0000, 32'h0, "ERR0 valid after CLEAR");
    end
    expect_read(ADDR_STATUS, 32'h0000_ff08, 32'h0, "STATUS error flags after CLEAR");
    $display("BENCH faults: %0d made, %0d responses with another generation", u_fabric.faults_done,
             u_fabric.generation_drops);
    if (u_fabric.generations() > 1 && u_fabric.generation_drops == 0)
      fail("no response with another generation was sent");
  endtask

  // ==========================================================================
  // Test: core reset
  // rst_n asserted in a response burst, then with slow responses outstanding,
  // then at its minimum length in each cycle of a tile register read, each
  // time with an access in the first cycle after. Request credits given in
  // the first cycles after the reset must all be counted.
  // Covers: R5; slow responses outstanding across a core reset; R4 (reset).
  // ==========================================================================

  task automatic test_core_reset();
    logic [31:0] data;
    int          offset;
    fabric_fast();
    u_fabric.burst_period = 24;
    u_fabric.burst_width  = 8;
    set_irq_enable(1);
    run_base = random_base();
    same_hot(11'h0);
    program_run(0);
    wait_image(3000);
    wait_cycles(200 + u_fabric.random(100));

    // into a burst that has responses waiting
    offset = u_fabric.random(8);
    while (u_fabric.cycle % 24 != longint'(offset) || u_fabric.quiet())
      wait_cycles(1);
    $display("BENCH core reset in burst cycle %0d, %0d requests outstanding", offset, u_fabric.outstanding());
    rst_n = 0;
    wait_cycles(6);
    reg_read(ADDR_STATUS, data);
    if (!data[0])
      fail($sformatf("STATUS %08h does not show the core reset", data));
    reg_write(tile_address(2, REG_SEED), 32'h1234_5678, SLVERR);
    reg_read(tile_address(0, REG_REQUESTS), data, SLVERR);
    wait_cycles(10);

    // Three request credits, given in the first cycles after the reset,
    // and no more until the tiles show that they counted all three.
    fabric_fast();
    u_fabric.credits_initial   = 3;
    u_fabric.credit_hold_until = 64'h7fff_ffff_ffff;
    wait_axi_edge();
    rst_n = 1;
    read_after_core_reset(tile_address(2, REG_SEED), 32'h0, "SEED of tile 2 after core reset");
    expect_read(ADDR_IRQ_ENABLE, 32'h1, 32'h1, "IRQ_ENABLE kept through a core reset");
    if (u_fabric.discarded == 0)
      fail("no request was in flight at the core reset");
    program_run(0);
    wait_cycles(150);
    for (int t = 0; t < TILES; t++)
      if (u_fabric.expect_requests[t] != 3)
        fail($sformatf("tile %0d sent %0d requests on 3 credits", t, u_fabric.expect_requests[t]));
    u_fabric.credit_hold_until = 0;
    wait_image(3000);

    // slow responses outstanding across the reset
    fabric_slow();
    wait_cycles(400);
    $display("BENCH core reset with %0d requests outstanding", u_fabric.outstanding());
    if (u_fabric.outstanding() < 8)
      fail("too few requests outstanding before the second core reset");
    wait_cycles(1);
    u_fabric.discarded = 0;
    core_reset(16);
    read_after_core_reset(tile_address(6, REG_CTRL), 32'h0000_0800, "CTRL of tile 6 after core reset");
    if (u_fabric.discarded == 0)
      fail("no request was in flight at the second core reset");

    // rst_n alone at its minimum length across a tile register read
    fabric_fast();
    reset_sweep(1, 0);

    // clean run
    fabric_fast();
    run_seed = run_seed ^ 32'h5a5a_0001;
    program_run(0);
    wait_image(3000);
    wait_cycles(700);
    stop_run();
    check_counters(STALLS_SMALL);
  endtask

  // ==========================================================================
  // Test: AXI reset
  // s_axi_aresetn in each clk_axi cycle of a tile register read while the
  // tiles keep running, then a write cut between its address and data.
  // Covers: R4 (master in the other phase, across an AXI reset), R5.
  // ==========================================================================

  task automatic timed_read(input logic [11:0] address, output int cycles);
    logic [31:0] data;
    longint      start;
    start = u_fabric.cycle;
    reg_read(address, data);
    cycles = int'(u_fabric.cycle - start);
  endtask

  task automatic test_axi_reset();
    logic [31:0] data;
    int          response;
    int          length;
    int          tile;
    fabric_fast();
    set_irq_enable(1);
    run_base = random_base();
    same_hot(11'h0);
    program_run(3);
    wait_image(3000);
    timed_read(tile_address(1, REG_SEED), length);
    $display("BENCH tile register read takes %0d cycles", length);

    for (int offset = 0; offset <= length + 2; offset += 2) begin
      tile = offset % TILES;
      fork
        u_axi.read(tile_address(tile, REG_SEED), data, response);
        begin
          wait_cycles(offset);
          axi_reset(2);
        end
      join
      if (response == OKAY && data != run_seed)
        fail($sformatf("SEED of tile %0d read %08h across an AXI reset", tile, data));
      else if (response != OKAY && response != ABORTED)
        fail($sformatf("read across an AXI reset gave response %0d", response));

      // first cycle after the reset
      u_axi.read(tile_address(tile, REG_SEED), data, response);
      if (response != OKAY || data != run_seed)
        fail($sformatf("first read after an AXI reset: response %0d data %08h", response, data));
      expect_read(ADDR_IRQ_ENABLE, 32'h1, 32'h0, "IRQ_ENABLE after an AXI reset");
      if (irq)
        fail("irq high after an AXI reset");
      if (offset % 4 == 0)
        set_irq_enable(1);
    end

    // a write cut between its address and its data
    fork
      begin
        u_axi.write(ADDR_IRQ_ENABLE, 32'h1, 4'hf, 1, response);
      end
      begin
        wait_cycles(2);
        axi_reset(2);
      end
    join
    expect_read(ADDR_IRQ_ENABLE, 32'h1, 32'h0, "IRQ_ENABLE after a write cut by reset");

    stop_run();
    check_counters(STALLS_SMALL);
  endtask

  // ==========================================================================
  // Reset sweep
  // A reset at its minimum length in each cycle of a tile register read,
  // with the image pass under way, then an access in the first cycle after.
  // ==========================================================================

  task automatic reset_sweep(input bit core, input bit axi);
    logic [31:0] data;
    int          response;
    int          tile;
    int          length;
    timed_read(tile_address(0, REG_SEED), length);
    for (int offset = 0; offset <= length + 2; offset++) begin
      tile     = (offset * 3) % TILES;
      run_seed = run_seed + 32'h1111;
      if (!axi)
        set_irq_enable(1);
      program_run(0);
      wait_cycles(40 + u_fabric.random(40));
      fork
        u_axi.read(tile_address(tile, REG_SEED), data, response);
        begin
          wait_cycles(offset);
          fork
            if (core)
              core_reset(16);
            if (axi)
              axi_reset(2);
          join
        end
      join
      if (response == OKAY && data != run_seed && data != 0)
        fail($sformatf("SEED of tile %0d read %08h across a reset", tile, data));
      else if (response != OKAY && response != SLVERR && !(axi && response == ABORTED))
        fail($sformatf("read across a reset gave response %0d", response));
      read_after_core_reset(tile_address(tile, REG_SEED), 32'h0, "SEED after a core reset");
      expect_read(ADDR_IRQ_ENABLE, 32'h1, axi ? 32'h0 : 32'h1, "IRQ_ENABLE after a reset");
      if (offset % 2 == 1)
        wait_cycles(1);
    end
  endtask

  // ==========================================================================
  // Test: both resets
  // Both resets at their minimum lengths, from power-up and in each cycle of
  // a tile register read, then a clean run.
  // Covers: R4 and R5 (both resets together).
  // ==========================================================================

  task automatic test_both_resets();
    fabric_fast();
    run_base = random_base();
    same_hot(11'h0);
    reset_sweep(1, 1);

    // clean run
    set_irq_enable(1);
    run_seed = run_seed ^ 32'h0f0f_0f0f;
    program_run(0);
    wait_image(3000);
    wait_cycles(600);
    stop_run();
    check_counters(STALLS_SMALL);
  endtask

  // ==========================================================================
  // Test: registers
  // Register map, responses and channel orders, then a short run.
  // Covers: R4 (master in the other phase).
  // ==========================================================================

  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] seen;
    int          write_response;
    int          read_response;
    int          first;
    logic [11:0] unmapped [8];

    expect_read(ADDR_STATUS, 32'h0000_ff0d, 32'h0000_0004, "STATUS after reset");
    expect_read(ADDR_IRQ_ENABLE, 32'h1, 32'h0, "IRQ_ENABLE after reset");
    reg_write(ADDR_ID, 32'hffff_ffff);
    check_id();
    reg_write(ADDR_STATUS, 32'hffff_ffff);
    expect_read(ADDR_STATUS, 32'h0000_0001, 32'h0, "STATUS after a write");

    // misaligned and unmapped addresses
    unmapped = '{12'h00c, 12'h010, 12'h03c, 12'h080, 12'h0fc, 12'h300, 12'h7f0, 12'hffc};
    foreach (unmapped[i]) begin
      reg_read(unmapped[i], data, SLVERR);
      reg_write(unmapped[i], 32'h1, SLVERR);
    end
    for (int offset = 1; offset < 4; offset++) begin
      reg_read(ADDR_ID + 12'(offset), data, SLVERR);
      reg_read(tile_address(2, REG_SEED) + 12'(offset), data, SLVERR);
      reg_write(ADDR_IRQ_ENABLE + 12'(offset), 32'h1, SLVERR);
      reg_write(tile_address(4, REG_SEED) + 12'(offset), 32'hdead_beef, SLVERR);
    end
    expect_read(ADDR_IRQ_ENABLE, 32'h1, 32'h0, "IRQ_ENABLE after misaligned writes");
    expect_read(tile_address(4, REG_SEED), 32'hffff_ffff, 32'h0, "SEED after misaligned writes");

    // partial strobes
    reg_write(ADDR_IRQ_ENABLE, 32'h1, SLVERR, 4'h1);
    reg_write(ADDR_IRQ_ENABLE, 32'h1, SLVERR, 4'h0);
    reg_write(tile_address(3, REG_SEED), 32'hffff_ffff, SLVERR, 4'h7);
    reg_write(tile_address(3, REG_SEED), 32'hffff_ffff, SLVERR, 4'he);
    reg_write(broadcast_address(REG_SEED), 32'hffff_ffff, SLVERR, 4'hc);
    expect_read(ADDR_IRQ_ENABLE, 32'h1, 32'h0, "IRQ_ENABLE after partial strobes");
    expect_read(tile_address(3, REG_SEED), 32'hffff_ffff, 32'h0, "SEED after partial strobes");
    expect_read(tile_address(0, REG_SEED), 32'hffff_ffff, 32'h0, "SEED after a partial broadcast");

    // interrupt enable
    set_irq_enable(1);
    expect_read(ADDR_IRQ_ENABLE, 32'h1, 32'h1, "IRQ_ENABLE");
    set_irq_enable(0);
    expect_read(ADDR_IRQ_ENABLE, 32'h1, 32'h0, "IRQ_ENABLE");

    // broadcast window and tile windows
    reg_write(broadcast_address(REG_SEED), 32'hc0de_0042);
    for (int t = 0; t < TILES; t++)
      expect_read(tile_address(t, REG_SEED), 32'hffff_ffff, 32'hc0de_0042, "SEED after broadcast");
    for (int r = 0; r < 16; r += 5)
      reg_read(broadcast_address(4'(r)), data, SLVERR);
    reg_write(tile_address(5, REG_SEED), 32'h5eed_0005, OKAY, 4'hf, 1);
    reg_write(tile_address(6, REG_SEED), 32'h5eed_0006, OKAY, 4'hf, 2);
    for (int t = 4; t < 8; t++)
      expect_read(tile_address(t, REG_SEED), 32'hffff_ffff, (t == 5) ? 32'h5eed_0005 : (t == 6) ? 32'h5eed_0006
                  : 32'hc0de_0042, "SEED after tile writes");
    reg_write(tile_address(1, REG_BASE), 32'hffff_ffff);
    expect_read(tile_address(1, REG_BASE), 32'h03ff_ffff, 32'h03ff_ffff, "BASE");
    reg_write(tile_address(2, REG_HOT), 32'hffff_ffff);
    expect_read(tile_address(2, REG_HOT), 32'h0000_07ff, 32'h0000_07ff, "HOT");
    reg_write(tile_address(7, REG_CTRL), 32'h0000_0020);
    expect_read(tile_address(7, REG_CTRL), 32'h0000_0f37, 32'h0000_0820, "CTRL with PATTERN 2");
    reg_write(tile_address(7, REG_REQUESTS), 32'h0000_1234);
    expect_read(tile_address(7, REG_REQUESTS), 32'hffff_ffff, 32'h0, "REQUESTS after a write");

    // write and read waiting together: the write is served first
    u_axi.stall_percent = 40;
    u_axi.write_and_read(tile_address(1, REG_SEED), 32'hfeed_0001, tile_address(1, REG_SEED), write_response,
                         read_response, seen, first);
    if (write_response != OKAY || read_response != OKAY || seen != 32'hfeed_0001 || first == 2)
      fail($sformatf("write and read together: responses %0d %0d, read %08h, first %0d", write_response, read_response,
                     seen, first));
    u_axi.write_and_read(ADDR_IRQ_ENABLE, 32'h1, ADDR_IRQ_ENABLE, write_response, read_response, seen, first);
    u_fabric.irq_enable = 1;
    if (write_response != OKAY || read_response != OKAY || seen != 32'h1 || first == 2)
      fail($sformatf("IRQ_ENABLE write and read together: responses %0d %0d, read %08h, first %0d", write_response,
                     read_response, seen, first));
    u_axi.stall_percent = 0;

    // a short run with uneven stall of the master
    fabric_fast();
    run_base = random_base();
    same_hot(11'h0);
    program_run(3);
    wait_image(3000);
    u_axi.stall_percent = 60;
    expect_read(tile_address(0, REG_CTRL), 32'h0000_0137, 32'h0000_0130, "CTRL in a run");
    u_axi.stall_percent = 0;
    wait_cycles(500);
    stop_run();
    check_counters(STALLS_SMALL);
  endtask

  // ==========================================================================
  // Test: image hold
  // One mesh stop held back in the image pass, so the other tiles wait for
  // cfg_go and none may start random traffic early. A STOP in that state
  // first, then the same hold run through to random traffic, then a run in
  // another hot set with a zero SEED.
  // Covers: a mesh stop held back in the image pass; two hot sets (BASE
  // other than zero, as in every run).
  // ==========================================================================

  task automatic hold_one_stop(output int held);
    held                = u_fabric.random(TILES);
    u_fabric.hold_tile  = held;
    u_fabric.hold_until = u_fabric.cycle + 1000;
    program_run(0);
    wait_cycles(650);
    if (u_fabric.image_done_cycle >= 0)
      fail("image pass done while a mesh stop was held");
    expect_read(ADDR_STATUS, 32'h0000_0007, 32'h0, "STATUS with an image pass held");
    expect_read(tile_address(held, REG_CTRL), 32'h0000_0600, 32'h0000_0200, "CTRL of the held tile");
    expect_read(tile_address((held + 1) % TILES, REG_CTRL), 32'h0000_0600, 32'h0000_0400, "CTRL of a tile waiting");
  endtask

  task automatic test_image_hold();
    int held;
    fabric_fast();
    run_base = random_base();
    same_hot(11'h0);
    set_irq_enable(1);

    // STOP with one tile in its image pass and the others waiting
    hold_one_stop(held);
    stop_run();
    check_counters(0);

    // the hold released into random traffic
    run_seed = run_seed ^ 32'h0000_5a5a;
    hold_one_stop(held);
    wait_image(3000);
    wait_cycles(600);
    stop_run();
    check_counters(STALLS_SMALL);

    // another hot set
    fabric_fast();
    run_base = run_base ^ 26'h2aa_aaaa;
    run_seed = 32'h0;
    program_run(3);
    wait_image(3000);
    wait_cycles(600);
    stop_run();
    check_counters(STALLS_SMALL);
  endtask

  // ==========================================================================
  // Test: line sweep
  // Each tile on a hot line of its own, with the hot-line fabric, and every
  // line of the hot set taken in turn over a series of runs. Loads then read
  // the value before a store whose commit reaches the home first, on every
  // row of every home. Every response carries a fabric status, and the
  // counters, never cleared between the runs, are read once at the end,
  // past bit 13 of each tile's FABRIC and REQUESTS.
  // Covers: R6 (a check right behind a commit to its row) at every home.
  // ==========================================================================

  localparam int SWEEP_RUNS   = 32;
  localparam int SWEEP_CYCLES = 720;

  task automatic test_line_sweep();
    fabric_fast();
    u_fabric.ack_long_percent = 50;
    u_fabric.ack_long_min     = ACK_LATE;
    u_fabric.ack_long_max     = 20;
    u_fabric.skew_percent     = 80;
    u_fabric.load_max         = 3;
    u_fabric.long_exact       = 0;
    u_fabric.status_budget    = 32'h7fff_ffff;
    u_fabric.status_percent   = 100;
    watchdog                  = 90000;
    set_irq_enable(1);
    run_base = random_base();
    pattern  = 2;
    reg_write(broadcast_address(REG_BASE), {6'h0, run_base});
    u_fabric.clear_counts();
    reg_write(broadcast_address(REG_CTRL), CTRL_CLEAR | (32'(pattern) << 4));
    u_fabric.base    = run_base;
    u_fabric.pattern = pattern;

    // lines 8k to 8k+7 in run k, one for each home
    for (int k = 0; k < SWEEP_RUNS; k++) begin
      run_seed = run_seed + 32'h0001_0001;
      reg_write(broadcast_address(REG_SEED), run_seed);
      for (int t = 0; t < TILES; t++) begin
        run_hot[t] = 11'(8 * k + (t + k) % TILES);
        reg_write(tile_address(t, REG_HOT), {21'h0, run_hot[t]});
        u_fabric.hot[t] = run_hot[t];
      end
      u_fabric.seed = run_seed;
      u_fabric.begin_run();
      reg_write(broadcast_address(REG_CTRL), CTRL_START | (32'(pattern) << 4));
      wait_image(3000);
      wait_cycles(SWEEP_CYCLES);
      stop_and_idle();
    end

    check_counters(0);
    for (int t = 0; t < TILES; t++)
      if (u_fabric.expect_fabric[t] < 8192 || u_fabric.expect_requests[t] < 8192)
        fail($sformatf("tile %0d: %0d requests and %0d responses with status, below 8192", t,
                       u_fabric.expect_requests[t], u_fabric.expect_fabric[t]));
    $display("BENCH line sweep: %0d loads at exactly D, tile 0 FABRIC %0d", u_fabric.exact_skew, u_fabric.expect_fabric[0]);
  endtask

  // ==========================================================================
  // Test: acknowledge and load order
  // Every tile on one hot line. The mesh stops then hold every request and
  // credit, so the cluster is quiet, except those of one load tile, which is
  // given one request credit at a time. Where its next request is a load that
  // overlaps a held store of another tile, that store is acknowledged in the
  // cycle of the load at the pins, one cycle before it or two cycles before
  // it, and the load returns the bytes from before the store. The commit is
  // ordered ahead of the load's issue in the last two cases only (spec
  // Sections 4.1 and 6.1), so only those are counted as errors, and the first
  // one shows the commit's version as its issue version.
  // Covers: an acknowledge and a load request one cycle apart at the pins.
  // ==========================================================================

  localparam int ORDER_CREDITS = 64;

  int order_delay;
  int order_thread [WINDOW];

  // thread that takes a request credit given in the fabric's next cycle
  function automatic int order_taker();
    int thread;
    thread = order_thread[int'((u_fabric.cycle + 1) % WINDOW)];
    return (thread < 0) ? 0 : thread;
  endfunction

  // Quiet: no response placed, none delivered in the last QUIET_CYCLES, no
  // request in the last 16 cycles and, where drained is set, none waiting.
  task automatic wait_cluster_quiet(input bit drained);
    longint start;
    bit     busy;
    start = u_fabric.cycle;
    do begin
      wait_cycles(1);
      busy = 0;
      for (int t = 0; t < TILES; t++)
        busy |= u_fabric.scheduled[t] != 0 || u_fabric.cycle < u_fabric.last_delivery[t] + QUIET_CYCLES
                || u_fabric.cycle < u_fabric.last_arrival[t] + 16 || (drained && u_fabric.waiting[t].size() != 0);
    end while (busy && u_fabric.cycle < start + 4000);
    if (busy)
      fail("cluster not quiet after 4000 cycles");
  endtask

  // The load tile's requests are answered as they come, with no credit given
  // back, until it holds no credit and has nothing waiting.
  task automatic drain_directed(input int tile);
    longint start;
    start = u_fabric.cycle;
    while ((u_fabric.waiting[tile].size() != 0 || u_fabric.credits_tile[tile] != 0
            || u_fabric.cycle < u_fabric.last_arrival[tile] + 16) && u_fabric.cycle < start + 3000) begin
      if (u_fabric.waiting[tile].size() != 0 && u_fabric.rsp_free[tile] > 0)
        void'(u_fabric.perform_tagged(tile, u_fabric.waiting[tile][0].tag, -1, -1));
      wait_cycles(1);
    end
    if (u_fabric.waiting[tile].size() != 0 || u_fabric.credits_tile[tile] != 0)
      fail($sformatf("tile %0d still holds %0d request credits and %0d requests", tile, u_fabric.credits_tile[tile],
                     u_fabric.waiting[tile].size()));
  endtask

  task automatic test_ack_load_order();
    int          gaps [3];
    int          tile;
    int          line;
    int          home;
    int          trial;
    int          credits;
    int          thread;
    int          chunk;
    int          store_tile;
    int          store_tag;
    int          index;
    int          tag;
    int          gap;
    int          byte_index;
    bit          load;
    bit          found;
    bit          usable;
    longint      grant;
    longint      ack;
    longint      arrival;
    longint      start;
    logic [15:0] mask;
    logic [15:0] store_mask;
    logic [15:0] stale;
    logic [31:0] opening [16];
    logic [31:0] closing [16];
    logic [31:0] counted;
    logic [31:0] err0;
    logic [31:0] err1;

    fabric_fast();
    u_fabric.long_exact = 0;
    watchdog = u_fabric.cycle + 20000;
    set_irq_enable(1);
    run_base = random_base();
    line     = u_fabric.random(256);
    home     = line % TILES;
    tile     = u_fabric.random(TILES);
    same_hot(11'(line));
    program_run(2);
    wait_image(3000);
    wait_cycles(300);

    // every mesh stop holds its requests, the load tile's drained first
    u_fabric.directed_tile = tile;
    u_fabric.credit_grant  = 0;
    u_fabric.others_held   = 1;
    drain_directed(tile);
    wait_cluster_quiet(0);

    // Load one, zero and two cycles after the acknowledge. Any other request
    // that a credit brings is answered as usual.
    gaps        = '{1, 0, 2};
    order_delay = -1;
    for (int w = 0; w < WINDOW; w++)
      order_thread[w] = -1;
    trial   = 0;
    credits = 0;
    while (trial < 3 && credits < ORDER_CREDITS) begin
      credits++;
      gap    = gaps[trial];
      thread = order_taker();
      found  = order_delay > 0 && u_fabric.next_request(tile, thread, load, chunk, mask) && load
               && u_fabric.find_held_store(tile, line, chunk, mask, store_tile, store_tag, store_mask);
      if (found) begin
        read_home(home, opening);
        while (order_taker() != thread)
          wait_cycles(1);
      end
      if (u_fabric.credit_due[tile].size() == 0 || u_fabric.credit_due[tile][0] > u_fabric.cycle + 1) begin
        fail($sformatf("no request credit of tile %0d to give", tile));
        break;
      end

      // acknowledge and credit placed in one step
      grant = u_fabric.cycle + 1;
      ack   = grant + longint'(order_delay - gap);
      if (found)
        found = u_fabric.perform_tagged(store_tile, store_tag, ack, -1);
      u_fabric.credit_grant = 1;
      start = u_fabric.cycle;
      do
        wait_cycles(1);
      while (u_fabric.last_arrival[tile] < grant && u_fabric.cycle < start + 24);
      index = u_fabric.waiting[tile].size() - 1;
      if (u_fabric.grant_cycle != grant || index < 0 || u_fabric.waiting[tile][index].arrival < grant) begin
        fail($sformatf("credit to tile %0d at cycle %0d brought no request", tile, grant));
        break;
      end
      tag                              = u_fabric.waiting[tile][index].tag;
      arrival                          = u_fabric.waiting[tile][index].arrival;
      order_thread[int'(grant % WINDOW)] = u_fabric.waiting[tile][index].thread;
      if (order_delay < 0)
        order_delay = int'(arrival - grant);

      // the request as predicted, at the predicted cycle
      stale  = u_fabric.changed_bytes(line, chunk, store_mask & u_fabric.waiting[tile][index].mask);
      usable = found && u_fabric.waiting[tile][index].load && u_fabric.waiting[tile][index].chunk == chunk
               && arrival == ack + gap && stale != '0;
      while (u_fabric.rsp_free[tile] == 0)
        wait_cycles(1);
      if (usable)
        usable = u_fabric.perform_stale(tile, tag, stale, gap != 0);
      else if (!u_fabric.perform_tagged(tile, tag, -1, -1))
        fail($sformatf("request of tile %0d tag %0d could not be answered", tile, tag));
      wait_cluster_quiet(0);
      if (!usable)
        continue;

      // The home's count of this one check, with ERRORS read first because
      // the status pin check of the fabric fails every cycle from 120 cycles
      // after a missed error.
      reg_read(tile_address(home, REG_ERRORS), counted);
      $display("BENCH ack_load_order: acknowledge of tile %0d at cycle %0d, load of tile %0d at cycle %0d, stale bytes %04h, home %0d ERRORS +%0d",
               store_tile, ack, tile, arrival, stale, home, counted - opening[REG_ERRORS]);
      if (counted - opening[REG_ERRORS] != 32'(gap != 0))
        fail($sformatf("acknowledge in cycle a, load in cycle a + %0d with the bytes from before the store: home %0d ERRORS +%0d, expected +%0d",
                       gap, home, counted - opening[REG_ERRORS], gap != 0));
      read_home(home, closing);
      if (closing[REG_CHECKS] - opening[REG_CHECKS] != 1 || closing[REG_COMMITS] - opening[REG_COMMITS] != 1
          || closing[REG_UNVERIF] != opening[REG_UNVERIF])
        fail($sformatf("acknowledge in cycle a, load in cycle a + %0d: home %0d CHECKS +%0d COMMITS +%0d UNVERIF +%0d, expected +1 +1 +0",
                       gap, home, closing[REG_CHECKS] - opening[REG_CHECKS], closing[REG_COMMITS] - opening[REG_COMMITS],
                       closing[REG_UNVERIF] - opening[REG_UNVERIF]));

      // The first error of the home must show the commit's version as the
      // load's issue version.
      err0 = closing[REG_ERR0];
      err1 = closing[REG_ERR1];
      byte_index = int'(err0[11:8]);
      if (gap == 1 && closing[REG_ERRORS] != opening[REG_ERRORS]) begin
        if ({err0[31], err0[26:12]} != {1'b1, u_fabric.first_fixed[home][26:12]}
            || err0[7:0] != u_fabric.first_loaded[home][byte_index] || err1[31:24] != u_fabric.first_last[home][byte_index]
            || err1[15:8] != u_fabric.first_prev[home][byte_index])
          fail($sformatf("home %0d ERR0 %08h ERR1 %08h, expected %08h with last value %02h and previous value %02h", home,
                         err0, err1, u_fabric.first_fixed[home], u_fabric.first_last[home][byte_index],
                         u_fabric.first_prev[home][byte_index]));
        if (err1[7:0] != err1[23:16])
          fail($sformatf("home %0d ERR1 %08h: issue version %02h, expected the commit's version %02h", home, err1,
                         err1[7:0], err1[23:16]));
      end
      trial++;
    end
    if (trial < 3)
      fail($sformatf("%0d of 3 loads of tile %0d placed after %0d credits", trial, tile, credits));

    // Everything held is answered with no credit given back, so that every
    // tile idles within its run and the counters can be read.
    u_fabric.others_held       = 0;
    u_fabric.directed_tile     = -1;
    u_fabric.credit_hold_until = 64'h7fff_ffff_ffff;
    wait_cluster_quiet(1);
    check_counters(0);
    stop_and_idle();
    u_fabric.credit_hold_until = 0;
    $display("BENCH ack_load_order: %0d credits to tile %0d, request %0d cycles after its credit", credits, tile,
             order_delay);
  endtask

  // ==========================================================================
  // Test: single start
  // A run of every tile, a broadcast STOP, a new BASE and a START to tile 3
  // alone. done falls at the STOP (interface specification Section 5.3), so
  // tile 3 stores its image over the new hot set and then waits, while the
  // other homes still hold the rows of the old one. A broadcast START then
  // starts the other tiles and is ignored by tile 3, which goes on once every
  // image is stored. A STOP to one tile in the random phase leaves the others
  // running (Section 5.4).
  // Covers: the image barrier after a STOP; START and STOP to one tile.
  // ==========================================================================

  localparam int SINGLE_TILE  = 3;
  localparam int STOPPED_TILE = 5;
  localparam int SINGLE_WAIT  = 600;

  // a bit for each tile whose CTRL reads value under mask
  task automatic ctrl_tiles(input logic [31:0] mask, input logic [31:0] value, output logic [7:0] tiles);
    logic [31:0] data;
    for (int t = 0; t < TILES; t++) begin
      reg_read(tile_address(t, REG_CTRL), data);
      tiles[t] = (data & mask) == (value & mask);
    end
  endtask

  task automatic test_single_start();
    logic [7:0] tiles;
    int         requests [TILES];
    int         sent;
    longint     start;

    fabric_fast();
    watchdog = u_fabric.cycle + 20000;
    set_irq_enable(1);

    // a run of every tile
    run_base = random_base();
    pattern  = 0;
    same_hot(11'h0);
    reg_write(broadcast_address(REG_SEED), run_seed);
    reg_write(broadcast_address(REG_BASE), {6'h0, run_base});
    reg_write(broadcast_address(REG_HOT), 32'h0);
    u_fabric.clear_counts();
    reg_write(broadcast_address(REG_CTRL), CTRL_CLEAR | (32'(pattern) << 4));
    u_fabric.seed    = run_seed;
    u_fabric.base    = run_base;
    u_fabric.pattern = pattern;
    for (int t = 0; t < TILES; t++)
      u_fabric.hot[t] = run_hot[t];
    u_fabric.begin_run();
    reg_write(broadcast_address(REG_CTRL), CTRL_START | (32'(pattern) << 4));
    wait_image(3000);
    wait_cycles(800);
    stop_run();

    // done falls at the STOP
    ctrl_tiles(32'h0000_0400, 32'h0000_0400, tiles);
    if (tiles != '0)
      fail($sformatf("done still set after STOP on tiles %02h", tiles));
    expect_read(ADDR_STATUS, 32'h0000_0002, 32'h0, "STATUS after STOP");
    u_fabric.clear_done();

    // another hot set, then START to one tile
    run_base = run_base ^ 26'h155_5555;
    reg_write(broadcast_address(REG_BASE), {6'h0, run_base});
    u_fabric.move_region(run_base);
    sent = u_fabric.expect_requests[SINGLE_TILE];
    u_fabric.begin_tile_run(SINGLE_TILE);
    reg_write(tile_address(SINGLE_TILE, REG_CTRL), CTRL_START | (32'(pattern) << 4));
    start = u_fabric.cycle;
    while (u_fabric.image_acks[SINGLE_TILE] < 128 && u_fabric.cycle < start + 3000)
      wait_cycles(4);
    if (u_fabric.image_acks[SINGLE_TILE] < 128)
      fail($sformatf("tile %0d started alone: %0d image stores acknowledged", SINGLE_TILE,
                     u_fabric.image_acks[SINGLE_TILE]));
    wait_cycles(SINGLE_WAIT);

    // the tile waits for the others, and no home has checked a load
    sent = u_fabric.expect_requests[SINGLE_TILE] - sent;
    $display("BENCH single start: tile %0d sent %0d requests in the %0d cycles after its START", SINGLE_TILE, sent,
             u_fabric.cycle - start);
    if (sent != 128)
      fail($sformatf("tile %0d started alone sent %0d requests, expected its 128 image stores", SINGLE_TILE, sent));
    expect_read(tile_address(SINGLE_TILE, REG_CTRL), 32'h0000_0700, 32'h0000_0500, "CTRL of the tile started alone");
    ctrl_tiles(32'h0000_0500, 32'h0, tiles);
    if (tiles != ~8'(1 << SINGLE_TILE))
      fail($sformatf("tiles %02h neither running nor done while tile %0d waits", tiles, SINGLE_TILE));
    expect_read(ADDR_STATUS, 32'h0000_ff0a, 32'h0, "STATUS while one tile waits");
    if (status != '0)
      fail($sformatf("status pins %02h while one tile waits", status));

    // the others started by a broadcast START, which the waiting tile ignores
    sent = u_fabric.expect_requests[SINGLE_TILE];
    for (int t = 0; t < TILES; t++)
      if (t != SINGLE_TILE)
        u_fabric.begin_tile_run(t);
    reg_write(broadcast_address(REG_CTRL), CTRL_START | (32'(pattern) << 4));
    wait_image(3000);
    wait_cycles(300);
    if (u_fabric.expect_requests[SINGLE_TILE] - sent < 40)
      fail($sformatf("tile %0d sent %0d random requests after every image was stored", SINGLE_TILE,
                     u_fabric.expect_requests[SINGLE_TILE] - sent));

    // a STOP to one tile in the random phase
    for (int t = 0; t < TILES; t++)
      requests[t] = u_fabric.expect_requests[t];
    reg_write(tile_address(STOPPED_TILE, REG_CTRL), CTRL_STOP | (32'(pattern) << 4));
    u_fabric.note_tile_stop(STOPPED_TILE);
    wait_cycles(300);
    for (int t = 0; t < TILES; t++)
      if (t != STOPPED_TILE && u_fabric.expect_requests[t] - requests[t] < 40)
        fail($sformatf("tile %0d sent %0d requests in 300 cycles after a STOP to tile %0d", t,
                       u_fabric.expect_requests[t] - requests[t], STOPPED_TILE));
    expect_read(tile_address(STOPPED_TILE, REG_CTRL), 32'h0000_0d00, 32'h0000_0800, "CTRL of a tile stopped alone");
    ctrl_tiles(32'h0000_0500, 32'h0000_0500, tiles);
    if (tiles != ~8'(1 << STOPPED_TILE))
      fail($sformatf("tiles %02h running and done while tile %0d is stopped", tiles, STOPPED_TILE));

    stop_run();
    u_fabric.clear_done();
    check_counters(STALLS_SMALL);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    rst_n         = 0;
    s_axi_aresetn = 0;
    scan_en       = 0;
    scan_in       = '0;
    scan_state    = 16'hace1;
    axi_phase     = 0;
    errors        = 0;
    pattern       = 0;
    watchdog      = 30000;
    error_limit   = 8;
    forwarding    = 0;
    align         = 0;
    seed          = 1;
    for (int t = 0; t < TILES; t++)
      run_hot[t] = '0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_errors=%d", error_limit));
    void'($value$plusargs("forwarding=%d", forwarding));

    // Several tests, separated by commas, run one after the other.
    begin
      int first;
      first = 0;
      for (int i = 0; i <= test_name.len(); i++)
        if (i == test_name.len() || test_name[i] == ",") begin
          tests.push_back(test_name.substr(first, i - 1));
          first = i + 1;
        end
    end

    // Runs alternate the phase of the AXI clock against the reset release.
    case (tests[0])
      "hot_line", "faults", "axi_reset", "registers": align = 1;
      default:                                        align = 0;
    endcase
    void'($value$plusargs("align=%d", align));

    // Seeded once every unit has run its own initial block
    @(posedge control_strobe);
    u_fabric.set_seed(seed * 7919 + longint'(tests[0].len()));
    u_axi.seed_state = 64'h1234_5678_9abc_def1 ^ longint'(seed);
    run_seed = 32'(u_fabric.random(32'h7fff_ffff));
    $display("BENCH %s: seed %0d, AXI clock phase %0d, SEED %08h", test_name, seed, align, run_seed);

    // both resets at their minimum lengths straight from power-up
    if (tests[0] == "both_resets")
      power_up(16, 2);
    else
      power_up(20, 3);
    check_id();

    foreach (tests[i]) begin
      current_test = tests[i];

      // a later test starts from both resets, as after power-up
      if (i > 0) begin
        wait_axi_edge();
        rst_n               = 0;
        s_axi_aresetn       = 0;
        u_fabric.irq_enable = 0;
        power_up(20, 3);
      end

      case (current_test)
        "workload":       test_workload();
        "hot_line",
        "same_chunk":     test_hot_line();
        "hot_home":       test_hot_home();
        "faults":         test_faults();
        "core_reset":     test_core_reset();
        "axi_reset":      test_axi_reset();
        "both_resets":    test_both_resets();
        "registers":      test_registers();
        "image_hold":     test_image_hold();
        "line_sweep":     test_line_sweep();
        "ack_load_order": test_ack_load_order();
        "single_start":   test_single_start();
        default:          fail($sformatf("no test named %s", current_test));
      endcase
    end
    conclude();
  end

endmodule
