// ----------------------------------------------------------------------------
// peq_tap_ring_miter.sv  Tap ring as written against its forced-on copy
// ----------------------------------------------------------------------------

// Both copies see the same inputs and one ring cycle counter, which turns
// as the lane's does. They start from the same arbitrary state, with the
// counter on one of its 24 places. Besides the outputs, the check asserts
// the relation that makes them equal: every register is equal in both
// copies, except the word that the next advance writes, which the forced
// copy may already hold.
//
// The four update products are cut out of both copies and take one free
// value, which the solvers handle far faster than two multipliers. This
// covers every product, and the operands are equal in both copies by the
// asserted relation, so the real products would be equal too.
//
// The outputs are compared while rst_n is high. RESET_HELD keeps rst_n high
// once it has risen, so a run has at most one reset, at its start. Without
// it the reset may come back at any time.

module peq_tap_ring_miter (
  input logic               rst_n,
  input logic [75:0]        products,
  input logic               advance,
  input logic signed [9:0]  symbol_i,
  input logic signed [9:0]  symbol_q,
  input logic signed [7:0]  error_i,
  input logic signed [7:0]  error_q,
  input logic [4:0]         error_index,
  input logic [3:0]         error_shift,
  input logic               error_final,
  input logic               error_idle,
  input logic [8:0]         error_tag,
  input logic [4:0]         error_unity_tap
);

  localparam int WORDS       = 24;
  localparam int WORD_BITS   = 40;
  localparam int OTHER_BITS  = 405;

  // Word k is written at ring cycle k + WRITE_LEAD
  localparam int WRITE_LEAD  = 6;

  // --------------------------------------------------------------------------
  // Clock and input timing
  // --------------------------------------------------------------------------

  (* gclk *) logic formal_step;

  logic clk = 1'b0;

  always @(posedge formal_step) begin
    clk <= !clk;
  end

  // Inputs move only with the falling edge of clk
  always @(posedge formal_step) begin
    if (!$initstate && !$fell(clk)) begin
      assume ($stable(rst_n));
      assume ($stable(advance));
      assume ($stable(symbol_i));
      assume ($stable(symbol_q));
      assume ($stable(error_i));
      assume ($stable(error_q));
      assume ($stable(error_index));
      assume ($stable(error_shift));
      assume ($stable(error_final));
      assume ($stable(error_idle));
      assume ($stable(error_tag));
      assume ($stable(error_unity_tap));
    end
  end

  // --------------------------------------------------------------------------
  // Reset
  // --------------------------------------------------------------------------

  logic reset_seen = 1'b0;

  always @(posedge formal_step) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

`ifdef RESET_HELD
  always @(posedge formal_step) begin
    if (!$initstate && $past(rst_n)) begin
      assume (rst_n);
    end
  end
`endif

  // --------------------------------------------------------------------------
  // Ring cycle
  // --------------------------------------------------------------------------

  logic [4:0] ring_cycle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_cycle <= 5'd0;
    end else if (advance) begin
      ring_cycle <= (ring_cycle == 5'd23) ? 5'd0 : ring_cycle + 5'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Copies
  // --------------------------------------------------------------------------

  logic signed [19:0]    written_head_i;
  logic signed [19:0]    written_head_q;
  logic                  written_tap_valid;
  logic [4:0]            written_tap_index;
  logic [31:0]           written_tap_data;
  logic [8:0]            written_tap_tag;
  logic                  written_last_tap_next;
  logic [WORDS*WORD_BITS-1:0] written_words;
  logic [OTHER_BITS-1:0]       written_other;
  logic signed [19:0]    forced_head_i;
  logic signed [19:0]    forced_head_q;
  logic                  forced_tap_valid;
  logic [4:0]            forced_tap_index;
  logic [31:0]           forced_tap_data;
  logic [8:0]            forced_tap_tag;
  logic                  forced_last_tap_next;
  logic [WORDS*WORD_BITS-1:0] forced_words;
  logic [OTHER_BITS-1:0]       forced_other;

  peq_tap_ring_written u_written (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .products        (products),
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
    .head_i          (written_head_i),
    .head_q          (written_head_q),
    .tap_valid       (written_tap_valid),
    .tap_index       (written_tap_index),
    .tap_data        (written_tap_data),
    .tap_tag         (written_tap_tag),
    .last_tap_next   (written_last_tap_next),
    .word_state      (written_words),
    .other_state     (written_other)
  );

  peq_tap_ring_forced u_forced (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .products        (products),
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
    .head_i          (forced_head_i),
    .head_q          (forced_head_q),
    .tap_valid       (forced_tap_valid),
    .tap_index       (forced_tap_index),
    .tap_data        (forced_tap_data),
    .tap_tag         (forced_tap_tag),
    .last_tap_next   (forced_last_tap_next),
    .word_state      (forced_words),
    .other_state     (forced_other)
  );

  // --------------------------------------------------------------------------
  // Start state and relation
  // --------------------------------------------------------------------------

  always @* begin
    if ($initstate) begin
      assume (written_words == forced_words);
      assume (written_other == forced_other);
      assume (ring_cycle < 5'(WORDS));
    end
  end

  always @* begin
    assert (ring_cycle < 5'(WORDS));
    assert (written_other == forced_other);
  end

  for (genvar word = 0; word < WORDS; word++) begin : gen_word_check
    always @* begin
      if (ring_cycle != 5'((word + WRITE_LEAD) % WORDS)) begin
        assert (written_words[word*WORD_BITS +: WORD_BITS] == forced_words[word*WORD_BITS +: WORD_BITS]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------

  always @* begin
    if (rst_n) begin
      assert (written_head_i == forced_head_i);
      assert (written_head_q == forced_head_q);
      assert (written_tap_valid == forced_tap_valid);
      assert (written_tap_index == forced_tap_index);
      assert (written_tap_data == forced_tap_data);
      assert (written_tap_tag == forced_tap_tag);
      assert (written_last_tap_next == forced_last_tap_next);
    end
  end

  // Reach checks: a stall in mid-pass and a hand-off, both after a reset
  always @* begin
    cover (reset_seen && rst_n && !advance && ring_cycle == 5'd7);
    cover (reset_seen && rst_n && forced_tap_valid);
  end

endmodule
