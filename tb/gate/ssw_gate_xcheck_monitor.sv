// ============================================================================
// ssw_gate_xcheck_monitor.sv : unknown and in-reset checks of one output
// ============================================================================

`timescale 1ns/1ps

module ssw_gate_xcheck_monitor #(
  parameter string NAME         = "output",
  parameter int    WIDTH        = 1,
  parameter bit    LOW_IN_RESET = 1'b0,
  parameter int    ERRORS_SHOWN = 4
) (
  input  logic             clock,
  input  logic             checked,
  input  logic             reset_acts,
  input  logic             report,
  input  logic [WIDTH-1:0] value,
  output int               failures
);

  int samples;
  int unknown;
  int high_in_reset;

  // Sampled on the falling edge, when every output has settled
  initial begin
    failures = 0;
    samples = 0;
    unknown = 0;
    high_in_reset = 0;
    forever begin
      @(negedge clock);
      if (checked === 1'b1 && report !== 1'b1) begin
        samples++;
        for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
          if ($isunknown(value[bit_index])) begin
            unknown++;
            failures++;
            if (failures <= ERRORS_SHOWN) begin
              $error("%s[%0d] is %b at %0.3f ns", NAME, bit_index, value[bit_index], $realtime);
            end
          end
          else if (LOW_IN_RESET && reset_acts === 1'b1 && value[bit_index] !== 1'b0) begin
            high_in_reset++;
            failures++;
            if (failures <= ERRORS_SHOWN) begin
              $error("%s[%0d] is high at %0.3f ns while the reset acts", NAME, bit_index, $realtime);
            end
          end
        end
      end
    end
  end

  always @(posedge report) begin
    $display("XCHECK %-16s width %3d  samples %5d  unknown %5d  high in reset %5d",
             NAME, WIDTH, samples, unknown, high_in_reset);
  end

endmodule
