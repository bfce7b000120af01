// Port check of the tap SRAM: port 1 never reads the word that port 0 writes in the same cycle

`timescale 1ns/1ps

// The macro's read data is undefined then, while its model returns the old or the new word as the
// simulator orders its processes, so the bench alone would not see a schedule that does it.
module rft_tap_port_check (
  input logic       clk,
  input logic       enable,
  input logic       write,
  input logic [8:0] addr,
  input logic       read_enable,
  input logic [8:0] read_addr
);

  int same_word_cycles;
  int both_port_cycles;

  always @(posedge clk) begin
    if (enable && read_enable) begin
      both_port_cycles++;
    end
    if (enable && write && read_enable && addr == read_addr) begin
      same_word_cycles++;
      $error("TAP PORT: port 1 reads word %0d while port 0 writes it", addr);
    end
  end

  final begin
    $display("TAP PORT %0d cycles with both ports, %0d on one word", both_port_cycles, same_word_cycles);
  end

endmodule

bind rft_tap_sram rft_tap_port_check u_port_check (
  .clk         (clk),
  .enable      (enable),
  .write       (write),
  .addr        (addr),
  .read_enable (read_enable),
  .read_addr   (read_addr)
);
