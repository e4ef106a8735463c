module spc_hi_ingress
  import spc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         accept_next,
  input  logic [2:0]   data_drives,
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
  output logic         beat_valid,
  output beat_t        beat,
  input  logic         beat_pop,
  output logic [31:0]  beats_accepted,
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
  logic        full_q;
  logic        format_error_q;
  logic [1:0]  symbol_q;
  logic [1:0]  word_q;
  logic        push;
  beat_t       incoming;
  logic [1:0]  symbol;
  logic [1:0]  word;
  logic        header_error;

  assign push = hi_valid & hi_ready;

  // header checks on the first beat
  assign header_error = (hi_drive > 3'd4) | (hi_drive >= data_drives) | ({1'b0, hi_row} + {1'b0, hi_nsym} > 3'd3);

  assign symbol = in_burst_q ? symbol_q : 2'd0;
  assign word = in_burst_q ? word_q : 2'd0;

  always_comb begin
    incoming.data = hi_data;
    incoming.first = ~in_burst_q;
    incoming.stripe = in_burst_q ? stripe_q : hi_stripe;
    incoming.drive = in_burst_q ? drive_q : hi_drive;
    incoming.row0 = in_burst_q ? row0_q : hi_row;
    incoming.nsym = in_burst_q ? nsym_q : hi_nsym;
    incoming.full = in_burst_q ? full_q : hi_full;
    incoming.format_error = in_burst_q ? format_error_q : header_error;
    incoming.row = incoming.row0 + symbol;
    incoming.word = word;
    incoming.diag = diagonal(incoming.row, incoming.drive);
    incoming.last = (symbol == incoming.nsym) & (word == 2'd3);
    incoming.close = hi_close & incoming.last;
    incoming.last_error = hi_last != incoming.last;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_burst_q <= 1'b0;
      symbol_q <= 2'd0;
      word_q <= 2'd0;
      beats_accepted <= 32'd0;
    end else if (push) begin
      in_burst_q <= ~incoming.last;
      word_q <= word + 2'd1;
      symbol_q <= symbol + {1'b0, word == 2'd3};
      beats_accepted <= beats_accepted + 32'd1;
    end
  end

  // burst header, held for the later beats
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stripe_q <= 32'd0;
      drive_q <= 3'd0;
      row0_q <= 2'd0;
      nsym_q <= 2'd0;
      full_q <= 1'b0;
      format_error_q <= 1'b0;
    end else if (hi_ready & ~in_burst_q) begin
      stripe_q <= hi_stripe;
      drive_q <= hi_drive;
      row0_q <= hi_row;
      nsym_q <= hi_nsym;
      full_q <= hi_full;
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
    .in_valid(hi_valid),
    .in_ready(hi_ready),
    .in_data(incoming),
    .out_valid(beat_valid),
    .out_data(beat),
    .out_pop(beat_pop),
    .entry_write(key_write),
    .entry_key0(key0),
    .entry_key1(key1),
    .head_sel(key_head_sel)
  );

  assign key_in = hi_stripe;

endmodule
