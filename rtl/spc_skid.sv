module spc_skid #(
  parameter int WIDTH = 8,
  parameter int HEAD_WIDTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             accept_next,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_pop
);

  // two entries addressed by pointers, so a pop moves no data. The header bits that the lock
  // check reads are kept in a head register as well, so that the check starts at a flop and not
  // behind a read-pointer multiplexer. The pop only picks one of two prepared head values.
  logic [WIDTH-1:0]      entry_q [2];
  logic                  write_ptr_q;
  logic                  read_ptr_q;
  logic [HEAD_WIDTH-1:0] head_q;
  logic [HEAD_WIDTH-1:0] head_popped;
  logic [HEAD_WIDTH-1:0] head_kept;
  logic [1:0]            count_q;
  logic [1:0]            count_next;
  logic                  ready_q;
  logic                  push;
  logic                  pop;

  assign in_ready = ready_q;
  assign push = in_valid & in_ready;
  assign pop = out_pop & out_valid;
  assign out_valid = count_q != 2'd0;
  assign out_data[WIDTH-1:HEAD_WIDTH] = entry_q[read_ptr_q][WIDTH-1:HEAD_WIDTH];
  assign out_data[HEAD_WIDTH-1:0] = head_q;

  // head after a pop: the other entry when both are full, else the beat coming in
  assign head_popped = count_q == 2'd2 ? entry_q[~read_ptr_q][HEAD_WIDTH-1:0] : in_data[HEAD_WIDTH-1:0];
  assign head_kept = count_q == 2'd0 ? in_data[HEAD_WIDTH-1:0] : head_q;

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
    end else begin
      count_q <= count_next;
      ready_q <= accept_next & (pop ? (count_popped != 2'd2) : (count_kept != 2'd2));
      if (push) begin
        write_ptr_q <= ~write_ptr_q;
      end
      if (pop) begin
        read_ptr_q <= ~read_ptr_q;
      end
    end
  end

  // the free entry is written whenever the port is ready, so in_valid drives the pointers and
  // the count only; a cycle without a transfer leaves a value in an entry that is not read
  always_ff @(posedge clk) begin
    if (in_ready) begin
      entry_q[write_ptr_q] <= in_data;
    end
  end

  always_ff @(posedge clk) begin
    head_q <= pop ? head_popped : head_kept;
  end

endmodule
