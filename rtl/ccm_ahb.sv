module ccm_ahb (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        scan_en,
  input  logic        rst_n,
  input  logic        core_rst_n,

  input  logic        hsel,
  input  logic [11:0] haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  output logic        irq,

  output logic        bridge_req,
  output logic        bridge_tag,
  output logic        bridge_null,
  output logic [11:0] bridge_addr,
  output logic        bridge_write,
  output logic [31:0] bridge_wdata,
  input  logic        bridge_ack,
  input  logic [31:0] bridge_rdata,
  input  logic        bridge_error,
  input  logic        bridge_reply_tag,

  input  logic        frame_done_toggle,
  input  logic        frame_error_toggle,
  input  logic        commit_taken_toggle
);

  logic        core_capture;
  logic        core_view;
  logic        core_running;
  logic        ack_seen;
  logic        reply_tag_seen;
  logic        bridge_reply;
  logic [2:0]  event_sync;
  logic [2:0]  event_level;
  logic [2:0]  event_last;
  logic [2:0]  event_set;
  logic [3:0]  settle;
  logic        settling;
  logic [2:0]  status;
  logic [2:0]  status_clear;
  logic [2:0]  irq_enable;
  logic        address_phase;
  logic        transfer_clk;
  logic [11:0] transfer_addr;
  logic        transfer_write;
  logic        transfer_legal;
  logic        transfer_busy;
  logic        transfer_launched;
  logic        local_status;
  logic        local_irq_enable;
  logic        local_register;
  logic        bridge_draining;
  logic        bridge_idle;
  logic        null_due;
  logic        null_launch;
  logic        bridge_launch;
  logic        held_clk;
  logic        bridge_free;
  logic        local_free;
  logic        bridge_answer;
  logic        respond_error;
  logic        respond_local;
  logic        respond_okay;
  logic        respond_done;
  logic        local_write;
  logic [31:0] respond_rdata;

  // core reset view
  always_ff @(posedge hclk or negedge rst_n) begin
    if (!rst_n)
      core_capture <= 1'b1;
    else if (core_view && core_running)
      core_capture <= 1'b0;
  end

  ccm_sync u_view_sync (
    .clk      (hclk),
    .rst_n    (hresetn),
    .async_in (core_capture),
    .sync_out (core_view)
  );

  ccm_sync u_running_sync (
    .clk      (hclk),
    .rst_n    (hresetn),
    .async_in (core_rst_n),
    .sync_out (core_running)
  );

  // acknowledge starts high so that the drain after hresetn waits for the core
  ccm_sync #(
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk      (hclk),
    .rst_n    (hresetn),
    .async_in (bridge_ack),
    .sync_out (ack_seen)
  );

  ccm_sync u_reply_tag_sync (
    .clk      (hclk),
    .rst_n    (hresetn),
    .async_in (bridge_reply_tag),
    .sync_out (reply_tag_seen)
  );

  // event receivers
  ccm_sync #(
    .WIDTH (3)
  ) u_event_sync (
    .clk      (hclk),
    .rst_n    (hresetn),
    .async_in ({commit_taken_toggle, frame_error_toggle, frame_done_toggle}),
    .sync_out (event_sync)
  );

  // event_level adds a stage so that a toggle cleared by a core reset arrives no
  // earlier than the view, whose synchronizer may resolve a cycle later. settle holds
  // the receivers for four cycles after either reset, the depth of the whole chain
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      event_level <= '0;
      event_last  <= '0;
      settle      <= '1;
    end else begin
      event_level <= event_sync;
      event_last  <= event_level;
      settle      <= core_view ? 4'b1111 : {settle[2:0], 1'b0};
    end
  end

  assign settling  = core_view | settle[3];
  assign event_set = settling ? 3'b000 : (event_level ^ event_last);

  // address phase
  assign address_phase = hsel & htrans[1] & hready;

  ccm_clock_gate u_transfer_gate (
    .clk         (hclk),
    .enable      (address_phase),
    .test_enable (scan_en),
    .gated_clk   (transfer_clk)
  );

  always_ff @(posedge transfer_clk or negedge hresetn) begin
    if (!hresetn) begin
      transfer_addr  <= '0;
      transfer_write <= 1'b0;
      transfer_legal <= 1'b0;
    end else begin
      transfer_addr  <= haddr;
      transfer_write <= hwrite;
      transfer_legal <= (hsize == 3'd2) && (haddr[1:0] == 2'b00);
    end
  end

  assign local_status     = transfer_addr[11:2] == 10'd1;
  assign local_irq_enable = transfer_addr[11:2] == 10'd2;
  assign local_register   = local_status | local_irq_enable;

  // bridge, hclk side
  assign bridge_idle   = ~bridge_req & ~bridge_draining;
  assign bridge_free   = bridge_idle & ~null_due & ~core_view;
  assign null_launch   = bridge_idle & null_due & ~core_view;
  assign local_free    = ~null_due & ~(bridge_req & bridge_null) & ~core_view;
  assign bridge_launch = transfer_busy & ~hresp & ~transfer_launched & transfer_legal & ~local_register & bridge_free;
  // a reply counts only with the tag of the current request, so that an acknowledge
  // left over from an access cut off by either reset is never taken for a new one
  assign bridge_reply  = bridge_req & ack_seen & (reply_tag_seen == bridge_tag);
  assign bridge_answer = transfer_launched & bridge_reply;

  // an empty handshake follows hresetn and every core reset
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      bridge_req      <= 1'b0;
      bridge_draining <= 1'b1;
      null_due        <= 1'b1;
    end else begin
      if (bridge_req) begin
        if (bridge_reply) begin
          bridge_req      <= 1'b0;
          bridge_draining <= 1'b1;
        end
      end else if (bridge_draining) begin
        if (!ack_seen)
          bridge_draining <= 1'b0;
      end else if (null_launch || bridge_launch) begin
        bridge_req <= 1'b1;
      end

      if (core_view)
        null_due <= 1'b1;
      else if (null_launch)
        null_due <= 1'b0;
    end
  end

  ccm_clock_gate u_held_gate (
    .clk         (hclk),
    .enable      (null_launch | bridge_launch),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk or negedge hresetn) begin
    if (!hresetn)
      bridge_tag <= 1'b0;
    else
      bridge_tag <= ~bridge_tag;
  end

  always_ff @(posedge held_clk) begin
    bridge_null  <= null_launch;
    bridge_addr  <= transfer_addr;
    bridge_write <= transfer_write;
    bridge_wdata <= hwdata;
  end

  // response
  assign respond_error = ~transfer_legal | core_view | (bridge_answer & bridge_error);
  assign respond_local = ~transfer_launched & transfer_legal & local_register & local_free;
  assign respond_okay  = respond_local | (bridge_answer & ~bridge_error);

  always_comb begin
    respond_rdata = '0;
    if (!transfer_write) begin
      if (transfer_launched)
        respond_rdata = bridge_rdata;
      else if (local_status)
        respond_rdata[2:0] = status;
      else
        respond_rdata[2:0] = irq_enable;
    end
  end

  assign respond_done = transfer_busy & ~hresp & ~respond_error & respond_okay;

  // read data only in the last cycle of a read that ends with OKAY
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn)
      hrdata <= '0;
    else
      hrdata <= respond_done ? respond_rdata : 32'd0;
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      hreadyout         <= 1'b1;
      hresp             <= 1'b0;
      transfer_busy     <= 1'b0;
      transfer_launched <= 1'b0;
    end else if (!transfer_busy) begin
      hresp <= 1'b0;
      if (address_phase) begin
        hreadyout     <= 1'b0;
        transfer_busy <= 1'b1;
      end else begin
        hreadyout <= 1'b1;
      end
    end else if (hresp) begin
      hreadyout     <= 1'b1;
      transfer_busy <= 1'b0;
    end else if (respond_error) begin
      hresp             <= 1'b1;
      transfer_launched <= 1'b0;
    end else if (respond_okay) begin
      hreadyout         <= 1'b1;
      transfer_busy     <= 1'b0;
      transfer_launched <= 1'b0;
    end else if (bridge_launch) begin
      transfer_launched <= 1'b1;
    end
  end

  // status and interrupt
  assign local_write  = transfer_busy & ~hresp & respond_local & transfer_write;
  assign status_clear = (local_write && local_status) ? hwdata[2:0] : 3'b000;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      status     <= '0;
      irq_enable <= '0;
      irq        <= 1'b0;
    end else begin
      status <= (status & ~status_clear) | event_set;
      if (local_write && local_irq_enable)
        irq_enable <= hwdata[2:0];
      irq <= |(status & irq_enable);
    end
  end

endmodule
