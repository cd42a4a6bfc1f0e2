// ----------------------------------------------------------------------------
// peq_post_divider.sv  Restoring divider for the main-tap reciprocal
// ----------------------------------------------------------------------------

module peq_post_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        clear,
  input  logic        start,
  input  logic [31:0] power,

  output logic        done,
  output logic [18:0] reciprocal
);

  // --------------------------------------------------------------------------
  // Division state
  // --------------------------------------------------------------------------

  // Below 2^22 the quotient 2^41 / P is 2^19 or more and clamps, so only
  // P >= 2^22 is divided. Quotient bits 41 to 20 are then zero and the
  // partial remainder starts at 2^21, which leaves 20 steps.
  localparam logic [32:0] REMAINDER_START = 33'd2097152;
  localparam logic [18:0] RECIPROCAL_MAX  = 19'h7ffff;

  logic        busy_q;
  logic [4:0]  step_q;
  logic [32:0] remainder_q;
  logic [31:0] divisor_q;
  logic [19:0] quotient_q;

  logic        small_power;
  logic [33:0] shifted;
  logic [33:0] difference;
  logic        subtract;

  assign small_power = (power[31:22] == 10'd0);
  assign shifted     = {remainder_q, 1'b0};
  assign difference  = shifted - {2'b00, divisor_q};
  assign subtract    = !difference[33];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      done   <= 1'b0;
      step_q <= 5'd0;
    end else if (clear) begin
      busy_q <= 1'b0;
      done   <= 1'b0;
    end else if (start) begin
      busy_q <= !small_power;
      done   <= small_power;
      step_q <= 5'd0;
    end else if (busy_q) begin
      step_q <= step_q + 5'd1;
      if (step_q == 5'd19) begin
        busy_q <= 1'b0;
        done   <= 1'b1;
      end
    end
  end

  // Division registers
  logic divide_clk;

  peq_clock_gate u_divide_gate (
    .clk       (clk),
    .enable    (start || busy_q),
    .scan_en   (scan_en),
    .gated_clk (divide_clk)
  );

  always_ff @(posedge divide_clk) begin
    if (start) begin
      remainder_q <= REMAINDER_START;
      divisor_q   <= power;
      quotient_q  <= small_power ? 20'hfffff : 20'd0;
    end else if (busy_q) begin
      remainder_q <= subtract ? difference[32:0] : shifted[32:0];
      quotient_q  <= {quotient_q[18:0], subtract};
    end
  end

  // --------------------------------------------------------------------------
  // Clamp
  // --------------------------------------------------------------------------

  assign reciprocal = quotient_q[19] ? RECIPROCAL_MAX : quotient_q[18:0];

endmodule
