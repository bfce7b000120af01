// murter_rft bench runs: workload, stress, handshake, reset_sym, reset_dsp, reset_ring, collisions, ring,
// next_step, next_step_ring, next_step_reset

`timescale 1ns/1ps

module murter_rft_tb;

  localparam int BEATS = 1024;
  localparam int TRANSFERS = 448;
  localparam int PASS_BUDGET = 17400;
  localparam int WRITE_BUDGET = 500;
  localparam real DRIVE_NS = 1.0;
  localparam real RING_PERIOD_NS = 50.0;
  localparam real SCAN_PERIOD_NS = 40.0;
  localparam int TAG_CYCLES = 10;
  localparam int DSP_SYNC_EDGES = 3;
  localparam real WATCHDOG_NS = 1.0e7;

  // Loss cause codes
  localparam logic [1:0] CAUSE_COMPLETE = 2'b00;
  localparam logic [1:0] CAUSE_DSP_RESET = 2'b00;
  localparam logic [1:0] CAUSE_GAP = 2'b01;
  localparam logic [1:0] CAUSE_EARLY = 2'b10;
  localparam logic [1:0] CAUSE_BUSY = 2'b11;

  // Vector sets
  localparam int WORKLOAD_TAPS = 0;
  localparam int WORKLOAD_8PASS = 1;
  localparam int WORKLOAD_1PASS = 2;
  localparam int WORKLOAD_1PASS_STEP7 = 3;
  localparam int STRESS_TAPS = 4;
  localparam int STRESS_2PASS = 5;
  localparam int NEXT_STEP_1PASS = 6;
  localparam int NEXT_STEP_8PASS = 7;
  localparam int NEXT_STEP_2PASS_STEP7_NEXT10 = 8;
  localparam int WORKLOAD = 0;
  localparam int STRESS = 1;

  logic        clk_dsp;
  logic        clk_sym;
  logic        clk_ring;
  logic        scan_clk;
  logic        ring_clock;
  bit          scan_clock_on;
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

  // The ring master follows whichever clock the segment runs on
  assign ring_clock = scan_mode ? scan_clk : clk_ring;

  rft_ring_master ring (
    .clk_ring      (ring_clock),
    .rst_ring_n    (rst_ring_n),
    .ring_in_ctrl  (ring_in_ctrl),
    .ring_in_data  (ring_in_data),
    .ring_out_ctrl (ring_out_ctrl),
    .ring_out_data (ring_out_data)
  );

  // Run options
  string   test;
  int      seed;
  real     period_ns;
  real     sym_period_ns;
  int      errors;
  string   phase;
  event    run_end;

  // Vectors
  logic [87:0] workload_window [0:BEATS-1];
  logic [87:0] stress_window [0:BEATS-1];
  logic [15:0] workload_taps [0:TRANSFERS-1];
  logic [15:0] workload_8pass [0:TRANSFERS-1];
  logic [15:0] workload_1pass [0:TRANSFERS-1];
  logic [15:0] workload_1pass_step7 [0:TRANSFERS-1];
  logic [15:0] stress_taps [0:TRANSFERS-1];
  logic [15:0] stress_2pass [0:TRANSFERS-1];
  logic [15:0] next_step_1pass [0:TRANSFERS-1];
  logic [15:0] next_step_8pass [0:TRANSFERS-1];
  logic [15:0] next_step_2pass_step7_next10 [0:TRANSFERS-1];
  logic [87:0] window [0:BEATS-1];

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
  int          index_slack;
  int          release_edges;
  int          latest_rise;
  logic [71:0] status;

  // Capture bus bookkeeping
  logic [31:0] symbol_index;
  logic [31:0] window_start;
  logic [31:0] restart_start;
  realtime     last_beat_time;
  bit          abort_beats;
  realtime     start_times [$];
  int          beats_sent;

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

  // scan_clk stays low until a run asks for it
  initial begin
    scan_clk = 1'b0;
    scan_clock_on = 0;
    forever begin
      #(SCAN_PERIOD_NS / 2.0);
      scan_clk = scan_clock_on ? ~scan_clk : 1'b0;
    end
  end

  initial begin
    #(WATCHDOG_NS);
    $display("ERROR %0t watchdog expired in %s", $realtime, phase);
    $display("BENCH FAIL watchdog");
    $error("BENCH FAIL");
    $finish;
  end

  // Symbol index model. Beats on the first 3 edges after rst_sym_n rises may
  // be missed by the block, so index_slack counts them.
  always @(posedge clk_sym) begin
    if (!rst_sym_n) begin
      symbol_index <= 32'd0;
      index_slack <= 0;
      release_edges <= 0;
    end else begin
      if (release_edges < 3)
        release_edges <= release_edges + 1;
      if (cap_valid === 1'b1) begin
        symbol_index <= symbol_index + 32'd2;
        last_beat_time <= $realtime;
        if (release_edges < 3)
          index_slack <= index_slack + 1;
      end
    end
  end

  // Digests of the tap port and the ring outputs, to compare two builds or
  // two runs. They are sampled on falling edges, where these outputs never move.
  longint unsigned tap_digest;
  longint unsigned ring_digest;
  int              sym_edges;
  int              ring_edges;

  initial begin
    tap_digest = 64'hcbf29ce484222325;
    ring_digest = 64'hcbf29ce484222325;
    sym_edges = 0;
    ring_edges = 0;
  end

  always @(negedge clk_sym) begin
    tap_digest = (tap_digest ^ 64'({tap_req, tap_we, tap_addr, tap_wdata})) * 64'h100000001b3;
    sym_edges++;
  end

  always @(negedge ring_clock) begin
    ring_digest = (ring_digest ^ 64'({ring_out_ctrl, ring_out_data})) * 64'h100000001b3;
    ring_edges++;
  end

  function automatic int starts_before(realtime limit);
    int count = 0;
    foreach (start_times[i])
      if (start_times[i] <= limit)
        count++;
    return count;
  endfunction

  function automatic int gray_to_count(logic [7:0] code);
    logic [7:0] binary;
    binary[7] = code[7];
    for (int i = 6; i >= 0; i--)
      binary[i] = binary[i+1] ^ code[i];
    return int'(binary);
  endfunction

  function automatic logic [7:0] gray(int count);
    logic [7:0] binary;
    binary = 8'(count);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [15:0] vector(int set, int index);
    case (set)
      WORKLOAD_TAPS:        return workload_taps[index];
      WORKLOAD_8PASS:       return workload_8pass[index];
      WORKLOAD_1PASS:       return workload_1pass[index];
      WORKLOAD_1PASS_STEP7: return workload_1pass_step7[index];
      STRESS_TAPS:          return stress_taps[index];
      STRESS_2PASS:         return stress_2pass[index];
      NEXT_STEP_1PASS:      return next_step_1pass[index];
      NEXT_STEP_8PASS:      return next_step_8pass[index];
      default:              return next_step_2pass_step7_next10[index];
    endcase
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

  function automatic int dsp_cycles(realtime span);
    return $rtoi(span / period_ns + 0.5);
  endfunction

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

  task automatic select_window(int which);
    for (int i = 0; i < BEATS; i++)
      window[i] = which == STRESS ? stress_window[i] : workload_window[i];
  endtask

  // Beats 0..count-1 of the current window, the first with cap_start. A
  // one-cycle gap goes before beat gap_before and another cap_start on beat
  // restart_at. On abort_beats it returns at once and leaves the bus as is.
  task automatic send_beats(int count, int gap_before, int restart_at);
    for (int i = 0; i < count; i++) begin
      @(posedge clk_sym);
      if (abort_beats)
        return;
      #(DRIVE_NS);
      if (i == gap_before) begin
        drive_idle();
        @(posedge clk_sym);
        if (abort_beats)
          return;
        #(DRIVE_NS);
      end
      if (i == 0)
        window_start = symbol_index;
      if (i == restart_at)
        restart_start = symbol_index;
      drive_beat(i, i == 0 || i == restart_at);
      beats_sent++;
    end
    @(posedge clk_sym);
    if (abort_beats)
      return;
    #(DRIVE_NS);
    drive_idle();
  endtask

  task automatic send_window();
    beats_sent = 0;
    send_beats(BEATS, -1, -1);
  endtask

  // Single beats with cap_start, one per cycle
  task automatic send_starts(int count, output logic [31:0] last_index);
    for (int i = 0; i < count; i++) begin
      @(posedge clk_sym);
      #(DRIVE_NS);
      last_index = symbol_index;
      drive_beat(i % BEATS, 1'b1);
      start_times.push_back($realtime - DRIVE_NS + sym_period_ns);
    end
    @(posedge clk_sym);
    #(DRIVE_NS);
    drive_idle();
  endtask

  // Ring access

  task automatic configure(logic [3:0] step, logic [3:0] passes, logic [3:0] next_step = 4'd0);
    ring.configure(step, passes, next_step);
    step_shift = step;
    pass_count = passes;
    next_step_shift = next_step;
  endtask

  task automatic check_field(string where, string name, longint got, longint want);
    if (got != want)
      fail($sformatf("%s: %s reads %0d, expected %0d", where, name, got, want));
  endtask

  task automatic check_count(string where, string name, logic [7:0] got, int count);
    if (got !== gray(count))
      fail($sformatf("%s: %s reads Gray %h, expected %h (%0d)", where, name, got, gray(count), count));
  endtask

  task automatic check_status(string where, bit busy);
    ring.idle(6);
    check_read(where, busy);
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
    check_field(where, "last_cause", status[67:66], tag_cause);
    check_field(where, "next_step_shift", status[71:68], next_step_shift);
  endtask

  // The tag may take 10 clk_ring cycles to reach the ring, so capture on the
  // first clk_ring edge at least that long after the window ended. A status
  // read captures on the eighth clk_ring edge after it is called.
  task automatic check_tag(string where, realtime window_end, bit busy);
    do
      @(posedge clk_ring);
    while ($realtime < window_end + (TAG_CYCLES - 8) * RING_PERIOD_NS);
    check_status(where, busy);
    if (ring.capture_time < window_end + TAG_CYCLES * RING_PERIOD_NS
        || ring.capture_time >= window_end + (TAG_CYCLES + 1) * RING_PERIOD_NS)
      fail($sformatf("%s: tag captured %0.1f ns after the window end", where,
                     ring.capture_time - window_end));
  endtask

  // Tap port

  task automatic load_burst(int taps, int result);
    for (int i = 0; i < TRANSFERS; i++) begin
      canc.taps[address_of(i)] = vector(taps, i);
      canc.expected[i] = vector(result, i);
      canc.alternative[i] = vector(result, i);
    end
    canc.start_burst();
  endtask

  task automatic allow_alternative(int result);
    for (int i = 0; i < TRANSFERS; i++)
      canc.alternative[i] = vector(result, i);
  endtask

  function automatic int burst_limit(int passes);
    return (PASS_BUDGET * passes + WRITE_BUDGET) * 3 / 4 + 2 * TRANSFERS * (10 + canc.max_delay) + 3000;
  endfunction

  task automatic wait_reads_acked(int count);
    int cycles = 0;
    while (canc.reads_acked < count) begin
      @(posedge clk_sym);
      if (++cycles > 2 * TRANSFERS * (10 + canc.max_delay) + 3000) begin
        fail($sformatf("only %0d of %0d reads answered", canc.reads_acked, count));
        return;
      end
    end
  endtask

  task automatic wait_writes_acked(int count, int passes);
    int cycles = 0;
    while (canc.writes_acked < count) begin
      @(posedge clk_sym);
      if (++cycles > burst_limit(passes)) begin
        fail($sformatf("only %0d of %0d writes answered", canc.writes_acked, count));
        return;
      end
    end
  endtask

  // Full burst: window, reads, passes and writeback
  task automatic wait_burst_end(string where, int passes);
    phase = {where, ", waiting for the writeback"};
    wait_writes_acked(TRANSFERS, passes);
    while (tap_ack)
      @(posedge clk_sym);
    bursts++;
    if (canc.reads != TRANSFERS || canc.writes != TRANSFERS)
      fail($sformatf("%s: %0d reads and %0d writes", where, canc.reads, canc.writes));
  endtask

  task automatic run_burst(string where, int which, int taps, int result, int passes);
    phase = where;
    select_window(which);
    load_burst(taps, result);
    send_window();
    windows_complete++;
    tag_start = window_start;
    tag_lost = 0;
    tag_cause = CAUSE_COMPLETE;
    wait_burst_end(where, passes);
  endtask

  // Writeback budget from the later of the last beat and the last read ack
  task automatic check_budget(string where, int passes, output int cycles);
    realtime from;
    realtime request;
    from = last_beat_time > canc.last_read_ack_time ? last_beat_time : canc.last_read_ack_time;
    request = canc.first_write_time - sym_period_ns;
    cycles = dsp_cycles(request - from);
    if (cycles > PASS_BUDGET * passes + WRITE_BUDGET)
      fail($sformatf("%s: %0d clk_dsp cycles to the first write, budget %0d", where, cycles,
                     PASS_BUDGET * passes + WRITE_BUDGET));
  endtask

  // Return so that the next start beat is sampled `cycles` edges after the last write ack
  task automatic wait_after_end(int cycles);
    while ($realtime < canc.last_write_ack_time + (cycles - 2) * sym_period_ns - 0.01)
      @(posedge clk_sym);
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
  endtask

  initial begin
    errors = 0;
    phase = "power-on";
    seed = 1;
    test = "workload";
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    windows_complete = 0;
    windows_lost = 0;
    bursts = 0;
    tag_start = 0;
    tag_lost = 0;
    tag_cause = 2'b00;
    step_shift = 4'd8;
    pass_count = 4'd8;
    next_step_shift = 4'd0;
    index_slack = 0;
    release_edges = 0;
    latest_rise = 0;
    symbol_index = 0;
    window_start = 0;
    restart_start = 0;
    last_beat_time = 0;
    abort_beats = 0;
    beats_sent = 0;

    $readmemh("tests/cases/workload_window.hex", workload_window);
    $readmemh("tests/cases/stress_window.hex", stress_window);
    $readmemh("tests/cases/workload_taps.hex", workload_taps);
    $readmemh("tests/cases/workload_8pass.hex", workload_8pass);
    $readmemh("tests/cases/workload_1pass.hex", workload_1pass);
    $readmemh("tests/cases/workload_1pass_step7.hex", workload_1pass_step7);
    $readmemh("tests/cases/stress_taps.hex", stress_taps);
    $readmemh("tests/cases/stress_2pass.hex", stress_2pass);
    $readmemh("tests/cases/next_step_1pass.hex", next_step_1pass);
    $readmemh("tests/cases/next_step_8pass.hex", next_step_8pass);
    $readmemh("tests/cases/next_step_2pass_step7_next10.hex", next_step_2pass_step7_next10);
    if (^workload_window[BEATS-1] === 1'bx || ^stress_2pass[TRANSFERS-1] === 1'bx
        || ^next_step_1pass[TRANSFERS-1] === 1'bx || ^next_step_8pass[TRANSFERS-1] === 1'bx
        || ^next_step_2pass_step7_next10[TRANSFERS-1] === 1'bx)
      fail("vectors not read from tests/cases");

    power_on();

    case (test)
      "workload":        run_workload(0);
      "stress":          run_stress();
      "handshake":       run_handshake();
      "reset_sym":       run_data_resets(0);
      "reset_dsp":       run_data_resets(1);
      "reset_ring":      run_ring_reset();
      "collisions":      run_collisions();
      "ring":            run_ring();
      "next_step": begin
        run_workload(1);
        run_next_step();
      end
      "next_step_ring":  run_next_step_ring();
      "next_step_reset": run_next_step_reset();
      default:           fail("unknown +test");
    endcase

    -> run_end;
    sym_cycles(20);
    $display("PORTS tap port %h over %0d clk_sym edges, ring %h over %0d clk_ring edges",
             tap_digest, sym_edges, ring_digest, ring_edges);
    errors += canc.errors + ring.errors;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in %s", errors, test);
      $error("BENCH FAIL");
    end
    $finish;
  end

  // Forbid new requests after a loss. The loss is sampled `edges - 1` edges
  // after the edge that drives beat count-1. A request raised on the loss
  // edge itself is let through, because the block can't know of the loss
  // before it has registered the beat.
  task automatic freeze_after_beats(int count, int edges);
    do begin
      @(posedge clk_sym);
      #(sym_period_ns * 0.3);
    end while (beats_sent < count);
    sym_cycles(edges);
    #(DRIVE_NS);
    canc.frozen = 1;
  endtask

  // Data resets

  task automatic data_reset(int which, bit beats_run_through, string where, int settle);
    logic        req_before;
    logic        ack_before;
    logic [25:0] fields_before;
    int          last_rise;

    if (!beats_run_through)
      abort_beats = 1;
    if (which == 0)
      rst_sym_n = 1'b0;
    else
      rst_dsp_n = 1'b0;
    canc.withdraw_allowed = 1;
    req_before = tap_req;
    ack_before = tap_ack;
    fields_before = {tap_we, tap_addr, tap_wdata};

    // Withdrawn transfer. The canceller model first sees a request on the
    // edge after it rises, so it refuses new ones one edge after the last
    // edge where one may rise (none for rst_sym_n, 3 for rst_dsp_n).
    last_rise = which == 0 ? 0 : DSP_SYNC_EDGES;
    for (int edge_number = 1; edge_number <= 12; edge_number++) begin
      @(posedge clk_sym);
      if (req_before && !ack_before && !tap_req && {tap_we, tap_addr, tap_wdata} != fields_before)
        fail($sformatf("%s: tap_we, tap_addr or tap_wdata changed on the edge the transfer was withdrawn", where));
      if (tap_req && !req_before && edge_number - 1 > latest_rise)
        latest_rise = edge_number - 1;
      if (edge_number >= 5 && tap_req !== 1'b0)
        fail($sformatf("%s: tap_req high %0d edges into reset", where, edge_number));
      req_before = tap_req;
      ack_before = tap_ack;
      fields_before = {tap_we, tap_addr, tap_wdata};
      #(DRIVE_NS);
      if (edge_number == last_rise + 1)
        canc.frozen = 1;
      if (edge_number == 1 && !beats_run_through)
        drive_idle();
    end
    canc.withdraw_allowed = 0;
    if ({tap_we, tap_addr, tap_wdata} !== 26'h0)
      fail($sformatf("%s: tap_we, tap_addr, tap_wdata not cleared in reset", where));

    // Release, with a cap_start in the first and the fourth cycle after it
    abort_beats = 1;
    @(posedge clk_sym);
    #(DRIVE_NS);
    if (which == 0) begin
      rst_sym_n = 1'b1;
    end else begin
      rst_dsp_n = 1'b1;
    end
    drive_beat(0, 1'b1);
    @(posedge clk_sym);
    #(DRIVE_NS);
    drive_idle();
    sym_cycles(2);
    #(DRIVE_NS);
    drive_beat(1, 1'b1);
    @(posedge clk_sym);
    #(DRIVE_NS);
    drive_idle();
    abort_beats = 0;
    sym_cycles(settle);
    if (tap_req !== 1'b0)
      fail($sformatf("%s: cap_start in the not-ready cycles was taken", where));
  endtask

  // point: 0 mid-window, 1 mid-tap-read, 2 mid-pass, 3 mid-writeback, and
  // from 4 on mid-window at read handshake phase point - 4
  task automatic reset_scenario(int which, int point);
    string where;
    bit    window_open;
    window_open = point == 0 || point >= 4;
    case (point)
      0:       where = "mid-window";
      1:       where = "mid-tap-read";
      2:       where = "mid-pass";
      3:       where = "mid-writeback";
      default: where = $sformatf("mid-window at read phase %0d", point - 4);
    endcase
    where = {which == 0 ? "rst_sym_n " : "rst_dsp_n ", where};
    phase = where;
    select_window(WORKLOAD);
    load_burst(WORKLOAD_TAPS, pass_count == 0 ? WORKLOAD_TAPS : WORKLOAD_1PASS);
    abort_beats = 0;
    fork
      send_window();
      begin
        case (point)
          0: begin
            do begin
              @(posedge clk_sym);
              #(sym_period_ns * 0.3);
            end while (beats_sent < 334);
          end
          1: begin
            canc.slow_transfer = 301;
            canc.slow_delay = 12;
            do begin
              @(posedge clk_sym);
              #(sym_period_ns * 0.3);
            end while (beats_sent < BEATS || canc.reads < 302);
          end
          2: begin
            wait_reads_acked(TRANSFERS);
            sym_cycles(3750);
            #(sym_period_ns * 0.3);
          end
          3: begin
            canc.slow_transfer = TRANSFERS + 101;
            canc.slow_delay = 12;
            do begin
              @(posedge clk_sym);
              #(sym_period_ns * 0.3);
            end while (canc.writes < 102);
          end
          default: begin
            while (canc.reads < 40)
              @(posedge clk_sym);
            sym_cycles(point - 4);
            #(sym_period_ns * 0.3);
          end
        endcase
        if (!window_open) begin
          windows_complete++;
          tag_start = window_start;
          tag_lost = 0;
          tag_cause = CAUSE_COMPLETE;
        end else if (which == 1) begin
          windows_lost++;
          tag_start = window_start;
          tag_lost = 1;
          tag_cause = CAUSE_DSP_RESET;
        end
        data_reset(which, which == 1 && window_open, where, 40);
      end
    join
    canc.slow_transfer = -1;

    if (which == 0) begin
      windows_complete = 0;
      windows_lost = 0;
      bursts = 0;
      tag_start = 0;
      tag_lost = 0;
      tag_cause = 2'b00;
    end
    check_status(where, 0);
    if (canc.writes_acked == TRANSFERS)
      fail($sformatf("%s: the writeback finished", where));
  endtask

  task automatic recovery_burst(string where);
    if (pass_count != 0)
      configure(4'd8, 4'd0);
    run_burst(where, WORKLOAD, WORKLOAD_TAPS, WORKLOAD_TAPS, 0);
    check_status(where, 0);
  endtask

  task automatic run_data_resets(int which);
    configure(4'd8, 4'd0);
    for (int point = 0; point < 4; point++) begin
      if (point == 2)
        configure(4'd8, 4'd1);
      reset_scenario(which, point);
      recovery_burst($sformatf("window after reset %0d", point));
    end

    // Reset at six phases of the read handshake, so that a request can rise
    // on each edge of the synchronizer delay
    for (int point = 4; point < 10; point++)
      reset_scenario(which, point);
    recovery_burst("window after the read phase resets");
    $display("latest request rise seen in reset: edge %0d after the reset fell", latest_rise);

    // Idle reset; ready for a window whose start is sampled 20 cycles after the release
    phase = "window 20 cycles after an idle reset";
    canc.frozen = 1;
    sym_cycles(5);
    #(sym_period_ns * 0.3);
    data_reset(which, 0, phase, 15);
    if (which == 0) begin
      windows_complete = 0;
      windows_lost = 0;
      bursts = 0;
    end
    run_burst(phase, WORKLOAD, WORKLOAD_TAPS, WORKLOAD_TAPS, 0);
    check_status(phase, 0);
  endtask

  // Ring reset

  // rst_ring_n falls offset_ns after a clk_ring edge and is low for `held`
  // edges, under random commands that must all be ignored. It rises
  // release_ns after an edge. The command `early` is driven in release cycles
  // 1 and 2 and idle in cycles 3 to 6, so the caller's next ring command
  // falls in cycle 7, the first in which it must be executed.
  task automatic ring_reset(real offset_ns, int held, real release_ns, logic [1:0] early, logic early_data);
    @(posedge clk_ring);
    #(offset_ns);
    rst_ring_n = 1'b0;
    ring.drive(2'($urandom), 1'($urandom));
    repeat (held) begin
      @(posedge clk_ring);
      #(DRIVE_NS);
      ring.drive(2'($urandom), 1'($urandom));
    end
    #(release_ns - DRIVE_NS);
    rst_ring_n = 1'b1;
    ring.drive(early, early_data);
    @(posedge clk_ring);
    #(DRIVE_NS);
    ring.drive(early, early_data);
    ring.idle(4);

    step_shift = 4'd8;
    pass_count = 4'd8;
    next_step_shift = 4'd0;
    tag_start = 0;
    tag_lost = 0;
    tag_cause = 2'b00;
  endtask

  task automatic run_ring_reset();
    logic [71:0] kept_after_ones;
    logic [71:0] kept_after_zeros;

    // In mid-pass: the burst keeps its configuration. The SR still holds 7
    // and 1, so an update in release cycle 1 or 2 would show.
    configure(4'd7, 4'd1);
    select_window(WORKLOAD);
    load_burst(WORKLOAD_TAPS, WORKLOAD_1PASS_STEP7);
    send_window();
    windows_complete++;
    wait_reads_acked(TRANSFERS);
    sym_cycles(3000);
    phase = "ring reset mid-pass";
    ring_reset(17.0, 10, 3.0, 2'b11, 1'b0);
    check_read("capture in release cycle 7, mid-pass", 1);
    wait_burst_end("burst across a ring reset", 1);
    check_status("burst across a ring reset", 0);

    // In mid-window: the window ends after the reset and tags again. Shifts
    // in release cycles 1 and 2 must leave the SR as it was.
    configure(4'd8, 4'd0);
    load_burst(WORKLOAD_TAPS, WORKLOAD_TAPS);
    fork
      send_window();
      begin
        do begin
          @(posedge clk_sym);
          #(sym_period_ns * 0.3);
        end while (beats_sent < 333);
        phase = "ring reset mid-window";
        ring_reset(41.0, 4, 24.0, 2'b10, 1'b1);
        ring.shift(72'h0, kept_after_ones);
      end
    join
    windows_complete++;
    tag_start = window_start;
    tag_lost = 0;
    tag_cause = CAUSE_COMPLETE;
    wait_burst_end("window across a ring reset", 0);
    check_status("window across a ring reset", 0);

    // Same SR, zeros offered in release cycles 1 and 2
    phase = "ring reset with shifts of zeros";
    configure(4'd8, 4'd0);
    ring_reset(2.0, 3, 47.0, 2'b10, 1'b0);
    ring.shift(72'h0, kept_after_zeros);
    if (kept_after_ones !== kept_after_zeros)
      fail($sformatf("shifts in release cycles 1 and 2 reached the SR: %h after ones, %h after zeros",
                     kept_after_ones, kept_after_zeros));
    check_status(phase, 0);

    // Shifts from release cycle 7 on are all taken
    phase = "configuration from release cycle 7";
    ring_reset(30.0, 6, 12.0, 2'b11, 1'b0);
    configure(4'd5, 4'd3);
    check_status(phase, 0);

    // Reset held over a single edge still restores 8 and 8
    phase = "ring reset over one edge";
    ring_reset(9.0, 1, 35.0, 2'b00, 1'b0);
    check_status(phase, 0);

    // Held in reset across the window start: the burst waits and takes 8 and 8
    phase = "ring reset across the window start";
    configure(4'd7, 4'd1);
    sym_cycles(20);
    #(7.0);
    rst_ring_n = 1'b0;
    load_burst(WORKLOAD_TAPS, WORKLOAD_8PASS);
    send_window();
    windows_complete++;
    wait_reads_acked(TRANSFERS);
    sym_cycles(1000);
    if (canc.writes != 0)
      fail("writeback began while the ring was in reset");
    @(posedge clk_ring);
    #(DRIVE_NS);
    rst_ring_n = 1'b1;
    step_shift = 4'd8;
    pass_count = 4'd8;
    next_step_shift = 4'd0;
    ring.idle(6);
    tag_start = 0;
    tag_lost = 0;
    tag_cause = 2'b00;
    check_status(phase, 1);
    wait_burst_end(phase, 8);
    check_status(phase, 0);
  endtask

  // Collisions on the capture bus

  task automatic run_collisions();
    logic [31:0] last_index;
    int          lowest;
    int          highest;
    configure(4'd8, 4'd1);

    // Windows while busy are lost at once and never stored
    select_window(WORKLOAD);
    load_burst(WORKLOAD_TAPS, WORKLOAD_1PASS);
    send_window();
    windows_complete++;
    sym_cycles(10);
    send_starts(1, last_index);
    windows_lost++;
    wait_reads_acked(TRANSFERS);
    sym_cycles(200);
    select_window(STRESS);
    send_window();
    windows_lost++;
    tag_start = window_start;
    tag_lost = 1;
    tag_cause = CAUSE_BUSY;
    // A capture while lost_count moves every cycle shows a value of two to
    // four clk_ring cycles before it, at most one step older. Three more
    // clk_sym cycles cover the input and counter registers.
    start_times.delete();
    fork
      send_starts(200, last_index);
      begin
        sym_cycles(60);
        ring.read(status);
        lowest = windows_lost + starts_before(ring.capture_time - 200.0 - 3 * sym_period_ns) - 1;
        highest = windows_lost + starts_before(ring.capture_time - 100.0);
        if (((gray_to_count(status[23:16]) - lowest) & 255) > highest - lowest)
          fail($sformatf("lost_count read %0d during the starts, expected %0d to %0d",
                         gray_to_count(status[23:16]), lowest, highest));
        check_field("capture during the starts", "busy", status[65], 1);
      end
    join
    windows_lost += 200;
    tag_start = last_index;

    // Tag of the last of a run of starts, for sixteen run lengths
    for (int run = 59; run < 75; run++) begin
      send_starts(run, last_index);
      windows_lost += run;
      tag_start = last_index;
      check_tag($sformatf("tag after %0d starts in a row", run), start_times[$], 1);
    end
    wait_burst_end("burst under windows while busy", 1);
    check_status("after windows while busy", 0);

    // A start before the last write is acknowledged
    phase = "start before the last write ack";
    configure(4'd8, 4'd0);
    canc.slow_transfer = 2 * TRANSFERS - 1;
    canc.slow_delay = 30;
    select_window(WORKLOAD);
    load_burst(WORKLOAD_TAPS, WORKLOAD_TAPS);
    send_window();
    windows_complete++;
    while (canc.writes < TRANSFERS)
      @(posedge clk_sym);
    sym_cycles(5);
    send_starts(1, last_index);
    windows_lost++;
    tag_start = last_index;
    tag_lost = 1;
    tag_cause = CAUSE_BUSY;
    wait_burst_end("start before the last write ack", 0);
    canc.slow_transfer = -1;

    // Taken 16 cycles after the end
    wait_after_end(16);
    run_burst("window 16 cycles after the end", WORKLOAD, WORKLOAD_TAPS, WORKLOAD_TAPS, 0);
    check_status("window 16 cycles after the end", 0);

    // Early start: two lost windows, no further reads, no write
    phase = "early start";
    load_burst(WORKLOAD_TAPS, WORKLOAD_TAPS);
    fork
      begin
        beats_sent = 0;
        send_beats(BEATS, -1, 501);
      end
      freeze_after_beats(502, 2);
    join
    windows_lost += 2;
    tag_start = restart_start;
    tag_lost = 1;
    tag_cause = CAUSE_EARLY;
    sym_cycles(40);
    check_status("early start", 0);
    recovery_burst("window after an early start");

    // Early start on the second to fourth beat, before the burst is under
    // way, with the rest of the window sent as if it had opened again. The
    // beats after the early start open nothing and complete nothing.
    for (int restart = 1; restart < 4; restart++) begin
      phase = $sformatf("early start on beat %0d", restart);
      load_burst(WORKLOAD_TAPS, WORKLOAD_TAPS);
      fork
        begin
          beats_sent = 0;
          send_beats(BEATS, -1, restart);
        end
        freeze_after_beats(restart + 1, 2);
      join
      windows_lost += 2;
      tag_start = restart_start;
      tag_lost = 1;
      tag_cause = CAUSE_EARLY;
      sym_cycles(40);
      check_status(phase, 0);
    end
    recovery_burst("window after early starts on the first beats");

    // One-cycle gap
    phase = "one-cycle gap";
    load_burst(WORKLOAD_TAPS, WORKLOAD_TAPS);
    fork
      begin
        beats_sent = 0;
        send_beats(BEATS, 701, -1);
      end
      freeze_after_beats(701, 3);
    join
    windows_lost++;
    tag_start = window_start;
    tag_lost = 1;
    tag_cause = CAUSE_GAP;
    sym_cycles(40);
    check_status("one-cycle gap", 0);
    recovery_burst("window after a gap");

    // Windows cut at each phase of the read handshake
    phase = "windows cut at each handshake phase";
    for (int cut = 600; cut < 606; cut++) begin
      load_burst(WORKLOAD_TAPS, WORKLOAD_TAPS);
      fork
        begin
          beats_sent = 0;
          send_beats(cut, -1, -1);
        end
        freeze_after_beats(cut, 3);
      join
      windows_lost++;
      tag_start = window_start;
      tag_lost = 1;
      tag_cause = CAUSE_GAP;
      sym_cycles(30);
    end
    check_status(phase, 0);

    // Window that stops after 1,000 beats, then a new start much later
    phase = "window stopped after 1000 beats";
    load_burst(WORKLOAD_TAPS, WORKLOAD_TAPS);
    fork
      begin
        beats_sent = 0;
        send_beats(1000, -1, -1);
      end
      freeze_after_beats(1000, 3);
    join
    windows_lost++;
    tag_start = window_start;
    tag_lost = 1;
    tag_cause = CAUSE_GAP;
    sym_cycles(300);
    check_status("window stopped after 1000 beats", 0);
    recovery_burst("new window after a stopped one");
  endtask

  // Tap port handshake

  task automatic run_handshake();
    canc.max_delay = 24;
    configure(4'd7, 4'd1);

    // Slow canceller, and an acknowledge without request during the pass
    fork
      run_burst("slow canceller", WORKLOAD, WORKLOAD_TAPS, WORKLOAD_1PASS_STEP7, 1);
      begin
        wait_reads_acked(TRANSFERS);
        sym_cycles(50);
        canc.raise_spurious(30);
      end
    join
    check_status("slow canceller", 0);

    // Writeback held off by an acknowledge that stays high
    configure(4'd8, 4'd0);
    fork
      run_burst("acknowledge without request", WORKLOAD, WORKLOAD_TAPS, WORKLOAD_TAPS, 0);
      begin
        wait_reads_acked(TRANSFERS);
        while (tap_ack)
          @(posedge clk_sym);
        canc.raise_spurious(400);
      end
    join
    check_status("acknowledge without request", 0);

    // Acknowledge that rises with the request, or is still high when the next
    // request is due. Neither may complete a transfer.
    phase = "acknowledge racing the request";
    canc.race_every = 5;
    run_burst(phase, WORKLOAD, WORKLOAD_TAPS, WORKLOAD_TAPS, 0);
    canc.race_every = 0;
    $display("%0d acknowledges rose with a request, %0d were held past a transfer",
             canc.races, canc.held_acks);
    if (canc.races == 0 || canc.held_acks == 0)
      fail("the acknowledge never raced a request or was never held");
    check_status(phase, 0);

    // First tap read of a later burst answered only after its window has
    // completed: the passes must wait for the last read, with and without passes
    canc.slow_transfer = 0;
    canc.slow_delay = 1500;
    configure(4'd8, 4'd1);
    run_burst("slow first read, one pass", WORKLOAD, WORKLOAD_TAPS, WORKLOAD_1PASS, 1);
    check_status("slow first read, one pass", 0);
    configure(4'd8, 4'd0);
    run_burst("slow first read, no pass", WORKLOAD, WORKLOAD_TAPS, WORKLOAD_TAPS, 0);
    canc.slow_transfer = -1;
    check_status("slow first read, no pass", 0);
  endtask

  // Invalid codes and saturation

  task automatic run_stress();
    int cycles;
    canc.max_delay = 6;
    configure(4'd0, 4'd2);
    run_burst("stress", STRESS, STRESS_TAPS, STRESS_2PASS, 2);
    check_budget("stress", 2, cycles);

    // A new window replaces the old one in the window memory
    configure(4'd8, 4'd1);
    run_burst("workload after stress", WORKLOAD, WORKLOAD_TAPS, WORKLOAD_1PASS, 1);
    check_budget("workload after stress", 1, cycles);
    check_status("stress", 0);
  endtask

  // Register ring

  task automatic run_ring();
    logic [71:0] first;
    logic [71:0] second;
    logic [71:0] third;
    logic [71:0] shifted;
    int          delay;
    string       where;

    check_status("after reset", 0);

    // Bits come out 72 shifts after they went in
    first = {8'($urandom), $urandom, $urandom};
    second = {8'($urandom), $urandom, $urandom};
    third = {8'($urandom), $urandom, $urandom, 8'h35};
    ring.shift(first, shifted);
    ring.shift(second, shifted);
    if (shifted !== first)
      fail($sformatf("shifted out %h, shifted in %h", shifted, first));
    ring.shift(third, shifted);
    if (shifted !== second)
      fail($sformatf("shifted out %h, shifted in %h", shifted, second));

    // Read-back after odd and even numbers of updates
    ring.update();
    step_shift = 4'd5;
    pass_count = 4'd3;
    next_step_shift = third[71:68];
    check_status("after one update", 0);
    configure(4'd7, 4'd0);
    check_status("after two updates", 0);
    configure(4'd2, 4'd9);
    configure(4'd15, 4'd15);
    check_status("after four updates", 0);
    configure(4'd4, 4'd1);
    check_status("after five updates", 0);
    configure(4'd8, 4'd0);
    check_status("after six updates", 0);

    // Update during a burst applies to the next one
    select_window(WORKLOAD);
    load_burst(WORKLOAD_TAPS, WORKLOAD_TAPS);
    fork
      send_window();
      begin
        while (canc.reads < 60)
          @(posedge clk_sym);
        configure(4'd7, 4'd1);
      end
    join
    windows_complete++;
    tag_start = window_start;
    tag_lost = 0;
    tag_cause = CAUSE_COMPLETE;
    wait_burst_end("update during a burst", 0);
    check_status("update during a burst", 0);
    run_burst("burst after the update", WORKLOAD, WORKLOAD_TAPS, WORKLOAD_1PASS_STEP7, 1);

    // Update while the burst takes its configuration: this burst or the next
    for (int offset = 0; offset < 8; offset += 2) begin
      delay = offset + seed % 2;
      where = $sformatf("update %0d clk_ring cycles into the window", delay);
      if (pass_count != 4'd1)
        configure(4'd7, 4'd1);
      ring.shift({64'h0, 4'd0, 4'd8}, shifted);
      load_burst(WORKLOAD_TAPS, WORKLOAD_1PASS_STEP7);
      allow_alternative(WORKLOAD_TAPS);
      fork
        send_window();
        begin
          while (beats_sent < 1)
            @(posedge clk_sym);
          repeat (delay) @(posedge clk_ring);
          ring.update();
          step_shift = 4'd8;
          pass_count = 4'd0;
        end
      join
      windows_complete++;
      tag_start = window_start;
      tag_lost = 0;
      tag_cause = CAUSE_COMPLETE;
      wait_burst_end(where, 1);
      if (canc.expected_ok)
        $display("%s applied to the next burst", where);
      else
        $display("%s applied to this burst", where);
      sym_cycles(20);
      run_burst({where, ", next burst"}, WORKLOAD, WORKLOAD_TAPS, WORKLOAD_TAPS, 0);
      check_status(where, 0);
    end

    // Scan mode with scan_en low: the segment runs on scan_clk and takes
    // rst_ring_n with no synchronizer. The data resets are held, so the
    // status reads its reset values apart from the configuration.
    phase = "ring on scan_clk";
    rst_sym_n = 1'b0;
    rst_dsp_n = 1'b0;
    windows_complete = 0;
    windows_lost = 0;
    bursts = 0;
    tag_start = 0;
    tag_lost = 0;
    tag_cause = 2'b00;
    index_slack = 0;
    ring.idle(2);
    #(DRIVE_NS);
    rst_ring_n = 1'b0;
    ring.checking = 0;

    // Switch while clk_ring and scan_clk are both low, so that no clock sees
    // a short pulse
    @(negedge clk_ring);
    scan_mode = 1'b1;
    scan_clock_on = 1;
    ring.idle(8);
    ring.checking = 1;
    ring.idle(4);
    #(DRIVE_NS);
    rst_ring_n = 1'b1;
    step_shift = 4'd8;
    pass_count = 4'd8;
    next_step_shift = 4'd0;
    ring.idle(8);
    check_read("first read on scan_clk", 0);
    configure(4'd3, 4'd12);
    check_status("configuration on scan_clk", 0);

    ring.checking = 0;
    @(negedge scan_clk);
    scan_clock_on = 0;
    @(negedge clk_ring);
    scan_mode = 1'b0;
  endtask

  // Workload and figures

  // With write_back the update in the passes shifts in the captured status
  // with new step and passes and 0 in bits 71:68, which must leave the taps,
  // the figures and the port digests as they are without it
  task automatic run_workload(bit write_back);
    realtime window_end;
    int      update_cycles;
    int      pass_cycles;

    check_status("after reset", 0);

    // Default eight passes; the ring update during the passes is for the next burst
    select_window(WORKLOAD);
    load_burst(WORKLOAD_TAPS, WORKLOAD_8PASS);
    send_window();
    window_end = last_beat_time;
    windows_complete++;
    tag_start = window_start;
    tag_lost = 0;
    tag_cause = CAUSE_COMPLETE;
    wait_reads_acked(TRANSFERS);
    check_status("8-pass burst", 1);
    if (write_back) begin
      ring.load({4'd0, status[67:8], 4'd1, 4'd8});
      step_shift = 4'd8;
      pass_count = 4'd1;
    end else begin
      configure(4'd8, 4'd1);
    end
    wait_burst_end("8-pass burst", 8);
    update_cycles = dsp_cycles(canc.first_write_time - sym_period_ns - window_end);
    if (update_cycles > 8 * PASS_BUDGET + WRITE_BUDGET)
      fail($sformatf("8-pass burst took %0d clk_dsp cycles", update_cycles));

    // One pass, started 16 cycles after the end
    wait_after_end(16);
    run_burst("1-pass burst", WORKLOAD, WORKLOAD_TAPS, WORKLOAD_1PASS, 1);
    check_budget("1-pass burst", 1, pass_cycles);
    check_status("after both bursts", 0);

    $display("FIGURE update_cycles %0d", update_cycles);
    $display("FIGURE pass_cycles %0d", pass_cycles);
  endtask

  // NEXT step

  task automatic run_next_step();
    int cycles;
    check_status("before the NEXT step bursts", 0);

    configure(4'd8, 4'd1, 4'd5);
    check_status("next_step_shift 5", 0);
    run_burst("1-pass burst, NEXT step 5", WORKLOAD, WORKLOAD_TAPS, NEXT_STEP_1PASS, 1);
    check_budget("1-pass burst, NEXT step 5", 1, cycles);
    check_status("1-pass burst, NEXT step 5", 0);

    configure(4'd8, 4'd8, 4'd5);
    run_burst("8-pass burst, NEXT step 5", WORKLOAD, WORKLOAD_TAPS, NEXT_STEP_8PASS, 8);
    check_budget("8-pass burst, NEXT step 5", 8, cycles);
    check_status("8-pass burst, NEXT step 5", 0);

    // 0 written over 5 puts the NEXT taps back on step_shift
    configure(4'd8, 4'd1, 4'd0);
    check_status("next_step_shift 0 after 5", 0);
    run_burst("1-pass burst, next_step_shift 0 after 5", WORKLOAD, WORKLOAD_TAPS, WORKLOAD_1PASS, 1);
    check_status("1-pass burst, next_step_shift 0 after 5", 0);
  endtask

  task automatic run_next_step_ring();
    logic [71:0] shifted;
    logic [71:0] fill;
    int          edges;
    realtime     start_time;
    realtime     update_time;
    string       where;

    check_status("after reset", 0);

    // Read-back, with ones and random bits in the read-only bits
    for (int turn = 0; turn < 4; turn++) begin
      fill = turn % 2 == 0 ? '1 : {8'($urandom), $urandom, $urandom};
      fill[3:0] = 4'(turn * 5 + 1);
      fill[7:4] = 4'(turn * 3);
      fill[71:68] = turn == 3 ? 4'd0 : 4'(15 - turn * 7);
      ring.load(fill);
      step_shift = fill[3:0];
      pass_count = fill[7:4];
      next_step_shift = fill[71:68];
      check_status($sformatf("after update %0d with next_step_shift %0d", turn + 1, next_step_shift), 0);
    end

    // Update on one of the first 8 clk_ring edges of the window, from
    // step_shift 7, pass_count 2 and next_step_shift 10 to 8, 1 and 5. This
    // burst takes one of the two whole, and the next burst takes 8, 1 and 5.
    for (edges = 1; edges <= 8; edges++) begin
      where = $sformatf("update on clk_ring edge %0d of the window", edges);
      configure(4'd7, 4'd2, 4'd10);

      // New configuration waits in the SR
      ring.shift({4'd5, 60'h0, 4'd1, 4'd8}, shifted);
      select_window(WORKLOAD);
      load_burst(WORKLOAD_TAPS, NEXT_STEP_2PASS_STEP7_NEXT10);
      allow_alternative(NEXT_STEP_1PASS);
      fork
        send_window();
        begin
          // The loop ends on the edge that samples the start beat. The
          // update is driven 0.1 ns after edges, because a clk_ring edge can
          // follow a clk_sym edge by 0.3 ns.
          while (beats_sent < 1)
            @(posedge clk_sym);
          start_time = $realtime;
          repeat (edges - 1) @(posedge clk_ring);
          #0.1;
          ring.drive(2'b11, 1'b0);
          @(posedge clk_ring);
          update_time = $realtime;
          #(DRIVE_NS);
          ring.drive(2'b00, 1'b0);
          step_shift = 4'd8;
          pass_count = 4'd1;
          next_step_shift = 4'd5;
        end
      join
      if (update_time - start_time > edges * RING_PERIOD_NS
          || update_time - start_time <= (edges - 1) * RING_PERIOD_NS)
        fail($sformatf("%s: update %0.1f ns after the window start", where, update_time - start_time));
      windows_complete++;
      tag_start = window_start;
      tag_lost = 0;
      tag_cause = CAUSE_COMPLETE;
      wait_burst_end(where, 2);
      if (canc.expected_ok)
        $display("%s applied to the next burst", where);
      else if (canc.alternative_ok)
        $display("%s applied to this burst", where);
      else
        $display("%s: the burst matched neither configuration", where);
      sym_cycles(20);
      run_burst({where, ", next burst"}, WORKLOAD, WORKLOAD_TAPS, NEXT_STEP_1PASS, 1);
      check_status(where, 0);
    end
  endtask

  task automatic run_next_step_reset();
    configure(4'd8, 4'd1, 4'd5);
    check_status("next_step_shift 5", 0);

    // Data resets leave the ring fields alone
    phase = "idle rst_sym_n";
    canc.frozen = 1;
    sym_cycles(5);
    #(sym_period_ns * 0.3);
    data_reset(0, 0, phase, 30);
    windows_complete = 0;
    windows_lost = 0;
    bursts = 0;
    check_status(phase, 0);

    phase = "idle rst_dsp_n";
    canc.frozen = 1;
    sym_cycles(5);
    #(sym_period_ns * 0.3);
    data_reset(1, 0, phase, 30);
    check_status(phase, 0);

    // rst_ring_n alone in mid-pass: the burst keeps 8, 1 and 5, the ring reads 8, 8 and 0
    select_window(WORKLOAD);
    load_burst(WORKLOAD_TAPS, NEXT_STEP_1PASS);
    send_window();
    windows_complete++;
    wait_reads_acked(TRANSFERS);
    sym_cycles(3000);
    phase = "ring reset mid-pass, NEXT step 5";
    ring_reset(17.0, 10, 3.0, 2'b11, 1'b0);
    check_read("capture in release cycle 7, mid-pass", 1);
    wait_burst_end("burst across a ring reset, NEXT step 5", 1);
    check_status("burst across a ring reset, NEXT step 5", 0);

    // No update since the reset, so 8 passes with the NEXT taps on step_shift
    run_burst("burst after the ring reset", WORKLOAD, WORKLOAD_TAPS, WORKLOAD_8PASS, 8);
    check_status("burst after the ring reset", 0);
  endtask

endmodule
