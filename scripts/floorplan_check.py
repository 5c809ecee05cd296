#!/usr/bin/env python3
import argparse
import fnmatch
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import utilization  # noqa: E402
from layout_reader import covers, default_lefs, overlaps, read_def, read_lefs, read_settings  # noqa: E402

# floorplan and scan targets by level
LEVELS = {
    "partition": {
        "top_layer": "M6",
        "sides": {"north": ["tap_*", "wgt_*", "seq_*", "out_*"], "south": ["scan_*"]},
        "chains": range(0, 10),
    },
    "top": {
        "top_layer": "M7",
        "sides": {"north": ["tile_*", "wgt_*", "core_clk"], "east": ["res_*"], "south": ["scan_*"],
                  "west": ["csr_*", "core_rst_n", "ctl_rst_n", "ctl_phase"]},
        "chains": range(40, 56),
        "passed_chains": {f"u_branch{branch}": range(10 * branch, 10 * branch + 10) for branch in range(4)},
        "orientations": {"u_branch0": "FN", "u_branch1": "N", "u_branch2": "FN", "u_branch3": "N"},
        "aspect": 1.2,
        "channel_um": 12.0,
        "keepout_um": 30.0,
        "keepout_layers": [f"M{number}" for number in range(1, 8)],
    },
}
MAX_CHAIN = 500
SLVT_SHARE = 0.32
HOLD_AREA_SHARE = 0.10
HOLD_BUFFERS = ["hold*"]
BALANCE = 0.10
EDGE_UM = 1.0
UPRIGHT = {"N", "S", "FN", "FS"}
DEF_ORIENTATION = {"R0": "N", "R90": "W", "R180": "S", "R270": "E", "MX": "FS", "MY": "FN", "MXR90": "FW", "MYR90": "FE"}
PLAIN_FLOPS = ["*_sync*stage*"]
SPARE_CELLS = "spare_*"

results = []


def report(name, passed, words):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}: {words}")


def layer_number(layer):
    return int(layer[1:]) if layer[:1] == "M" and layer[1:].isdigit() else 0


def side_of(pin, die):
    x0, y0, x1, y1 = die
    distances = {"west": pin.x - x0, "east": x1 - pin.x, "south": pin.y - y0, "north": y1 - pin.y}
    side = min(distances, key=distances.get)
    return side if distances[side] <= EDGE_UM else "inside"


def check_pins(layout, rules):
    wrong, loose = [], []
    for pin in layout.pins.values():
        if pin.use in ("POWER", "GROUND"):
            continue
        if not pin.placed:
            loose.append(pin.name)
            continue
        side = side_of(pin, layout.die)
        for wanted, patterns in rules["sides"].items():
            if any(fnmatch.fnmatchcase(pin.name, pattern) for pattern in patterns) and side != wanted:
                wrong.append(f"{pin.name} on {side}, not {wanted}")
    report("pins/placed", not loose, f"{len(loose)} unplaced: {' '.join(loose[:5])}" if loose else "every signal pin is placed")
    report("pins/sides", not wrong, "; ".join(wrong[:6]) + (f" and {len(wrong) - 6} more" if len(wrong) > 6 else "") if wrong
           else "every pin lies on its edge")


def check_macros(layout, masters, rules, settings):
    core = layout.core(masters)
    faults = []
    # Masters that the settings place turned (BANK_MASTER in BANK_ORIENTATIONS) must be so placed.
    turned = {}
    if settings.get("BANK_MASTER") and settings.get("BANK_ORIENTATIONS"):
        turned[settings["BANK_MASTER"]] = {DEF_ORIENTATION.get(name, name) for name in settings["BANK_ORIENTATIONS"].split()}
    for component in layout.components.values():
        master = masters.get(component.master)
        if not master or not master.kind.startswith("BLOCK"):
            continue
        wanted = next((orient for pattern, orient in rules.get("orientations", {}).items()
                       if component.name == pattern or component.name.endswith("/" + pattern)), None)
        if component.status not in ("PLACED", "FIXED"):
            faults.append(f"{component.name} is not placed")
        elif wanted and component.orient != wanted:
            faults.append(f"{component.name} is {component.orient}, not {wanted}")
        elif component.master in turned:
            if component.orient not in turned[component.master]:
                faults.append(f"{component.name} is {component.orient}, not {' or '.join(sorted(turned[component.master]))}")
            elif not covers(core, layout.box(component, masters)):
                faults.append(f"{component.name} leaves the core")
        elif component.orient not in UPRIGHT:
            faults.append(f"{component.name} is turned ({component.orient})")
        elif not covers(core, layout.box(component, masters)):
            faults.append(f"{component.name} leaves the core")
    missing = [name for name in rules.get("orientations", {}) if not any(
        component.name == name or component.name.endswith("/" + name) for component in layout.components.values())]
    faults += [f"{name} is missing" for name in missing]
    report("macros/orientation", not faults, "; ".join(faults[:6]) if faults else "every macro is placed upright as planned")


def check_layers(layout, settings, rules):
    top = rules["top_layer"]
    given = settings.get("MAX_ROUTING_LAYER")
    report("layers/settings", given == top, f"MAX_ROUTING_LAYER is {given or 'unset'}, planned {top}")
    high = sorted({layer for pin in layout.pins.values() if pin.use not in ("POWER", "GROUND") for layer in pin.layers
                   if layer_number(layer) > layer_number(top)} | {layer for layer in layout.wire_layers if layer_number(layer) > layer_number(top)})
    report("layers/used", not high, f"signal pins or wires on {' '.join(high)}, above {top}" if high else f"signal pins and wires at or below {top}")


def scan_masters(masters):
    scan = {name for name, master in masters.items() if "SI" in master.pins and "SE" in master.pins}
    plain = {name for name, master in masters.items() if name.startswith(("DFF", "DHL", "DLL")) and name not in scan}
    lockup = {name for name in plain if name.startswith(("DLL", "DHL"))}
    passing = {name for name, master in masters.items() if name.startswith(("BUF", "INV", "HB")) and set(master.pins) == {"A", "Y"}}
    return scan, plain - lockup, lockup, passing


def trace_chains(layout, masters, rules):
    scan, plain, lockup, passing = scan_masters(masters)
    pin_net, on_net = {}, defaultdict(list)
    for net, connections in layout.nets.items():
        for instance, pin in connections:
            pin_net[instance, pin] = net
            on_net[net].append((instance, pin))
    port_net = {pin: net for net, connections in layout.nets.items() for instance, pin in connections if instance == "PIN"}
    blocks = {component.name: component for component in layout.components.values()
              if masters.get(component.master) and masters[component.master].kind.startswith("BLOCK")}

    def next_stops(net):
        """Scan inputs, lockup latches, partition scan inputs and scan output ports behind a net, through buffers."""
        waiting, seen, stops = [net], set(), []
        while waiting:
            net = waiting.pop()
            if net in seen or net is None:
                continue
            seen.add(net)
            for instance, pin in on_net.get(net, []):
                if instance == "PIN":
                    if pin.startswith("scan_out"):
                        stops.append(("port", pin))
                    continue
                component = layout.components.get(instance)
                master = component.master if component else ""
                if master in scan and pin == "SI" or master in lockup and pin == "D":
                    stops.append(("cell", instance))
                elif instance in blocks and pin.startswith("scan_in"):
                    stops.append(("block", (instance, pin)))
                elif master in passing and pin == "A":
                    waiting.append(pin_net.get((instance, "Y")))
        return stops

    lengths, faults, chained = {}, [], set()
    expected = list(rules["chains"]) + [index for indices in rules.get("passed_chains", {}).values() for index in indices]
    for index in expected:
        net, flops, steps = port_net.get(f"scan_in[{index}]"), 0, 0
        if net is None:
            faults.append(f"no port scan_in[{index}]")
            continue
        while steps < 100000:
            steps += 1
            stops = next_stops(net)
            if len(stops) != 1:
                faults.append(f"chain {index} {'stops' if not stops else 'forks'} after {flops} flops, at net {net}")
                break
            kind, where = stops[0]
            if kind == "port":
                if where != f"scan_out[{index}]":
                    faults.append(f"chain {index} ends at {where}")
                lengths[index] = flops
                break
            if kind == "block":
                instance, pin = where
                net = pin_net.get((instance, pin.replace("scan_in", "scan_out")))
                passed = rules.get("passed_chains", {})
                owner = next((name for name in passed if instance == name or instance.endswith("/" + name)), None)
                if owner is None or index not in passed[owner]:
                    faults.append(f"chain {index} enters {instance} {pin}")
                continue
            if where in chained:
                faults.append(f"chain {index} runs into {where} a second time")
                break
            chained.add(where)
            component = layout.components[where]
            flops += component.master in scan
            output = "QN" if (where, "QN") in pin_net else "Q"
            net = pin_net.get((where, output))
    return lengths, faults, chained, scan, plain


def check_scan(layout, masters, rules):
    lengths, faults, chained, scan, plain = trace_chains(layout, masters, rules)
    own = [lengths[index] for index in rules["chains"] if index in lengths]
    report("scan/chains", not faults, "; ".join(faults[:4]) + (f" and {len(faults) - 4} more" if len(faults) > 4 else "") if faults
           else f"{len(lengths)} chains traced from scan_in to scan_out")
    if own:
        longest, shortest = max(own), min(own)
        report("scan/length", longest <= MAX_CHAIN, f"longest own chain {longest} flops (at most {MAX_CHAIN})")
        report("scan/balance", longest - shortest <= BALANCE * longest,
               f"own chains {shortest} to {longest} flops (within {BALANCE:.0%} of the longest)")
    # Spare flops stay out of every chain, so that an ECO can take them.
    spares = sorted(name for name, component in layout.components.items()
                    if component.master in scan and fnmatch.fnmatchcase(name, SPARE_CELLS))
    left = sorted(name for name, component in layout.components.items()
                  if component.master in scan and name not in chained and name not in spares)
    report("scan/coverage", not left, f"{len(left)} scan flops in no chain: {' '.join(left[:4])}" if left
           else f"every scan flop is in a chain, {len(spares)} spare flops apart")
    joined = sorted(name for name in chained if fnmatch.fnmatchcase(name, SPARE_CELLS))
    report("scan/spares", not joined, f"{len(joined)} spare cells in a chain: {' '.join(joined[:4])}" if joined
           else "no spare cell in a chain")
    unscanned = sorted(name for name, component in layout.components.items()
                       if component.master in plain and not any(fnmatch.fnmatchcase(name, pattern) for pattern in PLAIN_FLOPS))
    report("scan/full", not unscanned, f"{len(unscanned)} flops without scan: {' '.join(unscanned[:4])}" if unscanned
           else "every flop but the reset synchronisers' is a scan flop")


def check_cells(layout, masters):
    cells = [(name, masters[component.master]) for name, component in layout.components.items()
             if masters[component.master].kind == "CORE"]
    slvt = sum(master.name.endswith("_ASAP7_75t_SL") for _, master in cells)
    report("cells/slvt", slvt <= SLVT_SHARE * len(cells), f"{slvt} of {len(cells)} cells are SLVT, {slvt / max(len(cells), 1):.1%} "
           f"(at most {SLVT_SHARE:.0%})")
    area = sum(master.area for _, master in cells)
    hold = sum(master.area for name, master in cells if any(fnmatch.fnmatchcase(name, pattern) for pattern in HOLD_BUFFERS))
    report("cells/hold", hold <= HOLD_AREA_SHARE * area, f"hold buffers take {hold:.1f} of {area:.1f} um2 of cells, "
           f"{hold / max(area, 1e-9):.1%} (at most {HOLD_AREA_SHARE:.0%})")


def check_outline(layout, rules):
    x0, y0, x1, y1 = layout.die
    ratio = (x1 - x0) / (y1 - y0)
    report("outline/aspect", abs(ratio / rules["aspect"] - 1) <= 0.01,
           f"die {x1 - x0:.2f} x {y1 - y0:.2f} um, {ratio:.3f}:1 (planned {rules['aspect']}:1 within 1%)")


def check_channels(layout, masters, rules):
    boxes = {name: layout.box(component, masters) for name, component in layout.components.items()
             if any(name == pattern or name.endswith("/" + pattern) for pattern in rules["orientations"])}
    widths, faults = [], []
    for first, one in boxes.items():
        for second, other in boxes.items():
            if first >= second:
                continue
            if overlaps(one, other):
                faults.append(f"{first} overlaps {second}")
            elif min(one[3], other[3]) > max(one[1], other[1]):
                widths.append((max(other[0] - one[2], one[0] - other[2]), first, second))
            elif min(one[2], other[2]) > max(one[0], other[0]):
                widths.append((max(other[1] - one[3], one[1] - other[3]), first, second))
    for width, first, second in widths:
        if width > rules["channel_um"] + 0.005:
            faults.append(f"{width:.2f} um between {first} and {second}")
    found = ", ".join(f"{width:.2f}" for width, _, _ in sorted(widths))
    report("channels", bool(widths) and not faults, "; ".join(faults) if faults else f"channels of {found} um (at most {rules['channel_um']:g})")


def check_keepout(layout, masters, rules):
    size = rules["keepout_um"]
    x0, y0, x1, y1 = layout.die
    middle = ((x0 + x1) / 2, (y0 + y1) / 2)
    found = [box for kind, _, box in layout.blockages
             if kind == "PLACEMENT" and box[2] - box[0] >= size - 0.005 and box[3] - box[1] >= size - 0.005]
    if not found:
        report("keepout/place", False, f"no placement blockage of {size:g} x {size:g} um")
        return
    box = found[0]
    south = box[3] <= middle[1] + 0.005
    off_centre = not box[0] <= middle[0] <= box[2]
    report("keepout/place", south and off_centre,
           f"({box[0]:.1f}, {box[1]:.1f}) to ({box[2]:.1f}, {box[3]:.1f}) um, " + ("in the south half, off the centre" if south and off_centre
                                                                                  else "not in the south half off the centre"))
    inside = [name for name, component in layout.components.items()
              if component.master in masters and component.status != "UNPLACED" and overlaps(layout.box(component, masters), box)]
    report("keepout/cells", not inside, f"{len(inside)} cells inside: {' '.join(inside[:4])}" if inside else "no cell inside")
    blocked = {layer for kind, layer, shape in layout.blockages if kind == "ROUTING" and covers(shape, box)}
    missing = [layer for layer in rules["keepout_layers"] if layer not in blocked]
    if missing and layout.wires:
        # The stock final report deletes the routing blockages before it writes the final DEF, so on a
        # routed layout the signal wires themselves are checked.
        inner = (box[0] + 0.001, box[1] + 0.001, box[2] - 0.001, box[3] - 0.001)
        crossing = [(layer, shape) for layer, shape in layout.wires if layer in rules["keepout_layers"] and overlaps(shape, inner)]
        report("keepout/routing", not crossing,
               f"{len(crossing)} signal wire segments inside, first on {crossing[0][0]} at {crossing[0][1]}" if crossing
               else f"no signal wire inside on {rules['keepout_layers'][0]} to {rules['keepout_layers'][-1]} ({len(layout.wires)} segments read)")
        return
    report("keepout/routing", not missing, f"no routing blockage on {' '.join(missing)}" if missing
           else f"routing blocked on {rules['keepout_layers'][0]} to {rules['keepout_layers'][-1]}")


def main():
    parser = argparse.ArgumentParser(description="floorplan and scan targets of a placed DEF and its flow settings")
    parser.add_argument("level", choices=LEVELS)
    parser.add_argument("layout", help="placed DEF, scan chains stitched")
    parser.add_argument("--settings", required=True, help="the level's flow settings (make syntax)")
    parser.add_argument("--lef", action="append", help="LEF files (default: the kit's and its SRAMs')")
    parser.add_argument("--partition", action="append", default=[], help="top: MASTER=DEF, for the flat utilization")
    arguments = parser.parse_args()
    rules = LEVELS[arguments.level]
    masters = read_lefs(arguments.lef or default_lefs())
    layout = read_def(arguments.layout)
    settings = read_settings(arguments.settings)
    unknown = sorted({component.master for component in layout.components.values() if component.master not in masters})
    report("views", not unknown, f"no LEF for {' '.join(unknown[:5])}" if unknown else f"{len(layout.components)} instances")
    if unknown:
        print("0 passed, 1 failed")
        return 1
    check_pins(layout, rules)
    check_macros(layout, masters, rules, settings)
    check_layers(layout, settings, rules)
    check_scan(layout, masters, rules)
    check_cells(layout, masters)
    if arguments.level == "top":
        check_outline(layout, rules)
        check_channels(layout, masters, rules)
        check_keepout(layout, masters, rules)
        # The outline is fixed from the netlists' figure (utilization.py). Placement adds buffers, so the
        # placed figure is only printed.
        if arguments.partition:
            flat = argparse.Namespace(lef=arguments.lef, partition=arguments.partition, layout=arguments.layout, copies=4)
            percent, _, _ = utilization.flat_utilization(flat)
            print(f"NOTE utilization: {percent:.1f}% flat on this layout (the netlists' figure is held to "
                  f"{utilization.TARGET:g} +- {utilization.TOLERANCE:g})")
        else:
            report("utilization", False, "no partition DEF given, so the flat figure can't be measured")
    print(f"{results.count(True)} passed, {results.count(False)} failed")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
