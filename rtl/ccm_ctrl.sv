module ccm_ctrl #(
  parameter int NUM_MATRICES = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // register bridge
  input  logic        bridge_req,
  input  logic        bridge_tag,
  input  logic        bridge_null,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] bridge_addr,
  input  logic [31:0] bridge_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        bridge_write,
  output logic        bridge_ack,
  output logic [31:0] bridge_rdata,
  output logic        bridge_error,
  output logic        bridge_reply_tag,

  // frames and commit
  input  logic        sof_accept,
  input  logic        prev_complete,
  input  logic        frame_error,
  input  logic [10:0] active_width,
  input  logic [10:0] active_height,
  input  logic        matrix_switched,
  input  logic        stats_commit_ack,
  input  logic        zone_committed,
  input  logic        grid_done,
  input  logic        bist_active,
  input  logic        bist_sampled,
  output logic        commit_pending,
  output logic        commit_request,
  output logic        commit_zone,
  output logic        frame_commit,
  output logic        frame_coef_valid,

  // shadow registers
  output logic [10:0] shadow_width,
  output logic [10:0] shadow_height,
  output logic [15:0] shadow_eps,
  output logic [13:0] shadow_step_x,
  output logic [13:0] shadow_step_y,
  output logic [11:0] shadow_default,

  // matrix shadow table
  output logic        mat_we,
  output logic [3:0]  mat_index,
  output logic [3:0]  mat_coef,
  output logic [11:0] mat_wdata,
  output logic [3:0]  mat_rd_index,
  output logic [3:0]  mat_rd_coef,
  input  logic [11:0] mat_rdata,

  // zone table
  output logic        zt_req,
  output logic        zt_write,
  output logic [7:0]  zt_index,
  output logic [15:0] zt_wdata,
  input  logic        zt_ack,
  input  logic        zt_blocked,
  input  logic [15:0] zt_rdata,

  // events
  output logic        frame_done_toggle,
  output logic        frame_error_toggle,
  output logic        commit_taken_toggle
);

  localparam logic [3:0] MATRIX_LIMIT = 4'(NUM_MATRICES);

  typedef enum logic [2:0] {
    IDLE,
    EXECUTE,
    ZONE,
    REPLY,
    DONE
  } access_state_t;

  access_state_t state;

  logic        request;
  logic        request_tag;
  logic        accept;
  logic        copy_clk;
  logic        access_tag;
  logic        access_null;
  logic        access_write;
  logic [11:2] access_addr;
  logic [29:0] access_wdata;
  logic        aborting;
  logic        sel_ctrl;
  logic        sel_size;
  logic        sel_eps;
  logic        sel_step;
  logic        sel_default;
  logic        sel_core;
  logic        sel_matrix;
  logic        sel_zone;
  logic [3:0]  matrix_number;
  logic        commit_busy;
  logic        protected_register;
  logic        access_error;
  logic        perform;
  logic        perform_write;
  logic        zone_start;
  logic        reply_load;
  logic        reply_clk;
  logic [29:0] read_data;
  logic [29:0] reply_data;
  logic        reply_error;
  logic [29:0] rdata_held;
  logic        size_clk;
  logic        eps_clk;
  logic        step_clk;
  logic        default_clk;
  logic        commit_sampled;
  logic        apply_wait;
  logic        commit_write;
  logic        commit_taken;
  logic        zone_ready;
  logic        commit_spoiled;
  logic        same_size;
  logic        frame_clean;
  logic [1:0]  error_spacing;

  // request from hclk
  ccm_sync u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (bridge_req),
    .sync_out (request)
  );

  ccm_sync u_tag_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (bridge_tag),
    .sync_out (request_tag)
  );

  assign accept = (state == IDLE) && request;

  // copy of the held fields at acceptance
  ccm_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk or negedge rst_n) begin
    if (!rst_n) begin
      access_tag   <= 1'b0;
      access_null  <= 1'b0;
      access_write <= 1'b0;
      access_addr  <= '0;
      access_wdata <= '0;
    end else begin
      access_tag   <= bridge_tag;
      access_null  <= bridge_null;
      access_write <= bridge_write;
      access_addr  <= bridge_addr[11:2];
      access_wdata <= bridge_wdata[29:0];
    end
  end

  // decode
  assign matrix_number = access_addr[9:6] - 4'd4;

  assign sel_ctrl    = access_addr == 10'h000;
  assign sel_size    = access_addr == 10'h003;
  assign sel_eps     = access_addr == 10'h004;
  assign sel_step    = access_addr == 10'h005;
  assign sel_default = access_addr == 10'h006;
  assign sel_core    = access_addr == 10'h007;
  assign sel_matrix  = (access_addr[11:10] == 2'b00) && (access_addr[9:8] != 2'b00)
                       && (matrix_number < MATRIX_LIMIT) && (access_addr[5:2] < 4'd9);
  assign sel_zone    = (access_addr[11:10] == 2'b10) && (access_addr[9:2] < 8'd144);

  assign commit_busy        = commit_pending | commit_sampled;
  assign protected_register = sel_ctrl | sel_size | sel_eps | sel_step | sel_default | sel_matrix | sel_zone;

  assign access_error = ~(protected_register | sel_core)
                      | (access_write & sel_core)
                      | (access_write & commit_busy & protected_register)
                      | (sel_zone & bist_active)
                      | (access_write & sel_ctrl & bist_active);

  // the first request after a core reset is answered as aborted, because it was raised
  // before the hclk side saw the reset or it is the empty handshake that follows it
  assign perform       = (state == EXECUTE) && !access_null && !aborting && !access_error;
  assign perform_write = perform && access_write;
  assign zone_start    = perform && sel_zone;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= IDLE;
      aborting     <= 1'b1;
      zt_req       <= 1'b0;
      bridge_ack   <= 1'b0;
      mat_we       <= 1'b0;
    end else begin
      mat_we <= perform_write && sel_matrix;
      case (state)
        IDLE: begin
          if (request)
            state <= EXECUTE;
        end
        EXECUTE: begin
          aborting     <= 1'b0;
          if (zone_start) begin
            zt_req <= 1'b1;
            state  <= ZONE;
          end else begin
            state <= REPLY;
          end
        end
        ZONE: begin
          if (zt_ack) begin
            zt_req <= 1'b0;
            state  <= REPLY;
          end
        end
        REPLY: begin
          bridge_ack <= 1'b1;
          state      <= DONE;
        end
        // a new tag under a raised request means the hclk side has moved on
        default: begin
          if (!request || request_tag != access_tag) begin
            bridge_ack <= 1'b0;
            state      <= IDLE;
          end
        end
      endcase
    end
  end

  // reply fields, written a cycle before the acknowledge rises
  always_comb begin
    read_data = '0;
    if (sel_ctrl)
      read_data[0] = commit_busy;
    if (sel_size) begin
      read_data[10:0]  = shadow_width;
      read_data[26:16] = shadow_height;
    end
    if (sel_eps)
      read_data[15:0] = shadow_eps;
    if (sel_step) begin
      read_data[13:0]  = shadow_step_x;
      read_data[29:16] = shadow_step_y;
    end
    if (sel_default)
      read_data[11:0] = shadow_default;
    if (sel_core) begin
      read_data[0]    = frame_coef_valid;
      read_data[1]    = zone_committed;
      read_data[2]    = bist_active;
      read_data[11:8] = MATRIX_LIMIT;
    end
    if (sel_matrix)
      read_data[11:0] = mat_rdata;
  end

  assign reply_load  = ((state == EXECUTE) && !zone_start) || ((state == ZONE) && zt_ack);
  assign reply_data  = (state == ZONE) ? {14'd0, zt_rdata} : read_data;
  assign reply_error = (state == ZONE) ? zt_blocked : (aborting | access_error);

  ccm_clock_gate u_reply_gate (
    .clk         (clk),
    .enable      (reply_load),
    .test_enable (scan_en),
    .gated_clk   (reply_clk)
  );

  always_ff @(posedge reply_clk) begin
    rdata_held       <= reply_data;
    bridge_error     <= reply_error;
    bridge_reply_tag <= access_tag;
  end

  assign bridge_rdata = {2'b00, rdata_held};

  // matrix and zone table ports
  assign mat_index    = matrix_number;
  assign mat_coef     = access_addr[5:2];
  assign mat_wdata    = access_wdata[11:0];
  assign mat_rd_index = matrix_number;
  assign mat_rd_coef  = access_addr[5:2];

  assign zt_write = access_write;
  assign zt_index = access_addr[9:2];
  assign zt_wdata = access_wdata[15:0];

  // shadow registers
  ccm_clock_gate u_size_gate (
    .clk         (clk),
    .enable      (perform_write && sel_size),
    .test_enable (scan_en),
    .gated_clk   (size_clk)
  );

  always_ff @(posedge size_clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_width  <= 11'd1920;
      shadow_height <= 11'd1080;
    end else begin
      shadow_width  <= access_wdata[10:0];
      shadow_height <= access_wdata[26:16];
    end
  end

  ccm_clock_gate u_eps_gate (
    .clk         (clk),
    .enable      (perform_write && sel_eps),
    .test_enable (scan_en),
    .gated_clk   (eps_clk)
  );

  always_ff @(posedge eps_clk or negedge rst_n) begin
    if (!rst_n)
      shadow_eps <= '0;
    else
      shadow_eps <= access_wdata[15:0];
  end

  ccm_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (perform_write && sel_step),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_step_x <= '0;
      shadow_step_y <= '0;
    end else begin
      shadow_step_x <= access_wdata[13:0];
      shadow_step_y <= access_wdata[29:16];
    end
  end

  ccm_clock_gate u_default_gate (
    .clk         (clk),
    .enable      (perform_write && sel_default),
    .test_enable (scan_en),
    .gated_clk   (default_clk)
  );

  always_ff @(posedge default_clk or negedge rst_n) begin
    if (!rst_n)
      shadow_default <= '0;
    else
      shadow_default <= access_wdata[11:0];
  end

  // commit, pending until the apply and statistics units have both taken it
  assign commit_write = perform_write && sel_ctrl && access_wdata[0];
  assign commit_taken = commit_sampled && !apply_wait && !commit_request;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_pending      <= 1'b0;
      commit_sampled      <= 1'b0;
      commit_request      <= 1'b0;
      commit_spoiled      <= 1'b0;
      apply_wait          <= 1'b0;
      commit_taken_toggle <= 1'b0;
    end else begin
      // bist overwrites the zone table, so it cancels a commit that firmware set before it
      if (commit_write)
        commit_pending <= 1'b1;
      else if (sof_accept || bist_sampled)
        commit_pending <= 1'b0;

      if (bist_sampled && commit_request)
        commit_spoiled <= 1'b1;
      else if (!commit_request)
        commit_spoiled <= 1'b0;

      if (sof_accept && commit_pending) begin
        commit_sampled <= 1'b1;
        commit_request <= 1'b1;
        apply_wait     <= 1'b1;
      end else begin
        if (commit_taken)
          commit_sampled <= 1'b0;
        if (stats_commit_ack)
          commit_request <= 1'b0;
        if (matrix_switched)
          apply_wait <= 1'b0;
      end

      if (commit_taken)
        commit_taken_toggle <= ~commit_taken_toggle;
    end
  end

  // coefficient-valid state, taken with each start of frame. A frame error already
  // clears prev_complete, and bist_sampled is bist_en one register late, in step with
  // sof_accept
  assign zone_ready = zone_committed | (commit_request & !commit_spoiled) | commit_pending;
  assign commit_zone = !commit_spoiled;
  assign same_size  = !commit_pending || ({shadow_height, shadow_width} == {active_height, active_width});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_commit     <= 1'b0;
      frame_coef_valid <= 1'b0;
      frame_clean      <= 1'b0;
    end else if (sof_accept) begin
      frame_commit     <= commit_pending;
      frame_coef_valid <= prev_complete && frame_clean && same_size && !bist_sampled;
      frame_clean      <= zone_ready && !bist_sampled;
    end else if (bist_sampled) begin
      frame_clean <= 1'b0;
    end
  end

  // event toggles. Frame errors closer than four cycles share one toggle, so that the
  // hclk side never misses a change, and the sticky status bit loses nothing by it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_done_toggle  <= 1'b0;
      frame_error_toggle <= 1'b0;
      error_spacing      <= '0;
    end else begin
      if (grid_done)
        frame_done_toggle <= ~frame_done_toggle;

      if (frame_error && error_spacing == 2'd0) begin
        frame_error_toggle <= ~frame_error_toggle;
        error_spacing      <= 2'd3;
      end else if (error_spacing != 2'd0) begin
        error_spacing <= error_spacing - 2'd1;
      end
    end
  end

endmodule
