// ============================================================================
// cta_home.sv
// Home pipeline, version tables and shadow banks
// ============================================================================

module cta_home
  import cta_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             rec_in_valid,
  input  logic [REC_W-1:0] rec_in_data,
  output logic             rec_credit,
  input  logic             clear,
  output logic [31:0]      checks,
  output logic [31:0]      errors,
  output logic [31:0]      unverif,
  output logic [31:0]      commits,
  output logic [31:0]      stalls,
  output logic [31:0]      link,
  output logic [31:0]      err0,
  output logic [31:0]      err1,
  output logic             error_flag
);

  function automatic int index_bits(int count);
    int bits;
    bits = 1;
    while ((1 << bits) < count) begin
      bits = bits + 1;
    end
    return bits;
  endfunction

  localparam int LINES         = 32;
  localparam int ROWS          = 4 * LINES;
  localparam int ISSUE_SLOTS   = TILES * THREADS * ENTRIES;
  localparam int ISSUE_BITS    = index_bits(ISSUE_SLOTS);
  localparam int QUEUE_DATA_LO = REC_LONG + 1;
  localparam int QUEUE_W       = QUEUE_DATA_LO + 128;

  // --------------------------------------------------------------------------
  // Record port register
  // --------------------------------------------------------------------------

  logic             record_valid;
  logic [REC_W-1:0] record;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= rec_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    record <= rec_in_data;
  end

  // --------------------------------------------------------------------------
  // Parity and sequence
  // --------------------------------------------------------------------------

  logic [3:0] expected_sequence [TILES];
  logic [2:0] record_tile;
  logic [3:0] record_sequence;
  logic [3:0] record_parity;
  logic [3:0] word_parity;
  logic       link_mismatch;
  logic       link_event;

  assign record_tile     = record[REC_TILE_LO +: 3];
  assign record_sequence = record[REC_SEQ_LO +: 4];
  assign record_parity   = record[REC_PARITY_LO +: 4];

  for (genvar w = 0; w < 4; w++) begin : g_parity
    assign word_parity[w] = ^record[REC_DATA_LO + 32*w +: 32];
  end

  assign link_mismatch = (word_parity != record_parity)
                      || (record_sequence != expected_sequence[record_tile]);

  // A lost record is counted once, because the expectation follows the
  // sequence number that arrived rather than the one that was due.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_event <= 1'b0;
      for (int t = 0; t < TILES; t++) begin
        expected_sequence[t] <= 4'd0;
      end
    end else begin
      link_event <= record_valid && link_mismatch;
      if (record_valid) begin
        expected_sequence[record_tile] <= record_sequence + 4'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Input queue
  // --------------------------------------------------------------------------

  logic               head_valid;
  logic [QUEUE_W-1:0] head;
  logic [QUEUE_W-1:0] next_record;
  logic               take;

  cta_home_queue #(
    .WIDTH (QUEUE_W),
    .DEPTH (HOME_QUEUE)
  ) u_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (record_valid),
    .push_data  ({record[REC_DATA_LO +: 128], record[REC_LONG:0]}),
    .pop        (take),
    .head_valid (head_valid),
    .head_data  (head),
    .next_data  (next_record)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_credit <= 1'b0;
    end else begin
      rec_credit <= take;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 0 record
  // --------------------------------------------------------------------------

  logic [1:0]   head_type;
  logic [2:0]   head_tile;
  logic [1:0]   head_thread;
  logic [2:0]   head_entry;
  logic [4:0]   head_line;
  logic [1:0]   head_chunk;
  logic [15:0]  head_mask;
  logic         head_long;
  logic [127:0] head_data;
  logic [5:0]   head_row;
  logic         head_bank;
  logic         head_issue;
  logic         head_commit;
  logic         head_check;

  assign head_type   = head[REC_TYPE_LO +: 2];
  assign head_tile   = head[REC_TILE_LO +: 3];
  assign head_thread = head[REC_THREAD_LO +: 2];
  assign head_entry  = head[REC_ENTRY_LO +: 3];
  assign head_line   = head[REC_LINE_LO +: 5];
  assign head_chunk  = head[REC_CHUNK_LO +: 2];
  assign head_mask   = head[REC_MASK_LO +: 16];
  assign head_long   = head[REC_LONG];
  assign head_data   = head[QUEUE_DATA_LO +: 128];

  assign head_row  = {head_line, head_chunk[1]};
  assign head_bank = head_chunk[0];

  assign head_issue  = head_valid && (head_type == REC_ISSUE);
  assign head_commit = head_valid && (head_type == REC_COMMIT);
  assign head_check  = head_valid && (head_type == REC_CHECK);

  // --------------------------------------------------------------------------
  // Bank hazards and stalls
  // --------------------------------------------------------------------------

  logic [1:0]         pending_write;
  logic               stage1_commit;
  logic               stage1_check;
  logic [4:0]         stage1_line;
  logic [1:0]         stage1_chunk;
  logic [5:0]         stage1_row;
  logic [15:0]        stage1_mask;
  logic [127:0]       stage1_data;
  logic [1:0]         stage1_read;
  logic [1:0]         stage1_forward;
  logic [7:0]         stage1_version;
  logic [7:0]         stage1_clamp_base;
  logic [7:0]         stage1_issue;
  logic               stage1_stale;
  logic               stage1_unverifiable;
  logic [2:0]         stage1_tile;
  logic [1:0]         stage1_thread;
  logic [2:0]         stage1_entry;

  logic [ROW_W-1:0]   buffer_data [2];
  logic [15:0]        buffer_clamp_last [2];
  logic [15:0]        buffer_clamp_previous [2];
  logic [7:0]         buffer_floor [2];
  logic [5:0]         buffer_row [2];
  logic [1:0]         buffer_dirty;

  logic               head_free;
  logic [5:0]         next_row;
  logic [5:0]         next_buffer_row [2];
  logic               match_stage1;
  logic [1:0]         match_buffer;
  logic [1:0]         buffer_hit;
  logic [1:0]         pending_hit;
  logic [1:0]         buffer_evict;
  logic               from_buffer;
  logic               reads_ram;
  logic               hold_dirty;
  logic               hold_evict;
  logic               stall;
  logic               stall_event;
  logic [1:0]         bank_read;
  logic [1:0]         bank_write;

  assign stage1_commit = |pending_write;
  assign stage1_row    = {stage1_line, stage1_chunk[1]};

  // Row matches of the stage 0 record are found a cycle ahead, for the
  // record that will then be in stage 0, so that the stall starts from
  // flip-flops. Stage 1 always takes the row of the current stage 0 record.
  assign head_free = !head_valid || take;
  assign next_row  = {next_record[REC_LINE_LO +: 5], next_record[REC_CHUNK_LO + 1]};

  for (genvar b = 0; b < 2; b++) begin : g_next
    assign next_buffer_row[b] = pending_write[b] ? stage1_row : buffer_row[b];
  end

  always_ff @(posedge clk) begin
    match_stage1 <= !head_free || (next_row == head_row);
    for (int b = 0; b < 2; b++) begin
      match_buffer[b] <= head_free ? (next_row == next_buffer_row[b]) : (head_row == next_buffer_row[b]);
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_hazard
    assign buffer_hit[b]   = buffer_dirty[b] && match_buffer[b];
    assign pending_hit[b]  = pending_write[b] && match_stage1;
    assign buffer_evict[b] = pending_write[b] && buffer_dirty[b] && (buffer_row[b] != stage1_row);
  end

  // A commit takes its row from the write buffer when the buffer will hold
  // that row in stage 1. A clean buffer is never used, so the buffer needs no
  // valid flag after reset.
  assign from_buffer = pending_write[head_bank] ? pending_hit[head_bank] : buffer_hit[head_bank];
  assign reads_ram   = head_check || (head_commit && !from_buffer);

  // Rule 1: the check waits for the buffered row to reach the SRAMs
  assign hold_dirty = head_check && (buffer_hit[head_bank] || pending_hit[head_bank]);

  // Rule 2: the buffer is written now, before the commit in stage 1 replaces it
  assign hold_evict = reads_ram && buffer_evict[head_bank];

  assign stall = hold_dirty || hold_evict;
  assign take  = head_valid && !stall;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign bank_read[b]  = take && reads_ram && (head_bank == 1'(b));
    assign bank_write[b] = buffer_dirty[b] && !bank_read[b];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall_event <= 1'b0;
    end else begin
      stall_event <= head_valid && stall;
    end
  end

  // --------------------------------------------------------------------------
  // Line versions, issue versions, row ages and empty flags
  // --------------------------------------------------------------------------

  logic [7:0]            line_version [LINES];
  logic [7:0]            issue_version [ISSUE_SLOTS];
  logic [6:0]            row_age [ROWS];
  logic [ROWS-1:0]       row_age_full;
  logic [ROWS-1:0]       row_age_next_full;
  logic [ROWS-1:0]       row_empty;

  logic [ISSUE_BITS-1:0] issue_index;
  logic [6:0]            head_row_index;
  logic                  line_pending;
  logic                  row_pending;
  logic [7:0]            current_version;
  logic [7:0]            next_version;
  logic [7:0]            recorded_version;
  logic                  head_aged;
  logic                  head_empty;
  logic                  commit_take;
  logic                  issue_take;

  assign issue_index    = ISSUE_BITS'((int'(head_tile) * THREADS + int'(head_thread)) * ENTRIES
                                      + int'(head_entry));
  assign head_row_index = {head_line, head_chunk};

  // The commit in stage 1 updates the tables, so that the stall never
  // reaches their enables. Stage 0 sees its update through these bypasses.
  assign line_pending = stage1_commit && (stage1_line == head_line);
  assign row_pending  = line_pending && (stage1_chunk == head_chunk);

  for (genvar r = 0; r < ROWS; r++) begin : g_age
    assign row_age_full[r]      = row_age[r][6];
    assign row_age_next_full[r] = row_age[r][6] || (&row_age[r][5:0]);
  end

  assign current_version  = line_pending ? stage1_version : line_version[head_line];
  assign next_version     = current_version + 8'd1;
  assign recorded_version = issue_version[issue_index];
  assign head_aged        = row_pending ? 1'b0
                          : line_pending ? row_age_next_full[head_row_index]
                          : row_age_full[head_row_index];
  assign head_empty       = row_empty[head_row_index] && !row_pending;

  assign commit_take = take && head_commit;
  assign issue_take  = head_issue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int l = 0; l < LINES; l++) begin
        line_version[l] <= 8'd0;
      end
    end else if (stage1_commit) begin
      line_version[stage1_line] <= stage1_version;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_take) begin
      issue_version[issue_index] <= current_version;
    end
  end

  // A commit clears its own row's age and ages the other three rows of its
  // line. Bit 6 marks the saturated value 64.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int r = 0; r < ROWS; r++) begin
        row_age[r] <= 7'd0;
      end
    end else if (stage1_commit) begin
      for (int r = 0; r < ROWS; r++) begin
        if (5'(r / 4) == stage1_line) begin
          if (2'(r % 4) == stage1_chunk) begin
            row_age[r] <= 7'd0;
          end else if (!row_age[r][6]) begin
            row_age[r] <= row_age[r] + 7'd1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_empty <= '1;
    end else if (stage1_commit) begin
      row_empty[{stage1_line, stage1_chunk}] <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 1 registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_write <= 2'b00;
      stage1_check  <= 1'b0;
    end else begin
      pending_write <= {commit_take && head_bank, commit_take && !head_bank};
      stage1_check  <= take && head_check;
    end
  end

  // The row selects are one-hot copies of the bank so that no single flop
  // drives all 1,024 row multiplexers. The clamp base is the new version
  // minus 65, which turns the clamp window into a test of two offset bits.
  always_ff @(posedge clk) begin
    stage1_line         <= head_line;
    stage1_chunk        <= head_chunk;
    stage1_mask         <= head_mask;
    stage1_data         <= head_data;
    stage1_read         <= bank_read;
    stage1_forward      <= {from_buffer && head_bank, from_buffer && !head_bank};
    stage1_version      <= next_version;
    stage1_clamp_base   <= current_version - 8'd64;
    stage1_issue        <= recorded_version;
    stage1_stale        <= head_aged || head_empty;
    stage1_unverifiable <= head_empty || head_long;
    stage1_tile         <= head_tile;
    stage1_thread       <= head_thread;
    stage1_entry        <= head_entry;
  end

  // --------------------------------------------------------------------------
  // Shadow SRAMs
  // --------------------------------------------------------------------------

  logic [1:0]       bank_enable;
  logic [5:0]       bank_address [2];
  logic [ROW_W-1:0] stored_row [2];
  logic [255:0]     ram_data [4];
  logic [ROW_W-1:0] bank_row [2];

  for (genvar b = 0; b < 2; b++) begin : g_port
    assign bank_enable[b]  = bank_read[b] || buffer_dirty[b];
    assign bank_address[b] = bank_write[b] ? buffer_row[b] : head_row;

    // Buffered row with its clamped versions at the floor
    for (genvar k = 0; k < 16; k++) begin : g_byte
      assign stored_row[b][32*k +: 32] = {
        buffer_data[b][32*k+24 +: 8],
        buffer_clamp_last[b][k] ? buffer_floor[b] : buffer_data[b][32*k+16 +: 8],
        buffer_data[b][32*k+8 +: 8],
        buffer_clamp_previous[b][k] ? buffer_floor[b] : buffer_data[b][32*k +: 8]
      };
    end
  end

  cta_shadow_ram u_ram0 (
    .clk        (clk),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (stored_row[0][255:0]),
    .read_data  (ram_data[0])
  );

  cta_shadow_ram u_ram1 (
    .clk        (clk),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (stored_row[1][255:0]),
    .read_data  (ram_data[1])
  );

  cta_shadow_ram u_ram2 (
    .clk        (clk),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (stored_row[0][511:256]),
    .read_data  (ram_data[2])
  );

  cta_shadow_ram u_ram3 (
    .clk        (clk),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (stored_row[1][511:256]),
    .read_data  (ram_data[3])
  );

  assign bank_row[0] = {ram_data[2], ram_data[0]};
  assign bank_row[1] = {ram_data[3], ram_data[1]};

  // --------------------------------------------------------------------------
  // Stage 1 merge and write buffers
  // --------------------------------------------------------------------------

  logic [ROW_W-1:0] loaded_row;
  logic [ROW_W-1:0] source_row;
  logic [ROW_W-1:0] merged_row;
  logic [15:0]      merged_clamp_last;
  logic [15:0]      merged_clamp_previous;

  // A row is read from exactly one source in stage 1, so the selects are
  // plain AND-OR terms.
  assign loaded_row = (bank_row[0] & {ROW_W{stage1_read[0]}})
                    | (bank_row[1] & {ROW_W{stage1_read[1]}});
  assign source_row = loaded_row
                    | (stored_row[0] & {ROW_W{stage1_forward[0]}})
                    | (stored_row[1] & {ROW_W{stage1_forward[1]}});

  cta_home_merge u_merge (
    .row            (source_row),
    .mask           (stage1_mask),
    .data           (stage1_data),
    .version        (stage1_version),
    .clamp_base     (stage1_clamp_base),
    .stale          (stage1_stale),
    .merged         (merged_row),
    .clamp_last     (merged_clamp_last),
    .clamp_previous (merged_clamp_previous)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_dirty <= 2'b00;
    end else begin
      for (int b = 0; b < 2; b++) begin
        buffer_dirty[b] <= pending_write[b] || (buffer_dirty[b] && !bank_write[b]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (pending_write[b]) begin
        buffer_data[b]           <= merged_row;
        buffer_clamp_last[b]     <= merged_clamp_last;
        buffer_clamp_previous[b] <= merged_clamp_previous;
        buffer_floor[b]          <= stage1_version - 8'd64;
        buffer_row[b]            <= stage1_row;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stage 1 compare
  // --------------------------------------------------------------------------

  logic [15:0] byte_error;
  logic [15:0] byte_unverified;

  cta_home_check u_check (
    .row             (loaded_row),
    .mask            (stage1_mask),
    .data            (stage1_data),
    .issue_version   (stage1_issue),
    .stale           (stage1_stale),
    .byte_error      (byte_error),
    .byte_unverified (byte_unverified)
  );

  // --------------------------------------------------------------------------
  // Stage 2 outcome and counters
  // --------------------------------------------------------------------------

  cta_home_count u_count (
    .clk             (clk),
    .rst_n           (rst_n),
    .clear           (clear),
    .check_valid     (stage1_check),
    .byte_error      (byte_error),
    .byte_unverified (byte_unverified),
    .unverifiable    (stage1_unverifiable),
    .source_tile     (stage1_tile),
    .source_thread   (stage1_thread),
    .source_entry    (stage1_entry),
    .line            (stage1_line),
    .chunk           (stage1_chunk),
    .issue_version   (stage1_issue),
    .loaded          (stage1_data),
    .row             (loaded_row),
    .commit_event    (stage1_commit),
    .stall_event     (stall_event),
    .link_event      (link_event),
    .checks          (checks),
    .errors          (errors),
    .unverif         (unverif),
    .commits         (commits),
    .stalls          (stalls),
    .link            (link),
    .err0            (err0),
    .err1            (err1),
    .error_flag      (error_flag)
  );

endmodule
