// ----------------------------------------------------------------------------
// peq_tap_store.sv  Twelve tap banks with their clients
// ----------------------------------------------------------------------------

module peq_tap_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        maint_quiet,
  input  logic [4:0]  main_tap,

  // Initialization
  input  logic        init_start,
  output logic        init_busy,

  // Register port
  input  logic        rs_read,
  input  logic        rs_write,
  input  logic [8:0]  rs_modem,
  input  logic [4:0]  rs_tap,
  input  logic [31:0] rs_wdata,
  output logic [31:0] rs_rdata,
  output logic        rs_done,

  // Merge port
  input  logic        merge_read,
  input  logic        merge_write,
  input  logic [8:0]  merge_addr,
  input  logic [3:0]  merge_bank,
  input  logic [63:0] merge_wdata,
  input  logic [4:0]  merge_tap,
  output logic [31:0] merge_tap_data,

  // Memory BIST
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_cmp,
  input  logic        bist_expect,
  output logic [11:0] bist_err
);

  // --------------------------------------------------------------------------
  // Initialization engine
  // --------------------------------------------------------------------------

  // The engine pauses while maint_quiet is high, because every functional
  // bank enable is held low then. A write already in the command register
  // when maint_quiet rises is lost at the bank, so it is issued again.
  logic       init_write;
  logic       init_pending_q;
  logic       init_dropped;
  logic [9:0] init_addr_q;
  logic [4:0] init_tap_q;
  logic [8:0] addr_q;

  assign init_write   = init_busy && !init_addr_q[9] && !maint_quiet;
  assign init_dropped = init_pending_q && maint_quiet;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_busy      <= 1'b0;
      init_pending_q <= 1'b0;
      init_addr_q    <= 10'd0;
      init_tap_q     <= 5'd0;
    end else begin
      init_pending_q <= init_write;
      if (init_start && !init_busy) begin
        init_busy   <= 1'b1;
        init_addr_q <= 10'd0;
        init_tap_q  <= main_tap;
      end else if (init_dropped) begin
        init_addr_q <= {1'b0, addr_q};
      end else begin
        if (init_write) begin
          init_addr_q <= init_addr_q + 10'd1;
        end
        if (init_pending_q && (addr_q == 9'd511)) begin
          init_busy <= 1'b0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Register port client
  // --------------------------------------------------------------------------

  logic       rs_in_range;
  logic       rs_read_issue;
  logic       rs_write_issue;
  logic [4:0] rs_tap_q;
  logic [3:0] rs_stage_q;

  assign rs_in_range    = (rs_tap <= 5'd23);
  assign rs_read_issue  = rs_read && rs_in_range;
  assign rs_write_issue = rs_write && rs_in_range;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rs_stage_q <= 4'd0;
    end else begin
      rs_stage_q <= {rs_stage_q[2:0], rs_read_issue};
    end
  end

  // --------------------------------------------------------------------------
  // Bank command registers
  // --------------------------------------------------------------------------

  logic [11:0] bank_read_q;
  logic [11:0] bank_write_q;
  logic [63:0] write_data_q;
  logic [1:0]  write_half_q;
  logic [11:0] unity_low_q;
  logic [11:0] unity_high_q;

  logic [11:0] rs_bank;
  logic [11:0] merge_write_bank;
  logic [11:0] init_bank;

  assign rs_bank          = 12'd1 << rs_tap[4:1];
  assign merge_write_bank = 12'd1 << merge_bank;
  assign init_bank        = 12'd1 << init_tap_q[4:1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_read_q  <= 12'd0;
      bank_write_q <= 12'd0;
      unity_low_q  <= 12'd0;
      unity_high_q <= 12'd0;
    end else begin
      if (merge_read) begin
        bank_read_q <= 12'hfff;
      end else if (rs_read_issue) begin
        bank_read_q <= rs_bank;
      end else begin
        bank_read_q <= 12'd0;
      end

      if (init_write) begin
        bank_write_q <= 12'hfff;
      end else if (merge_write) begin
        bank_write_q <= merge_write_bank;
      end else if (rs_write_issue) begin
        bank_write_q <= rs_bank;
      end else begin
        bank_write_q <= 12'd0;
      end

      unity_low_q  <= (init_write && !init_tap_q[0]) ? init_bank : 12'd0;
      unity_high_q <= (init_write && init_tap_q[0]) ? init_bank : 12'd0;
    end
  end

  // Command registers
  logic command_load;
  logic command_clk;

  assign command_load = init_write || merge_read || merge_write || rs_read || rs_write;

  peq_clock_gate u_command_gate (
    .clk       (clk),
    .enable    (command_load),
    .scan_en   (scan_en),
    .gated_clk (command_clk)
  );

  always_ff @(posedge command_clk) begin
    if (init_write) begin
      addr_q       <= init_addr_q[8:0];
      write_data_q <= 64'd0;
      write_half_q <= 2'b11;
    end else if (merge_read || merge_write) begin
      addr_q       <= merge_addr;
      write_data_q <= merge_wdata;
      write_half_q <= 2'b11;
    end else if (rs_read || rs_write) begin
      addr_q       <= rs_modem;
      write_data_q <= {rs_wdata, rs_wdata};
      write_half_q <= rs_tap[0] ? 2'b10 : 2'b01;
    end
  end

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------

  logic        enable_open;
  logic        bist_read;
  logic [63:0] write_mask;
  logic [11:0] bank_read;
  logic [63:0] bank_dout [12];

  assign enable_open = !maint_quiet;
  assign bist_read   = bist_en && bist_men && bist_ren;
  assign write_mask  = {{32{write_half_q[1]}}, {32{write_half_q[0]}}};
  assign bank_read   = bank_read_q & {12{enable_open}};

  // The bus is zero during initialization, and the unity bit (bit 29 or 61)
  // is set only in the bank that holds the main tap.
  for (genvar b = 0; b < 12; b++) begin : gen_bank
    logic [63:0] bank_din;

    assign bank_din = write_data_q
                      | ({63'd0, unity_high_q[b]} << 61)
                      | ({63'd0, unity_low_q[b]} << 29);

    peq_sram_1p512x64 u_bank (
      .clk       (clk),
      .scan_en   (scan_en),
      .men       ((bank_read_q[b] || bank_write_q[b]) && enable_open),
      .wen       (bank_write_q[b] && enable_open),
      .ren       (bank_read[b]),
      .addr      (addr_q),
      .din       (bank_din),
      .bm        (write_mask),
      .bist_en   (bist_en),
      .bist_men  (bist_men),
      .bist_wen  (bist_wen),
      .bist_ren  (bist_ren),
      .bist_addr (bist_addr),
      .bist_din  ({64{bist_data}}),
      .bist_bm   ({64{1'b1}}),
      .dout      (bank_dout[b])
    );
  end

  // --------------------------------------------------------------------------
  // Channels
  // --------------------------------------------------------------------------

  logic [4:0]  select_index;
  logic [31:0] channel_tap [3];
  logic [1:0]  channel_q;

  assign select_index = rs_stage_q[2] ? rs_tap_q : merge_tap;

  for (genvar c = 0; c < 3; c++) begin : gen_channel
    peq_store_channel u_channel (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .bank_read   (bank_read[4*c+3:4*c]),
      .bist_read   (bist_read),
      .bank_dout   (bank_dout[4*c:4*c+3]),
      .bist_cmp    (bist_cmp),
      .bist_expect (bist_expect),
      .bist_err    (bist_err[4*c+3:4*c]),
      .tap_select  (select_index[2:0]),
      .tap         (channel_tap[c])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      channel_q <= 2'd0;
    end else begin
      channel_q <= select_index[4:3];
    end
  end

  // Second tap select
  always_comb begin
    unique case (channel_q)
      2'd1:    merge_tap_data = channel_tap[1];
      2'd2:    merge_tap_data = channel_tap[2];
      default: merge_tap_data = channel_tap[0];
    endcase
  end

  // --------------------------------------------------------------------------
  // Register port result
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rs_done <= 1'b0;
    end else begin
      rs_done <= rs_stage_q[3] || (rs_read && !rs_in_range) || rs_write;
    end
  end

  // Access registers
  // The gate is open during reset too, so that a reset held from power-up
  // reaches these registers in simulation as well.
  logic access_enable;
  logic access_clk;

  assign access_enable = rs_stage_q[3] || rs_read || rs_write || !rst_n;

  peq_clock_gate u_access_gate (
    .clk       (clk),
    .enable    (access_enable),
    .scan_en   (scan_en),
    .gated_clk (access_clk)
  );

  always_ff @(posedge access_clk or negedge rst_n) begin
    if (!rst_n) begin
      rs_tap_q <= 5'd0;
      rs_rdata <= 32'd0;
    end else begin
      if (rs_read || rs_write) begin
        rs_tap_q <= rs_tap;
      end

      if (rs_stage_q[3]) begin
        rs_rdata <= merge_tap_data;
      end else if (rs_read || rs_write) begin
        rs_rdata <= 32'd0;
      end
    end
  end

endmodule
