// Register ring master and monitor of the segment outputs

`timescale 1ns/1ps

module rft_ring_master (
  input  logic       clk_ring,
  input  logic       rst_ring_n,
  output logic [1:0] ring_in_ctrl,
  output logic       ring_in_data,
  input  logic [1:0] ring_out_ctrl,
  input  logic       ring_out_data
);

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] CAPTURE = 2'b01;
  localparam logic [1:0] SHIFT = 2'b10;
  localparam logic [1:0] UPDATE = 2'b11;
  localparam real DRIVE_NS = 1.0;
  localparam real SAMPLE_NS = 2.0;

  int         errors;
  bit         checking;
  int         since_fall;
  int         since_rise;
  bit         resumed;
  realtime    edge_time;
  realtime    capture_time;
  bit         shifted_out [$];

  task automatic fail(string what);
    errors++;
    $display("ERROR %0t ring: %s", $realtime, what);
  endtask

  // One command, in force at the next clk_ring edge
  task automatic command(logic [1:0] ctrl, logic data);
    @(posedge clk_ring);
    #(DRIVE_NS);
    ring_in_ctrl = ctrl;
    ring_in_data = data;
  endtask

  // A command in force at the very next clk_ring edge
  task automatic drive(logic [1:0] ctrl, logic data);
    ring_in_ctrl = ctrl;
    ring_in_data = data;
  endtask

  task automatic idle(int cycles);
    repeat (cycles) command(IDLE, 1'b0);
  endtask

  // 72 shifts, LSB first in and out
  task automatic shift(input logic [71:0] data_in, output logic [71:0] data_out);
    shifted_out.delete();
    for (int i = 0; i < 72; i++)
      command(SHIFT, data_in[i]);
    idle(2);
    if (shifted_out.size() != 72)
      fail($sformatf("%0d bits left the segment on 72 shifts", shifted_out.size()));
    data_out = '0;
    for (int i = 0; i < 72 && i < shifted_out.size(); i++)
      data_out[i] = shifted_out[i];
  endtask

  task automatic read(output logic [71:0] value);
    logic [71:0] unused;
    command(CAPTURE, 1'b0);
    shift(72'h0, value);
  endtask

  task automatic update();
    command(UPDATE, 1'b0);
    idle(1);
  endtask

  // Load step_shift, pass_count and next_step_shift, keeping the read-only bits at 0
  task automatic configure(logic [3:0] step_shift, logic [3:0] pass_count, logic [3:0] next_step_shift = 4'd0);
    logic [71:0] unused;
    shift({next_step_shift, 60'h0, pass_count, step_shift}, unused);
    update();
  endtask

  // Shift in a whole segment value and update
  task automatic load(logic [71:0] value);
    logic [71:0] unused;
    shift(value, unused);
    update();
  endtask

  // Outputs follow the inputs by one edge, sampled just after each edge.
  // After a reset held for three edges or more, commands of release cycles 1
  // and 2 must not pass and those of cycles 3 to 6 may pass or not.
  initial begin
    logic [1:0] ctrl_in;
    logic [1:0] ctrl_out;
    logic       data_out;
    bit         long_reset;

    ring_in_ctrl = IDLE;
    ring_in_data = 1'b0;
    errors = 0;
    checking = 0;
    since_fall = 0;
    since_rise = 0;
    resumed = 0;
    edge_time = 0;
    capture_time = 0;

    forever begin
      @(posedge clk_ring);
      edge_time = $realtime;
      ctrl_in = ring_in_ctrl;
      if (!rst_ring_n) begin
        if (since_rise > 0)
          since_fall = 0;
        since_fall++;
        since_rise = 0;
        resumed = 0;
      end else begin
        since_rise++;
      end
      long_reset = since_fall >= 3;

      #(SAMPLE_NS);
      ctrl_out = ring_out_ctrl;
      data_out = ring_out_data;
      if (checking) begin
        if (^ctrl_out === 1'bx || data_out === 1'bx)
          fail($sformatf("ring outputs unknown (%b, %b)", ctrl_out, data_out));
        if (!rst_ring_n) begin
          if (since_fall >= 3 && (ctrl_out !== IDLE || data_out !== 1'b0))
            fail($sformatf("ring outputs %b and %b on edge %0d of the reset, expected idle and 0",
                           ctrl_out, data_out, since_fall));
        end else if (since_rise <= 2) begin
          if (long_reset && ctrl_out !== IDLE)
            fail($sformatf("command %b of release cycle %0d passed on", ctrl_in, since_rise));
        end else if (since_rise <= 6) begin
          if (long_reset && ctrl_out !== IDLE && ctrl_out !== ctrl_in)
            fail($sformatf("ring_out_ctrl %b in release cycle %0d, ring_in_ctrl was %b",
                           ctrl_out, since_rise, ctrl_in));
          if (long_reset && resumed && ctrl_out !== ctrl_in)
            fail($sformatf("command %b of release cycle %0d dropped after commands resumed",
                           ctrl_in, since_rise));
          if (ctrl_in != IDLE && ctrl_out === ctrl_in)
            resumed = 1;
        end else if (ctrl_out !== ctrl_in) begin
          fail($sformatf("ring_out_ctrl %b, ring_in_ctrl was %b", ctrl_out, ctrl_in));
        end
      end

      if (ctrl_in == SHIFT)
        shifted_out.push_back(data_out);
      if (ctrl_in == CAPTURE)
        capture_time = edge_time;
    end
  end

  // Outputs move only with a clk_ring edge. Any other change is seen 1 ps
  // later, when the edge of its own time step would have been recorded.
  initial begin
    realtime changed;
    forever begin
      @(ring_out_ctrl or ring_out_data);
      changed = $realtime;
      #0.001;
      if (checking && edge_time != changed)
        fail($sformatf("ring outputs changed to %b and %b away from a clk_ring edge",
                       ring_out_ctrl, ring_out_data));
    end
  end

endmodule
