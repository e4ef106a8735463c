module spc_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             accept_en,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_pop
);

  // two entries addressed by pointers, so a pop moves no data: the grant that pops
  // the head fans out to the pointers and the count only
  logic [WIDTH-1:0] entry_q [2];
  logic             write_ptr_q;
  logic             read_ptr_q;
  logic [1:0]       count_q;
  logic [1:0]       count_next;
  logic             ready_q;
  logic             push;
  logic             pop;

  assign in_ready = ready_q & accept_en;
  assign push = in_valid & in_ready;
  assign pop = out_pop & out_valid;
  assign out_valid = count_q != 2'd0;
  assign out_data = entry_q[read_ptr_q];

  always_comb begin
    count_next = count_q;
    if (push & ~pop) begin
      count_next = count_q + 2'd1;
    end
    if (pop & ~push) begin
      count_next = count_q - 2'd1;
    end
  end

  // ready comes from a register, so it is low for one cycle after the second entry fills
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q <= 2'd0;
      ready_q <= 1'b0;
      write_ptr_q <= 1'b0;
      read_ptr_q <= 1'b0;
    end else begin
      count_q <= count_next;
      ready_q <= count_next != 2'd2;
      if (push) begin
        write_ptr_q <= ~write_ptr_q;
      end
      if (pop) begin
        read_ptr_q <= ~read_ptr_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry_q[write_ptr_q] <= in_data;
    end
  end

endmodule
