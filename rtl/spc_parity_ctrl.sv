module spc_parity_ctrl
  import spc_pkg::*;
#(
  parameter int N_OPEN = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [2:0]   data_drives,
  input  logic         mbist_active,

  // beat chosen by the arbiter and both stream heads, c1
  input  logic         c1_take_host,
  input  logic         c1_new,
  input  logic [3:0]   c1_host_slot,
  input  logic [3:0]   c1_drive_slot,
  input  logic [1:0]   c1_host_row,
  input  logic [1:0]   c1_host_word,
  input  logic [2:0]   c1_host_diag,
  input  logic [1:0]   c1_drive_row,
  input  logic [1:0]   c1_drive_word,
  input  logic [2:0]   c1_drive_diag,
  input  logic         c1_valid,
  input  logic         c1_p,
  input  logic         c1_q,
  input  logic [3:0]   c1_slot,
  input  logic [1:0]   c1_row,
  input  logic [2:0]   c1_diag,
  input  logic [1:0]   c1_word,

  // beat from the arbiter, c2
  input  logic         c2_valid,
  input  logic         c2_new,
  input  logic [3:0]   c2_slot,
  input  logic         c2_host,
  input  logic         c2_full,
  input  logic         c2_p,
  input  logic         c2_q,
  input  logic [1:0]   c2_row,
  input  logic [2:0]   c2_diag,
  input  logic [1:0]   c2_word,
  input  logic         c2_complete,

  // lock entries by slot
  input  logic [SLOTS-1:0]   slot_open,
  input  logic [SLOTS-1:0]   slot_flush,
  input  logic [SLOTS-1:0]   slot_error,
  input  logic [SLOTS-1:0]   slot_error_next,
  input  logic [SLOTS-1:0]   slot_full,
  input  logic [4*SLOTS-1:0] slot_rows,
  input  logic [4*SLOTS-1:0] slot_qrows,

  // egress bookkeeping
  input  logic [4*SLOTS-1:0] sent_p,
  input  logic [4*SLOTS-1:0] sent_q,
  input  logic         fifo_room,
  output logic         start_valid,
  output logic [3:0]   start_slot,
  output logic         start_q,
  output logic [1:0]   start_row,

  // scratch ports, shared by the four slices
  output logic         p_read,
  output logic [7:0]   p_read_addr,
  output logic         q_read,
  output logic [8:0]   q_read_addr,
  output logic         p_write,
  output logic [7:0]   p_write_addr,
  output logic         q_write,
  output logic [8:0]   q_write_addr,

  // slice datapath controls
  output logic         c4_pipe_p,
  output logic         c4_pipe_q,
  output logic         c4_s_pipe_write,
  output logic         c4_s_pipe_index,
  output logic         c4_egress,
  output logic [1:0]   c4_egress_kind,
  output logic         c4_s_load,
  output logic [1:0]   c4_egress_word,
  output logic [3:0]   c4_egress_slot,
  output logic [1:0]   c4_egress_row,
  output logic         c4_egress_end,
  output logic         s_clear,
  output logic         s_clear_index,

  // slice selects at c3, registered in each slice
  output logic         c3_p_zero,
  output logic         c3_q_zero,
  output logic [1:0]   c3_pipe_word,
  output logic [1:0]   c3_egress_kind,
  output logic         c3_egress_zero,
  output logic         c3_s_index,
  output logic [1:0]   c3_egress_word,

  // update complete, c5
  output logic         complete_valid,
  output logic [3:0]   complete_slot,

  output logic         egress_c3,
  output logic         busy,
  output logic         slice_enable
);

  localparam logic [1:0] KIND_PASS = 2'd0;
  localparam logic [1:0] KIND_P = 2'd1;
  localparam logic [1:0] KIND_Q = 2'd2;
  localparam logic [1:0] KIND_S = 2'd3;

  logic [255:0] fresh_p_q;
  logic [511:0] fresh_q_q;
  logic [255:0] fresh_p_d;
  logic [511:0] fresh_q_d;
  logic [2:0]   row_count_q [SLOTS][4];

  logic        new_event;
  logic [7:0]  pipe_p_index;
  logic [8:0]  pipe_q_index;
  logic        p_fresh_now;
  logic        q_fresh_now;
  logic        pipe_p_read;
  logic        pipe_q_read;
  logic        p_free;
  logic        q_free;
  logic        boundary;

  // pipeline stages c3 to c5
  logic        v3_q;
  logic        v4_q;
  logic        v5_q;
  logic [3:0]  slot3_q;
  logic [3:0]  slot4_q;
  logic [3:0]  slot5_q;
  logic        p3_q;
  logic        p4_q;
  logic        p5_q;
  logic        q3_q;
  logic        q4_q;
  logic        q5_q;
  logic        p_zero3_q;
  logic        q_zero3_q;
  logic [1:0]  row3_q;
  logic [1:0]  row4_q;
  logic [1:0]  row5_q;
  logic [2:0]  diag3_q;
  logic [2:0]  diag4_q;
  logic [2:0]  diag5_q;
  logic [1:0]  word3_q;
  logic [1:0]  word4_q;
  logic [1:0]  word5_q;
  logic        complete3_q;
  logic        complete4_q;
  logic        complete5_q;

  // egress word pipeline c2 to c4
  logic        e3_q;
  logic        e4_q;
  logic [1:0]  e3_kind_q;
  logic [1:0]  e4_kind_q;
  logic [3:0]  e3_slot_q;
  logic [3:0]  e4_slot_q;
  logic [1:0]  e3_row_q;
  logic [1:0]  e4_row_q;
  logic [1:0]  e3_word_q;
  logic [1:0]  e4_word_q;
  logic        e3_zero_q;
  logic        e3_index_q;
  logic        e3_end_q;
  logic        e4_end_q;

  // S registers
  logic [1:0]  s_valid_q;
  logic [3:0]  s_slot_q [2];
  logic [SLOTS-1:0] has_s;
  logic        s_index_of [SLOTS];

  assign new_event = c2_valid & c2_new;
  assign pipe_p_index = {c2_slot, c2_row, c2_word};
  assign pipe_q_index = {c2_slot, c2_diag, c2_word};

  // fresh bits of the c2 beat, looked up at c1: each stream head selects its word in every slot,
  // and the slot, which the lock check gives last, picks one
  logic [N_OPEN-1:0] host_p_fresh;
  logic [N_OPEN-1:0] host_q_fresh;
  logic [N_OPEN-1:0] drive_p_fresh;
  logic [N_OPEN-1:0] drive_q_fresh;
  logic        c2_p_fresh_q;
  logic        c2_q_fresh_q;

  // the c2 beat's own update of the bits is applied beside the lookup: a new slot reads fresh, the
  // word that the c2 beat writes reads not fresh
  logic [N_OPEN-1:0] slot_set;
  logic [N_OPEN-1:0] c2_p_at;
  logic [N_OPEN-1:0] c2_q_at;

  always_comb begin
    for (int s = 0; s < N_OPEN; s++) begin
      slot_set[s] = new_event & (c2_slot == 4'(s));
      c2_p_at[s] = c2_valid & c2_p & (c2_slot == 4'(s));
      c2_q_at[s] = c2_valid & c2_q & (c2_slot == 4'(s));
      host_p_fresh[s] = ~(c2_p_at[s] & (c2_row == c1_host_row) & (c2_word == c1_host_word)) & (slot_set[s] | fresh_p_q[{4'(s), c1_host_row, c1_host_word}]);
      host_q_fresh[s] = ~(c2_q_at[s] & (c2_diag == c1_host_diag) & (c2_word == c1_host_word)) & (slot_set[s] | fresh_q_q[{4'(s), c1_host_diag, c1_host_word}]);
      drive_p_fresh[s] = ~(c2_p_at[s] & (c2_row == c1_drive_row) & (c2_word == c1_drive_word)) & (slot_set[s] | fresh_p_q[{4'(s), c1_drive_row, c1_drive_word}]);
      drive_q_fresh[s] = ~(c2_q_at[s] & (c2_diag == c1_drive_diag) & (c2_word == c1_drive_word)) & (slot_set[s] | fresh_q_q[{4'(s), c1_drive_diag, c1_drive_word}]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c2_p_fresh_q <= 1'b0;
      c2_q_fresh_q <= 1'b0;
    end else begin
      c2_p_fresh_q <= c1_new | (c1_take_host ? host_p_fresh[c1_host_slot] : drive_p_fresh[c1_drive_slot]);
      c2_q_fresh_q <= c1_new | (c1_take_host ? host_q_fresh[c1_host_slot] : drive_q_fresh[c1_drive_slot]);
    end
  end

  assign p_fresh_now = c2_p_fresh_q;
  assign q_fresh_now = c2_q_fresh_q;
  assign pipe_p_read = c2_valid & c2_p & ~p_fresh_now;
  assign pipe_q_read = c2_valid & c2_q & ~q_fresh_now;
  assign p_free = ~pipe_p_read;
  assign q_free = ~pipe_q_read;
  assign boundary = ~c2_valid | (c2_word == 2'd0);

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      has_s[s] = 1'b0;
      s_index_of[s] = 1'b0;
      for (int i = 1; i >= 0; i--) begin
        if (s_valid_q[i] & (s_slot_q[i] == 4'(s))) begin
          has_s[s] = 1'b1;
          s_index_of[s] = 1'(i);
        end
      end
    end
  end

  // flush work: rows final and unsent, of slots with no beat in flight
  logic [SLOTS-1:0] quiet;
  logic [3:0]  p_pending [SLOTS];
  logic [3:0]  q_pending [SLOTS];
  logic        p_any;
  logic [3:0]  p_pick_slot;
  logic [1:0]  p_pick_row;
  logic        q_any;
  logic [3:0]  q_pick_slot;
  logic [1:0]  q_pick_row;
  logic        load_any;
  logic [3:0]  load_pick_slot;
  logic        p_any_q;
  logic [3:0]  p_pick_slot_q;
  logic [1:0]  p_pick_row_q;
  logic        q_any_q;
  logic [3:0]  q_pick_slot_q;
  logic [1:0]  q_pick_row_q;
  logic        load_any_q;
  logic [3:0]  load_pick_slot_q;
  // the picked slot's error flag, registered from the next entry states along with the pick
  logic        p_pick_error_q;
  logic        q_pick_error_q;

  pick_error_is_current: assert property (@(posedge clk) disable iff (!rst_n) (p_pick_error_q == slot_error[p_pick_slot_q]) && (q_pick_error_q == slot_error[q_pick_slot_q]));

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      quiet[s] = ~((c2_valid & (c2_slot == 4'(s))) | (v3_q & (slot3_q == 4'(s))) | (v4_q & (slot4_q == 4'(s))) | (v5_q & (slot5_q == 4'(s))));
      for (int r = 0; r < 4; r++) begin
        p_pending[s][r] = ~sent_p[4*s+r] & ~slot_error[s] & quiet[s] & ((slot_flush[s] & slot_rows[4*s+r]) | (slot_open[s] & slot_full[s] & (row_count_q[s][r] == data_drives)));
        q_pending[s][r] = ~sent_q[4*s+r] & slot_flush[s] & slot_qrows[4*s+r] & quiet[s];
      end
    end
    p_any = 1'b0;
    p_pick_slot = 4'd0;
    p_pick_row = 2'd0;
    q_any = 1'b0;
    q_pick_slot = 4'd0;
    q_pick_row = 2'd0;
    load_any = 1'b0;
    load_pick_slot = 4'd0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      for (int r = 3; r >= 0; r--) begin
        if (p_pending[s][r]) begin
          p_any = 1'b1;
          p_pick_slot = 4'(s);
          p_pick_row = 2'(r);
        end
        if (q_pending[s][r] & has_s[s]) begin
          q_any = 1'b1;
          q_pick_slot = 4'(s);
          q_pick_row = 2'(r);
        end
      end
      if ((q_pending[s] != 4'd0) & ~has_s[s]) begin
        load_any = 1'b1;
        load_pick_slot = 4'(s);
      end
    end
  end

  // a full stripe's S is followed in a register from its first diagonal-4 write
  logic        s_free_any;
  logic        s_free_index;
  logic        alloc_pipe;
  logic        alloc_load;

  always_comb begin
    s_free_any = ~&s_valid_q;
    s_free_index = s_valid_q[0];
  end

  assign alloc_pipe = c2_valid & c2_host & c2_full & (c2_diag == 3'd4) & (c2_word == 2'd0) & q_fresh_now & ~has_s[c2_slot] & s_free_any & ~slot_error[c2_slot] & ~load_any_q;

  // a slot in FLUSH that finds both registers held by unfinished full stripes takes one of them;
  // that stripe then loads its S from D_4 at its own flush, so no flush waits on an open update
  logic       steal;
  logic       steal_index;

  always_comb begin
    steal = 1'b0;
    steal_index = 1'b0;
    for (int i = 1; i >= 0; i--) begin
      if (load_any_q & ~s_free_any & s_valid_q[i] & ~slot_flush[s_slot_q[i]]) begin
        steal = 1'b1;
        steal_index = 1'(i);
      end
    end
  end

  // egress assembler: one burst at a time
  logic        asm_busy_q;
  logic [1:0]  asm_kind_q;
  logic [3:0]  asm_slot_q;
  logic [2:0]  asm_row_q;
  logic [1:0]  asm_word_q;
  logic        asm_index_q;
  logic        asm_end_q;
  logic        asm_release_q;

  logic        pass_candidate;
  logic        start;
  logic [1:0]  start_kind;
  logic [3:0]  start_slot_w;
  logic [2:0]  start_row_w;
  logic        issue;
  logic [1:0]  kind_now;
  logic [3:0]  slot_now;
  logic [2:0]  row_now;
  logic [1:0]  word_now;
  logic        index_now;
  logic        end_now;
  logic        release_now;
  logic        zero_now;
  logic [3:0]  start_zero;
  logic [3:0]  asm_zero_q;

  // fresh words of the next burst, looked up from the registered picks
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      case (start_kind)
        KIND_P: start_zero[w] = fresh_p_q[{p_pick_slot_q, p_pick_row_q, 2'(w)}];
        KIND_Q: start_zero[w] = fresh_q_q[{q_pick_slot_q, 1'b0, q_pick_row_q, 2'(w)}];
        KIND_S: start_zero[w] = fresh_q_q[{load_pick_slot_q, 3'd4, 2'(w)}];
        default: start_zero[w] = 1'b0;
      endcase
    end
  end

  assign pass_candidate = c2_valid & c2_host & c2_full & (c2_word == 2'd0) & ~slot_error[c2_slot] & ~new_event & (row_count_q[c2_slot][c2_row] == data_drives - 3'd1) & ~sent_p[{c2_slot, c2_row}];

  // free read cycles go first to Q rows, then P rows, then S loads; a P row leaves from the pipeline
  // last. Q rows first, so that a stripe's Q rows leave within the next stripe and its S register
  // is free again before the stripe after that needs one
  always_comb begin
    start = 1'b0;
    start_kind = KIND_PASS;
    start_slot_w = 4'd0;
    start_row_w = 3'd0;
    if (~asm_busy_q & boundary & fifo_room) begin
      if (q_free & q_any_q & ~q_pick_error_q) begin
        start = 1'b1;
        start_kind = KIND_Q;
        start_slot_w = q_pick_slot_q;
        start_row_w = {1'b0, q_pick_row_q};
      end else if (p_free & p_any_q & ~p_pick_error_q) begin
        start = 1'b1;
        start_kind = KIND_P;
        start_slot_w = p_pick_slot_q;
        start_row_w = {1'b0, p_pick_row_q};
      end else if (q_free & load_any_q & s_free_any & ~alloc_pipe) begin
        start = 1'b1;
        start_kind = KIND_S;
        start_slot_w = load_pick_slot_q;
        start_row_w = 3'd4;
      end else if (pass_candidate) begin
        start = 1'b1;
        start_kind = KIND_PASS;
        start_slot_w = c2_slot;
        start_row_w = {1'b0, c2_row};
      end
    end
  end

  assign alloc_load = start & (start_kind == KIND_S);
  assign start_valid = start & (start_kind != KIND_S);
  assign start_slot = start_slot_w;
  assign start_q = start_kind == KIND_Q;
  assign start_row = start_row_w[1:0];

  // the update's last burst is the one that leaves no row unsent; it is known for each candidate
  // from registered picks or the c2 fields, ahead of the choice between them
  logic        end_p_pick;
  logic        end_q_pick;
  logic        end_pass;
  logic        release_q_pick;
  logic        start_end;

  always_comb begin
    end_p_pick = slot_flush[p_pick_slot_q] & ((slot_rows[4*p_pick_slot_q +: 4] & ~sent_p[4*p_pick_slot_q +: 4] & ~(4'd1 << p_pick_row_q)) == 4'd0) & ((slot_qrows[4*p_pick_slot_q +: 4] & ~sent_q[4*p_pick_slot_q +: 4]) == 4'd0);
    end_q_pick = slot_flush[q_pick_slot_q] & ((slot_rows[4*q_pick_slot_q +: 4] & ~sent_p[4*q_pick_slot_q +: 4]) == 4'd0) & ((slot_qrows[4*q_pick_slot_q +: 4] & ~sent_q[4*q_pick_slot_q +: 4] & ~(4'd1 << q_pick_row_q)) == 4'd0);
    end_pass = slot_flush[c2_slot] & ((slot_rows[4*c2_slot +: 4] & ~sent_p[4*c2_slot +: 4] & ~(4'd1 << c2_row)) == 4'd0) & ((slot_qrows[4*c2_slot +: 4] & ~sent_q[4*c2_slot +: 4]) == 4'd0);
    release_q_pick = (slot_qrows[4*q_pick_slot_q +: 4] & ~sent_q[4*q_pick_slot_q +: 4] & ~(4'd1 << q_pick_row_q)) == 4'd0;
    case (start_kind)
      KIND_P: start_end = end_p_pick;
      KIND_Q: start_end = end_q_pick;
      KIND_PASS: start_end = end_pass;
      default: start_end = 1'b0;
    endcase
  end

  always_comb begin
    kind_now = start ? start_kind : asm_kind_q;
    slot_now = start ? start_slot_w : asm_slot_q;
    row_now = start ? start_row_w : asm_row_q;
    word_now = start ? 2'd0 : asm_word_q;
    index_now = start ? (start_kind == KIND_Q ? s_index_of[start_slot_w] : s_free_index) : asm_index_q;
    end_now = start ? start_end : asm_end_q;
    release_now = start ? (start_kind == KIND_Q) & release_q_pick : asm_release_q;
    issue = 1'b0;
    if (start | asm_busy_q) begin
      case (kind_now)
        KIND_PASS: issue = c2_valid & c2_host & (c2_slot == slot_now) & (c2_row == row_now[1:0]) & (c2_word == word_now);
        KIND_P: issue = p_free;
        default: issue = q_free;
      endcase
    end
    zero_now = start ? start_zero[0] : asm_zero_q[word_now];
  end

  // port A: the update's read first, then a flush read. The flush request is formed as if the port
  // were free, away from the assembler's issue logic, so that the macro pins sit a few gates behind
  // the flops. A flush word that is still fresh is read as well and replaced by zero at c4.
  logic        start_p_ready;
  logic        start_q_ready;
  logic        start_s_ready;
  logic        flush_p_want;
  logic        flush_q_want;
  logic [7:0]  flush_p_addr;
  logic [8:0]  flush_q_addr;

  // the c2 fields for the port have registers of their own, so they drive nothing else
  logic        port_valid_q;
  logic        port_p_q;
  logic        port_q_q;
  logic [3:0]  port_slot_q;
  logic [1:0]  port_row_q;
  logic [2:0]  port_diag_q;
  logic [1:0]  port_word_q;
  logic        port_p_read;
  logic        port_q_read;
  logic        port_boundary;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid_q <= 1'b0;
      port_p_q <= 1'b0;
      port_q_q <= 1'b0;
      port_slot_q <= 4'd0;
      port_row_q <= 2'd0;
      port_diag_q <= 3'd0;
      port_word_q <= 2'd0;
    end else begin
      port_valid_q <= c1_valid;
      port_p_q <= c1_p;
      port_q_q <= c1_q;
      port_slot_q <= c1_slot;
      port_row_q <= c1_row;
      port_diag_q <= c1_diag;
      port_word_q <= c1_word;
    end
  end

  port_fields_match: assert property (@(posedge clk) disable iff (!rst_n) {port_valid_q, port_p_q, port_q_q, port_slot_q, port_row_q, port_diag_q, port_word_q} == {c2_valid, c2_p, c2_q, c2_slot, c2_row, c2_diag, c2_word});

  assign port_p_read = port_valid_q & port_p_q & ~c2_p_fresh_q;
  assign port_q_read = port_valid_q & port_q_q & ~c2_q_fresh_q;
  assign port_boundary = ~port_valid_q | (port_word_q == 2'd0);

  always_comb begin
    start_q_ready = port_boundary & fifo_room & q_any_q & ~q_pick_error_q;
    start_p_ready = port_boundary & fifo_room & ~(~port_q_read & start_q_ready) & p_any_q & ~p_pick_error_q;
    start_s_ready = port_boundary & fifo_room & ~(q_any_q & ~q_pick_error_q) & ~(~port_p_read & start_p_ready) & load_any_q & s_free_any & ~alloc_pipe;
    if (asm_busy_q) begin
      flush_p_want = asm_kind_q == KIND_P;
      flush_q_want = (asm_kind_q == KIND_Q) | (asm_kind_q == KIND_S);
      flush_p_addr = {asm_slot_q, asm_row_q[1:0], asm_word_q};
      flush_q_addr = {asm_slot_q, asm_row_q, asm_word_q};
    end else begin
      flush_p_want = start_p_ready;
      flush_q_want = start_q_ready | start_s_ready;
      flush_p_addr = {p_pick_slot_q, p_pick_row_q, 2'd0};
      flush_q_addr = start_q_ready ? {q_pick_slot_q, 1'b0, q_pick_row_q, 2'd0} : {load_pick_slot_q, 3'd4, 2'd0};
    end
    p_read = port_p_read | flush_p_want;
    p_read_addr = port_p_read ? {port_slot_q, port_row_q, port_word_q} : flush_p_addr;
    q_read = port_q_read | flush_q_want;
    q_read_addr = port_q_read ? {port_slot_q, port_diag_q, port_word_q} : flush_q_addr;
  end

  // fresh bits: a word is fresh until its slot's first write, so its read is skipped
  always_comb begin
    fresh_p_d = fresh_p_q;
    fresh_q_d = fresh_q_q;
    // constant offsets only, because Yosys writes a variable slice of a constant as an oversized part-select that Verilator misreads
    for (int s = 0; s < SLOTS; s++) begin
      if (new_event & (c2_slot == 4'(s))) begin
        fresh_p_d[16*s +: 16] = 16'hffff;
        fresh_q_d[32*s +: 32] = 32'hffffffff;
      end
    end
    if (c2_valid & c2_p) begin
      fresh_p_d[pipe_p_index] = 1'b0;
    end
    if (c2_valid & c2_q) begin
      fresh_q_d[pipe_q_index] = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fresh_p_q <= '1;
      fresh_q_q <= '1;
      for (int s = 0; s < SLOTS; s++) begin
        for (int r = 0; r < 4; r++) begin
          row_count_q[s][r] <= 3'd0;
        end
      end
    end else begin
      fresh_p_q <= fresh_p_d;
      fresh_q_q <= fresh_q_d;
      for (int s = 0; s < SLOTS; s++) begin
        for (int r = 0; r < 4; r++) begin
          if (new_event & (c2_slot == 4'(s))) begin
            row_count_q[s][r] <= 3'd0;
          end else if (c2_valid & c2_host & c2_full & (c2_word == 2'd3) & (c2_slot == 4'(s)) & (c2_row == 2'(r))) begin
            row_count_q[s][r] <= row_count_q[s][r] + 3'd1;
          end
        end
      end
    end
  end

  // flush work is picked from the previous cycle's state; a burst keeps the assembler busy for at
  // least four cycles, so a pick never names the row that the last start has just taken
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p_any_q <= 1'b0;
      p_pick_slot_q <= 4'd0;
      p_pick_row_q <= 2'd0;
      q_any_q <= 1'b0;
      q_pick_slot_q <= 4'd0;
      q_pick_row_q <= 2'd0;
      load_any_q <= 1'b0;
      load_pick_slot_q <= 4'd0;
      p_pick_error_q <= 1'b0;
      q_pick_error_q <= 1'b0;
    end else begin
      p_any_q <= p_any & ~start;
      p_pick_slot_q <= p_pick_slot;
      p_pick_row_q <= p_pick_row;
      q_any_q <= q_any & ~start;
      q_pick_slot_q <= q_pick_slot;
      q_pick_row_q <= q_pick_row;
      load_any_q <= load_any & ~start;
      load_pick_slot_q <= load_pick_slot;
      p_pick_error_q <= slot_error_next[p_pick_slot];
      q_pick_error_q <= slot_error_next[q_pick_slot];
    end
  end

  // assembler state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      asm_busy_q <= 1'b0;
      asm_kind_q <= KIND_PASS;
      asm_slot_q <= 4'd0;
      asm_row_q <= 3'd0;
      asm_word_q <= 2'd0;
      asm_index_q <= 1'b0;
      asm_end_q <= 1'b0;
      asm_release_q <= 1'b0;
      asm_zero_q <= 4'd0;
    end else begin
      if (start) begin
        asm_zero_q <= start_zero;
        asm_kind_q <= start_kind;
        asm_slot_q <= start_slot_w;
        asm_row_q <= start_row_w;
        asm_index_q <= index_now;
        asm_end_q <= end_now;
        asm_release_q <= release_now;
      end
      if (issue) begin
        asm_busy_q <= word_now != 2'd3;
        asm_word_q <= word_now + 2'd1;
      end else if (start) begin
        asm_busy_q <= 1'b1;
        asm_word_q <= 2'd0;
      end
    end
  end

  // S registers: allocate, release when the slot's last Q read issues, or when the slot ends. The
  // last word still reads its register at c4, two cycles later, and a new owner clears it at the
  // end of that cycle at the earliest. The release is formed from the assembler's registers alone,
  // since a busy assembler starts nothing.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_valid_q <= 2'b00;
      s_slot_q[0] <= 4'd0;
      s_slot_q[1] <= 4'd0;
    end else begin
      for (int i = 0; i < 2; i++) begin
        if (s_valid_q[i] & (slot_error[s_slot_q[i]] | ~(slot_open[s_slot_q[i]] | slot_flush[s_slot_q[i]]))) begin
          s_valid_q[i] <= 1'b0;
        end
        if (asm_busy_q & asm_release_q & (asm_index_q == 1'(i)) & (asm_word_q == 2'd3) & q_free) begin
          s_valid_q[i] <= 1'b0;
        end
      end
      if (steal) begin
        s_valid_q[steal_index] <= 1'b0;
      end
      if (alloc_pipe) begin
        s_valid_q[s_free_index] <= 1'b1;
        s_slot_q[s_free_index] <= c2_slot;
      end else if (alloc_load) begin
        s_valid_q[s_free_index] <= 1'b1;
        s_slot_q[s_free_index] <= start_slot_w;
      end
    end
  end

  // the clear reaches the slices one cycle after the allocation, still ahead of the first write
  logic s_clear_q;
  logic s_clear_index_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_clear_q <= 1'b0;
      s_clear_index_q <= 1'b0;
    end else begin
      s_clear_q <= alloc_pipe | alloc_load;
      s_clear_index_q <= s_free_index;
    end
  end

  assign s_clear = s_clear_q;
  assign s_clear_index = s_clear_index_q;

  // a clear lands at the end of its cycle, so a Q word of the register may be at c4 then but not at
  // c3; words of a slot that has left FLUSH (error, abort) are not checked, since its egress is held
  s_clear_after_last_use: assert property (@(posedge clk) disable iff (!rst_n)
    !(s_clear && e3_q && (e3_kind_q == KIND_Q) && (e3_index_q == s_clear_index) && slot_flush[e3_slot_q]));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e3_q <= 1'b0;
      e4_q <= 1'b0;
      e3_kind_q <= KIND_PASS;
      e4_kind_q <= KIND_PASS;
      e3_slot_q <= 4'd0;
      e4_slot_q <= 4'd0;
      e3_row_q <= 2'd0;
      e4_row_q <= 2'd0;
      e3_word_q <= 2'd0;
      e4_word_q <= 2'd0;
      e3_zero_q <= 1'b0;
      e3_index_q <= 1'b0;
      e3_end_q <= 1'b0;
      e4_end_q <= 1'b0;
    end else begin
      e3_q <= issue;
      e3_kind_q <= kind_now;
      e3_slot_q <= slot_now;
      e3_row_q <= row_now[1:0];
      e3_word_q <= word_now;
      e3_zero_q <= zero_now & (kind_now != KIND_PASS);
      e3_index_q <= index_now;
      e3_end_q <= end_now;
      e4_q <= e3_q;
      e4_kind_q <= e3_kind_q;
      e4_slot_q <= e3_slot_q;
      e4_row_q <= e3_row_q;
      e4_word_q <= e3_word_q;
      e4_end_q <= e3_end_q;
    end
  end

  assign c4_egress = e4_q & (e4_kind_q != KIND_S);
  assign c4_egress_kind = e4_kind_q;
  assign c4_s_load = e4_q & (e4_kind_q == KIND_S);
  assign c4_egress_word = e4_word_q;
  assign c4_egress_slot = e4_slot_q;
  assign c4_egress_row = e4_row_q;
  assign c4_egress_end = e4_end_q;

  // update pipeline c3 to c5
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      v3_q <= 1'b0;
      v4_q <= 1'b0;
      v5_q <= 1'b0;
      slot3_q <= 4'd0;
      slot4_q <= 4'd0;
      slot5_q <= 4'd0;
      p3_q <= 1'b0;
      p4_q <= 1'b0;
      p5_q <= 1'b0;
      q3_q <= 1'b0;
      q4_q <= 1'b0;
      q5_q <= 1'b0;
      p_zero3_q <= 1'b0;
      q_zero3_q <= 1'b0;
      row3_q <= 2'd0;
      row4_q <= 2'd0;
      row5_q <= 2'd0;
      diag3_q <= 3'd0;
      diag4_q <= 3'd0;
      diag5_q <= 3'd0;
      word3_q <= 2'd0;
      word4_q <= 2'd0;
      word5_q <= 2'd0;
      complete3_q <= 1'b0;
      complete4_q <= 1'b0;
      complete5_q <= 1'b0;
    end else begin
      v3_q <= c2_valid;
      v4_q <= v3_q;
      v5_q <= v4_q;
      slot3_q <= c2_slot;
      slot4_q <= slot3_q;
      slot5_q <= slot4_q;
      p3_q <= c2_valid & c2_p;
      p4_q <= p3_q;
      p5_q <= p4_q;
      q3_q <= c2_valid & c2_q;
      q4_q <= q3_q;
      q5_q <= q4_q;
      p_zero3_q <= p_fresh_now;
      q_zero3_q <= q_fresh_now;
      row3_q <= c2_row;
      row4_q <= row3_q;
      row5_q <= row4_q;
      diag3_q <= c2_diag;
      diag4_q <= diag3_q;
      diag5_q <= diag4_q;
      word3_q <= c2_word;
      word4_q <= word3_q;
      word5_q <= word4_q;
      complete3_q <= c2_valid & c2_complete;
      complete4_q <= complete3_q;
      complete5_q <= complete4_q;
    end
  end

  assign c4_pipe_p = p4_q;
  assign c4_pipe_q = q4_q;
  assign c3_p_zero = p_zero3_q;
  assign c3_q_zero = q_zero3_q;
  assign c3_pipe_word = word3_q;
  assign c3_egress_kind = e3_kind_q;
  assign c3_egress_zero = e3_zero_q;
  assign c3_s_index = e3_index_q;
  assign c3_egress_word = e3_word_q;
  assign c4_s_pipe_write = q4_q & (diag4_q == 3'd4) & has_s[slot4_q];
  assign c4_s_pipe_index = s_index_of[slot4_q];

  // port B writes at c5
  assign p_write = p5_q;
  assign p_write_addr = {slot5_q, row5_q, word5_q};
  assign q_write = q5_q;
  assign q_write_addr = {slot5_q, diag5_q, word5_q};

  // same-word spacing of the update pipeline, which stands in for a single-cycle forward: two
  // writes of one word are at least four cycles apart, and no read of a word comes in the cycle of
  // an earlier beat's write to it or in the two cycles before
  same_word_write_spacing: assert property (@(posedge clk) disable iff (!rst_n)
    !(p_write && (($past(p_write, 1) && $past(p_write_addr, 1) == p_write_addr) || ($past(p_write, 2) && $past(p_write_addr, 2) == p_write_addr) || ($past(p_write, 3) && $past(p_write_addr, 3) == p_write_addr)))
    && !(q_write && (($past(q_write, 1) && $past(q_write_addr, 1) == q_write_addr) || ($past(q_write, 2) && $past(q_write_addr, 2) == q_write_addr) || ($past(q_write, 3) && $past(q_write_addr, 3) == q_write_addr))));

  read_meets_no_earlier_write: assert property (@(posedge clk) disable iff (!rst_n)
    !(p_write && ((p_read && p_read_addr == p_write_addr) || ($past(p_read, 1) && $past(p_read_addr, 1) == p_write_addr) || ($past(p_read, 2) && $past(p_read_addr, 2) == p_write_addr)))
    && !(q_write && ((q_read && q_read_addr == q_write_addr) || ($past(q_read, 1) && $past(q_read_addr, 1) == q_write_addr) || ($past(q_read, 2) && $past(q_read_addr, 2) == q_write_addr))));

  assign complete_valid = v5_q & complete5_q;
  assign complete_slot = slot5_q;

  assign egress_c3 = e3_q & (e3_kind_q != KIND_S);
  assign busy = c2_valid | v3_q | v4_q | v5_q | asm_busy_q | e3_q | e4_q;
  // a flush read issued at c2 is captured at c3, which e3_q covers
  assign slice_enable = c2_valid | v3_q | v4_q | e3_q | e4_q | s_clear | mbist_active;

endmodule
