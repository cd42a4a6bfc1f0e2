// ----------------------------------------------------------------------------
// peq_clock_gate_formal.sv  Clock gate for the open formal tools
// ----------------------------------------------------------------------------

// The formal tools cannot read the kit's cell model, so the gate is written
// as the cell's Liberty statetable gives it (latch_posedge_precontrol): a
// latch that is open while clk is low, and an AND with clk.

module peq_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  logic enable_latched;

  always_latch begin
    if (!clk) begin
      enable_latched = enable | scan_en;
    end
  end

  assign gated_clk = clk & enable_latched;

endmodule
