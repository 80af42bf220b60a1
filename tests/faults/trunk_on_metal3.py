#!/usr/bin/env python3
# deliberate test fault: the longest horizontal Metal5 segment of a clock
# trunk net is moved to Metal3

import re
import sys

CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
SEGMENT = re.compile(r"^(\s*(?:\+ ROUTED|NEW) )Metal5( \( -?\d+ -?\d+ \) \( -?\d+ \* \).*)$")


def main():
    path = sys.argv[1]
    with open(path) as handle:
        lines = handle.read().split("\n")

    masters = {}
    section = None
    for line in lines:
        words = line.split()
        if words[:1] in (["COMPONENTS"], ["NETS"]):
            section = words[0]
        elif words[:1] == ["END"]:
            section = None
        elif section == "COMPONENTS" and words[:1] == ["-"]:
            masters[words[1]] = words[2]

    # longest Metal5 segment of a net that drives only buffers and inverters
    section = None
    longest = None
    for index, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["NETS"]:
            section = "NETS"
            continue
        if section != "NETS" or words[:1] != ["-"] or "+ USE CLOCK" not in line:
            continue
        loads = [(instance, pin) for instance, pin in CONNECTION.findall(line.split("+")[0])
                 if instance != "PIN" and pin == "A"]
        if not loads or not all(re.search(r"_(buf|inv)_", masters.get(instance, "")) for instance, _ in loads):
            continue
        for position in range(index + 1, len(lines)):
            if lines[position].lstrip().startswith("- ") or lines[position].startswith("END NETS"):
                break
            found = SEGMENT.match(lines[position])
            if found:
                x1, _, x2 = (int(value) for value in re.findall(r"-?\d+", found.group(2))[:3])
                if longest is None or abs(x2 - x1) > longest[0]:
                    longest = (abs(x2 - x1), position, words[1])

    if longest is None:
        print("no clock trunk net with a horizontal Metal5 segment in %s" % path)
        return 1
    _, position, net = longest
    found = SEGMENT.match(lines[position])
    lines[position] = found.group(1) + "Metal3" + found.group(2)
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    print("trunk net %s: %s" % (net, lines[position].strip()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
