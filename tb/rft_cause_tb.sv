// murter_rft loss cause runs: complete, gap, early, busy, dsp_reset, reset_meets, close_ends, reset_sym,
// reset_dsp, reset_ring

`timescale 1ns/1ps

module rft_cause_tb;

  localparam int BEATS = 1024;
  localparam int TRANSFERS = 448;
  localparam real DRIVE_NS = 1.0;
  localparam real RING_PERIOD_NS = 50.0;
  localparam int TAG_CYCLES = 10;
  localparam int DSP_SYNC_EDGES = 3;
  localparam int READY_CYCLES = 20;
  localparam int QUIET_CYCLES = 20;
  localparam int BURST_CYCLES = 12000;
  localparam real WATCHDOG_NS = 5.0e6;

  // Fields of the cause table
  localparam int IDLE = 0;
  localparam int BUSY = 1;
  localparam int OPEN = 2;
  localparam int TAG_WINDOW = 1;
  localparam int TAG_BEAT = 2;
  localparam int MEETING_EDGES = 4;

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

  // What the bench expects of the block
  logic [11:0] cause_table [0:127];
  int          state;
  bit          ready;
  bit          burst_completes;
  int          window_beats;
  logic [31:0] window_index;
  int          windows_complete;
  int          windows_lost;
  int          bursts;
  logic [3:0]  step_shift;
  logic [3:0]  pass_count;
  logic [3:0]  next_step_shift;
  bit [MEETING_EDGES-1:0] meeting_edges;

  // Every tag that a window end or a reset left, in order. A group holds the
  // outcomes of one event that the bench can't tell apart before it reads them.
  logic [31:0] tag_index [$];
  bit          tag_lost [$];
  logic [1:0]  tag_cause [$];
  realtime     tag_settled [$];
  int          tag_group [$];
  string       tag_what [$];
  int          groups;
  int          captures;
  int          exact_captures;

  // Symbol index and edge count
  logic [31:0] symbol_index;
  int          sym_edges;
  int          release_edges;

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

  initial begin
    clk_ring = 1'b0;
    #7.3;
    forever #(RING_PERIOD_NS / 2.0) clk_ring = ~clk_ring;
  end

  initial scan_clk = 1'b0;

  initial begin
    #(WATCHDOG_NS);
    $display("ERROR %0t watchdog expired in %s", $realtime, phase);
    $display("BENCH FAIL watchdog");
    $error("BENCH FAIL");
    $finish;
  end

  // The block may miss beats in the first 3 cycles after rst_sym_n rises, so
  // the bench sends none there
  always @(posedge clk_sym) begin
    sym_edges++;
    if (!rst_sym_n) begin
      symbol_index <= 32'd0;
      release_edges <= 0;
    end else begin
      if (release_edges < 3)
        release_edges <= release_edges + 1;
      if (cap_valid === 1'b1) begin
        symbol_index <= symbol_index + 32'd2;
        if (release_edges < 3)
          fail("bench sent a beat in the first 3 cycles after rst_sym_n rose");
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

  function automatic string tag_text(logic [31:0] index, bit lost, logic [1:0] cause);
    return $sformatf("{%0d, %0d, %b}", index, lost, cause);
  endfunction

  function automatic string edge_list(bit [MEETING_EDGES-1:0] edges);
    string text = "";
    for (int i = 0; i < MEETING_EDGES; i++)
      if (edges[i])
        text = $sformatf("%s %0d", text, i);
    return text == "" ? " none" : text;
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

  // Drive slot of the next edge
  task automatic slot();
    @(posedge clk_sym);
    #(DRIVE_NS);
  endtask

  function automatic realtime next_edge();
    return $realtime - DRIVE_NS + sym_period_ns;
  endfunction

  // Tags

  task automatic add_tag(logic [31:0] index, bit lost, logic [1:0] cause, realtime settled, int group, string what);
    tag_index.push_back(index);
    tag_lost.push_back(lost);
    tag_cause.push_back(cause);
    tag_settled.push_back(settled);
    tag_group.push_back(group);
    tag_what.push_back(what);
  endtask

  task automatic drop_tag(int at);
    tag_index.delete(at);
    tag_lost.delete(at);
    tag_cause.delete(at);
    tag_settled.delete(at);
    tag_group.delete(at);
    tag_what.delete(at);
  endtask

  function automatic realtime last_settled();
    realtime latest = 0;
    foreach (tag_settled[i])
      if (tag_settled[i] > latest)
        latest = tag_settled[i];
    return latest;
  endfunction

  // One edge of the capture bus as the cause table gives it. The beat's own
  // index is the symbol index before it, which is the bench's count in the
  // drive slot. An edge leaves one tag, so the window that an early start cuts
  // short gets no record, because its tag must never show.
  task automatic edge_rule(bit valid, bit start, bit reset_seen, realtime end_time, string what);
    logic [11:0] row;
    bit          last_beat;
    last_beat = state == OPEN && window_beats == BEATS - 1;
    row = cause_table[{ready, 2'(state), reset_seen, valid, start, last_beat}];
    if (!row[9]) begin
      fail($sformatf("bench: no cause table row for ready %b, state %0d, reset %b, valid %b, start %b, last %b (%s)",
                     ready, state, reset_seen, valid, start, last_beat, what));
      return;
    end
    if (row[4:3] != 0)
      add_tag(row[4:3] == TAG_BEAT ? symbol_index : window_index, row[2], row[1:0],
              end_time + TAG_CYCLES * RING_PERIOD_NS, 0, what);
    windows_complete += int'(row[7]);
    windows_lost += int'(row[6:5]);
    if (row[8]) begin
      state = OPEN;
      window_index = symbol_index;
      window_beats = 1;
      burst_completes = 0;
      canc.start_burst();
    end else if (state == OPEN) begin
      if (row[7] || row[6:5] != 0) begin
        state = BUSY;
        burst_completes = row[7];
      end else begin
        window_beats++;
      end
    end
  endtask

  // Capture bus driving

  task automatic drive_idle();
    cap_valid = 1'b0;
    cap_start = 1'b0;
    cap_err = {$urandom, $urandom};
    cap_tx = 24'($urandom);
  endtask

  task automatic drive_beat(bit start);
    cap_valid = 1'b1;
    cap_start = start;
    cap_err = {$urandom, $urandom};
    cap_tx = 24'($urandom);
  endtask

  task automatic bus(bit valid, bit start, string what = "");
    slot();
    if (valid)
      drive_beat(start);
    else
      drive_idle();
    edge_rule(valid, start, 1'b0, next_edge(), what);
  endtask

  // A cap_start beat that opens a window, and `count` beats without cap_start
  task automatic open_window(string what);
    if (state != IDLE || !ready)
      fail($sformatf("bench: %s opened while the block is not idle and ready", what));
    bus(1, 1, what);
    if (state != OPEN)
      fail($sformatf("bench: %s did not open a window", what));
  endtask

  task automatic beats(int count, string what);
    repeat (count)
      bus(1, 0, what);
  endtask

  // Burst end, or the end of an abandoned burst, and 16 cycles more
  task automatic wait_idle(string where);
    int cycles;
    int quiet;
    cycles = 0;
    quiet = 0;
    if (state == OPEN) begin
      fail($sformatf("bench: %s waits for idle with a window open", where));
      return;
    end
    if (state == BUSY && burst_completes) begin
      while (canc.writes_acked < TRANSFERS) begin
        @(posedge clk_sym);
        if (++cycles > BURST_CYCLES) begin
          fail($sformatf("%s: only %0d of %0d writes answered", where, canc.writes_acked, TRANSFERS));
          return;
        end
      end
      bursts++;
      burst_completes = 0;
    end
    while (quiet < QUIET_CYCLES) begin
      @(posedge clk_sym);
      quiet = tap_req === 1'b0 && tap_ack === 1'b0 ? quiet + 1 : 0;
      if (++cycles > BURST_CYCLES) begin
        fail($sformatf("%s: the tap port did not fall quiet", where));
        return;
      end
    end
    state = IDLE;
  endtask

  task automatic wait_ready();
    sym_cycles(READY_CYCLES + 2);
    ready = 1;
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

  task automatic check_counts(string where, logic [71:0] status, int busy);
    check_count(where, "window_count", status[15:8], windows_complete);
    check_count(where, "lost_count", status[23:16], windows_lost);
    check_count(where, "burst_count", status[31:24], bursts);
    check_field(where, "step_shift", status[3:0], step_shift);
    check_field(where, "pass_count", status[7:4], pass_count);
    check_field(where, "next_step_shift", status[71:68], next_step_shift);
    if (busy >= 0)
      check_field(where, "busy", status[65], busy);
  endtask

  // The tag fields of a capture must be one recorded tag: the last one that
  // had settled by the capture edge, or one that came after it. An exact
  // check also wants the last tag, settled, and every count.
  task automatic check_tag(string where, logic [71:0] status, bit exact, int busy);
    realtime     at;
    logic [31:0] index;
    bit          lost;
    logic [1:0]  cause;
    int          first;
    int          match;
    int          older;
    string       allowed;

    at = ring.capture_time;
    index = status[63:32];
    lost = status[64];
    cause = status[67:66];
    captures++;
    $display("%0.1f ns %s: tag %s", at, where, tag_text(index, lost, cause));
    if (^status === 1'bx) begin
      fail($sformatf("%s: status has unknown bits %h", where, status));
      return;
    end

    first = 0;
    foreach (tag_settled[i])
      if (tag_settled[i] <= at)
        first = i;
    while (first > 0 && tag_group[first] != 0 && tag_group[first - 1] == tag_group[first])
      first--;
    match = -1;
    for (int i = first; i < tag_index.size(); i++)
      if (tag_index[i] == index && tag_lost[i] == lost && tag_cause[i] == cause)
        match = i;
    if (match < 0) begin
      older = -1;
      for (int i = 0; i < first; i++)
        if (tag_index[i] == index && tag_lost[i] == lost && tag_cause[i] == cause)
          older = i;
      allowed = "";
      for (int i = first; i < tag_index.size(); i++) begin
        if (i > first)
          allowed = {allowed, " or "};
        allowed = {allowed, tag_text(tag_index[i], tag_lost[i], tag_cause[i]), " (", tag_what[i], ")"};
      end
      fail($sformatf("%s: last_start_index, last_lost, last_cause read %s, %s; expected %s", where,
                     tag_text(index, lost, cause),
                     older >= 0 ? {"the superseded tag of ", tag_what[older]} : "which no window end left",
                     allowed));
    end

    if (exact) begin
      exact_captures++;
      if (last_settled() > at)
        fail($sformatf("bench: %s captured before the last tag settled", where));
      else if (match >= 0 && match != tag_index.size() - 1)
        fail($sformatf("%s: tag of %s, expected the last, of %s", where, tag_what[match], tag_what[$]));
      check_counts(where, status, busy);
    end
  endtask

  // Status read whose capture is on the second clk_ring edge from now. An
  // exact read waits until every tag has settled.
  task automatic capture(string where, bit exact, int busy, output logic [71:0] status);
    phase = {where, ", status read"};
    if (exact)
      while ($realtime + RING_PERIOD_NS < last_settled())
        @(posedge clk_ring);
    ring.read(status);
    check_tag(where, status, exact, busy);
  endtask

  task automatic read_tag(string where, int busy = -1);
    logic [71:0] status;
    capture(where, 1, busy, status);
  endtask

  // Capture on the very next clk_ring edge
  task automatic capture_now(string where, output logic [71:0] status);
    phase = {where, ", status read"};
    ring.drive(2'b01, 1'b0);
    ring.shift(72'h0, status);
  endtask

  task automatic power_on();
    rst_sym_n = 1'b0;
    rst_dsp_n = 1'b0;
    rst_ring_n = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'h0;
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
    ready = 1;

    // No pass, so that every burst writes back the taps it read
    configure(4'd8, 4'd0);
  endtask

  initial begin
    errors = 0;
    first_error = "";
    phase = "power-on";
    test = "complete";
    void'($value$plusargs("test=%s", test));

    state = IDLE;
    ready = 0;
    burst_completes = 0;
    window_beats = 0;
    window_index = 0;
    windows_complete = 0;
    windows_lost = 0;
    bursts = 0;
    step_shift = 4'd8;
    pass_count = 4'd8;
    next_step_shift = 4'd0;
    meeting_edges = '1;
    groups = 0;
    captures = 0;
    exact_captures = 0;
    symbol_index = 0;
    sym_edges = 0;
    release_edges = 0;
    add_tag(32'd0, 1'b0, 2'b00, 0, 0, "power-on");

    $readmemh("tests/cases/cause_table.hex", cause_table);
    foreach (cause_table[i])
      if (^cause_table[i] === 1'bx)
        fail("cause table not read from tests/cases");
    if (cause_table[{1'b1, 2'(OPEN), 1'b0, 1'b0, 1'b0, 1'b0}] == 12'h000)
      fail("cause table has no row for a gap");

    for (int i = 0; i < TRANSFERS; i++) begin
      canc.taps[address_of(i)] = 16'($urandom);
      canc.expected[i] = canc.taps[address_of(i)];
      canc.alternative[i] = canc.expected[i];
    end

    power_on();
    read_tag("after power-on", 0);

    case (test)
      "complete":    run_complete();
      "gap":         run_gap();
      "early":       run_early();
      "busy":        run_busy();
      "dsp_reset":   run_dsp_reset();
      "reset_meets": run_reset_meets();
      "close_ends":  run_close_ends();
      "reset_sym":   run_reset_sym();
      "reset_dsp":   run_reset_dsp();
      "reset_ring":  run_reset_ring();
      default:       fail("unknown +test");
    endcase

    sym_cycles(20);
    errors += canc.errors + ring.errors;
    if (exact_captures < 2)
      fail($sformatf("only %0d exact captures", exact_captures));
    $display("CAUSE %0d captures checked, %0d of them exact, %0d tags recorded", captures, exact_captures,
             tag_index.size());
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      if (first_error == "")
        first_error = "the canceller or ring master found a fault";
      $display("BENCH FAIL %0d errors in %s, the first: %s", errors, test, first_error);
      $error("BENCH FAIL");
    end
    $finish;
  end

  // Causes

  task automatic gap_window(string what);
    open_window(what);
    beats(30, what);
    bus(0, 0, what);
    wait_idle(what);
  endtask

  task automatic complete_window(string what);
    open_window(what);
    beats(BEATS - 1, what);
    if (state != BUSY || !burst_completes)
      fail($sformatf("bench: %s did not complete", what));
  endtask

  task automatic run_complete();
    gap_window("window lost by a gap");
    read_tag("window lost by a gap", 0);

    complete_window("complete window");
    read_tag("complete window, during its burst", 1);
    wait_idle("complete window");
    read_tag("complete window, after its burst", 0);

    open_window("window cut by an early start");
    beats(9, "window cut by an early start");
    bus(1, 1, "early start on beat 10");
    bus(0, 0);
    wait_idle("early start");
    read_tag("early start", 0);

    complete_window("complete window after an early start");
    wait_idle("complete window after an early start");
    read_tag("complete window after an early start", 0);
  endtask

  task automatic run_gap();
    open_window("window with a gap after its first beat");
    bus(0, 0, "gap on beat 1");
    wait_idle("gap on beat 1");
    read_tag("gap on beat 1", 0);

    complete_window("complete window");
    sym_cycles(40);
    bus(1, 1, "window while busy after the complete window");
    bus(0, 0);
    read_tag("window while busy after the complete window", 1);
    wait_idle("complete window");

    open_window("window with a gap on beat 517");
    beats(516, "window with a gap on beat 517");
    bus(0, 0, "gap on beat 517");
    bus(1, 0);
    wait_idle("gap on beat 517");
    read_tag("gap on beat 517", 0);

    open_window("window cut by an early start");
    beats(3, "window cut by an early start");
    bus(1, 1, "early start on beat 4");
    bus(0, 0);
    wait_idle("early start on beat 4");
    read_tag("early start on beat 4", 0);

    open_window("window with a gap in place of its last beat");
    beats(BEATS - 2, "window with a gap in place of its last beat");
    bus(0, 0, "gap on beat 1023");
    beats(4, "beats after the gap");
    bus(0, 0);
    wait_idle("gap on beat 1023");
    read_tag("gap on beat 1023", 0);

    // cap_start without cap_valid is a gap, not an early start
    complete_window("complete window");
    wait_idle("complete window");
    open_window("window with cap_start but no cap_valid");
    beats(200, "window with cap_start but no cap_valid");
    slot();
    drive_idle();
    cap_start = 1'b1;
    edge_rule(1'b0, 1'b1, 1'b0, next_edge(), "cap_start with cap_valid 0 on beat 201");
    bus(0, 0);
    wait_idle("cap_start with cap_valid 0");
    read_tag("cap_start with cap_valid 0", 0);

    // Window that stops for good
    open_window("window stopped after 700 beats");
    beats(699, "window stopped after 700 beats");
    repeat (200)
      bus(0, 0, "gap after 700 beats");
    wait_idle("window stopped after 700 beats");
    read_tag("window stopped after 700 beats", 0);
  endtask

  task automatic run_early();
    logic [71:0] status;
    int          restarts [4] = '{1, 2, 511, 1023};

    // The tag of the window that an early start cuts short never shows, so
    // a capture soon after the start and one after it has settled
    foreach (restarts[turn]) begin
      string where = $sformatf("early start on beat %0d", restarts[turn]);
      gap_window("window lost by a gap");
      open_window($sformatf("window cut by an early start on beat %0d", restarts[turn]));
      beats(restarts[turn] - 1, "window before the early start");
      fork
        begin
          bus(1, 1, where);
          beats(100, "beats after the early start");
          bus(0, 0);
        end
        begin
          repeat (2 + 2 * turn) @(posedge clk_ring);
          capture({where, ", soon after"}, 0, -1, status);
        end
      join
      wait_idle(where);
      read_tag(where, 0);
    end
  endtask

  task automatic run_busy();
    complete_window("complete window");
    sym_cycles(20);
    bus(1, 1, "window while busy in the tap reads");
    bus(0, 0);
    read_tag("window while busy in the tap reads", 1);

    // cap_start without cap_valid, and beats without cap_start, do nothing
    slot();
    drive_idle();
    cap_start = 1'b1;
    edge_rule(1'b0, 1'b1, 1'b0, next_edge(), "cap_start with cap_valid 0 in the burst");
    beats(30, "beats without cap_start in the burst");
    bus(0, 0);
    read_tag("cap_start with cap_valid 0 and plain beats in the burst", 1);

    while (canc.writes < 100)
      @(posedge clk_sym);
    bus(1, 1, "window while busy in the writeback");
    bus(0, 0);
    read_tag("window while busy in the writeback", 1);

    // Start before the acknowledge of the last write
    canc.slow_transfer = 2 * TRANSFERS - 1;
    canc.slow_delay = 30;
    while (canc.writes < TRANSFERS)
      @(posedge clk_sym);
    sym_cycles(5);
    bus(1, 1, "window while busy before the last write ack");
    bus(0, 0);
    wait_idle("burst with windows while busy");
    canc.slow_transfer = -1;
    read_tag("window while busy before the last write ack", 0);

    complete_window("complete window after windows while busy");
    wait_idle("complete window after windows while busy");
    read_tag("complete window after windows while busy", 0);
  endtask

  // rst_dsp_n in a drive slot, with beats running on through the
  // synchronizer delay. A window that is open ends with the reset's code on
  // one of the next DSP_SYNC_EDGES edges.
  task automatic assert_dsp_reset(string where, realtime fall_time);
    rst_dsp_n = 1'b0;
    canc.withdraw_allowed = 1;
    if (state == OPEN)
      edge_rule(1'b1, 1'b0, 1'b1, fall_time + DSP_SYNC_EDGES * sym_period_ns, where);
    else if (state == BUSY)
      burst_completes = 0;
    ready = 0;
  endtask

  // A cap_start on the first edge after the release is not taken
  task automatic release_dsp_reset(string where);
    slot();
    rst_dsp_n = 1'b1;
    drive_beat(1'b1);
    edge_rule(1'b1, 1'b1, 1'b0, next_edge(), {where, ", cap_start on the first edge after the release"});
    bus(0, 0);
    wait_ready();
    canc.withdraw_allowed = 0;
    wait_idle(where);
  endtask

  task automatic dsp_reset_pulse(string where, int held);
    slot();
    drive_beat(1'b0);
    assert_dsp_reset(where, $realtime);
    beats(DSP_SYNC_EDGES + 5, {where, ", beats in reset"});
    bus(0, 0);
    sym_cycles(held);
    release_dsp_reset(where);
  endtask

  task automatic run_dsp_reset();
    int positions [3] = '{2, 500, 1019};
    foreach (positions[turn]) begin
      string where = $sformatf("rst_dsp_n after %0d beats", positions[turn]);
      gap_window("window lost by a gap");
      read_tag("window lost by a gap", 0);
      open_window(where);
      beats(positions[turn] - 1, where);
      dsp_reset_pulse(where, 8);
      read_tag(where, 0);
    end

    // Without an open window the tag stays
    complete_window("complete window");
    sym_cycles(30);
    bus(1, 1, "window while busy in the tap reads");
    bus(0, 0);
    read_tag("window while busy in the tap reads", 1);
    dsp_reset_pulse("rst_dsp_n in the tap reads of a complete window", 8);
    read_tag("rst_dsp_n in the tap reads of a complete window", 0);
    dsp_reset_pulse("rst_dsp_n while idle", 8);
    read_tag("rst_dsp_n while idle", 0);
  endtask

  // Meetings with rst_dsp_n

  // Tag of a meeting point if the value sampled on edge `seen` meets the
  // reset, from the cause table: edges up to `seen` are ready and edges from
  // `seen` on see the reset
  task automatic predict_meeting(bit early, int point, int seen, logic [31:0] start_index, logic [31:0] beat_index,
                                 output logic [31:0] index, output bit lost, output logic [1:0] cause,
                                 output int lost_count, output bit known);
    int          now_state;
    bit          valid;
    bit          start;
    logic [11:0] row;
    now_state = OPEN;
    index = 0;
    lost = 0;
    cause = 0;
    lost_count = 0;
    known = 0;
    for (int edge_number = 0; edge_number <= DSP_SYNC_EDGES + 5; edge_number++) begin
      valid = edge_number != point || early;
      start = edge_number == point && early;
      row = cause_table[{edge_number <= seen, 2'(now_state), edge_number >= seen, valid, start, 1'b0}];
      if (!row[9]) begin
        known = 0;
        return;
      end
      lost_count += int'(row[6:5]);
      if (row[4:3] != 0) begin
        index = row[4:3] == TAG_BEAT ? beat_index : start_index;
        lost = row[2];
        cause = row[1:0];
        known = 1;
      end
      if (now_state == OPEN && (row[7] || row[6:5] != 0))
        now_state = BUSY;
    end
  endtask

  // rst_dsp_n falls 1 ns after an edge on which clk_dsp and clk_sym rise
  // together (edge 0), and the bus value sampled on edge `point` is a gap or
  // a cap_start beat. Which edge's sample meets the reset is not visible, so
  // each of edges 0 to 3 is a hypothesis, and each point keeps those whose
  // predicted tag and lost count it reads. One edge must explain every point.
  task automatic meeting(bit early, int point);
    string       where;
    logic [31:0] beat_index;
    logic [31:0] start_index;
    logic [31:0] index [MEETING_EDGES];
    bit          lost [MEETING_EDGES];
    logic [1:0]  cause [MEETING_EDGES];
    int          lost_count [MEETING_EDGES];
    bit          known [MEETING_EDGES];
    bit [MEETING_EDGES-1:0] explains;
    realtime     fall_time;
    logic [71:0] status;
    int          group;
    int          taken;
    bit          listed;

    where = $sformatf("%s sampled on edge %0d of rst_dsp_n", early ? "cap_start beat" : "gap", point);
    phase = where;
    open_window(where);
    start_index = window_index;
    beats(20, where);
    while (sym_edges % 3 != 2)
      bus(1, 0, where);

    for (int edge_number = 0; edge_number <= DSP_SYNC_EDGES + 5; edge_number++) begin
      slot();
      if (edge_number == 1) begin
        rst_dsp_n = 1'b0;
        fall_time = $realtime;
        canc.withdraw_allowed = 1;
      end
      if (edge_number == point)
        beat_index = symbol_index;
      if (edge_number == point && !early)
        drive_idle();
      else
        drive_beat(edge_number == point);
    end
    slot();
    drive_idle();
    state = BUSY;
    burst_completes = 0;
    ready = 0;

    // Candidate tags, one record for each different outcome
    group = ++groups;
    for (int seen = 0; seen < MEETING_EDGES; seen++) begin
      predict_meeting(early, point, seen, start_index, beat_index, index[seen], lost[seen], cause[seen],
                      lost_count[seen], known[seen]);
      if (!known[seen]) begin
        fail($sformatf("bench: no cause table outcome for %s if edge %0d meets the reset", where, seen));
        continue;
      end
      listed = 0;
      for (int i = 0; i < tag_index.size(); i++)
        if (tag_group[i] == group && tag_index[i] == index[seen] && tag_lost[i] == lost[seen]
            && tag_cause[i] == cause[seen])
          listed = 1;
      if (!listed)
        add_tag(index[seen], lost[seen], cause[seen], fall_time + DSP_SYNC_EDGES * sym_period_ns
                + TAG_CYCLES * RING_PERIOD_NS, group, $sformatf("%s if edge %0d meets it", where, seen));
    end

    sym_cycles(6);
    slot();
    rst_dsp_n = 1'b1;
    wait_ready();
    canc.withdraw_allowed = 0;
    wait_idle(where);
    while ($realtime + RING_PERIOD_NS < last_settled())
      @(posedge clk_ring);
    capture(where, 0, 0, status);

    // Hypotheses that read back as captured
    explains = '0;
    taken = -1;
    for (int seen = 0; seen < MEETING_EDGES; seen++)
      if (known[seen] && status[63:32] == index[seen] && status[64] == lost[seen] && status[67:66] == cause[seen]
          && status[23:16] == gray(windows_lost + lost_count[seen])) begin
        explains[seen] = 1;
        if (taken < 0)
          taken = seen;
      end
    $display("%s: tag %s, lost_count Gray %h, explained by meeting on edges%s", where,
             tag_text(status[63:32], status[64], status[67:66]), status[23:16], edge_list(explains));
    if (explains == '0)
      fail($sformatf("%s: no meeting edge from 0 to %0d gives tag %s with lost_count Gray %h", where,
                     MEETING_EDGES - 1, tag_text(status[63:32], status[64], status[67:66]), status[23:16]));
    meeting_edges &= explains;

    // Keep the outcome that was read
    for (int i = tag_index.size() - 1; i >= 0; i--)
      if (tag_group[i] == group && !(taken >= 0 && tag_index[i] == index[taken] && tag_lost[i] == lost[taken]
                                      && tag_cause[i] == cause[taken]))
        drop_tag(i);
    if (taken >= 0)
      windows_lost += lost_count[taken];
    exact_captures++;
    check_counts(where, status, 0);
  endtask

  task automatic run_reset_meets();
    for (int point = 0; point <= MEETING_EDGES; point++)
      meeting(0, point);
    for (int point = 0; point <= MEETING_EDGES; point++)
      meeting(1, point);
    $display("meeting edges that explain every point:%s", edge_list(meeting_edges));
    if (meeting_edges == '0)
      fail("no single edge of rst_dsp_n explains the gaps and the cap_start beats that met it");
  endtask

  // Window ends close together

  // A complete window and two windows while busy, `spacing` and spacing + 5
  // edges after its last beat, with a capture `offset` clk_ring edges after
  // that beat. The two tags that follow the first one are held back by the
  // launch spacing, so the capture may show any of them, but never a mix.
  task automatic close_ends(int spacing, int offset);
    string       where;
    realtime     complete_time;
    logic [71:0] status;
    where = $sformatf("windows while busy %0d and %0d edges after a complete window, capture %0d ring edges on",
                      spacing, spacing + 5, offset);
    phase = where;
    complete_window(where);
    complete_time = next_edge();
    fork
      begin
        repeat (spacing - 1)
          bus(0, 0);
        bus(1, 1, $sformatf("window while busy %0d edges after a complete window", spacing));
        repeat (4)
          bus(0, 0);
        bus(1, 1, $sformatf("window while busy %0d edges after a complete window", spacing + 5));
        bus(0, 0);
      end
      begin
        while ($realtime < complete_time + (offset - 2) * RING_PERIOD_NS)
          @(posedge clk_ring);
        capture(where, 0, 1, status);
      end
    join
    read_tag(where, 1);
    wait_idle(where);
  endtask

  task automatic run_close_ends();
    int spacings [3] = '{1, 3, 8};
    int offsets [4] = '{2, 4, 6, 9};
    foreach (offsets[turn])
      foreach (spacings[choice])
        close_ends(spacings[(choice + turn) % 3], offsets[turn]);
  endtask

  // Resets alone in mid-window

  task automatic run_reset_sym();
    logic [71:0] status;
    realtime     fall_time;
    int          complete_before;
    int          lost_before;

    gap_window("window lost by a gap");
    read_tag("window lost by a gap", 0);

    // The window is dropped without a tag, and the tag and counts clear
    open_window("window in rst_sym_n");
    beats(300, "window in rst_sym_n");
    slot();
    rst_sym_n = 1'b0;
    fall_time = $realtime;
    drive_idle();
    canc.withdraw_allowed = 1;
    state = BUSY;
    burst_completes = 0;
    ready = 0;
    complete_before = windows_complete;
    lost_before = windows_lost;
    windows_complete = 0;
    windows_lost = 0;
    bursts = 0;
    add_tag(32'd0, 1'b0, 2'b00, fall_time + TAG_CYCLES * RING_PERIOD_NS, 0, "rst_sym_n");
    capture_now("first clk_ring edge in rst_sym_n", status);
    check_tag("first clk_ring edge in rst_sym_n", status, 0, -1);
    if (status[15:8] !== gray(complete_before) && status[15:8] !== 8'h0)
      fail($sformatf("first clk_ring edge in rst_sym_n: window_count reads %h", status[15:8]));
    if (status[23:16] !== gray(lost_before) && status[23:16] !== 8'h0)
      fail($sformatf("first clk_ring edge in rst_sym_n: lost_count reads %h", status[23:16]));

    // A cap_start on the fourth edge after the release is counted but not taken
    slot();
    rst_sym_n = 1'b1;
    fork
      begin
        capture_now("first clk_ring edge after rst_sym_n", status);
        check_tag("first clk_ring edge after rst_sym_n", status, 1, 0);
      end
      begin
        sym_cycles(2);
        bus(1, 1, "cap_start on the fourth edge after rst_sym_n");
        bus(0, 0);
        wait_ready();
      end
    join
    canc.withdraw_allowed = 0;
    wait_idle("rst_sym_n");
    read_tag("rst_sym_n and a cap_start before ready", 0);

    open_window("first window after rst_sym_n");
    beats(2, "first window after rst_sym_n");
    bus(1, 1, "early start on beat 3 of the first window after rst_sym_n");
    bus(0, 0);
    wait_idle("first window after rst_sym_n");
    read_tag("first window after rst_sym_n", 0);
  endtask

  task automatic run_reset_dsp();
    logic [71:0] status;
    realtime     fall_time;

    gap_window("window lost by a gap");
    read_tag("window lost by a gap", 0);

    // The window is lost with the reset's code, and the counts stay
    open_window("window in rst_dsp_n");
    beats(300, "window in rst_dsp_n");
    slot();
    drive_beat(1'b0);
    fall_time = $realtime;
    assert_dsp_reset("rst_dsp_n in mid-window", fall_time);
    fork
      begin
        capture_now("first clk_ring edge in rst_dsp_n", status);
        check_tag("first clk_ring edge in rst_dsp_n", status, 0, -1);
      end
      begin
        beats(DSP_SYNC_EDGES + 5, "beats in rst_dsp_n");
        bus(0, 0);
      end
    join

    // A cap_start on the first edge after the release is not taken
    slot();
    rst_dsp_n = 1'b1;
    drive_beat(1'b1);
    edge_rule(1'b1, 1'b1, 1'b0, next_edge(), "cap_start on the first edge after rst_dsp_n");
    fork
      begin
        capture_now("first clk_ring edge after rst_dsp_n", status);
        check_tag("first clk_ring edge after rst_dsp_n", status, 1, 0);
      end
      bus(0, 0);
    join
    wait_ready();
    canc.withdraw_allowed = 0;
    wait_idle("rst_dsp_n");

    complete_window("complete window after rst_dsp_n");
    wait_idle("complete window after rst_dsp_n");
    read_tag("complete window after rst_dsp_n", 0);
  endtask

  task automatic run_reset_ring();
    logic [71:0] status;

    open_window("window cut by an early start");
    beats(5, "window cut by an early start");
    bus(1, 1, "early start on beat 6");
    bus(0, 0);
    wait_idle("early start on beat 6");
    read_tag("early start on beat 6", 0);

    // The window runs on through the ring reset. Captures on the first
    // edges in and after the reset are ignored, and the first capture taken,
    // in release cycle 7, reads the tag as 0.
    fork
      begin
        complete_window("window across a ring reset");
        bus(0, 0);
      end
      begin
        while (state != OPEN || window_beats < 200)
          @(posedge clk_sym);
        phase = "ring reset in mid-window";
        @(posedge clk_ring);
        #(17.0);
        rst_ring_n = 1'b0;
        ring.drive(2'b01, 1'b0);
        @(posedge clk_ring);
        #(DRIVE_NS);
        ring.drive(2'b00, 1'b0);
        repeat (5)
          @(posedge clk_ring);
        #(9.0);
        rst_ring_n = 1'b1;
        ring.drive(2'b01, 1'b0);
        step_shift = 4'd8;
        pass_count = 4'd8;
        next_step_shift = 4'd0;
        add_tag(32'd0, 1'b0, 2'b00, $realtime, 0, "rst_ring_n");
        @(posedge clk_ring);
        #(DRIVE_NS);
        ring.drive(2'b00, 1'b0);
        repeat (5)
          @(posedge clk_ring);
        #(DRIVE_NS);
        capture_now("release cycle 7 of rst_ring_n, in mid-window", status);
        check_tag("release cycle 7 of rst_ring_n, in mid-window", status, 1, 1);
        if (state != OPEN)
          fail("bench: the window closed before the capture in release cycle 7");
      end
    join
    read_tag("window across a ring reset", 1);
    wait_idle("window across a ring reset");
    configure(4'd8, 4'd0);
    read_tag("window across a ring reset, after its burst", 0);
  endtask

endmodule
