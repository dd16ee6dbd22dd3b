// ============================================================================
// egress_select_out_valid.sv : egress buffer selecting data on out_valid
// ============================================================================

// The proof's bad input. A copy of the design's buffer whose data select
// reads out_valid in place of head_valid. A beat that arrives at an empty
// queue as the beat before it leaves then loads the stale queue head.

module ssw_top_egress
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
  logic               local_rst_n;
  logic               port_rst_n;
  logic [2:0]         head;
  logic [2:0]         tail;
  logic [2:0]         count;
  logic [2:0]         head_step;
  logic [2:0]         tail_step;
  logic               queue_empty;
  logic               head_valid;
  logic               out_valid;
  logic               transfer;
  logic               out_clk;
  logic               out_last;
  beat_t              head_beat;

  // Moves with m_axis_tready high (ready) and low (stalled)
  logic               pop_ready;
  logic               push_ready;
  logic               pop_stalled;
  logic               push_stalled;
  logic               beat_left;

  // m_axis_tready arrives late. The results for both of its values are kept
  // as nets, so synthesis leaves it as the last select in front of each
  // register and clock gate instead of folding it back into the adders.
  (* keep *) logic       load_ready;
  (* keep *) logic       load_stalled;
  (* keep *) logic [2:0] head_ready;
  (* keep *) logic [2:0] tail_ready;
  (* keep *) logic [2:0] count_ready;
  (* keep *) logic       out_valid_ready;
  (* keep *) logic [2:0] head_stalled;
  (* keep *) logic [2:0] tail_stalled;
  (* keep *) logic [2:0] count_stalled;
  (* keep *) logic       out_valid_stalled;
  (* keep *) logic       head_valid_ready;
  (* keep *) logic       head_valid_stalled;

  // Local reset
  // rst_n is the root reset, and each buffer registers the boundary stage
  // itself, so the reset reaches the port gating from beside its pins. One
  // copy drives the tvalid gate alone, the other resets the buffer.
  always_ff @(posedge clk) begin
    port_rst_n <= rst_n;
    local_rst_n <= rst_n;
  end

  // The last flag is gated like tvalid, so it is never unknown after reset
  assign m_axis_tvalid = out_valid & port_rst_n;
  assign m_axis_tlast = out_last & m_axis_tvalid;
  assign transfer = m_axis_tvalid & m_axis_tready;
  assign queue_empty = (count == 3'd0);

  // Queue moves
  // With m_axis_tready high the output register is free. With it low the
  // register is free only while it is empty.
  assign pop_ready = ~queue_empty;
  assign push_ready = egr_valid & ~queue_empty;
  assign load_ready = ~queue_empty | egr_valid;
  assign pop_stalled = ~out_valid & ~queue_empty;
  assign push_stalled = egr_valid & (out_valid | ~queue_empty);
  assign load_stalled = ~out_valid & (~queue_empty | egr_valid);

  // The queue still holds a beat after a pop
  assign beat_left = ~queue_empty & (egr_valid | count != 3'd1);

  // Next state, with the reset folded into both results
  assign head_step = (head == 3'(ENTRIES - 1)) ? 3'd0 : head + 3'd1;
  assign tail_step = (tail == 3'(ENTRIES - 1)) ? 3'd0 : tail + 3'd1;

  always_comb begin
    if (!local_rst_n) begin
      head_ready = '0;
      tail_ready = '0;
      count_ready = '0;
      out_valid_ready = 1'b0;
      head_valid_ready = 1'b0;
      head_stalled = '0;
      tail_stalled = '0;
      count_stalled = '0;
      out_valid_stalled = 1'b0;
      head_valid_stalled = 1'b0;
    end
    else begin
      head_ready = pop_ready ? head_step : head;
      tail_ready = push_ready ? tail_step : tail;
      count_ready = count + 3'(push_ready) - 3'(pop_ready);
      out_valid_ready = load_ready;
      head_valid_ready = beat_left;
      head_stalled = pop_stalled ? head_step : head;
      tail_stalled = push_stalled ? tail_step : tail;
      count_stalled = count + 3'(push_stalled) - 3'(pop_stalled);
      out_valid_stalled = out_valid | load_ready;
      head_valid_stalled = out_valid ? load_ready : beat_left;
    end
  end

  always_ff @(posedge clk) begin
    if (m_axis_tready) begin
      head <= head_ready;
      tail <= tail_ready;
      count <= count_ready;
      out_valid <= out_valid_ready;
      head_valid <= head_valid_ready;
    end
    else begin
      head <= head_stalled;
      tail <= tail_stalled;
      count <= count_stalled;
      out_valid <= out_valid_stalled;
      head_valid <= head_valid_stalled;
    end
  end

  // Output register, with bypass when the queue is empty
  // The beat registers are clocked only when loaded, which also saves the
  // hold mux of every bit
  ssw_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (m_axis_tready ? load_ready : load_stalled),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  // A load takes the queue head whenever there is one, so the data select
  // needs no m_axis_tready. It comes from head_valid, a register that
  // repeats count != 0, because it drives every beat bit and its load would
  // slow the queue control.
  always_ff @(posedge out_clk) begin
    if (out_valid) begin
      {out_last, m_axis_tdata} <= head_beat;
    end
    else begin
      {out_last, m_axis_tdata} <= {egr_last, egr_data};
    end
  end

  // Queue, one clock gate per entry
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    (* keep *) logic write_ready;
    (* keep *) logic write_stalled;
    logic            entry_clk;
    beat_t           entry;

    assign write_ready = push_ready && tail == 3'(e);
    assign write_stalled = push_stalled && tail == 3'(e);

    ssw_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (m_axis_tready ? write_ready : write_stalled),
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

  // One credit per beat taken. transfer is low while the reset acts, so the
  // credit needs no reset of its own.
  always_ff @(posedge clk) begin
    egr_credit <= transfer;
  end

endmodule
