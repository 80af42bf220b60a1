#!/usr/bin/env python3
"""Write the worst timing paths of a sign-off output folder as reStructuredText.

The sign-off command reports up to five paths per path group, one per
endpoint, for each mode and corner. The five worst of a mode and corner are
taken from the union of its groups and checked against the worst slack and
the endpoint slacks that the same run lists in its sta.tsv.
"""

import argparse
import pathlib
import re
import sys
import textwrap

PATHS = 5
TOLERANCE = 0.00006
TABLES = (
    ("func", "slow", "setup"),
    ("func", "fast", "hold"),
    ("shift", "slow", "setup"),
    ("shift", "fast", "hold"),
)
SIDE = {"setup": "max", "hold": "min"}


class ReportError(Exception):
    pass


def corner_folder(mode_folder, speed):
    if not mode_folder.is_dir():
        raise ReportError(f"no timing folder {mode_folder}")
    found = sorted(path for path in mode_folder.iterdir() if path.is_dir() and path.name.startswith(speed + "_"))
    if len(found) != 1:
        raise ReportError(f"expected one {speed} corner in {mode_folder}, found {len(found)}")
    return found[0]


def clock_of(text):
    match = re.search(r"clock(?:ed by)? (\w+)\)", text)
    return match.group(1) if match else None


def check_of(group, endpoint_text, side):
    if group == "path delay":
        return "max delay" if side == "max" else "min delay"
    if "recovery check" in endpoint_text:
        return "recovery"
    if "removal check" in endpoint_text:
        return "removal"
    if "gating-check" in endpoint_text:
        return "clock gating"
    if "output port" in endpoint_text:
        return "output"
    return "setup" if side == "max" else "hold"


def parse_report(path, side):
    if not path.is_file():
        raise ReportError(f"missing report {path}")
    lines = path.read_text().splitlines()
    starts = [index for index, line in enumerate(lines) if line.startswith("Startpoint: ")]
    if not starts:
        raise ReportError(f"{path}: no path found")

    paths = []
    for number, first in enumerate(starts):
        last = starts[number + 1] if number + 1 < len(starts) else len(lines)
        block = lines[first:last]
        fields = {}
        arrival_pins = []
        for index, line in enumerate(block):
            match = re.match(r"(Startpoint|Endpoint): (\S+)(.*)$", line)
            if match:
                detail = match.group(3)
                if not detail.strip() and index + 1 < len(block):
                    detail = block[index + 1]
                fields[match.group(1)] = (match.group(2), detail.strip())
                continue
            match = re.match(r"Path (Group|Type): (.+)$", line)
            if match:
                fields[match.group(1)] = match.group(2).strip()
                continue
            match = re.match(r"\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)\s*$", line)
            if match:
                fields["slack"] = float(match.group(1))
                continue
            if "arrival" not in fields:
                if line.rstrip().endswith("data arrival time"):
                    fields["arrival"] = arrival_pins
                    continue
                match = re.search(r"\s[\^v] (\S+) \(", line)
                if match:
                    arrival_pins.append(match.group(1))
        missing = [key for key in ("Startpoint", "Endpoint", "Group", "Type", "arrival", "slack") if key not in fields]
        if missing:
            raise ReportError(f"{path}:{first + 1}: path without {', '.join(missing)}")
        if fields["Type"] != side:
            raise ReportError(f"{path}:{first + 1}: path type {fields['Type']}, expected {side}")
        start, start_text = fields["Startpoint"]
        end, end_text = fields["Endpoint"]
        start_pins = [pin for pin in arrival_pins if pin == start or pin.startswith(start + "/")]
        if not start_pins or not (arrival_pins[-1] == end or arrival_pins[-1].startswith(end + "/")):
            raise ReportError(f"{path}:{first + 1}: data path does not run from {start} to {end}")
        launch = clock_of(start_text)
        capture = clock_of(end_text)
        if launch is None or capture is None:
            raise ReportError(f"{path}:{first + 1}: no clock in '{start_text}' or '{end_text}'")
        paths.append({
            "start": start_pins[-1],
            "end": arrival_pins[-1],
            "launch": launch,
            "capture": capture,
            "group": fields["Group"],
            "check": check_of(fields["Group"], end_text, side),
            "slack": fields["slack"],
        })
    return paths


def parse_summary(path, side):
    if not path.is_file():
        raise ReportError(f"missing {path}")
    worst = None
    endpoints = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        columns = line.split("\t")
        if columns[0] == "worst" and len(columns) == 3 and columns[1] == side:
            worst = float(columns[2])
        elif columns[0] == "slack" and len(columns) >= 2 and columns[1] == side:
            if len(columns) != 7:
                raise ReportError(f"{path}:{number}: unparsed slack line")
            endpoints[columns[5]] = min(float(columns[4]), endpoints.get(columns[5], float("inf")))
    if worst is None:
        raise ReportError(f"{path}: no worst {side} slack")
    return worst, endpoints


def table(mode, corner, check, paths, notes):
    out = [f"{mode}, {corner}, {check}", "-" * len(f"{mode}, {corner}, {check}"), ""]
    for note in notes:
        out += [note, ""]
    out += [".. list-table::", "   :header-rows: 1", ""]
    rows = [("Slack (ns)", "Check", "Startpoint", "Endpoint", "Launch clock", "Capture clock")]
    for path in paths:
        rows.append((f"{path['slack']:.4f}", path["check"], f"``{path['start']}``", f"``{path['end']}``",
                     path["launch"], path["capture"]))
    for row in rows:
        out.append(f"   * - {row[0]}")
        out += [f"     - {cell}" for cell in row[1:]]
    return out + [""]


def excerpt(folder):
    timing = folder / "timing"
    if not timing.is_dir():
        raise ReportError(f"no timing folder in {folder}")
    title = "Worst timing paths"
    text = ("The five worst paths of each mode at the corner that limits it, from the timing reports "
            "of the sign-off command. A report holds up to five paths per path group, one per endpoint, "
            "so the tables give the five worst endpoints over all groups.")
    out = [title, "=" * len(title), ""] + textwrap.wrap(text, 79) + [""]
    for mode, speed, check in TABLES:
        side = SIDE[check]
        corner = corner_folder(timing / mode, speed)
        paths = parse_report(corner / f"{check}.rpt", side)
        worst, endpoints = parse_summary(corner / "sta.tsv", side)

        notes = []
        groups = {}
        for path in paths:
            groups[path["group"]] = groups.get(path["group"], 0) + 1
        for group, count in sorted(groups.items()):
            if count < PATHS:
                notes.append(f"The report holds only {count} {check} paths in group {group}.")

        paths.sort(key=lambda path: path["slack"])
        if abs(paths[0]["slack"] - worst) > TOLERANCE:
            raise ReportError(f"{mode}/{corner.name}: worst {check} slack {paths[0]['slack']:.4f} in the report, "
                              f"{worst:.6f} in sta.tsv")
        shown = paths[:PATHS]
        ranked = sorted(endpoints.values())[:len(shown)]
        for path, slack in zip(shown, ranked):
            listed = endpoints.get(path["end"])
            if listed is None or abs(path["slack"] - listed) > TOLERANCE or abs(path["slack"] - slack) > TOLERANCE:
                raise ReportError(f"{mode}/{corner.name}: {check} slack {path['slack']:.4f} at {path['end']} "
                                  f"in the report, {listed} for that endpoint and {slack:.6f} for that rank in sta.tsv")
        if len(shown) < PATHS:
            notes.append(f"The report holds only {len(shown)} {check} paths in all.")
        out += table(mode, corner.name, check, shown, notes)
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder", type=pathlib.Path, help="output folder of a sign-off run")
    parser.add_argument("-o", "--output", type=pathlib.Path, help="file to write, standard output if left out")
    args = parser.parse_args()

    try:
        text = excerpt(args.folder)
    except (ReportError, OSError, ValueError) as error:
        print(f"path_excerpt: {error}", file=sys.stderr)
        return 1
    if args.output:
        args.output.write_text(text)
    else:
        print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
