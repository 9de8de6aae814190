module pse_sram_256x64 (
  input  logic        clk,
  input  logic        test_se,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [7:0]  addr,
  input  logic [63:0] din,
  input  logic [63:0] bm,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic [63:0] bist_din,
  input  logic [63:0] bist_bm,
  output logic [63:0] q
);

  logic [63:0] dout;
  logic        read_strobe;
  logic        read_last;
  logic        q_clk;
  logic        access;

  RM_IHPSG13_1P_256x64_c2_bm_bist u_mem (
    .A_CLK(clk),
    .A_MEN(men),
    .A_WEN(wen),
    .A_REN(ren),
    .A_ADDR(addr),
    .A_DIN(din),
    .A_DLY(1'b1),
    .A_DOUT(dout),
    .A_BM(bm),
    .A_BIST_CLK(clk),
    .A_BIST_EN(bist_en),
    .A_BIST_MEN(bist_men),
    .A_BIST_WEN(bist_wen),
    .A_BIST_REN(bist_ren),
    .A_BIST_ADDR(bist_addr),
    .A_BIST_DIN(bist_din),
    .A_BIST_BM(bist_bm)
  );

  // pin-side read register
  assign read_strobe = bist_en ? (bist_men & bist_ren) : (men & ren);

  always_ff @(posedge clk) begin
    read_last <= read_strobe;
  end

  pse_clock_gate u_q_gate (
    .clk(clk),
    .enable(read_last),
    .test_se(test_se),
    .gclk(q_clk)
  );

  always_ff @(posedge q_clk) begin
    q <= dout;
  end

  // the macro needs an idle cycle on each side of a change of A_BIST_EN,
  // and its Liberty has no arc that would flag a violation
  assign access = (men & (wen | ren)) | (bist_men & (bist_wen | bist_ren));

  bist_mode_change_idle: assert property (
    @(posedge clk) !(((bist_en ^ $past(bist_en)) === 1'b1) && ((access | $past(access)) === 1'b1))
  );

endmodule
