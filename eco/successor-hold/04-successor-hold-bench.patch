--- a/design.json
+++ b/design.json
@@ -1,31 +1,31 @@
 {
   "top": "turtledove_exc",
   "files": [
-    "build/eco/src/rtl/dsp_constants_pkg.sv",
-    "build/eco/src/rtl/ifft_order_pkg.sv",
-    "build/eco/src/rtl/adapt_engine.sv",
-    "build/eco/src/rtl/adapt_loop.sv",
-    "build/eco/src/rtl/amplitude_index.sv",
-    "build/eco/src/rtl/async_fifo.sv",
-    "build/eco/src/rtl/clock_gate.sv",
-    "build/eco/src/rtl/control.sv",
-    "build/eco/src/rtl/converter_port.sv",
-    "build/eco/src/rtl/frame_buffer.sv",
-    "build/eco/src/rtl/frame_position_counter.sv",
-    "build/eco/src/rtl/gain_table.sv",
-    "build/eco/src/rtl/halfband_filter.sv",
-    "build/eco/src/rtl/ifft_datapath.sv",
-    "build/eco/src/rtl/ifft_engine.sv",
-    "build/eco/src/rtl/ifft_walker.sv",
-    "build/eco/src/rtl/pn_header.sv",
-    "build/eco/src/rtl/predistorter.sv",
-    "build/eco/src/rtl/reset_sync.sv",
-    "build/eco/src/rtl/sram_1024x32.sv",
-    "build/eco/src/rtl/sram_1024x64.sv",
-    "build/eco/src/rtl/srrc_filter.sv",
-    "build/eco/src/rtl/stream_in.sv",
-    "build/eco/src/rtl/sync_bit.sv",
-    "build/eco/src/rtl/turtledove_exc.sv"
+    "build/eco2/src/rtl/dsp_constants_pkg.sv",
+    "build/eco2/src/rtl/ifft_order_pkg.sv",
+    "build/eco2/src/rtl/adapt_engine.sv",
+    "build/eco2/src/rtl/adapt_loop.sv",
+    "build/eco2/src/rtl/amplitude_index.sv",
+    "build/eco2/src/rtl/async_fifo.sv",
+    "build/eco2/src/rtl/clock_gate.sv",
+    "build/eco2/src/rtl/control.sv",
+    "build/eco2/src/rtl/converter_port.sv",
+    "build/eco2/src/rtl/frame_buffer.sv",
+    "build/eco2/src/rtl/frame_position_counter.sv",
+    "build/eco2/src/rtl/gain_table.sv",
+    "build/eco2/src/rtl/halfband_filter.sv",
+    "build/eco2/src/rtl/ifft_datapath.sv",
+    "build/eco2/src/rtl/ifft_engine.sv",
+    "build/eco2/src/rtl/ifft_walker.sv",
+    "build/eco2/src/rtl/pn_header.sv",
+    "build/eco2/src/rtl/predistorter.sv",
+    "build/eco2/src/rtl/reset_sync.sv",
+    "build/eco2/src/rtl/sram_1024x32.sv",
+    "build/eco2/src/rtl/sram_1024x64.sv",
+    "build/eco2/src/rtl/srrc_filter.sv",
+    "build/eco2/src/rtl/stream_in.sv",
+    "build/eco2/src/rtl/sync_bit.sv",
+    "build/eco2/src/rtl/turtledove_exc.sv"
   ],
   "inc": [],
   "clocks": [
@@ -55,31 +55,31 @@
   "bench": {
     "top": "turtledove_exc_tb",
     "files": [
-      "build/eco/src/tb/pa_loop.sv",
-      "build/eco/src/tb/turtledove_exc_tb.sv"
+      "build/eco2/src/tb/pa_loop.sv",
+      "build/eco2/src/tb/turtledove_exc_tb.sv"
     ],
     "inc": [],
     "data": [
-      "build/eco/src/tests/cases"
+      "build/eco2/src/tests/cases"
     ],
     "timescale": "1ns/1ps",
     "plusargs": [
-      "+test=workload +cases=build/eco/src/tests/cases",
-      "+test=capacity +conv_ns=27.8 +cases=build/eco/src/tests/cases",
-      "+test=two_blocks +conv_phase_ns=11.3 +cases=build/eco/src/tests/cases",
-      "+test=pn945 +cases=build/eco/src/tests/cases",
-      "+test=mode_switch +cases=build/eco/src/tests/cases",
-      "+test=registers +cases=build/eco/src/tests/cases",
-      "+test=stalls +in_stall=30 +sts_stall=40 +seed=3 +cases=build/eco/src/tests/cases",
-      "+test=frames +cases=build/eco/src/tests/cases",
-      "+test=missed +hold_line=1890 +hold_cycles=20000 +cases=build/eco/src/tests/cases",
-      "+test=core_reset +cases=build/eco/src/tests/cases",
-      "+test=conv_reset +conv_reset_at=42000 +cases=build/eco/src/tests/cases",
-      "+test=capture_reset +cases=build/eco/src/tests/cases"
+      "+test=workload +cases=build/eco2/src/tests/cases",
+      "+test=capacity +conv_ns=27.8 +cases=build/eco2/src/tests/cases",
+      "+test=two_blocks +conv_phase_ns=11.3 +cases=build/eco2/src/tests/cases",
+      "+test=pn945 +cases=build/eco2/src/tests/cases",
+      "+test=mode_switch +cases=build/eco2/src/tests/cases",
+      "+test=registers +cases=build/eco2/src/tests/cases",
+      "+test=stalls +in_stall=30 +sts_stall=40 +seed=3 +cases=build/eco2/src/tests/cases",
+      "+test=frames +cases=build/eco2/src/tests/cases",
+      "+test=missed +hold_line=1890 +hold_cycles=20000 +cases=build/eco2/src/tests/cases",
+      "+test=core_reset +cases=build/eco2/src/tests/cases",
+      "+test=conv_reset +conv_reset_at=42000 +cases=build/eco2/src/tests/cases",
+      "+test=capture_reset +cases=build/eco2/src/tests/cases"
     ]
   },
   "spec": "doc/interface.rst",
-  "model": "build/eco/src/model/turtledove_model.py",
+  "model": "build/eco2/src/model/turtledove_model.py",
   "macros": [
     "RM_IHPSG13_1P_1024x64_c2_bm_bist",
     "RM_IHPSG13_1P_1024x32_c2_bm_bist"
@@ -88,7 +88,7 @@
   "flow": {
     "config": "flow/config.mk",
     "sdc": [
-      "build/eco/src/constraints/func.sdc"
+      "build/eco2/src/constraints/func.sdc"
     ]
   },
   "goal": {
--- a/model/gen_vectors.py
+++ b/model/gen_vectors.py
@@ -229,7 +229,33 @@
     blocks.append((u, y, start, 1))
     guards.append(0x10)
 
+    # Successor hold at threshold 5, above every sample of the realistic
+    # feedback, with runs of one to three clipped samples and a clipped pair 1023
+    u = shaped_stream(rng, pairs // 4 + 16, boost=2400)[:pairs]
+    y = model.block_feedback(u)
+    runs = {300: [(768, -100, 0)], 310: [(767, 767, 0)], 400: [(-800, 20, 0), (30, 40, 1)],
+            500: [(-2048, 0, 0), (900, 900, 0), (0, -768, 0)], 600: [(10, -10, 1)], 700: [(5, 768, 0)],
+            pairs - 1: [(1000, 0, 0)]}
+    for first, samples in runs.items():
+        y[first:first + len(samples)] = samples
+    blocks.append((u, y, tables, 6))
+    guards.append(0x35)
+
+    # Clipping across threshold 3 in runs of every length, and a pair 0 that
+    # follows the clipped pair 1023 of the block before and must be written
+    u = shaped_stream(rng, pairs // 4 + 16, boost=2400)[:pairs]
+    y = model.block_feedback(u)
+    blocks.append((u, y, random_tables(rng, 300), 5))
+    guards.append(0x33)
+
+    # Bit 5 without the enable holds nothing back
+    u = rng.integers(-8192, 8192, size=(pairs, 2))
+    y = np.concatenate([rng.integers(-2048, 2048, size=(pairs, 2)), rng.integers(0, 2, size=(pairs, 1))], axis=1)
+    blocks.append((u, y, random_tables(rng, 600), 2))
+    guards.append(0x20)
+
     u_words, y_words, inputs, outputs, traces, meta = [], [], [], [], [], {0: len(blocks)}
+    kept = []
     for number, (u, y, start, step) in enumerate(blocks):
         final, trace = model.adapt_block(u, y, start, step, guards[number])
         u_words += [pack_pair(i, q, 14) for i, q in u]
@@ -237,9 +263,18 @@
         inputs += table_words(start)
         outputs += table_words(final)
         traces += trace_words(trace)
-        meta[8 + number] = step
-        meta[16 + number] = guards[number]
-    assert all(pair[8] for pair in trace) and np.array_equal(final, start), "a pair of the last block is written"
+        meta[8 + number] = step | (guards[number] << 8)
+        kept.append([pair[8] for pair in trace])
+
+    assert all(kept[6]) and inputs[384:448] == outputs[384:448], "a pair of the held block is written"
+
+    # Each placed run holds its own pairs and the one after it, and nothing else
+    held = [n for n, flag in enumerate(kept[7]) if flag]
+    assert held == [300, 301, 400, 401, 402, 500, 501, 502, 503, 600, 601, 700, 701, pairs - 1], held
+    own = "".join("x" if model.clipped(sample, 0x33) else " " for sample in blocks[8][1])
+    assert {1, 2, 3} <= {len(run) for run in own.split()}, "no clipped runs of one to three samples"
+    assert kept[6][-1] and kept[7][-1] and not kept[7][0] and not kept[8][0]
+    assert not any(kept[9]) and any(model.clipped(sample, 0x30) for sample in blocks[9][1])
     folder = os.path.join(CASES, "unit_loop")
     write_meta(folder, meta, 32)
     write_hex(folder, "u.hex", u_words, 7)
@@ -264,7 +299,7 @@
 META_WORDS = 64
 MAX_SEGMENTS = 4
 MAX_WINDOWS = 8
-MAX_BLOCKS = 4
+MAX_BLOCKS = 8
 
 
 # input.hex opcode of a WAIT_BLOCKS that the bench turns into a commit race
@@ -371,7 +406,8 @@
     meta.update({1: len(inputs), 2: len(dac), 3: len(reads), 4: len(blocks),
                  8: len(dac), 9: len(frames) // 2, 10: len(windows)})
 
-    write_meta(folder, meta, META_WORDS)
+    # Only a case of more than four blocks needs more words, so the others keep their vectors
+    write_meta(folder, meta, max(META_WORDS, 40 + 5 * len(blocks)))
     write_hex(folder, "input.hex", inputs, 16)
     write_hex(folder, "dac.hex", dac, 8)
     write_hex(folder, "reads.hex", reads, 8)
@@ -417,6 +453,22 @@
     require_tables_differ(block, "when fb_ovr is not judged", kept=list(rail_magnitudes(block["y"]) >= limit))
 
 
+def require_successor_hold(block):
+    """A single clipped sample in mid-block, and other tables if its successor were written."""
+    own = [model.clipped(sample, block["guard"]) for sample in block["y"]]
+    single = [n for n in range(100, model.BLOCK_PAIRS - 100) if own[n] and not own[n - 1] and not own[n + 1]]
+    assert single, f"block at word {block['mark']}: no single clipped sample in mid-block"
+    assert [pair[8] for pair in block["trace"]][single[0] + 1], "the successor of a clipped sample is written"
+    require_tables_differ(block, "without the successor hold", guard=block["guard"] & 0x1F)
+
+
+def require_all_written(block):
+    """Bit 5 alone holds nothing back, although the samples would be clipped at threshold 0."""
+    assert block["guard"] == 0x20 and not any(pair[8] for pair in block["trace"])
+    after_clipped = [False] + [model.clipped(sample, 0x10) for sample in block["y"][:-1]]
+    require_tables_differ(block, "with the successors of samples over 128 held", kept=after_clipped)
+
+
 def qam_frame(rng, idle=0):
     return model.frame(qam_symbols(rng, model.FRAME_POINTS), idle)
 
@@ -544,8 +596,25 @@
     # in this RTL, where a commit is counted as ignored. Any timing passes.
     items += [model.wait_dac(race_word), race_blocks(2, 1, idle=race_idle)]
     items += read_all((model.BLOCKS_DONE, model.CAPTURE, model.FRAMES_OUT))
-    segment = write_case(name, items, 2 * PN420_WORDS + 400)[0]
-    require_tables_differ(segment.blocks[0], "with the refused setting", guard=0)
+
+    # The race leaves TABLE_WRITES_IGNORED unknown to the model, so a core
+    # reset starts the count again. The reset comes after the words that the
+    # first segment has always listed.
+    items += [model.core_reset_after_dac(2 * PN420_WORDS + 367)]
+
+    # A write of bit 5 alone while the block adapts is refused and counted.
+    # Boost 1300 gives single header samples over 512, the limit of threshold 3.
+    items += [model.write(model.HDR_BOOST, 1300), model.write(model.STEP, 6), model.write(model.CLIP_GUARD, 0x13),
+              model.write(model.CAPTURE, 1)]
+    items += qam_frame(rng)
+    items += [model.wait_dac(16 + 1024 + 200), model.write(model.CLIP_GUARD, 0x33),
+              model.read(model.CLIP_GUARD), model.read(model.TABLE_WRITES_IGNORED)]
+    items += [model.wait_blocks(1, 0)]
+    items += read_all((model.BLOCKS_DONE, model.TABLE_WRITES_IGNORED, model.CLIP_GUARD))
+    items += [model.write(model.CLIP_GUARD, 0x33), model.read(model.CLIP_GUARD)]
+    first, second = write_case(name, items, PN420_WORDS + 400)
+    require_tables_differ(first.blocks[0], "with the refused setting", guard=0)
+    require_tables_differ(second.blocks[0], "with the refused bit 5", guard=0x33)
 
 
 def case_registers_4to1():
@@ -610,13 +679,24 @@
     items += [model.wait_dac(mark + 300), model.write(model.CLIP_GUARD, 0x13), model.read(model.CAPTURE)]
     items += [model.wait_blocks(4, 3)]
     items += read_all((model.BLOCKS_DONE, model.OVR_COUNT, model.CLIP_GUARD, model.TABLE_WRITES_IGNORED))
-    segment = write_case("two_blocks", items, 4 * PN420_WORDS + 2400)[0]
+
+    # Threshold 5 clips a few single header samples of boost 1295. Bit 5 is
+    # set, cleared and set again between blocks, the last time with the guard off.
+    for number, guard in enumerate((0x35, 0x15, 0x20)):
+        items += [model.write(model.CLIP_GUARD, guard), model.read(model.CLIP_GUARD), model.write(model.CAPTURE, 1)]
+        items += qam_frame(rng)
+        items += [model.wait_blocks(5 + number, 4 + number)]
+    items += read_all((model.BLOCKS_DONE, model.TABLE_WRITES_IGNORED))
+    segment = write_case("two_blocks", items, 7 * PN420_WORDS + 2400)[0]
     require_over_range_skip(segment.blocks[2])
     assert segment.blocks[3]["mark"] == mark
     capture_reads = [(read["value"], read["skip"]) for read in segment.reads if read["address"] == model.CAPTURE]
     assert capture_reads[-1] == (2, False), "the guard write does not come while the block is captured"
     require_threshold_edges(segment.blocks[3])
     require_tables_differ(segment.blocks[3], "with the setting before the capture", guard=0x03)
+    require_successor_hold(segment.blocks[4])
+    require_tables_differ(segment.blocks[5], "with bit 5 still set", guard=0x35)
+    require_all_written(segment.blocks[6])
 
 
 def case_capture_reset():
@@ -649,9 +729,19 @@
     items += [model.wait_blocks(1, 0)]
     items += [model.wait_dac(PN945_WORDS + 400)]
     items += read_all((model.FRAMES_OUT, model.FRAMES_MISSED, model.BLOCKS_DONE, model.CLIP_GUARD))
-    segments = write_case("core_reset", items, PN945_WORDS + 1000)
+
+    # A second reset while a block adapts with bit 5 set. The frame slot after
+    # the reads above is missed, so the block starts at the next one.
+    mark = 2 * PN945_WORDS
+    items += [model.write(model.CLIP_GUARD, 0x33), model.read(model.CLIP_GUARD), model.write(model.CAPTURE, 1)]
+    items += qam_frame(rng)
+    items += [model.wait_dac(mark + 16 + 1300), model.read(model.CAPTURE), model.core_reset()]
+    items += read_all((model.CLIP_GUARD, model.CAPTURE, model.BLOCKS_DONE))
+    items += qam_frame(rng)
+    segments = write_case("core_reset", items, 2000)
     assert segments[0].blocks[0]["dropped"], "the core reset does not meet the block"
     require_tables_differ(segments[1].blocks[0], "with the guard of the first segment", guard=0x12)
+    assert segments[1].blocks[1]["mark"] == mark and segments[1].blocks[1]["dropped"]
 
 
 def case_conv_reset():
@@ -679,7 +769,20 @@
     # A commit after the block is applied and not counted
     items += [model.write(model.TBL_ADDR, 0x3F), model.write(model.TBL_I, 0x7A5), model.write(model.TBL_Q, 0x123)]
     items += read_all((model.TBL_I, model.TBL_Q, model.TABLE_WRITES_IGNORED))
-    segment = write_case("conv_reset", items, 4 * PN420_WORDS + 600)[0]
+
+    # At threshold 0 the last header sample of the next block is clipped.
+    # Then a converter reset drops a capture with bit 5 set, and the block
+    # after it starts, at threshold 3, on a header sample under 512.
+    first = 5 * PN420_WORDS
+    items += [model.write(model.CLIP_GUARD, 0x30), model.write(model.CAPTURE, 1)] + qam_frame(rng)
+    items += [model.wait_blocks(2, 1)]
+    items += [model.write(model.CLIP_GUARD, 0x33), model.write(model.CAPTURE, 1)] + qam_frame(rng) + qam_frame(rng)
+    items += [model.conv_reset_after_dac(first + PN420_WORDS + 500), model.wait_dac(first + PN420_WORDS + 1000)]
+    items += read_all((model.CAPTURE, model.BLOCKS_DONE, model.CLIP_GUARD))
+    items += [model.write(model.CAPTURE, 1)] + qam_frame(rng)
+    items += [model.wait_blocks(3, 2)]
+    items += read_all((model.BLOCKS_DONE, model.CAPTURE, model.CLIP_GUARD))
+    segment = write_case("conv_reset", items, 8 * PN420_WORDS + 2400)[0]
     block = segment.blocks[1]
     assert block["mark"] == mark and not block["dropped"]
     kept = [pair[8] for pair in block["trace"]]
@@ -689,6 +792,11 @@
         require_tables_differ(block, f"with the guard cleared at pair {pair}",
                               kept=kept[:pair] + [False] * (len(kept) - pair))
 
+    clipped_last, dropped, following = segment.blocks[2:]
+    assert [block["mark"] for block in segment.blocks[2:]] == [first, first + PN420_WORDS, first + 3 * PN420_WORDS]
+    assert dropped["dropped"] and model.clipped(clipped_last["y"][-1], 0x30) and not following["trace"][0][8]
+    require_tables_differ(clipped_last, "without the successor hold", guard=0x10)
+    require_tables_differ(following, "with pair 0 held", kept=[True] + [pair[8] for pair in following["trace"][1:]])
 
 CHAIN_CASES = {
     "workload": case_workload,
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -280,9 +280,9 @@
               model.wait_blocks(1, 0), model.write(model.CLIP_GUARD, 0x15), model.read(model.CLIP_GUARD),
               model.core_reset(), model.read(model.CLIP_GUARD)]
     first, second = model.chain(items, 100)
-    assert first.status_words() == [(0, False), (0x13, False), (0x13, False), (1, False), (0x15, False)]
+    assert first.status_words() == [(0, False), (0x33, False), (0x33, False), (1, False), (0x15, False)]
     assert second.status_words() == [(0, False)]
-    assert first.blocks[0]["guard"] == 0x13
+    assert first.blocks[0]["guard"] == 0x33
 
 
 def test_guard_all_held():
@@ -313,6 +313,84 @@
 
 
 # ------------------------------------------------------------------------------
+# Successor hold
+# ------------------------------------------------------------------------------
+
+
+def held_pairs(y, guard):
+    u = np.zeros((len(y), 2), dtype=np.int64)
+    trace = model.adapt_block(u, np.array(y), model.unity_tables(), 0, guard)[1]
+    return [n for n, pair in enumerate(trace) if pair[8]]
+
+
+def test_successor_pair():
+    # Unity tables, u = 0 and STEP 0, as in test_guard_threshold_pairs
+    u = np.zeros((3, 2), dtype=np.int64)
+    y = np.array([[0, -512, 0], [100, 0, 0], [100, 0, 0]])
+    tables, trace = model.adapt_block(u, y, model.unity_tables(), 0, 0x33)
+    assert [pair[8] for pair in trace] == [True, True, False]
+    # Pair 1 writes neither G0[1] nor G1[8], although y(1) is not clipped
+    assert tuple(tables[1, 8]) == (0, 0)
+    # Pair 2: Y = (400, 0) at entry 1 for both taps, s = (-1, +1), d = (-100, 100)
+    assert tuple(tables[0, 1]) == (924, 100) and tuple(tables[1, 1]) == (-100, 100)
+    assert tuple(model.adapt_block(u, y, model.unity_tables(), 0, 0x13)[0][1, 8]) == (-512, -512)
+
+
+def test_successor_runs():
+    rng = np.random.default_rng(29)
+    y = np.zeros((model.BLOCK_PAIRS, 3), dtype=np.int64)
+    y[:, :2] = rng.integers(-511, 512, size=(model.BLOCK_PAIRS, 2))
+    runs = {100: 1, 200: 2, 300: 3, 400: 1}
+    for first, length in runs.items():
+        y[first:first + length, 0] = -600
+    y[400] = (20, 20, 1)
+    own = [n for first, length in runs.items() for n in range(first, first + length)]
+    assert held_pairs(y, 0x13) == own
+    assert held_pairs(y, 0x33) == sorted(own + [first + length for first, length in runs.items()])
+    # A sample below the limit is not judged clipped as y(n-1) either
+    y[500] = (511, -511, 0)
+    assert 501 not in held_pairs(y, 0x33)
+
+
+def test_successor_across_blocks():
+    rng = np.random.default_rng(31)
+    u = rng.integers(-8192, 8192, size=(model.BLOCK_PAIRS, 2))
+    y = np.zeros((model.BLOCK_PAIRS, 3), dtype=np.int64)
+    y[:, :2] = rng.integers(-255, 256, size=(model.BLOCK_PAIRS, 2))
+    y[-1] = (2047, 0, 1)
+    tables, trace = model.adapt_block(u, y, model.unity_tables(), 3, 0x31)
+    assert trace[-1][8] and not any(pair[8] for pair in trace[:-1])
+    # The next block starts from y(-1) = 0, so its pair 0 is written
+    y[5, 2] = 1
+    trace = model.adapt_block(u, y, tables, 3, 0x31)[1]
+    assert [n for n, pair in enumerate(trace) if pair[8]] == [5, 6, model.BLOCK_PAIRS - 1]
+
+
+def test_successor_guard_off():
+    u, y = guard_test_block()
+    start = model.unity_tables()
+    tables, trace = model.adapt_block(u, y, start, 5, 0x20)
+    assert np.array_equal(tables, reference_block(u, y, start, 5))
+    assert not any(pair[8] for pair in trace)
+    assert any(pair[8] for pair in model.adapt_block(u, y, start, 5, 0x30)[1])
+
+
+def test_successor_register():
+    items = [model.write(model.CLIP_GUARD, 0x3FFF), model.read(model.CLIP_GUARD),
+             model.write(model.CLIP_GUARD, 0x14), model.write(model.STEP, 6), model.write(model.CAPTURE, 1)]
+    items += model.frame(np.full((model.FRAME_POINTS, 2), 64))
+    # A write of bit 5 alone is refused and counted while the block adapts
+    items += [model.wait_dac(16 + 1024 + 200), model.write(model.CLIP_GUARD, 0x34),
+              model.read(model.CLIP_GUARD), model.read(model.TABLE_WRITES_IGNORED),
+              model.wait_blocks(1, 0), model.write(model.CLIP_GUARD, 0x34), model.read(model.CLIP_GUARD),
+              model.core_reset(), model.read(model.CLIP_GUARD)]
+    first, second = model.chain(items, 100)
+    assert first.status_words() == [(0x3F, False), (0x14, False), (1, False), (0x34, False)]
+    assert second.status_words() == [(0, False)]
+    assert first.blocks[0]["guard"] == 0x14
+
+
+# ------------------------------------------------------------------------------
 # Whole chain
 # ------------------------------------------------------------------------------
 
--- a/model/turtledove_model.py
+++ b/model/turtledove_model.py
@@ -243,7 +243,10 @@
     as they stay. A list of flags in kept replaces the guard's own judgement.
     """
     if kept is None:
-        kept = [clipped(sample, guard) for sample in y]
+        own = [clipped(sample, guard) for sample in y]
+        # Bit 5 holds pair n for a clipped y(n-1) too, by the sample's own judgement, so holds never chain
+        successor = [False] + own[:-1] if guard & 0x20 else [False] * len(own)
+        kept = [this or before for this, before in zip(own, successor)]
     gains = np.array(tables, dtype=np.int64).copy()
     previous_i = previous_q = 0
     trace = []
@@ -580,7 +583,7 @@
         elif address == TBL_Q:
             self.commit_entry(to_signed(data, 12))
         elif address == CLIP_GUARD:
-            self.guard_write(data & 0x1F)
+            self.guard_write(data & 0x3F)
 
     def capture_busy(self):
         values = possible_values(self.capture_events, 0, self.low, self.high, self.position)
--- a/tb/turtledove_exc_tb.sv
+++ b/tb/turtledove_exc_tb.sv
@@ -141,7 +141,7 @@
   bit     input_done = 1'b0;
 
   // Vectors
-  logic [31:0] meta        [64];
+  logic [31:0] meta        [80];
   logic [63:0] input_lines [INPUT_MAX];
   logic [31:0] dac_words   [DAC_MAX];
   logic [31:0] read_words  [READS_MAX];
@@ -298,7 +298,7 @@
       window_last[window_count]  = int'(meta[25 + 2 * w]);
       window_count++;
     end
-    for (int b = 0; b < table_sets && b < 4; b++) begin
+    for (int b = 0; b < table_sets && b < 8; b++) begin
       window_first[window_count] = int'(meta[41 + 5 * b]);
       window_last[window_count]  = int'(meta[42 + 5 * b]);
       window_count++;
@@ -752,6 +752,8 @@
     read_back(set);
   endtask
 
+  // Odd core resets offer HDR_BOOST first and even ones CLIP_GUARD, so that
+  // both are read in the first cycle after a reset
   task automatic pulse_core_reset();
     wait_reads();
     @(posedge core_clk);
@@ -764,8 +766,13 @@
     core_rst_n = 1'b1;
     reset_shadows();
     last_progress = core_cycles;
-    send_read(ADDR_HDR_BOOST, READ_CHECK, {2'd0, shadow_hdr_boost}, "HDR_BOOST offered at core reset release");
-    send_read(ADDR_CLIP_GUARD, READ_CHECK, 16'd0, "CLIP_GUARD after core reset");
+    if (core_resets % 2 == 1) begin
+      send_read(ADDR_HDR_BOOST, READ_CHECK, {2'd0, shadow_hdr_boost}, "HDR_BOOST offered at core reset release");
+      send_read(ADDR_CLIP_GUARD, READ_CHECK, 16'd0, "CLIP_GUARD after core reset");
+    end else begin
+      send_read(ADDR_CLIP_GUARD, READ_CHECK, 16'd0, "CLIP_GUARD offered at core reset release");
+      send_read(ADDR_HDR_BOOST, READ_CHECK, {2'd0, shadow_hdr_boost}, "HDR_BOOST after core reset");
+    end
   endtask
 
   // Release phases alternate between 0.1 and 0.6 conv_clk periods after an edge
--- a/tb/unit/adapt_loop_tb.sv
+++ b/tb/unit/adapt_loop_tb.sv
@@ -9,7 +9,7 @@
   localparam real PERIOD     = 9.708;
   localparam int  PAIRS      = 1024;
   localparam int  ENTRIES    = 64;
-  localparam int  MAX_BLOCKS = 8;
+  localparam int  MAX_BLOCKS = 12;
   localparam int  TIME_OUT   = 400000;
 
   // ----------------------------------------------------------------------------
@@ -31,7 +31,7 @@
   logic        fbk_first = 1'b0;
   logic        capture_abort = 1'b0;
   logic [3:0]  step = '0;
-  logic [4:0]  clip_guard = '0;
+  logic [5:0]  clip_guard = '0;
   logic        capturing;
   logic        adapting;
   logic        block_done_event;
@@ -529,7 +529,7 @@
     for (int number = 0; number < blocks; number++) begin
       block      = number;
       step       = 4'(meta[8 + number]);
-      clip_guard = 5'(meta[16 + number]);
+      clip_guard = 6'(meta[8 + number] >> 8);
       for (int entry = 0; entry < ENTRIES; entry++) begin
         write_entry(entry, tables_in[number * ENTRIES + entry]);
       end
