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

  input  logic [32*SLOTS-1:0] slot_stripe,

  // words entering the egress queue, c4
  input  logic         c4_egress,
  input  logic [1:0]   c4_egress_kind,
  input  logic [3:0]   c4_egress_slot,
  input  logic [1:0]   c4_egress_row,
  input  logic [1:0]   c4_egress_word,
  input  logic         c4_egress_end,
  input  logic         egress_c3,
  output logic         fifo_room,
  output logic         fifo_write,
  output logic [2:0]   fifo_write_ptr_next,
  output logic [2:0]   fifo_read_ptr,
  output logic         head_write_now,
  output logic         head_write_next,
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
  input  logic         update_done,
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
  logic [31:0] head_stripe_q;
  logic        head_q_row_q;
  logic [1:0]  head_row_q;
  logic        head_last_q;
  logic        head_end_q;
  logic [3:0]  head_slot_q;
  logic [31:0] new_stripe;
  logic        new_q_row;
  logic        new_last;
  logic        new_end;
  logic [2:0]  next_ptr;
  logic [3:0]  count_q;
  logic [2:0]  write_ptr_q;
  logic [2:0]  read_ptr_q;
  logic        take;

  assign take = eg_valid & eg_ready;
  assign fifo_write = c4_egress;
  assign fifo_write_ptr_next = c4_egress ? write_ptr_q + 3'd1 : write_ptr_q;
  assign fifo_read_ptr = read_ptr_q;
  // a word written to an empty queue, or behind a head that leaves, becomes the next head
  assign head_write_now = c4_egress & (count_q == 4'd0);
  assign head_write_next = c4_egress & (count_q == 4'd1);
  assign fifo_empty = count_q == 4'd0;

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
  assign new_stripe = slot_stripe[32*c4_egress_slot +: 32];
  assign new_q_row = c4_egress_kind == 2'd2;
  assign new_last = c4_egress_word == 2'd3;
  assign new_end = c4_egress_end & (c4_egress_word == 2'd3);

  always_ff @(posedge clk) begin
    if (c4_egress) begin
      stripe_q[write_ptr_q] <= new_stripe;
      q_row_q[write_ptr_q] <= new_q_row;
      row_q[write_ptr_q] <= c4_egress_row;
      last_q[write_ptr_q] <= new_last;
      end_q[write_ptr_q] <= new_end;
      slot_q[write_ptr_q] <= c4_egress_slot;
    end
  end

  // head registers drive the egress port
  assign next_ptr = read_ptr_q + 3'd1;

  always_ff @(posedge clk) begin
    if (take) begin
      if (head_write_next) begin
        head_stripe_q <= new_stripe;
        head_q_row_q <= new_q_row;
        head_row_q <= c4_egress_row;
        head_slot_q <= c4_egress_slot;
      end else begin
        head_stripe_q <= stripe_q[next_ptr];
        head_q_row_q <= q_row_q[next_ptr];
        head_row_q <= row_q[next_ptr];
        head_slot_q <= slot_q[next_ptr];
      end
    end else if (head_write_now) begin
      head_stripe_q <= new_stripe;
      head_q_row_q <= new_q_row;
      head_row_q <= c4_egress_row;
      head_slot_q <= c4_egress_slot;
    end
  end

  // framing flags of the head: reset, so that eg_last and eg_end are known from reset on
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_last_q <= 1'b0;
      head_end_q <= 1'b0;
    end else if (take) begin
      if (head_write_next) begin
        head_last_q <= new_last;
        head_end_q <= new_end;
      end else begin
        head_last_q <= last_q[next_ptr];
        head_end_q <= end_q[next_ptr];
      end
    end else if (head_write_now) begin
      head_last_q <= new_last;
      head_end_q <= new_end;
    end
  end

  // room for a burst of four, counting the words between c2 and c4: the queue and the c4 word
  // are taken from a register, the c3 word is subtracted behind it
  logic [3:0] count_next;
  logic [3:0] room_q;

  assign count_next = count_q + 4'(c4_egress) - 4'(take);
  assign fifo_room = (room_q - {3'b000, egress_c3}) >= 4'd4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      room_q <= 4'(DEPTH);
    end else begin
      room_q <= 4'(DEPTH) - count_next - {3'b000, egress_c3};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q <= 4'd0;
      write_ptr_q <= 3'd0;
      read_ptr_q <= 3'd0;
    end else begin
      count_q <= count_next;
      if (c4_egress) begin
        write_ptr_q <= write_ptr_q + 3'd1;
      end
      if (take) begin
        read_ptr_q <= read_ptr_q + 3'd1;
      end
    end
  end

  // the entry is freed and the counters move one cycle after the take, so eg_ready reaches
  // only the queue pointers and heads
  logic       taken_q;
  logic       done_q;
  logic [3:0] done_slot_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken_q <= 1'b0;
      done_q <= 1'b0;
      done_slot_q <= 4'd0;
      beats_out <= 32'd0;
      updates_done <= 32'd0;
    end else begin
      taken_q <= take;
      done_q <= take & head_last_q & head_end_q;
      done_slot_q <= head_slot_q;
      if (taken_q) begin
        beats_out <= beats_out + 32'd1;
      end
      if (update_done) begin
        updates_done <= updates_done + 32'd1;
      end
    end
  end

  assign eg_valid = count_q != 4'd0;
  assign eg_stripe = head_stripe_q;
  assign eg_drive = head_q_row_q ? DRIVE_Q : DRIVE_P;
  assign eg_row = head_row_q;
  assign eg_last = head_last_q;
  assign eg_end = head_end_q;

  assign done_valid = done_q;
  assign done_slot = done_slot_q;

endmodule
