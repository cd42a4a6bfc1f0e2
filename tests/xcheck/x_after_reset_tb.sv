// ----------------------------------------------------------------------------
// x_after_reset_tb.sv  Control outputs known after reset, from X
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

`ifndef PEQ_TOP
`define PEQ_TOP douala_peq
`endif

module x_after_reset_tb;

  logic        clk       = 1'b0;
  logic        reg_clk   = 1'b0;
  logic        rst_n;
  logic        reg_rst_n;
  logic        reg_req   = 1'b0;
  logic        coef_ready = 1'b1;
  wire         sym_ready;
  wire         coef_valid;
  wire         coef_last;
  wire         reg_ack;
  wire  [63:0] coef_data;
  wire  [11:0] coef_tag;
  wire  [31:0] reg_rdata;
  wire  [7:0]  scan_out;
  int          unknown_count = 0;
  int          checked_cycles = 0;
  int          ack_seen = 0;

  `PEQ_TOP u_dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .sym_valid  (1'b0),
    .sym_ready  (sym_ready),
    .sym_data   (32'd0),
    .sym_tag    (12'd0),
    .sym_first  (1'b0),
    .sym_last   (1'b0),
    .sym_chan   (3'd0),
    .coef_valid (coef_valid),
    .coef_ready (coef_ready),
    .coef_data  (coef_data),
    .coef_tag   (coef_tag),
    .coef_last  (coef_last),
    .reg_req    (reg_req),
    .reg_ack    (reg_ack),
    .reg_write  (1'b0),
    .reg_addr   (12'h000),
    .reg_wdata  (32'd0),
    .reg_rdata  (reg_rdata),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (8'd0),
    .scan_out   (scan_out)
  );

  always #4.069 clk = ~clk;
  always #10 reg_clk = ~reg_clk;

  // Control outputs after both resets have been released
  logic checking = 1'b0;

  always @(posedge clk) begin
    if (checking) begin
      checked_cycles++;
      if ($isunknown({sym_ready, coef_valid, coef_last})) begin
        unknown_count++;
        if (unknown_count <= 5) $error("X on a clk output at %0t: sym_ready %b coef_valid %b coef_last %b", $time, sym_ready, coef_valid, coef_last);
      end
    end
  end

  always @(posedge reg_clk) begin
    if (checking && $isunknown(reg_ack)) begin
      unknown_count++;
      if (unknown_count <= 5) $error("X on reg_ack at %0t", $time);
    end
  end

  initial begin
    rst_n     = 1'bx;
    reg_rst_n = 1'bx;
    #3;
`ifdef HOLD_CORE_RESET_UNKNOWN
    // Failing input of this check: the core reset never becomes known.
    rst_n     = 1'bx;
`else
    rst_n     = 1'b0;
`endif
    reg_rst_n = 1'b0;
    #(8 * 20);
    reg_rst_n = 1'b1;
    #(3 * 8.138);
`ifndef HOLD_CORE_RESET_UNKNOWN
    rst_n = 1'b1;
`endif
    repeat (4) @(posedge clk);
    checking = 1'b1;

    // ID read through the register port
    repeat (10) @(posedge reg_clk);
    reg_req = 1'b1;
    fork
      begin
        wait (reg_ack === 1'b1);
        ack_seen = 1;
      end
      begin
        repeat (200) @(posedge reg_clk);
      end
    join_any
    disable fork;
    if (!ack_seen) $error("no reg_ack for the ID read");
    else $display("ID read %08h", reg_rdata);
    reg_req = 1'b0;
    repeat (5) @(posedge reg_clk);

    // Through the store initialization and some idle time
    repeat (1200) @(posedge clk);
    $display("sym_ready %b coef_valid %b coef_last %b reg_ack %b after %0d checked cycles, %0d unknown",
             sym_ready, coef_valid, coef_last, reg_ack, checked_cycles, unknown_count);
    if (sym_ready !== 1'b1) $error("sym_ready is not 1 after the initialization");
    if (unknown_count == 0) $display("X CHECK PASS");
    else $error("X CHECK FAIL");
    $finish;
  end

endmodule
