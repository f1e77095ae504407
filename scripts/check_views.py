"""Check the hand-off views against the routed block."""

import argparse
import bisect
import re
import sys
from pathlib import Path

# Model arcs may differ from the block's own figures by this much, because the model's tables are read
# between their load points by straight lines.
TOLERANCE_PS = 1.0
# The model's minimum period removes less common clock pessimism than the timer where the worst register
# path starts and ends on one leaf of the tree (4.2 ps at SS on the release 2.2 layout, whose worst path shares
# its leaf; equal on layouts whose worst path spans two leaves). A longer period than the block's only asks
# more of the parent, so it may read up to this share of the period over the block's, and never under it.
PERIOD_PESSIMISM_SHARE = 0.01
# Sign-off's load on every output, which the block's timing was read at.
OUTPUT_LOAD_FF = 4.0
OBSTRUCTED_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8"]
SUPPLY_PINS = {"VDD", "VSS"}
# Edges of the interface document. Every other signal pin is on the west edge.
PIN_EDGES = {
    "m2s_req": "notch west", "m2s_bic": "notch west", "m2s_birsp": "notch west", "s2m_bisnp": "notch west",
    "s2m_ndr": "notch west", "m2s_rwd": "notch south", "drain": "south",
}


class Report:
    def __init__(self):
        self.lines = []
        self.failures = 0

    def note(self, text=""):
        self.lines.append(text)
        print(text)

    def verdict(self, ok, item, detail):
        self.note(f"{'ok' if ok else 'FAIL':4} {item:34} {detail}")
        if not ok:
            self.failures += 1


# LIBERTY
def liberty_groups(path):
    """The Liberty file as nested groups: (kind, arguments, attributes, subgroups)."""
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)
    position = 0

    def group_body():
        nonlocal position
        attributes, groups = {}, []
        while tokens[position] != "}":
            name = tokens[position]
            if tokens[position + 1] == ":":
                end = tokens.index(";", position)
                attributes[name] = " ".join(tokens[position + 2:end]).strip('"')
                position = end + 1
                continue
            end = tokens.index(")", position)
            arguments = [token.strip('"') for token in tokens[position + 2:end] if token != ","]
            position = end + 1
            if tokens[position] == "{":
                position += 1
                inner_attributes, inner_groups = group_body()
                groups.append((name, arguments, inner_attributes, inner_groups))
            else:
                attributes.setdefault(name, []).append(arguments)
            position += 1
        return attributes, groups

    if tokens[0] != "library":
        raise ValueError(f"{path} is no Liberty library")
    end = tokens.index("{")
    position = end + 1
    attributes, groups = group_body()
    return ("library", tokens[2:end - 1], attributes, groups)


def interpolate(axis, values, point):
    """Straight-line interpolation, and extrapolation from the nearest two points."""
    if len(axis) == 1:
        return values[0]
    index = min(max(bisect.bisect_right(axis, point) - 1, 0), len(axis) - 2)
    share = (point - axis[index]) / (axis[index + 1] - axis[index])
    return values[index] + share * (values[index + 1] - values[index])


class Model:
    """One cell of a timing model, with its templates, read at the block's conditions."""

    def __init__(self, path):
        library = liberty_groups(path)
        self.templates = {}
        self.pins = {}
        cells = []
        for kind, arguments, attributes, groups in library[3]:
            if kind == "lu_table_template":
                self.templates[arguments[0]] = (attributes, groups)
            elif kind == "cell":
                cells.append(groups)
        if len(cells) != 1:
            raise ValueError(f"{path} holds {len(cells)} cells")
        for kind, arguments, attributes, groups in cells[0]:
            if kind == "pin":
                self.pins[arguments[0]] = (attributes, groups)
            elif kind == "bus":
                for inner_kind, inner_arguments, inner_attributes, inner_groups in groups:
                    if inner_kind == "pin":
                        self.pins[inner_arguments[0]] = (inner_attributes, inner_groups)

    def table(self, group, conditions):
        kind, arguments, attributes, _ = group
        values = [[float(number) for number in row.split(",")] for row in attributes["values"][0]]
        if arguments[0] == "scalar":
            return values[0][0]
        template = self.templates[arguments[0]][0]
        variables = [template.get(f"variable_{index}") for index in (1, 2)]
        axes = []
        for index, variable in enumerate(variables, 1):
            if variable is None:
                continue
            source = attributes if f"index_{index}" in attributes else template
            axes.append((variable, [float(number) for number in source[f"index_{index}"][0][0].split(",")]))
        if len(axes) == 1:
            return interpolate(axes[0][1], values[0], conditions[axes[0][0]])
        (first, first_axis), (second, second_axis) = axes
        row = [interpolate(second_axis, line, conditions[second]) for line in values]
        return interpolate(first_axis, row, conditions[first])

    def arcs(self, pin, timing_type, table_kind, load=0.0):
        """Every value of the pin's arcs of one kind from clk_core, at zero slew and the given load."""
        attributes, groups = self.pins[pin]
        conditions = {
            "related_pin_transition": 0.0,
            "constrained_pin_transition": 0.0,
            "input_net_transition": 0.0,
            "total_output_net_capacitance": float(attributes.get("capacitance", 0.0)) + load,
        }
        found = []
        for kind, _, timing, tables in groups:
            if kind != "timing" or timing.get("timing_type") != timing_type:
                continue
            if timing_type not in ("min_clock_tree_path", "max_clock_tree_path") \
                    and timing.get("related_pin") != "clk_core":
                continue
            for table in tables:
                if table[0] == table_kind:
                    found.append(self.table(table, conditions))
        return found


def check_timing(report, liberty_paths, timing_paths):
    report.note(f"MODEL ARCS AGAINST THE ROUTED BLOCK, tolerance {TOLERANCE_PS} ps, minimum period up to "
                f"{100 * PERIOD_PESSIMISM_SHARE:.0f} % over the block's and never under it")
    report.note(f"{'':4} {'corner port':34} {'arc':12} {'edge':5} {'model':>9} {'block':>9} {'diff':>7}")
    models = {}
    for path in liberty_paths:
        corner = re.search(r"_([A-Z]{2})\.lib$", path).group(1)
        models[corner] = Model(path)
    compared, seen = 0, set()
    for path in timing_paths:
        for line in Path(path).read_text().splitlines():
            if line.startswith("#") or not line.strip():
                continue
            corner, interface, port, arc, edge, value = line.split("\t")
            model = models.get(corner)
            if model is None:
                report.verdict(False, f"{corner} {port}", f"no model at {corner}")
                continue
            if port not in model.pins:
                report.verdict(False, f"{corner} {port}", "no such pin in the model")
                continue
            if arc in ("setup", "hold"):
                values = model.arcs(port, f"{arc}_rising", f"{edge}_constraint")
                pick = max
            elif arc.startswith("output_"):
                values = model.arcs(port, "rising_edge", f"cell_{edge}", OUTPUT_LOAD_FF)
                pick = max if arc.endswith("max") else min
            elif arc.startswith("clock_"):
                values = model.arcs(port, "combinational", f"cell_{edge}", OUTPUT_LOAD_FF)
                pick = max if arc.endswith("max") else min
            elif arc.startswith("insertion_"):
                values = model.arcs(port, f"{arc.split('_')[1]}_clock_tree_path", f"cell_{edge}")
                pick = max
            else:
                values = model.arcs(port, arc, f"{edge}_constraint")
                pick = max
            block = float(value)
            if not values:
                report.verdict(False, f"{corner} {port}", f"{arc} {edge}: no such arc in the model")
                continue
            modelled = pick(values)
            difference = modelled - block
            if arc == "minimum_period":
                within = -TOLERANCE_PS <= difference <= max(TOLERANCE_PS, PERIOD_PESSIMISM_SHARE * block)
            else:
                within = abs(difference) <= TOLERANCE_PS
            report.verdict(within, f"{corner} {interface}:{port}",
                           f"{arc:12} {edge:5} {modelled:9.2f} {block:9.2f} {difference:+7.2f}")
            compared += 1
            seen.add((corner, interface))
    interfaces = {"link", "home_agent", "snoop_filter", "drain", "register", "forwarded", "clock"}
    missing = sorted(f"{corner} {interface}" for corner in models for interface in interfaces
                     if (corner, interface) not in seen)
    report.verdict(not missing, "arcs compared",
                   f"{compared} figures at {len(models)} corners; not measured: {', '.join(missing) or 'none'}")
    return models


# LEF AND DEF
def lef_macro(path):
    size, pins, obstructions = None, {}, {}
    pin, layer, section = None, None, None
    for line in Path(path).read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "SIZE":
            size = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
        elif words[0] == "PIN":
            pin, section = words[1], "pin"
            pins[pin] = set()
        elif words[0] == "OBS":
            section = "obs"
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            box = tuple(round(float(word) * 1000) for word in words[1:5])
            if section == "pin":
                pins[pin].add((layer, *box))
            elif section == "obs":
                obstructions.setdefault(layer, []).append(box)
        elif words[0] == "POLYGON":
            raise ValueError(f"{path}: polygons are not read by this check")
    return size, pins, obstructions


ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def def_pins(path):
    """The die polygon and every pin's shapes from a DEF, in database units, reading only up to END PINS."""
    die, pins, statement, inside = None, {}, [], False
    with open(path) as handle:
        for line in handle:
            if line.startswith("DIEAREA"):
                numbers = [int(number) for number in re.findall(r"-?\d+", line)]
                die = list(zip(numbers[0::2], numbers[1::2]))
            elif line.startswith("PINS"):
                inside = True
            elif line.startswith("END PINS"):
                break
            elif inside:
                statement.append(line)
                if line.rstrip().endswith(";"):
                    name, shapes = def_pin(" ".join(statement))
                    pins[name] = shapes
                    statement = []
    return die, pins


def def_pin(text):
    words = text.replace("(", " ").replace(")", " ").replace(";", " ").split()
    name = words[1]
    shapes, pending, index = set(), [], 2
    while index < len(words):
        if words[index] == "PORT":
            pending = []
        elif words[index] == "LAYER":
            layer = words[index + 1]
            numbers = [int(word) for word in words[index + 2:index + 6]]
            pending.append((layer, numbers))
            index += 5
        elif words[index] == "POLYGON":
            raise ValueError(f"pin {name}: polygons are not read by this check")
        elif words[index] in ("FIXED", "PLACED", "COVER"):
            x, y, orientation = int(words[index + 1]), int(words[index + 2]), words[index + 3]
            turn = ORIENTATIONS[orientation]
            for layer, (x1, y1, x2, y2) in pending:
                corners = [turn(x1, y1), turn(x2, y2)]
                xs = sorted(x + corner[0] for corner in corners)
                ys = sorted(y + corner[1] for corner in corners)
                shapes.add((layer, xs[0], ys[0], xs[1], ys[1]))
            pending = []
            index += 3
        index += 1
    return name, shapes


def polygon_rectangles(points):
    """A rectilinear polygon cut into horizontal bands."""
    ys = sorted({y for _, y in points})
    rectangles = []
    for low, high in zip(ys, ys[1:]):
        middle = (low + high) / 2
        crossings = sorted(x1 for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1])
                           if x1 == x2 and min(y1, y2) < middle < max(y1, y2))
        rectangles += [(left, low, right, high) for left, right in zip(crossings[0::2], crossings[1::2])]
    return rectangles


def area(boxes):
    return sum((x2 - x1) * (y2 - y1) for x1, y1, x2, y2 in boxes)


def overlap(box, other):
    width = min(box[2], other[2]) - max(box[0], other[0])
    height = min(box[3], other[3]) - max(box[1], other[1])
    return width * height if width > 0 and height > 0 else 0


def edge_of(shape, die_box, notch):
    """The outline edge that a pin shape touches, or None."""
    _, x1, y1, x2, y2 = shape
    west, south, east, north = die_box
    notch_x, notch_y = notch
    if x1 == west:
        return "west"
    if y1 == south:
        return "south"
    if x2 == east and y1 < notch_y:
        return "east"
    if y2 == north and x2 <= notch_x:
        return "north"
    if x2 == notch_x and y1 >= notch_y:
        return "notch west"
    if y2 == notch_y and x1 >= notch_x:
        return "notch south"
    return None


def check_abstract(report, lef_path, def_path, models):
    report.note("")
    report.note("LEF AGAINST THE ROUTED DEF")
    size, lef, obstructions = lef_macro(lef_path)
    die, routed = def_pins(def_path)
    xs = sorted({x for x, _ in die})
    ys = sorted({y for _, y in die})
    die_box = (xs[0], ys[0], xs[-1], ys[-1])
    report.verdict(size == (die_box[2] - die_box[0], die_box[3] - die_box[1]), "size",
                   f"LEF {size[0] / 1000} x {size[1] / 1000} um, "
                   f"DEF die {die_box[2] / 1000} x {die_box[3] / 1000} um")

    # The notch is the bounding box's corner that the die leaves out.
    shape = polygon_rectangles(die)
    missing = [(x, y) for x in (xs[0], xs[-1]) for y in (ys[0], ys[-1]) if (x, y) not in die]
    is_l = len(die) == 6 and missing == [(xs[-1], ys[-1])]
    report.verdict(is_l, "outline", f"{len(die)} corners, {area(shape) / 1e6:.1f} um2"
                   + (f", notch from ({xs[1] / 1000}, {ys[1] / 1000}) to the north-east corner" if is_l else ""))
    notch = (xs[1], ys[1]) if is_l else (xs[-1], ys[-1])
    notch_box = (notch[0], notch[1], xs[-1], ys[-1])

    for layer in OBSTRUCTED_LAYERS:
        boxes = obstructions.get(layer, [])
        inside = sum(overlap(box, piece) for box in boxes for piece in shape)
        in_notch = sum(overlap(box, notch_box) for box in boxes)
        exact = inside == area(shape) and area(boxes) == inside and in_notch == 0
        report.verdict(exact, f"obstruction {layer}",
                       f"{inside / 1e6:.1f} um2 of the L covered, {in_notch / 1e6:.1f} um2 in the notch")
    extra = sorted(set(obstructions) - set(OBSTRUCTED_LAYERS))
    report.verdict(not extra, "obstruction layers", f"others: {', '.join(extra) or 'none'}")

    only_lef = sorted(set(lef) - set(routed))
    only_def = sorted(set(routed) - set(lef))
    report.verdict(not only_lef and not only_def, "pin names",
                   f"{len(lef)} in the LEF, {len(routed)} in the DEF; "
                   f"only LEF: {only_lef[:5]}, only DEF: {only_def[:5]}")
    differing = sorted(name for name in set(lef) & set(routed) if lef[name] != routed[name])
    report.verdict(not differing, "pin shapes",
                   f"{len(differing)} pins differ in layer or rectangle: {differing[:5]}")
    supplies = {name: sorted({shape[0] for shape in lef.get(name, ())}) for name in SUPPLY_PINS}
    report.verdict(all(supplies.values()), "supply pins",
                   ", ".join(f"{name} {len(lef.get(name, ()))} shapes on {'/'.join(layers)}"
                             for name, layers in sorted(supplies.items())))

    signals = set(lef) - SUPPLY_PINS
    for corner, model in models.items():
        report.verdict(set(model.pins) == signals, f"model pins {corner}",
                       f"{len(model.pins)} in the timing model, {len(signals)} signal pins in the LEF")

    # PINS BY EDGE
    edges, stray = {}, []
    for name in sorted(signals):
        sides = {edge_of(shape, die_box, notch) for shape in lef[name]}
        if None in sides or len(sides) != 1:
            stray.append(name)
            continue
        group = re.sub(r"\[\d+\]$", "", name)
        group = re.match(r"(m2s_[a-z]+|s2m_[a-z]+|ha_[a-z]+(_done)?|sf_[a-z]+|drain|reg|scan_[a-z]+)", group)
        key = (sides.pop(), group.group(1) if group else re.sub(r"\[\d+\]$", "", name))
        layers = edges.setdefault(key, [0, set()])
        layers[0] += 1
        layers[1] |= {shape[0] for shape in lef[name]}
    report.verdict(not stray, "pins on the outline", f"{len(stray)} pins off the L's edges: {stray[:5]}")
    misplaced = sorted(f"{group} on {side}" for side, group in edges if PIN_EDGES.get(group, "west") != side)
    report.verdict(not misplaced, "pin edges", f"{len(misplaced)} port groups off their edge: {misplaced[:5]}")
    report.note("")
    report.note(f"{'edge':12} {'ports':22} {'pins':>5}  layers")
    for (side, group), (count, layers) in sorted(edges.items()):
        report.note(f"{side:12} {group:22} {count:5d}  {' '.join(sorted(layers))}")


# STANDALONE CONSTRAINTS
def check_constraints(report, paths):
    report.note("")
    report.note("STANDALONE CONSTRAINTS")
    forbidden = {
        "source": re.compile(r"^\s*source\b"),
        "helper call": re.compile(r"\b(at_mean_arrival|mean_clock_arrival)\b"),
        "path of this machine": re.compile(r"(^|[\s{\"])/(opt|work|var|home|tmp|usr)/"),
        "variable": re.compile(r"\$(::)?(env|constraints)\b"),
    }
    for path in paths:
        lines = Path(path).read_text().splitlines()
        for what, pattern in forbidden.items():
            hits = [number for number, line in enumerate(lines, 1) if pattern.search(line)]
            report.verdict(not hits, f"{Path(path).name} {what}", f"{len(hits)} lines, first {hits[:3]}")
        commands = ("create_clock", "set_input_delay", "set_output_delay", "set_driving_cell", "set_load")
        counts = {command: sum(line.startswith(command) for line in lines) for command in commands}
        report.verdict(all(counts.values()), f"{Path(path).name} contents",
                       ", ".join(f"{count} {command}" for command, count in counts.items()))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--block-timing", nargs="+", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--sdc", nargs="+", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    report = Report()
    models = check_timing(report, arguments.liberty, arguments.block_timing)
    check_abstract(report, arguments.lef, arguments.def_path, models)
    check_constraints(report, arguments.sdc)

    report.note("")
    report.note(f"CHECK VIEWS FAIL ({report.failures})" if report.failures else "CHECK VIEWS PASS")
    Path(arguments.report).write_text("\n".join(report.lines) + "\n")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
