// Scan shift of the stitched netlist: a random pattern through every chain

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int EXTRA_BITS = 128;
  localparam int MAX_LENGTH = 4096;
  localparam real PERIOD_NS = 40.0;

  logic        scan_clk = 1'b0;
  logic        scan_en = 1'b1;
  logic        scan_mode = 1'b1;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic        tap_req;
  logic        tap_we;
  logic [8:0]  tap_addr;
  logic [15:0] tap_wdata;
  logic [1:0]  ring_out_ctrl;
  logic        ring_out_data;

  // The resets are held high, since with the synchronizers bypassed they clear the registers directly.
  murter_rft dut (
    .clk_dsp       (1'b0),
    .clk_sym       (1'b0),
    .clk_ring      (1'b0),
    .scan_clk      (scan_clk),
    .rst_sym_n     (1'b1),
    .rst_dsp_n     (1'b1),
    .rst_ring_n    (1'b1),
    .cap_valid     (1'b0),
    .cap_start     (1'b0),
    .cap_err       (64'd0),
    .cap_tx        (24'd0),
    .tap_req       (tap_req),
    .tap_we        (tap_we),
    .tap_addr      (tap_addr),
    .tap_wdata     (tap_wdata),
    .tap_ack       (1'b0),
    .tap_rdata     (16'd0),
    .ring_in_ctrl  (2'b00),
    .ring_in_data  (1'b0),
    .ring_out_ctrl (ring_out_ctrl),
    .ring_out_data (ring_out_data),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  int length [CHAINS];
  int cycles;
  bit pattern [CHAINS][];
  int checked [CHAINS];
  int errors [CHAINS];
  int total_errors = 0;

  // Chain lengths
  initial begin
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])
          || length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $fatal(1, "no valid +length%0d given", chain);
      end
      if (length[chain] + EXTRA_BITS > cycles) begin
        cycles = length[chain] + EXTRA_BITS;
      end
    end
  end

  // Pattern
  initial begin
    #1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = new[cycles];
      for (int bit_index = 0; bit_index < cycles; bit_index++) begin
        pattern[chain][bit_index] = $urandom_range(1);
      end
    end
  end

  // Shift
  // scan_in changes 10 ns after the rising edge and scan_out is sampled 5 ns before the next one.
  initial begin
    #(2 * PERIOD_NS);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #10.0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end
      #(PERIOD_NS / 2 - 10.0);
      scan_clk = 1'b1;
      #(PERIOD_NS / 2 - 5.0);
      // Output after this edge: the bit that entered length cycles ago
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle + 1 >= length[chain]) begin
          checked[chain]++;
          if (scan_out[chain] !== pattern[chain][cycle + 1 - length[chain]]) begin
            errors[chain]++;
            if (errors[chain] <= 3) begin
              $error("chain %0d after edge %0d: scan_out %b, expected %b", chain, cycle + 1, scan_out[chain],
                     pattern[chain][cycle + 1 - length[chain]]);
            end
          end
        end
      end
      #5.0;
      scan_clk = 1'b0;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d length %0d: %0d bits checked, %0d wrong", chain, length[chain], checked[chain],
               errors[chain]);
      total_errors += errors[chain];
      if (checked[chain] < EXTRA_BITS) begin
        total_errors++;
      end
    end
    if (total_errors == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL %0d wrong bits", total_errors);
    end
    $finish;
  end

endmodule
