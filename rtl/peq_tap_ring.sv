// ----------------------------------------------------------------------------
// peq_tap_ring.sv  LMS tap words, update point and hand-off
// ----------------------------------------------------------------------------

module peq_tap_ring (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // Ring cycle
  input  logic               advance,
  input  logic [4:0]         ring_cycle,
  input  logic signed [9:0]  symbol_i,
  input  logic signed [9:0]  symbol_q,

  // Error of the pass being applied
  input  logic signed [7:0]  error_i,
  input  logic signed [7:0]  error_q,
  input  logic [4:0]         error_index,
  input  logic [3:0]         error_shift,
  input  logic               error_final,
  input  logic               error_idle,
  input  logic [8:0]         error_tag,
  input  logic [4:0]         error_unity_tap,

  // Filter head
  output logic signed [19:0] head_i,
  output logic signed [19:0] head_q,

  // Hand-off
  output logic               tap_valid,
  output logic [4:0]         tap_index,
  output logic [31:0]        tap_data,
  output logic [8:0]         tap_tag,
  output logic               last_tap_next
);

  // --------------------------------------------------------------------------
  // Update point placement
  // --------------------------------------------------------------------------

  // The update point is D = 6 places behind the head. The error of a pass is
  // ready at ring cycle 3 of the next pass, the multiply takes ring cycle
  // D-2 and the rounding shift D-1, so tap 0 is updated at ring cycle D.
  localparam int UPDATE_DELAY  = 6;
  localparam int UPDATE_SOURCE = 24 - UPDATE_DELAY;
  localparam int DELAY_STAGES  = UPDATE_DELAY - 3;
  localparam int TAP23_CYCLE   = UPDATE_DELAY - 4;

  localparam logic signed [19:0] UNITY = 20'sd131072;

  // --------------------------------------------------------------------------
  // Clock gates
  // --------------------------------------------------------------------------

  logic ring_clk;
  logic tap23_clk;
  logic handoff_clk;
  logic output_clk;
  logic ring_enable;
  logic tap23_load;
  logic handoff_load;
  logic handoff_enable;
  logic handoff_valid;
  logic output_enable;

  // Open the gates of registers with a reset during reset too, so that a
  // reset held from power-up reaches them in simulation as well.
  assign ring_enable    = advance | ~rst_n;
  assign tap23_load     = advance & (ring_cycle == 5'd23);
  assign handoff_enable = handoff_load | ~rst_n;
  assign output_enable  = handoff_valid | ~rst_n;

  peq_clock_gate u_ring_gate (
    .clk       (clk),
    .enable    (ring_enable),
    .scan_en   (scan_en),
    .gated_clk (ring_clk)
  );

  peq_clock_gate u_tap23_gate (
    .clk       (clk),
    .enable    (tap23_load),
    .scan_en   (scan_en),
    .gated_clk (tap23_clk)
  );

  peq_clock_gate u_handoff_gate (
    .clk       (clk),
    .enable    (handoff_enable),
    .scan_en   (scan_en),
    .gated_clk (handoff_clk)
  );

  peq_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (output_enable),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  // --------------------------------------------------------------------------
  // Symbol delay line
  // --------------------------------------------------------------------------

  logic signed [9:0] delay_i [DELAY_STAGES];
  logic signed [9:0] delay_q [DELAY_STAGES];
  logic signed [9:0] tap23_first_i;
  logic signed [9:0] tap23_first_q;
  logic signed [9:0] tap23_second_i;
  logic signed [9:0] tap23_second_q;
  logic              take_tap23;

  assign take_tap23 = (ring_cycle == 5'(TAP23_CYCLE));

  always_ff @(posedge ring_clk) begin
    delay_i[0] <= symbol_i;
    delay_q[0] <= symbol_q;
    for (int stage = 1; stage < DELAY_STAGES - 1; stage++) begin
      delay_i[stage] <= delay_i[stage - 1];
      delay_q[stage] <= delay_q[stage - 1];
    end
    delay_i[DELAY_STAGES - 1] <= take_tap23 ? tap23_second_i : delay_i[DELAY_STAGES - 2];
    delay_q[DELAY_STAGES - 1] <= take_tap23 ? tap23_second_q : delay_q[DELAY_STAGES - 2];
  end

  // Tap 23 symbol, two passes deep
  always_ff @(posedge tap23_clk) begin
    tap23_first_i  <= symbol_i;
    tap23_first_q  <= symbol_q;
    tap23_second_i <= tap23_first_i;
    tap23_second_q <= tap23_first_q;
  end

  // --------------------------------------------------------------------------
  // Update multiply
  // --------------------------------------------------------------------------

  logic [4:0]         multiply_tap;
  logic               multiply_zero;
  logic signed [18:0] product_ii;
  logic signed [18:0] product_qq;
  logic signed [18:0] product_qi;
  logic signed [18:0] product_iq;
  logic signed [18:0] step_i_raw;
  logic signed [18:0] step_q_raw;
  logic signed [7:0]  error_i_op;
  logic signed [7:0]  error_q_op;
  logic signed [9:0]  symbol_i_op;
  logic signed [9:0]  symbol_q_op;

  always_comb begin
    if (ring_cycle >= 5'(UPDATE_DELAY - 2)) begin
      multiply_tap = ring_cycle - 5'(UPDATE_DELAY - 2);
    end else begin
      multiply_tap = ring_cycle + 5'(26 - UPDATE_DELAY);
    end
  end

  assign multiply_zero = (multiply_tap > error_index);
  assign error_i_op    = error_i;
  assign error_q_op    = error_q;
  assign symbol_i_op   = delay_i[DELAY_STAGES - 1];
  assign symbol_q_op   = delay_q[DELAY_STAGES - 1];

  assign product_ii = 19'(error_i_op) * 19'(symbol_i_op);
  assign product_qq = 19'(error_q_op) * 19'(symbol_q_op);
  assign product_qi = 19'(error_q_op) * 19'(symbol_i_op);
  assign product_iq = 19'(error_i_op) * 19'(symbol_q_op);
  assign step_i_raw = product_ii + product_qq;
  assign step_q_raw = product_qi - product_iq;

  logic signed [18:0] multiplied_i;
  logic signed [18:0] multiplied_q;
  logic               multiplied_zero;
  logic [4:0]         multiplied_tap;
  logic [3:0]         multiplied_shift;
  logic               multiplied_final;
  logic               multiplied_idle;
  logic [8:0]         multiplied_tag;
  logic [4:0]         multiplied_unity_tap;

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      multiplied_zero  <= 1'b1;
      multiplied_tap   <= 5'd0;
      multiplied_final <= 1'b0;
      multiplied_idle  <= 1'b1;
    end else begin
      multiplied_zero  <= multiply_zero;
      multiplied_tap   <= multiply_tap;
      multiplied_final <= error_final;
      multiplied_idle  <= error_idle;
    end
  end

  always_ff @(posedge ring_clk) begin
    multiplied_i         <= step_i_raw;
    multiplied_q         <= step_q_raw;
    multiplied_shift     <= error_shift;
    multiplied_tag       <= error_tag;
    multiplied_unity_tap <= error_unity_tap;
  end

  // --------------------------------------------------------------------------
  // Step rounding
  // --------------------------------------------------------------------------

  logic signed [19:0] round_constant;
  logic signed [19:0] round_sum_i;
  logic signed [19:0] round_sum_q;
  // verilator lint_off UNUSEDSIGNAL
  logic signed [19:0] shifted_i;
  logic signed [19:0] shifted_q;
  // verilator lint_on UNUSEDSIGNAL

  assign round_constant = (multiplied_shift == 4'd0) ? 20'sd0 : 20'sd1 <<< (multiplied_shift - 4'd1);
  assign round_sum_i    = 20'(multiplied_i) + round_constant;
  assign round_sum_q    = 20'(multiplied_q) + round_constant;
  assign shifted_i      = round_sum_i >>> multiplied_shift;
  assign shifted_q      = round_sum_q >>> multiplied_shift;

  logic signed [18:0] step_i;
  logic signed [18:0] step_q;
  logic [4:0]         step_tap;
  logic               step_final;
  logic               step_idle;
  logic [8:0]         step_tag;
  logic [4:0]         step_unity_tap;

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      step_tap   <= 5'd0;
      step_final <= 1'b0;
      step_idle  <= 1'b1;
    end else begin
      step_tap   <= multiplied_tap;
      step_final <= multiplied_final;
      step_idle  <= multiplied_idle;
    end
  end

  always_ff @(posedge ring_clk) begin
    step_i         <= multiplied_zero ? 19'sd0 : shifted_i[18:0];
    step_q         <= multiplied_zero ? 19'sd0 : shifted_q[18:0];
    step_tag       <= multiplied_tag;
    step_unity_tap <= multiplied_unity_tap;
  end

  // --------------------------------------------------------------------------
  // Tap words and update point
  // --------------------------------------------------------------------------

  // The taps stay in place. The tap k places behind the head is word
  // (ring_cycle + k) mod 24, so the head is word ring_cycle and the update
  // point reads and rewrites word ring_cycle + UPDATE_SOURCE.
  localparam int HEAD_LEAD   = 23;
  localparam int UPDATE_LEAD = 23 - UPDATE_SOURCE;
  localparam int WRITE_LEAD  = 24 - UPDATE_SOURCE;

  logic signed [19:0] tap_i [24];
  logic signed [19:0] tap_q [24];
  logic [23:0]        head_select;
  logic [23:0]        update_select;
  logic [23:0]        word_write;

  // Word selects
  // The words are addressed from ring_cycle, which must turn exactly with
  // advance and stay at 0 in reset. The head and update registers load the
  // words that are one place ahead of them, in the same edge as the advance.
  // The advance term of a write only saves power, because a waiting lane
  // holds the update register and the step, so the word would be written
  // again with the value that the advance writes.
  always_comb begin
    for (int word = 0; word < 24; word++) begin
      head_select[word]   = (ring_cycle == 5'((word + HEAD_LEAD) % 24));
      update_select[word] = (ring_cycle == 5'((word + UPDATE_LEAD) % 24));
      word_write[word]    = advance & (ring_cycle == 5'((word + WRITE_LEAD) % 24));
    end
  end

  logic signed [19:0] head_next_i;
  logic signed [19:0] head_next_q;
  logic signed [19:0] update_next_i;
  logic signed [19:0] update_next_q;

  always_comb begin
    head_next_i   = 20'sd0;
    head_next_q   = 20'sd0;
    update_next_i = 20'sd0;
    update_next_q = 20'sd0;
    for (int word = 0; word < 24; word++) begin
      head_next_i   = head_next_i | (tap_i[word] & {20{head_select[word]}});
      head_next_q   = head_next_q | (tap_q[word] & {20{head_select[word]}});
      update_next_i = update_next_i | (tap_i[word] & {20{update_select[word]}});
      update_next_q = update_next_q | (tap_q[word] & {20{update_select[word]}});
    end
  end

  // Head and update registers
  // Neither read can meet the word written in the same edge, because the
  // update point trails the head by UPDATE_DELAY places and writes one word
  // per advance.
  logic signed [19:0] head_i_q;
  logic signed [19:0] head_q_q;
  logic signed [19:0] update_i_q;
  logic signed [19:0] update_q_q;

  always_ff @(posedge ring_clk) begin
    head_i_q   <= head_next_i;
    head_q_q   <= head_next_q;
    update_i_q <= update_next_i;
    update_q_q <= update_next_q;
  end

  assign head_i = head_i_q;
  assign head_q = head_q_q;

  // Add and saturate
  logic signed [20:0] sum_i;
  logic signed [20:0] sum_q;
  logic signed [19:0] updated_i;
  logic signed [19:0] updated_q;
  logic signed [19:0] unity_i;
  logic signed [19:0] next_i;
  logic signed [19:0] next_q;
  logic               replace;

  assign sum_i = 21'(update_i_q) + 21'(step_i);
  assign sum_q = 21'(update_q_q) + 21'(step_q);

  always_comb begin
    if (sum_i > 21'sd524287) begin
      updated_i = 20'sd524287;
    end else if (sum_i < -21'sd524288) begin
      updated_i = -20'sd524288;
    end else begin
      updated_i = sum_i[19:0];
    end
  end

  always_comb begin
    if (sum_q > 21'sd524287) begin
      updated_q = 20'sd524287;
    end else if (sum_q < -21'sd524288) begin
      updated_q = -20'sd524288;
    end else begin
      updated_q = sum_q[19:0];
    end
  end

  // A tap leaving for the post-processor, or passing with the error of an
  // idle pass, takes the unity value of the burst that follows. This also
  // clears the taps after reset and after a MAIN_TAP change while idle.
  assign replace = step_final | step_idle;
  assign unity_i = (step_tap == step_unity_tap) ? UNITY : 20'sd0;
  assign next_i  = replace ? unity_i : updated_i;
  assign next_q  = replace ? 20'sd0 : updated_q;

  // One gate per word, so only the written word is clocked
  for (genvar word = 0; word < 24; word++) begin : gen_word
    logic               word_clk;
    logic signed [19:0] word_i;
    logic signed [19:0] word_q;

    peq_clock_gate u_word_gate (
      .clk       (clk),
      .enable    (word_write[word]),
      .scan_en   (scan_en),
      .gated_clk (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word_i <= next_i;
      word_q <= next_q;
    end

    assign tap_i[word] = word_i;
    assign tap_q[word] = word_q;
  end

  // --------------------------------------------------------------------------
  // Hand-off
  // --------------------------------------------------------------------------

  logic signed [19:0] handoff_i;
  logic signed [19:0] handoff_q;
  logic [4:0]         handoff_index;
  logic [8:0]         handoff_tag;

  assign handoff_load = advance & step_final;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      handoff_valid <= 1'b0;
      tap_valid     <= 1'b0;
    end else begin
      handoff_valid <= handoff_load;
      tap_valid     <= handoff_valid;
    end
  end

  always_ff @(posedge handoff_clk or negedge rst_n) begin
    if (!rst_n) begin
      handoff_i     <= 20'sd0;
      handoff_q     <= 20'sd0;
      handoff_index <= 5'd0;
      handoff_tag   <= 9'd0;
    end else begin
      handoff_i     <= updated_i;
      handoff_q     <= updated_q;
      handoff_index <= step_tap;
      handoff_tag   <= step_tag;
    end
  end

  assign last_tap_next = handoff_valid & (handoff_index == 5'd23);

  // Set tap rounding
  // verilator lint_off UNUSEDSIGNAL
  logic signed [20:0] set_sum_i;
  logic signed [20:0] set_sum_q;
  // verilator lint_on UNUSEDSIGNAL
  logic signed [16:0] set_shift_i;
  logic signed [16:0] set_shift_q;
  logic signed [15:0] set_i;
  logic signed [15:0] set_q;

  assign set_sum_i   = 21'(handoff_i) + 21'sd8;
  assign set_sum_q   = 21'(handoff_q) + 21'sd8;
  assign set_shift_i = set_sum_i[20:4];
  assign set_shift_q = set_sum_q[20:4];
  assign set_i       = (set_shift_i > 17'sd32767) ? 16'sd32767 : set_shift_i[15:0];
  assign set_q       = (set_shift_q > 17'sd32767) ? 16'sd32767 : set_shift_q[15:0];

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_index <= 5'd0;
      tap_data  <= 32'd0;
      tap_tag   <= 9'd0;
    end else begin
      tap_index <= handoff_index;
      tap_data  <= {set_i, set_q};
      tap_tag   <= handoff_tag;
    end
  end

endmodule
