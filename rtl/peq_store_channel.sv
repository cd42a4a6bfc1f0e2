// ----------------------------------------------------------------------------
// peq_store_channel.sv  Read capture, BIST compare and tap select
// ----------------------------------------------------------------------------

module peq_store_channel (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Bank reads and data
  input  logic [3:0]  bank_read,
  input  logic        bist_read,
  input  logic [63:0] bank_dout [4],

  // BIST compare
  input  logic        bist_cmp,
  input  logic        bist_expect,
  output logic [3:0]  bist_err,

  // Tap select
  input  logic [2:0]  tap_select,
  output logic [31:0] tap
);

  // --------------------------------------------------------------------------
  // Read capture
  // --------------------------------------------------------------------------

  // The bank's read data settles late in the cycle after its clock edge, so
  // it goes straight into these flops with no logic in front.
  logic [3:0]  capture_en_q;
  logic [63:0] capture_q [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_en_q <= 4'd0;
    end else begin
      capture_en_q <= bank_read | {4{bist_read}};
    end
  end

  for (genvar i = 0; i < 4; i++) begin : gen_capture
    logic        capture_clk;
    logic [63:0] word_q;

    peq_clock_gate u_gate (
      .clk       (clk),
      .enable    (capture_en_q[i]),
      .scan_en   (scan_en),
      .gated_clk (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      word_q <= bank_dout[i];
    end

    assign capture_q[i] = word_q;
  end

  // --------------------------------------------------------------------------
  // BIST compare
  // --------------------------------------------------------------------------

  // March data is solid, so a word matches when it is all ones or all zeros
  // as expected.
  logic [1:0] check_q;
  logic [1:0] expect_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_q  <= 2'd0;
      expect_q <= 2'd0;
      bist_err <= 4'd0;
    end else begin
      check_q  <= {check_q[0], bist_cmp && bist_read};
      expect_q <= {expect_q[0], bist_expect};
      for (int i = 0; i < 4; i++) begin
        bist_err[i] <= check_q[1] && (expect_q[1] ? !(&capture_q[i]) : (|capture_q[i]));
      end
    end
  end

  // --------------------------------------------------------------------------
  // First tap select
  // --------------------------------------------------------------------------

  logic [63:0] select_word;

  assign select_word = capture_q[tap_select[2:1]];

  always_ff @(posedge clk) begin
    tap <= tap_select[0] ? select_word[63:32] : select_word[31:0];
  end

endmodule
