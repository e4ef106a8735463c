module spc_tap (
  input  logic         tck,
  input  logic         trst_n,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  output logic         mbist_req,
  output logic         mbist_fail_inject,
  input  logic         mbist_ack,
  input  logic [201:0] mbist_stat
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET = 4'hF,
    RUN_TEST_IDLE    = 4'hC,
    SELECT_DR        = 4'h7,
    CAPTURE_DR       = 4'h6,
    SHIFT_DR         = 4'h2,
    EXIT1_DR         = 4'h1,
    PAUSE_DR         = 4'h3,
    EXIT2_DR         = 4'h0,
    UPDATE_DR        = 4'h5,
    SELECT_IR        = 4'h4,
    CAPTURE_IR       = 4'hE,
    SHIFT_IR         = 4'hA,
    EXIT1_IR         = 4'h9,
    PAUSE_IR         = 4'hB,
    EXIT2_IR         = 4'h8,
    UPDATE_IR        = 4'hD
  } tap_state_t;

  localparam logic [3:0] IR_IDCODE     = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STAT = 4'b1001;
  localparam logic [31:0] IDCODE_VALUE = 32'h1005_C001;
  localparam int DR_WIDTH = 204;

  tap_state_t            state;
  tap_state_t            state_next;
  logic [3:0]            instruction;
  logic [3:0]            ir_shift;
  logic [DR_WIDTH-1:0]   dr_shift;
  logic [DR_WIDTH-1:0]   dr_shifted;
  logic [DR_WIDTH-1:0]   dr_capture;
  logic                  ack_sync;
  logic                  ack_last;
  logic [201:0]          stat_copy;
  logic                  mbist_done;
  logic                  mbist_busy;

  // controller
  always_comb begin
    state_next = state;
    case (state)
      TEST_LOGIC_RESET: state_next = tap_state_t'(tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE);
      RUN_TEST_IDLE:    state_next = tap_state_t'(tms ? SELECT_DR : RUN_TEST_IDLE);
      SELECT_DR:        state_next = tap_state_t'(tms ? SELECT_IR : CAPTURE_DR);
      CAPTURE_DR:       state_next = tap_state_t'(tms ? EXIT1_DR : SHIFT_DR);
      SHIFT_DR:         state_next = tap_state_t'(tms ? EXIT1_DR : SHIFT_DR);
      EXIT1_DR:         state_next = tap_state_t'(tms ? UPDATE_DR : PAUSE_DR);
      PAUSE_DR:         state_next = tap_state_t'(tms ? EXIT2_DR : PAUSE_DR);
      EXIT2_DR:         state_next = tap_state_t'(tms ? UPDATE_DR : SHIFT_DR);
      UPDATE_DR:        state_next = tap_state_t'(tms ? SELECT_DR : RUN_TEST_IDLE);
      SELECT_IR:        state_next = tap_state_t'(tms ? TEST_LOGIC_RESET : CAPTURE_IR);
      CAPTURE_IR:       state_next = tap_state_t'(tms ? EXIT1_IR : SHIFT_IR);
      SHIFT_IR:         state_next = tap_state_t'(tms ? EXIT1_IR : SHIFT_IR);
      EXIT1_IR:         state_next = tap_state_t'(tms ? UPDATE_IR : PAUSE_IR);
      PAUSE_IR:         state_next = tap_state_t'(tms ? EXIT2_IR : PAUSE_IR);
      EXIT2_IR:         state_next = tap_state_t'(tms ? UPDATE_IR : SHIFT_IR);
      UPDATE_IR:        state_next = tap_state_t'(tms ? SELECT_DR : RUN_TEST_IDLE);
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // instruction register
  // the new instruction takes effect on the rising edge that leaves update-ir
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= IR_IDCODE;
      instruction <= IR_IDCODE;
    end else begin
      if (state == CAPTURE_IR) begin
        ir_shift <= 4'b0001;
      end else if (state == SHIFT_IR) begin
        ir_shift <= {tdi, ir_shift[3:1]};
      end
      if (state == TEST_LOGIC_RESET) begin
        instruction <= IR_IDCODE;
      end else if (state == UPDATE_IR) begin
        instruction <= ir_shift;
      end
    end
  end

  // mbist status from core_clk
  spc_sync #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .d     (mbist_ack),
    .q     (ack_sync)
  );

  // status is held by the core while ack is high
  // done is ack_last, so it rises on the edge that loads stat_copy
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ack_last <= 1'b0;
      stat_copy <= '0;
    end else begin
      ack_last <= ack_sync;
      if (ack_sync && !ack_last) begin
        stat_copy <= mbist_stat;
      end
    end
  end

  assign mbist_done = ack_last;
  assign mbist_busy = mbist_req & ~mbist_done;

  // data registers share one shift register, tdi enters at the selected length
  always_comb begin
    dr_shifted = {tdi, dr_shift[DR_WIDTH-1:1]};
    case (instruction)
      IR_IDCODE:     dr_shifted[31] = tdi;
      IR_MBIST_CTRL: dr_shifted[3] = tdi;
      IR_MBIST_STAT: dr_shifted[DR_WIDTH-1] = tdi;
      default:       dr_shifted[0] = tdi;
    endcase
  end

  always_comb begin
    case (instruction)
      IR_IDCODE:     dr_capture = {{(DR_WIDTH-32){1'b0}}, IDCODE_VALUE};
      IR_MBIST_CTRL: dr_capture = {{(DR_WIDTH-4){1'b0}}, 2'b00, mbist_fail_inject, mbist_req};
      IR_MBIST_STAT: dr_capture = {mbist_done ? stat_copy : 202'd0, mbist_busy, mbist_done};
      default:       dr_capture = '0;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      dr_shift <= dr_capture;
    end else if (state == SHIFT_DR) begin
      dr_shift <= dr_shifted;
    end
  end

  // mbist control, held between updates
  // test-logic-reset clears it as trst_n does, also after power-up without trst_n
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      mbist_req <= 1'b0;
      mbist_fail_inject <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      mbist_req <= 1'b0;
      mbist_fail_inject <= 1'b0;
    end else if (state == UPDATE_DR && instruction == IR_MBIST_CTRL) begin
      mbist_req <= dr_shift[0];
      mbist_fail_inject <= dr_shift[1];
    end
  end

  // tdo changes on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= dr_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
