#!/usr/bin/env python3
"""Whole-picture rate cases whose bits sit mostly in one substream."""

import argparse
import os
import shutil
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import edec_model  # noqa: E402
import streamgen  # noqa: E402

# transform blocks without flatness; per component lane the widths that each
# group draws from, None for a skipped group
STREAMS = {
    "single_6_7": [[6, 7], [None], [None]],
    "single_4_5": [[4, 5], [None], [None]],
    "luma_4_5": [[4, 5], [1], [1]],
}
SLICE_BLOCKS = 320
SLICES = 3
PICTURES = 2


def blocks(rng, count, choices):
    result = []
    for _ in range(count):
        table = [[rng.choice(choices[lane]) for _ in range(4)] for lane in range(3)]
        result.append(streamgen.make_block(rng, edec_model.TRANSFORM, table, flat=0))
    return result


def heavy_case(stream, fill_target, name):
    case = streamgen.Case(name, 20)
    every_block = []
    for _ in range(PICTURES):
        slices = [blocks(case.rng, SLICE_BLOCKS, STREAMS[stream]) for _ in range(SLICES)]
        every_block += [block for blocks_of_slice in slices for block in blocks_of_slice]
        case.picture((SLICE_BLOCKS, SLICES, fill_target), slices)
    print("%s: stream %s, fill target %d, %.2f bits per pixel with headers"
          % (name, stream, fill_target, streamgen.data_bits(every_block) / (16.0 * len(every_block))))
    return case


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stream", choices=sorted(STREAMS), default="single_6_7")
    parser.add_argument("--fill-target", type=int, default=64)
    parser.add_argument("--name", default="picture_rate_heavy")
    parser.add_argument("--out", required=True, help="cases folder")
    arguments = parser.parse_args()

    directory = os.path.join(arguments.out, arguments.name)
    if os.path.isdir(directory):
        shutil.rmtree(directory)
    heavy_case(arguments.stream, arguments.fill_target, arguments.name).write(arguments.out)


if __name__ == "__main__":
    main()
