// Clock gate check: burst phases from the ports, and a checker in every rft_clock_gate

`timescale 1ns/1ps

// Each bench binds this into its top as u_gate_monitor, where the checkers find it by an upward name,
// and forwards its failures and the end of the run (see the bench's own bind file).
module rft_gate_monitor #(
  parameter string JUDGED_RUN     = "",
  parameter string PHASES_RUN     = "",
  parameter string RESETS_RUN     = "",
  parameter string LONE_BEATS_RUN = "",
  parameter bit    CLOSED_STARTS  = 1'b0
) (
  input logic clk_sym,
  input logic clk_dsp,
  input logic rst_sym_n,
  input logic rst_dsp_n,
  input logic cap_valid,
  input logic cap_start,
  input logic tap_req,
  input logic tap_we,
  input logic tap_ack,
  input logic passes_on
);

  localparam int BEATS = 1024;
  localparam int TRANSFERS = 448;
  localparam int NOT_READY_EDGES = 4;

  // A gate with PASSES 0 may pass edges in the passes up to this many clk_sym edges after a beat or
  // a reset, because rft_capture, the unit behind u_capture_gate, needs them. Edge 0 is the latest
  // edge that samples a beat or finds a reset port low, or for a pulse between edges the first edge
  // after it falls. valid_q takes the beat on edge 0. The symbol index, the framing, the counts and
  // the tag's value and pending flag step on edge 1, and a carried loss count on edge 2. The last tag
  // event comes on edge 2 at the latest, where a window open at the beat is lost to the gap, and
  // where a clk_dsp reset, two flops late on dsp_running, loses it. The tag launches once tag_quiet
  // is 0, which a launch on edge 2 holds off to edge 18, and tag_quiet then counts down 15 edges to
  // reach 0 on edge 33. After a clk_sym reset the unit leaves its reset on edge 2, tag_quiet reaches
  // 0 on edge 17 and tag_live rises on edge 18, and after either reset the settling count is ready
  // by edge 12.
  localparam int CAPTURE_TAIL_EDGES = 33;

  // Between bursts a beat without cap_start, a lone beat, opens three gates, and each may pass edges
  // from edge 0, the clk_sym edge that samples the beat, up to a bound after it. A run of beats is
  // judged from its latest beat. The lane group and SRAM gates have no reason to open for one, since
  // the beat opens no window and nothing crosses to clk_dsp, so they keep a bound of no edge.
  // u_capture_gate: cap_valid opens it for edge 0, where valid_q takes the beat, and valid_q, then
  // the unit's only work left, for edge 1, where the symbol count steps. The beat leaves no tag, no
  // loss and no burst end, so nothing opens the gate after edge 1.
  localparam int LONE_BEAT_CAPTURE_EDGES = 1;
  // u_burst_gate_sym: cap_valid opens it for edge 0. sym_burst_on is high after every edge that sees
  // a cause on one of the last 16 edges, and the causes here are cap_valid on edge 0 and valid_q on
  // edge 1, so it is high after edges 0 to 16 and the gate passes edges 1 to 17 on it.
  localparam int LONE_BEAT_SYM_EDGES = 17;
  // u_burst_gate_dsp: dsp_burst_on copies sym_burst_on on every clk_dsp edge, so it is last set by
  // the last clk_dsp edge D at or before clk_sym edge 17 and falls on D + 1, which comes at most one
  // clk_dsp period after edge 17. dsp_hold then holds 16 more edges, to D + 16, and the gate passes
  // D + 17 last, at most this many clk_dsp periods after clk_sym edge 17. With a 12 ns clk_dsp period
  // that is 476 ns after the beat, reached when edge 17 falls on a clk_dsp edge.
  localparam int LONE_BEAT_DSP_EDGES = 17;
  localparam int LONE_NONE = 0;
  localparam int LONE_CAPTURE = 1;
  localparam int LONE_SYM = 2;
  localparam int LONE_DSP = 3;

  string test;
  bit    judging;
  real   period_ns;
  event  run_end;

  // Failures, which the bench's bind file passes on to the bench
  event  failed;
  string messages [$];

  function automatic void fail(string what);
    messages.push_back(what);
    -> failed;
  endfunction

  function automatic string next_message();
    return messages.pop_front();
  endfunction

  initial begin
    test = "workload";
    void'($value$plusargs("test=%s", test));
    judging = JUDGED_RUN == "" || test == JUDGED_RUN;
  end

  // Gates closed at a start beat or a reset
  // The checkers answer these events with any edge they passed in the last quiet_ns before the time
  // judged, and the monitor counts the result by the phase of the clk_sym edge in the 48 ns pattern.
  event    start_judged;
  event    reset_judged;
  bit      judge_start_next;
  realtime quiet_ns;
  string   near_gate;
  realtime near_edge;
  int      closed_starts [3];
  int      open_starts;
  int      closed_resets [2][3];
  int      resets_seen;

  initial begin
    judge_start_next = 0;
    quiet_ns = 1000.0;
    near_gate = "";
    open_starts = 0;
    resets_seen = 0;
    foreach (closed_starts[phase])
      closed_starts[phase] = 0;
    foreach (closed_resets[kind, phase])
      closed_resets[kind][phase] = 0;
  end

  // Burst phases
  // The ports are looked at a quarter clk_dsp period after every clk_sym edge, where no clock edge
  // falls and the ports already hold what the block samples on the next edge, so a phase that a
  // sampled value opens starts at the following look. idle runs from the ack of a burst's last
  // write to the next start beat, and passing from the later of the window's last beat and the last
  // read ack to the first write request. A lost window or a clk_sym or clk_dsp reset ends the
  // burst without an idle stretch, and a reset ends an idle stretch at once.
  logic    idle;
  logic    passing;
  string   idle_ending;
  bit      busy;
  int      beats;
  int      reads;
  int      writes;
  bit      done;
  bit      done_before;
  bit      idle_next;
  bit      passing_next;
  bit      start_beat;
  bit      ack_next;
  int      release_edges;
  bit      released;

  // Kept for the checkers. ack_time is the later of the clk_sym edge that takes the last write ack
  // and the last edge that samples tap_ack high after it, and idle_cycles counts the edges since (0
  // at the look after it). start_time is the edge that samples the latest start beat, known one
  // look ahead of it.
  int      idle_cycles;
  realtime ack_time;
  int      starts;
  realtime start_time;
  realtime edge_time;
  realtime sym_period;
  realtime dsp_rise;
  realtime aligned_time;

  // The clk_sym edge that samples the latest beat, and the latest edge that sees a reset. -1 is none.
  realtime beat_time;
  realtime reset_edge_time;

  // Lone beats: the edges that sample the latest two, the count in this idle stretch, and the first
  // beats of runs by phase
  realtime lone_time;
  realtime lone_before;
  int      lone_beats;
  int      stretch_beats;
  int      lone_phases [3];
  bit      valid_before;

  always @(posedge clk_dsp)
    dsp_rise = $realtime;

  initial begin
    period_ns = 12.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    idle = 1'b0;
    passing = 1'b0;
    idle_ending = "the next window";
    busy = 0;
    beats = 0;
    reads = 0;
    writes = 0;
    done_before = 0;
    idle_next = 0;
    passing_next = 0;
    ack_next = 0;
    release_edges = 0;
    released = 0;
    idle_cycles = 0;
    ack_time = 0;
    starts = 0;
    start_time = 0;
    edge_time = 0;
    sym_period = 0;
    dsp_rise = -1.0;
    aligned_time = 0;
    beat_time = -1.0;
    reset_edge_time = -1.0;
    lone_time = -1.0;
    lone_before = -1.0;
    lone_beats = 0;
    stretch_beats = 0;
    valid_before = 0;
    foreach (lone_phases[phase])
      lone_phases[phase] = 0;

    forever begin
      @(posedge clk_sym);
      sym_period = $realtime - edge_time;
      edge_time = $realtime;
      if (rst_sym_n !== 1'b1 || rst_dsp_n !== 1'b1) begin
        release_edges = 0;
        reset_edge_time = edge_time;
      end else if (release_edges < NOT_READY_EDGES)
        release_edges++;
      #(period_ns / 4.0);
      if (dsp_rise == edge_time)
        aligned_time = edge_time;
      if (cap_valid === 1'b1)
        beat_time = edge_time + sym_period;
      if (judge_start_next) begin
        judge_start_next = 0;
        -> start_judged;
      end

      // A cap_start in the first cycles after a reset opens nothing
      start_beat = !busy && cap_valid === 1'b1 && cap_start === 1'b1 && release_edges >= NOT_READY_EDGES;
      if (idle === 1'b1 && !start_beat)
        idle_cycles++;
      if (idle_next) begin
        idle = 1'b1;
        stretch_beats = 0;
        lone_time = -1.0;
        lone_before = -1.0;
      end
      if (ack_next) begin
        idle_cycles = 0;
        ack_time = edge_time;
      end
      if (passing_next)
        passing = 1'b1;
      idle_next = 0;
      passing_next = 0;

      // Lone beat between bursts, sampled on the next clk_sym edge
      if (idle === 1'b1 && cap_valid === 1'b1 && !start_beat) begin
        lone_before = lone_time;
        lone_time = edge_time + sym_period;
        lone_beats++;
        stretch_beats++;
        if (!valid_before)
          lone_phases[phase_of(lone_time)]++;
      end
      valid_before = cap_valid === 1'b1;

      // Window start, sampled on the next clk_sym edge
      if (start_beat) begin
        idle_ending = "the next window";
        idle = 1'b0;
        busy = 1;
        beats = 0;
        reads = 0;
        writes = 0;
        starts++;
        start_time = edge_time + sym_period;
        judge_start_next = 1;
      end

      // Gap or early start in the window
      if (busy && !start_beat && beats < BEATS && (cap_valid !== 1'b1 || cap_start === 1'b1))
        busy = 0;

      // Beats and transfers taken
      done = tap_req === 1'b1 && tap_ack === 1'b1;
      if (busy) begin
        if (cap_valid === 1'b1 && beats < BEATS)
          beats++;
        if (done && !done_before) begin
          if (tap_we === 1'b1)
            writes++;
          else
            reads++;
        end

        // Passes, from the later of the last beat and the last read ack to the first write request
        if (!passing && writes == 0 && beats == BEATS && reads == TRANSFERS && passes_on === 1'b1)
          passing_next = 1;
        if (tap_req === 1'b1 && tap_we === 1'b1) begin
          passing = 1'b0;
          passing_next = 0;
        end

        // Burst end on the ack of the last write
        if (writes == TRANSFERS) begin
          busy = 0;
          idle_next = 1;
        end
      end
      done_before = done;
      ack_next = (idle === 1'b1 || idle_next) && tap_ack === 1'b1;
    end
  end

  // Data resets
  // Only a fall after the first release is judged, since a four-state run starts the ports at X.
  int      reset_kind;
  realtime reset_time;

  always @(posedge rst_sym_n or posedge rst_dsp_n)
    if (rst_sym_n === 1'b1 && rst_dsp_n === 1'b1)
      released = 1;

  always @(negedge rst_sym_n or negedge rst_dsp_n) begin
    release_edges = 0;
    reset_edge_time = edge_time + sym_period;
    busy = 0;
    passing = 1'b0;
    passing_next = 0;
    idle_next = 0;
    reset_kind = rst_dsp_n !== 1'b1 ? 1 : 0;
    idle_ending = reset_kind == 1 ? "rst_dsp_n falling" : "rst_sym_n falling";
    idle = 1'b0;
    if (released) begin
      reset_time = $realtime;
      -> reset_judged;
    end
  end

  // Whether the capture unit may still need the clk_sym edge at this time for a beat or a reset
  function automatic bit capture_tail(realtime edge_at);
    realtime latest;
    latest = beat_time > reset_edge_time ? beat_time : reset_edge_time;
    if (latest < 0 || sym_period == 0)
      return 0;
    return $rtoi((edge_at - latest) / sym_period + 0.5) <= CAPTURE_TAIL_EDGES;
  endfunction

  // Bounds after a lone beat, by the gate's own instance name
  function automatic int lone_beat_kind(string name);
    string leaf;
    leaf = name;
    for (int i = name.len() - 1; i > 0; i--)
      if (name[i] == ".") begin
        leaf = name.substr(i + 1, name.len() - 1);
        break;
      end
    case (leaf)
      "u_capture_gate":   return LONE_CAPTURE;
      "u_burst_gate_sym": return LONE_SYM;
      "u_burst_gate_dsp": return LONE_DSP;
      default:            return LONE_NONE;
    endcase
  endfunction

  // The time from edge 0 to the latest edge that the gate may pass, or -1 for none
  function automatic realtime lone_beat_bound(int kind);
    case (kind)
      LONE_CAPTURE: return LONE_BEAT_CAPTURE_EDGES * sym_period;
      LONE_SYM:     return LONE_BEAT_SYM_EDGES * sym_period;
      LONE_DSP:     return LONE_BEAT_SYM_EDGES * sym_period + LONE_BEAT_DSP_EDGES * period_ns;
      default:      return -1.0;
    endcase
  endfunction

  function automatic string lone_beat_bound_text(int kind);
    case (kind)
      LONE_CAPTURE: return $sformatf("%0.1f ns (clk_sym edge %0d)", lone_beat_bound(kind), LONE_BEAT_CAPTURE_EDGES);
      LONE_SYM:     return $sformatf("%0.1f ns (clk_sym edge %0d)", lone_beat_bound(kind), LONE_BEAT_SYM_EDGES);
      LONE_DSP:     return $sformatf("%0.1f ns (%0d clk_dsp periods after clk_sym edge %0d)", lone_beat_bound(kind),
                                     LONE_BEAT_DSP_EDGES, LONE_BEAT_SYM_EDGES);
      default:      return "no edge";
    endcase
  endfunction

  // The time from the latest lone beat at or before this edge, or -1 for none. Edge 0 may come at the
  // same time as the gate's edge, so the times are compared with a margin far below a period.
  function automatic realtime lone_beat_gap(realtime edge_at);
    if (lone_time >= 0 && edge_at >= lone_time - 0.01)
      return edge_at - lone_time;
    if (lone_before >= 0 && edge_at >= lone_before - 0.01)
      return edge_at - lone_before;
    return -1.0;
  endfunction

  // The time from the lone beat whose bound takes this edge, or -1 where none does
  function automatic realtime lone_beat_reach(int kind, realtime edge_at);
    realtime bound;
    bound = lone_beat_bound(kind);
    if (bound < 0)
      return -1.0;
    if (lone_time >= 0 && edge_at >= lone_time - 0.01 && edge_at <= lone_time + bound + 0.01)
      return edge_at - lone_time;
    if (lone_before >= 0 && edge_at >= lone_before - 0.01 && edge_at <= lone_before + bound + 0.01)
      return edge_at - lone_before;
    return -1.0;
  endfunction

  function automatic void gate_near(string name, realtime rise);
    if (near_gate == "") begin
      near_gate = name;
      near_edge = rise;
    end
  endfunction

  function automatic int phase_of(realtime edge_at);
    return $rtoi((edge_at - aligned_time) / sym_period + 0.5) % 3;
  endfunction

  function automatic void judge_quiet(realtime judged, bit is_reset);
    int phase;
    if (is_reset) begin
      phase = phase_of(edge_time);
      resets_seen++;
      if (near_gate == "")
        closed_resets[reset_kind][phase]++;
    end else begin
      phase = phase_of(judged);
      if (near_gate == "")
        closed_starts[phase]++;
      else begin
        open_starts++;
        if (judging && CLOSED_STARTS)
          fail($sformatf("clock gate %s passed an edge at %0.1f ns, within %0.0f ns before the start beat at %0.1f ns",
                         near_gate, near_edge, quiet_ns, judged));
      end
    end
    near_gate = "";
  endfunction

  always @(start_judged) begin
    #0.01;
    judge_quiet(start_time, 0);
  end

  always @(reset_judged) begin
    #0.01;
    judge_quiet(reset_time, 1);
  end

  // Gates, as their checkers report in
  string  names [$];
  int     open_cycles [$];
  int     close_cycles [$];
  bit     passes [$];
  int     idle_judged [$];
  int     passes_judged [$];
  int     starts_judged [$];
  longint tail_judged [$];
  longint lone_edges [$];
  realtime lone_latest [$];
  bit     reported [$];
  int     name_count [string];
  longint pass_toggles;

  function automatic int add_gate(string name, int open_limit, int close_delay, bit passes_edges);
    if (name_count.exists(name))
      name_count[name]++;
    else
      name_count[name] = 1;
    names.push_back(name);
    open_cycles.push_back(open_limit);
    close_cycles.push_back(close_delay);
    passes.push_back(passes_edges);
    idle_judged.push_back(0);
    passes_judged.push_back(0);
    starts_judged.push_back(0);
    tail_judged.push_back(0);
    lone_edges.push_back(0);
    lone_latest.push_back(-1.0);
    reported.push_back(0);
    return names.size() - 1;
  endfunction

  function automatic void gate_judged(int gate, int windows, int passes, int start_beats, longint toggles,
                                      longint tail_edges);
    idle_judged[gate] = windows;
    passes_judged[gate] = passes;
    starts_judged[gate] = start_beats;
    tail_judged[gate] = tail_edges;
    reported[gate] = 1;
    pass_toggles += toggles;
  endfunction

  // Edges within a bound after lone beats, and the latest of them from its beat
  function automatic void gate_lone_beats(int gate, longint edges, realtime latest);
    lone_edges[gate] = edges;
    lone_latest[gate] = latest;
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

  function automatic string phase_counts(int at_0, int at_1, int at_2);
    return $sformatf("%0d at 0 ns, %0d at %0.0f ns and %0d at %0.0f ns", at_0, at_1, sym_period, at_2, 2 * sym_period);
  endfunction

  // Summary before the verdict
  // The checkers close their own windows on run_end, so the summary waits for the next clk_sym edge.
  // A run without idle windows, passes or start beats is failed once, and a gate only for what the
  // run had and the gate missed.
  initial begin
    int checked;
    bit missed;
    int order [$];
    int place;
    int gate_kind;
    int kinds [4];
    string lone_text;
    @(run_end);
    @(posedge clk_sym);
    if (judging) begin
      if (idle_open)
        idle_windows++;
      if (names.size() == 0)
        fail("clock gate check found no instance of rft_clock_gate");
      foreach (name_count[name])
        if (name_count[name] > 1)
          fail($sformatf("clock gate name %s reported by %0d checkers", name, name_count[name]));
      if (idle_windows == 0 || pass_stretches == 0 || starts == 0)
        fail($sformatf("the run had %0d idle windows, %0d pass stretches and %0d start beats, so the clock gates went unjudged",
                       idle_windows, pass_stretches, starts));

      checked = 0;
      foreach (names[gate]) begin
        missed = idle_judged[gate] == 0 || passes_judged[gate] == 0
                 || (open_cycles[gate] >= 0 && starts_judged[gate] == 0);
        if (!reported[gate])
          fail($sformatf("clock gate %s did not report at the end of the run", names[gate]));
        else if ((idle_windows > 0 && idle_judged[gate] == 0) || (pass_stretches > 0 && passes_judged[gate] == 0)
                 || (starts > 0 && open_cycles[gate] >= 0 && starts_judged[gate] == 0))
          fail($sformatf("clock gate %s was never judged: %0d idle windows, %0d pass stretches, %0d start beats",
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
               names.size(), checked, idle_windows, starts, pass_toggles);
      foreach (order[i]) begin
        lone_text = "";
        if (lone_beats > 0) begin
          gate_kind = lone_beat_kind(names[order[i]]);
          if (gate_kind == LONE_NONE)
            lone_text = ", no edge after a lone beat";
          else
            lone_text = $sformatf(", %0d edges after lone beats, the latest %0.1f ns after its beat, bound %s",
                                  lone_edges[order[i]], lone_latest[order[i]], lone_beat_bound_text(gate_kind));
        end
        $display("CLOCK GATES   %s OPEN_CYCLES %0d, CLOSE_CYCLES %0d, PASSES %0d, idle windows %0d, pass stretches %0d, start beats %0d%s%s",
                 names[order[i]], open_cycles[order[i]], close_cycles[order[i]], passes[order[i]],
                 idle_judged[order[i]], passes_judged[order[i]], starts_judged[order[i]],
                 passes[order[i]] ? "" : $sformatf(", edges in passes within %0d of a beat or reset %0d",
                                                   CAPTURE_TAIL_EDGES, tail_judged[order[i]]),
                 lone_text);
      end
      $display("CLOCK GATES start beats with every gate closed for %0.0f ns: %s; %0d with a gate open",
               quiet_ns, phase_counts(closed_starts[0], closed_starts[1], closed_starts[2]), open_starts);
      if (lone_beats > 0 || test == LONE_BEATS_RUN)
        $display("CLOCK GATES lone beats between bursts, the first of each run: %s; %0d beats in all",
                 phase_counts(lone_phases[0], lone_phases[1], lone_phases[2]), lone_beats);
      if (resets_seen > 0)
        $display("CLOCK GATES resets with every gate closed: rst_sym_n %s; rst_dsp_n %s; %0d in all",
                 phase_counts(closed_resets[0][0], closed_resets[0][1], closed_resets[0][2]),
                 phase_counts(closed_resets[1][0], closed_resets[1][1], closed_resets[1][2]), resets_seen);

      // Runs that must cover every phase of the pattern
      if (test == PHASES_RUN)
        foreach (closed_starts[phase])
          if (closed_starts[phase] == 0)
            fail($sformatf("clock gates: no window started with the gates closed at %0.0f ns of the pattern",
                           phase * sym_period));
      // The lone beats run must meet every bound exactly, so that a bound wider than the design needs
      // shows up as well
      if (test == LONE_BEATS_RUN) begin
        foreach (lone_phases[phase])
          if (lone_phases[phase] == 0)
            fail($sformatf("clock gates: no run of lone beats between bursts started at %0.0f ns of the pattern",
                           phase * sym_period));
        foreach (kinds[k])
          kinds[k] = 0;
        foreach (names[gate]) begin
          gate_kind = lone_beat_kind(names[gate]);
          kinds[gate_kind]++;
          if (gate_kind != LONE_NONE && lone_latest[gate] < lone_beat_bound(gate_kind) - 0.01)
            fail($sformatf("clock gate %s passed its last edge after a lone beat %0.1f ns after it, short of its bound of %s",
                           names[gate], lone_latest[gate], lone_beat_bound_text(gate_kind)));
        end
        if (kinds[LONE_CAPTURE] != 1 || kinds[LONE_SYM] != 1 || kinds[LONE_DSP] != 1)
          fail($sformatf("clock gates: found %0d u_capture_gate, %0d u_burst_gate_sym and %0d u_burst_gate_dsp, not one of each",
                         kinds[LONE_CAPTURE], kinds[LONE_SYM], kinds[LONE_DSP]));
      end
      if (test == RESETS_RUN)
        foreach (closed_resets[kind, phase])
          if (closed_resets[kind][phase] == 0)
            fail($sformatf("clock gates: no %s fell with the gates closed at %0.0f ns of the pattern",
                           kind == 1 ? "rst_dsp_n" : "rst_sym_n", phase * sym_period));
    end
  end

endmodule

// Checker of one gate
module rft_gate_check #(
  parameter int OPEN_CYCLES  = -1,
  parameter int CLOSE_CYCLES = 0,
  parameter bit PASSES       = 1'b1
) (
  input logic clk,
  input logic gated_clk
);

  string   name;
  int      gate;
  int      idle_edges;
  realtime idle_from;
  int      pass_edges;
  int      stray_edges;
  longint  tail_edges;
  realtime stray_first;
  int      lone_kind;
  longint  lone_edges;
  realtime lone_latest;
  realtime lone_gap;
  realtime idle_first;
  realtime idle_first_beat;
  bit      idle_open;
  bit      passes_open;
  int      idle_windows;
  int      pass_stretches;
  longint  pass_toggles;
  int      starts_done;
  int      starts_judged;
  int      edges_after;
  realtime rises [$];
  realtime latest [$];

  // The gate's name, without this checker's own
  initial begin
    name = $sformatf("%m");
    for (int i = name.len() - 1; i > 0; i--)
      if (name[i] == ".") begin
        name = name.substr(0, i - 1);
        break;
      end
    gate = u_gate_monitor.add_gate(name, OPEN_CYCLES, CLOSE_CYCLES, PASSES);
    lone_kind = u_gate_monitor.lone_beat_kind(name);
    lone_edges = 0;
    lone_latest = -1.0;
    idle_first = 0;
    idle_first_beat = -1.0;
    idle_edges = 0;
    idle_from = 0;
    pass_edges = 0;
    stray_edges = 0;
    tail_edges = 0;
    stray_first = 0;
    idle_open = 0;
    passes_open = 0;
    idle_windows = 0;
    pass_stretches = 0;
    pass_toggles = 0;
    starts_done = 0;
    starts_judged = 0;
    edges_after = 0;
  end

  // Rising edges in the closed stretch, in the passes, and the latest few for the start checks
  // A later tap_ack moves the start of the closed stretch, and the edges before it no longer count.
  // An edge in the passes that the capture unit may need for a beat or a reset is no stray edge, and
  // nor is an edge in the closed stretch within the gate's bound after a lone beat.
  always @(posedge gated_clk) begin
    if (u_gate_monitor.idle === 1'b1 && u_gate_monitor.idle_cycles >= CLOSE_CYCLES) begin
      if (idle_from != u_gate_monitor.ack_time)
        idle_edges = 0;
      idle_from = u_gate_monitor.ack_time;
      lone_gap = u_gate_monitor.lone_beat_reach(lone_kind, $realtime);
      if (lone_gap >= 0) begin
        lone_edges++;
        if (lone_gap > lone_latest)
          lone_latest = lone_gap;
      end else begin
        if (idle_edges == 0) begin
          idle_first = $realtime;
          idle_first_beat = u_gate_monitor.lone_beat_gap($realtime);
        end
        idle_edges++;
      end
    end
    if (u_gate_monitor.passing === 1'b1) begin
      pass_edges++;
      if (u_gate_monitor.capture_tail($realtime))
        tail_edges++;
      else begin
        if (stray_edges == 0)
          stray_first = $realtime;
        stray_edges++;
      end
    end
    if (OPEN_CYCLES >= 0) begin
      rises.push_back($realtime);
      if (rises.size() > OPEN_CYCLES + 2)
        void'(rises.pop_front());
    end
    latest.push_back($realtime);
    if (latest.size() > 2)
      void'(latest.pop_front());
  end

  // Closed stretch
  task automatic close_idle(string ending);
    if (u_gate_monitor.idle_cycles >= CLOSE_CYCLES) begin
      idle_windows++;
      if (idle_edges != 0 && idle_from == u_gate_monitor.ack_time) begin
        if (u_gate_monitor.stretch_beats == 0)
          u_gate_monitor.fail($sformatf("clock gate %s toggled %0d times between %0d clk_sym cycles after a burst's last tap_ack (%0.1f ns) and %s",
                                        name, idle_edges, CLOSE_CYCLES, idle_from, ending));
        else
          u_gate_monitor.fail($sformatf("clock gate %s passed edges beyond its bound after a lone beat: %0d between %0d clk_sym cycles after a burst's last tap_ack (%0.1f ns) and %s, the first at %0.1f ns, %s, bound %s",
                                        name, idle_edges, CLOSE_CYCLES, idle_from, ending, idle_first,
                                        idle_first_beat < 0 ? "before the stretch's first lone beat"
                                          : $sformatf("%0.1f ns after the lone beat at %0.1f ns", idle_first_beat,
                                                      idle_first - idle_first_beat),
                                        u_gate_monitor.lone_beat_bound_text(lone_kind)));
      end
    end
    idle_edges = 0;
  endtask

  always @(posedge u_gate_monitor.idle)
    idle_open = 1;

  always @(negedge u_gate_monitor.idle) begin
    if (u_gate_monitor.judging && idle_open)
      close_idle(u_gate_monitor.idle_ending);
    idle_edges = 0;
    idle_open = 0;
  end

  // Passes
  // A gate with PASSES 1 must pass an edge in the passes of every burst, and one with PASSES 0 none
  // but those after a beat or a reset.
  always @(posedge u_gate_monitor.passing)
    passes_open = 1;

  always @(negedge u_gate_monitor.passing) begin
    if (u_gate_monitor.judging && passes_open) begin
      pass_stretches++;
      if (PASSES && pass_edges == 0)
        u_gate_monitor.fail($sformatf("clock gate %s did not toggle in the passes of burst %0d", name,
                                      pass_stretches));
      if (!PASSES && stray_edges != 0)
        u_gate_monitor.fail($sformatf("clock gate %s toggled %0d times in the passes of burst %0d more than %0d clk_sym cycles after a beat or a reset, first at %0.1f ns",
                                      name, stray_edges, pass_stretches, u_gate_monitor.CAPTURE_TAIL_EDGES,
                                      stray_first));
      pass_toggles += pass_edges;
    end
    pass_edges = 0;
    stray_edges = 0;
    passes_open = 0;
  end

  // Edge shortly before a start beat or a reset
  function automatic void answer_quiet(realtime judged);
    for (int i = latest.size() - 1; i >= 0; i--)
      if (latest[i] < judged) begin
        if (latest[i] >= judged - u_gate_monitor.quiet_ns)
          u_gate_monitor.gate_near(name, latest[i]);
        break;
      end
  endfunction

  always @(u_gate_monitor.start_judged)
    answer_quiet(u_gate_monitor.start_time);

  always @(u_gate_monitor.reset_judged)
    answer_quiet(u_gate_monitor.reset_time);

  // Opening after a start beat
  // The monitor names the start beat's clk_sym edge one look ahead, and this gate's clock may have
  // an edge at that same time, so edges are judged by their times and not by the order of events
  // within a time step. The gate must pass an edge at or after the start edge and before its clock's
  // edge OPEN_CYCLES + 1 after it.
  task automatic check_start(string ending);
    realtime start;
    bit      opened;
    start = u_gate_monitor.start_time;
    opened = 0;
    foreach (rises[i])
      if (rises[i] >= start && rises[i] < $realtime)
        opened = 1;
    starts_done = u_gate_monitor.starts;
    starts_judged++;
    edges_after = 0;
    if (!opened)
      u_gate_monitor.fail($sformatf("clock gate %s did not open within %0d cycles of its clock after the start beat at %0.1f ns%s",
                                    name, OPEN_CYCLES, start, ending));
  endtask

  always @(posedge clk) begin
    if (OPEN_CYCLES >= 0 && u_gate_monitor.judging
        && starts_done < u_gate_monitor.starts
        && $realtime > u_gate_monitor.start_time) begin
      edges_after++;
      if (edges_after > OPEN_CYCLES)
        check_start("");
    end
  end

  // End of the run
  initial begin
    @(u_gate_monitor.run_end);
    if (u_gate_monitor.judging) begin
      if (idle_open)
        close_idle("the end of the run");
      if (OPEN_CYCLES >= 0 && starts_done < u_gate_monitor.starts
          && $realtime > u_gate_monitor.start_time)
        check_start(", by the end of the run");
    end
    u_gate_monitor.gate_judged(gate, idle_windows, pass_stretches, starts_judged, pass_toggles,
                               PASSES ? 0 : tail_edges);
    u_gate_monitor.gate_lone_beats(gate, lone_edges, lone_latest);
  end

endmodule

bind rft_clock_gate rft_gate_check #(
  .OPEN_CYCLES  (OPEN_CYCLES),
  .CLOSE_CYCLES (CLOSE_CYCLES),
  .PASSES       (PASSES)
) u_gate_check (
  .clk       (clk),
  .gated_clk (gated_clk)
);
