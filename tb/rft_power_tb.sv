// Power run of murter_rft: one eight-pass refresh burst, then a long idle spell between bursts
//
// This is not the verification bench. It drives the block as a live chip would around one burst,
// for the power report of the idle spell (make power-spell):
// - the workload window on the capture bus, then the bus idle: cap_valid and cap_start low and the
//   data lines held, as the capture source leaves them between windows;
// - the canceller answering the burst's reads and writes, then a quiet tap port;
// - the ring master polling the ring through the whole run: a capture, 288 shifts (this segment
//   and three others of a chip's ring), an update that writes this segment's configuration again,
//   and 10 idle clk_ring cycles, one round every 15 us.
// The whole block is dumped from the edge that takes the last write ack (the burst end in the
// specification) to the end of the idle spell, which lasts idle_us (default 60 us). The power
// report reads a stretch in its middle. The burst's writes are checked against the model's vectors,
// so a block that did not run its burst fails the run.

`timescale 1ns/1ps

module rft_power_tb;

  localparam int BEATS = 1024;
  localparam int TRANSFERS = 448;
  localparam real DRIVE_NS = 1.0;
  localparam real RING_PERIOD_NS = 50.0;
  localparam int RING_SEGMENTS = 4;
  localparam int RING_IDLE_CYCLES = 10;
  localparam logic [1:0] RING_IDLE = 2'b00;
  localparam logic [1:0] RING_CAPTURE = 2'b01;
  localparam logic [1:0] RING_SHIFT = 2'b10;
  localparam logic [1:0] RING_UPDATE = 2'b11;
  localparam real WATCHDOG_NS = 4.0e6;

  logic        clk_dsp;
  logic        clk_sym;
  logic        clk_ring;
  logic        scan_clk;
  logic        rst_sym_n;
  logic        rst_dsp_n;
  logic        rst_ring_n;
  logic        cap_valid;
  logic        cap_start;
  logic [63:0] cap_err;
  logic [23:0] cap_tx;
  logic        tap_req;
  logic        tap_we;
  logic [8:0]  tap_addr;
  logic [15:0] tap_wdata;
  logic        tap_ack;
  logic [15:0] tap_rdata;
  logic [1:0]  ring_in_ctrl;
  logic        ring_in_data;
  logic [1:0]  ring_out_ctrl;
  logic        ring_out_data;
  logic        scan_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic        idle;
  logic        passing;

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

  rft_canceller_model canc (
    .clk_sym   (clk_sym),
    .tap_req   (tap_req),
    .tap_we    (tap_we),
    .tap_addr  (tap_addr),
    .tap_wdata (tap_wdata),
    .tap_ack   (tap_ack),
    .tap_rdata (tap_rdata)
  );

  rft_burst_phases phases (
    .clk_sym   (clk_sym),
    .cap_valid (cap_valid),
    .cap_start (cap_start),
    .tap_req   (tap_req),
    .tap_we    (tap_we),
    .tap_ack   (tap_ack),
    .idle      (idle),
    .passing   (passing)
  );

  real         period_ns;
  real         idle_us;
  string       vcd_name;
  int          errors;
  realtime     idle_start;
  realtime     burst_start;
  logic [87:0] window [0:BEATS-1];
  logic [15:0] taps [0:TRANSFERS-1];
  logic [15:0] result [0:TRANSFERS-1];

  // Clocks as in the verification bench: clk_sym is 4/3 of clk_dsp, rising edges aligned every four
  // clk_dsp periods; clk_ring at 20 MHz; scan_clk low in func mode
  initial begin
    period_ns = 12.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_dsp = 1'b0;
    clk_sym = 1'b0;
    #(period_ns);
    forever begin
      for (int tick = 0; tick < 24; tick++) begin
        if (tick % 3 == 0)
          clk_dsp = ~clk_dsp;
        if (tick % 4 == 0)
          clk_sym = ~clk_sym;
        #(period_ns / 6.0);
      end
    end
  end

  initial begin
    clk_ring = 1'b0;
    #7.3;
    forever #(RING_PERIOD_NS / 2.0) clk_ring = ~clk_ring;
  end

  initial
    scan_clk = 1'b0;

  initial begin
    #(WATCHDOG_NS);
    $display("ERROR %0t watchdog expired", $realtime);
    $display("POWER RUN FAIL");
    $fatal(1, "POWER RUN FAIL");
  end

  // Tap port address of transfer index, pair by pair (interface, Tap port)
  function automatic logic [8:0] address_of(int index);
    logic [8:0] pair;
    logic [8:0] tap;
    pair = 9'(index / 112);
    tap = 9'(index % 112);
    return (pair << 7) | tap;
  endfunction

  task automatic ring_command(logic [1:0] ctrl, logic data);
    @(posedge clk_ring);
    #(DRIVE_NS);
    ring_in_ctrl = ctrl;
    ring_in_data = data;
  endtask

  // The ring master's polling round. The last 72 bits shifted in are this segment's configuration,
  // reset values included (step_shift 8, pass_count 8, next_step_shift 0), so each update writes the
  // value the segment already holds. The other segments' bits are drawn at random.
  task automatic ring_round();
    logic [71:0] configuration;
    configuration = {4'd0, 60'h0, 4'd8, 4'd8};
    ring_command(RING_CAPTURE, 1'b0);
    for (int i = 0; i < 72 * (RING_SEGMENTS - 1); i++)
      ring_command(RING_SHIFT, 1'($urandom));
    for (int i = 0; i < 72; i++)
      ring_command(RING_SHIFT, configuration[i]);
    ring_command(RING_UPDATE, 1'b0);
    repeat (RING_IDLE_CYCLES)
      ring_command(RING_IDLE, 1'b0);
  endtask

  task automatic send_window();
    for (int i = 0; i < BEATS; i++) begin
      @(posedge clk_sym);
      #(DRIVE_NS);
      cap_valid = 1'b1;
      cap_start = i == 0;
      {cap_tx, cap_err} = window[i];
    end
    @(posedge clk_sym);
    #(DRIVE_NS);
    cap_valid = 1'b0;
    cap_start = 1'b0;
  endtask

  initial begin
    errors = 0;
    idle_us = 60.0;
    void'($value$plusargs("idle_us=%f", idle_us));
    if (!$value$plusargs("power_vcd=%s", vcd_name))
      vcd_name = "";
    void'($urandom(1));
    $readmemh("tests/cases/workload_window.hex", window);
    $readmemh("tests/cases/workload_taps.hex", taps);
    $readmemh("tests/cases/workload_8pass.hex", result);
    if (^window[BEATS-1] === 1'bx || ^result[TRANSFERS-1] === 1'bx) begin
      $display("POWER RUN FAIL: vectors not read");
      $fatal(1, "POWER RUN FAIL");
    end

    // Power-on, as in the verification bench
    rst_sym_n = 1'b0;
    rst_dsp_n = 1'b0;
    rst_ring_n = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'h0;
    cap_valid = 1'b0;
    cap_start = 1'b0;
    cap_err = 64'h0;
    cap_tx = 24'h0;
    ring_in_ctrl = RING_IDLE;
    ring_in_data = 1'b0;
    canc.max_delay = 0;
    for (int i = 0; i < TRANSFERS; i++) begin
      canc.taps[address_of(i)] = taps[i];
      canc.expected[i] = result[i];
      canc.alternative[i] = result[i];
    end
    repeat (4) @(posedge clk_ring);
    canc.checking = 1;
    @(posedge clk_ring);
    #(DRIVE_NS);
    rst_ring_n = 1'b1;
    @(posedge clk_sym);
    #(DRIVE_NS);
    rst_dsp_n = 1'b1;
    repeat (3) @(posedge clk_sym);
    #(DRIVE_NS);
    rst_sym_n = 1'b1;
    repeat (30) @(posedge clk_sym);

    // The ring master polls from here to the end of the run
    fork
      forever ring_round();
    join_none

    // One burst with the reset configuration: eight passes, step 8
    canc.start_burst();
    @(posedge clk_sym);
    burst_start = $realtime + (period_ns * 4.0 / 3.0);
    send_window();
    @(posedge idle);
    idle_start = $realtime;
    if (canc.writes != TRANSFERS || canc.writes_acked != TRANSFERS || canc.errors != 0)
      errors++;
    $display("POWER BURST END at %0.1f ns: %0d reads, %0d writes, %0d canceller errors", idle_start, canc.reads,
             canc.writes, canc.errors);
    $display("POWER BURST from the start beat at %0.1f ns to the burst end, %0.1f us", burst_start,
             (idle_start - burst_start) / 1000.0);
    if (vcd_name != "") begin
      $dumpfile(vcd_name);
      $dumpvars(1, rft_power_tb.dut);
    end

    // The idle spell. A run that ends here ends its dump, since $dumpoff would write every net as
    // unknown and the power report would count that as activity.
    while (tap_req !== 1'b0 || tap_ack !== 1'b0)
      @(posedge clk_sym);
    while ($realtime < idle_start + idle_us * 1000.0) begin
      @(posedge clk_sym);
      if (!idle || cap_valid !== 1'b0 || tap_req !== 1'b0) begin
        $display("ERROR %0t the idle spell was broken (idle %b, cap_valid %b, tap_req %b)", $realtime, idle,
                 cap_valid, tap_req);
        errors++;
        break;
      end
    end
    if (vcd_name != "")
      $dumpflush;
    $display("POWER IDLE from %0.1f ns to %0.1f ns, %0.1f us", idle_start, $realtime,
             ($realtime - idle_start) / 1000.0);
    if (errors == 0) begin
      $display("POWER RUN PASS");
      $finish;
    end
    $display("POWER RUN FAIL %0d errors", errors);
    $fatal(1, "POWER RUN FAIL");
  end

endmodule
