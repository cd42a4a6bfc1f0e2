// ----------------------------------------------------------------------------
// peq_lane_filter.sv  Complex tap-by-symbol multiply and accumulate
// ----------------------------------------------------------------------------

module peq_lane_filter (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               advance,

  // Operands of one pass cycle
  input  logic signed [19:0] tap_i,
  input  logic signed [19:0] tap_q,
  input  logic               use_unity,
  input  logic               first_unity_hit,
  input  logic               next_unity_hit,
  input  logic signed [9:0]  symbol_i,
  input  logic signed [9:0]  symbol_q,
  input  logic               next_symbol_zero,
  input  logic               first_product,

  // Sum of the pass
  output logic signed [34:0] sum_i,
  output logic signed [34:0] sum_q
);

  localparam logic signed [19:0] UNITY = 20'sd131072;

  logic filter_clk;
  logic filter_enable;

  // Open the gate during reset too, so that a reset held from power-up
  // reaches the flags below in simulation as well.
  assign filter_enable = advance | ~rst_n;

  peq_clock_gate u_filter_gate (
    .clk       (clk),
    .enable    (filter_enable),
    .scan_en   (scan_en),
    .gated_clk (filter_clk)
  );

  // --------------------------------------------------------------------------
  // Operand select
  // --------------------------------------------------------------------------

  logic signed [19:0] weight_i;
  logic signed [19:0] weight_q;
  logic signed [9:0]  x_i;
  logic signed [9:0]  x_q;
  logic               symbol_zero;
  logic               later_unity_hit;
  logic               unity_hit;

  // The zero flag and the unity tap position are set one cycle early to keep
  // their compares out of the multiplier path. Cycle 0 of a pass takes the
  // unity position from MAIN_TAP directly, because the lane may have been
  // idle since the last ring cycle.
  always_ff @(posedge filter_clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_zero     <= 1'b0;
      later_unity_hit <= 1'b0;
    end else begin
      symbol_zero     <= next_symbol_zero;
      later_unity_hit <= next_unity_hit;
    end
  end

  assign unity_hit = first_product ? first_unity_hit : later_unity_hit;

  always_comb begin
    if (use_unity) begin
      weight_i = unity_hit ? UNITY : 20'sd0;
      weight_q = 20'sd0;
    end else begin
      weight_i = tap_i;
      weight_q = tap_q;
    end
  end

  assign x_i = symbol_zero ? 10'sd0 : symbol_i;
  assign x_q = symbol_zero ? 10'sd0 : symbol_q;

  // --------------------------------------------------------------------------
  // Partial products
  // --------------------------------------------------------------------------

  // Each 20 x 10 product is split at symbol bit 5 and completed in the next
  // stage, so that no full 20-bit multiplier sits in one cycle.
  logic signed [4:0]  x_i_high;
  logic signed [5:0]  x_i_low;
  logic signed [4:0]  x_q_high;
  logic signed [5:0]  x_q_low;

  assign x_i_high = x_i[9:5];
  assign x_i_low  = {1'b0, x_i[4:0]};
  assign x_q_high = x_q[9:5];
  assign x_q_low  = {1'b0, x_q[4:0]};

  logic signed [24:0] part_ii_high;
  logic signed [25:0] part_ii_low;
  logic signed [24:0] part_qq_high;
  logic signed [25:0] part_qq_low;
  logic signed [24:0] part_iq_high;
  logic signed [25:0] part_iq_low;
  logic signed [24:0] part_qi_high;
  logic signed [25:0] part_qi_low;
  logic               part_first;

  always_ff @(posedge filter_clk) begin
    part_ii_high <= 25'(weight_i) * 25'(x_i_high);
    part_ii_low  <= 26'(weight_i) * 26'(x_i_low);
    part_qq_high <= 25'(weight_q) * 25'(x_q_high);
    part_qq_low  <= 26'(weight_q) * 26'(x_q_low);
    part_iq_high <= 25'(weight_i) * 25'(x_q_high);
    part_iq_low  <= 26'(weight_i) * 26'(x_q_low);
    part_qi_high <= 25'(weight_q) * 25'(x_i_high);
    part_qi_low  <= 26'(weight_q) * 26'(x_i_low);
    part_first   <= first_product;
  end

  // --------------------------------------------------------------------------
  // Complex product
  // --------------------------------------------------------------------------

  logic signed [30:0] real_part;
  logic signed [30:0] imag_part;

  assign real_part = (31'(part_ii_high) <<< 5) + 31'(part_ii_low) - (31'(part_qq_high) <<< 5) - 31'(part_qq_low);
  assign imag_part = (31'(part_iq_high) <<< 5) + 31'(part_iq_low) + (31'(part_qi_high) <<< 5) + 31'(part_qi_low);

  logic signed [30:0] product_i;
  logic signed [30:0] product_q;
  logic               product_first;

  always_ff @(posedge filter_clk) begin
    product_i     <= real_part;
    product_q     <= imag_part;
    product_first <= part_first;
  end

  // --------------------------------------------------------------------------
  // Accumulator
  // --------------------------------------------------------------------------

  always_ff @(posedge filter_clk) begin
    if (product_first) begin
      sum_i <= 35'(product_i);
      sum_q <= 35'(product_q);
    end else begin
      sum_i <= sum_i + 35'(product_i);
      sum_q <= sum_q + 35'(product_q);
    end
  end

endmodule
