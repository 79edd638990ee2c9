--- a/design.json
+++ b/design.json
@@ -1,31 +1,31 @@
 {
   "top": "turtledove_exc",
   "files": [
-    "rtl/dsp_constants_pkg.sv",
-    "rtl/ifft_order_pkg.sv",
-    "rtl/adapt_engine.sv",
-    "rtl/adapt_loop.sv",
-    "rtl/amplitude_index.sv",
-    "rtl/async_fifo.sv",
-    "rtl/clock_gate.sv",
-    "rtl/control.sv",
-    "rtl/converter_port.sv",
-    "rtl/frame_buffer.sv",
-    "rtl/frame_position_counter.sv",
-    "rtl/gain_table.sv",
-    "rtl/halfband_filter.sv",
-    "rtl/ifft_datapath.sv",
-    "rtl/ifft_engine.sv",
-    "rtl/ifft_walker.sv",
-    "rtl/pn_header.sv",
-    "rtl/predistorter.sv",
-    "rtl/reset_sync.sv",
-    "rtl/sram_1024x32.sv",
-    "rtl/sram_1024x64.sv",
-    "rtl/srrc_filter.sv",
-    "rtl/stream_in.sv",
-    "rtl/sync_bit.sv",
-    "rtl/turtledove_exc.sv"
+    "build/eco/src/rtl/dsp_constants_pkg.sv",
+    "build/eco/src/rtl/ifft_order_pkg.sv",
+    "build/eco/src/rtl/adapt_engine.sv",
+    "build/eco/src/rtl/adapt_loop.sv",
+    "build/eco/src/rtl/amplitude_index.sv",
+    "build/eco/src/rtl/async_fifo.sv",
+    "build/eco/src/rtl/clock_gate.sv",
+    "build/eco/src/rtl/control.sv",
+    "build/eco/src/rtl/converter_port.sv",
+    "build/eco/src/rtl/frame_buffer.sv",
+    "build/eco/src/rtl/frame_position_counter.sv",
+    "build/eco/src/rtl/gain_table.sv",
+    "build/eco/src/rtl/halfband_filter.sv",
+    "build/eco/src/rtl/ifft_datapath.sv",
+    "build/eco/src/rtl/ifft_engine.sv",
+    "build/eco/src/rtl/ifft_walker.sv",
+    "build/eco/src/rtl/pn_header.sv",
+    "build/eco/src/rtl/predistorter.sv",
+    "build/eco/src/rtl/reset_sync.sv",
+    "build/eco/src/rtl/sram_1024x32.sv",
+    "build/eco/src/rtl/sram_1024x64.sv",
+    "build/eco/src/rtl/srrc_filter.sv",
+    "build/eco/src/rtl/stream_in.sv",
+    "build/eco/src/rtl/sync_bit.sv",
+    "build/eco/src/rtl/turtledove_exc.sv"
   ],
   "inc": [],
   "clocks": [
@@ -55,31 +55,31 @@
   "bench": {
     "top": "turtledove_exc_tb",
     "files": [
-      "tb/pa_loop.sv",
-      "tb/turtledove_exc_tb.sv"
+      "build/eco/src/tb/pa_loop.sv",
+      "build/eco/src/tb/turtledove_exc_tb.sv"
     ],
     "inc": [],
     "data": [
-      "tests/cases"
+      "build/eco/src/tests/cases"
     ],
     "timescale": "1ns/1ps",
     "plusargs": [
-      "+test=workload",
-      "+test=capacity +conv_ns=27.8",
-      "+test=two_blocks +conv_phase_ns=11.3",
-      "+test=pn945",
-      "+test=mode_switch",
-      "+test=registers",
-      "+test=stalls +in_stall=30 +sts_stall=40 +seed=3",
-      "+test=frames",
-      "+test=missed +hold_line=1890 +hold_cycles=20000",
-      "+test=core_reset",
-      "+test=conv_reset +conv_reset_at=42000",
-      "+test=capture_reset"
+      "+test=workload +cases=build/eco/src/tests/cases",
+      "+test=capacity +conv_ns=27.8 +cases=build/eco/src/tests/cases",
+      "+test=two_blocks +conv_phase_ns=11.3 +cases=build/eco/src/tests/cases",
+      "+test=pn945 +cases=build/eco/src/tests/cases",
+      "+test=mode_switch +cases=build/eco/src/tests/cases",
+      "+test=registers +cases=build/eco/src/tests/cases",
+      "+test=stalls +in_stall=30 +sts_stall=40 +seed=3 +cases=build/eco/src/tests/cases",
+      "+test=frames +cases=build/eco/src/tests/cases",
+      "+test=missed +hold_line=1890 +hold_cycles=20000 +cases=build/eco/src/tests/cases",
+      "+test=core_reset +cases=build/eco/src/tests/cases",
+      "+test=conv_reset +conv_reset_at=42000 +cases=build/eco/src/tests/cases",
+      "+test=capture_reset +cases=build/eco/src/tests/cases"
     ]
   },
   "spec": "doc/interface.rst",
-  "model": "model/turtledove_model.py",
+  "model": "build/eco/src/model/turtledove_model.py",
   "macros": [
     "RM_IHPSG13_1P_1024x64_c2_bm_bist",
     "RM_IHPSG13_1P_1024x32_c2_bm_bist"
@@ -88,7 +88,7 @@
   "flow": {
     "config": "flow/config.mk",
     "sdc": [
-      "constraints/func.sdc"
+      "build/eco/src/constraints/func.sdc"
     ]
   },
   "goal": {
--- a/model/gen_vectors.py
+++ b/model/gen_vectors.py
@@ -159,8 +159,8 @@
 
 def trace_words(trace):
     words = []
-    for index0, index1, g0, g1, sign_i, sign_q, written0, written1 in trace:
-        flags = index0 | (index1 << 8) | (int(sign_i < 0) << 16) | (int(sign_q < 0) << 17)
+    for index0, index1, g0, g1, sign_i, sign_q, written0, written1, kept in trace:
+        flags = index0 | (index1 << 8) | (int(sign_i < 0) << 16) | (int(sign_q < 0) << 17) | (int(kept) << 18)
         words += [flags, pack_entry(g0), pack_entry(g1), pack_entry(written0), pack_entry(written1)]
     return words
 
@@ -190,17 +190,58 @@
     y[::7, 0] = -2048
     blocks.append((level, y, random_tables(rng, 1500), 2))
 
+    # The blocks above with the guard's enable off, so over-range and -2048 still adapt
+    guards = [0x00, 0x00, 0x0F, 0x0F]
+
+    # Realistic feedback at threshold 3, with samples placed on both sides of
+    # 512, at -2048, and with the over-range bit on a small sample
+    u = shaped_stream(rng, pairs // 4 + 16, boost=2400)[:pairs]
+    y = model.block_feedback(u)
+    edges = [(511, -300, 0), (-511, 200, 0), (512, 0, 0), (40, -512, 0), (-513, 513, 0), (90, -60, 1), (-2048, 0, 0)]
+    for number, sample in enumerate(edges):
+        y[200 + 3 * number] = sample
+    blocks.append((u, y, tables, 5))
+    guards.append(0x13)
+
+    # Full-scale feedback at threshold 15, where only over-range and -2048
+    # are held back, with the first and last pairs held back
+    u = rng.integers(-8192, 8192, size=(pairs, 2))
+    y = np.concatenate([rng.integers(-2048, 2048, size=(pairs, 2)), rng.integers(0, 4, size=(pairs, 1)) == 0],
+                       axis=1).astype(np.int64)
+    y[::5, 1] = -2048
+    y[1::5, 0] = 2047
+    y[0] = (100, -100, 1)
+    y[pairs - 1] = (5, -2048, 0)
+    blocks.append((u, y, random_tables(rng, 600), 3))
+    guards.append(0x1F)
+
+    # Every pair held back at threshold 0: one rail at 128 or more, or the
+    # over-range bit on a small sample. The tables must come out as they went in.
+    u = rng.integers(-8192, 8192, size=(pairs, 2))
+    y = np.concatenate([rng.integers(128, 2048, size=(pairs, 2)) * rng.choice([-1, 1], size=(pairs, 2)),
+                        np.zeros((pairs, 1), dtype=np.int64)], axis=1)
+    y[::3, rng.integers(0, 2)] = rng.integers(-127, 128, size=(len(y[::3]),))
+    y[1::4, :2] = rng.integers(-127, 128, size=(len(y[1::4]), 2))
+    y[1::4, 2] = 1
+    y[2::9] = (128, -127, 0)
+    y[5::9] = (-2048, 0, 0)
+    start = random_tables(rng, 900)
+    blocks.append((u, y, start, 1))
+    guards.append(0x10)
+
     u_words, y_words, inputs, outputs, traces, meta = [], [], [], [], [], {0: len(blocks)}
     for number, (u, y, start, step) in enumerate(blocks):
-        final, trace = model.adapt_block(u, y, start, step)
+        final, trace = model.adapt_block(u, y, start, step, guards[number])
         u_words += [pack_pair(i, q, 14) for i, q in u]
         y_words += [(int(ovr) << 24) | pack_pair(i, q, 12) for i, q, ovr in y]
         inputs += table_words(start)
         outputs += table_words(final)
         traces += trace_words(trace)
         meta[8 + number] = step
+        meta[16 + number] = guards[number]
+    assert all(pair[8] for pair in trace) and np.array_equal(final, start), "a pair of the last block is written"
     folder = os.path.join(CASES, "unit_loop")
-    write_meta(folder, meta, 16)
+    write_meta(folder, meta, 32)
     write_hex(folder, "u.hex", u_words, 7)
     write_hex(folder, "y.hex", y_words, 7)
     write_hex(folder, "tables_in.hex", inputs, 8)
@@ -339,6 +380,43 @@
     return segments
 
 
+# ------------------------------------------------------------------------------
+# Clip guard checks on rendered blocks
+# ------------------------------------------------------------------------------
+
+
+def rail_magnitudes(y):
+    return np.maximum(np.abs(y[:, 0]), np.abs(y[:, 1]))
+
+
+def adapted_again(block, **setting):
+    return model.adapt_block(block["u"], block["y"], block["start_tables"], block["step"], **setting)[0]
+
+
+def require_tables_differ(block, what, **setting):
+    """A block's tables must tell its own guard setting from another, or the run cannot see the guard."""
+    assert not np.array_equal(block["tables"], adapted_again(block, **setting)), \
+        f"block at word {block['mark']}: the tables are the same {what}"
+
+
+def require_threshold_edges(block):
+    """Samples just below and at the limit, and different tables for a limit one off either way."""
+    limit = 128 * ((block["guard"] & 0xF) + 1)
+    rails = rail_magnitudes(block["y"])
+    clean = rails[block["y"][:, 2] == 0]
+    assert limit - 1 in clean and limit in clean, f"no feedback sample at {limit - 1} and at {limit}"
+    for moved in (limit - 1, limit + 1):
+        kept = [bool(ovr) or rail >= moved for rail, ovr in zip(rails, block["y"][:, 2])]
+        require_tables_differ(block, f"with the limit at {moved}", kept=kept)
+
+
+def require_over_range_skip(block):
+    limit = 128 * ((block["guard"] & 0xF) + 1)
+    assert block["ovr_count"] > 0, "no over-range feedback"
+    require_tables_differ(block, "with the guard off", guard=0)
+    require_tables_differ(block, "when fb_ovr is not judged", kept=list(rail_magnitudes(block["y"]) >= limit))
+
+
 def qam_frame(rng, idle=0):
     return model.frame(qam_symbols(rng, model.FRAME_POINTS), idle)
 
@@ -420,13 +498,13 @@
     items = read_all(range(32))
     patterns = {model.HDR_MODE: (0x3FFF, 1), model.HDR_BOOST: (0x3FFF, 0x2A5A),
                 model.STEP: (0x3FFF, 0x5), model.FB_DELAY: (0x3FFF, 0x155),
-                model.TBL_ADDR: (0x3FFF, 0x2A)}
+                model.TBL_ADDR: (0x3FFF, 0x2A), model.CLIP_GUARD: (0x3FFF, 0x2A)}
     for address, values in patterns.items():
         for value in values:
             items += [model.write(address, value), model.read(address)]
-    for address in (model.CLIP_GUARD, 0x09, 0x0F, 0x19, 0x1F) + COUNTERS:
+    for address in (0x09, 0x0F, 0x19, 0x1F) + COUNTERS:
         items += [model.write(address, 0x3FFF)]
-    items += read_all((model.CLIP_GUARD, 0x09, 0x0F, 0x19, 0x1F) + COUNTERS)
+    items += read_all((0x09, 0x0F, 0x19, 0x1F) + COUNTERS)
 
     entries = {0x00: (1000, 5), 0x05: (-2048, 2047), 0x1F: (2047, -2048), 0x20: (100, -100), 0x3F: (-7, 3)}
     for address, (real, imag) in entries.items():
@@ -437,18 +515,20 @@
         items += [model.write(model.TBL_ADDR, address), model.read(model.TBL_I), model.read(model.TBL_Q)]
 
     items += [model.write(model.HDR_MODE, 0), model.write(model.HDR_BOOST, 1152),
-              model.write(model.STEP, 6), model.write(model.FB_DELAY, 16)]
+              model.write(model.STEP, 6), model.write(model.FB_DELAY, 16), model.write(model.CLIP_GUARD, 0x12)]
     items += [model.write(model.CAPTURE, 1), model.read(model.CAPTURE), model.write(model.CAPTURE, 1)]
     items += read_all((model.CAPTURE, model.TRIGGERS_IGNORED))
     items += qam_frame(rng)
 
-    # Inside the adaptation: the commit and the trigger are both refused
+    # Inside the adaptation: the commit, the guard write and the trigger are refused
     items += [model.wait_dac(16 + 1024 + 200), model.read(model.CAPTURE),
               model.write(model.TBL_ADDR, 0x02), model.write(model.TBL_I, 0x100),
-              model.write(model.TBL_Q, 0x100), model.write(model.CAPTURE, 1)]
+              model.write(model.TBL_Q, 0x100), model.write(model.CLIP_GUARD, 0),
+              model.read(model.CLIP_GUARD), model.write(model.CAPTURE, 1)]
     items += [model.wait_blocks(1, 0)]
-    items += read_all(SETTINGS + COUNTERS)
+    items += read_all(SETTINGS + COUNTERS + (model.CLIP_GUARD,))
     items += [model.write(model.TBL_ADDR, 0x02)] + read_all((model.TBL_I, model.TBL_Q))
+    items += [model.write(model.CLIP_GUARD, 0), model.read(model.CLIP_GUARD)]
 
     # Second block on a header of boost 3. From G0[0] = (1192, -4) the loop
     # dithers on words whose feedback is one LSB, and many pairs end with
@@ -464,7 +544,8 @@
     # in this RTL, where a commit is counted as ignored. Any timing passes.
     items += [model.wait_dac(race_word), race_blocks(2, 1, idle=race_idle)]
     items += read_all((model.BLOCKS_DONE, model.CAPTURE, model.FRAMES_OUT))
-    write_case(name, items, 2 * PN420_WORDS + 400)
+    segment = write_case(name, items, 2 * PN420_WORDS + 400)[0]
+    require_tables_differ(segment.blocks[0], "with the refused setting", guard=0)
 
 
 def case_registers_4to1():
@@ -512,7 +593,30 @@
     items += qam_frame(rng)
     items += [model.wait_blocks(2, 1)]
     items += read_all((model.BLOCKS_DONE, model.OVR_COUNT, model.CAPTURE, model.TRIGGERS_IGNORED))
-    write_case("two_blocks", items, 2 * PN420_WORDS + 2400)
+
+    # The same over-range feedback with the guard at threshold 15, where only
+    # fb_ovr holds a pair back
+    items += [model.write(model.CLIP_GUARD, 0x1F), model.write(model.CAPTURE, 1)]
+    items += qam_frame(rng)
+    items += [model.wait_blocks(3, 2)]
+    items += read_all((model.BLOCKS_DONE, model.OVR_COUNT, model.CLIP_GUARD))
+
+    # Boost 1295 gives header feedback on both sides of 512, the limit of
+    # threshold 3. The guard is turned on while the block is captured.
+    mark = 4 * PN420_WORDS
+    items += [model.write(model.HDR_BOOST, 1295), model.write(model.STEP, 6), model.write(model.CLIP_GUARD, 0x03),
+              model.write(model.CAPTURE, 1)]
+    items += qam_frame(rng)
+    items += [model.wait_dac(mark + 300), model.write(model.CLIP_GUARD, 0x13), model.read(model.CAPTURE)]
+    items += [model.wait_blocks(4, 3)]
+    items += read_all((model.BLOCKS_DONE, model.OVR_COUNT, model.CLIP_GUARD, model.TABLE_WRITES_IGNORED))
+    segment = write_case("two_blocks", items, 4 * PN420_WORDS + 2400)[0]
+    require_over_range_skip(segment.blocks[2])
+    assert segment.blocks[3]["mark"] == mark
+    capture_reads = [(read["value"], read["skip"]) for read in segment.reads if read["address"] == model.CAPTURE]
+    assert capture_reads[-1] == (2, False), "the guard write does not come while the block is captured"
+    require_threshold_edges(segment.blocks[3])
+    require_tables_differ(segment.blocks[3], "with the setting before the capture", guard=0x03)
 
 
 def case_capture_reset():
@@ -534,14 +638,20 @@
 
 def case_core_reset():
     rng = np.random.default_rng(110)
-    items = [model.write(model.HDR_BOOST, 1400), model.write(model.STEP, 5)]
-    items += qam_frame(rng) + qam_frame(rng) + qam_frame(rng)
-    items += [model.wait_dac(PN420_WORDS + 3000), model.core_reset()]
-    items += read_all(SETTINGS + COUNTERS)
-    items += [model.write(model.HDR_MODE, 1)] + qam_frame(rng)
+    mark = PN420_WORDS
+    items = [model.write(model.HDR_BOOST, 1400), model.write(model.STEP, 5), model.write(model.CLIP_GUARD, 0x12)]
+    items += qam_frame(rng) + [model.write(model.CAPTURE, 1)] + qam_frame(rng) + qam_frame(rng)
+
+    # Reset while the guarded block adapts. The block after it runs unguarded.
+    items += [model.wait_dac(mark + 16 + 1300), model.read(model.CAPTURE), model.core_reset()]
+    items += read_all(SETTINGS + COUNTERS + (model.CLIP_GUARD,))
+    items += [model.write(model.HDR_MODE, 1), model.write(model.CAPTURE, 1)] + qam_frame(rng)
+    items += [model.wait_blocks(1, 0)]
     items += [model.wait_dac(PN945_WORDS + 400)]
-    items += read_all((model.FRAMES_OUT, model.FRAMES_MISSED))
-    write_case("core_reset", items, PN945_WORDS + 1000)
+    items += read_all((model.FRAMES_OUT, model.FRAMES_MISSED, model.BLOCKS_DONE, model.CLIP_GUARD))
+    segments = write_case("core_reset", items, PN945_WORDS + 1000)
+    assert segments[0].blocks[0]["dropped"], "the core reset does not meet the block"
+    require_tables_differ(segments[1].blocks[0], "with the guard of the first segment", guard=0x12)
 
 
 def case_conv_reset():
@@ -552,10 +662,32 @@
     # Converter reset while the block is being captured: the block is dropped
     items += [model.conv_reset_after_dac(mark + 500), model.wait_dac(mark + 1000)]
     items += read_all((model.CAPTURE, model.BLOCKS_DONE))
-    items += [model.write(model.CAPTURE, 1)] + qam_frame(rng)
+
+    # Converter reset while the guarded block adapts. The header feedback
+    # puts most pairs, the last one included, at or above 128, the limit of
+    # threshold 0. The guard write and the commit that follow the reset are
+    # refused because the block goes on.
+    mark = 3 * PN420_WORDS
+    items += [model.write(model.CLIP_GUARD, 0x10), model.write(model.CAPTURE, 1)] + qam_frame(rng) + qam_frame(rng)
+    items += [model.conv_reset_after_dac(mark + 16 + 1100), model.write(model.CLIP_GUARD, 0),
+              model.write(model.TBL_ADDR, 0x3F), model.write(model.TBL_Q, 0x123)]
+    items += read_all((model.CLIP_GUARD, model.CAPTURE))
     items += [model.wait_blocks(1, 0)]
-    items += read_all((model.BLOCKS_DONE, model.CAPTURE, model.FRAMES_OUT))
-    write_case("conv_reset", items, 3 * PN420_WORDS + 2400)
+    items += read_all((model.BLOCKS_DONE, model.OVR_COUNT, model.CAPTURE, model.FRAMES_OUT,
+                       model.TABLE_WRITES_IGNORED, model.CLIP_GUARD))
+
+    # A commit after the block is applied and not counted
+    items += [model.write(model.TBL_ADDR, 0x3F), model.write(model.TBL_I, 0x7A5), model.write(model.TBL_Q, 0x123)]
+    items += read_all((model.TBL_I, model.TBL_Q, model.TABLE_WRITES_IGNORED))
+    segment = write_case("conv_reset", items, 4 * PN420_WORDS + 600)[0]
+    block = segment.blocks[1]
+    assert block["mark"] == mark and not block["dropped"]
+    kept = [pair[8] for pair in block["trace"]]
+    assert kept[-1] and 0 < sum(kept) < len(kept), "pair 1023 is not held back"
+    require_tables_differ(block, "with the guard off", guard=0)
+    for pair in (256, 512):
+        require_tables_differ(block, f"with the guard cleared at pair {pair}",
+                              kept=kept[:pair] + [False] * (len(kept) - pair))
 
 
 CHAIN_CASES = {
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -171,6 +171,148 @@
 
 
 # ------------------------------------------------------------------------------
+# Clip guard
+# ------------------------------------------------------------------------------
+
+
+def reference_block(u, y, tables, step):
+    """Unguarded loop of the base revision, pair by pair in complex form."""
+    gains = {(tap, entry): complex(*tables[tap][entry]) for tap in range(2) for entry in range(32)}
+    previous = 0j
+    for n in range(len(u)):
+        sample = complex(int(y[n][0]), int(y[n][1]))
+        index0 = model.amplitude_index(4 * int(sample.real), 4 * int(sample.imag))
+        index1 = model.amplitude_index(4 * int(previous.real), 4 * int(previous.imag))
+        error = 1024 * complex(int(u[n][0]), int(u[n][1])) - 4 * (gains[0, index0] * sample
+                                                                   + gains[1, index1] * previous)
+        sign = complex(1 if error.real >= 0 else -1, 1 if error.imag >= 0 else -1)
+        for key, value in (((0, index0), sample), ((1, index1), previous)):
+            term = sign * value.conjugate()
+            gain = gains[key]
+            gains[key] = complex(model.sat(int(gain.real) + (int(term.real) >> step), 12),
+                                 model.sat(int(gain.imag) + (int(term.imag) >> step), 12))
+        previous = sample
+    result = np.zeros((2, 32, 2), dtype=np.int64)
+    for (tap, entry), gain in gains.items():
+        result[tap, entry] = (int(gain.real), int(gain.imag))
+    return result
+
+
+def guard_test_block():
+    """Realistic feedback with over-range, -2048 and samples across every threshold."""
+    rng = np.random.default_rng(17)
+    points = model.ifft3780(rng.choice(QAM_LEVELS, size=(model.FRAME_POINTS, 2)))
+    u = model.halfband(model.srrc(points[:300]))[:model.BLOCK_PAIRS] * 4
+    u = model.sat(u, 14)
+    y = model.block_feedback(u)
+    y[::11] = (-2048, 700, 0)
+    y[5::13, 2] = 1
+    return u, y
+
+
+def test_guard_off_matches_base():
+    u, y = guard_test_block()
+    assert y[:, 2].sum() > 0 and (y[:, 0] == -2048).any()
+    start = model.unity_tables()
+    start[1, :, 0] = 40
+    expected = reference_block(u, y, start, 5)
+    for guard in (0x00, 0x0F, 0x03):
+        tables, trace = model.adapt_block(u, y, start, 5, guard)
+        assert np.array_equal(tables, expected), f"CLIP_GUARD {guard:#x}"
+        assert not any(kept for *_, kept in trace)
+    assert not np.array_equal(model.adapt_block(u, y, start, 5, 0x10)[0], expected)
+
+
+def test_guard_off_vectors_unchanged():
+    # workload is generated by the base model and not written again here
+    committed = gen_vectors.CASES
+    try:
+        with tempfile.TemporaryDirectory() as scratch:
+            gen_vectors.CASES = scratch
+            gen_vectors.main(["workload"])
+            fresh = os.path.join(scratch, "workload")
+            for file_name in sorted(os.listdir(fresh)):
+                assert filecmp.cmp(os.path.join(fresh, file_name), os.path.join(committed, "workload", file_name),
+                                   shallow=False), f"workload/{file_name} differs from the base model"
+    finally:
+        gen_vectors.CASES = committed
+
+
+def test_guard_threshold_pairs():
+    # Threshold 3 judges from 512. Unity tables, u = 0 and STEP 0.
+    u = np.zeros((2, 2), dtype=np.int64)
+    tables, trace = model.adapt_block(u, np.array([[511, 0, 0], [0, -512, 0]]), model.unity_tables(), 0, 0x13)
+    # Pair 0: Y = (2044, 0) at entry 7, e = (-1024 * 2044, 0), s = (-1, +1), d = (-511, 511)
+    assert tuple(tables[0, 7]) == (513, 511) and not trace[0][8]
+    # Pair 1: Y = (0, -2048) at entry 8 is held back, so G0[8] and G1[7] keep their values
+    assert tuple(tables[0, 8]) == (1024, 0) and tuple(tables[1, 7]) == (0, 0) and trace[1][8]
+    unguarded = model.adapt_block(u, np.array([[511, 0, 0], [0, -512, 0]]), model.unity_tables(), 0)[0]
+    assert tuple(unguarded[0, 8]) == (512, 512)
+
+    # A held-back y(n) is still the y(n-1) of the next pair, which writes G1 with it
+    y = np.array([[0, -512, 0], [100, 0, 0]])
+    tables, trace = model.adapt_block(u, y, model.unity_tables(), 0, 0x13)
+    # Pair 1: Y = (400, 0) at entry 1, s = (-1, +1), d(y(1)) = (-100, 100), d(y(0)) = (-512, -512)
+    assert tuple(tables[0, 1]) == (924, 100)
+    assert tuple(tables[1, 8]) == (-512, -512)
+    assert tuple(tables[0, 8]) == (1024, 0) and [pair[8] for pair in trace] == [True, False]
+
+
+def test_guard_over_range():
+    u = np.zeros((3, 2), dtype=np.int64)
+    y = np.array([[30, -20, 1], [0, 0, 0], [2047, 2047, 0]])
+    for guard, kept in ((0x1F, [True, False, False]), (0x10, [True, False, True]), (0x0F, [False, False, False])):
+        trace = model.adapt_block(u, y, model.unity_tables(), 0, guard)[1]
+        assert [pair[8] for pair in trace] == kept, f"CLIP_GUARD {guard:#x}"
+    # |-2048| = 2048 reaches the limit of threshold 15
+    trace = model.adapt_block(u, np.array([[-2048, 0, 0], [5, -2048, 0], [-2047, 2047, 0]]),
+                              model.unity_tables(), 0, 0x1F)[1]
+    assert [pair[8] for pair in trace] == [True, True, False]
+
+
+def test_guard_register():
+    items = [model.read(model.CLIP_GUARD), model.write(model.CLIP_GUARD, 0x3FF3), model.read(model.CLIP_GUARD),
+             model.write(model.STEP, 6), model.write(model.CAPTURE, 1)]
+    items += model.frame(np.full((model.FRAME_POINTS, 2), 64))
+    # Inside the adaptation the write is refused and counted
+    items += [model.wait_dac(16 + 1024 + 200), model.write(model.CLIP_GUARD, 0x1F),
+              model.read(model.CLIP_GUARD), model.read(model.TABLE_WRITES_IGNORED),
+              model.wait_blocks(1, 0), model.write(model.CLIP_GUARD, 0x15), model.read(model.CLIP_GUARD),
+              model.core_reset(), model.read(model.CLIP_GUARD)]
+    first, second = model.chain(items, 100)
+    assert first.status_words() == [(0, False), (0x13, False), (0x13, False), (1, False), (0x15, False)]
+    assert second.status_words() == [(0, False)]
+    assert first.blocks[0]["guard"] == 0x13
+
+
+def test_guard_all_held():
+    rng = np.random.default_rng(23)
+    u = rng.integers(-8192, 8192, size=(model.BLOCK_PAIRS, 2))
+    y = np.zeros((model.BLOCK_PAIRS, 3), dtype=np.int64)
+    y[:, 0] = rng.integers(128, 2048, size=model.BLOCK_PAIRS) * rng.choice([-1, 1], size=model.BLOCK_PAIRS)
+    y[:, 1] = rng.integers(-2048, 2048, size=model.BLOCK_PAIRS)
+    y[::4] = (3, -4, 1)
+    start = gen_vectors.random_tables(rng, 900)
+    tables, trace = model.adapt_block(u, y, start, 0, 0x10)
+    assert np.array_equal(tables, start) and all(pair[8] for pair in trace)
+    # At threshold 1 the samples from 128 to 255 adapt
+    assert not np.array_equal(model.adapt_block(u, y, start, 0, 0x11)[0], start)
+
+
+def test_conv_reset_while_adapting():
+    body = np.full((model.FRAME_POINTS, 2), 64)
+    items = [model.write(model.CLIP_GUARD, 0x13), model.write(model.STEP, 6), model.write(model.CAPTURE, 1)]
+    items += model.frame(body) + model.frame(body)
+    # The block completes with its setting, so a write just after the reset is refused
+    items += [model.conv_reset_after_dac(16 + 1100), model.write(model.CLIP_GUARD, 0),
+              model.read(model.CLIP_GUARD), model.read(model.CAPTURE), model.wait_blocks(1, 0),
+              model.read(model.BLOCKS_DONE), model.read(model.TABLE_WRITES_IGNORED), model.read(model.CAPTURE)]
+    segment = model.chain(items, 16800 + 400)[0]
+    assert segment.status_words() == [(0x13, False), (4, False), (1, False), (1, False), (0, False)]
+    assert not segment.blocks[0]["dropped"] and segment.blocks[0]["guard"] == 0x13
+
+
+# ------------------------------------------------------------------------------
 # Whole chain
 # ------------------------------------------------------------------------------
 
--- a/model/turtledove_model.py
+++ b/model/turtledove_model.py
@@ -225,13 +225,25 @@
 # ------------------------------------------------------------------------------
 
 
-def adapt_block(u, y, tables, step):
+def clipped(sample, guard):
+    """Whether the clip guard setting holds back the table update of sample (y_i, y_q, ovr)."""
+    if not guard & 0x10:
+        return False
+    limit = 128 * ((guard & 0xF) + 1)
+    return bool(sample[2]) or max(abs(int(sample[0])), abs(int(sample[1]))) >= limit
+
+
+def adapt_block(u, y, tables, step, guard=0, kept=None):
     """One block of 1024 pairs.
 
     u is (1024, 2) DAC words, y is (1024, 3) feedback (y_i, y_q, ovr). Returns
     the final tables and the per-pair trace as tuples
-    (index0, index1, g0, g1, sign_i, sign_q, written0, written1).
+    (index0, index1, g0, g1, sign_i, sign_q, written0, written1, kept). A pair
+    that the guard holds back is kept, and its written values are the entries
+    as they stay. A list of flags in kept replaces the guard's own judgement.
     """
+    if kept is None:
+        kept = [clipped(sample, guard) for sample in y]
     gains = np.array(tables, dtype=np.int64).copy()
     previous_i = previous_q = 0
     trace = []
@@ -254,9 +266,11 @@
         step1 = (sign_i * previous_i + sign_q * previous_q, sign_q * previous_i - sign_i * previous_q)
         written0 = (sat(g0[0] + (step0[0] >> step), 12), sat(g0[1] + (step0[1] >> step), 12))
         written1 = (sat(g1[0] + (step1[0] >> step), 12), sat(g1[1] + (step1[1] >> step), 12))
+        if kept[n]:
+            written0, written1 = g0, g1
         gains[0, index0] = written0
         gains[1, index1] = written1
-        trace.append((index0, index1, g0, g1, sign_i, sign_q, written0, written1))
+        trace.append((index0, index1, g0, g1, sign_i, sign_q, written0, written1, bool(kept[n])))
         previous_i, previous_q = y_i, y_q
     return gains, trace
 
@@ -438,6 +452,7 @@
         self.bench_delay = bench_delay
 
         self.mode, self.boost, self.step, self.fb_delay = 0, 1152, 8, 16
+        self.clip_guard = 0
         self.table_address, self.address_known, self.staged_i = 0, True, 0
         self.short_frames = self.orphan_symbols = 0
         self.triggers_ignored = self.table_writes_ignored = 0
@@ -451,6 +466,7 @@
         self.header_history = []
         self.fb_delay_history = []
         self.step_history = []
+        self.guard_history = []
         self.capture_events = []
         self.frames_out_events = []
         self.frames_missed_events = []
@@ -563,6 +579,8 @@
             self.staged_i = to_signed(data, 12)
         elif address == TBL_Q:
             self.commit_entry(to_signed(data, 12))
+        elif address == CLIP_GUARD:
+            self.guard_write(data & 0x1F)
 
     def capture_busy(self):
         values = possible_values(self.capture_events, 0, self.low, self.high, self.position)
@@ -579,9 +597,10 @@
         self.pending = True
         self.capture_events.append(self.stream_event(1))
 
-    def commit_entry(self, imag):
+    def refused_while_adapting(self, what):
+        """True for a write that surely meets a block's adaptation, which counts it as ignored."""
         for block in self.blocks:
-            if block["dropped"]:
+            if block["dropped"] or block.get("known_at") is not None:
                 continue
             sure_low = block["mark"] + block["fb_delay"] + ADAPT_SURE
             sure_high = block["mark"] + block["fb_delay"] + DONE_EARLIEST
@@ -589,9 +608,20 @@
             maybe_high = block["mark"] + block["fb_delay"] + DONE_LATEST
             if sure_low <= self.low and self.high <= sure_high:
                 self.table_writes_ignored += 1
-                return
+                return True
             if self.high >= maybe_low and self.low <= maybe_high:
-                raise Ambiguous("table write may meet the adaptation")
+                raise Ambiguous(f"{what} may meet the adaptation")
+        return False
+
+    def guard_write(self, value):
+        if self.refused_while_adapting("CLIP_GUARD write"):
+            return
+        self.clip_guard = value
+        self.guard_history.append(self.stream_event(value))
+
+    def commit_entry(self, imag):
+        if self.refused_while_adapting("table write"):
+            return
         tap, entry = self.table_address >> 5, self.table_address & 31
         if not self.address_known:
             raise Ambiguous("table write with TBL_ADDR unknown")
@@ -606,7 +636,7 @@
             HDR_MODE: self.mode, HDR_BOOST: self.boost, STEP: self.step, FB_DELAY: self.fb_delay,
             TBL_ADDR: self.table_address, SHORT_FRAMES: self.short_frames,
             ORPHAN_SYMBOLS: self.orphan_symbols, TRIGGERS_IGNORED: self.triggers_ignored,
-            TABLE_WRITES_IGNORED: self.table_writes_ignored,
+            TABLE_WRITES_IGNORED: self.table_writes_ignored, CLIP_GUARD: self.clip_guard,
         }
         if address in stream_values:
             request["value"] = stream_values[address]
@@ -725,6 +755,9 @@
                 if block["done"][0] <= self.high and block["done"][1] >= self.low:
                     raise Ambiguous("core reset while a block may be finishing")
                 block["dropped"] = True
+                # Words up to the reset may already use entries that the block wrote
+                if self.high >= block["mark"] + block["fb_delay"] + ADAPT_START:
+                    self.skip_windows.append(block["window"])
                 self.table_changes = [change for change in self.table_changes if change.get("block") is not block]
 
     def extend(self, words):
@@ -812,11 +845,14 @@
             # STEP is looked up only now, because a write later in the stream may still precede the block
             step = self.register_at(self.step_history, 8, change["low"], mark + block["fb_delay"] + ADAPT_SURE,
                                     "STEP at block start")
+            # Writes are refused while a block adapts, so one setting holds from its start to its end
+            guard = self.register_at(self.guard_history, 0, change["low"], mark + block["fb_delay"] + ADAPT_SURE,
+                                     "CLIP_GUARD at block start")
             run(mark + BLOCK_PAIRS, tables)
             u = z[mark:mark + BLOCK_PAIRS]
             y = block_feedback(u)
-            final, trace = adapt_block(u, y, tables, step)
-            block.update(step=step, start_tables=tables, tables=final, trace=trace, u=u.copy(), y=y,
+            final, trace = adapt_block(u, y, tables, step, guard)
+            block.update(step=step, guard=guard, start_tables=tables, tables=final, trace=trace, u=u.copy(), y=y,
                          ovr_count=int(y[:, 2].sum()))
             run(effect, tables)
             self.skip_windows.append(block["window"])
@@ -836,7 +872,9 @@
                                         position=change["position"]))
                 continue
             block = change["block"]
-            for index0, index1, _, _, _, _, written0, written1 in block.get("trace", []):
+            for index0, index1, _, _, _, _, written0, written1, kept in block.get("trace", []):
+                if kept:
+                    continue
                 if (tap, entry) == (0, index0):
                     events.append(Event(change["low"], change["high"], tuple(written0), owner=block))
                 if (tap, entry) == (1, index1):
--- a/tb/turtledove_exc_tb.sv
+++ b/tb/turtledove_exc_tb.sv
@@ -30,6 +30,7 @@
   localparam logic [4:0] ADDR_TBL_ADDR   = 5'h05;
   localparam logic [4:0] ADDR_TBL_I      = 5'h06;
   localparam logic [4:0] ADDR_TBL_Q      = 5'h07;
+  localparam logic [4:0] ADDR_CLIP_GUARD = 5'h08;
   localparam logic [4:0] ADDR_UNDERRUNS  = 5'h14;
   localparam logic [4:0] ADDR_IGNORED    = 5'h16;
   localparam logic [4:0] ADDR_BLOCKS     = 5'h17;
@@ -119,6 +120,7 @@
 
   string  test_name;
   string  case_name;
+  string  case_root;
   string  case_dir;
   real    core_period_ns;
   real    conv_period_ns;
@@ -366,6 +368,7 @@
   initial begin
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
     if (!$value$plusargs("case=%s", case_name)) case_name = test_name;
+    if (!$value$plusargs("cases=%s", case_root)) case_root = "tests/cases";
     if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 9.708;
     if (!$value$plusargs("conv_ns=%f", conv_period_ns)) conv_period_ns = NOMINAL_CONV_NS;
     if (!$value$plusargs("conv_phase_ns=%f", conv_phase_ns)) conv_phase_ns = 0.0;
@@ -376,7 +379,7 @@
     if (!$value$plusargs("hold_cycles=%d", hold_cycles)) hold_cycles = 0;
     nominal_conv = (conv_period_ns > 0.99 * NOMINAL_CONV_NS) && (conv_period_ns < 1.01 * NOMINAL_CONV_NS);
     void'($urandom(seed));
-    case_dir = {"tests/cases/", case_name};
+    case_dir = {case_root, "/", case_name};
     load_case();
     $display("bench: test %s, case %s, core %0.3f ns, converter %0.3f ns at %0.3f ns, seed %0d",
              test_name, case_name, core_period_ns, conv_period_ns, conv_phase_ns, seed);
@@ -762,6 +765,7 @@
     reset_shadows();
     last_progress = core_cycles;
     send_read(ADDR_HDR_BOOST, READ_CHECK, {2'd0, shadow_hdr_boost}, "HDR_BOOST offered at core reset release");
+    send_read(ADDR_CLIP_GUARD, READ_CHECK, 16'd0, "CLIP_GUARD after core reset");
   endtask
 
   // Release phases alternate between 0.1 and 0.6 conv_clk periods after an edge
@@ -778,12 +782,18 @@
   endtask
 
   // The UNDERRUNS read before the reset lets the closing read show that
-  // nothing counted between the reset and the next frame start
+  // nothing counted between the reset and the next frame start. CLIP_GUARD
+  // has no shadow, because writes to it can be refused, so its value before
+  // the reset is what the read in the first cycle after it must return.
   task automatic pulse_conv_reset();
+    logic [15:0] clip_guard;
     send_read(ADDR_UNDERRUNS, READ_UNDERRUNS, 16'd0, "UNDERRUNS before converter reset");
+    send_read(ADDR_CLIP_GUARD, READ_VALUE, 16'd0, "");
     wait_reads();
+    clip_guard = answers.pop_back();
     conv_reset_pulse();
     tick();
+    send_read(ADDR_CLIP_GUARD, READ_CHECK, clip_guard, "CLIP_GUARD in the first cycle after converter reset");
     send_read(ADDR_FB_DELAY, READ_CHECK, {6'd0, shadow_fb_delay}, "FB_DELAY after converter reset");
   endtask
 
--- a/tb/unit/adapt_loop_tb.sv
+++ b/tb/unit/adapt_loop_tb.sv
@@ -31,6 +31,7 @@
   logic        fbk_first = 1'b0;
   logic        capture_abort = 1'b0;
   logic [3:0]  step = '0;
+  logic [4:0]  clip_guard = '0;
   logic        capturing;
   logic        adapting;
   logic        block_done_event;
@@ -109,6 +110,7 @@
     .fbk_first        (fbk_first),
     .capture_abort    (capture_abort),
     .step             (step),
+    .clip_guard       (clip_guard),
     .capturing        (capturing),
     .adapting         (adapting),
     .block_done_event (block_done_event),
@@ -138,7 +140,7 @@
   // Vectors
   // ----------------------------------------------------------------------------
 
-  logic [31:0] meta       [16];
+  logic [31:0] meta       [32];
   logic [27:0] u_words    [MAX_BLOCKS * PAIRS];
   logic [24:0] y_words    [MAX_BLOCKS * PAIRS];
   logic [23:0] tables_in  [MAX_BLOCKS * ENTRIES];
@@ -160,6 +162,8 @@
   int          failures = 0;
   int          writes_checked = 0;
   int          writes_matched = 0;
+  int          pairs_kept = 0;
+  bit          kept;
   int          failures_before;
   int          reads_checked = 0;
   int          cycles_compared = 0;
@@ -167,6 +171,7 @@
   bit          block_armed = 1'b0;
   bit          was_adapting = 1'b0;
   bit          was_capturing = 1'b0;
+  bit          closing = 1'b0;
   int          adapt_start = -1;
   int          done_events = 0;
   logic [23:0] shadow [ENTRIES];
@@ -207,6 +212,12 @@
       was_adapting  = adapting;
       was_capturing = capturing;
 
+      // The status falls to idle with pair 1023, written or held back
+      if (closing && (adapting || capturing)) begin
+        fail("adapting or capturing still set after pair 1023");
+      end
+      closing = 1'b0;
+
       relative = (adapt_start < 0) ? -PAIRS * 4 : cycle - adapt_start - write_latency;
 
       // Reads of pair n in phase A
@@ -232,7 +243,13 @@
       if (relative >= 0 && relative % 2 == 0 && relative / 2 < PAIRS) begin
         pair = relative / 2;
         failures_before = failures;
-        if (!loop_write) begin
+        kept = trace_word(pair, 0)[18];
+        if (kept) begin
+          pairs_kept++;
+          if (loop_write) begin
+            fail($sformatf("table write for pair %0d, which the clip guard holds back", pair));
+          end
+        end else if (!loop_write) begin
           fail($sformatf("no table write for pair %0d", pair));
         end
         if (loop_index0 !== trace_word(pair, 0)[4:0] || loop_index1 !== trace_word(pair, 0)[12:8]) begin
@@ -242,7 +259,7 @@
             || !u_adapt_engine.u_loop.positive_im !== trace_word(pair, 0)[17]) begin
           fail($sformatf("pair %0d error signs differ", pair));
         end
-        if (loop_wdata0 !== trace_word(pair, 3)[23:0] || loop_wdata1 !== trace_word(pair, 4)[23:0]) begin
+        if (!kept && (loop_wdata0 !== trace_word(pair, 3)[23:0] || loop_wdata1 !== trace_word(pair, 4)[23:0])) begin
           fail($sformatf("pair %0d writes %06h, %06h, expected %06h, %06h", pair, loop_wdata0, loop_wdata1,
                          trace_word(pair, 3)[23:0], trace_word(pair, 4)[23:0]));
         end
@@ -257,6 +274,7 @@
             fail("no block done event with the last write");
           end
           block_armed = 1'b0;
+          closing     = 1'b1;
           adapt_start = -1;
         end
       end else if (loop_write) begin
@@ -353,8 +371,11 @@
   // ----------------------------------------------------------------------------
 
   initial begin
-    int expected_ovr;
-    int started;
+    int          expected_ovr;
+    int          started;
+    int          commit_entry;
+    logic [23:0] commit_value;
+    logic [23:0] expected;
 
     if (!$value$plusargs("vectors=%s", vector_dir)) begin
       $fatal(1, "+vectors=DIR is required");
@@ -397,15 +418,18 @@
 
     // Blocks from their own start tables, back to back
     for (int number = 0; number < blocks; number++) begin
-      block = number;
-      step  = 4'(meta[8 + number]);
+      block      = number;
+      step       = 4'(meta[8 + number]);
+      clip_guard = 5'(meta[16 + number]);
       for (int entry = 0; entry < ENTRIES; entry++) begin
         write_entry(entry, tables_in[number * ENTRIES + entry]);
       end
       next_cycle();
 
-      block_armed = 1'b1;
-      started     = done_events;
+      block_armed  = 1'b1;
+      started      = done_events;
+      commit_entry = (7 * number + 3) % ENTRIES;
+      commit_value = ~tables_out[number * ENTRIES + commit_entry];
       send_block(number, PAIRS + 5, PAIRS + 3);
       step = 4'($urandom);
 
@@ -426,6 +450,19 @@
           if (block_armed) begin
             fail("block did not finish");
             block_armed = 1'b0;
+          end else begin
+            // Commit in the first cycle after the block, which must be applied
+            write_entry(commit_entry, commit_value);
+          end
+        end
+        begin
+          // A converter reset while the block adapts must not stop it
+          wait (adapting || !block_armed);
+          if (block_armed) begin
+            repeat (300) next_cycle();
+            capture_abort = 1'b1;
+            next_cycle();
+            capture_abort = 1'b0;
           end
         end
       join
@@ -446,15 +483,17 @@
       for (int entry = 0; entry < ENTRIES; entry++) begin
         tbl_addr = 6'(entry);
         next_cycle();
-        if ({tbl_rdata_i, tbl_rdata_q} !== tables_out[number * ENTRIES + entry]) begin
+        expected = (entry == commit_entry) ? commit_value : tables_out[number * ENTRIES + entry];
+        if ({tbl_rdata_i, tbl_rdata_q} !== expected) begin
           fail($sformatf("entry %0d reads %06h after the block, expected %06h", entry,
-                         {tbl_rdata_i, tbl_rdata_q}, tables_out[number * ENTRIES + entry]));
+                         {tbl_rdata_i, tbl_rdata_q}, expected));
         end
       end
     end
 
     $display("adapt_loop_tb: %0d blocks, %0d writes and %0d reads at their cycles, %0d cycles of tables compared",
              blocks, writes_checked, reads_checked, cycles_compared);
+    $display("adapt_loop_tb: %0d pairs held back by the clip guard", pairs_kept);
     if (writes_checked != blocks * PAIRS) begin
       fail($sformatf("%0d writes checked, expected %0d", writes_checked, blocks * PAIRS));
     end
