// Capture port, window framing and the status seen on the ring
//
// Every clk_sym cycle the port is registered and the symbol index advances by
// two on a beat. A cap_start beat opens a window when the block is idle and
// ready, and each beat of the open window goes to the beat crossing until the
// 1,024th completes it or a gap, an early start or a clk_dsp reset loses it.
// Window ends leave a tag and count in Gray code. The tag reaches the ring
// through a held register and toggle, launched at most once every 16 cycles
// so that the ring never takes it while it changes. active is high while any
// register here still has work to do on a coming edge, so that the clk_sym
// burst gate may stop them only where an edge would change nothing.

module rft_capture (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        sym_running,
    input  logic        dsp_running,

    input  logic        cap_valid,
    input  logic        cap_start,
    input  logic [63:0] cap_err,
    input  logic [23:0] cap_tx,

    input  logic        burst_busy,
    input  logic        burst_end,

    output logic        beat_send,
    output logic        beat_first,
    output logic [87:0] beat_data,
    output logic        window_open,
    output logic        window_lost,

    output logic [7:0]  window_count,
    output logic [7:0]  lost_count,
    output logic [7:0]  burst_count,
    output logic [31:0] tag_index,
    output logic        tag_lost,
    output logic [1:0]  tag_cause,
    output logic        tag_toggle,
    output logic        tag_live,

    output logic        active
);

  localparam int WINDOW_BEATS = 1024;
  localparam int TAG_SPACING  = 16;

  function automatic logic [7:0] gray_next(input logic [7:0] gray);
    logic [7:0] binary;
    binary[7] = gray[7];
    for (int i = 6; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    binary = binary + 8'd1;
    return binary ^ (binary >> 1);
  endfunction

  // Port registers
  logic        valid_q;
  logic        start_q;
  logic [63:0] err_q;
  logic [23:0] tx_q;

  always_ff @(posedge clk) begin
    valid_q <= cap_valid;
    start_q <= cap_start;
    err_q   <= cap_err;
    tx_q    <= cap_tx;
  end

  assign beat_data = {tx_q, err_q};

  // Symbol index, kept as a count of beats
  logic [30:0] beat_index;
  logic [31:0] symbol_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_index <= '0;
    end else if (valid_q) begin
      beat_index <= beat_index + 31'd1;
    end
  end

  assign symbol_index = {beat_index, 1'b0};

  // Ready after both domains have settled
  logic [3:0] settle_count;
  logic       ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_count <= '0;
    end else if (!sym_running || !dsp_running) begin
      settle_count <= '0;
    end else if (!ready) begin
      settle_count <= settle_count + 4'd1;
    end
  end

  assign ready = settle_count[3];

  // clk_dsp reset view
  // A rst_dsp_n pulse shorter than a clk_dsp cycle can leave the view low on
  // a single edge, on which a start beat may still open a window. The view of
  // the edge before is kept, so that such a window is lost on the next edge.
  logic dsp_running_last;
  logic dsp_reset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dsp_running_last <= 1'b0;
    end else begin
      dsp_running_last <= dsp_running;
    end
  end

  assign dsp_reset = !dsp_running || !dsp_running_last;

  // Window framing
  logic        window_active;
  logic [9:0]  beat_count;
  logic [31:0] start_index;
  logic        start_beat;
  logic        open_now;
  logic        busy_start;
  logic        lost_now;
  logic        window_beat;
  logic        complete_now;

  assign start_beat   = valid_q && start_q;
  assign open_now     = start_beat && ready && !window_active && !burst_busy;
  assign busy_start   = start_beat && ready && (window_active || burst_busy);
  assign lost_now     = window_active && (!valid_q || start_q || dsp_reset);
  assign window_beat  = window_active && valid_q && !start_q && !dsp_reset;
  assign complete_now = window_beat && (beat_count == 10'(WINDOW_BEATS - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_active <= 1'b0;
    end else if (open_now) begin
      window_active <= 1'b1;
    end else if (lost_now || complete_now) begin
      window_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (open_now) begin
      beat_count  <= 10'd1;
      start_index <= symbol_index;
    end else if (window_beat) begin
      beat_count <= beat_count + 10'd1;
    end
  end

  assign beat_send  = open_now || window_beat;
  assign beat_first = open_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_open <= 1'b0;
    end else begin
      window_open <= open_now;
    end
  end

  // The loss goes out unregistered, because the writeback must stop read
  // requests from the very next edge on.
  assign window_lost = lost_now;

  // Gray counters
  // An early start loses two windows in one cycle, so the second count is
  // carried into the next cycle to keep each Gray step to one bit.
  logic lost_carry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_count <= '0;
      lost_count   <= '0;
      burst_count  <= '0;
      lost_carry   <= 1'b0;
    end else begin
      if (complete_now) begin
        window_count <= gray_next(window_count);
      end
      if (lost_now || busy_start || lost_carry) begin
        lost_count <= gray_next(lost_count);
      end
      lost_carry <= (lost_now && busy_start) || (lost_carry && (lost_now || busy_start));
      if (burst_end) begin
        burst_count <= gray_next(burst_count);
      end
    end
  end

  // Tag of the last window that ended
  logic        tag_event;
  logic [32:0] tag_new;
  logic [32:0] tag_latest;
  logic        tag_pending;
  logic [3:0]  tag_quiet;
  logic        tag_launch;

  assign tag_event  = lost_now || complete_now || busy_start;
  assign tag_new    = busy_start ? {1'b1, symbol_index} : {lost_now, start_index};
  assign tag_launch = tag_pending && (tag_quiet == '0);

  // Loss cause
  // A start beat taken as a window while busy is the window that the tag
  // shows, so its code wins over the cause of the window that it cuts short.
  localparam logic [1:0] CAUSE_COMPLETE  = 2'b00;
  localparam logic [1:0] CAUSE_DSP_RESET = 2'b00;
  localparam logic [1:0] CAUSE_GAP       = 2'b01;
  localparam logic [1:0] CAUSE_EARLY     = 2'b10;
  localparam logic [1:0] CAUSE_BUSY      = 2'b11;

  logic [1:0] cause_new;
  logic [1:0] cause_latest;

  always_comb begin
    if (busy_start) begin
      cause_new = window_active ? CAUSE_EARLY : CAUSE_BUSY;
    end else if (!lost_now) begin
      cause_new = CAUSE_COMPLETE;
    end else if (dsp_reset) begin
      cause_new = CAUSE_DSP_RESET;
    end else if (!valid_q) begin
      cause_new = CAUSE_GAP;
    end else begin
      cause_new = CAUSE_EARLY;
    end
  end

  always_ff @(posedge clk) begin
    if (tag_event) begin
      tag_latest   <= tag_new;
      cause_latest <= cause_new;
    end
    if (tag_launch) begin
      {tag_lost, tag_index} <= tag_latest;
      tag_cause             <= cause_latest;
    end
  end

  // The ring clears its copy while tag_live is low, which lasts at least 16
  // cycles after a reset so that the 50 ns clock sees it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_pending <= 1'b0;
      tag_toggle  <= 1'b0;
      tag_quiet   <= 4'(TAG_SPACING - 1);
      tag_live    <= 1'b0;
    end else begin
      tag_pending <= tag_event || (tag_pending && !tag_launch);
      if (tag_launch) begin
        tag_toggle <= !tag_toggle;
        tag_quiet  <= 4'(TAG_SPACING - 1);
      end else if (tag_quiet != '0) begin
        tag_quiet <= tag_quiet - 4'd1;
      end
      if (tag_quiet == '0) begin
        tag_live <= 1'b1;
      end
    end
  end

  // Work left for a coming edge: a registered beat, the settling count, an
  // open window, a carried loss count, a tag waiting for its launch or its
  // spacing, and the live flag after a reset. Between windows none is set,
  // and every register above then holds on its edges, except the port's
  // start, err and tx copies, which follow the bus but are read only with
  // valid_q.
  assign active = valid_q || !ready || window_active || lost_carry || tag_pending || (tag_quiet != '0) || !tag_live;

endmodule
