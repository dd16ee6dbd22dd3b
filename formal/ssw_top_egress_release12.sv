// ============================================================================
// ssw_top_egress_release12.sv : egress buffer of release 1.2, proof reference
// ============================================================================

module ssw_top_egress_release12
  import ssw_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 egr_valid,
  input  logic [DATA_BITS-1:0] egr_data,
  input  logic                 egr_last,
  output logic                 egr_credit,
  output logic [DATA_BITS-1:0] m_axis_tdata,
  output logic                 m_axis_tlast,
  output logic                 m_axis_tvalid,
  input  logic                 m_axis_tready
);

  // The output register holds one beat and the queue the rest, so the
  // buffer takes exactly the EGRESS_DEPTH beats that the core has credits for.
  localparam int ENTRIES = EGRESS_DEPTH - 1;

  typedef logic [DATA_BITS:0] beat_t;

  beat_t              queue [ENTRIES];
  logic [2:0]         head;
  logic [2:0]         tail;
  logic [2:0]         count;
  logic               queue_empty;
  logic               out_valid;
  logic               out_free;
  logic               transfer;
  logic               pop;
  logic               push;
  logic               out_load;
  logic               out_clk;
  logic               out_last;
  beat_t              head_beat;

  // The last flag is gated like tvalid, so it is never unknown after reset
  assign m_axis_tvalid = out_valid & rst_n;
  assign m_axis_tlast = out_last & m_axis_tvalid;
  assign transfer = m_axis_tvalid & m_axis_tready;
  assign out_free = ~out_valid | m_axis_tready;
  assign queue_empty = (count == 3'd0);
  assign pop = out_free & ~queue_empty;
  assign push = egr_valid & ~(out_free & queue_empty);
  assign out_load = pop | (out_free & egr_valid);

  // Output register, with bypass when the queue is empty
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end
    else if (out_free) begin
      out_valid <= ~queue_empty | egr_valid;
    end
  end

  // The beat registers are clocked only when loaded, which also saves the
  // hold mux of every bit
  ssw_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (pop) begin
      {out_last, m_axis_tdata} <= head_beat;
    end
    else begin
      {out_last, m_axis_tdata} <= {egr_last, egr_data};
    end
  end

  // Queue, one clock gate per entry
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic  entry_clk;
    beat_t entry;

    ssw_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push && tail == 3'(e)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= {egr_last, egr_data};
    end

    assign queue[e] = entry;
  end

  // Head entry, with no read past the last entry
  always_comb begin
    head_beat = queue[0];
    for (int e = 1; e < ENTRIES; e++) begin
      if (head == 3'(e)) begin
        head_beat = queue[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end
    else begin
      if (pop) begin
        head <= (head == 3'(ENTRIES - 1)) ? 3'd0 : head + 3'd1;
      end
      if (push) begin
        tail <= (tail == 3'(ENTRIES - 1)) ? 3'd0 : tail + 3'd1;
      end
      count <= count + 3'(push) - 3'(pop);
    end
  end

  // One credit per beat taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      egr_credit <= 1'b0;
    end
    else begin
      egr_credit <= transfer;
    end
  end

endmodule
