#!/usr/bin/env python3
# deliberate test fault: the first Metal5 obstruction of the LEF abstract is
# stretched 1 um north, over the slot of the reserved track above it

import re
import sys

RECT = re.compile(r"^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(\s*;.*)$")


def main():
    path = sys.argv[1]
    with open(path) as handle:
        lines = handle.read().split("\n")

    in_obstructions = False
    layer = None
    for index, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["OBS"]:
            in_obstructions = True
        elif in_obstructions and words[:1] == ["LAYER"]:
            layer = words[1]
        elif in_obstructions and layer == "Metal5" and RECT.match(line):
            found = RECT.match(line)
            top = float(found.group(5)) + 1.0
            lines[index] = "%s%s %s %s %.3f%s" % (found.group(1), found.group(2), found.group(3),
                                                  found.group(4), top, found.group(6))
            with open(path, "w") as handle:
                handle.write("\n".join(lines))
            print("stretched %s" % line.strip())
            return 0
    print("no Metal5 obstruction in %s" % path)
    return 1


if __name__ == "__main__":
    sys.exit(main())
