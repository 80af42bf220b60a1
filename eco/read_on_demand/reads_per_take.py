#!/usr/bin/env python3
import argparse
import re
import sys

FIFO_LINE = re.compile(r"fifo([0-3]) reads_lo (\d+) reads_hi (\d+) takes (\d+)")
WRITES_LINE = re.compile(r"fifo([0-3]) writes_lo (\d+) writes_hi (\d+)")
CYCLES_LINE = re.compile(r"core_cycles (\d+)")


class CountsError(Exception):
    pass


def read_counts(path):
    try:
        with open(path) as counts:
            lines = counts.read().splitlines()
    except OSError as error:
        raise CountsError(f"{path}: {error.strerror}")

    cycles = None
    fifos = {}
    writes = {}
    for number, line in enumerate(lines, start=1):
        fifo = FIFO_LINE.fullmatch(line.strip())
        written = WRITES_LINE.fullmatch(line.strip())
        total = CYCLES_LINE.fullmatch(line.strip())
        if written:
            index, writes_lo, writes_hi = (int(value) for value in written.groups())
            if index in writes:
                raise CountsError(f"{path}:{number}: fifo{index} writes given twice")
            # both macros of a FIFO share one write enable
            if writes_lo != writes_hi:
                raise CountsError(f"{path}:{number}: fifo{index} macros written {writes_lo} and {writes_hi} times")
            writes[index] = writes_lo
        elif fifo:
            index, reads_lo, reads_hi, takes = (int(value) for value in fifo.groups())
            if index in fifos:
                raise CountsError(f"{path}:{number}: fifo{index} given twice")
            # both macros of a FIFO share one read enable
            if reads_lo != reads_hi:
                raise CountsError(f"{path}:{number}: fifo{index} macros read {reads_lo} and {reads_hi} times")
            fifos[index] = (reads_lo, takes)
        elif total and cycles is None:
            cycles = int(total.group(1))
        else:
            raise CountsError(f"{path}:{number}: cannot parse {line[:80]!r}")

    if cycles is None or cycles == 0:
        raise CountsError(f"{path}: no core cycle count")
    if sorted(fifos) != [0, 1, 2, 3]:
        raise CountsError(f"{path}: counts for fifo{sorted(set(range(4)) - set(fifos))} missing")
    if sorted(writes) != [0, 1, 2, 3]:
        raise CountsError(f"{path}: write counts for fifo{sorted(set(range(4)) - set(writes))} missing")
    for index, (_, takes) in fifos.items():
        if takes == 0:
            raise CountsError(f"{path}: fifo{index} took no word")
    return cycles, fifos, writes


def main():
    parser = argparse.ArgumentParser(description="Port B reads per word taken in one run.")
    parser.add_argument("counts")
    parser.add_argument("--max", type=float, default=1.1, help="highest total reads per take (default 1.1)")
    args = parser.parse_args()

    try:
        cycles, fifos, writes = read_counts(args.counts)
    except CountsError as error:
        print(f"READS PER TAKE ERROR: {error}")
        return 1

    print(f"{'fifo':<8}{'reads':>8}{'takes':>8}{'reads/take':>12}{'read %':>9}{'take %':>9}")
    for index in range(4):
        reads, takes = fifos[index]
        print(f"{'fifo' + str(index):<8}{reads:>8}{takes:>8}{reads / takes:>12.3f}"
              f"{100.0 * reads / cycles:>9.1f}{100.0 * takes / cycles:>9.1f}")
    reads = sum(reads for reads, _ in fifos.values())
    takes = sum(takes for _, takes in fifos.values())
    ratio = reads / takes
    print(f"{'total':<8}{reads:>8}{takes:>8}{ratio:>12.3f}")
    written = sum(writes.values())
    print(f"{cycles} core cycles, {2 * reads / cycles:.2f} macro reads and {2 * written / cycles:.2f} macro writes "
          f"per cycle")

    if ratio > args.max:
        print(f"READS PER TAKE FAIL: {ratio:.3f} above {args.max}")
        return 1
    print(f"READS PER TAKE PASS: {ratio:.3f} at most {args.max}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
