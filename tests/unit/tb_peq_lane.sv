// ----------------------------------------------------------------------------
// tb_peq_lane.sv  One LMS lane against the model's sets
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module tb_peq_lane;

  // --------------------------------------------------------------------------
  // Clock, reset and cycle count
  // --------------------------------------------------------------------------

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  int   cycle = 0;
  int   errors = 0;

  always #4.069 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // --------------------------------------------------------------------------
  // Cases
  // --------------------------------------------------------------------------

  int          burst_count;
  int          burst_length [];
  int          burst_main_tap [];
  int          burst_shift [];
  int          burst_reference [];
  int          burst_tag [];
  int          burst_gap [];
  int          burst_rate [];
  int          burst_grant_delay [];
  int          burst_start [];
  logic [31:0] symbol_words [$];
  logic [31:0] expected_words [$];
  string       case_file;
  bit          rate_mode;

  initial begin
    int file;
    int length;
    logic [31:0] word;
    if (!$value$plusargs("cases=%s", case_file)) begin
      $fatal(1, "no +cases file given");
    end
    rate_mode = $test$plusargs("rate");
    file = $fopen(case_file, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", case_file);
    end
    void'($fscanf(file, "%d", burst_count));
    burst_length      = new[burst_count];
    burst_main_tap    = new[burst_count];
    burst_shift       = new[burst_count];
    burst_reference   = new[burst_count];
    burst_tag         = new[burst_count];
    burst_gap         = new[burst_count];
    burst_rate        = new[burst_count];
    burst_grant_delay = new[burst_count];
    burst_start       = new[burst_count];
    for (int b = 0; b < burst_count; b++) begin
      void'($fscanf(file, "%d %d %d %d %d %d %d %d", length, burst_main_tap[b], burst_shift[b], burst_reference[b],
                    burst_tag[b], burst_gap[b], burst_rate[b], burst_grant_delay[b]));
      burst_length[b] = length;
      burst_start[b]  = symbol_words.size();
      for (int s = 0; s < length; s++) begin
        void'($fscanf(file, "%h", word));
        symbol_words.push_back(word);
      end
      for (int k = 0; k < 24; k++) begin
        void'($fscanf(file, "%h", word));
        expected_words.push_back(word);
      end
    end
    $fclose(file);
    if (burst_count == 0 || expected_words.size() != 24 * burst_count) begin
      $fatal(1, "case file %s is incomplete", case_file);
    end
  end

  // --------------------------------------------------------------------------
  // Lane under test
  // --------------------------------------------------------------------------

  logic        buf_rd_en;
  logic [7:0]  buf_rd_addr;
  logic [31:0] buf_rd_data;
  logic [8:0]  buf_wr_ptr = 9'd0;
  logic [8:0]  lane_read_ptr;
  logic [8:0]  lane_keep_ptr;
  logic        lane_idle;
  logic [4:0]  main_tap = 5'd7;
  logic [3:0]  mu_shift = 4'd5;
  logic [8:0]  ref_level = 9'd256;
  logic        maint_quiet = 1'b0;
  logic        handoff_req;
  logic        handoff_waiting;
  logic        handoff_grant = 1'b0;
  logic        tap_valid;
  logic [4:0]  tap_index;
  logic [31:0] tap_data;
  logic [8:0]  tap_tag;

  peq_lane u_lane (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .buf_rd_en       (buf_rd_en),
    .buf_rd_addr     (buf_rd_addr),
    .buf_rd_data     (buf_rd_data),
    .buf_wr_ptr      (buf_wr_ptr),
    .lane_read_ptr   (lane_read_ptr),
    .lane_keep_ptr   (lane_keep_ptr),
    .lane_idle       (lane_idle),
    .main_tap        (main_tap),
    .mu_shift        (mu_shift),
    .ref_level       (ref_level),
    .maint_quiet     (maint_quiet),
    .handoff_req     (handoff_req),
    .handoff_waiting (handoff_waiting),
    .handoff_grant   (handoff_grant),
    .tap_valid       (tap_valid),
    .tap_index       (tap_index),
    .tap_data        (tap_data),
    .tap_tag         (tap_tag)
  );

  // --------------------------------------------------------------------------
  // Symbol buffer and capture
  // --------------------------------------------------------------------------

  // Port B returns random data after a cycle without a read, so a word taken
  // in the wrong cycle shows up as a wrong set.
  logic [31:0] memory [256];
  logic        write_now;
  logic [7:0]  write_addr;
  int          write_burst = 0;
  int          write_symbol = 0;
  int          write_wait = 0;
  int          symbols_written = 0;
  logic [8:0]  fill;

  assign fill = buf_wr_ptr - lane_keep_ptr;

  always @(posedge clk) begin
    if (buf_rd_en) begin
      buf_rd_data <= memory[buf_rd_addr];
    end else begin
      buf_rd_data <= $urandom();
    end
  end

  always @(posedge clk) begin
    write_now = 1'b0;
    if (rst_n && write_burst < burst_count) begin
      if (write_symbol == 0 && write_wait < burst_gap[write_burst]) begin
        write_wait = write_wait + 1;
      end else if (fill < 9'd256 && ($urandom_range(99) < burst_rate[write_burst])) begin
        write_now = 1'b1;
      end
    end
    if (write_now) begin
      write_addr = buf_wr_ptr[7:0];
      if (buf_rd_en && buf_rd_addr == write_addr) begin
        $display("ERROR: cycle %0d: write and read of buffer word %0d in one cycle", cycle, write_addr);
        errors++;
      end
      memory[write_addr] <= symbol_words[symbols_written];
      buf_wr_ptr <= buf_wr_ptr + 9'd1;
      symbols_written = symbols_written + 1;
      write_symbol = write_symbol + 1;
      if (write_symbol == burst_length[write_burst]) begin
        write_symbol = 0;
        write_wait = 0;
        write_burst = write_burst + 1;
      end
    end
  end

  // Every word that the lane reads must lie between its keep and read pointers
  logic [7:0] read_offset;
  logic [8:0] kept_span;

  assign read_offset = buf_rd_addr - lane_keep_ptr[7:0];
  assign kept_span   = lane_read_ptr - lane_keep_ptr;

  always @(posedge clk) begin
    if (rst_n && buf_rd_en && 9'(read_offset) > kept_span) begin
      $display("ERROR: cycle %0d: read of word %0d outside the kept window", cycle, buf_rd_addr);
      errors++;
    end
  end

  // --------------------------------------------------------------------------
  // Configuration per burst
  // --------------------------------------------------------------------------

  // A burst's parameters are applied five cycles after the previous burst's
  // first pass has started and once capture has begun the burst, so each
  // burst must sample its own, also after the lane has been idle.
  int config_burst = 1;
  int first_seen = 0;
  int config_time = 0;
  int symbols_started = 0;

  initial begin
    wait (burst_count > 0);
    main_tap  = 5'(burst_main_tap[0]);
    mu_shift  = 4'(burst_shift[0]);
    ref_level = 9'(burst_reference[0]);
  end

  always @(posedge clk) begin
    if (rst_n && u_lane.start_symbol) begin
      if (first_seen < burst_count && symbols_started == burst_start[first_seen]) begin
        first_seen <= first_seen + 1;
        config_time <= cycle + 5;
      end
      symbols_started <= symbols_started + 1;
    end
  end

  always @(posedge clk) begin
    if (config_burst < burst_count && first_seen >= config_burst && cycle >= config_time &&
        (write_burst > config_burst || (write_burst == config_burst && write_wait >= burst_gap[config_burst]))) begin
      main_tap     <= 5'(burst_main_tap[config_burst]);
      mu_shift     <= 4'(burst_shift[config_burst]);
      ref_level    <= 9'(burst_reference[config_burst]);
      config_burst <= config_burst + 1;
    end
  end

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------

  // The sequencer's rule for one lane. A request is queued unless it is the
  // one just served and still high after its tap 23, and a lane that holds
  // the grant is queued again by handoff_waiting. A queued lane is granted
  // no sooner than five cycles after tap 23, and each burst's delay
  // stands for a post-processor input buffer that is not yet free.
  bit handoff_queued = 1'b0;
  bit handoff_served = 1'b0;
  int grant_blank = 0;
  int grant_wait = 0;
  int grant_burst = 0;
  bit grant_last;
  bit grant_push;
  bit grant_pop;

  always @(posedge clk) begin
    grant_last = handoff_grant && tap_valid && tap_index == 5'd23;
    grant_push = !handoff_queued && ((handoff_req && !handoff_served && !handoff_grant) || (handoff_grant && handoff_waiting));
    grant_pop  = !handoff_grant && handoff_queued && grant_blank == 0 && grant_burst < burst_count &&
                 grant_wait >= burst_grant_delay[grant_burst];

    if (grant_push) begin
      handoff_queued <= 1'b1;
    end else if (grant_pop) begin
      handoff_queued <= 1'b0;
    end

    if (grant_last) begin
      handoff_served <= 1'b1;
    end else if (!handoff_req) begin
      handoff_served <= 1'b0;
    end

    if (grant_pop) begin
      handoff_grant <= 1'b1;
      grant_wait <= 0;
    end else if (grant_last) begin
      handoff_grant <= 1'b0;
      grant_burst <= grant_burst + 1;
    end else if (!handoff_grant && handoff_queued && grant_blank == 0) begin
      grant_wait <= grant_wait + 1;
    end

    if (grant_last) begin
      grant_blank <= 3;
    end else if (grant_blank != 0) begin
      grant_blank <= grant_blank - 1;
    end
  end

  // --------------------------------------------------------------------------
  // Set check
  // --------------------------------------------------------------------------

  int sets_checked = 0;
  int sets_failed = 0;
  int next_index = 0;
  bit set_bad = 1'b0;

  always @(posedge clk) begin
    if (tap_valid) begin
      if (sets_checked >= burst_count) begin
        $display("ERROR: cycle %0d: tap beyond the last burst", cycle);
        errors++;
      end else begin
        if (!handoff_grant) begin
          $display("ERROR: cycle %0d: tap %0d sent without a grant", cycle, tap_index);
          errors++;
        end
        if (tap_index != 5'(next_index)) begin
          $display("ERROR: cycle %0d: tap index %0d, expected %0d", cycle, tap_index, next_index);
          errors++;
        end
        if (tap_tag != 9'(burst_tag[sets_checked])) begin
          $display("ERROR: cycle %0d: set %0d tag %0d, expected %0d", cycle, sets_checked, tap_tag, burst_tag[sets_checked]);
          errors++;
        end
        if (tap_data != expected_words[24 * sets_checked + next_index]) begin
          if (!set_bad) begin
            $display("ERROR: cycle %0d: set %0d (length %0d, m %0d, mu %0d, R %0d) tap %0d is %08h, expected %08h", cycle,
                   sets_checked, burst_length[sets_checked], burst_main_tap[sets_checked], burst_shift[sets_checked],
                   burst_reference[sets_checked], next_index, tap_data, expected_words[24 * sets_checked + next_index]);
          end
          set_bad = 1'b1;
        end
        if (next_index == 23) begin
          if (set_bad) begin
            sets_failed++;
            errors++;
          end
          set_bad = 1'b0;
          next_index = 0;
          sets_checked++;
        end else begin
          next_index++;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Pass rate
  // --------------------------------------------------------------------------

  // With every symbol written early and grants at once, passes start exactly
  // 24 cycles apart, across burst boundaries too.
  int last_start = -1;
  int rate_misses = 0;
  int passes = 0;

  always @(posedge clk) begin
    if (rst_n && u_lane.start_symbol) begin
      passes <= passes + 1;
      if (rate_mode && last_start >= 0 && cycle - last_start != 24) begin
        if (rate_misses < 5) begin
          $display("ERROR: cycle %0d: pass started %0d cycles after the previous one", cycle, cycle - last_start);
        end
        rate_misses <= rate_misses + 1;
        errors++;
      end
      last_start <= cycle;
    end
  end

  // --------------------------------------------------------------------------
  // Idle and request checks
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    if (rst_n && $isunknown({buf_rd_en, buf_rd_addr, lane_read_ptr, lane_keep_ptr, lane_idle, handoff_req,
                             handoff_waiting, tap_valid, tap_index, tap_tag})) begin
      $display("ERROR: cycle %0d: unknown control output", cycle);
      errors++;
    end
    if (rst_n && tap_valid && $isunknown(tap_data)) begin
      $display("ERROR: cycle %0d: unknown tap data", cycle);
      errors++;
    end
    if (rst_n && lane_idle && buf_wr_ptr != lane_read_ptr) begin
      $display("ERROR: cycle %0d: lane idle with unread symbols", cycle);
      errors++;
    end
    if (rst_n && lane_idle && sets_checked < first_seen && !tap_valid) begin
      $display("ERROR: cycle %0d: lane idle with a set owed", cycle);
      errors++;
    end
    if (rst_n && tap_valid && tap_index == 5'd23 && handoff_req) begin
      $display("ERROR: cycle %0d: request still high with tap 23", cycle);
      errors++;
    end
    if (rst_n && handoff_waiting && !handoff_grant) begin
      $display("ERROR: cycle %0d: handoff_waiting without the grant", cycle);
      errors++;
    end
  end

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------

  initial begin
    int limit;
    #1 rst_n = 1'b0;
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    limit = 40 * symbol_words.size() + 400 * burst_count + 2000;
    while (sets_checked < burst_count && cycle < limit) begin
      @(posedge clk);
    end
    repeat (60) @(posedge clk);
    if (sets_checked < burst_count) begin
      $display("ERROR: timeout: %0d of %0d sets after %0d cycles", sets_checked, burst_count, cycle);
      errors++;
    end
    if (!lane_idle) begin
      $display("ERROR: lane not idle at the end");
      errors++;
    end
    $display("RESULT bursts=%0d symbols=%0d sets_checked=%0d sets_failed=%0d passes=%0d rate_misses=%0d cycles=%0d errors=%0d",
             burst_count, symbol_words.size(), sets_checked, sets_failed, passes, rate_misses, cycle, errors);
    if (errors != 0) begin
      $fatal(1, "FAIL");
    end
    $display("PASS");
    $finish;
  end

endmodule
