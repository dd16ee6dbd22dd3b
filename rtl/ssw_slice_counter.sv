// ============================================================================
// ssw_slice_counter.sv : saturating event counter, cleared by write
// ============================================================================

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
    else if (event_pulse && !(&value)) begin
      value <= value + 1'b1;
    end
  end

endmodule
