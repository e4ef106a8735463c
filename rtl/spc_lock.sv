module spc_lock
  import spc_pkg::*;
#(
  parameter int N_OPEN = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [2:0]   data_drives,

  // header check, c1
  input  logic         check_valid,
  input  logic         check_host,
  input  logic [31:0]  check_stripe,
  input  logic [31:0]  host_stripe,
  input  logic [2:0]   host_drive,
  input  logic [1:0]   host_row0,
  input  logic [1:0]   host_nsym,
  input  logic         host_full,
  input  logic [31:0]  drive_stripe,
  // skid buffer entries' stripes, for the registered stripe comparisons (spc_key_match)
  input  logic [1:0]   host_key_write,
  input  logic [31:0]  host_key_in,
  input  logic [31:0]  host_key0,
  input  logic [31:0]  host_key1,
  input  logic         host_key_head_sel,
  input  logic [1:0]   drive_key_write,
  input  logic [31:0]  drive_key_in,
  input  logic [31:0]  drive_key0,
  input  logic [31:0]  drive_key1,
  input  logic         drive_key_head_sel,
  input  logic         host_pop,
  input  logic         drive_pop,
  // a drive-read header written in the previous cycle is not yet compared
  output logic         drive_key_ready,
  input  logic [2:0]   drive_drive,
  input  logic [1:0]   drive_row0,
  input  logic [1:0]   drive_nsym,
  input  logic [2:0]   check_drive,
  input  logic [1:0]   check_row0,
  input  logic [1:0]   check_nsym,
  input  logic         check_full,
  input  logic         check_format_error,
  input  logic         check_commit,
  output logic         decision_wait,
  output logic         decision_drop,
  output logic         decision_new,
  output logic [3:0]   decision_slot,
  output logic         decision_full,
  output logic         decision_owned,
  output logic         decision_complete,
  output logic [3:0]   decision_ways_used,

  // last beat of a host burst with hi_close, c1
  input  logic         close_valid,
  input  logic [3:0]   close_slot,
  input  logic         last_error_valid,
  input  logic         last_error_host,

  // tag check result, c3
  input  logic         tag_in_valid,
  input  logic [3:0]   tag_in_slot,
  input  logic         tag_in_new,
  input  logic         tag_in_error,
  input  logic [3:0]   tag_in_source,
  input  logic [1:0]   tag_in_way,
  input  logic         tag_in_way_valid,
  input  logic [19:0]  tag_in_map,
  input  logic [31:0]  tag_in_stripe,
  input  logic         tag_in_named_valid,
  input  logic [3:0]   tag_in_named_slot,

  // all expected input written, c5
  input  logic         complete_valid,
  input  logic [3:0]   complete_slot,

  // last egress burst taken
  input  logic         done_valid,
  input  logic [3:0]   done_slot,
  input  logic [8*SLOTS-1:0] sent_map,
  output logic         update_done,

  // control port commands
  input  logic         abort_toggle,
  input  logic [3:0]   abort_entry,
  input  logic [1:0]   abort_way,
  input  logic [7:0]   abort_set,
  input  logic         abort_invalidate,
  input  logic         error_clear_toggle,
  input  logic         inject_entry_toggle,
  input  logic [3:0]   inject_entry,
  input  logic [5:0]   inject_bit,
  output logic [1:0]   abort_done_count,

  // error log
  output logic         error_valid,
  output logic [3:0]   error_entry,
  output logic         error_entry_valid,
  output logic [1:0]   error_way,
  output logic         error_way_valid,
  output logic [7:0]   error_set,
  output logic [3:0]   error_source,
  output logic [31:0]  error_stripe,
  output logic [7:0]   error_sent,
  output logic [15:0]  error_count,

  // tag state writes
  output logic         tag_flush_valid,
  output logic         tag_done_valid,
  output logic         tag_invalidate_valid,
  output logic [7:0]   tag_flush_set,
  output logic [1:0]   tag_flush_way,
  output logic [7:0]   tag_done_set,
  output logic [1:0]   tag_done_way,
  output logic [7:0]   tag_invalidate_set,
  output logic [1:0]   tag_invalidate_way,
  output logic [3:0]   tag_invalidate_slot,
  input  logic         tag_invalidate_busy,
  output logic         tag_sweep_valid,
  output logic         tag_sweep_mark,
  input  logic         tag_sweep_done,
  output logic         abort_free_any,

  // entry status for the parity engine, egress and control port
  output logic [SLOTS-1:0]   slot_open,
  output logic [SLOTS-1:0]   slot_flush,
  output logic [SLOTS-1:0]   slot_error,
  output logic [SLOTS-1:0]   slot_error_next,
  output logic [SLOTS-1:0]   slot_word_open,
  output logic [SLOTS-1:0]   slot_full,
  output logic [4*SLOTS-1:0] slot_rows,
  output logic [4*SLOTS-1:0] slot_qrows,
  output logic [32*SLOTS-1:0] slot_stripe,
  output logic [4*SLOTS-1:0] entry_state,
  output logic [4:0]   entries_used,
  output logic         table_empty
);

  localparam int FIELD_BITS = 77;

  // control port commands and the drive count are registered on core_clk before they fan out over
  // the table. Taken straight from ctl_clk, they had one core cycle from the CSR block across the
  // die (4_place: cfg_data_drives to log_stripe_q -0.937 ns; global route: inject_entry_tgl to
  // parity_q -2.446 ns). A command then acts one core cycle later.
  logic        abort_toggle_q;
  logic [3:0]  abort_entry_q;
  logic [1:0]  abort_way_in_q;
  logic [7:0]  abort_set_in_q;
  logic        abort_invalidate_in_q;
  logic        error_clear_toggle_q;
  logic        inject_toggle_q;
  logic [N_OPEN-1:0] inject_entry_hit_q;
  logic        inject_parity_q;
  logic [31:0] inject_stripe_bit_q;
  logic [19:0] full_data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      abort_toggle_q <= 1'b0;
      abort_entry_q <= 4'd0;
      abort_way_in_q <= 2'd0;
      abort_set_in_q <= 8'd0;
      abort_invalidate_in_q <= 1'b0;
      error_clear_toggle_q <= 1'b0;
      inject_toggle_q <= 1'b0;
      inject_entry_hit_q <= '0;
      inject_parity_q <= 1'b0;
      inject_stripe_bit_q <= 32'd0;
      full_data_q <= 20'd0;
    end else begin
      abort_toggle_q <= abort_toggle;
      abort_entry_q <= abort_entry;
      abort_way_in_q <= abort_way;
      abort_set_in_q <= abort_set;
      abort_invalidate_in_q <= abort_invalidate;
      error_clear_toggle_q <= error_clear_toggle;
      inject_toggle_q <= inject_entry_toggle;
      for (int e = 0; e < N_OPEN; e++) begin
        inject_entry_hit_q[e] <= inject_entry == 4'(e);
      end
      inject_parity_q <= inject_bit == 6'd32;
      for (int b = 0; b < 32; b++) begin
        inject_stripe_bit_q[b] <= (inject_bit != 6'd32) & (inject_bit[4:0] == 5'(b));
      end
      full_data_q <= full_mask(data_drives);
    end
  end

  // entry registers
  logic [2:0]  state_q [N_OPEN];
  logic        closed_q [N_OPEN];
  logic        full_q [N_OPEN];
  logic [31:0] stripe_q [N_OPEN];
  logic [3:0]  rows_q [N_OPEN];
  logic [4:0]  diags_q [N_OPEN];
  logic [1:0]  way_q [N_OPEN];
  logic        way_valid_q [N_OPEN];
  logic [19:0] expect_data_q [N_OPEN];
  logic [3:0]  expect_p_q [N_OPEN];
  logic [3:0]  expect_q_q [N_OPEN];
  logic        parity_q [N_OPEN];
  logic        abort_pending_q [N_OPEN];
  logic        parity_error_q [N_OPEN];
  // a parity mismatch of an entry already in ERROR, counted once in the cycle after it is first seen
  logic [N_OPEN-1:0] mismatch;
  logic [N_OPEN-1:0] mismatch_q;
  logic [N_OPEN-1:0] parity_late_q;
  // an entry whose stored fields fail their parity takes no header: set at the edge at which
  // INJECT flips one of its bits, and one cycle after any other parity mismatch
  logic [N_OPEN-1:0] untrusted_q;
  // an untrusted entry in ERROR whose word a later burst of its update has failed on: that burst's new
  // entry drops the update's remaining beats, so the abort clears the word as for a closed update
  logic [N_OPEN-1:0] caught_q;

  logic [2:0]  state_d [N_OPEN];
  logic        closed_d [N_OPEN];
  logic        full_d [N_OPEN];
  logic [31:0] stripe_d [N_OPEN];
  logic [3:0]  rows_d [N_OPEN];
  logic [4:0]  diags_d [N_OPEN];
  logic [1:0]  way_d [N_OPEN];
  logic        way_valid_d [N_OPEN];
  logic [19:0] expect_data_d [N_OPEN];
  logic [3:0]  expect_p_d [N_OPEN];
  logic [3:0]  expect_q_d [N_OPEN];
  logic        written [N_OPEN];

  // a committed header updates its entry in the next cycle, off the grant path
  logic        pending_new_q;
  logic        pending_join_q;
  logic        pending_match_q;
  logic [3:0]  pending_slot_q;
  logic [31:0] pending_stripe_q;
  logic        pending_full_q;
  logic [2:0]  pending_drive_q;
  logic [3:0]  pending_rows_q;
  logic [4:0]  pending_diags_q;
  logic [19:0] pending_symbols_q;
  logic        pending_close_q;
  logic [3:0]  pending_close_slot_q;
  logic        commit_error_q;
  logic [3:0]  commit_error_source_q;
  logic [3:0]  commit_error_entry_q;
  logic        commit_error_entry_valid_q;
  logic [31:0] commit_error_stripe_q;
  logic        last_error_q;
  logic        last_error_host_q;
  logic [31:0] last_host_stripe_q;
  logic [31:0] last_drive_stripe_q;
  logic [31:0] last_error_stripe;

  // tag check results act one cycle after c3
  logic tag_result_valid;
  logic [3:0] tag_result_slot;
  logic tag_result_new;
  logic tag_result_error;
  logic [3:0] tag_result_source;
  logic [1:0] tag_result_way;
  logic tag_result_way_valid;
  logic [19:0] tag_result_map;
  logic [31:0] tag_result_stripe;
  logic tag_result_named_valid;
  logic [3:0] tag_result_named_slot;

  logic [FIELD_BITS-1:0] fields_q [N_OPEN];
  logic [FIELD_BITS-1:0] fields_d [N_OPEN];

  logic [N_OPEN-1:0] valid;
  logic [N_OPEN-1:0] open_like;
  // registered comparisons of the skid heads' stripes with the entries' stripes
  logic [N_OPEN-1:0] host_key_match;
  logic [N_OPEN-1:0] host_set_match;
  logic [N_OPEN-1:0] drive_key_match;
  logic [N_OPEN-1:0] stripe_hit;
  logic [N_OPEN-1:0] host_hit;
  logic [N_OPEN-1:0] drive_hit;
  logic [N_OPEN-1:0] set_hit;
  logic [N_OPEN-1:0] open_hit;
  logic [N_OPEN-1:0] overlap;
  logic [N_OPEN-1:0] holds;
  logic [3:0]        qrows [N_OPEN];

  logic [3:0]  burst_rows;
  logic [4:0]  burst_diags;
  logic        burst_whole;
  logic [19:0] burst_symbols;
  logic [3:0]  host_rows;
  logic [4:0]  host_diags;
  logic        host_whole;
  logic [3:0]  drive_rows;
  logic [19:0] drive_symbols;
  logic [3:0]  ways_used;
  logic [3:0]  ways_open;
  logic        any_stripe_hit;
  logic        any_open_hit;
  logic        any_overlap;
  logic        any_free;
  logic        all_open;
  logic [3:0]  open_slot;
  logic [3:0]  free_slot;
  logic        any_holds;
  logic [3:0]  holds_slot;

  logic        commit_new;
  logic        commit_join;
  logic        commit_match;
  logic        commit_overflow;
  logic        commit_format;
  logic        commit_stray;

  // header footprint
  assign burst_rows = row_mask(check_row0, check_nsym);
  assign burst_diags = diag_mask(burst_rows, check_drive);
  assign burst_whole = burst_diags[4] | check_full;
  assign burst_symbols = symbol_mask(burst_rows, check_drive);

  // both heads are checked in parallel from their own fields, and the stream choice only selects
  // the result: the host side decides grants and waits, the drive-read side decides deltas
  assign host_rows = row_mask(host_row0, host_nsym);
  assign host_diags = diag_mask(host_rows, host_drive);
  assign host_whole = host_diags[4] | host_full;
  assign drive_rows = row_mask(drive_row0, drive_nsym);
  assign drive_symbols = symbol_mask(drive_rows, drive_drive);

  always_comb begin
    for (int e = 0; e < N_OPEN; e++) begin
      valid[e] = state_q[e] != ENTRY_FREE;
      open_like[e] = (state_q[e] == ENTRY_OPEN) | ((state_q[e] == ENTRY_ERROR) & ~closed_q[e]);
      // a header waits on every entry of its stripe, but joins, and hands deltas to, only an
      // entry whose parity holds
      stripe_hit[e] = valid[e] & host_key_match[e];
      host_hit[e] = stripe_hit[e] & ~untrusted_q[e];
      drive_hit[e] = valid[e] & drive_key_match[e] & ~untrusted_q[e];
      set_hit[e] = valid[e] & host_set_match[e];
      open_hit[e] = host_hit[e] & open_like[e];
      qrows[e] = diags_q[e][3:0] | {4{diags_q[e][4]}};
      overlap[e] = stripe_hit[e] & ~open_like[e] & (((rows_q[e] & host_rows) != 4'd0) | ((diags_q[e] & host_diags) != 5'd0) | diags_q[e][4] | host_whole);
      if (drive_drive == DRIVE_Q) begin
        holds[e] = drive_hit[e] & qrows[e][drive_row0];
      end else begin
        holds[e] = drive_hit[e] & rows_q[e][drive_row0];
      end
    end
  end

  // ways held in the header's set, and ways held by unclosed updates
  always_comb begin
    ways_used = 4'd0;
    ways_open = 4'd0;
    for (int e = 0; e < N_OPEN; e++) begin
      if (set_hit[e] & way_valid_q[e]) begin
        ways_used[way_q[e]] = 1'b1;
      end
      if (set_hit[e] & way_valid_q[e] & open_like[e]) begin
        ways_open[way_q[e]] = 1'b1;
      end
    end
  end

  always_comb begin
    any_stripe_hit = |stripe_hit;
    any_open_hit = |open_hit;
    any_overlap = |overlap;
    any_holds = |holds;
    any_free = ~&valid;
    all_open = &open_like;
    open_slot = 4'd0;
    holds_slot = 4'd0;
    free_slot = 4'd0;
    for (int e = N_OPEN - 1; e >= 0; e--) begin
      if (open_hit[e]) begin
        open_slot = 4'(e);
      end
      if (holds[e]) begin
        holds_slot = 4'(e);
      end
      if (!valid[e]) begin
        free_slot = 4'(e);
      end
    end
  end

  // the first entry of each kind as a one-hot vector, so entry fields are selected without the
  // encoded slot
  logic [N_OPEN-1:0] open_pick;
  logic [N_OPEN-1:0] holds_pick;

  always_comb begin
    for (int e = 0; e < N_OPEN; e++) begin
      open_pick[e] = open_hit[e];
      holds_pick[e] = holds[e];
      for (int o = 0; o < e; o++) begin
        if (open_hit[o]) begin
          open_pick[e] = 1'b0;
        end
        if (holds[o]) begin
          holds_pick[e] = 1'b0;
        end
      end
    end
  end

  // deltas must all be expected by the one closed update that holds them
  logic [N_OPEN-1:0] entry_expected;
  logic [N_OPEN-1:0] entry_complete;
  logic [N_OPEN-1:0] entry_refuses;

  always_comb begin
    for (int e = 0; e < N_OPEN; e++) begin
      if (drive_drive == DRIVE_P) begin
        entry_expected[e] = (expect_p_q[e] & drive_rows) == drive_rows;
      end else if (drive_drive == DRIVE_Q) begin
        entry_expected[e] = (expect_q_q[e] & drive_rows) == drive_rows;
      end else begin
        entry_expected[e] = (expect_data_q[e] & drive_symbols) == drive_symbols;
      end
      entry_complete[e] = (expect_data_q[e] & ~(drive_drive <= 3'd4 ? drive_symbols : 20'd0)) == 20'd0;
      entry_complete[e] = entry_complete[e] & ((expect_p_q[e] & ~(drive_drive == DRIVE_P ? drive_rows : 4'd0)) == 4'd0);
      entry_complete[e] = entry_complete[e] & ((expect_q_q[e] & ~(drive_drive == DRIVE_Q ? drive_rows : 4'd0)) == 4'd0);
      entry_refuses[e] = (state_q[e] != ENTRY_CLOSED) | full_q[e] | ~entry_expected[e];
    end
  end

  // the wait flag alone decides whether the header leaves its buffer, so it is formed from the
  // per-entry flags in parallel rather than through the encoded slot
  logic [N_OPEN-1:0] close_hit;
  logic [N_OPEN-1:0] error_state;
  logic [N_OPEN-1:0] full_vector;
  logic        host_wait;
  logic        drive_wait;

  always_comb begin
    for (int e = 0; e < N_OPEN; e++) begin
      close_hit[e] = pending_close_q & (pending_close_slot_q == 4'(e));
      error_state[e] = state_q[e] == ENTRY_ERROR;
      full_vector[e] = full_q[e];
    end
    if (any_open_hit) begin
      host_wait = (|(open_hit & close_hit)) | any_overlap;
    end else begin
      host_wait = any_overlap | (~any_free & ~all_open) | (any_free & ~any_stripe_hit & (ways_used == 4'hf) & (ways_open != 4'hf));
    end
    drive_wait = |(holds & close_hit);
    decision_wait = ~check_format_error & (check_host ? host_wait : drive_wait);
  end

  // grant, wait or drop
  logic open_closing;
  logic open_full;
  logic open_error;
  logic holds_closing;
  logic holds_error;
  logic holds_refuses;
  logic holds_complete;

  always_comb begin
    open_closing = |(open_pick & close_hit);
    open_full = |(open_pick & full_vector);
    open_error = |(open_pick & error_state);
    holds_closing = |(holds_pick & close_hit);
    holds_error = |(holds_pick & error_state);
    holds_refuses = |(holds_pick & entry_refuses);
    holds_complete = |(holds_pick & entry_complete);
  end

  always_comb begin
    decision_drop = 1'b0;
    decision_new = 1'b0;
    decision_slot = 4'd0;
    decision_full = 1'b0;
    decision_owned = 1'b0;
    decision_complete = 1'b0;
    commit_new = 1'b0;
    commit_join = 1'b0;
    commit_match = 1'b0;
    commit_overflow = 1'b0;
    commit_format = 1'b0;
    commit_stray = 1'b0;
    if (check_format_error) begin
      decision_drop = 1'b1;
      commit_format = 1'b1;
    end else if (check_host) begin
      // a close takes effect one cycle late, so a header of that entry waits a cycle
      if (open_closing) begin
        decision_slot = open_slot;
      end else if (any_open_hit) begin
        decision_slot = open_slot;
        decision_full = open_full;
        if (open_error) begin
          // the burst is dropped, but its rows and diagonals join the entry's footprint, so that
          // its deltas find the entry and are dropped with it
          decision_drop = 1'b1;
          decision_owned = 1'b1;
          commit_join = 1'b1;
        end else if (!any_overlap) begin
          commit_join = 1'b1;
          decision_owned = 1'b1;
        end
      end else if (any_overlap) begin
        decision_slot = open_slot;
      end else if (!any_free) begin
        decision_drop = all_open;
        commit_overflow = all_open;
      end else if (!any_stripe_hit & (ways_used == 4'hf)) begin
        decision_drop = ways_open == 4'hf;
        commit_overflow = ways_open == 4'hf;
      end else begin
        decision_new = 1'b1;
        decision_slot = free_slot;
        decision_full = check_full;
        decision_owned = 1'b1;
        commit_new = 1'b1;
      end
    end else begin
      decision_slot = holds_slot;
      if (holds_closing) begin
        decision_complete = 1'b0;
      end else if (!any_holds) begin
        decision_drop = 1'b1;
        commit_stray = 1'b1;
      end else if (holds_error) begin
        decision_drop = 1'b1;
      end else if (holds_refuses) begin
        decision_drop = 1'b1;
        commit_stray = 1'b1;
      end else begin
        commit_match = 1'b1;
        decision_complete = holds_complete;
      end
    end
    decision_ways_used = ways_used;
  end

  logic        do_commit;
  logic        abort_seen_q;

  logic        inject_seen_q;
  logic        clear_seen_q;
  logic        abort_request;
  logic        inject_request;
  logic        clear_request;
  logic [N_OPEN-1:0] abort_free;
  logic [N_OPEN-1:0] done_free;
  logic [N_OPEN-1:0] incomplete;
  logic [1:0]  abort_way_q [N_OPEN];
  logic [7:0]  abort_set_q [N_OPEN];
  logic        abort_invalidate_q [N_OPEN];

  assign do_commit = check_valid & check_commit & ~decision_wait;
  assign abort_request = abort_toggle_q != abort_seen_q;
  assign inject_request = inject_toggle_q != inject_seen_q;
  assign clear_request = error_clear_toggle_q != clear_seen_q;

  // a queued end burst of an aborted update can reach a slot that a new update has taken. The new
  // update's bursts queue behind it and the queue holds eight words, so that update's own end burst
  // has not started and its sent map does not yet cover its footprint.
  logic [N_OPEN-1:0] sent_all;

  always_comb begin
    for (int e = 0; e < N_OPEN; e++) begin
      sent_all[e] = ((rows_q[e] & ~sent_map[8*e +: 4]) == 4'd0) & ((qrows[e] & ~sent_map[8*e+4 +: 4]) == 4'd0);
    end
  end

  assign update_done = |done_free;

  // next state of every entry; later events win
  always_comb begin
    for (int e = 0; e < N_OPEN; e++) begin
      state_d[e] = state_q[e];
      closed_d[e] = closed_q[e];
      full_d[e] = full_q[e];
      stripe_d[e] = stripe_q[e];
      rows_d[e] = rows_q[e];
      diags_d[e] = diags_q[e];
      way_d[e] = way_q[e];
      way_valid_d[e] = way_valid_q[e];
      expect_data_d[e] = expect_data_q[e];
      expect_p_d[e] = expect_p_q[e];
      expect_q_d[e] = expect_q_q[e];
      written[e] = 1'b0;
      incomplete[e] = 1'b0;
      done_free[e] = 1'b0;

      if (pending_new_q & (pending_slot_q == 4'(e))) begin
        state_d[e] = ENTRY_OPEN;
        closed_d[e] = 1'b0;
        full_d[e] = pending_full_q;
        stripe_d[e] = pending_stripe_q;
        rows_d[e] = pending_full_q ? 4'hf : pending_rows_q;
        diags_d[e] = pending_full_q ? 5'h1f : pending_diags_q;
        way_valid_d[e] = 1'b0;
        expect_data_d[e] = 20'd0;
        expect_p_d[e] = 4'd0;
        expect_q_d[e] = 4'd0;
        written[e] = 1'b1;
      end
      if (pending_join_q & (pending_slot_q == 4'(e))) begin
        rows_d[e] = rows_q[e] | pending_rows_q;
        diags_d[e] = diags_q[e] | pending_diags_q;
        written[e] = 1'b1;
      end
      if (pending_match_q & (pending_slot_q == 4'(e))) begin
        if (pending_drive_q == DRIVE_P) begin
          expect_p_d[e] = expect_p_q[e] & ~pending_rows_q;
        end else if (pending_drive_q == DRIVE_Q) begin
          expect_q_d[e] = expect_q_q[e] & ~pending_rows_q;
        end else begin
          expect_data_d[e] = expect_data_q[e] & ~pending_symbols_q;
        end
        written[e] = 1'b1;
      end

      // a new update that fails keeps the way its check named, which the error log reports
      if (tag_result_valid & (tag_result_slot == 4'(e))) begin
        if (tag_result_error) begin
          state_d[e] = ENTRY_ERROR;
        end else begin
          expect_data_d[e] = tag_result_map;
        end
        if (tag_result_new) begin
          way_d[e] = tag_result_way;
          way_valid_d[e] = tag_result_way_valid;
        end
        written[e] = 1'b1;
      end

      // the running dirty map becomes the expected old-data set at close
      if (pending_close_q & (pending_close_slot_q == 4'(e))) begin
        closed_d[e] = 1'b1;
        if (state_q[e] == ENTRY_OPEN) begin
          state_d[e] = ENTRY_CLOSED;
          if (full_q[e]) begin
            incomplete[e] = expect_data_q[e] != full_data_q;
            expect_data_d[e] = 20'd0;
          end else begin
            expect_p_d[e] = rows_q[e];
            expect_q_d[e] = qrows[e];
          end
        end
        if (incomplete[e] | (tag_result_valid & tag_result_error & (tag_result_slot == 4'(e)))) begin
          state_d[e] = ENTRY_ERROR;
        end
        written[e] = 1'b1;
      end

      if (complete_valid & (complete_slot == 4'(e)) & (state_q[e] == ENTRY_CLOSED)) begin
        state_d[e] = ENTRY_FLUSH;
        written[e] = 1'b1;
      end

      if (done_valid & (done_slot == 4'(e)) & (state_q[e] == ENTRY_FLUSH) & sent_all[e]) begin
        state_d[e] = ENTRY_FREE;
        done_free[e] = 1'b1;
        written[e] = 1'b1;
      end

      // a flag raised in the cycle in which the entry frees has no effect
      if (parity_error_q[e] & valid[e] & ~done_free[e]) begin
        state_d[e] = ENTRY_ERROR;
        written[e] = 1'b1;
      end

      if (abort_free[e]) begin
        state_d[e] = ENTRY_FREE;
        written[e] = 1'b1;
      end

      if (state_d[e] == ENTRY_FREE) begin
        way_valid_d[e] = 1'b0;
      end
    end
  end

  always_comb begin
    for (int e = 0; e < N_OPEN; e++) begin
      fields_q[e] = {state_q[e], closed_q[e], full_q[e], stripe_q[e], rows_q[e], diags_q[e], way_q[e], way_valid_q[e], expect_data_q[e], expect_p_q[e], expect_q_q[e]};
      fields_d[e] = {state_d[e], closed_d[e], full_d[e], stripe_d[e], rows_d[e], diags_d[e], way_d[e], way_valid_d[e], expect_data_d[e], expect_p_d[e], expect_q_d[e]};
    end
  end

  // an aborted entry keeps dropping its update's host beats until hi_close. An untrusted entry takes
  // none of those beats, so its abort acts at once, and when its update is neither closed nor caught the
  // sweep marks the update's words ERROR rather than clearing them: the remaining bursts then fail on the word.
  // One abort acts at a time, and none while the tag still checks the way or sweeps the sets of the one before.
  logic [N_OPEN-1:0] abort_ready;
  logic              abort_hold;

  assign abort_hold = tag_sweep_valid | tag_invalidate_busy;

  always_comb begin
    for (int e = 0; e < N_OPEN; e++) begin
      abort_ready[e] = abort_pending_q[e] & (state_q[e] == ENTRY_ERROR) & (closed_q[e] | untrusted_q[e]);
    end
    for (int e = 0; e < N_OPEN; e++) begin
      abort_free[e] = abort_ready[e] & ~abort_hold;
      for (int o = 0; o < e; o++) begin
        if (abort_ready[o]) begin
          abort_free[e] = 1'b0;
        end
      end
    end
  end

  assign abort_free_any = |abort_ready & ~abort_hold;

  // the stripe of each entry after this clock edge, for the skid buffers' registered comparisons
  logic [31:0] stripe_next [N_OPEN];

  always_comb begin
    for (int e = 0; e < N_OPEN; e++) begin
      stripe_next[e] = stripe_d[e];
      if (inject_request & inject_entry_hit_q[e]) begin
        stripe_next[e] = stripe_d[e] ^ inject_stripe_bit_q;
      end
    end
  end

  // registered comparisons of both entries of each skid buffer with every entry's stripe. A
  // stripe changes only when a new update takes the entry (pending_new_q) or INJECT flips a bit
  // of it, so at most two stripes change in a cycle.
  logic [N_OPEN-1:0] stripe_change_a;
  logic [N_OPEN-1:0] stripe_change_b;
  logic [31:0]       stripe_value_a;
  logic [31:0]       stripe_value_b;
  logic [32*N_OPEN-1:0] stripe_next_flat;

  always_comb begin
    stripe_value_a = 32'd0;
    stripe_value_b = 32'd0;
    for (int e = 0; e < N_OPEN; e++) begin
      stripe_change_a[e] = pending_new_q & (pending_slot_q == 4'(e));
      stripe_change_b[e] = inject_request & inject_entry_hit_q[e];
      stripe_value_a = stripe_value_a | (stripe_change_a[e] ? stripe_next[e] : 32'd0);
      stripe_value_b = stripe_value_b | (stripe_change_b[e] ? stripe_next[e] : 32'd0);
      stripe_next_flat[32*e +: 32] = stripe_next[e];
    end
  end

  spc_key_match #(
    .N_KEYS(N_OPEN),
    .KEY_WIDTH(32),
    .SET_WIDTH(8)
  ) u_host_match (
    .clk(clk),
    .rst_n(rst_n),
    .keys_next(stripe_next_flat),
    .change_a_hit(stripe_change_a),
    .change_a(stripe_value_a),
    .change_b_hit(stripe_change_b),
    .change_b(stripe_value_b),
    .entry_write(host_key_write),
    .in_key(host_key_in),
    .entry_key0(host_key0),
    .entry_key1(host_key1),
    .head_sel(host_key_head_sel),
    .head_pop(host_pop),
    .key_match(host_key_match),
    .set_match(host_set_match),
    .key_ready()
  );

  spc_key_match #(
    .N_KEYS(N_OPEN),
    .KEY_WIDTH(32),
    .SET_WIDTH(8),
    .LATE_WRITE(1'b1)
  ) u_drive_match (
    .clk(clk),
    .rst_n(rst_n),
    .keys_next(stripe_next_flat),
    .change_a_hit(stripe_change_a),
    .change_a(stripe_value_a),
    .change_b_hit(stripe_change_b),
    .change_b(stripe_value_b),
    .entry_write(drive_key_write),
    .in_key(drive_key_in),
    .entry_key0(drive_key0),
    .entry_key1(drive_key1),
    .head_sel(drive_key_head_sel),
    .head_pop(drive_pop),
    .key_match(drive_key_match),
    .set_match(),
    .key_ready(drive_key_ready)
  );

  // the registered comparisons equal those of the stored stripes with the checked headers
  for (genvar e = 0; e < N_OPEN; e++) begin : g_match_check
    stripe_next_check: assert property (@(posedge clk) disable iff (!rst_n)
      ~$past(rst_n) | (stripe_q[e] == $past(stripe_next[e])));
    host_match_check: assert property (@(posedge clk) disable iff (!rst_n)
      ~check_valid | ~check_host | ((host_key_match[e] == (stripe_q[e] == host_stripe)) & (host_set_match[e] == (stripe_q[e][7:0] == host_stripe[7:0]))));
    drive_match_check: assert property (@(posedge clk) disable iff (!rst_n)
      check_host | ~check_valid | (drive_key_match[e] == (stripe_q[e] == drive_stripe)));
  end

  // entry registers; injection flips a stored bit after the parity is formed
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int e = 0; e < N_OPEN; e++) begin
        state_q[e] <= ENTRY_FREE;
        closed_q[e] <= 1'b0;
        full_q[e] <= 1'b0;
        stripe_q[e] <= 32'd0;
        rows_q[e] <= 4'd0;
        diags_q[e] <= 5'd0;
        way_q[e] <= 2'd0;
        way_valid_q[e] <= 1'b0;
        expect_data_q[e] <= 20'd0;
        expect_p_q[e] <= 4'd0;
        expect_q_q[e] <= 4'd0;
        parity_q[e] <= 1'b0;
      end
    end else begin
      for (int e = 0; e < N_OPEN; e++) begin
        state_q[e] <= state_d[e];
        closed_q[e] <= closed_d[e];
        full_q[e] <= full_d[e];
        stripe_q[e] <= stripe_d[e];
        rows_q[e] <= rows_d[e];
        diags_q[e] <= diags_d[e];
        way_q[e] <= way_d[e];
        way_valid_q[e] <= way_valid_d[e];
        expect_data_q[e] <= expect_data_d[e];
        expect_p_q[e] <= expect_p_d[e];
        expect_q_q[e] <= expect_q_d[e];
        if (written[e]) begin
          parity_q[e] <= ^fields_d[e];
        end
        if (inject_request & inject_entry_hit_q[e]) begin
          if (inject_parity_q) begin
            parity_q[e] <= ~(written[e] ? ^fields_d[e] : parity_q[e]);
          end
          // bit by bit, so the next stripe value is not multiplexed by the bit number
          for (int b = 0; b < 32; b++) begin
            if (inject_stripe_bit_q[b]) begin
              stripe_q[e][b] <= ~stripe_d[e][b];
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_new_q <= 1'b0;
      pending_join_q <= 1'b0;
      pending_match_q <= 1'b0;
      pending_slot_q <= 4'd0;
      pending_stripe_q <= 32'd0;
      pending_full_q <= 1'b0;
      pending_drive_q <= 3'd0;
      pending_rows_q <= 4'd0;
      pending_diags_q <= 5'd0;
      pending_symbols_q <= 20'd0;
      pending_close_q <= 1'b0;
      pending_close_slot_q <= 4'd0;
      commit_error_q <= 1'b0;
      commit_error_source_q <= 4'd0;
      commit_error_entry_q <= 4'd0;
      commit_error_entry_valid_q <= 1'b0;
      commit_error_stripe_q <= 32'd0;
      last_error_q <= 1'b0;
      last_error_host_q <= 1'b0;
      last_host_stripe_q <= 32'd0;
      last_drive_stripe_q <= 32'd0;
    end else begin
      pending_new_q <= do_commit & commit_new;
      pending_join_q <= do_commit & commit_join;
      pending_match_q <= do_commit & commit_match;
      pending_slot_q <= decision_slot;
      pending_stripe_q <= check_stripe;
      pending_full_q <= check_full;
      pending_drive_q <= check_drive;
      pending_rows_q <= burst_rows;
      pending_diags_q <= burst_diags;
      pending_symbols_q <= burst_symbols;
      pending_close_q <= close_valid;
      pending_close_slot_q <= close_slot;
      commit_error_q <= do_commit & (commit_overflow | commit_format | commit_stray);
      commit_error_source_q <= commit_overflow ? ERR_OVERFLOW : commit_format ? ERR_FORMAT : ERR_STRAY_DELTA;
      commit_error_entry_q <= decision_slot;
      commit_error_entry_valid_q <= commit_stray & any_holds;
      commit_error_stripe_q <= check_stripe;
      last_error_q <= last_error_valid;
      // both heads are kept and the stream choice picks one behind the registers
      last_error_host_q <= last_error_host;
      last_host_stripe_q <= host_stripe;
      last_drive_stripe_q <= drive_stripe;
    end
  end



  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_result_valid <= '0;
      tag_result_slot <= '0;
      tag_result_new <= '0;
      tag_result_error <= '0;
      tag_result_source <= '0;
      tag_result_way <= '0;
      tag_result_way_valid <= '0;
      tag_result_map <= '0;
      tag_result_stripe <= '0;
      tag_result_named_valid <= '0;
      tag_result_named_slot <= '0;
    end else begin
      tag_result_valid <= tag_in_valid;
      tag_result_slot <= tag_in_slot;
      tag_result_new <= tag_in_new;
      tag_result_error <= tag_in_error;
      tag_result_source <= tag_in_source;
      tag_result_way <= tag_in_way;
      tag_result_way_valid <= tag_in_way_valid;
      tag_result_map <= tag_in_map;
      tag_result_stripe <= tag_in_stripe;
      tag_result_named_valid <= tag_in_named_valid;
      tag_result_named_slot <= tag_in_named_slot;
    end
  end

  // parity check tree, registered
  always_comb begin
    for (int e = 0; e < N_OPEN; e++) begin
      mismatch[e] = valid[e] & ((^fields_q[e]) != parity_q[e]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int e = 0; e < N_OPEN; e++) begin
        parity_error_q[e] <= 1'b0;
        untrusted_q[e] <= 1'b0;
      end
      caught_q <= '0;
      mismatch_q <= '0;
      parity_late_q <= '0;
    end else begin
      for (int e = 0; e < N_OPEN; e++) begin
        // one cycle per error: the state reads ERROR only one cycle after the registered flag
        parity_error_q[e] <= mismatch[e] & (state_q[e] != ENTRY_ERROR) & ~parity_error_q[e];
        // an entry in ERROR is not written again, so its mismatch stays until the entry is freed
        parity_late_q[e] <= mismatch[e] & (state_q[e] == ENTRY_ERROR) & ~mismatch_q[e];
        mismatch_q[e] <= mismatch[e];
        if (state_d[e] == ENTRY_FREE) begin
          untrusted_q[e] <= 1'b0;
        end else if ((inject_request & inject_entry_hit_q[e]) | mismatch[e]) begin
          untrusted_q[e] <= 1'b1;
        end
        if (state_d[e] == ENTRY_FREE) begin
          caught_q[e] <= 1'b0;
        end else if (tag_result_valid & tag_result_error & tag_result_named_valid & (tag_result_named_slot == 4'(e)) & untrusted_q[e] & (state_q[e] == ENTRY_ERROR)) begin
          caught_q[e] <= 1'b1;
        end
      end
    end
  end

  // abort requests
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      abort_seen_q <= 1'b0;
      inject_seen_q <= 1'b0;
      clear_seen_q <= 1'b0;
      abort_done_count <= 2'd0;
      for (int e = 0; e < N_OPEN; e++) begin
        abort_pending_q[e] <= 1'b0;
        abort_way_q[e] <= 2'd0;
        abort_set_q[e] <= 8'd0;
        abort_invalidate_q[e] <= 1'b0;
      end
    end else begin
      abort_seen_q <= abort_toggle_q;
      inject_seen_q <= inject_toggle_q;
      clear_seen_q <= error_clear_toggle_q;
      // an abort is done when the tag sweep after it has ended. A count rather than a toggle: ctl_clk
      // samples it every second core cycle, and two steps between samples would cancel a toggle
      if (tag_sweep_done) begin
        abort_done_count <= abort_done_count + 2'd1;
      end
      for (int e = 0; e < N_OPEN; e++) begin
        if (abort_free[e]) begin
          abort_pending_q[e] <= 1'b0;
        end
        // an abort of an entry that is not in error is ignored
        if (abort_request & (abort_entry_q == 4'(e)) & (state_q[e] == ENTRY_ERROR)) begin
          abort_pending_q[e] <= 1'b1;
          abort_way_q[e] <= abort_way_in_q;
          abort_set_q[e] <= abort_set_in_q;
          abort_invalidate_q[e] <= abort_invalidate_in_q;
        end
      end
    end
  end

  // tag state writes: flush at close, done when the stripe's last entry frees; every abort sweeps the tag for
  // its slot, and one with INVALIDATE first checks the set and way that firmware gave
  logic        done_last_of_stripe;

  always_comb begin
    done_last_of_stripe = 1'b1;
    for (int o = 0; o < N_OPEN; o++) begin
      if ((4'(o) != done_slot) & valid[o] & (stripe_q[o] == stripe_q[done_slot])) begin
        done_last_of_stripe = 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_flush_valid <= 1'b0;
      tag_done_valid <= 1'b0;
      tag_invalidate_valid <= 1'b0;
      tag_sweep_valid <= 1'b0;
      tag_flush_set <= 8'd0;
      tag_flush_way <= 2'd0;
      tag_done_set <= 8'd0;
      tag_done_way <= 2'd0;
      tag_invalidate_set <= 8'd0;
      tag_invalidate_way <= 2'd0;
      tag_invalidate_slot <= 4'd0;
      tag_sweep_mark <= 1'b0;
    end else begin
      tag_flush_valid <= pending_close_q & (state_q[pending_close_slot_q] == ENTRY_OPEN) & way_valid_q[pending_close_slot_q];
      tag_flush_set <= stripe_q[pending_close_slot_q][7:0];
      tag_flush_way <= way_q[pending_close_slot_q];
      tag_done_valid <= done_valid & done_free[done_slot] & done_last_of_stripe & way_valid_q[done_slot];
      tag_done_set <= stripe_q[done_slot][7:0];
      tag_done_way <= way_q[done_slot];
      tag_invalidate_valid <= 1'b0;
      tag_sweep_valid <= |abort_free;
      for (int e = 0; e < N_OPEN; e++) begin
        if (abort_free[e]) begin
          tag_invalidate_valid <= abort_invalidate_q[e] & (closed_q[e] | caught_q[e]);
          tag_invalidate_set <= abort_set_q[e];
          tag_invalidate_way <= abort_way_q[e];
          tag_invalidate_slot <= 4'(e);
          tag_sweep_mark <= ~closed_q[e] & ~caught_q[e];
        end
      end
    end
  end

  assign last_error_stripe = last_error_host_q ? last_host_stripe_q : last_drive_stripe_q;

  // error log: one record; every entry that goes to ERROR is logged once, errors without an entry
  // only when the log is empty, and every error is counted
  logic [2:0]  report_source_q [N_OPEN];
  logic [2:0]  report_source_d [N_OPEN];
  logic        report_any;
  logic [3:0]  report_entry;
  logic        report_load;
  logic        log_valid;
  logic [3:0]  log_source;
  logic [3:0]  log_entry;
  logic        log_entry_valid;
  logic [7:0]  log_set;
  logic [31:0] log_stripe;
  logic [4:0]  error_events;

  // source of an entry's error until the log takes it
  always_comb begin
    for (int e = 0; e < N_OPEN; e++) begin
      report_source_d[e] = report_source_q[e];
      if ((state_q[e] != ENTRY_ERROR) & (state_d[e] == ENTRY_ERROR)) begin
        if (incomplete[e]) begin
          report_source_d[e] = ERR_INCOMPLETE[2:0];
        end
        if (parity_error_q[e] & valid[e] & ~done_free[e]) begin
          report_source_d[e] = ERR_ENTRY_PARITY[2:0];
        end
        if (tag_result_valid & tag_result_error & (tag_result_slot == 4'(e))) begin
          report_source_d[e] = tag_result_source[2:0];
        end
      end
      if ((report_load & (report_entry == 4'(e))) | (state_d[e] == ENTRY_FREE)) begin
        report_source_d[e] = 3'd0;
      end
    end
  end

  always_comb begin
    report_any = 1'b0;
    report_entry = 4'd0;
    for (int e = N_OPEN - 1; e >= 0; e--) begin
      if (report_source_q[e] != 3'd0) begin
        report_any = 1'b1;
        report_entry = 4'(e);
      end
    end
  end

  // a clear loads the next entry in the same cycle, so the log does not go empty in between
  assign report_load = report_any & (clear_request | ~error_valid);

  always_comb begin
    log_valid = 1'b0;
    log_source = 4'd0;
    log_entry = 4'd0;
    log_entry_valid = 1'b0;
    log_set = 8'd0;
    log_stripe = 32'd0;
    error_events = 5'd0;
    if (commit_error_q) begin
      error_events = error_events + 5'd1;
      log_valid = 1'b1;
      log_source = commit_error_source_q;
      log_entry = commit_error_entry_q;
      log_entry_valid = commit_error_entry_valid_q;
      log_set = commit_error_stripe_q[7:0];
      log_stripe = commit_error_stripe_q;
    end
    if (last_error_q) begin
      error_events = error_events + 5'd1;
      log_valid = 1'b1;
      log_source = ERR_FORMAT;
      log_entry_valid = 1'b0;
      log_set = last_error_stripe[7:0];
      log_stripe = last_error_stripe;
    end
    if (|incomplete) begin
      error_events = error_events + 5'd1;
    end
    // an entry's parity_error_q and parity_late_q are never set together (ERROR or not)
    for (int e = 0; e < N_OPEN; e++) begin
      if ((parity_error_q[e] & valid[e] & ~done_free[e]) | parity_late_q[e]) begin
        error_events = error_events + 5'd1;
      end
    end
    if (tag_result_valid & tag_result_error) begin
      error_events = error_events + 5'd1;
    end
  end

  // errors without an entry are written one cycle after the event, off the grant path
  logic        log_valid_q;
  logic [3:0]  log_source_q;
  logic [3:0]  log_entry_q;
  logic        log_entry_valid_q;
  logic [7:0]  log_set_q;
  logic [31:0] log_stripe_q;
  logic [4:0]  error_events_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int e = 0; e < N_OPEN; e++) begin
        report_source_q[e] <= 3'd0;
      end
      log_valid_q <= 1'b0;
      log_source_q <= 4'd0;
      log_entry_q <= 4'd0;
      log_entry_valid_q <= 1'b0;
      log_set_q <= 8'd0;
      log_stripe_q <= 32'd0;
      error_events_q <= 5'd0;
    end else begin
      for (int e = 0; e < N_OPEN; e++) begin
        report_source_q[e] <= report_source_d[e];
      end
      log_valid_q <= log_valid;
      log_source_q <= log_source;
      log_entry_q <= log_entry;
      log_entry_valid_q <= log_entry_valid;
      log_set_q <= log_set;
      log_stripe_q <= log_stripe;
      error_events_q <= error_events;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_valid <= 1'b0;
      error_entry <= 4'd0;
      error_entry_valid <= 1'b0;
      error_way <= 2'd0;
      error_way_valid <= 1'b0;
      error_set <= 8'd0;
      error_source <= 4'd0;
      error_stripe <= 32'd0;
      error_sent <= 8'd0;
      error_count <= 16'd0;
    end else begin
      if (report_load) begin
        error_valid <= 1'b1;
        error_entry <= report_entry;
        error_entry_valid <= 1'b1;
        error_way <= way_q[report_entry];
        error_way_valid <= way_valid_q[report_entry];
        error_set <= stripe_q[report_entry][7:0];
        error_source <= {1'b0, report_source_q[report_entry]};
        error_stripe <= stripe_q[report_entry];
        error_sent <= sent_map[8*report_entry +: 8];
      end else if (clear_request) begin
        error_valid <= 1'b0;
      end else if (log_valid_q & ~error_valid) begin
        error_valid <= 1'b1;
        error_entry <= log_entry_q;
        error_entry_valid <= log_entry_valid_q;
        error_way <= 2'd0;
        error_way_valid <= 1'b0;
        error_set <= log_set_q;
        error_source <= log_source_q;
        error_stripe <= log_stripe_q;
        error_sent <= log_entry_valid_q ? sent_map[8*log_entry_q +: 8] : 8'd0;
      end
      if (error_count > 16'hffff - 16'(error_events_q)) begin
        error_count <= 16'hffff;
      end else begin
        error_count <= error_count + 16'(error_events_q);
      end
    end
  end

  // status views
  always_comb begin
    slot_open = '0;
    slot_flush = '0;
    slot_error = '0;
    slot_error_next = '0;
    slot_word_open = '0;
    slot_full = '0;
    slot_rows = '0;
    slot_qrows = '0;
    slot_stripe = '0;
    entry_state = '0;
    entries_used = 5'd0;
    for (int e = 0; e < N_OPEN; e++) begin
      slot_open[e] = (state_q[e] == ENTRY_OPEN) | (state_q[e] == ENTRY_CLOSED);
      slot_flush[e] = state_q[e] == ENTRY_FLUSH;
      slot_error[e] = state_q[e] == ENTRY_ERROR;
      slot_error_next[e] = state_d[e] == ENTRY_ERROR;
      // an unclosed entry that has written its tag word
      slot_word_open[e] = open_like[e] & way_valid_q[e];
      slot_full[e] = full_q[e];
      slot_rows[4*e +: 4] = rows_q[e];
      slot_qrows[4*e +: 4] = qrows[e];
      slot_stripe[32*e +: 32] = stripe_q[e];
      entry_state[4*e +: 4] = {1'b0, state_q[e]};
      entries_used = entries_used + {4'd0, valid[e]};
    end
  end

  assign table_empty = ~|valid;

endmodule
