// =============================================================================
// duc_tb.sv    Self-checking top-level testbench of duc
// =============================================================================

`timescale 1ns/1ps

module duc_tb;
  import duc_model_pkg::*;

  // ===========================================================================
  // Run settings
  // ===========================================================================

  localparam real RING_PERIOD_NS     = 40.0;
  localparam int  LINE_PERIOD        = 992;
  localparam int  SHORT_FRONT_PIXELS = 500;

  // content of a frame, chosen per frame tag
  localparam int CONTENT_RANDOM = 0;
  localparam int CONTENT_SMOOTH = 1;
  localparam int CONTENT_EDGES  = 2;
  localparam int CONTENT_PEAK   = 3;
  localparam int CONTENT_BRIGHT = 4;
  localparam int CONTENT_SEAM   = 5;
  localparam int CONTENT_MID    = 6;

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
      // no rear clamp at REAR_MIN 0 and REAR_MAX 4095, so that the ratio stays within 1 of 16384
      CONTENT_MID:
        level = 64 + int'(h % 2900);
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
    longint      first_not_before;
    longint      last_not_before;
    longint      last_cycle;
    longint      window_low[$];
    longint      window_high[$];
    string       name;
    bit          fault;
    int          ready_low;

    function new(string packet_name);
      name             = packet_name;
      first_not_before = 0;
      last_not_before  = 0;
      last_cycle       = -1;
      fault            = 0;
      ready_low        = 0;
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

  // rear_stop and front_stop count the lines that each stream sends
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
    int     short_front_line;
    int     rear_stop;
    int     front_stop;
    bit     rear_only;
    bit     probed;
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
    plan.short_rear_line  = -1;
    plan.long_front_line  = -1;
    plan.short_front_line = -1;
    plan.rear_stop        = lines;
    plan.front_stop       = lines;
    plan.rear_only        = 0;
    plan.probed           = 0;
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

  // single pixels of probed frames, checked against their own line's packet
  typedef struct packed {
    longint      out_cycle;
    int          line;
    int          position;
    logic [35:0] input_data;
    logic [35:0] expected;
  } pixel_probe_t;

  pixel_probe_t rear_probes[$];
  pixel_probe_t front_probes[$];
  int           probes_passed;

  // coef_tready must stay low after the last word of a packet that fills the second bank
  longint ready_low_from;
  longint ready_low_until;
  string  ready_low_packet;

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

  // every bench check is printed, not only the first few of its class
  function automatic void fail(string text);
    errors++;
    model.fail_in("bench check", $sformatf("cycle %0d: %s", cycle, text));
    if (model.class_count["bench check"] > 5)
      $display("MISMATCH %0t: cycle %0d: %s", $realtime, cycle, text);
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

  // rear pixels 8 and 400, front pixels 0 and 392
  function automatic bit probed_position(bit front, int position);
    return front ? position == 0 || position == 392 : position == OVERLAP || position == 400;
  endfunction

  // expected at REAR_MIN 0 and REAR_MAX 4095
  function automatic void add_rear_probe(int tag, longint at, int line, int p, logic [11:0] level);
    int gain;
    int offset;
    gain   = dpcm_value(plane_group(tag, line, 0, p >> 3), p & 7);
    offset = offset_value(dpcm_value(plane_group(tag, line, 1, p >> 3), p & 7));
    rear_probes.push_back('{out_cycle: at + REAR_LATENCY, line: line, position: p, input_data: 36'(level),
                            expected: 36'(rear_achieved(rear_requested(int'(level), gain, offset), 0, 4095))});
  endfunction

  // expected at a ratio of exactly 16384, which a rear level that is never clamped keeps within 1
  function automatic void add_front_probe(int tag, longint at, int line, int x, logic [35:0] data);
    logic [35:0] expected;
    for (int ch = 0; ch < 3; ch++) begin
      int gain;
      gain = dpcm_value(plane_group(tag, line + 4096, 2 + ch, x >> 3), x & 7);
      expected[12 * ch +: 12] = 12'(clamp((int'(data[12 * ch +: 12]) * gain + 256) >> 9, 0, 4095));
    end
    front_probes.push_back('{out_cycle: at + FRONT_LATENCY, line: line, position: x, input_data: data,
                             expected: expected});
  endfunction

  function automatic void check_rear_probe();
    pixel_probe_t probe;
    while (rear_probes.size() != 0 && rear_probes[0].out_cycle <= cycle) begin
      probe = rear_probes[0];
      rear_probes.delete(0);
      if (probe.out_cycle != cycle || rear_out_valid !== 1'b1)
        fail($sformatf("probed rear line %0d pixel %0d did not leave in cycle %0d", probe.line, probe.position,
                       probe.out_cycle));
      else if (rear_out_data !== probe.expected[11:0])
        fail($sformatf("probed rear line %0d pixel %0d: %0d, its packet gives %0d (input %0d)", probe.line,
                       probe.position, rear_out_data, probe.expected[11:0], probe.input_data[11:0]));
      else
        probes_passed++;
    end
  endfunction

  function automatic void check_front_probe();
    pixel_probe_t probe;
    while (front_probes.size() != 0 && front_probes[0].out_cycle <= cycle) begin
      bit close;
      probe = front_probes[0];
      front_probes.delete(0);
      close = 1;
      for (int ch = 0; ch < 3; ch++) begin
        int difference;
        difference = int'(front_out_data[12 * ch +: 12]) - int'(probe.expected[12 * ch +: 12]);
        if (difference > 1 || difference < -1 || $isunknown(front_out_data[12 * ch +: 12]))
          close = 0;
      end
      if (probe.out_cycle != cycle || front_out_valid !== 1'b1)
        fail($sformatf("probed front line %0d pixel %0d did not leave in cycle %0d", probe.line, probe.position,
                       probe.out_cycle));
      else if (!close)
        fail($sformatf("probed front line %0d pixel %0d: %h, its packet gives %h within 1 (input %h)", probe.line,
                       probe.position, front_out_data, probe.expected, probe.input_data));
      else
        probes_passed++;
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
    check_rear_probe();
    check_front_probe();
    if (cycle >= ready_low_from && cycle <= ready_low_until && coef_tready === 1'b1) begin
      fail($sformatf("coef_tready high %0d cycles after the last word of packet %s, which filled the second bank",
                     cycle - ready_low_from + 3, ready_low_packet));
      ready_low_until = -1;
    end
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
    if (plan.probed && probed_position(0, rear_position))
      add_rear_probe(plan.tag, at, rear_next_line, rear_position, next_rear_data);
    rear_position++;
    if (rear_position == rear_length) begin
      rear_active = 0;
      rear_next_line++;
      if (rear_next_line == plan.rear_stop) begin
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
        if (front_next_line == plan.short_front_line)
          front_length = SHORT_FRONT_PIXELS;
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
    if (plan.probed && probed_position(1, front_position))
      add_front_probe(plan.tag, at, front_next_line, front_position, next_front_data);
    front_position++;
    if (front_position == front_length) begin
      front_active = 0;
      front_next_line++;
      if (front_next_line == plan.front_stop) begin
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
      if (coef_index == coef_current.words.size()) begin
        coef_current.last_cycle = at - 1;
        if (coef_current.ready_low > 0) begin
          ready_low_from   = at + 2;
          ready_low_until  = at - 1 + coef_current.ready_low;
          ready_low_packet = coef_current.name;
        end
        coef_current = null;
      end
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
      if (at < coef_pause_until || (coef_index == 0 && at < coef_current.first_not_before))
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

  longint earliest_start = 0;

  function automatic longint next_frame_start();
    frame_plan_t last;
    longint      start;
    if (plans.size() == 0)
      return cycle + 3000;
    last  = plans[plans.size() - 1];
    start = last.start + frame_period(last.lines, last.period);
    return (start > earliest_start) ? start : earliest_start;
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

  // A later call in the same run, from a part that follows another, waits
  // for the last planned frame to end and commits the new configuration. A
  // complete frame then follows, because the previous part may end with a
  // malformed frame whose format bits are set at the next frame start, and
  // STATUS is cleared after it.
  bit started_up = 0;

  task automatic start_up(duc_config_t cfg);
    frame_plan_t spacer;
    if (started_up) begin
      if (plans.size() != 0)
        wait_cycle(frame_end(plans[plans.size() - 1]));
      configure(cfg);
      earliest_start = cycle + 3000;
      spacer = add_frame(int'(cfg.frame_lines), 24, 0);
      queue_frame_packets(spacer);
      wait_cycle(frame_end(spacer));
      control(0, 1);
      return;
    end
    started_up = 1;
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

  // ---------------------------------------------------------------------------
  // tall_frame: 516 lines, so that line and row numbers pass bit 9
  // ---------------------------------------------------------------------------

  // The line period is 993 cycles, one above the shortest allowed, because an odd period puts
  // successive line starts on cycle counts of both parities. +line_period=N overrides it.
  task automatic run_tall_frame();
    duc_config_t cfg;
    frame_plan_t frame;
    logic [15:0] status;
    int          period;
    int          lines;
    if (!$value$plusargs("line_period=%d", period))
      period = LINE_PERIOD + 1;
    lines = 516;
    cfg   = make_config(lines, 64, 3600, 2048, 1024, 0);
    tag_content[0] = CONTENT_SMOOTH;
    start_up(cfg);
    frame = add_frame_period(lines, period, 32, 0);
    queue_frame_packets(frame);
    wait_cycle(frame_end(frame));

    $display("SUMMARY tall frame: %0d lines at %0d cycles, %0d rear and %0d front lines corrected, %0d output lines",
             lines, period, model.rear_lines_with_coef.size(), model.front_lines_with_coef.size(),
             output_lines_measured);
    if (model.rear_frames_started != 1)
      fail($sformatf("%0d rear frames accepted, expected 1", model.rear_frames_started));
    if (model.rear_lines_with_coef.size() != lines || model.front_lines_with_coef.size() != lines)
      fail("a line of the tall frame ran without its coefficients");
    if (output_lines_measured != 2 * lines)
      fail($sformatf("%0d output lines, expected %0d", output_lines_measured, 2 * lines));
    read_status(status);
    if (status[5:0] !== 6'b0)
      fail($sformatf("STATUS %h after the tall frame", status));
  endtask

  // ---------------------------------------------------------------------------
  // Helpers for frame ends and bank order
  // ---------------------------------------------------------------------------

  task automatic queue_slots(frame_plan_t plan, int first, int last);
    for (int slot = first; slot <= last; slot++)
      coef_queue.push_back(slot_packet(plan, slot));
  endtask

  // the last word is placed in a given cycle, whatever the line starts around it
  function automatic void place_last_word(coef_packet packet, longint at);
    packet.window_low.delete();
    packet.window_high.delete();
    packet.last_not_before = at;
  endfunction

  function automatic coef_packet second_packet(frame_plan_t plan, int rear_line, int front_line, int tag);
    coef_packet packet;
    packet = build_packet(tag, rear_line, front_line);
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

  task automatic check_last_word(coef_packet packet, longint at);
    if (packet.last_cycle != at)
      fail($sformatf("packet %s ended in cycle %0d, not in cycle %0d as the input needs", packet.name,
                     packet.last_cycle, at));
  endtask

  function automatic int data_mismatches(bit front);
    string kind;
    kind = front ? "front data" : "rear data";
    return model.class_count.exists(kind) ? model.class_count[kind] : 0;
  endfunction

  // no output pixel of the lines that start from one cycle up to another differs from the model
  task automatic expect_exact(string where, bit front, longint from, longint to);
    int earlier;
    wait_cycle(from - 1);
    earlier = data_mismatches(front);
    wait_cycle(to + (front ? FRONT_LATENCY : REAR_LATENCY) - 20);
    if (data_mismatches(front) != earlier)
      fail($sformatf("%s: %0d output pixels differ from the model", where, data_mismatches(front) - earlier));
  endtask

  // no output pixel of a frame differs from the model on either stream, rear line 0 told apart
  task automatic expect_frame_outputs(string where, frame_plan_t plan);
    int rear_earlier;
    int front_earlier;
    wait_cycle(plan.start - 1);
    rear_earlier  = data_mismatches(0);
    front_earlier = data_mismatches(1);
    wait_cycle(rear_line_cycle(plan, 1) + REAR_LATENCY - 20);
    if (data_mismatches(0) != rear_earlier)
      fail($sformatf("%s: %0d output pixels of rear line 0 differ from the model", where,
                     data_mismatches(0) - rear_earlier));
    rear_earlier = data_mismatches(0);
    wait_cycle(front_line_cycle(plan, plan.lines) + FRONT_LATENCY - 20);
    if (data_mismatches(0) != rear_earlier || data_mismatches(1) != front_earlier)
      fail($sformatf("%s: %0d rear and %0d front output pixels differ from the model", where,
                     data_mismatches(0) - rear_earlier, data_mismatches(1) - front_earlier));
  endtask

  function automatic string line_list(int lines[$]);
    string text;
    text = "";
    foreach (lines[i])
      text = {text, $sformatf(" %0d", lines[i])};
    return text;
  endfunction

  // the model's lines with coefficients against the lines that should have them
  task automatic expect_lines(string where, bit front, int first, int last, int without[$]);
    int expected[$];
    int seen[$];
    for (int line = first; line <= last; line++) begin
      bit skipped;
      skipped = 0;
      foreach (without[i])
        if (without[i] == line)
          skipped = 1;
      if (!skipped)
        expected.push_back(line);
    end
    seen = front ? model.front_lines_with_coef : model.rear_lines_with_coef;
    if (seen != expected)
      fail($sformatf("%s: %s lines with coefficients%s, expected%s", where, front ? "front" : "rear",
                     line_list(seen), line_list(expected)));
  endtask

  task automatic expect_line(string where, bit front, int line);
    int seen[$];
    bit found;
    seen  = front ? model.front_lines_with_coef : model.rear_lines_with_coef;
    found = 0;
    foreach (seen[i])
      if (seen[i] == line)
        found = 1;
    if (!found)
      fail($sformatf("%s: %s line %0d ran without its coefficients", where, front ? "front" : "rear", line));
  endtask

  // coefficient and format bits, read once no event is near, then cleared
  task automatic check_frame_status(string where, bit missing, bit stale, bit rear_format, bit front_format);
    logic [15:0] status;
    while (!quiet_ahead())
      @(negedge clk_pix);
    read_status(status);
    if (status[PACKET_ERROR] !== 1'b0 || status[COEF_MISSING] !== missing || status[COEF_STALE] !== stale
        || status[REAR_FORMAT] !== rear_format || status[FRONT_FORMAT] !== front_format)
      fail($sformatf("%s: STATUS %h, expected PACKET_ERROR 0 COEF_MISSING %b COEF_STALE %b REAR_FORMAT %b FRONT_FORMAT %b",
                     where, status, missing, stale, rear_format, front_format));
    control(0, 1);
  endtask

  // ---------------------------------------------------------------------------
  // frame_growth: FRAME_LINES from 16 to 32, back to 16, then to 64
  // ---------------------------------------------------------------------------

  task automatic run_frame_growth();
    frame_plan_t first;
    frame_plan_t grown;
    frame_plan_t shrunk;
    frame_plan_t tall;
    coef_packet  late[2];
    coef_packet  front_first;
    int          none[$];
    start_up(make_config(16, 64, 3600, 2048, 1024, 0));
    first  = add_frame(16, 24, 0);
    grown  = add_frame(32, 24, 1);
    shrunk = add_frame(16, 24, 2);
    tall   = add_frame(64, 64, 3);
    tall.rear_stop  = 20;
    tall.front_stop = 4;
    plans[plans.size() - 1] = tall;
    queue_frame_packets(first);
    queue_frame_packets(grown);
    queue_frame_packets(shrunk);

    // The first two packets of the 64-line frame end 40 cycles after their lines start, so
    // that no bank is held across its frame start.
    for (int line = 0; line < 2; line++) begin
      late[line] = slot_packet(tall, line);
      place_last_word(late[line], rear_line_cycle(tall, line) + 40);
      coef_queue.push_back(late[line]);
    end
    for (int slot = 2; slot < tall.rear_stop; slot++) begin
      coef_queue.push_back(slot_packet(tall, slot));
      if (slot == FRONT_LEAD)
        front_first = coef_queue[coef_queue.size() - 1];
    end

    // growth with the packets of rear lines 0 and 1 held across the frame start
    wait_cycle(rear_line_cycle(first, 4));
    configure(make_config(32, 64, 3600, 2048, 1024, 0));
    wait_cycle(grown.start - 1);
    if (!model.bank_names(0, 0) || !model.bank_names(0, 1))
      fail("the banks do not hold rear lines 0 and 1 at the start of the 32-line frame");
    expect_exact("rear line 0 after a growth from 16 to 32 lines", 0, grown.start, rear_line_cycle(grown, 1));
    wait_cycle(rear_line_cycle(grown, 8));
    configure(make_config(16, 64, 3600, 2048, 1024, 0));
    expect_exact("front line 0 after a growth from 16 to 32 lines", 1, front_line_cycle(grown, 0),
                 front_line_cycle(grown, 1));
    wait_cycle(frame_end(grown));
    expect_lines("growth from 16 to 32 lines", 0, 0, 31, none);
    expect_lines("growth from 16 to 32 lines", 1, 0, 31, none);
    check_frame_status("growth from 16 to 32 lines", 0, 0, 0, 0);

    // shrink back to 16 lines
    expect_exact("first lines after a shrink from 32 to 16 lines", 0, shrunk.start, rear_line_cycle(shrunk, 2));
    configure(make_config(64, 64, 3600, 2048, 1024, 0));
    expect_exact("front line 0 after a shrink from 32 to 16 lines", 1, front_line_cycle(shrunk, 0),
                 front_line_cycle(shrunk, 1));
    wait_cycle(frame_end(shrunk));
    expect_lines("shrink from 32 to 16 lines", 0, 0, 15, none);
    expect_lines("shrink from 32 to 16 lines", 1, 0, 15, none);
    check_frame_status("shrink from 32 to 16 lines", 0, 0, 0, 0);

    // growth to 64 lines, front line 0 committed while the front stream is still at line 15
    expect_exact("front line 0 after a growth from 16 to 64 lines", 1, front_line_cycle(tall, 0),
                 front_line_cycle(tall, 1));
    wait_cycle(front_line_cycle(tall, 3) + FRONT_PIXELS + FRONT_LATENCY + 40);
    check_last_word(late[0], rear_line_cycle(tall, 0) + 40);
    check_last_word(late[1], rear_line_cycle(tall, 1) + 40);
    if (front_first.last_cycle <= rear_line_cycle(tall, 15) || front_first.last_cycle >= rear_line_cycle(tall, 16))
      fail($sformatf("the packet for front line 0 ended in cycle %0d, outside rear line 15", front_first.last_cycle));
    expect_lines("growth from 16 to 64 lines", 0, 2, 19, none);
    expect_lines("growth from 16 to 64 lines", 1, 0, 3, none);
    check_frame_status("growth from 16 to 64 lines, rear lines 0 and 1 late", 1, 1, 0, 0);
  endtask

  // ---------------------------------------------------------------------------
  // short_frames: rear stream stops after 6 lines, then rear line 15 is missing
  // and the front stops after 1 line
  // ---------------------------------------------------------------------------

  task automatic run_short_frames();
    frame_plan_t early;
    frame_plan_t missing;
    frame_plan_t after;
    int          none[$];
    start_up(make_config(16, 64, 3600, 2048, 1024, 0));
    early   = add_frame(16, 24, 0);
    missing = add_frame(16, 24, 1);
    after   = add_frame(16, 24, 2);
    early.rear_stop    = 6;
    missing.rear_stop  = 15;
    missing.front_stop = 1;
    after.front_stop   = 2;
    plans[plans.size() - 3] = early;
    plans[plans.size() - 2] = missing;
    plans[plans.size() - 1] = after;
    queue_slots(early, 0, early.rear_stop - 1);
    queue_slots(early, FRONT_LEAD, early.lines + FRONT_LEAD - 1);
    queue_slots(missing, 0, FRONT_LEAD + missing.front_stop - 1);
    queue_slots(after, 0, FRONT_LEAD + after.front_stop - 1);

    // The front output of a frame whose rear stream stops early is not defined, so it is not
    // checked. The packet for the missing rear line 15 is sent.
    model.front_check_off = 1;

    wait_cycle(missing.start - 2 * LINE_PERIOD);
    check_frame_status("rear stream stopped after 6 lines", 0, 0, 0, 0);
    wait_cycle(missing.start - 1);
    if (!model.bank_names(0, 0) || !model.bank_names(0, 1))
      fail("the banks do not hold rear lines 0 and 1 at the start of the frame after the short one");
    expect_exact("rear lines 0 and 1 after a rear stream that stopped after 6 lines", 0, missing.start,
                 rear_line_cycle(missing, 2));
    expect_lines("frame after a rear stream that stopped after 6 lines", 0, 0, 1, none);
    check_frame_status("frame after a rear stream that stopped after 6 lines", 0, 0, 1, 0);

    // The packet of the missing rear line 15 holds its bank until the next frame's packet for
    // rear line 0 is committed, which releases it unused.
    wait_cycle(front_line_cycle(missing, 0) + 100);
    model.front_check_off = 0;
    check_frame_status("rear line 15 missing, front line 0 started", 0, 0, 0, 0);

    expect_exact("rear line 0 after a missing rear line 15", 0, after.start, rear_line_cycle(after, 2));
    expect_lines("frame after a missing rear line 15", 0, 0, 1, none);
    check_frame_status("frame after a missing rear line 15", 0, 1, 1, 0);
    expect_exact("front line 0 after a front stream that stopped after 1 line", 1, front_line_cycle(after, 0),
                 front_line_cycle(after, 1));
    expect_line("frame after a front stream that stopped after 1 line", 1, 0);
    check_frame_status("frame after a front stream that stopped after 1 line", 0, 0, 0, 1);

    wait_cycle(front_line_cycle(after, 1) + FRONT_PIXELS + FRONT_LATENCY + 40);
    expect_lines("last frame", 0, 0, 15, none);
    expect_lines("last frame", 1, 0, 1, none);
    check_frame_status("last frame", 0, 0, 0, 0);
  endtask

  // ---------------------------------------------------------------------------
  // front_ends: the front stream stops after 10 lines, its line 15 carries 500
  // pixels, its line 15 is missing before a frame of 20 lines
  // ---------------------------------------------------------------------------

  task automatic run_front_ends();
    frame_plan_t stopped;
    frame_plan_t cut;
    frame_plan_t missing;
    frame_plan_t after;
    int          none[$];
    start_up(make_config(16, 64, 3600, 2048, 1024, 0));
    stopped = add_frame(16, 24, 0);
    cut     = add_frame(16, 24, 1);
    missing = add_frame(16, 24, 2);
    after   = add_frame(20, 24, 3);
    stopped.front_stop   = 10;
    cut.short_front_line = 15;
    missing.front_stop   = 15;
    after.front_stop     = 2;
    after.rear_stop      = FRONT_LEAD + after.front_stop;
    plans[plans.size() - 4] = stopped;
    plans[plans.size() - 3] = cut;
    plans[plans.size() - 2] = missing;
    plans[plans.size() - 1] = after;
    queue_slots(stopped, 0, FRONT_LEAD + stopped.front_stop - 1);
    queue_frame_packets(cut);
    queue_frame_packets(missing);
    queue_slots(after, 0, FRONT_LEAD + after.front_stop - 1);

    expect_exact("front line 0 after a front stream that stopped after 10 lines", 1, front_line_cycle(cut, 0),
                 front_line_cycle(cut, 1));
    check_frame_status("front line 0 after a front stream that stopped after 10 lines", 0, 0, 0, 1);
    wait_cycle(missing.start - 1);
    expect_lines("frame with a short front line 15", 0, 0, 15, none);
    expect_lines("frame with a short front line 15", 1, 0, 15, none);
    expect_exact("front line 0 after a short front line 15", 1, front_line_cycle(missing, 0),
                 front_line_cycle(missing, 1));
    check_frame_status("front line 0 after a short front line 15", 0, 0, 0, 1);
    configure(make_config(20, 64, 3600, 2048, 1024, 0));

    // the rear frame start releases the packet of the missing front line 15
    expect_exact("rear line 0 after a growth from 16 to 20 lines", 0, after.start, rear_line_cycle(after, 1));
    check_frame_status("rear frame start after a missing front line 15", 0, 1, 0, 0);
    expect_exact("front line 0 after a missing front line 15", 1, front_line_cycle(after, 0),
                 front_line_cycle(after, 1));
    expect_line("front line 0 after a missing front line 15", 1, 0);
    check_frame_status("front line 0 after a missing front line 15", 0, 0, 0, 1);

    wait_cycle(front_line_cycle(after, 1) + FRONT_PIXELS + FRONT_LATENCY + 40);
    expect_lines("last frame", 0, 0, after.rear_stop - 1, none);
    expect_lines("last frame", 1, 0, 1, none);
    check_frame_status("last frame", 0, 0, 0, 0);
  endtask

  // ---------------------------------------------------------------------------
  // bank_order: two packets for one line, packets that end at and after the
  // line's first pixel
  // ---------------------------------------------------------------------------

  task automatic check_double(frame_plan_t plan, bit front, int line, int count);
    longint start;
    string  name;
    start = front ? front_line_cycle(plan, line) : rear_line_cycle(plan, line);
    name  = $sformatf("%s line %0d named by both banks", front ? "front" : "rear", line);
    expect_exact(name, front, start, start + plan.period);
    if (model.double_named != count || model.double_named_later_in_a != count)
      fail($sformatf("%s: the line did not find its second packet in bank A and its first in bank B", name));
    check_status_bits(name, 0, 0, 0);
  endtask

  // Rear line 3 and front line 11 are named by bank B and then, once the line before has ended,
  // by bank A. Five lines of each stream get packets whose last word comes from one cycle
  // before to 12 cycles after their first pixel. The packet after each waits 12 cycles, so that
  // both banks are free long enough to make A the next one. Rear line 3 feeds blurred rows 0
  // and 1, which front line 11 does not read.
  task automatic run_bank_order();
    frame_plan_t frame;
    coef_packet  late[$];
    longint      late_end[$];
    int          late_slot[$];
    int          late_delay[$];
    int          delays[5];
    int          rear_late[5];
    int          front_late[5];
    int          rear_skipped[$];
    int          front_skipped[$];
    longint      resume;
    bit          front_double_done;
    delays     = '{0, 1, 2, -1, 12};
    rear_late  = '{5, 7, 9, 11, 13};
    front_late = '{1, 3, 5, 13, 15};
    start_up(make_config(16, 64, 3600, 2048, 1024, 0));
    frame = add_frame_period(16, 2000, 24, 0);

    resume = 0;
    for (int slot = 0; slot < frame.lines + FRONT_LEAD; slot++) begin
      coef_packet packet;
      bit         front;
      int         line;
      front  = slot >= FRONT_LEAD;
      line   = front ? slot - FRONT_LEAD : slot;
      packet = slot_packet(frame, slot);
      packet.first_not_before = resume;
      resume = 0;
      for (int i = 0; i < 5; i++)
        if (line == (front ? front_late[i] : rear_late[i])) begin
          longint at;
          at = (front ? front_line_cycle(frame, line) : rear_line_cycle(frame, line)) + delays[i];
          place_last_word(packet, at);
          late.push_back(packet);
          late_end.push_back(at);
          late_slot.push_back(slot);
          late_delay.push_back(delays[i]);
          resume = at + 12;
          if (front)
            front_skipped.push_back(line);
          else
            rear_skipped.push_back(line);
        end
      coef_queue.push_back(packet);
      if (line == (front ? 11 : 3))
        coef_queue.push_back(second_packet(frame, front ? -1 : line, front ? line : -1, 40 + slot));
    end

    check_double(frame, 0, 3, 1);
    front_double_done = 0;
    foreach (late[i]) begin
      bit front;
      int line;
      front = late_slot[i] >= FRONT_LEAD;
      line  = front ? late_slot[i] - FRONT_LEAD : late_slot[i];
      if (front && line > 11 && !front_double_done) begin
        check_double(frame, 1, 11, 2);
        front_double_done = 1;
      end
      wait_cycle((late_end[i] > cycle ? late_end[i] : cycle) + 60);
      check_last_word(late[i], late_end[i]);
      check_status_bits($sformatf("packet for %s line %0d ended %0d cycles after its first pixel",
                                  front ? "front" : "rear", line, late_delay[i]), 0, 1, 1);
    end

    wait_cycle(frame_end(frame));
    expect_lines("packets at and after the first pixel", 0, 0, 15, rear_skipped);
    expect_lines("packets at and after the first pixel", 1, 0, 15, front_skipped);
  endtask

  // ---------------------------------------------------------------------------
  // edge_packets: last words from 2 cycles before to 3 cycles after the first
  // pixel of the line before, at line periods of 2000 and 4000 cycles
  // ---------------------------------------------------------------------------

  function automatic int edge_offset(int line);
    int offsets[6];
    offsets = '{0, -2, -1, 1, 2, 3};
    return offsets[(line + 3) % 6];
  endfunction

  // From rear line 2 and front line 1 on, each packet ends at the first pixel of the line before
  // its own, give or take a few cycles, and goes into the bank that served the line before that.
  // Both banks then hold committed packets until the line before ends. The 4000-cycle frame
  // carries 2000 cycles of gaps in every line of both streams.
  task automatic run_edge_packets();
    frame_plan_t frames[$];
    coef_packet  placed[$];
    longint      placed_at[$];
    int          probes_before;
    tag_content[60] = CONTENT_MID;
    tag_content[61] = CONTENT_MID;
    start_up(make_config(16, 0, 4095, 2048, 1024, 0));
    probes_before = probes_passed;
    frames.push_back(add_frame_period(16, 2000, 24, 60));
    frames.push_back(add_frame_period(16, 4000, 24, 61));
    frames[1].rear_gaps  = 2000;
    frames[1].front_gaps = 2000;
    foreach (frames[f]) begin
      frames[f].probed = 1;
      plans[plans.size() - 2 + f] = frames[f];
    end

    // The loops run over queues, so that the simulator does not unroll them and the bench stays
    // small enough to compile in reasonable time.
    foreach (frames[f])
      for (int slot = 0; slot < frames[f].lines + FRONT_LEAD; slot++) begin
        coef_packet packet;
        bit         front;
        int         line;
        packet = slot_packet(frames[f], slot);
        front  = slot >= FRONT_LEAD;
        line   = front ? slot - FRONT_LEAD : slot;
        if (line >= (front ? 1 : 2)) begin
          longint at;
          at = (front ? front_line_cycle(frames[f], line - 1) : rear_line_cycle(frames[f], line - 1))
               + edge_offset(line);
          place_last_word(packet, at);
          packet.ready_low = 400;
          placed.push_back(packet);
          placed_at.push_back(at);
        end
        coef_queue.push_back(packet);
      end

    foreach (frames[f]) begin
      string where;
      where = $sformatf("packets at the line before's first pixel, line period %0d", frames[f].period);
      expect_frame_exact(where, frames[f]);
    end
    foreach (placed[i])
      check_last_word(placed[i], placed_at[i]);
    $display("SUMMARY edge packets: %0d packets placed, %0d probed pixels passed", placed.size(),
             probes_passed - probes_before);
    if (probes_passed - probes_before != 4 * 32)
      fail($sformatf("%0d probed pixels passed in the frames with packets at the line before's first pixel, expected %0d",
                     probes_passed - probes_before, 4 * 32));
  endtask

  // ---------------------------------------------------------------------------
  // Helpers for whole frames
  // ---------------------------------------------------------------------------

  // Packets are listed first and built at one place, because every call of the packet builder
  // adds a copy of it to the compiled bench.
  typedef struct {
    frame_plan_t plan;
    int          rear_line;
    int          front_line;
    int          tag;
  } packet_order_t;

  packet_order_t packet_order[$];

  function automatic void order_packet(frame_plan_t plan, int rear_line, int front_line, int tag);
    packet_order.push_back('{plan: plan, rear_line: rear_line, front_line: front_line, tag: tag});
  endfunction

  function automatic void order_slots(frame_plan_t plan, int first, int last);
    for (int slot = first; slot <= last; slot++)
      order_packet(plan, slot < plan.lines ? slot : -1, slot >= FRONT_LEAD ? slot - FRONT_LEAD : -1, plan.tag);
  endfunction

  // the listed packets join the source's queue, and the list is emptied
  function automatic void queue_order();
    foreach (packet_order[i])
      coef_queue.push_back(second_packet(packet_order[i].plan, packet_order[i].rear_line, packet_order[i].front_line,
                                         packet_order[i].tag));
    packet_order.delete();
  endfunction

  // every line of a frame with its own packet, exact output, then clean status
  task automatic expect_frame_exact(string where, frame_plan_t plan);
    int none[$];
    expect_frame_outputs(where, plan);
    expect_lines(where, 0, 0, plan.lines - 1, none);
    expect_lines(where, 1, 0, plan.lines - 1, none);
    check_frame_status(where, 0, 0, 0, 0);
  endtask

  // ---------------------------------------------------------------------------
  // early_ends: a 16-line rear frame that stops after line 5, and a 64-line
  // frame whose rear stops after line 19 and front after line 1, each with the
  // packet for the next rear line committed
  // ---------------------------------------------------------------------------

  // The next frame's packets follow in order during the blanking, and every line of that frame
  // must take its own. The front of the 16-line frame reads blurred rows that its rear never
  // fed, so it is not checked. In the 64-line frame the packets for rear lines 18 to 20 carry no
  // front line, because front lines 2 to 4 are never sent and their sides would keep both banks
  // until the next rear frame start. Both inputs run in one loop to keep the bench small.
  task automatic run_early_ends();
    int heights[$];
    heights = '{16, 64};
    foreach (heights[input_index]) begin
      frame_plan_t stopped;
      frame_plan_t after;
      coef_packet  ahead;
      string       where;
      int          lines;
      int          first;
      int          probes_before;
      int          none[$];
      lines = heights[input_index];
      where = input_index == 0 ? "frame after a rear frame that stopped after line 5"
                               : "frame after rear and front frames that stopped after lines 19 and 1";
      tag_content[62 + 2 * input_index] = CONTENT_MID;
      tag_content[63 + 2 * input_index] = CONTENT_MID;
      start_up(make_config(lines, 0, 4095, 2048, 1024, 0));
      stopped = add_frame_period(lines, 1031, 24, 62 + 2 * input_index);
      after   = add_frame_period(lines, 1031, 24, 63 + 2 * input_index);
      if (input_index == 0)
        stopped.rear_stop = 6;
      else begin
        stopped.rear_stop  = 20;
        stopped.front_stop = 2;
      end
      after.probed = 1;
      plans[plans.size() - 2] = stopped;
      plans[plans.size() - 1] = after;
      if (input_index == 0)
        order_slots(stopped, 0, stopped.rear_stop);
      else begin
        order_slots(stopped, 0, FRONT_LEAD + stopped.front_stop - 1);
        for (int line = FRONT_LEAD + stopped.front_stop; line <= stopped.rear_stop; line++)
          order_packet(stopped, line, -1, stopped.tag);
      end
      first = coef_queue.size() + packet_order.size() - 1;
      if (input_index == 0)
        order_slots(stopped, FRONT_LEAD, stopped.lines + FRONT_LEAD - 1);
      order_slots(after, 0, after.lines + FRONT_LEAD - 1);
      queue_order();
      ahead = coef_queue[first];

      model.front_check_off = input_index == 0;
      wait_cycle(front_line_cycle(stopped, 0) + 100);
      model.front_check_off = 0;
      wait_cycle(after.start - LINE_PERIOD);
      if (ahead.last_cycle <= rear_line_cycle(stopped, stopped.rear_stop - 1)
          || ahead.last_cycle > rear_line_cycle(stopped, stopped.rear_stop) - 40)
        fail($sformatf("the packet for rear line %0d ended in cycle %0d, not within the line before", stopped.rear_stop,
                       ahead.last_cycle));
      while (!quiet_ahead())
        @(negedge clk_pix);
      control(0, 1);
      probes_before = probes_passed;
      expect_frame_outputs(where, after);
      expect_lines(where, 0, 0, lines - 1, none);
      expect_lines(where, 1, 0, lines - 1, none);
      check_frame_status(where, 0, 0, 1, input_index == 1);
      if (probes_passed - probes_before != 4 * lines)
        fail($sformatf("%s: %0d probed pixels passed, expected %0d", where, probes_passed - probes_before, 4 * lines));
    end
  endtask

  // ---------------------------------------------------------------------------
  // late_sources: late packets for rear lines 62 and 63 of a 64-line frame, a
  // 24-line frame whose front runs 20 lines behind the rear, and a 16-line frame
  // at 992 cycles with second packets for four lines, each followed by two
  // frames that must be exact
  // ---------------------------------------------------------------------------

  // In the 64-line frame the packet for rear line 62 ends 200 cycles after rear line 63 starts,
  // the one for rear line 63 ends 100 cycles after front line 48 starts, and every later one goes
  // as soon as the banks allow. The 20-line lag breaks the source timing and sets BLUR_OVERRUN,
  // so the front of that frame is not checked, and the next rear frame starts five line periods
  // after its front ends. The second packets name rear lines 0, 6 and 11 and front line 4. The
  // three inputs run in one loop to keep the bench small.
  task automatic run_late_sources();
    int heights[$];
    heights = '{64, 24, 16};
    foreach (heights[input_index]) begin
      frame_plan_t frames[$];
      coef_packet  stalled[2];
      longint      stalled_at[2];
      logic [15:0] status;
      logic [15:0] care;
      logic [15:0] expected;
      string       name;
      int          lines;
      int          first;
      int          resumed;
      int          probes_before;
      lines = heights[input_index];
      case (input_index)
        0:       name = "late packets for rear lines 62 and 63";
        1:       name = "a front 20 lines behind the rear";
        default: name = "second packets for four lines";
      endcase
      for (int f = 0; f < 3; f++)
        tag_content[70 + 3 * input_index + f] = CONTENT_MID;
      start_up(make_config(lines, 0, 4095, 2048, 1024, 0));
      if (input_index == 1) begin
        frames.push_back(make_plan(next_frame_start(), lines, LINE_PERIOD, (20 - FRONT_LEAD) * LINE_PERIOD + 24, 73));
        plans.push_back(frames[0]);
        earliest_start = front_line_cycle(frames[0], lines - 1) + 5 * LINE_PERIOD;
      end else
        frames.push_back(add_frame_period(lines, input_index == 0 ? 1031 : LINE_PERIOD, 24, 70 + 3 * input_index));
      for (int f = 1; f < 3; f++) begin
        frames.push_back(add_frame_period(lines, frames[0].period, 24, 70 + 3 * input_index + f));
        frames[f].probed = 1;
        plans[plans.size() - 1] = frames[f];
      end
      for (int slot = 0; slot < lines + FRONT_LEAD; slot++) begin
        order_slots(frames[0], slot, slot);
        if (input_index == 2 && (slot == 0 || slot == 6 || slot == 11))
          order_packet(frames[0], slot, -1, 90 + slot);
        if (input_index == 2 && slot == FRONT_LEAD + 4)
          order_packet(frames[0], -1, 4, 90 + slot);
      end
      order_slots(frames[1], 0, lines + FRONT_LEAD - 1);
      order_slots(frames[2], 0, lines + FRONT_LEAD - 1);
      first = coef_queue.size();
      queue_order();
      stalled_at[0] = rear_line_cycle(frames[0], 63) + 200;
      stalled_at[1] = front_line_cycle(frames[0], 48) + 100;
      if (input_index == 0)
        foreach (stalled[i]) begin
          stalled[i] = coef_queue[first + 62 + i];
          place_last_word(stalled[i], stalled_at[i]);
        end

      // the frame with the late source
      model.front_check_off = input_index == 1;
      wait_cycle(front_line_cycle(frames[0], 0) + 100);
      model.front_check_off = 0;
      if (input_index == 1)
        model.status_forget(BLUR_OVERRUN, $realtime);
      wait_cycle(frames[1].start - 2 * LINE_PERIOD);
      if (input_index == 0) begin
        check_last_word(stalled[0], stalled_at[0]);
        check_last_word(stalled[1], stalled_at[1]);
        resumed = -1;
        foreach (model.front_lines_with_coef[i])
          if (model.front_lines_with_coef[i] > 46 && resumed < 0)
            resumed = model.front_lines_with_coef[i];
        $display("SUMMARY late sources: front correction resumed at front line %0d after %s", resumed, name);
        for (int line = 0; line < lines; line++) begin
          if (line < 62)
            expect_line(name, 0, line);
          if (line < 46 || line >= 58)
            expect_line(name, 1, line);
        end
      end
      while (!quiet_ahead())
        @(negedge clk_pix);
      read_status(status);
      expected = input_index == 1 ? 16'h0020 : 16'h0006;
      care     = input_index == 1 ? 16'h0021 : 16'h0027;
      if ((status & care) !== expected)
        fail($sformatf("%s: STATUS %h, expected %h in bits %h", name, status, expected, care));
      control(0, 1);

      // two exact frames, and no packet left over
      probes_before = probes_passed;
      foreach (frames[f])
        if (f > 0)
          expect_frame_exact($sformatf("frame %0d after %s", f, name), frames[f]);
      if (probes_passed - probes_before != 8 * lines)
        fail($sformatf("%s: %0d probed pixels passed in the two frames after it, expected %0d", name,
                       probes_passed - probes_before, 8 * lines));
      if (coef_queue.size() != 0 || coef_current != null)
        fail($sformatf("%s: %0d packets still queued two frames later", name,
                       coef_queue.size() + (coef_current != null ? 1 : 0)));
    end
  endtask

  // ---------------------------------------------------------------------------
  // join_window: line 0 of both streams without a packet, line 1 committed
  // during the blanking, and the packet for line 2 ending from 3 cycles before
  // to 3 after its stream's frame start
  // ---------------------------------------------------------------------------

  // probed pixels of every line of a frame, the listed lines at unity gains and zero offset
  function automatic void add_frame_probes(frame_plan_t plan, int rear_unity[$], int front_unity[$]);
    for (int line = 0; line < plan.lines; line++) begin
      bit rear_at_unity;
      bit front_at_unity;
      rear_at_unity  = 0;
      front_at_unity = 0;
      foreach (rear_unity[i])
        if (rear_unity[i] == line)
          rear_at_unity = 1;
      foreach (front_unity[i])
        if (front_unity[i] == line)
          front_at_unity = 1;
      for (int i = 0; i < 2; i++) begin
        logic [11:0] level;
        logic [35:0] data;
        int          p;
        int          x;
        longint      at;
        p     = i == 0 ? OVERLAP : 400;
        level = rear_level(plan.tag, line, p);
        at    = rear_line_cycle(plan, line) + p;
        if (rear_at_unity)
          rear_probes.push_back('{out_cycle: at + REAR_LATENCY, line: line, position: p, input_data: 36'(level),
                                  expected: 36'(rear_achieved(rear_requested(int'(level), UNITY_GAIN, 0), 0, 4095))});
        else
          add_rear_probe(plan.tag, at, line, p, level);

        // a unity gain leaves the front input as it is, the ratio being 1
        x    = i == 0 ? 0 : 392;
        data = front_rgb(plan.tag, line, x);
        at   = front_line_cycle(plan, line) + x;
        if (front_at_unity)
          front_probes.push_back('{out_cycle: at + FRONT_LATENCY, line: line, position: x, input_data: data,
                                   expected: data});
        else
          add_front_probe(plan.tag, at, line, x, data);
      end
    end
  endfunction

  // Seven 16-line frames follow one another, one for each offset of the last words. The side
  // for line 1 is held for the next frame and joins the frame at its stream's frame start, so a
  // packet for line 2 committed from then on is held for the present frame and must leave line 1
  // its packet. A packet for line 2 that ends two or more cycles before the frame start is judged
  // before it, while the frame is not running, and is discarded as passed, so line 2 then runs at
  // unity. In a 16-line frame every rear packet has front_present low and the front lines follow
  // in packets of their own (rear lines 1 to 14, then front lines 1 to 15), as the packet order
  // requires. Rear line 15 gets no packet either, because its bank is needed 733 cycles before
  // the front frame start for the packet of front line 2. An exact frame with every packet
  // follows.
  task automatic run_join_window();
    frame_plan_t frames[$];
    coef_packet  placed[$];
    longint      placed_at[$];
    int          offsets[$];
    int          lines;
    int          first;
    int          probes_before;
    offsets = '{-3, -2, -1, 0, 1, 2, 3};
    lines   = 16;
    start_up(make_config(lines, 0, 4095, 2048, 1024, 0));
    probes_before = probes_passed;
    for (int f = 0; f <= offsets.size(); f++) begin
      tag_content[80 + f] = CONTENT_MID;
      frames.push_back(add_frame_period(lines, LINE_PERIOD, 24, 80 + f));
    end
    frames[offsets.size()].probed = 1;
    plans[plans.size() - 1] = frames[offsets.size()];

    // packets, lines 0 and rear line 15 left out
    foreach (frames[f])
      if (f < offsets.size()) begin
        order_slots(frames[f], 1, lines - 2);
        order_slots(frames[f], FRONT_LEAD + 1, lines + FRONT_LEAD - 1);
      end else
        order_slots(frames[f], 0, lines + FRONT_LEAD - 1);
    first = coef_queue.size();
    queue_order();

    // line 2 packets at the frame starts, each filling the second bank unless it is discarded
    foreach (offsets[f]) begin
      int rear_unity[$];
      int front_unity[$];
      for (int s = 0; s < 2; s++) begin
        coef_packet packet;
        longint     at;
        packet = coef_queue[first + (2 * lines - 3) * f + (s == 0 ? 1 : lines - 1)];
        at     = (s == 0 ? rear_line_cycle(frames[f], 0) : front_line_cycle(frames[f], 0)) + offsets[f];
        place_last_word(packet, at);
        if (offsets[f] >= -1)
          packet.ready_low = 400;
        placed.push_back(packet);
        placed_at.push_back(at);
      end
      rear_unity  = '{0, 15};
      front_unity = '{0};
      if (offsets[f] < -1) begin
        rear_unity.push_back(2);
        front_unity.push_back(2);
      end
      add_frame_probes(frames[f], rear_unity, front_unity);
    end

    // COEF_MISSING in the second read comes from rear line 15 as well as from front line 0
    foreach (offsets[f]) begin
      string where;
      int    rear_unity[$];
      int    front_unity[$];
      bit    passed;
      int    rear_before;
      int    front_before;
      passed      = offsets[f] < -1;
      rear_unity  = '{0, 2, 15};
      front_unity = '{0, 2};
      if (!passed) begin
        rear_unity.delete(1);
        front_unity.delete(1);
      end
      where = $sformatf("packets for line 2 ending %0d cycles from the frame start", offsets[f]);
      wait_cycle(frames[f].start - 1);
      rear_before  = data_mismatches(0);
      front_before = data_mismatches(1);
      wait_cycle(rear_line_cycle(frames[f], 3));
      check_frame_status({where, ", rear lines 0 to 2"}, 1, passed, 0, 0);
      wait_cycle(rear_line_cycle(frames[f], lines - 1) + 100);
      expect_lines(where, 0, 0, lines - 1, rear_unity);
      wait_cycle(front_line_cycle(frames[f], 3));
      check_frame_status({where, ", front lines 0 to 2"}, 1, passed, 0, 0);
      wait_cycle(frame_end(frames[f]));
      expect_lines(where, 1, 0, lines - 1, front_unity);
      if (data_mismatches(0) != rear_before || data_mismatches(1) != front_before)
        fail($sformatf("%s: %0d rear and %0d front output pixels differ from the model", where,
                       data_mismatches(0) - rear_before, data_mismatches(1) - front_before));
    end

    // exact frame, placed words, probes, emptied source
    expect_frame_exact("frame after the packets for line 2 at the frame start", frames[offsets.size()]);
    foreach (placed[i])
      check_last_word(placed[i], placed_at[i]);
    $display("SUMMARY join window: %0d packets placed, %0d probed pixels passed", placed.size(),
             probes_passed - probes_before);
    if (probes_passed - probes_before != 4 * lines * frames.size())
      fail($sformatf("%0d probed pixels passed in the frames with packets for line 2 at the frame start, expected %0d",
                     probes_passed - probes_before, 4 * lines * frames.size()));
    if (coef_queue.size() != 0 || coef_current != null)
      fail($sformatf("%0d packets still queued after the frames with packets for line 2 at the frame start",
                     coef_queue.size() + (coef_current != null ? 1 : 0)));
    if (coef_tready !== 1'b1)
      fail("coef_tready low with both banks free after the frames with packets for line 2 at the frame start");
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

  // Test start and end
  bit test_go;
  bit test_done;
  int coef_part;
  int late_part;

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
    ready_low_from        = -1;
    ready_low_until       = -2;
    probes_passed         = 0;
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
      "workload", "reset_pixel", "reset_ring", "reset_length", "coef_packets", "late_packets",
      "frame_edges", "commit", "peak_white", "overrun", "random_frames", "tall_frame": ;
      default: begin
        $display("BENCH FAIL unknown test %s", test_name);
        $fatal(1, "unknown test");
      end
    endcase
    test_go = 1'b1;
    wait (test_done);
    finish_run();
  end

  // Tests
  // Each test and each part of a long test runs in a process of its own. The
  // simulator compiles a process as one function, and a single process
  // holding every test took over two hours to compile in a sign-off run.
  initial begin wait (test_go); if (test_name == "workload")      begin run_workload();     test_done = 1'b1; end end
  initial begin wait (test_go); if (test_name == "reset_pixel")   begin run_reset_pixel();  test_done = 1'b1; end end
  initial begin wait (test_go); if (test_name == "reset_ring")    begin run_reset_ring();   test_done = 1'b1; end end
  initial begin wait (test_go); if (test_name == "reset_length")  begin run_reset_length(); test_done = 1'b1; end end

  initial begin wait (test_go); if (test_name == "coef_packets")  begin run_coef_packets(); coef_part = 1; end end
  initial begin wait (coef_part == 1); run_bank_order();   coef_part = 2; end
  initial begin wait (coef_part == 2); run_short_frames(); coef_part = 3; end
  initial begin wait (coef_part == 3); run_front_ends();   coef_part = 4; end
  initial begin wait (coef_part == 4); run_frame_growth(); coef_part = 5; end
  initial begin wait (coef_part == 5); run_edge_packets(); coef_part = 6; end
  initial begin wait (coef_part == 6); run_early_ends();   coef_part = 7; end
  initial begin wait (coef_part == 7); run_join_window();  test_done = 1'b1; end

  initial begin wait (test_go); if (test_name == "late_packets")  begin run_late_packets(); late_part = 1; end end
  initial begin wait (late_part == 1); run_late_sources(); test_done = 1'b1; end

  initial begin wait (test_go); if (test_name == "frame_edges")   begin run_frame_edges();   test_done = 1'b1; end end
  initial begin wait (test_go); if (test_name == "commit")        begin run_commit();        test_done = 1'b1; end end
  initial begin wait (test_go); if (test_name == "peak_white")    begin run_peak_white();    test_done = 1'b1; end end
  initial begin wait (test_go); if (test_name == "overrun")       begin run_overrun();       test_done = 1'b1; end end
  initial begin wait (test_go); if (test_name == "random_frames") begin run_random_frames(); test_done = 1'b1; end end
  initial begin wait (test_go); if (test_name == "tall_frame")    begin run_tall_frame();    test_done = 1'b1; end end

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
