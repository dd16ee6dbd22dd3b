// ============================================================================
// counter_wraps.sv : event counter that wraps past 0xFFFF
// ============================================================================

// The proof's bad input. A copy of the design's counter without its
// saturation term, so that an event at the top of the count wraps it to 0.
module ssw_slice_counter #(
  parameter int WIDTH = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic             event_pulse,
  output logic [WIDTH-1:0] value
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      value <= '0;
    end
    else if (clear) begin
      value <= '0;
    end
    else if (event_pulse) begin
      value <= value + 1'b1;
    end
  end

endmodule
