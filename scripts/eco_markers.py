#!/usr/bin/env python3
"""Router markers after the ECO's routing, against the routed database reloaded without change.

The ECO routes the nets of its sized cells again with two iterations of the detailed router, which keep
every other wire. On a reloaded database the router reads markers that the flow's own routing ended without.
This check passes only if the ECO's report holds no marker beyond those of the plain reload, and no marker on a
net that the ECO routed. Every marker of both reports must parse; a missing or empty file fails.

Usage: eco_markers.py RELOAD_REPORT ECO_REPORT ROUTED_NETS
Prints one FAIL line for each marker found only after the ECO or on a routed net, and a summary.
"""
import re
import sys

HEADER = re.compile(r"^violation type: (.+)$")
SOURCES = re.compile(r"^\tsrcs: (.*)$")
COMMENT = re.compile(r"^\tcomment: ")
BOX = re.compile(r"^\tbbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$")


def read_markers(path):
    """Markers of a detailed-router report: (type, layer, box in nm, sources)."""
    markers = []
    with open(path) as stream:
        lines = stream.read().splitlines()
    kind = None
    sources = None
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        match = HEADER.match(line)
        if match:
            if kind is not None:
                raise ValueError(f"{path}:{number}: marker without a box")
            kind, sources = match.group(1), None
            continue
        match = SOURCES.match(line)
        if match and kind is not None:
            sources = tuple(sorted(match.group(1).split()))
            continue
        if COMMENT.match(line) and kind is not None:
            continue
        match = BOX.match(line)
        if match and kind is not None:
            box = tuple(round(float(value) * 1000) for value in match.group(1, 2, 3, 4))
            markers.append((kind, match.group(5), box, sources or ()))
            kind = None
            continue
        raise ValueError(f"{path}:{number}: unparsed line: {line!r}")
    if kind is not None:
        raise ValueError(f"{path}: the last marker has no box")
    return markers


def main(argv):
    if len(argv) != 4:
        print(__doc__)
        return 2
    reload_path, eco_path, nets_path = argv[1:]
    try:
        reload_markers = read_markers(reload_path)
        eco_markers = read_markers(eco_path)
        with open(nets_path) as stream:
            routed = {line.strip() for line in stream if line.strip()}
    except (OSError, ValueError) as error:
        print(f"FAIL cannot read the reports: {error}")
        return 1
    if not routed:
        print(f"FAIL {nets_path} names no routed net")
        return 1

    known = {}
    for marker in reload_markers:
        key = marker[:3]
        known[key] = known.get(key, 0) + 1
    failures = []
    for marker in eco_markers:
        kind, layer, box, sources = marker
        key = marker[:3]
        nets = {source[4:] for source in sources if source.startswith("net:")}
        where = f"{kind} on {layer} at ({box[0] / 1000:.3f}, {box[1] / 1000:.3f}) {' '.join(sources)}"
        if nets & routed:
            failures.append(f"FAIL marker on a routed net: {where}")
        elif known.get(key, 0) > 0:
            known[key] -= 1
        else:
            failures.append(f"FAIL marker only after the ECO: {where}")
    for line in failures:
        print(line)
    print(f"{len(eco_markers)} markers after the ECO, {len(reload_markers)} on the plain reload, "
          f"{len(routed)} nets routed again, {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
