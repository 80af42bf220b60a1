#!/usr/bin/env python3
# deliberate test fault: the first Metal5 signal wire that runs one track above
# a reserved track is moved down onto it

import re
import sys

EVERY = 5
SEGMENT = re.compile(r"^(\s*(?:\+ ROUTED|NEW) Metal5 \( -?\d+ )(-?\d+)( \) \( -?\d+ \* \))(.*)$")


def main():
    path = sys.argv[1]
    with open(path) as handle:
        lines = handle.read().split("\n")

    tracks = None
    for line in lines:
        found = re.match(r"^TRACKS Y (-?\d+) DO (\d+) STEP (\d+) LAYER Metal5 ;", line)
        if found:
            tracks = [int(value) for value in found.groups()]
            break
    if tracks is None:
        print("no Metal5 tracks in %s" % path)
        return 1
    start, count, step = tracks

    # signal wire one track above a reserved track
    section = None
    net = None
    for index, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["NETS"]:
            section = "NETS"
            continue
        if words[:2] == ["END", "NETS"]:
            break
        if section != "NETS":
            continue
        if words[:1] == ["-"]:
            net = words[1] if "+ USE SIGNAL" in line else None
            continue
        found = SEGMENT.match(line)
        if net is None or not found:
            continue
        track = (int(found.group(2)) - start) // step
        if track % EVERY == 1 and track < count:
            reserved = start + (track - 1) * step
            lines[index] = "%s%d%s%s" % (found.group(1), reserved, found.group(3), found.group(4))
            with open(path, "w") as handle:
                handle.write("\n".join(lines))
            print("net %s: %s" % (net, lines[index].strip()))
            return 0
    print("no Metal5 signal wire beside a reserved track in %s" % path)
    return 1


if __name__ == "__main__":
    sys.exit(main())
