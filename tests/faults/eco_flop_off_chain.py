#!/usr/bin/env python3
# deliberate test fault: the last new flop of the config chain's ECO segment
# is left out of the chain. the flop after the segment takes its scan input
# from the one before it, so the left-out flop's scan output reaches nothing.
# usage: eco_flop_off_chain.py NETLIST [AFTER LEFT_OUT], where the two name
# registers (release 1.1's u_regs.cfg_rdata[5] and u_regs.stream_error by
# default)

import re
import sys

AFTER = r"\\u_regs\.cfg_rdata\[5\]\$\S*"
LEFT_OUT = r"\\u_regs\.stream_error\$\S*"


def scan_input(text, instance):
    match = re.search(r"\n\s*sg13g2_sdf\w+\s+" + instance + r"\s*\((.*?)\);", text, re.DOTALL)
    if match is None:
        raise SystemExit(f"no scan flop {instance}")
    pin = re.search(r"\.SCD\(([^()]*)\)", match.group(1))
    return match.start(1) + pin.start(1), match.start(1) + pin.end(1), pin.group(1)


def main():
    path = sys.argv[1]
    global AFTER, LEFT_OUT
    if len(sys.argv) == 4:
        AFTER = re.escape("\\" + sys.argv[2]) + r"\$\S*"
        LEFT_OUT = re.escape("\\" + sys.argv[3]) + r"\$\S*"
    elif len(sys.argv) != 2:
        raise SystemExit("usage: eco_flop_off_chain.py NETLIST [AFTER LEFT_OUT]")
    with open(path) as handle:
        text = handle.read()
    _, _, behind = scan_input(text, LEFT_OUT)
    start, end, old = scan_input(text, AFTER)
    text = text[:start] + behind + text[end:]
    with open(path, "w") as handle:
        handle.write(text)
    print(f"the flop after the segment takes its scan input from {behind.strip()} instead of {old.strip()}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
