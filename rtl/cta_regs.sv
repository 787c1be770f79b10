// ============================================================================
// cta_regs.sv
// AXI4-Lite slave and cluster registers
// ============================================================================

module cta_regs
  import cta_pkg::*;
(
  input  logic             clk_axi,
  input  logic             s_axi_aresetn,

  input  logic             s_axi_awvalid,
  output logic             s_axi_awready,
  input  logic [11:0]      s_axi_awaddr,
  input  logic             s_axi_wvalid,
  output logic             s_axi_wready,
  input  logic [31:0]      s_axi_wdata,
  input  logic [3:0]       s_axi_wstrb,
  output logic             s_axi_bvalid,
  input  logic             s_axi_bready,
  output logic [1:0]       s_axi_bresp,
  input  logic             s_axi_arvalid,
  output logic             s_axi_arready,
  input  logic [11:0]      s_axi_araddr,
  output logic             s_axi_rvalid,
  input  logic             s_axi_rready,
  output logic [31:0]      s_axi_rdata,
  output logic [1:0]       s_axi_rresp,

  input  logic             core_in_reset,
  output logic             access_request,
  output logic             access_write,
  output logic             access_broadcast,
  output logic [2:0]       access_tile,
  output logic [3:0]       access_register,
  output logic [31:0]      access_wdata,
  input  logic             access_done,
  input  logic [31:0]      access_rdata,

  input  logic             cfg_go,
  input  logic [TILES-1:0] tile_idle,
  input  logic [TILES-1:0] tile_error,
  output logic             irq_enable
);

  localparam logic [1:0]  OKAY     = 2'b00;
  localparam logic [1:0]  SLVERR   = 2'b10;
  localparam logic [31:0] ID_VALUE = {24'h435441, 8'(THREADS)};

  // ---------------------------------------------------------------------------
  // Core reset status
  // ---------------------------------------------------------------------------

  logic core_reset;

  always_ff @(posedge clk_axi) begin
    core_reset <= core_in_reset;
  end

  // ---------------------------------------------------------------------------
  // Address decode
  // ---------------------------------------------------------------------------

  logic [11:0] address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        writing;

  logic        aligned;
  logic        select_id;
  logic        select_status;
  logic        select_irq_enable;
  logic        select_broadcast;
  logic        select_tile;
  logic        mapped;
  logic        write_error;
  logic        read_error;

  assign aligned           = address[1:0] == 2'b00;
  assign select_id         = address[11:2] == 10'h000;
  assign select_status     = address[11:2] == 10'h001;
  assign select_irq_enable = address[11:2] == 10'h002;
  assign select_broadcast  = address[11:6] == 6'h01;
  assign select_tile       = address[11:8] == 4'h1 || address[11:8] == 4'h2;
  assign mapped            = select_id | select_status | select_irq_enable | select_broadcast | select_tile;

  assign write_error = ~aligned | ~mapped | (write_strobe != 4'hF) | ((select_broadcast | select_tile) & core_reset);
  assign read_error  = ~aligned | ~mapped | select_broadcast | (select_tile & core_reset);

  // ---------------------------------------------------------------------------
  // Cluster register read
  // ---------------------------------------------------------------------------

  logic [31:0] status_value;
  logic [31:0] cluster_value;

  assign status_value = {16'h0, tile_error, 4'h0, |tile_error, &tile_idle, cfg_go, core_reset};

  always_comb begin
    cluster_value = '0;
    if (select_id) begin
      cluster_value = ID_VALUE;
    end else if (select_status) begin
      cluster_value = status_value;
    end else if (select_irq_enable) begin
      cluster_value = {31'h0, irq_enable};
    end
  end

  // ---------------------------------------------------------------------------
  // Transaction sequence
  // ---------------------------------------------------------------------------

  typedef enum logic [2:0] {
    IDLE,
    WRITE,
    READ,
    EXECUTE,
    TILE,
    RESPOND
  } regs_state_t;

  regs_state_t state;
  logic        address_taken;
  logic        data_taken;
  logic        write_waiting;
  logic        collect_write;
  logic        collect_read;
  logic        address_handshake;
  logic        data_handshake;
  logic        read_handshake;

  // A ready rises one cycle after its valid and falls after the transfer.
  // Only the transaction being served is accepted.
  assign write_waiting     = s_axi_awvalid | s_axi_wvalid;
  assign collect_write     = (state == IDLE && write_waiting) || state == WRITE;
  assign collect_read      = (state == IDLE && !write_waiting && s_axi_arvalid) || state == READ;
  assign address_handshake = s_axi_awvalid & s_axi_awready;
  assign data_handshake    = s_axi_wvalid & s_axi_wready;
  assign read_handshake    = s_axi_arvalid & s_axi_arready;

  always_ff @(posedge clk_axi) begin
    if (!s_axi_aresetn) begin
      state            <= IDLE;
      s_axi_awready    <= 1'b0;
      s_axi_wready     <= 1'b0;
      s_axi_arready    <= 1'b0;
      s_axi_bvalid     <= 1'b0;
      s_axi_bresp      <= OKAY;
      s_axi_rvalid     <= 1'b0;
      s_axi_rresp      <= OKAY;
      address_taken    <= 1'b0;
      data_taken       <= 1'b0;
      writing          <= 1'b0;
      access_request   <= 1'b0;
      irq_enable       <= 1'b0;
    end else begin
      s_axi_awready <= collect_write & s_axi_awvalid & ~s_axi_awready & ~address_taken;
      s_axi_wready  <= collect_write & s_axi_wvalid & ~s_axi_wready & ~data_taken;
      s_axi_arready <= collect_read & s_axi_arvalid & ~s_axi_arready;

      case (state)
        IDLE: begin
          if (write_waiting) begin
            state <= WRITE;
          end else if (s_axi_arvalid) begin
            state <= READ;
          end
        end

        WRITE: begin
          if (address_handshake) begin
            address_taken <= 1'b1;
          end
          if (data_handshake) begin
            data_taken <= 1'b1;
          end
          if ((address_taken | address_handshake) && (data_taken | data_handshake)) begin
            address_taken <= 1'b0;
            data_taken    <= 1'b0;
            writing       <= 1'b1;
            state         <= EXECUTE;
          end
        end

        READ: begin
          if (read_handshake) begin
            writing <= 1'b0;
            state   <= EXECUTE;
          end
        end

        EXECUTE: begin
          if (writing) begin
            if (write_error) begin
              s_axi_bvalid <= 1'b1;
              s_axi_bresp  <= SLVERR;
              state        <= RESPOND;
            end else if (select_broadcast | select_tile) begin
              if (!access_done) begin
                access_request <= 1'b1;
                state          <= TILE;
              end
            end else begin
              if (select_irq_enable) begin
                irq_enable <= write_data[0];
              end
              s_axi_bvalid <= 1'b1;
              s_axi_bresp  <= OKAY;
              state        <= RESPOND;
            end
          end else begin
            if (read_error) begin
              s_axi_rvalid <= 1'b1;
              s_axi_rresp  <= SLVERR;
              state        <= RESPOND;
            end else if (select_tile) begin
              if (!access_done) begin
                access_request <= 1'b1;
                state          <= TILE;
              end
            end else begin
              s_axi_rvalid <= 1'b1;
              s_axi_rresp  <= OKAY;
              state        <= RESPOND;
            end
          end
        end

        // A core reset clears the configuration net and its done. The
        // handshake ends here with SLVERR instead of waiting for it.
        TILE: begin
          if (core_reset || access_done) begin
            access_request <= 1'b0;
            s_axi_bvalid   <= writing;
            s_axi_bresp    <= core_reset ? SLVERR : OKAY;
            s_axi_rvalid   <= ~writing;
            s_axi_rresp    <= core_reset ? SLVERR : OKAY;
            state          <= RESPOND;
          end
        end

        default: begin
          if (s_axi_bvalid && s_axi_bready) begin
            s_axi_bvalid <= 1'b0;
            state        <= IDLE;
          end
          if (s_axi_rvalid && s_axi_rready) begin
            s_axi_rvalid <= 1'b0;
            state        <= IDLE;
          end
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Captured fields
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk_axi) begin
    if (address_handshake) begin
      address <= s_axi_awaddr;
    end else if (read_handshake) begin
      address <= s_axi_araddr;
    end
    if (data_handshake) begin
      write_data   <= s_axi_wdata;
      write_strobe <= s_axi_wstrb;
    end
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk_axi) begin
    if (state == EXECUTE && !writing && (read_error || !select_tile)) begin
      s_axi_rdata <= read_error ? 32'h0 : cluster_value;
    end else if (state == TILE && !writing && (core_reset || access_done)) begin
      s_axi_rdata <= core_reset ? 32'h0 : access_rdata;
    end
  end

  // ---------------------------------------------------------------------------
  // Configuration access fields
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk_axi) begin
    if (state == EXECUTE) begin
      access_broadcast <= select_broadcast;
      access_tile      <= {~address[8], address[7:6]};  // bits [8:6] hold t + 4
    end
  end

  assign access_write    = writing;
  assign access_register = address[5:2];
  assign access_wdata    = write_data;

endmodule
