#!/usr/bin/env python3
"""Copy of the vdcm_edec RTL in which the core reset reaches the reset and
clear inputs of one synchronizer instance a fixed time late, as a layout may
order the edges of that reset."""

import argparse
import glob
import os
import re
import shutil
import sys

TOP = "vdcm_edec"
LITERAL = re.compile(r"\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\b\d+\b")
IDENTIFIER = re.compile(r"\b[A-Za-z_]\w*\b")
CONNECTION = re.compile(r"\.\s*(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)")


def fail(message):
    print("delay_clear: %s" % message, file=sys.stderr)
    sys.exit(1)


def code_only(text):
    """The text with comments and strings blanked, at the same offsets."""
    pattern = re.compile(r'//[^\n]*|/\*.*?\*/|"(?:\\.|[^"\\])*"', re.S)
    return pattern.sub(lambda match: re.sub(r"[^\n]", " ", match.group(0)), text)


class Module:
    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            self.text = handle.read()
        self.code = code_only(self.text)
        names = re.findall(r"\bmodule\s+(\w+)", self.code)
        if len(names) != 1:
            fail("%s holds %d modules" % (path, len(names)))
        self.name = names[0]
        self.inputs = set()
        for match in re.finditer(r"\binput\b([^;,)]*?)(\w+)\s*(?=[,)])", self.code):
            self.inputs.add(match.group(2))
        self.assigns = {}
        for match in re.finditer(r"\bassign\s+(\w+)\s*=\s*([^;]+);", self.code):
            self.assigns.setdefault(match.group(1), []).append(match.group(2))

    def instances(self, pattern):
        """(module, name, start, end, connections) of every instance whose name matches."""
        found = []
        header = re.compile(r"\b(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?\b(%s)\s*\(" % pattern)
        for match in header.finditer(self.code):
            if match.group(1) in ("module", "assign", "begin", "end", "else"):
                continue
            depth = 0
            for position in range(match.end() - 1, len(self.code)):
                if self.code[position] == "(":
                    depth += 1
                elif self.code[position] == ")":
                    depth -= 1
                    if depth == 0:
                        break
            end = self.code.find(";", position)
            if end < 0 or self.code[position + 1:end].strip():
                continue
            body = self.code[match.end():position]
            connections = [(port, expression.strip(), match.end() + found_at.start(2))
                           for found_at in CONNECTION.finditer(body)
                           for port, expression in [found_at.groups()]]
            found.append((match.group(1), match.group(2), match.start(), end + 1, connections))
        return found

    def leaves(self, expression, seen=None):
        """Nets of the module that an expression depends on, through its assigns."""
        seen = set() if seen is None else seen
        result = set()
        for name in IDENTIFIER.findall(LITERAL.sub(" ", expression)):
            if name in seen:
                continue
            seen.add(name)
            if name in self.assigns:
                for source in self.assigns[name]:
                    result |= self.leaves(source, seen)
            else:
                result.add(name)
        return result

    def async_inputs(self):
        """Inputs that reach an asynchronous reset or clear of a flop."""
        result = set()
        for name in re.findall(r"\bnegedge\s+(\w+)", self.code):
            result |= self.leaves(name) & self.inputs
        return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("rtl", help="RTL folder")
    parser.add_argument("out", help="folder that receives the copy")
    parser.add_argument("--instance", default="u_sync_err_req", help="synchronizer instance")
    parser.add_argument("--reset", default="rst_core_n", help="top-level reset port")
    parser.add_argument("--delay", type=float, default=3.0, help="delay in ns (default 3)")
    arguments = parser.parse_args()

    paths = sorted(glob.glob(os.path.join(arguments.rtl, "*.sv")))
    if not paths:
        fail("no RTL in %s" % arguments.rtl)
    modules = {}
    for path in paths:
        module = Module(path)
        modules[module.name] = module
    if TOP not in modules:
        fail("no module %s in %s" % (TOP, arguments.rtl))

    # the module that holds the synchronizer
    holders = [(module, found) for module in modules.values()
               for found in module.instances(re.escape(arguments.instance))]
    if len(holders) != 1:
        fail("found %d instances named %s" % (len(holders), arguments.instance))
    holder, (kind, _, instance_start, _, connections) = holders[0]
    if kind not in modules:
        fail("no module %s for %s" % (kind, arguments.instance))
    clears = modules[kind].async_inputs()
    if not clears:
        fail("%s has no asynchronous reset or clear input" % kind)

    # the holder's own instance in the top level
    top = modules[TOP]
    if holder is top:
        path_name = arguments.instance
        top_connections = None
    else:
        uses = top.instances(r"\w+")
        uses = [use for use in uses if use[0] == holder.name]
        if len(uses) != 1:
            fail("%s is instantiated %d times in %s" % (holder.name, len(uses), TOP))
        path_name = "%s.%s" % (uses[0][1], arguments.instance)
        top_connections = {port: expression for port, expression, _ in uses[0][4]}

    def carries_reset(expression):
        chain = set()
        for leaf in holder.leaves(expression):
            if top_connections is not None and leaf in holder.inputs:
                if leaf not in top_connections:
                    fail("input %s of %s is not connected by name in %s" % (leaf, holder.name, TOP))
                chain |= top.leaves(top_connections[leaf])
            else:
                chain.add(leaf)
        return arguments.reset in chain

    # delay every reset or clear connection that carries the core reset
    edits = []
    for port, expression, position in connections:
        if port not in clears:
            continue
        late = carries_reset(expression)
        print("delay_clear: %s .%s (%s) %s %s" % (path_name, port, expression,
                                                   "carries" if late else "does not carry", arguments.reset))
        if late:
            edits.append((port, expression, position))
    if not edits:
        fail("no reset or clear input of %s carries %s, nothing to delay" % (path_name, arguments.reset))

    text = holder.text
    names = []
    for port, expression, position in sorted(edits, key=lambda edit: -edit[2]):
        name = "%s_%s_late" % (re.sub(r"^u_", "", arguments.instance), port)
        if re.search(r"\b%s\b" % name, holder.code):
            fail("%s already exists in %s" % (name, holder.name))
        text = text[:position] + name + text[position + len(expression):]
        names.append((name, expression))
    line_start = text.rfind("\n", 0, instance_start) + 1
    copy = "  // the core reset reaches %s late\n" % arguments.instance
    for name, expression in reversed(names):
        copy += "  logic %s;\n" % name
        copy += "  assign #(%gns) %s = %s;\n" % (arguments.delay, name, expression)
    text = text[:line_start] + copy + "\n" + text[line_start:]

    if os.path.isdir(arguments.out):
        shutil.rmtree(arguments.out)
    os.makedirs(arguments.out)
    for path in paths:
        shutil.copy(path, arguments.out)
    with open(os.path.join(arguments.out, os.path.basename(holder.path)), "w") as handle:
        handle.write(text)
    print("delay_clear: %s in %s, delayed by %g ns: %s" % (path_name, os.path.basename(holder.path), arguments.delay,
                                                            ", ".join(".%s" % port for port, _, _ in edits)))


if __name__ == "__main__":
    main()
