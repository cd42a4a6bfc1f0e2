// ----------------------------------------------------------------------------
// peq_capture_busy_tb.sv  Busy flags against release 1.2 capture
// ----------------------------------------------------------------------------

`timescale 1ps/1ps

module peq_capture_busy_tb;

  parameter int LANES = 2;

  localparam int CLK_HALF     = 4069;
  localparam int DONE_SPACING = 12;
  localparam int DONE_RATE    = 12;
  localparam int LANE_RATE    = 2;
  localparam int STALL_LIMIT  = 4000;

  logic clk = 1'b0;
  logic rst_n = 1'b1;

  // A falling edge at the start applies the asynchronous reset at once
  initial #1 rst_n = 1'b0;

  always #(CLK_HALF) clk = ~clk;

  // --------------------------------------------------------------------------
  // Inputs shared by both units
  // --------------------------------------------------------------------------

  logic                    sym_valid = 1'b0;
  logic [31:0]             sym_data = 32'd0;
  logic [11:0]             sym_tag = 12'd0;
  logic                    sym_first = 1'b0;
  logic                    sym_last = 1'b0;
  logic [2:0]              sym_chan = 3'd0;
  logic [LANES-1:0]        buf_rd_en;
  logic [LANES-1:0][7:0]   buf_rd_addr;
  logic [LANES-1:0][8:0]   lane_read_ptr;
  logic [LANES-1:0][8:0]   lane_keep_ptr;
  logic                    set_done = 1'b0;
  logic [8:0]              set_done_tag = 9'd0;
  logic                    stop_stream = 1'b0;

  // --------------------------------------------------------------------------
  // Units
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic                   sym_ready;
    logic [LANES-1:0][31:0] buf_rd_data;
    logic [LANES-1:0][8:0]  buf_wr_ptr;
    logic                   capture_stopped;
    logic                   capture_idle;
    logic                   burst_kept;
    logic                   drop_tag;
    logic                   drop_busy;
    logic                   drop_cut;
    logic [11:0]            drop_tag_value;
    logic [2:0]             drop_chan;
    logic [LANES-1:0]       buf_bist_err;
  } outputs_t;

  outputs_t dut_out;
  outputs_t base_out;

  peq_capture #(.NUM_LANES(LANES)) dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .sym_valid       (sym_valid),
    .sym_ready       (dut_out.sym_ready),
    .sym_data        (sym_data),
    .sym_tag         (sym_tag),
    .sym_first       (sym_first),
    .sym_last        (sym_last),
    .sym_chan        (sym_chan),
    .buf_rd_en       (buf_rd_en),
    .buf_rd_addr     (buf_rd_addr),
    .buf_rd_data     (dut_out.buf_rd_data),
    .buf_wr_ptr      (dut_out.buf_wr_ptr),
    .lane_read_ptr   (lane_read_ptr),
    .lane_keep_ptr   (lane_keep_ptr),
    .set_done        (set_done),
    .set_done_tag    (set_done_tag),
    .stop_stream     (stop_stream),
    .capture_stopped (dut_out.capture_stopped),
    .capture_idle    (dut_out.capture_idle),
    .burst_kept      (dut_out.burst_kept),
    .drop_tag        (dut_out.drop_tag),
    .drop_busy       (dut_out.drop_busy),
    .drop_cut        (dut_out.drop_cut),
    .drop_tag_value  (dut_out.drop_tag_value),
    .drop_chan       (dut_out.drop_chan),
    .bist_en         (1'b0),
    .bist_men        (1'b0),
    .bist_wen        (1'b0),
    .bist_ren        (1'b0),
    .bist_addr       (9'd0),
    .bist_data       (1'b0),
    .bist_cmp        (1'b0),
    .bist_expect     (1'b0),
    .bist_port_b     (1'b0),
    .buf_bist_err    (dut_out.buf_bist_err)
  );

  peq_capture_base #(.NUM_LANES(LANES)) base (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .sym_valid       (sym_valid),
    .sym_ready       (base_out.sym_ready),
    .sym_data        (sym_data),
    .sym_tag         (sym_tag),
    .sym_first       (sym_first),
    .sym_last        (sym_last),
    .sym_chan        (sym_chan),
    .buf_rd_en       (buf_rd_en),
    .buf_rd_addr     (buf_rd_addr),
    .buf_rd_data     (base_out.buf_rd_data),
    .buf_wr_ptr      (base_out.buf_wr_ptr),
    .lane_read_ptr   (lane_read_ptr),
    .lane_keep_ptr   (lane_keep_ptr),
    .set_done        (set_done),
    .set_done_tag    (set_done_tag),
    .stop_stream     (stop_stream),
    .capture_stopped (base_out.capture_stopped),
    .capture_idle    (base_out.capture_idle),
    .burst_kept      (base_out.burst_kept),
    .drop_tag        (base_out.drop_tag),
    .drop_busy       (base_out.drop_busy),
    .drop_cut        (base_out.drop_cut),
    .drop_tag_value  (base_out.drop_tag_value),
    .drop_chan       (base_out.drop_chan),
    .bist_en         (1'b0),
    .bist_men        (1'b0),
    .bist_wen        (1'b0),
    .bist_ren        (1'b0),
    .bist_addr       (9'd0),
    .bist_data       (1'b0),
    .bist_cmp        (1'b0),
    .bist_expect     (1'b0),
    .bist_port_b     (1'b0),
    .buf_bist_err    (base_out.buf_bist_err)
  );

  // --------------------------------------------------------------------------
  // Comparison in every cycle
  // --------------------------------------------------------------------------

  // The flags are compared too, unless +outputs_only asks for the ports alone
  bit       checking = 1'b0;
  bit       flags_compared = 1'b1;
  longint   cycle = 0;
  longint   compared = 0;

  always @(negedge clk) begin
    cycle++;
    if (checking) begin
      compared++;
      if (dut_out !== base_out) begin
        $display("cycle %0d: outputs differ from release 1.2", cycle);
        $display("  sym_ready       %b %b", dut_out.sym_ready, base_out.sym_ready);
        $display("  buf_wr_ptr      %h %h", dut_out.buf_wr_ptr, base_out.buf_wr_ptr);
        $display("  buf_rd_data     %h %h", dut_out.buf_rd_data, base_out.buf_rd_data);
        $display("  capture_stopped %b %b", dut_out.capture_stopped, base_out.capture_stopped);
        $display("  capture_idle    %b %b", dut_out.capture_idle, base_out.capture_idle);
        $display("  burst_kept      %b %b", dut_out.burst_kept, base_out.burst_kept);
        $display("  drop_tag        %b %b", dut_out.drop_tag, base_out.drop_tag);
        $display("  drop_busy       %b %b", dut_out.drop_busy, base_out.drop_busy);
        $display("  drop_cut        %b %b", dut_out.drop_cut, base_out.drop_cut);
        $display("  drop_tag_value  %h %h", dut_out.drop_tag_value, base_out.drop_tag_value);
        $display("  drop_chan       %h %h", dut_out.drop_chan, base_out.drop_chan);
        $display("  buf_bist_err    %b %b", dut_out.buf_bist_err, base_out.buf_bist_err);
        $fatal(1, "BENCH FAIL: outputs differ");
      end
      if (flags_compared && dut.busy_q !== base.busy_q) begin
        for (int m = 0; m < 512; m++) begin
          if (dut.busy_q[m] !== base.busy_q[m]) begin
            $display("cycle %0d: busy flag %0d is %b, release 1.2 has %b", cycle, m, dut.busy_q[m], base.busy_q[m]);
          end
        end
        $fatal(1, "BENCH FAIL: busy flags differ");
      end
    end
  end

  // --------------------------------------------------------------------------
  // Events in one group
  // --------------------------------------------------------------------------

  // Counted on the unit's own decisions, so that a run that never opens a
  // group beside a busy neighbour cannot pass.
  int set_beside_busy = 0;
  int clear_beside_busy = 0;
  int set_and_clear_in_group = 0;
  int clear_at_decision = 0;
  int kept_count = 0;
  int busy_drop_count = 0;
  int tag_drop_count = 0;
  int cut_count = 0;
  int ready_wait_count = 0;

  logic [7:0] group_flags;
  logic [8:0] set_tag;

  always @(negedge clk) begin
    if (checking) begin
      set_tag = dut.symbol_tag[8:0];
      if (dut.first_kept) begin
        group_flags = dut.busy_q[8*set_tag[8:3] +: 8];
        group_flags[set_tag[2:0]] = 1'b0;
        if (group_flags != 8'd0) begin
          set_beside_busy++;
        end
      end
      if (dut.clear_valid) begin
        group_flags = dut.busy_q[8*dut.clear_tag[8:3] +: 8];
        group_flags[dut.clear_tag[2:0]] = 1'b0;
        if (group_flags != 8'd0) begin
          clear_beside_busy++;
        end
      end
      if (dut.first_kept && dut.clear_valid && set_tag[8:3] == dut.clear_tag[8:3] && set_tag != dut.clear_tag) begin
        set_and_clear_in_group++;
      end
      if (dut.symbol_valid && dut.symbol_first && set_done && set_done_tag == set_tag) begin
        clear_at_decision++;
      end
      kept_count      += int'(dut_out.burst_kept);
      busy_drop_count += int'(dut_out.drop_busy);
      tag_drop_count  += int'(dut_out.drop_tag);
      cut_count       += int'(dut_out.drop_cut);
      ready_wait_count += int'(sym_valid && !dut_out.sym_ready);
    end
  end

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------

  // Each lane reads its buffer behind the write pointer and keeps up to 24
  // words behind its read pointer. A lane, or every lane at once, may stall
  // for a while, so that the buffers fill and sym_ready falls.
  logic [8:0] read_ptr [LANES];
  logic [8:0] keep_ptr [LANES];
  int         lane_stall [LANES];
  bit         all_stall;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_read_ptr[l] = read_ptr[l];
      lane_keep_ptr[l] = keep_ptr[l];
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int l = 0; l < LANES; l++) begin
        read_ptr[l]   <= 9'd0;
        keep_ptr[l]   <= 9'd0;
        lane_stall[l] <= 0;
      end
      buf_rd_en   <= '0;
      buf_rd_addr <= '0;
    end else begin
      all_stall = ($urandom_range(0, 2999) == 0);
      for (int l = 0; l < LANES; l++) begin
        buf_rd_en[l]   <= ($urandom_range(0, 3) == 0);
        buf_rd_addr[l] <= 8'($urandom_range(0, 255));
        if (lane_stall[l] > 0) begin
          lane_stall[l] <= lane_stall[l] - 1;
        end else if (all_stall) begin
          lane_stall[l] <= $urandom_range(1000, 3000);
        end else if ($urandom_range(0, 799) == 0) begin
          lane_stall[l] <= $urandom_range(200, 1200);
        end else if (read_ptr[l] != dut_out.buf_wr_ptr[l] && $urandom_range(1, LANE_RATE) == 1) begin
          read_ptr[l] <= read_ptr[l] + 9'd1;
        end
        if (read_ptr[l] - keep_ptr[l] > 9'd24 || (keep_ptr[l] != read_ptr[l] && $urandom_range(0, 7) == 0)) begin
          keep_ptr[l] <= keep_ptr[l] + 9'd1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Finished sets
  // --------------------------------------------------------------------------

  // In the random part kept modems finish at random times, 12 cycles apart
  // at least. Half of the first symbols meet, at the same edge, the clear of
  // their own modem if it waits, or else of a waiting neighbour in their
  // group. A few clears name a modem that is not busy.
  bit         random_done = 1'b0;
  int         done_queue [$];
  int         done_gap = 0;
  int         found;

  always @(negedge clk) begin
    if (random_done && dut_out.burst_kept) begin
      done_queue.push_back(int'(dut_out.drop_tag_value[8:0]));
    end
    if (random_done && dut_out.drop_cut) begin
      for (int i = done_queue.size() - 1; i >= 0; i--) begin
        if (done_queue[i] == int'(dut_out.drop_tag_value[8:0])) begin
          done_queue.delete(i);
        end
      end
    end
  end

  always @(posedge clk) begin
    if (random_done) begin
      set_done <= 1'b0;
      done_gap <= done_gap + 1;
      found = -1;
      if (sym_valid && dut_out.sym_ready && sym_first && $urandom_range(0, 1) == 0) begin
        for (int i = 0; i < done_queue.size(); i++) begin
          if (done_queue[i] == int'(sym_tag) && found < 0) begin
            found = i;
          end
        end
        for (int i = 0; i < done_queue.size(); i++) begin
          if (done_queue[i] / 8 == int'(sym_tag) / 8 && found < 0) begin
            found = i;
          end
        end
      end
      if (done_gap >= DONE_SPACING) begin
        if (found >= 0) begin
          set_done     <= 1'b1;
          set_done_tag <= 9'(done_queue[found]);
          done_queue.delete(found);
          done_gap <= 0;
        end else if (done_queue.size() > 0 && $urandom_range(1, DONE_RATE) == 1) begin
          found = $urandom_range(0, done_queue.size() - 1);
          set_done     <= 1'b1;
          set_done_tag <= 9'(done_queue[found]);
          done_queue.delete(found);
          done_gap <= 0;
        end else if ($urandom_range(0, 499) == 0) begin
          set_done     <= 1'b1;
          set_done_tag <= 9'($urandom_range(8, 23));
          done_gap <= 0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sender
  // --------------------------------------------------------------------------

  longint last_transfer = 0;

  task automatic send(input logic [11:0] tag, input logic first, input logic last);
    sym_valid <= 1'b1;
    sym_data  <= $urandom;
    sym_tag   <= tag;
    sym_first <= first;
    sym_last  <= last;
    sym_chan  <= 3'($urandom_range(0, 7));
    do begin
      @(posedge clk);
      if (cycle - last_transfer > STALL_LIMIT) begin
        $fatal(1, "BENCH FAIL: no transfer for %0d cycles", STALL_LIMIT);
      end
    end while (!dut_out.sym_ready);
    last_transfer = cycle;
    sym_valid <= 1'b0;
  endtask

  task automatic send_burst(input logic [11:0] tag, input int length);
    for (int i = 0; i < length; i++) begin
      send(tag, i == 0, i == length - 1);
    end
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(posedge clk);
    last_transfer = cycle;
  endtask

  task automatic finish_set(input logic [8:0] tag);
    set_done     <= 1'b1;
    set_done_tag <= tag;
    @(posedge clk);
    set_done <= 1'b0;
  endtask

  // Tags mostly from groups 1 and 2, so that neighbours meet often
  function automatic logic [11:0] random_tag();
    int draw;
    draw = $urandom_range(0, 99);
    if (draw < 70) begin
      return 12'($urandom_range(8, 23));
    end else if (draw < 85) begin
      return 12'($urandom_range(0, 511));
    end else if (draw < 92) begin
      return 12'($urandom_range(504, 511));
    end else if (draw < 96) begin
      return 12'($urandom_range(0, 7));
    end
    return 12'($urandom_range(512, 4095));
  endfunction

  // --------------------------------------------------------------------------
  // Directed case
  // --------------------------------------------------------------------------

  // Modem 8 is kept and stays busy while its neighbour 9 in the same group
  // is kept and cleared. A second burst of modem 8 must then be dropped.
  typedef struct {
    bit          kept;
    bit          busy;
    logic [11:0] tag;
  } decision_t;

  decision_t decisions [$];

  always @(negedge clk) begin
    if (checking && !random_done && (dut_out.burst_kept || dut_out.drop_busy || dut_out.drop_tag)) begin
      decisions.push_back('{dut_out.burst_kept, dut_out.drop_busy, dut_out.drop_tag_value});
    end
  end

  task automatic expect_decision(input string name, input bit kept, input logic [11:0] tag);
    decision_t decision;
    repeat (8) begin
      if (decisions.size() == 0) begin
        @(negedge clk);
      end
    end
    if (decisions.size() == 0) begin
      $fatal(1, "BENCH FAIL: %s gave no decision", name);
    end
    decision = decisions.pop_front();
    if (decision.kept !== kept || decision.busy !== !kept || decision.tag !== tag) begin
      $fatal(1, "BENCH FAIL: %s gave kept %b, busy drop %b for tag %0d", name,
             decision.kept, decision.busy, decision.tag);
    end
  endtask

  task automatic directed_case();
    send_burst(12'd8, 4);
    expect_decision("first burst of modem 8", 1'b1, 12'd8);
    if (flags_compared && dut.busy_q[8] !== 1'b1) begin
      $fatal(1, "BENCH FAIL: flag 8 not set");
    end

    send_burst(12'd9, 3);
    expect_decision("burst of modem 9", 1'b1, 12'd9);
    if (flags_compared && dut.busy_q[9:8] !== 2'b11) begin
      $fatal(1, "BENCH FAIL: flags 8 and 9 are %b after modem 9 was kept", dut.busy_q[9:8]);
    end

    finish_set(9'd9);
    idle(2);
    if (flags_compared && dut.busy_q[9:8] !== 2'b01) begin
      $fatal(1, "BENCH FAIL: flags 8 and 9 are %b after modem 9 finished", dut.busy_q[9:8]);
    end

    send_burst(12'd8, 2);
    expect_decision("second burst of modem 8", 1'b0, 12'd8);

    // A set and a clear of two neighbours at one edge
    send_burst(12'd10, 1);
    expect_decision("burst of modem 10", 1'b1, 12'd10);
    fork
      send_burst(12'd11, 1);
      begin
        @(posedge clk);
        finish_set(9'd10);
      end
    join
    expect_decision("burst of modem 11", 1'b1, 12'd11);
    idle(4);
    if (flags_compared && dut.busy_q[11:8] !== 4'b1001) begin
      $fatal(1, "BENCH FAIL: flags 8 to 11 are %b after modem 11 met the clear of 10", dut.busy_q[11:8]);
    end

    finish_set(9'd8);
    finish_set(9'd11);
    send_burst(12'd8, 2);
    expect_decision("third burst of modem 8", 1'b1, 12'd8);
    finish_set(9'd8);
    idle(4);
    if (flags_compared && dut.busy_q[23:8] !== 16'd0) begin
      $fatal(1, "BENCH FAIL: flags 8 to 23 are %h at the end of the directed case", dut.busy_q[23:8]);
    end
  endtask

  // --------------------------------------------------------------------------
  // Random traffic
  // --------------------------------------------------------------------------

  // Bursts of one to six symbols with gaps. Some bursts are cut by a first
  // symbol, and some stop in the middle for longer than the drain idle
  // bound while the stream is stopped.
  task automatic random_traffic(input int bursts);
    int length;
    for (int b = 0; b < bursts; b++) begin
      length = $urandom_range(1, 6);
      if ($urandom_range(0, 29) == 0) begin
        send(random_tag(), 1'b1, 1'b0);
        send(12'd0, 1'b0, 1'b0);
      end else if ($urandom_range(0, 199) == 0) begin
        send(random_tag(), 1'b1, 1'b0);
        stop_stream <= 1'b1;
        idle(300);
        stop_stream <= 1'b0;
      end else begin
        send_burst(random_tag(), length);
      end
      if ($urandom_range(0, 2) == 0) begin
        idle($urandom_range(1, 4));
      end
      if ($urandom_range(0, 299) == 0) begin
        stop_stream <= 1'b1;
        idle($urandom_range(10, 60));
        stop_stream <= 1'b0;
      end
    end
  endtask

  int seed = 1;
  int bursts = 10000;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("bursts=%d", bursts));
    flags_compared = !$test$plusargs("outputs_only");
    void'($urandom(seed));

    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    @(negedge clk);
    checking = 1'b1;
    idle(4);

    directed_case();
    $display("directed case passed at cycle %0d", cycle);

    random_done = 1'b1;
    random_traffic(bursts);
    stop_stream <= 1'b0;
    idle(200);

    $display("FIGURE busy_compared_cycles %0d", compared);
    $display("FIGURE busy_kept %0d", kept_count);
    $display("FIGURE busy_drops %0d", busy_drop_count);
    $display("FIGURE busy_tag_drops %0d", tag_drop_count);
    $display("FIGURE busy_cuts %0d", cut_count);
    $display("FIGURE busy_ready_wait_cycles %0d", ready_wait_count);
    $display("FIGURE busy_set_beside_busy %0d", set_beside_busy);
    $display("FIGURE busy_clear_beside_busy %0d", clear_beside_busy);
    $display("FIGURE busy_set_and_clear_in_group %0d", set_and_clear_in_group);
    $display("FIGURE busy_clear_at_decision %0d", clear_at_decision);
    if (set_beside_busy == 0 || clear_beside_busy == 0 || set_and_clear_in_group == 0 || clear_at_decision == 0
        || busy_drop_count == 0 || cut_count == 0 || tag_drop_count == 0) begin
      $fatal(1, "BENCH FAIL: the traffic missed an event of the busy flags");
    end
    $display("BENCH PASS");
    $finish;
  end

  initial begin
    #(64'd4_000_000_000);
    $fatal(1, "BENCH FAIL: watchdog");
  end

endmodule
