// ----------------------------------------------------------------------------
// peq_slicer.sv  QPSK decision and error for one lane
// ----------------------------------------------------------------------------

module peq_slicer (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               output_load,
  input  logic               error_load,

  // Sum and parameters of the previous pass
  input  logic signed [34:0] sum_i,
  input  logic signed [34:0] sum_q,
  input  logic               pass_symbol,
  input  logic               pass_train,
  input  logic               pass_last,
  input  logic [4:0]         pass_index,
  input  logic [3:0]         pass_shift,
  input  logic [8:0]         pass_reference,
  input  logic [8:0]         pass_tag,
  input  logic [4:0]         unity_tap,

  // Error to the update point
  output logic signed [7:0]  error_i,
  output logic signed [7:0]  error_q,
  output logic [4:0]         error_index,
  output logic [3:0]         error_shift,
  output logic               error_final,
  output logic               error_idle,
  output logic [8:0]         error_tag,
  output logic [4:0]         error_unity_tap
);

  logic output_clk;
  logic error_clk;
  logic error_enable;

  // Open the error gate during reset too, so that a reset held from power-up
  // reaches the error registers in simulation as well.
  assign error_enable = error_load | ~rst_n;

  peq_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (output_load),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  peq_clock_gate u_error_gate (
    .clk       (clk),
    .enable    (error_enable),
    .scan_en   (scan_en),
    .gated_clk (error_clk)
  );

  // --------------------------------------------------------------------------
  // Filter output
  // --------------------------------------------------------------------------

  // The rounding shift drops the low bits of the rounded sum
  // verilator lint_off UNUSEDSIGNAL
  logic signed [34:0] rounded_i;
  logic signed [34:0] rounded_q;
  // verilator lint_on UNUSEDSIGNAL
  logic signed [17:0] shifted_i;
  logic signed [17:0] shifted_q;
  logic signed [10:0] limited_i;
  logic signed [10:0] limited_q;

  assign rounded_i = sum_i + 35'sd65536;
  assign rounded_q = sum_q + 35'sd65536;
  assign shifted_i = rounded_i[34:17];
  assign shifted_q = rounded_q[34:17];

  always_comb begin
    if (shifted_i > 18'sd1023) begin
      limited_i = 11'sd1023;
    end else if (shifted_i < -18'sd1024) begin
      limited_i = -11'sd1024;
    end else begin
      limited_i = shifted_i[10:0];
    end
  end

  always_comb begin
    if (shifted_q > 18'sd1023) begin
      limited_q = 11'sd1023;
    end else if (shifted_q < -18'sd1024) begin
      limited_q = -11'sd1024;
    end else begin
      limited_q = shifted_q[10:0];
    end
  end

  logic signed [10:0] output_i;
  logic signed [10:0] output_q;

  always_ff @(posedge output_clk) begin
    output_i <= limited_i;
    output_q <= limited_q;
  end

  // --------------------------------------------------------------------------
  // Decision and error
  // --------------------------------------------------------------------------

  logic signed [11:0] reference;
  logic signed [11:0] difference_i;
  logic signed [11:0] difference_q;
  logic signed [7:0]  limited_error_i;
  logic signed [7:0]  limited_error_q;
  logic               train;

  assign reference    = 12'(signed'({1'b0, pass_reference}));
  assign difference_i = (output_i[10] ? -reference : reference) - 12'(output_i);
  assign difference_q = (output_q[10] ? -reference : reference) - 12'(output_q);

  always_comb begin
    if (difference_i > 12'sd127) begin
      limited_error_i = 8'sd127;
    end else if (difference_i < -12'sd128) begin
      limited_error_i = -8'sd128;
    end else begin
      limited_error_i = difference_i[7:0];
    end
  end

  always_comb begin
    if (difference_q > 12'sd127) begin
      limited_error_q = 8'sd127;
    end else if (difference_q < -12'sd128) begin
      limited_error_q = -8'sd128;
    end else begin
      limited_error_q = difference_q[7:0];
    end
  end

  assign train = pass_symbol & pass_train;

  // The error is loaded after the next burst, if any, has sampled MAIN_TAP,
  // so the taps it replaces take that burst's unity value.

  always_ff @(posedge error_clk or negedge rst_n) begin
    if (!rst_n) begin
      error_i         <= 8'sd0;
      error_q         <= 8'sd0;
      error_index     <= 5'd0;
      error_shift     <= 4'd0;
      error_final     <= 1'b0;
      error_idle      <= 1'b1;
      error_tag       <= 9'd0;
      error_unity_tap <= 5'd0;
    end else begin
      error_i         <= train ? limited_error_i : 8'sd0;
      error_q         <= train ? limited_error_q : 8'sd0;
      error_index     <= pass_index;
      error_shift     <= pass_shift;
      error_final     <= pass_symbol & pass_last;
      error_idle      <= ~pass_symbol;
      error_tag       <= pass_tag;
      error_unity_tap <= unity_tap;
    end
  end

endmodule
