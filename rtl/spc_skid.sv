module spc_skid #(
  parameter int WIDTH = 8,
  parameter int HEAD_WIDTH = 4,
  parameter int FLAG_WIDTH = 2,
  // key field of the entries (the stripe) and the keys it is compared with (the lock entries)
  parameter int KEY_LSB = 0,
  parameter int KEY_WIDTH = 4,
  parameter int SET_WIDTH = 2,
  parameter int N_KEYS = 2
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
  // the value of each key after this clock edge, and the head entry's comparison with each key
  input  logic [KEY_WIDTH-1:0] in_key,
  input  logic [N_KEYS*KEY_WIDTH-1:0] keys_next,
  output logic [N_KEYS-1:0] key_match,
  output logic [N_KEYS-1:0] set_match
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

  // key comparisons of both entries, registered: each cycle compares the next key field of each
  // entry with the next value of each key, so that the registers hold the comparison of the
  // stored values. The entry written in a cycle is compared by in_key, which the port takes
  // straight from its pins: it equals the key field of in_data for the first beat of a burst,
  // the only beat whose comparison is read, and the comparison of a later beat holds the pin
  // value for one cycle only. The head entry's comparison is then selected by a pointer of its own, and
  // the header check starts at registers rather than behind the header multiplexer and the
  // comparators.
  logic [KEY_WIDTH-1:0] entry_key_next [2];
  logic [N_KEYS-1:0]    key_match_q [2];
  logic [N_KEYS-1:0]    set_match_q [2];
  logic                 match_ptr_q;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      entry_key_next[s] = (in_ready & (write_ptr_q == 1'(s))) ? in_key : entry_q[s][KEY_LSB +: KEY_WIDTH];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      match_ptr_q <= 1'b0;
      for (int s = 0; s < 2; s++) begin
        key_match_q[s] <= '0;
        set_match_q[s] <= '0;
      end
    end else begin
      if (pop) begin
        match_ptr_q <= ~match_ptr_q;
      end
      for (int s = 0; s < 2; s++) begin
        for (int k = 0; k < N_KEYS; k++) begin
          key_match_q[s][k] <= entry_key_next[s] == keys_next[KEY_WIDTH*k +: KEY_WIDTH];
          set_match_q[s][k] <= entry_key_next[s][SET_WIDTH-1:0] == keys_next[KEY_WIDTH*k +: SET_WIDTH];
        end
      end
    end
  end

  assign key_match = key_match_q[match_ptr_q];
  assign set_match = set_match_q[match_ptr_q];

  // the free entry is written whenever the port is ready, so in_valid drives the pointers and
  // the count only; a cycle without a transfer leaves a value in an entry that is not read
  always_ff @(posedge clk) begin
    if (in_ready) begin
      entry_q[write_ptr_q] <= in_data;
    end
  end

endmodule
