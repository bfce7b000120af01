// Clock gates of the engine groups and SRAM wrappers in the workload run

`timescale 1ns/1ps

module rft_gate_monitor (
  input logic clk_sym,
  input logic cap_valid,
  input logic cap_start,
  input logic tap_req,
  input logic tap_we,
  input logic tap_ack
);

  localparam int GROUPS = 8;
  localparam int SRAMS = 7;
  localparam int GATES = GROUPS + SRAMS;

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

  // Gated clocks
  logic [GATES-1:0] gated_clk;
  string            names [GATES];

  for (genvar group = 0; group < GROUPS; group++) begin : engine_gate
    assign gated_clk[group] = murter_rft_tb.dut.u_engine.lane_group[group].u_group_gate.gated_clk;
    initial names[group] = $sformatf("u_engine.lane_group[%0d].u_group_gate", group);
  end

  assign gated_clk[GROUPS + 0] = murter_rft_tb.dut.u_err_sram0.u_clock_gate.gated_clk;
  assign gated_clk[GROUPS + 1] = murter_rft_tb.dut.u_err_sram1.u_clock_gate.gated_clk;
  assign gated_clk[GROUPS + 2] = murter_rft_tb.dut.u_err_sram2.u_clock_gate.gated_clk;
  assign gated_clk[GROUPS + 3] = murter_rft_tb.dut.u_err_sram3.u_clock_gate.gated_clk;
  assign gated_clk[GROUPS + 4] = murter_rft_tb.dut.u_tx_sram0.u_clock_gate.gated_clk;
  assign gated_clk[GROUPS + 5] = murter_rft_tb.dut.u_tx_sram1.u_clock_gate.gated_clk;
  assign gated_clk[GROUPS + 6] = murter_rft_tb.dut.u_tap_sram.u_clock_gate.gated_clk;

  initial begin
    names[GROUPS + 0] = "u_err_sram0.u_clock_gate";
    names[GROUPS + 1] = "u_err_sram1.u_clock_gate";
    names[GROUPS + 2] = "u_err_sram2.u_clock_gate";
    names[GROUPS + 3] = "u_err_sram3.u_clock_gate";
    names[GROUPS + 4] = "u_tx_sram0.u_clock_gate";
    names[GROUPS + 5] = "u_tx_sram1.u_clock_gate";
    names[GROUPS + 6] = "u_tap_sram.u_clock_gate";
  end

  // Rising edges in the open idle window and pass stretch
  int unsigned idle_edges [GATES];
  int unsigned pass_edges [GATES];
  bit          judging;
  bit          idle_open;
  bit          passes_open;
  int          idle_windows;
  int          pass_stretches;
  longint      pass_toggles;

  for (genvar gate = 0; gate < GATES; gate++) begin : edges
    always @(posedge gated_clk[gate]) begin
      if (idle === 1'b1)
        idle_edges[gate]++;
      if (passing === 1'b1)
        pass_edges[gate]++;
    end
  end

  task automatic close_idle(string ending);
    idle_windows++;
    for (int gate = 0; gate < GATES; gate++) begin
      if (idle_edges[gate] != 0)
        murter_rft_tb.fail($sformatf("clock gate %s toggled %0d times between the end of a writeback and %s",
                                     names[gate], idle_edges[gate], ending));
      idle_edges[gate] = 0;
    end
  endtask

  initial begin
    string test;
    test = "workload";
    void'($value$plusargs("test=%s", test));
    judging = test == "workload";
    idle_windows = 0;
    pass_stretches = 0;
    pass_toggles = 0;
    for (int gate = 0; gate < GATES; gate++) begin
      idle_edges[gate] = 0;
      pass_edges[gate] = 0;
    end
  end

  // A four-state run starts both phases at X, and that first fall to 0 closes nothing
  always @(posedge idle)
    idle_open = 1;

  always @(posedge passing)
    passes_open = 1;

  always @(negedge idle) begin
    if (judging && idle_open)
      close_idle("the next window");
    idle_open = 0;
  end

  always @(negedge passing) begin
    if (judging && passes_open) begin
      pass_stretches++;
      for (int gate = 0; gate < GATES; gate++) begin
        if (pass_edges[gate] == 0)
          murter_rft_tb.fail($sformatf("clock gate %s did not toggle in the passes of burst %0d",
                                       names[gate], pass_stretches));
        pass_toggles += pass_edges[gate];
      end
    end
    for (int gate = 0; gate < GATES; gate++)
      pass_edges[gate] = 0;
    passes_open = 0;
  end

  // Summary before the verdict
  initial begin
    @(murter_rft_tb.run_end);
    if (judging) begin
      if (murter_rft_tb.dut.u_engine.GROUPS != GROUPS)
        murter_rft_tb.fail($sformatf("the engine has %0d lane groups, the clock gate check watches %0d",
                                     murter_rft_tb.dut.u_engine.GROUPS, GROUPS));
      if (idle_open)
        close_idle("the end of the run");
      if (idle_windows == 0 || pass_stretches == 0)
        murter_rft_tb.fail($sformatf("clock gate check saw %0d idle windows and %0d pass stretches",
                                     idle_windows, pass_stretches));
      $display("CLOCK GATES %0d gates checked, %0d idle windows checked, %0d rising edges seen in passes",
               GATES, idle_windows, pass_toggles);
    end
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
