module spc_parity_slice (
  input  logic         clk,
  input  logic         macro_clk,
  input  logic         scan_en,
  input  logic [31:0]  c2_data,

  // scratch ports
  input  logic         p_read,
  input  logic [7:0]   p_read_addr,
  input  logic         q_read,
  input  logic [8:0]   q_read_addr,
  input  logic         p_write,
  input  logic [7:0]   p_write_addr,
  input  logic         q_write,
  input  logic [8:0]   q_write_addr,

  // c4 controls
  input  logic         c4_pipe_p,
  input  logic         c4_pipe_q,
  input  logic         c4_s_pipe_write,
  input  logic         c4_s_pipe_index,
  input  logic         c4_s_load,
  input  logic         s_clear,
  input  logic         s_clear_index,

  // selects one cycle ahead, registered here
  input  logic         c3_p_zero,
  input  logic         c3_q_zero,
  input  logic [1:0]   c3_pipe_word,
  input  logic [1:0]   c3_egress_kind,
  input  logic         c3_egress_zero,
  input  logic         c3_s_index,
  input  logic [1:0]   c3_egress_word,

  // egress queue
  input  logic         fifo_write,
  input  logic [2:0]   fifo_write_ptr_next,
  input  logic [2:0]   fifo_read_ptr,
  input  logic         egress_valid,
  input  logic         egress_ready,
  input  logic         head_write_now,
  input  logic         head_write_next,
  output logic [31:0]  egress_data,

  // self-test
  input  logic         bist_en_a,
  input  logic         bist_en_b,
  input  logic         bist_men_a,
  input  logic         bist_men_b,
  input  logic         bist_wen,
  input  logic         bist_ren,
  input  logic [8:0]   bist_addr,
  input  logic         bist_fill,
  input  logic         bist_flip0,
  output logic [31:0]  p_a_capture,
  output logic [31:0]  p_b_capture,
  output logic [31:0]  q_a_capture,
  output logic [31:0]  q_b_capture
);

  logic [31:0] data3_q;
  logic [31:0] data4_q;
  logic [31:0] p_a_dout;
  logic [31:0] p_b_dout;
  logic [31:0] q_a_dout;
  logic [31:0] q_b_dout;
  logic [31:0] p_din_q;
  logic [31:0] q_din_q;
  logic [31:0] p_new;
  logic [31:0] q_new;
  logic [31:0] s_q [2][4];
  logic [31:0] fifo_q [8];
  logic [31:0] head_q;
  logic [31:0] egress_word;
  logic [31:0] p_old;
  logic [31:0] q_old;
  logic [31:0] q_flush;
  logic        c4_p_zero;
  logic        c4_q_zero;
  logic [1:0]  c4_pipe_word;
  logic [1:0]  c4_egress_kind;
  logic        c4_egress_zero;
  logic        c4_s_index;
  logic [1:0]  c4_egress_word;
  logic [2:0]  fifo_write_ptr;

  // P rows hold 256 words, so they take part in the self-test below address 256 only
  spc_p_ram u_p_ram (
    .clk(macro_clk),
    .scan_en(scan_en),
    .a_men(p_read),
    .a_ren(p_read),
    .a_addr(p_read_addr),
    .a_dout(p_a_dout),
    .b_men(p_write),
    .b_wen(p_write),
    .b_addr(p_write_addr),
    .b_din(p_din_q),
    .b_dout(p_b_dout),
    .a_bist_en(bist_en_a),
    .a_bist_men(bist_men_a & ~bist_addr[8]),
    .a_bist_wen(bist_wen),
    .a_bist_ren(bist_ren),
    .a_bist_addr(bist_addr[7:0]),
    .b_bist_en(bist_en_b),
    .b_bist_men(bist_men_b & ~bist_addr[8]),
    .b_bist_wen(bist_wen),
    .b_bist_ren(bist_ren),
    .b_bist_addr(bist_addr[7:0]),
    .bist_fill(bist_fill),
    .bist_flip0(bist_flip0)
  );

  spc_q_ram u_q_ram (
    .clk(macro_clk),
    .scan_en(scan_en),
    .a_men(q_read),
    .a_ren(q_read),
    .a_addr(q_read_addr),
    .a_dout(q_a_dout),
    .b_men(q_write),
    .b_wen(q_write),
    .b_addr(q_write_addr),
    .b_din(q_din_q),
    .b_dout(q_b_dout),
    .a_bist_en(bist_en_a),
    .a_bist_men(bist_men_a),
    .a_bist_wen(bist_wen),
    .a_bist_ren(bist_ren),
    .a_bist_addr(bist_addr),
    .b_bist_en(bist_en_b),
    .b_bist_men(bist_men_b),
    .b_bist_wen(bist_wen),
    .b_bist_ren(bist_ren),
    .b_bist_addr(bist_addr),
    .bist_fill(bist_fill),
    .bist_flip0(bist_flip0)
  );

  // capture with no logic in front
  always_ff @(posedge clk) begin
    p_a_capture <= p_a_dout;
    p_b_capture <= p_b_dout;
    q_a_capture <= q_a_dout;
    q_b_capture <= q_b_dout;
  end

  always_ff @(posedge clk) begin
    data3_q <= c2_data;
    data4_q <= data3_q;
  end

  // each slice keeps its own copy of the c4 selects and of the queue's write pointer, so they do not
  // cross the die. The slice clock runs in every cycle before a c4 action or a queue write, so a
  // copy is never stale when it is used.
  always_ff @(posedge clk) begin
    c4_p_zero <= c3_p_zero;
    c4_q_zero <= c3_q_zero;
    c4_pipe_word <= c3_pipe_word;
    c4_egress_kind <= c3_egress_kind;
    c4_egress_zero <= c3_egress_zero;
    c4_s_index <= c3_s_index;
    c4_egress_word <= c3_egress_word;
    fifo_write_ptr <= fifo_write_ptr_next;
  end

  // read-modify-write: a fresh word reads as zero
  assign p_old = c4_p_zero ? 32'd0 : p_a_capture;
  assign q_old = c4_q_zero ? 32'd0 : q_a_capture;
  assign p_new = data4_q ^ p_old;
  assign q_new = data4_q ^ q_old;

  always_ff @(posedge clk) begin
    if (c4_pipe_p) begin
      p_din_q <= p_new;
    end
    if (c4_pipe_q) begin
      q_din_q <= q_new;
    end
  end

  // adjuster registers
  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      for (int w = 0; w < 4; w++) begin
        if (s_clear & (s_clear_index == 1'(i))) begin
          s_q[i][w] <= 32'd0;
        end
        if (c4_s_pipe_write & (c4_s_pipe_index == 1'(i)) & (c4_pipe_word == 2'(w))) begin
          s_q[i][w] <= q_new;
        end
        if (c4_s_load & (c4_s_index == 1'(i)) & (c4_egress_word == 2'(w))) begin
          s_q[i][w] <= c4_egress_zero ? 32'd0 : q_a_capture;
        end
      end
    end
  end

  // Q row i = D_i xor S
  assign q_flush = (c4_egress_zero ? 32'd0 : q_a_capture) ^ s_q[c4_s_index][c4_egress_word];

  always_comb begin
    case (c4_egress_kind)
      2'd0: egress_word = p_new;
      2'd1: egress_word = c4_egress_zero ? 32'd0 : p_a_capture;
      default: egress_word = q_flush;
    endcase
  end

  always_ff @(posedge clk) begin
    if (fifo_write) begin
      fifo_q[fifo_write_ptr] <= egress_word;
    end
  end

  // the queue head is kept in a register of its own, so the port sees no read multiplexer; the
  // take is formed here from the port, and only picks between two prepared values
  logic        head_take;
  logic [31:0] head_after_take;
  logic [31:0] head_kept;

  assign head_take = egress_valid & egress_ready;
  assign head_after_take = head_write_next ? egress_word : fifo_q[fifo_read_ptr + 3'd1];
  assign head_kept = head_write_now ? egress_word : head_q;

  always_ff @(posedge clk) begin
    head_q <= head_take ? head_after_take : head_kept;
  end

  assign egress_data = head_q;

endmodule
