#!/usr/bin/env python3
# deliberate test fault: the scan data inputs of the first two scan flops of
# the netlist are swapped, as a wrong stitching order would leave them

import re
import sys

SCAN_INPUT = re.compile(r"\.SCD\(([^()]*)\)")


def main():
    path = sys.argv[1]
    with open(path) as handle:
        text = handle.read()
    found = list(SCAN_INPUT.finditer(text))
    if len(found) < 2 or found[0].group(1).strip() == found[1].group(1).strip():
        print("no two scan flops with their own scan inputs in %s" % path)
        return 1
    first, second = found[0], found[1]
    text = (text[:first.start(1)] + second.group(1) + text[first.end(1):second.start(1)]
            + first.group(1) + text[second.end(1):])
    with open(path, "w") as handle:
        handle.write(text)
    print("scan inputs %s and %s swapped" % (first.group(1).strip(), second.group(1).strip()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
