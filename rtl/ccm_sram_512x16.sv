module ccm_sram_512x16 (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         func_enable,
  input  logic         men,
  input  logic         wen,
  input  logic         ren,
  input  logic [8:0]  addr,
  input  logic [15:0] din,
  input  logic [15:0] bm,
  output logic [15:0] rdata,
  input  logic         bist_mode,
  input  logic         bist_men,
  input  logic         bist_wen,
  input  logic         bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic [15:0] bist_din,
  input  logic [15:0] bist_bm
);

  logic        macro_men;
  logic        macro_bist_men;
  logic [15:0] macro_dout;
  logic        read_done;
  logic        capture_clk;

  assign macro_men = men & func_enable;
  assign macro_bist_men = bist_men;

  RM_IHPSG13_1P_512x16_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (macro_men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        (bm),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_mode),
    .A_BIST_MEN  (macro_bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   (bist_bm)
  );

  // read data register next to the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      read_done <= 1'b0;
    else
      read_done <= bist_mode ? (macro_bist_men & bist_ren) : (macro_men & ren);
  end

  ccm_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_done),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n)
      rdata <= '0;
    else
      rdata <= macro_dout;
  end

  // no access at the edges on either side of a change of A_BIST_EN
  property quiet_around_bist_change;
    @(posedge clk) disable iff (!rst_n)
      (bist_mode != $past(bist_mode)) |-> (!macro_men && !macro_bist_men && !$past(macro_men) && !$past(macro_bist_men));
  endproperty
  assert property (quiet_around_bist_change);

endmodule
