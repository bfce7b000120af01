// Tap memory: port 0 of the kit macro for reads and writes, port 1 for reads
//
// Each port has its own clock gate, open only for cycles with an access. The
// macro drives dout0 and dout1 after the falling edge, so both read words are
// registered on the next rising edge of the free-running clock: a read in
// cycle t has its word valid from cycle t+2 until the next read on that port.

module rft_tap_sram (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        test_enable,
    input  logic        enable,
    input  logic        write,
    input  logic [8:0]  addr,
    input  logic [31:0] wdata,
    input  logic [3:0]  wmask,
    output logic [31:0] rdata,
    input  logic        read_enable,
    input  logic [8:0]  read_addr,
    output logic [31:0] read_data
);

    logic        macro_clk;
    logic        read_clk;
    logic        read_pending;
    logic        second_pending;
    logic [31:0] macro_dout;
    logic [31:0] macro_read_dout;

    rft_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (enable),
        .test_enable (test_enable),
        .gated_clk   (macro_clk)
    );

    rft_clock_gate u_read_gate (
        .clk         (clk),
        .enable      (read_enable),
        .test_enable (test_enable),
        .gated_clk   (read_clk)
    );

    sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
        .clk0   (macro_clk),
        .csb0   (~enable | test_mode),
        .web0   (~write),
        .wmask0 (wmask),
        .addr0  (addr),
        .din0   (wdata),
        .dout0  (macro_dout),
        .clk1   (read_clk),
        .csb1   (~read_enable | test_mode),
        .addr1  (read_addr),
        .dout1  (macro_read_dout)
    );

    // Read capture
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pending   <= 1'b0;
            second_pending <= 1'b0;
        end else begin
            read_pending   <= enable & ~write;
            second_pending <= read_enable;
        end
    end

    always_ff @(posedge clk) begin
        if (read_pending) begin
            rdata <= macro_dout;
        end
        if (second_pending) begin
            read_data <= macro_read_dout;
        end
    end

endmodule
