#!/usr/bin/env python3
"""Draws the spare groups of a routed DEF over its outline and macros, as SVG."""

import argparse
import csv
import re
import sys
from collections import defaultdict

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from spare_reach import read_components, read_lefs  # noqa: E402

COLOURS = {"clk_core": "#1f77b4", "clk_mem": "#d62728", "clk_reg": "#2ca02c"}
SCALE = 4.0


def die_outline(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    found = re.search(r"DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text)
    if not found:
        raise SystemExit("FAIL: no DIEAREA in the DEF")
    points = [(int(x) / units, int(y) / units) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", found.group(1))]
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--spares", required=True, help="spare map written by the hand-off")
    parser.add_argument("--reach", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes, blocks = read_lefs(args.lef)
    outline = die_outline(args.def_file)
    width = max(x for x, _ in outline)
    height = max(y for _, y in outline)
    macros = [(name, x, y) + sizes[master] for name, master, x, y, _ in read_components(args.def_file)
              if master in blocks]

    groups = defaultdict(lambda: {"xs": [], "ys": [], "clock": None})
    ties = []
    with open(args.spares) as handle:
        rows = [line for line in handle if not line.startswith("#")]
    for row in csv.DictReader(rows):
        x, y = float(row["x_um"]), float(row["y_um"])
        if row["use"] == "spare":
            group = groups[re.match(r"^(spare_\d+)_", row["instance"]).group(1)]
            group["xs"].append(x)
            group["ys"].append(y)
            if row["clock"] != "-":
                group["clock"] = row["clock"]
        else:
            ties.append((x, y))
    if not groups:
        raise SystemExit("FAIL: no spare group in the map")

    def px(x):
        return f"{x * SCALE:.1f}"

    def py(y):
        return f"{(height - y) * SCALE:.1f}"

    lines = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{px(width)}" height="{px(height)}" '
             f'viewBox="0 0 {px(width)} {px(height)}" font-family="sans-serif" font-size="10">',
             f"<!-- Written by scripts/spare_map.py from {args.def_file} and {args.spares}. -->",
             '<rect width="100%" height="100%" fill="white"/>',
             '<polygon fill="#f4f4f4" stroke="black" points="'
             + " ".join(f"{px(x)},{py(y)}" for x, y in outline) + '"/>']
    for name, x, y, w, h in macros:
        lines.append(f'<rect x="{px(x)}" y="{py(y + h)}" width="{px(w)}" height="{px(h)}" '
                     'fill="#bbbbbb" stroke="#666666"/>')
    for name, group in sorted(groups.items()):
        cx = (min(group["xs"]) + max(group["xs"])) / 2
        cy = (min(group["ys"]) + max(group["ys"])) / 2
        reach = args.reach
        diamond = [(cx, cy + reach), (cx + reach, cy), (cx, cy - reach), (cx - reach, cy)]
        colour = COLOURS.get(group["clock"], "black")
        lines.append('<polygon fill="none" stroke="' + colour + '" stroke-opacity="0.25" points="'
                     + " ".join(f"{px(x)},{py(y)}" for x, y in diamond) + '"/>')
        lines.append(f'<rect x="{float(px(cx)) - 4:.1f}" y="{float(py(cy)) - 4:.1f}" width="8" height="8" '
                     f'fill="{colour}"/>')
    for x, y in ties:
        lines.append(f'<circle cx="{px(x)}" cy="{py(y)}" r="2" fill="orange"/>')
    legend = [("clk_core group", COLOURS["clk_core"]), ("clk_mem group", COLOURS["clk_mem"]),
              ("clk_reg group", COLOURS["clk_reg"]), ("metal revision ties", "orange")]
    for index, (label, colour) in enumerate(legend):
        x = width * SCALE - 150
        y = 16 + 14 * index
        lines.append(f'<rect x="{x:.1f}" y="{y - 8}" width="8" height="8" fill="{colour}"/>')
        lines.append(f'<text x="{x + 12:.1f}" y="{y}">{label}</text>')
    lines.append(f'<text x="{width * SCALE - 150:.1f}" y="{16 + 14 * len(legend)}">'
                 f"outline: {args.reach:.0f} um reach</text>")
    lines.append("</svg>")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"spare map: {len(groups)} groups, {len(ties)} metal revision tie cells, {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
