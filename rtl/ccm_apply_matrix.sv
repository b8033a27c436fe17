module ccm_apply_matrix #(
  parameter  int NUM_MATRICES = 8,
  localparam int INDEX_BITS = $clog2(NUM_MATRICES)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  mat_we,
  input  logic [3:0]            mat_index,
  input  logic [3:0]            mat_coef,
  input  logic [11:0]           mat_wdata,
  input  logic [3:0]            mat_rd_index,
  input  logic [3:0]            mat_rd_coef,
  output logic [11:0]           mat_rdata,
  input  logic                  load,
  input  logic [INDEX_BITS-1:0] low_index,
  input  logic [INDEX_BITS-1:0] high_index,
  output logic signed [11:0]    low_coef [9],
  output logic signed [11:0]    high_coef [9]
);

  logic signed [11:0] shadow_table [NUM_MATRICES][9];
  logic signed [11:0] active_table [NUM_MATRICES][9];

  for (genvar m = 0; m < NUM_MATRICES; m++) begin : g_matrix
    logic load_clk;

    // active matrix loaded at commit
    ccm_clock_gate u_load_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (load_clk)
    );

    for (genvar k = 0; k < 9; k++) begin : g_coef
      localparam logic signed [11:0] IDENTITY = (k % 4 == 0) ? 12'sd256 : 12'sd0;

      logic               write_clk;
      logic signed [11:0] shadow_value;
      logic signed [11:0] active_value;

      // shadow entry written by the register bus
      ccm_clock_gate u_write_gate (
        .clk         (clk),
        .enable      (mat_we && mat_index == 4'(m) && mat_coef == 4'(k)),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
      );

      always_ff @(posedge write_clk or negedge rst_n) begin
        if (!rst_n)
          shadow_value <= IDENTITY;
        else
          shadow_value <= mat_wdata;
      end

      always_ff @(posedge load_clk or negedge rst_n) begin
        if (!rst_n)
          active_value <= IDENTITY;
        else
          active_value <= shadow_value;
      end

      assign shadow_table[m][k] = shadow_value;
      assign active_table[m][k] = active_value;
    end
  end

  // register bus read of the shadow table
  always_comb begin
    if (mat_rd_index < 4'(NUM_MATRICES) && mat_rd_coef < 4'd9)
      mat_rdata = shadow_table[mat_rd_index[INDEX_BITS-1:0]][mat_rd_coef];
    else
      mat_rdata = '0;
  end

  // table read of the two neighbouring matrices
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 9; k++) begin
        low_coef[k] <= '0;
        high_coef[k] <= '0;
      end
    end else begin
      for (int k = 0; k < 9; k++) begin
        low_coef[k] <= active_table[low_index][k];
        high_coef[k] <= active_table[high_index][k];
      end
    end
  end

endmodule
