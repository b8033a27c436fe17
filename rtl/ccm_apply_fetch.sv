module ccm_apply_fetch (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               s1_valid,
  input  logic               s1_eol,
  input  logic [10:0]        s1_x,
  input  logic [10:0]        s1_y,
  input  logic [10:0]        active_width,
  input  logic [10:0]        active_height,
  input  logic               gw_req,
  input  logic               gw_odd,
  input  logic [8:0]         gw_addr,
  input  logic               gw_upper,
  input  logic [31:0]        gw_data,
  output logic               gw_ack,
  output logic               cg0_men,
  output logic               cg1_men,
  output logic               grid_wen,
  output logic               grid_ren,
  output logic [8:0]         cg0_addr,
  output logic [8:0]         cg1_addr,
  output logic [63:0]        grid_din,
  output logic [63:0]        grid_bm,
  input  logic [63:0]        cg0_rdata,
  input  logic [63:0]        cg1_rdata,
  output logic signed [13:0] slope,
  output logic signed [13:0] offset
);

  // fields of a grid word (slope and offset of the even column, then of the odd column)
  localparam int FIELDS = 4;

  function automatic logic [8:0] grid_address(input logic [4:0] row_pair, input logic [4:0] word);
    return 9'(row_pair * 9'd30) + 9'(word);
  endfunction

  logic [5:0]         grid_width;
  logic [5:0]         grid_height;
  logic [10:0]        last_centre;
  logic [5:0]         column;
  logic               in_range;
  logic               segment_end;
  logic               line_start;
  logic               advance;
  logic               next_segment;
  logic               word_request;
  logic               word_pending;
  logic [4:0]         word_index;
  logic               plan_start;
  logic               plan_ahead;
  logic               plan_ready;
  logic [10:0]        ahead_y;
  logic [10:0]        fetch_line;
  logic [10:0]        centre_distance;
  logic               above_first;
  logic               beyond_last;
  logic               single_row;
  logic [5:0]         near_row;
  logic [4:0]         even_pair;
  logic [4:0]         odd_pair;
  logic [4:0]         row_weight;
  logic [4:0]         next_even_pair;
  logic [4:0]         next_odd_pair;
  logic [4:0]         next_weight;
  logic               next_swap;
  logic               next_single;
  logic [4:0]         line_even_pair;
  logic [4:0]         line_odd_pair;
  logic [4:0]         line_weight;
  logic               line_swap;
  logic               line_single;
  logic               start_pending;
  logic               read_busy;
  logic               issue_word;
  logic               issue_start;
  logic               issue;
  logic               read_valid;
  logic               read_launched;
  logic               read_data_valid;
  logic               difference_valid;
  logic [8:0]         read_addr0;
  logic [8:0]         read_addr1;
  logic [4:0]         read_weight;
  logic               read_swap;
  logic               read_single;
  logic               read_to_start;
  logic [63:0]        near_word;
  logic [63:0]        far_word;
  logic signed [13:0] base [FIELDS];
  logic signed [14:0] difference [FIELDS];
  logic signed [18:0] interpolated [FIELDS];
  logic signed [18:0] start_value [FIELDS];
  logic signed [18:0] word_value [FIELDS];
  logic signed [23:0] slope_sum;
  logic signed [23:0] offset_sum;
  logic signed [19:0] slope_step;
  logic signed [19:0] offset_step;
  logic signed [18:0] slope_right;
  logic signed [18:0] offset_right;
  logic signed [18:0] new_slope;
  logic signed [18:0] new_offset;
  logic               sum_clk;
  logic               step_clk;
  logic               next_clk;
  logic               line_clk;
  logic               read_clk;
  logic               difference_clk;
  logic               start_clk;
  logic               word_clk;

  // grid size of the current frame
  assign grid_width = active_width[10:5] + 6'(active_width[4:0] != 5'd0);
  assign grid_height = active_height[10:5] + 6'(active_height[4:0] != 5'd0);

  // horizontal position of the stage 1 pixel
  assign last_centre = {grid_width - 6'd1, 5'd16};
  assign column = s1_x[10:5];
  assign in_range = s1_x >= 11'd16 && s1_x < last_centre;
  assign segment_end = s1_x[4:0] == 5'd15 && column != 6'd0 && column < grid_width - 6'd1;
  assign line_start = s1_valid && s1_eol;
  assign advance = s1_valid && !s1_eol && in_range;
  assign next_segment = s1_valid && !s1_eol && segment_end;

  // the right column of the next segment is even when the current column is odd
  assign new_slope = column[0] ? word_value[0] : word_value[2];
  assign new_offset = column[0] ? word_value[1] : word_value[3];

  // horizontal accumulators
  ccm_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (line_start || advance),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      slope_sum <= '0;
      offset_sum <= '0;
    end else if (line_start) begin
      slope_sum <= start_value[0] <<< 5;
      offset_sum <= start_value[1] <<< 5;
    end else begin
      slope_sum <= slope_sum + 24'(slope_step);
      offset_sum <= offset_sum + 24'(offset_step);
    end
  end

  ccm_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (line_start || next_segment),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      slope_step <= '0;
      offset_step <= '0;
      slope_right <= '0;
      offset_right <= '0;
    end else if (line_start) begin
      slope_step <= start_value[2] - start_value[0];
      offset_step <= start_value[3] - start_value[1];
      slope_right <= start_value[2];
      offset_right <= start_value[3];
    end else begin
      slope_step <= new_slope - slope_right;
      offset_step <= new_offset - offset_right;
      slope_right <= new_slope;
      offset_right <= new_offset;
    end
  end

  assign slope = slope_sum[23:10];
  assign offset = offset_sum[23:10];

  // words of the current line beyond the first one
  assign word_request = (line_start && grid_width > 6'd2) || (next_segment && !column[0] && column < grid_width - 6'd2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_pending <= 1'b0;
      word_index <= '0;
    end else if (word_request) begin
      word_pending <= 1'b1;
      word_index <= line_start ? 5'd1 : column[5:1] + 5'd1;
    end else if (issue_word) begin
      word_pending <= 1'b0;
    end
  end

  // rows of the next line, planned at the first pixel of the current one
  assign plan_start = s1_valid && s1_x == 11'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      plan_ahead <= 1'b0;
      plan_ready <= 1'b0;
      ahead_y <= '0;
      fetch_line <= '0;
    end else begin
      plan_ahead <= plan_start;
      plan_ready <= plan_ahead;
      ahead_y <= s1_y == 11'd2047 ? s1_y : s1_y + 11'd1;
      fetch_line <= ahead_y < active_height ? ahead_y : ahead_y - active_height;
    end
  end

  assign centre_distance = fetch_line - 11'd16;
  assign above_first = fetch_line < 11'd16;
  assign beyond_last = centre_distance[10:5] >= grid_height - 6'd1;
  assign single_row = above_first || beyond_last;
  assign row_weight = single_row ? 5'd0 : centre_distance[4:0];

  always_comb begin
    if (above_first)
      near_row = 6'd0;
    else if (beyond_last)
      near_row = grid_height - 6'd1;
    else
      near_row = centre_distance[10:5];
  end

  // the far row shares the pair of an even near row and starts the next pair after an odd one
  assign even_pair = near_row[5:1] + 5'(near_row[0] && !single_row);
  assign odd_pair = near_row[5:1];

  ccm_clock_gate u_next_gate (
    .clk         (clk),
    .enable      (plan_ready),
    .test_enable (scan_en),
    .gated_clk   (next_clk)
  );

  always_ff @(posedge next_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_even_pair <= '0;
      next_odd_pair <= '0;
      next_weight <= '0;
      next_swap <= 1'b0;
      next_single <= 1'b1;
    end else begin
      next_even_pair <= even_pair;
      next_odd_pair <= odd_pair;
      next_weight <= row_weight;
      next_swap <= near_row[0];
      next_single <= single_row;
    end
  end

  ccm_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (line_start),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk or negedge rst_n) begin
    if (!rst_n) begin
      line_even_pair <= '0;
      line_odd_pair <= '0;
      line_weight <= '0;
      line_swap <= 1'b0;
      line_single <= 1'b1;
    end else begin
      line_even_pair <= next_even_pair;
      line_odd_pair <= next_odd_pair;
      line_weight <= next_weight;
      line_swap <= next_swap;
      line_single <= next_single;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      start_pending <= 1'b0;
    else if (plan_ready)
      start_pending <= 1'b1;
    else if (issue_start)
      start_pending <= 1'b0;
  end

  // one read at a time, current line first
  assign read_busy = read_valid || read_launched || read_data_valid || difference_valid;
  assign issue_word = word_pending && !read_busy;
  assign issue_start = start_pending && !word_pending && !read_busy;
  assign issue = issue_word || issue_start;

  ccm_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_addr0 <= '0;
      read_addr1 <= '0;
      read_weight <= '0;
      read_swap <= 1'b0;
      read_single <= 1'b1;
      read_to_start <= 1'b0;
    end else if (issue_word) begin
      read_addr0 <= grid_address(line_even_pair, word_index);
      read_addr1 <= grid_address(line_odd_pair, word_index);
      read_weight <= line_weight;
      read_swap <= line_swap;
      read_single <= line_single;
      read_to_start <= 1'b0;
    end else begin
      read_addr0 <= grid_address(next_even_pair, 5'd0);
      read_addr1 <= grid_address(next_odd_pair, 5'd0);
      read_weight <= next_weight;
      read_swap <= next_swap;
      read_single <= next_single;
      read_to_start <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_launched <= 1'b0;
      read_data_valid <= 1'b0;
      difference_valid <= 1'b0;
    end else begin
      read_valid <= issue;
      read_launched <= read_valid;
      read_data_valid <= read_launched;
      difference_valid <= read_data_valid;
    end
  end

  // vertical interpolation, rows outside the grid selected rather than weighted
  assign near_word = read_swap ? cg1_rdata : cg0_rdata;
  assign far_word = read_swap ? cg0_rdata : cg1_rdata;

  ccm_clock_gate u_difference_gate (
    .clk         (clk),
    .enable      (read_data_valid),
    .test_enable (scan_en),
    .gated_clk   (difference_clk)
  );

  always_ff @(posedge difference_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < FIELDS; k++) begin
        base[k] <= '0;
        difference[k] <= '0;
      end
    end else begin
      for (int k = 0; k < FIELDS; k++) begin
        base[k] <= near_word[16*k +: 14];
        if (read_single)
          difference[k] <= '0;
        else
          difference[k] <= $signed(far_word[16*k +: 14]) - $signed(near_word[16*k +: 14]);
      end
    end
  end

  always_comb begin
    for (int k = 0; k < FIELDS; k++)
      interpolated[k] = (base[k] <<< 5) + $signed({1'b0, read_weight}) * difference[k];
  end

  ccm_clock_gate u_start_gate (
    .clk         (clk),
    .enable      (difference_valid && read_to_start),
    .test_enable (scan_en),
    .gated_clk   (start_clk)
  );

  always_ff @(posedge start_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < FIELDS; k++)
        start_value[k] <= '0;
    end else begin
      for (int k = 0; k < FIELDS; k++)
        start_value[k] <= interpolated[k];
    end
  end

  ccm_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (difference_valid && !read_to_start),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < FIELDS; k++)
        word_value[k] <= '0;
    end else begin
      for (int k = 0; k < FIELDS; k++)
        word_value[k] <= interpolated[k];
    end
  end

  // grid write buffer
  // The statistics unit's write is taken into a register beside the SRAMs and
  // acknowledged from a register, so that no path runs from the channel to the SRAM
  // pins or back. The fetch read has priority over the buffered write.
  logic        buffer_take;
  logic        buffer_write;
  logic        buffer_full;
  logic        buffer_clk;
  logic        buffer_odd;
  logic        buffer_upper;
  logic [8:0]  buffer_addr;
  logic [31:0] buffer_data;

  assign buffer_take = gw_req && !buffer_full && !gw_ack;
  assign buffer_write = buffer_full && !read_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gw_ack <= 1'b0;
      buffer_full <= 1'b0;
    end else begin
      gw_ack <= buffer_take;
      if (buffer_take)
        buffer_full <= 1'b1;
      else if (buffer_write)
        buffer_full <= 1'b0;
    end
  end

  ccm_clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (buffer_take),
    .test_enable (scan_en),
    .gated_clk   (buffer_clk)
  );

  always_ff @(posedge buffer_clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_odd <= 1'b0;
      buffer_upper <= 1'b0;
      buffer_addr <= '0;
      buffer_data <= '0;
    end else begin
      buffer_odd <= gw_odd;
      buffer_upper <= gw_upper;
      buffer_addr <= gw_addr;
      buffer_data <= gw_data;
    end
  end

  assign cg0_men = read_valid || (buffer_write && !buffer_odd);
  assign cg1_men = read_valid || (buffer_write && buffer_odd);
  assign grid_wen = buffer_write;
  assign grid_ren = read_valid;
  assign cg0_addr = read_valid ? read_addr0 : buffer_addr;
  assign cg1_addr = read_valid ? read_addr1 : buffer_addr;
  assign grid_din = {buffer_data, buffer_data};
  assign grid_bm = buffer_upper ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  property write_apart_from_read;
    @(posedge clk) disable iff (!rst_n)
      grid_wen |-> !grid_ren;
  endproperty
  assert property (write_apart_from_read);

endmodule
