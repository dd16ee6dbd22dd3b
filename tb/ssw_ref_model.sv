// ============================================================================
// ssw_ref_model.sv : reference model and scoreboard of Paisley-SSW
// ============================================================================

class ssw_ref_model;

  localparam int ENTRIES   = ssw_pkg::ROUTE_ENTRIES;
  localparam int ROUTE_END = 8'h80 + 4 * ENTRIES;

  // Beat sequence numbers are multiplied by an odd constant, modulo 2^23
  localparam logic [22:0] SEQ_SCRAMBLE   = 23'h2D_5A93;
  localparam logic [22:0] SEQ_UNSCRAMBLE = 23'h71_D39B;

  // ==========================================================================
  // Expected beat
  // ==========================================================================

  typedef struct packed {
    logic [31:0] data;
    logic        last;
    logic        optional;
    logic        data_free;
    logic        is_packet;
    logic        is_header;
    logic [15:0] dest;
    logic [3:0]  source;
    int          uid;
    int          packet_id;
    longint      accept_cycle;
  } beat_t;

  // Counter kinds, in register order
  localparam int CNT_BEATS_IN      = 0;
  localparam int CNT_SEC           = 1;
  localparam int CNT_DED           = 2;
  localparam int CNT_ROUTE_MISS    = 3;
  localparam int CNT_DISCARD       = 4;
  localparam int CNT_CORE_DISCARDS = 5;
  localparam int CNT_DRAIN         = 6;
  localparam int CNT_EGRESS        = 7;

  // Policies for an egress port taken over by a circuit
  localparam int TAKE_STRICT = 0;
  localparam int TAKE_LOOSE  = 1;

  // ==========================================================================
  // State
  // ==========================================================================

  // Register mirror
  bit          mode_cfg      [16];
  bit          mode_eff      [16];
  logic [14:0] err_inject    [16];
  logic [31:0] route         [16][ENTRIES];
  logic [4:0]  circuit       [16];
  logic [31:0] root_scratch;
  logic [31:0] exit_scratch;
  bit          status_known;

  // Counters and the ones that a loose window made uncertain
  int          counter       [8][16];
  bit          counter_loose [8][16];

  // Ingress framing
  bit          write_open    [16];
  logic [4:0]  write_sid     [16];

  // Read-side framing in the slice and the core
  bit          ded_discard   [16];
  bit          miss_discard  [16];
  bit          core_discard  [16];
  bit          packet_loose  [16];
  logic [15:0] packet_dest   [16];
  int          packet_current[16];

  // Held circuit beats and expected egress beats
  beat_t       held          [16][$];
  beat_t       queue         [16][16][$];

  // Egress state
  int          lock_source   [16];
  int          lock_packet   [16];
  bit          stalled_ever  [16];
  logic [15:0] edge_mask     [int];
  logic [15:0] edge_dest     [int];

  // Loose windows set by a test around a reconfiguration
  bit          loose_window  [16];
  logic [15:0] loose_extra   [16];
  int          loose_marked  [16];
  int          loose_delivered[16];
  int          take_policy;

  // Waiting-header bound
  bit          wait_check_on;
  longint      wait_bound;
  longint      wait_start;
  logic [15:0] wait_outputs;
  bit          wait_reported [int];

  // Bookkeeping
  longint      cycle;
  int          uid_next;
  int          packet_next;
  bit          in_reset;
  int          errors;
  int          error_print_limit;
  int          max_circuit_latency;
  int          max_header_wait;
  int          egress_total;

  function new();
    errors = 0;
    error_print_limit = 40;
    uid_next = 1;
    packet_next = 1;
    cycle = 0;
    in_reset = 0;
    take_policy = TAKE_STRICT;
    reset_state();
  endfunction

  // ==========================================================================
  // Reporting
  // ==========================================================================

  function void fail(string message);
    errors++;
    if (errors <= error_print_limit)
      $display("MISMATCH t=%0t cycle=%0d %s", $time, cycle, message);
    if (errors == error_print_limit + 1)
      $display("MISMATCH further mismatches not printed");
  endfunction

  function string beat_text(logic [31:0] data, logic last);
    logic [22:0] number;
    number = data[27:5] * SEQ_UNSCRAMBLE;
    return $sformatf("data=%08h (port %0d seq %0d) last=%0b", data, data[31:28] ^ {4{data[5]}}, number, last);
  endfunction

  // ==========================================================================
  // Reset
  // ==========================================================================

  function void reset_state();
    root_scratch = 0;
    exit_scratch = 0;
    status_known = 1;
    for (int i = 0; i < 16; i++) begin
      mode_cfg[i] = 0;
      mode_eff[i] = 0;
      err_inject[i] = 0;
      circuit[i] = 0;
      write_open[i] = 0;
      write_sid[i] = 0;
      ded_discard[i] = 0;
      miss_discard[i] = 0;
      core_discard[i] = 0;
      packet_loose[i] = 0;
      packet_dest[i] = 0;
      packet_current[i] = 0;
      held[i].delete();
      lock_source[i] = -1;
      lock_packet[i] = 0;
      loose_window[i] = 0;
      loose_extra[i] = 0;
      loose_marked[i] = 0;
      loose_delivered[i] = 0;
      for (int e = 0; e < ENTRIES; e++)
        route[i][e] = 0;
      for (int o = 0; o < 16; o++)
        queue[i][o].delete();
      for (int k = 0; k < 8; k++) begin
        counter[k][i] = 0;
        counter_loose[k][i] = 0;
      end
    end
    edge_mask.delete();
    edge_dest.delete();
  endfunction

  // Beats in flight when the main reset starts may or may not come out
  function void main_reset_begin();
    in_reset = 1;
    for (int o = 0; o < 16; o++)
      for (int i = 0; i < 16; i++)
        for (int k = 0; k < queue[o][i].size(); k++)
          queue[o][i][k].optional = 1;
  endfunction

  function void main_reset_end();
    in_reset = 0;
    reset_state();
  endfunction

  // ==========================================================================
  // Helpers
  // ==========================================================================

  function void count(int kind, int index);
    if (counter[kind][index] < 16'hFFFF)
      counter[kind][index]++;
  endfunction

  function logic [15:0] circuit_owned();
    logic [15:0] mask;
    mask = 0;
    for (int o = 0; o < 16; o++)
      if (circuit[o][4])
        mask[o] = 1;
    return mask;
  endfunction

  function logic [15:0] circuit_dest(int source);
    logic [15:0] mask;
    mask = 0;
    for (int o = 0; o < 16; o++)
      if (circuit[o][4] && circuit[o][3:0] == source[3:0])
        mask[o] = 1;
    return mask;
  endfunction

  function bit route_lookup(int port, logic [4:0] sid, output logic [15:0] dest);
    dest = 0;
    for (int e = 0; e < ENTRIES; e++) begin
      logic [31:0] entry;
      entry = route[port][e];
      if (entry[31] && (((sid ^ entry[28:24]) & entry[20:16]) == 5'd0)) begin
        dest = entry[15:0];
        return 1;
      end
    end
    return 0;
  endfunction

  function int pending_required();
    int total;
    total = 0;
    for (int o = 0; o < 16; o++)
      for (int i = 0; i < 16; i++)
        for (int k = 0; k < queue[o][i].size(); k++)
          if (!queue[o][i][k].optional)
            total++;
    return total;
  endfunction

  function int pending_from(int source, int output_port);
    int total;
    total = 0;
    for (int k = 0; k < queue[output_port][source].size(); k++)
      if (!queue[output_port][source][k].optional)
        total++;
    return total;
  endfunction

  function void report_missing(int limit);
    int shown;
    shown = 0;
    for (int o = 0; o < 16; o++)
      for (int i = 0; i < 16; i++)
        for (int k = 0; k < queue[o][i].size(); k++)
          if (!queue[o][i][k].optional) begin
            if (shown < limit)
              fail($sformatf("missing on egress %0d from ingress %0d: %s accepted at cycle %0d",
                             o, i, beat_text(queue[o][i][k].data, queue[o][i][k].last),
                             queue[o][i][k].accept_cycle));
            shown++;
          end
    if (shown > limit)
      fail($sformatf("%0d expected beats missing in all", shown));
  endfunction

  function void clear_optional();
    for (int o = 0; o < 16; o++)
      for (int i = 0; i < 16; i++) begin
        beat_t kept[$];
        kept = {};
        for (int k = 0; k < queue[o][i].size(); k++)
          if (!queue[o][i][k].optional)
            kept.push_back(queue[o][i][k]);
        queue[o][i] = kept;
      end
  endfunction

  function void push_beat(beat_t beat, logic [15:0] dest, bit optional);
    logic [15:0] all;
    beat.dest = dest;
    beat.optional = optional | in_reset | beat.optional;
    all = dest;
    if (loose_window[beat.source]) begin
      beat.optional = 1;
      all = all | loose_extra[beat.source];
    end
    for (int o = 0; o < 16; o++)
      if (all[o])
        queue[o][beat.source].push_back(beat);
  endfunction

  // ==========================================================================
  // Ingress beat
  // ==========================================================================

  function void ingress(int port, logic [31:0] data, logic last);
    logic [45:0] flips;
    int          errors_in_word;
    bit          header;
    beat_t       beat;
    logic [15:0] dest;

    count(CNT_BEATS_IN, port);

    // Error injection on the FIFO word
    flips = 0;
    if (err_inject[port][6] && err_inject[port][5:0] <= 45)
      flips[err_inject[port][5:0]] = 1'b1;
    if (err_inject[port][14] && err_inject[port][13:8] <= 45)
      flips[err_inject[port][13:8]] = 1'b1;
    err_inject[port][6] = 0;
    err_inject[port][14] = 0;
    errors_in_word = $countones(flips);
    if (errors_in_word == 1)
      count(CNT_SEC, port);
    if (errors_in_word == 2)
      count(CNT_DED, port);

    beat = '0;
    beat.source = port[3:0];
    beat.uid = uid_next++;
    beat.accept_cycle = cycle;
    beat.data = data;
    beat.last = last;

    // Circuit mode
    if (!mode_eff[port]) begin
      ded_discard[port] = 0;
      if (errors_in_word == 2) begin
        beat.data = data ^ flips[31:0];
        beat.last = last ^ flips[32];
      end
      dest = circuit_dest(port);
      if (dest == 0) begin
        if (mode_cfg[port])
          count(CNT_DRAIN, port);
        else
          held[port].push_back(beat);
      end else begin
        push_beat(beat, dest, 0);
      end
      return;
    end

    // Packet mode, write-side framing
    header = !write_open[port];
    if (header)
      write_sid[port] = data[4:0];
    write_open[port] = !last;
    beat.is_packet = 1;
    beat.is_header = header;

    // Discard after a double error
    if (ded_discard[port]) begin
      if (errors_in_word < 2 && header) begin
        ded_discard[port] = 0;
      end else begin
        count(CNT_DISCARD, port);
        if (errors_in_word < 2 && last)
          ded_discard[port] = 0;
        apply_pending_mode(port, last);
        return;
      end
    end

    if (header) begin
      packet_loose[port] = 0;
      core_discard[port] = 0;
      miss_discard[port] = 0;
      if (errors_in_word == 2) begin
        count(CNT_DISCARD, port);
        ded_discard[port] = 1;
        apply_pending_mode(port, last);
        return;
      end
      if (!route_lookup(port, data[4:0], dest)) begin
        count(CNT_ROUTE_MISS, port);
        count(CNT_DISCARD, port);
        miss_discard[port] = !last;
        apply_pending_mode(port, last);
        return;
      end
      packet_current[port] = packet_next++;
      packet_dest[port] = dest & ~circuit_owned();
      if (packet_dest[port] == 0) begin
        count(CNT_CORE_DISCARDS, port);
        core_discard[port] = !last;
        apply_pending_mode(port, last);
        return;
      end
    end else begin
      if (miss_discard[port]) begin
        count(CNT_DISCARD, port);
        if (last)
          miss_discard[port] = 0;
        apply_pending_mode(port, last);
        return;
      end
      if (core_discard[port]) begin
        if (last)
          core_discard[port] = 0;
        apply_pending_mode(port, last);
        return;
      end
      if (errors_in_word == 2) begin
        beat.data_free = 1;
        beat.last = 1;
        ded_discard[port] = 1;
      end
    end

    beat.packet_id = packet_current[port];
    push_beat(beat, packet_dest[port], packet_loose[port]);
    apply_pending_mode(port, last);
  endfunction

  // A mode written during an open packet takes effect after its last beat
  function void apply_pending_mode(int port, logic last);
    if (last && mode_eff[port] != mode_cfg[port])
      mode_eff[port] = mode_cfg[port];
  endfunction

  // ==========================================================================
  // Egress beat
  // ==========================================================================

  function bit entry_matches(beat_t entry, logic [31:0] data, logic last, bit at_head);
    if (entry.data_free)
      return at_head && entry.last == last;
    return entry.data == data && entry.last == last;
  endfunction

  function void find_beat(int output_port, int source, logic [31:0] data, logic last,
                          output int index, output bit skipped_required);
    bit at_head;
    index = -1;
    skipped_required = 0;
    at_head = 1;
    for (int k = 0; k < queue[output_port][source].size(); k++) begin
      if (entry_matches(queue[output_port][source][k], data, last, at_head)) begin
        index = k;
        return;
      end
      if (!queue[output_port][source][k].optional) begin
        skipped_required = 1;
        at_head = 0;
      end
    end
  endfunction

  // Returns the ingress port of the matched beat, or -1
  function int egress(int output_port, logic [31:0] data, logic last);
    int    source;
    int    index;
    bit    skipped;
    int    best_source;
    int    best_index;
    bit    best_skipped;
    beat_t entry;

    count(CNT_EGRESS, output_port);
    egress_total++;
    best_source = -1;
    best_index = -1;
    best_skipped = 1;

    if (lock_source[output_port] >= 0) begin
      find_beat(output_port, lock_source[output_port], data, last, index, skipped);
      if (index < 0 || skipped) begin
        fail($sformatf("egress %0d inside a packet of ingress %0d carries %s",
                       output_port, lock_source[output_port], beat_text(data, last)));
        lock_source[output_port] = -1;
        if (index < 0)
          return -1;
      end
      best_source = lock_source[output_port];
      best_index = index;
      best_skipped = skipped;
    end else begin
      for (source = 0; source < 16; source++) begin
        find_beat(output_port, source, data, last, index, skipped);
        if (index >= 0 && (best_source < 0 || (best_skipped && !skipped))) begin
          best_source = source;
          best_index = index;
          best_skipped = skipped;
        end
      end
      if (best_source < 0) begin
        fail($sformatf("unexpected beat on egress %0d: %s", output_port, beat_text(data, last)));
        return -1;
      end
      if (best_skipped) begin
        entry = queue[output_port][best_source][0];
        for (int k = 0; k < best_index; k++)
          if (!queue[output_port][best_source][k].optional) begin
            entry = queue[output_port][best_source][k];
            break;
          end
        fail($sformatf("egress %0d carries %s from ingress %0d ahead of %s",
                       output_port, beat_text(data, last), best_source,
                       beat_text(entry.data, entry.last)));
      end
    end

    for (int k = 0; k < best_index; k++)
      void'(queue[output_port][best_source].pop_front());
    entry = queue[output_port][best_source].pop_front();

    // Packet hold and statistics
    if (entry.is_packet) begin
      if (last) begin
        lock_source[output_port] = -1;
      end else begin
        lock_source[output_port] = best_source;
        lock_packet[output_port] = entry.packet_id;
      end
      if (entry.is_header && !entry.optional && cycle - entry.accept_cycle > max_header_wait)
        max_header_wait = int'(cycle - entry.accept_cycle);
    end else if (!entry.optional) begin
      if (cycle - entry.accept_cycle > max_circuit_latency)
        max_circuit_latency = int'(cycle - entry.accept_cycle);
    end
    if (entry.optional)
      loose_delivered[best_source]++;
    if (!entry.optional && $countones(entry.dest) > 1) begin
      if (!edge_mask.exists(entry.uid))
        edge_mask[entry.uid] = 0;
      edge_mask[entry.uid][output_port] = 1;
      edge_dest[entry.uid] = entry.dest;
    end
    return best_source;
  endfunction

  // Multicast beats leave every egress port of their destination in one cycle
  function void end_of_edge();
    logic [15:0] stalled;
    stalled = 0;
    for (int o = 0; o < 16; o++)
      stalled[o] = stalled_ever[o];
    foreach (edge_mask[uid])
      if ((edge_dest[uid] & stalled) == 0 && edge_mask[uid] != edge_dest[uid])
        fail($sformatf("multicast beat %0d left egress %04h in one cycle, destination %04h",
                       uid, edge_mask[uid], edge_dest[uid]));
    edge_mask.delete();
    edge_dest.delete();
    if (wait_check_on)
      check_waiting();
  endfunction

  // A header whose egress ports drain must start within the bound
  function void check_waiting();
    for (int o = 0; o < 16; o++) begin
      if (!wait_outputs[o])
        continue;
      for (int i = 0; i < 16; i++) begin
        longint since;
        if (queue[o][i].size() == 0)
          continue;
        if (lock_source[o] == i)
          continue;
        for (int k = 0; k < queue[o][i].size(); k++) begin
          if (queue[o][i][k].optional)
            continue;
          if (queue[o][i][k].is_header && (queue[o][i][k].dest & ~wait_outputs) == 0) begin
            since = queue[o][i][k].accept_cycle;
            if (since < wait_start)
              since = wait_start;
            if (cycle - since > wait_bound && !wait_reported.exists(queue[o][i][k].uid)) begin
              wait_reported[queue[o][i][k].uid] = 1;
              fail($sformatf("header from ingress %0d to %04h has waited %0d cycles for egress %0d",
                             i, queue[o][i][k].dest, cycle - since, o));
            end
          end
          break;
        end
      end
    end
  endfunction

  // ==========================================================================
  // Loose windows
  // ==========================================================================

  // Beats of one ingress port that may already have passed a changed
  // configuration are made optional, with copies on the new egress ports.
  function int loosen_source(int source, logic [15:0] extra);
    beat_t copies[$];
    int    marked;
    marked = 0;
    copies = {};
    for (int o = 0; o < 16; o++)
      for (int k = 0; k < queue[o][source].size(); k++)
        if (!queue[o][source][k].optional) begin
          queue[o][source][k].optional = 1;
          if (o == first_output(queue[o][source][k].dest)) begin
            marked++;
            copies.push_back(queue[o][source][k]);
          end
        end
    foreach (copies[k])
      for (int o = 0; o < 16; o++)
        if (extra[o] && !copies[k].dest[o])
          queue[o][source].push_back(copies[k]);
    for (int k = 0; k < 8; k++)
      counter_loose[k][source] = 1;
    loose_marked[source] += marked;
    packet_loose[source] = 1;
    return marked;
  endfunction

  function int first_output(logic [15:0] mask);
    for (int o = 0; o < 16; o++)
      if (mask[o])
        return o;
    return -1;
  endfunction

  function void open_window(int source, logic [15:0] extra);
    loose_window[source] = 1;
    loose_extra[source] = extra;
    for (int k = 0; k < 8; k++)
      counter_loose[k][source] = 1;
  endfunction

  function void close_window(int source);
    loose_window[source] = 0;
    loose_extra[source] = 0;
  endfunction

  // ==========================================================================
  // Register writes, applied when the ring reports DONE
  // ==========================================================================

  function void write_reg(int hop, logic [15:0] address, logic [31:0] data);
    int port;
    int offset;
    if (hop == 1) begin
      if (address == 16'h0004)
        root_scratch = data;
    end else if (hop == 7) begin
      if (address == 16'h0004)
        exit_scratch = data;
      else if (address >= 16'h0100 && address < 16'h0140 && address[1:0] == 0)
        clear_counter(CNT_EGRESS, (address - 16'h0100) / 4);
    end else if (hop == 4) begin
      if (address < 16'h0040 && address[1:0] == 0)
        write_circuit(address / 4, data[4:0]);
      else if (address == 16'h0040)
        status_known = 0;
      else if (address >= 16'h0200 && address < 16'h0240 && address[1:0] == 0)
        clear_counter(CNT_CORE_DISCARDS, (address - 16'h0200) / 4);
      else if (address >= 16'h0240 && address < 16'h0280 && address[1:0] == 0)
        clear_counter(CNT_DRAIN, (address - 16'h0240) / 4);
    end else if (hop >= 2 && hop <= 6) begin
      if (address >= 16'h0400)
        return;
      port = slice_of_hop(hop) * 4 + address[9:8];
      offset = address[7:0];
      case (offset)
        8'h00:   write_mode(port, data[0]);
        8'h08:   err_inject[port] = data[14:0] & 15'h7F7F;
        8'h10:   clear_counter(CNT_BEATS_IN, port);
        8'h14:   clear_counter(CNT_SEC, port);
        8'h18:   clear_counter(CNT_DED, port);
        8'h1C:   clear_counter(CNT_ROUTE_MISS, port);
        8'h20:   clear_counter(CNT_DISCARD, port);
        default: begin
          if (offset >= 8'h80 && offset < ROUTE_END && offset[1:0] == 0)
            route[port][(offset - 8'h80) / 4] = data & 32'h9F1F_FFFF;
        end
      endcase
    end
  endfunction

  function int slice_of_hop(int hop);
    case (hop)
      2:       return 0;
      3:       return 1;
      5:       return 2;
      6:       return 3;
      default: return -1;
    endcase
  endfunction

  function void clear_counter(int kind, int index);
    counter[kind][index] = 0;
    counter_loose[kind][index] = 0;
  endfunction

  function void write_mode(int port, bit mode);
    mode_cfg[port] = mode;
    if (!mode_eff[port] || !write_open[port])
      mode_eff[port] = mode;
    if (mode) begin
      for (int k = 0; k < held[port].size(); k++)
        count(CNT_DRAIN, port);
      held[port].delete();
    end
  endfunction

  function void write_circuit(int output_port, logic [4:0] value);
    logic [4:0] old;
    old = circuit[output_port];
    if (old == value)
      return;
    circuit[output_port] = value;

    // Circuit beats already sent toward the old owner may still come out
    if (old[4]) begin
      int source;
      source = old[3:0];
      for (int k = 0; k < queue[output_port][source].size(); k++)
        if (!queue[output_port][source][k].is_packet && !queue[output_port][source][k].optional) begin
          queue[output_port][source][k].optional = 1;
          loose_marked[source]++;
        end
    end

    // Waiting packets lose the egress port
    if (value[4] && !old[4])
      take_output(output_port);

    // Held circuit beats follow the new selection
    if (value[4]) begin
      int          source;
      logic [15:0] dest;
      source = value[3:0];
      dest = circuit_dest(source);
      while (held[source].size() > 0) begin
        beat_t beat;
        beat = held[source].pop_front();
        push_beat(beat, dest, 0);
      end
    end
  endfunction

  function void take_output(int output_port);
    for (int i = 0; i < 16; i++) begin
      int removed_packet;
      removed_packet = 0;
      for (int k = 0; k < queue[output_port][i].size(); k++) begin
        beat_t entry;
        entry = queue[output_port][i][k];
        if (!entry.is_packet)
          continue;
        if (lock_source[output_port] == i && lock_packet[output_port] == entry.packet_id)
          continue;
        if (take_policy == TAKE_LOOSE) begin
          queue[output_port][i][k].optional = 1;
          counter_loose[CNT_CORE_DISCARDS][i] = 1;
        end else if (entry.is_header) begin
          remove_output_from_packet(i, entry.packet_id, output_port);
        end
      end
      if (take_policy == TAKE_STRICT) begin
        beat_t kept[$];
        kept = {};
        for (int k = 0; k < queue[output_port][i].size(); k++)
          if (!queue[output_port][i][k].is_packet ||
              (lock_source[output_port] == i && lock_packet[output_port] == queue[output_port][i][k].packet_id))
            kept.push_back(queue[output_port][i][k]);
        queue[output_port][i] = kept;
      end
      // The open packet of this input no longer reaches the port
      if (packet_dest[i][output_port] && !(lock_source[output_port] == i && lock_packet[output_port] == packet_current[i])) begin
        if (take_policy == TAKE_LOOSE)
          packet_loose[i] = 1;
        else
          packet_dest[i][output_port] = 0;
      end
    end
  endfunction

  function void remove_output_from_packet(int source, int packet_id, int output_port);
    logic [15:0] remaining;
    remaining = 0;
    for (int o = 0; o < 16; o++)
      for (int k = 0; k < queue[o][source].size(); k++)
        if (queue[o][source][k].packet_id == packet_id && queue[o][source][k].is_packet) begin
          queue[o][source][k].dest[output_port] = 0;
          remaining = queue[o][source][k].dest;
        end
    if (remaining == 0) begin
      count(CNT_CORE_DISCARDS, source);
      if (packet_current[source] == packet_id && write_open[source])
        core_discard[source] = 1;
    end
  endfunction

  // ==========================================================================
  // Register reads
  // ==========================================================================

  // Gives the expected value and the bits to compare. Status registers and
  // counters are compared only when the bench says that traffic is quiet.
  function bit predict_read(int hop, logic [15:0] address, bit quiet,
                            output logic [31:0] value, output logic [31:0] mask);
    int port;
    int offset;
    int index;
    value = 0;
    mask = 32'hFFFF_FFFF;
    if (hop == 1 || hop == 7) begin
      if (address == 16'h0000) begin
        value = (hop == 1) ? 32'h5353_5701 : 32'h5353_5702;
        return 1;
      end
      if (address == 16'h0004) begin
        value = (hop == 1) ? root_scratch : exit_scratch;
        return 1;
      end
      if (hop == 7 && address >= 16'h0100 && address < 16'h0140 && address[1:0] == 0) begin
        index = (address - 16'h0100) / 4;
        value = counter[CNT_EGRESS][index];
        if (!quiet)
          mask = 0;
        return 1;
      end
      return 0;
    end
    if (hop == 4) begin
      if (address < 16'h0040 && address[1:0] == 0) begin
        value = {27'd0, circuit[address / 4]};
        return 1;
      end
      if (address == 16'h0040)
        return 1;
      if (address >= 16'h0100 && address < 16'h0180 && address[1:0] == 0) begin
        if (!status_known)
          mask = 0;
        return 1;
      end
      if (address >= 16'h0200 && address < 16'h0280 && address[1:0] == 0) begin
        index = (address - 16'h0200) / 4;
        if (index < 16) begin
          value = counter[CNT_CORE_DISCARDS][index];
          if (!quiet || counter_loose[CNT_CORE_DISCARDS][index])
            mask = 0;
        end else begin
          value = counter[CNT_DRAIN][index - 16];
          if (!quiet || counter_loose[CNT_DRAIN][index - 16])
            mask = 0;
        end
        return 1;
      end
      if (address >= 16'h0280 && address < 16'h02C0 && address[1:0] == 0) begin
        index = (address - 16'h0280) / 4;
        value = {27'd0, circuit[index]};
        mask = quiet ? 32'h0000_011F : 32'h0;
        return 1;
      end
      if (address >= 16'h02C0 && address < 16'h0300 && address[1:0] == 0) begin
        index = (address - 16'h02C0) / 4;
        mask = (quiet && held[index].size() == 0) ? 32'h0000_010F : 32'h0;
        return 1;
      end
      return 0;
    end
    if (hop >= 2 && hop <= 6) begin
      if (address >= 16'h0400)
        return 0;
      port = slice_of_hop(hop) * 4 + address[9:8];
      offset = address[7:0];
      case (offset)
        8'h00: begin
          value = {31'd0, mode_cfg[port]};
          return 1;
        end
        8'h04: begin
          value = {22'd0, write_open[port], mode_eff[port], 8'd0};
          if (!quiet)
            mask = 0;
          else if (held[port].size() > 0)
            mask = 32'h0000_0300;
          return 1;
        end
        8'h08: begin
          value = {17'd0, err_inject[port]};
          return 1;
        end
        8'h10, 8'h14, 8'h18, 8'h1C, 8'h20: begin
          index = (offset - 8'h10) / 4;
          value = counter[index][port];
          if (!quiet || counter_loose[index][port])
            mask = 0;
          return 1;
        end
        default: begin
          if (offset >= 8'h80 && offset < ROUTE_END && offset[1:0] == 0) begin
            value = route[port][(offset - 8'h80) / 4];
            return 1;
          end
          return 0;
        end
      endcase
    end
    return 0;
  endfunction

endclass
