--- a/model/fxe_model.py
+++ b/model/fxe_model.py
@@ -52,7 +52,7 @@
 # CONFIGURATION SEGMENT
 
 class Config(NamedTuple):
-    phase: int = 128                    # unsigned 0.8
+    phase: int = 0                      # unsigned 0.8
     threshold: int = 16                 # steps
     width: int = 135                    # tiles
     height: int = 135                   # tiles
@@ -327,10 +327,10 @@
             for n in range(TILE_PIXELS * TILE_PIXELS)]
 
 
-def search_frame(field, config):
+def search_frame(field, config, rows=None):
     check_field(field, config)
     tiles = []
-    for row in range(config.height):
+    for row in range(config.height) if rows is None else rows:
         for column in range(config.width):
             tile = tile_geometry(config, column, row)
             tiles.append(search_tile(tile_window(field, tile), tile, config))
@@ -366,10 +366,10 @@
             yield window[n][28:32]
 
 
-def tile_stream(field, config, eye):
+def tile_stream(field, config, eye, rows=None):
     check_field(field, config)
     beats = []
-    for row in range(config.height):
+    for row in range(config.height) if rows is None else rows:
         for column in range(config.width):
             tile = tile_geometry(config, column, row)
             window = tile_window(field, tile)
--- a/model/test_fxe_model.py
+++ b/model/test_fxe_model.py
@@ -3,8 +3,8 @@
 from fxe_model import (
     Config, Field, RingNode, Sample, active_base, bilinear, farthest, frame_beat_count,
     frame_configuration, interpolate, pack_config, pack_sample, program_node, result_stream,
-    result_word, scale, search_frame, search_pixel, tile_geometry, tile_ready_windows,
-    tile_stream, tile_window, unpack_config, unpack_sample,
+    result_word, scale, search_frame, search_pixel, search_tile, tile_geometry,
+    tile_ready_windows, tile_stream, tile_window, unpack_config, unpack_sample,
 )
 
 
@@ -30,9 +30,9 @@
 
 
 def test_default_segment():
-    # 0x80 | 0x010 << 8 | 0x86 << 20 | 0x86 << 28 | 0x32 << 36 | 0x1a << 42
-    assert pack_config(Config()) == 0x6B2868601080
-    assert unpack_config(0x6B2868601080) == Config(128, 16, 135, 135, -14, -6)
+    # 0x00 | 0x010 << 8 | 0x86 << 20 | 0x86 << 28 | 0x32 << 36 | 0x1a << 42
+    assert pack_config(Config()) == 0x6B2868601000
+    assert unpack_config(0x6B2868601000) == Config(0, 16, 135, 135, -14, -6)
 
 
 def test_segment_extremes():
@@ -460,6 +460,124 @@
     assert result_word(pixel) == word
 
 
+# PHASE RESET VALUE
+
+def test_ring_node_resets_to_phase_0():
+    # The segment shifted out after a reset is the reset values, bit 0 first, bit 7 low
+    node = RingNode()
+    assert node.segment == node.shadow == 0x6B2868601000
+    out = program_node(node, pack_config(Config(192, 8, 1, 1, -3, -2)))
+    assert out == segment_bits(0x6B2868601000)
+    assert out[:8] == [0] * 8
+
+
+def coded_window():
+    # Motion of up to 1023 steps that differs from sample to sample
+    return [[Sample((97 * col + 31 * row) % 2048 - 1024, (43 * col + 71 * row) % 2048 - 1024,
+                    (5 * col + 3 * row) % 1024)
+             for col in range(32)] for row in range(16)]
+
+
+@pytest.mark.parametrize("position, clamp_range, pixel, word", [
+    # Tile (0, 0): origin (-448, -192). Pixel (0, 0) stays on t = (448, 192), the frame's corner.
+    ((0, 0), (448, 991, 192, 479), (0, 0), 0x00000000),
+    ((0, 0), (448, 991, 192, 479), (15, 15), 0x00780078),
+    # Tile (134, 0): origin (16704, -192), H = 17279 - 16704 = 575. t = (568, 192) gives x 17272.
+    ((134, 0), (0, 575, 192, 479), (15, 0), 0x00004378),
+    # Tile (0, 134): origin (-448, 16960), H = 17279 - 16960 = 319. t = (448, 312) gives y 17272.
+    ((0, 134), (448, 991, 0, 319), (0, 15), 0x43780000),
+    # Tile (134, 134): t = (448, 192) gives 17152 and t = (568, 312) gives 17272 on both axes
+    ((134, 134), (0, 575, 0, 319), (0, 0), 0x43004300),
+    ((134, 134), (0, 575, 0, 319), (15, 15), 0x43784378),
+])
+def test_reset_values_give_own_position(position, clamp_range, pixel, word):
+    # Phase 0 scales every vector to (v * 0 + 128) >> 8 = 0, so n = t on every trip and
+    # each pixel stays on its target, inside every clamp range of the default frame
+    config = Config()
+    tile = tile_geometry(config, *position)
+    assert (tile.low_x, tile.high_x, tile.low_y, tile.high_y) == clamp_range
+    result = search_pixel(coded_window(), tile, config.phase, config.threshold, *pixel)
+    target = (8 * pixel[0] + 448, 8 * pixel[1] + 192)
+    assert result.proposals == (target,) * 3
+    assert result.positions == (target,) * 4
+    assert (result.residual, result.disoccluded, result.edge) == (0, False, False)
+    assert result_word(result) == word
+
+
+def test_reset_values_on_frame_border():
+    # Every pixel of every tile in the first and last tile row and column of the
+    # 135 x 135-tile default frame is found at its own position with bit 15 clear
+    config = Config()
+    border = {(column, row) for column in range(135) for row in (0, 134)}
+    border |= {(column, row) for column in (0, 134) for row in range(135)}
+    assert len(border) == 536
+    field = make_field(540, 540, lambda col, row: ((97 * col + 31 * row) % 2048 - 1024,
+                                                   (43 * col + 71 * row) % 2048 - 1024, 0))
+    for column, row in sorted(border):
+        tile = tile_geometry(config, column, row)
+        pixels = search_tile(tile_window(field, tile), tile, config)
+        words = [result_word(pixel) for pixel in pixels]
+        assert words == [(128 * column + 8 * (n & 15)) | (128 * row + 8 * (n >> 4)) << 16
+                         for n in range(256)]
+
+
+def test_old_reset_phase_moved_pixels():
+    # Release 1.1 reset the phase to 128. Tile (0, 0), pixel (0, 0), uniform motion (-40, 20):
+    # x (-5120 + 128) >> 8 = -20 gives 468, y (2560 + 128) >> 8 = 10 gives 182, below
+    # L = 192, so the pixel ends at (20, 0) with bit 15 set. Phase 0 leaves it at (0, 0).
+    tile = tile_geometry(Config(), 0, 0)
+    window = [[Sample(-40, 20, 0)] * 32] * 16
+    moved = search_pixel(window, tile, 128, 16, 0, 0)
+    assert moved.proposals[0] == (468, 182)
+    assert result_word(moved) == 0x00008014
+    assert result_word(search_pixel(window, tile, 0, 16, 0, 0)) == 0
+
+
+def test_phase_192_scaling():
+    # v * 192 / 256 = 0.75 v, rounded half up
+    assert scale(1023, 192) == 767      # 196544 >> 8, 767.25 exactly
+    assert scale(-1024, 192) == -768    # -196480 >> 8, -768 exactly
+    assert scale(2, 192) == 2           # 1.5 rounds up
+    assert scale(-2, 192) == -1         # -1.5 rounds up
+    assert scale(-1, 192) == -1         # (-192 + 128) >> 8, -0.75
+    assert scale(1023, 64) == 256       # the same vector at phase 64
+
+
+@pytest.mark.parametrize("phase, word", [
+    # x (-76800 + 128) >> 8 = -300 gives 364, y (-38400 + 128) >> 8 = -150 gives 214
+    (192, 0x00D6016C),
+    # phase 64: -100 and -50 give (164, 114)
+    (64, 0x007200A4),
+    # phase 128: -200 and -100 give (264, 164)
+    (128, 0x00A40108),
+])
+def test_phase_192_uniform_motion(phase, word):
+    # Pixel (8, 8) has t = (64, 64), and a uniform window gives the same n on every trip
+    window = [[Sample(-400, -200, 0)] * 32] * 16
+    pixel = search_pixel(window, base_zero_tile(), phase, 16, 8, 8)
+    assert pixel.residual == 0 and not pixel.disoccluded and not pixel.edge
+    assert result_word(pixel) == word
+
+
+def test_phase_192_three_trips():
+    # Pixel (0, 0), t = (0, 0), motion x by window column.
+    # Trip 1 at 0 (column 0): (-49152 + 128) >> 8 = -192, so w(1) = 192.
+    # Trip 2 at 192 (column 6, fx 0): -400 gives -300, so w(2) = 300.
+    # Trip 3 at 300 (columns 9 and 10, fx 12): v = -400 + 12 * 256 / 32 = -304, and
+    # (-58368 + 128) >> 8 = -228, so w(3) = 228. Residual 72 is within 100.
+    motion = {0: -256, 6: -400, 9: -400, 10: -144}
+    pixel = search_pixel(column_window(motion), base_zero_tile(), 192, 100, 0, 0)
+    assert [x for x, y in pixel.positions] == [0, 192, 300, 228]
+    assert pixel.residual == 72 and not pixel.disoccluded
+    assert result_word(pixel) == 0x000000E4
+
+    # At phase 64 trip 1 stops at 64 (column 2, no motion), trip 2 goes back to 0 and
+    # trip 3 to 64 again
+    pixel = search_pixel(column_window(motion), base_zero_tile(), 64, 100, 0, 0)
+    assert [x for x, y in pixel.positions] == [0, 64, 0, 64]
+    assert result_word(pixel) == 0x00000040
+
+
 # STREAMS
 
 def test_beat_counts():
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -7,8 +7,9 @@
 from typing import NamedTuple
 
 from fxe_model import (
-    TILE_PIXELS, Config, Field, Sample, footprint, frame_beat_count, pack_config,
-    result_stream, search_frame, tile_geometry, tile_stream, tile_window,
+    TILE_PIXELS, Config, Field, Sample, clamp, footprint, frame_beat_count, pack_config,
+    result_stream, result_word, search_frame, search_tile, tile_geometry, tile_stream,
+    tile_window,
 )
 
 SEED = 2160
@@ -21,6 +22,7 @@
     eye: int
     beats_sent: int = 0                 # 0 sends the whole frame
     later_eye: int = -1                 # tuser[1] on beats after the first, -1 for the frame's eye
+    rows: tuple = ()                    # tile rows written, all when empty
 
 
 # FIELDS
@@ -150,6 +152,24 @@
     return build_field(columns, rows, sample)
 
 
+class CodedField(Field):
+    # Samples from a function of the frame column and row, with edge copies outside,
+    # for frames too large to hold as lists
+    def __init__(self, columns, rows, function):
+        self.width = columns
+        self.height = rows
+        self.function = function
+
+    def sample(self, col, row):
+        return Sample(*self.function(clamp(col, 0, self.width - 1), clamp(row, 0, self.height - 1)))
+
+
+def scattered_motion(col, row):
+    # Motion over the whole 11-bit range that changes from sample to sample
+    return ((97 * col + 31 * row) % 2048 - 1024, (43 * col + 71 * row) % 2048 - 1024,
+            (5 * col + 3 * row) % 1024)
+
+
 def transposed(field):
     return Field([list(column) for column in zip(*field.rows)])
 
@@ -182,7 +202,7 @@
 # CASES
 
 def case_workload(rng):
-    config = Config(width=135, height=2)
+    config = Config(phase=128, width=135, height=2)
     return [Frame(config, workload_field(rng, 540, 8), eye) for eye in (0, 1)]
 
 
@@ -285,6 +305,23 @@
     return frames
 
 
+# The reset values: phase 0 on the 135 x 135-tile frame. Only tile rows 0, 1 and the last
+# are written, because the whole frame would take 1,166,400 result beats.
+def case_default_frame(rng):
+    config = Config()
+    field = CodedField(4 * config.width, 4 * config.height, scattered_motion)
+    return [Frame(config, field, 0, rows=(0, 1, config.height - 1))]
+
+
+def case_phase_192(rng):
+    settings = [
+        (Config(192, 16, 3, 2, -14, -6), smooth_field(rng, 12, 8, 400)),
+        (Config(192, 4095, 2, 2, -27, -11), random_field(rng, 8, 8, 1023)),
+        (Config(192, 8, 2, 2, 0, 0), block_field(rng, 8, 8, 2, 600, (300, 700))),
+    ]
+    return [Frame(config, field, n & 1) for n, (config, field) in enumerate(settings)]
+
+
 CASES = {
     "workload": case_workload,
     "random": case_random,
@@ -295,16 +332,23 @@
     "restart": case_restart,
     "reset": case_reset,
     "edge_flag": case_edge_flag,
+    "default_frame": case_default_frame,
+    "phase_192": case_phase_192,
 }
 
 
 # STATISTICS
 
+def tile_positions(frame):
+    config = frame.config
+    return [(column, row) for row in frame.rows or range(config.height) for column in range(config.width)]
+
+
 def frame_statistics(frame, tiles):
     counts = Counter()
     config = frame.config
-    for number, pixels in enumerate(tiles):
-        tile = tile_geometry(config, number % config.width, number // config.width)
+    for position, pixels in zip(tile_positions(frame), tiles):
+        tile = tile_geometry(config, *position)
         window = tile_window(frame.field, tile)
         frame_low = (-tile.origin_x, -tile.origin_y)
         frame_high = (tile.frame_width - 1 - tile.origin_x, tile.frame_height - 1 - tile.origin_y)
@@ -415,8 +459,8 @@
 def edge_tags(frame, tiles):
     config = frame.config
     tags = []
-    for number, pixels in enumerate(tiles):
-        tile = tile_geometry(config, number % config.width, number // config.width)
+    for position, pixels in zip(tile_positions(frame), tiles):
+        tile = tile_geometry(config, *position)
         tags.extend(edge_classes(config, tile, pixel) for pixel in pixels)
     return tags
 
@@ -434,6 +478,59 @@
     return counts
 
 
+# PHASE TAGS
+# Each result of a phase-192 case gets a bit for each other phase at which the model's
+# result word differs: bit 0 at phase 64 (bit 7 lost), bit 1 at 128 (bit 6 lost) and
+# bit 2 at 0.
+OTHER_PHASES = (64, 128, 0)
+PHASE_TAGGED_CASES = ("phase_192",)
+
+
+def phase_tags(frame, tiles):
+    words = [result_word(pixel) for pixels in tiles for pixel in pixels]
+    tags = [0] * len(words)
+    for index, phase in enumerate(OTHER_PHASES):
+        config = frame.config._replace(phase=phase)
+        others = [result_word(pixel) for pixels in search_frame(frame.field, config, frame.rows or None)
+                  for pixel in pixels]
+        for number, (word, other) in enumerate(zip(words, others)):
+            tags[number] |= int(word != other) << index
+    return tags
+
+
+def phase_statistics(tags):
+    counts = Counter(results=len(tags))
+    for number, tag in enumerate(tags):
+        for index, phase in enumerate(OTHER_PHASES):
+            if tag >> index & 1:
+                counts[f"not phase {phase}"] += 1
+                counts[f"not phase {phase} lane {number % (TILE_PIXELS * TILE_PIXELS) % LANES}"] += 1
+    return counts
+
+
+# Results of the reset-value frame at their own position, and on a sample of its tiles
+# the results that the release 1.1 phase (128) and phase 1 would move
+def reset_frame_statistics(frame, tiles):
+    counts = Counter()
+    config = frame.config
+    for (column, row), pixels in zip(tile_positions(frame), tiles):
+        counts["results"] += len(pixels)
+        for n, pixel in enumerate(pixels):
+            own = (128 * column + 8 * (n & 15), 128 * row + 8 * (n >> 4))
+            if (pixel.x, pixel.y) == own and not (pixel.disoccluded or pixel.edge):
+                counts["own position"] += 1
+        if column % 8:
+            continue
+        tile = tile_geometry(config, column, row)
+        window = tile_window(frame.field, tile)
+        for phase in (128, 1):
+            moved = search_tile(window, tile, config._replace(phase=phase))
+            counts[f"moved at phase {phase}"] += sum(result_word(other) != result_word(pixel)
+                                                     for other, pixel in zip(moved, pixels))
+        counts["sampled"] += len(pixels)
+    return counts
+
+
 def require(name, condition, message):
     if not condition:
         raise SystemExit(f"case {name}: {message}")
@@ -461,6 +558,19 @@
         for column in range(27, 31):
             require(name, total[f"column {column}"] > 0,
                     f"no footprint at window column {column} after the first tile")
+    if name == "default_frame":
+        require(name, total["own position"] == total["results"],
+                "a result of the reset values is not its own position, found, with bit 15 clear")
+        for phase in (128, 1):
+            require(name, 2 * total[f"moved at phase {phase}"] > total["sampled"],
+                    f"phase {phase} moves no more than half of the sampled results")
+    if name == "phase_192":
+        for phase in OTHER_PHASES:
+            require(name, 2 * total[f"not phase {phase}"] > total["results"],
+                    f"phase {phase} changes no more than half of the results")
+            for lane in range(LANES):
+                require(name, total[f"not phase {phase} lane {lane}"] > 0,
+                        f"no result of lane {lane} differs at phase {phase}")
     if name == "edge_flag":
         for edge_class in EDGE_CLASSES:
             require(name, total[f"edge {edge_class}"] > 0, f"no result is {edge_class}")
@@ -486,26 +596,35 @@
     stimulus_lines = []
     expected_lines = []
     tag_lines = []
+    phase_lines = []
     statistics = []
 
     for frame in frames:
-        full = frame_beat_count(frame.config)
+        rows = frame.rows or None
+        beats = tile_stream(frame.field, frame.config, frame.eye, rows)
+        full = len(beats)
         sent = frame.beats_sent or full
         if sent > full or sent >= 1 << 16:
             raise SystemExit(f"case {name}: {sent} beats do not fit the frame or its count field")
         frame_lines.append(f"{sent << 48 | pack_config(frame.config):016x}\n")
 
-        beats = tile_stream(frame.field, frame.config, frame.eye)[:sent]
+        beats = beats[:sent]
         if frame.later_eye >= 0:
             beats = beats[:1] + [beat._replace(user=frame.later_eye << 1 | beat.user & 1)
                                  for beat in beats[1:]]
         stimulus_lines.extend(beat_line(beat) for beat in beats)
 
-        tiles = search_frame(frame.field, frame.config)
+        tiles = search_frame(frame.field, frame.config, rows)
         expected_lines.extend(beat_line(beat) for beat in result_stream(tiles, frame.eye))
         tags = edge_tags(frame, tiles)
         tag_lines.extend(tag_line(tags[4 * q:4 * q + 4]) for q in range(len(tags) // 4))
         statistics.append(frame_statistics(frame, tiles) + edge_statistics(tags))
+        if name in PHASE_TAGGED_CASES:
+            tags = phase_tags(frame, tiles)
+            phase_lines.extend(tag_line(tags[4 * q:4 * q + 4]) for q in range(len(tags) // 4))
+            statistics[-1] += phase_statistics(tags)
+        if frame.rows:
+            statistics[-1] += reset_frame_statistics(frame, tiles)
 
     check_case(name, frames, statistics)
     files = {
@@ -515,6 +634,8 @@
     }
     if name in EDGE_TAGGED_CASES:
         files["edge.hex"] = "".join(tag_lines)
+    if name in PHASE_TAGGED_CASES:
+        files["phase.hex"] = "".join(phase_lines)
     return files, statistics
 
 
@@ -537,6 +658,12 @@
                      + " ".join(str(total[f"column {column}"]) for column in range(27, 31)))
     if name == "edge_flag":
         parts.extend(f"{edge_class} {total[f'edge {edge_class}']}" for edge_class in EDGE_CLASSES[1:])
+    if name == "default_frame":
+        parts.append(f"own positions {total['own position']} of {total['results']}, "
+                     f"moved at phase 128 and 1 {total['moved at phase 128']} and "
+                     f"{total['moved at phase 1']} of {total['sampled']} sampled")
+    if name == "phase_192":
+        parts.extend(f"not phase {phase} {total[f'not phase {phase}']}" for phase in OTHER_PHASES)
     return ", ".join(parts)
 
 
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -3,7 +3,7 @@
 
 Each directory here holds one case for the top-level testbench: the frames to
 run, the tile-stream beats that the frame-buffer reader sends, and the result
-beats that the reference model expects. All nine directories are written by
+beats that the reference model expects. All eleven directories are written by
 ``model/gen_cases.py`` from the reference model ``model/fxe_model.py``. The
 files are generated and committed together with their generator, so a change
 to a case is made in the generator and never by hand.
@@ -32,6 +32,7 @@
     frame of ``W x H`` tiles has ``H (128 + 16 (W - 1))`` beats. A smaller count
     means that the frame is cut off and the start of the next frame follows.
     The segment holds the window base as programmed, before saturation.
+    In the ``default_frame`` case the count is that of the tile rows written.
 
 ``stim.hex``
     Every tile-stream beat that the reader sends, all frames in order, one a
@@ -65,6 +66,12 @@
     14    flagged by the window's edge, where it lies inside the frame
     ===== ===================================================================
 
+``phase.hex``
+    Only in the ``phase_192`` case. One line per line of ``expect.hex``, 16
+    digits. Bits ``16m+2 : 16m`` tell whether result ``m`` of the beat would
+    differ at phase 64 (bit 0), 128 (bit 1) or 0 (bit 2), that is with bit 7,
+    bit 6 or both of the phase lost.
+
 Cases
 -----
 
@@ -84,7 +91,7 @@
      - expect
    * - workload
      - 2
-     - 135 x 2, reset values otherwise (128, 16, (-14, -6))
+     - 135 x 2, (128, 16, (-14, -6))
      - A 2160 x 32 pixel strip for the throughput figures. The background
        drifts a few pixels and nearer objects move 15 to 30 pixels, so pixels
        at their edges are disoccluded.
@@ -170,6 +177,24 @@
        The last two disocclude clamped pixels.
      - 1632
      - 1600
+   * - default_frame
+     - 1
+     - 135 x 135, the reset values of release 1.2 (0, 16, (-14, -6))
+     - A frame that runs before the ring is programmed. Only tile rows 0, 1
+       and 134 are written. When the testbench sends the whole frame, it sends
+       row 1 again for each row between. Motion changes from sample to sample
+       over the whole 11-bit range, so any other phase moves most results, yet
+       every result is the pixel's own position, found, with bit 15 clear.
+     - 6816
+     - 25920
+   * - phase_192
+     - 3
+     - 3 x 2 (192, 16, (-14, -6)), 2 x 2 (192, 4095, (-27, -11)) and
+       (192, 8, (0, 0))
+     - Phase 192, in which bits 7 and 6 are both set. Smooth motion of up to
+       600 steps, random motion with clamps, and blocks with fills.
+     - 896
+     - 896
 
 The generator checks that each case still reaches its purpose: disoccluded
 pixels in both workload frames, clamps at the window and at the frame in the
@@ -178,4 +203,7 @@
 window columns 27 to 30 after the first tile of a row in the window case
 (about 5,000 per column), and in the edge_flag case every class of
 ``edge.hex``, with flagged results in each of the five lanes and each of the
-four results of a beat.
+four results of a beat. In the default_frame case every result must be the
+pixel's own position, and on every eighth tile phase 128 and phase 1 must each
+move more than half of the results. In the phase_192 case phases 64, 128 and 0
+must each change more than half of the results, in every lane.
