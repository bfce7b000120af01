// Scan capture of the stitched netlist: every clock gate seen closed and open by one capture edge

`timescale 1ns/1ps

module scan_capture_tb;

  import scan_capture_map::*;

  localparam real PERIOD_NS = 40.0;
  localparam real HIGH_NS = 20.0;
  localparam real INPUT_NS = 12.0;
  localparam real STROBE_NS = 24.0;
  localparam int REPORTED = 5;

  logic        scan_clk = 1'b0;
  logic        scan_en = 1'b1;
  logic        scan_mode = 1'b1;
  logic        resets_n = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic        tap_req;
  logic        tap_we;
  logic [8:0]  tap_addr;
  logic [15:0] tap_wdata;
  logic [1:0]  ring_out_ctrl;
  logic        ring_out_data;

  // Every functional input is held low and the functional clocks stopped, as the tables assume.
  murter_rft dut (
    .clk_dsp       (1'b0),
    .clk_sym       (1'b0),
    .clk_ring      (1'b0),
    .scan_clk      (scan_clk),
    .rst_sym_n     (resets_n),
    .rst_dsp_n     (resets_n),
    .rst_ring_n    (resets_n),
    .cap_valid     (1'b0),
    .cap_start     (1'b0),
    .cap_err       (64'd0),
    .cap_tx        (24'd0),
    .tap_req       (tap_req),
    .tap_we        (tap_we),
    .tap_addr      (tap_addr),
    .tap_wdata     (tap_wdata),
    .tap_ack       (1'b0),
    .tap_rdata     (16'd0),
    .ring_in_ctrl  (2'b00),
    .ring_in_data  (1'b0),
    .ring_out_ctrl (ring_out_ctrl),
    .ring_out_data (ring_out_data),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  logic [FLOPS-1:0] loaded;
  logic [FLOPS-1:0] next_state;
  logic [GATES-1:0] gate_enable;
  logic [GATES-1:0] gate_clock;
  logic [GATES-1:0] gate_out;

  scan_capture_probes probes (
    .loaded      (loaded),
    .next_state  (next_state),
    .gate_enable (gate_enable),
    .gate_clock  (gate_clock),
    .gate_out    (gate_out)
  );

  // Clock edges at each gate while scan_en is low
  int clock_edges [GATES];
  int out_edges [GATES];

  for (genvar gate = 0; gate < GATES; gate++) begin : edges
    always @(posedge gate_clock[gate]) begin
      if (scan_en === 1'b0 && gate_clock[gate] === 1'b1) begin
        clock_edges[gate]++;
      end
    end
    always @(posedge gate_out[gate]) begin
      if (scan_en === 1'b0 && gate_out[gate] === 1'b1) begin
        out_edges[gate]++;
      end
    end
  end

  // Pattern being loaded, and the record of the one under capture
  bit               load_bits [FLOPS];
  bit               held_bits [FLOPS];
  logic [FLOPS-1:0] sampled_loaded;
  logic [FLOPS-1:0] sampled_next;
  logic [GATES-1:0] sampled_enable;
  int               sampled_clock_edges [GATES];
  int               sampled_out_edges [GATES];
  logic             unloaded [FLOPS];
  int               max_length;

  // Results, with index GATES for the flops that no gate clocks
  int seen_closed [GATES];
  int seen_open [GATES];
  int held [GATES + 1];
  int captured [GATES + 1];
  int held_differing [GATES + 1];
  int captured_differing [GATES + 1];
  int unknown_data [GATES + 1];
  int unknown_gate [GATES + 1];
  int wrong [GATES + 1];
  int edges_checked [GATES];
  int edges_wrong [GATES];
  bit unknown_flops [FLOPS];
  int map_errors = 0;

  function automatic void build_pattern(int pattern);
    for (int flop = 0; flop < FLOPS; flop++) begin
      load_bits[flop] = $urandom_range(1);
    end
    for (int care = 0; care < CARES; care++) begin
      if (CARE_PATTERN[care] == pattern) begin
        load_bits[CARE_FLOP[care]] = CARE_VALUE[care];
      end
    end
  endfunction

  // The bit entered before shift edge number shift ends at position max_length - shift from scan_in.
  function automatic logic [7:0] shift_bits(int shift);
    logic [7:0] bits;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int position = max_length - shift;
      bits[chain] = position < CHAIN_LENGTH[chain] ? load_bits[CHAIN_START[chain] + position] : $urandom_range(1);
    end
    return bits;
  endfunction

  // After the capture edge scan_out shows each chain's last flop, and each later edge the one before it.
  function automatic void record_unload(int shift, logic [7:0] strobed);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int position = CHAIN_LENGTH[chain] - 1 - shift;
      if (position >= 0) begin
        unloaded[CHAIN_START[chain] + position] = strobed[chain];
      end
    end
  endfunction

  // One scan_clk cycle from its rising edge. The inputs for the next edge change 12 ns after it
  // (the tester's 8 to 16 ns), and scan_out is strobed 16 ns before the next edge.
  task automatic cycle(input logic enable_next, input logic [7:0] data_next, output logic [7:0] strobed);
    scan_clk = 1'b1;
    #(INPUT_NS);
    scan_en = enable_next;
    scan_in = data_next;
    #(HIGH_NS - INPUT_NS);
    scan_clk = 1'b0;
    #(STROBE_NS - HIGH_NS);
    strobed = scan_out;
    #(PERIOD_NS - STROBE_NS);
  endtask

  // Gate states at the capture edge: 1 when the gate and all above it were enabled, 0 when one was
  // not, X when an enable on the way was unknown
  function automatic logic path_open(int gate);
    logic state = 1'b1;
    for (int above = gate; above >= 0; above = GATE_PARENT[above]) begin
      if (sampled_enable[above] === 1'b0) begin
        return 1'b0;
      end
      if (sampled_enable[above] !== 1'b1) begin
        state = 1'bx;
      end
    end
    return state;
  endfunction

  function automatic bit above_open(int gate);
    return GATE_PARENT[gate] < 0 || path_open(GATE_PARENT[gate]) === 1'b1;
  endfunction

  function automatic void judge(int pattern);
    int differing [GATES + 1];
    int reported = 0;

    for (int flop = 0; flop < FLOPS; flop++) begin
      int gate = FLOP_GATE[flop];
      int slot = gate < 0 ? GATES : gate;
      logic open = gate < 0 ? 1'b1 : path_open(gate);
      logic expected;

      if (sampled_loaded[flop] !== held_bits[flop]) begin
        map_errors++;
        if (map_errors <= REPORTED) begin
          $error("pattern %0d: %s held %b before capture, loaded %b", pattern, flop_name(flop),
                 sampled_loaded[flop], held_bits[flop]);
        end
      end
      if (open === 1'bx) begin
        unknown_gate[slot]++;
        continue;
      end
      if (open && sampled_next[flop] === 1'bx) begin
        unknown_data[slot]++;
        unknown_flops[flop] = 1'b1;
        continue;
      end
      expected = open ? sampled_next[flop] : held_bits[flop];
      if (sampled_next[flop] !== 1'bx && sampled_next[flop] !== held_bits[flop]) begin
        differing[slot]++;
        if (open) begin
          captured_differing[slot]++;
        end else begin
          held_differing[slot]++;
        end
      end
      if (open) begin
        captured[slot]++;
      end else begin
        held[slot]++;
      end

      if (unloaded[flop] !== expected) begin
        // A wrong hold is charged to every closed gate on the way, since each of them passed the
        // edge, and a missed capture to the flop's own gate.
        if (open) begin
          wrong[slot]++;
        end else begin
          for (int above = gate; above >= 0; above = GATE_PARENT[above]) begin
            if (sampled_enable[above] === 1'b0) begin
              wrong[above]++;
            end
          end
        end
        if (reported < REPORTED) begin
          reported++;
          $error("pattern %0d: %s (gate %s, %s) unloaded %b, expected %b (loaded %b, next state %b)", pattern,
                 flop_name(flop), gate_name(gate), open ? "open" : "closed", unloaded[flop], expected,
                 held_bits[flop], sampled_next[flop]);
        end
      end
    end

    // GCLK against CLK and GATE at each gate, and the states seen
    for (int gate = 0; gate < GATES; gate++) begin
      bit observed;
      if (sampled_enable[gate] !== 1'b0 && sampled_enable[gate] !== 1'b1) begin
        continue;
      end
      edges_checked[gate]++;
      if (sampled_out_edges[gate] != (sampled_enable[gate] ? sampled_clock_edges[gate] : 0)) begin
        edges_wrong[gate]++;
        $error("pattern %0d: %s passed %0d of %0d edges with GATE %b", pattern, gate_name(gate),
               sampled_out_edges[gate], sampled_clock_edges[gate], sampled_enable[gate]);
      end
      observed = GATE_FLOPS[gate] > 0 ? differing[gate] > 0 : sampled_clock_edges[gate] > 0;
      if (above_open(gate) && observed) begin
        if (sampled_enable[gate]) begin
          seen_open[gate]++;
        end else begin
          seen_closed[gate]++;
        end
      end
      $display("pattern %0d: %s GATE %b, %0d of %0d edges passed, %0d flops differing", pattern,
               gate_name(gate), sampled_enable[gate], sampled_out_edges[gate], sampled_clock_edges[gate],
               differing[gate]);
    end
  endfunction

  function automatic string gate_verdict(int gate);
    if (wrong[gate] > 0 || edges_wrong[gate] > 0) begin
      return "FAIL";
    end
    if (seen_closed[gate] == 0 || seen_open[gate] == 0) begin
      return "FAIL (not seen in both states)";
    end
    return "PASS";
  endfunction

  // Totals
  int failed_gates = 0;
  int compared = 0;
  int held_total = 0;
  int captured_total = 0;
  int unknown_total = 0;
  int unknown_flop_count = 0;
  int ungated = 0;

  initial begin
    logic [7:0] strobed;

    max_length = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      max_length = CHAIN_LENGTH[chain] > max_length ? CHAIN_LENGTH[chain] : max_length;
    end
    for (int flop = 0; flop < FLOPS; flop++) begin
      ungated += FLOP_GATE[flop] < 0;
    end

    // The resets reach the registers directly in scan mode and clear those in no chain.
    #10.0;
    resets_n = 1'b1;
    build_pattern(0);
    scan_in = shift_bits(1);
    #(2 * PERIOD_NS - 10.0);

    for (int pattern = 0; pattern <= PATTERNS; pattern++) begin
      // Load this pattern and unload the one before
      for (int shift = 1; shift <= max_length; shift++) begin
        if (pattern == PATTERNS) begin
          cycle(1'b1, 8'h00, strobed);
        end else if (shift < max_length) begin
          cycle(1'b1, shift_bits(shift + 1), strobed);
        end else begin
          cycle(1'b0, 8'h00, strobed);
        end
        if (pattern > 0) begin
          record_unload(shift, strobed);
        end
      end
      if (pattern > 0) begin
        judge(pattern - 1);
      end
      if (pattern == PATTERNS) begin
        break;
      end

      // Capture, sampled before the edge
      held_bits = load_bits;
      sampled_loaded = loaded;
      sampled_next = next_state;
      sampled_enable = gate_enable;
      for (int gate = 0; gate < GATES; gate++) begin
        clock_edges[gate] = 0;
        out_edges[gate] = 0;
      end
      if (pattern + 1 < PATTERNS) begin
        build_pattern(pattern + 1);
      end
      cycle(1'b1, pattern + 1 < PATTERNS ? shift_bits(1) : 8'h00, strobed);
      record_unload(0, strobed);
      sampled_clock_edges = clock_edges;
      sampled_out_edges = out_edges;
    end

    // Verdicts
    for (int gate = 0; gate < GATES; gate++) begin
      string verdict;
      verdict = gate_verdict(gate);
      if (verdict != "PASS") begin
        failed_gates++;
      end
      if (GATE_FLOPS[gate] > 0) begin
        $display("gate %s: %0d flops, enable 0 seen in %0d and 1 in %0d patterns, %0d held and %0d captured compared (%0d and %0d differing from the load), %0d with X on D, %0d wrong bits, GCLK right in %0d of %0d patterns: %s",
                 gate_name(gate), GATE_FLOPS[gate], seen_closed[gate], seen_open[gate], held[gate],
                 captured[gate], held_differing[gate], captured_differing[gate], unknown_data[gate],
                 wrong[gate], edges_checked[gate] - edges_wrong[gate], edges_checked[gate], verdict);
      end else begin
        $display("gate %s: clocks %0d macro and no flop, so a tester cannot observe it (the macro is deselected in scan_mode); enable 0 seen in %0d and 1 in %0d patterns, GCLK right in %0d of %0d patterns: %s",
                 gate_name(gate), GATE_MACROS[gate], seen_closed[gate], seen_open[gate],
                 edges_checked[gate] - edges_wrong[gate], edges_checked[gate], verdict);
      end
    end
    $display("gate (none): %0d flops that no gate clocks, %0d captured compared, %0d with X on D, %0d wrong bits: %s",
             ungated, captured[GATES], unknown_data[GATES], wrong[GATES],
             wrong[GATES] == 0 && captured[GATES] > 0 ? "PASS" : "FAIL");
    if (wrong[GATES] > 0 || captured[GATES] == 0) begin
      failed_gates++;
    end

    for (int slot = 0; slot < GATES; slot++) begin
      held_total += held[slot];
      captured_total += captured[slot];
      unknown_total += unknown_data[slot] + unknown_gate[slot];
    end
    compared = held_total + captured_total;
    foreach (unknown_flops[flop]) begin
      if (unknown_flops[flop]) begin
        unknown_flop_count++;
        if (unknown_flop_count <= REPORTED) begin
          $display("X on D: %s (gate %s)", flop_name(flop), gate_name(FLOP_GATE[flop]));
        end
      end
    end
    if (map_errors > 0) begin
      $display("map: %0d flops did not hold their loaded bit before capture", map_errors);
    end
    if (failed_gates == 0 && map_errors == 0 && compared > 0) begin
      $display("CAPTURE PASS %0d gates, %0d gated flop bits compared in %0d patterns (%0d held, %0d captured), %0d skipped with X on D or gate (%0d flops), %0d ungated bits compared",
               GATES, compared, PATTERNS, held_total, captured_total, unknown_total, unknown_flop_count,
               captured[GATES]);
    end else begin
      $display("CAPTURE FAIL %0d of %0d gates failed, %0d gated flop bits compared in %0d patterns, %0d map errors",
               failed_gates, GATES, compared, PATTERNS, map_errors);
    end
    $finish;
  end

endmodule
