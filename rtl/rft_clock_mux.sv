// Clock select on the kit's mux cell

module rft_clock_mux (
    input  logic clock_a,
    input  logic clock_b,
    input  logic select,
    output logic clock_out
);

  sky130_fd_sc_hd__mux2_1 u_mux (
      .A0(clock_a),
      .A1(clock_b),
      .S (select),
      .X (clock_out)
  );

endmodule
