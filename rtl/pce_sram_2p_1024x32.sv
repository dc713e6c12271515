// Two-port 1024x32 SRAM with one clock gate per port.
module pce_sram_2p_1024x32 #(
  parameter bit B_WRITE_THROUGH = 1'b0
) (
  input  logic        clk,
  input  logic        test_en,
  input  logic        a_men,
  input  logic        a_wen,
  input  logic [9:0]  a_addr,
  input  logic [31:0] a_wdata,
  output logic [31:0] a_rdata,
  input  logic        b_men,
  input  logic        b_wen,
  input  logic [9:0]  b_addr,
  input  logic [31:0] b_wdata,
  input  logic [31:0] b_mask,
  output logic [31:0] b_rdata
);

  logic a_clk;
  logic b_clk;

  // PORT CLOCKS
  pce_clock_gate u_a_gate (
    .clk     (clk),
    .en      (a_men),
    .test_en (test_en),
    .gclk    (a_clk)
  );

  pce_clock_gate u_b_gate (
    .clk     (clk),
    .en      (b_men),
    .test_en (test_en),
    .gclk    (b_clk)
  );

  // The macro has no collision logic. A port A read of the word that port B
  // writes on the same edge returns undefined data, and the caller forwards.
  // With B_WRITE_THROUGH set, every port B write also reads, so b_rdata
  // shows the word as masked and written.
  logic b_read;

  assign b_read = b_men & (B_WRITE_THROUGH | ~b_wen);

  RM_IHPSG13_2P_1024x32_c2_bm_bist u_mem (
    .A_CLK       (a_clk),
    .A_MEN       (a_men),
    .A_WEN       (a_men & a_wen),
    .A_REN       (a_men & ~a_wen),
    .A_ADDR      (a_addr),
    .A_DIN       (a_wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (a_rdata),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (10'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (b_clk),
    .B_MEN       (b_men),
    .B_WEN       (b_men & b_wen),
    .B_REN       (b_read),
    .B_ADDR      (b_addr),
    .B_DIN       (b_wdata),
    .B_DLY       (1'b1),
    .B_DOUT      (b_rdata),
    .B_BM        (b_mask),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (10'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

endmodule
