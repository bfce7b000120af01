// Edge cases of murter_rft at its ports

`timescale 1ns/1ps

`ifndef RFT_LANES
`define RFT_LANES 56
`endif

module rft_edge_tb;

  localparam int LANES = `RFT_LANES;
  localparam int BEATS = 1024;
  localparam int TRANSFERS = 448;
  localparam real DRIVE_NS = 1.0;
  localparam real RING_PERIOD_NS = 50.0;
  localparam real WATCHDOG_NS = 2.0e7;
  localparam int TAG_RING_CYCLES = 10;
  localparam int READY_CYCLES = 20;
  localparam int NOT_READY_CYCLES = 4;
  localparam int QUIET_CYCLES = 20;
  localparam int BURST_CYCLES = 120000;

  // The grade's pass figure and stream
  localparam int PASS_BUDGET = LANES == 112 ? 8700 : 17400;
  localparam int PASS_STREAM = (LANES == 112 ? 1 : 2) * 4 * 2048;
  localparam int WRITE_BUDGET = 500;

  // One pair's turn in clk_dsp cycles as the engine schedules it, the last 61 of them the tap update.
  // Only the reset sweep reads them, to place its resets.
  localparam int PAIR_CYCLES = LANES == 112 ? 2120 : 4167;
  localparam int UPDATE_CYCLES = 61;

  localparam logic [1:0] CAUSE_NONE  = 2'b00;
  localparam logic [1:0] CAUSE_GAP   = 2'b01;
  localparam logic [1:0] CAUSE_EARLY = 2'b10;

  // Vector sets
  localparam int WORKLOAD = 0;
  localparam int STRESS = 1;
  localparam int WORKLOAD_TAPS = 0;
  localparam int WORKLOAD_1PASS = 1;
  localparam int WORKLOAD_1PASS_STEP7 = 2;
  localparam int STRESS_TAPS = 3;
  localparam int STRESS_2PASS = 4;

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
  logic        canceller_ack;
  logic        spurious_ack;
  logic [15:0] tap_rdata;
  logic [1:0]  ring_in_ctrl;
  logic        ring_in_data;
  logic [1:0]  ring_out_ctrl;
  logic        ring_out_data;
  logic        scan_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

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

  // The model answers the transfers. A spurious acknowledge from the bench is added at the port,
  // where the model does not see it, so the port rules for it are checked here.
  rft_canceller_model canc (
    .clk_sym   (clk_sym),
    .tap_req   (tap_req),
    .tap_we    (tap_we),
    .tap_addr  (tap_addr),
    .tap_wdata (tap_wdata),
    .tap_ack   (canceller_ack),
    .tap_rdata (tap_rdata)
  );

  assign tap_ack = canceller_ack | spurious_ack;

  rft_ring_master ring (
    .clk_ring      (clk_ring),
    .rst_ring_n    (rst_ring_n),
    .ring_in_ctrl  (ring_in_ctrl),
    .ring_in_data  (ring_in_data),
    .ring_out_ctrl (ring_out_ctrl),
    .ring_out_data (ring_out_data)
  );

  // Run options
  string   test;
  real     period_ns;
  real     sym_period_ns;
  int      errors;
  string   first_error;
  string   phase;
  int      trials;

  // Vectors
  logic [87:0] workload_window [0:BEATS-1];
  logic [87:0] stress_window [0:BEATS-1];
  logic [15:0] workload_taps [0:TRANSFERS-1];
  logic [15:0] workload_1pass [0:TRANSFERS-1];
  logic [15:0] workload_1pass_step7 [0:TRANSFERS-1];
  logic [15:0] stress_taps [0:TRANSFERS-1];
  logic [15:0] stress_2pass [0:TRANSFERS-1];

  // What the ring should read back
  int          windows_complete;
  int          windows_lost;
  int          bursts;
  logic [31:0] tag_index;
  bit          tag_lost;
  logic [1:0]  tag_cause;
  logic [3:0]  step_shift;
  logic [3:0]  pass_count;

  // Symbol index and clk_sym edge number, both as sampled on the last edge
  logic [31:0] symbol_index;
  int          sym_edge;
  realtime     last_beat_time;

  // Tap port as the block samples it
  bit          withdraw_allowed;
  bit          req_last;
  bit          ack_sampled;
  bit          ack_sampled_before;
  bit          ack_next;
  bit          armed;
  int          rises;
  bit          ring_clock_on;

  // Clocks: clk_sym is 4/3 of clk_dsp, rising edges aligned every 4 clk_dsp periods
  initial begin
    period_ns = 12.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    sym_period_ns = period_ns * 4.0 / 3.0;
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

  // clk_ring stops low while ring_clock_on is 0
  initial begin
    clk_ring = 1'b0;
    ring_clock_on = 1;
    #7.3;
    forever begin
      #(RING_PERIOD_NS / 2.0);
      if (ring_clock_on || clk_ring)
        clk_ring = ~clk_ring;
    end
  end

  initial scan_clk = 1'b0;

  initial begin
    #(WATCHDOG_NS);
    $display("ERROR %0t watchdog expired in %s", $realtime, phase);
    $display("BENCH FAIL watchdog");
    $error("BENCH FAIL");
    $finish;
  end

  always @(posedge clk_sym) begin
    sym_edge <= sym_edge + 1;
    if (!rst_sym_n)
      symbol_index <= 32'd0;
    else if (cap_valid === 1'b1) begin
      symbol_index <= symbol_index + 32'd2;
      last_beat_time <= $realtime;
    end
  end

  // Port rules, checked at the falling edge after each rising one. The block raises tap_req only from
  // a low tap_ack sampled on the edge before, and ends a transfer only on a high sample that follows
  // a low one taken while tap_req was high.
  always @(negedge clk_sym) begin
    ack_sampled_before = ack_sampled;
    ack_sampled = ack_next;
    ack_next = tap_ack === 1'b1;
    if (tap_req === 1'b1 && !req_last) begin
      rises++;
      if (ack_sampled_before)
        fail($sformatf("tap_req rose on edge %0d, with tap_ack sampled high on the edge before", sym_edge));
      armed = !ack_sampled;
    end else if (tap_req === 1'b1) begin
      armed |= !ack_sampled;
    end else if (req_last && !withdraw_allowed && !(armed && ack_sampled_before)) begin
      fail($sformatf("tap_req fell on edge %0d without a low and then a high tap_ack sampled under it", sym_edge));
    end
    req_last = tap_req === 1'b1;
  end

  function automatic logic [7:0] gray(int count);
    logic [7:0] binary;
    binary = 8'(count);
    return binary ^ (binary >> 1);
  endfunction

  function automatic int gray_count(logic [7:0] value);
    logic [7:0] binary;
    binary[7] = value[7];
    for (int i = 6; i >= 0; i--)
      binary[i] = binary[i + 1] ^ value[i];
    return int'(binary);
  endfunction

  function automatic logic [8:0] address_of(int index);
    return 9'((index / 112) << 7 | (index % 112));
  endfunction

  // Either text as a string, with no padding to the longer literal
  function automatic string choose(bit first, string first_text, string second_text);
    return first ? first_text : second_text;
  endfunction

  function automatic string tag_text(logic [31:0] index, bit lost, logic [1:0] cause);
    return $sformatf("{%0d, %0d, %b}", index, lost, cause);
  endfunction

  function automatic logic [15:0] vector(int set, int index);
    case (set)
      WORKLOAD_TAPS:        return workload_taps[index];
      WORKLOAD_1PASS:       return workload_1pass[index];
      WORKLOAD_1PASS_STEP7: return workload_1pass_step7[index];
      STRESS_TAPS:          return stress_taps[index];
      default:              return stress_2pass[index];
    endcase
  endfunction

  task automatic fail(string what);
    if (errors == 0)
      first_error = what;
    errors++;
    if (errors <= 40)
      $display("ERROR %0t %s: %s", $realtime, test, what);
  endtask

  task automatic sym_cycles(int count);
    repeat (count) @(posedge clk_sym);
  endtask

  task automatic dsp_cycles(int count);
    repeat (count) @(posedge clk_dsp);
  endtask

  // Drive slot of the next edge, which is edge sym_edge + 1
  task automatic slot();
    @(posedge clk_sym);
    #(DRIVE_NS);
  endtask

  task automatic drive_idle();
    cap_valid = 1'b0;
    cap_start = 1'b0;
    cap_err = {$urandom, $urandom};
    cap_tx = 24'($urandom);
  endtask

  task automatic drive_beat(int set, int index, bit start);
    cap_valid = 1'b1;
    cap_start = start;
    {cap_tx, cap_err} = set == STRESS ? stress_window[index] : workload_window[index];
  endtask

  // A beat of random content outside any window
  task automatic drive_lone_beat();
    cap_valid = 1'b1;
    cap_start = 1'b0;
    cap_err = {$urandom, $urandom};
    cap_tx = 24'($urandom);
  endtask

  // Ring access

  task automatic configure(logic [3:0] step, logic [3:0] passes);
    ring.configure(step, passes, 4'd0);
    step_shift = step;
    pass_count = passes;
  endtask

  // Status once the last tag has settled, against the bench's counts and tag
  task automatic check_status(string where);
    logic [71:0] status;
    int errors_before = errors;
    repeat (TAG_RING_CYCLES + 6) @(posedge clk_ring);
    ring.read(status);
    if (^status === 1'bx) begin
      fail($sformatf("%s: status has unknown bits %h", where, status));
      return;
    end
    if (status[15:8] !== gray(windows_complete))
      fail($sformatf("%s: window_count reads %0d, expected %0d", where, gray_count(status[15:8]),
                     windows_complete % 256));
    if (status[23:16] !== gray(windows_lost))
      fail($sformatf("%s: lost_count reads %0d, expected %0d", where, gray_count(status[23:16]),
                     windows_lost % 256));
    if (status[31:24] !== gray(bursts))
      fail($sformatf("%s: burst_count reads %0d, expected %0d", where, gray_count(status[31:24]), bursts % 256));
    if (status[63:32] !== tag_index || status[64] !== tag_lost || status[67:66] !== tag_cause)
      fail($sformatf("%s: tag reads %s, expected %s", where, tag_text(status[63:32], status[64], status[67:66]),
                     tag_text(tag_index, tag_lost, tag_cause)));
    if (status[65] !== 1'b0)
      fail($sformatf("%s: busy reads 1 with the block idle", where));
    if (status[3:0] !== step_shift || status[7:4] !== pass_count || status[71:68] !== 4'd0)
      fail($sformatf("%s: configuration reads %h", where, {status[71:68], status[7:0]}));

    // After a miss the bench goes on from what it read, so that each trial is judged on its own
    if (errors != errors_before) begin
      windows_complete = gray_count(status[15:8]);
      windows_lost = gray_count(status[23:16]);
      bursts = gray_count(status[31:24]);
      {tag_index, tag_lost, tag_cause} = {status[63:32], status[64], status[67:66]};
    end
  endtask

  // Bursts

  // New burst at the canceller: the taps it reads and the values the writeback must bring back
  task automatic new_burst(int taps, int result);
    canc.start_burst();
    for (int i = 0; i < TRANSFERS; i++) begin
      canc.taps[address_of(i)] = vector(taps, i);
      canc.expected[i] = vector(result, i);
      canc.alternative[i] = vector(result, i);
    end
  endtask

  task automatic wait_quiet(string where);
    int cycles = 0;
    int quiet = 0;
    while (quiet < QUIET_CYCLES) begin
      @(posedge clk_sym);
      quiet = tap_req === 1'b0 && tap_ack === 1'b0 ? quiet + 1 : 0;
      if (++cycles > BURST_CYCLES) begin
        fail($sformatf("%s: the tap port did not fall quiet", where));
        return;
      end
    end
  endtask

  // Until the canceller has answered `count` reads, or `count` writes
  task automatic wait_acked(string where, bit writes, int count);
    for (int cycles = 0; (writes ? canc.writes_acked : canc.reads_acked) < count; cycles++) begin
      if (cycles > BURST_CYCLES) begin
        fail($sformatf("%s: only %0d reads and %0d writes answered", where, canc.reads_acked, canc.writes_acked));
        return;
      end
      @(posedge clk_sym);
    end
  endtask

  // A whole window of `set`, the first beat with cap_start
  task automatic send_window(int set, output logic [31:0] start);
    slot();
    start = symbol_index;
    drive_beat(set, 0, 1'b1);
    for (int i = 1; i < BEATS; i++) begin
      slot();
      drive_beat(set, i, 1'b0);
    end
    slot();
    drive_idle();
  endtask

  // Beats 0 to `cut` - 1 of `set`, then a gap, or an early cap_start beat of random content in place of
  // beat `cut`. A request may still rise on the edge that samples the cut, and none after it.
  task automatic send_cut_window(int set, int cut, bit early, output logic [31:0] start,
                                 output logic [31:0] cut_index);
    slot();
    start = symbol_index;
    drive_beat(set, 0, 1'b1);
    for (int i = 1; i < cut; i++) begin
      slot();
      drive_beat(set, i, 1'b0);
    end
    slot();
    cut_index = symbol_index;
    if (early) begin
      drive_lone_beat();
      cap_start = 1'b1;
    end else begin
      drive_idle();
    end
    slot();
    drive_idle();
    slot();
    canc.frozen = 1;
  endtask

  // Complete window and its burst to the last write, with the first write held to the grade's figure
  task automatic complete_burst(string where, int set, int taps, int result);
    logic [31:0] start;
    realtime     from;
    real         lead;
    new_burst(taps, result);
    send_window(set, start);
    windows_complete++;
    {tag_index, tag_lost, tag_cause} = {start, 1'b0, CAUSE_NONE};
    wait_acked(where, 1'b1, TRANSFERS);
    if (canc.writes_acked < TRANSFERS)
      return;
    bursts++;
    if (canc.reads != TRANSFERS || canc.writes != TRANSFERS)
      fail($sformatf("%s: %0d reads and %0d writes", where, canc.reads, canc.writes));
    from = canc.last_read_ack_time > last_beat_time ? canc.last_read_ack_time : last_beat_time;
    lead = (canc.first_write_time - from) / period_ns;
    if (lead > real'(PASS_BUDGET * pass_count + WRITE_BUDGET))
      fail($sformatf("%s: first write %0.0f clk_dsp cycles after the window and the reads, more than %0d", where,
                     lead, PASS_BUDGET * pass_count + WRITE_BUDGET));
    if (lead < real'(PASS_STREAM * pass_count))
      fail($sformatf("%s: first write %0.0f clk_dsp cycles after the window and the reads, too soon for %0d passes",
                     where, lead, pass_count));
    wait_quiet(where);
    check_status(where);
    $display("EDGE %s: %0d passes, first write %0.0f clk_dsp cycles after the window and the reads", where,
             pass_count, lead);
  endtask

  // Window cut short after `cut` beats by a gap or an early start, with no write after it
  task automatic lost_window(string where, int set, int cut, bit early, int taps);
    logic [31:0] start;
    logic [31:0] cut_index;
    new_burst(taps, taps);
    send_cut_window(set, cut, early, start, cut_index);
    windows_lost += early ? 2 : 1;
    {tag_index, tag_lost, tag_cause} = early ? {cut_index, 1'b1, CAUSE_EARLY} : {start, 1'b1, CAUSE_GAP};
    wait_quiet(where);
    canc.frozen = 0;
    if (canc.writes != 0)
      fail($sformatf("%s: %0d taps written", where, canc.writes));
    check_status(where);
    $display("EDGE %s: lost %s, %0d reads", where, choose(early, "by an early start", "by a gap"), canc.reads);
  endtask

  task automatic power_on();
    rst_sym_n = 1'b0;
    rst_dsp_n = 1'b0;
    rst_ring_n = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'h0;
    spurious_ack = 1'b0;
    drive_idle();
    repeat (4) @(posedge clk_ring);
    canc.checking = 1;
    ring.checking = 1;

    @(posedge clk_ring);
    #(DRIVE_NS);
    rst_ring_n = 1'b1;
    @(posedge clk_sym);
    #(DRIVE_NS);
    rst_dsp_n = 1'b1;
    sym_cycles(3);
    #(DRIVE_NS);
    rst_sym_n = 1'b1;
    sym_cycles(30);
    ring.idle(6);
  endtask

  initial begin
    errors = 0;
    first_error = "";
    phase = "power-on";
    test = "window_rewrite";
    void'($value$plusargs("test=%s", test));
    trials = 0;
    windows_complete = 0;
    windows_lost = 0;
    bursts = 0;
    tag_index = 0;
    tag_lost = 0;
    tag_cause = CAUSE_NONE;
    step_shift = 4'd8;
    pass_count = 4'd8;
    symbol_index = 0;
    sym_edge = 0;
    last_beat_time = 0;
    withdraw_allowed = 0;
    req_last = 0;
    ack_sampled = 0;
    ack_sampled_before = 0;
    ack_next = 0;
    armed = 0;
    rises = 0;

    $readmemh("tests/cases/workload_window.hex", workload_window);
    $readmemh("tests/cases/stress_window.hex", stress_window);
    $readmemh("tests/cases/workload_taps.hex", workload_taps);
    $readmemh("tests/cases/workload_1pass.hex", workload_1pass);
    $readmemh("tests/cases/workload_1pass_step7.hex", workload_1pass_step7);
    $readmemh("tests/cases/stress_taps.hex", stress_taps);
    $readmemh("tests/cases/stress_2pass.hex", stress_2pass);
    if ($isunknown(workload_window[BEATS - 1]) || $isunknown(stress_window[BEATS - 1])
        || $isunknown(workload_1pass[TRANSFERS - 1]) || $isunknown(workload_1pass_step7[TRANSFERS - 1])
        || $isunknown(stress_taps[TRANSFERS - 1]) || $isunknown(stress_2pass[TRANSFERS - 1])
        || $isunknown(workload_taps[TRANSFERS - 1]))
      fail("a vector file in tests/cases is missing or short");

    power_on();
    check_status("after power-on");

    case (test)
      "window_rewrite":  run_window_rewrite();
      "idle_ack":        run_idle_ack();
      "ring_stall":      run_ring_stall();
      "dsp_reset_start": run_dsp_reset_start();
      "reset_update":    run_reset_update();
      "pass_restart":    run_pass_restart();
      default:           fail("unknown +test");
    endcase

    sym_cycles(20);
    errors += canc.errors + ring.errors;
    $display("EDGE %s: %0d trials checked", test, trials);
    if (errors == 0 && trials > 0) begin
      $display("BENCH PASS");
    end else begin
      if (first_error == "")
        first_error = trials == 0 ? "no trial ran" : "the canceller or ring master found a fault";
      $display("BENCH FAIL %0d errors in %s, the first: %s", errors, test, first_error);
      $error("BENCH FAIL");
    end
    $finish;
  end

  // Windows over old words
  // Each word of a window memory takes its two halves from two beats. Before each complete window the
  // words hold the other vector set's beats, all but one half word, left by a complete window and by
  // windows cut after an odd and an even number of beats or by an early start. A byte of the new
  // window that is not written, or is written from the wrong beat, then moves the taps.
  task automatic run_window_rewrite();
    configure(4'd0, 4'd2);
    trials++;
    complete_burst("stress window", STRESS, STRESS_TAPS, STRESS_2PASS);
    trials++;
    lost_window("workload window cut before beat 1023", WORKLOAD, 1023, 1'b0, WORKLOAD_TAPS);
    trials++;
    lost_window("workload window cut by an early start at beat 700", WORKLOAD, 700, 1'b1, WORKLOAD_TAPS);
    trials++;
    lost_window("workload window cut before beat 3", WORKLOAD, 3, 1'b0, WORKLOAD_TAPS);
    trials++;
    complete_burst("stress window over workload words", STRESS, STRESS_TAPS, STRESS_2PASS);
    trials++;
    lost_window("stress window cut before beat 512", STRESS, 512, 1'b0, STRESS_TAPS);
    trials++;
    lost_window("stress window cut before beat 2", STRESS, 2, 1'b0, STRESS_TAPS);
    configure(4'd8, 4'd1);
    trials++;
    complete_burst("workload window over stress words", WORKLOAD, WORKLOAD_TAPS, WORKLOAD_1PASS);
  endtask

  // Spurious acknowledges and lone beats around the idle clk_sym burst gate
  // The clk_sym burst gate stops some edges after the last cause it sees, and a tap_ack or a lone beat
  // is one. Each trial wakes the idle block with a one-edge spurious tap_ack, or with a lone beat on odd
  // trials, and `after` edges later gives a spurious tap_ack of one or two edges. The cap_start beat
  // comes `lead` edges after that acknowledge rises (before it when negative). The canceller holds
  // the first read, so the spurious acknowledge has fallen before its real one. Every fourth window
  // is complete with no pass and its taps come back as read, so a read value taken from the spurious
  // acknowledge shows. The others are cut by a gap once the first request is up.
  task automatic run_idle_ack();
    int          after;
    int          lead;
    int          length;
    int          anchor;
    int          ack_from;
    int          start_edge;
    int          edge_number;
    bit          whole;
    logic [31:0] start;
    string       where;
    configure(4'd8, 4'd0);
    for (int trial = 0; trial < 48; trial++) begin
      after = 1 + trial;
      lead = trial % 7 - 3;
      length = 1 + trial / 7 % 2;
      whole = trial % 4 == 3;
      where = $sformatf("%s, spurious tap_ack of %0d edges %0d edges later, cap_start %0d edges after it",
                        choose(trial % 2 == 1, "lone beat", "waking tap_ack"), length, after, lead);
      trials++;
      new_burst(WORKLOAD_TAPS, WORKLOAD_TAPS);
      canc.slow_transfer = 0;
      canc.slow_delay = 6;
      sym_cycles(QUIET_CYCLES);

      // Wake, then the spurious acknowledge and the start beat, edge by edge
      slot();
      anchor = sym_edge + 1;
      if (trial % 2 == 1)
        drive_lone_beat();
      else
        spurious_ack = 1'b1;
      ack_from = anchor + after;
      start_edge = ack_from + lead > anchor ? ack_from + lead : anchor + 1;
      rises = 0;
      do begin
        slot();
        edge_number = sym_edge + 1;
        if (edge_number == ack_from && tap_req !== 1'b1)
          spurious_ack = 1'b1;
        else if (edge_number >= ack_from + length || edge_number < ack_from)
          spurious_ack = 1'b0;
        if (edge_number == start_edge) begin
          start = symbol_index;
          drive_beat(WORKLOAD, 0, 1'b1);
        end else if (edge_number > start_edge) begin
          drive_beat(WORKLOAD, edge_number - start_edge, 1'b0);
        end else begin
          drive_idle();
        end
      end while (edge_number < ack_from + length || edge_number < start_edge
                 || (whole ? edge_number < start_edge + BEATS - 1 : rises == 0 || edge_number < start_edge + 3));
      slot();
      drive_idle();

      if (whole) begin
        windows_complete++;
        {tag_index, tag_lost, tag_cause} = {start, 1'b0, CAUSE_NONE};
        wait_acked(where, 1'b1, TRANSFERS);
        bursts++;
      end else begin
        sym_cycles(1);
        slot();
        canc.frozen = 1;
        windows_lost++;
        {tag_index, tag_lost, tag_cause} = {start, 1'b1, CAUSE_GAP};
      end
      wait_quiet(where);
      canc.frozen = 0;
      canc.slow_transfer = -1;
      if (!whole && canc.writes != 0)
        fail($sformatf("%s: %0d taps written", where, canc.writes));
      if (canc.reads == 0)
        fail($sformatf("%s: no tap read", where));
      check_status(where);
    end
  endtask

  // Configuration handshake around the idle clk_dsp burst gate
  // clk_ring stops `run` ring edges after a window's start beat (before it for 0), the window is cut by
  // a gap `cut` beats in, and the ring runs again `resume` clk_sym edges after the cut, as the block
  // goes idle and its clk_dsp burst gate closes. Whatever the handshake had reached when the ring
  // stopped, the ring's update that follows must be the configuration of the next burst: no pass
  // brings the taps back as read, one pass the model's workload result. A window that the ring misses
  // at its start is cut before its passes, and every burst that runs has clk_ring free from its start,
  // as a burst must.
  task automatic run_ring_stall();
    int          cuts [4] = '{1, 2, 4, 6};
    int          resumes [8] = '{4, 10, 16, 22, 28, 34, 44, 60};
    int          run;
    int          cut;
    int          resume;
    logic [3:0]  old_passes;
    logic [31:0] start;
    logic [31:0] cut_index;
    string       where;
    for (int trial = 0; trial < 16; trial++) begin
      run = trial % 4;
      cut = cuts[trial / 4];
      resume = resumes[trial * 3 % 8];
      old_passes = (trial == 5 || trial == 12) ? 4'd0 : 4'd1;
      where = $sformatf("clk_ring stopped %0d ring edges after a start, the window cut after %0d beats, %s",
                        run, cut, $sformatf("the ring free %0d edges later", resume));
      trials++;
      configure(4'd8, old_passes);
      new_burst(WORKLOAD_TAPS, WORKLOAD_TAPS);
      if (run == 0) begin
        @(negedge clk_ring);
        ring_clock_on = 0;
      end
      fork
        send_cut_window(WORKLOAD, cut, 1'b0, start, cut_index);
        if (run > 0) begin
          @(posedge clk_sym iff cap_valid === 1'b1 && cap_start === 1'b1);
          repeat (run) @(posedge clk_ring);
          @(negedge clk_ring);
          ring_clock_on = 0;
        end
      join
      windows_lost++;
      {tag_index, tag_lost, tag_cause} = {start, 1'b1, CAUSE_GAP};
      sym_cycles(resume);
      #(DRIVE_NS);
      ring_clock_on = 1;
      wait_quiet(where);
      canc.frozen = 0;
      if (canc.writes != 0)
        fail($sformatf("%s: %0d taps written", where, canc.writes));
      check_status(where);

      trials++;
      configure(4'd8, ~old_passes & 4'd1);
      complete_burst({where, ", then an update"}, WORKLOAD, WORKLOAD_TAPS,
                     pass_count == 4'd1 ? WORKLOAD_1PASS : WORKLOAD_TAPS);
    end
  endtask

  // Start beats after a rst_dsp_n pulse while idle
  // The clk_dsp burst gate holds through either domain's reset and some edges after it. A pulse of 5 ns
  // or of four clk_dsp cycles is given while the block is idle, and a cap_start beat is sampled
  // `offset` edges after the release. One within NOT_READY_CYCLES of the release is ignored, except
  // that after the short pulse one on the first two edges may open a window that the reset then
  // loses (cause 00), and one from READY_CYCLES + 1 on is taken. Between them the status tells. The
  // sweep cuts each window once the first request is up. A complete window then runs its burst at the
  // first offset taken, and after the long pulse one more with a pass at READY_CYCLES + 1.
  task automatic run_dsp_reset_start();
    int  first_taken;
    bit  taken;
    for (int width = 0; width < 2; width++) begin
      configure(4'd8, 4'd0);
      first_taken = -1;
      for (int offset = 1; offset <= READY_CYCLES + 2; offset++) begin
        reset_then_start(width, offset, 1'b0, taken);
        if (taken && first_taken < 0)
          first_taken = offset;
      end
      $display("EDGE %s: after the %s pulse the first start taken came %0d edges after the release", test,
               choose(width == 0, "5 ns", "4 cycle"), first_taken);
      if (first_taken < 0) begin
        fail("no start was taken after the reset");
        continue;
      end
      reset_then_start(width, first_taken, 1'b1, taken);
      if (!taken)
        fail($sformatf("the start %0d edges after the release was ignored the second time", first_taken));
      if (width == 1) begin
        configure(4'd8, 4'd1);
        reset_then_start(width, READY_CYCLES + 1, 1'b1, taken);
      end
    end
  endtask

  task automatic reset_then_start(int width, int offset, bit whole, output bit taken);
    logic [71:0] status;
    logic [31:0] start;
    int          lost_before;
    int          complete_before;
    string       where;
    where = $sformatf("cap_start %0d edges after a %s rst_dsp_n pulse%s", offset,
                      choose(width == 0, "5 ns", "4 cycle"), choose(whole, ", whole window", ""));
    trials++;
    lost_before = windows_lost;
    complete_before = windows_complete;
    new_burst(WORKLOAD_TAPS, pass_count == 4'd1 ? WORKLOAD_1PASS : WORKLOAD_TAPS);
    sym_cycles(QUIET_CYCLES);
    #(3.0);
    rst_dsp_n = 1'b0;
    if (width == 0)
      #(5.0);
    else
      dsp_cycles(4);
    @(posedge clk_sym);
    #(DRIVE_NS);
    rst_dsp_n = 1'b1;
    rises = 0;
    repeat (offset - 1) slot();
    if (whole) begin
      send_window(WORKLOAD, start);
      if (canc.reads > 0)
        wait_acked(where, 1'b1, TRANSFERS);
    end else begin
      slot();
      start = symbol_index;
      drive_beat(WORKLOAD, 0, 1'b1);
      for (int i = 1; (rises == 0 && i < 12) || i < 4; i++) begin
        slot();
        drive_beat(WORKLOAD, i, 1'b0);
      end
      slot();
      drive_idle();
      sym_cycles(1);
      slot();
      canc.frozen = 1;
    end
    wait_quiet(where);
    canc.frozen = 0;

    // Outcome as read back, then held to the rules
    repeat (TAG_RING_CYCLES + 6) @(posedge clk_ring);
    ring.read(status);
    taken = gray_count(status[23:16]) != lost_before % 256 || gray_count(status[15:8]) != complete_before % 256;
    if (!taken) begin
      if (offset > READY_CYCLES)
        fail($sformatf("%s: the start was ignored", where));
      if (canc.reads != 0)
        fail($sformatf("%s: %0d reads for an ignored start", where, canc.reads));
    end else if (status[64] === 1'b1 && status[67:66] === CAUSE_NONE) begin
      if (width != 0 || offset > 2)
        fail($sformatf("%s: window lost by the reset", where));
      taken = 0;
      windows_lost++;
      {tag_index, tag_lost, tag_cause} = {start, 1'b1, CAUSE_NONE};
    end else begin
      if (offset <= NOT_READY_CYCLES)
        fail($sformatf("%s: the start was taken while not ready", where));
      if (whole) begin
        windows_complete++;
        bursts++;
        {tag_index, tag_lost, tag_cause} = {start, 1'b0, CAUSE_NONE};
        if (canc.writes != TRANSFERS)
          fail($sformatf("%s: %0d taps written", where, canc.writes));
      end else begin
        windows_lost++;
        {tag_index, tag_lost, tag_cause} = {start, 1'b1, CAUSE_GAP};
        if (canc.writes != 0)
          fail($sformatf("%s: %0d taps written", where, canc.writes));
      end
    end
    check_status(where);
  endtask

  // rst_sym_n in the tap update
  // A burst of one pass is cut by a rst_sym_n pulse placed across the update at the end of pair 0's
  // turn, of 2 ns or of four clk_sym cycles. The reset abandons the burst and clears the counts and
  // the tag, and no tap is written. After the sweep a complete burst must bring the model's result.
  task automatic run_reset_update();
    realtime from;
    int      offset;
    string   where;
    configure(4'd8, 4'd1);
    for (int trial = 0; trial < 10; trial++) begin
      offset = PAIR_CYCLES - UPDATE_CYCLES - 16 + trial * 10;
      where = $sformatf("rst_sym_n of %s %0d clk_dsp cycles after the window and the reads",
                        choose(trial % 2 == 0, "2 ns", "4 cycles"), offset);
      trials++;
      new_burst(WORKLOAD_TAPS, WORKLOAD_1PASS);
      fork
        begin
          logic [31:0] start;
          send_window(WORKLOAD, start);
        end
        wait_acked(where, 1'b0, TRANSFERS);
      join
      from = canc.last_read_ack_time > last_beat_time ? canc.last_read_ack_time : last_beat_time;
      while ($realtime < from + offset * period_ns)
        @(posedge clk_dsp);
      #(5.0);
      rst_sym_n = 1'b0;
      if (trial % 2 == 0)
        #(2.0);
      else
        sym_cycles(4);
      #(DRIVE_NS);
      rst_sym_n = 1'b1;
      windows_complete = 0;
      windows_lost = 0;
      bursts = 0;
      {tag_index, tag_lost, tag_cause} = {32'd0, 1'b0, CAUSE_NONE};
      sym_cycles(READY_CYCLES + 2);
      wait_quiet(where);
      if (canc.writes != 0)
        fail($sformatf("%s: %0d taps written", where, canc.writes));
      check_status(where);
      $display("EDGE %s: no tap written, counts and tag cleared", where);
    end
    trials++;
    complete_burst("complete window after the resets", WORKLOAD, WORKLOAD_TAPS, WORKLOAD_1PASS);
  endtask

  // Restarts of the passes
  // Bursts of 1, 0, 2, 1 and 1 passes follow each other, with the engine waiting a different number of
  // cycles each time between its last pass and the next start: the idle time between bursts, the
  // canceller's read delays and the moment of the ring update all change. Each burst must run its
  // own pass count and bring the model's result.
  task automatic run_pass_restart();
    int gaps [5] = '{0, 37, 250, 1, 1200};
    int delays [5] = '{0, 3, 1, 7, 2};
    for (int burst = 0; burst < 5; burst++) begin
      canc.max_delay = delays[burst];
      sym_cycles(gaps[burst]);
      trials++;
      case (burst)
        0: begin
          configure(4'd8, 4'd1);
          complete_burst("one pass", WORKLOAD, WORKLOAD_TAPS, WORKLOAD_1PASS);
        end
        1: begin
          configure(4'd8, 4'd0);
          complete_burst("no pass", WORKLOAD, WORKLOAD_TAPS, WORKLOAD_TAPS);
        end
        2: begin
          configure(4'd0, 4'd2);
          complete_burst("two passes at step 0", STRESS, STRESS_TAPS, STRESS_2PASS);
        end
        3: begin
          configure(4'd7, 4'd1);
          complete_burst("one pass at step 7", WORKLOAD, WORKLOAD_TAPS, WORKLOAD_1PASS_STEP7);
        end
        default: begin
          configure(4'd8, 4'd1);
          complete_burst("one pass after a long wait", WORKLOAD, WORKLOAD_TAPS, WORKLOAD_1PASS);
        end
      endcase
    end
    canc.max_delay = 0;
  endtask

endmodule
