// Register ring segment on clk_ring
//
// Commands act on the 72-bit shift register at the edge where they arrive,
// and command and outgoing bit pass on one cycle later. Status from clk_sym
// comes in through synchronizers: the Gray counters and busy bit by bit, the
// window tag when its toggle changes. The configuration for a burst is copied
// into a separate register when the engine's request arrives and held until
// the request falls, so updates of the readable fields are never blocked.

module rft_ring (
    input  logic        clk,
    // The reset also feeds a synchronizer as data, for the outgoing flops.
    // verilator lint_off SYNCASYNCNET
    input  logic        rst_n,
    // verilator lint_on SYNCASYNCNET

    input  logic [1:0]  ring_in_ctrl,
    input  logic        ring_in_data,
    output logic [1:0]  ring_out_ctrl,
    output logic        ring_out_data,

    input  logic [7:0]  window_count,
    input  logic [7:0]  lost_count,
    input  logic [7:0]  burst_count,
    input  logic        busy,
    input  logic [31:0] tag_index,
    input  logic        tag_lost,
    input  logic [1:0]  tag_cause,
    input  logic        tag_toggle,
    input  logic        tag_live,

    input  logic        cfg_req,
    output logic        cfg_ack,
    output logic [3:0]  cfg_step,
    output logic [3:0]  cfg_passes,
    output logic [3:0]  cfg_next_step
);

  localparam logic [1:0] CAPTURE = 2'b01;
  localparam logic [1:0] SHIFT   = 2'b10;
  localparam logic [1:0] UPDATE  = 2'b11;

  // Synchronizers
  // These have no reset, so that the toggle is already valid at the first
  // edge after the ring reset is released.
  logic [23:0] counts_sync;
  logic [3:0]  status_sync;
  logic        busy_sync;
  logic        toggle_sync;
  logic        live_sync;
  logic        request_sync;

  rft_sync #(
      .WIDTH(24)
  ) u_sync_counts (
      .clk     (clk),
      .rst_n   (1'b1),
      .data_in ({burst_count, lost_count, window_count}),
      .data_out(counts_sync)
  );

  rft_sync #(
      .WIDTH(4)
  ) u_sync_status (
      .clk     (clk),
      .rst_n   (1'b1),
      .data_in ({busy, tag_toggle, tag_live, cfg_req}),
      .data_out(status_sync)
  );

  assign {busy_sync, toggle_sync, live_sync, request_sync} = status_sync;

  // Readable fields
  logic [3:0]  step_shift;
  logic [3:0]  pass_count;
  logic [3:0]  next_step_shift;
  logic [34:0] tag_copy;
  logic        toggle_seen;
  logic        running;
  logic [71:0] shift_register;

  // Tag capture
  // The first cycle after reset takes the toggle as seen, so a tag from
  // before the reset is not shown. While clk_sym is in reset the copy is 0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running     <= 1'b0;
      toggle_seen <= 1'b0;
      tag_copy    <= '0;
    end else begin
      running <= 1'b1;
      if (!running) begin
        toggle_seen <= toggle_sync;
      end else if (!live_sync) begin
        toggle_seen <= 1'b0;
        tag_copy    <= '0;
      end else if (toggle_sync != toggle_seen) begin
        toggle_seen <= toggle_sync;
        tag_copy    <= {tag_cause, tag_lost, tag_index};
      end
    end
  end

  // Reset state seen on clock edges
  // The outgoing command and bit change only on clk_ring edges, so a reset
  // never shows the next segment a command that was not sent.
  logic ring_live;

  rft_sync u_sync_ring_reset (
      .clk     (clk),
      .rst_n   (1'b1),
      .data_in (rst_n),
      .data_out(ring_live)
  );

  // Outgoing command and bit
  always_ff @(posedge clk) begin
    if (!ring_live) begin
      ring_out_ctrl <= 2'b00;
      ring_out_data <= 1'b0;
    end else begin
      ring_out_ctrl <= ring_in_ctrl;
      ring_out_data <= shift_register[0];
    end
  end

  // Commands
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_register <= '0;
      step_shift     <= 4'd8;
      pass_count     <= 4'd8;
      next_step_shift <= 4'd0;
    end else if (ring_live) begin
      case (ring_in_ctrl)
        CAPTURE: begin
          shift_register <= {next_step_shift, tag_copy[34:33], busy_sync, tag_copy[32:0], counts_sync, pass_count, step_shift};
        end
        SHIFT: begin
          shift_register <= {ring_in_data, shift_register[71:1]};
        end
        UPDATE: begin
          step_shift <= shift_register[3:0];
          pass_count <= shift_register[7:4];
          next_step_shift <= shift_register[71:68];
        end
        default: begin
        end
      endcase
    end
  end

  // Configuration handshake
  // The copy has no reset: a ring reset drops cfg_ack while the engine may
  // still be sampling the copy, which must not change under it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
    end else if (request_sync && !cfg_ack && running) begin
      cfg_ack <= 1'b1;
    end else if (!request_sync) begin
      cfg_ack <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (request_sync && !cfg_ack && running) begin
      {cfg_next_step, cfg_passes, cfg_step} <= {next_step_shift, pass_count, step_shift};
    end
  end

endmodule
