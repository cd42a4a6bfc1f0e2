// ----------------------------------------------------------------------------
// peq_mbist.sv  March C- controller for all macros
// ----------------------------------------------------------------------------

module peq_mbist #(
  parameter int NUM_LANES = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // Sequencer
  input  logic                   start,
  output logic                   done,
  output logic [NUM_LANES+11:0]  fail,

  // BIST bus to the store and the symbol buffers
  output logic                   bist_en,
  output logic                   bist_men,
  output logic                   bist_wen,
  output logic                   bist_ren,
  output logic [8:0]             bist_addr,
  output logic                   bist_data,
  output logic                   bist_cmp,
  output logic                   bist_expect,
  output logic                   bist_port_b,

  // Mismatch pulses
  input  logic [11:0]            bist_err,
  input  logic [NUM_LANES-1:0]   buf_bist_err
);

  // --------------------------------------------------------------------------
  // Phases
  // --------------------------------------------------------------------------
  typedef enum logic [3:0] {
    IDLE,
    ENTER,
    ENTER_HOLD,
    ENTER_WAIT,
    RUN,
    TAIL,
    LEAVE,
    LEAVE_HOLD,
    LEAVE_WAIT
  } phase_t;

  // Last element index and the tail that lets the compare pipelines empty
  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [3:0] TAIL_CYCLES  = 4'd10;

  phase_t     phase;
  logic [2:0] element;
  logic [8:0] address;
  logic       second_op;
  logic [3:0] tail_count;

  // --------------------------------------------------------------------------
  // Element table
  // --------------------------------------------------------------------------
  // Elements: 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0,
  // 5 up r0 (port B on the symbol buffers)
  logic element_down;
  logic element_two_ops;
  logic element_read_value;
  logic op_is_read;
  logic op_value;
  logic next_down;
  logic address_last;
  logic element_done;

  assign element_down       = (element == 3'd3) || (element == 3'd4);
  assign element_two_ops    = (element != 3'd0) && (element != LAST_ELEMENT);
  assign element_read_value = (element == 3'd2) || (element == 3'd4);
  assign op_is_read         = (element != 3'd0) && !second_op;
  assign op_value           = op_is_read ? element_read_value : (element != 3'd0) && !element_read_value;
  assign next_down          = (element == 3'd2) || (element == 3'd3);
  assign address_last       = element_down ? (address == 9'd0) : (address == 9'd511);
  assign element_done       = address_last && (second_op || !element_two_ops);

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase      <= IDLE;
      element    <= 3'd0;
      address    <= 9'd0;
      second_op  <= 1'b0;
      tail_count <= 4'd0;
    end else begin
      case (phase)
        IDLE: begin
          if (start) begin
            phase <= ENTER;
          end
        end
        ENTER: begin
          phase <= ENTER_HOLD;
        end
        ENTER_HOLD: begin
          phase <= ENTER_WAIT;
        end
        ENTER_WAIT: begin
          phase     <= RUN;
          element   <= 3'd0;
          address   <= 9'd0;
          second_op <= 1'b0;
        end
        RUN: begin
          if (element_two_ops && !second_op) begin
            second_op <= 1'b1;
          end else begin
            second_op <= 1'b0;
            if (element_done) begin
              if (element == LAST_ELEMENT) begin
                phase      <= TAIL;
                tail_count <= TAIL_CYCLES;
              end else begin
                element <= element + 3'd1;
                address <= next_down ? 9'd511 : 9'd0;
              end
            end else if (element_down) begin
              address <= address - 9'd1;
            end else begin
              address <= address + 9'd1;
            end
          end
        end
        TAIL: begin
          tail_count <= tail_count - 4'd1;
          if (tail_count == 4'd1) begin
            phase <= LEAVE;
          end
        end
        LEAVE: begin
          phase <= LEAVE_HOLD;
        end
        LEAVE_HOLD: begin
          phase <= LEAVE_WAIT;
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Bus registers
  // --------------------------------------------------------------------------
  // Every macro enable is 0 in the cycle before the BIST enable changes and
  // in the two cycles after, as the macro datasheets require.
  logic running;

  assign running = (phase == RUN);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en     <= 1'b0;
      bist_men    <= 1'b0;
      bist_wen    <= 1'b0;
      bist_ren    <= 1'b0;
      bist_addr   <= 9'd0;
      bist_data   <= 1'b0;
      bist_cmp    <= 1'b0;
      bist_expect <= 1'b0;
      bist_port_b <= 1'b0;
    end else begin
      bist_en     <= (phase == ENTER_HOLD) || (phase == ENTER_WAIT) || (phase == RUN) || (phase == TAIL);
      bist_men    <= running;
      bist_wen    <= running && !op_is_read;
      bist_ren    <= running && op_is_read;
      bist_addr   <= address;
      bist_data   <= op_value;
      bist_cmp    <= running && op_is_read;
      bist_expect <= op_value;
      bist_port_b <= running && (element == LAST_ELEMENT);
    end
  end

  // --------------------------------------------------------------------------
  // Results
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= '0;
    end else if (start && (phase == IDLE)) begin
      fail <= '0;
    end else if (phase != IDLE) begin
      fail <= fail | {buf_bist_err, bist_err};
    end
  end

  assign done = (phase == LEAVE_WAIT);

endmodule
