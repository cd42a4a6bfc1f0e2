// ----------------------------------------------------------------------------
// peq_handoff_check.sv  Lanes and sequencer for the push proof
// ----------------------------------------------------------------------------

// The inputs that other units drive in the block are free here, so a proof
// covers every value that the block can give them. The proof task sets the
// lane count.

module peq_handoff_check #(
  parameter int NUM_LANES = 2
) (
  input logic                        rst_n,
  input logic [NUM_LANES-1:0][31:0]  buf_rd_data,
  input logic [NUM_LANES-1:0][8:0]   buf_wr_ptr,
  input logic [4:0]                  main_tap,
  input logic [3:0]                  mu_shift,
  input logic [8:0]                  ref_level,
  input logic                        inbuf_free,
  input logic                        post_idle,
  input logic                        post_store_req,
  input logic                        regs_store_req,
  input logic                        init_busy,
  input logic                        bist_done,
  input logic                        capture_stopped,
  input logic                        capture_idle,
  input logic                        init_request,
  input logic                        bist_request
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
      assume ($stable(inbuf_free));
      assume ($stable(post_idle));
      assume ($stable(post_store_req));
      assume ($stable(regs_store_req));
      assume ($stable(init_busy));
      assume ($stable(bist_done));
      assume ($stable(capture_stopped));
      assume ($stable(capture_idle));
      assume ($stable(init_request));
      assume ($stable(bist_request));
    end
  end

  // Every run starts in reset, after which rst_n is free
  always @* begin
    if ($initstate) begin
      assume (!rst_n);
    end
  end

  // --------------------------------------------------------------------------
  // Units
  // --------------------------------------------------------------------------

  logic [NUM_LANES-1:0]        lane_idle;
  logic [NUM_LANES-1:0]        handoff_req;
  logic [NUM_LANES-1:0]        handoff_waiting;
  logic [NUM_LANES-1:0]        handoff_grant;
  logic [NUM_LANES-1:0]        tap_valid;
  logic [NUM_LANES-1:0][4:0]   tap_index;
  logic [NUM_LANES-1:0][31:0]  tap_data;
  logic [NUM_LANES-1:0][8:0]   tap_tag;
  logic                        maint_quiet;
  logic [NUM_LANES-1:0]        buf_rd_en;
  logic [NUM_LANES-1:0][7:0]   buf_rd_addr;
  logic [NUM_LANES-1:0][8:0]   lane_read_ptr;
  logic [NUM_LANES-1:0][8:0]   lane_keep_ptr;

  for (genvar l = 0; l < NUM_LANES; l++) begin : gen_lane
    peq_lane u_lane (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (1'b0),
      .buf_rd_en       (buf_rd_en[l]),
      .buf_rd_addr     (buf_rd_addr[l]),
      .buf_rd_data     (buf_rd_data[l]),
      .buf_wr_ptr      (buf_wr_ptr[l]),
      .lane_read_ptr   (lane_read_ptr[l]),
      .lane_keep_ptr   (lane_keep_ptr[l]),
      .lane_idle       (lane_idle[l]),
      .main_tap        (main_tap),
      .mu_shift        (mu_shift),
      .ref_level       (ref_level),
      .maint_quiet     (maint_quiet),
      .handoff_req     (handoff_req[l]),
      .handoff_waiting (handoff_waiting[l]),
      .handoff_grant   (handoff_grant[l]),
      .tap_valid       (tap_valid[l]),
      .tap_index       (tap_index[l]),
      .tap_data        (tap_data[l]),
      .tap_tag         (tap_tag[l])
    );
  end

  peq_sequencer #(.NUM_LANES(NUM_LANES)) u_sequencer (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .handoff_req      (handoff_req),
    .handoff_waiting  (handoff_waiting),
    .handoff_grant    (handoff_grant),
    .tap_valid        (tap_valid),
    .tap_index        (tap_index),
    .tap_data         (tap_data),
    .tap_tag          (tap_tag),
    .lane_idle        (lane_idle),
    .in_valid         (),
    .in_index         (),
    .in_data          (),
    .in_tag           (),
    .inbuf_free       (inbuf_free),
    .post_idle        (post_idle),
    .post_store_req   (post_store_req),
    .post_store_gnt   (),
    .regs_store_req   (regs_store_req),
    .regs_store_gnt   (),
    .init_start       (),
    .init_busy        (init_busy),
    .bist_start       (),
    .bist_done        (bist_done),
    .stop_stream      (),
    .capture_stopped  (capture_stopped),
    .capture_idle     (capture_idle),
    .maint_quiet      (maint_quiet),
    .init_request     (init_request),
    .bist_request     (bist_request),
    .control_init     (),
    .control_bist     (),
    .status_idle      (),
    .status_init_busy (),
    .status_bist_busy (),
    .status_bist_done ()
  );

endmodule
