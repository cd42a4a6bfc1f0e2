// ----------------------------------------------------------------------------
// counter_proof.sv  Stop of the drop counters, checked in the register file
// ----------------------------------------------------------------------------

// The open front end does not read bind, so make instantiates this checker
// at the end of a copy of peq_regs, where .* finds the counters by name.
// Each step of the global clock compares one counter with its value a step
// before. The counter and its gated clock take the drop of the step before
// a rising clk edge, and a step with the core reset in it is left out.

module peq_drop_counter_check (
  input logic        clk,
  input logic        rst_n,
  input logic        drop_tag,
  input logic        drop_busy,
  input logic        drop_cut,
  input logic [15:0] drops_tag_q,
  input logic [15:0] drops_busy_q,
  input logic [15:0] drops_cut_q
);

  logic [15:0] count;
  logic        drop;

`ifdef CHECK_BUSY
  assign count = drops_busy_q;
  assign drop  = drop_busy;
`elsif CHECK_CUT
  assign count = drops_cut_q;
  assign drop  = drop_cut;
`else
  assign count = drops_tag_q;
  assign drop  = drop_tag;
`endif

  logic        started = 1'b0;
  logic        clk_before;
  logic        reset_before;
  logic        drop_before;
  logic [15:0] count_before;

  always @($global_clock) begin
    started      <= 1'b1;
    clk_before   <= clk;
    reset_before <= ~rst_n;
    drop_before  <= drop;
    count_before <= count;
  end

  logic counted;
  logic held;

  assign counted = started && rst_n && !reset_before && clk && !clk_before && drop_before;
  assign held    = started && rst_n && !reset_before && !counted;

  // At 0xFFFF a drop leaves the counter there, below it a drop adds one,
  // and without a drop it keeps its value.
  always @* begin
    if (counted && count_before == 16'hFFFF) begin
      stays_at_stop: assert (count == 16'hFFFF);
    end
    if (counted && count_before != 16'hFFFF) begin
      adds_one: assert (count == count_before + 16'd1);
    end
    if (held) begin
      holds: assert (count == count_before);
    end
  end

  // The stop and a count below it are both reached
  always @* begin
    cover (counted && count_before == 16'hFFFF);
    cover (counted && count_before == 16'hFFFE);
  end

endmodule
