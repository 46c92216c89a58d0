#!/usr/bin/env python3
"""Picture of the ECO's cells over the routed block, as an SVG file."""
import argparse
import re


def read_sizes(lefs):
    sizes = {}
    for path in lefs:
        macro = None
        for line in open(path):
            match = re.match(r"\s*MACRO\s+(\S+)", line)
            if match:
                macro = match.group(1)
                continue
            match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if match and macro:
                sizes[macro] = (float(match.group(1)), float(match.group(2)))
    return sizes


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    body = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    cells = []
    for match in re.finditer(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", body, re.S):
        name, master, x, y, orient = match.groups()
        cells.append((name.replace("\\", ""), master, int(x) / units, int(y) / units, orient))
    return die, cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--svg", required=True)
    parser.add_argument("--width", type=int, default=720)
    arguments = parser.parse_args()

    sizes = read_sizes(arguments.lef)
    die, cells = read_def(arguments.def_file)
    scale = arguments.width / (die[2] - die[0])
    height = (die[3] - die[1]) * scale

    def box(x, y, master, orient, colour):
        width, tall = sizes[master]
        if orient in ("R90", "R270", "MXR90", "MYR90"):
            width, tall = tall, width
        left = (x - die[0]) * scale
        top = height - (y - die[1] + tall) * scale
        return (f'<rect x="{left:.2f}" y="{top:.2f}" width="{max(width * scale, 1.0):.2f}" '
                f'height="{max(tall * scale, 1.0):.2f}" fill="{colour}"/>')

    # LAYERS
    # Release 1.0 cells first, the change on top, enlarged so that a single
    # cell stays visible at this scale.
    shapes = [f'<rect x="0" y="0" width="{arguments.width}" height="{height:.1f}" fill="#101010"/>']
    change = []
    spares = []
    for name, master, x, y, orient in cells:
        if master.startswith(("FILLER", "TAPCELL")):
            continue
        if master.startswith("fakeram"):
            shapes.append(box(x, y, master, orient, "#5a5a5a"))
        elif name.startswith("spare_"):
            spares.append((x, y))
        elif name.startswith("eco1_") or "w_edge_q" in name:
            change.append((x, y))
        else:
            shapes.append(box(x, y, master, orient, "#303848"))
    for points, colour in ((spares, "#30a0ff"), (change, "#ff3030")):
        for x, y in points:
            shapes.append(f'<circle cx="{(x - die[0]) * scale:.1f}" cy="{height - (y - die[1]) * scale:.1f}" '
                          f'r="3" fill="{colour}"/>')
    with open(arguments.svg, "w") as out:
        out.write(f'<svg xmlns="http://www.w3.org/2000/svg" width="{arguments.width}" height="{height:.0f}">\n')
        out.write("\n".join(shapes))
        out.write("\n</svg>\n")
    print(f"{len(change)} cells of the change, {len(spares)} spare cells")


if __name__ == "__main__":
    main()
