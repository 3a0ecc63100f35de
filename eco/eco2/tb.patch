Calibration revision duc_eco2: CALIBRATION register (0x09) with UNITY_RATIO, ID
0xDC02 and the unity ratio in the reference model; the commit run's calibration
cases. eco/eco2/eco2.mk applies this patch after rtl.patch to a copy of tb/ in
build/eco2/src; the bench in tb/ stays as it is.

diff -ru a/tb/duc_model.sv b/tb/duc_model.sv
--- a/tb/duc_model.sv
+++ b/tb/duc_model.sv
@@ -59,7 +59,8 @@
   localparam logic [7:0] ADDR_BLUR_K0     = 8'h06;
   localparam logic [7:0] ADDR_BLUR_K1     = 8'h07;
   localparam logic [7:0] ADDR_BLUR_K2     = 8'h08;
-  localparam logic [15:0] ID_VALUE        = 16'hDC01;
+  localparam logic [7:0] ADDR_CALIBRATION = 8'h09;
+  localparam logic [15:0] ID_VALUE        = 16'hDC02;
 
   typedef struct packed {
     logic [11:0] frame_lines;
@@ -68,6 +69,7 @@
     logic [11:0] blur_k0;
     logic [11:0] blur_k1;
     logic [11:0] blur_k2;
+    logic        unity_ratio;
   } duc_config_t;
 
   localparam duc_config_t RESET_CONFIG = '{
@@ -76,7 +78,8 @@
     rear_max:    12'd4095,
     blur_k0:     12'd2048,
     blur_k1:     12'd1024,
-    blur_k2:     12'd0
+    blur_k2:     12'd0,
+    unity_ratio: 1'b0
   };
 
   // pins of one clk_pix cycle, as the design samples them
@@ -507,7 +510,7 @@
     function logic [35:0] front_pixel(int y, int x, logic [35:0] data, int gain_r, int gain_g, int gain_b,
                                       output int ratio_value, output int requested, output int achieved);
       levels(y, x, requested, achieved);
-      ratio_value = ratio(requested, achieved);
+      ratio_value = cfg.unity_ratio ? RATIO_ONE : ratio(requested, achieved);
       return {12'(front_channel(int'(data[35:24]), gain_b, ratio_value)),
               12'(front_channel(int'(data[23:12]), gain_g, ratio_value)),
               12'(front_channel(int'(data[11:0]),  gain_r, ratio_value))};
@@ -1647,6 +1650,7 @@
         ADDR_BLUR_K0:     return {4'b0, ring_regs.blur_k0};
         ADDR_BLUR_K1:     return {4'b0, ring_regs.blur_k1};
         ADDR_BLUR_K2:     return {4'b0, ring_regs.blur_k2};
+        ADDR_CALIBRATION: return {15'b0, ring_regs.unity_ratio};
         default:          return 16'h0000;
       endcase
     endfunction
@@ -1662,6 +1666,7 @@
         ADDR_BLUR_K0:     ring_regs.blur_k0     = data[11:0];
         ADDR_BLUR_K1:     ring_regs.blur_k1     = data[11:0];
         ADDR_BLUR_K2:     ring_regs.blur_k2     = data[11:0];
+        ADDR_CALIBRATION: ring_regs.unity_ratio = data[0];
         default: ;
       endcase
     endfunction
diff -ru a/tb/duc_tb.sv b/tb/duc_tb.sv
--- a/tb/duc_tb.sv
+++ b/tb/duc_tb.sv
@@ -442,6 +442,12 @@
   int           probe_black;
   int           probe_white;
 
+  // calibration frames: tag under check, expected mode and counts
+  int           calibration_tag;
+  bit           calibration_unity;
+  int           calibration_pixels;
+  int           calibration_differ;
+
   // cycle counts
   longint cycle;
   longint ring_cycle_count;
@@ -573,6 +579,10 @@
     if (front_probe.size() == 0 || front_probe[0].in_cycle + FRONT_LATENCY != cycle)
       return;
     probe = front_probe.pop_front();
+    if (calibration_tag >= 0) begin
+      calibration_check(probe);
+      return;
+    end
     if (probe.x < 300) begin
       for (int ch = 0; ch < 3; ch++) begin
         int gain;
@@ -660,6 +670,39 @@
     end
   endfunction
 
+  // A unity frame must give input times gain on every channel, and the pixels where the blurred
+  // ratio would give another output are counted to show that its rear level is not uniform. A
+  // normal frame counts the pixels whose output is not input times gain.
+  function automatic void calibration_check(front_probe_t probe);
+    int requested;
+    int achieved;
+    int normal_ratio;
+    bit differs;
+    bit normal_differs;
+    differs        = 0;
+    normal_differs = 0;
+    model.front_frames[0].levels(probe.line, probe.x, requested, achieved);
+    normal_ratio = ratio(requested, achieved);
+    for (int ch = 0; ch < 3; ch++) begin
+      int gain;
+      int level;
+      int unity;
+      gain  = dpcm_value(plane_group(calibration_tag, probe.line + 4096, 2 + ch, probe.x >> 3), probe.x & 7);
+      level = int'(probe.data[12 * ch +: 12]);
+      unity = clamp((level * gain + 256) >> 9, 0, 4095);
+      if (front_out_data[12 * ch +: 12] !== 12'(unity))
+        differs = 1;
+      if (front_channel(level, gain, normal_ratio) != unity)
+        normal_differs = 1;
+      if (calibration_unity && front_out_data[12 * ch +: 12] !== 12'(unity))
+        fail($sformatf("unity frame line %0d pixel %0d channel %0d: %0d, expected input %0d times gain %0d, %0d",
+                       probe.line, probe.x, ch, front_out_data[12 * ch +: 12], level, gain, unity));
+    end
+    calibration_pixels++;
+    if (calibration_unity ? normal_differs : differs)
+      calibration_differ++;
+  endfunction
+
   function automatic void check_video_outputs();
     bit in_reset;
     in_reset = pix_rst_n !== 1'b1;
@@ -1217,6 +1260,7 @@
     cfg.blur_k0     = 12'(k0);
     cfg.blur_k1     = 12'(k1);
     cfg.blur_k2     = 12'(k2);
+    cfg.unity_ratio = 1'b0;
     return cfg;
   endfunction
 
@@ -1940,17 +1984,144 @@
   // commit: registers written one by one in mid-frame take effect together
   // ---------------------------------------------------------------------------
 
+  // CALIBRATION write, with its response and a read back
+  task automatic calibration_write(logic [15:0] data, logic [15:0] expected);
+    logic [15:0] result;
+    bit answered;
+    ring_access(0, ADDR_CALIBRATION, data, result, answered);
+    if (!answered || result !== expected)
+      fail($sformatf("write of %h to CALIBRATION answered %b with %h, expected %h", data, answered, result, expected));
+    ring_read(ADDR_CALIBRATION, result);
+    if (result !== expected)
+      fail($sformatf("CALIBRATION reads %h after a write of %h, expected %h", result, data, expected));
+  endtask
+
+  task automatic calibration_reset_check(string reason);
+    logic [15:0] value;
+    ring_read(ADDR_ID, value);
+    if (value !== 16'hDC02)
+      fail($sformatf("ID reads %h %s", value, reason));
+    ring_read(ADDR_CALIBRATION, value);
+    if (value !== 16'h0000)
+      fail($sformatf("CALIBRATION reads %h %s", value, reason));
+  endtask
+
+  task automatic calibration_probe_on(frame_plan_t plan, bit unity);
+    if (cycle >= front_line_cycle(plan, 0) - 20)
+      fail("a calibration check was armed after its front frame started");
+    front_probe.delete();
+    calibration_tag    = plan.tag;
+    calibration_unity  = unity;
+    calibration_pixels = 0;
+    calibration_differ = 0;
+    probe_front        = 1;
+  endtask
+
+  task automatic calibration_probe_off(frame_plan_t plan, string name);
+    string counted;
+    wait_cycle(frame_end(plan));
+    probe_front     = 0;
+    calibration_tag = -1;
+    counted = calibration_unity ? "changed by the blurred ratio" : "not input times gain";
+    $display("SUMMARY calibration %s: %0d front pixels checked, %0d of them %s", name, calibration_pixels,
+             calibration_differ, counted);
+    if (calibration_pixels != plan.lines * FRONT_PIXELS)
+      fail($sformatf("%s: %0d front pixels checked, expected %0d", name, calibration_pixels, plan.lines * FRONT_PIXELS));
+    if (model.front_lines_with_coef.size() != plan.lines)
+      fail($sformatf("%s: %0d of %0d front lines had coefficients", name, model.front_lines_with_coef.size(), plan.lines));
+    if (calibration_differ < calibration_pixels / 2)
+      fail($sformatf("%s: only %0d of %0d pixels tell unity from the blurred ratio", name, calibration_differ,
+                     calibration_pixels));
+  endtask
+
+  function automatic real ring_rise_ns(longint k);
+    return ring_phase_ns + RING_PERIOD_NS / 2.0 + RING_PERIOD_NS * real'(k);
+  endfunction
+
+  // The CONTROL write of a point is placed so that its last byte is sampled a given number of
+  // clk_pix cycles before the cycle in which the rear frame start is on the pins. That ring edge
+  // falls a quarter of a cycle after a clk_pix rising edge, and the ring edges that follow it three
+  // quarters or a quarter, so that no edge of the handshake meets a clk_pix edge and the request
+  // crosses in the same number of cycles at every point. The outcome is 1 when the frame ran on
+  // the committed UNITY_RATIO, 0 when on the one before, and -1 when the front output did not tell.
+  task automatic calibration_point(int lead, bit unity, int tag, output int outcome, output int candidates);
+    frame_plan_t plan;
+    longint      earliest;
+    longint      k;
+    longint      first;
+    real         position;
+    int          group;
+    bit          unity_of[MAX_CANDIDATES];
+    string       taken;
+    calibration_write({15'b0, unity}, {15'b0, unity});
+    earliest = next_frame_start();
+    k = longint'($ceil(($realtime + 400.0 - ring_rise_ns(0)) / RING_PERIOD_NS));
+    forever begin
+      position = ring_rise_ns(k + 4) / period_ns + 0.5;
+      position = position - $floor(position);
+      if (cycle_at(ring_rise_ns(k + 4)) + lead >= earliest && position > 0.2 && position < 0.3)
+        break;
+      k++;
+    end
+    plan = make_plan(cycle_at(ring_rise_ns(k + 4)) + lead, 16, LINE_PERIOD, 24, tag);
+    plans.push_back(plan);
+    queue_frame_packets(plan);
+
+    // CONTROL with COMMIT, first byte driven after ring edge k
+    while ($realtime < ring_rise_ns(k) - RING_PERIOD_NS / 2.0 - 1.0)
+      @(negedge ring_clk);
+    if (ring_tx.size() != 0 || ring_idle_needed)
+      fail("ring master busy before a timed CONTROL write");
+    ring_serial++;
+    first = ring_cycle_count + 2;
+    ring_tx.push_back('{bytes: {8'h00, 8'h01, ADDR_CONTROL, 8'h00}, length: 4, serial: ring_serial});
+    while (ring_tx.size() != 0)
+      @(negedge ring_clk);
+    if (ring_sent_first_cycle != first)
+      fail($sformatf("the timed CONTROL write started in ring cycle %0d, not %0d", ring_sent_first_cycle, first));
+    wait_not_busy();
+
+    // candidates at the frame start, then the one that the front output kept
+    wait_cycle(plan.start + 2);
+    group      = model.rear_group;
+    candidates = model.rear_candidates;
+    for (int i = 0; i < candidates; i++)
+      unity_of[i] = model.rear_frames[i].cfg.unity_ratio;
+    wait_cycle(frame_end(plan));
+    outcome = -1;
+    if ($countones(model.group_alive[group]) == 1)
+      for (int i = 0; i < candidates; i++)
+        if (model.group_alive[group][i])
+          outcome = unity_of[i] == unity;
+    taken = outcome < 0 ? "no single set" : (outcome == 1 ? "the new set" : "the old set");
+    $display("SWEEP commit %0d cycles before the rear frame start, UNITY_RATIO %0d: %0d sets possible, frame on %s",
+             lead, unity, candidates, taken);
+    if (outcome < 0)
+      fail($sformatf("the front frame after a commit %0d cycles before its rear start matched no single set", lead));
+  endtask
+
   task automatic run_commit();
     duc_config_t old_set;
     duc_config_t new_set;
     frame_plan_t frames[3];
+    frame_plan_t unity_frame;
+    frame_plan_t normal_frame;
+    frame_plan_t reset_frame;
+    frame_plan_t after_reset;
+    frame_plan_t last_frame;
+    frame_plan_t cut_frame;
+    logic [15:0] value;
+    int          outcomes[int];
+    int          front_before;
+    bit          unity;
     old_set = make_config(16, 200, 3400, 2048, 1024, 0);
     new_set = make_config(16, 400, 3000, 3072, 512, 77);
-    for (int f = 0; f < 3; f++)
+    for (int f = 0; f < 64; f++)
       tag_content[f] = CONTENT_BRIGHT;
     rear_gain_low  = 800;
     rear_gain_high = 1000;
     start_up(old_set);
+    calibration_reset_check("after both resets");
     for (int f = 0; f < 3; f++) begin
       frames[f] = add_frame(16, 24, f);
       queue_frame_packets(frames[f]);
@@ -1970,7 +2141,123 @@
     ring_send({8'h00, 8'h01, ADDR_CONTROL, 8'h00}, 4);
     wait_not_busy();
     read_all_registers();
-    wait_cycle(frame_end(frames[2]));
+
+    // UNITY_RATIO committed in rear frame 2, which stays normal
+    wait_cycle(rear_line_cycle(frames[2], 6));
+    calibration_write(16'hFFFF, 16'h0001);
+    calibration_write(16'hFFFE, 16'h0000);
+    calibration_write(16'h0001, 16'h0001);
+
+    // passed on with header bit 3 set
+    ring_send({8'h12, 8'h34, 8'h42, 8'h09}, 4);
+    ring_send({8'h56, 8'h78, 8'h42, 8'hC8}, 4);
+    wait_ring_cycles(12);
+    control(1, 0);
+    unity_frame = add_frame(16, 24, 3);
+    queue_frame_packets(unity_frame);
+    calibration_probe_on(frames[2], 0);
+    calibration_probe_off(frames[2], "frame 2, normal");
+
+    // UNITY_RATIO off, committed in the lead of frame 3, which stays unity
+    calibration_probe_on(unity_frame, 1);
+    wait_cycle(rear_line_cycle(unity_frame, 2));
+    normal_frame = add_frame(16, 24, 4);
+    queue_frame_packets(normal_frame);
+    calibration_write(16'h0000, 16'h0000);
+    control(1, 0);
+    if (cycle >= front_line_cycle(unity_frame, 0))
+      fail("the commit in the lead of frame 3 ended after its front frame had started");
+    calibration_probe_off(unity_frame, "frame 3, unity");
+
+    // frame 4 normal, UNITY_RATIO on again for frame 5
+    calibration_probe_on(normal_frame, 0);
+    wait_cycle(rear_line_cycle(normal_frame, 4));
+    reset_frame = add_frame(16, 24, 5);
+    queue_frame_packets(reset_frame);
+    calibration_write(16'h0001, 16'h0001);
+    control(1, 0);
+    calibration_probe_off(normal_frame, "frame 4, normal");
+
+    // a ring reset alone in frame 5 keeps unity up to the next commit
+    calibration_probe_on(reset_frame, 1);
+    wait_cycle(rear_line_cycle(reset_frame, 4));
+    after_reset = add_frame(16, 24, 6);
+    queue_frame_packets(after_reset);
+    ring_reset(cycle + 300, 4);
+    wait_ring_cycles(3);
+    calibration_reset_check("after a ring reset");
+    read_all_registers();
+    calibration_probe_off(reset_frame, "frame 5, unity, ring reset");
+
+    // the next commit, made in front frame 6, carries UNITY_RATIO 0 from the ring reset
+    calibration_probe_on(after_reset, 1);
+    wait_cycle(front_line_cycle(after_reset, 4));
+    last_frame = add_frame(16, 24, 7);
+    queue_frame_packets(last_frame);
+    write_config(new_set);
+    control(1, 0);
+    calibration_probe_off(after_reset, "frame 6, unity after the ring reset");
+    calibration_probe_on(last_frame, 0);
+    calibration_probe_off(last_frame, "frame 7, normal after the commit");
+
+    // Commits placed around the rear frame start. The frame may take either set only where
+    // staging takes the copy in the cycle in which the rear start is in the input register, so
+    // the points must show the new set at the longer leads and the old one at the shorter.
+    choose_sweep('{18, 17});
+    unity = 1;
+    foreach (sweep_offsets[index]) begin
+      int outcome;
+      int candidates;
+      calibration_point(sweep_offsets[index], unity, 8 + index, outcome, candidates);
+      if (candidates != 2)
+        fail($sformatf("%0d possible sets at a rear frame start %0d cycles after a commit", candidates,
+                       sweep_offsets[index]));
+      outcomes[sweep_offsets[index]] = outcome;
+      unity = !unity;
+    end
+    begin
+      bit seen_new;
+      bit seen_old;
+      seen_new = 0;
+      seen_old = 0;
+      foreach (outcomes[lead]) begin
+        if (outcomes[lead] == 1)
+          seen_new = 1;
+        if (outcomes[lead] == 0)
+          seen_old = 1;
+        foreach (outcomes[other])
+          if (other > lead && outcomes[other] == 0 && outcomes[lead] == 1)
+            fail($sformatf("a commit %0d cycles before a rear frame start was taken, one %0d cycles before was not",
+                           lead, other));
+      end
+      if (!seen_new || !seen_old)
+        fail("the commits around the rear frame start did not show both sets");
+    end
+
+    // A pixel reset alone with UNITY_RATIO staged: CALIBRATION keeps its value, and the next frame
+    // runs on the reset values, so its front lines have the blurred ratio. Its rear frame is cut
+    // short by a second pixel reset once twelve front lines are out, because FRAME_LINES is back
+    // at 2160.
+    calibration_write(16'h0001, 16'h0001);
+    control(1, 0);
+    pixel_reset(cycle + 10, 4);
+    wait_cycle(cycle + 10);
+    coef_resync();
+    wait_cycle(cycle + 8);
+    ring_read(ADDR_CALIBRATION, value);
+    if (value !== 16'h0001)
+      fail($sformatf("CALIBRATION reads %h after a pixel reset, expected 0001", value));
+    cut_frame = add_frame(32, 24, 40);
+    queue_frame_packets(cut_frame);
+    front_before = model.front_matched;
+    wait_cycle(front_line_cycle(cut_frame, 12) + FRONT_PIXELS + FRONT_LATENCY + 8);
+    if (model.front_matched - front_before < 12 * FRONT_PIXELS || model.rear_frames[0].cfg != RESET_CONFIG)
+      fail($sformatf("%0d front pixels checked after the pixel reset, expected %0d on the reset values",
+                     model.front_matched - front_before, 12 * FRONT_PIXELS));
+    pixel_reset(cycle + 2, 4);
+    wait_cycle(cycle + 2);
+    coef_resync();
+    wait_cycle(cycle + 8);
   endtask
 
   // ---------------------------------------------------------------------------
@@ -3087,6 +3374,10 @@
     probe_front        = 0;
     probe_black        = 0;
     probe_white        = 0;
+    calibration_tag    = -1;
+    calibration_unity  = 0;
+    calibration_pixels = 0;
+    calibration_differ = 0;
     ring_send_in_reset = 0;
     outcome_old        = 0;
     outcome_new        = 0;
