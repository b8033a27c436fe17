module ccm_reset_x_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real CLK_PERIOD = 8.695;
  localparam real HCLK_PERIOD = 15.15;
  localparam real HCLK_PHASE = 3.71;
  localparam int CORE_RESET_CYCLES = 12;
  localparam int AHB_RESET_CYCLES = 6;
  localparam int IDLE_CYCLES = 400;
  localparam int PIXELS = 8;
  localparam int AHB_WAIT_LIMIT = 200;
  localparam logic [11:0] CORE_STATUS_ADDR = 12'h01C;
  // NUM_MATRICES = 4 in bits 11:8, every state bit clear after reset
  localparam logic [31:0] CORE_STATUS_RESET = 32'h0000_0400;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        pix_in_valid = 1'b0;
  logic        pix_in_sof = 1'b0;
  logic        pix_in_eol = 1'b0;
  logic [29:0] pix_in_rgb = '0;
  wire         pix_out_valid;
  wire         pix_out_sof;
  wire         pix_out_eol;
  wire  [29:0] pix_out_rgb;
  logic        hclk = 1'b0;
  logic        hresetn = 1'b1;
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = '0;
  wire         hready;
  wire         hreadyout;
  wire         hresp;
  wire  [31:0] hrdata;
  wire         irq;
  logic        bist_en = 1'b0;
  logic [2:0]  bist_sel = '0;
  logic [8:0]  bist_addr = '0;
  logic        bist_men = 1'b0;
  logic        bist_wen = 1'b0;
  logic        bist_ren = 1'b0;
  logic [63:0] bist_din = '0;
  logic [63:0] bist_bm = '0;
  wire  [63:0] bist_dout;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [8:0]  scan_in = '0;
  wire  [8:0]  scan_out;

  ccm dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pix_in_valid  (pix_in_valid),
    .pix_in_sof    (pix_in_sof),
    .pix_in_eol    (pix_in_eol),
    .pix_in_rgb    (pix_in_rgb),
    .pix_out_valid (pix_out_valid),
    .pix_out_sof   (pix_out_sof),
    .pix_out_eol   (pix_out_eol),
    .pix_out_rgb   (pix_out_rgb),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hwdata        (hwdata),
    .hready        (hready),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .hrdata        (hrdata),
    .irq           (irq),
    .bist_en       (bist_en),
    .bist_sel      (bist_sel),
    .bist_addr     (bist_addr),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_din      (bist_din),
    .bist_bm       (bist_bm),
    .bist_dout     (bist_dout),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // the only slave on the bus
  assign hready = hreadyout;

  // clocks
  initial begin
    #(CLK_PERIOD / 2.0);
    forever begin
      clk = 1'b1;
      #(CLK_PERIOD / 2.0);
      clk = 1'b0;
      #(CLK_PERIOD / 2.0);
    end
  end

  initial begin
    #(HCLK_PHASE);
    forever begin
      hclk = 1'b1;
      #(HCLK_PERIOD / 2.0);
      hclk = 1'b0;
      #(HCLK_PERIOD / 2.0);
    end
  end

  // failures, each kind printed at its first sample and counted after that
  int error_count = 0;
  string failure_kinds [$];
  int failure_counts [$];

  function automatic void fail(string kind, string detail = "");
    int found;
    error_count++;
    found = -1;
    foreach (failure_kinds[index])
      if (failure_kinds[index] == kind)
        found = index;
    if (found < 0) begin
      failure_kinds.push_back(kind);
      failure_counts.push_back(1);
      $display("RESET-X ERROR at %0.3f ns: %s%s", $realtime, kind, detail);
    end else begin
      failure_counts[found]++;
    end
  endfunction

  function automatic void expect_known(string name, logic [63:0] value, int width, string window);
    logic [63:0] mask;
    mask = (width == 64) ? '1 : ((64'd1 << width) - 64'd1);
    if ($isunknown(value & mask))
      fail($sformatf("%s is unknown %s", name, window), $sformatf(", value %0h", value & mask));
  endfunction

  function automatic void expect_value(string name, logic [63:0] value, logic [63:0] expected,
                                       string window);
    if (value !== expected)
      fail($sformatf("%s is not %0h %s", name, expected, window), $sformatf(", value %0h", value));
  endfunction

  // check windows, opened at reset assertion. No cycle after a release is exempt, because every
  // output register is reset asynchronously and holds its value through the synchronizer stages
  logic core_checked = 1'b0;
  logic ahb_checked = 1'b0;
  logic core_in_reset = 1'b0;
  logic ahb_in_reset = 1'b0;
  int core_samples = 0;
  int ahb_samples = 0;
  int core_reset_samples = 0;
  int ahb_reset_samples = 0;

  function automatic string core_window();
    return core_in_reset ? "while rst_n is asserted" : "after rst_n release";
  endfunction

  function automatic string ahb_window();
    return ahb_in_reset ? "while hresetn is asserted" : "after hresetn release";
  endfunction

  // expected pixels, passed through unchanged while every matrix is the identity
  logic [31:0] sent_rgb [PIXELS];
  logic        sent_sof [PIXELS];
  logic        sent_eol [PIXELS];
  int pixels_out = 0;
  int pixel_mismatches = 0;

  function automatic void check_core_outputs();
    string window;
    window = core_window();
    expect_known("pix_out_valid", 64'(pix_out_valid), 1, window);
    expect_known("pix_out_sof", 64'(pix_out_sof), 1, window);
    expect_known("pix_out_eol", 64'(pix_out_eol), 1, window);
    expect_value("scan_out", 64'(scan_out), 64'd0, window);
    expect_value("bist_dout", bist_dout, 64'd0, window);
    if (core_in_reset) begin
      expect_value("pix_out_valid", 64'(pix_out_valid), 64'd0, window);
      expect_value("pix_out_sof", 64'(pix_out_sof), 64'd0, window);
      expect_value("pix_out_eol", 64'(pix_out_eol), 64'd0, window);
      expect_value("pix_out_rgb", 64'(pix_out_rgb), 64'd0, window);
    end else if (pix_out_valid !== 1'b1) begin
      expect_value("pix_out_sof", 64'(pix_out_sof), 64'd0, "when not valid");
      expect_value("pix_out_eol", 64'(pix_out_eol), 64'd0, "when not valid");
      expect_value("pix_out_rgb", 64'(pix_out_rgb), 64'd0, "when not valid");
    end else begin
      expect_known("pix_out_rgb", 64'(pix_out_rgb), 30, "with pix_out_valid high");
      if (pixels_out >= PIXELS) begin
        fail("pix_out_valid high with no pixel outstanding");
      end else if (pix_out_rgb !== sent_rgb[pixels_out][29:0] || pix_out_sof !== sent_sof[pixels_out]
                   || pix_out_eol !== sent_eol[pixels_out]) begin
        pixel_mismatches++;
        fail("pixel differs from its input",
             $sformatf(", pixel %0d out as %h sof %b eol %b, sent %h sof %b eol %b", pixels_out,
                       pix_out_rgb, pix_out_sof, pix_out_eol, sent_rgb[pixels_out][29:0],
                       sent_sof[pixels_out], sent_eol[pixels_out]));
      end
      pixels_out++;
    end
  endfunction

  // the read in flight, and whether hrdata may carry data in this cycle
  logic read_data_phase = 1'b0;

  function automatic void check_ahb_outputs();
    string window;
    window = ahb_window();
    expect_known("hreadyout", 64'(hreadyout), 1, window);
    expect_known("hresp", 64'(hresp), 1, window);
    expect_known("irq", 64'(irq), 1, window);
    expect_known("hrdata", 64'(hrdata), 32, window);
    expect_value("scan_out", 64'(scan_out), 64'd0, window);
    // IRQ_ENABLE stays at its reset value 0 in this run
    expect_value("irq", 64'(irq), 64'd0, window);
    if (ahb_in_reset) begin
      expect_value("hreadyout", 64'(hreadyout), 64'd1, window);
      expect_value("hresp", 64'(hresp), 64'd0, window);
      expect_value("hrdata", 64'(hrdata), 64'd0, window);
    end else if (!(read_data_phase && hreadyout === 1'b1 && hresp === 1'b0)) begin
      expect_value("hrdata", 64'(hrdata), 64'd0, "outside the last cycle of a read");
    end
  endfunction

  // every output is sampled in the middle of its own clock's cycle
  always @(negedge clk) begin
    if (core_checked) begin
      core_samples++;
      if (core_in_reset)
        core_reset_samples++;
      check_core_outputs();
    end
  end

  always @(negedge hclk) begin
    if (ahb_checked) begin
      ahb_samples++;
      if (ahb_in_reset)
        ahb_reset_samples++;
      check_ahb_outputs();
    end
  end

  // reset assertion, checked again just after the asynchronous edge
  task automatic assert_resets();
    #1.0;
    rst_n = 1'b0;
    hresetn = 1'b0;
    core_in_reset = 1'b1;
    ahb_in_reset = 1'b1;
    #0.1;
    core_checked = 1'b1;
    ahb_checked = 1'b1;
    check_core_outputs();
    check_ahb_outputs();
  endtask

  // hresetn is released just after an hclk edge, rst_n away from any clk edge
  task automatic release_ahb_reset();
    repeat (AHB_RESET_CYCLES) @(posedge hclk);
    #1.0;
    hresetn = 1'b1;
    ahb_in_reset = 1'b0;
  endtask

  task automatic release_core_reset();
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    #(CLK_PERIOD * 0.3);
    rst_n = 1'b1;
    core_in_reset = 1'b0;
  endtask

  // pixel stream, one pixel a cycle, driven between clk edges
  task automatic send_pixels();
    for (int index = 0; index < PIXELS; index++) begin
      sent_rgb[index] = $urandom();
      sent_sof[index] = (index == 0);
      sent_eol[index] = (index == PIXELS - 1);
    end
    for (int index = 0; index < PIXELS; index++) begin
      @(posedge clk);
      #(CLK_PERIOD * 0.25);
      pix_in_valid = 1'b1;
      pix_in_sof = sent_sof[index];
      pix_in_eol = sent_eol[index];
      pix_in_rgb = sent_rgb[index][29:0];
    end
    @(posedge clk);
    #(CLK_PERIOD * 0.25);
    pix_in_valid = 1'b0;
    pix_in_sof = 1'b0;
    pix_in_eol = 1'b0;
    pix_in_rgb = '0;
  endtask

  // single AHB-Lite read, the result taken in the cycle that hreadyout is high
  logic [31:0] read_data = '0;
  logic        read_error = 1'b0;
  logic        read_done = 1'b0;

  task automatic read_register(input logic [11:0] address);
    int waited;
    @(posedge hclk);
    #(HCLK_PERIOD * 0.2);
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = 1'b0;
    hsize = 3'd2;
    @(posedge hclk);
    #(HCLK_PERIOD * 0.2);
    read_data_phase = 1'b1;
    hsel = 1'b0;
    htrans = 2'b00;
    haddr = '0;
    waited = 0;
    while (!read_done && waited < AHB_WAIT_LIMIT) begin
      @(negedge hclk);
      if (hreadyout === 1'b1) begin
        read_done = 1'b1;
        read_error = hresp;
        read_data = hrdata;
      end
      waited++;
    end
    @(posedge hclk);
    #(HCLK_PERIOD * 0.2);
    read_data_phase = 1'b0;
    if (!read_done)
      fail($sformatf("read of %h not done after %0d hclk cycles", address, AHB_WAIT_LIMIT));
  endtask

  initial begin
    #20us;
    fail("time-out of the run");
    $display("RESET-X FAIL (%0d errors)", error_count);
    $finish;
  end

  initial begin
    assert_resets();
    fork
      release_ahb_reset();
      release_core_reset();
    join

    fork
      begin
        repeat (100) @(posedge clk);
        send_pixels();
      end
      begin
        repeat (60) @(posedge hclk);
        read_register(CORE_STATUS_ADDR);
      end
    join
    repeat (IDLE_CYCLES) @(posedge clk);
    @(negedge clk);

    if (read_done && read_error !== 1'b0)
      fail("read of CORE_STATUS ended with ERROR");
    else if (read_done && read_data !== CORE_STATUS_RESET)
      fail($sformatf("CORE_STATUS read %h, expected %h", read_data, CORE_STATUS_RESET));
    if (pixels_out != PIXELS)
      fail($sformatf("%0d of %0d pixels came out", pixels_out, PIXELS));

    $display("samples on clk %0d (%0d in reset), on hclk %0d (%0d in reset)", core_samples,
             core_reset_samples, ahb_samples, ahb_reset_samples);
    $display("pixels out %0d of %0d, %0d differ from the input", pixels_out, PIXELS,
             pixel_mismatches);
    if (!read_done)
      $display("CORE_STATUS read not done");
    else if (read_error)
      $display("CORE_STATUS read ended with ERROR");
    else
      $display("CORE_STATUS read %h with OKAY", read_data);
    foreach (failure_kinds[index])
      $display("RESET-X ERROR count %0d: %s", failure_counts[index], failure_kinds[index]);
    if (error_count == 0)
      $display("RESET-X PASS");
    else
      $display("RESET-X FAIL (%0d errors)", error_count);
    $finish;
  end

endmodule
