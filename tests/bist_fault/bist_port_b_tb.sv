// ----------------------------------------------------------------------------
// bist_port_b_tb.sv  BIST run on a buffer macro stuck on port B
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

`ifndef PEQ_TOP
`define PEQ_TOP douala_peq
`endif

module bist_port_b_tb;

  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_CONTROL     = 12'h002;
  localparam logic [11:0] ADDR_STATUS      = 12'h003;
  localparam logic [11:0] ADDR_BIST_FAIL   = 12'h004;
  localparam logic [31:0] CONTROL_BIST     = 32'h2;
  localparam int          STATUS_IDLE      = 0;
  localparam int          STATUS_BIST_DONE = 3;
  localparam int          STATUS_BIST_PASS = 4;
  localparam int          BUFFER_FAIL_BIT  = 12;
  localparam real         REG_PERIOD_NS    = 20.0;
  localparam real         WATCHDOG_NS      = 2.0e6;

  real clk_period_ns = 8.138;

  logic        clk       = 1'b0;
  logic        reg_clk   = 1'b0;
  logic        rst_n     = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic        reg_req   = 1'b0;
  logic        reg_write = 1'b0;
  logic [11:0] reg_addr  = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        sym_ready;
  logic        coef_valid;
  logic [63:0] coef_data;
  logic [11:0] coef_tag;
  logic        coef_last;
  logic [7:0]  scan_out;

  `PEQ_TOP dut (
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
    .coef_ready (1'b1),
    .coef_data  (coef_data),
    .coef_tag   (coef_tag),
    .coef_last  (coef_last),
    .reg_req    (reg_req),
    .reg_ack    (reg_ack),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (8'd0),
    .scan_out   (scan_out)
  );

  // Clocks
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  always #(REG_PERIOD_NS / 2.0) reg_clk = ~reg_clk;

  // Register port master
  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] rdata);
    @(negedge reg_clk);
    reg_write = write;
    reg_addr  = address;
    reg_wdata = data;
    reg_req   = 1'b1;
    do @(negedge reg_clk); while (!reg_ack);
    rdata   = reg_rdata;
    reg_req = 1'b0;
    do @(negedge reg_clk); while (reg_ack);
  endtask

  task automatic finish(input bit passed, input string reason);
    if (passed) begin
      $display("BIST with port B stuck: %s", reason);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL bist_port_b: %s", reason);
    end
    $finish;
  endtask

  initial begin
    #(WATCHDOG_NS * 1ns);
    finish(1'b0, "watchdog: no BIST result");
  end

  // BIST from the register port
  initial begin
    logic [31:0] status;
    logic [31:0] fail_bits;
    logic [31:0] unused;
    logic [31:0] id_value;
    logic [31:0] buffer_bits;

    repeat (8) @(posedge reg_clk);
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;

    do reg_access(1'b0, ADDR_STATUS, '0, status); while (!status[STATUS_IDLE]);

    // Every buffer macro has the stuck bit, so each lane's buffer must fail
    reg_access(1'b0, ADDR_ID, '0, id_value);
    if (id_value[31:4] !== 28'h5045512 || id_value[3:0] < 4'd1 || id_value[3:0] > 4'd3) begin
      finish(1'b0, $sformatf("ID reads %08h", id_value));
    end
    buffer_bits = ((32'h1 << id_value[3:0]) - 32'h1) << BUFFER_FAIL_BIT;

    reg_access(1'b1, ADDR_CONTROL, CONTROL_BIST, unused);
    do reg_access(1'b0, ADDR_STATUS, '0, status); while (!status[STATUS_BIST_DONE]);
    reg_access(1'b0, ADDR_BIST_FAIL, '0, fail_bits);

    if (status[STATUS_BIST_PASS]) begin
      finish(1'b0, $sformatf("BIST passed, BIST_FAIL %08h", fail_bits));
    end else if (fail_bits !== buffer_bits) begin
      finish(1'b0, $sformatf("BIST_FAIL reads %08h, expected only the buffers' bits %08h", fail_bits, buffer_bits));
    end else begin
      finish(1'b1, $sformatf("buffer reported, BIST_FAIL %08h", fail_bits));
    end
  end

endmodule
