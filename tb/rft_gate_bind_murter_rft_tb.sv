// Clock gate check in murter_rft_tb, judged in the workload run

`timescale 1ns/1ps

bind murter_rft_tb rft_gate_monitor #(
  .JUDGED_RUN ("workload")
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
  .passes_on (1'b1)
);

bind murter_rft_tb rft_gate_link_murter_rft_tb u_gate_link ();

// End of the run into the monitor, and its failures into the bench
module rft_gate_link_murter_rft_tb;

  initial begin
    @(murter_rft_tb.run_end);
    -> murter_rft_tb.u_gate_monitor.run_end;
  end

  always @(murter_rft_tb.u_gate_monitor.failed)
    while (murter_rft_tb.u_gate_monitor.messages.size() > 0)
      murter_rft_tb.fail(murter_rft_tb.u_gate_monitor.next_message());

endmodule
