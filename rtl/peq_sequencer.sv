// ----------------------------------------------------------------------------
// peq_sequencer.sv  Hand-off order, store ownership and maintenance
// ----------------------------------------------------------------------------

module peq_sequencer #(
  parameter int NUM_LANES = 2
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // Lane hand-off
  input  logic [NUM_LANES-1:0]        handoff_req,
  input  logic [NUM_LANES-1:0]        handoff_waiting,
  output logic [NUM_LANES-1:0]        handoff_grant,
  input  logic [NUM_LANES-1:0]        tap_valid,
  input  logic [NUM_LANES-1:0][4:0]   tap_index,
  input  logic [NUM_LANES-1:0][31:0]  tap_data,
  input  logic [NUM_LANES-1:0][8:0]   tap_tag,
  input  logic [NUM_LANES-1:0]        lane_idle,

  // Post-processor input
  output logic                        in_valid,
  output logic [4:0]                  in_index,
  output logic [31:0]                 in_data,
  output logic [8:0]                  in_tag,
  input  logic                        inbuf_free,
  input  logic                        post_idle,

  // Store ownership
  input  logic                        post_store_req,
  output logic                        post_store_gnt,
  input  logic                        regs_store_req,
  output logic                        regs_store_gnt,
  output logic                        init_start,
  input  logic                        init_busy,

  // Memory BIST
  output logic                        bist_start,
  input  logic                        bist_done,

  // Capture
  output logic                        stop_stream,
  input  logic                        capture_stopped,
  input  logic                        capture_idle,
  output logic                        maint_quiet,

  // Register file
  input  logic                        init_request,
  input  logic                        bist_request,
  output logic                        control_init,
  output logic                        control_bist,
  output logic                        status_idle,
  output logic                        status_init_busy,
  output logic                        status_bist_busy,
  output logic                        status_bist_done
);

  localparam int LANE_BITS  = (NUM_LANES > 1) ? $clog2(NUM_LANES) : 1;
  localparam int COUNT_BITS = $clog2(NUM_LANES + 1);

  // --------------------------------------------------------------------------
  // Hand-off queue
  // --------------------------------------------------------------------------

  logic [NUM_LANES-1:0][LANE_BITS-1:0] queue_q;
  logic [NUM_LANES-1:0][LANE_BITS-1:0] queue_next;
  logic [COUNT_BITS-1:0]               count_q;
  logic [COUNT_BITS-1:0]               count_next;
  logic [NUM_LANES-1:0]                queued_q;
  logic [NUM_LANES-1:0]                served_q;
  logic [NUM_LANES-1:0]                push;
  logic [NUM_LANES-1:0]                granted;
  logic                                grant_valid_q;
  logic [LANE_BITS-1:0]                grant_lane_q;
  logic [1:0]                          blank_q;
  logic                                pop;
  logic                                last_tap;

  // The post-processor lowers inbuf_free a few cycles after tap 23 has
  // passed the tap register, so the next grant waits out that delay.
  assign last_tap = grant_valid_q & tap_valid[grant_lane_q] & (tap_index[grant_lane_q] == 5'd23);
  assign pop      = ~grant_valid_q & (count_q != '0) & inbuf_free & (blank_q == 2'd0);

  // A lane that holds the grant queues its next burst as soon as that burst
  // ends. Queued only once the grant was released, it came behind any lane
  // that ended a burst in between, and sets left out of finishing order.
  always_comb begin
    for (int l = 0; l < NUM_LANES; l++) begin
      granted[l] = grant_valid_q & (32'(grant_lane_q) == l);
      push[l]    = ~queued_q[l]
                 & ((handoff_req[l] & ~served_q[l] & ~granted[l]) | (granted[l] & handoff_waiting[l]));
    end
  end

  // Requests of one cycle enter the queue lower lane first
  always_comb begin
    queue_next = queue_q;
    count_next = count_q;
    if (pop) begin
      for (int i = 0; i < NUM_LANES - 1; i++) begin
        queue_next[i] = queue_q[i+1];
      end
      count_next = count_q - COUNT_BITS'(1);
    end
    for (int l = 0; l < NUM_LANES; l++) begin
      if (push[l]) begin
        queue_next[count_next] = LANE_BITS'(l);
        count_next = count_next + COUNT_BITS'(1);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_q       <= '0;
      count_q       <= '0;
      queued_q      <= '0;
      served_q      <= '0;
      grant_valid_q <= 1'b0;
      grant_lane_q  <= '0;
      blank_q       <= 2'd0;
    end else begin
      queue_q <= queue_next;
      count_q <= count_next;

      for (int l = 0; l < NUM_LANES; l++) begin
        if (push[l]) begin
          queued_q[l] <= 1'b1;
        end else if (pop && 32'(queue_q[0]) == l) begin
          queued_q[l] <= 1'b0;
        end

        if (last_tap && 32'(grant_lane_q) == l) begin
          served_q[l] <= 1'b1;
        end else if (!handoff_req[l]) begin
          served_q[l] <= 1'b0;
        end
      end

      if (pop) begin
        grant_valid_q <= 1'b1;
        grant_lane_q  <= queue_q[0];
      end else if (last_tap) begin
        grant_valid_q <= 1'b0;
      end

      if (last_tap) begin
        blank_q <= 2'd3;
      end else if (blank_q != 2'd0) begin
        blank_q <= blank_q - 2'd1;
      end
    end
  end

  always_comb begin
    for (int l = 0; l < NUM_LANES; l++) begin
      handoff_grant[l] = grant_valid_q & (32'(grant_lane_q) == l);
    end
  end

  // Tap register towards the post-processor
  logic tap_load;
  logic tap_clk;

  assign tap_load = grant_valid_q & tap_valid[grant_lane_q];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= tap_load;
    end
  end

  // The tap is read only with in_valid, so it loads only with it. It keeps
  // that condition, so the gate saves clock power only.
  peq_clock_gate u_tap_gate (
    .clk       (clk),
    .enable    (tap_load),
    .scan_en   (scan_en),
    .gated_clk (tap_clk)
  );

  always_ff @(posedge tap_clk) begin
    if (tap_load) begin
      in_index <= tap_index[grant_lane_q];
      in_data  <= tap_data[grant_lane_q];
      in_tag   <= tap_tag[grant_lane_q];
    end
  end

  // --------------------------------------------------------------------------
  // Maintenance sequence
  // --------------------------------------------------------------------------

  typedef enum logic [2:0] {
    MAINT_IDLE,
    MAINT_DRAIN,
    MAINT_QUIET,
    MAINT_BIST,
    MAINT_INIT_START,
    MAINT_INIT_RUN,
    MAINT_RELEASE
  } maint_state_t;

  maint_state_t maint_state_q;
  logic         init_pending_q;
  logic         bist_pending_q;
  logic         reset_init_q;
  logic         init_seen_q;
  logic [2:0]   drain_count_q;
  logic [1:0]   quiet_count_q;
  logic         drained;
  logic         bist_accept;

  // A BIST request while a BIST sequence runs is ignored
  assign bist_accept = bist_request & ~control_bist;

  // Lane, capture and post-processor flags lag the data by a cycle or two,
  // so the drain must hold for eight cycles in a row.
  assign drained = capture_stopped
                 & (&lane_idle)
                 & post_idle
                 & ~grant_valid_q
                 & (count_q == '0)
                 & ~in_valid
                 & ~post_store_gnt
                 & ~regs_store_gnt;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      maint_state_q    <= MAINT_IDLE;
      init_pending_q   <= 1'b1;
      bist_pending_q   <= 1'b0;
      reset_init_q     <= 1'b1;
      init_seen_q      <= 1'b0;
      drain_count_q    <= 3'd0;
      quiet_count_q    <= 2'd0;
      control_init     <= 1'b0;
      control_bist     <= 1'b0;
      status_bist_done <= 1'b0;
      stop_stream      <= 1'b1;
      maint_quiet      <= 1'b0;
      init_start       <= 1'b0;
      bist_start       <= 1'b0;
    end else begin
      init_start <= 1'b0;
      bist_start <= 1'b0;

      // Requests
      if (init_request) begin
        init_pending_q <= 1'b1;
        control_init   <= 1'b1;
      end

      if (bist_accept) begin
        bist_pending_q   <= 1'b1;
        control_bist     <= 1'b1;
        status_bist_done <= 1'b0;
      end

      if (bist_done) begin
        status_bist_done <= 1'b1;
      end

      case (maint_state_q)
        MAINT_IDLE: begin
          if (init_pending_q || bist_pending_q || init_request || bist_accept) begin
            stop_stream   <= 1'b1;
            drain_count_q <= 3'd0;
            maint_state_q <= MAINT_DRAIN;
          end else begin
            stop_stream <= 1'b0;
          end
        end

        MAINT_DRAIN: begin
          if (!drained) begin
            drain_count_q <= 3'd0;
          end else if (drain_count_q != 3'd7) begin
            drain_count_q <= drain_count_q + 3'd1;
          end else begin
            maint_quiet   <= 1'b1;
            quiet_count_q <= 2'd0;
            maint_state_q <= MAINT_QUIET;
          end
        end

        MAINT_QUIET: begin
          quiet_count_q <= quiet_count_q + 2'd1;
          if (quiet_count_q == 2'd3) begin
            if (bist_pending_q) begin
              bist_pending_q <= 1'b0;
              bist_start     <= 1'b1;
              maint_state_q  <= MAINT_BIST;
            end else begin
              maint_state_q <= MAINT_INIT_START;
            end
          end
        end

        MAINT_BIST: begin
          if (bist_done) begin
            maint_state_q <= MAINT_INIT_START;
          end
        end

        // The store's init engine writes only while maint_quiet is low.
        MAINT_INIT_START: begin
          init_pending_q <= init_request;
          init_start     <= 1'b1;
          maint_quiet    <= 1'b0;
          init_seen_q    <= 1'b0;
          maint_state_q  <= MAINT_INIT_RUN;
        end

        MAINT_INIT_RUN: begin
          if (init_busy) begin
            init_seen_q <= 1'b1;
          end else if (init_seen_q) begin
            reset_init_q <= 1'b0;
            if (bist_pending_q || bist_accept) begin
              maint_quiet   <= 1'b1;
              quiet_count_q <= 2'd0;
              maint_state_q <= MAINT_QUIET;
            end else if (init_pending_q || init_request) begin
              maint_state_q <= MAINT_INIT_START;
            end else begin
              control_init  <= 1'b0;
              control_bist  <= 1'b0;
              maint_state_q <= MAINT_RELEASE;
            end
          end
        end

        MAINT_RELEASE: begin
          stop_stream   <= 1'b0;
          maint_state_q <= MAINT_IDLE;
        end

        default: begin
          maint_state_q <= MAINT_IDLE;
        end
      endcase
    end
  end

  assign status_init_busy = control_init | reset_init_q;
  assign status_bist_busy = control_bist;

  // --------------------------------------------------------------------------
  // Store ownership
  // --------------------------------------------------------------------------

  // A merge wins over a register access that is ready in the same cycle.
  // Register accesses wait for the initialization after reset and for a
  // sequence itself, but not for a drain, which holds no owner and waits
  // for coef_ready. The drain's last cycle grants nothing, because the
  // sequence starts at that edge.
  logic regs_store_shut;

  assign regs_store_shut = reset_init_q
                         | ((maint_state_q != MAINT_IDLE) & (maint_state_q != MAINT_DRAIN))
                         | ((maint_state_q == MAINT_DRAIN) & (drain_count_q == 3'd7));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      post_store_gnt <= 1'b0;
      regs_store_gnt <= 1'b0;
    end else begin
      if (post_store_gnt) begin
        post_store_gnt <= post_store_req;
      end else if (regs_store_gnt) begin
        regs_store_gnt <= regs_store_req;
      end else if (post_store_req && !maint_quiet) begin
        post_store_gnt <= 1'b1;
      end else if (regs_store_req && !regs_store_shut) begin
        regs_store_gnt <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Idle status
  // --------------------------------------------------------------------------

  logic maint_busy;

  assign maint_busy = (maint_state_q != MAINT_IDLE) | init_pending_q | bist_pending_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_idle <= 1'b0;
    end else begin
      status_idle <= ~maint_busy
                   & capture_idle
                   & (&lane_idle)
                   & post_idle
                   & ~grant_valid_q
                   & (count_q == '0)
                   & ~in_valid;
    end
  end

endmodule
