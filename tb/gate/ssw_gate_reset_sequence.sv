// ============================================================================
// ssw_gate_reset_sequence.sv : clocks and resets from power-up
// ============================================================================

`timescale 1ns/1ps

module ssw_gate_reset_sequence #(
  parameter realtime CLK_PERIOD     = 0.9375ns,
  parameter realtime RING_PERIOD    = 5.0ns,
  parameter int      ACT_EDGE       = 4,
  parameter int      RESET_CYCLES   = 16,
  parameter int      RUN_CYCLES     = 100
) (
  output logic clk,
  output logic ring_clk,
  output logic rst_n,
  output logic ring_rst_n,
  output logic main_reset_acts,
  output logic ring_reset_acts,
  output logic main_gated_checked,
  output logic ring_gated_checked,
  output logic main_checked,
  output logic ring_checked,
  output logic done
);

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    clk = 1'b0;
    forever begin
      #(CLK_PERIOD / 2) clk = ~clk;
    end
  end

  initial begin
    ring_clk = 1'b0;
    forever begin
      #(RING_PERIOD / 2) ring_clk = ~ring_clk;
    end
  end

  // ==========================================================================
  // Reset pins
  // ==========================================================================

  // Both resets are low from time 0 for RESET_CYCLES ring cycles, which is
  // far more than the 8 cycles that each domain needs. Each pin changes on
  // a falling edge of its own clock, as a synchronized reset would.
  initial begin
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    done = 1'b0;
    repeat (RESET_CYCLES) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (RUN_CYCLES) @(negedge ring_clk);
    done = 1'b1;
  end

  // ==========================================================================
  // Where the local resets act
  // ==========================================================================

  // The local reset acts from the ACT_EDGE-th rising edge at which the pin
  // is sampled low to the ACT_EDGE-th at which it is sampled high. Outputs
  // gated by the local reset register are checked from the first of these
  // edges on, and registered outputs from the edge after it.
  int main_low_edges;
  int main_high_edges;
  int ring_low_edges;
  int ring_high_edges;

  initial begin
    main_reset_acts = 1'b0;
    main_gated_checked = 1'b0;
    main_checked = 1'b0;
    main_low_edges = 0;
    main_high_edges = 0;
    forever begin
      @(posedge clk);
      if (rst_n === 1'b0) begin
        main_low_edges++;
        main_high_edges = 0;
        if (main_low_edges == ACT_EDGE) begin
          main_reset_acts = 1'b1;
          main_gated_checked = 1'b1;
        end
        if (main_low_edges == ACT_EDGE + 1) begin
          main_checked = 1'b1;
        end
      end
      else begin
        main_high_edges++;
        main_low_edges = 0;
        if (main_high_edges == ACT_EDGE) begin
          main_reset_acts = 1'b0;
        end
      end
    end
  end

  initial begin
    ring_reset_acts = 1'b0;
    ring_gated_checked = 1'b0;
    ring_checked = 1'b0;
    ring_low_edges = 0;
    ring_high_edges = 0;
    forever begin
      @(posedge ring_clk);
      if (ring_rst_n === 1'b0) begin
        ring_low_edges++;
        ring_high_edges = 0;
        if (ring_low_edges == ACT_EDGE) begin
          ring_reset_acts = 1'b1;
          ring_gated_checked = 1'b1;
        end
        if (ring_low_edges == ACT_EDGE + 1) begin
          ring_checked = 1'b1;
        end
      end
      else begin
        ring_high_edges++;
        ring_low_edges = 0;
        if (ring_high_edges == ACT_EDGE) begin
          ring_reset_acts = 1'b0;
        end
      end
    end
  end

endmodule
