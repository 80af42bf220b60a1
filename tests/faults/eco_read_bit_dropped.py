#!/usr/bin/env python3
# deliberate test fault: cfg_rdata[8] takes its old D net again, as if the
# ECO had left out its OR with the REVISION read, so REVISION reads 0x001

import re
import sys


def main():
    path = sys.argv[1]
    with open(path) as handle:
        text = handle.read()
    gate = re.search(r"sg13g2_or2_1 \\u_regs\.eco_read_data_8_gate\s*\((.*?)\);", text, re.DOTALL)
    if gate is None:
        print(f"no read data gate of bit 8 in {path}")
        return 1
    old_net = re.search(r"\.A\(([^()]*)\)", gate.group(1)).group(1).strip()
    start = text.index("sg13g2_sdfrbpq_1 \\u_regs.cfg_rdata[8]$")
    end = text.index(");", start)
    flop = re.sub(r"\.D\([^()]*\)", f".D({old_net} )", text[start:end])
    with open(path, "w") as handle:
        handle.write(text[:start] + flop + text[end:])
    print(f"u_regs.cfg_rdata[8] takes D from {old_net} again")
    return 0


if __name__ == "__main__":
    sys.exit(main())
