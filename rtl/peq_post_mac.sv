// ----------------------------------------------------------------------------
// peq_post_mac.sv  Complex multiply-accumulate with rounding
// ----------------------------------------------------------------------------

module peq_post_mac (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               issue_valid,
  input  logic [1:0]         issue_kind,
  input  logic               issue_first,
  input  logic               issue_last,
  input  logic [4:0]         issue_index,
  input  logic signed [19:0] a_re,
  input  logic signed [19:0] a_im,
  input  logic signed [19:0] b_re,
  input  logic signed [19:0] b_im,

  output logic               result_valid,
  output logic [1:0]         result_kind,
  output logic [4:0]         result_index,
  output logic signed [19:0] result_re,
  output logic signed [19:0] result_im,
  output logic [31:0]        result_power
);

  // --------------------------------------------------------------------------
  // Operation kinds
  // --------------------------------------------------------------------------

  localparam logic [1:0] KIND_CONV   = 2'd0;
  localparam logic [1:0] KIND_SCALE  = 2'd3;

  localparam int STAGES = 7;

  // --------------------------------------------------------------------------
  // Control pipeline
  // --------------------------------------------------------------------------

  logic [STAGES-2:0] valid_q;
  logic [1:0]        kind_q  [STAGES];
  logic              first_q [STAGES];
  logic              last_q  [STAGES];
  logic [4:0]        index_q [STAGES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[STAGES-3:0], issue_valid};
    end
  end

  // The control pipeline stays on the free clock, so that each of its arrays
  // has a single clocked driver.
  always_ff @(posedge clk) begin
    kind_q[0]  <= issue_kind;
    first_q[0] <= issue_first;
    last_q[0]  <= issue_last;
    index_q[0] <= issue_index;
    for (int stage = 1; stage < STAGES; stage++) begin
      kind_q[stage]  <= kind_q[stage-1];
      first_q[stage] <= first_q[stage-1];
      last_q[stage]  <= last_q[stage-1];
      index_q[stage] <= index_q[stage-1];
    end
  end

  // --------------------------------------------------------------------------
  // Stage clocks
  // --------------------------------------------------------------------------

  // The sums are clocked only behind a valid product, and the results only
  // when they take one, which is once per convolution sum. Stages 0 to 4
  // stay on the free clock, since they carry a valid operation in about 91%
  // of the cycles of the sustained run. Each gated register keeps its own
  // load condition, so the gates save clock power only.
  logic sum_load;
  logic result_load;
  logic sum_clk;
  logic result_clk;

  assign sum_load    = valid_q[4];
  assign result_load = valid_q[5] && ((kind_q[5] != KIND_CONV) || last_q[5]);

  peq_clock_gate u_sum_gate (
    .clk       (clk),
    .enable    (sum_load),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  peq_clock_gate u_result_gate (
    .clk       (clk),
    .enable    (result_load),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  // --------------------------------------------------------------------------
  // Stage 0: operands
  // --------------------------------------------------------------------------

  logic signed [19:0] a_re_q;
  logic signed [19:0] a_im_q;
  logic signed [19:0] b_re_q;
  logic signed [19:0] b_im_q;

  always_ff @(posedge clk) begin
    a_re_q <= a_re;
    a_im_q <= a_im;
    b_re_q <= b_re;
    b_im_q <= b_im;
  end

  // --------------------------------------------------------------------------
  // Stage 1: pre-adders of the three-multiplier form
  // --------------------------------------------------------------------------

  // real = k1 - k3 and imag = k1 + k2, with k1 = b_re (a_re + a_im),
  // k2 = a_re (b_im - b_re) and k3 = a_im (b_re + b_im)
  logic signed [19:0] factor_x_q [3];
  logic signed [20:0] factor_y_q [3];

  always_ff @(posedge clk) begin
    factor_x_q[0] <= b_re_q;
    factor_y_q[0] <= 21'(a_re_q) + 21'(a_im_q);
    factor_x_q[1] <= a_re_q;
    factor_y_q[1] <= 21'(b_im_q) - 21'(b_re_q);
    factor_x_q[2] <= a_im_q;
    factor_y_q[2] <= 21'(b_re_q) + 21'(b_im_q);
  end

  // --------------------------------------------------------------------------
  // Stage 2: partial products
  // --------------------------------------------------------------------------

  // Each 20 x 21 product is split at bits 7 and 14 of y, so a stage holds
  // three 20 x 8 multipliers and the thirds are added in the next stage.
  logic signed [27:0] partial_high_q [3];
  logic signed [27:0] partial_mid_q  [3];
  logic signed [27:0] partial_low_q  [3];

  always_ff @(posedge clk) begin
    for (int n = 0; n < 3; n++) begin
      partial_high_q[n] <= 28'(factor_x_q[n] * $signed(factor_y_q[n][20:14]));
      partial_mid_q[n]  <= 28'(factor_x_q[n] * $signed({1'b0, factor_y_q[n][13:7]}));
      partial_low_q[n]  <= 28'(factor_x_q[n] * $signed({1'b0, factor_y_q[n][6:0]}));
    end
  end

  // --------------------------------------------------------------------------
  // Stage 3: real products
  // --------------------------------------------------------------------------

  logic signed [41:0] term_q [3];

  always_ff @(posedge clk) begin
    for (int n = 0; n < 3; n++) begin
      term_q[n] <= (42'(partial_high_q[n]) <<< 14) + (42'(partial_mid_q[n]) <<< 7) + 42'(partial_low_q[n]);
    end
  end

  // --------------------------------------------------------------------------
  // Stage 4: complex product
  // --------------------------------------------------------------------------

  logic signed [41:0] product_re_q;
  logic signed [41:0] product_im_q;

  always_ff @(posedge clk) begin
    product_re_q <= term_q[0] - term_q[2];
    product_im_q <= term_q[0] + term_q[1];
  end

  // --------------------------------------------------------------------------
  // Stage 5: accumulator
  // --------------------------------------------------------------------------

  // Only a convolution product that is not the first of its sum adds to the
  // accumulator; every other product loads it.
  logic               accumulate;
  logic signed [41:0] sum_re_q;
  logic signed [41:0] sum_im_q;

  assign accumulate = (kind_q[4] == KIND_CONV) && !first_q[4];

  always_ff @(posedge sum_clk) begin
    if (valid_q[4]) begin
      if (accumulate) begin
        sum_re_q <= sum_re_q + product_re_q;
        sum_im_q <= sum_im_q + product_im_q;
      end else begin
        sum_re_q <= product_re_q;
        sum_im_q <= product_im_q;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stage 6: rounding and saturation
  // --------------------------------------------------------------------------

  logic signed [28:0] narrow_re;
  logic signed [28:0] narrow_im;
  logic signed [26:0] scaled_re;
  logic signed [26:0] scaled_im;
  logic signed [19:0] round_re;
  logic signed [19:0] round_im;

  // rnd(v, 13) and rnd(v, 15) as arithmetic shifts after adding half a step
  assign narrow_re = 29'((sum_re_q + 42'sd4096) >>> 13);
  assign narrow_im = 29'((sum_im_q + 42'sd4096) >>> 13);
  assign scaled_re = 27'((sum_re_q + 42'sd16384) >>> 15);
  assign scaled_im = 27'((sum_im_q + 42'sd16384) >>> 15);

  function automatic logic signed [19:0] saturate_20(input logic signed [28:0] value);
    if (value > 29'sd524287) begin
      return 20'sd524287;
    end else if (value < -29'sd524288) begin
      return -20'sd524288;
    end
    return value[19:0];
  endfunction

  function automatic logic signed [19:0] saturate_16(input logic signed [26:0] value);
    if (value > 27'sd32767) begin
      return 20'sd32767;
    end else if (value < -27'sd32768) begin
      return -20'sd32768;
    end
    return 20'($signed(value[15:0]));
  endfunction

  always_comb begin
    if (kind_q[5] == KIND_SCALE) begin
      round_re = saturate_16(scaled_re);
      round_im = saturate_16(scaled_im);
    end else begin
      round_re = saturate_20(narrow_re);
      round_im = saturate_20(narrow_im);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= valid_q[5] && ((kind_q[5] != KIND_CONV) || last_q[5]);
    end
  end

  always_ff @(posedge result_clk) begin
    if (result_load) begin
      result_re    <= round_re;
      result_im    <= round_im;
      result_power <= sum_re_q[31:0];
    end
  end

  assign result_kind  = kind_q[6];
  assign result_index = index_q[6];

endmodule
