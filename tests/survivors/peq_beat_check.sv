// ----------------------------------------------------------------------------
// peq_beat_check.sv  Post-processor for the beat counter proof
// ----------------------------------------------------------------------------

// The post-processor's inputs are all free, so a proof covers every value
// that the block can give them.

module peq_beat_check (
  input logic        rst_n,
  input logic [4:0]  main_tap,
  input logic        in_valid,
  input logic [4:0]  in_index,
  input logic [31:0] in_data,
  input logic [8:0]  in_tag,
  input logic        post_store_gnt,
  input logic [31:0] merge_tap_data,
  input logic        coef_ready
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
      assume ($stable(main_tap));
      assume ($stable(in_valid));
      assume ($stable(in_index));
      assume ($stable(in_data));
      assume ($stable(in_tag));
      assume ($stable(post_store_gnt));
      assume ($stable(merge_tap_data));
      assume ($stable(coef_ready));
    end
  end

  // Every run starts in reset, after which rst_n is free
  always @* begin
    if ($initstate) begin
      assume (!rst_n);
    end
  end

  // --------------------------------------------------------------------------
  // Unit
  // --------------------------------------------------------------------------

  peq_post u_post (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .main_tap       (main_tap),
    .in_valid       (in_valid),
    .in_index       (in_index),
    .in_data        (in_data),
    .in_tag         (in_tag),
    .inbuf_free     (),
    .post_store_req (),
    .post_store_gnt (post_store_gnt),
    .merge_read     (),
    .merge_write    (),
    .merge_addr     (),
    .merge_bank     (),
    .merge_wdata    (),
    .merge_tap      (),
    .merge_tap_data (merge_tap_data),
    .coef_valid     (),
    .coef_data      (),
    .coef_tag       (),
    .coef_last      (),
    .coef_ready     (coef_ready),
    .set_done       (),
    .set_done_tag   (),
    .set_sent       (),
    .post_idle      ()
  );

endmodule
