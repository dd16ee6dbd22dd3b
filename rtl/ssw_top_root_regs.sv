// ============================================================================
// ssw_top_root_regs.sv : register block of the ring root node
// ============================================================================

module ssw_top_root_regs
  import ssw_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic [31:0] cfg_rdata,
  output logic        cfg_error
);

  localparam logic [15:0] ADDR_ID      = 16'h0000;
  localparam logic [15:0] ADDR_SCRATCH = 16'h0004;

  logic        scratch_write;
  logic        scratch_clk;
  logic [31:0] scratch;

  assign scratch_write = cfg_req & cfg_write & (cfg_addr == ADDR_SCRATCH);

  // SCRATCH, clocked only on a write or in reset
  ssw_clock_gate u_scratch_gate (
    .clk         (clk),
    .enable      (scratch_write | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (scratch_clk)
  );

  always_ff @(posedge scratch_clk) begin
    if (!rst_n) begin
      scratch <= '0;
    end
    else begin
      scratch <= cfg_wdata;
    end
  end

  // Read data, valid in the cycle after cfg_req
  always_ff @(posedge clk) begin
    case (cfg_addr)
      ADDR_ID:      cfg_rdata <= SWITCH_ID;
      ADDR_SCRATCH: cfg_rdata <= scratch;
      default:      cfg_rdata <= '0;
    endcase
  end

  always_ff @(posedge clk) begin
    cfg_error <= (cfg_addr != ADDR_ID) && (cfg_addr != ADDR_SCRATCH);
  end

endmodule
