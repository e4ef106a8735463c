module spc_tag
  import spc_pkg::*;
(
  input  logic         clk,
  input  logic         macro_clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         init_start,
  output logic         init_busy,
  output logic         init_busy_next,

  // header read, c1
  input  logic         quiesce_next,
  input  logic         host_valid,
  input  logic         host_first,
  input  logic         host_last,
  input  logic         drive_valid,
  input  logic         drive_first,
  input  logic         prio_host,
  input  logic [7:0]   read_set,
  input  logic         read_valid_c2,
  input  logic [3:0]   read_slot,
  input  logic         read_new,
  input  logic [31:0]  read_stripe,
  input  logic [19:0]  read_symbols,
  input  logic [3:0]   read_ways_used,
  output logic         tag_busy,
  // the header read of this cycle, for the assertion in spc_top that the arbiter's copy of the stream choice agrees
  output logic         header_read,

  // check result, c3
  output logic         result_valid,
  output logic [3:0]   result_slot,
  output logic         result_new,
  output logic         result_error,
  output logic [3:0]   result_source,
  output logic [1:0]   result_way,
  output logic         result_way_valid,
  output logic [19:0]  result_map,
  output logic [31:0]  result_stripe,
  output logic         result_named_valid,
  output logic [3:0]   result_named_slot,
  input  logic [SLOTS-1:0] slot_error,
  input  logic [SLOTS-1:0] slot_word_open,

  // state writes from the lock table
  input  logic         flush_valid,
  input  logic [7:0]   flush_set,
  input  logic [1:0]   flush_way,
  input  logic         done_valid,
  input  logic [7:0]   done_set,
  input  logic [1:0]   done_way,
  input  logic         invalidate_valid,
  input  logic [7:0]   invalidate_set,
  input  logic [1:0]   invalidate_way,
  input  logic [3:0]   invalidate_slot,
  output logic         invalidate_busy,
  input  logic         sweep_valid,
  input  logic         sweep_mark,
  output logic         sweep_done,
  input  logic         abort_free_any,

  // control port
  input  logic         lookup_toggle,
  input  logic [31:0]  lookup_stripe,
  output logic         lookup_done_toggle,
  output logic         lookup_hit,
  output logic [1:0]   lookup_way,
  output logic [2:0]   lookup_state,
  output logic [3:0]   lookup_slot,
  output logic [19:0]  lookup_dirty,
  input  logic         inject_tag_toggle,

  // self-test
  input  logic         bist_en,
  input  logic         bist_men,
  input  logic         bist_wen,
  input  logic         bist_ren,
  input  logic [7:0]   bist_addr,
  input  logic         bist_fill,
  input  logic         bist_flip0,
  output logic [255:0] tag_capture
);

  localparam int AGE_LSB = 53;

  // port control
  logic        wen;
  logic [7:0]  addr;
  logic [63:0] din [4];
  logic [63:0] bm [4];
  logic [3:0]  way_enable;
  logic [3:0]  way_write_q;
  logic        lookup_ready_q;
  logic [63:0] dout [4];
  logic [63:0] word_q [4];

  // pending state writes
  logic        flush_pending_q;
  logic [7:0]  flush_set_q;
  logic [1:0]  flush_way_q;
  logic        done_pending_q;
  logic [7:0]  done_set_q;
  logic [1:0]  done_way_q;
  logic        invalidate_pending_q;
  logic        state_slot_q;

  // checked invalidation: read the set, then clear the way only if its word is the aborted entry's
  logic        check_read_q;
  logic        check_c2_q;
  logic        check_c3_q;
  logic        check_ok_q;
  logic        check_write_q;

  // sweep after every abort: each set is read once, and every way whose word names the aborted slot in OPEN or
  // FLUSH is cleared. Bit 8 of the count is set once every set has been read.
  logic        sweep_pending_q;
  logic [8:0]  sweep_count_q;
  logic [8:0]  sweep_count_next;
  logic        sweep_read_q;
  logic        sweep_c2_q;
  logic        sweep_c3_q;
  logic [7:0]  sweep_c2_set_q;
  logic [7:0]  sweep_c3_set_q;
  logic        sweep_ok_q;
  logic        sweep_write_q;
  logic [7:0]  sweep_set_q;
  logic [3:0]  sweep_mask_q;
  logic [3:0]  sweep_clear;
  logic        sweep_found;
  logic        sweep_read_next;
  logic        sweep_end;

  // pipeline stages
  logic        c2_new_q;
  logic [3:0]  c2_slot_q;
  logic [31:0] c2_stripe_q;
  logic [19:0] c2_symbols_q;
  logic [3:0]  c2_ways_used_q;
  logic        c3_valid_q;
  logic        c3_new_q;
  logic [3:0]  c3_slot_q;
  logic [31:0] c3_stripe_q;
  logic [23:0] c3_compare_tag_q;
  logic [19:0] c3_symbols_q;
  logic [3:0]  c3_ways_used_q;
  logic        c4_write_q;
  logic [7:0]  c4_set_q;
  logic [63:0] c4_word_q;
  logic [1:0]  c4_way_q;
  logic [7:0]  c4_ages_q;

  logic        lookup_seen_q;
  logic        lookup_pending_q;
  logic        lookup_c2_q;
  logic        lookup_c3_q;
  logic        inject_seen_q;
  logic        inject_pending_q;
  logic        init_active_q;
  logic [7:0]  init_count_q;

  logic        do_event;
  logic        do_read;
  logic        do_lookup;
  logic        lookup_ready;
  logic        header_ready;
  logic        write_access;
  logic        lookup_request;
  logic        read_request;
  logic        lookup_waiting;
  logic        flush_drop;
  logic        done_drop;
  logic        check_start;
  logic        check_ok;
  logic        state_slot_next;
  logic        flush_next;
  logic        done_next;

  assign lookup_request = lookup_toggle != lookup_seen_q;
  // a host header is checked at least four cycles after the previous one, so its read never meets
  // that burst's write-back
  assign do_event = ~init_active_q & ~c4_write_q & ~check_read_q & ~check_write_q & ~sweep_write_q & state_slot_q & (flush_pending_q | done_pending_q);
  assign lookup_ready = ~write_access & lookup_pending_q & ~lookup_c2_q & ~lookup_c3_q & ~check_read_q & ~flush_pending_q & ~done_pending_q;
  assign do_lookup = lookup_ready & ~read_request;
  assign lookup_waiting = lookup_pending_q & ~lookup_c2_q & ~lookup_c3_q;

  // a state write belongs to the word as its own update left it: a header write-back to that word
  // while the write waits comes from a newer update, and the write is dropped
  assign flush_drop = c4_write_q & flush_pending_q & (c4_set_q == flush_set_q) & (c4_way_q == flush_way_q);
  assign done_drop = c4_write_q & done_pending_q & (c4_set_q == done_set_q) & (c4_way_q == done_way_q);

  // the invalidation reads its word once no header write-back is in flight, so the word it checks
  // is the newest; header reads stay blocked until it has been written
  assign check_start = invalidate_pending_q & ~check_read_q & ~check_c2_q & ~check_c3_q & ~init_active_q & ~c3_valid_q & ~read_valid_c2;
  // the lock table holds its set, way and slot and issues no other invalidation while this is high
  assign invalidate_busy = invalidate_pending_q | check_ok_q | check_write_q | sweep_pending_q;

  // state writes, DONE first, take only cycles in which no host header can read: the cycle after a
  // host beat that is not the last of its burst, after no host beat, or one in which headers are held
  // for another reason. A header may read a word whose state write still waits; its write-back
  // then overwrites or drops that write.
  always_comb begin
    flush_next = flush_valid | (flush_pending_q & ~(do_event & ~done_pending_q) & ~flush_drop);
    done_next = done_valid | (done_pending_q & ~do_event & ~done_drop);
    state_slot_next = ~(host_valid & host_last) | quiesce_next | lookup_waiting;
  end

  // the busy flag holds host headers back; it is the OR of the next values of the flags and of the
  // terms below, kept in a register of its own
  logic tag_busy_next;
  logic header_block_next;
  logic tag_busy_q;

  always_comb begin
    tag_busy_next = invalidate_valid | init_start;
    tag_busy_next = tag_busy_next | invalidate_pending_q | check_ok_q;
    // no host header is checked while the sweep runs, so no new word can name the aborted slot
    tag_busy_next = tag_busy_next | sweep_valid | sweep_pending_q;
    tag_busy_next = tag_busy_next | ((flush_next | done_next) & state_slot_next);
    tag_busy_next = tag_busy_next | (init_active_q & (init_count_q != 8'hff));
    // a waiting lookup takes the next free cycle ahead of a host header, and a header is not
    // checked in the cycle after an abort frees its entry, since the invalidation is not yet pending
    header_block_next = tag_busy_next | lookup_waiting | abort_free_any;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_busy_q <= 1'b1;
    end else begin
      tag_busy_q <= header_block_next;
    end
  end

  assign tag_busy = tag_busy_q;
  // the arbiter's choice of a host header for the check, formed here next to the macros; a port
  // free of other work and a block not quiescing for self-test come from one register
  logic read_allowed_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_allowed_q <= 1'b0;
    end else begin
      read_allowed_q <= ~header_block_next & ~quiesce_next;
    end
  end

  assign header_ready = read_allowed_q & host_valid & host_first;
  assign read_request = header_ready & (prio_host | ~(drive_valid & drive_first));
  assign do_read = read_request;
  assign header_read = read_request;

  read_never_meets_write_back: assert property (@(posedge clk) disable iff (!rst_n) !(read_request & c4_write_q));
  assign init_busy = init_active_q;
  assign init_busy_next = init_start | (init_active_q & (init_count_q != 8'hff));

  // one access a cycle: initialization, the burst's write-back, invalidation, state writes, header
  // read, lookup. A write is due when the write-back flag is set, during initialization, or when a
  // state write waits and its slot flag is set. A register of its own holds that choice for the
  // macro pins, and the read enters last.
  logic [7:0]  write_addr;
  logic [3:0]  write_way_men;

  write_access_is_current: assert property (@(posedge clk) disable iff (!rst_n) write_access == (c4_write_q | init_active_q | check_write_q | sweep_write_q | ((flush_pending_q | done_pending_q) & ~check_read_q & state_slot_q)));
  flush_never_lost: assert property (@(posedge clk) disable iff (!rst_n) !(flush_valid & flush_pending_q & ~(do_event & ~done_pending_q) & ~flush_drop));
  done_never_lost: assert property (@(posedge clk) disable iff (!rst_n) !(done_valid & done_pending_q & ~do_event & ~done_drop));
  flush_never_meets_write_back: assert property (@(posedge clk) disable iff (!rst_n) !(flush_valid & c4_write_q & (c4_set_q == flush_set) & (c4_way_q == flush_way)));
  done_never_meets_write_back: assert property (@(posedge clk) disable iff (!rst_n) !(done_valid & c4_write_q & (c4_set_q == done_set) & (c4_way_q == done_way)));
  check_read_alone: assert property (@(posedge clk) disable iff (!rst_n) !(check_read_q & (header_ready | write_access | c4_write_q)));
  invalidate_one_at_a_time: assert property (@(posedge clk) disable iff (!rst_n) !(invalidate_valid & invalidate_busy));
  sweep_one_at_a_time: assert property (@(posedge clk) disable iff (!rst_n) !(sweep_valid & sweep_pending_q));
  sweep_read_alone: assert property (@(posedge clk) disable iff (!rst_n) !(sweep_read_q & (header_ready | write_access | lookup_ready_q | check_read_q)));
  sweep_holds_headers: assert property (@(posedge clk) disable iff (!rst_n) !(sweep_pending_q & (header_ready | ~tag_busy_q)));
  sweep_slot_held: assert property (@(posedge clk) disable iff (!rst_n) ~sweep_pending_q | sweep_valid | $stable(invalidate_slot));

  always_comb begin
    write_addr = 8'd0;
    write_way_men = 4'd0;
    for (int w = 0; w < 4; w++) begin
      din[w] = 64'd0;
      bm[w] = 64'd0;
    end
    if (init_active_q) begin
      write_addr = init_count_q;
      write_way_men = 4'hf;
      for (int w = 0; w < 4; w++) begin
        bm[w] = {64{1'b1}};
      end
    end else if (c4_write_q) begin
      write_addr = c4_set_q;
      write_way_men = 4'hf;
      for (int w = 0; w < 4; w++) begin
        if (c4_way_q == 2'(w)) begin
          din[w] = c4_word_q;
          bm[w] = {64{1'b1}};
        end else begin
          din[w][AGE_LSB +: 2] = c4_ages_q[2*w +: 2];
          bm[w][AGE_LSB +: 2] = 2'b11;
        end
      end
    end else if (check_write_q) begin
      write_addr = invalidate_set;
      write_way_men[invalidate_way] = 1'b1;
      for (int w = 0; w < 4; w++) begin
        bm[w] = {64{1'b1}};
      end
    end else if (sweep_write_q) begin
      write_addr = sweep_set_q;
      write_way_men = sweep_mask_q;
      for (int w = 0; w < 4; w++) begin
        if (sweep_mark) begin
          din[w][27:25] = TAG_ERROR;
          bm[w][27:25] = 3'b111;
        end else begin
          bm[w] = {64{1'b1}};
        end
      end
    end else if (done_pending_q) begin
      write_addr = done_set_q;
      write_way_men[done_way_q] = 1'b1;
      for (int w = 0; w < 4; w++) begin
        din[w][27:25] = TAG_DONE;
        bm[w][27:25] = 3'b111;
      end
    end else if (flush_pending_q) begin
      write_addr = flush_set_q;
      write_way_men[flush_way_q] = 1'b1;
      for (int w = 0; w < 4; w++) begin
        din[w][27:25] = TAG_FLUSH;
        bm[w][27:25] = 3'b111;
      end
    end
  end

  // a lookup yields to a read, so either one enables the port. A host header enables the port
  // even when the drive-read header has the check this cycle: that read is not used, and the
  // enable does not wait for the other stream, which enters on the far side of the block.
  assign way_enable = way_write_q | {4{header_ready | lookup_ready_q | check_read_q | sweep_read_q}};
  assign wen = write_access;
  assign addr = write_access ? write_addr : (do_read ? read_set : (check_read_q ? invalidate_set : (sweep_read_q ? sweep_count_q[7:0] : lookup_stripe[7:0])));

  for (genvar w = 0; w < 4; w++) begin : g_way
    spc_tag_ram u_tag_ram (
      .clk(macro_clk),
      .scan_en(scan_en),
      .men(way_enable[w]),
      .wen(wen),
      .ren(~wen),
      .addr(addr),
      .din(din[w]),
      .bm(bm[w]),
      .dout(dout[w]),
      .bist_en(bist_en),
      .bist_men(bist_men),
      .bist_wen(bist_wen),
      .bist_ren(bist_ren),
      .bist_addr(bist_addr),
      .bist_fill(bist_fill),
      .bist_flip0(bist_flip0)
    );

    // capture with no logic in front
    always_ff @(posedge clk) begin
      word_q[w] <= dout[w];
    end

    assign tag_capture[64*w +: 64] = word_q[w];
  end

  // state writes wait for a free port cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_pending_q <= 1'b0;
      flush_set_q <= 8'd0;
      flush_way_q <= 2'd0;
      done_pending_q <= 1'b0;
      done_set_q <= 8'd0;
      done_way_q <= 2'd0;
      invalidate_pending_q <= 1'b0;
      check_read_q <= 1'b0;
      check_c2_q <= 1'b0;
      check_c3_q <= 1'b0;
      check_ok_q <= 1'b0;
      check_write_q <= 1'b0;
      state_slot_q <= 1'b0;
    end else begin
      state_slot_q <= state_slot_next;
      if (do_event & done_pending_q) begin
        done_pending_q <= 1'b0;
      end else if (do_event) begin
        flush_pending_q <= 1'b0;
      end
      if (flush_drop) begin
        flush_pending_q <= 1'b0;
      end
      if (done_drop) begin
        done_pending_q <= 1'b0;
      end
      check_read_q <= check_start;
      check_c2_q <= check_read_q;
      check_c3_q <= check_c2_q;
      check_ok_q <= check_c3_q & check_ok;
      check_write_q <= check_ok_q;
      if (check_c3_q) begin
        invalidate_pending_q <= 1'b0;
      end
      if (invalidate_valid) begin
        invalidate_pending_q <= 1'b1;
      end
      if (flush_valid) begin
        flush_pending_q <= 1'b1;
        flush_set_q <= flush_set;
        flush_way_q <= flush_way;
      end
      if (done_valid) begin
        done_pending_q <= 1'b1;
        done_set_q <= done_set;
        done_way_q <= done_way;
      end
    end
  end

  // header pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c2_new_q <= 1'b0;
      c2_slot_q <= 4'd0;
      c2_stripe_q <= 32'd0;
      c2_symbols_q <= 20'd0;
      c2_ways_used_q <= 4'd0;
      c3_valid_q <= 1'b0;
      c3_new_q <= 1'b0;
      c3_slot_q <= 4'd0;
      c3_stripe_q <= 32'd0;
      c3_compare_tag_q <= 24'd0;
      c3_symbols_q <= 20'd0;
      c3_ways_used_q <= 4'd0;
    end else begin
      c2_new_q <= read_new;
      c2_slot_q <= read_slot;
      c2_stripe_q <= read_stripe;
      c2_symbols_q <= read_symbols;
      c2_ways_used_q <= read_ways_used;
      c3_valid_q <= read_valid_c2;
      c3_new_q <= c2_new_q;
      c3_slot_q <= c2_slot_q;
      c3_stripe_q <= c2_stripe_q;
      // the tag to compare is chosen a cycle early, so the lookup flag does not fan out at c3
      c3_compare_tag_q <= lookup_c2_q ? lookup_stripe[31:8] : c2_stripe_q[31:8];
      c3_symbols_q <= c2_symbols_q;
      c3_ways_used_q <= c2_ways_used_q;
    end
  end

  // c3 compare, parity, dirty check and victim choice
  logic [3:0]  parity_error;
  logic [3:0]  hit;
  logic [3:0]  way_valid;
  logic [2:0]  way_state [4];
  logic [3:0]  way_slot [4];
  logic [19:0] way_dirty [4];
  logic [1:0]  way_age [4];
  logic [1:0]  hit_way;
  logic [1:0]  bad_way;
  logic [1:0]  victim_way;
  logic        victim_found;
  logic [1:0]  chosen_way;
  logic        check_error;
  logic [3:0]  check_source;
  logic        chosen_valid;
  logic [19:0] new_map;
  logic [63:0] new_word;
  logic [7:0]  new_ages;
  logic [23:0] compare_tag;
  logic [1:0]  oldest_age;
  logic        map_parity;

  assign compare_tag = c3_compare_tag_q;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      parity_error[w] = ^word_q[w][52:0];
      way_valid[w] = word_q[w][24];
      way_state[w] = word_q[w][27:25];
      way_slot[w] = word_q[w][31:28];
      way_dirty[w] = word_q[w][51:32];
      way_age[w] = word_q[w][AGE_LSB +: 2];
      hit[w] = way_valid[w] & (word_q[w][23:0] == compare_tag);
    end
    hit_way = 2'd0;
    bad_way = 2'd0;
    for (int w = 3; w >= 0; w--) begin
      if (hit[w]) begin
        hit_way = 2'(w);
      end
      if (parity_error[w]) begin
        bad_way = 2'(w);
      end
    end
  end

  // victim: an invalid way first, else the oldest way that no lock entry holds and no abort marked ERROR
  logic [3:0] way_marked;

  always_comb begin
    victim_found = 1'b0;
    victim_way = 2'd0;
    oldest_age = 2'd0;
    for (int w = 3; w >= 0; w--) begin
      way_marked[w] = way_valid[w] & (way_state[w] == TAG_ERROR);
      if (!c3_ways_used_q[w] & !way_marked[w] & (way_age[w] >= oldest_age)) begin
        victim_found = 1'b1;
        victim_way = 2'(w);
        oldest_age = way_age[w];
      end
    end
    for (int w = 3; w >= 0; w--) begin
      if (!c3_ways_used_q[w] & !way_valid[w]) begin
        victim_way = 2'(w);
      end
    end
  end

  always_comb begin
    check_error = 1'b0;
    check_source = 4'd0;
    chosen_way = hit_way;
    chosen_valid = |hit;
    if (c3_new_q & ~|hit) begin
      chosen_way = victim_way;
      chosen_valid = victim_found;
    end
    new_map = c3_new_q ? c3_symbols_q : way_dirty[hit_way] | c3_symbols_q;
    if (|parity_error) begin
      check_error = 1'b1;
      check_source = ERR_TAG_PARITY;
      chosen_way = bad_way;
      chosen_valid = 1'b1;
    end else if (c3_new_q) begin
      // an OPEN word whose entry has closed only waits for its state write, and one whose entry is
      // free or has not written its word yet was left by an update that ended without clearing it
      if (|hit & (((way_state[hit_way] == TAG_OPEN) & slot_word_open[way_slot[hit_way]]) | (way_state[hit_way] == TAG_ERROR) | ((way_state[hit_way] != TAG_DONE) & slot_error[way_slot[hit_way]]))) begin
        check_error = 1'b1;
        check_source = ERR_SLOT_MISMATCH;
      end else if (~|hit & ~victim_found) begin
        check_error = 1'b1;
        check_source = ERR_SLOT_MISMATCH;
      end
    end else begin
      if (~|hit | (way_state[hit_way] != TAG_OPEN) | (way_slot[hit_way] != c3_slot_q)) begin
        check_error = 1'b1;
        check_source = ERR_SLOT_MISMATCH;
      end else if ((way_dirty[hit_way] & c3_symbols_q) != 20'd0) begin
        check_error = 1'b1;
        check_source = ERR_OVERWRITE;
      end
    end
  end

  // ages: the written way becomes the newest
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      new_ages[2*w +: 2] = way_age[w];
      if (2'(w) == chosen_way) begin
        new_ages[2*w +: 2] = 2'd0;
      end else if ((way_age[w] <= way_age[chosen_way]) & (way_age[w] != 2'd3)) begin
        new_ages[2*w +: 2] = way_age[w] + 2'd1;
      end
    end
    new_word = 64'd0;
    new_word[23:0] = c3_stripe_q[31:8];
    new_word[24] = 1'b1;
    new_word[27:25] = TAG_OPEN;
    new_word[31:28] = c3_slot_q;
    new_word[51:32] = new_map;
    new_word[52] = ^new_word[31:0] ^ map_parity;
  end

  // parity of the new dirty map for each way in parallel, picked by the hit
  logic [3:0] way_map_parity;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      way_map_parity[w] = ^(way_dirty[w] | c3_symbols_q);
    end
    map_parity = c3_new_q ? ^c3_symbols_q : way_map_parity[hit_way];
  end

  // the aborted entry's own word names its slot in OPEN or FLUSH; a word with bad parity and a word
  // that an earlier abort marked ERROR are cleared too, since every header of their stripe fails on them
  always_comb begin
    check_ok = parity_error[invalidate_way] | (way_valid[invalidate_way] & (way_state[invalidate_way] == TAG_ERROR));
    if (way_valid[invalidate_way] & (way_slot[invalidate_way] == invalidate_slot) & ((way_state[invalidate_way] == TAG_OPEN) | (way_state[invalidate_way] == TAG_FLUSH))) begin
      check_ok = 1'b1;
    end
  end

  // a sweep clears valid words of the aborted slot in OPEN or FLUSH with good parity; DONE words and words
  // of other slots stay
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      sweep_clear[w] = sweep_c3_q & way_valid[w] & ~parity_error[w] & (way_slot[w] == invalidate_slot) & ((way_state[w] == TAG_OPEN) | (way_state[w] == TAG_FLUSH));
    end
    sweep_found = |sweep_clear;
  end

  sweep_clears_named_ways: assert property (@(posedge clk) disable iff (!rst_n) ~sweep_write_q | (((way_write_q & ~sweep_mask_q) == 4'd0) & (write_addr == sweep_set_q)));

  assign result_valid = c3_valid_q;
  assign result_slot = c3_slot_q;
  assign result_new = c3_new_q;
  assign result_error = check_error;
  assign result_source = check_source;
  assign result_way = chosen_way;
  assign result_way_valid = chosen_valid;
  assign result_map = new_map;
  assign result_stripe = c3_stripe_q;

  // the slot that the stripe's own word names, for a failed burst of an update whose entry failed its parity
  always_comb begin
    result_named_valid = 1'b0;
    result_named_slot = 4'd0;
    for (int w = 3; w >= 0; w--) begin
      if (hit[w] & ~parity_error[w]) begin
        result_named_valid = 1'b1;
        result_named_slot = way_slot[w];
      end
    end
  end

  // the port's write choice, its way enables and the lookup's turn for the next cycle, each in a
  // register of its own for the macro enables, see the port multiplexer
  logic       write_next;
  logic       lookup_pending_next;
  logic       lookup_c2_next;
  logic       lookup_c3_next;
  logic [1:0] flush_way_next;
  logic [1:0] done_way_next;
  logic [3:0] write_way_men_next;
  logic       lookup_ready_next;

  assign write_next = init_busy_next | check_ok_q | sweep_ok_q | ((flush_next | done_next) & ~check_start & state_slot_next) | (c3_valid_q & ~check_error);
  assign lookup_pending_next = lookup_request | (lookup_pending_q & ~lookup_c3_q);
  // a new request restarts the lookup, so a read in flight is dropped and the result is never mixed
  assign lookup_c2_next = do_lookup & ~lookup_request;
  assign lookup_c3_next = lookup_c2_q & ~lookup_request;

  always_comb begin
    flush_way_next = flush_valid ? flush_way : flush_way_q;
    done_way_next = done_valid ? done_way : done_way_q;
    write_way_men_next = 4'd0;
    if (init_busy_next | (c3_valid_q & ~check_error)) begin
      write_way_men_next = 4'hf;
    end else if (check_ok_q) begin
      write_way_men_next[invalidate_way] = 1'b1;
    end else if (sweep_ok_q) begin
      write_way_men_next = sweep_mask_q;
    end else if (done_next) begin
      write_way_men_next[done_way_next] = 1'b1;
    end else if (flush_next) begin
      write_way_men_next[flush_way_next] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_access <= 1'b1;
      way_write_q <= 4'hf;
      lookup_ready_q <= 1'b0;
    end else begin
      write_access <= write_next;
      way_write_q <= {4{write_next}} & write_way_men_next;
      lookup_ready_q <= lookup_ready_next;
    end
  end

  assign lookup_ready_next = ~write_next & lookup_pending_next & ~lookup_c2_next & ~lookup_c3_next & ~check_start & ~flush_next & ~done_next;

  // the sweep starts once the checked invalidation has ended and reads a set in each port cycle that no write
  // and no lookup takes. A word found to clear cancels the reads behind it, which are repeated after its write.
  always_comb begin
    sweep_count_next = sweep_count_q;
    if (sweep_read_q) begin
      sweep_count_next = sweep_count_q + 9'd1;
    end
    if (sweep_ok_q) begin
      sweep_count_next = {1'b0, sweep_set_q} + 9'd1;
    end
    if (sweep_valid) begin
      sweep_count_next = 9'd0;
    end
  end

  assign sweep_read_next = sweep_pending_q & ~sweep_count_next[8] & ~invalidate_pending_q & ~write_next & ~lookup_ready_next;
  assign sweep_end = sweep_pending_q & sweep_count_q[8] & ~sweep_read_q & ~sweep_c2_q & ~sweep_c3_q & ~sweep_ok_q & ~sweep_write_q;
  assign sweep_done = sweep_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_pending_q <= 1'b0;
      sweep_count_q <= 9'd0;
      sweep_read_q <= 1'b0;
      sweep_c2_q <= 1'b0;
      sweep_c3_q <= 1'b0;
      sweep_c2_set_q <= 8'd0;
      sweep_c3_set_q <= 8'd0;
      sweep_ok_q <= 1'b0;
      sweep_write_q <= 1'b0;
      sweep_set_q <= 8'd0;
      sweep_mask_q <= 4'd0;
    end else begin
      if (sweep_valid) begin
        sweep_pending_q <= 1'b1;
      end else if (sweep_end) begin
        sweep_pending_q <= 1'b0;
      end
      sweep_count_q <= sweep_count_next;
      sweep_read_q <= sweep_read_next;
      sweep_c2_q <= sweep_read_q & ~sweep_found & ~sweep_ok_q;
      sweep_c3_q <= sweep_c2_q & ~sweep_found;
      sweep_c2_set_q <= sweep_count_q[7:0];
      sweep_c3_set_q <= sweep_c2_set_q;
      sweep_ok_q <= sweep_found;
      sweep_write_q <= sweep_ok_q;
      if (sweep_found) begin
        sweep_set_q <= sweep_c3_set_q;
        sweep_mask_q <= sweep_clear;
      end
    end
  end

  way_writes_are_current: assert property (@(posedge clk) disable iff (!rst_n) way_write_q == ({4{write_access}} & write_way_men));
  lookup_ready_is_current: assert property (@(posedge clk) disable iff (!rst_n) lookup_ready_q == lookup_ready);
  header_never_meets_write: assert property (@(posedge clk) disable iff (!rst_n) !(header_ready & write_access));

  // write-back at c4; an injection flips the parity of the next one
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c4_write_q <= 1'b0;
      c4_set_q <= 8'd0;
      c4_word_q <= 64'd0;
      c4_way_q <= 2'd0;
      c4_ages_q <= 8'd0;
      inject_seen_q <= 1'b0;
      inject_pending_q <= 1'b0;
    end else begin
      c4_write_q <= c3_valid_q & ~check_error;
      c4_set_q <= c3_stripe_q[7:0];
      c4_word_q <= new_word;
      c4_word_q[AGE_LSB +: 2] <= 2'd0;
      c4_word_q[52] <= new_word[52] ^ inject_pending_q;
      c4_way_q <= chosen_way;
      c4_ages_q <= new_ages;
      inject_seen_q <= inject_tag_toggle;
      if (inject_tag_toggle != inject_seen_q) begin
        inject_pending_q <= 1'b1;
      end else if (c3_valid_q & ~check_error) begin
        inject_pending_q <= 1'b0;
      end
    end
  end

  // firmware lookup
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_seen_q <= 1'b0;
      lookup_pending_q <= 1'b0;
      lookup_c2_q <= 1'b0;
      lookup_c3_q <= 1'b0;
      lookup_done_toggle <= 1'b0;
      lookup_hit <= 1'b0;
      lookup_way <= 2'd0;
      lookup_state <= 3'd0;
      lookup_slot <= 4'd0;
      lookup_dirty <= 20'd0;
    end else begin
      lookup_seen_q <= lookup_toggle;
      if (lookup_request) begin
        lookup_pending_q <= 1'b1;
      end else if (lookup_c3_q) begin
        lookup_pending_q <= 1'b0;
      end
      lookup_c2_q <= lookup_c2_next;
      lookup_c3_q <= lookup_c3_next;
      // done follows the toggle of the last request, however many were written
      if (lookup_c3_q & ~lookup_request) begin
        lookup_done_toggle <= lookup_seen_q;
        lookup_hit <= |hit;
        lookup_way <= hit_way;
        lookup_state <= way_state[hit_way];
        lookup_slot <= way_slot[hit_way];
        lookup_dirty <= way_dirty[hit_way];
      end
    end
  end

  // every set of every way written invalid after reset and after self-test
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_active_q <= 1'b1;
      init_count_q <= 8'd0;
    end else if (init_start) begin
      init_active_q <= 1'b1;
      init_count_q <= 8'd0;
    end else if (init_active_q) begin
      init_count_q <= init_count_q + 8'd1;
      if (init_count_q == 8'hff) begin
        init_active_q <= 1'b0;
      end
    end
  end

endmodule
