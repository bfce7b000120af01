// Clock gate check of the workload run, on every instance of rft_clock_gate

`timescale 1ns/1ps

module rft_gate_monitor (
  input logic clk_sym,
  input logic cap_valid,
  input logic cap_start,
  input logic tap_req,
  input logic tap_we,
  input logic tap_ack
);

  logic idle;
  logic passing;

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

  bit judging;

  initial begin
    string test;
    test = "workload";
    void'($value$plusargs("test=%s", test));
    judging = test == "workload";
  end

  // Gates, as their checkers report in
  string  names [$];
  int     open_cycles [$];
  int     close_cycles [$];
  int     idle_judged [$];
  int     passes_judged [$];
  int     starts_judged [$];
  bit     reported [$];
  int     name_count [string];
  longint pass_toggles;

  function automatic int add_gate(string name, int open_limit, int close_delay);
    if (name_count.exists(name))
      name_count[name]++;
    else
      name_count[name] = 1;
    names.push_back(name);
    open_cycles.push_back(open_limit);
    close_cycles.push_back(close_delay);
    idle_judged.push_back(0);
    passes_judged.push_back(0);
    starts_judged.push_back(0);
    reported.push_back(0);
    return names.size() - 1;
  endfunction

  function automatic void gate_judged(int gate, int windows, int passes, int starts, longint toggles);
    idle_judged[gate] = windows;
    passes_judged[gate] = passes;
    starts_judged[gate] = starts;
    reported[gate] = 1;
    pass_toggles += toggles;
  endfunction

  // Idle windows and pass stretches of the run
  int idle_windows;
  int pass_stretches;
  bit idle_open;
  bit passes_open;

  initial begin
    idle_windows = 0;
    pass_stretches = 0;
    idle_open = 0;
    passes_open = 0;
    pass_toggles = 0;
  end

  // A four-state run starts both phases at X, and that first fall to 0 closes nothing
  always @(posedge idle)
    idle_open = 1;

  always @(negedge idle) begin
    if (idle_open)
      idle_windows++;
    idle_open = 0;
  end

  always @(posedge passing)
    passes_open = 1;

  always @(negedge passing) begin
    if (passes_open)
      pass_stretches++;
    passes_open = 0;
  end

  // Summary before the verdict
  // The checkers close their own windows on run_end, so the summary waits for the next clk_sym edge.
  // A run without idle windows, passes or start beats is failed once, and a gate only for what the
  // run had and the gate missed.
  initial begin
    int checked;
    bit missed;
    int order [$];
    int place;
    @(murter_rft_tb.run_end);
    @(posedge clk_sym);
    if (judging) begin
      if (idle_open)
        idle_windows++;
      if (names.size() == 0)
        murter_rft_tb.fail("clock gate check found no instance of rft_clock_gate");
      foreach (name_count[name])
        if (name_count[name] > 1)
          murter_rft_tb.fail($sformatf("clock gate name %s reported by %0d checkers", name, name_count[name]));
      if (idle_windows == 0 || pass_stretches == 0 || phases.starts == 0)
        murter_rft_tb.fail($sformatf("the run had %0d idle windows, %0d pass stretches and %0d start beats, so the clock gates went unjudged",
                                     idle_windows, pass_stretches, phases.starts));

      checked = 0;
      foreach (names[gate]) begin
        missed = idle_judged[gate] == 0 || passes_judged[gate] == 0
                 || (open_cycles[gate] >= 0 && starts_judged[gate] == 0);
        if (!reported[gate])
          murter_rft_tb.fail($sformatf("clock gate %s did not report at the end of the run", names[gate]));
        else if ((idle_windows > 0 && idle_judged[gate] == 0) || (pass_stretches > 0 && passes_judged[gate] == 0)
                 || (phases.starts > 0 && open_cycles[gate] >= 0 && starts_judged[gate] == 0))
          murter_rft_tb.fail($sformatf("clock gate %s was never judged: %0d idle windows, %0d pass stretches, %0d start beats",
                                       names[gate], idle_judged[gate], passes_judged[gate], starts_judged[gate]));
        if (reported[gate] && !missed)
          checked++;
      end

      // Gates by name, since the simulators find them in different orders
      foreach (names[gate]) begin
        place = 0;
        while (place < order.size() && names[order[place]] <= names[gate])
          place++;
        order.insert(place, gate);
      end

      $display("CLOCK GATES %0d gates found, %0d checked, %0d idle windows and %0d start beats checked, %0d rising edges seen in passes",
               names.size(), checked, idle_windows, phases.starts, pass_toggles);
      foreach (order[i])
        $display("CLOCK GATES   %s OPEN_CYCLES %0d, CLOSE_CYCLES %0d, idle windows %0d, pass stretches %0d, start beats %0d",
                 names[order[i]], open_cycles[order[i]], close_cycles[order[i]], idle_judged[order[i]],
                 passes_judged[order[i]], starts_judged[order[i]]);
    end
  end

endmodule

// Checker of one gate
module rft_gate_check #(
  parameter int OPEN_CYCLES  = -1,
  parameter int CLOSE_CYCLES = 0
) (
  input logic clk,
  input logic gated_clk
);

  string   name;
  int      gate;
  int      idle_edges;
  realtime idle_from;
  int      pass_edges;
  bit      idle_open;
  bit      passes_open;
  int      idle_windows;
  int      pass_stretches;
  longint  pass_toggles;
  int      starts_done;
  int      starts_judged;
  int      edges_after;
  realtime rises [$];

  // The gate's name, without this checker's own
  initial begin
    name = $sformatf("%m");
    for (int i = name.len() - 1; i > 0; i--)
      if (name[i] == ".") begin
        name = name.substr(0, i - 1);
        break;
      end
    gate = murter_rft_tb.u_gate_monitor.add_gate(name, OPEN_CYCLES, CLOSE_CYCLES);
    idle_edges = 0;
    idle_from = 0;
    pass_edges = 0;
    idle_open = 0;
    passes_open = 0;
    idle_windows = 0;
    pass_stretches = 0;
    pass_toggles = 0;
    starts_done = 0;
    starts_judged = 0;
    edges_after = 0;
  end

  // Rising edges in the closed stretch, in the passes, and the latest few for the start check
  // A later tap_ack moves the start of the closed stretch, and the edges before it no longer count.
  always @(posedge gated_clk) begin
    if (murter_rft_tb.u_gate_monitor.idle === 1'b1
        && murter_rft_tb.u_gate_monitor.phases.idle_cycles >= CLOSE_CYCLES) begin
      if (idle_from != murter_rft_tb.u_gate_monitor.phases.ack_time)
        idle_edges = 0;
      idle_from = murter_rft_tb.u_gate_monitor.phases.ack_time;
      idle_edges++;
    end
    if (murter_rft_tb.u_gate_monitor.passing === 1'b1)
      pass_edges++;
    if (OPEN_CYCLES >= 0) begin
      rises.push_back($realtime);
      if (rises.size() > OPEN_CYCLES + 2)
        void'(rises.pop_front());
    end
  end

  // Closed stretch
  task automatic close_idle(string ending);
    if (murter_rft_tb.u_gate_monitor.phases.idle_cycles >= CLOSE_CYCLES) begin
      idle_windows++;
      if (idle_edges != 0 && idle_from == murter_rft_tb.u_gate_monitor.phases.ack_time)
        murter_rft_tb.fail($sformatf("clock gate %s toggled %0d times between %0d clk_sym cycles after a burst's last tap_ack (%0.1f ns) and %s",
                                     name, idle_edges, CLOSE_CYCLES, idle_from, ending));
    end
    idle_edges = 0;
  endtask

  always @(posedge murter_rft_tb.u_gate_monitor.idle)
    idle_open = 1;

  always @(negedge murter_rft_tb.u_gate_monitor.idle) begin
    if (murter_rft_tb.u_gate_monitor.judging && idle_open)
      close_idle("the next window");
    idle_edges = 0;
    idle_open = 0;
  end

  // Passes
  always @(posedge murter_rft_tb.u_gate_monitor.passing)
    passes_open = 1;

  always @(negedge murter_rft_tb.u_gate_monitor.passing) begin
    if (murter_rft_tb.u_gate_monitor.judging && passes_open) begin
      pass_stretches++;
      if (pass_edges == 0)
        murter_rft_tb.fail($sformatf("clock gate %s did not toggle in the passes of burst %0d", name,
                                     pass_stretches));
      pass_toggles += pass_edges;
    end
    pass_edges = 0;
    passes_open = 0;
  end

  // Opening after a start beat
  // The tracker names the start beat's clk_sym edge one look ahead, and this gate's clock may have an
  // edge at that same time, so edges are judged by their times and not by the order of events within
  // a time step. The gate must pass an edge at or after the start edge and before its clock's edge
  // OPEN_CYCLES + 1 after it.
  task automatic check_start(string ending);
    realtime start;
    bit      opened;
    start = murter_rft_tb.u_gate_monitor.phases.start_time;
    opened = 0;
    foreach (rises[i])
      if (rises[i] >= start && rises[i] < $realtime)
        opened = 1;
    starts_done = murter_rft_tb.u_gate_monitor.phases.starts;
    starts_judged++;
    edges_after = 0;
    if (!opened)
      murter_rft_tb.fail($sformatf("clock gate %s did not open within %0d cycles of its clock after the start beat at %0.1f ns%s",
                                   name, OPEN_CYCLES, start, ending));
  endtask

  always @(posedge clk) begin
    if (OPEN_CYCLES >= 0 && murter_rft_tb.u_gate_monitor.judging
        && starts_done < murter_rft_tb.u_gate_monitor.phases.starts
        && $realtime > murter_rft_tb.u_gate_monitor.phases.start_time) begin
      edges_after++;
      if (edges_after > OPEN_CYCLES)
        check_start("");
    end
  end

  // End of the run
  initial begin
    @(murter_rft_tb.run_end);
    if (murter_rft_tb.u_gate_monitor.judging) begin
      if (idle_open)
        close_idle("the end of the run");
      if (OPEN_CYCLES >= 0 && starts_done < murter_rft_tb.u_gate_monitor.phases.starts
          && $realtime > murter_rft_tb.u_gate_monitor.phases.start_time)
        check_start(", by the end of the run");
    end
    murter_rft_tb.u_gate_monitor.gate_judged(gate, idle_windows, pass_stretches, starts_judged, pass_toggles);
  end

endmodule

bind murter_rft_tb rft_gate_monitor u_gate_monitor (
  .clk_sym   (clk_sym),
  .cap_valid (cap_valid),
  .cap_start (cap_start),
  .tap_req   (tap_req),
  .tap_we    (tap_we),
  .tap_ack   (tap_ack)
);

bind rft_clock_gate rft_gate_check #(
  .OPEN_CYCLES  (OPEN_CYCLES),
  .CLOSE_CYCLES (CLOSE_CYCLES)
) u_gate_check (
  .clk       (clk),
  .gated_clk (gated_clk)
);
