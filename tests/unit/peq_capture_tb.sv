// ----------------------------------------------------------------------------
// peq_capture_tb.sv  Capture drop rule, lane buffers and drain
// ----------------------------------------------------------------------------

`timescale 1ps/1ps

module peq_capture_tb;

  localparam int LANES       = 2;
  localparam int CLK_HALF    = 4069;
  localparam int BURSTS      = 400;
  localparam int PASS_CYCLES = 6;

  logic clk = 1'b0;
  logic rst_n = 1'b1;

  // A falling edge at the start applies the asynchronous reset at once
  initial #1 rst_n = 1'b0;

  always #(CLK_HALF) clk = ~clk;

  // --------------------------------------------------------------------------
  // Unit
  // --------------------------------------------------------------------------

  logic                    sym_valid = 1'b0;
  logic                    sym_ready;
  logic [31:0]             sym_data = 32'd0;
  logic [11:0]             sym_tag = 12'd0;
  logic                    sym_first = 1'b0;
  logic                    sym_last = 1'b0;
  logic [2:0]              sym_chan = 3'd0;
  logic [LANES-1:0]        buf_rd_en;
  logic [LANES-1:0][7:0]   buf_rd_addr;
  logic [LANES-1:0][31:0]  buf_rd_data;
  logic [LANES-1:0][8:0]   buf_wr_ptr;
  logic [LANES-1:0][8:0]   lane_read_ptr;
  logic [LANES-1:0][8:0]   lane_keep_ptr;

  // One variable per lane model, packed for the unit
  logic                    model_rd_en [LANES];
  logic [7:0]              model_rd_addr [LANES];
  logic [8:0]              model_read_ptr [LANES];
  logic [8:0]              model_keep_ptr [LANES];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      buf_rd_en[l]     = model_rd_en[l];
      buf_rd_addr[l]   = model_rd_addr[l];
      lane_read_ptr[l] = model_read_ptr[l];
      lane_keep_ptr[l] = model_keep_ptr[l];
    end
  end
  logic                    set_done = 1'b0;
  logic [8:0]              set_done_tag = 9'd0;
  logic                    stop_stream = 1'b1;
  logic                    capture_stopped;
  logic                    capture_idle;
  logic                    burst_kept;
  logic                    drop_tag;
  logic                    drop_busy;
  logic [11:0]             drop_tag_value;
  logic [2:0]              drop_chan;
  logic [LANES-1:0]        buf_bist_err;

  peq_capture #(.NUM_LANES(LANES)) dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .sym_valid       (sym_valid),
    .sym_ready       (sym_ready),
    .sym_data        (sym_data),
    .sym_tag         (sym_tag),
    .sym_first       (sym_first),
    .sym_last        (sym_last),
    .sym_chan        (sym_chan),
    .buf_rd_en       (buf_rd_en),
    .buf_rd_addr     (buf_rd_addr),
    .buf_rd_data     (buf_rd_data),
    .buf_wr_ptr      (buf_wr_ptr),
    .lane_read_ptr   (lane_read_ptr),
    .lane_keep_ptr   (lane_keep_ptr),
    .set_done        (set_done),
    .set_done_tag    (set_done_tag),
    .stop_stream     (stop_stream),
    .capture_stopped (capture_stopped),
    .capture_idle    (capture_idle),
    .burst_kept      (burst_kept),
    .drop_tag        (drop_tag),
    .drop_busy       (drop_busy),
    .drop_tag_value  (drop_tag_value),
    .drop_chan       (drop_chan),
    .bist_en         (1'b0),
    .bist_men        (1'b0),
    .bist_wen        (1'b0),
    .bist_ren        (1'b0),
    .bist_addr       (9'd0),
    .bist_data       (1'b0),
    .bist_cmp        (1'b0),
    .bist_expect     (1'b0),
    .bist_port_b     (1'b0),
    .buf_bist_err    (buf_bist_err)
  );

  int errors = 0;


  // --------------------------------------------------------------------------
  // Reference model of the drop rule
  // --------------------------------------------------------------------------

  function automatic logic [9:0] round_part(input logic [15:0] value);
    int v;
    v = ($signed(value) + 32) >>> 6;
    if (v > 511) begin
      v = 511;
    end
    return 10'(v);
  endfunction

  logic        model_busy [512];
  logic        model_in_burst = 1'b0;
  logic        model_keep = 1'b0;
  logic [8:0]  model_tag;
  logic [31:0] expected_words [$];
  int          kept_bursts = 0;
  int          tag_drops = 0;
  int          busy_drops = 0;
  int          seen_kept = 0;
  int          seen_tag = 0;
  int          seen_busy = 0;
  int          done_queue [$];
  int          done_delay [$];
  logic [8:0]  finished_tag;
  int          same_edge;
  int          same_edge_count = 0;

  // Modem sets finish at random times after their burst ends. The beat
  // transfer is at the edge where the model clears the flag, and set_done
  // follows in the next cycle, as the post-processor drives it.
  always @(posedge clk) begin
    set_done <= 1'b0;
    // Half of the first symbols of a waiting modem meet its coef_last beat
    // at the same edge, the case in which the burst must be kept.
    same_edge = -1;
    if (rst_n && sym_valid && sym_ready && sym_first && $urandom_range(0, 1) == 0) begin
      for (int i = 0; i < done_queue.size(); i++) begin
        if (done_queue[i] == int'(sym_tag) && same_edge < 0) begin
          same_edge = i;
        end
      end
    end
    if (same_edge >= 0) begin
      finished_tag = 9'(done_queue[same_edge]);
      done_queue.delete(same_edge);
      model_busy[finished_tag] = 1'b0;
      set_done     <= 1'b1;
      set_done_tag <= finished_tag;
      same_edge_count++;
    end else if (rst_n && done_queue.size() > 0 && $urandom_range(0, 40) == 0) begin
      finished_tag = 9'(done_queue.pop_front());
      model_busy[finished_tag] = 1'b0;
      set_done     <= 1'b1;
      set_done_tag <= finished_tag;
    end

    if (rst_n && sym_valid && sym_ready) begin
      if (sym_first) begin
        model_in_burst = !sym_last;
        if (sym_tag >= 12'd512) begin
          model_keep = 1'b0;
          tag_drops++;
        end else if (model_busy[sym_tag[8:0]]) begin
          model_keep = 1'b0;
          busy_drops++;
        end else begin
          model_keep = 1'b1;
          model_busy[sym_tag[8:0]] = 1'b1;
          kept_bursts++;
        end
        model_tag = sym_tag[8:0];
        if (model_keep) begin
          expected_words.push_back({1'b1, sym_last, model_tag, 1'b0,
                                    round_part(sym_data[31:16]), round_part(sym_data[15:0])});
          if (sym_last) begin
            done_queue.push_back(int'(model_tag));
          end
        end
      end else if (model_in_burst) begin
        model_in_burst = !sym_last;
        if (model_keep) begin
          expected_words.push_back({1'b0, sym_last, model_tag, 1'b0,
                                    round_part(sym_data[31:16]), round_part(sym_data[15:0])});
          if (sym_last) begin
            done_queue.push_back(int'(model_tag));
          end
        end
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n && burst_kept) begin
      seen_kept++;
    end
    if (rst_n && drop_tag) begin
      seen_tag++;
    end
    if (rst_n && drop_busy) begin
      seen_busy++;
    end
  end

  // --------------------------------------------------------------------------
  // Lane models
  // --------------------------------------------------------------------------

  // Each lane reads its next symbol once per pass and checks the word, then
  // reads back the oldest kept word, which capture must not have overwritten.
  logic [31:0] lane_words [LANES][$];
  logic [31:0] written [LANES][512];
  int          lane_reads [LANES];
  int          first_lane [$];

  // Words in write order per lane, taken from the write port
  always @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (rst_n && dut.stage3_write_q[l]) begin
        written[l][dut.write_ptr_q[l]] = dut.stage3_word_q;
        lane_words[l].push_back(dut.stage3_word_q);
        if (dut.stage3_word_q[31]) begin
          first_lane.push_back(l);
        end
      end
    end
  end

  for (genvar g = 0; g < LANES; g++) begin : gen_lane_model
    initial begin
      logic [8:0]  read_ptr;
      logic [31:0] word;

      read_ptr = 9'd0;
      model_rd_en[g]    = 1'b0;
      model_rd_addr[g]  = 8'd0;
      model_read_ptr[g] = 9'd0;
      model_keep_ptr[g] = 9'd0;
      wait (rst_n === 1'b1);
      forever begin
        @(negedge clk);
        if (buf_wr_ptr[g] != read_ptr && $urandom_range(0, PASS_CYCLES) == 0) begin
          // Next symbol
          model_rd_en[g]   = 1'b1;
          model_rd_addr[g] = read_ptr[7:0];
          @(negedge clk);
          model_rd_en[g] = 1'b0;
          @(negedge clk);
          word = buf_rd_data[g];
          if (word !== written[g][read_ptr]) begin
            $display("ERROR lane %0d word %0d read %h, written %h", g, read_ptr, word, written[g][read_ptr]);
            errors++;
          end

          // Oldest word still kept
          model_rd_en[g]   = 1'b1;
          model_rd_addr[g] = model_keep_ptr[g][7:0];
          @(negedge clk);
          model_rd_en[g] = 1'b0;
          @(negedge clk);
          if (buf_rd_data[g] !== written[g][model_keep_ptr[g]]) begin
            $display("ERROR lane %0d kept word %0d overwritten: %h, written %h", g,
                     model_keep_ptr[g], buf_rd_data[g], written[g][model_keep_ptr[g]]);
            errors++;
          end

          read_ptr = read_ptr + 9'd1;
          lane_reads[g]++;
          model_read_ptr[g] = read_ptr;
          model_keep_ptr[g] = (lane_reads[g] > 24) ? read_ptr - 9'd24 : 9'd0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Symbol source
  // --------------------------------------------------------------------------

  int     transfers_while_stopped = 0;
  int     held_count = 0;
  int     stall_cycles = 0;

  // Watchdog on a stream that stops moving
  always @(posedge clk) begin
    if (sym_valid && !sym_ready) begin
      stall_cycles <= stall_cycles + 1;
    end else begin
      stall_cycles <= 0;
    end
    if (stall_cycles == 20000) begin
      $display("ERROR %0t stream stalled: stop %b held %b stopped %b in burst %b write %0d %0d read %0d %0d keep %0d %0d",
               $time, stop_stream, dut.held_valid_q, dut.stopped_q, dut.in_burst_q, buf_wr_ptr[0], buf_wr_ptr[1],
               lane_read_ptr[0], lane_read_ptr[1], lane_keep_ptr[0], lane_keep_ptr[1]);
      $finish;
    end
  end

  // Transfers after the burst that was open at the stop has ended
  always @(posedge clk) begin
    if (!stop_stream || !dut.stopped_q) begin
      transfers_while_stopped <= 0;
    end else if (sym_valid && sym_ready) begin
      transfers_while_stopped <= transfers_while_stopped + 1;
    end
  end
  logic   burst_closed = 1'b0;
  logic   ready_in_reset_error = 1'b0;

  always @(posedge clk) begin
    if (!rst_n && sym_ready) begin
      ready_in_reset_error <= 1'b1;
    end
  end

  task automatic send_burst(input int length, input logic [11:0] tag, input int gap);
    for (int i = 0; i < length; i++) begin
      sym_valid = 1'b1;
      sym_data  = $urandom;
      if ($urandom_range(0, 9) == 0) begin
        sym_data = {16'h7FFF, 16'h8000};
      end
      sym_tag   = tag;
      sym_first = (i == 0);
      sym_last  = (i == length - 1);
      sym_chan  = 3'(tag);
      @(posedge clk);
      while (!sym_ready) begin
        @(posedge clk);
      end
      #1;
      sym_valid = 1'b0;
      if (gap > 0 && $urandom_range(0, gap) == 0) begin
        repeat ($urandom_range(1, 3)) @(posedge clk);
        #1;
      end
    end
  endtask

  initial begin
    for (int m = 0; m < 512; m++) begin
      model_busy[m] = 1'b0;
    end
    repeat (5) @(posedge clk);
    #1;
    rst_n = 1'b1;
    repeat (10) @(posedge clk);
    if (sym_ready) begin
      $display("ERROR sym_ready high while the stream is stopped");
      errors++;
    end
    #1;
    stop_stream = 1'b0;

    // Stray symbols outside a burst are discarded
    sym_valid = 1'b1;
    sym_first = 1'b0;
    sym_last  = 1'b0;
    repeat (3) @(posedge clk);
    #1;
    sym_valid = 1'b0;

    // Traffic with repeated tags, tags above 511 and one-symbol bursts
    for (int b = 0; b < BURSTS; b++) begin
      send_burst($urandom_range(1, 80), 12'($urandom_range(0, 40) == 0 ? 512 + $urandom_range(0, 3000)
                                                                       : $urandom_range(0, 15)),
                 (b % 3));

      // Maintenance stop in the middle of some bursts
      if (b % 50 == 25) begin
        fork
          send_burst(30, 12'd100 + 12'(b), 0);
          begin
            @(posedge clk iff (sym_valid && sym_ready && sym_first));
            repeat (10) @(posedge clk);
            #1;
            stop_stream = 1'b1;
          end
        join
        fork
          send_burst(5, 12'd200 + 12'(b), 0);
          begin
            // At most one symbol of the next burst before the stream stops
            repeat (400) @(posedge clk);
            if (!capture_stopped) begin
              $display("ERROR capture did not stop");
              errors++;
            end
            if (transfers_while_stopped > 1) begin
              $display("ERROR %0d symbols accepted after the stop", transfers_while_stopped);
              errors++;
            end
            if (dut.held_valid_q) begin
              held_count++;
            end
            #1;
            stop_stream = 1'b0;
          end
        join
      end
    end

    // Let the lanes read everything
    repeat (20000) @(posedge clk);

    // Checks
    for (int l = 0; l < LANES; l++) begin
      if (buf_wr_ptr[l] != lane_read_ptr[l]) begin
        $display("ERROR lane %0d not drained: write %0d read %0d", l, buf_wr_ptr[l], lane_read_ptr[l]);
        errors++;
      end
    end
    if (seen_kept != kept_bursts || seen_tag != tag_drops || seen_busy != busy_drops) begin
      $display("ERROR counts kept %0d/%0d, tag drops %0d/%0d, busy drops %0d/%0d",
               seen_kept, kept_bursts, seen_tag, tag_drops, seen_busy, busy_drops);
      errors++;
    end
    if (ready_in_reset_error) begin
      $display("ERROR sym_ready high in reset");
      errors++;
    end

    // Every kept symbol in exactly one lane, bursts whole and in order
    begin
      int lane_of_burst;
      int index [LANES];
      logic [31:0] expected;
      for (int l = 0; l < LANES; l++) begin
        index[l] = 0;
      end
      lane_of_burst = 0;
      while (expected_words.size() > 0) begin
        expected = expected_words.pop_front();
        if (expected[31]) begin
          lane_of_burst = first_lane.pop_front();
        end
        if (index[lane_of_burst] >= lane_words[lane_of_burst].size()
            || lane_words[lane_of_burst][index[lane_of_burst]] !== expected) begin
          $display("ERROR word mismatch in lane %0d at %0d: expected %h, found %h", lane_of_burst,
                   index[lane_of_burst], expected, lane_words[lane_of_burst][index[lane_of_burst]]);
          errors++;
          break;
        end
        index[lane_of_burst]++;
      end
      for (int l = 0; l < LANES; l++) begin
        if (index[l] != lane_words[l].size()) begin
          $display("ERROR lane %0d holds %0d words, %0d expected", l, lane_words[l].size(), index[l]);
          errors++;
        end
      end
    end

    $display("bursts kept %0d, dropped for tag %0d, dropped busy %0d, lane words %0d and %0d, held %0d of 8 stops, %0d kept at a same-edge coef_last",
             kept_bursts, tag_drops, busy_drops, lane_words[0].size(), lane_words[1].size(), held_count, same_edge_count);
    if (errors == 0) begin
      $display("PASS peq_capture_tb");
    end else begin
      $display("FAIL peq_capture_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
