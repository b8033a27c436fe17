module ccm_apply #(
  parameter int NUM_MATRICES = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        s1_valid,
  input  logic        s1_sof,
  input  logic        s1_eol,
  input  logic [29:0] s1_rgb,
  input  logic [9:0]  s1_luma,
  input  logic [10:0] s1_x,
  input  logic [10:0] s1_y,
  input  logic [10:0] active_width,
  input  logic [10:0] active_height,
  input  logic        frame_commit,
  input  logic        frame_coef_valid,
  input  logic [11:0] shadow_default,
  input  logic        mat_we,
  input  logic [3:0]  mat_index,
  input  logic [3:0]  mat_coef,
  input  logic [11:0] mat_wdata,
  input  logic [3:0]  mat_rd_index,
  input  logic [3:0]  mat_rd_coef,
  output logic [11:0] mat_rdata,
  output logic        matrix_switched,
  input  logic        gw_req,
  input  logic        gw_odd,
  input  logic [8:0]  gw_addr,
  input  logic        gw_upper,
  input  logic [31:0] gw_data,
  output logic        gw_ack,
  output logic        pix_out_valid,
  output logic        pix_out_sof,
  output logic        pix_out_eol,
  output logic [29:0] pix_out_rgb,
  input  logic        func_enable,
  input  logic        bist_mode,
  input  logic        bist_men_cg0,
  input  logic        bist_men_cg1,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic [63:0] bist_din,
  input  logic [63:0] bist_bm,
  output logic [63:0] cg0_rdata,
  output logic [63:0] cg1_rdata
);

  localparam int INDEX_BITS = $clog2(NUM_MATRICES);
  localparam int POSITION_TOP = 256 * (NUM_MATRICES - 1);
  localparam logic [INDEX_BITS-1:0] LAST_INDEX = INDEX_BITS'(NUM_MATRICES - 1);

  logic                     cg0_men;
  logic                     cg1_men;
  logic                     grid_wen;
  logic                     grid_ren;
  logic [8:0]               cg0_addr;
  logic [8:0]               cg1_addr;
  logic [63:0]              grid_din;
  logic [63:0]              grid_bm;
  logic signed [13:0]       slope;
  logic signed [13:0]       offset;
  logic [9:2]               stage_valid;
  logic [9:2]               stage_sof;
  logic [9:2]               stage_eol;
  logic [4:2]               stage_commit;
  logic [29:0]              stage_rgb [2:7];
  logic                     s2_coef_valid;
  logic signed [23:0]       s2_slope_luma;
  logic signed [13:0]       s2_offset;
  logic                     grid_valid;
  logic                     use_grid;
  logic [11:0]              active_default;
  logic [11:0]              default_position;
  logic                     default_clk;
  logic signed [16:0]       grid_position;
  logic signed [16:0]       s3_position;
  logic [INDEX_BITS+7:0]    clamped;
  logic [INDEX_BITS-1:0]    index;
  logic [INDEX_BITS-1:0]    s4_index;
  logic [INDEX_BITS-1:0]    s4_index_next;
  logic [7:0]               s4_fraction;
  logic [7:0]               s5_fraction;
  logic signed [11:0]       s5_low [9];
  logic signed [11:0]       s5_high [9];
  logic signed [12:0]       s5_difference [9];
  logic signed [20:0]       s6_product [9];
  logic signed [11:0]       s6_base [9];
  logic signed [11:0]       s7_coef [9];
  logic signed [10:0]       s7_colour [3];
  logic signed [21:0]       s8_product [9];
  logic signed [15:0]       s9_sum [3];
  logic [9:0]               out_colour [3];

  // coefficient grid
  ccm_sram_512x64 u_cg0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .func_enable (func_enable),
    .men         (cg0_men),
    .wen         (grid_wen),
    .ren         (grid_ren),
    .addr        (cg0_addr),
    .din         (grid_din),
    .bm          (grid_bm),
    .rdata       (cg0_rdata),
    .bist_mode   (bist_mode),
    .bist_men    (bist_men_cg0),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_din    (bist_din),
    .bist_bm     (bist_bm)
  );

  ccm_sram_512x64 u_cg1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .func_enable (func_enable),
    .men         (cg1_men),
    .wen         (grid_wen),
    .ren         (grid_ren),
    .addr        (cg1_addr),
    .din         (grid_din),
    .bm          (grid_bm),
    .rdata       (cg1_rdata),
    .bist_mode   (bist_mode),
    .bist_men    (bist_men_cg1),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_din    (bist_din),
    .bist_bm     (bist_bm)
  );

  // coefficient fetch and interpolation to the stage 1 pixel
  ccm_apply_fetch u_fetch (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .s1_valid      (s1_valid),
    .s1_eol        (s1_eol),
    .s1_x          (s1_x),
    .s1_y          (s1_y),
    .active_width  (active_width),
    .active_height (active_height),
    .gw_req        (gw_req),
    .gw_odd        (gw_odd),
    .gw_addr       (gw_addr),
    .gw_upper      (gw_upper),
    .gw_data       (gw_data),
    .gw_ack        (gw_ack),
    .cg0_men       (cg0_men),
    .cg1_men       (cg1_men),
    .grid_wen      (grid_wen),
    .grid_ren      (grid_ren),
    .cg0_addr      (cg0_addr),
    .cg1_addr      (cg1_addr),
    .grid_din      (grid_din),
    .grid_bm       (grid_bm),
    .cg0_rdata     (cg0_rdata),
    .cg1_rdata     (cg1_rdata),
    .slope         (slope),
    .offset        (offset)
  );

  // flags and colour along the pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_sof <= '0;
      stage_eol <= '0;
      stage_commit <= '0;
      for (int n = 2; n <= 7; n++)
        stage_rgb[n] <= '0;
    end else begin
      stage_valid <= {stage_valid[8:2], s1_valid};
      stage_sof <= {stage_sof[8:2], s1_valid && s1_sof};
      stage_eol <= {stage_eol[8:2], s1_valid && s1_eol};
      stage_commit <= {stage_commit[3:2], s1_valid && s1_sof && frame_commit};
      stage_rgb[2] <= s1_rgb;
      for (int n = 3; n <= 7; n++)
        stage_rgb[n] <= stage_rgb[n-1];
    end
  end

  // stage 2, slope x luma
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_coef_valid <= 1'b0;
      s2_slope_luma <= '0;
      s2_offset <= '0;
    end else begin
      s2_coef_valid <= frame_coef_valid;
      s2_slope_luma <= 24'(slope * $signed({1'b0, s1_luma}));
      s2_offset <= offset;
    end
  end

  // stage 3, position or default
  // A new frame's coefficient-valid state and default position are taken with its first pixel.
  assign use_grid = stage_sof[2] ? s2_coef_valid : grid_valid;
  assign default_position = stage_commit[2] ? shadow_default : active_default;
  assign grid_position = 17'(s2_slope_luma >>> 8) + 17'(s2_offset <<< 2);

  ccm_clock_gate u_default_gate (
    .clk         (clk),
    .enable      (stage_commit[2]),
    .test_enable (scan_en),
    .gated_clk   (default_clk)
  );

  always_ff @(posedge default_clk or negedge rst_n) begin
    if (!rst_n)
      active_default <= '0;
    else
      active_default <= shadow_default;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grid_valid <= 1'b0;
      s3_position <= '0;
    end else begin
      grid_valid <= use_grid;
      s3_position <= use_grid ? grid_position : {5'd0, default_position};
    end
  end

  // stage 4, clamp, matrix index and fraction
  always_comb begin
    if (s3_position < 0)
      clamped = '0;
    else if (s3_position > 17'(POSITION_TOP))
      clamped = (INDEX_BITS+8)'(POSITION_TOP);
    else
      clamped = s3_position[INDEX_BITS+7:0];
  end

  assign index = clamped[INDEX_BITS+7:8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_index <= '0;
      s4_index_next <= '0;
      s4_fraction <= '0;
    end else begin
      s4_index <= index;
      s4_index_next <= index == LAST_INDEX ? index : index + 1'b1;
      s4_fraction <= clamped[7:0];
    end
  end

  // stage 5, table read
  // The active table loads as a committed first pixel enters stage 4. That pixel then reads the
  // new matrices while the pixel ahead of it has already read the old ones.
  ccm_apply_matrix #(
    .NUM_MATRICES (NUM_MATRICES)
  ) u_matrix (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .mat_we       (mat_we),
    .mat_index    (mat_index),
    .mat_coef     (mat_coef),
    .mat_wdata    (mat_wdata),
    .mat_rd_index (mat_rd_index),
    .mat_rd_coef  (mat_rd_coef),
    .mat_rdata    (mat_rdata),
    .load         (stage_commit[3]),
    .low_index    (s4_index),
    .high_index   (s4_index_next),
    .low_coef     (s5_low),
    .high_coef    (s5_high)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s5_fraction <= '0;
      matrix_switched <= 1'b0;
    end else begin
      s5_fraction <= s4_fraction;
      matrix_switched <= stage_commit[4];
    end
  end

  // stage 6, fraction x difference
  always_comb begin
    for (int k = 0; k < 9; k++)
      s5_difference[k] = 13'(s5_high[k]) - 13'(s5_low[k]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 9; k++) begin
        s6_product[k] <= '0;
        s6_base[k] <= '0;
      end
    end else begin
      for (int k = 0; k < 9; k++) begin
        s6_product[k] <= 21'($signed({1'b0, s5_fraction}) * s5_difference[k]);
        s6_base[k] <= s5_low[k];
      end
    end
  end

  // stage 7, interpolated matrix
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 9; k++)
        s7_coef[k] <= '0;
    end else begin
      for (int k = 0; k < 9; k++)
        s7_coef[k] <= 12'(s6_base[k] + (s6_product[k] >>> 8));
    end
  end

  // stage 8, coefficient x colour
  assign s7_colour[0] = $signed({1'b0, stage_rgb[7][29:20]});
  assign s7_colour[1] = $signed({1'b0, stage_rgb[7][19:10]});
  assign s7_colour[2] = $signed({1'b0, stage_rgb[7][9:0]});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 9; k++)
        s8_product[k] <= '0;
    end else begin
      for (int k = 0; k < 9; k++)
        s8_product[k] <= 22'(s7_coef[k] * s7_colour[k % 3]);
    end
  end

  // stage 9, row sums and rounding
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int row = 0; row < 3; row++)
        s9_sum[row] <= '0;
    end else begin
      for (int row = 0; row < 3; row++)
        s9_sum[row] <= 16'((24'(s8_product[3*row]) + 24'(s8_product[3*row+1]) + 24'(s8_product[3*row+2]) + 24'sd128) >>> 8);
    end
  end

  // stage 10, clamp and output registers
  always_comb begin
    for (int row = 0; row < 3; row++) begin
      if (s9_sum[row] < 0)
        out_colour[row] = '0;
      else if (s9_sum[row] > 16'sd1023)
        out_colour[row] = 10'd1023;
      else
        out_colour[row] = s9_sum[row][9:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_out_valid <= 1'b0;
      pix_out_sof <= 1'b0;
      pix_out_eol <= 1'b0;
      pix_out_rgb <= '0;
    end else begin
      pix_out_valid <= stage_valid[9];
      pix_out_sof <= stage_sof[9];
      pix_out_eol <= stage_eol[9];
      pix_out_rgb <= stage_valid[9] ? {out_colour[0], out_colour[1], out_colour[2]} : 30'd0;
    end
  end

  property index_in_table;
    @(posedge clk) disable iff (!rst_n)
      s4_index_next <= LAST_INDEX && s4_index <= s4_index_next;
  endproperty
  assert property (index_in_table);

  // the shadow settings must hold while a committed first pixel takes them
  property shadow_stable_at_commit;
    @(posedge clk) disable iff (!rst_n)
      (s1_valid && s1_sof && frame_commit) || stage_commit[2] || stage_commit[3] |-> !mat_we;
  endproperty
  assert property (shadow_stable_at_commit);

endmodule
