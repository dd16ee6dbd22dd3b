// ============================================================================
// ssw_kept_tb.sv : kept-port testbench of the assembled switch
// ============================================================================

`timescale 1ns/1ps

module ssw_kept_tb;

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

  localparam logic [7:0] STATUS_DONE = 8'h01;

  // Route-table stream IDs
  localparam logic [4:0] SID_PAIR    = 5'd1;
  localparam logic [4:0] SID_FEED    = 5'd2;

  // Beats that fill a stopped egress buffer, so that its port, once free,
  // has no credit left
  localparam int EGRESS_DEPTH = 6;

  // Opening window of a free kept port at level 0, in idle cycles. The
  // upper limit adds 6 cycles to the second tick of 32: up to 2 for the
  // pointer to pass the blocked claimer and reach the waiting header, 1 for
  // the registered grant, 1 for the header to move, and 2 for the phase of
  // the tick against the port's last beat.
  localparam int OPEN_LOW  = 16;
  localparam int OPEN_HIGH = 32 + 6;

  // The first window counts from the claimer's header at the ingress port.
  // The header reaches the core at edge 5, where the pointer passes it and
  // makes the claim within 3 cycles, since it is then the only header
  // waiting. A packet leaves m_axis 2 edges after the crossbar output
  // register, which the later windows cancel.
  localparam int CLAIM_EARLY = 5 + 2;
  localparam int CLAIM_LATE  = 3;

  // Unicast packets that wait for each kept port
  localparam int FEED_PACKETS = 3;

  logic [32:0] send_queue   [16][$];
  logic [32:0] expect_queue [16][16][$];
  bit          taken        [16];
  bit          ingress_open [16];
  longint      header_cycle [16][$];
  int          sequence_number [16];
  int          packet_count [16];
  int          open_source  [16];
  longint      start_log    [16][$];
  longint      finish_log   [16][$];
  int          source_log   [16][$];
  logic [15:0] ready_mask;
  int          blocked_claimer;
  int          blocking_port;
  bit          checks_on;
  longint      cycle;
  int          errors;
  int          settled;
  int          seed;
  string       test_name;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("MISMATCH t=%0t cycle=%0d %s", $time, cycle, message);
  endfunction

  function automatic int wrap(int port);
    return port % 16;
  endfunction

  // ==========================================================================
  // Packets: source port in bits 31:28, a sequence number in 27:5, stream ID
  // in 4:0 of the header
  // ==========================================================================

  function automatic void queue_packet(int port, logic [4:0] sid, int length, logic [15:0] destination);
    logic [32:0] beat;
    for (int k = 0; k < length; k++) begin
      beat = {k == length - 1, 4'(port), 23'(sequence_number[port] * 32'h9E3779 + 1), (k == 0) ? sid : 5'(k)};
      sequence_number[port]++;
      send_queue[port].push_back(beat);
      for (int o = 0; o < 16; o++)
        if (destination[o])
          expect_queue[o][port].push_back(beat);
    end
    packet_count[port]++;
  endfunction

  // ==========================================================================
  // Driver and monitor, on the falling edge
  // ==========================================================================

  // Beats are taken whole and in order per source on every egress port, and
  // each packet's first and last beat are logged by port
  always @(negedge clk) begin
    logic [32:0] beat;
    int          source;
    cycle++;
    for (int i = 0; i < 16; i++) begin
      if (taken[i]) begin
        beat = send_queue[i].pop_front();
        if (!ingress_open[i])
          header_cycle[i].push_back(cycle - 1);
        ingress_open[i] = !beat[32];
        taken[i] = 0;
      end
      s_axis_tvalid[i] = checks_on && send_queue[i].size() > 0;
      if (s_axis_tvalid[i]) begin
        s_axis_tdata[32*i +: 32] = send_queue[i][0][31:0];
        s_axis_tlast[i] = send_queue[i][0][32];
      end else begin
        s_axis_tlast[i] = 0;
      end
      if (s_axis_tvalid[i] && s_axis_tready[i])
        taken[i] = 1;
    end

    m_axis_tready = ready_mask;
    if (checks_on) begin
      for (int o = 0; o < 16; o++)
        if (m_axis_tvalid[o] && m_axis_tready[o]) begin
          beat = {m_axis_tlast[o], m_axis_tdata[32*o +: 32]};
          source = int'(beat[31:28]);
          if (open_source[o] < 0) begin
            open_source[o] = source;
            start_log[o].push_back(cycle);
            source_log[o].push_back(source);
            if (source == blocked_claimer && !ready_mask[blocking_port])
              fail($sformatf("kept port %0d: claimer %0d started while port %0d was stalled",
                             o, source, blocking_port));
          end else if (source != open_source[o]) begin
            fail($sformatf("egress %0d sent %08h of ingress %0d inside a packet of ingress %0d",
                           o, beat[31:0], source, open_source[o]));
          end
          if (expect_queue[o][source].size() == 0)
            fail($sformatf("egress %0d sent %0b %08h with no beat of ingress %0d expected",
                           o, beat[32], beat[31:0], source));
          else if (beat != expect_queue[o][source][0])
            fail($sformatf("egress %0d sent %0b %08h, expected %0b %08h", o, beat[32], beat[31:0],
                           expect_queue[o][source][0][32], expect_queue[o][source][0][31:0]));
          if (expect_queue[o][source].size() > 0)
            void'(expect_queue[o][source].pop_front());
          if (beat[32]) begin
            open_source[o] = -1;
            finish_log[o].push_back(cycle);
          end
        end
    end
  end

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic int beats_due(int port, int source);
    return expect_queue[port][source].size();
  endfunction

  task automatic wait_port(int port, int source, int bound);
    int waited;
    waited = 0;
    while (beats_due(port, source) > 0 && waited < bound) begin
      wait_cycles(1);
      waited++;
    end
    if (beats_due(port, source) > 0)
      fail($sformatf("egress %0d: %0d beats of ingress %0d still expected after %0d cycles",
                     port, beats_due(port, source), source, bound));
  endtask

  task automatic wait_delivered(int bound);
    int waited;
    int left;
    waited = 0;
    do begin
      left = 0;
      for (int o = 0; o < 16; o++)
        for (int i = 0; i < 16; i++)
          left += expect_queue[o][i].size();
      if (left > 0) begin
        wait_cycles(4);
        waited += 4;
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

  // ==========================================================================
  // Run: kept_ports
  // ==========================================================================

  function automatic logic [31:0] route_entry(logic [4:0] sid, logic [15:0] destination);
    return {1'b1, 2'b00, sid, 3'b000, 5'h1F, destination};
  endfunction

  function automatic logic [15:0] port_bit(int port);
    return 16'(1) << wrap(port);
  endfunction

  // Every input is in packet mode. Input i sends SID_PAIR to {i, i+1} and
  // SID_FEED to i+8.
  task automatic setup_routes();
    for (int i = 0; i < 16; i++) begin
      void'(post_write(port_hop(i), port_address(i, 8'h00), 32'h1));
      void'(post_write(port_hop(i), port_address(i, 8'h80), route_entry(SID_PAIR, port_bit(i) | port_bit(i + 1))));
      void'(post_write(port_hop(i), port_address(i, 8'h84), route_entry(SID_FEED, port_bit(i + 8))));
    end
    ring_settle();
  endtask

  // Input o claims ports o and o+1 while both are stalled. Port o then
  // restarts and serves the unicast packets of input o+8, one per opening,
  // while o+1 stays stopped and keeps the claimer blocked.
  task automatic kept_case(int o);
    int     next_port;
    int     feed_in;
    int     fill_in;
    int     base;
    int     waited;
    int     served;
    int     length;
    int     idle;
    int     low;
    int     high;
    longint claim_from;
    longint idle_from;
    string  line;

    next_port = wrap(o + 1);
    feed_in   = wrap(o + 8);
    fill_in   = wrap(o + 9);

    // Both ports stalled
    ready_mask[o] = 0;
    ready_mask[next_port] = 0;
    queue_packet(feed_in, SID_FEED, EGRESS_DEPTH, port_bit(o));
    queue_packet(fill_in, SID_FEED, EGRESS_DEPTH, port_bit(next_port));
    waited = 0;
    while (!(m_axis_tvalid[o] && m_axis_tvalid[next_port]) && waited < 100) begin
      wait_cycles(1);
      waited++;
    end
    if (waited >= 100)
      fail($sformatf("kept port %0d: fill beats did not reach ports %0d and %0d", o, o, next_port));
    wait_cycles(40);

    // Claim, then the waiting unicast packets
    base = start_log[o].size();
    blocked_claimer = o;
    blocking_port = next_port;
    queue_packet(o, SID_PAIR, 1 + $urandom % 4, port_bit(o) | port_bit(next_port));
    while (header_cycle[o].size() < packet_count[o])
      wait_cycles(1);
    claim_from = header_cycle[o][$];
    wait_cycles(3);
    for (int k = 0; k < FEED_PACKETS; k++)
      queue_packet(feed_in, SID_FEED, 1 + $urandom % 4, port_bit(o));

    // Port o restarts after the claim but well before its first opening.
    // Sooner, its credits could return before the pointer passes the
    // claimer, which would then keep o+1 alone.
    while (cycle < claim_from + 12)
      wait_cycles(1);
    ready_mask[o] = 1;
    wait_port(o, feed_in, 60 * FEED_PACKETS + 80);
    wait_cycles(10);

    // Idle cycles ahead of each packet on the kept port
    served = 0;
    idle_from = claim_from + CLAIM_EARLY;
    low = OPEN_LOW;
    high = OPEN_HIGH + CLAIM_LATE;
    line = "";
    for (int k = base + 1; k < start_log[o].size(); k++) begin
      idle = int'(start_log[o][k] - idle_from - 1);
      line = {line, $sformatf(" %0d", idle)};
      if (source_log[o][k] == feed_in) begin
        served++;
        if (idle < low)
          fail($sformatf("kept port %0d: packet %0d of ingress %0d started after %0d idle cycles, fewer than %0d",
                         o, served, feed_in, idle, low));
        else if (idle > high)
          fail($sformatf("kept port %0d: packet %0d of ingress %0d started after %0d idle cycles, more than %0d",
                         o, served, feed_in, idle, high));
      end
      if (k < finish_log[o].size())
        idle_from = finish_log[o][k];
      high = OPEN_HIGH;
    end
    if (served != FEED_PACKETS)
      fail($sformatf("kept port %0d: %0d of %0d unicast packets of ingress %0d served while the claimer waited",
                     o, served, FEED_PACKETS, feed_in));
    $display("kept port %0d: claimer %0d, port %0d stopped, idle cycles before each packet of ingress %0d:%s",
             o, o, next_port, feed_in, line);

    // The claimer goes once its other port drains
    ready_mask[next_port] = 1;
    wait_delivered(300);
    length = start_log[o].size();
    if (length == 0 || source_log[o][length - 1] != o)
      fail($sformatf("kept port %0d: claimer %0d was not the last packet on its port", o, o));
    blocked_claimer = -1;
    wait_cycles(10);
  endtask

  task automatic run_kept_ports();
    setup_routes();
    for (int o = 0; o < 16; o++)
      kept_case(o);
  endtask

  // ==========================================================================
  // Run control
  // ==========================================================================

  initial begin
    test_name = "kept_ports";
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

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
    blocked_claimer = -1;
    blocking_port = 0;
    checks_on = 0;
    cycle = 0;
    errors = 0;
    settled = 0;
    for (int i = 0; i < 16; i++) begin
      taken[i] = 0;
      ingress_open[i] = 0;
      sequence_number[i] = 0;
      packet_count[i] = 0;
      open_source[i] = -1;
    end

    fork
      begin
        #(40_000 * 1ns);
        $display("MISMATCH watchdog: run %s still going after 40 us", test_name);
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
      "kept_ports": run_kept_ports();
      default:      fail($sformatf("unknown run %s", test_name));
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
