// Beat crossing from the capture port to the window writer
//
// The crossing itself runs on the free clocks, clk_sym and clk_dsp, and the
// output stage on stage_clk, the clk_dsp of the burst gate.

module rft_rate_buffer (
    input  logic        clk_sym,
    input  logic        sym_clear,
    input  logic        send,
    input  logic        first,
    input  logic [87:0] data,

    input  logic        clk_dsp,
    input  logic        stage_clk,
    input  logic        rst_dsp_n,
    input  logic        dsp_hold,
    output logic        beat_valid,
    output logic        beat_first,
    output logic [87:0] beat_data,
    output logic        window_start
);

  logic        arrived;
  logic [88:0] arrived_word;

  rft_handoff #(
      .WIDTH(89)
  ) u_handoff_beat (
      .src_clk  (clk_sym),
      .src_clear(sym_clear),
      .send     (send),
      .src_word ({first, data}),
      .dst_clk  (clk_dsp),
      .dst_hold (dsp_hold),
      .valid    (arrived),
      .dst_word (arrived_word)
  );

  // Output stage
  always_ff @(posedge stage_clk or negedge rst_dsp_n) begin
    if (!rst_dsp_n) begin
      beat_valid <= 1'b0;
      beat_first <= 1'b0;
    end else begin
      beat_valid <= arrived;
      beat_first <= arrived && arrived_word[88];
    end
  end

  always_ff @(posedge stage_clk) begin
    beat_data <= arrived_word[87:0];
  end

  assign window_start = beat_first;

endmodule
