#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_reader import read_def, read_lefs  # noqa: E402
from netlist_reader import expression_bits, read_netlist  # noqa: E402

KINDS = [
    "sequential",
    "combinational",
    "clock gates",
    "tie cells",
    "spare cells",
    "tap cells",
    "clock tree",
    "scan-out buffers",
    "port buffers",
    "design repair buffers",
    "timing repair buffers",
    "logic rebuilt by timing repair",
    "ECO patch",
    "hold, shift mode",
    "hold, resets",
    "hold, ports",
    "hold, SRAM inputs",
    "hold, functional",
]

# cells that the flow adds, by the name prefixes of its steps
# Clock tree: the tree builder's buffers and the SRAM, partition and
# register-group clock buffers of the clock tree hooks. Port buffers come from the placement stage, scan-out
# buffers from the chain stitcher. Design repair names its buffers after the
# limit that it mends, and timing repair rebuffers, rebuilds logic and pads
# hold. The gates of a functional ECO carry its prefix.
FLOW_NAMES = [
    (r"clkbuf_\w+|clkload\d+|(sram_clock_buffer|partition_clock_delay|group_clock_delay|tap_clock_buffer|clock_eco)\w*", "clock tree", "buffer"),
    (r"scan_out_buffer_\d+", "scan-out buffers", "buffer"),
    (r"(input|output)\d+", "port buffers", "buffer"),
    (r"(load_slew|max_length|max_cap|fanout|wire|slew_eco)\d+", "design repair buffers", "buffer"),
    (r"rebuffer\d+", "timing repair buffers", "buffer"),
    (r"remap\d+", "logic rebuilt by timing repair", "logic"),
    (r"hold\d+", "hold", "buffer"),
    (r"eco_\w+", "ECO patch", "logic"),
]

SPARE = re.compile(r"spare_g\d+_\w+")
BUFFER = re.compile(r"(BUF|INV|CKINV|HB)")
SEQUENTIAL = re.compile(r"(DFF|SDF|DHL|DLL|ASYNC)")
CLOCK_GATE = re.compile(r"ICG")
SCAN_PINS = re.compile(r"SI|SE|scan_in\[\d+\]|scan_in|scan_en")


def fail(words):
    print(f"FAIL cell accounting: {words}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "").strip()


def logic_kind(master):
    if SEQUENTIAL.match(master):
        return "sequential"
    if CLOCK_GATE.match(master):
        return "clock gates"
    return "combinational"


def pin_bits(master, pin, count):
    """Bit names of a master's pin, most significant first, as a connection lists them."""
    if pin in master.pins:
        return [pin]
    bits = sorted((int(found[1]), name) for name in master.pins if (found := re.fullmatch(re.escape(pin) + r"\[(\d+)\]", name)))
    if len(bits) != count:
        fail(f"{master.name} has {len(bits)} bits of pin {pin}, the netlist connects {count}")
    return [name for _, name in reversed(bits)]


class Connectivity:
    def __init__(self, module, masters):
        self.parent = {}
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        self.instance_pins = {}
        for left, right in module.assigns:
            for first, second in zip(left, right):
                self.join(first, second)
        for port, (direction, _) in module.ports.items():
            for bit in module.port_bits(port):
                if direction == "input":
                    self.drivers[self.root(bit)].append(("port", bit))
                else:
                    self.loads[self.root(bit)].append(("port", bit))
        for master_name, instance, connections in module.instances:
            master = masters[master_name]
            pins = {}
            for pin, expression in connections.items():
                bits = expression_bits(expression, module)
                for name, net in zip(pin_bits(master, pin, len(bits)), bits):
                    if net.startswith("1'b") or not net:
                        continue
                    pins[name] = net
                    direction = master.pins.get(name, "INPUT")
                    if direction == "OUTPUT":
                        self.drivers[self.root(net)].append((instance, name))
                    else:
                        self.loads[self.root(net)].append((instance, name))
            self.instance_pins[instance] = pins

    def root(self, net):
        while self.parent.get(net, net) != net:
            net = self.parent[net]
        return net

    def join(self, first, second):
        first, second = self.root(first), self.root(second)
        if first != second:
            self.parent[first] = second

    def net(self, instance, pin):
        net = self.instance_pins[instance].get(pin)
        return self.root(net) if net else None


class HoldTracer:
    def __init__(self, connectivity, masters, kinds_of, reset, partitions):
        self.connectivity = connectivity
        self.masters = masters
        self.master_of = kinds_of
        self.reset = reset
        self.partitions = partitions

    def is_buffer(self, instance):
        master = self.masters[self.master_of[instance]]
        return master.kind.startswith("CORE") and BUFFER.match(master.name)

    def pins(self, instance, direction):
        master = self.masters[self.master_of[instance]]
        return [pin for pin, net in self.connectivity.instance_pins[instance].items()
                if (master.pins.get(pin) == "OUTPUT") == (direction == "OUTPUT")]

    def endpoints(self, instance):
        found, seen = [], set()
        nets = [self.connectivity.net(instance, pin) for pin in self.pins(instance, "OUTPUT")]
        while nets:
            net = nets.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for load, pin in self.connectivity.loads[net]:
                if load != "port" and self.is_buffer(load):
                    nets += [self.connectivity.net(load, output) for output in self.pins(load, "OUTPUT")]
                else:
                    found.append((load, pin))
        return found

    def driver(self, instance):
        seen = set()
        while True:
            inputs = self.pins(instance, "INPUT")
            if len(inputs) != 1:
                return instance, None
            net = self.connectivity.net(instance, inputs[0])
            drivers = self.connectivity.drivers.get(net, [])
            if len(drivers) != 1 or net in seen:
                return None, None
            seen.add(net)
            source, pin = drivers[0]
            if source == "port" or not self.is_buffer(source):
                return source, pin
            instance = source

    def endpoint_kind(self, instance, pin):
        if instance == "port":
            return "reset" if self.reset.search(pin) else "port"
        master = self.masters[self.master_of[instance]]
        if master.kind.startswith("BLOCK") and master.name not in self.partitions:
            return "sram"
        if SCAN_PINS.fullmatch(pin) and (master.name in self.partitions or SEQUENTIAL.match(master.name)):
            return "scan"
        if master.name in self.partitions and self.reset.search(pin):
            return "reset"
        if SEQUENTIAL.match(master.name) and self.reset.search(plain(instance)):
            return "reset"
        return "data"

    def path_class(self, instance):
        ends = self.endpoints(instance)
        source, pin = self.driver(instance)
        if not ends:
            fail(f"hold buffer {plain(instance)} reaches no endpoint")
        if source is None:
            fail(f"hold buffer {plain(instance)} has no single driver")
        kinds = {self.endpoint_kind(*end) for end in ends}
        if source == "port":
            from_kind = "reset" if self.reset.search(pin) else "port"
        elif SEQUENTIAL.match(self.master_of[source]) and self.reset.search(plain(source)):
            from_kind = "reset"
        else:
            from_kind = "logic"
        if kinds == {"scan"}:
            kind = "hold, shift mode"
        elif from_kind == "reset" or "reset" in kinds:
            kind = "hold, resets"
        elif from_kind == "port" or "port" in kinds:
            kind = "hold, ports"
        elif "sram" in kinds:
            kind = "hold, SRAM inputs"
        else:
            kind = "hold, functional"
        return kind, source, pin, ends, kinds


def classify(layout, module, synthesized, masters, arguments):
    netlist_masters = {instance: master for master, instance, _ in module.instances}
    names = {plain(instance): instance for instance in netlist_masters}
    kinds, cell_masters, fillers, blocks, unknown = {}, {}, [], [], []
    for component in layout.components.values():
        name = plain(component.name)
        master = masters.get(component.master)
        cell_masters[name] = master
        if master is None:
            fail(f"no LEF gives the size of {component.master} ({name})")
        if master.kind == "CORE SPACER":
            fillers.append(master)
            continue
        if master.kind.startswith("BLOCK"):
            blocks.append(master)
            continue
        if master.kind == "CORE WELLTAP":
            kinds[name] = "tap cells"
            continue
        if name not in names:
            fail(f"{name} ({component.master}) is in the layout but not in the netlist")
        if netlist_masters[names[name]] != component.master:
            fail(f"{name} is {component.master} in the layout and {netlist_masters[names[name]]} in the netlist")
        if name in synthesized:
            kinds[name] = logic_kind(component.master)
            continue
        # Spare groups carry their own tie cells, which count with the spares.
        if SPARE.fullmatch(name):
            kinds[name] = "spare cells"
            continue
        if master.kind in ("CORE TIELOW", "CORE TIEHIGH"):
            kinds[name] = "tie cells"
            continue
        for pattern, kind, shape in FLOW_NAMES:
            if re.fullmatch(pattern, name):
                if shape == "buffer" and not BUFFER.match(component.master):
                    unknown.append(f"{name} ({component.master}, named as a buffer)")
                else:
                    kinds[name] = kind
                break
        else:
            unknown.append(f"{name} ({component.master})")
    placed = {plain(component.name) for component in layout.components.values()}
    missing = [name for name in names if name not in placed]
    if missing:
        fail(f"{len(missing)} netlist instances are not in the layout: {' '.join(missing[:4])}")
    if unknown:
        fail(f"{len(unknown)} cells of no known kind: {'; '.join(unknown[:6])}")
    return kinds, cell_masters, fillers, blocks, names, netlist_masters


def hold_classes(module, masters, kinds, names, netlist_masters, arguments):
    connectivity = Connectivity(module, masters)
    tracer = HoldTracer(connectivity, masters, netlist_masters, re.compile(arguments.reset), set(arguments.partition))
    details = []
    for name, kind in kinds.items():
        if kind != "hold":
            continue
        path, source, pin, ends, end_kinds = tracer.path_class(names[name])
        kinds[name] = path
        words = [f"{plain(instance)}/{end}" if instance != "port" else end for instance, end in ends]
        driver = pin if source == "port" else f"{plain(source)}/{pin}"
        details.append((name, path, driver, ",".join(sorted(end_kinds)), len(ends), " ".join(sorted(words)[:3])))
    return details


def main():
    parser = argparse.ArgumentParser(description="cells and cell area by kind on a routed layout")
    parser.add_argument("layout", help="the level's final DEF")
    parser.add_argument("--netlist", required=True, help="the level's final netlist")
    parser.add_argument("--synthesis", required=True, help="the level's synthesized netlist")
    parser.add_argument("--lef", action="append", required=True, help="LEF files of the cells, SRAMs and partitions")
    parser.add_argument("--partition", action="append", default=[], help="master of a hardened partition")
    parser.add_argument("--reset", default=r"(^|[^a-z])(rst|reset)", help="pattern of reset ports, pins and registers")
    parser.add_argument("--hold-paths", help="table of every hold buffer with its class, driver and endpoints")
    arguments = parser.parse_args()

    for path in [arguments.layout, arguments.netlist, arguments.synthesis, *arguments.lef]:
        if not Path(path).is_file():
            fail(f"missing {path}")
    masters = read_lefs(arguments.lef)
    layout = read_def(arguments.layout)
    modules = read_netlist(arguments.netlist)
    if layout.design not in modules:
        fail(f"the netlist holds no module {layout.design}")
    module = modules[layout.design]
    synthesis = read_netlist(arguments.synthesis).get(layout.design)
    if synthesis is None:
        fail(f"the synthesized netlist holds no module {layout.design}")
    unsized = sorted({master for master, _, _ in synthesis.instances if master not in masters})
    if unsized:
        fail(f"no LEF gives the size of {' '.join(unsized[:4])}")
    synthesized = {plain(instance) for _, instance, _ in synthesis.instances}

    kinds, cell_masters, fillers, blocks, names, netlist_masters = classify(layout, module, synthesized, masters, arguments)
    details = hold_classes(module, masters, kinds, names, netlist_masters, arguments)

    counts, areas = defaultdict(int), defaultdict(float)
    for name, kind in kinds.items():
        counts[kind] += 1
        areas[kind] += cell_masters[name].area
    total_area = sum(areas.values())
    total_cells = sum(counts.values())

    synth_cells = [masters[master] for master, _, _ in synthesis.instances if not masters[master].kind.startswith("BLOCK")]
    print(f"cell accounting of {layout.design}")
    print(f"synthesized: {len(synth_cells)} cells, {sum(master.area for master in synth_cells):.1f} um2")
    print(f"{'kind':32} {'cells':>7} {'area um2':>10} {'share':>7}")
    for kind in KINDS:
        share = 100.0 * areas[kind] / total_area if total_area else 0.0
        print(f"{kind:32} {counts[kind]:7d} {areas[kind]:10.1f} {share:6.1f}%")
    print(f"{'cell area':32} {total_cells:7d} {total_area:10.1f} {100.0:6.1f}%")
    hold = sum(areas[kind] for kind in KINDS if kind.startswith("hold"))
    print(f"hold buffers: {sum(counts[kind] for kind in KINDS if kind.startswith('hold'))} cells, {hold:.1f} um2, "
          f"{100.0 * hold / total_area:.1f}% of cell area")
    print(f"fillers, apart: {len(fillers)} cells, {sum(master.area for master in fillers):.1f} um2")
    print(f"SRAMs and partitions, apart: {len(blocks)}, {sum(master.area for master in blocks):.1f} um2")
    if arguments.hold_paths:
        with open(arguments.hold_paths, "w") as handle:
            handle.write("buffer\tclass\tdriver\tendpoint kinds\tendpoints\tfirst endpoints\n")
            for row in sorted(details):
                handle.write("\t".join(map(str, row)) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
