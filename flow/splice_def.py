#!/usr/bin/env python3
import argparse
import re
import sys


# NETS SECTION
# An entry runs from its "- name" line to the line that ends with ";". Entries are kept as text, so that
# every net that is not spliced is written back byte for byte.
def read_def(path):
    head, entries, tail = [], [], []
    part = head
    with open(path) as handle:
        entry = None
        for line in handle:
            if part is head and re.match(r"^NETS \d+ ;", line):
                head.append(line)
                part = entries
                continue
            if part is entries:
                if line.startswith("END NETS"):
                    part = tail
                    tail.append(line)
                    continue
                if entry is None:
                    fields = line.split()
                    if not fields or fields[0] != "-":
                        sys.exit(f"{path}: unexpected line in NETS: {line.rstrip()}")
                    entry = [fields[1], [line]]
                else:
                    entry[1].append(line)
                if line.rstrip().endswith(";"):
                    entries.append(entry)
                    entry = None
                continue
            part.append(line)
    if part is not tail:
        sys.exit(f"{path}: no complete NETS section")
    return head, entries, tail


def pins(lines):
    text = " ".join(line.strip() for line in lines)
    connections = text.split("+")[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.nets) as handle:
        changed = [line.strip() for line in handle if line.strip()]
    head, entries, tail = read_def(args.patched)
    _, routed_entries, _ = read_def(args.routed)
    routed = {name: lines for name, lines in routed_entries}
    names = {name for name, _ in entries}

    # CHECKS
    # Each changed net keeps its connections and, where it joins two pins or more, comes back routed.
    errors = []
    for name in changed:
        if name not in names or name not in routed:
            errors.append(f"{name}: missing from a DEF")
            continue
        lines = dict(entries)[name]
        if pins(lines) != pins(routed[name]):
            errors.append(f"{name}: connections differ between the patched and the routed DEF")
        if len(pins(lines)) > 1 and not any("ROUTED" in line for line in routed[name]):
            errors.append(f"{name}: not routed")
    if errors:
        sys.exit("\n".join(errors))

    # SPLICE
    with open(args.out, "w") as handle:
        handle.writelines(head)
        for name, lines in entries:
            handle.writelines(routed[name] if name in changed else lines)
        handle.writelines(tail)
    print(f"spliced {len(changed)} nets into {args.out}")


if __name__ == "__main__":
    main()
