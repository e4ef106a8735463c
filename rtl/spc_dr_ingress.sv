module spc_dr_ingress
  import spc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         accept_next,
  input  logic [2:0]   data_drives,
  input  logic         dr_valid,
  output logic         dr_ready,
  input  logic [127:0] dr_data,
  input  logic [31:0]  dr_stripe,
  input  logic [2:0]   dr_drive,
  input  logic [1:0]   dr_row,
  input  logic [1:0]   dr_nsym,
  input  logic         dr_last,
  output logic         beat_valid,
  output beat_t        beat,
  input  logic         beat_pop,
  // key interface of the skid buffer for the lock table's registered stripe comparisons; the
  // written key comes straight from the stripe pins
  output logic [1:0]   key_write,
  output logic [31:0]  key_in,
  output logic [31:0]  key0,
  output logic [31:0]  key1,
  output logic         key_head_sel
);

  logic        in_burst_q;
  logic [31:0] stripe_q;
  logic [2:0]  drive_q;
  logic [1:0]  row0_q;
  logic [1:0]  nsym_q;
  logic        format_error_q;
  logic [1:0]  symbol_q;
  logic [1:0]  word_q;
  logic        push;
  beat_t       incoming;
  logic [1:0]  symbol;
  logic [1:0]  word;
  logic        header_error;
  logic        absent_drive;

  assign push = dr_valid & dr_ready;

  // old data of an absent drive, drive code 7 and rows past 3 are malformed
  assign absent_drive = (dr_drive <= 3'd4) & (dr_drive >= data_drives);
  assign header_error = (dr_drive == 3'd7) | absent_drive | ({1'b0, dr_row} + {1'b0, dr_nsym} > 3'd3);

  assign symbol = in_burst_q ? symbol_q : 2'd0;
  assign word = in_burst_q ? word_q : 2'd0;

  always_comb begin
    incoming.data = dr_data;
    incoming.first = ~in_burst_q;
    incoming.stripe = in_burst_q ? stripe_q : dr_stripe;
    incoming.drive = in_burst_q ? drive_q : dr_drive;
    incoming.row0 = in_burst_q ? row0_q : dr_row;
    incoming.nsym = in_burst_q ? nsym_q : dr_nsym;
    incoming.full = 1'b0;
    incoming.close = 1'b0;
    incoming.format_error = in_burst_q ? format_error_q : header_error;
    incoming.row = incoming.row0 + symbol;
    incoming.word = word;
    // an old Q row i folds into accumulator D_i
    incoming.diag = incoming.drive == DRIVE_Q ? {1'b0, incoming.row} : diagonal(incoming.row, incoming.drive);
    incoming.last = (symbol == incoming.nsym) & (word == 2'd3);
    incoming.last_error = dr_last != incoming.last;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_burst_q <= 1'b0;
      symbol_q <= 2'd0;
      word_q <= 2'd0;
    end else if (push) begin
      in_burst_q <= ~incoming.last;
      word_q <= word + 2'd1;
      symbol_q <= symbol + {1'b0, word == 2'd3};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stripe_q <= 32'd0;
      drive_q <= 3'd0;
      row0_q <= 2'd0;
      nsym_q <= 2'd0;
      format_error_q <= 1'b0;
    end else if (dr_ready & ~in_burst_q) begin
      stripe_q <= dr_stripe;
      drive_q <= dr_drive;
      row0_q <= dr_row;
      nsym_q <= dr_nsym;
      format_error_q <= header_error;
    end
  end

  spc_skid #(
    .WIDTH($bits(beat_t)),
    .HEAD_WIDTH($bits(beat_t) - 128),
    // first, last, close, full and the two error flags
    .FLAG_WIDTH(6),
    .KEY_LSB($bits(beat_t) - 160),
    .KEY_WIDTH(32)
  ) u_skid (
    .clk(clk),
    .rst_n(rst_n),
    .accept_next(accept_next),
    .in_valid(dr_valid),
    .in_ready(dr_ready),
    .in_data(incoming),
    .out_valid(beat_valid),
    .out_data(beat),
    .out_pop(beat_pop),
    .entry_write(key_write),
    .entry_key0(key0),
    .entry_key1(key1),
    .head_sel(key_head_sel)
  );

  assign key_in = dr_stripe;

endmodule
