#!/usr/bin/env python3
# deliberate test fault: the SRAM macro of substream 0, bits 31:0, is mirrored
# about its horizontal axis in place

import re
import sys

MACRO = re.compile(r"^(\s*- u_fifo0\.u_sram_lo\.u_macro \S+ \+ FIXED \( -?\d+ -?\d+ \) )(N|FS)( ;.*)$")


def main():
    path = sys.argv[1]
    with open(path) as handle:
        lines = handle.read().split("\n")
    for index, line in enumerate(lines):
        found = MACRO.match(line)
        if found:
            orient = "FS" if found.group(2) == "N" else "N"
            lines[index] = found.group(1) + orient + found.group(3)
            with open(path, "w") as handle:
                handle.write("\n".join(lines))
            print(lines[index].strip())
            return 0
    print("no fixed macro u_fifo0.u_sram_lo.u_macro in %s" % path)
    return 1


if __name__ == "__main__":
    sys.exit(main())
