#!/usr/bin/env python3
# deliberate test fault: the out_valid pin is moved 2 um north along the east
# edge, in place

import re
import sys

PIN = re.compile(r"(\+\s+(?:PLACED|FIXED)\s+\(\s*)(-?\d+)(\s+)(-?\d+)(\s*\))")
SHIFT = 2000


def main():
    path = sys.argv[1]
    with open(path) as handle:
        text = handle.read()
    start = text.find("- out_valid + NET out_valid")
    end = text.find(";", start)
    if start < 0 or end < 0:
        print("no pin out_valid in %s" % path)
        return 1
    record = text[start:end]
    found = PIN.search(record)
    if not found:
        print("pin out_valid is not placed in %s" % path)
        return 1
    moved = "%s%s%s%d%s" % (found.group(1), found.group(2), found.group(3), int(found.group(4)) + SHIFT, found.group(5))
    record = record[:found.start()] + moved + record[found.end():]
    with open(path, "w") as handle:
        handle.write(text[:start] + record + text[end:])
    print("out_valid: %s" % moved)
    return 0


if __name__ == "__main__":
    sys.exit(main())
