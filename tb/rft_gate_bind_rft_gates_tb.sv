// Clock gate check in rft_gates_tb, judged in every run

`timescale 1ns/1ps

// Every window of these runs starts after at least 2 us with no burst, so each must find the gates
// closed. A burst without passes has no pass stretch to judge.
bind rft_gates_tb rft_gate_monitor #(
  .PHASES_RUN     ("phases"),
  .RESETS_RUN     ("short_resets"),
  .LONE_BEATS_RUN ("lone_beats"),
  .CLOSED_STARTS  (1'b1)
) u_gate_monitor (
  .clk_sym   (clk_sym),
  .clk_dsp   (clk_dsp),
  .rst_sym_n (rst_sym_n),
  .rst_dsp_n (rst_dsp_n),
  .cap_valid (cap_valid),
  .cap_start (cap_start),
  .tap_req   (tap_req),
  .tap_we    (tap_we),
  .tap_ack   (tap_ack),
  .passes_on (pass_count != 4'd0)
);

bind rft_gates_tb rft_gate_link_rft_gates_tb u_gate_link ();

// End of the run into the monitor, and its failures into the bench
module rft_gate_link_rft_gates_tb;

  initial begin
    @(rft_gates_tb.run_end);
    -> rft_gates_tb.u_gate_monitor.run_end;
  end

  always @(rft_gates_tb.u_gate_monitor.failed)
    while (rft_gates_tb.u_gate_monitor.messages.size() > 0)
      rft_gates_tb.fail(rft_gates_tb.u_gate_monitor.next_message());

endmodule
