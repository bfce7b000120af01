// Single-port 512 x 32 memory on port 0 of the kit macro
//
// The macro clock is gated to the cycles with an access. The macro drives
// dout0 after the falling edge, so the read word is registered on the next
// rising edge of the free-running clock: a read in cycle t has rdata valid
// from cycle t+2 until the next read.

module rft_sram_512x32 (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        test_enable,
    input  logic        enable,
    input  logic        write,
    input  logic [8:0]  addr,
    input  logic [31:0] wdata,
    input  logic [3:0]  wmask,
    output logic [31:0] rdata
);

    logic        macro_clk;
    logic        read_pending;
    logic [31:0] macro_dout;

    rft_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (enable),
        .test_enable (test_enable),
        .gated_clk   (macro_clk)
    );

    // Port 1 is unused and tied inactive
    /* verilator lint_off PINCONNECTEMPTY */
    sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
        .clk0   (macro_clk),
        .csb0   (~enable | test_mode),
        .web0   (~write),
        .wmask0 (wmask),
        .addr0  (addr),
        .din0   (wdata),
        .dout0  (macro_dout),
        .clk1   (1'b0),
        .csb1   (1'b1),
        .addr1  (9'd0),
        .dout1  ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // Read capture
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pending <= 1'b0;
        end else begin
            read_pending <= enable & ~write;
        end
    end

    always_ff @(posedge clk) begin
        if (read_pending) begin
            rdata <= macro_dout;
        end
    end

endmodule
