// ----------------------------------------------------------------------------
// douala_peq_2lane.sv  Two-lane Douala-PEQ top level
// ----------------------------------------------------------------------------

module douala_peq_2lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,

  // Symbol stream
  input  logic        sym_valid,
  output logic        sym_ready,
  input  logic [31:0] sym_data,
  input  logic [11:0] sym_tag,
  input  logic        sym_first,
  input  logic        sym_last,
  input  logic [2:0]  sym_chan,

  // Coefficient stream
  output logic        coef_valid,
  input  logic        coef_ready,
  output logic [63:0] coef_data,
  output logic [11:0] coef_tag,
  output logic        coef_last,

  // Register port
  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  // Test
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  douala_peq #(
    .NUM_LANES (2)
  ) u_peq (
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

endmodule
