// ----------------------------------------------------------------------------
// tb_post_store.sv  Post-processor and tap store against the model
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module tb_post_store;

  // --------------------------------------------------------------------------
  // Clock, reset and cycle count
  // --------------------------------------------------------------------------

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;
  int   errors = 0;

  always #4.069 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // --------------------------------------------------------------------------
  // Units under test
  // --------------------------------------------------------------------------

  logic        scan_en = 1'b0;
  logic        maint_quiet = 1'b0;
  logic [4:0]  main_tap = 5'd0;

  logic        in_valid = 1'b0;
  logic [4:0]  in_index = 5'd0;
  logic [31:0] in_data = 32'd0;
  logic [8:0]  in_tag = 9'd0;
  logic        inbuf_free;

  logic        post_store_req;
  logic        post_store_gnt = 1'b0;

  logic        merge_read;
  logic        merge_write;
  logic [8:0]  merge_addr;
  logic [3:0]  merge_bank;
  logic [63:0] merge_wdata;
  logic [4:0]  merge_tap;
  logic [31:0] merge_tap_data;

  logic        coef_valid;
  logic [63:0] coef_data;
  logic [11:0] coef_tag;
  logic        coef_last;
  logic        coef_ready = 1'b1;

  logic        set_done;
  logic [8:0]  set_done_tag;
  logic        set_sent;
  logic        post_idle;

  logic        init_start = 1'b0;
  logic        init_busy;

  logic        rs_read = 1'b0;
  logic        rs_write = 1'b0;
  logic [8:0]  rs_modem = 9'd0;
  logic [4:0]  rs_tap = 5'd0;
  logic [31:0] rs_wdata = 32'd0;
  logic [31:0] rs_rdata;
  logic        rs_done;

  logic        bist_en = 1'b0;
  logic        bist_men = 1'b0;
  logic        bist_wen = 1'b0;
  logic        bist_ren = 1'b0;
  logic [8:0]  bist_addr = 9'd0;
  logic        bist_data = 1'b0;
  logic        bist_cmp = 1'b0;
  logic        bist_expect = 1'b0;
  logic [11:0] bist_err;

  peq_post u_post (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .main_tap       (main_tap),
    .in_valid       (in_valid),
    .in_index       (in_index),
    .in_data        (in_data),
    .in_tag         (in_tag),
    .inbuf_free     (inbuf_free),
    .post_store_req (post_store_req),
    .post_store_gnt (post_store_gnt),
    .merge_read     (merge_read),
    .merge_write    (merge_write),
    .merge_addr     (merge_addr),
    .merge_bank     (merge_bank),
    .merge_wdata    (merge_wdata),
    .merge_tap      (merge_tap),
    .merge_tap_data (merge_tap_data),
    .coef_valid     (coef_valid),
    .coef_data      (coef_data),
    .coef_tag       (coef_tag),
    .coef_last      (coef_last),
    .coef_ready     (coef_ready),
    .set_done       (set_done),
    .set_done_tag   (set_done_tag),
    .set_sent       (set_sent),
    .post_idle      (post_idle)
  );

  peq_tap_store u_store (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .maint_quiet    (maint_quiet),
    .main_tap       (main_tap),
    .init_start     (init_start),
    .init_busy      (init_busy),
    .rs_read        (rs_read),
    .rs_write       (rs_write),
    .rs_modem       (rs_modem),
    .rs_tap         (rs_tap),
    .rs_wdata       (rs_wdata),
    .rs_rdata       (rs_rdata),
    .rs_done        (rs_done),
    .merge_read     (merge_read),
    .merge_write    (merge_write),
    .merge_addr     (merge_addr),
    .merge_bank     (merge_bank),
    .merge_wdata    (merge_wdata),
    .merge_tap      (merge_tap),
    .merge_tap_data (merge_tap_data),
    .bist_en        (bist_en),
    .bist_men       (bist_men),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_cmp       (bist_cmp),
    .bist_expect    (bist_expect),
    .bist_err       (bist_err)
  );

  task automatic fail(input string message);
    errors++;
    if (errors <= 40) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // --------------------------------------------------------------------------
  // Sets
  // --------------------------------------------------------------------------

  typedef struct {
    logic [8:0]  tag;
    logic [31:0] words [24];
  } set_t;

  set_t lane_queue [$];
  set_t expect_queue [$];

  int   ready_mode = 0;
  int   gap_mode = 0;

  // --------------------------------------------------------------------------
  // Sequencer model
  // --------------------------------------------------------------------------

  // Store owner: initialization, then a merge, then the register port. The
  // buffer is taken from a grant until tap 23 has been written.
  logic regs_active = 1'b0;
  logic buffer_taken = 1'b0;
  int   lane_tap = -1;
  int   lane_wait = 0;
  int   arrival_spacing = 0;
  int   next_arrival = 0;
  int   steady_wait = 0;

  always @(posedge clk) begin
    post_store_gnt <= post_store_req && !regs_active && !init_busy && !init_start;
  end

  always @(posedge clk) begin
    in_valid <= 1'b0;
    if (rst_n) begin
      if (lane_tap < 0) begin
        if ((lane_queue.size() > 0) && (cycle >= next_arrival)) begin
          if (inbuf_free && !buffer_taken) begin
            buffer_taken = 1'b1;
            lane_tap     = 0;
            next_arrival = next_arrival + arrival_spacing;
          end else begin
            lane_wait++;
            if (arrival_spacing > 0) begin
              steady_wait++;
            end
          end
        end
      end else if ((gap_mode == 0) || ($urandom_range(3) != 0)) begin
        in_valid <= 1'b1;
        in_index <= 5'(lane_tap);
        in_data  <= lane_queue[0].words[lane_tap];
        in_tag   <= lane_queue[0].tag;
        if (lane_tap == 23) begin
          void'(lane_queue.pop_front());
          lane_tap = -1;
        end else begin
          lane_tap++;
        end
      end
      if (in_valid && (in_index == 5'd23)) begin
        buffer_taken = 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Coefficient monitor
  // --------------------------------------------------------------------------

  int          beat = 0;
  int          sets_sent = 0;
  int          store_releases = 0;
  logic        held = 1'b0;
  logic [63:0] held_data;
  logic [11:0] held_tag;
  logic        held_last;
  logic        rate_active = 1'b0;
  int          rate_label = 0;
  int          first_beat_cycle = -1;
  int          rate_longest = 0;
  int          rate_intervals = 0;
  logic        request_q = 1'b0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (held && ((coef_data !== held_data) || (coef_tag !== held_tag)
                   || (coef_last !== held_last) || !coef_valid)) begin
        fail("beat changed while coef_ready was low");
      end

      if (coef_valid && coef_ready) begin
        if (expect_queue.size() == 0) begin
          fail("beat without an expected set");
        end else begin
          if (coef_tag !== {3'b000, expect_queue[0].tag}) begin
            fail($sformatf("coef_tag %h, expected %h", coef_tag, expect_queue[0].tag));
          end
          if (coef_data !== {expect_queue[0].words[2 * beat + 1], expect_queue[0].words[2 * beat]}) begin
            fail($sformatf("tag %h beat %0d data %h, expected %h", coef_tag, beat, coef_data,
                           {expect_queue[0].words[2 * beat + 1], expect_queue[0].words[2 * beat]}));
          end
          if (coef_last !== (beat == 11)) begin
            fail($sformatf("coef_last %b on beat %0d", coef_last, beat));
          end
          if (beat == 0) begin
            if (rate_active && (first_beat_cycle >= 0)) begin
              rate_intervals++;
              if (cycle - first_beat_cycle > rate_longest) begin
                rate_longest = cycle - first_beat_cycle;
              end
            end
            first_beat_cycle = cycle;
          end
          if (beat == 11) begin
            void'(expect_queue.pop_front());
            beat = 0;
            sets_sent++;
          end else begin
            beat++;
          end
        end
      end

      held      = coef_valid && !coef_ready;
      held_data = coef_data;
      held_tag  = coef_tag;
      held_last = coef_last;

      unique case (ready_mode)
        0:       coef_ready <= 1'b1;
        1:       coef_ready <= ($urandom_range(2) != 0);
        default: coef_ready <= ($urandom_range(7) == 0);
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Ownership and enable checks
  // --------------------------------------------------------------------------

  logic [11:0] macro_enable;
  logic [11:0] macro_write;

  for (genvar b = 0; b < 12; b++) begin : gen_probe
    assign macro_enable[b] = u_store.gen_bank[b].u_bank.u_macro.A_MEN;
    assign macro_write[b]  = u_store.gen_bank[b].u_bank.u_macro.A_MEN
                             && u_store.gen_bank[b].u_bank.u_macro.A_WEN;
  end

  int set_done_count = 0;
  int merge_reads = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if ((merge_read || merge_write) && !post_store_gnt) begin
        fail("merge store command without the grant");
      end
      if (merge_read) begin
        merge_reads++;
      end
      if (post_store_req && !request_q && (sets_sent != store_releases)) begin
        fail($sformatf("store requested with %0d sets unsent", store_releases - sets_sent));
      end
      if (!post_store_req && request_q) begin
        store_releases++;
      end
      request_q <= post_store_req;
      if (maint_quiet && (macro_enable != 12'd0)) begin
        fail("bank enabled while maint_quiet is high");
      end
      if (set_done) begin
        set_done_count++;
      end
      if (set_sent !== set_done) begin
        fail("set_sent differs from set_done");
      end
    end
  end

  // --------------------------------------------------------------------------
  // BIST error check
  // --------------------------------------------------------------------------

  // A compared read in cycle T must show its mismatches in cycle T+3.
  localparam int BIST_LATENCY = 3;

  logic [11:0] bist_mismatch = 12'd0;
  logic [11:0] bist_expected [int];
  int          bist_pulses = 0;
  int          bist_edge = 0;

  always @(posedge clk) begin
    logic [11:0] wanted;
    bist_edge++;
    if (rst_n) begin
      if (bist_en && bist_men && bist_ren && bist_cmp) begin
        bist_expected[bist_edge + BIST_LATENCY] = bist_mismatch;
      end
      wanted = bist_expected.exists(bist_edge) ? bist_expected[bist_edge] : 12'd0;
      if (bist_err !== wanted) begin
        fail($sformatf("bist_err %h, expected %h", bist_err, wanted));
      end
      if (bist_err != 12'd0) begin
        bist_pulses++;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Register port and initialization
  // --------------------------------------------------------------------------

  task automatic store_access(input logic write, input logic [8:0] modem, input logic [4:0] tap,
                              input logic [31:0] data, output logic [31:0] result);
    while (post_store_req || post_store_gnt || init_busy) begin
      @(posedge clk);
    end
    regs_active = 1'b1;
    @(posedge clk);
    rs_read  <= !write;
    rs_write <= write;
    rs_modem <= modem;
    rs_tap   <= tap;
    rs_wdata <= data;
    @(posedge clk);
    rs_read  <= 1'b0;
    rs_write <= 1'b0;
    while (!rs_done) begin
      @(posedge clk);
    end
    result = rs_rdata;
    regs_active = 1'b0;
  endtask

  int init_writes = 0;

  always @(posedge clk) begin
    if (macro_write == 12'hfff) begin
      init_writes <= init_writes + 1;
    end
  end

  task automatic initialize(input logic [4:0] tap);
    int busy_cycles;
    int writes_before;
    main_tap <= tap;
    @(posedge clk);
    init_start <= 1'b1;
    writes_before = init_writes;
    @(posedge clk);
    init_start <= 1'b0;
    busy_cycles = 0;
    @(posedge clk);
    while (init_busy) begin
      // Hold maint_quiet for a few cycles mid-way, so the engine must pause.
      maint_quiet <= (busy_cycles >= 100) && (busy_cycles < 110);
      busy_cycles++;
      @(posedge clk);
    end
    maint_quiet <= 1'b0;
    @(posedge clk);
    if (init_writes - writes_before != 512) begin
      fail($sformatf("initialization wrote %0d words", init_writes - writes_before));
    end
  endtask

  task automatic drain();
    int timeout;
    timeout = 0;
    while ((lane_queue.size() > 0) || (lane_tap >= 0) || (expect_queue.size() > 0)
           || !post_idle || post_store_req) begin
      @(posedge clk);
      timeout++;
      if (timeout > 200000) begin
        fail("drain timed out");
        $finish;
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // BIST sequence
  // --------------------------------------------------------------------------

  task automatic bist_access(input logic write, input logic [8:0] address, input logic data,
                             input logic compare, input logic [11:0] mismatch);
    @(posedge clk);
    bist_men    <= 1'b1;
    bist_wen    <= write;
    bist_ren    <= !write;
    bist_addr   <= address;
    bist_data   <= data;
    bist_cmp    <= compare;
    bist_expect <= data;
    bist_mismatch <= mismatch;
    @(posedge clk);
    bist_men <= 1'b0;
    bist_wen <= 1'b0;
    bist_ren <= 1'b0;
    bist_cmp <= 1'b0;
  endtask

  task automatic run_bist(input logic [4:0] tap);
    logic [11:0] main_bank;
    main_bank = 12'd1 << tap[4:1];
    maint_quiet <= 1'b1;
    repeat (2) @(posedge clk);
    bist_en <= 1'b1;
    repeat (2) @(posedge clk);
    for (int address = 0; address < 4; address++) begin
      bist_access(1'b1, 9'(address), 1'b1, 1'b0, 12'd0);
    end
    for (int address = 0; address < 4; address++) begin
      bist_access(1'b0, 9'(address), 1'b1, 1'b1, 12'd0);
      bist_access(1'b0, 9'(address), 1'b0, 1'b1, 12'hfff);
    end
    // Address 8 still holds the unity set, so only the main tap's bank differs
    bist_access(1'b0, 9'd8, 1'b0, 1'b1, main_bank);
    bist_access(1'b0, 9'd8, 1'b1, 1'b1, 12'hfff);
    repeat (6) @(posedge clk);
    bist_en <= 1'b0;
    repeat (2) @(posedge clk);
    maint_quiet <= 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Case file
  // --------------------------------------------------------------------------

  initial begin
    string       path;
    int          file;
    string       command;
    int          value;
    int          merges;
    int          reads;
    int          bist_runs;
    set_t        lane_set;
    set_t        result_set;
    logic [31:0] word;
    logic [31:0] result;
    logic [8:0]  tag;
    logic [4:0]  tap;
    logic [4:0]  current_tap;

    if (!$value$plusargs("cases=%s", path)) begin
      path = "cases.txt";
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("ERROR cannot open %s", path);
      $finish;
    end

    merges  = 0;
    reads   = 0;
    bist_runs = 0;
    current_tap = 5'd0;
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    repeat (2) @(posedge clk);

    forever begin
      if ($fscanf(file, " %s", command) != 1) begin
        fail("case file ends without E");
        break;
      end
      if (command == "E") begin
        break;
      end
      unique case (command)
        "I": begin
          void'($fscanf(file, " %h", value));
          current_tap = 5'(value);
          initialize(current_tap);
          rate_active = 1'b0;
        end
        "P": begin
          void'($fscanf(file, " %h %h", ready_mode, gap_mode));
        end
        "G": begin
          void'($fscanf(file, " %h", arrival_spacing));
          next_arrival = cycle;
        end
        "T": begin
          void'($fscanf(file, " %h", rate_label));
          rate_active      = 1'b1;
          rate_longest     = 0;
          rate_intervals   = 0;
          first_beat_cycle = -1;
        end
        "M": begin
          void'($fscanf(file, " %h", value));
          lane_set.tag   = 9'(value);
          result_set.tag = 9'(value);
          for (int i = 0; i < 24; i++) begin
            void'($fscanf(file, " %h", word));
            lane_set.words[i] = word;
          end
          for (int i = 0; i < 24; i++) begin
            void'($fscanf(file, " %h", word));
            result_set.words[i] = word;
          end
          lane_queue.push_back(lane_set);
          expect_queue.push_back(result_set);
          merges++;
        end
        "D": begin
          drain();
          if (rate_active) begin
            $display("merge interval MAIN_TAP %0d: %0d cycles, longest of %0d intervals",
                     rate_label, rate_longest, rate_intervals);
            if ((rate_intervals < 4) || (rate_longest > 699)) begin
              fail("merge interval out of range");
            end
            rate_active = 1'b0;
          end
        end
        "W": begin
          void'($fscanf(file, " %h %h %h", value, tap, word));
          store_access(1'b1, 9'(value), tap, word, result);
          if (result !== 32'd0) begin
            fail("write returned data");
          end
        end
        "R": begin
          void'($fscanf(file, " %h %h %h", value, tap, word));
          store_access(1'b0, 9'(value), tap, 32'd0, result);
          if (result !== word) begin
            fail($sformatf("store read modem %h tap %0d: %h, expected %h", value, tap, result, word));
          end
          reads++;
        end
        "B": begin
          run_bist(current_tap);
          bist_runs++;
        end
        default: begin
          fail($sformatf("unknown command %s", command));
          break;
        end
      endcase
    end

    drain();
    repeat (10) @(posedge clk);

    if (sets_sent != merges) begin
      fail($sformatf("%0d sets sent of %0d", sets_sent, merges));
    end
    if (set_done_count != merges) begin
      fail($sformatf("%0d set_done pulses for %0d sets", set_done_count, merges));
    end
    if (steady_wait != 0) begin
      fail($sformatf("lane waited %0d cycles for the input buffer in steady traffic", steady_wait));
    end
    if ((bist_runs > 0) && (bist_pulses == 0)) begin
      fail("BIST run raised no bist_err");
    end
    $display("sets %0d, store reads %0d, merge reads %0d, bist_err pulses %0d",
             sets_sent, reads, merge_reads, bist_pulses);
    $display("lane wait cycles %0d in all, %0d in steady traffic", lane_wait, steady_wait);
    if (errors == 0) begin
      $display("TEST PASS");
      $finish;
    end else begin
      $fatal(1, "TEST FAIL: %0d errors", errors);
    end
  end

  initial begin
    #50ms;
    $fatal(1, "TEST FAIL: watchdog");
  end

endmodule
