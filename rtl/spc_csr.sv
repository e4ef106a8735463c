module spc_csr (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic        irq,

  output logic [2:0]  cfg_data_drives,
  output logic        abort_tgl,
  output logic [3:0]  abort_entry,
  output logic [1:0]  abort_way,
  output logic [7:0]  abort_set,
  output logic        abort_inval,
  output logic        err_clear_tgl,
  output logic        lookup_tgl,
  output logic [31:0] lookup_stripe,
  output logic        inject_tag_tgl,
  output logic        inject_entry_tgl,
  output logic [3:0]  inject_entry,
  output logic [5:0]  inject_bit,

  input  logic        err_valid,
  input  logic [3:0]  err_entry,
  input  logic        err_entry_valid,
  input  logic [1:0]  err_way,
  input  logic        err_way_valid,
  input  logic [7:0]  err_set,
  input  logic [3:0]  err_source,
  input  logic [31:0] err_stripe,
  input  logic [7:0]  err_sent,
  input  logic [15:0] err_count,
  input  logic [1:0]  abort_done_count,
  input  logic        lookup_done_tgl,
  input  logic        lookup_hit,
  input  logic [1:0]  lookup_way,
  input  logic [2:0]  lookup_state,
  input  logic [3:0]  lookup_slot,
  input  logic [19:0] lookup_dirty,
  input  logic [63:0] entry_state,
  input  logic        init_busy,
  input  logic        mbist_busy,
  input  logic        idle,
  input  logic [4:0]  entries_used,
  input  logic [31:0] cnt_updates,
  input  logic [31:0] cnt_beats_in,
  input  logic [31:0] cnt_beats_out
);

  // word index, byte offset / 4
  localparam logic [9:0] WORD_ID            = 10'h000;
  localparam logic [9:0] WORD_CONFIG        = 10'h001;
  localparam logic [9:0] WORD_STATUS        = 10'h002;
  localparam logic [9:0] WORD_IRQ_STATUS    = 10'h003;
  localparam logic [9:0] WORD_IRQ_ENABLE    = 10'h004;
  localparam logic [9:0] WORD_ERR_INFO      = 10'h005;
  localparam logic [9:0] WORD_ERR_STRIPE    = 10'h006;
  localparam logic [9:0] WORD_ERR_COUNT     = 10'h007;
  localparam logic [9:0] WORD_ABORT         = 10'h008;
  localparam logic [9:0] WORD_LOOKUP        = 10'h009;
  localparam logic [9:0] WORD_LOOKUP_RESULT = 10'h00A;
  localparam logic [9:0] WORD_INJECT        = 10'h00B;
  localparam logic [9:0] WORD_ENTRY_STATE0  = 10'h00C;
  localparam logic [9:0] WORD_ENTRY_STATE1  = 10'h00D;
  localparam logic [9:0] WORD_CNT_UPDATES   = 10'h010;
  localparam logic [9:0] WORD_CNT_BEATS_IN  = 10'h011;
  localparam logic [9:0] WORD_CNT_BEATS_OUT = 10'h012;

  localparam logic [31:0] ID_VALUE = 32'h5350_0100;

  logic        aw_full;
  logic        w_full;
  logic [9:0]  write_word;
  logic [31:0] write_data;
  logic        write_strobe_full;
  logic        aw_fire;
  logic        w_fire;
  logic        b_fire;
  logic        ar_fire;
  logic        r_fire;
  logic        aw_full_next;
  logic        w_full_next;
  logic        write_go;
  logic        write_apply;

  logic [1:0]  irq_enable;
  logic        abort_done_flag;
  logic [1:0]  abort_done_last;
  logic        abort_done_event;
  logic        lookup_done;
  logic [1:0]  irq_status;
  logic [31:0] read_value;

  // write channel
  assign aw_fire = s_axi_awvalid & s_axi_awready;
  assign w_fire = s_axi_wvalid & s_axi_wready;
  assign b_fire = s_axi_bvalid & s_axi_bready;
  assign aw_full_next = aw_fire | (aw_full & ~b_fire);
  assign w_full_next = w_fire | (w_full & ~b_fire);
  assign write_go = aw_full & w_full & ~s_axi_bvalid;
  assign write_apply = write_go & write_strobe_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aw_full <= 1'b0;
      w_full <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_bvalid <= 1'b0;
      write_word <= '0;
      write_data <= '0;
      write_strobe_full <= 1'b0;
    end else begin
      aw_full <= aw_full_next;
      w_full <= w_full_next;
      s_axi_awready <= ~aw_full_next;
      s_axi_wready <= ~w_full_next;
      if (write_go) begin
        s_axi_bvalid <= 1'b1;
      end else if (b_fire) begin
        s_axi_bvalid <= 1'b0;
      end
      if (aw_fire) begin
        write_word <= s_axi_awaddr[11:2];
      end
      if (w_fire) begin
        write_data <= s_axi_wdata;
        write_strobe_full <= &s_axi_wstrb;
      end
    end
  end

  assign s_axi_bresp = 2'b00;

  // registers
  assign abort_done_event = abort_done_count != abort_done_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_data_drives <= 3'd5;
      irq_enable <= 2'b00;
      abort_done_flag <= 1'b0;
      abort_done_last <= 2'd0;
      err_clear_tgl <= 1'b0;
      abort_tgl <= 1'b0;
      abort_entry <= '0;
      abort_way <= '0;
      abort_set <= '0;
      abort_inval <= 1'b0;
      lookup_tgl <= 1'b0;
      lookup_stripe <= '0;
      inject_tag_tgl <= 1'b0;
      inject_entry_tgl <= 1'b0;
      inject_entry <= '0;
      inject_bit <= '0;
      irq <= 1'b0;
    end else begin
      abort_done_last <= abort_done_count;
      irq <= |(irq_status & irq_enable);

      // config accepts 2 to 5 data drives only
      if (write_apply && write_word == WORD_CONFIG && write_data[2:0] >= 3'd2 && write_data[2:0] <= 3'd5) begin
        cfg_data_drives <= write_data[2:0];
      end

      if (write_apply && write_word == WORD_IRQ_ENABLE) begin
        irq_enable <= write_data[1:0];
      end

      if (write_apply && write_word == WORD_IRQ_STATUS && write_data[0]) begin
        err_clear_tgl <= ~err_clear_tgl;
      end

      // a new abort completion wins over a clear in the same cycle
      if (abort_done_event) begin
        abort_done_flag <= 1'b1;
      end else if (write_apply && write_word == WORD_IRQ_STATUS && write_data[1]) begin
        abort_done_flag <= 1'b0;
      end

      if (write_apply && write_word == WORD_ABORT) begin
        abort_tgl <= ~abort_tgl;
        abort_entry <= write_data[3:0];
        abort_way <= write_data[5:4];
        abort_set <= write_data[15:8];
        abort_inval <= write_data[16];
      end

      if (write_apply && write_word == WORD_LOOKUP) begin
        lookup_tgl <= ~lookup_tgl;
        lookup_stripe <= write_data;
      end

      if (write_apply && write_word == WORD_INJECT) begin
        inject_tag_tgl <= inject_tag_tgl ^ write_data[0];
        inject_entry_tgl <= inject_entry_tgl ^ write_data[1];
        inject_entry <= write_data[7:4];
        inject_bit <= write_data[13:8];
      end
    end
  end

  assign irq_status = {abort_done_flag, err_valid};
  assign lookup_done = lookup_done_tgl == lookup_tgl;

  // read channel
  assign ar_fire = s_axi_arvalid & s_axi_arready;
  assign r_fire = s_axi_rvalid & s_axi_rready;

  always_comb begin
    case (s_axi_araddr[11:2])
      WORD_ID:            read_value = ID_VALUE;
      WORD_CONFIG:        read_value = {29'd0, cfg_data_drives};
      WORD_STATUS:        read_value = {23'd0, entries_used, 1'b0, idle, mbist_busy, init_busy};
      WORD_IRQ_STATUS:    read_value = {30'd0, irq_status};
      WORD_IRQ_ENABLE:    read_value = {30'd0, irq_enable};
      WORD_ERR_INFO:      read_value = {err_valid, 3'd0, err_set, err_sent, err_source, err_way_valid, err_entry_valid, err_way, err_entry};
      WORD_ERR_STRIPE:    read_value = err_stripe;
      WORD_ERR_COUNT:     read_value = {16'd0, err_count};
      WORD_LOOKUP_RESULT: read_value = {lookup_done, lookup_hit, lookup_way, lookup_state, lookup_slot, 1'b0, lookup_dirty};
      WORD_ENTRY_STATE0:  read_value = entry_state[31:0];
      WORD_ENTRY_STATE1:  read_value = entry_state[63:32];
      WORD_CNT_UPDATES:   read_value = cnt_updates;
      WORD_CNT_BEATS_IN:  read_value = cnt_beats_in;
      WORD_CNT_BEATS_OUT: read_value = cnt_beats_out;
      default:            read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axi_arready <= 1'b0;
      s_axi_rvalid <= 1'b0;
      s_axi_rdata <= '0;
    end else begin
      s_axi_arready <= ~(ar_fire | (s_axi_rvalid & ~r_fire));
      if (ar_fire) begin
        s_axi_rvalid <= 1'b1;
        s_axi_rdata <= read_value;
      end else if (r_fire) begin
        s_axi_rvalid <= 1'b0;
      end
    end
  end

  assign s_axi_rresp = 2'b00;

endmodule
