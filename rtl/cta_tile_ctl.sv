// ============================================================================
// cta_tile_ctl.sv
// Tile registers, run state and reset staging
// ============================================================================

module cta_tile_ctl
  import cta_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  tile_id,
  output logic        tile_reset_n,
  output logic [2:0]  tile_number,

  // Configuration bus
  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic        cfg_bcast,
  input  logic [2:0]  cfg_tile,
  input  logic [3:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic [31:0] cfg_rdata,
  input  logic        cfg_go,

  // Status pins
  output logic        sts_done,
  output logic        sts_error,
  output logic        sts_idle,

  // Run control
  output logic        start,
  output logic        image_active,
  output logic        random_active,
  output logic [1:0]  pattern,
  output logic [31:0] seed,
  output logic [25:0] base,
  output logic        base_parity,
  output logic [10:0] hot,
  output logic        clear,

  // Unit status
  input  logic        image_done,
  input  logic        outstanding,
  input  logic        port_idle,
  input  logic        source_idle,
  input  logic        request_sent,
  input  logic        dropped,
  input  logic        fabric,
  input  logic        long_sent,

  // Home counters
  input  logic [31:0] checks,
  input  logic [31:0] errors,
  input  logic [31:0] unverif,
  input  logic [31:0] commits,
  input  logic [31:0] stalls,
  input  logic [31:0] link,
  input  logic [31:0] err0,
  input  logic [31:0] err1,
  input  logic        error_flag
);

  // ---------------------------------------------------------------------------
  // Reset staging and static inputs
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    tile_reset_n <= rst_n;
    tile_number  <= tile_id;
  end

  // ---------------------------------------------------------------------------
  // Configuration port registers and decode
  // ---------------------------------------------------------------------------

  logic        command_valid;
  logic        command_write;
  logic        command_bcast;
  logic [2:0]  command_tile;
  logic [3:0]  command_addr;
  logic [31:0] command_data;
  logic        go;
  logic        selected;
  logic        write_hit;
  logic        read_hit;
  logic        ctrl_write;
  logic        start_command;
  logic        stop_command;
  logic        clear_command;

  always_ff @(posedge clk) begin
    command_valid <= cfg_valid;
    command_write <= cfg_write;
    command_bcast <= cfg_bcast;
    command_tile  <= cfg_tile;
    command_addr  <= cfg_addr;
    command_data  <= cfg_wdata;
    go            <= cfg_go;
  end

  assign selected      = (command_tile == tile_number);
  assign write_hit     = command_valid && command_write && (command_bcast || selected);
  assign read_hit      = command_valid && !command_write && !command_bcast && selected;
  assign ctrl_write    = write_hit && (command_addr == REG_CTRL);
  assign stop_command  = ctrl_write && command_data[1];
  assign start_command = ctrl_write && command_data[0] && !command_data[1];
  assign clear_command = ctrl_write && command_data[2];

  // ---------------------------------------------------------------------------
  // Run registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!tile_reset_n) begin
      pattern <= 2'd0;
      seed    <= 32'd0;
      base    <= 26'd0;
      hot     <= 11'd0;
    end else if (write_hit) begin
      case (command_addr)
        REG_CTRL: pattern <= command_data[5:4];
        REG_SEED: seed    <= command_data;
        REG_BASE: base    <= command_data[25:0];
        REG_HOT:  hot     <= command_data[10:0];
        default:  ;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    base_parity <= ^base;
  end

  // ---------------------------------------------------------------------------
  // Run state
  // ---------------------------------------------------------------------------

  typedef enum logic [2:0] {
    STATE_IDLE   = 3'd0,
    STATE_IMAGE  = 3'd1,
    STATE_WAIT   = 3'd2,
    STATE_RANDOM = 3'd3,
    STATE_DRAIN  = 3'd4
  } state_t;

  state_t state;
  logic   tile_idle;
  logic   image_complete;

  assign tile_idle      = !outstanding && port_idle && source_idle;
  assign image_complete = image_done && !outstanding && port_idle;
  assign start          = start_command && (state == STATE_IDLE);
  assign image_active   = (state == STATE_IMAGE);
  assign random_active  = (state == STATE_RANDOM);

  // A STOP waits in the drain state until the tile is idle, and a START is
  // ignored until then because the old run still has requests out.
  always_ff @(posedge clk) begin
    if (!tile_reset_n) begin
      state <= STATE_IDLE;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (start_command) begin
            state <= STATE_IMAGE;
          end
        end
        STATE_IMAGE: begin
          if (stop_command) begin
            state <= STATE_DRAIN;
          end else if (image_complete) begin
            state <= STATE_WAIT;
          end
        end
        STATE_WAIT: begin
          if (stop_command) begin
            state <= STATE_DRAIN;
          end else if (go) begin
            state <= STATE_RANDOM;
          end
        end
        STATE_RANDOM: begin
          if (stop_command) begin
            state <= STATE_DRAIN;
          end
        end
        default: begin
          if (tile_idle) begin
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!tile_reset_n) begin
      sts_done  <= 1'b0;
      sts_error <= 1'b0;
      sts_idle  <= 1'b0;
      clear     <= 1'b0;
    end else begin
      if (start || stop_command) begin
        sts_done <= 1'b0;
      end else if (image_active && image_complete) begin
        sts_done <= 1'b1;
      end
      sts_error <= error_flag;
      sts_idle  <= tile_idle;
      clear     <= clear_command;
    end
  end

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------

  logic [31:0] requests;
  logic [31:0] dropped_count;
  logic [31:0] fabric_count;
  logic [31:0] long_count;

  always_ff @(posedge clk) begin
    if (!tile_reset_n || clear) begin
      requests      <= 32'd0;
      dropped_count <= 32'd0;
      fabric_count  <= 32'd0;
      long_count    <= 32'd0;
    end else begin
      requests      <= requests + 32'(request_sent);
      dropped_count <= dropped_count + 32'(dropped);
      fabric_count  <= fabric_count + 32'(fabric);
      long_count    <= long_count + 32'(long_sent);
    end
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------

  logic [31:0] ctrl_value;
  logic [31:0] read_value;

  assign ctrl_value = {20'd0, sts_idle, sts_done, image_active, (state != STATE_IDLE), 2'd0, pattern, 4'd0};

  always_comb begin
    case (command_addr)
      REG_CTRL:     read_value = ctrl_value;
      REG_SEED:     read_value = seed;
      REG_BASE:     read_value = {6'd0, base};
      REG_HOT:      read_value = {21'd0, hot};
      REG_REQUESTS: read_value = requests;
      REG_CHECKS:   read_value = checks;
      REG_ERRORS:   read_value = errors;
      REG_UNVERIF:  read_value = unverif;
      REG_COMMITS:  read_value = commits;
      REG_STALLS:   read_value = stalls;
      REG_DROPPED:  read_value = dropped_count;
      REG_FABRIC:   read_value = fabric_count;
      REG_LINK:     read_value = link;
      REG_ERR0:     read_value = err0;
      REG_ERR1:     read_value = err1;
      REG_LONG:     read_value = long_count;
    endcase
  end

  always_ff @(posedge clk) begin
    cfg_rdata <= read_hit ? read_value : 32'd0;
  end

endmodule
