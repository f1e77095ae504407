import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

ROUTING = re.compile(r"^(M[1-9]|V[1-9]|Pad)$")

# Every other layer name of the kit's map is a base layer, so it must appear here. Marker and outline layers
# are compared as well, because none of them may move in a metal-only revision.
BASE_LAYERS = {
    "well", "fin", "Gate", "GATE", "Dummy", "GCut", "Active", "Nselect", "Pselect", "LIG", "LISD", "V0", "SDT",
    "SLVT", "LVT", "SRAMVT", "P_SUB",
    "SRAMDRC",  # marker of the SRAM rule exceptions
    "BOUNDARY",  # cell outlines, which move with their cells
    "TEXT", "COMP",  # one layer (101/0) under the names of the properties and the DEF map
    "Die Area", "DIEAREA",  # block outline
    "PLACEMENT_BLK", "REGIONS",  # floorplan shapes that the DEF reader adds
}
PURPOSES = {"drawing", "pin", "label", "net", "blockage"}


class Failure(Exception):
    pass


# LAYER MAP
def read_layer_map(technology_path, def_layers):
    """Name and purpose of each GDS layer/datatype, from the layer properties and the DEF layer map."""
    if not os.path.isfile(technology_path):
        raise Failure(f"missing technology file {technology_path}")
    technology = ElementTree.parse(technology_path).getroot()
    properties_name = technology.findtext("layer-properties_file")
    if not properties_name:
        raise Failure(f"{technology_path} names no layer properties file")
    properties_path = os.path.join(os.path.dirname(technology_path), properties_name)
    if not os.path.isfile(properties_path):
        raise Failure(f"missing layer properties file {properties_path}")

    layers = {}
    for entry in ElementTree.parse(properties_path).getroot().iter("properties"):
        source = entry.findtext("source")
        if not source:
            continue
        match = re.fullmatch(r"\s*(\d+)/(\d+)@1\s*", source)
        if not match:
            raise Failure(f"unparsed layer source '{source}' in {properties_path}")
        key = (int(match.group(1)), int(match.group(2)))
        name = entry.findtext("name")
        if not name:
            continue
        match = re.fullmatch(r"\s*(\d+)\s*/\s*(\d+)\s+(.+?)\s*", name)
        if not match or (int(match.group(1)), int(match.group(2))) != key:
            raise Failure(f"unparsed layer name '{name}' in {properties_path}")
        words = match.group(3).split()
        if len(words) > 1 and words[-1].lower() in PURPOSES:
            layers[key] = (" ".join(words[:-1]), words[-1].lower())
        else:
            layers[key] = (" ".join(words), "drawing")

    # The DEF map adds the layers that the properties list without a name (the die area) or not at all.
    lefdef = technology.find("reader-options/lefdef")
    if lefdef is None:
        raise Failure(f"{technology_path} has no LEF/DEF reader options")
    map_text = lefdef.findtext("layer-map") or ""
    entries = re.findall(r"'([^':]+?)\s*:\s*(\d+)/(\d+)'", map_text)
    if not entries:
        raise Failure(f"no DEF layer map in {technology_path}")
    for name, layer, datatype in entries:
        key = (int(layer), int(datatype))
        if key in layers:
            continue
        base, _, suffix = name.partition(".")
        layers[key] = (base, {"": "drawing", "PIN": "pin", "LABEL": "label"}.get(suffix, suffix.lower()))

    # Layers that the DEF reader makes by name only take their numbers from the GDS writer, so they are given.
    named_only = {element.text for element in lefdef if element.tag.endswith("-layer") and element.text}
    for text in def_layers:
        match = re.fullmatch(r"(\w+)=(\d+)/(\d+)", text)
        if not match:
            raise Failure(f"unparsed --def-layer '{text}'")
        if match.group(1) not in named_only:
            raise Failure(f"--def-layer {match.group(1)} is not a layer of the DEF reader ({' '.join(sorted(named_only))})")
        key = (int(match.group(2)), int(match.group(3)))
        if key in layers:
            raise Failure(f"--def-layer {text} clashes with {layers[key][0]} {layers[key][1]}")
        layers[key] = (match.group(1), "drawing")

    for key, (name, purpose) in layers.items():
        if not ROUTING.match(name) and name not in BASE_LAYERS:
            raise Failure(f"layer {name} {purpose} {key[0]}/{key[1]} is neither routing nor a listed base layer")
    return layers, properties_path


# V1 ENCLOSURE
def largest_m1_enclosure(lef_path):
    """Largest M1 overhang of a V1 cut over every VIA and VIARULE of the technology LEF, in microns."""
    if not os.path.isfile(lef_path):
        raise Failure(f"missing technology LEF {lef_path}")
    with open(lef_path) as handle:
        text = re.sub(r"#.*", "", handle.read())
    enclosures = {}

    for name, body in re.findall(r"^\s*VIA\s+(\S+)[^\n]*\n(.*?)^\s*END\s+\1\b", text, flags=re.S | re.M):
        rects = {}
        for layer, shapes in re.findall(r"LAYER\s+(\S+)\s*;(.*?)(?=LAYER\s|\Z)", body, flags=re.S):
            if "POLYGON" in shapes:
                raise Failure(f"via {name} in {lef_path} has polygons, which are not read")
            boxes = [tuple(float(value) for value in rect)
                     for rect in re.findall(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", shapes)]
            rects[layer] = (min(b[0] for b in boxes), min(b[1] for b in boxes),
                            max(b[2] for b in boxes), max(b[3] for b in boxes))
        if "V1" not in rects:
            continue
        if "M1" not in rects:
            raise Failure(f"via {name} in {lef_path} has a V1 cut and no M1")
        cut, metal = rects["V1"], rects["M1"]
        enclosures[f"VIA {name}"] = max(cut[0] - metal[0], cut[1] - metal[1], metal[2] - cut[2], metal[3] - cut[3])

    for name, body in re.findall(r"^\s*VIARULE\s+(\S+)[^\n]*\n(.*?)^\s*END\s+\1\b", text, flags=re.S | re.M):
        layers = dict(re.findall(r"LAYER\s+(\S+)\s*;(.*?)(?=LAYER\s|\Z)", body, flags=re.S))
        if "V1" not in layers:
            continue
        match = re.search(r"ENCLOSURE\s+(\S+)\s+(\S+)\s*;", layers.get("M1", ""))
        if not match:
            raise Failure(f"via rule {name} in {lef_path} has a V1 cut and no M1 enclosure")
        enclosures[f"VIARULE {name}"] = max(float(match.group(1)), float(match.group(2)))

    if not enclosures:
        raise Failure(f"no V1 via in {lef_path}")
    source = max(enclosures, key=enclosures.get)
    return enclosures[source], source, len(enclosures)


# LAYOUTS
def read_layout(path, top_name, allow_empty):
    if not os.path.isfile(path):
        raise Failure(f"missing layout {path}")
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    if top is None:
        raise Failure(f"{path} has no cell {top_name}")

    # Cells of the libraries must carry their layouts, so an empty cell under the top fails.
    empty = [layout.cell(index).name for index in top.called_cells()
             if layout.cell(index).is_empty() and not allow_empty.fullmatch(layout.cell(index).name)]
    if empty:
        raise Failure(f"{path}: {len(empty)} cells without a layout ({' '.join(sorted(empty)[:5])})")
    return layout, top


def flat_xor(base, revised, key, store):
    regions = []
    for layout, top in (base, revised):
        index = layout.layer(db.LayerInfo(*key))
        regions.append(db.Region(top.begin_shapes_rec(index), store))
    difference = regions[0] ^ regions[1]
    difference.flatten()
    return difference.merge()


def routing_order(name):
    match = ROUTING.match(name)
    if not match or name == "Pad":
        return (10, 0)
    return (int(name[1:]), name[0] == "V")


def main():
    parser = argparse.ArgumentParser(description="Compare the masks of two layouts of the block.")
    parser.add_argument("--base", required=True)
    parser.add_argument("--revised", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--technology", help="KLayout technology file, by default the kit's under PLATFORM_DIR")
    parser.add_argument("--tech-lef", help="technology LEF, by default the kit's under PLATFORM_DIR")
    parser.add_argument("--def-layer", action="append", default=[], metavar="NAME=LAYER/DATATYPE")
    parser.add_argument("--allow-empty", default="", help="pattern of the cells that may have no layout")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    lines = []
    reasons = []
    try:
        platform = os.environ.get("PLATFORM_DIR")
        if not platform and not (args.technology and args.tech_lef):
            raise Failure("PLATFORM_DIR is not set")
        args.technology = args.technology or os.path.join(platform, "KLayout", "asap7.lyt")
        args.tech_lef = args.tech_lef or os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")
        start = time.time()
        layers, properties_path = read_layer_map(args.technology, args.def_layer)
        enclosure, enclosure_source, via_count = largest_m1_enclosure(args.tech_lef)
        allow_empty = re.compile(args.allow_empty)
        base = read_layout(args.base, args.top, allow_empty)
        revised = read_layout(args.revised, args.top, allow_empty)
        dbu = base[0].dbu
        if revised[0].dbu != dbu:
            raise Failure(f"database units differ ({dbu} and {revised[0].dbu} um)")

        lines += [f"base       {args.base}", f"revised    {args.revised}", f"top        {args.top}",
                  f"layer map  {properties_path} and {args.technology}",
                  f"V1 cuts are grown by {enclosure:g} um on M1 ({enclosure_source}, largest of {via_count} V1 via definitions)"]

        # LAYERS OF THE FILES
        present = set()
        for layout, _ in (base, revised):
            for index in layout.layer_indexes():
                info = layout.get_info(index)
                present.add((info.layer, info.datatype))
        unknown = sorted(present - set(layers))
        if unknown:
            raise Failure("layers not in the map: " + " ".join(f"{l}/{d}" for l, d in unknown))

        # XOR
        # Texts are left out (labels are no masks); every polygon of every datatype is compared.
        store = db.DeepShapeStore()
        store.threads = args.threads
        differences = {key: flat_xor(base, revised, key, store) for key in sorted(present)}
        scale = dbu * dbu

        # V1 EXEMPTION ON M1
        grow = round(enclosure / dbu)
        if abs(grow * dbu - enclosure) > 1e-9:
            raise Failure(f"M1 enclosure {enclosure} um is off the {dbu} um grid")
        v1_change = db.Region()
        for key, region in differences.items():
            if layers[key][0] == "V1":
                v1_change += region
        v1_window = v1_change.sized(grow)

        # ROUTING LAYERS
        lines += ["", "CHANGED LAYERS", f"{'layer':24} {'gds':>7} {'polygons':>9} {'area_um2':>14}  note"]
        changed = 0
        for key in sorted(present, key=lambda k: (routing_order(layers[k][0]), k)):
            name, purpose = layers[key]
            region = differences[key]
            if not ROUTING.match(name) or region.is_empty():
                continue
            changed += 1
            note = ""
            if name == "M1":
                outside = region - v1_window
                if outside.is_empty():
                    note = "within V1 enclosures"
                else:
                    note = f"{outside.count()} polygons, {outside.area() * scale:.6f} um2 away from V1 changes"
                    reasons.append(f"M1 {purpose} {key[0]}/{key[1]} differs away from V1 vias")
            lines.append(f"{name + ' ' + purpose:24} {f'{key[0]}/{key[1]}':>7} {region.count():>9} "
                         f"{region.area() * scale:>14.6f}  {note}".rstrip())
        if not changed:
            lines.append("none")

        # BASE LAYERS
        lines += ["", "BASE LAYERS"]
        for key in sorted(layers):
            name, purpose = layers[key]
            if ROUTING.match(name):
                continue
            label = f"{name + ' ' + purpose:24} {f'{key[0]}/{key[1]}':>7}"
            if key not in present:
                lines.append(f"{label}  unchanged (in neither file)")
            elif differences[key].is_empty():
                lines.append(f"{label}  unchanged")
            else:
                region = differences[key]
                lines.append(f"{label}  CHANGED {region.count()} polygons, {region.area() * scale:.6f} um2")
                reasons.append(f"base layer {name} {purpose} {key[0]}/{key[1]} differs")
        print(f"compared {len(present)} layers in {time.time() - start:.1f} s", file=sys.stderr)
    except Failure as error:
        reasons.append(str(error))
    except Exception as error:
        reasons.append(f"error: {type(error).__name__}: {error}")

    if reasons:
        verdict = "MASKS FAIL: " + "; ".join(reasons)
    else:
        verdict = "MASKS PASS"
    lines += ["", verdict]
    text = "\n".join(lines) + "\n"
    print(text, end="")
    with open(args.report, "w") as handle:
        handle.write(text)
    return 1 if reasons else 0


if __name__ == "__main__":
    sys.exit(main())
