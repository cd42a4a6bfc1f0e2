// ----------------------------------------------------------------------------
// scan_shift_tb.sv  Shift patterns through every scan chain
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

`ifndef PEQ_TOP
`define PEQ_TOP douala_peq
`endif

module scan_shift_tb;

  `include "scan_chains.svh"

  // Shift timing
  localparam real PERIOD      = 40.0;
  localparam real INPUT_DELAY = 10.0;
  localparam real STROBE      = 30.0;

  // Pattern lengths
  function automatic int longest_chain();
    int longest = 0;
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      if (CHAIN_LENGTH[chain] > longest) longest = CHAIN_LENGTH[chain];
    end
    return longest;
  endfunction

  localparam int LONGEST       = longest_chain();
  localparam int FLUSH_CYCLES  = (LONGEST + 3) / 4 * 4;
  localparam int RANDOM_CYCLES = LONGEST + 64;
  localparam int SHIFT_CYCLES  = FLUSH_CYCLES + RANDOM_CYCLES + LONGEST;

  logic        clk       = 1'b0;
  logic        reg_clk   = 1'b0;
  logic [7:0]  scan_in   = 8'd0;
  wire  [7:0]  scan_out;
  wire         sym_ready;
  wire         coef_valid;
  wire         coef_last;
  wire         reg_ack;
  wire  [63:0] coef_data;
  wire  [11:0] coef_tag;
  wire  [31:0] reg_rdata;

  // Shift mode with both resets held inactive
  `PEQ_TOP u_dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .reg_clk    (reg_clk),
    .reg_rst_n  (1'b1),
    .sym_valid  (1'b0),
    .sym_ready  (sym_ready),
    .sym_data   (32'd0),
    .sym_tag    (12'd0),
    .sym_first  (1'b0),
    .sym_last   (1'b0),
    .sym_chan   (3'd0),
    .coef_valid (coef_valid),
    .coef_ready (1'b0),
    .coef_data  (coef_data),
    .coef_tag   (coef_tag),
    .coef_last  (coef_last),
    .reg_req    (1'b0),
    .reg_ack    (reg_ack),
    .reg_write  (1'b0),
    .reg_addr   (12'h000),
    .reg_wdata  (32'd0),
    .reg_rdata  (reg_rdata),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ----------------------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------------------
  // reg_clk runs half a period behind clk and stops for a few periods in the
  // middle of the shift, so that a chain listed on the wrong clock loses its
  // alignment and fails.
  localparam int REGISTER_CLOCK_STOP = SHIFT_CYCLES / 3;

  initial begin
    #(2 * PERIOD);
    forever begin
      clk = 1'b1;
      #(PERIOD / 2);
      clk = 1'b0;
      #(PERIOD / 2);
    end
  end

  initial begin
    #(2.5 * PERIOD);
    for (int cycle = 0; ; cycle++) begin
      if (cycle == REGISTER_CLOCK_STOP) #(5 * PERIOD);
      reg_clk = 1'b1;
      #(PERIOD / 2);
      reg_clk = 1'b0;
      #(PERIOD / 2);
    end
  end

  // ----------------------------------------------------------------------------
  // Chains
  // ----------------------------------------------------------------------------
  // Each chain gets the 0011 flush, then its own pseudo-random bits, then the
  // flush again until the last random bit has left the longest chain.
  //
  // The kit's flop models switch Q without delay and the netlist runs without
  // timing, so no flop may see its neighbour's new Q at the same clock edge.
  // The simulator keeps that order behind the clock tree and gates. One that
  // did not would lose bits and show short chains here, never a false pass.
  logic [SCAN_CHAINS-1:0] finished = '0;
  logic [SCAN_CHAINS-1:0] passed   = '0;

  for (genvar chain = 0; chain < SCAN_CHAINS; chain++) begin : gen_chain
    wire shift_clock = CHAIN_REGISTER_CLOCK[chain] ? reg_clk : clk;

    bit   stream   [SHIFT_CYCLES];
    logic observed [SHIFT_CYCLES];

    initial begin
      logic [31:0] lfsr;
      int          length;
      int          mismatches;
      int          matched_length;

      // Pattern
      lfsr = 32'h1357_9BDF ^ (32'h0101_0101 * (chain + 1));
      for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
        if (cycle >= FLUSH_CYCLES && cycle < FLUSH_CYCLES + RANDOM_CYCLES) begin
          stream[cycle] = lfsr[0];
          lfsr = {1'b0, lfsr[31:1]} ^ (lfsr[0] ? 32'h8020_0003 : 32'h0);
        end else begin
          stream[cycle] = cycle[1];
        end
      end

      // Shift
      scan_in[chain] = stream[0];
      for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
        @(posedge shift_clock);
        #(INPUT_DELAY);
        if (cycle + 1 < SHIFT_CYCLES) scan_in[chain] = stream[cycle + 1];
        #(STROBE - INPUT_DELAY);
        observed[cycle] = scan_out[chain];
      end

      // The bit applied before shift edge n leaves after edge n + length - 1
      length = CHAIN_LENGTH[chain];
      mismatches = 0;
      for (int cycle = length - 1; cycle < SHIFT_CYCLES; cycle++) begin
        if (observed[cycle] !== stream[cycle - length + 1]) begin
          mismatches++;
          if (mismatches <= 5) begin
            $display("chain %0d mismatch after shift %0d: scan_out %b, expected %b",
                     chain, cycle + 1, observed[cycle], stream[cycle - length + 1]);
          end
        end
      end

      // Another length must match at least 64 random bits, since the flush
      // pattern alone matches at every fourth length.
      if (mismatches != 0) begin
        matched_length = 0;
        for (int trial = 1; trial <= SHIFT_CYCLES - FLUSH_CYCLES - 64 && matched_length == 0; trial++) begin
          matched_length = trial;
          for (int cycle = trial - 1; cycle < SHIFT_CYCLES; cycle++) begin
            if (observed[cycle] !== stream[cycle - trial + 1]) begin
              matched_length = 0;
              break;
            end
          end
        end
        if (matched_length != 0) begin
          $display("chain %0d carries scan_in to scan_out in %0d shifts, listed length %0d",
                   chain, matched_length, length);
        end else begin
          $display("chain %0d: scan_out does not follow scan_in at any length", chain);
        end
      end

      passed[chain] = mismatches == 0;
      $display("chain %0d  clock %s  length %0d  bits checked %0d  %s",
               chain, CHAIN_REGISTER_CLOCK[chain] ? "reg_clk" : "clk", length,
               SHIFT_CYCLES - length + 1, mismatches == 0 ? "pass" : "FAIL");
      finished[chain] = 1'b1;
    end
  end

  // ----------------------------------------------------------------------------
  // Verdict
  // ----------------------------------------------------------------------------
  initial begin
    if (SCAN_CHAINS != $bits(scan_in)) begin
      $fatal(1, "%0d chains listed for %0d scan inputs", SCAN_CHAINS, $bits(scan_in));
    end

    fork
      wait (&finished);
      #((SHIFT_CYCLES + 20) * PERIOD);
    join_any
    if (!(&finished)) begin
      $display("SCAN SHIFT FAIL");
      $fatal(1, "chains %b did not finish", ~finished);
    end
    if (&passed) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL");
      $error("chains %b failed", ~passed);
    end
    $finish;
  end

endmodule
