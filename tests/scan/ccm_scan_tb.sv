`timescale 1ns / 1ps

module ccm_scan_tb;

  localparam int CHAINS = 9;
  localparam int PATTERN_BITS = 128;
  localparam int MAX_LENGTH = 4096;
  localparam int MAX_SHIFTS = 3 * (MAX_LENGTH + PATTERN_BITS);
  localparam real HALF_PERIOD = 20.0;

  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        hresetn = 1'b0;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [8:0]  scan_in = '0;
  logic [8:0]  scan_out;

  logic        pix_out_valid;
  logic        pix_out_sof;
  logic        pix_out_eol;
  logic [29:0] pix_out_rgb;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic        irq;
  logic [63:0] bist_dout;

  ccm dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pix_in_valid  (1'b0),
    .pix_in_sof    (1'b0),
    .pix_in_eol    (1'b0),
    .pix_in_rgb    (30'd0),
    .pix_out_valid (pix_out_valid),
    .pix_out_sof   (pix_out_sof),
    .pix_out_eol   (pix_out_eol),
    .pix_out_rgb   (pix_out_rgb),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .hsel          (1'b0),
    .haddr         (12'd0),
    .htrans        (2'd0),
    .hwrite        (1'b0),
    .hsize         (3'd0),
    .hwdata        (32'd0),
    .hready        (1'b1),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .hrdata        (hrdata),
    .irq           (irq),
    .bist_en       (1'b0),
    .bist_sel      (3'd0),
    .bist_addr     (9'd0),
    .bist_men      (1'b0),
    .bist_wen      (1'b0),
    .bist_ren      (1'b0),
    .bist_din      (64'd0),
    .bist_bm       (64'd0),
    .bist_dout     (bist_dout),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // chain table
  int          length [CHAINS];
  bit          invert [CHAINS];
  int          domain [CHAINS];
  string       clock_of [CHAINS];
  int          longest;

  // shift record of each chain, counted on its own clock
  bit          history [CHAINS][MAX_SHIFTS];
  int          shifts [CHAINS];
  int          compared [CHAINS];
  int          mismatches [CHAINS];
  int          first_miss [CHAINS];
  bit          expected_miss [CHAINS];
  bit          actual_miss [CHAINS];
  logic [31:0] lfsr [CHAINS];
  int          errors;

  function automatic bit next_bit(int chain);
    lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
    return lfsr[chain][0];
  endfunction

  task automatic read_chains();
    string       file_name;
    string       line;
    string       expected_clock;
    int          handle;
    int          chain;
    int          count;
    int          seen;
    logic [63:0] clock_name;
    bit          found [CHAINS];

    if (!$value$plusargs("chains=%s", file_name)) begin
      $display("FAIL no +chains= file given");
      $fatal(1, "SCAN FAIL");
    end
    handle = $fopen(file_name, "r");
    if (handle == 0) begin
      $display("FAIL chain table %s missing", file_name);
      $fatal(1, "SCAN FAIL");
    end
    seen = 0;
    longest = 0;
    while ($fgets(line, handle) != 0) begin
      int     parsed_length;
      int     parsed_invert;
      parsed_length = 0;
      parsed_invert = 0;
      clock_name = '0;
      count = $sscanf(line, "chain %d clock %s length %d invert %d", chain, clock_name, parsed_length,
                      parsed_invert);
      if (count != 4 || chain < 0 || chain >= CHAINS || found[chain] || parsed_length < 1
          || parsed_length > MAX_LENGTH || parsed_invert > 1) begin
        $display("FAIL chain table line unparsed: %s", line);
        $fatal(1, "SCAN FAIL");
      end
      expected_clock = (chain == CHAINS - 1) ? "hclk" : "clk";
      if (string'(clock_name) != expected_clock) begin
        $display("FAIL chain %0d is on %s, not %s", chain, string'(clock_name), expected_clock);
        $fatal(1, "SCAN FAIL");
      end
      found[chain] = 1'b1;
      length[chain] = parsed_length;
      invert[chain] = parsed_invert[0];
      domain[chain] = (chain == CHAINS - 1) ? 1 : 0;
      clock_of[chain] = expected_clock;
      if (parsed_length > longest) longest = parsed_length;
      seen++;
    end
    $fclose(handle);
    if (seen != CHAINS) begin
      $display("FAIL chain table holds %0d chains, not %0d", seen, CHAINS);
      $fatal(1, "SCAN FAIL");
    end
  endtask

  // One shift cycle. Inputs change while the clocks are low. Just before the rising edge,
  // scan_out must show the bit that entered its chain as many shifts earlier as the chain is long.
  task automatic shift(bit run_clk, bit run_hclk);
    bit bits [CHAINS];
    bit runs [2];
    runs[0] = run_clk;
    runs[1] = run_hclk;

    #5;
    for (int chain = 0; chain < CHAINS; chain++) begin
      bits[chain] = next_bit(chain);
      scan_in[chain] = bits[chain];
    end

    #10;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (shifts[chain] >= length[chain]) begin
        bit expected;
        expected = history[chain][shifts[chain] - length[chain]] ^ invert[chain];
        compared[chain]++;
        if (scan_out[chain] !== expected) begin
          if (mismatches[chain] == 0) begin
            first_miss[chain] = shifts[chain];
            expected_miss[chain] = expected;
            actual_miss[chain] = scan_out[chain];
          end
          mismatches[chain]++;
        end
      end
    end

    #5;
    clk = run_clk;
    hclk = run_hclk;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (runs[domain[chain]]) begin
        history[chain][shifts[chain]] = bits[chain];
        shifts[chain]++;
      end
    end

    #HALF_PERIOD;
    clk = 1'b0;
    hclk = 1'b0;
  endtask

  initial begin
    read_chains();
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
    end

    // resets pulsed, then released for the whole shift
    repeat (4) shift(1'b0, 1'b0);
    rst_n = 1'b1;
    hresetn = 1'b1;
    repeat (4) shift(1'b0, 1'b0);
    for (int chain = 0; chain < CHAINS; chain++) shifts[chain] = 0;

    // Both clocks run, as in shift mode. Then each clock runs alone, so that a flop on the
    // other clock stalls its chain and a resting chain must hold its output.
    repeat (longest + PATTERN_BITS) shift(1'b1, 1'b1);
    repeat (longest + PATTERN_BITS) shift(1'b1, 1'b0);
    repeat (longest + PATTERN_BITS) shift(1'b0, 1'b1);

    errors = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0 && compared[chain] >= 3 * PATTERN_BITS) begin
        $display("PASS chain %0d: %s, %0d flops, %0d bits compared", chain, clock_of[chain],
                 length[chain], compared[chain]);
      end else begin
        errors++;
        if (mismatches[chain] == 0) begin
          $display("FAIL chain %0d: only %0d bits compared", chain, compared[chain]);
        end else begin
          $display("FAIL chain %0d: %0d flops, %0d of %0d bits wrong, first at shift %0d (expected %0d, got %0d)",
                   chain, length[chain], mismatches[chain], compared[chain], first_miss[chain],
                   expected_miss[chain], actual_miss[chain]);
        end
      end
    end
    if (errors != 0) begin
      $display("SCAN FAIL: %0d of %0d chains failed", errors, CHAINS);
      $fatal(1, "SCAN FAIL");
    end
    $display("SCAN PASS");
    $finish;
  end

  initial begin
    #(real'(MAX_SHIFTS + 100) * 2.0 * HALF_PERIOD);
    $display("FAIL time-out");
    $fatal(1, "SCAN FAIL");
  end

endmodule
