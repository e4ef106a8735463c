module spc_top
  import spc_pkg::*;
#(
  parameter int N_OPEN = 8
) (
  input  logic         core_clk,
  input  logic         ctl_clk,
  input  logic         tck,
  input  logic         rst_n,
  input  logic         trst_n,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  input  logic         hi_valid,
  output logic         hi_ready,
  input  logic [127:0] hi_data,
  input  logic [31:0]  hi_stripe,
  input  logic [2:0]   hi_drive,
  input  logic [1:0]   hi_row,
  input  logic [1:0]   hi_nsym,
  input  logic         hi_full,
  input  logic         hi_close,
  input  logic         hi_last,

  input  logic         dr_valid,
  output logic         dr_ready,
  input  logic [127:0] dr_data,
  input  logic [31:0]  dr_stripe,
  input  logic [2:0]   dr_drive,
  input  logic [1:0]   dr_row,
  input  logic [1:0]   dr_nsym,
  input  logic         dr_last,

  output logic         eg_valid,
  input  logic         eg_ready,
  output logic [127:0] eg_data,
  output logic [31:0]  eg_stripe,
  output logic [2:0]   eg_drive,
  output logic [1:0]   eg_row,
  output logic         eg_last,
  output logic         eg_end,

  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [11:0]  s_axi_araddr,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic         irq
);

  // scan chains are stitched after synthesis
  assign scan_out = 8'd0;

  // resets
  logic rst_core_n;
  logic rst_ctl_n;

  spc_rst_sync u_rst_core (
    .clk(core_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_sync_n(rst_core_n)
  );

  spc_rst_sync u_rst_ctl (
    .clk(ctl_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_sync_n(rst_ctl_n)
  );

  // one clock gate per unit
  logic clk_hi;
  logic clk_dr;
  logic clk_arb;
  logic clk_lock;
  logic clk_tag;
  logic clk_ctrl;
  logic clk_flush;
  logic clk_mbist;
  logic clk_csr;
  logic clk_tap;
  logic [3:0] clk_slice;
  logic slice_enable;
  logic slice_clock_enable;

  spc_icg u_icg_hi (.clk(core_clk), .enable(1'b1), .test_enable(scan_en), .gated_clk(clk_hi));
  spc_icg u_icg_dr (.clk(core_clk), .enable(1'b1), .test_enable(scan_en), .gated_clk(clk_dr));
  spc_icg u_icg_arb (.clk(core_clk), .enable(1'b1), .test_enable(scan_en), .gated_clk(clk_arb));
  spc_icg u_icg_lock (.clk(core_clk), .enable(1'b1), .test_enable(scan_en), .gated_clk(clk_lock));
  spc_icg u_icg_tag (.clk(core_clk), .enable(1'b1), .test_enable(scan_en), .gated_clk(clk_tag));
  spc_icg u_icg_ctrl (.clk(core_clk), .enable(1'b1), .test_enable(scan_en), .gated_clk(clk_ctrl));
  spc_icg u_icg_flush (.clk(core_clk), .enable(1'b1), .test_enable(scan_en), .gated_clk(clk_flush));
  spc_icg u_icg_mbist (.clk(core_clk), .enable(1'b1), .test_enable(scan_en), .gated_clk(clk_mbist));
  spc_icg u_icg_csr (.clk(ctl_clk), .enable(1'b1), .test_enable(scan_en), .gated_clk(clk_csr));
  spc_icg u_icg_tap (.clk(tck), .enable(1'b1), .test_enable(scan_en), .gated_clk(clk_tap));

  for (genvar k = 0; k < 4; k++) begin : g_slice_icg
    spc_icg u_icg_slice (.clk(core_clk), .enable(slice_clock_enable), .test_enable(scan_en), .gated_clk(clk_slice[k]));
  end

  // control port signals
  logic [2:0]   data_drives;
  logic         abort_toggle;
  logic [3:0]   abort_entry;
  logic [1:0]   abort_way;
  logic [7:0]   abort_set;
  logic         abort_invalidate;
  logic         error_clear_toggle;
  logic         lookup_toggle;
  logic [31:0]  lookup_stripe;
  logic         inject_tag_toggle;
  logic         inject_entry_toggle;
  logic [3:0]   inject_entry;
  logic [5:0]   inject_bit;
  logic [1:0]   abort_done_count;
  logic         error_valid;
  logic [3:0]   error_entry;
  logic         error_entry_valid;
  logic [1:0]   error_way;
  logic         error_way_valid;
  logic [7:0]   error_set;
  logic [3:0]   error_source;
  logic [31:0]  error_stripe;
  logic [7:0]   error_sent;
  logic [15:0]  error_count;
  logic         lookup_done_toggle;
  logic         lookup_hit;
  logic [1:0]   lookup_way;
  logic [2:0]   lookup_state;
  logic [3:0]   lookup_slot;
  logic [19:0]  lookup_dirty;
  logic [63:0]  entry_state;
  logic [4:0]   entries_used;
  logic [31:0]  beats_in;
  logic [31:0]  beats_out;
  logic [31:0]  updates_done;
  logic         idle;
  logic         table_empty;

  // test
  logic         mbist_req;
  logic         mbist_fail_inject;
  logic         mbist_ack;
  logic [201:0] mbist_stat;
  logic         quiesce;
  logic         quiesce_next;
  logic         mbist_active;
  logic         init_start;
  logic         init_busy;
  logic         init_busy_next;
  logic         core_idle;
  logic         bist_en_tag;
  logic         bist_en_a;
  logic         bist_en_b;
  logic         bist_men_tag;
  logic         bist_men_a;
  logic         bist_men_b;
  logic         bist_wen;
  logic         bist_ren;
  logic [8:0]   bist_addr;
  logic         bist_fill;
  logic         bist_flip0;
  logic [255:0] tag_capture;
  logic [127:0] p_a_capture;
  logic [127:0] p_b_capture;
  logic [127:0] q_a_capture;
  logic [127:0] q_b_capture;

  // ingress
  logic         accept_enable;
  logic         accept_next;
  logic         host_valid;
  beat_t        host_beat;
  logic         host_pop;
  logic         drive_valid;
  beat_t        drive_beat;
  logic         drive_pop;

  assign accept_enable = ~quiesce & ~init_busy;
  // the ports take the next state, so their ready leaves a register
  assign accept_next = ~quiesce_next & ~init_busy_next;

  // registered comparisons of the skid heads' stripes with the lock entries' stripes
  logic [1:0]   host_key_write;
  logic [31:0]  host_key_in;
  logic [31:0]  host_key0;
  logic [31:0]  host_key1;
  logic         host_key_head_sel;
  logic         drive_key_ready;
  logic [1:0]   drive_key_write;
  logic [31:0]  drive_key_in;
  logic [31:0]  drive_key0;
  logic [31:0]  drive_key1;
  logic         drive_key_head_sel;

  spc_hi_ingress u_hi_ingress (
    .clk(clk_hi),
    .rst_n(rst_core_n),
    .accept_next(accept_next),
    .data_drives(data_drives),
    .hi_valid(hi_valid),
    .hi_ready(hi_ready),
    .hi_data(hi_data),
    .hi_stripe(hi_stripe),
    .hi_drive(hi_drive),
    .hi_row(hi_row),
    .hi_nsym(hi_nsym),
    .hi_full(hi_full),
    .hi_close(hi_close),
    .hi_last(hi_last),
    .beat_valid(host_valid),
    .beat(host_beat),
    .beat_pop(host_pop),
    .beats_accepted(beats_in),
    .key_write(host_key_write),
    .key_in(host_key_in),
    .key0(host_key0),
    .key1(host_key1),
    .key_head_sel(host_key_head_sel)
  );

  spc_dr_ingress u_dr_ingress (
    .clk(clk_dr),
    .rst_n(rst_core_n),
    .accept_next(accept_next),
    .data_drives(data_drives),
    .dr_valid(dr_valid),
    .dr_ready(dr_ready),
    .dr_data(dr_data),
    .dr_stripe(dr_stripe),
    .dr_drive(dr_drive),
    .dr_row(dr_row),
    .dr_nsym(dr_nsym),
    .dr_last(dr_last),
    .beat_valid(drive_valid),
    .beat(drive_beat),
    .beat_pop(drive_pop),
    .key_write(drive_key_write),
    .key_in(drive_key_in),
    .key0(drive_key0),
    .key1(drive_key1),
    .key_head_sel(drive_key_head_sel)
  );

  // header check
  logic         check_valid;
  logic         tag_header_read;
  logic         check_host;
  logic [31:0]  check_stripe;
  logic [31:0]  host_stripe;
  logic [31:0]  drive_stripe;
  logic [2:0]   check_drive;
  logic [1:0]   check_row0;
  logic [1:0]   check_nsym;
  logic         check_full;
  logic         check_format_error;
  logic         check_commit;
  logic         decision_wait;
  logic         decision_drop;
  logic         decision_new;
  logic [3:0]   decision_slot;
  logic         decision_full;
  logic         decision_owned;
  logic         decision_complete;
  logic [3:0]   decision_ways_used;
  logic         close_valid;
  logic [3:0]   close_slot;
  logic         last_error_valid;
  logic         last_error_host;

  // tag read and result
  logic         tag_busy;
  logic         prio_host;
  logic [7:0]   read_set;
  logic         read_valid_c2;
  logic [3:0]   read_slot;
  logic         read_new;
  logic [31:0]  read_stripe;
  logic [19:0]  read_symbols;
  logic [3:0]   read_ways_used;
  logic         tag_result_valid;
  logic [3:0]   tag_result_slot;
  logic         tag_result_new;
  logic         tag_result_error;
  logic [3:0]   tag_result_source;
  logic [1:0]   tag_result_way;
  logic         tag_result_way_valid;
  logic [19:0]  tag_result_map;
  logic [31:0]  tag_result_stripe;
  logic         tag_result_named_valid;
  logic [3:0]   tag_result_named_slot;
  logic         tag_flush_valid;
  logic [7:0]   tag_flush_set;
  logic [1:0]   tag_flush_way;
  logic         tag_done_valid;
  logic [7:0]   tag_done_set;
  logic [1:0]   tag_done_way;
  logic         tag_invalidate_valid;
  logic [7:0]   tag_invalidate_set;
  logic [1:0]   tag_invalidate_way;
  logic [3:0]   tag_invalidate_slot;
  logic         tag_invalidate_busy;
  logic         tag_sweep_valid;
  logic         tag_sweep_mark;
  logic         tag_sweep_done;
  logic         abort_free_any;

  // parity pipeline
  logic         arb_busy;
  logic         c1_take_host;
  logic         c1_new;
  logic [3:0]   c1_host_slot;
  logic [3:0]   c1_drive_slot;
  logic         c1_valid;
  logic         c1_p;
  logic         c1_q;
  logic [3:0]   c1_slot;
  logic [1:0]   c1_row;
  logic [2:0]   c1_diag;
  logic [1:0]   c1_word;
  logic         c2_valid;
  logic         c2_new;
  logic [3:0]   c2_slot;
  logic         c2_host;
  logic         c2_full;
  logic         c2_p;
  logic         c2_q;
  logic [1:0]   c2_row;
  logic [2:0]   c2_diag;
  logic [1:0]   c2_word;
  logic         c2_complete;
  logic [127:0] c2_data;

  logic [SLOTS-1:0]    slot_open;
  logic [SLOTS-1:0]    slot_flush;
  logic [SLOTS-1:0]    slot_error;
  logic [SLOTS-1:0]    slot_error_next;
  logic [SLOTS-1:0]    slot_word_open;
  logic [SLOTS-1:0]    slot_full;
  logic [4*SLOTS-1:0]  slot_rows;
  logic [4*SLOTS-1:0]  slot_qrows;
  logic [32*SLOTS-1:0] slot_stripe;

  spc_beat_arb u_beat_arb (
    .clk(clk_arb),
    .rst_n(rst_core_n),
    .enable(accept_enable),
    .host_valid(host_valid),
    .host_beat(host_beat),
    .host_pop(host_pop),
    .drive_valid(drive_valid),
    .drive_beat(drive_beat),
    .drive_key_ready(drive_key_ready),
    .drive_pop(drive_pop),
    .check_valid(check_valid),
    .check_host(check_host),
    .check_stripe(check_stripe),
    .host_stripe(host_stripe),
    .drive_stripe(drive_stripe),
    .check_drive(check_drive),
    .check_row0(check_row0),
    .check_nsym(check_nsym),
    .check_full(check_full),
    .check_format_error(check_format_error),
    .check_commit(check_commit),
    .decision_wait(decision_wait),
    .decision_drop(decision_drop),
    .decision_new(decision_new),
    .decision_slot(decision_slot),
    .decision_full(decision_full),
    .decision_owned(decision_owned),
    .decision_complete(decision_complete),
    .decision_ways_used(decision_ways_used),
    .close_valid(close_valid),
    .close_slot(close_slot),
    .last_error_valid(last_error_valid),
    .last_error_host(last_error_host),
    .tag_busy(tag_busy),
    .prio_host(prio_host),
    .read_set(read_set),
    .read_valid_c2(read_valid_c2),
    .read_slot(read_slot),
    .read_new(read_new),
    .read_stripe(read_stripe),
    .read_symbols(read_symbols),
    .read_ways_used(read_ways_used),
    .c1_take_host(c1_take_host),
    .c1_new(c1_new),
    .c1_host_slot(c1_host_slot),
    .c1_drive_slot(c1_drive_slot),
    .c1_valid(c1_valid),
    .c1_p(c1_p),
    .c1_q(c1_q),
    .c1_slot(c1_slot),
    .c1_row(c1_row),
    .c1_diag(c1_diag),
    .c1_word(c1_word),
    .c2_valid(c2_valid),
    .c2_new(c2_new),
    .c2_slot(c2_slot),
    .c2_host(c2_host),
    .c2_full(c2_full),
    .c2_p(c2_p),
    .c2_q(c2_q),
    .c2_row(c2_row),
    .c2_diag(c2_diag),
    .c2_word(c2_word),
    .c2_complete(c2_complete),
    .c2_data(c2_data),
    .busy(arb_busy)
  );

  // egress and completion
  logic         complete_valid;
  logic [3:0]   complete_slot;
  logic         done_valid;
  logic [3:0]   done_slot;
  logic         update_done;
  logic [4*SLOTS-1:0] sent_p;
  logic [4*SLOTS-1:0] sent_q;
  logic [8*SLOTS-1:0] sent_map;

  spc_lock #(
    .N_OPEN(N_OPEN)
  ) u_lock (
    .clk(clk_lock),
    .rst_n(rst_core_n),
    .data_drives(data_drives),
    .check_valid(check_valid),
    .check_host(check_host),
    .check_stripe(check_stripe),
    .host_stripe(host_stripe),
    .host_drive(host_beat.drive),
    .host_row0(host_beat.row0),
    .host_nsym(host_beat.nsym),
    .host_full(host_beat.full),
    .drive_stripe(drive_stripe),
    .host_key_write(host_key_write),
    .host_key_in(host_key_in),
    .host_key0(host_key0),
    .host_key1(host_key1),
    .host_key_head_sel(host_key_head_sel),
    .drive_key_write(drive_key_write),
    .drive_key_in(drive_key_in),
    .drive_key0(drive_key0),
    .drive_key1(drive_key1),
    .drive_key_head_sel(drive_key_head_sel),
    .host_pop(host_pop),
    .drive_pop(drive_pop),
    .drive_key_ready(drive_key_ready),
    .drive_drive(drive_beat.drive),
    .drive_row0(drive_beat.row0),
    .drive_nsym(drive_beat.nsym),
    .check_drive(check_drive),
    .check_row0(check_row0),
    .check_nsym(check_nsym),
    .check_full(check_full),
    .check_format_error(check_format_error),
    .check_commit(check_commit),
    .decision_wait(decision_wait),
    .decision_drop(decision_drop),
    .decision_new(decision_new),
    .decision_slot(decision_slot),
    .decision_full(decision_full),
    .decision_owned(decision_owned),
    .decision_complete(decision_complete),
    .decision_ways_used(decision_ways_used),
    .close_valid(close_valid),
    .close_slot(close_slot),
    .last_error_valid(last_error_valid),
    .last_error_host(last_error_host),
    .tag_in_valid(tag_result_valid),
    .tag_in_slot(tag_result_slot),
    .tag_in_new(tag_result_new),
    .tag_in_error(tag_result_error),
    .tag_in_source(tag_result_source),
    .tag_in_way(tag_result_way),
    .tag_in_way_valid(tag_result_way_valid),
    .tag_in_map(tag_result_map),
    .tag_in_stripe(tag_result_stripe),
    .tag_in_named_valid(tag_result_named_valid),
    .tag_in_named_slot(tag_result_named_slot),
    .complete_valid(complete_valid),
    .complete_slot(complete_slot),
    .done_valid(done_valid),
    .done_slot(done_slot),
    .sent_map(sent_map),
    .update_done(update_done),
    .abort_toggle(abort_toggle),
    .abort_entry(abort_entry),
    .abort_way(abort_way),
    .abort_set(abort_set),
    .abort_invalidate(abort_invalidate),
    .error_clear_toggle(error_clear_toggle),
    .inject_entry_toggle(inject_entry_toggle),
    .inject_entry(inject_entry),
    .inject_bit(inject_bit),
    .abort_done_count(abort_done_count),
    .error_valid(error_valid),
    .error_entry(error_entry),
    .error_entry_valid(error_entry_valid),
    .error_way(error_way),
    .error_way_valid(error_way_valid),
    .error_set(error_set),
    .error_source(error_source),
    .error_stripe(error_stripe),
    .error_sent(error_sent),
    .error_count(error_count),
    .tag_flush_valid(tag_flush_valid),
    .tag_done_valid(tag_done_valid),
    .tag_invalidate_valid(tag_invalidate_valid),
    .tag_flush_set(tag_flush_set),
    .tag_flush_way(tag_flush_way),
    .tag_done_set(tag_done_set),
    .tag_done_way(tag_done_way),
    .tag_invalidate_set(tag_invalidate_set),
    .tag_invalidate_way(tag_invalidate_way),
    .tag_invalidate_slot(tag_invalidate_slot),
    .tag_invalidate_busy(tag_invalidate_busy),
    .tag_sweep_valid(tag_sweep_valid),
    .tag_sweep_mark(tag_sweep_mark),
    .tag_sweep_done(tag_sweep_done),
    .abort_free_any(abort_free_any),
    .slot_open(slot_open),
    .slot_flush(slot_flush),
    .slot_error(slot_error),
    .slot_error_next(slot_error_next),
    .slot_word_open(slot_word_open),
    .slot_full(slot_full),
    .slot_rows(slot_rows),
    .slot_qrows(slot_qrows),
    .slot_stripe(slot_stripe),
    .entry_state(entry_state),
    .entries_used(entries_used),
    .table_empty(table_empty)
  );

  spc_tag u_tag (
    .clk(clk_tag),
    .macro_clk(core_clk),
    .rst_n(rst_core_n),
    .scan_en(scan_en),
    .init_start(init_start),
    .init_busy(init_busy),
    .init_busy_next(init_busy_next),
    .quiesce_next(quiesce_next),
    .host_valid(host_valid),
    .host_first(host_beat.first),
    .host_last(host_beat.last),
    .drive_valid(drive_valid),
    .drive_first(drive_beat.first & drive_key_ready),
    .prio_host(prio_host),
    .read_set(read_set),
    .read_valid_c2(read_valid_c2),
    .read_slot(read_slot),
    .read_new(read_new),
    .read_stripe(read_stripe),
    .read_symbols(read_symbols),
    .read_ways_used(read_ways_used),
    .tag_busy(tag_busy),
    .header_read(tag_header_read),
    .result_valid(tag_result_valid),
    .result_slot(tag_result_slot),
    .result_new(tag_result_new),
    .result_error(tag_result_error),
    .result_source(tag_result_source),
    .result_way(tag_result_way),
    .result_way_valid(tag_result_way_valid),
    .result_map(tag_result_map),
    .result_stripe(tag_result_stripe),
    .result_named_valid(tag_result_named_valid),
    .result_named_slot(tag_result_named_slot),
    .slot_error(slot_error),
    .slot_word_open(slot_word_open),
    .flush_valid(tag_flush_valid),
    .flush_set(tag_flush_set),
    .flush_way(tag_flush_way),
    .done_valid(tag_done_valid),
    .done_set(tag_done_set),
    .done_way(tag_done_way),
    .invalidate_valid(tag_invalidate_valid),
    .invalidate_set(tag_invalidate_set),
    .invalidate_way(tag_invalidate_way),
    .invalidate_slot(tag_invalidate_slot),
    .invalidate_busy(tag_invalidate_busy),
    .sweep_valid(tag_sweep_valid),
    .sweep_mark(tag_sweep_mark),
    .sweep_done(tag_sweep_done),
    .abort_free_any(abort_free_any),
    .lookup_toggle(lookup_toggle),
    .lookup_stripe(lookup_stripe),
    .lookup_done_toggle(lookup_done_toggle),
    .lookup_hit(lookup_hit),
    .lookup_way(lookup_way),
    .lookup_state(lookup_state),
    .lookup_slot(lookup_slot),
    .lookup_dirty(lookup_dirty),
    .inject_tag_toggle(inject_tag_toggle),
    .bist_en(bist_en_tag),
    .bist_men(bist_men_tag),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr[7:0]),
    .bist_fill(bist_fill),
    .bist_flip0(bist_flip0),
    .tag_capture(tag_capture)
  );

  // parity control and the four bit slices
  logic         start_valid;
  logic [3:0]   start_slot;
  logic         start_q;
  logic [1:0]   start_row;
  logic         fifo_room;
  logic         fifo_write;
  logic [2:0]   fifo_read_ptr;
  logic         head_write_now;
  logic         head_write_next;
  logic         fifo_empty;
  logic         p_read;
  logic [7:0]   p_read_addr;
  logic         q_read;
  logic [8:0]   q_read_addr;
  logic         p_write;
  logic [7:0]   p_write_addr;
  logic         q_write;
  logic [8:0]   q_write_addr;
  logic         c4_pipe_p;
  logic         c4_pipe_q;
  logic         c4_s_pipe_write;
  logic         c4_s_pipe_index;
  logic         c4_egress;
  logic [1:0]   c4_egress_kind;
  logic         c4_s_load;
  logic         c3_p_zero;
  logic         c3_q_zero;
  logic [1:0]   c3_pipe_word;
  logic [1:0]   c3_egress_kind;
  logic         c3_egress_zero;
  logic         c3_s_index;
  logic [1:0]   c3_egress_word;
  logic [2:0]   fifo_write_ptr_next;
  logic [1:0]   c4_egress_word;
  logic [3:0]   c4_egress_slot;
  logic [1:0]   c4_egress_row;
  logic         c4_egress_end;
  logic         s_clear;
  logic         s_clear_index;
  logic         egress_c3;
  logic         ctrl_busy;

  spc_parity_ctrl #(
    .N_OPEN(N_OPEN)
  ) u_parity_ctrl (
    .clk(clk_ctrl),
    .rst_n(rst_core_n),
    .data_drives(data_drives),
    .mbist_active(mbist_active),
    .c1_take_host(c1_take_host),
    .c1_new(c1_new),
    .c1_host_slot(c1_host_slot),
    .c1_drive_slot(c1_drive_slot),
    .c1_valid(c1_valid),
    .c1_p(c1_p),
    .c1_q(c1_q),
    .c1_slot(c1_slot),
    .c1_row(c1_row),
    .c1_diag(c1_diag),
    .c1_word(c1_word),
    .c1_host_row(host_beat.row),
    .c1_host_word(host_beat.word),
    .c1_host_diag(host_beat.diag),
    .c1_drive_row(drive_beat.row),
    .c1_drive_word(drive_beat.word),
    .c1_drive_diag(drive_beat.diag),
    .c2_valid(c2_valid),
    .c2_new(c2_new),
    .c2_slot(c2_slot),
    .c2_host(c2_host),
    .c2_full(c2_full),
    .c2_p(c2_p),
    .c2_q(c2_q),
    .c2_row(c2_row),
    .c2_diag(c2_diag),
    .c2_word(c2_word),
    .c2_complete(c2_complete),
    .slot_open(slot_open),
    .slot_flush(slot_flush),
    .slot_error(slot_error),
    .slot_error_next(slot_error_next),
    .slot_full(slot_full),
    .slot_rows(slot_rows),
    .slot_qrows(slot_qrows),
    .sent_p(sent_p),
    .sent_q(sent_q),
    .fifo_room(fifo_room),
    .start_valid(start_valid),
    .start_slot(start_slot),
    .start_q(start_q),
    .start_row(start_row),
    .p_read(p_read),
    .p_read_addr(p_read_addr),
    .q_read(q_read),
    .q_read_addr(q_read_addr),
    .p_write(p_write),
    .p_write_addr(p_write_addr),
    .q_write(q_write),
    .q_write_addr(q_write_addr),
    .c4_pipe_p(c4_pipe_p),
    .c4_pipe_q(c4_pipe_q),
    .c4_s_pipe_write(c4_s_pipe_write),
    .c4_s_pipe_index(c4_s_pipe_index),
    .c4_egress(c4_egress),
    .c4_egress_kind(c4_egress_kind),
    .c4_s_load(c4_s_load),
    .c4_egress_word(c4_egress_word),
    .c4_egress_slot(c4_egress_slot),
    .c4_egress_row(c4_egress_row),
    .c4_egress_end(c4_egress_end),
    .s_clear(s_clear),
    .s_clear_index(s_clear_index),
    .c3_p_zero(c3_p_zero),
    .c3_q_zero(c3_q_zero),
    .c3_pipe_word(c3_pipe_word),
    .c3_egress_kind(c3_egress_kind),
    .c3_egress_zero(c3_egress_zero),
    .c3_s_index(c3_s_index),
    .c3_egress_word(c3_egress_word),
    .complete_valid(complete_valid),
    .complete_slot(complete_slot),
    .egress_c3(egress_c3),
    .busy(ctrl_busy),
    .slice_enable(slice_enable)
  );

  for (genvar k = 0; k < 4; k++) begin : g_slice
    spc_parity_slice u_slice (
      .clk(clk_slice[k]),
      .macro_clk(core_clk),
      .scan_en(scan_en),
      .c2_data(c2_data[32*k +: 32]),
      .p_read(p_read),
      .p_read_addr(p_read_addr),
      .q_read(q_read),
      .q_read_addr(q_read_addr),
      .p_write(p_write),
      .p_write_addr(p_write_addr),
      .q_write(q_write),
      .q_write_addr(q_write_addr),
      .c4_pipe_p(c4_pipe_p),
      .c4_pipe_q(c4_pipe_q),
      .c4_s_pipe_write(c4_s_pipe_write),
      .c4_s_pipe_index(c4_s_pipe_index),
      .c4_s_load(c4_s_load),
      .s_clear(s_clear),
      .s_clear_index(s_clear_index),
      .c3_p_zero(c3_p_zero),
      .c3_q_zero(c3_q_zero),
      .c3_pipe_word(c3_pipe_word),
      .c3_egress_kind(c3_egress_kind),
      .c3_egress_zero(c3_egress_zero),
      .c3_s_index(c3_s_index),
      .c3_egress_word(c3_egress_word),
      .fifo_write(fifo_write),
      .fifo_write_ptr_next(fifo_write_ptr_next),
      .fifo_read_ptr(fifo_read_ptr),
      .egress_valid(eg_valid),
      .egress_ready(eg_ready),
      .head_write_now(head_write_now),
      .head_write_next(head_write_next),
      .egress_data(eg_data[32*k +: 32]),
      .bist_en_a(bist_en_a),
      .bist_en_b(bist_en_b),
      .bist_men_a(bist_men_a),
      .bist_men_b(bist_men_b),
      .bist_wen(bist_wen),
      .bist_ren(bist_ren),
      .bist_addr(bist_addr),
      .bist_fill(bist_fill),
      .bist_flip0(bist_flip0),
      .p_a_capture(p_a_capture[32*k +: 32]),
      .p_b_capture(p_b_capture[32*k +: 32]),
      .q_a_capture(q_a_capture[32*k +: 32]),
      .q_b_capture(q_b_capture[32*k +: 32])
    );
  end

  spc_flush u_flush (
    .clk(clk_flush),
    .rst_n(rst_core_n),
    .new_event(c2_valid & c2_new),
    .new_slot(c2_slot),
    .start_valid(start_valid),
    .start_slot(start_slot),
    .start_q(start_q),
    .start_row(start_row),
    .slot_stripe(slot_stripe),
    .c4_egress(c4_egress),
    .c4_egress_kind(c4_egress_kind),
    .c4_egress_slot(c4_egress_slot),
    .c4_egress_row(c4_egress_row),
    .c4_egress_word(c4_egress_word),
    .c4_egress_end(c4_egress_end),
    .egress_c3(egress_c3),
    .fifo_room(fifo_room),
    .fifo_write(fifo_write),
    .fifo_write_ptr_next(fifo_write_ptr_next),
    .fifo_read_ptr(fifo_read_ptr),
    .head_write_now(head_write_now),
    .head_write_next(head_write_next),
    .fifo_empty(fifo_empty),
    .eg_valid(eg_valid),
    .eg_ready(eg_ready),
    .eg_stripe(eg_stripe),
    .eg_drive(eg_drive),
    .eg_row(eg_row),
    .eg_last(eg_last),
    .eg_end(eg_end),
    .done_valid(done_valid),
    .done_slot(done_slot),
    .update_done(update_done),
    .sent_p(sent_p),
    .sent_q(sent_q),
    .sent_map(sent_map),
    .beats_out(beats_out),
    .updates_done(updates_done)
  );

  assign idle = table_empty & ~arb_busy & ~ctrl_busy & fifo_empty;

  // the queue heads in the slices change when egress takes a word
  assign slice_clock_enable = slice_enable | ~fifo_empty;
  // a self-test during an abort's tag sweep would take the tag macros from it, so the test is refused then
  assign core_idle = idle & ~init_busy & ~tag_sweep_valid & ~tag_invalidate_busy;

  spc_mbist u_mbist (
    .clk(clk_mbist),
    .rst_n(rst_core_n),
    .tap_req(mbist_req),
    .tap_fail_inject(mbist_fail_inject),
    .tap_ack(mbist_ack),
    .tap_stat(mbist_stat),
    .quiesce(quiesce),
    .quiesce_next(quiesce_next),
    .core_idle(core_idle),
    .active(mbist_active),
    .init_start(init_start),
    .init_busy(init_busy),
    .bist_en_tag(bist_en_tag),
    .bist_en_a(bist_en_a),
    .bist_en_b(bist_en_b),
    .bist_men_tag(bist_men_tag),
    .bist_men_a(bist_men_a),
    .bist_men_b(bist_men_b),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_fill(bist_fill),
    .bist_flip0(bist_flip0),
    .tag_cap(tag_capture),
    .p_a_cap(p_a_capture),
    .p_b_cap(p_b_capture),
    .q_a_cap(q_a_capture),
    .q_b_cap(q_b_capture)
  );

  spc_tap u_tap (
    .tck(clk_tap),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .mbist_req(mbist_req),
    .mbist_fail_inject(mbist_fail_inject),
    .mbist_ack(mbist_ack),
    .mbist_stat(mbist_stat)
  );

  spc_csr u_csr (
    .clk(clk_csr),
    .rst_n(rst_ctl_n),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .irq(irq),
    .cfg_data_drives(data_drives),
    .abort_tgl(abort_toggle),
    .abort_entry(abort_entry),
    .abort_way(abort_way),
    .abort_set(abort_set),
    .abort_inval(abort_invalidate),
    .err_clear_tgl(error_clear_toggle),
    .lookup_tgl(lookup_toggle),
    .lookup_stripe(lookup_stripe),
    .inject_tag_tgl(inject_tag_toggle),
    .inject_entry_tgl(inject_entry_toggle),
    .inject_entry(inject_entry),
    .inject_bit(inject_bit),
    .err_valid(error_valid),
    .err_entry(error_entry),
    .err_entry_valid(error_entry_valid),
    .err_way(error_way),
    .err_way_valid(error_way_valid),
    .err_set(error_set),
    .err_source(error_source),
    .err_stripe(error_stripe),
    .err_sent(error_sent),
    .err_count(error_count),
    .abort_done_count(abort_done_count),
    .lookup_done_tgl(lookup_done_toggle),
    .lookup_hit(lookup_hit),
    .lookup_way(lookup_way),
    .lookup_state(lookup_state),
    .lookup_slot(lookup_slot),
    .lookup_dirty(lookup_dirty),
    .entry_state(entry_state),
    .init_busy(init_busy),
    .mbist_busy(quiesce),
    .idle(idle),
    .entries_used(entries_used),
    .cnt_updates(updates_done),
    .cnt_beats_in(beats_in),
    .cnt_beats_out(beats_out)
  );

  // the stream choice stands in two copies, the arbiter's (check_host) and the tag unit's next to the
  // macros (read_request): a host header is checked exactly when its tag read starts
  stream_choice_agrees: assert property (@(posedge core_clk) disable iff (!rst_core_n)
    tag_header_read == (check_valid & check_host));

endmodule
