module ccm_stats_zone (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        stats_read,
  input  logic [8:0]  stats_addr,
  input  logic        firmware_bank,
  input  logic        func_enable,

  input  logic        zt_req,
  input  logic        zt_write,
  input  logic [7:0]  zt_index,
  output logic        zt_ack,
  output logic        zt_blocked,
  output logic [15:0] zt_rdata,

  output logic        sram_men,
  output logic        sram_wen,
  output logic        sram_ren,
  output logic [8:0]  sram_addr,
  input  logic [15:0] sram_rdata
);

  // firmware access, taken in a cycle without a statistics read
  logic [2:0] stage;
  logic [2:0] blocked;
  logic       served;
  logic       grant;

  assign grant = zt_req & !served & !(|stage) & !stats_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
      blocked <= '0;
      served <= 1'b0;
    end else begin
      stage <= {stage[1:0], grant};
      // the wrapper drops an access while BIST owns the SRAM
      blocked <= {blocked[1:0], grant & !func_enable};
      // a request is served once, until it is dropped
      if (stage[2])
        served <= 1'b1;
      else if (!zt_req)
        served <= 1'b0;
    end
  end

  assign zt_ack = stage[2];
  assign zt_blocked = blocked[2];

  logic hold_clk;

  ccm_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (stage[1]),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk or negedge rst_n) begin
    if (!rst_n)
      zt_rdata <= '0;
    else
      zt_rdata <= sram_rdata;
  end

  assign sram_men = stats_read | grant;
  assign sram_wen = !stats_read & zt_write;
  assign sram_ren = stats_read | !zt_write;
  assign sram_addr = stats_read ? stats_addr : {firmware_bank, zt_index};

endmodule
