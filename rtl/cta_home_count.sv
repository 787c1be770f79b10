// ============================================================================
// cta_home_count.sv
// Check outcome, home counters and first-error capture
// ============================================================================

module cta_home_count
  import cta_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,

  input  logic             check_valid,
  input  logic [15:0]      byte_error,
  input  logic [15:0]      byte_unverified,
  input  logic             unverifiable,
  input  logic [2:0]       source_tile,
  input  logic [1:0]       source_thread,
  input  logic [2:0]       source_entry,
  input  logic [4:0]       line,
  input  logic [1:0]       chunk,
  input  logic [7:0]       issue_version,
  input  logic [127:0]     loaded,
  input  logic [ROW_W-1:0] row,

  input  logic             commit_event,
  input  logic             stall_event,
  input  logic             link_event,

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

  logic        result_valid;
  logic [15:0] result_byte_error;
  logic [15:0] result_byte_unverified;
  logic        result_unverifiable;
  logic [2:0]  result_tile;
  logic [1:0]  result_thread;
  logic [2:0]  result_entry;
  logic [4:0]  result_line;
  logic [1:0]  result_chunk;
  logic [7:0]  result_issue;
  logic [31:0] result_byte [16];

  logic        check_error;
  logic        check_unverified;
  logic        capture;
  logic [3:0]  first_byte;
  logic [31:0] first_entry;

  // --------------------------------------------------------------------------
  // Stage 2 registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= check_valid;
    end
  end

  // Each byte keeps its loaded value with the last value, last version and
  // previous value of its row entry, which is what the error registers show.
  always_ff @(posedge clk) begin
    result_byte_error      <= byte_error;
    result_byte_unverified <= byte_unverified;
    result_unverifiable    <= unverifiable;
    result_tile            <= source_tile;
    result_thread          <= source_thread;
    result_entry           <= source_entry;
    result_line            <= line;
    result_chunk           <= chunk;
    result_issue           <= issue_version;
    for (int k = 0; k < 16; k++) begin
      result_byte[k] <= {loaded[8*k +: 8], row[32*k+8 +: 24]};
    end
  end

  // --------------------------------------------------------------------------
  // Check outcome
  // --------------------------------------------------------------------------

  // An empty row or the long flag makes the whole check unverifiable, so no
  // byte of it is counted or captured as an error.
  assign check_error      = result_valid && !result_unverifiable && (|result_byte_error);
  assign check_unverified = result_valid && !check_error
                         && (result_unverifiable || (|result_byte_unverified));

  always_comb begin
    first_byte = 4'd0;
    for (int k = 15; k >= 0; k--) begin
      if (result_byte_error[k]) begin
        first_byte = 4'(k);
      end
    end
  end

  assign first_entry = result_byte[first_byte];
  assign capture     = check_error && !error_flag;

  // --------------------------------------------------------------------------
  // First error
  // --------------------------------------------------------------------------

  assign error_flag = err0[31];

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      err0 <= '0;
      err1 <= '0;
    end else if (capture) begin
      err0 <= {1'b1, 4'd0, result_tile, result_thread, result_entry, result_line, result_chunk,
               first_byte, first_entry[31:24]};
      err1 <= {first_entry[23:0], result_issue};
    end
  end

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      checks  <= '0;
      errors  <= '0;
      unverif <= '0;
      commits <= '0;
      stalls  <= '0;
      link    <= '0;
    end else begin
      if (result_valid) begin
        checks <= checks + 32'd1;
      end
      if (check_error) begin
        errors <= errors + 32'd1;
      end
      if (check_unverified) begin
        unverif <= unverif + 32'd1;
      end
      if (commit_event) begin
        commits <= commits + 32'd1;
      end
      if (stall_event) begin
        stalls <= stalls + 32'd1;
      end
      if (link_event) begin
        link <= link + 32'd1;
      end
    end
  end

endmodule
