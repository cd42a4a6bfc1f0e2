// ----------------------------------------------------------------------------
// peq_reset_sync.sv  Reset synchronizer with test bypass
// ----------------------------------------------------------------------------

module peq_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic [1:0] stage_q;

  // Asynchronous assert, synchronous release
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage_q <= 2'b00;
    end else begin
      stage_q <= {stage_q[0], 1'b1};
    end
  end

  // Scan controls the reset straight from the pin. The select is a cell of
  // its own, because synthesis otherwise merged it with the gate enables
  // that take the reset and added a term by which the pin reached them
  // outside test_mode.
  sg13g2_mux2_1 u_bypass (
    .A0 (stage_q[1]),
    .A1 (rst_n_in),
    .S  (test_mode),
    .X  (rst_n_out)
  );

endmodule
