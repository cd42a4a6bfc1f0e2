// ----------------------------------------------------------------------------
// gate_activity.sv  Open cycles of every clock gate in a window
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

// Counts the rising clock edges at which a gate's enable is high, between the
// times given by +activity_from_ns and +activity_to_ns, and prints one line
// per gate at the first edge after the window. An enable that is unknown at
// an edge is counted apart, so that it cannot pass for a closed gate.
module gate_activity (
  input logic clk,
  input logic enable,
  input logic scan_en
);

  real    from_ns;
  real    to_ns;
  longint edges   = 0;
  longint open    = 0;
  longint unknown = 0;
  bit     printed = 1'b0;

  initial begin
    if (!$value$plusargs("activity_from_ns=%f", from_ns)) begin
      $fatal(1, "gate_activity: +activity_from_ns is missing");
    end
    if (!$value$plusargs("activity_to_ns=%f", to_ns)) begin
      $fatal(1, "gate_activity: +activity_to_ns is missing");
    end
  end

  always @(posedge clk) begin
    if ($realtime >= from_ns && $realtime < to_ns) begin
      edges++;
      if ($isunknown(enable) || $isunknown(scan_en)) begin
        unknown++;
      end else if (enable || scan_en) begin
        open++;
      end
    end else if ($realtime >= to_ns && !printed) begin
      $display("GATE %m open %0d unknown %0d edges %0d", open, unknown, edges);
      printed = 1'b1;
    end
  end

  final begin
    if (!printed) begin
      $error("gate_activity: the run ended at %0t, before the window did", $realtime);
    end
  end

endmodule

bind peq_clock_gate gate_activity u_activity (
  .clk     (clk),
  .enable  (enable),
  .scan_en (scan_en)
);
