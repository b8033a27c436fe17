module ccm #(
  parameter int NUM_MATRICES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pix_in_valid,
  input  logic        pix_in_sof,
  input  logic        pix_in_eol,
  input  logic [29:0] pix_in_rgb,
  output logic        pix_out_valid,
  output logic        pix_out_sof,
  output logic        pix_out_eol,
  output logic [29:0] pix_out_rgb,
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  output logic        irq,
  input  logic        bist_en,
  input  logic [2:0]  bist_sel,
  input  logic [8:0]  bist_addr,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [63:0] bist_din,
  input  logic [63:0] bist_bm,
  output logic [63:0] bist_dout,
  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]  scan_out
);

  // the hclk side also samples the synchronized core reset, through its own synchronizer
  /* verilator lint_off SYNCASYNCNET */
  logic        core_rst_n;
  /* verilator lint_on SYNCASYNCNET */

  // luma outputs
  logic        sof_accept;
  logic        prev_complete;
  logic [10:0] active_width;
  logic [10:0] active_height;
  logic        frame_error;
  logic        s1_valid;
  logic        s1_sof;
  logic        s1_eol;
  logic [29:0] s1_rgb;
  logic [9:0]  s1_luma;
  logic [10:0] s1_x;
  logic [10:0] s1_y;
  logic        row_done;
  logic [5:0]  row_index;
  logic        row_field;
  logic        row_last;
  logic        stats_bsr_req;
  logic [5:0]  stats_bsr_addr;
  logic        stats_bsr_grant;
  logic [63:0] bsr_rdata;
  logic        stats_bsr_field;
  logic [19:0] stats_bsr_sum;

  // statistics outputs
  logic        stats_commit_ack;
  logic        zone_committed;
  logic        grid_done;
  logic        zt_ack;
  logic        zt_blocked;
  logic [15:0] zt_rdata;
  logic        gw_req;
  logic        gw_odd;
  logic [8:0]  gw_addr;
  logic        gw_upper;
  logic [31:0] gw_data;
  logic        gw_ack;
  logic [63:0] gg_bist_rdata;
  logic [63:0] wc_bist_rdata;
  logic [63:0] sa_bist_rdata;
  logic [63:0] sb_bist_rdata;
  logic [15:0] zt_bist_rdata;
  logic [63:0] west_rdata;
  logic [63:0] channel_w_rdata;
  logic [63:0] bsr_bus_rdata;
  logic [63:0] east_rdata;
  logic [63:0] north_rdata;

  // apply outputs
  logic [11:0] mat_rdata;
  logic        matrix_switched;
  logic [63:0] cg0_rdata;
  logic [63:0] cg1_rdata;

  // control outputs
  logic [10:0] shadow_width;
  logic [10:0] shadow_height;
  logic [15:0] shadow_eps;
  logic [13:0] shadow_step_x;
  logic [13:0] shadow_step_y;
  logic [11:0] shadow_default;
  logic        commit_pending;
  logic        commit_request;
  logic        commit_zone;
  logic        frame_commit;
  logic        frame_coef_valid;
  logic        mat_we;
  logic [3:0]  mat_index;
  logic [3:0]  mat_coef;
  logic [11:0] mat_wdata;
  logic [3:0]  mat_rd_index;
  logic [3:0]  mat_rd_coef;
  logic        zt_req;
  logic        zt_write;
  logic [7:0]  zt_index;
  logic [15:0] zt_wdata;
  logic        frame_done_toggle;
  logic        frame_error_toggle;
  logic        commit_taken_toggle;

  // register bridge
  logic        bridge_req;
  logic        bridge_tag;
  logic        bridge_null;
  logic [11:0] bridge_addr;
  logic        bridge_write;
  logic [31:0] bridge_wdata;
  logic        bridge_ack;
  logic [31:0] bridge_rdata;
  logic        bridge_error;
  logic        bridge_reply_tag;

  // BIST access
  logic        func_enable;
  logic        bist_mode;
  logic        bist_active;
  logic        bist_sampled;
  logic        bist_men_cg0;
  logic        bist_men_cg1;
  logic        bist_men_bsr;
  logic        bist_men_gg;
  logic        bist_men_wc;
  logic        bist_men_sa;
  logic        bist_men_sb;
  logic        bist_men_zt;
  logic        port_wen;
  logic        port_ren;
  logic [8:0]  port_addr;
  logic [63:0] port_din;
  logic [63:0] port_bm;
  logic [2:0]  bist_rd_sel;

  assign scan_out = '0;

  ccm_reset_sync u_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (core_rst_n)
  );

  ccm_luma u_luma (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .pix_in_valid    (pix_in_valid),
    .pix_in_sof      (pix_in_sof),
    .pix_in_eol      (pix_in_eol),
    .pix_in_rgb      (pix_in_rgb),
    .shadow_width    (shadow_width),
    .shadow_height   (shadow_height),
    .commit_pending  (commit_pending),
    .func_enable     (func_enable),
    .bist_mode       (bist_mode),
    .bist_bsr_men    (bist_men_bsr),
    .bist_wen        (port_wen),
    .bist_ren        (port_ren),
    .bist_addr       (port_addr),
    .bist_din        (port_din),
    .bist_bm         (port_bm),
    .bsr_rdata       (bsr_rdata),
    .stats_bsr_field (stats_bsr_field),
    .stats_bsr_sum   (stats_bsr_sum),
    .sof_accept      (sof_accept),
    .prev_complete   (prev_complete),
    .active_width    (active_width),
    .active_height   (active_height),
    .frame_error     (frame_error),
    .s1_valid        (s1_valid),
    .s1_sof          (s1_sof),
    .s1_eol          (s1_eol),
    .s1_rgb          (s1_rgb),
    .s1_luma         (s1_luma),
    .s1_x            (s1_x),
    .s1_y            (s1_y),
    .row_done        (row_done),
    .row_index       (row_index),
    .row_field       (row_field),
    .row_last        (row_last),
    .stats_bsr_req   (stats_bsr_req),
    .stats_bsr_addr  (stats_bsr_addr),
    .stats_bsr_grant (stats_bsr_grant)
  );

  ccm_stats u_stats (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .row_done         (row_done),
    .row_index        (row_index),
    .row_field        (row_field),
    .row_last         (row_last),
    .sof_accept       (sof_accept),
    .prev_complete    (prev_complete),
    .stats_bsr_req    (stats_bsr_req),
    .stats_bsr_addr   (stats_bsr_addr),
    .stats_bsr_grant  (stats_bsr_grant),
    .stats_bsr_field  (stats_bsr_field),
    .stats_bsr_sum    (stats_bsr_sum),
    .shadow_width     (shadow_width),
    .shadow_height    (shadow_height),
    .shadow_eps       (shadow_eps),
    .shadow_step_x    (shadow_step_x),
    .shadow_step_y    (shadow_step_y),
    .commit_request   (commit_request),
    .commit_zone      (commit_zone),
    .bist_active      (bist_active),
    .stats_commit_ack (stats_commit_ack),
    .zone_committed   (zone_committed),
    .grid_done        (grid_done),
    .zt_req           (zt_req),
    .zt_write         (zt_write),
    .zt_index         (zt_index),
    .zt_wdata         (zt_wdata),
    .zt_ack           (zt_ack),
    .zt_blocked       (zt_blocked),
    .zt_rdata         (zt_rdata),
    .gw_req           (gw_req),
    .gw_odd           (gw_odd),
    .gw_addr          (gw_addr),
    .gw_upper         (gw_upper),
    .gw_data          (gw_data),
    .gw_ack           (gw_ack),
    .func_enable      (func_enable),
    .bist_mode        (bist_mode),
    .bist_men_gg      (bist_men_gg),
    .bist_men_wc      (bist_men_wc),
    .bist_men_sa      (bist_men_sa),
    .bist_men_sb      (bist_men_sb),
    .bist_men_zt      (bist_men_zt),
    .bist_wen         (port_wen),
    .bist_ren         (port_ren),
    .bist_addr        (port_addr),
    .bist_din         (port_din),
    .bist_bm          (port_bm),
    .gg_bist_rdata    (gg_bist_rdata),
    .wc_bist_rdata    (wc_bist_rdata),
    .sa_bist_rdata    (sa_bist_rdata),
    .sb_bist_rdata    (sb_bist_rdata),
    .zt_bist_rdata    (zt_bist_rdata)
  );

  ccm_apply #(
    .NUM_MATRICES (NUM_MATRICES)
  ) u_apply (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .s1_valid         (s1_valid),
    .s1_sof           (s1_sof),
    .s1_eol           (s1_eol),
    .s1_rgb           (s1_rgb),
    .s1_luma          (s1_luma),
    .s1_x             (s1_x),
    .s1_y             (s1_y),
    .active_width     (active_width),
    .active_height    (active_height),
    .frame_commit     (frame_commit),
    .frame_coef_valid (frame_coef_valid),
    .shadow_default   (shadow_default),
    .mat_we           (mat_we),
    .mat_index        (mat_index),
    .mat_coef         (mat_coef),
    .mat_wdata        (mat_wdata),
    .mat_rd_index     (mat_rd_index),
    .mat_rd_coef      (mat_rd_coef),
    .mat_rdata        (mat_rdata),
    .matrix_switched  (matrix_switched),
    .gw_req           (gw_req),
    .gw_odd           (gw_odd),
    .gw_addr          (gw_addr),
    .gw_upper         (gw_upper),
    .gw_data          (gw_data),
    .gw_ack           (gw_ack),
    .pix_out_valid    (pix_out_valid),
    .pix_out_sof      (pix_out_sof),
    .pix_out_eol      (pix_out_eol),
    .pix_out_rgb      (pix_out_rgb),
    .func_enable      (func_enable),
    .bist_mode        (bist_mode),
    .bist_men_cg0     (bist_men_cg0),
    .bist_men_cg1     (bist_men_cg1),
    .bist_wen         (port_wen),
    .bist_ren         (port_ren),
    .bist_addr        (port_addr),
    .bist_din         (port_din),
    .bist_bm          (port_bm),
    .cg0_rdata        (cg0_rdata),
    .cg1_rdata        (cg1_rdata)
  );

  ccm_ctrl #(
    .NUM_MATRICES (NUM_MATRICES)
  ) u_ctrl (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .bridge_req          (bridge_req),
    .bridge_tag          (bridge_tag),
    .bridge_null         (bridge_null),
    .bridge_addr         (bridge_addr),
    .bridge_wdata        (bridge_wdata),
    .bridge_write        (bridge_write),
    .bridge_ack          (bridge_ack),
    .bridge_rdata        (bridge_rdata),
    .bridge_error        (bridge_error),
    .bridge_reply_tag    (bridge_reply_tag),
    .sof_accept          (sof_accept),
    .prev_complete       (prev_complete),
    .frame_error         (frame_error),
    .active_width        (active_width),
    .active_height       (active_height),
    .matrix_switched     (matrix_switched),
    .stats_commit_ack    (stats_commit_ack),
    .zone_committed      (zone_committed),
    .grid_done           (grid_done),
    .bist_active         (bist_active),
    .bist_sampled        (bist_sampled),
    .commit_pending      (commit_pending),
    .commit_request      (commit_request),
    .commit_zone         (commit_zone),
    .frame_commit        (frame_commit),
    .frame_coef_valid    (frame_coef_valid),
    .shadow_width        (shadow_width),
    .shadow_height       (shadow_height),
    .shadow_eps          (shadow_eps),
    .shadow_step_x       (shadow_step_x),
    .shadow_step_y       (shadow_step_y),
    .shadow_default      (shadow_default),
    .mat_we              (mat_we),
    .mat_index           (mat_index),
    .mat_coef            (mat_coef),
    .mat_wdata           (mat_wdata),
    .mat_rd_index        (mat_rd_index),
    .mat_rd_coef         (mat_rd_coef),
    .mat_rdata           (mat_rdata),
    .zt_req              (zt_req),
    .zt_write            (zt_write),
    .zt_index            (zt_index),
    .zt_wdata            (zt_wdata),
    .zt_ack              (zt_ack),
    .zt_blocked          (zt_blocked),
    .zt_rdata            (zt_rdata),
    .frame_done_toggle   (frame_done_toggle),
    .frame_error_toggle  (frame_error_toggle),
    .commit_taken_toggle (commit_taken_toggle)
  );

  ccm_ahb u_ahb (
    .hclk                (hclk),
    .hresetn             (hresetn),
    .scan_en             (scan_en),
    .rst_n               (rst_n),
    .core_rst_n          (core_rst_n),
    .hsel                (hsel),
    .haddr               (haddr),
    .htrans              (htrans),
    .hwrite              (hwrite),
    .hsize               (hsize),
    .hwdata              (hwdata),
    .hready              (hready),
    .hreadyout           (hreadyout),
    .hresp               (hresp),
    .hrdata              (hrdata),
    .irq                 (irq),
    .bridge_req          (bridge_req),
    .bridge_tag          (bridge_tag),
    .bridge_null         (bridge_null),
    .bridge_addr         (bridge_addr),
    .bridge_write        (bridge_write),
    .bridge_wdata        (bridge_wdata),
    .bridge_ack          (bridge_ack),
    .bridge_rdata        (bridge_rdata),
    .bridge_error        (bridge_error),
    .bridge_reply_tag    (bridge_reply_tag),
    .frame_done_toggle   (frame_done_toggle),
    .frame_error_toggle  (frame_error_toggle),
    .commit_taken_toggle (commit_taken_toggle)
  );

  ccm_bist u_bist (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .bist_en          (bist_en),
    .bist_sel         (bist_sel),
    .bist_addr        (bist_addr),
    .bist_men         (bist_men),
    .bist_wen         (bist_wen),
    .bist_ren         (bist_ren),
    .bist_din         (bist_din),
    .bist_bm          (bist_bm),
    .bist_dout        (bist_dout),
    .func_enable      (func_enable),
    .bist_mode        (bist_mode),
    .bist_active      (bist_active),
    .bist_sampled     (bist_sampled),
    .bist_men_cg0     (bist_men_cg0),
    .bist_men_cg1     (bist_men_cg1),
    .bist_men_bsr     (bist_men_bsr),
    .bist_men_gg      (bist_men_gg),
    .bist_men_wc      (bist_men_wc),
    .bist_men_sa      (bist_men_sa),
    .bist_men_sb      (bist_men_sb),
    .bist_men_zt      (bist_men_zt),
    .port_wen         (port_wen),
    .port_ren         (port_ren),
    .port_addr        (port_addr),
    .port_din         (port_din),
    .port_bm          (port_bm),
    .bist_rd_sel      (bist_rd_sel),
    .west_rdata       (west_rdata),
    .east_rdata       (east_rdata),
    .north_rdata      (north_rdata)
  );

  // bist read-back buses of the west tower, the east tower and the north row. In the west
  // tower u_gg and u_wc face channel W and u_bsr faces north, so each side has its own
  // register and the two join on the way to the BIST port.
  ccm_bist_bus #(
    .WORDS (2),
    .CODES ({3'd4, 3'd3})
  ) u_bist_west (
    .clk   (clk),
    .rst_n (core_rst_n),
    .sel   (bist_rd_sel),
    .words ({wc_bist_rdata, gg_bist_rdata}),
    .rdata (channel_w_rdata)
  );

  ccm_bist_bus #(
    .WORDS (1),
    .CODES (3'd2)
  ) u_bist_bsr (
    .clk   (clk),
    .rst_n (core_rst_n),
    .sel   (bist_rd_sel),
    .words (bsr_rdata),
    .rdata (bsr_bus_rdata)
  );

  assign west_rdata = channel_w_rdata | bsr_bus_rdata;

  ccm_bist_bus #(
    .WORDS (2),
    .CODES ({3'd6, 3'd5})
  ) u_bist_east (
    .clk   (clk),
    .rst_n (core_rst_n),
    .sel   (bist_rd_sel),
    .words ({sb_bist_rdata, sa_bist_rdata}),
    .rdata (east_rdata)
  );

  ccm_bist_bus #(
    .WORDS (3),
    .CODES ({3'd7, 3'd1, 3'd0})
  ) u_bist_north (
    .clk   (clk),
    .rst_n (core_rst_n),
    .sel   (bist_rd_sel),
    .words ({{48'd0, zt_bist_rdata}, cg1_rdata, cg0_rdata}),
    .rdata (north_rdata)
  );

endmodule
