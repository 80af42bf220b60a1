#!/usr/bin/env python3
# deliberate test fault: one pin of the ECO layout moves to another net in
# the DEF, as a wrong connection in the ECO script would leave it. the pin's
# new net is the one that a second instance's pin is on.

import argparse
import re
import sys


def escape(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("instance")
    parser.add_argument("pin")
    parser.add_argument("like_instance")
    parser.add_argument("like_pin")
    args = parser.parse_args()

    with open(args.def_file) as handle:
        text = handle.read()
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    nets = text[start:end]

    moved = f"( {escape(args.instance)} {args.pin} )"
    target = f"( {escape(args.like_instance)} {args.like_pin} )"
    if nets.count(moved) != 1 or nets.count(target) != 1:
        print(f"found {moved} {nets.count(moved)} times and {target} {nets.count(target)} times")
        return 1
    nets = nets.replace(" " + moved, "", 1)
    nets = nets.replace(target, target + " " + moved, 1)
    with open(args.def_file, "w") as handle:
        handle.write(text[:start] + nets + text[end:])
    net = re.search(r"\n\s*- (\S+)[^\n]*" + re.escape(target), nets).group(1)
    print(f"{args.instance}/{args.pin} moved to net {net}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
