#!/usr/bin/env python3
"""Cells of the patched synthesis that serve the stream error change.

The ECO can attach new logic only to registers and ports, whose names the
layout keeps, so its budget counts the new registers' whole fan-in back to
them, and the growth of the read data cone.
"""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
OUTPUTS = {"X", "Y", "Q", "Q_N", "L_HI", "L_LO", "A_DOUT", "B_DOUT"}


def read_netlist(path):
    cells = {}
    with open(path) as handle:
        text = handle.read()
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        cells[name.strip()] = (master, pins)
    return cells


def register_name(instance):
    return re.sub(r"\$.*$", "", instance.lstrip("\\"))


def drivers(cells):
    driven = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUTS or pin.startswith(("A_DOUT", "B_DOUT")):
                driven[net] = name
    return driven


def readers(cells):
    read = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin not in OUTPUTS:
                read.setdefault(net, set()).add(name)
    return read


def is_register(master):
    return "df" in master or master.startswith("RM_")


def cone(cells, driven, start_nets):
    """Gates that feed the nets, back to registers and ports."""
    found = set()
    queue = list(start_nets)
    while queue:
        net = queue.pop()
        gate = driven.get(net)
        if gate is None or gate in found or is_register(cells[gate][0]):
            continue
        found.add(gate)
        for pin, input_net in cells[gate][1].items():
            if pin not in OUTPUTS:
                queue.append(input_net)
    return found


def exclusive(cells, read, gates, sinks):
    """Gates of a cone whose outputs feed nothing outside the cone and its sinks."""
    inside = set(gates)
    changed = True
    while changed:
        changed = False
        for gate in list(inside):
            for pin, net in cells[gate][1].items():
                if pin in OUTPUTS and any(reader not in inside and reader not in sinks for reader in read.get(net, ())):
                    inside.discard(gate)
                    changed = True
                    break
    return inside


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("release", help="release 1.0 synthesis netlist")
    parser.add_argument("patched", help="patched synthesis netlist")
    parser.add_argument("--read-data", default="u_regs.cfg_rdata[")
    arguments = parser.parse_args()

    release = read_netlist(arguments.release)
    patched = read_netlist(arguments.patched)
    old_registers = {register_name(name) for name, (master, _) in release.items() if is_register(master)}
    new_registers = sorted(name for name, (master, _) in patched.items()
                           if is_register(master) and register_name(name) not in old_registers)

    driven = drivers(patched)
    read = readers(patched)
    inputs = [net for name in new_registers for pin, net in patched[name][1].items() if pin not in OUTPUTS and pin != "CLK"]
    fan_in = cone(patched, driven, inputs)
    new_logic = exclusive(patched, read, fan_in, set(new_registers))

    # read data: the growth of the read data's whole cone, since the address
    # decode is shared by every bit
    def read_cone(cells):
        registers = [cell for cell in cells if register_name(cell).startswith(arguments.read_data)]
        return cone(cells, drivers(cells), [cells[register][1]["D"] for register in registers])
    before = len(read_cone(release))
    after = len(read_cone(patched))
    read_growth = max(after - before, 0)
    print(f"read data cone: {before} cells in release 1.0, {after} patched")

    print(f"new registers: {len(new_registers)}")
    for name in new_registers:
        print(f"  {register_name(name)} ({patched[name][0]})")
    print(f"gates that serve only the new registers: {len(new_logic)}")
    print(f"gates of their whole fan-in back to registers and ports: {len(fan_in)}")
    print(f"growth of the read data cone: {read_growth}")
    print(f"synthesis share, shared fan-in rebuilt: {len(new_registers) + len(fan_in) + read_growth}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
