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
  // here until the stream is released.
  logic        stopped_q;
  logic        held_valid_q;
  logic [31:0] held_data_q;
  logic [11:0] held_tag_q;
  logic        held_first_q;
  logic        held_last_q;
  logic [2:0]  held_chan_q;
  logic        hold_now;
  logic        held_release;

  assign hold_now     = stopped_q & accepted;
  assign held_release = held_valid_q & ~stop_stream;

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
    end else if (hold_now) begin
      held_valid_q <= 1'b1;
    end else if (held_release) begin
      held_valid_q <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Symbol under decision
  // --------------------------------------------------------------------------

  logic        symbol_valid;
  logic [31:0] symbol_data;
  logic [11:0] symbol_tag;
  logic        symbol_first;
  logic        symbol_last;
  logic [2:0]  symbol_chan;

  assign symbol_valid = held_release | (accepted & ~hold_now);
  assign symbol_data  = held_release ? held_data_q  : data_pin_q;
  assign symbol_tag   = held_release ? held_tag_q   : tag_pin_q;
  assign symbol_first = held_release ? held_first_q : first_pin_q;
  assign symbol_last  = held_release ? held_last_q  : last_pin_q;
  assign symbol_chan  = held_release ? held_chan_q  : chan_pin_q;

  // --------------------------------------------------------------------------
  // Lane pointers and occupancy
  // --------------------------------------------------------------------------

  logic [NUM_LANES-1:0][8:0] read_ptr_q;
  logic [NUM_LANES-1:0][8:0] keep_ptr_q;
  logic [NUM_LANES-1:0][8:0] write_ptr_q;
  logic [NUM_LANES-1:0][8:0] unread;
  logic [NUM_LANES-1:0][8:0] used;
  logic [NUM_LANES-1:0]      room_one;
  logic [NUM_LANES-1:0]      room_two;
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

  // The symbol under decision counts against every lane
  assign front_count = 9'(accepted | held_valid_q);

  always_comb begin
    for (int l = 0; l < NUM_LANES; l++) begin
      stage2_lane_hit[l] = stage2_valid_q & (32'(stage2_lane_q) == l);
      unread[l]   = write_ptr_q[l] + 9'(stage2_lane_hit[l]) + 9'(stage3_write_q[l]) - read_ptr_q[l];
      used[l]     = write_ptr_q[l] + 9'(stage2_lane_hit[l]) + 9'(stage3_write_q[l]) + front_count
                  - keep_ptr_q[l];
      room_one[l] = (used[l] <= 9'd255);
      room_two[l] = (used[l] <= 9'd254);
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
  logic                 in_burst_next;
  logic                 burst_keep_next;
  logic [LANE_BITS-1:0] burst_lane_next;
  logic                 tag_out_of_range;
  logic                 modem_busy;
  logic                 first_kept;
  logic                 write_symbol;
  logic [LANE_BITS-1:0] write_lane;
  logic [8:0]           write_tag;

  assign tag_out_of_range = |symbol_tag[11:9];

  // A coef_last beat transferred at the same edge as the first symbol
  // clears the flag only at the next edge, so its pulse is looked at here.
  assign modem_busy = busy_q[symbol_tag[8:0]] & ~(set_done & (set_done_tag == symbol_tag[8:0]));

  always_comb begin
    in_burst_next   = in_burst_q;
    burst_keep_next = burst_keep_q;
    burst_lane_next = burst_lane_q;
    first_kept      = 1'b0;
    write_symbol    = 1'b0;
    write_lane      = burst_lane_q;
    write_tag       = burst_tag_q;

    if (symbol_valid) begin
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
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_burst_q   <= 1'b0;
      burst_keep_q <= 1'b0;
      burst_lane_q <= '0;
      burst_tag_q  <= 9'd0;
    end else begin
      in_burst_q   <= in_burst_next;
      burst_keep_q <= burst_keep_next;
      burst_lane_q <= burst_lane_next;
      if (symbol_valid && symbol_first) begin
        burst_tag_q <= symbol_tag[8:0];
      end
    end
  end

  // Busy flag per modem, a kept first symbol wins over a clear
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q <= '0;
    end else begin
      for (int m = 0; m < 512; m++) begin
        if (first_kept && symbol_tag[8:0] == 9'(m)) begin
          busy_q[m] <= 1'b1;
        end else if (set_done && set_done_tag == 9'(m)) begin
          busy_q[m] <= 1'b0;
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
      drop_tag_value <= 12'd0;
      drop_chan      <= 3'd0;
    end else begin
      burst_kept <= first_kept;
      drop_tag   <= symbol_valid & symbol_first & tag_out_of_range;
      drop_busy  <= symbol_valid & symbol_first & ~tag_out_of_range & modem_busy;
      if (symbol_valid && symbol_first) begin
        drop_tag_value <= symbol_tag;
        drop_chan      <= symbol_chan;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Ready
  // --------------------------------------------------------------------------

  // sym_ready is set one edge ahead, so it must leave room for a symbol
  // taken at the coming edge and one more at the edge after.
  logic stop_closed;
  logic ready_next;
  logic room_all_one;
  logic room_all_next;

  assign stop_closed   = stop_stream & ~in_burst_next;
  assign room_all_one  = &room_one;
  assign room_all_next = sym_ready ? (&room_two) : (&room_one);

  always_comb begin
    if (held_valid_q || stop_closed) begin
      ready_next = 1'b0;
    end else if (in_burst_next && burst_keep_next) begin
      ready_next = room_all_one & (sym_ready ? room_two[burst_lane_next] : room_one[burst_lane_next]);
    end else begin
      ready_next = room_all_next;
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
  logic [8:0]  stage2_tag_q;
  logic [31:0] stage2_data_q;
  logic [31:0] stage3_word_q;
  logic [9:0]  lane_i;
  logic [9:0]  lane_q;

  always_ff @(posedge clk) begin
    if (write_symbol) begin
      stage2_first_q <= symbol_first;
      stage2_last_q  <= symbol_last;
      stage2_tag_q   <= write_tag;
      stage2_data_q  <= symbol_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_valid_q <= 1'b0;
      stage2_lane_q  <= '0;
    end else begin
      stage2_valid_q <= write_symbol;
      if (write_symbol) begin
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
      stage3_word_q <= {stage2_first_q, stage2_last_q, stage2_tag_q, 1'b0, lane_i, lane_q};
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
      capture_stopped <= stopped_q & ~in_burst_q & pipe_empty;
      capture_idle    <= ~in_burst_q & pipe_empty & ~accepted & ~held_valid_q;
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

    always_ff @(posedge clk) begin
      read_word_q <= port_b_q ? b_dout : a_dout;
    end

    assign buf_bist_err[l] = error_q;
  end

endmodule
