#!/usr/bin/env python3
"""Close-up of the release 1.2 change as an SVG file: the patched registers,
the spares that serve them and the wires of the rewired nets by layer."""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "eco1"))
from picture import read_def as read_cells, read_sizes  # noqa: E402

LAYER_COLOURS = {"M1": "#c0c0c0", "M2": "#40c0ff", "M3": "#30e070", "M4": "#ffc020", "M5": "#ff60d0"}


def read_wires(path, names):
    """Segments of the named nets, as (layer, x0, y0, x1, y1) in microns."""
    units = None
    segments = []
    inside = False
    current = None
    with open(path) as handle:
        for line in handle:
            if units is None:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = float(match.group(1))
                continue
            if line.startswith("NETS "):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("END NETS"):
                break
            text = line.strip()
            if text.startswith("- "):
                current = text.split()[1] if text.split()[1] in names else None
            if current is None:
                continue
            for layer, points in re.findall(r"(?:ROUTED|NEW)\s+(M\d)\s+((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+-?\d+)?\s*\)\s*)+)", text):
                coordinates = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", points)
                x, y = None, None
                path_points = []
                for cx, cy in coordinates:
                    x = x if cx == "*" else int(cx) / units
                    y = y if cy == "*" else int(cy) / units
                    path_points.append((x, y))
                for (x0, y0), (x1, y1) in zip(path_points, path_points[1:]):
                    segments.append((layer, x0, y0, x1, y1))
    return segments


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--spares", required=True, help="spare list of release 1.2")
    parser.add_argument("--nets", required=True, help="patch report that lists the rewired nets")
    parser.add_argument("--svg", required=True)
    parser.add_argument("--width", type=int, default=720)
    parser.add_argument("--margin", type=float, default=6.0)
    arguments = parser.parse_args()

    sizes = read_sizes(arguments.lef)
    _, cells = read_cells(arguments.def_file)
    used = {}
    for line in open(arguments.spares):
        fields = line.rstrip("\n").split("\t")
        if len(fields) == 7 and fields[0].startswith("spare_") and fields[6] != "-":
            used[fields[0]] = fields[6]
    registers = set(used.values())
    nets = set()
    listing = False
    for line in open(arguments.nets):
        if line.startswith("nets rewired"):
            listing = True
            continue
        if listing and line.startswith("  "):
            nets.add(line.split()[0])
        elif listing:
            listing = False

    def register_of(name):
        stem = re.sub(r"\$_\w+_$", "", name)
        return stem if stem in registers else None

    marked = [cell for cell in cells if cell[0] in used or register_of(cell[0])]
    if len(marked) != len(used) + len(registers):
        sys.exit(f"found {len(marked)} of {len(used) + len(registers)} cells of the change")
    left = min(cell[2] for cell in marked) - arguments.margin
    right = max(cell[2] for cell in marked) + arguments.margin
    bottom = min(cell[3] for cell in marked) - arguments.margin
    top = max(cell[3] for cell in marked) + arguments.margin
    scale = arguments.width / (right - left)
    height = (top - bottom) * scale

    def point(x, y):
        return (x - left) * scale, height - (y - bottom) * scale

    shapes = [f'<rect x="0" y="0" width="{arguments.width}" height="{height:.1f}" fill="#101010"/>']
    for name, master, x, y, orient in cells:
        if master not in sizes or master.startswith(("FILLER", "TAPCELL")):
            continue
        width, tall = sizes[master]
        if x + width < left or x > right or y + tall < bottom or y > top:
            continue
        fill = "#262c38"
        if name in used:
            fill = "#3070ff"
        elif register_of(name):
            fill = "#ff3030"
        x0, y0 = point(x, y + tall)
        shapes.append(f'<rect x="{x0 + 0.5:.1f}" y="{y0 + 0.5:.1f}" width="{width * scale - 1:.1f}" '
                      f'height="{tall * scale - 1:.1f}" fill="{fill}"/>')
    segments = read_wires(arguments.def_file, nets)
    # Wires as thin rectangles, which every SVG reader fills alike.
    for layer, x0, y0, x1, y1 in segments:
        a, b = point(x0, y0), point(x1, y1)
        shapes.append(f'<rect x="{min(a[0], b[0]) - 1:.1f}" y="{min(a[1], b[1]) - 1:.1f}" '
                      f'width="{abs(a[0] - b[0]) + 2:.1f}" height="{abs(a[1] - b[1]) + 2:.1f}" '
                      f'fill="{LAYER_COLOURS.get(layer, "#ffffff")}"/>')
    for index, (layer, colour) in enumerate(LAYER_COLOURS.items()):
        shapes.append(f'<text x="{10 + 40 * index}" y="20" fill="{colour}" font-size="14" font-family="DejaVu Sans">{layer}</text>')
    with open(arguments.svg, "w") as out:
        out.write(f'<svg xmlns="http://www.w3.org/2000/svg" width="{arguments.width}" height="{height:.0f}">\n')
        out.write("\n".join(shapes))
        out.write("\n</svg>\n")
    print(f"{len(marked)} cells of the change, {len(segments)} wire segments of {len(nets)} nets")


if __name__ == "__main__":
    main()
