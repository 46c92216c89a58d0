#!/usr/bin/env python3
import argparse
import random
import sys
from collections import Counter
from pathlib import Path
from typing import NamedTuple

from fxe_model import (
    Config, Field, Sample, footprint, frame_beat_count, pack_config,
    result_stream, search_frame, tile_geometry, tile_stream, tile_window,
)

SEED = 2160
CASES_DIRECTORY = Path(__file__).resolve().parent.parent / "tests" / "cases"


class Frame(NamedTuple):
    config: Config
    field: Field
    eye: int
    beats_sent: int = 0                 # 0 sends the whole frame
    later_eye: int = -1                 # tuser[1] on beats after the first, -1 for the frame's eye


# FIELDS

def triangle(position, period, amplitude):
    remainder = position % period
    return amplitude * (4 * abs(remainder - period // 2) - period) // period


def build_field(columns, rows, function):
    return Field([[Sample(*function(col, row)) for col in range(columns)] for row in range(rows)])


def random_field(rng, columns, rows, motion_limit):
    return build_field(columns, rows, lambda col, row: (
        rng.randint(-motion_limit - 1, motion_limit),
        rng.randint(-motion_limit - 1, motion_limit),
        rng.randint(0, 1023)))


def block_field(rng, columns, rows, block, motion_limit, depths):
    # Motion and depth are constant over block x block samples, so footprints inside
    # a block agree and footprints across an edge diverge and tie in pairs.
    blocks = {}
    for block_row in range((rows + block - 1) // block):
        for block_col in range((columns + block - 1) // block):
            blocks[block_col, block_row] = (rng.randint(-motion_limit, motion_limit),
                                            rng.randint(-motion_limit, motion_limit),
                                            rng.choice(depths))
    return build_field(columns, rows, lambda col, row: blocks[col // block, row // block])


def smooth_field(rng, columns, rows, motion_limit):
    # Motion and depth interpolated from a random grid of every fourth sample, shifted by
    # a common drift, with one nearer object that moves on its own
    step = 4
    drift = (rng.randint(-200, 200), rng.randint(-100, 100))
    grid = {}
    for grid_row in range(rows // step + 2):
        for grid_col in range(columns // step + 2):
            grid[grid_col, grid_row] = (drift[0] + rng.randint(-motion_limit, motion_limit),
                                        drift[1] + rng.randint(-motion_limit, motion_limit),
                                        rng.randint(500, 1000))
    width = rng.randint(2, 5)
    height = rng.randint(2, 4)
    first_col = rng.randrange(columns - width)
    first_row = rng.randrange(rows - height)
    near = (rng.randint(-600, 600), rng.randint(-300, 300), rng.randint(50, 300))

    def sample(col, row):
        if first_col <= col < first_col + width and first_row <= row < first_row + height:
            return near
        grid_col, dx = divmod(col, step)
        grid_row, dy = divmod(row, step)
        corners = (grid[grid_col, grid_row], grid[grid_col + 1, grid_row],
                   grid[grid_col, grid_row + 1], grid[grid_col + 1, grid_row + 1])
        weights = ((step - dx) * (step - dy), dx * (step - dy), (step - dx) * dy, dx * dy)
        return tuple(sum(weight * corner[index] for weight, corner in zip(weights, corners))
                     // (step * step) for index in range(3))

    return build_field(columns, rows, sample)


def workload_field(rng, columns, rows):
    # Background drifting a few pixels, with a handful of near objects moving 15 to 30 pixels
    objects = []
    col = rng.randint(10, 30)
    while col < columns - 20:
        width = rng.randint(12, 40)
        first_row = rng.choice([0, 0, 1, 2])
        last_row = rng.choice([rows - 1, rows - 1, rows - 2, rows - 3])
        motion_x = rng.choice([-1, 1]) * rng.randint(120, 240)
        motion_y = rng.randint(-40, 40)
        depth = rng.randint(60, 300)
        objects.append((col, col + width - 1, first_row, last_row, motion_x, motion_y, depth))
        col += width + rng.randint(25, 70)

    def sample(col, row):
        for first_col, last_col, first_row, last_row, motion_x, motion_y, depth in objects:
            if first_col <= col <= last_col and first_row <= row <= last_row:
                return (motion_x + (col - first_col) // 2, motion_y + row, depth + row)
        return (24 + triangle(col, 180, 40),
                triangle(col + 7 * row, 96, 12),
                700 + triangle(col, 250, 150) + 4 * row)

    return build_field(columns, rows, sample)


def edge_field(columns, rows, outward):
    # Motion grows linearly from the frame centre to 1023 steps at each edge, pointing
    # out of the frame or into it
    sign = 1 if outward else -1

    def ramp(position, size):
        return sign * (2 * position + 1 - size) * 1023 // (size - 1)

    def sample(col, row):
        return (ramp(col, columns), ramp(row, rows), (37 * col + 11 * row) % 1024)

    return build_field(columns, rows, sample)


def long_edge_field(columns, rows):
    # Inward at both ends of the long axis, so the search runs into both frame ends, and a
    # slow sweep through both directions between. Across it the motion points gently outward.
    def motion_along(position):
        if position < 8:
            return 1023
        if position >= columns - 8:
            return -1024
        return max(-1024, min(1023, triangle(position, 256, 1400)))

    def sample(col, row):
        motion_across = 8 * (2 * row + 1 - rows)
        return (motion_along(col), motion_across, (53 * col + 17 * row) % 1024)

    return build_field(columns, rows, sample)


def transposed(field):
    return Field([list(column) for column in zip(*field.rows)])


def swap_axes(field):
    return Field([[Sample(sample.motion_y, sample.motion_x, sample.depth) for sample in row]
                  for row in field.rows])


class DeepOutsideField(Field):
    # Samples outside the frame are not edge copies here. They are deeper than any
    # sample inside, so a fill at the right or bottom edge picks them and its
    # position must be clamped to the frame.
    def sample(self, col, row):
        if 0 <= col < self.width and 0 <= row < self.height:
            return self.rows[row][col]
        return Sample((col * 97 + row * 31) % 2048 - 1024,
                      (col * 43 + row * 71) % 2048 - 1024,
                      1023 - (col * 5 + row * 3) % 8)


def code_motion(col, row):
    return 4 * ((7 * col + 13 * row) % 32) - 64, 4 * ((11 * col + 5 * row) % 16) - 32


def code_depth(col, row):
    return (29 * col + 331 * row) % 1024


# CASES

def case_workload(rng):
    config = Config(width=135, height=2)
    return [Frame(config, workload_field(rng, 540, 8), eye) for eye in (0, 1)]


def case_random(rng):
    bases = [(-27, -11), (0, 0), (31, -16), (-32, 15)]
    phases = [255, 0, rng.randint(1, 254), rng.randint(1, 254)]
    thresholds = [2, 0, 700, rng.randint(5, 40)]
    frames = []
    for number, (base, phase, threshold) in enumerate(zip(bases, phases, thresholds)):
        config = Config(phase, threshold, 3, 2, *base)
        eye = number & 1
        frames.append(Frame(config, random_field(rng, 12, 8, 1023), eye, later_eye=1 - eye))
    return frames


def case_edges(rng):
    small = [
        (Config(255, 16, 1, 1, -14, -6), True),
        (Config(24, 16, 1, 1, 0, 0), False),
        (Config(40, 8, 2, 2, -27, -11), True),
        (Config(200, 30, 2, 2, -3, -2), False),
        (Config(255, 16, 1, 1, -14, -6), False),
        (Config(255, 16, 2, 2, -26, -6), False),
    ]
    frames = [Frame(config, edge_field(4 * config.width, 4 * config.height, outward), n & 1)
              for n, (config, outward) in enumerate(small)]

    wide = long_edge_field(1024, 4)
    frames.append(Frame(Config(255, 16, 256, 1, -14, -6), wide, 0))
    frames.append(Frame(Config(255, 16, 1, 256, -6, -11), swap_axes(transposed(wide)), 1))

    inside = random_field(rng, 8, 8, 1023)
    frames.append(Frame(Config(255, 0, 2, 2, -14, -6), DeepOutsideField(inside.rows), 0))
    return frames


def case_fill(rng):
    settings = [
        (Config(255, 0, 2, 2, -14, -6), 2, (200, 600, 1000)),
        (Config(160, 1, 2, 2, -27, 0), 2, (300, 700)),
        (Config(96, 6, 2, 2, 0, -11), 1, (300, 700)),
    ]
    return [Frame(config, block_field(rng, 8, 8, block, 600, depths), n & 1)
            for n, (config, block, depths) in enumerate(settings)]


def case_window(rng):
    coded = build_field(32, 8, lambda col, row: (*code_motion(col, row), code_depth(col, row)))

    def far_right(col, row):
        motion_x, motion_y = code_motion(col, row)
        return (-900 + motion_x // 2, motion_y, code_depth(col, row))

    return [
        Frame(Config(255, 4095, 8, 2, -27, -11), coded, 0),
        Frame(Config(128, 0, 8, 2, -27, 0), coded, 1),
        Frame(Config(255, 16, 8, 2, 0, -6), build_field(32, 8, far_right), 0),
    ]


def case_config(rng):
    configs = [
        Config(64, 8, 2, 2, -3, -2),
        Config(255, 100, 2, 2, -20, -9),
        Config(190, 0, 2, 2, -27, 0),
    ]
    return [Frame(config, smooth_field(rng, 8, 8, 160), n & 1) for n, config in enumerate(configs)]


def case_restart(rng):
    config = Config(160, 24, 3, 2, -9, -3)
    full = frame_beat_count(config)
    sent = [128 + 8, 64, full, 128 + 16, full]
    return [Frame(config, smooth_field(rng, 12, 8, 160), n & 1, beats)
            for n, beats in enumerate(sent)]


def case_reset(rng):
    config = Config(96, 40, 3, 2, -5, -7)
    return [Frame(config, smooth_field(rng, 12, 8, 160), n & 1) for n in range(3)]


CASES = {
    "workload": case_workload,
    "random": case_random,
    "edges": case_edges,
    "fill": case_fill,
    "window": case_window,
    "config": case_config,
    "restart": case_restart,
    "reset": case_reset,
}


# STATISTICS

def frame_statistics(frame, tiles):
    counts = Counter()
    config = frame.config
    for number, pixels in enumerate(tiles):
        tile = tile_geometry(config, number % config.width, number // config.width)
        window = tile_window(frame.field, tile)
        frame_low = (-tile.origin_x, -tile.origin_y)
        frame_high = (tile.frame_width - 1 - tile.origin_x, tile.frame_height - 1 - tile.origin_y)
        lows = (tile.low_x, tile.low_y)
        highs = (tile.high_x, tile.high_y)

        for pixel in pixels:
            # Clamps, by the bound that stopped the position
            for proposal in pixel.proposals:
                for axis in range(2):
                    if proposal[axis] < lows[axis]:
                        bound = "frame" if lows[axis] == frame_low[axis] else "window"
                    elif proposal[axis] > highs[axis]:
                        bound = "frame" if highs[axis] == frame_high[axis] else "window"
                    else:
                        continue
                    counts[f"{bound} clamps"] += 1

            # Footprints on the step-refilled columns
            if tile.column > 0:
                for wx, wy in pixel.positions[:3]:
                    if 27 <= wx >> 5 <= 30:
                        counts[f"column {wx >> 5}"] += 1

            counts["max x"] = max(counts["max x"], pixel.x)
            counts["max y"] = max(counts["max y"], pixel.y)
            if not pixel.disoccluded:
                continue

            # Fill ties and frame clamps
            counts["disoccluded"] += 1
            depths = [sample.depth for sample in footprint(window, *pixel.positions[2])]
            deepest = depths.count(max(depths))
            if deepest == 4:
                counts["four-way ties"] += 1
            elif deepest >= 2:
                counts["two-way ties"] += 1
            if pixel.x == tile.frame_width - 1 or pixel.y == tile.frame_height - 1:
                counts["fill clamps"] += 1
    return counts


def require(name, condition, message):
    if not condition:
        raise SystemExit(f"case {name}: {message}")


def check_case(name, frames, statistics):
    total = sum(statistics, Counter())
    if name == "workload":
        for counts in statistics:
            require(name, counts["disoccluded"] > 0, "a frame has no disoccluded pixel")
    if name == "random":
        require(name, total["window clamps"] > 0 and total["frame clamps"] > 0,
                "window and frame clamps must both occur")
    if name == "edges":
        require(name, total["fill clamps"] > 0, "no fill position is clamped to the frame")
        for frame, counts in zip(frames, statistics):
            if frame.config.width == 256:
                require(name, counts["max x"] == 32767, "largest x is never reached")
            if frame.config.height == 256:
                require(name, counts["max y"] == 32767, "largest y is never reached")
    if name == "fill":
        require(name, total["four-way ties"] > 0 and total["two-way ties"] > 0,
                "fills need four-way and two-way depth ties")
    if name == "window":
        for column in range(27, 31):
            require(name, total[f"column {column}"] > 0,
                    f"no footprint at window column {column} after the first tile")


# FILES

def beat_line(beat):
    return f"{beat.user << 129 | beat.last << 128 | beat.data:033x}\n"


def build_case(name):
    frames = CASES[name](random.Random(f"{name}:{SEED}"))
    frame_lines = []
    stimulus_lines = []
    expected_lines = []
    statistics = []

    for frame in frames:
        full = frame_beat_count(frame.config)
        sent = frame.beats_sent or full
        if sent > full or sent >= 1 << 16:
            raise SystemExit(f"case {name}: {sent} beats do not fit the frame or its count field")
        frame_lines.append(f"{sent << 48 | pack_config(frame.config):016x}\n")

        beats = tile_stream(frame.field, frame.config, frame.eye)[:sent]
        if frame.later_eye >= 0:
            beats = beats[:1] + [beat._replace(user=frame.later_eye << 1 | beat.user & 1)
                                 for beat in beats[1:]]
        stimulus_lines.extend(beat_line(beat) for beat in beats)

        tiles = search_frame(frame.field, frame.config)
        expected_lines.extend(beat_line(beat) for beat in result_stream(tiles, frame.eye))
        statistics.append(frame_statistics(frame, tiles))

    check_case(name, frames, statistics)
    files = {
        "frames.hex": "".join(frame_lines),
        "stim.hex": "".join(stimulus_lines),
        "expect.hex": "".join(expected_lines),
    }
    return files, statistics


def summary(name, files, statistics):
    total = sum(statistics, Counter())
    lines = {key: text.count("\n") for key, text in files.items()}
    parts = [f"{name:9s} frames {lines['frames.hex']}",
             f"stim {lines['stim.hex']}",
             f"expect {lines['expect.hex']}",
             f"disoccluded {total['disoccluded']}",
             f"window clamps {total['window clamps']}",
             f"frame clamps {total['frame clamps']}"]
    if name == "edges":
        parts.append(f"fill clamps {total['fill clamps']}")
    if name == "fill":
        parts.append(f"ties four {total['four-way ties']} two {total['two-way ties']}")
    if name == "window":
        parts.append("footprints at columns 27 to 30 after the first tile "
                     + " ".join(str(total[f"column {column}"]) for column in range(27, 31)))
    return ", ".join(parts)


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases under tests/cases.")
    parser.add_argument("cases", nargs="*", metavar="CASE",
                        help=f"cases to build (default all): {', '.join(CASES)}")
    parser.add_argument("--output", type=Path, default=CASES_DIRECTORY,
                        help="directory that holds one directory per case")
    parser.add_argument("--check", action="store_true",
                        help="compare with the files on disk instead of writing them")
    arguments = parser.parse_args()

    unknown = set(arguments.cases) - set(CASES)
    if unknown:
        parser.error(f"unknown case: {', '.join(sorted(unknown))}")

    differences = 0
    for name in arguments.cases or CASES:
        files, statistics = build_case(name)
        print(summary(name, files, statistics))
        directory = arguments.output / name
        for file_name, text in files.items():
            path = directory / file_name
            if arguments.check:
                if not path.exists() or path.read_text() != text:
                    print(f"differs: {path}")
                    differences += 1
            else:
                directory.mkdir(parents=True, exist_ok=True)
                path.write_text(text)
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main())
