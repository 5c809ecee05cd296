#!/usr/bin/env python3
import argparse
import re
import sys
from decimal import Decimal, InvalidOperation
from pathlib import Path

COLUMNS = ("# size: level width height. pin: level name direction use layer x0 y0 x1 y1. "
           "obstructed: level metal layers. window: level x0 y0 x1 y1, or none. overlap: level x0 y0 x1 y1")
failures = []


class Unreadable(Exception):
    pass


def report(name, passed, words):
    if not passed:
        failures.append(name)
    print(f"{'PASS' if passed else 'FAIL'} {name}: {words}")


def value(text, where):
    try:
        return Decimal(text)
    except InvalidOperation:
        raise Unreadable(f"{where}: not a number: {text}")


# one macro of a hand-off LEF, every line accounted for
def read_lef(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    macro, size, pins, obstructions = None, None, {}, {}
    section, pin, layer, via = None, None, None, None
    for number, line in enumerate(lines, 1):
        where = f"{path}:{number}"
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue

        # library header and via definitions
        if section is None:
            if via:
                if fields == ["END", via]:
                    via = None
                continue
            if fields[0] == "VIA" and len(fields) >= 2:
                via = fields[1]
            elif fields[0] == "UNITS" and len(fields) == 1:
                section = "units"
            elif fields[0] in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR") and fields[-1] == ";":
                pass
            elif fields[0] == "MACRO" and len(fields) == 2:
                if macro:
                    raise Unreadable(f"{where}: second macro {fields[1]}")
                macro, section = fields[1], "macro"
            elif fields == ["END", "LIBRARY"]:
                section = "done"
            else:
                raise Unreadable(f"{where}: unparsed line: {line.strip()}")
            continue
        if section == "units":
            if fields == ["END", "UNITS"]:
                section = None
            elif fields[0] != "DATABASE" or fields[-1] != ";":
                raise Unreadable(f"{where}: unparsed line: {line.strip()}")
            continue
        if section == "done":
            raise Unreadable(f"{where}: line after the end of the library")

        # macro statements
        if section == "macro":
            if fields[0] in ("FOREIGN", "CLASS", "ORIGIN", "SYMMETRY", "SITE") and fields[-1] == ";":
                continue
            if fields[0] == "SIZE" and len(fields) == 5 and fields[2] == "BY" and fields[4] == ";":
                size = (fields[1], fields[3])
                for text in size:
                    value(text, where)
            elif fields[0] == "PIN" and len(fields) == 2:
                pin, section = fields[1], "pin"
                if pin in pins:
                    raise Unreadable(f"{where}: pin {pin} given twice")
                pins[pin] = {"direction": None, "use": None, "shapes": []}
            elif fields == ["OBS"]:
                section, layer = "obs", None
            elif fields == ["END", macro]:
                section = None
            else:
                raise Unreadable(f"{where}: unparsed line: {line.strip()}")
            continue
        if section == "pin":
            if fields[0] in ("DIRECTION", "USE") and len(fields) == 3 and fields[2] == ";":
                pins[pin][fields[0].lower()] = fields[1]
            elif fields[0] == "SHAPE" and fields[-1] == ";":
                pass
            elif fields == ["PORT"]:
                section, layer = "port", None
            elif fields == ["END", pin]:
                section = "macro"
            else:
                raise Unreadable(f"{where}: unparsed line: {line.strip()}")
            continue
        if section in ("port", "obs"):
            if fields[0] == "LAYER" and len(fields) == 3 and fields[2] == ";":
                layer = fields[1]
            elif fields[0] == "RECT" and len(fields) == 6 and fields[5] == ";" and layer:
                box = tuple(fields[1:5])
                numbers = tuple(value(text, where) for text in box)
                if numbers[0] > numbers[2] or numbers[1] > numbers[3]:
                    raise Unreadable(f"{where}: rectangle with its corners swapped")
                if section == "port":
                    pins[pin]["shapes"].append((layer, box))
                else:
                    obstructions.setdefault(layer, []).append(box)
            elif fields == ["END"]:
                section = "pin" if section == "port" else "macro"
            else:
                raise Unreadable(f"{where}: unparsed line: {line.strip()}")
            continue
    if section != "done" or not macro:
        raise Unreadable(f"{path}: no macro or no end of library")
    if size is None:
        raise Unreadable(f"{path}: macro {macro} has no size")
    for name, entry in pins.items():
        if not entry["direction"] or not entry["use"] or not entry["shapes"]:
            raise Unreadable(f"{path}: pin {name} lacks a direction, a use or a shape")
    return {"macro": macro, "size": size, "pins": pins, "obstructions": obstructions}


def metal_layers(obstructions):
    names = [name for name in obstructions if re.fullmatch(r"M\d+", name)]
    return sorted(names, key=lambda name: int(name[1:]))


# the part of the block that a set of boxes leaves free, as cells of the grid on the edges of
# these boxes and of any others given
def free_cells(outline, boxes, others=()):
    numbers = [tuple(Decimal(text) for text in box) for box in boxes]
    edges = numbers + [tuple(Decimal(text) for text in box) for box in others if box]
    xs = sorted({outline[0], outline[2]} | {box[index] for box in edges for index in (0, 2)})
    ys = sorted({outline[1], outline[3]} | {box[index] for box in edges for index in (1, 3)})
    cells = set()
    for left, right in zip(xs, xs[1:]):
        if left < outline[0] or right > outline[2]:
            continue
        for bottom, top in zip(ys, ys[1:]):
            if bottom < outline[1] or top > outline[3]:
                continue
            if not any(box[0] <= left and right <= box[2] and box[1] <= bottom and top <= box[3] for box in numbers):
                cells.add((left, bottom, right, top))
    return cells


# whether the free part of the block is exactly the window, or nothing where there is none
def free_is(outline, boxes, window):
    free = free_cells(outline, boxes, [window])
    if window is None:
        return not free
    wanted = {cell for cell in free_cells(outline, [], [window] + list(boxes))
              if window[0] <= cell[0] and cell[2] <= window[2] and window[1] <= cell[1] and cell[3] <= window[3]}
    return free == wanted


def outline_of(size):
    return (Decimal(0), Decimal(0), Decimal(size[0]), Decimal(size[1]))


# the window is the one rectangle left free on every obstructed metal layer
def window_of(view, path):
    layers = metal_layers(view["obstructions"])
    if not layers:
        raise Unreadable(f"{path}: no metal layer is obstructed")
    outline = outline_of(view["size"])
    cells = free_cells(outline, view["obstructions"][layers[0]])
    window = None
    if cells:
        window = (min(cell[0] for cell in cells), min(cell[1] for cell in cells),
                  max(cell[2] for cell in cells), max(cell[3] for cell in cells))
    unlike = [layer for layer in layers if not free_is(outline, view["obstructions"][layer], window)]
    if unlike:
        raise Unreadable(f"{path}: the free area of {' '.join(layers)} is not one rectangle, the same on every layer")
    if not window:
        return layers, None
    strings = {Decimal(text): text for boxes in view["obstructions"].values() for box in boxes for text in box}
    strings.update({outline[2]: view["size"][0], outline[3]: view["size"][1]})
    return layers, tuple(strings.get(number, str(number)) for number in window)


def write(options):
    rows = []
    names = []
    for path in options.lefs:
        view = read_lef(path)
        level = view["macro"]
        if level in names:
            raise Unreadable(f"{path}: macro {level} given twice")
        names.append(level)
        rows.append(("size", level, *view["size"]))
        for name, entry in view["pins"].items():
            rows += [("pin", level, name, entry["direction"], entry["use"], layer, *box)
                     for layer, box in entry["shapes"]]
        layers, window = window_of(view, path)
        rows.append(("obstructed", level, ",".join(layers)))
        rows.append(("window", level, *(window or ("none", ))))
        rows += [("overlap", level, *box) for box in view["obstructions"].get("OVERLAP", [])]
    lefs = " and ".join(Path(path).name for path in options.lefs)
    text = [f"# generated by scripts/view_table.py write (make release-views-table) from release {options.release}'s "
            f"hand-off views {lefs}", COLUMNS]
    text += ["\t".join(row) for row in rows]
    Path(options.table).write_text("\n".join(text) + "\n")
    counts = ", ".join(f"{level} {sum(1 for row in rows if row[0] == 'pin' and row[1] == level)} pin shapes"
                       for level in names)
    print(f"view_table: {options.table}: {counts}")


FIELDS = {"size": 4, "pin": 10, "obstructed": 3, "overlap": 6}


def read_table(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    release = re.match(r"# generated by .* from release (\S+)'s ", lines[0]) if lines else None
    if not release:
        raise Unreadable(f"{path}: no generated line")
    levels = {}
    for number, line in enumerate(lines, 1):
        if line.startswith("#"):
            continue
        fields = line.split("\t")
        where = f"{path}:{number}"
        kind = fields[0]
        wanted = (3 if fields[2:] == ["none"] else 6) if kind == "window" else FIELDS.get(kind)
        if wanted is None or len(fields) != wanted or not all(fields):
            raise Unreadable(f"{where}: unparsed line: {line}")
        numeric = {"size": fields[2:], "pin": fields[6:], "overlap": fields[2:],
                   "window": fields[2:] if len(fields) == 6 else []}.get(kind, [])
        for text in numeric:
            value(text, where)
        level = levels.setdefault(fields[1], {"size": None, "pins": {}, "layers": None, "window": False, "overlap": []})
        if kind == "size":
            level["size"] = tuple(fields[2:])
        elif kind == "pin":
            entry = level["pins"].setdefault(fields[2], {"direction": fields[3], "use": fields[4], "shapes": []})
            if (entry["direction"], entry["use"]) != (fields[3], fields[4]):
                raise Unreadable(f"{where}: pin {fields[2]} given two directions or uses")
            entry["shapes"].append((fields[5], tuple(fields[6:])))
        elif kind == "obstructed":
            level["layers"] = fields[2].split(",")
        elif kind == "window":
            level["window"] = tuple(fields[2:]) if len(fields) == 6 else None
        else:
            level["overlap"].append(tuple(fields[2:]))
    for name, level in levels.items():
        if level["size"] is None or not level["pins"] or level["layers"] is None or level["window"] is False:
            raise Unreadable(f"{path}: level {name} lacks its size, pins, obstructed layers or window")
    if not levels:
        raise Unreadable(f"{path}: no level")
    return release.group(1), levels


def shapes_key(shapes):
    return sorted((layer, tuple(Decimal(text) for text in box)) for layer, box in shapes)


def shape_words(shapes):
    return "; ".join(f"{layer} {' '.join(box)}" for layer, box in shapes[:3]) + (" ..." if len(shapes) > 3 else "")


def compare_level(name, kept, view, shown, release):
    size = tuple(Decimal(text) for text in view["size"])
    report(f"{name}/size", size == tuple(Decimal(text) for text in kept["size"]),
           f"{' by '.join(view['size'])} um against {' by '.join(kept['size'])}")

    # pins
    missing = sorted(set(kept["pins"]) - set(view["pins"]))
    added = sorted(set(view["pins"]) - set(kept["pins"]))
    changed = []
    for pin in sorted(set(kept["pins"]) & set(view["pins"])):
        before, after = kept["pins"][pin], view["pins"][pin]
        if (before["direction"], before["use"]) != (after["direction"], after["use"]):
            changed.append((pin, f"{before['direction']} {before['use']} is now {after['direction']} {after['use']}"))
        elif sorted({layer for layer, _ in before["shapes"]}) != sorted({layer for layer, _ in after["shapes"]}):
            changed.append((pin, f"layer changed, {shape_words(before['shapes'])} "
                                 f"is now {shape_words(after['shapes'])}"))
        elif shapes_key(before["shapes"]) != shapes_key(after["shapes"]):
            changed.append((pin, f"moved, {shape_words(before['shapes'])} is now {shape_words(after['shapes'])}"))
    problems = [(pin, "missing") for pin in missing] + [(pin, "added") for pin in added] + changed
    for pin, words in problems[:shown]:
        report(f"{name}/pin {pin}", False, words)
    shapes = sum(len(entry["shapes"]) for entry in kept["pins"].values())
    words = f"{len(kept['pins'])} pins with {shapes} shapes kept in place"
    if problems:
        words = (f"{len(missing)} missing, {len(added)} added, {len(changed)} moved or changed of {len(kept['pins'])}"
                 + (f", {len(problems) - shown} not listed" if len(problems) > shown else ""))
    report(f"{name}/pins", not problems, words)

    # keep-out window and outline for placement
    layers = metal_layers(view["obstructions"])
    outline = outline_of(view["size"])
    window = tuple(Decimal(text) for text in kept["window"]) if kept["window"] else None
    place = "x = {0} to {2}, y = {1} to {3} um".format(*kept["window"]) if kept["window"] else None
    report(f"{name}/obstructed", layers == kept["layers"],
           f"metal obstructed on {' '.join(layers) or 'no layer'} against {' '.join(kept['layers'])}")
    differing = [layer for layer in kept["layers"] if not free_is(outline, view["obstructions"].get(layer, []), window)]
    if place:
        words = f"{' '.join(differing or kept['layers'])} {'not ' if differing else ''}free exactly at {place}"
    else:
        words = f"free area on {' '.join(differing)}, where release {release} has none" if differing else "no free area"
    report(f"{name}/window", not differing, words)
    after = view["obstructions"].get("OVERLAP", [])
    same = bool(after) == bool(kept["overlap"]) and \
        free_cells(outline, after, kept["overlap"]) == free_cells(outline, kept["overlap"], after)
    report(f"{name}/overlap", same,
           f"{len(after)} boxes on the overlap layer against {len(kept['overlap'])}, "
           + ("same outline" if same else "outline changed"))
    return len(kept["pins"])


def compare(options):
    release, levels = read_table(options.table)
    views = {}
    for path in options.lefs:
        view = read_lef(path)
        if view["macro"] in views:
            raise Unreadable(f"{path}: macro {view['macro']} given twice")
        views[view["macro"]] = view
    for name in sorted(set(views) - set(levels)):
        report(f"{name}", False, f"no level {name} in release {release}'s table")
    pins = 0
    for name in levels:
        if name not in views:
            report(f"{name}", False, f"no LEF of {name} given")
            continue
        pins += compare_level(name, levels[name], views[name], options.shown, release)
    if failures:
        print(f"FAIL views against release {release}: {len(failures)} checks failed")
    else:
        print(f"PASS views against release {release}: {len(levels)} levels, {pins} pins, sizes, windows and "
              f"outlines as delivered")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("write")
    command.add_argument("--release", required=True)
    command.add_argument("--table", required=True)
    command.add_argument("lefs", nargs="+")
    command = commands.add_parser("compare")
    command.add_argument("--table", required=True)
    command.add_argument("--shown", type=int, default=20, help="pins listed one by one at most, per level")
    command.add_argument("lefs", nargs="+")
    options = parser.parse_args()
    try:
        {"write": write, "compare": compare}[options.command](options)
    except Unreadable as error:
        print(f"FAIL view_table: {error}")
        sys.exit(1)
    if failures:
        sys.exit(1)


if __name__ == "__main__":
    main()
