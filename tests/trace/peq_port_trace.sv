// ----------------------------------------------------------------------------
// peq_port_trace.sv  Cycle trace of every port transfer
// ----------------------------------------------------------------------------

`ifndef PEQ_TOP
`define PEQ_TOP douala_peq
`endif

// Each line is a port group, the cycle of that group's own clock and the
// transferred values. Cycle 0 is the first rising edge of the clock after
// time 0, and every rising edge counts, in reset or not, so a transfer moved
// by one cycle changes its line. Values are sampled as the block's input
// flops see them, just before the rising edge.
//
// Lines are written for these transfers and changes:
//   sym    a rising clk edge with sym_valid and sym_ready both high
//   coef   a rising clk edge with coef_valid and coef_ready both high
//   reg    a rising reg_clk edge at which reg_req, reg_ack or reg_rdata
//          differs from the edge before, with write, address and data
//          on a rising request
//   out    a rising clk edge at which sym_ready or coef_valid differs from
//          the edge before, or the coefficient beat changes while
//          coef_valid is high, so an output that moves without a transfer
//          is seen too
//   reset  every change of rst_n (clk cycles) or reg_rst_n (reg_clk cycles),
//          given the number of rising edges strictly before it
//   test   a rising clk edge at which test_mode or scan_out differs from the
//          edge before
//
// A handshake that is not known to be low is written too, so an unknown
// valid or ready shows as x in the trace instead of being dropped.

module peq_port_trace (
  input logic        clk,
  input logic        rst_n,
  input logic        reg_clk,
  input logic        reg_rst_n,
  input logic        sym_valid,
  input logic        sym_ready,
  input logic [31:0] sym_data,
  input logic [11:0] sym_tag,
  input logic        sym_first,
  input logic        sym_last,
  input logic [2:0]  sym_chan,
  input logic        coef_valid,
  input logic        coef_ready,
  input logic [63:0] coef_data,
  input logic [11:0] coef_tag,
  input logic        coef_last,
  input logic        reg_req,
  input logic        reg_ack,
  input logic        reg_write,
  input logic [11:0] reg_addr,
  input logic [31:0] reg_wdata,
  input logic [31:0] reg_rdata,
  input logic        test_mode,
  input logic [7:0]  scan_out
);

  // --------------------------------------------------------------------------
  // Trace file
  // --------------------------------------------------------------------------

  string  trace_path;
  integer trace_file = 0;

  initial begin
    if (!$value$plusargs("port_trace=%s", trace_path)) begin
      $error("port trace: no +port_trace= file given");
    end else begin
      trace_file = $fopen(trace_path, "w");
      if (trace_file == 0) $error("port trace: cannot open %s", trace_path);
    end
  end

  final begin
    if (trace_file != 0) $fclose(trace_file);
  end

  // --------------------------------------------------------------------------
  // Core clock
  // --------------------------------------------------------------------------

  longint      core_cycle   = 0;
  realtime     core_edge    = -1.0;
  logic        ready_before = 1'bx;
  logic        valid_before = 1'bx;
  logic [76:0] beat_before  = 'x;
  logic        mode_before  = 1'bx;
  logic [7:0]  scan_before  = 8'hxx;

  always @(posedge clk) begin
    if ((sym_valid & sym_ready) !== 1'b0) begin
      $fdisplay(trace_file, "sym %0d valid=%b ready=%b data=%h tag=%h first=%b last=%b chan=%h",
                core_cycle, sym_valid, sym_ready, sym_data, sym_tag, sym_first, sym_last, sym_chan);
    end

    if ((coef_valid & coef_ready) !== 1'b0) begin
      $fdisplay(trace_file, "coef %0d valid=%b ready=%b data=%h tag=%h last=%b",
                core_cycle, coef_valid, coef_ready, coef_data, coef_tag, coef_last);
    end

    if (sym_ready !== ready_before || coef_valid !== valid_before
        || (coef_valid !== 1'b0 && {coef_data, coef_tag, coef_last} !== beat_before)) begin
      $fdisplay(trace_file, "out %0d sym_ready=%b coef_valid=%b data=%h tag=%h last=%b",
                core_cycle, sym_ready, coef_valid, coef_data, coef_tag, coef_last);
    end
    ready_before = sym_ready;
    valid_before = coef_valid;
    beat_before  = {coef_data, coef_tag, coef_last};

    if (test_mode !== mode_before || scan_out !== scan_before) begin
      $fdisplay(trace_file, "test %0d test_mode=%b scan_out=%h", core_cycle, test_mode, scan_out);
    end
    mode_before = test_mode;
    scan_before = scan_out;

    core_cycle++;
    core_edge = $realtime;
  end

  // --------------------------------------------------------------------------
  // Register clock
  // --------------------------------------------------------------------------

  longint      port_cycle   = 0;
  realtime     port_edge    = -1.0;
  logic        req_before   = 1'bx;
  logic        ack_before   = 1'bx;
  logic [31:0] rdata_before = 32'hxxxxxxxx;

  always @(posedge reg_clk) begin
    // The master holds write, address and data only while reg_req is high
    if (reg_req !== req_before && reg_req === 1'b0) begin
      $fdisplay(trace_file, "reg %0d req=%b", port_cycle, reg_req);
    end else if (reg_req !== req_before) begin
      $fdisplay(trace_file, "reg %0d req=%b write=%b addr=%h wdata=%h",
                port_cycle, reg_req, reg_write, reg_addr, reg_wdata);
    end

    if (reg_ack !== ack_before || reg_rdata !== rdata_before) begin
      $fdisplay(trace_file, "reg %0d ack=%b rdata=%h", port_cycle, reg_ack, reg_rdata);
    end

    req_before   = reg_req;
    ack_before   = reg_ack;
    rdata_before = reg_rdata;
    port_cycle++;
    port_edge = $realtime;
  end

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  // An edge of the same instant is taken off whether or not its block has
  // run yet, so the number does not hang on the order of the two processes.
  always @(rst_n) begin
    $fdisplay(trace_file, "reset %0d rst_n=%b", core_cycle - longint'(core_edge == $realtime), rst_n);
  end

  always @(reg_rst_n) begin
    $fdisplay(trace_file, "reset %0d reg_rst_n=%b", port_cycle - longint'(port_edge == $realtime), reg_rst_n);
  end

endmodule

bind `PEQ_TOP peq_port_trace u_port_trace (.*);
