// ============================================================================
// ssw_top_exit_regs.sv : register block of the ring exit node
// ============================================================================

module ssw_top_exit_regs
  import ssw_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [PORTS-1:0] egress_beat,
  input  logic             cfg_req,
  input  logic             cfg_write,
  input  logic [15:0]      cfg_addr,
  input  logic [31:0]      cfg_wdata,
  output logic [31:0]      cfg_rdata,
  output logic             cfg_error
);

  localparam logic [31:0] EXIT_ID      = 32'h5353_5702;
  localparam logic [15:0] ADDR_ID      = 16'h0000;
  localparam logic [15:0] ADDR_SCRATCH = 16'h0004;
  localparam logic [15:0] ADDR_BEATS   = 16'h0100;

  logic        scratch_write;
  logic        scratch_clk;
  logic [31:0] scratch;
  logic        beats_hit;
  logic [3:0]  beats_index;

  assign scratch_write = cfg_req & cfg_write & (cfg_addr == ADDR_SCRATCH);

  // EGRESS_BEATS[o] at 0x0100 + 4o
  assign beats_hit = (cfg_addr[15:6] == ADDR_BEATS[15:6]) && (cfg_addr[1:0] == 2'b00);
  assign beats_index = cfg_addr[5:2];

  // ==========================================================================
  // SCRATCH
  // ==========================================================================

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

  // ==========================================================================
  // EGRESS_BEATS
  // ==========================================================================

  // egress_beat comes one cycle after the beat left m_axis, so a beat that
  // left in the cycle of a clearing write is dropped with it. The write wins
  // as if both had met in the same cycle.
  logic                   beats_clear;
  logic                   beats_clear_last;
  logic [3:0]             beats_index_last;
  logic [PORTS-1:0][15:0] beats;

  assign beats_clear = cfg_req & cfg_write & beats_hit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beats_clear_last <= 1'b0;
    end
    else begin
      beats_clear_last <= beats_clear;
    end
    beats_index_last <= beats_index;
  end

  for (genvar o = 0; o < PORTS; o++) begin : g_beats
    logic clear;
    logic cleared_last;

    assign clear = beats_clear & (beats_index == 4'(o));
    assign cleared_last = beats_clear_last & (beats_index_last == 4'(o));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        beats[o] <= '0;
      end
      else if (clear) begin
        beats[o] <= '0;
      end
      else if (egress_beat[o] && !cleared_last && !(&beats[o])) begin
        beats[o] <= beats[o] + 16'd1;
      end
    end
  end

  // ==========================================================================
  // Read data, valid in the cycle after cfg_req
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (beats_hit) begin
      cfg_rdata <= {16'd0, beats[beats_index]};
    end
    else begin
      case (cfg_addr)
        ADDR_ID:      cfg_rdata <= EXIT_ID;
        ADDR_SCRATCH: cfg_rdata <= scratch;
        default:      cfg_rdata <= '0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    cfg_error <= !beats_hit && (cfg_addr != ADDR_ID) && (cfg_addr != ADDR_SCRATCH);
  end

endmodule
