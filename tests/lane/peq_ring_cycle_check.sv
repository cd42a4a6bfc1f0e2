// ----------------------------------------------------------------------------
// peq_ring_cycle_check.sv  Ring cycle turns with each tap advance
// ----------------------------------------------------------------------------

// The tap words are addressed from ring_cycle, so ring_cycle must move on by
// one place at each advance, hold otherwise and be 0 after reset. The check
// counts the advances itself and is bound into every tap ring of the RTL.

module peq_ring_cycle_check (
  input logic       clk,
  input logic       rst_n,
  input logic       advance,
  input logic [4:0] ring_cycle
);

  logic       reset_seen = 1'b0;
  logic [4:0] expected_cycle;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen     <= 1'b1;
      expected_cycle <= 5'd0;
    end else if (advance) begin
      expected_cycle <= (expected_cycle == 5'd23) ? 5'd0 : expected_cycle + 5'd1;
    end
  end

  always @(posedge clk) begin
    if (reset_seen && rst_n) begin
      assert (ring_cycle == expected_cycle)
        else $error("ring_cycle check: %m has ring_cycle %0d where its advances give %0d", ring_cycle, expected_cycle);
    end
  end

endmodule

bind peq_tap_ring peq_ring_cycle_check u_ring_cycle_check (
  .clk        (clk),
  .rst_n      (rst_n),
  .advance    (advance),
  .ring_cycle (ring_cycle)
);
