// ----------------------------------------------------------------------------
// douala_peq.sv  Douala-PEQ top level
// ----------------------------------------------------------------------------

module douala_peq #(
  parameter int NUM_LANES = 1
) (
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

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic core_rst_n;
  logic port_rst_n;

  peq_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  peq_reset_sync u_port_reset (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (port_rst_n)
  );

  // Chains are stitched after placement
  assign scan_out = 8'd0;

  // --------------------------------------------------------------------------
  // Interconnect
  // --------------------------------------------------------------------------

  logic [4:0]                  main_tap;
  logic [3:0]                  mu_shift;
  logic [8:0]                  ref_level;
  logic                        maint_quiet;

  logic [NUM_LANES-1:0]        buf_rd_en;
  logic [NUM_LANES-1:0][7:0]   buf_rd_addr;
  logic [NUM_LANES-1:0][31:0]  buf_rd_data;
  logic [NUM_LANES-1:0][8:0]   buf_wr_ptr;
  logic [NUM_LANES-1:0][8:0]   lane_read_ptr;
  logic [NUM_LANES-1:0][8:0]   lane_keep_ptr;
  logic [NUM_LANES-1:0]        lane_idle;
  logic [NUM_LANES-1:0]        handoff_req;
  logic [NUM_LANES-1:0]        handoff_waiting;
  logic [NUM_LANES-1:0]        handoff_grant;
  logic [NUM_LANES-1:0]        tap_valid;
  logic [NUM_LANES-1:0][4:0]   tap_index;
  logic [NUM_LANES-1:0][31:0]  tap_data;
  logic [NUM_LANES-1:0][8:0]   tap_tag;

  logic                        in_valid;
  logic [4:0]                  in_index;
  logic [31:0]                 in_data;
  logic [8:0]                  in_tag;
  logic                        inbuf_free;
  logic                        post_idle;
  logic                        post_store_req;
  logic                        post_store_gnt;
  logic                        merge_read;
  logic                        merge_write;
  logic [8:0]                  merge_addr;
  logic [3:0]                  merge_bank;
  logic [63:0]                 merge_wdata;
  logic [4:0]                  merge_tap;
  logic [31:0]                 merge_tap_data;
  logic                        set_done;
  logic [8:0]                  set_done_tag;
  logic                        set_sent;

  logic                        init_start;
  logic                        init_busy;
  logic                        regs_store_req;
  logic                        regs_store_gnt;
  logic                        rs_read;
  logic                        rs_write;
  logic [8:0]                  rs_modem;
  logic [4:0]                  rs_tap;
  logic [31:0]                 rs_wdata;
  logic [31:0]                 rs_rdata;
  logic                        rs_done;

  logic                        stop_stream;
  logic                        capture_stopped;
  logic                        capture_idle;
  logic                        burst_kept;
  logic                        drop_tag;
  logic                        drop_busy;
  logic                        drop_cut;
  logic [11:0]                 drop_tag_value;
  logic [2:0]                  drop_chan;

  logic                        init_request;
  logic                        bist_request;
  logic                        control_init;
  logic                        control_bist;
  logic                        status_idle;
  logic                        status_init_busy;
  logic                        status_bist_busy;
  logic                        status_bist_done;

  logic                        bist_start;
  logic                        bist_done;
  logic [NUM_LANES+11:0]       bist_fail;
  logic                        bist_en;
  logic                        bist_men;
  logic                        bist_wen;
  logic                        bist_ren;
  logic [8:0]                  bist_addr;
  logic                        bist_data;
  logic                        bist_cmp;
  logic                        bist_expect;
  logic                        bist_port_b;
  logic [11:0]                 bist_err;
  logic [NUM_LANES-1:0]        buf_bist_err;

  // --------------------------------------------------------------------------
  // Burst capture
  // --------------------------------------------------------------------------

  peq_capture #(.NUM_LANES(NUM_LANES)) u_capture (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .sym_valid       (sym_valid),
    .sym_ready       (sym_ready),
    .sym_data        (sym_data),
    .sym_tag         (sym_tag),
    .sym_first       (sym_first),
    .sym_last        (sym_last),
    .sym_chan        (sym_chan),
    .buf_rd_en       (buf_rd_en),
    .buf_rd_addr     (buf_rd_addr),
    .buf_rd_data     (buf_rd_data),
    .buf_wr_ptr      (buf_wr_ptr),
    .lane_read_ptr   (lane_read_ptr),
    .lane_keep_ptr   (lane_keep_ptr),
    .set_done        (set_done),
    .set_done_tag    (set_done_tag),
    .stop_stream     (stop_stream),
    .capture_stopped (capture_stopped),
    .capture_idle    (capture_idle),
    .burst_kept      (burst_kept),
    .drop_tag        (drop_tag),
    .drop_busy       (drop_busy),
    .drop_cut        (drop_cut),
    .drop_tag_value  (drop_tag_value),
    .drop_chan       (drop_chan),
    .bist_en         (bist_en),
    .bist_men        (bist_men),
    .bist_wen        (bist_wen),
    .bist_ren        (bist_ren),
    .bist_addr       (bist_addr),
    .bist_data       (bist_data),
    .bist_cmp        (bist_cmp),
    .bist_expect     (bist_expect),
    .bist_port_b     (bist_port_b),
    .buf_bist_err    (buf_bist_err)
  );

  // --------------------------------------------------------------------------
  // LMS lanes
  // --------------------------------------------------------------------------

  for (genvar l = 0; l < NUM_LANES; l++) begin : gen_lane
    peq_lane u_lane (
      .clk             (clk),
      .rst_n           (core_rst_n),
      .scan_en         (scan_en),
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

  // --------------------------------------------------------------------------
  // Post-processor and tap store
  // --------------------------------------------------------------------------

  peq_post u_post (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .main_tap       (main_tap),
    .in_valid       (in_valid),
    .in_index       (in_index),
    .in_data        (in_data),
    .in_tag         (in_tag),
    .inbuf_free     (inbuf_free),
    .post_store_req (post_store_req),
    .post_store_gnt (post_store_gnt),
    .merge_read     (merge_read),
    .merge_write    (merge_write),
    .merge_addr     (merge_addr),
    .merge_bank     (merge_bank),
    .merge_wdata    (merge_wdata),
    .merge_tap      (merge_tap),
    .merge_tap_data (merge_tap_data),
    .coef_valid     (coef_valid),
    .coef_data      (coef_data),
    .coef_tag       (coef_tag),
    .coef_last      (coef_last),
    .coef_ready     (coef_ready),
    .set_done       (set_done),
    .set_done_tag   (set_done_tag),
    .set_sent       (set_sent),
    .post_idle      (post_idle)
  );

  peq_tap_store u_store (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .maint_quiet    (maint_quiet),
    .main_tap       (main_tap),
    .init_start     (init_start),
    .init_busy      (init_busy),
    .rs_read        (rs_read),
    .rs_write       (rs_write),
    .rs_modem       (rs_modem),
    .rs_tap         (rs_tap),
    .rs_wdata       (rs_wdata),
    .rs_rdata       (rs_rdata),
    .rs_done        (rs_done),
    .merge_read     (merge_read),
    .merge_write    (merge_write),
    .merge_addr     (merge_addr),
    .merge_bank     (merge_bank),
    .merge_wdata    (merge_wdata),
    .merge_tap      (merge_tap),
    .merge_tap_data (merge_tap_data),
    .bist_en        (bist_en),
    .bist_men       (bist_men),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_cmp       (bist_cmp),
    .bist_expect    (bist_expect),
    .bist_err       (bist_err)
  );

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------

  peq_sequencer #(.NUM_LANES(NUM_LANES)) u_sequencer (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .handoff_req      (handoff_req),
    .handoff_waiting  (handoff_waiting),
    .handoff_grant    (handoff_grant),
    .tap_valid        (tap_valid),
    .tap_index        (tap_index),
    .tap_data         (tap_data),
    .tap_tag          (tap_tag),
    .lane_idle        (lane_idle),
    .in_valid         (in_valid),
    .in_index         (in_index),
    .in_data          (in_data),
    .in_tag           (in_tag),
    .inbuf_free       (inbuf_free),
    .post_idle        (post_idle),
    .post_store_req   (post_store_req),
    .post_store_gnt   (post_store_gnt),
    .regs_store_req   (regs_store_req),
    .regs_store_gnt   (regs_store_gnt),
    .init_start       (init_start),
    .init_busy        (init_busy),
    .bist_start       (bist_start),
    .bist_done        (bist_done),
    .stop_stream      (stop_stream),
    .capture_stopped  (capture_stopped),
    .capture_idle     (capture_idle),
    .maint_quiet      (maint_quiet),
    .init_request     (init_request),
    .bist_request     (bist_request),
    .control_init     (control_init),
    .control_bist     (control_bist),
    .status_idle      (status_idle),
    .status_init_busy (status_init_busy),
    .status_bist_busy (status_bist_busy),
    .status_bist_done (status_bist_done)
  );

  // --------------------------------------------------------------------------
  // Register port
  // --------------------------------------------------------------------------

  peq_regs #(.NUM_LANES(NUM_LANES)) u_regs (
    .reg_clk          (reg_clk),
    .reg_rst_n        (port_rst_n),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .main_tap         (main_tap),
    .mu_shift         (mu_shift),
    .ref_level        (ref_level),
    .init_request     (init_request),
    .bist_request     (bist_request),
    .control_init     (control_init),
    .control_bist     (control_bist),
    .status_idle      (status_idle),
    .status_init_busy (status_init_busy),
    .status_bist_busy (status_bist_busy),
    .status_bist_done (status_bist_done),
    .bist_fail        (bist_fail),
    .burst_kept       (burst_kept),
    .set_sent         (set_sent),
    .drop_tag         (drop_tag),
    .drop_busy        (drop_busy),
    .drop_cut         (drop_cut),
    .drop_tag_value   (drop_tag_value),
    .drop_chan        (drop_chan),
    .regs_store_req   (regs_store_req),
    .regs_store_gnt   (regs_store_gnt),
    .rs_read          (rs_read),
    .rs_write         (rs_write),
    .rs_modem         (rs_modem),
    .rs_tap           (rs_tap),
    .rs_wdata         (rs_wdata),
    .rs_rdata         (rs_rdata),
    .rs_done          (rs_done)
  );

  // --------------------------------------------------------------------------
  // Memory BIST
  // --------------------------------------------------------------------------

  peq_mbist #(.NUM_LANES(NUM_LANES)) u_mbist (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .start        (bist_start),
    .done         (bist_done),
    .fail         (bist_fail),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_cmp     (bist_cmp),
    .bist_expect  (bist_expect),
    .bist_port_b  (bist_port_b),
    .bist_err     (bist_err),
    .buf_bist_err (buf_bist_err)
  );

endmodule
