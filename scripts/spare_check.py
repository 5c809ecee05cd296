#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_reader import read_def, read_lefs, read_settings  # noqa: E402

SPARE = re.compile(r"spare_g(\d+)_\w+")
REPEATER = re.compile(r"(BUF|INV|CKINV|HB)")
TIE_KINDS = {"CORE TIELOW", "CORE TIEHIGH"}
CLOCK_PINS = {"CLK"}

faults = []


def fail(words):
    print(f"FAIL spare cells: {words}")
    sys.exit(1)


def fault(name, words):
    faults.append(f"{name}: {words}")


def supply_pins(path):
    """Cell pins that the SPECIALNETS section joins to a supply, by name, with the supply."""
    text = Path(path).read_text(errors="replace")
    section = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text, re.S | re.M)
    pins = {}
    for statement in section[1].split(";") if section else []:
        found = re.match(r"\s*-\s+(\S+)", statement)
        if not found:
            continue
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement):
            if instance not in ("*", "PIN") and not re.fullmatch(r"-?\d+", instance):
                pins[instance, pin] = found[1]
    return pins


def main():
    parser = argparse.ArgumentParser(description="spare cells of a layout: tied inputs, unloaded outputs, group contents")
    parser.add_argument("layout", help="the level's placed or final DEF")
    parser.add_argument("--lef", action="append", required=True, help="LEF files of the cells, SRAMs and partitions")
    parser.add_argument("--clock", default="core_clk", help="running clock port, which no spare flop may take")
    parser.add_argument("--settings", help="the level's flow settings, whose SPARE_GROUPS and SPARE_GROUP_CELLS the groups must match")
    arguments = parser.parse_args()

    for path in [arguments.layout, *arguments.lef, *([arguments.settings] if arguments.settings else [])]:
        if not Path(path).is_file():
            fail(f"missing {path}")
    masters = read_lefs(arguments.lef)
    layout = read_def(arguments.layout)
    supplies = supply_pins(arguments.layout)

    pin_net, on_net = {}, defaultdict(list)
    for net, connections in layout.nets.items():
        for instance, pin in connections:
            pin_net[instance, pin] = net
            on_net[net].append((instance, pin))

    def master_of(instance):
        component = layout.components.get(instance)
        return masters.get(component.master) if component else None

    def drivers(net):
        found = []
        for instance, pin in on_net.get(net, []):
            if instance == "PIN":
                if layout.pins.get(pin) and layout.pins[pin].direction == "INPUT":
                    found.append((instance, pin))
            elif master_of(instance) and master_of(instance).pins.get(pin) == "OUTPUT":
                found.append((instance, pin))
        return found

    def clock_source(net):
        """The port that drives a net through repeaters, or None."""
        for _ in range(100):
            found = drivers(net)
            if len(found) != 1:
                return None
            instance, pin = found[0]
            if instance == "PIN":
                return pin
            master = master_of(instance)
            inputs = [name for name, direction in master.pins.items() if direction == "INPUT"]
            if not REPEATER.match(master.name) or len(inputs) != 1:
                return None
            net = pin_net.get((instance, inputs[0]))
        return None

    spares = {name: component for name, component in layout.components.items() if name.startswith("spare_")}
    if not spares:
        fail(f"no spare_ cell in {arguments.layout}")
    groups = defaultdict(list)
    for name, component in sorted(spares.items()):
        master = masters.get(component.master)
        if master is None:
            fail(f"no LEF gives the pins of {component.master} ({name})")
        found = SPARE.fullmatch(name)
        if not found:
            fault(name, "name has no group (spare_gN_...)")
            continue
        groups[int(found[1])].append(name)
        if component.status not in ("PLACED", "FIXED"):
            fault(name, "is not placed")
        for pin, direction in master.pins.items():
            net = pin_net.get((name, pin))
            if (name, pin) in supplies:
                if direction == "OUTPUT":
                    fault(name, f"output {pin} is on supply {supplies[name, pin]}")
                continue
            if direction == "OUTPUT":
                loads = [(instance, other) for instance, other in on_net.get(net, []) if (instance, other) != (name, pin)]
                if master.kind in TIE_KINDS:
                    loads = [(instance, other) for instance, other in loads if not instance.startswith("spare_")]
                if loads:
                    fault(name, f"{pin} drives {' '.join(f'{instance}/{other}' for instance, other in loads[:3])}")
                continue
            if net is None:
                fault(name, f"input {pin} is not connected")
                continue
            driver = drivers(net)
            tied = len(driver) == 1 and driver[0][0] != "PIN" and master_of(driver[0][0]).kind in TIE_KINDS
            if pin in CLOCK_PINS and clock_source(net) == arguments.clock:
                fault(name, f"clock {pin} on {net} is on the running clock {arguments.clock}")
            elif not tied:
                fault(name, f"input {pin} on {net} is not tied")

    if arguments.settings:
        settings = read_settings(arguments.settings)
        wanted = Counter(settings.get("SPARE_GROUP_CELLS", "").split())
        count = int(settings.get("SPARE_GROUPS", "0") or 0)
        if not wanted or not count:
            fail(f"{arguments.settings} sets no SPARE_GROUPS or SPARE_GROUP_CELLS")
        if sorted(groups) != list(range(count)):
            fault("groups", f"{len(groups)} found, {count} set")
        for group, names in groups.items():
            held = Counter(spares[name].master for name in names)
            if held != wanted:
                fault(f"group {group}", f"holds {' '.join(f'{master}:{number}' for master, number in sorted(held.items()))}")

    by_master = Counter(component.master for component in spares.values())
    print(f"spare cells of {layout.design}: {len(spares)} in {len(groups)} groups")
    for master, number in sorted(by_master.items()):
        print(f"  {master:24} {number:5d}")
    boxes = {}
    for group, names in sorted(groups.items()):
        cells = [layout.box(spares[name], masters) for name in names]
        boxes[group] = (min(b[0] for b in cells), min(b[1] for b in cells), max(b[2] for b in cells), max(b[3] for b in cells))
        box = boxes[group]
        print(f"  group {group:3d}: {len(names)} cells, ({box[0]:.2f}, {box[1]:.2f}) to ({box[2]:.2f}, {box[3]:.2f}) um")
    if boxes:
        print(f"spread: ({min(b[0] for b in boxes.values()):.1f}, {min(b[1] for b in boxes.values()):.1f}) to "
              f"({max(b[2] for b in boxes.values()):.1f}, {max(b[3] for b in boxes.values()):.1f}) um")
    for words in faults:
        print(f"FAIL spare cells: {words}")
    if faults:
        return 1
    print(f"PASS spare cells: every input tied, no clock pin on {arguments.clock}, every output unloaded")
    return 0


if __name__ == "__main__":
    sys.exit(main())
