#!/usr/bin/env python3
"""Routing congestion map from OpenROAD's heat-map CSV, as a PNG."""
import argparse
import csv

from ir_map import EMPTY, Panel, Picture, colour, colour_bar, die_area, macro_outlines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("congestion_csv", help="x0,y0,x1,y1 in um and the usage in percent")
    parser.add_argument("png")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the design, for the die and the blocks")
    parser.add_argument("--lef", action="append", default=[], help="LEF of the blocks to outline")
    parser.add_argument("--title", default="", help="line above the map, upper case")
    parser.add_argument("--scale", type=float, default=2.0, help="pixels an um")
    parser.add_argument("--full", type=float, default=100.0, help="usage in percent drawn red")
    args = parser.parse_args()

    cells = []
    with open(args.congestion_csv) as handle:
        reader = csv.reader(handle)
        next(reader)
        for row in reader:
            cells.append(tuple(float(value) for value in row[:5]))

    die = die_area(args.def_file)
    boxes = macro_outlines(args.def_file, args.lef)
    margin = 12
    header = 32
    picture = Picture(2 * margin + int(round((die[2] - die[0]) * args.scale)),
                      header + int(round((die[3] - die[1]) * args.scale)) + 48)
    panel = Panel(picture, margin, header, die, args.scale)
    picture.text(margin, 8, args.title)

    # Cells smaller than a pixel share it, and the busiest one colours it.
    for x0, y0, x1, y1, usage in sorted(cells, key=lambda cell: cell[4]):
        panel.fill_box(x0, y0, x1, y1, colour(usage / args.full))
    # The heat map counts a block's obstructed tracks as used, so blocks are drawn grey.
    for _, x0, y0, x1, y1 in boxes:
        panel.fill_box(x0, y0, x1, y1, EMPTY)
    panel.outline(boxes)
    colour_bar(picture, margin, header + panel.height + 10, min(300, panel.width), "0%", f"{args.full:.0f}%")
    picture.save(args.png)

    def outside(cell):
        x, y = (cell[0] + cell[2]) / 2, (cell[1] + cell[3]) / 2
        return not any(x0 <= x <= x1 and y0 <= y <= y1 for _, x0, y0, x1, y1 in boxes)

    free = [cell for cell in cells if outside(cell)]
    area = sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1, _ in free)
    peak = max(free, key=lambda cell: cell[4])
    print(f"{len(cells)} cells, {len(free)} outside the blocks: mean usage "
          f"{sum(cell[4] for cell in free) / len(free):.1f}%, worst {peak[4]:.1f}% at ({peak[0]:.1f}, {peak[1]:.1f}) um")
    for limit in (80, 90, 95):
        share = sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1, usage in free if usage > limit) / area
        print(f"over {limit}%: {100 * share:.1f}% of the area outside the blocks")


if __name__ == "__main__":
    main()
