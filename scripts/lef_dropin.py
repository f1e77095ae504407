#!/usr/bin/env python3
import argparse
import os
import re
import sys


def fail(message):
    print(f"FAIL: {message}", file=sys.stderr)
    sys.exit(1)


# LEF READER
# The macro's header, and each pin's direction, use and shapes by layer. Obstructions are skipped.
def read_macro(path, name):
    if not os.path.isfile(path):
        fail(f"no LEF {path}")
    with open(path) as handle:
        lines = [line.split("#", 1)[0].strip() for line in handle]
    macro = None
    pins = {}
    header = {}
    pin = None
    layer = None
    skipping = False
    for number, line in enumerate(lines, 1):
        words = line.rstrip(";").split()
        if not words:
            continue
        if macro is None:
            if words[:2] == ["MACRO", name]:
                macro = name
            continue
        if skipping:
            if words == ["END"]:
                skipping = False
            continue
        if pin is None:
            if words[0] == "PIN" and len(words) == 2:
                pin = {"name": words[1], "direction": None, "use": None, "shapes": []}
            elif words[0] == "OBS":
                skipping = True
            elif words[0] in ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE"):
                header[words[0]] = " ".join(words[1:])
            elif words == ["END", name]:
                break
            else:
                fail(f"{path}:{number}: unparsed line in macro {name}: {line}")
            continue
        if words[0] == "DIRECTION":
            pin["direction"] = " ".join(words[1:])
        elif words[0] == "USE":
            pin["use"] = " ".join(words[1:])
        elif words[0] in ("PORT", "SHAPE"):
            layer = None
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            if layer is None:
                fail(f"{path}:{number}: a shape without a layer in pin {pin['name']}")
            try:
                box = tuple(round(float(value) * 1000) for value in words[1:5])
            except ValueError:
                fail(f"{path}:{number}: unparsed rectangle {line}")
            pin["shapes"].append((layer,) + box)
        elif words == ["END"]:
            layer = None
        elif words == ["END", pin["name"]]:
            if pin["name"] in pins:
                fail(f"{path}:{number}: pin {pin['name']} given twice")
            pin["shapes"].sort()
            pins[pin["name"]] = pin
            pin = None
        else:
            fail(f"{path}:{number}: unparsed line in pin {pin['name']}: {line}")
    if macro is None:
        fail(f"{path}: no macro {name}")
    if not pins:
        fail(f"{path}: macro {name} has no pins")
    return header, pins


# COMPARISON
def main():
    parser = argparse.ArgumentParser(description="A revised hand-off LEF against the base's: size, pins and shapes.")
    parser.add_argument("--base", required=True)
    parser.add_argument("--revised", required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    base_header, base_pins = read_macro(args.base, args.macro)
    revised_header, revised_pins = read_macro(args.revised, args.macro)
    problems = []
    for key in sorted(set(base_header) | set(revised_header)):
        if base_header.get(key) != revised_header.get(key):
            problems.append(f"{key}: {base_header.get(key)} in the base, {revised_header.get(key)} revised")
    for name in sorted(set(base_pins) - set(revised_pins)):
        problems.append(f"pin {name} missing")
    for name in sorted(set(revised_pins) - set(base_pins)):
        problems.append(f"pin {name} added")
    shapes = 0
    for name in sorted(set(base_pins) & set(revised_pins)):
        base, revised = base_pins[name], revised_pins[name]
        for field in ("direction", "use"):
            if base[field] != revised[field]:
                problems.append(f"pin {name}: {field} {base[field]} in the base, {revised[field]} revised")
        if base["shapes"] != revised["shapes"]:
            problems.append(f"pin {name}: shapes {base['shapes']} in the base, {revised['shapes']} revised")
        shapes += len(base["shapes"])

    lines = [f"base     {os.path.abspath(args.base)}", f"revised  {os.path.abspath(args.revised)}",
             f"macro {args.macro}: size {revised_header.get('SIZE')}, {len(revised_pins)} pins, "
             f"{sum(len(pin['shapes']) for pin in revised_pins.values())} pin shapes; obstructions not compared"]
    lines += problems[:50]
    if len(problems) > 50:
        lines.append(f"... {len(problems) - 50} more")
    lines.append(f"DROP-IN {'FAIL' if problems else 'PASS'}: {len(problems)} differences in the header, pins, "
                 f"directions, layers and shapes ({shapes} shapes compared)")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
