--- a/rtl/hmu_lane_front.sv
+++ b/rtl/hmu_lane_front.sv
@@ -99,7 +99,7 @@
 
   // flag saturation and low modulation
   always_ff @(posedge gated_clk) begin
-    flags[1].saturated <= (right == 10'h3FF) | (left == 10'h3FF) | (bottom == 10'h3FF) | (top == 10'h3FF);
+    flags[1].saturated <= (right == 10'h3FF) | (left == 10'h3FF) | (bottom == 10'h3FF) | (top == 10'h3FF) | (modulation == 8'hFF);
     flags[1].low_modulation <= modulation < mod_min;
     for (int stage = 2; stage <= FRONT_DEPTH; stage++) begin
       flags[stage] <= flags[stage - 1];
--- a/model/hmu_model.py
+++ b/model/hmu_model.py
@@ -6,6 +6,7 @@
 
 HEIGHT_MAX = 65535
 INTENSITY_MAX = 1023
+MODULATION_MAX = 255
 GAIN_FRACTION_BITS = 12
 QUOTIENT_BITS = 11
 BLEND_ONE = 256
@@ -165,7 +166,7 @@
             gy[r][c] = qy[r][c] >> config.slope_shift
 
             intensities = (right[r][c], left[r][c], bottom[r][c], top[r][c])
-            saturated[r][c] = INTENSITY_MAX in intensities
+            saturated[r][c] = INTENSITY_MAX in intensities or modulation[r][c] == MODULATION_MAX
             low_modulation = modulation[r][c] < config.mod_min
             flag[r][c] = saturated[r][c] or low_modulation
 
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -860,6 +860,47 @@
     return frames, table, table, describe
 
 
+def case_full_modulation():
+    source = Source(115)
+    config = FrameConfig(mod_min=32, conf_gain=32, trust_min=128, slope_shift=4)
+    table = drifting_table(source, (3800, 4400), (-200, 200), 8)
+    shape = random_shape(source, 64, 8, config.slope_shift)
+    frame = surface_frame(source, 64, 8, config, table, shape, (150, 240), phase_noise=40)
+
+    # full modulation in row 3, a stripe-row edge at three and four lanes, one step below it elsewhere
+    # The intensities stay at 1022 or below, so modulation alone saturates the pixel.
+    full_r, full_c = 3, 30
+    below_r, below_c = 5, 50
+    frame.modulation[full_r][full_c] = 255
+    frame.modulation[below_r][below_c] = 254
+    frames = [frame]
+
+    def describe(results):
+        result = results[0]
+        around = [(r, c) for r in range(full_r - 1, full_r + 2) for c in range(full_c - 1, full_c + 2)]
+        neighbours = [(r, c) for r, c in around if (r, c) != (full_r, full_c)]
+        others = [(r, c) for r, c in pixels(result) if (r, c) not in around]
+        if result["quality"][full_r][full_c] != 0:
+            raise ValueError("the full-modulation pixel is not quality 0")
+        if any(result["quality"][r][c] != 1 for r, c in neighbours):
+            raise ValueError("a neighbour of the full-modulation pixel is not quality 1")
+        if any(not result["trust"][r][c] for r, c in others):
+            raise ValueError("a pixel outside the full-modulation neighbourhood is not trusted")
+        if result["h"][full_r][full_c] == result["hp"][full_r][full_c]:
+            raise ValueError("the integrated height equals the phase height at the full-modulation pixel")
+        r, c = full_r, full_c
+        return [
+            f"pixel ({r}, {c}): M 255, hp {result['hp'][r][c]}, h {result['h'][r][c]}, "
+            f"height {result['height'][r][c]}, quality {result['quality'][r][c]}",
+            "neighbour heights " + " ".join(str(result["height"][i][j]) for i, j in neighbours) + ", quality 1",
+            f"pixel ({below_r}, {below_c}): M 254, quality {result['quality'][below_r][below_c]}",
+            f"other pixels trusted {len(others)} of {len(others)}",
+            quality_counts(results),
+        ]
+
+    return frames, table, table, describe
+
+
 def case_random():
     source = Source(113)
     table = []
@@ -997,6 +1038,7 @@
     "frames": (case_frames, "four frames whose configuration changes the result of modulation 40"),
     "size_change": (case_size_change, "frame sizes 64 x 8, 128 x 5, 96 x 12 and 64 x 3"),
     "trust": (case_trust, "unflagged pixels below TRUST_MIN blended with the integrated height"),
+    "full_modulation": (case_full_modulation, "one pixel of M = 255 in a trusted frame, one of M = 254 that stays trusted"),
     "random": (case_random, "three random sizes and configurations with saturated and dark pixels"),
     "early_sof": (case_early_sof, "for L = 3, 4 and 5: 78 x (4L - 1) then 78 x 2L with every setting changed, 88 x 5L then 88 x (2L + 1)"),
     "busy_flush": (case_busy_flush, "for L = 3, 4 and 5: two 66 x L frames, whose last rows wait for the flush"),
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -219,6 +219,22 @@
     expect(codes[8] == 2, "unflagged pixel below TRUST_MIN is not quality 2")
 
 
+def test_full_modulation():
+    config = FrameConfig(mod_min=50, conf_gain=32, trust_min=128, slope_shift=3)
+    frame = uniform_frame(
+        12,
+        3,
+        modulation=lambda r, c: 255 if (r, c) == (1, 2) else 254 if (r, c) == (1, 8) else 200,
+        right=1022,
+    )
+    result = run(12, 3, config, frame)
+    expect(result["saturated"][1][2] and not result["saturated"][1][8], "M = 255 alone does not saturate")
+    expect(result["quality"][1][2] == 0, f"full-modulation pixel is quality {result['quality'][1][2]}")
+    neighbours = [result["quality"][r][c] for r in range(3) for c in range(1, 4) if (r, c) != (1, 2)]
+    expect(neighbours == [1] * 8, f"neighbour quality codes are {neighbours}")
+    expect(result["quality"][1][8] == 3, "pixel of M = 254 is not trusted")
+
+
 def test_frame_edge():
     width = 64
     config = FrameConfig(mod_min=16, conf_gain=32, trust_min=128, slope_shift=2)
@@ -260,6 +276,7 @@
     test_trust_example,
     test_clamps,
     test_quality_codes,
+    test_full_modulation,
     test_frame_edge,
 ]
 
--- a/tb/haro_hmu_tb.sv
+++ b/tb/haro_hmu_tb.sv
@@ -124,7 +124,7 @@
   string test_list = "workload";
   string test_name = "workload";
   int only_pair = -1;
-  string case_dir = "tests/cases";
+  string case_dir = "build/revb/tests/cases";
   int seed = 1;
   real pix_period = 12.5;
   real reg_offset = 0.0;
@@ -160,6 +160,10 @@
   int next_frame_id = 0;
   int table_choice [int];
 
+  // full-modulation pixels and their neighbours, keyed by frame, row and column
+  int watched_quality [longint];
+  int watched_seen = 0;
+
   // gate check between frames
   bit gate_check = 1'b0;
   longint gate_window_cycle = 0;
@@ -472,6 +476,7 @@
           lane_head[k] = (lane_head[k] + 1) % QUEUE_DEPTH;
           lane_count[k]--;
           popped++;
+          check_watched_pixel(entry, height, quality);
           main_match = height == entry.height && quality == entry.quality;
           alternate_match = entry.alternate && height == entry.alternate_height
                             && quality == entry.alternate_quality;
@@ -532,6 +537,103 @@
     end
   endtask
 
+  // Full-modulation pixels
+
+  function automatic longint watch_key(int frame_id, int row, int column);
+    return (longint'(frame_id) << 32) | (longint'(row) << 16) | longint'(column);
+  endfunction
+
+  function automatic bit saturated_input(int frame, int row, int column);
+    logic [31:0] low;
+    logic [31:0] high;
+    logic [39:0] intensity;
+    bit saturated;
+    low = case_words[input_word(frame, row, column)];
+    high = case_words[input_word(frame, row, column) + 1];
+    intensity = {high[7:0], low};
+    saturated = high[15:8] == 8'hFF;
+    for (int channel = 0; channel < 4; channel++) begin
+      saturated |= intensity[10*channel +: 10] == 10'h3FF;
+    end
+    return saturated;
+  endfunction
+
+  // Watch every pixel of M = 255 in a case frame and its eight neighbours. The pixel itself must
+  // come out as quality 0 and each neighbour as 1, and each height must equal the model's.
+  task automatic watch_full_modulation(int frame);
+    logic [31:0] high;
+    logic [31:0] word;
+    int found;
+    int row;
+    int column;
+
+    // mark the neighbourhoods
+    found = 0;
+    for (int r = 0; r < frame_height[frame]; r++) begin
+      for (int c = 0; c < frame_width[frame]; c++) begin
+        high = case_words[input_word(frame, r, c) + 1];
+        if (high[15:8] != 8'hFF) begin
+          continue;
+        end
+        found++;
+        for (int dr = -1; dr <= 1; dr++) begin
+          for (int dc = -1; dc <= 1; dc++) begin
+            row = r + dr;
+            column = c + dc;
+            if (row >= 0 && row < frame_height[frame] && column >= 0 && column < frame_width[frame]) begin
+              watched_quality[watch_key(next_frame_id, row, column)] =
+                  saturated_input(frame, row, column) ? 0 : 1;
+            end
+          end
+        end
+      end
+    end
+    if (found == 0) begin
+      fail($sformatf("bench: %s frame %0d has no pixel of M = 255", case_name, frame));
+    end
+
+    // the case file must follow the same rule
+    foreach (watched_quality[key]) begin
+      row = int'((key >> 16) & 16'hFFFF);
+      column = int'(key & 16'hFFFF);
+      word = case_words[expected_word(frame, row, column)];
+      if (int'(word[17:16]) != watched_quality[key]) begin
+        fail($sformatf("bench: %s expects quality %0d at row %0d column %0d, the rule gives %0d",
+                       case_name, word[17:16], row, column, watched_quality[key]));
+      end
+    end
+    $display("full modulation: watching %0d pixels around %0d of M = 255", watched_quality.size(),
+             found);
+  endtask
+
+  // Check a watched pixel ahead of the general comparison, so that it reports its own failure.
+  task automatic check_watched_pixel(expected_t entry, logic [15:0] height, logic [1:0] quality);
+    longint key;
+    key = watch_key(int'(entry.frame), int'(entry.row), int'(entry.column));
+    if (!watched_quality.exists(key)) begin
+      return;
+    end
+    if (int'(quality) != watched_quality[key]) begin
+      fail($sformatf("full modulation: frame %0d row %0d column %0d has quality %0d, expected %0d",
+                     entry.frame, entry.row, entry.column, quality, watched_quality[key]));
+    end
+    if (height != entry.height) begin
+      fail($sformatf("full modulation: frame %0d row %0d column %0d has height %0d, the model gives %0d",
+                     entry.frame, entry.row, entry.column, height, entry.height));
+    end
+    watched_seen++;
+  endtask
+
+  task automatic check_watch_done();
+    if (watched_seen != watched_quality.size()) begin
+      fail($sformatf("full modulation: %0d of %0d watched pixels came out", watched_seen,
+                     watched_quality.size()));
+    end
+    $display("full modulation: %0d watched pixels checked", watched_seen);
+    watched_quality.delete();
+    watched_seen = 0;
+  endtask
+
   // Clock gates between frames
 
   // A back half's gate opens only while a pixel is in that back half or at its input, and between
@@ -1590,14 +1692,18 @@
   endtask
 
   task automatic test_corners();
-    string names [4];
-    names = '{"tilt_patch", "dark_full", "ties", "trust"};
+    string names [5];
+    names = '{"tilt_patch", "dark_full", "ties", "trust", "full_modulation"};
     ready_percent = 90;
     foreach (names[i]) begin
       play_case(names[i], -1);
+      if (names[i] == "full_modulation") begin
+        watch_full_modulation(0);
+      end
       run_jobs();
     end
     drain();
+    check_watch_done();
   endtask
 
   task automatic check_flush_wait(int job, int previous);
--- a/design.json
+++ b/design.json
@@ -58,6 +58,7 @@
       "tests/cases/dark_full.hex",
       "tests/cases/early_sof.hex",
       "tests/cases/frames.hex",
+      "tests/cases/full_modulation.hex",
       "tests/cases/gaps.hex",
       "tests/cases/narrow.hex",
       "tests/cases/random.hex",
