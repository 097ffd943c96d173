#!/usr/bin/env python3
"""Markers of the ECO's router check that the start lacks, and the held nets in them."""
import re
import sys


def markers(path):
    found = []
    kind = sources = None
    for line in open(path):
        line = line.strip()
        if line.startswith("violation type:"):
            kind = line.split(":", 1)[1].strip()
        elif line.startswith("srcs:"):
            sources = line.split(":", 1)[1].split()
        elif line.startswith("bbox ="):
            match = re.match(r"bbox = \((\S+), (\S+)\) - \((\S+), (\S+)\) on Layer (\S+)", line)
            if not match or kind is None or sources is None:
                sys.exit(f"new_markers: line not read in {path}: {line}")
            found.append((kind, match.group(5), tuple(match.group(i) for i in range(1, 5)), tuple(sources)))
            kind = sources = None
    return found


def main():
    start_report, eco_report, routed_file, held_file = sys.argv[1:5]
    start = {(kind, layer, box) for kind, layer, box, _ in markers(start_report)}
    routed = {name.strip() for name in open(routed_file) if name.strip()}
    new = []
    for marker in markers(eco_report):
        if marker[:3] not in start and marker not in new:
            new.append(marker)
    held = set()
    for kind, layer, box, sources in new:
        print(f"new marker: {kind} on {layer} at {box}: {' '.join(sources)}")
        for source in sources:
            if source.startswith("net:") and source[4:] not in routed:
                held.add(source[4:])
    with open(held_file, "w") as output:
        output.write("\n".join(sorted(held)))
    print(f"new_markers: {len(new)} markers that the start lacks, {len(held)} held nets in them")
    sys.exit(1 if new else 0)


if __name__ == "__main__":
    main()
