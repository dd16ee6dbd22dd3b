// ============================================================================
// ssw_slice_secded_check.sv : SEC-DED syndrome and correction
// ============================================================================

module ssw_slice_secded_check
  import ssw_pkg::*;
(
  input  logic [WORD_BITS-1:0]    word,
  output logic [PAYLOAD_BITS-1:0] payload,
  output logic                    single_error,
  output logic                    double_error
);

  localparam int HAMMING_BITS = CHECK_BITS - 1;
  localparam int CODE_BITS    = PAYLOAD_BITS + HAMMING_BITS;

  function automatic int payload_position(int index);
    int position;
    int count;
    position = 0;
    count = 0;
    for (int candidate = 1; candidate <= CODE_BITS; candidate++) begin
      if ((candidate & (candidate - 1)) != 0) begin
        if (count == index) begin
          position = candidate;
        end
        count++;
      end
    end
    return position;
  endfunction

  // Stored bits that enter syndrome bit j, check bit j included
  function automatic logic [WORD_BITS-1:0] syndrome_mask(int bit_index);
    logic [WORD_BITS-1:0] mask;
    mask = '0;
    for (int index = 0; index < PAYLOAD_BITS; index++) begin
      mask[index] = ((payload_position(index) >> bit_index) & 1) == 1;
    end
    mask[WORD_CHECK_LSB + bit_index] = 1'b1;
    return mask;
  endfunction

  logic [HAMMING_BITS-1:0] syndrome;
  logic                    parity_error;
  logic                    in_range;

  // Syndrome and overall parity
  for (genvar j = 0; j < HAMMING_BITS; j++) begin : g_syndrome
    localparam logic [WORD_BITS-1:0] MASK = syndrome_mask(j);
    assign syndrome[j] = ^(word & MASK);
  end

  assign parity_error = ^word;
  assign in_range     = syndrome <= HAMMING_BITS'(CODE_BITS);

  assign single_error = parity_error & in_range;
  assign double_error = (~parity_error & (syndrome != '0)) | (parity_error & ~in_range);

  // Correction, payload positions only
  for (genvar i = 0; i < PAYLOAD_BITS; i++) begin : g_correct
    localparam int POSITION = payload_position(i);
    assign payload[i] = word[i] ^ (parity_error & (syndrome == HAMMING_BITS'(POSITION)));
  end

endmodule
