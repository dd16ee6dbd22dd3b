// ============================================================================
// ssw_slice_fifo_ctrl.sv : FIFO pointers, ingress ready and core credits
// ============================================================================

module ssw_slice_fifo_ctrl
  import ssw_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      next_rst_n,

  // Write side
  input  logic                      write_valid,
  input  logic                      write_mode,
  output logic [FIFO_ADDR_BITS-1:0] write_address,
  output logic                      ready,
  output logic [FIFO_ADDR_BITS:0]   level,

  // Read side
  input  logic                      core_credit,
  input  logic                      discard_credit,
  output logic                      read_enable,
  output logic [FIFO_ADDR_BITS-1:0] read_address,
  output logic                      read_valid,
  output logic                      read_mode
);

  localparam int CREDIT_BITS = $clog2(CORE_IN_DEPTH + 1);

  logic [FIFO_ADDR_BITS-1:0] write_pointer;
  logic [FIFO_ADDR_BITS-1:0] read_pointer;
  logic [FIFO_ADDR_BITS:0]   level_next;
  logic [FIFO_ADDR_BITS+1:0] room_needed;
  logic [CREDIT_BITS-1:0]    credits;
  logic [FIFO_DEPTH-1:0]     mode_bits;

  assign write_address = write_pointer;
  assign read_address  = read_pointer;

  // Read only a written row, and only with a credit for the core
  assign read_enable = (level != '0) & (credits != '0);

  // Pointers and level
  assign level_next = level + write_valid - read_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      level         <= '0;
    end
    else begin
      write_pointer <= write_pointer + write_valid;
      read_pointer  <= read_pointer + read_enable;
      level         <= level_next;
    end
  end

  // Ingress ready. It counts the beat that it may still admit, because it
  // answers a cycle late. It takes the reset from the partition input a cycle
  // ahead of rst_n, so it is low in the first reset cycle with no gate after
  // the register.
  assign room_needed = level_next + ready;

  always_ff @(posedge clk) begin
    ready <= next_rst_n & (~rst_n | (room_needed < (FIFO_ADDR_BITS + 2)'(FIFO_DEPTH)));
  end

  // Credits for the core input buffer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= CREDIT_BITS'(CORE_IN_DEPTH);
    end
    else begin
      credits <= credits - read_enable + core_credit + discard_credit;
    end
  end

  // Mode of every stored beat
  always_ff @(posedge clk) begin
    if (write_valid) begin
      mode_bits[write_pointer] <= write_mode;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end
    else begin
      read_valid <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (read_enable) begin
      read_mode <= mode_bits[read_pointer];
    end
  end

endmodule
