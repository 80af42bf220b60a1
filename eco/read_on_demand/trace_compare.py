#!/usr/bin/env python3
import argparse
import re
import sys

CLOCKS = ("core", "link", "cfg")
VALUE = re.compile(r"[0-9a-fA-FxXzZ]+")
PORT = re.compile(r"\b(input|output|inout)\s+(?:logic|wire|reg)?\s*(?:\[(\d+)\s*:\s*(\d+)\])?\s*(\w+)")


class TraceError(Exception):
    pass


def read_trace(path):
    try:
        with open(path) as trace:
            lines = trace.read().splitlines()
    except OSError as error:
        raise TraceError(f"{path}: {error.strerror}")
    if not lines:
        raise TraceError(f"{path}: empty")

    header = lines[0].split()
    if len(header) < 2 or header[0] != "ports":
        raise TraceError(f"{path}:1: no port list")
    ports = []
    for field in header[1:]:
        name, _, width = field.partition(":")
        if not name or not width.isdigit() or int(width) < 1:
            raise TraceError(f"{path}:1: bad port field {field!r}")
        ports.append((name, int(width)))

    # every value is printed at full width, so a short field is a broken line
    edges = []
    last_time = -1
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split()
        if len(fields) != len(ports) + 2 or fields[0] not in CLOCKS or not fields[1].isdigit():
            raise TraceError(f"{path}:{number}: cannot parse {line[:80]!r}")
        time = int(fields[1])
        if time < last_time:
            raise TraceError(f"{path}:{number}: time {time} before {last_time}")
        last_time = time
        for (name, width), value in zip(ports, fields[2:]):
            if len(value) != (width + 3) // 4 or not VALUE.fullmatch(value):
                raise TraceError(f"{path}:{number}: bad value {value!r} for {name}")
        edges.append((number, fields))
    if not edges:
        raise TraceError(f"{path}: no edges")
    return ports, edges


def module_ports(path, module):
    try:
        with open(path) as source:
            text = source.read()
    except OSError as error:
        raise TraceError(f"{path}: {error.strerror}")
    text = re.sub(r"//[^\n]*", "", text)
    match = re.search(rf"\bmodule\s+{module}\b.*?\)\s*\(\s*(.*?)\)\s*;", text, re.S)
    if not match:
        raise TraceError(f"{path}: no port list for module {module}")
    ports = []
    for direction, msb, lsb, name in PORT.findall(match.group(1)):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 1
        ports.append((name, width))
    if not ports:
        raise TraceError(f"{path}: no ports found in module {module}")
    return ports


def main():
    parser = argparse.ArgumentParser(description="Compare two port traces edge by edge.")
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--top", help="RTL file whose module must match the traced port list")
    parser.add_argument("--module", default="vdcm_edec")
    args = parser.parse_args()

    try:
        first_ports, first = read_trace(args.first)
        second_ports, second = read_trace(args.second)
        if args.top:
            expected = module_ports(args.top, args.module)
            if sorted(expected) != sorted(first_ports):
                missing = sorted(set(expected) - set(first_ports))
                extra = sorted(set(first_ports) - set(expected))
                raise TraceError(f"{args.first}: traced ports differ from {args.module}, missing {missing}, extra {extra}")
    except TraceError as error:
        print(f"TRACE ERROR: {error}")
        return 1

    if first_ports != second_ports:
        print("TRACE DIFFER: the two traces list different ports")
        return 1

    names = [name for name, _ in first_ports]
    for (number, a), (_, b) in zip(first, second):
        if a == b:
            continue
        if a[:2] != b[:2]:
            print(f"TRACE DIFFER at line {number}: {a[0]} edge at {a[1]} ps against {b[0]} edge at {b[1]} ps")
            return 1
        print(f"TRACE DIFFER at line {number}: {a[0]} edge at {a[1]} ps")
        for name, value_a, value_b in zip(names, a[2:], b[2:]):
            if value_a != value_b:
                print(f"  {name}: {value_a} against {value_b}")
        return 1

    if len(first) != len(second):
        print(f"TRACE DIFFER in length: {len(first)} edges against {len(second)}, "
              f"equal up to line {min(len(first), len(second)) + 1}")
        return 1

    print(f"TRACE MATCH: {len(first)} lines")
    return 0


if __name__ == "__main__":
    sys.exit(main())
