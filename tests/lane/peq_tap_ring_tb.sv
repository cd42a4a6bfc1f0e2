// ----------------------------------------------------------------------------
// peq_tap_ring_tb.sv  Tap words against the release 1.2 tap ring
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module peq_tap_ring_tb;

  localparam real                PERIOD    = 8.138;
  localparam logic signed [19:0] UNITY     = 20'sd131072;
  localparam logic signed [19:0] TAP_MAX   = 20'sd524287;
  localparam logic signed [19:0] TAP_MIN   = -20'sd524288;
  localparam int                 MAX_SHOWN = 10;

  // --------------------------------------------------------------------------
  // Clock and run options
  // --------------------------------------------------------------------------

  logic clk = 1'b0;

  always #(PERIOD / 2) clk = ~clk;

  int unsigned seed;
  int          cycles;
  int          skip_cycle;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 200000;
    end
    // A failing input of the ring cycle check: ring_cycle skips a place once
    if (!$value$plusargs("skip_cycle=%d", skip_cycle)) begin
      skip_cycle = -1;
    end
  end

  // --------------------------------------------------------------------------
  // Inputs, as the lane drives them
  // --------------------------------------------------------------------------

  logic              rst_n           = 1'b1;
  logic              advance         = 1'b0;
  logic [4:0]        ring_cycle      = 5'd0;
  logic signed [9:0] symbol_i        = 10'sd0;
  logic signed [9:0] symbol_q        = 10'sd0;
  logic signed [7:0] error_i         = 8'sd0;
  logic signed [7:0] error_q         = 8'sd0;
  logic [4:0]        error_index     = 5'd0;
  logic [3:0]        error_shift     = 4'd0;
  logic              error_final     = 1'b0;
  logic              error_idle      = 1'b1;
  logic [8:0]        error_tag       = 9'd0;
  logic [4:0]        error_unity_tap = 5'd0;

  // --------------------------------------------------------------------------
  // Both designs
  // --------------------------------------------------------------------------

  logic signed [19:0] new_head_i;
  logic signed [19:0] new_head_q;
  logic               new_tap_valid;
  logic [4:0]         new_tap_index;
  logic [31:0]        new_tap_data;
  logic [8:0]         new_tap_tag;
  logic               new_last_tap_next;

  logic signed [19:0] old_head_i;
  logic signed [19:0] old_head_q;
  logic               old_tap_valid;
  logic [4:0]         old_tap_index;
  logic [31:0]        old_tap_data;
  logic [8:0]         old_tap_tag;
  logic               old_last_tap_next;

  peq_tap_ring u_words (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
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
    .head_i          (new_head_i),
    .head_q          (new_head_q),
    .tap_valid       (new_tap_valid),
    .tap_index       (new_tap_index),
    .tap_data        (new_tap_data),
    .tap_tag         (new_tap_tag),
    .last_tap_next   (new_last_tap_next)
  );

  peq_tap_ring_baseline u_ring (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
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
    .head_i          (old_head_i),
    .head_q          (old_head_q),
    .tap_valid       (old_tap_valid),
    .tap_index       (old_tap_index),
    .tap_data        (old_tap_data),
    .tap_tag         (old_tap_tag),
    .last_tap_next   (old_last_tap_next)
  );

  // --------------------------------------------------------------------------
  // Known places of the ring
  // --------------------------------------------------------------------------

  // Neither design resets its taps, and the ring also turns during reset, so
  // a tap left from before a reset can differ between the two. A place of
  // the ring counts as known once a replacement (final or idle step) has
  // written it since the last reset, or an update of a known tap. The head
  // is compared while place 0 is known, and tap_data while the tap that it
  // was rounded from was known. All other outputs are compared in every
  // cycle from the first reset on, during reset too.
  bit known [24];
  bit multiplied_final;
  bit multiplied_idle;
  bit step_final;
  bit step_idle;
  bit handoff_valid;
  bit handoff_known;
  bit output_known;

  // One clock edge of the model, from the inputs that the edge sampled
  task automatic follow_edge();
    bit next_known [24];
    if (!rst_n) begin
      for (int place = 0; place < 24; place++) begin
        known[place] = 1'b0;
      end
      multiplied_final = 1'b0;
      multiplied_idle  = 1'b1;
      step_final       = 1'b0;
      step_idle        = 1'b1;
      handoff_valid    = 1'b0;
      handoff_known    = 1'b1;
      output_known     = 1'b1;
      return;
    end
    if (handoff_valid) begin
      output_known = handoff_known;
    end
    handoff_valid = advance & step_final;
    if (advance) begin
      for (int place = 0; place < 24; place++) begin
        next_known[place] = known[(place + 1) % 24];
      end
      next_known[17] = step_final | step_idle | known[18];
      if (step_final) begin
        handoff_known = known[18];
      end
      known            = next_known;
      step_final       = multiplied_final;
      step_idle        = multiplied_idle;
      multiplied_final = error_final;
      multiplied_idle  = error_idle;
    end
  endtask

  // --------------------------------------------------------------------------
  // Comparison
  // --------------------------------------------------------------------------

  bit          started;
  int          mismatches;
  int          cycle;
  int          head_compares;
  int          trained_heads;
  int          saturated_heads;
  int          handoff_compares;
  int          saturated_handoffs;
  int          resets;
  int          handoff_waits;
  int          unity_changes;

  task automatic mismatch(string name, logic [31:0] new_value, logic [31:0] old_value);
    mismatches++;
    if (mismatches <= MAX_SHOWN) begin
      $error("cycle %0d: %s is %h, release 1.2 gives %h", cycle, name, new_value, old_value);
    end
  endtask

  task automatic compare();
    if (new_tap_valid !== old_tap_valid) begin
      mismatch("tap_valid", 32'(new_tap_valid), 32'(old_tap_valid));
    end
    if (new_tap_index !== old_tap_index) begin
      mismatch("tap_index", 32'(new_tap_index), 32'(old_tap_index));
    end
    if (new_tap_tag !== old_tap_tag) begin
      mismatch("tap_tag", 32'(new_tap_tag), 32'(old_tap_tag));
    end
    if (new_last_tap_next !== old_last_tap_next) begin
      mismatch("last_tap_next", 32'(new_last_tap_next), 32'(old_last_tap_next));
    end

    if (output_known) begin
      if ($isunknown(old_tap_data)) begin
        mismatch("tap_data of the ring (unknown where the model has it known)", 32'(0), old_tap_data);
      end
      if (new_tap_data !== old_tap_data) begin
        mismatch("tap_data", new_tap_data, old_tap_data);
      end
      if (old_tap_valid && rst_n) begin
        handoff_compares++;
        if (old_tap_data[31:16] == 16'h7fff || old_tap_data[15:0] == 16'h7fff) begin
          saturated_handoffs++;
        end
      end
    end

    if (known[0]) begin
      if ($isunknown({old_head_i, old_head_q})) begin
        mismatch("head of the ring (unknown where the model has it known)", 32'(0), 32'(old_head_i));
      end
      if (new_head_i !== old_head_i) begin
        mismatch("head_i", 32'(new_head_i), 32'(old_head_i));
      end
      if (new_head_q !== old_head_q) begin
        mismatch("head_q", 32'(new_head_q), 32'(old_head_q));
      end
      head_compares++;
      if (old_head_q != 20'sd0 || (old_head_i != 20'sd0 && old_head_i != UNITY)) begin
        trained_heads++;
      end
      if (old_head_i == TAP_MAX || old_head_i == TAP_MIN || old_head_q == TAP_MAX || old_head_q == TAP_MIN) begin
        saturated_heads++;
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Passes
  // --------------------------------------------------------------------------

  // A pass descriptor holds what the slicer loads at ring cycle 3 of the
  // following pass: the error of a symbol pass, or an idle error.
  typedef struct {
    bit                symbol;
    bit                final_pass;
    logic [4:0]        index;
    logic signed [7:0] value_i;
    logic signed [7:0] value_q;
    logic [3:0]        shift;
    logic [8:0]        tag;
    logic [4:0]        unity_tap;
  } pass_t;

  pass_t current_pass;
  pass_t previous_pass;

  int          burst_left;
  int          burst_symbol;
  bit          burst_hard;
  logic [3:0]  burst_shift;
  logic [8:0]  burst_tag;
  logic [4:0]  main_tap;
  bit          after_final;

  function automatic logic signed [7:0] draw_error(bit hard);
    if (hard) begin
      return ($urandom_range(1) == 1) ? 8'sd127 : -8'sd128;
    end
    return 8'($urandom_range(255));
  endfunction

  function automatic logic signed [9:0] draw_symbol(bit hard);
    if (hard && $urandom_range(3) != 0) begin
      return ($urandom_range(1) == 1) ? 10'sd511 : -10'sd512;
    end
    return 10'($urandom_range(1023));
  endfunction

  function automatic pass_t idle_pass();
    pass_t pass;
    pass.symbol     = 1'b0;
    pass.final_pass = 1'b0;
    pass.index      = 5'($urandom_range(31));
    pass.value_i    = 8'sd0;
    pass.value_q    = 8'sd0;
    pass.shift      = 4'($urandom_range(15));
    pass.tag        = 9'($urandom_range(511));
    pass.unity_tap  = main_tap;
    return pass;
  endfunction

  // Next pass of the burst sequence, with a new burst or an idle pass
  // between bursts
  function automatic pass_t next_pass();
    pass_t pass;
    if (burst_left == 0) begin
      if ($urandom_range(9) < 3) begin
        return idle_pass();
      end
      burst_left   = ($urandom_range(4) == 0) ? $urandom_range(1, 3) : $urandom_range(4, 70);
      burst_symbol = 0;
      burst_hard   = ($urandom_range(3) == 0);
      burst_shift  = burst_hard ? 4'($urandom_range(2)) : 4'($urandom_range(15));
      burst_tag    = 9'($urandom_range(511));
      if ($urandom_range(2) == 0) begin
        main_tap = 5'($urandom_range(23));
        unity_changes++;
      end
    end
    pass.symbol     = 1'b1;
    pass.final_pass = (burst_left == 1);
    pass.index      = ($urandom_range(4) == 0) ? 5'($urandom_range(24)) : 5'((burst_symbol < 24) ? burst_symbol : 24);
    pass.value_i    = draw_error(burst_hard);
    pass.value_q    = draw_error(burst_hard);
    pass.shift      = burst_shift;
    pass.tag        = burst_tag;
    pass.unity_tap  = main_tap;
    burst_left--;
    burst_symbol++;
    return pass;
  endfunction

  // --------------------------------------------------------------------------
  // Drive
  // --------------------------------------------------------------------------

  bit          lane_mode;
  int          mode_left;
  int          stall_left;
  int          reset_left;

  task automatic start_reset(int length);
    rst_n           = 1'b0;
    advance         = 1'b0;
    ring_cycle      = 5'd0;
    error_i         = 8'sd0;
    error_q         = 8'sd0;
    error_index     = 5'd0;
    error_shift     = 4'd0;
    error_final     = 1'b0;
    error_idle      = 1'b1;
    error_tag       = 9'd0;
    error_unity_tap = 5'd0;
    reset_left      = length;
    stall_left      = 0;
    started         = 1'b1;
    resets++;
  endtask

  // The inputs for the next clock edge. The edge before this one sampled
  // advance, ring_cycle and the error, so the lane's registers move first.
  task automatic drive();
    bit sampled_advance;
    bit sampled_at_load;

    sampled_advance = rst_n & advance;
    sampled_at_load = sampled_advance & (ring_cycle == 5'd3);

    // Ring cycle counter
    if (rst_n && advance) begin
      ring_cycle = (ring_cycle == 5'd23) ? 5'd0 : ring_cycle + 5'd1;
      if (cycle == skip_cycle) begin
        ring_cycle = (ring_cycle == 5'd23) ? 5'd0 : ring_cycle + 5'd1;
      end
    end

    // Slicer error register
    if (lane_mode && sampled_at_load) begin
      error_i         = previous_pass.value_i;
      error_q         = previous_pass.value_q;
      error_index     = previous_pass.index;
      error_shift     = previous_pass.shift;
      error_final     = previous_pass.symbol & previous_pass.final_pass;
      error_idle      = ~previous_pass.symbol;
      error_tag       = previous_pass.tag;
      error_unity_tap = previous_pass.unity_tap;
    end

    // Reset
    if (!rst_n) begin
      reset_left--;
      if (reset_left > 0) begin
        return;
      end
      rst_n         = 1'b1;
      current_pass  = idle_pass();
      previous_pass = idle_pass();
      after_final   = 1'b0;
    end else if ($urandom_range(3999) == 0 || (old_tap_valid && $urandom_range(1999) == 0)) begin
      start_reset(($urandom_range(3) == 0) ? $urandom_range(24, 60) : $urandom_range(1, 6));
      return;
    end

    // Mode change
    if (mode_left == 0) begin
      lane_mode = ($urandom_range(3) != 0);
      mode_left = lane_mode ? $urandom_range(10000, 40000) : $urandom_range(2000, 10000);
    end
    mode_left--;

    // Advance or stall
    if (stall_left > 0) begin
      stall_left--;
      advance = 1'b0;
    end else if (!lane_mode) begin
      advance = ($urandom_range(9) < 7);
    end else begin
      advance = 1'b1;
      if (after_final && ring_cycle == 5'd6 && $urandom_range(1) == 0) begin
        // The grant of a hand-off can keep the pass waiting at cycle D
        stall_left = $urandom_range(1, 30);
        advance    = 1'b0;
      end else if ($urandom_range(99) < 3) begin
        stall_left = ($urandom_range(9) == 0) ? $urandom_range(20, 80) : $urandom_range(1, 8);
        advance    = 1'b0;
      end else if (ring_cycle == 5'd0) begin
        previous_pass = current_pass;
        current_pass  = next_pass();
        after_final   = previous_pass.symbol & previous_pass.final_pass;
      end
      if (!advance) begin
        stall_left--;
      end
    end
    if (!advance && ring_cycle == 5'd6) begin
      handoff_waits++;
    end

    // Symbol of the pass cycle
    symbol_i = draw_symbol(lane_mode && burst_hard);
    symbol_q = draw_symbol(lane_mode && burst_hard);

    // Any error in any cycle
    if (!lane_mode) begin
      error_i         = 8'($urandom_range(255));
      error_q         = 8'($urandom_range(255));
      error_index     = 5'($urandom_range(31));
      error_shift     = 4'($urandom_range(15));
      error_final     = ($urandom_range(15) == 0);
      error_idle      = ($urandom_range(15) == 0);
      error_tag       = 9'($urandom_range(511));
      error_unity_tap = 5'($urandom_range(31));
    end
  endtask

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------

  initial begin
    #1;
    void'($urandom(seed));
    main_tap      = 5'd7;
    current_pass  = idle_pass();
    previous_pass = idle_pass();

    @(negedge clk);
    start_reset(4);

    while (cycle < cycles) begin
      @(negedge clk);
      cycle++;
      follow_edge();
      if (started) begin
        compare();
      end
      drive();
    end

    $display("tap words: seed %0d, %0d cycles, %0d resets, %0d mismatches", seed, cycles, resets, mismatches);
    $display("compared: head in %0d cycles (%0d trained, %0d saturated), %0d hand-off taps (%0d saturated)",
             head_compares, trained_heads, saturated_heads, handoff_compares, saturated_handoffs);
    $display("stimulus: %0d stalls at the hand-off cycle, %0d unity tap changes", handoff_waits, unity_changes);

    // The run must reach what it claims to compare
    if (head_compares < cycles / 2 || trained_heads < cycles / 10 || saturated_heads == 0 || handoff_compares < 200
        || saturated_handoffs == 0 || resets < 5 || handoff_waits < 10 || unity_changes < 5) begin
      $error("the stimulus fell short of the comparisons above");
      mismatches++;
    end

    if (mismatches == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(PERIOD * 5000000);
    $fatal(1, "watchdog: the run did not end");
  end

endmodule
