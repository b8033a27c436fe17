`ifndef CCM_TB_CASE_WORDS
`define CCM_TB_CASE_WORDS 1048576
`endif

module ccm_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import ccm_tb_pkg::*;

  localparam int CASE_WORDS = `CCM_TB_CASE_WORDS;
  localparam int PROGRAM_WORDS = 8192;
  localparam logic [35:0] SENTINEL = 36'hF_FFFF_FFFF;
  localparam logic [35:0] UNLOADED = 36'hA_AAAA_AAAA;
  localparam int AHB_WAIT_LIMIT = 400;

  // ports of the block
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
  logic [1:0]  htrans = '0;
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

  ccm dut (.*);

  // the only slave on the bus, unless a test stalls it from outside
  logic hready_force_low = 1'b0;
  assign hready = hready_force_low ? 1'b0 : hreadyout;

  // clocks
  real clk_period = 8.695;
  real hclk_period = 15.15;
  real hclk_phase = 3.71;
  realtime clk_rise_time = 0.0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    #(clk_period / 2.0);
    forever begin
      clk = 1'b1;
      #(clk_period / 2.0);
      clk = 1'b0;
      #(clk_period / 2.0);
    end
  end

  initial begin
    #(hclk_phase);
    forever begin
      hclk = 1'b1;
      #(hclk_period / 2.0);
      hclk = 1'b0;
      #(hclk_period / 2.0);
    end
  end

  longint clk_cycle = 0;

  always @(posedge clk) begin
    clk_rise_time = $realtime;
    clk_cycle <= clk_cycle + 1;
  end

  // failures
  int error_count = 0;
  int max_errors = 30;
  logic ahb_trace = 1'b0;

  function automatic void fail(string message);
    error_count++;
    $display("BENCH ERROR at %0.3f ns: %s", $realtime, message);
    if (error_count >= max_errors) begin
      $display("BENCH FAIL (%0d errors, stopped)", error_count);
      $finish;
    end
  endfunction

  // the run ends with this time step, so the caller must not go on
  task automatic abort_run(string message);
    fail(message);
    $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
    #1.0;
  endtask

  string test_name = "workload";
  logic check_core = 1'b0;
  logic check_ahb = 1'b0;
  logic quiet_inputs = 1'b0;

  // a core reset edge must not meet a clk edge, or the sampled level would be a race
  task automatic avoid_clk_edges();
    realtime phase;
    phase = $realtime - clk_rise_time;
    while (phase < 0.4 || phase > clk_period - 0.4
           || (phase > clk_period / 2.0 - 0.4 && phase < clk_period / 2.0 + 0.4)) begin
      #0.5;
      phase = $realtime - clk_rise_time;
    end
  endtask

  task automatic clk_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic hclk_cycles(int count);
    repeat (count) @(posedge hclk);
  endtask

  // waits poll on clock edges: a wait on an expression costs every process its evaluation
  task automatic clk_sync();
    @(posedge clk);
    #(clk_period * 0.3);
  endtask

  task automatic hclk_sync();
    @(posedge hclk);
    #(hclk_period * 0.3);
  endtask

  task automatic wait_clk_cycle(longint cycle);
    while (case_cycle < cycle)
      clk_sync();
  endtask

  // core reset as the block sees it: released through two clk stages
  logic [1:0] reference_sync = 2'b00;

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      reference_sync <= 2'b00;
    else
      reference_sync <= {reference_sync[0], 1'b1};

  wire core_active = test_mode ? rst_n : reference_sync[1];

  // settings as written over AHB and as taken by the pixel path
  int matrices = 8;
  matrix_table_t shadow_matrix;
  matrix_table_t active_matrix;
  int shadow_default = 0;
  int active_default = 0;
  int shadow_width = 1920;
  int shadow_height = 1080;
  logic commit_in_flight = 1'b0;
  logic commit_written = 1'b0;

  function automatic void identity_table(output matrix_table_t table_out);
    for (int m = 0; m < MAX_MATRICES; m++)
      for (int k = 0; k < 9; k++)
        table_out[m][k] = (k % 4 == 0) ? 12'sd256 : 12'sd0;
  endfunction

  // frame tracking for the bench's own streams
  logic track_in_frame;
  int track_x;
  int track_y;
  logic track_last_eol;
  int track_width;
  int track_height;
  logic track_error;
  logic track_short;
  logic track_bist;
  logic track_valid;
  logic track_zone_committed;
  logic track_zone_used;
  int track_frames = 0;

  function automatic void reset_core_model();
    identity_table(shadow_matrix);
    identity_table(active_matrix);
    shadow_default = 0;
    active_default = 0;
    shadow_width = 1920;
    shadow_height = 1080;
    commit_written = 1'b0;
    track_in_frame = 1'b0;
    track_x = 0;
    track_y = 0;
    track_last_eol = 1'b0;
    track_width = 1920;
    track_height = 1080;
    track_error = 1'b0;
    track_short = 1'b0;
    track_bist = 1'b0;
    track_valid = 1'b0;
    track_zone_committed = 1'b0;
    track_zone_used = 1'b0;
  endfunction

  initial
    reset_core_model();

  always @(negedge rst_n)
    reset_core_model();

  function automatic logic size_in_range(int width, int height);
    return width >= 64 && width <= 1920 && height >= 104 && height <= 1080;
  endfunction

  // a start of frame closes the previous frame and takes a written commit
  function automatic void track_frame_start();
    logic previous_complete;
    int previous_width;
    int previous_height;
    logic previous_zone;

    previous_complete = track_in_frame && !track_error && track_last_eol
                        && track_y == track_height - 1;
    previous_width = track_width;
    previous_height = track_height;
    previous_zone = track_zone_used;
    if (commit_written) begin
      active_matrix = shadow_matrix;
      active_default = shadow_default;
      track_width = shadow_width;
      track_height = shadow_height;
      track_zone_committed = 1'b1;
      commit_written = 1'b0;
    end
    track_valid = previous_complete && previous_zone && !track_bist
                  && track_width == previous_width && track_height == previous_height;
    track_zone_used = track_zone_committed;
    track_in_frame = 1'b1;
    track_x = 0;
    track_y = 0;
    track_error = !size_in_range(track_width, track_height);
    track_short = 1'b0;
    track_bist = 1'b0;
    track_frames++;
    if (ahb_trace)
      $display("TRACK %0.3f ns: frame %0d valid %b default %h size %0dx%0d m2 %p", $realtime, track_frames,
               track_valid, active_default, track_width, track_height, active_matrix[2]);
  endfunction

  // the expected output of an accepted pixel of the bench's own streams
  function automatic logic [33:0] track_pixel();
    logic specified;
    int position;

    if (!pix_in_sof) begin
      if (track_last_eol) begin
        track_x = 0;
        track_y = (track_y < 2047) ? track_y + 1 : 2047;
      end else begin
        track_x = (track_x < 2047) ? track_x + 1 : 2047;
      end
    end
    specified = !track_short && !(track_bist && track_valid);
    if (track_in_frame && (track_x >= track_width || track_y >= track_height))
      track_error = 1'b1;
    if (pix_in_eol && track_in_frame && track_x != track_width - 1) begin
      track_error = 1'b1;
      if (track_x < track_width - 1)
        track_short = 1'b1;
    end
    track_last_eol = pix_in_eol;
    // the own runs use the grid only with every zone position 0, or with all matrices equal,
    // so the grid's position is 0 or does not change the pixel
    position = track_valid ? 0 : active_default;
    return {!specified, 1'b1, pix_in_sof, pix_in_eol,
            correct_pixel(pix_in_rgb, position, matrices, active_matrix)};
  endfunction

  // case files
  logic case_mode = 1'b0;
  logic [35:0] case_pixels [0:CASE_WORDS-1];
  logic [35:0] case_expect [0:CASE_WORDS-1];
  logic [79:0] case_program [0:PROGRAM_WORDS-1];
  int case_words = 0;
  int case_index = -1;
  longint case_cycle = -1;
  logic case_running = 1'b0;

  function automatic logic [33:0] case_expectation(int index);
    logic [35:0] word;
    if (index < 0)
      return '0;
    word = case_expect[index];
    return {word[33], word[32], word[31], word[30], word[29:0]};
  endfunction

  // expected pixel outputs, one register per stage
  logic [33:0] expect_pipe [0:LATENCY-1];
  longint latency_queue [$];
  int latency_min = 1 << 30;
  int latency_max = -1;
  longint outputs_valid = 0;
  longint first_valid_cycle = -1;
  longint last_valid_cycle = -1;

  // bist port model
  typedef struct packed {
    logic        en;
    logic        men;
    logic        wen;
    logic        ren;
    logic [2:0]  sel;
    logic [8:0]  addr;
    logic [63:0] din;
    logic [63:0] bm;
  } bist_op_t;

  bist_op_t bist_ops [$];
  logic bist_level = 1'b0;
  logic [2:0] bist_history = 3'b000;
  logic [63:0] bist_memory [0:7][0:511];
  logic bist_written [0:7][0:511];
  logic [63:0] bist_expect [longint];
  logic [11:0] bist_expect_word [longint];
  int bist_reads = 0;

  // read-back coverage: words, memories, and memories read in consecutive cycles
  localparam int BIST_WORDS = 3 * 512 + 5 * 64;
  localparam int BIST_SWEEP_SLOTS = 2 * BIST_WORDS;
  logic bist_checked [0:7][0:511];
  logic bist_pair_seen [0:7][0:7];
  int bist_select_reads [0:7];
  longint bist_last_read_cycle = -2;
  logic [2:0] bist_last_select = '0;

  initial
    for (int s = 0; s < 8; s++) begin
      bist_select_reads[s] = 0;
      for (int a = 0; a < 512; a++)
        bist_checked[s][a] = 1'b0;
      for (int t = 0; t < 8; t++)
        bist_pair_seen[s][t] = 1'b0;
    end

  function automatic int bist_address_bits(logic [2:0] select);
    return (select <= 3'd1 || select == 3'd7) ? 9 : 6;
  endfunction

  function automatic int bist_depth(logic [2:0] select);
    return 1 << bist_address_bits(select);
  endfunction

  function automatic void note_bist_read(logic [11:0] word);
    logic [2:0] select;
    select = word[11:9];
    bist_checked[select][word[8:0]] = 1'b1;
    bist_select_reads[select]++;
    if (bist_last_read_cycle == clk_cycle - 1)
      bist_pair_seen[bist_last_select][select] = 1'b1;
    bist_last_read_cycle = clk_cycle;
    bist_last_select = select;
  endfunction

  function automatic logic [63:0] bist_data_mask(logic [2:0] select);
    return (select == 3'd7) ? 64'h0000_0000_0000_FFFF : '1;
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < LATENCY; k++)
        expect_pipe[k] <= '0;
      latency_queue.delete();
      bist_history <= 3'b000;
      bist_expect.delete();
      bist_expect_word.delete();
    end else begin
      logic [33:0] entry;
      logic [2:0] history;
      int address;

      entry = '0;
      if (core_active) begin
        if (!case_mode && pix_in_valid && pix_in_sof)
          track_frame_start();
        if (!case_mode && bist_en) begin
          track_bist = 1'b1;
          track_zone_committed = 1'b0;
          commit_written = 1'b0;
        end
        if (case_mode)
          entry = case_expectation(case_index);
        else if (pix_in_valid)
          entry = track_pixel();
        if (pix_in_valid)
          latency_queue.push_back(clk_cycle);

        // bist requests pass only after three edges with bist_en high
        history = {bist_history[1:0], bist_en};
        bist_history <= history;
        if (bist_en && !bist_history[0])
          for (int s = 0; s < 8; s++)
            for (int a = 0; a < 512; a++)
              bist_written[s][a] = 1'b0;
        if (history == 3'b111 && bist_men) begin
          address = int'(bist_addr) & ((1 << bist_address_bits(bist_sel)) - 1);
          if (bist_wen) begin
            bist_memory[bist_sel][address] = ((bist_memory[bist_sel][address] & ~bist_bm)
                                             | (bist_din & bist_bm)) & bist_data_mask(bist_sel);
            bist_written[bist_sel][address] = 1'b1;
          end else if (bist_ren) begin
            if (!bist_written[bist_sel][address])
              fail($sformatf("bench reads BIST word %0d of memory %0d before writing it",
                             address, bist_sel));
            bist_expect[clk_cycle + 5] = bist_memory[bist_sel][address];
            bist_expect_word[clk_cycle + 5] = {bist_sel, 9'(address)};
          end
        end
      end
      expect_pipe[0] <= entry;
      for (int k = 1; k < LATENCY; k++)
        expect_pipe[k] <= expect_pipe[k - 1];
    end
  end

  // every core-side output in every cycle
  always @(negedge clk) begin
    if (check_core) begin
      logic [33:0] expected;
      logic [63:0] expected_dout;
      longint input_cycle;
      int latency;

      expected = expect_pipe[LATENCY - 1];
      if (pix_out_valid !== expected[32] || pix_out_sof !== expected[31]
          || pix_out_eol !== expected[30]
          || (!expected[33] && pix_out_rgb !== expected[29:0]))
        fail($sformatf("pixel output in clk cycle %0d%s: valid %b sof %b eol %b rgb %h, expected valid %b sof %b eol %b rgb %s",
                       clk_cycle, case_mode ? $sformatf(" (case cycle %0d)", case_cycle - LATENCY) : "",
                       pix_out_valid, pix_out_sof, pix_out_eol,
                       pix_out_rgb, expected[32], expected[31], expected[30],
                       expected[33] ? "any" : $sformatf("%h", expected[29:0])));
      if (pix_out_valid) begin
        outputs_valid++;
        if (first_valid_cycle < 0)
          first_valid_cycle = clk_cycle;
        last_valid_cycle = clk_cycle;
        if (latency_queue.size() > 0) begin
          input_cycle = latency_queue.pop_front();
          latency = int'(clk_cycle - input_cycle);
          if (latency < latency_min)
            latency_min = latency;
          if (latency > latency_max)
            latency_max = latency;
        end
      end

      expected_dout = '0;
      if (bist_expect.exists(clk_cycle)) begin
        expected_dout = bist_expect[clk_cycle];
        bist_expect.delete(clk_cycle);
        note_bist_read(bist_expect_word[clk_cycle]);
        bist_expect_word.delete(clk_cycle);
        bist_reads++;
      end
      if (bist_dout !== expected_dout)
        fail($sformatf("bist_dout %h, expected %h", bist_dout, expected_dout));

      // the RTL ties scan_out low and the layout netlist gives each chain's last register,
      // so in functional mode only a known level is checked
      if ($isunknown(scan_out))
        fail($sformatf("scan_out %b unknown", scan_out));
    end
  end

  // pixel streams of the bench's own runs
  typedef struct {
    int width;
    int lines;
    int gap;
    int frame;
    logic bubbles;
  } frame_request_t;

  frame_request_t frame_queue [$];
  int frame_queue_count = 0;
  logic hold_frames = 1'b0;
  int stream_frame = -1;
  int stream_line = 0;
  logic stream_busy = 1'b0;
  int frames_ended = 0;

  task automatic queue_frame(int frame, int width, int lines, int gap = 40, logic bubbles = 1'b0);
    frame_request_t request;
    request.width = width;
    request.lines = lines;
    request.gap = gap;
    request.frame = frame;
    request.bubbles = bubbles;
    frame_queue.push_back(request);
    frame_queue_count++;
  endtask

  task automatic wait_stream(int frame, int line);
    while (!(stream_frame > frame || (stream_frame == frame && stream_line >= line)))
      clk_sync();
  endtask

  frame_request_t stream_request;
  int stream_x = 0;
  int stream_gap = 0;
  logic stream_bubbled = 1'b0;

  function automatic void drive_pixel_idle();
    pix_in_valid = 1'b0;
    if (quiet_inputs) begin
      pix_in_sof = 1'b0;
      pix_in_eol = 1'b0;
      pix_in_rgb = '0;
    end else begin
      pix_in_sof = 1'($urandom_range(0, 1));
      pix_in_eol = 1'($urandom_range(0, 1));
      pix_in_rgb = 30'($urandom());
    end
  endfunction

  function automatic void drive_stream_cycle();
    logic bubble;

    if (stream_busy) begin
      bubble = stream_request.bubbles && !stream_bubbled
               && mix(32'(stream_request.frame), 32'(stream_x), 32'(stream_line))[2:0] == 3'd5;
      stream_bubbled = bubble;
      if (bubble) begin
        drive_pixel_idle();
        return;
      end
      pix_in_valid = 1'b1;
      pix_in_sof = (stream_x == 0 && stream_line == 0);
      pix_in_eol = (stream_x == stream_request.width - 1);
      pix_in_rgb = test_pixel(stream_request.frame, stream_x, stream_line);
      if (stream_x == stream_request.width - 1) begin
        stream_x = 0;
        if (stream_line == stream_request.lines - 1) begin
          stream_busy = 1'b0;
          stream_gap = stream_request.gap;
          frames_ended++;
        end else begin
          stream_line++;
        end
      end else begin
        stream_x++;
      end
      return;
    end
    if (stream_gap > 0) begin
      stream_gap--;
      drive_pixel_idle();
      return;
    end
    if (frame_queue.size() > 0 && !hold_frames && !commit_in_flight) begin
      stream_request = frame_queue.pop_front();
      stream_frame = stream_request.frame;
      stream_line = 0;
      stream_x = 0;
      stream_busy = 1'b1;
      drive_stream_cycle();
      return;
    end
    drive_pixel_idle();
  endfunction

  // case-file stream with its bist events
  int bist_event_cycle [$];
  logic bist_event_level [$];
  int bist_event_next = 0;
  int program_cycle [$];
  int program_done = 0;
  int late_index = 0;

  function automatic void drive_case_cycle();
    logic [35:0] word;

    case_cycle++;
    while (bist_event_next < bist_event_cycle.size()
           && bist_event_cycle[bist_event_next] <= case_cycle) begin
      if (bist_event_level[bist_event_next] && !bist_level) begin
        for (int e = bist_event_next + 1; e < bist_event_cycle.size(); e++)
          if (!bist_event_level[e]) begin
            plan_bist_window(bist_event_cycle[e] - bist_event_cycle[bist_event_next], 0);
            break;
          end
      end
      bist_level = bist_event_level[bist_event_next];
      bist_event_next++;
    end
    if (case_cycle < case_words) begin
      word = case_pixels[case_cycle];
      case_index = int'(case_cycle);
      pix_in_valid = word[32];
      pix_in_sof = word[31];
      pix_in_eol = word[30];
      pix_in_rgb = word[29:0];
      if (!word[32])
        drive_pixel_idle();
      if (word[32] && word[31]) begin
        while (late_index < program_cycle.size() && program_cycle[late_index] <= case_cycle) begin
          if (late_index >= program_done)
            fail($sformatf("program late: event %0d (cycle %0d) has not ended at the start of frame in cycle %0d",
                           late_index, program_cycle[late_index], case_cycle));
          late_index++;
        end
      end
    end else begin
      case_index = -1;
      drive_pixel_idle();
    end
  endfunction

  // bist port requests, one a cycle
  function automatic void drive_bist_cycle();
    bist_op_t op;
    if (bist_ops.size() > 0) begin
      op = bist_ops.pop_front();
      if (!case_mode)
        bist_level = op.en;
      bist_en = bist_level;
      bist_men = op.men;
      bist_wen = op.wen;
      bist_ren = op.ren;
      bist_sel = op.sel;
      bist_addr = op.addr;
      bist_din = op.din;
      bist_bm = op.bm;
      return;
    end
    bist_en = bist_level;
    if (quiet_inputs) begin
      bist_men = 1'b0;
      bist_wen = 1'b0;
      bist_ren = 1'b0;
      bist_sel = '0;
      bist_addr = '0;
      bist_din = '0;
      bist_bm = '0;
      return;
    end
    // with bist_en low these requests must all be dropped
    bist_men = bist_level ? 1'b0 : 1'($urandom_range(0, 1));
    bist_wen = 1'($urandom_range(0, 1));
    bist_ren = 1'($urandom_range(0, 1));
    bist_sel = 3'($urandom());
    bist_addr = 9'($urandom());
    bist_din = {$urandom(), $urandom()};
    bist_bm = {$urandom(), $urandom()};
  endfunction

  function automatic bist_op_t bist_request(logic en, logic write, logic [2:0] select,
                                            logic [8:0] address, logic [63:0] data,
                                            logic [63:0] mask);
    bist_op_t op;
    op.en = en;
    op.men = 1'b1;
    op.wen = write;
    op.ren = !write;
    op.sel = select;
    op.addr = address;
    op.din = data;
    op.bm = mask;
    return op;
  endfunction

  // garbage in the address bits that a 64-word memory ignores
  function automatic logic [8:0] bist_word(logic [2:0] select, int address);
    logic [8:0] word;
    word = 9'(address);
    if (bist_address_bits(select) == 6)
      word[8:6] = 3'($urandom());
    return word;
  endfunction

  // every word of every memory written, then read back so that each ordered pair of
  // memories, a memory with itself included, meets in consecutive cycles
  int sweep_address [0:7];

  function automatic void push_sweep_read(logic [2:0] select);
    bist_ops.push_back(bist_request(1'b1, 1'b0, select, bist_word(select, sweep_address[select]), '0, '0));
    sweep_address[select]++;
  endfunction

  function automatic void plan_bist_sweep();
    logic left;

    for (int s = 0; s < 8; s++)
      for (int a = 0; a < bist_depth(3'(s)); a++)
        bist_ops.push_back(bist_request(1'b1, 1'b1, 3'(s), bist_word(3'(s), a),
                                        {$urandom(), $urandom()}, '1));

    for (int s = 0; s < 8; s++)
      sweep_address[s] = 0;
    for (int first = 0; first < 8; first++)
      for (int second = 0; second < 8; second++) begin
        push_sweep_read(3'(first));
        push_sweep_read(3'(second));
      end
    left = 1'b1;
    while (left) begin
      left = 1'b0;
      for (int s = 0; s < 8; s++)
        if (sweep_address[s] < bist_depth(3'(s))) begin
          push_sweep_read(3'(s));
          left = 1'b1;
        end
    end
  endfunction

  // a window of length cycles with bist_en high: written, masked and read back
  function automatic void plan_bist_window(int length, int rounds_wanted);
    int slots;
    int used;
    int round;
    int address;
    logic [2:0] order [0:7];
    bist_op_t op;

    bist_ops.delete();
    // the first two edges after the rise let nothing through
    bist_ops.push_back(bist_request(1'b1, 1'b0, 3'd0, 9'd0, '0, '0));
    bist_ops.push_back(bist_request(1'b1, 1'b0, 3'd7, 9'd1, '0, '0));
    slots = length - 2;
    used = 0;
    round = 0;
    if (slots >= BIST_SWEEP_SLOTS) begin
      plan_bist_sweep();
      used = BIST_SWEEP_SLOTS;
    end
    for (int s = 0; s < 8; s++)
      order[s] = 3'(7 - s);
    while (slots - used >= 24 && (rounds_wanted == 0 || round < rounds_wanted)) begin
      address = (round == 0) ? 0 : (round == 1) ? 511 : (round < 11) ? (1 << (round - 2)) : 9'h0AA + round;
      for (int s = 0; s < 8; s++)
        bist_ops.push_back(bist_request(1'b1, 1'b1, 3'(s), bist_word(3'(s), address),
                                        {$urandom(), $urandom()}, '1));
      for (int s = 0; s < 8; s++)
        bist_ops.push_back(bist_request(1'b1, 1'b1, 3'(s), bist_word(3'(s), address),
                                        {$urandom(), $urandom()}, {$urandom(), $urandom()}));
      for (int s = 0; s < 8; s++)
        bist_ops.push_back(bist_request(1'b1, 1'b0, order[s], bist_word(order[s], address), '0, '0));
      used += 24;
      round++;
    end
    for (int s = 0; s < 8 && slots - used >= 3; s++) begin
      address = 300 + s;
      bist_ops.push_back(bist_request(1'b1, 1'b1, 3'(s), bist_word(3'(s), address),
                                      {$urandom(), $urandom()}, '1));
      bist_ops.push_back(bist_request(1'b1, 1'b1, 3'(s), bist_word(3'(s), address),
                                      {$urandom(), $urandom()}, {$urandom(), $urandom()}));
      bist_ops.push_back(bist_request(1'b1, 1'b0, 3'(s), bist_word(3'(s), address), '0, '0));
      used += 3;
    end
    while (used < slots) begin
      op = bist_request(1'b1, 1'b0, 3'd0, 9'd0, '0, '0);
      op.men = 1'b0;
      bist_ops.push_back(op);
      used++;
    end
    // after the fall nothing is let through
    bist_ops.push_back(bist_request(1'b0, 1'b0, 3'd1, 9'd0, '0, '0));
    bist_ops.push_back(bist_request(1'b0, 1'b1, 3'd2, 9'd0, '1, '1));
    bist_ops.push_back(bist_request(1'b0, 1'b0, 3'd3, 9'd0, '0, '0));
  endfunction

  // clk-side inputs change a quarter period after the rising edge
  initial begin
    forever begin
      @(posedge clk);
      #(clk_period / 4.0);
      if (case_running)
        drive_case_cycle();
      else if (!case_mode)
        drive_stream_cycle();
      else
        drive_pixel_idle();
      drive_bist_cycle();
      scan_in = quiet_inputs ? 9'd0 : 9'($urandom());
    end
  end

  // AHB master
  typedef struct {
    int id;
    logic write;
    logic [11:0] addr;
    logic [31:0] wdata;
    logic [2:0] size;
    logic [1:0] trans;
    logic select;
  } ahb_request_t;

  ahb_request_t ahb_queue [$];
  int ahb_next_id = 0;
  int ahb_completed = 0;
  int ahb_data_id = -1;
  int ahb_address_id = -1;
  ahb_resp_t ahb_result_resp [int];
  logic [31:0] ahb_result_data [int];
  realtime ahb_result_time [int];

  logic hready_sampled = 1'b1;
  logic hresp_sampled = 1'b0;
  logic [31:0] hrdata_sampled = '0;

  always @(negedge hclk) begin
    hready_sampled = hready;
    hresp_sampled = hresp;
    hrdata_sampled = hrdata;
  end

  initial begin
    ahb_trace = $test$plusargs("trace");
    void'($value$plusargs("max_errors=%d", max_errors));
  end

  function automatic void finish_transfer(int id, ahb_resp_t resp, logic [31:0] data);
    if (ahb_trace)
      $display("AHB %0.3f ns: transfer %0d %s data %h", $realtime, id, resp_name(resp), data);
    if (id != ahb_completed)
      fail($sformatf("AHB master completes transfer %0d out of order (%0d next)", id, ahb_completed));
    ahb_result_resp[id] = resp;
    ahb_result_data[id] = data;
    ahb_completed = id + 1;
  endfunction

  function automatic void drive_ahb_idle();
    if (quiet_inputs) begin
      hsel = 1'b0;
      htrans = 2'b00;
      haddr = '0;
      hwrite = 1'b0;
      hsize = 3'd2;
      return;
    end
    // unselected transfers and idle or busy ones all get OKAY with no wait
    hsel = 1'($urandom_range(0, 1));
    htrans = hsel ? {1'b0, 1'($urandom_range(0, 1))} : 2'($urandom());
    haddr = 12'($urandom());
    hwrite = 1'($urandom_range(0, 1));
    hsize = 3'($urandom());
  endfunction

  initial begin
    ahb_request_t address_request;
    ahb_request_t data_request;
    logic address_valid;
    logic data_valid;
    logic edge_in_reset;
    logic edge_ready;
    realtime edge_time;

    address_valid = 1'b0;
    data_valid = 1'b0;
    drive_ahb_idle();
    forever begin
      @(posedge hclk);
      edge_in_reset = !hresetn;
      edge_ready = hready_sampled;
      edge_time = $realtime;
      #(hclk_period / 4.0);
      if (edge_in_reset) begin
        if (data_valid)
          finish_transfer(data_request.id, RESP_ABORT, '0);
        if (address_valid)
          finish_transfer(address_request.id, RESP_ABORT, '0);
        data_valid = 1'b0;
        address_valid = 1'b0;
        ahb_data_id = -1;
        ahb_address_id = -1;
        hwdata = quiet_inputs ? '0 : $urandom();
        // a transfer queued after the release goes out in the first cycle
        if (!hresetn)
          while (ahb_queue.size() > 0)
            finish_transfer(ahb_queue.pop_front().id, RESP_ABORT, '0);
        if (ahb_queue.size() > 0) begin
          address_request = ahb_queue.pop_front();
          address_valid = 1'b1;
          ahb_address_id = address_request.id;
          hsel = address_request.select;
          htrans = address_request.trans;
          haddr = address_request.addr;
          hwrite = address_request.write;
          hsize = address_request.size;
        end else begin
          drive_ahb_idle();
        end
      end else if (edge_ready) begin
        if (data_valid)
          finish_transfer(data_request.id, hresp_sampled ? RESP_ERROR : RESP_OKAY, hrdata_sampled);
        data_valid = 1'b0;
        ahb_data_id = -1;
        if (address_valid) begin
          if (address_request.select && address_request.trans[1]) begin
            data_request = address_request;
            data_valid = 1'b1;
            ahb_data_id = data_request.id;
            ahb_result_time[data_request.id] = edge_time;
          end else begin
            finish_transfer(address_request.id, RESP_OKAY, '0);
          end
        end
        address_valid = 1'b0;
        ahb_address_id = -1;
        if (data_valid && data_request.write)
          hwdata = data_request.wdata;
        else
          hwdata = quiet_inputs ? '0 : $urandom();
        if (ahb_queue.size() > 0) begin
          address_request = ahb_queue.pop_front();
          address_valid = 1'b1;
          ahb_address_id = address_request.id;
          hsel = address_request.select;
          htrans = address_request.trans;
          haddr = address_request.addr;
          hwrite = address_request.write;
          hsize = address_request.size;
        end else begin
          drive_ahb_idle();
        end
      end
    end
  end

  task automatic ahb_post(input logic write, input logic [11:0] addr, input logic [31:0] data,
                          output int id, input logic [2:0] size = 3'd2,
                          input logic [1:0] trans = 2'b10, input logic select = 1'b1);
    ahb_request_t request;
    request.id = ahb_next_id;
    request.write = write;
    request.addr = addr;
    request.wdata = data;
    request.size = size;
    request.trans = trans;
    request.select = select;
    id = ahb_next_id;
    ahb_next_id++;
    ahb_queue.push_back(request);
    if (ahb_trace)
      $display("AHB %0.3f ns: post %0d %s %h data %h size %0d trans %0d select %b", $realtime, id,
               write ? "write" : "read", addr, data, size, trans, select);
  endtask

  task automatic ahb_wait(input int id);
    while (ahb_completed <= id)
      hclk_sync();
  endtask

  task automatic ahb_access(input logic write, input logic [11:0] addr, input logic [31:0] data,
                            output ahb_resp_t resp, output logic [31:0] rdata,
                            input logic [2:0] size = 3'd2);
    int id;
    ahb_post(write, addr, data, id, size);
    ahb_wait(id);
    resp = ahb_result_resp[id];
    rdata = ahb_result_data[id];
  endtask

  // shadow model of what an accepted write changed
  function automatic void note_write(logic [11:0] addr, logic [31:0] data);
    if (addr == FRAME_SIZE_ADDR) begin
      shadow_width = int'(data[10:0]);
      shadow_height = int'(data[26:16]);
    end
    if (addr == DEFAULT_POSITION_ADDR)
      shadow_default = int'(data[11:0]);
    if (addr >= MATRIX_BASE && addr < MATRIX_BASE + 12'(64 * MAX_MATRICES)
        && addr[5:2] < 9)
      shadow_matrix[int'(addr - MATRIX_BASE) / 64][addr[5:2]] = data[11:0];
  endfunction

  task automatic write_expect(input logic [11:0] addr, input logic [31:0] data,
                              input ahb_resp_t expected, input string what = "");
    ahb_resp_t resp;
    logic [31:0] rdata;
    logic commit;

    commit = (addr == CTRL_ADDR) && data[0];
    if (commit)
      commit_in_flight = 1'b1;
    ahb_access(1'b1, addr, data, resp, rdata);
    if (resp == RESP_OKAY)
      note_write(addr, data);
    if (commit && resp == RESP_OKAY)
      commit_written = 1'b1;
    if (commit)
      commit_in_flight = 1'b0;
    if (resp != expected)
      fail($sformatf("write %h to %h %s: %s, expected %s", data, addr, what,
                     resp_name(resp), resp_name(expected)));
  endtask

  task automatic write_ok(input logic [11:0] addr, input logic [31:0] data, input string what = "");
    write_expect(addr, data, RESP_OKAY, what);
  endtask

  task automatic read_expect(input logic [11:0] addr, input logic [31:0] expected,
                             input logic [31:0] mask = '1, input string what = "");
    ahb_resp_t resp;
    logic [31:0] rdata;
    ahb_access(1'b0, addr, '0, resp, rdata);
    if (resp != RESP_OKAY)
      fail($sformatf("read of %h %s: %s", addr, what, resp_name(resp)));
    else if ((rdata & mask) !== (expected & mask))
      fail($sformatf("read of %h %s: %h, expected %h under mask %h", addr, what, rdata,
                     expected, mask));
  endtask

  task automatic read_value(input logic [11:0] addr, output logic [31:0] value);
    ahb_resp_t resp;
    ahb_access(1'b0, addr, '0, resp, value);
    if (resp != RESP_OKAY)
      fail($sformatf("read of %h: %s", addr, resp_name(resp)));
  endtask

  task automatic read_error(input logic [11:0] addr, input logic [2:0] size = 3'd2,
                            input string what = "");
    ahb_resp_t resp;
    logic [31:0] rdata;
    ahb_access(1'b0, addr, '0, resp, rdata, size);
    if (resp != RESP_ERROR)
      fail($sformatf("read of %h size %0d %s: %s, expected ERROR", addr, size, what,
                     resp_name(resp)));
  endtask

  task automatic write_error_sized(input logic [11:0] addr, input logic [31:0] data,
                                   input logic [2:0] size, input string what = "");
    ahb_resp_t resp;
    logic [31:0] rdata;
    ahb_access(1'b1, addr, data, resp, rdata, size);
    if (resp != RESP_ERROR)
      fail($sformatf("write to %h size %0d %s: %s, expected ERROR", addr, size, what,
                     resp_name(resp)));
  endtask

  task automatic wait_commit_taken();
    logic [31:0] value;
    for (int attempt = 0; attempt < 3000; attempt++) begin
      read_value(CTRL_ADDR, value);
      if (!value[0])
        return;
      hclk_cycles(16);
    end
    abort_run("commit never reported taken");
  endtask

  // AHB protocol and response shape, every hclk cycle
  typedef enum int {BUS_IDLE, BUS_DATA, BUS_ERROR_END} bus_state_t;
  bus_state_t bus_state = BUS_IDLE;
  int bus_wait = 0;
  logic bus_write = 1'b0;
  logic bus_first = 1'b0;
  int irq_must = -1;

  always @(negedge hclk) begin
    if (check_ahb) begin
      logic ends;
      if (!hresetn) begin
        if (hreadyout !== 1'b1 || hresp !== 1'b0 || hrdata !== '0 || irq !== 1'b0)
          fail($sformatf("in AHB reset: hreadyout %b hresp %b hrdata %h irq %b", hreadyout, hresp,
                         hrdata, irq));
        bus_state = BUS_IDLE;
      end else begin
        ends = 1'b1;
        case (bus_state)
          BUS_IDLE: begin
            if (hreadyout !== 1'b1 || hresp !== 1'b0 || hrdata !== '0)
              fail($sformatf("no transfer: hreadyout %b hresp %b hrdata %h", hreadyout, hresp, hrdata));
          end
          BUS_DATA: begin
            if (!hreadyout && !hresp) begin
              ends = 1'b0;
              bus_wait++;
              if (hrdata !== '0)
                fail($sformatf("hrdata %h in a wait state", hrdata));
              if (bus_wait > AHB_WAIT_LIMIT)
                abort_run("hreadyout held low beyond the wait limit");
            end else if (!hreadyout && hresp) begin
              ends = 1'b0;
              bus_state = BUS_ERROR_END;
              if (hrdata !== '0)
                fail($sformatf("hrdata %h in an ERROR response", hrdata));
            end else if (hreadyout && !hresp) begin
              if (bus_first)
                fail("transfer ended OKAY with no wait state");
              if (bus_write && hrdata !== '0)
                fail($sformatf("hrdata %h at the end of a write", hrdata));
            end else begin
              fail("ERROR response without its first cycle");
            end
          end
          BUS_ERROR_END: begin
            if (hreadyout !== 1'b1 || hresp !== 1'b1)
              fail($sformatf("second ERROR cycle: hreadyout %b hresp %b", hreadyout, hresp));
            if (hrdata !== '0)
              fail($sformatf("hrdata %h in an ERROR response", hrdata));
          end
          default: ;
        endcase
        bus_first = 1'b0;
        if (ends) begin
          if (hsel && htrans[1] && hready) begin
            bus_state = BUS_DATA;
            bus_first = 1'b1;
            bus_wait = 0;
            bus_write = hwrite;
          end else begin
            bus_state = BUS_IDLE;
          end
        end
      end
      if (irq_must >= 0 && hresetn && irq !== 1'(irq_must))
        fail($sformatf("irq %b, expected %0d (no status bit may change)", irq, irq_must));
    end
  end

  // watchdog
  task automatic start_watchdog(real limit_ns);
    fork
      begin
        #(limit_ns);
        abort_run($sformatf("watchdog: %s still running after %0.0f ns (stream frame %0d line %0d, %0d frames ended, %0d queued, case cycle %0d, AHB %0d of %0d done)",
                            test_name, limit_ns, stream_frame, stream_line, frames_ended,
                            frame_queue.size(), case_cycle, ahb_completed, ahb_next_id));
      end
    join_none
  endtask

  // reset both sides and release them, hresetn on an hclk edge
  task automatic start_block();
    // the synchronizer has to leave its start state before rst_n falls, or its output never falls
    clk_cycles(4);
    avoid_clk_edges();
    rst_n = 1'b0;
    hresetn = 1'b0;
    @(posedge clk);
    @(posedge hclk);
    @(negedge clk);
    check_core = 1'b1;
    @(negedge hclk);
    check_ahb = 1'b1;
    hclk_cycles(4);
    #1.0;
    hresetn = 1'b1;
    clk_cycles(3);
    avoid_clk_edges();
    rst_n = 1'b1;
    clk_cycles(32);
  endtask

  task automatic read_matrices();
    logic [31:0] value;
    read_value(CORE_STATUS_ADDR, value);
    matrices = int'(value[11:8]);
    if (matrices < 4 || matrices > 12)
      abort_run($sformatf("CORE_STATUS gives NUM_MATRICES %0d", matrices));
  endtask

  // a run with BIST reads has read back every memory, and the bist run every word of each
  function automatic void check_bist_coverage();
    int words;
    int pairs;

    if (bist_reads == 0)
      return;
    words = 0;
    pairs = 0;
    for (int s = 0; s < 8; s++) begin
      if (bist_select_reads[s] == 0)
        fail($sformatf("no BIST read of memory %0d was checked", s));
      for (int a = 0; a < bist_depth(3'(s)); a++)
        words += int'(bist_checked[s][a]);
      for (int t = 0; t < 8; t++)
        pairs += int'(bist_pair_seen[s][t]);
    end
    $display("FIGURE bist_words_read %0d", words);
    $display("FIGURE bist_read_pairs %0d", pairs);
    if (test_name == "bist" && (words != BIST_WORDS || pairs != 64))
      fail($sformatf("bench: the bist run read back %0d of %0d words and %0d of 64 memory pairs",
                     words, BIST_WORDS, pairs));
  endfunction

  task automatic finish_run(logic throughput = 1'b0);
    clk_cycles(40);
    hclk_cycles(8);
    $display("%0d clk cycles, %0d AHB transfers, %0d pixels out, %0d BIST reads checked", clk_cycle,
             ahb_next_id, outputs_valid, bist_reads);
    if (ahb_completed != ahb_next_id)
      fail("AHB transfers still pending at the end");
    if (latency_max < 0)
      fail("no pixel left the block");
    else
      $display("FIGURE latency_cycles %0d", latency_max);
    if (latency_min != latency_max && latency_max >= 0)
      fail($sformatf("latency varies from %0d to %0d cycles", latency_min, latency_max));
    if (throughput && outputs_valid > 0)
      $display("FIGURE pixels_per_cycle %0.4f",
               real'(outputs_valid) / real'(last_valid_cycle - first_valid_cycle + 1));
    check_bist_coverage();
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  endtask

  // case-file runs
  typedef struct {
    int cycle;
    logic [11:0] addr;
    int kind;
    logic [31:0] data;
  } case_event_t;

  case_event_t case_events [$];

  // bench probes of STATUS between program events
  typedef struct {
    int cycle;
    int action;
    logic [31:0] expected;
    logic [31:0] mask;
    string what;
  } probe_t;

  localparam int PROBE_CLEAR = 0;
  localparam int PROBE_READ = 1;
  localparam int PROBE_ZONE_ERROR = 2;

  probe_t case_probes [$];
  int case_sofs [$];
  int case_windows [$];

  function automatic probe_t probe(int cycle, int action, logic [31:0] expected = '0,
                                   logic [31:0] mask = '0, string what = "");
    probe_t p;
    p.cycle = cycle;
    p.action = action;
    p.expected = expected;
    p.mask = mask;
    p.what = what;
    return p;
  endfunction

  task automatic load_case(string directory, string name);
    string path;
    logic [79:0] word;

    case_pixels[0] = UNLOADED;
    case_expect[0] = UNLOADED;
    case_program[0] = {UNLOADED, 44'd0};
    path = {directory, "/", name, ".pix.hex"};
    $readmemh(path, case_pixels);
    if (case_pixels[0] === UNLOADED)
      abort_run({"cannot read ", path});
    path = {directory, "/", name, ".exp.hex"};
    $readmemh(path, case_expect);
    if (case_expect[0] === UNLOADED)
      abort_run({"cannot read ", path});
    path = {directory, "/", name, ".reg.hex"};
    $readmemh(path, case_program);
    if (case_program[0] === {UNLOADED, 44'd0})
      abort_run({"cannot read ", path});

    case_words = -1;
    for (int i = 0; i < CASE_WORDS; i++)
      if (case_pixels[i] === SENTINEL) begin
        case_words = i;
        break;
      end
    if (case_words < 0)
      abort_run($sformatf("%s: no sentinel in the first %0d pixel words", name, CASE_WORDS));
    if (case_expect[case_words] !== SENTINEL)
      abort_run($sformatf("%s: expected-output file does not end with the pixel file", name));
    for (int i = 0; i < case_words; i++) begin
      if (case_pixels[i][35:33] != 3'd0 || case_expect[i][35:34] != 2'd0)
        abort_run($sformatf("%s: malformed word %0d", name, i));
      if (case_pixels[i][32] && case_pixels[i][31])
        case_sofs.push_back(i);
    end

    for (int i = 0; i < PROGRAM_WORDS; i++) begin
      case_event_t event_word;
      word = case_program[i];
      if (word[79:56] == 24'hFF_FFFF)
        break;
      if (i == PROGRAM_WORDS - 1)
        abort_run($sformatf("%s: program has no sentinel", name));
      event_word.cycle = int'(word[79:56]);
      event_word.addr = word[55:44];
      event_word.kind = int'(word[43:32]);
      event_word.data = word[31:0];
      if (event_word.kind > 3)
        abort_run($sformatf("%s: program event %0d has kind %0d", name, i, event_word.kind));
      if (case_events.size() > 0 && event_word.cycle < case_events[case_events.size() - 1].cycle)
        abort_run($sformatf("%s: program event %0d out of order", name, i));
      case_events.push_back(event_word);
      if (event_word.kind == 1 || event_word.kind == 2) begin
        bist_event_cycle.push_back(event_word.cycle);
        bist_event_level.push_back(event_word.kind == 1);
        if (event_word.kind == 1)
          case_windows.push_back(event_word.cycle);
      end else begin
        program_cycle.push_back(event_word.cycle);
      end
    end
    $display("case %s: %0d cycles, %0d frames, %0d program events", name, case_words,
             case_sofs.size(), case_events.size());
  endtask

  task automatic run_probe(probe_t p);
    ahb_resp_t resp;
    logic [31:0] rdata;
    case (p.action)
      PROBE_CLEAR: write_ok(STATUS_ADDR, 32'h7, p.what);
      PROBE_READ: read_expect(STATUS_ADDR, p.expected, p.mask, p.what);
      PROBE_ZONE_ERROR: begin
        ahb_access(1'b0, zone_address(7), '0, resp, rdata);
        if (resp != RESP_ERROR)
          fail($sformatf("zone table read during BIST: %s, expected ERROR", resp_name(resp)));
        read_expect(CORE_STATUS_ADDR, 32'h4, 32'h6, "during BIST");
      end
      default: ;
    endcase
  endtask

  task automatic run_case(string directory, string name);
    int probe_next;
    logic irq_enabled;

    load_case(directory, name);
    case_mode = 1'b1;
    quiet_inputs = (name == "workload" || name == "full_hd");
    start_watchdog((real'(case_words) + 40000.0) * clk_period);
    irq_enabled = 1'b0;
    foreach (case_events[i])
      if (case_events[i].addr == IRQ_ENABLE_ADDR && case_events[i].kind == 0)
        irq_enabled = 1'b1;
    plan_case_probes(name);
    start_block();
    irq_must = irq_enabled ? -1 : 0;
    if (name == "workload") begin
      $display("FIGURE stream_start_ns %0.1f", $realtime);
      fork
        begin
          wait_clk_cycle(case_words + LATENCY);
          $display("FIGURE stream_end_ns %0.1f", $realtime);
        end
      join_none
    end

    case_running = 1'b1;
    probe_next = 0;
    foreach (case_events[i]) begin
      if (case_events[i].kind == 1 || case_events[i].kind == 2)
        continue;
      while (probe_next < case_probes.size() && case_probes[probe_next].cycle <= case_events[i].cycle) begin
        wait_clk_cycle(case_probes[probe_next].cycle);
        run_probe(case_probes[probe_next]);
        probe_next++;
      end
      wait_clk_cycle(case_events[i].cycle);
      if (case_events[i].kind == 0) begin
        write_ok(case_events[i].addr, case_events[i].data,
                 $sformatf("(program event %0d, cycle %0d)", i, case_events[i].cycle));
      end else begin
        read_expect(case_events[i].addr, case_events[i].data, '1,
                    $sformatf("(program event %0d, cycle %0d)", i, case_events[i].cycle));
      end
      program_done++;
    end
    while (probe_next < case_probes.size()) begin
      wait_clk_cycle(case_probes[probe_next].cycle);
      run_probe(case_probes[probe_next]);
      probe_next++;
    end
    wait_clk_cycle(case_words + LATENCY + 4);
    finish_run(name == "workload");
  endtask

  // status checks placed between program events, from the case's own frames
  task automatic plan_case_probes(string name);
    int commit_cycles [$];
    int end_cycle;

    end_cycle = case_words + 2000;
    foreach (case_events[i])
      if (case_events[i].kind == 0 && case_events[i].addr == CTRL_ADDR && case_events[i].data[0])
        commit_cycles.push_back(case_events[i].cycle);
    if (name == "errors") begin
      if (case_sofs.size() != 7 || commit_cycles.size() != 2)
        abort_run("errors: the case no longer has seven frames and two commits");
      // the commit of the source's size is taken at the third start of frame
      case_probes.push_back(probe(commit_cycles[1] + 150, PROBE_CLEAR, '0, '0, "before the commit"));
      case_probes.push_back(probe(commit_cycles[1] + 200, PROBE_READ, 32'h0, 32'h4, "commit still pending"));
      case_probes.push_back(probe(case_sofs[2] + 500, PROBE_READ, 32'h4, 32'h4, "commit taken at the start of frame"));
      case_probes.push_back(probe(case_sofs[2] + 550, PROBE_CLEAR, '0, '0, "after the commit"));
      case_probes.push_back(probe(case_sofs[5] - 1000, PROBE_READ, 32'h1, 32'h7, "after three good frames"));
      case_probes.push_back(probe(case_sofs[5] - 950, PROBE_CLEAR, '0, '0, "before the bad frames"));
      case_probes.push_back(probe(case_sofs[6] - 200, PROBE_READ, 32'h2, 32'h2, "after the first bad frame"));
      case_probes.push_back(probe(case_sofs[6] + 300, PROBE_CLEAR, '0, '0, "after the first bad frame"));
      case_probes.push_back(probe(end_cycle, PROBE_READ, 32'h2, 32'h2, "after the second bad frame"));
    end else if (name == "sizes") begin
      if (case_sofs.size() != 20)
        abort_run("sizes: the case no longer has twenty frames");
      // frame 16 is the wide one, and the first block row of frame 17 cuts its flush
      case_probes.push_back(probe(case_sofs[17] - 2300, PROBE_READ, 32'h7, 32'h7, "before the wide frame ends"));
      case_probes.push_back(probe(case_sofs[17] - 2000, PROBE_CLEAR, '0, '0, "before the wide frame ends"));
      case_probes.push_back(probe(case_sofs[17] + 4500, PROBE_READ, 32'h4, 32'h7,
                                  "after the wide frame's flush was cut"));
      case_probes.push_back(probe(end_cycle, PROBE_READ, 32'h5, 32'h7, "at the end of the case"));
    end else begin
      case_probes.push_back(probe(end_cycle, PROBE_READ, 32'h5, 32'h7, "at the end of the case"));
    end
    if (name == "bist")
      foreach (case_windows[i])
        case_probes.push_back(probe(case_windows[i] + 4, PROBE_ZONE_ERROR));
    case_probes.sort() with (item.cycle);
    foreach (case_probes[i])
      foreach (case_events[e])
        if (case_events[e].kind != 1 && case_events[e].kind != 2
            && case_events[e].cycle > case_probes[i].cycle - 100
            && case_events[e].cycle < case_probes[i].cycle + 300)
          abort_run($sformatf("%s: bench probe at cycle %0d is too close to program event %0d",
                              name, case_probes[i].cycle, e));
  endtask

  // the bench's own runs
  task automatic stream_frames_until_done();
    while (frames_ended != frame_queue_count)
      clk_sync();
    clk_cycles(60);
  endtask

  task automatic program_matrix(int matrix, int coefficients [9]);
    for (int k = 0; k < 9; k++)
      write_ok(matrix_address(matrix, k), {20'hABCDE, 12'(coefficients[k])}, "matrix");
  endtask

  task automatic program_all_matrices_equal(int coefficients [9]);
    for (int m = 0; m < matrices; m++)
      program_matrix(m, coefficients);
  endtask

  task automatic commit();
    write_ok(CTRL_ADDR, 32'h1, "commit");
  endtask

  // irq must still hold its old value in the first data cycle and follow one cycle after the end
  task automatic write_and_check_irq(logic [11:0] addr, logic [31:0] data, logic irq_before,
                                     logic irq_after);
    int id;
    ahb_post(1'b1, addr, data, id);
    while (ahb_data_id != id && ahb_completed <= id)
      hclk_sync();
    @(negedge hclk);
    if (irq !== irq_before)
      fail($sformatf("irq %b in the first data cycle of the write of %h to %h, expected %b", irq,
                     data, addr, irq_before));
    ahb_wait(id);
    if (ahb_result_resp[id] != RESP_OKAY)
      fail($sformatf("write of %h to %h: %s", data, addr, resp_name(ahb_result_resp[id])));
    @(posedge hclk);
    repeat (3) begin
      @(negedge hclk);
      if (irq !== irq_after)
        fail($sformatf("irq %b after the write of %h to %h, expected %b", irq, data, addr,
                       irq_after));
    end
  endtask

  task automatic read_core_status(logic [2:0] expected, logic [2:0] mask, string what);
    read_expect(CORE_STATUS_ADDR, {20'd0, 4'(matrices), 5'd0, expected}, {20'hFFFFF, 4'hF, 5'h1F, mask},
                what);
  endtask

  localparam logic [31:0] SIZE_64_104 = {5'd0, 11'd104, 5'd0, 11'd64};
  localparam logic [31:0] SIZE_128_104 = {5'd0, 11'd104, 5'd0, 11'd128};

  int reset_matrix [9] = '{300, -30, -14, -20, 290, -14, -10, -40, 306};
  int ahb_reset_matrix [9] = '{200, 60, -4, 10, 230, 16, -30, 22, 264};
  logic [31:0] pattern_list [4] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A};
  int zone_probe_list [6] = '{0, 1, 16, 17, 127, 143};

  function automatic int ahb_test_coefficient(int matrix, int k);
    int value;
    value = (k % 4 == 0) ? 256 + matrix * 40 - 150 : 0;
    return value + int'(mix(32'(matrix), 32'(k), 32'd77)[7:0]) - 128;
  endfunction

  function automatic logic [15:0] zone_pattern(int zone, int set);
    return mix(32'(zone), 32'(set), 32'd5)[15:0];
  endfunction

  // register map, response rules, commit protocol, status and irq
  task automatic test_ahb();
    logic [31:0] value;
    logic [31:0] pattern;
    ahb_resp_t resp;
    logic [31:0] rdata;
    int id;
    int ids [$];
    int coefficients [9];
    logic [11:0] unmapped [$];
    logic [2:0] sizes [5] = '{3'd0, 3'd1, 3'd3, 3'd4, 3'd7};

    start_watchdog(4.0e6);
    start_block();
    irq_must = 0;

    // reset values
    read_value(CORE_STATUS_ADDR, value);
    matrices = int'(value[11:8]);
    if (matrices < 4 || matrices > 12)
      abort_run($sformatf("CORE_STATUS gives NUM_MATRICES %0d", matrices));
    if ((value & ~32'h0000_0F00) != 0)
      fail($sformatf("CORE_STATUS after reset %h", value));
    read_expect(CTRL_ADDR, 32'h0, '1, "after reset");
    read_expect(STATUS_ADDR, 32'h0, '1, "after reset");
    read_expect(IRQ_ENABLE_ADDR, 32'h0, '1, "after reset");
    read_expect(FRAME_SIZE_ADDR, {5'd0, 11'd1080, 5'd0, 11'd1920}, '1, "after reset");
    read_expect(REGULARIZATION_ADDR, 32'h0, '1, "after reset");
    read_expect(ZONE_STEP_ADDR, 32'h0, '1, "after reset");
    read_expect(DEFAULT_POSITION_ADDR, 32'h0, '1, "after reset");
    for (int m = 0; m < matrices; m++)
      for (int k = 0; k < 9; k++)
        read_expect(matrix_address(m, k), (k % 4 == 0) ? 32'h100 : 32'h0, '1, "matrix after reset");

    // field widths and read-back
    foreach (pattern_list[p]) begin
      pattern = pattern_list[p];
      write_ok(FRAME_SIZE_ADDR, pattern);
      read_expect(FRAME_SIZE_ADDR, pattern & 32'h07FF_07FF, '1, "read-back");
      write_ok(REGULARIZATION_ADDR, pattern);
      read_expect(REGULARIZATION_ADDR, pattern & 32'h0000_FFFF, '1, "read-back");
      write_ok(ZONE_STEP_ADDR, pattern);
      read_expect(ZONE_STEP_ADDR, pattern & 32'h3FFF_3FFF, '1, "read-back");
      write_ok(DEFAULT_POSITION_ADDR, pattern);
      read_expect(DEFAULT_POSITION_ADDR, pattern & 32'h0000_0FFF, '1, "read-back");
      write_ok(IRQ_ENABLE_ADDR, pattern & 32'hFFFF_FFF8);
      read_expect(IRQ_ENABLE_ADDR, 32'h0, '1, "read-back");
      write_ok(IRQ_ENABLE_ADDR, pattern);
      read_expect(IRQ_ENABLE_ADDR, pattern & 32'h7, '1, "read-back");
    end
    write_ok(IRQ_ENABLE_ADDR, 32'h0);
    for (int m = 0; m < matrices; m++)
      for (int k = 0; k < 9; k++)
        write_ok(matrix_address(m, k), {20'hFFFFF, mix(32'(m), 32'(k), 32'd3)[11:0]}, "matrix");
    for (int m = 0; m < matrices; m++)
      for (int k = 0; k < 9; k++)
        read_expect(matrix_address(m, k), {20'd0, mix(32'(m), 32'(k), 32'd3)[11:0]}, '1, "matrix read-back");
    for (int z = 0; z < ZONES; z++)
      write_ok(zone_address(z), {16'hDEAD, zone_pattern(z, 1)}, "zone");
    for (int z = 0; z < ZONES; z++)
      read_expect(zone_address(z), {16'd0, zone_pattern(z, 1)}, '1, "zone read-back");

    // back-to-back transfers, each address phase in the last cycle of the one before
    ids.delete();
    ahb_post(1'b1, DEFAULT_POSITION_ADDR, 32'h123, id);
    ids.push_back(id);
    ahb_post(1'b0, DEFAULT_POSITION_ADDR, '0, id);
    ids.push_back(id);
    ahb_post(1'b1, REGULARIZATION_ADDR, 32'h4567, id);
    ids.push_back(id);
    ahb_post(1'b0, zone_address(5), '0, id);
    ids.push_back(id);
    ahb_post(1'b0, REGULARIZATION_ADDR, '0, id, 3'd2, 2'b11);
    ids.push_back(id);
    ahb_post(1'b1, IRQ_ENABLE_ADDR, 32'h2, id);
    ids.push_back(id);
    ahb_post(1'b0, IRQ_ENABLE_ADDR, '0, id, 3'd2, 2'b11);
    ids.push_back(id);
    ahb_post(1'b1, IRQ_ENABLE_ADDR, 32'h0, id);
    ids.push_back(id);
    ahb_wait(id);
    foreach (ids[i])
      if (ahb_result_resp[ids[i]] != RESP_OKAY)
        fail($sformatf("back-to-back transfer %0d: %s", i, resp_name(ahb_result_resp[ids[i]])));
    if (ahb_result_data[ids[1]] !== 32'h123 || ahb_result_data[ids[3]] !== {16'd0, zone_pattern(5, 1)}
        || ahb_result_data[ids[4]] !== 32'h4567 || ahb_result_data[ids[6]] !== 32'h2)
      fail($sformatf("back-to-back reads: %h %h %h %h", ahb_result_data[ids[1]],
                     ahb_result_data[ids[3]], ahb_result_data[ids[4]], ahb_result_data[ids[6]]));
    shadow_default = 32'h123;

    // an address phase while another slave holds hready low is not taken
    write_ok(DEFAULT_POSITION_ADDR, 32'h777);
    ahb_post(1'b1, DEFAULT_POSITION_ADDR, 32'h321, id);
    while (ahb_address_id != id)
      hclk_sync();
    hready_force_low = 1'b1;
    hclk_cycles(5);
    #1.0;
    hready_force_low = 1'b0;
    ahb_wait(id);
    if (ahb_result_resp[id] != RESP_OKAY)
      fail("write after hready low");
    read_expect(DEFAULT_POSITION_ADDR, 32'h321, '1, "after a held address phase");
    write_ok(DEFAULT_POSITION_ADDR, 32'h777);

    // unselected, idle and busy transfers do nothing
    ahb_post(1'b1, DEFAULT_POSITION_ADDR, 32'h999, id, 3'd2, 2'b10, 1'b0);
    ahb_post(1'b1, DEFAULT_POSITION_ADDR, 32'h998, id, 3'd2, 2'b00, 1'b1);
    ahb_post(1'b1, DEFAULT_POSITION_ADDR, 32'h997, id, 3'd2, 2'b01, 1'b1);
    ahb_post(1'b0, DEFAULT_POSITION_ADDR, '0, id);
    ahb_wait(id);
    if (ahb_result_data[id] !== 32'h777)
      fail($sformatf("an unselected, idle or busy transfer wrote DEFAULT_POSITION (%h)",
                     ahb_result_data[id]));

    // sizes other than a word, and unaligned words
    foreach (sizes[i]) begin
      write_error_sized(DEFAULT_POSITION_ADDR, 32'h111, sizes[i], "not a word");
      read_error(DEFAULT_POSITION_ADDR, sizes[i], "not a word");
      write_error_sized(zone_address(9), 32'h111, sizes[i], "not a word");
    end
    for (int offset = 1; offset < 4; offset++) begin
      write_error_sized(DEFAULT_POSITION_ADDR + 12'(offset), 32'h111, 3'd2, "unaligned");
      read_error(DEFAULT_POSITION_ADDR + 12'(offset), 3'd2, "unaligned");
      write_error_sized(matrix_address(1, 2) + 12'(offset), 32'h111, 3'd2, "unaligned");
    end
    write_error_sized(IRQ_ENABLE_ADDR, 32'h7, 3'd0, "not a word");
    write_error_sized(STATUS_ADDR + 12'd2, 32'h7, 3'd2, "unaligned");
    read_expect(DEFAULT_POSITION_ADDR, 32'h777, '1, "after refused writes");
    read_expect(zone_address(9), {16'd0, zone_pattern(9, 1)}, '1, "after refused writes");
    read_expect(matrix_address(1, 2), {20'd0, mix(32'd1, 32'd2, 32'd3)[11:0]}, '1, "after refused writes");
    read_expect(IRQ_ENABLE_ADDR, 32'h0, '1, "after refused writes");

    // addresses outside the map, matrices beyond NUM_MATRICES, zones beyond 143
    unmapped = '{12'h020, 12'h024, 12'h040, 12'h0FC, 12'h124, 12'h13C, 12'h400, 12'h4FC,
                 12'h7FC, 12'hA40, 12'hA44, 12'hBFC, 12'hFFC};
    unmapped.push_back(matrix_address(matrices, 0));
    unmapped.push_back(matrix_address(matrices, 8));
    unmapped.push_back(matrix_address(matrices - 1, 9));
    if (matrices < 12)
      unmapped.push_back(matrix_address(11, 4));
    foreach (unmapped[i]) begin
      read_error(unmapped[i], 3'd2, "outside the map");
      write_error_sized(unmapped[i], 32'h0000_0FFF, 3'd2, "outside the map");
    end
    for (int m = 0; m < matrices; m++)
      for (int k = 0; k < 9; k++)
        read_expect(matrix_address(m, k), {20'd0, mix(32'(m), 32'(k), 32'd3)[11:0]}, '1,
                    "after writes outside the map");
    foreach (zone_probe_list[i])
      read_expect(zone_address(zone_probe_list[i]), {16'd0, zone_pattern(zone_probe_list[i], 1)}, '1,
                  "after writes outside the map");
    read_expect(DEFAULT_POSITION_ADDR, 32'h777, '1, "after writes outside the map");
    read_expect(REGULARIZATION_ADDR, 32'h4567, '1, "after writes outside the map");

    // read-only register
    write_expect(CORE_STATUS_ADDR, 32'hFFFF_FFFF, RESP_ERROR, "read-only");
    read_core_status(3'b000, 3'b111, "after a write to CORE_STATUS");

    // CTRL written 0 requests nothing
    write_ok(CTRL_ADDR, 32'h0);
    read_expect(CTRL_ADDR, 32'h0, '1, "after writing 0");

    // settings for the frames below: all zone positions 0, so the grid gives position 0
    write_ok(FRAME_SIZE_ADDR, SIZE_64_104);
    write_ok(REGULARIZATION_ADDR, 32'd100);
    write_ok(ZONE_STEP_ADDR, 32'h3C00_3A00);
    write_ok(DEFAULT_POSITION_ADDR, 32'h2C3);
    for (int m = 0; m < matrices; m++) begin
      for (int k = 0; k < 9; k++)
        coefficients[k] = ahb_test_coefficient(m, k);
      program_matrix(m, coefficients);
    end
    for (int z = 0; z < ZONES; z++)
      write_ok(zone_address(z), 32'h0, "zone");

    // while a commit is pending, settings and CTRL refuse writes
    commit();
    read_expect(CTRL_ADDR, 32'h1, '1, "commit pending");
    write_expect(CTRL_ADDR, 32'h1, RESP_ERROR, "commit pending");
    write_expect(CTRL_ADDR, 32'h0, RESP_ERROR, "commit pending");
    write_expect(FRAME_SIZE_ADDR, 32'h0080_0080, RESP_ERROR, "commit pending");
    write_expect(REGULARIZATION_ADDR, 32'h1, RESP_ERROR, "commit pending");
    write_expect(ZONE_STEP_ADDR, 32'h1, RESP_ERROR, "commit pending");
    write_expect(DEFAULT_POSITION_ADDR, 32'h5, RESP_ERROR, "commit pending");
    write_expect(matrix_address(0, 0), 32'h55, RESP_ERROR, "commit pending");
    write_expect(matrix_address(matrices - 1, 8), 32'h55, RESP_ERROR, "commit pending");
    write_expect(zone_address(3), 32'h1234, RESP_ERROR, "commit pending");
    write_ok(IRQ_ENABLE_ADDR, 32'h0, "commit pending");
    write_ok(STATUS_ADDR, 32'h0, "commit pending");
    read_expect(CTRL_ADDR, 32'h1, '1, "commit pending");
    read_expect(FRAME_SIZE_ADDR, SIZE_64_104, '1, "after refused writes");
    read_expect(REGULARIZATION_ADDR, 32'd100, '1, "after refused writes");
    read_expect(ZONE_STEP_ADDR, 32'h3C00_3A00, '1, "after refused writes");
    read_expect(DEFAULT_POSITION_ADDR, 32'h2C3, '1, "after refused writes");
    read_expect(matrix_address(0, 0), {20'd0, 12'(ahb_test_coefficient(0, 0))}, '1, "after refused writes");
    read_expect(matrix_address(matrices - 1, 8), {20'd0, 12'(ahb_test_coefficient(matrices - 1, 8))}, '1,
                "after refused writes");
    read_expect(zone_address(3), 32'h0, '1, "after refused writes");
    read_core_status(3'b000, 3'b111, "commit pending");

    // frames: default, grid, grid and short, default at the top clamp, grid
    queue_frame(0, 64, 104, 40, 1'b1);
    queue_frame(1, 64, 104);
    queue_frame(2, 64, 60);
    wait_commit_taken();
    read_expect(STATUS_ADDR, 32'h4, 32'h4, "commit taken");
    read_core_status(3'b010, 3'b111, "frame 0");
    wait_stream(1, 8);
    read_core_status(3'b011, 3'b111, "frame 1");
    for (int z = 0; z < ZONES; z++)
      write_ok(zone_address(z), 32'h0, "zone");
    write_ok(DEFAULT_POSITION_ADDR, 32'hFFF);
    wait_stream(2, 8);
    read_core_status(3'b011, 3'b111, "frame 2");
    commit();
    queue_frame(3, 64, 104);
    queue_frame(4, 64, 104, 40, 1'b1);
    wait_stream(3, 8);
    read_core_status(3'b010, 3'b111, "frame 3");
    wait_commit_taken();
    wait_stream(4, 8);
    read_core_status(3'b011, 3'b111, "frame 4");
    stream_frames_until_done();
    clk_cycles(2000);
    read_expect(STATUS_ADDR, 32'h7, '1, "after the frames");

    // irq follows STATUS and IRQ_ENABLE
    irq_must = -1;
    write_and_check_irq(IRQ_ENABLE_ADDR, 32'h1, 1'b0, 1'b1);
    write_and_check_irq(IRQ_ENABLE_ADDR, 32'h2, 1'b1, 1'b1);
    write_and_check_irq(IRQ_ENABLE_ADDR, 32'h4, 1'b1, 1'b1);
    write_and_check_irq(IRQ_ENABLE_ADDR, 32'h0, 1'b1, 1'b0);
    write_and_check_irq(STATUS_ADDR, 32'h0, 1'b0, 1'b0);
    write_and_check_irq(STATUS_ADDR, 32'hFFFF_FFF8, 1'b0, 1'b0);
    read_expect(STATUS_ADDR, 32'h7, '1, "after writes of 0");
    write_and_check_irq(IRQ_ENABLE_ADDR, 32'h2, 1'b0, 1'b1);
    write_and_check_irq(STATUS_ADDR, 32'h2, 1'b1, 1'b0);
    read_expect(STATUS_ADDR, 32'h5, '1, "after clearing FRAME_ERROR");
    write_and_check_irq(IRQ_ENABLE_ADDR, 32'h5, 1'b0, 1'b1);
    write_and_check_irq(STATUS_ADDR, 32'h1, 1'b1, 1'b1);
    read_expect(STATUS_ADDR, 32'h4, '1, "after clearing FRAME_DONE");
    write_and_check_irq(STATUS_ADDR, 32'h4, 1'b1, 1'b0);
    read_expect(STATUS_ADDR, 32'h0, '1, "after clearing COMMIT_TAKEN");
    write_ok(IRQ_ENABLE_ADDR, 32'h7);
    irq_must = 0;

    // BIST owns the memories: zone table refused, zone table no longer committed
    read_core_status(3'b011, 3'b111, "before BIST");
    plan_bist_window(320, 0);
    clk_cycles(6);
    ahb_access(1'b0, zone_address(3), '0, resp, rdata);
    if (resp != RESP_ERROR)
      fail($sformatf("zone table read during BIST: %s", resp_name(resp)));
    write_expect(zone_address(3), 32'h4321, RESP_ERROR, "during BIST");
    read_core_status(3'b100, 3'b110, "during BIST");
    read_expect(matrix_address(2, 4), {20'd0, 12'(ahb_test_coefficient(2, 4))}, '1, "during BIST");
    while (bist_ops.size() != 0)
      clk_sync();
    clk_cycles(8);
    read_core_status(3'b000, 3'b110, "after BIST");
    read_expect(zone_address(3), 32'h0, '1, "after BIST");
    zone_bist_sweep();
    bist_cancels_commit();
    finish_run();
  endtask

  // a commit pending when BIST starts is cancelled, and the frames after BIST stay on the
  // default position until a zone table is committed again and a complete frame has followed
  task automatic bist_cancels_commit();
    int changed [9] = '{224, 48, -20, 12, 270, -30, -36, 26, 290};

    read_expect(STATUS_ADDR, 32'h0, '1, "before the commit that BIST cancels");
    write_ok(DEFAULT_POSITION_ADDR, 32'h0A5);
    program_matrix(matrices - 1, changed);
    for (int z = 0; z < ZONES; z++)
      write_ok(zone_address(z), 32'h0, "zone");
    commit();
    read_expect(CTRL_ADDR, 32'h1, '1, "before BIST");

    plan_bist_window(600, 0);
    clk_cycles(6);
    write_expect(CTRL_ADDR, 32'h1, RESP_ERROR, "during BIST");
    write_expect(CTRL_ADDR, 32'h0, RESP_ERROR, "during BIST");
    read_expect(CTRL_ADDR, 32'h0, '1, "during BIST, the commit cancelled");
    write_ok(DEFAULT_POSITION_ADDR, 32'h0C6, "during BIST, the commit cancelled");
    read_core_status(3'b100, 3'b110, "during BIST");
    if (bist_ops.size() < 4)
      fail("bench: the BIST window ended before the accesses meant for it");
    while (bist_ops.size() != 0)
      clk_sync();
    clk_cycles(8);
    read_expect(CTRL_ADDR, 32'h0, '1, "after BIST");
    read_expect(DEFAULT_POSITION_ADDR, 32'h0C6, '1, "after BIST");
    hclk_cycles(8);
    read_expect(STATUS_ADDR, 32'h0, '1, "after BIST cancelled the commit");
    // bit 0 still belongs to the last frame, which began before BIST
    read_core_status(3'b000, 3'b110, "after BIST cancelled the commit");

    // two frames on the old default position, then a new commit and one more default frame
    irq_must = -1;
    queue_frame(5, 64, 104, 40, 1'b1);
    queue_frame(6, 64, 104);
    wait_stream(5, 8);
    read_core_status(3'b000, 3'b111, "first frame after BIST");
    wait_stream(6, 40);
    read_core_status(3'b000, 3'b111, "second frame after BIST");
    read_expect(STATUS_ADDR, 32'h1, 32'h7, "second frame after BIST");
    for (int z = 0; z < ZONES; z++)
      write_ok(zone_address(z), 32'h0, "zone");
    commit();
    queue_frame(7, 64, 104);
    queue_frame(8, 64, 104, 40, 1'b1);
    wait_commit_taken();
    wait_stream(7, 20);
    read_core_status(3'b010, 3'b111, "frame that takes the commit after BIST");
    wait_stream(8, 8);
    read_core_status(3'b011, 3'b111, "second frame after the commit");
    stream_frames_until_done();
    clk_cycles(2000);
    read_expect(STATUS_ADDR, 32'h5, '1, "after the frames that follow BIST");
  endtask

  // A commit sampled by a start of frame, then BIST before the statistics unit has taken it.
  // The commit is taken, but the zone table stays uncommitted, so no frame after BIST uses the
  // grid until firmware writes the table and commits again
  task automatic test_bist_commit();
    int coefficients [9];
    ahb_resp_t resp_during_bist;
    logic [31:0] rdata_during_bist;
    int changed [9] = '{236, 40, -20, 6, 262, -12, -30, 18, 280};

    start_watchdog(4.0e6);
    start_block();
    read_matrices();
    irq_must = 0;

    // settings with every zone position 0, so the grid gives position 0
    write_ok(FRAME_SIZE_ADDR, SIZE_128_104);
    write_ok(REGULARIZATION_ADDR, 32'd100);
    write_ok(ZONE_STEP_ADDR, 32'h3C00_3A00);
    write_ok(DEFAULT_POSITION_ADDR, 32'h2C3);
    for (int m = 0; m < matrices; m++) begin
      for (int k = 0; k < 9; k++)
        coefficients[k] = ahb_test_coefficient(m, k);
      program_matrix(m, coefficients);
    end
    for (int z = 0; z < ZONES; z++)
      write_ok(zone_address(z), 32'h0, "zone");
    commit();
    queue_frame(0, 128, 104, 40, 1'b1);
    queue_frame(1, 128, 104);
    wait_commit_taken();
    wait_stream(1, 8);
    read_core_status(3'b011, 3'b111, "frame 1");

    // new default position and matrix, sampled by the start of frame 2
    write_ok(DEFAULT_POSITION_ADDR, 32'h0A5);
    program_matrix(matrices - 1, changed);
    commit();
    queue_frame(2, 128, 104);
    wait_stream(2, 0);
    read_expect(CTRL_ADDR, 32'h1, '1, "sampled by frame 2, before the statistics unit takes it");

    // frame 1's flush is still running when bist_en rises
    plan_bist_window(400, 0);
    clk_cycles(6);
    read_core_status(3'b100, 3'b110, "during BIST");
    write_expect(CTRL_ADDR, 32'h1, RESP_ERROR, "during BIST");
    ahb_access(1'b0, zone_address(3), '0, resp_during_bist, rdata_during_bist);
    if (resp_during_bist != RESP_ERROR)
      fail($sformatf("zone table read during BIST: %s", resp_name(resp_during_bist)));
    if (bist_ops.size() < 4)
      fail("bench: the BIST window ended before the accesses meant for it");
    while (bist_ops.size() != 0)
      clk_sync();
    clk_cycles(8);
    wait_commit_taken();
    read_core_status(3'b000, 3'b110, "after BIST took the sampled commit");

    // frames of the same size: 3 follows BIST, 4 and 5 follow frames without a committed table
    queue_frame(3, 128, 104);
    queue_frame(4, 128, 104, 40, 1'b1);
    queue_frame(5, 128, 104);
    wait_stream(3, 8);
    read_core_status(3'b000, 3'b111, "frame 3, after BIST");
    wait_stream(4, 8);
    read_core_status(3'b000, 3'b111, "frame 4, after a frame without a committed zone table");
    wait_stream(5, 8);
    read_core_status(3'b000, 3'b111, "frame 5, after a frame without a committed zone table");

    // a new table and commit, then one complete frame before the grid is used
    for (int z = 0; z < ZONES; z++)
      write_ok(zone_address(z), 32'h0, "zone");
    commit();
    queue_frame(6, 128, 104);
    queue_frame(7, 128, 104);
    wait_commit_taken();
    wait_stream(6, 40);
    read_core_status(3'b010, 3'b111, "frame 6, which takes the new commit");
    wait_stream(7, 8);
    read_core_status(3'b011, 3'b111, "frame 7");
    stream_frames_until_done();
    clk_cycles(2000);
    read_expect(STATUS_ADDR, 32'h5, 32'h7, "after the frames");
    finish_run();
  endtask

  // a bist_en pulse of one cycle lets no BIST request through, so the zone table keeps its words
  function automatic void bist_pulse();
    bist_op_t op;
    op = bist_request(1'b1, 1'b0, 3'd7, 9'd0, '0, '0);
    op.men = 1'b0;
    bist_ops.push_back(op);
    op.en = 1'b0;
    bist_ops.push_back(op);
  endfunction

  // zone accesses met by a one-cycle bist_en pulse at every offset from the start of the data
  // phase, across the whole bridge crossing. Each access ends ERROR and changes nothing, or
  // ends OKAY and is performed
  task automatic zone_bist_sweep();
    localparam int OFFSETS = 14;
    localparam int PASSES = 4;
    localparam int FIRST_ZONE = 40;
    logic [15:0] zone_value [ZONES];
    logic [15:0] value;
    logic [31:0] rdata;
    int zone;
    int other;
    int id;
    int read_errors;
    int write_errors;
    int trials;

    for (int z = FIRST_ZONE; z < FIRST_ZONE + OFFSETS; z++) begin
      zone_value[z] = zone_pattern(z, 6);
      write_ok(zone_address(z), {16'd0, zone_value[z]}, "before the BIST pulses");
    end
    read_errors = 0;
    write_errors = 0;
    trials = 0;
    for (int pass = 0; pass < PASSES; pass++) begin
      for (int offset = 0; offset < OFFSETS; offset++) begin
        zone = FIRST_ZONE + offset;
        other = FIRST_ZONE + (offset + 1) % OFFSETS;

        // read, after a read of another word so that stale data would show
        read_expect(zone_address(other), {16'd0, zone_value[other]}, '1, "between the BIST pulses");
        ahb_post(1'b0, zone_address(zone), '0, id);
        while (ahb_data_id != id && ahb_completed <= id)
          hclk_sync();
        clk_cycles(offset);
        bist_pulse();
        ahb_wait(id);
        if (ahb_result_resp[id] == RESP_ERROR)
          read_errors++;
        else if (ahb_result_data[id] !== {16'd0, zone_value[zone]})
          fail($sformatf("zone %0d read OKAY across a bist_en pulse %0d clk cycles into the data phase: %h, expected %h",
                         zone, offset, ahb_result_data[id], zone_value[zone]));

        // write, then read back with BIST idle
        value = zone_pattern(zone, 7 + pass);
        clk_cycles(4);
        ahb_post(1'b1, zone_address(zone), {16'd0, value}, id);
        while (ahb_data_id != id && ahb_completed <= id)
          hclk_sync();
        clk_cycles(offset);
        bist_pulse();
        ahb_wait(id);
        clk_cycles(4);
        read_value(zone_address(zone), rdata);
        if (ahb_result_resp[id] == RESP_ERROR) begin
          write_errors++;
          if (rdata[15:0] !== zone_value[zone])
            fail($sformatf("zone %0d write of %h ended ERROR across a bist_en pulse %0d clk cycles into the data phase, but reads %h (was %h)",
                           zone, value, offset, rdata[15:0], zone_value[zone]));
        end else if (rdata[15:0] !== value) begin
          fail($sformatf("zone %0d write of %h ended OKAY across a bist_en pulse %0d clk cycles into the data phase, but reads %h",
                         zone, value, offset, rdata[15:0]));
        end
        // later checks start from what the word holds, so that one fault is reported once
        zone_value[zone] = rdata[15:0];
        trials++;
      end
    end
    $display("zone accesses across a bist_en pulse: %0d of %0d reads and %0d of %0d writes ended ERROR",
             read_errors, trials, write_errors, trials);
    if (read_errors == 0 || write_errors == 0 || read_errors == trials || write_errors == trials)
      fail("bench: the bist_en pulses do not sweep across the zone accesses");
  endtask

  // the acceptance edge after a reset is only checked while pixels arrive in every cycle
  task automatic check_streaming(string what);
    if (!stream_busy || stream_request.bubbles)
      fail($sformatf("bench: no gapless stream around %s", what));
  endtask

  // a core reset alone, in mid-frame and in mid-transfer
  task automatic test_reset_core();
    logic [31:0] value;
    ahb_resp_t first_resp;
    int id;
    realtime release_time;
    realtime bound;
    ahb_resp_t resp;
    logic [31:0] rdata;
    logic done;

    start_watchdog(4.0e6);
    start_block();
    read_matrices();
    program_all_matrices_equal(reset_matrix);
    write_ok(FRAME_SIZE_ADDR, SIZE_64_104);
    write_ok(IRQ_ENABLE_ADDR, 32'h7);
    commit();
    queue_frame(0, 64, 104, 40, 1'b1);
    queue_frame(1, 64, 104);
    wait_commit_taken();
    wait_stream(1, 20);
    read_expect(STATUS_ADDR, 32'h5, '1, "after the first frame");
    if (irq !== 1'b1)
      fail("irq low with FRAME_DONE and COMMIT_TAKEN set and enabled");
    write_and_check_irq(STATUS_ADDR, 32'h7, 1'b1, 1'b0);
    read_expect(STATUS_ADDR, 32'h0, '1, "after clearing");
    irq_must = 0;
    hold_frames = 1'b1;

    // frame done once and commit taken once: both toggles are odd
    wait_stream(1, 40);
    ahb_post(1'b0, REGULARIZATION_ADDR, '0, id);
    while (ahb_data_id != id)
      hclk_sync();
    avoid_clk_edges();
    check_streaming("the core reset");
    rst_n = 1'b0;
    ahb_wait(id);
    if (ahb_result_resp[id] != RESP_ERROR)
      fail($sformatf("transfer cut by the core reset ended %s", resp_name(ahb_result_resp[id])));
    write_expect(IRQ_ENABLE_ADDR, 32'h0, RESP_ERROR, "core in reset");
    read_error(STATUS_ADDR, 3'd2, "core in reset");
    read_error(CTRL_ADDR, 3'd2, "core in reset");
    write_expect(DEFAULT_POSITION_ADDR, 32'h44, RESP_ERROR, "core in reset");
    write_expect(zone_address(4), 32'h44, RESP_ERROR, "core in reset");
    clk_cycles(3);

    // the first cycle after the release already carries a transfer, to ZONE_STEP, and the
    // retries go to REGULARIZATION, so that a first transfer ended ERROR is seen to change nothing
    @(posedge hclk);
    #1.0;
    avoid_clk_edges();
    rst_n = 1'b1;
    release_time = $realtime;
    bound = release_time + 3.0 * clk_period + 6.0 * hclk_period;
    done = 1'b0;
    first_resp = RESP_ABORT;
    for (int attempt = 0; attempt < 12 && !done; attempt++) begin
      if (attempt == 0)
        ahb_post(1'b1, ZONE_STEP_ADDR, 32'h0ABC_0DEF, id);
      else
        ahb_post(1'b1, REGULARIZATION_ADDR, 32'h1234, id);
      ahb_wait(id);
      if (attempt == 0) begin
        first_resp = ahb_result_resp[id];
        if (ahb_result_time[id] - release_time > hclk_period)
          fail($sformatf("bench: the first transfer was addressed %0.3f ns after the core reset ended",
                         ahb_result_time[id] - release_time));
      end
      if (ahb_result_resp[id] == RESP_OKAY)
        done = 1'b1;
      else if (ahb_result_time[id] > bound)
        fail($sformatf("transfer addressed %0.3f ns after the core reset ended got %s",
                       ahb_result_time[id] - release_time, resp_name(ahb_result_resp[id])));
    end
    if (!done)
      fail("no transfer performed after the core reset");
    else
      $display("core reset: first transfer %s, transfer performed when addressed %0.3f ns after the release",
               resp_name(first_resp), ahb_result_time[id] - release_time);
    if (first_resp == RESP_OKAY) begin
      read_expect(ZONE_STEP_ADDR, 32'h0ABC_0DEF, '1, "written in the first cycle after the core reset");
      read_expect(REGULARIZATION_ADDR, 32'h0, '1, "after the core reset");
    end else begin
      read_expect(ZONE_STEP_ADDR, 32'h0, '1, "write refused in the first cycle after the core reset");
      read_expect(REGULARIZATION_ADDR, 32'h1234, '1, "written after the core reset");
    end
    read_expect(IRQ_ENABLE_ADDR, 32'h7, '1, "write refused during the core reset");
    read_expect(FRAME_SIZE_ADDR, {5'd0, 11'd1080, 5'd0, 11'd1920}, '1, "after the core reset");
    read_expect(DEFAULT_POSITION_ADDR, 32'h0, '1, "after the core reset");
    read_expect(matrix_address(0, 0), 32'h100, '1, "after the core reset");
    read_core_status(3'b000, 3'b111, "after the core reset");
    hclk_cycles(20);
    read_expect(STATUS_ADDR, 32'h0, '1, "no event from the core reset, odd toggles");

    // two frames done, two commits and one frame error: done and commit even, error odd
    write_ok(FRAME_SIZE_ADDR, SIZE_64_104);
    irq_must = -1;
    commit();
    queue_frame(2, 64, 104);
    queue_frame(3, 64, 104, 40, 1'b1);
    queue_frame(4, 64, 50);
    queue_frame(5, 64, 104);
    hold_frames = 1'b0;
    wait_commit_taken();
    wait_stream(3, 20);
    write_ok(REGULARIZATION_ADDR, 32'h5);
    commit();
    wait_stream(5, 30);
    wait_commit_taken();
    read_expect(STATUS_ADDR, 32'h7, '1, "before the second core reset");
    write_and_check_irq(STATUS_ADDR, 32'h7, 1'b1, 1'b0);
    read_expect(STATUS_ADDR, 32'h0, '1, "after clearing");
    irq_must = 0;
    hold_frames = 1'b1;

    // a core reset of one clk period in the first data cycle of a write
    wait_stream(5, 40);
    ahb_post(1'b1, DEFAULT_POSITION_ADDR, 32'h155, id);
    while (ahb_data_id != id)
      hclk_sync();
    avoid_clk_edges();
    check_streaming("the short core reset");
    rst_n = 1'b0;
    #(clk_period);
    rst_n = 1'b1;
    release_time = $realtime;
    bound = release_time + 3.0 * clk_period + 6.0 * hclk_period;
    ahb_wait(id);
    if (ahb_result_resp[id] != RESP_ERROR)
      fail($sformatf("transfer cut by a short core reset ended %s", resp_name(ahb_result_resp[id])));
    done = 1'b0;
    for (int attempt = 0; attempt < 12 && !done; attempt++) begin
      ahb_post(1'b0, DEFAULT_POSITION_ADDR, '0, id);
      ahb_wait(id);
      if (ahb_result_resp[id] == RESP_OKAY) begin
        done = 1'b1;
        if (ahb_result_data[id] !== 32'h0)
          fail($sformatf("DEFAULT_POSITION %h after a write cut by the core reset",
                         ahb_result_data[id]));
      end else if (ahb_result_time[id] > bound) begin
        fail($sformatf("transfer addressed %0.3f ns after the core reset ended got %s",
                       ahb_result_time[id] - release_time, resp_name(ahb_result_resp[id])));
      end
    end
    if (!done)
      fail("no transfer performed after the short core reset");
    else
      $display("short core reset: transfer performed when addressed %0.3f ns after the release",
               ahb_result_time[id] - release_time);
    read_expect(FRAME_SIZE_ADDR, {5'd0, 11'd1080, 5'd0, 11'd1920}, '1, "after the short core reset");
    read_expect(REGULARIZATION_ADDR, 32'h0, '1, "after the short core reset");
    read_expect(ZONE_STEP_ADDR, 32'h0, '1, "after the short core reset");
    read_expect(CTRL_ADDR, 32'h0, '1, "after the short core reset");
    read_expect(matrix_address(0, 0), 32'h100, '1, "after the short core reset");
    hclk_cycles(20);
    read_expect(STATUS_ADDR, 32'h0, '1, "no event from the core reset, even toggles");

    // test mode takes the core out of reset at the first edge
    clk_cycles(100);
    avoid_clk_edges();
    test_mode = 1'b1;
    clk_cycles(2);
    avoid_clk_edges();
    rst_n = 1'b0;
    clk_cycles(3);
    avoid_clk_edges();
    rst_n = 1'b1;
    clk_cycles(4);
    check_streaming("the core reset in test mode");
    avoid_clk_edges();
    test_mode = 1'b0;
    hclk_cycles(20);
    read_expect(STATUS_ADDR, 32'h0, '1, "after the core reset in test mode");

    // events still arrive, and a core reset keeps STATUS and irq
    irq_must = -1;
    write_ok(FRAME_SIZE_ADDR, SIZE_64_104);
    commit();
    queue_frame(6, 64, 104);
    queue_frame(7, 64, 104);
    hold_frames = 1'b0;
    wait_commit_taken();
    stream_frames_until_done();
    clk_cycles(2000);
    read_expect(STATUS_ADDR, 32'h5, '1, "after two more frames");
    irq_must = 1;
    avoid_clk_edges();
    rst_n = 1'b0;
    clk_cycles(20);
    avoid_clk_edges();
    rst_n = 1'b1;
    hclk_cycles(20);
    read_expect(STATUS_ADDR, 32'h5, '1, "kept through a core reset");
    finish_run();
  endtask

  function automatic void check_first_cycle(int id, realtime release_time);
    if (!ahb_result_time.exists(id) || ahb_result_time[id] - release_time > hclk_period)
      fail("bench: the transfer after the AHB reset was not addressed in its first hclk cycle");
  endfunction

  // an AHB reset alone, while the core streams
  task automatic test_reset_ahb();
    realtime release_time;
    int id;
    int ids [$];
    int cut;
    logic [15:0] seen;
    logic [31:0] value;

    start_watchdog(4.0e6);
    start_block();
    read_matrices();
    program_all_matrices_equal(ahb_reset_matrix);
    write_ok(FRAME_SIZE_ADDR, SIZE_64_104);
    commit();
    queue_frame(0, 64, 104, 40, 1'b1);
    queue_frame(1, 64, 104);
    queue_frame(2, 64, 104);
    queue_frame(3, 64, 104, 40, 1'b1);
    wait_commit_taken();
    for (int z = 0; z < ZONES; z++)
      write_ok(zone_address(z), {16'd0, zone_pattern(z, 2)}, "zone");
    write_ok(IRQ_ENABLE_ADDR, 32'h7);
    wait_stream(1, 20);
    read_expect(STATUS_ADDR, 32'h5, '1, "after the first frame");
    write_and_check_irq(STATUS_ADDR, 32'h7, 1'b1, 1'b0);
    read_expect(STATUS_ADDR, 32'h0, '1, "after clearing");
    irq_must = 0;

    // zone writes around the end of block row 0, when the statistics read the zone table
    wait_stream(1, 30);
    ids.delete();
    for (int z = 0; z < 24; z++) begin
      ahb_post(1'b1, zone_address(z), {16'd0, zone_pattern(z, 3)}, id);
      ids.push_back(id);
    end
    wait_stream(1, 32);
    clk_cycles(6);
    while (ahb_data_id < ids[0])
      hclk_sync();
    @(negedge hclk);
    #1.0;
    cut = ahb_data_id;
    check_streaming("the AHB reset");
    hresetn = 1'b0;
    hclk_cycles(3);
    #1.0;
    hresetn = 1'b1;
    release_time = $realtime;
    ahb_post(1'b1, REGULARIZATION_ADDR, 32'hBEEF, id);
    ahb_wait(id);
    check_first_cycle(id, release_time);
    if (ahb_result_resp[id] != RESP_OKAY)
      fail($sformatf("transfer in the first cycle after the AHB reset: %s",
                     resp_name(ahb_result_resp[id])));
    read_expect(REGULARIZATION_ADDR, 32'hBEEF, '1, "written after the AHB reset");
    read_expect(STATUS_ADDR, 32'h0, '1, "after the AHB reset");
    read_expect(IRQ_ENABLE_ADDR, 32'h0, '1, "after the AHB reset");
    write_ok(IRQ_ENABLE_ADDR, 32'h7);
    hclk_cycles(30);
    read_expect(STATUS_ADDR, 32'h0, '1, "no event from the AHB reset, odd toggles");
    foreach (ids[i]) begin
      read_value(zone_address(i), value);
      seen = value[15:0];
      if (ahb_result_resp[ids[i]] == RESP_OKAY) begin
        if (seen !== zone_pattern(i, 3))
          fail($sformatf("zone %0d %h after its write ended OKAY", i, seen));
      end else if (ids[i] == cut) begin
        if (seen !== zone_pattern(i, 3) && seen !== zone_pattern(i, 2))
          fail($sformatf("zone %0d %h after its write was cut by the AHB reset", i, seen));
      end else if (seen !== zone_pattern(i, 2)) begin
        fail($sformatf("zone %0d %h though its write never started", i, seen));
      end
    end
    if (cut < 0)
      fail("bench: the AHB reset did not cut a zone write");
    else
      $display("AHB reset cut the write of zone %0d", cut - ids[0]);
    read_expect(zone_address(24), {16'd0, zone_pattern(24, 2)}, '1, "beside the cut writes");

    // frame 1 done after the reset is still reported
    irq_must = -1;
    wait_stream(2, 20);
    read_expect(STATUS_ADDR, 32'h1, '1, "frame done after the AHB reset");
    if (irq !== 1'b1)
      fail("irq low with FRAME_DONE set and enabled");
    write_and_check_irq(STATUS_ADDR, 32'h7, 1'b1, 1'b0);
    irq_must = 0;

    // second reset in a bridge write, with two frames done: even toggles
    wait_stream(2, 40);
    ahb_post(1'b1, ZONE_STEP_ADDR, 32'h0123_0456, id);
    while (ahb_data_id != id)
      hclk_sync();
    @(negedge hclk);
    #1.0;
    hresetn = 1'b0;
    hclk_cycles(2);
    #1.0;
    hresetn = 1'b1;
    release_time = $realtime;
    ahb_post(1'b1, zone_address(5), 32'h7777, id);
    ahb_wait(id);
    check_first_cycle(id, release_time);
    if (ahb_result_resp[id] != RESP_OKAY)
      fail($sformatf("zone write in the first cycle after the AHB reset: %s",
                     resp_name(ahb_result_resp[id])));
    read_expect(zone_address(5), 32'h7777, '1, "written after the AHB reset");
    read_value(ZONE_STEP_ADDR, value);
    if (value !== 32'h0 && value !== 32'h0123_0456)
      fail($sformatf("ZONE_STEP %h after a write cut by the AHB reset", value));
    read_expect(FRAME_SIZE_ADDR, SIZE_64_104, '1, "after the AHB reset");
    read_expect(REGULARIZATION_ADDR, 32'hBEEF, '1, "after the AHB reset");
    read_expect(DEFAULT_POSITION_ADDR, 32'h0, '1, "after the AHB reset");
    read_expect(zone_address(30), {16'd0, zone_pattern(30, 2)}, '1, "after the AHB reset");
    read_expect(STATUS_ADDR, 32'h0, '1, "after the AHB reset");
    read_expect(IRQ_ENABLE_ADDR, 32'h0, '1, "after the AHB reset");
    write_ok(IRQ_ENABLE_ADDR, 32'h7);
    hclk_cycles(30);
    read_expect(STATUS_ADDR, 32'h0, '1, "no event from the AHB reset, even toggles");
    irq_must = -1;
    wait_stream(3, 20);
    read_expect(STATUS_ADDR, 32'h1, '1, "frame done after the second AHB reset");
    stream_frames_until_done();
    clk_cycles(2000);
    reset_cuts_zone_write();
    finish_run();
  endtask

  // AHB resets that cut a zone write around the time the core takes it. The reply of the cut
  // write can reach hclk after the drain, so the transfers that follow at once must not take it
  task automatic reset_cuts_zone_write();
    localparam int TRIALS = 48;
    localparam int FIRST_ZONE = 60;
    int id;
    int write_id;
    int read_id;
    int zone;
    logic [31:0] value;
    logic [31:0] written;

    write_ok(IRQ_ENABLE_ADDR, 32'h0);
    hclk_cycles(2);
    irq_must = 0;
    for (int trial = 0; trial < TRIALS; trial++) begin
      zone = FIRST_ZONE + trial;
      ahb_post(1'b1, zone_address(zone), {16'd0, zone_pattern(zone, 4)}, id);
      while (ahb_data_id != id && ahb_completed <= id)
        hclk_sync();
      repeat ((trial / 8) % 3)
        @(negedge hclk);
      @(negedge hclk);
      #(1.0 + 1.6 * (trial % 8));
      hresetn = 1'b0;
      hclk_cycles(1 + trial / 24);
      #1.0;
      hresetn = 1'b1;

      written = 32'(trial * 37 + 5);
      ahb_post(1'b1, DEFAULT_POSITION_ADDR, written, write_id);
      ahb_post(1'b0, DEFAULT_POSITION_ADDR, '0, read_id);
      ahb_wait(read_id);
      if (ahb_result_resp[write_id] != RESP_OKAY || ahb_result_resp[read_id] != RESP_OKAY
          || ahb_result_data[read_id] !== written)
        fail($sformatf("after an AHB reset that cut a zone write (trial %0d): write %s, read %s %h, expected %h",
                       trial, resp_name(ahb_result_resp[write_id]), resp_name(ahb_result_resp[read_id]),
                       ahb_result_data[read_id], written));
      read_value(zone_address(zone), value);
      if (value !== {16'd0, zone_pattern(zone, 2)} && value !== {16'd0, zone_pattern(zone, 4)})
        fail($sformatf("zone %0d %h after its write was cut by the AHB reset (trial %0d)", zone, value,
                       trial));
      clk_cycles(20);
    end
    hclk_cycles(30);
    read_expect(STATUS_ADDR, 32'h0, '1, "after the AHB resets that cut zone writes");
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    $display("test %s, clk period %0.3f ns", test_name, clk_period);
    case (test_name)
      "workload", "commits", "sizes", "flat", "clamp", "errors", "bist", "widths":
        run_case("tests/cases", test_name);
      "full_hd": run_case("build/bench/cases", "full_hd");
      "ahb": test_ahb();
      "bist_commit": test_bist_commit();
      "reset_core": test_reset_core();
      "reset_ahb": test_reset_ahb();
      default: abort_run({"unknown test ", test_name});
    endcase
  end

endmodule
