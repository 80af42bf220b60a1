#!/usr/bin/env python3
# deliberate test fault: the scan enable of one flop in the middle of the
# netlist is tied low, so that it captures its functional input while the
# others shift. the chains still trace, and only the shift simulation sees it

import re
import sys

SCAN_ENABLE = re.compile(r"\.SCE\(([^()]*)\)")


def main():
    path = sys.argv[1]
    with open(path) as handle:
        text = handle.read()
    found = list(SCAN_ENABLE.finditer(text))
    if not found:
        print("no scan enable in %s" % path)
        return 1
    middle = found[len(found) // 2]
    text = text[:middle.start(1)] + "1'b0" + text[middle.end(1):]
    with open(path, "w") as handle:
        handle.write(text)
    line = text.count("\n", 0, middle.start()) + 1
    print("scan enable %s tied low at line %d" % (middle.group(1).strip(), line))
    return 0


if __name__ == "__main__":
    sys.exit(main())
