// ============================================================================
// cta_thread.sv
// Requester thread and its outstanding table
// ============================================================================

module cta_thread
  import cta_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [2:0]                    tile_id,

  // Run control
  input  logic                          start,
  input  logic                          image_active,
  input  logic                          random_active,
  input  logic [1:0]                    pattern,
  input  logic [31:0]                   seed,
  input  logic [10:0]                   hot,
  input  logic                          base_parity,

  // Issue window
  input  logic [$clog2(WINDOW)-1:0]     window,
  input  logic [TILES-1:0]              place_free,
  input  logic [TILES-1:0]              reserve_free,
  output logic                          request_ready,
  input  logic                          request_take,

  // Prepared request
  output logic                          request_load,
  output logic [7:0]                    request_line,
  output logic [1:0]                    request_chunk,
  output logic [3:0]                    request_first,
  output logic [3:0]                    request_last,
  output logic [15:0]                   request_mask,
  output logic [2:0]                    request_entry,
  output logic [1:0]                    request_generation,
  output logic [4-TW:0]                 request_sequence,
  output logic                          request_parity,

  // Table updates
  input  logic                          acknowledge,
  input  logic [2:0]                    acknowledge_entry,
  input  logic                          answer,
  input  logic [2:0]                    answer_entry,
  input  logic                          release_check,
  input  logic [2:0]                    release_entry,

  // Table state
  output logic [ENTRIES-1:0]            entry_busy,
  output logic [ENTRIES-1:0]            entry_load,
  output logic [ENTRIES-1:0]            entry_answered,
  output logic [ENTRIES-1:0]            entry_long,
  output logic [ENTRIES-1:0][7:0]       entry_line,
  output logic [ENTRIES-1:0][1:0]       entry_chunk,
  output logic [ENTRIES-1:0][3:0]       entry_first,
  output logic [ENTRIES-1:0][3:0]       entry_last,
  output logic [ENTRIES-1:0][4-TW:0]    entry_sequence,
  output logic [ENTRIES-1:0][1:0]       entry_generation,
  output logic                          image_done
);

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------

  localparam int                WINDOW_W     = $clog2(WINDOW);
  localparam int                OFFSET       = (WINDOW * INDEX) / THREADS;
  localparam int                AGE_W        = $clog2(LONG_LIMIT + 2);
  localparam int                IMAGE_STORES = 128;
  localparam logic [1:0]        THREAD       = 2'(INDEX);
  localparam logic [4:0]        THREAD_CODE  = 5'(INDEX << (5 - TW));
  localparam int                GENERATION_W = 2 - TW;
  localparam logic [31:0]       TAPS         = 32'h8020_0003;
  localparam logic [WINDOW-1:0] ELIGIBLE     = ~((WINDOW'(1) << OFFSET) - WINDOW'(1));

  // ---------------------------------------------------------------------------
  // Request generator
  // ---------------------------------------------------------------------------

  logic [31:0]   lfsr;
  logic [31:0]   seed_mixed;
  logic [31:0]   lfsr_seed;
  logic [31:0]   lfsr_step;
  logic [7:0]    image_index;
  logic [4-TW:0] store_sequence;
  logic          image_finished;
  logic          prepared_image;
  logic          prepared_random;

  // Galois form, shifting right, with the taps of x^32 + x^22 + x^2 + x + 1.
  // It steps for every request sent, image stores included.
  assign seed_mixed = seed ^ {tile_id, THREAD, 27'h0};
  assign lfsr_seed  = (seed_mixed == 32'h0) ? 32'h1 : seed_mixed;
  assign lfsr_step  = lfsr[0] ? ((lfsr >> 1) ^ TAPS) : (lfsr >> 1);

  // A take is registered, and the generator and table follow in the next
  // cycle, while the prepared request still holds the request that was sent.
  logic taken;
  logic taken_image;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken       <= 1'b0;
      taken_image <= 1'b0;
    end else begin
      taken       <= request_take;
      taken_image <= request_take && prepared_image;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      lfsr <= lfsr_seed;
    end else if (taken) begin
      lfsr <= lfsr_step;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      store_sequence <= '0;
    end else if (taken && !request_load) begin
      store_sequence <= store_sequence + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      image_index <= 8'(IMAGE_STORES);
    end else if (start) begin
      image_index <= 8'(INDEX);
    end else if (taken_image) begin
      image_index <= image_index + 8'(THREADS);
    end
  end

  assign image_finished = (image_index >= 8'(IMAGE_STORES));
  assign image_done     = image_finished;

  // ---------------------------------------------------------------------------
  // Next request fields
  // ---------------------------------------------------------------------------

  logic [7:0]         next_line;
  logic [1:0]         next_chunk;
  logic [3:0]         next_first;
  logic [3:0]         next_last;
  logic               next_load;
  logic [15:0]        next_mask;
  logic [3:0]         byte_a;
  logic [3:0]         byte_b;
  logic               swap;
  logic [ENTRIES-1:0] entry_free;
  logic [2:0]         next_entry;
  logic [1:0]         next_generation;
  logic               mask_odd;
  logic [7:0]         store_code;
  logic               next_parity;

  assign byte_a = lfsr[13:10];
  assign byte_b = lfsr[17:14];
  assign swap   = (byte_b < byte_a);

  always_comb begin
    if (image_active) begin
      next_line  = {image_index[6:2], tile_id};
      next_chunk = image_index[1:0];
      next_first = 4'd0;
      next_last  = 4'd15;
      next_load  = 1'b0;
    end else begin
      case (pattern)
        2'd1:    next_line = {lfsr[7:3], hot[10:8]};
        2'd2:    next_line = hot[7:0];
        default: next_line = lfsr[7:0];
      endcase
      next_chunk = lfsr[9:8];
      next_first = swap ? byte_b : byte_a;
      next_last  = swap ? byte_a : byte_b;
      next_load  = lfsr[18];
    end
  end

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      next_mask[k] = (4'(k) >= next_first) && (4'(k) <= next_last);
    end
  end

  // Lowest free entry
  assign entry_free = ~entry_busy;

  always_comb begin
    next_entry = 3'd0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (entry_free[e]) begin
        next_entry = 3'(e);
      end
    end
  end

  // Flit parity without a tree: every store byte carries the same code, and
  // the type field always holds one set bit.
  assign mask_odd    = (next_first[0] == next_last[0]);
  assign store_code  = {tile_id, THREAD_CODE | 5'(store_sequence)};
  assign next_parity = 1'b1 ^ base_parity ^ (^next_line) ^ (^next_chunk) ^ (^next_first)
                     ^ mask_odd ^ (^THREAD) ^ (^next_entry) ^ (^next_generation)
                     ^ (!next_load && mask_odd && (^store_code));

  // ---------------------------------------------------------------------------
  // Prepared request
  // ---------------------------------------------------------------------------

  logic sent;
  logic window_open;

  // The prepared fields lag the generator by one cycle, so a request is
  // offered again only two cycles after its take.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prepared_image  <= 1'b0;
      prepared_random <= 1'b0;
    end else begin
      prepared_image  <= image_active && !image_finished && (|entry_free) && !request_take && !taken && !start;
      prepared_random <= random_active && (|entry_free) && !request_take && !taken && !start;
    end
  end

  always_ff @(posedge clk) begin
    request_load       <= next_load;
    request_line       <= next_line;
    request_chunk      <= next_chunk;
    request_first      <= next_first;
    request_last       <= next_last;
    request_mask       <= next_mask;
    request_entry      <= next_entry;
    request_generation <= next_generation;
    request_sequence   <= store_sequence;
    request_parity     <= next_parity;
  end

  // One request per window, from the preferred cycle on
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent <= 1'b0;
    end else if (window == WINDOW_W'(WINDOW - 1)) begin
      sent <= 1'b0;
    end else if (request_take) begin
      sent <= 1'b1;
    end
  end

  assign window_open   = ELIGIBLE[window] && !sent;
  assign request_ready = ((prepared_image && image_active) || (prepared_random && random_active))
                       && window_open
                       && (request_load ? place_free[request_line[2:0]] : reserve_free[request_line[2:0]]);

  // ---------------------------------------------------------------------------
  // Outstanding table
  // ---------------------------------------------------------------------------

  logic [ENTRIES-1:0][AGE_W-1:0] entry_age;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_busy     <= '0;
      entry_answered <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (taken && request_entry == 3'(e)) begin
          entry_busy[e]     <= 1'b1;
          entry_answered[e] <= 1'b0;
        end
        if (acknowledge && acknowledge_entry == 3'(e)) begin
          entry_busy[e] <= 1'b0;
        end
        if (release_check && release_entry == 3'(e)) begin
          entry_busy[e] <= 1'b0;
        end
        if (answer && answer_entry == 3'(e)) begin
          entry_answered[e] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (taken && request_entry == 3'(e)) begin
        entry_load[e]     <= request_load;
        entry_line[e]     <= request_line;
        entry_chunk[e]    <= request_chunk;
        entry_first[e]    <= request_first;
        entry_last[e]     <= request_last;
        entry_sequence[e] <= request_sequence;
      end
    end
  end

  // Generation of each entry's latest request. The thread field fills the
  // whole tag above the entry with three or more threads, leaving none.
  if (GENERATION_W > 0) begin : g_generation
    logic [ENTRIES-1:0][GENERATION_W-1:0] generation;
    logic [GENERATION_W-1:0]              generation_step;

    // Reset to all ones, so that the first allocation of an entry steps it
    // to zero
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        generation <= '1;
      end else begin
        for (int e = 0; e < ENTRIES; e++) begin
          if (taken && request_entry == 3'(e)) begin
            generation[e] <= GENERATION_W'(request_generation);
          end
        end
      end
    end

    for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
      assign entry_generation[e] = 2'(generation[e]);
    end

    // The step wraps within the generation field before it is widened
    assign generation_step = generation[next_entry] + GENERATION_W'(1);
    assign next_generation = 2'(generation_step);
  end else begin : g_none
    assign entry_generation = '0;
    assign next_generation  = 2'd0;
  end

  // Age since the request was sent, saturating above the limit
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (taken && request_entry == 3'(e)) begin
        entry_age[e] <= AGE_W'(1);
      end else if (entry_age[e] <= AGE_W'(LONG_LIMIT)) begin
        entry_age[e] <= entry_age[e] + AGE_W'(1);
      end
    end
  end

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      entry_long[e] = (entry_age[e] > AGE_W'(LONG_LIMIT));
    end
  end

endmodule
