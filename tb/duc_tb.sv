// =============================================================================
// duc_tb.sv    Self-checking top-level testbench of duc
// =============================================================================

`timescale 1ns/1ps

module duc_tb;
  import duc_model_pkg::*;

  // ===========================================================================
  // Run settings
  // ===========================================================================

  localparam real RING_PERIOD_NS = 40.0;
  localparam int  LINE_PERIOD    = 992;

  // content of a frame, chosen per frame tag
  localparam int CONTENT_RANDOM = 0;
  localparam int CONTENT_SMOOTH = 1;
  localparam int CONTENT_EDGES  = 2;
  localparam int CONTENT_PEAK   = 3;
  localparam int CONTENT_BRIGHT = 4;
  localparam int CONTENT_SEAM   = 5;

  string test_name;
  int    seed;
  real   period_ns;
  real   ring_phase_ns;

  // ===========================================================================
  // Design
  // ===========================================================================

  logic        clk_pix;
  logic        pix_rst_n;
  logic        rear_in_valid;
  logic        rear_in_sof;
  logic        rear_in_sol;
  logic [11:0] rear_in_data;
  logic        front_in_valid;
  logic        front_in_sof;
  logic        front_in_sol;
  logic [35:0] front_in_data;
  logic        rear_out_valid;
  logic        rear_out_sof;
  logic        rear_out_sol;
  logic [11:0] rear_out_data;
  logic        front_out_valid;
  logic        front_out_sof;
  logic        front_out_sol;
  logic [35:0] front_out_data;
  logic [31:0] coef_tdata;
  logic        coef_tvalid;
  logic        coef_tlast;
  logic        coef_tready;
  logic        ring_clk;
  logic        ring_rst_n;
  logic [7:0]  ring_in_data;
  logic        ring_in_valid;
  logic [7:0]  ring_out_data;
  logic        ring_out_valid;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  duc dut (
    .clk_pix         (clk_pix),
    .pix_rst_n       (pix_rst_n),
    .rear_in_valid   (rear_in_valid),
    .rear_in_sof     (rear_in_sof),
    .rear_in_sol     (rear_in_sol),
    .rear_in_data    (rear_in_data),
    .front_in_valid  (front_in_valid),
    .front_in_sof    (front_in_sof),
    .front_in_sol    (front_in_sol),
    .front_in_data   (front_in_data),
    .rear_out_valid  (rear_out_valid),
    .rear_out_sof    (rear_out_sof),
    .rear_out_sol    (rear_out_sol),
    .rear_out_data   (rear_out_data),
    .front_out_valid (front_out_valid),
    .front_out_sof   (front_out_sof),
    .front_out_sol   (front_out_sol),
    .front_out_data  (front_out_data),
    .coef_tdata      (coef_tdata),
    .coef_tvalid     (coef_tvalid),
    .coef_tlast      (coef_tlast),
    .coef_tready     (coef_tready),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_in_data    (ring_in_data),
    .ring_in_valid   (ring_in_valid),
    .ring_out_data   (ring_out_data),
    .ring_out_valid  (ring_out_valid),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  duc_model model;

  typedef int unsigned uint_t;

  // ===========================================================================
  // Random numbers
  // ===========================================================================

  function automatic int unsigned mix(int unsigned a, int unsigned b, int unsigned c, int unsigned d);
    int unsigned h;
    h = a * 32'h9E37_79B1 + 32'h7F4A_7C15;
    h = (h ^ (h >> 15)) * 32'h2C1B_3C6D + b;
    h = (h ^ (h >> 12)) * 32'h297A_2D39 + c;
    h = (h ^ (h >> 15)) * 32'h85EB_CA6B + d;
    h = (h ^ (h >> 13)) * 32'hC2B2_AE35;
    return h ^ (h >> 16);
  endfunction

  int unsigned random_state;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(next_random() % uint_t'(high - low + 1));
  endfunction

  // ===========================================================================
  // Frame content
  // ===========================================================================

  int tag_content[int];

  // rear gain and offset groups, front gain groups
  int rear_gain_low    = 448;
  int rear_gain_high   = 640;
  int rear_offset_span = 32;
  int front_gain_low   = 400;
  int front_gain_high  = 640;
  int delta_span       = 2;

  function automatic int content_of(int tag);
    return tag_content.exists(tag) ? tag_content[tag] : CONTENT_RANDOM;
  endfunction

  function automatic int unsigned tag_hash(int tag, int line, int position, int salt);
    return mix(uint_t'(seed), uint_t'(tag * 4096 + line), uint_t'(position), uint_t'(salt));
  endfunction

  function automatic logic [11:0] rear_level(int tag, int line, int p);
    int unsigned h;
    int level;
    h = tag_hash(tag, line, p, 1);
    case (content_of(tag))
      CONTENT_SMOOTH: begin
        level = ((p * 5 + line * 97) % 3600) + int'(h % 200);
        if ((p / 96 + line / 8) % 3 == 0)
          level = 3900 + int'(h % 196);
      end
      CONTENT_EDGES: begin
        if (p < OVERLAP)
          level = 300 + 410 * p;
        else if (p >= OVERLAP + FRONT_PIXELS)
          level = 3950 - 370 * (p - OVERLAP - FRONT_PIXELS);
        else if (line < 4)
          level = 3800 + int'(h % 64);
        else if (line < 8)
          level = 400 + int'(h % 64);
        else if (line < 12)
          level = p < 40 || p >= 936 ? 4000 : 2500;
        else
          level = 3900 + int'(h % 100);
      end
      CONTENT_PEAK: begin
        if (p < 328)
          level = 0;
        else if (p < 600)
          level = 2000;
        else
          level = 4000;
      end
      CONTENT_BRIGHT: begin
        level = 3000 + int'(h % 1096);
        if (line == 0 && p < 16)
          level = (p & 1) != 0 ? 4095 : 0;
        if ((p / 128) % 4 == 1)
          level = int'(h % 4096);
      end
      CONTENT_SEAM: begin
        level = p < OVERLAP ? 3800 : (p >= OVERLAP + FRONT_PIXELS ? 3800 : 600);
        if (line >= 8)
          level = 4095 - level;
      end
      default:
        level = int'(h % 4096);
    endcase
    return 12'(clamp(level, 0, 4095));
  endfunction

  function automatic logic [35:0] front_rgb(int tag, int line, int x);
    int unsigned h;
    h = tag_hash(tag, line, x, 2);
    case (content_of(tag))
      CONTENT_PEAK:
        return x >= 612 ? {12'd3000, 12'd3000, 12'd3000} : {12'(h % 4096), 12'((h >> 12) % 4096), 12'((h >> 20) % 4096)};
      CONTENT_BRIGHT:
        return {12'(3500 + h % 596), 12'(h % 4096), 12'((h >> 16) % 4096)};
      default:
        return {12'(h % 4096), 12'((h >> 12) % 4096), 12'((h >> 20) % 4096)};
    endcase
  endfunction

  function automatic logic [37:0] encode_group(int anchor, int unsigned h, int span);
    logic [37:0] group;
    group[9:0] = 10'(anchor);
    for (int k = 1; k < 8; k++)
      group[10 + 4 * (k - 1) +: 4] = 4'(int'((h >> (4 * k)) % uint_t'(2 * span + 1)) - span);
    return group;
  endfunction

  // plane 0 rear gain, 1 rear offset, 2 to 4 front gains; group counts along the plane's own line
  function automatic logic [37:0] plane_group(int tag, int line, int plane, int group);
    int unsigned h;
    int anchor;
    h = tag_hash(tag, line, group, 16 + plane);
    case (content_of(tag))
      CONTENT_PEAK: begin
        if (plane == 0)
          return encode_group(group >= 75 ? 576 : UNITY_GAIN, 0, 0);
        if (plane == 1)
          return encode_group(0, 0, 0);
        if (group >= 75)
          return encode_group(UNITY_GAIN, 0, 0);
        return encode_group(300 + int'(h % 600), h, 3);
      end
      CONTENT_EDGES: begin
        if (plane == 0 && (group == 0 || group == 121))
          return {4'd7, 4'hB, 4'd3, 4'hD, 4'd5, 4'hF, 4'd6, 10'd600};
        if (plane == 1 && (group == 0 || group == 121))
          return {4'hE, 4'd2, 4'hC, 4'd4, 4'hA, 4'd6, 4'h9, 10'd20};
      end
      default: ;
    endcase
    case (plane)
      0:       anchor = rear_gain_low + int'(h % uint_t'(rear_gain_high - rear_gain_low + 1));
      1:       anchor = (int'(h % uint_t'(2 * rear_offset_span + 1)) - rear_offset_span) & 1023;
      default: anchor = front_gain_low + int'(h % uint_t'(front_gain_high - front_gain_low + 1));
    endcase
    return encode_group(anchor, mix(h, 3, 5, 7), delta_span);
  endfunction

  // ===========================================================================
  // Coefficient packets
  // ===========================================================================

  class coef_packet;
    logic [31:0] words[$];
    longint      last_not_before;
    longint      window_low[$];
    longint      window_high[$];
    string       name;
    bit          fault;

    function new(string packet_name);
      name            = packet_name;
      last_not_before = 0;
      fault           = 0;
    endfunction
  endclass

  function automatic logic [31:0] packet_header(int rear_line, int front_line);
    logic [31:0] header;
    header = 32'h0;
    if (rear_line >= 0)
      header = header | 32'h0000_1000 | 32'(rear_line & 12'hFFF);
    if (front_line >= 0)
      header = header | 32'h1000_0000 | (32'(front_line & 12'hFFF) << 16);
    return header;
  endfunction

  function automatic coef_packet build_packet(int tag, int rear_line, int front_line);
    coef_packet packet;
    packet = new($sformatf("tag %0d rear %0d front %0d", tag, rear_line, front_line));
    packet.words.push_back(packet_header(rear_line, front_line));
    for (int j = 0; j < 122; j++) begin
      logic [191:0] record;
      record = {mix(tag, j, 1, 9), mix(tag, j, 2, 9), mix(tag, j, 3, 9), mix(tag, j, 4, 9),
                mix(tag, j, 5, 9), mix(tag, j, 6, 9)};
      record[191:190] = 2'b00;
      if (rear_line >= 0) begin
        record[37:0]  = plane_group(tag, rear_line, 0, j);
        record[75:38] = plane_group(tag, rear_line, 1, j);
      end
      if (front_line >= 0 && j >= 1 && j <= 120)
        for (int ch = 0; ch < 3; ch++)
          record[76 + 38 * ch +: 38] = plane_group(tag, front_line + 4096, 2 + ch, j - 1);
      for (int w = 0; w < 6; w++)
        packet.words.push_back(record[32 * w +: 32]);
    end
    return packet;
  endfunction

  function automatic coef_packet junk_packet(int length, string name);
    coef_packet packet;
    packet = new(name);
    for (int i = 0; i < length; i++)
      packet.words.push_back(mix(length, i, 77, 1));
    return packet;
  endfunction

  // ===========================================================================
  // Frame plans
  // ===========================================================================

  typedef struct packed {
    longint start;
    int     lines;
    int     period;
    int     front_offset;
    int     rear_gaps;
    int     front_gaps;
    int     tag;
    int     short_rear_line;
    int     long_front_line;
    bit     rear_only;
  } frame_plan_t;

  frame_plan_t plans[$];

  function automatic longint frame_period(int lines, int period);
    return longint'(lines + 20) * period + 128;
  endfunction

  function automatic longint rear_line_cycle(frame_plan_t plan, int line);
    return plan.start + longint'(line) * plan.period;
  endfunction

  function automatic longint front_line_cycle(frame_plan_t plan, int line);
    return plan.start + longint'(line + FRONT_LEAD) * plan.period + plan.front_offset;
  endfunction

  function automatic frame_plan_t make_plan(longint start, int lines, int period, int front_offset, int tag);
    frame_plan_t plan;
    plan.start           = start;
    plan.lines           = lines;
    plan.period          = period;
    plan.front_offset    = front_offset;
    plan.rear_gaps       = 0;
    plan.front_gaps      = 0;
    plan.tag             = tag;
    plan.short_rear_line = -1;
    plan.long_front_line = -1;
    plan.rear_only       = 0;
    return plan;
  endfunction

  // the packet of one line slot, with the cycles around its line starts where its last word may not fall
  function automatic coef_packet slot_packet(frame_plan_t plan, int slot);
    coef_packet packet;
    int rear_line;
    int front_line;
    rear_line  = slot < plan.lines ? slot : -1;
    front_line = slot >= FRONT_LEAD ? slot - FRONT_LEAD : -1;
    packet = build_packet(plan.tag, rear_line, front_line);
    if (rear_line >= 0) begin
      packet.window_low.push_back(rear_line_cycle(plan, rear_line) - 40);
      packet.window_high.push_back(rear_line_cycle(plan, rear_line) + 16);
    end
    if (front_line >= 0) begin
      packet.window_low.push_back(front_line_cycle(plan, front_line) - 40);
      packet.window_high.push_back(front_line_cycle(plan, front_line) + 16);
    end
    return packet;
  endfunction

  // a packet for one rear line alone
  function automatic coef_packet rear_packet(frame_plan_t plan, int line);
    coef_packet packet;
    packet = build_packet(plan.tag, line, -1);
    packet.window_low.push_back(rear_line_cycle(plan, line) - 40);
    packet.window_high.push_back(rear_line_cycle(plan, line) + 16);
    return packet;
  endfunction

  // ===========================================================================
  // Bench state
  // ===========================================================================

  // front inputs kept for the peak-white checks
  typedef struct packed {
    longint      in_cycle;
    int          line;
    int          x;
    logic [35:0] data;
  } front_probe_t;

  front_probe_t front_probe[$];
  bit           probe_front;
  int           probe_black;
  int           probe_white;

  // cycle counts
  longint cycle;
  longint ring_cycle_count;
  int     errors;

  // resets
  longint pix_reset_at;
  int     pix_reset_cycles;
  longint ring_reset_at;
  real    ring_reset_release_ns;

  // video drivers
  longint stray_sof_cycle;
  int     rear_plan_index;
  int     rear_next_line;
  bit     rear_active;
  int     rear_position;
  int     rear_gaps_left;
  int     rear_length;
  int     front_plan_index;
  int     front_next_line;
  bit     front_active;
  int     front_position;
  int     front_gaps_left;
  int     front_length;

  // coefficient source
  coef_packet coef_queue[$];
  coef_packet coef_current;
  int     coef_index;
  bit     coef_presenting;
  longint coef_pause_until;
  int     coef_gap_percent;
  longint coef_last_transfer;

  // ring master and monitor
  typedef struct packed {
    logic [31:0] bytes;
    int          length;
    int          serial;
  } ring_packet_t;

  typedef struct packed {
    logic [31:0] bytes;
    longint      ring_cycle;
  } ring_seen_t;

  ring_packet_t ring_tx[$];
  int     ring_tx_position;
  bit     ring_idle_needed;
  int     ring_serial;
  int     ring_sent_serial;
  longint ring_sent_first_cycle;
  int     ring_release_offset;
  longint ring_hold_until;
  bit     ring_send_in_reset;
  ring_seen_t ring_seen[$];
  logic [31:0] ring_out_bytes;
  int     ring_out_count;
  longint ring_out_first;
  longint ring_release_cycle;

  // output line figures
  longint rear_out_line_first;
  int     rear_out_line_count;
  longint front_out_line_first;
  int     front_out_line_count;
  real    pixels_per_cycle_min;
  int     output_lines_measured;
  longint pix_release_cycle;
  longint trace_pins_until;
  bit     release_rear_valid;
  bit     release_rear_sof;
  bit     release_front_valid;
  bit     release_coef_valid;
  bit     second_rear_sof;
  bit     second_coef_valid;

  // ===========================================================================
  // Reporting
  // ===========================================================================

  function automatic void fail(string text);
    errors++;
    model.fail_in("bench check", $sformatf("cycle %0d: %s", cycle, text));
  endfunction

  // ===========================================================================
  // Clocks
  // ===========================================================================

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 7.27;
    clk_pix = 1'b0;
    forever #(period_ns / 2.0) clk_pix = ~clk_pix;
  end

  // the ring clock phase carries one picosecond so that no ring edge meets a clk_pix edge
  initial begin
    ring_clk = 1'b0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    ring_phase_ns = real'((seed * 7) % 37) + 1.001;
    #(ring_phase_ns);
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // ===========================================================================
  // Pixel domain: outputs and inputs of a cycle checked at its closing edge
  // ===========================================================================

  function automatic bit in_window(coef_packet packet, longint at);
    foreach (packet.window_low[i])
      if (at >= packet.window_low[i] && at <= packet.window_high[i])
        return 1;
    return 0;
  endfunction

  function automatic void probe_check();
    front_probe_t probe;
    if (!probe_front || front_out_valid !== 1'b1)
      return;
    while (front_probe.size() != 0 && front_probe[0].in_cycle + FRONT_LATENCY < cycle)
      void'(front_probe.pop_front());
    if (front_probe.size() == 0 || front_probe[0].in_cycle + FRONT_LATENCY != cycle)
      return;
    probe = front_probe.pop_front();
    if (probe.x < 300) begin
      for (int ch = 0; ch < 3; ch++) begin
        int gain;
        int expected;
        gain     = dpcm_value(plane_group(0, probe.line + 4096, 2 + ch, probe.x >> 3), probe.x & 7);
        expected = clamp((int'(probe.data[12 * ch +: 12]) * gain + 256) >> 9, 0, 4095);
        if (front_out_data[12 * ch +: 12] !== 12'(expected))
          fail($sformatf("black area line %0d pixel %0d channel %0d: %0d, expected input times gain %0d",
                         probe.line, probe.x, ch, front_out_data[12 * ch +: 12], expected));
      end
      probe_black++;
    end else if (probe.x >= 640) begin
      real boost;
      boost = real'(front_out_data[11:0]) / 3000.0;
      if (boost < 1.09 || boost > 1.11)
        fail($sformatf("peak white line %0d pixel %0d: boost %0.4f", probe.line, probe.x, boost));
      probe_white++;
    end
  endfunction

  function automatic void check_video_outputs();
    bit in_reset;
    in_reset = pix_rst_n !== 1'b1;
    if (in_reset || cycle <= pix_release_cycle) begin
      if ((rear_out_valid === 1'b1 || front_out_valid === 1'b1) && cycle > pix_reset_at)
        fail("a video output is valid during the pixel reset");
      if (coef_tready === 1'b1 && in_reset && cycle > pix_reset_at)
        fail("coef_tready is high during the pixel reset");
    end else if (cycle > pix_release_cycle + 3) begin
      if ($isunknown({rear_out_valid, front_out_valid, coef_tready}))
        fail($sformatf("control output unknown: rear_out_valid %b front_out_valid %b coef_tready %b",
                       rear_out_valid, front_out_valid, coef_tready));
    end

    if (rear_out_valid === 1'b1 && !in_reset) begin
      if (rear_out_sol === 1'b1) begin
        rear_out_line_first = cycle;
        rear_out_line_count = 0;
      end
      rear_out_line_count++;
      if (rear_out_line_count == FRONT_PIXELS) begin
        real rate;
        rate = real'(FRONT_PIXELS) / real'(cycle - rear_out_line_first + 1);
        if (rate < pixels_per_cycle_min)
          pixels_per_cycle_min = rate;
        output_lines_measured++;
      end
      model.video_output(0, cycle, rear_out_sof, rear_out_sol, {24'b0, rear_out_data});
    end
    if (front_out_valid === 1'b1 && !in_reset) begin
      if (front_out_sol === 1'b1) begin
        front_out_line_first = cycle;
        front_out_line_count = 0;
      end
      front_out_line_count++;
      if (front_out_line_count == FRONT_PIXELS) begin
        real rate;
        rate = real'(FRONT_PIXELS) / real'(cycle - front_out_line_first + 1);
        if (rate < pixels_per_cycle_min)
          pixels_per_cycle_min = rate;
        output_lines_measured++;
      end
      probe_check();
      model.video_output(1, cycle, front_out_sof, front_out_sol, front_out_data);
    end
    model.video_missing(0, cycle);
    model.video_missing(1, cycle);
  endfunction

  // values for the next cycle, put on the pins at the falling edge
  logic        next_rear_valid;
  logic        next_rear_sof;
  logic        next_rear_sol;
  logic [11:0] next_rear_data;
  logic        next_front_valid;
  logic        next_front_sof;
  logic        next_front_sol;
  logic [35:0] next_front_data;
  logic        next_coef_valid;
  logic        next_coef_last;
  logic [31:0] next_coef_data;
  logic        next_ring_valid;
  logic [7:0]  next_ring_data;
  logic        next_pix_rst_n;
  logic        next_ring_assert;
  logic        next_ring_release;

  function automatic void drive_rear(longint at);
    frame_plan_t plan;
    int unsigned h;
    h = mix(uint_t'(at), 11, uint_t'(seed), 0);
    next_rear_valid = 1'b0;
    next_rear_sof   = h[0];
    next_rear_sol   = h[1];
    next_rear_data  = h[15:4];
    if (!rear_active && rear_plan_index < plans.size()) begin
      plan = plans[rear_plan_index];
      if (at == rear_line_cycle(plan, rear_next_line)) begin
        rear_active    = 1;
        rear_position  = 0;
        rear_gaps_left = plan.rear_gaps;
        rear_length    = rear_next_line == plan.short_rear_line ? REAR_PIXELS - 76 : REAR_PIXELS;
      end else if (at > rear_line_cycle(plan, rear_next_line))
        fail("rear line start missed by the driver");
    end
    if (!rear_active) begin
      if (at == stray_sof_cycle) begin
        next_rear_valid = 1'b1;
        next_rear_sof   = 1'b1;
        next_rear_sol   = 1'b1;
      end
      return;
    end
    plan = plans[rear_plan_index];
    if (rear_position > 0 && rear_gaps_left > 0
        && (next_random() % uint_t'(rear_length - rear_position + rear_gaps_left)) < uint_t'(rear_gaps_left)) begin
      rear_gaps_left--;
      return;
    end
    next_rear_valid = 1'b1;
    next_rear_sof   = rear_position == 0 && rear_next_line == 0;
    next_rear_sol   = rear_position == 0;
    next_rear_data  = rear_level(plan.tag, rear_next_line, rear_position);
    rear_position++;
    if (rear_position == rear_length) begin
      rear_active = 0;
      rear_next_line++;
      if (rear_next_line == plan.lines) begin
        rear_next_line = 0;
        rear_plan_index++;
      end
    end
  endfunction

  function automatic void drive_front(longint at);
    frame_plan_t plan;
    int unsigned h;
    h = mix(uint_t'(at), 12, uint_t'(seed), 0);
    next_front_valid = 1'b0;
    next_front_sof   = h[0];
    next_front_sol   = h[1];
    next_front_data  = {h[31:8], h[11:0]};
    while (!front_active && front_plan_index < plans.size() && plans[front_plan_index].rear_only)
      front_plan_index++;
    if (!front_active && front_plan_index < plans.size()) begin
      plan = plans[front_plan_index];
      if (at == front_line_cycle(plan, front_next_line)) begin
        front_active    = 1;
        front_position  = 0;
        front_gaps_left = plan.front_gaps;
        front_length    = front_next_line == plan.long_front_line ? FRONT_PIXELS + 10 : FRONT_PIXELS;
      end else if (at > front_line_cycle(plan, front_next_line))
        fail("front line start missed by the driver");
    end
    if (!front_active)
      return;
    plan = plans[front_plan_index];
    if (front_position > 0 && front_gaps_left > 0
        && (next_random() % uint_t'(front_length - front_position + front_gaps_left)) < uint_t'(front_gaps_left)) begin
      front_gaps_left--;
      return;
    end
    next_front_valid = 1'b1;
    next_front_sof   = front_position == 0 && front_next_line == 0;
    next_front_sol   = front_position == 0;
    next_front_data  = front_rgb(plan.tag, front_next_line, front_position);
    if (probe_front)
      front_probe.push_back('{in_cycle: at, line: front_next_line, x: front_position, data: next_front_data});
    front_position++;
    if (front_position == front_length) begin
      front_active = 0;
      front_next_line++;
      if (front_next_line == plan.lines) begin
        front_next_line = 0;
        front_plan_index++;
      end
    end
  endfunction

  // a word stays on the pins until it is taken
  function automatic void drive_coef(longint at, bit taken);
    int unsigned h;
    bit last;
    if (taken) begin
      coef_presenting    = 0;
      coef_last_transfer = at - 1;
      coef_index++;
      if (coef_index == coef_current.words.size())
        coef_current = null;
    end
    h = mix(uint_t'(at), 13, uint_t'(seed), 0);
    next_coef_valid = 1'b0;
    next_coef_data  = h;
    next_coef_last  = h[3];
    if (coef_current == null && coef_queue.size() != 0) begin
      coef_current    = coef_queue.pop_front();
      coef_index      = 0;
      coef_presenting = 0;
    end
    if (coef_current == null)
      return;
    last = coef_index == coef_current.words.size() - 1;
    if (!coef_presenting) begin
      if (at < coef_pause_until)
        return;
      if (coef_gap_percent != 0 && int'(next_random() % 100) < coef_gap_percent)
        return;
      if (last && (at < coef_current.last_not_before || in_window(coef_current, at)))
        return;
      coef_presenting = 1;
    end
    next_coef_valid = 1'b1;
    next_coef_data  = coef_current.words[coef_index];
    next_coef_last  = last;
  endfunction

  always @(posedge clk_pix) begin
    pixel_pins_t pins;
    bit taken;
    cycle++;

    // this cycle: outputs, then the inputs that the design samples at this edge
    check_video_outputs();
    pins.reset_n     = pix_rst_n;
    pins.rear_valid  = rear_in_valid;
    pins.rear_sof    = rear_in_sof;
    pins.rear_sol    = rear_in_sol;
    pins.rear_data   = rear_in_data;
    pins.front_valid = front_in_valid;
    pins.front_sof   = front_in_sof;
    pins.front_sol   = front_in_sol;
    pins.front_data  = front_in_data;
    pins.coef_valid  = coef_tvalid;
    pins.coef_last   = coef_tlast;
    pins.coef_ready  = coef_tready === 1'b1;
    pins.coef_data   = coef_tdata;
    if (cycle == pix_release_cycle) begin
      release_rear_valid  = rear_in_valid;
      release_rear_sof    = rear_in_valid && rear_in_sof;
      release_front_valid = front_in_valid;
      release_coef_valid  = coef_tvalid;
    end
    if (cycle == pix_release_cycle + 1) begin
      second_rear_sof   = rear_in_valid && rear_in_sof;
      second_coef_valid = coef_tvalid;
    end
    if (cycle <= trace_pins_until)
      $display("PINS %0d rst %b coef %b %b %h ready %b rear %b %b %b %h out %b %h front %b out %b %h",
               cycle, pix_rst_n, coef_tvalid, coef_tlast, coef_tdata, coef_tready, rear_in_valid, rear_in_sof,
               rear_in_sol, rear_in_data, rear_out_valid, rear_out_data, front_in_valid, front_out_valid,
               front_out_data);
    model.pix_cycle(cycle, $realtime, pins);
    taken = coef_tvalid === 1'b1 && coef_tready === 1'b1 && pix_rst_n === 1'b1;

    // next cycle
    if (cycle + 1 >= pix_reset_at && cycle + 1 < pix_reset_at + pix_reset_cycles)
      next_pix_rst_n = 1'b0;
    else begin
      if (pix_rst_n !== 1'b1)
        pix_release_cycle = cycle + 1;
      next_pix_rst_n = 1'b1;
    end
    next_ring_assert = cycle + 1 == ring_reset_at;
    if (next_ring_assert)
      ring_reset_at = -1;
    drive_rear(cycle + 1);
    drive_front(cycle + 1);
    drive_coef(cycle + 1, taken);
  end

  // Inputs change at the falling edge, half a cycle after the decision, so that no flop of the
  // design, behind a clock gate or not, can sample them at the edge that changes them.
  always @(negedge clk_pix) begin
    pix_rst_n      = next_pix_rst_n;
    rear_in_valid  = next_rear_valid;
    rear_in_sof    = next_rear_sof;
    rear_in_sol    = next_rear_sol;
    rear_in_data   = next_rear_data;
    front_in_valid = next_front_valid;
    front_in_sof   = next_front_sof;
    front_in_sol   = next_front_sol;
    front_in_data  = next_front_data;
    coef_tvalid    = next_coef_valid;
    coef_tlast     = next_coef_last;
    coef_tdata     = next_coef_data;
    if (next_ring_assert) begin
      ring_rst_n       = 1'b0;
      next_ring_assert = 0;
    end
  end

  // ===========================================================================
  // Ring domain
  // ===========================================================================

  always @(posedge ring_clk) begin
    int unsigned h;
    bit releasing;
    ring_cycle_count++;

    // outputs
    if (ring_rst_n !== 1'b1) begin
      if (ring_out_valid === 1'b1)
        fail("ring_out_valid is high during the ring reset");
      ring_out_count = 0;
    end else if (ring_cycle_count > ring_release_cycle + 3 && $isunknown(ring_out_valid))
      fail("ring_out_valid is unknown");
    else if (ring_out_valid === 1'b1) begin
      if (ring_out_count == 0)
        ring_out_first = ring_cycle_count;
      if (ring_out_count < 4)
        ring_out_bytes[8 * ring_out_count +: 8] = ring_out_data;
      ring_out_count++;
      if (ring_out_count == 4) begin
        ring_seen.push_back('{bytes: ring_out_bytes, ring_cycle: ring_out_first});
        model.ring_output(ring_out_first, ring_out_bytes, $realtime);
      end else if (ring_out_count == 5)
        fail("ring output packet longer than four bytes");
    end else begin
      if (ring_out_count != 0 && ring_out_count < 4)
        fail($sformatf("ring output packet of %0d bytes", ring_out_count));
      ring_out_count = 0;
    end
    model.ring_missing(ring_cycle_count);

    // inputs of this cycle
    model.ring_cycle(ring_cycle_count, $realtime, ring_rst_n === 1'b1, ring_in_valid === 1'b1, ring_in_data);

    // next cycle
    releasing = 0;
    if (ring_rst_n !== 1'b1 && $realtime >= ring_reset_release_ns && ring_reset_release_ns > 0.0) begin
      releasing             = 1;
      next_ring_release     = 1;
      ring_release_cycle    = ring_cycle_count + 1;
      ring_hold_until       = ring_release_cycle + ring_release_offset;
      ring_reset_release_ns = -1.0;
    end
    h = mix(uint_t'(ring_cycle_count), 14, uint_t'(seed), 0);
    next_ring_valid = 1'b0;
    next_ring_data  = h[7:0];
    if (ring_idle_needed)
      ring_idle_needed = 0;
    else if (ring_tx.size() != 0 && (ring_rst_n === 1'b1 || releasing || ring_send_in_reset)
             && (ring_tx_position != 0 || ring_cycle_count + 1 >= ring_hold_until)) begin
      if (ring_tx_position == 0)
        ring_sent_first_cycle = ring_cycle_count + 1;
      next_ring_valid = 1'b1;
      next_ring_data  = ring_tx_position < 4 ? ring_tx[0].bytes[8 * ring_tx_position +: 8] : 8'hA5;
      ring_tx_position++;
      if (ring_tx_position == ring_tx[0].length) begin
        ring_sent_serial      = ring_tx[0].serial;
        ring_tx_position      = 0;
        ring_idle_needed      = 1;
        void'(ring_tx.pop_front());
      end
    end
  end

  always @(negedge ring_clk) begin
    ring_in_valid = next_ring_valid;
    ring_in_data  = next_ring_data;
    if (next_ring_release) begin
      ring_rst_n        = 1'b1;
      next_ring_release = 0;
    end
  end

  // ===========================================================================
  // Ring master tasks
  // ===========================================================================

  task automatic ring_send(logic [31:0] bytes, int length);
    int serial;
    ring_serial++;
    serial = ring_serial;
    ring_tx.push_back('{bytes: bytes, length: length, serial: serial});
    while (ring_sent_serial < serial)
      @(negedge ring_clk);
  endtask

  task automatic ring_access(bit read, logic [7:0] address, logic [15:0] data,
                             output logic [15:0] result, output bit answered);
    int start_index;
    longint deadline;
    start_index = ring_seen.size();
    answered    = 0;
    result      = 16'hxxxx;
    ring_send({data[15:8], data[7:0], address, read, 1'b0, 6'd0}, 4);
    deadline = ring_cycle_count + 16;
    while (!answered && ring_cycle_count < deadline) begin
      @(negedge ring_clk);
      for (int i = start_index; i < ring_seen.size() && !answered; i++)
        if (ring_seen[i].bytes[6] && ring_seen[i].bytes[7] == read && ring_seen[i].bytes[15:8] == address) begin
          answered = 1;
          result   = ring_seen[i].bytes[31:16];
        end
    end
  endtask

  task automatic ring_write(logic [7:0] address, logic [15:0] data);
    logic [15:0] result;
    bit answered;
    ring_access(0, address, data, result, answered);
    if (!answered)
      fail($sformatf("no response to the write of register %h", address));
  endtask

  task automatic ring_read(logic [7:0] address, output logic [15:0] result);
    bit answered;
    ring_access(1, address, 16'h0, result, answered);
    if (!answered)
      fail($sformatf("no response to the read of register %h", address));
  endtask

  task automatic read_status(output logic [15:0] status);
    ring_read(ADDR_STATUS, status);
  endtask

  task automatic expect_status(int status_bit, bit value, string reason);
    logic [15:0] status;
    read_status(status);
    if (status[status_bit] !== value)
      fail($sformatf("STATUS bit %0d reads %b, expected %b: %s (STATUS %h)", status_bit, status[status_bit],
                     value, reason, status));
  endtask

  task automatic wait_not_busy();
    logic [15:0] status;
    for (int poll = 0; poll < 40; poll++) begin
      read_status(status);
      if (status[BUSY] === 1'b0)
        return;
    end
    fail("STATUS BUSY stays set");
  endtask

  task automatic control(bit commit, bit clear);
    ring_write(ADDR_CONTROL, {14'b0, clear, commit});
    wait_not_busy();
  endtask

  task automatic write_config(duc_config_t cfg);
    ring_write(ADDR_FRAME_LINES, {4'b0, cfg.frame_lines});
    ring_write(ADDR_REAR_MIN,    {4'b0, cfg.rear_min});
    ring_write(ADDR_REAR_MAX,    {4'b0, cfg.rear_max});
    ring_write(ADDR_BLUR_K0,     {4'b0, cfg.blur_k0});
    ring_write(ADDR_BLUR_K1,     {4'b0, cfg.blur_k1});
    ring_write(ADDR_BLUR_K2,     {4'b0, cfg.blur_k2});
  endtask

  task automatic configure(duc_config_t cfg);
    write_config(cfg);
    control(1, 0);
  endtask

  task automatic read_all_registers();
    logic [15:0] value;
    for (int address = 0; address <= 10; address++)
      ring_read(8'(address), value);
    ring_read(8'hFF, value);
  endtask

  // ===========================================================================
  // Sequencing helpers
  // ===========================================================================

  task automatic wait_cycle(longint target);
    while (cycle < target)
      @(negedge clk_pix);
  endtask

  task automatic wait_ring_cycles(int count);
    repeat (count) @(negedge ring_clk);
  endtask

  task automatic pixel_reset(longint at, int length);
    if (at < cycle + 2)
      fail("a pixel reset was requested too late to be placed");
    pix_reset_cycles = length;
    pix_reset_at     = at;
  endtask

  task automatic ring_reset(longint at_pixel_cycle, int ring_cycles);
    if (at_pixel_cycle < cycle + 2)
      fail("a ring reset was requested too late to be placed");
    ring_reset_at = at_pixel_cycle;
    wait_cycle(at_pixel_cycle + 1);
    ring_reset_release_ns = $realtime + ring_cycles * RING_PERIOD_NS;
    while (ring_rst_n !== 1'b1)
      @(negedge ring_clk);
  endtask

  // one packet after a ring reset, its first byte a given number of cycles after the release cycle
  task automatic ring_packet_after_reset(int offset, logic [31:0] bytes, output bit answered);
    int start_index;
    ring_reset_at = cycle + 3;
    wait_cycle(cycle + 4);
    start_index         = ring_seen.size();
    ring_release_offset = offset;
    ring_serial++;
    ring_tx.push_back('{bytes: bytes, length: 4, serial: ring_serial});
    ring_reset_release_ns = $realtime + 5 * RING_PERIOD_NS;
    while (ring_tx.size() != 0)
      @(negedge ring_clk);
    ring_release_offset = 0;
    if (ring_sent_first_cycle != ring_release_cycle + offset)
      fail($sformatf("the packet after the ring reset started in ring cycle %0d, not %0d",
                     ring_sent_first_cycle, ring_release_cycle + offset));
    wait_ring_cycles(12);
    answered = ring_seen.size() != start_index;
  endtask

  // after a pixel reset the writer drops words up to the first tlast
  task automatic coef_resync();
    coef_queue.delete();
    if (coef_current == null || coef_index == 0) begin
      coef_current = null;
      coef_queue.push_back(junk_packet(1, "resync"));
    end
  endtask

  task automatic queue_frame_packets(frame_plan_t plan);
    for (int slot = 0; slot < plan.lines + FRONT_LEAD; slot++)
      coef_queue.push_back(slot_packet(plan, slot));
  endtask

  function automatic longint next_frame_start();
    frame_plan_t last;
    if (plans.size() == 0)
      return cycle + 3000;
    last = plans[plans.size() - 1];
    return last.start + frame_period(last.lines, last.period);
  endfunction

  function automatic frame_plan_t add_frame(int lines, int front_offset, int tag);
    frame_plan_t plan;
    plan = make_plan(next_frame_start(), lines, LINE_PERIOD, front_offset, tag);
    plans.push_back(plan);
    return plan;
  endfunction

  function automatic longint frame_end(frame_plan_t plan);
    return front_line_cycle(plan, plan.lines - 1) + FRONT_PIXELS + plan.front_gaps + FRONT_LATENCY + 40;
  endfunction

  function automatic duc_config_t make_config(int lines, int rear_min, int rear_max, int k0, int k1, int k2);
    duc_config_t cfg;
    cfg.frame_lines = 12'(lines);
    cfg.rear_min    = 12'(rear_min);
    cfg.rear_max    = 12'(rear_max);
    cfg.blur_k0     = 12'(k0);
    cfg.blur_k1     = 12'(k1);
    cfg.blur_k2     = 12'(k2);
    return cfg;
  endfunction

  // ===========================================================================
  // Start-up: both resets, configuration, first tlast
  // ===========================================================================

  task automatic start_up(duc_config_t cfg);
    ring_reset_release_ns = 5 * RING_PERIOD_NS + ring_phase_ns;
    wait_cycle(30);
    while (ring_rst_n !== 1'b1)
      @(negedge ring_clk);
    wait_ring_cycles(2);
    coef_queue.push_back(junk_packet(1, "start"));
    configure(cfg);
  endtask

  // ===========================================================================
  // End of run
  // ===========================================================================

  task automatic finish_run();
    logic [15:0] status;
    wait_ring_cycles(4);
    read_status(status);
    if (status[BLUR_OVERRUN] !== 1'b0)
      fail("BLUR_OVERRUN is set");
    if (status[BUSY] !== 1'b0)
      fail("BUSY is set at the end of the run");
    wait_ring_cycles(20);
    if (model.rear_queue.size() != 0 || model.front_queue.size() != 0)
      fail($sformatf("%0d rear and %0d front pixels still expected at the end",
                     model.rear_queue.size(), model.front_queue.size()));
    $display("SUMMARY test=%s seed=%0d rear pixels %0d front pixels %0d ring packets %0d packets %0d committed %0d rejected %0d stale",
             test_name, seed, model.rear_matched, model.front_matched, model.ring_matched,
             model.packets_committed, model.packets_rejected, model.packets_stale);
    $display("SUMMARY final STATUS %h, %0d cycles", status, cycle);
    model.summary();
    if (model.errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL %0d mismatches", model.errors);
      $fatal(1, "testbench failed");
    end
  endtask

  // ===========================================================================
  // Tests
  // ===========================================================================

  // ---------------------------------------------------------------------------
  // Shared sets
  // ---------------------------------------------------------------------------

  function automatic duc_config_t sweep_set(bit second);
    return second ? make_config(16, 220, 3300, 2560, 768, 300) : make_config(16, 100, 3000, 2048, 1024, 100);
  endfunction

  int sweep_first;
  int sweep_last;
  int sweep_step;
  int sweep_offsets[$];

  // clk_pix cycles from the edge that samples the last byte of CONTROL: every cycle where the
  // request crosses to clk_pix, about one a ring cycle elsewhere
  task automatic choose_sweep(int list[$]);
    if ($test$plusargs("sweep_first")) begin
      for (int offset = sweep_first; offset <= sweep_last; offset += sweep_step)
        sweep_offsets.push_back(offset);
    end else
      sweep_offsets = list;
  endtask
  int outcome_old;
  int outcome_new;
  int outcome_reset;

  function automatic frame_plan_t add_frame_period(int lines, int period, int front_offset, int tag);
    frame_plan_t plan;
    longint start;
    start = next_frame_start();
    plan  = make_plan(start, lines, period, front_offset, tag);
    plans.push_back(plan);
    return plan;
  endfunction

  // the clk_pix cycle during which a time falls; cycle c ends at the rising edge at (c - 0.5) periods
  function automatic longint cycle_at(real time_ns);
    return longint'($floor(time_ns / period_ns + 0.5)) + 1;
  endfunction

  // sends CONTROL and places resets at an offset, in clk_pix cycles, from the cycle in which its
  // last byte is sampled
  task automatic control_with_resets(bit commit, bit clear, int offset, bit pixel, bit ring,
                                     int pixel_length, int ring_length);
    real    now;
    real    first_byte_ns;
    real    origin_ns;
    longint at;
    @(negedge clk_pix);
    now = $realtime;
    first_byte_ns = ring_phase_ns + 40.0 * $ceil((now - ring_phase_ns) / 40.0);
    if (first_byte_ns <= now)
      first_byte_ns += 40.0;
    if (ring_tx.size() != 0 || ring_idle_needed)
      fail("ring master busy before a timed CONTROL write");
    origin_ns = first_byte_ns + 4.0 * 40.0;
    at = cycle_at(origin_ns) + offset;
    if (at <= cycle + 1)
      at = cycle + 2;
    ring_serial++;
    ring_send_in_reset = 1;
    ring_tx.push_back('{bytes: {8'h00, 6'b0, clear, commit, ADDR_CONTROL, 8'h00}, length: 4, serial: ring_serial});
    if (pixel)
      pixel_reset(at, pixel_length);
    if (ring)
      ring_reset_at = at;
    wait_cycle(at + 1);
    if (ring)
      ring_reset_release_ns = $realtime + ring_length * RING_PERIOD_NS;
    while (ring_rst_n !== 1'b1 || pix_rst_n !== 1'b1 || ring_tx.size() != 0)
      @(negedge ring_clk);
    ring_send_in_reset = 0;
    wait_ring_cycles(6);
  endtask

  // counts which set a frame used once its first rear line has been checked
  task automatic record_outcome(int offset, string flavour, duc_config_t previous, duc_config_t next);
    int group;
    string outcome;
    group   = model.rear_group;
    outcome = "unresolved";
    for (int i = 0; i < model.rear_candidates; i++)
      if (model.group_alive[group][i] && $countones(model.group_alive[group]) == 1) begin
        if (model.rear_frames[i].cfg == next) begin
          outcome_new++;
          outcome = "new set";
        end else if (model.rear_frames[i].cfg == previous) begin
          outcome_old++;
          outcome = "old set";
        end else
          outcome = "other set";
      end
    $display("SWEEP offset %0d %s reset: next frame on the %s", offset, flavour, outcome);
  endtask

  // ---------------------------------------------------------------------------
  // workload: full rate on every stream, two frames, ring traffic
  // ---------------------------------------------------------------------------

  task automatic run_workload();
    duc_config_t cfg;
    frame_plan_t first;
    frame_plan_t second;
    logic [15:0] value;
    cfg = make_config(32, 64, 3600, 2048, 1024, 0);
    tag_content[0]  = CONTENT_SMOOTH;
    tag_content[1]  = CONTENT_SMOOTH;
    rear_gain_low   = 480;
    rear_gain_high  = 720;
    start_up(cfg);
    first  = add_frame(32, 32, 0);
    second = add_frame(32, 32, 1);
    queue_frame_packets(first);
    queue_frame_packets(second);

    // register traffic while the frames run
    wait_cycle(rear_line_cycle(first, 3));
    read_all_registers();
    write_config(cfg);
    ring_send({8'h00, 8'h00, ADDR_REAR_MAX, 8'h83}, 4);
    ring_send({8'hBE, 8'hEF, 8'h42, 8'hC5}, 4);
    ring_send({8'h12, 8'h34, 8'h07, 8'h01}, 4);
    ring_write(8'h20, 16'h1234);
    ring_write(ADDR_ID, 16'h5555);
    ring_write(ADDR_STATUS, 16'hFFFF);
    ring_write(ADDR_FRAME_LINES, 16'hF020);
    ring_read(ADDR_FRAME_LINES, value);
    if (value !== 16'h0020)
      fail($sformatf("FRAME_LINES reads %h after a write of F020", value));
    ring_read(ADDR_ID, value);
    if (value !== ID_VALUE)
      fail($sformatf("ID reads %h", value));
    wait_cycle(front_line_cycle(first, 20));
    control(1, 0);
    read_all_registers();
    wait_cycle(rear_line_cycle(second, 10));
    read_all_registers();
    wait_cycle(frame_end(second));

    if (output_lines_measured != 4 * 32)
      fail($sformatf("%0d output lines measured, expected %0d", output_lines_measured, 4 * 32));
    $display("FIGURE pixels_per_cycle %0.4f", pixels_per_cycle_min);
    $display("FIGURE front_latency_cycles %0d", model.front_latency_max);
    $display("FIGURE rear_latency_cycles %0d", model.rear_latency_max);
  endtask

  // ---------------------------------------------------------------------------
  // reset_pixel: pixel-domain resets in mid-traffic, mid-packet and at a frame start
  // ---------------------------------------------------------------------------

  task automatic run_reset_pixel();
    duc_config_t cfg;
    frame_plan_t frame_a;
    frame_plan_t frame_b;
    frame_plan_t frame_c;
    frame_plan_t frame_d;
    frame_plan_t frame_e;
    coef_packet  copy;
    logic [15:0] status;
    longint      at;
    longint      long_end;
    int          committed;
    cfg = make_config(16, 100, 3300, 2048, 1024, 0);
    start_up(cfg);
    frame_a = add_frame(16, 24, 0);
    frame_b = add_frame(16, 24, 1);
    frame_c = add_frame(16, 24, 2);
    frame_d = add_frame(16, 24, 3);
    queue_frame_packets(frame_a);

    // in rear line 5, at word 300 of the packet being written
    wait_cycle(rear_line_cycle(frame_a, 5) + 20);
    while (!(coef_current != null && coef_index == 298) && cycle < rear_line_cycle(frame_a, 5) + 700)
      @(negedge clk_pix);
    if (coef_index != 298)
      fail("the source was not at word 300 in rear line 5");
    at = cycle + 2;
    pixel_reset(at, 10);
    wait_cycle(at);
    coef_resync();
    wait_cycle(at + 9);
    read_status(status);
    if (!release_rear_valid || !release_coef_valid)
      fail("no rear pixel or coefficient word in the first cycle after the first pixel reset");
    if (at + 10 >= rear_line_cycle(frame_a, 6))
      fail("the first pixel reset did not end within rear line 5");
    expect_status(CFG_LOADED, 0, "after a pixel reset");
    expect_status(PACKET_ERROR, 0, "after a pixel reset");

    // at word 300 of the first packet of the next frame, while the front stream runs
    wait_cycle(front_line_cycle(frame_a, 15) + 40);
    queue_frame_packets(frame_b);
    copy = coef_queue[0];
    while (!(coef_current == copy && coef_index == 298))
      @(negedge clk_pix);
    at = cycle + 2;
    pixel_reset(at, 80);
    wait_cycle(at);
    coef_resync();
    coef_queue.push_back(junk_packet(20, "short"));
    coef_queue.push_back(junk_packet(760, "long"));
    copy = slot_packet(frame_b, 0);
    coef_queue.push_back(copy);
    for (int slot = 1; slot < frame_b.lines + FRONT_LEAD; slot++)
      coef_queue.push_back(slot_packet(frame_b, slot));
    control(1, 0);
    wait_cycle(at + 81);
    if (!release_front_valid || !release_coef_valid)
      fail("no front pixel or coefficient word in the first cycle after the second pixel reset");
    while (coef_current != copy)
      @(negedge clk_pix);
    long_end  = coef_last_transfer;
    committed = model.packets_committed;
    while (model.packets_committed == committed && cycle < long_end + 3 * LINE_PERIOD)
      @(negedge clk_pix);
    if (cycle > long_end + 2 * LINE_PERIOD)
      fail($sformatf("first packet after the faults committed %0d cycles after them", cycle - long_end));
    expect_status(PACKET_ERROR, 1, "short and long packets after the pixel reset");
    expect_status(CFG_LOADED, 1, "commit written during the pixel reset");
    wait_cycle(rear_line_cycle(frame_b, 15) + 1000);
    if (model.rear_lines_with_coef.size() != 16)
      fail($sformatf("%0d of 16 rear lines corrected after the reset", model.rear_lines_with_coef.size()));
    control(0, 1);

    // released at a rear frame start, with a word on the coefficient stream
    wait_cycle(frame_c.start - 1200);
    coef_queue.push_back(junk_packet(3000, "filler"));
    pixel_reset(frame_c.start - 6, 6);
    wait_cycle(frame_c.start - 6);
    coef_resync();
    wait_cycle(frame_c.start + 2);
    if (!release_rear_sof || !release_coef_valid)
      fail("no rear sof or coefficient word in the first cycle after the third pixel reset");
    control(1, 0);
    wait_cycle(frame_d.start - 3 * LINE_PERIOD);
    queue_frame_packets(frame_d);
    wait_cycle(frame_end(frame_d));
    if (model.rear_frames_started != 3)
      fail($sformatf("%0d rear frames accepted, expected 3 (A, B and D)", model.rear_frames_started));

    // A rear sof in the second cycle after the reset, which ends at the synchronizer's release
    // edge, must be ignored, and one in the third cycle must start frame E. The working set is
    // back at reset values, so frame E has no front stream.
    frame_e = make_plan(next_frame_start(), 4, LINE_PERIOD, 0, 4);
    frame_e.rear_only = 1;
    plans.push_back(frame_e);
    stray_sof_cycle = frame_e.start - 1;
    wait_cycle(frame_e.start - 120);
    coef_queue.push_back(junk_packet(400, "filler"));
    pixel_reset(frame_e.start - 6, 4);
    wait_cycle(frame_e.start - 6);
    coef_resync();
    wait_cycle(frame_e.start + 2);
    if (pix_release_cycle != frame_e.start - 2 || !second_rear_sof || !second_coef_valid)
      fail("no rear sof or coefficient word in the second cycle after the fourth pixel reset");
    wait_cycle(rear_line_cycle(frame_e, 3) + REAR_PIXELS + 2 * REAR_LATENCY);
    if (model.rear_frames_started != 4)
      fail($sformatf("%0d rear frames accepted, expected 4 (A, B, D and E)", model.rear_frames_started));
    expect_status(REAR_FORMAT, 0, "rear sof in the second cycle after the pixel reset");
  endtask

  // ---------------------------------------------------------------------------
  // reset_ring: ring resets in mid-traffic and across every cycle of a commit
  // ---------------------------------------------------------------------------

  task automatic run_reset_ring();
    duc_config_t cfg;
    duc_config_t previous;
    duc_config_t next;
    frame_plan_t frame;
    frame_plan_t upcoming;
    logic [15:0] status;
    int          point;
    bit          answered;
    cfg = sweep_set(0);
    tag_content[0] = CONTENT_RANDOM;
    start_up(cfg);
    frame = add_frame(16, 24, 0);
    queue_frame_packets(frame);

    // framing errors, cleared by CLEAR_STATUS, then by a ring reset alone
    wait_cycle(rear_line_cycle(frame, 4));
    ring_send({8'h00, 8'h00, ADDR_REAR_MIN, 8'h00}, 2);
    wait_ring_cycles(4);
    expect_status(RING_FRAMING, 1, "after a two-byte packet");
    control(0, 1);
    expect_status(RING_FRAMING, 0, "after CLEAR_STATUS");
    ring_send({8'h00, 8'h00, ADDR_ID, 8'h80}, 5);
    wait_ring_cycles(12);
    expect_status(RING_FRAMING, 1, "after a five-byte packet");
    ring_write(ADDR_REAR_MIN, 16'd555);
    ring_reset(cycle + 3, 6);
    wait_ring_cycles(2);
    expect_status(RING_FRAMING, 0, "after the ring reset");
    read_all_registers();

    // a packet whose first byte falls in the first cycle after the reset
    ring_packet_after_reset(0, {8'h00, 8'h00, ADDR_STATUS, 8'h80}, answered);
    if (answered)
      fail("a packet that started in the first cycle after the ring reset was answered");
    read_all_registers();

    // first byte in the second cycle after the reset, which ends at the synchronizer's release
    // edge, then in the third
    ring_packet_after_reset(1, {8'h00, 8'h00, ADDR_FRAME_LINES, 8'h80}, answered);
    if (answered)
      fail("a packet that started in the second cycle after the ring reset was answered");
    expect_status(RING_FRAMING, 1, "packet that lost its first byte to the ring reset release");
    control(0, 1);
    ring_packet_after_reset(2, {8'h00, 8'h00, ADDR_FRAME_LINES, 8'h80}, answered);
    if (!answered)
      fail("no response to a packet that started in the third cycle after the ring reset");
    expect_status(RING_FRAMING, 0, "packet that started in the third cycle after the ring reset");

    // sweep: one commit a frame, reset placed across the handshake
    choose_sweep('{-3, 9, 11, 12, 13, 14, 15, 22});
    previous = cfg;
    point    = 0;
    foreach (sweep_offsets[index]) begin
      int offset;
      offset = sweep_offsets[index];
      upcoming = add_frame(16, 24, point + 1);
      queue_frame_packets(upcoming);
      next = previous == sweep_set(0) ? sweep_set(1) : sweep_set(0);
      wait_cycle(frame.start + 6 * LINE_PERIOD);
      write_config(next);
      control_with_resets(1, 0, offset, 0, 1, 0, 4 + point % 3);
      wait_not_busy();
      wait_cycle(upcoming.start + LINE_PERIOD);
      record_outcome(offset, "ring", previous, next);
      previous = model.rear_frames[0].cfg;
      for (int i = 0; i < model.rear_candidates; i++)
        if (model.group_alive[model.rear_group][i])
          previous = model.rear_frames[i].cfg;
      frame = upcoming;
      point++;
    end
    wait_cycle(frame_end(frame));
    $display("SUMMARY ring reset sweep: %0d points, %0d kept the old set, %0d took the new one",
             point, outcome_old, outcome_new);
  endtask

  // ---------------------------------------------------------------------------
  // reset_length: minimum-length resets from a random state and across a commit
  // ---------------------------------------------------------------------------

  function automatic duc_config_t random_config(int lines);
    return make_config(lines, random_range(0, 1500), random_range(1000, 4095), random_range(1024, 2560),
                       random_range(512, 1200), random_range(0, 400));
  endfunction

  task automatic random_register_writes(int count);
    for (int i = 0; i < count; i++)
      ring_write(8'(random_range(3, 12)), 16'(next_random()));
  endtask

  task automatic run_reset_length();
    duc_config_t cfg;
    duc_config_t previous;
    duc_config_t next;
    frame_plan_t frame;
    frame_plan_t upcoming;
    logic [15:0] status;
    longint      at;
    int          point;
    int          flavour;
    cfg = random_config(16);
    start_up(cfg);
    frame = add_frame(16, random_range(0, 64), 0);
    queue_frame_packets(frame);

    // random register contents, a minimum ring reset, then a minimum pixel reset
    wait_cycle(rear_line_cycle(frame, 1));
    random_register_writes(8);
    ring_reset(rear_line_cycle(frame, 3) + random_range(0, 900), 4);
    wait_ring_cycles(3);
    read_all_registers();
    random_register_writes(8);
    at = rear_line_cycle(frame, random_range(7, 14)) + random_range(0, 900);
    pixel_reset(at, 4);
    wait_cycle(at);
    coef_resync();
    cfg = random_config(16);
    configure(cfg);
    upcoming = add_frame(16, random_range(0, 64), 1);
    wait_cycle(frame_end(frame));
    queue_frame_packets(upcoming);
    frame = upcoming;

    // both at minimum length together
    wait_cycle(rear_line_cycle(frame, 2));
    random_register_writes(6);
    at = rear_line_cycle(frame, random_range(4, 14)) + random_range(0, 900);
    pixel_reset(at, 4);
    ring_reset(at, 4);
    coef_resync();
    wait_ring_cycles(3);
    read_all_registers();
    cfg = random_config(16);
    configure(cfg);
    upcoming = add_frame(16, random_range(0, 64), 2);
    wait_cycle(frame_end(frame));
    queue_frame_packets(upcoming);
    frame = upcoming;

    // sweep in the vertical blanking: pixel, ring or both resets at each offset
    choose_sweep('{-3, 10, 12, 13, 14, 15, 17, 30});
    previous = cfg;
    point    = 0;
    foreach (sweep_offsets[index]) begin
      int offset;
      offset = sweep_offsets[index];
      flavour  = point % 3;
      next     = previous == sweep_set(0) ? sweep_set(1) : sweep_set(0);
      upcoming = add_frame(16, 24, point + 3);
      queue_frame_packets(upcoming);
      wait_cycle(rear_line_cycle(frame, 8));
      write_config(next);
      wait_cycle(frame_end(frame));
      control_with_resets(1, 0, offset, flavour != 1, flavour != 0, 4, 4);
      if (flavour != 1) begin
        coef_resync();
        queue_frame_packets(upcoming);
      end
      wait_not_busy();
      wait_ring_cycles(8);
      read_status(status);
      if (flavour != 1 && model.option_config.size() == 1 && !model.option_loaded[0]) begin
        outcome_reset++;
        write_config(next);
        control(1, 0);
      end
      read_all_registers();
      if (upcoming.start - cycle < 2 * LINE_PERIOD)
        fail("the reset sweep ran into the next frame");
      wait_cycle(upcoming.start + LINE_PERIOD);
      record_outcome(offset, flavour == 0 ? "pixel" : (flavour == 1 ? "ring" : "both"), previous, next);
      for (int i = 0; i < model.rear_candidates; i++)
        if (model.group_alive[model.rear_group][i])
          previous = model.rear_frames[i].cfg;
      frame = upcoming;
      point++;
    end
    wait_cycle(frame_end(frame));
    $display("SUMMARY reset length sweep: %0d points, %0d frames on the old set, %0d on the new, %0d commits lost to a pixel reset and repeated",
             point, outcome_old, outcome_new, outcome_reset);
  endtask

  // ---------------------------------------------------------------------------
  // coef_packets: faulty, late and missing packets, then malformed lines
  // ---------------------------------------------------------------------------

  // no line start and no end of a faulty packet within the next 450 cycles, so that a read and a
  // clear see no status event
  function automatic bit quiet_ahead();
    int ahead;
    for (int f = 0; f < plans.size(); f++)
      for (int line = 0; line < plans[f].lines; line++) begin
        longint rear_start;
        longint front_start;
        rear_start  = rear_line_cycle(plans[f], line);
        front_start = front_line_cycle(plans[f], line);
        if ((rear_start > cycle - 20 && rear_start < cycle + 450) || (front_start > cycle - 20 && front_start < cycle + 450))
          return 0;
      end
    ahead = 0;
    if (coef_current != null) begin
      ahead = coef_current.words.size() - coef_index;
      if (coef_current.last_not_before > cycle + ahead)
        ahead = int'(coef_current.last_not_before - cycle);
      if (coef_current.fault || coef_current.last_not_before != 0)
        return ahead > 450;
    end
    foreach (coef_queue[i]) begin
      ahead += coef_queue[i].words.size();
      if (coef_queue[i].last_not_before > cycle + ahead)
        ahead = int'(coef_queue[i].last_not_before - cycle);
      if (ahead > 450)
        return 1;
      if (coef_queue[i].fault || coef_queue[i].last_not_before != 0)
        return 0;
    end
    return 1;
  endfunction

  task automatic check_status_bits(string where, bit packet_error, bit missing, bit stale);
    logic [15:0] status;
    while (!quiet_ahead())
      @(negedge clk_pix);
    read_status(status);
    if (status[PACKET_ERROR] !== packet_error || status[COEF_MISSING] !== missing || status[COEF_STALE] !== stale)
      fail($sformatf("%s: STATUS %h, expected PACKET_ERROR %b COEF_MISSING %b COEF_STALE %b",
                     where, status, packet_error, missing, stale));
    control(0, 1);
  endtask

  task automatic run_coef_packets();
    duc_config_t cfg;
    frame_plan_t faults;
    frame_plan_t malformed;
    frame_plan_t clean;
    coef_packet  packet;
    logic [15:0] status;
    cfg = make_config(20, 80, 3500, 2048, 1024, 0);
    start_up(cfg);
    faults    = add_frame(20, 64, 0);
    malformed = add_frame(20, 64, 1);
    clean     = add_frame(20, 64, 2);
    malformed.short_rear_line = 3;
    malformed.long_front_line = 6;
    plans[1] = malformed;

    for (int slot = 0; slot < faults.lines + FRONT_LEAD; slot++) begin
      packet = slot_packet(faults, slot);
      case (slot)
        2: begin
          coef_queue.push_back(junk_packet(50, "short"));
          coef_queue[coef_queue.size() - 1].fault = 1;
        end
        5: begin
          for (int i = 0; i < 67; i++)
            packet.words.push_back(32'hA5A5_0000 + i);
          packet.name = "long";
        end
        8:  packet.words[0] = packet_header(25, -1);
        10: packet.words[0] = packet_header(-1, -1);
        12: begin
          packet.window_low.delete();
          packet.window_high.delete();
          packet.last_not_before = rear_line_cycle(faults, 12) + 100;
        end
        17: packet.words[0] = packet_header(17, 2);
        19: begin
          packet.window_low.delete();
          packet.window_high.delete();
          packet.window_low.push_back(front_line_cycle(faults, 3) - 40);
          packet.window_high.push_back(front_line_cycle(faults, 3) + 16);
          packet.last_not_before = rear_line_cycle(faults, 19) + 20;
        end
        default: ;
      endcase
      packet.fault = slot == 5 || slot == 8 || slot == 10 || slot == 17;
      if (slot != 30)
        coef_queue.push_back(packet);
    end
    queue_frame_packets(malformed);
    queue_frame_packets(clean);

    wait_cycle(rear_line_cycle(faults, 3) + 120);
    check_status_bits("short packet", 1, 0, 0);
    wait_cycle(rear_line_cycle(faults, 6) + 120);
    check_status_bits("long packet", 1, 1, 0);
    wait_cycle(rear_line_cycle(faults, 8) + 400);
    check_status_bits("line beyond frame_lines", 1, 1, 0);
    wait_cycle(rear_line_cycle(faults, 10) + 120);
    check_status_bits("no line present", 1, 1, 0);
    wait_cycle(rear_line_cycle(faults, 12) + 400);
    check_status_bits("late packet", 0, 1, 1);
    wait_cycle(rear_line_cycle(faults, 17) + 200);
    check_status_bits("front line not rear line - 16", 1, 1, 0);
    wait_cycle(rear_line_cycle(faults, 19) + 200);
    begin
      bit found;
      found = 0;
      foreach (model.front_lines_with_coef[i])
        if (model.front_lines_with_coef[i] == 3)
          found = 1;
      if (!found)
        fail("front line 3 did not take the packet whose rear line had passed");
    end
    check_status_bits("rear side passed at commit", 0, 1, 0);
    wait_cycle(front_line_cycle(faults, 14) + 200);
    check_status_bits("missing packet", 0, 1, 0);

    // malformed frame, then exact again
    wait_cycle(frame_end(malformed));
    read_status(status);
    if (status[REAR_FORMAT] !== 1'b1 || status[FRONT_FORMAT] !== 1'b1)
      fail($sformatf("STATUS %h after a short rear line and a long front line", status));
    control(0, 1);
    wait_cycle(frame_end(clean));
    read_status(status);
    if (status[5:0] !== 6'b0)
      fail($sformatf("STATUS %h after a clean frame", status));
  endtask

  // ---------------------------------------------------------------------------
  // late_packets: the source stalls three line periods from rear line 10
  // ---------------------------------------------------------------------------

  task automatic run_late_packets();
    duc_config_t cfg;
    frame_plan_t stalled;
    frame_plan_t after;
    logic [15:0] status;
    int          resumed;
    cfg = make_config(32, 64, 3600, 2048, 1024, 0);
    start_up(cfg);
    stalled = add_frame(32, 32, 0);
    after   = add_frame(32, 32, 1);
    queue_frame_packets(stalled);
    queue_frame_packets(after);
    wait_cycle(rear_line_cycle(stalled, 10) - 1);
    coef_pause_until = rear_line_cycle(stalled, 10) + 3 * LINE_PERIOD;
    wait_cycle(rear_line_cycle(stalled, 31) + 1000);

    resumed = -1;
    foreach (model.rear_lines_with_coef[i])
      if (model.rear_lines_with_coef[i] > 10 && resumed < 0)
        resumed = model.rear_lines_with_coef[i];
    $display("SUMMARY late packets: correction resumed at rear line %0d, %0d of 32 lines corrected",
             resumed, model.rear_lines_with_coef.size());
    if (resumed < 0 || resumed > 25)
      fail($sformatf("correction resumed at rear line %0d after the stall", resumed));
    if (model.rear_lines_with_coef.size() != 32 - (resumed - 11))
      fail("a rear line after the catch-up ran without coefficients");
    wait_cycle(after.start - LINE_PERIOD);
    read_status(status);
    if (status[COEF_STALE] !== 1'b1 || status[COEF_MISSING] !== 1'b1 || status[PACKET_ERROR] !== 1'b0)
      fail($sformatf("STATUS %h after the stall", status));
    control(0, 1);
    wait_cycle(frame_end(after));
    if (model.rear_lines_with_coef.size() != 32 || model.front_lines_with_coef.size() != 32)
      fail("the frame after the stall was not fully corrected");
    read_status(status);
    if (status[COEF_MISSING] !== 1'b0 || status[COEF_STALE] !== 1'b0)
      fail($sformatf("STATUS %h after the frame that follows the stall", status));
  endtask

  // ---------------------------------------------------------------------------
  // frame_edges: top and bottom rows, overlap pixels and the quarter seam
  // ---------------------------------------------------------------------------

  task automatic run_frame_edges();
    frame_plan_t edges;
    frame_plan_t seam;
    tag_content[0] = CONTENT_EDGES;
    tag_content[1] = CONTENT_SEAM;
    start_up(make_config(16, 0, 3000, 2048, 1024, 0));
    edges = add_frame(16, 24, 0);
    seam  = add_frame(16, 24, 1);
    queue_frame_packets(edges);
    queue_frame_packets(seam);
    wait_cycle(rear_line_cycle(edges, 6));
    configure(make_config(16, 0, 4095, 3072, 512, 512));
    wait_cycle(frame_end(seam));
  endtask

  // ---------------------------------------------------------------------------
  // commit: registers written one by one in mid-frame take effect together
  // ---------------------------------------------------------------------------

  task automatic run_commit();
    duc_config_t old_set;
    duc_config_t new_set;
    frame_plan_t frames[3];
    old_set = make_config(16, 200, 3400, 2048, 1024, 0);
    new_set = make_config(16, 400, 3000, 3072, 512, 77);
    for (int f = 0; f < 3; f++)
      tag_content[f] = CONTENT_BRIGHT;
    rear_gain_low  = 800;
    rear_gain_high = 1000;
    start_up(old_set);
    for (int f = 0; f < 3; f++) begin
      frames[f] = add_frame(16, 24, f);
      queue_frame_packets(frames[f]);
    end

    // half of the new set before a frame start, the rest after it
    wait_cycle(rear_line_cycle(frames[0], 6));
    ring_write(ADDR_REAR_MIN, {4'b0, new_set.rear_min});
    ring_write(ADDR_REAR_MAX, {4'b0, new_set.rear_max});
    ring_write(ADDR_BLUR_K0,  {4'b0, new_set.blur_k0});
    wait_cycle(rear_line_cycle(frames[1], 6));
    ring_write(ADDR_BLUR_K1,  {4'b0, new_set.blur_k1});
    ring_write(ADDR_BLUR_K2,  {4'b0, new_set.blur_k2});

    // a second CONTROL write while the first is busy
    ring_send({8'h00, 8'h01, ADDR_CONTROL, 8'h00}, 4);
    ring_send({8'h00, 8'h01, ADDR_CONTROL, 8'h00}, 4);
    wait_not_busy();
    read_all_registers();
    wait_cycle(frame_end(frames[2]));
  endtask

  // ---------------------------------------------------------------------------
  // peak_white: gain above one at peak white, and a black area
  // ---------------------------------------------------------------------------


  task automatic run_peak_white();
    duc_config_t cfg;
    frame_plan_t frame;
    cfg = make_config(16, 0, 4095, 2048, 1024, 0);
    tag_content[0] = CONTENT_PEAK;
    probe_front    = 1;
    start_up(cfg);
    frame = add_frame(16, 24, 0);
    queue_frame_packets(frame);
    wait_cycle(frame_end(frame));
    $display("SUMMARY peak white: %0d black pixels at input times gain, %0d white pixels boosted",
             probe_black, probe_white);
    if (probe_black < 16 * 300 || probe_white < 16 * 320)
      fail("too few black or white pixels were checked");
  endtask

  // ---------------------------------------------------------------------------
  // overrun: front stream 17 and then 18 lines behind the rear
  // ---------------------------------------------------------------------------

  // Both lags break the source timing on purpose. Blurred row 4 of a 24-line frame is written
  // during rear line 23 into the SRAM that holds row 0 until front line 5 has ended, so a lag of
  // 17 lines just fits and a lag of 18 must suppress the write and set BLUR_OVERRUN. Front lines
  // get no coefficients, and the front output of the second frame, which reads the stale row, is
  // not checked.
  task automatic run_overrun();
    frame_plan_t frames[2];
    longint      start;
    start_up(make_config(24, 0, 4095, 2048, 1024, 0));
    start = next_frame_start();
    for (int f = 0; f < 2; f++) begin
      frames[f] = make_plan(start, 24, LINE_PERIOD, (17 + f - FRONT_LEAD) * LINE_PERIOD + 24, f);
      plans.push_back(frames[f]);
      for (int line = 0; line < 24; line++)
        coef_queue.push_back(rear_packet(frames[f], line));
      start = front_line_cycle(frames[f], 23) + 5 * LINE_PERIOD;
    end

    wait_cycle(frame_end(frames[0]));
    if (model.rear_lines_with_coef.size() != 24)
      fail($sformatf("%0d of 24 rear lines corrected at a lag of 17 lines", model.rear_lines_with_coef.size()));
    expect_status(BLUR_OVERRUN, 0, "front stream 17 lines behind the rear");

    // the run ends with the rear frame, while the unchecked front frame still runs
    wait_cycle(frames[1].start);
    model.front_check_off = 1;
    model.status_forget(BLUR_OVERRUN, $realtime);
    wait_cycle(rear_line_cycle(frames[1], 23) + REAR_PIXELS + 2 * REAR_LATENCY);
    if (model.rear_lines_with_coef.size() != 24)
      fail($sformatf("%0d of 24 rear lines corrected at a lag of 18 lines", model.rear_lines_with_coef.size()));
    expect_status(BLUR_OVERRUN, 1, "front stream 18 lines behind the rear");
    control(0, 1);
  endtask

  // ---------------------------------------------------------------------------
  // random_frames: random planes, levels, kernel, clamps and valid gaps
  // ---------------------------------------------------------------------------

  task automatic run_random_frames();
    duc_config_t cfg;
    frame_plan_t frames[2];
    int          period;
    period           = 1100;
    rear_gain_low    = random_range(0, 400);
    rear_gain_high   = random_range(600, 1023);
    rear_offset_span = random_range(0, 300);
    front_gain_low   = random_range(0, 400);
    front_gain_high  = random_range(500, 1023);
    delta_span       = random_range(0, 8);
    coef_gap_percent = 5;
    cfg = make_config(20, random_range(0, 2000), random_range(500, 4095), random_range(0, 4095),
                      random_range(0, 2047), random_range(0, 1023));
    start_up(cfg);
    for (int f = 0; f < 2; f++) begin
      frames[f] = add_frame_period(20, period, random_range(-64, 64), f);
      frames[f].rear_gaps  = random_range(0, period - REAR_PIXELS - 16);
      frames[f].front_gaps = random_range(0, period - REAR_PIXELS - 16);
      plans[f] = frames[f];
      queue_frame_packets(frames[f]);
    end
    wait_cycle(rear_line_cycle(frames[0], 10));
    configure(make_config(20, random_range(0, 2000), random_range(500, 4095), random_range(0, 4095),
                          random_range(0, 2047), random_range(0, 1023)));
    wait_cycle(frame_end(frames[1]));
  endtask

  // ===========================================================================
  // Run selection and watchdog
  // ===========================================================================

  // Power-on reset: both resets fall after time 0 with test_mode bypassing the synchronizers,
  // so that every asynchronous reset sees a falling edge. A two-state simulator starts the
  // synchronized reset at 0 with no edge, and registers behind closed clock gates would keep
  // their start value.
  initial begin
    test_mode  = 1'b1;
    pix_rst_n  = 1'b1;
    ring_rst_n = 1'b1;
    #1;
    pix_rst_n  = 1'b0;
    ring_rst_n = 1'b0;
    #1;
    test_mode  = 1'b0;
  end

  initial begin
    rear_in_valid  = 1'b0;
    rear_in_sof    = 1'b0;
    rear_in_sol    = 1'b0;
    rear_in_data   = 12'h0;
    front_in_valid = 1'b0;
    front_in_sof   = 1'b0;
    front_in_sol   = 1'b0;
    front_in_data  = 36'h0;
    coef_tvalid    = 1'b0;
    coef_tlast     = 1'b0;
    coef_tdata     = 32'h0;
    ring_in_valid  = 1'b0;
    ring_in_data   = 8'h0;
    scan_en        = 1'b0;
    scan_in        = 8'h0;

    next_pix_rst_n        = 1'b0;
    next_ring_assert      = 0;
    next_ring_release     = 0;
    next_rear_valid       = 1'b0;
    next_rear_sof         = 1'b0;
    next_rear_sol         = 1'b0;
    next_rear_data        = 12'h0;
    next_front_valid      = 1'b0;
    next_front_sof        = 1'b0;
    next_front_sol        = 1'b0;
    next_front_data       = 36'h0;
    next_coef_valid       = 1'b0;
    next_coef_last        = 1'b0;
    next_coef_data        = 32'h0;
    next_ring_valid       = 1'b0;
    next_ring_data        = 8'h0;
    cycle                 = 0;
    ring_cycle_count      = 0;
    errors                = 0;
    pix_reset_at          = 1;
    pix_reset_cycles      = 24;
    ring_reset_at         = -1;
    ring_reset_release_ns = -1.0;
    rear_position         = 0;
    rear_gaps_left        = 0;
    rear_length           = REAR_PIXELS;
    front_position        = 0;
    front_gaps_left       = 0;
    front_length          = FRONT_PIXELS;
    coef_index            = 0;
    coef_presenting       = 0;
    ring_sent_first_cycle = 0;
    ring_release_offset   = 0;
    ring_hold_until       = 0;
    stray_sof_cycle       = -1;
    ring_out_bytes        = 32'h0;
    ring_out_first        = 0;
    rear_out_line_first   = 0;
    front_out_line_first  = 0;
    release_rear_valid    = 0;
    release_rear_sof      = 0;
    release_front_valid   = 0;
    release_coef_valid    = 0;
    second_rear_sof       = 0;
    second_coef_valid     = 0;
    rear_plan_index       = 0;
    rear_next_line        = 0;
    rear_active           = 0;
    front_plan_index      = 0;
    front_next_line       = 0;
    front_active          = 0;
    coef_current          = null;
    coef_pause_until      = 0;
    coef_gap_percent      = 0;
    coef_last_transfer    = 0;
    ring_tx_position      = 0;
    ring_idle_needed      = 0;
    ring_serial           = 0;
    ring_sent_serial      = 0;
    ring_out_count        = 0;
    ring_release_cycle    = 1000000;
    pix_release_cycle     = 1000000000;
    pixels_per_cycle_min  = 1.0e9;
    output_lines_measured = 0;
    rear_out_line_count   = 0;
    front_out_line_count  = 0;

    if (!$value$plusargs("trace_pins=%d", trace_pins_until))
      trace_pins_until = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("sweep_first=%d", sweep_first))
      sweep_first = -6;
    if (!$value$plusargs("sweep_last=%d", sweep_last))
      sweep_last = 50;
    if (!$value$plusargs("sweep_step=%d", sweep_step))
      sweep_step = 1;
    probe_front        = 0;
    probe_black        = 0;
    probe_white        = 0;
    ring_send_in_reset = 0;
    outcome_old        = 0;
    outcome_new        = 0;
    outcome_reset      = 0;
    random_state = mix(uint_t'(seed), 99, 0, 0) | 1;
    model = new();
    model.trace = $test$plusargs("trace");
    if (self_test() != 0)
      fail("the reference model fails its hand-worked cases");

    case (test_name)
      "workload":      run_workload();
      "reset_pixel":   run_reset_pixel();
      "reset_ring":    run_reset_ring();
      "reset_length":  run_reset_length();
      "coef_packets":  run_coef_packets();
      "late_packets":  run_late_packets();
      "frame_edges":   run_frame_edges();
      "commit":        run_commit();
      "peak_white":    run_peak_white();
      "overrun":       run_overrun();
      "random_frames": run_random_frames();
      default: begin
        $display("BENCH FAIL unknown test %s", test_name);
        $fatal(1, "unknown test");
      end
    endcase
    finish_run();
  end

  initial begin
    real limit_ns;
    if (!$value$plusargs("watchdog_ms=%f", limit_ns))
      limit_ns = 40.0;
    #(limit_ns * 1.0e6);
    $display("MISMATCH watchdog expired at cycle %0d", cycle);
    model.summary();
    $display("BENCH FAIL watchdog");
    $fatal(1, "watchdog expired");
  end

endmodule
