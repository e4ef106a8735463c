module spc_flush
  import spc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         new_event,
  input  logic [3:0]   new_slot,

  // burst starts from the assembler
  input  logic         start_valid,
  input  logic [3:0]   start_slot,
  input  logic         start_q,
  input  logic [1:0]   start_row,
  output logic         start_end,

  input  logic [SLOTS-1:0]    slot_flush,
  input  logic [4*SLOTS-1:0]  slot_rows,
  input  logic [4*SLOTS-1:0]  slot_qrows,
  input  logic [32*SLOTS-1:0] slot_stripe,

  // words entering the egress queue, c4
  input  logic         c4_egress,
  input  logic [1:0]   c4_egress_kind,
  input  logic [3:0]   c4_egress_slot,
  input  logic [1:0]   c4_egress_row,
  input  logic [1:0]   c4_egress_word,
  input  logic         c4_egress_end,
  input  logic [1:0]   egress_inflight,
  output logic         fifo_room,
  output logic         fifo_write,
  output logic [2:0]   fifo_write_ptr,
  output logic [2:0]   fifo_read_ptr,
  output logic         fifo_empty,

  output logic         eg_valid,
  input  logic         eg_ready,
  output logic [31:0]  eg_stripe,
  output logic [2:0]   eg_drive,
  output logic [1:0]   eg_row,
  output logic         eg_last,
  output logic         eg_end,

  output logic         done_valid,
  output logic [3:0]   done_slot,
  output logic [4*SLOTS-1:0] sent_p,
  output logic [4*SLOTS-1:0] sent_q,
  output logic [8*SLOTS-1:0] sent_map,
  output logic [31:0]  beats_out,
  output logic [31:0]  updates_done
);

  localparam int DEPTH = 8;

  logic [31:0] stripe_q [DEPTH];
  logic        q_row_q [DEPTH];
  logic [1:0]  row_q [DEPTH];
  logic        last_q [DEPTH];
  logic        end_q [DEPTH];
  logic [3:0]  slot_q [DEPTH];
  logic [3:0]  count_q;
  logic [2:0]  write_ptr_q;
  logic [2:0]  read_ptr_q;
  logic        take;
  logic [3:0]  remaining_p;
  logic [3:0]  remaining_q;

  assign take = eg_valid & eg_ready;
  assign fifo_write = c4_egress;
  assign fifo_write_ptr = write_ptr_q;
  assign fifo_read_ptr = read_ptr_q;
  assign fifo_empty = count_q == 4'd0;
  assign fifo_room = (4'(DEPTH) - count_q - {2'b00, egress_inflight}) >= 4'd4;

  // the update's last burst is the one that leaves no row unsent
  always_comb begin
    remaining_p = slot_rows[4*start_slot +: 4] & ~sent_p[4*start_slot +: 4];
    remaining_q = slot_qrows[4*start_slot +: 4] & ~sent_q[4*start_slot +: 4];
    if (start_q) begin
      remaining_q[start_row] = 1'b0;
    end else begin
      remaining_p[start_row] = 1'b0;
    end
    start_end = slot_flush[start_slot] & (remaining_p == 4'd0) & (remaining_q == 4'd0);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sent_p <= '0;
      sent_q <= '0;
    end else begin
      if (new_event) begin
        sent_p[4*new_slot +: 4] <= 4'd0;
        sent_q[4*new_slot +: 4] <= 4'd0;
      end
      if (start_valid & start_q) begin
        sent_q[4*start_slot + 32'(start_row)] <= 1'b1;
      end
      if (start_valid & ~start_q) begin
        sent_p[4*start_slot + 32'(start_row)] <= 1'b1;
      end
    end
  end

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      sent_map[8*s +: 8] = {sent_q[4*s +: 4], sent_p[4*s +: 4]};
    end
  end

  // egress queue tags; data sits in the slices
  always_ff @(posedge clk) begin
    if (c4_egress) begin
      stripe_q[write_ptr_q] <= slot_stripe[32*c4_egress_slot +: 32];
      q_row_q[write_ptr_q] <= c4_egress_kind == 2'd2;
      row_q[write_ptr_q] <= c4_egress_row;
      last_q[write_ptr_q] <= c4_egress_word == 2'd3;
      end_q[write_ptr_q] <= c4_egress_end & (c4_egress_word == 2'd3);
      slot_q[write_ptr_q] <= c4_egress_slot;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q <= 4'd0;
      write_ptr_q <= 3'd0;
      read_ptr_q <= 3'd0;
      beats_out <= 32'd0;
      updates_done <= 32'd0;
    end else begin
      count_q <= count_q + 4'(c4_egress) - 4'(take);
      if (c4_egress) begin
        write_ptr_q <= write_ptr_q + 3'd1;
      end
      if (take) begin
        read_ptr_q <= read_ptr_q + 3'd1;
        beats_out <= beats_out + 32'd1;
      end
      if (take & last_q[read_ptr_q] & end_q[read_ptr_q]) begin
        updates_done <= updates_done + 32'd1;
      end
    end
  end

  assign eg_valid = count_q != 4'd0;
  assign eg_stripe = stripe_q[read_ptr_q];
  assign eg_drive = q_row_q[read_ptr_q] ? DRIVE_Q : DRIVE_P;
  assign eg_row = row_q[read_ptr_q];
  assign eg_last = last_q[read_ptr_q];
  assign eg_end = end_q[read_ptr_q];

  assign done_valid = take & last_q[read_ptr_q] & end_q[read_ptr_q];
  assign done_slot = slot_q[read_ptr_q];

endmodule
