// =============================================================================
// duc_model.sv    Bit-exact reference model of the corrector
// =============================================================================

package duc_model_pkg;

  // ===========================================================================
  // Sizes and formats
  // ===========================================================================

  localparam int REAR_PIXELS    = 976;
  localparam int FRONT_PIXELS   = 960;
  localparam int OVERLAP        = 8;
  localparam int COARSE_COLUMNS = 244;
  localparam int RECORDS        = 122;
  localparam int PACKET_WORDS   = 733;
  localparam int FRONT_LEAD     = 16;
  localparam int BLUR_TAPS      = 3;
  localparam int BLUR_REACH     = BLUR_TAPS / 2;
  localparam int REAR_LATENCY   = 5;
  localparam int FRONT_LATENCY  = 16;
  localparam int COMMIT_LEAD    = 32;
  localparam int LEVEL_MAX      = 8191;
  localparam int BLUR_MAX       = 65535;
  localparam int RATIO_ONE      = 16384;
  localparam int UNITY_GAIN     = 512;
  localparam int MAX_CANDIDATES = 4;

  // The design frees a bank a few cycles after the event at which the model frees it, so a
  // bank choice that two releases this close together could decide is marked unsure.
  localparam int BANK_SLACK     = 8;

  // coef_tready rises within 5 cycles of the edge that frees a bank, so it is low for no longer
  // while a word can be taken; the model frees a bank at that edge or up to one cycle later
  localparam int READY_LAG      = 6;

  // commit and clear requests are taken as done this long after the write
  localparam real SETTLE_NS     = 2000.0;

  // status bits
  localparam int PACKET_ERROR   = 0;
  localparam int COEF_MISSING   = 1;
  localparam int COEF_STALE     = 2;
  localparam int REAR_FORMAT    = 3;
  localparam int FRONT_FORMAT   = 4;
  localparam int BLUR_OVERRUN   = 5;
  localparam int CFG_LOADED     = 6;
  localparam int RING_FRAMING   = 7;
  localparam int BUSY           = 8;
  localparam int STATUS_BITS    = 9;

  // register addresses
  localparam logic [7:0] ADDR_ID          = 8'h00;
  localparam logic [7:0] ADDR_CONTROL     = 8'h01;
  localparam logic [7:0] ADDR_STATUS      = 8'h02;
  localparam logic [7:0] ADDR_FRAME_LINES = 8'h03;
  localparam logic [7:0] ADDR_REAR_MIN    = 8'h04;
  localparam logic [7:0] ADDR_REAR_MAX    = 8'h05;
  localparam logic [7:0] ADDR_BLUR_K0     = 8'h06;
  localparam logic [7:0] ADDR_BLUR_K1     = 8'h07;
  localparam logic [7:0] ADDR_BLUR_K2     = 8'h08;
  localparam logic [15:0] ID_VALUE        = 16'hDC01;

  typedef struct packed {
    logic [11:0] frame_lines;
    logic [11:0] rear_min;
    logic [11:0] rear_max;
    logic [11:0] blur_k0;
    logic [11:0] blur_k1;
    logic [11:0] blur_k2;
  } duc_config_t;

  localparam duc_config_t RESET_CONFIG = '{
    frame_lines: 12'd2160,
    rear_min:    12'd0,
    rear_max:    12'd4095,
    blur_k0:     12'd2048,
    blur_k1:     12'd1024,
    blur_k2:     12'd0
  };

  // pins of one clk_pix cycle, as the design samples them
  typedef struct packed {
    logic        reset_n;
    logic        rear_valid;
    logic        rear_sof;
    logic        rear_sol;
    logic [11:0] rear_data;
    logic        front_valid;
    logic        front_sof;
    logic        front_sol;
    logic [35:0] front_data;
    logic        coef_valid;
    logic        coef_last;
    logic        coef_ready;
    logic [31:0] coef_data;
  } pixel_pins_t;

  // one expected video output pixel, one value per configuration candidate
  typedef struct packed {
    longint                in_cycle;
    int                    group;
    int                    line;
    int                    column;
    logic                  sof;
    logic                  sol;
    int                    requested;
    int                    achieved;
    int                    ratio;
    logic [35:0]           input_data;
    logic [MAX_CANDIDATES-1:0][35:0] data;
  } video_expect_t;

  // one expected ring output packet
  typedef struct packed {
    longint      in_cycle;
    longint      request_ps;
    logic [31:0] bytes;
    logic [31:0] care;
    logic        status_read;
  } ring_expect_t;

  // ===========================================================================
  // Rear arithmetic
  // ===========================================================================

  function automatic int clamp(int value, int low, int high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  function automatic int offset_value(int raw);
    return (raw & 512) != 0 ? (raw & 1023) - 1024 : (raw & 1023);
  endfunction

  function automatic int rear_requested(int level, int gain, int offset);
    return clamp(((level * gain + 256) >>> 9) + offset, 0, LEVEL_MAX);
  endfunction

  function automatic int rear_achieved(int requested, int rear_min, int rear_max);
    int lifted;
    lifted = requested > rear_min ? requested : rear_min;
    return lifted < rear_max ? lifted : rear_max;
  endfunction

  // ===========================================================================
  // Coefficient planes
  // ===========================================================================

  function automatic int dpcm_value(logic [37:0] group, int index);
    int value;
    value = int'(group[9:0]);
    for (int k = 1; k <= index; k++)
      value += int'($signed(group[10 + 4 * (k - 1) +: 4]));
    return value & 1023;
  endfunction

  function automatic int header_rear_line(logic [31:0] header);
    return int'(header[11:0]);
  endfunction

  function automatic int header_front_line(logic [31:0] header);
    return int'(header[27:16]);
  endfunction

  function automatic bit header_consistent(logic [31:0] header, int frame_lines);
    bit rear_present;
    bit front_present;
    rear_present  = header[12];
    front_present = header[28];
    if (!rear_present && !front_present)
      return 0;
    if (rear_present && header_rear_line(header) >= frame_lines)
      return 0;
    if (front_present && header_front_line(header) >= frame_lines)
      return 0;
    if (rear_present && front_present && header_front_line(header) != header_rear_line(header) - FRONT_LEAD)
      return 0;
    return 1;
  endfunction

  // side of a committed bank
  localparam int SIDE_RELEASED = 0;
  localparam int SIDE_PRESENT  = 1;
  localparam int SIDE_NEXT     = 2;
  localparam int SIDE_STARTED  = 3;

  // A side is judged at commit against its stream's current line, -1 before the first frame.
  // ended tells that the other stream has shown the current line's frame to have ended.
  function automatic int side_at_commit(int line, int current, bit ended, int frame_lines);
    bit running;
    running = current >= 0 && current < frame_lines - 1 && !ended;
    if (current >= 0 && !ended && line == current)
      return SIDE_RELEASED;
    if (running && line > current)
      return SIDE_PRESENT;
    if (line <= 1)
      return SIDE_NEXT;
    return SIDE_RELEASED;
  endfunction

  // ===========================================================================
  // Coarse sums and blur
  // ===========================================================================

  function automatic int coarse_term(int four_pixel_sum);
    return four_pixel_sum >> 1;
  endfunction

  // blur_k2 and the far taps take part at five taps only
  function automatic int blur_pass(duc_config_t cfg, int centre, int near_sum, int far_sum);
    longint total;
    total = longint'(cfg.blur_k0) * centre + longint'(cfg.blur_k1) * near_sum + 2048;
    if (BLUR_TAPS == 5)
      total += longint'(cfg.blur_k2) * far_sum;
    total = total >>> 12;
    return total > BLUR_MAX ? BLUR_MAX : int'(total);
  endfunction

  // ===========================================================================
  // Interpolation
  // ===========================================================================

  function automatic void column_taps(int x, output int left, output int weight_left, output int weight_right);
    int p;
    int cc;
    p  = x + OVERLAP;
    cc = p >> 2;
    case (p & 3)
      0: begin left = cc - 1; weight_left = 3; weight_right = 5; end
      1: begin left = cc - 1; weight_left = 1; weight_right = 7; end
      2: begin left = cc;     weight_left = 7; weight_right = 1; end
      default: begin left = cc; weight_left = 5; weight_right = 3; end
    endcase
  endfunction

  function automatic void row_taps(int y, int last, output int top, output int bottom,
                                   output int weight_top, output int weight_bottom);
    int rr;
    rr = y >> 2;
    case (y & 3)
      0: begin top = rr - 1; bottom = rr;     weight_top = 3; weight_bottom = 5; end
      1: begin top = rr - 1; bottom = rr;     weight_top = 1; weight_bottom = 7; end
      2: begin top = rr;     bottom = rr + 1; weight_top = 7; weight_bottom = 1; end
      default: begin top = rr; bottom = rr + 1; weight_top = 5; weight_bottom = 3; end
    endcase
    top    = clamp(top, 0, last);
    bottom = clamp(bottom, 0, last);
  endfunction

  function automatic int interpolate(int top_left, int top_right, int bottom_left, int bottom_right,
                                     int weight_top, int weight_bottom, int weight_left, int weight_right);
    int vertical_left;
    int vertical_right;
    int horizontal;
    vertical_left  = weight_top * top_left  + weight_bottom * bottom_left;
    vertical_right = weight_top * top_right + weight_bottom * bottom_right;
    horizontal     = weight_left * vertical_left + weight_right * vertical_right;
    return (horizontal + 32) >> 6;
  endfunction

  // ===========================================================================
  // Ratio
  // ===========================================================================

  function automatic int reciprocal_entry(int j);
    return ((1 << 23) + 64 + j) / (2 * (64 + j));
  endfunction

  function automatic int leading_zeros16(int value);
    for (int bit_index = 15; bit_index >= 0; bit_index--)
      if (value[bit_index])
        return 15 - bit_index;
    return 16;
  endfunction

  function automatic int ratio(int requested, int achieved);
    int     shift;
    int     mantissa;
    int     index;
    int     fraction;
    int     reciprocal;
    longint product;
    if (achieved == 0)
      return requested == 0 ? RATIO_ONE : 65535;
    shift      = leading_zeros16(achieved);
    mantissa   = (achieved << shift) & 65535;
    index      = (mantissa >> 9) & 63;
    fraction   = mantissa & 511;
    reciprocal = reciprocal_entry(index)
               - (((reciprocal_entry(index) - reciprocal_entry(index + 1)) * fraction) >> 9);
    product    = (longint'(requested) * reciprocal) >>> (17 - shift);
    return product > 65535 ? 65535 : int'(product);
  endfunction

  // ===========================================================================
  // Front output
  // ===========================================================================

  function automatic int front_channel(int level, int gain, int ratio_value);
    longint scaled;
    scaled = (longint'(level) * gain * ratio_value + (longint'(1) << 22)) >>> 23;
    return scaled > 4095 ? 4095 : int'(scaled);
  endfunction

  // ===========================================================================
  // Hand-worked cases
  // ===========================================================================

  function automatic int self_test();
    int failures;
    duc_config_t cfg;
    failures = 0;
    cfg      = RESET_CONFIG;

    // peak white, gain 1.125
    if (rear_requested(4000, 576, 0) != 4500)              failures++;
    if (rear_achieved(4500, 0, 4095) != 4095)              failures++;
    if (rear_achieved(10, 300, 200) != 200)                failures++;
    if (rear_requested(4095, 1023, 511) != 8191)           failures++;
    if (rear_requested(5, 512, offset_value(1000)) != 0)   failures++;
    if (blur_pass(cfg, 36000, 72000, 72000) != 36000)      failures++;
    cfg.blur_k2 = 12'd4095;
    if (blur_pass(cfg, 36000, 72000, 72000) != (BLUR_TAPS == 5 ? 65535 : 36000)) failures++;
    cfg.blur_k2 = 12'd0;
    if (ratio(36000, 32760) != 18004)                      failures++;
    if (front_channel(3000, 512, 18004) != 3297)           failures++;

    // black area and saturation
    if (ratio(0, 0) != RATIO_ONE)                          failures++;
    if (ratio(5, 0) != 65535)                              failures++;
    if (ratio(100, 100) != 16383)                          failures++;
    if (ratio(65535, 1) != 65535)                          failures++;
    if (front_channel(1234, 700, RATIO_ONE) != 1687)       failures++;
    if (reciprocal_entry(0) != 65536)                      failures++;
    if (reciprocal_entry(63) != 33026)                     failures++;
    if (reciprocal_entry(64) != 32768)                     failures++;
    cfg.blur_k0 = 2560;
    if (blur_pass(cfg, 65528, 131056, 131056) != 65535)    failures++;
    cfg.blur_k0 = 1536;
    if (blur_pass(cfg, 1000, 2000, 0) != 875)              failures++;

    // DPCM wraps modulo 1024
    if (dpcm_value({{7{4'd7}}, 10'd1020}, 1) != 3)   failures++;
    if (dpcm_value({{7{4'hF}}, 10'd0}, 7) != 1017)   failures++;

    // sides at commit
    if (side_at_commit(12, 11, 0, 32) != SIDE_PRESENT)     failures++;
    if (side_at_commit(11, 11, 0, 32) != SIDE_RELEASED)    failures++;
    if (side_at_commit(11, 11, 1, 32) != SIDE_RELEASED)    failures++;
    if (side_at_commit(10, 11, 0, 32) != SIDE_RELEASED)    failures++;
    if (side_at_commit(0, 31, 0, 32) != SIDE_NEXT)         failures++;
    if (side_at_commit(1, 31, 0, 32) != SIDE_NEXT)         failures++;
    if (side_at_commit(2, 31, 0, 32) != SIDE_RELEASED)     failures++;
    if (side_at_commit(0, 5, 0, 16) != SIDE_NEXT)          failures++;
    if (side_at_commit(6, 5, 1, 16) != SIDE_RELEASED)      failures++;
    if (side_at_commit(1, 1, 1, 16) != SIDE_NEXT)          failures++;
    if (side_at_commit(1, 0, 0, 16) != SIDE_PRESENT)       failures++;
    if (side_at_commit(0, -1, 0, 16) != SIDE_NEXT)         failures++;
    if (side_at_commit(3, -1, 0, 16) != SIDE_RELEASED)     failures++;
    if (side_at_commit(15, 14, 0, 16) != SIDE_PRESENT)     failures++;
    if (side_at_commit(15, 15, 0, 16) != SIDE_RELEASED)    failures++;
    if (!header_consistent(32'h1000_1000 | 32'd20 | (32'd4 << 16), 32)) failures++;
    if (header_consistent(32'h1000_1000 | 32'd20 | (32'd5 << 16), 32))  failures++;
    return failures;
  endfunction

  // ===========================================================================
  // One rear frame: coarse sums and blurred rows
  // ===========================================================================

  class frame_data;
    duc_config_t cfg;
    int          rows;
    int          rows_done;
    bit          malformed;
    int          coarse_requested[];
    int          coarse_achieved[];
    int          row_requested[COARSE_COLUMNS];
    int          row_achieved[COARSE_COLUMNS];
    int          line_requested[COARSE_COLUMNS];
    int          line_achieved[COARSE_COLUMNS];
    int          blurred_requested[];
    int          blurred_achieved[];
    bit          blur_ready[];

    function new(duc_config_t config_in);
      cfg       = config_in;
      rows      = int'(config_in.frame_lines) / 4;
      if (rows < 1)
        rows = 1;
      rows_done = 0;
      malformed = 0;
      coarse_requested  = new[rows * COARSE_COLUMNS];
      coarse_achieved   = new[rows * COARSE_COLUMNS];
      blurred_requested = new[rows * COARSE_COLUMNS];
      blurred_achieved  = new[rows * COARSE_COLUMNS];
      blur_ready        = new[rows];
      foreach (blur_ready[r])
        blur_ready[r] = 0;
      for (int c = 0; c < COARSE_COLUMNS; c++) begin
        row_requested[c]  = 0;
        row_achieved[c]   = 0;
        line_requested[c] = 0;
        line_achieved[c]  = 0;
      end
    endfunction

    function void add_pixel(int line, int p, int requested, int achieved);
      int column;
      column = p >> 2;
      line_requested[column] += requested;
      line_achieved[column]  += achieved;
      if ((p & 3) == 3) begin
        row_requested[column] += coarse_term(line_requested[column]);
        row_achieved[column]  += coarse_term(line_achieved[column]);
        line_requested[column] = 0;
        line_achieved[column]  = 0;
      end
      if (p == REAR_PIXELS - 1 && (line & 3) == 3 && (line >> 2) < rows) begin
        for (int c = 0; c < COARSE_COLUMNS; c++) begin
          coarse_requested[(line >> 2) * COARSE_COLUMNS + c] = row_requested[c];
          coarse_achieved[(line >> 2) * COARSE_COLUMNS + c]  = row_achieved[c];
          row_requested[c] = 0;
          row_achieved[c]  = 0;
        end
        rows_done = (line >> 2) + 1;
      end
    endfunction

    function int coarse(bit achieved_level, int row, int column);
      int index;
      index = clamp(row, 0, rows - 1) * COARSE_COLUMNS + column;
      return achieved_level ? coarse_achieved[index] : coarse_requested[index];
    endfunction

    // vertical pass over all 244 columns, then horizontal pass for columns 1 to 242; rows and
    // columns beyond the frame repeat the nearest one
    function bit make_blur_row(int row);
      int vertical_requested[COARSE_COLUMNS];
      int vertical_achieved[COARSE_COLUMNS];
      int needed;
      needed = clamp(row + BLUR_REACH, 0, rows - 1);
      if (rows_done <= needed)
        return 0;
      for (int c = 0; c < COARSE_COLUMNS; c++) begin
        vertical_requested[c] = blur_pass(cfg, coarse(0, row, c),
                                          coarse(0, row - 1, c) + coarse(0, row + 1, c),
                                          coarse(0, row - 2, c) + coarse(0, row + 2, c));
        vertical_achieved[c]  = blur_pass(cfg, coarse(1, row, c),
                                          coarse(1, row - 1, c) + coarse(1, row + 1, c),
                                          coarse(1, row - 2, c) + coarse(1, row + 2, c));
      end
      for (int c = 1; c <= COARSE_COLUMNS - 2; c++) begin
        blurred_requested[row * COARSE_COLUMNS + c] =
          blur_pass(cfg, vertical_requested[c],
                    vertical_requested[c - 1] + vertical_requested[c + 1],
                    vertical_requested[clamp(c - 2, 0, COARSE_COLUMNS - 1)]
                    + vertical_requested[clamp(c + 2, 0, COARSE_COLUMNS - 1)]);
        blurred_achieved[row * COARSE_COLUMNS + c] =
          blur_pass(cfg, vertical_achieved[c],
                    vertical_achieved[c - 1] + vertical_achieved[c + 1],
                    vertical_achieved[clamp(c - 2, 0, COARSE_COLUMNS - 1)]
                    + vertical_achieved[clamp(c + 2, 0, COARSE_COLUMNS - 1)]);
      end
      blur_ready[row] = 1;
      return 1;
    endfunction

    function int blurred(bit achieved_level, int row, int column);
      if (!blur_ready[row])
        void'(make_blur_row(row));
      return achieved_level ? blurred_achieved[row * COARSE_COLUMNS + column]
                            : blurred_requested[row * COARSE_COLUMNS + column];
    endfunction

    function bit rows_available(int y);
      int top;
      int bottom;
      int weight_top;
      int weight_bottom;
      row_taps(y, rows - 1, top, bottom, weight_top, weight_bottom);
      return rows_done > clamp(bottom + BLUR_REACH, 0, rows - 1);
    endfunction

    function void levels(int y, int x, output int requested, output int achieved);
      int top;
      int bottom;
      int weight_top;
      int weight_bottom;
      int left;
      int weight_left;
      int weight_right;
      row_taps(y, rows - 1, top, bottom, weight_top, weight_bottom);
      column_taps(x, left, weight_left, weight_right);
      requested = interpolate(blurred(0, top, left), blurred(0, top, left + 1),
                              blurred(0, bottom, left), blurred(0, bottom, left + 1),
                              weight_top, weight_bottom, weight_left, weight_right);
      achieved  = interpolate(blurred(1, top, left), blurred(1, top, left + 1),
                              blurred(1, bottom, left), blurred(1, bottom, left + 1),
                              weight_top, weight_bottom, weight_left, weight_right);
    endfunction

    function logic [35:0] front_pixel(int y, int x, logic [35:0] data, int gain_r, int gain_g, int gain_b,
                                      output int ratio_value, output int requested, output int achieved);
      levels(y, x, requested, achieved);
      ratio_value = ratio(requested, achieved);
      return {12'(front_channel(int'(data[35:24]), gain_b, ratio_value)),
              12'(front_channel(int'(data[23:12]), gain_g, ratio_value)),
              12'(front_channel(int'(data[11:0]),  gain_r, ratio_value))};
    endfunction
  endclass

  // ===========================================================================
  // One committed coefficient bank
  // ===========================================================================

  class coef_bank;
    logic [31:0] words[PACKET_WORDS];

    // record r holds packet words 1 + 6r to 6 + 6r, word 0 in bits 31:0
    function logic [37:0] group(int record, int field);
      logic [191:0] bits;
      for (int w = 0; w < 6; w++)
        bits[32 * w +: 32] = words[1 + 6 * record + w];
      return bits[38 * field +: 38];
    endfunction

    bit          rear_present;
    bit          front_present;
    int          rear_side;
    int          front_side;
    bit          judged;
    bit          rear_in_use;
    bit          front_in_use;
    bit          served;
    int          rear_line;
    int          front_line;
    int          id;
    bit          id_sure;
    longint      commit_cycle;
  endclass

  // ===========================================================================
  // Block model, stepped once per clk_pix and once per ring_clk cycle
  // ===========================================================================

  class duc_model;
    int          errors;
    int          bench_errors;
    bit          trace;

    // ring-side registers and the possible contents of the staging copy
    duc_config_t ring_regs;
    duc_config_t option_config[$];
    bit          option_loaded[$];
    int          option_epoch;
    duc_config_t pending_config[$];
    bit          pending_commit;
    bit          pending_clear;
    bit          pending_maybe;
    bit          pending_reset_option;
    real         pending_ns;

    // status: value, unknown flag and time of the last change
    bit          status_value[STATUS_BITS];
    bit          status_unknown[STATUS_BITS];
    real         status_change_ns[STATUS_BITS];

    // pixel-domain reset
    bit          pix_reset_low;
    longint      pix_release_cycle;
    duc_config_t working;

    // coefficient writer; bank 0 is bank A
    bit          drop_mode;
    bit          drop_long;
    logic [31:0] packet[$];
    coef_bank    banks[$];
    int          writing_bank;
    bit          writing_sure;
    longint      bank_free_cycle[2];
    longint      last_commit_cycle;
    longint      last_release_cycle;
    longint      ready_owed_since;   // -1 while none is owed, -2 once a late rise is reported
    int          packets_committed;
    int          packets_rejected;
    int          packets_stale;
    int          double_named;
    int          double_named_later_in_a;

    // current lines for the bank rules, -1 until a stream is within a frame
    int          rear_current;
    int          front_current;
    bit          rear_ended;
    bit          front_ended;

    // rear stream
    bit          rear_in_frame;
    bit          rear_line_open;
    bit          rear_checked;
    int          rear_line;
    int          rear_count;
    longint      rear_line_start;
    coef_bank    rear_bank;
    int          rear_gain[REAR_PIXELS];
    int          rear_offset[REAR_PIXELS];
    frame_data   rear_frames[MAX_CANDIDATES];
    int          rear_candidates;
    int          rear_group;
    int          rear_frames_started;
    int          rear_lines_with_coef[$];

    // front stream
    bit          front_check_off;
    bit          front_armed;
    bit          front_in_frame;
    bit          front_line_open;
    bit          front_checked;
    int          front_line;
    int          front_count;
    longint      front_line_start;
    coef_bank    front_bank;
    int          front_gain[3][FRONT_PIXELS];
    frame_data   front_frames[MAX_CANDIDATES];
    int          front_candidates;
    int          front_group;
    int          front_lines_with_coef[$];

    // candidate groups: bit i set while candidate i still matches the outputs
    logic [MAX_CANDIDATES-1:0] group_alive[int];
    int          group_count;
    int          rear_group_epoch;

    // expectations
    video_expect_t rear_queue[$];
    video_expect_t front_queue[$];
    ring_expect_t  ring_queue[$];

    // ring input
    bit          ring_reset_low;
    longint      ring_release_cycle;
    int          ring_count;
    logic [7:0]  ring_bytes[4];

    function new();
      errors        = 0;
      bench_errors  = 0;
      trace         = 0;
      ring_regs     = RESET_CONFIG;
      working       = RESET_CONFIG;
      option_config.push_back(RESET_CONFIG);
      option_loaded.push_back(0);
      option_epoch  = 0;
      pending_commit = 0;
      pending_clear  = 0;
      pending_maybe  = 0;
      pending_reset_option = 0;
      for (int b = 0; b < STATUS_BITS; b++) begin
        status_value[b]     = 0;
        status_unknown[b]   = 0;
        status_change_ns[b] = 0.0;
      end
      pix_reset_low      = 1;
      pix_release_cycle  = -10;
      drop_mode          = 1;
      drop_long          = 0;
      writing_bank       = -1;
      writing_sure       = 1;
      bank_free_cycle[0] = -1000;
      bank_free_cycle[1] = -1000;
      double_named       = 0;
      double_named_later_in_a = 0;
      rear_current       = -1;
      front_current      = -1;
      rear_ended         = 0;
      front_ended        = 0;
      last_commit_cycle  = -1000;
      last_release_cycle = -1000;
      ready_owed_since   = -1;
      packets_committed  = 0;
      packets_rejected   = 0;
      packets_stale      = 0;
      rear_in_frame      = 0;
      rear_line_open     = 0;
      rear_checked       = 0;
      rear_candidates    = 0;
      rear_group         = -1;
      rear_frames_started = 0;
      front_check_off    = 0;
      front_armed        = 0;
      front_in_frame     = 0;
      front_line_open    = 0;
      front_checked      = 0;
      front_candidates   = 0;
      front_group        = -1;
      group_count        = 0;
      ring_reset_low     = 1;
      ring_release_cycle = -10;
      ring_count         = 0;
      rear_matched       = 0;
      front_matched      = 0;
      rear_latency_max   = 0;
      front_latency_max  = 0;
      ring_matched       = 0;
      ring_delay         = 0;
      rear_relaxed_until = 0;
      front_relaxed_until = 0;
      rear_group_epoch   = 0;
      pending_ns         = 0.0;
      rear_line          = 0;
      rear_count         = 0;
      rear_line_start    = 0;
      front_line         = 0;
      front_count        = 0;
      front_line_start   = 0;
      rear_bank          = null;
      front_bank         = null;
      for (int i = 0; i < 4; i++)
        ring_bytes[i] = 8'h00;
    endfunction

    // -------------------------------------------------------------------------
    // Reporting
    // -------------------------------------------------------------------------

    // each class of mismatch is counted, and its first few are printed
    int    class_count[string];
    string class_first[string];

    function void fail_in(string kind, string text);
      errors++;
      if (!class_count.exists(kind)) begin
        class_count[kind] = 0;
        class_first[kind] = $sformatf("%0t: %s", $realtime, text);
      end
      class_count[kind]++;
      if (class_count[kind] <= 5)
        $display("MISMATCH %0t: %s", $realtime, text);
    endfunction

    function void fail(string text);
      fail_in("other", text);
    endfunction

    function void summary();
      foreach (class_count[kind])
        $display("SUMMARY %0d %s mismatches, first at %s", class_count[kind], kind, class_first[kind]);
    endfunction

    function void bench_fail(string text);
      bench_errors++;
      fail_in("bench rule", {"bench rule broken: ", text});
    endfunction

    // -------------------------------------------------------------------------
    // Status bits
    // -------------------------------------------------------------------------

    // an event inside a pending clear may or may not survive it
    function void status_event(int status_bit, real now);
      if (!status_value[status_bit] || status_unknown[status_bit])
        status_change_ns[status_bit] = now;
      status_value[status_bit]   = 1;
      status_unknown[status_bit] = pending_commit && pending_clear && status_bit != RING_FRAMING;
      if (status_unknown[status_bit])
        status_change_ns[status_bit] = now;
    endfunction

    function void status_force(int status_bit, bit value, real now);
      if (status_value[status_bit] != value || status_unknown[status_bit])
        status_change_ns[status_bit] = now;
      status_value[status_bit]   = value;
      status_unknown[status_bit] = 0;
    endfunction

    function void status_forget(int status_bit, real now);
      status_unknown[status_bit]   = 1;
      status_change_ns[status_bit] = now;
    endfunction

    function void update_loaded(real now);
      bit all_loaded;
      bit none_loaded;
      all_loaded  = 1;
      none_loaded = 1;
      foreach (option_loaded[i]) begin
        if (option_loaded[i])
          none_loaded = 0;
        else
          all_loaded = 0;
      end
      if (pending_commit) begin
        none_loaded = 0;
        if (pending_maybe || pending_reset_option)
          all_loaded = 0;
      end
      if (all_loaded)
        status_force(CFG_LOADED, 1, now);
      else if (none_loaded)
        status_force(CFG_LOADED, 0, now);
      else
        status_forget(CFG_LOADED, now);
    endfunction

    // -------------------------------------------------------------------------
    // Staging options
    // -------------------------------------------------------------------------

    function void add_option(duc_config_t cfg, bit loaded);
      foreach (option_config[i])
        if (option_config[i] == cfg && option_loaded[i] == loaded)
          return;
      option_config.push_back(cfg);
      option_loaded.push_back(loaded);
    endfunction

    function void set_option(duc_config_t cfg, bit loaded);
      option_config.delete();
      option_loaded.delete();
      option_config.push_back(cfg);
      option_loaded.push_back(loaded);
      option_epoch++;
    endfunction

    function void commit_issue(bit set_config, bit clear, real now);
      if (!pending_commit) begin
        pending_commit       = 1;
        pending_maybe        = 0;
        pending_reset_option = 0;
        pending_clear        = 0;
        pending_config.delete();
      end
      pending_ns = now;
      if (set_config)
        pending_config.push_back(ring_regs);
      if (clear) begin
        pending_clear = 1;
        for (int b = 0; b < STATUS_BITS; b++)
          if (b != CFG_LOADED && b != BUSY && b != RING_FRAMING)
            status_forget(b, now);
        status_force(RING_FRAMING, 0, now);
      end
      update_loaded(now);
    endfunction

    // the handshake has ended: the staging copy holds the last config sent
    function void commit_settle(real now);
      if (!pending_commit)
        return;
      pending_commit = 0;
      if (pending_config.size() != 0) begin
        if (pending_maybe || pending_reset_option) begin
          foreach (pending_config[i])
            add_option(pending_config[i], 1);
          option_epoch++;
        end else
          set_option(pending_config[pending_config.size() - 1], 1);
      end
      if (pending_clear && !pending_maybe)
        for (int b = 0; b < STATUS_BITS; b++)
          if (b != CFG_LOADED && b != BUSY && b != RING_FRAMING) begin
            if (status_change_ns[b] < pending_ns - 1.0)
              status_force(b, 0, now);
            else
              status_forget(b, now);
          end
      pending_config.delete();
      pending_clear = 0;
      update_loaded(now);
    endfunction

    function void tick(real now);
      if (pending_commit && now > pending_ns + SETTLE_NS)
        commit_settle(now);
    endfunction

    // staging holds exactly one of these
    function void current_options(ref duc_config_t configs[$]);
      configs.delete();
      foreach (option_config[i]) begin
        bit seen;
        seen = 0;
        foreach (configs[j])
          if (configs[j] == option_config[i])
            seen = 1;
        if (!seen)
          configs.push_back(option_config[i]);
      end
      foreach (pending_config[i]) begin
        bit seen;
        seen = 0;
        foreach (configs[j])
          if (configs[j] == pending_config[i])
            seen = 1;
        if (!seen)
          configs.push_back(pending_config[i]);
      end
    endfunction

    // a STATUS read tells whether a commit was taken
    function void resolve_loaded(bit loaded, real now);
      duc_config_t keep_config[$];
      bit          keep_loaded[$];
      if (pending_commit)
        return;
      foreach (option_config[i])
        if (option_loaded[i] == loaded) begin
          keep_config.push_back(option_config[i]);
          keep_loaded.push_back(option_loaded[i]);
        end
      if (keep_config.size() == 0) begin
        fail_in("status", $sformatf("STATUS CFG_LOADED reads %0d, which no possible staging content has", loaded));
        return;
      end
      if (keep_config.size() != option_config.size())
        option_epoch++;
      option_config = keep_config;
      option_loaded = keep_loaded;
      update_loaded(now);
    endfunction

    // -------------------------------------------------------------------------
    // Candidate groups
    // -------------------------------------------------------------------------

    function int new_group(int candidates);
      group_count++;
      group_alive[group_count] = (1 << candidates) - 1;
      return group_count;
    endfunction

    // called by the output monitor with the candidates that matched a pixel
    function void narrow(int group, logic [MAX_CANDIDATES-1:0] matched);
      logic [MAX_CANDIDATES-1:0] previous;
      previous = group_alive[group];
      group_alive[group] = previous & matched;
      if (group != rear_group || group_alive[group] == previous || $countones(group_alive[group]) != 1)
        return;
      if (rear_group_epoch != option_epoch || pending_commit)
        return;
      for (int i = 0; i < rear_candidates; i++)
        if (group_alive[group][i]) begin
          bit loaded;
          loaded = 0;
          foreach (option_config[k])
            if (option_config[k] == rear_frames[i].cfg)
              loaded = option_loaded[k];
          set_option(rear_frames[i].cfg, loaded);
          rear_group_epoch = option_epoch;
        end
    endfunction

    // -------------------------------------------------------------------------
    // Pixel domain
    // -------------------------------------------------------------------------

    function void pixel_reset_assert(longint cycle, real now);
      ready_owed_since = -1;
      rear_queue.delete();
      front_queue.delete();
      banks.delete();
      packet.delete();
      drop_mode       = 1;
      drop_long       = 0;
      writing_bank    = -1;
      bank_free_cycle[0] = cycle;
      bank_free_cycle[1] = cycle;
      rear_current    = -1;
      front_current   = -1;
      rear_ended      = 0;
      front_ended     = 0;
      rear_in_frame   = 0;
      rear_line_open  = 0;
      rear_checked    = 0;
      front_armed     = 0;
      front_in_frame  = 0;
      front_line_open = 0;
      front_checked   = 0;
      working         = RESET_CONFIG;
      for (int b = 0; b < STATUS_BITS; b++)
        if (b != RING_FRAMING && b != BUSY)
          status_force(b, 0, now);
      if (pending_commit) begin
        // taken after the release, unless the handshake had already ended
        pending_reset_option = 1;
        set_option(RESET_CONFIG, 0);
      end else
        set_option(RESET_CONFIG, 0);
      update_loaded(now);
    endfunction

    function void pix_cycle(longint cycle, real now, pixel_pins_t pins);
      bit sync_window;
      tick(now);
      if (!pins.reset_n) begin
        if (!pix_reset_low)
          pixel_reset_assert(cycle, now);
        pix_reset_low = 1;
        return;
      end
      if (pix_reset_low) begin
        pix_reset_low     = 0;
        pix_release_cycle = cycle;
      end
      sync_window = cycle <= pix_release_cycle + 1;

      // coefficient stream
      if (sync_window && pins.coef_ready)
        fail_in("coefficient stream", $sformatf("coef_tready high in cycle %0d after the pixel reset, before the synchronizer released",
                                                cycle - pix_release_cycle + 1));
      if (!sync_window && !pins.coef_ready && ready_owed_since >= 0 && cycle > ready_owed_since + READY_LAG) begin
        fail_in("coefficient stream", $sformatf("coef_tready low from cycle %0d while a bank was free or words were to be dropped",
                                                ready_owed_since));
        ready_owed_since = -2;
      end
      if (pins.coef_valid && pins.coef_ready && !sync_window)
        coef_word(cycle, now, pins.coef_data, pins.coef_last);

      // video
      if (pins.rear_valid && !sync_window)
        rear_pixel(cycle, now, pins.rear_sof, pins.rear_sol, int'(pins.rear_data));
      if (pins.front_valid && !sync_window)
        front_pixel(cycle, now, pins.front_sof, pins.front_sol, pins.front_data);
      judge_commits(cycle, now);
      if (sync_window || pins.coef_ready || !word_wanted())
        ready_owed_since = -1;
      else if (ready_owed_since == -1)
        ready_owed_since = cycle;
    endfunction

    // a word can be taken while a bank is free or being written, or while words are dropped
    function bit word_wanted();
      if (drop_mode || drop_long)
        return 1;
      if (packet.size() != 0)
        return writing_bank >= 0;
      return banks.size() < 2;
    endfunction

    // -------------------------------------------------------------------------
    // Coefficient writer
    // -------------------------------------------------------------------------

    function int full_banks();
      return banks.size();
    endfunction

    function bit side_held(coef_bank bank, bit front);
      return bank.judged && (front ? bank.front_side : bank.rear_side) != SIDE_RELEASED;
    endfunction

    function int side_line_of(coef_bank bank, bit front);
      return front ? bank.front_line : bank.rear_line;
    endfunction

    function bit bank_names(bit front, int line);
      foreach (banks[i])
        if (side_held(banks[i], front) && side_line_of(banks[i], front) == line)
          return 1;
      return 0;
    endfunction

    // -------------------------------------------------------------------------
    // Bank placement: the writer takes a header into a free bank, A before B
    // -------------------------------------------------------------------------

    function bit bank_held(int id);
      foreach (banks[i])
        if (banks[i].id == id)
          return 1;
      return 0;
    endfunction

    function void place_packet(longint cycle);
      bit free_a;
      bit free_b;
      free_a       = !bank_held(0);
      free_b       = !bank_held(1);
      writing_sure = 1;
      foreach (banks[i])
        if (!banks[i].id_sure)
          writing_sure = 0;
      if (free_a && free_b && cycle < bank_free_cycle[0] + BANK_SLACK)
        writing_sure = 0;
      writing_bank = free_a ? 0 : (free_b ? 1 : -1);
    endfunction

    function void coef_word(longint cycle, real now, logic [31:0] word, bit last);
      if (drop_mode) begin
        if (last)
          drop_mode = 0;
        return;
      end
      if (drop_long) begin
        if (last)
          drop_long = 0;
        return;
      end
      if (packet.size() == 0 && banks.size() >= 2 && cycle > last_commit_cycle + 3)
        fail_in("coefficient stream", "a coefficient word was taken while both banks were full");
      if (packet.size() == 0)
        place_packet(cycle);
      packet.push_back(word);
      if (trace && last)
        $display("TRACE cycle %0d: packet of %0d words ends, header %h, bank %0d, %0d banks full", cycle,
                 packet.size(), packet[0], writing_bank, banks.size());
      if (last) begin
        if (packet.size() == PACKET_WORDS)
          commit_packet(cycle, now);
        else begin
          packets_rejected++;
          status_event(PACKET_ERROR, now);
        end
        packet.delete();
        writing_bank = -1;
      end else if (packet.size() == PACKET_WORDS) begin
        packets_rejected++;
        drop_long = 1;
        packet.delete();
        writing_bank = -1;
        status_event(PACKET_ERROR, now);
      end
    endfunction

    function void commit_packet(longint cycle, real now);
      coef_bank bank;
      logic [31:0] header;
      header = packet[0];
      if (!header_consistent(header, int'(working.frame_lines))) begin
        packets_rejected++;
        status_event(PACKET_ERROR, now);
        return;
      end
      if (banks.size() >= 2 || writing_bank < 0) begin
        fail_in("coefficient stream", "a complete packet was taken while both banks were full");
        return;
      end
      bank = new();
      foreach (packet[i])
        bank.words[i] = packet[i];
      bank.rear_present  = header[12];
      bank.front_present = header[28];
      bank.rear_side     = SIDE_RELEASED;
      bank.front_side    = SIDE_RELEASED;
      bank.judged        = 0;
      bank.rear_in_use   = 0;
      bank.front_in_use  = 0;
      bank.served        = 0;
      bank.rear_line     = header_rear_line(header);
      bank.front_line    = header_front_line(header);
      bank.id            = writing_bank;
      bank.id_sure       = writing_sure;
      bank.commit_cycle  = cycle;
      banks.push_back(bank);
      last_commit_cycle = cycle;
    endfunction

    // The sides of a packet are judged in the cycle after its last word, once that cycle's line
    // starts are taken, because a line that starts then counts as started at commit.
    function void judge_commits(longint cycle, real now);
      foreach (banks[i]) begin
        coef_bank bank;
        bank = banks[i];
        if (bank.judged || bank.commit_cycle >= cycle)
          continue;
        bank.judged = 1;
        if (bank.rear_present)
          bank.rear_side = side_at_commit(bank.rear_line, rear_current, rear_ended, int'(working.frame_lines));
        if (bank.front_present)
          bank.front_side = side_at_commit(bank.front_line, front_current, front_ended, int'(working.frame_lines));
        if (trace)
          $display("TRACE cycle %0d: packet committed %0d, rear %0d side %0d, front %0d side %0d, bank %0d", cycle,
                   bank.commit_cycle, bank.rear_present ? bank.rear_line : -1, bank.rear_side,
                   bank.front_present ? bank.front_line : -1, bank.front_side, bank.id);
        if (bank.rear_side == SIDE_RELEASED && bank.front_side == SIDE_RELEASED)
          continue;
        packets_committed++;

        // the later packet shows which frame the source has reached
        foreach (banks[j])
          if (j != i && banks[j].judged) begin
            if (opposite_holds(bank.rear_side, banks[j].rear_side))
              banks[j].rear_side = SIDE_RELEASED;
            if (opposite_holds(bank.front_side, banks[j].front_side))
              banks[j].front_side = SIDE_RELEASED;
          end
      end
      drop_released_banks(cycle, now);
    endfunction

    function bit opposite_holds(int committed, int other);
      return (committed == SIDE_NEXT && other == SIDE_PRESENT) || (committed == SIDE_PRESENT && other == SIDE_NEXT);
    endfunction

    // a packet released before any of its lines started is stale
    function void drop_released_banks(longint cycle, real now);
      for (int i = banks.size() - 1; i >= 0; i--)
        if (banks[i].judged && banks[i].rear_side == SIDE_RELEASED && banks[i].front_side == SIDE_RELEASED) begin
          if (!banks[i].served) begin
            packets_stale++;
            status_event(COEF_STALE, now);
          end
          if (banks[i].id >= 0) begin
            bank_free_cycle[banks[i].id] = cycle;
            if (packet.size() != 0 && writing_bank >= 0 && writing_bank != banks[i].id
                && cycle < bank_free_cycle[writing_bank] + BANK_SLACK)
              writing_sure = 0;
          end
          banks.delete(i);
          last_release_cycle = cycle;
        end
      if (packet.size() != 0 && writing_bank < 0)
        place_packet(cycle);
    endfunction

    // sides of one stream at its line start
    function void bank_line_start(bit front, bit frame_start, int line, longint cycle, real now);
      foreach (banks[i]) begin
        int side;
        int side_line;
        if (!banks[i].judged)
          continue;
        side      = front ? banks[i].front_side : banks[i].rear_side;
        side_line = front ? banks[i].front_line : banks[i].rear_line;
        case (side)
          SIDE_STARTED:
            side = SIDE_RELEASED;
          SIDE_PRESENT:
            if (frame_start)
              side = SIDE_RELEASED;
            else if (side_line == line)
              side = SIDE_STARTED;
          SIDE_NEXT:
            if (side_line == line)
              side = SIDE_STARTED;
            else if (frame_start)
              side = SIDE_PRESENT;
            else
              side = SIDE_RELEASED;
          default: ;
        endcase
        if (side == SIDE_STARTED)
          banks[i].served = 1;
        if (front)
          banks[i].front_side = side;
        else
          banks[i].rear_side = side;
      end

      // the front frame has ended before a rear frame start, and the rear frame once the front
      // starts one of its last 16 lines
      if (!front && frame_start)
        foreach (banks[i])
          if (banks[i].judged)
            banks[i].front_side = SIDE_RELEASED;
      if (front) begin
        front_ended = 0;
        if (line >= int'(working.frame_lines) - FRONT_LEAD)
          rear_ended = 1;
      end else begin
        rear_ended = 0;
        if (frame_start)
          front_ended = 1;
      end

      if (front)
        front_current = line;
      else
        rear_current = line;
      drop_released_banks(cycle, now);
    endfunction

    // a side is released when its line ends with its last pixel
    function void bank_line_end(bit front, int line, longint cycle, real now);
      foreach (banks[i]) begin
        if (!banks[i].judged)
          continue;
        if (!front && banks[i].rear_line == line)
          banks[i].rear_side = SIDE_RELEASED;
        if (front && banks[i].front_line == line)
          banks[i].front_side = SIDE_RELEASED;
      end
      drop_released_banks(cycle, now);
    endfunction

    function bit frame_running(bit front, int frame_lines);
      int current;
      current = front ? front_current : rear_current;
      return current >= 0 && current < frame_lines - 1 && !(front ? front_ended : rear_ended);
    endfunction

    // The first record is read ahead for the expected line, or for line 0 when no bank names
    // that one, so a line that is neither finds no coefficients. A bank that names the expected
    // line and ended less than 32 cycles before the start may or may not have been seen.
    function coef_bank find_bank(bit front, int line, int frame_lines, longint cycle);
      coef_bank found[$];
      coef_bank chosen;
      int expected;
      expected = frame_running(front, frame_lines) ? (front ? front_current : rear_current) + 1 : 0;
      if (expected != line)
        foreach (banks[i])
          if (side_held(banks[i], front) && side_line_of(banks[i], front) == expected
              && banks[i].commit_cycle > cycle - COMMIT_LEAD)
            bench_fail($sformatf("packet for the expected %s line %0d ended %0d cycles before line %0d started",
                                 front ? "front" : "rear", expected, cycle - banks[i].commit_cycle, line));
      if (!bank_names(front, expected))
        expected = 0;
      if (expected != line)
        return null;
      foreach (banks[i])
        if (side_held(banks[i], front) && !(front ? banks[i].front_in_use : banks[i].rear_in_use)
            && side_line_of(banks[i], front) == line
            && (front ? banks[i].front_side : banks[i].rear_side) != SIDE_STARTED)
          found.push_back(banks[i]);
      if (found.size() == 0)
        return null;
      chosen = found[0];
      if (found.size() == 2) begin
        coef_bank other;
        double_named++;
        if (!found[0].id_sure || !found[1].id_sure)
          bench_fail($sformatf("two banks name %s line %0d, and which one is bank A is not known",
                               front ? "front" : "rear", line));
        other = found[1];
        if (found[1].id == 0) begin
          chosen = found[1];
          other  = found[0];
        end
        if (chosen.commit_cycle > other.commit_cycle)
          double_named_later_in_a++;
      end
      foreach (found[i])
        if (found[i].commit_cycle > cycle - COMMIT_LEAD)
          bench_fail($sformatf("packet for %s line %0d ended %0d cycles before the line started",
                               front ? "front" : "rear", line, cycle - found[i].commit_cycle));
      return chosen;
    endfunction

    // -------------------------------------------------------------------------
    // Rear stream
    // -------------------------------------------------------------------------

    // output of a malformed frame is not specified
    function void rear_format_error(real now);
      video_expect_t keep[$];
      status_event(REAR_FORMAT, now);
      for (int i = 0; i < rear_candidates; i++)
        rear_frames[i].malformed = 1;
      foreach (rear_queue[i])
        if (rear_queue[i].group != rear_group)
          keep.push_back(rear_queue[i]);
      rear_queue         = keep;
      rear_checked       = 0;
      rear_relaxed_until = 64'h7FFF_FFFF_FFFF_FFFF;
      if (front_checked && front_group == rear_group)
        front_unchecked();
    endfunction

    function void front_unchecked();
      video_expect_t keep[$];
      foreach (front_queue[i])
        if (front_queue[i].group != front_group)
          keep.push_back(front_queue[i]);
      front_queue         = keep;
      front_checked       = 0;
      front_relaxed_until = 64'h7FFF_FFFF_FFFF_FFFF;
    endfunction

    function void rear_frame_start(longint cycle, real now);
      duc_config_t configs[$];
      current_options(configs);
      if (configs.size() > MAX_CANDIDATES) begin
        bench_fail("too many possible configurations at a rear frame start");
        while (configs.size() > MAX_CANDIDATES)
          void'(configs.pop_back());
      end
      foreach (configs[i])
        if (configs[i].frame_lines != configs[0].frame_lines)
          bench_fail("possible configurations differ in frame_lines at a rear frame start");
      rear_candidates = configs.size();
      for (int i = 0; i < rear_candidates; i++)
        rear_frames[i] = new(configs[i]);
      working          = configs[0];
      rear_group       = new_group(rear_candidates);
      rear_group_epoch = option_epoch;
      rear_frames_started++;
      rear_lines_with_coef.delete();
      rear_in_frame    = 1;
      rear_checked     = 1;
      rear_line        = 0;
      front_armed      = 1;
      if (rear_relaxed_until > cycle + REAR_LATENCY + 2)
        rear_relaxed_until = cycle + REAR_LATENCY + 2;
    endfunction

    function void rear_line_begin(longint cycle, real now, bit frame_start, int frame_lines);
      rear_line_start = cycle;
      rear_line_open  = 1;
      rear_count      = 0;
      rear_bank = find_bank(0, rear_line, frame_lines, cycle);
      bank_line_start(0, frame_start, rear_line, cycle, now);
      if (trace)
        $display("TRACE cycle %0d: rear line %0d starts %s coefficients", cycle, rear_line,
                 rear_bank != null ? "with" : "without");
      if (rear_bank != null) begin
        rear_bank.rear_in_use = 1;
        rear_lines_with_coef.push_back(rear_line);
        for (int j = 0; j < REAR_PIXELS / 8; j++) begin
          logic [37:0] gain_group;
          logic [37:0] offset_group;
          gain_group   = rear_bank.group(j, 0);
          offset_group = rear_bank.group(j, 1);
          for (int k = 0; k < 8; k++) begin
            rear_gain[8 * j + k]   = dpcm_value(gain_group, k);
            rear_offset[8 * j + k] = offset_value(dpcm_value(offset_group, k));
          end
        end
      end else begin
        status_event(COEF_MISSING, now);
        for (int p = 0; p < REAR_PIXELS; p++) begin
          rear_gain[p]   = UNITY_GAIN;
          rear_offset[p] = 0;
        end
      end
    endfunction

    // a line cut short keeps its side until the stream starts another line
    function void rear_line_end(longint cycle, real now, bit finished);
      rear_line_open = 0;
      if (rear_bank != null) begin
        rear_bank.rear_in_use = 0;
        rear_bank = null;
      end
      if (finished)
        bank_line_end(0, rear_line, cycle, now);
      if (rear_line == int'(working.frame_lines) - 1)
        rear_in_frame = 0;
    endfunction

    function void rear_pixel(longint cycle, real now, bit sof, bit sol, int level);
      video_expect_t expect_entry;
      int p;
      int ending_lines;
      if (sof) begin
        if (rear_line_open) begin
          rear_format_error(now);
          rear_line_end(cycle, now, 0);
        end else if (rear_in_frame)
          rear_format_error(now);
        ending_lines = int'(working.frame_lines);
        rear_frame_start(cycle, now);
        rear_line_begin(cycle, now, 1, ending_lines);
      end else if (sol) begin
        if (!rear_in_frame) begin
          if (rear_frames_started > 0 && rear_checked)
            rear_format_error(now);
          return;
        end
        if (rear_line_open) begin
          rear_format_error(now);
          rear_line_end(cycle, now, 0);
        end
        rear_line++;
        if (rear_line >= int'(working.frame_lines)) begin
          rear_format_error(now);
          rear_in_frame = 0;
          return;
        end
        rear_line_begin(cycle, now, 0, int'(working.frame_lines));
      end else if (!rear_line_open) begin
        if (rear_in_frame || (rear_frames_started > 0 && rear_checked && rear_count != 0))
          rear_format_error(now);
        return;
      end

      p = rear_count;
      expect_entry.in_cycle = cycle;
      expect_entry.group    = rear_group;
      expect_entry.line     = rear_line;
      expect_entry.column   = p - OVERLAP;
      expect_entry.sof      = rear_line == 0 && p == OVERLAP;
      expect_entry.sol      = p == OVERLAP;
      expect_entry.data       = '0;
      expect_entry.input_data = 36'(level);
      expect_entry.requested  = 0;
      expect_entry.achieved   = 0;
      expect_entry.ratio      = 0;
      for (int i = 0; i < rear_candidates; i++) begin
        int requested;
        int achieved;
        requested = rear_requested(level, rear_gain[p], rear_offset[p]);
        achieved  = rear_achieved(requested, int'(rear_frames[i].cfg.rear_min), int'(rear_frames[i].cfg.rear_max));
        rear_frames[i].add_pixel(rear_line, p, requested, achieved);
        expect_entry.data[i] = 36'(achieved);
      end
      if (rear_checked && p >= OVERLAP && p < OVERLAP + FRONT_PIXELS)
        rear_queue.push_back(expect_entry);
      rear_count++;
      if (rear_count == REAR_PIXELS)
        rear_line_end(cycle, now, 1);
    endfunction

    // -------------------------------------------------------------------------
    // Front stream
    // -------------------------------------------------------------------------

    function void front_format_error(real now);
      status_event(FRONT_FORMAT, now);
      front_unchecked();
    endfunction

    function void front_line_begin(longint cycle, real now);
      front_line_start = cycle;
      front_line_open  = 1;
      front_count      = 0;
      front_bank = find_bank(1, front_line, int'(working.frame_lines), cycle);
      bank_line_start(1, front_line == 0, front_line, cycle, now);
      if (trace)
        $display("TRACE cycle %0d: front line %0d starts %s coefficients", cycle, front_line,
                 front_bank != null ? "with" : "without");
      if (front_bank != null) begin
        front_bank.front_in_use = 1;
        front_lines_with_coef.push_back(front_line);
        for (int g = 0; g < FRONT_PIXELS / 8; g++)
          for (int ch = 0; ch < 3; ch++) begin
            logic [37:0] gain_group;
            gain_group = front_bank.group(g + 1, 2 + ch);
            for (int k = 0; k < 8; k++)
              front_gain[ch][8 * g + k] = dpcm_value(gain_group, k);
          end
      end else begin
        status_event(COEF_MISSING, now);
        for (int x = 0; x < FRONT_PIXELS; x++)
          for (int ch = 0; ch < 3; ch++)
            front_gain[ch][x] = UNITY_GAIN;
      end
      if (front_checked)
        for (int i = 0; i < front_candidates; i++)
          if (!front_frames[i].rows_available(front_line))
            bench_fail($sformatf("front line %0d starts before its blurred rows can exist", front_line));
    endfunction

    function void front_line_end(longint cycle, real now, bit finished);
      front_line_open = 0;
      if (front_bank != null) begin
        front_bank.front_in_use = 0;
        front_bank = null;
      end
      if (finished)
        bank_line_end(1, front_line, cycle, now);
      if (front_line == int'(working.frame_lines) - 1)
        front_in_frame = 0;
    endfunction

    function void front_pixel(longint cycle, real now, bit sof, bit sol, logic [35:0] data);
      video_expect_t expect_entry;
      int x;
      if (sof) begin
        if (!front_armed)
          return;
        if (front_line_open) begin
          front_format_error(now);
          front_line_end(cycle, now, 0);
        end else if (front_in_frame)
          front_format_error(now);
        front_in_frame   = 1;
        front_checked    = rear_candidates > 0;
        front_line       = 0;
        front_group      = rear_group;
        front_candidates = rear_candidates;
        for (int i = 0; i < rear_candidates; i++) begin
          front_frames[i] = rear_frames[i];
          if (rear_frames[i].malformed)
            front_checked = 0;
        end
        front_lines_with_coef.delete();
        if (front_check_off)
          front_checked = 0;
        if (!front_checked)
          front_unchecked();
        else if (front_relaxed_until > cycle + FRONT_LATENCY + 2)
          front_relaxed_until = cycle + FRONT_LATENCY + 2;
        front_line_begin(cycle, now);
      end else if (sol) begin
        if (!front_in_frame) begin
          if (front_armed && front_checked)
            front_format_error(now);
          return;
        end
        if (front_line_open) begin
          front_format_error(now);
          front_line_end(cycle, now, 0);
        end
        front_line++;
        if (front_line >= int'(working.frame_lines)) begin
          front_format_error(now);
          front_in_frame = 0;
          return;
        end
        front_line_begin(cycle, now);
      end else if (!front_line_open) begin
        if (front_in_frame)
          front_format_error(now);
        return;
      end

      x = front_count;
      expect_entry.in_cycle = cycle;
      expect_entry.group    = front_group;
      expect_entry.line     = front_line;
      expect_entry.column   = x;
      expect_entry.sof      = front_line == 0 && x == 0;
      expect_entry.sol      = x == 0;
      expect_entry.data       = '0;
      expect_entry.input_data = data;
      expect_entry.requested  = 0;
      expect_entry.achieved   = 0;
      expect_entry.ratio      = 0;
      if (front_checked) begin
        for (int i = front_candidates - 1; i >= 0; i--)
          if (group_alive[front_group][i])
            expect_entry.data[i] = front_frames[i].front_pixel(front_line, x, data, front_gain[0][x],
                                                               front_gain[1][x], front_gain[2][x],
                                                               expect_entry.ratio, expect_entry.requested,
                                                               expect_entry.achieved);
        front_queue.push_back(expect_entry);
      end
      front_count++;
      if (front_count == FRONT_PIXELS)
        front_line_end(cycle, now, 1);
    endfunction

    // -------------------------------------------------------------------------
    // Register ring
    // -------------------------------------------------------------------------

    function logic [15:0] register_value(logic [7:0] address);
      case (address)
        ADDR_ID:          return ID_VALUE;
        ADDR_FRAME_LINES: return {4'b0, ring_regs.frame_lines};
        ADDR_REAR_MIN:    return {4'b0, ring_regs.rear_min};
        ADDR_REAR_MAX:    return {4'b0, ring_regs.rear_max};
        ADDR_BLUR_K0:     return {4'b0, ring_regs.blur_k0};
        ADDR_BLUR_K1:     return {4'b0, ring_regs.blur_k1};
        ADDR_BLUR_K2:     return {4'b0, ring_regs.blur_k2};
        default:          return 16'h0000;
      endcase
    endfunction

    function void register_write(logic [7:0] address, logic [15:0] data, real now);
      case (address)
        ADDR_CONTROL:
          if (data[0] || data[1])
            commit_issue(data[0], data[1], now);
        ADDR_FRAME_LINES: ring_regs.frame_lines = data[11:0];
        ADDR_REAR_MIN:    ring_regs.rear_min    = data[11:0];
        ADDR_REAR_MAX:    ring_regs.rear_max    = data[11:0];
        ADDR_BLUR_K0:     ring_regs.blur_k0     = data[11:0];
        ADDR_BLUR_K1:     ring_regs.blur_k1     = data[11:0];
        ADDR_BLUR_K2:     ring_regs.blur_k2     = data[11:0];
        default: ;
      endcase
    endfunction

    function void ring_reset_assert(real now);
      ring_regs     = RESET_CONFIG;
      ring_count    = 0;
      ring_queue.delete();
      status_force(RING_FRAMING, 0, now);
      status_force(BUSY, 0, now);
      if (pending_commit) begin
        // lost unless the pixel domain had already taken the request
        pending_maybe = 1;
        if (pending_clear)
          for (int b = 0; b < STATUS_BITS; b++)
            if (b != CFG_LOADED && b != BUSY && b != RING_FRAMING)
              status_forget(b, now);
        update_loaded(now);
      end
    endfunction

    function void ring_execute(longint cycle, real now);
      ring_expect_t response;
      logic [7:0] head;
      head = ring_bytes[0];
      response.in_cycle    = cycle;
      response.request_ps  = longint'(now * 1000.0);
      response.care        = 32'hFFFF_FFFF;
      response.status_read = 0;
      if (head[6])
        response.bytes = {ring_bytes[3], ring_bytes[2], ring_bytes[1], ring_bytes[0]};
      else if (head[5:0] != 0)
        response.bytes = {ring_bytes[3], ring_bytes[2], ring_bytes[1], head - 8'd1};
      else begin
        logic [15:0] value;
        if (!head[7])
          register_write(ring_bytes[1], {ring_bytes[3], ring_bytes[2]}, now);
        value = register_value(ring_bytes[1]);
        response.bytes = {value[15:8], value[7:0], ring_bytes[1], head[7], 1'b1, 6'b0};
        if (ring_bytes[1] == ADDR_STATUS)
          response.status_read = 1;
      end
      ring_queue.push_back(response);
    endfunction

    function void ring_cycle(longint cycle, real now, bit reset_n, bit in_valid, logic [7:0] in_data);
      bit sync_window;
      tick(now);
      if (!reset_n) begin
        if (!ring_reset_low)
          ring_reset_assert(now);
        ring_reset_low = 1;
        return;
      end
      if (ring_reset_low) begin
        ring_reset_low     = 0;
        ring_release_cycle = cycle;
      end
      sync_window = cycle <= ring_release_cycle + 1;
      if (in_valid) begin
        if (sync_window) begin
          ring_count = 0;
          return;
        end
        if (ring_count < 4)
          ring_bytes[ring_count] = in_data;
        ring_count++;
        if (ring_count == 4)
          ring_execute(cycle, now);
        if (ring_count == 5)
          status_event(RING_FRAMING, now);
      end else begin
        if (ring_count != 0 && ring_count < 4)
          status_event(RING_FRAMING, now);
        ring_count = 0;
      end
    endfunction

    // expected STATUS at a response, with bits that changed near the read left out
    function void expected_status(longint request_ps, real now, output logic [15:0] value, output logic [15:0] care);
      real request_ns;
      request_ns = real'(request_ps) / 1000.0;
      value = 16'h0;
      care  = 16'hFFFF;
      for (int b = 0; b < STATUS_BITS; b++) begin
        value[b] = status_value[b];
        if (status_unknown[b] || (status_change_ns[b] > request_ns - 200.0 && status_change_ns[b] < now + 1.0))
          care[b] = 0;
      end
      if (pending_commit || status_change_ns[BUSY] > request_ns - 200.0)
        care[BUSY] = 0;
      value[BUSY] = 0;
    endfunction

    // -------------------------------------------------------------------------
    // Output checks
    // -------------------------------------------------------------------------

    int     rear_matched;
    int     front_matched;
    int     rear_latency_max;
    int     front_latency_max;
    int     ring_matched;
    int     ring_delay;
    longint rear_relaxed_until;
    longint front_relaxed_until;

    function void relax(bit front, longint end_cycle);
      if (front)
        front_relaxed_until = end_cycle;
      else
        rear_relaxed_until = end_cycle;
    endfunction

    function void video_output(bit front, longint cycle, bit sof, bit sol, logic [35:0] data);
      video_expect_t head;
      logic [MAX_CANDIDATES-1:0] matched;
      int latency;
      int expected_latency;
      int first;
      string stream;
      stream           = front ? "front" : "rear";
      expected_latency = front ? FRONT_LATENCY : REAR_LATENCY;
      if (front ? front_queue.size() == 0 : rear_queue.size() == 0) begin
        if (cycle >= (front ? front_relaxed_until : rear_relaxed_until))
          fail_in({stream, " unexpected"}, $sformatf("%s output in cycle %0d that no input pixel explains (data %h)", stream, cycle, data));
        return;
      end
      // index and delete, because the simulator may merge two pops under if and else into one
      // conditional expression and run both
      if (front) begin
        head = front_queue[0];
        front_queue.delete(0);
      end else begin
        head = rear_queue[0];
        rear_queue.delete(0);
      end
      latency = int'(cycle - head.in_cycle);
      if (front) begin
        if (latency > front_latency_max)
          front_latency_max = latency;
      end else if (latency > rear_latency_max)
        rear_latency_max = latency;
      if (latency != expected_latency)
        fail_in({stream, " latency"}, $sformatf("%s line %0d pixel %0d: latency %0d cycles, expected %0d (in cycle %0d, out cycle %0d)",
                       stream, head.line, head.column, latency, expected_latency, head.in_cycle, cycle));
      matched = '0;
      first   = -1;
      for (int i = 0; i < MAX_CANDIDATES; i++)
        if (group_alive[head.group][i]) begin
          if (first < 0)
            first = i;
          if (front ? data === head.data[i] : data[11:0] === head.data[i][11:0])
            matched[i] = 1;
        end
      if (matched == 0 && front)
        fail_in("front data", $sformatf("front line %0d pixel %0d, out cycle %0d: data %h, expected %h (input %h, requested %0d, achieved %0d, ratio %0d)",
                       head.line, head.column, cycle, data, head.data[first < 0 ? 0 : first], head.input_data,
                       head.requested, head.achieved, head.ratio));
      else if (matched == 0)
        fail_in("rear data", $sformatf("rear line %0d pixel %0d, out cycle %0d: data %h, expected %h (input %h)",
                       head.line, head.column, cycle, data[11:0], head.data[first < 0 ? 0 : first][11:0],
                       head.input_data[11:0]));
      else
        narrow(head.group, matched);
      if (sof !== head.sof || sol !== head.sol)
        fail_in({stream, " sof or sol"}, $sformatf("%s line %0d pixel %0d, out cycle %0d: sof %b sol %b, expected %b %b",
                       stream, head.line, head.column, cycle, sof, sol, head.sof, head.sol));
      if (front)
        front_matched++;
      else
        rear_matched++;
    endfunction

    // outputs overdue by more than a few cycles are missing
    function void video_missing(bit front, longint cycle);
      int limit;
      limit = (front ? FRONT_LATENCY : REAR_LATENCY) + 4;
      while (front ? (front_queue.size() != 0 && front_queue[0].in_cycle + limit < cycle)
                   : (rear_queue.size() != 0 && rear_queue[0].in_cycle + limit < cycle)) begin
        video_expect_t head;
        if (front) begin
          head = front_queue[0];
          front_queue.delete(0);
        end else begin
          head = rear_queue[0];
          rear_queue.delete(0);
        end
        fail_in(front ? "front missing" : "rear missing", $sformatf("%s line %0d pixel %0d from cycle %0d never left", front ? "front" : "rear",
                       head.line, head.column, head.in_cycle));
      end
    endfunction

    function void ring_output(longint cycle, logic [31:0] bytes, real now);
      ring_expect_t head;
      logic [31:0] expected;
      logic [31:0] care;
      int delay;
      if (ring_queue.size() == 0) begin
        fail_in("ring", $sformatf("ring packet %h in ring cycle %0d that no input explains", bytes, cycle));
        return;
      end
      head     = ring_queue.pop_front();
      expected = head.bytes;
      care     = head.care;
      if (head.status_read) begin
        logic [15:0] status;
        logic [15:0] status_care;
        expected_status(head.request_ps, now, status, status_care);
        expected[31:16] = status;
        care[31:16]     = status_care;
        if (status_unknown[CFG_LOADED] && !pending_commit && option_config.size() > 1
            && real'(head.request_ps) / 1000.0 > status_change_ns[CFG_LOADED] + 200.0)
          resolve_loaded(bytes[16 + CFG_LOADED], now);
        if (!bytes[16 + BUSY] && pending_commit && real'(head.request_ps) / 1000.0 > pending_ns + 1.0)
          commit_settle(now);
      end
      if (trace)
        $display("TRACE ring cycle %0d: ring packet %h, expected %h care %h", cycle, bytes, expected, care);
      if ((bytes & care) !== (expected & care))
        fail_in(head.status_read ? "status" : "ring",
                $sformatf("ring packet in ring cycle %0d: %h, expected %h (care %h)", cycle, bytes, expected, care));
      delay = int'(cycle - head.in_cycle);
      if (ring_matched == 0)
        ring_delay = delay;
      else if (delay != ring_delay)
        fail_in("ring", $sformatf("ring packet left %0d cycles after its last byte, earlier ones %0d", delay, ring_delay));
      if (delay > 8)
        fail_in("ring", $sformatf("ring packet left %0d cycles after its last byte", delay));
      ring_matched++;
    endfunction

    function void ring_missing(longint cycle);
      while (ring_queue.size() != 0 && ring_queue[0].in_cycle + 12 < cycle) begin
        ring_expect_t head;
        head = ring_queue.pop_front();
        fail_in("ring", $sformatf("ring packet %h for the input ending in ring cycle %0d never left", head.bytes, head.in_cycle));
      end
    endfunction
  endclass

endpackage
