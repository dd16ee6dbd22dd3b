// ============================================================================
// ssw_core_input.sv : core input buffer and head-of-line control
// ============================================================================

module ssw_core_input
  import ssw_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // Link from the slice
  input  logic                 ing_valid,
  input  logic [DATA_BITS-1:0] ing_data,
  input  logic                 ing_last,
  input  logic                 ing_header,
  input  logic [PORTS-1:0]     ing_dest,
  input  logic                 ing_packet_mode,
  output logic                 ing_credit,

  // Output state, one bit per egress port
  input  logic [PORTS-1:0]     credit_ok,
  input  logic [PORTS-1:0]     start_ok,
  input  logic [PORTS-1:0]     granted,
  input  logic [PORTS-1:0]     held,
  input  logic [PORTS-1:0]     owned_next,
  input  logic [PORTS-1:0]     select_next,

  // Head beat
  output logic [DATA_BITS-1:0] head_data,
  output logic                 head_last,
  output logic                 move,
  output logic [PORTS-1:0]     target,
  output logic                 start,
  output logic                 finish,
  output logic                 header_discard,
  output logic                 drain,

  // Requests to the arbiters and the pointer
  output logic                 waiting,
  output logic [PORTS-1:0]     request,
  output logic                 request_unicast,
  output logic [PORTS-1:0]     next_request,
  output logic                 next_unicast,
  output logic                 next_within,
  input  logic [PORTS-1:0]     claim_stall,
  output logic                 blocked,
  output logic                 pending,

  // Status
  output logic [PORTS-1:0]     status_request,
  output logic                 started,
  output logic [SID_BITS-1:0]  stream_id,
  output logic [3:0]           level,
  output logic                 circuit_at_head
);

  function automatic logic single_bit(input logic [PORTS-1:0] value);
    logic seen;
    logic many;
    seen = 1'b0;
    many = 1'b0;
    for (int k = 0; k < PORTS; k++) begin
      many = many | (seen & value[k]);
      seen = seen | value[k];
    end
    return seen & ~many;
  endfunction

  // ==========================================================================
  // Input register
  // ==========================================================================

  logic                 in_valid;
  logic [DATA_BITS-1:0] in_data;
  logic                 in_last;
  logic                 in_header;
  logic [PORTS-1:0]     in_dest;
  logic                 packet_mode;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid    <= 1'b0;
      in_last     <= 1'b0;
      in_header   <= 1'b0;
      packet_mode <= 1'b0;
    end
    else begin
      in_valid    <= ing_valid;
      in_last     <= ing_last;
      in_header   <= ing_header;
      packet_mode <= ing_packet_mode;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= ing_data;
    in_dest <= ing_dest;
  end

  // ==========================================================================
  // Ownership copies
  // ==========================================================================

  // Local copies of the arbiters' ownership and circuit-select registers,
  // loaded from the same next values. They keep the ownership fan-out to
  // every input off the request paths.
  logic [PORTS-1:0] circuit_owned;
  logic [PORTS-1:0] circuit_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      circuit_owned  <= '0;
      circuit_select <= '0;
    end
    else begin
      circuit_owned  <= owned_next;
      circuit_select <= select_next;
    end
  end

  // ==========================================================================
  // Beat buffer
  // ==========================================================================

  // The buffer holds the beats behind the head register, so it needs one
  // entry less than the credits. Every entry has its own clock gate. The
  // input register is written into the entry at the write pointer whenever
  // it holds a beat, and the pointer moves on only if the beat stays. This
  // keeps the late move decision off the entry gates.
  localparam int DEPTH = CORE_IN_DEPTH - 1;

  logic [DEPTH-1:0][DATA_BITS-1:0] entry_data;
  logic [DEPTH-1:0]                entry_last;
  logic [DEPTH-1:0]                entry_header;
  logic [DEPTH-1:0][PORTS-1:0]     entry_dest;
  logic [DEPTH-1:0]                read_pointer;
  logic [DEPTH-1:0]                write_pointer;
  logic [3:0]                      count;
  logic                            head_full;
  logic                            buffered;

  logic leave;
  logic push;
  logic pop;

  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic                 entry_clk;
    logic [DATA_BITS-1:0] data_q;
    logic                 last_q;
    logic                 header_q;
    logic [PORTS-1:0]     dest_q;

    ssw_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (in_valid & write_pointer[k]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q   <= in_data;
      last_q   <= in_last;
      header_q <= in_header;
      dest_q   <= in_dest;
    end

    assign entry_data[k]   = data_q;
    assign entry_last[k]   = last_q;
    assign entry_header[k] = header_q;
    assign entry_dest[k]   = dest_q;
  end

  // The count covers the head register and the buffer. The input register
  // goes to the buffer only behind a full head register that keeps its beat
  // or is refilled from the buffer.
  logic       enter;
  logic       depart;
  logic [3:0] count_next;

  assign enter      = in_valid & ~(leave & ~head_full);
  assign depart     = leave & head_full;
  assign count_next = count + 4'(enter) - 4'(depart);

  assign push = in_valid & head_full & (buffered | ~leave);
  assign pop  = leave & buffered;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer  <= DEPTH'(1);
      write_pointer <= DEPTH'(1);
      count         <= '0;
      head_full     <= 1'b0;
      buffered      <= 1'b0;
    end
    else begin
      if (pop) begin
        read_pointer <= {read_pointer[DEPTH-2:0], read_pointer[DEPTH-1]};
      end
      if (push) begin
        write_pointer <= {write_pointer[DEPTH-2:0], write_pointer[DEPTH-1]};
      end
      count     <= count_next;
      head_full <= count_next != '0;
      buffered  <= count_next > 4'd1;
    end
  end

  // ==========================================================================
  // Buffer read
  // ==========================================================================

  logic [DATA_BITS-1:0] read_data;
  logic                 read_last;
  logic                 read_header;
  logic [PORTS-1:0]     read_dest;

  always_comb begin
    read_data   = '0;
    read_last   = 1'b0;
    read_header = 1'b0;
    read_dest   = '0;
    for (int k = 0; k < DEPTH; k++) begin
      read_data   = read_data | (entry_data[k] & {DATA_BITS{read_pointer[k]}});
      read_last   = read_last | (entry_last[k] & read_pointer[k]);
      read_header = read_header | (entry_header[k] & read_pointer[k]);
      read_dest   = read_dest | (entry_dest[k] & {PORTS{read_pointer[k]}});
    end
  end

  // ==========================================================================
  // Head register
  // ==========================================================================

  // The head register loads the oldest beat behind it whenever it is empty
  // or its beat leaves. With the head register empty the input register is
  // the head (bypass), which keeps a circuit beat at one cycle through the
  // core.
  logic                 head_clk;
  logic                 head_load;
  logic [DATA_BITS-1:0] stored_data;
  logic                 stored_last;
  logic                 stored_header;
  logic [PORTS-1:0]     stored_dest;

  assign head_load = leave | ~head_full;

  ssw_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    stored_data   <= buffered ? read_data : in_data;
    stored_last   <= buffered ? read_last : in_last;
    stored_header <= buffered ? read_header : in_header;
    stored_dest   <= buffered ? read_dest : in_dest;
  end

  // ==========================================================================
  // Head beat and the beat behind it
  // ==========================================================================

  logic                 head_valid;
  logic                 head_header;
  logic [PORTS-1:0]     head_dest;
  logic                 next_valid;
  logic                 next_header;
  logic [PORTS-1:0]     next_raw;

  assign head_valid  = head_full | in_valid;
  assign head_data   = head_full ? stored_data : in_data;
  assign head_last   = head_full ? stored_last : in_last;
  assign head_header = head_full ? stored_header : in_header;
  assign head_dest   = head_full ? stored_dest : in_dest;

  assign next_valid  = head_full & (buffered | in_valid);
  assign next_header = buffered ? read_header : in_header;
  assign next_raw    = buffered ? read_dest : in_dest;

  // ==========================================================================
  // Packet state at the head
  // ==========================================================================

  logic             packet_open;
  logic             discarding;
  logic             idle;
  logic             circuit_beat;
  logic [PORTS-1:0] dest;
  logic [PORTS-1:0] hold;
  logic             header_go;
  logic             body_go;
  logic             circuit_go;
  logic             body_discard;

  assign idle         = ~packet_open & ~discarding;
  assign waiting      = idle & head_valid & head_header;
  assign circuit_beat = idle & head_valid & ~head_header;

  // Circuit-owned outputs leave every header's destination
  assign dest = head_dest & ~circuit_owned & {PORTS{waiting}};
  assign hold = granted & held;

  // A multicast header needs every target granted and open in one cycle
  assign header_go  = waiting & (|dest) & (&(~dest | (granted & start_ok)));
  assign body_go    = packet_open & head_valid & (&(~hold | credit_ok));
  assign circuit_go = circuit_beat & (|circuit_select) & (&(~circuit_select | credit_ok));

  assign header_discard = waiting & ~(|dest);
  assign body_discard   = discarding & head_valid;
  assign drain          = circuit_beat & ~(|circuit_select) & packet_mode;

  assign move   = header_go | body_go | circuit_go;
  assign leave  = move | header_discard | body_discard | drain;
  assign start  = header_go;
  assign finish = (header_go | body_go) & head_last;
  assign target = ({PORTS{header_go}} & dest) | ({PORTS{body_go}} & hold) | ({PORTS{circuit_go}} & circuit_select);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_open <= 1'b0;
      discarding  <= 1'b0;
    end
    else begin
      if (header_go && !head_last) begin
        packet_open <= 1'b1;
      end
      else if (body_go && head_last) begin
        packet_open <= 1'b0;
      end

      if (header_discard && !head_last) begin
        discarding <= 1'b1;
      end
      else if (body_discard && head_last) begin
        discarding <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_id <= '0;
    end
    else if (header_go) begin
      stream_id <= head_data[SID_BITS-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ing_credit <= 1'b0;
    end
    else begin
      ing_credit <= leave;
    end
  end

  // ==========================================================================
  // Requests
  // ==========================================================================

  logic [PORTS-1:0] next_dest;
  logic [PORTS-1:0] next_span;
  logic             next_follows;

  // Header behind the packet at the head, once the head is that packet's
  // last beat. The arbiters see it as a request of its own, which lets
  // packets from one input follow each other with no idle beat. A one-beat
  // packet waiting at the head spans its own destination, an open packet
  // the outputs it holds.
  assign next_follows = head_valid & head_last & next_valid & next_header & (packet_open | waiting);
  assign next_dest    = next_raw & ~circuit_owned & {PORTS{next_follows}};
  assign next_span    = hold | dest;

  assign next_request    = next_dest;
  assign next_unicast    = single_bit(next_dest);
  assign next_within     = (|next_dest) & ~(|(next_dest & ~next_span));

  // The arbiters qualify the request with waiting themselves, which keeps
  // the head decode off the unicast check.
  assign request         = head_dest & ~circuit_owned;
  assign request_unicast = single_bit(request);

  // ==========================================================================
  // Turns of a claimer's blocking
  // ==========================================================================

  // Only the arbiters that this header claims read these, and a claimer
  // waits in the head register, so they take its destination from there
  // and stay off the head decode. A turn ends in the first cycle in which no
  // port of the destination has been stalled in every cycle since the turn
  // began, and the next turn begins in that cycle.
  logic [PORTS-1:0] relieved;

  assign blocked = |(stored_dest & claim_stall);
  assign pending = |(stored_dest & claim_stall & ~relieved);

  always_ff @(posedge clk) begin
    if (!rst_n || !waiting || !pending) begin
      relieved <= '0;
    end
    else begin
      relieved <= relieved | ~claim_stall;
    end
  end

  // ==========================================================================
  // Status
  // ==========================================================================

  // An idle input holds nothing and an open one has no waiting header
  assign status_request  = hold | dest;
  assign started         = packet_open;
  assign level           = count + 4'(in_valid);
  assign circuit_at_head = circuit_beat;

  // ==========================================================================
  // Assertions
  // ==========================================================================

`ifndef SYNTHESIS
  // Checks start once rst_n has been seen low for 8 cycles, the shortest
  // legal reset. A shorter low run can come out of a reset pipeline that
  // starts unknown or random, and leaves the rest of the switch unreset.
  logic       checking;
  logic [3:0] reset_run;

  initial begin
    checking  = 1'b0;
    reset_run = '0;
  end

  always @(posedge clk) begin
    if (rst_n !== 1'b0) begin
      reset_run <= '0;
    end
    else if (reset_run != 4'd8) begin
      reset_run <= reset_run + 4'd1;
    end

    if (reset_run == 4'd8) begin
      checking <= 1'b1;
    end
  end

  a_no_overflow : assert property (@(posedge clk) disable iff (!checking || rst_n !== 1'b1) !(push && !pop && count == 4'(CORE_IN_DEPTH)));
  a_head_first : assert property (@(posedge clk) disable iff (!checking || rst_n !== 1'b1) !(buffered && !head_full));
  a_header_framing : assert property (@(posedge clk) disable iff (!checking || rst_n !== 1'b1) !(packet_open && head_valid && head_header));
  a_open_holds : assert property (@(posedge clk) disable iff (!checking || rst_n !== 1'b1) !(packet_open && hold == '0));
`endif

endmodule
