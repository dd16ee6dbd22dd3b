// ============================================================================
// ssw_slice_secded_encode.sv : SEC-DED check bits of a FIFO word
// ============================================================================

module ssw_slice_secded_encode
  import ssw_pkg::*;
(
  input  logic [PAYLOAD_BITS-1:0] payload,
  output logic [CHECK_BITS-1:0]   check
);

  localparam int HAMMING_BITS = CHECK_BITS - 1;

  // Payload bits fill the codeword positions that are not powers of two
  function automatic int payload_position(int index);
    int position;
    int count;
    position = 0;
    count = 0;
    for (int candidate = 1; candidate <= PAYLOAD_BITS + HAMMING_BITS; candidate++) begin
      if ((candidate & (candidate - 1)) != 0) begin
        if (count == index) begin
          position = candidate;
        end
        count++;
      end
    end
    return position;
  endfunction

  function automatic logic [PAYLOAD_BITS-1:0] check_mask(int bit_index);
    logic [PAYLOAD_BITS-1:0] mask;
    for (int index = 0; index < PAYLOAD_BITS; index++) begin
      mask[index] = ((payload_position(index) >> bit_index) & 1) == 1;
    end
    return mask;
  endfunction

  // Hamming bits
  for (genvar j = 0; j < HAMMING_BITS; j++) begin : g_hamming
    localparam logic [PAYLOAD_BITS-1:0] MASK = check_mask(j);
    assign check[j] = ^(payload & MASK);
  end

  // Overall parity, taken straight from the payload bits whose position has
  // an even number of ones, to avoid waiting for the Hamming bits
  function automatic logic [PAYLOAD_BITS-1:0] parity_mask();
    logic [PAYLOAD_BITS-1:0] mask;
    for (int index = 0; index < PAYLOAD_BITS; index++) begin
      mask[index] = ($countones(payload_position(index)) % 2) == 0;
    end
    return mask;
  endfunction

  localparam logic [PAYLOAD_BITS-1:0] PARITY_MASK = parity_mask();

  assign check[HAMMING_BITS] = ^(payload & PARITY_MASK);

endmodule
