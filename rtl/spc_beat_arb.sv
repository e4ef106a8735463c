module spc_beat_arb
  import spc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         enable,

  input  logic         host_valid,
  input  beat_t        host_beat,
  output logic         host_pop,
  input  logic         drive_valid,
  input  beat_t        drive_beat,
  // the lock table's stripe comparison of the drive-read head is ready
  input  logic         drive_key_ready,
  output logic         drive_pop,

  // lock check, c1
  output logic         check_valid,
  output logic         check_host,
  output logic [31:0]  check_stripe,
  output logic [31:0]  host_stripe,
  output logic [31:0]  drive_stripe,
  output logic [2:0]   check_drive,
  output logic [1:0]   check_row0,
  output logic [1:0]   check_nsym,
  output logic         check_full,
  output logic         check_format_error,
  output logic         check_commit,
  input  logic         decision_wait,
  input  logic         decision_drop,
  input  logic         decision_new,
  input  logic [3:0]   decision_slot,
  input  logic         decision_full,
  input  logic         decision_owned,
  input  logic         decision_complete,
  input  logic [3:0]   decision_ways_used,
  output logic         close_valid,
  output logic [3:0]   close_slot,
  output logic         last_error_valid,
  output logic         last_error_host,

  // tag read, c1
  input  logic         tag_busy,
  output logic         prio_host,
  output logic [7:0]   read_set,
  output logic         read_valid_c2,
  output logic [3:0]   read_slot,
  output logic         read_new,
  output logic [31:0]  read_stripe,
  output logic [19:0]  read_symbols,
  output logic [3:0]   read_ways_used,

  // beat chosen at c1, for lookups registered with the c2 fields
  output logic         c1_take_host,
  output logic         c1_new,
  output logic [3:0]   c1_host_slot,
  output logic [3:0]   c1_drive_slot,
  output logic         c1_valid,
  output logic         c1_p,
  output logic         c1_q,
  output logic [3:0]   c1_slot,
  output logic [1:0]   c1_row,
  output logic [2:0]   c1_diag,
  output logic [1:0]   c1_word,

  // beat into the parity pipeline, c2
  output logic         c2_valid,
  output logic         c2_new,
  output logic [3:0]   c2_slot,
  output logic         c2_host,
  output logic         c2_full,
  output logic         c2_p,
  output logic         c2_q,
  output logic [1:0]   c2_row,
  output logic [2:0]   c2_diag,
  output logic [1:0]   c2_word,
  output logic         c2_complete,
  output logic [127:0] c2_data,
  output logic         busy
);

  logic        prio_host_q;
  logic        in_symbol_q;
  logic        symbol_host_q;

  // burst context of each stream
  logic [3:0]  host_slot_q;
  logic        host_drop_q;
  logic        host_owned_q;
  logic        host_full_q;
  logic [3:0]  drive_slot_q;
  logic        drive_drop_q;
  logic        drive_complete_q;

  logic        host_header;
  logic        drive_header;
  logic        check_is_host;
  logic        host_go;
  logic        drive_go;
  logic        take_host;
  logic        take_drive;
  beat_t       chosen;
  logic [3:0]  slot;
  logic        drop;
  logic        full;
  logic        owned;

  assign host_header = host_valid & host_beat.first;
  assign drive_header = drive_valid & drive_beat.first & drive_key_ready;

  // one header check a cycle; a host header needs the tag port
  assign check_is_host = host_header & ~tag_busy & (prio_host_q | ~drive_header);
  assign check_valid = enable & (check_is_host | drive_header);
  assign check_host = check_is_host;
  assign check_stripe = check_is_host ? host_beat.stripe : drive_beat.stripe;
  assign host_stripe = host_beat.stripe;
  assign drive_stripe = drive_beat.stripe;
  assign check_drive = check_is_host ? host_beat.drive : drive_beat.drive;
  assign check_row0 = check_is_host ? host_beat.row0 : drive_beat.row0;
  assign check_nsym = check_is_host ? host_beat.nsym : drive_beat.nsym;
  assign check_full = check_is_host & host_beat.full;
  assign check_format_error = check_is_host ? host_beat.format_error : drive_beat.format_error;

  assign host_go = host_valid & (~host_beat.first | (check_is_host & ~decision_wait));
  assign drive_go = drive_valid & (~drive_beat.first | (drive_key_ready & ~check_is_host & ~decision_wait));

  // switch streams only at symbol boundaries
  always_comb begin
    take_host = 1'b0;
    take_drive = 1'b0;
    if (enable) begin
      if (in_symbol_q) begin
        take_host = symbol_host_q & host_go;
        take_drive = ~symbol_host_q & drive_go;
      end else begin
        take_host = host_go & (prio_host_q | ~drive_go);
        take_drive = drive_go & ~take_host;
      end
    end
  end

  assign host_pop = take_host;
  assign drive_pop = take_drive;
  // a checked header is committed when the arbitration would take it once granted; the lock table
  // adds the wait flag itself, so the commit does not come back through the stream choice
  always_comb begin
    if (check_is_host) begin
      check_commit = in_symbol_q ? symbol_host_q : (prio_host_q | ~(drive_valid & ~drive_beat.first));
    end else begin
      check_commit = drive_header & (in_symbol_q ? ~symbol_host_q : ~(host_valid & ~host_beat.first & prio_host_q));
    end
  end

  commit_matches_take: assert property (@(posedge clk) disable iff (!rst_n) (check_valid & check_commit & ~decision_wait) == ((take_host & host_beat.first) | (take_drive & drive_beat.first)));

  assign prio_host = prio_host_q;
  assign read_set = host_beat.stripe[7:0];
  assign read_slot = decision_slot;
  assign read_new = decision_new;
  assign read_stripe = host_beat.stripe;
  assign read_symbols = symbol_mask(row_mask(host_beat.row0, host_beat.nsym), host_beat.drive);
  assign read_ways_used = decision_ways_used;

  always_comb begin
    chosen = take_host ? host_beat : drive_beat;
    if (take_host) begin
      slot = host_beat.first ? decision_slot : host_slot_q;
      drop = host_beat.first ? decision_drop : host_drop_q;
      full = host_beat.first ? decision_full : host_full_q;
      owned = host_beat.first ? decision_owned : host_owned_q;
    end else begin
      slot = drive_beat.first ? decision_slot : drive_slot_q;
      drop = drive_beat.first ? decision_drop : drive_drop_q;
      full = 1'b0;
      owned = 1'b0;
    end
  end

  assign c1_take_host = take_host;
  assign c1_new = take_host & host_beat.first & decision_new;
  assign c1_host_slot = host_beat.first ? decision_slot : host_slot_q;
  assign c1_drive_slot = drive_beat.first ? decision_slot : drive_slot_q;
  assign c1_valid = (take_host | take_drive) & ~drop;
  assign c1_p = take_host | (chosen.drive != DRIVE_Q);
  assign c1_q = take_host | (chosen.drive != DRIVE_P);
  assign c1_slot = slot;
  assign c1_row = chosen.row;
  assign c1_diag = chosen.diag;
  assign c1_word = chosen.word;

  // hi_close also ends an update whose entry is in error
  assign close_valid = take_host & host_beat.close & owned;
  assign close_slot = slot;
  assign last_error_valid = (take_host | take_drive) & chosen.last_error;
  assign last_error_host = take_host;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prio_host_q <= 1'b1;
      in_symbol_q <= 1'b0;
      symbol_host_q <= 1'b0;
      host_slot_q <= 4'd0;
      host_drop_q <= 1'b0;
      host_owned_q <= 1'b0;
      host_full_q <= 1'b0;
      drive_slot_q <= 4'd0;
      drive_drop_q <= 1'b0;
      drive_complete_q <= 1'b0;
    end else begin
      if (take_host | take_drive) begin
        in_symbol_q <= chosen.word != 2'd3;
        symbol_host_q <= take_host;
      end
      if ((take_host | take_drive) & (chosen.word == 2'd0)) begin
        prio_host_q <= take_drive;
      end else if (check_is_host & decision_wait) begin
        prio_host_q <= 1'b0;
      end
      if (take_host & host_beat.first) begin
        host_slot_q <= decision_slot;
        host_drop_q <= decision_drop;
        host_owned_q <= owned;
        host_full_q <= decision_full;
      end
      if (take_drive & drive_beat.first) begin
        drive_slot_q <= decision_slot;
        drive_drop_q <= decision_drop;
        drive_complete_q <= decision_complete;
      end
    end
  end

  // a granted host header has had its tag read issued, so the tag pipeline takes it from here
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid_c2 <= 1'b0;
    end else begin
      read_valid_c2 <= take_host & host_beat.first & ~decision_drop;
    end
  end

  // c2 register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c2_valid <= 1'b0;
      c2_new <= 1'b0;
      c2_slot <= 4'd0;
      c2_host <= 1'b0;
      c2_full <= 1'b0;
      c2_p <= 1'b0;
      c2_q <= 1'b0;
      c2_row <= 2'd0;
      c2_diag <= 3'd0;
      c2_word <= 2'd0;
      c2_complete <= 1'b0;
    end else begin
      c2_valid <= c1_valid;
      c2_new <= c1_new;
      c2_slot <= c1_slot;
      c2_host <= take_host;
      c2_full <= full;
      c2_p <= c1_p;
      c2_q <= c1_q;
      c2_row <= c1_row;
      c2_diag <= c1_diag;
      c2_word <= c1_word;
      c2_complete <= take_host ? chosen.close & full : chosen.last & (drive_beat.first ? decision_complete : drive_complete_q);
    end
  end

  // both stream heads are captured every cycle and the choice is made behind the registers, so the
  // grant does not fan out to the data bits
  logic [127:0] host_data_q;
  logic [127:0] drive_data_q;

  always_ff @(posedge clk) begin
    host_data_q <= host_beat.data;
    drive_data_q <= drive_beat.data;
  end

  assign c2_data = c2_host ? host_data_q : drive_data_q;

  assign busy = in_symbol_q | c2_valid;

endmodule
