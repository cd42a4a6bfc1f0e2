// ----------------------------------------------------------------------------
// peq_regs_tb.sv  Register port transfers across resets of each domain
// ----------------------------------------------------------------------------

`timescale 1ps/1ps

module peq_regs_tb;

  localparam int CLK_HALF     = 4069;
  localparam int REG_CLK_HALF = 10000;
  localparam int CLK_PERIOD   = 2 * CLK_HALF;
  localparam int REG_PERIOD   = 2 * REG_CLK_HALF;
  localparam int TIMEOUT      = 4000;

  // --------------------------------------------------------------------------
  // Clocks, resets and the unit
  // --------------------------------------------------------------------------

  logic        clk = 1'b0;
  logic        reg_clk = 1'b0;
  logic        rst_n_pin = 1'b0;
  logic        reg_rst_n_pin = 1'b0;
  logic        rst_n;
  logic        reg_rst_n;

  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [11:0] reg_addr = 12'd0;
  logic [31:0] reg_wdata = 32'd0;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  logic [4:0]  main_tap;
  logic [3:0]  mu_shift;
  logic [8:0]  ref_level;
  logic        init_request;
  logic        bist_request;
  logic        regs_store_req;
  logic        regs_store_gnt = 1'b0;
  logic        rs_read;
  logic        rs_write;
  logic [8:0]  rs_modem;
  logic [4:0]  rs_tap;
  logic [31:0] rs_wdata;
  logic [31:0] rs_rdata = 32'd0;
  logic        rs_done = 1'b0;

  int          errors = 0;
  logic        started = 1'b0;
  logic        slow_store = 1'b0;


  initial begin
    #(1000 + $urandom_range(0, 9000));
    forever #(REG_CLK_HALF) reg_clk = ~reg_clk;
  end

  always #(CLK_HALF) clk = ~clk;

  peq_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n_pin),
    .test_mode (1'b0),
    .rst_n_out (rst_n)
  );

  peq_reset_sync u_port_reset (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_n_pin),
    .test_mode (1'b0),
    .rst_n_out (reg_rst_n)
  );

  peq_regs #(.NUM_LANES(2)) dut (
    .reg_clk          (reg_clk),
    .reg_rst_n        (reg_rst_n),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .main_tap         (main_tap),
    .mu_shift         (mu_shift),
    .ref_level        (ref_level),
    .init_request     (init_request),
    .bist_request     (bist_request),
    .control_init     (1'b0),
    .control_bist     (1'b1),
    .status_idle      (1'b1),
    .status_init_busy (1'b0),
    .status_bist_busy (1'b0),
    .status_bist_done (1'b1),
    .bist_fail        (14'h1005),
    .burst_kept       (1'b0),
    .set_sent         (1'b0),
    .drop_tag         (1'b0),
    .drop_busy        (1'b0),
    .drop_tag_value   (12'd0),
    .drop_chan        (3'd0),
    .regs_store_req   (regs_store_req),
    .regs_store_gnt   (regs_store_gnt),
    .rs_read          (rs_read),
    .rs_write         (rs_write),
    .rs_modem         (rs_modem),
    .rs_tap           (rs_tap),
    .rs_wdata         (rs_wdata),
    .rs_rdata         (rs_rdata),
    .rs_done          (rs_done)
  );

  // --------------------------------------------------------------------------
  // Store model with a random grant delay
  // --------------------------------------------------------------------------

  logic [31:0] store_mem [512*32];
  int          store_writes = 0;

  initial begin
    for (int i = 0; i < 512 * 32; i++) begin
      store_mem[i] = 32'hA000_0000 | 32'(i);
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      regs_store_gnt <= 1'b0;
    end else if (regs_store_req && $urandom_range(0, slow_store ? 150 : 3) == 0) begin
      regs_store_gnt <= 1'b1;
    end else if (!regs_store_req) begin
      regs_store_gnt <= 1'b0;
    end
  end

  logic [3:0]  command_pipe = 4'd0;
  logic        command_write;

  always @(posedge clk) begin
    command_pipe <= {command_pipe[2:0], rst_n && (rs_read || rs_write)};
    if (rs_read || rs_write) begin
      command_write <= rs_write;
    end
    if (started && rst_n && (rs_read || rs_write) && !regs_store_gnt) begin
      $display("ERROR store command without grant");
      errors++;
    end
  end

  always @(posedge clk) begin
    rs_done <= 1'b0;
    if (command_pipe[2]) begin
      if (command_write) begin
        store_writes++;
      end
      if (command_write && rs_tap <= 5'd23) begin
        store_mem[{rs_modem, rs_tap}] <= rs_wdata;
      end
      rs_rdata <= (rs_tap <= 5'd23) ? store_mem[{rs_modem, rs_tap}] : 32'd0;
      rs_done  <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Observation of performed writes and acknowledges
  // --------------------------------------------------------------------------

  int config_writes = 0;
  int acks = 0;

  always @(posedge clk) begin
    if (dut.config_write) begin
      config_writes++;
    end
  end

  int acks_after_reset = 0;

  always @(posedge reg_ack) begin
    acks++;
    acks_after_reset++;
  end

  always @(negedge reg_rst_n_pin) begin
    acks_after_reset = 0;
  end

  logic reg_ack_prev = 1'b0;

  always @(posedge reg_clk) begin
    reg_ack_prev <= reg_ack;
  end

  // --------------------------------------------------------------------------
  // Master
  // --------------------------------------------------------------------------

  // Master reset with the port: request low while reg_rst_n is low
  always @(negedge reg_rst_n_pin) begin
    reg_req <= 1'b0;
  end

  task automatic transfer(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                          output logic [31:0] rdata, output logic acked);
    int wait_cycles;

    acked = 1'b0;
    rdata = 32'hDEAD_BEEF;
    @(posedge reg_clk);
    #1000;
    reg_write = write;
    reg_addr  = addr;
    reg_wdata = wdata;
    reg_req   = reg_rst_n_pin;
    wait_cycles = 0;
    while (!reg_ack && reg_rst_n_pin && wait_cycles < TIMEOUT) begin
      @(posedge reg_clk);
      #1000;
      wait_cycles++;
    end
    if (!reg_rst_n_pin) begin
      reg_req = 1'b0;
      return;
    end
    if (!reg_ack) begin
      $display("ERROR %0t no acknowledge for address %h", $time, addr);
      $display("  port ready %b pending %b issued %b toggle %b core ready seen %b done seen %b low seen %b",
               dut.port_ready_q, dut.pending_q, dut.issued_q, dut.req_toggle_q, dut.core_ready_sync,
               dut.done_toggle_sync, dut.low_seen_q);
      $display("  core ready %b done %b state %0d port ready seen %b toggle seen %b",
               dut.core_ready_q, dut.done_toggle_q, dut.access_state_q, dut.port_ready_sync,
               dut.req_toggle_sync);
      errors++;
      reg_req = 1'b0;
      return;
    end
    acked = 1'b1;
    rdata = reg_rdata;
    reg_req = 1'b0;
    wait_cycles = 0;
    while (reg_ack && wait_cycles < TIMEOUT) begin
      @(posedge reg_clk);
      #1000;
      wait_cycles++;
    end
    if (reg_ack) begin
      $display("ERROR %0t acknowledge stuck high", $time);
      errors++;
    end
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] rdata;
    logic        acked;

    transfer(1'b0, addr, 32'd0, rdata, acked);
    if (!acked || rdata !== expected) begin
      $display("ERROR %0t %s: read %h from %h, expected %h", $time, what, rdata, addr, expected);
      errors++;
    end
  endtask

  task automatic write_reg(input logic [11:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    logic        acked;

    transfer(1'b1, addr, wdata, rdata, acked);
    if (!acked || rdata !== 32'd0) begin
      $display("ERROR %0t write of %h: acked %b, read data %h", $time, addr, acked, rdata);
      errors++;
    end
  endtask

  task automatic release_both();
    #(4 * REG_PERIOD + $urandom_range(0, REG_PERIOD));
    rst_n_pin     = 1'b1;
    reg_rst_n_pin = 1'b1;
  endtask

  function automatic logic [31:0] config_word(input int index);
    return {7'd0, 9'(index * 37 + 3), 4'd0, 4'(index), 3'd0, 5'(index % 24)};
  endfunction

  // --------------------------------------------------------------------------
  // Tests
  // --------------------------------------------------------------------------

  logic [31:0] rdata;
  logic        acked;
  int          before_writes;
  int          before_acks;
  logic [31:0] value;
  logic [31:0] config_now;
  longint      reset_time;
  longint      request_time;
  longint      ack_time;
  int          raced = 0;

  longint      first_ack_time;

  always @(posedge reg_ack) begin
    ack_time = $time;
  end

  initial begin
    release_both();
    started = 1'b1;

    // Reset values and plain accesses
    repeat (20) @(posedge reg_clk);
    request_time = $time;
    expect_read(12'h000, 32'h5045_5112, "ID");
    $display("read latency %0d ps from the reg_clk edge before reg_req rises to reg_ack", ack_time - request_time);
    expect_read(12'h001, 32'h0100_0507, "CONFIG reset");
    expect_read(12'h003, 32'h0000_0009, "STATUS");
    expect_read(12'h004, 32'h0000_1005, "BIST_FAIL");
    expect_read(12'h00A, 32'h0000_0000, "unlisted");
    write_reg(12'h001, 32'hFFFF_FFFF);
    expect_read(12'h001, 32'h01FF_0F17, "CONFIG clamp");
    write_reg(12'h000, 32'h1234_5678);
    expect_read(12'h000, 32'h5045_5112, "ID after write");
    write_reg(12'h010, 32'h0005_0123);
    expect_read(12'h010, 32'h0005_0123, "STORE_SEL");
    expect_read(12'h011, 32'hA000_0000 | 32'({9'h123, 5'd5}), "STORE_DATA read");
    write_reg(12'h011, 32'h1357_9BDF);
    expect_read(12'h011, 32'h1357_9BDF, "STORE_DATA after write");
    write_reg(12'h010, 32'h0019_0123);
    expect_read(12'h011, 32'h0000_0000, "STORE_DATA tap 25");

    // Core reset alone at its minimum length in every clk cycle of a write
    for (int offset = 0; offset < 60; offset++) begin
      value = config_word(offset);
      before_writes = config_writes;
      before_acks = acks;
      fork
        transfer(1'b1, 12'h001, value, rdata, acked);
        begin
          @(posedge reg_clk);
          #(offset * CLK_PERIOD + $urandom_range(0, CLK_PERIOD));
          rst_n_pin = 1'b0;
          reset_time = $time;
          #(4 * CLK_PERIOD);
          rst_n_pin = 1'b1;
        end
      join
      first_ack_time = ack_time;
      if (!acked || acks != before_acks + 1 || config_writes > before_writes + 2) begin
        $display("ERROR core reset at offset %0d: acked %b, acks %0d, performed %0d",
                 offset, acked, acks - before_acks, config_writes - before_writes);
        errors++;
      end
      transfer(1'b0, 12'h001, 32'd0, config_now, acked);
      if (first_ack_time < reset_time) begin
        if (config_now != 32'h0100_0507) begin
          $display("ERROR core reset at offset %0d after the acknowledge: CONFIG %h", offset, config_now);
          errors++;
        end
      end else if (config_now != value) begin
        if (config_now == 32'h0100_0507 && first_ack_time - reset_time < 64'(4 * REG_PERIOD)) begin
          raced++;
        end else begin
          $display("ERROR core reset at offset %0d: CONFIG %h, expected %h", offset, config_now, value);
          errors++;
        end
      end
      write_reg(12'h001, 32'h0100_0507);
    end
    $display("core reset sweep: %0d of 60 acknowledged with the result from before the reset", raced);

    // Core reset alone in every clk cycle of a store write
    for (int offset = 0; offset < 80; offset++) begin
      write_reg(12'h010, 32'h0003_0040);
      before_writes = store_writes;
      fork
        transfer(1'b1, 12'h011, 32'(offset), rdata, acked);
        begin
          @(posedge reg_clk);
          #(offset * CLK_PERIOD + $urandom_range(0, CLK_PERIOD));
          rst_n_pin = 1'b0;
          #(4 * CLK_PERIOD);
          rst_n_pin = 1'b1;
        end
      join
      if (!acked || store_writes > before_writes + 2 || store_writes < before_writes + 1) begin
        $display("ERROR core reset at offset %0d of a store write: acked %b, writes %0d",
                 offset, acked, store_writes - before_writes);
        errors++;
      end
      // STORE_SEL returns to zero with the core reset
      if (store_mem[{9'h040, 5'd3}] != 32'(offset) && store_mem[0] != 32'(offset)) begin
        $display("ERROR core reset at offset %0d of a store write: data not written", offset);
        errors++;
      end
      store_mem[0] = 32'hA000_0000;
    end

    // Port reset alone at its minimum length in every reg_clk cycle of a write
    for (int offset = 0; offset < 30; offset++) begin
      value = config_word(offset + 100);
      before_writes = config_writes;
      before_acks = acks;
      fork
        transfer(1'b1, 12'h001, value, rdata, acked);
        begin
          @(posedge reg_clk);
          #(offset * REG_PERIOD / 2 + $urandom_range(0, REG_PERIOD / 2));
          reg_rst_n_pin = 1'b0;
          #(4 * REG_PERIOD);
          reg_rst_n_pin = 1'b1;
        end
      join

      // A request in the first cycle after the release
      @(posedge reg_clk);
      #1000;
      reg_write = 1'b0;
      reg_addr  = 12'h001;
      reg_req   = 1'b1;
      fork
        wait (reg_ack === 1'b1);
        #(TIMEOUT * REG_PERIOD);
      join_any
      disable fork;
      if (reg_ack !== 1'b1) begin
        $display("ERROR port reset at offset %0d: request in the first cycle not acknowledged", offset);
        errors++;
        $finish;
      end
      config_now = reg_rdata;
      @(posedge reg_clk);
      #1000;
      reg_req = 1'b0;
      wait (reg_ack === 1'b0);
      repeat (20) @(posedge reg_clk);
      if (config_writes > before_writes + 1) begin
        $display("ERROR port reset at offset %0d: cut write performed %0d times",
                 offset, config_writes - before_writes);
        errors++;
      end
      if (acks_after_reset != 1 || acks > before_acks + 2) begin
        $display("ERROR port reset at offset %0d: %0d acknowledges after the reset, %0d in all",
                 offset, acks_after_reset, acks - before_acks);
        errors++;
      end
      if (config_now != value && config_now != 32'h0100_0507) begin
        $display("ERROR port reset at offset %0d: CONFIG %h", offset, config_now);
        errors++;
      end
      expect_read(12'h001, config_now, "CONFIG stable after port reset");
      write_reg(12'h001, 32'h0100_0507);
    end

    // Port reset in every reg_clk cycle of a store write that waits for the
    // store, so that the core finishes it after the port is back
    slow_store = 1'b1;
    for (int offset = 0; offset < 12; offset++) begin
      write_reg(12'h010, 32'h0004_0011);
      before_writes = store_writes;
      fork
        transfer(1'b1, 12'h011, 32'h5A00_0000 | 32'(offset), rdata, acked);
        begin
          @(posedge reg_clk);
          #(offset * REG_PERIOD + $urandom_range(0, REG_PERIOD));
          reg_rst_n_pin = 1'b0;
          #(4 * REG_PERIOD);
          reg_rst_n_pin = 1'b1;
        end
      join
      expect_read(12'h010, 32'h0004_0011, "STORE_SEL after port reset");
      if (store_writes > before_writes + 1) begin
        $display("ERROR port reset at offset %0d: cut store write performed twice", offset);
        errors++;
      end
      expect_read(12'h011, (store_writes > before_writes) ? 32'h5A00_0000 | 32'(offset)
                                                          : 32'hA000_0000 | 32'({9'h011, 5'd4}),
                  "STORE_DATA after a cut write");
      store_mem[{9'h011, 5'd4}] = 32'hA000_0000 | 32'({9'h011, 5'd4});
    end
    slow_store = 1'b0;

    // Both resets, random overlap, then a request in the first cycle
    for (int round = 0; round < 40; round++) begin
      fork
        transfer(1'b1, 12'h001, config_word(round + 200), rdata, acked);
        begin
          #($urandom_range(0, 30 * CLK_PERIOD));
          rst_n_pin = 1'b0;
          #($urandom_range(4 * CLK_PERIOD, 12 * CLK_PERIOD));
          rst_n_pin = 1'b1;
        end
        begin
          #($urandom_range(0, 30 * CLK_PERIOD));
          reg_rst_n_pin = 1'b0;
          #($urandom_range(4 * REG_PERIOD, 6 * REG_PERIOD));
          reg_rst_n_pin = 1'b1;
        end
      join
      wait (rst_n_pin === 1'b1 && reg_rst_n_pin === 1'b1);
      expect_read(12'h000, 32'h5045_5112, "ID after both resets");
    end

    // Core reset, then a request in the first reg_clk cycle after its release
    for (int round = 0; round < 10; round++) begin
      @(posedge clk);
      rst_n_pin = 1'b0;
      #(4 * CLK_PERIOD);
      rst_n_pin = 1'b1;
      expect_read(12'h001, 32'h0100_0507, "CONFIG in the first cycle after core reset");
    end

    if (errors == 0) begin
      $display("PASS peq_regs_tb");
    end else begin
      $display("FAIL peq_regs_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
