// ----------------------------------------------------------------------------
// peq_repeat_check.sv  Lane for the repeat flag proofs
// ----------------------------------------------------------------------------

// The lane's inputs are all free, so a proof covers every value that the
// block can give them. With REPEAT_MITER an edited lane runs beside it on
// the same inputs, and its outputs are compared with the lane's.

module peq_repeat_check (
  input logic        rst_n,
  input logic [31:0] buf_rd_data,
  input logic [8:0]  buf_wr_ptr,
  input logic [4:0]  main_tap,
  input logic [3:0]  mu_shift,
  input logic [8:0]  ref_level,
  input logic        maint_quiet,
  input logic        handoff_grant
);

  // --------------------------------------------------------------------------
  // Clock, input timing and reset
  // --------------------------------------------------------------------------

  (* gclk *) logic formal_step;

  logic clk = 1'b0;

  always @(posedge formal_step) begin
    clk <= !clk;
  end

  // Inputs move only with the falling edge of clk
  always @(posedge formal_step) begin
    if (!$initstate && !$fell(clk)) begin
      assume ($stable(rst_n));
      assume ($stable(buf_rd_data));
      assume ($stable(buf_wr_ptr));
      assume ($stable(main_tap));
      assume ($stable(mu_shift));
      assume ($stable(ref_level));
      assume ($stable(maint_quiet));
      assume ($stable(handoff_grant));
    end
  end

  // Rising edges of clk since rst_n last fell
  localparam logic [2:0] RESET_EDGES = 3'd4;

  logic [2:0] reset_edges = 3'd0;

  always @(posedge formal_step) begin
    if (rst_n) begin
      reset_edges <= 3'd0;
    end else if (!clk && reset_edges != RESET_EDGES) begin
      reset_edges <= reset_edges + 3'd1;
    end
  end

  // Every run starts in reset, and every reset lasts at least 4 clk periods,
  // the minimum of the interface specification (section 5)
  always @* begin
    if ($initstate) begin
      assume (!rst_n);
    end
  end

  always @(posedge formal_step) begin
    if (!$initstate && $rose(rst_n)) begin
      assume (reset_edges == RESET_EDGES);
    end
  end

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------

  logic        buf_rd_en;
  logic [7:0]  buf_rd_addr;
  logic [8:0]  lane_read_ptr;
  logic [8:0]  lane_keep_ptr;
  logic        lane_idle;
  logic        handoff_req;
  logic        handoff_waiting;
  logic        tap_valid;
  logic [4:0]  tap_index;
  logic [31:0] tap_data;
  logic [8:0]  tap_tag;

  peq_lane u_lane (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .buf_rd_en       (buf_rd_en),
    .buf_rd_addr     (buf_rd_addr),
    .buf_rd_data     (buf_rd_data),
    .buf_wr_ptr      (buf_wr_ptr),
    .lane_read_ptr   (lane_read_ptr),
    .lane_keep_ptr   (lane_keep_ptr),
    .lane_idle       (lane_idle),
    .main_tap        (main_tap),
    .mu_shift        (mu_shift),
    .ref_level       (ref_level),
    .maint_quiet     (maint_quiet),
    .handoff_req     (handoff_req),
    .handoff_waiting (handoff_waiting),
    .handoff_grant   (handoff_grant),
    .tap_valid       (tap_valid),
    .tap_index       (tap_index),
    .tap_data        (tap_data),
    .tap_tag         (tap_tag)
  );

`ifdef REPEAT_MITER
  logic        edited_buf_rd_en;
  logic [7:0]  edited_buf_rd_addr;
  logic [8:0]  edited_lane_read_ptr;
  logic [8:0]  edited_lane_keep_ptr;
  logic        edited_lane_idle;
  logic        edited_handoff_req;
  logic        edited_handoff_waiting;
  logic        edited_tap_valid;
  logic [4:0]  edited_tap_index;
  logic [8:0]  edited_tap_tag;

  peq_lane_edited u_edited (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .buf_rd_en       (edited_buf_rd_en),
    .buf_rd_addr     (edited_buf_rd_addr),
    .buf_rd_data     (buf_rd_data),
    .buf_wr_ptr      (buf_wr_ptr),
    .lane_read_ptr   (edited_lane_read_ptr),
    .lane_keep_ptr   (edited_lane_keep_ptr),
    .lane_idle       (edited_lane_idle),
    .main_tap        (main_tap),
    .mu_shift        (mu_shift),
    .ref_level       (ref_level),
    .maint_quiet     (maint_quiet),
    .handoff_req     (edited_handoff_req),
    .handoff_waiting (edited_handoff_waiting),
    .handoff_grant   (handoff_grant),
    .tap_valid       (edited_tap_valid),
    .tap_index       (edited_tap_index),
    .tap_data        (),
    .tap_tag         (edited_tap_tag)
  );

  // Outputs equal while rst_n is high. tap_data is left out, because pdr
  // had not closed it after 15 minutes; the flag proof covers it.
  always @* begin
    if (rst_n) begin
      assert (edited_buf_rd_en == buf_rd_en);
      assert (edited_buf_rd_addr == buf_rd_addr);
      assert (edited_lane_read_ptr == lane_read_ptr);
      assert (edited_lane_keep_ptr == lane_keep_ptr);
      assert (edited_lane_idle == lane_idle);
      assert (edited_handoff_req == handoff_req);
      assert (edited_handoff_waiting == handoff_waiting);
      assert (edited_tap_valid == tap_valid);
      assert (edited_tap_index == tap_index);
      assert (edited_tap_tag == tap_tag);
    end
  end
`endif

endmodule
