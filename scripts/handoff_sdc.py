#!/usr/bin/env python3
import argparse
import re
import sys

PORTS = r"\[get_ports \{[^}]*\}\]"
PIN = r"\[get_pins \{([^}]*)\}\]"
NUMBER = r"(-?[0-9.]+)"

CLOCK = re.compile(rf"^create_clock -name \S+ -period {NUMBER} \[get_ports \{{([^}}]*)\}}\]$")
PASSED = [
    re.compile(rf"^set_clock_uncertainty -(setup|hold) {NUMBER} \S+$"),
    re.compile(rf"^set_case_analysis [01] {PORTS}$"),
    re.compile(rf"^set_load -pin_load {NUMBER} {PORTS}$"),
    re.compile(rf"^set_false_path -setup -from {PORTS}$"),
]
DRIVER = re.compile(rf"^set_driving_cell -lib_cell \S+ -pin \{{\S+\}} -input_transition_rise {NUMBER} -input_transition_fall {NUMBER} \[get_ports \{{([^}}]*)\}}\]$")
INSIDE = [
    re.compile(r"^set_propagated_clock \[get_clocks \{\S+\}\]$"),
    re.compile(r"^set_timing_derate( -cell_delay)? -(early|late) [0-9.]+( \[get_lib_cells \{[^}]*\}\])?$"),
]
GENERATED = re.compile(rf"^create_generated_clock -name (\S+) -source ({PORTS}) -master_clock \[get_clocks \{{(\S+)\}}\] -edges \{{([0-9 ]+)\}} {PIN}$")
BUDGET = re.compile(rf"^set_(input|output)_delay {NUMBER} -clock \[get_clocks \{{(\S+)\}}\] -(max|min) -add_delay -reference_pin {PIN} ({PORTS})$")


def fail(message):
    print(f"handoff_sdc: {message}", file=sys.stderr)
    sys.exit(1)


# clock arrivals in ps, the clock port's first
def read_arrivals(path):
    arrivals = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 3:
                fail(f"{path}:{number}: unparsed line")
            arrivals.append((fields[0], float(fields[1]), float(fields[2])))
    if len(arrivals) < 2:
        fail(f"{path}: no reference pin")
    return arrivals[0], {name: (early, late) for name, early, late in arrivals[1:]}


# clock reconvergence credit of each input port in ps (scripts/handoff_credit.tcl)
def read_credits(path):
    credits = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 2:
                fail(f"{path}:{number}: unparsed line")
            credits[fields[0]] = float(fields[1])
    if not credits:
        fail(f"{path}: no port")
    return credits


# The constraints as the tool wrote them, every line sorted into its kind. At the chip's side an
# input budget counts on from the clock at the block's pin and an output budget ends at it, so the
# reference pin's arrival from the clock pin moves into each budget. An input budget also takes the
# clock reconvergence credit that the block's own timing gives its paths from the reference pin's
# clock: a hold budget starts that much later and a setup budget ends that much earlier. Resolved,
# the arrival counts from the clock's edge, as the block's own timing sees it, without credits.
def read_sdc(path, arrivals_path, bound, resolved, credits_path=None):
    (clock_port, port_early, port_late), arrivals = read_arrivals(arrivals_path)
    credits = read_credits(credits_path) if credits_path else None
    kinds = {"clock": [], "generated": [], "passed": [], "drivers": [], "inside": [], "budgets": []}
    # a command that the writer continues onto the next line is joined to it
    with open(path) as handle:
        text = re.sub(r"\\\n\s*", " ", handle.read())
    for number, line in enumerate((line.strip() for line in text.splitlines()), 1):
        if not line or line.startswith("#") or re.match(r"^current_design \S+$", line):
            continue
        match = CLOCK.match(line)
        if match:
            if match.group(2) != clock_port:
                fail(f"{path}:{number}: clock on {match.group(2)}, arrivals from {clock_port}")
            kinds["clock"].append(line)
        elif DRIVER.match(line):
            kinds["drivers"].append((DRIVER.match(line).group(3), line))
        elif any(pattern.match(line) for pattern in PASSED):
            kinds["passed"].append(line)
        elif any(pattern.match(line) for pattern in INSIDE):
            kinds["inside"].append(line)
        elif GENERATED.match(line):
            kinds["generated"].append((line, GENERATED.match(line).groups()[:4]))
        elif BUDGET.match(line):
            direction, value, clock, kind, pin, ports = BUDGET.match(line).groups()
            if kind != bound:
                continue
            if pin not in arrivals:
                fail(f"{path}:{number}: no arrival for {pin}")
            early, late = arrivals[pin]
            arrival = late if kind == "max" else early
            if not resolved:
                arrival -= port_late if kind == "max" else port_early
            delay = float(value) + arrival if direction == "input" else float(value) - arrival
            if direction == "input" and credits is not None:
                port = re.match(r"^\[get_ports \{(\S+)\}\]$", ports)
                if not port:
                    fail(f"{path}:{number}: an input budget on more than one port: {ports}")
                if port[1] not in credits:
                    fail(f"{path}:{number}: no clock reconvergence credit for {port[1]}")
                delay += credits[port[1]] if kind == "min" else -credits[port[1]]
            kinds["budgets"].append(f"set_{direction}_delay {delay:.1f} -clock {clock} -{kind} -add_delay {ports}")
        else:
            fail(f"{path}:{number}: unparsed line: {line[:100]}")
    if len(kinds["clock"]) != 1 or not kinds["budgets"]:
        fail(f"{path}: {len(kinds['clock'])} port clocks and {len(kinds['budgets'])} {bound} budgets")
    return clock_port, kinds


def chip(options, late, early, clock_port):
    lines = [f"# generated by scripts/handoff_sdc.py: {options.title}", ""] + late["clock"]
    for _, (name, source, master, edges) in late["generated"]:
        lines += [
            "",
            f"# {name} is made inside the block from {master} and reaches no port, so it is given on the",
            f"# clock pin, and each port is timed against the clock of its own budget only.",
            f"create_generated_clock -name {name} -source {source} -master_clock {master} -edges {{{edges}}} -add {source}",
            f"set_false_path -from [get_clocks {master}] -to [get_clocks {name}]",
            f"set_false_path -from [get_clocks {name}] -to [get_clocks {master}]",
        ]
    lines += ["", "# modes, drivers and loads"] + late["passed"] + [line for _, line in late["drivers"]]
    # The models' delay arcs are written without the block's on-chip variation, which their reader
    # applies; their setup and hold arcs carry it, since a reader's derate leaves timing checks alone
    # (scripts/model_arcs.py checks both in each model).
    lines += ["", "# on-chip variation"] + [line for line in late["inside"] if re.match(r"^set_timing_derate -(early|late) [0-9.]+$", line)]
    lines += ["", "# port budgets from the clock at the block's pin; an input's budget takes the clock",
              "# reconvergence credit that the block's own timing gives its paths"] + late["budgets"] + early["budgets"]
    return lines


def resolve(options, late, early, clock_port):
    lines = [f"# generated by scripts/handoff_sdc.py: {options.title}", ""] + late["clock"]
    lines += [line for line, _ in late["generated"]]
    lines += late["passed"] + [line for _, line in late["drivers"]] + late["inside"]
    return lines + late["budgets"] + early["budgets"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--max", nargs=2, required=True, metavar=("SDC", "ARRIVALS"))
    parser.add_argument("--min", nargs=2, required=True, metavar=("SDC", "ARRIVALS"))
    parser.add_argument("--max-credit", metavar="CREDITS", help="setup credit of each input port")
    parser.add_argument("--min-credit", metavar="CREDITS", help="hold credit of each input port")
    parser.add_argument("--resolved", action="store_true", help="keep the block's own clocks, derates and drivers")
    parser.add_argument("--title", required=True)
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    if not options.resolved and (options.max_credit is None or options.min_credit is None):
        fail("the chip's constraints need --max-credit and --min-credit")
    clock_port, late = read_sdc(*options.max, "max", options.resolved, None if options.resolved else options.max_credit)
    _, early = read_sdc(*options.min, "min", options.resolved, None if options.resolved else options.min_credit)
    for kind in ("clock", "generated", "passed", "drivers", "inside"):
        if sorted(map(str, late[kind])) != sorted(map(str, early[kind])):
            fail(f"the two corners' constraints differ in their {kind} lines")
    if len(late["budgets"]) != len(early["budgets"]):
        fail(f"{len(late['budgets'])} max and {len(early['budgets'])} min port budgets")

    lines = (resolve if options.resolved else chip)(options, late, early, clock_port)
    with open(options.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"handoff_sdc: {options.output}: {len(late['budgets'])} max and {len(early['budgets'])} min budgets")


if __name__ == "__main__":
    main()
