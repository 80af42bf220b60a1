#!/usr/bin/env python3
"""Streams for the reset crossing tests: one picture of two 9-block slices at
fill target 24, the second with one reserved header."""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
import streamgen  # noqa: E402

PARAMETERS = (9, 2, 24)
SEED = 53
CLEAN_MODES = [(60, 0), (25, 1), (15, 2)]

# the reserved header stands in the fifth block of the first slice, so that
# the core is still decoding when its flag is set
RESERVED_MODE = 3
RESERVED_BLOCK = 4


def write_case(root, name, reserved):
    case = streamgen.Case(name, SEED)
    slice_blocks, picture_slices, _ = PARAMETERS
    slices = [streamgen.profile_blocks(case.rng, slice_blocks, CLEAN_MODES, streamgen.TYPICAL_WIDTHS)
              for _ in range(picture_slices)]
    if reserved:
        slices[0][RESERVED_BLOCK]["mode"] = RESERVED_MODE
    case.picture(PARAMETERS, slices)
    case.write(root)

    modes = [block["mode"] for blocks in slices for block in blocks]
    print("%s: reserved headers at blocks %s" % (name, [index for index, mode in enumerate(modes)
                                                        if mode == RESERVED_MODE] or "none"))


def main():
    parser = argparse.ArgumentParser(description="write the reset crossing tests' cases")
    parser.add_argument("--out", required=True, help="folder that receives the case folders")
    arguments = parser.parse_args()

    write_case(arguments.out, "start", False)
    write_case(arguments.out, "error", True)


if __name__ == "__main__":
    main()
