// Clock gate on the kit's scan-enabled latch cell
//
// OPEN_CYCLES and CLOSE_CYCLES state when the gate passes edges; the cell does
// not read them, and the testbench's gate check holds every instance to them.
// OPEN_CYCLES: the gate passes an edge of its clock within this many of its
// cycles after the clk_sym edge that samples a window's start beat (0: that
// edge itself), or -1 for a gate that first opens later in the burst.
// CLOSE_CYCLES: the gate passes no edge from this many clk_sym cycles after
// the ack of a burst's last write, or after the last clk_sym edge that samples
// tap_ack high if that comes later, until the next window's start beat.
// PASSES: 1 for a gate that passes edges during a burst's passes, 0 for one
// that passes none there, except on the 33 clk_sym edges after a cap_valid
// beat or a reset, which the capture unit may need for the beat and its tag.

module rft_clock_gate #(
    parameter int OPEN_CYCLES  = -1,
    parameter int CLOSE_CYCLES = 0,
    parameter bit PASSES       = 1'b1
) (
    input  logic clk,
    input  logic enable,
    input  logic test_enable,
    output logic gated_clk
);

    sky130_fd_sc_hd__sdlclkp_1 u_cell (
        .CLK  (clk),
        .GATE (enable),
        .SCE  (test_enable),
        .GCLK (gated_clk)
    );

endmodule
