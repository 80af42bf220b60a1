#!/usr/bin/env python3
"""Checks that every SRAM macro's read port meets registers with no logic between.

B_MEN, B_REN and every B_ADDR bit must be driven by a register output through
buffers, inverters and delay cells alone, so that no decision logic reaches
them, and every B_DOUT bit must reach register data
inputs through buffers and delay cells alone. Prints each fault and exits 1 on
any, and 2 when the layout has no macro of the given master.

usage: sram_pins.py LAYOUT.def [--master NAME]
"""

import argparse
import re
import sys

REGISTER = re.compile(r"^sg13g2_s?dfrbpq?_\d+$")
BUFFER = re.compile(r"^sg13g2_(buf_\d+|dlygate4sd\d_1)$")
INVERTER = re.compile(r"^sg13g2_inv_\d+$")
PASSIVE = re.compile(r"^sg13g2_(antennanp|fill_\d+|decap_\d+)$")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
READ_CONTROLS = re.compile(r"^B_(MEN|REN|ADDR\[\d+\])$")
READ_DATA = re.compile(r"^B_DOUT\[\d+\]$")


def read_def(path):
    masters = {}
    nets = {}
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("COMPONENTS "):
                section = "components"
                continue
            if stripped.startswith("NETS "):
                section = "nets"
                continue
            if stripped.startswith("END "):
                section = None
                statement = ""
                continue
            if section is None:
                continue
            statement += " " + stripped
            if not stripped.endswith(";"):
                continue
            text = statement.strip()
            statement = ""
            if not text.startswith("-"):
                continue
            fields = text.split()
            if section == "components":
                masters[fields[1].replace("\\", "")] = fields[2]
            else:
                # connections come before the first '+' of the routing
                head = text.split(" + ")[0]
                pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                nets[fields[1]] = [(inst.replace("\\", ""), pin) for inst, pin in pins if inst != "PIN"]
    return masters, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout")
    parser.add_argument("--master", default="RM_IHPSG13_2P_256x32_c2_bm_bist")
    args = parser.parse_args()

    masters, nets = read_def(args.layout)
    net_of = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            net_of[(inst, pin)] = net

    macros = sorted(name for name, master in masters.items() if master == args.master)
    if not macros:
        print(f"sram_pins: no {args.master} in {args.layout}")
        return 2

    def driver(net):
        for inst, pin in nets.get(net, []):
            if pin in OUTPUT_PINS or (masters.get(inst) == args.master and pin.startswith(("A_DOUT", "B_DOUT"))):
                return inst, pin
        return None

    faults = []
    checked = 0
    for macro in macros:
        pins = sorted(pin for (inst, pin) in net_of if inst == macro)
        for pin in pins:
            net = net_of[(macro, pin)]
            if READ_CONTROLS.match(pin):
                checked += 1
                path = []
                while True:
                    source = driver(net)
                    if source is None:
                        faults.append(f"{macro}/{pin}: net {net} has no cell driver (a port or open)")
                        break
                    inst, out_pin = source
                    master = masters[inst]
                    path.append(f"{inst} ({master})")
                    if REGISTER.match(master) and out_pin == "Q":
                        break
                    if BUFFER.match(master) or INVERTER.match(master):
                        net = net_of.get((inst, "A"))
                        if net is None:
                            faults.append(f"{macro}/{pin}: buffer {inst} has no input net")
                            break
                        continue
                    faults.append(f"{macro}/{pin}: driven through logic: {' <- '.join(path)}")
                    break
            elif READ_DATA.match(pin):
                checked += 1
                pending = [net]
                seen = set()
                registers = 0
                while pending:
                    current = pending.pop()
                    if current in seen:
                        continue
                    seen.add(current)
                    for inst, load_pin in nets.get(current, []):
                        if inst == macro:
                            continue
                        master = masters.get(inst, "")
                        if PASSIVE.match(master):
                            continue
                        if REGISTER.match(master) and load_pin == "D":
                            registers += 1
                        elif BUFFER.match(master) and load_pin == "A":
                            pending.append(net_of.get((inst, "X")))
                        else:
                            faults.append(f"{macro}/{pin}: reaches {inst} ({master}) pin {load_pin}")
                if registers == 0:
                    faults.append(f"{macro}/{pin}: reaches no register")

    for fault in faults:
        print(fault)
    print(f"sram_pins: {len(macros)} macros, {checked} read port pins, {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
