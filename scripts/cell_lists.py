#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_reader import read_lefs  # noqa: E402

FAMILIES = {
    "INVBUF": "inverters and buffers",
    "SIMPLE": "simple gates",
    "AO": "AND-OR",
    "OA": "OR-AND",
    "SEQ": "flops, latches and clock gates",
}

NAME = r"(?:\\\S+|[A-Za-z_][\w$]*)"
RANGE = r"\[\s*-?\d+\s*:\s*-?\d+\s*\]"
MODULE = re.compile(rf"module\s+({NAME})\s*(?:\((.*)\))?", re.S)
DECLARATION = re.compile(rf"(?:input|output|inout|wire)\s+(?:{RANGE}\s*)?{NAME}(?:\s*,\s*{NAME})*", re.S)
ASSIGN = re.compile(r"assign\s+[^=]+=[^=]+", re.S)
INSTANCE = re.compile(rf"({NAME})\s+({NAME})\s*\((.*)\)", re.S)
CONNECTIONS = re.compile(r"(?:\.\s*[\w$]+\s*\([^()]*\)(?:\s*,\s*\.\s*[\w$]+\s*\([^()]*\))*)?", re.S)
PIECES = re.compile(r"(\\\S+|//[^\n]*|/\*.*?\*/|;|\bendmodule\b)", re.S)


def fail(words):
    print(f"FAIL cell lists: {words}")
    sys.exit(1)


def statements(path):
    """Statements of a netlist with the line each starts on."""
    found, text, start, line = [], [], None, 1
    for piece in PIECES.split(Path(path).read_text(errors="replace")):
        if not piece:
            continue
        if piece == ";" or piece == "endmodule":
            body = "".join(text).strip()
            if piece == "endmodule":
                if body:
                    fail(f"{path} line {start}: statement without a semicolon before endmodule")
                body = "endmodule"
                start = line
            elif not body:
                fail(f"{path} line {line}: empty statement")
            found.append((start, body))
            text, start = [], None
        elif piece.startswith("//") or piece.startswith("/*"):
            text.append(" ")
        else:
            if start is None and piece.strip():
                start = line + piece[:len(piece) - len(piece.lstrip())].count("\n")
            text.append(piece)
        line += piece.count("\n")
    if "".join(text).strip():
        fail(f"{path} line {start}: text after the last statement")
    return found


def read_netlist(path):
    """Masters instantiated by each module, every statement accounted for."""
    modules, current = {}, None
    for line, body in statements(path):
        if body == "endmodule":
            if current is None:
                fail(f"{path} line {line}: endmodule outside a module")
            current = None
            continue
        header = MODULE.fullmatch(body)
        if header:
            if current is not None:
                fail(f"{path} line {line}: module inside module {current}")
            current = header[1].strip()
            modules[current] = Counter()
            continue
        if current is None:
            fail(f"{path} line {line}: statement outside a module: {body[:60]}")
        if DECLARATION.fullmatch(body) or ASSIGN.fullmatch(body):
            continue
        instance = INSTANCE.fullmatch(body)
        if instance and CONNECTIONS.fullmatch(instance[3].strip()):
            modules[current][instance[1].strip()] += 1
            continue
        fail(f"{path} line {line}: unparsed statement: {' '.join(body.split())[:80]}")
    if current is not None:
        fail(f"{path}: module {current} has no endmodule")
    if not modules:
        fail(f"{path} holds no module")
    return modules


def flat_counts(modules, name, seen=()):
    counts = Counter()
    for master, count in modules[name].items():
        if master in modules:
            if master in seen:
                fail(f"module {master} instantiates itself")
            for inner, inner_count in flat_counts(modules, master, seen + (master,)).items():
                counts[inner] += count * inner_count
        else:
            counts[master] += count
    return counts


def read_liberty(paths, vt_list):
    """Family and threshold voltage of every standard cell, and the macro cells."""
    cells, macros = {}, set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt", errors="replace") as handle:
            text = handle.read()
        library = re.search(r"library\s*\(\s*\"?([\w.]+)\"?\s*\)", text)
        if library is None:
            fail(f"{path} holds no library")
        fields = library[1].split("_")
        tags = [index for index, field in enumerate(fields) if field in vt_list]
        names = re.findall(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text)
        if not names:
            fail(f"{path} holds no cell")
        for name in names:
            if tags and tags[0] > 0:
                cells[name] = (fields[tags[0] - 1], fields[tags[0]])
            else:
                macros.add(name)
    return cells, macros


def table(title, header, rows):
    lines = [f".. csv-table:: {title}", f"   :header: {fields(header)}", ""]
    lines += [f"   {fields(row)}" for row in rows]
    return lines + [""]


def fields(row):
    return ", ".join(f'"{cell}"' if "," in cell else cell for cell in row)


def drive_order(base):
    found = re.fullmatch(r"(.*?)x(\d*)(?:p(\d+))?(\D\w*)?", base)
    if found is None:
        return (base, 0.0, "")
    return (found[1], float(f"{found[2] or 0}.{found[3] or 0}"), found[4] or "")


def number(count):
    return f"{count:,}" if count else ""


def level_tables(name, counts, cells, vt_list, run):
    standard = {master: count for master, count in counts.items() if master in cells}
    by_family = defaultdict(lambda: defaultdict(Counter))
    for master, count in standard.items():
        family, vt = cells[master]
        base = master.split("_")[0]
        by_family[family][base][vt] += count
    order = [family for family in FAMILIES if family in by_family] + sorted(set(by_family) - set(FAMILIES))

    rows, totals = [], Counter()
    for family in order:
        family_totals = Counter()
        for base in by_family[family].values():
            family_totals.update(base)
        totals.update(family_totals)
        rows.append([FAMILIES.get(family, family)] + [number(family_totals[vt]) for vt in vt_list]
                    + [number(sum(family_totals.values()))])
    total = sum(totals.values())
    rows.append(["all standard cells"] + [number(totals[vt]) for vt in vt_list] + [number(total)])
    rows.append(["share of standard cells"] + [f"{100.0 * totals[vt] / total:.1f}%" for vt in vt_list] + ["100.0%"])
    lines = table(f"Standard cells of ``{name}`` by family and threshold voltage, run {run}",
                  ["family"] + vt_list + ["all"], rows)

    rows = []
    for family in order:
        first = True
        for base in sorted(by_family[family], key=drive_order):
            rows.append([FAMILIES.get(family, family) if first else ""] + [f"``{base}``"]
                        + [number(by_family[family][base][vt]) for vt in vt_list])
            first = False
    lines += table(f"Cell masters of ``{name}``, run {run}", ["family", "cell"] + vt_list, rows)
    return lines


def main():
    parser = argparse.ArgumentParser(description="cell masters of each level's final netlist, as reStructuredText tables")
    parser.add_argument("netlists", nargs="+", help="final netlist of each level, partitions first")
    parser.add_argument("--liberty", nargs="+", action="extend", required=True, help="Liberty files of the cells and SRAMs")
    parser.add_argument("--lef", nargs="+", action="extend", required=True, help="LEF files of the cells and SRAMs")
    parser.add_argument("--vt", nargs="+", required=True, help="the kit's threshold voltages")
    parser.add_argument("--run", required=True, help="run number that made the netlists")
    parser.add_argument("--output", required=True, help="reStructuredText file to write")
    arguments = parser.parse_args()

    for path in [*arguments.netlists, *arguments.liberty, *arguments.lef]:
        if not Path(path).is_file():
            fail(f"missing {path}")
    if not re.fullmatch(r"\d{3}", arguments.run):
        fail(f"run {arguments.run} is not a run number")

    cells, macros = read_liberty(arguments.liberty, arguments.vt)
    masters = read_lefs(arguments.lef)
    levels = []
    for path in arguments.netlists:
        modules = read_netlist(path)
        inner = {master for counts in modules.values() for master in counts}
        tops = [name for name in modules if name not in inner]
        if len(tops) != 1:
            fail(f"{path} has {len(tops)} top modules")
        levels.append((tops[0], flat_counts(modules, tops[0])))
    partitions = {name for name, _ in levels}

    blocks = defaultdict(Counter)
    for name, counts in levels:
        for master, count in counts.items():
            if master in partitions:
                blocks[master][name] += count
                continue
            lef = masters.get(master)
            if master in cells:
                if lef is None or not lef.kind.startswith("CORE"):
                    fail(f"{name}: no LEF gives {master} as a standard cell")
            elif master in macros:
                if lef is None or not lef.kind.startswith("BLOCK"):
                    fail(f"{name}: no LEF gives {master} as a block")
                blocks[master][name] += count
            else:
                fail(f"{name}: no Liberty file holds {master}")

    lines = [f".. generated by make cell-lists from the final netlists of run {arguments.run}, not to be edited", ""]
    for name, counts in levels:
        lines += level_tables(name, counts, cells, arguments.vt, arguments.run)
    rows = []
    for master in sorted(blocks, key=lambda text: (text in partitions, text)):
        lef = masters.get(master)
        size = f"{lef.width:g} x {lef.height:g}" if lef and master not in partitions else "partition"
        rows.append([f"``{master}``", size] + [number(blocks[master][name]) for name, _ in levels])
    if rows:
        lines += table(f"SRAMs and partitions, run {arguments.run}", ["master", "size (um)"]
                       + [f"in ``{name}``" for name, _ in levels], rows)

    temporary = arguments.output + ".new"
    Path(temporary).write_text("\n".join(lines).rstrip() + "\n")
    os.replace(temporary, arguments.output)
    for name, counts in levels:
        print(f"cell lists: {name} uses {sum(counts.values())} cells of {len(counts)} masters")
    return 0


if __name__ == "__main__":
    sys.exit(main())
