#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_reader import read_def, read_lefs  # noqa: E402

BITS = 8
MASTER = {"high": re.compile(r"TIEHIx1_ASAP7_75t_[A-Z]+"), "low": re.compile(r"TIELOx1_ASAP7_75t_[A-Z]+")}
KIND = {"high": "CORE TIEHIGH", "low": "CORE TIELOW"}
PARAMETER = re.compile(r"localparam\s*\[7:0\]\s*REVISION\s*=\s*8'([dhb])([0-9a-fA-F_]+)\s*;")
BASES = {"d": 10, "h": 16, "b": 2}

faults = []


def fail(words):
    print(f"FAIL revision field: {words}")
    sys.exit(1)


def revision_of(path):
    found = PARAMETER.findall(Path(path).read_text(errors="replace"))
    if len(found) != 1:
        fail(f"{path} gives {len(found)} REVISION parameters, where one is needed")
    base, digits = found[0]
    value = int(digits.replace("_", ""), BASES[base])
    if value >= 1 << BITS:
        fail(f"{path} gives REVISION {value}, which does not fit in {BITS} bits")
    return value


def main():
    parser = argparse.ArgumentParser(description="revision field of a layout: each bit on its named tie cell, beside the cell of the other value")
    parser.add_argument("layout", help="the top's final DEF")
    parser.add_argument("--lef", action="append", required=True, help="LEF files of the cells")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--rtl", help="RTL file whose REVISION parameter gives the value")
    source.add_argument("--revision", type=lambda text: int(text, 0), help="the value itself")
    parser.add_argument("--instance", default="u_revision", help="instance of the revision cells")
    arguments = parser.parse_args()

    for path in [arguments.layout, *arguments.lef, *([arguments.rtl] if arguments.rtl else [])]:
        if not Path(path).is_file():
            fail(f"missing {path}")
    value = revision_of(arguments.rtl) if arguments.rtl else arguments.revision
    masters = read_lefs(arguments.lef)
    layout = read_def(arguments.layout)

    pin_net = {}
    for net, connections in layout.nets.items():
        for instance, pin in connections:
            pin_net[instance, pin] = net

    def output_of(name):
        master = masters.get(layout.components[name].master)
        if master is None:
            fail(f"no LEF gives the pins of {layout.components[name].master} ({name})")
        outputs = [pin for pin, direction in master.pins.items() if direction == "OUTPUT"]
        if len(outputs) != 1:
            fail(f"{master.name} has {len(outputs)} outputs")
        return outputs[0]

    def drives(instance, pin):
        master = masters.get(layout.components[instance].master) if instance in layout.components else None
        if instance == "PIN":
            return layout.pins.get(pin) is not None and layout.pins[pin].direction == "INPUT"
        return master is not None and master.pins.get(pin) == "OUTPUT"

    print(f"revision field of {layout.design}: {value} ({value:0{BITS}b})")
    for bit in range(BITS):
        names = {kind: f"{arguments.instance}.bit{bit}_{kind}" for kind in ("high", "low")}
        missing = [name for name in names.values() if name not in layout.components]
        if missing:
            faults.append(f"bit {bit}: no {' or '.join(missing)}")
            continue
        for kind, name in names.items():
            component = layout.components[name]
            if not MASTER[kind].fullmatch(component.master) or masters.get(component.master, None) is None \
                    or masters[component.master].kind != KIND[kind]:
                faults.append(f"bit {bit}: {name} is a {component.master}, not a {kind} tie cell")
            if component.status not in ("PLACED", "FIXED"):
                faults.append(f"bit {bit}: {name} is not placed")
        if any(fault.startswith(f"bit {bit}:") for fault in faults):
            continue

        before = len(faults)
        driver = names["high"] if value >> bit & 1 else names["low"]
        spare = names["low"] if value >> bit & 1 else names["high"]

        # the cell of the bit's value drives the read logic alone
        pin = output_of(driver)
        net = pin_net.get((driver, pin))
        others = [(instance, other) for instance, other in layout.nets.get(net, []) if (instance, other) != (driver, pin)]
        if net is None or not others:
            faults.append(f"bit {bit}: {driver} drives nothing")
        elif any(drives(instance, other) for instance, other in others):
            faults.append(f"bit {bit}: {net} has another driver beside {driver}")

        # the cell of the other value is open
        spare_pin = output_of(spare)
        spare_net = pin_net.get((spare, spare_pin))
        loads = [(instance, other) for instance, other in layout.nets.get(spare_net, []) if (instance, other) != (spare, spare_pin)]
        if loads:
            faults.append(f"bit {bit}: {spare} drives {' '.join(f'{instance}/{other}' for instance, other in loads[:3])}")

        # side by side in one row
        first, second = sorted((layout.components[driver], layout.components[spare]), key=lambda component: component.x)
        width = masters[first.master].width
        if abs(first.y - second.y) > 1e-6 or abs(first.x + width - second.x) > 1e-6:
            faults.append(f"bit {bit}: {spare} at ({layout.components[spare].x:.3f}, {layout.components[spare].y:.3f}) "
                          f"does not abut {driver} at ({layout.components[driver].x:.3f}, {layout.components[driver].y:.3f})")
        if len(faults) == before:
            print(f"  bit {bit}: {value >> bit & 1} from {driver} on {net}, {spare} beside it at "
                  f"({first.x:.3f}, {first.y:.3f}) um")

    for words in faults:
        print(f"FAIL revision field: {words}")
    if faults:
        return 1
    print(f"PASS revision field: {BITS} bits on their named tie cells, each beside a cell of the other value")
    return 0


if __name__ == "__main__":
    sys.exit(main())
