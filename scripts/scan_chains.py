#!/usr/bin/env python3
import argparse
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist_reader import OUTPUT_PINS, expression_bits, read_netlist  # noqa: E402

SHIFT_PERIOD_NS = 10.0
EXTRA_CYCLES = 64


def fail(message):
    print(f"FAIL scan: {message}")
    raise SystemExit(1)


def is_scan_flop(cell):
    return cell.startswith("SDF")


def is_repeater(cell):
    return cell.startswith(("BUF", "HB", "INV", "CKINV"))


def inverts(cell):
    return cell.startswith(("INV", "CKINV"))


class Level:
    def __init__(self, module, modules):
        self.module = module
        self.modules = modules
        self.sinks = defaultdict(list)
        self.outputs = {}
        self.cells = {}
        for cell, name, pins in module.instances:
            self.cells[name] = (cell, pins)
            block = modules.get(cell)
            for pin, expression in pins.items():
                bits = expression_bits(expression, module)
                if block:
                    ports = block.port_bits(pin)
                    if len(ports) != len(bits):
                        fail(f"{name}.{pin} joins {len(bits)} bits to a {len(ports)}-bit port")
                    direction = block.ports[pin][0]
                    for port, net in zip(ports, bits):
                        if direction == "input":
                            self.sinks[net].append((name, port))
                        else:
                            self.outputs[(name, port)] = net
                elif pin in OUTPUT_PINS:
                    self.outputs[(name, pin)] = bits[0]
                else:
                    for net in bits:
                        self.sinks[net].append((name, pin))
        for left, right in module.assigns:
            for target, source in zip(left, right):
                self.sinks[source].append(("", target))

    # A chain goes on from a net through repeaters to exactly one scan input or scan port.
    def next_element(self, net, scan_outputs):
        found, pending, seen = [], [(net, 0)], set()
        while pending:
            current, inversions = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in scan_outputs:
                found.append(("port", current, inversions))
            for name, pin in self.sinks.get(current, []):
                if name == "":
                    pending.append((pin, inversions))
                    continue
                cell, pins = self.cells[name]
                if cell in self.modules and pin.startswith("scan_in["):
                    found.append(("block", (name, pin), inversions))
                elif is_scan_flop(cell) and pin == "SI":
                    found.append(("flop", name, inversions))
                elif is_repeater(cell) and pin == "A":
                    pending.append((self.outputs[(name, "Y")], inversions + inverts(cell)))
        return found

    def trace(self, start, scan_outputs, blocks):
        net, flops, inversions, path = start, 0, 0, []
        while True:
            found = self.next_element(net, scan_outputs)
            if not found:
                fail(f"{self.module.name}: the chain from {start} ends at net {net} after {flops} flops")
            if len(found) > 1:
                fail(f"{self.module.name}: the chain from {start} forks at net {net} into {', '.join(str(item[1]) for item in found[:4])}")
            kind, element, added = found[0]
            inversions += added
            if kind == "port":
                return flops, inversions, element, path
            if kind == "flop":
                flops += 1
                inversions += 1
                path.append(element)
                net = self.outputs.get((element, "QN")) or self.outputs.get((element, "Q"))
                if (element, "QN") not in self.outputs:
                    inversions -= 1
                if net is None:
                    fail(f"{self.module.name}: scan flop {element} drives nothing")
                continue
            name, port = element
            inner_flops, inner_inversions, inner_out = blocks[self.cells[name][0]][port]
            flops += inner_flops
            inversions += inner_inversions
            path.append(f"{name}:{port}->{inner_out}")
            net = self.outputs.get((name, inner_out))
            if net is None:
                fail(f"{self.module.name}: {name}.{inner_out} is not connected")

    def chains(self, blocks):
        ins = [bit for bit in self.module.port_bits("scan_in")] if "scan_in" in self.module.ports else []
        outs = set(self.module.port_bits("scan_out")) if "scan_out" in self.module.ports else set()
        if not ins:
            fail(f"{self.module.name} has no scan_in port")
        result = {}
        for port in ins:
            flops, inversions, end, path = self.trace(port, outs, blocks)
            spares = [element for element in path if element.lstrip("\\").startswith("spare_")]
            if spares:
                fail(f"{self.module.name}: the chain from {port} runs through spare cells {' '.join(spares[:4])}")
            result[port] = (flops, inversions % 2, end)
        ends = [chain[2] for chain in result.values()]
        if len(set(ends)) != len(ends):
            fail(f"{self.module.name}: two chains end at the same scan_out")
        return result


def bit_index(name):
    return int(name[name.index("[") + 1:-1])


def write_bench(path, module, chains):
    count = len(module.port_bits("scan_in"))
    longest = max(chain[0] for chain in chains.values())
    cycles = longest + EXTRA_CYCLES
    half = SHIFT_PERIOD_NS / 2
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    for name in module.order:
        direction, width = module.ports[name]
        range_text = f"[{width[0]}:{width[1]}] " if width else ""
        kind = "reg" if direction == "input" else "wire"
        lines.append(f"  {kind} {range_text}{name};")
    lines += [
        "",
        f"  reg [{longest + 1}:0] history [0:{count - 1}];",
        f"  reg [31:0] pattern [0:{count - 1}];",
        f"  integer length [0:{count - 1}];",
        f"  integer inverted [0:{count - 1}];",
        f"  integer out_bit [0:{count - 1}];",
        f"  integer checked [0:{count - 1}];",
        f"  integer errors [0:{count - 1}];",
        "  integer cycle;",
        "  integer chain;",
        "  integer failed;",
        "  reg expected;",
        "",
        f"  {module.name} dut (",
    ]
    lines.append(",\n".join(f"    .{name}({name})" for name in module.order))
    lines += ["  );", "", "  // chains read from the netlist", "  initial begin"]
    for port, (flops, inversions, end) in sorted(chains.items(), key=lambda item: bit_index(item[0])):
        index = bit_index(port)
        lines.append(f"    length[{index}] = {flops}; inverted[{index}] = {inversions}; out_bit[{index}] = {bit_index(end)};")
    lines += ["  end", "", "  // shift mode, every other input low", "  initial begin"]
    for name in module.order:
        direction, width = module.ports[name]
        if direction != "input":
            continue
        value = {"scan_mode": "'1", "scan_en": "'1", "core_rst_n": "'1", "ctl_rst_n": "'1"}.get(name, "'0")
        lines.append(f"    {name} = {value};")
    lines += [
        "    for (chain = 0; chain < %d; chain = chain + 1) begin" % count,
        "      pattern[chain] = 32'h9e3779b9 ^ (chain * 32'h01000193 + 1);",
        "      history[chain] = 0;",
        "      checked[chain] = 0;",
        "      errors[chain] = 0;",
        "      scan_in[chain] = pattern[chain][0];",
        "    end",
        f"    for (cycle = 1; cycle <= {cycles}; cycle = cycle + 1) begin",
        f"      #{half} core_clk = 1'b1;",
        f"      #{half} core_clk = 1'b0;",
        "      for (chain = 0; chain < %d; chain = chain + 1) begin" % count,
        "        history[chain] = {history[chain], scan_in[chain]};",
        "        if (cycle >= length[chain]) begin",
        "          expected = history[chain][length[chain] - 1] ^ inverted[chain][0];",
        "          checked[chain] = checked[chain] + 1;",
        "          if (scan_out[out_bit[chain]] !== expected) begin",
        "            if (errors[chain] < 3)",
        "              $display(\"scan_out[%0d] after %0d shifts: %b, expected %b\", out_bit[chain], cycle, scan_out[out_bit[chain]], expected);",
        "            errors[chain] = errors[chain] + 1;",
        "          end",
        "        end",
        "        pattern[chain] = {pattern[chain][30:0], pattern[chain][31] ^ pattern[chain][21] ^ pattern[chain][1] ^ pattern[chain][0]};",
        "        scan_in[chain] = pattern[chain][0];",
        "      end",
        "    end",
        "    failed = 0;",
        "    for (chain = 0; chain < %d; chain = chain + 1) begin" % count,
        "      $display(\"chain %0d: %0d flops, %0d bits checked at scan_out[%0d], %0d wrong\", chain, length[chain], checked[chain], out_bit[chain], errors[chain]);",
        "      if (errors[chain] != 0 || checked[chain] == 0)",
        "        failed = failed + 1;",
        "    end",
        "    if (failed != 0)",
        "      $error(\"SCAN FAIL: %0d chains\", failed);",
        "    else",
        "      $display(\"SCAN PASS\");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="trace the scan chains of a netlist and write a shift bench for them")
    parser.add_argument("netlists", nargs="+", help="the level's netlist first, then those of its hardened partitions")
    parser.add_argument("--top", required=True)
    parser.add_argument("--bench", required=True, help="bench to write")
    parser.add_argument("--max-length", type=int, default=500)
    arguments = parser.parse_args()

    modules = {}
    for path in arguments.netlists:
        if not Path(path).is_file():
            fail(f"missing netlist {path}")
        read_netlist(path, modules)
    if arguments.top not in modules:
        fail(f"no module {arguments.top} in {arguments.netlists[0]}")

    blocks = {}
    for name, module in modules.items():
        if name != arguments.top and "scan_in" in module.ports and any(is_scan_flop(cell) for cell, _, _ in module.instances):
            blocks[name] = Level(module, modules).chains(blocks)
            report(name, blocks[name], arguments.max_length)
    top = modules[arguments.top]
    chains = Level(top, modules).chains(blocks)
    report(arguments.top, chains, arguments.max_length)
    write_bench(arguments.bench, top, chains)


def report(name, chains, limit):
    lengths = [chain[0] for chain in chains.values()]
    print(f"{name}: {len(chains)} chains, {sum(lengths)} flops, {min(lengths)} to {max(lengths)} a chain")
    for port, (flops, inversions, end) in sorted(chains.items(), key=lambda item: bit_index(item[0])):
        print(f"  {port} -> {end}: {flops} flops, {'inverted' if inversions else 'not inverted'}")
    over = [port for port, chain in chains.items() if chain[0] > limit]
    if over:
        fail(f"{name}: {len(over)} chains longer than {limit} flops")


if __name__ == "__main__":
    main()
