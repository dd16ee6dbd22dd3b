// ============================================================================
// ssw_gate_scan_check.sv : shift driver and checker of all chains
// ============================================================================

`timescale 1ns/1ps

module ssw_gate_scan_check #(
  parameter int CHAINS             = 1,
  parameter int LENGTH   [CHAINS]  = '{default: 1},
  parameter bit INVERTED [CHAINS]  = '{default: 1'b0},
  parameter realtime PERIOD        = 10.0ns,
  parameter int ERRORS_SHOWN       = 4
) (
  output logic              shift_clock,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  // ==========================================================================
  // Shift clock
  // ==========================================================================

  initial begin
    shift_clock = 1'b0;
    forever begin
      #(PERIOD / 2) shift_clock = ~shift_clock;
    end
  end

  // ==========================================================================
  // Pattern
  // ==========================================================================

  int unsigned seed;
  int unsigned state [CHAINS];
  bit          sent  [CHAINS][$];

  // xorshift32, one stream per chain
  function automatic bit draw(int chain);
    int unsigned value;
    value = state[chain];
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    state[chain] = value;
    return value[0];
  endfunction

  // ==========================================================================
  // Load and unload
  // ==========================================================================

  // A bit driven before edge n leaves the chain after edge n + LENGTH - 1.
  // Each chain shifts twice its length, so every cell is loaded with the
  // pattern and unloaded again.
  int longest;
  int cycles;
  int checked [CHAINS];
  int wrong   [CHAINS];
  int failed_chains;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9e37_79b9 * (seed + 1) + chain + 1;
      if (state[chain] == 0) begin
        state[chain] = 1;
      end
      checked[chain] = 0;
      wrong[chain] = 0;
      if (LENGTH[chain] > longest) begin
        longest = LENGTH[chain];
      end
    end
    cycles = 2 * longest + 2;
    $display("SCAN %0d chains, longest %0d cells, %0d shift cycles, seed %0d", CHAINS, longest, cycles, seed);

    for (int chain = 0; chain < CHAINS; chain++) begin
      sent[chain].push_back(draw(chain));
      scan_in[chain] = sent[chain][0];
    end

    for (int edge_count = 1; edge_count <= cycles; edge_count++) begin
      @(posedge shift_clock);
      @(negedge shift_clock);

      for (int chain = 0; chain < CHAINS; chain++) begin
        int position;
        logic expected;
        position = edge_count - LENGTH[chain];
        if (position >= 0) begin
          expected = sent[chain][position] ^ INVERTED[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            wrong[chain]++;
            if (wrong[chain] <= ERRORS_SHOWN) begin
              $error("chain %0d (scan_out[%0d]) bit %0d: %b where %b was shifted in %0d cycles earlier",
                     chain, chain, position, scan_out[chain], expected, LENGTH[chain]);
            end
          end
        end
      end

      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain].push_back(draw(chain));
        scan_in[chain] = sent[chain][edge_count];
      end
    end

    // ========================================================================
    // Verdict
    // ========================================================================

    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN chain %2d  length %5d  inverted %0d  bits checked %5d  wrong %5d",
               chain, LENGTH[chain], INVERTED[chain], checked[chain], wrong[chain]);
      if (wrong[chain] > 0 || checked[chain] < LENGTH[chain]) begin
        failed_chains++;
      end
    end
    if (failed_chains == 0) begin
      $display("SCAN PASS: %0d chains shift", CHAINS);
    end
    else begin
      $display("SCAN FAIL: %0d of %0d chains do not shift", failed_chains, CHAINS);
      $error("%0d chains do not shift", failed_chains);
    end
    $finish;
  end

endmodule
