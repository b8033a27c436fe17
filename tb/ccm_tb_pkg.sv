package ccm_tb_pkg;

  // register map
  localparam logic [11:0] CTRL_ADDR = 12'h000;
  localparam logic [11:0] STATUS_ADDR = 12'h004;
  localparam logic [11:0] IRQ_ENABLE_ADDR = 12'h008;
  localparam logic [11:0] FRAME_SIZE_ADDR = 12'h00C;
  localparam logic [11:0] REGULARIZATION_ADDR = 12'h010;
  localparam logic [11:0] ZONE_STEP_ADDR = 12'h014;
  localparam logic [11:0] DEFAULT_POSITION_ADDR = 12'h018;
  localparam logic [11:0] CORE_STATUS_ADDR = 12'h01C;
  localparam logic [11:0] MATRIX_BASE = 12'h100;
  localparam logic [11:0] ZONE_BASE = 12'h800;

  localparam int MAX_MATRICES = 12;
  localparam int ZONES = 144;
  localparam int LATENCY = 11;

  typedef logic signed [11:0] coefficient_t;
  typedef coefficient_t matrix_table_t [0:MAX_MATRICES-1][0:8];

  typedef enum int {RESP_OKAY, RESP_ERROR, RESP_ABORT} ahb_resp_t;

  function automatic string resp_name(ahb_resp_t resp);
    case (resp)
      RESP_OKAY: return "OKAY";
      RESP_ERROR: return "ERROR";
      default: return "ABORT";
    endcase
  endfunction

  function automatic logic [11:0] matrix_address(int matrix, int coefficient);
    return MATRIX_BASE + 12'(64 * matrix) + 12'(4 * coefficient);
  endfunction

  function automatic logic [11:0] zone_address(int zone);
    return ZONE_BASE + 12'(4 * zone);
  endfunction

  // position and matrix interpolation, then the 3x3 product
  function automatic logic [29:0] correct_pixel(logic [29:0] rgb, int position, int matrices,
                                                matrix_table_t table_in);
    int clamped;
    int index;
    int fraction;
    int index_next;
    int coefficient [0:8];
    int colour [0:2];
    int result [0:2];
    int sum;

    clamped = position;
    if (clamped < 0)
      clamped = 0;
    if (clamped > 256 * (matrices - 1))
      clamped = 256 * (matrices - 1);
    index = clamped >>> 8;
    fraction = clamped & 255;
    index_next = (index + 1 < matrices) ? index + 1 : matrices - 1;

    for (int k = 0; k < 9; k++) begin
      int low = int'(table_in[index][k]);
      int high = int'(table_in[index_next][k]);
      coefficient[k] = low + ((fraction * (high - low)) >>> 8);
    end

    colour[0] = int'(rgb[29:20]);
    colour[1] = int'(rgb[19:10]);
    colour[2] = int'(rgb[9:0]);
    for (int row = 0; row < 3; row++) begin
      sum = coefficient[3 * row] * colour[0] + coefficient[3 * row + 1] * colour[1]
          + coefficient[3 * row + 2] * colour[2] + 128;
      sum = sum >>> 8;
      if (sum < 0)
        sum = 0;
      if (sum > 1023)
        sum = 1023;
      result[row] = sum;
    end
    return {10'(result[0]), 10'(result[1]), 10'(result[2])};
  endfunction

  // deterministic bit mixer for stimulus, independent of the simulator's seed
  function automatic logic [31:0] mix(logic [31:0] a, logic [31:0] b, logic [31:0] c);
    logic [31:0] h;
    h = a * 32'h9E3779B1 ^ b * 32'h85EBCA77 ^ c * 32'hC2B2AE3D;
    h = h ^ (h >> 15);
    h = h * 32'h2C1B3C6D;
    h = h ^ (h >> 12);
    h = h * 32'h297A2D39;
    h = h ^ (h >> 15);
    return h;
  endfunction

  // gradients, a bright disc, dark bars and saturated corners
  function automatic logic [29:0] test_pixel(int frame, int x, int y);
    logic [31:0] noise;
    int red;
    int green;
    int blue;
    int dx;
    int dy;

    noise = mix(32'(frame), 32'(x), 32'(y));
    red = (x * 13 + y * 3 + frame * 97) & 1023;
    green = (y * 9 + 200 + frame * 31) & 1023;
    blue = ((x ^ y) * 7 + frame * 53) & 1023;
    dx = x - 40;
    dy = y - 48;
    if (dx * dx + dy * dy < 400) begin
      red = 900 + int'(noise[5:0]);
      green = 880 + int'(noise[11:6]);
      blue = 860 + int'(noise[17:12]);
    end
    if (((x >> 3) & 3) == 2 && y > 60) begin
      red = int'(noise[4:0]);
      green = int'(noise[9:5]);
      blue = int'(noise[14:10]);
    end
    if (x < 4 && y < 4)
      return (x + y) % 2 == 0 ? 30'h3FFF_FFFF : 30'h0;
    return {10'(red), 10'(green), 10'(blue)};
  endfunction

endpackage
