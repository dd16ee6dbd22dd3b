// ============================================================================
// ssw_core_tb.sv : directed claims testbench of the switch core
// ============================================================================

`timescale 1ns/1ps

module ssw_core_tb;

  import ssw_pkg::*;

  // ==========================================================================
  // Clocks and ports
  // ==========================================================================

  real                        period_ns;
  logic                       clk;
  logic                       ring_clk;
  logic                       rst_n;
  logic                       ring_rst_n;

  logic [PORTS-1:0]           ing_valid;
  logic [PORTS*DATA_BITS-1:0] ing_data;
  logic [PORTS-1:0]           ing_last;
  logic [PORTS-1:0]           ing_header;
  logic [PORTS*PORTS-1:0]     ing_dest;
  logic [PORTS-1:0]           ing_packet_mode;
  logic [PORTS-1:0]           ing_credit;
  logic [PORTS-1:0]           egr_valid;
  logic [PORTS*DATA_BITS-1:0] egr_data;
  logic [PORTS-1:0]           egr_last;
  logic [PORTS-1:0]           egr_credit;
  logic [7:0]                 ring_in_data;
  logic                       ring_in_frame;
  logic [7:0]                 ring_out_data;
  logic                       ring_out_frame;
  logic                       scan_en;
  logic                       test_mode;
  logic [CORE_CHAINS-1:0]     scan_in;
  logic [CORE_CHAINS-1:0]     scan_out;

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

  ssw_core dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ing_valid       (ing_valid),
    .ing_data        (ing_data),
    .ing_last        (ing_last),
    .ing_header      (ing_header),
    .ing_dest        (ing_dest),
    .ing_packet_mode (ing_packet_mode),
    .ing_credit      (ing_credit),
    .egr_valid       (egr_valid),
    .egr_data        (egr_data),
    .egr_last        (egr_last),
    .egr_credit      (egr_credit),
    .ring_in_data    (ring_in_data),
    .ring_in_frame   (ring_in_frame),
    .ring_out_data   (ring_out_data),
    .ring_out_frame  (ring_out_frame),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  // Beat data: ingress port in bits 31:28, the packet's number at that port
  // in 27:16, the beat's index in 15:8 and the packet length in 7:0
  typedef struct packed {
    logic             header;
    logic             last;
    logic [PORTS-1:0] dest;
    logic [31:0]      data;
  } beat_t;

  typedef struct packed {
    logic        last;
    logic [31:0] data;
  } egress_beat_t;

  // One packet as it left an egress port
  typedef struct packed {
    int     ingress;
    int     number;
    longint start;
    longint finish;
  } record_t;

  localparam int PRINT_LIMIT = 20;

  // Slice models. A source with an allowance of n sends n more beats and
  // then pauses, and -1 lets it send freely.
  beat_t        send_queue      [PORTS][$];
  int           credits         [PORTS];
  int           number_next     [PORTS];
  int           allowance       [PORTS];
  bit           streaming       [PORTS];
  int           beats_sent;

  // Packets by ingress port and number
  int           packet_length   [int];
  longint       packet_sent     [int];
  longint       beat_cycle      [int];
  int           expected        [PORTS][PORTS][$];

  // Egress models. A consumer period of 0 stops the consumer, n takes a
  // beat on every n-th cycle.
  egress_beat_t egress_queue    [PORTS][$];
  int           consumer_period [PORTS];
  bit           credit_due      [PORTS];
  bit           packet_open     [PORTS];
  int           open_ingress    [PORTS];
  int           open_number     [PORTS];
  int           open_beat       [PORTS];
  record_t      port_log        [PORTS][$];
  longint       last_beat       [PORTS];
  int           beats_out;

  longint       cycle;
  int           errors;
  logic [31:0]  random_state;
  int           seed;
  string        test_name;

  function automatic void fail(string message);
    errors++;
    if (errors <= PRINT_LIMIT)
      $display("MISMATCH t=%0t cycle=%0d %s", $time, cycle, message);
    if (errors == PRINT_LIMIT + 1)
      $display("MISMATCH further mismatches not printed");
  endfunction

  // ==========================================================================
  // Random numbers, the same in every simulator
  // ==========================================================================

  function automatic logic [31:0] random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_next() % (high - low + 1));
  endfunction

  // ==========================================================================
  // Packets
  // ==========================================================================

  function automatic int packet_key(int ingress, int number);
    return ingress * 4096 + number;
  endfunction

  function automatic string packet_name(int ingress, int number);
    return $sformatf("%0d.%0d", ingress, number);
  endfunction

  function automatic int send_packet(int ingress, logic [PORTS-1:0] dest, int length);
    int    number;
    beat_t beat;
    number = number_next[ingress]++;
    packet_length[packet_key(ingress, number)] = length;
    for (int o = 0; o < PORTS; o++)
      if (dest[o])
        expected[ingress][o].push_back(number);
    for (int k = 0; k < length; k++) begin
      beat.header = (k == 0);
      beat.last   = (k == length - 1);
      beat.dest   = (k == 0) ? dest : '0;
      beat.data   = {4'(ingress), 12'(number), 8'(k), 8'(length)};
      send_queue[ingress].push_back(beat);
    end
    return number;
  endfunction

  // A 16-beat packet whose source pauses after its header. The source must
  // have nothing else queued.
  function automatic int hold_packet(int ingress, int port);
    allowance[ingress] = 1;
    return send_packet(ingress, port_bit(port), 16);
  endfunction

  // Back-to-back 2-beat unicast packets while streaming[ingress] is set
  task automatic stream(int ingress, int port);
    while (streaming[ingress]) begin
      if (send_queue[ingress].size() < 4)
        void'(send_packet(ingress, port_bit(port), 2));
      @(posedge clk);
    end
  endtask

  function automatic string key_name(int key);
    if (key < 0)
      return "no packet";
    return packet_name(key / 4096, key % 4096);
  endfunction

  function automatic logic [PORTS-1:0] port_bit(int port);
    return PORTS'(1) << (port % PORTS);
  endfunction

  function automatic int find_record(int port, int ingress, int number);
    for (int k = 0; k < port_log[port].size(); k++)
      if (port_log[port][k].ingress == ingress && port_log[port][k].number == number)
        return k;
    return -1;
  endfunction

  // ==========================================================================
  // Slice and egress models
  // ==========================================================================

  // Everything runs on the falling edge. The outputs of the core then hold
  // what the last rising edge loaded, and the inputs set here are sampled
  // at the next one.
  always @(negedge clk) begin
    if (rst_n) begin
      cycle++;

      // Credits to the slices
      for (int i = 0; i < PORTS; i++) begin
        if (ing_credit[i]) begin
          credits[i]++;
          if (credits[i] > CORE_IN_DEPTH)
            fail($sformatf("ingress %0d: %0d credits, more than the %0d beats it may send", i, credits[i], CORE_IN_DEPTH));
        end
      end

      // Beats into the egress buffers
      for (int o = 0; o < PORTS; o++) begin
        egr_credit[o] = credit_due[o];
        credit_due[o] = 0;
        if (egr_valid[o])
          egress_beat(o, egr_data[o*DATA_BITS +: DATA_BITS], egr_last[o]);
      end

      // Consumers
      for (int o = 0; o < PORTS; o++) begin
        if (consumer_period[o] > 0 && egress_queue[o].size() > 0 && cycle % longint'(consumer_period[o]) == 0) begin
          void'(egress_queue[o].pop_front());
          credit_due[o] = 1;
        end
      end

      // Beats to the core, each with a credit
      for (int i = 0; i < PORTS; i++) begin
        if (send_queue[i].size() > 0 && credits[i] > 0 && allowance[i] != 0) begin
          beat_t beat;
          beat = send_queue[i].pop_front();
          credits[i]--;
          if (allowance[i] > 0)
            allowance[i]--;
          beats_sent++;
          ing_valid[i]                       = 1;
          ing_data[i*DATA_BITS +: DATA_BITS] = beat.data;
          ing_last[i]                        = beat.last;
          ing_header[i]                      = beat.header;
          ing_dest[i*PORTS +: PORTS]         = beat.dest;
          if (beat.header)
            packet_sent[packet_key(i, int'(beat.data[27:16]))] = cycle;
        end
        else begin
          ing_valid[i]               = 0;
          ing_last[i]                = 0;
          ing_header[i]              = 0;
          ing_dest[i*PORTS +: PORTS] = '0;
        end
      end
    end
  end

  // A packet holds its port from header to TLAST, its beats come in order,
  // and a multicast beat leaves all its ports in one cycle
  function automatic void egress_beat(int o, logic [31:0] data, logic last);
    int           ingress;
    int           number;
    int           beat;
    int           length;
    int           key;
    egress_beat_t entry;
    record_t      record;

    ingress = int'(data[31:28]);
    number  = int'(data[27:16]);
    beat    = int'(data[15:8]);
    length  = int'(data[7:0]);
    key     = packet_key(ingress, number);
    beats_out++;
    last_beat[o] = cycle;

    entry.last = last;
    entry.data = data;
    egress_queue[o].push_back(entry);
    if (egress_queue[o].size() > EGRESS_DEPTH)
      fail($sformatf("egress %0d: beat %0d of %s sent with %0d beats already held, above its %0d credits",
                     o, beat, packet_name(ingress, number), EGRESS_DEPTH, EGRESS_DEPTH));

    if (!packet_length.exists(key) || packet_length[key] != length) begin
      fail($sformatf("egress %0d: beat %08h belongs to no packet sent", o, data));
      return;
    end

    if (!packet_open[o]) begin
      if (beat != 0)
        fail($sformatf("egress %0d: beat %0d of %s arrived with no header", o, beat, packet_name(ingress, number)));
      else if (expected[ingress][o].size() == 0)
        fail($sformatf("egress %0d: packet %s was not sent to this port", o, packet_name(ingress, number)));
      else if (expected[ingress][o][0] != number)
        fail($sformatf("egress %0d: packet %s arrived where %s was due from ingress %0d",
                       o, packet_name(ingress, number), packet_name(ingress, expected[ingress][o][0]), ingress));
      else
        void'(expected[ingress][o].pop_front());
      packet_open[o]  = 1;
      open_ingress[o] = ingress;
      open_number[o]  = number;
      open_beat[o]    = beat;
      record.ingress  = ingress;
      record.number   = number;
      record.start    = cycle;
      record.finish   = -1;
      port_log[o].push_back(record);
    end
    else begin
      if (ingress != open_ingress[o] || number != open_number[o] || beat != open_beat[o] + 1)
        fail($sformatf("egress %0d: beat %0d of %s inside packet %s after its beat %0d",
                       o, beat, packet_name(ingress, number),
                       packet_name(open_ingress[o], open_number[o]), open_beat[o]));
      open_beat[o] = beat;
    end

    if (last != (beat == length - 1))
      fail($sformatf("egress %0d: TLAST %0b on beat %0d of %s, %0d beats long", o, last, beat, packet_name(ingress, number), length));
    if (last) begin
      packet_open[o] = 0;
      port_log[o][port_log[o].size() - 1].finish = cycle;
    end

    key = key * 256 + beat;
    if (!beat_cycle.exists(key))
      beat_cycle[key] = cycle;
    else if (beat_cycle[key] != cycle)
      fail($sformatf("egress %0d: beat %0d of multicast %s left %0d cycles after its other ports",
                     o, beat, packet_name(ingress, number), cycle - beat_cycle[key]));
  endfunction

  // ==========================================================================
  // Waits
  // ==========================================================================

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_finished(int port, int ingress, int number, int limit);
    int index;
    for (int k = 0; k < limit; k++) begin
      index = find_record(port, ingress, number);
      if (index >= 0 && port_log[port][index].finish >= 0)
        return;
      @(posedge clk);
    end
    fail($sformatf("egress %0d: packet %s not through after %0d cycles", port, packet_name(ingress, number), limit));
  endtask

  function automatic bit all_idle();
    for (int p = 0; p < PORTS; p++) begin
      if (send_queue[p].size() > 0 || egress_queue[p].size() > 0 || packet_open[p] || credits[p] != CORE_IN_DEPTH)
        return 0;
      for (int o = 0; o < PORTS; o++)
        if (expected[p][o].size() > 0)
          return 0;
    end
    return 1;
  endfunction

  task automatic wait_idle(int limit);
    for (int k = 0; k < limit; k++) begin
      if (all_idle())
        return;
      @(posedge clk);
    end
    for (int i = 0; i < PORTS; i++)
      for (int o = 0; o < PORTS; o++)
        if (expected[i][o].size() > 0)
          fail($sformatf("egress %0d: %0d packets of ingress %0d still due after %0d cycles, %s first",
                         o, expected[i][o].size(), i, limit, packet_name(i, expected[i][o][0])));
    for (int i = 0; i < PORTS; i++)
      if (credits[i] != CORE_IN_DEPTH)
        fail($sformatf("ingress %0d: %0d of %0d credits back after %0d cycles", i, credits[i], CORE_IN_DEPTH, limit));
  endtask

  task automatic all_consumers(int period);
    for (int o = 0; o < PORTS; o++)
      consumer_period[o] = period;
  endtask

  // ==========================================================================
  // Claims run
  // ==========================================================================

  // Port o is stalled by its stopped consumer when a multicast to {o, o+1}
  // reaches the pointer, so it claims o. The consumer restarts well before
  // an opening could come, while a header that waits behind a long packet
  // on o+2 holds the pointer for some 150 cycles. A unicast to o and a
  // multicast to {o, o+3} wait meanwhile. Port o must carry the claimer
  // first, then the unicast, then the multicast, which the pointer reaches
  // as the claimer starts.
  task automatic claims_case(int o);
    int claimer_in;
    int parker_in;
    int rival_in;
    int unicast_in;
    int fill_in;
    int long_in;
    int fill;
    int claimer;
    int rival;
    int unicast;
    int base;
    int order [4];
    int want  [4];
    string text;

    claimer_in = o;
    parker_in  = (o + 1) % PORTS;
    rival_in   = (o + 2) % PORTS;
    unicast_in = (o + 3) % PORTS;
    fill_in    = (o + 4) % PORTS;
    long_in    = (o + 5) % PORTS;
    base       = port_log[o].size();

    // Port o stalled, port o+2 busy
    consumer_period[o] = 0;
    fill = send_packet(fill_in, port_bit(o), EGRESS_DEPTH);
    void'(send_packet(long_in, port_bit(o + 2), 200));
    wait_finished(o, fill_in, fill, 200);
    wait_cycles(random_range(24, 40));

    // Claim, then the waiting headers
    claimer = send_packet(claimer_in, port_bit(o) | port_bit(o + 1), random_range(1, 8));
    wait_cycles(5);
    void'(send_packet(parker_in, port_bit(o + 2), random_range(1, 8)));
    rival = send_packet(rival_in, port_bit(o) | port_bit(o + 3), random_range(1, 8));
    wait_cycles(2);
    unicast = send_packet(unicast_in, port_bit(o), random_range(1, 8));
    wait_cycles(random_range(5, 7));
    consumer_period[o] = 1;
    wait_idle(1000);

    // Order on the claimed port
    want[0] = packet_key(fill_in, fill);
    want[1] = packet_key(claimer_in, claimer);
    want[2] = packet_key(unicast_in, unicast);
    want[3] = packet_key(rival_in, rival);
    text = "";
    for (int k = 0; k < 4; k++) begin
      order[k] = -1;
      if (base + k < port_log[o].size()) begin
        order[k] = packet_key(port_log[o][base + k].ingress, port_log[o][base + k].number);
        text = {text, " ", packet_name(port_log[o][base + k].ingress, port_log[o][base + k].number)};
      end
    end
    $display("claims egress %0d: order%s (claimer %s, unicast %s, multicast %s)", o, text,
             packet_name(claimer_in, claimer), packet_name(unicast_in, unicast), packet_name(rival_in, rival));

    if (order[1] != want[1])
      fail($sformatf("claims egress %0d: %s started on the closed claimed port before its claimer %s, which was not blocked",
                     o, key_name(order[1]), packet_name(claimer_in, claimer)));
    else if (order[2] != want[2])
      fail($sformatf("claims egress %0d: %s followed the packet taken through the claim, ahead of the waiting unicast %s",
                     o, key_name(order[2]), packet_name(unicast_in, unicast)));
    else if (order[3] != want[3])
      fail($sformatf("claims egress %0d: order%s, multicast %s last", o, text, packet_name(rival_in, rival)));
    wait_cycles(20);
  endtask

  task automatic run_claims();
    int first;
    first = random_range(0, PORTS - 1);
    for (int k = 0; k < PORTS; k++)
      claims_case((first + k) % PORTS);
  endtask

  // ==========================================================================
  // Openings run
  // ==========================================================================

  // A multicast to {o, o+1} claims both while their consumers are stopped.
  // Port o restarts and o+1 stays stopped, so the claimer stays blocked and
  // port o serves the headers at the pointer, one packet per opening. Each
  // opening comes after one to two tick periods of level 0 (16 to 32 idle
  // cycles), plus a few cycles for the pointer to reach a header and for
  // that header to start.
  localparam longint OPEN_LOW   = longint'(1) << KEEP_BASE;
  localparam longint OPEN_HIGH  = (longint'(2) << KEEP_BASE) + 10;
  localparam longint CLAIM_LATE = 6;

  task automatic openings_case(int o);
    int claimer_in;
    int rival_in;
    int unicast_in;
    int fill_in;
    int other_fill_in;
    int fill;
    int other_fill;
    int claimer;
    int served [$];
    int base;
    int index;
    longint idle_from;
    longint idle;
    longint late;
    string  name;

    claimer_in    = o;
    rival_in      = (o + 2) % PORTS;
    unicast_in    = (o + 3) % PORTS;
    fill_in       = (o + 4) % PORTS;
    other_fill_in = (o + 6) % PORTS;
    base          = port_log[o].size();

    // Both ports stalled
    consumer_period[o] = 0;
    consumer_period[(o + 1) % PORTS] = 0;
    fill = send_packet(fill_in, port_bit(o), EGRESS_DEPTH);
    other_fill = send_packet(other_fill_in, port_bit(o + 1), EGRESS_DEPTH);
    wait_finished(o, fill_in, fill, 200);
    wait_finished((o + 1) % PORTS, other_fill_in, other_fill, 200);
    wait_cycles(random_range(24, 40));

    // Claim, then headers for port o alone
    claimer = send_packet(claimer_in, port_bit(o) | port_bit(o + 1), random_range(1, 8));
    wait_cycles(5);
    served.push_back(send_packet(rival_in, port_bit(o) | port_bit(o + 3), random_range(1, 4)));
    wait_cycles(2);
    for (int k = 0; k < 3; k++)
      served.push_back(send_packet(unicast_in, port_bit(o), random_range(1, 4)));
    wait_cycles(random_range(5, 7));
    consumer_period[o] = 1;
    wait_finished(o, rival_in, served[0], 600);
    for (int k = 1; k < 4; k++)
      wait_finished(o, unicast_in, served[k], 600);
    wait_cycles(10);

    // Idle cycles ahead of each packet on the kept port. The first wait
    // starts with the claim, a few cycles after the claimer was sent.
    idle_from = packet_sent[packet_key(claimer_in, claimer)];
    late = CLAIM_LATE;
    for (int k = base + 1; k < port_log[o].size(); k++) begin
      idle = port_log[o][k].start - idle_from;
      name = packet_name(port_log[o][k].ingress, port_log[o][k].number);
      $display("openings egress %0d: %s after %0d idle cycles", o, name, idle);
      if (port_log[o][k].ingress == claimer_in && port_log[o][k].number == claimer)
        fail($sformatf("openings egress %0d: claimer %s started while port %0d was stalled",
                       o, name, (o + 1) % PORTS));
      else if (idle < OPEN_LOW)
        fail($sformatf("openings egress %0d: %s started after %0d idle cycles of the kept port, fewer than %0d",
                       o, name, idle, OPEN_LOW));
      else if (idle > OPEN_HIGH + late)
        fail($sformatf("openings egress %0d: %s started after %0d idle cycles of the kept port, more than %0d",
                       o, name, idle, OPEN_HIGH + late));
      idle_from = port_log[o][k].finish;
      late = 0;
    end

    // The claimer goes once its other port drains
    consumer_period[(o + 1) % PORTS] = 1;
    wait_idle(1000);
    index = find_record(o, claimer_in, claimer);
    if (index != port_log[o].size() - 1)
      fail($sformatf("openings egress %0d: claimer %s was not the last packet on its port", o, packet_name(claimer_in, claimer)));
    wait_cycles(20);
  endtask

  task automatic run_openings();
    int first;
    first = random_range(0, PORTS - 1);
    for (int k = 0; k < PORTS; k++)
      openings_case((first + k) % PORTS);
  endtask

  // ==========================================================================
  // Stalls run
  // ==========================================================================

  // A multicast to {o+14, o+15} claims o+15 alone while a paused packet
  // holds it. Ports o+12 and o+14 are then held the same way and claimed by
  // a multicast to {o+12, o+14}. Port o+14 moves one more beat, so it has a
  // cycle without a stall in the second claimer's turn, and stays stalled
  // for good while o+12 does too. Port o+15 then frees and 12 unicast
  // packets wait for it. The first claimer's turns must not end on a port
  // relieved in the second claimer's turn, so o+15 rises at most twice from
  // level 0 and goes at most eight level-0 tick periods without a beat,
  // besides a few cycles for the pointer to reach a header.
  localparam longint STALL_IDLE_HIGH = (longint'(8) << KEEP_BASE) + 10;
  localparam int     STALL_PACKETS   = 12;

  task automatic stalls_case(int o);
    int     kept_port;
    int     stuck_port;
    int     other_port;
    int     kept_hold_in;
    int     other_hold_in;
    int     stuck_hold_in;
    int     first_in;
    int     unicast_in;
    int     second_in;
    int     kept_hold;
    int     first;
    int     second;
    int     base;
    longint idle;
    longint longest;
    longint idle_from;
    string  name;

    kept_port     = (o + 15) % PORTS;
    stuck_port    = (o + 14) % PORTS;
    other_port    = (o + 12) % PORTS;
    kept_hold_in  = o;
    other_hold_in = (o + 1) % PORTS;
    stuck_hold_in = (o + 2) % PORTS;
    first_in      = (o + 3) % PORTS;
    unicast_in    = (o + 4) % PORTS;
    second_in     = (o + 6) % PORTS;

    // First claim
    kept_hold = hold_packet(kept_hold_in, kept_port);
    wait_cycles(random_range(30, 50));
    first = send_packet(first_in, port_bit(stuck_port) | port_bit(kept_port), random_range(1, 8));
    wait_cycles(random_range(30, 50));

    // Second claim
    void'(hold_packet(other_hold_in, other_port));
    void'(hold_packet(stuck_hold_in, stuck_port));
    wait_cycles(random_range(30, 50));
    second = send_packet(second_in, port_bit(other_port) | port_bit(stuck_port), random_range(1, 8));
    wait_cycles(random_range(30, 50));

    // One beat on o+14, then o+15 frees
    allowance[stuck_hold_in] = 1;
    wait_cycles(random_range(30, 50));
    for (int k = 0; k < STALL_PACKETS; k++)
      void'(send_packet(unicast_in, port_bit(kept_port), random_range(1, 4)));
    allowance[kept_hold_in] = -1;
    wait_finished(kept_port, kept_hold_in, kept_hold, 200);
    base = port_log[kept_port].size();

    // Idle stretches of o+15
    while (expected[unicast_in][kept_port].size() > 0) begin
      @(posedge clk);
      if (cycle - last_beat[kept_port] > STALL_IDLE_HIGH) begin
        fail($sformatf("stalls egress %0d: no beat for %0d cycles with %0d of %0d packets of ingress %0d waiting, beside egress %0d stalled for good, more than %0d",
                       kept_port, cycle - last_beat[kept_port], expected[unicast_in][kept_port].size(), STALL_PACKETS,
                       unicast_in, stuck_port, STALL_IDLE_HIGH));
        break;
      end
    end
    longest   = 0;
    idle_from = port_log[kept_port][base - 1].finish;
    for (int k = base; k < port_log[kept_port].size(); k++) begin
      idle = port_log[kept_port][k].start - idle_from;
      name = packet_name(port_log[kept_port][k].ingress, port_log[kept_port][k].number);
      $display("stalls egress %0d: %s after %0d idle cycles", kept_port, name, idle);
      if (idle > STALL_IDLE_HIGH)
        fail($sformatf("stalls egress %0d: %s started after %0d idle cycles beside egress %0d stalled for good, more than %0d",
                       kept_port, name, idle, stuck_port, STALL_IDLE_HIGH));
      if (idle > longest)
        longest = idle;
      idle_from = port_log[kept_port][k].finish;
    end
    $display("stalls egress %0d: longest idle %0d cycles, %0d of %0d packets left (claimers %s and %s)",
             kept_port, longest, expected[unicast_in][kept_port].size(), STALL_PACKETS,
             packet_name(first_in, first), packet_name(second_in, second));

    allowance[other_hold_in] = -1;
    allowance[stuck_hold_in] = -1;
    wait_idle(4000);
    wait_cycles(20);
  endtask

  task automatic run_stalls();
    int first;
    first = random_range(0, PORTS - 1);
    for (int k = 0; k < PORTS; k++)
      stalls_case((first + k) % PORTS);
  endtask

  // ==========================================================================
  // Turns run
  // ==========================================================================

  // A multicast to {o+10, o+11} claims o+10, whose consumer takes a beat on
  // every 200th cycle while a unicast stream from another input keeps it
  // busy. The kept port stalls for want of a credit after each of its
  // packets, opens, and the next packet of the stream starts as the credit
  // returns, so the claimer is blocked by o+10 alone and unblocked in
  // between. In the second form o+11 carries a stream of its own at the same
  // rate, started offset cycles after the first. The multicast must start
  // while its ports keep draining.
  //
  // The limit is 100 consumer periods. A turn of the claimer's blocking ends
  // between any two openings, since every kept port moves a beat in between,
  // so each opening after the first doubles the kept port's wait. Up to the
  // level at which that wait outlasts a round of the pointer over the six
  // inputs that wait here and a packet with its credit wait, the waits,
  // packets and visits take at most about 17,000 cycles.
  localparam int     SLOW_PERIOD = 200;
  localparam longint TURN_LIMIT  = 100 * SLOW_PERIOD;

  task automatic turns_case(int o, bit both, int offset, int lead, int length);
    int     kept_port;
    int     other_port;
    int     claimer_in;
    int     stream_in;
    int     other_stream_in;
    int     claimer;
    int     base;
    int     index;
    longint sent;
    string  form;

    kept_port       = (o + 10) % PORTS;
    other_port      = (o + 11) % PORTS;
    claimer_in      = (o + 6) % PORTS;
    stream_in       = (o + 7) % PORTS;
    other_stream_in = (o + 8) % PORTS;
    base            = port_log[kept_port].size();
    form            = both ? $sformatf("two kept ports, offset %0d", offset) : "one kept port";

    // Slow streams
    consumer_period[kept_port] = SLOW_PERIOD;
    streaming[stream_in] = 1;
    fork
      stream(stream_in, kept_port);
    join_none
    if (both) begin
      consumer_period[other_port] = SLOW_PERIOD;
      wait_cycles(offset);
      streaming[other_stream_in] = 1;
      fork
        stream(other_stream_in, other_port);
      join_none
    end
    wait_cycles(lead);

    // Claimer
    claimer = send_packet(claimer_in, port_bit(kept_port) | port_bit(other_port), length);
    sent = cycle;
    while (expected[claimer_in][kept_port].size() > 0 && cycle - sent < TURN_LIMIT)
      @(posedge clk);
    index = find_record(kept_port, claimer_in, claimer);
    if (index < 0)
      fail($sformatf("turns egress %0d: multicast %s to {%0d, %0d} still waiting after %0d cycles, %0d packets out of the kept port meanwhile (%s)",
                     kept_port, packet_name(claimer_in, claimer), kept_port, other_port, TURN_LIMIT,
                     port_log[kept_port].size() - base, form));
    else
      $display("turns egress %0d: multicast %s started after %0d cycles, %0d packets ahead of it (%s)",
               kept_port, packet_name(claimer_in, claimer), port_log[kept_port][index].start - packet_sent[packet_key(claimer_in, claimer)],
               index - base, form);

    // Fast drain
    streaming[stream_in]        = 0;
    streaming[other_stream_in]  = 0;
    consumer_period[kept_port]  = 1;
    consumer_period[other_port] = 1;
  endtask

  // Two cases run side by side on disjoint ports and inputs, which halves
  // the run's length. The forms alternate from one pair to the next. Their
  // random values are drawn ahead of the fork, so that every simulator
  // draws them in the same order.
  task automatic run_turns();
    int first;
    int o;
    bit both;
    int offset;
    int lead   [2];
    int length [2];
    first = random_range(0, PORTS - 1);
    for (int k = 0; k < PORTS / 2; k++) begin
      o      = (first + k) % PORTS;
      both   = (k % 2 == 1);
      offset = 50 * (k / 2 % 3);
      for (int c = 0; c < 2; c++) begin
        lead[c]   = random_range(SLOW_PERIOD, 2 * SLOW_PERIOD);
        length[c] = random_range(1, 8);
      end
      fork
        turns_case(o, both, offset, lead[0], length[0]);
        turns_case((o + PORTS / 2) % PORTS, both, offset, lead[1], length[1]);
      join
      wait_idle(4000);
      wait_cycles(20);
    end
  endtask

  // ==========================================================================
  // Levels run
  // ==========================================================================

  // A multicast to {o, o+1} claims both while they are stalled, o by its
  // stopped consumer and o+1 by a long packet whose source has paused after
  // its header. Port o then restarts and serves one packet of a unicast
  // stream at each opening. Port o+1 stays held, and its source sends one
  // beat as soon as each opening's packet leaves, so the claimer is blocked
  // from the 16th idle cycle of o+1 up to that beat and no longer. The beat
  // ends a turn of the claimer, so the next opening raises the level of o.
  // The first opening falls in the turn of the claim, while o+1 never
  // moves, and keeps level 0.
  //
  // Each opening must come 16 x 2^L to 32 x 2^L cycles into its blocked
  // spell at level L, plus 10 for the pointer to reach the unicast header
  // and for that header to leave. The first spell is counted from the
  // claimer's header, as in the openings run. The run stops once the wait
  // of LEVELS_TOP has been checked, which takes 2^(KEEP_BASE + LEVELS_TOP + 1)
  // to 2^(KEEP_BASE + LEVELS_TOP + 2) cycles in all.
  localparam int     LEVELS_TOP     = 18;
  localparam int     LEVELS_HOLD    = LEVELS_TOP + 8;
  localparam longint STALL_CYCLES   = 16;
  localparam longint POINTER_LATE   = 10;
  localparam longint RELIEF_LIMIT   = 40;
  localparam longint RELIEF_GRACE   = 4;
  localparam longint LEVELS_CYCLES  = (longint'(2) << (KEEP_BASE + LEVELS_TOP + 1)) + 100_000;

  function automatic longint wait_low(int level);
    return longint'(1) << (KEEP_BASE + level);
  endfunction

  function automatic longint wait_high(int level);
    return (longint'(2) << (KEEP_BASE + level)) + POINTER_LATE;
  endfunction

  task automatic levels_case(int o);
    int     blocking_port;
    int     claimer_in;
    int     hold_in;
    int     unicast_in;
    int     fill_in;
    int     fill;
    int     hold;
    int     claimer;
    int     level;
    int     seen;
    bit     turn_ended;
    longint blocked_from;
    longint late;
    longint deadline;
    longint relief_from;
    longint relief_beat;
    longint start;
    longint freed;
    longint waited;
    string  name;

    blocking_port = (o + 1) % PORTS;
    claimer_in    = o;
    hold_in       = (o + 2) % PORTS;
    unicast_in    = (o + 3) % PORTS;
    fill_in       = (o + 4) % PORTS;

    // Both ports stalled
    consumer_period[o] = 0;
    fill = send_packet(fill_in, port_bit(o), EGRESS_DEPTH);
    allowance[hold_in] = 1;
    hold = send_packet(hold_in, port_bit(blocking_port), LEVELS_HOLD);
    wait_finished(o, fill_in, fill, 200);
    wait_cycles(random_range(24, 40));

    // Claim, then a unicast stream for port o
    claimer = send_packet(claimer_in, port_bit(o) | port_bit(blocking_port), random_range(1, 8));
    wait_cycles(5);
    streaming[unicast_in] = 1;
    fork
      stream(unicast_in, o);
    join_none
    wait_cycles(random_range(5, 7));
    consumer_period[o] = 1;

    // One opening per blocked spell
    level        = 0;
    turn_ended   = 0;
    seen         = port_log[o].size();
    blocked_from = packet_sent[packet_key(claimer_in, claimer)];
    relief_beat  = -1;
    late         = CLAIM_LATE;
    forever begin
      deadline = blocked_from + wait_high(level) + late;
      while (port_log[o].size() == seen && cycle <= deadline)
        @(posedge clk);
      if (port_log[o].size() == seen) begin
        fail($sformatf("levels egress %0d: no opening after %0d blocked cycles at level %0d, more than %0d",
                       o, cycle - blocked_from, level, wait_high(level) + late));
        break;
      end

      // Blocked cycles since the spell began or the port freed. A packet
      // granted in the last cycle of an opening may leave just after the
      // beat on o+1 that ends the spell, so its wait runs from the port's
      // last packet.
      start  = port_log[o][seen].start;
      freed  = port_log[o][seen - 1].finish;
      name   = packet_name(port_log[o][seen].ingress, port_log[o][seen].number);
      if (start < blocked_from && relief_beat >= 0 && start > relief_beat + RELIEF_GRACE) begin
        fail($sformatf("levels egress %0d: %s started %0d cycles after a beat of egress %0d, while its claimer was not blocked",
                       o, name, start - relief_beat, blocking_port));
        break;
      end
      if (start < blocked_from && relief_beat >= 0)
        waited = start - freed;
      else
        waited = start - ((freed > blocked_from) ? freed : blocked_from);
      $display("levels egress %0d: level %0d, %s after %0d blocked cycles (%0d to %0d)",
               o, level, name, waited, wait_low(level), wait_high(level) + late);
      if (port_log[o][seen].ingress != unicast_in) begin
        fail($sformatf("levels egress %0d: %s started while egress %0d was held by %s",
                       o, name, blocking_port, packet_name(hold_in, hold)));
        break;
      end
      if (waited < wait_low(level)) begin
        fail($sformatf("levels egress %0d: %s opened the kept port after %0d blocked cycles at level %0d, fewer than %0d",
                       o, name, waited, level, wait_low(level)));
        break;
      end
      seen++;
      if (turn_ended) begin
        level++;
        turn_ended = 0;
      end
      if (level > LEVELS_TOP) begin
        $display("levels egress %0d: level %0d reached after %0d cycles", o, level, cycle);
        break;
      end

      // One beat on o+1 ends the spell and the turn
      allowance[hold_in] = 1;
      relief_from = cycle;
      while (last_beat[blocking_port] < relief_from && port_log[o].size() == seen && cycle - relief_from < RELIEF_LIMIT)
        @(posedge clk);
      if (port_log[o].size() > seen)
        continue;
      if (last_beat[blocking_port] < relief_from) begin
        fail($sformatf("levels egress %0d: no beat of %s within %0d cycles of its source's allowance",
                       blocking_port, packet_name(hold_in, hold), RELIEF_LIMIT));
        break;
      end
      turn_ended   = 1;
      relief_beat  = last_beat[blocking_port];
      blocked_from = relief_beat + STALL_CYCLES;
      late         = 0;
    end

    // Drain, then the claimer
    streaming[unicast_in] = 0;
    allowance[hold_in]    = -1;
    wait_idle(4000);
    if (find_record(o, claimer_in, claimer) < 0)
      fail($sformatf("levels egress %0d: claimer %s never started", o, packet_name(claimer_in, claimer)));
    wait_cycles(20);
  endtask

  task automatic run_levels();
    levels_case(random_range(0, PORTS - 1));
  endtask

  // ==========================================================================
  // Run control
  // ==========================================================================

  task automatic finish_run();
    string text;
    all_consumers(1);
    wait_idle(2000);
    for (int o = 0; o < PORTS; o++) begin
      text = "";
      for (int k = 0; k < port_log[o].size(); k++)
        text = {text, " ", packet_name(port_log[o][k].ingress, port_log[o][k].number)};
      $display("order egress %0d:%s", o, text);
    end
    $display("run %s: %0d beats in, %0d beats out, %0d cycles, %0d mismatches", test_name, beats_sent, beats_out, cycle, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    longint watchdog_cycles;

    test_name = "claims";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101);
    if (random_state == 0)
      random_state = 1;

    // Idle inputs
    rst_n           = 0;
    ring_rst_n      = 0;
    ing_valid       = '0;
    ing_data        = '0;
    ing_last        = '0;
    ing_header      = '0;
    ing_dest        = '0;
    ing_packet_mode = '1;
    egr_credit      = '0;
    ring_in_data    = '0;
    ring_in_frame   = 0;
    scan_en         = 0;
    test_mode       = 0;
    scan_in         = '0;
    cycle           = 0;
    errors          = 0;
    beats_sent      = 0;
    beats_out       = 0;
    for (int p = 0; p < PORTS; p++) begin
      credits[p]         = CORE_IN_DEPTH;
      number_next[p]     = 0;
      consumer_period[p] = 1;
      credit_due[p]      = 0;
      packet_open[p]     = 0;
      allowance[p]       = -1;
      streaming[p]       = 0;
      last_beat[p]       = 0;
    end

    case (test_name)
      "stalls": watchdog_cycles = 100_000;
      "turns":  watchdog_cycles = PORTS * (TURN_LIMIT + 5_000);
      "levels": watchdog_cycles = LEVELS_CYCLES;
      default:  watchdog_cycles = 40_000;
    endcase
    fork
      begin
        #(watchdog_cycles * period_ns * 1ns);
        $display("MISMATCH watchdog: run %s still going after %0d cycles", test_name, watchdog_cycles);
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    // Both resets, 12 ring cycles long
    repeat (12) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1;
    @(negedge clk);
    rst_n = 1;
    wait_cycles(20);

    case (test_name)
      "claims":   run_claims();
      "openings": run_openings();
      "stalls":   run_stalls();
      "turns":    run_turns();
      "levels":   run_levels();
      default:    fail($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

endmodule
