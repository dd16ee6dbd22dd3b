// ============================================================================
// ssw_slice_framing.sv : read-side packet framing and core output register
// ============================================================================

module ssw_slice_framing
  import ssw_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // Checked beat
  input  logic                 beat_valid,
  input  logic                 beat_mode,
  input  logic [DATA_BITS-1:0] beat_data,
  input  logic                 beat_last,
  input  logic                 beat_header,
  input  logic                 beat_double_error,

  // Route lookup of the beat's stream ID
  input  logic                 route_found,
  input  logic [PORTS-1:0]     route_dest,

  // Beat to the core
  output logic                 out_valid,
  output logic [DATA_BITS-1:0] out_data,
  output logic                 out_last,
  output logic                 out_header,
  output logic [PORTS-1:0]     out_dest,

  // Discards
  output logic                 discard_pulse,
  output logic                 route_miss_pulse
);

  logic packet_open;
  logic discarding;
  logic take_header;
  logic send;
  logic send_header;
  logic send_last;
  logic discard;
  logic route_miss;
  logic packet_open_next;
  logic discarding_next;

  // A packet-mode beat is a header by the framing kept here, never by its
  // stored flag. The flag of a clean beat is only used to end a discard.
  assign take_header = beat_mode & ((~discarding & ~packet_open) | (discarding & ~beat_double_error & beat_header));

  always_comb begin
    send             = 1'b0;
    send_header      = 1'b0;
    send_last        = beat_last;
    discard          = 1'b0;
    route_miss       = 1'b0;
    packet_open_next = packet_open;
    discarding_next  = discarding;

    if (beat_valid) begin
      if (!beat_mode) begin
        send             = 1'b1;
        packet_open_next = 1'b0;
        discarding_next  = 1'b0;
      end
      else if (take_header) begin
        packet_open_next = 1'b0;
        discarding_next  = 1'b0;
        if (beat_double_error) begin
          discard         = 1'b1;
          discarding_next = 1'b1;
        end
        else if (route_found) begin
          send             = 1'b1;
          send_header      = 1'b1;
          packet_open_next = ~beat_last;
        end
        else begin
          discard         = 1'b1;
          route_miss      = 1'b1;
          discarding_next = ~beat_last;
        end
      end
      else if (discarding) begin
        discard = 1'b1;
        if (!beat_double_error && beat_last) begin
          discarding_next = 1'b0;
        end
      end
      else begin
        send = 1'b1;
        if (beat_double_error) begin
          send_last        = 1'b1;
          packet_open_next = 1'b0;
          discarding_next  = 1'b1;
        end
        else begin
          packet_open_next = ~beat_last;
        end
      end
    end
  end

  // Framing state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_open <= 1'b0;
      discarding  <= 1'b0;
    end
    else begin
      packet_open <= packet_open_next;
      discarding  <= discarding_next;
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid        <= 1'b0;
      out_last         <= 1'b0;
      out_header       <= 1'b0;
      out_dest         <= '0;
      discard_pulse    <= 1'b0;
      route_miss_pulse <= 1'b0;
    end
    else begin
      out_valid        <= send;
      out_last         <= send & send_last;
      out_header       <= send_header;
      out_dest         <= send_header ? route_dest : '0;
      discard_pulse    <= discard;
      route_miss_pulse <= route_miss;
    end
  end

  always_ff @(posedge clk) begin
    out_data <= beat_data;
  end

endmodule
