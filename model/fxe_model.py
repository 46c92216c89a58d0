#!/usr/bin/env python3
import argparse
from typing import NamedTuple

# SIZES
TILE_SAMPLES = 4
TILE_PIXELS = 16
TILE_STEPS = 128
SAMPLE_STEPS = 32
WINDOW_COLUMNS = 32
WINDOW_ROWS = 16
WINDOW_HIGH_X = 991                     # integer sample 30, weight 31
WINDOW_HIGH_Y = 479                     # integer sample 14, weight 31
FULL_RELOAD_BEATS = 128
STEP_REFILL_BEATS = 16
RESULT_BEATS = 64
BASE_X_RANGE = (-27, 0)
BASE_Y_RANGE = (-11, 0)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def clamp(value, low, high):
    return min(max(value, low), high)


# SAMPLES

class Sample(NamedTuple):
    motion_x: int                       # signed 11 bits, steps
    motion_y: int
    depth: int                          # unsigned 10 bits, larger is farther


def pack_sample(sample):
    if not -1024 <= sample.motion_x <= 1023 or not -1024 <= sample.motion_y <= 1023:
        raise ValueError(f"motion out of 11-bit range: {sample}")
    if not 0 <= sample.depth <= 1023:
        raise ValueError(f"depth out of 10-bit range: {sample}")
    return (sample.motion_x & 0x7FF) | (sample.motion_y & 0x7FF) << 11 | sample.depth << 22


def unpack_sample(word):
    return Sample(to_signed(word, 11), to_signed(word >> 11, 11), (word >> 22) & 0x3FF)


# CONFIGURATION SEGMENT

class Config(NamedTuple):
    phase: int = 128                    # unsigned 0.8
    threshold: int = 16                 # steps
    width: int = 135                    # tiles
    height: int = 135                   # tiles
    base_x: int = -14                   # samples, as programmed
    base_y: int = -6


def pack_config(config):
    checks = [
        (0 <= config.phase <= 255, "phase"),
        (0 <= config.threshold <= 4095, "threshold"),
        (1 <= config.width <= 256, "width"),
        (1 <= config.height <= 256, "height"),
        (-32 <= config.base_x <= 31, "base_x"),
        (-16 <= config.base_y <= 15, "base_y"),
    ]
    for legal, name in checks:
        if not legal:
            raise ValueError(f"{name} does not fit its field: {config}")
    return (config.phase
            | config.threshold << 8
            | (config.width - 1) << 20
            | (config.height - 1) << 28
            | (config.base_x & 0x3F) << 36
            | (config.base_y & 0x1F) << 42)


def unpack_config(segment):
    return Config(
        phase=segment & 0xFF,
        threshold=(segment >> 8) & 0xFFF,
        width=((segment >> 20) & 0xFF) + 1,
        height=((segment >> 28) & 0xFF) + 1,
        base_x=to_signed(segment >> 36, 6),
        base_y=to_signed(segment >> 42, 5),
    )


def active_base(config):
    return (clamp(config.base_x, *BASE_X_RANGE), clamp(config.base_y, *BASE_Y_RANGE))


# CONFIGURATION RING

SEGMENT_BITS = 47
RESET_STRETCH = 128
REQUEST_EDGE = 2 + RESET_STRETCH + 1    # core edge after the release at the pin
RESET_ACT_EDGE = 3                      # core edge after the assertion at the pin
ANSWER_RING_EDGE = 3                    # ring edge after the request
READY_EDGE = 5                          # core edge after the answering ring edge
UPDATE_COPY_EDGES = (3, 4)              # core edge after the shadow write; 4 when the synchronizer resolves late


# Pins of one node, one rising clk_ring edge a call
class RingNode:
    def __init__(self):
        self.segment = pack_config(Config())
        self.shadow = self.segment
        self.inputs = (0, 0, 0)         # data, shift, update as registered
        self.outputs = (0, 0, 0)

    def edge(self, data=0, shift=0, update=0):
        in_data, in_shift, in_update = self.inputs
        out_data = self.outputs[0]
        if in_update:
            self.shadow = self.segment
        if in_shift:
            out_data = self.segment & 1
            self.segment = self.segment >> 1 | in_data << (SEGMENT_BITS - 1)
        self.outputs = (out_data, in_shift, in_update)
        self.inputs = (data, shift, update)
        return self.outputs


def program_node(node, segment, update_with_last_bit=False):
    pins = [(segment >> n & 1, 1, int(update_with_last_bit and n == SEGMENT_BITS - 1))
            for n in range(SEGMENT_BITS)]
    if not update_with_last_bit:
        pins.append((0, 0, 1))
    pins += [(0, 0, 0)] * 2
    out = [node.edge(*inputs) for inputs in pins]
    return [data for data, shift, update in out if shift]


def frame_configuration(old, new, accepted_edge):
    # The start-of-frame beat is accepted at core edge accepted_edge after the ring edge
    # that wrote the shadow registers, with the previous frame gone. The frame starts at
    # the next edge with the pending set as it stood before it, so a copy at that edge
    # is not seen. The answer holds every configuration that the frame can run with.
    return {new if copy <= accepted_edge else old for copy in UPDATE_COPY_EDGES}


def edges_after(time, edges, count):
    return [edge for edge in edges if edge > time][count - 1]


def tile_ready_windows(resets, core_edges, ring_edges):
    # resets: (assertion, release) pin times of rst_core_n. Each reset raises its request
    # after the stretch, and tile_tready rises after the answer to it. A later reset that
    # acts before then discards that answer, and the core waits for the answer to its own
    # request. Every synchronizer is taken to resolve early.
    windows = []
    for index, (assertion, release) in enumerate(resets):
        request = edges_after(release, core_edges, REQUEST_EDGE)
        answer = edges_after(request, ring_edges, ANSWER_RING_EDGE)
        rise = edges_after(answer, core_edges, READY_EDGE)
        fall = None
        if index + 1 < len(resets):
            fall = edges_after(resets[index + 1][0], core_edges, RESET_ACT_EDGE)
            if fall <= rise:
                continue
        windows.append((rise, fall))
    return windows


# FRAME FIELD

# Reads outside the frame return edge copies, as the reader supplies them.
class Field:
    def __init__(self, rows):
        self.rows = rows
        self.height = len(rows)
        self.width = len(rows[0])

    def sample(self, col, row):
        return self.rows[clamp(row, 0, self.height - 1)][clamp(col, 0, self.width - 1)]


def check_field(field, config):
    columns = TILE_SAMPLES * config.width
    rows = TILE_SAMPLES * config.height
    if (field.width, field.height) != (columns, rows):
        raise ValueError(f"field is {field.width} x {field.height} samples, "
                         f"the configuration needs {columns} x {rows}")


# TILE GEOMETRY

class Tile(NamedTuple):
    column: int                         # tile index tx
    row: int                            # tile index ty
    base_x: int                         # saturated window base, samples
    base_y: int
    origin_x: int                       # window origin, steps
    origin_y: int
    frame_width: int                    # steps
    frame_height: int
    low_x: int                          # clamp range, window steps
    high_x: int
    low_y: int
    high_y: int


def tile_geometry(config, column, row):
    base_x, base_y = active_base(config)
    origin_x = SAMPLE_STEPS * (TILE_SAMPLES * column + base_x)
    origin_y = SAMPLE_STEPS * (TILE_SAMPLES * row + base_y)
    frame_width = TILE_STEPS * config.width
    frame_height = TILE_STEPS * config.height
    return Tile(
        column, row, base_x, base_y, origin_x, origin_y, frame_width, frame_height,
        low_x=max(0, -origin_x),
        high_x=min(WINDOW_HIGH_X, frame_width - 1 - origin_x),
        low_y=max(0, -origin_y),
        high_y=min(WINDOW_HIGH_Y, frame_height - 1 - origin_y),
    )


def tile_window(field, tile):
    first_col = TILE_SAMPLES * tile.column + tile.base_x
    first_row = TILE_SAMPLES * tile.row + tile.base_y
    return [[field.sample(first_col + col, first_row + row) for col in range(WINDOW_COLUMNS)]
            for row in range(WINDOW_ROWS)]


# SEARCH ARITHMETIC

def footprint(window, wx, wy):
    xi = wx >> 5
    yi = wy >> 5
    return (window[yi][xi], window[yi][xi + 1], window[yi + 1][xi], window[yi + 1][xi + 1])


def bilinear(a, b, c, d, fx, fy):
    top = 32 * a + fx * (b - a)
    bottom = 32 * c + fx * (d - c)
    total = 32 * top + fy * (bottom - top)
    return (total + 512) >> 10


def interpolate(window, wx, wy):
    a, b, c, d = footprint(window, wx, wy)
    fx = wx & 31
    fy = wy & 31
    vx = bilinear(a.motion_x, b.motion_x, c.motion_x, d.motion_x, fx, fy)
    vy = bilinear(a.motion_y, b.motion_y, c.motion_y, d.motion_y, fx, fy)
    return vx, vy


def scale(motion, phase):
    return (motion * phase + 128) >> 8


def farthest(a, b, c, d):
    # Deepest sample, first one on a tie
    best = 0
    depths = (a.depth, b.depth, c.depth, d.depth)
    for index in range(1, 4):
        if depths[index] > depths[best]:
            best = index
    return best & 1, best >> 1


class Pixel(NamedTuple):
    positions: tuple                    # w(0) to w(3), window steps
    proposals: tuple                    # n(1) to n(3) before the clamp
    residual: int
    disoccluded: bool
    x: int                              # result, frame steps
    y: int


def target(tile, i, j):
    return 8 * i - SAMPLE_STEPS * tile.base_x, 8 * j - SAMPLE_STEPS * tile.base_y


def search_pixel(window, tile, phase, threshold, i, j):
    tx, ty = target(tile, i, j)
    positions = [(tx, ty)]
    proposals = []

    # Three trips
    for trip in range(3):
        wx, wy = positions[-1]
        vx, vy = interpolate(window, wx, wy)
        nx = tx - scale(vx, phase)
        ny = ty - scale(vy, phase)
        proposals.append((nx, ny))
        positions.append((clamp(nx, tile.low_x, tile.high_x), clamp(ny, tile.low_y, tile.high_y)))

    # Residual test
    (x2, y2), (x3, y3) = positions[2], positions[3]
    residual = max(abs(x3 - x2), abs(y3 - y2))
    disoccluded = residual > threshold

    # Farthest-depth fill
    if disoccluded:
        ox, oy = farthest(*footprint(window, x2, y2))
        x = SAMPLE_STEPS * ((x2 >> 5) + ox) + tile.origin_x
        y = SAMPLE_STEPS * ((y2 >> 5) + oy) + tile.origin_y
        x = clamp(x, 0, tile.frame_width - 1)
        y = clamp(y, 0, tile.frame_height - 1)
    else:
        x = x3 + tile.origin_x
        y = y3 + tile.origin_y

    return Pixel(tuple(positions), tuple(proposals), residual, disoccluded, x, y)


def result_word(pixel):
    return pixel.x | pixel.y << 16 | int(pixel.disoccluded) << 31


def search_tile(window, tile, config):
    return [search_pixel(window, tile, config.phase, config.threshold, n & 15, n >> 4)
            for n in range(TILE_PIXELS * TILE_PIXELS)]


def search_frame(field, config):
    check_field(field, config)
    tiles = []
    for row in range(config.height):
        for column in range(config.width):
            tile = tile_geometry(config, column, row)
            tiles.append(search_tile(tile_window(field, tile), tile, config))
    return tiles


# STREAMS

class Beat(NamedTuple):
    data: int                           # tdata[127:0]
    last: int                           # tlast
    user: int                           # tuser[1:0], eye and start of frame


def pack_beat(words):
    data = 0
    for index, word in enumerate(words):
        data |= word << (32 * index)
    return data


def frame_beat_count(config):
    return config.height * (FULL_RELOAD_BEATS + (config.width - 1) * STEP_REFILL_BEATS)


def refill_rows(window, first_tile):
    if first_tile:
        for n in range(FULL_RELOAD_BEATS):
            first_col = 4 * ((n >> 1) & 7)
            yield window[2 * (n >> 4) + (n & 1)][first_col:first_col + 4]
    else:
        for n in range(STEP_REFILL_BEATS):
            yield window[n][28:32]


def tile_stream(field, config, eye):
    check_field(field, config)
    beats = []
    for row in range(config.height):
        for column in range(config.width):
            tile = tile_geometry(config, column, row)
            window = tile_window(field, tile)
            samples = list(refill_rows(window, column == 0))
            for n, four in enumerate(samples):
                start = int(not beats)
                last = int(n == len(samples) - 1)
                data = pack_beat(pack_sample(sample) for sample in four)
                beats.append(Beat(data, last, eye << 1 | start))
    return beats


def result_stream(tiles, eye):
    beats = []
    for pixels in tiles:
        words = [result_word(pixel) for pixel in pixels]
        for q in range(RESULT_BEATS):
            start = int(not beats)
            last = int(q == RESULT_BEATS - 1)
            beats.append(Beat(pack_beat(words[4 * q:4 * q + 4]), last, eye << 1 | start))
    return beats


# COMMAND LINE

def describe_config(text):
    segment = int(text, 16)
    config = unpack_config(segment)
    base_x, base_y = active_base(config)
    print(f"phase      {config.phase} ({config.phase / 256:.4f})")
    print(f"threshold  {config.threshold} steps")
    print(f"frame      {config.width} x {config.height} tiles, "
          f"{frame_beat_count(config)} tile-stream beats")
    print(f"base x     {config.base_x}, active {base_x}")
    print(f"base y     {config.base_y}, active {base_y}")


def describe_beat(text):
    value = int(text, 16)
    data = value & ((1 << 128) - 1)
    print(f"tuser {(value >> 129) & 3:02b}  tlast {(value >> 128) & 1}")
    for m in range(4):
        word = (data >> (32 * m)) & 0xFFFFFFFF
        sample = unpack_sample(word)
        x = word & 0x7FFF
        y = (word >> 16) & 0x7FFF
        print(f"word {m}  {word:08x}  as sample ({sample.motion_x}, {sample.motion_y}, "
              f"depth {sample.depth})  as result ({x / 8}, {y / 8}) flag {word >> 31}")


def main():
    parser = argparse.ArgumentParser(description="Decode Sancerre-FXE configuration segments "
                                                 "and stream beats.")
    parser.add_argument("--config", metavar="HEX", help="47-bit configuration segment")
    parser.add_argument("--beat", metavar="HEX", help="stream line {tuser, tlast, tdata}")
    arguments = parser.parse_args()
    if arguments.config:
        describe_config(arguments.config)
    if arguments.beat:
        describe_beat(arguments.beat)
    if not (arguments.config or arguments.beat):
        parser.print_help()


if __name__ == "__main__":
    main()
