// ----------------------------------------------------------------------------
// peq_x_checks.sv  Array reads of the RTL kept in range
// ----------------------------------------------------------------------------

// The equivalence proof takes a read past an array's end as any value, so a
// check fails the run when such a read is taken while its module is out of
// reset. The binds name RTL modules and attach nothing in a netlist.

module peq_index_check #(
  parameter string       READ    = "",
  parameter int unsigned ENTRIES = 1
) (
  input logic        clk,
  input logic        rst_n,
  input logic        taken,
  input logic [31:0] index
);

  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (reset_seen && rst_n && taken) begin
      assert (index < ENTRIES)
        else $error("read past the end: %s at index %0d of %0d entries", READ, index, ENTRIES);
    end
  end

endmodule

// ----------------------------------------------------------------------------
// Capture
// ----------------------------------------------------------------------------

// Lane choice, read into sym_ready every cycle
bind peq_capture peq_index_check #(
  .READ    ("peq_capture room_one[chosen_lane]"),
  .ENTRIES (NUM_LANES)
) u_x_chosen_lane (
  .clk   (clk),
  .rst_n (rst_n),
  .taken (1'b1),
  .index (32'(chosen_lane))
);

// Lane of a kept burst
bind peq_capture peq_index_check #(
  .READ    ("peq_capture room_two[burst_lane_next]"),
  .ENTRIES (NUM_LANES)
) u_x_burst_lane (
  .clk   (clk),
  .rst_n (rst_n),
  .taken (!held_valid_q && !stop_closed && in_burst_next && burst_keep_next),
  .index (32'(burst_lane_next))
);

// ----------------------------------------------------------------------------
// Sequencer
// ----------------------------------------------------------------------------

// Granted lane, read into the tap register every cycle
bind peq_sequencer peq_index_check #(
  .READ    ("peq_sequencer tap_data[grant_lane_q]"),
  .ENTRIES (NUM_LANES)
) u_x_grant_lane (
  .clk   (clk),
  .rst_n (rst_n),
  .taken (1'b1),
  .index (32'(grant_lane_q))
);

// ----------------------------------------------------------------------------
// Post-processor
// ----------------------------------------------------------------------------

// Set word of a valid operand other than a scale
bind peq_post peq_index_check #(
  .READ    ("peq_post set_word_q[issue_j]"),
  .ENTRIES (24)
) u_x_set_word (
  .clk   (clk),
  .rst_n (rst_n),
  .taken (issue_valid && (issue_kind != KIND_SCALE)),
  .index (32'(issue_j))
);

// q(k) of a valid scale operand
bind peq_post peq_index_check #(
  .READ    ("peq_post result_q_re[issue_k]"),
  .ENTRIES (24)
) u_x_scale_word (
  .clk   (clk),
  .rst_n (rst_n),
  .taken (issue_valid && (issue_kind == KIND_SCALE)),
  .index (32'(issue_k))
);

// Upper word of a pair, taken by a store write or a coefficient beat
bind peq_post peq_index_check #(
  .READ    ("peq_post result_q_re[2 * pair_index + 1]"),
  .ENTRIES (24)
) u_x_pair_word (
  .clk   (clk),
  .rst_n (rst_n),
  .taken (write_pending_q || (output_enable && beat_load)),
  .index (2 * 32'(pair_index) + 1)
);
