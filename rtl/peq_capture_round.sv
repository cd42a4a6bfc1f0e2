// ----------------------------------------------------------------------------
// peq_capture_round.sv  Symbol part rounded and saturated to 10 bits
// ----------------------------------------------------------------------------

module peq_capture_round (
  input  logic [15:0] value,
  output logic [9:0]  rounded
);

  logic signed [10:0] shifted;

  assign shifted = 11'(($signed({value[15], value}) + 17'sd32) >>> 6);

  // Only +512 can leave the 10-bit range
  assign rounded = (shifted > 11'sd511) ? 10'sd511 : shifted[9:0];

endmodule
