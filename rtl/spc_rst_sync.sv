module spc_rst_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic rst_meta;
  logic rst_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rst_meta <= 1'b0;
      rst_q <= 1'b0;
    end else begin
      rst_meta <= 1'b1;
      rst_q <= rst_meta;
    end
  end

  // scan: reset driven from the port
  assign rst_sync_n = test_mode ? rst_n : rst_q;

endmodule
