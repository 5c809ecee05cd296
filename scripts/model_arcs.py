#!/usr/bin/env python3
"""Where a timing view carries the block's derates.

The session that writes a view under the block's constraints writes a second one with every derate
set to 1, and the two are compared table by table, each keyed by pin, timing group, related pin,
timing type and table kind.

A reader of the view applies its own set_timing_derate to cell and net delays, and not to timing
checks. Each arc then carries the block's derates once only if the view's delay arcs (clock to
output, and the clock tree paths) equal those written without derates, and each of its check arcs
(setup, hold, pulse width, period) differs from them. The check fails otherwise, and when a file
has no tables, the two files hold different tables, or a timing type is neither kind.
"""
import argparse
import re
import sys
from collections import Counter

DELAY_TYPES = {"rising_edge", "falling_edge", "combinational", "combinational_rise", "combinational_fall",
               "three_state_enable", "three_state_disable", "min_clock_tree_path", "max_clock_tree_path"}
CHECK_TYPES = {"setup_rising", "setup_falling", "hold_rising", "hold_falling", "recovery_rising",
               "recovery_falling", "removal_rising", "removal_falling", "min_pulse_width", "minimum_period"}
KINDS = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint")


def fail(message):
    print(f"FAIL model arcs: {message}")
    sys.exit(1)


# tables of a Liberty file: (pin, its timing group's number, related pin, timing type, kind) to
# the values' text
def read_tables(path):
    tables = {}
    pin = related = timing_type = None
    group = 0
    key = None
    with open(path) as handle:
        for line in handle:
            found = re.match(r'\s*pin\("([^"]+)"\)', line)
            if found:
                pin, related, timing_type, key, group = found[1], None, None, None, 0
                continue
            found = re.match(r'\s*timing\(\)', line)
            if found:
                related, timing_type, key = None, None, None
                group += 1
                continue
            found = re.match(r'\s*related_pin\s*:\s*"?([^";]+)"?\s*;', line)
            if found:
                related = found[1]
                continue
            found = re.match(r"\s*timing_type\s*:\s*(\w+)\s*;", line)
            if found:
                timing_type = found[1]
                continue
            found = re.match(r"\s*(\w+)\s*\(", line)
            if found and found[1] in KINDS:
                if timing_type is None:
                    fail(f"{path}: a {found[1]} table of pin {pin} has no timing type")
                key = (pin, group, related, timing_type, found[1])
                if key in tables:
                    fail(f"{path}: two tables {key}")
                tables[key] = ""
                continue
            if key is not None and ("values" in line or line.strip().startswith('"')):
                tables[key] += re.sub(r"\s+", "", line)
            elif key is not None and line.strip() == "}":
                key = None
    if not tables:
        fail(f"{path}: no timing tables")
    return tables


def scaled_copy(source, output, factor):
    """A copy of a view whose delay arcs are scaled, as if written with a late derate: the bad input
    of the check's failing case."""
    tables_text = []
    timing_type = None
    in_values = False
    with open(source) as handle:
        for line in handle:
            found = re.match(r"\s*timing_type\s*:\s*(\w+)\s*;", line)
            if found:
                timing_type = found[1]
            if re.match(r"\s*(cell_rise|cell_fall)\s*\(", line):
                in_values = timing_type in DELAY_TYPES
            if in_values and ("values" in line or line.strip().startswith('"')):
                line = scaled_numbers(line, factor)
            if line.strip() == "}":
                in_values = False
            tables_text.append(line)
    with open(output, "w") as handle:
        handle.writelines(tables_text)


# the numbers of one line of a table's values
def scaled_numbers(line, factor):
    head, sep, tail = line.partition("values")
    target = tail if sep else head
    scaled = re.sub(r"(?<=[\",(])\s*(-?\d+\.?\d*)", lambda number: f"{float(number[1]) * factor:.2f}", target)
    return head + sep + scaled if sep else scaled


def compare(options):
    view = read_tables(options.view)
    plain = read_tables(options.plain)
    if set(view) != set(plain):
        fail(f"{options.name}: the two views hold different tables ({len(view)} delivered, {len(plain)} without derates)")
    counts = Counter()
    first = {}
    for key, values in sorted(view.items()):
        timing_type = key[3]
        if timing_type in DELAY_TYPES:
            kind = "delay"
        elif timing_type in CHECK_TYPES:
            kind = "check"
        else:
            fail(f"{options.name}: timing type {timing_type} of pin {key[0]} is neither a delay nor a check")
        counts[kind] += 1
        if values != plain[key]:
            counts[f"{kind} differ"] += 1
        first.setdefault((kind, values != plain[key]), key)
    summary = (f"{counts['delay']} delay tables, {counts['delay differ']} of them other than without derates; "
               f"{counts['check']} check tables, {counts['check differ']} of them other than without derates")
    if counts["delay"] == 0 or counts["check"] == 0:
        fail(f"{options.name}: {summary}")
    if counts["delay differ"]:
        key = first[("delay", True)]
        fail(f"{options.name}: delay arcs carry the block's derates, which the reader applies again, first at {key[0]} "
             f"from {key[2]} ({key[3]}, {key[4]}); {summary}")
    if counts["check differ"] != counts["check"]:
        key = first[("check", False)]
        fail(f"{options.name}: check arcs lack the block's derates, which the reader does not apply to checks, first at "
             f"{key[0]} from {key[2]} ({key[3]}, {key[4]}); {summary}")
    print(f"PASS model arcs {options.name}: each arc carries the block's derates once; {summary}")


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    check = sub.add_parser("compare")
    check.add_argument("--name", required=True)
    check.add_argument("--view", required=True, help="the delivered view, written under the block's constraints")
    check.add_argument("--plain", required=True, help="written in the same session with every derate set to 1")
    scale = sub.add_parser("scale")
    scale.add_argument("--view", required=True)
    scale.add_argument("--factor", type=float, required=True)
    scale.add_argument("--output", required=True)
    options = parser.parse_args()
    if options.command == "compare":
        compare(options)
    else:
        scaled_copy(options.view, options.output, options.factor)


if __name__ == "__main__":
    main()
