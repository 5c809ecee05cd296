#!/usr/bin/env python3
import argparse
import re
import struct
import sys
import zlib

REGISTER_HEADER = ["register", "clock", "region", "x", "y", "arrival"]
OUTLINE_HEADER = ["kind", "name", "x0", "y0", "x1", "y1"]

WIDTH = 1000
MARGIN = 20
LEGEND = 150
TITLE = 64
CAPTION = 72
DOT = 3

WHITE = (255, 255, 255)
BLACK = (0, 0, 0)
DIE_FILL = (246, 246, 246)
PARTITION_FILL = (232, 232, 236)
PARTITION_EDGE = (70, 70, 90)
SRAM_FILL = (196, 196, 196)
SRAM_EDGE = (120, 120, 120)

# blue early to red late
RAMP = [
    (0.00, (40, 60, 190)),
    (0.25, (30, 150, 220)),
    (0.50, (60, 170, 80)),
    (0.75, (235, 170, 30)),
    (1.00, (200, 30, 30)),
]

# 5 by 9 glyphs, rows from the top, the baseline below the seventh
GLYPHS = {
    " ": "",
    "!": "..#../..#../..#../..#../..#../...../..#..",
    '"': ".#.#./.#.#.",
    "#": ".#.#./.#.#./#####/.#.#./#####/.#.#./.#.#.",
    "$": "..#../.####/#.#../.###./..#.#/####./..#..",
    "%": "##.../##..#/...#./..#../.#.../#..##/...##",
    "&": ".##../#..#./#.#../.#.../#.#.#/#..#./.##.#",
    "'": "..#../..#..",
    "(": "...#./..#../.#.../.#.../.#.../..#../...#.",
    ")": ".#.../..#../...#./...#./...#./..#../.#...",
    "*": "...../..#../#.#.#/.###./#.#.#/..#..",
    "+": "...../..#../..#../#####/..#../..#..",
    ",": "...../...../...../...../...../...../.##../..#../.#...",
    "-": "...../...../...../#####",
    ".": "...../...../...../...../...../.##../.##..",
    "/": "...../....#/...#./..#../.#.../#....",
    "0": ".###./#...#/#..##/#.#.#/##..#/#...#/.###.",
    "1": "..#../.##../..#../..#../..#../..#../.###.",
    "2": ".###./#...#/....#/...#./..#../.#.../#####",
    "3": "#####/...#./..#../...#./....#/#...#/.###.",
    "4": "...#./..##./.#.#./#..#./#####/...#./...#.",
    "5": "#####/#..../####./....#/....#/#...#/.###.",
    "6": "..##./.#.../#..../####./#...#/#...#/.###.",
    "7": "#####/....#/...#./..#../.#.../.#.../.#...",
    "8": ".###./#...#/#...#/.###./#...#/#...#/.###.",
    "9": ".###./#...#/#...#/.####/....#/...#./.##..",
    ":": "...../.##../.##../...../.##../.##..",
    ";": "...../.##../.##../...../.##../.##../..#../.#...",
    "<": "...#./..#../.#.../#..../.#.../..#../...#.",
    "=": "...../...../#####/...../#####",
    ">": ".#.../..#../...#./....#/...#./..#../.#...",
    "?": ".###./#...#/....#/...#./..#../...../..#..",
    "@": ".###./#...#/#.###/#.#.#/#.###/#..../.###.",
    "A": ".###./#...#/#...#/#####/#...#/#...#/#...#",
    "B": "####./#...#/#...#/####./#...#/#...#/####.",
    "C": ".###./#...#/#..../#..../#..../#...#/.###.",
    "D": "####./#...#/#...#/#...#/#...#/#...#/####.",
    "E": "#####/#..../#..../####./#..../#..../#####",
    "F": "#####/#..../#..../####./#..../#..../#....",
    "G": ".###./#...#/#..../#.###/#...#/#...#/.####",
    "H": "#...#/#...#/#...#/#####/#...#/#...#/#...#",
    "I": ".###./..#../..#../..#../..#../..#../.###.",
    "J": "..###/...#./...#./...#./...#./#..#./.##..",
    "K": "#...#/#..#./#.#../##.../#.#../#..#./#...#",
    "L": "#..../#..../#..../#..../#..../#..../#####",
    "M": "#...#/##.##/#.#.#/#.#.#/#...#/#...#/#...#",
    "N": "#...#/#...#/##..#/#.#.#/#..##/#...#/#...#",
    "O": ".###./#...#/#...#/#...#/#...#/#...#/.###.",
    "P": "####./#...#/#...#/####./#..../#..../#....",
    "Q": ".###./#...#/#...#/#...#/#.#.#/#..#./.##.#",
    "R": "####./#...#/#...#/####./#.#../#..#./#...#",
    "S": ".####/#..../#..../.###./....#/....#/####.",
    "T": "#####/..#../..#../..#../..#../..#../..#..",
    "U": "#...#/#...#/#...#/#...#/#...#/#...#/.###.",
    "V": "#...#/#...#/#...#/#...#/#...#/.#.#./..#..",
    "W": "#...#/#...#/#...#/#.#.#/#.#.#/#.#.#/.#.#.",
    "X": "#...#/#...#/.#.#./..#../.#.#./#...#/#...#",
    "Y": "#...#/#...#/.#.#./..#../..#../..#../..#..",
    "Z": "#####/....#/...#./..#../.#.../#..../#####",
    "[": ".###./.#.../.#.../.#.../.#.../.#.../.###.",
    "\\": "...../#..../.#.../..#../...#./....#",
    "]": ".###./...#./...#./...#./...#./...#./.###.",
    "^": "..#../.#.#./#...#",
    "_": "...../...../...../...../...../...../...../#####",
    "`": ".#.../..#..",
    "a": "...../...../.###./....#/.####/#...#/.####",
    "b": "#..../#..../#.##./##..#/#...#/#...#/####.",
    "c": "...../...../.###./#..../#..../#...#/.###.",
    "d": "....#/....#/.##.#/#..##/#...#/#...#/.####",
    "e": "...../...../.###./#...#/#####/#..../.###.",
    "f": "..##./.#..#/.#.../###../.#.../.#.../.#...",
    "g": "...../...../.####/#...#/#...#/#...#/.####/....#/.###.",
    "h": "#..../#..../#.##./##..#/#...#/#...#/#...#",
    "i": "..#../...../.##../..#../..#../..#../.###.",
    "j": "...#./...../..##./...#./...#./...#./...#./#..#./.##..",
    "k": "#..../#..../#..#./#.#../##.../#.#../#..#.",
    "l": ".##../..#../..#../..#../..#../..#../.###.",
    "m": "...../...../##.#./#.#.#/#.#.#/#.#.#/#.#.#",
    "n": "...../...../#.##./##..#/#...#/#...#/#...#",
    "o": "...../...../.###./#...#/#...#/#...#/.###.",
    "p": "...../...../####./#...#/#...#/#...#/####./#..../#....",
    "q": "...../...../.####/#...#/#...#/#...#/.####/....#/....#",
    "r": "...../...../#.##./##..#/#..../#..../#....",
    "s": "...../...../.####/#..../.###./....#/####.",
    "t": ".#.../.#.../###../.#.../.#.../.#..#/..##.",
    "u": "...../...../#...#/#...#/#...#/#..##/.##.#",
    "v": "...../...../#...#/#...#/#...#/.#.#./..#..",
    "w": "...../...../#...#/#...#/#.#.#/#.#.#/.#.#.",
    "x": "...../...../#...#/.#.#./..#../.#.#./#...#",
    "y": "...../...../#...#/#...#/#...#/#...#/.####/....#/.###.",
    "z": "...../...../#####/...#./..#../.#.../#####",
    "{": "...#./..#../..#../.#.../..#../..#../...#.",
    "|": "..#../..#../..#../..#../..#../..#../..#..",
    "}": ".#.../..#../..#../...#./..#../..#../.#...",
    "~": "...../...../.#.../#.#.#/...#.",
}


class Failure(Exception):
    pass


def read_table(path, header):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    if not lines or lines[0].split("\t") != header:
        raise Failure(f"{path} does not begin with the header {' '.join(header)}")
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise Failure(f"{path} line {number} has {len(fields)} fields, not {len(header)}: {line}")
        rows.append((number, fields))
    if not rows:
        raise Failure(f"{path} has no rows")
    return rows


def number(path, line, text):
    try:
        value = float(text)
    except ValueError:
        raise Failure(f"{path} line {line}: {text!r} is not a number")
    if value != value or value in (float("inf"), float("-inf")):
        raise Failure(f"{path} line {line}: {text!r} is not a finite number")
    return value


def read_registers(path):
    registers = []
    for line, (name, clock, region, x, y, arrival) in read_table(path, REGISTER_HEADER):
        if not name or not clock or not region:
            raise Failure(f"{path} line {line} has an empty name, clock or region")
        registers.append({
            "name": name, "clock": clock, "region": region,
            "x": number(path, line, x), "y": number(path, line, y), "arrival": number(path, line, arrival),
        })
    return registers


def read_outlines(path):
    outlines = {"die": [], "partition": [], "sram": []}
    for line, (kind, name, *corners) in read_table(path, OUTLINE_HEADER):
        if kind not in outlines:
            raise Failure(f"{path} line {line}: unknown kind {kind!r}")
        box = [number(path, line, value) for value in corners]
        if box[2] <= box[0] or box[3] <= box[1]:
            raise Failure(f"{path} line {line}: {name} has an empty outline")
        outlines[kind].append((name, box))
    if len(outlines["die"]) != 1:
        raise Failure(f"{path} gives {len(outlines['die'])} die outlines, not one")
    return outlines


def read_report(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    heading = re.match(r"(\S+) at the (\S+) corner,", text)
    mean = re.search(r"^block mean ([0-9.]+) over (\d+) core_clk registers, top ([0-9.]+) over (\d+), "
                     r"partitions ([0-9.]+) over (\d+)$", text, re.MULTILINE)
    if not heading or not mean:
        raise Failure(f"{path} gives no design, corner or block mean")
    return {
        "design": heading.group(1), "corner": heading.group(2),
        "mean": float(mean.group(1)), "count": int(mean.group(2)),
        "top": float(mean.group(3)), "partitions": float(mean.group(5)),
    }


def inside(point, box, slack=0.01):
    x, y = point
    return box[0] - slack <= x <= box[2] + slack and box[1] - slack <= y <= box[3] + slack


def check(registers, outlines, report, registers_path):
    die = outlines["die"][0][1]
    partitions = dict(outlines["partition"])
    for register in registers:
        point = (register["x"], register["y"])
        if not inside(point, die):
            raise Failure(f"{register['name']} at ({point[0]:.3f}, {point[1]:.3f}) lies outside the die")
        region = register["region"]
        if region in partitions and not inside(point, partitions[region]):
            raise Failure(f"{register['name']} at ({point[0]:.3f}, {point[1]:.3f}) lies outside {region}")
    core = [register["arrival"] for register in registers if register["clock"] == "core_clk"]
    if len(core) != report["count"]:
        raise Failure(f"{registers_path} holds {len(core)} core_clk registers and the report counts {report['count']}")
    mean = sum(core) / len(core)
    if abs(mean - report["mean"]) > 0.06:
        raise Failure(f"{registers_path} gives a block mean of {mean:.2f} ps and the report {report['mean']:.1f}")
    return mean


def colour(value, low, high):
    position = min(max((value - low) / (high - low), 0.0), 1.0)
    for (start, first), (end, second) in zip(RAMP, RAMP[1:]):
        if position <= end:
            share = (position - start) / (end - start)
            return tuple(round(a + (b - a) * share) for a, b in zip(first, second))
    return RAMP[-1][1]


class Canvas:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = bytearray(WHITE * (width * height))

    def fill(self, x0, y0, x1, y1, rgb):
        x0, x1 = max(int(x0), 0), min(int(x1), self.width)
        y0, y1 = max(int(y0), 0), min(int(y1), self.height)
        if x1 <= x0:
            return
        row = bytes(rgb) * (x1 - x0)
        for y in range(y0, y1):
            start = (y * self.width + x0) * 3
            self.pixels[start:start + len(row)] = row

    def frame(self, x0, y0, x1, y1, rgb, thickness=1):
        self.fill(x0, y0, x1, y0 + thickness, rgb)
        self.fill(x0, y1 - thickness, x1, y1, rgb)
        self.fill(x0, y0, x0 + thickness, y1, rgb)
        self.fill(x1 - thickness, y0, x1, y1, rgb)

    def text(self, x, y, text, rgb=BLACK, scale=2):
        for character in text:
            if character not in GLYPHS:
                raise Failure(f"no glyph for {character!r} in {text!r}")
            for row, bits in enumerate(GLYPHS[character].split("/") if GLYPHS[character] else []):
                for column, bit in enumerate(bits):
                    if bit == "#":
                        self.fill(x + column * scale, y + row * scale, x + (column + 1) * scale, y + (row + 1) * scale, rgb)
            x += 6 * scale
        return x

    def png(self, path, notes):
        raw = bytearray()
        stride = self.width * 3
        for y in range(self.height):
            raw.append(0)
            raw += self.pixels[y * stride:(y + 1) * stride]

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        text = b"".join(chunk(b"tEXt", key.encode("latin-1") + b"\0" + value.encode("latin-1")) for key, value in notes)
        with open(path, "wb") as handle:
            handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + text +
                         chunk(b"IDAT", zlib.compress(bytes(raw), 9)) + chunk(b"IEND", b""))


def text_width(text, scale=2):
    return len(text) * 6 * scale


def draw(registers, outlines, report, mean, run, low, high, path):
    die = outlines["die"][0][1]
    pixels_per_um = (WIDTH - 2 * MARGIN - LEGEND) / (die[2] - die[0])
    plot_height = round((die[3] - die[1]) * pixels_per_um)
    height = TITLE + plot_height + CAPTION
    canvas = Canvas(WIDTH, height)

    def to_pixel(x, y):
        return MARGIN + (x - die[0]) * pixels_per_um, TITLE + plot_height - (y - die[1]) * pixels_per_um

    def box(outline):
        left, top = to_pixel(outline[0], outline[3])
        right, bottom = to_pixel(outline[2], outline[1])
        return round(left), round(top), round(right), round(bottom)

    # title
    canvas.text(MARGIN, 14, f"Clock arrival at every register of {report['design']}, run {run}, {report['corner']} corner")
    canvas.text(MARGIN, 38, f"block mean {mean:.1f} ps over {report['count']} core_clk registers "
                            f"(top {report['top']:.1f}, partitions {report['partitions']:.1f})")

    # die, SRAMs and partitions
    canvas.fill(*box(die), DIE_FILL)
    for name, outline in outlines["partition"]:
        canvas.fill(*box(outline), PARTITION_FILL)
    for name, outline in outlines["sram"]:
        canvas.fill(*box(outline), SRAM_FILL)
        canvas.frame(*box(outline), SRAM_EDGE)

    # registers, latest on top
    for register in sorted(registers, key=lambda register: register["arrival"]):
        x, y = to_pixel(register["x"], register["y"])
        left, top = round(x - DOT / 2), round(y - DOT / 2)
        canvas.fill(left, top, left + DOT, top + DOT, colour(register["arrival"], low, high))

    for name, outline in outlines["partition"]:
        left, top, right, bottom = box(outline)
        canvas.frame(left, top, right, bottom, PARTITION_EDGE, 2)
        canvas.fill(left + 2, top + 2, left + 6 + text_width(name, 1), top + 14, WHITE)
        canvas.text(left + 4, top + 4, name, PARTITION_EDGE, 1)
    canvas.frame(*box(die), BLACK, 2)

    # scale
    bar_left = WIDTH - LEGEND + 20
    bar_right = bar_left + 20
    bar_top = TITLE + 30
    bar_bottom = TITLE + plot_height - 30
    canvas.text(bar_left - 4, bar_top - 26, "ps")
    for y in range(bar_top, bar_bottom):
        canvas.fill(bar_left, y, bar_right, y + 1, colour(high - (high - low) * (y - bar_top) / (bar_bottom - bar_top - 1), low, high))
    canvas.frame(bar_left - 1, bar_top - 1, bar_right + 1, bar_bottom + 1, BLACK)
    step = 50 if (high - low) >= 150 else 10
    value = low
    while value <= high + 1e-9:
        y = round(bar_bottom - (value - low) / (high - low) * (bar_bottom - bar_top))
        canvas.fill(bar_right, y, bar_right + 5, y + 1, BLACK)
        canvas.text(bar_right + 9, y - 7, f"{value:g}")
        value += step

    # block mean on the scale
    y = round(bar_bottom - (min(max(mean, low), high) - low) / (high - low) * (bar_bottom - bar_top))
    canvas.fill(bar_left - 8, y - 1, bar_right, y + 1, BLACK)
    for offset in range(5):
        canvas.fill(bar_left - 14 + offset, y - 5 + offset, bar_left - 13 + offset, y + 5 - offset, BLACK)

    # caption
    below = sum(register["arrival"] < low for register in registers)
    above = sum(register["arrival"] > high for register in registers)
    caption_top = TITLE + plot_height + 14
    canvas.text(MARGIN, caption_top, f"{len(registers)} registers at their cell centres, coloured on a fixed scale of "
                                     f"{low:g} to {high:g} ps;")
    canvas.text(MARGIN, caption_top + 22, f"{below} below and {above} above it. Grey boxes are SRAMs. "
                                          f"The black mark is the block mean.")
    canvas.png(path, [("Software", "scripts/clock_picture.py"),
                      ("Comment", f"generated from the {report['corner']} corner's clock arrivals of run {run}")])
    return below, above


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("registers")
    parser.add_argument("--outlines", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--scale", nargs=2, type=float, default=[350.0, 600.0], metavar=("EARLY", "LATE"))
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    low, high = arguments.scale
    try:
        if high <= low:
            raise Failure(f"the scale runs from {low:g} to {high:g} ps")
        registers = read_registers(arguments.registers)
        outlines = read_outlines(arguments.outlines)
        report = read_report(arguments.report)
        mean = check(registers, outlines, report, arguments.registers)
        below, above = draw(registers, outlines, report, mean, arguments.run, low, high, arguments.output)
    except Failure as failure:
        print(f"FAIL clock picture: {failure}")
        return 1
    print(f"clock picture {arguments.output}: {report['design']}, run {arguments.run}, {report['corner']} corner, "
          f"{len(registers)} registers, block mean {mean:.1f} ps over {report['count']} core_clk registers")
    stops = ", ".join(f"{low + (high - low) * position:g} ps {name}" for position, name in
                      zip([step[0] for step in RAMP], ["blue", "light blue", "green", "amber", "red"]))
    print(f"clock picture scale: {stops}; {below} registers below it and {above} above")
    print("PASS clock picture")
    return 0


if __name__ == "__main__":
    sys.exit(main())
