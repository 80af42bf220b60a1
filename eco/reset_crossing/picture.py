"""Draw the release 1.5 ECO on the release 1.4 layout: the die, the start acknowledge and the register file resets."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "config_reset"))
import picture as drawing  # noqa: E402

START_ACK = "u_sequencer.start_ack"
START_SYNC = "u_sync_start_req.sync_q2"
BUSY_TIE = "u_regs.eco_busy_tie"
BUSY_STAGE = "u_regs.u_sync_busy.sync_q2"
ERR_ACK = "u_regs.err_ack"
WINDOW = 80.0


def find_register(components, name):
    found = [key for key in components if drawing.short_name(key) == name]
    if len(found) != 1:
        raise ValueError(f"{len(found)} components named {name}")
    return found[0]


def read_net_wires(path, wanted):
    """Wires of the named nets of a DEF."""
    routes = {}
    net = None
    record = ""
    section = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if not section:
                section = words[0] == "NETS"
                continue
            if words[0] == "END" and words[1:2] == ["NETS"]:
                break
            if words[0] == "-":
                net = words[1] if words[1] in wanted else None
                record = ""
            if net:
                record += line
                if line.rstrip().endswith(";"):
                    routes[net] = drawing.read_wires(record)
                    net = None
    missing = sorted(set(wanted) - set(routes))
    if missing:
        raise ValueError(f"{path}: no net {', '.join(missing)}")
    return routes


def pin_net(design, name, pin):
    nets = [net for net, pins in design["nets"].items() if (name, pin) in pins]
    if len(nets) != 1:
        raise ValueError(f"{name}/{pin} is on {len(nets)} nets")
    return nets[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("start_def", help="release 1.4 DEF")
    parser.add_argument("eco_def", help="release 1.5 DEF")
    parser.add_argument("--out", default="build/eco/reset_crossing/pictures", help="folder for the pictures")
    parser.add_argument("--width", type=int, default=1000, help="picture width in pixels")
    args = parser.parse_args()
    if args.width < 200:
        parser.error("--width must be at least 200 pixels")

    try:
        tech, cell_lefs = drawing.kit_lefs(drawing.sram_master())
        sizes, outputs = drawing.read_macros(cell_lefs)
        widths = drawing.read_widths(tech)
        start = drawing.read_def(args.start_def)
        design = drawing.read_def(args.eco_def, start=start["components"], outputs=outputs)
        components = design["components"]
        if BUSY_TIE not in design["added"]:
            raise ValueError(f"{args.eco_def}: {BUSY_TIE} is not an added cell")
        start_ack = find_register(components, START_ACK)
        start_sync = find_register(components, START_SYNC)
        busy_stage = find_register(components, BUSY_STAGE)
        err_ack = find_register(components, ERR_ACK)
        ack_net = pin_net(design, start_ack, "D")
        tie_net = pin_net(design, busy_stage, "RESET_B")
        reset_net = pin_net(design, err_ack, "RESET_B")
        routes = read_net_wires(args.eco_def, {ack_net, tie_net, reset_net})
        for net, wires in routes.items():
            if not wires["paths"]:
                raise ValueError(f"{args.eco_def}: net {net} has no wiring")
        design["routes"].update(routes)
    except (OSError, ValueError) as error:
        print(f"picture: {error}", file=sys.stderr)
        return 1

    # the changes, for the run record
    scale = design["units"]
    for name in design["added"]:
        x, y = drawing.centre(drawing.box_of(design, sizes, name))
        print(f"added   {name:<30}{components[name][0]:<18}({x / scale:.1f}, {y / scale:.1f}) um")
    for name in design["removed"]:
        x, y = drawing.centre(drawing.box_of(start, sizes, name))
        print(f"removed {name:<30}{start['components'][name][0]:<18}({x / scale:.1f}, {y / scale:.1f}) um")
    for net in (ack_net, tie_net, reset_net):
        lengths = drawing.wire_lengths(routes[net], scale)
        layers = ", ".join(f"{metal} {lengths[metal]:.1f}" for metal, _ in drawing.METALS if lengths[metal])
        sinks = len(design["nets"][net]) - 1
        print(f"net {net}: {sinks} sinks, {sum(lengths.values()):.1f} um of wire ({layers})")

    # start acknowledge window, with the places of the removed gates
    removed_boxes = [drawing.box_of(start, sizes, name) for name in design["removed"]]
    ack_window = drawing.window_around(
        design, [drawing.box_of(design, sizes, name) for name in (start_ack, start_sync)] + removed_boxes
        + drawing.wire_boxes(routes[ack_net]), WINDOW)
    groups = [
        ("flop", "acknowledge, request stage 2", 0xD6E4F5, 0x1F5FBF, [start_ack, start_sync],
         lambda name: (re.sub(r"^u_(sequencer\.|sync_)", "", drawing.short_name(name)).replace(".sync_", " "),
                       "inside")),
    ]
    os.makedirs(args.out, exist_ok=True)
    title = f"start acknowledge D on {ack_net}, {len(design['removed'])} gates removed"
    path = os.path.join(args.out, "eco_start_ack.png")
    height = drawing.draw_window(title, ack_window, design, start, sizes, widths, groups, [ack_net], "", path,
                                 args.width)
    print(f"picture: {path} {args.width} x {height}, net {ack_net} by layer")

    # register file window
    reset_flops = sorted(name for name, _ in design["nets"][reset_net] if name in components)
    reset_window = drawing.window_around(
        design, [drawing.box_of(design, sizes, name) for name in (BUSY_TIE, busy_stage, err_ack)]
        + drawing.wire_boxes(routes[tie_net]), WINDOW)
    groups = [
        ("tie", "added tie cell", 0x2CA02C, 0x000000, [BUSY_TIE], lambda name: ("tie", "beside")),
        ("flop", "BUSY second stage and err_ack", 0xD6E4F5, 0x1F5FBF, [busy_stage, err_ack],
         lambda name: (re.sub(r"^u_regs\.(u_sync_)?", "", drawing.short_name(name)).replace(".sync_", " "),
                       "inside")),
    ]
    title = f"BUSY second stage tied high, err_ack on {reset_net} ({len(reset_flops)} cells)"
    path = os.path.join(args.out, "eco_register_file.png")
    height = drawing.draw_window(title, reset_window, design, start, sizes, widths, groups, [tie_net, reset_net],
                                 "", path, args.width)
    print(f"picture: {path} {args.width} x {height}, nets {tie_net} and {reset_net} by layer")

    path = os.path.join(args.out, "eco_overview.png")
    windows = [("start acknowledge", ack_window), ("register file", reset_window)]
    height = drawing.draw_overview(design, start, sizes, windows, path, args.width)
    print(f"picture: {path} {args.width} x {height}, whole die, {len(design['added'])} cells added, "
          f"{len(design['removed'])} removed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
