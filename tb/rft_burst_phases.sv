// Burst phases of murter_rft, as its capture bus and tap port show them

`timescale 1ns/1ps

module rft_burst_phases (
  input  logic clk_sym,
  input  logic cap_valid,
  input  logic cap_start,
  input  logic tap_req,
  input  logic tap_we,
  input  logic tap_ack,
  output logic idle,
  output logic passing
);

  localparam int BEATS = 1024;
  localparam int TRANSFERS = 448;

  real period_ns;
  bit  busy;
  int  beats;
  int  reads;
  int  writes;
  bit  done;
  bit  done_before;
  bit  idle_next;
  bit  passing_next;
  bit  start_beat;
  bit  ack_next;

  // Kept for the clock gate checks. ack_time is the later of the clk_sym edge
  // that takes the last write ack and the last edge that samples tap_ack high
  // after it, and idle_cycles counts the edges since (0 at the look after it).
  // start_time is the edge that samples the latest start beat, known one look
  // ahead of it.
  int      idle_cycles;
  realtime ack_time;
  int      starts;
  realtime start_time;
  realtime edge_time;
  realtime sym_period;

  // The ports are looked at a quarter clk_dsp period after every clk_sym edge.
  // No clock edge falls there, and the ports already hold what the block
  // samples on the next clk_sym edge, so a phase that a sampled value opens
  // starts at the following look, once that edge has passed.
  initial begin
    period_ns = 12.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    idle = 1'b0;
    passing = 1'b0;
    busy = 0;
    beats = 0;
    reads = 0;
    writes = 0;
    done_before = 0;
    idle_next = 0;
    passing_next = 0;
    ack_next = 0;
    idle_cycles = 0;
    ack_time = 0;
    starts = 0;
    start_time = 0;
    edge_time = 0;
    sym_period = 0;

    forever begin
      @(posedge clk_sym);
      sym_period = $realtime - edge_time;
      edge_time = $realtime;
      #(period_ns / 4.0);

      start_beat = !busy && cap_valid === 1'b1 && cap_start === 1'b1;
      if (idle === 1'b1 && !start_beat)
        idle_cycles++;
      if (idle_next)
        idle = 1'b1;
      if (ack_next) begin
        idle_cycles = 0;
        ack_time = edge_time;
      end
      if (passing_next)
        passing = 1'b1;
      idle_next = 0;
      passing_next = 0;

      // Window start, sampled on the next clk_sym edge
      if (start_beat) begin
        idle = 1'b0;
        busy = 1;
        beats = 0;
        reads = 0;
        writes = 0;
        starts++;
        start_time = edge_time + sym_period;
      end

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
        if (!passing && writes == 0 && beats == BEATS && reads == TRANSFERS)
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

endmodule
