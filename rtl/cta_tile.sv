// ============================================================================
// cta_tile.sv
// Agent tile with requester threads and home
// ============================================================================

module cta_tile
  import cta_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic [2:0]       tile_id,
  input  logic             scan_en,
  input  logic [3:0]       scan_in,
  output logic [3:0]       scan_out,
  output logic             ms_req_valid,
  output logic [REQ_W-1:0] ms_req_data,
  input  logic             ms_req_credit,
  input  logic             ms_rsp_valid,
  input  logic [RSP_W-1:0] ms_rsp_data,
  output logic             ms_rsp_credit,
  output logic             evt_rsp_valid,
  output logic             evt_rsp_check,
  output logic [2:0]       evt_rsp_home,
  output logic             evt_req_valid,
  output logic [2:0]       evt_req_home,
  input  logic             grant_valid,
  input  logic [2:0]       grant_home,
  output logic             rec_out_valid,
  output logic [REC_W-1:0] rec_out_data,
  input  logic             rec_in_valid,
  input  logic [REC_W-1:0] rec_in_data,
  output logic             rec_credit,
  input  logic             cfg_valid,
  input  logic             cfg_write,
  input  logic             cfg_bcast,
  input  logic [2:0]       cfg_tile,
  input  logic [3:0]       cfg_addr,
  input  logic [31:0]      cfg_wdata,
  output logic [31:0]      cfg_rdata,
  input  logic             cfg_go,
  output logic             sts_done,
  output logic             sts_error,
  output logic             sts_idle
);

  // ---------------------------------------------------------------------------
  // Internal nets
  // ---------------------------------------------------------------------------

  localparam int WINDOW_W = $clog2(WINDOW);
  localparam int AGE_W    = $clog2(CHECK_DELAY + 1);

  logic                                    tile_reset_n;
  logic [2:0]                              tile_number;

  logic                                    start;
  logic                                    image_active;
  logic                                    random_active;
  logic [1:0]                              pattern;
  logic [31:0]                             seed;
  logic [25:0]                             base;
  logic                                    base_parity;
  logic [10:0]                             hot;
  logic                                    clear;

  logic [WINDOW_W-1:0]                     window;
  logic [TILES-1:0]                        place_free;
  logic [TILES-1:0]                        reserve_free;
  logic [THREADS-1:0]                      request_ready;
  logic [THREADS-1:0]                      request_take;
  logic [THREADS-1:0]                      request_load;
  logic [THREADS-1:0][7:0]                 request_line;
  logic [THREADS-1:0][1:0]                 request_chunk;
  logic [THREADS-1:0][3:0]                 request_first;
  logic [THREADS-1:0][3:0]                 request_last;
  logic [THREADS-1:0][15:0]                request_mask;
  logic [THREADS-1:0][2:0]                 request_entry;
  logic [THREADS-1:0][1:0]                 request_generation;
  logic [THREADS-1:0][4-TW:0]              request_sequence;
  logic [THREADS-1:0]                      request_parity;
  logic [THREADS-1:0]                      image_done;

  logic [THREADS-1:0][ENTRIES-1:0]         entry_busy;
  logic [THREADS-1:0][ENTRIES-1:0]         entry_load;
  logic [THREADS-1:0][ENTRIES-1:0]         entry_answered;
  logic [THREADS-1:0][ENTRIES-1:0]         entry_long;
  logic [THREADS-1:0][ENTRIES-1:0][7:0]    entry_line;
  logic [THREADS-1:0][ENTRIES-1:0][1:0]    entry_chunk;
  logic [THREADS-1:0][ENTRIES-1:0][3:0]    entry_first;
  logic [THREADS-1:0][ENTRIES-1:0][3:0]    entry_last;
  logic [THREADS-1:0][ENTRIES-1:0][4-TW:0] entry_sequence;
  logic [THREADS-1:0][ENTRIES-1:0][1:0]    entry_generation;

  logic                                    send_valid;
  logic                                    send_load;
  logic [1:0]                              send_thread;
  logic [2:0]                              send_entry;
  logic [7:0]                              send_line;
  logic [1:0]                              send_chunk;
  logic [3:0]                              send_first;
  logic [3:0]                              send_last;

  logic                                    commit_valid;
  logic [1:0]                              commit_thread;
  logic [2:0]                              commit_entry;
  logic [7:0]                              commit_line;
  logic [1:0]                              commit_chunk;
  logic [3:0]                              commit_first;
  logic [3:0]                              commit_last;
  logic [4-TW:0]                           commit_sequence;
  logic [TILES-1:0]                        commit_home;
  logic                                    acknowledge_pending;

  logic                                    answer_valid;
  logic [1:0]                              answer_thread;
  logic [2:0]                              answer_entry;
  logic                                    data_valid;
  logic [1:0]                              data_thread;
  logic [2:0]                              data_entry;
  logic [7:0]                              data_line;
  logic [1:0]                              data_chunk;
  logic [3:0]                              data_first;
  logic [3:0]                              data_last;
  logic [AGE_W-1:0]                        data_age;
  logic [127:0]                            data_value;
  logic                                    data_take;

  logic                                    release_valid;
  logic [1:0]                              release_thread;
  logic [2:0]                              release_entry;

  logic                                    dropped;
  logic                                    fabric;
  logic                                    long_sent;
  logic                                    port_idle;
  logic                                    source_idle;

  logic [31:0]                             checks;
  logic [31:0]                             errors;
  logic [31:0]                             unverif;
  logic [31:0]                             commits;
  logic [31:0]                             stalls;
  logic [31:0]                             link;
  logic [31:0]                             err0;
  logic [31:0]                             err1;
  logic                                    error_flag;

  // Chains are stitched by the flow
  assign scan_out = 4'd0;

  // ---------------------------------------------------------------------------
  // Control
  // ---------------------------------------------------------------------------

  cta_tile_ctl u_ctl (
    .clk           (clk),
    .rst_n         (rst_n),
    .tile_id       (tile_id),
    .tile_reset_n  (tile_reset_n),
    .tile_number   (tile_number),
    .cfg_valid     (cfg_valid),
    .cfg_write     (cfg_write),
    .cfg_bcast     (cfg_bcast),
    .cfg_tile      (cfg_tile),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_rdata     (cfg_rdata),
    .cfg_go        (cfg_go),
    .sts_done      (sts_done),
    .sts_error     (sts_error),
    .sts_idle      (sts_idle),
    .start         (start),
    .image_active  (image_active),
    .random_active (random_active),
    .pattern       (pattern),
    .seed          (seed),
    .base          (base),
    .base_parity   (base_parity),
    .hot           (hot),
    .clear         (clear),
    .image_done    (&image_done),
    .outstanding   (|entry_busy),
    .port_idle     (port_idle),
    .source_idle   (source_idle),
    .request_sent  (ms_req_valid),
    .dropped       (dropped),
    .fabric        (fabric),
    .long_sent     (long_sent),
    .checks        (checks),
    .errors        (errors),
    .unverif       (unverif),
    .commits       (commits),
    .stalls        (stalls),
    .link          (link),
    .err0          (err0),
    .err1          (err1),
    .error_flag    (error_flag)
  );

  // ---------------------------------------------------------------------------
  // Threads
  // ---------------------------------------------------------------------------

  for (genvar t = 0; t < THREADS; t++) begin : g_thread
    cta_thread #(
      .INDEX (t)
    ) u_thread (
      .clk                (clk),
      .rst_n              (tile_reset_n),
      .tile_id            (tile_number),
      .start              (start),
      .image_active       (image_active),
      .random_active      (random_active),
      .pattern            (pattern),
      .seed               (seed),
      .hot                (hot),
      .base_parity        (base_parity),
      .window             (window),
      .place_free         (place_free),
      .reserve_free       (reserve_free),
      .request_ready      (request_ready[t]),
      .request_take       (request_take[t]),
      .request_load       (request_load[t]),
      .request_line       (request_line[t]),
      .request_chunk      (request_chunk[t]),
      .request_first      (request_first[t]),
      .request_last       (request_last[t]),
      .request_mask       (request_mask[t]),
      .request_entry      (request_entry[t]),
      .request_generation (request_generation[t]),
      .request_sequence   (request_sequence[t]),
      .request_parity     (request_parity[t]),
      .acknowledge        (commit_valid && commit_thread == 2'(t)),
      .acknowledge_entry  (commit_entry),
      .answer             (answer_valid && answer_thread == 2'(t)),
      .answer_entry       (answer_entry),
      .release_check      (release_valid && release_thread == 2'(t)),
      .release_entry      (release_entry),
      .entry_busy         (entry_busy[t]),
      .entry_load         (entry_load[t]),
      .entry_answered     (entry_answered[t]),
      .entry_long         (entry_long[t]),
      .entry_line         (entry_line[t]),
      .entry_chunk        (entry_chunk[t]),
      .entry_first        (entry_first[t]),
      .entry_last         (entry_last[t]),
      .entry_sequence     (entry_sequence[t]),
      .entry_generation   (entry_generation[t]),
      .image_done         (image_done[t])
    );
  end

  // ---------------------------------------------------------------------------
  // Mesh port
  // ---------------------------------------------------------------------------

  cta_mesh_port u_port (
    .clk                 (clk),
    .rst_n               (tile_reset_n),
    .tile_id             (tile_number),
    .base                (base),
    .ms_req_valid        (ms_req_valid),
    .ms_req_data         (ms_req_data),
    .ms_req_credit       (ms_req_credit),
    .ms_rsp_valid        (ms_rsp_valid),
    .ms_rsp_data         (ms_rsp_data),
    .ms_rsp_credit       (ms_rsp_credit),
    .window              (window),
    .request_ready       (request_ready),
    .request_take        (request_take),
    .request_load        (request_load),
    .request_line        (request_line),
    .request_chunk       (request_chunk),
    .request_first       (request_first),
    .request_last        (request_last),
    .request_mask        (request_mask),
    .request_entry       (request_entry),
    .request_generation  (request_generation),
    .request_sequence    (request_sequence),
    .request_parity      (request_parity),
    .send_valid          (send_valid),
    .send_load           (send_load),
    .send_thread         (send_thread),
    .send_entry          (send_entry),
    .send_line           (send_line),
    .send_chunk          (send_chunk),
    .send_first          (send_first),
    .send_last           (send_last),
    .entry_busy          (entry_busy),
    .entry_load          (entry_load),
    .entry_answered      (entry_answered),
    .entry_line          (entry_line),
    .entry_chunk         (entry_chunk),
    .entry_first         (entry_first),
    .entry_last          (entry_last),
    .entry_sequence      (entry_sequence),
    .entry_generation    (entry_generation),
    .commit_valid        (commit_valid),
    .commit_thread       (commit_thread),
    .commit_entry        (commit_entry),
    .commit_line         (commit_line),
    .commit_chunk        (commit_chunk),
    .commit_first        (commit_first),
    .commit_last         (commit_last),
    .commit_sequence     (commit_sequence),
    .commit_home         (commit_home),
    .acknowledge_pending (acknowledge_pending),
    .answer_valid        (answer_valid),
    .answer_thread       (answer_thread),
    .answer_entry        (answer_entry),
    .data_valid          (data_valid),
    .data_thread         (data_thread),
    .data_entry          (data_entry),
    .data_line           (data_line),
    .data_chunk          (data_chunk),
    .data_first          (data_first),
    .data_last           (data_last),
    .data_age            (data_age),
    .data_value          (data_value),
    .data_take           (data_take),
    .dropped             (dropped),
    .fabric              (fabric),
    .idle                (port_idle)
  );

  // ---------------------------------------------------------------------------
  // Record source
  // ---------------------------------------------------------------------------

  cta_rec_source u_source (
    .clk                 (clk),
    .rst_n               (tile_reset_n),
    .tile_id             (tile_number),
    .send_valid          (send_valid),
    .send_load           (send_load),
    .send_thread         (send_thread),
    .send_entry          (send_entry),
    .send_line           (send_line),
    .send_chunk          (send_chunk),
    .send_first          (send_first),
    .send_last           (send_last),
    .place_free          (place_free),
    .reserve_free        (reserve_free),
    .commit_valid        (commit_valid),
    .commit_thread       (commit_thread),
    .commit_entry        (commit_entry),
    .commit_line         (commit_line),
    .commit_chunk        (commit_chunk),
    .commit_first        (commit_first),
    .commit_last         (commit_last),
    .commit_sequence     (commit_sequence),
    .commit_home         (commit_home),
    .acknowledge_pending (acknowledge_pending),
    .data_valid          (data_valid),
    .data_thread         (data_thread),
    .data_entry          (data_entry),
    .data_line           (data_line),
    .data_chunk          (data_chunk),
    .data_first          (data_first),
    .data_last           (data_last),
    .data_age            (data_age),
    .data_value          (data_value),
    .data_take           (data_take),
    .entry_long          (entry_long),
    .release_valid       (release_valid),
    .release_thread      (release_thread),
    .release_entry       (release_entry),
    .evt_rsp_valid       (evt_rsp_valid),
    .evt_rsp_check       (evt_rsp_check),
    .evt_rsp_home        (evt_rsp_home),
    .evt_req_valid       (evt_req_valid),
    .evt_req_home        (evt_req_home),
    .grant_valid         (grant_valid),
    .grant_home          (grant_home),
    .rec_out_valid       (rec_out_valid),
    .rec_out_data        (rec_out_data),
    .long_sent           (long_sent),
    .idle                (source_idle)
  );

  // ---------------------------------------------------------------------------
  // Home
  // ---------------------------------------------------------------------------

  cta_home u_home (
    .clk          (clk),
    .rst_n        (tile_reset_n),
    .rec_in_valid (rec_in_valid),
    .rec_in_data  (rec_in_data),
    .rec_credit   (rec_credit),
    .clear        (clear),
    .checks       (checks),
    .errors       (errors),
    .unverif      (unverif),
    .commits      (commits),
    .stalls       (stalls),
    .link         (link),
    .err0         (err0),
    .err1         (err1),
    .error_flag   (error_flag)
  );

endmodule
