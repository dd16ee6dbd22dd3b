// ============================================================================
// ssw_ring_node.sv : configuration ring node and register access bridge
// ============================================================================

module ssw_ring_node
  import ssw_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,
  input  logic        clk,
  input  logic        rst_n,
  output logic        cfg_req,
  output logic        cfg_write,
  output logic [15:0] cfg_addr,
  output logic [31:0] cfg_wdata,
  input  logic [31:0] cfg_rdata,
  input  logic        cfg_error
);

  // ==========================================================================
  // Frame slots
  // ==========================================================================

  // Byte b of a frame is in the input register in slot b and is chosen for
  // the output register in slot b + OUT_STAGE. A write request rises at the
  // end of slot 8 and its status is chosen in slot 12, so the node delay
  // must not drop below 6 or the handshake loses its three ring cycles.
  localparam int OUT_STAGE               = RING_NODE_DELAY - 2;
  localparam logic [3:0] ADDR_SLOT       = 4'd3;
  localparam logic [3:0] LAST_SLOT       = 4'd8;
  localparam logic [3:0] HOP_SLOT        = 4'(OUT_STAGE);
  localparam logic [3:0] DATA_SLOT       = 4'(4 + OUT_STAGE);
  localparam logic [3:0] STATUS_SLOT     = 4'(8 + OUT_STAGE);

  // ==========================================================================
  // Ring domain
  // ==========================================================================

  logic [OUT_STAGE:0][7:0] stage_data;
  logic [OUT_STAGE:0]      stage_frame;
  logic [7:0]              out_data;
  logic [7:0]              out_data_q;
  logic                    out_frame_q;

  logic                    armed;
  logic                    frame_start;
  logic [3:0]              slot;
  logic                    intact;
  logic                    intact_now;
  logic                    target;
  logic                    command_read;
  logic                    command_write;
  logic                    acting;
  logic                    request;
  logic                    read_request;
  logic                    write_request;
  logic                    answered;
  logic                    answered_now;
  logic                    acknowledge_sync;
  logic [15:0]             held_addr;
  logic                    held_write;
  logic [31:0]             held_wdata;
  logic [7:0]              reply_byte;
  logic [7:0]              status;

  // Main-domain reply, read in the ring domain once acknowledged
  logic                    acknowledge;
  logic [31:0]             reply_data;
  logic                    reply_error;

  // Input register and delay line
  always_ff @(posedge ring_clk) begin
    stage_data[0] <= ring_in_data;
    stage_frame[0] <= ring_in_frame;
    for (int k = 1; k <= OUT_STAGE; k++) begin
      stage_data[k] <= stage_data[k-1];
    end
    if (!ring_rst_n) begin
      stage_frame[OUT_STAGE:1] <= '0;
    end
    else begin
      stage_frame[1] <= stage_frame[0] & armed;
      for (int k = 2; k <= OUT_STAGE; k++) begin
        stage_frame[k] <= stage_frame[k-1];
      end
    end
  end

  // Frame tracking
  assign frame_start = stage_frame[0] & ~stage_frame[1] & armed;
  assign intact_now = intact & (stage_frame[0] | (slot > LAST_SLOT));
  assign acting = target & intact_now;
  assign answered_now = answered | (request & acknowledge_sync);

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      armed <= 1'b0;
      slot <= '0;
      intact <= 1'b0;
      target <= 1'b0;
      command_read <= 1'b0;
      command_write <= 1'b0;
    end
    else begin
      if (!stage_frame[0]) begin
        armed <= 1'b1;
      end

      if (frame_start) begin
        slot <= 4'd1;
      end
      else if (slot == STATUS_SLOT) begin
        slot <= '0;
      end
      else if (slot != '0) begin
        slot <= slot + 4'd1;
      end

      if (frame_start) begin
        intact <= 1'b1;
        target <= (stage_data[0] == 8'd1);
      end
      else if (slot != '0) begin
        intact <= intact_now;
      end

      if (slot == 4'd1) begin
        command_read <= (stage_data[0] == RING_CMD_READ);
        command_write <= (stage_data[0] == RING_CMD_WRITE);
      end
    end
  end

  // Request to the main domain
  assign read_request = (slot == ADDR_SLOT) & acting & command_read & ~acknowledge_sync;
  assign write_request = (slot == LAST_SLOT) & acting & command_write & ~acknowledge_sync;

  // A request is raised only in its own slot, so an answer that comes back
  // later than the slot budget allows is impossible. Missing the slot while
  // the previous acknowledge is still high gives TIMEOUT.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      request <= 1'b0;
      answered <= 1'b0;
    end
    else if (frame_start) begin
      request <= 1'b0;
      answered <= 1'b0;
    end
    else if (request && acknowledge_sync) begin
      request <= 1'b0;
      answered <= 1'b1;
    end
    else if (read_request || write_request) begin
      request <= 1'b1;
    end
    else if (slot == DATA_SLOT && command_read) begin
      request <= 1'b0;
    end
    else if (slot == STATUS_SLOT) begin
      request <= 1'b0;
    end
  end

  // Held address and data
  always_ff @(posedge ring_clk) begin
    if (slot == ADDR_SLOT && target) begin
      held_addr <= {stage_data[1], stage_data[0]};
      held_write <= command_write;
    end
    if (slot == LAST_SLOT && target && command_write) begin
      held_wdata <= {stage_data[4], stage_data[3], stage_data[2], stage_data[1]};
    end
  end

  // Byte replacement
  always_comb begin
    case (slot - DATA_SLOT)
      4'd0:    reply_byte = reply_data[31:24];
      4'd1:    reply_byte = reply_data[23:16];
      4'd2:    reply_byte = reply_data[15:8];
      default: reply_byte = reply_data[7:0];
    endcase
  end

  always_comb begin
    status = '0;
    if (!command_read && !command_write) begin
      status[RING_STATUS_COMMAND] = 1'b1;
    end
    else if (!answered_now) begin
      status[RING_STATUS_TIMEOUT] = 1'b1;
    end
    else if (reply_error) begin
      status[RING_STATUS_DECODE] = 1'b1;
    end
    else begin
      status[RING_STATUS_DONE] = 1'b1;
    end
  end

  always_comb begin
    out_data = stage_data[OUT_STAGE];
    if (slot == HOP_SLOT && intact_now && stage_data[OUT_STAGE] != 8'd0) begin
      out_data = stage_data[OUT_STAGE] - 8'd1;
    end
    if (acting && command_read && slot >= DATA_SLOT && slot < STATUS_SLOT) begin
      out_data = answered_now ? reply_byte : 8'd0;
    end
    if (acting && slot == STATUS_SLOT) begin
      out_data = status;
    end
  end

  // Output register
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      out_data_q <= '0;
      out_frame_q <= 1'b0;
    end
    else begin
      out_data_q <= out_data;
      out_frame_q <= stage_frame[OUT_STAGE];
    end
  end

  // Gated with the reset so the strobe is low in the first reset cycle too
  assign ring_out_data = out_data_q;
  assign ring_out_frame = out_frame_q & ring_rst_n;

  // ==========================================================================
  // Handshake synchronizers
  // ==========================================================================

  logic request_sync;

  ssw_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  ssw_sync u_acknowledge_sync (
    .clk (ring_clk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  // ==========================================================================
  // Main domain
  // ==========================================================================

  logic request_record;
  logic request_rise;
  logic reply_pending;

  // The record follows the request in reset as well, so a request that
  // rose during reset is never taken for a new one afterwards.
  always_ff @(posedge clk) begin
    request_record <= request_sync;
  end

  assign request_rise = request_sync & ~request_record;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_req <= 1'b0;
      reply_pending <= 1'b0;
      acknowledge <= 1'b0;
    end
    else begin
      cfg_req <= request_rise;
      reply_pending <= cfg_req;
      if (reply_pending && request_sync) begin
        acknowledge <= 1'b1;
      end
      else if (!request_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // Access capture
  always_ff @(posedge clk) begin
    if (request_rise) begin
      cfg_write <= held_write;
      cfg_addr <= held_addr;
      cfg_wdata <= held_wdata;
    end
  end

  // Reply capture
  always_ff @(posedge clk) begin
    if (reply_pending) begin
      reply_data <= cfg_rdata & {32{~cfg_error}};
      reply_error <= cfg_error;
    end
  end

endmodule
