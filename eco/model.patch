--- a/model/fxe_model.py
+++ b/model/fxe_model.py
@@ -271,6 +271,7 @@
     proposals: tuple                    # n(1) to n(3) before the clamp
     residual: int
     disoccluded: bool
+    edge: bool                          # trip 3 clamped, found results only
     x: int                              # result, frame steps
     y: int
 
@@ -298,6 +299,11 @@
     residual = max(abs(x3 - x2), abs(y3 - y2))
     disoccluded = residual > threshold
 
+    # Edge flag
+    nx, ny = proposals[2]
+    clamped = not (tile.low_x <= nx <= tile.high_x and tile.low_y <= ny <= tile.high_y)
+    edge = clamped and not disoccluded
+
     # Farthest-depth fill
     if disoccluded:
         ox, oy = farthest(*footprint(window, x2, y2))
@@ -309,11 +315,11 @@
         x = x3 + tile.origin_x
         y = y3 + tile.origin_y
 
-    return Pixel(tuple(positions), tuple(proposals), residual, disoccluded, x, y)
+    return Pixel(tuple(positions), tuple(proposals), residual, disoccluded, edge, x, y)
 
 
 def result_word(pixel):
-    return pixel.x | pixel.y << 16 | int(pixel.disoccluded) << 31
+    return pixel.x | int(pixel.edge) << 15 | pixel.y << 16 | int(pixel.disoccluded) << 31
 
 
 def search_tile(window, tile, config):
@@ -411,7 +417,8 @@
         x = word & 0x7FFF
         y = (word >> 16) & 0x7FFF
         print(f"word {m}  {word:08x}  as sample ({sample.motion_x}, {sample.motion_y}, "
-              f"depth {sample.depth})  as result ({x / 8}, {y / 8}) flag {word >> 31}")
+              f"depth {sample.depth})  as result ({x / 8}, {y / 8}) flag {word >> 31} "
+              f"edge {(word >> 15) & 1}")
 
 
 def main():
--- a/model/test_fxe_model.py
+++ b/model/test_fxe_model.py
@@ -219,7 +219,9 @@
     assert pixel.proposals[0] == (-548, -804)
     assert pixel.positions == ((448, 192),) * 4
     assert (pixel.residual, pixel.disoccluded, pixel.x, pixel.y) == (0, False, 0, 0)
-    assert result_word(pixel) == 0
+
+    # Trip 3 was clamped on both axes, so bit 15 is set
+    assert result_word(pixel) == 0x00008000
 
 
 def test_clamp_at_window_right_and_bottom():
@@ -232,19 +234,20 @@
     pixel = search_pixel(tile_window(field, tile), tile, config.phase, config.threshold, 15, 15)
     assert pixel.proposals[2] == (1116, 1116)
     assert pixel.positions[3] == (991, 479)
-    assert result_word(pixel) == 0x01DF03DF
+    assert result_word(pixel) == 0x01DF83DF
 
 
 def test_largest_frame_result_is_15_bits():
     # Tile (255, 255) of a 256 x 256 frame: origin 32640, high 32767 - 32640 = 127
-    # Pixel (15, 15) at t = 120 moves to 1116 and stops at 127, which is 32767 in the frame
+    # Pixel (15, 15) at t = 120 moves to 1116 and stops at 127, which is 32767 in the frame,
+    # and the clamp sets bit 15
     config = Config(width=256, height=256, phase=255, base_x=0, base_y=0)
     field = uniform_field(1024, 1024, Sample(-1000, -1000, 0))
     tile = tile_geometry(config, 255, 255)
     assert (tile.origin_x, tile.high_x) == (32640, 127)
     pixel = search_pixel(tile_window(field, tile), tile, config.phase, config.threshold, 15, 15)
     assert (pixel.x, pixel.y) == (32767, 32767)
-    assert result_word(pixel) == 0x7FFF7FFF
+    assert result_word(pixel) == 0x7FFFFFFF
 
 
 # DISOCCLUSION AND FILL
@@ -328,6 +331,135 @@
     assert result_word(pixel) == (0x807F0000 if transpose else 0x8000007F)
 
 
+# EDGE FLAG
+
+def edge_tile(column, row):
+    # 16 x 8 tiles with base (-14, -6): origin (128 column - 448, 128 row - 192), and
+    # pixel (i, j) has t = (8 i + 448, 8 j + 192)
+    return tile_geometry(Config(width=16, height=8), column, row)
+
+
+def edge_pixel(tile, i, j, motion):
+    # Phase 128 halves an even motion, and a uniform window gives the same n on every trip
+    window = [[Sample(*motion, 0)] * 32] * 16
+    return search_pixel(window, tile, 128, 16, i, j)
+
+
+@pytest.mark.parametrize("pixel, motion, proposal, word", [
+    # x low: 448 - 500 = -52 stops at 0, result (0 + 64, 192 + 64)
+    ((0, 0), (1000, 0), (-52, 192), 0x01008040),
+    # x high: 568 + 500 = 1068 stops at 991, result x 1055
+    ((15, 0), (-1000, 0), (1068, 192), 0x0100841F),
+    # y low: 192 - 240 = -48 stops at 0, result (448 + 64, 0 + 64)
+    ((0, 0), (0, 480), (448, -48), 0x00408200),
+    # y high: 312 + 500 = 812 stops at 479, result y 543
+    ((0, 15), (0, -1000), (448, 812), 0x021F8200),
+    # both axes: (1068, 812) stops at (991, 479)
+    ((15, 15), (-1000, -1000), (1068, 812), 0x021F841F),
+])
+def test_edge_flag_at_window_edge(pixel, motion, proposal, word):
+    # Tile (4, 2) has origin (64, 64). The frame reaches 64 steps past the window's low
+    # edges and far past its high edges, so every bound here is the window's.
+    tile = edge_tile(4, 2)
+    assert (tile.low_x, tile.high_x, tile.low_y, tile.high_y) == (0, 991, 0, 479)
+    result = edge_pixel(tile, *pixel, motion)
+    assert result.proposals[2] == proposal
+    assert result.edge and not result.disoccluded
+    assert result_word(result) == word
+
+
+@pytest.mark.parametrize("position, pixel, motion, clamp_range, proposal, word", [
+    # First column: origin x -448, so L = 448. 448 - 48 = 400 lies inside the window but
+    # left of the frame and stops at 448, result (0, 256).
+    ((0, 2), (0, 0), (96, 0), (448, 991, 0, 479), (400, 192), 0x01008000),
+    # Last column: origin x 1472, so H = 2047 - 1472 = 575. 568 + 20 = 588 stops at 575,
+    # result x 2047.
+    ((15, 2), (15, 0), (-40, 0), (0, 575, 0, 479), (588, 192), 0x010087FF),
+    # First row: origin y -192, so L = 192. 192 - 48 = 144 stops at 192, result (512, 0).
+    ((4, 0), (0, 0), (0, 96), (0, 991, 192, 479), (448, 144), 0x00008200),
+    # Last row: origin y 704, so H = 1023 - 704 = 319. 312 + 20 = 332 stops at 319,
+    # result y 1023.
+    ((4, 7), (0, 15), (0, -40), (0, 991, 0, 319), (448, 332), 0x03FF8200),
+])
+def test_edge_flag_at_frame_edge(position, pixel, motion, clamp_range, proposal, word):
+    tile = edge_tile(*position)
+    assert (tile.low_x, tile.high_x, tile.low_y, tile.high_y) == clamp_range
+    result = edge_pixel(tile, *pixel, motion)
+    assert result.proposals[2] == proposal
+    assert result.edge and not result.disoccluded
+    assert result_word(result) == word
+
+
+@pytest.mark.parametrize("position, pixel, motion, proposal, edge, word", [
+    # Window L = 0 in x: 448 - 448 = 0 holds, 448 - 449 = -1 is clamped to the same 0
+    ((4, 2), (0, 0), (896, 0), (0, 192), False, 0x01000040),
+    ((4, 2), (0, 0), (898, 0), (-1, 192), True, 0x01008040),
+    # Window H = 991 in x: 568 + 423 = 991 holds, 568 + 424 = 992 is clamped
+    ((4, 2), (15, 0), (-846, 0), (991, 192), False, 0x0100041F),
+    ((4, 2), (15, 0), (-848, 0), (992, 192), True, 0x0100841F),
+    # Window L = 0 in y: 192 - 192 = 0 holds, 192 - 193 = -1 is clamped
+    ((4, 2), (0, 0), (0, 384), (448, 0), False, 0x00400200),
+    ((4, 2), (0, 0), (0, 386), (448, -1), True, 0x00408200),
+    # Frame L = 448 in x at the first column: motion 0 stays at 448, motion 2 gives
+    # (256 + 128) >> 8 = 1 and 447
+    ((0, 2), (0, 0), (0, 0), (448, 192), False, 0x01000000),
+    ((0, 2), (0, 0), (2, 0), (447, 192), True, 0x01008000),
+    # Frame H = 575 in x at the last column: 568 + 7 = 575 holds, 568 + 8 = 576 is clamped
+    ((15, 2), (15, 0), (-14, 0), (575, 192), False, 0x010007FF),
+    ((15, 2), (15, 0), (-16, 0), (576, 192), True, 0x010087FF),
+    # Frame H = 319 in y at the last row: 312 + 7 = 319 holds, 312 + 8 = 320 is clamped
+    ((4, 7), (0, 15), (0, -14), (448, 319), False, 0x03FF0200),
+    ((4, 7), (0, 15), (0, -16), (448, 320), True, 0x03FF8200),
+])
+def test_edge_flag_at_bounds(position, pixel, motion, proposal, edge, word):
+    result = edge_pixel(edge_tile(*position), *pixel, motion)
+    assert result.proposals[2] == proposal
+    assert result.edge == edge
+    assert result_word(result) == word
+
+
+def column_window(motion):
+    # Motion x by window column, 0 where not given
+    return [[Sample(motion.get(col, 0), 0, 0) for col in range(32)] for row in range(16)]
+
+
+def base_zero_tile():
+    # Clamp range (0, 991) and (0, 479). Pixel (15, 0) has t = (120, 0).
+    return tile_geometry(Config(width=8, height=4, base_x=0, base_y=0), 0, 0)
+
+
+@pytest.mark.parametrize("motion, threshold, along, residual", [
+    # Trip 1 at 120 (columns 3 and 4): 120 - 200 = -80 stops at 0. Trip 2 at 0 (column 0,
+    # fx 0): 120 - 80 = 40. Trip 3 at 40 (columns 1 and 2, fx 8): 40 again.
+    ({0: 160, 1: 160, 2: 160, 3: 400, 4: 400}, 16, [120, 0, 40, 40], 0),
+    # Trip 1 at 120: 120 - 80 = 40. Trip 2 at 40 (columns 1 and 2): -80 stops at 0.
+    # Trip 3 at 0 (column 0, fx 0): 40, and the residual of 40 is within 64.
+    ({0: 160, 1: 400, 2: 400, 3: 160, 4: 160}, 64, [120, 40, 0, 40], 40),
+])
+def test_edge_flag_clear_after_earlier_clamp(motion, threshold, along, residual):
+    pixel = search_pixel(column_window(motion), base_zero_tile(), 128, threshold, 15, 0)
+    assert [x for x, y in pixel.positions] == along
+    assert pixel.residual == residual
+    assert not pixel.disoccluded and not pixel.edge
+    assert result_word(pixel) == 0x00000028
+
+
+@pytest.mark.parametrize("threshold, disoccluded, word", [
+    (64, True, 0x80000140),             # fill at sample 10, bit 15 clear
+    (320, False, 0x00008000),           # found at 0, bit 15 set
+])
+def test_edge_flag_clear_when_disoccluded(threshold, disoccluded, word):
+    # Trip 1 at 120 (columns 3 and 4): 120 - 80 = 40. Trip 2 at 40 (columns 1 and 2):
+    # 120 + 200 = 320. Trip 3 at 320 (column 10, fx 0): 120 - 200 = -80 stops at 0.
+    # Residual |0 - 320| = 320. Depths are equal, so the fill takes a, at 32 * 10 = 320.
+    motion = {1: -400, 2: -400, 3: 160, 4: 160, 10: 400}
+    pixel = search_pixel(column_window(motion), base_zero_tile(), 128, threshold, 15, 0)
+    assert pixel.proposals[2] == (-80, 0)
+    assert pixel.residual == 320
+    assert pixel.disoccluded == disoccluded
+    assert result_word(pixel) == word
+
+
 # STREAMS
 
 def test_beat_counts():
