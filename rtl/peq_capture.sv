// ----------------------------------------------------------------------------
// peq_capture.sv  Symbol input, burst checks and lane buffers
// ----------------------------------------------------------------------------

module peq_capture #(
  parameter int NUM_LANES = 2
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // Symbol stream
  input  logic                        sym_valid,
  output logic                        sym_ready,
  input  logic [31:0]                 sym_data,
  input  logic [11:0]                 sym_tag,
  input  logic                        sym_first,
  input  logic                        sym_last,
  input  logic [2:0]                  sym_chan,

  // Lanes
  input  logic [NUM_LANES-1:0]        buf_rd_en,
  input  logic [NUM_LANES-1:0][7:0]   buf_rd_addr,
  output logic [NUM_LANES-1:0][31:0]  buf_rd_data,
  output logic [NUM_LANES-1:0][8:0]   buf_wr_ptr,
  input  logic [NUM_LANES-1:0][8:0]   lane_read_ptr,
  input  logic [NUM_LANES-1:0][8:0]   lane_keep_ptr,

  // Finished sets
  input  logic                        set_done,
  input  logic [8:0]                  set_done_tag,

  // Sequencer
  input  logic                        stop_stream,
  output logic                        capture_stopped,
  output logic                        capture_idle,

  // Counters
  output logic                        burst_kept,
  output logic                        drop_tag,
  output logic                        drop_busy,
  output logic                        drop_cut,
  output logic [11:0]                 drop_tag_value,
  output logic [2:0]                  drop_chan,

  // Memory BIST
  input  logic                        bist_en,
  input  logic                        bist_men,
  input  logic                        bist_wen,
  input  logic                        bist_ren,
  input  logic [8:0]                  bist_addr,
  input  logic                        bist_data,
  input  logic                        bist_cmp,
  input  logic                        bist_expect,
  input  logic                        bist_port_b,
  output logic [NUM_LANES-1:0]        buf_bist_err
);

  localparam int LANE_BITS = (NUM_LANES > 1) ? $clog2(NUM_LANES) : 1;

  // --------------------------------------------------------------------------
  // Pin registers
  // --------------------------------------------------------------------------

  logic        valid_pin_q;
  logic [31:0] data_pin_q;
  logic [11:0] tag_pin_q;
  logic        first_pin_q;
  logic        last_pin_q;
  logic [2:0]  chan_pin_q;
  logic        ready_prev_q;
  logic        accepted;

  always_ff @(posedge clk) begin
    data_pin_q  <= sym_data;
    tag_pin_q   <= sym_tag;
    first_pin_q <= sym_first;
    last_pin_q  <= sym_last;
    chan_pin_q  <= sym_chan;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pin_q  <= 1'b0;
      ready_prev_q <= 1'b0;
    end else begin
      valid_pin_q  <= sym_valid;
      ready_prev_q <= sym_ready;
    end
  end

  // A symbol was transferred at the last edge
  assign accepted = valid_pin_q & ready_prev_q;

  // --------------------------------------------------------------------------
  // Held symbol
  // --------------------------------------------------------------------------

  // The one symbol accepted after the stream stopped for maintenance waits
  // here until the stream is released. A first symbol that cuts a kept burst
  // also waits here for one cycle while the mark takes its write slot, and a
  // symbol accepted in that cycle follows it through this register.
  logic        stopped_q;
  logic        held_valid_q;
  logic        held_done_q;
  logic [31:0] held_data_q;
  logic [11:0] held_tag_q;
  logic        held_first_q;
  logic        held_last_q;
  logic [2:0]  held_chan_q;
  logic        hold_now;
  logic        held_release;
  logic        held_room;
  logic        held_next;
  logic        mark_wait_q;
  logic        cut_symbol;

  assign hold_now     = accepted & (stopped_q | held_release | cut_symbol);
  assign held_release = held_valid_q & ~(stop_stream & stopped_q) & ~mark_wait_q & held_room;
  assign held_next    = hold_now | (held_valid_q & ~(held_release & ~cut_symbol));

  always_ff @(posedge clk) begin
    if (hold_now) begin
      held_data_q  <= data_pin_q;
      held_tag_q   <= tag_pin_q;
      held_first_q <= first_pin_q;
      held_last_q  <= last_pin_q;
      held_chan_q  <= chan_pin_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid_q <= 1'b0;
    end else begin
      held_valid_q <= held_next;
    end
  end

  // A held first symbol is decided later than its transfer, so a coef_last
  // of its modem transferred after it is recorded here and not taken as a
  // clear of the busy flag. This holds through maintenance too, where the
  // drain sends the set of the held symbol's modem.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_done_q <= 1'b0;
    end else if (hold_now) begin
      held_done_q <= 1'b0;
    end else if (held_valid_q && set_done && set_done_tag == held_tag_q[8:0]) begin
      held_done_q <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Symbol under decision
  // --------------------------------------------------------------------------

  logic        symbol_present;
  logic        symbol_valid;
  logic [31:0] symbol_data;
  logic [11:0] symbol_tag;
  logic        symbol_first;
  logic        symbol_last;
  logic [2:0]  symbol_chan;

  // A symbol that cuts a kept burst is not taken in this cycle
  assign symbol_present = held_release | (accepted & ~stopped_q);
  assign symbol_valid   = symbol_present & ~cut_symbol;
  assign symbol_data  = held_valid_q ? held_data_q  : data_pin_q;
  assign symbol_tag   = held_valid_q ? held_tag_q   : tag_pin_q;
  assign symbol_first = held_valid_q ? held_first_q : first_pin_q;
  assign symbol_last  = held_valid_q ? held_last_q  : last_pin_q;
  assign symbol_chan  = held_valid_q ? held_chan_q  : chan_pin_q;

  // --------------------------------------------------------------------------
  // Lane pointers and occupancy
  // --------------------------------------------------------------------------

  logic [NUM_LANES-1:0][8:0] read_ptr_q;
  logic [NUM_LANES-1:0][8:0] keep_ptr_q;
  logic [NUM_LANES-1:0][8:0] write_ptr_q;
  logic [NUM_LANES-1:0][8:0] unread;
  logic [NUM_LANES-1:0][8:0] filled;
  logic [NUM_LANES-1:0][8:0] used;
  logic [NUM_LANES-1:0]      room_word;
  logic [NUM_LANES-1:0]      room_one;
  logic [NUM_LANES-1:0]      room_two;
  logic [NUM_LANES-1:0]      room_three;
  logic [NUM_LANES-1:0]      stage2_lane_hit;
  logic [NUM_LANES-1:0]      stage3_write_q;
  logic                      stage2_valid_q;
  logic [LANE_BITS-1:0]      stage2_lane_q;
  logic [8:0]                front_count;

  // Lane pointers cross the floorplan, so they are registered here first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_ptr_q <= '0;
      keep_ptr_q <= '0;
    end else begin
      read_ptr_q <= lane_read_ptr;
      keep_ptr_q <= lane_keep_ptr;
    end
  end

  // Symbols under decision and a mark not yet in the pipeline count against
  // every lane
  logic mark_request;

  assign front_count = 9'(accepted) + 9'(held_valid_q) + 9'(mark_request);

  always_comb begin
    for (int l = 0; l < NUM_LANES; l++) begin
      stage2_lane_hit[l] = stage2_valid_q & (32'(stage2_lane_q) == l);
      unread[l]     = write_ptr_q[l] + 9'(stage2_lane_hit[l]) + 9'(stage3_write_q[l]) - read_ptr_q[l];
      filled[l]     = write_ptr_q[l] + 9'(stage2_lane_hit[l]) + 9'(stage3_write_q[l]) - keep_ptr_q[l];
      used[l]       = filled[l] + front_count;
      room_word[l]  = (filled[l] <= 9'd255);
      room_one[l]   = (used[l] <= 9'd255);
      room_two[l]   = (used[l] <= 9'd254);
      room_three[l] = (used[l] <= 9'd253);
    end
  end

  // Lane with the fewer unread symbols, lower lane on a tie
  logic [LANE_BITS-1:0] chosen_lane;
  logic [8:0]           chosen_unread;

  always_comb begin
    chosen_lane   = '0;
    chosen_unread = unread[0];
    for (int l = 1; l < NUM_LANES; l++) begin
      if (unread[l] < chosen_unread) begin
        chosen_lane   = LANE_BITS'(l);
        chosen_unread = unread[l];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Burst tracking and drop rule
  // --------------------------------------------------------------------------

  logic [511:0]         busy_q;
  logic                 in_burst_q;
  logic                 burst_keep_q;
  logic [LANE_BITS-1:0] burst_lane_q;
  logic [8:0]           burst_tag_q;
  logic [2:0]           burst_chan_q;
  logic                 in_burst_next;
  logic                 burst_keep_next;
  logic [LANE_BITS-1:0] burst_lane_next;
  logic                 tag_out_of_range;
  logic                 modem_busy;
  logic                 first_kept;
  logic                 burst_cut;
  logic                 write_symbol;
  logic                 write_mark;
  logic [LANE_BITS-1:0] write_lane;
  logic [8:0]           write_tag;
  logic                 mark_room;
  logic                 drain_wait;
  logic                 idle_end;
  logic [7:0]           idle_count_q;

  assign tag_out_of_range = |symbol_tag[11:9];

  // A coef_last beat transferred at the same edge as the first symbol
  // clears the flag only at the next edge, so its pulse is looked at here.
  // For a held symbol that edge has passed, but a cut clear that waits for
  // the decoder still counts.
  logic cut_clear_q;

  assign modem_busy = held_valid_q ? ((busy_q[symbol_tag[8:0]] | held_done_q)
                                      & ~(cut_clear_q & (burst_tag_q == symbol_tag[8:0])))
                                   : (busy_q[symbol_tag[8:0]] & ~(set_done & (set_done_tag == symbol_tag[8:0])));

  // Cut of a kept burst
  // The mark of a cut burst must reach its lane ahead of every later word of
  // that buffer, so the cutting symbol gives its write slot to the mark and
  // waits in the held register. A mark or held symbol whose buffer has no
  // free word waits for one.
  assign cut_symbol   = symbol_present & symbol_first & in_burst_q & burst_keep_q;
  assign mark_room    = room_word[burst_lane_q];
  assign held_room    = room_word[burst_lane_q];

  // Counted for sym_ready whether or not the held symbol leaves, to keep the
  // room compare of the held symbol out of the sym_ready path
  assign mark_request = mark_wait_q
                      | ((held_valid_q | accepted) & symbol_first & in_burst_q & burst_keep_q)
                      | (idle_end & burst_keep_q);

  // Drain idle bound
  // A drain that waits for an open burst ends it after 256 cycles in a row
  // with sym_valid low, so a stopped sender cannot hold off maintenance.
  assign drain_wait = stop_stream & in_burst_q & ~held_valid_q & ~mark_wait_q;
  assign idle_end   = drain_wait & ~valid_pin_q & (idle_count_q == 8'd255);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_count_q <= 8'd0;
    end else if (drain_wait && !valid_pin_q) begin
      idle_count_q <= idle_count_q + 8'd1;
    end else begin
      idle_count_q <= 8'd0;
    end
  end

  // Burst state
  // A cut leaves the burst open as a dropped burst for the cycle in which the
  // cutting symbol waits, so that symbol then starts its burst as usual.
  always_comb begin
    in_burst_next   = in_burst_q;
    burst_keep_next = burst_keep_q;
    burst_lane_next = burst_lane_q;
    first_kept      = 1'b0;
    burst_cut       = 1'b0;
    write_symbol    = 1'b0;
    write_mark      = 1'b0;
    write_lane      = burst_lane_q;
    write_tag       = burst_tag_q;

    if (mark_wait_q) begin
      write_mark = mark_room;
    end else if (cut_symbol) begin
      burst_keep_next = 1'b0;
      burst_cut       = 1'b1;
      write_mark      = mark_room;
    end else if (symbol_valid) begin
      if (symbol_first) begin
        in_burst_next   = ~symbol_last;
        burst_keep_next = ~tag_out_of_range & ~modem_busy;
        burst_lane_next = chosen_lane;
        first_kept      = burst_keep_next;
        write_symbol    = burst_keep_next;
        write_lane      = chosen_lane;
        write_tag       = symbol_tag[8:0];
      end else if (in_burst_q) begin
        in_burst_next = ~symbol_last;
        write_symbol  = burst_keep_q;
      end
    end else if (idle_end) begin
      in_burst_next = 1'b0;
      burst_cut     = burst_keep_q;
      write_mark    = burst_keep_q & mark_room;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_burst_q   <= 1'b0;
      burst_keep_q <= 1'b0;
      burst_lane_q <= '0;
      burst_tag_q  <= 9'd0;
      burst_chan_q <= 3'd0;
      mark_wait_q  <= 1'b0;
    end else begin
      in_burst_q   <= in_burst_next;
      burst_keep_q <= burst_keep_next;
      burst_lane_q <= burst_lane_next;
      mark_wait_q  <= (mark_wait_q | burst_cut) & ~write_mark;
      if (symbol_valid && symbol_first) begin
        burst_tag_q  <= symbol_tag[8:0];
        burst_chan_q <= symbol_chan;
      end
    end
  end

  // Busy flag per modem
  // A kept first symbol sets the flag, and a coef_last or a cut clears it
  // through one decoder. A cut that meets a coef_last clears its modem one
  // cycle later, when the cut burst's tag is still in burst_tag_q, since
  // coef_last beats of two sets are 12 cycles apart at least. A kept first
  // symbol wins over a clear.
  logic       clear_valid;
  logic [8:0] clear_tag;

  assign clear_valid = set_done | burst_cut | cut_clear_q;
  assign clear_tag   = set_done ? set_done_tag : burst_tag_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cut_clear_q <= 1'b0;
    end else begin
      cut_clear_q <= (burst_cut | cut_clear_q) & set_done;
    end
  end

  // Busy flag groups
  // Eight flags of neighbouring tags share one clock gate. Eight is the
  // cells' fanout limit, so the gate drives its flags with no buffer below
  // it and takes the place of a leaf buffer in the tree. Its enable, one of
  // capture's longest paths, is then due only a gate delay ahead of the
  // flags' own edge. Groups of 16 would halve the 64 gates that are clocked
  // in every cycle, but a split buffer under each gate would move that
  // check earlier by a buffer delay. Groups of 4 would double the gates.
  //
  // A set or clear in a group clocks all eight flags, so each flag keeps its
  // own set, clear and hold. The gates are also open during reset, so that a
  // reset held from power-up reaches the flags in simulation too.
  for (genvar g = 0; g < 64; g++) begin : gen_busy_group
    logic group_enable;
    logic group_clk;

    assign group_enable = (first_kept & (symbol_tag[8:3] == 6'(g)))
                        | (clear_valid & (clear_tag[8:3] == 6'(g)))
                        | ~rst_n;

    peq_clock_gate u_gate (
      .clk       (clk),
      .enable    (group_enable),
      .scan_en   (scan_en),
      .gated_clk (group_clk)
    );

    for (genvar i = 0; i < 8; i++) begin : gen_flag
      always_ff @(posedge group_clk or negedge rst_n) begin
        if (!rst_n) begin
          busy_q[8*g + i] <= 1'b0;
        end else if (first_kept && symbol_tag[8:0] == 9'(8*g + i)) begin
          busy_q[8*g + i] <= 1'b1;
        end else if (clear_valid && clear_tag == 9'(8*g + i)) begin
          busy_q[8*g + i] <= 1'b0;
        end
      end
    end
  end

  // Counter pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_kept     <= 1'b0;
      drop_tag       <= 1'b0;
      drop_busy      <= 1'b0;
      drop_cut       <= 1'b0;
      drop_tag_value <= 12'd0;
      drop_chan      <= 3'd0;
    end else begin
      burst_kept <= first_kept;
      drop_tag   <= symbol_valid & symbol_first & tag_out_of_range;
      drop_busy  <= symbol_valid & symbol_first & ~tag_out_of_range & modem_busy;
      drop_cut   <= burst_cut;
      if (burst_cut) begin
        drop_tag_value <= {3'd0, burst_tag_q};
        drop_chan      <= burst_chan_q;
      end else if (symbol_valid && symbol_first) begin
        drop_tag_value <= symbol_tag;
        drop_chan      <= symbol_chan;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Ready
  // --------------------------------------------------------------------------

  // sym_ready is set one edge ahead, so it must leave room for a symbol
  // taken at the coming edge and one more at the edge after. A symbol that
  // starts a burst goes to the chosen lane, which has the fewest unread and
  // so also the fewest used words, and a later choice can only have more.
  // An open kept burst keeps one more word of its buffer free for its mark.
  logic stop_closed;
  logic held_block;
  logic ready_next;
  logic room_start_one;
  logic room_start_next;

  assign stop_closed     = stop_stream & ~in_burst_next;
  assign room_start_one  = room_one[chosen_lane];
  assign room_start_next = sym_ready ? room_two[chosen_lane] : room_one[chosen_lane];

  // A held symbol may be followed by a symbol two edges on only if none is
  // taken at the coming edge and the held symbol is sure to find a word then.
  assign held_block = held_next & (sym_ready | ~room_one[burst_lane_q]);

  always_comb begin
    if ((held_valid_q && stopped_q) || held_block || stop_closed) begin
      ready_next = 1'b0;
    end else if (in_burst_next && burst_keep_next) begin
      ready_next = room_start_one & (sym_ready ? room_three[burst_lane_next] : room_two[burst_lane_next]);
    end else begin
      ready_next = room_start_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_ready <= 1'b0;
      stopped_q <= 1'b0;
    end else begin
      sym_ready <= ready_next;
      stopped_q <= stop_closed;
    end
  end

  // --------------------------------------------------------------------------
  // Rounding and buffer write
  // --------------------------------------------------------------------------

  logic        stage2_first_q;
  logic        stage2_last_q;
  logic        stage2_mark_q;
  logic [8:0]  stage2_tag_q;
  logic [31:0] stage2_data_q;
  logic [31:0] stage3_word_q;
  logic [9:0]  lane_i;
  logic [9:0]  lane_q;

  // A mark word has only bit 20 set of its flags, and its symbol is unused
  always_ff @(posedge clk) begin
    if (write_symbol || write_mark) begin
      stage2_first_q <= symbol_first & ~write_mark;
      stage2_last_q  <= symbol_last & ~write_mark;
      stage2_mark_q  <= write_mark;
      stage2_tag_q   <= write_tag;
    end
    if (write_symbol) begin
      stage2_data_q <= symbol_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_valid_q <= 1'b0;
      stage2_lane_q  <= '0;
    end else begin
      stage2_valid_q <= write_symbol | write_mark;
      if (write_symbol || write_mark) begin
        stage2_lane_q <= write_lane;
      end
    end
  end

  peq_capture_round u_round_i (
    .value   (stage2_data_q[31:16]),
    .rounded (lane_i)
  );

  peq_capture_round u_round_q (
    .value   (stage2_data_q[15:0]),
    .rounded (lane_q)
  );

  always_ff @(posedge clk) begin
    if (stage2_valid_q) begin
      stage3_word_q <= {stage2_first_q, stage2_last_q, stage2_tag_q, stage2_mark_q, lane_i, lane_q};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage3_write_q <= '0;
      write_ptr_q    <= '0;
    end else begin
      for (int l = 0; l < NUM_LANES; l++) begin
        stage3_write_q[l] <= stage2_lane_hit[l];
        if (stage3_write_q[l]) begin
          write_ptr_q[l] <= write_ptr_q[l] + 9'd1;
        end
      end
    end
  end

  assign buf_wr_ptr = write_ptr_q;

  // --------------------------------------------------------------------------
  // Drain and idle
  // --------------------------------------------------------------------------

  logic pipe_empty;

  assign pipe_empty = ~stage2_valid_q & ~(|stage3_write_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_stopped <= 1'b0;
      capture_idle    <= 1'b0;
    end else begin
      capture_stopped <= stopped_q & ~in_burst_q & ~mark_wait_q & pipe_empty;
      capture_idle    <= ~in_burst_q & ~mark_wait_q & pipe_empty & ~accepted & ~held_valid_q;
    end
  end

  // --------------------------------------------------------------------------
  // BIST bus
  // --------------------------------------------------------------------------

  // The BIST bus is registered once here, all enables together, so the
  // quiet cycles around each BIST enable change stay in place.
  logic       bist_en_q;
  logic       bist_men_q;
  logic       bist_wen_q;
  logic       bist_ren_q;
  logic [8:0] bist_addr_q;
  logic       bist_data_q;
  logic       bist_cmp_q;
  logic       bist_expect_q;
  logic       bist_port_b_q;
  logic       bist_in_range;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en_q     <= 1'b0;
      bist_men_q    <= 1'b0;
      bist_wen_q    <= 1'b0;
      bist_ren_q    <= 1'b0;
      bist_addr_q   <= 9'd0;
      bist_data_q   <= 1'b0;
      bist_cmp_q    <= 1'b0;
      bist_expect_q <= 1'b0;
      bist_port_b_q <= 1'b0;
    end else begin
      bist_en_q     <= bist_en;
      bist_men_q    <= bist_men;
      bist_wen_q    <= bist_wen;
      bist_ren_q    <= bist_ren;
      bist_addr_q   <= bist_addr;
      bist_data_q   <= bist_data;
      bist_cmp_q    <= bist_cmp;
      bist_expect_q <= bist_expect;
      bist_port_b_q <= bist_port_b;
    end
  end

  // Buffers have 256 words, so the upper half of the march is skipped
  assign bist_in_range = ~bist_addr_q[8];

  // --------------------------------------------------------------------------
  // Symbol buffers
  // --------------------------------------------------------------------------

  for (genvar l = 0; l < NUM_LANES; l++) begin : gen_lane
    logic [31:0] a_dout;
    logic [31:0] b_dout;
    logic        check_q;
    logic        expect_q;
    logic        compare_q;
    logic        compare_value_q;
    logic        port_b_q;
    logic [31:0] read_word_q;
    logic        error_q;

    peq_sram_2p256x32 u_buffer (
      .clk         (clk),
      .scan_en     (scan_en),
      .a_men       (stage3_write_q[l]),
      .a_wen       (stage3_write_q[l]),
      .a_ren       (1'b0),
      .a_addr      (write_ptr_q[l][7:0]),
      .a_din       (stage3_word_q),
      .a_bm        ({32{1'b1}}),
      .a_bist_en   (bist_en_q),
      .a_bist_men  (bist_men_q & ~bist_port_b_q & bist_in_range),
      .a_bist_wen  (bist_wen_q & ~bist_port_b_q & bist_in_range),
      .a_bist_ren  (bist_ren_q & ~bist_port_b_q & bist_in_range),
      .a_bist_addr (bist_addr_q[7:0]),
      .a_bist_din  ({32{bist_data_q}}),
      .a_bist_bm   ({32{1'b1}}),
      .b_men       (buf_rd_en[l]),
      .b_wen       (1'b0),
      .b_ren       (buf_rd_en[l]),
      .b_addr      (buf_rd_addr[l]),
      .b_din       (32'd0),
      .b_bm        (32'd0),
      .b_bist_en   (bist_en_q),
      .b_bist_men  (bist_men_q & bist_port_b_q & bist_in_range),
      .b_bist_wen  (1'b0),
      .b_bist_ren  (bist_ren_q & bist_port_b_q & bist_in_range),
      .b_bist_addr (bist_addr_q[7:0]),
      .b_bist_din  (32'd0),
      .b_bist_bm   (32'd0),
      .a_dout      (a_dout),
      .b_dout      (b_dout)
    );

    assign buf_rd_data[l] = b_dout;

    // BIST compare, one edge after the read data leaves the macro
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        check_q         <= 1'b0;
        expect_q        <= 1'b0;
        port_b_q        <= 1'b0;
        compare_q       <= 1'b0;
        compare_value_q <= 1'b0;
        error_q         <= 1'b0;
      end else begin
        check_q         <= bist_cmp_q & bist_in_range;
        expect_q        <= bist_expect_q;
        port_b_q        <= bist_port_b_q;
        compare_q       <= check_q;
        compare_value_q <= expect_q;
        error_q         <= compare_q & (read_word_q != {32{compare_value_q}});
      end
    end

    // The read word is taken only for a BIST compare. It keeps that
    // condition, so the gate saves clock power only.
    logic read_clk;

    peq_clock_gate u_read_gate (
      .clk       (clk),
      .enable    (check_q),
      .scan_en   (scan_en),
      .gated_clk (read_clk)
    );

    always_ff @(posedge read_clk) begin
      if (check_q) begin
        read_word_q <= port_b_q ? b_dout : a_dout;
      end
    end

    assign buf_bist_err[l] = error_q;
  end

endmodule
