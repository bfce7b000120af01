// Capture unit against a copy of it on the free clk_sym

`timescale 1ns/1ps

// The copy takes every input of u_capture, and its outputs and every register but the port's start,
// err and tx copies must match the gated unit's at every falling edge of sym_clock. The registers are
// read by hierarchical name in both units. It reports through u_gate_monitor, which the bench's bind
// file places in the bench top.
module rft_capture_shadow (
  input logic        sym_clock,
  input logic        scan_mode,
  input logic        rst_n,
  input logic        sym_running,
  input logic        dsp_running,
  input logic        cap_valid,
  input logic        cap_start,
  input logic [63:0] cap_err,
  input logic [23:0] cap_tx,
  input logic        burst_busy,
  input logic        burst_end,
  input logic        beat_send,
  input logic        beat_first,
  input logic [87:0] beat_data,
  input logic        window_open,
  input logic        window_lost,
  input logic [7:0]  window_count,
  input logic [7:0]  lost_count,
  input logic [7:0]  burst_count,
  input logic [31:0] tag_index,
  input logic        tag_lost,
  input logic        tag_toggle,
  input logic        tag_live,
  input logic        active,
  input logic        gated_clock
);

  localparam int REPORTED = 5;
  localparam int REGISTERS = 18;

  // Reference copy
  logic        reference_beat_send;
  logic        reference_beat_first;
  logic [87:0] reference_beat_data;
  logic        reference_window_open;
  logic        reference_window_lost;
  logic [7:0]  reference_window_count;
  logic [7:0]  reference_lost_count;
  logic [7:0]  reference_burst_count;
  logic [31:0] reference_tag_index;
  logic        reference_tag_lost;
  logic        reference_tag_toggle;
  logic        reference_tag_live;
  logic        reference_active;

  rft_capture u_reference (
    .clk          (sym_clock),
    .rst_n        (rst_n),
    .sym_running  (sym_running),
    .dsp_running  (dsp_running),
    .cap_valid    (cap_valid),
    .cap_start    (cap_start),
    .cap_err      (cap_err),
    .cap_tx       (cap_tx),
    .burst_busy   (burst_busy),
    .burst_end    (burst_end),
    .beat_send    (reference_beat_send),
    .beat_first   (reference_beat_first),
    .beat_data    (reference_beat_data),
    .window_open  (reference_window_open),
    .window_lost  (reference_window_lost),
    .window_count (reference_window_count),
    .lost_count   (reference_lost_count),
    .burst_count  (reference_burst_count),
    .tag_index    (reference_tag_index),
    .tag_lost     (reference_tag_lost),
    .tag_toggle   (reference_tag_toggle),
    .tag_live     (reference_tag_live),
    .active       (reference_active)
  );

  // Comparison
  bit      released;
  bit      gated_rise;
  bit      tag_sent;
  logic    toggle_before;
  longint  compared;
  longint  gated_edges;
  int      mismatches;
  realtime first_time;
  bit      registers_seen [string];
  bit      reported [string];

  // Registers without a reset, written since the last reset
  bit gated_clocked;
  bit reference_clocked;
  bit gated_opened;
  bit reference_opened;
  bit gated_tagged;
  bit reference_tagged;

  initial begin
    released = 0;
    gated_rise = 0;
    tag_sent = 0;
    toggle_before = 1'b0;
    compared = 0;
    gated_edges = 0;
    mismatches = 0;
    first_time = 0;
    clear_written();
  end

  function automatic void clear_written();
    gated_clocked = 0;
    reference_clocked = 0;
    gated_opened = 0;
    reference_opened = 0;
    gated_tagged = 0;
    reference_tagged = 0;
  endfunction

  function automatic void compare(string signal, logic [87:0] gated, logic [87:0] reference);
    if (gated !== reference) begin
      mismatches++;
      if (mismatches == 1)
        first_time = $realtime;
      // Name every signal that differs, because a register often differs well ahead of the output
      // that a broken gate finally reaches
      if (mismatches <= REPORTED || !reported.exists(signal))
        u_gate_monitor.fail($sformatf("capture shadow: %s is %0h on the gated clock and %0h on the free clock at %0.1f ns",
                                      signal, gated, reference, $realtime));
      reported[signal] = 1;
    end
  endfunction

  function automatic void compare_register(string name, logic [87:0] gated, logic [87:0] reference);
    registers_seen[name] = 1;
    compare(name, gated, reference);
  endfunction

  always @(posedge rst_n)
    released = 1;

  // tag_index and tag_lost have no reset, so they count from the copy's first launch after one
  always @(negedge rst_n) begin
    tag_sent = 0;
    toggle_before = 1'b0;
    clear_written();
  end

  // valid_q is written on every edge of its copy. beat_count and start_index are first written on
  // the edge that opens a window, which raises window_open, and tag_latest on a tag event, which
  // raises tag_pending. Each is compared once both copies have written it since the last reset.
  always @(posedge gated_clock) begin
    gated_rise = 1;
    if (rst_n === 1'b1)
      gated_clocked = 1;
  end

  always @(posedge sym_clock)
    if (rst_n === 1'b1)
      reference_clocked = 1;

  always @(negedge sym_clock) begin
    if (rst_n !== 1'b1) begin
      tag_sent = 0;
      toggle_before = 1'b0;
      clear_written();
    end else begin
      if (reference_tag_toggle !== toggle_before) begin
        tag_sent = 1;
        toggle_before = reference_tag_toggle;
      end
      if (u_capture.window_open === 1'b1)
        gated_opened = 1;
      if (u_reference.window_open === 1'b1)
        reference_opened = 1;
      if (u_capture.tag_pending === 1'b1)
        gated_tagged = 1;
      if (u_reference.tag_pending === 1'b1)
        reference_tagged = 1;
    end

    if (scan_mode === 1'b0 && released) begin
      compared++;
      if (gated_rise)
        gated_edges++;

      // Outputs
      compare("beat_send", beat_send, reference_beat_send);
      compare("beat_first", beat_first, reference_beat_first);
      compare_register("window_open", window_open, reference_window_open);
      compare("window_lost", window_lost, reference_window_lost);
      compare_register("window_count", window_count, reference_window_count);
      compare_register("lost_count", lost_count, reference_lost_count);
      compare_register("burst_count", burst_count, reference_burst_count);
      compare_register("tag_toggle", tag_toggle, reference_tag_toggle);
      compare_register("tag_live", tag_live, reference_tag_live);
      compare("active", active, reference_active);
      if (reference_beat_send === 1'b1 || beat_send === 1'b1)
        compare("beat_data", beat_data, reference_beat_data);
      if (tag_sent) begin
        compare_register("tag_index", tag_index, reference_tag_index);
        compare_register("tag_lost", tag_lost, reference_tag_lost);
      end

      // Internal registers
      if (gated_clocked && reference_clocked)
        compare_register("valid_q", u_capture.valid_q, u_reference.valid_q);
      compare_register("beat_index", u_capture.beat_index, u_reference.beat_index);
      compare_register("settle_count", u_capture.settle_count, u_reference.settle_count);
      compare_register("window_active", u_capture.window_active, u_reference.window_active);
      if (gated_opened && reference_opened) begin
        compare_register("beat_count", u_capture.beat_count, u_reference.beat_count);
        compare_register("start_index", u_capture.start_index, u_reference.start_index);
      end
      compare_register("lost_carry", u_capture.lost_carry, u_reference.lost_carry);
      if (gated_tagged && reference_tagged)
        compare_register("tag_latest", u_capture.tag_latest, u_reference.tag_latest);
      compare_register("tag_pending", u_capture.tag_pending, u_reference.tag_pending);
      compare_register("tag_quiet", u_capture.tag_quiet, u_reference.tag_quiet);
    end
    gated_rise = 0;
  end

  // Summary after the monitor's, before the verdict
  initial begin
    @(u_gate_monitor.run_end);
    repeat (2) @(negedge sym_clock);
    $display("CAPTURE SHADOW %0d clk_sym edges compared, %0d of them clocked the gated unit, %0d of %0d registers compared, %0d mismatches%s",
             compared, gated_edges, registers_seen.size(), REGISTERS, mismatches,
             mismatches > 0 ? $sformatf(", the first at %0.1f ns", first_time) : "");
    if (compared == 0)
      u_gate_monitor.fail("capture shadow compared no clk_sym edges");
  end

endmodule

bind murter_rft rft_capture_shadow u_capture_shadow (
  .sym_clock    (sym_clock),
  .scan_mode    (scan_mode),
  .rst_n        (u_capture.rst_n),
  .sym_running  (u_capture.sym_running),
  .dsp_running  (u_capture.dsp_running),
  .cap_valid    (u_capture.cap_valid),
  .cap_start    (u_capture.cap_start),
  .cap_err      (u_capture.cap_err),
  .cap_tx       (u_capture.cap_tx),
  .burst_busy   (u_capture.burst_busy),
  .burst_end    (u_capture.burst_end),
  .beat_send    (u_capture.beat_send),
  .beat_first   (u_capture.beat_first),
  .beat_data    (u_capture.beat_data),
  .window_open  (u_capture.window_open),
  .window_lost  (u_capture.window_lost),
  .window_count (u_capture.window_count),
  .lost_count   (u_capture.lost_count),
  .burst_count  (u_capture.burst_count),
  .tag_index    (u_capture.tag_index),
  .tag_lost     (u_capture.tag_lost),
  .tag_toggle   (u_capture.tag_toggle),
  .tag_live     (u_capture.tag_live),
  .active       (u_capture.active),
  .gated_clock  (u_capture.clk)
);
