// ============================================================================
// cta_cluster.sv
// Agent cluster top level with eight tiles
// ============================================================================

module cta_cluster
  import cta_pkg::*;
(
  input  logic          clk,
  input  logic          axi_phase,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out,
  output logic [7:0]    status,
  output logic          irq,

  input  logic          s_axi_aresetn,
  input  logic          s_axi_awvalid,
  output logic          s_axi_awready,
  input  logic [11:0]   s_axi_awaddr,
  input  logic          s_axi_wvalid,
  output logic          s_axi_wready,
  input  logic [31:0]   s_axi_wdata,
  input  logic [3:0]    s_axi_wstrb,
  output logic          s_axi_bvalid,
  input  logic          s_axi_bready,
  output logic [1:0]    s_axi_bresp,
  input  logic          s_axi_arvalid,
  output logic          s_axi_arready,
  input  logic [11:0]   s_axi_araddr,
  output logic          s_axi_rvalid,
  input  logic          s_axi_rready,
  output logic [31:0]   s_axi_rdata,
  output logic [1:0]    s_axi_rresp,
  output logic          ms0_req_valid,
  output logic [191:0]  ms0_req_data,
  input  logic          ms0_req_credit,
  input  logic          ms0_rsp_valid,
  input  logic [143:0]  ms0_rsp_data,
  output logic          ms0_rsp_credit,

  output logic          ms1_req_valid,
  output logic [191:0]  ms1_req_data,
  input  logic          ms1_req_credit,
  input  logic          ms1_rsp_valid,
  input  logic [143:0]  ms1_rsp_data,
  output logic          ms1_rsp_credit,

  output logic          ms2_req_valid,
  output logic [191:0]  ms2_req_data,
  input  logic          ms2_req_credit,
  input  logic          ms2_rsp_valid,
  input  logic [143:0]  ms2_rsp_data,
  output logic          ms2_rsp_credit,

  output logic          ms3_req_valid,
  output logic [191:0]  ms3_req_data,
  input  logic          ms3_req_credit,
  input  logic          ms3_rsp_valid,
  input  logic [143:0]  ms3_rsp_data,
  output logic          ms3_rsp_credit,

  output logic          ms4_req_valid,
  output logic [191:0]  ms4_req_data,
  input  logic          ms4_req_credit,
  input  logic          ms4_rsp_valid,
  input  logic [143:0]  ms4_rsp_data,
  output logic          ms4_rsp_credit,

  output logic          ms5_req_valid,
  output logic [191:0]  ms5_req_data,
  input  logic          ms5_req_credit,
  input  logic          ms5_rsp_valid,
  input  logic [143:0]  ms5_rsp_data,
  output logic          ms5_rsp_credit,

  output logic          ms6_req_valid,
  output logic [191:0]  ms6_req_data,
  input  logic          ms6_req_credit,
  input  logic          ms6_rsp_valid,
  input  logic [143:0]  ms6_rsp_data,
  output logic          ms6_rsp_credit,

  output logic          ms7_req_valid,
  output logic [191:0]  ms7_req_data,
  input  logic          ms7_req_credit,
  input  logic          ms7_rsp_valid,
  input  logic [143:0]  ms7_rsp_data,
  output logic          ms7_rsp_credit
);

  // ---------------------------------------------------------------------------
  // Clock and reset
  // ---------------------------------------------------------------------------

  logic clk_axi;
  logic core_rst_n;
  logic core_in_reset;

  cta_clk_div u_clk_div (
    .clk       (clk),
    .axi_phase (axi_phase),
    .scan_en   (scan_en),
    .clk_axi   (clk_axi)
  );

  cta_reset u_reset (
    .clk           (clk),
    .rst_n         (rst_n),
    .core_rst_n    (core_rst_n),
    .core_in_reset (core_in_reset)
  );

  // ---------------------------------------------------------------------------
  // Registers and configuration net
  // ---------------------------------------------------------------------------

  logic                access_request;
  logic                access_write;
  logic                access_broadcast;
  logic [2:0]          access_tile;
  logic [3:0]          access_register;
  logic [31:0]         access_wdata;
  logic                access_done;
  logic [31:0]         access_rdata;
  logic                irq_enable;
  logic [TILES-1:0]    tile_idle;
  logic [TILES-1:0]    tile_error;

  logic                cfg_valid;
  logic                cfg_write;
  logic                cfg_bcast;
  logic [2:0]          cfg_tile;
  logic [3:0]          cfg_addr;
  logic [31:0]         cfg_wdata;
  logic [32*TILES-1:0] cfg_rdata;
  logic                cfg_go;
  logic [TILES-1:0]    sts_done;
  logic [TILES-1:0]    sts_error;
  logic [TILES-1:0]    sts_idle;

  cta_regs u_regs (
    .clk_axi          (clk_axi),
    .s_axi_aresetn    (s_axi_aresetn),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awready    (s_axi_awready),
    .s_axi_awaddr     (s_axi_awaddr),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wready     (s_axi_wready),
    .s_axi_wdata      (s_axi_wdata),
    .s_axi_wstrb      (s_axi_wstrb),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (s_axi_bready),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (s_axi_arready),
    .s_axi_araddr     (s_axi_araddr),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (s_axi_rready),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp),
    .core_in_reset    (core_in_reset),
    .access_request   (access_request),
    .access_write     (access_write),
    .access_broadcast (access_broadcast),
    .access_tile      (access_tile),
    .access_register  (access_register),
    .access_wdata     (access_wdata),
    .access_done      (access_done),
    .access_rdata     (access_rdata),
    .cfg_go           (cfg_go),
    .tile_idle        (tile_idle),
    .tile_error       (tile_error),
    .irq_enable       (irq_enable)
  );

  cta_cfg_net u_cfg_net (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .access_request   (access_request),
    .access_write     (access_write),
    .access_broadcast (access_broadcast),
    .access_tile      (access_tile),
    .access_register  (access_register),
    .access_wdata     (access_wdata),
    .access_done      (access_done),
    .access_rdata     (access_rdata),
    .irq_enable       (irq_enable),
    .cfg_valid        (cfg_valid),
    .cfg_write        (cfg_write),
    .cfg_bcast        (cfg_bcast),
    .cfg_tile         (cfg_tile),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_rdata        (cfg_rdata),
    .cfg_go           (cfg_go),
    .sts_done         (sts_done),
    .sts_error        (sts_error),
    .sts_idle         (sts_idle),
    .tile_idle        (tile_idle),
    .tile_error       (tile_error),
    .status           (status),
    .irq              (irq)
  );

  // ---------------------------------------------------------------------------
  // Crossbar
  // ---------------------------------------------------------------------------

  logic [TILES-1:0]       evt_rsp_valid;
  logic [TILES-1:0]       evt_rsp_check;
  logic [3*TILES-1:0]     evt_rsp_home;
  logic [TILES-1:0]       evt_req_valid;
  logic [3*TILES-1:0]     evt_req_home;
  logic [TILES-1:0]       grant_valid;
  logic [3*TILES-1:0]     grant_home;
  logic [TILES-1:0]       rec_out_valid;
  logic [REC_W*TILES-1:0] rec_out_data;
  logic [TILES-1:0]       rec_in_valid;
  logic [REC_W*TILES-1:0] rec_in_data;
  logic [TILES-1:0]       rec_credit;

  cta_xbar u_xbar (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .evt_rsp_valid (evt_rsp_valid),
    .evt_rsp_check (evt_rsp_check),
    .evt_rsp_home  (evt_rsp_home),
    .evt_req_valid (evt_req_valid),
    .evt_req_home  (evt_req_home),
    .grant_valid   (grant_valid),
    .grant_home    (grant_home),
    .rec_out_valid (rec_out_valid),
    .rec_out_data  (rec_out_data),
    .rec_in_valid  (rec_in_valid),
    .rec_in_data   (rec_in_data),
    .rec_credit    (rec_credit)
  );

  // ---------------------------------------------------------------------------
  // Tiles
  // ---------------------------------------------------------------------------

  // Chain 2t runs through tile chains 0 and 1, chain 2t+1 through 2 and 3.
  logic [3:0] tile0_scan_out;
  logic [3:0] tile1_scan_out;
  logic [3:0] tile2_scan_out;
  logic [3:0] tile3_scan_out;
  logic [3:0] tile4_scan_out;
  logic [3:0] tile5_scan_out;
  logic [3:0] tile6_scan_out;
  logic [3:0] tile7_scan_out;

  cta_tile u_tile0 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .tile_id       (3'd0),
    .scan_en       (scan_en),
    .scan_in       ({tile0_scan_out[2], scan_in[1], tile0_scan_out[0], scan_in[0]}),
    .scan_out      (tile0_scan_out),
    .ms_req_valid  (ms0_req_valid),
    .ms_req_data   (ms0_req_data),
    .ms_req_credit (ms0_req_credit),
    .ms_rsp_valid  (ms0_rsp_valid),
    .ms_rsp_data   (ms0_rsp_data),
    .ms_rsp_credit (ms0_rsp_credit),
    .evt_rsp_valid (evt_rsp_valid[0]),
    .evt_rsp_check (evt_rsp_check[0]),
    .evt_rsp_home  (evt_rsp_home[2:0]),
    .evt_req_valid (evt_req_valid[0]),
    .evt_req_home  (evt_req_home[2:0]),
    .grant_valid   (grant_valid[0]),
    .grant_home    (grant_home[2:0]),
    .rec_out_valid (rec_out_valid[0]),
    .rec_out_data  (rec_out_data[169:0]),
    .rec_in_valid  (rec_in_valid[0]),
    .rec_in_data   (rec_in_data[169:0]),
    .rec_credit    (rec_credit[0]),
    .cfg_valid     (cfg_valid),
    .cfg_write     (cfg_write),
    .cfg_bcast     (cfg_bcast),
    .cfg_tile      (cfg_tile),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_rdata     (cfg_rdata[31:0]),
    .cfg_go        (cfg_go),
    .sts_done      (sts_done[0]),
    .sts_error     (sts_error[0]),
    .sts_idle      (sts_idle[0])
  );

  cta_tile u_tile1 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .tile_id       (3'd1),
    .scan_en       (scan_en),
    .scan_in       ({tile1_scan_out[2], scan_in[3], tile1_scan_out[0], scan_in[2]}),
    .scan_out      (tile1_scan_out),
    .ms_req_valid  (ms1_req_valid),
    .ms_req_data   (ms1_req_data),
    .ms_req_credit (ms1_req_credit),
    .ms_rsp_valid  (ms1_rsp_valid),
    .ms_rsp_data   (ms1_rsp_data),
    .ms_rsp_credit (ms1_rsp_credit),
    .evt_rsp_valid (evt_rsp_valid[1]),
    .evt_rsp_check (evt_rsp_check[1]),
    .evt_rsp_home  (evt_rsp_home[5:3]),
    .evt_req_valid (evt_req_valid[1]),
    .evt_req_home  (evt_req_home[5:3]),
    .grant_valid   (grant_valid[1]),
    .grant_home    (grant_home[5:3]),
    .rec_out_valid (rec_out_valid[1]),
    .rec_out_data  (rec_out_data[339:170]),
    .rec_in_valid  (rec_in_valid[1]),
    .rec_in_data   (rec_in_data[339:170]),
    .rec_credit    (rec_credit[1]),
    .cfg_valid     (cfg_valid),
    .cfg_write     (cfg_write),
    .cfg_bcast     (cfg_bcast),
    .cfg_tile      (cfg_tile),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_rdata     (cfg_rdata[63:32]),
    .cfg_go        (cfg_go),
    .sts_done      (sts_done[1]),
    .sts_error     (sts_error[1]),
    .sts_idle      (sts_idle[1])
  );

  cta_tile u_tile2 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .tile_id       (3'd2),
    .scan_en       (scan_en),
    .scan_in       ({tile2_scan_out[2], scan_in[5], tile2_scan_out[0], scan_in[4]}),
    .scan_out      (tile2_scan_out),
    .ms_req_valid  (ms2_req_valid),
    .ms_req_data   (ms2_req_data),
    .ms_req_credit (ms2_req_credit),
    .ms_rsp_valid  (ms2_rsp_valid),
    .ms_rsp_data   (ms2_rsp_data),
    .ms_rsp_credit (ms2_rsp_credit),
    .evt_rsp_valid (evt_rsp_valid[2]),
    .evt_rsp_check (evt_rsp_check[2]),
    .evt_rsp_home  (evt_rsp_home[8:6]),
    .evt_req_valid (evt_req_valid[2]),
    .evt_req_home  (evt_req_home[8:6]),
    .grant_valid   (grant_valid[2]),
    .grant_home    (grant_home[8:6]),
    .rec_out_valid (rec_out_valid[2]),
    .rec_out_data  (rec_out_data[509:340]),
    .rec_in_valid  (rec_in_valid[2]),
    .rec_in_data   (rec_in_data[509:340]),
    .rec_credit    (rec_credit[2]),
    .cfg_valid     (cfg_valid),
    .cfg_write     (cfg_write),
    .cfg_bcast     (cfg_bcast),
    .cfg_tile      (cfg_tile),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_rdata     (cfg_rdata[95:64]),
    .cfg_go        (cfg_go),
    .sts_done      (sts_done[2]),
    .sts_error     (sts_error[2]),
    .sts_idle      (sts_idle[2])
  );

  cta_tile u_tile3 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .tile_id       (3'd3),
    .scan_en       (scan_en),
    .scan_in       ({tile3_scan_out[2], scan_in[7], tile3_scan_out[0], scan_in[6]}),
    .scan_out      (tile3_scan_out),
    .ms_req_valid  (ms3_req_valid),
    .ms_req_data   (ms3_req_data),
    .ms_req_credit (ms3_req_credit),
    .ms_rsp_valid  (ms3_rsp_valid),
    .ms_rsp_data   (ms3_rsp_data),
    .ms_rsp_credit (ms3_rsp_credit),
    .evt_rsp_valid (evt_rsp_valid[3]),
    .evt_rsp_check (evt_rsp_check[3]),
    .evt_rsp_home  (evt_rsp_home[11:9]),
    .evt_req_valid (evt_req_valid[3]),
    .evt_req_home  (evt_req_home[11:9]),
    .grant_valid   (grant_valid[3]),
    .grant_home    (grant_home[11:9]),
    .rec_out_valid (rec_out_valid[3]),
    .rec_out_data  (rec_out_data[679:510]),
    .rec_in_valid  (rec_in_valid[3]),
    .rec_in_data   (rec_in_data[679:510]),
    .rec_credit    (rec_credit[3]),
    .cfg_valid     (cfg_valid),
    .cfg_write     (cfg_write),
    .cfg_bcast     (cfg_bcast),
    .cfg_tile      (cfg_tile),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_rdata     (cfg_rdata[127:96]),
    .cfg_go        (cfg_go),
    .sts_done      (sts_done[3]),
    .sts_error     (sts_error[3]),
    .sts_idle      (sts_idle[3])
  );

  cta_tile u_tile4 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .tile_id       (3'd4),
    .scan_en       (scan_en),
    .scan_in       ({tile4_scan_out[2], scan_in[9], tile4_scan_out[0], scan_in[8]}),
    .scan_out      (tile4_scan_out),
    .ms_req_valid  (ms4_req_valid),
    .ms_req_data   (ms4_req_data),
    .ms_req_credit (ms4_req_credit),
    .ms_rsp_valid  (ms4_rsp_valid),
    .ms_rsp_data   (ms4_rsp_data),
    .ms_rsp_credit (ms4_rsp_credit),
    .evt_rsp_valid (evt_rsp_valid[4]),
    .evt_rsp_check (evt_rsp_check[4]),
    .evt_rsp_home  (evt_rsp_home[14:12]),
    .evt_req_valid (evt_req_valid[4]),
    .evt_req_home  (evt_req_home[14:12]),
    .grant_valid   (grant_valid[4]),
    .grant_home    (grant_home[14:12]),
    .rec_out_valid (rec_out_valid[4]),
    .rec_out_data  (rec_out_data[849:680]),
    .rec_in_valid  (rec_in_valid[4]),
    .rec_in_data   (rec_in_data[849:680]),
    .rec_credit    (rec_credit[4]),
    .cfg_valid     (cfg_valid),
    .cfg_write     (cfg_write),
    .cfg_bcast     (cfg_bcast),
    .cfg_tile      (cfg_tile),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_rdata     (cfg_rdata[159:128]),
    .cfg_go        (cfg_go),
    .sts_done      (sts_done[4]),
    .sts_error     (sts_error[4]),
    .sts_idle      (sts_idle[4])
  );

  cta_tile u_tile5 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .tile_id       (3'd5),
    .scan_en       (scan_en),
    .scan_in       ({tile5_scan_out[2], scan_in[11], tile5_scan_out[0], scan_in[10]}),
    .scan_out      (tile5_scan_out),
    .ms_req_valid  (ms5_req_valid),
    .ms_req_data   (ms5_req_data),
    .ms_req_credit (ms5_req_credit),
    .ms_rsp_valid  (ms5_rsp_valid),
    .ms_rsp_data   (ms5_rsp_data),
    .ms_rsp_credit (ms5_rsp_credit),
    .evt_rsp_valid (evt_rsp_valid[5]),
    .evt_rsp_check (evt_rsp_check[5]),
    .evt_rsp_home  (evt_rsp_home[17:15]),
    .evt_req_valid (evt_req_valid[5]),
    .evt_req_home  (evt_req_home[17:15]),
    .grant_valid   (grant_valid[5]),
    .grant_home    (grant_home[17:15]),
    .rec_out_valid (rec_out_valid[5]),
    .rec_out_data  (rec_out_data[1019:850]),
    .rec_in_valid  (rec_in_valid[5]),
    .rec_in_data   (rec_in_data[1019:850]),
    .rec_credit    (rec_credit[5]),
    .cfg_valid     (cfg_valid),
    .cfg_write     (cfg_write),
    .cfg_bcast     (cfg_bcast),
    .cfg_tile      (cfg_tile),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_rdata     (cfg_rdata[191:160]),
    .cfg_go        (cfg_go),
    .sts_done      (sts_done[5]),
    .sts_error     (sts_error[5]),
    .sts_idle      (sts_idle[5])
  );

  cta_tile u_tile6 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .tile_id       (3'd6),
    .scan_en       (scan_en),
    .scan_in       ({tile6_scan_out[2], scan_in[13], tile6_scan_out[0], scan_in[12]}),
    .scan_out      (tile6_scan_out),
    .ms_req_valid  (ms6_req_valid),
    .ms_req_data   (ms6_req_data),
    .ms_req_credit (ms6_req_credit),
    .ms_rsp_valid  (ms6_rsp_valid),
    .ms_rsp_data   (ms6_rsp_data),
    .ms_rsp_credit (ms6_rsp_credit),
    .evt_rsp_valid (evt_rsp_valid[6]),
    .evt_rsp_check (evt_rsp_check[6]),
    .evt_rsp_home  (evt_rsp_home[20:18]),
    .evt_req_valid (evt_req_valid[6]),
    .evt_req_home  (evt_req_home[20:18]),
    .grant_valid   (grant_valid[6]),
    .grant_home    (grant_home[20:18]),
    .rec_out_valid (rec_out_valid[6]),
    .rec_out_data  (rec_out_data[1189:1020]),
    .rec_in_valid  (rec_in_valid[6]),
    .rec_in_data   (rec_in_data[1189:1020]),
    .rec_credit    (rec_credit[6]),
    .cfg_valid     (cfg_valid),
    .cfg_write     (cfg_write),
    .cfg_bcast     (cfg_bcast),
    .cfg_tile      (cfg_tile),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_rdata     (cfg_rdata[223:192]),
    .cfg_go        (cfg_go),
    .sts_done      (sts_done[6]),
    .sts_error     (sts_error[6]),
    .sts_idle      (sts_idle[6])
  );

  cta_tile u_tile7 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .tile_id       (3'd7),
    .scan_en       (scan_en),
    .scan_in       ({tile7_scan_out[2], scan_in[15], tile7_scan_out[0], scan_in[14]}),
    .scan_out      (tile7_scan_out),
    .ms_req_valid  (ms7_req_valid),
    .ms_req_data   (ms7_req_data),
    .ms_req_credit (ms7_req_credit),
    .ms_rsp_valid  (ms7_rsp_valid),
    .ms_rsp_data   (ms7_rsp_data),
    .ms_rsp_credit (ms7_rsp_credit),
    .evt_rsp_valid (evt_rsp_valid[7]),
    .evt_rsp_check (evt_rsp_check[7]),
    .evt_rsp_home  (evt_rsp_home[23:21]),
    .evt_req_valid (evt_req_valid[7]),
    .evt_req_home  (evt_req_home[23:21]),
    .grant_valid   (grant_valid[7]),
    .grant_home    (grant_home[23:21]),
    .rec_out_valid (rec_out_valid[7]),
    .rec_out_data  (rec_out_data[1359:1190]),
    .rec_in_valid  (rec_in_valid[7]),
    .rec_in_data   (rec_in_data[1359:1190]),
    .rec_credit    (rec_credit[7]),
    .cfg_valid     (cfg_valid),
    .cfg_write     (cfg_write),
    .cfg_bcast     (cfg_bcast),
    .cfg_tile      (cfg_tile),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_rdata     (cfg_rdata[255:224]),
    .cfg_go        (cfg_go),
    .sts_done      (sts_done[7]),
    .sts_error     (sts_error[7]),
    .sts_idle      (sts_idle[7])
  );

  // ---------------------------------------------------------------------------
  // Scan outputs
  // ---------------------------------------------------------------------------

  assign scan_out = {
    tile7_scan_out[3], tile7_scan_out[1],
    tile6_scan_out[3], tile6_scan_out[1],
    tile5_scan_out[3], tile5_scan_out[1],
    tile4_scan_out[3], tile4_scan_out[1],
    tile3_scan_out[3], tile3_scan_out[1],
    tile2_scan_out[3], tile2_scan_out[1],
    tile1_scan_out[3], tile1_scan_out[1],
    tile0_scan_out[3], tile0_scan_out[1]
  };

endmodule
