// ============================================================================
// cta_home_check.sv
// Per-byte acceptance test of one load
// ============================================================================

module cta_home_check
  import cta_pkg::*;
(
  input  logic [ROW_W-1:0] row,
  input  logic [15:0]      mask,
  input  logic [127:0]     data,
  input  logic [7:0]       issue_version,
  input  logic             stale,
  output logic [15:0]      byte_error,
  output logic [15:0]      byte_unverified
);

  // Top two bits of X - base - 1, modulo 256, with the carry of the low six bits
  function automatic logic [1:0] offset_high(input logic [7:0] entry, input logic [7:0] base);
    return entry[7:6] + ~base[7:6] + 2'(entry[5:0] > base[5:0]);
  endfunction

  for (genvar k = 0; k < 16; k++) begin : g_byte
    logic [7:0] loaded;
    logic [7:0] last_value;
    logic [7:0] last_version;
    logic [7:0] previous_value;
    logic [7:0] previous_version;
    logic [1:0] last_offset;
    logic [1:0] previous_offset;
    logic       last_newer;
    logic       previous_newer;
    logic       correct;

    assign loaded = data[8*k +: 8];
    assign {last_value, last_version, previous_value, previous_version} = row[32*k +: 32];

    // Newer when X - I is 1 to 64, that is when X - I - 1 is below 64
    assign last_offset     = offset_high(last_version, issue_version);
    assign previous_offset = offset_high(previous_version, issue_version);
    assign last_newer      = !stale && (last_offset == 2'b00);
    assign previous_newer  = !stale && (previous_offset == 2'b00);

    // Outcome
    assign correct            = (loaded == last_value) || ((loaded == previous_value) && last_newer);
    assign byte_error[k]      = mask[k] && !correct && !previous_newer;
    assign byte_unverified[k] = mask[k] && !correct && previous_newer;
  end

endmodule
