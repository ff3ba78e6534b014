--- a/model/README.rst
+++ b/model/README.rst
@@ -49,8 +49,8 @@
      - fields
    * - ``frame``
      - frame number, bank, width, height, history, ``scene_cut``,
-       ``dither_phase``, the words dropped before its header, its writes and
-       the writes ignored
+       ``dither_phase``, ``dither_off``, the words dropped before its header,
+       its writes and the writes ignored
    * - ``block``
      - frame, tile row, tile, sub-block origin, best vector (dy, dx), s1, s2
        and the clamped confidence
--- a/model/tde_model.py
+++ b/model/tde_model.py
@@ -30,6 +30,7 @@
     0x07: ("scene_cut", 0x1),
 }
 KNOT_BASE = 0x40
+DITHER_OFF_BIT = 4
 
 WORD_DIGITS = {"tile_in": 8, "luma_in": 16, "acc_in": 19, "pix_out": 9, "wb_out": 10,
                "tile_mark": 1}
@@ -44,6 +45,7 @@
     flat_threshold_cr: int = 0
     confidence_shift: int = 0
     dither_phase: int = 0
+    dither_off: int = 0
     scene_cut: int = 0
     knot: list = field(default_factory=lambda: [[0] * 9 for _ in range(4)])
 
@@ -51,6 +53,8 @@
         if address in SCALAR_REGISTERS:
             name, mask = SCALAR_REGISTERS[address]
             setattr(self, name, data & mask)
+            if address == 0x06:
+                self.dither_off = data >> DITHER_OFF_BIT & 1
             return True
         table, index = divmod(address - KNOT_BASE, 16)
         if 0 <= table < 4 and index < 9:
@@ -215,10 +219,12 @@
     return acc_mc + (((256 - k) * difference + 128) >> 8)
 
 
-def dither(acc_y, rows, columns, phase):
+def dither(acc_y, rows, columns, phase, off=0):
     px = phase & 3
     py = phase >> 2 & 3
     offset = DITHER[np.ix_((rows + py) & 3, (columns + px) & 3)]
+    if off:
+        offset = np.full_like(offset, 8)
     unclamped = (4 * acc_y + offset) >> 4
     return np.minimum(unclamped, 4095), unclamped
 
@@ -274,7 +280,8 @@
             block.rows = 32 * tile_row + a + np.arange(BLOCK)
             block.columns = 32 * tile + b + np.arange(BLOCK)
             block.y_out, block.y_unclamped = dither(block.acc_new[0], block.rows,
-                                                    block.columns, bank.dither_phase)
+                                                    block.columns, bank.dither_phase,
+                                                    bank.dither_off)
 
             # output words
             acc_new = block.acc_new
@@ -379,6 +386,7 @@
             f"frame {frame.index} bank {frame.index % 2} width {bank.frame_width} "
             f"height {bank.frame_height} history {int(frame.history)} "
             f"scene_cut {bank.scene_cut} dither_phase {bank.dither_phase} "
+            f"dither_off {bank.dither_off} "
             f"dropped {frame.dropped} writes {len(frame.writes)} ignored {frame.ignored}\n")
 
     def block(self, block):
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -263,14 +263,14 @@
                 new = [mc + (((256 - k) * (value_x - mc) + 128) >> 8)
                        for value_x, mc in zip(x, acc_mc)]
                 py, px = bank.dither_phase >> 2, bank.dither_phase & 3
-                offset = model.DITHER[(r + py) & 3][(c + px) & 3]
+                offset = 8 if bank.dither_off else model.DITHER[(r + py) & 3][(c + px) & 3]
                 y_out = min(4095, (4 * new[0] + offset) >> 4)
                 outputs.append((y_out | new[1] << 12 | new[2] << 24,
                                 new[0] | new[1] << 14 | new[2] << 26))
     return outputs
 
 
-def test_model_matches_a_plain_reading():
+def plain_inputs():
     rng = np.random.default_rng(7)
     knots = rng.integers(0, 256, (4, 9)).tolist()
     writes = [write(0x02, 700), write(0x03, 300), write(0x04, 300), write(0x05, 0x26),
@@ -295,7 +295,11 @@
                     luma_words.append(sum(int(window[v, first + p]) << 8 * p for p in range(8)))
     acc_words = [int(rng.integers(0, 1 << 38)) | int(rng.integers(0, 1 << 38)) << 38
                  for _ in range(1536)]
+    return writes, tile_words, luma_words, acc_words
+
 
+def test_model_matches_a_plain_reading():
+    writes, tile_words, luma_words, acc_words = plain_inputs()
     stream = [header(len(writes))] + writes + tile_words + [header(0)] + tile_words
     result = model.run_model(stream, luma_words * 2, acc_words * 2)
     bank = result.frames[1].info.bank
@@ -304,6 +308,95 @@
     assert result.wb_out[1024:] == [wb for _, wb in plain]
 
 
+# dither bypass
+
+def test_dither_off_shares_address_0x06():
+    registers = model.Registers()
+    assert registers.dither_off == 0
+    assert registers.write(0x06, 0x1B)
+    assert (registers.dither_phase, registers.dither_off) == (11, 1)
+    registers.write(0x06, 0x10)
+    assert (registers.dither_phase, registers.dither_off) == (0, 1)
+    registers.write(0x05, 0xFF)
+    registers.write(0x07, 0xFF)
+    assert registers.dither_off == 1
+    registers.write(0x06, 0xFFEF)
+    assert (registers.dither_phase, registers.dither_off) == (15, 0)
+
+
+def test_dither_off_copied_into_each_bank():
+    tile, luma, acc = one_tile_frame(0x100401)
+    packets = [[write(0x01, 1), write(0x06, 0x13)], [], [write(0x06, 0x03)], [write(0x07, 1)],
+               [write(0x06, 0x10)], [write(0x06, 0x1F), write(0x06, 0x0E)]]
+    stream = []
+    for packet in packets:
+        stream += [header(len(packet))] + packet + tile
+    result = model.run_model(stream, luma * len(packets), acc * len(packets))
+    banks = [frame.info.bank for frame in result.frames]
+    assert [bank.dither_off for bank in banks] == [1, 1, 0, 0, 1, 0]
+    assert [bank.dither_phase for bank in banks] == [3, 3, 3, 3, 0, 14]
+
+
+# A run starts after a reset, so the staging bit of an earlier run must not
+# carry over into one that never writes it.
+def test_reset_clears_dither_off():
+    tile, luma, acc = one_tile_frame(0x100401)
+    model.run_model([header(2), write(0x01, 1), write(0x06, 0x1F)] + tile, luma, acc)
+    result = model.run_model([header(1), write(0x01, 1)] + tile + [header(0)] + tile,
+                             luma * 2, acc * 2)
+    assert [frame.info.bank.dither_off for frame in result.frames] == [0, 0]
+
+
+def test_dither_off_rounds_half_up_and_saturates():
+    rows, columns = np.arange(4), np.arange(4)
+    acc_y = np.array([0, 1, 2, 3, 5, 6, 16380, 16381, 16382, 16383] + [4097] * 6).reshape(4, 4)
+    expected = [0, 0, 1, 1, 1, 2, 4095, 4095, 4095, 4095] + [1024] * 6
+    for phase in range(16):
+        y_out, unclamped = model.dither(acc_y, rows, columns, phase, off=1)
+        assert y_out.ravel().tolist() == expected
+        assert unclamped.ravel()[8:10].tolist() == [4096, 4096]
+
+    # every accumulator value: acc_new_Y / 4 to the nearest code, halves up
+    acc_y = np.arange(1 << 14).reshape(64, 256)
+    y_out, _ = model.dither(acc_y, np.arange(64), np.arange(256), 9, off=1)
+    assert (y_out == np.minimum((acc_y + 2) // 4, 4095)).all()
+
+
+# k = 0 gives acc_new_Y = 16 Y, which every dither value rounds alike
+def test_dither_off_leaves_multiples_of_16():
+    acc_y = 16 * np.arange(1024).reshape(32, 32)
+    rows, columns = np.arange(32), np.arange(32)
+    for phase in (0, 6):
+        on, _ = model.dither(acc_y, rows, columns, phase)
+        off, _ = model.dither(acc_y, rows, columns, phase, off=1)
+        assert (on == off).all()
+
+
+def test_dither_off_against_the_plain_reading():
+    writes, tile_words, luma_words, acc_words = plain_inputs()
+    writes.append(write(0x06, 0x16))
+
+    # set in frames 0 and 1, cleared in frame 2 with the same phase
+    stream = ([header(len(writes))] + writes + tile_words + [header(0)] + tile_words
+              + [header(1), write(0x06, 0x06)] + tile_words)
+    result = model.run_model(stream, luma_words * 3, acc_words * 3)
+    assert [frame.info.bank.dither_off for frame in result.frames] == [1, 1, 0]
+
+    for index in (1, 2):
+        bank = result.frames[index].info.bank
+        plain = plain_frame(tile_words, luma_words, acc_words, bank, history=True)
+        words = slice(1024 * index, 1024 * (index + 1))
+        assert result.pix_out[words] == [pix for pix, _ in plain]
+        assert result.wb_out[words] == [wb for _, wb in plain]
+
+    # the bit reaches Y_out only, and only with history
+    assert result.wb_out[1024:2048] == result.wb_out[2048:]
+    assert result.pix_out[1024:2048] != result.pix_out[2048:]
+    cleared = model.run_model([header(len(writes) + 1)] + writes + [write(0x06, 0x06)]
+                              + tile_words, luma_words, acc_words)
+    assert cleared.pix_out == result.pix_out[:1024]
+
+
 # committed cases
 
 @pytest.mark.parametrize("case", sorted(path.name for path in CASES.iterdir()
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -247,6 +247,7 @@
     reset_values: tuple = ()
     before_reset: list = ()
     shown_frames: int = 0
+    dither_off_shown: bool = False
 
 
 def build_cases(columns):
@@ -310,6 +311,22 @@
         odd, even = random_knots(knot_rng), random_knots(knot_rng)
         knot_sets += [odd, even, inverted(odd), inverted(even)]
     luma_only = (60, 0xFFFF, 0xFFFF)
+
+    # bank 0 carries dither_off set, clear, set and bank 1 set, clear, set
+    dither_regions = [
+        ("bright", -EDGE, -EDGE, EDGE, 16, 0),
+        ("soft", -EDGE, 16, 16, EDGE, 1),
+        ("row_bands", 16, 16, EDGE, EDGE, 0),
+    ]
+    dither_frames = [
+        FrameSpec(1, 2, all_writes(1, 2, thresholds, 0x36, 0x12, KNOTS_RISING)),
+        FrameSpec(1, 2, [(0x06, 0x17)], pan=(1, -1), level=(3, -2, 2)),
+        FrameSpec(1, 2, [(0x06, 0x07)] + knot_writes(KNOTS_HOLD), pan=(-1, 2)),
+        FrameSpec(1, 2, [(0x02, 40), (0x05, 0x84)], pan=(2, 0), level=(-3, 2, -2)),
+        FrameSpec(1, 2, [(0x06, 0x10)], top_of_range=(slice(0, 32), slice(0, 16))),
+        FrameSpec(1, 2, [], pan=(-1, -1), level=(2, 2, -3)),
+    ]
+    dither_writes = [write for spec in dither_frames for write in spec.writes]
     return [
         Case("workload",
              "Three frames of 6 x 4 (W x H) with textured and banded content panning by "
@@ -432,6 +449,22 @@
                     (0x15, 0x16, 0x05, 0x05, 0x26, 0x25, 0x04, 0x14),
                     (1, 10, 15, 7, 3, 12, 6, 9), knot_sets)],
              ("gain_frames", "half_tiles")),
+        Case("dither",
+             "Six frames of one tile with dither_off set and clear in turn in both banks, "
+             "written as 0x10 alone in frame 4 and kept by an empty packet in frame 5.",
+             30, dither_regions, dither_frames,
+             ("gain_frames", "dither_off_frames", "dither_off_saturated", "empty_packets"),
+             dither_off_shown=True),
+        Case("dither_reset",
+             "Sent after a reset in the last frame of dither. Frames 0 and 1 leave 0x06 unwritten, "
+             "frame 2 sets dither_off again.",
+             31, reset_regions,
+             [FrameSpec(2, 2, [(0x00, 2), (0x01, 2), (0x02, 10), (0x03, 5), (0x04, 10),
+                               (0x05, 0x36)] + knot_writes(KNOTS_RISING)),
+              FrameSpec(2, 2, [], pan=(1, 2), level=(6, -5, 5)),
+              FrameSpec(2, 2, [(0x06, 0x1D)], pan=(-1, 1), level=(-4, 3, 3))],
+             ("gain_frames",),
+             ("dither_off",), dither_writes, 2, dither_off_shown=True),
     ]
 
 
@@ -518,6 +551,7 @@
         counts["empty_packets"] += not frame.writes
         counts["scene_cut_frames"] += frame.bank.scene_cut
         counts["gain_frames"] += frame.use_gain
+        counts["dither_off_frames"] += frame.use_gain and frame.bank.dither_off
         self.phases.add(frame.bank.dither_phase)
 
     def block(self, block):
@@ -526,6 +560,8 @@
         counts["y_saturated"] += int((block.y_unclamped > 4095).sum())
         if not block.frame.use_gain:
             return
+        if block.frame.bank.dither_off:
+            counts["dither_off_saturated"] += int((block.y_unclamped > 4095).sum())
 
         # detector
         bank = block.frame.bank
@@ -671,9 +707,12 @@
 
 # reset values
 
-REGISTER_NAMES = [name for name, _ in model.SCALAR_REGISTERS.values()] + \
+REGISTER_NAMES = [name for name, _ in model.SCALAR_REGISTERS.values()] + ["dither_off"] + \
     [f"knot_{table}" for table in range(4)]
 
+# registers that share address 0x06, each kept on its own
+SHARED_ADDRESS = {"dither_phase": (0x06, 0xF), "dither_off": (0x06, 1 << model.DITHER_OFF_BIT)}
+
 
 def register_name(address):
     if address in model.SCALAR_REGISTERS:
@@ -681,6 +720,13 @@
     return f"knot_{(address - model.KNOT_BASE) // 16}"
 
 
+def kept_writes(writes, name):
+    if name in SHARED_ADDRESS:
+        shared, mask = SHARED_ADDRESS[name]
+        return [(address, data & mask) for address, data in writes if address == shared]
+    return [(address, data) for address, data in writes if register_name(address) == name]
+
+
 # The writes of the staging set before the reset go in front of the first
 # packet, as if the reset had kept them. A register shows its reset value
 # when that changes the output of the frames that the bench sees in full.
@@ -688,8 +734,7 @@
     words = sum(frame.y_out.size for frame in result.frames[:case.shown_frames])
     misses = []
     for name in case.reset_values:
-        kept = [(address, data) for address, data in case.before_reset
-                if register_name(address) == name]
+        kept = kept_writes(case.before_reset, name)
         header = streams[0][0]
         if header >> 16 != model.PACKET_TAG or (header & 0xFF) + len(kept) > 255:
             raise ValueError(f"{case.name}: first word is no header with room for {name}")
@@ -705,6 +750,63 @@
     return misses
 
 
+# dither bypass
+
+def force_dither_off(tile_in, marks, frames, value):
+    stream = list(tile_in)
+    firsts = [index for index, mark in enumerate(marks) if mark == 2]
+    for frame, first in reversed(list(zip(frames, firsts))):
+        start = first
+        while start > 0 and marks[start - 1] == 0:
+            start -= 1
+        header = next(index for index in range(start, first)
+                      if stream[index] >> 16 == model.PACKET_TAG)
+        if stream[header] & 0xFF == 255:
+            raise ValueError(f"packet at word {header} has no room for another write")
+        stream[header] += 1
+        data = value << model.DITHER_OFF_BIT | frame.info.bank.dither_phase
+        stream.insert(first, 0x06 << 16 | data)
+    return stream
+
+
+# The bit is forced clear and then set by one more write to 0x06 at the end
+# of every packet, with the frame's own phase. Only Y_out of a frame with the
+# gain in use may change, and in a case that must show the bit, every frame
+# after the first must change where the forced value differs from its bank.
+# The first frame after a reset has k = 0, so it never shows the bit.
+def dither_off_proof(case, streams, marks, result, columns):
+    misses = []
+    shown = {}
+    frames = result.frames
+    for value in (0, 1):
+        tile_in = force_dither_off(streams[0], marks, frames, value)
+        other = model.run_model(tile_in, streams[1], streams[2], columns)
+        if other.wb_out != result.wb_out:
+            misses.append(f"{case.name}: wb_out changes with dither_off forced to {value}")
+        start = 0
+        for frame in frames:
+            words = slice(start, start + frame.y_out.size)
+            start = words.stop
+            changed = sum(a != b for a, b in zip(other.pix_out[words], result.pix_out[words]))
+            index = frame.info.index
+            if frame.info.bank.dither_off == value:
+                if changed:
+                    misses.append(f"{case.name}: frame {index} changes with its own dither_off")
+                continue
+            if changed and not frame.info.use_gain:
+                misses.append(f"{case.name}: frame {index} changes without the gain in use")
+            if not changed and index > 0 and case.dither_off_shown:
+                misses.append(f"{case.name}: frame {index} is the same with dither_off "
+                              f"forced to {value}")
+            if case.dither_off_shown or frame.info.bank.dither_off:
+                state = "set" if frame.info.bank.dither_off else "clear"
+                shown[index] = f"frame {index} {state} {changed}"
+    if shown:
+        print(f"dither_off of {case.name} (words changed by the other value): "
+              + ", ".join(shown[index] for index in sorted(shown)))
+    return misses
+
+
 def print_counts(cases, counters):
     names = sorted(set().union(*(counter.counts for counter in counters)))
     width = max(len(case.name) for case in cases) + 2
@@ -737,6 +839,7 @@
     cases = build_cases(args.columns)
     counters = []
     reset_misses = []
+    dither_misses = []
     for case in cases:
         streams, marks = build_streams(case, args.columns)
         counter = EventCounter(args.columns)
@@ -746,6 +849,7 @@
         write_case(args.output / case.name, case, streams, marks, result)
         counters.append(counter)
         reset_misses += reset_value_misses(case, streams, result, args.columns)
+        dither_misses += dither_off_proof(case, streams, marks, result, args.columns)
     print_counts(cases, counters)
 
     # each case its own events, all cases every event and phase
@@ -762,6 +866,9 @@
     shown = {name for case in cases for name in case.reset_values}
     missing += [f"all cases: reset value of {name}" for name in REGISTER_NAMES if name not in shown]
 
+    # dither_off seen at the output where a case needs it
+    missing += dither_misses
+
     # Every vector component must be best somewhere. Every bit of every knot of
     # both banks is required only for the committed cases, because the segments
     # that the confidences reach follow the SADs and so SAD_COLUMNS.
--- a/tb/tde_tb.sv
+++ b/tb/tde_tb.sv
@@ -87,6 +87,7 @@
   // run settings
   string test_name;
   string case_name;
+  string cases_folder;
   string hold_name;
   int seed;
   int valid_percent = 100;
@@ -399,7 +400,7 @@
   // case files
   task automatic load_case(input string name);
     string folder;
-    folder = {"tests/cases/", name, "/"};
+    folder = {cases_folder, name, "/"};
 
     foreach (counts[i])
       counts[i] = '1;
@@ -501,10 +502,9 @@
   endfunction
 
   // Each hold is longer than a tile. With one-tile frames the three triggers
-  // fall at the end of a frame, in the middle of a tile and at its first word.
-  task automatic hold_outputs();
-    int triggers [3];
-    triggers = '{1000, 2560, 3072};
+  // of onetile fall at the end of a frame, in the middle of a tile and at its
+  // first word.
+  task automatic hold_outputs(input int triggers [3]);
     foreach (triggers[i]) begin
       while ((hold_name == "wb" ? wb_index : pix_index) < triggers[i])
         @(negedge clk);
@@ -557,12 +557,9 @@
   endtask
 
   // The tile stream stops at the packet until the frames before it have left
-  // the block, so that their output is checked in full. From there to the
-  // reset every input offers a word in every cycle.
-  task automatic reset_in_packet(input int frame, input bit last, input string next);
-    int head;
+  // the block, so that their output is checked in full.
+  task automatic stop_at_packet(input int frame, output int head);
     int words;
-    int saved_percent;
     head = packet_start(frame);
     if (head < 0)
       fail_now($sformatf("case has no frame %0d", frame));
@@ -572,6 +569,13 @@
     words = outputs_before(head);
     while (pix_index < words || wb_index < words)
       @(negedge clk);
+  endtask
+
+  // From the packet to the reset every input offers a word in every cycle.
+  task automatic reset_in_packet(input int frame, input bit last, input string next);
+    int head;
+    int saved_percent;
+    stop_at_packet(frame, head);
     saved_percent = valid_percent;
     valid_percent = 100;
     tile_limit = DEPTH;
@@ -618,6 +622,18 @@
     wb_steady = 1'b0;
   endtask
 
+  // reset at a word of the first tile of a frame
+  task automatic reset_in_frame(input int frame, input int offset, input string next);
+    int head;
+    int first;
+    stop_at_packet(frame, head);
+    first = head;
+    while (tile_marks[first][3:0] != 4'd2)
+      first++;
+    tile_limit = DEPTH;
+    reset_at_tile_word(first + offset, next);
+  endtask
+
   task automatic reset_in_traffic();
     int point;
     int saved_percent;
@@ -661,6 +677,14 @@
     late_start = 1'b1;
     apply_reset("restart");
     late_start = 1'b0;
+
+    // dither bypass, once restart has been checked to its end: a reset
+    // without traffic, then one in the middle of frame 5 of dither, which
+    // has dither_off set in bank 1 and in the staging set
+    complete_case();
+    $display("%0d: reset without traffic", cycle);
+    apply_reset("dither");
+    reset_in_frame(5, 648, "dither_reset");
   endtask
 
   // control process
@@ -673,6 +697,8 @@
       seed = 1;
     if (!$value$plusargs("hold=%s", hold_name))
       hold_name = "both";
+    if (!$value$plusargs("cases=%s", cases_folder))
+      cases_folder = "tests/cases/";
 
     case (test_name)
       "workload", "plain", "hold": begin
@@ -702,15 +728,27 @@
     apply_reset(case_name);
     if (test_name == "hold")
       fork
-        hold_outputs();
+        hold_outputs('{1000, 2560, 3072});
       join_none
     if (test_name == "reset")
       reset_in_traffic();
 
     complete_case();
-    if (test_name == "hold" && holds_done != 3) begin
+
+    // dither bypass with the outputs held: at the end of frame 0 and in the
+    // middle of frame 1 of dither, both with dither_off set, and at the first
+    // word of frame 4, whose bank sets it again after frame 2 cleared it
+    if (test_name == "hold") begin
+      $display("%0d: reset without traffic", cycle);
+      apply_reset("dither");
+      fork
+        hold_outputs('{1000, 1536, 4096});
+      join_none
+      complete_case();
+    end
+    if (test_name == "hold" && holds_done != 6) begin
       final_errors++;
-      $display("%0d holds of 3 done", holds_done);
+      $display("%0d holds of 6 done", holds_done);
     end
     if (resets_judged != resets_applied) begin
       final_errors++;
