// ============================================================================
// framing_route_always.sv : framing that drives the lookup on every beat
// ============================================================================

// The proof's bad input. The design's framing runs unchanged inside, but
// ing_dest is loaded from the route lookup in every cycle, header or not.
module ssw_slice_framing
  import ssw_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 beat_valid,
  input  logic                 beat_mode,
  input  logic [DATA_BITS-1:0] beat_data,
  input  logic                 beat_last,
  input  logic                 beat_header,
  input  logic                 beat_double_error,
  input  logic                 route_found,
  input  logic [PORTS-1:0]     route_dest,
  output logic                 out_valid,
  output logic [DATA_BITS-1:0] out_data,
  output logic                 out_last,
  output logic                 out_header,
  output logic [PORTS-1:0]     out_dest,
  output logic                 discard_pulse,
  output logic                 route_miss_pulse
);

  ssw_slice_framing_design u_design (
    .clk               (clk),
    .rst_n             (rst_n),
    .beat_valid        (beat_valid),
    .beat_mode         (beat_mode),
    .beat_data         (beat_data),
    .beat_last         (beat_last),
    .beat_header       (beat_header),
    .beat_double_error (beat_double_error),
    .route_found       (route_found),
    .route_dest        (route_dest),
    .out_valid         (out_valid),
    .out_data          (out_data),
    .out_last          (out_last),
    .out_header        (out_header),
    .out_dest          (),
    .discard_pulse     (discard_pulse),
    .route_miss_pulse  (route_miss_pulse)
  );

  always_ff @(posedge clk)
    if (!rst_n)
      out_dest <= '0;
    else
      out_dest <= route_dest;

endmodule
