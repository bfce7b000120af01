// murter_rft meetings of events: reset_last_beat, reset_start, start_after_abandon

`timescale 1ns/1ps

module rft_meet_tb;

  localparam int BEATS = 1024;
  localparam int TRANSFERS = 448;
  localparam real DRIVE_NS = 1.0;
  localparam real RING_PERIOD_NS = 50.0;
  localparam int TAG_RING_CYCLES = 10;
  localparam int READY_CYCLES = 20;
  localparam int QUIET_CYCLES = 20;
  localparam int RESET_CYCLES = 8;
  localparam int REQUEST_CYCLES = 3;
  localparam int GAP_BEAT = 20;
  localparam int START_LEAD = 8;
  localparam int BEATS_AFTER = 6;
  localparam int PASS_BUDGET = 17400;
  localparam int WRITE_BUDGET = 500;
  localparam int PASS_STREAM = 4 * 2048;
  localparam int TAIL_CYCLES = 16;
  localparam int PASS_TRIALS = 4;
  localparam int SLOW_READ = 1;
  localparam int SLOW_DELAY = 6;
  localparam int HELD_DELAY = 150;
  localparam int HELD_START = 100;
  localparam int HELD_READ = 20;
  localparam int BURST_CYCLES = 60000;
  localparam real WATCHDOG_NS = 3.0e7;

  localparam logic [1:0] CAUSE_NONE  = 2'b00;
  localparam logic [1:0] CAUSE_GAP   = 2'b01;
  localparam logic [1:0] CAUSE_EARLY = 2'b10;
  localparam logic [1:0] CAUSE_BUSY  = 2'b11;

  // Kinds of meeting with rst_dsp_n
  localparam int MEET_GAP = 0;
  localparam int MEET_LAST = 1;
  localparam int MEET_START = 2;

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
  int      trials;

  // What the bench expects of the block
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

  // Tap port as sampled on each clk_sym edge of a trial
  bit          req_after [int];
  bit          ack_seen [int];
  int          rise_edge [$];
  bit          rise_write [$];
  realtime     rise_time [$];
  bit          req_last;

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

  always @(posedge clk_sym) begin
    sym_edge <= sym_edge + 1;
    if (!rst_sym_n)
      symbol_index <= 32'd0;
    else if (cap_valid === 1'b1)
      symbol_index <= symbol_index + 32'd2;
  end

  // Mid-cycle view of the port: tap_req as the last edge left it, tap_ack as the next edge samples it
  always @(negedge clk_sym) begin
    req_after[sym_edge] = tap_req === 1'b1;
    ack_seen[sym_edge + 1] = tap_ack === 1'b1;
    if (tap_req === 1'b1 && !req_last) begin
      rise_edge.push_back(sym_edge);
      rise_write.push_back(tap_we === 1'b1);
      rise_time.push_back($realtime);
    end
    req_last = tap_req === 1'b1;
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

  // A window that will run its passes carries no error, so that every pass leaves the taps as they were read
  task automatic drive_beat(bit start, bit quiet);
    cap_valid = 1'b1;
    cap_start = start;
    cap_err = quiet ? 64'h0 : {$urandom, $urandom};
    cap_tx = 24'($urandom);
  endtask

  task automatic new_trial(string where);
    phase = where;
    trials++;
    req_after.delete();
    ack_seen.delete();
    rise_edge.delete();
    rise_write.delete();
    rise_time.delete();
    new_burst();
  endtask

  // New burst at the canceller, its taps expected back as read
  task automatic new_burst();
    canc.start_burst();
    for (int i = 0; i < TRANSFERS; i++) begin
      canc.expected[i] = canc.taps[address_of(i)];
      canc.alternative[i] = canc.expected[i];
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

  task automatic wait_ready();
    sym_cycles(READY_CYCLES + 2);
  endtask

  // Ring access

  task automatic configure(logic [3:0] step, logic [3:0] passes);
    ring.configure(step, passes, 4'd0);
    step_shift = step;
    pass_count = passes;
  endtask

  function automatic int gray_count(logic [7:0] value);
    logic [7:0] binary;
    binary[7] = value[7];
    for (int i = 6; i >= 0; i--)
      binary[i] = binary[i + 1] ^ value[i];
    return int'(binary);
  endfunction

  // Status once the last tag has settled, checked against the bench's counts and tag. With either_cause
  // set, the tag's cause may be 00 or 01 and the bench takes it as read.
  task automatic check_status(string where, output logic [71:0] status, input bit either_cause = 0);
    int errors_before = errors;
    repeat (TAG_RING_CYCLES + 6) @(posedge clk_ring);
    ring.read(status);
    if (^status === 1'bx) begin
      fail($sformatf("%s: status has unknown bits %h", where, status));
      return;
    end
    if (either_cause && (status[67:66] === CAUSE_NONE || status[67:66] === CAUSE_GAP))
      tag_cause = status[67:66];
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

  // Counts and tag of the last status read, as differences from the one before
  logic [71:0] status_before;

  function automatic string outcome_text(logic [71:0] status);
    return $sformatf("window_count +%0d, lost_count +%0d, burst_count +%0d, tag %s",
                     (gray_count(status[15:8]) - gray_count(status_before[15:8]) + 256) % 256,
                     (gray_count(status[23:16]) - gray_count(status_before[23:16]) + 256) % 256,
                     (gray_count(status[31:24]) - gray_count(status_before[31:24]) + 256) % 256,
                     tag_text(status[63:32], status[64], status[67:66]));
  endfunction

  function automatic string window_text(logic [71:0] status);
    if (gray_count(status[15:8]) != gray_count(status_before[15:8]))
      return "complete";
    if (gray_count(status[23:16]) == gray_count(status_before[23:16]))
      return "no window";
    return $sformatf("lost %b", status[67:66]);
  endfunction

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

    // One pass at step 0, so that any error that reached the passes would move a tap
    configure(4'd0, 4'd1);
  endtask

  initial begin
    logic [71:0] status;

    errors = 0;
    first_error = "";
    phase = "power-on";
    test = "reset_last_beat";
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
    req_last = 0;

    for (int i = 0; i < TRANSFERS; i++)
      canc.taps[address_of(i)] = 16'($urandom);

    power_on();
    check_status("after power-on", status);
    status_before = status;

    case (test)
      "reset_last_beat":     run_reset_last_beat();
      "reset_start":         run_reset_start();
      "start_after_abandon": run_start_after_abandon();
      default:               fail("unknown +test");
    endcase

    sym_cycles(20);
    errors += canc.errors + ring.errors;
    $display("MEET %s: %0d trials checked", test, trials);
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

  // Complete window and its whole burst
  task automatic control_window(string where);
    logic [71:0] status;
    logic [31:0] start;
    realtime     last_beat;
    real         lead;
    new_trial(where);
    slot();
    start = symbol_index;
    drive_beat(1'b1, 1'b1);
    repeat (BEATS - 1) begin
      slot();
      drive_beat(1'b0, 1'b1);
    end
    last_beat = $realtime - DRIVE_NS + sym_period_ns;
    slot();
    drive_idle();
    windows_complete++;
    {tag_index, tag_lost, tag_cause} = {start, 1'b0, CAUSE_NONE};
    check_burst(where, last_beat, lead);
    wait_quiet(where);
    check_status(where, status);
    $display("MEET %s: %s, %s, reads %0d, %0d passes, first write %0.0f clk_dsp cycles after the window, writes %0d",
             where, window_text(status), outcome_text(status), canc.reads, pass_count, lead, canc.writes);
    status_before = status;
  endtask

  // Burst to its last write, and the time its passes took
  task automatic check_burst(string where, realtime last_beat, output real lead);
    int      cycles = 0;
    realtime from;
    lead = -1.0;
    while (canc.writes_acked < TRANSFERS) begin
      @(posedge clk_sym);
      if (++cycles > BURST_CYCLES) begin
        fail($sformatf("%s: only %0d reads and %0d writes answered", where, canc.reads_acked, canc.writes_acked));
        return;
      end
    end
    bursts++;
    from = canc.last_read_ack_time > last_beat ? canc.last_read_ack_time : last_beat;
    lead = (canc.first_write_time - from) / period_ns;
    if (lead > real'(PASS_BUDGET * pass_count + WRITE_BUDGET))
      fail($sformatf("%s: first write %0.0f clk_dsp cycles after the window and the reads, more than %0d", where,
                     lead, PASS_BUDGET * pass_count + WRITE_BUDGET));
    if (lead < real'(PASS_STREAM * pass_count))
      fail($sformatf("%s: first write %0.0f clk_dsp cycles after the window and the reads, too soon for %0d passes",
                     where, lead, pass_count));
  endtask

  // Meetings with rst_dsp_n

  // rst_dsp_n falls `fall_phase` ns after a clk_sym edge, so that the bus value of interest (the gap, the
  // 1,024th beat or the start beat) is sampled on edge `offset` after the fall: 1 is the first edge after
  // it, 0 the last edge before it. The reset is held for RESET_CYCLES and released in a drive slot.
  task automatic reset_meeting(int kind, int offset, real fall_phase, int reset_edge, output logic [71:0] status);
    string       where;
    int          first;
    int          point;
    int          fall_after;
    int          beats_until;
    int          last_edge;
    logic [31:0] start;
    logic [31:0] point_index;
    realtime     fall_time;
    bit          valid;
    bit          start_beat;
    string       kind_text [3] = '{"gap", "1,024th beat", "cap_start beat"};

    where = $sformatf("%s on edge %0d of rst_dsp_n, fall %0.0f ns after an edge", kind_text[kind], offset, fall_phase);
    new_trial(where);
    canc.withdraw_allowed = 1;
    first = sym_edge + 2;
    point = first + (kind == MEET_START ? START_LEAD : kind == MEET_LAST ? BEATS - 1 : GAP_BEAT);
    fall_after = point - offset;
    beats_until = (point > fall_after + REQUEST_CYCLES ? point : fall_after + REQUEST_CYCLES) + BEATS_AFTER;
    last_edge = (point > fall_after ? point : fall_after) + RESET_CYCLES;
    start = 0;
    point_index = 0;
    fall_time = 0;

    while (sym_edge + 1 <= last_edge) begin
      slot();
      if (sym_edge == fall_after)
        fork
          begin
            #(fall_phase - DRIVE_NS);
            rst_dsp_n = 1'b0;
            fall_time = $realtime;
          end
        join_none
      if (sym_edge + 1 < first) begin
        drive_idle();
        continue;
      end
      case (kind)
        MEET_GAP:   begin valid = sym_edge + 1 < point; start_beat = sym_edge + 1 == first; end
        MEET_LAST:  begin valid = sym_edge + 1 <= beats_until; start_beat = sym_edge + 1 == first; end
        default:    begin valid = sym_edge + 1 >= point && sym_edge + 1 <= beats_until;
                          start_beat = sym_edge + 1 == point; end
      endcase
      if (start_beat)
        start = symbol_index;
      if (sym_edge + 1 == point)
        point_index = symbol_index;
      if (valid)
        drive_beat(start_beat, 1'b0);
      else
        drive_idle();
    end
    slot();
    drive_idle();
    rst_dsp_n = 1'b1;
    wait_ready();
    wait_quiet(where);
    canc.withdraw_allowed = 0;

    // Outcome by the rules, with reset_edge the first edge whose sample meets the reset. A gap with
    // reset_edge below 0 serves to find that edge, so its cause is taken as read.
    case (kind)
      MEET_GAP: begin
        windows_lost++;
        {tag_index, tag_lost, tag_cause} = {start, 1'b1, offset < reset_edge ? CAUSE_GAP : CAUSE_NONE};
      end
      MEET_LAST: begin
        if (offset < reset_edge) begin
          windows_complete++;
          {tag_index, tag_lost, tag_cause} = {start, 1'b0, CAUSE_NONE};
        end else begin
          windows_lost++;
          {tag_index, tag_lost, tag_cause} = {start, 1'b1, CAUSE_NONE};
        end
      end
      default: begin
        if (offset <= reset_edge) begin
          windows_lost++;
          {tag_index, tag_lost, tag_cause} = {point_index, 1'b1, CAUSE_NONE};
        end
      end
    endcase

    // No write, and no request later than REQUEST_CYCLES after the fall
    foreach (rise_edge[i]) begin
      if (rise_write[i])
        fail($sformatf("%s: tap write requested on edge %0d", where, rise_edge[i] - fall_after));
      if (rise_time[i] > fall_time + REQUEST_CYCLES * sym_period_ns)
        fail($sformatf("%s: read request rose %0.1f ns after the fall", where, rise_time[i] - fall_time));
    end
    if (canc.writes != 0)
      fail($sformatf("%s: %0d taps written", where, canc.writes));

    check_status(where, status, kind == MEET_GAP && reset_edge < 0);
    $display("MEET %s offset %2d phase %4.1f: %-9s %s, reads %0d (%0d answered), writes %0d", test, offset,
             fall_phase, window_text(status), outcome_text(status), canc.reads, canc.reads_acked, canc.writes);
    status_before = status;
  endtask

  // The edge on which the clk_sym side first sees rst_dsp_n, as the loss cause of a gap shows it: a gap
  // sampled before it ends the window with 01, and one sampled on it or later finds it ended with 00
  task automatic find_reset_edge(real fall_phase, output int reset_edge);
    logic [71:0] status;
    logic [1:0]  cause [5];
    reset_edge = -1;
    for (int offset = 0; offset <= 4; offset++) begin
      reset_meeting(MEET_GAP, offset, fall_phase, -1, status);
      cause[offset] = status[67:66];
      if (status[67:66] === CAUSE_NONE && reset_edge < 0)
        reset_edge = offset;
    end
    for (int offset = 0; offset <= 4; offset++)
      if (cause[offset] !== (offset < reset_edge ? CAUSE_GAP : CAUSE_NONE) || reset_edge < 1)
        fail($sformatf("gaps on edges 0 to 4 of rst_dsp_n, fall %0.0f ns after an edge, end with %b %b %b %b %b",
                       fall_phase, cause[0], cause[1], cause[2], cause[3], cause[4]));
    // Edge 4 comes more than 3 clk_sym cycles after the fall
    if (reset_edge > 3)
      fail($sformatf("the clk_sym side first saw rst_dsp_n on edge %0d after the fall", reset_edge));
    $display("MEET %s phase %4.1f: the clk_sym side first sees rst_dsp_n on edge %0d after the fall", test,
             fall_phase, reset_edge);
  endtask

  task automatic run_reset_last_beat();
    logic [71:0] status;
    real         phases [2] = '{3.0, 13.0};
    int          reset_edge;
    foreach (phases[turn]) begin
      find_reset_edge(phases[turn], reset_edge);
      for (int offset = -1; offset <= 5; offset++)
        reset_meeting(MEET_LAST, offset, phases[turn], reset_edge, status);
    end
    control_window("complete window after the meetings");
  endtask

  task automatic run_reset_start();
    logic [71:0] status;
    real         phases [2] = '{3.0, 13.0};
    int          reset_edge;
    foreach (phases[turn]) begin
      find_reset_edge(phases[turn], reset_edge);
      for (int offset = -4; offset <= 5; offset++)
        reset_meeting(MEET_START, offset, phases[turn], reset_edge, status);
    end
    control_window("complete window after the meetings");
  endtask

  // cap_start after an abandoned burst

  // A window opens and is abandoned by a gap or an early start while its second read waits `delay` cycles
  // for tap_ack. `after` edges after the abandoning edge, a cap_start beat opens a window of quiet beats;
  // with `after` at 0 no cap_start follows. span is the number of edges from the abandoning edge to the
  // first one on which tap_req is low and tap_ack is sampled low. A delay longer than SLOW_DELAY also has
  // the ring read busy while the canceller holds the transfer.
  task automatic abandon_then_start(bit early, int after, int delay, output int span);
    string       where;
    string       abandon_text;
    logic [71:0] held_status;
    logic [71:0] status;
    logic [31:0] start;
    logic [31:0] abandon_index;
    logic [31:0] restart_index;
    int          abandon_edge;
    int          restart_edge;
    int          last_edge;
    int          free;
    realtime     last_beat;
    bit          taken;
    int          reads_abandoned;
    real         lead;

    abandon_text = "a gap";
    if (early)
      abandon_text = "an early start";
    where = $sformatf("cap_start %0d edges after %s, transfer held %0d cycles", after, abandon_text, delay);
    if (after == 0)
      where = $sformatf("%s and no cap_start after it, transfer held %0d cycles", abandon_text, delay);
    new_trial(where);
    canc.slow_transfer = SLOW_READ;
    canc.slow_delay = delay;

    slot();
    start = symbol_index;
    drive_beat(1'b1, 1'b0);
    while (rise_edge.size() <= SLOW_READ) begin
      slot();
      drive_beat(1'b0, 1'b0);
    end
    slot();
    drive_beat(1'b0, 1'b0);
    slot();
    abandon_edge = sym_edge + 1;
    abandon_index = symbol_index;
    if (early)
      drive_beat(1'b1, 1'b0);
    else
      drive_idle();

    windows_lost += early ? 2 : 1;
    {tag_index, tag_lost, tag_cause} = early ? {abandon_index, 1'b1, CAUSE_EARLY} : {start, 1'b1, CAUSE_GAP};

    // The rule: a cap_start sampled after the free edge is taken, and one sampled on it or before is a
    // window while busy. The port has shown the free edge by the edge after the cap_start, which comes
    // before the canceller can take the new burst's first request.
    taken = 0;
    free = -1;
    reads_abandoned = -1;
    restart_edge = after > 0 ? abandon_edge + after : -1;
    restart_index = 0;
    last_beat = 0;
    last_edge = after > 0 ? restart_edge + BEATS : abandon_edge + 2;
    held_status = '0;
    fork
      begin
        do begin
          slot();
          // A request may still rise on the abandoning edge, and the canceller takes it on the next one
          if (sym_edge == abandon_edge + 1) begin
            canc.slow_transfer = -1;
            canc.frozen = 1;
          end
          if (sym_edge + 1 == restart_edge) begin
            restart_index = symbol_index;
            drive_beat(1'b1, 1'b1);
          end else if (after > 0 && sym_edge + 1 > restart_edge && sym_edge + 1 < restart_edge + BEATS) begin
            drive_beat(1'b0, 1'b1);
            if (sym_edge + 1 == restart_edge + BEATS - 1)
              last_beat = $realtime - DRIVE_NS + sym_period_ns;
          end else begin
            drive_idle();
          end
          if (after > 0 && sym_edge == restart_edge + 1) begin
            free = free_edge(abandon_edge);
            taken = free > 0 && restart_edge > free;
            if (taken) begin
              reads_abandoned = canc.reads;
              new_burst();
            end
          end
        end while (sym_edge + 1 < last_edge);
      end
      if (delay > SLOW_DELAY) begin
        sym_cycles(HELD_READ);
        ring.read(held_status);
        if (held_status[65] !== 1'b1)
          fail($sformatf("%s: busy reads %b while the abandoned transfer waits for tap_ack", where, held_status[65]));
      end
    join

    if (after > 0) begin
      if (taken) begin
        windows_complete++;
        {tag_index, tag_lost, tag_cause} = {restart_index, 1'b0, CAUSE_NONE};
        check_burst(where, last_beat, lead);
      end else begin
        windows_lost++;
        {tag_index, tag_lost, tag_cause} = {restart_index, 1'b1, CAUSE_BUSY};
      end
    end
    wait_quiet(where);
    if (free < 0)
      free = free_edge(abandon_edge);
    span = free - abandon_edge;
    if (free < 0)
      fail($sformatf("%s: tap_req and tap_ack were never both low after the abandon", where));
    if (reads_abandoned < 0)
      reads_abandoned = canc.reads;
    if (reads_abandoned != SLOW_READ + 1)
      fail($sformatf("%s: %0d reads in the abandoned burst, expected %0d", where, reads_abandoned, SLOW_READ + 1));
    if (!taken && canc.writes != 0)
      fail($sformatf("%s: %0d taps written", where, canc.writes));
    canc.frozen = 0;

    check_status(where, status);
    $display("MEET %s %-5s held %3d offset %3d (ack on %0d, free on %0d): %-9s %s, abandoned reads %0d; %s",
             test, early ? "early" : "gap", delay, after, ack_edge(abandon_edge) - abandon_edge, span,
             after == 0 ? "none" : window_text(status), outcome_text(status), reads_abandoned,
             taken ? $sformatf("reads %0d, %0d passes in %0.0f clk_dsp cycles, writes %0d", canc.reads, pass_count,
                               lead, canc.writes) : "no burst");
    status_before = status;
  endtask

  function automatic int ack_edge(int abandon_edge);
    for (int edge_number = abandon_edge + 1; ack_seen.exists(edge_number); edge_number++)
      if (ack_seen[edge_number])
        return edge_number;
    return -1;
  endfunction

  function automatic int free_edge(int abandon_edge);
    for (int edge_number = abandon_edge + 1; ack_seen.exists(edge_number) && req_after.exists(edge_number);
         edge_number++)
      if (!req_after[edge_number] && !ack_seen[edge_number])
        return edge_number;
    return -1;
  endfunction

  // Every edge from the abandoning one to TAIL_CYCLES after the free edge. The first PASS_TRIALS bursts
  // after the free edge run a pass, and the later ones none, to keep the run short.
  task automatic run_start_after_abandon();
    int span;
    int probe;
    for (int early = 0; early <= 1; early++) begin
      configure(4'd0, 4'd1);
      abandon_then_start(early[0], 0, SLOW_DELAY, probe);
      if (probe < 1) begin
        fail("bench: no free edge after the abandon");
        probe = 1;
      end
      for (int after = 1; after <= probe + TAIL_CYCLES; after++) begin
        if (after == probe + PASS_TRIALS + 1)
          configure(4'd0, 4'd0);
        abandon_then_start(early[0], after, SLOW_DELAY, span);
        if (span != probe)
          fail($sformatf("cap_start %0d edges after the abandon: free on edge %0d, %0d without a cap_start",
                         after, span, probe));
      end
    end

    // A canceller that holds the last transfer keeps the block busy as long
    configure(4'd0, 4'd1);
    abandon_then_start(1'b0, HELD_START, HELD_DELAY, span);
    if (span <= HELD_START)
      fail($sformatf("bench: the held transfer ended %0d edges after the abandon", span));
    control_window("complete window after the meetings");
  endtask

endmodule
