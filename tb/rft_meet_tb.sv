// murter_rft meetings of events: reset_last_beat, reset_start, start_after_abandon, power_up, dsp_pulse,
// sym_pulse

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
  localparam real WATCHDOG_NS = 6.0e7;
  localparam int POWER_UP_CYCLES = 24;
  localparam real POWER_UP_STEP_NS = 5.0;
  localparam real PULSE_FALL_NS = 1.5;
  localparam int RESTART_EDGE = 21;
  localparam int WITHDRAW_CYCLES = 4;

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

  // Clocks: clk_sym is 4/3 of clk_dsp, rising edges aligned every 4 clk_dsp periods. The power-up run
  // holds all three low until its resets are in.
  bit      clocks_on = 1'b0;
  realtime first_edge_time;

  initial begin
    period_ns = 12.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    sym_period_ns = period_ns * 4.0 / 3.0;
    clk_dsp = 1'b0;
    clk_sym = 1'b0;
    if ($test$plusargs("test=power_up"))
      wait (clocks_on);
    first_edge_time = $realtime + period_ns;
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
    if ($test$plusargs("test=power_up"))
      wait (clocks_on);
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

  always @(posedge clk_sym)
    sym_edge <= sym_edge + 1;

  // A rst_sym_n pulse between two edges clears the index as well
  always @(posedge clk_sym or negedge rst_sym_n) begin
    if (!rst_sym_n)
      symbol_index <= 32'd0;
    else if (cap_valid === 1'b1)
      symbol_index <= symbol_index + 32'd2;
  end

  // tap_req as each clk_sym edge samples it with rst_sym_n asserted
  bit reset_watch = 1'b0;
  int reset_edges = 0;
  int reset_requests = 0;

  always @(posedge clk_sym) begin
    if (reset_watch && rst_sym_n === 1'b0) begin
      reset_edges++;
      if (tap_req !== 1'b0) begin
        reset_requests++;
        fail($sformatf("tap_req sampled %b on clk_sym edge %0d with rst_sym_n asserted (tap_we %b, tap_addr %h,%s",
                       tap_req, reset_edges, tap_we, tap_addr, $sformatf(" tap_wdata %h)", tap_wdata)));
      end
    end
  end

  // Last fall of tap_req, for the withdrawn requests
  realtime req_fall_time;

  always @(negedge tap_req)
    req_fall_time = $realtime;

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
    release_resets();
  endtask

  // Power-up with every register as the run's reset mode left it. The resets are asserted with
  // scan_mode at 1, which hands the reset ports straight to the registers, so that every reset net
  // gets its falling edge. A simulator that resets a flop only on an edge of its reset net would
  // otherwise keep the power-up value wherever the synchronizer came up at 0, which silicon does not.
  task automatic power_up();
    scan_mode = 1'b1;
    scan_en = 1'b0;
    scan_in = 8'h0;
    rst_sym_n = 1'b1;
    rst_dsp_n = 1'b1;
    rst_ring_n = 1'b1;
    drive_idle();

    // The canceller clears its own checking flag at time 0, so it is set one step later
    #(POWER_UP_STEP_NS);
    canc.checking = 1;
    rst_sym_n = 1'b0;
    rst_dsp_n = 1'b0;
    rst_ring_n = 1'b0;

    // scan_mode changes only while every clock is stopped low
    #(POWER_UP_STEP_NS);
    scan_mode = 1'b0;
    #(POWER_UP_STEP_NS);
    rise_edge.delete();
    rise_write.delete();
    rise_time.delete();
    reset_watch = 1;
    clocks_on = 1;
    sym_cycles(POWER_UP_CYCLES);
    release_resets();
  endtask

  // Release in the suggested order: ring, clk_dsp, then clk_sym
  task automatic release_resets();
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

    if (test == "power_up")
      power_up();
    else
      power_on();
    check_status("after power-on", status);
    status_before = status;

    case (test)
      "reset_last_beat":     run_reset_last_beat();
      "reset_start":         run_reset_start();
      "start_after_abandon": run_start_after_abandon();
      "power_up":            run_power_up();
      "dsp_pulse":           run_dsp_pulse();
      "sym_pulse":           run_sym_pulse();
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
    real         lead;
    new_trial(where);
    slot();
    send_window(where, lead);
    wait_quiet(where);
    check_status(where, status);
    $display("MEET %s: %s, %s, reads %0d, %0d passes, first write %0.0f clk_dsp cycles after the window, writes %0d",
             where, window_text(status), outcome_text(status), canc.reads, pass_count, lead, canc.writes);
    status_before = status;
  endtask

  // Complete window of quiet beats from the start beat driven in this slot, and its burst to the last write
  task automatic send_window(string where, output real lead);
    logic [31:0] start;
    realtime     last_beat;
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

  // Power-up

  task automatic run_power_up();
    trials++;
    if (reset_edges < POWER_UP_CYCLES)
      fail($sformatf("tap_req checked on %0d clk_sym edges in reset, fewer than %0d", reset_edges,
                     POWER_UP_CYCLES));
    $display("MEET %s: tap_req sampled on %0d clk_sym edges with rst_sym_n asserted, high on %0d", test,
             reset_edges, reset_requests);
    foreach (rise_edge[i])
      fail($sformatf("tap request (tap_we %b) rose on clk_sym edge %0d, before any window", rise_write[i],
                     rise_edge[i]));
    control_window("first window after power-up");
    if (canc.reads != TRANSFERS || canc.writes != TRANSFERS)
      fail($sformatf("first window after power-up: %0d reads and %0d writes", canc.reads, canc.writes));
  endtask

  // Short rst_dsp_n pulses after a burst

  // 0 for a clk_sym edge aligned with a clk_dsp edge, then 1 and 2
  function automatic int edge_phase(realtime edge_time);
    return int'((edge_time - first_edge_time) / sym_period_ns) % 3;
  endfunction

  // Drive slot of the next edge that comes `offset` edges after one aligned with clk_dsp
  task automatic slot_at_phase(int offset);
    do
      slot();
    while (edge_phase($realtime - DRIVE_NS + sym_period_ns) != offset);
  endtask

  // A window that starts `shift` edges after an aligned edge runs its burst to the end. E0 is the clk_sym
  // edge `distance` cycles after the edge that takes the last write's tap_ack, and rst_dsp_n is low from
  // 1.5 ns after E0 for `width` ns. cap_start beats come on edge `first` after E0 and, unless 0, on edge
  // `second`, with beats up to the 1,024th from `first`. With `restart` set, a cap_start on edge
  // RESTART_EDGE opens one more window, whose beats run on to its own 1,024th.
  task automatic dsp_pulse_trial(int distance, int shift, real width, int first, int second, bit restart,
                                 output int e0_phase);
    string       where;
    logic [71:0] status;
    logic [31:0] first_index;
    logic [31:0] restart_index;
    realtime     e0_time;
    realtime     fall_time;
    realtime     last_beat;
    int          last_edge;
    real         lead;

    where = $sformatf("cap_start on E%0d%s after a %0.0f ns rst_dsp_n pulse %0d edges after a burst", first,
                      second > 0 ? $sformatf(" and E%0d", second) : "", width, distance);
    new_trial(where);
    slot_at_phase(shift);
    send_window(where, lead);
    e0_phase = -1;
    if (canc.writes_acked < TRANSFERS) begin
      wait_quiet(where);
      check_status(where, status);
      status_before = status;
      return;
    end

    // E0 and the pulse
    e0_time = canc.last_write_ack_time + distance * sym_period_ns;
    e0_phase = edge_phase(e0_time);
    where = $sformatf("%s, E0 %0.0f ns after an aligned edge", where, e0_phase * sym_period_ns);
    #(e0_time + DRIVE_NS - $realtime);
    new_burst();
    rise_edge.delete();
    rise_write.delete();
    rise_time.delete();
    fall_time = e0_time + PULSE_FALL_NS;
    fork
      begin
        #(PULSE_FALL_NS - DRIVE_NS);
        rst_dsp_n = 1'b0;
        #(width);
        rst_dsp_n = 1'b1;
      end
    join_none

    // Bus from E1, this slot being the one of E1
    last_edge = (restart ? RESTART_EDGE : first) + BEATS - 1;
    for (int edge_number = 1; edge_number <= last_edge; edge_number++) begin
      if (edge_number > 1)
        slot();
      if (restart && edge_number == RESTART_EDGE) begin
        no_transfer(where, fall_time, 1'b0);
        new_burst();
        restart_index = symbol_index;
        drive_beat(1'b1, 1'b1);
      end else if (edge_number == first) begin
        first_index = symbol_index;
        drive_beat(1'b1, 1'b1);
      end else if (edge_number == second) begin
        drive_beat(1'b1, 1'b1);
      end else if (edge_number > first) begin
        drive_beat(1'b0, 1'b1);
      end else begin
        drive_idle();
      end
    end
    last_beat = $realtime - DRIVE_NS + sym_period_ns;
    slot();
    drive_idle();

    // After a pulse this short the clk_sym side may not yet see the reset on the first two edges after
    // the release, so a cap_start there can open a window, which the reset then ends as lost with cause
    // 00 and no tap written. The bench takes both as opened. The block is not ready for at least 4
    // cycles after the release, which covers edges 3 and 4, and is ready after at most 20.
    if (first <= 2) begin
      windows_lost++;
      {tag_index, tag_lost, tag_cause} = {first_index, 1'b1, CAUSE_NONE};
    end
    if (restart) begin
      windows_complete++;
      {tag_index, tag_lost, tag_cause} = {restart_index, 1'b0, CAUSE_NONE};
      check_burst(where, last_beat, lead);
    end else begin
      no_transfer(where, fall_time, 1'b1);
    end
    wait_quiet(where);
    check_status(where, status);
    $display("MEET %s E0 +%2.0f ns width %0.0f after %2d, cap_start E%0d%s%s: %s", test, e0_phase * sym_period_ns,
             width, distance, first, second > 0 ? $sformatf(" E%0d", second) : "",
             restart ? $sformatf(" E%0d", RESTART_EDGE) : "", outcome_text(status));
    status_before = status;
  endtask

  // No tap transfer since E0. A burst that starts anyway is followed to its end, so that the next
  // trial starts idle.
  task automatic no_transfer(string where, realtime fall_time, bit follow);
    int cycles = 0;
    if (rise_edge.size() == 0 && canc.reads == 0)
      return;
    while (follow && canc.writes_acked < TRANSFERS && cycles < BURST_CYCLES) begin
      @(posedge clk_sym);
      cycles++;
      if (canc.reads < TRANSFERS && cycles > TRANSFERS * 8)
        break;
    end
    if (follow && canc.writes_acked == TRANSFERS) begin
      windows_complete++;
      bursts++;
    end
    fail($sformatf("%s: a tap request rose %0.1f ns after rst_dsp_n fell, then %0d reads and %0d writes", where,
                   rise_time.size() > 0 ? rise_time[0] - sym_period_ns / 2.0 - fall_time : 0.0, canc.reads,
                   canc.writes));
  endtask

  // Every combination of width, start edge, distance and E0 phase, from bursts started on the three
  // edges of an alignment period. Then starts on the later edges, and a complete window with a pass.
  task automatic run_dsp_pulse();
    real widths [3] = '{2.0, 4.0, 7.0};
    bit  covered [3][2][8][3];
    int  e0_phase;
    int  missing;
    int  count;
    bit  short_sweep;

    // The short sweep, for the sign-off's mutation runs, keeps one width and one distance
    short_sweep = $test$plusargs("short");
    configure(4'd0, 4'd0);
    foreach (widths[w])
      for (int first = 1; first <= 2; first++)
        for (int distance = 13; distance <= 20; distance++)
          for (int shift = 0; shift < 3; shift++) begin
            if (short_sweep && (w > 0 || distance > 13))
              continue;
            dsp_pulse_trial(distance, shift, widths[w], first, 0, 1'b0, e0_phase);
            if (e0_phase >= 0)
              covered[w][first - 1][distance - 13][e0_phase] = 1;
          end
    missing = 0;
    foreach (covered[w, f, d, p])
      if (!short_sweep || (w == 0 && d == 0))
        missing += covered[w][f][d][p] ? 0 : 1;
    if (missing > 0)
      fail($sformatf("bench: %0d combinations of width, start edge, distance and E0 phase not met", missing));

    count = 0;
    for (int first = 1; first <= 4; first++)
      for (int shift = 0; shift < 3; shift++) begin
        dsp_pulse_trial(13 + count % 8, shift, widths[(first + shift) % 3], first, first <= 2 ? 3 + count % 2 : 0,
                        first > 2, e0_phase);
        count++;
      end

    configure(4'd0, 4'd1);
    control_window("complete window after the pulses");
  endtask

  // Short rst_sym_n pulses during a burst

  int withdrawn;
  int withdrawn_between;

  // A window starts a burst, and rst_sym_n is low for `width` ns from `fall` ns after a clk_sym edge. With
  // `read` above 0 that edge comes `cycle` edges after the one that raised the request of that read.
  // With `read` at 0 it is the first edge aligned with clk_dsp `cycle` us after the passes began.
  task automatic sym_pulse_trial(int read, int cycle, real fall, real width);
    string       where;
    logic [71:0] status;
    realtime     fall_time;
    realtime     fall_offset;
    realtime     alignment;
    bit          window_done;
    bit          was_high;
    int          beats;

    if (read > 0)
      where = $sformatf("%0.0f ns rst_sym_n pulse %0.1f ns after edge %0d of read %0d", width, fall, cycle, read);
    else
      where = $sformatf("%0.0f ns rst_sym_n pulse %0.1f ns after an aligned edge %0d us into the passes", width,
                        fall, cycle);
    new_trial(where);
    canc.withdraw_allowed = 1;
    fall_time = 0;
    window_done = 0;
    was_high = 0;

    fork
      begin
        if (read > 0) begin
          wait (canc.reads == read - 1);
          @(posedge tap_req);
          fall_time = $realtime + cycle * sym_period_ns + fall;
        end else begin
          wait (canc.reads_acked == TRANSFERS && window_done);
          #(cycle * 1000.0);
          do
            @(posedge clk_sym);
          while (edge_phase($realtime) != 0);
          fall_time = $realtime + fall;
          if (canc.writes != 0)
            fail($sformatf("bench: %s: the writeback began before the pulse", where));
        end
        #(fall_time - $realtime);
        was_high = tap_req === 1'b1;
        rst_sym_n = 1'b0;
        fork
          begin
            #(width);
            rst_sym_n = 1'b1;
          end
          begin
            repeat (WITHDRAW_CYCLES) @(posedge clk_sym);
            #(DRIVE_NS);
            if (tap_req !== 1'b0)
              fail($sformatf("%s: tap_req still high %0d edges after the fall", where, WITHDRAW_CYCLES));
          end
        join
      end

      // The window stops at the pulse, so that no beat comes while the index restarts
      begin
        slot();
        drive_beat(1'b1, 1'b1);
        beats = 1;
        while (beats < BEATS) begin
          slot();
          if (fall_time > 0 && fall_time < $realtime - DRIVE_NS + sym_period_ns)
            break;
          drive_beat(1'b0, 1'b1);
          beats++;
        end
        if (beats == BEATS)
          slot();
        drive_idle();
        window_done = 1;
      end
    join

    // The burst is abandoned, and every count and the tag restart from 0
    wait_quiet(where);
    foreach (rise_time[i])
      if (rise_time[i] - sym_period_ns / 2.0 > fall_time)
        fail($sformatf("%s: tap request (tap_we %b) rose %0.1f ns after the fall", where, rise_write[i],
                       rise_time[i] - sym_period_ns / 2.0 - fall_time));
    if (canc.writes != 0)
      fail($sformatf("%s: %0d taps written", where, canc.writes));
    canc.withdraw_allowed = 0;
    windows_complete = 0;
    windows_lost = 0;
    bursts = 0;
    {tag_index, tag_lost, tag_cause} = {32'd0, 1'b0, CAUSE_NONE};
    check_status(where, status);
    status_before = status;

    // Where tap_req fell, for a request that the reset withdrew
    if (was_high) begin
      withdrawn++;
      fall_offset = req_fall_time - first_edge_time;
      fall_offset -= sym_period_ns * $floor(fall_offset / sym_period_ns);
      if (fall_offset > 0.001 && fall_offset < sym_period_ns - 0.001)
        withdrawn_between++;
    end
    alignment = fall_time - first_edge_time;
    alignment -= 3.0 * sym_period_ns * $floor(alignment / (3.0 * sym_period_ns));
    $display("MEET %s %s (%2.0f ns into the alignment): reads %0d, writes %0d%s", test, where, alignment,
             canc.reads, canc.writes, was_high ?
             $sformatf(", request withdrawn, tap_req fell %0.1f ns after the fall", req_fall_time - fall_time) : "");

    control_window({where, ", next window"});
  endtask

  task automatic run_sym_pulse();
    int  reads [3] = '{40, 300, 448};
    real widths [3] = '{2.0, 4.0, 7.0};
    int  starts [3] = '{1, 30, 70};
    withdrawn = 0;
    withdrawn_between = 0;
    configure(4'd0, 4'd1);
    foreach (reads[r])
      for (int cycle = 0; cycle < 4; cycle++)
        foreach (widths[w])
          sym_pulse_trial(reads[r], cycle, 1.5 + 4.0 * ((cycle + w) % 4), widths[w]);
    for (int step = 0; step < 12; step++)
      sym_pulse_trial(0, starts[step / 4], 1.5 + 4.0 * step, widths[step % 3]);
    $display("MEET %s: %0d requests withdrawn, %0d of them fell between clk_sym edges", test, withdrawn,
             withdrawn_between);
  endtask

endmodule
