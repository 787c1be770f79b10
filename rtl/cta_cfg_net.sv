// ============================================================================
// cta_cfg_net.sv
// Configuration bus and tile status distribution
// ============================================================================

module cta_cfg_net
  import cta_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic                access_request,
  input  logic                access_write,
  input  logic                access_broadcast,
  input  logic [2:0]          access_tile,
  input  logic [3:0]          access_register,
  input  logic [31:0]         access_wdata,
  output logic                access_done,
  output logic [31:0]         access_rdata,
  input  logic                irq_enable,

  output logic                cfg_valid,
  output logic                cfg_write,
  output logic                cfg_bcast,
  output logic [2:0]          cfg_tile,
  output logic [3:0]          cfg_addr,
  output logic [31:0]         cfg_wdata,
  input  logic [32*TILES-1:0] cfg_rdata,
  output logic                cfg_go,

  input  logic [TILES-1:0]    sts_done,
  input  logic [TILES-1:0]    sts_error,
  input  logic [TILES-1:0]    sts_idle,
  output logic [TILES-1:0]    tile_idle,
  output logic [TILES-1:0]    tile_error,

  output logic [TILES-1:0]    status,
  output logic                irq
);

  // ---------------------------------------------------------------------------
  // Access sequence
  // ---------------------------------------------------------------------------

  // A tile answers a read in the second cycle after the command is at its
  // pins. Every access, write or read, waits through BUS, ANSWER and READ.
  typedef enum logic [2:0] {
    IDLE,
    BUS,
    ANSWER,
    READ,
    DONE
  } access_state_t;

  access_state_t state;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= IDLE;
      cfg_valid   <= 1'b0;
      access_done <= 1'b0;
    end else begin
      cfg_valid <= 1'b0;
      case (state)
        IDLE: begin
          if (access_request) begin
            cfg_valid <= 1'b1;
            state     <= BUS;
          end
        end
        BUS: begin
          state <= ANSWER;
        end
        ANSWER: begin
          state <= READ;
        end
        READ: begin
          access_done <= 1'b1;
          state       <= DONE;
        end
        default: begin
          if (!access_request) begin
            access_done <= 1'b0;
            state       <= IDLE;
          end
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Command fields
  // ---------------------------------------------------------------------------

  // The register block holds the fields steady while it requests.
  always_ff @(posedge clk) begin
    cfg_write <= access_write;
    cfg_bcast <= access_broadcast;
    cfg_tile  <= access_tile;
    cfg_addr  <= access_register;
    cfg_wdata <= access_wdata;
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------

  logic [31:0] answer;

  always_comb begin
    answer = '0;
    for (int t = 0; t < TILES; t++) begin
      answer = answer | cfg_rdata[32*t +: 32];
    end
  end

  always_ff @(posedge clk) begin
    if (state == READ) begin
      access_rdata <= answer;
    end
  end

  // ---------------------------------------------------------------------------
  // Tile status
  // ---------------------------------------------------------------------------

  logic [TILES-1:0] tile_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_done  <= '0;
      tile_idle  <= '0;
      tile_error <= '0;
      cfg_go     <= 1'b0;
      status     <= '0;
      irq        <= 1'b0;
    end else begin
      tile_done  <= sts_done;
      tile_idle  <= sts_idle;
      tile_error <= sts_error;
      cfg_go     <= &tile_done;
      status     <= tile_error;
      irq        <= irq_enable & (|tile_error);
    end
  end

endmodule
