// Reset synchronizer with a scan bypass

module rft_reset_sync #(
    parameter bit CROSSING_COPY = 1'b0
) (
    input  logic clk,
    input  logic rst_n_in,
    input  logic test_mode,
    output logic rst_n_out,
    output logic rst_n_crossing
);

  logic [1:0] stage;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  // Scan mode hands the port reset straight to the registers
  assign rst_n_out = test_mode ? rst_n_in : stage[1];

  // Reset state for the other domain
  // A second chain feeds the other domain's synchronizer, so that crossing runs
  // flop to flop on a small net instead of from the end of the reset tree. It
  // drives no reset and needs no scan bypass.
  if (CROSSING_COPY) begin : g_crossing
    rft_sync u_crossing_sync (
        .clk     (clk),
        .rst_n   (rst_n_in),
        .data_in (1'b1),
        .data_out(rst_n_crossing)
    );
  end else begin : g_no_crossing
    assign rst_n_crossing = 1'b1;
  end

endmodule
