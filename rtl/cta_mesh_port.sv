// ============================================================================
// cta_mesh_port.sv
// Mesh-stop port registers, credits and response steering
// ============================================================================

module cta_mesh_port
  import cta_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic [2:0]                              tile_id,
  input  logic [25:0]                             base,

  // Mesh stop
  output logic                                    ms_req_valid,
  output logic [REQ_W-1:0]                        ms_req_data,
  input  logic                                    ms_req_credit,
  input  logic                                    ms_rsp_valid,
  input  logic [RSP_W-1:0]                        ms_rsp_data,
  output logic                                    ms_rsp_credit,

  // Thread requests
  output logic [$clog2(WINDOW)-1:0]               window,
  input  logic [THREADS-1:0]                      request_ready,
  output logic [THREADS-1:0]                      request_take,
  input  logic [THREADS-1:0]                      request_load,
  input  logic [THREADS-1:0][7:0]                 request_line,
  input  logic [THREADS-1:0][1:0]                 request_chunk,
  input  logic [THREADS-1:0][3:0]                 request_first,
  input  logic [THREADS-1:0][3:0]                 request_last,
  input  logic [THREADS-1:0][15:0]                request_mask,
  input  logic [THREADS-1:0][2:0]                 request_entry,
  input  logic [THREADS-1:0][1:0]                 request_generation,
  input  logic [THREADS-1:0][4-TW:0]              request_sequence,
  input  logic [THREADS-1:0]                      request_parity,

  // Request sent
  output logic                                    send_valid,
  output logic                                    send_load,
  output logic [1:0]                              send_thread,
  output logic [2:0]                              send_entry,
  output logic [7:0]                              send_line,
  output logic [1:0]                              send_chunk,
  output logic [3:0]                              send_first,
  output logic [3:0]                              send_last,

  // Outstanding tables
  input  logic [THREADS-1:0][ENTRIES-1:0]         entry_busy,
  input  logic [THREADS-1:0][ENTRIES-1:0]         entry_load,
  input  logic [THREADS-1:0][ENTRIES-1:0]         entry_answered,
  input  logic [THREADS-1:0][ENTRIES-1:0][7:0]    entry_line,
  input  logic [THREADS-1:0][ENTRIES-1:0][1:0]    entry_chunk,
  input  logic [THREADS-1:0][ENTRIES-1:0][3:0]    entry_first,
  input  logic [THREADS-1:0][ENTRIES-1:0][3:0]    entry_last,
  input  logic [THREADS-1:0][ENTRIES-1:0][4-TW:0] entry_sequence,
  input  logic [THREADS-1:0][ENTRIES-1:0][1:0]    entry_generation,

  // Store acknowledge, which is also the commit
  output logic                                    commit_valid,
  output logic [1:0]                              commit_thread,
  output logic [2:0]                              commit_entry,
  output logic [7:0]                              commit_line,
  output logic [1:0]                              commit_chunk,
  output logic [3:0]                              commit_first,
  output logic [3:0]                              commit_last,
  output logic [4-TW:0]                           commit_sequence,
  output logic [TILES-1:0]                        commit_home,
  output logic                                    acknowledge_pending,

  // Load data
  output logic                                    answer_valid,
  output logic [1:0]                              answer_thread,
  output logic [2:0]                              answer_entry,
  output logic                                    data_valid,
  output logic [1:0]                              data_thread,
  output logic [2:0]                              data_entry,
  output logic [7:0]                              data_line,
  output logic [1:0]                              data_chunk,
  output logic [3:0]                              data_first,
  output logic [3:0]                              data_last,
  output logic [$clog2(CHECK_DELAY+1)-1:0]        data_age,
  output logic [127:0]                            data_value,
  input  logic                                    data_take,

  // Status
  output logic                                    dropped,
  output logic                                    fabric,
  output logic                                    idle
);

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------

  localparam int WINDOW_W = $clog2(WINDOW);
  localparam int AGE_W    = $clog2(CHECK_DELAY + 1);
  localparam int CREDIT_W = 5;

  localparam logic [1:0] THREAD_MASK = 2'((1 << TW) - 1);

  // ---------------------------------------------------------------------------
  // Issue window and arbitration
  // ---------------------------------------------------------------------------

  logic [THREADS-1:0]  preferred;
  logic [THREADS-1:0]  candidate;
  logic [THREADS-1:0]  preferred_candidate;
  logic [THREADS-1:0]  taken;
  logic                credit_available;
  logic [CREDIT_W-1:0] credits;
  logic                credit_in;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window <= '0;
    end else begin
      window <= window + WINDOW_W'(1);
    end
  end

  always_comb begin
    for (int t = 0; t < THREADS; t++) begin
      preferred[t] = (window == WINDOW_W'((WINDOW * t) / THREADS));
    end
  end

  // The take is registered and the flit is built in the next cycle, so a
  // credit already spent by the registered take is not offered again
  assign credit_available    = (credits > CREDIT_W'(send_valid));
  assign candidate           = request_ready & {THREADS{credit_available}};
  assign preferred_candidate = candidate & preferred;
  assign request_take        = (|preferred_candidate) ? preferred_candidate
                                                      : (candidate & (~candidate + THREADS'(1)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken <= '0;
    end else begin
      taken <= request_take;
    end
  end

  assign send_valid = |taken;

  // ---------------------------------------------------------------------------
  // Request flit
  // ---------------------------------------------------------------------------

  logic [15:0]   send_mask;
  logic [1:0]    send_generation;
  logic [4-TW:0] send_sequence;
  logic          send_parity;
  logic [1:0]    send_tag_high;
  logic [7:0]    send_code;
  logic [127:0]  send_data;

  always_comb begin
    send_load     = 1'b0;
    send_thread   = 2'd0;
    send_entry    = 3'd0;
    send_line     = 8'd0;
    send_chunk    = 2'd0;
    send_first    = 4'd0;
    send_last     = 4'd0;
    send_mask       = 16'd0;
    send_generation = 2'd0;
    send_sequence   = '0;
    send_parity     = 1'b0;
    for (int t = 0; t < THREADS; t++) begin
      if (taken[t]) begin
        send_load     = request_load[t];
        send_thread   = 2'(t);
        send_entry    = request_entry[t];
        send_line     = request_line[t];
        send_chunk    = request_chunk[t];
        send_first    = request_first[t];
        send_last     = request_last[t];
        send_mask       = request_mask[t];
        send_generation = request_generation[t];
        send_sequence   = request_sequence[t];
        send_parity     = request_parity[t];
      end
    end
  end

  // Tag and store code pack the thread into its low TW bits
  assign send_tag_high = (send_generation << TW) | send_thread;
  assign send_code     = {tile_id, (5'(send_thread) << (5 - TW)) | 5'(send_sequence)};

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      send_data[8*k +: 8] = (send_mask[k] && !send_load) ? send_code : 8'h00;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ms_req_valid <= 1'b0;
    end else begin
      ms_req_valid <= send_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (send_valid) begin
      ms_req_data[REQ_TYPE_LO +: 2]   <= send_load ? REQ_LOAD : REQ_STORE;
      ms_req_data[REQ_ADDR_LO +: 40]  <= {base, send_line, send_chunk, send_first};
      ms_req_data[REQ_MASK_LO +: 16]  <= send_mask;
      ms_req_data[REQ_TAG_LO +: 5]    <= {send_tag_high, send_entry};
      ms_req_data[REQ_DATA_LO +: 128] <= send_data;
      ms_req_data[REQ_PARITY]         <= send_parity;
    end
  end

  // ---------------------------------------------------------------------------
  // Request credits
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    credit_in <= ms_req_credit;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= '0;
    end else begin
      credits <= credits + CREDIT_W'(credit_in) - CREDIT_W'(send_valid);
    end
  end

  // ---------------------------------------------------------------------------
  // Response port register and tag lookup
  // ---------------------------------------------------------------------------

  logic             response_valid;
  logic [RSP_W-1:0] response;
  logic [1:0]       response_type;
  logic [1:0]       response_tag_high;
  logic [1:0]       response_generation;
  logic [1:0]       response_thread;
  logic [2:0]       response_entry;
  logic [4:0]       response_index;
  logic             hit_current;
  logic             hit_load;
  logic             hit_answered;
  logic             acknowledge_ok;
  logic             data_ok;
  logic             slot_space;

  // Input port registers have no reset, so nothing but the flop sits on the
  // pin. A transfer is then taken exactly while the tile's rst_n pin is high.
  always_ff @(posedge clk) begin
    response_valid <= ms_rsp_valid;
    response       <= ms_rsp_data;
  end

  // Entries are looked up by thread and entry, with unused thread numbers
  // reading as free. Homes and generation matches are decoded ahead of the
  // lookup, to keep compares off the commit path into the record queues.
  logic [4*ENTRIES-1:0] tag_busy;
  logic [4*ENTRIES-1:0] tag_current;
  logic [1:0]           tag_generation [4*ENTRIES];
  logic [4*ENTRIES-1:0] tag_load;
  logic [4*ENTRIES-1:0] tag_answered;
  logic [7:0]           tag_line     [4*ENTRIES];
  logic [1:0]           tag_chunk    [4*ENTRIES];
  logic [3:0]           tag_first    [4*ENTRIES];
  logic [3:0]           tag_last     [4*ENTRIES];
  logic [4-TW:0]        tag_sequence [4*ENTRIES];
  logic [TILES-1:0]     tag_home     [4*ENTRIES];

  for (genvar t = 0; t < 4; t++) begin : g_tag
    for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
      if (t < THREADS) begin : g_thread
        assign tag_busy[t*ENTRIES+e]       = entry_busy[t][e];
        assign tag_generation[t*ENTRIES+e] = entry_generation[t][e];
        assign tag_load[t*ENTRIES+e]       = entry_load[t][e];
        assign tag_answered[t*ENTRIES+e]   = entry_answered[t][e];
        assign tag_line[t*ENTRIES+e]       = entry_line[t][e];
        assign tag_chunk[t*ENTRIES+e]      = entry_chunk[t][e];
        assign tag_first[t*ENTRIES+e]      = entry_first[t][e];
        assign tag_last[t*ENTRIES+e]       = entry_last[t][e];
        assign tag_sequence[t*ENTRIES+e]   = entry_sequence[t][e];
        for (genvar h = 0; h < TILES; h++) begin : g_home
          assign tag_home[t*ENTRIES+e][h] = (entry_line[t][e][2:0] == 3'(h));
        end
      end else begin : g_none
        assign tag_busy[t*ENTRIES+e]       = 1'b0;
        assign tag_generation[t*ENTRIES+e] = 2'd0;
        assign tag_load[t*ENTRIES+e]       = 1'b0;
        assign tag_answered[t*ENTRIES+e]   = 1'b0;
        assign tag_line[t*ENTRIES+e]       = 8'd0;
        assign tag_chunk[t*ENTRIES+e]      = 2'd0;
        assign tag_first[t*ENTRIES+e]      = 4'd0;
        assign tag_last[t*ENTRIES+e]       = 4'd0;
        assign tag_sequence[t*ENTRIES+e]   = '0;
        assign tag_home[t*ENTRIES+e]       = '0;
      end
    end
  end

  assign response_type       = response[RSP_TYPE_LO +: 2];
  assign response_tag_high   = response[RSP_TAG_LO + 3 +: 2];
  assign response_generation = response_tag_high >> TW;
  assign response_thread     = response_tag_high & THREAD_MASK;
  assign response_entry      = response[RSP_TAG_LO +: 3];

  always_comb begin
    for (int i = 0; i < 4 * ENTRIES; i++) begin
      tag_current[i] = tag_busy[i] && (tag_generation[i] == response_generation);
    end
  end

  assign response_index  = {response_thread, response_entry};
  assign hit_current     = tag_current[response_index];
  assign hit_load        = tag_load[response_index];
  assign hit_answered    = tag_answered[response_index];
  assign commit_line     = tag_line[response_index];
  assign commit_chunk    = tag_chunk[response_index];
  assign commit_first    = tag_first[response_index];
  assign commit_last     = tag_last[response_index];
  assign commit_sequence = tag_sequence[response_index];
  assign commit_home     = tag_home[response_index];

  // A response that carries another generation misses and is dropped
  assign acknowledge_pending = response_valid && (response_type == RSP_ACK);
  assign acknowledge_ok      = acknowledge_pending && hit_current && !hit_load;
  assign data_ok             = response_valid && (response_type == RSP_DATA) && hit_current && hit_load
                             && !hit_answered && slot_space;

  assign commit_valid  = acknowledge_ok;
  assign commit_thread = response_thread;
  assign commit_entry  = response_entry;
  assign answer_valid  = data_ok;
  assign answer_thread = response_thread;
  assign answer_entry  = response_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropped <= 1'b0;
      fabric  <= 1'b0;
    end else begin
      dropped <= response_valid && !acknowledge_ok && !data_ok;
      fabric  <= (acknowledge_ok || data_ok) && (|response[RSP_STATUS_LO +: 9]);
    end
  end

  // ---------------------------------------------------------------------------
  // Response slots
  // ---------------------------------------------------------------------------

  logic [1:0]            slot_count;
  logic                  slot_write;
  logic                  slot_read;
  logic                  slot_push;
  logic                  slot_pop;
  logic [1:0][1:0]       slot_thread;
  logic [1:0][2:0]       slot_entry;
  logic [1:0][7:0]       slot_line;
  logic [1:0][1:0]       slot_chunk;
  logic [1:0][3:0]       slot_first;
  logic [1:0][3:0]       slot_last;
  logic [1:0][AGE_W-1:0] slot_age;
  logic [1:0][127:0]     slot_value;

  assign slot_space = (slot_count != 2'd2);
  assign slot_push  = data_ok;
  assign slot_pop   = data_valid && data_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_count <= 2'd0;
      slot_write <= 1'b0;
      slot_read  <= 1'b0;
    end else begin
      slot_count <= slot_count + 2'(slot_push) - 2'(slot_pop);
      slot_write <= slot_write ^ slot_push;
      slot_read  <= slot_read ^ slot_pop;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (slot_push && slot_write == 1'(s)) begin
        slot_thread[s] <= response_thread;
        slot_entry[s]  <= response_entry;
        slot_line[s]   <= commit_line;
        slot_chunk[s]  <= commit_chunk;
        slot_first[s]  <= commit_first;
        slot_last[s]   <= commit_last;
        slot_value[s]  <= response[RSP_DATA_LO +: 128];
      end
    end
  end

  // Cycles since the data left the port register, saturating at the delay
  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (slot_push && slot_write == 1'(s)) begin
        slot_age[s] <= AGE_W'(1);
      end else if (slot_age[s] != AGE_W'(CHECK_DELAY)) begin
        slot_age[s] <= slot_age[s] + AGE_W'(1);
      end
    end
  end

  assign data_valid  = (slot_count != 2'd0);
  assign data_thread = slot_thread[slot_read];
  assign data_entry  = slot_entry[slot_read];
  assign data_line   = slot_line[slot_read];
  assign data_chunk  = slot_chunk[slot_read];
  assign data_first  = slot_first[slot_read];
  assign data_last   = slot_last[slot_read];
  assign data_age    = slot_age[slot_read];
  assign data_value  = slot_value[slot_read];

  // ---------------------------------------------------------------------------
  // Response credits
  // ---------------------------------------------------------------------------

  logic [1:0] credit_owed;
  logic [2:0] credit_total;

  // Two credits are owed from reset, so the mesh stop gets one in each of the
  // first two cycles after the reset ends. A response that takes no slot and
  // a slot that empties can return a credit in the same cycle.
  assign credit_total = 3'(credit_owed) + 3'(response_valid && !data_ok) + 3'(slot_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_owed   <= 2'd2;
      ms_rsp_credit <= 1'b0;
    end else begin
      credit_owed   <= 2'(credit_total - 3'(credit_total != 3'd0));
      ms_rsp_credit <= (credit_total != 3'd0);
    end
  end

  assign idle = (slot_count == 2'd0) && !send_valid;

endmodule
