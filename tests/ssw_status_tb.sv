// ============================================================================
// ssw_status_tb.sv : status register testbench of the assembled switch
// ============================================================================

`timescale 1ns/1ps

module ssw_status_tb;

  localparam int CHAINS = ssw_pkg::SCAN_CHAINS;

  // ==========================================================================
  // Clocks and ports
  // ==========================================================================

  real               period_ns;
  logic              clk;
  logic              ring_clk;
  logic              scan_clk;
  logic              rst_n;
  logic              ring_rst_n;
  logic [511:0]      s_axis_tdata;
  logic [15:0]       s_axis_tlast;
  logic [15:0]       s_axis_tvalid;
  logic [15:0]       s_axis_tready;
  logic [511:0]      m_axis_tdata;
  logic [15:0]       m_axis_tlast;
  logic [15:0]       m_axis_tvalid;
  logic [15:0]       m_axis_tready;
  logic [7:0]        ring_in_data;
  logic              ring_in_frame;
  logic [7:0]        ring_out_data;
  logic              ring_out_frame;
  logic              test_mode;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  initial begin
    period_ns = 0.8333;
    if ($value$plusargs("period_ns=%f", period_ns))
      $display("clk period %0.4f ns", period_ns);
    clk = 0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    ring_clk = 0;
    forever #2.5 ring_clk = ~ring_clk;
  end

  // scan_clk stays low, since no run shifts
  initial scan_clk = 0;

  ssw_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  ssw_tb_ring ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  // Node hop counts
  localparam int HOP_CORE = 4;

  localparam logic [7:0] STATUS_DONE = 8'h01;

  // Circuit beats that the core's input buffer holds once all credits of
  // its port are spent
  localparam int CORE_BUFFER = 8;

  logic [32:0] send_queue   [16][$];
  logic [32:0] expect_queue [16][$];
  bit          taken        [16];
  int          accepted     [16];
  int          sequence_number [16];
  logic [15:0] ready_mask;
  logic [15:0] egress_allowed;
  bit          checks_on;
  longint      cycle;
  int          errors;
  int          settled;
  string       test_name;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("MISMATCH t=%0t cycle=%0d %s", $time, cycle, message);
  endfunction

  // ==========================================================================
  // Beats: port in bits 31:28, a sequence number in 27:5, stream ID in 4:0
  // ==========================================================================

  function automatic void queue_beat(int port, logic [4:0] low, bit last);
    logic [32:0] beat;
    beat = {last, 4'(port), 23'(sequence_number[port] * 32'h9E3779 + 1), low};
    sequence_number[port]++;
    send_queue[port].push_back(beat);
    expect_queue[port].push_back(beat);
  endfunction

  function automatic void queue_beats(int port, int count);
    for (int k = 0; k < count; k++)
      queue_beat(port, 5'(k), 1'b0);
  endfunction

  function automatic void queue_packet(int port, logic [4:0] sid, int length);
    for (int k = 0; k < length; k++)
      queue_beat(port, (k == 0) ? sid : 5'(k), k == length - 1);
  endfunction

  // ==========================================================================
  // Driver and monitor, on the falling edge
  // ==========================================================================

  // Every egress port here carries only the beats of the ingress port with
  // its own number, in the order sent
  always @(negedge clk) begin
    cycle++;
    for (int i = 0; i < 16; i++) begin
      if (taken[i]) begin
        void'(send_queue[i].pop_front());
        taken[i] = 0;
      end
      s_axis_tvalid[i] = checks_on && send_queue[i].size() > 0;
      if (s_axis_tvalid[i]) begin
        s_axis_tdata[32*i +: 32] = send_queue[i][0][31:0];
        s_axis_tlast[i] = send_queue[i][0][32];
      end else begin
        s_axis_tlast[i] = 0;
      end
      if (s_axis_tvalid[i] && s_axis_tready[i]) begin
        taken[i] = 1;
        accepted[i]++;
      end
    end

    m_axis_tready = ready_mask;
    if (checks_on) begin
      for (int o = 0; o < 16; o++)
        if (m_axis_tvalid[o] && m_axis_tready[o]) begin
          if (!egress_allowed[o])
            fail($sformatf("egress %0d sent %08h before its source was released", o, m_axis_tdata[32*o +: 32]));
          else if (expect_queue[o].size() == 0)
            fail($sformatf("egress %0d sent %08h with no beat expected", o, m_axis_tdata[32*o +: 32]));
          else if ({m_axis_tlast[o], m_axis_tdata[32*o +: 32]} != expect_queue[o][0])
            fail($sformatf("egress %0d sent %0b %08h, expected %0b %08h", o, m_axis_tlast[o],
                           m_axis_tdata[32*o +: 32], expect_queue[o][0][32], expect_queue[o][0][31:0]));
          if (expect_queue[o].size() > 0)
            void'(expect_queue[o].pop_front());
        end
    end
  end

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_delivered(int bound);
    int waited;
    int left;
    waited = 0;
    do begin
      left = 0;
      for (int o = 0; o < 16; o++)
        left += expect_queue[o].size();
      if (left > 0) begin
        wait_cycles(8);
        waited += 8;
      end
    end while (left > 0 && waited < bound);
    if (left > 0)
      fail($sformatf("%0d beats still expected after %0d cycles", left, bound));
  endtask

  // ==========================================================================
  // Ring accesses
  // ==========================================================================

  function automatic int port_hop(int port);
    case (port / 4)
      0:       return 2;
      1:       return 3;
      2:       return 5;
      default: return 6;
    endcase
  endfunction

  function automatic logic [15:0] port_address(int port, logic [7:0] offset);
    return {6'd0, 2'(port % 4), offset};
  endfunction

  function automatic int post_write(int hop, logic [15:0] address, logic [31:0] data);
    return ring.post(8'(hop), 8'h02, address, data, 9, 3);
  endfunction

  function automatic int post_read(int hop, logic [15:0] address);
    return ring.post(8'(hop), 8'h01, address, 0, 9, 3);
  endfunction

  // Waits for every posted frame and checks that each one completed
  task automatic ring_settle();
    int last_index;
    int waited;
    last_index = ring.posted() - 1;
    waited = 0;
    while (!ring.returned(last_index) && waited < 20 * (last_index - settled + 8) * 6) begin
      @(posedge ring_clk);
      waited++;
    end
    for (int k = settled; k <= last_index; k++) begin
      if (!ring.returned(k))
        fail($sformatf("ring frame %0d did not come back", k));
      else if (ring.result_byte(k, 8) != STATUS_DONE)
        fail($sformatf("ring frame %0d (hop %0d address %02h%02h) status %02h", k, ring.request_byte(k, 0),
                       ring.request_byte(k, 2), ring.request_byte(k, 3), ring.result_byte(k, 8)));
    end
    settled = last_index + 1;
  endtask

  function automatic logic [31:0] read_value(int index);
    if (!ring.returned(index))
      return 32'hDEAD_BEEF;
    return {ring.result_byte(index, 4), ring.result_byte(index, 5), ring.result_byte(index, 6),
            ring.result_byte(index, 7)};
  endfunction

  // ==========================================================================
  // Run: fifo_levels
  // ==========================================================================

  // Circuit beats that no egress port selects wait in the core's input
  // buffer and in the FIFO. Every port holds its own number of beats, and
  // ports 14 and 15 are offered beats until s_axis_tready falls.
  task automatic run_fifo_levels();
    int          status_read [16];
    int          buffer_read [16];
    int          level;
    logic [31:0] value;
    for (int p = 0; p < 16; p++)
      queue_beats(p, (p < 14) ? CORE_BUFFER + (7 * p + 1) % 30 : 48);
    wait_cycles(150);

    for (int p = 0; p < 16; p++) begin
      status_read[p] = post_read(port_hop(p), port_address(p, 8'h04));
      buffer_read[p] = post_read(HOP_CORE, 16'h02C0 + 16'(4 * p));
    end
    ring_settle();
    for (int p = 0; p < 16; p++) begin
      level = accepted[p] - CORE_BUFFER;
      value = read_value(status_read[p]);
      if (value != 32'(level))
        fail($sformatf("PORT_STATUS[%0d] %08h with %0d beats taken, expected FIFO level %0d",
                       p, value, accepted[p], level));
      value = read_value(buffer_read[p]);
      if (value != 32'h0000_0108)
        fail($sformatf("INPUT_STATUS[%0d] %08h, expected 8 beats and a circuit beat at the head", p, value));
      if (p >= 14 && (level < 30 || s_axis_tready[p]))
        fail($sformatf("ingress %0d took beats up to FIFO level %0d, ready %b", p, level, s_axis_tready[p]));
    end
    $display("FIFO levels of ports 0 to 15 compared, ports 14 and 15 full at %0d and %0d",
             accepted[14] - CORE_BUFFER, accepted[15] - CORE_BUFFER);

    // Each egress port selects the ingress port of its number
    for (int p = 0; p < 16; p++)
      void'(post_write(HOP_CORE, 16'(4 * p), {27'd0, 1'b1, 4'(p)}));
    egress_allowed = 16'hFFFF;
    ring_settle();
    wait_delivered(2000);
  endtask

  // ==========================================================================
  // Run: status_words
  // ==========================================================================

  // Every input holds its own stalled egress port with a started packet of
  // its own stream ID, so each status word has one known value
  task automatic run_status_words();
    logic [4:0]  sid [16];
    int          first;
    logic [31:0] expect_grant;
    logic [31:0] expect_id;
    logic [31:0] value;
    for (int i = 0; i < 16; i++) begin
      void'(post_write(port_hop(i), port_address(i, 8'h00), 32'h1));
      void'(post_write(port_hop(i), port_address(i, 8'h80), {1'b1, 15'd0, 16'(1 << i)}));
    end
    ring_settle();

    ready_mask = 16'h0000;
    egress_allowed = 16'hFFFF;
    for (int i = 0; i < 16; i++) begin
      sid[i] = 5'(3 * i + 7);
      queue_packet(i, sid[i], 24);
    end
    wait_cycles(200);

    void'(post_write(HOP_CORE, 16'h0040, 32'h1));
    first = ring.posted();
    for (int i = 0; i < 16; i++) begin
      void'(post_read(HOP_CORE, 16'h0100 + 16'(8 * i)));
      void'(post_read(HOP_CORE, 16'h0104 + 16'(8 * i)));
    end
    ring_settle();
    for (int i = 0; i < 16; i++) begin
      expect_grant = {16'(1 << i), 16'(1 << i)};
      expect_id = {23'd0, 1'b1, 3'd0, sid[i]};
      value = read_value(first + 2 * i);
      if (value != expect_grant)
        fail($sformatf("STATUS_RG[%0d] %08h, expected %08h", i, value, expect_grant));
      value = read_value(first + 2 * i + 1);
      if (value != expect_id)
        fail($sformatf("STATUS_ID[%0d] %08h, expected %08h", i, value, expect_id));
    end
    $display("status words: 32 read after a snapshot of 16 held ports");

    ready_mask = 16'hFFFF;
    wait_delivered(2000);
  endtask

  // ==========================================================================
  // Run control
  // ==========================================================================

  initial begin
    test_name = "fifo_levels";
    void'($value$plusargs("test=%s", test_name));

    rst_n = 0;
    ring_rst_n = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = '0;
    s_axis_tvalid = 0;
    s_axis_tdata = 0;
    s_axis_tlast = 0;
    m_axis_tready = 0;
    ready_mask = 16'hFFFF;
    egress_allowed = 0;
    checks_on = 0;
    cycle = 0;
    errors = 0;
    settled = 0;
    for (int i = 0; i < 16; i++) begin
      taken[i] = 0;
      accepted[i] = 0;
      sequence_number[i] = 0;
    end

    fork
      begin
        #(100_000 * 1ns);
        $display("MISMATCH watchdog: run %s still going after 100 us", test_name);
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    // Both resets together
    repeat (12) @(posedge ring_clk);
    rst_n = 1;
    ring_rst_n = 1;
    while (ring.reset_acting || ring.reset_high_run < 5)
      @(posedge ring_clk);
    wait_cycles(20);
    checks_on = 1;
    ring.monitor_on = 1;
    ring.realign();
    wait_cycles(10);

    case (test_name)
      "fifo_levels":  run_fifo_levels();
      "status_words": run_status_words();
      default:        fail($sformatf("unknown run %s", test_name));
    endcase

    ring_settle();
    $display("run %s: %0d ring frames, %0d mismatches, %0.1f us", test_name, ring.posted(), errors + ring.errors,
             $realtime / 1000.0);
    if (errors + ring.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
