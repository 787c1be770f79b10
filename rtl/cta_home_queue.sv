// ============================================================================
// cta_home_queue.sv
// Home input queue with registered head
// ============================================================================

module cta_home_queue #(
  parameter int WIDTH = 162,
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic [WIDTH-1:0] next_data
);

  function automatic int index_bits(int count);
    int bits;
    bits = 1;
    while ((1 << bits) < count) begin
      bits = bits + 1;
    end
    return bits;
  endfunction

  // The head register is one of the DEPTH places, so stage 0 starts from
  // flip-flops and the slots hold one record fewer.
  localparam int SLOTS        = DEPTH - 1;
  localparam int POINTER_BITS = index_bits(SLOTS);

  logic [WIDTH-1:0]        slot_data [SLOTS];
  logic [SLOTS-1:0]        slot_valid;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_next;
  logic [POINTER_BITS-1:0] read_next;

  logic                    head_free;
  logic                    slot_ready;
  logic                    load_from_slot;
  logic                    load_from_push;
  logic                    store_push;

  // --------------------------------------------------------------------------
  // Head control
  // --------------------------------------------------------------------------

  // The oldest slot goes first, else an arriving record passes straight on
  assign slot_ready = slot_valid[read_pointer];
  assign next_data  = slot_ready ? slot_data[read_pointer] : push_data;

  assign head_free      = !head_valid || pop;
  assign load_from_slot = head_free && slot_ready;
  assign load_from_push = head_free && !slot_ready && push;
  assign store_push     = push && !load_from_push;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (head_free) begin
      head_valid <= slot_ready || push;
    end
  end

  always_ff @(posedge clk) begin
    if (head_free) begin
      head_data <= next_data;
    end
  end

  // --------------------------------------------------------------------------
  // Slots
  // --------------------------------------------------------------------------

  assign write_next = (write_pointer == POINTER_BITS'(SLOTS - 1)) ? '0 : write_pointer + 1'b1;
  assign read_next  = (read_pointer == POINTER_BITS'(SLOTS - 1)) ? '0 : read_pointer + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid    <= '0;
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      if (load_from_slot) begin
        read_pointer             <= read_next;
        slot_valid[read_pointer] <= 1'b0;
      end
      if (store_push) begin
        write_pointer             <= write_next;
        slot_valid[write_pointer] <= 1'b1;
      end
    end
  end

  // Every arriving record is written to the free slot at the write pointer,
  // also when it passes straight to the head, so that the stall does not
  // reach the enables of the slot flip-flops.
  always_ff @(posedge clk) begin
    if (push) begin
      slot_data[write_pointer] <= push_data;
    end
  end

endmodule
