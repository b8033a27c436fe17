module ccm_stats (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        row_done,
  input  logic [5:0]  row_index,
  input  logic        row_field,
  input  logic        row_last,
  input  logic        sof_accept,
  input  logic        prev_complete,
  output logic        stats_bsr_req,
  output logic [5:0]  stats_bsr_addr,
  input  logic        stats_bsr_grant,
  output logic        stats_bsr_field,
  input  logic [19:0] stats_bsr_sum,

  input  logic [10:0] shadow_width,
  input  logic [10:0] shadow_height,
  input  logic [15:0] shadow_eps,
  input  logic [13:0] shadow_step_x,
  input  logic [13:0] shadow_step_y,
  input  logic        commit_request,
  input  logic        commit_zone,
  input  logic        bist_active,
  output logic        stats_commit_ack,
  output logic        zone_committed,
  output logic        grid_done,

  input  logic        zt_req,
  input  logic        zt_write,
  input  logic [7:0]  zt_index,
  input  logic [15:0] zt_wdata,
  output logic        zt_ack,
  output logic        zt_blocked,
  output logic [15:0] zt_rdata,

  output logic        gw_req,
  output logic        gw_odd,
  output logic [8:0]  gw_addr,
  output logic        gw_upper,
  output logic [31:0] gw_data,
  input  logic        gw_ack,

  input  logic        func_enable,
  input  logic        bist_mode,
  input  logic        bist_men_gg,
  input  logic        bist_men_wc,
  input  logic        bist_men_sa,
  input  logic        bist_men_sb,
  input  logic        bist_men_zt,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic [63:0] bist_din,
  input  logic [63:0] bist_bm,
  output logic [63:0] gg_bist_rdata,
  output logic [63:0] wc_bist_rdata,
  output logic [63:0] sa_bist_rdata,
  output logic [63:0] sb_bist_rdata,
  output logic [15:0] zt_bist_rdata
);

  typedef enum logic [2:0] {
    IDLE,
    SETUP,
    BLOCKS,
    SLOPES,
    GRID
  } phase_t;

  typedef enum logic [4:0] {
    A_ZERO,
    A_WIDTH,
    A_STEP_X,
    A_STEP_Y,
    A_BLOCK_SUM,
    A_TEMP,
    A_ACC,
    A_LUMA,
    A_LEAVE_LUMA,
    A_PACK_COLUMN,
    A_PACK_NEW,
    A_PACK_LEAVE,
    A_COL_SQUARE,
    A_COL_CROSS,
    A_WIN_LUMA,
    A_WIN_GUIDE,
    A_EPS,
    A_SLOPE,
    A_OFFSET,
    A_COL_SLOPE,
    A_LEAVE_SLOPE,
    A_COL_OFFSET,
    A_LEAVE_OFFSET,
    A_ZONE
  } a_source_t;

  typedef enum logic [4:0] {
    B_ONE,
    B_FOUR,
    B_4096,
    B_HEIGHT,
    B_COLUMN,
    B_NEXT_COLUMN,
    B_ROW,
    B_COUNT,
    B_COUNT_SQUARE,
    B_K,
    B_FX,
    B_FX_REST,
    B_FY,
    B_FY_REST,
    B_LUMA,
    B_GUIDE,
    B_LEAVE_LUMA,
    B_LEAVE_GUIDE,
    B_WIN_LUMA,
    B_WIN_GUIDE
  } b_source_t;

  // entry steps of a pass with no new block row, and of one with no first-pass point
  localparam logic [5:0] BLOCKS_OLD_ONLY = 6'd28;
  localparam logic [5:0] SLOPES_UPDATE = 6'd38;

  localparam logic [5:0] BLOCKS_LAST = 6'd43;
  localparam logic [5:0] SLOPES_LAST = 6'd49;
  localparam logic [5:0] GRID_LAST = 6'd20;

  // settings of the frame whose statistics are running. The block grid of the frame (last block
  // column and row, width and height of the last, partial, block) is registered with the other
  // settings, from the shadow values, so that no subtraction lies between a settings register
  // and the multiplier's operand.
  logic [15:0] frame_eps;
  logic [13:0] frame_step_x;
  logic [13:0] frame_step_y;
  logic        stats_bank;

  logic [10:0] shadow_width_last;
  logic [10:0] shadow_height_last;
  logic [5:0]  last_column;
  logic [5:0]  last_row;
  logic [5:0]  part_width;
  logic [5:0]  part_height;

  assign shadow_width_last = shadow_width - 11'd1;
  assign shadow_height_last = shadow_height - 11'd1;

  // sequencer state
  phase_t     phase;
  logic [5:0] step;
  logic [5:0] column;
  logic [5:0] pass_row;
  logic       pass_field;
  logic       pass_last;
  logic       grid_more;

  phase_t     phase_next;
  logic [5:0] step_next;
  logic [5:0] column_next;
  logic [5:0] pass_row_next;
  logic       pass_field_next;
  logic       pass_last_next;
  logic       grid_more_next;
  logic       pend_valid_next;
  logic       flushing_next;
  logic       gw_req_next;
  logic       stats_bsr_req_next;
  logic       grid_done_next;

  logic       pend_valid;
  logic [5:0] pend_row;
  logic       pend_field;
  logic       pend_last;

  logic       locked;
  logic [2:0] closing;
  logic       flushing;
  logic       taken;

  logic       first_column;
  logic       end_column;
  logic       new_row;
  logic       old_sums;
  logic       leave_row;
  logic       point_valid;
  logic       old_slopes;
  logic       leave_slope;
  logic       last_block_row;
  logic       flush_row;

  logic [5:0] block_width;
  logic [5:0] block_height;
  logic       full_block;

  assign block_width = end_column ? part_width : 6'd32;
  assign block_height = last_block_row ? part_height : 6'd32;
  assign full_block = block_width[5] & block_height[5];

  // window count and its reciprocal for the current point
  logic [5:0]  point_row;
  logic        row_edge;
  logic        column_edge;
  logic [3:0]  count;
  logic [6:0]  count_square;
  logic [15:0] reciprocal;

  assign point_row = (phase == GRID) ? pass_row - 6'd2 : pass_row - 6'd1;
  assign row_edge = (point_row == 6'd0) || (point_row == last_row);
  assign column_edge = first_column || end_column;

  always_comb begin
    if (row_edge && column_edge) begin
      count = 4'd4;
      count_square = 7'd16;
      reciprocal = 16'd16384;
    end else if (row_edge || column_edge) begin
      count = 4'd6;
      count_square = 7'd36;
      reciprocal = 16'd10923;
    end else begin
      count = 4'd9;
      count_square = 7'd81;
      reciprocal = 16'd7282;
    end
  end

  // datapath registers
  logic signed [43:0] acc;
  logic [13:0]        quotient;
  logic               not_below;
  logic [26:0]        temp;
  logic [9:0]         luma_new;
  logic [7:0]         guide_new;
  logic [13:0]        win_luma;
  logic [11:0]        win_guide;
  logic [13:0]        slope_a;
  logic [13:0]        offset_b;
  logic [3:0]         zone_x;
  logic [9:0]         frac_x;
  logic               clamp_x;
  logic [3:0]         zone_y;
  logic [9:0]         frac_y;
  logic               clamp_y;
  logic               den_zero;
  logic               cov_negative;
  logic               overflow;

  logic [63:0] gg_rdata;
  logic [63:0] wc_rdata;
  logic [63:0] sa_rdata;
  logic [63:0] sb_rdata;
  logic [15:0] zt_sram_rdata;

  // step controls
  a_source_t  a_source;
  logic       a_load;
  b_source_t  b_source;
  logic       b_load;
  logic       b_shift;
  logic       mac;
  logic       clear;
  logic       high;
  logic       negate;
  logic       absolute;
  logic       divide;

  logic       hold;
  logic       bsr_request;
  logic [1:0] neighbour;
  logic       gg_read;
  logic       gg_write;
  logic       wc_read;
  logic       wc_write;
  logic [1:0] wc_field;
  logic       sa_read;
  logic       sa_write;
  logic       sb_read;
  logic       sb_write;
  logic       zt_read;
  logic [1:0] zt_corner;

  logic       take_temp;
  logic       take_x;
  logic       take_y;
  logic       take_luma;
  logic       take_guide;
  logic       take_window;
  logic       take_den;
  logic       take_sign;
  logic       take_overflow;
  logic       take_slope;
  logic       take_offset;
  logic       take_grid_slope;
  logic       take_grid_offset;
  logic       grid_write;

  always_comb begin
    a_source = A_ZERO;
    a_load = 1'b0;
    b_source = B_ONE;
    b_load = 1'b0;
    b_shift = 1'b0;
    mac = 1'b0;
    clear = 1'b0;
    high = 1'b0;
    negate = 1'b0;
    absolute = 1'b0;
    divide = 1'b0;
    hold = 1'b0;
    bsr_request = 1'b0;
    neighbour = 2'd0;
    gg_read = 1'b0;
    gg_write = 1'b0;
    wc_read = 1'b0;
    wc_write = 1'b0;
    wc_field = 2'd0;
    sa_read = 1'b0;
    sa_write = 1'b0;
    sb_read = 1'b0;
    sb_write = 1'b0;
    zt_read = 1'b0;
    zt_corner = 2'd0;
    take_temp = 1'b0;
    take_x = 1'b0;
    take_y = 1'b0;
    take_luma = 1'b0;
    take_guide = 1'b0;
    take_window = 1'b0;
    take_den = 1'b0;
    take_sign = 1'b0;
    take_overflow = 1'b0;
    take_slope = 1'b0;
    take_offset = 1'b0;
    take_grid_slope = 1'b0;
    take_grid_offset = 1'b0;
    grid_write = 1'b0;

    // An operation issued in step s uses the operands loaded in step s - 1, and its result
    // is in the accumulator from step s + 2 on.
    case (phase)
      // guide row position, then the first column's guide column position
      SETUP: begin
        case (step)
          6'd0: begin
            a_source = A_STEP_Y;
            a_load = 1'b1;
            b_source = B_ROW;
            b_load = 1'b1;
          end
          6'd1: begin
            mac = 1'b1;
            clear = 1'b1;
          end
          6'd2: begin
            a_source = A_STEP_X;
            a_load = 1'b1;
            b_source = B_COLUMN;
            b_load = 1'b1;
          end
          // the grant comes in block step 1 at the earliest
          default: begin
            take_y = 1'b1;
            bsr_request = 1'b1;
          end
        endcase
      end

      // block mean, guide position and column sums of one column
      BLOCKS: begin
        case (step)
          6'd1: begin
            mac = 1'b1;
            clear = 1'b1;
            hold = !stats_bsr_grant;
          end
          6'd3: begin
            take_x = 1'b1;
            a_source = A_BLOCK_SUM;
            a_load = 1'b1;
            b_source = B_ONE;
            b_load = 1'b1;
          end
          6'd4: begin
            mac = 1'b1;
            clear = 1'b1;
            zt_read = full_block;
            a_source = A_WIDTH;
            a_load = !full_block;
            b_source = B_HEIGHT;
            b_load = !full_block;
          end
          6'd5, 6'd6, 6'd7, 6'd8, 6'd9, 6'd10, 6'd11, 6'd12, 6'd13, 6'd14: begin
            divide = 1'b1;
            high = 1'b1;
            negate = 1'b1;
            zt_read = (step == 6'd14);
          end
          6'd16: begin
            take_luma = 1'b1;
            zt_read = 1'b1;
            zt_corner = 2'd1;
            a_source = A_ZONE;
            a_load = 1'b1;
            b_source = B_FX_REST;
            b_load = 1'b1;
          end
          6'd17, 6'd21, 6'd27: begin
            mac = 1'b1;
            clear = 1'b1;
            b_shift = 1'b1;
          end
          6'd18: begin
            mac = 1'b1;
            high = 1'b1;
            zt_read = 1'b1;
            zt_corner = 2'd2;
            a_source = A_ZONE;
            a_load = 1'b1;
            b_source = B_FX;
            b_load = 1'b1;
          end
          6'd19, 6'd23, 6'd29: begin
            mac = 1'b1;
            b_shift = 1'b1;
          end
          6'd20: begin
            mac = 1'b1;
            high = 1'b1;
            zt_read = 1'b1;
            zt_corner = 2'd3;
            a_source = A_ZONE;
            a_load = 1'b1;
            b_source = B_FX_REST;
            b_load = 1'b1;
          end
          6'd22: begin
            mac = 1'b1;
            high = 1'b1;
            take_temp = 1'b1;
            a_source = A_ZONE;
            a_load = 1'b1;
            b_source = B_FX;
            b_load = 1'b1;
          end
          6'd24: begin
            mac = 1'b1;
            high = 1'b1;
          end
          6'd26: begin
            a_source = A_ACC;
            a_load = 1'b1;
            b_source = B_FY;
            b_load = 1'b1;
          end
          6'd28: begin
            mac = 1'b1;
            high = 1'b1;
            a_source = A_TEMP;
            a_load = 1'b1;
            b_source = B_FY_REST;
            b_load = 1'b1;
            gg_read = old_sums;
            wc_read = old_sums;
          end
          // column sums: squares, then luma and guide packed in one word, then the products
          6'd30: begin
            mac = 1'b1;
            high = 1'b1;
            a_source = old_sums ? A_COL_SQUARE : A_ZERO;
            a_load = 1'b1;
            b_source = B_ONE;
            b_load = 1'b1;
          end
          6'd31: begin
            mac = 1'b1;
            clear = 1'b1;
            a_source = new_row ? A_LUMA : A_ZERO;
            a_load = 1'b1;
            b_source = B_LUMA;
            b_load = 1'b1;
          end
          6'd32: begin
            take_guide = 1'b1;
            mac = 1'b1;
            b_shift = 1'b1;
          end
          6'd33: begin
            mac = 1'b1;
            high = 1'b1;
            a_source = leave_row ? A_LEAVE_LUMA : A_ZERO;
            a_load = 1'b1;
            b_source = B_LEAVE_LUMA;
            b_load = 1'b1;
          end
          6'd34: begin
            mac = 1'b1;
            negate = 1'b1;
            b_shift = 1'b1;
          end
          6'd35: begin
            mac = 1'b1;
            high = 1'b1;
            negate = 1'b1;
            a_source = leave_row ? A_PACK_LEAVE : A_ZERO;
            a_load = 1'b1;
            b_source = B_ONE;
            b_load = 1'b1;
          end
          6'd36: begin
            mac = 1'b1;
            clear = 1'b1;
            negate = 1'b1;
            a_source = old_sums ? A_PACK_COLUMN : A_ZERO;
            a_load = 1'b1;
          end
          6'd37: begin
            wc_write = 1'b1;
            wc_field = 2'd1;
            mac = 1'b1;
            a_source = new_row ? A_PACK_NEW : A_ZERO;
            a_load = 1'b1;
          end
          6'd38: begin
            mac = 1'b1;
            a_source = old_sums ? A_COL_CROSS : A_ZERO;
            a_load = 1'b1;
          end
          6'd39: begin
            mac = 1'b1;
            clear = 1'b1;
            a_source = new_row ? A_LUMA : A_ZERO;
            a_load = 1'b1;
            b_source = B_GUIDE;
            b_load = 1'b1;
          end
          6'd40: begin
            wc_write = 1'b1;
            wc_field = 2'd0;
            mac = 1'b1;
            a_source = leave_row ? A_LEAVE_LUMA : A_ZERO;
            a_load = 1'b1;
            b_source = B_LEAVE_GUIDE;
            b_load = 1'b1;
          end
          6'd41: begin
            mac = 1'b1;
            negate = 1'b1;
          end
          6'd43: begin
            wc_write = 1'b1;
            wc_field = 2'd2;
            gg_write = 1'b1;
            // the next column's guide position and block sum
            a_source = A_STEP_X;
            a_load = 1'b1;
            b_source = B_NEXT_COLUMN;
            b_load = 1'b1;
            bsr_request = new_row & !end_column;
          end
          default: ;
        endcase
      end

      // slope and offset of one point, then their column sums
      SLOPES: begin
        case (step)
          6'd0, 6'd3, 6'd9: begin
            wc_read = !first_column;
            neighbour = 2'd1;
          end
          6'd1, 6'd4, 6'd10: wc_read = 1'b1;
          6'd2, 6'd5, 6'd11: begin
            wc_read = !end_column;
            neighbour = 2'd2;
          end
          default: ;
        endcase

        case (step)
          6'd1: begin
            b_source = B_ONE;
            b_load = 1'b1;
          end
          6'd2: begin
            a_source = first_column ? A_ZERO : A_PACK_COLUMN;
            a_load = 1'b1;
          end
          6'd3: begin
            mac = 1'b1;
            clear = 1'b1;
            a_source = A_PACK_COLUMN;
            a_load = 1'b1;
          end
          6'd4: begin
            mac = 1'b1;
            a_source = end_column ? A_ZERO : A_PACK_COLUMN;
            a_load = 1'b1;
          end
          6'd5: begin
            mac = 1'b1;
            a_source = first_column ? A_ZERO : A_COL_SQUARE;
            a_load = 1'b1;
            b_source = B_COUNT;
            b_load = 1'b1;
          end
          6'd6: begin
            mac = 1'b1;
            clear = 1'b1;
            a_source = A_COL_SQUARE;
            a_load = 1'b1;
          end
          6'd7: begin
            take_window = 1'b1;
            mac = 1'b1;
            a_source = end_column ? A_ZERO : A_COL_SQUARE;
            a_load = 1'b1;
          end
          6'd8, 6'd14: begin
            mac = 1'b1;
            a_source = A_WIN_LUMA;
            a_load = 1'b1;
            b_source = (step == 6'd8) ? B_WIN_LUMA : B_WIN_GUIDE;
            b_load = 1'b1;
          end
          6'd9, 6'd15: begin
            mac = 1'b1;
            negate = 1'b1;
            b_shift = 1'b1;
          end
          6'd10: begin
            mac = 1'b1;
            high = 1'b1;
            negate = 1'b1;
            a_source = A_EPS;
            a_load = 1'b1;
            b_source = B_COUNT_SQUARE;
            b_load = 1'b1;
          end
          6'd11: begin
            mac = 1'b1;
            a_source = first_column ? A_ZERO : A_COL_CROSS;
            a_load = 1'b1;
            b_source = B_COUNT;
            b_load = 1'b1;
          end
          6'd12: begin
            mac = 1'b1;
            clear = 1'b1;
            a_source = A_COL_CROSS;
            a_load = 1'b1;
          end
          6'd13: begin
            take_den = 1'b1;
            mac = 1'b1;
            a_source = end_column ? A_ZERO : A_COL_CROSS;
            a_load = 1'b1;
          end
          6'd16: begin
            mac = 1'b1;
            high = 1'b1;
            negate = 1'b1;
            a_source = A_TEMP;
            a_load = 1'b1;
            b_source = B_FOUR;
            b_load = 1'b1;
          end
          // |cov| against 4 den, then fourteen restoring division steps
          6'd17: absolute = 1'b1;
          6'd18: begin
            take_sign = 1'b1;
            negate = 1'b1;
          end
          6'd19, 6'd20, 6'd21, 6'd22, 6'd23, 6'd24, 6'd25,
          6'd26, 6'd27, 6'd28, 6'd29, 6'd30, 6'd31, 6'd32: begin
            take_overflow = (step == 6'd19);
            divide = 1'b1;
            negate = 1'b1;
          end
          6'd34: begin
            take_slope = 1'b1;
            a_source = A_WIN_GUIDE;
            a_load = 1'b1;
            b_source = B_4096;
            b_load = 1'b1;
          end
          6'd35: begin
            mac = 1'b1;
            clear = 1'b1;
            high = 1'b1;
            a_source = A_SLOPE;
            a_load = 1'b1;
            b_source = B_WIN_LUMA;
            b_load = 1'b1;
          end
          6'd36: begin
            mac = 1'b1;
            negate = 1'b1;
            b_shift = 1'b1;
          end
          6'd37: begin
            mac = 1'b1;
            high = 1'b1;
            negate = 1'b1;
          end
          6'd38: begin
            sa_read = old_slopes;
            sb_read = old_slopes;
          end
          6'd39: begin
            a_source = A_ACC;
            a_load = 1'b1;
            b_source = B_K;
            b_load = 1'b1;
          end
          6'd40: begin
            mac = 1'b1;
            clear = 1'b1;
            b_shift = 1'b1;
          end
          6'd41: begin
            mac = 1'b1;
            high = 1'b1;
            a_source = old_slopes ? A_COL_SLOPE : A_ZERO;
            a_load = 1'b1;
            b_source = B_ONE;
            b_load = 1'b1;
          end
          6'd42: begin
            mac = 1'b1;
            clear = 1'b1;
            a_source = point_valid ? A_SLOPE : A_ZERO;
            a_load = 1'b1;
          end
          6'd43: begin
            take_offset = point_valid;
            mac = 1'b1;
            a_source = leave_slope ? A_LEAVE_SLOPE : A_ZERO;
            a_load = 1'b1;
          end
          6'd44: begin
            mac = 1'b1;
            negate = 1'b1;
            a_source = old_slopes ? A_COL_OFFSET : A_ZERO;
            a_load = 1'b1;
          end
          6'd45: begin
            mac = 1'b1;
            clear = 1'b1;
            a_source = point_valid ? A_OFFSET : A_ZERO;
            a_load = 1'b1;
          end
          6'd46: begin
            sa_write = 1'b1;
            mac = 1'b1;
            a_source = leave_slope ? A_LEAVE_OFFSET : A_ZERO;
            a_load = 1'b1;
          end
          6'd47: begin
            mac = 1'b1;
            negate = 1'b1;
          end
          6'd49: sb_write = 1'b1;
          default: ;
        endcase
      end

      // final slope and offset of one point, written to the coefficient grid; the next
      // column's reads start while the offset is formed
      GRID: begin
        case (step)
          6'd0, 6'd16: begin
            sa_read = !first_column & (step == 6'd0 || grid_more);
            neighbour = 2'd1;
          end
          6'd1, 6'd17: sa_read = (step == 6'd1 || grid_more);
          6'd2, 6'd18: begin
            sa_read = !end_column & (step == 6'd2 || grid_more);
            neighbour = 2'd2;
          end
          6'd8: begin
            sb_read = !first_column;
            neighbour = 2'd1;
          end
          6'd9: sb_read = 1'b1;
          6'd10: begin
            sb_read = !end_column;
            neighbour = 2'd2;
          end
          default: ;
        endcase

        case (step)
          6'd1: begin
            b_source = B_ONE;
            b_load = 1'b1;
          end
          6'd2, 6'd18: begin
            a_source = first_column ? A_ZERO : A_COL_SLOPE;
            a_load = 1'b1;
          end
          6'd3: begin
            mac = 1'b1;
            clear = 1'b1;
            a_source = A_COL_SLOPE;
            a_load = 1'b1;
          end
          6'd4: begin
            mac = 1'b1;
            a_source = end_column ? A_ZERO : A_COL_SLOPE;
            a_load = 1'b1;
          end
          6'd5, 6'd13: mac = 1'b1;
          6'd7: begin
            hold = gw_req & !gw_ack;
            a_source = A_ACC;
            a_load = 1'b1;
            b_source = B_K;
            b_load = 1'b1;
          end
          6'd8, 6'd16: begin
            mac = 1'b1;
            clear = 1'b1;
            b_shift = 1'b1;
          end
          6'd9: begin
            mac = 1'b1;
            high = 1'b1;
          end
          6'd10: begin
            a_source = first_column ? A_ZERO : A_COL_OFFSET;
            a_load = 1'b1;
            b_source = B_ONE;
            b_load = 1'b1;
          end
          6'd11: begin
            take_grid_slope = 1'b1;
            mac = 1'b1;
            clear = 1'b1;
            a_source = A_COL_OFFSET;
            a_load = 1'b1;
          end
          6'd12: begin
            mac = 1'b1;
            a_source = end_column ? A_ZERO : A_COL_OFFSET;
            a_load = 1'b1;
          end
          6'd15: begin
            a_source = A_ACC;
            a_load = 1'b1;
            b_source = B_K;
            b_load = 1'b1;
          end
          6'd17: begin
            mac = 1'b1;
            high = 1'b1;
            b_source = B_ONE;
            b_load = grid_more;
          end
          6'd19: begin
            take_grid_offset = 1'b1;
            grid_write = 1'b1;
            mac = grid_more;
            clear = grid_more;
            a_source = A_COL_SLOPE;
            a_load = grid_more;
          end
          6'd20: hold = !gw_ack;
          default: ;
        endcase
      end

      default: ;
    endcase
  end

  // operand sources
  logic signed [27:0] a_value;
  logic [15:0]        b_value;
  logic [10:0]        frac_x_rest;
  logic [10:0]        frac_y_rest;

  assign frac_x_rest = 11'd1024 - {1'b0, frac_x};
  assign frac_y_rest = 11'd1024 - {1'b0, frac_y};

  // Luma and guide sums share a word, luma from bit 12, so that they add in one pass. The
  // signed sources fill the upper bits with one shared sign.
  logic [15:0] a_low;
  logic [11:0] a_upper;
  logic        a_sign;

  always_comb begin
    a_low = '0;
    a_upper = '0;
    a_sign = 1'b0;
    case (a_source)
      A_WIDTH:        a_low = 16'(block_width);
      A_STEP_X:       a_low = 16'(frame_step_x);
      A_STEP_Y:       a_low = 16'(frame_step_y);
      A_BLOCK_SUM:    {a_upper, a_low} = 28'(stats_bsr_sum);
      A_TEMP:         {a_upper, a_low} = 28'(temp);
      A_ACC:          {a_upper, a_low} = acc[27:0];
      A_LUMA:         a_low = 16'(luma_new);
      A_LEAVE_LUMA:   a_low = 16'(gg_rdata[45:36]);
      A_PACK_COLUMN:  {a_upper, a_low} = 28'({wc_rdata[11:0], 2'd0, wc_rdata[21:12]});
      A_PACK_NEW:     {a_upper, a_low} = 28'({luma_new, 4'd0, guide_new});
      A_PACK_LEAVE:   {a_upper, a_low} = 28'({gg_rdata[45:36], 4'd0, gg_rdata[53:46]});
      A_COL_SQUARE:   {a_upper, a_low} = 28'(wc_rdata[43:22]);
      A_COL_CROSS:    {a_upper, a_low} = 28'(wc_rdata[63:44]);
      A_WIN_LUMA:     a_low = 16'(win_luma);
      A_WIN_GUIDE:    a_low = 16'(win_guide);
      A_EPS:          a_low = frame_eps;
      A_SLOPE: begin
        a_low = 16'($signed(slope_a));
        a_sign = slope_a[13];
      end
      A_OFFSET: begin
        a_low = 16'($signed(offset_b));
        a_sign = offset_b[13];
      end
      A_COL_SLOPE: begin
        a_low = sa_rdata[57:42];
        a_sign = sa_rdata[57];
      end
      A_LEAVE_SLOPE: begin
        a_low = 16'($signed(sa_rdata[41:28]));
        a_sign = sa_rdata[41];
      end
      A_COL_OFFSET: begin
        a_low = sb_rdata[57:42];
        a_sign = sb_rdata[57];
      end
      A_LEAVE_OFFSET: begin
        a_low = 16'($signed(sb_rdata[41:28]));
        a_sign = sb_rdata[41];
      end
      A_ZONE:         a_low = zt_sram_rdata;
      default: ;
    endcase
  end

  assign a_value = {a_upper | {12{a_sign}}, a_low};

  // high-digit constants: 4096 is 16 at weight 256, and a division step subtracts
  // 1024 w h as w times 4 h at weight 256
  always_comb begin
    case (b_source)
      B_FOUR:         b_value = 16'd4;
      B_4096:         b_value = 16'h0010;
      B_HEIGHT:       b_value = {8'd0, block_height, 2'd0};
      B_COLUMN:       b_value = 16'(column);
      B_NEXT_COLUMN:  b_value = 16'(column + 6'd1);
      B_ROW:          b_value = 16'(pass_row);
      B_COUNT:        b_value = 16'(count);
      B_COUNT_SQUARE: b_value = 16'(count_square);
      B_K:            b_value = reciprocal;
      B_FX:           b_value = 16'(frac_x);
      B_FX_REST:      b_value = 16'(frac_x_rest);
      B_FY:           b_value = 16'(frac_y);
      B_FY_REST:      b_value = 16'(frac_y_rest);
      B_LUMA:         b_value = 16'(luma_new);
      B_GUIDE:        b_value = 16'(guide_new);
      B_LEAVE_LUMA:   b_value = 16'(gg_rdata[45:36]);
      B_LEAVE_GUIDE:  b_value = 16'(gg_rdata[53:46]);
      B_WIN_LUMA:     b_value = 16'(win_luma);
      B_WIN_GUIDE:    b_value = 16'(win_guide);
      default:        b_value = 16'd1;
    endcase
  end

  ccm_stats_mac u_mac (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .a_load    (a_load),
    .a_value   (a_value),
    .b_load    (b_load),
    .b_shift   (b_shift),
    .b_value   (b_value),
    .mac       (mac),
    .clear     (clear),
    .high      (high),
    .negate    (negate),
    .absolute  (absolute),
    .divide    (divide),
    .acc       (acc),
    .quotient  (quotient),
    .not_below (not_below)
  );

  // results
  logic [13:0] slope_value;
  logic [13:0] offset_value;
  logic [13:0] grid_value;
  logic [3:0]  zone_index_x;
  logic [3:0]  zone_index_y;

  always_comb begin
    if (den_zero)
      slope_value = 14'd0;
    else if (!cov_negative)
      slope_value = (overflow || quotient[13]) ? 14'h1FFF : quotient;
    else
      slope_value = (overflow || quotient[13]) ? 14'h2000 : -quotient;
  end

  assign offset_value = saturate(28'($signed(acc[43:26])));
  assign grid_value = saturate($signed(acc[43:16]));

  function automatic logic [13:0] saturate(input logic signed [27:0] value);
    if (value > 28'sd8191)
      return 14'h1FFF;
    else if (value < -28'sd8192)
      return 14'h2000;
    else
      return value[13:0];
  endfunction

  assign zone_index_x = (acc[19:12] >= 8'd15) ? 4'd15 : acc[15:12];
  assign zone_index_y = (acc[19:12] >= 8'd8) ? 4'd8 : acc[15:12];

  logic temp_clk;
  logic x_clk;
  logic y_clk;
  logic luma_clk;
  logic guide_clk;
  logic window_clk;
  logic slope_clk;
  logic offset_clk;

  ccm_clock_gate u_temp_gate (
    .clk         (clk),
    .enable      (take_temp | take_den),
    .test_enable (scan_en),
    .gated_clk   (temp_clk)
  );

  ccm_clock_gate u_x_gate (
    .clk         (clk),
    .enable      (take_x),
    .test_enable (scan_en),
    .gated_clk   (x_clk)
  );

  ccm_clock_gate u_y_gate (
    .clk         (clk),
    .enable      (take_y),
    .test_enable (scan_en),
    .gated_clk   (y_clk)
  );

  ccm_clock_gate u_luma_gate (
    .clk         (clk),
    .enable      (take_luma),
    .test_enable (scan_en),
    .gated_clk   (luma_clk)
  );

  ccm_clock_gate u_guide_gate (
    .clk         (clk),
    .enable      (take_guide),
    .test_enable (scan_en),
    .gated_clk   (guide_clk)
  );

  ccm_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (take_window),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  ccm_clock_gate u_slope_gate (
    .clk         (clk),
    .enable      (take_slope),
    .test_enable (scan_en),
    .gated_clk   (slope_clk)
  );

  ccm_clock_gate u_offset_gate (
    .clk         (clk),
    .enable      (take_offset),
    .test_enable (scan_en),
    .gated_clk   (offset_clk)
  );

  always_ff @(posedge temp_clk or negedge rst_n) begin
    if (!rst_n)
      temp <= '0;
    else
      temp <= acc[26:0];
  end

  always_ff @(posedge x_clk or negedge rst_n) begin
    if (!rst_n) begin
      zone_x <= '0;
      frac_x <= '0;
      clamp_x <= 1'b0;
    end else begin
      zone_x <= zone_index_x;
      frac_x <= (acc[19:12] >= 8'd15) ? 10'd0 : acc[11:2];
      clamp_x <= (acc[19:12] >= 8'd15);
    end
  end

  always_ff @(posedge y_clk or negedge rst_n) begin
    if (!rst_n) begin
      zone_y <= '0;
      frac_y <= '0;
      clamp_y <= 1'b0;
    end else begin
      zone_y <= zone_index_y;
      frac_y <= (acc[19:12] >= 8'd8) ? 10'd0 : acc[11:2];
      clamp_y <= (acc[19:12] >= 8'd8);
    end
  end

  always_ff @(posedge luma_clk or negedge rst_n) begin
    if (!rst_n)
      luma_new <= '0;
    else
      luma_new <= full_block ? acc[19:10] : quotient[9:0];
  end

  always_ff @(posedge guide_clk or negedge rst_n) begin
    if (!rst_n)
      guide_new <= '0;
    else
      guide_new <= acc[35:28];
  end

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      win_luma <= '0;
      win_guide <= '0;
    end else begin
      win_luma <= acc[25:12];
      win_guide <= acc[11:0];
    end
  end

  always_ff @(posedge slope_clk or negedge rst_n) begin
    if (!rst_n)
      slope_a <= '0;
    else
      slope_a <= slope_value;
  end

  always_ff @(posedge offset_clk or negedge rst_n) begin
    if (!rst_n)
      offset_b <= '0;
    else
      offset_b <= offset_value;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      den_zero <= 1'b0;
      cov_negative <= 1'b0;
      overflow <= 1'b0;
    end else begin
      if (take_den)
        den_zero <= (acc == 44'sd0);
      if (take_sign)
        cov_negative <= acc[43];
      if (take_overflow)
        overflow <= not_below;
    end
  end

  assign stats_bsr_addr = column;

  // working srams, one address for all four
  logic [5:0] word;

  always_comb begin
    case (neighbour)
      2'd1:    word = column - 6'd1;
      2'd2:    word = column + 6'd1;
      default: word = column;
    endcase
  end

  logic [63:0] wc_mask;

  always_comb begin
    case (wc_field)
      2'd0:    wc_mask = {42'd0, 22'h3FFFFF};
      2'd1:    wc_mask = {20'd0, 22'h3FFFFF, 22'd0};
      default: wc_mask = {20'hFFFFF, 44'd0};
    endcase
  end

  ccm_sram_64x64 u_gg (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .func_enable (func_enable),
    .men         (gg_read | gg_write),
    .wen         (gg_write),
    .ren         (gg_read),
    .addr        (word),
    .din         ({10'd0, gg_rdata[35:0], guide_new, luma_new}),
    .bm          ({10'd0, {54{1'b1}}}),
    .rdata       (gg_rdata),
    .bist_mode   (bist_mode),
    .bist_men    (bist_men_gg),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr[5:0]),
    .bist_din    (bist_din),
    .bist_bm     (bist_bm)
  );

  ccm_sram_64x64 u_wc (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .func_enable (func_enable),
    .men         (wc_read | wc_write),
    .wen         (wc_write),
    .ren         (wc_read),
    .addr        (word),
    .din         ({acc[19:0], acc[21:0], acc[9:0], acc[23:12]}),
    .bm          (wc_mask),
    .rdata       (wc_rdata),
    .bist_mode   (bist_mode),
    .bist_men    (bist_men_wc),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr[5:0]),
    .bist_din    (bist_din),
    .bist_bm     (bist_bm)
  );

  ccm_sram_64x64 u_sa (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .func_enable (func_enable),
    .men         (sa_read | sa_write),
    .wen         (sa_write),
    .ren         (sa_read),
    .addr        (word),
    .din         ({6'd0, acc[15:0], sa_rdata[27:0], slope_a}),
    .bm          ({6'd0, {58{1'b1}}}),
    .rdata       (sa_rdata),
    .bist_mode   (bist_mode),
    .bist_men    (bist_men_sa),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr[5:0]),
    .bist_din    (bist_din),
    .bist_bm     (bist_bm)
  );

  ccm_sram_64x64 u_sb (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .func_enable (func_enable),
    .men         (sb_read | sb_write),
    .wen         (sb_write),
    .ren         (sb_read),
    .addr        (word),
    .din         ({6'd0, acc[15:0], sb_rdata[27:0], offset_b}),
    .bm          ({6'd0, {58{1'b1}}}),
    .rdata       (sb_rdata),
    .bist_mode   (bist_mode),
    .bist_men    (bist_men_sb),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr[5:0]),
    .bist_din    (bist_din),
    .bist_bm     (bist_bm)
  );

  // zone table, shared with the firmware port
  logic [3:0] zone_column;
  logic [3:0] zone_row;
  logic       zt_men;
  logic       zt_wen;
  logic       zt_ren;
  logic [8:0] zt_addr;

  assign zone_column = (zt_corner[0] && !clamp_x) ? zone_x + 4'd1 : zone_x;
  assign zone_row = (zt_corner[1] && !clamp_y) ? zone_y + 4'd1 : zone_y;

  ccm_stats_zone u_zone (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .stats_read    (zt_read),
    .stats_addr    ({stats_bank, zone_row, zone_column}),
    .firmware_bank (!stats_bank),
    .func_enable   (func_enable),
    .zt_req        (zt_req),
    .zt_write      (zt_write),
    .zt_index      (zt_index),
    .zt_ack        (zt_ack),
    .zt_blocked    (zt_blocked),
    .zt_rdata      (zt_rdata),
    .sram_men      (zt_men),
    .sram_wen      (zt_wen),
    .sram_ren      (zt_ren),
    .sram_addr     (zt_addr),
    .sram_rdata    (zt_sram_rdata)
  );

  ccm_sram_512x16 u_zt (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .func_enable (func_enable),
    .men         (zt_men),
    .wen         (zt_wen),
    .ren         (zt_ren),
    .addr        (zt_addr),
    .din         (zt_wdata),
    .bm          (16'hFFFF),
    .rdata       (zt_sram_rdata),
    .bist_mode   (bist_mode),
    .bist_men    (bist_men_zt),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_din    (bist_din[15:0]),
    .bist_bm     (bist_bm[15:0])
  );

  // bist read data, selected next to each macro group
  assign zt_bist_rdata = zt_sram_rdata;
  assign gg_bist_rdata = gg_rdata;
  assign wc_bist_rdata = wc_rdata;
  assign sa_bist_rdata = sa_rdata;
  assign sb_bist_rdata = sb_rdata;

  // coefficient grid write
  logic [5:0] grid_row;
  logic [13:0] grid_slope;
  logic [13:0] grid_offset;

  assign grid_row = pass_row - 6'd2;

  logic grid_slope_clk;
  logic grid_offset_clk;

  ccm_clock_gate u_grid_slope_gate (
    .clk         (clk),
    .enable      (take_grid_slope),
    .test_enable (scan_en),
    .gated_clk   (grid_slope_clk)
  );

  ccm_clock_gate u_grid_offset_gate (
    .clk         (clk),
    .enable      (take_grid_offset),
    .test_enable (scan_en),
    .gated_clk   (grid_offset_clk)
  );

  // the address is taken with the slope, before the column moves on
  always_ff @(posedge grid_slope_clk or negedge rst_n) begin
    if (!rst_n) begin
      grid_slope <= '0;
      gw_odd <= 1'b0;
      gw_addr <= '0;
      gw_upper <= 1'b0;
    end else begin
      grid_slope <= grid_value;
      gw_odd <= grid_row[0];
      gw_addr <= 9'(grid_row[5:1]) * 9'd30 + 9'(column[5:1]);
      gw_upper <= column[0];
    end
  end

  always_ff @(posedge grid_offset_clk or negedge rst_n) begin
    if (!rst_n)
      grid_offset <= '0;
    else
      grid_offset <= grid_value;
  end

  assign gw_data = {{2{grid_offset[13]}}, grid_offset, {2{grid_slope[13]}}, grid_slope};

  // frame sequencing and the commit rule
  logic abort_frame;
  logic abort_flush;
  logic commit_due;
  logic pass_end;
  logic grid_finished;
  logic start_pass;

  assign abort_frame = sof_accept & !prev_complete;
  assign abort_flush = row_done & flushing;
  assign commit_due = commit_request & !locked & !taken & (phase == IDLE);
  assign start_pass = (phase == IDLE) & pend_valid & !commit_due & !taken;

  always_comb begin
    pass_end = 1'b0;
    if (!hold) begin
      case (phase)
        BLOCKS:  pass_end = (step == BLOCKS_LAST) && end_column && !old_sums;
        SLOPES:  pass_end = (step == SLOPES_LAST) && end_column && !old_slopes;
        GRID:    pass_end = (step == GRID_LAST);
        default: pass_end = 1'b0;
      endcase
    end
  end

  assign grid_finished = pass_end && pass_last && flush_row;

  // sequencer next state
  always_comb begin
    phase_next = phase;
    step_next = step;
    column_next = column;
    pass_row_next = pass_row;
    pass_field_next = pass_field;
    pass_last_next = pass_last;
    pend_valid_next = pend_valid;
    flushing_next = flushing;
    grid_more_next = grid_more;
    gw_req_next = gw_req;
    stats_bsr_req_next = stats_bsr_req;

    grid_done_next = grid_finished & !abort_frame & !abort_flush;

    if (abort_frame || abort_flush) begin
      phase_next = IDLE;
      step_next = '0;
      grid_more_next = 1'b0;
      gw_req_next = 1'b0;
      stats_bsr_req_next = 1'b0;
      pend_valid_next = abort_flush;
      flushing_next = abort_flush & row_last;
    end else begin
      if (bsr_request)
        stats_bsr_req_next = 1'b1;
      else if (stats_bsr_grant)
        stats_bsr_req_next = 1'b0;

      if (grid_write)
        gw_req_next = 1'b1;
      else if (gw_ack)
        gw_req_next = 1'b0;

      if (start_pass) begin
        pend_valid_next = 1'b0;
        pass_row_next = pend_row;
        pass_field_next = pend_field;
        pass_last_next = pend_last;
        column_next = '0;
        phase_next = SETUP;
        step_next = '0;
      end else if (!hold) begin
        case (phase)
          SETUP: begin
            if (step == 6'd3) begin
              phase_next = BLOCKS;
              step_next = 6'd1;
            end else
              step_next = step + 6'd1;
          end
          BLOCKS: begin
            if (step == 6'd4 && full_block)
              step_next = 6'd15;
            else if (step == BLOCKS_LAST) begin
              if (!end_column) begin
                column_next = column + 6'd1;
                step_next = new_row ? 6'd1 : BLOCKS_OLD_ONLY;
              end else begin
                column_next = '0;
                phase_next = old_sums ? SLOPES : IDLE;
                step_next = '0;
              end
            end else
              step_next = step + 6'd1;
          end
          SLOPES: begin
            if (step == SLOPES_LAST) begin
              if (!end_column) begin
                column_next = column + 6'd1;
                step_next = point_valid ? 6'd0 : SLOPES_UPDATE;
              end else begin
                column_next = '0;
                phase_next = old_slopes ? GRID : IDLE;
                step_next = '0;
              end
            end else
              step_next = step + 6'd1;
          end
          GRID: begin
            if (step == 6'd15 && !end_column) begin
              column_next = column + 6'd1;
              grid_more_next = 1'b1;
              step_next = 6'd16;
            end else if (step == 6'd19 && grid_more) begin
              grid_more_next = 1'b0;
              step_next = 6'd4;
            end else if (step == GRID_LAST) begin
              column_next = '0;
              phase_next = IDLE;
              step_next = '0;
            end else
              step_next = step + 6'd1;
          end
          default: ;
        endcase

        // the flush runs the passes for the two rows below the grid
        if (pass_end && pass_last && point_valid) begin
          pass_row_next = pass_row + 6'd1;
          column_next = '0;
          if (last_block_row) begin
            phase_next = BLOCKS;
            step_next = BLOCKS_OLD_ONLY;
          end else begin
            phase_next = SLOPES;
            step_next = SLOPES_UPDATE;
          end
        end
      end

      if (grid_finished)
        flushing_next = 1'b0;

      if (row_done) begin
        pend_valid_next = 1'b1;
        if (row_last)
          flushing_next = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      step <= '0;
      column <= '0;
      pass_row <= '0;
      pass_field <= 1'b0;
      pass_last <= 1'b0;
      pend_valid <= 1'b0;
      flushing <= 1'b0;
      grid_more <= 1'b0;
      gw_req <= 1'b0;
      stats_bsr_req <= 1'b0;
      grid_done <= 1'b0;
    end else begin
      phase <= phase_next;
      step <= step_next;
      column <= column_next;
      pass_row <= pass_row_next;
      pass_field <= pass_field_next;
      pass_last <= pass_last_next;
      pend_valid <= pend_valid_next;
      flushing <= flushing_next;
      grid_more <= grid_more_next;
      gw_req <= gw_req_next;
      stats_bsr_req <= stats_bsr_req_next;
      grid_done <= grid_done_next;
    end
  end

  // The column and row flags are registered from the next column and pass row and the next
  // frame's grid, because their compares headed the operand select and sequencer paths.
  logic [5:0] last_column_next;
  logic [5:0] last_row_next;

  assign last_column_next = commit_due ? shadow_width_last[10:5] : last_column;
  assign last_row_next = commit_due ? shadow_height_last[10:5] : last_row;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_column <= 1'b1;
      end_column <= 1'b0;
      new_row <= 1'b1;
      old_sums <= 1'b0;
      leave_row <= 1'b0;
      point_valid <= 1'b1;
      old_slopes <= 1'b0;
      leave_slope <= 1'b0;
      last_block_row <= 1'b0;
      flush_row <= 1'b0;
    end else begin
      first_column <= (column_next == 6'd0);
      end_column <= (column_next == last_column_next);
      new_row <= (pass_row_next <= last_row_next);
      old_sums <= (pass_row_next >= 6'd1);
      leave_row <= (pass_row_next >= 6'd3);
      point_valid <= (pass_row_next <= last_row_next + 6'd1);
      old_slopes <= (pass_row_next >= 6'd2);
      leave_slope <= (pass_row_next >= 6'd4);
      last_block_row <= (pass_row_next == last_row_next);
      flush_row <= (pass_row_next == last_row_next + 6'd2);
    end
  end

  // the sequencer reads the flags only in a pass
  property column_flags_current;
    @(posedge clk) disable iff (!rst_n)
      phase != IDLE |-> first_column == (column == 6'd0) && end_column == (column == last_column);
  endproperty
  assert property (column_flags_current);

  property row_flags_current;
    @(posedge clk) disable iff (!rst_n)
      phase != IDLE |-> new_row == (pass_row <= last_row) && old_sums == (pass_row >= 6'd1)
        && leave_row == (pass_row >= 6'd3) && point_valid == (pass_row <= last_row + 6'd1)
        && old_slopes == (pass_row >= 6'd2) && leave_slope == (pass_row >= 6'd4)
        && last_block_row == (pass_row == last_row) && flush_row == (pass_row == last_row + 6'd2);
  endproperty
  assert property (row_flags_current);

  logic pend_clk;

  ccm_clock_gate u_pend_gate (
    .clk         (clk),
    .enable      (row_done),
    .test_enable (scan_en),
    .gated_clk   (pend_clk)
  );

  always_ff @(posedge pend_clk or negedge rst_n) begin
    if (!rst_n) begin
      pend_row <= '0;
      pend_field <= 1'b0;
      pend_last <= 1'b0;
    end else begin
      pend_row <= row_index;
      pend_field <= row_field;
      pend_last <= row_last;
    end
  end

  // settings are held until the previous frame's flush is done
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      locked <= 1'b0;
      closing <= '0;
      taken <= 1'b0;
      stats_bank <= 1'b0;
      zone_committed <= 1'b0;
    end else begin
      taken <= commit_due;

      // The last row of the frame that a start of frame closes reaches this unit up to two
      // cycles later, so the lock is set at the start of frame and released three cycles on
      // if that frame's flush is already over.
      closing <= {closing[1:0], sof_accept & prev_complete};
      if (abort_frame)
        locked <= 1'b0;
      else if (sof_accept)
        locked <= 1'b1;
      else if ((closing[2] && !flushing) || grid_finished || abort_flush)
        locked <= 1'b0;

      if (commit_due)
        stats_bank <= !stats_bank;

      if (bist_active)
        zone_committed <= 1'b0;
      else if (commit_due)
        zone_committed <= commit_zone;
    end
  end

  assign stats_bsr_field = pass_field;
  assign stats_commit_ack = taken;

  logic settings_clk;

  ccm_clock_gate u_settings_gate (
    .clk         (clk),
    .enable      (commit_due),
    .test_enable (scan_en),
    .gated_clk   (settings_clk)
  );

  always_ff @(posedge settings_clk or negedge rst_n) begin
    if (!rst_n) begin
      // 1920 by 1080: 60 block columns, the last 32 wide, and 34 block rows, the last 24 high
      last_column <= 6'd59;
      part_width <= 6'd32;
      last_row <= 6'd33;
      part_height <= 6'd24;
      frame_eps <= '0;
      frame_step_x <= '0;
      frame_step_y <= '0;
    end else begin
      last_column <= shadow_width_last[10:5];
      part_width <= {1'b0, shadow_width_last[4:0]} + 6'd1;
      last_row <= shadow_height_last[10:5];
      part_height <= {1'b0, shadow_height_last[4:0]} + 6'd1;
      frame_eps <= shadow_eps;
      frame_step_x <= shadow_step_x;
      frame_step_y <= shadow_step_y;
    end
  end

endmodule
