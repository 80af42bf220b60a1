#!/usr/bin/env python3
"""Trace the scan chains of a netlist from scan_in to scan_out."""

import argparse
import collections
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S",
                   re.DOTALL)
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "supply0", "supply1"}


def tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if not token.startswith(("//", "/*")):
            yield token


# kit models
# a cell is a buffer or an inverter when its function is one buf or not
# primitive from its input to its output, and a scan flop when it has SCD
def read_models(paths):
    cells = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"\bmodule\s+(\w+)\s*\((.*?)\)\s*;(.*?)\bendmodule", text, re.DOTALL):
            name, body = match.group(1), match.group(3)
            body = re.sub(r"\bspecify\b.*?\bendspecify\b", "", body, flags=re.DOTALL)
            body = re.sub(r"//[^\n]*", "", body)
            inputs = re.findall(r"\binput\s+(?:\[[^\]]*\]\s*)?([^;]+);", body)
            outputs = re.findall(r"\boutput\s+(?:\[[^\]]*\]\s*)?([^;]+);", body)
            inputs = [pin.strip() for group in inputs for pin in group.split(",")]
            outputs = [pin.strip() for group in outputs for pin in group.split(",")]
            gates = re.findall(r"^\s*(\w+)\s*\(([^()]*)\)\s*;", body, re.MULTILINE)
            kind = "other"
            if "SCD" in inputs and "Q" in outputs:
                kind = "scan_flop"
            elif len(inputs) == 1 and len(outputs) == 1 and len(gates) == 1:
                primitive, pins = gates[0][0], [pin.strip() for pin in gates[0][1].split(",")]
                if pins == [outputs[0], inputs[0]] and primitive in ("buf", "not"):
                    kind = "buffer" if primitive == "buf" else "inverter"
            cells[name] = {"kind": kind, "inputs": inputs, "outputs": outputs}
    return cells


# netlist
# a connection is a scalar net, a bus bit or a constant. concatenations only
# reach macro buses and are left out.
def read_netlist(path, top):
    with open(path) as handle:
        stream = list(tokens(handle.read()))

    ports = {}
    instances = {}
    index = 0
    in_top = False
    while index < len(stream):
        token = stream[index]
        if token == "module":
            in_top = stream[index + 1] == top
            while stream[index] != ";":
                index += 1
            index += 1
            continue
        if token == "endmodule":
            in_top = False
            index += 1
            continue
        if not in_top:
            index += 1
            continue
        if token in DECLARATIONS:
            end = stream.index(";", index)
            if token in ("input", "output", "inout"):
                declaration = stream[index + 1:end]
                width = None
                if declaration[0] == "[":
                    width = (int(declaration[1]), int(declaration[3]))
                    declaration = declaration[5:]
                for name in declaration:
                    if name == ",":
                        continue
                    if width is None:
                        ports[name] = token
                    else:
                        low, high = min(width), max(width)
                        for bit in range(low, high + 1):
                            ports[f"{name}[{bit}]"] = token
            index = end + 1
            continue
        if token == "assign":
            raise SystemExit(f"{path}: assign statements are not traced")

        master, name = stream[index], stream[index + 1]
        if stream[index + 2] != "(":
            raise SystemExit(f"{path}: cannot read the statement at {master} {name}")
        index += 3
        pins = {}
        while stream[index] != ")":
            if stream[index] == ",":
                index += 1
                continue
            if stream[index] != ".":
                raise SystemExit(f"{path}: {name} has a connection by order")
            pin = stream[index + 1]
            index += 3
            depth = 1
            expression = []
            while True:
                token = stream[index]
                if token == "(":
                    depth += 1
                elif token == ")":
                    depth -= 1
                    if depth == 0:
                        break
                expression.append(token)
                index += 1
            index += 1
            if len(expression) == 1 and not re.match(r"\d", expression[0]):
                pins[pin] = expression[0]
            elif len(expression) == 4 and expression[1] == "[" and expression[3] == "]":
                pins[pin] = f"{expression[0]}[{expression[2]}]"
        index += 2
        instances[name] = (master, pins)
    return ports, instances


def trace(ports, instances, cells, chain_count):
    loads = collections.defaultdict(list)
    for name, (master, pins) in instances.items():
        cell = cells.get(master)
        if cell is None:
            continue
        for pin, net in pins.items():
            if pin in cell["inputs"]:
                loads[net].append((name, pin))

    scan_flops = {name for name, (master, _) in instances.items()
                  if cells.get(master, {}).get("kind") == "scan_flop"}
    unknown = sorted({master for master, _ in instances.values() if master not in cells})
    chains = []
    faults = []
    seen = {}

    # next scan flop behind a net, through buffers and inverters
    def reach(net):
        found = []
        outputs = []
        pending = [(net, 0)]
        visited = set()
        while pending:
            current, inversion = pending.pop()
            if current in visited:
                continue
            visited.add(current)
            if current.startswith("scan_out[") and ports.get(current) == "output":
                outputs.append((current, inversion))
            for name, pin in loads.get(current, []):
                master, pins = instances[name]
                kind = cells[master]["kind"]
                if kind == "scan_flop" and pin == "SCD":
                    found.append((name, inversion))
                elif kind in ("buffer", "inverter"):
                    output = pins.get(cells[master]["outputs"][0])
                    if output is not None:
                        pending.append((output, inversion ^ (kind == "inverter")))
        return found, outputs

    for chain in range(chain_count):
        start = f"scan_in[{chain}]"
        end = f"scan_out[{chain}]"
        if ports.get(start) != "input" or ports.get(end) != "output":
            faults.append(f"chain {chain}: {start} or {end} is not a port")
            chains.append(None)
            continue
        members = []
        inversion = 0
        net = start
        while True:
            found, outputs = reach(net)
            behind = members[-1] if members else start
            if len(found) > 1:
                names = ", ".join(name for name, _ in found)
                faults.append(f"chain {chain}: {behind} feeds the scan input of {len(found)} flops ({names})")
                members = None
                break
            if found and outputs:
                faults.append(f"chain {chain}: {behind} feeds both {found[0][0]} and {outputs[0][0]}")
                members = None
                break
            if outputs:
                if outputs[0][0] != end or len(outputs) > 1:
                    ports_reached = ", ".join(port for port, _ in outputs)
                    faults.append(f"chain {chain}: {behind} reaches {ports_reached}")
                    members = None
                elif not members:
                    faults.append(f"chain {chain}: {start} reaches {end} through no flop")
                    members = None
                else:
                    inversion ^= outputs[0][1]
                break
            if not found:
                faults.append(f"chain {chain}: {behind} reaches no scan input and no scan_out")
                members = None
                break
            flop, step_inversion = found[0]
            if flop in seen:
                faults.append(f"chain {chain}: {flop} is reached twice (chain {seen[flop]})")
                members = None
                break
            seen[flop] = chain
            members.append(flop)
            inversion ^= step_inversion
            net = instances[flop][1].get("Q")
            if net is None:
                faults.append(f"chain {chain}: {flop} has no Q net")
                members = None
                break
        chains.append(None if members is None else {"members": members, "inversion": inversion})

    stray = sorted(scan_flops - set(seen))
    if stray and all(chains):
        faults.append(f"{len(stray)} scan flops lie on no chain: {', '.join(stray[:5])}"
                      + (" ..." if len(stray) > 5 else ""))
    return chains, faults, unknown, len(scan_flops)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--models", nargs="+", required=True, help="Verilog models of the kit's cells")
    parser.add_argument("--top", default="vdcm_edec")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--plusargs", help="file that receives the lengths as simulator plusargs")
    args = parser.parse_args()

    cells = read_models(args.models)
    ports, instances = read_netlist(args.netlist, args.top)
    chains, faults, unknown, flop_count = trace(ports, instances, cells, args.chains)

    print(f"netlist {args.netlist}: {len(instances)} instances, {flop_count} scan flops")
    if unknown:
        print(f"masters without a model, not traced through: {' '.join(unknown)}")
    print(f"{'chain':>5} {'flops':>6} {'inverted':>8}  first / last")
    for chain, result in enumerate(chains):
        if result is None:
            print(f"{chain:>5} {'-':>6} {'-':>8}  not traced")
            continue
        members = result["members"]
        print(f"{chain:>5} {len(members):>6} {result['inversion']:>8}  {members[0]} / {members[-1]}")
    traced = sum(len(result["members"]) for result in chains if result)
    print(f"flops on chains: {traced} of {flop_count}")

    if args.plusargs:
        with open(args.plusargs, "w") as handle:
            handle.write(f"// written by tb/scan_chains.py from {args.netlist}\n")
            for chain, result in enumerate(chains):
                if result is not None:
                    handle.write(f"+scan_length_{chain}={len(result['members'])}\n")
                    handle.write(f"+scan_inversion_{chain}={result['inversion']}\n")

    for fault in faults:
        print(f"fault: {fault}")
    print("SCAN TRACE " + ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
