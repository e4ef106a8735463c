module spc_tag_ram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [7:0]  addr,
  input  logic [63:0] din,
  input  logic [63:0] bm,
  output logic [63:0] dout,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic        bist_fill,
  input  logic        bist_flip0
);

  logic        macro_men;
  logic        macro_bist_men;
  logic [63:0] bist_data;

  // macro disabled while scan shifts
  assign macro_men = men & ~scan_en;
  assign macro_bist_men = bist_men & ~scan_en;

  assign bist_data = {{63{bist_fill}}, bist_fill ^ bist_flip0};

  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (macro_men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        (bm),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (macro_bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_data),
    .A_BIST_BM   ({64{1'b1}})
  );

endmodule
