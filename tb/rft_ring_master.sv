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

  int         errors;
  bit         checking;
  int         settle;
  longint     edges;
  logic [1:0] ctrl_prev;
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

  // Load step_shift and pass_count, keeping the read-only bits at 0
  task automatic configure(logic [3:0] step_shift, logic [3:0] pass_count);
    logic [71:0] unused;
    shift({64'h0, pass_count, step_shift}, unused);
    update();
  endtask

  // Outputs follow the inputs by one edge
  initial begin
    ring_in_ctrl = IDLE;
    ring_in_data = 1'b0;
    errors = 0;
    checking = 0;
    settle = 0;
    edges = 0;
    ctrl_prev = IDLE;
    capture_time = 0;

    forever begin
      @(posedge clk_ring);
      edges++;
      if (!rst_ring_n) begin
        if (checking && edges > 1 && (ring_out_ctrl !== IDLE || ring_out_data !== 1'b0))
          fail("ring outputs not idle and 0 in reset");
        settle = 5;
      end else if (settle > 0) begin
        settle--;
      end else if (checking && ring_out_ctrl !== ctrl_prev) begin
        fail($sformatf("ring_out_ctrl %b, ring_in_ctrl was %b", ring_out_ctrl, ctrl_prev));
      end
      if (checking && ring_out_data === 1'bx)
        fail("ring_out_data unknown");
      if (ctrl_prev == SHIFT)
        shifted_out.push_back(ring_out_data);
      if (ring_in_ctrl == CAPTURE)
        capture_time = $realtime;
      ctrl_prev = ring_in_ctrl;
    end
  end

endmodule
