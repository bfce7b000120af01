// Held word and toggle between the two synchronous clocks clk_sym and clk_dsp
//
// The source holds each word in a register and flips a toggle with it. The
// destination samples word, toggle and a live bit flop to flop on every edge,
// and a change of the sampled toggle is a new word one cycle later. The live
// bit falls on the same source edge as the toggle is cleared, so a source
// reset never looks like a word. A destination in reset just tracks the toggle.

module rft_handoff #(
    parameter int WIDTH = 8
) (
    input  logic             src_clk,
    input  logic             src_clear,
    input  logic             send,
    input  logic [WIDTH-1:0] src_word,

    input  logic             dst_clk,
    input  logic             dst_hold,
    output logic             valid,
    output logic [WIDTH-1:0] dst_word
);

  // Source side
  logic [WIDTH-1:0] held_word;
  logic             held_toggle;
  logic [1:0]       live_stage;

  always_ff @(posedge src_clk) begin
    if (send) begin
      held_word <= src_word;
    end
  end

  // Crossing launch flops take their reset on a clock edge only. The live bit
  // stays low for two source cycles so that the slower side sees it.
  always_ff @(posedge src_clk) begin
    if (src_clear) begin
      held_toggle <= 1'b0;
      live_stage  <= 2'b00;
    end else begin
      held_toggle <= held_toggle ^ send;
      live_stage  <= {live_stage[0], 1'b1};
    end
  end

  // Destination side
  logic sampled_toggle;
  logic sampled_live;
  logic previous_toggle;

  always_ff @(posedge dst_clk) begin
    dst_word        <= held_word;
    sampled_toggle  <= held_toggle;
    sampled_live    <= live_stage[1];
    previous_toggle <= sampled_toggle;
  end

  assign valid = !dst_hold && sampled_live && (sampled_toggle != previous_toggle);

endmodule
