// ============================================================================
// ssw_slice_port.sv : ingress pipeline of one slice port
// ============================================================================

module ssw_slice_port
  import ssw_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    next_rst_n,
  input  logic                                    scan_en,

  // Ingress stream
  input  logic [DATA_BITS-1:0]                    s_axis_tdata,
  input  logic                                    s_axis_tlast,
  input  logic                                    s_axis_tvalid,
  output logic                                    s_axis_tready,

  // Link to the core
  output logic                                    ing_valid,
  output logic [DATA_BITS-1:0]                    ing_data,
  output logic                                    ing_last,
  output logic                                    ing_header,
  output logic [PORTS-1:0]                        ing_dest,
  output logic                                    ing_packet_mode,
  input  logic                                    ing_credit,

  // Configuration
  input  logic                                    ctrl_mode,
  input  logic [5:0]                              inject_bit_a,
  input  logic                                    inject_enable_a,
  input  logic [5:0]                              inject_bit_b,
  input  logic                                    inject_enable_b,
  input  logic [ROUTE_ENTRIES-1:0]                route_write_strobe,
  input  logic [DATA_BITS-1:0]                    route_write_data,
  output logic [ROUTE_ENTRIES-1:0][DATA_BITS-1:0] route_entry_value,

  // Status and events
  output logic [FIFO_ADDR_BITS:0]                 fifo_level,
  output logic                                    ingress_mode,
  output logic                                    ingress_packet_open,
  output logic                                    fifo_write,
  output logic                                    beat_event,
  output logic                                    single_error_event,
  output logic                                    double_error_event,
  output logic                                    route_miss_event,
  output logic                                    discard_event
);

  // ==========================================================================
  // Input register
  // ==========================================================================

  logic                 ready;
  logic                 in_valid;
  logic [DATA_BITS-1:0] in_data;
  logic                 in_last;

  assign s_axis_tready = ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end
    else begin
      in_valid <= s_axis_tvalid & s_axis_tready;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= s_axis_tdata;
    in_last <= s_axis_tlast;
  end

  // ==========================================================================
  // Write side
  // ==========================================================================

  logic                    packet_open;
  logic [SID_BITS-1:0]     packet_sid;
  logic                    beat_mode;
  logic                    beat_header;
  logic [SID_BITS-1:0]     beat_sid;
  logic [PAYLOAD_BITS-1:0] write_payload;
  logic [CHECK_BITS-1:0]   write_check;
  logic [WORD_BITS-1:0]    inject_mask;
  logic [WORD_BITS-1:0]    write_word;

  // A new mode applies only with no packet open
  assign beat_mode   = packet_open | ctrl_mode;
  assign beat_header = beat_mode & ~packet_open;
  assign beat_sid    = beat_header ? in_data[SID_BITS-1:0] : (packet_open ? packet_sid : '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_open <= 1'b0;
      packet_sid  <= '0;
    end
    else if (in_valid) begin
      packet_open <= beat_mode & ~in_last;
      packet_sid  <= beat_sid;
    end
  end

  assign write_payload = {beat_header, beat_sid, in_last, in_data};

  ssw_slice_secded_encode u_encode (
    .payload (write_payload),
    .check   (write_check)
  );

  // Error injection
  always_comb begin
    for (int i = 0; i < WORD_BITS; i++) begin
      inject_mask[i] = (inject_enable_a & (inject_bit_a == 6'(i))) | (inject_enable_b & (inject_bit_b == 6'(i)));
    end
  end

  assign write_word = {write_check, write_payload} ^ inject_mask;

  // ==========================================================================
  // FIFO
  // ==========================================================================

  logic                      credit_in;
  logic                      discard_credit;
  logic [FIFO_ADDR_BITS-1:0] write_address;
  logic                      read_enable;
  logic [FIFO_ADDR_BITS-1:0] read_address;
  logic                      read_valid;
  logic                      read_mode;
  logic [WORD_BITS-1:0]      read_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in <= 1'b0;
    end
    else begin
      credit_in <= ing_credit;
    end
  end

  ssw_slice_fifo_ctrl u_fifo_ctrl (
    .clk            (clk),
    .rst_n          (rst_n),
    .next_rst_n     (next_rst_n),
    .write_valid    (in_valid),
    .write_mode     (beat_mode),
    .write_address  (write_address),
    .ready          (ready),
    .level          (fifo_level),
    .core_credit    (credit_in),
    .discard_credit (discard_credit),
    .read_enable    (read_enable),
    .read_address   (read_address),
    .read_valid     (read_valid),
    .read_mode      (read_mode)
  );

  ssw_sram_2p u_sram (
    .clk           (clk),
    .write_enable  (in_valid),
    .write_address (write_address),
    .write_data    (write_word),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_word)
  );

  // ==========================================================================
  // Check and correct register
  // ==========================================================================

  logic [PAYLOAD_BITS-1:0] corrected_payload;
  logic                    single_error;
  logic                    double_error;
  logic                    check_valid;
  logic                    check_mode;
  logic [PAYLOAD_BITS-1:0] check_payload;
  logic                    check_single;
  logic                    check_double;

  ssw_slice_secded_check u_check (
    .word         (read_word),
    .payload      (corrected_payload),
    .single_error (single_error),
    .double_error (double_error)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
    end
    else begin
      check_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    check_mode    <= read_mode;
    check_payload <= corrected_payload;
    check_single  <= single_error;
    check_double  <= double_error;
  end

  // ==========================================================================
  // Route lookup and output register
  // ==========================================================================

  logic             route_found;
  logic [PORTS-1:0] route_dest;

  ssw_slice_route_table u_route_table (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .write_strobe (route_write_strobe),
    .write_data   (route_write_data),
    .entry_value  (route_entry_value),
    .sid          (check_payload[WORD_SID_LSB +: SID_BITS]),
    .found        (route_found),
    .dest         (route_dest)
  );

  ssw_slice_framing u_framing (
    .clk               (clk),
    .rst_n             (rst_n),
    .beat_valid        (check_valid),
    .beat_mode         (check_mode),
    .beat_data         (check_payload[DATA_BITS-1:0]),
    .beat_last         (check_payload[WORD_LAST]),
    .beat_header       (check_payload[WORD_HEADER]),
    .beat_double_error (check_double),
    .route_found       (route_found),
    .route_dest        (route_dest),
    .out_valid         (ing_valid),
    .out_data          (ing_data),
    .out_last          (ing_last),
    .out_header        (ing_header),
    .out_dest          (ing_dest),
    .discard_pulse     (discard_credit),
    .route_miss_pulse  (route_miss_event)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ing_packet_mode <= 1'b0;
    end
    else begin
      ing_packet_mode <= ctrl_mode;
    end
  end

  // ==========================================================================
  // Status and events
  // ==========================================================================

  assign ingress_mode        = beat_mode;
  assign ingress_packet_open = packet_open;
  assign fifo_write          = in_valid;
  assign beat_event          = in_valid;
  assign single_error_event  = check_valid & check_single;
  assign double_error_event  = check_valid & check_double;
  assign discard_event       = discard_credit;

endmodule
