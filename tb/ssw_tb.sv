// ============================================================================
// ssw_tb.sv : self-checking top-level testbench of Paisley-SSW
// ============================================================================

`timescale 1ns/1ps

module ssw_tb;

  // ==========================================================================
  // Clocks and ports
  // ==========================================================================

  real          period_ns;
  logic         clk;
  logic         ring_clk;
  logic         scan_clk;

  logic         rst_n;
  logic         ring_rst_n;
  logic [511:0] s_axis_tdata;
  logic [15:0]  s_axis_tlast;
  logic [15:0]  s_axis_tvalid;
  logic [15:0]  s_axis_tready;
  logic [511:0] m_axis_tdata;
  logic [15:0]  m_axis_tlast;
  logic [15:0]  m_axis_tvalid;
  logic [15:0]  m_axis_tready;
  logic [7:0]   ring_in_data;
  logic         ring_in_frame;
  logic [7:0]   ring_out_data;
  logic         ring_out_frame;
  logic         test_mode;
  logic         scan_en;
  logic [27:0]  scan_in;
  logic [27:0]  scan_out;

  // The bench follows scan_clk in both domains while test_mode is set
  bit           clocks_stopped;
  logic         bench_clk;
  logic         bench_ring_clk;

  assign bench_clk = test_mode ? scan_clk : clk;
  assign bench_ring_clk = test_mode ? scan_clk : ring_clk;

  initial begin
    period_ns = 0.9375;
    if ($value$plusargs("period_ns=%f", period_ns))
      $display("clk period %0.4f ns", period_ns);
    clk = 0;
    forever begin
      #(period_ns / 2.0);
      clk = clocks_stopped ? 1'b0 : ~clk;
    end
  end

  initial begin
    ring_clk = 0;
    forever begin
      #2.5;
      // A stopped ring clock is held high, so a ring tree that still
      // followed it in test mode would stop as well
      ring_clk = clocks_stopped ? 1'b1 : ~ring_clk;
    end
  end

  // scan_clk runs in the test-mode run only, as nothing else uses it
  bit           scan_clock_on;

  initial begin
    scan_clk = 0;
    forever #5.0 scan_clk = scan_clock_on ? ~scan_clk : 1'b0;
  end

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
    .ring_clk       (bench_ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame)
  );

  ssw_ref_model model;

  // ==========================================================================
  // Bench state
  // ==========================================================================

  // Node hop counts
  localparam int HOP_ROOT = 1;
  localparam int HOP_CORE = 4;
  localparam int HOP_EXIT = 7;

  localparam int ENTRIES  = ssw_pkg::ROUTE_ENTRIES;

  // Ring status values
  localparam int ST_DONE      = 8'h01;
  localparam int ST_TIMEOUT   = 8'h02;
  localparam int ST_DECODE    = 8'h04;
  localparam int ST_COMMAND   = 8'h08;
  localparam int ST_AUTO      = -1;
  localparam int ST_READ_ONLY = -2;
  localparam int ST_NONE      = -3;

  // Ingress driver
  logic [32:0]  send_queue [16][$];
  bit           accepted_last [16];
  bit           paused        [16];
  // Ports whose beats the reference model does not follow (counters run)
  bit           model_skip    [16];
  int           valid_pct     [16];
  int           sequence_number [16];

  // Generated traffic
  bit           traffic_on    [16];
  bit           traffic_packet[16];
  int           traffic_max_length [16];
  logic [4:0]   traffic_sid   [16];
  int           traffic_sid_span [16];

  // Idle cycles that a pausing source leaves between the beats of a packet
  int           source_gap    [16];
  int           gap_left      [16];

  // Egress ready, at random or on every n-th edge
  int           ready_pct     [16];
  int           ready_period  [16];

  // Main reset request and tracking
  bit           reset_request;
  int           reset_low_run;
  int           reset_high_run;
  bit           reset_acting;
  longint       reset_end_edge;
  logic [15:0]  ready_after_reset;
  bit           checks_on;
  int           reset_count;

  // Cycle and egress sampling
  longint       edge_index;
  logic [15:0]  hold_waiting;
  logic [511:0] hold_data;
  logic [15:0]  hold_last;

  // Gap watches
  bit           watch_source  [16];
  longint       source_first  [16];
  longint       source_last   [16];
  longint       source_edges  [16];
  bit           watch_output  [16];
  longint       output_first  [16];
  longint       output_last   [16];
  longint       output_edges  [16];

  // Packets of one ingress port in a row on a watched egress port. Round
  // robin alternates, and a grant to the header at the pointer, which does
  // not advance the round robin, adds at most one more.
  bit           packet_open_out [16];
  int           run_source    [16];
  int           run_length    [16];
  int           run_excess    [16];
  int           run_waiting   [16];

  // First beats after a main reset
  longint       first_accept_edge [16];

  // Random numbers
  logic [31:0]  random_state;
  int           seed;
  string        test_name;

  // ==========================================================================
  // Random numbers, the same in every simulator
  // ==========================================================================

  function automatic logic [31:0] random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 1)
      return 0;
    return int'(random_next() % limit);
  endfunction

  // ==========================================================================
  // Beat data: port in bits 31:28, inverted on odd beats so that every data
  // bit toggles on every port, a scrambled sequence number in 27:5 (its
  // bit 5 is the sequence's bit 0) and the stream ID in 4:0
  // ==========================================================================

  function automatic logic [31:0] make_data(int port, logic [4:0] low);
    logic [22:0] scrambled;
    scrambled = 23'(sequence_number[port]) * ssw_ref_model::SEQ_SCRAMBLE;
    sequence_number[port]++;
    return {port[3:0] ^ {4{scrambled[0]}}, scrambled, low};
  endfunction

  function automatic void queue_packet(int port, logic [4:0] sid, int length);
    for (int k = 0; k < length; k++) begin
      logic [31:0] data;
      data = make_data(port, (k == 0) ? sid : 5'(sequence_number[port]));
      send_queue[port].push_back({(k == length - 1) ? 1'b1 : 1'b0, data});
    end
  endfunction

  function automatic void queue_beats(int port, int count, bit last);
    for (int k = 0; k < count; k++) begin
      logic [31:0] data;
      data = make_data(port, 5'(sequence_number[port]));
      send_queue[port].push_back({(last && k == count - 1) ? 1'b1 : 1'b0, data});
    end
  endfunction

  function automatic void queue_stream(int port, int count);
    for (int k = 0; k < count; k++) begin
      logic [31:0] data;
      data = make_data(port, 5'(sequence_number[port]));
      send_queue[port].push_back({(random_below(5) == 0) ? 1'b1 : 1'b0, data});
    end
  endfunction

  function automatic void refill(int port);
    if (traffic_packet[port])
      queue_packet(port, traffic_sid[port] + 5'(random_below(traffic_sid_span[port])),
                   1 + random_below(traffic_max_length[port]));
    else
      queue_stream(port, 8);
  endfunction

  // ==========================================================================
  // Per-cycle driver, monitor and checks
  // ==========================================================================

  // Everything runs on the falling edge: outputs are stable, and the inputs
  // set here are what the design samples at the coming rising edge, whose
  // handshakes are therefore known now.
  always @(negedge bench_clk) begin
    logic [15:0] ready_now;
    logic [15:0] valid_out;
    logic [15:0] source_mask;
    logic [15:0] ingress_hs;
    logic [15:0] egress_hs;

    edge_index++;
    model.cycle = edge_index;
    ready_now = s_axis_tready;
    valid_out = m_axis_tvalid;

    // Ingress: retire accepted beats, then offer
    for (int i = 0; i < 16; i++) begin
      if (accepted_last[i]) begin
        gap_left[i] = send_queue[i][0][32] ? 0 : source_gap[i];
        void'(send_queue[i].pop_front());
        s_axis_tvalid[i] = 0;
        accepted_last[i] = 0;
      end
      if (traffic_on[i] && send_queue[i].size() < 4)
        refill(i);
      if (!s_axis_tvalid[i] && gap_left[i] > 0)
        gap_left[i]--;
      else if (!s_axis_tvalid[i] && !paused[i] && send_queue[i].size() > 0 &&
               random_below(100) < valid_pct[i]) begin
        s_axis_tvalid[i] = 1;
        s_axis_tdata[32*i +: 32] = send_queue[i][0][31:0];
        s_axis_tlast[i] = send_queue[i][0][32];
      end
    end

    // Egress ready
    for (int o = 0; o < 16; o++) begin
      if (ready_period[o] > 0)
        m_axis_tready[o] = (edge_index % ready_period[o] == 0);
      else
        m_axis_tready[o] = (random_below(100) < ready_pct[o]);
      if (!m_axis_tready[o])
        model.stalled_ever[o] = 1;
    end

    // Main reset as sampled at the coming edge
    rst_n = !reset_request;
    if (!rst_n) begin
      reset_low_run++;
      reset_high_run = 0;
      if (reset_low_run == 1)
        model.main_reset_begin();
      if (reset_low_run == 5) begin
        reset_acting = 1;
        reset_count++;
        model.main_reset_end();
      end
    end else begin
      reset_high_run++;
      reset_low_run = 0;
      if (reset_high_run == 5 && reset_acting) begin
        reset_acting = 0;
        reset_end_edge = edge_index - 1;
        ready_after_reset = 0;
        for (int i = 0; i < 16; i++)
          first_accept_edge[i] = 0;
      end
    end

    ingress_hs = s_axis_tvalid & ready_now;
    egress_hs = valid_out & m_axis_tready;

    // No handshake and no valid while the main reset acts
    if (reset_acting) begin
      if (ready_now != 0)
        model.fail($sformatf("s_axis_tready %04h during main reset", ready_now));
      if (valid_out != 0)
        model.fail($sformatf("m_axis_tvalid %04h during main reset", valid_out));
    end

    // Ready within 8 cycles after the reset
    if (!reset_acting && reset_end_edge > 0 && edge_index <= reset_end_edge + 8) begin
      ready_after_reset |= ready_now;
      if (edge_index == reset_end_edge + 8 && ready_after_reset != 16'hFFFF)
        model.fail($sformatf("s_axis_tready %04h not all high within 8 cycles of reset", ready_after_reset));
    end

    // Egress hold while not ready
    if (checks_on && reset_low_run == 0 && !reset_acting) begin
      for (int o = 0; o < 16; o++)
        if (hold_waiting[o]) begin
          if (!valid_out[o])
            model.fail($sformatf("m_axis_tvalid[%0d] fell before the beat was taken", o));
          else if (m_axis_tdata[32*o +: 32] != hold_data[32*o +: 32] || m_axis_tlast[o] != hold_last[o])
            model.fail($sformatf("m_axis_tdata/tlast[%0d] changed while not ready", o));
        end
    end
    hold_waiting = valid_out & ~m_axis_tready;
    hold_data = m_axis_tdata;
    hold_last = m_axis_tlast;

    // Scoreboard
    for (int i = 0; i < 16; i++)
      if (ingress_hs[i]) begin
        if (!model_skip[i])
          model.ingress(i, s_axis_tdata[32*i +: 32], s_axis_tlast[i]);
        accepted_last[i] = 1;
        if (first_accept_edge[i] == 0)
          first_accept_edge[i] = edge_index;
      end
    // The egress ports are defined only once the first main reset has
    // acted, so beats seen before then come from the power-up state.
    source_mask = 0;
    for (int o = 0; o < 16; o++)
      if (egress_hs[o] && reset_count > 0) begin
        int source;
        source = model.egress(o, m_axis_tdata[32*o +: 32], m_axis_tlast[o]);
        if (source >= 0)
          source_mask[source] = 1;
        if (watch_output[o]) begin
          if (output_first[o] == 0)
            output_first[o] = edge_index;
          output_last[o] = edge_index;
          output_edges[o]++;
          if (!packet_open_out[o] && source >= 0) begin
            run_length[o] = (source == run_source[o]) ? run_length[o] + 1 : 1;
            run_source[o] = source;
            if (run_length[o] > 2)
              for (int k = 0; k < 16; k++)
                if (k != source && model.pending_from(k, o) > 0) begin
                  run_excess[o]++;
                  run_waiting[o] = k;
                end
          end
          packet_open_out[o] = !m_axis_tlast[o];
        end
      end
    for (int i = 0; i < 16; i++)
      if (watch_source[i] && source_mask[i]) begin
        if (source_first[i] == 0)
          source_first[i] = edge_index;
        source_last[i] = edge_index;
        source_edges[i]++;
      end
    model.end_of_edge();
  end

  // ==========================================================================
  // Waits
  // ==========================================================================

  task automatic wait_cycles(int count);
    repeat (count) @(posedge bench_clk);
  endtask

  function automatic bit port_idle(int port);
    return send_queue[port].size() == 0 && !s_axis_tvalid[port];
  endfunction

  task automatic wait_port_idle(int port, int bound);
    int waited;
    waited = 0;
    while (!port_idle(port) && waited < bound) begin
      @(posedge bench_clk);
      waited++;
    end
    if (!port_idle(port))
      model.fail($sformatf("ingress %0d still has %0d beats to send after %0d cycles",
                           port, send_queue[port].size(), bound));
  endtask

  task automatic wait_all_idle(int bound);
    for (int i = 0; i < 16; i++)
      wait_port_idle(i, bound);
  endtask

  // Every required beat out within the bound
  task automatic drain(int bound);
    int waited;
    waited = 0;
    while (model.pending_required() > 0 && waited < bound) begin
      wait_cycles(8);
      waited += 8;
    end
    if (model.pending_required() > 0) begin
      model.fail($sformatf("%0d expected beats still missing after %0d cycles",
                           model.pending_required(), bound));
      model.report_missing(8);
      model.clear_optional();
      for (int o = 0; o < 16; o++)
        for (int i = 0; i < 16; i++)
          model.queue[o][i].delete();
    end
  endtask

  task automatic quiesce(int bound);
    wait_all_idle(bound);
    drain(bound);
    wait_cycles(32);
    model.clear_optional();
  endtask

  task automatic stop_traffic();
    for (int i = 0; i < 16; i++)
      traffic_on[i] = 0;
  endtask

  task automatic all_ready();
    for (int o = 0; o < 16; o++)
      ready_pct[o] = 100;
  endtask

  // ==========================================================================
  // Gap watches
  // ==========================================================================

  task automatic watch_clear();
    for (int k = 0; k < 16; k++) begin
      watch_source[k] = 0;
      watch_output[k] = 0;
      source_first[k] = 0;
      source_last[k] = 0;
      source_edges[k] = 0;
      output_first[k] = 0;
      output_last[k] = 0;
      output_edges[k] = 0;
      packet_open_out[k] = 0;
      run_source[k] = -1;
      run_length[k] = 0;
      run_excess[k] = 0;
    end
  endtask

  task automatic check_source_gaps(int source, string what);
    longint span;
    span = source_last[source] - source_first[source] + 1;
    if (source_edges[source] == 0)
      model.fail($sformatf("%s: no beat seen from ingress %0d", what, source));
    else if (span != source_edges[source])
      model.fail($sformatf("%s: ingress %0d left %0d idle cycles between cycles %0d and %0d",
                           what, source, span - source_edges[source], source_first[source], source_last[source]));
    else
      $display("%s: ingress %0d streamed %0d beats with no idle cycle", what, source, source_edges[source]);
  endtask

  task automatic check_output_gaps(int output_port, string what);
    longint span;
    span = output_last[output_port] - output_first[output_port] + 1;
    if (output_edges[output_port] == 0)
      model.fail($sformatf("%s: no beat seen on egress %0d", what, output_port));
    else if (span != output_edges[output_port])
      model.fail($sformatf("%s: egress %0d had %0d idle cycles between cycles %0d and %0d",
                           what, output_port, span - output_edges[output_port], output_first[output_port],
                           output_last[output_port]));
    else
      $display("%s: egress %0d carried %0d beats with no idle cycle", what, output_port, output_edges[output_port]);
    if (run_excess[output_port] > 0)
      model.fail($sformatf("%s: egress %0d served a third packet of one ingress port in a row %0d times while ingress %0d waited",
                           what, output_port, run_excess[output_port], run_waiting[output_port]));
  endtask

  // ==========================================================================
  // Ring accesses
  // ==========================================================================

  typedef struct packed {
    int          index;
    logic [7:0]  hop;
    logic [7:0]  command;
    logic [15:0] address;
    logic [31:0] data;
    int          expect_status;
    logic        quiet;
    logic        check_data;
    logic        applied;
    logic        predicted;
    logic [31:0] expect_value;
    logic [31:0] expect_mask;
    int          length;
  } access_t;

  access_t      access_list [$];
  logic [31:0]  read_data   [int];
  logic [7:0]   read_status [int];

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

  function automatic int ring_post(int hop, logic [7:0] command, logic [15:0] address,
                                   logic [31:0] data, int expect_status, bit quiet,
                                   int length = 9, int gap = 3);
    access_t access;
    access.index = ring.post(8'(hop), command, address, data, length, gap);
    access.hop = 8'(hop);
    access.command = command;
    access.address = address;
    access.data = data;
    access.expect_status = expect_status;
    access.quiet = quiet;
    access.check_data = 1;
    access.applied = 0;
    access.predicted = 0;
    access.expect_value = 0;
    access.expect_mask = 0;
    access.length = length;
    access_list.push_back(access);
    return access.index;
  endfunction

  function automatic void post_write(int hop, logic [15:0] address, logic [31:0] data);
    void'(ring_post(hop, 8'h02, address, data, ST_AUTO, 1));
  endfunction

  function automatic void post_read(int hop, logic [15:0] address, bit quiet);
    void'(ring_post(hop, 8'h01, address, 0, ST_AUTO, quiet));
  endfunction

  // Waits for every posted frame, then checks them in order, applying each
  // completed write to the model before the accesses that follow it.
  task automatic ring_settle();
    int     waited;
    int     bound;
    int     last_index;
    if (access_list.size() == 0)
      return;
    last_index = access_list[access_list.size() - 1].index;
    bound = 20 * (access_list.size() + 8) * 6;
    waited = 0;
    while (!ring.returned(last_index) && waited < bound) begin
      @(posedge bench_clk);
      waited++;
    end
    while (access_list.size() > 0) begin
      access_t access;
      access = access_list.pop_front();
      if (!ring.returned(access.index)) begin
        model.fail($sformatf("ring frame %0d (hop %0d address %04h) did not come back",
                             access.index, access.hop, access.address));
        continue;
      end
      check_access(access);
    end
  endtask

  task automatic check_access(access_t access);
    logic [7:0]  back [16];
    int          back_length;
    longint      delay;
    logic [31:0] value;
    logic [31:0] mask;
    logic [31:0] data_back;
    logic [7:0]  status;
    logic [7:0]  hop_out;
    bit          exists;
    int          expect_status;
    string       where;

    back_length = ring.result_length(access.index);
    for (int k = 0; k < 16; k++)
      back[k] = ring.result_byte(access.index, k);
    delay = ring.result_edge(access.index) - ring.request_edge(access.index);
    where = $sformatf("frame %0d hop %0d command %02h address %04h", access.index, access.hop,
                      access.command, access.address);

    // Cut frames come back as they went in
    if (access.length < 9) begin
      if (back_length != access.length)
        model.fail($sformatf("%s: cut frame of %0d bytes left as %0d bytes", where, access.length, back_length));
      return;
    end
    if (back_length != access.length) begin
      model.fail($sformatf("%s: %0d bytes in, %0d bytes out", where, access.length, back_length));
      return;
    end
    if (delay != 42)
      model.fail($sformatf("%s: ring delay %0d cycles, expected 42", where, delay));
    for (int k = 9; k < access.length && k < 16; k++)
      if (back[k] != ring.request_byte(access.index, k))
        model.fail($sformatf("%s: byte %0d after the frame changed", where, k));

    data_back = {back[4], back[5], back[6], back[7]};
    status = back[8];
    read_data[access.index] = data_back;
    read_status[access.index] = status;
    hop_out = (access.hop > 7) ? access.hop - 8'd7 : 8'd0;
    if (back[0] != hop_out || back[1] != access.command || {back[2], back[3]} != access.address)
      model.fail($sformatf("%s: header bytes out %02h %02h %02h%02h", where, back[0], back[1], back[2], back[3]));

    // Frames that no node of this switch takes
    if (access.hop == 0 || access.hop > 7) begin
      if (status != 0 || data_back != access.data)
        model.fail($sformatf("%s: passed frame changed, status %02h data %08h", where, status, data_back));
      return;
    end

    exists = model.predict_read(access.hop, access.address, access.quiet, value, mask);
    if (access.predicted) begin
      value = access.expect_value;
      mask = access.expect_mask;
    end
    expect_status = access.expect_status;
    if (expect_status == ST_AUTO || expect_status == ST_READ_ONLY) begin
      if (access.command != 8'h01 && access.command != 8'h02)
        expect_status = ST_COMMAND;
      else if (!exists)
        expect_status = ST_DECODE;
      else if (expect_status == ST_AUTO)
        expect_status = ST_DONE;
    end

    if (expect_status == ST_READ_ONLY) begin
      if (status != ST_DONE && status != ST_DECODE)
        model.fail($sformatf("%s: write to a read-only register gave status %02h", where, status));
    end else if (expect_status != ST_NONE && status != expect_status) begin
      model.fail($sformatf("%s: status %02h, expected %02h", where, status, expect_status));
    end

    if (access.command == 8'h02) begin
      if (data_back != access.data)
        model.fail($sformatf("%s: write data came back as %08h", where, data_back));
      if (status == ST_DONE && !access.applied)
        model.write_reg(access.hop, access.address, access.data);
    end else if (access.command == 8'h01) begin
      if (status == ST_TIMEOUT && data_back != 0)
        model.fail($sformatf("%s: read with TIMEOUT returned %08h", where, data_back));
      if (status == ST_DONE && exists && access.check_data && ((data_back ^ value) & mask) != 0)
        model.fail($sformatf("%s: read %08h, expected %08h under mask %08h", where, data_back, value, mask));
    end
  endtask

  // An access is resolved in the model once its frame has fully reached the
  // target node, not when the status returns, because traffic can see a new
  // value about 130 ns before the frame leaves ring_out. Reads are predicted
  // at the same point, so later writes in the same batch do not leak in.
  always @(negedge bench_ring_clk) begin
    for (int k = 0; k < access_list.size(); k++) begin
      access_t     access;
      logic [31:0] value;
      logic [31:0] mask;
      access = access_list[k];
      if (access.applied || access.predicted || access.expect_status != ST_AUTO)
        continue;
      if (access.hop < 1 || access.hop > 7 || access.length < 9 || !ring.was_sent(access.index))
        continue;
      if (ring.ring_edge < ring.request_edge(access.index) + 6 * (access.hop - 1) + 8)
        continue;
      if (access.command == 8'h02) begin
        model.write_reg(access.hop, access.address, access.data);
        access_list[k].applied = 1;
      end else if (access.command == 8'h01) begin
        void'(model.predict_read(access.hop, access.address, access.quiet, value, mask));
        access_list[k].expect_value = value;
        access_list[k].expect_mask = mask;
        access_list[k].predicted = 1;
      end
    end
  end

  // Waits until every posted write has passed its node's status slot, so
  // that traffic from here on sees the new values. Reads go on beside the
  // traffic, and the returned frames are checked by the next ring_settle.
  // This also saves the trip back through the later nodes, up to 29 ring
  // cycles for a slice-0 access.
  task automatic ring_wait_applied();
    longint done_edge;
    int     waited;
    if (access_list.size() == 0)
      return;
    waited = 0;
    done_edge = 0;
    foreach (access_list[k]) begin
      longint answered;
      if (access_list[k].command != 8'h02 || access_list[k].hop < 1 || access_list[k].hop > 7)
        continue;
      while (!ring.was_sent(access_list[k].index) && waited < 20 * (access_list.size() + 8) * 6) begin
        @(posedge bench_clk);
        waited++;
      end
      if (!ring.was_sent(access_list[k].index))
        break;
      answered = ring.request_edge(access_list[k].index) + 6 * int'(access_list[k].hop) + 9;
      if (answered > done_edge)
        done_edge = answered;
    end
    while (ring.ring_edge < done_edge && waited < 20 * (access_list.size() + 8) * 6) begin
      @(posedge bench_clk);
      waited++;
    end
  endtask

  task automatic reg_write(int hop, logic [15:0] address, logic [31:0] data);
    post_write(hop, address, data);
    ring_settle();
  endtask

  task automatic reg_read(int hop, logic [15:0] address, output logic [31:0] data);
    int index;
    index = ring_post(hop, 8'h01, address, 0, ST_AUTO, 0);
    ring_settle();
    data = read_data.exists(index) ? read_data[index] : 32'hDEAD_BEEF;
  endtask

  // Configuration helpers, posted and settled by the caller
  function automatic void post_mode(int port, bit packet);
    post_write(port_hop(port), port_address(port, 8'h00), {31'd0, packet});
  endfunction

  function automatic void post_route(int port, int entry, bit valid, logic [4:0] id, logic [4:0] mask,
                                     logic [15:0] dest);
    post_write(port_hop(port), port_address(port, 8'h80 + 8'(4 * entry)),
               {valid, 2'd0, id, 3'd0, mask, dest});
  endfunction

  function automatic void post_circuit(int output_port, bit enable, int source);
    post_write(HOP_CORE, 16'(4 * output_port), {27'd0, enable, 4'(source)});
  endfunction

  function automatic void post_inject(int port, int bit_a, bit enable_a, int bit_b, bit enable_b);
    post_write(port_hop(port), port_address(port, 8'h08),
               {17'd0, enable_b, 6'(bit_b), 1'b0, enable_a, 6'(bit_a)});
  endfunction

  // Counters and status of one port, of the core and of the exit. Runs
  // that inject no errors leave out PORT_CTRL, ERR_INJECT, SEC_COUNT and
  // DED_COUNT, which the ring, ecc and random runs read.
  function automatic void post_port_reads(int port, bit quiet, bit errors = 1);
    for (int offset = 0; offset <= 8'h20; offset += 4)
      if (offset != 8'h0C && (errors || !(offset inside {8'h00, 8'h08, 8'h14, 8'h18})))
        post_read(port_hop(port), port_address(port, 8'(offset)), quiet);
    post_read(HOP_CORE, 16'h0200 + 16'(4 * port), quiet);
    post_read(HOP_CORE, 16'h0240 + 16'(4 * port), quiet);
    post_read(HOP_CORE, 16'h02C0 + 16'(4 * port), quiet);
    post_read(HOP_EXIT, 16'h0100 + 16'(4 * port), quiet);
  endfunction

  // Local port k of slice k, so that the four probe ports cover every local
  // port index once
  function automatic int probe_port(int slice);
    return 5 * slice;
  endfunction

  function automatic bit is_probe_port(int port);
    return port % 5 == 0;
  endfunction

  function automatic void post_entry_reads(bit quiet);
    for (int slice = 0; slice < 4; slice++)
      for (int entry = 0; entry < ENTRIES; entry++)
        post_read(port_hop(probe_port(slice)), port_address(probe_port(slice), 8'h80 + 8'(4 * entry)), quiet);
  endfunction

  // Every register after a main reset. On the ports other than the probe
  // ports the counters that held no count before the reset are left out,
  // and so are BEATS_IN of the odd ports and EGRESS_BEATS of the even ones,
  // which check_counters reads after its own reset.
  function automatic void post_all_reads(bit quiet);
    post_read(HOP_ROOT, 16'h0000, quiet);
    post_read(HOP_ROOT, 16'h0004, quiet);
    for (int port = 0; port < 16; port++) begin
      if (is_probe_port(port)) begin
        post_port_reads(port, quiet);
      end else begin
        post_read(port_hop(port), port_address(port, 8'h00), quiet);
        post_read(port_hop(port), port_address(port, 8'h04), quiet);
        post_read(port_hop(port), port_address(port, 8'h08), quiet);
        post_read(HOP_CORE, 16'h02C0 + 16'(4 * port), quiet);
        if (port % 2 == 0)
          post_read(port_hop(port), port_address(port, 8'h10), quiet);
        else
          post_read(HOP_EXIT, 16'h0100 + 16'(4 * port), quiet);
      end
    end
    post_entry_reads(quiet);
    for (int o = 0; o < 16; o++) begin
      post_read(HOP_CORE, 16'(4 * o), quiet);
      post_read(HOP_CORE, 16'h0280 + 16'(4 * o), quiet);
      post_read(HOP_CORE, 16'h0100 + 16'(8 * o), quiet);
      post_read(HOP_CORE, 16'h0104 + 16'(8 * o), quiet);
    end
    post_read(HOP_CORE, 16'h0040, quiet);
    post_read(HOP_EXIT, 16'h0000, quiet);
    post_read(HOP_EXIT, 16'h0004, quiet);
  endfunction

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic main_reset(int cycles);
    reset_request = 1;
    wait_cycles(cycles);
    reset_request = 0;
    wait_cycles(5);
  endtask

  task automatic ring_reset(int cycles);
    @(posedge bench_ring_clk);
    #1;
    ring_rst_n = 0;
    repeat (cycles) @(posedge bench_ring_clk);
    #1;
    ring_rst_n = 1;
  endtask

  task automatic wait_ring_reset_over();
    while (ring.reset_acting || ring.reset_high_run < 5)
      @(posedge bench_ring_clk);
  endtask

  // ==========================================================================
  // Common configurations
  // ==========================================================================

  // Ingress port i to egress port 15 - i, even ports circuit and odd ports packet
  task automatic configure_split(int max_length);
    for (int i = 0; i < 16; i++) begin
      if (i % 2 == 0) begin
        post_circuit(15 - i, 1, i);
      end else begin
        post_route(i, 0, 1, 5'd0, 5'd0, 16'(1 << (15 - i)));
        post_mode(i, 1);
      end
      traffic_packet[i] = (i % 2 == 1);
      traffic_max_length[i] = max_length;
      traffic_sid[i] = 5'(i);
      traffic_sid_span[i] = 1;
    end
    ring_wait_applied();
  endtask

  // Holds an egress port with a packet whose last beat is kept back
  task automatic open_packet(int port, logic [4:0] sid);
    queue_packet(port, sid, 3);
    void'(send_queue[port].pop_back());
    queue_beats(port, 1, 0);
  endtask

  task automatic close_packet(int port);
    queue_beats(port, 1, 1);
  endtask

  // Drops the queued beats of a port that follow its next TLAST, so that
  // the packet under way still ends
  task automatic stop_after_packet(int port);
    int keep;
    keep = send_queue[port].size();
    for (int k = 0; k < send_queue[port].size(); k++)
      if (send_queue[port][k][32]) begin
        keep = k + 1;
        break;
      end
    while (send_queue[port].size() > keep)
      void'(send_queue[port].pop_back());
  endtask

  // ==========================================================================
  // Run: workload
  // ==========================================================================

  task automatic run_workload();
    longint start_edge;
    int     start_total;
    int     beats;
    real    figure;

    configure_split(8);
    for (int i = 0; i < 16; i++)
      traffic_on[i] = 1;
    wait_cycles(400);

    watch_clear();
    for (int o = 0; o < 16; o++)
      watch_output[o] = 1;
    start_edge = edge_index;
    start_total = model.egress_total;
    wait_cycles(2000);
    beats = model.egress_total - start_total;
    figure = real'(beats) / real'(edge_index - start_edge);
    for (int o = 0; o < 16; o++)
      watch_output[o] = 0;
    stop_traffic();

    for (int o = 0; o < 16; o++)
      if (output_edges[o] != edge_index - start_edge)
        model.fail($sformatf("workload: egress %0d carried %0d beats in %0d cycles", o, output_edges[o],
                             edge_index - start_edge));
    $display("FIGURE egress_beats_per_cycle %0.3f", figure);
    if (figure < 16.0)
      model.fail($sformatf("workload: %0.3f egress beats per cycle, goal 16.0", figure));
    quiesce(4000);
    for (int i = 0; i < 16; i++)
      post_port_reads(i, 1, 0);
    ring_settle();
  endtask

  // ==========================================================================
  // Run: latency
  // ==========================================================================

  task automatic run_latency();
    model.max_circuit_latency = 0;
    for (int mapping = 0; mapping < 3; mapping++) begin
      for (int i = 0; i < 16; i++) begin
        int o;
        case (mapping)
          0:       o = i;
          1:       o = 15 - i;
          default: o = (i + 6) % 16;
        endcase
        post_circuit(o, 1, i);
      end
      ring_settle();

      // Single beats with gaps, then a burst
      for (int i = 0; i < 16; i++) begin
        valid_pct[i] = 25;
        queue_stream(i, 12);
      end
      wait_all_idle(2000);
      for (int i = 0; i < 16; i++) begin
        valid_pct[i] = 100;
        queue_stream(i, 16);
      end
      wait_all_idle(2000);
      drain(500);
    end
    $display("FIGURE circuit_latency_cycles %0d", model.max_circuit_latency);
    if (model.max_circuit_latency > 10)
      model.fail($sformatf("circuit latency %0d cycles, limit 10", model.max_circuit_latency));
    if (model.max_circuit_latency == 0)
      model.fail("no circuit latency measured");
  endtask

  // ==========================================================================
  // Run: packets
  // ==========================================================================

  task automatic run_packets();
    // Unicast, multicast, masks, misses, DEST 0
    for (int i = 0; i < 16; i++)
      post_mode(i, 1);
    post_route(2, 0, 1, 5'h01, 5'h1F, 16'h0020);
    post_route(6, 0, 1, 5'h00, 5'h00, 16'h4202);
    post_route(10, 0, 0, 5'h07, 5'h1F, 16'h0800);
    post_route(10, 1, 1, 5'h10, 5'h10, 16'h0004);
    post_route(10, 2, 1, 5'h05, 5'h1F, 16'h0008);
    post_route(10, 3, 1, 5'h00, 5'h00, 16'h0010);
    post_route(11, 0, 1, 5'h01, 5'h1F, 16'h2000);
    post_route(11, 1, 1, 5'h03, 5'h1F, 16'h0000);
    ring_settle();

    for (int k = 0; k < 6; k++) begin
      queue_packet(2, 5'h01, 1 + random_below(8));
      queue_packet(6, 5'(k), 1 + random_below(8));
    end
    queue_packet(10, 5'h15, 3);
    queue_packet(10, 5'h05, 2);
    queue_packet(10, 5'h07, 4);
    queue_packet(10, 5'h1A, 1);
    queue_packet(10, 5'h0F, 5);
    queue_packet(10, 5'h04, 2);
    for (int k = 0; k < 12; k++)
      queue_packet(11, 5'h02, 1 + random_below(3));
    queue_packet(11, 5'h03, 2);
    queue_packet(11, 5'h03, 1);
    for (int k = 0; k < 4; k++)
      queue_packet(11, 5'h01, 1 + random_below(4));
    quiesce(3000);

    // Merge of three inputs on egress 0
    post_route(3, 0, 1, 5'h00, 5'h00, 16'h0001);
    post_route(6, 0, 1, 5'h00, 5'h00, 16'h0001);
    post_route(12, 0, 1, 5'h00, 5'h00, 16'h0001);
    ring_settle();
    watch_clear();
    watch_output[0] = 1;
    paused[3] = 1;
    paused[6] = 1;
    paused[12] = 1;
    for (int k = 0; k < 10; k++) begin
      queue_packet(3, 5'h00, 1 + random_below(8));
      queue_packet(6, 5'h00, 1 + random_below(8));
      queue_packet(12, 5'h00, 1 + random_below(8));
    end
    wait_cycles(1);
    paused[3] = 0;
    paused[6] = 0;
    paused[12] = 0;
    quiesce(3000);
    check_output_gaps(0, "merge");

    // Back-to-back 1- and 2-beat packets, one input to one output
    watch_clear();
    watch_output[5] = 1;
    watch_source[2] = 1;
    paused[2] = 1;
    for (int k = 0; k < 40; k++)
      queue_packet(2, 5'h01, 1 + random_below(2));
    wait_cycles(1);
    paused[2] = 0;
    quiesce(2000);
    check_output_gaps(5, "one input, one output");
    check_source_gaps(2, "one input, one output");

    // One input to changing outputs
    for (int k = 0; k < 4; k++)
      post_route(7, k, 1, 5'(k), 5'h1F, 16'(1 << (8 + k)));
    ring_settle();
    watch_clear();
    watch_source[7] = 1;
    paused[7] = 1;
    for (int k = 0; k < 40; k++)
      queue_packet(7, 5'(random_below(4)), 1 + random_below(4));
    wait_cycles(1);
    paused[7] = 0;
    quiesce(2000);
    check_source_gaps(7, "changing outputs");

    // Two inputs exchanging two outputs after every packet
    for (int i = 4; i <= 5; i++) begin
      post_route(i, 0, 1, 5'h00, 5'h1F, 16'h1000);
      post_route(i, 1, 1, 5'h01, 5'h1F, 16'h2000);
    end
    ring_settle();
    watch_clear();
    watch_source[4] = 1;
    watch_source[5] = 1;
    paused[4] = 1;
    paused[5] = 1;
    for (int k = 0; k < 30; k++) begin
      int length;
      length = 1 + random_below(4);
      queue_packet(4, 5'(k % 2), length);
      queue_packet(5, 5'((k + 1) % 2), length);
    end
    wait_cycles(1);
    paused[4] = 0;
    paused[5] = 0;
    quiesce(2000);
    check_source_gaps(4, "exchange");
    check_source_gaps(5, "exchange");

    // Two inputs merging on each egress port, eight ports at a time
    for (int half = 0; half < 2; half++) begin
      for (int i = 0; i < 16; i++)
        post_route(i, 0, 1, 5'h00, 5'h00, 16'(1 << (8 * half + i % 8)));
      ring_settle();
      watch_clear();
      for (int o = 8 * half; o < 8 * half + 8; o++)
        watch_output[o] = 1;
      for (int i = 0; i < 16; i++) begin
        paused[i] = 1;
        for (int k = 0; k < 6; k++)
          queue_packet(i, 5'h00, 1 + random_below(8));
      end
      wait_cycles(1);
      for (int i = 0; i < 16; i++)
        paused[i] = 0;
      quiesce(2000);
      for (int o = 8 * half; o < 8 * half + 8; o++)
        check_output_gaps(o, "merge");
    end

    // Back-to-back multicast packets, each input to its own pair of outputs,
    // eight inputs at a time
    for (int i = 0; i < 16; i++)
      post_route(i, 0, 1, 5'h00, 5'h00, pair_dest(i));
    ring_settle();
    for (int half = 0; half < 2; half++) begin
      watch_clear();
      for (int i = 8 * half; i < 8 * half + 8; i++) begin
        watch_source[i] = 1;
        paused[i] = 1;
        for (int k = 0; k < 12; k++)
          queue_packet(i, 5'h00, 1 + random_below(4));
      end
      wait_cycles(1);
      for (int i = 8 * half; i < 8 * half + 8; i++)
        paused[i] = 0;
      quiesce(1000);
      for (int i = 8 * half; i < 8 * half + 8; i++)
        check_source_gaps(i, "multicast stream");
    end

    // One-beat packets that miss the route table, each followed at once by
    // a packet that passes (Interface Specification, section 4.4), on every
    // port whose other entries match neither stream ID
    for (int i = 0; i < 16; i++)
      if (i != 10)
        post_route(i, 0, 1, 5'h01, 5'h1F, 16'(1 << i));
    ring_settle();
    for (int i = 0; i < 16; i++)
      if (i != 10) begin
        paused[i] = 1;
        for (int k = 0; k < 6; k++) begin
          queue_packet(i, 5'h1E, 1);
          queue_packet(i, 5'h01, 1 + k % 3);
        end
      end
    wait_cycles(1);
    for (int i = 0; i < 16; i++)
      paused[i] = 0;
    quiesce(1000);

    for (int i = 0; i < 16; i++)
      post_port_reads(i, 1, 0);
    check_route_tables();
    check_reservations();
    check_circuits_after_packets();
  endtask

  // Inputs i and i + 8 share a pair, so each half uses all sixteen outputs
  function automatic logic [15:0] pair_dest(int port);
    return 16'h0003 << (2 * ((port + 1) % 8));
  endfunction

  // ==========================================================================
  // Run: ecc
  // ==========================================================================

  task automatic inject_and_send(int port, int bit_a, bit enable_a, int bit_b, bit enable_b,
                                 bit packet, int length);
    wait_port_idle(port, 500);
    post_inject(port, bit_a, enable_a, bit_b, enable_b);
    ring_wait_applied();
    if (packet)
      queue_packet(port, 5'h09, length);
    else
      queue_stream(port, length);
    wait_port_idle(port, 500);
  endtask

  // The error lands on beat 'position' of a packet
  task automatic packet_with_error(int port, int position, int length, int bit_a, int bit_b, bit double);
    logic [32:0] beats [$];
    queue_packet(port, 5'h09, length);
    beats = {};
    while (send_queue[port].size() > 0)
      beats.push_back(send_queue[port].pop_back());
    for (int k = 0; k < length; k++) begin
      if (k == position) begin
        wait_port_idle(port, 500);
        post_inject(port, bit_a, 1, bit_b, double);
        ring_wait_applied();
      end
      send_queue[port].push_back(beats.pop_back());
    end
    wait_port_idle(port, 500);
  endtask

  // The packet-mode cases use a port of slice 1, whose writes are applied
  // early in the ring, so the bench waits less before each error beat
  localparam int ECC_PACKET_PORT = 5;

  task automatic run_ecc();
    int single_bits [10] = '{0, 13, 31, 32, 33, 37, 38, 39, 44, 45};
    int pair_a [6] = '{3, 32, 36, 38, 39, 0};
    int pair_b [6] = '{20, 5, 40, 44, 45, 31};

    post_circuit(9, 1, 1);
    post_circuit(10, 1, ECC_PACKET_PORT);
    post_route(ECC_PACKET_PORT, 0, 1, 5'h00, 5'h00, 16'h0008);
    post_mode(ECC_PACKET_PORT, 1);
    ring_settle();

    // Circuit mode
    foreach (single_bits[k])
      inject_and_send(1, single_bits[k], 1, 0, 0, 0, 3);
    foreach (pair_a[k])
      inject_and_send(1, pair_a[k], 1, pair_b[k], 1, 0, 3);
    inject_and_send(1, 50, 1, 0, 0, 0, 2);
    inject_and_send(1, 46, 1, 2, 1, 0, 2);
    drain(500);

    // Packet mode, single errors on header and body
    foreach (single_bits[k])
      packet_with_error(ECC_PACKET_PORT, k % 3, 3, single_bits[k], 0, 0);

    // Double error on a header, then a clean packet
    packet_with_error(ECC_PACKET_PORT, 0, 4, 2, 38, 1);
    queue_packet(ECC_PACKET_PORT, 5'h09, 3);
    packet_with_error(ECC_PACKET_PORT, 0, 1, 40, 41, 1);
    queue_packet(ECC_PACKET_PORT, 5'h09, 2);

    // Double error on a body beat: the packet ends there
    packet_with_error(ECC_PACKET_PORT, 1, 5, 10, 11, 1);
    queue_packet(ECC_PACKET_PORT, 5'h09, 4);
    packet_with_error(ECC_PACKET_PORT, 2, 4, 33, 34, 1);
    queue_packet(ECC_PACKET_PORT, 5'h09, 2);

    // Double error on the last beat of A, B arrives whole
    packet_with_error(ECC_PACKET_PORT, 2, 3, 32, 7, 1);
    queue_packet(ECC_PACKET_PORT, 5'h09, 4);
    packet_with_error(ECC_PACKET_PORT, 1, 2, 45, 42, 1);
    queue_packet(ECC_PACKET_PORT, 5'h09, 1);
    queue_packet(ECC_PACKET_PORT, 5'h09, 3);
    wait_port_idle(ECC_PACKET_PORT, 500);
    drain(500);

    // Double-error discard ended by circuit beats after a mode change
    begin
      logic [32:0] beats [$];
      queue_packet(ECC_PACKET_PORT, 5'h09, 4);
      beats = {};
      while (send_queue[ECC_PACKET_PORT].size() > 0)
        beats.push_back(send_queue[ECC_PACKET_PORT].pop_back());
      send_queue[ECC_PACKET_PORT].push_back(beats.pop_back());
      wait_port_idle(ECC_PACKET_PORT, 500);
      post_inject(ECC_PACKET_PORT, 12, 1, 13, 1);
      ring_wait_applied();
      send_queue[ECC_PACKET_PORT].push_back(beats.pop_back());
      send_queue[ECC_PACKET_PORT].push_back(beats.pop_back());
      wait_port_idle(ECC_PACKET_PORT, 500);
      post_inject(ECC_PACKET_PORT, 1, 1, 30, 1);
      ring_wait_applied();
      send_queue[ECC_PACKET_PORT].push_back(beats.pop_back());
      wait_port_idle(ECC_PACKET_PORT, 500);
      post_mode(ECC_PACKET_PORT, 0);
      ring_wait_applied();
      queue_stream(ECC_PACKET_PORT, 6);
      wait_port_idle(ECC_PACKET_PORT, 500);
    end
    quiesce(1000);
    post_port_reads(ECC_PACKET_PORT, 1);
    post_port_reads(1, 1);
    ecc_sweep();
    inject_in_traffic();
  endtask

  // ==========================================================================
  // Error injection armed while the probe ports stream
  // ==========================================================================

  // Each write arms the injection once, so exactly one word per port is hit
  // and SEC_COUNT rises by one, whichever beat takes it
  task automatic inject_in_traffic();
    for (int slice = 0; slice < 4; slice++) begin
      int port;
      port = probe_port(slice);
      traffic_packet[port] = 1;
      traffic_max_length[port] = 8;
      traffic_sid[port] = 5'h00;
      traffic_sid_span[port] = 1;
      traffic_on[port] = 1;
    end
    wait_cycles(50);
    for (int slice = 0; slice < 4; slice++)
      post_inject(probe_port(slice), 20 + slice, 1, 0, 0);
    ring_settle();
    wait_cycles(50);
    stop_traffic();
    quiesce(1000);
    for (int slice = 0; slice < 4; slice++) begin
      post_counter(ssw_ref_model::CNT_SEC, probe_port(slice), 0, 0);
      post_read(port_hop(probe_port(slice)), port_address(probe_port(slice), 8'h08), 1);
    end
    ring_settle();
  endtask

  // ==========================================================================
  // Error sweep on every port
  // ==========================================================================

  logic [32:0]  staged [16][$];

  // Beats are staged aside while ports are idle, then released in steps
  function automatic void stage_all(int length);
    for (int p = 0; p < 16; p++) begin
      if (model.mode_cfg[p])
        queue_packet(p, 5'h09, length);
      else
        queue_beats(p, length, 1);
      while (send_queue[p].size() > 0)
        staged[p].push_back(send_queue[p].pop_front());
    end
  endfunction

  task automatic release_all(int count);
    for (int p = 0; p < 16; p++)
      for (int k = 0; k < count && staged[p].size() > 0; k++)
        send_queue[p].push_back(staged[p].pop_front());
    wait_all_idle(500);
  endtask

  // Single errors cover bits 0 to 45 in each mode, then bit 45 on every
  // port. Each port takes the bits of one residue modulo 8, the even
  // (packet-mode) ports in rising order and the odd ones in falling order,
  // so that each local port index keeps the same residues while the slices
  // take different ones.
  function automatic int single_bit(int port, int round);
    int residue;
    int slot;
    residue = (port % 2 == 0) ? (port / 2 + 2) % 8 : (10 - port / 2) % 8;
    slot = 8 * round + residue;
    if (round == 6 || slot == 45)
      return 45;
    if (slot > 45)
      return (7 * (port % 4) + 20) % 32;
    return slot;
  endfunction

  // Slice 0 is written last, as it answers earliest in the ring
  task automatic inject_all(int round, bit double);
    for (int p = 15; p >= 0; p--)
      if (double)
        post_inject(p, (3 * p + round) % 46, 1, (3 * p + round + 17) % 46, 1);
      else
        post_inject(p, single_bit(p, round), 1, 0, 0);
    ring_wait_applied();
  endtask

  task automatic ecc_sweep();
    // Even ports in packet mode and odd ports in circuit mode
    for (int p = 0; p < 16; p++) begin
      if (p % 2 == 0) begin
        post_circuit(p, 0, 0);
        post_route(p, 0, 1, 5'h00, 5'h00, 16'(1 << p));
        post_mode(p, 1);
      end else begin
        post_mode(p, 0);
        post_circuit(p, 1, p);
      end
    end
    ring_settle();

    // Single errors on the header, a body beat and the last beat in turn
    for (int round = 0; round < 7; round++) begin
      stage_all(3);
      release_all(round % 3);
      inject_all(round, 0);
      release_all(3);
    end

    // Double errors on circuit beats and on headers, then clean packets
    stage_all(3);
    inject_all(0, 1);
    release_all(3);
    stage_all(2);
    release_all(2);

    // Every port in packet mode
    for (int p = 1; p < 16; p += 2) begin
      post_circuit(p, 0, 0);
      post_route(p, 0, 1, 5'h00, 5'h00, 16'(1 << p));
      post_mode(p, 1);
    end
    ring_settle();

    // Double error on a body beat: the discard ends with the clean last beat
    stage_all(5);
    release_all(1);
    inject_all(1, 1);
    release_all(4);
    stage_all(3);
    release_all(3);

    // Double errors on a body beat and on the last beat: the clean header ends it
    stage_all(5);
    release_all(1);
    inject_all(2, 1);
    release_all(3);
    inject_all(3, 1);
    release_all(1);
    stage_all(3);
    release_all(3);
    quiesce(1000);
    for (int p = 0; p < 16; p++)
      for (int kind = ssw_ref_model::CNT_SEC; kind <= ssw_ref_model::CNT_DISCARD; kind++)
        if (kind != ssw_ref_model::CNT_ROUTE_MISS)
          post_counter(kind, p, 0, 0);
    ring_settle();
  endtask

  // ==========================================================================
  // Run: main_reset
  // ==========================================================================

  task automatic run_main_reset();
    logic [15:0] accepted_after;

    // Reset alone in mid-traffic
    configure_split(6);
    for (int i = 0; i < 16; i++)
      traffic_on[i] = 1;
    wait_cycles(300 + random_below(40));
    main_reset(12);
    wait_cycles(40);
    stop_traffic();
    accepted_after = 0;
    for (int i = 0; i < 16; i++) begin
      if (first_accept_edge[i] > 0)
        accepted_after[i] = 1;
      if (first_accept_edge[i] > reset_end_edge + 8)
        model.fail($sformatf("ingress %0d took its first beat %0d cycles after reset", i,
                             first_accept_edge[i] - reset_end_edge));
    end
    if (accepted_after != 16'hFFFF)
      model.fail($sformatf("ports %04h took no beat after reset", ~accepted_after));
    for (int i = 0; i < 16; i++)
      post_circuit(i, 1, i ^ 5);
    ring_wait_applied();
    quiesce(3000);

    // Odd number of writes, then a reset alone, then read everything
    post_write(HOP_ROOT, 16'h0004, 32'h1357_9BDF);
    post_circuit(3, 1, 12);
    post_mode(6, 1);
    post_route(6, 2, 1, 5'h0A, 5'h1F, 16'h00F0);
    post_write(HOP_EXIT, 16'h0004, 32'h2468_ACE0);
    ring_settle();
    main_reset(10);
    post_all_reads(1);
    ring_settle();

    // Ring accesses during reset time out and are never applied
    for (int i = 0; i < 16; i++) begin
      valid_pct[i] = 100;
      queue_stream(i, 4);
    end
    reset_request = 1;
    wait_cycles(12);
    void'(ring_post(HOP_ROOT, 8'h02, 16'h0004, 32'h0BAD_0001, ST_TIMEOUT, 1));
    void'(ring_post(HOP_EXIT, 8'h02, 16'h0004, 32'h0BAD_0002, ST_TIMEOUT, 1));
    void'(ring_post(HOP_CORE, 8'h02, 16'h0008, 32'h0000_0015, ST_TIMEOUT, 1));
    void'(ring_post(port_hop(9), 8'h02, port_address(9, 8'h00), 32'h1, ST_TIMEOUT, 1));
    void'(ring_post(port_hop(14), 8'h02, port_address(14, 8'h80), 32'h8000_FFFF, ST_TIMEOUT, 1));
    void'(ring_post(HOP_ROOT, 8'h01, 16'h0000, 32'h0, ST_TIMEOUT, 1));
    void'(ring_post(HOP_CORE, 8'h01, 16'h0000, 32'h0, ST_TIMEOUT, 1));
    ring_settle();
    wait_cycles(20);
    reset_request = 0;
    wait_cycles(5);
    post_read(HOP_ROOT, 16'h0004, 1);
    post_read(HOP_EXIT, 16'h0004, 1);
    post_read(HOP_CORE, 16'h0008, 1);
    post_read(port_hop(9), port_address(9, 8'h00), 1);
    post_read(port_hop(14), port_address(14, 8'h80), 1);
    wait_cycles(200);
    ring_settle();

    // Beats taken after that reset are held until a circuit selects them
    for (int i = 0; i < 16; i++)
      post_circuit(i, 1, 15 - i);
    ring_wait_applied();
    quiesce(2000);

    // Reset ends while write requests wait at every node
    release_on_requests(7);
    release_on_requests(6);
    for (int hop = 1; hop <= 7; hop++)
      post_read(hop, request_address(hop), 1);
    ring_settle();
    check_counters();
  endtask

  function automatic logic [15:0] request_address(int hop);
    case (hop)
      HOP_ROOT, HOP_EXIT: return 16'h0004;
      HOP_CORE:           return 16'h0018;
      default:            return 16'h03FC;
    endcase
  endfunction

  // Frames to every second hop, from first_hop down, are spaced so that
  // all their write requests rise on one ring edge. The main reset ends at
  // the nodes about one ring cycle later, while the requests still wait, so
  // every access must end with TIMEOUT and leave its register unchanged.
  task automatic release_on_requests(int first_hop);
    int     first;
    longint raised;
    reset_request = 1;
    wait_cycles(12);
    first = ring.posted();
    for (int hop = first_hop; hop >= 1; hop -= 2)
      void'(ring_post(hop, 8'h02, request_address(hop), 32'h9F1F_FFFF, ST_TIMEOUT, 1));
    while (!ring.was_sent(first))
      @(posedge bench_ring_clk);
    raised = ring.request_edge(first) + 6 * (first_hop - 1) + 9;
    while (ring.ring_edge < raised + 1)
      @(posedge bench_ring_clk);
    reset_request = 0;
    ring_settle();
    wait_cycles(5);
  endtask

  // ==========================================================================
  // Run: ring_reset
  // ==========================================================================

  task automatic run_ring_reset();
    int    cut_index;
    int    received_before;
    int    cut_length;

    configure_split(6);
    post_write(HOP_ROOT, 16'h0004, 32'hCAFE_0001);
    post_write(HOP_EXIT, 16'h0004, 32'hCAFE_0007);
    post_route(1, 5, 1, 5'h11, 5'h13, 16'h0102);
    post_inject(5, 7, 0, 9, 0);
    for (int slice = 0; slice < 4; slice++)
      for (int k = 0; k < 2; k++)
        post_route(probe_port(slice), kept_entry(slice, k), 1, 5'(3 * slice + k + 16), 5'h1F,
                   16'h8421 << (slice + k));
    ring_settle();
    for (int i = 0; i < 16; i++)
      traffic_on[i] = 1;
    wait_cycles(100);
    for (int i = 0; i < 16; i += 5)
      post_port_reads(i, 0);
    ring_settle();

    // Reset the ring while a frame for the next switch is leaving
    received_before = ring.received.size();
    cut_index = ring.post(8'd8, 8'h02, 16'h0004, 32'hD00D_0008, 9, 3);
    while (ring_out_frame !== 1'b1)
      @(posedge bench_ring_clk);
    #1;
    ring_rst_n = 0;
    repeat (12) @(posedge bench_ring_clk);
    #1;
    ring_rst_n = 1;
    wait_cycles(200);
    if (ring.received.size() != received_before + 1)
      model.fail($sformatf("%0d frames left ring_out around the ring reset, expected 1 cut frame",
                           ring.received.size() - received_before));
    else begin
      cut_length = ring.received[received_before].length;
      if (cut_length >= 9)
        model.fail($sformatf("frame leaving during the ring reset was not cut (%0d bytes)", cut_length));
      else
        $display("ring reset cut the leaving frame after %0d bytes", cut_length);
    end
    if (ring.next_writes != 0)
      model.fail($sformatf("the next switch saw %0d writes", ring.next_writes));
    ring.realign();

    // An access in the first frame after the ring reset ends
    for (int i = 0; i < 16; i++)
      traffic_on[i] = 1;
    ring_reset(10);
    while (ring.reset_high_run < 5)
      @(posedge bench_ring_clk);
    #1;
    ring.realign();
    post_write(HOP_ROOT, 16'h0004, 32'hCAFE_1001);
    post_read(HOP_ROOT, 16'h0004, 0);
    post_read(HOP_CORE, 16'h0038, 0);
    post_read(HOP_EXIT, 16'h0004, 0);
    ring_settle();

    // Everything unchanged after the traffic
    stop_traffic();
    quiesce(3000);
    post_kept_reads();
    ring_settle();

    // A ring reset that ends while a long frame is still entering ring_in.
    // After its reset a node ignores the ring until ring_in_frame is low
    // (Interface Specification, section 3.3), so no byte of the frame leaves
    // ring_out, its write to SCRATCH acts nowhere, and the next frames are
    // served.
    received_before = ring.received_count();
    void'(ring.post(8'd1, 8'h02, 16'h0004, 32'hBAD0_0003, 30, 3));
    while (ring_in_frame !== 1'b1)
      @(posedge bench_ring_clk);
    #1;
    ring_rst_n = 0;
    repeat (8) @(posedge bench_ring_clk);
    #1;
    ring_rst_n = 1;
    wait_ring_reset_over();
    if (ring_in_frame !== 1'b1)
      model.fail("the long frame ended before the ring reset was over");
    while (ring_in_frame === 1'b1)
      @(posedge bench_ring_clk);
    repeat (80) @(posedge bench_ring_clk);
    if (ring.received_count() != received_before)
      model.fail($sformatf("%0d frames left ring_out after a ring reset that ended inside a frame",
                           ring.received_count() - received_before));
    ring.realign();
    post_read(HOP_ROOT, 16'h0004, 1);
    post_write(HOP_ROOT, 16'h0004, 32'hCAFE_2001);
    post_read(HOP_ROOT, 16'h0004, 1);
    ring_settle();
  endtask

  // Entries of the probe ports written before the ring resets, one in each
  // half of the table
  function automatic int kept_entry(int slice, int k);
    return 4 * slice + 16 * k + 3;
  endfunction

  // What the ring resets could have changed: every register written in this
  // run and the counters of the probe ports. Unwritten route entries and
  // status words hold their reset values, which main_reset reads.
  function automatic void post_kept_reads();
    post_read(HOP_ROOT, 16'h0000, 1);
    post_read(HOP_ROOT, 16'h0004, 1);
    for (int port = 0; port < 16; port++)
      if (is_probe_port(port))
        post_port_reads(port, 1);
      else
        post_read(port_hop(port), port_address(port, 8'h00), 1);
    for (int slice = 0; slice < 4; slice++) begin
      post_read(port_hop(probe_port(slice)), port_address(probe_port(slice), 8'h80), 1);
      for (int k = 0; k < 2; k++)
        post_read(port_hop(probe_port(slice)),
                  port_address(probe_port(slice), 8'h80 + 8'(4 * kept_entry(slice, k))), 1);
    end
    post_read(port_hop(1), port_address(1, 8'h80 + 8'(4 * 5)), 1);
    for (int o = 0; o < 16; o++) begin
      post_read(HOP_CORE, 16'(4 * o), 1);
      post_read(HOP_CORE, 16'h0280 + 16'(4 * o), 1);
    end
    post_read(HOP_EXIT, 16'h0000, 1);
    post_read(HOP_EXIT, 16'h0004, 1);
  endfunction

  // ==========================================================================
  // Run: ring
  // ==========================================================================

  task automatic run_ring();
    logic [31:0] value;

    // Identifiers, scratch registers and a frame for no node
    post_read(HOP_ROOT, 16'h0000, 1);
    post_read(HOP_EXIT, 16'h0000, 1);
    post_write(HOP_ROOT, 16'h0004, 32'h0123_4567);
    post_write(HOP_EXIT, 16'h0004, 32'h89AB_CDEF);
    post_read(HOP_ROOT, 16'h0004, 1);
    post_read(HOP_EXIT, 16'h0004, 1);
    void'(ring_post(0, 8'h02, 16'h0004, 32'h5555_AAAA, ST_NONE, 1));
    post_read(HOP_ROOT, 16'h0004, 1);

    // Read-only registers keep their value
    void'(ring_post(HOP_ROOT, 8'h02, 16'h0000, 32'hFFFF_FFFF, ST_READ_ONLY, 1));
    void'(ring_post(HOP_EXIT, 8'h02, 16'h0000, 32'h0, ST_READ_ONLY, 1));
    void'(ring_post(HOP_CORE, 8'h02, 16'h0280, 32'hFFFF_FFFF, ST_READ_ONLY, 1));
    void'(ring_post(HOP_CORE, 8'h02, 16'h0100, 32'hFFFF_FFFF, ST_READ_ONLY, 1));
    void'(ring_post(HOP_CORE, 8'h02, 16'h02C4, 32'hFFFF_FFFF, ST_READ_ONLY, 1));
    void'(ring_post(2, 8'h02, 16'h0104, 32'hFFFF_FFFF, ST_READ_ONLY, 1));
    post_read(HOP_ROOT, 16'h0000, 1);
    post_read(HOP_EXIT, 16'h0000, 1);
    post_read(HOP_CORE, 16'h0280, 1);
    post_read(HOP_CORE, 16'h0100, 1);
    post_read(HOP_CORE, 16'h02C4, 1);
    post_read(2, 16'h0104, 1);

    // Every node: fields, counters, decode errors. PORT_CTRL and ERR_INJECT
    // are written with their unused bits set in check_port_registers.
    for (int port = 0; port < 16; port++) begin
      int hop;
      hop = port_hop(port);
      post_write(hop, port_address(port, 8'h80 + 8'(4 * (port % 16))), 32'hFFFF_FFFF);
      post_write(hop, port_address(port, 8'hBC), 32'h7F_FF_12_34);
      post_read(hop, port_address(port, 8'h80 + 8'(4 * (port % 16))), 1);
      post_read(hop, port_address(port, 8'hBC), 1);
      post_write(hop, port_address(port, 8'h10), 32'h1);
      post_read(hop, port_address(port, 8'h10), 1);
    end
    for (int k = 0; k < 4; k++) begin
      int hop;
      hop = port_hop(4 * k);
      post_read(hop, 16'h000C, 1);
      post_write(hop, 16'h0024, 32'h1);
      post_read(hop, 16'h0040, 1);
      post_read(hop, 16'h0400, 1);
      post_write(hop, 16'h1000, 32'h1);
      post_read(hop, 16'h007C, 1);
    end
    for (int o = 0; o < 16; o++) begin
      post_write(HOP_CORE, 16'(4 * o), 32'hFFFF_FFFF);
      post_read(HOP_CORE, 16'(4 * o), 1);
      post_write(HOP_CORE, 16'(4 * o), 32'h0);
    end
    post_read(HOP_CORE, 16'h0040, 1);
    post_read(HOP_CORE, 16'h0044, 1);
    post_write(HOP_CORE, 16'h0180, 32'h1);
    post_read(HOP_CORE, 16'h0300, 1);
    post_read(HOP_CORE, 16'h8000, 1);
    post_read(HOP_ROOT, 16'h0008, 1);
    post_write(HOP_ROOT, 16'h0100, 32'h1);
    post_read(HOP_EXIT, 16'h0008, 1);
    post_read(HOP_EXIT, 16'h0140, 1);
    post_write(HOP_EXIT, 16'h0200, 32'h1);
    post_write(HOP_EXIT, 16'h0104, 32'h0);
    post_read(HOP_EXIT, 16'h0104, 1);

    // Unknown commands do nothing
    for (int hop = 1; hop <= 7; hop++) begin
      void'(ring_post(hop, 8'h03, 16'h0004, 32'hFFFF_FFFF, ST_AUTO, 1));
      void'(ring_post(hop, 8'h00, 16'h0000, 32'hFFFF_FFFF, ST_AUTO, 1));
      void'(ring_post(hop, 8'h82, 16'h0000, 32'hFFFF_FFFF, ST_AUTO, 1));
    end
    post_read(HOP_ROOT, 16'h0004, 1);
    post_read(HOP_EXIT, 16'h0004, 1);
    post_read(2, 16'h0000, 1);

    // Values that a node acting on a cut frame would overwrite
    post_write(HOP_ROOT, 16'h0004, 32'hA5A5_0001);
    post_write(HOP_EXIT, 16'h0004, 32'hA5A5_0007);
    post_circuit(0, 1, 3);
    post_mode(0, 1);
    post_route(0, 0, 1, 5'h03, 5'h1F, 16'h0001);
    post_write(HOP_CORE, 16'h0000, 32'h13);
    void'(ring_post(1, 8'h02, 16'h0004, 32'h0, ST_NONE, 1, 3, 3));
    void'(ring_post(4, 8'h02, 16'h0000, 32'h0, ST_NONE, 1, 3, 3));
    void'(ring_post(2, 8'h02, 16'h0000, 32'h0, ST_NONE, 1, 3, 3));
    void'(ring_post(8, 8'h02, 16'h0004, 32'h0, ST_NONE, 1, 3, 3));
    void'(ring_post(7, 8'h02, 16'h0004, 32'h0, ST_NONE, 1, 3, 4));
    post_read(HOP_ROOT, 16'h0004, 1);
    post_read(HOP_EXIT, 16'h0004, 1);
    post_read(HOP_CORE, 16'h0000, 1);
    post_read(2, 16'h0000, 1);
    post_read(2, 16'h0080, 1);
    ring_settle();
    if (ring.next_writes != 0 || ring.next_reads != 0)
      model.fail($sformatf("the next switch acted on %0d writes and %0d reads of cut frames",
                           ring.next_writes, ring.next_reads));

    // Long frames: the first nine bytes act
    void'(ring_post(HOP_EXIT, 8'h02, 16'h0004, 32'h7777_0012, ST_AUTO, 1, 12, 3));
    void'(ring_post(HOP_ROOT, 8'h01, 16'h0004, 32'h0, ST_AUTO, 1, 16, 5));
    void'(ring_post(HOP_CORE, 8'h02, 16'h0004, 32'h0000_001E, ST_AUTO, 1, 10, 3));
    post_read(HOP_EXIT, 16'h0004, 1);
    post_read(HOP_CORE, 16'h0004, 1);

    // Frames for the next switch pass through
    void'(ring_post(8, 8'h02, 16'h0004, 32'h0808_0808, ST_NONE, 1));
    void'(ring_post(9, 8'h02, 16'h0104, 32'h0909_0909, ST_NONE, 1));
    void'(ring_post(14, 8'h02, 16'h0000, 32'h0E0E_0E0E, ST_NONE, 1));
    void'(ring_post(10, 8'h01, 16'h0000, 32'h0, ST_NONE, 1));
    void'(ring_post(255, 8'h01, 16'h0000, 32'h1234_5678, ST_NONE, 1));
    post_read(HOP_ROOT, 16'h0004, 1);
    ring_settle();
    if (ring.next_writes != 3)
      model.fail($sformatf("the next switch saw %0d writes, expected 3", ring.next_writes));
    else if (ring.next_write_hop[0] != 1 || ring.next_write_hop[1] != 2 || ring.next_write_hop[2] != 7 ||
             ring.next_write_data[1] != 32'h0909_0909 || ring.next_write_address[1] != 16'h0104)
      model.fail("the next switch saw the passed writes with wrong hop, address or data");
    if (ring.next_reads != 1)
      model.fail($sformatf("the next switch saw %0d reads, expected 1", ring.next_reads));

    // Frames at the minimum gap, back to back
    for (int k = 0; k < 12; k++)
      post_read(1 + k % 7, 16'h0000, 1);
    reg_read(HOP_ROOT, 16'h0000, value);
    if (value != 32'h5353_5701)
      model.fail($sformatf("root ID %08h", value));
    check_port_registers();
  endtask

  // ==========================================================================
  // Run: reconfig
  // ==========================================================================

  task automatic run_reconfig();
    int          marked;
    logic [31:0] value;
    int          drained_expected;

    // Circuit takes an egress port under back-to-back packets
    post_mode(0, 1);
    post_route(0, 0, 1, 5'h00, 5'h00, 16'h0040);
    ring_wait_applied();
    traffic_packet[0] = 1;
    traffic_max_length[0] = 8;
    traffic_sid[0] = 0;
    traffic_sid_span[0] = 1;
    traffic_on[0] = 1;
    queue_stream(1, 10);
    wait_cycles(200);
    model.take_policy = ssw_ref_model::TAKE_LOOSE;
    model.open_window(0, 16'h0);
    post_circuit(6, 1, 1);
    ring_settle();
    marked = model.loosen_source(0, 16'h0);
    model.close_window(0);
    model.take_policy = ssw_ref_model::TAKE_STRICT;
    wait_cycles(300);
    stop_traffic();
    queue_stream(1, 10);
    quiesce(2000);
    post_read(HOP_CORE, 16'h0298, 1);
    reg_read(HOP_CORE, 16'h0200, value);
    if (value == 0)
      model.fail("CORE_DISCARDS[0] is 0 after packets lost egress 6 to a circuit");

    // Multicast waiting on 3 and 7, with 7 held, when 3 becomes a circuit
    post_mode(9, 1);
    post_route(9, 0, 1, 5'h00, 5'h00, 16'h0080);
    post_mode(5, 1);
    post_route(5, 0, 1, 5'h00, 5'h00, 16'h0088);
    ring_wait_applied();
    open_packet(9, 5'h00);
    wait_port_idle(9, 200);
    wait_cycles(30);
    queue_packet(5, 5'h04, 4);
    queue_stream(2, 6);
    wait_port_idle(5, 200);
    wait_cycles(30);
    post_circuit(3, 1, 2);
    ring_wait_applied();
    wait_cycles(30);
    close_packet(9);
    quiesce(1000);
    post_read(HOP_CORE, 16'h028C, 1);
    post_read(HOP_CORE, 16'h0214, 1);

    // Teardown with beats left behind, then packet mode on that port
    post_circuit(1, 1, 14);
    ring_wait_applied();
    ready_pct[1] = 0;
    queue_stream(14, 30);
    wait_cycles(120);
    post_circuit(1, 0, 0);
    ring_settle();
    post_route(14, 0, 1, 5'h00, 5'h00, 16'h0002);
    post_mode(14, 1);
    ring_settle();
    for (int k = 0; k < 20; k++) begin
      reg_read(HOP_CORE, 16'h02C0 + 16'(4 * 14), value);
      if (value[3:0] == 0 && !value[8])
        break;
    end
    if (value[3:0] != 0 || value[8])
      model.fail($sformatf("INPUT_STATUS[14] %08h after the drain", value));
    ready_pct[1] = 100;
    wait_cycles(100);
    drained_expected = model.loose_marked[14] - model.loose_delivered[14] +
                       model.counter[ssw_ref_model::CNT_DRAIN][14];
    reg_read(HOP_CORE, 16'h0240 + 16'(4 * 14), value);
    if (value != drained_expected)
      model.fail($sformatf("DRAIN_BEATS[14] %0d, expected %0d (%0d stranded, %0d delivered)", value,
                           drained_expected, model.loose_marked[14], model.loose_delivered[14]));
    else
      $display("teardown: %0d beats drained, %0d delivered", value, model.loose_delivered[14]);
    model.counter[ssw_ref_model::CNT_DRAIN][14] = drained_expected;
    for (int k = 0; k < 5; k++)
      queue_packet(14, 5'h00, 1 + random_below(6));
    quiesce(1000);

    // Mode change inside an open packet waits for its last beat
    post_mode(3, 1);
    post_route(3, 0, 1, 5'h00, 5'h00, 16'h0800);
    post_circuit(12, 1, 3);
    ring_wait_applied();
    queue_packet(3, 5'h02, 5);
    void'(send_queue[3].pop_back());
    void'(send_queue[3].pop_back());
    wait_port_idle(3, 200);
    post_mode(3, 0);
    post_read(port_hop(3), port_address(3, 8'h04), 0);
    ring_settle();
    value = read_data[access_last_index()];
    if (value[9:8] != 2'b11)
      model.fail($sformatf("PORT_STATUS[3] %08h inside an open packet after a mode write", value));
    queue_beats(3, 2, 1);
    queue_stream(3, 6);
    wait_port_idle(3, 200);
    post_mode(3, 1);
    ring_wait_applied();
    queue_packet(3, 5'h02, 3);
    quiesce(1000);

    // Route-table write under traffic
    post_mode(15, 1);
    post_route(15, 2, 1, 5'h05, 5'h1F, 16'h0010);
    ring_wait_applied();
    traffic_packet[15] = 1;
    traffic_max_length[15] = 6;
    traffic_sid[15] = 5'h05;
    traffic_sid_span[15] = 1;
    traffic_on[15] = 1;
    wait_cycles(200);
    model.open_window(15, 16'h0810);
    post_route(15, 2, 1, 5'h05, 5'h1F, 16'h0800);
    ring_settle();
    void'(model.loosen_source(15, 16'h0810));
    model.close_window(15);
    wait_cycles(300);
    stop_traffic();
    quiesce(2000);

    // Status snapshots under merging and multicast traffic
    for (int i = 8; i < 16; i++) begin
      post_mode(i, 1);
      post_route(i, 0, 1, 5'h00, 5'h18, 16'(1 << (i % 4)));
      post_route(i, 1, 1, 5'h08, 5'h18, 16'h0003);
      post_route(i, 2, 1, 5'h10, 5'h10, 16'(1 << (4 + i % 4)));
    end
    ring_wait_applied();
    for (int i = 8; i < 16; i++) begin
      traffic_packet[i] = 1;
      traffic_max_length[i] = 8;
      traffic_sid[i] = 5'h00;
      traffic_sid_span[i] = 24;
      traffic_on[i] = 1;
    end
    for (int o = 0; o < 8; o++)
      ready_pct[o] = 40;
    wait_cycles(200);
    for (int snapshot = 0; snapshot < 3; snapshot++)
      check_snapshot();
    stop_traffic();
    all_ready();
    quiesce(3000);
    for (int i = 0; i < 16; i++)
      post_port_reads(i, 1, 0);
    ring_settle();
  endtask

  function automatic int access_last_index();
    return ring.posted() - 1;
  endfunction

  task automatic check_snapshot();
    int          first;
    logic [15:0] granted;
    logic [15:0] owned;
    owned = model.circuit_owned();
    first = ring.posted();
    post_write(HOP_CORE, 16'h0040, 32'h1);
    for (int i = 0; i < 16; i++) begin
      post_read(HOP_CORE, 16'h0100 + 16'(8 * i), 0);
      post_read(HOP_CORE, 16'h0104 + 16'(8 * i), 0);
    end
    ring_settle();
    granted = 0;
    for (int i = 0; i < 16; i++) begin
      logic [31:0] word;
      word = read_data[first + 1 + 2 * i];
      if ((word[31:16] & granted) != 0)
        model.fail($sformatf("snapshot: egress %04h granted to ingress %0d and to another", word[31:16] & granted, i));
      granted |= word[31:16];
      if ((word[31:16] | word[15:0]) & owned)
        model.fail($sformatf("snapshot: ingress %0d requests or holds circuit egress ports (%08h)", i, word));
    end
    $display("snapshot: grants %04h", granted);
  endtask

  // ==========================================================================
  // Run: arbitration
  // ==========================================================================

  task automatic run_arbitration();
    for (int i = 0; i < 16; i++)
      post_mode(i, 1);
    for (int o = 0; o < 8; o++)
      post_route(o, 0, 1, 5'h00, 5'h00, 16'(1 << (o < 4 ? o + 4 : o)));
    post_route(10, 0, 1, 5'h00, 5'h1F, 16'h0030);
    post_route(10, 1, 1, 5'h01, 5'h1F, 16'h0400);
    post_route(12, 0, 1, 5'h00, 5'h1F, 16'h0030);
    post_route(12, 1, 1, 5'h01, 5'h1F, 16'h0060);
    post_route(12, 2, 1, 5'h02, 5'h1F, 16'h0C00);
    post_route(14, 0, 1, 5'h00, 5'h1F, 16'h0050);
    post_route(14, 1, 1, 5'h01, 5'h1F, 16'h0C00);
    ring_wait_applied();

    // Multicast {4,5} twice, with 4 and 5 held and freed at different times
    open_packet(0, 5'h00);
    open_packet(1, 5'h00);
    wait_all_idle(200);
    wait_cycles(20);
    queue_packet(10, 5'h00, 3);
    queue_packet(12, 5'h00, 5);
    wait_all_idle(200);
    wait_cycles(40);
    close_packet(0);
    wait_cycles(37);
    close_packet(1);
    model.wait_outputs = 16'hFFFF;
    model.wait_bound = 300;
    model.wait_start = edge_index;
    model.wait_check_on = 1;
    quiesce(1000);
    model.wait_check_on = 0;

    // Rings of multicast: {4,5}, {5,6}, {6,4}
    open_packet(0, 5'h00);
    open_packet(1, 5'h00);
    open_packet(2, 5'h00);
    wait_all_idle(200);
    wait_cycles(20);
    for (int k = 0; k < 6; k++) begin
      queue_packet(10, 5'h00, 1 + random_below(6));
      queue_packet(12, 5'h01, 1 + random_below(6));
      queue_packet(14, 5'h00, 1 + random_below(6));
    end
    wait_cycles(60);
    close_packet(2);
    wait_cycles(23);
    close_packet(0);
    wait_cycles(11);
    close_packet(1);
    model.wait_start = edge_index;
    model.wait_check_on = 1;
    quiesce(2000);
    model.wait_check_on = 0;

    // Back-to-back multicast {0,1} from two inputs; a unicast to 0 gets through
    post_route(3, 0, 1, 5'h00, 5'h00, 16'h0003);
    post_route(4, 0, 1, 5'h00, 5'h00, 16'h0003);
    post_route(6, 0, 1, 5'h00, 5'h00, 16'h0001);
    ring_wait_applied();
    model.max_header_wait = 0;
    model.wait_start = edge_index;
    model.wait_check_on = 1;
    traffic_packet[3] = 1;
    traffic_packet[4] = 1;
    for (int i = 3; i <= 4; i++) begin
      traffic_max_length[i] = 8;
      traffic_sid[i] = 0;
      traffic_sid_span[i] = 1;
      traffic_on[i] = 1;
    end
    wait_cycles(100);
    for (int k = 0; k < 8; k++) begin
      queue_packet(6, 5'h00, 1 + random_below(4));
      wait_cycles(60);
    end
    wait_port_idle(6, 500);
    wait_cycles(300);
    stop_traffic();
    quiesce(2000);
    model.wait_check_on = 0;
    $display("arbitration: longest header wait %0d cycles", model.max_header_wait);

    // One egress port stalled for good; a multicast to two ready ports starts
    post_route(11, 0, 1, 5'h00, 5'h00, 16'h0200);
    post_route(13, 0, 1, 5'h00, 5'h00, 16'h000C);
    ring_wait_applied();
    ready_pct[9] = 0;
    for (int k = 0; k < 6; k++)
      queue_packet(11, 5'h00, 4);
    wait_cycles(100);
    model.wait_outputs = 16'hFDFF;
    model.wait_start = edge_index;
    model.wait_check_on = 1;
    for (int k = 0; k < 4; k++)
      queue_packet(13, 5'h00, 1 + random_below(5));
    wait_port_idle(13, 600);
    wait_cycles(400);
    if (model.pending_from(13, 2) + model.pending_from(13, 3) > 0)
      model.fail("multicast to ready egress 2 and 3 did not pass the stalled egress 9");
    model.wait_check_on = 0;
    ready_pct[9] = 100;
    quiesce(2000);

    // The same with egress 9 held by a packet whose source has paused
    post_route(9, 0, 1, 5'h00, 5'h00, 16'h0200);
    ring_wait_applied();
    open_packet(11, 5'h00);
    wait_port_idle(11, 200);
    queue_packet(9, 5'h00, 2);
    wait_cycles(40);
    model.wait_outputs = 16'hFDFF;
    model.wait_start = edge_index;
    model.wait_check_on = 1;
    for (int k = 0; k < 4; k++)
      queue_packet(13, 5'h00, 1 + random_below(5));
    wait_port_idle(13, 600);
    wait_cycles(400);
    if (model.pending_from(13, 2) + model.pending_from(13, 3) > 0)
      model.fail("multicast to ready egress 2 and 3 did not pass egress 9 held by a paused source");
    if (model.pending_from(9, 9) == 0)
      model.fail("the header from ingress 9 did not wait for egress 9, so no paused source was tested");
    model.wait_check_on = 0;
    close_packet(11);
    quiesce(2000);

    // A header whose only egress port becomes a circuit is dropped
    post_mode(8, 0);
    post_route(7, 0, 1, 5'h00, 5'h00, 16'h0100);
    post_route(15, 0, 1, 5'h00, 5'h00, 16'h0100);
    post_route(5, 0, 1, 5'h00, 5'h00, 16'h0400);
    post_route(2, 0, 1, 5'h00, 5'h00, 16'h0800);
    post_route(12, 3, 1, 5'h03, 5'h1F, 16'h0C00);
    post_route(14, 2, 1, 5'h03, 5'h1F, 16'h0C00);
    ring_wait_applied();
    open_packet(7, 5'h00);
    open_packet(5, 5'h00);
    open_packet(2, 5'h00);
    wait_all_idle(200);
    wait_cycles(20);
    queue_packet(15, 5'h00, 3);
    queue_packet(12, 5'h03, 4);
    queue_packet(14, 5'h03, 2);
    wait_all_idle(200);
    wait_cycles(40);
    post_circuit(8, 1, 8);
    ring_wait_applied();
    close_packet(7);
    wait_cycles(30);
    close_packet(5);
    close_packet(2);
    queue_stream(8, 4);
    model.wait_outputs = 16'hFFFF;
    model.wait_start = edge_index;
    model.wait_check_on = 1;
    quiesce(1000);
    model.wait_check_on = 0;
    for (int i = 0; i < 16; i++)
      post_port_reads(i, 1, 0);
    ring_settle();

    // Stall threshold, slow consumers, pausing sources and a long wait
    post_circuit(8, 0, 8);
    post_mode(8, 1);
    check_stall_threshold(15, 0);
    check_stall_threshold(17, 1);
    check_slow_consumer();
    check_paused_sources(2, 13, 10, 16'hC108, 18, 3);
    check_paused_sources(6, 9, 14, 16'h8C01, 26, 4);
    check_paused_sources(3, 4, 14, 16'h0103, 32, 3);
    check_paused_sources(11, 14, 9, 16'h34C0, 32, 6);
    check_paused_sources(14, 1, 10, 16'h81A1, 35, 3);
    check_paused_sources(11, 7, 6, 16'h8434, 31, 6);
    check_long_wait();
    check_kept_port(1);
    check_kept_port(0);
    check_claim_competition(4, 2, 16'h5C00, 16'h0000, '{10: 1, 11: 13, 12: 5, 14: 15, default: 0}, 7, 0);
    check_claim_competition(11, 0, 16'h0208, 16'h0080, '{3: 15, 9: 2, default: 0}, 3, 26);
    check_two_kept_ports(1);
    check_two_kept_ports(0);
    for (int i = 0; i < 16; i++)
      post_port_reads(i, 1, 0);
    ring_settle();
  endtask

  // Two ports kept for a multicast that waits for a port stalled for good
  // each keep serving the headers that need only them. Ingress 0 holds
  // egress 15 and ingress 1 holds egress 13 with packets that pause, and
  // egress 14 is stalled: its consumer stops with a packet of ingress 2 in
  // it, or that packet pauses. Ingress 3 sends a multicast to {13, 14, 15},
  // which waits, and ingress 0 and 1 then end their packets. Ingress 4 then
  // sends 12 unicast packets to egress 15 and ingress 5 12 to egress 13,
  // back to back. Each free kept port serves one packet after each 64 to 128
  // idle cycles and the pointer's arrival, so neither port may go 2,000
  // cycles without a beat while its packets wait.
  task automatic check_two_kept_ports(bit consumer);
    int     port     [2];
    int     source   [2];
    int     remaining[2];
    int     previous [2];
    longint progress [2];
    longint longest  [2];
    longint since;
    bit     failed;
    port   = '{15, 13};
    source = '{4, 5};
    post_route(0, 0, 1, 5'h00, 5'h00, 16'h8000);
    post_route(1, 0, 1, 5'h00, 5'h00, 16'h2000);
    post_route(2, 0, 1, 5'h00, 5'h00, 16'h4000);
    post_route(3, 0, 1, 5'h00, 5'h00, 16'hE000);
    post_route(4, 0, 1, 5'h00, 5'h00, 16'h8000);
    post_route(5, 0, 1, 5'h00, 5'h00, 16'h2000);
    ring_wait_applied();
    open_packet(0, 5'h00);
    open_packet(1, 5'h00);
    if (consumer) begin
      ready_pct[14] = 0;
      queue_packet(2, 5'h00, 12);
    end else
      open_packet(2, 5'h00);
    wait_cycles(60);
    queue_packet(3, 5'h00, 2);
    wait_cycles(60);
    close_packet(0);
    close_packet(1);
    wait_cycles(40);
    for (int k = 0; k < 12; k++) begin
      queue_packet(4, 5'h00, 3);
      queue_packet(5, 5'h00, 3);
    end
    since  = edge_index;
    failed = 0;
    for (int j = 0; j < 2; j++) begin
      previous[j] = send_queue[source[j]].size() + model.pending_from(source[j], port[j]);
      progress[j] = edge_index;
      longest[j]  = 0;
    end
    while (!failed && edge_index - since < 40000) begin
      wait_cycles(1);
      for (int j = 0; j < 2; j++) begin
        remaining[j] = send_queue[source[j]].size() + model.pending_from(source[j], port[j]);
        if (remaining[j] != previous[j]) begin
          if (edge_index - progress[j] > longest[j])
            longest[j] = edge_index - progress[j];
          progress[j] = edge_index;
          previous[j] = remaining[j];
        end
        if (!failed && remaining[j] > 0 && edge_index - progress[j] > 2000) begin
          model.fail($sformatf("two kept ports: with egress 14 stalled by its %s, egress %0d moved no beat of ingress %0d for %0d cycles while %0d of its 12 packets had not left",
                               consumer ? "consumer" : "source", port[j], source[j], edge_index - progress[j], (remaining[j] + 2) / 3));
          failed = 1;
        end
      end
      if (remaining[0] == 0 && remaining[1] == 0)
        break;
    end
    if (!failed)
      $display("two kept ports: with egress 14 stalled by its %s, egress 15 and 13 went at most %0d and %0d cycles without a beat",
               consumer ? "consumer" : "source", longest[0], longest[1]);
    if (consumer)
      ready_pct[14] = 100;
    else
      close_packet(2);
    quiesce(4000);
  endtask

  // A port kept for a waiting multicast serves the headers that need only
  // free, ready ports while another port of that multicast stays stalled.
  // Ingress 0 holds egress 12 with a packet that pauses, and egress 13 is
  // stalled: its consumer stops with a packet of ingress 1 in it, or that
  // packet pauses. Ingress 2 sends a multicast to {12, 13}, which waits, and
  // ingress 0 then ends its packet. A multicast of ingress 3 to the free
  // {12, 14} and a unicast of ingress 4 to egress 12 must then start while
  // egress 13 stays stalled.
  task automatic check_kept_port(bit consumer);
    longint since;
    post_route(0, 0, 1, 5'h00, 5'h00, 16'h1000);
    post_route(1, 0, 1, 5'h00, 5'h00, 16'h2000);
    post_route(2, 0, 1, 5'h00, 5'h00, 16'h3000);
    post_route(3, 0, 1, 5'h00, 5'h00, 16'h5000);
    post_route(4, 0, 1, 5'h00, 5'h00, 16'h1000);
    ring_wait_applied();
    open_packet(0, 5'h00);
    if (consumer) begin
      ready_pct[13] = 0;
      queue_packet(1, 5'h00, 12);
    end else
      open_packet(1, 5'h00);
    wait_cycles(60);
    queue_packet(2, 5'h00, 2);
    wait_cycles(60);
    close_packet(0);
    wait_cycles(40);
    queue_packet(3, 5'h00, 3);
    queue_packet(4, 5'h00, 3);
    since = edge_index;
    while ((!port_idle(3) || !port_idle(4) || model.pending_from(3, 12) > 0 || model.pending_from(4, 12) > 0) &&
           edge_index - since <= 2000)
      wait_cycles(1);
    if (!port_idle(3) || !port_idle(4) || model.pending_from(3, 12) > 0 || model.pending_from(4, 12) > 0)
      model.fail($sformatf("kept port: with egress 13 stalled by its %s, the packets of ingress 3 to {12, 14} and of ingress 4 to 12 have not left after %0d cycles",
                           consumer ? "consumer" : "source", edge_index - since));
    else
      $display("kept port: with egress 13 stalled by its %s, the packets to the free egress 12 left within %0d cycles",
               consumer ? "consumer" : "source", edge_index - since);
    if (consumer)
      ready_pct[13] = 100;
    else
      close_packet(1);
    quiesce(4000);
  endtask

  // Multicast inputs (free egress port free_port[i] each) and unicast inputs
  // keep 40 packets each waiting for egress x, which takes a beat on every
  // period-th edge (0: every edge) while the sources leave gap cycles before
  // each beat after the header. The pointer reaches any input after at most
  // 15 other visits, so no input starts 16 packets on egress x while a header
  // of another one waits for it.
  task automatic check_claim_competition(int x, int period, logic [15:0] multicast, logic [15:0] unicast,
                                         int free_port [16], int length, int gap);
    int     started  [16];
    int     overtaken[16][16];
    int     previous;
    int     current;
    bit     reported;
    longint since;
    for (int i = 0; i < 16; i++) begin
      if (multicast[i])
        post_route(i, 0, 1, 5'h00, 5'h00, 16'((1 << x) | (1 << free_port[i])));
      if (unicast[i])
        post_route(i, 0, 1, 5'h00, 5'h00, 16'(1 << x));
    end
    ring_wait_applied();
    ready_period[x] = period;
    for (int i = 0; i < 16; i++) begin
      started[i] = 0;
      for (int k = 0; k < 16; k++)
        overtaken[i][k] = 0;
      if (multicast[i] || unicast[i]) begin
        source_gap[i] = gap;
        for (int k = 0; k < 40; k++)
          queue_packet(i, 5'h00, length);
      end
    end
    previous = -1;
    reported = 0;
    since = edge_index;
    while (edge_index - since < 200000) begin
      bit all_started;
      wait_cycles(1);
      current = model.lock_source[x];
      if (current >= 0 && current != previous) begin
        started[current]++;
        for (int k = 0; k < 16; k++)
          overtaken[current][k] = 0;
        for (int i = 0; i < 16; i++)
          if ((multicast[i] || unicast[i]) && i != current && started[i] < 40) begin
            overtaken[i][current]++;
            if (overtaken[i][current] == 16 && !reported) begin
              model.fail($sformatf("claim competition on egress %0d: ingress %0d started 16 packets while a header of ingress %0d waited (%0d of its 40 packets started)",
                                   x, current, i, started[i]));
              reported = 1;
            end
          end
      end
      previous = current;
      all_started = 1;
      for (int i = 0; i < 16; i++)
        if ((multicast[i] || unicast[i]) && started[i] < 40)
          all_started = 0;
      if (all_started)
        break;
    end
    $display("claim competition on egress %0d: all packets started after %0d cycles", x, edge_index - since);
    ready_period[x] = 0;
    for (int i = 0; i < 16; i++)
      source_gap[i] = 0;
    quiesce(20000);
  endtask

  // A packet whose beats keep coming never makes its egress port stalled,
  // and one that has moved no beat for 16 cycles does. Ingress 0 holds
  // egress 12 with a packet whose source leaves gap cycles between beats.
  // Ingress 1 then waits at the pointer with a multicast to {12, 13}, and
  // behind it ingress 2 with a multicast to the free {14, 15} and ingress 3
  // with a unicast to the reserved egress 13. Both may start before the slow
  // packet ends only if the pointer has passed ingress 1.
  task automatic check_stall_threshold(int gap, bit stalls);
    int waited;
    post_route(0, 0, 1, 5'h00, 5'h00, 16'h1000);
    post_route(1, 0, 1, 5'h00, 5'h00, 16'h3000);
    post_route(2, 0, 1, 5'h00, 5'h00, 16'hC000);
    post_route(3, 0, 1, 5'h00, 5'h00, 16'h2000);
    ring_wait_applied();
    source_gap[0] = gap;
    queue_packet(0, 5'h00, 14);
    wait_cycles(20);
    queue_packet(1, 5'h00, 1);
    wait_cycles(20);
    queue_packet(2, 5'h00, 1);
    wait_cycles(20);
    queue_packet(3, 5'h00, 1);
    waited = 0;
    while (model.pending_from(0, 12) + send_queue[0].size() > 2 && waited < 14 * (gap + 1) + 100) begin
      wait_cycles(1);
      waited++;
    end
    if (stalls && model.pending_from(2, 14) > 0)
      model.fail($sformatf("stall threshold: egress 12 did not count as stalled with %0d cycles between beats", gap));
    if (!stalls && model.pending_from(2, 14) == 0)
      model.fail($sformatf("stall threshold: egress 12 counted as stalled with a beat every %0d cycles, so the multicast at the pointer was passed", gap + 1));
    if (!stalls && model.pending_from(3, 13) == 0)
      model.fail($sformatf("stall threshold: a unicast took egress 13 while the multicast at the pointer reserved it (a beat every %0d cycles on egress 12)", gap + 1));
    source_gap[0] = 0;
    quiesce(2000);
  endtask

  // A multicast that needs an egress port which drains slowly but steadily
  // starts within a bounded time while unicast packets keep coming for that
  // port. Egress 9 takes a beat on every third edge, ingress 4 to 7 keep
  // 8-beat packets waiting for it, and ingress 11 sends a multicast to
  // {9, 10}. A unicast packet holds egress 9 for about P = 8 x 3 + 8 cycles,
  // so the bound 16 x (P + 2) is 544 cycles.
  task automatic check_slow_consumer();
    longint since;
    int     bound;
    for (int i = 4; i < 8; i++)
      post_route(i, 0, 1, 5'h00, 5'h00, 16'h0200);
    post_route(11, 0, 1, 5'h00, 5'h00, 16'h0600);
    ring_wait_applied();
    ready_period[9] = 3;
    for (int i = 4; i < 8; i++)
      for (int k = 0; k < 40; k++)
        queue_packet(i, 5'h00, 8);
    wait_cycles(200);
    queue_packet(11, 5'h00, 2);
    wait_port_idle(11, 100);
    since = edge_index;
    bound = 16 * (8 * 3 + 8 + 2);
    while (model.pending_from(11, 10) == 2 && edge_index - since <= bound)
      wait_cycles(1);
    if (model.pending_from(11, 10) == 2)
      model.fail($sformatf("slow consumer: the multicast to {9, 10} has waited %0d cycles while egress 9 drains a beat in three",
                           edge_index - since));
    else
      $display("slow consumer: the multicast to {9, 10} started after %0d cycles (bound %0d)", edge_index - since, bound);
    for (int i = 4; i < 8; i++)
      stop_after_packet(i);
    ready_period[9] = 0;
    quiesce(4000);
  endtask

  // A multicast to {x, f} waits while the unicast packets of the sources
  // take egress x in turn, pausing gap cycles before each beat. It starts
  // within 16 x (P + 2) cycles, P being the time that such a packet holds
  // egress x.
  task automatic check_paused_sources(int x, int f, int m, logic [15:0] sources, int gap, int length);
    longint since;
    int     bound;
    for (int i = 0; i < 16; i++)
      if (sources[i])
        post_route(i, 0, 1, 5'h00, 5'h00, 16'(1 << x));
    post_route(m, 0, 1, 5'h00, 5'h00, 16'((1 << x) | (1 << f)));
    ring_wait_applied();
    for (int i = 0; i < 16; i++)
      if (sources[i]) begin
        source_gap[i] = gap;
        for (int k = 0; k < 40; k++)
          queue_packet(i, 5'h00, length);
      end
    wait_cycles(200);
    queue_packet(m, 5'h00, 2);
    wait_port_idle(m, 100);
    since = edge_index;
    bound = 16 * (length * (gap + 1) + 8 + 2);
    while (model.pending_from(m, f) == 2 && edge_index - since <= bound)
      wait_cycles(1);
    if (model.pending_from(m, f) == 2)
      model.fail($sformatf("paused sources: the multicast from ingress %0d to {%0d, %0d} has waited %0d cycles (bound %0d)",
                           m, x, f, edge_index - since, bound));
    else
      $display("paused sources: the multicast from ingress %0d to {%0d, %0d} started after %0d cycles (bound %0d)",
               m, x, f, edge_index - since, bound);
    for (int i = 0; i < 16; i++)
      if (sources[i]) begin
        stop_after_packet(i);
        source_gap[i] = 0;
      end
    quiesce(4000);
  endtask

  // Headers wait behind a packet of 1,100 beats and start once it ends.
  // Packet length has no limit.
  task automatic check_long_wait();
    post_route(0, 0, 1, 5'h00, 5'h00, 16'h0008);
    post_route(1, 0, 1, 5'h00, 5'h00, 16'h0048);
    post_route(2, 0, 1, 5'h00, 5'h00, 16'h0008);
    ring_wait_applied();
    queue_packet(0, 5'h00, 1100);
    wait_cycles(20);
    queue_packet(1, 5'h00, 3);
    queue_packet(2, 5'h00, 3);
    quiesce(4000);
  endtask

  // ==========================================================================
  // Run: random
  // ==========================================================================

  task automatic run_random();
    logic [15:0] circuit_ports;

    // Random modes, circuits and route tables
    circuit_ports = 16'(random_next());
    for (int i = 0; i < 16; i++) begin
      if (!circuit_ports[i]) begin
        post_mode(i, 1);
        for (int e = 0; e < 4; e++)
          post_route(i, e, random_below(8) != 0, 5'(random_next()), 5'(random_next()) | 5'h10,
                     16'(random_next()) & 16'(random_next()));
        if (random_below(2) == 0)
          post_route(i, 15, 1, 5'h00, 5'h00, 16'(1 << random_below(16)));
      end
      traffic_packet[i] = !circuit_ports[i];
      traffic_max_length[i] = 1 + random_below(8);
      traffic_sid[i] = 5'(random_next());
      traffic_sid_span[i] = 1 + random_below(32);
      valid_pct[i] = 30 + random_below(71);
    end
    for (int o = 0; o < 16; o++)
      if (random_below(3) == 0) begin
        int source;
        source = random_below(16);
        if (circuit_ports[source])
          post_circuit(o, 1, source);
      end
    for (int i = 0; i < 16; i++)
      if (random_below(4) == 0) begin
        int bit_a;
        bit_a = random_below(48);
        post_inject(i, bit_a, 1, (bit_a + 1 + random_below(44)) % 46, random_below(3) == 0);
      end
    ring_wait_applied();

    // Traffic with random back-pressure
    for (int o = 0; o < 16; o++)
      ready_pct[o] = 40 + random_below(61);
    for (int i = 0; i < 16; i++)
      traffic_on[i] = 1;
    model.wait_outputs = 16'hFFFF;
    model.wait_bound = 4000;
    model.wait_start = edge_index;
    model.wait_check_on = 1;
    for (int phase = 0; phase < 4; phase++) begin
      wait_cycles(600);
      for (int o = 0; o < 16; o++)
        ready_pct[o] = (random_below(6) == 0) ? 5 : 40 + random_below(61);
    end
    stop_traffic();
    all_ready();
    for (int i = 0; i < 16; i++)
      if (model.mode_cfg[i] || model.circuit_dest(i) != 0)
        wait_port_idle(i, 4000);
    drain(4000);
    model.wait_check_on = 0;

    // Circuit ports that no egress port selects are given their own
    for (int i = 0; i < 16; i++)
      if (!model.mode_cfg[i] && model.circuit_dest(i) == 0)
        post_circuit(i, 1, i);
    ring_wait_applied();
    quiesce(2000);
    for (int i = 0; i < 16; i++)
      post_port_reads(i, 1);
    ring_settle();
  endtask

  // ==========================================================================
  // Register, counter and route-table sweeps
  // ==========================================================================

  function automatic logic [15:0] rotate_left(logic [15:0] value, int shift);
    logic [31:0] doubled;
    doubled = {value, value} << (shift % 16);
    return doubled[31:16];
  endfunction

  // One, two or six egress ports, distinct within a port. The probe ports
  // take the complement, so that their read-back sees nearly every DEST bit
  // set, while the reset read-back sees them all clear.
  function automatic logic [15:0] route_dest(int port, int entry);
    int          shift;
    logic [15:0] dest;
    shift = (port + entry) % 16;
    if (entry < 16)
      dest = rotate_left(16'h0001, shift);
    else if (entry < 24)
      dest = rotate_left(16'h0081, shift);
    else
      dest = rotate_left(16'h0C31, shift);
    return is_probe_port(port) ? ~dest : dest;
  endfunction

  // Counter kinds in the model's order
  function automatic void post_counter(int kind, int port, bit write, logic [31:0] data);
    int          hop;
    logic [15:0] address;
    hop = port_hop(port);
    address = port_address(port, 8'h10 + 8'(4 * kind));
    if (kind == ssw_ref_model::CNT_CORE_DISCARDS || kind == ssw_ref_model::CNT_DRAIN) begin
      hop = HOP_CORE;
      address = ((kind == ssw_ref_model::CNT_DRAIN) ? 16'h0240 : 16'h0200) + 16'(4 * port);
    end else if (kind == ssw_ref_model::CNT_EGRESS) begin
      hop = HOP_EXIT;
      address = 16'h0100 + 16'(4 * port);
    end
    if (write)
      post_write(hop, address, data);
    else
      post_read(hop, address, 1);
  endfunction

  // A write that lands on another port leaves its own port at the old
  // value. The unused bits are written as 1 and must read as 0.
  task automatic check_port_registers();
    for (int p = 0; p < 16; p++) begin
      post_write(port_hop(p), port_address(p, 8'h00), {31'h7FFF_FFFF, p[0]});
      post_write(port_hop(p), port_address(p, 8'h08),
                 {17'h1_FFFF, p[0], 6'(4 * p + 1), 1'b1, !p[0], 6'(63 - 3 * p)});
    end
    for (int p = 0; p < 16; p++) begin
      post_read(port_hop(p), port_address(p, 8'h00), 1);
      post_read(port_hop(p), port_address(p, 8'h08), 1);
    end
    ring_settle();
  endtask

  // Circuit beats wait while no egress port selects them, and packet mode
  // drains them
  task automatic hold_and_drain(bit after_reset);
    // Registers already at these values, as after the resets of
    // main_reset, are not written again
    if (!after_reset) begin
      for (int o = 0; o < 16; o++)
        if (model.circuit[o] != 0)
          post_circuit(o, 0, 0);
      for (int p = 0; p < 16; p++)
        if (model.mode_cfg[p])
          post_mode(p, 0);
      ring_wait_applied();
    end
    for (int p = 0; p < 16; p++)
      queue_stream(p, 3);
    wait_all_idle(500);
    wait_cycles(40);
    if (after_reset) begin
      for (int p = 0; p < 16; p++)
        post_counter(ssw_ref_model::CNT_DRAIN, p, 0, 0);
      ring_settle();
    end
    for (int p = 0; p < 16; p++)
      post_mode(p, 1);
    ring_wait_applied();
    wait_cycles(40);
    if (after_reset) begin
      for (int p = 0; p < 16; p++)
        post_counter(ssw_ref_model::CNT_DRAIN, p, 0, 0);
      ring_settle();
    end
  endtask

  // Every counter of every port above zero
  task automatic exercise_counters();
    hold_and_drain(0);

    // Route misses, a corrected and a double error, with empty tables
    for (int p = 0; p < 16; p++)
      queue_packet(p, 5'(p), 2);
    wait_all_idle(500);
    for (int p = 0; p < 16; p++)
      post_inject(p, (5 * p) % 46, 1, 0, 0);
    ring_wait_applied();
    for (int p = 0; p < 16; p++)
      queue_packet(p, 5'(p), 1);
    wait_all_idle(500);
    for (int p = 0; p < 16; p++)
      post_inject(p, (5 * p + 1) % 46, 1, (5 * p + 20) % 46, 1);
    ring_wait_applied();
    for (int p = 0; p < 16; p++) begin
      queue_packet(p, 5'(p), 2);
      queue_packet(p, 5'(p), 1);
    end
    wait_all_idle(500);

    // Core discards while every egress port is a circuit, then egress beats
    for (int p = 0; p < 16; p++)
      post_route(p, 0, 1, 5'h00, 5'h00, 16'(1 << ((p + 5) % 16)));
    for (int o = 0; o < 16; o++)
      post_circuit(o, 1, o);
    ring_wait_applied();
    for (int p = 0; p < 16; p++)
      queue_packet(p, 5'(p), 2);
    wait_all_idle(500);
    wait_cycles(40);
    for (int o = 0; o < 16; o++)
      post_circuit(o, 0, 0);
    ring_wait_applied();
    for (int p = 0; p < 16; p++)
      queue_packet(p, 5'(p), 2);
    quiesce(2000);
    for (int p = 0; p < 16; p++)
      for (int kind = 0; kind < 8; kind++)
        if (model.counter[kind][p] == 0)
          model.fail($sformatf("counter %0d of port %0d was not exercised", kind, p));
  endtask

  // Half the counters cleared by a write, the other half by a main reset
  task automatic check_counters();
    exercise_counters();
    for (int p = 0; p < 16; p++)
      for (int kind = 0; kind < 8; kind++)
        if ((p + kind) % 2 == 0)
          post_counter(kind, p, 1, 32'(p * 8 + kind));
    for (int p = 0; p < 16; p++)
      for (int kind = 0; kind < 8; kind++)
        post_counter(kind, p, 0, 0);
    ring_settle();

    main_reset(10);
    for (int p = 0; p < 16; p++)
      for (int kind = 0; kind < 8; kind++)
        if ((p + kind) % 2 == 1)
          post_counter(kind, p, 0, 0);
    ring_settle();

    // No PORT_CTRL write here, so the ports keep the mode that reset gave
    hold_and_drain(1);
  endtask

  // Stream IDs that reach the lone-mask entries 23 to 31 of a port
  function automatic bit mask_entry_sid(logic [4:0] base, logic [4:0] sid);
    for (int b = 0; b < 5; b++)
      if (sid == (base ^ 5'(1 << b)) || (b < 4 && sid == (base ^ 5'(1 << b) ^ 5'h10)))
        return 1;
    return 0;
  endfunction

  // Entries 0 to 22 match one ID exactly. Entries 23 to 27 clear one mask
  // bit around the port's base ID, and 28 to 31 set one, so that every
  // entry is the lowest match of exactly one stream ID.
  function automatic int sweep_entry(int port, logic [4:0] sid);
    logic [4:0] base;
    int         entry;
    base = 5'(7 * port + 3);
    for (int b = 0; b < 5; b++)
      if (sid == (base ^ 5'(1 << b)))
        return 23 + b;
    for (int b = 0; b < 4; b++)
      if (sid == (base ^ 5'(1 << b) ^ 5'h10))
        return 28 + b;
    entry = 0;
    for (int lower = 0; lower < int'(sid); lower++)
      if (!mask_entry_sid(base, 5'(lower)))
        entry++;
    return entry;
  endfunction

  // The entries that stream IDs 0 to 11 reach carry the destinations of the
  // reservation checks, which follow the sweep
  function automatic logic [15:0] sweep_dest(int port, logic [4:0] sid);
    if (sid < 12)
      return reservation_dest(port, int'(sid));
    return route_dest(port, sweep_entry(port, sid));
  endfunction

  task automatic check_route_tables();
    for (int p = 0; p < 16; p++) begin
      logic [4:0] base;
      base = 5'(7 * p + 3);
      post_mode(p, 1);
      for (int sid = 0; sid < 32; sid++)
        if (!mask_entry_sid(base, 5'(sid)))
          post_route(p, sweep_entry(p, 5'(sid)), 1, 5'(sid), 5'h1F, sweep_dest(p, 5'(sid)));
      for (int b = 0; b < 5; b++)
        post_route(p, 23 + b, 1, base, 5'h1F ^ 5'(1 << b), sweep_dest(p, base ^ 5'(1 << b)));
      for (int b = 0; b < 4; b++)
        post_route(p, 28 + b, 1, ~base, 5'(1 << b), sweep_dest(p, base ^ 5'(1 << b) ^ 5'h10));
    end
    ring_wait_applied();
    post_entry_reads(1);
    for (int p = 0; p < 16; p++)
      if (!is_probe_port(p))
        for (int k = 0; k < 2; k++)
          post_read(port_hop(p), port_address(p, 8'h80 + 8'(4 * ((p + 16 * k) % ENTRIES))), 1);
    for (int p = 0; p < 16; p++)
      for (int k = 0; k < 32; k++)
        queue_packet(p, 5'((k + 3 * p) % 32), 1 + k % 3);
    quiesce(4000);
  endtask

  // Each input in turn holds the pointer with a multicast to two egress
  // ports of one group of four, one of them busy. The group moves on every
  // four inputs, so every egress port is reserved once. Unicast headers to
  // free egress ports must start at once, and one to the reserved port must
  // wait for the multicast.
  function automatic int busy_port(int waiter);
    return 4 * (waiter / 4) + (waiter + 1) % 4;
  endfunction

  function automatic int reserved_port(int waiter);
    return 4 * (waiter / 4) + (waiter + 2) % 4;
  endfunction

  // Twelve targets outside the group, ports 12 apart sharing one
  function automatic int free_target(int port, int group);
    int slot;
    slot = port % 12;
    return (slot < 4 * group) ? slot : slot + 4;
  endfunction

  // Stream IDs 0 to 3 free targets of each group, 4 the waiter's multicast,
  // 5 the busy port and 6 the reserved port. IDs 8 to 11 serve
  // check_waiting_multicasts.
  function automatic logic [15:0] reservation_dest(int port, int sid);
    case (sid)
      0, 1, 2, 3: return 16'(1 << free_target(port, sid));
      4:          return 16'(1 << busy_port(port)) | 16'(1 << reserved_port(port));
      5:          return 16'(1 << busy_port((port + 11) % 16));
      6:          return 16'(1 << reserved_port((port + 7) % 16));
      8:          return 16'h0002;
      9:          return 16'h0006;
      10:         return 16'h0003;
      11:         return 16'h0001;
      default:    return 16'h0080;
    endcase
  endfunction

  task automatic check_reservations();
    int          free_wait;
    int          group;
    int          holder;
    int          blocked;
    int          waited;
    logic [15:0] used;
    bit          sent [16];

    // Reference wait with every egress port idle
    model.max_header_wait = 0;
    for (int p = 0; p < 12; p++)
      queue_packet(p, 5'h01, 1);
    quiesce(500);
    free_wait = model.max_header_wait;

    for (int waiter = 0; waiter < 16; waiter++) begin
      group = waiter / 4;
      holder = (waiter + 5) % 16;
      blocked = (waiter + 9) % 16;
      queue_packet(holder, 5'h05, 80);
      wait_cycles(20);
      queue_packet(waiter, 5'h04, 2);
      wait_cycles(20);
      model.max_header_wait = 0;
      used = 0;
      for (int p = 0; p < 16; p++) begin
        sent[p] = 0;
        if (p != holder && p != waiter && p != blocked && !used[free_target(p, group)]) begin
          used[free_target(p, group)] = 1;
          sent[p] = 1;
          queue_packet(p, 5'(group), 1);
        end
      end
      queue_packet(blocked, 5'h06, 1);
      wait_cycles(free_wait + 20);

      if (model.pending_from(waiter, reserved_port(waiter)) == 0)
        model.fail($sformatf("multicast of ingress %0d left while egress %0d was held", waiter,
                             busy_port(waiter)));
      for (int p = 0; p < 16; p++)
        if (sent[p] && model.pending_from(p, free_target(p, group)) > 0)
          model.fail($sformatf("unicast from ingress %0d to free egress %0d waited beside the multicast of ingress %0d",
                               p, free_target(p, group), waiter));
      if (model.max_header_wait > free_wait)
        model.fail($sformatf("unicast headers waited %0d cycles beside the multicast of ingress %0d, %0d when alone",
                             model.max_header_wait, waiter, free_wait));

      // The reserved port carries the multicast first
      waited = 0;
      while (model.pending_from(waiter, reserved_port(waiter)) > 0 && waited < 300) begin
        if (model.pending_from(blocked, reserved_port(waiter)) == 0) begin
          model.fail($sformatf("unicast from ingress %0d took egress %0d reserved by ingress %0d",
                               blocked, reserved_port(waiter), waiter));
          break;
        end
        wait_cycles(1);
        waited++;
      end
      quiesce(500);
    end
    $display("reservations: unicast headers started within %0d cycles beside every held multicast", free_wait);
    check_waiting_multicasts(free_wait);
  endtask

  // A multicast header away from the pointer holds no egress port. Egress 1
  // is busy and the header at the pointer waits for egress 1 and 2, while
  // the other inputs but one wait with multicasts to egress 0 and 1. A
  // unicast header to egress 0 must start at once.
  task automatic check_waiting_multicasts(int free_wait);
    for (int round = 0; round < 2; round++) begin
      int holder;
      int waiter;
      int sender;
      holder = 13 * (1 - round);
      waiter = holder + 1;
      sender = holder + 2;
      queue_packet(holder, 5'h08, 80);
      wait_cycles(20);
      queue_packet(waiter, 5'h09, 2);
      wait_cycles(20);
      for (int p = 0; p < 16; p++)
        if (p != holder && p != waiter && p != sender)
          queue_packet(p, 5'h0A, 2);
      wait_cycles(20);
      model.max_header_wait = 0;
      queue_packet(sender, 5'h0B, 1);
      wait_cycles(free_wait + 20);
      if (model.pending_from(sender, 0) > 0 || model.max_header_wait > free_wait)
        model.fail($sformatf("unicast from ingress %0d to egress 0 waited beside multicasts away from the pointer",
                             sender));
      for (int p = 0; p < 16; p++)
        if (p != holder && p != waiter && p != sender && model.pending_from(p, 0) == 0)
          model.fail($sformatf("multicast of ingress %0d left while egress 1 was held", p));
      quiesce(2000);
    end
  endtask

  // Ports back from packet mode: circuit beats reach their circuit outputs alone
  task automatic check_circuits_after_packets();
    for (int p = 0; p < 16; p++)
      post_mode(p, 0);
    for (int o = 0; o < 16; o++)
      post_circuit(o, 1, (5 * o + 3) % 16);
    ring_settle();
    for (int p = 0; p < 16; p++)
      queue_stream(p, 12);
    quiesce(2000);
  endtask

  // Both domains on scan_clk, then back to the functional clocks
  task automatic check_test_mode();

    clocks_stopped = 1;
    #20ns;
    @(negedge scan_clk);
    test_mode = 1;
    wait_cycles(4);
    for (int p = 0; p < 16; p++)
      queue_stream(p, 6);
    quiesce(500);

    // Register accesses need the main clock at its own rate, so only frames
    // for the switches beyond this one are sent on the scan clock
    void'(ring_post(8, 8'h02, 16'h0004, 32'h5C4E_0001, ST_NONE, 1));
    void'(ring_post(9, 8'h01, 16'h0000, 32'h0, ST_NONE, 1));
    void'(ring_post(11, 8'h02, 16'h003C, 32'h0000_0013, ST_NONE, 1));
    void'(ring_post(14, 8'h01, 16'h0104, 32'h0, ST_NONE, 1));
    ring_settle();
    queue_stream(3, 4);
    queue_stream(7, 4);
    quiesce(500);

    @(negedge scan_clk);
    test_mode = 0;
    clocks_stopped = 0;
    reset_request = 1;
    ring_reset(12);
    reset_request = 0;
    wait_ring_reset_over();
    wait_cycles(20);
    ring.realign();
    for (int o = 0; o < 16; o++)
      post_circuit(o, 1, 15 - o);
    post_read(HOP_ROOT, 16'h0004, 1);
    ring_settle();
    for (int p = 0; p < 16; p++)
      queue_stream(p, 10);
    quiesce(1000);
  endtask

  // ==========================================================================
  // Run: test_mode
  // ==========================================================================

  task automatic run_test_mode();
    for (int o = 0; o < 16; o++)
      post_circuit(o, 1, (o < 8) ? o : o - 8);
    ring_settle();
    queue_stream(2, 10);
    quiesce(1000);
    check_test_mode();
  endtask

  // ==========================================================================
  // Run: counters
  // ==========================================================================

  // Counters are 16 bits wide and stop at 0xFFFF (Interface Specification,
  // section 8). Ingress 13 has no egress port selecting it and its route
  // table is empty. It takes one-beat traffic without a pause while its mode
  // changes from circuit to packet and back on every frame of the ring: the
  // circuit beats that fill its buffers are drained at each change to packet
  // mode (section 5.5) and the beats taken in packet mode miss the route
  // table. Ingress 6 streams to egress 9 in circuit mode and ingress 10
  // sends one-beat packets to DEST 0. The reference model does not follow
  // ingress 13, whose beats leave no egress port; the run reads the counters
  // below after every batch of mode changes. Each must never fall, must read
  // 0xFFFF within the bound, and must stay there while events go on.
  //
  // About 45 beats drain at each change, so DRAIN_BEATS needs some 1,500
  // changes and 190,000 cycles: more than the runs of the sign-off bench may
  // take together. This run stands outside their list.
  localparam int CNT_RUN_PORT    = 13;
  localparam int CNT_RUN_STREAM  = 6;
  localparam int CNT_RUN_EGRESS  = 9;
  localparam int CNT_RUN_DISCARD = 10;
  localparam int CNT_RUN_ROUNDS  = 32;
  localparam int CNT_RUN_BATCHES = 90;

  task automatic run_counters();
    int          hop       [6];
    logic [15:0] address   [6];
    string       name      [6];
    bit          must_stop [6];
    logic [31:0] previous  [6];
    int          index     [6];
    int          batch;
    int          after_stop;
    bit          all_stopped;
    logic [31:0] value;

    hop[0] = port_hop(CNT_RUN_PORT);  address[0] = port_address(CNT_RUN_PORT, 8'h10);
    name[0] = "BEATS_IN[13]";         must_stop[0] = 1;
    hop[1] = port_hop(CNT_RUN_PORT);  address[1] = port_address(CNT_RUN_PORT, 8'h1C);
    name[1] = "ROUTE_MISS[13]";       must_stop[1] = 0;
    hop[2] = port_hop(CNT_RUN_PORT);  address[2] = port_address(CNT_RUN_PORT, 8'h20);
    name[2] = "DISCARD_BEATS[13]";    must_stop[2] = 0;
    hop[3] = HOP_CORE;                address[3] = 16'h0240 + 16'(4 * CNT_RUN_PORT);
    name[3] = "DRAIN_BEATS[13]";      must_stop[3] = 1;
    hop[4] = HOP_CORE;                address[4] = 16'h0200 + 16'(4 * CNT_RUN_DISCARD);
    name[4] = "CORE_DISCARDS[10]";    must_stop[4] = 1;
    hop[5] = HOP_EXIT;                address[5] = 16'h0100 + 16'(4 * CNT_RUN_EGRESS);
    name[5] = "EGRESS_BEATS[9]";      must_stop[5] = 1;
    for (int c = 0; c < 6; c++)
      previous[c] = 0;

    post_circuit(CNT_RUN_EGRESS, 1, CNT_RUN_STREAM);
    post_route(CNT_RUN_DISCARD, 0, 1, 5'h00, 5'h00, 16'h0000);
    post_mode(CNT_RUN_DISCARD, 1);
    ring_settle();

    traffic_packet[CNT_RUN_STREAM] = 0;
    traffic_on[CNT_RUN_STREAM] = 1;
    traffic_packet[CNT_RUN_DISCARD] = 1;
    traffic_max_length[CNT_RUN_DISCARD] = 1;
    traffic_on[CNT_RUN_DISCARD] = 1;
    model_skip[CNT_RUN_PORT] = 1;
    traffic_packet[CNT_RUN_PORT] = 1;
    traffic_max_length[CNT_RUN_PORT] = 1;
    traffic_on[CNT_RUN_PORT] = 1;

    after_stop = 0;
    for (batch = 0; batch < CNT_RUN_BATCHES && after_stop < 2; batch++) begin
      for (int k = 0; k < CNT_RUN_ROUNDS; k++) begin
        post_mode(CNT_RUN_PORT, 1);
        post_mode(CNT_RUN_PORT, 0);
      end
      for (int c = 0; c < 6; c++)
        index[c] = ring_post(hop[c], 8'h01, address[c], 0, ST_AUTO, 0);
      ring_settle();
      all_stopped = 1;
      for (int c = 0; c < 6; c++) begin
        value = read_data.exists(index[c]) ? read_data[index[c]] : 32'hDEAD_BEEF;
        if (value > 32'h0000_FFFF)
          model.fail($sformatf("%s read %08h, wider than 16 bits", name[c], value));
        else if (value < previous[c])
          model.fail($sformatf("%s fell from %04h to %04h without a clear", name[c], previous[c], value));
        else if (previous[c] == 32'h0000_FFFF && value != 32'h0000_FFFF)
          model.fail($sformatf("%s left 0xFFFF (%04h)", name[c], value));
        previous[c] = value;
        if (must_stop[c] && value != 32'h0000_FFFF)
          all_stopped = 0;
      end
      if (batch % 8 == 0)
        $display("counters batch %0d: BEATS_IN %04h ROUTE_MISS %04h DISCARD_BEATS %04h DRAIN_BEATS %04h CORE_DISCARDS %04h EGRESS_BEATS %04h",
                 batch, previous[0], previous[1], previous[2], previous[3], previous[4], previous[5]);
      if (all_stopped)
        after_stop++;
    end
    if (after_stop < 2)
      for (int c = 0; c < 6; c++)
        if (must_stop[c] && previous[c] != 32'h0000_FFFF)
          model.fail($sformatf("%s at %04h after %0d mode changes, expected to stop at 0xFFFF",
                               name[c], previous[c], 2 * CNT_RUN_ROUNDS * batch));
    $display("counters: %0d mode changes of ingress %0d in %0d batches", 2 * CNT_RUN_ROUNDS * batch,
             CNT_RUN_PORT, batch);

    // A write of any value clears a stopped counter. Packet mode drains
    // what is left, and the count stays 0 from then on.
    post_mode(CNT_RUN_PORT, 1);
    ring_settle();
    wait_cycles(200);
    post_write(hop[3], address[3], 32'h0000_5A5A);
    ring_settle();
    wait_cycles(50);
    index[3] = ring_post(hop[3], 8'h01, address[3], 0, ST_AUTO, 0);
    ring_settle();
    value = read_data.exists(index[3]) ? read_data[index[3]] : 32'hDEAD_BEEF;
    if (value != 0)
      model.fail($sformatf("%s read %08h after its clear", name[3], value));
    stop_traffic();
  endtask

  // ==========================================================================
  // Run control
  // ==========================================================================

  task automatic finish_run();
    int total;
    stop_traffic();
    all_ready();
    for (int i = 0; i < 16; i++) begin
      paused[i] = 0;
      source_gap[i] = 0;
      ready_period[i] = 0;
    end
    wait_all_idle(4000);
    drain(4000);
    ring_settle();
    total = model.errors + ring.errors;
    $display("run %s: %0d beats in, %0d beats out, %0d main resets, %0d ring resets, %0d mismatches",
             test_name, sum_counter(ssw_ref_model::CNT_BEATS_IN), model.egress_total, reset_count, ring.reset_count, total);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  function automatic int sum_counter(int kind);
    int total;
    total = 0;
    for (int i = 0; i < 16; i++)
      total += model.counter[kind][i];
    return total;
  endfunction

  initial begin
    longint watchdog_ns;

    model = new();
    test_name = "workload";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101);
    if (random_state == 0)
      random_state = 1;

    rst_n = 0;
    ring_rst_n = 0;
    reset_request = 1;
    test_mode = 0;
    scan_en = 0;
    scan_in = 0;
    s_axis_tvalid = 0;
    s_axis_tdata = 0;
    s_axis_tlast = 0;
    m_axis_tready = 0;
    edge_index = 0;
    reset_low_run = 0;
    reset_high_run = 0;
    reset_acting = 0;
    reset_end_edge = 0;
    reset_count = 0;
    checks_on = 0;
    hold_waiting = 0;
    for (int i = 0; i < 16; i++) begin
      accepted_last[i] = 0;
      paused[i] = 0;
      model_skip[i] = 0;
      valid_pct[i] = 100;
      ready_pct[i] = 100;
      ready_period[i] = 0;
      source_gap[i] = 0;
      gap_left[i] = 0;
      sequence_number[i] = 0;
      traffic_on[i] = 0;
      traffic_packet[i] = 0;
      traffic_max_length[i] = 8;
      traffic_sid[i] = 0;
      traffic_sid_span[i] = 1;
      first_accept_edge[i] = 0;
    end
    watch_clear();

    scan_clock_on = (test_name == "test_mode");

    case (test_name)
      "workload":    watchdog_ns = 30_000;
      "latency":     watchdog_ns = 30_000;
      "ring":        watchdog_ns = 80_000;
      "main_reset":  watchdog_ns = 120_000;
      "ring_reset":  watchdog_ns = 120_000;
      "counters":    watchdog_ns = 600_000;
      default:       watchdog_ns = 90_000;
    endcase
    fork
      begin
        #(watchdog_ns * 1ns);
        $display("MISMATCH watchdog: run %s still going after %0d ns", test_name, watchdog_ns);
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    // Both resets together at the start
    repeat (12) @(posedge bench_ring_clk);
    reset_request = 0;
    #1;
    ring_rst_n = 1;
    wait_ring_reset_over();
    wait_cycles(20);
    checks_on = 1;
    ring.monitor_on = 1;
    ring.realign();
    wait_cycles(10);

    case (test_name)
      "workload":    run_workload();
      "latency":     run_latency();
      "packets":     run_packets();
      "ecc":         run_ecc();
      "main_reset":  run_main_reset();
      "ring_reset":  run_ring_reset();
      "ring":        run_ring();
      "reconfig":    run_reconfig();
      "arbitration": run_arbitration();
      "random":      run_random();
      "test_mode":   run_test_mode();
      "counters":    run_counters();
      default:       model.fail($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

endmodule
