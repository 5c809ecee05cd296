#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_reader import default_lefs, read_def, read_lefs, read_settings  # noqa: E402

TARGET = 52.0
TOLERANCE = 2.0


def counted(master):
    return master.kind != "CORE SPACER" and not master.kind.startswith("SITE")


# Sign-off counts a partition at the top as its whole outline. The specification's figure counts what
# the partition holds instead: its cells, taps and SRAMs, from its own layout.
def content_area(names, masters, partitions):
    area, missing = 0.0, set()
    for name in names:
        if name in partitions:
            area += partitions[name]
        elif name in masters:
            area += masters[name].area if counted(masters[name]) else 0.0
        else:
            missing.add(name)
    if missing:
        raise SystemExit(f"FAIL utilization: no LEF gives the size of {', '.join(sorted(missing)[:5])}")
    return area


def netlist_cells(path, known):
    names = []
    for found in re.finditer(r"^\s*([A-Za-z_]\w*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(", Path(path).read_text(), re.M):
        if found[1] in known:
            names.append(found[1])
    return names


def flat_utilization(arguments):
    masters = read_lefs(arguments.lef or default_lefs())
    partitions = {}
    for given in arguments.partition:
        name, _, path = given.partition("=")
        layout = read_def(path)
        partitions[name] = content_area([component.master for component in layout.components.values()], masters, {})
    if arguments.layout:
        top = read_def(arguments.layout)
        names = [component.master for component in top.components.values()]
        x0, y0, x1, y1 = top.core(masters)
    else:
        names = netlist_cells(arguments.netlist, masters.keys() | partitions.keys())
        core = arguments.core_area or read_settings(arguments.settings).get("CORE_AREA", "")
        if len(core.split()) != 4:
            raise SystemExit("FAIL utilization: give the core area (--core-area, or CORE_AREA in --settings)")
        x0, y0, x1, y1 = map(float, core.split())
    used = content_area(names, masters, partitions)
    placed = [name for name in names if name in partitions]
    if arguments.partition and len(placed) != arguments.copies:
        raise SystemExit(f"FAIL utilization: the top holds {len(placed)} partition instances, not {arguments.copies}")
    return 100.0 * used / ((x1 - x0) * (y1 - y0)), used, (x1 - x0) * (y1 - y0)


def main():
    parser = argparse.ArgumentParser(description="flat utilization: cells of both levels, taps and SRAMs over the top's core")
    parser.add_argument("layout", nargs="?", help="the top's DEF")
    parser.add_argument("--netlist", help="the top's mapped netlist, where no DEF exists yet")
    parser.add_argument("--core-area", help="x0 y0 x1 y1 in um, with --netlist")
    parser.add_argument("--settings", help="the top's flow settings, for CORE_AREA")
    parser.add_argument("--partition", action="append", default=[], help="MASTER=DEF of a hardened partition")
    parser.add_argument("--copies", type=int, default=4, help="partition instances expected at the top")
    parser.add_argument("--lef", action="append", help="LEF files (default: the kit's and its SRAMs')")
    parser.add_argument("--target", type=float, default=TARGET)
    parser.add_argument("--tolerance", type=float, default=TOLERANCE, help="percentage points either side of the target")
    parser.add_argument("--record", action="store_true", help="report the figure without a target")
    arguments = parser.parse_args()
    if not arguments.layout and not arguments.netlist:
        parser.error("give the top's DEF or its netlist")
    percent, used, core = flat_utilization(arguments)
    if arguments.record:
        print(f"utilization: {percent:.1f}% flat ({used:.0f} of {core:.0f} um2), recorded without a target")
        return 0
    words = f"{percent:.1f}% flat ({used:.0f} of {core:.0f} um2), target {arguments.target:g} +- {arguments.tolerance:g}"
    passed = abs(percent - arguments.target) <= arguments.tolerance
    print(f"{'PASS' if passed else 'FAIL'} utilization: {words}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
