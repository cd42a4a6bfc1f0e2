// ----------------------------------------------------------------------------
// peq_post.sv  Post-processor: normalize, merge, write back, send
// ----------------------------------------------------------------------------

module peq_post (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [4:0]  main_tap,

  // Lane set
  input  logic        in_valid,
  input  logic [4:0]  in_index,
  input  logic [31:0] in_data,
  input  logic [8:0]  in_tag,
  output logic        inbuf_free,

  // Store ownership
  output logic        post_store_req,
  input  logic        post_store_gnt,

  // Merge port
  output logic        merge_read,
  output logic        merge_write,
  output logic [8:0]  merge_addr,
  output logic [3:0]  merge_bank,
  output logic [63:0] merge_wdata,
  output logic [4:0]  merge_tap,
  input  logic [31:0] merge_tap_data,

  // Coefficient stream
  output logic        coef_valid,
  output logic [63:0] coef_data,
  output logic [11:0] coef_tag,
  output logic        coef_last,
  input  logic        coef_ready,

  // Completion
  output logic        set_done,
  output logic [8:0]  set_done_tag,
  output logic        set_sent,
  output logic        post_idle
);

  localparam logic [1:0] KIND_CONV   = 2'd0;
  localparam logic [1:0] KIND_POWER  = 2'd1;
  localparam logic [1:0] KIND_FACTOR = 2'd2;
  localparam logic [1:0] KIND_SCALE  = 2'd3;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_POWER,
    STATE_GRANT,
    STATE_READ,
    STATE_CONV,
    STATE_FACTOR,
    STATE_SCALE,
    STATE_SEND
  } state_t;

  state_t state_q;
  logic   copy;

  // --------------------------------------------------------------------------
  // Input buffer
  // --------------------------------------------------------------------------

  logic [31:0] input_word_q [24];
  logic [8:0]  input_tag_q;
  logic        input_full_q;
  logic        input_filling_q;
  logic        input_complete;

  assign input_complete = in_valid && (in_index == 5'd23);

  for (genvar i = 0; i < 24; i++) begin : gen_input
    logic word_clk;

    peq_clock_gate u_gate (
      .clk       (clk),
      .enable    (in_valid && (in_index == 5'(i))),
      .scan_en   (scan_en),
      .gated_clk (word_clk)
    );

    logic [31:0] word_q;

    always_ff @(posedge word_clk) begin
      word_q <= in_data;
    end

    assign input_word_q[i] = word_q;
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      input_tag_q <= in_tag;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_full_q    <= 1'b0;
      input_filling_q <= 1'b0;
      inbuf_free      <= 1'b1;
    end else begin
      if (input_complete) begin
        input_full_q <= 1'b1;
      end else if (copy) begin
        input_full_q <= 1'b0;
      end

      if (in_valid) begin
        input_filling_q <= !input_complete;
      end

      inbuf_free <= !input_complete && (copy || !input_full_q);
    end
  end

  // --------------------------------------------------------------------------
  // Merge set
  // --------------------------------------------------------------------------

  // The whole set moves from the input buffer in one cycle when a merge
  // starts, so the buffer is free again for the next lane at once.
  logic [31:0] set_word_q [24];
  logic        set_clk;
  logic [8:0]  tag_q;
  logic [4:0]  main_q;

  peq_clock_gate u_set_gate (
    .clk       (clk),
    .enable    (copy),
    .scan_en   (scan_en),
    .gated_clk (set_clk)
  );

  always_ff @(posedge set_clk) begin
    for (int i = 0; i < 24; i++) begin
      set_word_q[i] <= input_word_q[i];
    end
  end

  always_ff @(posedge clk) begin
    if (copy) begin
      tag_q  <= input_tag_q;
      main_q <= main_tap;
    end
  end

  // --------------------------------------------------------------------------
  // Issue sequence
  // --------------------------------------------------------------------------

  logic [4:0] k_q;
  logic [4:0] j_q;
  logic [5:0] k_plus_m_q;
  logic [4:0] j_low_q;
  logic [1:0] read_wait_q;
  logic       factor_issued_q;
  logic       g_valid_q;
  logic       divider_done;
  logic       last_write;

  logic       issue_valid;
  logic [1:0] issue_kind;
  logic       issue_first;
  logic       issue_last;
  logic [4:0] issue_k;
  logic [4:0] issue_j;
  logic       conv_step;
  logic       conv_end;
  logic       insert_factor;
  logic       scale_step;
  logic       scale_issued_q;

  logic [5:0] next_k_plus_m;

  // A tap's sum runs over j_low..j_high with s index k+m-j, so the sum ends
  // when the s index reaches j_low.
  assign insert_factor = (state_q == STATE_CONV) && divider_done && !factor_issued_q
                         && (j_q == j_low_q);
  assign conv_step     = (state_q == STATE_CONV) && !insert_factor;
  assign conv_end      = conv_step && (merge_tap == j_low_q) && (k_q == 5'd23);
  assign scale_step    = (state_q == STATE_SCALE) && g_valid_q && !scale_issued_q;
  assign next_k_plus_m = k_plus_m_q + 6'd1;

  always_comb begin
    issue_valid = 1'b0;
    issue_kind  = KIND_CONV;
    issue_first = 1'b0;
    issue_last  = 1'b0;
    issue_k     = k_q;
    issue_j     = main_q;
    unique case (state_q)
      STATE_POWER: begin
        issue_valid = 1'b1;
        issue_kind  = KIND_POWER;
      end
      STATE_CONV: begin
        issue_valid = 1'b1;
        if (insert_factor) begin
          issue_kind = KIND_FACTOR;
        end else begin
          issue_first = (j_q == j_low_q);
          issue_last  = (merge_tap == j_low_q);
          issue_j     = j_q;
        end
      end
      STATE_FACTOR: begin
        issue_valid = divider_done;
        issue_kind  = KIND_FACTOR;
      end
      STATE_SCALE: begin
        issue_valid = scale_step;
        issue_kind  = KIND_SCALE;
      end
      default: begin
        issue_valid = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q         <= STATE_IDLE;
      post_store_req  <= 1'b0;
      merge_read      <= 1'b0;
      factor_issued_q <= 1'b0;
      read_wait_q     <= 2'd0;
      k_q             <= 5'd0;
      j_q             <= 5'd0;
      k_plus_m_q      <= 6'd0;
      j_low_q         <= 5'd0;
      merge_tap       <= 5'd0;
    end else begin
      merge_read <= 1'b0;

      if (last_write) begin
        post_store_req <= 1'b0;
      end

      unique case (state_q)
        STATE_IDLE: begin
          if (copy) begin
            state_q         <= STATE_POWER;
            post_store_req  <= 1'b1;
            factor_issued_q <= 1'b0;
          end
        end

        STATE_POWER: begin
          state_q <= STATE_GRANT;
        end

        STATE_GRANT: begin
          k_q        <= 5'd0;
          j_q        <= 5'd0;
          k_plus_m_q <= {1'b0, main_q};
          j_low_q    <= 5'd0;
          merge_tap  <= main_q;
          if (post_store_gnt) begin
            state_q     <= STATE_READ;
            merge_read  <= 1'b1;
            read_wait_q <= 2'd2;
          end
        end

        // Taps are selected from the capture flops, which hold the set from
        // the third cycle after the read.
        STATE_READ: begin
          read_wait_q <= read_wait_q - 2'd1;
          if (read_wait_q == 2'd0) begin
            state_q <= STATE_CONV;
          end
        end

        STATE_CONV: begin
          if (insert_factor) begin
            factor_issued_q <= 1'b1;
          end else if (merge_tap == j_low_q) begin
            k_q        <= k_q + 5'd1;
            k_plus_m_q <= next_k_plus_m;
            j_q        <= (next_k_plus_m > 6'd23) ? 5'(next_k_plus_m - 6'd23) : 5'd0;
            j_low_q    <= (next_k_plus_m > 6'd23) ? 5'(next_k_plus_m - 6'd23) : 5'd0;
            merge_tap  <= (next_k_plus_m > 6'd23) ? 5'd23 : 5'(next_k_plus_m);
            if (conv_end) begin
              k_q     <= 5'd0;
              state_q <= factor_issued_q ? STATE_SCALE : STATE_FACTOR;
            end
          end else begin
            j_q       <= j_q + 5'd1;
            merge_tap <= merge_tap - 5'd1;
          end
        end

        STATE_FACTOR: begin
          if (divider_done) begin
            factor_issued_q <= 1'b1;
            state_q         <= STATE_SCALE;
          end
        end

        STATE_SCALE: begin
          if (last_write) begin
            state_q <= STATE_SEND;
          end
          if (scale_step) begin
            k_q <= k_q + 5'd1;
          end
        end

        STATE_SEND: begin
          if (coef_valid && coef_ready && coef_last) begin
            state_q <= STATE_IDLE;
          end
        end

        default: begin
          state_q <= STATE_IDLE;
        end
      endcase
    end
  end

  assign copy = (state_q == STATE_IDLE) && input_full_q;

  // Scale operations stop after tap 23
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scale_issued_q <= 1'b0;
    end else if (copy) begin
      scale_issued_q <= 1'b0;
    end else if (scale_step && (k_q == 5'd23)) begin
      scale_issued_q <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Operand stage
  // --------------------------------------------------------------------------

  logic       operand_valid_q;
  logic [1:0] operand_kind_q;
  logic       operand_first_q;
  logic       operand_last_q;
  logic [4:0] operand_k_q;
  logic [31:0]        operand_word_q;
  logic signed [19:0] operand_q_re_q;
  logic signed [19:0] operand_q_im_q;
  logic signed [19:0] result_q_re [24];
  logic signed [19:0] result_q_im [24];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid_q <= 1'b0;
    end else begin
      operand_valid_q <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    operand_kind_q  <= issue_kind;
    operand_first_q <= issue_first;
    operand_last_q  <= issue_last;
    operand_k_q     <= issue_k;
  end

  // The set word and q(k) are selected ahead of the operand register, so
  // that only the kind's sign changes lie between it and the MAC.
  always_ff @(posedge clk) begin
    operand_word_q <= set_word_q[issue_j];
  end

  // q(k) is read only by a scale operation, so it loads with scale_step alone,
  // and keeps that condition so that the gate saves clock power only.
  logic scale_clk;

  peq_clock_gate u_scale_gate (
    .clk       (clk),
    .enable    (scale_step),
    .scan_en   (scan_en),
    .gated_clk (scale_clk)
  );

  always_ff @(posedge scale_clk) begin
    if (scale_step) begin
      operand_q_re_q <= result_q_re[issue_k];
      operand_q_im_q <= result_q_im[issue_k];
    end
  end

  logic [31:0]        set_word;
  logic signed [19:0] c_re;
  logic signed [19:0] c_im;
  logic signed [19:0] s_re;
  logic signed [19:0] s_im;
  logic signed [19:0] q_re;
  logic signed [19:0] q_im;
  logic signed [19:0] g_re_q;
  logic signed [19:0] g_im_q;
  logic [18:0]        reciprocal;
  logic signed [19:0] a_re;
  logic signed [19:0] a_im;
  logic signed [19:0] b_re;
  logic signed [19:0] b_im;

  assign set_word = operand_word_q;
  assign c_re     = 20'($signed(set_word[31:16]));
  assign c_im     = 20'($signed(set_word[15:0]));
  assign s_re     = 20'($signed(merge_tap_data[31:16]));
  assign s_im     = 20'($signed(merge_tap_data[15:0]));
  assign q_re     = operand_q_re_q;
  assign q_im     = operand_q_im_q;

  always_comb begin
    unique case (operand_kind_q)
      KIND_POWER: begin
        a_re = c_re;
        a_im = c_im;
        b_re = c_re;
        b_im = -c_im;
      end
      KIND_FACTOR: begin
        a_re = c_re;
        a_im = -c_im;
        b_re = {1'b0, reciprocal};
        b_im = 20'sd0;
      end
      KIND_SCALE: begin
        a_re = q_re;
        a_im = q_im;
        b_re = g_re_q;
        b_im = g_im_q;
      end
      default: begin
        a_re = c_re;
        a_im = c_im;
        b_re = s_re;
        b_im = s_im;
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // Multiply-accumulate and reciprocal
  // --------------------------------------------------------------------------

  logic               result_valid;
  logic [1:0]         result_kind;
  logic [4:0]         result_index;
  logic signed [19:0] result_re;
  logic signed [19:0] result_im;
  logic [31:0]        result_power;

  peq_post_mac u_mac (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .issue_valid  (operand_valid_q),
    .issue_kind   (operand_kind_q),
    .issue_first  (operand_first_q),
    .issue_last   (operand_last_q),
    .issue_index  (operand_k_q),
    .a_re         (a_re),
    .a_im         (a_im),
    .b_re         (b_re),
    .b_im         (b_im),
    .result_valid (result_valid),
    .result_kind  (result_kind),
    .result_index (result_index),
    .result_re    (result_re),
    .result_im    (result_im),
    .result_power (result_power)
  );

  peq_post_divider u_divider (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .clear      (copy),
    .start      (result_valid && (result_kind == KIND_POWER)),
    .power      (result_power),
    .done       (divider_done),
    .reciprocal (reciprocal)
  );

  logic factor_load;
  logic factor_clk;

  assign factor_load = result_valid && (result_kind == KIND_FACTOR);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      g_valid_q <= 1'b0;
    end else if (copy) begin
      g_valid_q <= 1'b0;
    end else if (factor_load) begin
      g_valid_q <= 1'b1;
    end
  end

  peq_clock_gate u_factor_gate (
    .clk       (clk),
    .enable    (factor_load),
    .scan_en   (scan_en),
    .gated_clk (factor_clk)
  );

  always_ff @(posedge factor_clk) begin
    if (factor_load) begin
      g_re_q <= result_re;
      g_im_q <= result_im;
    end
  end

  // --------------------------------------------------------------------------
  // Result buffer
  // --------------------------------------------------------------------------

  // Each word holds q(k) after the convolution and o(k) after scaling.
  logic result_write;

  assign result_write = result_valid
                        && ((result_kind == KIND_CONV) || (result_kind == KIND_SCALE));

  for (genvar i = 0; i < 24; i++) begin : gen_result
    logic word_clk;

    peq_clock_gate u_gate (
      .clk       (clk),
      .enable    (result_write && (result_index == 5'(i))),
      .scan_en   (scan_en),
      .gated_clk (word_clk)
    );

    logic signed [19:0] re_q;
    logic signed [19:0] im_q;

    always_ff @(posedge word_clk) begin
      re_q <= result_re;
      im_q <= result_im;
    end

    assign result_q_re[i] = re_q;
    assign result_q_im[i] = im_q;
  end

  // Pair read for store writes and beats
  logic [3:0]  pair_index;
  logic [63:0] pair_word;

  always_comb begin
    pair_word = {result_q_re[2 * pair_index + 1][15:0], result_q_im[2 * pair_index + 1][15:0],
                 result_q_re[2 * pair_index][15:0],     result_q_im[2 * pair_index][15:0]};
  end

  // --------------------------------------------------------------------------
  // Store write-back
  // --------------------------------------------------------------------------

  // Bank b is written in the cycle after o(2b+1) enters the result buffer.
  logic       write_pending_q;
  logic [3:0] write_bank_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending_q <= 1'b0;
      write_bank_q    <= 4'd0;
      merge_write     <= 1'b0;
      merge_bank      <= 4'd0;
    end else begin
      write_pending_q <= result_valid && (result_kind == KIND_SCALE) && result_index[0];
      write_bank_q    <= result_index[4:1];
      merge_write     <= write_pending_q;
      if (write_pending_q) begin
        merge_bank <= write_bank_q;
      end
    end
  end

  logic write_clk;

  peq_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (write_pending_q),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (write_pending_q) begin
      merge_wdata <= pair_word;
    end
  end

  assign merge_addr = tag_q;
  assign last_write = merge_write && (merge_bank == 4'd11);

  // --------------------------------------------------------------------------
  // Coefficient output
  // --------------------------------------------------------------------------

  // coef_ready enables the output register in its own cycle, so a beat is
  // replaced exactly at the edge that transfers it.
  logic [3:0] beat_q;
  logic       output_enable;
  logic       beat_load;

  assign output_enable = !coef_valid || coef_ready;
  assign beat_load     = (state_q == STATE_SEND) && (beat_q != 4'd12);
  assign pair_index    = (state_q == STATE_SEND) ? beat_q : write_bank_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_valid <= 1'b0;
      beat_q     <= 4'd0;
    end else begin
      if (output_enable) begin
        coef_valid <= beat_load;
        if (beat_load) begin
          beat_q <= beat_q + 4'd1;
        end
      end
      if (copy) begin
        beat_q <= 4'd0;
      end
    end
  end

  // Beat registers
  // The gate leaves coef_ready out of its enable, because the pin arrives
  // late in the cycle. It is open during reset too, so that a reset held from
  // power-up reaches these registers in simulation as well.
  logic beat_enable;
  logic beat_clk;

  assign beat_enable = beat_load | ~rst_n;

  peq_clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (beat_enable),
    .scan_en   (scan_en),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge beat_clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_last <= 1'b0;
      coef_tag  <= 12'd0;
      coef_data <= 64'd0;
    end else if (output_enable && beat_load) begin
      coef_data <= pair_word;
      coef_last <= (beat_q == 4'd11);
      coef_tag  <= {3'b000, tag_q};
    end
  end

  // --------------------------------------------------------------------------
  // Completion
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      set_done     <= 1'b0;
      set_done_tag <= 9'd0;
      post_idle    <= 1'b1;
    end else begin
      set_done     <= coef_valid && coef_ready && coef_last;
      set_done_tag <= tag_q;
      post_idle    <= (state_q == STATE_IDLE) && !input_full_q && !input_filling_q && !in_valid;
    end
  end

  assign set_sent = set_done;

endmodule
