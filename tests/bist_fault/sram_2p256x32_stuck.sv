// ----------------------------------------------------------------------------
// sram_2p256x32_stuck.sv  Symbol buffer macro with port B bit 3 stuck
// ----------------------------------------------------------------------------

// Stands in for the kit's model in the one bench that lists this file, since
// sign-off leaves out a kit model whose module a bench defines. Read data bit
// 3 of port B is stuck at 1, which only BIST's last March element can see.
module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [7:0]  B_ADDR,
  input  logic [31:0] B_DIN,
  input  logic        B_DLY,
  output logic [31:0] B_DOUT,
  input  logic [31:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [7:0]  B_BIST_ADDR,
  input  logic [31:0] B_BIST_DIN,
  input  logic [31:0] B_BIST_BM
);

  localparam int STUCK_BIT = 3;

  logic [31:0] words [256];

  // --------------------------------------------------------------------------
  // Port A
  // --------------------------------------------------------------------------

  logic        a_clock;
  logic        a_enable;
  logic        a_write;
  logic        a_read;
  logic [7:0]  a_address;
  logic [31:0] a_mask;
  logic [31:0] a_merged;
  logic [31:0] a_data_q;

  assign a_clock   = A_BIST_EN ? A_BIST_CLK  : A_CLK;
  assign a_enable  = A_BIST_EN ? A_BIST_MEN  : A_MEN;
  assign a_write   = A_BIST_EN ? A_BIST_WEN  : A_WEN;
  assign a_read    = A_BIST_EN ? A_BIST_REN  : A_REN;
  assign a_address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  assign a_mask    = A_BIST_EN ? A_BIST_BM   : A_BM;
  assign a_merged  = (A_BIST_EN ? A_BIST_DIN : A_DIN) & a_mask | words[a_address] & ~a_mask;

  // A read in the cycle of a write returns the written word
  always @(posedge a_clock) begin
    if (a_enable && a_write) begin
      words[a_address] <= a_merged;
    end
    if (a_enable && a_read) begin
      a_data_q <= a_write ? a_merged : words[a_address];
    end
  end

  assign A_DOUT = a_data_q;

  // --------------------------------------------------------------------------
  // Port B
  // --------------------------------------------------------------------------

  logic        b_clock;
  logic        b_enable;
  logic        b_write;
  logic        b_read;
  logic [7:0]  b_address;
  logic [31:0] b_mask;
  logic [31:0] b_merged;
  logic [31:0] b_data_q;

  assign b_clock   = B_BIST_EN ? B_BIST_CLK  : B_CLK;
  assign b_enable  = B_BIST_EN ? B_BIST_MEN  : B_MEN;
  assign b_write   = B_BIST_EN ? B_BIST_WEN  : B_WEN;
  assign b_read    = B_BIST_EN ? B_BIST_REN  : B_REN;
  assign b_address = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
  assign b_mask    = B_BIST_EN ? B_BIST_BM   : B_BM;
  assign b_merged  = (B_BIST_EN ? B_BIST_DIN : B_DIN) & b_mask | words[b_address] & ~b_mask;

  always @(posedge b_clock) begin
    if (b_enable && b_write) begin
      words[b_address] <= b_merged;
    end
    if (b_enable && b_read) begin
      b_data_q <= b_write ? b_merged : words[b_address];
    end
  end

  assign B_DOUT = b_data_q | (32'd1 << STUCK_BIT);

endmodule
