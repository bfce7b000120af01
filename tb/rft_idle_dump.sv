// Value dump of the first idle stretch between two bursts, for the idle power report

`timescale 1ns/1ps

module rft_idle_dump (
  input logic clk_sym,
  input logic cap_valid,
  input logic cap_start,
  input logic tap_req,
  input logic tap_we,
  input logic tap_ack
);

  logic    idle;
  logic    passing;
  string   file_name;
  realtime start_time;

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

  // Only the top level of the block is dumped, which in the flat netlist is every net, because
  // a dump of the cells' own ports as well is far too slow. The run ends with the stretch, since
  // $dumpoff would write every net as unknown and the power report would count that as activity.
  initial begin
    if ($value$plusargs("idle_vcd=%s", file_name)) begin
      @(posedge idle);
      start_time = $realtime;
      $dumpfile(file_name);
      $dumpvars(1, murter_rft_tb.dut);
      @(negedge idle);
      $dumpflush;
      $display("IDLE DUMP %s from %0.1f ns to %0.1f ns", file_name, start_time, $realtime);
      $finish;
    end
  end

endmodule

bind murter_rft_tb rft_idle_dump u_idle_dump (
  .clk_sym   (clk_sym),
  .cap_valid (cap_valid),
  .cap_start (cap_start),
  .tap_req   (tap_req),
  .tap_we    (tap_we),
  .tap_ack   (tap_ack)
);
