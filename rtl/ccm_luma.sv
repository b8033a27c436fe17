module ccm_luma (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        pix_in_valid,
  input  logic        pix_in_sof,
  input  logic        pix_in_eol,
  input  logic [29:0] pix_in_rgb,

  input  logic [10:0] shadow_width,
  input  logic [10:0] shadow_height,
  input  logic        commit_pending,

  output logic        sof_accept,
  output logic        prev_complete,
  output logic [10:0] active_width,
  output logic [10:0] active_height,
  output logic        frame_error,

  output logic        s1_valid,
  output logic        s1_sof,
  output logic        s1_eol,
  output logic [29:0] s1_rgb,
  output logic [9:0]  s1_luma,
  output logic [10:0] s1_x,
  output logic [10:0] s1_y,

  output logic        row_done,
  output logic [5:0]  row_index,
  output logic        row_field,
  output logic        row_last,

  input  logic        stats_bsr_req,
  input  logic [5:0]  stats_bsr_addr,
  output logic        stats_bsr_grant,
  output logic [63:0] bsr_rdata,
  input  logic        stats_bsr_field,
  output logic [19:0] stats_bsr_sum,

  input  logic        func_enable,
  input  logic        bist_mode,
  input  logic        bist_bsr_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]  bist_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [63:0] bist_din,
  input  logic [63:0] bist_bm
);

  // stage 0
  logic        s0_valid;
  logic        s0_sof;
  logic        s0_eol;
  logic [29:0] s0_rgb;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
      s0_sof <= 1'b0;
      s0_eol <= 1'b0;
      s0_rgb <= '0;
    end else begin
      s0_valid <= pix_in_valid;
      s0_sof <= pix_in_valid & pix_in_sof;
      s0_eol <= pix_in_valid & pix_in_eol;
      s0_rgb <= pix_in_rgb;
    end
  end

  assign sof_accept = s0_valid & s0_sof;

  // frame size of the current frame
  logic size_clk;

  ccm_clock_gate u_size_gate (
    .clk         (clk),
    .enable      (sof_accept & commit_pending),
    .test_enable (scan_en),
    .gated_clk   (size_clk)
  );

  // The last pixel positions and the size check are loaded with the size, from the shadow
  // values, to keep the subtractors and compares off the frame-status path.
  logic [10:0] width_last;
  logic [10:0] height_last;
  logic        size_bad;

  always_ff @(posedge size_clk or negedge rst_n) begin
    if (!rst_n) begin
      active_width <= 11'd1920;
      active_height <= 11'd1080;
      width_last <= 11'd1919;
      height_last <= 11'd1079;
      size_bad <= 1'b0;
    end else begin
      active_width <= shadow_width;
      active_height <= shadow_height;
      width_last <= shadow_width - 11'd1;
      height_last <= shadow_height - 11'd1;
      size_bad <= (shadow_width < 11'd64) || (shadow_width > 11'd1920)
               || (shadow_height < 11'd104) || (shadow_height > 11'd1080);
    end
  end

  // luma
  logic [9:0] luma_value;

  assign luma_value = 10'((18'd77 * s0_rgb[29:20] + 18'd150 * s0_rgb[19:10]
                         + 18'd29 * s0_rgb[9:0]) >> 8);

  // position of the next pixel, from the last one that reached stage 1
  logic        counted;
  logic        last_eol;
  logic [10:0] x_step;
  logic [10:0] y_step;
  logic [10:0] next_x;
  logic [10:0] next_y;

  assign x_step = (s1_x == 11'd2047) ? s1_x : s1_x + 11'd1;
  assign y_step = (s1_y == 11'd2047) ? s1_y : s1_y + 11'd1;

  always_comb begin
    if (s0_sof || !counted) begin
      next_x = '0;
      next_y = '0;
    end else if (last_eol) begin
      next_x = '0;
      next_y = y_step;
    end else begin
      next_x = x_step;
      next_y = s1_y;
    end
  end

  // stage 1
  logic stage1_clk;

  ccm_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (s0_valid),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge stage1_clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_rgb <= '0;
      s1_luma <= '0;
      s1_x <= '0;
      s1_y <= '0;
      last_eol <= 1'b0;
      counted <= 1'b0;
    end else begin
      s1_rgb <= s0_rgb;
      s1_luma <= luma_value;
      s1_x <= next_x;
      s1_y <= next_y;
      last_eol <= s0_eol;
      counted <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_sof <= 1'b0;
      s1_eol <= 1'b0;
    end else begin
      s1_valid <= s0_valid;
      s1_sof <= s0_sof;
      s1_eol <= s0_eol;
    end
  end

  // frame checks on the stage 1 pixel
  logic        pixel_bad;
  logic        x_end;
  logic        y_end;
  logic        frame_open;
  logic        frame_bad;
  logic        frame_ended;
  logic        open_next;
  logic        bad_next;
  logic        ended_next;
  logic        pixel_good;
  logic        error_now;

  assign x_end = (s1_x == width_last);
  assign y_end = (s1_y == height_last);
  assign pixel_bad = (s1_x >= active_width) || (s1_y >= active_height) || (s1_eol && !x_end);

  always_comb begin
    open_next = frame_open;
    bad_next = frame_bad;
    ended_next = frame_ended;
    pixel_good = 1'b0;
    error_now = 1'b0;
    if (s1_valid) begin
      if (s1_sof) begin
        open_next = 1'b1;
        bad_next = size_bad | pixel_bad;
        ended_next = !(size_bad | pixel_bad) & s1_eol & y_end;
        pixel_good = !(size_bad | pixel_bad);
        // an early start of frame is the error of the frame that it ends
        error_now = size_bad | pixel_bad | (frame_open & !frame_bad & !frame_ended);
      end else if (frame_open) begin
        bad_next = frame_bad | pixel_bad;
        ended_next = frame_ended | (!pixel_bad & s1_eol & y_end);
        pixel_good = !frame_bad & !pixel_bad;
        error_now = !frame_bad & pixel_bad;
      end
    end
  end

  assign prev_complete = open_next & !bad_next & ended_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_open <= 1'b0;
      frame_bad <= 1'b0;
      frame_ended <= 1'b0;
      frame_error <= 1'b0;
    end else begin
      frame_open <= open_next;
      frame_bad <= bad_next;
      frame_ended <= ended_next;
      frame_error <= error_now;
    end
  end

  // block sums
  logic [5:0]  column;
  logic [5:0]  last_column;
  logic        column_first;
  logic        column_last;
  logic        line_first;
  logic        line_last;
  logic [14:0] column_sum;
  logic [14:0] column_acc;
  logic [19:0] previous_sum;
  logic [19:0] old_even;
  logic [19:0] old_odd;
  logic        sum_field;
  logic        write_now;
  logic        read_now;
  logic [5:0]  read_column;

  assign column = s1_x[10:5];
  assign last_column = width_last[10:5];
  assign column_first = (s1_x[4:0] == 5'd0);
  assign column_last = (s1_x[4:0] == 5'd31) || x_end;
  assign line_first = (s1_y[4:0] == 5'd0);
  assign line_last = (s1_y[4:0] == 5'd31) || y_end;

  assign column_sum = (column_first ? 15'd0 : column_acc) + {5'd0, s1_luma};
  assign previous_sum = line_first ? 20'd0 : (column[0] ? old_odd : old_even);

  // Each word is read by a pixel that ends no column (x = 0 for column 0, x = 32c - 16 for
  // column c), and written one cycle after the last pixel of its column. Every pixel then
  // causes at most one access at a fixed delay, so accesses never meet whatever the gaps.
  assign write_now = pixel_good & column_last;
  assign read_now = pixel_good & !line_first
                  & ((s1_x == 11'd0) || ((s1_x[4:0] == 5'd16) && (column < last_column)));
  assign read_column = (s1_x == 11'd0) ? 6'd0 : column + 6'd1;

  logic acc_clk;

  ccm_clock_gate u_acc_gate (
    .clk         (clk),
    .enable      (pixel_good),
    .test_enable (scan_en),
    .gated_clk   (acc_clk)
  );

  always_ff @(posedge acc_clk or negedge rst_n) begin
    if (!rst_n)
      column_acc <= '0;
    else
      column_acc <= column_sum;
  end

  // luma access, presented in the cycle after the stage 1 pixel
  logic        access_valid;
  logic        access_write;
  logic [5:0]  access_addr;
  logic [19:0] access_data;
  logic        access_field;
  logic        access_clk;

  ccm_clock_gate u_access_gate (
    .clk         (clk),
    .enable      (write_now | read_now),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk or negedge rst_n) begin
    if (!rst_n) begin
      access_write <= 1'b0;
      access_addr <= '0;
      access_data <= '0;
      access_field <= 1'b0;
    end else begin
      access_write <= write_now;
      access_addr <= write_now ? column : read_column;
      access_data <= {5'd0, column_sum} + previous_sum;
      access_field <= sum_field;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      access_valid <= 1'b0;
    else
      access_valid <= write_now | read_now;
  end

  // returned old sums, by column parity
  logic [1:0] return_pending;
  logic [1:0] return_parity;
  logic [1:0] return_field;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_pending <= '0;
      return_parity <= '0;
      return_field <= '0;
    end else begin
      return_pending <= {return_pending[0], access_valid & !access_write};
      return_parity <= {return_parity[0], access_addr[0]};
      return_field <= {return_field[0], access_field};
    end
  end

  logic old_even_clk;
  logic old_odd_clk;
  logic [19:0] returned_sum;

  assign returned_sum = return_field[1] ? bsr_rdata[51:32] : bsr_rdata[19:0];

  // only the field that the statistics unit reads leaves for its channel
  assign stats_bsr_sum = stats_bsr_field ? bsr_rdata[51:32] : bsr_rdata[19:0];

  ccm_clock_gate u_old_even_gate (
    .clk         (clk),
    .enable      (return_pending[1] & !return_parity[1]),
    .test_enable (scan_en),
    .gated_clk   (old_even_clk)
  );

  ccm_clock_gate u_old_odd_gate (
    .clk         (clk),
    .enable      (return_pending[1] & return_parity[1]),
    .test_enable (scan_en),
    .gated_clk   (old_odd_clk)
  );

  always_ff @(posedge old_even_clk or negedge rst_n) begin
    if (!rst_n)
      old_even <= '0;
    else
      old_even <= returned_sum;
  end

  always_ff @(posedge old_odd_clk or negedge rst_n) begin
    if (!rst_n)
      old_odd <= '0;
    else
      old_odd <= returned_sum;
  end

  // block row end
  logic       row_trigger;
  logic       row_pending;
  logic       drop_row;
  logic [7:0] row_info;
  logic       row_clk;

  assign row_trigger = pixel_good & s1_eol & line_last;
  assign drop_row = sof_accept & !prev_complete;

  ccm_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (row_trigger),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk or negedge rst_n) begin
    if (!rst_n)
      row_info <= '0;
    else
      row_info <= {y_end, sum_field, s1_y[10:5]};
  end

  // a row of a frame that has just been cut short is never reported
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_pending <= 1'b0;
      row_done <= 1'b0;
      sum_field <= 1'b0;
    end else begin
      row_pending <= row_trigger & !drop_row;
      row_done <= row_pending & !drop_row;
      if (row_trigger)
        sum_field <= !sum_field;
    end
  end

  assign row_index = row_info[5:0];
  assign row_field = row_info[6];
  assign row_last = row_info[7];

  // block-sum row sram, shared with the statistics read port
  logic        bsr_men;
  logic        bsr_wen;
  logic [5:0]  bsr_addr;
  logic [63:0] bsr_din;
  logic [63:0] bsr_bm;

  assign stats_bsr_grant = stats_bsr_req & !access_valid;
  assign bsr_men = access_valid | stats_bsr_req;
  assign bsr_wen = access_valid & access_write;
  assign bsr_addr = access_valid ? access_addr : stats_bsr_addr;
  assign bsr_din = {12'd0, access_data, 12'd0, access_data};
  assign bsr_bm = access_field ? {12'd0, 20'hFFFFF, 32'd0} : {44'd0, 20'hFFFFF};

  ccm_sram_64x64 u_bsr (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .func_enable (func_enable),
    .men         (bsr_men),
    .wen         (bsr_wen),
    .ren         (!bsr_wen),
    .addr        (bsr_addr),
    .din         (bsr_din),
    .bm          (bsr_bm),
    .rdata       (bsr_rdata),
    .bist_mode   (bist_mode),
    .bist_men    (bist_bsr_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr[5:0]),
    .bist_din    (bist_din),
    .bist_bm     (bist_bm)
  );

endmodule
