// ============================================================================
// cta_home_merge.sv
// Commit merge of one shadow row
// ============================================================================

module cta_home_merge
  import cta_pkg::*;
(
  input  logic [ROW_W-1:0] row,
  input  logic [15:0]      mask,
  input  logic [127:0]     data,
  input  logic [7:0]       version,
  input  logic [7:0]       clamp_base,
  input  logic             stale,
  output logic [ROW_W-1:0] merged,
  output logic [15:0]      clamp_last,
  output logic [15:0]      clamp_previous
);

  // Top two bits of X - base - 1, modulo 256, with the carry of the low six bits
  function automatic logic [1:0] offset_high(input logic [7:0] entry, input logic [7:0] base);
    return entry[7:6] + ~base[7:6] + 2'(entry[5:0] > base[5:0]);
  endfunction

  // The merged row leaves with its versions unclamped and one flag for each
  // version that must read as the floor version. Applying the flags after
  // the write buffer keeps the version compare off the 512-bit SRAM path.
  for (genvar k = 0; k < 16; k++) begin : g_byte
    logic [7:0] last_value;
    logic [7:0] last_version;
    logic [7:0] previous_version;
    logic [1:0] last_offset;
    logic [1:0] previous_offset;
    logic       last_old;
    logic       previous_old;

    assign last_value       = row[32*k+24 +: 8];
    assign last_version     = row[32*k+16 +: 8];
    assign previous_version = row[32*k +: 8];

    // Kept when 0 to 64 commits old, that is an offset X - V + 64 of 0 to 63
    // or an entry equal to V
    assign last_offset     = offset_high(last_version, clamp_base);
    assign previous_offset = offset_high(previous_version, clamp_base);
    assign last_old        = stale || ((last_offset != 2'b00) && (last_version != version));
    assign previous_old    = stale || ((previous_offset != 2'b00) && (previous_version != version));

    // Shift or keep
    assign merged[32*k +: 32] = mask[k] ? {data[8*k +: 8], version, last_value, last_version}
                                        : row[32*k +: 32];
    assign clamp_last[k]      = !mask[k] && last_old;
    assign clamp_previous[k]  = mask[k] ? last_old : previous_old;
  end

endmodule
