#!/usr/bin/env python3
"""Count the cells of the fan-in cones of the registers that an ECO changes."""
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from netlist_reader import OUTPUT_PINS, expression_bits, read_netlist  # noqa: E402

# cones stop at registers, clock gates, macros and ports
BOUNDARY = ("DFF", "SDF", "ICG", "DHL", "DLL", "fakeram")


def matches(name, pattern):
    name = name[1:] if name.startswith("\\") else name
    return re.fullmatch(".*".join(re.escape(part) for part in pattern.split("*")), name) is not None


def main():
    parser = argparse.ArgumentParser(description="Size of the fan-in cones of the named registers in a netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--register", action="append", required=True, help="register instance pattern, * allowed")
    arguments = parser.parse_args()

    modules = read_netlist(arguments.netlist)
    if arguments.top not in modules:
        raise SystemExit(f"FAIL eco cone: module {arguments.top} not in {arguments.netlist}")
    module = modules[arguments.top]

    drivers = {}
    for cell, name, pins in module.instances:
        for pin, expression in pins.items():
            if pin in OUTPUT_PINS:
                for bit in expression_bits(expression, module):
                    drivers[bit] = (cell, name, pins)
    aliases = {}
    for left, right in module.assigns:
        for target, source in zip(left, right):
            aliases[target] = source

    registers = [(cell, name, pins) for cell, name, pins in module.instances
                 if any(matches(name, pattern) for pattern in arguments.register)]
    for pattern in arguments.register:
        if not any(matches(name, pattern) for _, name, _ in registers):
            raise SystemExit(f"FAIL eco cone: no register matches {pattern}")

    cone = set()
    pending = []
    for cell, name, pins in registers:
        pending += expression_bits(pins.get("D", ""), module)
    seen = set()
    while pending:
        bit = pending.pop()
        while bit in aliases:
            bit = aliases[bit]
        if bit in seen:
            continue
        seen.add(bit)
        driver = drivers.get(bit)
        if driver is None:
            continue
        cell, name, pins = driver
        if cell.startswith(BOUNDARY) or name in cone:
            continue
        cone.add(name)
        for pin, expression in pins.items():
            if pin not in OUTPUT_PINS:
                pending += expression_bits(expression, module)

    print(f"registers {len(registers)}")
    print(f"cone cells {len(cone)}")


if __name__ == "__main__":
    main()
