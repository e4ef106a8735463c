module spc_mbist (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         tap_req,
  input  logic         tap_fail_inject,
  output logic         tap_ack,
  output logic [201:0] tap_stat,

  output logic         quiesce,
  output logic         quiesce_next,
  input  logic         core_idle,
  output logic         active,
  output logic         init_start,
  input  logic         init_busy,

  output logic         bist_en_tag,
  output logic         bist_en_a,
  output logic         bist_en_b,
  output logic         bist_men_tag,
  output logic         bist_men_a,
  output logic         bist_men_b,
  output logic         bist_wen,
  output logic         bist_ren,
  output logic [8:0]   bist_addr,
  output logic         bist_fill,
  output logic         bist_flip0,

  input  logic [255:0] tag_cap,
  input  logic [127:0] p_a_cap,
  input  logic [127:0] p_b_cap,
  input  logic [127:0] q_a_cap,
  input  logic [127:0] q_b_cap
);

  localparam int PORTS = 20;
  localparam logic [8:0] LAST_ADDRESS = 9'd511;
  localparam logic [8:0] QUIESCE_CYCLES = 9'd8;
  localparam logic [8:0] INJECT_ADDRESS = 9'd3;

  typedef enum logic [3:0] {
    STATE_IDLE,
    STATE_QUIESCE,
    STATE_ENTER,
    STATE_SETTLE,
    STATE_MARCH,
    STATE_LEAVE,
    STATE_EXIT,
    STATE_INIT,
    STATE_INIT_SETTLE,
    STATE_INIT_WAIT,
    STATE_ACK
  } state_t;

  state_t                 state;
  state_t                 state_next;
  logic                   request;
  logic [1:0]             sync_filled;
  logic                   armed;
  logic                   request_held;
  logic                   inject;
  logic                   start;
  logic                   refuse;
  logic                   finish;

  logic [2:0]             element;
  logic [2:0]             element_next;
  logic                   step;
  logic                   step_next;
  logic [8:0]             address_next;
  logic                   descending;
  logic                   address_end;
  logic                   address_last_op;
  logic                   en_tag_next;
  logic                   en_a_next;
  logic                   en_b_next;
  logic                   active_next;
  logic                   ack_next;
  logic                   march_next;
  logic                   read_next;
  logic                   write_next;

  logic                   read_a_issued;
  logic                   read_b_issued;
  logic                   expect_issued;
  logic [8:0]             address_issued;
  logic                   read_a_check;
  logic                   read_b_check;
  logic                   expect_check;
  logic [8:0]             address_check;
  logic                   read_a_result;
  logic                   read_b_result;
  logic                   expect_result;
  logic [8:0]             address_result;
  logic [PORTS-1:0]       all_ones;
  logic [PORTS-1:0]       all_zeros;
  logic [PORTS-1:0]       port_check;
  logic [PORTS-1:0]       port_error;

  logic                   pass;
  logic                   refused;
  logic [PORTS-1:0]       fail;
  logic [PORTS-1:0][8:0]  first_address;

  // request from tck
  spc_sync #(
    .WIDTH (1)
  ) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (tap_req),
    .q     (request)
  );

  // the synchronizer output reads 0 out of reset, so a low request counts
  // only after two clocks; otherwise a request held high across rst_n would
  // arm and start a run
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_filled <= 2'b00;
      armed <= 1'b0;
      inject <= 1'b0;
    end else begin
      sync_filled <= {sync_filled[0], 1'b1};
      if (start) begin
        armed <= 1'b0;
        inject <= tap_fail_inject;
      end else if (sync_filled[1] && !request) begin
        armed <= 1'b1;
      end
    end
  end

  // a request that fell during the test, even if raised again, gets no acknowledge
  assign request_held = request && !armed;

  // march c-: e0 up w0, e1 up r0 w1, e2 up r1 w0, e3 down r0 w1, e4 down r1 w0, e5 up r0
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign address_end = descending ? (bist_addr == 9'd0) : (bist_addr == LAST_ADDRESS);
  assign address_last_op = (element == 3'd0) || (element == 3'd5) || step;

  // sequencer
  always_comb begin
    state_next = state;
    element_next = element;
    step_next = step;
    address_next = bist_addr;
    en_tag_next = bist_en_tag;
    en_a_next = bist_en_a;
    en_b_next = bist_en_b;
    quiesce_next = quiesce;
    active_next = active;
    ack_next = tap_ack;
    start = 1'b0;
    refuse = 1'b0;
    finish = 1'b0;
    case (state)
      STATE_IDLE: begin
        if (armed && request) begin
          start = 1'b1;
          quiesce_next = 1'b1;
          address_next = 9'd0;
          state_next = STATE_QUIESCE;
        end
      end
      STATE_QUIESCE: begin
        address_next = bist_addr + 9'd1;
        if (bist_addr == QUIESCE_CYCLES - 9'd1) begin
          address_next = 9'd0;
          if (core_idle) begin
            active_next = 1'b1;
            state_next = STATE_ENTER;
          end else begin
            refuse = 1'b1;
            quiesce_next = 1'b0;
            if (request_held) begin
              ack_next = 1'b1;
              state_next = STATE_ACK;
            end else begin
              state_next = STATE_IDLE;
            end
          end
        end
      end
      STATE_ENTER: begin
        en_tag_next = 1'b1;
        en_a_next = 1'b1;
        state_next = STATE_SETTLE;
      end
      STATE_SETTLE: begin
        element_next = 3'd0;
        step_next = 1'b0;
        address_next = 9'd0;
        state_next = STATE_MARCH;
      end
      STATE_MARCH: begin
        if (!address_last_op) begin
          step_next = 1'b1;
        end else if (!address_end) begin
          step_next = 1'b0;
          address_next = descending ? bist_addr - 9'd1 : bist_addr + 9'd1;
        end else if (element == 3'd5) begin
          step_next = 1'b0;
          state_next = STATE_LEAVE;
        end else begin
          step_next = 1'b0;
          element_next = element + 3'd1;
          address_next = ((element == 3'd2) || (element == 3'd3)) ? LAST_ADDRESS : 9'd0;
        end
      end
      STATE_LEAVE: begin
        if (bist_en_a) begin
          en_a_next = 1'b0;
          en_b_next = 1'b1;
          state_next = STATE_SETTLE;
        end else begin
          en_tag_next = 1'b0;
          en_b_next = 1'b0;
          state_next = STATE_EXIT;
        end
      end
      STATE_EXIT: begin
        state_next = STATE_INIT;
      end
      STATE_INIT: begin
        state_next = STATE_INIT_SETTLE;
      end
      STATE_INIT_SETTLE: begin
        state_next = STATE_INIT_WAIT;
      end
      STATE_INIT_WAIT: begin
        if (!init_busy) begin
          finish = 1'b1;
          active_next = 1'b0;
          quiesce_next = 1'b0;
          if (request_held) begin
            ack_next = 1'b1;
            state_next = STATE_ACK;
          end else begin
            state_next = STATE_IDLE;
          end
        end
      end
      STATE_ACK: begin
        if (!request) begin
          ack_next = 1'b0;
          state_next = STATE_IDLE;
        end
      end
      default: begin
        state_next = STATE_IDLE;
      end
    endcase
  end

  // next operation, registered onto the macro pins
  assign march_next = state_next == STATE_MARCH;
  assign read_next = march_next && (element_next != 3'd0) && !step_next;
  assign write_next = march_next && (element_next != 3'd5) && ((element_next == 3'd0) || step_next);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      element <= 3'd0;
      step <= 1'b0;
      bist_addr <= 9'd0;
      bist_en_tag <= 1'b0;
      bist_en_a <= 1'b0;
      bist_en_b <= 1'b0;
      bist_men_tag <= 1'b0;
      bist_men_a <= 1'b0;
      bist_men_b <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      bist_fill <= 1'b0;
      bist_flip0 <= 1'b0;
      quiesce <= 1'b0;
      active <= 1'b0;
      init_start <= 1'b0;
      tap_ack <= 1'b0;
    end else begin
      state <= state_next;
      element <= element_next;
      step <= step_next;
      bist_addr <= address_next;
      bist_en_tag <= en_tag_next;
      bist_en_a <= en_a_next;
      bist_en_b <= en_b_next;
      // tag and p macros hold 256 words
      bist_men_tag <= march_next && en_a_next && !address_next[8];
      bist_men_a <= march_next && en_a_next;
      bist_men_b <= march_next && en_b_next;
      bist_wen <= write_next;
      bist_ren <= read_next;
      // written value, or expected value on a read
      bist_fill <= element_next[0] ^ read_next;
      bist_flip0 <= write_next && inject && (element_next == 3'd0) && (address_next == INJECT_ADDRESS);
      quiesce <= quiesce_next;
      active <= active_next;
      init_start <= state_next == STATE_INIT;
      tap_ack <= ack_next;
    end
  end

  // read data is captured one cycle after the macro edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_a_issued <= 1'b0;
      read_b_issued <= 1'b0;
      expect_issued <= 1'b0;
      address_issued <= 9'd0;
      read_a_check <= 1'b0;
      read_b_check <= 1'b0;
      expect_check <= 1'b0;
      address_check <= 9'd0;
    end else begin
      read_a_issued <= bist_ren && bist_men_a;
      read_b_issued <= bist_ren && bist_men_b;
      expect_issued <= bist_fill;
      address_issued <= bist_addr;
      read_a_check <= read_a_issued;
      read_b_check <= read_b_issued;
      expect_check <= expect_issued;
      address_check <= address_issued;
    end
  end

  // each captured word is reduced where it arrives and compared one cycle later, so the expected
  // value does not fan out to every captured bit
  // port 0..3 tag way, 4+2k p port a, 5+2k p port b, 12+2k q port a, 13+2k q port b
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_a_result <= 1'b0;
      read_b_result <= 1'b0;
      expect_result <= 1'b0;
      address_result <= 9'd0;
      all_ones <= '0;
      all_zeros <= '0;
    end else begin
      read_a_result <= read_a_check;
      read_b_result <= read_b_check;
      expect_result <= expect_check;
      address_result <= address_check;
      for (int way = 0; way < 4; way++) begin
        all_ones[way] <= &tag_cap[64*way +: 64];
        all_zeros[way] <= ~|tag_cap[64*way +: 64];
      end
      for (int index = 0; index < 4; index++) begin
        all_ones[4 + 2*index] <= &p_a_cap[32*index +: 32];
        all_zeros[4 + 2*index] <= ~|p_a_cap[32*index +: 32];
        all_ones[5 + 2*index] <= &p_b_cap[32*index +: 32];
        all_zeros[5 + 2*index] <= ~|p_b_cap[32*index +: 32];
        all_ones[12 + 2*index] <= &q_a_cap[32*index +: 32];
        all_zeros[12 + 2*index] <= ~|q_a_cap[32*index +: 32];
        all_ones[13 + 2*index] <= &q_b_cap[32*index +: 32];
        all_zeros[13 + 2*index] <= ~|q_b_cap[32*index +: 32];
      end
    end
  end

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      port_error[port] = expect_result ? ~all_ones[port] : ~all_zeros[port];
    end
    for (int way = 0; way < 4; way++) begin
      port_check[way] = read_a_result && !address_result[8];
    end
    for (int index = 0; index < 4; index++) begin
      port_check[4 + 2*index] = read_a_result && !address_result[8];
      port_check[5 + 2*index] = read_b_result && !address_result[8];
      port_check[12 + 2*index] = read_a_result;
      port_check[13 + 2*index] = read_b_result;
    end
  end

  // status, held while tap_ack is high; it is cleared in the cycle after the start, which sees no
  // result, so the start does not fan out to every status bit
  logic start_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_q <= 1'b0;
    end else begin
      start_q <= start;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass <= 1'b0;
      refused <= 1'b0;
      fail <= '0;
      first_address <= '0;
    end else if (start_q) begin
      pass <= 1'b0;
      refused <= 1'b0;
      fail <= '0;
      first_address <= '0;
    end else begin
      if (refuse) begin
        refused <= 1'b1;
      end
      if (finish) begin
        pass <= ~|fail;
      end
      for (int port = 0; port < PORTS; port++) begin
        if (port_check[port] && port_error[port] && !fail[port]) begin
          fail[port] <= 1'b1;
          first_address[port] <= address_result;
        end
      end
    end
  end

  assign tap_stat = {first_address, fail, refused, pass};

endmodule
