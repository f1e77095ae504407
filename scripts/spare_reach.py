#!/usr/bin/env python3
"""Distance from every placed cell of a DEF to the nearest spare group's middle."""

import argparse
import gzip
import re
import sys
from collections import defaultdict

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
GROUP = re.compile(r"^(spare_\d+)_")


def read_lefs(paths):
    sizes = {}
    blocks = set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            macro = None
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "CLASS" and words[1].startswith("BLOCK"):
                    blocks.add(macro)
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, blocks


def read_components(path):
    units = None
    components = []
    text = []
    with open(path) as handle:
        inside = False
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                inside = False
            elif inside:
                text.append(line.strip())
    if units is None:
        raise SystemExit("FAIL: no UNITS DISTANCE MICRONS in the DEF")
    if not text:
        raise SystemExit("FAIL: no COMPONENTS in the DEF")
    for statement in " ".join(text).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        found = re.match(r"^- (\S+) (\S+)(.*)$", statement)
        if not found:
            raise SystemExit(f"FAIL: unparsed component: {statement[:80]}")
        name, master, rest = found.groups()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        if not place:
            raise SystemExit(f"FAIL: component {name} is not placed")
        components.append((name.replace("\\", ""), master, int(place.group(2)) / units,
                           int(place.group(3)) / units, place.group(4)))
    return components


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--reach", type=float, required=True, help="um, Manhattan")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    sizes, blocks = read_lefs(args.lef)
    components = read_components(args.def_file)

    boxes = defaultdict(list)
    cells = []
    for name, master, x, y, orient in components:
        if master not in sizes:
            raise SystemExit(f"FAIL: no size for {master} of {name}")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        group = GROUP.match(name)
        if group:
            boxes[group.group(1)].append((x, y, x + width, y + height, master))
        elif master not in blocks and not PHYSICAL.match(master):
            cells.append((name, master, x + width / 2, y + height / 2))
    if not boxes:
        raise SystemExit("FAIL: no spare group in the DEF")
    if not cells:
        raise SystemExit("FAIL: no cell to judge in the DEF")

    middles = {}
    for group, members in boxes.items():
        middles[group] = ((min(b[0] for b in members) + max(b[2] for b in members)) / 2,
                          (min(b[1] for b in members) + max(b[3] for b in members)) / 2)

    # Cells binned by a coarse grid, so that each looks only at groups within reach of its bin.
    bin_size = args.reach
    grid = defaultdict(list)
    for group, (gx, gy) in middles.items():
        grid[(int(gx // bin_size), int(gy // bin_size))].append((group, gx, gy))
    far = []
    worst = (0.0, None, None)
    histogram = defaultdict(int)
    for name, master, cx, cy in cells:
        column, row = int(cx // bin_size), int(cy // bin_size)
        best = None
        for dx in range(-2, 3):
            for dy in range(-2, 3):
                for group, gx, gy in grid.get((column + dx, row + dy), ()):
                    distance = abs(gx - cx) + abs(gy - cy)
                    if best is None or distance < best[0]:
                        best = (distance, group)
        if best is None:
            best = min((abs(gx - cx) + abs(gy - cy), group) for group, (gx, gy) in middles.items())
        histogram[min(int(best[0] // 5) * 5, int(args.reach))] += 1
        if best[0] > worst[0]:
            worst = (best[0], name, best[1])
        if best[0] > args.reach:
            far.append((best[0], name, master, best[1]))

    kinds = defaultdict(int)
    area = 0.0
    for members in boxes.values():
        for x0, y0, x1, y1, master in members:
            kinds[master] += 1
            area += (x1 - x0) * (y1 - y0)
    cell_area = sum(sizes[master][0] * sizes[master][1] for _, master, _, _ in cells)

    lines = [
        f"DEF               {args.def_file}",
        f"spare groups      {len(boxes)}",
        f"spare cells       {sum(kinds.values())}, {area:.2f} um2, {100 * area / cell_area:.2f} % of the "
        f"{cell_area:.1f} um2 of the other cells",
        f"cells judged      {len(cells)} (every placed cell but macros, taps, fillers, decaps and spares)",
        f"farthest cell     {worst[0]:.2f} um ({worst[1]}, nearest group {worst[2]})",
        f"reach limit       {args.reach:.2f} um, Manhattan, from a cell's middle to a group's middle",
        f"beyond the reach  {len(far)}",
        "cells by distance (um):",
    ]
    for start in sorted(histogram):
        label = f">= {start}" if start >= args.reach else f"{start}-{start + 5}"
        lines.append(f"  {label:<8} {histogram[start]}")
    lines.append("spare cells by kind:")
    for master in sorted(kinds):
        lines.append(f"  {master:<28} {kinds[master]}")
    for distance, name, master, group in sorted(far, reverse=True)[:20]:
        lines.append(f"FAR {distance:.2f} um {name} ({master}) nearest {group}")
    verdict = "PASS" if not far else "FAIL"
    lines.append(f"SPARE REACH {verdict}")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[:7] + lines[-1:]))
    return 0 if not far else 1


if __name__ == "__main__":
    sys.exit(main())
