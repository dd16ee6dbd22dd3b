// ============================================================================
// ssw_sram_2p.sv : two-port 32x46 FIFO memory
// ============================================================================

module ssw_sram_2p
  import ssw_pkg::*;
(
  input  logic                      clk,
  input  logic                      write_enable,
  input  logic [FIFO_ADDR_BITS-1:0] write_address,
  input  logic [WORD_BITS-1:0]      write_data,
  input  logic                      read_enable,
  input  logic [FIFO_ADDR_BITS-1:0] read_address,
  output logic [WORD_BITS-1:0]      read_data
);

  fakeregfile_32x46 u_macro (
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data),
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({WORD_BITS{1'b1}})
  );

endmodule
