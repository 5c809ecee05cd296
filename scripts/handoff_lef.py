#!/usr/bin/env python3
import argparse
import re
import sys


def fail(message):
    print(f"handoff_lef: {message}", file=sys.stderr)
    sys.exit(1)


def number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


# pieces of a box outside a window
def outside(box, window):
    if window is None:
        return [box]
    x0, y0, x1, y1 = box
    wx0, wy0, wx1, wy1 = window
    if wx0 >= x1 or wx1 <= x0 or wy0 >= y1 or wy1 <= y0:
        return [box]
    pieces = []
    if y0 < wy0:
        pieces.append((x0, y0, x1, wy0))
    if wy1 < y1:
        pieces.append((x0, wy1, x1, y1))
    if x0 < wx0:
        pieces.append((x0, max(y0, wy0), wx0, min(y1, wy1)))
    if wx1 < x1:
        pieces.append((wx1, max(y0, wy0), x1, min(y1, wy1)))
    return pieces


# The abstract writer gives the supply pins every shape of the grid, vias included, and obstructs
# every occupied layer. The chip joins the supply on the top layers only, so the supply pins keep
# their shapes there, and those layers carry no obstruction besides them. Every other obstruction
# is cut back to the edges of the open window, which the chip fills with its own cells and wires.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("abstract")
    parser.add_argument("output")
    parser.add_argument("--supply-layers", nargs="+", required=True)
    parser.add_argument("--obstruct", nargs="+", required=True)
    parser.add_argument("--window", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"))
    options = parser.parse_args()
    window = tuple(options.window) if options.window else None

    lines = open(options.abstract).read().splitlines()
    header, vias, body = [], {}, []
    index = 0
    while index < len(lines):
        line = lines[index]
        match = re.match(r"^VIA (\S+)", line)
        if match:
            end = lines.index(f"END {match.group(1)}", index)
            vias[match.group(1)] = lines[index:end + 1]
            index = end + 1
        elif line.startswith("MACRO "):
            body = lines[index:]
            break
        else:
            header.append(line)
            index += 1
    if not body or body[-1] != "END LIBRARY":
        fail(f"{options.abstract}: no macro or no end of library")

    size = re.search(r"^  SIZE ([0-9.]+) BY ([0-9.]+) ;$", "\n".join(body), re.M)
    if not size:
        fail(f"{options.abstract}: no size")
    output, pin, use, layer, kept = [], None, None, None, {}
    section = None
    obstructed = {}
    for line in body:
        stripped = line.strip()
        if line.startswith("  PIN "):
            pin, use, section = stripped.split()[1], None, "pin"
        elif line.startswith("  OBS"):
            section = "obs"
        elif line == f"  END {pin}" and section == "pin":
            section = None
        elif line == "  END" and section == "obs":
            section = None
        if stripped.startswith("USE "):
            use = stripped.split()[1]
        if stripped.startswith("LAYER "):
            layer = stripped.split()[1]
        supply = section == "pin" and use in ("POWER", "GROUND")
        if supply and (stripped.startswith("VIA ") or (stripped.startswith(("LAYER ", "RECT ", "POLYGON "))
                                                        and layer not in options.supply_layers)):
            continue
        if supply and stripped.startswith("RECT "):
            kept[pin] = kept.get(pin, 0) + 1
        if section == "obs" and stripped.startswith(("LAYER ", "RECT ")) and layer in options.supply_layers:
            continue
        if section == "obs" and stripped.startswith("POLYGON "):
            fail(f"{options.abstract}: polygon obstruction on {layer}")
        if section == "obs" and stripped.startswith("RECT "):
            box = tuple(float(value) for value in stripped.split()[1:5])
            obstructed.setdefault(layer, []).append(box)
            indent = line[:len(line) - len(line.lstrip())]
            output += [f"{indent}RECT  {' '.join(number(value) for value in piece)} ;" for piece in outside(box, window)]
            continue
        # consecutive layer statements with nothing left between them
        if stripped.startswith("LAYER ") and output and output[-1].strip().startswith("LAYER "):
            output.pop()
        if stripped in ("END", ) and output and output[-1].strip().startswith("LAYER "):
            output.pop()
        output.append(line)

    width, height = float(size.group(1)), float(size.group(2))
    if window and not (0 <= window[0] < window[2] <= width and 0 <= window[1] < window[3] <= height):
        fail(f"window {' '.join(number(value) for value in window)} is not inside the block")
    for name in ("VDD", "VSS"):
        if not kept.get(name):
            fail(f"no {name} shape on {' '.join(options.supply_layers)}")
    for name in options.obstruct:
        if not any(box[0] <= 0 and box[1] <= 0 and box[2] >= width and box[3] >= height for box in obstructed.get(name, [])):
            fail(f"{name} is not obstructed over the whole block")
    # The outline for placement is given on the overlap layer, which a reader takes in place of the
    # bounding box, so that the window holds the chip's cells.
    if window:
        start = output.index("  OBS") + 1
        output[start:start] = ["    LAYER OVERLAP ;"] + [f"     RECT  {' '.join(number(value) for value in piece)} ;"
                                                         for piece in outside((0, 0, width, height), window)]

    used = set(re.findall(r"^\s+VIA \S+ \S+ (\S+) ;", "\n".join(output), re.M))
    text = header + [line for name in vias if name in used for line in vias[name]] + output
    with open(options.output, "w") as handle:
        handle.write("\n".join(text) + "\n")
    print(f"handoff_lef: {options.output}: " + ", ".join(f"{name} {count} shapes" for name, count in sorted(kept.items())))


if __name__ == "__main__":
    main()
