diff --git a/tb/rccb_model_pkg.sv b/tb/rccb_model_pkg.sv
index f55ac0e..d58d672 100644
--- a/tb/rccb_model_pkg.sv
+++ b/tb/rccb_model_pkg.sv
@@ -28,6 +28,9 @@ package rccb_model_pkg;
     logic [11:0] m_g1;
     logic [11:0] m_b0;
     logic [11:0] m_b1;
+    // edge stop of the revision rccb_eco: threshold T and enable EN
+    logic [5:0]  edge_threshold;
+    logic        edge_enable;
   } settings_t;
 
   // register images
@@ -54,6 +57,11 @@ package rccb_model_pkg;
     return stored;
   endfunction
 
+  // EDGE holds T in [5:0] and EN in [8]; other bits read zero
+  function automatic bit [31:0] edge_image(bit [31:0] value);
+    return value & 32'h0000_013F;
+  endfunction
+
   function automatic settings_t default_settings();
     settings_t s;
     s.width = 1920;
@@ -66,6 +74,8 @@ package rccb_model_pkg;
     s.m_g1 = -12'sd256;
     s.m_b0 = 12'd0;
     s.m_b1 = 12'd1024;
+    s.edge_threshold = 6'd0;
+    s.edge_enable = 1'b0;
     return s;
   endfunction
 
@@ -78,13 +88,15 @@ package rccb_model_pkg;
       REG_CMATRIX2: return {4'd0, s.m_b1, 4'd0, s.m_b0};
       REG_NOISE: return {s.noise_smooth, 1'b0, s.noise_interp};
       REG_KNEE: return 32'(s.knee);
+      REG_EDGE: return {23'd0, s.edge_enable, 2'd0, s.edge_threshold};
       default: return 0;
     endcase
   endfunction
 
   function automatic settings_t settings_from_words(bit [31:0] line_width, bit [31:0] cmatrix0,
                                                     bit [31:0] cmatrix1, bit [31:0] cmatrix2,
-                                                    bit [31:0] noise, bit [31:0] knee);
+                                                    bit [31:0] noise, bit [31:0] knee,
+                                                    bit [31:0] edge_word = 0);
     settings_t s;
     s.width = 11'(line_width_image(line_width));
     s.m_r0 = cmatrix0[11:0];
@@ -96,14 +108,17 @@ package rccb_model_pkg;
     s.noise_interp = noise[14:0];
     s.noise_smooth = noise[31:16];
     s.knee = 14'(knee_image(knee));
+    s.edge_threshold = edge_word[5:0];
+    s.edge_enable = edge_word[8];
     return s;
   endfunction
 
   function automatic string settings_text(settings_t s);
-    return $sformatf("W=%0d NI=%0d NS=%0d K=%0d M=[%0d %0d; %0d %0d; %0d %0d]",
+    return $sformatf("W=%0d NI=%0d NS=%0d K=%0d M=[%0d %0d; %0d %0d; %0d %0d] EDGE=%s",
                      s.width, s.noise_interp, s.noise_smooth, s.knee,
                      $signed(s.m_r0), $signed(s.m_r1), $signed(s.m_g0),
-                     $signed(s.m_g1), $signed(s.m_b0), $signed(s.m_b1));
+                     $signed(s.m_g1), $signed(s.m_b0), $signed(s.m_b1),
+                     s.edge_enable ? $sformatf("%0d", s.edge_threshold) : "off");
   endfunction
 
   // integer functions
@@ -208,6 +223,12 @@ package rccb_model_pkg;
     return (activity * (1 << WEIGHT_F)) / (activity + noise_floor);
   endfunction
 
+  // edge stop: the guide steps from the previous sample of the row by more
+  // than 512 T, with the stop enabled (k >= 1)
+  function automatic bit edge_restart(settings_t s, int guide, int guide_left);
+    return s.edge_enable && magnitude(guide - guide_left) > 512 * int'(s.edge_threshold);
+  endfunction
+
   // original form of the recursion
   function automatic int smooth_step(int previous, int sample, int weight);
     return sat16(previous + ((weight * (sample - previous) + (1 << (WEIGHT_F - 1))) >>> WEIGHT_F));
@@ -300,6 +321,9 @@ package rccb_model_pkg;
                                           + mirror(k + dk, half_width)] - centre);
         weight[j * half_width + k] = (k == 0) ? (1 << WEIGHT_F)
                                               : smooth_weight(activity, int'(s.noise_smooth));
+        // the edge stop forces 2^F, and the recursion restarts from x
+        if (k > 0 && edge_restart(s, centre, guide[j * half_width + k - 1]))
+          weight[j * half_width + k] = 1 << WEIGHT_F;
       end
 
     // recursion along each row
diff --git a/tb/rccb_tb.sv b/tb/rccb_tb.sv
index 918d7b7..06154ac 100644
--- a/tb/rccb_tb.sv
+++ b/tb/rccb_tb.sv
@@ -606,9 +606,19 @@ module rccb_tb;
     s.m_g1 = 12'(g1);
     s.m_b0 = 12'(b0);
     s.m_b1 = 12'(b1);
+    s.edge_threshold = 6'd0;
+    s.edge_enable = 1'b0;
     return s;
   endfunction
 
+  // the second implementation's cases; rccb_eco names its own file
+`ifndef MODEL_CHECK_FILE
+`define MODEL_CHECK_FILE "tests/cases/model_check.hex"
+`endif
+
+  // runs of the edge stop (rccb_eco)
+  `include "rccb_tb_edge_tests.svh"
+
   `include "rccb_tb_tests.svh"
 
   initial begin
@@ -669,6 +679,7 @@ module rccb_tb;
     reset_both();
     case (test_name)
       "workload": test_workload();
+      "edge": test_edge();
       "frames": test_frames();
       "pixreset": test_pixreset();
       "hreset": test_hreset();
diff --git a/tb/rccb_tb_edge_tests.svh b/tb/rccb_tb_edge_tests.svh
new file mode 100644
index 0000000..9cf7e55
--- /dev/null
+++ b/tb/rccb_tb_edge_tests.svh
@@ -0,0 +1,446 @@
+  // Edge stop of the revision rccb_eco: the EDGE register, its crossing with
+  // the settings set, and the restart of the smoothing recursion at a guide
+  // step above 512 T (specification, section "Edge stop").
+
+  // settings with the edge stop; every other field as make_settings gives it
+  function automatic settings_t with_edge(settings_t s, bit enable, int threshold);
+    s.edge_enable = enable;
+    s.edge_threshold = 6'(threshold);
+    return s;
+  endfunction
+
+  // the set, EDGE included, then COMMIT
+  function automatic void queue_edge_settings(settings_t s, bit commit);
+    queue_settings(s, 0);
+    ahb.add_write(REG_EDGE, settings_word(s, REG_EDGE));
+    if (commit) ahb.add_write(REG_COMMIT, 1);
+  endfunction
+
+  task automatic program_edge_settings(settings_t s);
+    @(posedge hclk);
+    queue_edge_settings(s, 1);
+    ahb.execute();
+  endtask
+
+  // a frame from raw pixels made here, expected under one settings set
+  function automatic expected_frame expect_raw_frame(string label, int height, const ref int raw[],
+                                                     input settings_t s);
+    expected_frame f;
+    f = new(label, height, raw, s, s, 1);
+    frames.push_back(f);
+    return f;
+  endfunction
+
+  // the stimulus must make the setting under test visible: the model's
+  // output under another set differs in at least min_pairs pairs
+  function automatic void expect_visible(expected_frame f, settings_t other, int min_pairs,
+                                         string what);
+    expected_frame alt;
+    int count;
+    alt = new({f.label, " (other)"}, f.height, f.raw, other, other, 1);
+    count = 0;
+    foreach (f.pairs0[i]) if (f.pairs0[i] != alt.pairs0[i]) count++;
+    $display("%s: %0d of %0d pairs differ %s", f.label, count, f.total_pairs(), what);
+    if (count < min_pairs)
+      report_error($sformatf("%s: only %0d pairs differ %s, stimulus too weak", f.label, count,
+                             what));
+  endfunction
+
+  // quads to raw pixels: red, blue and the guide g = C1 + C2 of each
+  // low-resolution sample, with C1 = g/2 and C2 = g - g/2
+  function automatic void quads_to_raw(int width, int height, const ref int guide[],
+                                       const ref int red[], const ref int blue[], ref int raw[]);
+    int half;
+    half = width / 2;
+    raw = new[width * height];
+    for (int j = 0; j < height / 2; j++)
+      for (int k = 0; k < half; k++) begin
+        int q;
+        q = j * half + k;
+        raw[2 * j * width + 2 * k] = limit14(red[q]);
+        raw[2 * j * width + 2 * k + 1] = guide[q] / 2;
+        raw[(2 * j + 1) * width + 2 * k] = guide[q] - guide[q] / 2;
+        raw[(2 * j + 1) * width + 2 * k + 1] = limit14(blue[q]);
+      end
+  endfunction
+
+  // Guide steps of exactly 512 T (no restart) and 512 T + 1 (restart) at
+  // k = 1 and k = 2 of every row: with variant 0 an even row has the equal
+  // step at k = 1 and the larger one at k = 2, an odd row the reverse;
+  // variant 1 swaps them, so two frames give both at both places on the
+  // first and the last row. Further along the row the steps are 512 T,
+  // 512 T + 1, 512 T - 1, 0 and 512 T + 2^b for b = 0 to 8. The direction alternates,
+  // so the guide swings between two levels, and the chroma of both
+  // channels swings with every sample, so that each step has other chroma
+  // on its two sides.
+  function automatic void edge_step_scene(int width, int height, int threshold, int variant,
+                                          int unsigned seed, ref int raw[], ref int census[8]);
+    int half;
+    int step;
+    int base;
+    int guide[];
+    int red[];
+    int blue[];
+    int unsigned state;
+    half = width / 2;
+    step = 512 * threshold;
+    base = (32766 - step - 1 - 400) / 2;
+    state = seed * 32'h9E37_79B9 + 32'h2545_F491;
+    if (state == 0) state = 1;
+    guide = new[half * height / 2];
+    red = new[half * height / 2];
+    blue = new[half * height / 2];
+    for (int j = 0; j < height / 2; j++) begin
+      int level;
+      bit up;
+      bit equal_first;
+      equal_first = ((j + variant) % 2 == 0);
+      up = (j % 2 == 0);
+      level = up ? base : base + step + 1;
+      for (int k = 0; k < half; k++) begin
+        int size;
+        int swing;
+        int q;
+        if (k > 0) begin
+          if (k == 1) size = equal_first ? step : step + 1;
+          else if (k == 2) size = equal_first ? step + 1 : step;
+          else
+            case (k % 6)
+              0: size = step;
+              1: size = step + 1;
+              2: size = (step > 0) ? step - 1 : 0;
+              3: size = step;
+              4: size = 0;
+              // above by a power of two, 1 to 256, each bit of the step's low part
+              default: size = step + (1 << ((5 * j + k / 6) % 9));
+            endcase
+          level = up ? level + size : level - size;
+          if (level < 0) level = 0;
+          if (level > 32766) level = 32766;
+          if (size != 0) up = !up;
+          // places that the specification names, k = 1 and 2 on the edge
+          // rows, counted by row, k and step (equal to 512 T, or above)
+          if ((k == 1 || k == 2) && (j == 0 || j == height / 2 - 1))
+            census[4 * int'(j != 0) + 2 * (k - 1) + int'(size > step)] += 1;
+        end
+        q = j * half + k;
+        guide[q] = level;
+        swing = random_range(state, 1500, 3000);
+        if (k % 2 == 1) swing = -swing;
+        red[q] = level / 2 + swing;
+        blue[q] = level / 2 - swing + random_range(state, -300, 300);
+      end
+    end
+    quads_to_raw(width, height, guide, red, blue, raw);
+  endfunction
+
+  // bright vertical stripes, lane markings, on a dark road with grain
+  function automatic void lane_scene(int width, int height, int unsigned seed, ref int raw[]);
+    int unsigned state;
+    state = seed * 32'h9E37_79B9 + 32'h1B87_3593;
+    if (state == 0) state = 1;
+    raw = new[width * height];
+    for (int y = 0; y < height; y++)
+      for (int x = 0; x < width; x++) begin
+        bit marking;
+        int grain;
+        int red;
+        int clear;
+        int blue;
+        marking = (x % 41 >= 16) && (x % 41 < 26);
+        grain = random_range(state, -120, 120);
+        clear = marking ? 10500 : 1800;
+        red = marking ? 12800 : 1900;
+        blue = marking ? 3600 : 2150;
+        raw[y * width + x] = limit14(site(y, x, red, clear, blue) + grain);
+      end
+  endfunction
+
+  // settings of the step frames: a noise floor at its top, so that a
+  // guide step alone leaves the weight far below 2^F and the recursion
+  // would blend across it without the restart
+  function automatic settings_t edge_base(int width, int ns);
+    return make_settings(width, 64, ns, 16382, 1024, 0, -256, -256, 0, 1024);
+  endfunction
+
+  // model: worked cases of the restart rule, and the second implementation's
+  // cases with the edge stop enabled (counted by test_model)
+  task automatic check_model_edge(int edge_cases);
+    settings_t s;
+    s = with_edge(edge_base(64, 256), 1, 1);
+    expect_value(edge_restart(s, 1000, 488), 0, "restart at a step of 512, T = 1");
+    expect_value(edge_restart(s, 1000, 487), 1, "restart at a step of 513, T = 1");
+    expect_value(edge_restart(s, 487, 1000), 1, "restart at a step of -513, T = 1");
+    expect_value(edge_restart(s, 488, 1000), 0, "restart at a step of -512, T = 1");
+    s = with_edge(s, 1, 0);
+    expect_value(edge_restart(s, 700, 700), 0, "restart at a step of 0, T = 0");
+    expect_value(edge_restart(s, 700, 701), 1, "restart at a step of -1, T = 0");
+    s = with_edge(s, 1, 63);
+    expect_value(edge_restart(s, 32766, 510), 0, "restart at a step of 32256, T = 63");
+    expect_value(edge_restart(s, 32766, 509), 1, "restart at a step of 32257, T = 63");
+    s = with_edge(s, 0, 0);
+    expect_value(edge_restart(s, 32766, 0), 0, "restart with the enable clear");
+    expect_value(int'(edge_image(32'hFFFF_FFFF)), 32'h13F, "EDGE image of all ones");
+    expect_value(int'(settings_word(with_edge(s, 1, 37), REG_EDGE)), 32'h125, "EDGE word, T = 37");
+    expect_value(smooth_step(-32768, 32767, 1 << WEIGHT_F), 32767, "restart from the far end");
+    $display("model: %0d cases of the second implementation with the edge stop", edge_cases);
+    if (edge_cases < 1)
+      report_error({"no case of the second implementation has the edge stop enabled (file ",
+                    `MODEL_CHECK_FILE, ")"});
+  endtask
+
+  // register EDGE: reset value, field bits, adjacent transfers
+  task automatic edge_registers();
+    bit [31:0] values[8];
+    expect_reg(REG_EDGE, 0, "EDGE at reset");
+    // 0x3F, enable clear, is how software tells the revisions apart
+    values = '{32'h0000_003F, 32'h0000_013F, 32'hFFFF_FFFF, 32'hFFFF_FEC0, 32'h0000_0100,
+               32'h0000_002A, 32'h0000_01C0, 32'h8000_0201};
+    foreach (values[i]) begin
+      write_reg(REG_EDGE, values[i]);
+      expect_reg(REG_EDGE, edge_image(values[i]), $sformatf("EDGE written 0x%08h", values[i]));
+    end
+    // a write and a read of EDGE in adjacent transfers, between its neighbours
+    @(posedge hclk);
+    ahb.add_write(REG_KNEE, 32'd7777);
+    ahb.add_write(REG_EDGE, 32'h0000_0115);
+    ahb.add_read(REG_EDGE);
+    ahb.add_read(REG_KNEE);
+    ahb.add_write(REG_EDGE, 32'h0000_0036);
+    ahb.add_read(REG_EDGE);
+    ahb.add_read(REG_COMMIT);
+    ahb.execute();
+    expect_true(ahb.results[2] == 32'h115 && ahb.results[3] == 32'd7777 &&
+                ahb.results[5] == 32'h036 && ahb.results[6] == 1,
+                $sformatf("EDGE in adjacent transfers reads %h, KNEE %0d, EDGE %h, COMMIT %h",
+                          ahb.results[2], ahb.results[3], ahb.results[5], ahb.results[6]));
+    write_reg(REG_KNEE, 32'd12288);
+    write_reg(REG_EDGE, 0);
+    expect_defaults(32'h0100_0040, "after EDGE writes");
+  endtask
+
+  // frames back to back, each set written during the frame before; commit[i]
+  // says whether COMMIT follows the writes for frame i + 1
+  task automatic edge_frame_run(expected_frame fs[], settings_t next_sets[], bit commit[]);
+    foreach (fs[i]) begin
+      fork
+        send_frame(fs[i], 32, CLEAN);
+        if (i < fs.size() - 1) begin
+          wait_sof_driven(fs[i]);
+          wait_pixel_cycle(fs[i].sof_cycle + 60);
+          @(posedge hclk);
+          queue_edge_settings(next_sets[i + 1], commit[i]);
+          ahb.execute();
+        end
+      join
+    end
+  endtask
+
+  // fabric reset alone, with the first transfers after it on EDGE: the
+  // register reads its reset value, then takes a write
+  task automatic edge_fabric_reset(int cycles, bit [31:0] value);
+    @(posedge pix_clk);
+    #(sub_cycle_ns());
+    hresetn = 0;
+    repeat (cycles) @(posedge hclk);
+    @(posedge hclk);
+    #1.0;
+    hresetn = 1;
+    ahb.add_read(REG_EDGE);
+    ahb.add_write(REG_EDGE, value);
+    ahb.add_read(REG_EDGE);
+    ahb.execute();
+    if (ahb.results[0] !== 0 || ahb.results[2] !== edge_image(value))
+      report_error($sformatf("EDGE after hresetn reads 0x%08h, then 0x%08h after writing 0x%08h",
+                             ahb.results[0], ahb.results[2], value));
+    $display("hresetn: EDGE read, written and read in the first cycles after reset, %0d wait states",
+             ahb.wait_states);
+  endtask
+
+  task automatic test_edge();
+    settings_t off;
+    settings_t on5;
+    settings_t on0;
+    settings_t on63;
+    settings_t lane_off;
+    settings_t lane_on;
+    settings_t on3;
+    settings_t sets[];
+    expected_frame fs[];
+    bit commit[];
+    int raw[];
+    int census[8];
+    expected_frame f;
+    string labels[];
+
+    edge_registers();
+
+    // step frames: T = 5, 0 and 63, each on both variants, and T = 5 also
+    // with the enable clear, switched through COMMIT between frames
+    off = edge_base(64, 65535);
+    on5 = with_edge(off, 1, 5);
+    on0 = with_edge(off, 1, 0);
+    on63 = with_edge(off, 1, 63);
+    sets = '{off, on5, with_edge(off, 0, 5), on5, on0, on0, on63, on63};
+    labels = '{"T=5 variant 0, stop disabled", "T=5 variant 0", "T=5 variant 1, stop disabled",
+               "T=5 variant 1", "T=0 variant 0", "T=0 variant 1", "T=63 variant 0",
+               "T=63 variant 1"};
+    fs = new[sets.size()];
+    commit = new[sets.size()];
+    census = '{default: 0};
+    foreach (sets[i]) begin
+      int threshold;
+      int variant;
+      threshold = (i < 4) ? 5 : ((i < 6) ? 0 : 63);
+      variant = (i < 4) ? i / 2 : i % 2;
+      if (i == 1 || i == 4 || i == 6) census = '{default: 0};
+      edge_step_scene(64, 8, threshold, variant, 200 + i, raw, census);
+      // each enabled threshold has both steps at k = 1 and 2 of both edge rows
+      if (i == 3 || i == 5 || i == 7) begin
+        $display("T=%0d: steps at k = 1, 2 of rows 0 and H/2-1 (equal, above): %p", threshold,
+                 census);
+        foreach (census[c])
+          if (census[c] == 0)
+            report_error($sformatf("T=%0d: no step %s 512 T at k = %0d of row %s", threshold,
+                                   (c % 2) ? "above" : "equal to", (c / 2) % 2 + 1,
+                                   (c / 4) ? "H/2-1" : "0"));
+      end
+      f = expect_raw_frame($sformatf("edge steps %s", labels[i]), 8, raw, sets[i]);
+      fs[i] = f;
+      commit[i] = 1;
+      // with the stop, the output must differ from the frame without it
+      if (sets[i].edge_enable) expect_visible(f, with_edge(sets[i], 0, 0), 40, "without the stop");
+      else expect_visible(f, with_edge(sets[i], 1, 5), 40, "with the stop");
+    end
+    program_edge_settings(sets[0]);
+    edge_frame_run(fs, sets, commit);
+    wait_frames_done();
+
+    // lane markings: without, with, then EDGE written without COMMIT (the
+    // frame runs on the copy, still without), then COMMIT alone
+    lane_off = edge_base(128, 20000);
+    lane_on = with_edge(lane_off, 1, 4);
+    sets = '{lane_off, lane_on, lane_off, lane_off, lane_on};
+    commit = '{1, 1, 0, 1, 1};
+    fs = new[sets.size()];
+    foreach (sets[i]) begin
+      lane_scene(128, 16, 300 + i, raw);
+      fs[i] = expect_raw_frame($sformatf("lane markings %0d, %s", i, sets[i].edge_enable ?
+                                         $sformatf("T=%0d", sets[i].edge_threshold) :
+                                         "stop disabled"), 16, raw, sets[i]);
+      expect_visible(fs[i], sets[i].edge_enable ? lane_off : lane_on, 40,
+                     sets[i].edge_enable ? "without the stop" : "with the stop");
+    end
+    // the third frame's writes carry EDGE alone, enabled, without COMMIT;
+    // the fourth frame's carry COMMIT with the enabled set
+    sets[3] = lane_on;
+    program_edge_settings(lane_off);
+    edge_frame_run(fs, sets, commit);
+    wait_frames_done();
+    expect_reg(REG_EDGE, settings_word(lane_on, REG_EDGE), "EDGE after the lane frames");
+
+    // fabric reset over a start of frame, released in line 6: the late
+    // acknowledge loads nothing, and the frame runs on the old shadow with
+    // its stop at T = 5, although the copy that answers it holds EDGE = 0
+    program_edge_settings(on5);
+    edge_step_scene(64, 16, 5, 0, 500, raw, census);
+    f = expect_raw_frame("edge steps T=5 before the late acknowledge", 16, raw, on5);
+    send_frame(f, 32, CLEAN);
+    edge_step_scene(64, 16, 5, 1, 501, raw, census);
+    f = expect_raw_frame("edge steps T=5 on a late acknowledge", 16, raw, on5);
+    expect_visible(f, on0, 100, "at T = 0");
+    expect_visible(f, off, 100, "without the stop");
+    fork
+      send_frame(f, 32, CLEAN);
+      begin
+        wait_pixel_cycle(next_sof_allowed - 2 * 64);
+        #(sub_cycle_ns());
+        hresetn = 0;
+        wait_sof_driven(f);
+        wait_pixel_cycle(f.sof_cycle + 6 * 64 + 10);
+        @(posedge hclk);
+        #1.0;
+        hresetn = 1;
+        access_after_reset(REG_EDGE, 32'h0000_0000, "hresetn");
+      end
+    join
+    wait_frames_done();
+    expect_reg(REG_COMMIT, 0, "COMMIT after the late copy");
+
+    // fabric reset alone in mid-frame: EDGE returns to zero at once, the
+    // frame in flight keeps its shadow and with it the stop
+    on3 = with_edge(edge_base(64, 65535), 1, 3);
+    program_edge_settings(on3);
+    edge_step_scene(64, 8, 3, 0, 400, raw, census);
+    f = expect_raw_frame("edge steps T=3 across hresetn", 8, raw, on3);
+    expect_visible(f, with_edge(on3, 0, 0), 40, "without the stop");
+    fork
+      send_frame(f, 32, CLEAN);
+      begin
+        wait_sof_driven(f);
+        wait_pixel_cycle(f.sof_cycle + 4 * 64 + 10);
+        edge_fabric_reset(5, 32'hFFFF_FFC3);
+      end
+    join
+    wait_frames_done();
+
+    // the set again, then a pixel reset alone with EDGE cleared in the first
+    // cycle after it, without COMMIT: the next start of frame reloads the
+    // copy, whose stop is on
+    program_edge_settings(on3);
+    edge_step_scene(64, 8, 3, 1, 401, raw, census);
+    f = expect_raw_frame("edge steps T=3 before pix_rst_n", 8, raw, on3);
+    send_frame(f, 32, CLEAN);
+    wait_frames_done();
+    pixel_reset_pulse(null, 6, REG_EDGE, 32'h0000_0000);
+    expect_reg(REG_COMMIT, 0, "COMMIT after pix_rst_n");
+    edge_step_scene(64, 8, 3, 0, 402, raw, census);
+    f = expect_raw_frame("edge steps T=3 after pix_rst_n", 8, raw, on3);
+    expect_visible(f, with_edge(on3, 0, 0), 40, "without the stop");
+    send_frame(f, 32, CLEAN);
+    wait_frames_done();
+
+    // both resets: the shadow's EDGE returns to zero with the pixel reset,
+    // and a frame that starts while the fabric side is still in reset runs
+    // on the defaults, without the stop; EDGE is written in the first
+    // cycle after hresetn ends
+    @(posedge hclk);
+    #1.0;
+    hresetn = 0;
+    pixel_reset_pulse_held(5);
+    edge_step_scene(1920, 8, 3, 1, 403, raw, census);
+    f = expect_raw_frame("edge steps at 1920 after both resets", 8, raw, default_settings());
+    expect_visible(f, with_edge(default_settings(), 1, 3), 100, "with the stop of the old shadow");
+    fork
+      send_frame(f, 32, CLEAN);
+      begin
+        wait_sof_driven(f);
+        wait_pixel_cycle(f.sof_cycle + 3 * 992);
+        @(posedge hclk);
+        #1.0;
+        hresetn = 1;
+        access_after_reset(REG_EDGE, 32'h0000_010A, "hresetn");
+      end
+    join
+    wait_frames_done();
+
+    // COMMIT is set after the fabric reset; a last frame on a new set with
+    // the stop at T = 10
+    program_edge_settings(with_edge(edge_base(64, 65535), 1, 10));
+    edge_step_scene(64, 8, 10, 0, 404, raw, census);
+    f = expect_raw_frame("edge steps T=10 at the end", 8, raw, with_edge(edge_base(64, 65535), 1, 10));
+    send_frame(f, 32, CLEAN);
+    wait_frames_done();
+    expect_reg(REG_EDGE, 32'h0000_010A, "EDGE at the end");
+  endtask
+
+  // pixel reset pulse while hresetn is held, with no register access after it
+  task automatic pixel_reset_pulse_held(int cycles);
+    @(posedge pix_clk);
+    #(sub_cycle_ns());
+    pix_rst_n = 0;
+    repeat (cycles) @(posedge pix_clk);
+    #1.0;
+    pix_rst_n = 1;
+    repeat (4) @(posedge pix_clk);
+  endtask
diff --git a/tb/rccb_tb_tests.svh b/tb/rccb_tb_tests.svh
index 487d2e7..fc07348 100644
--- a/tb/rccb_tb_tests.svh
+++ b/tb/rccb_tb_tests.svh
@@ -627,7 +627,8 @@
       expect_reg(unmapped[i], 0, $sformatf("unmapped 0x%02h", unmapped[i]));
     end
     write_reg(REG_EDGE, 32'h0000_013F);
-    expect_reg(REG_EDGE, 0, "EDGE after a write");
+    expect_reg(REG_EDGE, 32'h0000_013F, "EDGE after a write");
+    write_reg(REG_EDGE, 0);
     expect_defaults(32'h0100_0040, "after unmapped writes");
 
     // clamps and field widths
@@ -831,6 +832,8 @@
     bit [35:0] rgb[];
     settings_t s;
     int compared;
+    int edge_cases;
+    edge_cases = 0;
 
     // stage by stage, worked by hand
     expect_value(mirror(-2, 8), 2, "mirror(-2, 8)");
@@ -895,7 +898,7 @@
     end
 
     // cases from the second implementation
-    $readmemh("tests/cases/model_check.hex", check_words);
+    $readmemh(`MODEL_CHECK_FILE, check_words);
     cases = int'(check_words[0]);
     if (cases < 1) report_error("model_check.hex holds no case");
     index = 1;
@@ -903,10 +906,13 @@
     for (int c = 0; c < cases; c++) begin
       int height;
       int width;
-      height = int'(check_words[index]);
+      // bits [24:16] of the height word hold the EDGE register
+      height = int'(check_words[index][15:0]);
       s = settings_from_words(32'(check_words[index + 1]), 32'(check_words[index + 2]),
                               32'(check_words[index + 3]), 32'(check_words[index + 4]),
-                              32'(check_words[index + 5]), 32'(check_words[index + 6]));
+                              32'(check_words[index + 5]), 32'(check_words[index + 6]),
+                              32'(check_words[index][24:16]));
+      if (s.edge_enable) edge_cases++;
       index += 7;
       width = int'(s.width);
       raw = new[width * height];
@@ -924,4 +930,5 @@
     end
     $display("model: %0d pixels compared with the second implementation", compared);
     if (compared == 0) report_error("no model case compared");
+    check_model_edge(edge_cases);
   endtask
diff --git a/tests/cases/make_model_check.py b/tests/cases/make_model_check.py
index 5ff3b59..77af67d 100644
--- a/tests/cases/make_model_check.py
+++ b/tests/cases/make_model_check.py
@@ -55,6 +55,8 @@ def interpolated_clear(img, w, h, y, x, ni):
 
 def frame(img, settings):
     w = settings["width"]
+    # edge stop of rccb_eco: threshold T and enable EN of the EDGE register
+    edge_t, edge_en = settings.get("edge", (0, False))
     h = len(img)
     ni, ns, knee = settings["ni"], settings["ns"], settings["knee"]
     mat = settings["matrix"]
@@ -82,6 +84,8 @@ def frame(img, settings):
                 act = sum(abs(g[reflect(j + a, lh)][reflect(k + b, lw)] - g[j][k])
                           for a in (-1, 0, 1) for b in (-1, 0, 1) if a or b)
                 wt = (1 << F) if act + ns == 0 else (act << F) // (act + ns)
+                if edge_en and abs(g[j][k] - g[j][k - 1]) > 512 * edge_t:
+                    wt = 1 << F
                 prev = ys[j][k - 1]
                 step = (wt * (xc[j][k] - prev) + (1 << (F - 1))) >> F
                 ys[j][k] = min(max(prev + step, -32768), 32767)
@@ -139,6 +143,56 @@ def scene(w, h, seed):
     return img
 
 
+def edge_scene(w, h, seed, level_low, step, extra):
+    """Guide steps of `step` and `step + 1` from the left neighbour, the
+    chroma of both channels changing sign at every sample."""
+    rnd = random.Random(seed)
+    img = [[0] * w for _ in range(h)]
+    for j in range(h // 2):
+        level = level_low if j % 2 == 0 else level_low + step + 1
+        up = j % 2 == 0
+        for k in range(w // 2):
+            if k > 0:
+                size = rnd.choice([step, step + 1, step, step + 1, max(step - 1, 0), 0,
+                                   step + 1 + rnd.randint(0, extra)])
+                level = min(max(level + size if up else level - size, 0), 32766)
+                if size:
+                    up = not up
+            sign = 1 if k % 2 == 0 else -1
+            swing = rnd.randint(1000, 3000) * sign
+            c1, c2 = level // 2, level - level // 2
+            red = min(max(level // 2 + swing, 0), 16383)
+            blue = min(max(level // 2 - swing + rnd.randint(-200, 200), 0), 16383)
+            img[2 * j][2 * k], img[2 * j][2 * k + 1] = red, c1
+            img[2 * j + 1][2 * k], img[2 * j + 1][2 * k + 1] = c2, blue
+    return img
+
+
+def lanes(w, h, seed):
+    """Bright vertical stripes on a dark road, with grain."""
+    rnd = random.Random(seed)
+    img = []
+    for y in range(h):
+        row = []
+        for x in range(w):
+            marking = 12 <= x % 34 < 21
+            clear, red, blue = (10000, 12500, 3000) if marking else (2000, 2100, 2400)
+            if y % 2 == 0 and x % 2 == 0:
+                v = red
+            elif y % 2 == 1 and x % 2 == 1:
+                v = blue
+            else:
+                v = clear
+            row.append(min(max(v + rnd.randint(-150, 150), 0), 16383))
+        img.append(row)
+    return img
+
+
+def edge_word(settings):
+    edge_t, edge_en = settings.get("edge", (0, False))
+    return (int(edge_en) << 8) | edge_t
+
+
 def words(settings):
     def pair(m0, m1):
         return ((m1 & 0xFFF) << 16) | (m0 & 0xFFF)
@@ -157,12 +211,29 @@ def main():
         ([[random.Random(3 * y + x).randint(0, 16383) for x in range(68)] for y in range(12)],
          dict(width=68, ni=3000, ns=0, knee=0,
               matrix=[(-1024, 512), (800, -900), (100, -2048)])),
+        # rccb_eco: the edge stop; base cases above keep EDGE at zero
+        (edge_scene(64, 8, 4, 4000, 3 * 512, 3000), dict(width=64, ni=64, ns=65535, knee=16382,
+         matrix=[(1024, 0), (-256, -256), (0, 1024)], edge=(3, True))),
+        (edge_scene(64, 8, 4, 4000, 3 * 512, 3000), dict(width=64, ni=64, ns=65535, knee=16382,
+         matrix=[(1024, 0), (-256, -256), (0, 1024)], edge=(3, False))),
+        (edge_scene(64, 8, 5, 16000, 0, 40), dict(width=64, ni=64, ns=300, knee=12288,
+         matrix=[(1100, -60), (-280, -230), (-40, 1080)], edge=(0, True))),
+        (edge_scene(64, 10, 6, 100, 63 * 512, 300), dict(width=64, ni=64, ns=65535, knee=16382,
+         matrix=[(1024, 0), (-256, -256), (0, 1024)], edge=(63, True))),
+        (lanes(68, 12, 7), dict(width=68, ni=64, ns=20000, knee=12288,
+         matrix=[(1200, -100), (-300, -200), (-50, 1150)], edge=(4, True))),
     ]
     lines = [f"{len(cases):09x}"]
     for img, settings in cases:
-        lines.append(f"{len(img):09x}")
+        # bits [24:16] of the height word: the EDGE register
+        lines.append(f"{len(img) | (edge_word(settings) << 16):09x}")
         lines += [f"{v:09x}" for v in words(settings)]
         out = frame(img, settings)
+        if edge_word(settings) & 0x100:
+            # the stop must show in the case's output
+            plain = frame(img, dict(settings, edge=(0, False)))
+            differ = sum(p != q for r, s in zip(out, plain) for p, q in zip(r, s))
+            assert differ >= 40, f"edge stop changes only {differ} pixels"
         for y, row in enumerate(img):
             lines += [f"{v:09x}" for v in row]
         for row in out:
diff --git a/tests/unit/rccb_regs_tb.sv b/tests/unit/rccb_regs_tb.sv
index d351d48..be3998a 100644
--- a/tests/unit/rccb_regs_tb.sv
+++ b/tests/unit/rccb_regs_tb.sv
@@ -27,6 +27,8 @@ module rccb_regs_tb;
   logic [14:0] reg_ni;
   logic [15:0] reg_ns;
   logic [13:0] reg_knee;
+  logic [5:0]  reg_edge_threshold;
+  logic        reg_edge_enable;
   logic        reg_commit;
   logic        commit_clear;
   logic        st_update;
@@ -82,6 +84,7 @@ module rccb_regs_tb;
       2, 3, 4: return data & 32'h0fff0fff;
       5: return data & 32'hffff7fff;
       6: return (data[13:0] > 14'd16382) ? 32'd16382 : {18'd0, data[13:0]};
+      7: return data & 32'h0000013f;
       8: return old | {31'd0, data[0]};
       default: return old;
     endcase
@@ -120,6 +123,8 @@ module rccb_regs_tb;
   int first_cycle_transfers = 0;
   int unmapped_reads = 0;
   int clamps = 0;
+  int edge_enables = 0;
+  int edge_reads = 0;
 
   task automatic fail(string what, logic [31:0] got, logic [31:0] want);
     failed++;
@@ -209,6 +214,8 @@ module rccb_regs_tb;
     check("reg_ni", 32'(reg_ni), 32'(model[5][14:0]));
     check("reg_ns", 32'(reg_ns), 32'(model[5][31:16]));
     check("reg_knee", 32'(reg_knee), 32'(model[6][13:0]));
+    check("reg_edge_threshold", 32'(reg_edge_threshold), 32'(model[7][5:0]));
+    check("reg_edge_enable", 32'(reg_edge_enable), 32'(model[7][8]));
     check("reg_commit", 32'(reg_commit), 32'(model[8][0]));
     check("ahb_hresp", 32'(ahb_hresp), 32'd0);
     check("ahb_hreadyout", 32'(ahb_hreadyout), 32'(!(d_active && d_ours && !h_rst_n)));
@@ -306,6 +313,9 @@ module rccb_regs_tb;
           if (int'(d_addr[7:2]) >= 9) begin
             unmapped_reads++;
           end
+          if (d_addr[7:2] == 6'd7 && read_value(d_addr) != 0) begin
+            edge_reads++;
+          end
         end
         if (d_active && d_ours && !ready_now) begin
           waits++;
@@ -328,6 +338,9 @@ module rccb_regs_tb;
         if (a_addr[7:2] == 6'd0 && (d_data[10:0] < 11'd64 || d_data[10:0] > 11'd1923)) begin
           clamps++;
         end
+        if (a_addr[7:2] == 6'd7 && d_data[8]) begin
+          edge_enables++;
+        end
       end else begin
         d_data = $urandom();
       end
@@ -335,7 +348,9 @@ module rccb_regs_tb;
 
     $display("transfers %0d: reads %0d, writes %0d, wait cycles %0d, transfers just after reset %0d", TRANSFERS, reads, writes, waits, first_cycle_transfers);
     $display("status races %0d, commit races %0d, unmapped reads %0d, width clamps %0d", status_races, commit_races, unmapped_reads, clamps);
-    if (failed == 0 && status_races > 0 && commit_races > 0 && waits > 0 && unmapped_reads > 0) begin
+    $display("EDGE writes with the enable %0d, EDGE reads of a set value %0d", edge_enables, edge_reads);
+    if (failed == 0 && status_races > 0 && commit_races > 0 && waits > 0 && unmapped_reads > 0 &&
+        edge_enables > 0 && edge_reads > 0) begin
       $display("%0d passed, 0 failed", checked);
       $finish;
     end else begin
diff --git a/tests/unit/rccb_smoother_tb.sv b/tests/unit/rccb_smoother_tb.sv
index 81c2dca..749c75c 100644
--- a/tests/unit/rccb_smoother_tb.sv
+++ b/tests/unit/rccb_smoother_tb.sv
@@ -12,6 +12,8 @@ module rccb_smoother_tb;
   logic                  clk = 1'b0;
   logic                  rst_n = 1'b0;
   logic [15:0]           cfg_ns = 16'd256;
+  logic [5:0]            cfg_edge_threshold = '0;
+  logic                  cfg_edge_enable = 1'b0;
   logic                  tm_line_start = 1'b0;
   logic [10:0]           tm_cyc = '0;
   logic [11:0]           tm_line = '0;
@@ -39,6 +41,8 @@ module rccb_smoother_tb;
     .rst_n         (rst_n),
     .test_mode     (1'b0),
     .cfg_ns        (cfg_ns),
+    .cfg_edge_threshold (cfg_edge_threshold),
+    .cfg_edge_enable (cfg_edge_enable),
     .tm_line_start (tm_line_start),
     .tm_cyc        (tm_cyc),
     .tm_line       (tm_line),
@@ -64,6 +68,12 @@ module rccb_smoother_tb;
   int     width;
   int     height;
   int     noise;
+  // edge stop of the frame under test
+  bit     edge_enable = 1'b0;
+  int     edge_threshold = 0;
+  int unsigned edge_equal_steps = 0;
+  int unsigned edge_restarts = 0;
+  int unsigned edge_places [2][2][2];
   int     image [MAX_H][MAX_W];
   int     x_red [MAX_H/2][MAX_W/2];
   int     x_blue [MAX_H/2][MAX_W/2];
@@ -156,6 +166,19 @@ module rccb_smoother_tb;
         end else begin
           weight = (activity << F) / (activity + noise);
         end
+        // edge stop: a step from the left neighbour above 512 T restarts the row
+        if (k > 0 && edge_enable) begin
+          if (absolute(guide[j][k] - guide[j][k-1]) > 512 * edge_threshold) begin
+            weight = 1 << F;
+            edge_restarts++;
+          end else if (absolute(guide[j][k] - guide[j][k-1]) == 512 * edge_threshold) begin
+            edge_equal_steps++;
+          end
+          if ((k == 1 || k == 2) && (j == 0 || j == height / 2 - 1)
+              && absolute(guide[j][k] - guide[j][k-1]) >= 512 * edge_threshold) begin
+            edge_places[j != 0][k - 1][absolute(guide[j][k] - guide[j][k-1]) > 512 * edge_threshold]++;
+          end
+        end
         if (k == 0) begin
           y_red = x_red[j][k];
           y_blue = x_blue[j][k];
@@ -185,6 +208,50 @@ module rccb_smoother_tb;
     endcase
   endfunction
 
+  // guide steps of exactly 512 T and 512 T + 1, the equal one first on
+  // alternate rows and frames at k = 1 and 2, then steps around 512 T; the
+  // chroma of both channels changes sign at every sample
+  task automatic edge_image();
+    int step;
+    int base;
+    step = 512 * edge_threshold;
+    base = (32766 - step - 1 - 400) / 2;
+    for (int j = 0; j < height / 2; j++) begin
+      int level;
+      bit up;
+      up = (j % 2 == 0);
+      level = up ? base : base + step + 1;
+      for (int k = 0; k < width / 2; k++) begin
+        int size;
+        int swing;
+        if (k > 0) begin
+          case ($urandom_range(5))
+            0, 1: size = step;
+            2, 3: size = step + 1;
+            4: size = (step > 0) ? step - 1 : 0;
+            default: size = step + (($urandom_range(1) != 0) ? (1 << $urandom_range(8)) : 1 + $urandom_range(200));
+          endcase
+          if (k <= 2) begin
+            size = step + (k + j + frames) % 2;
+          end
+          level = up ? level + size : level - size;
+          level = (level < 0) ? 0 : ((level > 32766) ? 32766 : level);
+          if (size != 0) begin
+            up = !up;
+          end
+        end
+        swing = $urandom_range(3000, 500);
+        if (k % 2 == 1) begin
+          swing = -swing;
+        end
+        image[2*j][2*k] = (level / 2 + swing < 0) ? 0 : ((level / 2 + swing > 16383) ? 16383 : level / 2 + swing);
+        image[2*j][2*k+1] = level / 2;
+        image[2*j+1][2*k] = level - level / 2;
+        image[2*j+1][2*k+1] = (level / 2 - swing < 0) ? 0 : ((level / 2 - swing > 16383) ? 16383 : level / 2 - swing);
+      end
+    end
+  endtask
+
   // ---------------------------------------------------------------- timer and window
   task automatic drive_column(int t, int k);
     for (int r = 0; r < 4; r++) begin
@@ -266,9 +333,14 @@ module rccb_smoother_tb;
         image[row][column] = pixel(pattern, row, column);
       end
     end
+    if (pattern == 7) begin
+      edge_image();
+    end
     build_expected();
     period = width / 2 + MIN_HBLANK + $urandom_range(24);
     cfg_ns = 16'(noise);
+    cfg_edge_threshold = 6'(edge_threshold);
+    cfg_edge_enable = edge_enable;
     in_frame = 1'b1;
     check_data = 1'b1;
 
@@ -428,6 +500,9 @@ module rccb_smoother_tb;
   // ---------------------------------------------------------------- frames
   localparam int SIZES [6][2] = '{'{64, 8}, '{96, 10}, '{68, 8}, '{128, 12}, '{64, 10}, '{92, 8}};
   localparam int NOISES [6] = '{256, 0, 1, 65535, 40, 3000};
+  localparam int EDGE_THRESHOLDS [6] = '{0, 63, 1, 5, 31, 17};
+  localparam int EDGE_NOISES [4] = '{65535, 256, 40, 3000};
+  localparam int EDGE_PATTERNS [4] = '{7, 7, 2, 6};
 
   initial begin
     for (int a = 0; a < 512; a++) begin
@@ -439,6 +514,8 @@ module rccb_smoother_tb;
     idle(20);
 
     for (int frame = 0; frame < 36; frame++) begin
+      // the stop disabled, its threshold anything
+      edge_threshold = $urandom_range(63);
       run_frame(SIZES[frame % 6][0], SIZES[frame % 6][1], NOISES[(frame / 6) % 6], frame % 7, -1, 1'b0);
       if (frame == 10) begin
         run_frame(64, 8, 256, 0, 5, 1'b0);
@@ -453,6 +530,28 @@ module rccb_smoother_tb;
     run_frame(MAX_WIDTH, 8, 256, 0, -1, 1'b0);
     run_frame(MAX_WIDTH, 10, 17, 2, -1, 1'b0);
 
+    // edge stop: thresholds 0 and 63 and between, exact steps and others
+    edge_enable = 1'b1;
+    for (int frame = 0; frame < 24; frame++) begin
+      edge_threshold = EDGE_THRESHOLDS[frame % 6];
+      run_frame(SIZES[frame % 6][0], SIZES[frame % 6][1], EDGE_NOISES[frame % 4], EDGE_PATTERNS[(frame / 6) % 4], -1, 1'b0);
+      if (frame == 13) begin
+        run_frame(80, 8, 65535, 7, 5, 1'b1);
+      end
+    end
+    edge_threshold = 3;
+    run_frame(MAX_WIDTH, 8, 65535, 7, -1, 1'b0);
+    $display("edge stop: %0d restarts, %0d steps equal to the threshold; at k = 1, 2 of rows 0 and H/2-1: %p",
+             edge_restarts, edge_equal_steps, edge_places);
+    foreach (edge_places[r, k, above]) begin
+      if (edge_places[r][k][above] == 0) begin
+        fail($sformatf("no step %s the threshold at k = %0d of row %s", above ? "above" : "equal to", k + 1, r ? "H/2-1" : "0"));
+      end
+    end
+    if (edge_equal_steps < 100 || edge_restarts < 100) begin
+      fail("too few steps at and above the edge threshold");
+    end
+
     $display("%0d frames, %0d smoothed rows checked", frames, rows_checked);
     if (rows_checked < 100) begin
       fail("too few rows checked");
diff --git a/tests/unit/rccb_xfer_tb.sv b/tests/unit/rccb_xfer_tb.sv
index 784501a..b9d55b8 100644
--- a/tests/unit/rccb_xfer_tb.sv
+++ b/tests/unit/rccb_xfer_tb.sv
@@ -3,9 +3,11 @@ module rccb_xfer_tb;
   timeunit 1ps;
   timeprecision 1ps;
 
-  typedef logic [125:0] settings_t;
+  // every setting, EDGE (threshold, enable) last
+  typedef logic [132:0] settings_t;
 
-  localparam settings_t DEFAULTS = {9'd480, 12'd1024, 12'd0, 12'hf00, 12'hf00, 12'd0, 12'd1024, 15'd64, 16'd256, 14'd12288};
+  localparam settings_t DEFAULTS = {9'd480, 12'd1024, 12'd0, 12'hf00, 12'hf00, 12'd0, 12'd1024, 15'd64, 16'd256, 14'd12288,
+                                    6'd0, 1'b0};
   localparam int WINDOW_END = 26;
 
   logic pix_clk = 1'b0;
@@ -27,6 +29,8 @@ module rccb_xfer_tb;
   logic [14:0] reg_ni;
   logic [15:0] reg_ns;
   logic [13:0] reg_knee;
+  logic [5:0]  reg_edge_threshold;
+  logic        reg_edge_enable;
   logic        reg_commit;
   logic        commit_clear;
   logic        st_update;
@@ -47,6 +51,8 @@ module rccb_xfer_tb;
   logic [14:0] cfg_ni;
   logic [15:0] cfg_ns;
   logic [13:0] cfg_knee;
+  logic [5:0]  cfg_edge_threshold;
+  logic        cfg_edge_enable;
   logic        cfg_load;
 
   rccb_reset_sync u_pix_reset_sync (
@@ -90,7 +96,8 @@ module rccb_xfer_tb;
   settings_t sw_value;
   logic      sw_commit;
 
-  assign {reg_line_width[10:2], reg_m_r0, reg_m_r1, reg_m_g0, reg_m_g1, reg_m_b0, reg_m_b1, reg_ni, reg_ns, reg_knee} = regs;
+  assign {reg_line_width[10:2], reg_m_r0, reg_m_r1, reg_m_g0, reg_m_g1, reg_m_b0, reg_m_b1, reg_ni, reg_ns, reg_knee,
+          reg_edge_threshold, reg_edge_enable} = regs;
   assign reg_line_width[1:0] = 2'b00;
   assign reg_commit = commit_flag;
 
@@ -122,7 +129,7 @@ module rccb_xfer_tb;
     forever begin
       @(negedge hclk);
       sw_write = ($urandom_range(0, 15) == 0);
-      sw_value = {$urandom(), $urandom(), $urandom(), $urandom()};
+      sw_value = settings_t'({$urandom(), $urandom(), $urandom(), $urandom(), $urandom()});
       sw_commit = ($urandom_range(0, 40) == 0);
     end
   end
@@ -141,12 +148,15 @@ module rccb_xfer_tb;
   int forbidden_loads = 0;
   int no_load_frames = 0;
   int latest_load = 0;
+  int edge_on_loads = 0;
+  int edge_off_loads = 0;
   bit sof_requires_load;
   bit sof_forbids_load;
   bit commit_at_sof;
   int copies_at_sof;
 
-  assign shadow = {cfg_line_width[10:2], cfg_m_r0, cfg_m_r1, cfg_m_g0, cfg_m_g1, cfg_m_b0, cfg_m_b1, cfg_ni, cfg_ns, cfg_knee};
+  assign shadow = {cfg_line_width[10:2], cfg_m_r0, cfg_m_r1, cfg_m_g0, cfg_m_g1, cfg_m_b0, cfg_m_b1, cfg_ni, cfg_ns, cfg_knee,
+                   cfg_edge_threshold, cfg_edge_enable};
 
   task automatic fail(string what);
     failed++;
@@ -174,6 +184,11 @@ module rccb_xfer_tb;
       end
       if (cfg_load) begin
         loads++;
+        if (cfg_edge_enable) begin
+          edge_on_loads++;
+        end else begin
+          edge_off_loads++;
+        end
         loaded_for_sof++;
         if (pix_cycle - last_sof > latest_load) begin
           latest_load = pix_cycle - last_sof;
@@ -542,7 +557,9 @@ module rccb_xfer_tb;
 
     $display("loads %0d (latest at cycle %0d of its frame), copies %0d, required loads %0d, frames without load %0d, status updates %0d",
              loads, latest_load, copies, required_loads, no_load_frames, updates);
-    if (failed == 0 && required_loads > 40 && no_load_frames >= 16 && updates > 0) begin
+    $display("loads with the edge stop on %0d, off %0d", edge_on_loads, edge_off_loads);
+    if (failed == 0 && required_loads > 40 && no_load_frames >= 16 && updates > 0 &&
+        edge_on_loads > 0 && edge_off_loads > 0) begin
       $display("%0d passed, 0 failed", checked + required_loads + no_load_frames);
       $finish;
     end else begin
