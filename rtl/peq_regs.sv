// ----------------------------------------------------------------------------
// peq_regs.sv  Register port, crossings and core register file
// ----------------------------------------------------------------------------

module peq_regs #(
  parameter int NUM_LANES = 2
) (
  // Register clock side
  input  logic                    reg_clk,
  input  logic                    reg_rst_n,
  input  logic                    reg_req,
  input  logic                    reg_write,
  input  logic [11:0]             reg_addr,
  input  logic [31:0]             reg_wdata,
  output logic                    reg_ack,
  output logic [31:0]             reg_rdata,

  // Core clock side
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // Configuration
  output logic [4:0]              main_tap,
  output logic [3:0]              mu_shift,
  output logic [8:0]              ref_level,

  // Maintenance requests and status
  output logic                    init_request,
  output logic                    bist_request,
  input  logic                    control_init,
  input  logic                    control_bist,
  input  logic                    status_idle,
  input  logic                    status_init_busy,
  input  logic                    status_bist_busy,
  input  logic                    status_bist_done,
  input  logic [11+NUM_LANES:0]   bist_fail,

  // Event counters
  input  logic                    burst_kept,
  input  logic                    set_sent,
  input  logic                    drop_tag,
  input  logic                    drop_busy,
  input  logic                    drop_cut,
  input  logic [11:0]             drop_tag_value,
  input  logic [2:0]              drop_chan,

  // Indirect store access
  output logic                    regs_store_req,
  input  logic                    regs_store_gnt,
  output logic                    rs_read,
  output logic                    rs_write,
  output logic [8:0]              rs_modem,
  output logic [4:0]              rs_tap,
  output logic [31:0]             rs_wdata,
  input  logic [31:0]             rs_rdata,
  input  logic                    rs_done
);

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [11:0] ADDR_ID         = 12'h000;
  localparam logic [11:0] ADDR_CONFIG     = 12'h001;
  localparam logic [11:0] ADDR_CONTROL    = 12'h002;
  localparam logic [11:0] ADDR_STATUS     = 12'h003;
  localparam logic [11:0] ADDR_BIST_FAIL  = 12'h004;
  localparam logic [11:0] ADDR_BURSTS     = 12'h005;
  localparam logic [11:0] ADDR_SETS       = 12'h006;
  localparam logic [11:0] ADDR_DROPS_TAG  = 12'h007;
  localparam logic [11:0] ADDR_DROPS_BUSY = 12'h008;
  localparam logic [11:0] ADDR_DROP_LAST  = 12'h009;
  localparam logic [11:0] ADDR_DROPS_CUT  = 12'h00A;
  localparam logic [11:0] ADDR_STORE_SEL  = 12'h010;
  localparam logic [11:0] ADDR_STORE_DATA = 12'h011;

  localparam logic [31:0] ID_VALUE        = {24'h504551, 4'd3, 4'(NUM_LANES)};

  // --------------------------------------------------------------------------
  // Register clock domain
  // --------------------------------------------------------------------------

  logic        req_pin_q;
  logic        write_pin_q;
  logic [11:0] addr_pin_q;
  logic [31:0] wdata_pin_q;
  logic        req_history_q [2];
  logic        first_cycle_q;
  logic        low_seen_q;
  logic [1:0]  port_settle_q;
  logic        port_settled;
  logic        pending_q;
  logic        issued_q;
  logic        req_toggle_q;
  logic        port_ready_q;
  logic        hold_write_q;
  logic [11:0] hold_addr_q;
  logic [31:0] hold_wdata_q;
  logic        core_ready_sync;
  logic        done_toggle_sync;
  logic        start;
  logic        low_now;

  // Core-side flops read by the port
  logic        core_ready_q;
  logic        done_toggle_q;
  logic [31:0] read_hold_q;

  // Pin registers
  always_ff @(posedge reg_clk) begin
    req_pin_q   <= reg_req;
    write_pin_q <= reg_write;
    addr_pin_q  <= reg_addr;
    wdata_pin_q <= reg_wdata;
  end

  // Request history for the first cycle after reset
  always_ff @(posedge reg_clk) begin
    req_history_q[0] <= req_pin_q;
    req_history_q[1] <= req_history_q[0];
  end

  // Request raised in the first cycles after reset
  // The reset synchronizer releases the port two or three edges after the
  // pin, so a request raised just after the release is already high in the
  // pin register. The history decides whether it was low after the release.
  assign low_now = ~req_pin_q | (first_cycle_q & (~req_history_q[0] | ~req_history_q[1]));

  assign start = req_pin_q & low_seen_q & ~pending_q & ~reg_ack;

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      first_cycle_q <= 1'b1;
      low_seen_q    <= 1'b0;
    end else begin
      first_cycle_q <= 1'b0;
      if (start) begin
        low_seen_q <= 1'b0;
      end else if (low_now) begin
        low_seen_q <= 1'b1;
      end
    end
  end

  // Held command
  always_ff @(posedge reg_clk) begin
    if (start) begin
      hold_write_q <= write_pin_q;
      hold_addr_q  <= addr_pin_q;
      hold_wdata_q <= wdata_pin_q;
    end
  end

  // Crossings from the core
  peq_sync #(.WIDTH(1), .STAGES(2)) u_core_ready_sync (
    .clk      (reg_clk),
    .rst_n    (reg_rst_n),
    .async_in (core_ready_q),
    .sync_out (core_ready_sync)
  );

  // One stage more than the ready flag, so that a done toggle cleared by a
  // core reset never arrives before the ready flag falls.
  peq_sync #(.WIDTH(1), .STAGES(3)) u_done_sync (
    .clk      (reg_clk),
    .rst_n    (reg_rst_n),
    .async_in (done_toggle_q),
    .sync_out (done_toggle_sync)
  );

  // Settling of the synchronizers after reset
  assign port_settled = &port_settle_q;

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      port_settle_q <= 2'd0;
    end else if (!port_settled) begin
      port_settle_q <= port_settle_q + 2'd1;
    end
  end

  // Request handshake
  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      pending_q    <= 1'b0;
      issued_q     <= 1'b0;
      req_toggle_q <= 1'b0;
      port_ready_q <= 1'b0;
      reg_ack      <= 1'b0;
      reg_rdata    <= 32'd0;
    end else begin
      if (start) begin
        pending_q <= 1'b1;
      end

      if (reg_ack && !req_pin_q) begin
        reg_ack   <= 1'b0;
        reg_rdata <= 32'd0;
      end

      if (!core_ready_sync) begin
        req_toggle_q <= 1'b0;
        issued_q     <= 1'b0;
        port_ready_q <= 1'b0;
      end else if (!port_ready_q) begin
        if (port_settled && req_toggle_q == done_toggle_sync) begin
          port_ready_q <= 1'b1;
        end
      end else if (issued_q) begin
        if (done_toggle_sync == req_toggle_q) begin
          issued_q  <= 1'b0;
          pending_q <= 1'b0;
          reg_ack   <= 1'b1;
          reg_rdata <= read_hold_q;
        end
      end else if (pending_q) begin
        req_toggle_q <= ~req_toggle_q;
        issued_q     <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Core clock domain: crossing
  // --------------------------------------------------------------------------

  logic        port_ready_sync;
  logic        req_toggle_sync;
  logic [1:0]  core_settle_q;
  logic        core_settled;
  peq_sync #(.WIDTH(1), .STAGES(2)) u_port_ready_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (port_ready_q),
    .sync_out (port_ready_sync)
  );

  // One stage more than the ready flag, as for the done toggle
  peq_sync #(.WIDTH(1), .STAGES(3)) u_req_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (req_toggle_q),
    .sync_out (req_toggle_sync)
  );

  assign core_settled = &core_settle_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_settle_q <= 2'd0;
    end else if (!core_settled) begin
      core_settle_q <= core_settle_q + 2'd1;
    end
  end

  // The core becomes ready only once the port has dropped its own flag and
  // its toggle, so that the port has seen the core leave.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_ready_q <= 1'b0;
    end else if (core_settled && !port_ready_sync && !req_toggle_sync) begin
      core_ready_q <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Core clock domain: access sequencing
  // --------------------------------------------------------------------------

  typedef enum logic [2:0] {
    ACCESS_IDLE,
    ACCESS_DECODE,
    ACCESS_STORE_WAIT,
    ACCESS_STORE_BUSY,
    ACCESS_DONE
  } access_state_t;

  access_state_t access_state_q;
  logic          cmd_write_q;
  logic [11:0]   cmd_addr_q;
  logic [31:0]   cmd_wdata_q;
  logic          cut_q;
  logic          access_start;
  logic          write_strobe;
  logic [31:0]   read_value;

  assign access_start = core_ready_q
                      & port_ready_sync
                      & (req_toggle_sync != done_toggle_q)
                      & (access_state_q == ACCESS_IDLE);

  // Command copy, stable in the port while the request is open
  logic command_clk;

  peq_clock_gate u_command_gate (
    .clk       (clk),
    .enable    (access_start),
    .scan_en   (scan_en),
    .gated_clk (command_clk)
  );

  always_ff @(posedge command_clk) begin
    if (access_start) begin
      cmd_write_q <= hold_write_q;
      cmd_addr_q  <= hold_addr_q;
      cmd_wdata_q <= hold_wdata_q;
    end
  end

  assign write_strobe = (access_state_q == ACCESS_DECODE) & cmd_write_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_state_q <= ACCESS_IDLE;
      done_toggle_q  <= 1'b0;
      cut_q          <= 1'b0;
      regs_store_req <= 1'b0;
      rs_read        <= 1'b0;
      rs_write       <= 1'b0;
    end else begin
      rs_read  <= 1'b0;
      rs_write <= 1'b0;

      if (!port_ready_sync) begin
        done_toggle_q <= 1'b0;
        cut_q         <= 1'b1;
      end

      case (access_state_q)
        ACCESS_IDLE: begin
          if (access_start) begin
            cut_q          <= 1'b0;
            access_state_q <= ACCESS_DECODE;
          end
        end

        ACCESS_DECODE: begin
          if (cmd_addr_q == ADDR_STORE_DATA) begin
            regs_store_req <= 1'b1;
            access_state_q <= ACCESS_STORE_WAIT;
          end else begin
            access_state_q <= ACCESS_DONE;
          end
        end

        ACCESS_STORE_WAIT: begin
          if (regs_store_gnt) begin
            rs_read        <= ~cmd_write_q;
            rs_write       <= cmd_write_q;
            access_state_q <= ACCESS_STORE_BUSY;
          end
        end

        ACCESS_STORE_BUSY: begin
          if (rs_done) begin
            regs_store_req <= 1'b0;
            access_state_q <= ACCESS_DONE;
          end
        end

        ACCESS_DONE: begin
          if (port_ready_sync && !cut_q) begin
            done_toggle_q <= ~done_toggle_q;
          end
          access_state_q <= ACCESS_IDLE;
        end

        default: begin
          access_state_q <= ACCESS_IDLE;
        end
      endcase
    end
  end

  // Read data, stable in the core until the next access starts
  logic read_load;
  logic read_clk;

  assign read_load = (access_state_q == ACCESS_DECODE)
                   | ((access_state_q == ACCESS_STORE_BUSY) & rs_done);

  peq_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_load),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (access_state_q == ACCESS_DECODE) begin
      read_hold_q <= cmd_write_q ? 32'd0 : read_value;
    end else if (access_state_q == ACCESS_STORE_BUSY && rs_done) begin
      read_hold_q <= cmd_write_q ? 32'd0 : rs_rdata;
    end
  end

  // --------------------------------------------------------------------------
  // Configuration registers
  // --------------------------------------------------------------------------

  logic config_write;
  logic store_sel_write;
  logic config_enable;
  logic store_sel_enable;
  logic config_clk;
  logic store_sel_clk;
  logic [4:0] main_tap_value;

  assign config_write    = write_strobe & (cmd_addr_q == ADDR_CONFIG);
  assign store_sel_write = write_strobe & (cmd_addr_q == ADDR_STORE_SEL);

  // Open the gates during reset too, so that a reset held from power-up
  // reaches these registers in simulation as well.
  assign config_enable    = config_write | ~rst_n;
  assign store_sel_enable = store_sel_write | ~rst_n;

  peq_clock_gate u_config_gate (
    .clk       (clk),
    .enable    (config_enable),
    .scan_en   (scan_en),
    .gated_clk (config_clk)
  );

  peq_clock_gate u_store_sel_gate (
    .clk       (clk),
    .enable    (store_sel_enable),
    .scan_en   (scan_en),
    .gated_clk (store_sel_clk)
  );

  // Main tap above 23 is stored as 23
  assign main_tap_value = (cmd_wdata_q[4:0] > 5'd23) ? 5'd23 : cmd_wdata_q[4:0];

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      main_tap  <= 5'd7;
      mu_shift  <= 4'd5;
      ref_level <= 9'h100;
    end else begin
      main_tap  <= main_tap_value;
      mu_shift  <= cmd_wdata_q[11:8];
      ref_level <= cmd_wdata_q[24:16];
    end
  end

  always_ff @(posedge store_sel_clk or negedge rst_n) begin
    if (!rst_n) begin
      rs_modem <= 9'd0;
      rs_tap   <= 5'd0;
    end else begin
      rs_modem <= cmd_wdata_q[8:0];
      rs_tap   <= cmd_wdata_q[20:16];
    end
  end

  assign rs_wdata = cmd_wdata_q;

  // --------------------------------------------------------------------------
  // Maintenance requests
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_request <= 1'b0;
      bist_request <= 1'b0;
    end else begin
      init_request <= write_strobe & (cmd_addr_q == ADDR_CONTROL) & cmd_wdata_q[0];
      bist_request <= write_strobe & (cmd_addr_q == ADDR_CONTROL) & cmd_wdata_q[1];
    end
  end

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------

  logic [15:0] bursts_q;
  logic [15:0] sets_q;
  logic [15:0] drops_tag_q;
  logic [15:0] drops_busy_q;
  logic [15:0] drops_cut_q;
  logic [11:0] drop_last_tag_q;
  logic [2:0]  drop_last_chan_q;
  logic        drop_last_busy_q;
  logic        drop_last_cut_q;
  logic        drop_last_valid_q;
  logic        count_enable;
  logic        count_clk;

  // Counters change only on an event. The gate is open during reset too, as
  // the configuration gates are.
  assign count_enable = burst_kept | set_sent | drop_tag | drop_busy | drop_cut | ~rst_n;

  peq_clock_gate u_count_gate (
    .clk       (clk),
    .enable    (count_enable),
    .scan_en   (scan_en),
    .gated_clk (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      bursts_q          <= 16'd0;
      sets_q            <= 16'd0;
      drops_tag_q       <= 16'd0;
      drops_busy_q      <= 16'd0;
      drops_cut_q       <= 16'd0;
      drop_last_tag_q   <= 12'd0;
      drop_last_chan_q  <= 3'd0;
      drop_last_busy_q  <= 1'b0;
      drop_last_cut_q   <= 1'b0;
      drop_last_valid_q <= 1'b0;
    end else begin
      if (burst_kept) begin
        bursts_q <= bursts_q + 16'd1;
      end

      if (set_sent) begin
        sets_q <= sets_q + 16'd1;
      end

      // Drop counters stop at 0xFFFF
      if (drop_tag && drops_tag_q != 16'hFFFF) begin
        drops_tag_q <= drops_tag_q + 16'd1;
      end

      if (drop_busy && drops_busy_q != 16'hFFFF) begin
        drops_busy_q <= drops_busy_q + 16'd1;
      end

      if (drop_cut && drops_cut_q != 16'hFFFF) begin
        drops_cut_q <= drops_cut_q + 16'd1;
      end

      // Reason in bits 17:16: 0 tag, 1 busy, 2 cut
      if (drop_tag || drop_busy || drop_cut) begin
        drop_last_tag_q   <= drop_tag_value;
        drop_last_chan_q  <= drop_chan;
        drop_last_busy_q  <= drop_busy;
        drop_last_cut_q   <= drop_cut;
        drop_last_valid_q <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read multiplexer
  // --------------------------------------------------------------------------

  logic [31:0] bist_fail_word;
  logic        bist_pass;

  assign bist_fail_word = 32'(bist_fail);
  assign bist_pass      = status_bist_done & ~(|bist_fail);

  always_comb begin
    read_value = 32'd0;
    case (cmd_addr_q)
      ADDR_ID:         read_value = ID_VALUE;
      ADDR_CONFIG:     read_value = {7'd0, ref_level, 4'd0, mu_shift, 3'd0, main_tap};
      ADDR_CONTROL:    read_value = {30'd0, control_bist, control_init};
      ADDR_STATUS:     read_value = {27'd0, bist_pass, status_bist_done, status_bist_busy,
                                     status_init_busy, status_idle};
      ADDR_BIST_FAIL:  read_value = bist_fail_word;
      ADDR_BURSTS:     read_value = {16'd0, bursts_q};
      ADDR_SETS:       read_value = {16'd0, sets_q};
      ADDR_DROPS_TAG:  read_value = {16'd0, drops_tag_q};
      ADDR_DROPS_BUSY: read_value = {16'd0, drops_busy_q};
      ADDR_DROP_LAST:  read_value = {drop_last_valid_q, 13'd0, drop_last_cut_q, drop_last_busy_q, 1'b0,
                                     drop_last_chan_q, drop_last_tag_q};
      ADDR_DROPS_CUT:  read_value = {16'd0, drops_cut_q};
      ADDR_STORE_SEL:  read_value = {11'd0, rs_tap, 7'd0, rs_modem};
      default:         read_value = 32'd0;
    endcase
  end

endmodule
