#!/usr/bin/env python3
"""Stream for the config reset sweep: two pictures of two 9-block slices at fill target 24."""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
import edec_model  # noqa: E402
import streamgen  # noqa: E402

PARAMETERS = (9, 2, 24)
PICTURES = 2
SEED = 31

# SLICE_BLOCKS, PICTURE_SLICES and FILL_TARGET after a config reset
REGISTER_RESET = (16, 1, 16)


def main():
    parser = argparse.ArgumentParser(description="write the config reset sweep's case")
    parser.add_argument("--out", required=True, help="folder that receives the case folder")
    parser.add_argument("--name", default="reset_sweep")
    arguments = parser.parse_args()

    case = streamgen.Case(arguments.name, SEED)
    slice_blocks, picture_slices, _ = PARAMETERS
    for _ in range(PICTURES):
        slices = [streamgen.profile_blocks(case.rng, slice_blocks, streamgen.TYPICAL_MODES, streamgen.TYPICAL_WIDTHS)
                  for _ in range(picture_slices)]
        case.picture(PARAMETERS, slices)
    case.write(arguments.out)

    # the first picture as a core that copied the register reset values would
    # decode it, so that a failing word can be traced to them
    try:
        words, _ = edec_model.decode(case.link, [REGISTER_RESET])
    except (edec_model.LinkUnderrun, RuntimeError):
        words = []
    with open(os.path.join(arguments.out, arguments.name, "reset_values.hex"), "w") as handle:
        handle.write("// the first picture decoded with the register reset values\n")
        handle.writelines("%040x\n" % word for word in words)
    print("%s: %d words with the register reset values %s" % (arguments.name, len(words), REGISTER_RESET))


if __name__ == "__main__":
    main()
