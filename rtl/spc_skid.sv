module spc_skid #(
  parameter int WIDTH = 8,
  parameter int HEAD_WIDTH = 4,
  parameter int FLAG_WIDTH = 2,
  // key field of the entries (the stripe), compared with the lock entries' stripes
  parameter int KEY_LSB = 0,
  parameter int KEY_WIDTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             accept_next,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_pop,
  output logic [1:0]           entry_write,
  output logic [KEY_WIDTH-1:0] entry_key0,
  output logic [KEY_WIDTH-1:0] entry_key1,
  output logic                 head_sel
);

  // two entries addressed by pointers, so a pop moves no data: the grant that pops
  // the head fans out to the pointers and the count only. The low HEAD_WIDTH bits, which the
  // header check reads, have read pointers of their own, kept inverted, one copy for each
  // eight bits, and the lowest FLAG_WIDTH bits a third one, so that each pointer drives few
  // multiplexers. With one copy for the header, its fanout tree took 1.5 ns of the lock check
  // path after the clock tree (commit 47a7c44, skid head pointer to u_beat_arb/prio_host).
  localparam int HEAD_BITS = HEAD_WIDTH - FLAG_WIDTH;
  localparam int HEAD_COPIES = (HEAD_BITS + 7) / 8;

  logic [WIDTH-1:0]       entry_q [2];
  logic                   write_ptr_q;
  logic                   read_ptr_q;
  logic [HEAD_COPIES-1:0] head_ptr_n_q;
  logic                   flag_ptr_q;
  logic [1:0]       count_q;
  logic [1:0]       count_next;
  logic             ready_q;
  logic             push;
  logic             pop;

  assign in_ready = ready_q;
  assign push = in_valid & in_ready;
  assign pop = out_pop & out_valid;
  assign out_valid = count_q != 2'd0;
  assign out_data[WIDTH-1:HEAD_WIDTH] = entry_q[read_ptr_q][WIDTH-1:HEAD_WIDTH];
  for (genvar b = FLAG_WIDTH; b < HEAD_WIDTH; b++) begin : g_head
    assign out_data[b] = entry_q[~head_ptr_n_q[(b - FLAG_WIDTH) / 8]][b];
  end
  assign out_data[FLAG_WIDTH-1:0] = entry_q[flag_ptr_q][FLAG_WIDTH-1:0];

  // the pop comes last in the cycle, so it only picks between two prepared counts
  logic [1:0] count_kept;
  logic [1:0] count_popped;

  assign count_kept = count_q + 2'(push);
  assign count_popped = count_q + 2'(push) - 2'd1;
  assign count_next = pop ? count_popped : count_kept;

  // ready comes from a register, so it is low for one cycle after the second entry fills; it
  // takes the next state of the accept enable, so that it equals a ready formed in the cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q <= 2'd0;
      ready_q <= 1'b0;
      write_ptr_q <= 1'b0;
      read_ptr_q <= 1'b0;
      head_ptr_n_q <= '1;
      flag_ptr_q <= 1'b0;
    end else begin
      count_q <= count_next;
      ready_q <= accept_next & (pop ? (count_popped != 2'd2) : (count_kept != 2'd2));
      if (push) begin
        write_ptr_q <= ~write_ptr_q;
      end
      if (pop) begin
        read_ptr_q <= ~read_ptr_q;
        head_ptr_n_q <= ~head_ptr_n_q;
        flag_ptr_q <= ~flag_ptr_q;
      end
    end
  end

  // key interface for the registered comparisons of the lock table (spc_key_match): the entry
  // written at this clock edge, the stored key fields, and a pointer of its own that selects
  // the head entry's comparison
  logic match_ptr_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      match_ptr_q <= 1'b0;
    end else if (pop) begin
      match_ptr_q <= ~match_ptr_q;
    end
  end

  assign entry_write = {in_ready & write_ptr_q, in_ready & ~write_ptr_q};
  assign entry_key0 = entry_q[0][KEY_LSB +: KEY_WIDTH];
  assign entry_key1 = entry_q[1][KEY_LSB +: KEY_WIDTH];
  assign head_sel = match_ptr_q;

  // the free entry is written whenever the port is ready, so in_valid drives the pointers and
  // the count only; a cycle without a transfer leaves a value in an entry that is not read
  always_ff @(posedge clk) begin
    if (in_ready) begin
      entry_q[write_ptr_q] <= in_data;
    end
  end

endmodule
