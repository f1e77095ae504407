#!/usr/bin/env python3
import argparse
import re
import sys

# The router marks every port that abuts an inner edge of a polygon die, as if the notch were an
# obstruction. Such a marker names one port net and an obstruction, and lies on a notch edge. Any other
# marker, or a line that cannot be read, fails the check.
TOLERANCE = 0.002  # um, the router draws a short across the edge 1 nm each side
MARKER_TYPES = {"Short", "Lef58SpacingEndOfLine"}


def read_def(path):
    units = None
    points = []
    ports = set()
    in_pins = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
            elif words[0] == "PINS":
                in_pins = True
            elif in_pins and words[0] == "END" and words[1] == "PINS":
                break
            elif in_pins and words[0] == "-":
                ports.add(words[1].replace("\\", ""))
    if units is None or len(points) != 6:
        sys.exit(f"FAIL: {path} has no units or no six-cornered DIEAREA")
    corners = [(x / units, y / units) for x, y in points]
    xs = sorted({x for x, _ in corners})
    ys = sorted({y for _, y in corners})
    if len(xs) != 3 or len(ys) != 3 or (xs[2], ys[2]) in corners:
        sys.exit(f"FAIL: {path} is not an L with its notch in the north-east")
    return xs, ys, ports


def read_markers(path):
    markers = []
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle if line.strip()]
    index = 0
    while index < len(lines):
        kind = re.fullmatch(r"violation type: (.+)", lines[index].strip())
        sources = re.fullmatch(r"srcs: (.*)", lines[index + 1].strip()) if index + 1 < len(lines) else None
        box = None
        if index + 2 < len(lines):
            box = re.fullmatch(r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\)\s*-\s*\(\s*([-\d.]+),\s*([-\d.]+)\)"
                               r" on Layer (\S+)", lines[index + 2].strip())
        if not (kind and sources and box):
            sys.exit(f"FAIL: {path} line {index + 1} cannot be read: {lines[index]!r}")
        markers.append((kind.group(1), sources.group(1).split(), [float(v) for v in box.groups()[:4]],
                        box.group(5)))
        index += 3
    return markers


def on_notch(box, xs, ys):
    x0, y0, x1, y1 = box
    notch_x, east = xs[1], xs[2]
    south_arm, north = ys[1], ys[2]
    west_edge = (abs(x0 - notch_x) <= TOLERANCE and abs(x1 - notch_x) <= TOLERANCE
                 and y0 >= south_arm - TOLERANCE and y1 <= north + TOLERANCE)
    south_edge = (abs(y0 - south_arm) <= TOLERANCE and abs(y1 - south_arm) <= TOLERANCE
                  and x0 >= notch_x - TOLERANCE and x1 <= east + TOLERANCE)
    return west_edge or south_edge


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--markers", nargs="+", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    xs, ys, ports = read_def(args.def_file)
    lines = []
    failed = False
    for path in args.markers:
        notch = 0
        notch_ports = set()
        others = []
        for kind, sources, box, layer in read_markers(path):
            nets = [source[4:] for source in sources if source.startswith("net:")]
            rest = [source for source in sources if not source.startswith("net:")]
            if (kind in MARKER_TYPES and len(nets) == 1 and nets[0] in ports and rest == ["obstruction:"]
                    and on_notch(box, xs, ys)):
                notch += 1
                notch_ports.add(nets[0])
            else:
                others.append(f"{kind} {' '.join(sources)} {box} {layer}")
        lines.append(f"{path}: {notch} markers between {len(notch_ports)} ports and the notch outline, "
                     f"{len(others)} others")
        lines.extend(f"  {other}" for other in others[:20])
        failed = failed or bool(others)
    lines.append("router markers: " + ("FAIL" if failed else "PASS, none but those at the notch edges"))
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
