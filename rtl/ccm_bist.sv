module ccm_bist (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        bist_en,
  input  logic [2:0]  bist_sel,
  input  logic [8:0]  bist_addr,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [63:0] bist_din,
  input  logic [63:0] bist_bm,
  output logic [63:0] bist_dout,

  output logic        func_enable,
  output logic        bist_mode,
  output logic        bist_active,
  output logic        bist_sampled,
  output logic        bist_men_cg0,
  output logic        bist_men_cg1,
  output logic        bist_men_bsr,
  output logic        bist_men_gg,
  output logic        bist_men_wc,
  output logic        bist_men_sa,
  output logic        bist_men_sb,
  output logic        bist_men_zt,
  output logic        port_wen,
  output logic        port_ren,
  output logic [8:0]  port_addr,
  output logic [63:0] port_din,
  output logic [63:0] port_bm,
  output logic [2:0]  bist_rd_sel,

  input  logic [63:0] west_rdata,
  input  logic [63:0] east_rdata,
  input  logic [63:0] north_rdata
);

  logic [2:0]  port_sel;
  logic        port_men;
  logic        b1;
  logic        b2;
  logic        b3;
  logic        granted;
  logic        read_issue;
  logic        read_wait;
  logic        read_data;
  logic        read_out;
  logic [2:0]  sel_wait;
  logic [2:0]  sel_data;

  // port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_sel  <= '0;
      port_addr <= '0;
      port_men  <= 1'b0;
      port_wen  <= 1'b0;
      port_ren  <= 1'b0;
      port_din  <= '0;
      port_bm   <= '0;
    end else begin
      port_sel  <= bist_sel;
      port_addr <= bist_addr;
      port_men  <= bist_men;
      port_wen  <= bist_wen;
      port_ren  <= bist_ren;
      port_din  <= bist_din;
      port_bm   <= bist_bm;
    end
  end

  // access windows around A_BIST_EN
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b1 <= 1'b0;
      b2 <= 1'b0;
      b3 <= 1'b0;
    end else begin
      b1 <= bist_en;
      b2 <= b1;
      b3 <= b2;
    end
  end

  assign bist_sampled = b1;
  assign bist_mode    = b2;
  assign bist_active  = b1 | b2 | b3;
  assign func_enable  = ~bist_active;
  assign granted      = port_men & b1 & b2 & b3;

  assign bist_men_cg0 = granted & (port_sel == 3'd0);
  assign bist_men_cg1 = granted & (port_sel == 3'd1);
  assign bist_men_bsr = granted & (port_sel == 3'd2);
  assign bist_men_gg  = granted & (port_sel == 3'd3);
  assign bist_men_wc  = granted & (port_sel == 3'd4);
  assign bist_men_sa  = granted & (port_sel == 3'd5);
  assign bist_men_sb  = granted & (port_sel == 3'd6);
  assign bist_men_zt  = granted & (port_sel == 3'd7);

  // read data path
  assign read_issue  = granted & port_ren;
  assign bist_rd_sel = sel_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_wait      <= 1'b0;
      read_data      <= 1'b0;
      read_out       <= 1'b0;
      sel_wait       <= '0;
      sel_data       <= '0;
    end else begin
      read_wait      <= read_issue;
      read_data      <= read_wait;
      read_out       <= read_data;
      sel_wait       <= port_sel;
      sel_data       <= sel_wait;
    end
  end

  // the group buses hold zero unless selected
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      bist_dout <= '0;
    else if (!read_out)
      bist_dout <= '0;
    else
      bist_dout <= west_rdata | east_rdata | north_rdata;
  end

endmodule
