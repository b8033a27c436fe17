module ccm_stats_mac (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               a_load,
  input  logic signed [27:0] a_value,
  input  logic               b_load,
  input  logic               b_shift,
  input  logic [15:0]        b_value,

  input  logic               mac,
  input  logic               clear,
  input  logic               high,
  input  logic               negate,
  input  logic               absolute,
  input  logic               divide,

  output logic signed [43:0] acc,
  output logic [13:0]        quotient,
  output logic               not_below
);

  logic signed [27:0] a_op;
  logic [15:0]        b_op;

  // operands
  logic a_clk;
  logic b_clk;

  ccm_clock_gate u_a_gate (
    .clk         (clk),
    .enable      (a_load),
    .test_enable (scan_en),
    .gated_clk   (a_clk)
  );

  ccm_clock_gate u_b_gate (
    .clk         (clk),
    .enable      (b_load | b_shift),
    .test_enable (scan_en),
    .gated_clk   (b_clk)
  );

  always_ff @(posedge a_clk or negedge rst_n) begin
    if (!rst_n)
      a_op <= '0;
    else
      a_op <= a_value;
  end

  // the high digit moves down for the cycle that uses it
  always_ff @(posedge b_clk or negedge rst_n) begin
    if (!rst_n)
      b_op <= '0;
    else if (b_load)
      b_op <= b_value;
    else
      b_op <= {8'd0, b_op[15:8]};
  end

  // stage 1: one 8-bit digit of b times a, placed at weight 1 or 256
  logic signed [35:0] product;
  logic signed [43:0] placed;

  assign product = a_op * $signed({1'b0, b_op[7:0]});
  assign placed = high ? {product, 8'd0} : 44'(product);

  logic signed [43:0] partial;
  logic               clear_q;
  logic               negate_q;
  logic               absolute_q;
  logic               divide_q;
  logic               update_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial <= '0;
      clear_q <= 1'b0;
      negate_q <= 1'b0;
      absolute_q <= 1'b0;
      divide_q <= 1'b0;
      update_q <= 1'b0;
    end else begin
      partial <= placed;
      clear_q <= clear;
      negate_q <= negate;
      absolute_q <= absolute;
      divide_q <= divide;
      update_q <= mac | divide | absolute;
    end
  end

  // stage 2: accumulate, subtract, take the absolute value or do a restoring division step
  logic               invert;
  logic signed [43:0] row;
  logic signed [43:0] addend;
  logic signed [43:0] sum;
  logic               carry_in;

  assign invert = absolute_q & acc[43];
  assign row = divide_q ? {acc[42:0], 1'b0} : (clear_q ? 44'sd0 : (invert ? ~acc : acc));
  assign addend = absolute_q ? 44'sd0 : (negate_q ? ~partial : partial);
  assign carry_in = invert | (negate_q & !absolute_q);
  assign sum = row + addend + 44'(carry_in);
  assign not_below = !sum[43];

  logic acc_clk;
  logic quotient_clk;

  ccm_clock_gate u_acc_gate (
    .clk         (clk),
    .enable      (update_q),
    .test_enable (scan_en),
    .gated_clk   (acc_clk)
  );

  ccm_clock_gate u_quotient_gate (
    .clk         (clk),
    .enable      (divide_q),
    .test_enable (scan_en),
    .gated_clk   (quotient_clk)
  );

  always_ff @(posedge acc_clk or negedge rst_n) begin
    if (!rst_n)
      acc <= '0;
    else if (divide_q && !not_below)
      acc <= row;
    else
      acc <= sum;
  end

  always_ff @(posedge quotient_clk or negedge rst_n) begin
    if (!rst_n)
      quotient <= '0;
    else
      quotient <= {quotient[12:0], not_below};
  end

endmodule
