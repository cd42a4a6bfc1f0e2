// ----------------------------------------------------------------------------
// peq_lane.sv  LMS lane with pass sequencing and buffer reads
// ----------------------------------------------------------------------------

module peq_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Symbol buffer, port B
  output logic        buf_rd_en,
  output logic [7:0]  buf_rd_addr,
  input  logic [31:0] buf_rd_data,
  input  logic [8:0]  buf_wr_ptr,
  output logic [8:0]  lane_read_ptr,
  output logic [8:0]  lane_keep_ptr,
  output logic        lane_idle,

  // Configuration
  input  logic [4:0]  main_tap,
  input  logic [3:0]  mu_shift,
  input  logic [8:0]  ref_level,
  input  logic        maint_quiet,

  // Hand-off
  output logic        handoff_req,
  output logic        handoff_waiting,
  input  logic        handoff_grant,
  output logic        tap_valid,
  output logic [4:0]  tap_index,
  output logic [31:0] tap_data,
  output logic [8:0]  tap_tag
);

  // The hand-off of a burst starts at cycle D = 6 of the pass after its last
  // pass, which must match the update point in peq_tap_ring.
  localparam logic [4:0] HANDOFF_CYCLE = 5'd6;

  // Pass kinds
  localparam logic [1:0] KIND_NONE    = 2'd0;
  localparam logic [1:0] KIND_SYMBOL  = 2'd1;
  localparam logic [1:0] KIND_HANDOFF = 2'd2;
  localparam logic [1:0] KIND_FLUSH   = 2'd3;

  // A burst's hand-off runs from cycle D of the pass after its last pass to
  // cycle D-1 of the pass after that. Without a following symbol these two
  // passes run with the filter idle, as a hand-off pass and a flush pass.
  // When the next burst's first pass starts the hand-off and its second word
  // is not written when that pass ends, the first pass is repeated, so that
  // the hand-off never waits for the next burst's sender.

  // --------------------------------------------------------------------------
  // Pass issue
  // --------------------------------------------------------------------------

  logic       issue_busy;
  logic [4:0] issue_cycle;
  logic [1:0] pass_kind;
  logic [7:0] pass_base;
  logic       pass_handoff;
  logic       pass_last;
  logic [8:0] read_ptr;
  logic [8:0] keep_ptr;
  logic       repeat_due;
  logic [1:0] handoff_pending;
  logic       handoff_active;
  logic       grant_stale;
  logic       last_pulse;
  logic       mark_pulse;
  logic       last_tap_next;

  logic       symbol_ready;
  logic       burst_ended;
  logic       grant_ready;
  logic       start_symbol;
  logic       start_handoff;
  logic       start_flush;
  logic       start_repeat;
  logic       start_pass;
  logic       first_waiting;
  logic       at_handoff_cycle;
  logic       grant_wait;
  logic       handoff_start;
  logic       issue;
  logic [1:0] issue_kind;
  logic [7:0] issue_base;
  logic       issue_read;

  assign symbol_ready     = (buf_wr_ptr != read_ptr);
  assign burst_ended      = (pass_kind == KIND_SYMBOL) & pass_last;
  assign grant_ready      = handoff_grant & ~handoff_active & ~grant_stale;

  assign start_symbol     = ~issue_busy & ~maint_quiet & symbol_ready & ~repeat_due;
  assign start_handoff    = ~issue_busy & ~maint_quiet & ~symbol_ready & burst_ended;
  assign start_flush      = ~issue_busy & ~maint_quiet & ~symbol_ready & (pass_kind == KIND_HANDOFF);
  assign start_repeat     = ~issue_busy & ~maint_quiet & repeat_due;
  assign start_pass       = start_symbol | start_handoff | start_flush | start_repeat;
  assign first_waiting    = ~issue_busy & (pass_kind == KIND_SYMBOL) & pass_handoff & ~pass_last;

  assign at_handoff_cycle = issue_busy & pass_handoff & (issue_cycle == HANDOFF_CYCLE);
  assign grant_wait       = at_handoff_cycle & ~grant_ready;
  assign handoff_start    = at_handoff_cycle & grant_ready;
  assign issue            = start_pass | (issue_busy & ~grant_wait);

  always_comb begin
    if (issue_busy) begin
      issue_kind = pass_kind;
    end else if (start_symbol | start_repeat) begin
      issue_kind = KIND_SYMBOL;
    end else if (start_handoff) begin
      issue_kind = KIND_HANDOFF;
    end else begin
      issue_kind = KIND_FLUSH;
    end
  end

  // A hand-off pass has no symbol of its own, so its cycle 0 word is never
  // written yet and is not read. A repeated pass reads the words of the pass
  // before it.
  assign issue_base = (issue_busy | repeat_due) ? pass_base : read_ptr[7:0];
  assign issue_read = issue & ((issue_kind == KIND_SYMBOL) | ((issue_kind == KIND_HANDOFF) & (issue_cycle != 5'd0)));

  // A repeat is decided a cycle ahead, so that the buffer address does not
  // wait for the write pointer compare.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      repeat_due <= 1'b0;
    end else begin
      repeat_due <= first_waiting & ~maint_quiet & ~symbol_ready & ~repeat_due;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_busy   <= 1'b0;
      issue_cycle  <= 5'd0;
      pass_kind    <= KIND_NONE;
      pass_base    <= 8'd0;
      pass_handoff <= 1'b0;
      pass_last    <= 1'b0;
    end else begin
      if (issue) begin
        issue_busy  <= (issue_cycle != 5'd23);
        issue_cycle <= (issue_cycle == 5'd23) ? 5'd0 : issue_cycle + 5'd1;
      end
      if (start_pass) begin
        pass_kind    <= issue_kind;
        pass_base    <= issue_base;
        pass_handoff <= burst_ended;
        pass_last    <= 1'b0;
      end else if (last_pulse) begin
        pass_last <= 1'b1;
      end else if (mark_pulse) begin
        pass_kind <= KIND_FLUSH;
      end
    end
  end

  // Buffer pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_ptr <= 9'd0;
      keep_ptr <= 9'd488;
    end else if (start_symbol) begin
      read_ptr <= read_ptr + 9'd1;
      keep_ptr <= keep_ptr + 9'd1;
    end
  end

  assign lane_read_ptr = read_ptr;
  assign lane_keep_ptr = keep_ptr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buf_rd_en   <= 1'b0;
      buf_rd_addr <= 8'd0;
    end else begin
      buf_rd_en   <= issue_read;
      buf_rd_addr <= issue_base - 8'(issue_cycle);
    end
  end

  // --------------------------------------------------------------------------
  // Read pipeline
  // --------------------------------------------------------------------------

  // A ring cycle runs three cycles after its issue, behind the address
  // register, the buffer read and the word register. A wait in the issue
  // reaches the filter, slicer and ring three cycles later.

  logic       address_valid;
  logic [4:0] address_cycle;
  logic       address_symbol;
  logic       address_read;
  logic       address_repeat;
  logic       memory_valid;
  logic [4:0] memory_cycle;
  logic       memory_symbol;
  logic       memory_read;
  logic       memory_repeat;
  logic       ring_valid;
  logic [4:0] ring_cycle;
  logic       ring_symbol;
  logic       ring_repeat;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      address_valid  <= 1'b0;
      address_cycle  <= 5'd0;
      address_symbol <= 1'b0;
      address_read   <= 1'b0;
      address_repeat <= 1'b0;
      memory_valid   <= 1'b0;
      memory_cycle   <= 5'd0;
      memory_symbol  <= 1'b0;
      memory_read    <= 1'b0;
      memory_repeat  <= 1'b0;
      ring_valid     <= 1'b0;
      ring_cycle     <= 5'd0;
      ring_symbol    <= 1'b0;
      ring_repeat    <= 1'b0;
    end else begin
      address_valid  <= issue;
      address_cycle  <= issue_cycle;
      address_symbol <= (issue_kind == KIND_SYMBOL);
      address_read   <= issue_read;
      address_repeat <= start_repeat;
      memory_valid   <= address_valid;
      memory_cycle   <= address_cycle;
      memory_symbol  <= address_symbol;
      memory_read    <= address_read;
      memory_repeat  <= address_repeat;
      ring_valid     <= memory_valid;
      ring_cycle     <= memory_cycle;
      ring_symbol    <= memory_symbol;
      ring_repeat    <= memory_repeat;
    end
  end

  // Symbol word beside the buffer
  logic              word_clk;
  logic              word_first;
  logic              word_last;
  logic              word_mark;
  logic [8:0]        word_tag;
  logic signed [9:0] symbol_i;
  logic signed [9:0] symbol_q;

  peq_clock_gate u_word_gate (
    .clk       (clk),
    .enable    (memory_read),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_first <= buf_rd_data[31];
    word_last  <= buf_rd_data[30];
    word_tag   <= buf_rd_data[29:21];
    word_mark  <= buf_rd_data[20];
    symbol_i   <= buf_rd_data[19:10];
    symbol_q   <= buf_rd_data[9:0];
  end

  // --------------------------------------------------------------------------
  // Pass parameters
  // --------------------------------------------------------------------------

  logic       pass_start;
  logic       first_now;
  logic       pass_load;
  logic       config_load;
  logic       pass_clk;
  logic       config_clk;
  logic       pass_enable;
  logic       config_enable;

  logic       current_symbol;
  logic       current_first;
  logic       current_last;
  logic [4:0] current_index;
  logic       current_train;
  logic       previous_symbol;
  logic       previous_last;
  logic [4:0] previous_index;
  logic       previous_train;
  logic [3:0] previous_shift;
  logic [8:0] previous_reference;
  logic [8:0] previous_tag;
  logic [4:0] burst_main_tap;
  logic [3:0] burst_shift;
  logic [8:0] burst_reference;
  logic [8:0] burst_tag;

  logic [4:0] main_tap_q;
  logic [3:0] mu_shift_q;
  logic [8:0] ref_level_q;
  logic [4:0] main_tap_now;
  logic [4:0] index_now;
  logic       use_unity;
  logic [4:0] next_cycle;
  logic [4:0] next_index;
  logic       next_symbol_zero;
  logic       next_unity_hit;

  // Local copies of CONFIG
  // CONFIG comes from the register file across the die and changes only
  // while the block is idle, so the lane reads it through one register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      main_tap_q  <= 5'd0;
      mu_shift_q  <= 4'd0;
      ref_level_q <= 9'd0;
    end else begin
      main_tap_q  <= main_tap;
      mu_shift_q  <= mu_shift;
      ref_level_q <= ref_level;
    end
  end

  assign pass_start  = (ring_cycle == 5'd0);
  assign first_now   = ring_symbol & word_first;
  assign pass_load   = ring_valid & pass_start;
  assign config_load = pass_load & first_now;
  assign last_pulse  = pass_load & ring_symbol & word_last;
  assign mark_pulse  = pass_load & ring_symbol & word_mark;

  // MAIN_TAP is read straight from the input in cycle 0 of a first pass,
  // before the burst register holds it.
  assign main_tap_now = (pass_start & first_now) ? main_tap_q : burst_main_tap;
  assign use_unity    = pass_start ? first_now : current_first;

  // Operand flags of the next ring cycle
  assign next_cycle       = (ring_cycle == 5'd23) ? 5'd0 : ring_cycle + 5'd1;
  assign next_index       = pass_start ? index_now : current_index;
  assign next_symbol_zero = (next_cycle != 5'd0) & (next_cycle > next_index);
  assign next_unity_hit   = (next_cycle == main_tap_now);

  always_comb begin
    if (!ring_symbol) begin
      index_now = current_index;
    end else if (word_first) begin
      index_now = 5'd0;
    end else if (current_index == 5'd24) begin
      index_now = 5'd24;
    end else begin
      index_now = current_index + 5'd1;
    end
  end

  // Open the gates during reset too, so that a reset held from power-up
  // reaches these registers in simulation as well.
  assign pass_enable   = pass_load | ~rst_n;
  assign config_enable = config_load | ~rst_n;

  peq_clock_gate u_pass_gate (
    .clk       (clk),
    .enable    (pass_enable),
    .scan_en   (scan_en),
    .gated_clk (pass_clk)
  );

  peq_clock_gate u_config_gate (
    .clk       (clk),
    .enable    (config_enable),
    .scan_en   (scan_en),
    .gated_clk (config_clk)
  );

  // A repeated first pass gives the same sum as the pass before it. It takes
  // an idle error, which leaves the unity taps as they are, so that the
  // burst's first error is applied once, by the pass after it.
  always_ff @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      current_symbol     <= 1'b0;
      current_first      <= 1'b0;
      current_last       <= 1'b0;
      current_index      <= 5'd24;
      current_train      <= 1'b0;
      previous_symbol    <= 1'b0;
      previous_last      <= 1'b0;
      previous_index     <= 5'd24;
      previous_train     <= 1'b0;
      previous_shift     <= 4'd0;
      previous_reference <= 9'd0;
      previous_tag       <= 9'd0;
    end else begin
      current_symbol     <= ring_symbol & ~word_mark;
      current_first      <= first_now;
      current_last       <= ring_symbol & word_last;
      current_index      <= index_now;
      current_train      <= (index_now >= main_tap_now);
      previous_symbol    <= current_symbol & ~ring_repeat;
      previous_last      <= current_last;
      previous_index     <= current_index;
      previous_train     <= current_train;
      previous_shift     <= burst_shift;
      previous_reference <= burst_reference;
      previous_tag       <= burst_tag;
    end
  end

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_main_tap  <= 5'd0;
      burst_shift     <= 4'd0;
      burst_reference <= 9'd0;
      burst_tag       <= 9'd0;
    end else begin
      burst_main_tap  <= main_tap_q;
      burst_shift     <= mu_shift_q;
      burst_reference <= ref_level_q;
      burst_tag       <= word_tag;
    end
  end

  // --------------------------------------------------------------------------
  // Filter, slicer and tap ring
  // --------------------------------------------------------------------------

  logic signed [19:0] head_i;
  logic signed [19:0] head_q;
  logic signed [34:0] sum_i;
  logic signed [34:0] sum_q;
  logic signed [7:0]  error_i;
  logic signed [7:0]  error_q;
  logic [4:0]         error_index;
  logic [3:0]         error_shift;
  logic               error_final;
  logic               error_idle;
  logic [8:0]         error_tag;
  logic [4:0]         error_unity_tap;

  peq_lane_filter u_filter (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .advance          (ring_valid),
    .tap_i            (head_i),
    .tap_q            (head_q),
    .use_unity        (use_unity),
    .first_unity_hit  (main_tap_q == 5'd0),
    .next_unity_hit   (next_unity_hit),
    .symbol_i         (symbol_i),
    .symbol_q         (symbol_q),
    .next_symbol_zero (next_symbol_zero),
    .first_product    (pass_start),
    .sum_i            (sum_i),
    .sum_q            (sum_q)
  );

  peq_slicer u_slicer (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .output_load     (ring_valid & (ring_cycle == 5'd2)),
    .error_load      (ring_valid & (ring_cycle == 5'd3)),
    .sum_i           (sum_i),
    .sum_q           (sum_q),
    .pass_symbol     (previous_symbol),
    .pass_train      (previous_train),
    .pass_last       (previous_last),
    .pass_index      (previous_index),
    .pass_shift      (previous_shift),
    .pass_reference  (previous_reference),
    .pass_tag        (previous_tag),
    .unity_tap       (burst_main_tap),
    .error_i         (error_i),
    .error_q         (error_q),
    .error_index     (error_index),
    .error_shift     (error_shift),
    .error_final     (error_final),
    .error_idle      (error_idle),
    .error_tag       (error_tag),
    .error_unity_tap (error_unity_tap)
  );

  peq_tap_ring u_ring (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .advance         (ring_valid),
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

  // --------------------------------------------------------------------------
  // Hand-off request
  // --------------------------------------------------------------------------

  // After tap 23 the grant is taken as stale until the sequencer has lowered
  // it once, so the next burst's hand-off waits for a grant of its own. A
  // burst that ends while the one before it is still handed off is flagged
  // at once, so that it takes its place in the hand-off order when it ends
  // and not when the grant before it is released.
  logic [1:0] pending_next;
  logic       active_next;
  logic       stale_next;

  assign pending_next = handoff_pending + 2'(last_pulse) - 2'(handoff_start);
  assign active_next  = handoff_start | (handoff_active & ~last_tap_next);
  assign stale_next   = last_tap_next | (grant_stale & handoff_grant);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      handoff_pending <= 2'd0;
      handoff_active  <= 1'b0;
      grant_stale     <= 1'b0;
      handoff_req     <= 1'b0;
      handoff_waiting <= 1'b0;
    end else begin
      handoff_pending <= pending_next;
      handoff_active  <= active_next;
      grant_stale     <= stale_next;
      handoff_req     <= ((pending_next != 2'd0) | active_next) & ~stale_next;
      handoff_waiting <= active_next & (pending_next != 2'd0);
    end
  end

  // --------------------------------------------------------------------------
  // Idle
  // --------------------------------------------------------------------------

  // Idle follows the write pointer in the same cycle, so that a symbol
  // written at the last edge is never missed by a drain.
  assign lane_idle = ~issue_busy & ~symbol_ready & ((pass_kind == KIND_NONE) | (pass_kind == KIND_FLUSH)) & ~address_valid & ~memory_valid & ~ring_valid & (handoff_pending == 2'd0) & ~handoff_active;

endmodule
