import pytest

from fxe_model import (
    Config, Field, RingNode, Sample, active_base, bilinear, farthest, frame_beat_count,
    frame_configuration, interpolate, pack_config, pack_sample, program_node, result_stream,
    result_word, scale, search_frame, search_pixel, tile_geometry, tile_ready_windows,
    tile_stream, tile_window, unpack_config, unpack_sample,
)


def make_field(columns, rows, function):
    return Field([[Sample(*function(col, row)) for col in range(columns)] for row in range(rows)])


def uniform_field(columns, rows, sample):
    row = [sample] * columns
    return Field([row] * rows)


# FORMATS

def test_sample_word_layout():
    # x = -1 is 0x7ff, y = 5 is 0x2800 after the shift by 11, depth 1023 is 0xffc00000
    assert pack_sample(Sample(-1, 5, 1023)) == 0xFFC02FFF
    # x = -1024 is 0x400, y = 1023 is 0x1ff800
    assert pack_sample(Sample(-1024, 1023, 0)) == 0x001FFC00
    assert unpack_sample(0x001FFC00) == Sample(-1024, 1023, 0)
    with pytest.raises(ValueError):
        pack_sample(Sample(1024, 0, 0))


def test_default_segment():
    # 0x80 | 0x010 << 8 | 0x86 << 20 | 0x86 << 28 | 0x32 << 36 | 0x1a << 42
    assert pack_config(Config()) == 0x6B2868601080
    assert unpack_config(0x6B2868601080) == Config(128, 16, 135, 135, -14, -6)


def test_segment_extremes():
    # 0xff | 0xfff << 8 | 0xff << 20 | 0 << 28 | 0x20 << 36 | 0x0f << 42
    config = Config(phase=255, threshold=4095, width=256, height=1, base_x=-32, base_y=15)
    assert pack_config(config) == 0x3E000FFFFFFF
    assert unpack_config(0x3E000FFFFFFF) == config
    with pytest.raises(ValueError):
        pack_config(Config(width=257))


@pytest.mark.parametrize("programmed, active", [
    ((-32, -16), (-27, -11)),
    ((-28, -12), (-27, -11)),
    ((-27, -11), (-27, -11)),
    ((-14, -6), (-14, -6)),
    ((0, 0), (0, 0)),
    ((1, 1), (0, 0)),
    ((31, 15), (0, 0)),
])
def test_window_base_saturation(programmed, active):
    config = Config(base_x=programmed[0], base_y=programmed[1])
    assert active_base(config) == active


def test_saturated_base_moves_the_window():
    # Base (31, -16) is taken as (0, -11): origin 32 * (4 + 0) and 32 * (4 - 11)
    tile = tile_geometry(Config(width=4, height=4, base_x=31, base_y=-16), 1, 1)
    assert (tile.origin_x, tile.origin_y) == (128, -224)
    assert (tile.low_x, tile.high_x, tile.low_y, tile.high_y) == (0, 383, 224, 479)


# CONFIGURATION RING

def segment_bits(segment):
    return [segment >> n & 1 for n in range(47)]


def test_update_after_shift():
    # (64, 8, (-3, -2)) in a one-tile frame: 0x40 | 0x008 << 8 | 0x3d << 36 | 0x1e << 42
    node = RingNode()
    first = pack_config(Config(64, 8, 1, 1, -3, -2))
    assert first == 0x7BD000000840
    assert program_node(node, first) == segment_bits(pack_config(Config()))
    assert node.shadow == node.segment == first


def test_update_with_last_shift_takes_segment_before_it():
    # After 46 of the 47 shifts the segment is bits 45:0 of the new one above bit 46 of
    # the old one (1 here): 0x3de00000045f << 1 | 1 = 0x7bc0000008bf, which reads as
    # (191, 8, (-4, -2)). The last shift still happens, and an update alone takes it.
    node = RingNode()
    program_node(node, 0x7BD000000840)
    shifted = 0x3DE00000045F
    assert program_node(node, shifted, update_with_last_bit=True) == segment_bits(0x7BD000000840)
    assert node.shadow == 0x7BC0000008BF
    assert unpack_config(node.shadow) == Config(191, 8, 1, 1, -4, -2)
    assert node.segment == shifted
    node.edge(update=1)
    node.edge()
    assert node.shadow == shifted


def test_ring_outputs_lag_two_edges():
    node = RingNode()
    assert node.edge(1, 1, 0) == (0, 0, 0)
    assert node.edge(0, 0, 1) == (0, 1, 0)
    assert node.edge() == (0, 0, 1)
    assert node.edge() == (0, 0, 0)


@pytest.mark.parametrize("accepted_edge, configurations", [
    (-3, {"old"}),
    (0, {"old"}),
    (2, {"old"}),                       # copy and frame start in the same cycle
    (3, {"old", "new"}),                # copy at edge 3, or at edge 4 when the synchronizer is late
    (4, {"new"}),
    (9, {"new"}),
])
def test_update_against_frame_start(accepted_edge, configurations):
    assert frame_configuration("old", "new", accepted_edge) == configurations


def core_edges():
    return [n + 0.5 for n in range(1000)]


def ring_edges():
    return [3.3 + 20 * n for n in range(50)]


def test_ready_after_core_reset():
    # Release at 50.2: edge 1 is 50.5 and edge 131 is 180.5, where the request rises.
    # Ring edges 183.3, 203.3 and 223.3 follow, and tile_tready rises at the fifth core
    # edge after 223.3.
    assert tile_ready_windows([(10.2, 50.2)], core_edges(), ring_edges()) == [(227.5, None)]


def test_reset_while_answer_in_flight():
    # The second reset is asserted at 200.2, after the ring took the request at 183.3, and
    # acts at 202.5, before the answer at 223.3. Its own request rises at 333.5 (edge 131
    # after 203.5), and the answer at 383.3 gives tile_tready at 387.5.
    resets = [(10.2, 50.2), (200.2, 203.4)]
    assert tile_ready_windows(resets, core_edges(), ring_edges()) == [(387.5, None)]

    # A reset after tile_tready rose ends that window at its third edge
    resets = [(10.2, 50.2), (300.2, 303.4)]
    windows = tile_ready_windows(resets, core_edges(), ring_edges())
    assert windows == [(227.5, 302.5), (487.5, None)]


# TILE GEOMETRY

def test_clamp_range_of_corner_tiles():
    config = Config(width=135, height=2)

    # First tile: origin (-448, -192), frame 17280 x 256 steps
    first = tile_geometry(config, 0, 0)
    assert (first.origin_x, first.origin_y) == (-448, -192)
    assert (first.low_x, first.high_x, first.low_y, first.high_y) == (448, 991, 192, 447)

    # Last tile: origin 32 * 522 = 16704 and 32 * -2 = -64
    last = tile_geometry(config, 134, 1)
    assert (last.origin_x, last.origin_y) == (16704, -64)
    assert (last.low_x, last.high_x, last.low_y, last.high_y) == (0, 575, 64, 319)


# INTERPOLATION

def corner_window():
    # Motion x is col + 32 row and motion y is row - 8 col, so every sample differs
    return [[Sample(col + 32 * row, row - 8 * col, 0) for col in range(32)] for row in range(16)]


def test_window_edge_weights_31():
    # Integer sample (30, 14), weights 31. x: a 478, b 479, c 510, d 511
    #   top 15296 + 31 = 15327, bottom 16320 + 31 = 16351
    #   sum 32 * 15327 + 31 * 1024 = 522208, (522208 + 512) >> 10 = 510
    # y: a -226, b -234, c -225, d -233
    #   top -7232 - 248 = -7480, bottom -7200 - 248 = -7448
    #   sum -239360 + 31 * 32 = -238368, (-238368 + 512) >> 10 = -233
    assert interpolate(corner_window(), 991, 479) == (510, -233)


def test_window_edge_weights_0():
    # Integer sample (30, 14) with weights 0 is sample a alone
    assert interpolate(corner_window(), 960, 448) == (478, -226)

    # Sample (0, 0), fx 31: x 31 * 1 * 32 = 992 gives 1, y 31 * -8 * 32 = -7936 gives -8
    assert interpolate(corner_window(), 31, 0) == (1, -8)


def test_interpolation_ties_round_up():
    # 0.5 step: top 16, sum 512, 1024 >> 10 = 1
    assert bilinear(0, 1, 0, 1, 16, 0) == 1
    # -0.5 step: sum -512, 0 >> 10 = 0
    assert bilinear(0, -1, 0, -1, 16, 0) == 0
    # -1.5 steps: top -32 - 16 = -48, sum -1536, -1024 >> 10 = -1
    assert bilinear(-1, -2, -1, -2, 16, 0) == -1
    # 0.5 step in y: top 0, bottom 32, sum 16 * 32 = 512
    assert bilinear(0, 0, 1, 1, 0, 16) == 1


def test_phase_ties_round_up():
    # v * 128 / 256 lands on a half for odd v
    assert scale(1, 128) == 1           # (128 + 128) >> 8
    assert scale(-1, 128) == 0          # (-128 + 128) >> 8
    assert scale(3, 128) == 2           # (384 + 128) >> 8
    assert scale(-3, 128) == -1         # (-384 + 128) >> 8
    assert scale(1023, 255) == 1019     # 260993 >> 8
    assert scale(-1024, 255) == -1020   # -260992 >> 8, exactly -1019.5
    assert scale(-1024, 0) == 0


# CLAMP

def test_clamp_at_frame_left_and_top():
    # Motion +1000 at phase 255: (255000 + 128) >> 8 = 996
    # Pixel (0, 0) of tile (0, 0) has t = (448, 192) and n = (-548, -804), so it stops at (448, 192)
    config = Config(width=135, height=2, phase=255)
    field = uniform_field(540, 8, Sample(1000, 1000, 0))
    tile = tile_geometry(config, 0, 0)
    pixel = search_pixel(tile_window(field, tile), tile, config.phase, config.threshold, 0, 0)
    assert pixel.proposals[0] == (-548, -804)
    assert pixel.positions == ((448, 192),) * 4
    assert (pixel.residual, pixel.disoccluded, pixel.x, pixel.y) == (0, False, 0, 0)
    assert result_word(pixel) == 0


def test_clamp_at_window_right_and_bottom():
    # Motion -1000 at phase 255: (-255000 + 128) >> 8 = -996
    # Pixel (15, 15) has t = (120, 120) and n = (1116, 1116), so it stops at (991, 479)
    config = Config(width=8, height=4, phase=255, base_x=0, base_y=0)
    field = uniform_field(32, 16, Sample(-1000, -1000, 0))
    tile = tile_geometry(config, 0, 0)
    assert (tile.high_x, tile.high_y) == (991, 479)
    pixel = search_pixel(tile_window(field, tile), tile, config.phase, config.threshold, 15, 15)
    assert pixel.proposals[2] == (1116, 1116)
    assert pixel.positions[3] == (991, 479)
    assert result_word(pixel) == 0x01DF03DF


def test_largest_frame_result_is_15_bits():
    # Tile (255, 255) of a 256 x 256 frame: origin 32640, high 32767 - 32640 = 127
    # Pixel (15, 15) at t = 120 moves to 1116 and stops at 127, which is 32767 in the frame
    config = Config(width=256, height=256, phase=255, base_x=0, base_y=0)
    field = uniform_field(1024, 1024, Sample(-1000, -1000, 0))
    tile = tile_geometry(config, 255, 255)
    assert (tile.origin_x, tile.high_x) == (32640, 127)
    pixel = search_pixel(tile_window(field, tile), tile, config.phase, config.threshold, 15, 15)
    assert (pixel.x, pixel.y) == (32767, 32767)
    assert result_word(pixel) == 0x7FFF7FFF


# DISOCCLUSION AND FILL

def diverging_field():
    # Motion y is 0. Motion x is -512 in column 0, -1000 in column 8, -200 in columns 15 and 16.
    # Depth 500 except the footprint at (15, 0): a 100, b 700, c 300, d 700.
    motion = {0: -512, 8: -1000, 15: -200, 16: -200}
    depth = {(15, 0): 100, (16, 0): 700, (15, 1): 300, (16, 1): 700}
    return make_field(32, 16, lambda col, row: (motion.get(col, 0), 0, depth.get((col, row), 500)))


def test_disoccluded_pixel_fills_from_second_footprint():
    # Trip 1 at x 0: v -512, (-65536 + 128) >> 8 = -256, w(1) = 256
    # Trip 2 at x 256 (sample 8, fx 0): v -1000, (-128000 + 128) >> 8 = -500, w(2) = 500
    # Trip 3 at x 500 (sample 15, fx 20): v -200, (-25600 + 128) >> 8 = -100, w(3) = 100
    # Residual |100 - 500| = 400 is above 200, while |w(3) - w(1)| = 156 would not be.
    # Footprint at w(2) is (15, 0), b and d tie at 700 and b wins: result (32 * 16, 0)
    config = Config(width=8, height=4, phase=128, threshold=200, base_x=0, base_y=0)
    tile = tile_geometry(config, 0, 0)
    pixel = search_pixel(tile_window(diverging_field(), tile), tile, 128, 200, 0, 0)
    assert pixel.positions == ((0, 0), (256, 0), (500, 0), (100, 0))
    assert pixel.residual == 400
    assert pixel.disoccluded
    assert (pixel.x, pixel.y) == (512, 0)
    assert result_word(pixel) == 0x80000200


def test_residual_equal_to_threshold_is_not_disoccluded():
    # Same pixel as above with threshold 400: the result is w(3) = (100, 0)
    config = Config(width=8, height=4, phase=128, threshold=400, base_x=0, base_y=0)
    tile = tile_geometry(config, 0, 0)
    pixel = search_pixel(tile_window(diverging_field(), tile), tile, 128, 400, 0, 0)
    assert pixel.residual == 400
    assert not pixel.disoccluded
    assert result_word(pixel) == 0x00000064


@pytest.mark.parametrize("depths, offset", [
    ((600, 600, 600, 600), (0, 0)),     # four equal
    ((100, 800, 300, 800), (1, 0)),     # b and d equal, b first
    ((100, 200, 900, 900), (0, 1)),     # c and d equal, c first
    ((900, 100, 100, 900), (0, 0)),     # a and d equal, a first
    ((1, 2, 3, 4), (1, 1)),
    ((0, 1023, 1022, 0), (1, 0)),
])
def test_depth_ties_go_to_earlier_sample(depths, offset):
    assert farthest(*(Sample(0, 0, depth) for depth in depths)) == offset


def edge_window(transpose):
    # Motion along the axis: +64 in samples 3 and 4, -400 in samples 1 and 2.
    # Sample 4 lies outside a one-tile frame and is made deeper than its edge copy would be.
    motion = {1: -400, 2: -400, 3: 64, 4: 64}
    window = []
    for row in range(16):
        samples = []
        for col in range(32):
            along, across = (row, col) if transpose else (col, row)
            value = motion.get(along, 0)
            depth = 1000 if along == 4 and across <= 1 else 100
            samples.append(Sample(0, value, depth) if transpose else Sample(value, 0, depth))
        window.append(samples)
    return window


@pytest.mark.parametrize("transpose", [False, True])
def test_fill_is_clamped_to_frame(transpose):
    # One-tile frame with base 0, so the clamp range is 0 to 127 on both axes.
    # Trip 1 at 120 (sample 3, f 24): v 64, (16320 + 128) >> 8 = 64, w(1) = 56
    # Trip 2 at 56 (sample 1, f 24): v -400, (-102000 + 128) >> 8 = -398, n = 518, w(2) = 127
    # Trip 3 at 127 (sample 3, f 31): v 64, w(3) = 56, residual 71
    # At w(2) the deeper sample 4 wins, at 128 steps, which is clamped to 127.
    config = Config(width=1, height=1, phase=255, threshold=0, base_x=0, base_y=0)
    tile = tile_geometry(config, 0, 0)
    i, j = (0, 15) if transpose else (15, 0)
    pixel = search_pixel(edge_window(transpose), tile, config.phase, config.threshold, i, j)
    along = [position[1] if transpose else position[0] for position in pixel.positions]
    assert along == [120, 56, 127, 56]
    assert pixel.residual == 71
    assert result_word(pixel) == (0x807F0000 if transpose else 0x8000007F)


# STREAMS

def test_beat_counts():
    # H (128 + 16 (W - 1))
    assert frame_beat_count(Config(width=135, height=2)) == 4544
    assert frame_beat_count(Config(width=256, height=1)) == 4208
    assert frame_beat_count(Config(width=1, height=1)) == 128


def test_full_reload_order():
    # One-tile frame, base 0; a sample packs col | row << 11
    field = make_field(4, 4, lambda col, row: (col, row, 0))
    beats = tile_stream(field, Config(width=1, height=1, base_x=0, base_y=0), eye=1)
    assert len(beats) == 128

    # Rows 0 and 1 alternate, columns 0 to 3 come first
    assert beats[0] == (0x00000003_00000002_00000001_00000000, 0, 0b11)
    assert beats[1] == (0x00000803_00000802_00000801_00000800, 0, 0b10)

    # Columns 4 to 7 lie right of the frame and copy column 3
    assert beats[2] == (0x00000003_00000003_00000003_00000003, 0, 0b10)

    # Beat 16 starts rows 2 and 3
    assert beats[16] == (0x00001003_00001002_00001001_00001000, 0, 0b10)

    # Row 15 copies frame row 3, and the tile ends here
    assert beats[127] == (0x00001803_00001803_00001803_00001803, 1, 0b10)
    assert [beat.last for beat in beats].count(1) == 1


def test_step_refill_order():
    # Two tiles with base x -27. Tile 1 has its window at frame column 4 - 27 = -23,
    # so new window columns 28 to 31 are frame columns 5, 6, 7 and a copy of 7.
    field = make_field(8, 4, lambda col, row: (col, row, 0))
    beats = tile_stream(field, Config(width=2, height=1, base_x=-27, base_y=0), eye=0)
    assert len(beats) == 144

    # Tile 0, beat 14: row 0, window columns 28 to 31 are frame columns 1 to 4
    assert beats[14].data == 0x00000004_00000003_00000002_00000001

    # Tile 1, one beat a row
    assert beats[128] == (0x00000007_00000007_00000006_00000005, 0, 0)
    assert beats[129].data == 0x00000807_00000807_00000806_00000805
    assert beats[143] == (0x00001807_00001807_00001806_00001805, 1, 0)

    assert [n for n, beat in enumerate(beats) if beat.last] == [127, 143]
    assert [n for n, beat in enumerate(beats) if beat.user & 1] == [0]


def test_result_beats():
    # Phase 0 leaves every pixel on its target, so the result is the pixel position.
    config = Config(width=1, height=1, phase=0)
    field = uniform_field(4, 4, Sample(700, -300, 5))
    beats = result_stream(search_frame(field, config), eye=1)
    assert len(beats) == 64

    # Beat 0: pixels (0, 0) to (3, 0), x 0, 8, 16 and 24
    assert beats[0] == (0x00000018_00000010_00000008_00000000, 0, 0b11)
    assert beats[1].user == 0b10

    # Beat 63: pixels (12, 15) to (15, 15), y 120 is 0x78 in bits 30:16
    assert beats[63] == (0x00780078_00780070_00780068_00780060, 1, 0b10)
