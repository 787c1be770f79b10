// ============================================================================
// cta_tb_fabric.sv
// Mesh fabric model behind the eight mesh stops
// ============================================================================

module cta_tb_fabric
  import cta_pkg::*;
(
  input  logic                        strobe,
  input  logic                        rst_n,
  input  logic [TILES-1:0]            req_valid,
  input  logic [TILES-1:0][REQ_W-1:0] req_data,
  output logic [TILES-1:0]            req_credit,
  output logic [TILES-1:0]            rsp_valid,
  output logic [TILES-1:0][RSP_W-1:0] rsp_data,
  input  logic [TILES-1:0]            rsp_credit,
  input  logic [TILES-1:0]            status,
  input  logic                        irq
);

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int LINES        = 256;
  localparam int HORIZON      = 512;
  localparam int D            = CHECK_DELAY;
  localparam int IMAGE_STORES = 128;

  // An acknowledge this many cycles before a load arrives is surely ordered
  // before the load's issue record at the home.
  localparam int MARGIN       = 4;

  // Cycles after a victim load's data in which its check is surely applied.
  localparam int COOLDOWN     = 120;

  localparam int KIND_DATA     = 1;
  localparam int KIND_ACK      = 2;
  localparam int KIND_SPURIOUS = 3;

  localparam int FAULT_NONE    = 0;
  localparam int FAULT_STALE   = 1;
  localparam int FAULT_CORRUPT = 2;
  localparam int FAULT_DROP    = 3;
  localparam int FAULT_REORDER = 4;
  localparam int FAULT_OLD     = 5;
  localparam int FAULT_ROW     = 6;
  localparam int FAULT_ALIAS   = 7;
  localparam int FAULT_SHIFT   = 8;

  localparam int STATE_IDLE     = 0;
  localparam int STATE_ARMED    = 1;
  localparam int STATE_WAIT     = 2;
  localparam int STATE_COOLDOWN = 3;

  // ==========================================================================
  // Configuration, set by the test before each run
  // ==========================================================================

  int          threads;
  logic [25:0] base;
  int          pattern;
  logic [10:0] hot [TILES];
  logic [31:0] seed;
  int          credits_initial;
  int          credit_delay;
  longint      credit_hold_until;
  int          perform_min;
  int          perform_max;
  int          ack_min;
  int          ack_max;
  int          ack_long_percent;
  int          ack_long_min;
  int          ack_long_max;
  int          load_min;
  int          load_max;
  int          skew_percent;
  int          burst_period;
  int          burst_width;
  int          junk_percent;
  int          hold_tile;
  longint      hold_until;
  longint      hold_all_until;
  bit          long_each;
  bit          long_taken [TILES][32];
  int          long_budget;
  int          long_percent;
  int          long_min;
  int          long_max;
  int          spurious_budget;
  int          status_budget;
  int          status_percent;
  int          event_percent;
  bit          long_exact;
  bit          irq_enable;
  bit          value_faults;

  // one tile's requests, answered by the test
  int          directed_tile;
  int          released_tag;
  int          credit_grant;
  longint      forced_time;
  int          forced_byte;
  logic [15:0] forced_stale;
  bit          stale_counted;
  bit          others_held;

  // ==========================================================================
  // Bench state
  // ==========================================================================

  longint      cycle;
  int          errors;
  longint      rng;
  bit          rst_prev;
  longint      reset_cycles;
  longint      release_cycle;
  longint      status_from;

  // run phase
  bit          run_started;
  longint      stop_at;
  longint      tile_stop_at [TILES];
  longint      image_done_cycle;
  int          image_acks [TILES];
  int          tiles_done;

  // request credits
  int          credits_tile [TILES];
  int          initial_owed [TILES];
  longint      credit_due [TILES][$];

  // response credits
  int          rsp_free [TILES];
  int          rsp_inside [TILES];
  int          rsp_total [TILES];
  int          scheduled [TILES];

  // outstanding entries, indexed by 8 * thread + entry
  bit          entry_busy [TILES][32];
  bit          entry_queued [TILES][32];
  longint      entry_reuse_at [TILES][32];
  longint      entry_touched [TILES][32];
  longint      entry_hold [TILES][32];
  int          allocations [TILES][32];

  // thread model
  int          store_count [TILES][4];
  int          image_count [TILES][4];
  int          image_total [TILES];
  longint      last_request [TILES][4];
  logic [7:0]  phase_candidates [TILES];
  logic [31:0] lfsr [TILES][4][2][2];
  bit          lfsr_candidate [2][2][2];
  bit          lfsr_reported;
  longint      reuse_closest;

  // requests waiting at the mesh stops
  typedef struct {
    int          tag;
    int          thread;
    int          entry;
    int          generation;
    int          line;
    int          chunk;
    int          first;
    int          last;
    bit          load;
    logic [15:0] mask;
    logic [7:0]  code;
    longint      arrival;
    longint      ready;
    bit          image;
    bit          held;
  } request_t;

  request_t    waiting [TILES][$];

  // response calendar, one entry per tile and cycle
  bit           slot_valid [TILES][HORIZON];
  longint       slot_time  [TILES][HORIZON];
  logic [143:0] slot_flit  [TILES][HORIZON];
  int           slot_kind  [TILES][HORIZON];
  int           slot_line  [TILES][HORIZON];
  int           slot_chunk [TILES][HORIZON];
  logic [15:0]  slot_mask  [TILES][HORIZON];
  logic [7:0]   slot_code  [TILES][HORIZON];
  int           slot_entry [TILES][HORIZON];
  bit           slot_image [TILES][HORIZON];
  bit           slot_long  [TILES][HORIZON];
  bit           slot_status[TILES][HORIZON];
  bit           slot_victim[TILES][HORIZON];
  longint       slot_arrival[TILES][HORIZON];
  int           slot_acked_then[TILES][HORIZON];

  // memory image and the home's view of it
  logic [7:0]  memory [LINES][64];
  longint      byte_ack [LINES][64];
  logic [7:0]  view_last [LINES][64];
  logic [7:0]  view_prev [LINES][64];
  int          view_index [LINES][64];
  bit          view_written [LINES][64];
  bit          view_prev_known [LINES][64];
  int          line_acked [LINES];
  int          row_written [LINES][4];
  int          line_pending [LINES];
  longint      line_last_ack [LINES];

  // acknowledge history per line, for the unverifiable bound
  longint      history_time [LINES][32];
  logic [63:0] history_bytes [LINES][32];
  int          history_count [LINES];

  typedef struct {
    int          line;
    logic [63:0] bytes;
    longint      opens;
    longint      closes;
  } watch_t;

  watch_t      watches [$];

  // expected counters since the last clear
  int          expect_requests [TILES];
  int          expect_commits [TILES];
  int          expect_checks [TILES];
  int          expect_errors [TILES];
  int          expect_dropped [TILES];
  int          expect_fabric [TILES];
  int          expect_long [TILES];
  int          possible_unverif;
  int          possible_long;

  // statistics
  int          exact_skew;
  int          same_cycle;
  int          same_cycle_next;
  int          long_commits_most;
  int          discarded;
  int          generation_drops;
  longint      last_ack_cycle [TILES];
  longint      last_load_time [TILES];
  int          last_load_entry [TILES];
  logic [143:0] last_load_flit [TILES];
  int          last_ack_line [TILES];
  longint      last_arrival [TILES];
  longint      last_delivery [TILES];
  longint      grant_cycle;
  int          armed_line [TILES];
  int          armed_tile_count;

  // faults
  int          fault_plan [$];
  int          fault_state;
  int          fault_kind;
  int          fault_line;
  logic [63:0] fault_bytes;
  logic [7:0]  fault_overlay [64];
  longint      fault_eligible;
  longint      fault_cooldown_end;
  longint      fault_armed_at;
  int          faults_done;
  int          fault_tries;
  int          starve_line;
  int          starve_chunk;
  int          starve_byte;
  bit          shift_done;
  longint      shift_ack;
  int          shift_index;
  int          status_count;
  int          spurious_kind;
  int          stale_row_loads;
  int          fault_gap;
  longint      fault_next;
  bit          victim_seen [TILES];
  longint      victim_cycle [TILES];
  int          irq_mismatch;

  // value faults, one at a time at each home
  int          home_faults [TILES];
  longint      home_fault_until [TILES];
  int          home_fault_line [TILES];
  logic [63:0] home_fault_bytes [TILES];

  // first error expected at each home
  bit          first_set [TILES];
  longint      first_arrival [TILES];
  logic [31:0] first_fixed [TILES];
  logic [15:0] first_bytes [TILES];
  logic [7:0]  first_loaded [TILES][16];
  logic [7:0]  first_last [TILES][16];
  logic [7:0]  first_prev [TILES][16];
  bit          first_prev_known [TILES][16];
  int          first_version_gap [TILES][16];

  // ==========================================================================
  // Helpers
  // ==========================================================================

  function automatic void fail(input string text);
    errors++;
    if (errors <= 20)
      $display("BENCH ERROR fabric cycle %0d: %s", cycle, text);
  endfunction

  function automatic int random(input int range);
    if (range <= 1)
      return 0;
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 7);
    rng = rng ^ (rng << 17);
    return int'((rng >> 11) % longint'(range));
  endfunction

  function automatic int between(input int low, input int high);
    return (high <= low) ? low : low + random(high - low + 1);
  endfunction

  function automatic bit chance(input int percent);
    return random(100) < percent;
  endfunction

  function automatic logic [31:0] lfsr_step(input logic [31:0] state, input int direction);
    if (direction == 0)
      return (state >> 1) ^ (state[0] ? 32'h8020_0003 : 32'h0);
    return (state << 1) ^ (state[31] ? 32'h0040_0007 : 32'h0);
  endfunction

  function automatic int image_quota(input int thread);
    int count;
    count = 0;
    for (int n = 0; n < IMAGE_STORES; n++)
      if (n % threads == thread)
        count++;
    return count;
  endfunction

  function automatic logic [63:0] line_bytes(input int chunk, input logic [15:0] mask);
    return 64'(mask) << (16 * chunk);
  endfunction

  // tag and store code fields
  function automatic int thread_bits();
    return $clog2(threads);
  endfunction

  function automatic int generations();
    return 1 << (2 - thread_bits());
  endfunction

  function automatic int make_tag(input int thread, input int entry, input int generation);
    return ((generation % generations()) << (3 + thread_bits())) | (thread << 3) | entry;
  endfunction

  function automatic logic [7:0] store_code(input int tile, input int thread, input int stores);
    return 8'((tile << 5) | (thread << (5 - thread_bits())) | (stores % (1 << (5 - thread_bits()))));
  endfunction

  // ==========================================================================
  // Set-up
  // ==========================================================================

  function automatic void defaults();
    threads           = THREADS;
    base              = '0;
    pattern           = 0;
    seed              = '0;
    credits_initial   = 16;
    credit_delay      = 1;
    credit_hold_until = 0;
    perform_min       = 0;
    perform_max       = 0;
    ack_min           = 1;
    ack_max           = 2;
    ack_long_percent  = 0;
    ack_long_min      = 12;
    ack_long_max      = 20;
    load_min          = 1;
    load_max          = 2;
    skew_percent      = 0;
    burst_period      = 0;
    burst_width       = 0;
    junk_percent      = 50;
    hold_tile         = -1;
    hold_until        = 0;
    hold_all_until    = 0;
    long_each         = 0;
    long_budget       = 0;
    long_percent      = 0;
    long_min          = 90;
    long_max          = 110;
    spurious_budget   = 0;
    status_budget     = 0;
    status_percent    = 10;
    event_percent     = 2;
    long_exact        = 1;
    value_faults      = 0;
    directed_tile     = -1;
    released_tag      = -1;
    credit_grant      = 0;
    forced_time       = -1;
    forced_byte       = -1;
    forced_stale      = '0;
    stale_counted     = 0;
    others_held       = 0;
    fault_gap         = 40;
    for (int t = 0; t < TILES; t++) begin
      hot[t] = '0;
      for (int key = 0; key < 32; key++)
        long_taken[t][key] = 0;
    end
  endfunction

  // entries of the present threads not yet held past the long limit
  function automatic int long_each_left();
    int count;
    count = 0;
    for (int t = 0; t < TILES; t++)
      for (int thread = 0; thread < threads; thread++)
        for (int entry = 0; entry < ENTRIES; entry++)
          count += int'(!long_taken[t][8 * thread + entry]);
    return count;
  endfunction

  function automatic void clear_counts();
    for (int t = 0; t < TILES; t++) begin
      expect_requests[t] = 0;
      expect_commits[t]  = 0;
      expect_checks[t]   = 0;
      expect_errors[t]   = 0;
      expect_dropped[t]  = 0;
      expect_fabric[t]   = 0;
      expect_long[t]     = 0;
      victim_seen[t]      = 0;
      victim_cycle[t]     = 0;
      first_set[t]        = 0;
      home_faults[t]      = 0;
      home_fault_until[t] = 0;
      home_fault_line[t]  = -1;
      home_fault_bytes[t] = '0;
    end
    possible_unverif = 0;
    possible_long    = 0;
    status_from      = cycle + 64;
  endfunction

  // Everything in flight is dropped, as a mesh stop does while rst_n is low.
  // The memory keeps the stores performed so far.
  function automatic void reset_state();
    for (int t = 0; t < TILES; t++) begin
      discarded += waiting[t].size() + scheduled[t];
      waiting[t].delete();
      credit_due[t].delete();
      credits_tile[t]     = 0;
      initial_owed[t]     = 0;
      rsp_free[t]         = 0;
      rsp_inside[t]       = 0;
      rsp_total[t]        = 0;
      scheduled[t]        = 0;
      image_acks[t]       = 0;
      image_total[t]      = 0;
      phase_candidates[t] = 8'hff;
      last_ack_cycle[t]   = -10;
      last_load_time[t]   = -10;
      last_load_entry[t]  = 0;
      last_ack_line[t]    = -1;
      last_arrival[t]     = -1000;
      last_delivery[t]    = -1000;
      tile_stop_at[t]     = -1;
      armed_line[t]       = -1;
      for (int k = 0; k < 4; k++) begin
        store_count[t][k]  = 0;
        image_count[t][k]  = 0;
        last_request[t][k] = -1000;
      end
      for (int key = 0; key < 32; key++) begin
        entry_busy[t][key]     = 0;
        entry_queued[t][key]   = 0;
        entry_reuse_at[t][key] = 0;
        entry_touched[t][key]  = -1000;
        entry_hold[t][key]     = 0;
        allocations[t][key]    = 0;
      end
      for (int s = 0; s < HORIZON; s++)
        slot_valid[t][s] = 0;
    end
    for (int l = 0; l < LINES; l++) begin
      line_acked[l]    = 0;
      for (int c = 0; c < 4; c++)
        row_written[l][c] = 0;
      line_pending[l]  = 0;
      line_last_ack[l] = cycle;
      history_count[l] = 0;
      for (int b = 0; b < 64; b++) begin
        byte_ack[l][b]        = 0;
        view_written[l][b]    = 0;
        view_prev_known[l][b] = 0;
        view_index[l][b]      = 0;
        view_last[l][b]       = memory[l][b];
        view_prev[l][b]       = memory[l][b];
      end
    end
    watches.delete();
    run_started      = 0;
    stop_at          = -1;
    image_done_cycle = -1;
    tiles_done       = 0;
    fault_state      = STATE_IDLE;
    fault_kind       = FAULT_NONE;
    clear_counts();
  endfunction

  initial begin
    cycle            = 0;
    errors           = 0;
    rng              = 64'h9e37_79b9_7f4a_7c15;
    rst_prev         = 0;
    reset_cycles     = 0;
    release_cycle    = 0;
    status_from      = 0;
    irq_enable       = 0;
    exact_skew       = 0;
    same_cycle       = 0;
    same_cycle_next  = 0;
    long_commits_most = 0;
    discarded        = 0;
    generation_drops = 0;
    faults_done      = 0;
    fault_tries      = 0;
    starve_line      = 0;
    starve_chunk     = 0;
    starve_byte      = 0;
    shift_done       = 0;
    shift_ack        = 0;
    shift_index      = 0;
    status_count     = 0;
    spurious_kind    = 0;
    stale_row_loads  = 0;
    fault_next       = 0;
    irq_mismatch     = 0;
    lfsr_reported    = 0;
    reuse_closest    = 1000;
    grant_cycle      = -1;
    armed_tile_count = 0;
    fault_armed_at   = 0;
    req_credit       = '0;
    rsp_valid        = '0;
    rsp_data         = '0;
    defaults();
    for (int l = 0; l < LINES; l++)
      for (int b = 0; b < 64; b++)
        memory[l][b] = 8'(l * 7 + b * 13 + 1);
    for (int d = 0; d < 2; d++)
      for (int i = 0; i < 2; i++)
        for (int w = 0; w < 2; w++)
          lfsr_candidate[d][i][w] = 1;
    reset_state();
    discarded = 0;
  end

  function automatic void set_seed(input longint value);
    rng = value ^ 64'h9e37_79b9_7f4a_7c15;
    if (rng == 0)
      rng = 1;
  endfunction

  // START: threads restart their sequences and LFSRs, and the image pass begins
  function automatic void begin_run();
    image_done_cycle = -1;
    tiles_done       = 0;
    for (int t = 0; t < TILES; t++)
      begin_tile_run(t);
  endfunction

  // START written to one tile
  function automatic void begin_tile_run(input int tile);
    logic [31:0] start;
    run_started        = 1;
    stop_at            = -1;
    tile_stop_at[tile] = -1;
    image_acks[tile]   = 0;
    image_total[tile]  = 0;
    for (int k = 0; k < 4; k++) begin
      store_count[tile][k] = 0;
      image_count[tile][k] = 0;
      start = seed ^ {3'(tile), 2'(k), 27'h0};
      if (start == 0)
        start = 32'h1;
      for (int d = 0; d < 2; d++)
        for (int i = 0; i < 2; i++)
          lfsr[tile][k][d][i] = start;
    end
  endfunction

  function automatic void note_stop();
    stop_at = cycle;
  endfunction

  function automatic void note_tile_stop(input int tile);
    tile_stop_at[tile] = cycle;
  endfunction

  // done falls at STOP, so random traffic waits for a new image pass of every tile
  function automatic void clear_done();
    tiles_done       = 0;
    image_done_cycle = -1;
  endfunction

  // Another hot set. The memory then holds bytes that no store of the
  // cluster wrote, and the homes keep their rows of the old one.
  function automatic void move_region(input logic [25:0] new_base);
    base = new_base;
    for (int l = 0; l < LINES; l++)
      for (int b = 0; b < 64; b++)
        memory[l][b] = 8'(l * 11 + b * 5 + int'(new_base[7:0])) ^ 8'ha5;
  endfunction

  function automatic bit quiet();
    for (int t = 0; t < TILES; t++)
      if (waiting[t].size() != 0 || scheduled[t] != 0)
        return 0;
    return 1;
  endfunction

  function automatic int outstanding();
    int count;
    count = 0;
    for (int t = 0; t < TILES; t++)
      for (int key = 0; key < 32; key++)
        count += int'(entry_busy[t][key]);
    return count;
  endfunction

  function automatic void show_state();
    int busy;
    for (int t = 0; t < TILES; t++) begin
      busy = 0;
      for (int key = 0; key < 32; key++)
        busy += int'(entry_busy[t][key]);
      $display("BENCH tile %0d: %0d requests, %0d outstanding, %0d waiting, %0d responses placed, request credits %0d, response credits %0d free %0d in the tile",
               t, expect_requests[t], busy, waiting[t].size(), scheduled[t], credits_tile[t], rsp_free[t], rsp_inside[t]);
    end
  endfunction

  function automatic bit in_burst(input longint time_value);
    if (burst_period == 0)
      return 1;
    return (time_value % longint'(burst_period)) < longint'(burst_width);
  endfunction

  // ==========================================================================
  // Response calendar
  // ==========================================================================

  function automatic longint find_slot(input int tile, input longint earliest);
    longint time_value;
    time_value = (earliest <= cycle) ? cycle + 1 : earliest;
    while (time_value < cycle + HORIZON - 4) begin
      if (!slot_valid[tile][int'(time_value % HORIZON)] && in_burst(time_value))
        return time_value;
      time_value++;
    end
    return -1;
  endfunction

  function automatic int place(input int tile, input longint time_value, input int kind, input int key,
                               input logic [143:0] flit);
    int s;
    s = int'(time_value % HORIZON);
    slot_valid[tile][s]      = 1;
    slot_time[tile][s]       = time_value;
    slot_flit[tile][s]       = flit;
    slot_kind[tile][s]       = kind;
    slot_entry[tile][s]      = key;
    slot_line[tile][s]       = 0;
    slot_chunk[tile][s]      = 0;
    slot_mask[tile][s]       = '0;
    slot_code[tile][s]       = '0;
    slot_image[tile][s]      = 0;
    slot_long[tile][s]       = 0;
    slot_status[tile][s]     = flit[15:7] != '0;
    slot_victim[tile][s]     = 0;
    slot_arrival[tile][s]    = 0;
    slot_acked_then[tile][s] = 0;
    rsp_free[tile]--;
    scheduled[tile]++;
    return s;
  endfunction

  function automatic logic [143:0] response(input logic [1:0] kind, input int tag, input bit fabric_error,
                                            input logic [127:0] data);
    logic [143:0] flit;
    flit          = '0;
    flit[1:0]     = kind;
    flit[6:2]     = 5'(tag);
    flit[15:7]    = fabric_error ? 9'h1 << (status_count % 9) : 9'h0;
    status_count += int'(fabric_error);
    flit[143:16]  = data;
    return flit;
  endfunction

  function automatic logic [127:0] junk();
    logic [127:0] value;
    for (int k = 0; k < 4; k++)
      value[32 * k +: 32] = 32'(random(32'h7fff_ffff)) ^ 32'(random(65536) << 16);
    return value;
  endfunction

  // ==========================================================================
  // Request arrival and checks
  // ==========================================================================

  function automatic void predict(input int tile, input int thread, input request_t request);
    logic [31:0] value;
    int          line;
    int          first;
    int          last;
    int          a;
    int          b;
    bit          match;
    bit          any;
    for (int d = 0; d < 2; d++)
      for (int i = 0; i < 2; i++) begin
        for (int w = 0; w < 2; w++) begin
          value = (w == 0) ? lfsr[tile][thread][d][i] : lfsr_step(lfsr[tile][thread][d][i], d);
          case (pattern)
            1:       line = int'({value[7:3], hot[tile][10:8]});
            2:       line = int'(hot[tile][7:0]);
            default: line = int'(value[7:0]);
          endcase
          a     = int'(value[13:10]);
          b     = int'(value[17:14]);
          first = (a < b) ? a : b;
          last  = (a < b) ? b : a;
          match = line == request.line && int'(value[9:8]) == request.chunk && first == request.first
                  && last == request.last && value[18] == request.load;
          if (!match)
            lfsr_candidate[d][i][w] = 0;
        end
        lfsr[tile][thread][d][i] = lfsr_step(lfsr[tile][thread][d][i], d);
      end
    any = 0;
    for (int d = 0; d < 2; d++)
      for (int i = 0; i < 2; i++)
        for (int w = 0; w < 2; w++)
          any |= lfsr_candidate[d][i][w];
    if (!any && !lfsr_reported) begin
      lfsr_reported = 1;
      fail($sformatf("tile %0d thread %0d: random request (line %0d chunk %0d bytes %0d..%0d %s) follows no reading of the LFSR",
                     tile, thread, request.line, request.chunk, request.first, request.last,
                     request.load ? "load" : "store"));
    end
  endfunction

  function automatic string lfsr_readings();
    string text;
    string shift;
    string image;
    string taken;
    text = "";
    for (int d = 0; d < 2; d++)
      for (int i = 0; i < 2; i++)
        for (int w = 0; w < 2; w++)
          if (lfsr_candidate[d][i][w]) begin
            shift = (d == 0) ? "right" : "left";
            image = (i == 0) ? "not stepped by" : "stepped by";
            taken = (w == 0) ? "before" : "after";
            text  = {text, " (", shift, " shift, ", image, " image stores, request taken ", taken, " the step)"};
          end
    return text;
  endfunction

  function automatic void step_image_lfsr(input int tile, input int thread);
    for (int d = 0; d < 2; d++)
      lfsr[tile][thread][d][1] = lfsr_step(lfsr[tile][thread][d][1], d);
  endfunction

  function automatic void arrive(input int tile);
    logic [REQ_W-1:0] flit;
    logic [39:0]      address;
    logic [15:0]      mask;
    logic [127:0]     data;
    logic [7:0]       code;
    request_t         request;
    int               tag;
    int               thread;
    int               entry;
    int               generation;
    int               key;
    int               first;
    int               last;
    int               n;
    int               expected_line;
    bit               usable;
    longint           stopped;
    string            where;

    flit       = req_data[tile];
    address    = flit[41:2];
    mask       = flit[57:42];
    tag        = int'(flit[62:58]);
    data       = flit[190:63];
    entry      = tag & 7;
    thread     = (tag >> 3) & ((1 << thread_bits()) - 1);
    generation = tag >> (3 + thread_bits());
    key        = 8 * thread + entry;
    usable     = 1;
    where      = $sformatf("tile %0d tag %0d", tile, tag);

    // credit
    if (credits_tile[tile] <= 0)
      fail($sformatf("%s: request sent without a request credit", where));
    else
      credits_tile[tile]--;

    // flit fields
    if (^flit != 1'b0)
      fail($sformatf("%s: request parity wrong", where));
    if (flit[1:0] != REQ_LOAD && flit[1:0] != REQ_STORE) begin
      fail($sformatf("%s: request type %0b", where, flit[1:0]));
      usable = 0;
    end
    first = -1;
    last  = -1;
    for (int k = 0; k < 16; k++)
      if (mask[k]) begin
        if (first < 0)
          first = k;
        last = k;
      end
    if (first < 0) begin
      fail($sformatf("%s: empty byte mask", where));
      usable = 0;
    end else if (mask != 16'((32'h1 << (last + 1)) - (32'h1 << first)))
      fail($sformatf("%s: mask %04h not contiguous", where, mask));
    if (first >= 0 && int'(address[3:0]) != first)
      fail($sformatf("%s: address %010h does not start at byte %0d of the mask", where, address, first));
    if (address[39:14] != base)
      fail($sformatf("%s: address %010h outside the hot set at base %07h", where, address, base));
    if (thread >= threads) begin
      fail($sformatf("%s: thread %0d does not exist", where, thread));
      usable = 0;
    end
    if (!usable)
      return;

    code = store_code(tile, thread, store_count[tile][thread]);
    for (int k = 0; k < 16; k++) begin
      if ((!mask[k] || flit[1:0] == REQ_LOAD) && data[8 * k +: 8] != 8'h0)
        fail($sformatf("%s: data byte %0d is %02h outside the store", where, k, data[8 * k +: 8]));
      if (mask[k] && flit[1:0] == REQ_STORE && data[8 * k +: 8] != code)
        fail($sformatf("%s: store byte %0d is %02h, store code %02h", where, k, data[8 * k +: 8], code));
    end

    // entry and generation
    if (entry_busy[tile][key])
      fail($sformatf("%s: entry %0d of thread %0d reused while its request is outstanding", where, entry, thread));
    else if (cycle < entry_reuse_at[tile][key])
      fail($sformatf("%s: entry %0d of thread %0d reused %0d cycles too early", where, entry, thread,
                     entry_reuse_at[tile][key] - cycle));
    if (generation != allocations[tile][key] % generations())
      fail($sformatf("%s: generation %0d at allocation %0d of entry %0d of thread %0d, expected %0d", where, generation,
                     allocations[tile][key], entry, thread, allocations[tile][key] % generations()));
    if (key == last_load_entry[tile] && cycle - last_load_time[tile] < reuse_closest)
      reuse_closest = cycle - last_load_time[tile];

    // issue window, whose phase the bench finds from the traffic
    if (last_request[tile][thread] > -1000)
      for (int p = 0; p < 8; p++)
        if ((cycle - p + 64) / 8 == (last_request[tile][thread] - p + 64) / 8)
          phase_candidates[tile][p] = 0;
    if (phase_candidates[tile] == 8'h0 && last_request[tile][thread] > -1000) begin
      fail($sformatf("%s: thread %0d sent twice within one issue window", where, thread));
      phase_candidates[tile] = 8'hff;
    end
    last_request[tile][thread] = cycle;

    request.tag        = tag;
    request.thread     = thread;
    request.entry      = entry;
    request.generation = generation;
    request.line       = int'(address[13:6]);
    request.chunk      = int'(address[5:4]);
    request.first      = first;
    request.last       = last;
    request.load       = flit[1:0] == REQ_LOAD;
    request.mask       = mask;
    request.code       = code;
    request.arrival    = cycle;
    request.ready      = cycle + between(perform_min, perform_max);
    request.image      = 0;
    request.held       = 0;

    // held back while a stray response for the entry is on its way
    if (request.ready < entry_hold[tile][key])
      request.ready = entry_hold[tile][key];

    // run phase
    stopped = stop_at;
    if (tile_stop_at[tile] >= 0 && (stopped < 0 || tile_stop_at[tile] < stopped))
      stopped = tile_stop_at[tile];
    if (!run_started)
      fail($sformatf("%s: request with no run started", where));
    else if (stopped >= 0 && cycle > stopped + 24)
      fail($sformatf("%s: request %0d cycles after STOP", where, cycle - stopped));
    else if (image_count[tile][thread] < image_quota(thread)) begin
      n             = thread + image_count[tile][thread] * threads;
      expected_line = tile + 8 * (n >> 2);
      request.image = 1;
      if (request.load || mask != 16'hffff || request.line != expected_line || request.chunk != (n & 3))
        fail($sformatf("%s: image store %0d expected line %0d chunk %0d, got %s line %0d chunk %0d mask %04h",
                       where, n, expected_line, n & 3, request.load ? "load" : "store", request.line,
                       request.chunk, mask));
      image_count[tile][thread]++;
      image_total[tile]++;
      step_image_lfsr(tile, thread);
    end else begin
      if (image_done_cycle < 0 || cycle <= image_done_cycle + 1)
        fail($sformatf("%s: random request before every tile finished its image pass", where));
      if (pattern == 1 && request.line[2:0] != int'(hot[tile][10:8]))
        fail($sformatf("%s: line %0d is not of hot home %0d", where, request.line, hot[tile][10:8]));
      if (pattern == 2 && request.line != int'(hot[tile][7:0]))
        fail($sformatf("%s: line %0d is not the hot line %0d", where, request.line, hot[tile][7:0]));
      predict(tile, thread, request);
    end
    if (!request.load)
      store_count[tile][thread]++;

    // The entry sweep holds a load before it is performed, so that it takes
    // no response credit and the thread moves on to its higher entries.
    if (long_each && request.load && !request.image && !long_taken[tile][key] && fault_state != STATE_WAIT) begin
      request.held          = 1;
      request.ready         = cycle + between(long_min, long_max);
      long_taken[tile][key] = 1;
    end

    // same-cycle commit and issue at one tile
    if (request.load && last_ack_cycle[tile] == cycle - 1 && last_ack_line[tile] == request.line) begin
      same_cycle++;
      armed_line[tile] = request.line;
    end

    last_arrival[tile] = cycle;

    entry_busy[tile][key]    = 1;
    entry_queued[tile][key]  = 1;
    entry_touched[tile][key] = cycle;
    allocations[tile][key]++;
    expect_requests[tile]++;
    waiting[tile].push_back(request);
  endfunction

  // ==========================================================================
  // Serialization
  // ==========================================================================

  function automatic bit fenced(input request_t request);
    int home;
    home = request.line & 7;
    if (!request.load && cycle < home_fault_until[home] && request.line == home_fault_line[home]
        && (line_bytes(request.chunk, request.mask) & home_fault_bytes[home]) != '0)
      return 1;
    if (fault_state != STATE_COOLDOWN)
      return 0;
    if (request.line != fault_line || request.load)
      return 0;
    return (line_bytes(request.chunk, request.mask) & fault_bytes) != '0;
  endfunction

  // Stores to one chunk of the hot line wait while the other chunks take
  // over 64 commits, so that the chunk's row goes stale. For the version
  // aliasing faults the stores to one byte wait until its entry is some 200
  // commits old, where an entry left unclamped would read as newer again.
  function automatic bit starved(input request_t request);
    bit touches;
    if (fault_state != STATE_ARMED || request.load || request.line != starve_line)
      return 0;
    touches = line_bytes(request.chunk, request.mask)[starve_byte];
    case (fault_kind)
      FAULT_ROW:   return request.chunk == starve_chunk;
      FAULT_ALIAS: return touches;
      FAULT_SHIFT: return shift_done ? request.chunk == starve_byte / 16
                                     : touches && line_acked[starve_line] - view_index[starve_line][starve_byte] < 196;
      default:     return 0;
    endcase
  endfunction

  function automatic int starved_stores(input int tile);
    int count;
    count = 0;
    foreach (waiting[tile][i])
      count += int'(starved(waiting[tile][i]));
    return count;
  endfunction

  function automatic void write_store(input int tile, input request_t request, input longint ack_time,
                                      input bit perform);
    int index;
    for (int k = 0; k < 16; k++)
      if (request.mask[k]) begin
        index = 16 * request.chunk + k;
        if (perform)
          memory[request.line][index] = request.code;
        byte_ack[request.line][index] = ack_time;
      end
  endfunction

  function automatic void place_ack(input int tile, input request_t request, input longint ack_time);
    int s;
    s = place(tile, ack_time, KIND_ACK, 8 * request.thread + request.entry,
              response(RSP_ACK, request.tag, status_budget > 0 && chance(status_percent), junk()));
    if (slot_status[tile][s])
      status_budget--;
    slot_line[tile][s]  = request.line;
    slot_chunk[tile][s] = request.chunk;
    slot_mask[tile][s]  = request.mask;
    slot_code[tile][s]  = request.code;
    slot_image[tile][s] = request.image;
    line_pending[request.line]++;
    if (ack_time > line_last_ack[request.line])
      line_last_ack[request.line] = ack_time;
  endfunction

  function automatic longint ack_earliest(input int line);
    longint earliest;
    if (ack_long_percent > 0 && chance(ack_long_percent))
      earliest = cycle + between(ack_long_min, ack_long_max);
    else
      earliest = cycle + between(ack_min, ack_max);
    if (earliest <= line_last_ack[line])
      earliest = line_last_ack[line] + 1;
    return earliest;
  endfunction

  function automatic bit perform_store(input int tile, input request_t request);
    longint ack_time;
    if (forced_time >= 0)
      ack_time = (forced_time > line_last_ack[request.line]) ? find_slot(tile, forced_time) : -1;
    else
      ack_time = find_slot(tile, ack_earliest(request.line));
    if (ack_time < 0 || (forced_time >= 0 && ack_time != forced_time))
      return 0;

    // acknowledged, but the memory keeps its old bytes
    if (fault_state == STATE_ARMED && fault_kind == FAULT_DROP && line_pending[request.line] == 0) begin
      fault_bytes = '0;
      for (int k = 0; k < 16; k++)
        if (request.mask[k] && memory[request.line][16 * request.chunk + k] != request.code) begin
          fault_bytes[16 * request.chunk + k]   = 1;
          fault_overlay[16 * request.chunk + k] = request.code;
        end
      if (fault_bytes != '0) begin
        fault_line     = request.line;
        fault_eligible = ack_time + MARGIN;
        fault_state    = STATE_WAIT;
        write_store(tile, request, ack_time, 0);
        place_ack(tile, request, ack_time);
        return 1;
      end
    end

    if (fault_state == STATE_ARMED && fault_kind == FAULT_SHIFT && !shift_done && request.line == starve_line
        && line_bytes(request.chunk, request.mask)[starve_byte]) begin
      shift_done  = 1;
      shift_ack   = ack_time;
      shift_index = view_index[starve_line][starve_byte];
    end

    // A store over bytes still waiting for their victim load makes them
    // agree again. With none left the fault is tried afresh.
    if (fault_state == STATE_WAIT && request.line == fault_line) begin
      fault_bytes &= ~line_bytes(request.chunk, request.mask);
      if (fault_bytes == '0) begin
        fault_plan.push_front(fault_kind);
        fault_state = STATE_IDLE;
      end
    end

    write_store(tile, request, ack_time, 1);
    place_ack(tile, request, ack_time);
    return 1;
  endfunction

  // Two stores to one chunk, serialized first then second, with the second
  // acknowledged first. The home then holds the first one's bytes as last.
  function automatic bit perform_reorder(input int tile, input int index);
    request_t first_store;
    request_t second_store;
    logic [15:0] overlap;
    longint second_ack;
    longint first_ack;
    int     other;
    int     other_index;
    first_store = waiting[tile][index];
    if (first_store.load || line_pending[first_store.line] != 0)
      return 0;
    other       = -1;
    other_index = -1;
    for (int t = 0; t < TILES && other < 0; t++)
      for (int i = 0; i < waiting[t].size() && other < 0; i++) begin
        second_store = waiting[t][i];
        overlap      = second_store.mask & first_store.mask;
        if (!(t == tile && i == index) && !second_store.load && second_store.line == first_store.line
            && second_store.chunk == first_store.chunk && overlap != '0 && second_store.code != first_store.code
            && cycle >= second_store.ready && rsp_free[t] >= ((t == tile) ? 2 : 1)) begin
          other       = t;
          other_index = i;
        end
      end
    if (other < 0)
      return 0;
    second_store = waiting[other][other_index];
    overlap      = second_store.mask & first_store.mask;
    second_ack   = find_slot(other, ack_earliest(first_store.line));
    if (second_ack < 0)
      return 0;
    first_ack = find_slot(tile, second_ack + 1);
    if (first_ack < 0 || (other == tile && first_ack == second_ack))
      return 0;

    write_store(tile, first_store, first_ack, 1);
    write_store(other, second_store, first_ack, 1);
    place_ack(other, second_store, second_ack);
    place_ack(tile, first_store, first_ack);
    fault_bytes = '0;
    for (int k = 0; k < 16; k++)
      if (overlap[k]) begin
        fault_bytes[16 * first_store.chunk + k]   = 1;
        fault_overlay[16 * first_store.chunk + k] = first_store.code;
      end
    fault_line     = first_store.line;
    fault_eligible = first_ack + MARGIN;
    fault_state    = STATE_WAIT;

    // both leave their queues, the later index first
    entry_queued[tile][8 * first_store.thread + first_store.entry]    = 0;
    entry_queued[other][8 * second_store.thread + second_store.entry] = 0;
    credit_due[tile].push_back(cycle + credit_delay);
    credit_due[other].push_back(cycle + credit_delay);
    if (other == tile && other_index > index) begin
      waiting[tile].delete(other_index);
      waiting[tile].delete(index);
    end else if (other == tile) begin
      waiting[tile].delete(index);
      waiting[tile].delete(other_index);
    end else begin
      waiting[tile].delete(index);
      waiting[other].delete(other_index);
    end
    return 1;
  endfunction

  function automatic void expect_first(input int home, input int tile, input request_t request, input int byte_index,
                                       input logic [7:0] loaded, input bit versions);
    int k;
    int index;
    k     = byte_index;
    index = 16 * request.chunk + k;
    if (!first_set[home]) begin
      first_set[home]     = 1;
      first_arrival[home] = request.arrival;
      first_bytes[home]   = '0;
      first_fixed[home]   = {1'b1, 4'h0, 3'(tile), 2'(request.thread), 3'(request.entry), 5'(request.line >> 3),
                             2'(request.chunk), 12'h0};
    end else if (first_fixed[home][26:12] != {3'(tile), 2'(request.thread), 3'(request.entry),
                                                5'(request.line >> 3), 2'(request.chunk)}
                 || first_arrival[home] != request.arrival)
      return;
    first_bytes[home][k]         = 1;
    first_loaded[home][k]        = loaded;
    first_last[home][k]          = view_last[request.line][index];
    first_prev[home][k]          = view_prev[request.line][index];
    first_prev_known[home][k]    = view_prev_known[request.line][index];
    first_version_gap[home][k]   = (versions && line_acked[request.line] - view_index[request.line][index] <= 60)
                                   ? (line_acked[request.line] - view_index[request.line][index]) : -1;
  endfunction

  function automatic bit perform_load(input int tile, input request_t request);
    longint       newest;
    longint       data_time;
    longint       target;
    logic [127:0] data;
    bit           hold;
    bit           hold_each;
    bit           use_junk;
    bit           victim;
    bit           exact_view;
    logic [63:0]  wrong;
    int           index;
    int           home;
    int           chosen;
    int           s;
    int           key;
    logic [7:0]   value;

    key    = 8 * request.thread + request.entry;
    home   = request.line & 7;
    newest = 0;
    for (int k = 0; k < 16; k++)
      if (request.mask[k] && byte_ack[request.line][16 * request.chunk + k] > newest)
        newest = byte_ack[request.line][16 * request.chunk + k];
    target = newest - D;

    hold      = long_budget > 0 && fault_state != STATE_WAIT && chance(long_percent);
    hold_each = !hold && request.held;
    if (hold)
      data_time = cycle + between(long_min, long_max);
    else if (skew_percent > 0 && target > cycle && chance(skew_percent))
      data_time = target;
    else
      data_time = cycle + between(load_min, load_max);
    if (data_time < target)
      data_time = target;
    hold = hold || hold_each;
    if (forced_time >= 0) begin
      if (forced_time < target)
        return 0;
      data_time = forced_time;
    end
    data_time = find_slot(tile, data_time);
    if (data_time < 0 || (forced_time >= 0 && data_time != forced_time))
      return 0;
    if (!hold && data_time - request.arrival > 40)
      possible_long++;

    // chunk as the memory holds it, or with junk outside the mask
    use_junk = chance(junk_percent);
    data     = junk();
    for (int k = 0; k < 16; k++)
      if (request.mask[k] || !use_junk)
        data[8 * k +: 8] = memory[request.line][16 * request.chunk + k];

    // faults
    victim     = 0;
    exact_view = line_pending[request.line] == 0 && line_last_ack[request.line] <= request.arrival - MARGIN;
    if (fault_state == STATE_WAIT && request.line == fault_line
        && (line_bytes(request.chunk, request.mask) & fault_bytes) != '0) begin
      if (request.arrival >= fault_eligible && !hold && data_time - request.arrival <= 30) begin
        victim = 1;
        wrong  = '0;
        for (int k = 0; k < 16; k++) begin
          index = 16 * request.chunk + k;
          if (request.mask[k] && fault_bytes[index] && memory[request.line][index] != fault_overlay[index]) begin
            expect_first(home, tile, request, k, memory[request.line][index], exact_view);
            wrong[index] = 1;
          end
        end

        // the memory takes the bytes that the home holds
        for (int b = 0; b < 64; b++)
          if (fault_bytes[b])
            memory[request.line][b] = fault_overlay[b];
        fault_bytes = wrong;
        fault_state        = STATE_COOLDOWN;
        fault_cooldown_end = data_time + COOLDOWN;
      end else begin
        for (int k = 0; k < 16; k++)
          if (request.mask[k] && fault_bytes[16 * request.chunk + k])
            data[8 * k +: 8] = fault_overlay[16 * request.chunk + k];
      end
    end else if (fault_state == STATE_ARMED && fault_kind == FAULT_ROW && !hold && data_time - request.arrival <= 30
                 && request.line == starve_line && request.chunk == starve_chunk
                 && line_acked[request.line] - row_written[request.line][request.chunk] >= 65
                 && starved_stores(tile) <= 2) begin
      // no version of a stale row is newer than the issue, so a wrong byte is an error
      chosen = request.first + random(request.last - request.first + 1);
      index  = 16 * request.chunk + chosen;
      value  = view_prev[request.line][index];
      if (value == view_last[request.line][index])
        value = view_last[request.line][index] ^ 8'h80;
      data[8 * chosen +: 8] = value;
      victim                = 1;
      fault_line            = request.line;
      fault_bytes           = 64'h1 << index;
      fault_state           = STATE_COOLDOWN;
      fault_cooldown_end    = data_time + COOLDOWN;
      expect_first(home, tile, request, chosen, value, 0);
    end else if (fault_state == STATE_ARMED && (fault_kind == FAULT_ALIAS || fault_kind == FAULT_SHIFT) && !hold
                 && data_time - request.arrival <= 30 && request.line == starve_line
                 && line_bytes(request.chunk, request.mask)[starve_byte] && starved_stores(tile) <= 2
                 && (fault_kind == FAULT_ALIAS
                     ? line_acked[starve_line] - view_index[starve_line][starve_byte] inside {[196:250]}
                     : shift_done && request.arrival >= shift_ack + MARGIN
                       && line_acked[starve_line] - shift_index <= 254)) begin
      // the previous value, which an unclamped version would let pass
      chosen = starve_byte % 16;
      index  = starve_byte;
      value  = view_prev[request.line][index];
      if (value == view_last[request.line][index])
        value = view_last[request.line][index] ^ 8'h80;
      data[8 * chosen +: 8] = value;
      victim                = 1;
      fault_line            = request.line;
      fault_bytes           = 64'h1 << index;
      fault_state           = STATE_COOLDOWN;
      fault_cooldown_end    = data_time + COOLDOWN;
      expect_first(home, tile, request, chosen, value, 0);
    end else if (fault_state == STATE_ARMED && !hold && exact_view && data_time - request.arrival <= 30
                 && (fault_kind == FAULT_STALE || fault_kind == FAULT_CORRUPT || fault_kind == FAULT_OLD)) begin
      chosen = -1;
      for (int k = 0; k < 16; k++) begin
        index = 16 * request.chunk + k;
        if (request.mask[k] && view_written[request.line][index] && memory[request.line][index] == view_last[request.line][index]
            && (fault_kind == FAULT_CORRUPT || view_prev[request.line][index] != view_last[request.line][index])
            && (fault_kind != FAULT_OLD || line_acked[request.line] - view_index[request.line][index] >= 66)
            && (chosen < 0 || chance(30)))
          chosen = k;
      end
      if (chosen >= 0) begin
        index = 16 * request.chunk + chosen;
        if (fault_kind == FAULT_CORRUPT) begin
          value = view_last[request.line][index] ^ 8'h80;
          if (value == view_prev[request.line][index])
            value = view_last[request.line][index] ^ 8'h41;
        end else
          value = view_prev[request.line][index];
        data[8 * chosen +: 8] = value;
        victim                = 1;
        fault_line            = request.line;
        fault_bytes           = 64'h1 << index;
        fault_state           = STATE_COOLDOWN;
        fault_cooldown_end    = data_time + COOLDOWN;
        expect_first(home, tile, request, chosen, value, 1);
      end
    end

    // One stale byte at a time at each home, taken in turn over the byte
    // positions. Stores to the byte wait until its check has been applied.
    if (value_faults && !victim && !hold && exact_view && data_time - request.arrival <= 30
        && cycle >= home_fault_until[home] && fault_state == STATE_IDLE) begin
      chosen = -1;
      for (int k = 0; k < 16; k++) begin
        index = 16 * request.chunk + k;
        if (request.mask[k] && view_written[request.line][index]
            && memory[request.line][index] == view_last[request.line][index]
            && view_prev[request.line][index] != view_last[request.line][index]
            && (chosen < 0 || k == home_faults[home] % 16))
          chosen = k;
      end
      if (chosen >= 0) begin
        index                  = 16 * request.chunk + chosen;
        value                  = view_prev[request.line][index];
        data[8 * chosen +: 8]  = value;
        victim                 = 1;
        home_fault_line[home]  = request.line;
        home_fault_bytes[home] = 64'h1 << index;
        home_fault_until[home] = data_time + COOLDOWN;
        home_faults[home]++;
        expect_first(home, tile, request, chosen, value, 1);
      end
    end

    // one byte that matches no entry of the home, as the test asks
    if (forced_byte >= 0 && !victim) begin
      index = 16 * request.chunk + forced_byte;
      value = data[8 * forced_byte +: 8] ^ 8'h5a;
      while (value == memory[request.line][index] || value == view_last[request.line][index]
             || value == view_prev[request.line][index])
        value = value + 8'h17;
      data[8 * forced_byte +: 8] = value;
      victim                     = 1;
      expect_first(home, tile, request, forced_byte, value, 0);

      // A store acknowledged after the data is committed ahead of the check.
      if (byte_ack[request.line][index] > cycle && first_fixed[home][26:12] == {3'(tile), 2'(request.thread),
          3'(request.entry), 5'(request.line >> 3), 2'(request.chunk)}) begin
        first_last[home][forced_byte]       = memory[request.line][index];
        first_prev[home][forced_byte]       = view_last[request.line][index];
        first_prev_known[home][forced_byte] = view_written[request.line][index];
      end
    end

    // bytes as they were before their last store, as the test asks
    if (forced_stale != '0 && !victim)
      for (int k = 0; k < 16; k++) begin
        index = 16 * request.chunk + k;
        if (request.mask[k] && forced_stale[k] && view_prev[request.line][index] != view_last[request.line][index]) begin
          value            = view_prev[request.line][index];
          data[8 * k +: 8] = value;
          if (stale_counted) begin
            victim = 1;
            expect_first(home, tile, request, k, value, 1);
          end
        end
      end

    s = place(tile, data_time, KIND_DATA, key, response(RSP_DATA, request.tag, status_budget > 0 && chance(status_percent), data));
    if (slot_status[tile][s])
      status_budget--;
    slot_line[tile][s]       = request.line;
    slot_chunk[tile][s]      = request.chunk;
    slot_mask[tile][s]       = request.mask;
    slot_long[tile][s]       = hold;
    slot_victim[tile][s]     = victim;
    slot_arrival[tile][s]    = request.arrival;
    slot_acked_then[tile][s] = line_acked[request.line];
    if (hold && !hold_each)
      long_budget--;
    if (data_time == target && target > cycle)
      exact_skew++;
    if (line_acked[request.line] - row_written[request.line][request.chunk] >= 64)
      stale_row_loads++;
    if (victim) begin
      expect_errors[home]++;
      faults_done++;
      if (!value_faults && forced_byte < 0 && forced_stale == '0)
        $display("BENCH fault %0d: load of tile %0d tag %0d, line %0d chunk %0d, answered at cycle %0d", fault_kind,
                 tile, request.tag, request.line, request.chunk, data_time);
    end
    return 1;
  endfunction

  function automatic void perform(input int tile);
    request_t request;
    bit       done;
    if ((hold_tile == tile && cycle < hold_until) || cycle < hold_all_until || (others_held && tile != directed_tile))
      return;
    for (int i = 0; i < waiting[tile].size(); i++) begin
      request = waiting[tile][i];
      if (cycle < request.ready || fenced(request) || starved(request) || rsp_free[tile] <= 0)
        continue;
      if (tile == directed_tile && !request.image && request.tag != released_tag)
        continue;
      if (fault_state == STATE_ARMED && fault_kind == FAULT_REORDER && !request.load)
        if (perform_reorder(tile, i))
          return;
      done = request.load ? perform_load(tile, request) : perform_store(tile, request);
      if (done) begin
        entry_queued[tile][8 * request.thread + request.entry] = 0;
        credit_due[tile].push_back(cycle + credit_delay);
        waiting[tile].delete(i);
        if (tile == directed_tile)
          released_tag = -1;
        return;
      end
    end
  endfunction

  // ==========================================================================
  // Requests performed by the test
  // ==========================================================================

  function automatic int find_waiting(input int tile, input int tag);
    foreach (waiting[tile][i])
      if (waiting[tile][i].tag == tag)
        return i;
    return -1;
  endfunction

  // Bytes of a load whose last store was acknowledged before the load's
  // issue record surely reached the home. Any other value of such a byte is
  // an error, where a byte stored again after the issue would be
  // unverifiable.
  function automatic logic [15:0] settled_bytes(input request_t request);
    logic [15:0] mask;
    for (int k = 0; k < 16; k++)
      mask[k] = request.mask[k] && byte_ack[request.line][16 * request.chunk + k] <= request.arrival - MARGIN;
    return mask;
  endfunction

  // A load of the tile that arrived from the cycle fresh on, with a waiting
  // store of its chunk that shares a settled byte with it when need_store is
  // set, and a second such load of the other bank with a settled byte when
  // need_second is set. Shared gives the settled bytes of the load that the
  // store writes, and second_bytes those of the second load.
  function automatic bit find_pair(input int tile, input longint fresh, input bit need_store, input bit need_second,
                                   output int load_tag, output int store_tag, output int second_tag,
                                   output logic [15:0] shared, output logic [15:0] second_bytes);
    request_t    load;
    request_t    other;
    logic [15:0] settled;
    foreach (waiting[tile][i]) begin
      load = waiting[tile][i];
      if (!load.load || load.image || load.arrival < fresh)
        continue;
      settled      = settled_bytes(load);
      load_tag     = load.tag;
      store_tag    = -1;
      second_tag   = -1;
      shared       = settled;
      second_bytes = '0;
      foreach (waiting[tile][j]) begin
        other = waiting[tile][j];
        if (other.image)
          continue;
        if (!other.load && store_tag < 0 && other.chunk == load.chunk && (other.mask & settled) != '0) begin
          store_tag = other.tag;
          shared    = other.mask & settled;
        end
        if (other.load && other.arrival >= fresh && other.chunk % 2 != load.chunk % 2 && settled_bytes(other) != '0) begin
          second_tag   = other.tag;
          second_bytes = settled_bytes(other);
        end
      end
      if (shared != '0 && (!need_store || store_tag >= 0) && (!need_second || second_tag >= 0))
        return 1;
    end
    return 0;
  endfunction

  // the newest waiting store of the tile while more than two are waiting
  function automatic int extra_store(input int tile);
    int count;
    int tag;
    count = 0;
    tag   = -1;
    foreach (waiting[tile][i])
      if (!waiting[tile][i].load && !waiting[tile][i].image) begin
        count++;
        tag = waiting[tile][i].tag;
      end
    return (count > 2) ? tag : -1;
  endfunction

  // the oldest waiting load of the tile that arrived before the given cycle
  function automatic int stale_load(input int tile, input longint older_than);
    foreach (waiting[tile][i])
      if (waiting[tile][i].load && !waiting[tile][i].image && waiting[tile][i].arrival < older_than)
        return waiting[tile][i].tag;
    return -1;
  endfunction

  function automatic int pick_byte(input logic [15:0] mask);
    int candidates [$];
    for (int k = 0; k < 16; k++)
      if (mask[k])
        candidates.push_back(k);
    return (candidates.size() == 0) ? 0 : candidates[random(candidates.size())];
  endfunction

  // Answers a waiting request now, at the given cycle (or the usual time when
  // negative), with one wrong byte of a load when wrong_byte is not negative.
  function automatic bit perform_tagged(input int tile, input int tag, input longint when, input int wrong_byte);
    request_t request;
    int       i;
    bit       done;
    i = find_waiting(tile, tag);
    if (i < 0 || rsp_free[tile] <= 0)
      return 0;
    request     = waiting[tile][i];
    forced_time = when;
    forced_byte = request.load ? wrong_byte : -1;
    done        = request.load ? perform_load(tile, request) : perform_store(tile, request);
    forced_time = -1;
    forced_byte = -1;
    if (done) begin
      entry_queued[tile][8 * request.thread + request.entry] = 0;
      credit_due[tile].push_back(cycle + credit_delay);
      waiting[tile].delete(i);
    end
    return done;
  endfunction

  // Answers a waiting load of the tile with the bytes given, where their last
  // store changed them, as they were before that store. The home must count
  // the check as an error when counted is set.
  function automatic bit perform_stale(input int tile, input int tag, input logic [15:0] bytes, input bit counted);
    bit done;
    forced_stale  = bytes;
    stale_counted = counted;
    done          = perform_tagged(tile, tag, -1, -1);
    forced_stale  = '0;
    stale_counted = 0;
    return done;
  endfunction

  // bytes of the mask whose last store changed them, as the homes see it
  function automatic logic [15:0] changed_bytes(input int line, input int chunk, input logic [15:0] mask);
    logic [15:0] changed;
    for (int k = 0; k < 16; k++)
      changed[k] = mask[k] && view_prev[line][16 * chunk + k] != view_last[line][16 * chunk + k];
    return changed;
  endfunction

  // The next random request of a thread, from the first reading of its LFSR
  // that matches every request so far
  function automatic bit next_request(input int tile, input int thread, output bit load, output int chunk,
                                      output logic [15:0] mask);
    logic [31:0] value;
    int          a;
    int          b;
    for (int d = 0; d < 2; d++)
      for (int i = 0; i < 2; i++)
        for (int w = 0; w < 2; w++)
          if (lfsr_candidate[d][i][w]) begin
            value = (w == 0) ? lfsr[tile][thread][d][i] : lfsr_step(lfsr[tile][thread][d][i], d);
            a     = int'(value[13:10]);
            b     = int'(value[17:14]);
            if (a > b) begin
              a = int'(value[17:14]);
              b = int'(value[13:10]);
            end
            load  = value[18];
            chunk = int'(value[9:8]);
            mask  = 16'((32'h1 << (b + 1)) - (32'h1 << a));
            return 1;
          end
    return 0;
  endfunction

  // A waiting store of another tile to the chunk that changes a byte of the mask
  function automatic bit find_held_store(input int tile, input int line, input int chunk, input logic [15:0] mask,
                                         output int store_tile, output int store_tag, output logic [15:0] store_mask);
    request_t store;
    for (int t = 0; t < TILES; t++)
      foreach (waiting[t][i]) begin
        store = waiting[t][i];
        if (t == tile || store.load || store.image || store.line != line || store.chunk != chunk)
          continue;
        for (int k = 0; k < 16; k++)
          if (store.mask[k] && mask[k] && memory[line][16 * chunk + k] != store.code) begin
            store_tile = t;
            store_tag  = store.tag;
            store_mask = store.mask;
            return 1;
          end
      end
    return 0;
  endfunction

  // ==========================================================================
  // Extra responses the tiles must drop or count
  // ==========================================================================

  function automatic void inject_spurious();
    int     tile;
    int     tag;
    int     pick;
    int     kind;
    int     thread;
    int     entry;
    int     key;
    longint when;
    string  what;
    logic [1:0] type_code;
    request_t request;
    tile = random(TILES);
    if (rsp_free[tile] <= 0)
      return;
    when = find_slot(tile, cycle + 1);
    if (when < 0 || when > cycle + 6)
      return;
    kind = spurious_kind;
    tag  = -1;
    case (kind)
      // A tag that is not outstanding, on thread 3 when three threads
      // leave no generation bit. Otherwise the tag of an idle entry carries
      // its previous generation, and the entry's next request is held until
      // the stray response has been taken. An allocation in flight then
      // differs in generation, and no second one can bring it round again.
      0: if (generations() == 1) begin
        tag       = make_tag(3, random(8), 0);
        type_code = chance(50) ? RSP_DATA : RSP_ACK;
      end else begin
        thread = random(threads);
        entry  = random(8);
        key    = 8 * thread + entry;
        if (!entry_busy[tile][key] && cycle > entry_touched[tile][key] + 64) begin
          tag                   = make_tag(thread, entry, allocations[tile][key] + generations() - 1);
          type_code             = chance(50) ? RSP_DATA : RSP_ACK;
          entry_hold[tile][key] = when + 20;
        end
      end
      // A second answer to a load whose data was just taken, with the same
      // data in case the tile takes the two in either order. The entry stays
      // busy until the check is released, so the tag cannot be reused first.
      1: if (last_load_time[tile] >= cycle - 2 && last_load_flit[tile][15:7] == '0) begin
        tag       = int'(last_load_flit[tile][6:2]);
        type_code = RSP_DATA;
      end
      // An outstanding entry answered with the wrong type, a bad type code,
      // or the right type and another generation. Its own response follows.
      default: if (waiting[tile].size() > 0) begin
        pick    = random(waiting[tile].size());
        request = waiting[tile][pick];
        tag     = request.tag;
        if (kind == 2)
          type_code = request.load ? RSP_ACK : RSP_DATA;
        else if (kind == 3)
          type_code = chance(50) ? 2'b00 : 2'b11;
        else begin
          tag       = make_tag(request.thread, request.entry, request.generation + 1 + random(generations() - 1));
          type_code = request.load ? RSP_DATA : RSP_ACK;
          what      = request.load ? "load" : "store";
          generation_drops++;
          $display("BENCH tile %0d: %s of thread %0d entry %0d generation %0d answered with tag %0d at cycle %0d",
                   tile, what, request.thread, request.entry, request.generation, tag, when);
        end
        if (waiting[tile][pick].ready <= when)
          waiting[tile][pick].ready = when + 1;
      end
    endcase
    if (tag < 0)
      return;
    if (kind == 1)
      void'(place(tile, when, KIND_SPURIOUS, last_load_entry[tile], last_load_flit[tile]));
    else
      void'(place(tile, when, KIND_SPURIOUS, tag, response(type_code, tag, 0, junk())));
    spurious_budget--;
    spurious_kind = (spurious_kind + 1) % ((generations() > 1) ? 5 : 4);
  endfunction

  // ==========================================================================
  // Delivery
  // ==========================================================================

  function automatic void commit_view(input int line, input int chunk, input logic [15:0] mask, input logic [7:0] code);
    int index;
    int h;
    line_acked[line]++;
    for (int k = 0; k < 16; k++)
      if (mask[k]) begin
        index                        = 16 * chunk + k;
        view_prev[line][index]       = view_last[line][index];
        view_prev_known[line][index] = view_written[line][index];
        view_last[line][index]       = code;
        view_index[line][index]      = line_acked[line];
        view_written[line][index]    = 1;
      end
    row_written[line][chunk] = line_acked[line];
    h                        = history_count[line] % 32;
    history_time[line][h]    = cycle;
    history_bytes[line][h]   = line_bytes(chunk, mask);
    history_count[line]++;
  endfunction

  function automatic void deliver(input int tile, output bit valid, output logic [143:0] flit);
    int s;
    int key;
    int line;
    int home;
    s     = int'(cycle % HORIZON);
    valid = 0;
    flit  = '0;
    if (!slot_valid[tile][s])
      return;
    if (slot_time[tile][s] != cycle) begin
      fail($sformatf("tile %0d: calendar entry for cycle %0d left behind", tile, slot_time[tile][s]));
      slot_valid[tile][s] = 0;
      scheduled[tile]--;
      return;
    end
    valid               = 1;
    flit                = slot_flit[tile][s];
    last_delivery[tile] = cycle;
    slot_valid[tile][s] = 0;
    scheduled[tile]--;
    rsp_inside[tile]++;
    key  = slot_entry[tile][s];
    line = slot_line[tile][s];
    home = line & 7;
    if (slot_status[tile][s])
      expect_fabric[tile]++;
    case (slot_kind[tile][s])
      KIND_ACK: begin
        commit_view(line, slot_chunk[tile][s], slot_mask[tile][s], slot_code[tile][s]);
        line_pending[line]--;
        expect_commits[home]++;
        entry_busy[tile][key]     = 0;
        entry_reuse_at[tile][key] = cycle + 2;
        entry_touched[tile][key]  = cycle;
        if (slot_image[tile][s]) begin
          image_acks[tile]++;
          if (image_acks[tile] == IMAGE_STORES) begin
            tiles_done++;
            if (tiles_done == TILES)
              image_done_cycle = cycle;
          end
        end
        for (int t = 0; t < TILES; t++)
          if (t != tile && armed_line[t] == line)
            same_cycle_next++;
        last_ack_cycle[tile] = cycle;
        last_ack_line[tile]  = line;
      end
      KIND_DATA: begin
        expect_checks[home]++;
        entry_busy[tile][key]     = 0;
        entry_reuse_at[tile][key] = cycle + D + 1;
        entry_touched[tile][key]  = cycle;
        last_load_time[tile]      = cycle;
        last_load_entry[tile]     = key;
        last_load_flit[tile]      = slot_flit[tile][s];
        if (slot_long[tile][s]) begin
          expect_long[tile]++;
          if (line_acked[line] - slot_acked_then[tile][s] > long_commits_most)
            long_commits_most = line_acked[line] - slot_acked_then[tile][s];
        end
        if (slot_victim[tile][s]) begin
          victim_seen[home]  = 1;
          victim_cycle[home] = cycle;
        end
        watches.push_back('{line: line, bytes: line_bytes(slot_chunk[tile][s], slot_mask[tile][s]),
                            opens: slot_arrival[tile][s] - MARGIN, closes: cycle + D + 80});
      end
      default: expect_dropped[tile]++;
    endcase
  endfunction

  // A load can be counted unverifiable when two commits to one of its bytes
  // fall between its issue and its check.
  function automatic void close_watches();
    watch_t watch;
    int     count [64];
    int     h;
    bit     possible;
    while (watches.size() > 0 && watches[0].closes <= cycle) begin
      watch    = watches.pop_front();
      possible = history_count[watch.line] > 32
                 && history_time[watch.line][history_count[watch.line] % 32] >= watch.opens;
      for (int b = 0; b < 64; b++)
        count[b] = 0;
      for (int i = 0; i < 32 && i < history_count[watch.line] && !possible; i++) begin
        h = (history_count[watch.line] - 1 - i) % 32;
        if (history_time[watch.line][h] >= watch.opens && history_time[watch.line][h] <= watch.closes)
          for (int b = 0; b < 64; b++)
            if (watch.bytes[b] && history_bytes[watch.line][h][b]) begin
              count[b]++;
              if (count[b] >= 2)
                possible = 1;
            end
      end
      if (possible)
        possible_unverif++;
    end
  endfunction

  // ==========================================================================
  // Faults
  // ==========================================================================

  function automatic void advance_faults();
    case (fault_state)
      STATE_IDLE:
        if (fault_plan.size() > 0 && run_started && image_done_cycle >= 0 && cycle >= fault_next) begin
          if (fault_plan[0] != fault_kind)
            fault_tries = 0;
          fault_kind     = fault_plan.pop_front();
          fault_state    = STATE_ARMED;
          fault_armed_at = cycle;
          starve_line    = int'(hot[0][7:0]);
          starve_chunk   = random(4);
          starve_byte    = 16 * random(4) + (chance(50) ? 1 : 14);
          shift_done     = 0;
        end
      STATE_ARMED:
        if ((fault_kind == FAULT_ROW && cycle > fault_armed_at + 1500)
            || (fault_kind == FAULT_ALIAS && line_acked[starve_line] - view_index[starve_line][starve_byte] > 250)
            || (fault_kind == FAULT_SHIFT && shift_done && line_acked[starve_line] - shift_index > 254)
            || (fault_kind >= FAULT_ALIAS && cycle > fault_armed_at + 4000)) begin
          fault_tries++;
          if (fault_tries > 3)
            fail($sformatf("fault %0d found no load to act on in the hot line", fault_kind));
          else
            fault_plan.push_front(fault_kind);
          fault_state = STATE_IDLE;
        end else if (fault_kind < FAULT_ROW && cycle > fault_armed_at + 3000) begin
          fail($sformatf("fault %0d found no request to act on", fault_kind));
          fault_state = STATE_IDLE;
        end
      // With no load to see it, the memory is mended and the fault tried again.
      STATE_WAIT:
        if (cycle > fault_eligible + 600) begin
          for (int b = 0; b < 64; b++)
            if (fault_bytes[b])
              memory[fault_line][b] = fault_overlay[b];
          fault_tries++;
          if (fault_tries > 4)
            fail($sformatf("fault %0d found no load to observe it", fault_kind));
          else
            fault_plan.push_front(fault_kind);
          fault_state = STATE_IDLE;
        end
      default:
        if (cycle >= fault_cooldown_end) begin
          fault_state = STATE_IDLE;
          fault_next  = cycle + fault_gap;
        end
    endcase
  endfunction

  function automatic bit faults_pending();
    return fault_plan.size() > 0 || fault_state != STATE_IDLE;
  endfunction

  // ==========================================================================
  // Status and interrupt pins
  // ==========================================================================

  function automatic void watch_pins();
    bit any;
    if (cycle < status_from)
      return;
    any = 0;
    for (int h = 0; h < TILES; h++) begin
      if (status[h] && !victim_seen[h])
        fail($sformatf("status[%0d] high, but no error was made at home %0d", h, h));
      if (!status[h] && victim_seen[h] && cycle > victim_cycle[h] + 120)
        fail($sformatf("status[%0d] low %0d cycles after a faulty load at home %0d", h, cycle - victim_cycle[h], h));
      any |= status[h];
    end
    if (irq !== (irq_enable && any))
      irq_mismatch++;
    else
      irq_mismatch = 0;
    if (irq_mismatch == 12)
      fail($sformatf("irq %0b with IRQ_ENABLE %0b and status %02h", irq, irq_enable, status));
  endfunction

  // ==========================================================================
  // Cycle
  // ==========================================================================

  always @(posedge strobe) begin
    logic [TILES-1:0]            credit_out;
    logic [TILES-1:0]            valid_out;
    logic [TILES-1:0][RSP_W-1:0] data_out;
    bit                          valid;
    logic [143:0]                flit;
    int                          offset;

    cycle++;
    credit_out = '0;
    valid_out  = '0;
    data_out   = '0;

    if (!rst_n) begin
      if (rst_prev || reset_cycles == 0)
        reset_state();
      reset_cycles++;
      if (reset_cycles > 8 && (req_valid != '0 || rsp_credit != '0))
        fail($sformatf("mesh ports active %0d cycles into rst_n (req_valid %02h rsp_credit %02h)",
                       reset_cycles, req_valid, rsp_credit));
      status_from = cycle + 24;
    end else begin
      if (!rst_prev) begin
        release_cycle = cycle;
        reset_cycles  = 0;
        for (int t = 0; t < TILES; t++)
          initial_owed[t] = credits_initial;
      end

      // response credits from the tiles
      for (int t = 0; t < TILES; t++)
        if (rsp_credit[t]) begin
          if (rsp_inside[t] > 0) begin
            rsp_inside[t]--;
            rsp_free[t]++;
          end else if (rsp_total[t] < 2) begin
            rsp_total[t]++;
            rsp_free[t]++;
          end else
            fail($sformatf("tile %0d: response credit returned with no response taken", t));
        end
      if (cycle == release_cycle + 16)
        for (int t = 0; t < TILES; t++)
          if (rsp_total[t] != 2)
            fail($sformatf("tile %0d: %0d response credits after reset, expected 2", t, rsp_total[t]));

      // requests
      for (int t = 0; t < TILES; t++)
        armed_line[t] = -1;
      for (int t = 0; t < TILES; t++)
        if (req_valid[t])
          arrive(t);

      // serialization, in a rotating tile order
      advance_faults();
      offset = int'(cycle % TILES);
      for (int i = 0; i < TILES; i++)
        perform((i + offset) % TILES);
      if (spurious_budget > 0 && run_started && image_done_cycle >= 0 && chance(event_percent))
        inject_spurious();

      // responses from the second cycle out of reset; initial request credits
      // from the fourth, as the interface allows for the reset staging
      if (rst_prev) begin
        for (int t = 0; t < TILES; t++) begin
          deliver(t, valid, flit);
          valid_out[t] = valid;
          data_out[t]  = flit;
          if (initial_owed[t] > 0 && cycle >= release_cycle + 3) begin
            initial_owed[t]--;
            credit_out[t] = 1;
            credits_tile[t]++;
          end else if (credit_due[t].size() > 0 && credit_due[t][0] <= cycle && cycle >= credit_hold_until
                       && (t != directed_tile || credit_grant > 0) && !(others_held && t != directed_tile)) begin
            void'(credit_due[t].pop_front());
            credit_out[t] = 1;
            credits_tile[t]++;
            if (t == directed_tile) begin
              credit_grant--;
              grant_cycle = cycle;
            end
          end
        end
      end
      close_watches();
      watch_pins();
    end

    rst_prev   = rst_n;
    req_credit <= credit_out;
    rsp_valid  <= valid_out;
    rsp_data   <= data_out;
  end

endmodule
