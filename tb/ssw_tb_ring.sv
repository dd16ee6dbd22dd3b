// ============================================================================
// ssw_tb_ring.sv : ring frame driver, monitor and next-switch model
// ============================================================================

module ssw_tb_ring (
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  output logic [7:0] ring_in_data,
  output logic       ring_in_frame,
  input  logic [7:0] ring_out_data,
  input  logic       ring_out_frame
);

  typedef struct packed {
    logic [15:0][7:0] bytes;
    int               length;
    int               gap;
    longint           edge_index;
  } frame_t;

  // ==========================================================================
  // State
  // ==========================================================================

  frame_t      send_queue  [$];
  frame_t      sent        [$];
  frame_t      received    [$];
  int          pair_offset;
  longint      ring_edge;
  int          errors;
  bit          monitor_on;

  // Next switch of the row
  int          next_writes;
  int          next_reads;
  logic [15:0] next_write_address [$];
  logic [31:0] next_write_data    [$];
  int          next_write_hop     [$];

  // Frame in progress
  frame_t      current;
  int          byte_index;
  int          gap_left;
  bit          sending;
  frame_t      incoming;
  bit          receiving;

  // Reset window
  int          reset_low_run;
  int          reset_high_run;
  bit          reset_acting;
  int          reset_count;

  initial begin
    ring_in_data = 0;
    ring_in_frame = 0;
    pair_offset = 0;
    ring_edge = 0;
    errors = 0;
    monitor_on = 0;
    next_writes = 0;
    next_reads = 0;
    sending = 0;
    receiving = 0;
    gap_left = 4;
    byte_index = 0;
    reset_low_run = 0;
    reset_high_run = 100;
    reset_acting = 0;
    reset_count = 0;
  end

  function void fail(string message);
    errors++;
    if (errors <= 20)
      $display("MISMATCH t=%0t ring %s", $time, message);
  endfunction

  // ==========================================================================
  // Requests from the bench
  // ==========================================================================

  function int post(logic [7:0] hop, logic [7:0] command, logic [15:0] address,
                    logic [31:0] data, int length, int gap);
    frame_t frame;
    frame = '0;
    frame.bytes[0] = hop;
    frame.bytes[1] = command;
    frame.bytes[2] = address[15:8];
    frame.bytes[3] = address[7:0];
    frame.bytes[4] = data[31:24];
    frame.bytes[5] = data[23:16];
    frame.bytes[6] = data[15:8];
    frame.bytes[7] = data[7:0];
    frame.bytes[8] = 8'h00;
    for (int k = 9; k < 16; k++)
      frame.bytes[k] = 8'hA0 + k[7:0];
    frame.length = length;
    frame.gap = gap;
    send_queue.push_back(frame);
    return sent.size() + send_queue.size() - 1;
  endfunction

  function bit idle();
    return send_queue.size() == 0 && !sending && gap_left == 0;
  endfunction

  function int posted();
    return sent.size() + send_queue.size();
  endfunction

  function bit returned(int index);
    return received.size() > index + pair_offset;
  endfunction

  function bit was_sent(int index);
    return sent.size() > index;
  endfunction

  function int result_length(int index);
    return received[index + pair_offset].length;
  endfunction

  function logic [7:0] result_byte(int index, int position);
    return received[index + pair_offset].bytes[position];
  endfunction

  function longint result_edge(int index);
    return received[index + pair_offset].edge_index;
  endfunction

  function logic [7:0] request_byte(int index, int position);
    return sent[index].bytes[position];
  endfunction

  function longint request_edge(int index);
    return sent[index].edge_index;
  endfunction

  function int received_count();
    return received.size();
  endfunction

  function int received_length(int position);
    return received[position].length;
  endfunction

  // Frames lost inside the ring by a ring reset are given up
  function void realign();
    pair_offset = received.size() - sent.size();
  endfunction

  // ==========================================================================
  // Driver and monitor, on the falling edge
  // ==========================================================================

  always @(posedge ring_clk)
    ring_edge <= ring_edge + 1;

  always @(negedge ring_clk) begin
    // Output side, as the next switch sees it at the coming edge
    if (ring_out_frame === 1'b1) begin
      if (!receiving) begin
        incoming = '0;
        incoming.edge_index = ring_edge + 1;
        receiving = 1;
      end
      if (incoming.length < 16)
        incoming.bytes[incoming.length] = ring_out_data;
      incoming.length++;
    end else if (receiving) begin
      receiving = 0;
      if (monitor_on)
        received.push_back(incoming);
      next_switch(incoming);
    end

    // Ring reset acts from the edge after the fourth low sample to the fourth high one
    if (ring_rst_n === 1'b0) begin
      reset_low_run++;
      reset_high_run = 0;
      if (reset_low_run == 5) begin
        reset_acting = 1;
        reset_count++;
      end
    end else begin
      reset_high_run++;
      reset_low_run = 0;
      if (reset_high_run == 5)
        reset_acting = 0;
    end
    if (reset_acting && ring_out_frame !== 1'b0)
      fail("ring_out_frame is high while the ring reset acts");

    // Input side
    if (sending) begin
      if (byte_index < current.length) begin
        ring_in_frame = 1;
        ring_in_data = current.bytes[byte_index < 16 ? byte_index : 15];
        byte_index++;
      end else begin
        sending = 0;
        ring_in_frame = 0;
        ring_in_data = 0;
        gap_left = current.gap - 1;
      end
    end else if (gap_left > 0) begin
      ring_in_frame = 0;
      ring_in_data = 0;
      gap_left--;
    end else if (send_queue.size() > 0) begin
      current = send_queue.pop_front();
      current.edge_index = ring_edge + 1;
      sent.push_back(current);
      sending = 1;
      ring_in_frame = 1;
      ring_in_data = current.bytes[0];
      byte_index = 1;
    end else begin
      ring_in_frame = 0;
      ring_in_data = 0;
    end
  end

  // ==========================================================================
  // Next switch: acts on complete frames only
  // ==========================================================================

  function void next_switch(frame_t frame);
    if (frame.length < 9)
      return;
    if (frame.bytes[0] == 0 || frame.bytes[0] > 7)
      return;
    if (frame.bytes[1] == 8'h02) begin
      next_writes++;
      next_write_hop.push_back(frame.bytes[0]);
      next_write_address.push_back({frame.bytes[2], frame.bytes[3]});
      next_write_data.push_back({frame.bytes[4], frame.bytes[5], frame.bytes[6], frame.bytes[7]});
    end else if (frame.bytes[1] == 8'h01) begin
      next_reads++;
    end
  endfunction

endmodule
