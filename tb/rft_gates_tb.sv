// Clock gating testbench of murter_rft

`timescale 1ns/1ps

module rft_gates_tb;

  localparam int BEATS = 1024;
  localparam int TRANSFERS = 448;
  localparam int PASS_BUDGET = 17400;
  localparam int WRITE_BUDGET = 500;
  localparam real DRIVE_NS = 1.0;
  localparam real RING_PERIOD_NS = 50.0;
  localparam real WATCHDOG_NS = 5.0e6;
  localparam real QUIET_NS = 2000.0;
  localparam real PULSE_OFFSET_NS = 2.0;
  localparam real SYM_PULSE_NS = 9.0;
  localparam real DSP_PULSE_NS = 3.0;
  localparam real LONG_RESET_NS = 1000.0;
  localparam int NOT_READY_EDGES = 4;
  localparam int LOST_BEATS = 3;
  localparam int MID_PASS_CYCLES = 3750;
  localparam int HELD_ACK_CYCLES = 400;
  localparam int PASS_BEAT_CYCLES = 200;
  localparam int PLAIN_BEATS = 5;

  // Lone beats after a burst: clk_sym edges from the burst end, beats in a row, and the phase
  localparam int LONE_SPOTS = 11;
  localparam int LONE_AFTER [LONE_SPOTS] = '{3, 25, 45, 58, 70, 150, 260, 400, 600, 602, 2000};
  localparam int LONE_COUNT [LONE_SPOTS] = '{1, 1, 2, 1, 1, 3, 1, 2, 1, 1, 1};
  localparam int LONE_PHASE [LONE_SPOTS] = '{0, 1, 2, 1, 0, 1, 2, 0, 2, 2, 1};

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
  logic        ack_hold;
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

  // The model's acknowledge falls one cycle after each transfer, so a held one is added here
  rft_canceller_model canc (
    .clk_sym   (clk_sym),
    .tap_req   (tap_req),
    .tap_we    (tap_we),
    .tap_addr  (tap_addr),
    .tap_wdata (tap_wdata),
    .tap_ack   (canceller_ack),
    .tap_rdata (tap_rdata)
  );

  assign tap_ack = canceller_ack | ack_hold;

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
  string   phase;
  event    run_end;

  // Vectors
  logic [87:0] window [0:BEATS-1];
  logic [15:0] taps [0:TRANSFERS-1];
  logic [15:0] one_pass [0:TRANSFERS-1];

  // What the ring should read back
  int          windows_complete;
  int          windows_lost;
  int          bursts;
  logic [31:0] tag_start;
  bit          tag_lost;
  logic [1:0]  tag_cause;
  logic [3:0]  step_shift;
  logic [3:0]  pass_count;
  logic [3:0]  next_step_shift;
  logic [71:0] status;

  // Words each crossing has carried since its source was last reset
  int beat_words;
  int command_words;
  int reply_words;

  // Capture bus bookkeeping
  logic [31:0] symbol_index;
  logic [31:0] window_start;
  int          index_slack;
  int          release_edges;
  realtime     quiet_from;

  // Clocks: clk_sym is 4/3 of clk_dsp, rising edges aligned every 4 clk_dsp periods from period_ns on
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

  initial begin
    clk_ring = 1'b0;
    #7.3;
    forever #(RING_PERIOD_NS / 2.0) clk_ring = ~clk_ring;
  end

  initial begin
    #(WATCHDOG_NS);
    $display("ERROR %0t watchdog expired in %s", $realtime, phase);
    $display("BENCH FAIL watchdog");
    $error("BENCH FAIL");
    $finish;
  end

  // Symbol index model. Beats on the first 3 edges after rst_sym_n rises may be missed by the
  // block, so index_slack counts them. A pulse between two edges clears it too.
  always @(posedge clk_sym or negedge rst_sym_n) begin
    if (!rst_sym_n) begin
      symbol_index <= 32'd0;
      index_slack <= 0;
      release_edges <= 0;
    end else begin
      if (release_edges < 3)
        release_edges <= release_edges + 1;
      if (cap_valid === 1'b1) begin
        symbol_index <= symbol_index + 32'd2;
        if (release_edges < 3)
          index_slack <= index_slack + 1;
      end
    end
  end

  function automatic logic [7:0] gray(int count);
    logic [7:0] binary;
    binary = 8'(count);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [8:0] address_of(int index);
    return 9'((index / 112) << 7 | (index % 112));
  endfunction

  task automatic fail(string what);
    errors++;
    $display("ERROR %0t %s: %s", $realtime, test, what);
  endtask

  task automatic sym_cycles(int count);
    repeat (count) @(posedge clk_sym);
  endtask

  // Phases of the 48 ns pattern, 0 to 2 for 0, 16 and 32 ns

  function automatic string phase_name(int index);
    return $sformatf("%0.0f ns", index * sym_period_ns);
  endfunction

  // Called on a clk_sym edge: the phase of the next one
  function automatic int next_phase();
    return $rtoi(($realtime + sym_period_ns - period_ns) / sym_period_ns + 0.5) % 3;
  endfunction

  // Returns on the clk_sym edge before the one at this phase
  task automatic edge_before_phase(int index);
    do
      @(posedge clk_sym);
    while (next_phase() != index);
  endtask

  // Returns once QUIET_NS has passed with the bus, the tap port and the resets still
  task automatic quiet();
    while ($realtime < quiet_from + QUIET_NS)
      @(posedge clk_sym);
  endtask

  // Capture bus driving

  task automatic drive_idle();
    cap_valid = 1'b0;
    cap_start = 1'b0;
    cap_err = {$urandom, $urandom};
    cap_tx = 24'($urandom);
  endtask

  task automatic drive_beat(int index, bit start);
    cap_valid = 1'b1;
    cap_start = start;
    {cap_tx, cap_err} = window[index];
  endtask

  // Beats 0 to count-1 of the window, the first with cap_start and sampled on an edge at this
  // phase, then a gap. Returns as the gap is driven.
  task automatic send_beats(int count, int index, bit start);
    edge_before_phase(index);
    #(DRIVE_NS);
    window_start = symbol_index;
    drive_beat(0, start);
    for (int i = 1; i < count; i++) begin
      @(posedge clk_sym);
      #(DRIVE_NS);
      drive_beat(i, 1'b0);
    end
    @(posedge clk_sym);
    #(DRIVE_NS);
    drive_idle();
    quiet_from = $realtime;
  endtask

  // Start beats on two edges in a row at this phase, the second an early start in the first one's
  // window, then a gap. window_start is the second one's index.
  task automatic send_early_start(int index);
    edge_before_phase(index);
    #(DRIVE_NS);
    drive_beat(0, 1'b1);
    @(posedge clk_sym);
    #(DRIVE_NS);
    window_start = symbol_index;
    drive_beat(1, 1'b1);
    @(posedge clk_sym);
    #(DRIVE_NS);
    drive_idle();
    quiet_from = $realtime;
  endtask

  // Ring access

  task automatic configure(logic [3:0] step, logic [3:0] passes);
    ring.configure(step, passes, 4'd0);
    step_shift = step;
    pass_count = passes;
    next_step_shift = 4'd0;
  endtask

  task automatic check_field(string where, string name, longint got, longint want);
    if (got != want)
      fail($sformatf("%s: %s reads %0d, expected %0d", where, name, got, want));
  endtask

  task automatic check_count(string where, string name, logic [7:0] got, int count);
    if (got !== gray(count))
      fail($sformatf("%s: %s reads Gray %h, expected %h (%0d)", where, name, got, gray(count), count));
  endtask

  // Status read whose capture is the next command on the ring
  task automatic check_read(string where, bit busy);
    logic [31:0] start_read;
    phase = {where, ", status read"};
    ring.read(status);
    if (^status === 1'bx)
      fail($sformatf("%s: status has unknown bits %h", where, status));
    check_field(where, "step_shift", status[3:0], step_shift);
    check_field(where, "pass_count", status[7:4], pass_count);
    check_count(where, "window_count", status[15:8], windows_complete);
    check_count(where, "lost_count", status[23:16], windows_lost);
    check_count(where, "burst_count", status[31:24], bursts);
    start_read = status[63:32];
    if (!(index_slack > 0 && start_read <= tag_start && tag_start - start_read <= 32'(2 * index_slack)
          && !start_read[0]))
      check_field(where, "last_start_index", start_read, tag_start);
    check_field(where, "last_lost", status[64], tag_lost);
    check_field(where, "busy", status[65], busy);
    check_field(where, "bits 67:66", status[67:66], tag_cause);
    check_field(where, "next_step_shift", status[71:68], next_step_shift);
  endtask

  task automatic check_status(string where);
    ring.idle(6);
    check_read(where, 0);
  endtask

  // Tap port

  task automatic load_burst();
    for (int i = 0; i < TRANSFERS; i++) begin
      canc.taps[address_of(i)] = taps[i];
      canc.expected[i] = pass_count == 4'd0 ? taps[i] : one_pass[i];
      canc.alternative[i] = canc.expected[i];
    end
    canc.start_burst();
  endtask

  function automatic int burst_limit();
    return (PASS_BUDGET * pass_count + WRITE_BUDGET) * 3 / 4 + 2 * TRANSFERS * (10 + canc.max_delay) + 3000;
  endfunction

  task automatic wait_reads_acked();
    int cycles = 0;
    while (canc.reads_acked < TRANSFERS) begin
      @(posedge clk_sym);
      if (++cycles > 2 * TRANSFERS * (10 + canc.max_delay) + 3000) begin
        fail($sformatf("%s: only %0d of %0d reads answered", phase, canc.reads_acked, TRANSFERS));
        return;
      end
    end
  endtask

  // From the start beat to the fall of tap_ack after the last write
  task automatic wait_burst_end(string where);
    int cycles = 0;
    phase = {where, ", waiting for the writeback"};
    while (canc.writes_acked < TRANSFERS) begin
      @(posedge clk_sym);
      if (++cycles > burst_limit()) begin
        fail($sformatf("%s: only %0d of %0d writes answered", where, canc.writes_acked, TRANSFERS));
        break;
      end
    end
    while (tap_ack)
      @(posedge clk_sym);
    quiet_from = $realtime;
    bursts++;
    if (canc.reads != TRANSFERS || canc.writes != TRANSFERS)
      fail($sformatf("%s: %0d reads and %0d writes", where, canc.reads, canc.writes));
    beat_words += BEATS;
    command_words += 2 * TRANSFERS;
    reply_words += TRANSFERS + 1;
  endtask

  task automatic start_window(string where, int index);
    phase = where;
    load_burst();
    send_beats(BEATS, index, 1'b1);
    windows_complete++;
    tag_start = window_start;
    tag_lost = 0;
    tag_cause = 2'b00;
  endtask

  // Whole burst after a quiet spell, with the written taps checked by the canceller model
  task automatic run_burst(string where, int index);
    quiet();
    start_window(where, index);
    wait_burst_end(where);
    check_status(where);
  endtask

  // Window lost to a gap after a few beats. A read request may still rise on the edge that samples
  // the gap, so the canceller takes none from the edge after on. The sequencer has not finished a
  // read, so the command crossing carries the abandon alone.
  task automatic lost_window(string where, int index);
    quiet();
    phase = where;
    canc.start_burst();
    send_beats(LOST_BEATS, index, 1'b1);
    sym_cycles(2);
    #(DRIVE_NS);
    canc.frozen = 1;
    windows_lost++;
    tag_start = window_start;
    tag_lost = 1;
    tag_cause = 2'b01;
    beat_words += LOST_BEATS;
    command_words += 1;
    sym_cycles(40);
    quiet_from = $realtime;
    check_status(where);
  endtask

  // Reset pulse shorter than a clk_sym cycle, 2 ns after an edge at this phase, on closed gates and
  // with every crossing at an odd number of words. A cap_start sampled on the fourth edge after the
  // release must be ignored. It goes on that edge alone, because a beat on an earlier edge opens the
  // clk_sym gate by itself, and the capture unit learns of a clk_dsp pulse this short only two edges
  // after the first edge that samples it.
  task automatic short_reset(bit dsp_reset, int index);
    string where;
    real   width;
    int    requests;
    width = dsp_reset ? DSP_PULSE_NS : SYM_PULSE_NS;
    where = $sformatf("%s %0.0f ns pulse at %s", dsp_reset ? "rst_dsp_n" : "rst_sym_n", width, phase_name(index));
    quiet();
    phase = where;
    if (beat_words % 2 == 0 || command_words % 2 == 0 || reply_words % 2 == 0)
      fail($sformatf("%s: the crossings carried %0d, %0d and %0d words, not all odd", where, beat_words,
                     command_words, reply_words));
    canc.frozen = 1;
    requests = canc.reads + canc.writes;
    edge_before_phase(index);
    @(posedge clk_sym);
    #(PULSE_OFFSET_NS);
    if (dsp_reset)
      rst_dsp_n = 1'b0;
    else
      rst_sym_n = 1'b0;
    #(width);
    rst_dsp_n = 1'b1;
    rst_sym_n = 1'b1;

    sym_cycles(NOT_READY_EDGES - 1);
    #(DRIVE_NS);
    drive_beat(0, 1'b1);
    @(posedge clk_sym);
    #(DRIVE_NS);
    drive_idle();
    sym_cycles(20);
    if (canc.reads + canc.writes != requests)
      fail($sformatf("%s: a cap_start on edge %0d after the release was taken", where, NOT_READY_EDGES));
    quiet_from = $realtime;

    if (dsp_reset) begin
      reply_words = 0;
    end else begin
      beat_words = 0;
      command_words = 0;
      windows_complete = 0;
      windows_lost = 0;
      bursts = 0;
      tag_start = 0;
      tag_lost = 0;
      tag_cause = 2'b00;
    end
    check_status($sformatf("%s, cap_start on edge %0d after the release", where, NOT_READY_EDGES));
  endtask

  task automatic power_on();
    rst_sym_n = 1'b0;
    rst_dsp_n = 1'b0;
    rst_ring_n = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'h0;
    scan_clk = 1'b0;
    ack_hold = 1'b0;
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
    quiet_from = $realtime;
    sym_cycles(30);
    ring.idle(6);
  endtask

  initial begin
    errors = 0;
    phase = "power-on";
    test = "phases";
    void'($value$plusargs("test=%s", test));

    windows_complete = 0;
    windows_lost = 0;
    bursts = 0;
    tag_start = 0;
    tag_lost = 0;
    tag_cause = 2'b00;
    step_shift = 4'd8;
    pass_count = 4'd8;
    next_step_shift = 4'd0;
    beat_words = 0;
    command_words = 0;
    reply_words = 0;
    symbol_index = 0;
    window_start = 0;
    index_slack = 0;
    release_edges = 0;
    quiet_from = 0;

    $readmemh("tests/cases/workload_window.hex", window);
    $readmemh("tests/cases/workload_taps.hex", taps);
    $readmemh("tests/cases/workload_1pass.hex", one_pass);
    if (^window[BEATS-1] === 1'bx || ^taps[TRANSFERS-1] === 1'bx || ^one_pass[TRANSFERS-1] === 1'bx)
      fail("vectors not read from tests/cases");

    power_on();

    case (test)
      "phases":         run_phases();
      "short_resets":   run_short_resets();
      "reset_mid_pass": run_reset_mid_pass();
      "ring_reset":     run_ring_reset();
      "slow_ack":       run_slow_ack();
      "passes_beats":   run_passes_beats();
      "lone_beats":     run_lone_beats();
      default:          fail("unknown +test");
    endcase

    // The last stretch between bursts is judged up to here
    quiet();
    -> run_end;
    sym_cycles(20);
    errors += canc.errors + ring.errors;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in %s", errors, test);
      $error("BENCH FAIL");
    end
    $finish;
  end

  // One unannounced window at each phase of the pattern
  task automatic run_phases();
    configure(4'd8, 4'd1);
    for (int index = 0; index < 3; index++)
      run_burst($sformatf("window at %s", phase_name(index)), index);
  endtask

  // Short resets of each domain at each phase. Every full burst adds an odd number of words to the
  // reply crossing alone and a lost window one word to the beat and command crossings, so a burst
  // without passes goes before each pair of pulses.
  task automatic run_short_resets();
    for (int index = 0; index < 3; index++) begin
      configure(4'd8, 4'd0);
      run_burst($sformatf("burst without passes before the pulses at %s", phase_name(index)), index);
      configure(4'd8, 4'd1);
      lost_window($sformatf("window lost after %0d beats at %s", LOST_BEATS, phase_name(index)), index);
      short_reset(1'b1, index);
      run_burst($sformatf("window after the rst_dsp_n pulse at %s", phase_name(index)), (index + 1) % 3);
      short_reset(1'b0, index);
      run_burst($sformatf("window after the rst_sym_n pulse at %s", phase_name(index)), (index + 2) % 3);
    end
  endtask

  // rst_sym_n in the middle of the passes abandons the burst, and the next one must run whole
  task automatic run_reset_mid_pass();
    string where;
    where = "rst_sym_n in mid-pass";
    configure(4'd8, 4'd1);
    quiet();
    start_window(where, 0);
    wait_reads_acked();
    sym_cycles(MID_PASS_CYCLES);
    #(sym_period_ns * 0.3);
    canc.frozen = 1;
    rst_sym_n = 1'b0;
    #(LONG_RESET_NS);
    rst_sym_n = 1'b1;
    quiet_from = $realtime;
    windows_complete = 0;
    windows_lost = 0;
    bursts = 0;
    tag_start = 0;
    tag_lost = 0;
    tag_cause = 2'b00;
    sym_cycles(30);
    if (canc.writes != 0)
      fail($sformatf("%s: %0d writes", where, canc.writes));
    check_status(where);
    run_burst("window after the reset in mid-pass", 1);
  endtask

  // rst_ring_n between bursts clears the configuration and the tag, and the next window tags again
  task automatic run_ring_reset();
    string where;
    where = "rst_ring_n between bursts";

    // Beats outside a window, so that the tag is not 0
    configure(4'd8, 4'd0);
    send_beats(5, 0, 1'b0);
    run_burst("window before the ring reset", 0);

    phase = where;
    @(posedge clk_ring);
    #(DRIVE_NS);
    rst_ring_n = 1'b0;
    #(LONG_RESET_NS);
    rst_ring_n = 1'b1;
    ring.idle(8);
    step_shift = 4'd8;
    pass_count = 4'd8;
    next_step_shift = 4'd0;
    tag_start = 0;
    tag_lost = 0;
    tag_cause = 2'b00;
    check_read(where, 0);

    configure(4'd8, 4'd1);
    run_burst("window after the ring reset", 1);
  endtask

  // The canceller holds tap_ack after the last write's ack. The burst ends on that ack, and the gates
  // close after the acknowledge falls.
  task automatic run_slow_ack();
    string   where;
    int      cycles;
    realtime held_from;
    where = "tap_ack held after the last write";
    configure(4'd8, 4'd1);
    quiet();
    start_window(where, 2);
    phase = where;
    cycles = 0;
    while (!(canc.writes == TRANSFERS && canceller_ack === 1'b1) && cycles < burst_limit()) begin
      @(posedge clk_sym);
      cycles++;
    end
    ack_hold = 1'b1;
    held_from = $realtime;
    bursts++;
    sym_cycles(20);
    check_read({where, ", while it is held"}, 0);
    while ($realtime < held_from + HELD_ACK_CYCLES * sym_period_ns)
      @(posedge clk_sym);
    #(DRIVE_NS);
    ack_hold = 1'b0;
    @(posedge clk_sym);
    quiet_from = $realtime;
    if (canc.reads != TRANSFERS || canc.writes_acked != TRANSFERS)
      fail($sformatf("%s: %0d reads and %0d writes answered", where, canc.reads, canc.writes_acked));
    check_status(where);
  endtask

  // Beats in the passes of a burst: a window while busy, plain beats and an early start. Each start
  // is a lost window at once with its own tag, the plain beats move the index alone, and the burst
  // runs on to its writeback. The capture gate stays closed through the passes but for these beats
  // and their tags.
  task automatic run_passes_beats();
    string where;
    where = "beats in the passes";
    configure(4'd8, 4'd1);
    quiet();
    start_window(where, 0);
    wait_reads_acked();

    // Window while busy
    sym_cycles(PASS_BEAT_CYCLES);
    phase = {where, ", window while busy"};
    send_beats(1, 1, 1'b1);
    windows_lost++;
    tag_start = window_start;
    tag_lost = 1;
    tag_cause = 2'b11;
    sym_cycles(40);
    check_read({where, ", after a window while busy"}, 1);

    // Plain beats
    sym_cycles(PASS_BEAT_CYCLES);
    phase = {where, ", plain beats"};
    send_beats(PLAIN_BEATS, 2, 1'b0);

    // Early start, two more lost windows
    sym_cycles(PASS_BEAT_CYCLES);
    phase = {where, ", early start"};
    send_early_start(0);
    windows_lost += 2;
    tag_start = window_start;
    tag_lost = 1;
    // The first start beat opens no window while the block is busy, so the second comes outside a
    // window too, and its tag shows a window while busy rather than an early start.
    tag_cause = 2'b11;
    sym_cycles(40);
    check_read({where, ", after an early start"}, 1);
    if (canc.writes != 0)
      fail($sformatf("%s: the writeback began before the last beat, so the beats were not in the passes", where));

    wait_burst_end(where);
    check_status({where, ", after the burst"});
    run_burst("window after the beats in the passes", 1);
  endtask

  // Beats without cap_start between bursts, alone and a few in a row, soon after the burst end and
  // long after it, at every phase. They open no window and leave no tag, but each steps the symbol
  // index, so the next window's tag shows that the block took them all.
  task automatic run_lone_beats();
    string   where;
    realtime end_time;
    realtime first_edge;
    where = "lone beats between bursts";
    configure(4'd8, 4'd0);
    quiet();
    start_window("burst before the lone beats", 0);
    wait_burst_end("burst before the lone beats");
    end_time = $realtime;

    phase = where;
    for (int spot = 0; spot < LONE_SPOTS; spot++) begin
      while ($realtime < end_time + (LONE_AFTER[spot] - 2) * sym_period_ns)
        @(posedge clk_sym);
      send_beats(LONE_COUNT[spot], LONE_PHASE[spot], 1'b0);
      first_edge = $realtime - DRIVE_NS - (LONE_COUNT[spot] - 1) * sym_period_ns;
      $display("- %0d lone beats from the clk_sym edge at %0.1f ns, %0d edges after the burst end, at %s",
               LONE_COUNT[spot], first_edge, $rtoi((first_edge - end_time) / sym_period_ns + 0.5),
               phase_name(LONE_PHASE[spot]));
    end
    sym_cycles(40);
    check_read({where, ", after them"}, 0);

    configure(4'd8, 4'd1);
    run_burst("window after the lone beats", 2);
  endtask

endmodule
