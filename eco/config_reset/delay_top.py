#!/usr/bin/env python3
"""Copy of the vdcm_edec top level in which the synchronized config reset
reaches every user but the register file a fixed time late."""

import argparse
import os
import re
import sys

RESET_INSTANCE = "u_rst_cfg"
RESET_OUTPUT = "rst_out_n"
REGISTER_INSTANCE = "u_regs"
DELAYED_SUFFIX = "_delayed"


def fail(message):
    print("delay_top: %s" % message, file=sys.stderr)
    sys.exit(1)


def code_only(text):
    """The text with comments and strings blanked, at the same offsets."""
    pattern = re.compile(r'//[^\n]*|/\*.*?\*/|"(?:\\.|[^"\\])*"', re.S)
    return pattern.sub(lambda match: re.sub(r"[^\n]", " ", match.group(0)), text)


def instance_span(code, instance):
    """Start and end offsets of an instance, from its module name to the closing semicolon."""
    pattern = re.compile(r"\b\w+\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?\b%s\s*\(" % instance)
    matches = list(pattern.finditer(code))
    if len(matches) != 1:
        fail("found %d instances named %s" % (len(matches), instance))
    start = matches[0].start()
    depth = 0
    for position in range(matches[0].end() - 1, len(code)):
        if code[position] == "(":
            depth += 1
        elif code[position] == ")":
            depth -= 1
            if depth == 0:
                end = code.find(";", position)
                if end < 0 or code[position + 1:end].strip():
                    break
                return start, end + 1
    fail("instance %s is not closed" % instance)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("rtl", help="RTL folder holding vdcm_edec.sv")
    parser.add_argument("out", help="file to write")
    parser.add_argument("--delay", type=float, default=3.0, help="delay in ns (default 3)")
    arguments = parser.parse_args()

    source = os.path.join(arguments.rtl, "vdcm_edec.sv")
    if not os.path.isfile(source):
        fail("no %s" % source)
    with open(source) as handle:
        text = handle.read()
    code = code_only(text)

    if re.search(r"\.\s*\*", code):
        fail("a wildcard port connection hides the users of the config reset")

    # config reset net
    reset_start, reset_end = instance_span(code, RESET_INSTANCE)
    match = re.search(r"\.\s*%s\s*\(\s*(\w+)\s*\)" % RESET_OUTPUT, code[reset_start:reset_end])
    if not match:
        fail("no plain net on .%s of %s" % (RESET_OUTPUT, RESET_INSTANCE))
    net = match.group(1)
    delayed = net + DELAYED_SUFFIX
    if re.search(r"\b%s\b" % delayed, code):
        fail("%s already exists" % delayed)

    # register file connection
    register_start, register_end = instance_span(code, REGISTER_INSTANCE)
    ports = re.findall(r"\.\s*(\w+)\s*\(\s*%s\s*\)" % net, code[register_start:register_end])
    if not ports:
        fail("%s has no port connected to %s" % (REGISTER_INSTANCE, net))

    # declaration
    declaration = re.search(r"\b(?:logic|wire)\b(?:\s*\[[^\]]*\])?\s+(?:\w+\s*,\s*)*%s\b[^;=]*;" % net, code)
    if not declaration:
        fail("no declaration of %s" % net)

    # every other use, port names of other instances aside
    uses = []
    for match in re.finditer(r"\b%s\b" % net, code):
        position = match.start()
        if reset_start <= position < reset_end or register_start <= position < register_end:
            continue
        if declaration.start() <= position < declaration.end():
            continue
        before = code[:position].rstrip()
        after = code[match.end():].lstrip()
        if before.endswith(".") and after.startswith("("):
            continue
        uses.append((match.start(), match.end(), before.endswith(".")))

    lines = [text.count("\n", 0, start) + 1 for start, _, _ in uses]
    pieces = []
    last = 0
    for start, end, implicit in uses:
        pieces.append(text[last:start])
        pieces.append("%s (%s)" % (net, delayed) if implicit else delayed)
        last = end
    pieces.append(text[last:])
    text = "".join(pieces)

    if uses:
        insert = text.find(";", declaration.start()) + 1
        copy = ("\n\n  // the core side sees the config reset late\n"
                "  logic %s;\n\n"
                "  assign #(%gns) %s = %s;" % (delayed, arguments.delay, delayed, net))
        text = text[:insert] + copy + text[insert:]

    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w") as handle:
        handle.write(text)

    print("delay_top: %s from %s reaches %s.%s at once; other uses delayed by %g ns: %d%s"
          % (net, RESET_INSTANCE, REGISTER_INSTANCE, "/".join(ports), arguments.delay, len(uses),
             " (source lines %s)" % ", ".join(str(line) for line in lines) if lines else ""))


if __name__ == "__main__":
    main()
