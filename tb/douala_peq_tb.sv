// ----------------------------------------------------------------------------
// douala_peq_tb.sv  Self-checking top-level testbench of Douala-PEQ
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

// The one-lane block is the default top. The two-lane block's description
// defines PEQ_TOP and PEQ_CASES, so the same bench runs its own cases.
`ifndef PEQ_TOP
`define PEQ_TOP douala_peq
`endif
`ifndef PEQ_CASES
`define PEQ_CASES "tests/cases"
`endif

module douala_peq_tb;

  // ==========================================================================
  // Sizes, script operations and register addresses
  // ==========================================================================

  localparam int POOL_WORDS   = 32768;
  localparam int SCRIPT_WORDS = 4096;
  localparam int MAX_SETS     = 2048;
  localparam int AUX_WORDS    = 8192;
  localparam int NUM_MODEMS   = 512;

  localparam int OP_BURST       = 1;
  localparam int OP_DROP_TAG    = 2;
  localparam int OP_DROP_BUSY   = 3;
  localparam int OP_BURST_ALT   = 4;
  localparam int OP_STRAY       = 5;
  localparam int OP_CUT         = 6;
  localparam int OP_OPEN_DROP   = 7;
  localparam int OP_WRITE       = 8;
  localparam int OP_READ        = 9;
  localparam int OP_READ_ALT    = 10;
  localparam int OP_DRAIN       = 11;
  localparam int OP_WAIT        = 12;
  localparam int OP_WAIT_SENT   = 13;
  localparam int OP_WAIT_SET    = 14;
  localparam int OP_CALL        = 15;
  localparam int OP_PARAM       = 16;
  localparam int OP_STORE_CHECK = 17;
  localparam int OP_POLL        = 18;
  localparam int OP_DELTA       = 19;
  localparam int OP_LANES       = 20;
  localparam int OP_FILES       = 21;
  localparam int OP_GAP         = 22;
  localparam int OP_ORDER       = 23;
  localparam int OP_FIGURE      = 24;
  localparam int OP_REPEAT      = 25;
  localparam int OP_HOLD        = 26;
  localparam int OP_PAUSE       = 27;
  localparam int OP_READY_COST  = 28;
  localparam int OP_DROP_RUN    = 29;
  localparam int OP_APPENDED    = 30;
  localparam int OP_END         = 63;

  localparam int CALL_CORE_RESET_TRAFFIC = 1;
  localparam int CALL_REG_RESET_TRAFFIC  = 2;
  localparam int CALL_RESET_SWEEP        = 3;
  localparam int CALL_RESET_FIRST_ACCESS = 4;
  localparam int CALL_MAINTENANCE_BURST  = 5;
  localparam int CALL_POST_RESET_STATUS  = 6;
  localparam int CALL_TEST_MODE_RESET    = 7;
  localparam int CALL_READY_IN_BURST     = 8;
  localparam int CALL_READY_ONE_LANE     = 9;
  localparam int CALL_TEST_MODE_PORT     = 10;
  localparam int CALL_STOP_MAINTENANCE   = 11;
  localparam int CALL_STALL_DRAIN        = 12;
  localparam int CALL_FIRST_IN_DRAIN     = 13;
  localparam int CALL_RELEASE            = 14;
  localparam int CALL_CUT_CORE_RESET     = 15;
  localparam int CALL_CUT_REG_RESET      = 16;
  localparam int CALL_HELD_BUSY          = 17;
  localparam int CALL_DRAIN_STORE        = 18;
  localparam int CALL_HANDOFF_BOUND      = 19;
  localparam int CALL_REPEAT_PASS        = 20;

  localparam int FIGURE_CYCLES = 1;
  localparam int FIGURE_POST   = 2;
  localparam int FIGURE_SHORT  = 3;
  localparam int FIGURE_PEAK   = 4;

  // last word of every case file
  localparam logic [31:0] END_WORD = 32'h5045_5145;
  localparam logic [63:0] END_BEAT = 64'h5045_5145_5045_5145;

  localparam int READY_HIGH      = 0;
  localparam int READY_RANDOM    = 1;
  localparam int READY_STALLS    = 2;
  localparam int READY_LOW       = 3;
  localparam int READY_HOLD_LAST = 4;

  localparam logic [11:0] ADDR_ID         = 12'h000;
  localparam logic [11:0] ADDR_CONFIG     = 12'h001;
  localparam logic [11:0] ADDR_CONTROL    = 12'h002;
  localparam logic [11:0] ADDR_STATUS     = 12'h003;
  localparam logic [11:0] ADDR_BIST_FAIL  = 12'h004;
  localparam logic [11:0] ADDR_BURSTS     = 12'h005;
  localparam logic [11:0] ADDR_SETS       = 12'h006;
  localparam logic [11:0] ADDR_DROPS_BUSY = 12'h008;
  localparam logic [11:0] ADDR_DROP_LAST  = 12'h009;
  localparam logic [11:0] ADDR_DROPS_CUT  = 12'h00A;
  localparam logic [11:0] ADDR_STORE_SEL  = 12'h010;
  localparam logic [11:0] ADDR_STORE_DATA = 12'h011;

  localparam logic [27:0] ID_RELEASE   = 28'h5045513;
  localparam logic [31:0] CONFIG_RESET = 32'h0100_0507;
  localparam logic [31:0] UNITY_TAP    = 32'h2000_0000;

  // ==========================================================================
  // Clocks, resets and ports
  // ==========================================================================

  real clk_period     = 8.138;
  real reg_clk_period = 20.0;

  logic        clk        = 1'b0;
  logic        reg_clk    = 1'b0;
  logic        rst_n      = 1'b1;
  logic        reg_rst_n  = 1'b1;

  logic        sym_valid  = 1'b0;
  wire         sym_ready;
  logic [31:0] sym_data   = '0;
  logic [11:0] sym_tag    = '0;
  logic        sym_first  = 1'b0;
  logic        sym_last   = 1'b0;
  logic [2:0]  sym_chan   = '0;

  wire         coef_valid;
  logic        coef_ready = 1'b0;
  wire  [63:0] coef_data;
  wire  [11:0] coef_tag;
  wire         coef_last;

  logic        reg_req    = 1'b0;
  wire         reg_ack;
  logic        reg_write  = 1'b0;
  logic [11:0] reg_addr   = '0;
  logic [31:0] reg_wdata  = '0;
  wire  [31:0] reg_rdata;

  logic        test_mode  = 1'b0;
  logic        scan_en    = 1'b0;
  logic [7:0]  scan_in    = '0;
  wire  [7:0]  scan_out;

  `PEQ_TOP dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .sym_valid  (sym_valid),
    .sym_ready  (sym_ready),
    .sym_data   (sym_data),
    .sym_tag    (sym_tag),
    .sym_first  (sym_first),
    .sym_last   (sym_last),
    .sym_chan   (sym_chan),
    .coef_valid (coef_valid),
    .coef_ready (coef_ready),
    .coef_data  (coef_data),
    .coef_tag   (coef_tag),
    .coef_last  (coef_last),
    .reg_req    (reg_req),
    .reg_ack    (reg_ack),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Case data
  // ==========================================================================

  logic [31:0] pool   [POOL_WORDS];
  logic [63:0] script [SCRIPT_WORDS];
  logic [63:0] sets   [MAX_SETS * 12];
  logic [31:0] aux    [AUX_WORDS];

  string test_name;
  string case_folder = `PEQ_CASES;
  int    num_lanes   = 0;
  int    case_lanes  = 0;
  int    min_sets    = 0;
  bit    script_done = 1'b0;
  int    main_tap    = 7;

  // ==========================================================================
  // Bench state
  // ==========================================================================

  longint cycle          = 0;
  bit     bench_running  = 1'b0;
  int     errors         = 0;
  int     script_entry   = 0;
  real    reg_timeout_ns = 120000.0;

  // per script entry
  bit     burst_sent     [SCRIPT_WORDS];
  bit     set_done       [SCRIPT_WORDS];
  int     set_alt        [SCRIPT_WORDS];
  longint set_first_beat [SCRIPT_WORDS];
  longint set_last_beat  [SCRIPT_WORDS];
  realtime set_last_ns   [SCRIPT_WORDS];
  int     set_position   [SCRIPT_WORDS];
  longint first_accept   [SCRIPT_WORDS];
  longint second_accept  [SCRIPT_WORDS];
  longint last_accept    [SCRIPT_WORDS];
  int     set_order[$];
  int     window_sets[$];
  int     order_pairs    = 0;

  // modem expectations
  int     expect_entry [NUM_MODEMS];
  int     expect_count   = 0;
  int     modem_sets   [NUM_MODEMS];

  // symbol driver
  int     drive_queue[$];
  int     drive_entry    = -1;
  int     drive_position = 0;
  bit     drive_present  = 1'b0;
  int     drive_gap      = 0;
  int     sym_pct        = 100;
  int     gap_max        = 0;
  bit     idle_junk      = 1'b1;
  longint symbols_accepted = 0;
  longint ready_falls[$];
  int     watch_entry    = -2;
  longint watch_cycles[$];
  longint watch_next_cycles[$];
  bit     sym_ready_seen_high = 1'b0;
  bit     sym_ready_before    = 1'b0;

  // stops and pauses that the calls release
  bit     drive_hold     = 1'b0;
  longint hold_until     = -1;
  int     next_pause     = -1;
  int     next_pause_cycles  = 0;
  int     drive_pause    = -1;
  int     drive_pause_cycles = 0;
  bit     drive_paused   = 1'b0;
  int     pause_length   = 0;
  longint pause_until    = -1;
  int     refused_first  [SCRIPT_WORDS];
  int     refused_rest   [SCRIPT_WORDS];

  // coefficient monitor
  int     ready_mode     = READY_HIGH;
  int     ready_pct      = 100;
  int     stall_max      = 0;
  int     stall_left     = 0;
  bit     ready_now      = 1'b0;
  int     beat_index     = 0;
  int     beat_entry     = -1;
  int     beat_tag       = 0;
  bit     beat_match0    = 1'b0;
  bit     beat_match1    = 1'b0;
  bit     beat_reported  = 1'b0;
  bit     beat_held      = 1'b0;
  logic [63:0] held_data = '0;
  logic [11:0] held_tag  = '0;
  logic        held_last = 1'b0;
  longint beats_transferred = 0;
  int     sets_received  = 0;

  // register master and monitor
  bit     ack_before     = 1'b0;
  logic [31:0] rdata_before = '0;
  bit     req_acked      = 1'b0;
  bit     req_before     = 1'b0;
  realtime ack_exact_time  = 0.0;
  longint ack_exact_cycle = 0;
  int     ack_exact_count = 0;
  bit     low_watch      = 1'b0;
  longint low_run        = 0;
  longint longest_low    = 0;

  // ==========================================================================
  // Reporting
  // ==========================================================================

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %s at %0.3f ns, cycle %0d: %s", test_name, $realtime, cycle, message);
    if (errors >= 20) begin
      $display("BENCH FAIL %s: stopped after %0d errors", test_name, errors);
      $finish;
    end
  endfunction

  task automatic finish_run();
    if (script_done && set_order.size() < min_sets) begin
      fail($sformatf("%0d sets checked, the case expects at least %0d", set_order.size(), min_sets));
    end
    if (expect_count != 0) begin
      fail($sformatf("%0d sets still expected at the end of the run", expect_count));
    end
    if (beat_index != 0) begin
      fail($sformatf("set for modem %0d ended after %0d beats", beat_tag, beat_index));
    end
    $display("%s: %0d sets checked of %0d received, %0d beats, %0d symbols, %0d cycles, %0d errors",
             test_name, set_order.size(), sets_received, beats_transferred, symbols_accepted, cycle, errors);
    if (order_pairs > 0) $display("%s: %0d pairs of sets checked for finishing order", test_name, order_pairs);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    end
    $finish;
  endtask

  // ==========================================================================
  // Script fields
  // ==========================================================================

  function automatic int op_of(int entry);
    return int'(script[entry][63:58]);
  endfunction

  function automatic int burst_offset(int entry);
    return int'(script[entry][15:0]);
  endfunction

  // A drop run holds the high bits of its count in the set field
  function automatic int burst_length(int entry);
    if (op_of(entry) == OP_DROP_RUN) return int'({script[entry][57:47], script[entry][27:16]});
    return int'(script[entry][27:16]);
  endfunction

  function automatic int burst_tag(int entry);
    return int'(script[entry][39:28]);
  endfunction

  function automatic int burst_chan(int entry);
    return int'(script[entry][42:40]);
  endfunction

  function automatic bit burst_waits(int entry);
    return script[entry][43];
  endfunction

  function automatic bit burst_unity(int entry);
    return script[entry][44];
  endfunction

  function automatic int burst_sync(int entry);
    return int'(script[entry][46:45]);
  endfunction

  function automatic int burst_set(int entry);
    return int'(script[entry][57:47]);
  endfunction

  function automatic bit is_kept(int entry);
    return op_of(entry) == OP_BURST || op_of(entry) == OP_BURST_ALT;
  endfunction

  // A cut burst and an open dropped burst end without sym_last
  function automatic bit is_open(int entry);
    return op_of(entry) == OP_CUT || op_of(entry) == OP_OPEN_DROP;
  endfunction

  // ==========================================================================
  // Clock step: coef_ready, symbol driver and beat monitor
  // ==========================================================================

  // Inputs are driven and transfers are judged at the falling edge of clk,
  // where the registered outputs are settled and the inputs for the next
  // rising edge are known.

  function automatic void choose_ready();
    case (ready_mode)
      READY_HIGH: ready_now = 1'b1;
      READY_RANDOM: ready_now = ($urandom_range(99, 0) < ready_pct);
      READY_STALLS: begin
        if (stall_left > 0) begin
          stall_left--;
          ready_now = 1'b0;
        end else begin
          ready_now = ($urandom_range(99, 0) < ready_pct);
          if ($urandom_range(9999, 0) < 2) begin
            stall_left = $urandom_range(stall_max, 1);
          end
        end
      end
      READY_LOW: ready_now = 1'b0;
      READY_HOLD_LAST: ready_now = !(coef_valid && coef_last);
      default: ready_now = 1'b1;
    endcase
  endfunction

  function automatic void drive_idle();
    sym_valid = 1'b0;
    if (idle_junk) begin
      sym_data  = $urandom;
      sym_tag   = 12'($urandom);
      sym_first = 1'($urandom);
      sym_last  = 1'($urandom);
      sym_chan  = 3'($urandom);
    end
  endfunction

  function automatic void drive_offer();
    int entry;
    int sync;

    // A gap entry leaves exactly that many idle cycles before the next
    // burst. A hold stops the driver until a call releases it or its cycle
    // comes, and a pause stops the next burst after the given number of
    // symbols, for its own number of idle cycles or until a call.
    if (drive_hold && hold_until >= 0 && cycle >= hold_until) begin
      drive_hold = 1'b0;
      hold_until = -1;
    end
    while (drive_entry < 0 && drive_gap == 0 && !drive_hold && drive_queue.size() > 0
           && (op_of(drive_queue[0]) == OP_GAP || op_of(drive_queue[0]) == OP_HOLD
               || op_of(drive_queue[0]) == OP_PAUSE)) begin
      entry = drive_queue.pop_front();
      case (op_of(entry))
        OP_GAP:  drive_gap = int'(script[entry][15:0]);
        OP_HOLD: drive_hold = 1'b1;
        default: begin
          next_pause        = int'(script[entry][11:0]);
          next_pause_cycles = int'(script[entry][27:12]);
        end
      endcase
    end

    if (drive_entry < 0 && drive_gap > 0) begin
      drive_gap--;
    end else if (drive_entry < 0 && !drive_hold && drive_queue.size() > 0) begin
      entry = drive_queue[0];
      if (!(burst_waits(entry) && burst_tag(entry) < NUM_MODEMS && expect_entry[burst_tag(entry)] >= 0)) begin
        void'(drive_queue.pop_front());
        drive_entry    = entry;
        drive_position = 0;
        drive_present  = 1'b0;
        drive_pause    = next_pause;
        drive_pause_cycles = next_pause_cycles;
        next_pause     = -1;
        next_pause_cycles  = 0;
      end
    end

    if (drive_entry < 0) begin
      drive_idle();
      return;
    end

    // a pause of a given length ends by itself, any other waits for a call
    if (!drive_present && drive_position == drive_pause) begin
      if (!drive_paused) begin
        drive_paused = 1'b1;
        pause_until  = (pause_length > 0) ? cycle + pause_length : -1;
        if (drive_pause_cycles > 0) pause_until = cycle + drive_pause_cycles;
      end
      if (pause_until >= 0 && cycle >= pause_until) begin
        drive_paused = 1'b0;
        drive_pause  = -1;
        pause_until  = -1;
      end else begin
        drive_idle();
        return;
      end
    end

    entry = drive_entry;
    sync  = burst_sync(entry);
    if (!drive_present) begin
      if (drive_position == 0 && sync == 1) begin
        if (coef_valid && coef_last && coef_tag == 12'(burst_tag(entry)) && sym_ready && rst_n) begin
          drive_present = 1'b1;
          ready_now     = 1'b1;
          ready_mode    = READY_HIGH;
        end
      end else if (drive_position == 0 && sync == 2) begin
        if (coef_valid && coef_last && coef_tag == 12'(burst_tag(entry)) && sym_ready && rst_n) begin
          drive_present = 1'b1;
          ready_now     = 1'b0;
          ready_mode    = READY_HIGH;
        end
      end else begin
        drive_present = (sym_pct >= 100) || ($urandom_range(99, 0) < sym_pct);
      end
    end

    if (!drive_present) begin
      drive_idle();
      return;
    end
    sym_valid = 1'b1;
    sym_data  = pool[burst_offset(entry) + ((op_of(entry) == OP_DROP_RUN) ? 0 : drive_position)];
    sym_tag   = 12'(burst_tag(entry));
    sym_chan  = 3'(burst_chan(entry));
    if (op_of(entry) == OP_DROP_RUN) begin
      sym_first = 1'b1;
      sym_last  = 1'b1;
    end else if (op_of(entry) == OP_STRAY) begin
      sym_first = 1'b0;
      sym_last  = 1'(drive_position % 3 == 1);
    end else if (is_open(entry)) begin
      sym_first = (drive_position == 0);
      sym_last  = 1'b0;
    end else begin
      sym_first = (drive_position == 0);
      sym_last  = (drive_position == burst_length(entry) - 1);
    end
  endfunction

  function automatic void symbol_accepted(int entry, int position);
    int tag;
    int op;

    tag = burst_tag(entry);
    op  = op_of(entry);
    symbols_accepted++;
    if (position == 0) first_accept[entry] = cycle + 1;
    if (position == 1) second_accept[entry] = cycle + 1;
    if (op == OP_DROP_RUN && tag < NUM_MODEMS && expect_entry[tag] < 0) begin
      fail($sformatf("scenario: burst %0d of drop run %0d, modem %0d, was to be dropped as busy, but no set is in flight",
                     position, entry, tag));
    end
    if (position == 0 && op != OP_STRAY && op != OP_DROP_RUN) begin
      if (op == OP_DROP_TAG && tag < NUM_MODEMS) begin
        fail($sformatf("script entry %0d: tag %0d is not a dropped tag", entry, tag));
      end
      if (op == OP_DROP_BUSY && (tag >= NUM_MODEMS || expect_entry[tag] < 0)) begin
        fail($sformatf("scenario: burst %0d of modem %0d was to be dropped as busy, but no set is in flight", entry, tag));
      end
      if (op == OP_CUT && (tag >= NUM_MODEMS || expect_entry[tag] >= 0)) begin
        fail($sformatf("scenario: burst %0d of modem %0d is to be kept and cut, but it would be dropped", entry, tag));
      end
      if (op == OP_OPEN_DROP && tag < NUM_MODEMS && expect_entry[tag] < 0) begin
        fail($sformatf("scenario: open burst %0d of modem %0d was to be dropped, but no set is in flight", entry, tag));
      end
      if (op == OP_BURST || op == OP_BURST_ALT) begin
        if (expect_entry[tag] >= 0) begin
          fail($sformatf("scenario: burst %0d of modem %0d starts while burst %0d is in flight", entry, tag, expect_entry[tag]));
        end else begin
          expect_entry[tag] = entry;
          expect_count++;
        end
      end
    end
    if (position == burst_length(entry) - 1) begin
      burst_sent[entry]  = 1'b1;
      last_accept[entry] = cycle + 1;
    end
    if (op == OP_DROP_RUN && position == burst_length(entry) - 1) begin
      $display("%s: drop run %0d, %0d bursts of tag %0d accepted from cycle %0d to %0d", test_name, entry,
               position + 1, tag, first_accept[entry], cycle + 1);
    end
  endfunction

  function automatic void drive_accept();
    if (drive_entry >= 0 && drive_present && !sym_ready && rst_n) begin
      if (drive_position == 0) refused_first[drive_entry]++;
      else refused_rest[drive_entry]++;
    end
    if (drive_entry >= 0 && drive_present && sym_ready) begin
      if (drive_entry == watch_entry) watch_cycles.push_back(cycle);
      if (drive_entry == watch_entry + 1) watch_next_cycles.push_back(cycle);
      symbol_accepted(drive_entry, drive_position);
      drive_position++;
      drive_present = 1'b0;
      if (drive_position >= burst_length(drive_entry)) begin
        drive_entry  = -1;
        drive_gap    = (gap_max > 0) ? $urandom_range(gap_max, 0) : 0;
        drive_pause  = -1;
        drive_paused = 1'b0;
      end
    end
  endfunction

  function automatic logic [31:0] unity_word(int tap);
    return (tap == main_tap) ? UNITY_TAP : 32'h0;
  endfunction

  function automatic void set_complete();
    int entry;

    entry = beat_entry;
    if (entry >= 0) begin
      set_done[entry]      = 1'b1;
      set_alt[entry]       = beat_match0 ? 0 : 1;
      set_last_beat[entry] = cycle + 1;
      set_last_ns[entry]   = $realtime + clk_period / 2.0;
      set_position[entry]  = set_order.size();
      set_order.push_back(entry);
      expect_entry[beat_tag] = -1;
      expect_count--;
    end
    if (beat_tag >= 0 && beat_tag < NUM_MODEMS) modem_sets[beat_tag]++;
    sets_received++;
    beat_index = 0;
    beat_entry = -1;
  endfunction

  function automatic void monitor_beats();
    bit          transfer;
    logic [63:0] expected0;
    logic [63:0] expected1;
    logic [63:0] unity_beat;
    int          set0;

    transfer = coef_valid && coef_ready;

    // held beat stays on the outputs
    if (beat_held) begin
      if (!coef_valid) begin
        fail("coef_valid fell before its beat was transferred");
      end else if (coef_data !== held_data || coef_tag !== held_tag || coef_last !== held_last) begin
        fail($sformatf("beat changed while coef_ready was low: %016h tag %0d -> %016h tag %0d",
                       held_data, held_tag, coef_data, coef_tag));
      end
    end
    beat_held = coef_valid && !coef_ready;
    held_data = coef_data;
    held_tag  = coef_tag;
    held_last = coef_last;

    if (!transfer) begin
      return;
    end
    beats_transferred++;

    if (beat_index == 0) begin
      beat_tag      = int'(coef_tag);
      beat_reported = 1'b0;
      beat_entry    = -1;
      if (coef_tag >= 12'(NUM_MODEMS)) begin
        fail($sformatf("coef_tag %0d is not below 512", coef_tag));
        beat_reported = 1'b1;
      end else begin
        beat_entry = expect_entry[beat_tag];
        if (beat_entry < 0) begin
          fail($sformatf("set for modem %0d, which has no kept burst in flight", beat_tag));
          beat_reported = 1'b1;
        end else begin
          set_first_beat[beat_entry] = cycle + 1;
        end
      end
      beat_match0 = 1'b1;
      beat_match1 = (beat_entry >= 0) && (op_of(beat_entry) == OP_BURST_ALT);
    end else if (int'(coef_tag) != beat_tag) begin
      fail($sformatf("coef_tag changed within a set: %0d then %0d at beat %0d", beat_tag, coef_tag, beat_index));
    end

    if (coef_last !== (beat_index == 11)) begin
      fail($sformatf("coef_last is %0d on beat %0d of modem %0d", coef_last, beat_index, beat_tag));
    end

    if (beat_entry >= 0) begin
      set0      = burst_set(beat_entry);
      expected0 = sets[set0 * 12 + beat_index];
      expected1 = sets[(set0 + 1) * 12 + beat_index];
      if (coef_data !== expected0) beat_match0 = 1'b0;
      if (coef_data !== expected1) beat_match1 = 1'b0;
      if (!beat_match0 && !beat_match1 && !beat_reported) begin
        beat_reported = 1'b1;
        if (op_of(beat_entry) == OP_BURST_ALT) begin
          fail($sformatf("modem %0d (script entry %0d) beat %0d: got %016h, expected %016h or %016h",
                         beat_tag, beat_entry, beat_index, coef_data, expected0, expected1));
        end else begin
          fail($sformatf("modem %0d (script entry %0d) beat %0d: got %016h, expected %016h",
                         beat_tag, beat_entry, beat_index, coef_data, expected0));
        end
      end
      if (burst_unity(beat_entry)) begin
        unity_beat = {unity_word(2 * beat_index + 1), unity_word(2 * beat_index)};
        if (coef_data !== unity_beat) begin
          fail($sformatf("modem %0d beat %0d: got %016h, a clean burst must leave the unity set %016h",
                         beat_tag, beat_index, coef_data, unity_beat));
        end
      end
    end

    beat_index++;
    if (beat_index == 12) begin
      set_complete();
    end
  endfunction

  function automatic void clock_step();
    if (!rst_n) begin
      if (sym_ready !== 1'b0) fail("sym_ready is high while rst_n is asserted");
      if (coef_valid !== 1'b0) fail("coef_valid is high while rst_n is asserted");
    end
    if (sym_ready && rst_n) begin
      sym_ready_seen_high = 1'b1;
    end
    if (sym_ready_before && !sym_ready && rst_n && sym_ready_seen_high) begin
      ready_falls.push_back(cycle);
    end
    sym_ready_before = sym_ready;

    choose_ready();
    drive_offer();
    coef_ready = ready_now;
    monitor_beats();
    drive_accept();
  endfunction

  always @(posedge clk) begin
    cycle = cycle + 1;
  end

  always @(negedge clk) begin
    if (bench_running) begin
      clock_step();
    end
  end

  // ==========================================================================
  // Register port master and monitor
  // ==========================================================================

  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] rdata, output bit ok);
    realtime start;

    ok    = 1'b0;
    rdata = '0;
    @(negedge reg_clk);
    if (!reg_rst_n) return;
    reg_write = write;
    reg_addr  = address;
    reg_wdata = data;
    reg_req   = 1'b1;
    start     = $realtime;

    forever begin
      @(negedge reg_clk);
      if (!reg_rst_n) begin
        reg_req = 1'b0;
        return;
      end
      if (reg_ack) break;
      if ($realtime - start > reg_timeout_ns) begin
        fail($sformatf("no reg_ack within %0.0f ns for %s of address %03h", reg_timeout_ns,
                       write ? "a write" : "a read", address));
        reg_req = 1'b0;
        return;
      end
    end

    rdata = reg_rdata;
    if (write && rdata !== 32'h0) begin
      fail($sformatf("reg_rdata is %08h for a write of address %03h", rdata, address));
    end
    reg_req = 1'b0;
    start   = $realtime;
    if (idle_junk) begin
      reg_write = 1'($urandom);
      reg_addr  = 12'($urandom);
      reg_wdata = $urandom;
    end

    forever begin
      @(negedge reg_clk);
      if (!reg_rst_n) return;
      if (!reg_ack) break;
      if ($realtime - start > reg_timeout_ns) begin
        fail($sformatf("reg_ack stays high after reg_req fell, address %03h", address));
        return;
      end
    end
    ok = 1'b1;
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    bit ok;
    reg_access(1'b0, address, 32'h0, data, ok);
    if (!ok) fail($sformatf("read of address %03h did not complete", address));
  endtask

  task automatic reg_write_data(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    bit ok;
    reg_access(1'b1, address, data, rdata, ok);
    if (!ok) fail($sformatf("write of address %03h did not complete", address));
    if (ok && address == ADDR_CONFIG) begin
      main_tap = (data[4:0] > 5'd23) ? 23 : int'(data[4:0]);
    end
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected) begin
      fail($sformatf("register %03h reads %08h, expected %08h", address, data, expected));
    end
  endtask

  always @(posedge reg_ack) begin
    ack_exact_time  = $realtime;
    ack_exact_cycle = cycle;
    ack_exact_count++;
  end

  // Sampled shortly after the falling edge. req_before is the request that
  // the port saw at the rising edge just passed, since the master may have
  // moved reg_req at this falling edge.
  always @(negedge reg_clk) begin
    #0.5;
    if (bench_running) begin
      if (!reg_rst_n) begin
        if (reg_ack !== 1'b0 || reg_rdata !== 32'h0) begin
          fail("reg_ack or reg_rdata not 0 while reg_rst_n is asserted");
        end
        req_acked = 1'b0;
      end else begin
        if (reg_ack && !ack_before) begin
          if (!req_before) begin
            fail("reg_ack rose without a request");
          end else if (req_acked) begin
            fail("second acknowledge for one request");
          end
          req_acked = 1'b1;
        end
        if (ack_before && reg_ack && reg_rdata !== rdata_before) begin
          fail("reg_rdata changed while reg_ack was high");
        end
        if (ack_before && !reg_ack && req_before) begin
          fail("reg_ack fell while reg_req was still high");
        end
        if (!req_before && !reg_ack) begin
          req_acked = 1'b0;
        end
      end
    end
    ack_before   = reg_ack;
    rdata_before = reg_rdata;
    req_before   = reg_req;
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  // A core reset loses every burst and set in flight, so the bench forgets
  // their expectations and the bursts still queued for the driver.
  function automatic void forget_traffic();
    for (int tag = 0; tag < NUM_MODEMS; tag++) begin
      expect_entry[tag] = -1;
    end
    expect_count = 0;
    beat_index   = 0;
    beat_entry   = -1;
    beat_held    = 1'b0;
    drive_queue.delete();
    if (drive_entry >= 0 && drive_position == 0) begin
      drive_entry   = -1;
      drive_present = 1'b0;
    end
    drive_hold   = 1'b0;
    hold_until   = -1;
    next_pause   = -1;
    drive_pause  = -1;
    drive_paused = 1'b0;
    next_pause_cycles  = 0;
    drive_pause_cycles = 0;
  endfunction

  task automatic core_reset(input real length_ns);
    rst_n = 1'b0;
    forget_traffic();
    main_tap = 7;
    #0.1;
    if (sym_ready !== 1'b0) fail("sym_ready did not fall at once with rst_n");
    if (coef_valid !== 1'b0) fail("coef_valid did not fall at once with rst_n");
    #(length_ns - 0.1);
    rst_n = 1'b1;
  endtask

  task automatic reg_reset(input real length_ns);
    reg_rst_n = 1'b0;
    reg_req   = 1'b0;
    #0.1;
    if (reg_ack !== 1'b0 || reg_rdata !== 32'h0) begin
      fail("reg_ack and reg_rdata did not fall at once with reg_rst_n");
    end
    #(length_ns - 0.1);
    reg_rst_n = 1'b1;
  endtask

  task automatic wait_clk(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_init_done(input string context_text);
    logic [31:0] status;
    int polls;

    polls = 0;
    forever begin
      reg_read(ADDR_STATUS, status);
      if (!status[1] && !status[2]) break;
      polls++;
      if (polls > 2000) begin
        fail($sformatf("%s: STATUS stays %08h", context_text, status));
        finish_run();
      end
    end
  endtask

  // ==========================================================================
  // Script operations
  // ==========================================================================

  // Waits fail after 60,000 cycles without a symbol or a beat transferred.
  longint progress_cycle = 0;
  longint progress_mark  = 0;

  function automatic bit stalled();
    if (symbols_accepted + beats_transferred != progress_mark) begin
      progress_mark  = symbols_accepted + beats_transferred;
      progress_cycle = cycle;
    end
    return cycle - progress_cycle > 60000;
  endfunction

  function automatic void list_missing();
    for (int tag = 0; tag < NUM_MODEMS; tag++) begin
      if (expect_entry[tag] >= 0) begin
        $display("  missing set of modem %0d, script entry %0d", tag, expect_entry[tag]);
      end
    end
  endfunction

  task automatic wait_until_sent(input int entry);
    void'(stalled());
    progress_cycle = cycle;
    while (!burst_sent[entry]) begin
      @(negedge clk);
      if (stalled()) begin
        fail($sformatf("burst %0d (modem %0d) not accepted", entry, burst_tag(entry)));
        finish_run();
      end
    end
  endtask

  task automatic wait_until_set(input int entry);
    void'(stalled());
    progress_cycle = cycle;
    while (!set_done[entry]) begin
      @(negedge clk);
      if (stalled()) begin
        fail($sformatf("no set for burst %0d (modem %0d)", entry, burst_tag(entry)));
        list_missing();
        finish_run();
      end
    end
  endtask

  task automatic drain(input string context_text);
    logic [31:0] status;
    int polls;

    void'(stalled());
    progress_cycle = cycle;
    while (drive_queue.size() > 0 || drive_entry >= 0 || expect_count > 0 || beat_index != 0) begin
      @(negedge clk);
      if (stalled()) begin
        fail($sformatf("%s: traffic does not drain, %0d sets missing", context_text, expect_count));
        list_missing();
        finish_run();
      end
    end

    polls = 0;
    forever begin
      reg_read(ADDR_STATUS, status);
      if (status[0]) break;
      polls++;
      if (polls > 400) begin
        fail($sformatf("%s: STATUS.IDLE stays 0 after every set was sent (STATUS %08h)", context_text, status));
        break;
      end
    end
  endtask

  task automatic store_check(input int modem, input int base, input int entry);
    logic [31:0] data;
    int alt;

    alt = 0;
    if (entry != 16'hFFFF) begin
      if (!set_done[entry]) begin
        fail($sformatf("store check of modem %0d before the set of burst %0d", modem, entry));
      end
      alt = set_alt[entry];
    end
    for (int tap = 0; tap < 24; tap++) begin
      reg_write_data(ADDR_STORE_SEL, 32'(tap) << 16 | 32'(modem));
      reg_read(ADDR_STORE_DATA, data);
      if (data !== aux[base + 24 * alt + tap]) begin
        fail($sformatf("store modem %0d tap %0d reads %08h, expected %08h", modem, tap, data,
                       aux[base + 24 * alt + tap]));
      end
    end
  endtask

  // A poll with a clk cycle limit must also end within that many cycles
  task automatic poll_register(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
                               input int within_cycles);
    logic [31:0] data;
    realtime start;
    longint  first_cycle;

    start       = $realtime;
    first_cycle = cycle;
    forever begin
      reg_read(address, data);
      if ((data & mask) == value) break;
      if ($realtime - start > 400000.0) begin
        fail($sformatf("register %03h reads %08h, waiting for %08h under mask %08h", address, data, value, mask));
        finish_run();
      end
    end
    if (within_cycles > 0 && cycle - first_cycle > within_cycles) begin
      fail($sformatf("register %03h reached %08h under mask %08h after %0d cycles, more than %0d", address, value,
                     mask, cycle - first_cycle, within_cycles));
    end
  endtask

  // Offers the bursts and gaps from first up to before entry count more
  // times. Each repeated burst is checked against the set of its entry.
  task automatic repeat_offers(input int first, input int entry, input int count);
    for (int e = first; e < entry; e++) begin
      if (op_of(e) != OP_BURST && op_of(e) != OP_GAP) begin
        fail($sformatf("script entry %0d: entry %0d cannot be repeated", entry, e));
        finish_run();
      end
    end
    repeat (count) begin
      for (int e = first; e < entry; e++) begin
        drive_queue.push_back(e);
      end
    end
  endtask

  // The entries after this one follow the run's last transfer of release
  // 1.4. The line gives the number of rising edges of each clock so far, so
  // that a port trace can be cut there. The reg_clk edges are counted from
  // the time, since a process of its own to count them would reseed the
  // bench's later processes and change their random traffic.
  task automatic appended_part();
    longint now_ps;
    longint half_ps;

    if (drive_queue.size() > 0 || drive_entry >= 0 || expect_count > 0 || beat_index != 0) begin
      fail("traffic is still in flight where the appended part starts");
    end
    now_ps  = longint'($realtime * 1000.0);
    half_ps = longint'(reg_clk_period * 500.0);
    $display("APPENDED clk %0d reg_clk %0d", cycle, (now_ps / half_ps + 1) / 2);
  endtask

  task automatic run_script();
    int entry;
    int op;
    logic [63:0] word;
    logic [31:0] data;

    entry = 0;
    forever begin
      script_entry = entry;
      word = script[entry];
      op   = int'(word[63:58]);
      case (op)
        OP_BURST, OP_DROP_TAG, OP_DROP_BUSY, OP_BURST_ALT, OP_STRAY, OP_GAP, OP_CUT, OP_OPEN_DROP, OP_HOLD,
        OP_PAUSE, OP_DROP_RUN: begin
          drive_queue.push_back(entry);
        end
        OP_APPENDED: begin
          appended_part();
        end
        OP_ORDER: begin
          check_order(int'(word[15:0]), int'(word[31:16]));
        end
        OP_FIGURE: begin
          figure(int'(word[35:32]), int'(word[15:0]), int'(word[31:16]), int'(word[57:36]));
        end
        OP_REPEAT: begin
          repeat_offers(int'(word[15:0]), entry, int'(word[31:16]));
        end
        OP_WRITE: begin
          reg_write_data(word[43:32], word[31:0]);
        end
        OP_READ: begin
          reg_expect(word[43:32], word[31:0]);
        end
        OP_READ_ALT: begin
          reg_read(word[43:32], data);
          if (data !== aux[word[15:0]] && data !== aux[int'(word[15:0]) + 1]) begin
            fail($sformatf("register %03h reads %08h, expected %08h or %08h", word[43:32], data,
                           aux[word[15:0]], aux[int'(word[15:0]) + 1]));
          end
        end
        OP_DRAIN: begin
          drain($sformatf("script entry %0d", entry));
        end
        OP_WAIT: begin
          wait_clk(int'(word[31:0]));
        end
        OP_WAIT_SENT: begin
          wait_until_sent(int'(word[15:0]));
        end
        OP_WAIT_SET: begin
          wait_until_set(int'(word[15:0]));
        end
        OP_CALL: begin
          run_call(int'(word[31:0]), int'(word[47:32]));
        end
        OP_PARAM: begin
          sym_pct    = int'(word[7:0]);
          ready_pct  = int'(word[15:8]);
          stall_max  = int'(word[31:16]);
          ready_mode = int'(word[34:32]);
          gap_max    = int'(word[47:36]);
          idle_junk  = word[48];
          if (word[57:49] != 0) reg_timeout_ns = real'(word[57:49]) * 1000.0;
        end
        OP_STORE_CHECK: begin
          store_check(int'(word[40:32]), int'(word[15:0]), int'(word[31:16]));
        end
        OP_POLL: begin
          poll_register(word[43:32], 32'(word[15:0]), 32'(word[31:16]), int'(word[57:44]));
        end
        OP_DELTA: begin
          check_delta(int'(word[15:0]), int'(word[31:16]), int'(word[57:32]));
        end
        OP_READY_COST: begin
          ready_cost(int'(word[15:0]), int'(word[31:16]), int'(word[47:32]), int'(word[57:48]));
        end
        OP_LANES, OP_FILES: begin
        end
        OP_END: begin
          return;
        end
        default: begin
          fail($sformatf("script entry %0d: unknown operation %0d", entry, op));
          finish_run();
        end
      endcase
      entry++;
      if (entry >= SCRIPT_WORDS) begin
        fail("script has no end");
        finish_run();
      end
    end
  endtask

  // ==========================================================================
  // Lane timing
  // ==========================================================================

  // Two bursts queued on one lane, each merged by an idle post-processor: a
  // lane without turnaround sends the second set exactly 24 cycles per symbol
  // of the second burst after the first.
  task automatic check_delta(input int first, input int second, input int expected);
    longint delta;

    wait_until_set(first);
    wait_until_set(second);
    delta = set_first_beat[second] - set_first_beat[first];
    $display("%s: first beats of bursts %0d and %0d are %0d cycles apart, %0d expected",
             test_name, first, second, delta, expected);
    if (delta != expected) begin
      fail($sformatf("first beats of bursts %0d and %0d are %0d cycles apart, expected %0d (24 per symbol, no turnaround)",
                     first, second, delta, expected));
    end
  endtask

  // ==========================================================================
  // Resets in traffic
  // ==========================================================================

  // rst_n at its minimum length while a set is half sent and a burst is half
  // accepted. The cut burst's remaining symbols are offered afterwards and
  // must be discarded.
  task automatic core_reset_in_traffic(input int sets_before);
    longint start;
    longint released;
    logic [31:0] status;
    int target;

    start  = cycle;
    target = sets_received + sets_before;
    while (!(sets_received >= target && beat_index >= 4 && beat_index <= 8 && drive_entry >= 0 && drive_position > 0)) begin
      @(negedge clk);
      if (cycle - start > 300000) begin
        fail("no half-sent set during a half-accepted burst for the core reset");
        finish_run();
      end
    end
    $display("%s: rst_n at beat %0d of modem %0d, symbol %0d of burst %0d", test_name, beat_index,
             beat_tag, drive_position, drive_entry);
    #1.3;
    core_reset(4.0 * clk_period);
    released = cycle;

    // sym_ready stays low through the store initialization
    while (!sym_ready) begin
      @(negedge clk);
      if (!rst_n) break;
      if (cycle - released > 5000) begin
        fail("sym_ready does not rise after a core reset");
        break;
      end
    end
    if (cycle - released < 512) begin
      fail($sformatf("sym_ready rose %0d cycles after rst_n, before the store initialization could end", cycle - released));
    end
    reg_read(ADDR_STATUS, status);
    if (status[1]) fail($sformatf("STATUS %08h shows INIT_BUSY after sym_ready rose", status));
  endtask

  // reg_rst_n alone in the middle of a read while bursts flow: the read is
  // abandoned, the traffic and the core registers are unaffected, and an
  // access in the first reg_clk cycle after the release is performed.
  task automatic reg_reset_in_traffic(input int sets_before);
    logic [31:0] data;
    logic [31:0] config_value;
    bit ok;
    int received;
    int target;
    longint start;

    start  = cycle;
    target = sets_received + sets_before;
    while (sets_received < target) begin
      @(negedge clk);
      if (cycle - start > 300000) begin
        fail("traffic stopped before the register reset");
        finish_run();
      end
    end
    reg_read(ADDR_CONFIG, config_value);

    fork
      begin
        reg_access(1'b0, ADDR_BURSTS, 32'h0, data, ok);
        if (ok) fail("a read cut by reg_rst_n was acknowledged");
      end
      begin
        wait (reg_req == 1'b1);
        repeat (2) @(negedge reg_clk);
        #3.1;
        received = sets_received;
        reg_reset(4.0 * reg_clk_period);
      end
    join

    reg_expect(ADDR_CONFIG, config_value);
    if (sets_received == received && expect_count > 0) begin
      wait_clk(2000);
      if (sets_received == received) fail("no set was sent after reg_rst_n");
    end
  endtask

  // ==========================================================================
  // Reset sweeps over a register transfer
  // ==========================================================================

  function automatic logic [31:0] sweep_value(int index);
    logic [31:0] value;
    value = {7'h0, 9'((index * 37 + 11) % 512), 4'h0, 4'(index % 16), 3'h0, 5'(index % 24)};
    return value;
  endfunction

  // Span of an undisturbed write in clk and reg_clk cycles.
  task automatic measure_transfer(output int span_clk, output int span_reg);
    logic [31:0] rdata;
    bit ok;
    realtime start;
    realtime stop;

    fork
      reg_access(1'b1, ADDR_CONFIG, sweep_value(0), rdata, ok);
      begin
        wait (reg_req == 1'b1);
        start = $realtime;
        wait (reg_req == 1'b0);
        wait (reg_ack == 1'b0);
        stop = $realtime;
      end
    join
    span_clk = int'((stop - start) / clk_period) + 2;
    span_reg = int'((stop - start) / reg_clk_period) + 2;
    $display("%s: a register write spans %0.1f ns, swept over %0d clk and %0d reg_clk cycles",
             test_name, stop - start, span_clk, span_reg);
  endtask

  // After a transfer cut by a reset, the next accesses must be answered in
  // order: a write and its read-back.
  task automatic sweep_followup(input int index);
    logic [31:0] value;
    value = sweep_value(index + 100) | 32'h0000_0300;
    reg_write_data(ADDR_CONFIG, value);
    reg_expect(ADDR_CONFIG, value & 32'h01FF_0F1F);
  endtask

  task automatic sweep_core_reset(input int offset, input int index);
    logic [31:0] rdata;
    logic [31:0] value;
    logic [31:0] data;
    bit ok;
    int acks;
    realtime reset_time;
    realtime acked_at;

    value = sweep_value(index);
    acks  = ack_exact_count;
    fork
      begin
        reg_access(1'b1, ADDR_CONFIG, value, rdata, ok);
        if (!ok) fail($sformatf("write cut by rst_n at clk cycle %0d was not acknowledged", offset));
        acked_at = ack_exact_time;
      end
      begin
        wait (reg_req == 1'b1);
        repeat (offset) @(negedge clk);
        #0.7;
        reset_time = $realtime;
        core_reset(4.0 * clk_period);
      end
    join
    if (ack_exact_count - acks != 1) begin
      fail($sformatf("rst_n at clk cycle %0d: %0d acknowledges for one write", offset, ack_exact_count - acks));
    end

    // Acknowledged before the reset: not performed again, so the reset value
    // stays. Acknowledged after it: performed once the core is ready. An
    // acknowledge within three reg_clk cycles of the reset may come from a
    // done toggle already in the synchronizer, so either value is accepted there.
    reg_read(ADDR_CONFIG, data);
    if (acked_at < reset_time) begin
      if (data !== CONFIG_RESET) begin
        fail($sformatf("rst_n at clk cycle %0d after an acknowledged write: CONFIG %08h, expected the reset value", offset, data));
      end
    end else if (acked_at - reset_time <= 3.0 * reg_clk_period) begin
      if (data !== CONFIG_RESET && data !== (value & 32'h01FF_0F1F)) begin
        fail($sformatf("rst_n at clk cycle %0d: CONFIG %08h, expected %08h or the reset value", offset, data, value));
      end
    end else begin
      if (data !== (value & 32'h01FF_0F1F)) begin
        fail($sformatf("rst_n at clk cycle %0d: CONFIG %08h, the write acknowledged after the reset must have been performed (%08h)",
                       offset, data, value));
      end
    end
    sweep_followup(index);
  endtask

  // core_order: 0 reg_rst_n alone, 1 both together, 2 rst_n one clk period
  // earlier, 3 rst_n one clk period later
  task automatic sweep_reg_reset(input int offset, input int index, input int core_order);
    logic [31:0] rdata;
    logic [31:0] value;
    logic [31:0] previous;
    logic [31:0] data;
    bit ok;
    bit acked;
    int acks;

    value = sweep_value(index);
    reg_read(ADDR_CONFIG, previous);
    acks = ack_exact_count;
    fork
      reg_access(1'b1, ADDR_CONFIG, value, rdata, ok);
      begin
        wait (reg_req == 1'b1);
        repeat (offset) @(negedge reg_clk);
        #3.3;
        acked = (ack_exact_count != acks);
        fork
          begin
            if (core_order == 2) #(clk_period);
            reg_reset(4.0 * reg_clk_period);
          end
          if (core_order != 0) begin
            if (core_order == 3) #(clk_period);
            core_reset(4.0 * clk_period);
          end
        join
      end
    join
    if (!acked && ack_exact_count != acks) begin
      fail($sformatf("reg_rst_n at reg_clk cycle %0d: the abandoned write was acknowledged", offset));
    end

    // access in the first reg_clk cycle after the release
    reg_read(ADDR_CONFIG, data);
    if (core_order != 0) begin
      if (data !== CONFIG_RESET) begin
        fail($sformatf("both resets at reg_clk cycle %0d: CONFIG %08h, expected the reset value", offset, data));
      end
    end else if (acked) begin
      if (data !== (value & 32'h01FF_0F1F)) begin
        fail($sformatf("reg_rst_n after an acknowledged write: CONFIG %08h, expected %08h", data, value));
      end
    end else if (data !== (value & 32'h01FF_0F1F) && data !== previous) begin
      fail($sformatf("reg_rst_n at reg_clk cycle %0d: CONFIG %08h, expected %08h or %08h", offset, data, value, previous));
    end
    sweep_followup(index);
  endtask

  task automatic reset_sweep();
    int span_clk;
    int span_reg;
    int index;

    measure_transfer(span_clk, span_reg);
    index = 1;
    for (int offset = 0; offset <= span_clk; offset++) begin
      sweep_core_reset(offset, index);
      index++;
    end
    for (int offset = 0; offset <= span_reg; offset++) begin
      sweep_reg_reset(offset, index, 0);
      index++;
    end
    for (int offset = 0; offset <= span_reg; offset++) begin
      sweep_reg_reset(offset, index, 1 + offset % 3);
      index++;
    end
    $display("%s: reset sweep done, %0d transfers", test_name, index - 1);
  endtask

  // An access raised in the first reg_clk cycle after each reset ends.
  task automatic first_access_after_reset();
    logic [31:0] value;

    for (int phase = 0; phase < 6; phase++) begin
      value = sweep_value(200 + phase) | 32'h0000_0200;

      // rst_n alone: the core registers return to their reset values
      reg_write_data(ADDR_CONFIG, value);
      @(negedge reg_clk);
      #(phase * 3.1);
      core_reset(4.0 * clk_period);
      reg_expect(ADDR_CONFIG, CONFIG_RESET);
      reg_write_data(ADDR_STORE_SEL, 32'h0003_0005 + phase);
      reg_expect(ADDR_STORE_SEL, 32'h0003_0005 + phase);

      // reg_rst_n alone: the core registers are kept
      reg_write_data(ADDR_CONFIG, value);
      @(negedge reg_clk);
      #(phase * 1.7);
      reg_reset(4.0 * reg_clk_period);
      reg_expect(ADDR_CONFIG, value & 32'h01FF_0F1F);

      // both, overlapping in either order
      @(negedge reg_clk);
      #(phase * 2.3);
      fork
        begin
          if (phase % 2 == 1) #(phase * clk_period);
          reg_reset(4.0 * reg_clk_period);
        end
        begin
          if (phase % 2 == 0) #(phase * clk_period);
          core_reset(4.0 * clk_period);
        end
      join
      reg_expect(ADDR_CONFIG, CONFIG_RESET);
    end
  endtask

  // ==========================================================================
  // Reset synchronizer bypass
  // ==========================================================================

  // rst_n is released between clock edges, and the cycles until sym_ready
  // rises after the store initialization are counted at the falling edges.
  task automatic reset_release_cycles(input bit bypass, output int cycles);
    @(negedge clk);
    test_mode = bypass;
    #(0.25 * clk_period);
    core_reset(4.0 * clk_period);
    cycles = 0;
    while (!sym_ready) begin
      @(negedge clk);
      cycles++;
      if (cycles > 5000) begin
        fail($sformatf("sym_ready does not rise after a core reset with test_mode %0d", bypass));
        break;
      end
    end
    test_mode = 1'b0;
  endtask

  // In test_mode the two-stage reset synchronizer is bypassed, so the core
  // leaves reset two clk edges sooner than in func mode.
  task automatic test_mode_reset();
    int normal;
    int bypassed;

    reset_release_cycles(1'b0, normal);
    reset_release_cycles(1'b1, bypassed);
    $display("%s: sym_ready rises %0d cycles after rst_n in func mode, %0d in test_mode", test_name,
             normal, bypassed);
    if (normal - bypassed != 2) begin
      fail($sformatf("sym_ready rises %0d cycles after rst_n in func mode and %0d in test_mode, expected two fewer with the reset synchronizer bypassed",
                     normal, bypassed));
    end
  endtask

  // The same on the register side: reg_rst_n is released between reg_clk
  // edges, a read is raised at the next falling edge, and the time to its
  // reg_ack is counted in reg_clk periods. The core stays ready throughout.
  task automatic port_release_cycles(input bit bypass, input real phase_ns, output int cycles);
    logic [31:0] data;
    bit ok;
    realtime released;
    int acks;

    @(negedge reg_clk);
    test_mode = bypass;
    #(0.25 * reg_clk_period + phase_ns);
    reg_reset(4.0 * reg_clk_period);
    released = $realtime;
    acks     = ack_exact_count;
    reg_access(1'b0, ADDR_CONFIG, 32'h0, data, ok);
    test_mode = 1'b0;
    if (!ok || ack_exact_count == acks) begin
      fail($sformatf("first read after reg_rst_n with test_mode %0d did not complete", bypass));
      cycles = 0;
      return;
    end
    cycles = int'((ack_exact_time - released) / reg_clk_period + 0.5);
  endtask

  task automatic test_mode_port_reset();
    int normal;
    int bypassed;

    for (int phase = 0; phase < 4; phase++) begin
      port_release_cycles(1'b0, phase * 2.9, normal);
      port_release_cycles(1'b1, phase * 2.9, bypassed);
      $display("%s: first reg_ack %0d reg_clk periods after reg_rst_n in func mode, %0d in test_mode",
               test_name, normal, bypassed);
      if (normal - bypassed != 2) begin
        fail($sformatf("first reg_ack %0d reg_clk periods after reg_rst_n in func mode and %0d in test_mode, expected two fewer with the reset synchronizer bypassed",
                       normal, bypassed));
      end
    end
  endtask

  // ==========================================================================
  // sym_ready within a burst
  // ==========================================================================

  // The script queues a burst that goes to a lane with room for all of it.
  // From its first symbol to its last, sym_ready may then not fall, whatever
  // the other lanes hold.
  task automatic ready_in_burst(input int entry);
    longint start;
    int low;

    start = cycle;
    while (!(drive_entry == entry && drive_position > 0)) begin
      @(negedge clk);
      if (cycle - start > 100000) begin
        fail($sformatf("burst %0d does not start", entry));
        finish_run();
      end
    end
    low = 0;
    while (!burst_sent[entry]) begin
      if (!sym_ready) low++;
      @(negedge clk);
    end
    $display("%s: sym_ready low for %0d cycles within burst %0d", test_name, low, entry);
    if (low != 0) begin
      fail($sformatf("sym_ready low for %0d cycles within burst %0d, whose lane has room", low, entry));
    end
  endtask

  // With one lane, the script queues a burst longer than the buffer on an
  // empty lane and behind it a burst of the same modem, which is dropped as
  // busy. Symbols are offered every cycle, so each cycle between two
  // accepted symbols is a cycle with sym_ready low. The long burst must flow
  // until the buffer has no room for the next two symbols (free space is
  // 256 words less the 24 kept ones and the unread ones, and the capture
  // pipeline holds up to 8 more), then take one symbol per 24-cycle pass as
  // each pass frees a word. The open burst keeps one word for its mark. The
  // dropped burst takes no room: its first symbol waits for one pass at most
  // and the rest for one more at most.
  localparam int ROOM_SYMBOLS  = 256 - 24 - 1 - 8;
  localparam int PASS_CYCLES   = 24;

  task automatic ready_one_lane(input int entry);
    longint start;
    int     before_fall;
    longint longest_gap;
    longint drop_wait;
    longint drop_low;
    int     length;

    if (op_of(entry) != OP_BURST || op_of(entry + 1) != OP_DROP_BUSY) begin
      fail($sformatf("script entry %0d: ready_one_lane needs a kept burst and a busy drop", entry));
      finish_run();
    end
    watch_cycles.delete();
    watch_next_cycles.delete();
    watch_entry = entry;
    start = cycle;
    while (!burst_sent[entry + 1]) begin
      @(negedge clk);
      if (cycle - start > 100000) begin
        fail($sformatf("bursts %0d and %0d are not accepted", entry, entry + 1));
        finish_run();
      end
    end
    watch_entry = -2;

    // long burst: no stall while there is room, then one symbol per pass
    length      = burst_length(entry);
    before_fall = length;
    longest_gap = 0;
    for (int i = 1; i < watch_cycles.size(); i++) begin
      if (watch_cycles[i] - watch_cycles[i - 1] > 1 && before_fall == length) before_fall = i;
      if (before_fall < length && watch_cycles[i] - watch_cycles[i - 1] > longest_gap) begin
        longest_gap = watch_cycles[i] - watch_cycles[i - 1];
      end
    end
    $display("%s: burst %0d of %0d symbols stalls first after %0d symbols, then at most %0d cycles apart",
             test_name, entry, length, before_fall, longest_gap);
    if (before_fall < ROOM_SYMBOLS) begin
      fail($sformatf("sym_ready fell after %0d symbols of burst %0d on an empty lane, which has room for %0d",
                     before_fall, entry, ROOM_SYMBOLS));
    end
    if (before_fall == length) begin
      fail($sformatf("sym_ready never fell in burst %0d of %0d symbols, longer than the buffer", entry, length));
    end
    if (longest_gap > PASS_CYCLES) begin
      fail($sformatf("symbols of burst %0d on a full lane are %0d cycles apart, more than one %0d-cycle pass",
                     entry, longest_gap, PASS_CYCLES));
    end

    // dropped burst behind it, while the buffer stays full
    length    = burst_length(entry + 1);
    drop_wait = watch_next_cycles[0] - watch_cycles[watch_cycles.size() - 1] - 1;
    drop_low  = watch_next_cycles[length - 1] - watch_next_cycles[0] - (length - 1);
    $display("%s: dropped burst %0d waits %0d cycles for its first symbol and %0d cycles for the other %0d",
             test_name, entry + 1, drop_wait, drop_low, length - 1);
    if (drop_wait > PASS_CYCLES) begin
      fail($sformatf("first symbol of dropped burst %0d waits %0d cycles, more than one pass", entry + 1, drop_wait));
    end
    if (drop_low > PASS_CYCLES) begin
      fail($sformatf("sym_ready low for %0d cycles within dropped burst %0d, whose symbols take no room",
                     drop_low, entry + 1));
    end
  endtask

  // ==========================================================================
  // Maintenance in mid-burst
  // ==========================================================================

  // INIT or BIST requested while a burst is half accepted. The burst must
  // complete, sym_ready stays low through the sequence, and every set before
  // and after is checked, so a held symbol lost or taken twice shows.
  task automatic maintenance_in_burst(input int control);
    longint start;
    logic [31:0] data;
    logic [31:0] status;

    start = cycle;
    while (!(drive_entry >= 0 && drive_position >= 8 && drive_position + 20 < burst_length(drive_entry))) begin
      @(negedge clk);
      if (cycle - start > 200000) begin
        fail("no burst in progress for the maintenance request");
        finish_run();
      end
    end
    $display("%s: CONTROL %0d written at symbol %0d of burst %0d", test_name, control, drive_position, drive_entry);
    longest_low = 0;
    low_run     = 0;
    low_watch   = 1'b1;
    reg_write_data(ADDR_CONTROL, 32'(control));
    reg_read(ADDR_CONTROL, data);
    if (data[1:0] != 2'(control) || data[31:2] != 0) begin
      fail($sformatf("CONTROL reads %08h after a request of %0d", data, control));
    end
    reg_read(ADDR_STATUS, status);
    if ((control & 2) != 0 && !status[2]) fail($sformatf("STATUS %08h without BIST_BUSY after a BIST request", status));
    if ((control & 1) != 0 && !status[1]) fail($sformatf("STATUS %08h without INIT_BUSY after an INIT request", status));
    if (status[0]) fail($sformatf("STATUS %08h shows IDLE during a maintenance request", status));

    start = cycle;
    forever begin
      reg_read(ADDR_CONTROL, data);
      if (data == 0) break;
      if (cycle - start > 100000) begin
        fail($sformatf("maintenance does not end, CONTROL reads %08h", data));
        finish_run();
      end
    end
    start = cycle;
    while (low_run > 0 && cycle - start < 200) @(negedge clk);
    low_watch = 1'b0;

    $display("%s: sym_ready low for %0d cycles for CONTROL %0d", test_name, longest_low, control);
    if ((control & 2) != 0) begin
      if (longest_low < 5000) fail($sformatf("sym_ready low for only %0d cycles around a BIST run", longest_low));
    end else begin
      if (longest_low < 512) fail($sformatf("sym_ready low for only %0d cycles around an initialization", longest_low));
    end
    reg_read(ADDR_STATUS, status);
    if (status[2:1] != 2'b00) fail($sformatf("STATUS %08h after the sequence ended", status));
    if ((control & 2) != 0 && status[4:3] != 2'b11) fail($sformatf("STATUS %08h without BIST_DONE and BIST_PASS", status));
  endtask

  always @(negedge clk) begin
    if (low_watch) begin
      if (!sym_ready) begin
        low_run++;
      end else begin
        if (low_run > longest_low) longest_low = low_run;
        low_run = 0;
      end
    end
  end

  // ==========================================================================
  // Cut bursts
  // ==========================================================================

  task automatic release_driver();
    drive_hold   = 1'b0;
    hold_until   = -1;
    drive_pause  = -1;
    drive_paused = 1'b0;
    pause_until  = -1;
    pause_length = 0;
  endtask

  // The driver has offered every symbol before the hold
  task automatic wait_hold(input string context_text);
    longint start;

    start = cycle;
    while (!(drive_hold && drive_entry < 0)) begin
      @(negedge clk);
      if (cycle - start > 200000) begin
        fail($sformatf("%s: the driver does not reach its hold", context_text));
        finish_run();
      end
    end
  endtask

  task automatic wait_pause(input string context_text);
    longint start;

    start = cycle;
    while (!drive_paused) begin
      @(negedge clk);
      if (cycle - start > 200000) begin
        fail($sformatf("%s: the driver does not reach its pause", context_text));
        finish_run();
      end
    end
  endtask

  // Writes CONTROL and gives the cycle in which reg_req rose, before which
  // the core cannot have seen the request.
  task automatic control_request(input logic [31:0] control, output longint raised);
    fork
      reg_write_data(ADDR_CONTROL, control);
      begin
        wait (reg_req == 1'b1);
        raised = cycle;
      end
    join
  endtask

  // A burst stopped before its sym_last while a maintenance request waits
  // for the drain, and a STORE_DATA read behind the request. The drain holds
  // no owner of the store, so the read must be answered with the set from
  // before the sequence, within the case's limit from the request's rise,
  // which comes before the drain's idle bound can end the burst.
  task automatic stop_maintenance(input int base);
    logic [31:0] data;
    longint raised;
    longint written;
    longint from_request;
    longint from_write;
    bit ok;

    wait_hold("stopped burst before a maintenance request");
    control_request(aux[base], raised);
    written = ack_exact_cycle;
    reg_access(1'b0, ADDR_STORE_DATA, 32'h0, data, ok);
    if (!ok) begin
      fail($sformatf("STORE_DATA read behind CONTROL %0d and a stopped burst did not complete", aux[base]));
    end else begin
      from_request = ack_exact_cycle - raised;
      from_write   = ack_exact_cycle - written;
      $display("%s: STORE_DATA read answered %0d cycles after the CONTROL %0d request rose, %0d after its acknowledge",
               test_name, from_request, aux[base], from_write);
      if (data !== aux[base + 1]) begin
        fail($sformatf("STORE_DATA reads %08h after CONTROL %0d, expected %08h", data, aux[base], aux[base + 1]));
      end
      if (from_request > longint'(aux[base + 2])) begin
        fail($sformatf("STORE_DATA read answered %0d cycles after the CONTROL request rose, more than %0d, so it waited for the drain",
                       from_request, aux[base + 2]));
      end
    end
    release_driver();
  endtask

  // A burst pauses while a maintenance request waits for it. Each pause
  // stays below the idle bound, the first counted from the rise of the
  // request, so the burst must end normally and give its set.
  task automatic stall_drain(input int base);
    longint raised;
    int     stalls;

    stalls = int'(aux[base + 1]);
    wait_pause("paused burst before a maintenance request");
    fork
      reg_write_data(ADDR_CONTROL, aux[base]);
      begin
        wait (reg_req == 1'b1);
        raised      = cycle;
        pause_until = raised + longint'(aux[base + 2]);
        for (int i = 1; i < stalls; i++) begin
          while (drive_paused) @(negedge clk);
          pause_length = int'(aux[base + 2 + i]);
          drive_pause  = drive_position + 1;
          wait_pause("next pause in the drain");
        end
        while (drive_paused) @(negedge clk);
        pause_length = 0;
        $display("%s: burst %0d paused %0d times in the drain, %0d cycles after the request rose",
                 test_name, drive_entry, stalls, cycle - raised);
      end
    join
  endtask

  // A first symbol offered while a maintenance request waits for a stopped
  // burst: the hold before it ends the given number of cycles after the
  // request rose.
  task automatic first_in_drain(input int base);
    longint raised;

    wait_hold("stopped burst before a first symbol in the drain");
    fork
      reg_write_data(ADDR_CONTROL, aux[base]);
      begin
        wait (reg_req == 1'b1);
        raised     = cycle;
        hold_until = raised + longint'(aux[base + 1]);
      end
    join
  endtask

  task automatic wait_first_symbol(input int entry, input int offset);
    longint start;

    start = cycle;
    while (first_accept[entry] < 0 || cycle < first_accept[entry] + offset) begin
      @(negedge clk);
      if (cycle - start > 200000) begin
        fail($sformatf("first symbol of burst %0d is not accepted", entry));
        finish_run();
      end
    end
  endtask

  // rst_n at its minimum length the given number of cycles after a first
  // symbol that cuts a kept burst. The rest of the cutting burst is offered
  // after the reset and must be discarded.
  task automatic cut_core_reset(input int base);
    int entry;

    entry = int'(aux[base]);
    wait_first_symbol(entry, int'(aux[base + 1]));
    $display("%s: rst_n %0d cycles after the cut by burst %0d, at its symbol %0d", test_name,
             cycle - first_accept[entry], entry, drive_position);
    #1.3;
    core_reset(4.0 * clk_period);
  endtask

  // reg_rst_n alone in the middle of a read, the given number of cycles
  // after a first symbol that cuts a kept burst. The core must not notice.
  task automatic cut_reg_reset(input int base);
    logic [31:0] data;
    bit ok;
    int entry;

    entry = int'(aux[base]);
    wait_first_symbol(entry, int'(aux[base + 1]));
    fork
      begin
        reg_access(1'b0, ADDR_DROPS_CUT, 32'h0, data, ok);
        if (ok) fail("a read cut by reg_rst_n was acknowledged");
      end
      begin
        wait (reg_req == 1'b1);
        repeat (2) @(negedge reg_clk);
        #3.1;
        reg_reset(4.0 * reg_clk_period);
      end
    join
  endtask

  // Symbols refused from the first transfer of burst first to the end of
  // burst last, while the driver offers one symbol every cycle. A case that
  // must meet a full buffer gives the fewest refusals that show it did.
  task automatic ready_cost(input int first, input int last, input int most, input int least);
    int refused;

    wait_until_sent(last);
    refused = refused_rest[first];
    for (int e = first + 1; e <= last; e++) begin
      refused += refused_first[e] + refused_rest[e];
    end
    $display("%s: sym_ready refused %0d symbols from the first transfer of burst %0d to the end of burst %0d, %0d to %0d expected",
             test_name, refused, first, last, least, most);
    if (refused > most) begin
      fail($sformatf("sym_ready refused %0d symbols from the first transfer of burst %0d to the end of burst %0d, more than the %0d that its cuts may cost",
                     refused, first, last, most));
    end
    if (refused < least) begin
      fail($sformatf("sym_ready refused only %0d symbols of burst %0d, so its buffer was never full (%0d expected)",
                     refused, first, least));
    end
  endtask

  // ==========================================================================
  // Held symbol of a busy modem
  // ==========================================================================

  // Cycles from the held symbol's transfer to the rise of coef_ready, and
  // from the end of the sequence to the count of the modem's sets. A kept
  // one-symbol burst would leave its set within two passes and a merge.
  localparam int HELD_READY_DELAY = 500;
  localparam int SECOND_SET_WAIT  = 1000;

  // coef_ready low keeps modem T busy while a burst of modem D ends with
  // the maintenance request of CONTROL pending. The one-symbol burst of T
  // transferred at the next edge is held through the sequence, and the
  // drain sends T's set before the release. The held burst must still be
  // dropped as at its transfer, when T was busy.
  task automatic held_busy(input int base);
    int first;
    int second;
    int held;
    int modem;
    int sets_before;
    logic [31:0] control;
    logic [31:0] data;
    longint raised;
    longint written;
    longint start;
    string sequence_name;

    first         = int'(aux[base]);
    second        = int'(aux[base + 1]);
    held          = int'(aux[base + 2]);
    control       = aux[base + 3];
    modem         = burst_tag(first);
    sets_before   = modem_sets[modem];
    sequence_name = (control[1]) ? "BIST" : "INIT";

    wait_first_symbol(second, 20);
    control_request(control, raised);
    written = ack_exact_cycle;
    start = cycle;
    while (!burst_sent[held]) begin
      @(negedge clk);
      if (cycle - start > 20000) begin
        fail($sformatf("held symbol of modem %0d (burst %0d) is not accepted", modem, held));
        finish_run();
      end
    end
    $display("%s: CONTROL %0d acknowledged at cycle %0d, sym_last of modem %0d at %0d, first symbol of modem %0d at %0d",
             test_name, control, written, burst_tag(second), last_accept[second], modem, first_accept[held]);
    if (written >= last_accept[second]) begin
      fail($sformatf("scenario: CONTROL %0d was acknowledged at cycle %0d, not before the sym_last of burst %0d at %0d",
                     control, written, second, last_accept[second]));
    end
    if (first_accept[held] != last_accept[second] + 1) begin
      fail($sformatf("scenario: the symbol of modem %0d was transferred %0d edges after the sym_last of burst %0d, not at the next edge",
                     modem, first_accept[held] - last_accept[second], second));
    end

    while (cycle < first_accept[held] + HELD_READY_DELAY) @(negedge clk);
    ready_mode = READY_HIGH;
    start = cycle;
    forever begin
      reg_read(ADDR_CONTROL, data);
      if (data == 0) break;
      if (cycle - start > 100000) begin
        fail($sformatf("%s does not end, CONTROL reads %08h", sequence_name, data));
        finish_run();
      end
    end
    if (!set_done[first] || set_last_beat[first] <= first_accept[held]) begin
      fail($sformatf("scenario: the coef_last beat of modem %0d did not follow its held symbol", modem));
    end

    reg_read(ADDR_DROPS_BUSY, data);
    if (data !== aux[base + 4]) begin
      fail($sformatf("DROPS_BUSY reads %08h after %s, expected %08h: the first symbol of busy modem %0d held through %s was not dropped",
                     data, sequence_name, aux[base + 4], modem, sequence_name));
    end
    reg_read(ADDR_DROP_LAST, data);
    if (data !== aux[base + 5]) begin
      fail($sformatf("DROP_LAST reads %08h after %s, expected %08h (reason 1, modem %0d, channel %0d of the held burst)",
                     data, sequence_name, aux[base + 5], modem, burst_chan(held)));
    end
    reg_read(ADDR_BURSTS, data);
    if (data !== aux[base + 6]) begin
      fail($sformatf("BURSTS reads %08h after %s, expected %08h: the held burst of busy modem %0d was counted as kept",
                     data, sequence_name, aux[base + 6], modem));
    end

    wait_clk(SECOND_SET_WAIT);
    $display("%s: %0d sets of modem %0d after its held burst and %s", test_name, modem_sets[modem] - sets_before,
             modem, sequence_name);
    if (modem_sets[modem] - sets_before != 1) begin
      fail($sformatf("%0d sets of modem %0d left, expected 1: the burst held through %s while the modem was busy gave a second set",
                     modem_sets[modem] - sets_before, modem, sequence_name));
    end
  endtask

  // ==========================================================================
  // Store access in a drain that waits for the MAC
  // ==========================================================================

  // Rounds the given time up to whole clk cycles
  function automatic int clk_cycles(real time_ns);
    return int'($ceil(time_ns / clk_period));
  endfunction

  // A read answered within the given number of clk cycles of the rise of
  // reg_req while coef_ready is low. A miss raises coef_ready, so that the
  // drain and the read can end and the run goes on.
  task automatic timed_read(input logic [11:0] address, input int limit, input string what,
                            output logic [31:0] data, output bit in_time);
    bit     ok;
    longint raised;
    longint waited;

    in_time = 1'b0;
    fork
      reg_access(1'b0, address, 32'h0, data, ok);
      begin
        wait (reg_req == 1'b1);
        raised = cycle;
        while (!reg_ack && cycle - raised <= limit) @(negedge clk);
        if (!reg_ack) begin
          fail($sformatf("%s: no reg_ack within %0d cycles while coef_ready stays low, so the register port waits for the MAC",
                         what, limit));
          ready_mode = READY_HIGH;
        end
      end
    join
    if (!ok) begin
      fail($sformatf("%s did not complete", what));
      return;
    end
    waited  = ack_exact_cycle - raised;
    in_time = (waited <= limit) && ready_mode == READY_LOW;
    $display("%s: %s answered %0d cycles after reg_req rose, limit %0d", test_name, what, waited, limit);
  endtask

  // A set waits at the output with coef_ready low while an INIT drain waits
  // for it, so no merge holds the store. A STORE_DATA read must be answered
  // within one merge with the stored set, and STATUS and CONTROL after it.
  // In the other form, reg_rst_n cuts the read, and the next read must not
  // wait for the drain either.
  task automatic drain_store(input int base);
    int first;
    int second;
    bit cut;
    int store_limit;
    int plain_limit;
    int reset_limit;
    bit in_time;
    bit ok;
    logic [31:0] data;

    first  = int'(aux[base]);
    second = int'(aux[base + 1]);
    cut    = aux[base + 4][0];

    // one merge and a plain read of 10 reg_clk cycles, one more for the
    // edge before reg_req, and the port's handshake after reg_rst_n
    plain_limit = clk_cycles(11.0 * reg_clk_period);
    store_limit = int'(aux[base + 5]) + plain_limit;
    reset_limit = store_limit + clk_cycles(4.0 * reg_clk_period);

    wait_first_symbol(second, 10);
    reg_write_data(ADDR_CONTROL, 32'h1);
    reg_write_data(ADDR_STORE_SEL, aux[base + 2]);
    if (!(coef_valid && !coef_ready && beat_index == 0 && int'(coef_tag) == burst_tag(first))) begin
      fail($sformatf("scenario: the set of modem %0d does not wait at the output for coef_ready", burst_tag(first)));
    end

    if (!cut) begin
      timed_read(ADDR_STORE_DATA, store_limit, "STORE_DATA read in an INIT drain", data, in_time);
      if (data !== aux[base + 3]) begin
        fail($sformatf("STORE_DATA read in an INIT drain gives %08h, expected the stored tap %08h", data, aux[base + 3]));
      end
      if (in_time) begin
        timed_read(ADDR_STATUS, plain_limit, "STATUS read in an INIT drain", data, in_time);
        if (in_time && data !== aux[base + 6]) begin
          fail($sformatf("STATUS reads %08h in an INIT drain, expected %08h", data, aux[base + 6]));
        end
      end
      if (in_time) begin
        timed_read(ADDR_CONTROL, plain_limit, "CONTROL read in an INIT drain", data, in_time);
        if (in_time && data !== 32'h1) fail($sformatf("CONTROL reads %08h in an INIT drain, expected 00000001", data));
      end
      if (!in_time) $display("%s: reads behind the late one not made while coef_ready was low", test_name);
    end else begin

      // The cut is swept over the read, so that in some try the core has
      // taken the request before the port is reset.
      in_time = 1'b1;
      for (int offset = 2; offset <= 8 && in_time; offset++) begin
        fork
          begin
            reg_access(1'b0, ADDR_STORE_DATA, 32'h0, data, ok);
            if (ok) fail($sformatf("a STORE_DATA read cut by reg_rst_n at reg_clk cycle %0d was acknowledged", offset));
          end
          begin
            wait (reg_req == 1'b1);
            repeat (offset) @(negedge reg_clk);
            #3.1;
            reg_reset(4.0 * reg_clk_period);
          end
        join
        timed_read(ADDR_STATUS, reset_limit,
                   $sformatf("STATUS read after reg_rst_n cut a STORE_DATA read in an INIT drain at reg_clk cycle %0d", offset),
                   data, in_time);
        if (in_time && data !== aux[base + 6]) begin
          fail($sformatf("STATUS reads %08h after reg_rst_n in an INIT drain, expected %08h", data, aux[base + 6]));
        end
      end
    end
    if (ready_mode == READY_LOW && !(coef_valid && beat_index == 0)) begin
      fail("scenario: the waiting set left while coef_ready was low");
    end
    ready_mode = READY_HIGH;
  endtask

  // ==========================================================================
  // Hand-off of a burst followed by a stopped one
  // ==========================================================================

  // Burst A ends, and one symbol of burst B, whose sender then stops, goes
  // to A's lane about when A's last pass ends. A's set must leave within
  // the script's limit, one merge after A's last pass, counted from A's
  // first symbol. The next burst then cuts B.
  task automatic handoff_bound(input int base);
    int     first;
    int     stopped;
    int     limit;
    longint offset;
    longint start;
    longint took;

    first   = int'(aux[base]);
    stopped = int'(aux[base + 1]);
    limit   = int'(aux[base + 3]);

    start = cycle;
    while (!burst_sent[stopped]) begin
      @(negedge clk);
      if (cycle - start > 20000) begin
        fail($sformatf("symbol of burst %0d is not accepted", stopped));
        finish_run();
      end
    end
    offset = first_accept[stopped] - first_accept[first];
    if (offset != longint'(aux[base + 2])) begin
      fail($sformatf("scenario: the symbol of burst %0d came %0d edges after the first symbol of burst %0d, not %0d",
                     stopped, offset, first, aux[base + 2]));
    end

    while (!set_done[first] && cycle <= first_accept[first] + limit) @(negedge clk);
    if (!set_done[first]) begin
      fail($sformatf("no set of modem %0d (burst %0d) within %0d cycles of its first symbol: its hand-off waits for a second symbol of the stopped burst %0d, sent %0d edges after it",
                     burst_tag(first), first, limit, stopped, offset));
    end else begin
      took = set_last_beat[first] - first_accept[first];
      $display("%s: with a stopped burst %0d edges after it, the set of burst %0d left %0d cycles after its first symbol, limit %0d",
               test_name, offset, first, took, limit);
      if (took > limit) begin
        fail($sformatf("set of modem %0d (burst %0d) left %0d cycles after its first symbol, more than %0d, with a stopped burst %0d edges after it",
                       burst_tag(first), first, took, limit, offset));
      end
    end
  endtask

  // A burst whose first pass starts the hand-off of the burst before it on
  // its lane, and whose sender pauses after the first symbol. Where the
  // second word comes too late, the lane repeats that first pass, and the
  // burst's set must still be the model's, which the beat monitor checks.
  // The spacing of the two sets' first beats comes from the case's lane
  // timing, in which a repeat delays both the earlier set's hand-off and
  // the burst's later passes.
  task automatic repeat_pass(input int base);
    int     first;
    int     paused;
    longint start;
    longint spacing;
    string  repeated;

    first    = int'(aux[base]);
    paused   = int'(aux[base + 1]);
    repeated = (aux[base + 5] != 0) ? "repeated" : "not repeated";

    start = cycle;
    while (!burst_sent[paused]) begin
      @(negedge clk);
      if (cycle - start > 20000) begin
        fail($sformatf("burst %0d is not accepted after its pause", paused));
        finish_run();
      end
    end
    if (first_accept[paused] - first_accept[first] != longint'(aux[base + 2])
        || second_accept[paused] - first_accept[first] != longint'(aux[base + 3])) begin
      fail($sformatf("scenario: the first two symbols of burst %0d came %0d and %0d edges after the first symbol of burst %0d, not %0d and %0d",
                     paused, first_accept[paused] - first_accept[first], second_accept[paused] - first_accept[first],
                     first, aux[base + 2], aux[base + 3]));
    end

    wait_until_set(first);
    wait_until_set(paused);
    spacing = set_first_beat[paused] - set_first_beat[first];
    $display("%s: burst %0d, symbols %0d and %0d edges after burst %0d, MAIN_TAP %0d, first pass %s: sets %0d cycles apart, %0d expected",
             test_name, paused, aux[base + 2], aux[base + 3], first, main_tap, repeated, spacing, aux[base + 4]);
    if (spacing != longint'(aux[base + 4])) begin
      fail($sformatf("first beats of bursts %0d and %0d are %0d cycles apart, expected %0d with the second symbol %0d edges after burst %0d and the first pass %s",
                     first, paused, spacing, aux[base + 4], aux[base + 3], first, repeated));
    end
  endtask

  // ==========================================================================
  // Calls from the scripts
  // ==========================================================================

  task automatic post_reset_status();
    logic [31:0] status;
    reg_read(ADDR_STATUS, status);
    if (status !== 32'h0000_0002) begin
      fail($sformatf("STATUS reads %08h right after the core reset, expected INIT_BUSY alone", status));
    end
  endtask

  task automatic run_call(input int code, input int argument);
    case (code)
      CALL_CORE_RESET_TRAFFIC: core_reset_in_traffic(argument);
      CALL_REG_RESET_TRAFFIC:  reg_reset_in_traffic(argument);
      CALL_RESET_SWEEP:        reset_sweep();
      CALL_RESET_FIRST_ACCESS: first_access_after_reset();
      CALL_MAINTENANCE_BURST:  maintenance_in_burst(argument);
      CALL_POST_RESET_STATUS:  post_reset_status();
      CALL_TEST_MODE_RESET:    test_mode_reset();
      CALL_READY_IN_BURST:     ready_in_burst(argument);
      CALL_READY_ONE_LANE:     ready_one_lane(argument);
      CALL_TEST_MODE_PORT:     test_mode_port_reset();
      CALL_STOP_MAINTENANCE:   stop_maintenance(argument);
      CALL_STALL_DRAIN:        stall_drain(argument);
      CALL_FIRST_IN_DRAIN:     first_in_drain(argument);
      CALL_RELEASE:            release_driver();
      CALL_CUT_CORE_RESET:     cut_core_reset(argument);
      CALL_CUT_REG_RESET:      cut_reg_reset(argument);
      CALL_HELD_BUSY:          held_busy(argument);
      CALL_DRAIN_STORE:        drain_store(argument);
      CALL_HANDOFF_BOUND:      handoff_bound(argument);
      CALL_REPEAT_PASS:        repeat_pass(argument);
      default: begin
        fail($sformatf("unknown call %0d", code));
        finish_run();
      end
    endcase
  endtask

  // ==========================================================================
  // Set order
  // ==========================================================================

  // The script lists pairs of bursts whose sets must leave in that order,
  // because the earlier one finishes first.
  task automatic check_order(input int base, input int count);
    int earlier;
    int later;

    for (int i = 0; i < count; i++) begin
      earlier = int'(aux[base + 2 * i]);
      later   = int'(aux[base + 2 * i + 1]);
      order_pairs++;
      if (!set_done[earlier] || !set_done[later]) begin
        fail($sformatf("order of bursts %0d and %0d checked before both sets left", earlier, later));
      end else if (set_position[earlier] > set_position[later]) begin
        fail($sformatf("set of burst %0d (modem %0d) left at cycle %0d, before that of burst %0d (modem %0d) at cycle %0d, which finished earlier",
                       later, burst_tag(later), set_first_beat[later], earlier, burst_tag(earlier), set_first_beat[earlier]));
      end
    end
  endtask

  // ==========================================================================
  // Figures
  // ==========================================================================

  // Sets of the bursts from script entry first_entry up to last_entry, in
  // the order in which they left
  function automatic void select_sets(input int first_entry, input int last_entry);
    window_sets.delete();
    foreach (set_order[i]) begin
      if (set_order[i] >= first_entry && set_order[i] < last_entry) window_sets.push_back(set_order[i]);
    end
  endfunction

  // Lane count times the cycles from the last beat of the first set after
  // sym_ready fell to the last beat of the last set, over the symbols of the
  // bursts whose sets left in between. Only a fall after the first symbol of
  // the selected bursts counts.
  function automatic bit cycles_per_symbol(output real value, output int first);
    longint begun;
    longint fall;
    longint symbols;
    int     last;

    value = 0.0;
    first = -1;
    if (window_sets.size() < 2) return 1'b0;
    begun = first_accept[window_sets[0]];
    foreach (window_sets[i]) begin
      if (first_accept[window_sets[i]] < begun) begun = first_accept[window_sets[i]];
    end
    fall = -1;
    foreach (ready_falls[i]) begin
      if (fall < 0 && ready_falls[i] >= begun) fall = ready_falls[i];
    end
    foreach (window_sets[i]) begin
      if (first < 0 && fall >= 0 && set_last_beat[window_sets[i]] > fall) first = i;
    end
    last = window_sets.size() - 1;
    if (first < 0 || first >= last) return 1'b0;

    symbols = 0;
    for (int i = first + 1; i <= last; i++) begin
      symbols += burst_length(window_sets[i]);
    end
    value = real'(num_lanes) * real'(set_last_beat[window_sets[last]] - set_last_beat[window_sets[first]])
          / real'(symbols);
    $display("%s: %0d sets from cycle %0d to %0d, %0d symbols, %0d lanes", test_name, last - first,
             set_last_beat[window_sets[first]], set_last_beat[window_sets[last]], symbols, num_lanes);
    return 1'b1;
  endfunction

  // Longest interval between first beats of consecutive sets while the
  // post-processor is saturated: at the earlier first beat, at least one more
  // set than the lanes and the input buffer can hold is still to come.
  task automatic figure_post_cycles();
    longint interval;
    longint longest;
    int     counted;
    int     total;

    longest = 0;
    counted = 0;
    total   = window_sets.size();
    for (int i = 1; i < total; i++) begin
      if (total - i >= num_lanes + 1) begin
        interval = set_first_beat[window_sets[i]] - set_first_beat[window_sets[i - 1]];
        if (interval > longest) longest = interval;
        counted++;
      end
    end
    if (counted < 8) begin
      fail($sformatf("post_cycles: only %0d saturated intervals", counted));
      return;
    end
    $display("%s: %0d intervals between first beats while lanes wait", test_name, counted);
    $display("FIGURE post_cycles %0d", longest);
  endtask

  // Bursts too short for the lanes to keep pace: the lanes wait for the
  // post-processor, and the rate must be the one the script expects from
  // the merge time, within 2%.
  task automatic figure_short(input real expected);
    real value;
    int  first;

    if (!cycles_per_symbol(value, first)) begin
      fail("short_cycles_per_symbol: sym_ready never fell before the last sets");
      return;
    end
    $display("FIGURE short_cycles_per_symbol %0.4f", value);
    if (value < 0.98 * expected || value > 1.02 * expected) begin
      fail($sformatf("short bursts give %0.4f cycles per symbol, %0.4f expected", value, expected));
    end
  endtask

  // Peak workload: back-to-back bursts on every lane while the post-processor
  // merges one set after another. The merge time is the shortest interval
  // between first beats in the run, and the post-processor's duty is that
  // time for each set that leaves in the window, over the window. The window
  // runs from the start of the cycles_per_symbol measurement to the last beat
  // of the set that leaves lane count plus one sets before the last, so that
  // every lane still has a burst to finish.
  task automatic figure_peak(input real expected_duty);
    real    value;
    real    duty;
    int     first;
    int     last;
    longint merge;
    longint interval;

    if (!cycles_per_symbol(value, first)) begin
      fail("peak_cycles_per_symbol: sym_ready never fell before the last sets");
      return;
    end

    // Named apart from the workload run's figure, which the throughput goal
    // takes, while this run gives the power check its activity.
    $display("FIGURE peak_cycles_per_symbol %0.4f", value);

    // A lane that waits shows as more than 1% over 24 cycles per symbol
    if (value > 24.24) begin
      fail($sformatf("%0.4f cycles per symbol, so a lane waited for the post-processor", value));
    end

    // merge time and window
    merge = 0;
    for (int i = 1; i < set_order.size(); i++) begin
      interval = set_first_beat[set_order[i]] - set_first_beat[set_order[i - 1]];
      if (merge == 0 || interval < merge) merge = interval;
    end
    last = window_sets.size() - 2 - num_lanes;
    if (last <= first) begin
      fail("post_duty_pct: no set in the peak window");
      return;
    end
    duty = 100.0 * real'(merge) * real'(last - first)
         / real'(set_last_beat[window_sets[last]] - set_last_beat[window_sets[first]]);
    $display("%s: merge %0d cycles, %0d sets from cycle %0d to %0d", test_name, merge, last - first,
             set_last_beat[window_sets[first]], set_last_beat[window_sets[last]]);
    $display("FIGURE post_duty_pct %0.2f", duty);
    $display("FIGURE peak_from_ns %0.3f", set_last_ns[window_sets[first]]);
    $display("FIGURE peak_to_ns %0.3f", set_last_ns[window_sets[last]]);
    if (duty < expected_duty - 2.0 || duty > 100.0) begin
      fail($sformatf("post-processor duty %0.2f%%, %0.2f%% expected", duty, expected_duty));
    end
  endtask

  // The expected value comes in thousandths
  task automatic figure(input int kind, input int first_entry, input int last_entry, input int expected);
    real value;
    int  first;

    select_sets(first_entry, last_entry);
    case (kind)
      FIGURE_CYCLES: begin
        if (cycles_per_symbol(value, first)) $display("FIGURE cycles_per_symbol %0.4f", value);
        else fail("cycles_per_symbol: sym_ready never fell before the last sets");
      end
      FIGURE_POST:  figure_post_cycles();
      FIGURE_SHORT: figure_short(real'(expected) / 1000.0);
      FIGURE_PEAK:  figure_peak(real'(expected) / 1000.0);
      default:      fail($sformatf("unknown figure %0d", kind));
    endcase
  endtask

  // ==========================================================================
  // Start-up
  // ==========================================================================

  // Random inputs before the first reset, so the reset starts from a state
  // that no earlier reset has cleaned.
  task automatic random_start();
    repeat (48) begin
      @(negedge clk);
      sym_valid  = 1'($urandom);
      sym_data   = $urandom;
      sym_tag    = 12'($urandom);
      sym_first  = 1'($urandom);
      sym_last   = 1'($urandom);
      sym_chan   = 3'($urandom);
      coef_ready = 1'($urandom);
      reg_req    = 1'($urandom);
      reg_write  = 1'($urandom);
      reg_addr   = 12'($urandom);
      reg_wdata  = $urandom;
      scan_en    = 1'($urandom);
      scan_in    = 8'($urandom);
    end
  endtask

  task automatic quiet_inputs();
    sym_valid  = 1'b0;
    coef_ready = 1'b0;
    reg_req    = 1'b0;
    scan_en    = 1'b0;
    scan_in    = '0;
    test_mode  = 1'b0;
  endtask

  task automatic first_reset(input bit minimum);
    if (minimum) begin
      random_start();
      #(($urandom_range(997, 0)) * 0.01);
      if ($urandom_range(1, 0)) begin
        rst_n = 1'b0;
        #(clk_period * 1.5);
        reg_rst_n = 1'b0;
      end else begin
        reg_rst_n = 1'b0;
        #(clk_period * 1.5);
        rst_n = 1'b0;
      end
      quiet_inputs();
      #(4.0 * reg_clk_period);
      if ($urandom_range(1, 0)) begin
        rst_n = 1'b1;
        #(clk_period * 2.3);
        reg_rst_n = 1'b1;
      end else begin
        reg_rst_n = 1'b1;
        #(clk_period * 2.3);
        rst_n = 1'b1;
      end
    end else begin
      quiet_inputs();
      rst_n     = 1'b0;
      reg_rst_n = 1'b0;
      #(8.0 * reg_clk_period + 0.3);
      reg_rst_n = 1'b1;
      #(3.0 * clk_period);
      rst_n = 1'b1;
    end
  endtask

  function automatic longint watchdog_ns(string name);
    case (name)
      "workload":     return 3_000_000;
      "post_rate":    return 1_000_000;
      "bist":         return 2_000_000;
      "resets":       return 2_000_000;
      "backpressure": return 4_000_000;
      "busy":         return 20_000_000;
      "lanes":        return 10_000_000;
      "tags":         return 4_000_000;
      default:        return 2_000_000;
    endcase
  endfunction

  function automatic void load_cases();
    string base;

    for (int i = 0; i < SCRIPT_WORDS; i++) script[i] = '1;
    for (int i = 0; i < MAX_SETS * 12; i++) sets[i] = '0;
    for (int i = 0; i < AUX_WORDS; i++) aux[i] = '0;
    for (int i = 0; i < POOL_WORDS; i++) pool[i] = '0;
    base = {case_folder, "/", test_name};
    $readmemh({case_folder, "/symbols.hex"}, pool);
    $readmemh({base, "_script.hex"}, script);
    $readmemh({base, "_sets.hex"}, sets);
    $readmemh({base, "_aux.hex"}, aux);
  endfunction

  // The header gives the lane count, the sets to check and each file's
  // length, and every file ends on a marker word, so a missing, empty or
  // cut file fails the run instead of leaving an empty script.
  function automatic void check_cases();
    int pool_words;
    int set_count;
    int aux_words;

    if (script[0][63:58] != 6'(OP_LANES) || script[1][63:58] != 6'(OP_FILES)) begin
      fail($sformatf("%s/%s_script.hex is missing or has no header", case_folder, test_name));
      return;
    end
    case_lanes = int'(script[0][3:0]);
    min_sets   = int'(script[0][31:16]);
    pool_words = int'(script[1][15:0]);
    set_count  = int'(script[1][27:16]);
    aux_words  = int'(script[1][40:28]);
    if (case_lanes < 1 || case_lanes > 3) fail($sformatf("cases are for %0d lanes", case_lanes));
    if (min_sets < 1) fail("the case expects no set");
    if (pool_words >= POOL_WORDS || pool[pool_words] !== END_WORD) begin
      fail($sformatf("%s/symbols.hex does not end after %0d words", case_folder, pool_words));
    end
    if (set_count >= MAX_SETS || sets[set_count * 12] !== END_BEAT) begin
      fail($sformatf("%s/%s_sets.hex does not end after %0d sets", case_folder, test_name, set_count));
    end
    if (aux_words >= AUX_WORDS || aux[aux_words] !== END_WORD) begin
      fail($sformatf("%s/%s_aux.hex does not end after %0d words", case_folder, test_name, aux_words));
    end
  endfunction

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    logic [31:0] id_value;
    bit found;
    longint limit;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "none";
      fail("no +test= given");
      finish_run();
    end
    void'($value$plusargs("period_ns=%f", clk_period));
    if (clk_period < 1.0 || clk_period > 100.0) begin
      fail($sformatf("period_ns %0.3f out of range", clk_period));
      finish_run();
    end

    for (int i = 0; i < SCRIPT_WORDS; i++) begin
      burst_sent[i]     = 1'b0;
      set_done[i]       = 1'b0;
      set_alt[i]        = 0;
      set_first_beat[i] = 0;
      set_last_beat[i]  = 0;
      set_last_ns[i]    = 0.0;
      set_position[i]   = -1;
      first_accept[i]   = -1;
      second_accept[i]  = -1;
      last_accept[i]    = -1;
      refused_first[i]  = 0;
      refused_rest[i]   = 0;
    end
    for (int tag = 0; tag < NUM_MODEMS; tag++) begin
      expect_entry[tag] = -1;
      modem_sets[tag]   = 0;
    end

    load_cases();
    check_cases();
    found = 0;
    for (int i = 2; i < SCRIPT_WORDS; i++) begin
      if (script[i] === '1) break;
      if (script[i][63:58] == 6'(OP_END)) found = 1;
    end
    if (!found || errors != 0) begin
      fail($sformatf("no complete case for test %s in %s", test_name, case_folder));
      finish_run();
    end

    fork
      forever #(clk_period / 2.0) clk = ~clk;
      forever #(reg_clk_period / 2.0) reg_clk = ~reg_clk;
    join_none

    limit = watchdog_ns(test_name);
    fork
      begin
        #(real'(limit));
        fail($sformatf("watchdog: the run did not end within %0d ns, script at entry %0d", limit, script_entry));
        finish_run();
      end
    join_none

    first_reset(test_name == "resets");
    bench_running = 1'b1;
    post_reset_status();

    // The lane count comes from ID and must be the one the cases were made for
    reg_read(ADDR_ID, id_value);
    if (id_value !== {ID_RELEASE, 4'(case_lanes)}) begin
      fail($sformatf("ID reads %08h, the cases are for %08h", id_value, {ID_RELEASE, 4'(case_lanes)}));
    end
    num_lanes = int'(id_value[3:0]);
    if (num_lanes < 1 || num_lanes > 3) begin
      fail($sformatf("ID gives %0d lanes", num_lanes));
      num_lanes = case_lanes;
    end
    wait_init_done("initialization after reset");

    run_script();
    script_done = 1'b1;

    finish_run();
  end

endmodule
