#!/usr/bin/env python3
import argparse
import fnmatch
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from floorplan_check import EDGE_UM, LEVELS  # noqa: E402

LEVEL_OF = {"aspp": "top", "aspp_branch": "partition"}
failures = []


def report(name, passed, words):
    if not passed:
        failures.append(name)
    print(f"{'PASS' if passed else 'FAIL'} {name}: {words}")


def fail(message):
    print(f"view_check: {message}", file=sys.stderr)
    sys.exit(1)


# wrapper netlist that instantiates the model under the block's own port names
def wrapper(options):
    text = Path(options.netlist).read_text()
    header = re.search(rf"^module {re.escape(options.design)}\s*\((.*?)\);(.*?)^\s*(wire|[A-Za-z_][\w$]*\s+\S+\s*\()",
                       text, re.S | re.M)
    if not header:
        fail(f"{options.netlist}: no module {options.design}")
    declarations = re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?([\w$]+)\s*;", header.group(2), re.M)
    names = [name.strip() for name in header.group(1).replace("\n", " ").split(",")]
    if sorted(names) != sorted(name for _, _, name in declarations):
        fail(f"{options.netlist}: port list and declarations of {options.design} differ")
    lines = [f"module {options.design}_view ({', '.join(names)});"]
    lines += [f"  {direction} {(width or '').strip()} {name};".replace("  ", " ").replace("( ", "(")
              for direction, width, name in declarations]
    connections = ",\n    ".join(f".{name}({name})" for name in names)
    lines += [f"  {options.design} u_model (\n    {connections});", "endmodule"]
    Path(options.output).write_text("\n".join(lines) + "\n")


def read_slacks(path):
    slacks = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 3:
            fail(f"{path}:{number}: unparsed line")
        try:
            slacks[fields[0]] = tuple(float(value) for value in fields[1:])
        except ValueError:
            fail(f"{path}:{number}: unparsed slack")
    if not slacks:
        fail(f"{path}: no port")
    return slacks


# port slacks through the model against those of the routed block
def compare(options):
    model = read_slacks(options.model)
    flat = read_slacks(options.flat)
    if set(model) != set(flat):
        report(f"{options.name}/ports", False, f"ports differ: {sorted(set(model) ^ set(flat))[:6]}")
        return
    for index, check in enumerate(("setup", "hold")):
        compared, differences, unmatched = 0, [], []
        for port in sorted(flat):
            flat_slack, model_slack = flat[port][index], model[port][index]
            if math.isinf(flat_slack) and math.isinf(model_slack):
                continue
            if math.isinf(flat_slack) != math.isinf(model_slack):
                unmatched.append(f"{port} (flat {flat_slack:g}, model {model_slack:g})")
                continue
            compared += 1
            differences.append((abs(model_slack - flat_slack), model_slack - flat_slack, port, flat_slack))
        differences.sort(reverse=True)
        worst = differences[0] if differences else None
        over = [entry for entry in differences if entry[1] > options.optimism or entry[1] < -options.pessimism]
        words = (f"{compared} ports compared, model minus flat slack {min(entry[1] for entry in differences):+.1f} to "
                 f"{max(entry[1] for entry in differences):+.1f} ps, largest at {worst[2]} (flat slack {worst[3]:.1f} ps), "
                 f"{len(over)} outside +{options.optimism:g}/-{options.pessimism:g} ps") if differences else "no port compared"
        if over:
            words += f": {', '.join(entry[2] for entry in over[:4])}"
        if unmatched:
            words += f", {len(unmatched)} timed on one side only: {'; '.join(unmatched[:4])}"
        report(f"{options.name}/{check}", compared > 0 and not over and not unmatched, words)


# the LEF as a fresh database reads it
def lef(options):
    rules = LEVELS[LEVEL_OF[options.design]]
    size, pins, obstructions = None, {}, {}
    for number, line in enumerate(Path(options.dump).read_text().splitlines(), 1):
        fields = line.split()
        if fields[:1] == ["size"] and len(fields) == 3:
            size = (float(fields[1]), float(fields[2]))
        elif fields[:1] == ["pin"] and len(fields) == 8:
            pins.setdefault(fields[1], []).append((fields[2], fields[3], *map(float, fields[4:])))
        elif fields[:1] == ["obs"] and len(fields) == 6:
            obstructions.setdefault(fields[1], []).append(tuple(map(float, fields[2:])))
        else:
            fail(f"{options.dump}:{number}: unparsed line")
    if size is None or not pins:
        fail(f"{options.dump}: no macro or no pin")
    report(f"{options.design}/size", abs(size[0] - options.width) < 1e-3 and abs(size[1] - options.height) < 1e-3,
           f"{size[0]:.3f} by {size[1]:.3f} um against {options.width:.3f} by {options.height:.3f}")

    signals = {name: shapes for name, shapes in pins.items() if shapes[0][0] == "SIGNAL"}
    wrong, unplaced = [], []
    for name, shapes in sorted(signals.items()):
        wanted = [side for side, patterns in rules["sides"].items()
                  if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
        sides = set()
        for _, _, x0, y0, x1, y1 in shapes:
            distances = {"west": x0, "east": size[0] - x1, "south": y0, "north": size[1] - y1}
            side = min(distances, key=distances.get)
            sides.add(side if distances[side] <= EDGE_UM else "inside")
        if "inside" in sides:
            unplaced.append(name)
        elif wanted and sides != set(wanted):
            wrong.append(f"{name} on {'/'.join(sorted(sides))}, not {wanted[0]}")
    report(f"{options.design}/pins", not wrong and not unplaced,
           f"{len(signals)} signal pins read, {len(wrong)} on a wrong side, {len(unplaced)} off the edge"
           + (f": {'; '.join((wrong + unplaced)[:6])}" if wrong or unplaced else ""))

    supplies = {name: shapes for name, shapes in pins.items() if shapes[0][0] in ("POWER", "GROUND")}
    layers = {name: sorted({shape[1] for shape in shapes}) for name, shapes in supplies.items()}
    wanted_layers = sorted(options.supply_layers)
    report(f"{options.design}/supply", set(supplies) == {"VDD", "VSS"} and all(value == wanted_layers for value in layers.values()),
           "; ".join(f"{name} on {' '.join(value)}" for name, value in sorted(layers.items())) or "no supply pin")

    window = tuple(options.window) if options.window else None
    outline = (0.0, 0.0, size[0], size[1])
    kept = pieces_outside(outline, window) if window else [outline]
    kept_name = "outline without the window" if window else "whole block"
    missing = [layer for layer in options.obstruct if not covers(obstructions.get(layer, []), kept)]
    extra = sorted(set(obstructions) & set(options.supply_layers)) if options.open_supply else []
    words = f"{kept_name} on {options.obstruct[0]} to {options.obstruct[-1]}"
    if missing or extra:
        words = f"not over the {kept_name} on {' '.join(missing) or 'none'}, obstructed supply layers {' '.join(extra) or 'none'}"
    report(f"{options.design}/obstructions", not missing and not extra, words)
    if not window:
        return

    # the window: open below the supply layers and outside the outline for placement
    area = "x = {0:.3f} to {2:.3f}, y = {1:.3f} to {3:.3f} um".format(*window)
    closed = {layer: sum(overlap_area(box, window) for box in obstructions.get(layer, [])) for layer in options.obstruct}
    closed = {layer: value for layer, value in closed.items() if value > 0}
    crossing = [shape for shapes in supplies.values() for shape in shapes if overlap_area(shape[2:], window) > 0]
    words = (f"{options.obstruct[0]} to {options.obstruct[-1]} open at {area}, {len(crossing)} supply shapes on "
             f"{' '.join(sorted({shape[1] for shape in crossing})) or 'no layer'} cross it")
    if closed:
        words = f"obstructed at {area} on " + ", ".join(f"{layer} ({value:.1f} um2)" for layer, value in closed.items())
    report(f"{options.design}/window", not closed, words)

    footprint = obstructions.get("OVERLAP", [])
    inside = sum(overlap_area(box, window) for box in footprint)
    whole = covers(footprint, kept)
    words = f"{len(footprint)} boxes on the overlap layer, {'covering' if whole else 'not covering'} the outline without the window"
    if inside:
        words += f", {inside:.1f} um2 inside the window"
    report(f"{options.design}/overlap", bool(footprint) and whole and not inside, words)


def overlap_area(box, other):
    width = min(box[2], other[2]) - max(box[0], other[0])
    height = min(box[3], other[3]) - max(box[1], other[1])
    return width * height if width > 0 and height > 0 else 0.0


# pieces of a box outside a window
def pieces_outside(box, window):
    x0, y0, x1, y1 = box
    wx0, wy0, wx1, wy1 = window
    pieces = [(x0, y0, x1, wy0), (x0, wy1, x1, y1), (x0, wy0, wx0, wy1), (wx1, wy0, x1, wy1)]
    return [piece for piece in pieces if piece[2] > piece[0] and piece[3] > piece[1]]


# whether the union of boxes covers every target box, on the grid of all their edges
def covers(boxes, targets):
    boxes = [box for box in boxes if any(overlap_area(box, target) > 0 for target in targets)]
    if not boxes:
        return False
    xs = sorted({value for box in boxes + targets for value in (box[0], box[2])})
    ys = sorted({value for box in boxes + targets for value in (box[1], box[3])})
    for x0, y0, x1, y1 in targets:
        for left, right in zip(xs, xs[1:]):
            if left < x0 or right > x1:
                continue
            for bottom, top in zip(ys, ys[1:]):
                if bottom < y0 or top > y1:
                    continue
                middle = ((left + right) / 2, (bottom + top) / 2)
                if not any(box[0] <= middle[0] <= box[2] and box[1] <= middle[1] <= box[3] for box in boxes):
                    return False
    return True


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("wrapper")
    command.add_argument("--netlist", required=True)
    command.add_argument("--design", required=True)
    command.add_argument("--output", required=True)
    command = commands.add_parser("compare")
    command.add_argument("--name", required=True)
    command.add_argument("--model", required=True)
    command.add_argument("--flat", required=True)
    command.add_argument("--optimism", type=float, required=True, help="ps the model may be better than the block")
    command.add_argument("--pessimism", type=float, required=True, help="ps the model may be worse than the block")
    command = commands.add_parser("lef")
    command.add_argument("--design", required=True)
    command.add_argument("--dump", required=True)
    command.add_argument("--width", type=float, required=True)
    command.add_argument("--height", type=float, required=True)
    command.add_argument("--supply-layers", nargs="+", required=True)
    command.add_argument("--obstruct", nargs="+", required=True)
    command.add_argument("--open-supply", action="store_true", help="the supply layers carry pins only")
    command.add_argument("--window", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"),
                         help="area left open below the supply layers and outside the overlap outline")
    options = parser.parse_args()
    {"wrapper": wrapper, "compare": compare, "lef": lef}[options.command](options)
    if failures:
        sys.exit(1)


if __name__ == "__main__":
    main()
