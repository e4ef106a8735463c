package spc_pkg;

  localparam int SLOTS = 16;

  // tag word states; every code has even weight so a masked state write keeps the word's parity
  localparam logic [2:0] TAG_OPEN = 3'b011;
  localparam logic [2:0] TAG_FLUSH = 3'b101;
  localparam logic [2:0] TAG_DONE = 3'b110;
  localparam logic [2:0] TAG_ERROR = 3'b000;

  localparam logic [2:0] ENTRY_FREE = 3'd0;
  localparam logic [2:0] ENTRY_OPEN = 3'd1;
  localparam logic [2:0] ENTRY_CLOSED = 3'd2;
  localparam logic [2:0] ENTRY_FLUSH = 3'd3;
  localparam logic [2:0] ENTRY_ERROR = 3'd4;

  localparam logic [3:0] ERR_TAG_PARITY = 4'd1;
  localparam logic [3:0] ERR_ENTRY_PARITY = 4'd2;
  localparam logic [3:0] ERR_SLOT_MISMATCH = 4'd3;
  localparam logic [3:0] ERR_OVERWRITE = 4'd4;
  localparam logic [3:0] ERR_INCOMPLETE = 4'd5;
  localparam logic [3:0] ERR_STRAY_DELTA = 4'd6;
  localparam logic [3:0] ERR_OVERFLOW = 4'd7;
  localparam logic [3:0] ERR_FORMAT = 4'd8;

  localparam logic [2:0] DRIVE_P = 3'd5;
  localparam logic [2:0] DRIVE_Q = 3'd6;

  typedef struct packed {
    logic [127:0] data;
    logic [31:0]  stripe;
    logic [2:0]   drive;
    logic [1:0]   row0;
    logic [1:0]   nsym;
    logic [1:0]   row;
    logic [1:0]   word;
    logic [2:0]   diag;
    logic         first;
    logic         last;
    logic         close;
    logic         full;
    logic         format_error;
    logic         last_error;
  } beat_t;

  function automatic logic [2:0] diagonal(input logic [1:0] row, input logic [2:0] drive);
    logic [3:0] sum;
    sum = {2'b00, row} + {1'b0, drive};
    diagonal = sum >= 4'd5 ? 3'(sum - 4'd5) : sum[2:0];
  endfunction

  function automatic logic [3:0] row_mask(input logic [1:0] row0, input logic [1:0] nsym);
    row_mask = 4'd0;
    for (int r = 0; r < 4; r++) begin
      if ((r >= int'(row0)) && (r <= int'(row0) + int'(nsym))) begin
        row_mask[r] = 1'b1;
      end
    end
  endfunction

  function automatic logic [4:0] diag_mask(input logic [3:0] rows, input logic [2:0] drive);
    diag_mask = 5'd0;
    for (int r = 0; r < 4; r++) begin
      if (rows[r]) begin
        diag_mask[diagonal(2'(r), drive)] = 1'b1;
      end
    end
  endfunction

  function automatic logic [19:0] symbol_mask(input logic [3:0] rows, input logic [2:0] drive);
    symbol_mask = 20'd0;
    for (int d = 0; d < 5; d++) begin
      if (int'(drive) == d) begin
        symbol_mask[d*4 +: 4] = rows;
      end
    end
  endfunction

  function automatic logic [19:0] full_mask(input logic [2:0] data_drives);
    full_mask = 20'd0;
    for (int d = 0; d < 5; d++) begin
      if (d < int'(data_drives)) begin
        full_mask[d*4 +: 4] = 4'hf;
      end
    end
  endfunction

endpackage
