#!/usr/bin/env python3
# deliberate test fault: the first crossing bound of one core period is left
# at release 1.1's core period of 8.695 ns, in place

import re
import sys


def main():
    path = sys.argv[1]
    with open(path) as handle:
        text = handle.read()
    changed, count = re.subn(r"set_max_delay \$core_period ", "set_max_delay 8.695 ", text, count=1)
    if count != 1:
        print("no bound of one core period in %s" % path)
        return 1
    with open(path, "w") as handle:
        handle.write(changed)
    print("%s: one core-period bound set to 8.695 ns" % path)
    return 0


if __name__ == "__main__":
    sys.exit(main())
