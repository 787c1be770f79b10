// ============================================================================
// cta_rec_source.sv
// Record queues per home, order events and launch
// ============================================================================

module cta_rec_source
  import cta_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic [2:0]                      tile_id,

  // Request sent, on the request lane
  input  logic                            send_valid,
  input  logic                            send_load,
  input  logic [1:0]                      send_thread,
  input  logic [2:0]                      send_entry,
  input  logic [7:0]                      send_line,
  input  logic [1:0]                      send_chunk,
  input  logic [3:0]                      send_first,
  input  logic [3:0]                      send_last,
  output logic [TILES-1:0]                place_free,
  output logic [TILES-1:0]                reserve_free,

  // Commit, on the response lane
  input  logic                            commit_valid,
  input  logic [1:0]                      commit_thread,
  input  logic [2:0]                      commit_entry,
  input  logic [7:0]                      commit_line,
  input  logic [1:0]                      commit_chunk,
  input  logic [3:0]                      commit_first,
  input  logic [3:0]                      commit_last,
  input  logic [4-TW:0]                   commit_sequence,
  input  logic [TILES-1:0]                commit_home,
  input  logic                            acknowledge_pending,

  // Load data
  input  logic                            data_valid,
  input  logic [1:0]                      data_thread,
  input  logic [2:0]                      data_entry,
  input  logic [7:0]                      data_line,
  input  logic [1:0]                      data_chunk,
  input  logic [3:0]                      data_first,
  input  logic [3:0]                      data_last,
  input  logic [$clog2(CHECK_DELAY+1)-1:0] data_age,
  input  logic [127:0]                    data_value,
  output logic                            data_take,

  // Check release
  input  logic [THREADS-1:0][ENTRIES-1:0] entry_long,
  output logic                            release_valid,
  output logic [1:0]                      release_thread,
  output logic [2:0]                      release_entry,

  // Order events
  output logic                            evt_rsp_valid,
  output logic                            evt_rsp_check,
  output logic [2:0]                      evt_rsp_home,
  output logic                            evt_req_valid,
  output logic [2:0]                      evt_req_home,

  // Grant and launch
  input  logic                            grant_valid,
  input  logic [2:0]                      grant_home,
  output logic                            rec_out_valid,
  output logic [REC_W-1:0]                rec_out_data,

  // Status
  output logic                            long_sent,
  output logic                            idle
);

  // ---------------------------------------------------------------------------
  // Constants and types
  // ---------------------------------------------------------------------------

  localparam int AGE_W    = $clog2(CHECK_DELAY + 1);
  localparam int SLOT_W   = $clog2(CHECK_SLOTS);
  localparam int PLACE_W  = $clog2(PENDING);
  localparam int COUNT_W  = $clog2(PENDING + 1);
  localparam int DETAIL_W = (5 - TW > SLOT_W + 1) ? 5 - TW : SLOT_W + 1;

  // The detail field holds the store sequence of a commit, and the long flag
  // and check slot of a check.
  typedef struct packed {
    logic [1:0]          kind;
    logic [1:0]          thread;
    logic [2:0]          entry;
    logic [4:0]          line;
    logic [1:0]          chunk;
    logic [3:0]          first;
    logic [3:0]          last;
    logic [DETAIL_W-1:0] detail;
  } record_t;

  // ---------------------------------------------------------------------------
  // Check slots
  // ---------------------------------------------------------------------------

  logic [CHECK_SLOTS-1:0]              slot_valid;
  logic [CHECK_SLOTS-1:0]              slot_picked;
  logic [CHECK_SLOTS-1:0]              slot_released;
  logic [1:0]                          slot_thread [CHECK_SLOTS];
  logic [2:0]                          slot_entry [CHECK_SLOTS];
  logic [7:0]                          slot_line [CHECK_SLOTS];
  logic [1:0]                          slot_chunk [CHECK_SLOTS];
  logic [3:0]                          slot_first [CHECK_SLOTS];
  logic [3:0]                          slot_last [CHECK_SLOTS];
  logic [AGE_W-1:0]                    slot_age [CHECK_SLOTS];
  logic [127:0]                        slot_value [CHECK_SLOTS];
  logic [3:0]                          slot_parity [CHECK_SLOTS];
  logic [CHECK_SLOTS-1:0]              slot_long;
  logic [CHECK_SLOTS-1:0]              slot_eligible;
  logic [CHECK_SLOTS-1:0]              slot_ready;
  logic [CHECK_SLOTS-1:0]              slot_capture;
  logic [CHECK_SLOTS-1:0]              slot_pick;
  logic [CHECK_SLOTS-1:0]              slot_release;
  logic [CHECK_SLOTS-1:0]              slot_launch;
  logic [SLOT_W-1:0]                   capture_index;
  logic [SLOT_W-1:0]                   pick_index;
  logic [SLOT_W-1:0]                   release_index;
  logic [3:0]                          data_parity;

  assign data_take = ~&slot_valid;

  always_comb begin
    capture_index = '0;
    for (int s = CHECK_SLOTS - 1; s >= 0; s--) begin
      if (!slot_valid[s]) begin
        capture_index = SLOT_W'(s);
      end
    end
  end

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      data_parity[w] = ^data_value[32*w +: 32];
    end
  end

  always_comb begin
    for (int s = 0; s < CHECK_SLOTS; s++) begin
      slot_capture[s] = data_valid && data_take && (capture_index == SLOT_W'(s));
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < CHECK_SLOTS; s++) begin
      if (slot_capture[s]) begin
        slot_thread[s] <= data_thread;
        slot_entry[s]  <= data_entry;
        slot_line[s]   <= data_line;
        slot_chunk[s]  <= data_chunk;
        slot_first[s]  <= data_first;
        slot_last[s]   <= data_last;
        slot_value[s]  <= data_value;
        slot_parity[s] <= data_parity;
      end
    end
  end

  // Cycles since the data left the response port register
  always_ff @(posedge clk) begin
    for (int s = 0; s < CHECK_SLOTS; s++) begin
      if (slot_capture[s]) begin
        slot_age[s] <= (data_age == AGE_W'(CHECK_DELAY)) ? data_age : data_age + AGE_W'(1);
      end else if (slot_age[s] != AGE_W'(CHECK_DELAY)) begin
        slot_age[s] <= slot_age[s] + AGE_W'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid    <= '0;
      slot_picked   <= '0;
      slot_released <= '0;
    end else begin
      for (int s = 0; s < CHECK_SLOTS; s++) begin
        if (slot_capture[s]) begin
          slot_valid[s]    <= 1'b1;
          slot_picked[s]   <= 1'b0;
          slot_released[s] <= 1'b0;
        end
        if (slot_pick[s]) begin
          slot_picked[s] <= 1'b1;
        end
        if (slot_release[s]) begin
          slot_released[s] <= 1'b1;
        end
        if (slot_launch[s]) begin
          slot_valid[s] <= 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Check pick and release
  // ---------------------------------------------------------------------------

  // A check is picked, and its place counted, one cycle before it can be
  // released, which keeps the place arithmetic off the release path. It is
  // released in the first cycle after that with no acknowledge-type response
  // in the port register, whether or not that response completes a store,
  // to keep the commit lookup off this path too. A late check is safe.
  logic                                pick_valid;
  logic [2:0]                          pick_home;
  logic [TILES-1:0]                    room;
  logic [4*ENTRIES-1:0]                long_by_tag;

  for (genvar t = 0; t < 4; t++) begin : g_long
    if (t < THREADS) begin : g_thread
      assign long_by_tag[t*ENTRIES +: ENTRIES] = entry_long[t];
    end else begin : g_none
      assign long_by_tag[t*ENTRIES +: ENTRIES] = '0;
    end
  end

  always_comb begin
    for (int s = 0; s < CHECK_SLOTS; s++) begin
      slot_eligible[s] = slot_valid[s] && !slot_picked[s] && (slot_age[s] >= AGE_W'(CHECK_DELAY - 1))
                       && room[slot_line[s][2:0]];
      slot_ready[s]    = slot_picked[s] && !slot_released[s];
      slot_long[s]     = long_by_tag[{slot_thread[s], slot_entry[s]}];
    end
  end

  always_comb begin
    pick_index    = '0;
    release_index = '0;
    for (int s = CHECK_SLOTS - 1; s >= 0; s--) begin
      if (slot_eligible[s]) begin
        pick_index = SLOT_W'(s);
      end
      if (slot_ready[s]) begin
        release_index = SLOT_W'(s);
      end
    end
  end

  assign release_valid  = (|slot_ready) && !acknowledge_pending;
  assign release_thread = slot_thread[release_index];
  assign release_entry  = slot_entry[release_index];

  always_comb begin
    for (int s = 0; s < CHECK_SLOTS; s++) begin
      slot_pick[s]    = (|slot_eligible) && (pick_index == SLOT_W'(s));
      slot_release[s] = release_valid && (release_index == SLOT_W'(s));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= |slot_eligible;
    end
  end

  always_ff @(posedge clk) begin
    pick_home <= slot_line[pick_index][2:0];
  end

  // ---------------------------------------------------------------------------
  // Lane records
  // ---------------------------------------------------------------------------

  logic       response_valid;
  logic [2:0] response_home;
  record_t    response_record;
  logic       issue_valid;
  logic [2:0] request_home;
  logic [2:0] issue_home;
  logic [1:0] issue_thread;
  logic [2:0] issue_entry;
  logic [4:0] issue_line;
  logic [1:0] issue_chunk;
  logic [3:0] issue_first;
  logic [3:0] issue_last;
  record_t    request_record;
  logic [2:0] release_home;

  assign release_home   = slot_line[release_index][2:0];
  assign response_valid = commit_valid || release_valid;

  // A release never meets an acknowledge-type response, so that shallow
  // signal selects the lane record and the late commit_valid only enables it
  always_comb begin
    if (acknowledge_pending) begin
      response_home          = commit_line[2:0];
      response_record.kind   = REC_COMMIT;
      response_record.thread = commit_thread;
      response_record.entry  = commit_entry;
      response_record.line   = commit_line[7:3];
      response_record.chunk  = commit_chunk;
      response_record.first  = commit_first;
      response_record.last   = commit_last;
      response_record.detail = DETAIL_W'(commit_sequence);
    end else begin
      response_home          = release_home;
      response_record.kind   = REC_CHECK;
      response_record.thread = release_thread;
      response_record.entry  = release_entry;
      response_record.line   = slot_line[release_index][7:3];
      response_record.chunk  = slot_chunk[release_index];
      response_record.first  = slot_first[release_index];
      response_record.last   = slot_last[release_index];
      response_record.detail = DETAIL_W'({slot_long[release_index], release_index});
    end
  end

  // The issue record of a load is made in the cycle in which the load is held
  // in the request port register. A commit registered by the same edge is
  // then made in the same cycle, and the response lane goes first.
  assign request_home = send_line[2:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= send_valid && send_load;
    end
  end

  always_ff @(posedge clk) begin
    if (send_valid && send_load) begin
      issue_home   <= send_line[2:0];
      issue_thread <= send_thread;
      issue_entry  <= send_entry;
      issue_line   <= send_line[7:3];
      issue_chunk  <= send_chunk;
      issue_first  <= send_first;
      issue_last   <= send_last;
    end
  end

  assign request_record.kind   = REC_ISSUE;
  assign request_record.thread = issue_thread;
  assign request_record.entry  = issue_entry;
  assign request_record.line   = issue_line;
  assign request_record.chunk  = issue_chunk;
  assign request_record.first  = issue_first;
  assign request_record.last   = issue_last;
  assign request_record.detail = '0;

  // ---------------------------------------------------------------------------
  // Order events
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evt_rsp_valid <= 1'b0;
      evt_rsp_check <= 1'b0;
      evt_rsp_home  <= 3'd0;
      evt_req_valid <= 1'b0;
      evt_req_home  <= 3'd0;
    end else begin
      evt_rsp_valid <= response_valid;
      evt_req_valid <= issue_valid;
      if (response_valid) begin
        evt_rsp_check <= release_valid;
        evt_rsp_home  <= response_home;
      end
      if (issue_valid) begin
        evt_req_home <= issue_home;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Home queues
  // ---------------------------------------------------------------------------

  // A place is counted from the send of a store or load, or the pick of a
  // check, until the launch. A store's place is thus reserved for its commit.
  // Sends and picks are counted a cycle late, so they are added into the
  // effective count that the next sends and picks see.
  logic                                 grant_registered;
  logic [2:0]                           grant_home_registered;
  logic [PLACE_W:0]                           write_pointer [TILES];
  logic [PLACE_W:0]                           read_pointer [TILES];
  logic [COUNT_W-1:0]                         place_count [TILES];
  logic [COUNT_W-1:0]                         place_effective [TILES];
  logic [PLACE_W-1:0]                         reserved [TILES];
  logic [PLACE_W-1:0]                         reserved_effective [TILES];
  record_t                              queue [TILES][PENDING];
  logic [TILES-1:0]                     queue_ready;
  logic [TILES-1:0]                     append_response;
  logic [TILES-1:0]                     append_request;
  logic [TILES-1:0]                     send_place;
  logic [TILES-1:0]                     pick_place;
  logic [TILES-1:0]                     reserve_place;
  logic [TILES-1:0]                     commit_place;
  logic [TILES-1:0]                     launch_home;
  logic [TILES-1:0]                     check_pending;
  logic [TILES-1:0]                     check_pending_next;
  logic                                 launch;

  always_ff @(posedge clk) begin
    grant_registered      <= grant_valid;
    grant_home_registered <= grant_home;
  end

  always_comb begin
    for (int h = 0; h < TILES; h++) begin
      queue_ready[h]        = (write_pointer[h] != read_pointer[h]);
      append_response[h]    = (commit_valid && commit_home[h]) || (release_valid && release_home == 3'(h));
      append_request[h]     = issue_valid && (issue_home == 3'(h));
      send_place[h]         = send_valid && (request_home == 3'(h));
      pick_place[h]         = pick_valid && (pick_home == 3'(h));
      reserve_place[h]      = send_place[h] && !send_load;
      commit_place[h]       = commit_valid && commit_home[h];
      launch_home[h]        = launch && (grant_home_registered == 3'(h));
      place_effective[h]    = place_count[h] + COUNT_W'(send_place[h]) + COUNT_W'(pick_place[h]);
      reserved_effective[h] = reserved[h] + PLACE_W'(reserve_place[h]);
    end
  end

  // The last place is kept for a check waiting in a slot, so a request and a
  // pick never take it in the same cycle. Stores may reserve one place less
  // than the queue holds, to avoid a deadlock: with every place reserved,
  // checks of that home would fill the check slots, load data would fill the
  // response slots, and the acknowledges that free the reservations could
  // not return.
  always_comb begin
    for (int h = 0; h < TILES; h++) begin
      room[h]         = (place_effective[h] < COUNT_W'(PENDING));
      place_free[h]   = (place_effective[h] < COUNT_W'(PENDING - 1))
                      || ((place_effective[h] == COUNT_W'(PENDING - 1)) && !check_pending[h]);
      reserve_free[h] = place_free[h] && (reserved_effective[h] < PLACE_W'(PENDING - 1));
    end
  end

  // Marks every check that can be picked in the next cycle, including one
  // captured in this cycle
  always_comb begin
    check_pending_next = '0;
    for (int s = 0; s < CHECK_SLOTS; s++) begin
      if (slot_capture[s] && data_age >= AGE_W'(CHECK_DELAY - 2)) begin
        check_pending_next[data_line[2:0]] = 1'b1;
      end
      if (slot_valid[s] && !slot_picked[s] && slot_age[s] >= AGE_W'(CHECK_DELAY - 2)) begin
        check_pending_next[slot_line[s][2:0]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_pending <= '0;
    end else begin
      check_pending <= check_pending_next;
    end
  end

  assign launch = grant_registered && queue_ready[grant_home_registered];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int h = 0; h < TILES; h++) begin
        write_pointer[h] <= '0;
        read_pointer[h]  <= '0;
        place_count[h]   <= '0;
        reserved[h]      <= '0;
      end
    end else begin
      for (int h = 0; h < TILES; h++) begin
        write_pointer[h] <= write_pointer[h] + (PLACE_W+1)'(append_response[h])
                                             + (PLACE_W+1)'(append_request[h]);
        read_pointer[h]  <= read_pointer[h] + (PLACE_W+1)'(launch_home[h]);
        place_count[h]   <= place_effective[h] - COUNT_W'(launch_home[h]);
        reserved[h]      <= reserved_effective[h] - PLACE_W'(commit_place[h]);
      end
    end
  end

  // Within one cycle the response lane is appended ahead of the request lane.
  // Both places of the request lane are decoded from the pointer, so the late
  // commit only selects between them.
  logic [PENDING-1:0] place_first  [TILES];
  logic [PENDING-1:0] place_second [TILES];

  always_comb begin
    for (int h = 0; h < TILES; h++) begin
      for (int p = 0; p < PENDING; p++) begin
        place_first[h][p]  = (write_pointer[h][PLACE_W-1:0] == PLACE_W'(p));
        place_second[h][p] = (write_pointer[h][PLACE_W-1:0] + PLACE_W'(1) == PLACE_W'(p));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < TILES; h++) begin
      for (int p = 0; p < PENDING; p++) begin
        if (append_response[h] && place_first[h][p]) begin
          queue[h][p] <= response_record;
        end else if (append_request[h] && (append_response[h] ? place_second[h][p] : place_first[h][p])) begin
          queue[h][p] <= request_record;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Launch
  // ---------------------------------------------------------------------------

  record_t      head;
  logic [15:0]  head_mask;
  logic [7:0]   head_code;
  logic [127:0] head_data;
  logic [3:0]   head_parity;
  logic [3:0]   sequence_number [TILES];
  logic [3:0]   launch_sequence;

  always_comb begin
    head            = queue[0][0];
    launch_sequence = sequence_number[0];
    for (int h = 0; h < TILES; h++) begin
      if (grant_home_registered == 3'(h)) begin
        head            = queue[h][read_pointer[h][PLACE_W-1:0]];
        launch_sequence = sequence_number[h];
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      head_mask[k] = (4'(k) >= head.first) && (4'(k) <= head.last);
    end
  end

  // Commit data is rebuilt from the store code
  assign head_code = {tile_id, (5'(head.thread) << (5 - TW)) | 5'(head.detail[4-TW:0])};

  always_comb begin
    head_data   = '0;
    head_parity = '0;
    if (head.kind == REC_CHECK) begin
      head_data   = slot_value[head.detail[SLOT_W-1:0]];
      head_parity = slot_parity[head.detail[SLOT_W-1:0]];
    end else if (head.kind == REC_COMMIT) begin
      for (int k = 0; k < 16; k++) begin
        head_data[8*k +: 8] = head_mask[k] ? head_code : 8'h00;
      end
      for (int w = 0; w < 4; w++) begin
        head_parity[w] = (^head_code) && (^head_mask[4*w +: 4]);
      end
    end
  end

  always_comb begin
    for (int s = 0; s < CHECK_SLOTS; s++) begin
      slot_launch[s] = launch && (head.kind == REC_CHECK) && (head.detail[SLOT_W-1:0] == SLOT_W'(s));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int h = 0; h < TILES; h++) begin
        sequence_number[h] <= 4'd0;
      end
    end else begin
      for (int h = 0; h < TILES; h++) begin
        if (launch_home[h]) begin
          sequence_number[h] <= sequence_number[h] + 4'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_out_valid <= 1'b0;
    end else begin
      rec_out_valid <= launch;
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      rec_out_data[REC_TYPE_LO +: 2]    <= head.kind;
      rec_out_data[REC_TILE_LO +: 3]    <= tile_id;
      rec_out_data[REC_THREAD_LO +: 2]  <= head.thread;
      rec_out_data[REC_ENTRY_LO +: 3]   <= head.entry;
      rec_out_data[REC_LINE_LO +: 5]    <= head.line;
      rec_out_data[REC_CHUNK_LO +: 2]   <= head.chunk;
      rec_out_data[REC_MASK_LO +: 16]   <= head_mask;
      rec_out_data[REC_LONG]            <= (head.kind == REC_CHECK) && head.detail[SLOT_W];
      rec_out_data[REC_SEQ_LO +: 4]     <= launch_sequence;
      rec_out_data[REC_PARITY_LO +: 4]  <= head_parity;
      rec_out_data[REC_DATA_LO +: 128]  <= head_data;
    end
  end

  assign long_sent = rec_out_valid && rec_out_data[REC_LONG];

  // ---------------------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------------------

  always_comb begin
    idle = ~|slot_valid;
    for (int h = 0; h < TILES; h++) begin
      if (place_count[h] != '0) begin
        idle = 1'b0;
      end
    end
  end

endmodule
