// ----------------------------------------------------------------------------
// peq_tap_ring_harness.sv  Tap ring driven by its own ring cycle
// ----------------------------------------------------------------------------

// The lane turns ring_cycle by one place with each advance, holds it
// otherwise and clears it in reset. The proofs take the ring with this
// counter in place of the lane's pipeline, because the word selects are
// only correct for a ring_cycle that behaves so. The ring cycle check holds
// the lane to it in simulation.

module peq_tap_ring_harness (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               advance,
  input  logic signed [9:0]  symbol_i,
  input  logic signed [9:0]  symbol_q,
  input  logic signed [7:0]  error_i,
  input  logic signed [7:0]  error_q,
  input  logic [4:0]         error_index,
  input  logic [3:0]         error_shift,
  input  logic               error_final,
  input  logic               error_idle,
  input  logic [8:0]         error_tag,
  input  logic [4:0]         error_unity_tap,
  output logic [4:0]         ring_cycle,
  output logic signed [19:0] head_i,
  output logic signed [19:0] head_q,
  output logic               tap_valid,
  output logic [4:0]         tap_index,
  output logic [31:0]        tap_data,
  output logic [8:0]         tap_tag,
  output logic               last_tap_next
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_cycle <= 5'd0;
    end else if (advance) begin
      ring_cycle <= (ring_cycle == 5'd23) ? 5'd0 : ring_cycle + 5'd1;
    end
  end

  peq_tap_ring u_ring (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .advance         (advance),
    .ring_cycle      (ring_cycle),
    .symbol_i        (symbol_i),
    .symbol_q        (symbol_q),
    .error_i         (error_i),
    .error_q         (error_q),
    .error_index     (error_index),
    .error_shift     (error_shift),
    .error_final     (error_final),
    .error_idle      (error_idle),
    .error_tag       (error_tag),
    .error_unity_tap (error_unity_tap),
    .head_i          (head_i),
    .head_q          (head_q),
    .tap_valid       (tap_valid),
    .tap_index       (tap_index),
    .tap_data        (tap_data),
    .tap_tag         (tap_tag),
    .last_tap_next   (last_tap_next)
  );

endmodule
