module spc_p_ram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        a_men,
  input  logic        a_ren,
  input  logic [7:0]  a_addr,
  output logic [31:0] a_dout,
  input  logic        b_men,
  input  logic        b_wen,
  input  logic [7:0]  b_addr,
  input  logic [31:0] b_din,
  output logic [31:0] b_dout,
  input  logic        a_bist_en,
  input  logic        a_bist_men,
  input  logic        a_bist_wen,
  input  logic        a_bist_ren,
  input  logic [7:0]  a_bist_addr,
  input  logic        b_bist_en,
  input  logic        b_bist_men,
  input  logic        b_bist_wen,
  input  logic        b_bist_ren,
  input  logic [7:0]  b_bist_addr,
  input  logic        bist_fill,
  input  logic        bist_flip0
);

  logic        macro_a_men;
  logic        macro_b_men;
  logic        macro_a_bist_men;
  logic        macro_b_bist_men;
  logic [31:0] bist_data;

  // macro disabled while scan shifts
  assign macro_a_men = a_men & ~scan_en;
  assign macro_b_men = b_men & ~scan_en;
  assign macro_a_bist_men = a_bist_men & ~scan_en;
  assign macro_b_bist_men = b_bist_men & ~scan_en;

  assign bist_data = {{31{bist_fill}}, bist_fill ^ bist_flip0};

  // port a reads, port b writes
  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (macro_a_men),
    .A_WEN       (1'b0),
    .A_REN       (a_ren),
    .A_ADDR      (a_addr),
    .A_DIN       (32'd0),
    .A_DLY       (1'b1),
    .A_DOUT      (a_dout),
    .A_BM        (32'd0),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (a_bist_en),
    .A_BIST_MEN  (macro_a_bist_men),
    .A_BIST_WEN  (a_bist_wen),
    .A_BIST_REN  (a_bist_ren),
    .A_BIST_ADDR (a_bist_addr),
    .A_BIST_DIN  (bist_data),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (clk),
    .B_MEN       (macro_b_men),
    .B_WEN       (b_wen),
    .B_REN       (1'b0),
    .B_ADDR      (b_addr),
    .B_DIN       (b_din),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (b_bist_en),
    .B_BIST_MEN  (macro_b_bist_men),
    .B_BIST_WEN  (b_bist_wen),
    .B_BIST_REN  (b_bist_ren),
    .B_BIST_ADDR (b_bist_addr),
    .B_BIST_DIN  (bist_data),
    .B_BIST_BM   ({32{1'b1}})
  );

endmodule
