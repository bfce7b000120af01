// Four-state check: every output is known once the resets have acted

`timescale 1ns/1ps

module murter_rft_xcheck_tb;

  localparam int SETTLE_CYCLES = 40;
  localparam int BEATS = 1024;
  localparam int TAPS = 448;
  localparam int BURST_CYCLES = 12000;
  // pass_count 0 and step_shift 8, so the burst goes from the tap reads straight to the writeback
  localparam logic [71:0] CONFIG = 72'h08;

  logic        clk_dsp = 1'b0;
  logic        clk_sym = 1'b0;
  logic        clk_ring = 1'b0;
  logic        scan_clk = 1'b0;
  logic        rst_sym_n = 1'b0;
  logic        rst_dsp_n = 1'b0;
  logic        rst_ring_n = 1'b0;
  logic        cap_valid = 1'bx;
  logic        cap_start = 1'bx;
  logic [63:0] cap_err = 'x;
  logic [23:0] cap_tx = 'x;
  logic        tap_req;
  logic        tap_we;
  logic [8:0]  tap_addr;
  logic [15:0] tap_wdata;
  logic        tap_ack = 1'b0;
  logic [15:0] tap_rdata = 'x;
  logic [1:0]  ring_in_ctrl = 2'bxx;
  logic        ring_in_data = 1'bx;
  logic [1:0]  ring_out_ctrl;
  logic        ring_out_data;
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  int          writes = 0;
  logic        request_seen = 1'b0;
  logic        checking = 1'b0;
  logic        checking_ring = 1'b0;
  int          errors = 0;

  murter_rft dut (
    .clk_dsp       (clk_dsp),
    .clk_sym       (clk_sym),
    .clk_ring      (clk_ring),
    .scan_clk      (scan_clk),
    .rst_sym_n     (rst_sym_n),
    .rst_dsp_n     (rst_dsp_n),
    .rst_ring_n    (rst_ring_n),
    .cap_valid     (cap_valid),
    .cap_start     (cap_start),
    .cap_err       (cap_err),
    .cap_tx        (cap_tx),
    .tap_req       (tap_req),
    .tap_we        (tap_we),
    .tap_addr      (tap_addr),
    .tap_wdata     (tap_wdata),
    .tap_ack       (tap_ack),
    .tap_rdata     (tap_rdata),
    .ring_in_ctrl  (ring_in_ctrl),
    .ring_in_data  (ring_in_data),
    .ring_out_ctrl (ring_out_ctrl),
    .ring_out_data (ring_out_data),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Clocks, rising edges of clk_dsp and clk_sym aligned every 48 ns
  always #6.0 clk_dsp = ~clk_dsp;
  always #8.0 clk_sym = ~clk_sym;
  initial begin
    #3.1;
    forever #25.0 clk_ring = ~clk_ring;
  end

  // Canceller answering one cycle after a request
  always @(posedge clk_sym) begin
    tap_ack <= #1 tap_req;
    tap_rdata <= #1 {7'd0, tap_addr};
  end

  // Tap writes, counted at the rise of each request
  always @(posedge clk_sym) begin
    if (tap_req === 1'b1 && !request_seen && tap_we === 1'b1) begin
      writes++;
    end
    request_seen <= tap_req === 1'b1;
  end

  // Output checks
  always @(negedge clk_sym) begin
    if (checking) begin
      if ($isunknown({tap_req, tap_we, tap_addr, tap_wdata, scan_out})) begin
        errors++;
        $error("unknown clk_sym output at %0t: req %b we %b addr %h wdata %h scan_out %h",
               $time, tap_req, tap_we, tap_addr, tap_wdata, scan_out);
      end
    end
  end

  always @(negedge clk_ring) begin
    if (checking_ring) begin
      if ($isunknown({ring_out_ctrl, ring_out_data})) begin
        errors++;
        $error("unknown ring output at %0t: ctrl %b data %b", $time, ring_out_ctrl, ring_out_data);
      end
    end
  end

  // Stimulus
  // The functional inputs are unknown while the resets are asserted, since no output may depend on them
  // then. The ring outputs go idle on the third clk_ring edge after the reset reaches the ring's
  // synchronizers, and the first edge is where a reset that was low from time zero does so. The clk_sym
  // outputs are checked once the reset state has passed the two-flop synchronizers.
  initial begin
    fork
      begin
        repeat (4) @(posedge clk_ring);
        checking_ring = 1'b1;
      end
      begin
        repeat (6) @(posedge clk_sym);
        checking = 1'b1;
      end
    join
    repeat (8) @(posedge clk_ring);
    @(posedge clk_sym);
    #1;
    cap_valid = 1'b0;
    cap_start = 1'b0;
    cap_err = '0;
    cap_tx = '0;
    ring_in_ctrl = 2'b00;
    ring_in_data = 1'b0;
    rst_sym_n = 1'b1;
    rst_dsp_n = 1'b1;
    rst_ring_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge clk_sym);

    // Configuration, least significant bit first
    @(posedge clk_ring);
    #1;
    ring_in_ctrl = 2'b10;
    for (int position = 0; position < 72; position++) begin
      ring_in_data = CONFIG[position];
      @(posedge clk_ring);
      #1;
    end
    ring_in_ctrl = 2'b11;
    ring_in_data = 1'b0;
    @(posedge clk_ring);
    #1;
    ring_in_ctrl = 2'b00;

    repeat (100) @(posedge clk_sym);
    #1;
    cap_valid = 1'b1;
    cap_start = 1'b1;
    for (int beat = 0; beat < BEATS; beat++) begin
      cap_err = {$urandom, $urandom};
      cap_tx = 24'h249249;
      @(posedge clk_sym);
      #1;
      cap_start = 1'b0;
    end
    cap_valid = 1'b0;

    repeat (20) @(posedge clk_ring);
    #1;
    ring_in_ctrl = 2'b01;
    @(posedge clk_ring);
    #1;
    ring_in_ctrl = 2'b10;
    repeat (72) @(posedge clk_ring);
    #1;
    ring_in_ctrl = 2'b00;

    // Writeback of the burst-time taps
    fork
      wait (writes == TAPS && tap_req === 1'b0);
      repeat (BURST_CYCLES) @(posedge clk_sym);
    join_any
    disable fork;
    if (writes != TAPS) begin
      errors++;
      $error("the burst wrote %0d of %0d taps within %0d clk_sym cycles", writes, TAPS, BURST_CYCLES);
    end else begin
      $display("writeback of %0d taps ended at %0t", writes, $time);
    end
    repeat (200) @(posedge clk_sym);

    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
